source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1
open_timed $results/5_route.odb $results/5_route.spef

# Insertion
# The latest sinks of ck_core must lie within 350 ps of the source pin at SS
# (the middle of the early and late arrival, as the clock report takes it).
# The leaf buffers and leaf gates above each sink later than 345 ps take the
# SLVT flavour of the same cell, which keeps the footprint and the wires, so
# only that branch arrives earlier. Cells above the leaf level are left alone,
# since ck_core_out and the port registers are balanced to them.
proc sink_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(ck_core \^\) r (\S+):(\S+)} $text -> early late] || $early eq "---" || $late eq "---"} {
    error "no ck_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc leaf_cells {pin} {
  set cells {}
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![string match clkbuf_leaf_* $name] && ![string match {clockgate$_*} $name]} {
      break
    }
    lappend cells $cell
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $cells
}

set_mode FAST
set late_sinks {}
foreach pin [all_registers -clock ck_core -rise_clock ck_core -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[sink_arrival $pin] > 340.0} {
    lappend late_sinks $pin
  }
}
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set latest 0.0
  set changed 0
  foreach pin $late_sinks {
    set arrival [sink_arrival $pin]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= 345.0 || $round == 4} {
      continue
    }
    foreach cell [leaf_cells $pin] {
      set master [get_property $cell ref_name]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
        replace_cell [get_full_name $cell] ${base}SL
        dict set swapped [get_full_name $cell] ${base}SL
        incr changed
      }
    }
  }
  puts [format "insertion: round %d, latest sink %.1f ps, %d clock cells to SLVT" $round $latest $changed]
  if {$changed == 0} {
    break
  }
}
puts "insertion: [dict size $swapped] leaf clock cells swapped to SLVT"

# The wires stay as routed, so the route's SPEF still serves the ECO round,
# which reads the constraints afresh and so takes the port budgets from the
# new arrivals.
write_db $results/5_1_insertion.odb
