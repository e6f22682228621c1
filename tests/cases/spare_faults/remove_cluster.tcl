# Planted fault for the spare reach check: the spare cluster whose loss leaves
# some standard cell farthest from the next cluster is taken out, with its
# tie nets. Reads FAULT_DEF_IN and writes FAULT_DEF_OUT.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(FAULT_DEF_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clusters at the mean of their cells, and the cells they serve
set members {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(r[0-9]{2}c[0-9]{2})_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}
            && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells [centre $inst]
  }
}
if {[dict size $members] < 2} {
  puts "remove_cluster: [dict size $members] spare clusters found, too few to take one out"
  exit 1
}
set places {}
dict for {cluster insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  lappend places $cluster [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Gap that each cluster leaves: the farthest of its cells from the second nearest cluster
set gaps {}
foreach cell $cells {
  lassign $cell x y
  set first Inf
  set second Inf
  set nearest ""
  foreach {cluster cx cy} $places {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $cluster
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $gaps $nearest] || [dict get $gaps $nearest] < $second} {
    dict set gaps $nearest $second
  }
}
set chosen ""
set widest 0.0
dict for {cluster gap} $gaps {
  if {$gap > $widest} {
    set widest $gap
    set chosen $cluster
  }
}

set removed 0
foreach inst [dict get $members $chosen] {
  odb::dbInst_destroy $inst
  incr removed
}
foreach level {lo hi} {
  set net [$block findNet spare_${chosen}_tie_${level}_net]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(FAULT_DEF_OUT)
puts [format "remove_cluster: took out %s, %d cells; the next cluster is %.2f um from its farthest cell" $chosen $removed $widest]
