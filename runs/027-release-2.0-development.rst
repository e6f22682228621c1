027: development layouts of release 2.0
========================================

These runs judged each means of release 2.0 on the folded RTL (3a02628),
stage by stage, before the clean-checkout run. The tree-stage comparisons ran
on release 1.0's database (``4_1_cts`` of the reference build of 1212f38),
so that only the means changed. Hold cells are counted by ``make cell-kinds``
at ``4_cts``:

.. list-table::
   :header-rows: 1

   * - Tree stage, release 1.0's netlist and tree
     - Hold cells
     - On scan links
     - From inputs
     - FAST worst setup (flow)
   * - release 1.0's flow
     - 4,297
     - 2,061
     - 1,674
     - +17 ps
   * - chains laid again by leaf
     - 2,419
     - 194
     - 1,679
     - +43 ps
   * - and the delay cells allowed for hold
     - 1,180
     -
     -
     - +0.1 ps
   * - and hold repair keeping 10 ps of setup, the stem of ``fe_wr_valid``
       held to its first branch
     - 1,180
     - 163
     - 754
     - +14 ps
   * - and only ends under the margin padded
     - 1,159
     - 157
     - 741
     - +15 ps

The chains laid again by leaf crossed leaves at 494 links, 254 of them with
a later capture, by up to 22.8 ps at FF. With delay cells the repair at first
spent the whole setup slack of a path that needs hold in SHIFT alone (the
configuration loads from ``u_config.update_acknowledge``), hence the setup
margin. Padding only the ends under the margin (``-hold_missed_only``) cut
the repair on global routes from release 1.0's 2,105 hold buffers for 137
ends to 56 cells.

The first whole layout of release 2.0 (spares, decap over every gap up to a
quarter kept free, 44,760 cells and 149 pF) routed with no violation, and a
whole sign-off of it passed every check but two: electrical, because setup
repair after the tree had taken out the lone buffer on ``rst_core_n``'s net,
so the port met logic; and record, whose figures were release 1.1's. It gave
FAST setup +54.9 ps at SS, hold +9.8 ps, 1,384 hold cells (112.8
um\ :sup:`2`) and 29.36 mW of standard-cell power at full load.

The port buffers are now placed again after each repair stage, and decap is
sized to 62 pF (specification, Base layers). On that layout (21,209 decap
cells, 3,959 um\ :sup:`2`) ``signoff run --only slack,electrical`` passed
both, with FAST setup +38.3 ps at SS and hold +10.5 ps at TT, and ``make
forwarded-clock`` put ``ck_core_out`` inside every row, closest at SLOW's SS
late edge, 0.8 ps under 175 ps. That flow is the one of run 028.
