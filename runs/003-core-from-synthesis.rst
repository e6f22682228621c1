003: core sized from the committed core's synthesis
===================================================

The synthesis of the committed queue core (0975d1a) shares decoders and store
buses and came in at 48,937 cells and 22,228 um\ :sup:`2` of cells and macros,
10% under the netlist of run 001. The core was sized again from it:
22,228 / 0.54 = 41,164 um\ :sup:`2`, 955 rows by 2955 sites (159.57 x 257.85
um), and a die of 163.89 x 262.17 um. The region widths were scaled down with
it (west 17 um, spine 34 um, east 42.1 um).

The first placement missed FAST by 69 ps, again from ``rst_core_n`` to the
readies, now with the pins in the corner. Synthesis had merged the reset into
an OA222 that the placer put in the spine, 170 um from both pins:

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: fe_wr_ready (output port clocked by ck_a)
     35.0  409.8 ^ _051432_/Y (OA222x2_ASAP7_75t_SL)      at (76.8, 166.6) um
     78.4  582.4 ^ _051435_/Y (AND3x2_ASAP7_75t_SL)       at (11.4, 93.2) um
           619.1   data arrival time
           550.0   data required time
           -69.1   slack (VIOLATED)

As the fix, the floorplan now finds the gates between ``rst_core_n`` and the two
readies (seven cells, the core reset synchronizer's second stage among them)
and holds them in an 8 um region at the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - FAST worst slack
     - FAST TNS
     - SLOW worst slack
     - Tracks over 115%
   * - before
     - -0.069 ns
     - -0.981 ns
     - +0.071 ns
     - 528
   * - after
     - -0.038 ns
     - -0.962 ns
     - +0.091 ns
     - 564
   * - after, density 0.55
     - -0.104 ns
     - -4.292 ns
     - +0.080 ns
     - 901
   * - after, density 0.62
     - -0.062 ns
     - -1.846 ns
     - +0.121 ns
     - 479
   * - after, pins 5 tracks apart
     - -0.061 ns
     - -1.619 ns
     - +0.128 ns
     - 557

We kept density 0.58 and pins 2 tracks apart. The 73 FAST endpoints that still
miss are logic paths of at most 38 ps: 36 ``u_state.list_head`` flops, 28
clock-gate enables, 6 ``u_sched.pick_slot`` bits and three single flops in
lookup and intake. They are left to timing repair after the clock tree.

The trial global route reads: "The design will route. The tightest area,
(19.4, 142.5) (21.7, 144.8) um, asks for 124% of what detailed routing fills
with ease; 13% of the die asks for over 100%, and what passes 115% adds up to
564 tracks." The tightest places lie over the west macro column, where the
front-end buses cross on M6, and in the spine beside the bank 1 macros.

``make check-floorplan`` first failed this layout on chain 11. Its tracer
followed only cells named BUF, INV or HB, and repair had put a CKINVDCx20 on a
flop's QN net. The chain was whole. The tracer now follows any buffer or
inverter of the libraries, and all items pass. ``signoff run --early`` on
``build/flow/3_place.def`` passed lock, placement (taps), constrained,
exceptions and sdc.

Not judged here: hold (ideal clocks, the worst is -35 ps at the input port
registers), routing, and static IR drop, which needs the workload's power.
