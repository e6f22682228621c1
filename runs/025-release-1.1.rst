025: release run of release 1.1
===============================

``signoff run signoff/wpq.toml --release --out build/signoff/release`` ran on
run 024's build in the clean checkout of 89d908b, from 10:06, once run 024's
sign-off had recorded ``runs/signoff.csv``. It ran beside run 024's project
steps, and ended at 11:23:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 626 s
   PASS  frozen       7 of 7 items passed, 883 s
   PASS  slack        66 of 66 items passed, 1595 s
   PASS  rtl          7 of 7 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 2061 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  sdc          35 of 35 items passed, 4222 s
   PASS  faults       2 of 2 items passed, 306 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wpq: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` has ``"release": true``, and ``signoff/pending`` is empty.
Every recorded figure equals run 024's. Frozen gave the same figures as in
run 024 (25 cells added, 4 removed, 0 resized, 0 moved, 49 nets routed
again). This is release 1.1.
