# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request, from the platform
pin or from firmware through the CONTROL register, stops intake and drains the
whole queue. The block is one flat level, `wpq`, in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with ten SRAM macros and 73,238 standard cells, 1,309 of them
spare cells. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b,
1.25 ns) and SHIFT (scan).

<img src="doc/images/wpq_signoff.png" width="240" alt="signed-off layout">

The picture is the signed-off layout of release 6.0 (runs 046, 047 and
049, one routed DEF), drawn by
`make picture`: the tag macro and the four half-0 line-store macros in the
west column, the byte-valid macro and the four half-1 macros in the east
column, the spine between them, the clock trunk in green from the mux at the
middle of the east edge, the 77 spare-cell clusters as magenta marks, and
the pins as ticks by interface.

## Releases

**Release 6.0** is a new layout of `rtl/`, built and signed off from commit
200e709 (run 047, `make signoff` from a clean checkout with `build/` empty
and the release bars; routed DEF SHA-256 d918c35c, as in run 046), and
signed off again from commit 611ffab (run 049, the same from a clean
checkout, with the same routed DEF), which adds bench patch 7
(reset_full_rows, the order of full rows after a core reset) and a third
planted bench fault for sign-off's faults check. `rtl/`
holds release 5.0's function with a search for the drain pick. In every
cycle the line state finds the lowest and the highest line of the age window
that is free to drain, and where no head or next line can stand in for a
pick that would be refused at its commit, one of them does (specification,
Drain, Stand-ins). ID's revision reads 0x60 (ports and registers, APB
registers). The LEF is release 5.0's file (and release 1.1's interface, held
by `make compare-views`) and the constraints are release 5.0's, so a top
keeps the LEF, swaps every other view and remakes every mask (integration
notes, Release 6.0). The layout is `build/flow/6_final.*` and the views are
in `build/views`.

**Release 5.0** was built and signed off from commit 746eb05 (runs 043 and
044), a new layout with three mends of the drain scheduler. To rebuild it,
check out 4e91359 (or 746eb05) and run `make signoff` (routed DEF SHA-256
ac51e8f7).

**Release 4.0** was built and signed off from commit c0d278a (runs 039 and
040), a new layout with the drain pick's look-ahead. To rebuild it, check
out 6d65c81 (or c0d278a) and run `make signoff` (routed DEF SHA-256
5a557191).

**Release 3.0** was built and signed off from commit 4a594e6 (runs 036 and
037), a new layout of release 2.1's function with the `pf_done` mend and a
first form of the drain stand-ins. To rebuild it, check out e5992c5 (or
4a594e6) and run `make signoff` (routed DEF SHA-256 46a0d503).

**Release 2.1** is a metal-only change on release 2.0's base layers, signed
off from commit 260ab91 (runs 033 and 034). Its ECO stages (`eco/eco.mk`,
`flow/eco_*`, the patches in `eco/release-2.1`) stay in the tree but outside
the build and CI: to rebuild release 2.1, check out d927926 (or 260ab91) and
run `make signoff`, where the layout is `build/eco/6_final.*` (routed DEF
SHA-256 224d47c4).

**Release 2.0** was built and signed off from commit 5c5558a (runs 030 and
031), a new layout of release 1.1's RTL with spare cells and decap in its
base layers. To rebuild it, check out 7182fcd (or 5c5558a) and run `make
signoff`: the layout is `build/flow/6_final.*` (routed DEF SHA-256
8771863b).

**Release 1.1** is commit 1212f38, built and signed off from 89d908b (runs
024 and 025), an ECO on release 1.0's routed layout. To rebuild it, check
out 1212f38 and run `make signoff` (routed DEF SHA-256 edef06bc in
`build/eco`). Its LEF abstract is committed in `views/release-1.1`.

**Release 1.0** is commit 3eef966, built and signed off from 8bb4dfd (runs 021
and 022). To rebuild it, check out 3eef966 and run `make signoff` (routed
DEF SHA-256 89b48183). The repository keeps no tags.

## Targets and results

Every figure below comes from run 049, release 6.0: a clean checkout of
611ffab with `build/` empty, `make signoff SIGNOFF_FLAGS=--release`, which
built the layout from synthesis and ran the whole sign-off of
`signoff/wpq.toml` with the release bars and the project's steps. It
rebuilt run 047's routed DEF (d918c35c), and every figure of this table
that was compared (timing, clock report, power, idle power, IR drop,
shares, cell kinds, spares, coverage and mutants) is run 047's. The
development run 046 of the same RTL and flow wrote
`runs/signoff.csv`.
Release 5.0's figures (run 044) are beside them in the integration notes
(Release 6.0).

