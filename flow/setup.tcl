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

# Cells without function: taps, fill and decap stay out of every netlist
proc physical_masters {} {
  set masters {TAPCELL_ASAP7_75t_R}
  foreach vt {R L SL} {
    lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    foreach size {1 2 4 6 10} {
      lappend masters DECAPx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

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

# Port buffers
# A port whose net meets a cell other than a buffer or an inverter gets a
# buffer of its own at its pin, dont_touch, which keeps the port's own net.
# Repair after the tree can take out a buffer that stood alone on a port's
# net, so each repair stage calls this again.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [string match ck_* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set index 0
    while {[$block findNet port_net_$index] ne "NULL"} {
      incr index
    }
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] port_buffer_$index]
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
  puts "port buffers added: $count"
  return $count
}
