# Crossings of the source clocks ck_a and ck_b, in every mode
# Bounded and without hold checks as in wpq_crossings.tcl.

# presence check of ck_a: the top bit of its counter, synchronized into ck_apb
set_max_delay -ignore_clock_latency -from [get_clocks ck_a] -to [get_pins u_fast_check.u_toggle_sync.first_stage*/D] 1000
set_false_path -hold -from [get_clocks ck_a] -to [get_pins u_fast_check.u_toggle_sync.first_stage*/D]

# presence check of ck_b
set_max_delay -ignore_clock_latency -from [get_clocks ck_b] -to [get_pins u_slow_check.u_toggle_sync.first_stage*/D] 1250
set_false_path -hold -from [get_clocks ck_b] -to [get_pins u_slow_check.u_toggle_sync.first_stage*/D]

# The mux enables: the rate select and the other source's enable meet at the
# first falling-edge stage of each source's enable synchronizer.
set_max_delay -ignore_clock_latency -to [get_pins u_clock_mux.u_fast_first/D] 1000
set_false_path -hold -to [get_pins u_clock_mux.u_fast_first/D]

# the same for the first stage of the ck_b enable
set_max_delay -ignore_clock_latency -to [get_pins u_clock_mux.u_slow_first/D] 1000
set_false_path -hold -to [get_pins u_clock_mux.u_slow_first/D]