| Target | Limit | Measured (run 049) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes, with the release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks passed, record within 2% (24 of 24 figures), `"release": true`, `signoff/pending` empty, faults 3 of 3 planted bench faults caught; not applicable: frozen, antenna, rebuilt, levels | `make signoff` | met |
| `make signoff` on its own | exit 0 | exit 0, every project step passed with its planted cases, 65 minutes from synthesis | `make signoff` | met |
| Interface of release 1.1 | outline, ports, pin shapes and order kept | LEF equal to release 1.1's in size, pins with their shapes and order, and obstructions, and byte for byte release 5.0's file | `make compare-views` | met |
| Outline | 43,000 um² | 42,967 um² (163.89 x 262.17 um) | sign-off, goals | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more | +64.7 / +81.4 / +637.8 ps | sign-off, slack | met |
| Setup at TT / FF, FAST | slack 0 or more | +182.4 / +236.3 ps (worst check of each) | sign-off, slack | met |
| Hold, every mode, SS / TT / FF | slack 0 or more | +27.2 / +7.5 / +6.6 ps (worst mode) | sign-off, slack | met |
| Hold cells against release 1.0's 6,449 (520 um²) | at most 4,300 cells and 347 um² | 1,553 cells, 120.1 um² | `make cell-kinds` | met |
| Spare cells | about 2% of the standard cells, every cell within about 20 um of each function | 1,309 in 77 clusters, none used, every function within 14.53 um | `make check-spare-reach` | met |
| Decap | the specification's 62 pF, kept out of the netlists | 21,144 cells, 62.0 pF at TT, 3,957 um² | final stage, `make cell-kinds` | met |
| ck_core skew, each functional mode | 80 ps | 61.8 ps SS, 53.9 TT, 51.8 FF | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 343.5 / 343.3 ps at SS | `make clock-report` | met |
| `ck_core_out` with OCV, in its window | SS 145–175, TT 108–135, FF 80–107 ps | FAST 150.6–173.8, 111.0–127.4, 89.1–101.6 ps; with one corner loaded a session, over FAST and SLOW, 149.9–174.3, 110.1–127.7, 88.1–101.8 ps | `make clock-report`, `make forwarded-clock` | met |
| Minimum pulse width at the mux output, high / low | above the driven cells' need | FAST 493.6 / 481.8, SLOW 618.7 / 605.1, SHIFT 4,989.8 / 4,974.1 ps at SS (table below) | `make clock-report` | met |
| Liberty models against flat timing, FAST / SLOW / SHIFT at SS, TT and FF | the main arcs compared per mode and corner | all nine: checks within 0.7 ps (the models' hold of the `dr_*` group above flat timing's), delays within 1.0 ps with the block's derate on the model | `make liberty-compare` | met |
| Standard-cell power at full load, release 2.0's goal for its hold repair | no higher than release 1.1's 30.245 mW | 30.756 mW (89.57 mW with the macros), 1.0 mW more than release 5.0 for the drain search | sign-off, power; `make idle-power` | not met |
| Idle standard-cell power | 15% of full load | 2.34% (0.720 of 30.756 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.64% (13,466 of 13,651, spare flops left out) | shares check on the routed DEF | met |
| SLVT share of instances | 28% | 7.77% (5,590 of 71,929, spares left out) | shares check on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VDD 5.96 mV, VSS 7.30 mV (0.85% and 1.04% of sign-off's 0.70 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode, from `pf_req` or from CONTROL | 600 cycles | 546 FAST, 546 SLOW, 547 with reads, from either | bench (`flush_cycles`, `soft_flush_cycles`) | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00; 2.0000 with every drain 2 cycles after the last in four sequential full-line streams (one at DRAIN_DEPTH 32), and every drain 2 cycles apart in four out-of-order streams, four stand-in bursts, six bursts from an empty queue and the bursts of four streams that rewrite held lines | bench, workload and latency runs; `make bench-depth-32` | met |
| Rate switch during the workload, a flush and with a source stopped | no write lost, duplicated or reordered | none lost, duplicated or reordered; the planted unsynchronized enable is caught | bench, rate_switch run; sign-off, faults | met |
| Outputs in reset | no valid, acknowledgment or request while its reset is low, and none unknown | none, in every run; `pf_done` low until the APB reset synchronizer releases; four-state check 27 outputs known in all six scenarios on the RTL and the routed netlist, with its planted cases caught | bench, pf_done runs; `make check-reset-x`, `make check-reset-x-routed` | met |
| Size | the limits' 96,000 cells, 1.5 times at most | 61,158 cells at synthesis (buffers and ties aside), 73,238 standard cells routed | sign-off, size; `make cell-kinds` | met |
| Coverage | 90% of lines and branches | 99.8% lines (980 of 982), 99.8% branches (428 of 429) | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20), one more of each proved equivalent | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes against the synthesized netlist (equiv) and against the RTL (rtl; 8 of 44,373 compare points, bits of the drain pick, by random runs of 20,000 cycles) | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | routed netlist passes, 1,213 edges | `make check-scan-shift-routed` | met |

Minimum pulse width, shortest high and low phase with OCV at the mux output
(`u_clock_mux.u_output_gate/Y`), against the minimum pulse width that the
scene's worst pulse-width check needs (run 049; the SRAM views state no
pulse width on their clock pin, only a 157 ps minimum period):

