source flow/setup.tcl

open_stage 2_2_pins

set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Every rising-edge flop that ck_shift clocks in SHIFT becomes the scan flop of
# the same drive. SDFH has only QN, like DFFHQN, and QN = !D with SE low, so D,
# CLK and QN move across as they are and the function stays. The presence
# counters run on the PLL clocks in SHIFT, so they cannot shift and keep their
# plain flops. So do the clock mux, the reset synchronizers and the
# selected-rate flop, so that no scan path runs through a clock select or a
# reset. Those use flops with asynchronous set and reset, which have no scan
# twin, and the patterns keep it so if that changes.
set scan_exclude {*u_clock_mux* *reset_sync* *u_config.select_slow*}
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "the design has no scan_en net"
}

set_mode SHIFT
set shift_clocked {}
foreach clock_pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {$clocks eq "ck_shift"} {
    dict set shift_clocked [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] 1
  }
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded [expr {![dict exists $shift_clocked $inst]}]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  # Until the chains are stitched after placement, SI takes the flop's own QN,
  # a path of its own clock, so that the floorplan's timing has no open input.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] kept plain, such as [lrange $kept 0 19]"
if {$swapped == 0} {
  error "no flop was swapped for a scan flop"
}

# Clock gates
# Synthesis leaves the test enable of the gates it infers tied low. In SHIFT
# every gate must pass the clock, so each of those SE pins joins scan_en.
proc driven_by_tie_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [driven_by_tie_low $net]} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}
puts "clock gates whose test enable now joins scan_en: $gates"
global_connect

check_constraints
check_macros
check_supplies 1

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
