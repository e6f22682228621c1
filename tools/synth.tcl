# Synthesis of wpq at the slow corner
# words: netlist, hints folder, report folder, DRAIN_DEPTH or default, threads, constraints, sources..
lassign $argv netlist hints reports drain_depth threads constraints
set sources [lrange $argv 6 end]
set_thread_count $threads

# libraries: RVT and LVT at SS, macros last since the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# cells kept out of the netlist
# Flops with a Q output have no scan twin, so every plain flop maps to DFFHQN,
# which the layout swaps for SDFH. Scan flops come from the layout only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*}
set clock_gate ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# sources
set parameters {}
if {$drain_depth ne "default"} {
    set parameters [list -parameter DRAIN_DEPTH=$drain_depth]
}
read_rtl -top wpq {*}$parameters $sources

# registers stay as written, so the RTL comparison pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates inferred on register enables, beside those the RTL places
set_clock_gating -cells $clock_gate

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $hints
write_hints $hints

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 40 -format end > $reports/worst_ends.txt
report_checks -path_count 10 > $reports/worst_paths.txt
report_check_types > $reports/electrical.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
