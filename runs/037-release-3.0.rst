037: release 3.0, clean-checkout sign-off with the release bars
================================================================

A clean clone of 4a594e6 with ``build/`` empty and the lock beside it ran
``make signoff SIGNOFF_FLAGS=--release`` from 19:18 to 20:10 (52 minutes),
with exit 0. It rebuilt the layout from synthesis and made the same routed
DEF as run 036 (SHA-256 46a0d503), the same clock report, forwarded-clock
figures and Liberty comparison, and the same project results::

   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       24 of 24 items passed
   SCAN SHIFT PASS 16 chains, 1204 edges
   RESET X PASS 6 scenarios: fast slow core_first apb_first apb_late apb_stopped
   BENCH DEPTH PASS 2 tests at DRAIN_DEPTH 32: drain_stream_deep workload
   spare_reach PASS every function within 14.76 um of every standard cell
   COMPARE LEF PASS size, pins, pin shapes, signal pin order and obstructions equal
   idle_power: ratio 2.21%, limit 15%
   worst_paths PASS FAST setup SS +64.1 ps, FAST hold FF +9.6 ps, SLOW setup SS +162.4 ps,
     SLOW hold FF +8.5 ps, SHIFT setup SS +613.6 ps, SHIFT hold FF +9.9 ps

``report.json`` has ``"release": true`` and ``signoff/pending`` is empty.
Every planted case of the project's steps was caught. The figures are those
of run 036's table and of the README. Not run here: the Liberty and SDC
comparison with release 2.1, which needs release 2.1's views from a build
at d927926 and was run once beside run 036 (integration notes, Release 3.0).
