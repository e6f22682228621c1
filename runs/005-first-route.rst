005: first route to GDS and the first sign-off of the routed layout
===================================================================

The tree of run 004 was routed, taken through an ECO round on extracted
wires, filled and streamed to GDS, all on the netlist of 0975d1a. The whole
back end, tree to GDS, took 8 minutes on 8 cores: tree 40 s, repair with the
tree 2 min 16 s, global and detailed route 2 min 37 s, ECO round 60 s, fill and
final views 52 s, GDS 17 s.

With a quarter of every layer held back, the global route passed but ran over
that reserve on 639 gcell edges, by 644 tracks ("all have free tracks"). Of
the 554 places in its report, 480 lay over the west macro column and the west
region between y = 50 and 150 um, all horizontal: the front-end buses cross
the column on M6, the one horizontal layer free over the macros. Holding back
a quarter on M2 and M3, a fifth on M4 and M5 and a tenth on M6 and M7 left 7
edges one track into the reserve and none over capacity. Detailed routing went
from 8,808 violations to none in 12 passes and 29 s.

.. list-table::
   :header-rows: 1

   * - Stage (FAST, SS unless named)
     - Worst setup
     - Worst hold
   * - global route, repaired
     - +20 ps
     - +13 ps (FF)
   * - extracted, before the ECO round
     - -0.0 ps
     - +9 ps (FF)
   * - final, extracted
     - +7 ps
     - +14 ps (FF)

The routed tree read 279 / 296 / 325 ps at the registers (min, mean, max), the
macros 42 ps ahead, 76.6 ps of skew over all sinks at SS and an insertion of
325 ps. The register spread grew from 35 ps to 46 ps with routing, mostly in
215 registers of the lookup stages behind four buffer levels.

``signoff run --only slack,electrical,clocks,routing`` on this layout:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 872 s
   FAIL  electrical   18 of 19 items passed, 894 s
         fail port_buffers: 59 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  slack        64 of 66 items passed, 896 s
         fail output_hold/FAST/TT: -1.2e-05 ns (at least 0), u_core.u_gather.fe_rsp_mask[14]$_DFFE_PP_/QN to fe_rsp_mask[14]
         fail output_hold/SLOW/TT: -0.000795 ns (at least 0), ... 4 of 959 endpoints miss
   ERROR clocks       0 of 1 items passed, 4494 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The causes, fixed in run 006:

- The flow timed SS and FF only, and the outputs' hold binds at TT, where the
  neighbours' registers stand at 230 to 280 ps. The flow now times all three
  corners, each with its own neighbour window.
- APB, reset, scan and ready ports met logic or registers directly. The repair
  stage after the tree now puts a buffer at every switching port whose net
  meets anything else.
- The row buffers of the macro branch each drove two 25 fF clock pins, and the
  source-clock registers by the south edge hung on a 130 um wire from one
  buffer at the pins. Both gave clock slews near 100 ps at SS, over the 60 ps
  that sign-off allows at TT. The macro branch now ends in one buffer at each
  pin, and the source-clock registers get a buffer among them.
- The clocks check timed out in its audit session, which shared its cores with
  our own runs for much of the hour. This is written up for the sign-off
  configuration.

Not checked here: clocks (timed out), and every group of sign-off that
``--only`` left out, drc and lvs among them.
