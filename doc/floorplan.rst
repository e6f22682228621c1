Floorplan
=========

Every path of the slice that has to meet the clock runs between a port and a
macro or between two macros: write data from the west pins into the line-store
halves, read data out of them into the 512-bit gather, the merge loop from a
half's read data back to its own write port, and the drained line out to the
east pins. The floorplan therefore puts the ten macros in two columns with all
their pins facing one channel between them, the spine, where the merge muxes,
the gather and the tag compare sit. The front-end port registers stand west of
the columns by the ``fe_*`` pins, and the line state, scheduler, tracker, drain
port and clock mux east of them by the ``dr_*`` and clock pins.

.. image:: images/wpq_placed.png
   :width: 300

The picture is the placed layout of run 003, drawn by ``make picture``.

Size
----

The core is sized from the synthesis at 54% utilization and drawn 1.6 high to
1 wide. The first synthesis of the whole design gave 24,608 um\ :sup:`2`. The
synthesis of the committed core (0975d1a) gave 22,228 um\ :sup:`2`, 10% less,
so the core was sized again from it (run 003).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - cells and macros
     - synthesis of 0975d1a, 48,937 cells
     - 22,228 um\ :sup:`2`
   * - core area
     - 22,228 / 0.54
     - 41,164 um\ :sup:`2`
   * - core
     - 955 rows of 0.27 um, 2955 sites of 0.054 um
     - 159.57 x 257.85 um
   * - die
     - core and a 2.16 um margin on each side
     - 163.89 x 262.17 um (1.600 to 1)

Columns
-------

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Contents
   * - West region
     - 2.16 to 19.17
     - front-end port registers, hash, write control
   * - West macros
     - 19.17 to 52.42
     - bank 0 to 3 half 0 from the bottom, tag macro on top, mirrored (MY)
   * - Spine
     - 52.42 to 86.40
     - merge muxes, gather, tag compare, byte-valid read-modify-write
   * - East macros
     - 86.40 to 119.65
     - bank 0 to 3 half 1 from the bottom, byte-valid macro on top, R0
   * - East region
     - 119.65 to 161.73
     - line state, drain scheduler, tracker, drain port, clock mux

The east region is the widest because the line state holds 7,000 of the 12,800
flops. The fakeram pins all lie on M4 along the left edge of the LEF, so the
west column is mirrored to face east. The macros stack 1.104 um apart, from
y = 11.856 um, and every macro's origin is a multiple of 0.048 um in y, which
puts each pin on an M4 track. The flow finds each macro by its master and the
one token of its instance path (``u_tag``, ``u_valid``, ``u_bank<b>_half<h>``).

Rows stop 2.16 um from a macro's sides and 1.08 um from its top and bottom,
which also closes the gaps inside a column. A 3 um soft blockage in front of
each macro's pins keeps global placement out, so that the legalizer can put
the hold buffers of the macro inputs there (about five an input, some
115 um\ :sup:`2` a macro). Taps stand 25 um apart in every row. The clock mux
is held in a 6 um region at the middle of the east edge, and the seven gates
between ``rst_core_n`` and the front-end readies in an 8 um region at the
south-west corner (run 003).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Placement
   * - West
     - 967 ``fe_*``
     - M4, M6
     - by wire length, with ``fe_wr_ready`` and ``fe_rd_ready`` within 12 um
       of the south-west corner
   * - East
     - 334 ``dr_*``, ``ck_a``, ``ck_b``, ``ck_core_out``
     - M4, M6
     - the three clocks 1.92 um apart at the middle of the edge
   * - South
     - 121 ``apb_*``, ``pf_*``, ``rst_*``, ``scan_*``, ``ck_apb``,
       ``ck_shift``
     - M5, M7
     - ``rst_core_n`` within 12 um of the south-west corner, and the 16
       ``scan_in``/``scan_out`` pairs evenly along the edge

