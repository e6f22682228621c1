001: first placement of the whole design
========================================

The first full netlist (69,808 cells, 24,608 um\ :sup:`2` of cells and macros,
synthesized from the queue core just before its first commit) went through the
flow on a core of 45,571 um\ :sup:`2` (1005 rows x 3110 sites). Floorplan,
grid, pins, scan swap, stitching and timing-driven placement ran clean, and
every check of the flow passed.

FAST missed by 44 ps at SS, on a path from the reset pin to a front-end ready:

.. code-block:: text

   Startpoint: rst_core_n (input port)
   Endpoint: fe_rd_ready (output port clocked by ck_a)
     ... 12 buffers ...
     98.4  591.6 v _090748_/Y (AND3x1_ASAP7_75t_SL)
            594.2   data arrival time
            550.0   data required time
            -44.2   slack (VIOLATED)

The ready must fall within one core period less its 450 ps output budget. Pin
placement had put ``rst_core_n`` in the middle of the south edge and the
readies in the middle of the west edge, so the path crossed half the die. The
second miss (-34 ps, ``u_lookup.victim_row`` to ``u_sched.pick_slot``) is
logic depth in the line-state scheduler.

As the fix, ``rst_core_n`` now enters at the west end of the south edge and
``fe_wr_ready`` and ``fe_rd_ready`` leave at the south end of the west edge
(pins.tcl).

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - FAST worst slack
     - FAST TNS
     - SLOW worst slack
   * - before
     - -0.044 ns
     - -0.185 ns
     - +0.000 ns
   * - after
     - +0.026 ns
     - 0
     - +0.049 ns

Hold was not judged (ideal clocks). This netlist was replaced before the
layout was sized for good (run 003).
