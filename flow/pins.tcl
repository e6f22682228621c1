source flow/setup.tcl

open_stage 2_1_pdn

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Pins of release 1.1
# Release 2.0 keeps release 1.1's interface, so every signal pin takes its
# layer and shape from release 1.1's LEF abstract. Those pins were placed for
# release 1.0 by edge: the front end west, the drain port, the clocks and
# ck_core_out east, APB, power fail, resets and the scan pairs south, with
# rst_core_n and the two readies at the south-west corner (floorplan notes,
# Pins). A pin missing on either side stops the stage.
set reference views/release-1.1/wpq.lef
set channel [open $reference]
set shapes {}
set pin ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $channel

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "$name has no pin in $reference"
  }
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus PLACED
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict unset shapes $name
  incr placed
}
foreach name [dict keys $shapes] {
  if {$name ni {VDD VSS}} {
    error "$reference has a pin $name that the design lacks"
  }
}
puts "pins: $placed signal pins from $reference"

write_db $results/2_2_pins.odb
write_def $results/2_2_pins.def
