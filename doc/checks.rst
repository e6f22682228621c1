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
     - no control output unknown from a reset's assertion on, and the outputs
       that a reset holds low at 0, four-state simulation of ``rtl/``
       (``RESET_X_RTL`` names another folder)
       from power-up with the resets together and one after the other, with
       traffic from the first cycle after each release, in FAST and SLOW, and
       with ``ck_apb`` starting only after ``rst_core_n`` or both resets are
       released
     - ``check-reset-x-fails``: the drain pick without its reset fix, the
       ``pslverr`` flop without its reset, the RTL top of acf0d76, and the
       software flush request and ``pf_done`` each without the APB domain's
       synchronized reset
   * - ``make check-reset-x-routed``
     - the same on the release's routed netlist (``RESET_X_NETLIST``, by
       default ``$(RELEASE_DIR)/6_final.v``)
     - ``check-reset-x-routed-fails``: ``rtl/`` with the drain pick's fix taken
       out, synthesized as the flow's netlist is
   * - ``make check-shares``
     - SLVT share, flops behind a clock gate, utilization
     - ``check-shares-fails``: limits just past the figures, gates bypassed
   * - ``make check-shares-routed``
     - the same on the shipped layout
     - ``check-shares-routed-fails``: the same cases
   * - ``make eco-layout``
     - for a later ECO: the base layout against the released DEF digest, and
       the ECO's layout against the base outside the changed nets, cells and
       fill
     - ``check-eco-fails``: a base cell moved by a site, a wire of a held net
       moved, a changed net left without wiring (run in releases 1.1 and 2.1;
       the builds since release 3.0 do not include the ECO stages)
   * - ``make check-spare-reach``
     - the largest distance from any standard cell to a spare of each
       function, against 20 um; on an ECO's layout also without the spares
       that the ECO used, as what the next change has left
     - ``check-spare-reach-fails``: the cluster whose loss leaves the widest
       gap taken out, the limit not given, a used spare that the layout
       lacks; a list of used spares that takes a cluster's flop must pass
       and report the miss
   * - ``make idle-power``
     - idle standard-cell power against full load
     - ``check-idle-power-fails``: six planted reports
   * - ``make proof-clock-mux``
     - formal proof of the clock mux under the relaxed timing of its first
       enable stages (the timing constraints' document)
     - ``proof-clock-mux-fails``: interlock tied high, second stage bypassed
   * - ``make check-constraint-table``
     - every exception and clock command of the views' SDC has a row in the
       constraint tables, and every row a command
     - ``check-constraint-table-fails``: four planted SDC commands, two stale
       rows
   * - ``make liberty-compare``
     - each Liberty model's main arcs against flat timing, per mode and corner
     - ``liberty-compare-fails``: the SLOW model in place of the FAST one
   * - ``make forwarded-clock``
     - ``ck_core_out`` inside its window in FAST and SLOW at SS, TT and FF,
       each timed in a session with one corner's libraries alone
     - ``forwarded-clock-fails``: FAST at TT timed with the SS libraries
   * - ``make compare-views``
     - the shipped LEF against release 1.1's, committed in
       ``views/release-1.1``: size, pins, pin shapes, signal pin order and
       obstructions
     - ``compare-views-fails``: one pin moved by 8 nm and two signal pins
       exchanged must fail, the supply pins exchanged must pass
   * - ``make compare-sdc``
     - for a release made as an ECO, the SDC of each mode against the base's
       views, constraint by constraint with layout objects by kind; only the
       release's declared changes may differ (not defined for releases 3.0
       to 5.0, which have no base)
     - ``compare-sdc-fails``: a crossing bound planted in the constraints
       must pass with its declared changes and fail without its bound,
       layout names moved must pass, APB budgets referred to a ``ck_core``
       register and one input delay changed must fail
   * - ``make compare-liberty-base``
     - for a release made as an ECO, the nine Liberty models against the
       base's, moved arcs listed (not defined for releases 3.0 to 5.0)
     - none; a missing arc, pin or file fails
   * - ``make compare-liberty-release-1.1``
     - the SDC, as ``compare-sdc`` compares them, and the nine Liberty models
       against release 1.1's views, moved arcs listed (outside ``make
       signoff``)
     - none; a missing arc, pin or file fails
   * - ``make cell-kinds``
     - every routed instance counted into exactly one kind, hold cells by
       class, spares and decap apart
     - ``cell-kinds-fails``: a hold cell renamed, a logic cell given a hold
       name
   * - ``make worst-paths``
     - the worst setup path per mode at SS and hold path at FF from
       sign-off's reports
     - ``worst-paths-fails``: SHIFT missing, FAST at FF missing

