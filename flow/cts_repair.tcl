source flow/setup.tcl
source flow/timing.tcl

# The constraints are read again with the tree in place, so that ck_core is a
# clock of its own and the port budgets count from its mean arrival.
set ::clock_tree_built 1
open_stage 4_1_cts
read_other_corners $modes
set_wire_rc -clock -layer M5
estimate_parasitics -placement
propagate_clocks

check_constraints

# Port buffers
# Every port that switches meets only a buffer or an inverter, so that its
# load and drive are the cell's and not the logic's. A port whose net meets
# other cells gets a buffer at its pin, which keeps the port's own net. The
# clock ports have theirs from the tree.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [string match ck_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set inner [odb::dbNet_create $block port_buffer_$count]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] port_buffer_$count]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$count]
  incr count
}
puts "port buffers added: $count"
global_connect
detailed_placement
estimate_parasitics -placement
read_constraints_again $modes

# Electrical repair
repair_design {*}[tool_options repair_design]

# Setup, at the slow corner
# The repair aims 10 ps past zero, for the routes to come.
repair_timing -setup -setup_margin 10

# Hold, at all three corners
# FF binds the registers and TT the outputs against the neighbours' window.
# Each SRAM input needs 50 ps of hold, and the buffers that it takes go into
# the bands that the floorplan keeps at the macro pins.
repair_timing -hold -hold_margin 15

detailed_placement
check_placement -verbose
global_connect

check_constraints
check_macros
check_supplies 0

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
write_figures 4_cts
