# FAST: ck_a drives the core through the clock mux

set mode FAST
set core_source ck_a
set core_period 1000
set idle_enable B2

# port budgets of the front end (west) and the drain port (east)
set fe_input 400
set fe_output 450
set dr_input 450
set dr_output 500

source constraints/wpq_clocks.tcl
source constraints/wpq_margins.tcl
source constraints/wpq_ports.tcl
source constraints/wpq_crossings.tcl