``make checks`` runs the three checks on the placed design and RTL, and
``make checks-fail`` their twins and the idle-power check's planted cases. CI
also runs the proof of the clock mux and its planted faults. The checks of
the views, the cell count and the worst paths need the signed-off layout and
sign-off's reports, so ``make signoff`` runs them with their planted cases
after the sign-off.
``make check-scan-shift-routed``, ``make check-reset-x-routed``, ``make
check-shares-routed`` and ``make idle-power`` stand apart, because they need
the shipped layout, and ``make signoff`` runs them after the sign-off. CI runs
the four-state check of the RTL and its planted cases, and leaves the check of
the routed netlist and its synthesized twin to ``make signoff``, because CI
never has a routed database. The targets come from tools/checks.mk. None of them starts the layout flow: a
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
gate in front of its ``scan_out`` and on through buffers and inverters to the
port, counting every inverter on the way. The trace fails if a net reaches two SI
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

The bench scripts/reset_x_tb.sv drives the top in the simulator in four
states, one run per scenario. tools/reset_x.sh runs it on the RTL of the
release, with the kit's Verilog models for the cells that the RTL
instantiates and our own SRAM models. For release 5.0 that is ``rtl/``, and
``RESET_X_RTL`` names another folder.
Every register starts unknown. ``ck_a`` (1.0 ns) and ``ck_b`` (1.25 ns) run
throughout, ``ck_apb`` (10 ns) does too except in apb_late and apb_stopped,
and ``scan_mode`` and ``scan_en`` stay at 0.

The control outputs are ``fe_wr_ready``, ``fe_rd_ready``, ``fe_ack_valid``,
``fe_rsp_valid``, ``dr_valid``, ``dr_last``, ``dr_urgent``, ``apb_pready``,
``apb_pslverr``, ``pf_done``, ``ck_core_out`` and the 16 bits of ``scan_out``.
The bench samples them 50 ps after every clock edge, every reset edge and every
change of one of them. From the moment both resets have fallen at power-up to
the end of the run, a single X or Z fails the check. While ``rst_core_n`` is
low, ``fe_wr_ready``, ``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``,
``dr_valid`` and ``dr_urgent`` must be exactly 0, and while ``rst_apb_n`` is
low, so must ``apb_pready`` and ``apb_pslverr``. This holds from the first
fall, also while the other pin is still unknown.

