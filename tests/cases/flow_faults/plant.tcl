# Each check of the flow must stop on its own fault, planted in the floorplan's database

source flow/setup.tcl
open_stage 2_floorplan
set block [ord::get_db_block]
set caught {}

proc expect_failure {name script} {
  global caught
  if {[catch {uplevel 1 $script} message]} {
    puts "flow check failed as it must on $name: [lindex [split $message \n] 0]"
    lappend caught $name
  } else {
    puts "flow check passed on $name"
  }
}

set orphan [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] planted_unclocked_flop]
[$orphan findITerm D] connect [[$block findBTerm fe_wr_valid] getNet]
expect_failure unconstrained_endpoint {
  check_constraints
}
odb::dbInst_destroy $orphan

set tag ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tag* [$inst getName]]} {
    set tag $inst
  }
}
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

lassign [$tag getLocation] x y
move_macro $tag $x [expr {$y + 1}]
expect_failure macro_off_track {
  check_macros
}

move_macro $tag $x [expr {$y - 417 * 48 * [$block getDbUnitsPerMicron] / 1000}]
expect_failure macro_overlap {
  check_macros
}
move_macro $tag $x $y

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure open_supply_pin {
  check_supplies 1
}

expect_failure unmatched_sdc {
  read_mode_constraints {FAST tests/cases/flow_faults/unmatched.sdc}
}

if {[llength $caught] != 5} {
  puts "flow checks stopped on [llength $caught] of 5 planted faults: $caught"
  exit 1
}
puts "flow checks stopped on each planted fault: $caught"
