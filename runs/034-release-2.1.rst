034: release run of release 2.1
===============================

``signoff run signoff/wpq_eco.toml --release --out build/signoff/release``
ran on run 033's build in the clean checkout of 260ab91, from 02:49:52,
after ``make signoff`` had ended, not beside it. A CI run in another clone
(2298f3a) ran beside it from 02:50 to 03:06. It ended at 03:55:29:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 550 s
   PASS  slack        66 of 66 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  sdc          35 of 35 items passed, 3480 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 455 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS wpq: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` has ``"release": true``, and ``signoff/pending`` is empty.
Every recorded figure lies within 2% of run 033's. This is release 2.1.
