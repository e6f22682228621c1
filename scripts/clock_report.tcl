# ck_core skew, insertion, stage delays and pulse widths of a built tree

source flow/setup.tcl
source flow/timing.tcl

# the shipped layout unless another database is named, with the logs and the
# report beside it
set database build/flow/6_final.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set results [file dirname $database]
# placement, or the SPEF of a routed stage
set parasitics placement
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set parasitics $::env(CLOCK_PARASITICS)
}
set report_file $results/clock_report.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}

# Both functional modes at all three corners, and SHIFT for its pulse widths
set scenes {fast slow shift fast_ff slow_ff shift_ff fast_tt slow_tt shift_tt}
set ::clock_tree_built 1
open_timed $database $parasitics

# Limits of the specification
set skew_limit 80.0
set insertion_limit 350.0
set report [open $report_file w]
set failures {}

proc say {line} {
  puts $::report $line
  puts "clock_report: $line"
}

# Early and late arrival of one clock edge at a pin, in ps, from report_arrival.
# The transition is the pin's own, the edge the clock's at its source.
proc arrival {scene clock pin edge transition} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$" $line -> rise_early rise_late fall_early fall_late]} {
      if {$transition eq "rise"} {
        set pair [list $rise_early $rise_late]
      } else {
        set pair [list $fall_early $fall_late]
      }
      if {[lindex $pair 0] eq "---" || [lindex $pair 1] eq "---"} {
        error "no $transition arrival of $clock $edge at [get_full_name $pin] in $scene"
      }
      return $pair
    }
  }
  error "no arrival of $clock at [get_full_name $pin] in $scene:\n$text"
}

proc middle {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

# Sinks of ck_core: register clock pins and the macros' clock pins
proc core_sinks {} {
  set macros {}
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_pins [$inst getName]/clk]
      dict set macro_names [$inst getName] 1
    }
  }
  set registers {}
  foreach pin [all_registers -clock ck_core -rise_clock ck_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $macro_names [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Clock input of a cell of the tree, for the mode's source at the mux
proc clock_input {cell mode} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return [get_pins $name/CLK]
  }
  if {$name eq "u_clock_mux.u_output_gate"} {
    return [get_pins $name/[dict get {FAST A1 SLOW B1 SHIFT C1} $mode]]
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "clock cell $name ($master) has [llength $inputs] inputs"
  }
  return $inputs
}

proc net_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  foreach port [get_ports -of_objects $net] {
    return $port
  }
  error "net of [get_full_name $pin] has no driver"
}

set root_gates {}
foreach cell [get_cells u_core.*_gate*] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend root_gates [get_full_name $cell]
  }
}

set_mode FAST
lassign [core_sinks] registers macros
if {[llength $registers] == 0 || [llength $macros] != 10} {
  error "ck_core reaches [llength $registers] registers and [llength $macros] macros"
}
say "database $database, parasitics $parasitics, [llength $registers] registers and [llength $macros] macros on ck_core"

