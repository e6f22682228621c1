020: Liberty comparison of SHIFT at TT and FF
=============================================

Run 018 left the Liberty models of SHIFT at TT and FF without a comparison
with flat timing: the TT session ran into its 30-minute limit and the FF
session was stopped. This run found why the sessions did not end, mended the
comparison's script at 8bb4dfd, and ran ``make liberty-compare
liberty-compare-fails`` again on the views of run 018 (DEF SHA-256 89b48183),
in the checkout that had run it.

What was run, on run 018's views in SHIFT at TT unless named:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - the script as it stood
     - after 4 minutes in the search from the front-end inputs, both
       threads busy, no end
   * - scan_en's input delay set without its reference pin, SS, TT and FF
     - SS finished with the same rows as in run 018; TT and FF had not ended
       after 10 minutes and were stopped
   * - one unfiltered report first, then ``report_checks -from`` one input
       and ten inputs, SS and TT
     - 45 s for the unfiltered report, then 0.5 to 0.8 s each
   * - ``find_timing_paths -from`` each front-end bus alone (one to 256
       inputs, one path), with no unfiltered update first
     - none of the seven sessions ended within its 7-minute limit
   * - one unfiltered update (``sta::worst_slack_cmd``), then the four
       group searches of the script, TT and FF
     - 32 s for the update, then 0.2 to 0.7 s each

The reference pin of the ports' input delays, which the constraints' port
budgets pick from the tree, is an SRAM's clock pin in SHIFT at TT and FF
(``u_core.u_bank0_half0.u_ram.u_macro/clk``) and a reset synchronizer's at
SS. Why a search from inputs whose delays refer to that pin does not end
before the timer has found every arrival was not found.

The script now runs ``report_worst_slack -max`` before its group searches.
With it, ``make liberty-compare`` ran all nine sessions in 4 min 34 s, six
side by side on two threads each, and ``liberty-compare-fails`` refused the
SLOW model in place of the FAST one. The seven sessions that had finished in
run 018 gave the same rows to the last digit. The two new ones:

.. code-block:: text

   corner mode   checks, model less flat   delays, derated model less flat
   TT     SHIFT  +0.2 to +0.4 ps           -0.4 to +0.2 ps (ck_core_out -0.2 to 0.0)
   FF     SHIFT  -0.1 to +0.1 ps           -0.1 to +0.5 ps (ck_core_out -0.1 to 0.0)

Over all nine sessions the checks agree within 0.7 ps and the derated delays
within 2.0 ps, as before. The row ``liberty-compare`` left signoff/pending.

Forwarded clock with one corner loaded
--------------------------------------

The clock report times ``ck_core_out`` with all three corners loaded in one
session, where a generated clock's latency can take another corner's delays.
``make forwarded-clock forwarded-clock-fails`` (51799af) timed it again on the
same views, one session a mode and corner with that corner's libraries alone,
six side by side in 2 minutes:

.. code-block:: text

   SS  FAST  ck_core_out   148.8 to   172.4 ps, window 145 to 175: inside
   SS  SLOW  ck_core_out   148.3 to   172.5 ps, window 145 to 175: inside
   TT  FAST  ck_core_out   109.8 to   126.3 ps, window 108 to 135: inside
   TT  SLOW  ck_core_out   109.0 to   126.1 ps, window 108 to 135: inside
   FF  FAST  ck_core_out    88.2 to   100.8 ps, window 80 to 107: inside
   FF  SLOW  ck_core_out    87.2 to   100.4 ps, window 80 to 107: inside

The clock report of run 018 gave 149.1 to 172.0 and 148.4 to 171.9 ps at SS,
110.0 to 126.1 and 109.0 to 125.8 ps at TT, and 88.3 to 100.6 and 87.3 to
100.3 ps at FF: the two agree within 0.6 ps. The planted case, FAST at TT
timed with the SS libraries (148.8 to 172.4 ps), was refused. The first try of
the script read no arrival, because it overwrote the report's text; it failed
on that, as a check must, and was mended before the run above.
