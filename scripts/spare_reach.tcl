# Largest distance from any standard cell to the nearest spare of each function

proc give_up {reason} {
  puts "spare_reach FAIL $reason"
  exit 1
}

foreach variable {SPARE_DEF SPARE_REACH_UM} {
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
}
set limit $::env(SPARE_REACH_UM)
if {![string is double -strict $limit] || $limit <= 0} {
  give_up "SPARE_REACH_UM is not a positive number: '$limit'"
}
if {![file readable $::env(SPARE_DEF)]} {
  give_up "cannot read $::env(SPARE_DEF)"
}

# Spares that a change has taken, one name a line, when SPARE_USED names a file
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    give_up "cannot read $::env(SPARE_USED)"
  }
  set channel [open $::env(SPARE_USED)]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[dict exists $used $name]} {
      give_up "$name is listed twice in $::env(SPARE_USED)"
    }
    dict set used $name 0
  }
  close $channel
  if {[dict size $used] == 0} {
    give_up "$::env(SPARE_USED) names no spare"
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
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(SPARE_DEF)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spares and the cells they serve
# A spare is named spare_<cluster>_<function>_<n>, its tie cells
# spare_<cluster>_tie_lo and _tie_hi. The master must do the named function.
set functions {inv INVx buf BUFx nand2 NAND2x nor2 NOR2x aoi21 AOI21x oai21 OAI21x xor2 XOR2x dff DFFHQNx}
set pattern "^spare_(r\[0-9\]{2}c\[0-9\]{2})_([join [dict keys $functions] |])_\[0-9\]+\$"
set tie_pattern {^spare_r[0-9]{2}c[0-9]{2}_tie_(lo|hi)$}

set spares {}
foreach function [dict keys $functions] {
  dict set spares $function {}
}
set unused $spares
set clusters {}
set cells {}
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    give_up "$name is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp $pattern $name -> cluster function]} {
    if {![string match "[dict get $functions $function]*_ASAP7_75t_*" $master_name]} {
      give_up "$name is a $master_name, not a $function"
    }
    dict lappend spares $function [list $x $y]
    dict set clusters $cluster 1
    # A used spare is logic of the design from now on, so the next change
    # may need spares near it too.
    if {[dict exists $used $name]} {
      dict set used $name 1
      lappend cells [list $name $x $y]
    } else {
      dict lappend unused $function [list $x $y]
    }
  } elseif {[regexp $tie_pattern $name]} {
    incr ties
    if {[dict exists $used $name]} {
      dict set used $name 1
    }
  } elseif {[string match spare_* $name]} {
    give_up "$name does not follow the naming of spare cells"
  } else {
    lappend cells [list $name $x $y]
  }
}
dict for {name found} $used {
  if {!$found} {
    give_up "$name of $::env(SPARE_USED) is no spare cell of $::env(SPARE_DEF)"
  }
}
if {[llength $cells] == 0} {
  give_up "no standard cells in $::env(SPARE_DEF)"
}
dict for {function places} $spares {
  if {[llength $places] == 0} {
    give_up "no spare $function in $::env(SPARE_DEF)"
  }
}

# Candidates by bin
# For every 10 um bin, only spares that can be the nearest to some point of
# the bin are kept: those no farther from the bin than the best distance that
# covers its farthest corner.
set bin 10.0
set die [$block getDieArea]
set origin_x [expr {[$die xMin] / $dbu}]
set origin_y [expr {[$die yMin] / $dbu}]
set columns [expr {int(ceil(([$die xMax] - [$die xMin]) / $dbu / $bin))}]
set rows [expr {int(ceil(([$die yMax] - [$die yMin]) / $dbu / $bin))}]

