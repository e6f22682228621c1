# Checks that stop a stage
# Each proc reads a plain report or the database and raises an error on a fault,
# and also on a report line it does not understand.

# Every endpoint has a timing check in every mode. An output port that is the
# source of a clock (the forwarded ck_core_out) is a clock, not a data endpoint.
proc check_constraints {} {
  global results modes
  foreach {mode sdc} $modes {
    set_mode $mode
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
          lappend clock_ports [get_full_name $source]
        }
      }
    }
    set report $results/unconstrained_[string tolower $mode].rpt
    file delete $report
    check_setup -verbose -unconstrained_endpoints > $report
    if {![file exists $report]} {
      error "check_setup wrote no report for $mode"
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    set endpoints {}
    foreach line $lines {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> number]} {
        incr count $number
      } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {$endpoint in $clock_ports} {
          incr count -1
          puts "check: $endpoint carries a clock in $mode and is no data endpoint"
        } else {
          lappend endpoints $endpoint
        }
      } else {
        error "unexpected line in $report: $line"
      }
    }
    if {$count != [llength $endpoints]} {
      error "$report counts $count unconstrained endpoints and lists [llength $endpoints]"
    }
    if {$count > 0} {
      error "$count unconstrained endpoints in $mode, such as [lrange $endpoints 0 9]"
    }
    puts "check: every endpoint is constrained in $mode"
  }
}

# Macros stand inside the core, on the manufacturing grid, with their pins on
# M4 tracks, and overlap nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set m4 [$tech findLayer M4]
  set tracks [$block findTrackGrid $m4]
  set track_y [$tracks getGridY]
  set track_y0 [lindex $track_y 0]
  set track_pitch [expr {[lindex $track_y 1] - $track_y0}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macro in the design"
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name at $x $y is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($center - $track_y0) % $track_pitch != 0} {
        error "pin [[$iterm getMTerm] getName] of macro $name is off the M4 tracks"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros legal"
}

# Every supply pin is on its net and every shape of each net is joined
proc check_supplies {floorplanning} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 9]"
  }
  foreach net_name {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net_name -floorplanning
    } else {
      check_power_grid -net $net_name
    }
  }
  puts "check: every supply pin is connected"
}
