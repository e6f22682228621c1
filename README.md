# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request, from the platform
pin or from firmware through the CONTROL register, stops intake and drains the
whole queue. The block is one flat level, `wpq`, in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with ten SRAM macros and 61,046 standard cells, 1,309 of them
spare cells. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b,
1.25 ns) and SHIFT (scan).

<img src="doc/images/wpq_signoff.png" width="240" alt="signed-off layout">

The picture is the signed-off layout of release 2.1 (run 033), drawn by
`make picture`: the tag macro and the four half-0 line-store macros in the
west column, the byte-valid macro and the four half-1 macros in the east
column, the spine between them, the clock trunk in green from the mux at the
middle of the east edge, the 77 spare-cell clusters as magenta marks with the
37 spares that release 2.1 uses crossed, and the pins as ticks by interface.

## Releases

**Release 2.1** is a metal-only change on release 2.0's base layers, built
and signed off from commit 260ab91 (run 033, `make signoff` from a clean
checkout with `build/` empty, and run 034, `signoff run signoff/wpq_eco.toml
--release` on the same build). What ships is `rtl/` with the patches of
`eco/release-2.1` applied. It adds the CONTROL register at 0x018, whose bit
FLUSH_REQUEST starts the power-fail flush in this slice alone, so that
firmware can flush one subchannel before a warm reset; ID's revision reads
0x21 (ports and registers, Software flush). The same patch gates the
configuration update request with the APB reset, since a request flop that
woke as 1 while `ck_apb` was stopped could load random settings
(specification, Release 2.1). `rtl/`, `tb/`, `constraints/` and the flow
stay release 2.0's: `make` rebuilds release 2.0's routed layout, checks its
SHA-256 (8771863b), applies the patches to copies under `build/eco`, maps the
change onto 37 spare cells and routes the 82 nets that it touches, with no
cell added, removed, moved or resized. The masks that change are M1 to M7 and
V1 to V6; V7, M8, V8, M9, V9 and Pad are held (integration notes, Release
2.1). The LEF is release 1.1's. To rebuild it, check out main (or 260ab91)
and run `make signoff`: the layout is `build/eco/6_final.*`, the base layout
`build/flow/6_final.*`, and the views are in `build/views` and
`build/views_base`.

**Release 2.0** was built and signed off from commit 5c5558a (runs 030 and
031), and its routed DEF (SHA-256 8771863b) is the base of release 2.1. It
is a new layout of release 1.1's RTL with release 1.1's interface, for a
top's next full tapeout: `rtl/` now holds release 1.1's three
reset fixes, the outline, ports, pin shapes and pin order are release 1.1's
(held to its committed LEF by `make compare-views`), and the SDC files are
unchanged. The base layers add 77 clusters of spare cells within 20 um of
every standard cell and 62 pF of decap, and the hold repair works at the
causes of release 1.0's hold buffers, so the layout holds 1,575 hold cells
(127.3 um²) against release 1.0's 6,449 (520 um²) (specification, Base
layers). The integration notes (Release 2.0) say what a top keeps and swaps,
the Liberty moves, the spare-cell map and the decap. To rebuild it, check out
7182fcd (or 5c5558a) and run `make signoff`, or run `make final` on main:
the layout is `build/flow/6_final.*`, and `signoff/wpq.toml` signs it off.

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

Every figure below comes from run 033, release 2.1: a clean checkout of
260ab91 with `build/` empty, `make signoff SIGNOFF_FLAGS=--record`, which
rebuilt release 2.0's layout from synthesis, checked its digest, made the ECO
and ran the whole sign-off of `signoff/wpq_eco.toml` with the project's steps
on the shipped layout, and from run 034, its release run. Release 2.0's
figures (run 030) are beside them in `runs/033-release-2.1-signoff.rst`.

