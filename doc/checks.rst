Project checks beside sign-off
==============================

The sign-off command does not shift the scan chains, does not look for unknown
outputs after reset, and does not measure the SLVT share, the share of flops
behind clock gates or the idle power. We cover these with four short checks of
our own. Each
has a twin that plants a fault and passes only if the check fails on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Planted faults (``make checks-fail``)
   * - ``make check-scan-shift``
     - scan shift through all 16 chains of the placed netlist
     - ``check-scan-shift-fails``: two SI nets exchanged
   * - ``make check-scan-shift-routed``
     - the same on the routed netlist, chains traced in it
     - the same case, with traced lengths
   * - ``make check-reset-x``
     - no control output unknown after reset, four-state RTL simulation
     - ``check-reset-x-fails``: the ``pslverr`` flop without its reset
   * - ``make check-shares``
     - SLVT share, flops behind a clock gate, utilization
     - ``check-shares-fails``: limits just past the figures, gates bypassed
   * - ``make idle-power``
     - idle standard-cell power against full load
     - ``check-idle-power-fails``: six planted reports

``make checks`` runs the three checks on the placed design and RTL, and
``make checks-fail`` their twins and the idle-power check's planted cases.
``make check-scan-shift-routed`` and ``make idle-power`` stand apart, because
they need the routed netlist, and ``make signoff`` runs them after the
sign-off. The targets come from tools/checks.mk. None of them starts the layout flow: a
missing netlist, DEF or chain report fails the check, so ``make place`` has to
run first. The scan and shares checks work on a copy of the placed files in
``build/checks/placed``, so that a new placement can't change them during a
run. A simulator that exits with an error or runs into its time-out, a line of
the chain report that doesn't parse, or a bench whose last line is not its
PASS line all count as a failure.

Scan shift
----------

scripts/scan_shift.sh reads the chain lengths from ``scan_chains.rpt`` (or,
given ``trace``, from scripts/scan_trace.py) and simulates
``build/flow/3_place.v`` in Icarus with the bench
scripts/scan_shift_tb.sv. ``scan_mode`` and ``scan_en`` are held high, both
resets released, and ``ck_shift`` and ``ck_apb`` run together at 10 ns as the
tester drives them. Every chain gets its own pseudo-random sequence at
``scan_in``, and the bench shifts the longest chain's length plus 256 edges.

A chain of length L must show each input bit at ``scan_out`` exactly L edges
later. Each SDFH flop stores its input inverted at QN, so the bit comes out
inverted when L is odd. Every flop starts unknown, so the output must also stay
X for the first L - 1 edges. A chain that is shorter than its report shows a
known value too early, and one that is longer or cut shows mismatches.

The routed netlist has no chain report of its own, so there the lengths are
traced from each ``scan_in`` through SI pins, buffers and inverters to the AND
gate in front of its ``scan_out``. The trace fails if a net reaches two SI
pins, a chain ends at another chain's port, or any scan flop is left on no
chain. On the placed netlist the traced lengths equal the report's.

The cell models are written at run time by scripts/scan_cells.sh from the
kit's typical Liberty files (read in place, never copied). Their flops update
with nonblocking assignments, so a flop behind a clock gate samples its data
before any flop on the ungated branch changes, although this placed netlist
has no clock tree yet. The clock gate has no function in Liberty, so its model
(a latch open while CLK is low, ANDed with CLK) is written by the same script.
The kit's own Verilog models update their flops in the active region, and
would race with flops behind the gates at zero delay.

Result of the check at commit 2366d2c on the placed netlist of the RTL at
d6499d1 (``3_place.v`` SHA-256 77db0291, ``scan_chains.rpt`` ad3ca169):

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Output
     - Mismatches
     - Known before length
   * - 0, 2, 4, 7, 9, 11, 13
     - 898
     - as shifted in
     - 0
     - 0
   * - 1, 3, 5, 8, 10, 12, 14, 15
     - 899
     - inverted
     - 0
     - 0
   * - 6 (``ck_apb``)
     - 119
     - inverted
     - 0
     - 0

