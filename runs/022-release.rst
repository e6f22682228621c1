022: release run
================

After ``make signoff`` had passed its sign-off (run 021), the same checkout at
8bb4dfd ran ``signoff run signoff/wpq.toml --release --out
build/signoff/release`` from 01:09, beside run 021's project steps. It took
54 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 174 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  slack        66 of 66 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  ir           2 of 2 items passed, 1465 s
   PASS  clocks       21 of 21 items passed, 3055 s
   PASS  sdc          35 of 35 items passed, 3060 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wpq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

report.json marks the run as a release, with nothing left unrun. Every
recorded figure lay within 2% of run 018's in runs/signoff.csv; they are the
same figures, since the layout is the same. signoff/pending was empty, and
nothing of the project's own is open.

This is release 1.0 of the block. Its tag ``v1.0`` had first been set on
8b8da0a, after runs 018 and 019, while the Liberty comparison of SHIFT at TT
and FF was still open. It was moved to the release commit, which follows the
commit that records runs 020 to 022 and changes only documents (README,
Release 1.0).
