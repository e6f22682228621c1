# SHIFT: the tester's clock shifts every chain

set mode SHIFT

# The tester drives ck_shift and ck_apb from one source, and the mux passes
# ck_shift to the core under scan_mode. The PLL clocks keep running and reach
# only the mux, its reset synchronizers and the presence counters.
create_clock -name ck_shift -period 10000 [get_ports {ck_shift ck_apb}]
create_clock -name ck_a -period 1000 [get_ports ck_a]
create_clock -name ck_b -period 1250 [get_ports ck_b]
create_generated_clock -name ck_core_out -source [get_pins u_clock_mux.u_output_gate/Y] -master_clock ck_shift -combinational [get_ports ck_core_out]

# test mode with the chains shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, as a reset would
# clear the flops that scan bypasses and the enables of the mux.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_apb_n]

source constraints/wpq_margins.tcl

# every port against ck_shift
source /opt/signoff/sdc.tcl
set shift_budget [at_mean_arrival ck_shift]
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [get_ports * -filter "direction == output && name != ck_core_out"]
set_input_delay {*}$shift_budget -max 4500 $shift_inputs
set_input_delay {*}$shift_budget -min 0 $shift_inputs
set_output_delay {*}$shift_budget -max 4500 $shift_outputs
set_output_delay {*}$shift_budget -min 0 $shift_outputs

source constraints/wpq_source_crossings.tcl