| Mode | SS high / low | TT high / low | FF high / low | Need of the worst check (SS / TT / FF) |
|---|---|---|---|---|
| FAST | 493.6 / 481.8 ps | 495.0 / 487.7 ps | 495.4 / 491.2 ps | 120.0 / 77.2 / 51.4 ps |
| SLOW | 618.7 / 605.1 ps | 620.1 / 611.2 ps | 620.6 / 614.7 ps | 60.7 / 41.1 / 30.5 ps |
| SHIFT | 4,989.8 / 4,974.1 ps | 4,993.3 / 4,980.7 ps | 4,994.5 / 4,984.6 ps | 60.7 / 41.1 / 30.5 ps |

Figures on paths and power through the SRAM macros are estimates, because their
timing views are typical only and their power is what Liberty and the 3 mW per
macro give.

## What is open

`signoff/pending` is empty, and nothing is open against the sign-off's
limits or the hand-off. These results fall short or are known limits, and
the documents give them:

* In mixed traffic a drain pick can still be refused at its commit while
  the readout has room, where both lines of the search are unusable in the
  pick cycle, or where the oldest head commits and its next line is two
  epochs younger (specification, Known weaknesses; design review, H4). In a
  sweep outside the repository of 1,055 mixed streams, 1 of 822,200 commits
  was refused with room (release 5.0: 59, release 4.0: 82, release 3.0:
  479), none next to a gap at the drain port (release 5.0: 3), and the
  design review's test of few rows gave 15 in 1,209,945 commits (release
  5.0: 2,045).
* Standard-cell power at full load is 30.756 mW, 0.51 mW above release
  1.1's 30.245 mW, the figure that release 2.0's hold repair was held to.
  The drain search adds 1.0 mW against release 5.0 (integration notes,
  Release 6.0).
* No bench run reaches the cases of H6 (a victim picked while another line
  of its row commits) and H7 (two full-row commits in a row), which release
  5.0 mends, nor checks the one-victim rule inside a watermark burst. A
  monitor outside the repository found them, and two port-level tests
  written for them did not meet either case (specification, Known
  weaknesses). drain_burst_start passes on release 4.0's RTL as well: its
  late first pick reaches the pin at the same edge there. The bench's runs
  also pass with the search's age window widened by one epoch, which only
  the design review's monitor sees.
* Coverage misses one line and branch: the drain pick's fallback on the
  leaving head's next line without its check (`rtl/wpq_drain_sched.sv`,
  `slot_leave`), which the search now comes ahead of, so no bench run
  reaches it.
* Mutants: 28 of 30 and 18 of 20 caught. Survivors 14, 91 and 110 are release 5.0's 13, 91 and 110, which change nothing that a rule at the ports can see (specification, Testbench). Survivor 13, a stuck bit in the search's highest-line select, is new. drain_rewrite_rows was written for it and fails with it in the simulator outside the repository, but sign-off's mutant check still counts it as surviving in runs 047 and 049; why was not looked into.
* A sequential stream can stall intake once for 2 cycles as the queue first
  fills, where five of its lines meet in one row (1 of 300 start addresses
  in a sweep outside the repository, 0x51b947b9, with the RTL of releases
  5.0 and 6.0; 3 with release 4.0's, the bench's `drain_stream_fold` among
  them, which now runs at 2.0000). The drain keeps 2.0000.
* The locked bench's `+seed` has no effect, so its random run is one fixed
  stream (design review, release 4.0).
* The rule that lines leave oldest first holds to within one epoch, and an
  epoch can span more than 32 allocations while an old line stays held; the
  64-allocation bound is stated only for bursts from an empty queue
  (ports and registers, Drain port; design review, H2).
* PF_DONE after a software flush says that the DRAM scheduler has taken
  every line, not written it. The warm-reset sequence drains the scheduler
  by its own status first, and no bench run can check that step, since the
  bench's DRAM model holds nothing (design review, G1).
* The margins stay thin where the interface fixes them: `ck_core_out`
  within 0.7 ps of 175 ps at SS in SLOW with one corner loaded, insertion
  6.5 ps under 350 ps, and hold 6.6 to 8.4 ps at TT and FF.
