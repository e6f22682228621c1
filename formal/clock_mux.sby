# Proof of the clock mux under the relaxed timing of its first enable stages
# Run from the repository root.

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
# both covers are reached by step 80
cover: depth 90
multiclock on
timeout 110

[engines]
prove: abc pdr
cover: smtbmc --syn yices

[script]
read_verilog -formal -sv clock_mux_cells.sv
read_verilog -sv wpq_clock_mux.sv
read_verilog -formal -sv clock_mux_props.sv

# The first stages and their gates take the relaxed models. Their clock
# nets are checked against the flops before the gates are tied to them.
# The cover task keeps the plain cells, because every trace of theirs is also
# a trace of the relaxed models, and the free inputs of those models doubled
# its run time.
cd wpq_clock_mux
connect -assert -port u_fast_first CLK fast_clock_n
connect -assert -port u_slow_first CLK slow_clock_n
connect -assert -port u_fast_first D fast_first_d
connect -assert -port u_slow_first D slow_first_d
prove: chtype -set settling_first_flop u_fast_first u_slow_first
prove: chtype -set relaxed_first_gate u_fast_first_gate u_slow_first_gate
prove: connect -port u_fast_first_gate CLK fast_clock_n
prove: connect -port u_slow_first_gate CLK slow_clock_n
cd

# nets that the properties read
expose wpq_clock_mux/w:fast_first wpq_clock_mux/w:slow_first wpq_clock_mux/w:fast_enable wpq_clock_mux/w:slow_enable
prep -top clock_mux_formal

[files]
clock_mux_cells.sv formal/clock_mux_cells.sv
clock_mux_props.sv formal/clock_mux_props.sv
wpq_clock_mux.sv rtl/wpq_clock_mux.sv
