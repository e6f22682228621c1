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

.. image:: images/wpq_signoff.png
   :width: 300

The picture is the signed-off layout of run 018, drawn by ``make picture``
from the final DEF. The macros are outlined and named (tag, valid, and B\ *b*
H\ *h* for bank *b*, half *h*), with the west region, the spine and the east
region of standard cells around them. Only the clock trunk's wires are drawn,
in green on M4 to M7, from the mux at the middle of the east edge into the
spine and up the macro branch to each macro's clock pin. Clock cells are
yellow and the other cells grey. The pins are ticks on the die edge, ``fe_*``
in cyan on the west, ``dr_*`` in green and the clocks in red on the east, and
APB, power fail, resets and scan in orange on the south.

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

Release 1.0 placed the pins by these rules. Since release 2.0 the pin stage
no longer places them: it gives every signal pin the layer and shape of
release 1.1's LEF abstract (``views/release-1.1``), which holds release 1.0's
pins, so that the interface stays as it was. Placed afresh from the folded
RTL's netlist, 1,368 of the 1,425 signal pins had moved along their edge
(run 028).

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

Clock tree
----------

``ck_a`` and ``ck_b`` meet at the glitch-free mux beside their pins at the
middle of the east edge, and the mux's AO222 output gate also passes
``ck_shift`` under ``scan_mode``. The tree starts at that gate. A trunk of two
or three low-threshold buffers, from beside the mux to near the core centre,
ends at the eight regional root gates of the RTL: write path, read path, drain,
line state and one per queue bank. The tree builder places them around the end
of the trunk, except the read path's gate, which it moves west towards its
registers. Under each root gate it puts three levels of buffers, then the clock
gate that synthesis inferred for a group of registers, and one leaf buffer.
That is more than the plan's two levels, because the plan did not count the
2,137 inferred gates. Leaf clusters hold up to 30 sinks within 40 um, and clock
wires are estimated on M5.

The SRAM clock pins take 25 fF each and are kept out of the builder. They hang
on a branch of their own from the trunk: one buffer at the middle of the
spine, one per row of macros and one beside each pin. The branch brings the
macros 21 ps ahead of the registers' mean at SS (24 ps at FF, 22 ps at TT)
rather than the plan's 40 ps. The registers spread over 46 to 57 ps once
routed, and the skew over all sinks, macros included, must stay under 80 ps.
A lead of 35 ps left 1 ps of that (run 010). The registers of ``ck_a``
and ``ck_b`` ahead of the mux (presence counters and source-clock reset
synchronizers) stand by the south edge and get a buffer at the pin and one
among them. The mux's own falling-edge enable flops are clocked from the pins
through the mux's inverters and not from the tree, so their enables change
early in the low phase. ``ck_apb`` has a tree of its own, and ``ck_shift`` one
buffer between its south pin and the mux.

The forwarded clock ``ck_core_out`` is also kept out of the builder, which
took its buffer for a sink and clocked it from a leaf, 334 ps after the
``ck_a`` pin (run 009). It is taken at the mux output and passes five buffers
ahead of the RTL's own, which put it at its pin where the specification's
window expects it:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``ck_core_out`` at its pin, nominal (with OCV)
     - Specified window
   * - SS
     - 168 ps (157 to 180)
     - 145 to 175 ps
   * - FF
     - 93 ps (87 to 99)
     - 80 to 100 ps
   * - TT
     - 121 ps (112 to 129)
     - 110 to 135 ps

``scripts/clock_report.tcl`` (``make clock-report``) reads the shipped layout,
or the stage that ``CLOCK_DB`` names, on extracted wires and fails on skew over
80 ps, insertion over 350 ps, a pulse width check or a clock slew over 60 ps at
TT. The figures below are run 011 on the extracted final layout.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Registers min / mean / max
     - Macros mean
     - Skew over all sinks
     - Insertion
   * - FAST, SS
     - 281 / 300 / 335 ps
     - 279 ps
     - 61.7 ps
     - 335 ps
   * - FAST, FF
     - 165 / 178 / 201 ps
     - 154 ps
     - 52.6 ps
     -
   * - FAST, TT
     - 207 / 221 / 248 ps
     - 199 ps
     - 55.6 ps
     -
   * - SLOW, SS
     - 280 / 299 / 334 ps
     - 279 ps
     - 61.7 ps
     - 334 ps

