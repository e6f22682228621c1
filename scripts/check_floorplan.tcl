# Holds a placed layout and the flow's settings to the floorplan and the scan plan
# Every item prints one line, and any fault makes the script exit with 1.

source flow/setup.tcl

read_def $::env(CHECK_DEF)
read_mode_constraints $modes
set_mode FAST

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc verdict {item ok detail} {
  global faults
  if {$ok} {
    puts "check_floorplan PASS $item: $detail"
  } else {
    puts "check_floorplan FAIL $item: $detail"
    incr faults
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline: 1.6 high to 1 wide
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {[$die dy] / double([$die dx])}]
set core_ratio [expr {[$core dy] / double([$core dx])}]
verdict outline [expr {abs($die_ratio - 1.6) <= 0.02 && abs($core_ratio - 1.6) <= 0.02}] \
  [format "die %.2f x %.2f um (%.3f), core %.2f x %.2f um (%.3f)" [microns [$die dx]] [microns [$die dy]] \
    $die_ratio [microns [$core dx]] [microns [$core dy]] $core_ratio]

# Utilization: cells, taps and macros over the core, at most 70% once placed
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $area / [$core area]}]
verdict utilization [expr {$utilization <= 70.0 && $unplaced == 0}] \
  [format "%.1f%% of the core, %d cells unplaced" $utilization $unplaced]

# Macros: column by token, pins facing the spine
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set plan {
  u_tag fakeram7_64x256 west u_bank0_half0 fakeram7_64x256 west u_bank1_half0 fakeram7_64x256 west
  u_bank2_half0 fakeram7_64x256 west u_bank3_half0 fakeram7_64x256 west
  u_valid fakeram_256x64 east u_bank0_half1 fakeram7_64x256 east u_bank1_half1 fakeram7_64x256 east
  u_bank2_half1 fakeram7_64x256 east u_bank3_half1 fakeram7_64x256 east
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
set pin_edges {west {} east {}}
foreach {token master column} $plan {
  set found {}
  foreach inst $macros {
    if {[string match "*$token*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict macro_$token 0 "[llength $found] instances of $master with $token"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set side [expr {$centre_x < $die_centre ? "west" : "east"}]
  set facing [expr {$pin_x > $centre_x ? "east" : "west"}]
  set spine_side [expr {$column eq "west" ? "east" : "west"}]
  dict lappend pin_edges $column [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
  verdict macro_$token [expr {$side eq $column && $facing eq $spine_side}] \
    "[$inst getOrient] in the $side column, pins face $facing"
}
foreach column {west east} {
  set edges [lsort -unique -integer [dict get $pin_edges $column]]
  verdict column_$column [expr {[llength $edges] == 1}] \
    "pin edges at x = [lmap edge $edges {format %.3f [microns $edge]}] um"
}
if {[llength [dict get $pin_edges west]] > 0 && [llength [dict get $pin_edges east]] > 0} {
  set spine_width [microns [expr {[lindex [dict get $pin_edges east] 0] - [lindex [dict get $pin_edges west] 0]}]]
  verdict spine [expr {$spine_width >= 20.0}] [format "%.2f um between the columns' pin edges" $spine_width]
}

# Keep-outs: no cell but taps within 2.16 um of a macro's sides or 1.08 um of
# its top and bottom, and a soft blockage in front of each macro's pins
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
verdict halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"
set bands 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr bands
  }
}
verdict buffer_bands [expr {$bands >= [llength $macros]}] "$bands soft blockages for [llength $macros] macros"

# Pins: each interface on its edge, the clocks at the middle of the east edge
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set edge_plan {fe_* west dr_* east ck_a east ck_b east ck_core_out east apb_* south pf_* south rst_* south
  scan_* south ck_apb south ck_shift south}
set misplaced {}
set counts {west 0 east 0 south 0 north 0 inside 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $bterm]
  dict incr counts $edge
  set wanted ""
  foreach {pattern side} $edge_plan {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted ne $edge} {
    lappend misplaced "$name $edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$counts, off their edge: [lrange $misplaced 0 4]"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set far {}
foreach name {ck_a ck_b ck_core_out} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 10 * $dbu} {
    lappend far $name
  }
}
verdict clock_pins [expr {[llength $far] == 0}] "clock pins more than 10 um off the east middle: $far"

# Supply pins on M9 only, signal pins on M4 to M7
set layers_seen {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers_seen [[$box getTechLayer] getName] [$bterm getSigType] 1
    }
  }
}
set bad_layers {}
dict for {layer kinds} $layers_seen {
  dict for {kind unused} $kinds {
    if {($kind in {POWER GROUND}) != ($layer eq "M9") || ($kind ni {POWER GROUND} && $layer ni {M4 M5 M6 M7})} {
      lappend bad_layers "$kind on $layer"
    }
  }
}
verdict pin_layers [expr {[llength $bad_layers] == 0}] "pins by layer [dict keys $layers_seen], wrong: $bad_layers"

