Reuss-WPQ design review
=======================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets against the requirements. Each fault below came
with a failing case, and the plan was changed to close it without easing a
requirement. The specification and the ports and registers document carry every fix.
The last two columns name the bench run, model or flow check that covers the
case and its current result. Bench results are those of the 12 bench runs on
the RTL of d6499d1 with the bench of d1bb3a2, built with assertions on, where
every run ends in ``BENCH PASS``. Model results are those of ``make model``
(the protocol models' document), and the project's own checks are described
with the checks. The third review, of the signed-off layout of run 015, and
the review of the release 1.1 plan name their own runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - serious
     - Five lines hash to one row below the high watermark. The fifth misses
       with no free way and waits, and since its own row was barred from
       drain, intake and any later flush stop for good. With random addresses
       about a third of the rows are full at 75% occupancy.
     - A miss on a full row waits and forces a victim drain of the row's
       oldest line, whatever the watermarks and DRAM-bank order. Only lines
       with a write in progress are barred, and a slot is free once read out,
       so the wait is short. Exactly one victim is drained per waiting write,
       and while draining the scheduler also prefers lines of full rows.
     - sets (six lines for one row below the watermark, then a flush). Message
       model, with the victim drain switched off as a fault. Pipeline model
       with three lines for two ways, and with a waiting first beat barring
       its row as a fault.
     - sets pass, two victims for six lines. Both models pass, and both
       faults give a deadlock.
   * - R2
     - serious
     - With one drain in flight per DRAM bank, a queue of one DRAM bank drains
       one line per 14 to 30 cycles, so a full flush takes 1,800 to 7,200
       cycles against 600.
     - A DRAM bank with a line in flight only loses ties and is never skipped,
       and a flush ignores it. Same-line order is kept by the draining state,
       the W1 check and the in-order port.
     - flush_fast and flush_slow with 256 lines in one DRAM bank
       (``flush_cycles``). workload (``drain_cycles_per_line``).
     - pass, 546 and 546 cycles, drain 2.00
   * - R3
     - serious
     - Misses A then B in one row. B reads the row before A's allocation is
       written, and B's write-back of the whole row restores the old tag over
       A's way. A read of A then misses and a partial A drains to a wrong
       address.
     - Every pending allocation of the row is bypassed into the later compare,
       into the row data that the later allocation writes and out of its
       free-way choice.
     - sets (four back-to-back misses in one row, then reads and drains of
       each line, and rows holding 0 to 3 lines taking new lines 0 to 3 cycles
       apart). RTL assertion on the registered bypass. Pipeline model, with
       a waiting lookup keeping the row it read as a fault.
     - pass. Model pass, and the fault misses a held line.
   * - R4
     - serious
     - A tag lookup at W1 and an allocation write at W3 collide on the single
       tag port every line, so intake settles at one line per 3 cycles.
     - Lookups and allocation writes use opposite cycle parities, with the
       allocation written three cycles after the lookup. Intake writes to the
       byte-valid and line stores take the parity that drain reads leave.
     - workload (``intake_cycles_per_line`` 2.0 or less)
     - pass, 2.00. A 2-cycle stall at the first fill of some streams, shown
       by drain_stream_fold, is a known limit (specification, Drain).
   * - R5
     - serious
     - A merge write-back at W4 meets a read or drain of another line in the
       same half macro. Two accesses share one port, and a read given priority
       sees the bytes before the merge.
     - The W4 write-back owns its macro and byte-valid word. A read or drain
       that falls on it waits one cycle, and a read of the same slot comes
       after it in the pipeline.
     - merge (merges interleaved with reads and drains in one queue bank). RTL
       assertion, checked in every bench run, of one access per line-store
       macro per cycle. The tag and byte-valid macros have no such assertion.
     - pass
   * - R6
     - serious
     - ``rst_apb_n`` alone resets the rate register to FAST while the slice
       runs SLOW. The change crosses into ``ck_core`` and moves ``ck_core_out``
       to ``ck_a`` while the DRAM runs at DDR5-6400. ``rst_core_n`` alone does
       the same if the select flops reset.
     - The selected rate and the working configuration live in ``ck_core`` and
       change only on an accepted UPDATE. Either reset alone leaves them. They
       return to FAST and the defaults only when both resets are asserted.
     - reset_core and reset_apb, each in SLOW during traffic, checking
       CURRENT_RATE, the working configuration and the ``ck_core_out`` period
       afterwards
     - pass
   * - R7
     - serious
     - ``rst_core_n`` falls just before an edge while ``fe_wr_ready`` is high.
       The front end counts the beat as taken, the same edge clears W0 and no
       acknowledgment ever comes. ``apb_pready`` does the same. Credits held by
       the DRAM scheduler also outlived the reset.
     - Each ready is forced low as soon as its reset asserts, before the next
       edge, and stays low until the logic behind it has left reset.
       ``rst_core_n`` also resets the front end and DRAM scheduler, so no line
       or credit is outstanding across it.
     - reset_core and reset_apb (reset asserted between edges while a transfer
       is offered, and an access in the first cycle after each reset ends)
     - pass
   * - R8
     - moderate
     - Firmware selects a source whose PLL is not running. The mux drops the
       old enable and waits for edges that never come, so ``ck_core`` stops
       with acknowledged lines held and a later ``pf_req`` is never seen.
     - A presence check in ``ck_apb`` watches each source, and an UPDATE is
       refused with ``apb_pslverr`` while the requested source's presence bit
       is 0. The bit lags a stop by up to 16 ``ck_apb`` cycles, so the
       platform must not stop a source around an UPDATE that selects it.
     - apb (stops ``ck_b`` and requests SLOW, expects the refusal and an
       unchanged ``ck_core_out``)
     - pass
   * - R9
     - moderate
     - The credit loop is about 30 cycles. With DRAIN_DEPTH 8, inside the
       accepted range, a line drains every 3.75 cycles and a full flush takes
       about 970 cycles. The flush sum also left out the drain-port stages.
     - DRAIN_DEPTH is at least 16, chosen from 16 to 32 at the first synthesis.
       The flush is counted from ``pf_req`` at the pin to an empty queue and
       tracker, about 552 cycles, and ``pf_done``'s crossing is outside it.
       The sweep at 4e70726 (RTL 2fc7e35) keeps 16 (49,384 cells, nearest
       48,000). The RTL at d6499d1 has 51,619 cells at 16.
     - flush_fast, flush_slow, power_fail (``flush_cycles`` 600 or less, DRAM
       model at its 24-cycle worst case). workload (``drain_cycles_per_line``).
     - pass, 546, 546 and 547 cycles, drain 2.00
   * - R10
     - moderate
     - The insertion delay summed at SS through a pin buffer, the mux, a
       separate test mux, trunk buffers, a root gate and three tree levels is
       about 430 ps before wire, against 350.
     - The test mux is folded into the mux's output gate, the trunk is a
       strong buffer pair on upper layers, root gates are regional with at most
       two levels under each, and the budget is rederived from the first tree.
     - the clock report of skew, insertion and stage delays on each tree
       (runs 004 to 006). Sign-off clocks check.
     - within the limits on run 006, insertion 327 ps and skew 69.3 ps at SS
       (limits 350 and 80 ps). The sign-off clocks check has not finished.
   * - R11
     - moderate
     - The grid had no M7 straps, so M8 reached M6 only where parallel straps
       overlapped. The drop could not be derived and a supply could be open.
     - M7 straps join M6 to M8, each layer crosses the next at right angles,
       and vias use the cut pitches that the spacing rules need.
     - the flow's supply check (every supply pin on its net, every shape
       joined) at each stage through placement in CI. Sign-off grid and
       IR-drop checks.
     - supply check passes on run 003. Sign-off grid and IR drop not run
       yet.

