# Port delays of the functional modes
# Budgets count from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl

# front end, west edge
set core_budget [at_mean_arrival $core_clock]
set fe_inputs [get_ports fe_* -filter "direction == input"]
set fe_outputs [get_ports fe_* -filter "direction == output"]
set_input_delay {*}$core_budget -max $fe_input $fe_inputs
set_input_delay {*}$core_budget -min 0 $fe_inputs
set_output_delay {*}$core_budget -max $fe_output $fe_outputs
set_output_delay {*}$core_budget -min 0 $fe_outputs

# drain port, east edge
set dr_inputs [get_ports dr_* -filter "direction == input"]
set dr_outputs [get_ports dr_* -filter "direction == output"]
set_input_delay {*}$core_budget -max $dr_input $dr_inputs
set_input_delay {*}$core_budget -min 0 $dr_inputs
set_output_delay {*}$core_budget -max $dr_output $dr_outputs
set_output_delay {*}$core_budget -min 0 $dr_outputs

# both again against the neighbours' registers
set_input_delay -clock ck_neighbour -add_delay -max $fe_input $fe_inputs
set_input_delay -clock ck_neighbour -add_delay -min 0 $fe_inputs
set_output_delay -clock ck_neighbour -add_delay -max $fe_output $fe_outputs
set_output_delay -clock ck_neighbour -add_delay -min 0 $fe_outputs
set_input_delay -clock ck_neighbour -add_delay -max $dr_input $dr_inputs
set_input_delay -clock ck_neighbour -add_delay -min 0 $dr_inputs
set_output_delay -clock ck_neighbour -add_delay -max $dr_output $dr_outputs
set_output_delay -clock ck_neighbour -add_delay -min 0 $dr_outputs

# APB and pf_done, south edge
set apb_budget [at_mean_arrival ck_apb]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports {apb_* pf_done} -filter "direction == output"]
set_input_delay {*}$apb_budget -max 4500 $apb_inputs
set_input_delay {*}$apb_budget -min 0 $apb_inputs
set_output_delay {*}$apb_budget -max 4500 $apb_outputs
set_output_delay {*}$apb_budget -min 0 $apb_outputs
