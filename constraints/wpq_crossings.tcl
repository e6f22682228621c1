# Crossings and asynchronous inputs of the functional modes
# Each is bounded by one period of the faster clock on either side, without the
# clock trees' latency, and has no hold check. The synchronizer or handshake
# named in each reason makes the captured value safe.

# pf_req is asynchronous and goes only to its two-stage synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports pf_req] -to [get_pins u_pf_req_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_ports pf_req] -to [get_pins u_pf_req_sync.first_stage*/D]

# CONTROL's flush request joins pf_req ahead of the same synchronizer. It is
# a ck_apb level gated by the APB reset, so the synchronizer makes it safe as
# it does the pin.
set_max_delay -ignore_clock_latency -from [get_clocks ck_apb] -to [get_pins u_pf_req_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks ck_apb] -to [get_pins u_pf_req_sync.first_stage*/D]

# The raw resets assert the reset synchronizers and the rate flop at once and
# are released through the synchronizers.
set reset_stages [get_cells {u_*reset_sync.first_stage* u_*reset_sync.second_stage* u_config.select_slow*}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}] -to $reset_stages $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}] -to $reset_stages

# rst_core_n also pulls both front-end readies, the valids, the durable
# acknowledgment and the urgent request low at once, with no clock edge. The
# bound leaves each the part of a core cycle that its output budget does not
# take. Hold is not timed, since the reset pins are asynchronous to every clock
# and the neighbours are reset with the slice.
set reset_gated_outputs [get_ports {fe_wr_ready fe_rd_ready fe_ack_valid fe_rsp_valid dr_valid dr_urgent}]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_gated_outputs $core_period
set_false_path -hold -from [get_ports rst_core_n] -to $reset_gated_outputs

# rst_apb_n pulls the APB handshake and pf_done low the same way, but has no
# bound there. The specification caps every max delay at 4.5 ns, which is the
# APB outputs' whole output budget and leaves the path no time.

# configuration update request, synchronized into the core
set_max_delay -ignore_clock_latency -from [get_clocks ck_apb] -to [get_pins u_config.u_request_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks ck_apb] -to [get_pins u_config.u_request_sync.first_stage*/D]

# The update values are held by the APB side from before the request until the
# acknowledge, so the core loads them only while they are still.
set update_loads [get_pins {u_config.cfg_*/D u_config.select_slow*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks ck_apb] -to $update_loads $core_period
set_false_path -hold -from [get_clocks ck_apb] -to $update_loads

# configuration acknowledge, synchronized into ck_apb
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_update_acknowledge_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_update_acknowledge_sync.first_stage*/D]

# snapshot request toggle, synchronized into the core
set_max_delay -ignore_clock_latency -from [get_clocks ck_apb] -to [get_pins u_status.u_request_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks ck_apb] -to [get_pins u_status.u_request_sync.first_stage*/D]

# snapshot acknowledge toggle, synchronized into ck_apb
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D]

# The snapshot is captured in the core before the acknowledge toggles and
# holds until the next request, so ck_apb loads it only while it is still.
set snapshot_loads [get_pins {u_apb_regs.occupancy*/D u_apb_regs.in_flight*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to $snapshot_loads $core_period
set_false_path -hold -from [get_clocks $core_clock] -to $snapshot_loads

# flush and rate levels for STATUS, synchronized into ck_apb
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_status_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_apb_regs.u_status_sync.first_stage*/D]

# flush finished, synchronized into ck_apb as pf_done
set_max_delay -ignore_clock_latency -from [get_clocks $core_clock] -to [get_pins u_pf_done_sync.first_stage*/D] $core_period
set_false_path -hold -from [get_clocks $core_clock] -to [get_pins u_pf_done_sync.first_stage*/D]

source constraints/wpq_source_crossings.tcl