Two points were noted without being faults. The W1 same-line check against
every drain in flight was expected to be the tightest logic path (about 820 of
970 ps). In the synthesis of the RTL at d6499d1 the whole slice meets 1.0 ns at
SS by the layout estimate with 5 ps to spare, and the latest path runs from
the drain pick to the tracker, not through the W1 check. The early clock at
the macros covers only part of their 58 ps hold need at FF, so hold buffers
were expected. The repair after the tree added 4,254 hold buffers (run 004),
and the routed layout of run 006 holds with +13 ps at FF and +10 ps at TT in
the flow's own timing. Sign-off on that layout still misses one hold path in
SHIFT at FF by 0.7 ps (run 006).

Second review
-------------

A later review of the plan against the requirements found five more cases. It
was a reading of the plan, and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - S1
     - serious
     - A held, acknowledged line L takes the first beat of a new write, which
       marks L's slot as having a write in progress. ``pf_req`` arrives before
       the last beat and the flush stops intake. The slot can never be drained,
       the flush never finishes and L is lost when hold-up energy runs out.
     - A first beat goes on from W1 only when its last beat is in W0, which
       adds nothing after acceptance. When a flush stops intake, a lone first
       beat is discarded and never acknowledged.
     - power_fail (``pf_req`` between the beats of a write to a held line,
       with the front end pausing between beats). Message model with power
       fail.
     - pass. Both models pass with power fail.
   * - S2
     - serious
     - The neighbours are clocked from ``ck_core_out``. With their own full
       tree after it they capture about 130 ps or more later than the slice,
       and a slice output changes before they capture it. Block timing with a
       zero minimum output delay passes.
     - The specification fixes the arrival of ``ck_core_out`` and the
       neighbours' tree latency after it, minimum and maximum per corner, with
       the neighbours balanced to the slice's port registers. ``fe_*`` and
       ``dr_*`` are timed against clocks with that latency and keep the
       required port delays.
     - sign-off timing and port checks in FAST and SLOW at SS, TT and FF, with
       the neighbours' register window in the clock constraints
     - run 005 missed the outputs' hold at TT by up to 0.8 ps. Run 006 meets
       it, and its sign-off slack group fails only the SHIFT hold path above.
   * - S3
     - serious
     - Write X completes line L while write Y to byte 0 of L follows directly.
       Y sampled "not full" at W2, then reads L's byte-valid word after X has
       replaced the mask with L's address. Y merges its mask into the address,
       and L drains to a wrong DRAM line. A read behind X gets an address as
       its mask.
     - The full flag is sampled in the cycle that accesses the byte-valid word,
       after any wait, never from an earlier stage.
     - merge (a completing write followed directly by a write and a read to
       the same line, then its drain). random with seed 1. Pipeline model,
       with the full flag taken at W1 as a fault.
     - pass. Model pass, and the fault reads an address as a mask.
   * - S4
     - serious
     - The queue is full at ``pf_req`` and the front end keeps reading held
       lines. Once occupancy falls below the high watermark, reads win the
       macro cycles and delay drains, and about 50 such delays break the 600
       cycles. Reads to the bank being drained can stop it.
     - From the synchronized ``pf_req`` until the flush is done, drains have
       priority over reads at every macro, whatever the occupancy. Reads are
       still accepted and answered.
     - power_fail (full queue, a read of a held line in every cycle,
       ``flush_cycles`` 600 or less). Message model, with reads ahead of
       drains switched in as a fault.
     - pass, 547 cycles. Model pass, and the fault keeps the flush from
       finishing.
   * - S5
     - serious
     - In SLOW a platform reset stops ``ck_b`` with both resets asserted. The
       selected-rate flop needs a ``ck_core`` edge to return to FAST and the
       mux's ``ck_b`` enable needs a ``ck_b`` edge to release, so ``ck_core``
       stays dead although ``ck_a`` runs. Power-up with the flop waking as
       SLOW does the same.
     - With both resets asserted the selected rate returns to FAST
       asynchronously and both mux enables clear. Each enable is released
       synchronously on its own source clock, so ``ck_core`` starts on
       ``ck_a`` alone.
     - apb (asserts both resets in SLOW with ``ck_b`` stopped, and
       ``ck_core_out`` must then run at 1.0 ns). Four-state reset check
       (``make check-reset-x``) from an unknown start with both resets low.
     - pass. The four-state check passes, with all 27 control outputs known
       from 50 ns after the release (see below for the reset window).

