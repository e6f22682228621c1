# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request stops intake and
drains the whole queue. The block is one flat level, `wpq`, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and 64,663 cells in the
routed layout of release 1.1. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b, 1.25 ns)
and SHIFT (scan).

<img src="doc/images/wpq_signoff.png" width="240" alt="signed-off layout">

The picture is the signed-off layout of release 1.1 (run 024), drawn by
`make picture`: the tag macro and the four half-0 line-store macros in the
west column, the byte-valid macro and the four half-1 macros in the east
column, the spine between them, the clock trunk in green from the mux at the
middle of the east edge, and the pins as ticks by interface.

## Releases

**Release 1.1** was built and signed off from commit 89d908b. Later commits
change documents and records, and add `make check-eco-fails` to the steps of
`make signoff` (it ran by hand on the same build). Release 1.1 fixes three
unknowns after reset that a four-state simulation with traffic from the first
cycle found: the drain pick loads slot 0 while no list is chosen, the selected
rate loads only once both domains' synchronized resets have released, and
`dr_last` is held low in the core's reset (specification, beside the freeze).
The change is three patches in `eco/`, and `rtl/` stays as released. It was
made as an ECO on release 1.0's routed layout, which `make` rebuilds and
checks against 1.0's DEF digest (89b48183): 25 cells added, 4 removed, none
resized or moved, 49 nets routed again, and ports, pins, pin order, outline,
placement and clock tree frozen (sign-off, frozen). From a clean checkout of
89d908b with `build/` empty, `make signoff` passed the whole sign-off and
every project step but the clock report, which the kernel stopped for memory
and which passed when run again on the same build (run 024), and `signoff run
signoff/wpq.toml --release` gave SIGNOFF PASS with the release mark (run 025).
The integration notes (Release 1.1) say which views changed and what a top
must rerun. To rebuild it, check out main (or 89d908b) and run `make signoff`:
the layout is `build/eco/6_final.*` and the views are in `build/views`.

**Release 1.0** is commit 3eef966, built and signed off from 8bb4dfd (runs 021
and 022; later commits up to 3eef966 changed documents, records and one
project check). Its RTL is `rtl/` as it stands. To rebuild it, check out
3eef966 and run `make signoff`, where the layout is `build/flow/6_final.*`.
On main, `make eco-layout` rebuilds the same layout as the ECO's base and
stops unless its DEF has release 1.0's SHA-256, and `make compare-views`
writes 1.0's views into `build/views_base`. The repository keeps no tags.

## Targets and results

Every figure below comes from run 024, release 1.1: a clean checkout of
89d908b with `build/` empty, `make signoff` from synthesis through release
1.0's layout, its digest check and the ECO, then the whole sign-off, which
recorded `runs/signoff.csv`, and the project's steps on the shipped layout.
Release 1.0's figures (run 021) are in `runs/024-release-1.1-signoff.rst`
beside these. The runs are in `runs/`.

