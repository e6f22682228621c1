source flow/setup.tcl
source flow/timing.tcl

# Chains again, once the tree is known
# The first stitch follows the placement before the tree, so its links cross
# leaf nets at random, and a link whose capturing flop is clocked later than
# its launching flop needs hold delay in SHIFT. Release 1.0 took 2,283 hold
# buffers there. The chains are laid again leaf by leaf: each leaf's flops in
# a row, the leaves of a strip in a path up and down, and each strip run in
# the direction whose crossings have the least late capture.
set ::clock_tree_built 1
read_db $results/4_1_cts.odb
set_signal_layers
source $platform/setRC.tcl
set ::SIGNOFF_ROLE fast
read_sdc -mode SHIFT_FF constraints/wpq_shift.sdc
read_sdc -mode FAST constraints/wpq_fast.sdc
unset ::SIGNOFF_ROLE
define_scene shift_ff -mode SHIFT_FF -liberty [dict get $corner_libs FF]
define_scene fast -mode FAST -liberty $slow_libs
set_wire_rc -clock -layer M5
estimate_parasitics -placement
propagate_clocks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Clock domains in FAST, as the first stitch took them
set_mode FAST
set domain_of {}
foreach clock_pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by {$clocks} in FAST"
  }
  dict set domain_of $inst [lindex $clocks 0]
}

# Start nets and scan-out gates of the chains
# A port buffer may stand between scan_in and the first flop.
set chain_count 16
set starts {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} {
    error "no scan_out_gate_$index"
  }
  dict set starts $index [list $net $gate]
}

# Leaves
# A leaf is the net of a clock buffer of the tree, with the flops on it and
# on the clock gates that it drives. Its arrival in SHIFT at FF, the corner
# where shift hold binds, is taken at each clock net below it.
set_mode SHIFT_FF
proc leaf_net {net} {
  for {set level 0} {$level < 4} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

set leaves {}
set groups {}
set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] has no clock in FAST"
  }
  incr scan_flops
  set clock_net [[$inst findITerm CLK] getNet]
  set key "[dict get $domain_of $inst] [[leaf_net $clock_net] getName]"
  dict lappend leaves $key $inst
  dict lappend groups $key.[$clock_net getName] $inst
}

proc leaf_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text {report_arrival -scene shift_ff -digits 2 $pin}
  if {![regexp {\(ck_shift \^\) r (\S+):(\S+)} $text -> early late] || $early eq "---" || $late eq "---"} {
    error "no ck_shift arrival at [$inst getName]/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

set arrival {}
set group_of {}
dict for {group flops} $groups {
  dict set arrival $group [leaf_arrival [lindex $flops 0]]
  foreach inst $flops {
    dict set group_of $inst $group
  }
}
set center {}
dict for {key flops} $leaves {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    set x [expr {$x + [inst_x $inst]}]
    set y [expr {$y + [inst_y $inst]}]
  }
  dict set center $key [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  dict lappend domains [lindex $key 0] $key
}
puts "scan_restitch: $scan_flops scan flops on [dict size $leaves] leaves, [dict size $groups] clock nets"

# Chains a domain, as the first stitch shared them
set shares {}
set given 0
set largest ""
set domain_size {}
dict for {clock keys} $domains {
  set size 0
  foreach key $keys {
    incr size [llength [dict get $leaves $key]]
  }
  dict set domain_size $clock $size
  set share [expr {max(1, int(round($chain_count * $size / double($scan_flops))))}]
  dict set shares $clock $share
  incr given $share
  if {$largest eq "" || $size > [dict get $domain_size $largest]} {
    set largest $clock
  }
}
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]
puts "scan_restitch: chains by clock $shares"

proc is_first_stage {inst clock} {
  set d_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  foreach start [get_fanin -to $d_pin -startpoints_only] {
    if {[get_property $start is_port]} {
      if {[get_name $start] in {pf_req rst_core_n rst_apb_n}} {
        return 1
      }
      continue
    }
    if {$clock ni [lmap start_clock [get_property $start clocks] {get_name $start_clock}]} {
      return 1
    }
  }
  return 0
}

