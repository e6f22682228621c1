# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request stops intake and
drains the whole queue. The block is one flat level, `wpq`, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and 61,046 standard cells in
the routed layout of release 2.0, 1,309 of them spare cells. It runs in three
modes: FAST (ck_a, 1.0 ns), SLOW (ck_b, 1.25 ns) and SHIFT (scan).

<img src="doc/images/wpq_signoff.png" width="240" alt="signed-off layout">

The picture is the signed-off layout of release 2.0 (run 030), drawn by
`make picture`: the tag macro and the four half-0 line-store macros in the
west column, the byte-valid macro and the four half-1 macros in the east
column, the spine between them, the clock trunk in green from the mux at the
middle of the east edge, the 77 spare-cell clusters as magenta marks, and the
pins as ticks by interface.

## Releases

**Release 2.0** was built and signed off from commit 5c5558a (run 030, `make
signoff` from a clean checkout with `build/` empty, and run 031, `signoff run
signoff/wpq.toml --release` on the same build). Later commits change documents
and records, and set the ECO stages' base digest to this layout's routed DEF
(8771863b). It is a new layout of release 1.1's RTL with release 1.1's
interface, for a top's next full tapeout: `rtl/` now holds release 1.1's three
reset fixes, the outline, ports, pin shapes and pin order are release 1.1's
(held to its committed LEF by `make compare-views`), and the SDC files are
unchanged. The base layers add 77 clusters of spare cells within 20 um of
every standard cell and 62 pF of decap, and the hold repair works at the
causes of release 1.0's hold buffers, so the layout holds 1,575 hold cells
(127.3 um²) against release 1.0's 6,449 (520 um²) (specification, Base
layers). The integration notes (Release 2.0) say what a top keeps and swaps,
the Liberty moves, the spare-cell map and the decap. To rebuild it, check out
main (or 5c5558a) and run `make signoff`: the layout is `build/flow/6_final.*`
and the views are in `build/views`.

**Release 1.1** is commit 1212f38, built and signed off from 89d908b (runs
024 and 025): an ECO on release 1.0's routed layout that fixes three unknowns
after reset with three RTL patches (now folded into `rtl/`; the patches are
kept in `eco/release-1.1`). To rebuild it, check out 1212f38 and run `make
signoff`: its layout is `build/eco/6_final.*` (routed DEF SHA-256 edef06bc).
Its LEF abstract, made that way once, is committed in `views/release-1.1`.

**Release 1.0** is commit 3eef966, built and signed off from 8bb4dfd (runs 021
and 022). To rebuild it, check out 3eef966 and run `make signoff`, where the
layout is `build/flow/6_final.*` (routed DEF SHA-256 89b48183). The
repository keeps no tags.

## Targets and results

Every figure below comes from run 030, release 2.0: a clean checkout of
5c5558a with `build/` empty, `make signoff SIGNOFF_FLAGS=--record` from
synthesis through the layout, the whole sign-off, which recorded
`runs/signoff.csv`, and the project's steps on the shipped layout, and from
run 031, its release run. Release 1.1's figures (run 024) are beside them in
`runs/030-release-2.0-signoff.rst`.