| Target | Limit | Measured (run 024) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable (record, since this run wrote it); `make signoff` ended with exit 1 for its clock report alone, which the kernel stopped for memory and which passed when run again on the build (runs/024) | `make signoff` | met |
| Release bars | nothing open | SIGNOFF PASS, 31 checks passed, record within 2%, release mark | `signoff run --release` (run 025) | met |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement and clock tree kept | all kept; 25 cells added, 4 removed (swept, listed), 0 resized, 0 moved, 49 nets routed again | sign-off, frozen | met |
| Outline | 43,000 um² | 42,967 um² (163.89 x 262.17 um) | sign-off, goals | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more | +14.4 / +43.5 / +613.8 ps | sign-off, slack | met |
| Setup at TT / FF, FAST | slack 0 or more | +167.0 / +215.5 ps | sign-off, slack | met |
| Hold, every mode, SS / TT / FF | slack 0 or more | +36.3 / +7.6 / +9.0 ps (worst mode) | sign-off, slack | met |
| ck_core skew, each functional mode | 80 ps | 69.8 ps SS, 68.1 TT, 67.7 FF, as in release 1.0 | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 344.2 / 343.8 ps at SS, as in release 1.0 | `make clock-report` | met |
| `ck_core_out` with OCV, in its window | SS 145–175, TT 108–135, FF 80–107 ps | 148.4–172.0, 109.0–126.1, 87.3–100.6 ps, as in release 1.0; with one corner loaded a session 148.3–172.5, 109.0–126.3, 87.2–100.8 ps | `make clock-report`, `make forwarded-clock` | met |
| Minimum pulse width at the mux output, high / low | above the driven cells' need | FAST 494.0 / 482.2, SLOW 619.2 / 605.5, SHIFT 4,990.8 / 4,973.7 ps at SS (table below) | `make clock-report` | met |
| Liberty models against flat timing, FAST / SLOW / SHIFT at SS, TT and FF | the main arcs compared per mode and corner | all nine: checks within 0.7 ps, delays within 2.0 ps with the block's derate on the model | `make liberty-compare` | met |
| Views against release 1.0's | LEF, SDC and Liberty ports unchanged | LEF (outline, 1,427 pins, obstructions) and the three SDC files the same; the same 25,176 Liberty arcs, 1,024 tables moved by over 0.5 ps, most `dr_last`'s clock-to-output (up to +240.8 ps at SS, integration notes) | `make compare-views` | met |
| Idle standard-cell power | 15% of full load | 2.11% (0.638 of 30.245 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.65% (13,443 of 13,627) | shares check on the routed DEF | met |
| SLVT share of instances | 28% | 1.21% (782 of 64,663) | shares check on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VDD 6.84 mV, VSS 8.79 mV (0.98% and 1.26% of sign-off's 0.70 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode | 600 cycles | 546 FAST, 546 SLOW, 547 with reads | bench | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload, a flush and with a source stopped | no write lost, duplicated or reordered | none lost, duplicated or reordered; the planted unsynchronized enable is caught | bench, rate_switch run; sign-off, faults | met |
| Outputs in reset | no valid, acknowledgment or request while its reset is low, and none unknown | none, in every run; four-state check 27 outputs known in all four scenarios, on the RTL and on the routed netlist | bench monitor, `make check-reset-x`, `make check-reset-x-routed` | met |
| Size | the limits' 96,000 cells, 1.5 times at most; planned: the synthesis at DRAIN_DEPTH 16 | 51,192 cells at synthesis of release 1.1's RTL, 64,663 routed | sign-off, size; `make cell-kinds` | met |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes against release 1.1's synthesis (equiv) and RTL (rtl) | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | routed netlist passes | `make check-scan-shift-routed` | met |

Minimum pulse width, shortest high and low phase with OCV at the mux output
(`u_clock_mux.u_output_gate/Y`), against the largest minimum pulse width that
a cell on the clock needs in that scene (run 024; the SRAM views state no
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
empty. These limits of the result are known and written down in the
documents:

* The base layout holds no spare cells, so the ECO put its cells on fill
  sites and changed every layer. A change after masks would be all-layer too
  (integration notes, Release 1.1).
* The ECO's patch comes from random simulation and is proved only at the
  endpoints whose function changed. Sign-off's equivalence check of the whole
  netlist stands for the rest, and it passed.
* In run 024 the kernel stopped `make signoff`'s clock report for want of
  memory (it needs 23 GB), because the release run had been started beside
  the project's steps, so `make signoff` ended with exit 1. The clock report
  was run again on the same build, alone, and passed, and every other step
  passed in the run itself (runs/024).
* Not applicable in the sign-off runs: antenna (ASAP7 has no antenna rules),
  rebuilt and levels (nothing of the kind is listed). Run 024 wrote
  `runs/signoff.csv`, and run 025 compared its figures with it.
* Why the timer's search from the ports did not end in SHIFT at TT and FF,
  before any unfiltered update, was not found (runs/020).
* `ck_core_out` meets its window with the BUFx4 driver that the constraints
  put on `ck_a` and `ck_b`. With an ideal edge at the pin it arrives about
  11 ps earlier and starts below the SS row (integration notes, Clocks).
* The margins are thin: FAST setup +14.4 ps, hold +7.6 ps at TT, insertion
  344.2 of 350 ps, and `ck_core_out` 1.0 ps inside its TT row. The TT
  and FF rows of the forwarded clock's window were derived again, because the
  first edition's rows asked for a corner scaling that no path of this library
  has (specification, Clocks and modes; design review, L2).
* A sequential stream can stall intake once for 2 cycles near the high
  watermark, four mutants survive (the same as in release 1.0), the
  four-state checks alone see the drain pick's change, the path from
  `rst_apb_n` to the APB outputs is not timed, the flow's own timer drops the
  output loads, and the proof of the clock mux assumes a select that holds
  for 5 edges (specification, Known weaknesses and Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools notes), the one-access assertion covers the line-store macros
  only, and the flow times six of the nine mode and corner scenes.

CI (`make ci`) passed 10 of 10 in a clean clone of 5fb649d with an empty
home folder, in 16 minutes (steps side by side after placement; the last
steps of run 024 ran on the machine during its first minutes). Later commits
change only documents and records.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules, coverage and mutants under sign-off on the RTL of
release 1.1 (`rtl/` with the patches of `eco/`, made by `make eco-rtl`), the
formal proof of the clock mux, synthesis and the layout flow through global
placement with its own checks, and then, side by side, the equivalence proof
of the placed netlist, the early sign-off on the placed layout, the floorplan
check and the project's scan, four-state reset and share checks, each with its
planted faults. The four-state check runs on the RTL there, with the drain
pick's fix taken out as one planted case. It ends with a line `N passed, N
failed`. A step that signoff/pending lists under its own name counts as a
listed miss.

CI never builds a routed layout, so it leaves to `make signoff` the rebuild
of release 1.0 and its digest check, the ECO, the whole sign-off (frozen,
equivalence of the ECO's netlist and the rest), and the checks of what ships:
the four-state check on the ECO's routed netlist with release 1.0's as its
failing twin, scan shift and shares on the routed layout, the ECO's own
planted faults, the clock report, forwarded clock, idle power, views and their
comparison with release 1.0's, constraint table, Liberty comparison, picture,
cell count and worst paths.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins, scan, placement into `build/flow/3_place.def` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | release 1.0's clock tree, routing, insertion stage, ECO round, final layout and GDS |
| `make eco-rtl` | release 1.1's RTL, `rtl/` with the patches of `eco/`, in `build/eco/rtl` |
| `make eco-layout`, `make eco-gds` | release 1.0's layout rebuilt and checked against its digest, then release 1.1's ECO in `build/eco` |
| `make check-reset-x`, `make check-reset-x-routed` | four-state reset check of release 1.1's RTL and of its routed netlist |
| `make compare-views` | release 1.1's LEF, SDC and Liberty models against release 1.0's |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed layout |
| `make proof-clock-mux` | formal proof of the clock mux under its relaxed first-stage timing |
| `make signoff` | the whole sign-off on release 1.1's layout, then the project's checks, the clock report, idle power, the views and their checks, the picture, the cell count and the worst paths (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report` | skew, insertion, `ck_core_out` and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make check-constraint-table` | the constraint tables against the views' SDC |
| `make liberty-compare` | the Liberty models' main arcs against flat timing |
| `make forwarded-clock` | `ck_core_out` against its window, one corner loaded in each session |
| `make picture`, `make cell-kinds`, `make worst-paths` | the layout picture, the routed cells by kind, the worst paths of sign-off's reports |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout release 1.0's layout takes
about 20 minutes on 6 threads, the ECO about 5, the whole sign-off 75 to 85
minutes and the steps after it about 60 (run 024: 172 minutes in all, with the
release run beside the steps).

## Tools

The project needs the `signoff` command (the sign-off, configured in
`signoff/wpq.toml`), Verilator, Yosys with SymbiYosys and ABC (the ECO's
proof of its patch), OpenROAD with OpenSTA, KLayout, ImageMagick and GNU
patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run on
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
