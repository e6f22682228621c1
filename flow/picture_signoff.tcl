# Runs in OpenROAD's own session, which can draw
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

# Macro labels and the columns' edges
set macro_labels {}
set edges {}
set bottom $die_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  lappend edges $x0 $x1
  set bottom [expr {min($bottom, $y0)}]
  set token [lindex [split [$inst getName] .] 1]
  if {[regexp {^u_bank(\d)_half(\d)$} $token -> bank half]} {
    set text "B$bank H$half"
  } elseif {$token eq "u_tag"} {
    set text "tag"
  } elseif {$token eq "u_valid"} {
    set text "valid"
  } else {
    set text $token
  }
  lappend macro_labels [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $text
}
set edges [lsort -real $edges]
set west_x [lindex $edges 0]
set east_x [lindex $edges end]
set spine_x [expr {([lindex $edges [expr {[llength $edges] / 2 - 1}]] + [lindex $edges [expr {[llength $edges] / 2}]]) / 2}]

# Clock trunk and macro branch
# From the mux output through buffers to the root gates, the SRAM clock pins
# and the forwarded clock. The tree under the root gates would cover the cells.
set trunk {}
set front [list [[[$block findInst u_clock_mux.u_output_gate] findITerm Y] getNet]]
for {set index 0} {$index < [llength $front]} {incr index} {
  set net [lindex $front $index]
  lappend trunk $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL" && $next ni $front} {
      lappend front $next
    }
  }
}

# Pin ticks by edge and interface
set pin_marks {}
set fe_y {}
set dr_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    continue
  }
  set name [$bterm getName]
  if {[string match ck_* $name]} {
    set color red
    if {$name eq "ck_a"} {
      set clock_y [expr {$y / $dbu}]
    }
  } elseif {[string match fe_* $name]} {
    set color cyan
    lappend fe_y [expr {$y / $dbu}]
  } elseif {[string match dr_* $name]} {
    set color green
    lappend dr_y [expr {$y / $dbu}]
  } else {
    set color orange
  }
  lappend pin_marks [expr {$x / $dbu}] [expr {$y / $dbu}] $color
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set dr_above [lmap y $dr_y {expr {$y > $clock_y ? $y : [continue]}}]
set dr_below [lmap y $dr_y {expr {$y < $clock_y ? $y : [continue]}}]

# Spare clusters, marked at the mean place of their cells
set spares 0
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(r[0-9]+c[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  incr spares
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set cluster_marks [lmap {cluster places} $clusters {
  list [mean [lmap place $places {lindex $place 0}]] [mean [lmap place $places {lindex $place 1}]]
}]

# Spares that a change has used, one name a line, each marked at its own place
set used_marks {}
if {[info exists ::env(PICTURE_SPARES_USED)] && $::env(PICTURE_SPARES_USED) ne ""} {
  set channel [open $::env(PICTURE_SPARES_USED)]
  set names [split [read $channel] "\n"]
  close $channel
  foreach name $names {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      error "$name of $::env(PICTURE_SPARES_USED) is no spare cell of $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    lappend used_marks $name [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
  if {[llength $used_marks] == 0} {
    error "$::env(PICTURE_SPARES_USED) names no spare"
  }
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach net $trunk {
    gui::highlight_net [$net getName] 0
  }

  # Clock cells
  select -type Inst -name clkbuf_* -highlight 1
  select -type Inst -name macro_clock_* -highlight 1
  select -type Inst -name u_clock_mux.* -highlight 1

  # Spare cells, the used ones apart
  if {$spares > 0} {
    select -type Inst -name spare_* -highlight 3
  }
  foreach place $cluster_marks {
    gui::add_label {*}$place "o" center magenta 11
  }
  foreach {name x y} $used_marks {
    select -type Inst -name $name -highlight 5
    gui::add_label $x $y "x" center lime 12
  }

  foreach {x y text} $macro_labels {
    gui::add_label $x $y $text center white 16
  }
  foreach {x y color} $pin_marks {
    gui::add_label $x $y "+" center $color 9
  }
  set label_y [expr {$bottom / 2}]
  gui::add_label [expr {$west_x / 2}] $label_y "west" center yellow 15
  gui::add_label $spine_x $label_y "spine" center yellow 15
  gui::add_label [expr {($east_x + $die_x1) / 2}] $label_y "east" center yellow 15

  # Interfaces in the margin
  set margin 14.0
  gui::add_label [expr {-$margin / 2}] [mean $fe_y] "fe" center cyan 15
  gui::add_label [expr {$die_x1 + $margin / 2}] [mean $dr_above] "dr" center green 15
  gui::add_label [expr {$die_x1 + $margin / 2}] [mean $dr_below] "dr" center green 15
  gui::add_label [expr {$die_x1 + $margin / 2}] $clock_y "ck" center red 15
  gui::add_label [expr {$die_x1 / 2}] [expr {-$margin / 2}] "apb  pf  rst  scan" center orange 15
  if {$spares > 0} {
    gui::add_label [expr {$die_x1 / 2}] [expr {$die_y1 + $margin / 4}] "spare cells" center magenta 13
  }
  if {[llength $used_marks] > 0} {
    gui::add_label [expr {$die_x1 * 0.8}] [expr {$die_y1 + $margin / 4}] "x used spares" center lime 13
  }

  save_image -area [list [expr {-$margin}] [expr {-$margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin / 2}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