# Routing layers: the flow routes signals on M1 to M7 and keeps M8 and M9 for power
set settings_dir flow
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_dir $::env(CHECK_SETTINGS)
}
set settings {}
foreach file [glob $settings_dir/*.tcl] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings $arguments
    }
  }
  close $channel
}
set layer_ok [expr {[llength $settings] > 0}]
foreach arguments $settings {
  foreach {option range} $arguments {
    if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low < 1 || $high != 7} {
      set layer_ok 0
    }
  }
}
verdict routing_layers $layer_ok "set_routing_layers [join $settings {; }]"

# Scan chains
# Each chain is traced from scan_in[i] through SI pins to scan_out[i], across
# any buffers that repair put in. It keeps to one clock in FAST, and its last
# flop is no first stage of a synchronizer.
proc clock_of {inst} {
  set clocks {}
  foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
    lappend clocks [get_name $clock]
  }
  return $clocks
}

# A repeater is any buffer or inverter of the libraries, clock inverters too
proc is_repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc is_scan_out_gate {inst} {
  return [string match scan_out_gate_* [$inst getName]]
}

# Functional fanout of a QN net is left aside: only SI pins and scan_out ports
# count, reached directly or through repeaters.
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst] || ([is_scan_out_gate $inst] && [[$iterm getMTerm] getName] eq "A")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chain_faults {}
set chain_lengths {}
set chains 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$bterm getNet]
  set members {}
  set end ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index branches or stops after [llength $members] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $scan_flops $object] && [dict get $scan_flops $object]} {
      lappend chain_faults "chain $index meets [$object getName] twice"
      break
    }
    dict set scan_flops $object 1
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
    continue
  }
  incr chains
  lappend chain_lengths [llength $members]
  set clocks {}
  foreach inst $members {
    foreach clock [clock_of $inst] {
      dict set clocks $clock 1
    }
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks [dict keys $clocks]"
  }
  set last [lindex $members end]
  set clock [lindex [dict keys $clocks] 0]
  set d_pin [get_pins -of_objects [get_cells [$last getName]] -filter "name == D"]
  foreach start [get_fanin -to $d_pin -startpoints_only] {
    if {[get_property $start is_port]} {
      if {[get_name $start] in {pf_req rst_core_n rst_apb_n}} {
        lappend chain_faults "chain $index ends on [$last getName], which samples [get_name $start]"
      }
    } elseif {$clock ni [lmap start_clock [get_property $start clocks] {get_name $start_clock}]} {
      lappend chain_faults "chain $index ends on [$last getName], which samples another clock"
    }
  }
}
set left_out 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr left_out
  }
}
verdict scan_chains [expr {$chains == 16 && [llength $chain_faults] == 0 && $left_out == 0}] \
  "$chains chains of [join $chain_lengths /] flops, $left_out scan flops outside, [lrange $chain_faults 0 4]"

# Flops kept out of the chains: those that ck_shift does not clock in SHIFT,
# the clock mux, the reset synchronizers and the selected-rate flop, and no
# other
set_mode SHIFT
set shift_clocked {}
foreach clock_pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] eq "ck_shift"} {
    dict set shift_clocked [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] 1
  }
}
set_mode FAST
set inside {}
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *u_clock_mux* $name] || [string match *reset_sync* $name] || [string match *u_config.select_slow* $name]} {
    if {[string match SDFH* $master]} {
      lappend inside $name
    }
  } elseif {[regexp {^(DFF|SDFL)} $master] && [dict exists $shift_clocked $inst]} {
    lappend plain $name
  }
}
verdict scan_exclusions [expr {[llength $inside] == 0 && [llength $plain] == 0}] \
  "[llength $inside] flops of the mux, reset synchronizers or rate select in chains, [llength $plain] other shift-clocked flops without scan [lrange $plain 0 4]"

# scan_en reaches every scan flop and clock gate through a buffer tree of at
# most 64 loads a net
set test_enables 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr test_enables
  }
}
set widest 0
set enabled 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      incr enabled
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict scan_enable [expr {$widest <= 64 && $enabled == $test_enables}] \
  "$enabled of $test_enables SE pins of scan flops and clock gates reached, widest net $widest loads"

if {$faults > 0} {
  puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all items pass for $::env(CHECK_DEF)"
