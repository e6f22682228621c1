# Planted fault for the shares check: the clock gates are bypassed one by one,
# in name order, until 1,500 flops hang on the clock mux output, about a tenth
# of the design. The loads go to the mux output and not to the gate's own
# input, because root gates feed the leaf gates. Reads FAULT_DEF_IN and writes
# FAULT_DEF_OUT.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(FAULT_DEF_IN)
set block [ord::get_db_block]

set mux [$block findInst u_clock_mux.u_output_gate]
if {$mux eq "NULL"} {
  puts "bypass_gates: no clock mux output gate"
  exit 1
}
set free_clock [[$mux findITerm Y] getNet]

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}

set moved 0
set bypassed 0
foreach entry [lsort -index 0 $gates] {
  if {$moved >= 1500} {
    break
  }
  set inst [lindex $entry 1]
  set gated_clock [[$inst findITerm GCLK] getNet]
  if {$gated_clock eq "NULL"} {
    continue
  }
  foreach load [$gated_clock getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $free_clock
      incr moved
    }
  }
  incr bypassed
}
puts "bypass_gates: $bypassed gates bypassed, $moved loads moved to the clock mux output"
write_def $::env(FAULT_DEF_OUT)
