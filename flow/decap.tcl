# Decap in the free sites of the rows, ahead of detailed routing
# Decap cells carry no function and no Liberty model. They are placed before
# detailed routing, because added later they break spacing to the wires, and
# they are locked, so that the repair rounds after routing neither move nor
# remove them. Each gap keeps a share of its sites free for those rounds.

# The kit's decap cells, largest first, as {base sites fF}: width in sites and
# capacitance between the supplies at TT and 0.7 V, from the kit's extracted
# cell netlists (scripts/decap_cap.sh)
proc decap_cells {} {
  return {{DECAPx10 22 5.36} {DECAPx6 14 3.25} {DECAPx4 10 2.19} {DECAPx2 6 1.13} {DECAPx1 4 0.56}}
}

# Free intervals of every row, as {x sites row flavour}, in database units
# and sites, with the threshold flavour of the cell on their left
proc row_gaps {block} {
  set by_row {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set flavour R
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $flavour]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$box yMin]
    set taken {}
    if {[dict exists $by_row $y]} {
      set taken [lsort -integer -index 0 [dict get $by_row $y]]
    }
    set x [$box xMin]
    set left R
    foreach interval [concat $taken [list [list [$box xMax] [$box xMax] R]]] {
      lassign $interval start end flavour
      if {$end <= $x} {
        continue
      }
      set start [expr {min(max($start, $x), [$box xMax])}]
      set sites [expr {($start - $x) / $site_width}]
      if {$sites > 0} {
        lappend gaps [list $x $sites $row $left]
      }
      set x [expr {max($x, $end)}]
      set left $flavour
      if {$x >= [$box xMax]} {
        break
      }
    }
  }
  return $gaps
}

# Distance in um from a point to the nearest anchor within reach, or -1,
# with the anchors binned by the reach
proc anchor_bins {anchors reach} {
  set bins {}
  foreach point $anchors {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $point
  }
  return $bins
}

proc nearest {x y bins reach} {
  set best -1
  set bin_x [expr {int(floor($x / $reach))}]
  set bin_y [expr {int(floor($y / $reach))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach point [dict get $bins $key] {
        lassign $point px py
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance <= $reach && ($best < 0 || $distance < $best)} {
          set best $distance
        }
      }
    }
  }
  return $best
}

# place_decap: target capacitance in fF, the decap cells as {base sites fF}
# largest first, the share of each gap's sites kept free, the points near
# which decap goes first and the reach of those points in um
proc place_decap {target masters keep_share anchors reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Gaps near the anchors first, nearest first, then the rest in an order
  # spread over the die
  set bins [anchor_bins $anchors $reach]
  set ranked {}
  foreach gap [row_gaps $block] {
    lassign $gap x sites row flavour
    set site_width [[$row getSite] getWidth]
    set center_x [expr {($x + $sites * $site_width / 2.0) / $dbu}]
    set center_y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0 / $dbu}]
    set distance [nearest $center_x $center_y $bins $reach]
    if {$distance < 0} {
      set distance [expr {$reach + 1.0 + (($x * 7919 + [[$row getBBox] yMin] * 104729) % 1000003) / 1000003.0}]
    }
    lappend ranked [list $distance $gap]
  }
  set ranked [lsort -real -index 0 $ranked]

  # Flavour of the neighbour on the left, so that implants run unbroken
  set placed 0
  set capacitance 0.0
  set area 0.0
  set near 0
  set sites_free 0
  set sites_used 0
  foreach entry $ranked {
    lassign $entry distance gap
    lassign $gap x sites row flavour
    incr sites_free $sites
    if {$capacitance >= $target} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set usable [expr {$sites - int(ceil($sites * $keep_share))}]
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    while {$usable > 0 && $capacitance < $target} {
      set chosen ""
      foreach master $masters {
        lassign $master base width farads
        if {$width <= $usable} {
          set chosen $master
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      lassign $chosen base width farads
      set inst [odb::dbInst_create $block [$db findMaster ${base}_ASAP7_75t_$flavour] decap_$placed]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr placed
      if {$distance <= $reach} {
        incr near
      }
      set capacitance [expr {$capacitance + $farads}]
      set area [expr {$area + $width * $site_width * double([[$row getSite] getHeight]) / $dbu / $dbu}]
      incr sites_used $width
      set x [expr {$x + $width * $site_width}]
      set usable [expr {$usable - $width}]
    }
  }
  return [dict create cells $placed near $near capacitance_ff $capacitance area_um2 $area \
    sites_free $sites_free sites_used $sites_used]
}
