015: whole sign-off passes
==========================

RTL acf0d76, flow b2353a6. The ECO round of run 014 ran again with the scan
enable's drivers made x8 after its repairs (668 drivers, 5,018 nets routed
again, 6 minutes), and the whole sign-off ran on that layout with
``--record``, in 58 minutes on 15 cores beside the project's checks and the
idle window's power run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1095 s
   PASS  slack        66 of 66 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 1536 s
         note: 89877 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  clocks       21 of 21 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's own)
     - FAST
     - SLOW
     - SHIFT
   * - setup slack SS / TT / FF
     - +27 / +177 / +251 ps
     - +59 / +183 / +251 ps
     - +605 / +730 / +798 ps
   * - hold slack SS / TT / FF
     - +44 / +20 / +16 ps
     - +44 / +20 / +16 ps
     - +44 / +28 / +16 ps

Power on the full-load window is 89.60 mW (58.87 mW in the macros, 30.73 mW
in the standard cells, FAST at TT), and static drop 5.53 mV on VDD and
7.94 mV on VSS. The design has 51,066 cells at synthesis and 66,810 in the
routed layout, 879.6 mm of signal wire and no router violation.

The project's checks on the same layout all pass:

.. code-block:: text

   clock_report: FAST SS: skew 54.3 ps over every sink (limit 80)
   clock_report: FAST SS: insertion 343.3 ps from the ck_a pin (limit 350)
   clock_report: SLOW SS: insertion 343.5 ps from the ck_b pin (limit 350)
   clock_report: FAST SS: ck_core_out at its pin 170.1 ps, 158.3 to 181.9 with OCV (window 145 to 175)
   clock_report: FAST SS: pulse width at u_clock_mux.u_output_gate/Y, high 493.9 ps, low 482.0 ps
   SCAN SHIFT PASS 16 chains, 1155 edges        (routed netlist, chains traced)
   shares PASS slvt: 723 of 66810 cells, 1.08% (limit 28.0%)
   shares PASS gated: 13443 of 13627 flops behind a clock gate, 98.65% (limit 90.0%)
   idle_power: ratio 2.21%, limit 15%

``make views`` wrote the GDS, LEF, netlist, SPEF, three SDC files and nine
Liberty models of this layout. The checks and the views ran from the files
of this layout by hand while the sign-off ran, with the same commands that
``make signoff`` runs after it; ``make signoff`` itself was not run end to
end.

The placement stage's own router option and congestion trial then moved into
the router's options file, which every stage now counts among its inputs. The
layout was rebuilt from synthesis in another checkout of that flow (14 minutes
30 seconds), and its final DEF and netlist are byte for byte those of this run
(DEF SHA-256 129107ae, netlist 5a5340d8), so these figures stand for it.
