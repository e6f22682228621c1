source flow/setup.tcl
source flow/spares.tcl

open_stage 3_1_scan

# Global placement
# Timing-driven, from the stitched netlist. Of the densities tried, 0.55 left
# the most crowded tracks and the worst slack, 0.62 and 0.66 crowded the spine
# on the first netlist, and 0.58 gave the best slack. It also leaves room for
# the repair and hold buffers that come later.
global_placement -timing_driven -density 0.58 -skip_initial_place

# Spare cells
place_spare_clusters
write_def $results/3_2_global.def

check_constraints
check_macros
check_supplies 1

# Electrical repair
# scan_en reaches every scan flop and stands under case analysis in the
# functional modes. A fanout limit on its port, and repair of nets under case
# analysis, give it a buffer tree.
estimate_parasitics -placement
set_max_fanout 32 [get_ports scan_en]
repair_design {*}[tool_options repair_design]

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

check_constraints
check_macros
check_supplies 0

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_place.v

# Congestion: a trial global route of a copy
set routable [congestion_trial $results/3_place_congestion.rpt]

# Placed timing, slow corner, per mode
estimate_parasitics -placement
set metrics [open $results/3_place.metrics w]
foreach scene {fast slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $results/3_place_$scene.rpt
  set handle [sta::find_scene $scene]
  set worst [expr {[sta::worst_slack_scene $handle max] * 1e9}]
  set wns [expr {min(0.0, $worst)}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $handle min] * 1e9}]
  puts $metrics [format "%s_worst_ns %.3f\n%s_wns_ns %.3f\n%s_tns_ns %.3f\n%s_hold_ns %.3f" \
    $scene $worst $scene $wns $scene $tns $scene $hold]
  puts [format "placed %s: worst slack %.3f ns, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" $scene $worst $wns $tns $hold]
}

# Utilization: cells, taps and macros over the core, and the SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set taps 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts $metrics "routable $routable"
puts $metrics [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.2f\ncells %d\ntaps %d\nslvt_pct %.1f" \
  $cell_area $macro_area $core_area $utilization $cells $taps [expr {100.0 * $slvt / $cells}]]
close $metrics
puts [format "placed: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" $cell_area $macro_area $core_area $utilization]
