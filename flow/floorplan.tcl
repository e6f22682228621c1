source flow/setup.tcl

read_verilog $netlist
link_design wpq
read_mode_constraints $modes

# Outline
# The first synthesis of the whole design gave 22,228 um2 of cells and macros,
# so the core holds 22,228 / 0.54 = 41,164 um2. With a 2.16 um margin the die is
# 1.6 high to 1 wide: 2955 sites of 0.054 um and 955 rows of 0.27 um make a
# core of 159.57 x 257.85 um and a die of 163.89 x 262.17 um.
set core_rows 955
set core_sites 2955
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set_signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros are found by master and by the one token in their instance path
proc find_macro {master token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$token*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master with $token in its path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Macro columns
# Pins of both macros lie on M4 along the left edge of the LEF. The west column
# is mirrored (MY) so that its pins face east, toward the spine, and the east
# column keeps R0 so that its pins face west. Columns stand on M4's track pitch
# (0.048 um) in y, which puts every pin on a track, and on the site grid in x.
# The west region holds little more than the front-end port registers, while
# the east region takes the line state, whose 7,000 flops are over half of all
# registers, so the east region is the widest.
set west_region 17.0
set spine 34.0
set macro_gap 1.104
set ram_width 33.25
set ram_height 46.8
set column_height [expr {5 * $ram_height + 4 * $macro_gap}]
set column_y0 [snap [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2}] 0.048]
set west_x0 [snap [expr {$core_x0 + $west_region}] 0.054]
set spine_x0 [expr {$west_x0 + $ram_width}]
set east_x0 [snap [expr {$spine_x0 + $spine}] 0.054]

set west_column {u_bank0_half0 u_bank1_half0 u_bank2_half0 u_bank3_half0 u_tag}
set east_column {u_bank0_half1 u_bank1_half1 u_bank2_half1 u_bank3_half1 u_valid}
set y $column_y0
foreach token $west_column {
  set inst [find_macro fakeram7_64x256 $token]
  place_macro -macro_name [$inst getName] -location [list $west_x0 $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + $ram_height + $macro_gap}]
}
set y $column_y0
foreach token $east_column {
  if {$token eq "u_valid"} {
    set inst [find_macro fakeram_256x64 $token]
  } else {
    set inst [find_macro fakeram7_64x256 $token]
  }
  place_macro -macro_name [$inst getName] -location [list $east_x0 $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + $ram_height + $macro_gap}]
}

# Clock mux
# The glitch-free mux stands just inside the east edge, between the ck_a and
# ck_b pins, which place at the middle of that edge.
set mux_size 6.0
set mux_y [expr {($core_y0 + $core_y1) / 2}]
set mux_region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $mux_region [expr {round(($core_x1 - $mux_size) * $dbu)}] [expr {round(($mux_y - $mux_size / 2) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($mux_y + $mux_size / 2) * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region clock_mux]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux* [$inst getName]]} {
    $mux_group addInst $inst
    incr mux_cells
  }
}
if {$mux_cells == 0} {
  error "no cell of the clock mux found"
}

# Ready gates
# Each front-end ready is forced low by the raw rst_core_n pin within one core
# period less its output budget, 550 ps in FAST. The gates between that pin
# and the two readies stand in the south-west corner, where those pins are.
set ready_size 8.0
set ready_region [odb::dbRegion_create $block ready_gates]
odb::dbBox_create $ready_region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $ready_size) * $dbu)}] [expr {round(($core_y0 + $ready_size) * $dbu)}]
set ready_group [odb::dbGroup_create $ready_region ready_gates]
set reset_reach {}
foreach cell [get_fanout -from [get_ports rst_core_n] -only_cells] {
  dict set reset_reach [get_full_name $cell] 1
}
set ready_cells 0
foreach cell [get_fanin -to [get_ports {fe_wr_ready fe_rd_ready}] -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && [dict exists $reset_reach $name]} {
    $ready_group addInst [$block findInst $name]
    incr ready_cells
  }
}
if {$ready_cells == 0} {
  error "no gate found between rst_core_n and the front-end readies"
}
puts "ready gates in the south-west corner: $ready_cells"

# Halos and taps
# Rows stop 2.16 um from a macro's sides and 1.08 um from its top and bottom,
# which also closes the gaps inside a column. Taps stand 25 um apart, within the
# 30 um that each cell needs on both wells.
set halo_x 2.16
set halo_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Room for hold buffers
# Each macro input may need about five hold buffers, some 115 um2 for a
# fakeram7_64x256. A soft blockage keeps global placement out of a 3 um band in
# front of the pins, and the legalizer fills it with those buffers later.
set buffer_band 3.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $buffer_band}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $halo_x - $buffer_band}] $y0 [expr {$x0 - $halo_x}] $y1] -soft
  }
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