Traffic starts at the first ``ck_core_out`` edge after ``rst_core_n`` rises
and never waits. The front end offers a full-line write to a new line in every
cycle, so intake takes a line every two cycles unless a read holds it up, and a
read of a line written just before in every fifth cycle. Each drained line is
completed 8 cycles after its last beat. The front end and the DRAM side drop
their requests and completions when ``rst_core_n`` asserts, since they are
reset with the slice. After every release the bench measures the period of
``ck_core_out``, which must be 1.25 ns after ``rst_core_n`` or ``rst_apb_n``
alone in SLOW and 1.0 ns after both.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Scenario
     - Order of events
   * - fast
     - Both resets fall at 1.1 ns and rise at 100.3 ns, and traffic starts.
       Once STATUS shows ``ck_a`` present, CONFIG and UPDATE set the watermarks
       to 16 and 8, and APB then reads STATUS back to back. Six mid-traffic
       resets follow (below).
   * - slow
     - Both resets fall at 1.1 ns and rise at 100.3 ns with the ports idle.
       Once both sources are present, firmware writes CONFIG (watermarks 16
       and 8), RATE (SLOW) and UPDATE, and waits for CURRENT_RATE. Then
       ``rst_core_n`` alone is asserted at 467.18 ns, still idle, and traffic
       starts in SLOW at the first edge after its release at 507.18 ns. Three
       mid-traffic resets follow.
   * - core_first
     - ``rst_core_n`` falls at 1.1 ns and ``rst_apb_n`` at 24.15 ns.
       ``rst_core_n`` rises at 100.3 ns, traffic starts, and ``rst_apb_n``
       rises at 123.35 ns. The run ends once 8 lines have drained at the
       reset values of the watermarks.
   * - apb_first
     - ``rst_apb_n`` falls at 1.1 ns and ``rst_core_n`` at 24.15 ns.
       ``rst_apb_n`` rises at 100.3 ns, ``ck_core`` restarts with the core
       still in reset, and ``rst_core_n`` rises at 123.35 ns, when traffic
       starts. The run ends as core_first does.
   * - apb_late
     - ``ck_apb`` stands low from the start. Both resets fall at 1.1 ns, and
       ``rst_core_n`` rises 8 cycles of ``ck_a`` later (9.1 ns), when traffic
       starts. ``ck_apb`` gives its first edge at 205 ns and ``rst_apb_n``
       rises at 235.3 ns, 0.3 ns after its fourth edge. Once 8 lines have
       drained, ID is read. From revision 0x21 on, firmware then sets
       FLUSH_REQUEST and waits for PF_DONE, ``ck_apb`` stops low after a
       falling edge, both resets fall 0.3 ns later with the request still
       set, and the same sequence follows (``rst_core_n`` up at 1168.3 ns,
       first ``ck_apb`` edge at 1305 ns, ``rst_apb_n`` up at 1335.3 ns).
       CONTROL must then read 0.
   * - apb_stopped
     - ``ck_apb`` stands low from the start. Both resets fall at 1.1 ns and
       rise together at 100.3 ns, when traffic starts. ``ck_apb`` gives its
       first edge at 300 ns, 200 cycles of ``ck_a`` after the release. The
       run ends once 8 lines have drained at the reset values of the
       watermarks.

Each mid-traffic reset is asserted 0.3 ns after the first ``ck_core_out`` edge
at which the outputs listed below are all high, and held for 40 ns. The two
staggered cases put 23.05 ns between the pins and release them in the order of
assertion. Every clock edge falls on a 0.125 ns grid, and no reset edge does.
Traffic goes on for 100 ns after each release.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - Case
     - Reset
     - Asserted (ns)
     - High at assertion
   * - core 1
     - ``rst_core_n`` alone, FAST
     - 524.8
     - ``fe_rd_ready``, ``fe_ack_valid``, ``dr_valid``, ``dr_urgent``
   * - core 2
     - ``rst_core_n`` alone, FAST
     - 698.8
     - ``fe_wr_ready``, ``fe_rd_ready``, ``fe_rsp_valid``, ``dr_valid``
   * - APB
     - ``rst_apb_n`` alone, FAST
     - 878.8
     - ``fe_wr_ready``, ``fe_rsp_valid``, ``dr_valid``, ``apb_pready``
   * - both 1
     - both at one instant
     - 1073.8
     - ``fe_wr_ready``, ``fe_rd_ready``, ``fe_rsp_valid``, ``dr_urgent``,
       ``apb_pready``
   * - both 2
     - both at one instant
     - 2792.8
     - ``fe_rd_ready``, ``fe_ack_valid``, ``dr_valid``, ``dr_urgent``,
       ``apb_pready``
   * - APB then core
     - ``rst_apb_n``, then ``rst_core_n``
     - 3521.8
     - ``fe_wr_ready``, ``fe_ack_valid``, ``dr_valid``, ``apb_pready``
   * - core in SLOW
     - ``rst_core_n`` alone, SLOW
     - 653.42
     - ``fe_rd_ready``, ``fe_ack_valid``, ``dr_valid``, ``dr_urgent``
   * - APB in SLOW
     - ``rst_apb_n`` alone, SLOW
     - 852.17
     - ``fe_wr_ready``, ``fe_rsp_valid``, ``dr_valid``, ``apb_pready``
   * - core then APB in SLOW
     - ``rst_core_n``, then ``rst_apb_n``, back to FAST
     - 1039.67
     - ``fe_rd_ready``, ``fe_ack_valid``, ``dr_valid``, ``dr_urgent``,
       ``apb_pready``