Review of the signed-off layout
-------------------------------

A reading of the repository at the first passing sign-off (run 015) found two
more faults. The first changed the RTL after the freeze (7c402df).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - L1
     - serious
     - The platform asserts both resets while a write's acknowledgment is
       high. ``ck_core`` stops, the core's flops reset only on a clock edge,
       and ``fe_ack_valid`` stays high for the whole reset. A front end that
       samples it retires as durable a write that was never stored, and the
       DRAM scheduler can take ``dr_urgent`` or ``dr_valid`` from a slice in
       reset. At power-up the same outputs are unknown.
     - ``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid`` and ``dr_urgent`` are
       ANDed with ``rst_core_n`` and the core's synchronized reset, as the
       readies were, and ``apb_pslverr`` with ``rst_apb_n`` and the APB
       domain's. Each is low from its reset's assertion until the logic behind
       it has left reset. The new paths from the reset pins have a bound and a
       reason in the constraints.
     - four-state reset check (mid-traffic resets of each domain and of both,
       and power-up), which fails on the old top as a planted case. Bench
       runs reset_core and reset_apb, with a reset monitor on every output,
       and the planted fault ``reset_outputs_ungated``.
     - pass. The four-state check fails on the old top and passes on
       7c402df. Both reset runs pass, and sign-off's faults check saw the
       planted fault caught (run 018).
   * - L2
     - moderate
     - ``ck_core_out`` lands at 170.1 ps at SS in run 015, inside the
       specification's window of 145 to 175 ps, but with on-chip variation
       it spans 158.3 to 181.9 ps, and at FF 88.0 to 100.2 ps against 80 to
       100. A neighbour whose tree is at its slow end then captures after
       the slice's latest port register.
     - The clock report judges the spread with OCV at SS, TT and FF. The TT
       and FF rows of the window take in the library's corner scaling, the
       port constraints time the neighbours over the widened rows, and the
       forwarded path's buffers were changed to the mix that left the most
       room of those timed on run 015's layout (runs 016 and 017).
     - clock report, ``ck_core_out`` lines
     - pass. No mix of buffers fits the first edition's TT and FF rows, which
       did not scale as the library does. With those rows derived again
       (specification, Clocks and modes) the spread is 148.4 to 172.0 ps at
       SS, 109.0 to 126.1 ps at TT and 87.3 to 100.6 ps at FF (run 018).

Review of the release 1.1 plan
------------------------------

Release 1.1 changes the RTL after release 1.0 and is made as an ECO on 1.0's
routed layout (integration notes, Release 1.1). A reading of that plan
against the repository at release 1.0 and the sign-off's rules found five
faults, and each was fixed in the plan before the ECO was built. The results
are those of run 024, the clean-checkout ``make signoff`` of release 1.1,
unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - E1
     - serious
     - The router moves wires of nets that it was not asked to route, clock
       trunks too, whether they are FIXED or dont_touch. Sign-off's frozen
       check compares the tree's cells, places and sinks but not its wires,
       so a moved trunk passes it and then costs insertion (5.8 ps left) or
       the forwarded clock's TT edge (1.0 ps left).
     - The changed nets are routed in a scratch session read from the DEF,
       where every other net is special wiring, and only their wiring is
       spliced into the patched layout. The splice stops if any other net,
       cell, pin or supply shape differs from the base. The records quote
       sign-off's ``nets_rerouted``.
     - ``flow/eco_splice.py`` in ``make eco-layout``, ``make
       check-eco-fails``, sign-off frozen, ``make clock-report``, ``make
       forwarded-clock``
     - pass. 45 nets routed, 67,577 nets equal to the base, byte for byte.
       ``nets_rerouted`` 49 (the 45 and the four nets of the swept gates).
       Skew, insertion (344.2 and 343.8 ps) and ``ck_core_out`` at every
       corner came out as in release 1.0, to the tenth of a picosecond.
   * - E2
     - moderate
     - The four-state reset check simulates RTL, and CI never has a routed
       database, so a check of the routed netlist cannot run there.
     - CI runs the RTL check with the pick's fix taken out as its planted
       case. ``make signoff`` runs the same bench on the ECO's routed netlist,
       with release 1.0's routed netlist as the failing twin.
     - ``make check-reset-x``, ``check-reset-x-fails`` (CI); ``make
       check-reset-x-routed``, ``check-reset-x-routed-fails``
     - pass. Release 1.0's netlist fails in all four scenarios, the ECO's
       passes all four.
   * - E3
     - serious
     - While no list is chosen the pick loads the first list's head, whose
       registers have no reset, so a reset on the pick register alone can
       go unknown again at the first drain edge after the first allocation.
     - The change was sized on the RTL check before any layout work: the
       pick loads slot 0 while no list is chosen, which leaves the heads and
       epochs without a reset. The netlist check then found two more
       unknowns (rate select, ``dr_last``), each fixed with one term.
     - ``make check-reset-x`` on the frozen RTL, on the pick's fix alone and
       on the three patches
     - pass. The frozen RTL fails in all four scenarios, the pick's fix
       alone passes the RTL check, and release 1.0's netlist fails the
       netlist check by the rate select and ``dr_last``.
   * - E4
     - moderate
     - Scan shift and shares read the placed database, and the cell count
       names cells by the synthesis, which the 1.1 RTL numbers anew. Every
       project step would judge a fresh placement, not what ships.
     - Every step of ``make signoff`` reads the ECO's layout: scan shift on
       its routed netlist, shares on its DEF, the cell count against the
       base's synthesis with the ECO's cells as a kind of their own, the
       clock report, forwarded clock, idle power, views, constraint table,
       Liberty comparison and the comparison of 1.0's and 1.1's views.
     - ``make signoff`` (Makefile, ``SIGNOFF_STEPS``)
     - pass, every step (run 024).
   * - E5
     - minor
     - A mutant that drops the new term can be seen only in four states, and
       an extra bench does not count at a release.
     - If such a mutant is drawn and survives, it is listed with the
       four-state check that stands for it, and the bars are shown to hold.
     - sign-off, mutants
     - pass. No mutant of the 30 falls on the pick's or the rate select's new
       term. One inverts ``dr_last`` at its new gate and is caught. The same
       four survive as in release 1.0, 93.3% and 90% against bars of 85% and
       70%.

