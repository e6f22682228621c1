029: clean-checkout make signoff with release 1.1's pins
=========================================================

A clone of main at 8f74434, with ``build/`` empty and the lock beside it,
ran ``make signoff SIGNOFF_FLAGS=--record`` from 18:29. With the pins of
release 1.1, placement read FAST at -121 ps (run 028: -68 ps), the tree stage
at +40 ps, global routing at +8 ps and the final layout at +3 ps. Sign-off
read, before the run was stopped in its sdc check:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 778 s
           fail slew/FAST/SS: 15 pins over; worst scan_out_gate_7/B 0.6937 ns (at most 0.32), u_clock_mux.u_slow_enable_gate/B 0.6814 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 786 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - FAST
     - +8.2 / +173.7 / +234.8
     - +22.5 / +8.2 / +9.0
   * - SLOW
     - +102.1 / +193.5 / +240.9
     - +22.5 / +7.8 / +9.0
   * - SHIFT
     - +616.1 / +737.0 / +804.1
     - +22.5 / +17.1 / +9.0

Two causes. The tree of ``scan_mode``, which stands under case analysis in
every mode like the scan enable, so that no repair sees its slew, had a
small repair buffer (``rebuffer7679``) driving the scan-out gates and the
clock mux's enable gates, 694 ps against 320 ps. And FAST's worst path ran
from ``fe_rd_valid`` through three delay cells, 196 ps at SS, which hold
repair had placed while it could spend setup down to its stage's 5 ps
margin: an HB3 after the port buffer, ahead of both branches, an HB1 and an
HB3 in front of the capturing flop.

The fixes of 5c5558a: every driver of the ``scan_mode`` tree becomes an x8,
as the scan enable's does; setup and hold repair keep 25 ps after the tree
and 20 ps on global routes and in the ECO round, which also runs when setup
is under 15 ps; and ``fe_rd_valid``'s stem is held during hold repair. Run
030 repeats this run on that commit.
