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

# Paths of the hold cells
# Every instance named hold* is a hold cell, a repair buffer or one of the
# kit's delay cells (HB1 to HB4), whoever inserted it. A hold cell is judged by
# the ports and SRAM inputs that its combinational cone reaches: forward from
# the data inputs, backward from the outputs and from the SRAM inputs. A cell
# in more than one cone takes the first.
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

proc hold_master {master} {
  regexp {^(BUF|HB[1-4])x} $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A hold cell whose chain of hold cells and plain buffers ends only at scan
# inputs serves the shift path between two flops of a chain.
proc scan_link {inst} {
  set front [list $inst]
  for {set index 0} {$index < [llength $front]} {incr index} {
    set net [output_net [lindex $front $index]]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] || [regexp {^BUFx} [[$load getMaster] getName]]} {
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
    return "hold cells, scan chain links"
  }
  if {[dict exists $from_inputs $name]} {
    return "hold cells, from input ports"
  }
  if {[dict exists $to_outputs $name]} {
    return "hold cells, to output ports"
  }
  if {[dict exists $to_srams $name]} {
    return "hold cells, to SRAM inputs"
  }
  return "hold cells, between registers"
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

# Spare cells
# A spare whose master does not do the function in its name takes no kind.
set spare_masters {
  inv INV buf BUF nand2 NAND2 nor2 NOR2 aoi21 {AOI21 AO21} oai21 {OAI21 OA21} xor2 XOR2 dff DFFHQN
  tie_lo TIELO tie_hi TIEHI
}
set spare_clusters {}

proc spare_kind {name master} {
  global spare_masters spare_clusters
  if {![regexp {^spare_(r[0-9]+c[0-9]+)_(tie_lo|tie_hi|[a-z0-9]+_[0-9]+)$} $name -> cluster role]} {
    return ""
  }
  regsub {_[0-9]+$} $role {} function
  if {![dict exists $spare_masters $function] || [function_of $master] ni [dict get $spare_masters $function]} {
    return ""
  }
  dict set spare_clusters $cluster 1
  switch -- $function {
    tie_lo - tie_hi {
      return "spare tie cells"
    }
    dff {
      return "spare flops"
    }
  }
  return "spare gates"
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
  # The kit's decap is a CORE SPACER like the fill, so it is told apart first.
  if {[string match DECAP* $master]} {
    return decap
  }
  if {[string match FILLER* $master] || $type eq "CORE_SPACER"} {
    return fill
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
  if {[regexp {^spare_r[0-9]+c[0-9]+_} $name]} {
    return [spare_kind $name $master]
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
      if {![hold_master $master]} {
        return ""
      }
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
  "hold cells, scan chain links"
  "hold cells, from input ports"
  "hold cells, to output ports"
  "hold cells, to SRAM inputs"
  "hold cells, between registers"
  "port buffers"
  "repair buffers and inverters, placement"
  "repair buffers and inverters, later rounds"
  "logic rebuilt by repair"
  "tie cells of the router"
  "scan enable tree"
  "scan-out gates"
  "cells added by the ECO"
  "spare gates"
  "spare flops"
  "spare tie cells"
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
set delay_cells 0
set delay_area 0.0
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
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[string match "hold cells, *" $kind] && [string match HB* [$master getName]]} {
    incr delay_cells
    set delay_area [expr {$delay_area + $area}]
  }
}
if {[llength $unknown] > 0} {
  give_up "[llength $unknown] cells of no kind, such as [join [lrange $unknown 0 4] {, }]"
}

# Sums
proc sum_of {table kinds} {
  set sum 0
  foreach kind $kinds {
    set sum [expr {$sum + [dict get $table $kind]}]
  }
  return $sum
}

if {[sum_of $counts $order] != $total} {
  give_up "the kinds hold [sum_of $counts $order] cells, the layout $total"
}

# Decap and fill are physical only, and the spares are logic that serves no
# function yet, so the standard cells are given with and without them.
set physical_kinds {"tap cells" "boundary cells" decap fill "fill added by the ECO"}
set spare_kinds {"spare gates" "spare flops" "spare tie cells"}
set hold_kinds [lsearch -all -inline -glob $order "hold cells, *"]
set cell_kinds [lmap kind $order {expr {$kind in [concat $physical_kinds {"SRAM macros"}] ? [continue] : $kind}}]
set function_kinds [lmap kind $cell_kinds {expr {$kind in $spare_kinds ? [continue] : $kind}}]
set cells [sum_of $counts $cell_kinds]
set removed [expr {[dict size $synthesized] - $present}]

set report [open $::env(KINDS_REPORT) w]
puts $report [format "%-46s %8s %11s" kind cells "area (um2)"]
foreach kind $order {
  puts $report [format "%-46s %8d %11.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report ""
foreach {label kinds} [list \
    "hold cells" $hold_kinds \
    "spare cells" $spare_kinds \
    "standard cells, spares included" $cell_kinds \
    "standard cells without spares" $function_kinds] {
  puts $report [format "%-46s %8d %11.1f" $label [sum_of $counts $kinds] [sum_of $areas $kinds]]
}
puts $report [format "%-46s %8d %11.1f" "hold cells that are delay cells (HB1 to HB4)" $delay_cells $delay_area]
puts $report [format "%-46s %8d" "spare clusters" [dict size $spare_clusters]]
puts $report [format "%-46s %8d" "all instances of the layout" $total]
puts $report [format "%-46s %8d" "synthesized netlist, macros included" [dict size $synthesized]]
puts $report [format "%-46s %8d" "cells of synthesis no longer in the layout" $removed]
puts $report ""
puts $report "Standard cells leave out taps, boundary cells, decap, fill and the SRAM macros."
puts $report "Hold cells are the instances named hold*, buffers or delay cells."
close $report
puts "cell_kinds PASS $total instances in [llength $order] kinds, $cells standard cells with\
  [sum_of $counts $spare_kinds] spares, [sum_of $counts $function_kinds] without,\
  [sum_of $counts $hold_kinds] hold cells, [dict get $counts decap] decap"
