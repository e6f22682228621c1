038: release 4.0, the look-ahead laid out and reviewed
======================================================

The drain pick's look-ahead was laid out three times in the development
checkout before it was signed off (run 039). The first two layouts were
stopped: one for timing, one for a fault that the design review found.

First form (9372621)
--------------------

Every list head was compared with every row and line that the lookup holds,
and free heads were found by two priority loops. Synthesis's layout estimate
missed the clock, and placement confirmed it::

   [FLOW-040] 55632 cells ... the clock of 1000 ps is missed by 70 ps
   placed fast: worst slack -0.088 ns, wns -0.088 ns, tns -4.201 ns

The worst paths ran from ``pick_slot`` through the commit into the new
selection. The run was stopped in the tree stage. A rewrite that worked out
both outcomes of the commit first missed by 302 ps: the two priority loops
had become a ripple chain of about 30 AOI/OAI cells behind the list tails.

Second form (0ae9b3f)
---------------------

Free heads are selected one-hot (lowest bank of the pool by a mask per bank),
the late row of the incoming beat is compared only with the chosen head, the
pick's next line and the free head, and a head counts as its bank's tail when
its list holds one line. Synthesis met the clock with 9 ps to spare (release
3.0: 15 ps).

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the layout: placement -96 ps
at FAST, +25 ps after the tree's repair, +62 ps at the final stage. Sign-off
passed every check up to gate simulation, among them slack, before the run
was stopped: the design review had found H3 (a second victim picked in the
cycle in which the first commits), which changes the RTL (2903cf6).

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis estimate
     - Placement, FAST
     - Refusals with room, sweep of 1,055 streams
   * - release 3.0 (5723a71)
     - +15 ps
     - -149 ps
     - 479
   * - 9372621
     - -70 ps
     - -88 ps
     - 70
   * - 0ae9b3f
     - +9 ps
     - -96 ps
     - 79
   * - 2903cf6 (run 039)
     - -1 ps
     - -42 ps
     - 82

The sweep is outside the repository: a copy of the bench with a monitor of
refused commits, 1,055 streams that mix full-line writes out of order,
interleave two streams or rewrite held lines, and 4,800 sequential streams
(300 start addresses, DRAIN_DEPTH 16 and 32, DRAM latency 8, 16, 24 and
random, FAST and SLOW), in which every RTL above loses no slot and 48 stall
intake once at the first fill.
