# Plants one fault of each kind that check_floorplan judges into a copy of the placed layout

source flow/setup.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tag macro turned back to R0, so its pins face the west edge
set tag ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tag* [$inst getName]]} {
    set tag $inst
  }
}
$tag setPlacementStatus PLACED
$tag setOrient R0
$tag setPlacementStatus FIRM

# a front-end pin on the south edge
set fe_pin [lindex [[$block findBTerm fe_wr_valid] getBPins] 0]
set box [lindex [$fe_pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $fe_pin [[$block getTech] findLayer M5] [expr {80 * $dbu}] 0 [expr {80 * $dbu + 24}] [expr {$dbu}]

# a cell inside the halo of a bank macro
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank1_half1* [$inst getName]]} {
    set bank $inst
  }
}
set macro_box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + $dbu}] [expr {[$macro_box yMin] + 10 * $dbu}]
    break
  }
}

# a chain cut: the first flop of chain 5 loses its scan input
set first [lindex [[[$block findBTerm "scan_in\[5\]"] getNet] getITerms] 0]
$first disconnect

write_def $::env(FAULT_DEF)
