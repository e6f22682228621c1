007: first whole sign-off run
=============================

We ran ``signoff run`` whole, in all three modes, on the routed layout of the
RTL at d6499d1 (final DEF and GDS of the back end at 10:07, synthesized
netlist of the same RTL), from a copy of ``signoff/wpq.toml`` that pointed at a
snapshot of those three files, so that later flow runs could not change them
under it. The run took 2,328 s. Its verdict is SIGNOFF FAIL, with 19 checks
passed.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   ERROR rtl          yosys exited with 1: final.v:265682: ERROR: Cannot add cell
                      `\port_buffer_0' because a signal with the same name was already created
   FAIL  parasitics   478 of 69393 loaded nets have no or partial parasitics:
                      port_buffer_0, port_buffer_1, ...
   FAIL  electrical   slew/FAST/SS: 33 pins over; worst u_core.u_flush.flush_done$_DFF_P_/SE
                      0.5017 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for wpq

Passed: lock, design, bench, coverage, mutants, size, placement, macros, grid,
routing, drc, lvs, corners, slack, clocks, sdc, constrained, exceptions and
goals.

Most of the failures have one cause. The layout's port buffers are named
``port_buffer_N``, and so are the nets that they drive. Sign-off writes the
final netlist from the DEF, and Yosys refuses a cell whose name a net already
has, so rtl, equiv, structure, crossings, gatesim on the final netlist, power
and ir could not run. The 478 nets without parasitics are the same port buffer
nets. The fix is to give those nets names of their own in the flow before the
final DEF is written. The slew misses are on the scan enable's buffer tree,
which stands under case analysis in every mode and was not repaired after
routing.

.. list-table::
   :header-rows: 1

   * - Figure (run 007)
     - FAST
     - SLOW
     - SHIFT
   * - setup slack SS / TT / FF
     - +37 / +177 / +278 ps
     - +158 / +255 / +295 ps
     - +633 / +757 / +820 ps
   * - hold slack SS / TT / FF
     - +37 / +10 / +12 ps
     - +37 / +8 / +12 ps
     - +38 / +24 / +14 ps
   * - ck_core arrival at the registers' mean, SS
     - 314 ps
     - 313 ps
     -

Other figures: 51,609 cells at synthesis, 66,629 placed cells with the tree,
repair and hold buffers, utilization 62.0%, 834 mm of signal wire, no router
violations, lines 100% and branches 99.75% covered, mutants 93.3% and 70%.
The slack figures leave out the wire delay of the 478 port buffer nets, so they
are not yet final.

Not checked in this run: power, static IR drop, equivalence and the final
netlist's gate simulation (all stopped by the netlist), and no run was
recorded.

The bench passed whole on this RTL, the apb run's flush age-order check
included. That check (added in edd3023) failed on the RTL up to 2fc7e35, in
which a list head's epoch was refreshed two edges after the head left. The
flush of 106 lines allocated from empty after both resets then drained bank by
bank, and allocation 105 (epoch 3) left while allocation 0 (epoch 0) was still
held.
d6499d1 keeps each line's successor epoch, so a head's epoch is exact at the
edge after the previous head commits, and the same flush now drains oldest
first to within an epoch.
