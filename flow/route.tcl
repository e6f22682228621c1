source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1
open_timed $results/4_cts.odb placement

# Layers
# Signals route on M2 to M7 and clocks on M4 to M7. The lower layers keep a
# quarter of their tracks for the detours of pin access. Over the macro columns
# only M5 to M7 are free, and the 870 front-end wires cross the west column on
# M6. With a quarter held back there, 640 gcell edges over the west column and
# the west region ran over the reserve (run 005), so the upper layers, which
# reach no cell pins, keep a tenth.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Global route
# A route that still overflows stops the stage here, with the congestion
# report beside it.
global_route -guide_file $results/5_1_grt.guide -congestion_report_file $results/5_1_grt_congestion.rpt

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 {*}[tool_options repair_design]
repair_timing -setup -setup_margin 20
repair_hold 10 20
buffer_bare_ports
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_figures 5_1_grt

# Detailed routing starts only on a route that meets timing within 5% of the
# shortest period.
foreach scene {fast slow} {
  set worst [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]
  if {$worst < -0.050} {
    error "global route misses setup in $scene by [format %.3f $worst] ns, too far to route"
  }
}

# Decap
# Anchors: every cell of the clock tree, the mux and the root gates, and
# points along both sides of each macro, where its M4 supply pins end. The
# amount and the share of free sites kept for the repair rounds are derived in
# the specification.
source flow/decap.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $dbu} {
      lappend anchors [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {$y / double($dbu)}]]
      lappend anchors [list [expr {[$box xMax] / double($dbu) + 3.0}] [expr {$y / double($dbu)}]]
    }
  } elseif {[string match clkbuf_* $name] || [string match u_clock_mux.* $name] || [string match macro_clock_* $name]
            || ([string match ICG* $master] && ![string match {clockgate$_*} $name])} {
    set box [$inst getBBox]
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set decap_cells [decap_cells]
set decap_target_ff 62000
set decap_keep_share 0.25
set decap [place_decap $decap_target_ff $decap_cells $decap_keep_share $anchors 5.0]
global_connect
check_placement -verbose
set report [open $results/5_route_decap.rpt w]
dict for {key value} $decap {
  puts $report "$key $value"
}
close $report
puts "decap: $decap"

# Detailed route
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $results/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "$markers routing rule violations left, see $results/5_route_drc.rpt"
}

# ASAP7's technology has no antenna rules, so the check finds nothing by
# construction. It stays, and would stop the stage on a kit that has them.
set antennas [check_antennas -report_file $results/5_route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

global_connect
write_db $results/5_route.odb
write_def $results/5_route.def

# Extracted wires for the ECO round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
