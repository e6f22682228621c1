017: forwarded clock inside its window
======================================

RTL 7c402df, flow f22b71d. The specification's TT and FF rows now hold both
the neighbours' own figures and the SS row scaled as this library's trees
scale: ``ck_core_out`` at 108 to 135 ps at TT and 80 to 107 ps at FF, the
neighbours' registers at 224 to 280 and 165 to 213 ps. The constraints time
every port against the new rows, so the wider window at the pin comes with a
neighbour that launches earlier at TT and captures later at FF. The forwarded
path is four SLVT BUFx2 and an SLVT hold buffer ahead of the RTL's driver,
now also SLVT, the mix that left the most room of those timed on run 015
(1.4 ps or more at every edge). ``make gds`` took 13.5 minutes.

.. code-block:: text

   MEASURE fast ck_core_out 148.9 to 171.6 (nominal 160.3)
   MEASURE fast_tt ck_core_out 109.8 to 125.8 (nominal 117.8)
   MEASURE fast_ff ck_core_out 88.1 to 100.4 (nominal 94.3)
   MEASURE slow ck_core_out 147.8 to 171.2 (nominal 159.5)
   MEASURE slow_tt ck_core_out 108.6 to 125.3 (nominal 117.0)
   MEASURE slow_ff ck_core_out 86.9 to 99.9 (nominal 93.4)

Every spread lies inside its window. The closest edge is SLOW at TT, 0.6 ps
above 108 ps, against 1.4 ps predicted on run 015's layout.

The earlier TT edge made the inputs' hold at TT 6 ps harder, and the
placement's hold repair moved cells off the fe_wr_valid paths ("the worst
setup slack went from 56.565 to 0.613"). After routing, sign-off's timing
(``--only`` with the logic, layout and timing groups, no clocks, power, ir,
drc, lvs or bench checks) passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  crossings    18 of 18 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 805 s
   PASS  slack        66 of 66 items passed, 813 s
   PASS  routing      5 of 5 items passed, 1013 s
   worst_paths PASS FAST setup SS +28.6 ps, FAST hold FF +14.1 ps, SLOW setup SS +81.3 ps, SLOW hold FF +14.1 ps, SHIFT setup SS +620.4 ps, SHIFT hold FF +14.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - FAST setup at SS
     - +27.1 ps
     - +28.6 ps
   * - hold at FF
     - +15.8 ps
     - +14.1 ps
   * - ``ck_core_out`` at SS, with OCV
     - 158.3 to 182.5 ps
     - 147.8 to 171.6 ps
   * - ``ck_core_out`` at TT, with OCV
     - 113.0 to 130.1 ps
     - 108.6 to 125.8 ps
   * - ``ck_core_out`` at FF, with OCV
     - 87.2 to 100.2 ps
     - 86.9 to 100.4 ps
   * - cells at synthesis / routed
     - 51,066 / 66,810
     - 51,115 / 66,265

The sdc check of the same run failed, and so did the early sign-off of CI:

.. code-block:: text

   FAIL  sdc          33 of 35 items passed, 2964 s
           fail limits/FAST: set_max_delay: 10 (at most 4.5)
           fail limits/SLOW: set_max_delay: 10 (at most 4.5)

The specification caps any max delay at 4.5 ns, and the new bound from
``rst_apb_n`` to the APB outputs was the APB period. With the APB outputs'
4.5 ns output delay no smaller bound leaves that path any time, so the bound
was dropped and the path is untimed, as it was before 7c402df (the timing
constraints' document says so). The constraints are read by synthesis, so the
clean-checkout run (018) builds a slightly different layout from this one.
