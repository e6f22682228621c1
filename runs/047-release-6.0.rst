047: release 6.0
================

A clean clone of 200e709 with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--release``. Exit 0 in 3,331 s. SIGNOFF PASS, 30 passed,
record 24 of 24, ``"release": true``, ``signoff/pending`` empty; not
applicable: frozen, antenna, rebuilt, levels. Routed DEF SHA-256 d918c35c,
the same as run 046, so its figures are run 046's. Every project step passed
with its planted cases.

Mutants: 28 of 30 and 18 of 20, with the same four survivors as run 046,
survivor 13 (the search's highest-line select) among them, although
drain_rewrite_rows, written for it, fails with that mutant in the simulator
outside the repository. Why sign-off's mutant run still counts it as
surviving was not looked into.

CI on a clean clone of 200e709 with an empty home folder passed 12 of 12 in
456 s.
