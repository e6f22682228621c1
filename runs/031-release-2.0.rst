031: release run of release 2.0
===============================

``signoff run signoff/wpq.toml --release --out build/signoff/release`` ran on
run 030's build in the clean checkout of 5c5558a, from 20:16, after ``make
signoff`` had ended, not beside it. A CI run in another clone ran beside it
from 20:34 to 20:50, so its single-threaded checks took longer than run
030's. It ended at 21:20:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        66 of 66 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  sdc          35 of 35 items passed, 3557 s
   PASS  faults       2 of 2 items passed, 130 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``report.json`` has ``"release": true``, and ``signoff/pending`` is empty.
Every recorded figure equals run 030's (setup +33.5 ps, hold +8.6 ps, power
88.17 mW). This is release 2.0.
