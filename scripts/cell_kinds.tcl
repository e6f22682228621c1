# Cells of the routed layout by kind, against the synthesized netlist of the
# base layout, with the cells of a later ECO as kinds of their own

proc give_up {reason} {
  puts "cell_kinds FAIL $reason"
  exit 1
}

foreach variable {KINDS_DEF KINDS_PLACED_DEF KINDS_NETLIST KINDS_REPORT} {
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
}
foreach file [list $::env(KINDS_DEF) $::env(KINDS_PLACED_DEF) $::env(KINDS_NETLIST)] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(KINDS_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(KINDS_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# Synthesized netlist
# Escaped names lose their backslash and the DEF escapes their brackets, so
# they are written here as the DEF writes them.
set channel [open $::env(KINDS_NETLIST)]
set text [read $channel]
close $channel
set synthesized {}
foreach {line master name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|[\w$]+)\s*\(} $text] {
  set name [string map {[ \\[ ] \\]} [string trimleft $name \\]]
  dict set synthesized $name $master
}
unset text
if {[dict size $synthesized] == 0} {
  give_up "no cells in $::env(KINDS_NETLIST)"
}

# Paths of the hold buffers
# A hold buffer is judged by the ports and SRAM inputs that its combinational
# cone reaches: forward from the data inputs, backward from the outputs and
# from the SRAM inputs. A buffer in more than one cone takes the first.
proc stops_cone {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc cone {nets direction} {
  set reached {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $reached [$inst getName]] || [stops_cone $inst]} {
        continue
      }
      dict set reached [$inst getName] 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
  return $reached
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [string match ck_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } else {
    lappend outputs $net
  }
}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend sram_inputs [$iterm getNet]
      }
    }
  }
}
set from_inputs [cone $inputs forward]
set to_outputs [cone $outputs backward]
set to_srams [cone $sram_inputs backward]

# A buffer whose chain of plain buffers ends only at scan inputs serves the
# shift path between two flops of a chain.
proc scan_link {inst} {
  set front [list $inst]
  for {set index 0} {$index < [llength $front]} {incr index} {
    set net [[[lindex $front $index] findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)x} [[$load getMaster] getName]]} {
        lappend front $load
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

proc hold_kind {inst} {
  global from_inputs to_outputs to_srams
  set name [$inst getName]
  if {[scan_link $inst]} {
    return "hold buffers, scan chain links"
  }
  if {[dict exists $from_inputs $name]} {
    return "hold buffers, from input ports"
  }
  if {[dict exists $to_outputs $name]} {
    return "hold buffers, to output ports"
  }
  if {[dict exists $to_srams $name]} {
    return "hold buffers, to SRAM inputs"
  }
  return "hold buffers, between registers"
}

# Repair buffers of the placement
# Placement's repair and the later rounds give their buffers the same names,
# so the placed DEF tells them apart.
set placed {}
set channel [open $::env(KINDS_PLACED_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+((rebuffer|load_slew)\S*)\s} $line -> name]} {
    dict set placed $name 1
  }
}
close $channel
if {!$inside} {
  give_up "no components in $::env(KINDS_PLACED_DEF)"
}

