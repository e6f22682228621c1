# Clocks of the functional modes

# source clocks, asynchronous to each other
create_clock -name ck_a -period 1000 [get_ports ck_a]
create_clock -name ck_b -period 1250 [get_ports ck_b]
create_clock -name ck_apb -period 10000 [get_ports ck_apb]

# Both functional modes define ck_core on the same mux pin, and the tree builder
# stops at two generated clocks on one pin. Until the tree is built the source
# clock is traced through the mux instead, and ck_core takes its place after.
# It is combinational so that its latency is never traced through the enable
# flops, whose clock-to-output would otherwise count as clock delay.
set core_pin [get_pins u_clock_mux.u_output_gate/Y]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name ck_core -source [get_ports $core_source] -combinational $core_pin
    set core_clock ck_core
} else {
    set core_clock $core_source
}

# forwarded copy for the front end and the DRAM scheduler
create_generated_clock -name ck_core_out -source $core_pin -master_clock $core_clock -combinational [get_ports ck_core_out]

# Neighbours' registers
# The front end and the DRAM scheduler clock their port registers from
# ck_core_out through trees of their own, balanced to our port registers. This
# virtual clock carries their arrival from the ck_a or ck_b pin, as the
# specification gives it per corner, so that our ports are timed against the
# registers that really launch and capture them. Before our own tree is built
# only the spread around our port registers counts.
create_clock -name ck_neighbour -period $core_period
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
} else {
    set role slow
}
# arrival of the neighbours' registers in ps, earliest and latest, by corner
# The TT and FF rows take in both the neighbours' own figures and the SS row
# scaled as this library's trees scale (0.75 at TT, 0.61 at FF).
set neighbour_arrival [dict create slow {300 350} typical {224 280} fast {165 213}]
if {$core_clock eq "ck_core"} {
    lassign [dict get $neighbour_arrival $role] neighbour_early neighbour_late
} else {
    set neighbour_early -50
    set neighbour_late 50
}
set_clock_latency -source -early $neighbour_early [get_clocks ck_neighbour]
set_clock_latency -source -late $neighbour_late [get_clocks ck_neighbour]

# The tester pins stand still in the functional modes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports ck_shift]
set_case_analysis 0 [get_ports scan_in*]

# The mux holds the other source's enable off at its output gate, so only the
# selected source reaches ck_core. The selected enable stays live for its
# gating check.
set_case_analysis 0 [get_pins u_clock_mux.u_output_gate/$idle_enable]
