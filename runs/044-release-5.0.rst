044: release 5.0, sign-off from a clean checkout
================================================

A clean clone of 746eb05 with ``build/`` empty ran ``make signoff
SIGNOFF_FLAGS=--release``. It built the layout from synthesis and ran the
whole sign-off with the release bars and the project's steps, and ended with
exit 0 after 60 minutes::

   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       24 of 24 items passed, 0 s
   worst_paths PASS FAST setup SS +62.9 ps, FAST hold FF +8.1 ps, SLOW setup SS +146.7 ps,
     SLOW hold FF +6.7 ps, SHIFT setup SS +616.8 ps, SHIFT hold FF +8.1 ps
   idle_power: ratio 2.53%, limit 15%
   planted case tests/cases/drain_faults/wpq_drain_sched_no_lookahead.sv caught

The report carries ``"release": true`` and ``signoff/pending`` is empty.
The routed DEF is the development run 043's (SHA-256 ac51e8f7), and every
figure of the README and of the integration notes (Release 5.0) is the same
in both runs. Every project step passed with its planted cases, among them
the deep-stream case as mended after run 043.
