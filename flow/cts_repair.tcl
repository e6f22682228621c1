source flow/setup.tcl
source flow/timing.tcl

# The constraints are read again with the tree in place, so that ck_core is a
# clock of its own and the port budgets count from its mean arrival.
set ::clock_tree_built 1
open_timed $results/4_2_scan.odb placement

check_constraints

# Electrical repair
repair_design {*}[tool_options repair_design]

# Setup, at the slow corner
# The repair aims 25 ps past zero. FAST has to keep release 1.1's +14.4 ps at
# sign-off, and routing took 37 ps from this stage's figure and the stages
# after it repair to 20 ps (run 029).
repair_timing -setup -setup_margin 25

# Hold, at all three corners
# FF binds the registers and TT the outputs against the neighbours' window.
# Each SRAM input needs 50 ps of hold, and the buffers that it takes go into
# the bands that the floorplan keeps at the macro pins.
repair_hold 15 25
buffer_bare_ports

detailed_placement
check_placement -verbose
global_connect

check_constraints
check_macros
check_supplies 0

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
write_figures 4_cts