* The chains laid again by leaf differ in length, and each ends on a flop fed
  from ports alone (specification, Known weaknesses).
* Decap is sized by a rule on the switched charge; the static IR check does
  not see it, its leakage is in no power figure, and no dynamic drop
  analysis was run.
* Not applicable in the sign-off runs: frozen (a new layout freezes
  nothing), antenna (ASAP7 has no antenna rules), rebuilt and levels
  (nothing of the kind is listed).
* The path from `rst_apb_n` to the APB outputs is not timed, the flow's own
  timer drops the output loads, and the proof of the clock mux assumes a
  select that holds for 5 edges (specification, Known weaknesses and
  Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools notes), the one-access assertion covers the line-store macros
  only, and the flow times six of the nine mode and corner scenes.

CI (`make ci`) passed 12 of 12 in a clean clone of the release commit
200e709 with an empty home folder (all steps in 456 s), and again on
a951105, with bench patch 7 (all steps in 422 s). Commits after 611ffab
change documents and records only.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It makes the
testbench's copy (`tb/` with the patches of `bench/`), then runs the
testbench, design rules, coverage and mutants under sign-off's
configuration, the bench at DRAIN_DEPTH 32 with its planted case, the formal
proof of the clock mux, synthesis and the layout flow through placement with
the spare cells and its own checks, and then, side by side, the equivalence
proof of the placed netlist, the early sign-off on the placed layout, the
floorplan check and the project's scan, four-state reset (six scenarios) and
share checks, each with its planted faults. It ends with a line `N passed,
N failed`. A step that signoff/pending lists under its own name counts as a
listed miss.

CI never builds a routed layout, so it leaves to `make signoff` the layout,
the whole sign-off and the checks of what ships: the four-state check on the
routed netlist with its synthesized twin, scan shift and shares on the
routed layout, spare reach, the clock report, forwarded clock, idle power,
the views, the LEF's comparison with release 1.1's, constraint table,
Liberty against flat timing, picture, cell count and worst paths.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins from release 1.1's LEF, scan, placement and spare cells into `build/flow/3_place.def` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | clock tree, chains laid again by leaf, timing repair, routing with decap, insertion stage, ECO round, final layout and GDS |
| `make bench-copy` | the testbench's copy in `build/bench/tb`: `tb/` with the patches of `bench/` in name order |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-depth-32` | the bench's deep stream and workload at DRAIN_DEPTH 32 (`-fails`: the scheduler without its look-ahead, with release 4.0's late burst start, in its place) |
| `make check-reset-x`, `make check-reset-x-routed` | four-state reset check of the RTL and of the routed netlist, each with its planted cases (`-fails`) |
| `make check-spare-reach` | the largest distance from any standard cell to a spare of each function |
| `make compare-views` | the shipped LEF against release 1.1's in `views/release-1.1` |
| `make early` | `signoff run --early` on the placed layout |
| `make proof-clock-mux` | formal proof of the clock mux under its relaxed first-stage timing |
| `make signoff` | the whole sign-off on the shipped layout, with the project's steps that read only the layout beside it, then the clock report, idle power and worst paths (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars) |
| `make clock-report` | skew, insertion, `ck_core_out` and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make check-constraint-table` | the constraint tables against the views' SDC |
| `make liberty-compare` | the Liberty models' main arcs against flat timing |
| `make forwarded-clock` | `ck_core_out` against its window, one corner loaded in each session |
| `make picture`, `make cell-kinds`, `make worst-paths` | the layout picture, the routed cells by kind, the worst paths of sign-off's reports |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout `make signoff` took
65 minutes on 6 threads (run 049).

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
| `tb/` | the self-checking testbench and the reference model, as locked |
| `bench/` | the tests added since, as patches that make applies to a copy of `tb/` |
| `model/` | Murphi models of the ordering rules |
| `formal/` | the formal proof of the clock mux |
| `constraints/` | constraints of FAST, SLOW and SHIFT |
| `flow/` | floorplan, grid, pins, scan, placement, spare cells, clock tree, routing, decap, insertion, ECO round, view and picture scripts, and the metal-only ECO stages (`flow/eco_*`) that the builds since release 3.0 do not run |
| `views/` | release 1.1's LEF abstract, the interface that later releases keep |
| `eco/` | the ECO stages' make include and the patches of releases 1.1 and 2.1, outside the build since release 3.0 (they run at d927926) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations (`wpq.toml` for release 6.0, `wpq_eco.toml` for release 2.1), locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification, ports and registers, timing constraints, design review, floorplan, spare cells, Murphi models, project checks and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