apb_late covers the power-up that the integration notes allow, with
``ck_apb`` not yet running when ``rst_core_n`` is released. The request flop
of CONTROL has no reset and clears only on a ``ck_apb`` edge, so while
``ck_apb`` stands still it holds whatever it woke up with, and only the gate
with the APB domain's synchronized reset keeps it away from ``u_pf_req_sync``.
The scenario judges this in two parts, because the flop can wake up as X or as
1 and each part shows one of them:

* At power-up the flop is unknown. If the unknown passed the gate it would
  reach the flush flag and intake, and ``fe_wr_ready`` and the other outputs
  of the queue would be unknown within a few cycles of the release.
* A 1 in that flop is a known value and makes no X, so the second part gets
  the flop to 1 the way firmware does, with a software flush, and then
  applies both resets with ``ck_apb`` stopped. If the 1 passed the gate, a
  new flush would start and stop intake for good. We use a register write rather than forcing the flop, so that the
  same bench runs on the RTL and on every netlist without naming the flop.

After each release of ``rst_core_n`` intake must take at least 8 lines in
the first 32 cycles of ``ck_core_out`` (every other release gives 9), and
once ``rst_apb_n`` is released STATUS must show FLUSH_ACTIVE and PF_DONE at 0.
``pf_done`` must not rise from power-up on, except between the software
flush and the following resets. Releases before 2.1 read revision 0x01 and
have no CONTROL, so their run ends after the first part and says so.

apb_stopped covers the other power-up with ``ck_apb`` stopped, in which
``rst_apb_n`` is released with ``rst_core_n`` before ``ck_apb`` runs. The APB
domain's reset synchronizer then stays in reset, since it has seen no edge,
and the done flag's synchronizer keeps whatever it woke up with until the
first ``ck_apb`` edge clears it. Only the gate of ``pf_done`` with the
synchronized reset keeps that value off the pin. ``pf_done`` must stay known
and low for the whole run, because no flush is asked for, the core must take
at least 8 lines in the first 32 cycles after the release, and once
``ck_apb`` runs STATUS must show FLUSH_ACTIVE and PF_DONE at 0.

In this traffic an acknowledgment and a read response never fell in one cycle,
so the cases wait for different outputs. Both resets together return the
watermarks to 192 and 160, so the queue fills further before both 2 and APB
then core.

The scenarios are built around the drain scheduler's pick register of release
1.0. With no DRAM-bank list chosen it loads the first list's head, which has no
reset. The drain clock runs in reset and stops while the queue is idle, so
from power-up the pick stays unknown until the first writes, and with writes
back to back each later load depends on its old value. A single write before a
core reset would give that head a value and the reset would load it into the
pick. The slow scenario therefore selects SLOW with the ports idle and reaches
traffic through ``rst_core_n`` alone, which keeps the rate. With two writes
before that reset, it passed on the frozen RTL.

.. list-table:: Results (about 1 s for the six runs)
   :header-rows: 1
   :widths: 12 22 18 20 28

   * - Scenario
     - RTL of release 3.0
     - RTL of release 2.1
     - RTL of release 2.0
     - Frozen RTL of release 1.0, first unknowns
   * - fast
     - pass, 11,978 samples, 500 lines drained
     - the same
     - the same
     - ``fe_rd_ready`` 363.55 ns, ``fe_wr_ready`` 364.55 ns,
       ``fe_ack_valid`` 366.55 ns
   * - slow
     - pass, 4,036 samples, 73 lines drained
     - the same
     - the same
     - ``fe_rd_ready`` 595.67 ns, ``fe_wr_ready`` 596.92 ns,
       ``fe_ack_valid`` 599.42 ns
   * - core_first
     - pass, 2,463 samples
     - the same
     - the same
     - ``fe_rd_ready`` 753.55 ns, ``fe_wr_ready`` 754.55 ns,
       ``fe_ack_valid`` 756.55 ns
   * - apb_first
     - pass, 2,527 samples
     - the same
     - the same
     - ``fe_rd_ready`` 773.55 ns, ``fe_wr_ready`` 774.55 ns,
       ``fe_ack_valid`` 776.55 ns
   * - apb_late
     - pass, 4,505 samples, 216 lines drained, both parts
     - the same
     - pass, 2,262 samples, 22 lines drained, first part only
     - not run
   * - apb_stopped
     - pass, 2,461 samples, 8 lines drained
     - not run
     - not run
     - not run

