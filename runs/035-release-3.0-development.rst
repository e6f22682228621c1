035: release 3.0, the two mends and their first layouts
=======================================================

These runs made release 3.0 in the development checkout, from f06245d to
5723a71. Release 2.1's function was folded into ``rtl/`` and
``constraints/``, and two faults of the RTL that release 2.1 ships were
mended: ``pf_done`` could show a finished flush while the APB domain's reset
synchronizer was still in reset, and the drain scheduler lost readout slots
on sequential full-line streams. The drain mend changes the scheduler's
logic on its critical paths, which spares cannot carry, so release 3.0 is a
new layout from synthesis.

The faults
----------

``pf_done`` was ANDed with ``rst_apb_n`` alone. After a finished flush, an
APB reset alone brought it back to 1 at the instant of the release, with no
``ck_apb`` edge since, and after both resets with ``ck_apb`` stopped it stood
at 1 from the release of ``rst_apb_n`` until ``ck_apb`` ran again, while the
core already took and acknowledged writes. The bench's new runs show it on
release 2.1's RTL (f06245d)::

   pf_done 1 after rst_apb_n alone for 2 ck_apb cycles following a pin flush,
     0.001 ns and 0 ck_apb edges after rst_apb_n was released
   pf_done 1 after both resets with ck_apb stopped after a pin flush,
     0.001 ns and 0 ck_apb edges after rst_apb_n was released

The four-state check's new scenario ``apb_stopped`` (both resets released
together with ``ck_apb`` stopped, ``ck_apb`` starting 200 core cycles later)
shows the power-up form: ``pf_done`` follows the done synchronizer's second
flop, which wakes unknown. 3c59b5c ANDs ``pf_done`` with ``apb_reset_n`` as
well, as ``apb_pready`` and ``apb_pslverr`` are.

The drain scheduler registers a pick a cycle ahead and commits it if the line
is still free. A list head whose row the lookup was about to use gave way to
its next line only when that line was in the head's epoch, and a full row's
pick had no look-ahead at all, so the pick stayed on a line that the row
guard then refused, and the readout slot passed with no line. At full load
the slot is never recovered, and the queue holds one line more from then on.
The bench's sequential streams (``drain_stream*``, DRAM answering 24 cycles
after the last beat) on release 2.1's RTL::

   06a6a946 (write 287, row 38) starts 4 cycles after 06a6a949; drain 2.0017
   6a7f1d46 (write 31, row 54) 4 cycles after 6a7f1d49, and 6a7f2146
     (write 1055, row 5) 4 cycles after 6a7f2149; drain 2.0033;
     intake 2.0017, one 2-cycle stall at write 731
   ea863b8c (write 24, row 9) 3 cycles after ea863b99 (DRAIN_DEPTH 32); drain 2.0008

0127709 makes a head that will be refused at the next commit (it commits, a
write is pending on it, or its row is about to be guarded) give way a cycle
ahead, to the next line of its list within one epoch or to another list's
head of its rank, keeps that stand-in while the head's row is in use, and
holds back a full row's turn while its row is in use. A scratch sweep
outside the repository (300 start addresses, DRAIN_DEPTH 16 and 32, DRAM
latency 8, 16, 24 and random, FAST and SLOW) found 590 of 4,800 streams
losing slots before and none after; 3 of the 300 addresses still stall intake
once for 2 cycles at the first fill, where five lines of the stream meet in
one row (the bench's ``drain_stream_fold``, from 0xc17fffba).

The change's review ran the four-state check on it, and ``apb_late`` stalled
until its time limit: a head that was its list's last line committed, the
pick loaded the line's next link, which is never written and has no reset,
and the new pending term kept the pick unknown. 5723a71 never loads the link
of a last line, and all six scenarios pass. The review also found that an
epoch can span more than 32 allocations while an old line stays held, so the
rule is stated in epochs (specification, Drain).

Layouts
-------

``make final`` of the folded RTL (before the mends) and of 0127709 (the drain
mend without 5723a71's one-term change), both with the flow unchanged, by the
flow's own timer at its final stage:

.. list-table::
   :header-rows: 1

   * - Scene
     - Folded RTL, setup / hold
     - 0127709, setup / hold
   * - FAST at SS
     - +37 / +32 ps
     - +41 / +34 ps
   * - SLOW at SS
     - +192 / +32 ps
     - +98 / +34 ps
   * - SHIFT at SS
     - +611 / +32 ps
     - +606 / +34 ps
   * - FAST at FF / TT
     - +257 / +12, +203 / +12 ps
     - +249 / +7, +185 / +11 ps
   * - SHIFT at FF
     - +802 / +12 ps
     - +805 / +3 ps

The worst ``ck_core`` paths of both stay inside the scheduler's full-row
search (``draining`` to ``spare_row``, ``filled_out`` to ``filled_count``),
at +37 and +41 ps in FAST, so the stand-in logic did not become critical.
Neither layout was signed off; run 036 signs off 5723a71.
