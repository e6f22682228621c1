043: release 5.0, whole sign-off in the development checkout
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the development checkout at
0a8b2db (RTL fb2b2c2, bench patches 1 to 5, the tree stage's BUFx6f root),
on the layout that the flow had built again from the tree stage. Sign-off passed and wrote
``runs/signoff.csv``::

   SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   worst_paths PASS FAST setup SS +62.9 ps, FAST hold FF +8.1 ps, SLOW setup SS +146.7 ps,
     SLOW hold FF +6.7 ps, SHIFT setup SS +616.8 ps, SHIFT hold FF +8.1 ps
   idle_power: full load 29.758 mW over 2000.0 ns
   idle_power: ratio 2.53%, limit 15%
   forwarded_clock: SS  FAST  ck_core_out   149.7 to   173.1 ps, window 145 to 175: inside

``make signoff`` ended with exit 1, because one planted case no longer
fitted the new RTL. ``bench-depth-32-fails`` puts the scheduler without its
look-ahead in place of the RTL's and must fail the deep stream. With the
burst's first pick now at the allocation edge, drain_stream_deep takes
another course, and that scheduler loses no slot in it::

   drain stream from ea863b74, DRAIN_DEPTH 32: drain 2.0000 cycles per line over 1200 lines, 0 of 1289 drain gaps over 2 cycles
   planted case tests/cases/drain_faults/wpq_drain_sched_no_lookahead.sv was not caught

Two other faults planted in the current scheduler (no next-line stand-in,
no free-head stand-in) passed the stream too. The scheduler without its
look-ahead together with release 4.0's drain clock, off in the allocation
cycle that starts a burst, loses the slot as before (2.0008 cycles per
line, one gap of 3 cycles before 0xea863b8c). That pair is now the planted
case (9f1d497, f09f8be), and the target passed on the same build. The deep
stream and the workload pass at DRAIN_DEPTH 32 on the RTL itself.

Every other project step passed with its planted cases. The routed DEF has
SHA-256 ac51e8f7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 040)
     - Run 043
   * - Setup at SS, FAST / SLOW / SHIFT
     - +48.0 / +162.1 / +577.4 ps
     - +62.9 / +146.7 / +616.8 ps
   * - Hold, worst mode, SS / TT / FF
     - +28.5 / +10.0 / +10.5 ps
     - +19.2 / +5.2 / +6.6 ps
   * - Skew at SS, insertion from ``ck_a``
     - 55.6 ps, 343.8 ps
     - 39.3 ps, 322.2 ps
   * - ``ck_core_out``, one corner a session, SS / TT / FF
     - 148.0–172.0, 108.8–126.0, 87.2–100.4 ps
     - 148.1–173.1, 108.9–127.0, 87.3–101.4 ps
   * - Cells at synthesis, standard cells routed, hold cells
     - 55,633, 65,944, 1,393
     - 55,393, 65,135, 1,171
   * - Power, standard cells at full load / all, idle share
     - 30.706 / 89.58 mW, 2.48%
     - 29.758 / 88.60 mW, 2.53%
   * - SLVT share, spare reach
     - 4.69%, 14.83 um
     - 10.57%, 14.57 um
   * - Mutants caught, survivors
     - 28 of 30, 18 of 20; 13, 30, 91, 110
     - 28 of 30, 18 of 20; 13, 30, 91, 110
