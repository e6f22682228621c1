# Liberty model of one mode at one corner against flat timing of the routed netlist

set corner [string toupper $::env(COMPARE_CORNER)]
set mode [string toupper $::env(COMPARE_MODE)]
set views $::env(COMPARE_VIEWS)
set output $::env(COMPARE_OUTPUT)
if {$corner ni {SS TT FF} || $mode ni {FAST SLOW SHIFT}} {
  error "no corner $corner or mode $mode"
}
set model_lib $views/wpq_[string tolower $mode]_[string tolower $corner].lib
foreach file [list $views/wpq.v $views/wpq.spef $model_lib] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Libraries of this corner only, as the views were written
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach part {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $part]
  }
}
foreach master {fakeram7_64x256 fakeram_256x64} {
  lappend libs $platform/lib/NLDM/$master.lib
}
foreach lib $libs {
  read_liberty $lib
}

# The model's cell and the netlist's module are both called wpq. A module
# name resolves to the library read first, so the model is read ahead of any
# netlist, and the netlist's top is linked by its own name.
read_liberty $model_lib

# Clocks of the mode: the one that runs the core in the flat netlist, and the
# port that the model's arcs are related to
set core_clock [dict get {FAST ck_core SLOW ck_core SHIFT ck_shift} $mode]
set port_clock [dict get {FAST ck_a SLOW ck_b SHIFT ck_shift} $mode]
set valid_ports {fe_wr_ready fe_rd_ready fe_ack_valid fe_rsp_valid dr_valid dr_urgent}
set groups {fe_* dr_*}

# ps from the tool's seconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst setup or hold of a group of inputs, taken as the model writer takes it:
# the data delay from the pin, less the capture clock's latency from its port,
# plus the register's own check (hold the other way round)
proc input_check {ports side scene clock} {
  set ends [find_timing_paths -from $ports -path_delay $side -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set path [$end path]
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set requirement [expr {$data - $latency + [$end margin]}]
    } else {
      set requirement [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $requirement > $worst} {
      set worst $requirement
    }
  }
  if {$worst eq ""} {
    error "no [dict get {max setup min hold} $side] check of [get_full_name [lindex $ports 0]] and its group against $clock in $scene"
  }
  return [ps $worst]
}

# Early and late arrival at a port after the clock's rising edge
proc port_arrival {port scene clock {transition both}} {
  set result [with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_ports $port]]]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$" $line -> rise_early rise_late fall_early fall_late]} {
      set early {}
      set late {}
      foreach {level first last} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
        if {$transition ne "both" && $transition ne $level} {
          continue
        }
        if {$first ne "---" && $last ne "---"} {
          lappend early $first
          lappend late $last
        }
      }
      if {[llength $early] > 0} {
        return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
      }
    }
  }
  error "no arrival of $clock at $port in $scene: $result\n$text"
}

# Figures of one side by arc
proc measure {scene capture launch forwarded} {
  global groups valid_ports
  set figures {}
  # The ports' input delays refer to a clock pin of the tree (-reference_pin):
  # in SHIFT an SRAM's clock pin at TT and FF, a reset synchronizer's at SS.
  # Started before any unfiltered update, a search from the port groups did
  # not end in 30 minutes in SHIFT at TT and FF on run 018's views; after
  # one, it took under a second. The cause inside the timer was not found.
  # All arrivals are therefore found first.
  report_worst_slack -max -digits 3
  foreach group $groups {
    set ports [get_ports $group -filter "direction == input"]
    dict set figures "$group setup" [input_check $ports max $scene $capture]
    dict set figures "$group hold" [input_check $ports min $scene $capture]
  }

  # A search from a few inputs leaves only their own arrivals behind.
  sta::arrivals_invalid
  foreach port $valid_ports {
    lassign [port_arrival $port $scene $launch] early late
    dict set figures "$port clock to output, late" $late
    dict set figures "$port clock to output, early" $early
  }
  lassign [port_arrival ck_core_out $scene $forwarded rise] early late
  dict set figures "ck_core_out arrival, late" $late
  dict set figures "ck_core_out arrival, early" $early
  return $figures
}

