# Hand-off views of the routed block
# VIEW_CORNER picks the session: SS, TT or FF writes that corner's Liberty
# model of each mode, and "shapes" writes the LEF abstract and the SDC of each
# mode. Every corner has a session of its own, and reads that corner's
# libraries alone, since with several corners loaded the fast model takes the
# slow clock-to-output and hides hold misses at the top.

set_thread_count 2

set platform $::env(FLOW_HOME)/platforms/asap7
# the shipped layout unless VIEW_LAYOUT names another folder
set results build/flow
if {[info exists ::env(VIEW_LAYOUT)]} {
  set results $::env(VIEW_LAYOUT)
}
# build/views unless VIEW_DIR names another folder
set views build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views/logs
# the constraints that the layout was signed off with: constraints/ for the
# base, the ECO's own copy for an ECO
set constraints constraints
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  set constraints $::env(VIEW_CONSTRAINTS)
}
set view $::env(VIEW_CORNER)
if {$view ni {shapes SS TT FF}} {
  error "VIEW_CORNER is $view, not one of shapes, SS, TT and FF"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Libraries of one corner only
if {$view eq "shapes"} {
  set corner SS
} else {
  set corner $view
}
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach part {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $part]
  }
}
foreach master $macro_masters {
  lappend libs $platform/lib/NLDM/$master.lib
}
foreach lib $libs {
  read_liberty $lib
}

read_db $results/6_final.odb

# Constraints as signed off, the neighbours' latency of this corner included.
# The Liberty models are written without the ports' driving cell, which would
# otherwise be counted into every input arc and again by the top's own driver.
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
if {$view ne "shapes"} {
  set ::timing_view 1
}
set modes {}
foreach mode {FAST SLOW SHIFT} {
  set sdc $constraints/wpq_[string tolower $mode].sdc
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }
  lappend modes $mode $sdc
}
foreach {mode sdc} $modes {
  set log $views/logs/sdc_[string tolower $mode]_[string tolower $view].log
  log_begin $log
  read_sdc -mode $mode $sdc
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp {not found} $text]} {
    error "$sdc names objects that the design lacks, see $log"
  }
}
foreach {mode sdc} $modes {
  define_scene [string tolower $mode] -mode $mode -liberty $libs
}
read_spef $results/6_final.spef
foreach mode [get_modes] {
  set_mode [get_name $mode]
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 0} {
      set_propagated_clock $clock
    }
  }
}

if {$view eq "shapes"} {
  write_abstract_lef -bloat_occupied_layers $views/wpq.lef
  foreach {mode sdc} $modes {
    write_sdc -mode $mode -map_hpins -digits 3 $views/wpq_[string tolower $mode].sdc
  }
} else {
  foreach {mode sdc} $modes {
    set name wpq_[string tolower $mode]_[string tolower $corner]
    write_timing_model -scene [string tolower $mode] -library_name $name -cell_name wpq $views/$name.lib
  }
}