On the frozen RTL the unknown reaches the outputs when the first drain burst
starts. The RTL's own assertions are switched on only once both resets have
fallen, because before that a reset synchronizer whose pin is still unknown
leaves reset on the X edges of ``ck_core``.

Release 3.0's column is ``rtl/`` at 6845d8d. Release 4.0's ``rtl/`` (2903cf6,
run 039) and release 5.0's (fb2b2c2, run 043) pass all six in the same way,
fast with 12,747 samples and 571 lines drained, the others with the samples
and lines of release 3.0's column. Release 2.1's column is the
ECO's copy made from ``rtl/`` at 7182fcd with release 2.1's RTL patch, and
release 2.0's is ``rtl/`` at 7182fcd itself, both run with the bench of that
commit, before apb_stopped existed. Release 2.1's ``pf_done`` line is the
planted case pf_done_ungated below, which fails apb_stopped.

The planted cases are patches applied to a copy of the RTL that is checked,
under ``build/checks``. tests/reset_x_fails.sh requires each to fail in the
scenarios given for it, and the failure lines to name the outputs given for
it. The ungated request can fail only in apb_late and apb_stopped, because
everywhere else the first edge of ``ck_apb`` (5 ns) clears the flop while
``rst_core_n`` is still low. It is also run with every register starting at
0, where no unknown can show it and the second part of apb_late must catch
the request held at 1. The ungated ``pf_done`` can fail only in apb_stopped,
the one scenario that releases ``rst_apb_n`` before ``ck_apb`` runs.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Case
     - Fault
     - Named
   * - reset_faults/apb_pslverr_no_reset
     - the ``pslverr`` flop without its reset
     - unknown ``apb_pslverr``
   * - reset_x_window/outputs_from_flops
     - the top of acf0d76, whose ``fe_ack_valid``, ``fe_rsp_valid``,
       ``dr_valid`` and ``dr_urgent`` leave straight from their flops
     - unknown ``fe_ack_valid``, ``fe_rsp_valid``, ``dr_urgent``; not 0 in
       reset ``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid``, ``dr_urgent``
   * - reset_faults/flush_request_ungated
     - FLUSH_REQUEST joins ``pf_req`` without the APB reset's gate
     - apb_late: unknown ``fe_wr_ready`` from 16.55 ns (with ``fe_rd_ready``,
       ``fe_rsp_valid``, ``dr_urgent``) and 1 line taken after the power-up
       release; apb_stopped: the same from 107.55 ns; from registers at 0,
       apb_late alone, 1 line taken after the release with the request held
   * - reset_faults/pf_done_ungated
     - ``pf_done`` gated by ``rst_apb_n`` alone, as in release 2.1
     - apb_stopped: unknown ``pf_done`` from 100.35 ns until the first
       ``ck_apb`` edge

Netlist runs
~~~~~~~~~~~~

tools/reset_x_gates.sh runs the same bench on a netlist whose top is ``wpq``,
two scenarios at a time, the next one starting as soon as either ends. It
uses the kit's Verilog models without their timing checks, with a copy of each under the LVT and SLVT suffixes, since the kit
models the RVT cells only. A routed netlist has a clock tree, and at zero delay
a flop behind a long buffer chain could sample a value that a flop on a short
branch has already changed. An SDF file therefore gives the clock-to-output
path of every flop 10 ps and leaves every other path at zero, so every flop
samples an edge before any flop switches. The run fails unless the simulator
reports that delay on every flop of the netlist. ``scan_mode`` and ``scan_en``
stay low, so the routed netlist's ``scan_out`` gates hold each chain's end at 0.