Signals route on M2 to M7. M1 holds only the cells' pins and rails, and M8 and
M9 carry only the power mesh.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch (um)
     - Joined to the layer below
   * - M1, M2
     - rails along the rows
     - 0.018
     - M1 to M2
   * - M5
     - vertical
     - 0.12 at 5.4
     - M2 rails, and the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 at 5.4
     - M5
   * - M7
     - vertical
     - 0.544 at 10.8
     - M6, cut pitch 0.078
   * - M8
     - horizontal
     - 1.8 at 6.0
     - M7
   * - M9
     - vertical
     - 1.8 at 6.0
     - M8, cut pitch 0.114

Each layer crosses the one below at right angles, so every via stack from M9
to the rails exists. The explicit cut pitches keep V6 and V8 arrays at the
spacing that the ASAP7 rules want. M8 and M9 take 60% of their layer because
M9 is thin and spreads each bump's current sideways. The chip's bumps land on
the block as 16 um pads every 50 um each way, VDD at 25 + 50k um and VSS at
50 + 50k um in both axes. The block's supply pins are the pieces of its own M9
straps under the 15 pads of each rail that fall inside the core (45 pieces a
rail), so that the drop is judged from the bumps and not from every strap.

Scan
----

After the floorplan, each DFFHQN flop that ck_shift clocks in SHIFT is
replaced by the SDFH flop of the same drive. Both have only QN, and SDFH gives
QN = !D while SE is low, so the function stays. SE joins ``scan_en``, and so
does the test enable of every clock gate that synthesis inferred with it tied
low. The clock mux, the reset synchronizers, the selected-rate flop and the
twelve presence-counter flops (clocked by ck_a and ck_b in SHIFT) keep their
plain flops.

After a first global placement the 12,772 scan flops are stitched in 16
chains, each within one FAST clock: 15 chains of 843 or 844 flops on the core
clock and one of 119 on ck_apb. A chain takes a strip of its domain's flops
by x, runs up the left half of the strip and down the right half, and ends on
no first stage of a synchronizer. ``scan_out`` is tied low in the RTL. The tie
is removed, and an AND with ``scan_mode`` drives the port from the last QN, so
the port stays low in FAST and SLOW. ``scan_en`` gets a buffer tree of at most
45 loads a net. The stitched netlist is ``build/flow/wpq_scan.v``.

Checks
------

Every stage from the scan swap on stops on a constraint that matches nothing
(read by mode and logged), an unconstrained endpoint in any mode
(``check_setup``, the forwarded clock port aside), a macro off the M4 tracks,
outside the core or overlapping another, and a supply pin off its net or a
grid that ``check_power_grid`` finds open. ``make check-floorplan`` holds the
placed DEF and the flow's settings to this floorplan: outline, utilization
(at most 70%), macro columns and orientation, halos and hold-buffer bands, pin
edges and layers, signal layers, the 16 chains traced pin to pin, the flops
kept out of them and the ``scan_en`` tree. ``make check-floorplan-fails``
plants a fault of each kind (tests/cases/floorplan_faults and flow_faults) and
passes only if every one is caught.

Placed result
-------------

Run 003, ``make place`` at commit f2236d4, slow corner, ideal clocks,
estimated wires, 6 threads, 77 s from netlist to placed DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - FAST
     - SLOW
   * - worst setup slack
     - -0.038 ns
     - +0.091 ns
   * - TNS
     - -0.962 ns (73 endpoints)
     - 0
   * - worst hold slack (ideal clocks)
     - -0.035 ns
     - -0.035 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (without taps), taps
     - 54,757, 6,636
   * - cell area, with taps
     - 9,445 um\ :sup:`2`
   * - utilization (cells, taps and macros over the core)
     - 58.7%
   * - SLVT share of cells
     - 9.3%
   * - trial global route
     - routable, with 13% of gcells over 100% and 564 tracks over 115%

The FAST misses are logic paths in the line state and scheduler and clock-gate
enables, left to timing repair after the clock tree. The most crowded places
lie over the west macro column, where the front-end buses cross on M6, and in
the spine beside the bank 1 macros. ``signoff run --early`` passed on the
placed DEF (taps, constraints, exceptions). Hold, routing and static IR drop
were not judged at this stage.
