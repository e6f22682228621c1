# Spare cell clusters for changes on the metal layers after masks

# Standard-cell area as rectangles, from the rows that the floorplan cut
# around the macros and their halos. The core is split into vertical slabs at
# every row end, each slab's free spans are its rows joined in y, and
# neighbouring slabs with the same spans are joined again.
proc spare_regions {} {
  set block [ord::get_db_block]
  set rows {}
  set edges {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    lappend edges [$box xMin] [$box xMax]
  }
  if {[llength $rows] == 0} {
    error "spares: the block has no rows"
  }
  set rows [lsort -integer -index 2 $rows]
  set edges [lsort -integer -unique $edges]

  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach row $rows {
      lassign $row x0 x1 y0 y1
      if {$x0 > $left || $x1 < $right} {
        continue
      }
      if {[llength $spans] > 0 && [lindex $spans end 1] == $y0} {
        lset spans end 1 $y1
      } else {
        lappend spans [list $y0 $y1]
      }
    }
    if {[llength $spans] == 0} {
      continue
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 1] == $left && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }

  set regions {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend regions [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $regions
}

proc place_spare_clusters {} {
  global results
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cluster points
  # Each region is cut into equal cells of at most pitch x pitch with a
  # cluster at the centre. A point of such a cell lies within pitch/sqrt(2) of
  # it, 14.1 um for 20 um. Legalization spreads a cluster by about 2 um, so
  # every standard cell has each function within about 16 um.
  set pitch 20.0
  set points {}
  foreach region [spare_regions] {
    lassign $region x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / ($pitch * $dbu)))}]
    set levels [expr {int(ceil(($y1 - $y0) / ($pitch * $dbu)))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $levels} {incr j} {
        set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $levels)}]
        lappend points [list $x $y $region]
      }
    }
  }

  # Names by the point's place among all rows and columns of points
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  if {[llength $xs] > 100 || [llength $ys] > 100} {
    error "spares: [llength $ys] rows and [llength $xs] columns of clusters do not fit two-digit names"
  }

  # Cells of one cluster
  # Release 1.1's fix took 11 gates, 4 inverters and 10 buffers. A cluster
  # holds 14 logic cells in about those shares, a flop and two tie cells.
  # Half of the buffers are x4, because most of that fix's buffers drove wires
  # of 20 um or a port.
  set mix {
    inv   INVx2_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    3
    buf   BUFx4_ASAP7_75t_R    3
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   1
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R   1
    dff   DFFHQNx1_ASAP7_75t_R 1
  }

  # Each input is tied to the level at which it does not control its gate,
  # so a change that takes one input of a gate finds the gate passing it.
  set tied_high {nand2 {A B} aoi21 {A1 A2} oai21 {B}}

  set masters {}
  foreach name [concat [lmap {function master count} $mix {set master}] TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    dict set masters $name $master
  }

  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set row_site [[lindex [$block getRows] 0] getSite]
  set row_height [$row_site getHeight]
  set site_width [$row_site getWidth]
  set core_y0 [[$block getCoreArea] yMin]

  set report [open $results/spare_clusters.rpt w]
  puts $report "# spare clusters, written by place_spare_clusters (flow/spares.tcl)"
  puts $report "# cluster x_um y_um cells region_box_um"
  set counts {}
  set total 0
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y region
    set cluster [format "r%02dc%02d" [lsearch -exact $ys $y] [lsearch -exact $xs $x]]

    # Tie cells and their nets
    set cells {}
    set ties {}
    foreach {level master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
      set name spare_${cluster}_tie_$level
      set inst [odb::dbInst_create $block [dict get $masters $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $pin] connect $net
      $inst setDoNotTouch 1
      dict set ties $level $net
      lappend cells $inst
    }

    # Spares, inputs tied, outputs open
    set numbers {}
    foreach {function master count} $mix {
      for {set k 0} {$k < $count} {incr k} {
        set number [expr {[dict exists $numbers $function] ? [dict get $numbers $function] : 0}]
        dict set numbers $function [expr {$number + 1}]
        set inst [odb::dbInst_create $block [dict get $masters $master] spare_${cluster}_${function}_$number]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set high [expr {[dict exists $tied_high $function] && [$mterm getName] in [dict get $tied_high $function]}]
          $iterm connect [dict get $ties [expr {$high ? "hi" : "lo"}]]
        }
        # The tree builder stops at a dont_touch flop, so the flop stays free.
        # Its clock is tied, which keeps it off every clock net.
        if {$function ne "dff"} {
          $inst setDoNotTouch 1
        }
        lappend cells $inst
        dict incr counts $function
      }
    }
    incr total [llength $cells]

    # A dont_touch net takes no new pin, so the tie nets are held once wired
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }

    # Three rows about the point, inside its region; legalization follows
    lassign $region region_x0 region_y0 region_x1 region_y1
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set lines {{} {} {}}
    set filled 0
    foreach inst $cells {
      set line [expr {min(2, 3 * $filled / $width)}]
      lset lines $line [concat [lindex $lines $line] [list $inst]]
      incr filled [[$inst getMaster] getWidth]
    }
    set lowest [expr {($region_y0 - $core_y0) / $row_height}]
    set highest [expr {($region_y1 - $core_y0) / $row_height - 3}]
    set first [expr {max($lowest, min($highest, ($y - $core_y0) / $row_height - 1))}]
    foreach line $lines {
      set row_y [expr {$core_y0 + $first * $row_height}]
      set line_width 0
      foreach inst $line {
        incr line_width [[$inst getMaster] getWidth]
      }
      set left [expr {$x - $line_width / 2}]
      set left [expr {$region_x0 + ($left - $region_x0) / $site_width * $site_width}]
      set left [expr {max($region_x0, min($region_x1 - $line_width, $left))}]
      foreach inst $line {
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
      }
      incr first
    }

    puts $report [format "%s %.3f %.3f %d %.2f %.2f %.2f %.2f" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength $cells] {*}[lmap value $region {expr {$value / double($dbu)}}]]
  }
  close $report

  # Supplies of the new cells, from the design's own connection rules
  global_connect

  # Summary
  set standard 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr standard
    }
  }
  set by_function [join [lmap {function count} $counts {format "%s %d" $function $count}] ", "]
  puts [format "spares: %d clusters, %d cells (%s, ties %d), %.2f%% of %d standard cells" \
    [llength $points] $total $by_function [expr {2 * [llength $points]}] [expr {100.0 * $total / $standard}] $standard]
}
