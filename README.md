# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request stops intake and
drains the whole queue. The block is one flat level, `wpq`, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and 51,609 cells at
synthesis. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b, 1.25 ns)
and SHIFT (scan).

<img src="doc/images/wpq_placed.png" width="240" alt="placed layout">

The picture is the placed layout (run 003): the tag macro and the four half-0
line-store macros in the west column, the byte-valid macro and the four half-1
macros in the east column, all pins facing the spine between them.

**The design is not signed off.** RTL freeze has not been declared.

## Targets and results

Each figure names the run or commit that made it. The runs are in `runs/`.
The RTL is at d6499d1 for every figure below. Run 011 is the latest routed
layout (flow at e96b09d); its sign-off covered slack, clocks, electrical and
routing only. Run 007 is the one whole sign-off run, on an earlier layout.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS with OCV, FAST / SLOW | slack 0 or more | +15 / +151 ps | run 011, sign-off's slack group | met |
| Hold at SS, TT and FF, every mode | slack 0 or more | +6.9 ps worst (TT) | run 011, sign-off's slack group | met |
| Placed setup in FAST at SS, ideal clocks | about -50 ps | -36 ps | `make place` at d6499d1 | met |
| ck_core skew, each functional mode | 80 ps | 61.7 ps SS, 55.6 TT, 52.6 FF | `make clock-report`, run 011 | met |
| Insertion from ck_a and ck_b | 350 ps | 335 / 334 ps at SS | `make clock-report`, run 011 | met, 15 ps to spare |
| Minimum pulse width at the mux output | reported in every mode | 482 ps in FAST, 606 ps in SLOW, about 4,975 ps in SHIFT, at SS | `make clock-report`, run 011 | reported |
| Idle standard-cell power | 15% of full load | not measured | | open |
| Flops behind clock gates | 90% | 98.66% | `make checks` at d6499d1 | met |
| SLVT share of instances | 28% | 3.25% placed | `make checks` at d6499d1 | met |
| Static IR drop per rail | 2.5% | not measured | | open |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode | 600 cycles | 546 FAST, 546 SLOW, 547 with reads and a write cut by the flush | bench | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload | no write lost, duplicated or reordered | passes | bench, rate_switch run | met |
| Size | 48,000 planned, 96,000 ceiling | 51,609 cells at synthesis | run 007 | noted, 7.5% over the plan |
| Coverage | 90% of lines and branches | 100% lines, 99.75% branches | run 007 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 70% | run 007 | met |
| Equivalence of the placed netlist | proved | equivalent | `make eqcheck` at d6499d1 | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | run 007 | met |
| Whole sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed | run 007 | open |

The whole run (run 007, RTL d6499d1) failed on gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics, all because 238 port buffers
carry the same name as their nets, so the routed netlist cannot be read, and
on 33 slews of the scan enable's buffer tree. Run 011 names the port buffers'
nets apart and passes the slew limits, but no whole run has confirmed it yet.
`signoff/pending` lists each miss
with its figure, and `runs/007-first-whole-signoff.rst` has the report lines.
Until the netlist can be read, power, static IR drop and the idle-power ratio
are not measured.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules and mutants under sign-off, synthesis and the layout
flow through global placement with its own checks, the equivalence proof of the
placed netlist, the early sign-off on the placed layout, and the floorplan
check with its planted faults. It ends with a line `N passed, N failed`. A step
that signoff/pending lists under its own name counts as a listed miss.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins, scan, placement into `build/flow/3_place.def` |
| `make eqcheck` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | clock tree, routing, ECO, final layout and GDS |
| `make clock-report` | skew, insertion and pulse widths of the clock tree |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make early` | `signoff run --early` on the placed layout |
| `make signoff` | the whole sign-off on the final layout |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files.

## Tools

The project needs the `signoff` command (the sign-off, configured in
`signoff/wpq.toml`), Verilator, Yosys, OpenROAD and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, place and route,
simulation and equivalence run on the team's tools, which `tools/README.rst`
lists with their versions and the step that each runs. `make model` also needs
Debian's `rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | constraints of FAST, SLOW and SHIFT |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification (`spec.rst`), ports and registers (`interface.rst`), the design review, the floorplan, the models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
