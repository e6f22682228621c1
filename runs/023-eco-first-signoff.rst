023: first sign-off of the release 1.1 ECO
==========================================

The working tree of fc0a740 rebuilt release 1.0's layout on a new machine
(``make build/eco/base.checked``: the DEF came out with release 1.0's SHA-256
89b48183), made the ECO's layout with ``make eco-gds`` and ran the whole
sign-off on it (``signoff run signoff/wpq.toml --out
build/signoff/eco_try``). The patch then came from random simulation alone.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 732 s
   FAIL  electrical   18 of 19 items passed, 1101 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dr_last
   PASS  slack        66 of 66 items passed, 1120 s
   FAIL  equiv        5 of 6 items passed, 1143 s
           fail registers: 8 of 13627 registers' next states differ from the synthesised netlist: u_core.u_sched.pick_slot[0], ...
   FAIL  rtl          5 of 6 items passed, 1961 s
   ERROR faults       1 of 2 items passed, 260 s
           error reset_outputs_ungated: the fault's build failed, ...
   SIGNOFF FAIL wpq (not signed off): 27 passed; failed: equiv, rtl, electrical, faults

Four causes, each fixed in 89d908b:

* The gate in front of the eight ``pick_slot`` flops took as its condition a
  base net and a copied AND4 that matched the new ``chosen`` on all 4,096
  random patterns, yet differ where two registered keys of the scheduler are
  equal, a state that random patterns seldom set. The patch is now proved on
  a miter of both cones at every changed endpoint, and a counterexample with
  63 variants joins the patterns. The first round's condition failed the
  proof (it used the AO21 output ``_032172_``), and the second round's passed
  it (the inverter output ``_032175_`` in its place).
* The new AND gate drove ``dr_last`` directly. It now drives the port through
  a BUFx4f port buffer.
* The planted fault ``reset_outputs_ungated``, which is a patch to the frozen
  RTL, broke ``eco/drain_last.patch``, whose context held the four lines that
  the fault changes. The new ``dr_last`` assignment now stands after
  ``pf_done``.
* The four swept gates left 23 empty sites (DRT-9953 in the final checks),
  which sign-off did not fail. Their sites now get fill cells.

Timing was as release 1.0's in every scene, since the patch lies off the
worst paths. The ``dr_last`` output had +84.7 ps at FAST SS, with its reset
taken from the sixth stage of the core reset's buffer tree. A first build,
which took the net with the nearest pin, had used the eleventh stage and
missed the output budget by 235 ps in the placement estimate. Frozen passed
with 24 cells added, 4 removed (listed under ``except`` with a reason), none
resized or moved, and 48 nets routed again.

On 89d908b, ``signoff run --only equiv,electrical,faults,frozen`` passed all
four on the rebuilt ECO layout: equiv 6 of 6, electrical 19 of 19, faults 2
of 2, and frozen with 25 cells added and 4 removed.
