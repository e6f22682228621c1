source flow/setup.tcl

open_stage 2_1_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Clock pins
# ck_a and ck_b enter side by side at the middle of the east edge, next to the
# clock mux, and the forwarded clock leaves beside them.
set middle [expr {$die_height / 2}]
set die_right [expr {[$die xMax] / double($dbu)}]
set clock_step 1.92
foreach port {ck_a ck_b ck_core_out} offset {-1 0 1} {
  place_pin -pin_name $port -layer M4 -location [list $die_right [expr {$middle + $offset * $clock_step}]] \
    -force_to_die_boundary
}

# Scan pins
# Each chain's scan_in and scan_out stand side by side, and the 16 pairs are
# spread evenly along the south edge, so that chains stitched in strips by x
# start and end near their pins.
set die_width [expr {[$die dx] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set chain_count 16
set pair_step 0.192
for {set index 0} {$index < $chain_count} {incr index} {
  set x [expr {$die_width * ($index + 0.5) / $chain_count}]
  place_pin -pin_name "scan_in\[$index\]" -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer M5 -location [list [expr {$x + $pair_step}] $die_bottom] \
    -force_to_die_boundary
}

# Interfaces by edge
# The front end is west, the drain port east, and APB, power fail, resets,
# scan and the slow clocks south. Pins keep 5 um off the corners.
set west [ports_matching fe_*]
set east [ports_matching dr_*]
set south {}
foreach pattern {apb_* pf_* rst_* scan_mode scan_en ck_apb ck_shift} {
  lappend south {*}[ports_matching $pattern]
}

# rst_core_n pulls both front-end readies low within a core cycle, so it enters
# at the west end of the south edge and the readies leave at the south end of
# the west edge, a few microns apart.
set_io_pin_constraint -pin_names {fe_wr_ready fe_rd_ready} -region left:5-12
set_io_pin_constraint -pin_names rst_core_n -region bottom:5-12
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $west {^fe_(wr|rd)_ready$}] -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south rst_core_n] -region bottom:*

set placed [expr {[llength $west] + [llength $east] + [llength $south] + 3 + 2 * $chain_count}]
set signal_ports [llength [ports_matching *]]
if {$placed != $signal_ports} {
  error "$placed of $signal_ports signal ports have an edge"
}
puts "ports by edge: west [llength $west], east [expr {[llength $east] + 3}], south [expr {[llength $south] + 2 * $chain_count}]"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

write_db $results/2_2_pins.odb
write_def $results/2_2_pins.def
