002: placement density and spine width
======================================

On the netlist and core of run 001 the trial global route after placement
reported its crowded areas in the spine, at the pin edges of the bank 1
macros, where the merge muxes and the gather meet the macro pins. We placed
again with other target densities and with a wider spine, each from the same
stitched database.

.. list-table::
   :header-rows: 1

   * - Variant
     - FAST worst slack
     - FAST TNS
     - Tracks over 115%
     - Gcells over 100%
   * - density 0.62
     - met
     - 0
     - 951
     - 11%
   * - density 0.62, routability-driven
     - met
     - 0
     - 951
     - 11%
   * - density 0.66
     - met
     - 0
     - 1202
     - 13%
   * - density 0.55
     - met
     - 0
     - 1087
     - 10%
   * - density 0.58
     - +0.026 ns
     - 0
     - 845
     - 10%
   * - density 0.58, spine 42 um, west region 17 um
     - -0.097 ns
     - -61.9 ns
     - 738
     - 14%

Routability-driven placement changed nothing, since the placer already looks
at routes. A wider spine eased the spine but narrowed the east region, and the
line state's paths (``u_state.list_head``, ``u_sched.pick_slot``) lost up to
97 ps. We kept the widths and took density 0.58. The trial route called every
variant routable. Which densities win differs by tens of tracks from one
netlist to the next, so run 003 checked 0.55 and 0.62 again on its netlist.
