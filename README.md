# Reuss-WPQ

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller,
one per subchannel. It takes posted 64-byte writes from the controller front end,
acknowledges each one as durable once it is stored, merges later writes into
lines it holds, forwards held bytes to front-end reads and drains lines to the
DRAM scheduler over a credited port. A power-fail request stops intake and
drains the whole queue. The block is one flat level, `wpq`, in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros and 66,810 cells in the
routed layout. It runs in three modes: FAST (ck_a, 1.0 ns), SLOW (ck_b, 1.25 ns)
and SHIFT (scan).

<img src="doc/images/wpq_placed.png" width="240" alt="placed layout">

The picture is the placed layout (run 003): the tag macro and the four half-0
line-store macros in the west column, the byte-valid macro and the four half-1
macros in the east column, all pins facing the spine between them.

The RTL is frozen at commit acf0d76. The whole sign-off passes in all three
modes on the routed layout of that RTL (run 015, SIGNOFF PASS), and so do the
project's own checks of the same layout. `signoff/pending` has no open item.

## Targets and results

Every figure below comes from run 015: the RTL at acf0d76, the flow at
b2353a6, built by `make gds` from synthesis, and the whole `signoff run` on
that layout. The flow at 525cf13 rebuilds that layout byte for byte. The runs
are in `runs/`.

| Target | Limit | Measured (run 015) | Source | State |
|---|---|---|---|---|
| Whole sign-off, all three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | `signoff run signoff/wpq.toml --record` | met |
| Setup at SS with OCV, FAST / SLOW / SHIFT | slack 0 or more | +27 / +59 / +605 ps | sign-off, slack | met |
| Hold at SS, TT and FF, every mode | slack 0 or more | +15.8 ps worst (FF), +20 ps at TT, +44 ps at SS | sign-off, slack | met |
| ck_core skew, each functional mode | 80 ps | 54.3 ps SS, 50.4 TT, 51.5 FF | `make clock-report` | met |
| Insertion from ck_a and ck_b | 350 ps | 343.3 / 343.5 ps at SS | `make clock-report` | met |
| Minimum pulse width at the mux output | reported in every mode | 482.0 ps FAST, 605.3 ps SLOW, 4,974.6 ps SHIFT, at SS | `make clock-report` | reported |
| Idle standard-cell power | 15% of full load | 2.21% (0.678 of 30.73 mW) | `make idle-power` | met |
| Flops behind clock gates | 90% | 98.65% (13,443 of 13,627) | `make check-shares` on the routed DEF | met |
| SLVT share of instances | 28% | 1.08% | `make check-shares` on the routed DEF | met |
| Static IR drop per rail, 3 mW per macro | 2.5% | VSS 7.94 mV, VDD 5.53 mV (1.13% and 0.79% of sign-off's 0.70 V, 1.26% and 0.88% of 0.63 V) | sign-off, ir | met |
| Durable acknowledgment | 6 cycles | 6 | bench, latency run | met |
| Flush of a full queue, either mode | 600 cycles | 546 FAST, 546 SLOW, 547 with reads and a write cut by the flush | bench | met |
| Intake at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Drain at full load | 2.0 cycles per line | 2.00 | bench, workload run | met |
| Rate switch during the workload | no write lost, duplicated or reordered | passes | bench, rate_switch run | met |
| Size | 48,000 planned, 96,000 ceiling | 51,066 cells at synthesis (50,908 without buffers and ties), 66,810 routed | sign-off, size | noted, over the plan |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, coverage | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% | sign-off, mutants | met |
| Equivalence of the routed netlist | proved | passes | sign-off, equiv and rtl | met |
| DRC and LVS | no marker beyond a stock block's | pass, pass | sign-off, drc and lvs | met |
| Scan shift through all 16 chains | no mismatch | placed and routed netlists pass | `make checks`, `make check-scan-shift-routed` | met |
| No control output unknown after reset | four-state simulation | 27 outputs known | `make check-reset-x` | met |

Figures on paths and power through the SRAM macros are estimates, because their
timing views are typical only and their power is what Liberty and the 3 mW per
macro give.

Nothing is open against the targets. These limits of the result are known and
written down in the documents:

* Not applicable in the sign-off run: antenna (ASAP7 has no antenna rules),
  frozen, rebuilt, levels and faults (nothing of the kind is listed), and
  record, since the run wrote `runs/signoff.csv` for later runs to compare.
* `ck_core_out` arrives at 170.1 ps at SS, inside the 145 to 175 ps window,
  but its spread with on-chip variation (158 to 182 ps) reaches past it
  (specification, Clocks and modes).
* `fe_ack_valid`, `fe_rsp_valid` and `dr_urgent` are unknown while both resets
  are low, and a sequential stream can stall intake once for 2 cycles near the
  high watermark (specification, Known weaknesses).
* Four mutants survive: two that no functional run can see or that only add
  unused reads, and two whose behaviour the specification leaves free
  (specification, Testbench).
* The equivalence proof cuts the clock net behind the mux output gate to
  finish (tools/README.rst), the one-access assertion covers the line-store
  macros only, and the flow times six of the nine mode and corner scenes.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
testbench, design rules, coverage and mutants under sign-off, synthesis and
the layout flow through global placement with its own checks, the equivalence
proof of the placed netlist, the early sign-off on the placed layout, the
floorplan check with its planted faults, and the project's scan, reset and
share checks with the planted faults of every project check. It ends with a line `N passed, N failed`. A
step that signoff/pending lists under its own name counts as a listed miss.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/wpq.v` |
| `make place` | floorplan, power grid, pins, scan, placement into `build/flow/3_place.def` |
| `make eqcheck` | proves the placed netlist equal to the RTL |
| `make cts route eco final gds` | clock tree, routing, insertion stage, ECO, final layout and GDS |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner |
| `make clock-report` | skew, insertion and pulse widths of the clock tree |
| `make idle-power` | idle standard-cell power against full load, after `make signoff`'s run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed layout |
| `make signoff` | the whole sign-off on the final layout, then the project's checks, the clock report, idle power and the views |
| `make model` | the Murphi models, outside CI |

`build/` is a working folder and is never committed. Every result is rebuilt
from the committed files. From a clean checkout `make gds` takes about 15
minutes on 6 threads and the whole sign-off about an hour.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, insertion, ECO and view scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `doc/` | the specification (`spec.rst`), ports and registers (`interface.rst`), the design review, the floorplan, the models, the project's checks and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