# Flat netlist, SPEF and the mode's constraints at this corner, without the
# ports' driving cell, as in the models
read_verilog $views/wpq.v
link_design wpq
if {[llength [get_cells *]] < 2} {
  error "wpq linked to $model_lib instead of $views/wpq.v"
}
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
set ::timing_view 1
# the constraints that the views were written with
set constraints constraints
if {[info exists ::env(COMPARE_CONSTRAINTS)] && $::env(COMPARE_CONSTRAINTS) ne ""} {
  set constraints $::env(COMPARE_CONSTRAINTS)
}
set sdc $constraints/wpq_[string tolower $mode].sdc
set log [file rootname $output].sdc.log

# A load that constraints set before their scene exists is not kept, so the
# mode is made empty and its scene defined first.
read_sdc -mode $mode /dev/null
define_scene flat -mode $mode -liberty $libs
log_begin $log
read_sdc -mode $mode $sdc
log_end
set channel [open $log]
set text [read $channel]
close $channel
if {[regexp {not found} $text]} {
  error "$sdc names objects that the design lacks, see $log"
}
read_spef $views/wpq.spef
set_mode $mode
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    set_propagated_clock $clock
  }
}

# The kit's clock gate has its rising GCLK arc only as the default arc, which
# the timer drops once the gate's SE is held at 1. In SHIFT no rising edge
# would then pass a gate. The flops' SE is held at 1 instead of scan_en, so
# that the chains shift and the gates see SE as unknown.
if {$mode eq "SHIFT"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins {}
  foreach pin [get_pins */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_pins $pin
    }
  }
  set_case_analysis 1 $scan_pins
}
set flat [measure flat $core_clock $core_clock ck_core_out]

# Source clock of the model
set period [get_property [get_clocks $port_clock] period]
set clock_ports [lmap pin [get_property [get_clocks $port_clock] sources] {get_full_name $pin}]

# Wrapper around the model, with the netlist's ports
set inputs {}
set outputs {}
set channel [open $views/wpq.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ${direction}s [list $name $range]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
set wrapper [file rootname $output].wrapper.v
set channel [open $wrapper w]
set names [lmap port [concat $inputs $outputs] {lindex $port 0}]
puts $channel "module wpq_model ([join $names {, }]);"
foreach direction {input output} {
  foreach port [set ${direction}s] {
    lassign $port name range
    puts $channel "  $direction ${range}$name;"
  }
}
puts $channel "  wpq u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Model of the mode
read_verilog $wrapper
link_design wpq_model
if {[get_property [get_cells u_model] is_hierarchical]} {
  error "the wrapper linked to the netlist instead of $model_lib"
}

# Source clock at its port, the forwarded clock, zero port delays
set model_sdc [file rootname $output].model.sdc
set channel [open $model_sdc w]
puts $channel "create_clock -name $port_clock -period $period \[get_ports {$clock_ports}\]"
puts $channel "set_propagated_clock \[get_clocks $port_clock\]"
puts $channel "create_generated_clock -name ck_core_out -source \[get_ports $port_clock\] -combinational \[get_ports ck_core_out\]"
puts $channel "set_propagated_clock \[get_clocks ck_core_out\]"
puts $channel "set_input_delay 0 -clock $port_clock \[get_ports {$groups} -filter {direction == input}\]"
puts $channel "set_output_delay 0 -clock $port_clock \[get_ports * -filter {direction == output && name != ck_core_out}\]"
close $channel
read_sdc -mode MODEL /dev/null
define_scene model -mode MODEL -liberty [concat $libs [list $model_lib]]
read_sdc -mode MODEL $model_sdc

# The model's checks carry the on-chip variation, and its delays don't. It is
# timed as it stands and again with the block's own derates on its delays, as
# a top would apply them.
set_mode MODEL
source $constraints/wpq_margins.tcl
set derated [measure model $port_clock $port_clock ck_core_out]
unset_timing_derate
set model [measure model $port_clock $port_clock ck_core_out]

# One row an arc
set channel [open $output.new w]
dict for {arc value} $flat {
  if {![dict exists $model $arc] || ![dict exists $derated $arc]} {
    error "no $arc in the model"
  }
  set as_written [dict get $model $arc]
  set with_derate [dict get $derated $arc]
  puts $channel [format "%-3s %-6s %-36s %8.1f %8.1f %8.1f %+7.1f %+7.1f" $corner $mode $arc \
    $as_written $with_derate $value [expr {$as_written - $value}] [expr {$with_derate - $value}]]
}
close $channel
file rename -force $output.new $output
puts "liberty_compare: $corner $mode written to $output"
