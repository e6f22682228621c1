--- a/constraints/wpq_crossings.tcl
+++ b/constraints/wpq_crossings.tcl
@@ -7,6 +7,12 @@
 set_max_delay -ignore_clock_latency -from [get_ports pf_req] -to [get_pins u_pf_req_sync.first_stage*/D] $core_period
 set_false_path -hold -from [get_ports pf_req] -to [get_pins u_pf_req_sync.first_stage*/D]
 
+# CONTROL's flush request joins pf_req ahead of the same synchronizer. It is
+# a ck_apb level gated by the APB reset, so the synchronizer makes it safe as
+# it does the pin.
+set_max_delay -ignore_clock_latency -from [get_clocks ck_apb] -to [get_pins u_pf_req_sync.first_stage*/D] $core_period
+set_false_path -hold -from [get_clocks ck_apb] -to [get_pins u_pf_req_sync.first_stage*/D]
+
 # The raw resets assert the reset synchronizers and the rate flop at once and
 # are released through the synchronizers.
 set reset_stages [get_cells {u_*reset_sync.first_stage* u_*reset_sync.second_stage* u_config.select_slow*}]