The insertion budget, derived again from the latest register of the routed
tree in FAST at SS (SLOW differs by under 1 ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan
     - Routed tree
   * - pin to mux
     - 30 ps
     - 7 ps
   * - mux and output gate
     - 100 ps
     - 29 ps
   * - trunk to the root gates
     - 60 ps
     - 80 ps
   * - root gate
     - 40 ps
     - 21 ps
   * - tree under the root gate, leaf wire
     - 120 ps
     - 199 ps
   * - total
     - 350 ps
     - 335 ps

The mux and its output gate take far less than planned, and the trunk and the
levels under the root gates more. Pulse widths at the mux output and at
``ck_core_out``, shortest of high and low, with OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - Mux output, SS / FF / TT
     - ``ck_core_out``, SS / FF / TT
   * - FAST (1.0 ns)
     - 482 / 491 / 488 ps
     - 448 / 480 / 469 ps
   * - SLOW (1.25 ns)
     - 606 / 615 / 612 ps
     - 572 / 603 / 593 ps
   * - SHIFT (10 ns)
     - 4,975 / 4,985 / 4,982 ps
     - 4,941 / 4,974 / 4,963 ps

The largest clock slew at a register or SRAM pin at TT is 41.5 ps, at an SRAM
clock pin, against the 60 ps that sign-off allows. The shortest pulse that any
register or gate needs is 113 ps (a clock gate's low phase in FAST at SS).

Timing repair and routing
-------------------------

After the tree the constraints are read again with ``ck_core`` as a clock of
its own, so that the port budgets count from its mean arrival, and every mode
is timed at SS, FF and TT, each with the neighbours' window of its corner.
Six scenes are timed: FAST and SLOW at SS for setup, and FAST at FF and TT
and SHIFT at SS and FF for hold. SLOW's hold is FAST's, since the two share
the tree and the window. Every switching port gets a buffer where its net
meets other cells (481 ports), and every driver of the scan enable's tree
becomes an x8 cell, since its nets stand under case analysis and no repair
sees their slew.

Hold binds in three places, the first two foreseen by the plan: each
front-end and drain input needs about 60 ps against the neighbours' early
registers at FF, each SRAM input 50 ps, and each output about 25 ps against
their late registers at TT. Hold repair adds about 9,000 buffers for these, which is
why the utilization rises from 59.8% after placement to 61.5%.

Signals route on M2 to M7 and clocks on M4 to M7. The global route holds back
a quarter of M2 and M3, a fifth of M4 and M5 and a tenth of M6 and M7. With a
quarter on every layer, 640 gcell edges over the west macro column ran into
the reserve, where the front-end buses cross on M6, the one horizontal layer
free over the macros (run 005). Detailed routing starts only on a global
route that meets setup within 5% of the period. ASAP7 has no antenna rules,
so the antenna check finds nothing by construction.

On the routed layout of the RTL at acf0d76 the latest sinks of ``ck_core``
came to 352.5 ps from the ``ck_a`` pin at SS, over the 350 ps limit, all of
them on one leaf of the write region (run 013). The stage
``flow/insertion.tcl`` therefore times the routed tree and gives every leaf
buffer and leaf gate above a sink later than 345 ps the SLVT flavour of the
same cell. The footprint and the wires stay, and the cells above the leaves,
to which the port registers and ``ck_core_out`` are balanced, are not touched.
On that layout 9 cells were swapped and the latest sink moved to 343 ps. The
port budgets count from the registers' mean arrival, so the ECO round reads
the constraints afresh on the swapped tree before it repairs (run 014).

An ECO round then times
the layout on extracted wires (or on sign-off's SPEF, given as ``ECO_SPEF``),
repairs slew 10% under its limits, setup misses and hold under 10 ps, and
routes the changed nets again. Fill cells of each threshold close every row,
and the GDS is merged from the final DEF and the cells' own layouts with the
platform's layer map, the block's pin shapes copied to metal for the DRC deck.

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - Figure (final layout, extracted)
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +12 ps
     - +14.4 ps
   * - SLOW worst setup, SS
     - +41 ps
     - +43.9 ps
   * - worst hold, SS / FF / TT
     - +38 / +11 / +11 ps
     - +35.9 / +9.0 / +7.6 ps
   * - router violations
     - 0
     - 0
   * - cells (without taps and fill)
     - 64,642
     - 64,642
   * - cell area, utilization
     - 10,507 um\ :sup:`2`
     - 61.75% with taps
   * - hold buffers, clock buffers
     - 6,449, 622 (``make cell-kinds``)
     -
   * - SLVT share of cells
     - 1.18% (shares check)
     -

The flow's figures are its own timer's on its own extraction, sign-off's those
of the whole run 018 on the same DEF, which passed every check (SIGNOFF PASS).
Its router check found no violation in 873.3 mm of signal wire on M2 to M7,
none on M8 or M9. The flow's timer reads the output loads as dropped
(specification, Known weaknesses), so its output figures are optimistic, and
sign-off's stand.

Release 1.1 ECO
---------------

Release 1.1 is made on release 1.0's routed layout, not by a new layout.
``make eco-layout`` first rebuilds release 1.0 with the flow above, at its
fixed thread counts, and stops unless the routed DEF has release 1.0's
SHA-256 (89b48183). The ECO then runs as stages of its own in ``build/eco``,
each with its database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``patch.tcl`` (flow/eco_patch.py)
     - Simulates release 1.0's netlist and the synthesis of the patched RTL
       on 4,096 random patterns, registers matched by name, and finds the
       registers and outputs whose function changed. Where the new function
       is the old one ANDed or ORed with a condition, it puts one gate after
       the old net, else it copies the new cone down to nets that the base
       already has. Gates that drive nothing afterwards are swept. The patch
       is then proved equal to the new synthesis at every changed endpoint
       by ABC's SAT sweeping on a miter of both cones. A counterexample,
       with 63 variants of it, joins the patterns and the patch is found
       again until the proof holds.
   * - ``eco_1_patch`` (flow/eco_patch.tcl)
     - Applies the patch to the routed database and places each new cell on
       fill cells beside its load, with one free site on either side. No
       other cell moves. The fill that is left, and the sites of the swept
       gates, get fill cells again. Nets whose pins changed lose their wires.
   * - ``eco_2_route`` (flow/eco_route.tcl, flow/eco_splice.py)
     - Routes the changed nets in a scratch session read from the DEF, where
       every other net is special wiring, so that the router sees those
       wires only as blockages. The new wiring is spliced into the patched
       DEF, and the splice stops if any other net, cell, pin or supply shape
       differs from release 1.0.
   * - ``6_final`` (flow/eco_final.tcl)
     - Placement, supply and routing checks, the final database, netlist and
       SPEF, then the GDS.

The router moves wires of nets that it was not asked to route, FIXED or
dont_touch alike, and a moved clock trunk would pass the frozen check yet cost
insertion, with 5.8 ps left, or the forwarded clock's TT edge, with 1.0 ps
left. That is why every other net is held as special wiring. A condition taken
from random simulation alone was seen to differ from the new one only when
two registered keys of the drain scheduler are equal, which random patterns
seldom set, and sign-off's equivalence check failed on it (run 023), hence
the proof.

A base net that has no pin within 20 um of the patch reaches it through a
buffer of the patch's own, placed beside the net's driver, so that the long
wire loads no cell of release 1.0. Of the base nets with the same function,
the patch takes the one with the earliest estimated arrival: 40 ps a buffer
stage and a wire delay that grows with the square of its length. The nearest
pin alone had taken ``dr_last``'s reset from the last level of the reset's
buffer tree and missed the output budget by 235 ps in the placement estimate.
No timing repair was needed and none ran, so no cell was resized.

``make check-eco-fails`` plants three faults, one cell of the base moved by a
site, a wire of a held net moved, and a changed net left without wiring, and
each must stop its stage.

Release 2.0 layout
------------------

Release 2.0 is laid out again from synthesis by the flow above, with the
floorplan, grid, pins, tree and routing settings of release 1.0 and these
changes (specification, Base layers):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Change
   * - ``3_place``
     - After global placement ``flow/spares.tcl`` makes 77 clusters of 17
       spare cells on a grid of at most 20 x 20 um over the rows, 1,309
       cells, 2.27% of the 57,778 standard cells there. Legalization then
       places them with the rest.
   * - ``2_2_pins``
     - Every signal pin takes the layer and shape of release 1.1's LEF
       abstract (section Pins).
   * - ``4_1_cts``
     - The port buffers come from a procedure that each repair stage calls
       again, since setup repair after the tree had taken out the lone
       buffer on ``rst_core_n``'s net (run 027). The drivers of the
       ``scan_mode`` tree become x8 cells, as the scan enable's do (run 029).
   * - ``4_2_scan``
     - ``flow/scan_restitch.tcl`` lays the 16 chains again along the tree's
       427 leaves (2,377 clock nets below them): 427 links cross leaves,
       219 of them capture later than they launch, by up to 24.2 ps at FF.
       ``build/flow/scan_links.rpt`` lists each with its reason, and
       ``scan_chains_cts.rpt`` gives the chains (847 to 952 flops on the core
       clock, 119 on ``ck_apb``).
   * - ``4_cts``, ``5_route``, ``5_eco``
     - Setup repair aims 25 ps past zero after the tree and 20 ps on global
       routes and in the ECO round, which also runs when setup is under
       15 ps. Hold repair allows the kit's delay cells, pads only the ends
       under its margin, keeps the stage's setup margin and holds the stems
       of ``fe_wr_valid`` and ``fe_rd_valid`` to their first branch. It
       added 1,254, 314 and 7 hold cells in the three stages.
   * - ``5_route``
     - After the repair on global routes, ``flow/decap.tcl`` places 21,138
       decap cells, 62.0 pF in 3,957 um\ :sup:`2`, in 29% of the free
       sites, all of them within 5 um of a clock cell or a macro side. They
       are locked before detailed routing, which ended with no violation.
   * - ``6_final``
     - The decap is counted again (21,138 cells, 62.0 pF, as placed), and
       the netlist leaves out taps, fill and decap.

The ECO stages stay in ``eco/`` and ``flow/eco_*`` for a later change, but
the builds of releases 3.0 to 5.0 do not include them: at commit d927926
they make release 2.1 on release 2.0's routed DEF. A change on release 5.0's
layout includes ``eco/eco.mk`` again and sets its digest check to release
5.0's routed DEF.

Release 2.1 ECO
---------------

Release 2.1 runs the same stages on release 2.0's routed layout, with the
patch mapped onto spare cells (``--spares``), so that it needs metal alone:

* New registers take a spare flop near their module's cells, clocked from the
  nearest leaf of their clock. The patch's gates are mapped by ABC onto the
  spares' masters (inverter, buffers, NAND2, NOR2, AOI21, OAI21, XOR2) and
  each takes the nearest free spare of its master. Nothing is placed, swept
  or filled, and a spare input leaves its tie net only when the patch names
  it. Input ports are reached through their port buffers.
* Endpoints are compared as next states through each register's clock gate,
  since two syntheses may differ in a data input where the gate is shut, and
  the proof covers every register and output, not only the endpoints that
  random patterns found.
* The scratch routing keeps new wires 0.1 um off the clock trunks and the
  forwarded clock's nets, by blockages on the layers of their shapes.

In run 033 the patch took 37 spares and 82 nets were routed again, on the
signal layers M2 to M7 with their vias down to M1. Sign-off's frozen check
found no cell added, removed, moved or resized and V7 to Pad unchanged.

.. list-table:: Routed result of release 2.0 (run 030)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +32 ps
     - +33.5 ps
   * - SLOW worst setup, SS
     - +159 ps
     - +160.8 ps
   * - worst hold, SS / FF / TT
     - +33 / +13 / +12 ps
     - +34.8 / +10.9 / +8.6 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 61,046, 10,226 um\ :sup:`2`
     - 61,046, 10,226.0 um\ :sup:`2`
   * - decap
     - 21,138 cells, 62.0 pF
     -
   * - SLVT share of cells
     - 2.60% (shares check, spares left out)
     -

The flow's figures are its own timer's on its own extraction, sign-off's those
of run 030 on the same DEF. Setup repair after the tree took FAST from -121
ps after placement to +41 ps, global routes read +22 ps, extraction +18 ps,
and the ECO round, which ran for the hold of FAST at TT (7 ps, under its
10 ps), left +32 ps.

Release 3.0 layout
------------------

Release 3.0 is laid out again from synthesis by the flow of release 2.0, with
one change in the tree stage. The builder makes leaf clusters of up to 40
sinks within 60 um, where it made 30 within 40 um. On release 3.0's placement
the old setting gave a tree of 8 to 11 levels and an insertion of 379 ps
after routing, over the 350 ps limit, and the insertion stage's SLVT swaps
could not take it back. The new one gives 7 to 9 levels, 297 to 337 ps at
the builder, and the insertion stage finds no sink to swap (run 036).

.. list-table:: Routed result of release 3.0 (runs 036 and 037)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +51 ps
     - +64.1 ps
   * - SLOW worst setup, SS
     - +164 ps
     - +162.4 ps
   * - worst hold, SS / FF / TT
     - +32 / +13 / +12 ps
     - +27.4 / +8.5 / +7.1 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 61,725, 10,322 um\ :sup:`2`
     - 61,725, 10,322 um\ :sup:`2`
   * - hold cells
     - 1,362 (110.1 um\ :sup:`2`)
     -
   * - decap
     - 20,913 cells, 62.0 pF
     -
   * - SLVT share of cells
     - 3.23% (shares check, spares left out)
     -

The worst ``ck_core`` setup path of both runs lies in the drain scheduler's
full-row search, from a slot's state to ``u_core.u_sched.spare_row``.

Release 4.0 layout
------------------

Release 4.0 is laid out by the same flow, with no setting changed. Its RTL
has about 3,800 more cells at synthesis, in the drain pick's look-ahead,
and the core stays at 62% utilization. The first form of the look-ahead
missed the clock by 302 ps in synthesis's layout estimate, on a ripple
chain of the free-head select behind the list tails. With the select made
one-hot and the late row of the incoming beat compared with the chosen lines
only, synthesis met the clock with 9 ps to spare (0ae9b3f), and placement
gave -42 ps at FAST before the tree, where release 3.0's gave -149 ps
(run 039).

.. list-table:: Routed result of release 4.0 (runs 039 and 040)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +41 ps
     - +48.0 ps
   * - SLOW worst setup, SS
     - +162 ps
     - +162.1 ps
   * - worst hold, SS / FF / TT
     - +29 / +12 / +13 ps
     - +28.5 / +10.5 / +10.0 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 65,944, 10,780 um\ :sup:`2`
     - 65,944, 10,780 um\ :sup:`2`
   * - hold cells
     - 1,393 (111.8 um\ :sup:`2`)
     -
   * - decap
     - 21,723 cells, 62.0 pF
     -
   * - SLVT share of cells
     - 4.69% (shares check, spares left out)
     -

The worst ``ck_core`` setup path now ends at the drain pick,
``u_core.u_sched.pick_slot``, from a list tail through the free-head select
(+48.0 ps at SS, 27 cells).

Release 5.0 layout
------------------

Release 5.0 is laid out by the same flow with one change in the tree stage.
The tree builder sizes the root buffer on the mux output for the trunk, and
that buffer's input load sets the delay that ``ck_core_out`` carries. In the
first layout of release 5.0 it chose a BUFx12f, where release 4.0 had a
BUFx4f, and ``ck_core_out`` reached 176.8 ps at SS against the window's 175
ps (run 042). The root is now set to a BUFx6f where the builder placed it,
which brought ``ck_core_out`` to 149.7 to 173.1 ps at SS with one corner a
session. A BUFx6f given to the builder as its root was placed 9 um south of
the mux and put ``ck_core_out`` 17 ps later still. Synthesis met the clock
with 10 ps to spare in its estimate, and the core stays at 62% utilization.

.. list-table:: Routed result of release 5.0 (runs 043 and 044)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +48 ps
     - +62.9 ps
   * - SLOW worst setup, SS
     - +149 ps
     - +146.7 ps
   * - worst hold, SS / FF / TT
     - +20 / +11 / +12 ps
     - +19.2 / +6.6 / +5.2 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 65,135, 10,656 um\ :sup:`2`
     - 65,135, 10,656 um\ :sup:`2`
   * - hold cells
     - 1,171 (94.2 um\ :sup:`2`)
     -
   * - decap
     - 20,270 cells, 62.0 pF
     -
   * - SLVT share of cells
     - 10.57% (shares check, spares left out)
     -

The worst ``ck_core`` setup path at SS runs in the drain scheduler's
filled-row queue, from ``u_core.u_sched.filled_out`` to ``filled_count``
(+62.9 ps, 21 cells). In FAST, hold at FF and TT reads 3 to 5 ps lower in
sign-off than in the flow, and the worst mode there is SLOW, which the flow
does not time at FF and TT.

Release 6.0 layout
------------------

Release 6.0 is laid out by the same flow, with no setting changed. The drain
pick's search adds about 6,200 cells at synthesis (61,558), and the core
holds 63.8% (release 5.0: 62.1%). The first form of the search, found in the
pick's own cycle, missed the clock by 129 ps in synthesis's estimate. Found a
cycle ahead and registered, it met within the estimate's spread, and the
worst path at sign-off is again the filled-row queue's (run 045).

The tree came out with more leaf buffers than release 5.0's (531 against
468) and its trunk runs further, because the tree builder left the write and
read root gates at the west edge and sized the drain root gate up. Insertion
is 343.5 ps at SS, as in release 4.0 (343.8 ps), against release 5.0's
322.2 ps, and skew over every sink, macros included, is 61.8 ps. Both are
within their limits (350 and 80 ps). With the search registers on the free
core clock the first layout had 346.5 ps, and they now run on the drain
clock (run 045).

.. list-table:: Routed result of release 6.0 (runs 046 and 047)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - FAST worst setup, SS
     - +55 ps
     - +64.7 ps
   * - SLOW worst setup, SS
     - +83 ps
     - +81.4 ps
   * - worst hold, SS / FF / TT
     - +28 / +11 / +13 ps
     - +27.2 / +6.6 / +7.5 ps
   * - router violations
     - 0
     - 0
   * - standard cells, area
     - 73,238, 11,346 um\ :sup:`2`
     - 73,238, 11,346 um\ :sup:`2`
   * - hold cells
     - 1,553 (120.1 um\ :sup:`2`)
     -
   * - decap
     - 21,144 cells, 62.0 pF
     -
   * - SLVT share of cells
     - 7.77% (shares check, spares left out)
     -

The worst ``ck_core`` setup path at SS runs in the drain scheduler's
filled-row queue, from ``u_core.u_sched.filled_out`` to ``filled_count``
(+64.7 ps, 22 cells). The search's own path, from a line's epoch flop to
``search_last``, had +47.6 ps in run 045's layout.
