046: release 6.0, development sign-off
======================================

``make signoff SIGNOFF_FLAGS=--record`` on the development build at 40b3fe1
(the search with the pick and the marked line left out before it, the
search registers on the drain clock, bench patch 6 with three rewrite
streams). The layout was made from synthesis by the flow of release 5.0.

Sign-off
--------

SIGNOFF PASS, 29 passed, and ``runs/signoff.csv`` written. Routed DEF
SHA-256 d918c35c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 044 (release 5.0)
     - Run 046
   * - Setup at SS, FAST / SLOW / SHIFT
     - +62.9 / +146.7 / +616.8 ps
     - +64.7 / +81.4 / +637.8 ps
   * - Hold, worst mode, SS / TT / FF
     - +19.2 / +5.2 / +6.6 ps
     - +27.2 / +7.5 / +6.6 ps
   * - Cells at synthesis, standard cells routed
     - 55,393, 65,135
     - 61,558, 73,238
   * - Skew and insertion at SS
     - 39.3, 322.2 ps
     - 61.8, 343.5 ps
   * - Standard-cell power at full load, all
     - 29.758, 88.60 mW
     - 30.756, 89.57 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.8% (980 of 982), 99.8% (428 of 429)

The worst setup path at SS is the filled-row queue's again. SLOW's worst is
the recovery of the FAST reset synchronizer at the mux's first FAST stage,
whose launch clock is 13 ps later than in release 5.0. Coverage misses the
fallback of ``slot_leave`` on the leaving head's next line without its
check, which the search now comes ahead of.

Project steps
-------------

``make signoff`` ended with exit 1 on two planted cases that no longer ran
as meant, every other step passing:

::

   build/checks/bench_depth_fault/rtl/wpq_core.sv:672: error: wpq_drain_sched has no port window_epoch
   planted case tests/cases/drain_faults/wpq_drain_sched_no_lookahead.sv did not run through the bench

   spare_reach_fails: spares_used left the flop of its cluster unreported

The planted scheduler lacked the search's ports. It now has them, with its
search unused, and is caught again (2.0008 cycles per line). The used-spares
case took cluster r09c03, whose loss leaves dff 19.43 um from a spare in this
layout, under the 20 um limit. It now takes cluster r01c09, and the misses of
nand2, oai21 and dff (29.29, 28.93 and 30.25 um) are reported (7bc1361).

Mutants
-------

28 of 30 and 18 of 20 caught. Survivor 13 was a new one, a bit of the
search's last-line select in its fourteenth group stuck at 1. It changes the
search's highest line only when no window line stands in slots 224 to 255,
which no bench stream met. Outside the repository, 1,200 random rewrite
streams over all rows and 1,200 over rows 0 to 52, 53, 54 or 55 met no
failure with the mutant that the RTL did not share. Of 3,000 more over rows
0 to 52, 53 or 54, one fails with the mutant (a line leaving 85 allocations
ahead of a held one) and passes without it, and it became drain_rewrite_rows
(19560bf). The other
survivors (14, 91, 110) are those of release 5.0 under the new draw's
numbers.

The idle share was 2.34% (0.720 of 30.756 mW). The views, the LEF's
comparison, the constraint table, Liberty against flat timing and the
forwarded clock passed.
