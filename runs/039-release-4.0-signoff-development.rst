039: release 4.0, whole sign-off in the development checkout
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the development checkout at
02c3327 (RTL 2903cf6, bench with drain_backstep and drain_interleave) and
rebuilt the layout from synthesis. Sign-off passed and wrote
``runs/signoff.csv``::

   SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   worst_paths PASS FAST setup SS +48.0 ps, FAST hold FF +11.2 ps, SLOW setup SS +162.1 ps,
     SLOW hold FF +10.5 ps, SHIFT setup SS +577.4 ps, SHIFT hold FF +12.0 ps
   idle_power: full load 30.706 mW over 2000.0 ns
   idle_power: ratio 2.48%, limit 15%

``make signoff`` ended with exit 1, because three planted cases of the
project's steps no longer fitted the new RTL:

* ``check-reset-x-fails`` and ``check-reset-x-routed-fails``: the patch that
  takes the drain pick's slot 0 out did not apply. Written again, it was not
  caught by either check, because the new selection has no ``if`` on an
  unknown and the pick stays out of every output. The case was dropped, and
  the routed check's twin now takes the pslverr flop's reset out
  (15c7775, a6a43b3).
* ``bench-depth-32-fails``: release 2.1's scheduler no longer elaborates
  against the core's ports, and the compile error had been counted as a
  catch. The planted case is now the scheduler without its look-ahead, which
  loses a slot in drain_stream_deep (2.0008 cycles per line), and a case that
  does not run through the bench fails the target.

The three targets then passed on the same build, and the old scheduler was
reported as not run through.

Sign-off's mutant check caught 27 of 30 (90%) and 18 of 20 in control
(90%). Survivor 6 sets bit 6 of the free head's slot for one DRAM bank
(``list_head[70]`` of the flattened array), so a stand-in can drain a line
far younger than the oldest while the bench's rules see nothing.
drain_free_head was written for it (f939459), first for bank 8. The
synthesized netlist numbers the array from its far end, so the mutated bit is
bank 23's, and run 040's first start, at f939459, still showed the survivor.
The test now stands bank 23's head in (c0d278a). Survivor 110 holds
``full_found`` at 1 in the full-row search, which changes nothing that
``spare_ready`` does not check again against ``row_full``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 037)
     - Run 039
   * - Setup at SS, FAST / SLOW / SHIFT
     - +64.1 / +162.4 / +613.6 ps
     - +48.0 / +162.1 / +577.4 ps
   * - Hold, SS / TT / FF
     - +27.4 / +7.1 / +8.5 ps
     - +28.5 / +10.0 / +10.5 ps
   * - Cells at synthesis, standard cells routed
     - 51,814, 61,725
     - 55,633, 65,944
   * - Power, standard cells at full load / all
     - 29.652 / 88.52 mW
     - 30.706 / 89.58 mW
   * - Skew SS / insertion
     - 56.0 / 339.0 ps
     - 55.6 / 343.8 ps

The worst FAST path runs from ``u_core.u_state.list_tail[20]`` through the
single-line compare and the free-head select to ``u_core.u_sched.pick_slot``
(27 cells). Release 3.0's ran in the full-row search.