Review of the release 2.0 plan
------------------------------

Release 2.0 is a new layout of release 1.1's RTL with spare cells, decap and
hold repair at cause, and release 1.1's interface (specification, Base
layers). A reading of that plan against the repository at release 1.1 and
the sign-off's rules found five faults, each fixed in the plan before the
layout was built. The results are those of run 030, the clean-checkout
``make signoff`` of release 2.0, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - F1
     - serious
     - The ECO round after the first detailed route repairs design, setup
       and hold and resizes every scan-enable driver, then legalizes. With
       decap in every gap, legalization fails or moves decap under routed
       wires, and a filler removal deletes it, since the kit's decap is
       ``CLASS CORE SPACER`` like fill.
     - Decap takes at most three quarters of a gap and reaches 62 pF only,
       it is locked, and no stage removes fill. The final stage counts it
       against 62 pF and against what the route placed, and stops on a
       difference.
     - ``flow/route.tcl``, ``flow/finish.tcl``, sign-off drc, routing and
       placement
     - pass. 21,138 decap cells, 62.0 pF, placed before detailed routing; the
       ECO round then added 7 hold cells, resized 687 scan-enable drivers and
       routed 1,959 nets again around them, the final count equalled the
       route's, and drc, routing and placement passed.
   * - F2
     - serious
     - The final netlist removed only taps and fill, so decap, which has no
       Liberty model, would reach the scan-shift and four-state simulations,
       the hand-off netlist, the cell count (as fill) and the stage figures.
     - One list of physical masters (taps, fill and every decap cell) is left
       out of every netlist the flow writes. The stage figures skip decap,
       and the cell count gives it a kind of its own, tested before fill.
     - ``make check-scan-shift-routed``, ``make check-reset-x-routed``,
       ``make cell-kinds``, sign-off lvs, gatesim, equiv and rtl
     - pass. No netlist carries decap; scan shift (16 chains) and the
       four-state check (four scenarios) pass on the routed netlist, the cell
       count gives decap its own kind, and lvs, gatesim, equiv and rtl pass.
   * - F3
     - moderate
     - The routed four-state check had release 1.0's netlist as its failing
       twin. Once ``rtl/`` carries the fix, the flow's netlist passes and the
       check would lose its planted case, and the fault builds and
       ``design.json`` named the patched copy that release 2.0 retires.
     - The twin is ``rtl/`` with the drain pick's fix taken out by the
       planted patch, synthesized as the flow's netlist is. CI's planted
       case, the fault builds and ``design.json`` name ``rtl/``.
     - ``make check-reset-x-fails`` (CI), ``make check-reset-x-routed``,
       ``check-reset-x-routed-fails``, sign-off faults
     - pass. The synthesized twin fails in all four scenarios, CI's planted
       case is caught, and the faults check caught both bench faults.
   * - F4
     - moderate
     - The kit's hold cells were on the dont-use list, the cell count found
       hold cells by the repair's names only, the scan-link trace missed the
       delay cells, and one delay cell in a chain lowers a count without
       saving area.
     - The goal is in hold-cell count and area. Every instance named
       ``hold*``, buffer or delay cell, is a hold cell in the cell count and
       the scan trace, and any other master under that name has no kind.
       The delay cells are allowed for hold repair alone.
     - ``make cell-kinds``, ``cell-kinds-fails``
     - pass. 1,575 hold cells (127.3 um\ :sup:`2`), 1,529 of them delay
       cells; a hold cell renamed and a NAND2 given a hold name are refused.
   * - F5
     - moderate
     - Rebuilding release 1.1 inside ``make signoff`` to compare its LEF adds
       release 1.0's layout, the ECO and the views, about 25 minutes and
       another heavy session, to a run whose clock report already needs
       23 GB. Sign-off's ``rebuilt`` check compares text and fails on the
       order of the supply pins alone.
     - Release 1.1's LEF is generated once from a clean checkout of 1212f38
       and committed in ``views/release-1.1`` with a note of its generator.
       ``make compare-views`` holds 2.0's LEF to it by pins, shapes, signal
       pin order, size and obstructions. The SDC files are unchanged in the
       repository.
     - ``make compare-views``, ``compare-views-fails``
     - pass. The LEF equals release 1.1's; a pin moved by 8 nm and two signal
       pins exchanged are refused, the supply pins exchanged pass. Run 028,
       whose pins were placed afresh, failed it on 1,368 pins.