# Skew and insertion
foreach mode {FAST SLOW} {
  set_mode $mode
  lassign [core_sinks] registers macros
  foreach {scene corner} [list [string tolower $mode] SS [string tolower $mode]_ff FF [string tolower $mode]_tt TT] {
    set values {}
    foreach kind {registers macros} {
      set sum 0.0
      set low ""
      set high ""
      foreach pin [set $kind] {
        set latency [middle [arrival $scene ck_core $pin rise rise]]
        dict set latencies $scene [get_full_name $pin] $latency
        set sum [expr {$sum + $latency}]
        if {$low eq "" || $latency < [lindex $low 0]} {
          set low [list $latency [get_full_name $pin]]
        }
        if {$high eq "" || $latency > [lindex $high 0]} {
          set high [list $latency [get_full_name $pin]]
        }
      }
      dict set values $kind [list [lindex $low 0] [expr {$sum / [llength [set $kind]]}] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
    }
    lassign [dict get $values registers] register_min register_mean register_max register_first register_last
    lassign [dict get $values macros] macro_min macro_mean macro_max macro_first macro_last
    set sink_min [expr {min($register_min, $macro_min)}]
    set sink_max [expr {max($register_max, $macro_max)}]
    set skew [expr {$sink_max - $sink_min}]
    say [format "%s %s: registers %.1f / %.1f / %.1f ps (min, mean, max), macros %.1f / %.1f / %.1f ps, macros lead the registers' mean by %.1f ps" \
      $mode $corner $register_min $register_mean $register_max $macro_min $macro_mean $macro_max [expr {$register_mean - $macro_mean}]]
    say [format "%s %s: skew %.1f ps over every sink (limit %.0f), earliest %s, latest %s" \
      $mode $corner $skew $skew_limit [expr {$register_min < $macro_min ? $register_first : $macro_first}] \
      [expr {$register_max > $macro_max ? $register_last : $macro_last}]]
    if {$skew > $skew_limit} {
      lappend failures "$mode $corner skew [format %.1f $skew] ps"
    }
    if {$corner eq "SS"} {
      say [format "%s SS: insertion %.1f ps from the %s pin (limit %.0f)" $mode $sink_max [dict get {FAST ck_a SLOW ck_b} $mode] $insertion_limit]
      if {$sink_max > $insertion_limit} {
        lappend failures "$mode insertion [format %.1f $sink_max] ps"
      }
      dict set latest $mode [expr {$register_max > $macro_max ? $register_last : $macro_last}]
    }
  }
}

# Stages from the clock pin to the latest sink, SS
foreach mode {FAST SLOW} {
  set_mode $mode
  set scene [string tolower $mode]
  set pin [get_pins [dict get $latest $mode]]
  set chain [list $pin]
  while {1} {
    set driver [net_driver [lindex $chain 0]]
    set chain [linsert $chain 0 $driver]
    if {[get_property $driver is_port]} {
      break
    }
    set input [clock_input [get_cells -of_objects $driver] $mode]
    set chain [linsert $chain 0 $input]
  }
  say "$mode SS: stages to [get_full_name $pin]"
  set previous 0.0
  set stage_of {}
  set seen_root 0
  set seen_mux 0
  set clock [dict get {FAST ck_a SLOW ck_b} $mode]
  foreach point $chain {
    set name [get_full_name $point]
    if {$name eq "u_clock_mux.u_output_gate/Y"} {
      set clock ck_core
    }
    if {[get_property $point is_port]} {
      set time 0.0
    } else {
      set time [middle [arrival $scene $clock $point rise rise]]
    }
    if {[get_property $point is_port]} {
      set stage "pin"
      set cell "port"
    } else {
      set cell_name [get_full_name [get_cells -of_objects $point]]
      set cell [get_property [get_cells -of_objects $point] ref_name]
      if {$cell_name eq "u_clock_mux.u_output_gate"} {
        set stage [expr {[get_property $point direction] eq "input" ? "pin to mux" : "mux output gate"}]
        set seen_mux 1
      } elseif {$cell_name in $root_gates} {
        set stage [expr {[get_property $point direction] eq "input" ? "trunk" : "root gate"}]
        set seen_root 1
      } elseif {$point eq $pin} {
        set stage "leaf wire"
      } elseif {$seen_root} {
        set stage "tree under the root gate"
      } elseif {$seen_mux} {
        set stage "trunk"
      } else {
        set stage "pin to mux"
      }
    }
    if {![dict exists $stage_of $stage]} {
      dict set stage_of $stage 0.0
    }
    dict set stage_of $stage [expr {[dict get $stage_of $stage] + $time - $previous}]
    say [format "  %7.1f %7.1f  %-26s %s (%s)" [expr {$time - $previous}] $time $stage $name $cell]
    set previous $time
  }
  set running 0.0
  dict for {stage delay} $stage_of {
    set running [expr {$running + $delay}]
    say [format "%s SS budget: %-26s %6.1f ps, running %6.1f ps" $mode $stage $delay $running]
  }
}

# Forwarded clock at its pin, its spread with OCV against the specification's
# window per corner
set window [dict create SS {145 175} FF {80 107} TT {108 135}]
foreach mode {FAST SLOW} {
  foreach {scene corner suffix} [list [string tolower $mode] SS "" [string tolower $mode]_ff FF _FF [string tolower $mode]_tt TT _TT] {
    set_mode $mode$suffix
    lassign [arrival $scene ck_core_out [get_ports ck_core_out] rise rise] early late
    lassign [dict get $window $corner] low high
    set nominal [middle [list $early $late]]
    say [format "%s %s: ck_core_out at its pin %.1f ps, %.1f to %.1f with OCV (window %d to %d)" $mode $corner $nominal $early $late $low $high]
    if {$early < $low || $late > $high} {
      lappend failures [format "%s %s ck_core_out at %.1f to %.1f ps" $mode $corner $early $late]
    }
  }
}

# Pulse widths at the mux output and the forwarded clock pin
set pulse_points [list [get_pins u_clock_mux.u_output_gate/Y] [get_ports ck_core_out]]
foreach mode {FAST SLOW SHIFT} {
  set clock [dict get {FAST ck_core SLOW ck_core SHIFT ck_shift} $mode]
  foreach {scene corner suffix} [list [string tolower $mode] SS "" [string tolower $mode]_ff FF _FF [string tolower $mode]_tt TT _TT] {
    set_mode $mode$suffix
    set period [get_property [get_clocks $clock] period]
    foreach point $pulse_points {
      set seen [expr {[get_property $point is_port] ? "ck_core_out" : $clock}]
      lassign [arrival $scene $seen $point rise rise] rise_early rise_late
      lassign [arrival $scene $seen $point fall fall] fall_early fall_late
      set high [expr {$fall_early - $rise_late}]
      set low [expr {$period + $rise_early - $fall_late}]
      say [format "%s %s: pulse width at %s, high %.1f ps, low %.1f ps (period %.0f ps)" \
        $mode $corner [get_full_name $point] $high $low $period]
      if {$high <= 0 || $low <= 0} {
        lappend failures "$mode pulse at [get_full_name $point]"
      }
    }
  }
}

# Pulse width checks of the cells themselves
foreach scene $scenes {
  with_output_to_variable text {report_check_types -min_pulse_width -scenes $scene -max_count 1000 -digits 1}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin level required actual slack state]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack "$pin $level needs $required ps, has $actual ps"]
      }
      if {$state eq "VIOLATED"} {
        lappend failures "pulse width at $pin in $scene"
      }
    }
  }
  if {$worst eq ""} {
    error "no pulse width check read in $scene:\n$text"
  }
  say "$scene: worst pulse width check [lindex $worst 1]"
}

# Clock slew at every register and macro clock pin, TT, against sign-off's
# 60 ps for ASAP7
set slew_limit 60.0
foreach mode {FAST SLOW} {
  set_mode ${mode}_TT
  lassign [core_sinks] registers macros
  set sharpest ""
  foreach pin [concat [all_registers -clock_pins] $macros] {
    with_output_to_variable text {report_slews -scenes [string tolower $mode]_tt -digits 2 $pin}
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
      error "no slew read at [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise, $fall)}]
    if {$sharpest eq "" || $slew > [lindex $sharpest 0]} {
      set sharpest [list $slew [get_full_name $pin]]
    }
  }
  say [format "%s TT: largest clock slew %.1f ps at %s (limit %.0f)" $mode {*}$sharpest $slew_limit]
  if {[lindex $sharpest 0] > $slew_limit} {
    lappend failures "$mode TT clock slew [format %.1f [lindex $sharpest 0]] ps"
  }
}

close $report
if {[llength $failures] > 0} {
  error "clock report FAIL: [join $failures {, }]"
}
puts "clock_report: PASS, written to $report_file"