``make check-reset-x-routed`` runs it on the routed netlist of the release,
``$(RELEASE_DIR)/6_final.v`` unless ``RESET_X_NETLIST`` names another. For
release 5.0 that is build/flow/6_final.v. Its failing twin,
``make check-reset-x-routed-fails``, copies ``rtl/``, takes the pslverr
flop's reset out with the planted patch reset_faults/apb_pslverr_no_reset,
synthesizes the copy as the flow's netlist is synthesized
(``build/checks/reset_twin``) and runs the bench on that netlist. It must
fail in every scenario with ``apb_pslverr`` named unknown. Both run in
``make signoff``. Up to release 3.0 the twin took out the drain pick's
slot 0 while no list is chosen, and failed with ``fe_wr_ready``,
``fe_rd_ready`` and ``fe_ack_valid`` unknown, as release 1.0's netlist did.
Release 4.0's pick selects between worked-out outcomes with no ``if`` on an
unknown, so without that slot 0 neither its RTL nor its synthesized netlist
shows an unknown, and the case was dropped (design review, release 4.0).

A netlist in four states is stricter than the RTL, where an ``if`` on X takes
its else branch. With the drain pick's fix alone, the RTL check passed, but the
synthesized netlist of that RTL failed in every scenario, and so did release
1.0's netlists (about 5 s each):

.. list-table:: First unknowns on the netlist of the pick's fix alone
   :header-rows: 1
   :widths: 20 16 64

   * - Output
     - First X
     - Cause
   * - ``dr_last``
     - 1.15 ns (24.20 ns in the staggered runs)
     - Its flop (``u_core.u_port.dr_last``) has a synchronous reset only and
       is not gated by the reset pins. While both resets hold ``ck_core``
       stopped it keeps its power-up value, until the first edges after the
       release. In the RTL an X edge of ``ck_core`` before the resets fall
       gives it a value.
   * - ``ck_core_out`` and the gated outputs
     - 105.55 ns
     - At the first ``ck_core`` edge after the release (103.5 ns) the
       selected-rate flop (``u_config.select_slow``) loads
       ``u_apb_regs.update_slow``, which has no reset, because its load
       (``u_config.u_request_sync`` without ``update_acknowledge``) comes from
       flops that had no edge while the resets stopped ``ck_core``. The RTL's
       ``if (load)`` on X keeps FAST.

The second is a fault of the design and not only of the simulation. In the
chip a power-up can leave the request synchronizer at 1 and the acknowledgment
at 0, and the slice then leaves reset in SLOW if ``update_slow`` woke as 1.
The same holds after both resets that stop ``ck_core`` in the cycle of an
update's load. Release 1.1 therefore also holds the rate's load off until
both domains' synchronized resets have released, and gates ``dr_last`` with
the core's synchronized reset (specification, beside the freeze). On the
ECO's routed netlist all four scenarios pass (about 50 s), and release 1.0's
routed netlist fails all four (eight outputs unknown in fast, core_first and
apb_first, four in slow).

apb_late fails on release 2.0's routed netlist and on the netlist of
release 2.1's RTL, which the routed ECO will follow. The netlists below were
made from ``rtl/`` at 7182fcd, with release 2.1's RTL patch where named, and
run with this page's bench:

.. list-table:: apb_late on netlists
   :header-rows: 1
   :widths: 38 42 20

   * - Netlist
     - Result
     - Five runs
   * - release 2.0 routed (``6_final.v`` dd0cb004)
     - the other four pass. apb_late fails with ``dr_urgent`` unknown from
       17.55 ns, ``ck_core_out`` and six more outputs from 18.55 to 19.67 ns,
       and a period of 1.25 ns after the release
     - 30 s
   * - release 2.1's RTL, synthesized as the flow's netlist is
     - the same
     - 17 s
   * - the same RTL with ``update_request`` also gated by ``apb_reset_n``
       ahead of ``u_config``, synthesized as above
     - all five pass, both parts of apb_late
     - 25 s
   * - the twin (``wpq.v`` c0491bba)
     - all five fail as required
     - 22 s

