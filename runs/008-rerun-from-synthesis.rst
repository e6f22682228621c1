008: whole flow again from synthesis of d6499d1
===============================================

The queue core changed under runs 004 to 006, so the flow was run again from
synthesis at d6499d1 (``make synth``, then ``make gds``), with the fixes of
run 006. Its first final layout is the one that the whole sign-off of run 007
read. Synthesis gave 51,619 cells and 22,626 um\ :sup:`2` of cells and
macros, 1.8% more than the netlist that sized the core. Placement reached FAST
-36 ps (TNS -1.455 ns) and SLOW +37 ps at 59.8% utilization.

The first tries of this run stopped for memory. Reading the constraints after
the wires were estimated, so that the port budgets would count from the same
register as sign-off's, took the timer past 30 GB, and the system stopped it
twice. Back with the constraints read first, nine scenes still took 25 GB in
the repairs and were stopped once more beside other runs on the machine. The
stages now time six scenes (FAST and SLOW at SS, FAST at FF and TT, SHIFT at
SS and FF), which took the peak down to 12.8 GB. SLOW's hold at FF and TT is
FAST's, since they share the tree and the neighbours' window.

The global route ran 179 gcell edges into the reserve, none over capacity,
now mostly vertical in the spine between y = 50 and 150 um, beside banks 0 to
2, where the gather and merge logic sits. Detailed routing ended with no
violation. The ECO round added 1,953 hold buffers, mostly on outputs at TT,
and routed 3,819 nets again.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - FAST setup
     - SLOW setup
     - Worst hold
   * - placement (ideal clocks)
     - -36 ps
     - +37 ps
     - -34 ps
   * - repair after the tree
     - +3 ps
     - +33 ps
     - +15 ps (FF)
   * - global route, repaired
     - +35 ps
     - +126 ps
     - +12 ps (FF)
   * - final, extracted
     - +28 ps
     - +154 ps
     - +12 ps (TT)

``signoff run --only slack,electrical,clocks,routing`` on this final layout:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 557 s
         fail slew/FAST/SS: 33 pins over; worst u_core.u_flush.flush_done$_DFF_P_/SE 0.5017 ns (at most 0.32), ...
   PASS  slack        66 of 66 items passed, 559 s
   PASS  routing      5 of 5 items passed, 739 s
   PASS  clocks       21 of 21 items passed, 1982 s
   figures: wire_length_um=8.3408e+05 period_ns=1 setup_slack_ns=0.03684 hold_slack_ns=0.008375

Slack passed in every mode and corner, the SHIFT input that missed in run 006
included (+14 ps at FF), and the clocks check passed in 33 minutes with the
machine quieter than in runs 005 and 006. The slews left were on the scan
enable's tree. Its nets come from placement with x2 drivers, one of them
160 um long with 21 loads (``net3241``), and ``-case_ports`` does not make the
router's repair see slew on nets that case analysis holds constant. The tree
stage then made the driver of every tree net that spans over 40 um an x8 cell
(57 of them). That layout passed slack and routing again but left 9 SE pins at
322 ps against 320 ps:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/FAST/SS: 9 pins over; worst u_core.u_lookup.w2_dram_bank[0]$_DFFE_PP_/SE 0.322 ns (at most 0.32), ...
   PASS  slack        66 of 66 items passed, 493 s
   PASS  routing      5 of 5 items passed, 614 s

so in run 009 every driver of the tree became x8.

Not checked here: the clocks check of the second layout (stopped for run
008), and the groups that ``--only`` left out, drc and lvs among them.
