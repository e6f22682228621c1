source flow/setup.tcl
source flow/timing.tcl

set ::clock_tree_built 1

# Parasitics
# Sign-off's own extraction when a run has left one (ECO_SPEF), else ours from
# the same rules, written by the route. ASAP7 has one set of rules for every
# corner.
set spef $results/5_route.spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
}
open_timed $results/5_1_insertion.odb $spef
write_figures 5_eco_before


# Misses left on the routed design
# Extraction reads the registers' clock about 15 ps earlier than the global
# routes did, which takes that much from the hold of the outputs at TT, the
# corner that binds them. A margin of 25 ps on the global routes cost 10,000
# hold buffers and still left 2 ps here (run 006), so the outputs are mended
# in this round instead. Hold counts as missed under 10 ps, since sign-off's
# timer has read port paths with long wires up to 20 ps shorter than ours
# (run 006), and setup under 15 ps, which FAST has to keep at sign-off.
set misses 0
foreach scene $scenes {
  set handle [sta::find_scene $scene]
  if {[sta::worst_slack_scene $handle max] < 15e-12 || [sta::worst_slack_scene $handle min] < 10e-12} {
    incr misses
  }
}

# Each net keeps its pins' names before the round, so that the nets whose
# pins changed or moved can lose their wires after it.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair
# Slews are held 10% under their limits, since sign-off's timer read the
# scan enable's tree up to 10% slower than ours (run 006).
global_route -start_incremental
repair_design -slew_margin 10 {*}[tool_options repair_design]
if {$misses > 0} {
  repair_timing -setup -setup_margin 20
  repair_hold 12 20
}

# Scan enable tree
# Setup repair strings x1 inverters into the scan enable's tree, which stands
# under case analysis in every mode, so no repair sees their slew. Sign-off
# read 329 ps on nine of their loads against the 320 ps limit (run 013). As
# after the clock tree, every driver in the tree becomes the x8 of its kind,
# in the scan_mode tree too.
set tree [list [$block findNet scan_en] [$block findNet scan_mode]]
set resized 0
while {[llength $tree] > 0} {
  set tree [lassign $tree net]
  set driver ""
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      lappend tree [[$inst findITerm Y] getNet]
    }
  }
  if {$driver ne "" && ![$driver isDoNotTouch]
      && [regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_.*)$} [[$driver getMaster] getName] -> kind size flavour] && $size ne "8"} {
    replace_cell [$driver getName] ${kind}x8_$flavour
    incr resized
  }
}
puts "eco: scan enable drivers made x8: $resized"
buffer_bare_ports
detailed_placement

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets changed and lose their wires"
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $results/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set channel [open $results/5_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "$markers routing rule violations left, see $results/5_eco_drc.rpt"
  }
  global_connect
}

write_db $results/5_eco.odb
write_def $results/5_eco.def

# Extracted wires for the final views, read here for this stage's figures
if {$touched > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_eco.spef
  read_spef $results/5_eco.spef
} else {
  file copy -force $spef $results/5_eco.spef
}
write_figures 5_eco
