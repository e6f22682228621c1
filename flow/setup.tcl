# Libraries, netlist and constraints shared by every stage

set_thread_count 6

set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow
file mkdir $results
source flow/checks.tcl

# Options and commands of the router's own, from the tool's make include.
# A step that needs one of its commands stops where the file is not given.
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

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Slow corner for setup, the corner that FAST and SLOW are signed off at
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach master $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Fractional-drive cells crowd the pins, as on the platform's own flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Each mode's constraints go into a log of their own, so that an object the
# SDC names and the design lacks stops the stage instead of passing as a warning.
proc read_mode_constraints {modes} {
  global results
  foreach {mode sdc} $modes {
    set log $results/sdc_[string tolower $mode].log
    log_begin $log
    read_sdc -mode $mode $sdc
    log_end
    set unmatched {}
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {not found} $line]} {
        lappend unmatched $line
      }
    }
    close $channel
    if {[llength $unmatched] > 0} {
      error "$sdc names objects that the design lacks:\n[join $unmatched \n]"
    }
  }
  foreach {mode sdc} $modes {
    define_scene [string tolower $mode] -mode $mode -liberty $::slow_libs
  }
}

# Modes timed in the flow, with their constraints
set netlist build/synth/wpq.v
set modes {FAST constraints/wpq_fast.sdc SLOW constraints/wpq_slow.sdc SHIFT constraints/wpq_shift.sdc}
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_MODES)]} {
  set modes $::env(FLOW_MODES)
}

# Signal layers
# M8 and M9 carry only the power mesh. M1 holds the cells' pins and rails, so
# routes start on M2.
proc set_signal_layers {} {
  set_routing_layers -signal M2-M7
}

# Each stage after the floorplan starts from the database of the one before
proc open_stage {previous} {
  global results modes platform
  read_db $results/$previous.odb
  read_mode_constraints $modes
  set_signal_layers
  source $platform/setRC.tcl
}
