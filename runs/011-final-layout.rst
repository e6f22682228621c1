011: final layout of d6499d1
============================

Flow at e96b09d, RTL at d6499d1. The forwarded clock passes a fifth buffer,
and the first stage of the SRAM clock branch is an x4, to keep the skew over
all sinks clear of the limit. ``make gds`` from the tree took 10 min 11 s on 4
cores (tree 1 min, repair 3 min, route 3.5 min, ECO round 1 min, fill and
final views 30 s, GDS 10 s), ``make clock-report`` 2 min.

.. list-table::
   :header-rows: 1

   * - Figure (final, extracted)
     - Run 010
     - Run 011
   * - skew over all sinks SS / FF / TT
     - 78.9 / 51.4 / 60.8 ps
     - 61.7 / 52.6 / 55.6 ps
   * - insertion, SS
     - 336 ps
     - 335 ps
   * - macros ahead of the registers' mean SS / FF / TT
     - 35 / 27 / 29 ps
     - 21 / 24 / 22 ps
   * - ``ck_core_out`` at its pin SS / FF / TT
     - 153 / 84 / 110 ps
     - 168 / 93 / 121 ps
   * - FAST / SLOW worst setup, SS
     - +24 / +64 ps
     - +13 / +146 ps
   * - worst hold SS / FF / TT
     - +42 / +16 / +13 ps
     - +46 / +16 / +12 ps

The skew now has 18 ps in hand, at the price of the SRAMs' lead, which is
half the plan's 40 ps. The read paths from the SRAMs still meet setup, and
their inputs' hold is met with buffers in the bands that the floorplan keeps
at their pins.

``signoff run --only slack,electrical,clocks,routing``:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 526 s
         fail pending/slew/*: nothing fails under the pending row wpq:electrical:slew/*: remove the row
   PASS  slack        66 of 66 items passed, 528 s
   PASS  routing      5 of 5 items passed, 635 s
   PASS  clocks       21 of 21 items passed, 1681 s
   figures: wire_length_um=8.2158e+05 period_ns=1 setup_slack_ns=0.014987 hold_slack_ns=0.006869

Sign-off's own figures: FAST setup +15 ps and SLOW +151 ps at SS, hold +45,
+15 and +7 ps at SS, FF and TT (the TT figure is SLOW's, 0.8 ps under FAST's,
which the flow no longer times apart), clock slew 29 ps at TT. The whole run
took 28 minutes on 8 cores, the clocks check 28 of them. The electrical group
fails only on the pending row, which can be taken out.

The checks that the flow writes were each seen to fail once: the clock report
on a tree with the SRAMs left on the mux output (run 004) and on the forwarded
clock 0.5 ps under its TT window (run 010), and the router check of
``flow/route.tcl``, the same lines as in ``flow/eco.tcl`` and
``flow/finish.tcl``, on a planted report with one marker ("1 routing rule
violations left").

Not checked here: the groups that ``--only`` left out (lock to record, drc and
lvs among them), which the whole sign-off runs.
