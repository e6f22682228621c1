# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request stops intake and
drains the whole queue. The block is one flat level, `wpq`, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and 64,642 cells in the
routed layout. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b, 1.25 ns)
and SHIFT (scan).

<img src="doc/images/wpq_signoff.png" width="240" alt="signed-off layout">

The picture is the signed-off layout of runs 018 and 021, drawn by `make picture`: the
tag macro and the four half-0 line-store macros in the west column, the
byte-valid macro and the four half-1 macros in the east column, the spine
between them, the clock trunk in green from the mux at the middle of the east
edge, and the pins as ticks by interface.

**Release 1.0** is the commit tagged `v1.0`. The RTL is that of 7c402df,
frozen at acf0d76 with one later change, which holds every valid,
acknowledgment and request output low during its reset. From a clean checkout
of 8bb4dfd with `build/` empty, `make signoff` ran from synthesis through the
whole sign-off and every project step and ended with exit 0: SIGNOFF PASS in
all three modes, 30 checks passed (run 021). `signoff run signoff/wpq.toml
--release` on the same build then gave SIGNOFF PASS with 30 checks, every
recorded figure within 2%, and the release mark (run 022). The layout is the
same as run 018's, to the byte of its DEF. Later commits change only
documents, records and one project check (`make forwarded-clock`, run on the
same build). Nothing is open: `signoff/pending` is empty.

## Targets and results

Every figure below comes from run 021: a clean checkout of 8bb4dfd, `make
signoff` from synthesis to GDS, the whole sign-off and the project's steps
after it, which gave the same layout and the same figures as run 018 (a clean
checkout of b8e43a3, which recorded `runs/signoff.csv`). The runs are in
`runs/`.

