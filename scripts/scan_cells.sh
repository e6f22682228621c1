#!/usr/bin/env bash
# Zero-delay simulation models of the ASAP7 cells, built from the kit's Liberty
# files in place. Yosys writes every flop as a nonblocking assignment, so a flop
# behind a clock gate samples its data before any flop on the ungated branch
# changes. The integrated clock gates have no function in Liberty, so their
# model (a latch open while CLK is low, ANDed with CLK) is written here.
# Hold delay cells, tie cells and the spare cells' masters have models like any
# other cell. Decap has no Liberty model and is physical only, so a netlist that
# holds it fails to compile.
# Usage: scripts/scan_cells.sh OUTPUT.v
set -euo pipefail

output=$1
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

files=()
for group in AO INVBUF OA SIMPLE SEQ; do
  for threshold in RVT LVT SLVT; do
    file=$(ls $library/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || { echo "scan_cells: no $group $threshold Liberty in $library"; exit 1; }
    files+=("$file")
  done
done

mkdir -p "$(dirname "$output")"
yosys -q -p "read_liberty -ignore_miss_func ${files[*]}; write_verilog -noattr $output.cells" \
  > "$output.log" 2>&1 || { cat "$output.log"; exit 1; }

# clock gates, each name that the Liberty files hold
gates=$(zcat -f "${files[@]}" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u)
[ -n "$gates" ] || { echo "scan_cells: no clock gate found in the Liberty files"; exit 1; }
{
  cat "$output.cells"
  for gate in $gates; do
    cat <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
  done
} > "$output"
rm "$output.cells"
echo "scan_cells: $(grep -c '^module' "$output") cell models in $output, none for decap"
