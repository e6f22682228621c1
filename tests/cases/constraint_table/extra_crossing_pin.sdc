# a crossing bound like the rows from ck_apb, to a core flop that no row names
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ck_apb}]\
    -to [get_pins {u_core.u_flush.flush_done$_SDFF_PP0_/D}] 1000.000
