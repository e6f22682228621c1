040: release 4.0, clean-checkout sign-off with the release bars
================================================================

A clean clone of c0d278a with ``build/`` empty and the lock beside it ran
``make signoff SIGNOFF_FLAGS=--release`` from 23:43 to 00:42 (59 minutes),
with exit 0. It rebuilt the layout from synthesis and made the same routed
DEF as run 039 (SHA-256 5a557191), the same clock report, forwarded-clock
figures and Liberty comparison, and the same project results::

   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       24 of 24 items passed
   SCAN SHIFT PASS 16 chains, 1189 edges
   RESET X PASS 6 scenarios: fast slow core_first apb_first apb_late apb_stopped
   reset_x_base_fails: PASS, build/checks/reset_twin/synth/wpq.v failed in fast slow core_first apb_first apb_late apb_stopped
   BENCH DEPTH PASS 2 tests at DRAIN_DEPTH 32: drain_stream_deep workload
   planted case tests/cases/drain_faults/wpq_drain_sched_no_lookahead.sv caught
   spare_reach PASS every function within 14.83 um of every standard cell
   COMPARE LEF PASS size, pins, pin shapes, signal pin order and obstructions equal
   idle_power: full load 30.706 mW over 2000.0 ns
   idle_power: ratio 2.48%, limit 15%
   worst_paths PASS FAST setup SS +48.0 ps, FAST hold FF +11.2 ps, SLOW setup SS +162.1 ps,
     SLOW hold FF +10.5 ps, SHIFT setup SS +577.4 ps, SHIFT hold FF +12.0 ps

``report.json`` has ``"release": true`` and ``signoff/pending`` is empty.
Sign-off's mutant check caught 28 of 30 and 18 of 20 in control, one more
of each proved equivalent. drain_free_head now catches run 039's survivor 6.
The survivors are 13, 30, 91 and 110 (specification, Testbench).

An earlier start of this run, at f939459, was stopped in its after-steps
when its mutant check still showed survivor 6: drain_free_head had stood
DRAM bank 8's head in, and the mutated bit is bank 23's (run 039's record).
c0d278a changes only that test.

Not run here: the Liberty and SDC comparison with release 3.0, which needs
release 3.0's views. It was run once on run 039's views against those of
run 037's build (integration notes, Release 4.0): all 25,176 arcs present,
82,003 tables moved by more than 0.5 ps, SDC equal by kind, LEF the same
file. Full-load standard-cell power is above the 30.245 mW goal of release
2.0's hold repair (README, What is open).
