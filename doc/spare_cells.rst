Spare cells
===========

Release 2.0 carries spare cells in its base layers, so that a later change to
the logic can be made on the metal layers alone. The spares stand in 77
clusters of 17 cells, 1,309 instances in all, on a regular grid over every
standard-cell region: the west strip, the spine, the east region and the
bands above, below and beside the macro columns. Each cluster holds every
function that a small fix needs, so every standard cell has a spare of each
function within 20 um.

The clusters are made by ``place_spare_clusters`` (``flow/spares.tcl``) in
the placement stage, right after global placement and before electrical
repair, legalization and the clock tree. Legalization moves them into free
sites near their grid points.

Regions and grid
----------------

The standard-cell area is taken from the rows, which the floorplan cut around
the macros and their halos. The core is split into vertical slabs at every
row end, the rows of each slab are joined into spans in y, and neighbouring
slabs with the same spans are joined again. On the release 2.0 floorplan this
gives nine rectangles:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Grid
     - Clusters
   * - west strip
     - 2.16 to 17.01 by 2.16 to 260.01
     - 1 x 13
     - 13
   * - spine
     - 54.59 to 84.24 by 2.16 to 260.01
     - 2 x 13
     - 26
   * - east region
     - 121.82 to 161.73 by 2.16 to 260.01
     - 2 x 13
     - 26
   * - south of the west column
     - 17.01 to 54.59 by 2.16 to 10.53
     - 2 x 1
     - 2
   * - north of the west column
     - 17.01 to 54.59 by 251.37 to 260.01
     - 2 x 1
     - 2
   * - south of the east column
     - 84.24 to 105.30 and 105.30 to 121.82 by 2.16 to 10.53
     - 2 x 1 and 1 x 1
     - 3
   * - north of the byte-valid macro
     - 84.24 to 105.30 by 246.78 to 260.01
     - 2 x 1
     - 2
   * - beside the byte-valid macro
     - 105.30 to 121.82 by 203.58 to 260.01
     - 1 x 3
     - 3

The band south of the east column is two rectangles because the byte-valid
macro, which is narrower than the others, ends the rows above it at 105.30 um.

