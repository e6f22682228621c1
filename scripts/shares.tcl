# SLVT share, share of flops behind a clock gate and utilization of a placed
# or routed DEF. Each item prints one line. Any fault, and any missing input,
# ends the script with exit 1.
# Environment: SHARES_DEF (the layout), SHARES_SLVT_LIMIT and
# SHARES_GATED_LIMIT in percent (28 and 90 unless given).

set faults 0

proc verdict {item ok detail} {
  global faults
  if {$ok} {
    puts "shares PASS $item: $detail"
  } else {
    puts "shares FAIL $item: $detail"
    incr faults
  }
}

proc give_up {reason} {
  puts "shares FAIL $reason"
  exit 1
}

if {![info exists ::env(SHARES_DEF)] || ![file readable $::env(SHARES_DEF)]} {
  give_up "no readable SHARES_DEF"
}
set slvt_limit [expr {[info exists ::env(SHARES_SLVT_LIMIT)] ? $::env(SHARES_SLVT_LIMIT) : 28.0}]
set gated_limit [expr {[info exists ::env(SHARES_GATED_LIMIT)] ? $::env(SHARES_GATED_LIMIT) : 90.0}]

# technology, cells of the three thresholds and both macros
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(SHARES_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(SHARES_DEF)"
}

# SLVT share of the standard cells. Fill and decap cells (CORE SPACER) count
# nowhere, taps count in the utilization only. Spare cells count in the
# utilization but not in the SLVT share, so that their RVT cells do not lower
# it. Hold cells count as any other cell.
proc spare {inst} {
  regexp {^spare_r[0-9]+c[0-9]+_} [$inst getName]
}

set cells 0
set slvt 0
set area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[spare $inst]} {
    incr spare_cells
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up "no standard cells in $::env(SHARES_DEF)"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_share <= $slvt_limit}] \
  [format "%d of %d cells, %.2f%% (limit %.1f%%)" $slvt $cells $slvt_share $slvt_limit]
puts "shares      left out of the SLVT share: $spare_cells spare cells, and fill and decap"

# Flops behind a clock gate: from each flop's clock pin back through buffers
# and inverters to the driver that starts the branch
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match "ICG*" $name]} {
      return "gate"
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return "cell $name"
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return "too deep"
}

# Spare flops have their clock pin tied and clock nothing, so they are left
# out of the gated share.
set flops 0
set gated 0
set spare_flops 0
set ungated_sources [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $name]} {
    continue
  }
  if {[spare $inst]} {
    incr spare_flops
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    give_up "flop [$inst getName] has no CLK pin"
  }
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict incr ungated_sources $source
  }
}
if {$flops == 0} {
  give_up "no flops in $::env(SHARES_DEF)"
}
set gated_share [expr {100.0 * $gated / $flops}]
verdict gated [expr {$gated_share >= $gated_limit}] \
  [format "%d of %d flops behind a clock gate, %.2f%% (limit %.1f%%)" $gated $flops $gated_share $gated_limit]
dict for {source count} $ungated_sources {
  puts "shares      ungated flops from $source: $count"
}
puts "shares      left out of the gated share: $spare_flops spare flops"

# utilization: cells, spares, taps and macros over the core, fill and decap
# left out
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / [$core area]}]
set dbu [$block getDbUnitsPerMicron]
verdict utilization [expr {$utilization > 0.0 && $utilization <= 100.0}] \
  [format "%.2f%% of a %.1f x %.1f um core" $utilization [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}]]

if {$faults != 0} {
  puts "shares FAIL $faults items"
  exit 1
}
puts "shares PASS"
