* ASAP7 decap cell between VDD and VSS, SS models, 0.63 V, 100 C
.include $PDK_ROOT/asap7/models/ngspice/7nm_SS.pm
.param supply = 0.63
.temp 100
.include decap_bench.inc
.end
