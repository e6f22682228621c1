source flow/setup.tcl

# Routing of the changed nets alone
# The router moves wires of nets that it was not asked to route, FIXED or
# dont_touch alike, clock trunks included. In this scratch session every other
# net therefore becomes special wiring, its shapes copied as they are, so the
# router sees them only as blockages. The new wiring is spliced into the
# patched layout afterwards, by flow/eco_splice.py.
set results build/eco
read_def $results/eco_1_patch.def
set block [ord::get_db_block]

set channel [open $results/eco_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# Clock nets that feed buffers or clock gates are the trees' trunks, and the
# forwarded clock's nets carry ck_core_out, whose window has about a
# picosecond to spare. New wires keep 0.1 um from their shapes on each layer,
# so that the change does not couple into them.
proc keeps_clear {net} {
  set name [$net getName]
  if {[string match forward_delay* $name] || $name eq "ck_core_out"} {
    return 1
  }
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set kept_clear 0

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set clear [keeps_clear $net]
  incr kept_clear $clear
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      if {$clear} {
        odb::dbObstruction_create $block [$shape getTechLayer] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $kept_clear of them kept clear, [llength $changed] to route"

set_signal_layers
global_route -guide_file $results/eco_2_route.guide -congestion_report_file $results/eco_2_route_congestion.rpt
# A call that ends with a few violations is followed by one in which the
# nets at those violations are routed from scratch, since a call that goes
# on from the same wires was seen to leave the same fault three times.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $results/eco_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set channel [open $results/eco_2_route_drc.rpt]
  set report [read $channel]
  close $channel
  # The keep-clear boxes stand on held wiring, which the final check reports
  # against them. Only markers on a changed net count here; the spliced
  # layout is checked again without the boxes (flow/eco_final.tcl).
  set markers 0
  set again {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set names [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set ours [lmap name $names {expr {$name in $changed ? $name : [continue]}}]
    if {[llength $ours] > 0} {
      incr markers
      lappend again {*}$ours
    }
  }
  puts "eco: routing call $call leaves $markers violations on changed nets"
  if {$markers == 0} {
    break
  }
  foreach name [lsort -unique $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: $name is routed again"
    }
  }
}
if {$markers > 0} {
  error "$markers routing rule violations left, see $results/eco_2_route_drc.rpt"
}

write_def $results/eco_2_route_scratch.def
write_db $results/eco_2_route.odb
