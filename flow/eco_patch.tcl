source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1
set base build/flow
set results build/eco
# The base is timed on wires estimated from its placement, as the patch will
# be, so that the two compare
open_timed $base/6_final.odb placement
write_figures eco_1_base
source $results/patch.tcl
set data_pins [get_pins $eco_endpoints]
report_checks -to $data_pins -path_delay max -group_path_count 8 -digits 1 > $results/eco_1_base_paths.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# Pins of each net before the patch, so that the nets whose pins change lose
# their wires and go to the router
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Patch
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Spares, their tie nets and held stems are dont_touch, which refuses a new
# connection, so each pin is moved with the mark lifted and the mark put back
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# New cells, or with spares the spare cells that the patch takes. A spare's
# input leaves its tie net for the patch's net; inputs that the patch does not
# name stay tied.
set added {}
set spares_taken {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {$eco_spares} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      error "no spare $master_name named $name in the base layout"
    }
    lappend spares_taken $inst
  } else {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
  }
  foreach {pin net_name} $pins {
    reconnect $inst $pin [patch_net $net_name]
  }
}

foreach rewire $eco_rewired {
  lassign $rewire inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the base layout"
  }
  reconnect $inst $pin [patch_net $net_name]
}

# Fillers from one x to another in a row, named as the ECO's own
set added_fill {}
proc fill_span {from to y orient flavour} {
  global added_fill
  set block [ord::get_db_block]
  set db [ord::get_db]
  set left {}
  for {set x $from} {$x < $to} {incr x $filler_width} {
    set filler_master [$db findMaster FILLER_ASAP7_75t_$flavour]
    if {$to - $x < [$filler_master getWidth]} {
      set filler_master [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
    }
    set filler_width [$filler_master getWidth]
    set filler [odb::dbInst_create $block $filler_master eco_fill_[llength $added_fill]]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    lappend added_fill [$filler getName]
    lappend left [list $x $filler_width $filler]
  }
  return $left
}

# Gates that drive nothing once the patch is in. Their sites are filled, and
# new cells may take them.
foreach inst_name $eco_removed {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the base layout"
  }
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
  set flavour [lindex [split [[$inst getMaster] getName] _] end]
  odb::dbInst_destroy $inst
  fill_span {*}$span $flavour
}
set dropped {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    lappend dropped $name
  }
}
puts "eco: [llength $added] cells added, [llength $eco_removed] removed, [llength $dropped] nets left without pins"

# Placement
# Each new cell takes the place of fillers that stand side by side in one row,
# and no other cell moves. What the fillers leave over gets fillers of its
# own. The cells next to the registers go first, each beside its register,
# and each of the others as close as it can to the middle of the cells that
# it connects to. A site is kept free on either side of each new cell: packed
# side by side, eight new cells left the router an end-of-line spacing fault
# that three calls could not clear.
set fill_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [$master getWidth] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

proc placed_neighbours {inst} {
  set points {}
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach other [[[$inst findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} {
        return [list [[$other getInst] getLocation]]
      }
    }
  }
  set output [[$inst findITerm Y] getNet]
  foreach other [$output getITerms] {
    if {[[[$other getInst] getMaster] isSequential]} {
      return [list [[$other getInst] getLocation]]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set removed_fill {}
foreach inst [lreverse $added] {
  set points [placed_neighbours $inst]
  if {[llength $points] == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  set target_x 0
  set target_y 0
  foreach point $points {
    set target_x [expr {$target_x + [lindex $point 0]}]
    set target_y [expr {$target_y + [lindex $point 1]}]
  }
  set target_x [expr {$target_x / [llength $points]}]
  set target_y [expr {$target_y / [llength $points]}]
  set width [[$inst getMaster] getWidth]
  set site [[[$inst getMaster] getSite] getWidth]
  set needed [expr {$width + 2 * $site}]
  set best {}
  set best_distance {}
  foreach y [dict keys $fill_rows] {
    set row_distance [expr {abs($y - $target_y)}]
    if {$best_distance ne "" && $row_distance >= $best_distance} {
      continue
    }
    set row [dict get $fill_rows $y]
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $row $first 0]
      set distance [expr {abs($start - $target_x) + $row_distance}]
      if {$best_distance ne "" && $distance >= $best_distance} {
        continue
      }
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $row $last] x filler_width
        if {$x != $end} {
          break
        }
        set end [expr {$x + $filler_width}]
        if {$end - $start >= $needed} {
          set best_distance $distance
          set best [list $y $first $last]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  lassign $best y first last
  set row [dict get $fill_rows $y]
  set run [lrange $row $first $last]
  set orient [[lindex $run 0 2] getOrient]
  set start [lindex $run 0 0]
  set end [expr {[lindex $run end 0] + [lindex $run end 1]}]
  set flavour [lindex [split [[[lindex $run end 2] getMaster] getName] _] end]
  foreach entry $run {
    lappend removed_fill [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  $inst setOrient $orient
  $inst setLocation [expr {$start + $site}] $y
  $inst setPlacementStatus PLACED
  set left {}
  foreach {from to} [list $start [expr {$start + $site}] [expr {$start + $site + $width}] $end] {
    lappend left {*}[fill_span $from $to $y $orient $flavour]
  }
  dict set fill_rows $y [concat [lrange $row 0 [expr {$first - 1}]] $left [lrange $row [expr {$last + 1}] end]]
  puts [format "eco: %s %s at (%.3f, %.3f), %.1f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {($start + $site) / 1000.0}] [expr {$y / 1000.0}] [expr {$best_distance / 1000.0}]]
}
puts "eco: [llength $removed_fill] fillers make room, [llength $added_fill] fill what is left"
global_connect
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
set channel [open $results/eco_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
set channel [open $results/eco_cells.txt w]
foreach inst $added {
  puts $channel "added [$inst getName]"
}
foreach inst $spares_taken {
  puts $channel "spare [$inst getName]"
}
foreach name $eco_removed {
  puts $channel "removed $name"
}
foreach name $removed_fill {
  puts $channel "fill $name"
}
foreach name $added_fill {
  puts $channel "added $name"
}
foreach name $dropped {
  puts $channel "dropped $name"
}
close $channel
puts "eco: [llength $changed] nets to route"

# Timing of the new paths
estimate_parasitics -placement
write_figures eco_1_patch
report_checks -to $data_pins -path_delay max -group_path_count 8 -digits 1 > $results/eco_1_patch_paths.rpt
set patch_cells [concat [lmap inst $added {$inst getName}] [lmap inst $spares_taken {$inst getName}]]
set patch_pins [get_pins -of_objects [get_cells $patch_cells]]
report_checks -through $patch_pins -path_delay max -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $results/eco_1_patch_paths.rpt
foreach scene {fast_ff fast_tt shift_ff shift} {
  report_checks -scenes $scene -through $patch_pins -path_delay min \
    -group_path_count 5 -digits 1 >> $results/eco_1_patch_paths.rpt
}

write_db $results/eco_1_patch.odb
write_def $results/eco_1_patch.def
write_verilog -remove_cells [physical_masters] $results/eco_1_patch.v