The reviewer found spare gates and flops sound against sign-off's checks
with no entry of their own, and tie-driven spare inputs sound against the
shares and timing checks. Sign-off passed with them (run 030).

Review of the release 2.1 plan
------------------------------

Release 2.1 adds a software flush request as a metal-only ECO on release
2.0's spare cells (integration notes, Release 2.1). A reading of that plan
against the repository at release 2.0 and the sign-off's rules found five
faults, and each was fixed in the plan. The last column gives the check that
answers each fault and its result in run 033, the clean-checkout ``make
signoff`` of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - With 256 durable lines, firmware sets FLUSH_REQUEST, PF_DONE rises
       after the last ``dr_done_valid``, and firmware asserts
       ``rst_core_n``, which resets the subchannel's DRAM scheduler too.
       ``dr_done`` only says that the scheduler has taken a line, so lines
       it has not yet written are dropped.
     - PF_DONE after a software flush means that the slice is empty and the
       scheduler has taken every line. The warm-reset sequence sets
       FLUSH_REQUEST, waits for PF_DONE, drains the DRAM scheduler by its
       own status, clears FLUSH_REQUEST, and only then asserts and releases
       ``rst_core_n``.
     - the warm-reset sequence in the ports and registers document
       (Software flush) and the integration notes (Release 2.1). No bench
       run can show it, because the bench's DRAM scheduler model holds
       nothing once it has returned ``dr_done_valid``; it stays a rule for
       firmware.
   * - G2
     - serious
     - Both resets low, ``ck_a`` running and ``ck_apb`` not yet running,
       which the integration notes allow, and ``rst_core_n`` released after
       8 cycles. The spare flop has no reset and its synchronous clear needs
       a ``ck_apb`` edge, so a power-up value of 1 reaches ``u_pf_req_sync``
       and sets a flush that only ``rst_core_n`` clears, and
       ``fe_wr_ready`` stays low. None of the four four-state scenarios
       starts ``ck_apb`` late.
     - The request is ANDed with the APB domain's synchronized reset, which
       asserts with the pin without a clock edge, in the RTL and under its
       crossing bound. The four-state check gets a scenario in which
       ``ck_apb`` starts only after ``rst_core_n`` is released. That scenario
       found the update request open to the same case (a request flop that
       wakes as 1 loads random settings), so the ECO gates it the same way
       (specification, Software flush).
     - ``make check-reset-x`` and ``check-reset-x-routed``, fifth scenario
       (apb_late): pass on the ECO's RTL and routed netlist, and fail on
       release 2.0's routed netlist; ``check-reset-x-fails`` with a planted
       patch that takes the gate out: caught. Bench tests soft_flush_reset
       and soft_flush_apb_reset: pass.
   * - G3
     - serious
     - The ``[frozen]`` table's ``layers`` listed the layers that the change
       redraws. Sign-off holds unchanged what ``[frozen]`` names, so the
       check fails on the first cut tie and checks nothing on the layers
       that must stay.
     - ``layers`` names every metal and via layer that must stay as it was,
       the top ones included, and the router is kept off them. The layers
       not named are the masks remade. ``clock_tree`` is kept too, with
       ``except`` naming the one spare flop that joins ``ck_apb``'s tree, so
       that ``ck_core``'s tree is checked unchanged.
     - sign-off's frozen check of ``signoff/wpq_eco.toml``: passes with V7,
       M8, V8, M9, V9 and Pad kept, base layers, pins, pin order, outline and
       clock trees unchanged but for the one excepted flop, and 0 cells
       added, removed, moved or resized
   * - G4
     - moderate
     - Both ways of crossing broke a rule. A synchronizer of its own puts
       two flops on ``ck_core``'s tree, which the plan keeps unchanged. An OR
       ahead of ``u_pf_req_sync`` gives its first stage two foreign inputs,
       which sign-off's synchronizer scheme refuses unless the second is
       listed under ``gated_by``. The SHIFT constraints do not read the
       crossings, so in SHIFT the path is timed for hold under ``ck_shift``
       at FF, where a spare BUFx2 gives about 15 ps against a delay cell's
       36.
     - The OR ahead of ``u_pf_req_sync``, with the request under that
       entry's ``gated_by`` and the glitch argument as its reason
       (specification, Software flush). The spares for the path are chosen with
       room for hold buffers in SHIFT at FF.
     - sign-off's crossings check with the ``gated_by`` entries (the spare
       flop and the APB reset synchronizer): passes; SHIFT hold at FF in the
       slack check: passes with no spare buffer for hold; the flow's timer
       gives the request's path +27.2 ps at FF in SHIFT (run 032)
   * - G5
     - serious
     - The plan put release 2.1 in ``rtl/``, changed the bench and the
       constraints in place, and rebuilt release 2.0 from a reversed patch.
       The requirements keep a frozen design's RTL and scripts as they are.
       With 2.1's constraints the base build would also meet an SDC naming
       objects that 2.0's netlist lacks, and the locked testbench would fail
       at the first landing.
     - ``rtl/``, ``tb/``, ``constraints/`` and the flow stay release 2.0's.
       The RTL, test and SDC changes are patches in ``eco/release-2.1``,
       applied to copies under ``build/eco``, and the ECO has its own
       sign-off configuration with the same limits, a ``[frozen]`` table and
       its own targets. The testbench lock stays.
     - the patches in ``eco/release-2.1`` and the base's digest check
       (``make build/eco/base.checked``): the clean checkout rebuilt release
       2.0's routed DEF with SHA-256 8771863b before the change; the locked
       bench passes unchanged

