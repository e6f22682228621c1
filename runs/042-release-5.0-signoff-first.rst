042: release 5.0, first whole sign-off and the forwarded clock
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the development checkout at
3311456 (RTL fb2b2c2, bench patches 1 to 5) and rebuilt the layout from
synthesis with the flow of release 4.0. Two earlier starts of the same
command, at a9d96c2 and 8c9e43a, were stopped by hand when the design reviews
changed the RTL (448e496, fb2b2c2).

Sign-off passed, and every project step but two passed with its planted
cases::

   SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   worst_paths PASS FAST setup SS +72.0 ps, FAST hold FF +8.4 ps, SLOW setup SS +88.0 ps,
     SLOW hold FF +7.1 ps, SHIFT setup SS +616.8 ps, SHIFT hold FF +9.1 ps
   idle_power: full load 29.558 mW over 2000.0 ns
   idle_power: ratio 2.37%, limit 15%
   mutants: survivors 13, 30, 91 and 110, as in release 4.0

The forwarded clock missed its window at SS in both functional modes, in
the clock report and with one corner loaded a session::

   forwarded_clock: SS  FAST  ck_core_out   152.4 to   176.8 ps, window 145 to 175: OUTSIDE
   forwarded_clock: SS  SLOW  ck_core_out   150.9 to   175.9 ps, window 145 to 175: OUTSIDE

so ``make signoff`` ended with exit 1, and the figures it wrote to
``runs/signoff.csv`` were not kept.

Cause
-----

``ck_core_out`` is taken at the mux output through a fixed chain of five
buffers, and the same output drives the clock tree's root buffer. The tree
builder picked that buffer itself: a BUFx4f in release 4.0, a BUFx12f here.
The larger input load slowed the mux output gate, and with it every edge of
``ck_core_out``, by about 4 ps. The tree below was otherwise shorter than
release 4.0's (insertion 320.3 ps against 343.8, skew 42.8 ps against 55.6).

The routed netlist was timed again with one corner a session, once for each
candidate, with the root or the chain's last cell swapped in the netlist and
the routed parasitics kept:

.. list-table:: ``ck_core_out`` in FAST with OCV, ps
   :header-rows: 1

   * - Change on run 042's layout
     - SS (145 to 175)
     - TT (108 to 135)
     - FF (80 to 107)
   * - none (root BUFx12f)
     - 152.4 to 176.8
     - 112.5 to 129.8
     - 90.3 to 103.5
   * - root BUFx4f
     - 148.9 to 172.3
     - 109.9 to 126.3
     - 88.2 to 100.8
   * - root BUFx6f
     - 149.5 to 172.9
     - 110.3 to 126.9
     - 88.6 to 101.3
   * - root BUFx8
     - 148.5 to 171.7
     - 109.6 to 125.9
     - 88.0 to 100.5
   * - last chain cell HB1xp67 (L) for HB2xp67 (SL)
     - 147.9 to 171.9
     - 108.5 to 125.3
     - 86.5 to 99.1
   * - last chain cell BUFx2 (SL)
     - 137.5 to 159.4
     - 102.1 to 117.6
     - 82.4 to 94.3

A BUFx6f root leaves the most margin at both binding edges (2.1 ps at SS,
2.3 ps at TT) and keeps the chain that releases 1.0 to 4.0 were balanced
with. Given to the builder as its root buffer (2b8c414), it was placed 9 um
south of the mux output, and ``ck_core_out`` came out 17 ps later still
(169.0 to 194.8 ps at SS, outside all three windows, with the views of that
layout). The flow now lets the builder place and size the root and then sets
it to a BUFx6f where it stands, before the forward chain goes in
(flow/cts.tcl). The layout is then built again from the tree stage
(run 043).