| Target | Limit | Measured (run 021) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable; `make signoff` exit 0 | `make signoff` | met |
| Release bars | nothing open | SIGNOFF PASS, 30 checks passed, record within 2%, release mark | `signoff run --release` (run 022) | met |
| Outline | 43,000 um² | 42,967 um² (163.89 x 262.17 um) | sign-off, goals | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more | +14.4 / +43.9 / +613.8 ps | sign-off, slack | met |
| Setup at TT / FF, FAST | slack 0 or more | +167 / +252 ps | sign-off, slack | met |
| Hold, every mode, SS / TT / FF | slack 0 or more | +35.9 / +7.6 / +9.0 ps (worst mode) | sign-off, slack | met |
| ck_core skew, each functional mode | 80 ps | 69.8 ps SS, 68.1 TT, 67.7 FF | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 344.2 / 343.8 ps at SS | `make clock-report` | met |
| `ck_core_out` with OCV, in its window | SS 145–175, TT 108–135, FF 80–107 ps | 148.4–172.0, 109.0–126.1, 87.3–100.6 ps; with one corner loaded a session 148.3–172.5, 109.0–126.3, 87.2–100.8 ps | `make clock-report`, `make forwarded-clock` | met |
| Minimum pulse width at the mux output, high / low | above the driven cells' need | FAST 494.0 / 482.2, SLOW 619.2 / 605.5, SHIFT 4,990.8 / 4,973.7 ps at SS (table below) | `make clock-report` | met |
| Liberty models against flat timing, FAST / SLOW / SHIFT at SS, TT and FF | the main arcs compared per mode and corner | all nine: checks within 0.7 ps, delays within 2.0 ps with the block's derate on the model | `make liberty-compare` | met |
| Idle standard-cell power | 15% of full load | 2.11% (0.637 of 30.24 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.65% (13,443 of 13,627) | shares check on the routed DEF | met |
| SLVT share of instances | 28% | 1.18% (764 of 64,642) | shares check on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VDD 6.84 mV, VSS 8.79 mV (0.98% and 1.26% of sign-off's 0.70 V, 1.09% and 1.40% of 0.63 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode | 600 cycles | 546 FAST, 546 SLOW, 547 with reads | bench | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload, a flush and with a source stopped | no write lost, duplicated or reordered | 904 writes and 4 switches, 241 writes and 2 switches in a flush, 512 writes with 2 refused switches: none lost, duplicated or reordered; the planted unsynchronized enable is caught | bench, rate_switch run; sign-off, faults | met |
| Outputs in reset | no valid, acknowledgment or request while its reset is low | none, in every run; four-state check 27 outputs known | bench monitor, `make check-reset-x` | met |
| Size | the limits' 96,000 cells, 1.5 times at most; planned: the synthesis at DRAIN_DEPTH 16 | 51,244 cells at synthesis, 64,642 routed | sign-off, size; `make cell-kinds` | met |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | placed and routed netlists pass | `make checks`, `make check-scan-shift-routed` | met |

Minimum pulse width, shortest high and low phase with OCV at the mux output
(`u_clock_mux.u_output_gate/Y`), against the largest minimum pulse width that
a cell on the clock needs in that scene (run 021; the SRAM views state no
pulse width on their clock pin, only a 157 ps minimum period):

| Mode | SS high / low | TT high / low | FF high / low | Largest need (SS / TT / FF) |
|---|---|---|---|---|
| FAST | 494.0 / 482.2 ps | 495.2 / 487.9 ps | 495.5 / 491.4 ps | 124.9 / 83.6 / 69.0 ps |
| SLOW | 619.2 / 605.5 ps | 620.4 / 611.5 ps | 620.7 / 614.9 ps | 60.3 / 41.4 / 30.5 ps |
| SHIFT | 4,990.8 / 4,973.7 ps | 4,993.4 / 4,980.9 ps | 4,994.3 / 4,984.7 ps | 60.3 / 41.4 / 30.5 ps |

Figures on paths and power through the SRAM macros are estimates, because their
timing views are typical only and their power is what Liberty and the 3 mW per
macro give.

## What is open

Nothing is open against the targets or the hand-off, and `signoff/pending` is
empty. The Liberty comparison of SHIFT at TT and FF, open at the first tag of
1.0, closed once its script found every arrival before its searches from the
ports (run 020). These limits of the result are known and written down in the
documents:

* Not applicable in the sign-off runs: antenna (ASAP7 has no antenna rules),
  frozen, rebuilt and levels (nothing of the kind is listed). Run 018 wrote
  `runs/signoff.csv`, and runs 021 and 022 compared their figures with it.
* Why the timer's search from the ports did not end in SHIFT at TT and FF,
  before any unfiltered update, was not found (runs/020).
* `ck_core_out` meets its window with the BUFx4 driver that the constraints
  put on `ck_a` and `ck_b`. With an ideal edge at the pin it arrives about
  11 ps earlier and starts below the SS row (integration notes, Clocks).
* The margins are thin: FAST setup +14.4 ps, hold +7.6 ps at TT, insertion
  344.2 of 350 ps, and `ck_core_out` 1.0 ps inside its TT row. The TT and FF
  rows of the forwarded clock's window were derived again, because the first
  edition's rows asked for a corner scaling that no path of this library has
  (specification, Clocks and modes; design review, L2).
* A sequential stream can stall intake once for 2 cycles near the high
  watermark, four mutants survive, the path from `rst_apb_n` to the APB
  outputs is not timed, the flow's own timer drops the output loads, and the
  proof of the clock mux assumes a select that holds for 5 edges
  (specification, Known weaknesses and Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools notes), the one-access assertion covers the line-store macros
  only, and the flow times six of the nine mode and corner scenes.

CI (`make ci`) passed 10 of 10 in a clean clone of b61acbb, in 15 minutes
23 seconds (steps side by side after placement). The release commit changes
only this line and a sentence of runs/022 against it.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules, coverage and mutants under sign-off, the formal proof
of the clock mux, synthesis and the layout flow through global placement with
its own checks, and then, side by side, the equivalence proof of the placed
netlist, the early sign-off on the placed layout, the floorplan check and the
project's scan, reset and share checks, each with its planted faults. It ends
with a line `N passed, N failed`. A step that signoff/pending lists under its
own name counts as a listed miss.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins, scan, placement into `build/flow/3_place.def` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | clock tree, routing, insertion stage, ECO, final layout and GDS |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed layout |
| `make proof-clock-mux` | formal proof of the clock mux under its relaxed first-stage timing |
| `make signoff` | the whole sign-off on the final layout, then the project's checks, the clock report, idle power, the views and their checks, the picture, the cell count and the worst paths (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report` | skew, insertion, `ck_core_out` and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make check-constraint-table` | the constraint tables against the views' SDC |
| `make liberty-compare` | the Liberty models' main arcs against flat timing |
| `make forwarded-clock` | `ck_core_out` against its window, one corner loaded in each session |
| `make picture`, `make cell-kinds`, `make worst-paths` | the layout picture, the routed cells by kind, the worst paths of sign-off's reports |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout `make gds` takes about 15
minutes on 6 threads, the whole sign-off 50 to 60 minutes and the steps after
it about 50 minutes (run 021: `make signoff` in 113 minutes in all).

## Tools

The project needs the `signoff` command (the sign-off, configured in
`signoff/wpq.toml`), Verilator, Yosys with SymbiYosys, OpenROAD with OpenSTA,
KLayout and ImageMagick, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run on
the team's tools, which the tools notes (`tools/README.rst`) list with their
versions and the step that each runs. `make model` also needs Debian's
`rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the ordering rules |
| `formal/` | the formal proof of the clock mux |
| `constraints/` | constraints of FAST, SLOW and SHIFT |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, insertion, ECO, view and picture scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification, ports and registers, timing constraints, design review, floorplan, Murphi models, project checks and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