Each rectangle is cut into equal cells no larger than the pitch in either
direction, with a cluster at the centre of each. Any point of a cell of
*p* x *p* lies within *p*/sqrt(2) of its centre, which is 14.1 um for a pitch
of 20 um. Legalization leaves the centres of a cluster's 17 cells within
about 2 um of its point (2.09 um at most in a trial placement of release
1.1's netlist). The
largest cells that the grid gives are 19.96 x 19.83 um, in the east region,
so the bound is 14.1 um to a point and about 16 um to a spare. That leaves
4 um of the 20 um reach for cells that later stages move.

The west strip, the spine and the east region hold all of the logic that the
pipeline stages map to (the front-end registers and write control, the merge,
gather and tag compare, and the scheduler, tracker and line state), so a fix
to any stage finds spares beside its cells. The bands carry hold and repair
buffers and some of the logic of both neighbours, and get their own clusters
because a cell in the middle of the band south of the west column is 26 um
from the nearest cluster of the strip or the spine.

Cluster contents
----------------

Release 1.1's fix added 25 cells: 11 gates, 4 inverters and 10 buffers. Most
of its buffers drove a wire of 20 um or more, or a port. A cluster holds 14
logic cells in about those shares (6 gates, 2 inverters and 6 buffers, half of
them x4), a flop and two tie cells. The count of 14 comes from the aim of
about 2% of the routed standard cells: release 1.1 routed 64,663, 2% of which
is about 1,300, or 17 cells in each of 77 clusters.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Per cluster
     - In all
     - Inputs tied
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 2
     - 154
     - A low
   * - ``buf``
     - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - 3 and 3
     - 462
     - A low
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - 154
     - A, B high
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 1
     - 77
     - A, B low
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_R
     - 1
     - 77
     - A1, A2 high, B low
   * - ``oai21``
     - OAI21x1_ASAP7_75t_R
     - 1
     - 77
     - A1, A2 low, B high
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - 77
     - A, B low
   * - ``dff``
     - DFFHQNx1_ASAP7_75t_R
     - 1
     - 77
     - D, CLK low
   * - ties
     - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 and 1
     - 154
     -

The cells are RVT, and a cluster takes 1.69 um\ :sup:`2`, 130.2 um\ :sup:`2`
in all. Every input is tied to the level at which it does not control its
gate. A change that takes one input of a NAND2, for example, finds the other
input high, so the gate already inverts the new signal. Each cluster ties its
inputs through its own two tie cells (17 inputs on the low one, 7 on the high
one), and every output is left open.

Spares are named ``spare_<cluster>_<function>_<n>``, where the cluster is
``r<row>c<column>`` with two digits each and *n* counts from 0 within the
cluster. The tie cells are ``spare_<cluster>_tie_lo`` and
``spare_<cluster>_tie_hi``, and each drives a net of its own name with
``_net`` added, since a netlist can't give a net and a cell one name. Rows and
columns number the distinct y and x positions of the cluster points from the
south-west corner. The report ``build/flow/spare_clusters.rpt`` gives each
cluster's point, cell count and region box.

The gates, the tie cells and the tie nets are dont_touch, so repair neither
resizes nor removes them and adds no buffer to a tie net. Repair reports the
tie nets as holding more pins than it would give one tie cell, and leaves
them as they are. The flops are not dont_touch, because the tree builder stops at a
dont_touch flop. A spare flop's clock is tied low, so it is on no clock net
and is no sink of the tree. On the layout of run 030 the clock report finds
13,484 registers on ``ck_core``, the count of a trial without spares.

Map
---

Each mark is a cluster, named by the row and column of the table. Column
c00 is the west strip, c01 and c02 lie above and below the west column, c03
and c04 are the spine, c05 to c07 lie above, below and beside the east column,
and c08 and c09 are the east region.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - c00 (9.6)
     - c01 (26.4)
     - c02 (45.2)
     - c03 (62.0)
     - c04 (76.8)
     - c05 (89.5)
     - c06 (100.0)
     - c07 (113.6)
     - c08 (131.8)
     - c09 (151.8)
   * - r18 (255.7)
     -
     - x
     - x
     -
     -
     -
     -
     -
     -
     -
   * - r17 (253.4)
     -
     -
     -
     -
     -
     - x
     - x
     -
     -
     -
   * - r16 (250.6)
     -
     -
     -
     -
     -
     -
     -
     - x
     -
     -
   * - r15 (250.1)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r14 (231.8)
     -
     -
     -
     -
     -
     -
     -
     - x
     -
     -
   * - r13 (230.3)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r12 (213.0)
     -
     -
     -
     -
     -
     -
     -
     - x
     -
     -
   * - r11 (210.4)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r10 (190.6)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r09 (170.8)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r08 (150.9)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r07 (131.1)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r06 (111.2)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r05 (91.4)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r04 (71.6)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r03 (51.7)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r02 (31.9)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r01 (12.1)
     - x
     -
     -
     - x
     - x
     -
     -
     -
     - x
     - x
   * - r00 (6.3)
     -
     - x
     - x
     -
     -
     - x
     - x
     - x
     -
     -

Changes on metal layers
-----------------------

A change after masks keeps the base layers (wells, diffusion, gates and the
cells' contacts to their local interconnect) and may redraw every metal and
via layer. A fix is made like this:

1. Find the nearest cluster that has a free cell of each function the fix
   needs. ``spare_clusters.rpt`` and the layout give the places, and
   ``scripts/spare_reach.tcl`` gives the worst case.
2. Cut the wire from the tie net to each input that the fix uses, and leave
   the other inputs tied. The unused inputs then sit at their non-controlling
   level, so a NAND2 with one input taken is an inverter of it.
3. Route the new input and output nets on the metal layers, then extract and
   time the changed layout in every mode, as for any ECO.

A spare flop is used by cutting D and CLK from the tie net and connecting CLK
to a leaf of the clock tree near the cluster. It then loads that leaf by one
pin and takes its skew, so the clock report must be run again. A spare that
is used loses its dont_touch in the change's own database, and its tie cell
keeps the inputs that stay tied.

Check
-----

``make check-spare-reach`` runs ``scripts/spare_reach.tcl`` on the shipped
DEF. For every spare function it gives the largest distance from the centre
of any standard cell to the centre of the nearest spare of that function. The
cells measured are all standard cells except spares, their tie cells, taps,
boundary cells, fill and decap. The check fails when any function's reach is
over 20 um, when a function has no spare, or when a cell named ``spare_*``
does not follow the naming or does not do its function.
``make check-spare-reach-fails`` removes the cluster whose loss leaves some
cell farthest from the next cluster, and requires the check to fail on that
copy. It also requires a fail when the limit is not given.

Results on the signed-off layout of release 2.0 (run 030), 59,737 cells
measured:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Reach (um)
   * - ``inv``
     - 154
     - 14.34
   * - ``buf``
     - 462
     - 13.48
   * - ``nand2``
     - 154
     - 14.17
   * - ``nor2``
     - 77
     - 14.25
   * - ``aoi21``
     - 77
     - 14.36
   * - ``oai21``
     - 77
     - 14.46
   * - ``xor2``
     - 77
     - 14.37
   * - ``dff``
     - 77
     - 14.61

The planted case took out the cluster whose loss leaves the widest gap, and
the check then failed with every function 28 to 29.5 um from
``port_buffer_469``. All 1,309 spares came through the tree, the repairs,
routing and the ECO round with their ties.

Counting the spares
-------------------

Spares are standard cells of the netlist and the layout, so they count in
every cell total, cell area and utilization. The project's figures take them
as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - How spares count
   * - cell count by kind
     - three kinds of their own, spare gates, spare flops and spare tie
       cells, found by the name ``spare_r<row>c<column>_`` and the function
       that the name gives. They count among the standard cells, and the
       report gives the standard cells with and without them.
   * - SLVT share
     - left out, both of the SLVT cells and of the total, so that their RVT
       cells don't lower the share
   * - clock-gated share
     - not counted. A spare flop's clock is tied, so it is neither gated nor
       ungated. Counted as ungated, the 77 flops would take 0.6 points off
       the share.
   * - scan
     - the spare flops are plain DFFHQN flops and stay out of the chains.
       The chain checks count only scan flops (SDFH), so they need no change,
       but a check that asks every flop to be on a chain must leave out
       ``spare_*_dff_*``.
   * - four-state reset check of a netlist
     - a spare flop holds an unknown state for ever, because its clock never
       rises. Its output is open, so no port sees it, and a check that looks
       at every register must leave the spares out.
   * - idle and full-load power
     - counted in the standard-cell power. Every input is constant, so spares
       only leak, by the same amount in both runs.

Spares in use
-------------

Release 3.0 is a new layout and uses no spare: every spare cell is free,
and ``make check-spare-reach`` measures the reach of them all. A metal-only
change maps onto them with the ECO stages (floorplan notes, Release 2.1
ECO), which also list the spares that they take, and the reach check then
leaves those out and reports what the next change has left.
