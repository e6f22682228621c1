019: release run
================

After ``make signoff`` (run 018), the same checkout, fast-forwarded to
e2cd088 (the mended scan tracer; nothing that the sign-off or the layout
reads had changed), ran ``signoff run signoff/wpq.toml --release --out
build/signoff/release`` from 21:09, beside the last of run 018's steps. The
checkout moved on to 6269f0a while it ran, by fast-forwards that changed only
documents and the project's scripts for the cell count. The run took 74
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  slack        66 of 66 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1730 s
   PASS  ir           2 of 2 items passed, 1981 s
   PASS  clocks       21 of 21 items passed, 4296 s
   PASS  sdc          35 of 35 items passed, 4300 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 125 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the run lay within 2% of those that run 018 recorded in
runs/signoff.csv (the record check, which run 018 had written rather than
compared), and report.json marks the run as a release. signoff/pending was
empty when it ran. The project's own miss, the SHIFT sessions of the Liberty
comparison at TT and FF (run 018), was entered in signoff/pending after it,
under a key of the project's own that the sign-off does not judge.

This is release 1.0 of the block, tagged ``v1.0``.
