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

# Opening a database after the tree
# Every mode is read at all three corners: MODE at SS, MODE_FF and MODE_TT,
# each with the neighbours' clock latency of its corner, and timed in the
# scenes named below (mode, mode_ff, mode_tt). The SRAM views are typical only
# and serve every corner. Nine scenes took 25 GB in the repairs and were
# stopped for memory beside other runs (run 008), so the stages time six. SLOW
# shares the tree and the neighbours' window with FAST, so its hold at FF and
# TT is FAST's, and SHIFT's hold binds at FF, where it has no neighbours.
set scenes {fast slow shift fast_ff fast_tt shift_ff}

# The constraints are read before the wires, which come from the placement or
# from a SPEF. Read after them, they took over 30 GB in the timer and were
# stopped (run 008).
proc open_timed {database parasitics} {
  global results modes platform slow_libs corner_libs
  read_db $database
  set_signal_layers
  source $platform/setRC.tcl
  set corners [list SS "" slow $slow_libs FF _FF fast [dict get $corner_libs FF] TT _TT typical [dict get $corner_libs TT]]
  foreach {corner suffix role libs} $corners {
    set ::SIGNOFF_ROLE $role
    foreach {mode sdc} $modes {
      set log $results/sdc_[string tolower $mode$suffix].log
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
  foreach {corner suffix role libs} $corners {
    foreach {mode sdc} $modes {
      if {[string tolower $mode$suffix] in $::scenes} {
        define_scene [string tolower $mode$suffix] -mode $mode$suffix -liberty $libs
      }
    }
  }
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
  propagate_clocks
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
  foreach scene {fast_ff fast_tt shift_ff shift} {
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
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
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

# Hold repair
# The kit's delay cells give about twice a buffer's delay for its area, so
# they are allowed for hold repair alone and barred again after it. The
# stem from an input port up to its first net that branches stays as it is
# during the repair, so that hold delay goes on the branches that need it
# and not ahead of every branch (release 1.0 put 212.7 ps of hold buffers on
# the stem of fe_wr_valid, ahead of the FAST corner's worst setup path, and
# run 029 an 89 ps delay cell on fe_rd_valid's). Hold repair keeps the
# stage's setup margin.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set branched_inputs {fe_wr_valid fe_rd_valid}

proc input_stem {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set stem {}
  while {$net ne "NULL"} {
    lappend stem $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      break
    }
    set next [[lindex $outputs 0] getNet]
    set branches 0
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        incr branches
      }
    }
    if {$branches > 1} {
      lappend stem $next
      break
    }
    set net $next
  }
  return $stem
}

proc repair_hold {margin setup_margin} {
  global hold_cells branched_inputs
  set stems {}
  foreach port $branched_inputs {
    foreach net [input_stem $port] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend stems $net
      }
    }
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only
  set_dont_use $hold_cells
  foreach net $stems {
    $net setDoNotTouch 0
  }
  puts "repair_hold: [llength $stems] stem nets of $branched_inputs held during the repair"
}
