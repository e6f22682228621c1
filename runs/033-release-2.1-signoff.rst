033: make signoff of release 2.1 from a clean checkout
=======================================================

A clone of main at 260ab91 in a new folder, with ``build/`` empty and the
lock beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 01:01:23.
Synthesis and the flow rebuilt release 2.0's layout, whose routed DEF had
release 2.0's SHA-256 (8771863b) at 01:20. The ECO's synthesis, the patch
(proved in its third round, 37 spares) and its two layout stages followed,
and the ECO's routed DEF came out with SHA-256 224d47c4, the same as run
032's. The whole sign-off of ``signoff/wpq_eco.toml`` then passed at 02:34
and recorded ``runs/signoff.csv``, with the steps that read only the layout
beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 423 s
   PASS  frozen       12 of 12 items passed, 473 s
   PASS  crossings    20 of 20 items passed, 686 s
   PASS  equiv        6 of 6 items passed, 798 s
   PASS  slack        66 of 66 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1609 s
   PASS  rtl          7 of 7 items passed, 1746 s
   PASS  sdc          35 of 35 items passed, 3233 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 450 s
   SIGNOFF PASS wpq: 30 passed; not applicable: antenna, rebuilt, levels, record

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=82

Every project step passed, and ``make signoff`` ended at 02:49:37 with exit
0, 108 minutes in all:

.. code-block:: text

   eco_splice: PASS
   SCAN SHIFT PASS 16 chains, 1208 edges
   RESET X PASS 5 scenarios: fast slow core_first apb_first apb_late   (RTL, and the routed netlist)
   reset_x_base_fails: PASS, build/checks/reset_twin/synth/wpq.v failed in fast slow core_first apb_first apb_late
   shares PASS gated: 13443 of 13627 flops behind a clock gate, 98.65% (limit 90.0%)
   spare_reach PASS every function within 14.61 um of every standard cell (limit 20.0 um); 77 clusters, 1309 spare
     cells, 59774 cells measured; 37 used, beyond the limit for the next change: inv 29.91 um, nand2 30.49 um,
     nor2 34.00 um, aoi21 27.05 um, oai21 30.32 um
   COMPARE LEF PASS size, pins, pin shapes, signal pin order and obstructions equal
   COMPARE SDC PASS the three modes equal by kind but for the 4 declared changes
   COMPARE MODELS PASS 25176 arcs in 9 models, 1508 tables moved by more than 0.5 ps
   constraint_table PASS
   cell_kinds PASS 425883 instances in 29 kinds, 61046 standard cells with 1309 spares, 59737 without, 1575 hold cells, 21138 decap
   idle_power: ratio 2.39%, limit 15%
   worst_paths PASS FAST setup SS +33.5 ps, FAST hold FF +10.9 ps, SLOW setup SS +160.3 ps, SLOW hold FF +10.9 ps,
     SHIFT setup SS +617.2 ps, SHIFT hold FF +10.9 ps

The four declared SDC changes are the new bound and its hold exception in
FAST and in SLOW. The Liberty comparison with flat timing covered all nine
sessions (checks within 5.5 ps, delays within 0.9 ps once derated), and the
forwarded clock, one corner a session, lay inside its window in every scene.
The cell count still names the 37 used spares as spares, by their names.
``check-eco-fails`` was added to ``make signoff`` after this run (be9b827)
and passed on the development build of the same layout.

Before and after
----------------

Release 2.0's figures are those of run 030. Setup and hold are the worst
slack of each mode and corner over every check kind.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 2.0 (run 030)
     - Release 2.1 (run 033)
     - Change
   * - FAST SS setup / hold
     - +33.5 / +34.8 ps
     - +33.5 / +34.8 ps
     - 0 / 0
   * - FAST TT setup / hold
     - +188.0 / +9.1 ps
     - +188.0 / +9.1 ps
     - 0 / 0
   * - FAST FF setup / hold
     - +241.4 / +10.9 ps
     - +240.2 / +10.9 ps
     - -1.2 / 0
   * - SLOW SS setup / hold
     - +160.8 / +34.8 ps
     - +160.3 / +34.8 ps
     - -0.5 / 0
   * - SLOW TT setup / hold
     - +240.1 / +8.6 ps
     - +239.7 / +8.6 ps
     - -0.4 / 0
   * - SLOW FF setup / hold
     - +284.9 / +10.9 ps
     - +284.7 / +10.9 ps
     - -0.2 / 0
   * - SHIFT SS setup / hold
     - +617.4 / +34.8 ps
     - +617.2 / +34.8 ps
     - -0.2 / 0
   * - SHIFT TT setup / hold
     - +737.9 / +21.6 ps
     - +737.8 / +21.6 ps
     - -0.1 / 0
   * - SHIFT FF setup / hold
     - +804.7 / +10.9 ps
     - +804.6 / +10.9 ps
     - -0.1 / 0
   * - ck_core skew, SS / TT / FF
     - 49.9 / 49.9 / 51.9 ps
     - 49.9 / 50.0 / 51.9 ps
     - 0 / +0.1 / 0
   * - insertion from ck_a / ck_b at SS
     - 345.2 / 345.3 ps
     - 345.2 / 345.3 ps
     - 0 / 0
   * - ``ck_core_out`` with OCV, SS / TT / FF (clock report)
     - 149.9-173.5 / 110.0-126.9 / 87.9-101.0 ps
     - 149.9-173.5 / 110.0-126.9 / 87.9-101.0 ps
     - 0
   * - ``ck_core_out``, one corner a session, SS / TT / FF
     - 149.8-173.7 / 109.9-127.1 / 87.9-101.1 ps
     - 149.8-173.7 / 109.9-127.1 / 87.9-101.1 ps
     - 0
   * - power in the workload, all
     - 88.17 mW
     - 88.17 mW
     - +0.002 mW
   * - standard-cell power at full load
     - 29.286 mW
     - 29.288 mW
     - +0.002 mW
   * - idle standard-cell power
     - 0.701 mW, 2.39%
     - 0.701 mW, 2.39%
     - 0
   * - IR drop, VDD / VSS
     - 7.24 / 9.29 mV
     - 7.24 / 9.30 mV
     - 0 / +0.01 mV
   * - standard cells, hold cells, decap, fill
     - 61,046, 1,575, 21,138, 337,053
     - 61,046, 1,575, 21,138, 337,053
     - 0
   * - spares used, and the farthest cell from an unused one
     - 0; 14.61 um
     - 37 (1 flop, 11 inverters, 10 NAND2, 6 NOR2, 4 OAI21, 3 AOI21, 2 BUFx4); 27.05 to 34.00 um for five functions near the APB registers, 14.61 um or less elsewhere
     -
   * - nets routed again, wire, vias
     - 887,460 um, 779,994 vias
     - 82 nets; 888,629 um, 780,531 vias
     - +1,168 um, +537 vias
   * - layers changed (frozen check, run 032's probe)
     - 
     - M1 to M7 and V1 to V6; V7, M8, V8, M9, V9, Pad unchanged
     -
   * - cells at synthesis
     - 51,192
     - 52,873 (release 2.1's RTL, for equiv)
     - 

The worst setup path of each mode is release 2.0's, away from the change.
The new paths are not critical: the request into ``u_pf_req_sync`` is bounded
by one core period from ``ck_apb`` and the update request's by the same, and
the CONTROL decode is a ``ck_apb`` path of 10 ns. The largest Liberty moves are
on the APB and power-fail inputs (integration notes, Release 2.1).
