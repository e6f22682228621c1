# ck_core_out against its window with one corner loaded
#
# The clock report times every corner in one session. With several corners
# loaded, a generated clock's latency can take another corner's delays, so
# the forwarded clock is timed here again in a session of its own for each
# mode and corner: the routed netlist and SPEF of the views, the mode's
# constraints as signed off (the BUFx4 driver on the clock pins included) and
# that corner's libraries alone.

set corner [string toupper $::env(FORWARD_CORNER)]
set mode [string toupper $::env(FORWARD_MODE)]
set views $::env(FORWARD_VIEWS)
set output $::env(FORWARD_OUTPUT)
# Libraries of another corner stand in only for the planted case
set lib_corner $corner
if {[info exists ::env(FORWARD_LIB_CORNER)]} {
  set lib_corner [string toupper $::env(FORWARD_LIB_CORNER)]
}
if {$corner ni {SS TT FF} || $lib_corner ni {SS TT FF} || $mode ni {FAST SLOW}} {
  error "no corner $corner, $lib_corner or functional mode $mode"
}
foreach file [list $views/wpq.v $views/wpq.spef] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Window of the pin with OCV, per corner (specification, Clocks and modes)
set window [dict get {SS {145 175} TT {108 135} FF {80 107}} $corner]

set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach part {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$lib_corner] $part]
  }
}
foreach master {fakeram7_64x256 fakeram_256x64} {
  lappend libs $platform/lib/NLDM/$master.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $views/wpq.v
link_design wpq

set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
# the constraints that the views were written with
set constraints constraints
if {[info exists ::env(FORWARD_CONSTRAINTS)] && $::env(FORWARD_CONSTRAINTS) ne ""} {
  set constraints $::env(FORWARD_CONSTRAINTS)
}
set sdc $constraints/wpq_[string tolower $mode].sdc
set log [file rootname $output].sdc.log
# A load that constraints set before their scene exists is not kept, so the
# mode is made empty and its scene defined first.
read_sdc -mode $mode /dev/null
define_scene one -mode $mode -liberty $libs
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

# Rising edge of the forwarded clock at its pin, early and late
with_output_to_variable text {report_arrival -scene one -digits 3 [get_ports ck_core_out]}
set found 0
foreach line [split $text "\n"] {
  if {[regexp {^\(ck_core_out \^\) r (\S+):(\S+) f } $line -> early late]} {
    set found 1
  }
}
if {!$found || $early eq "---" || $late eq "---"} {
  error "no rising arrival of ck_core_out in $mode at $corner:\n$text"
}
lassign $window low high
set verdict [expr {$early >= $low && $late <= $high ? "inside" : "OUTSIDE"}]
set row [format "%-3s %-5s ck_core_out %7.1f to %7.1f ps, window %d to %d: %s" \
  $corner $mode $early $late $low $high $verdict]
set channel [open $output.new w]
puts $channel $row
close $channel
file rename -force $output.new $output
puts "forwarded_clock: $row"
if {$verdict ne "inside"} {
  error "ck_core_out in $mode at $corner lies outside its window"
}