# Flops of one leaf in a row
# The clock nets of a leaf go latest first, so that no link inside the leaf
# captures later than it launches, and each net's flops nearest first from
# where the chain stands.
proc leaf_row {flops x y} {
  global group_of arrival
  set by_group {}
  foreach inst $flops {
    dict lappend by_group [dict get $group_of $inst] $inst
  }
  set order [lsort -real -decreasing -index 1 [lmap group [dict keys $by_group] {list $group [dict get $arrival $group]}]]
  set row {}
  foreach entry $order {
    set rest [dict get $by_group [lindex $entry 0]]
    while {[llength $rest] > 0} {
      set best 0
      set best_distance {}
      set index 0
      foreach inst $rest {
        set distance [expr {abs([inst_x $inst] - $x) + abs([inst_y $inst] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $best]
      lappend row $inst
      set rest [lreplace $rest $best $best]
      set x [inst_x $inst]
      set y [inst_y $inst]
    }
  }
  return $row
}

# Late capture over a chain's crossings, in ps
proc late_capture {chain} {
  global group_of arrival
  set sum 0.0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    set from [dict get $group_of $launch]
    set to [dict get $group_of $capture]
    set sum [expr {$sum + max(0.0, [dict get $arrival $to] - [dict get $arrival $from])}]
  }
  return $sum
}

set leaf_of {}
dict for {key flops} $leaves {
  foreach inst $flops {
    dict set leaf_of $inst $key
  }
}

# Strips
# A domain's leaves are sorted by the x of their centre and cut into strips of
# about equal flop counts, whole leaves only. Each strip runs up its western
# half and down its eastern half, so that both ends lie at the south edge,
# where the scan pins are.
set chains {}
set end_links {}
dict for {clock keys} $domains {
  set count [dict get $shares $clock]
  set size [dict get $domain_size $clock]
  set by_x [lmap entry [lsort -real -index 1 [lmap key $keys {list $key [lindex [dict get $center $key] 0]}]] {lindex $entry 0}]
  set strips [lrepeat $count {}]
  set before 0
  foreach key $by_x {
    set flops [llength [dict get $leaves $key]]
    set strip [expr {min($count - 1, int(($before + $flops / 2.0) * $count / $size))}]
    lset strips $strip [concat [lindex $strips $strip] [list $key]]
    incr before $flops
  }
  foreach strip $strips {
    if {[llength $strip] == 0} {
      error "an empty scan strip in $clock"
    }
    set middle [expr {[llength $strip] / 2}]
    set west [lmap key [lrange $strip 0 [expr {$middle - 1}]] {list $key [lindex [dict get $center $key] 1]}]
    set east [lmap key [lrange $strip $middle end] {list $key [lindex [dict get $center $key] 1]}]
    set up [lmap entry [lsort -real -index 1 $west] {lindex $entry 0}]
    set down [lmap entry [lsort -real -decreasing -index 1 $east] {lindex $entry 0}]
    set order [concat $up $down]

    set chain {}
    lassign [dict get $center [lindex $order 0]] x y
    set y 0
    foreach key $order {
      set row [leaf_row [dict get $leaves $key] $x $y]
      set chain [concat $chain $row]
      set x [inst_x [lindex $row end]]
      set y [inst_y [lindex $row end]]
    }
    if {[late_capture [lreverse $chain]] < [late_capture $chain]} {
      set chain [lreverse $chain]
    }

    # A chain that ended on a synchronizer's first stage would carry a
    # crossing out to scan_out, so the last flop that passes the test below
    # moves to the end. The test runs in SHIFT, where every flop shifts on
    # ck_shift, so any flop fed from another flop counts as a first stage,
    # and each chain ends on a flop fed from ports alone. That is stricter
    # than needed, and such a flop is never a synchronizer.
    set_mode SHIFT_FF
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [is_first_stage [lindex $chain $tail] $clock]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set moved [lrange $chain [expr {$tail + 1}] end]
      if {$tail > 0} {
        dict set end_links "[lindex $chain [expr {$tail - 1}]] [lindex $moved 0]" 1
      }
      dict set end_links "[lindex $moved end] [lindex $chain $tail]" 1
      set chain [concat [lrange $chain 0 [expr {$tail - 1}]] $moved [list [lindex $chain $tail]]]
    }
    set x_sum 0
    foreach inst $chain {
      incr x_sum [inst_x $inst]
    }
    lappend chains [list [expr {$x_sum / [llength $chain]}] $clock $chain]
  }
}

# Stitch
# Chains take the scan_in and scan_out pairs in the order of their x, west to
# east, as in the first stitch. Every SI pin leaves its old net first.
set chains [lsort -integer -index 0 $chains]
set pin_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  lappend pin_order [list [lindex [$bterm getFirstPinLocation] 0] $index]
}
set pin_order [lsort -integer -index 0 $pin_order]

foreach inst [dict keys $leaf_of] {
  [$inst findITerm SI] disconnect
}
dict for {index start} $starts {
  [[lindex $start 1] findITerm A] disconnect
}

set chain_report [open $results/scan_chains_cts.rpt w]
set link_report [open $results/scan_links.rpt w]
puts $link_report [format "%-6s %-60s %-60s %9s %9s  %s" chain launch capture "launch ps" "capture ps" reason]
set crossings 0
set late 0
set worst_late 0.0
foreach entry $chains pin $pin_order {
  lassign $entry center_x clock chain
  set index [lindex $pin 1]
  lassign [dict get $starts $index] previous gate
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $chain end]
  [$gate findITerm A] connect $previous
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  puts $chain_report "chain $index $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [$last getName]"

  # Every link that crosses leaves, with its reason
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    if {[dict get $leaf_of $launch] eq [dict get $leaf_of $capture]} {
      continue
    }
    incr crossings
    set launch_ps [dict get $arrival [dict get $group_of $launch]]
    set capture_ps [dict get $arrival [dict get $group_of $capture]]
    if {$capture_ps > $launch_ps} {
      incr late
      set worst_late [expr {max($worst_late, $capture_ps - $launch_ps)}]
      set reason "next leaf on the strip's path; the other direction had more late capture"
    } else {
      set reason "next leaf on the strip's path; capture no later than launch"
    }
    if {[dict exists $end_links "$launch $capture"]} {
      set reason "$reason; made by moving the chain's end to a flop fed from ports alone"
    }
    puts $link_report [format "%-6s %-60s %-60s %9.1f %9.1f  %s" $index [$launch getName] [$capture getName] $launch_ps $capture_ps $reason]
  }
}
close $chain_report
close $link_report
puts [format "scan_restitch: %d links cross leaves, %d of them capture later than they launch, by up to %.1f ps" \
  $crossings $late $worst_late]

# Buffers that drove only SI pins of the first stitch now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "scan_restitch: $removed buffers without loads removed"

detailed_placement
check_placement -verbose
global_connect

write_db $results/4_2_scan.odb
write_def $results/4_2_scan.def
