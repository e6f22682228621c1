name,figure,value
wpq,bench_ack_cycles,6
wpq,bench_drain_cycles_per_line,2
wpq,bench_flush_cycles,546
wpq,bench_idle_end_ns,3358.7
wpq,bench_idle_start_ns,2858.7
wpq,bench_intake_cycles_per_line,2
wpq,bench_load_end_ns,2518.7
wpq,bench_load_start_ns,518.7
wpq,bench_soft_flush_cycles,546
wpq,cell_area_um2,11346.2
wpq,core_area_um2,41145.1
wpq,die_area_um2,42967
wpq,excepted_endpoints,276
wpq,exceptions,41
wpq,hold_slack_ns,0.006594
wpq,max_delays_ns,2.25
wpq,period_ns,1
wpq,power_mw,89.5747
wpq,setup_slack_ns,0.064721
wpq,synth_cells,61558
wpq,timed_endpoints,98025
wpq,wire_length_um,939831
