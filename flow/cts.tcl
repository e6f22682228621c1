source flow/setup.tcl

open_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Clock wires are routed on M5 and above, not at the platform's average of
# 51 ohm/um.
set_wire_rc -clock -layer M5

set core_net [[[$block findInst u_clock_mux.u_output_gate] findITerm Y] getNet]

# Sinks kept out of the tree builder
# The builder would hang the SRAMs on a macro tree of its own, balance the
# source clocks' few registers and the mux's falling-edge enables into the core
# tree, and take the forwarded clock's buffer for a register and drive it from
# a leaf, 330 ps late (run 009). Their pins leave their nets for the build and
# come back after it.
set parked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend parked $pin [$pin getNet]
    $pin disconnect
  }
}
foreach port {ck_a ck_b} {
  set net [$block findNet $port]
  foreach pin [$net getITerms] {
    if {[[$pin getInst] getName] ne "u_clock_mux.u_output_gate"} {
      lappend parked $pin $net
      $pin disconnect
    }
  }
}
set forward [[$block findInst u_clock_mux.u_forward_buffer] findITerm A]
lappend parked $forward $core_net
$forward disconnect

# Tree
# The builder starts at the mux output and moves the regional root gates of
# the RTL next to the end of its trunk. Low-threshold buffers gave the
# shortest tree of those tried (run 004), and holding the root gates at the
# core centre cost 33 ps more. Leaf clusters of up to 40 sinks within 60 um
# keep the tree at 7 to 9 levels. With 30 within 40 um, release 3.0's
# placement took 8 to 11 levels and 378 ps at the builder, over the 350 ps
# insertion limit (run 036).
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 40 -sink_clustering_max_diameter 60
foreach {pin net} $parked {
  $pin connect $net
}

# Root buffer
# The mux output drives the tree's root buffer and the forward chain below,
# so the root's input load sets the delay that ck_core_out carries. The
# builder sizes the root for the trunk: a BUFx4f in release 4.0, a BUFx12f
# in the first layout of release 5.0, which put ck_core_out 4 ps over its
# window at SS. The root is set to a BUFx6f where the builder placed it,
# which centred ck_core_out in all three windows on that layout (run 042).
# Letting the builder place a BUFx6f root of its own put it 9 um away and
# ck_core_out 17 ps later.
set roots {}
foreach pin [[[[$block findInst u_clock_mux.u_output_gate] findITerm Y] getNet] getITerms] {
  set inst [$pin getInst]
  if {[$pin isInputSignal] && [string match clkbuf_* [$inst getName]]} {
    lappend roots [$inst getName]
  }
}
if {[llength $roots] != 1} {
  error "expected one root buffer on the mux output, found: $roots"
}
replace_cell [lindex $roots 0] BUFx6f_ASAP7_75t_L

# Forwarded clock
# ck_core_out is taken at the mux output, through five buffers ahead of the
# RTL's own. Its spread with OCV has to lie inside the specification's window
# at SS, TT and FF at once, and low-threshold cells with a hold buffer last
# scale across the corners closest to the neighbours' trees. This mix left
# 1.4 ps or more at every edge when timed on run 015's routed layout; the
# earlier one of four BUFx2 and an RVT driver reached 182 ps at SS (run 016).
lassign [[$block findInst u_clock_mux.u_forward_buffer] getLocation] x y
set index 0
foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins u_clock_mux.u_forward_buffer/A] \
    -location [list [expr {$x / double($dbu) - 1.0 - $index}] [expr {$y / double($dbu)}]] \
    -buffer_name forward_delay -net_name forward_delay
  incr index
}
[$block findInst u_clock_mux.u_forward_buffer] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# Source clock registers
# The presence counters and the source-clock reset synchronizers stand by the
# south edge, 130 um from the clock pins. A buffer among them drives their
# clock pins, and one at the pin drives the wire to it, so that no port drives
# registers without a tree and their edges stay sharp.
foreach port {ck_a ck_b} {
  set loads {}
  set x_sum 0.0
  set y_sum 0.0
  foreach pin [[$block findNet $port] getITerms] {
    set inst [$pin getInst]
    if {[string match *DFF* [[$inst getMaster] getName]]} {
      lappend loads "[$inst getName]/[[$pin getMTerm] getName]"
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x / double($dbu)}]
      set y_sum [expr {$y_sum + $y / double($dbu)}]
    }
  }
  set count [llength $loads]
  set local [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $loads] \
    -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] -buffer_name ${port}_registers -net_name ${port}_registers]
  set port_location [[$block findBTerm $port] getFirstPinLocation]
  set x [expr {[lindex $port_location 1] / double($dbu) - 3.0}]
  set y [expr {[lindex $port_location 2] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [get_full_name $local]/A] -location [list $x $y] \
    -buffer_name ${port}_feed -net_name ${port}_feed
}

# Macro branch
# The SRAM clock pins face the spine in five rows, and each takes 25 fF. One
# buffer at the middle of the rows drives a buffer per row, which drives one
# buffer at each pin. The branch leaves the trunk on the net that feeds the
# write path's root gate. Its three stages bring the macros 20 to 24 ps ahead
# of the registers' mean, short of the plan's 40 ps. With the registers spread
# over 46 to 57 ps after routing, a lead of 35 ps left 1 ps under the 80 ps
# limit on the skew over all sinks (run 010), so the first stage is an x4.
set trunk [[[$block findInst u_core.u_write_gate.u_cell] findITerm CLK] getNet]
set macro_pins {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $trunk
    lappend macro_pins "[$inst getName]/clk"
    dict lappend rows [expr {round([[$pin getBBox] yMin] / $dbu / 10.0) * 10.0}] $inst
  }
}
set spine_x [expr {$core_x - 12.0}]
set spine_y [expr {([tcl::mathfunc::min {*}[dict keys $rows]] + [tcl::mathfunc::max {*}[dict keys $rows]]) / 2.0}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $macro_pins] -location [list $spine_x $spine_y] \
  -buffer_name macro_clock_spine -net_name macro_clock_spine
dict for {row macros} $rows {
  set pins [lmap inst $macros {string cat [$inst getName] /clk}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $spine_x $row] \
    -buffer_name macro_clock_row -net_name macro_clock_row
  foreach inst $macros {
    set box [[$inst findITerm clk] getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x [expr {[$box xMax] / double($dbu) + 2.5}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - 3.0}]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -location [list $x [expr {[$box yMin] / double($dbu)}]] -buffer_name macro_clock_pin -net_name macro_clock_pin
  }
}

# Port buffers
# Every port that switches meets only a buffer or an inverter, so that its
# load and drive are the cell's and not the logic's. A port whose net meets
# other cells gets a buffer at its pin, which keeps the port's own net. The
# clock ports have theirs from the tree.
buffer_bare_ports

# Scan enable tree
# The scan enable stands under case analysis in every mode, so repair sees no
# slew on its tree. The tree from placement has nets up to 160 um long with an
# x2 driver, which sign-off read at 500 ps against the 320 ps limit, and
# shorter ones at up to 322 ps (run 008). Every driver in the tree becomes the
# x8 of its kind, at the cost of some 100 um2. scan_mode stands under case
# analysis too, and its tree to the scan-out gates and the clock mux read 694
# ps in sign-off (run 029), so it is treated alike. Port buffers keep their
# cell.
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
      && [regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_.*)$} [[$driver getMaster] getName] -> kind flavour]} {
    replace_cell [$driver getName] ${kind}x8_$flavour
    incr resized
  }
}
puts "scan enable drivers made x8: $resized"

detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies 0

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
