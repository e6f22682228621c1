013: layout of the frozen RTL
=============================

Run 012 and the bench turned up two faults of the RTL at d6499d1: the reset
synchronizers' scan bypass, whose synthesized form let the raw resets reach
every flop (45fc94e), and the drain ranking, which stopped with the drain
clock while lines came in (acf0d76). We built the layout of acf0d76 from
synthesis (``make gds``, 14 minutes on 6 threads) and ran the whole sign-off
and the project's checks on it. The sign-off run was stopped in its clocks
check after 58 minutes, once the two misses below were known, so it has no
verdict and no report.

.. code-block:: text

   PASS  structure    7 of 7 items passed      (the fifteen APB inputs listed)
   PASS  crossings    18 of 18 items passed    (each raw reset reaches only its synchronizers)
   PASS  equiv, gatesim, rtl, mutants, coverage, bench, design, size, lock
   PASS  placement, grid, lvs, macros, parasitics, slack, corners, power, drc, ir, routing
   FAIL  electrical   slew/FAST/SS: 9 pins over; worst rebuffer3442/A 0.3288 ns (at most 0.32)

   clock_report: FAST SS: skew 63.6 ps over every sink (limit 80)
   clock_report: FAST SS: insertion 352.5 ps from the ck_a pin (limit 350)

The flow's figures after the ECO round were FAST +8 ps and SLOW +58 ps at SS,
hold +45, +16 and +21 ps at SS, FF and TT, 66,775 cells and 61.7%
utilization. Both scan shift checks (placed and routed), the four-state reset
check and the shares check passed.

Two misses remained, each mended in the flow.

* Insertion. The latest sinks hung on one leaf of the write region, nine
  stages below the ``ck_a`` pin. The new stage ``flow/insertion.tcl`` gives the
  leaf buffers and leaf gates above every sink later than 345 ps the SLVT
  flavour of the same cell. A first try did this inside the ECO round, whose
  constraints had been read before the swap. The port budgets count from the
  registers' mean arrival, which the swap moves, so the round repaired against
  stale budgets and the final extraction read FAST at -7.7 ps on the
  ``fe_rd_valid`` input. As a stage of its own, ahead of the round, it left
  FAST at +13 ps.
* Slew on the scan enable's tree. Setup repair had strung x1 inverters
  (``rebuffer*``) into the tree after the clock tree stage had made every
  driver an x8. The tree stands under case analysis in every mode, so no
  repair sees its slew. The ECO round now makes every driver in the tree an x8
  again after its repairs.

The clock report process was stopped once by the kernel for memory, beside
the sign-off run (24 GB), and was run again alone.