# Scan enable tree
# Its buffers carry the router's repair names, so they are found by the net.
set scan_tree {}
set nets [list [$block findNet scan_en]]
if {[lindex $nets 0] eq "NULL"} {
  give_up "no scan_en net"
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
        && ![dict exists $synthesized [$inst getName]]} {
      dict set scan_tree [$inst getName] 1
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

# Kinds
# Physical cells go by master, cells of synthesis by their name in the
# netlist, and the rest by the names that the flow, the router and the ECO
# give them.
# A clock inverter (CKINVDC) does an inverter's job, and repair sizes one
# into the other.
proc function_of {master} {
  regsub {x[0-9a-z]+(DC|f)?_ASAP7_75t_(R|L|SL)$} $master {} base
  if {$base eq "CKINVDC"} {
    set base INV
  }
  return $base
}

proc kind_of {inst} {
  global synthesized scan_tree placed
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {[regexp {^eco_fill_[0-9]+$} $name]} {
    if {[string match FILLER* $master]} {
      return "fill added by the ECO"
    }
    return ""
  }
  if {[string match FILLER* $master] || $type eq "CORE_SPACER"} {
    return fill
  }
  if {[string match DECAP* $master]} {
    return decap
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master]} {
    if {[string match PHY_EDGE_ROW_* $name]} {
      return "boundary cells"
    }
    return "tap cells"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM macros"
  }
  if {[regexp {^eco_cell[0-9]+$} $name]} {
    return "cells added by the ECO"
  }
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {[string match ICG* $master]} {
      if {[string match {clockgate$_*} $name]} {
        return "clock gates inferred by synthesis"
      }
      return "root clock gates of the RTL"
    }
    if {[string match SDFH* $master] && [string match DFFHQN* $before]} {
      return "flops of synthesis made scan flops"
    }
    if {$master eq $before} {
      return "logic and flops of synthesis, as synthesized"
    }
    if {[function_of $master] ne [function_of $before]} {
      give_up "$name changed function from $before to $master"
    }
    return "logic of synthesis, resized by repair"
  }
  switch -glob -- $name {
    clkbuf_* {
      return "clock tree buffers"
    }
    macro_clock_* - forward_delay* - ck_a_feed* - ck_a_registers* - ck_b_feed* - ck_b_registers* {
      return "clock branches placed by the flow"
    }
    hold* {
      return [hold_kind $inst]
    }
    port_buffer_* {
      return "port buffers"
    }
    rebuffer* - load_slew* {
      if {[dict exists $scan_tree $name]} {
        return "scan enable tree"
      }
      if {[dict exists $placed $name]} {
        return "repair buffers and inverters, placement"
      }
      return "repair buffers and inverters, later rounds"
    }
    remap* {
      return "logic rebuilt by repair"
    }
    scan_out_gate_* {
      return "scan-out gates"
    }
  }
  if {[string match TIE* $master]} {
    return "tie cells of the router"
  }
  return ""
}

set order {
  "logic and flops of synthesis, as synthesized"
  "logic of synthesis, resized by repair"
  "flops of synthesis made scan flops"
  "clock gates inferred by synthesis"
  "root clock gates of the RTL"
  "SRAM macros"
  "clock tree buffers"
  "clock branches placed by the flow"
  "hold buffers, scan chain links"
  "hold buffers, from input ports"
  "hold buffers, to output ports"
  "hold buffers, to SRAM inputs"
  "hold buffers, between registers"
  "port buffers"
  "repair buffers and inverters, placement"
  "repair buffers and inverters, later rounds"
  "logic rebuilt by repair"
  "tie cells of the router"
  "scan enable tree"
  "scan-out gates"
  "cells added by the ECO"
  "tap cells"
  "boundary cells"
  decap
  fill
  "fill added by the ECO"
}
foreach kind $order {
  dict set counts $kind 0
  dict set areas $kind 0.0
}

set total 0
set unknown {}
set present 0
foreach inst [$block getInsts] {
  incr total
  set kind [kind_of $inst]
  if {$kind eq "" || ![dict exists $counts $kind]} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  if {[dict exists $synthesized [$inst getName]]} {
    incr present
  }
  set master [$inst getMaster]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {[llength $unknown] > 0} {
  give_up "[llength $unknown] cells of no kind, such as [join [lrange $unknown 0 4] {, }]"
}

# Sums
set sum 0
foreach kind $order {
  incr sum [dict get $counts $kind]
}
if {$sum != $total} {
  give_up "the kinds hold $sum cells, the layout $total"
}
set physical 0
set physical_kinds {"tap cells" "boundary cells" decap fill "fill added by the ECO"}
foreach kind $physical_kinds {
  incr physical [dict get $counts $kind]
}
set macros [dict get $counts "SRAM macros"]
set cells [expr {$total - $physical - $macros}]
set cell_area 0.0
foreach kind $order {
  if {$kind ni [concat $physical_kinds {"SRAM macros"}]} {
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
set removed [expr {[dict size $synthesized] - $present}]

set report [open $::env(KINDS_REPORT) w]
puts $report [format "%-46s %8s %11s" kind cells "area (um2)"]
foreach kind $order {
  puts $report [format "%-46s %8d %11.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-46s %8d" "all instances of the layout" $total]
puts $report [format "%-46s %8d %11.1f" "standard cells without taps, boundary and fill" $cells $cell_area]
puts $report [format "%-46s %8d" "synthesized netlist, macros included" [dict size $synthesized]]
puts $report [format "%-46s %8d" "cells of synthesis no longer in the layout" $removed]
close $report
puts "cell_kinds PASS $total instances in [llength $order] kinds, $cells standard cells"
