028: first clean-checkout make signoff of release 2.0, pins moved
==================================================================

A clone of main at 444c8bc in a new folder, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--record`` from 17:08. The flow rebuilt the
layout of run 027's last development run to the byte (routed DEF SHA-256
0551bb9d). The folder had no lock beside it, so sign-off's lock
check had nothing to compare. The whole sign-off passed at 18:21:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  sdc          35 of 35 items passed, 2834 s
   SIGNOFF PASS wpq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The steps beside it passed (scan shift, four-state checks and the
synthesized twin, shares, spare reach at 14.97 um, constraint table, Liberty
comparison, forwarded clock), and the clock report after it, but one:
``make compare-views`` failed on 1,368 of the 1,425 signal pins.

.. code-block:: text

   pin apb_prdata[16]: base only M5 RECT 72.3360 0.0000 72.3600 0.0840
   pin apb_prdata[16]: new only  M7 RECT 80.1920 0.0000 80.2240 0.0690
   COMPARE LEF FAIL pins changed: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 1363 more

The pin stage placed the pins afresh, by edge and by the netlist's
connections, and the folded RTL's synthesis names and connects its cells
anew, so most pins moved along their edge. Size, supply pins, obstructions
and the order of the signal pins were equal. The run was stopped during its
idle-power step. The pin stage now reads every signal pin's layer and shape
from release 1.1's LEF (8f74434), and at that stage all 1,425 pins equal the
reference. Run 029 repeats this run on that commit.
