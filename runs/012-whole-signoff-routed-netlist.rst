012: whole sign-off with the routed netlist readable
=====================================================

We rebuilt the layout of run 011 from a clean build folder (``make gds`` at
a1040df, RTL d6499d1, 14 min 20 s on 6 threads) and ran ``signoff run
signoff/wpq.toml`` whole, in all three modes. The layout came out as in run
011, cell for cell. The run took 59 min 39 s, 58 of them in the clocks check,
with a mutant run and a placement beside it. Its verdict is SIGNOFF FAIL with
20 checks passed.

The port buffers' nets now have names of their own, so sign-off reads the
routed netlist. Every check that run 007 could not run now passes its own
items: gatesim on the final netlist, equiv, rtl, power, ir and parasitics
failed only on their rows in signoff/pending, which were stale.

.. code-block:: text

   FAIL  equiv        fail pending/*: nothing fails under the pending row wpq:equiv: remove the row
   FAIL  gatesim      fail pending/final/build: nothing fails under the pending row ...
   FAIL  power        total pass 88.44 mW on the run test=workload, mode FAST, corner TT
   FAIL  ir           drop/VDD pass 0.82929 % (at most 2.5), 5.8 mV at clkbuf_leaf_33__015991_
                      drop/VSS pass 1.0769 % (at most 2.5), 7.54 mV at _058270_
   OPEN  structure    fail unread_input: 15 unread inputs not listed under [[allow]] ...:
                      apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
   OPEN  crossings    fail unlisted/FAST: u_config.select_slow (ck_a) to u_clock_mux.u_slow_first (ck_b)
                      fail reset/rst_core_n: rst_apb_n to u_apb_regs.high_watermark[0]: stage 1 of 2
                      (u_apb_regs.high_watermark[0]) must feed one flip-flop of its own clock ...
                      fail other/rst_core_n: ... matches no crossing that an earlier entry has not taken
   OPEN  record       runs/signoff.csv has no row for wpq

Three faults were left, each now mended.

* The fifteen unread inputs are APB address bits 1 and 0 and write data bits
  15 to 9 and 30 to 25, which no register has. They are listed under
  ``[[allow]]`` with that reason.
* The reset synchronizers' scan bypass was written as a mux, and synthesis built
  it as an OA222 with the consensus term of the raw reset and the second stage.
  That term does not depend on ``scan_mode``, so case analysis leaves a path
  from ``rst_apb_n`` and ``rst_core_n`` to every flop of their domains, and the
  check read 1,123 flops as first stages of a reset synchronizer. The bypass is
  now an AO22 and an inverter from the library inside the wrapper (45fc94e).
  On a placement of that RTL the crossings check passes (run with ``--only
  crossings,structure``).
* The rate select enters the first stage of the other source's enable
  synchronizer beside that source's enable. The existing entry named it as the
  gate of the enable's crossing only, so its own crossing was unlisted. It now
  has an entry of its own, gated by the enables, and the rate flop's "other"
  entry comes first, since the reset entry took its crossings.

.. list-table::
   :header-rows: 1

   * - Figure (run 012, sign-off's own)
     - FAST
     - SLOW
     - SHIFT
   * - setup slack SS / TT / FF
     - +15 / +167 / +264 ps
     - +151 / +233 / +278 ps
     - +633 / +755 / +820 ps
   * - hold slack SS / TT / FF
     - +45 / +7.7 / +15 ps
     - +45 / +6.9 / +15 ps
     - +45 / +27 / +15 ps

Power on the workload's full-load window (520.7 to 2520.7 ns, FAST, TT) is
88.44 mW, 58.84 mW of it in the macros with their 3 mW each, so 29.60 mW in
the standard cells. Static drop is 0.83% on VDD and 1.08% on VSS, fed at the
45 M9 pin shapes of each rail. Routing, DRC and LVS pass, with no router
violation and 821.6 mm of signal wire.

The idle window was not timed in this run, and the views were written from
this layout only as a trial of ``make views``. The drain clock fix found by
the bench afterwards (acf0d76) changes the RTL, so the layout was built again
(run 013).
