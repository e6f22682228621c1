009: scan enable tree made x8
=============================

Same RTL (d6499d1), with every driver of the scan enable's buffer tree made
an x8 cell at the tree stage (667 of them). ``make gds`` from the tree took
9 min 39 s on 4 cores.

.. list-table::
   :header-rows: 1

   * - Figure (final, extracted)
     - Run 008
     - Run 009
   * - FAST / SLOW worst setup, SS
     - +38 / +150 ps
     - +39 / +179 ps
   * - worst hold FF / TT
     - +15 / +12 ps
     - +15 / +13 ps
   * - skew over all sinks SS / FF / TT
     - 70.4 / 53.5 / 57.7 ps
     - 64.8 / 51.9 / 55.4 ps
   * - insertion, SS
     - 340 ps
     - 335 ps
   * - global route edges into the reserve
     - 125
     - 47
   * - scan enable slews over 320 ps (sign-off)
     - 9
     - 0

``signoff run --only slack,electrical,clocks,routing``:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 510 s
         fail pending/slew/*: nothing fails under the pending row wpq:electrical:slew/*: remove the row
   PASS  slack        66 of 66 items passed, 514 s
   PASS  routing      5 of 5 items passed, 657 s

Every slew now passes, and the electrical group fails only because
``signoff/pending`` still lists the slews. The clock report on this layout
found ``ck_core_out`` at its pin 334 ps after the ``ck_a`` pin at SS, against
the 145 to 175 ps that the specification gives the neighbours. The tree
builder had taken the forwarded clock's buffer for a sink and driven it from a
leaf. The whole sign-off of run 007 also found that each port buffer shared its
name with the net that it drives, which stopped the netlist checks. Both are
fixed in run 010.

Not checked here: the clocks check (stopped for run 010) and the groups that
``--only`` left out.
