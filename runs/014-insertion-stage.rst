014: insertion stage
====================

Flow at c83c215, RTL acf0d76. The routed database of run 013 went through the
new insertion stage and the ECO round again (``make gds`` from the route, 4
minutes 24 seconds). Nine leaf cells took their SLVT flavour:

.. code-block:: text

   insertion: round 1, latest sink 351.9 ps, 9 clock cells to SLVT
   insertion: round 2, latest sink 343.4 ps, 0 clock cells to SLVT

.. list-table::
   :header-rows: 1

   * - Figure (final, extracted)
     - Run 013
     - Run 014
   * - insertion from ``ck_a`` / ``ck_b``, SS
     - 352.5 / 352.7 ps
     - 343.4 / 343.6 ps
   * - skew over every sink SS / FF / TT
     - 63.6 / 53.1 / 56.2 ps
     - 54.5 / 51.6 / 50.3 ps
   * - ``ck_core_out`` at its pin SS / FF / TT
     - not reached (report stopped)
     - 170.2 / 94.1 / 121.8 ps
   * - FAST / SLOW worst setup, SS, flow
     - +8 / +58 ps
     - +13 / +58 ps
   * - worst hold SS / FF / TT, flow
     - +45 / +16 / +21 ps
     - +45 / +16 / +21 ps

The whole sign-off run on this layout was stopped after 23 minutes, once its
electrical group had failed as in run 013 (nine loads on the scan enable's
tree at 329 ps against 320 ps), since that fix changes the layout again. Up to
then lock, size, structure, design, placement, bench, coverage, crossings,
equiv, mutants, grid, gatesim, rtl, lvs, macros, parasitics, slack, corners
and power had passed.