| Target | Limit | Measured (run 033) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen and goals among them; 4 not applicable (antenna, rebuilt, levels, and record, since this run wrote it) | `make signoff` | met |
| Release bars | nothing open | SIGNOFF PASS, 31 checks passed, record within 2% (24 of 24 figures), release mark; not applicable: antenna, rebuilt, levels | `signoff run --release` (run 034) | met |
| `make signoff` on its own | exit 0 | exit 0, every project step passed, 108 minutes with the base rebuilt | `make signoff` | met |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, pin order, outline and clock trees kept; the top layers held | 0 added, 0 removed, 0 moved, 0 resized; 82 nets rerouted; base layers, pins, pin order, outline and `ck_core`'s tree unchanged (the one spare flop that joins `ck_apb`'s tree excepted); V7, M8, V8, M9, V9 and Pad unchanged | sign-off, frozen and goals | met |
| Function of release 2.1 on spares alone | every gate a spare | 37 spares in 10 clusters: 1 flop, 11 inverters, 10 NAND2, 6 NOR2, 4 OAI21, 3 AOI21, 2 BUFx4 | `build/eco/spare_map.rpt` | met |
| Interface of release 1.1 | outline, ports, pin shapes and order kept | LEF equal to release 1.1's in size, 1,425 signal pins with their shapes and order, and obstructions | `make compare-views` | met |
| Constraints | release 2.0's and one crossing bound | the views' SDC equal to release 2.0's by kind of object but for the bound and its hold exception in FAST and SLOW | `make compare-sdc` | met |
| Outline | 43,000 um² | 42,967 um² (163.89 x 262.17 um) | sign-off, goals | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more | +33.5 / +160.3 / +617.2 ps (release 2.0: +33.5 / +160.8 / +617.4) | sign-off, slack | met |
| Setup at TT / FF, FAST | slack 0 or more | +188.0 / +240.2 ps | sign-off, slack | met |
| Hold, every mode, SS / TT / FF | slack 0 or more | +34.8 / +8.6 / +10.9 ps (worst mode) | sign-off, slack | met |
| Hold cells against release 1.0's 6,449 (520 um²) | at most 4,300 cells and 347 um² | 1,575 cells, 127.3 um², as release 2.0: 196 on scan links, 1,081 after inputs, 162 before outputs, 0 at SRAM inputs, 136 between registers | `make cell-kinds` | met |
| Spare cells | about 2% of the standard cells, every cell within about 20 um of each function | 1,309 in 77 clusters, every function within 14.61 um; with release 2.1's 37 taken out, 27.05 to 34.00 um for five functions near the APB registers (what the next change has left there) and 14.61 um or less elsewhere | `make check-spare-reach` | met for the base; listed for the next change |
| Decap | the specification's 62 pF, kept out of the netlists | 21,138 cells, 62.0 pF at TT, 3,957 um² | final stage, `make cell-kinds` | met |
| ck_core skew, each functional mode | 80 ps | 49.9 ps SS, 50.0 TT, 51.9 FF | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 345.2 / 345.3 ps at SS | `make clock-report` | met |
| `ck_core_out` with OCV, in its window | SS 145–175, TT 108–135, FF 80–107 ps | 149.9–173.5, 110.0–126.9, 87.9–101.0 ps; with one corner loaded a session 149.8–173.7, 109.9–127.1, 87.9–101.1 ps (each as release 2.0) | `make clock-report`, `make forwarded-clock` | met |
| Minimum pulse width at the mux output, high / low | above the driven cells' need | FAST 493.8 / 481.9, SLOW 618.9 / 605.2, SHIFT 4,989.9 / 4,974.4 ps at SS (table below) | `make clock-report` | met |
| Liberty models against flat timing, FAST / SLOW / SHIFT at SS, TT and FF | the main arcs compared per mode and corner | all nine: checks within 5.5 ps (the models' hold of the `fe_*` group above flat timing's), delays within 0.9 ps with the block's derate on the model | `make liberty-compare` | met |
| Standard-cell power at full load | no higher than release 1.1's 30.245 mW | 29.288 mW (88.17 mW with the macros; release 2.0: 29.286 mW) | sign-off, power; `make idle-power` | met |
| Idle standard-cell power | 15% of full load | 2.39% (0.701 of 29.288 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.65% (13,443 of 13,627, spare flops left out) | shares check on the routed DEF | met |
| SLVT share of instances | 28% | 2.60% (1,555 of 59,737, spares left out) | shares check on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VDD 7.24 mV, VSS 9.30 mV (1.03% and 1.33% of sign-off's 0.70 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode, from `pf_req` or from CONTROL | 600 cycles | 546 FAST, 546 SLOW, 547 with reads, from either | bench (`flush_cycles`, `soft_flush_cycles`) | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload, a flush and with a source stopped | no write lost, duplicated or reordered | none lost, duplicated or reordered; the planted unsynchronized enable is caught | bench, rate_switch run; sign-off, faults | met |
| Outputs in reset | no valid, acknowledgment or request while its reset is low, and none unknown | none, in every run; four-state check 27 outputs known in all five scenarios (the fifth starts `ck_apb` after `rst_core_n`) on the RTL and on the routed netlist; its twin without the pick's fix fails all five, and the request without its reset gate fails the fifth | bench monitor, `make check-reset-x`, `make check-reset-x-routed` | met |
| Size | the limits' 96,000 cells, 1.5 times at most | 52,873 cells at synthesis of release 2.1's RTL, 61,046 standard cells routed | sign-off, size; `make cell-kinds` | met |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes against the resynthesis of release 2.1's RTL (equiv) and against that RTL (rtl) | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | routed netlist passes; the spare flop of CONTROL is no scan flop and stays out of the chains | `make check-scan-shift-routed` | met |

Minimum pulse width, shortest high and low phase with OCV at the mux output
(`u_clock_mux.u_output_gate/Y`), against the largest minimum pulse width that
a cell on the clock needs in that scene (run 033; the SRAM views state no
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

* The change remakes 13 masks, M1 to M7 and V1 to V6. The 82 nets that it
  touches are routed whole again, and some of them, the power-fail request's
  path among them, ran on M5 to M7. Stages that kept those nets' old wiring
  and added branches would leave M5 to M7 as they are; they do not exist yet.
* The change took every inverter, NAND2, NOR2, AOI21 and OAI21 of the
  clusters next to the APB registers. With its 37 spares taken out, the
  farthest cell there is 27 to 34 um from an unused spare of those
  functions, over the 20 um that the spare plan gives; everywhere else, and
  for every other function, the reach is 14.61 um or less (`make
  check-spare-reach`, integration notes, Release 2.1).
* PF_DONE after a software flush says that the DRAM scheduler has taken
  every line, not written it. The warm-reset sequence drains the scheduler
  by its own status first, and no bench run can check that step, since the
  bench's DRAM model holds nothing (design review, G1).
* No mutant of sign-off's draw falls in the new CONTROL logic; the new tests
  were seen to fail on release 2.0's RTL instead. The four mutants that
  survive are release 2.0's, and a second draw (seed 2) of the ECO's
  configuration falls under the bar (83.3% and 70%, survivors in logic that
  the ECO leaves alone).
* The margins stay thin where the interface fixes them: insertion 345.3 of
  350 ps, `ck_core_out` within 1.5 ps of 175 ps at SS, and hold under 10 ps
  at TT. `ck_core_out` meets its window with the BUFx4 driver that the
  constraints put on `ck_a` and `ck_b` (integration notes, Clocks).
* FAST's worst path runs from `fe_rd_valid` through three hold cells of 197
  ps; the setup margins of release 2.0's repairs keep it positive.
* The chains laid again by leaf differ in length (847 to 952 flops on the
  core clock), and each ends on a flop fed from ports alone (specification,
  Known weaknesses).
* Decap is sized by a rule on the switched charge; the static IR check does
  not see it, its leakage is in no power figure, and no dynamic drop
  analysis was run.
* Not applicable in the sign-off runs: antenna (ASAP7 has no antenna rules),
  rebuilt and levels (nothing of the kind is listed).
* A sequential stream can stall intake once for 2 cycles near the high
  watermark, the path from `rst_apb_n` to the APB outputs is not timed, the
  flow's own timer drops the output loads, and the proof of the clock mux
  assumes a select that holds for 5 edges (specification, Known weaknesses
  and Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools notes), the one-access assertion covers the line-store macros
  only, and the flow times six of the nine mode and corner scenes.

CI (`make ci`) passed 10 of 10 in a clean clone of 260ab91 with an empty
home folder, in 14 minutes (all steps in 850 s), and again on 2298f3a in 16
minutes (946 s) beside the release run (034). Later commits change only
documents and records.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules, coverage and mutants under sign-off's configuration
of release 2.1 (`rtl/` and `tb/` with the patches of `eco/release-2.1`, the
function that ships), the formal proof of the clock mux, synthesis and the
layout flow of the base through placement with the spare cells and its own
checks (the layout that ships is made on it), and then, side by side,
the equivalence proof of the placed netlist, the early sign-off on the placed
layout, the floorplan check and the project's scan, four-state reset and
share checks, each with its planted faults. The four-state check runs on
release 2.1's RTL there, in five scenarios, with the drain pick's fix and the
flush request's reset gate each taken out as planted cases. It ends
with a line `N passed, N failed`. A step that signoff/pending lists under its
own name counts as a listed miss.

CI never builds a routed layout, so it leaves to `make signoff` the base's
layout and its digest, the ECO, the whole sign-off of release 2.1 and the
checks of what ships: the four-state check on the routed netlist with its
synthesized twin, scan shift and shares on the routed layout, spare reach
with the used spares taken out, the clock report, forwarded clock, idle
power, the views of both layouts, the LEF's comparison with release 1.1's,
the SDC and Liberty comparisons with release 2.0's, constraint table, Liberty
against flat timing, picture, cell count, worst paths and the ECO stages'
planted faults.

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
| `make eco-rtl` | copies of `rtl/`, `tb/` and `constraints/` in `build/eco` with the patches of `eco/release-2.1` |
| `make eco-layout`, `make eco-gds` | release 2.1: the base's digest checked, the patch proved and mapped onto spare cells (`build/eco/spare_map.rpt`), its nets routed and spliced into the base in `build/eco` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` of release 2.1 |
| `make early` | `signoff run --early` of the base on its placed layout |
| `make proof-clock-mux` | formal proof of the clock mux under its relaxed first-stage timing |
| `make signoff` | the whole sign-off on the shipped layout, with the project's steps that read only the layout beside it, then the clock report, idle power and worst paths (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report` | skew, insertion, `ck_core_out` and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make views`, `make views-base` | hand-off views of release 2.1 in `build/views` and of the base in `build/views_base`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make compare-sdc`, `make compare-liberty-base` | the release's SDC by kind of object and Liberty against the base's |
| `make check-constraint-table` | the constraint tables against the views' SDC |
| `make liberty-compare` | the Liberty models' main arcs against flat timing |
| `make forwarded-clock` | `ck_core_out` against its window, one corner loaded in each session |
| `make picture`, `make cell-kinds`, `make worst-paths` | the layout picture, the routed cells by kind, the worst paths of sign-off's reports |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout `make signoff` takes about
108 minutes on 6 threads (run 033): synthesis and the base layout about 19,
the ECO's patch with its three proof rounds about 10 and its layout 2, the
whole sign-off about 62 with the layout's steps beside it, and the steps
after it about 15.

## Tools

The project needs the `signoff` command (the sign-off, configured in
`signoff/wpq_eco.toml` for release 2.1 and `signoff/wpq.toml` for its base), Verilator, Yosys with SymbiYosys and ABC, OpenROAD with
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
| `eco/` | the ECO stages' make include, release 2.1's patches and design file, and release 1.1's patches |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification, ports and registers, timing constraints, design review, floorplan, spare cells, Murphi models, project checks and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