The bench tests of release 2.1 are control, soft_flush_fast, soft_flush_slow,
soft_flush_reads, soft_flush_pin, soft_flush_reset, soft_flush_apb_reset and
soft_flush_update, each joined to a release 2.0 run of its kind
(specification, Software flush).

Review of release 3.0's change
------------------------------

Release 3.0 holds release 2.1's function in ``rtl/`` and mends two of its
faults (Open after the reviews), as a new layout. The change to the drain
scheduler was reviewed by simulation on the RTL, with the project's checks
and the bench, and two faults were found. The last column gives the check
that answers each fault and its result on the RTL of 5723a71.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - The four-state check's apb_late scenario stalls until its time limit.
       A head that is its list's last line commits, and the pick loads that
       line's next link, which is never written and has no reset, so the
       pick is unknown in four-state simulation. The new term that makes a
       head with a write pending give way then keeps the pick unknown.
     - A head that is its list's last line never loads its next link
       (5723a71, specification, Drain).
     - ``make check-reset-x``, apb_late: passes, 216 lines drained, and the
       other five scenarios pass
   * - H2
     - moderate
     - The documents stated the age rule as 64 allocations. An epoch
       advances only into an epoch with no held line, so it can span more
       than 32 allocations while old lines stay held (victims, full rows,
       watermark stops). With the stand-ins a line can leave ahead of an
       older line of its own epoch or the epoch before, and in mixed traffic
       allocation distances of 64 or more occur within those bounds, as they
       did before the change. No commit was two or more epochs younger than
       the oldest held line.
     - The specification and the ports and registers document state the
       rule in epochs. No line leaves while a line two or more epochs older
       is held, and an epoch spans 32 allocations, more while its advance
       waits for an old line. The 64-allocation figure is kept only for a
       flush or burst of lines allocated from an empty queue, with no full
       row and no read.
     - apb (epoch order of a flush from an empty queue) and random (64
       allocations, bursts from an empty queue): both pass

Review of release 4.0's change
------------------------------

Release 4.0 replaces release 3.0's stand-in state with a check of every line
that the drain pick may take next against the lookup pipeline (specification,
Drain, Stand-ins). The change was reviewed on the RTL of 9372621 and the
working tree that became 0ae9b3f, by reading it and by simulation with a
monitor of the age rule, refusals and victims bound to the scheduler (two
random tests of mixed traffic over 100 to 300 seeds, outside the
repository). Hazard 2 (the commit's own check is unchanged), the age rule for
ordinary picks (no violation in about 1.2 million commits), liveness, the
four-state terms and the victim request's handover between two waiting
writes were found sound. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H3
     - serious
     - In the cycle in which a victim commits, the served flag is not yet
       set, so the row's next-oldest line is picked as a second victim. It
       commits in the next cycle as an ordinary drain during a watermark
       burst, against the one-victim rule, and in 69 of 125 such commits
       (100 seeds) while a line two or more epochs older is held. The fault
       was already in release 3.0 (225 of 408 on its RTL, 200 seeds).
     - The pick register drops that cycle's victim pick and takes the list
       pick (2903cf6).
     - The review's monitor on 2903cf6, 100 seeds: no second victim, no
       age violation. No bench run checks the one-victim rule inside a
       burst (specification, Known weaknesses).
   * - H4
     - moderate
     - The oldest head commits, its next line is two or more epochs younger
       and no other head is within the window. The pick loads the committing
       head again, which is refused as draining in the next cycle.
     - None. Whether the next line may go depends on the ranking after the
       commit, which is not on the pick path. Listed with the refusals that
       remain (specification, Known weaknesses).
     - 10 draining refusals in 300 seeds, 2 in the sweep of 1,055 streams
   * - H5
     - minor
     - Only the first free head is compared with the row of the first beat
       that can enter W1, because that row comes late. When it matches, no
       other free head is tried, and refusals with room rise from 34 to 101
       per 100 seeds of the review's test against the first form of the
       change (release 3.0: 2,096).
     - None, a trade for timing (0ae9b3f met the clock in synthesis's
       estimate with 9 ps where the first form missed by 302 ps). Listed
       in the figure of refusals that remain.
     - The sweep of 1,055 streams: 82 refusals with room (release 3.0: 479)

The review also found that ``+seed`` has no effect in the locked bench,
because the seed reaches only the initial block that reads it, so the random
run is one fixed stream whatever the seed (specification, Known weaknesses).
With the new selection, the drain pick without its slot 0 while no list is
chosen no longer makes the RTL or its synthesized netlist unknown, so that
planted case of the four-state checks was dropped, and the routed check's
failing twin takes out the pslverr flop's reset instead (project checks,
Four-state reset).

Review of release 5.0's change
------------------------------

