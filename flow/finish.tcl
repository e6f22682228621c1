source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1
open_timed $results/5_eco.odb $results/5_eco.spef

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold, the
# half-site one included, so that wells, implants and rails run unbroken.
# Decaps are left out, since cells added after routing can break spacing to
# the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final checks
check_constraints
check_macros
check_supplies 0
drt::check_drc -output_file $results/6_final_drc.rpt
set channel [open $results/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "$markers routing rule violations, see $results/6_final_drc.rpt"
}

# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v

# The final SPEF, and the figures on the ECO round's extraction of the same
# wires, which fill does not touch
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
write_figures 6_final
