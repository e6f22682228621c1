004: clock tree on the placement of run 003
===========================================

The tree was built on ``build/flow/3_place.odb`` of run 003 (netlist of
0975d1a), with the clock wires estimated on M5 (19 ohm/um) instead of the
platform's 51 ohm/um average. Each try was judged by ``scripts/clock_report.tcl``
on estimated wires, slow corner.

The tree builder, left to itself, started at the ``ck_a`` pin and treated the
mux as one more gate. It balanced the mux's falling-edge enable flops and the
presence counters into the core tree, which delays the enables by 365 ps, and
gave the registers 421 to 452 ps:

.. code-block:: text

   [INFO CTS-0010]  Clock net "ck_a" has 12669 sinks.
   [INFO CTS-0102]  Path depth 9 - 13
   [INFO CTS-0901]  Latency 421.1 - 452.2 ps, skew 31.0 ps

Naming every gated net as a tree of its own put a buffer behind each of the
2,237 clock gates (50 ps each) and balanced no gate against another, so that
was dropped. The fix was to take the pins that the core tree must not reach off
their nets while the tree is built: the ten SRAM clock pins and the registers
and inverters on ``ck_a`` and ``ck_b`` ahead of the mux. The builder then
starts at the mux output. A buffer asked for at the root landed ahead of the
mux, on ``ck_a`` and ``ck_b``, so no root buffer is named.

.. list-table::
   :header-rows: 1

   * - Tree (SS, estimated)
     - Registers mean
     - Registers max (insertion)
   * - builder alone, RVT buffers
     - not reported
     - 452 ps (builder's figure)
   * - LVT buffers, root buffer, root gates held at the core centre
     - 401 ps
     - 411 ps
   * - LVT buffers, root buffer, root gates placed by the builder
     - 367 ps
     - 391 ps
   * - LVT buffers, no root buffer, root gates placed by the builder
     - 311 ps
     - 330 ps
   * - as above, slew aim 60 ps
     - 346 ps
     - 360 ps
   * - as above, SLVT buffers
     - 313 ps
     - 322 ps

We kept LVT buffers with leaf clusters of up to 30 sinks within 40 um, with no
slew aim of our own. SLVT gained nothing. The builder moves the eight regional
root gates of the RTL next to the end of its two-buffer trunk, within about
50 um of the core centre, except the read path's, which goes west towards its
registers. Holding all eight at the centre cost 33 ps. Under each root gate the
builder puts three buffer levels, then the inferred clock gate and one leaf
buffer, not the two levels of the plan. The stage budget came out as follows
(latest register, FAST, SS, estimated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan
     - Tree
   * - pin to mux
     - 30 ps
     - 9 ps
   * - mux output gate
     - 100 ps
     - 31 ps
   * - trunk to the root gates
     - 60 ps
     - 83 ps
   * - root gate
     - 40 ps
     - 25 ps
   * - tree under the root gate
     - 100 + 20 ps
     - 182 ps
   * - total
     - 350 ps
     - 330 ps

The SRAM clock pins hang on a branch of their own from the net that feeds the
write path's root gate: one buffer at the middle of the spine and one per row
of macros. It brought the macros 42.7 ps ahead of the registers' mean at SS
(32.8 ps at FF), with 70.2 ps of skew over all sinks at SS and 58.5 ps at FF.

After the tree, ``flow/cts_repair.tcl`` read the constraints again with
``ck_core`` in place and repaired at SS and FF: FAST setup +12 ps, SLOW +40 ps,
hold +15 ps at FF. Hold repair added 4,254 buffers. Most of them are the
60 ps that each front-end and drain input needs against the neighbours'
registers, as the specification derives.

The clock report was seen to fail on a tree with the SRAMs left on the mux
output (one of the tries above): "clock report FAIL: FAST SS skew 672.0 ps,
FAST insertion 1349.2 ps, FAST FF skew 779.8 ps, ...".

Not judged here: the routed tree (run 005) and the typical corner, which the
flow did not yet time.