Release 5.0 runs the drain clock in each allocation's own cycle, so that a
watermark burst registers its first pick at the allocation edge, and lets a
pick register that holds a listed line hand over to its next line without a
valid pick (specification, Drain). The change was reviewed on 4299d0c by
reading the scheduler, the line state and the core, and by simulation against
release 4.0's RTL: the bench's tests on both, a directed test of first picks
and a mixed test of short bursts with pauses, reads, rewrites and full rows
over 199 seeds (about 201,000 commits on each RTL), with a monitor of the age
rule, second victims, back-to-back full-row picks, refusals and unknowns, and
the six four-state reset scenarios on the RTL. None of these found a fault.
With ``pick_valid`` low nothing commits, and a hand-over still needs the next
line to be within one epoch of the oldest head and not busy. The drain clock
runs during reset, so the pick loads slot 0 before the first list fills. The
other registers on the drain clock only act on events, so the extra edge
changes nothing there, except that the filled-row queue drops a row that is
no longer full one edge sooner. Three statements of the documents were wrong
or missing and were corrected:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - minor
     - With HIGH_WATERMARK at 0 or 1 no list holds a line in the cycle of
       the allocation that starts the burst, so the first pick is the new
       line one edge later, and it is refused once while its write is
       pending. Its first beat reaches the pin 9 edges after the write's
       accepting edge, not 8. The same on release 4.0.
     - None in the RTL. The specification (Drain, Watermarks) and the
       interface specification state the exception.
     - The review's directed test, outside the repository
   * - D2
     - minor
     - The specification said that the pick register keeps its last line
       between bursts. It loads at every drain-clock edge, which includes
       every allocation, and steps down its list while no burst runs (2,754
       steps in 60 seeds, every load within the age window).
     - The sentence was rewritten (Drain, Stand-ins).
     - The review's mixed test, outside the repository
   * - D3
     - minor
     - The first pick of a burst that an allocation starts is never a
       full-row pick, since priority 2 needs draining to be on already. In
       release 4.0 this held whenever traffic kept the drain clock running.
     - A sentence in Drain, Order.
     - By reading only

A second change of release 5.0 picks a victim only while its row is still
full (448e496). It was reviewed by reading the scheduler, the lookup and the
line state, and by simulation on 4299d0c and 448e496 with the monitor above,
extended by each waiting write's wait, its victims and the drains of its row:
the mixed test and a test of few rows with six to ten lines each, reads,
rewrites and DRAM latency 8 to 40, 200 seeds each on both RTLs, the bench's
tests and the four-state scenarios. While a request stands and its row is
not full, the row has a free way (437 cycles) or a line in drain (11) and
never four valid lines, and only the write in W1 allocates, so the waiting
write always gets a way without a victim. Waits did not grow (longest 28 and
34 cycles, mean 6.4 and 6.2, on both), refused victim picks fell from 77 and
268 to none, and no second victim, age violation or unknown was seen. Two
older faults turned up, in release 4.0 as well:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H6
     - moderate
     - A line of a full row commits as an ordinary drain in the cycle in
       which a write waiting on that row opens its victim request.
       ``row_full`` falls only at the next edge, so a second line of the row
       is picked as victim and commits after the burst has ended: two lines
       for one write (seen in three of 400 runs on 448e496 and one on
       4299d0c).
     - No victim is picked while a line of its row commits (fb2b2c2).
     - The review's monitor on the fix, 400 runs: no such victim
   * - H7
     - minor
     - A full-row pick commits while another row fills. ``spare_taken``
       shows the commit only from the next edge, so the new row is picked
       and commits in the next cycle, two full-row commits in a row against
       the turn rule (2 of the 200 runs of the few-rows test, on both
       RTLs).
     - No full-row pick follows a full-row pick that commits in the same
       cycle (fb2b2c2).
     - The review's monitor on the fix, 400 runs: no such pair

The routed four-state check, timing and power were not part of either
review. They are in the sign-off of release 5.0 (runs 042 and 043).

Review of release 6.0's change
------------------------------

Release 6.0 adds a search over all slots to the drain pick (specification,
Drain, Stand-ins). The first form (333041d) was reviewed by reading the
scheduler, the line state and the lookup, and by simulation against release
5.0's RTL (4e91359): a mixed test and a test of few rows with 1,000 seeds
each and DRAM latencies of 8 to 40, the bench's tests and the six four-state
reset scenarios on the RTL, with monitors of the age rule (in epochs),
second victims, H6 and H7, refusals with readout room, unknowns and the
integrity of every list in every cycle. No rule broke on either RTL. A line
of the search that is stale in any way (draining, pending, invalid, in a
guarded row, the append tail) is refused by the commit's own check, the
window never held a line two epochs from the oldest held line, and unlinks
from inside a list right after another stayed correct. Planted faults showed
that the monitors see a widened window and broken link forwarding. One fault
and four lesser points were found:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H8
     - moderate
     - The search registered the lowest and the highest window line and
       dropped either afterwards when it was the pick or the line just
       marked. The oldest head is often both the pick and the lowest slot, so
       a candidate was lost and a busy line loaded, although other allowed
       lines were free (64 refusals with room in the 2,000 runs, against
       2,836 on release 5.0).
     - The pick and the marked line are left out of the window before the
       search (40b3fe1).
     - The review's tests on 40b3fe1 (below)

The other points: the documents did not yet state why a stale window is
safe (the specification now does), the exclusion of the last mark was
redundant (it went with H8's fix), the bench's tests all pass with the
window widened by one epoch, where the monitors count age violations (listed
in the specification, Known weaknesses), and the first form's search
registers ran on the free clock. They now run on the drain clock (e5591cf),
which was not part of the review. The review's monitors were run again on
40b3fe1, with the search's tracking moved to the drain clock edges (the
first run of them flagged re-allocated search lines that were an artefact
of tracking at every clock edge): 1,006,601 commits in the mixed test with 1
refused with room (release 5.0: 791) and 1,209,945 in the few-rows test with
15 (release 5.0: 2,045), every run passing, no age violation, second victim,
list error, unknown or re-allocated search line. The sweep outside the
repository gives 1 refusal with room in 822,200 commits (run 045). The
routed four-state check, timing and power are in the sign-off of release
6.0 (runs 046 and 047).

Model counterexamples in the bench
----------------------------------

Each fault run of the models gives a counterexample, kept as a test case in
tests/cases/. The bench does not read these files. Its runs contain the same
request sequences, with the gaps swept, because the model's cycle counts are
not the RTL's.