proc candidate_bins {places} {
  global bin origin_x origin_y columns rows
  set bins {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x0 [expr {$origin_x + $i * $bin}]
      set y0 [expr {$origin_y + $j * $bin}]
      set x1 [expr {$x0 + $bin}]
      set y1 [expr {$y0 + $bin}]
      set cover Inf
      set near {}
      foreach place $places {
        lassign $place x y
        set far_x [expr {max(abs($x - $x0), abs($x - $x1))}]
        set far_y [expr {max(abs($y - $y0), abs($y - $y1))}]
        set cover [expr {min($cover, hypot($far_x, $far_y))}]
        set near_x [expr {max(0.0, $x0 - $x, $x - $x1)}]
        set near_y [expr {max(0.0, $y0 - $y, $y - $y1)}]
        lappend near [list [expr {hypot($near_x, $near_y)}] $x $y]
      }
      set candidates {}
      foreach entry $near {
        if {[lindex $entry 0] <= $cover} {
          lappend candidates [lrange $entry 1 2]
        }
      }
      dict set bins $i,$j $candidates
    }
  }
  return $bins
}

# Reach of each function: the largest distance from a cell to its nearest
# spare, and that cell
proc reach {places cells} {
  global bin origin_x origin_y
  set bins [candidate_bins $places]
  set reach 0.0
  set farthest ""
  foreach cell $cells {
    lassign $cell name x y
    set best Inf
    set key [expr {int(($x - $origin_x) / $bin)}],[expr {int(($y - $origin_y) / $bin)}]
    if {![dict exists $bins $key]} {
      give_up "$name lies outside the die"
    }
    foreach place [dict get $bins $key] {
      set best [expr {min($best, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
    }
    if {$best > $reach} {
      set reach $best
      set farthest $cell
    }
  }
  return [concat [list $reach] $farthest]
}

set faults {}
set worst 0.0
puts [format "%-6s %7s %9s  %-48s %8s %8s" function spares reach_um "farthest cell" x_um y_um]
foreach function [dict keys $functions] {
  lassign [reach [dict get $spares $function] $cells] reach name x y
  puts [format "%-6s %7d %9.2f  %-48s %8.2f %8.2f" $function [llength [dict get $spares $function]] $reach $name $x $y]
  set worst [expr {max($worst, $reach)}]
  if {$reach > $limit} {
    lappend faults [format "%s reach %.2f um over the limit of %.1f um (at %s)" $function $reach $limit $name]
  }
}

# What the next change has left
# The same reach with the used spares taken out. A function over the limit is
# reported, and the check does not fail on it.
set left_worst 0.0
set misses {}
if {[dict size $used] > 0} {
  puts ""
  puts "[dict size $used] spares used ($::env(SPARE_USED)), reach of the unused ones for the next change"
  puts [format "%-6s %7s %9s  %-48s %8s %8s" function unused left_um "farthest cell" x_um y_um]
  foreach function [dict keys $functions] {
    set places [dict get $unused $function]
    if {[llength $places] == 0} {
      puts [format "%-6s %7d %9s" $function 0 none]
      puts "spare_reach MISS for the next change: no unused $function is left"
      lappend misses "no $function"
      set left_worst Inf
      continue
    }
    lassign [reach $places $cells] reach name x y
    puts [format "%-6s %7d %9.2f  %-48s %8.2f %8.2f" $function [llength $places] $reach $name $x $y]
    set left_worst [expr {max($left_worst, $reach)}]
    if {$reach > $limit} {
      lappend misses [format "%s %.2f um" $function $reach]
      puts [format "spare_reach MISS for the next change: %s is %.2f um from its nearest unused spare at %s, over the limit of %.1f um" \
        $function $reach $name $limit]
    }
  }
}

set spare_count [expr {$ties + [llength [concat {*}[dict values $spares]]]}]
set summary [format "%d clusters, %d spare cells, %d cells measured" [dict size $clusters] $spare_count [llength $cells]]
if {[dict size $used] > 0} {
  if {[llength $misses] > 0} {
    append summary [format "; %d used, beyond the limit for the next change: %s" [dict size $used] [join $misses {, }]]
  } else {
    append summary [format "; %d used, the next change has every function within %.2f um" [dict size $used] $left_worst]
  }
}
if {[llength $faults] > 0} {
  puts "spare_reach FAIL [join $faults {, }]; $summary"
  exit 1
}
puts [format "spare_reach PASS every function within %.2f um of every standard cell (limit %.1f um); %s" $worst $limit $summary]
