#!/usr/bin/env bash
# Proves a gate netlist of wpq equal to the RTL.
# words: netlist, synthesis hints, work folder, DRAIN_DEPTH or default, threads, RTL sources..
set -euo pipefail

netlist=$1
hints=$2
work=$3
drain_depth=$4
threads=$5
shift 5
sources=("$@")

synth=${SYNTH:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

for input in "$netlist" "$hints/hints.lec" "${sources[@]}"; do
    [ -f "$input" ] || { echo "eqcheck: missing input $input"; exit 5; }
done

# The checker refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram_256x64.lib")

# reference: the RTL as word-level cells, without the scan outputs that only layout drives
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
parameters=()
if [ "$drain_depth" != default ]; then
    parameters=(-G DRAIN_DEPTH="$drain_depth")
fi
"$synth" ref --top wpq "${parameters[@]}" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" 2> "$work/ref.log" \
    || { tail -20 "$work/ref.log"; exit 5; }

# candidate: the netlist with scan_out made an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY' || exit 5
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+wpq\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: scan_out is no port of " + sys.argv[1])
ports.remove("scan_out")
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s*)scan_out\s*;", r"\1wire\2scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no single declaration of scan_out in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
cp -r "$hints" "$work/in/hints"

# The checker finds no relation between the registers behind two levels of
# clock gates when their clock is itself made from registers, as ck_core is
# by the mux. So the net behind the mux's output gate is cut in the RTL, the
# netlist and every stage of the hints alike: it becomes the input ck_core_cut,
# which the check takes for a clock, and the gate drives the new output
# ck_core_mux, so that the mux is still compared in full.
python3 - "$work/in/ref.v" "$work/in/net.v" "$work/in/hints"/*.v <<'PY' || exit 5
import re, sys
for path in sys.argv[1:]:
    text = open(path).read()
    cell = re.search(r"^\s*\w+\s+\\u_clock_mux\.u_output_gate\s*\((.*?)\);", text, re.S | re.M)
    if not cell:
        sys.exit("eqcheck: no clock mux output gate in " + path)
    pin = re.search(r"\.Y\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", cell.group(1))
    if not pin:
        sys.exit("eqcheck: the clock mux output gate has no Y pin in " + path)
    net = pin.group(1).strip()
    if net.startswith("\\"):
        net += " "
    start = cell.start(1) + pin.start()
    text = text[:start] + ".Y(ck_core_mux)" + text[cell.start(1) + pin.end():]
    head = re.search(r"module\s+wpq\s*\((.*?)\);", text, re.S)
    text = text[:head.end(1)] + ",\n    ck_core_cut,\n    ck_core_mux);\n  input ck_core_cut;\n  output ck_core_mux;" + text[head.end(1) + 2:]
    end = text.index("endmodule", head.start())
    text = text[:end] + "  assign " + net + " = ck_core_cut;\n" + text[end:]
    open(path, "w").write(text)
PY

# An x of the RTL (a read past the end of an array, say) may take any value
# in the netlist, as synthesis is free to choose it.
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# keys that the synthesis run says its hints need, such as clock_gates
needed=$(sed -n 's/^# the job needs \([a-z_]*: [a-z_]*\)$/\1/p' "$hints/hints.lec")

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'wpq'
verilog_design2_top: 'wpq'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [ck_core_cut, ck_a, ck_b, ck_apb, ck_shift]
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
${needed}
JOB

cd "$work"
status=0
"$eqcheck" --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -5 run.log
exit $status