.. list-table::
   :header-rows: 1
   :widths: 24 20 40 16

   * - Test case
     - Model run
     - Bench run that covers it
     - Result
   * - model_full_row_victim.txt
     - messages_no_victim
     - sets, six lines for one row below the watermark, with two victim
       drains of the two oldest lines
     - pass
   * - model_wait_bars_row.txt
     - pipeline_wait_bars_row
     - sets, the same six lines with both beats back to back, and rows
       holding 0 to 3 lines that take lines up to a sixth
     - pass
   * - model_row_bypass.txt
     - pipeline_no_row_bypass
     - sets, four back-to-back misses in one row and rows taking new lines
       0 to 3 cycles apart, then writes and reads that must hit
     - pass
   * - model_check_with_compare.txt
     - pipeline_check_before_compare
     - sets, a write to each line that drains at once, the next write 0 to
       15 cycles later, so it meets every cycle of the drain
     - pass
   * - model_full_flag.txt
     - pipeline_full_flag_early
     - merge, a line made full with the next write and reads to it right
       behind
     - pass
   * - model_flush_reads.txt
     - messages_reads_first
     - power_fail, ``pf_req`` below the high watermark while reads run, and
       a full queue with a read in every cycle (547 cycles)
     - pass

Open after the reviews
----------------------

These points were found by the bench, the models' faults, the project's
checks and runs of the core. They are not review findings. The last stands
open against the specification, and the others are closed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Cause
     - State
   * - After both resets, 106 lines allocated from an empty queue (at most two
       to a row, DRAM bank falling with age) are flushed. Allocation 105
       (epoch 3) leaves while allocation 0 (epoch 0) is still held.
     - A head's epoch was refreshed two edges after the head left, so the
       scheduler took a list's next line ahead of older heads of other DRAM
       banks and drained bank by bank.
     - Fixed at d6499d1. Each line keeps its successor's epoch, the heads are
       ranked with and without the pending commit, and the next line is
       taken only within an epoch. apb passes.
   * - After a stretch of allocations with the drain clock stopped, the next
       drain starts.
     - The ranking registers run on the gated drain clock, so the first pick
       uses the ranking of the last drain clock edge.
     - Fixed at acf0d76. The drain clock also runs in the cycle after each
       allocation. random with seed 6 checks the age order strictly and
       fails on the older RTL.
   * - Both resets low together.
     - ``ck_core`` stops and the core's flops reset synchronously, so
       ``fe_ack_valid``, ``fe_rsp_valid`` and ``dr_urgent`` keep their
       power-up value until 3 ns after the release.
     - Closed by L1 above.
   * - Scan shift of the routed netlist of runs 005 and 006.
     - 238 port buffers have an instance and a net of the same name, which
       the simulator refuses.
     - Closed. With the port buffers' nets named apart (run 010), ``make
       check-scan-shift-routed`` shifts every chain of the routed netlist
       (run 015).
   * - On release 2.1, a flush finishes and ``pf_done`` is 1. Then
       ``rst_apb_n`` is asserted alone and released between two ``ck_apb``
       edges, or both resets are asserted and released with ``ck_apb``
       stopped, or the slice powers up with ``ck_apb`` stopped and both
       resets released together. ``pf_done`` is 1 at the release, before any
       ``ck_apb`` edge, or unknown until the first one.
     - ``pf_done`` was ANDed with ``rst_apb_n`` alone, so it followed the
       done synchronizer from the pin's release on. That synchronizer is not
       cleared by ``rst_apb_n`` alone, needs a ``ck_apb`` edge to clear after
       both resets, and wakes unknown.
     - Fixed in release 3.0 (3c59b5c). ``pf_done`` is also ANDed with the
       APB domain's synchronized reset. pf_done_apb_reset,
       pf_done_stopped_apb and the four-state check's apb_stopped fail on
       release 2.1's RTL and pass on 5723a71.
   * - On release 2.1, one sequential stream of full-line writes at full
       rate, the DRAM scheduler answering 24 cycles after each last beat.
       The drain loses readout slots: 2.0017 cycles per line from
       0x06a6a827, 2.0033 from 0x6a7f1d27 and 2.0008 from 0xea863b74 at
       DRAIN_DEPTH 32. From 0x6a7f1d27 the queue then holds one line more,
       and intake stalls once for 2 cycles at write 731.
     - A head whose row the lookup was about to use gave way to its next
       line only when that line was in the head's epoch, and a full row's
       pick had no look-ahead. The pick stayed on a line that the row guard
       then refused, and the readout slot passed with no line.
     - Fixed in release 3.0 (0127709 and 5723a71) by the stand-ins
       (specification, Drain). drain_stream, drain_stream_stall and
       drain_stream_deep drain at 2.0000 on 5723a71. A sweep outside the
       repository found 590 of 4,800 streams losing slots before and none
       after. In mixed traffic release 4.0 checks every line that the pick
       may take a cycle ahead (0ae9b3f, 2903cf6), and drain_backstep and
       drain_interleave fail on release 3.0 and pass. Refusals remain where
       the only line allowed is two links from the pick (specification,
       Known weaknesses).
   * - A sequential stream puts five lines into one row as the queue first
       fills. Intake stalls once for 2 cycles.
     - At the 192 watermark about 194 lines are held, so the fifth line meets
       a full row and waits for its victim.
     - Known limit. drain_stream_fold (from 0xc17fffba) stalls at write 199,
       with intake at 2.0017 cycles per line on 5723a71, while the drain
       keeps 2.0000. A sweep outside the repository found 3 of 300 start addresses
       that stall once. The workload run is not affected (2.00).
