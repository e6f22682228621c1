source flow/setup.tcl

# The ECO's layout, from the DEF that carries the new wiring
set results build/eco
read_def $results/eco_2_route.def
set_signal_layers
source $platform/setRC.tcl

# Final checks
check_placement -verbose
check_macros
check_supplies 0
drt::check_drc -output_file $results/6_final_drc.rpt
set channel [open $results/6_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "$markers routing rule violations, see $results/6_final_drc.rpt"
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [physical_masters] $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