| Target | Limit | Measured (run 030) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna, rebuilt, levels, and record, since this run wrote it) | `make signoff` | met |
| Release bars | nothing open | SIGNOFF PASS, 30 checks passed, record within 2% (23 of 23 figures), release mark; not applicable: frozen, antenna, rebuilt, levels | `signoff run --release` (run 031) | met |
| `make signoff` on its own | exit 0 | exit 0, every project step passed, 76 minutes | `make signoff` | met |
| Interface of release 1.1 | outline, ports, pin shapes and order, SDC kept | LEF equal to release 1.1's in size, 1,425 signal pins with their shapes and order, and obstructions; the SDC files unchanged | `make compare-views` | met |
| Outline | 43,000 um² | 42,967 um² (163.89 x 262.17 um) | sign-off, goals | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more; FAST no worse than release 1.1's +14.4 ps | +33.5 / +160.8 / +617.4 ps | sign-off, slack | met |
| Setup at TT / FF, FAST | slack 0 or more | +188.0 / +241.4 ps | sign-off, slack | met |
| Hold, every mode, SS / TT / FF | slack 0 or more | +34.8 / +8.6 / +10.9 ps (worst mode) | sign-off, slack | met |
| Hold cells against release 1.0's 6,449 (520 um²) | at most 4,300 cells and 347 um² | 1,575 cells, 127.3 um²: 196 on scan links, 1,081 after inputs, 162 before outputs, 0 at SRAM inputs, 136 between registers | `make cell-kinds` | met |
| Spare cells | about 2% of the standard cells, every cell within about 20 um of each function | 1,309 in 77 clusters (2.1% of 61,046), every function within 14.61 um | `make check-spare-reach` | met |
| Decap | the specification's 62 pF, kept out of the netlists | 21,138 cells, 62.0 pF at TT, 3,957 um² | final stage, `make cell-kinds` | met |
| ck_core skew, each functional mode | 80 ps | 49.9 ps SS, 49.9 TT, 51.9 FF | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 345.2 / 345.3 ps at SS | `make clock-report` | met |
| `ck_core_out` with OCV, in its window | SS 145–175, TT 108–135, FF 80–107 ps | 149.9–173.5, 110.0–126.9, 87.9–101.0 ps; with one corner loaded a session 149.8–173.7, 109.9–127.1, 87.9–101.1 ps | `make clock-report`, `make forwarded-clock` | met |
| Minimum pulse width at the mux output, high / low | above the driven cells' need | FAST 493.8 / 481.9, SLOW 618.9 / 605.2, SHIFT 4,989.9 / 4,974.4 ps at SS (table below) | `make clock-report` | met |
| Liberty models against flat timing, FAST / SLOW / SHIFT at SS, TT and FF | the main arcs compared per mode and corner | all nine: checks within 5.5 ps (the models' hold of the `fe_*` group above flat timing's), delays within 0.9 ps with the block's derate on the model | `make liberty-compare` | met |
| Standard-cell power at full load | no higher than release 1.1's 30.245 mW | 29.286 mW (88.17 mW with the macros) | sign-off, power; `make idle-power` | met |
| Idle standard-cell power | 15% of full load | 2.39% (0.701 of 29.286 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.65% (13,443 of 13,627, spare flops left out) | shares check on the routed DEF | met |
| SLVT share of instances | 28% | 2.60% (1,555 of 59,737, spares left out) | shares check on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VDD 7.24 mV, VSS 9.29 mV (1.03% and 1.33% of sign-off's 0.70 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode | 600 cycles | 546 FAST, 546 SLOW, 547 with reads | bench | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload, a flush and with a source stopped | no write lost, duplicated or reordered | none lost, duplicated or reordered; the planted unsynchronized enable is caught | bench, rate_switch run; sign-off, faults | met |
| Outputs in reset | no valid, acknowledgment or request while its reset is low, and none unknown | none, in every run; four-state check 27 outputs known in all four scenarios on the RTL and on the routed netlist, and its twin without the pick's fix fails all four | bench monitor, `make check-reset-x`, `make check-reset-x-routed` | met |
| Size | the limits' 96,000 cells, 1.5 times at most | 51,192 cells at synthesis, 61,046 standard cells routed | sign-off, size; `make cell-kinds` | met |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes against the synthesis (equiv) and the RTL (rtl), spares in | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | routed netlist passes (chains of 847 to 952 flops on the core clock, 119 on `ck_apb`) | `make check-scan-shift-routed` | met |

Minimum pulse width, shortest high and low phase with OCV at the mux output
(`u_clock_mux.u_output_gate/Y`), against the largest minimum pulse width that
a cell on the clock needs in that scene (run 030; the SRAM views state no
pulse width on their clock pin, only a 157 ps minimum period):

| Mode | SS high / low | TT high / low | FF high / low | Largest need (SS / TT / FF) |
|---|---|---|---|---|
| FAST | 493.8 / 481.9 ps | 495.2 / 487.7 ps | 495.5 / 491.2 ps | 122.1 / 82.2 / 73.9 ps |
| SLOW | 618.9 / 605.2 ps | 620.2 / 611.3 ps | 620.6 / 614.7 ps | 60.8 / 41.7 / 30.5 ps |
| SHIFT | 4,989.9 / 4,974.4 ps | 4,993.4 / 4,980.8 ps | 4,994.6 / 4,984.6 ps | 60.8 / 41.7 / 30.5 ps |

Figures on paths and power through the SRAM macros are estimates, because their
timing views are typical only and their power is what Liberty and the 3 mW per
macro give.

## What is open

Nothing is open against the targets or the hand-off, and `signoff/pending` is
empty. These limits of the result are known and written down in the
documents:

* The margins stay thin where the interface fixes them: insertion 345.3 of
  350 ps, `ck_core_out` 1.3 ps under 175 ps at SS with one corner a session
  and 1.9 ps above 108 ps at TT, and hold +8.6 ps at TT. `ck_core_out` meets
  its window with the BUFx4 driver that the constraints put on `ck_a` and
  `ck_b` (integration notes, Clocks).
* FAST's worst path runs from `fe_rd_valid` through three hold cells of 197
  ps. The setup margins of the repairs, not the placement of those cells,
  keep it at +33.5 ps.
* A spare cluster holds 14 logic cells and one flop; a larger fix draws on
  two clusters, and a spare flop needs the clock report run again. No
  metal-only change has been made on this layout.
* The chains laid again by leaf differ in length (847 to 952 flops on the
  core clock), and their end rule runs in SHIFT, so each chain ends on a
  flop fed from ports alone (specification, Known weaknesses).
* Decap is sized by a rule on the switched charge, with capacitance from the
  kit's extracted cell netlists; the static IR check does not see it, its
  leakage is in no power figure, and no dynamic drop analysis was run.
* The views' SDC name layout-dependent reference registers and cells, so
  `make compare-liberty-release-1.1` fails its SDC part against release 1.1's
  views; the SDC files are unchanged and the Liberty arcs all present
  (integration notes, Release 2.0).
* Not applicable in the sign-off runs: antenna (ASAP7 has no antenna rules),
  frozen, rebuilt and levels (nothing of the kind is listed). Run 030 wrote
  `runs/signoff.csv`, and run 031 compared its figures with it.
* A sequential stream can stall intake once for 2 cycles near the high
  watermark, four mutants survive, the path from `rst_apb_n` to the APB
  outputs is not timed, the flow's own timer drops the output loads, and the
  proof of the clock mux assumes a select that holds for 5 edges
  (specification, Known weaknesses and Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools notes), the one-access assertion covers the line-store macros
  only, and the flow times six of the nine mode and corner scenes.
* Why the timer's search from the ports did not end in SHIFT at TT and FF in
  release 1.0's run 020 was not found; the comparison has passed in every
  release run since.

CI (`make ci`) passed 10 of 10 in a clean clone of daa738f with an empty
home folder, in 16 minutes, beside the release run (031). Later commits
change only documents and records.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules, coverage and mutants under sign-off on `rtl/`, the
formal proof of the clock mux, synthesis and the layout flow through
placement with the spare cells and its own checks, and then, side by side,
the equivalence proof of the placed netlist, the early sign-off on the placed
layout, the floorplan check and the project's scan, four-state reset and
share checks, each with its planted faults. The four-state check runs on the
RTL there, with the drain pick's fix taken out as one planted case. It ends
with a line `N passed, N failed`. A step that signoff/pending lists under its
own name counts as a listed miss.

CI never builds a routed layout, so it leaves to `make signoff` the whole
sign-off and the checks of what ships: the four-state check on the routed
netlist with its synthesized twin, scan shift and shares on the routed
layout, spare reach, the clock report, forwarded clock, idle power, views and
the LEF's comparison with release 1.1's, constraint table, Liberty
comparison, picture, cell count and worst paths.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins from release 1.1's LEF, scan, placement and spare cells into `build/flow/3_place.def` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | clock tree, chains laid again by leaf, timing repair, routing with decap, insertion stage, ECO round, final layout and GDS |
| `make check-reset-x`, `make check-reset-x-routed` | four-state reset check of the RTL and of the routed netlist, each with its planted cases (`-fails`) |
| `make check-spare-reach` | the largest distance from any standard cell to a spare of each function |
| `make compare-views` | the shipped LEF against release 1.1's in `views/release-1.1` |
| `make compare-liberty-release-1.1` | the SDC and Liberty views against release 1.1's (`VIEWS_11_DIR`), outside `make signoff` |
| `make eco-layout`, `make eco-gds` | for a later change: the released layout checked against its digest, then an ECO on it in `build/eco` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed layout |
| `make proof-clock-mux` | formal proof of the clock mux under its relaxed first-stage timing |
| `make signoff` | the whole sign-off on the shipped layout, with the project's steps that read only the layout beside it, then the clock report, idle power and worst paths (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report` | skew, insertion, `ck_core_out` and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make check-constraint-table` | the constraint tables against the views' SDC |
| `make liberty-compare` | the Liberty models' main arcs against flat timing |
| `make forwarded-clock` | `ck_core_out` against its window, one corner loaded in each session |
| `make picture`, `make cell-kinds`, `make worst-paths` | the layout picture, the routed cells by kind, the worst paths of sign-off's reports |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout the layout takes about 14
minutes on 6 threads, the whole sign-off about 51 with the layout's steps
beside it, and the steps after it about 11 (run 030: 76 minutes in all).

## Tools

The project needs the `signoff` command (the sign-off, configured in
`signoff/wpq.toml`), Verilator, Yosys with SymbiYosys and ABC, OpenROAD with
OpenSTA, KLayout, ImageMagick, GNU patch, ngspice (the decap figures of
`scripts/decap_cap.sh`), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 kit in `$PDK_ROOT`. Synthesis, place and route,
simulation and equivalence run on the team's tools, which the tools notes
(`tools/README.rst`) list with their versions and the step that each runs.
`make model` also needs Debian's `rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the ordering rules |
| `formal/` | the formal proof of the clock mux |
| `constraints/` | constraints of FAST, SLOW and SHIFT |
| `flow/` | floorplan, grid, pins, scan, placement, spare cells, clock tree, routing, decap, insertion, ECO, view and picture scripts |
| `views/` | release 1.1's LEF abstract, the interface that release 2.0 keeps |
| `eco/` | the ECO stages' make include, and release 1.1's patches |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification, ports and registers, timing constraints, design review, floorplan, spare cells, Murphi models, project checks and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
