024: make signoff of release 1.1 from a clean checkout
=====================================================

A clone of main at 89d908b in a new folder, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--record`` from 08:47. Synthesis and the flow
rebuilt release 1.0's layout, whose routed DEF had release 1.0's SHA-256
(``base layout build/flow/6_final.def is release 1.0's``). The ECO's patch was
proved in its second round, and its layout was spliced and checked:

.. code-block:: text

   eco_patch: round 1: 25 new cells, counterexample over 5673 registers and ports
   eco_patch: the patch is proved equal to the new synthesis at every changed endpoint, in round 2
   eco_patch: 25 new cells, 11 base nets reused, 4 base cells left without loads
   eco_splice: 45 nets routed again, 67577 nets kept as in the base, 4 removed, 0 vias added, 87 cells added, 4 removed, 119 fillers taken
   eco_splice: PASS

The 87 cells of the splice are the 25 new cells and 62 fill cells of the ECO's
own, of which 57 remain in the final layout. The whole sign-off passed at
10:06 and recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 655 s
   PASS  frozen       7 of 7 items passed, 988 s
   PASS  slack        66 of 66 items passed, 1932 s
   PASS  rtl          7 of 7 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2520 s
   PASS  sdc          35 of 35 items passed, 4631 s
   PASS  faults       2 of 2 items passed, 301 s
   SIGNOFF PASS wpq: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen kept ports, pin shapes, pin order, outline, placement and clock tree,
with cells_added 25, cells_removed 4 (the rate select's old next-state logic,
listed under ``except``), cells_resized 0, cells_moved 0 and nets_rerouted 49
(the 45 changed nets and the four nets of the swept gates).

The project's steps then ran on the shipped layout. The release run (run 025)
was started beside them at 10:06, once the record was written. Memory then
ran short: the kernel stopped the clock report, which needs 23 GB, while the
release run's timing sessions were loaded, and ``make signoff`` ended at 11:39
with exit 1 for that step alone. The steps were also held by hand for 13
minutes after the shares check (10:20 to 10:33), so that a CI run in another
clone could finish. Every other step passed:

.. code-block:: text

   SCAN SHIFT PASS 16 chains, 1155 edges                      (routed netlist)
   RESET X PASS 4 scenarios: fast slow core_first apb_first   (RTL)
   reset_x_fails: PASS, every planted fault was caught
   RESET X PASS 4 scenarios: fast slow core_first apb_first   (routed netlist)
   reset_x_base_fails: PASS, build/flow/6_final.v failed in fast slow core_first apb_first
   shares PASS slvt: 782 of 64663 cells, 1.21% (limit 28.0%)
   shares PASS gated: 13443 of 13627 flops behind a clock gate, 98.65% (limit 90.0%)
   idle_power: ratio 2.11%, limit 15%
   COMPARE VIEWS PASS LEF pins and size equal, SDC equal, 25176 arcs in 9 models, 1024 tables moved by more than 0.5 ps
   compare-views-fails: PASS, fe_wr_valid moved by 8 nm was refused
   constraint_table PASS
   liberty-compare-fails: PASS, the SLOW model in place of the FAST one was refused
   forwarded-clock-fails: PASS, SS delays under the TT window were refused
   cell_kinds PASS 534531 instances in 26 kinds, 64663 standard cells
   worst_paths PASS FAST setup SS +14.4 ps, FAST hold FF +10.0 ps, SLOW setup SS +43.5 ps, ...

The Liberty comparison covered all nine mode and corner sessions, with checks
within 0.7 ps and delays within 2.0 ps of flat timing once derated, and the
forwarded clock, one corner a session, lay inside its window in every scene
(148.3 to 172.5 ps at SS, 109.0 to 126.3 ps at TT, 87.2 to 100.8 ps at FF).
``make clock-report`` ran again on the same build at 11:06, with the release
run in its single-threaded checks, and passed:

.. code-block:: text

   FAST SS: skew 69.8 ps over every sink (limit 80)
   FAST SS: insertion 344.2 ps from the ck_a pin (limit 350)
   SLOW SS: insertion 343.8 ps from the ck_b pin (limit 350)
   FAST TT: ck_core_out at its pin 118.0 ps, 110.0 to 126.1 with OCV (window 108 to 135)
   SLOW TT: ck_core_out at its pin 117.4 ps, 109.0 to 125.8 with OCV (window 108 to 135)
   clock_report: PASS, written to build/eco/clock_report.rpt

``make check-eco-fails``, which joined ``make signoff``'s steps after 89d908b,
ran by hand on the same build and caught its three planted faults.

Before and after
----------------

Release 1.0's figures are those of run 021, where it published them, and
otherwise those of run 026, which ran sign-off's slack check alone on release
1.0's layout as rebuilt here, with a copy of the sign-off configuration whose
files name ``build/flow`` and ``build/synth`` (not kept in the repository). Its
overall figures equal run 021's (setup +14.442 ps, hold +7.6 ps). Setup and hold are the worst slack of each mode
and corner over every check kind (setup, recovery, output).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (run 021, 026)
     - Release 1.1 (run 024)
     - Change
   * - FAST SS setup / hold
     - +14.4 / +35.9 ps
     - +14.4 / +36.3 ps
     - 0.0 / +0.4 ps
   * - FAST TT setup / hold
     - +167.0 / +8.5 ps
     - +167.0 / +8.5 ps
     - 0.0 / 0.0 ps
   * - FAST FF setup / hold
     - +251.8 / +10.0 ps
     - +215.5 / +10.0 ps
     - -36.3 / 0.0 ps
   * - SLOW SS setup / hold
     - +43.9 / +35.9 ps
     - +43.5 / +36.3 ps
     - -0.4 / +0.4 ps
   * - SLOW TT setup / hold
     - +179.8 / +7.6 ps
     - +179.6 / +7.6 ps
     - -0.2 / 0.0 ps
   * - SLOW FF setup / hold
     - +255.2 / +9.0 ps
     - +255.0 / +9.0 ps
     - -0.2 / 0.0 ps
   * - SHIFT SS setup / hold
     - +613.8 / +35.9 ps
     - +613.8 / +36.3 ps
     - 0.0 / +0.4 ps
   * - SHIFT TT setup / hold
     - +735.0 / +22.2 ps
     - +735.0 / +22.2 ps
     - 0.0 / 0.0 ps
   * - SHIFT FF setup / hold
     - +802.5 / +9.4 ps
     - +802.5 / +10.0 ps
     - 0.0 / +0.6 ps
   * - ck_core skew, SS / TT / FF
     - 69.8 / 68.1 / 67.7 ps
     - 69.8 / 68.1 / 67.7 ps
     - none
   * - insertion from ck_a / ck_b at SS
     - 344.2 / 343.8 ps
     - 344.2 / 343.8 ps
     - none
   * - ``ck_core_out`` with OCV, SS
     - 148.4 to 172.0 ps
     - 148.4 to 172.0 ps
     - none
   * - ``ck_core_out`` with OCV, TT
     - 109.0 to 126.1 ps
     - 109.0 to 126.1 ps
     - none
   * - ``ck_core_out`` with OCV, FF
     - 87.3 to 100.6 ps
     - 87.3 to 100.6 ps
     - none
   * - power in the workload
     - 89.10 mW
     - 89.10 mW
     - +0.01 mW
   * - idle standard-cell power
     - 2.11%
     - 2.11%
     - none
   * - flops behind clock gates
     - 98.65%
     - 98.65%
     - none
   * - SLVT share
     - 1.18% (764 of 64,642)
     - 1.21% (782 of 64,663)
     - +0.03 points
   * - IR drop VDD / VSS
     - 6.84 / 8.79 mV
     - 6.84 / 8.79 mV
     - none
   * - die area
     - 42,967 um²
     - 42,967 um²
     - none
   * - cells at synthesis / routed
     - 51,244 / 64,642
     - 51,192 / 64,663
     - -52 / +21

The FAST FF setup figure moved because ``dr_last`` is now its worst path: the
output leaves through the core's synchronized reset, 215.5 ps inside its
budget, where release 1.0's worst at FF was ``dr_valid`` with 251.8 ps. The
sub-picosecond moves elsewhere come from the new wires' coupling, which the
sign-off's extraction sees on neighbouring nets (the hold path at SS, the
recovery path into the clock mux).
