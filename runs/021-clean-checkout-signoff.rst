021: make signoff from a clean checkout, with the mended Liberty comparison
==========================================================================

A clone of main at 8bb4dfd in a new folder, with ``build/`` empty, ran
``make signoff`` from 23:53 (no ``--record``: the sign-off compared its
figures with those that run 018 had recorded). Nothing that synthesis or the
layout reads had changed since run 018, and the layout came out the same:
``make gds`` ended at 00:08, and the routed DEF has SHA-256 89b48183 like
run 018's. The whole sign-off passed at 00:56 on 15 cores:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  slack        66 of 66 items passed, 933 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1405 s
   PASS  clocks       21 of 21 items passed, 2727 s
   PASS  sdc          35 of 35 items passed, 2731 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 133 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of report.json equals run 018's: setup at SS +14.4 / +43.9 /
+613.8 ps in FAST / SLOW / SHIFT, hold +35.9 ps at SS, +7.6 ps at TT and
+9.0 ps at FF (worst mode), 89.10 mW, IR drop 8.79 mV, die 42,967 um\ :sup:`2`,
51,244 cells at synthesis and 64,642 routed.

The project's steps then ran in the same checkout, from 00:56 to 01:46, and
``make signoff`` ended with exit 0 after 113 minutes in all:

.. code-block:: text

   SCAN SHIFT PASS 16 chains, 1155 edges                      (placed netlist)
   RESET X PASS 27 outputs in 7493 samples
   SCAN SHIFT PASS 16 chains, 1155 edges                      (routed netlist)
   idle_power: ratio 2.11%, limit 15%
   constraint_table PASS
   constraint_table_fails: PASS, every planted case was caught
   liberty-compare-fails: PASS, the SLOW model in place of the FAST one was refused
   cell_kinds PASS 534567 instances in 24 kinds, 64642 standard cells
   worst_paths PASS FAST setup SS +14.4 ps, FAST hold FF +10.0 ps, SLOW setup SS +43.9 ps, ...

The clock report and the Liberty comparison's table (all nine mode and corner
sessions) are the same files, byte for byte, as those of run 018 and run 020,
and so are the hand-off views but the GDS, which differs only in the dates
of its library and its 284 structures (a digest of its records without those
dates is the same). The picture is pixel for pixel run 018's; only its time
stamps changed, so it was not committed again.

``make forwarded-clock forwarded-clock-fails``, which came after 8bb4dfd, ran
on the same build once the checkout was fast-forwarded to bd3e75c (nothing
that the layout or the sign-off reads changed): every scene inside its window,
as in run 020, and the planted case refused.
