010: forwarded clock off the tree, port buffer nets named apart
===============================================================

Same RTL (d6499d1). The forwarded clock's buffer now leaves its net while the
tree is built, as the SRAM pins do, and comes back on the mux output behind
four low-threshold buffers. The nets that the port buffers drive are named
``port_net_N``, apart from the buffers (``port_buffer_N``), which leaves no
instance in the final netlist with the name of a net.

.. list-table::
   :header-rows: 1

   * - Figure (final, extracted)
     - Run 009
     - Run 010
   * - ``ck_core_out`` at its pin, SS / FF / TT
     - 334 / 201 / 249 ps
     - 153 / 84 / 110 ps
   * - skew over all sinks, SS
     - 64.8 ps
     - 78.9 ps
   * - registers min / mean / max, SS
     - 294 / 314 / 335 ps
     - 279 / 298 / 336 ps
   * - macros ahead of the registers' mean, SS
     - 37 ps
     - 35 ps
   * - FAST worst setup, SS
     - +39 ps
     - +24 ps

Without the forwarded clock's buffer among its sinks the builder made a
different tree: 16 ps shorter at the mean, with the same latest register,
so the registers spread over 57 ps and the skew over all sinks came within
1.1 ps of the 80 ps limit. The forwarded clock sat at the low edge of the
windows at FF and TT (the nominal arrival 0.5 ps under 110 ps at TT, which the
clock report failed). Run 011 adds a fifth buffer to the forwarded clock and
slows the first stage of the SRAM branch.

``signoff run --only slack,electrical,clocks,routing`` on this layout:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 464 s
         fail pending/slew/*: nothing fails under the pending row wpq:electrical:slew/*: remove the row
   PASS  slack        66 of 66 items passed, 465 s
   PASS  routing      5 of 5 items passed, 567 s

Not checked here: the clocks check (stopped for run 011) and the groups that
``--only`` left out.
