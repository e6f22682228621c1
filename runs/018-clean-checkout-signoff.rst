018: make signoff from a clean checkout
=======================================

A clone of main at b8e43a3 in a new folder, with ``build/`` empty, ran
``make signoff SIGNOFF_FLAGS=--record`` from 19:30. Synthesis gave 51,244
cells (the constraints had changed since run 017, so the layout differs from
it), ``make gds`` ended at 19:44, and the whole sign-off passed at 20:44 on 15
cores:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 140 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  crossings    18 of 18 items passed, 571 s
   PASS  slack        66 of 66 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  clocks       21 of 21 items passed, 3519 s
   PASS  sdc          35 of 35 items passed, 3523 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 146 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals include the outline (``die_area_um2`` 42,967 of at most 43,000) and
the two planted faults of the bench, which the faults check saw caught. The DEF
has SHA-256 89b48183 and the routed netlist 9feaad66.

.. list-table:: Sign-off figures against run 015
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 018
   * - setup at SS, FAST / SLOW / SHIFT
     - +27.1 / +59.0 / +605.1 ps
     - +14.4 / +43.9 / +613.8 ps
   * - setup at TT and FF, FAST
     - +177 / +251 ps
     - +167 / +252 ps
   * - hold at SS / TT / FF, worst mode
     - +44 / +20 / +15.8 ps
     - +35.9 / +7.6 / +9.0 ps
   * - power at full load (cells, macros)
     - 89.60 mW (30.73, 58.87)
     - 89.10 mW (30.24, 58.86)
   * - IR drop VDD / VSS
     - 5.53 / 7.94 mV
     - 6.84 / 8.79 mV (0.98% and 1.26% of 0.70 V)
   * - cells at synthesis / routed
     - 51,066 / 66,810
     - 51,244 / 64,642
   * - cell area, utilization
     - 10,725 um\ :sup:`2`, 62.3%
     - 10,507 um\ :sup:`2`, 61.8%
   * - signal wire
     - 879.6 mm
     - 873.3 mm

The worst setup path of FAST at SS (``make worst-paths``) starts at the
``fe_wr_valid`` pin, launched by the neighbours' latest register at 350 ps
with the 400 ps input delay, and ends at a skid-buffer register of the
intake, ``u_core.u_intake.write_data[1][73]``, whose clock arrives at 288.3
ps (61.7 ps of skew against the launch). Its 460.6 ps run through 13 cells:
2 logic gates, 5 repair buffers and inverters and 6 hold buffers, which take
212.7 ps. The wires add 21.3 ps. No worst path starts at an SRAM. The worst
endpoint reached from one is +110.4 ps, from the byte-valid macro's read data
to a row's full flag. The worst hold, +7.6 ps in SLOW at TT and +9.0 ps at
FF, is an output (``fe_rsp_data[143]``), launched at 170.6 ps and captured by
the neighbours' latest register at 213 ps at FF:

.. code-block:: text

       1    1.2381    0.0163    0.0026    0.7526 v fe_wr_valid (in)
       1    1.0116    0.0160    0.0420    0.7946 v hold12980/Y (BUFx4_ASAP7_75t_R)
       1    0.8197    0.0156    0.0416    0.8362 v hold12981/Y (BUFx4_ASAP7_75t_R)
       1    1.7253    0.0175    0.0432    0.8793 v hold12982/Y (BUFx4_ASAP7_75t_R)
       ...
       1    0.5820    0.0107    0.0249    1.2132 ^ hold16937/Y (BUFx2_ASAP7_75t_R)
       0.0108    0.0000    1.2132 ^ u_core.u_intake.write_data[1][73]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

FAST lost 13 ps against run 015. The TT row of the neighbours' registers now
starts at 224 ps, so the inputs need more hold delay at TT, and the hold
buffers on ``fe_wr_valid`` come before its fan-out to the intake's enables,
where they also delay the setup path. What we would try next for margin, none
of it run: hold repair with a setup margin, so that the buffers go on the data
branches rather than on the shared enable; SLVT for the enable tree of the
intake (1.18% of cells are SLVT against 28% allowed, and idle power has room);
and a register for ``fe_wr_valid`` ahead of its fan-out, which the interface's
timing of the ready would have to allow. Insertion is 344.2 of 350 ps, so a
later clock is no way out.

The project's steps that ``make signoff`` runs after the sign-off then ran in
the same checkout, from 20:45 to 22:15, beside the release run (019) from
21:09. ``make signoff`` ended with exit 2, on four steps:

.. code-block:: text

   SCAN SHIFT PASS 16 chains, 1155 edges                      (placed netlist)
   RESET X PASS 27 outputs in 7493 samples
   shares PASS slvt: 2847 of 57254 cells, 4.97% (limit 28.0%)  (placed DEF)
   SCAN SHIFT FAIL chains not traced                          (routed netlist)
   clock_report: FAST SS: skew 69.8 ps over every sink (limit 80)
   clock_report: FAST SS: insertion 344.2 ps from the ck_a pin (limit 350)
   clock_report: SLOW TT: ck_core_out at its pin 117.4 ps, 109.0 to 125.8 with OCV (window 108 to 135)
   idle_power: ratio 2.11%, limit 15%
   constraint_table PASS
   constraint_table_fails: PASS, every planted case was caught
   liberty-compare: SHIFT at TT stopped by its 30-minute limit
   liberty-compare-fails: PASS, the SLOW model in place of the FAST one was refused
   cell_kinds PASS 534567 instances in 24 kinds, 64642 standard cells
   cell_kinds did not fail on the renamed cell
   worst_paths PASS FAST setup SS +14.4 ps, FAST hold FF +10.0 ps, SLOW setup SS +43.9 ps, ...

* The routed scan shift stopped tracing chain 8 at a flop's QN, because repair
  had sized an inverter on that scan link into a clock inverter (CKINVDCx20),
  which the tracer did not follow. The tracer now follows it (e2cd088), and
  ``make check-scan-shift-routed`` in the same checkout at e2cd088 passed:
  16 chains traced, 13,598 flops, ``SCAN SHIFT PASS 16 chains, 1155 edges``.
  The planted case of that check had passed before only because of the same
  gap, and it now makes the unbroken netlist pass the traced check first.
* The cell count had failed on the same cell, as a change of function. The
  checkout was fast-forwarded to 8cd4572 during the steps (no input of the
  layout changed), so ``make cell-kinds`` ran with that fix and passed. Its
  planted case renamed one hold buffer by a number from run 015's layout,
  which this layout lacks. It now renames the layout's first hold buffer
  (6269f0a), and ``make cell-kinds-fails`` passed in the same checkout.
* The Liberty comparison finished seven of its nine sessions (FAST and SLOW
  at SS, TT and FF, and SHIFT at SS). SHIFT at TT ran into the 30-minute
  limit, and SHIFT at FF was stopped after 5 minutes, having run three times
  longer than any other session. The same script took about a minute for
  each SHIFT session on run 015's views. A run of the SHIFT session at TT by hand, with the
  path search cut from 100,000 to 5,000 paths a group, had not ended after 10
  minutes either, so the cause is not the path count. The two sessions stay
  open in signoff/pending.

``make idle-power``, the views, the constraint tables, the picture and the
worst paths passed without change. The shares check on the routed DEF,
``make check-shares SHARES_SOURCE=build/flow/6_final.def``, run by hand in
the same checkout, gave 764 SLVT cells of 64,642 (1.18%), 98.65% of the flops
behind a clock gate and 61.75% utilization.
