source flow/setup.tcl

open_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# First placement
# A quick placement without timing tells where each flop will stand, so that
# the chains can be stitched by location.
global_placement -density 0.62

# Clock domains
# Chains stay within one clock domain, as FAST clocks them. The domains share
# the 16 chains by their flop counts, one chain at least each, and the largest
# takes what rounding leaves.
set chain_count 16
set_mode FAST
set domain_of {}
foreach clock_pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by {$clocks} in FAST"
  }
  dict set domain_of $inst [lindex $clocks 0]
}
set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] has no clock in FAST"
  }
  dict lappend domains [dict get $domain_of $inst] $inst
}

set shares {}
set given 0
set largest ""
dict for {clock flops} $domains {
  set share [expr {max(1, int(round($chain_count * [llength $flops] / double($scan_flops))))}]
  dict set shares $clock $share
  incr given $share
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $clock
  }
}
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]
puts "scan flops by clock: [dict map {clock flops} $domains {llength $flops}], chains $shares"

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# A flop is the first stage of a synchronizer if its D input comes from a
# register of another clock or from an asynchronous port. A chain that ended
# there would carry a crossing out to scan_out.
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

# Chains by location
# Each domain's flops are cut into strips by x, one strip per chain. A chain
# runs up the left half of its strip and back down the right half, so that it
# starts and ends near the south edge, where the scan pins are.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set size [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last [expr {($index + 1) * $size / $count - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} [lrange $strip $middle end]]
    set chain [concat $up $down]
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [is_first_stage [lindex $chain $tail] $clock]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set moved [lrange $chain [expr {$tail + 1}] end]
      set chain [concat [lrange $chain 0 [expr {$tail - 1}]] $moved [list [lindex $chain $tail]]]
    }
    set x_sum 0
    foreach inst $chain {
      incr x_sum [inst_x $inst]
    }
    lappend chains [list [expr {$x_sum / [llength $chain]}] $clock $chain]
  }
}

# Scan ports
# Chains take the scan_in and scan_out pairs in the order of their x, west to
# east. scan_out is tied low in the RTL, so the cells that drove it from the
# tie are removed. An AND with scan_mode drives the port from the chain's last
# QN, so that scan_out stays low in the functional modes, as the RTL has it,
# and is no endpoint there.
set chains [lsort -integer -index 0 $chains]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode [[$block findBTerm scan_mode] getNet]
set pin_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  lappend pin_order [list [lindex [$bterm getFirstPinLocation] 0] $index]
}
set pin_order [lsort -integer -index 0 $pin_order]

set chain_report [open $results/scan_chains.rpt w]
foreach entry $chains pin $pin_order {
  lassign $entry center clock chain
  set index [lindex $pin 1]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }

  set previous $scan_in
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $chain end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $scan_out
  puts $chain_report "chain $index $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [$last getName]"
}
close $chain_report
global_connect

# Idle ties
# A tie whose loads were all scan_out drivers or clock gates now drives nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

# Taps have no function and stay out of the netlists
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/wpq_scan.v
write_db $results/3_1_scan.odb
write_def $results/3_1_scan.def
