# Corners, clocks and figures of the stages after the clock tree

# Fast and typical corners
# The same five files a flavour as sign-off reads. SIMPLE has a second, later
# FF file, which is left out.
proc corner_libs {corner} {
  global platform macro_masters
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach part {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $part]
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}
set corner_libs [dict create FF [corner_libs FF] TT [corner_libs TT]]

# Each mode is read again for each of these corners, as MODE_FF and MODE_TT,
# with the neighbours' clock latency of that corner, and timed with its cells
# as scene mode_ff and mode_tt. The SRAM views are typical only and serve
# every corner.
proc read_other_corners {modes} {
  global results corner_libs
  foreach {corner role} {FF fast TT typical} {
    set ::SIGNOFF_ROLE $role
    foreach {mode sdc} $modes {
      set log $results/sdc_[string tolower ${mode}_$corner].log
      log_begin $log
      read_sdc -mode ${mode}_$corner $sdc
      log_end
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {[regexp {not found} $text]} {
        error "$sdc names objects that the design lacks, see $log"
      }
    }
  }
  unset ::SIGNOFF_ROLE
  foreach corner {FF TT} {
    foreach {mode sdc} $modes {
      define_scene [string tolower ${mode}_$corner] -mode ${mode}_$corner -liberty [dict get $corner_libs $corner]
    }
  }
}

# The constraints again, once the wires are known
# The port budgets count from a register whose clock arrives nearest the mean,
# and the constraints pick it as they are read. Read with the database alone,
# they pick it on bare pins, which put the SHIFT inputs 11 ps off sign-off's
# choice at FF (run 006). Each mode is read again once the wires are estimated
# or extracted, into the same mode, which replaces its delays and clocks.
proc read_constraints_again {modes} {
  global results
  foreach {corner role suffix} {SS slow "" FF fast _FF TT typical _TT} {
    set ::SIGNOFF_ROLE $role
    foreach {mode sdc} $modes {
      set log $results/sdc_[string tolower $mode$suffix]_again.log
      log_begin $log
      read_sdc -mode $mode$suffix $sdc
      log_end
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {[regexp {not found} $text]} {
        error "$sdc names objects that the design lacks, see $log"
      }
    }
  }
  unset ::SIGNOFF_ROLE
  propagate_clocks
}

# Options of the router's own for some steps, from the tool's make include
set tool_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# After the tree every clock is propagated, in every mode
proc propagate_clocks {} {
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]] > 0} {
        set_propagated_clock $clock
      }
    }
  }
}

# Every scene of the stages after the tree
set scenes {fast slow shift fast_ff slow_ff shift_ff fast_tt slow_tt shift_tt}

# Figures of a stage: setup and hold by scene, and the reports of the worst
# paths. Setup is judged at the slow corner, hold at all three.
proc write_figures {stage} {
  global results
  set metrics [open $results/$stage.metrics w]
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    set worst [expr {[sta::worst_slack_scene $handle max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $handle min] * 1e9}]
    puts $metrics [format "%s_worst_ns %.3f\n%s_tns_ns %.3f\n%s_hold_ns %.3f" $scene $worst $scene $tns $scene $hold]
    puts [format "%s %s: worst setup slack %.3f ns, tns %.3f ns, worst hold slack %.3f ns" $stage $scene $worst $tns $hold]
  }
  foreach scene {fast slow} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $results/${stage}_$scene.rpt
  }
  foreach scene {fast_ff slow_ff shift_ff fast_tt slow_tt shift} {
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $results/${stage}_${scene}_hold.rpt
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
  puts $metrics [format "cell_area_um2 %.1f\ncells %d\nutilization_pct %.2f\nslvt_pct %.1f" $cell_area $cells \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
  close $metrics
}
