030: make signoff of release 2.0 from a clean checkout
=======================================================

A clone of main at 5c5558a in a new folder, with ``build/`` empty and the
lock beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 19:00:47.
Synthesis and the flow built the layout (routed DEF SHA-256 8771863b), and
the whole sign-off passed at 20:05 and recorded ``runs/signoff.csv``, with
the steps that read only the layout beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 726 s
   PASS  electrical   19 of 19 items passed, 944 s
   PASS  slack        66 of 66 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  sdc          35 of 35 items passed, 2716 s
   PASS  faults       2 of 2 items passed, 103 s
   SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every project step passed, and ``make signoff`` ended at 20:16 with exit 0,
76 minutes in all:

.. code-block:: text

   SCAN SHIFT PASS 16 chains, 1208 edges                      (routed netlist)
   RESET X PASS 4 scenarios: fast slow core_first apb_first   (RTL, and the routed netlist)
   reset_x_base_fails: PASS, build/checks/reset_twin/synth/wpq.v failed in fast slow core_first apb_first
   shares PASS slvt: 1555 of 59737 cells, 2.60% (limit 28.0%)
   shares PASS gated: 13443 of 13627 flops behind a clock gate, 98.65% (limit 90.0%)
   spare_reach PASS every function within 14.61 um of every standard cell (limit 20.0 um); 77 clusters, 1309 spare cells, 59737 cells measured
   COMPARE LEF PASS size, pins, pin shapes, signal pin order and obstructions equal
   compare-views-fails: PASS, fe_wr_valid moved by 8 nm and two signal pins exchanged were refused, the supply pins exchanged passed
   constraint_table PASS
   cell_kinds PASS 425883 instances in 29 kinds, 61046 standard cells with 1309 spares, 59737 without, 1575 hold cells, 21138 decap
   FAST SS: skew 49.9 ps over every sink (limit 80)
   FAST SS: insertion 345.2 ps from the ck_a pin (limit 350)
   idle_power: ratio 2.39%, limit 15%

The Liberty comparison covered all nine sessions, with checks within 5.5 ps
(the models' hold requirement of the ``fe_*`` group above flat timing's) and
delays within 0.9 ps of flat timing once derated. The forwarded clock, one
corner a session, lay inside its window in every scene. ``make
compare-liberty-release-1.1``, run afterwards outside ``make signoff`` against
release 1.1's views, found every arc and pin of the nine models (integration
notes, Release 2.0). Its SDC part failed, as the views' SDC name other
reference registers and cells (the SDC files themselves are unchanged).

Before and after
----------------