The run took 1,155 shift edges and about 3 minutes on one thread. The
placement of the frozen RTL (acf0d76) has the same chain lengths and passed
too (runs 013 and 015). An earlier
placement of the same day, with chains of 843 and 844 flops, also passed. In
the planted case (tests/cases/scan_faults/swap_si.txt) chain 3 gave 136
mismatches and a known output 150 edges early, and the check failed as it
must. With traced lengths the same netlist fails in the trace, because the 150
flops cut off the chain are on no chain.

Up to run 011 the port buffers' nets had the names of the buffers, which
Icarus refuses, and ``make check-scan-shift-routed`` failed on the routed
netlist. The flow names those nets apart since then. On the routed netlist of
the RTL at acf0d76 (run 013) the traced chains of 898 and 899 flops and the
``ck_apb`` chain of 119 all shifted with no mismatch in 1,155 edges, in about
5 minutes, so the clock tree and the hold buffers in the chains shift
correctly at zero delay.

The check shifts only. It does no capture, no ATPG and no timing (hold in
shift is sign-off's SHIFT mode). The macros and the flops that stay off the
chains (clock mux, reset synchronizers, rate flop, presence counters) are not
exercised.

Four-state reset
----------------

The bench scripts/reset_x_tb.sv drives the RTL top in the team's simulator
(tools/reset_x.sh), in four states, with the kit's Verilog models for the
cells that the RTL instantiates and our own SRAM models. Every register starts
unknown. Both resets start unknown and fall at 1.1 ns, so that every
asynchronous clear sees its edge, with ``ck_a`` (1.0 ns), ``ck_b`` (1.25 ns)
and ``ck_apb`` (10 ns) running, ``scan_mode`` and every other input at 0. Both
are released at 100.3 ns, off any clock edge. From 50 ns after the release
until 650 ns every control output is sampled every 0.37 ns: ``fe_wr_ready``,
``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid``,
``dr_last``, ``dr_urgent``, ``apb_pready``, ``apb_pslverr``, ``pf_done``,
``ck_core_out`` and the 16 bits of ``scan_out``. A single X or Z fails the
check.

At commit 3ee57d5 on the RTL of d6499d1, all 27 outputs were known in all
1,352 samples. The run took under a second. ``fe_ack_valid``,
``fe_rsp_valid`` and ``dr_urgent`` were X until 103.3 ns, 3 ns after the
release. While both resets are low the clock mux stops ``ck_core``, and the
core's flops reset synchronously, so these outputs keep their power-up value
through the whole reset. In silicon they can be high then. The check does not
judge that window.

The planted case (tests/cases/reset_faults/apb_pslverr_no_reset.patch, applied
to a copy of the RTL under ``build/checks``) takes the reset off the
``pslverr`` flop of the APB registers. ``apb_pslverr`` then stayed X in every
sample and the check failed.

The check covers one sequence: both resets together, with idle inputs. Each
reset alone and reset in mid-traffic are left to the testbench. RTL in four
states can also hide an X, because an ``if`` on X takes its else branch, so a
run on the netlist would be stricter.

Shares
------

scripts/shares.tcl reads a DEF with the kit's LEFs in OpenROAD. Fill and decap
cells (LEF class CORE SPACER) count nowhere.

* SLVT share: standard cells whose master ends in ``_SL``, over all standard
  cells except taps and macros. Limit 28%.
* Gated flops: from each flop's CLK pin the net is traced back through
  buffers and inverters. The flop counts as gated when the trace ends at a
  clock gate's output (root gates feed leaf gates, so either counts). Limit 90%.
* Utilization: cells, taps and macros over the core area. This is reported and
  not judged here, since the floorplan check holds it to 70%.

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT
     - Flops behind a gate
     - Utilization
   * - placed, RTL d6499d1 (``3_place.def`` 4fdbdf86), check 6aa9c23
     - 1,854 of 57,070, 3.25%
     - 13,443 of 13,626, 98.66%
     - 59.77%
   * - routed, an earlier netlist (``6_final.def`` 6ac01ce9), check 6aa9c23
     - 1,857 of 63,065, 2.94%
     - 12,623 of 12,801, 98.61%
     - 60.69%
   * - placed, RTL acf0d76, run 013
     - 2,692 of 57,076, 4.72%
     - 13,443 of 13,627, 98.65%
     - 59.80%
   * - routed, RTL acf0d76, run 015
     - 723 of 66,810, 1.08%
     - 13,443 of 13,627, 98.65%
     - 62.28%

Of the 183 ungated flops of the placed layout, 103 hang straight on
``ck_apb``, 10 each on ``ck_a`` and ``ck_b`` (the clock mux, its reset
synchronizers and the presence counters), and 60 on the mux output. The placed check takes about 3 s, the routed one
10 s.

The planted cases failed as they must: an SLVT limit of 3.0% and a gating
limit of 99.0% (tests/cases/share_faults/limits.txt), and a copy of the placed
layout in which the first 330 clock gates by name are bypassed, which moves
1,504 flops to the mux output and gives 87.62%
(tests/cases/share_faults/bypass_gates.tcl).

A flop counts as gated by structure alone. Whether its gate is off when the
queue is idle is a matter for the idle-power measurement.

Idle power
----------

The specification asks that the slice's standard cells draw no more than 15%
of their full-load power while the queue holds data and no traffic moves. We
measure both from one run of the bench's sustained workload: 1,300 sequential
full-line writes offered at the front end's full rate, drained by the
watermarks, after which the queue holds exactly LOW_WATERMARK lines (160) and
every port stands still. The run prints two windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Span
     - Configuration
   * - full load, ``load_start_ns`` to ``load_end_ns``
     - 1,000 lines in and out at two cycles a line, 2,000 ns
     - ``signoff/wpq.toml``
   * - idle, ``idle_start_ns`` to ``idle_end_ns``
     - 500 ns with 160 lines held, no write, read, drain or APB transfer
     - ``signoff/wpq_idle.toml``

The bench fails the run if a drain beat falls in the idle window or if
OCCUPANCY does not read 160 after it. Sign-off's power check runs the workload
on the final netlist, takes the activity of every pin in its window, and
computes power with the routed parasitics in FAST at TT. The whole sign-off
does this for the full-load window. ``make idle-power`` runs the same check
alone with ``signoff/wpq_idle.toml``, which differs only in its name and its
window, and scripts/idle_power.py then divides the two standard-cell powers. A
cell power is the check's total less its macro and pad power, since the
configuration charges every macro a fixed 3 mW on top of its own view.

The script fails when a report is missing or unreadable, when either power
check did not pass, when a figure is missing, when the window is empty, when
the two runs read different versions of any common input (the DEF among
them), or when the idle report is not a run of the idle configuration. Each of
these is planted once in tests/cases/idle_power_faults and caught by
``make check-idle-power-fails``, which also passes a good pair.

Result on the routed layout of run 015, with the activity of 100% of its
284,412 pins in both windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Total
     - Macros
     - Standard cells
     - Clock, sequential, combinational
   * - full load, 518.7 to 2,518.7 ns
     - 89.60 mW
     - 58.87 mW
     - 30.73 mW
     - 9.10, 8.38, 13.26 mW
   * - idle, 2,858.7 to 3,358.7 ns
     - 58.87 mW
     - 58.19 mW
     - 0.678 mW
     - 0.53, 0.12, 0.03 mW

Idle standard-cell power is 0.678 of 30.73 mW, 2.21% against the 15% limit.
It is this low because 13,443 of the 13,627 flops (98.65%, shares check on the
routed DEF of run 015) sit behind a clock gate, and with no traffic every
region's gate stays closed. What is left is the trunk, the gates' own clock
pins, the 184 ungated flops and leakage. The idle run of the power check took
13 minutes beside the whole sign-off, and the division was run again on the
two reports of run 015 with the same result.

The figures rest on three things. The macros' power is only what their
typical-only views state plus the 3 mW each, so the totals and the macro
column are estimates. The ratio itself takes the macros out, and they reach it
only through the load of their clock pins on the ungated macro branch. The
activity comes from a simulation without cell delays, so glitch power is left
out of both windows. Power is computed at TT, as sign-off times it, and not at
SS or FF.
