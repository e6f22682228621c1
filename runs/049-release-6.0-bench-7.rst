049: release 6.0 with bench patch 7
===================================

A clean clone of 611ffab with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--release``. Exit 0 in 3,884 s. SIGNOFF PASS, 30 passed,
record 24 of 24, ``"release": true``, ``signoff/pending`` empty; not
applicable: frozen, antenna, rebuilt, levels. Routed DEF SHA-256 d918c35c,
the same as runs 046 and 047. Every project step passed with its planted
cases.

What differs from run 047 is the bench (patch 7, reset_full_rows joined to
the reset_core run) and a third planted fault for the faults check:

* bench 18 of 18; faults 3 of 3, ``filled_count_no_reset`` caught by the
  reset_core run (full rows relieved as 13, 31, 59 against their fill order
  59, 31, 13), in 552 s of the run.
* coverage 99.8% of lines (980 of 982) and branches (428 of 429), the same
  unreached fallback in ``slot_leave``; mutants 28 of 30 and 18 of 20 with
  the same four survivors (13, 14, 91, 110).

Figures read and found equal to run 047's: setup at SS FAST / SLOW / SHIFT
+64.7 / +81.4 / +637.8 ps, at TT / FF FAST +182.4 / +236.3 ps; hold
+6.6 ps worst; skew 61.8 ps and insertion 343.5 ps at SS in FAST;
``ck_core_out`` with OCV FAST SS 150.6 to 173.8 ps, one corner a session
149.9 to 174.3 ps over FAST and SLOW; power 89.57 mW, standard cells at full
load 30.756 mW, idle 2.34%; IR drop VSS 7.30 mV; SLVT 7.77%, gated flops
98.64%; 73,238 standard cells, 1,553 hold cells, 21,144 decap; spare reach
14.53 um; scan shift 1,213 edges.

The whole run took 553 s more than run 047 (3,331 s). Its faults check ran
three bench faults in 552 s beside the other checks; where the added time
went was not looked into.