The cause is the rate's update request, not the flush request.
``u_apb_regs.update_request`` too has a synchronous reset only, so with
``ck_apb`` stopped it keeps its power-up value. Once ``core_reset_n`` is
released, ``u_config.u_request_sync`` samples it, ``load`` is unknown, and
``u_config.select_slow`` loads ``update_slow``, which has no reset either.
The mux enables follow, and ``ck_core`` is unknown from 18.55 ns. Release
1.1's hold of the load until both domains' resets have released does not help
here, because ``core_both_reset_n`` releases with ``rst_core_n`` alone. In the
chip a request that wakes as 1 loads whatever ``update_slow`` and the held
watermarks woke with, so the slice can leave this power-up in SLOW while the
DRAM runs at DDR5-8000. The RTL check passes because ``if (load)`` on X keeps
the old values. Release 2.1 gated the request with ``apb_reset_n``, and
``rtl/`` now holds that gate.

On ``rtl/`` at 6845d8d, synthesized as the flow's netlist is (``wpq.v``
42b20c26), all six scenarios pass in 12 s, apb_stopped with 2,461 samples and 8
lines drained. Its twin (``wpq.v`` dab3adf2) fails all six, each with
``fe_wr_ready``, ``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``,
``dr_valid``, ``dr_last`` and ``dr_urgent`` unknown, in 26 s with its
synthesis. The routed netlists of releases 3.0, 4.0 and 5.0 pass in ``make
signoff`` (runs 037, 040 and 044).

Apart from apb_late's software flush, the check does not cover a flush,
``pf_done`` or ``apb_pslverr`` at 1, or scan mode.

Bench at DRAIN_DEPTH 32
-----------------------

Sign-off's bench elaborates the slice at its default DRAIN_DEPTH of 16. ``make
bench-depth-32`` runs the testbench's copy in the simulator with a second top
(``tests/cases/drain_depth_32``) that sets the slice's parameter to 32 by a
``defparam``, and runs the deep stream (``drain_stream_deep``, from
0xea863b74) and the workload. The bench reads DRAIN_DEPTH from ID and fails
the deep stream at any other depth. A run passes only when its last line is
``BENCH PASS``, since the simulator's exit status is not its verdict.
``make bench-depth-32-fails`` puts the drain scheduler without its
look-ahead (tests/cases/drain_faults), with release 4.0's late burst start, in
place of the RTL's, and passes only if the deep stream then fails in the
bench itself. A case that does not elaborate is reported as not run through
and fails the target, which the planted scheduler did against release 6.0's
core until it was given the search's ports (run 046), its search left
unused. The planted case is caught: a drain starts 3 cycles after the one
before it, 2.0008 cycles per line.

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
   * - placed, RTL 7c402df, run 018
     - 2,847 of 57,254, 4.97%
     - 13,443 of 13,627, 98.65%
     - 59.82%
   * - routed, RTL 7c402df, run 018
     - 764 of 64,642, 1.18%
     - 13,443 of 13,627, 98.65%
     - 61.75%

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

Result on the signed-off layout of run 018, with the activity of 100% of its
279,886 pins in both windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Total
     - Macros
     - Standard cells
     - Clock, sequential, combinational
   * - full load, 518.7 to 2,518.7 ns
     - 89.10 mW
     - 58.86 mW
     - 30.24 mW
     - 8.73, 8.35, 13.15 mW
   * - idle, 2,858.7 to 3,358.7 ns
     - 58.83 mW
     - 58.19 mW
     - 0.637 mW
     - 0.49, 0.12, 0.03 mW

Idle standard-cell power is 0.637 of 30.24 mW, 2.11% against the 15% limit.
It is this low because 13,443 of the 13,627 flops (98.65%, shares check on the
routed DEF of run 018) sit behind a clock gate, and with no traffic every
region's gate stays closed. What is left is the trunk, the gates' own clock
pins, the 184 ungated flops and leakage. Run 015 gave 0.678 of 30.73 mW
(2.21%) on the layout before the reset gating.

The figures rest on three things. The macros' power is only what their
typical-only views state plus the 3 mW each, so the totals and the macro
column are estimates. The ratio itself takes the macros out, and they reach it
only through the load of their clock pins on the ungated macro branch. The
activity comes from a simulation without cell delays, so glitch power is left
out of both windows. Power is computed at TT, as sign-off times it, and not at
SS or FF.

Views of a release and its base
-------------------------------

