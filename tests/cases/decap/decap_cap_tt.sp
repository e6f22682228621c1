* ASAP7 decap cell between VDD and VSS, TT models, 0.7 V, 25 C
.include $PDK_ROOT/asap7/models/ngspice/7nm_TT.pm
.param supply = 0.7
.temp 25
.include decap_bench.inc
.end
