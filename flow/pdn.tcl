source flow/setup.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core grid
# Rails on M1 and M2 follow the rows. Above them each layer runs across the one
# below (M5 up, M6 across, M7 up, M8 across, M9 up), so every via stack from M9
# to the rails exists. M9 is thin and carries the bump current sideways, so M8
# and M9 take 60% of their layer, in straps just under the 2 um width limit.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Via cut pitches
# The default V6 arrays stand closer than the 45 nm that the V6 spacing rule
# asks for, and the default V8 arrays break the M8/M9 wire rules, so both pairs
# get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins run across them on M4. The core's M5 straps pass over
# the macros and drop onto those pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply pins
# The chip's bumps land on the block every 50 um each way for each rail, as
# 16 um pads, VSS half a pitch off VDD in both directions. The block's supply
# pins are the pieces of its own M9 straps under those pads, so that the drop
# is judged from the bumps and not from every strap.
set pad_size 16.0
set pad_pitch 50.0
set core [$block getCoreArea]
set m9 [[$block getTech] findLayer M9]
foreach {net_name first_pad} {VDD 25.0 VSS 50.0} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  for {set x $first_pad} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pad_pitch}]} {
    for {set y $first_pad} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $pad_pitch}]} {
      set pad_x0 [expr {round(($x - $pad_size / 2) * $dbu)}]
      set pad_y0 [expr {round(($y - $pad_size / 2) * $dbu)}]
      set pad_x1 [expr {round(($x + $pad_size / 2) * $dbu)}]
      set pad_y1 [expr {round(($y + $pad_size / 2) * $dbu)}]
      if {$pad_x0 < [$core xMin] || $pad_y0 < [$core yMin] || $pad_x1 > [$core xMax] || $pad_y1 > [$core yMax]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
            continue
          }
          set x0 [expr {max([$wire xMin], $pad_x0)}]
          set x1 [expr {min([$wire xMax], $pad_x1)}]
          set y0 [expr {max([$wire yMin], $pad_y0)}]
          set y1 [expr {min([$wire yMax], $pad_y1)}]
          if {$x0 < $x1 && $y0 < $y1} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
            incr pins
          }
        }
      }
    }
  }
  puts "$net_name: $pins pin shapes on M9 under the bump pads"
  if {$pins == 0} {
    error "no $net_name strap lies under a bump pad"
  }
}

write_db $results/2_1_pdn.odb
write_def $results/2_1_pdn.def