Release 3.0 is a new layout made by the flow, so its views come from
``build/flow`` and are timed with ``constraints/``, and it has no base.
``make views-base``, ``make compare-sdc``, its planted cases and ``make
compare-liberty-base`` are defined only where the Makefile names a base
(``BASE_DIR``), and ``make signoff`` no longer runs them. The LEF is still
held to release 1.1's, since the interface is release 1.1's. ``make
compare-liberty-release-1.1`` declares release 2.1's crossing bound
(``eco/release-2.1/sdc_changes.txt``) as the one change of the constraints
against release 1.1's, because ``constraints/`` now carries it. The spare
check and the picture take no list of used spares. The rest of this section
describes the releases made as an ECO.

A release made as an ECO on release 2.0's layout ships new views, and a top
wants to know how they differ from the ones it has. ``make views`` writes the
release's views into ``build/views`` from the layout in ``RELEASE_DIR``, and
``make views-base`` writes release 2.0's into ``build/views_base`` from
``BASE_DIR`` (``build/flow``), in the same build. Each corner's Liberty models
come from a session that reads that corner's libraries alone, because with
several corners loaded the fast models take the slow clock-to-output.

When ``RELEASE_DIR`` is the ECO's folder (``build/eco``), the release takes
three inputs of the ECO. Its views, ``make liberty-compare`` and ``make
forwarded-clock`` read the ECO's copy of the constraints
(``build/eco/constraints``, made by ``make eco-rtl``). Its declared changes to
the constraints are ``eco/release-2.1/sdc_changes.txt``. Its used spares are
listed in ``build/eco/spares_used.txt``, one instance name a line, and a
missing list stops the spare check and the picture. The base's views always
read ``constraints/``.

The views' SDC are written from the layout, so some of their objects belong to
the layout rather than to the constraints: the register whose clock pin the
port budgets refer to (the one nearest the mean clock arrival), clones that
repair made of a constrained register (``first_stage$_DFF_PP0__8026``), and
cells that the flow named. ``make compare-sdc`` therefore breaks every command
into one constraint for each object it names, takes a clone as its register,
a flow-named cell by its class, and a reference pin as the clock pin of a
register on the tree of a given root (a port, or the mux output
``u_clock_mux.u_output_gate/Y``), traced in the netlist. The constraints of
the two releases are then compared as sets. Every constraint that is added or
removed must be declared, and every declared change must be found, so the
comparison fails on a real change and on a missing one, and not on a new
layout. Release 2.0's views against release 1.1's differ in 5,574 lines of
each functional SDC, and in no constraint.

``make check-spare-reach`` keeps its rule for the spares as they were placed,
and on an ECO measures again with the used spares taken out. That figure is
what the next change has left. A function beyond 20 um there gets a line of
its own (``spare_reach MISS for the next change``) and does not fail the
check, while a name on the list that is no spare of the layout does. A used
spare counts among the cells measured, since a later fix may need spares
beside it. The picture marks each used spare with a green x, apart from the
clusters' magenta circles.

Until the ECO's layout exists, these targets were run with release 2.0's
layout (DEF SHA-256 8771863b) as both release and base, the spare check with
the hand-made list ``tests/cases/spare_faults/spares_used.txt``, which then
named cluster r09c03 (since release 6.0 it names r01c09, whose loss still
leaves misses in the new layout):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make compare-views``
     - PASS, the LEF equals release 1.1's
   * - ``make compare-sdc``
     - PASS, 7,003, 7,003 and 4,301 constraints in FAST, SLOW and SHIFT, none
       added or removed
   * - ``make compare-sdc-fails``
     - PASS. The planted bound, written by the shapes session from
       ``tests/cases/sdc_faults/crossing_bound.patch``, showed as its four
       declared constraints (the bound and its hold exception in FAST and
       SLOW) and nothing else
   * - ``make compare-liberty-base``
     - PASS, 25,176 arcs in the nine models, none moved
   * - ``make compare-liberty-release-1.1``
     - PASS, no constraint differs, and 81,764 tables moved by more than
       0.5 ps
   * - ``make check-spare-reach``
     - PASS, every function within 14.61 um with all 1,309 spares. With the
       list's six gates, flop and TIEHI of cluster r09c03 taken out,
       ``nand2``, ``oai21`` and ``dff`` reach 20.08, 20.48 and 20.75 um at
       ``_082809_`` and are reported as misses
