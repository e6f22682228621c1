# SLOW: ck_b drives the core through the clock mux

set mode SLOW
set core_source ck_b
set core_period 1250
set idle_enable A2

# port budgets of the front end (west) and the drain port (east)
set fe_input 500
set fe_output 560
set dr_input 560
set dr_output 625

source constraints/wpq_clocks.tcl
source constraints/wpq_margins.tcl
source constraints/wpq_ports.tcl
source constraints/wpq_crossings.tcl
