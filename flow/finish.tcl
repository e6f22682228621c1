source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1
open_timed $results/5_eco.odb $results/5_eco.spef

# Decap
# The decap placed before detailed routing is locked, so the repair rounds
# can neither move nor remove it. It is counted here against the
# specification's figure of 62 pF, and against what the route placed.
source flow/decap.tcl
set block [ord::get_db_block]
set farads [dict create]
foreach cell [decap_cells] {
  dict set farads [lindex $cell 0] [lindex $cell 2]
}
set decap_count 0
set decap_ff 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(DECAPx[0-9]+)_ASAP7_75t_} [[$inst getMaster] getName] -> base]} {
    incr decap_count
    set decap_ff [expr {$decap_ff + [dict get $farads $base]}]
  }
}
set channel [open $results/5_route_decap.rpt]
set placed [dict get [read $channel] cells]
close $channel
puts [format "decap: %d cells, %.1f pF (route placed %d)" $decap_count [expr {$decap_ff / 1000.0}] $placed]
if {$decap_count != $placed || $decap_ff < 62000} {
  error "decap: $decap_count cells and $decap_ff fF, against $placed placed by the route and 62000 fF specified"
}

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold, the
# half-site one included, so that wells, implants and rails run unbroken.
# No decap is added here, since cells added after routing can break spacing
# to the wires.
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
write_verilog -remove_cells [physical_masters] $results/6_final.v

# The final SPEF, and the figures on the ECO round's extraction of the same
# wires, which fill does not touch
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
write_figures 6_final
