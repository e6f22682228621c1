006: typical corner, port buffers and sharper clock edges
=========================================================

Same netlist (0975d1a) and placement as runs 004 and 005, with the fixes that
run 005 called for: TT timed in every stage after the tree, a buffer at every
switching port that met other cells (476 of them at the repair after the
tree, since most inputs had no hold buffer yet), one clock buffer at each SRAM
pin, and a buffer among the source-clock registers.

A first try also raised the hold margin of the repair on the global routes
from 10 to 25 ps, to cover the outputs' hold at TT, which extraction reads
about 15 ps worse than the global routes do. It added 10,324 hold buffers and
still left 2 ps at TT after extraction, because the ports that bind after
extraction are not those that bind before it. It was taken back, and the ECO
round on the extracted layout mends the outputs instead: it added 723 hold
buffers and rerouted 1,450 nets.

.. list-table::
   :header-rows: 1

   * - Final, extracted
     - Run 005
     - Run 006
   * - FAST worst setup (SS)
     - +7 ps
     - +26 ps
   * - SLOW worst setup (SS)
     - +146 ps
     - +175 ps
   * - worst hold FF / TT
     - +14 ps / not timed
     - +13 ps / +10 ps
   * - skew over all sinks SS / FF / TT
     - 76.6 / 63.7 / 67.1 ps
     - 69.3 / 55.1 / 59.8 ps
   * - insertion (SS)
     - 325 ps
     - 327 ps
   * - macros ahead of the registers' mean SS / FF / TT
     - 42 / 33 / 36 ps
     - 32 / 27 / 28 ps
   * - largest clock slew at an SRAM pin (SS)
     - 100 ps
     - 63 ps

The macro lead came down to about 30 ps on purpose: with the registers
spread over 46 ps after routing, a lead of 40 ps left 3 ps under the 80 ps
limit, so the branch was slowed by one size.

``signoff run --only slack,electrical,clocks,routing``:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 712 s
   FAIL  electrical   16 of 19 items passed, 737 s
         fail slew/FAST/SS: 19 pins over; worst rebuffer3214/A 0.3539 ns (at most 0.32), ...
   FAIL  slack        65 of 66 items passed, 739 s
         fail hold/SHIFT/FF: -0.000701 ns (at least 0), scan_in[9] to u_core.u_state.g_bank[2].u_slots.next[322]$_DFFE_PP_/SI

The output holds at TT and the port buffers passed. Two new misses:

- The 19 slews are on the scan enable's buffer tree. The enable stands under
  case analysis in every mode, and the router's repair leaves such nets alone
  unless told, so it is now told (``tools/pnr_options.tcl``), and slews are
  repaired 10% under their limits after routing.
- Our own timing read the failing scan path at +33.7 ps. Of the gap, 11 ps is
  the register that the input budget counts from: the constraints choose the
  one nearest the mean clock arrival as they are read, and the flow read them
  on bare pins, before any wire was known. Read again once the wires are
  estimated, they choose ``u_core.u_tracker.dram_bank_busy[24]`` at 184 ps, as
  sign-off does (183 ps), and the path reads +22.8 ps. The rest is the 52 um
  wire from the port buffer to the hold chain, which our timer reads 20 ps
  slower than sign-off's. The stages after the tree now read the constraints
  again on known wires, and the ECO round counts hold under 10 ps as missed.

Not checked here: clocks (still running in its audit session after an hour),
and the groups that ``--only`` left out.
