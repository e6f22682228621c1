Reuss-WPQ design review
=======================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets against the requirements. Each fault below came
with a failing case, and the plan was changed to close it without easing a
requirement. The specification (spec.rst, interface.rst) carries every fix.
The last column names the bench run, model or flow check that covers the case.
Where that check does not exist yet, the row says so. At this revision the
testbench and the Murphi models are still being written, so none of the bench
runs or models named below has run. The constraints and the layout flow through
placement exist, and no sign-off run has been made.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Five lines hash to one row below the high watermark. The fifth misses
       with no free way and waits, and since its own row was barred from
       drain, intake and any later flush stop for good. With random addresses
       about a third of the rows are full at 75% occupancy.
     - A miss on a full row waits and forces a victim drain of the row's
       oldest line, whatever the watermarks and DRAM-bank order. Only lines
       with a write in progress are barred, and a slot is free once read out,
       so the wait is short. A planned preference for lines of full rows in
       ordinary drains was left out of the RTL, because the forced drain alone
       ends the wait.
     - sets run (five and more lines per row below the watermark, then a
       flush). Pipeline model under ``make model``, not built yet.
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
   * - R3
     - serious
     - Misses A then B in one row. B reads the row before A's allocation is
       written, and B's write-back of the whole row restores the old tag over
       A's way. A read of A then misses and a partial A drains to a wrong
       address.
     - Every pending allocation of the row is bypassed into the later compare,
       into the row data that the later allocation writes and out of its
       free-way choice.
     - sets run (back-to-back misses to one row, then reads and drains of each
       line). Pipeline model, not built yet.
   * - R4
     - serious
     - A tag lookup at W1 and an allocation write at W3 collide on the single
       tag port every line, so intake settles at one line per 3 cycles.
     - Lookups and allocation writes use opposite cycle parities, with the
       allocation written three cycles after the lookup. Intake writes to the
       byte-valid and line stores take the parity that drain reads leave.
     - workload (``intake_cycles_per_line`` 2.0 or less).
   * - R5
     - serious
     - A merge write-back at W4 meets a read or drain of another line in the
       same half macro. Two accesses share one port, and a read given priority
       sees the bytes before the merge.
     - The W4 write-back owns its macro and byte-valid word. A read or drain
       that falls on it waits one cycle, and a read of the same slot comes
       after it in the pipeline.
     - merge run (merges interleaved with reads and drains in one bank). An RTL
       assertion that no macro gets two requests in a cycle, not built yet.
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
       CURRENT_RATE and the ``ck_core_out`` period afterwards.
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
       is offered, and an access in the first cycle after each reset ends).
   * - R8
     - moderate
     - Firmware selects a source whose PLL is not running. The mux drops the
       old enable and waits for edges that never come, so ``ck_core`` stops
       with acknowledged lines held and a later ``pf_req`` is never seen.
     - A presence check in ``ck_apb`` watches each source, and an UPDATE for a
       source without edges is refused with ``apb_pslverr``.
     - rate_switch (stops ``ck_b`` and requests SLOW, expects the refusal and
       an unchanged ``ck_core_out``).
   * - R9
     - moderate
     - The credit loop is about 30 cycles. With DRAIN_DEPTH 8, inside the
       accepted range, a line drains every 3.75 cycles and a full flush takes
       about 970 cycles. The flush sum also left out the drain-port stages.
     - DRAIN_DEPTH is at least 16, chosen from 16 to 32 at the first synthesis.
       The flush is counted from ``pf_req`` at the pin to an empty queue and
       tracker, about 552 cycles, and ``pf_done``'s crossing is outside it.
     - flush_fast, flush_slow (``flush_cycles`` 600 or less, DRAM model at its
       24-cycle worst case). workload (``drain_cycles_per_line``).
   * - R10
     - moderate
     - The insertion delay summed at SS through a pin buffer, the mux, a
       separate test mux, trunk buffers, a root gate and three tree levels is
       about 430 ps before wire, against 350.
     - The test mux is folded into the mux's output gate, the trunk is a
       strong buffer pair on upper layers, root gates are regional with at most
       two levels under each, and the budget is rederived from the first tree.
     - Insertion-delay script on the first clock-tree run in FAST and SLOW,
       not built yet.
   * - R11
     - moderate
     - The grid had no M7 straps, so M8 reached M6 only where parallel straps
       overlapped. The drop could not be derived and a supply could be open.
     - M7 straps join M6 to M8, each layer crosses the next at right angles,
       and vias use the cut pitches that the spacing rules need.
     - The sign-off grid and IR-drop checks, and the flow's supply check
       (every supply pin on its net, every shape joined) at each stage through
       placement in CI.

Two points were noted without being faults. The W1 same-line check against
every drain in flight is the tightest logic path (about 820 of 970 ps). The 40
ps early clock at the macros covers only part of their 58 ps hold need at FF,
so hold buffers are expected at the macro inputs.

Second review
-------------

A later review of the plan against the requirements found five more cases. It
was a reading of the plan, and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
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
       with the front end pausing between beats).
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
     - Sign-off timing and port checks in FAST and SLOW at SS and FF, with the
       neighbours' register window in the clock constraints.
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
       the same line, then its drain). random with seed 1.
   * - S4
     - serious
     - The queue is full at ``pf_req`` and the front end keeps reading held
       lines. Once occupancy falls below the high watermark, reads win the
       macro cycles and delay drains, and about 50 such delays break the 600
       cycles. Reads to the bank being drained can stop it.
     - From the synchronized ``pf_req`` until the flush is done, drains have
       priority over reads at every macro, whatever the occupancy. Reads are
       still accepted and answered.
     - power_fail (full queue, continuous reads of held lines and of the bank
       being drained, ``flush_cycles`` 600 or less).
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
     - reset_apb (its last phase asserts both resets in SLOW with ``ck_b``
       stopped, and ``ck_core_out`` must then run at 1.0 ns). Four-state power-up
       simulation, not built yet.