Release 1.1's figures are those of run 024. Setup and hold are the worst
slack of each mode and corner over every check kind. Hold cells by class for
release 1.1 are today's ``make cell-kinds`` on run 024's layout, rebuilt from
1212f38 (routed DEF SHA-256 edef06bc); the older count gave 3,565 after the
inputs and 116 between registers, since the trace now follows hold cells on
scan links and inputs by one rule.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 1.1 (run 024)
     - Release 2.0 (run 030)
     - Change
   * - FAST SS setup / hold
     - +14.4 / +36.3 ps
     - +33.5 / +34.8 ps
     - +19.1 / -1.5 ps
   * - FAST TT setup / hold
     - +167.0 / +8.5 ps
     - +188.0 / +9.1 ps
     - +21.0 / +0.6 ps
   * - FAST FF setup / hold
     - +215.5 / +10.0 ps
     - +241.4 / +10.9 ps
     - +25.9 / +0.9 ps
   * - SLOW SS setup / hold
     - +43.5 / +36.3 ps
     - +160.8 / +34.8 ps
     - +117.3 / -1.5 ps
   * - SLOW TT setup / hold
     - +179.6 / +7.6 ps
     - +240.1 / +8.6 ps
     - +60.5 / +1.0 ps
   * - SLOW FF setup / hold
     - +255.0 / +9.0 ps
     - +284.9 / +10.9 ps
     - +29.9 / +1.9 ps
   * - SHIFT SS setup / hold
     - +613.8 / +36.3 ps
     - +617.4 / +34.8 ps
     - +3.6 / -1.5 ps
   * - SHIFT TT setup / hold
     - +735.0 / +22.2 ps
     - +737.9 / +21.6 ps
     - +2.9 / -0.6 ps
   * - SHIFT FF setup / hold
     - +802.5 / +10.0 ps
     - +804.7 / +10.9 ps
     - +2.2 / +0.9 ps
   * - ck_core skew, SS / TT / FF
     - 69.8 / 68.1 / 67.7 ps
     - 49.9 / 49.9 / 51.9 ps
     - -19.9 / -18.2 / -15.8 ps
   * - insertion from ck_a / ck_b at SS
     - 344.2 / 343.8 ps
     - 345.2 / 345.3 ps
     - +1.0 / +1.5 ps
   * - ``ck_core_out`` with OCV, SS (clock report)
     - 148.4 to 172.0 ps
     - 149.9 to 173.5 ps
     - +1.5 / +1.5 ps
   * - ``ck_core_out`` with OCV, TT
     - 109.0 to 126.1 ps
     - 110.0 to 126.9 ps
     - +1.0 / +0.8 ps
   * - ``ck_core_out`` with OCV, FF
     - 87.3 to 100.6 ps
     - 87.9 to 101.0 ps
     - +0.6 / +0.4 ps
   * - ``ck_core_out``, one corner a session, SS / TT / FF
     - 148.3-172.5 / 109.0-126.3 / 87.2-100.8 ps
     - 149.8-173.7 / 109.9-127.1 / 87.9-101.1 ps
     - within every row
   * - power in the workload, all
     - 89.10 mW
     - 88.17 mW
     - -0.93 mW
   * - standard-cell power at full load
     - 30.245 mW
     - 29.286 mW
     - -0.959 mW
   * - idle standard-cell power
     - 0.638 mW, 2.11%
     - 0.701 mW, 2.39%
     - +0.063 mW
   * - flops behind clock gates
     - 98.65%
     - 98.65%
     - none
   * - SLVT share (spares left out)
     - 1.21% (782 of 64,663)
     - 2.60% (1,555 of 59,737)
     - +1.39 points
   * - IR drop VDD / VSS
     - 6.84 / 8.79 mV
     - 7.24 / 9.29 mV
     - +0.40 / +0.50 mV
   * - die area, utilization
     - 42,967 um², 61.76%
     - 42,967 um², 61.07%
     - -0.69 points
   * - cells at synthesis / standard cells routed
     - 51,192 / 64,663
     - 51,192 / 61,046
     - 0 / -3,617
   * - hold cells, all
     - 6,449, 520.8 um²
     - 1,575, 127.3 um²
     - -76% / -76%
   * - hold cells on scan links
     - 2,283, 179.4 um²
     - 196, 12.9 um²
     -
   * - hold cells after input ports
     - 3,575, 287.1 um²
     - 1,081, 87.3 um²
     -
   * - hold cells before output ports
     - 471, 43.9 um²
     - 162, 15.0 um²
     -
   * - hold cells at SRAM inputs
     - 14, 1.0 um²
     - 0
     -
   * - hold cells between registers
     - 106, 9.4 um²
     - 136, 12.1 um²
     -
   * - spare cells
     - none
     - 1,309 (1,078 gates, 77 flops, 154 ties), 130.2 um²
     -
   * - decap
     - none
     - 21,138 cells, 3,957 um², 62.0 pF at TT
     -
   * - fill
     - 463,222 cells (57 of them the ECO's)
     - 337,053 cells, 9,551 um²
     -

FAST's worst path at SS now runs from ``fe_rd_valid`` with three hold cells
taking 197 ps, as the setup margins of the repairs allow (+33.5 ps). SLOW's
setup gained most, by 117 ps; the paths behind that were not traced. The clock tree has 68 fewer buffers (529
against 597) and its skew is 20 ps lower, with the macros leading the
registers' mean by 19 to 24 ps (release 1.1: about 30). VSS drop rose by 0.5
mV, to 1.47% of 0.63 V, 0.16 mV inside the block's share of the split in the
integration notes, at a cell in the west strip.
