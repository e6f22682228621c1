032: release 2.1 made on the spare cells, first sign-off
=========================================================

These runs built release 2.1 in the development checkout on a copy of
release 2.0's clean build (routed DEF SHA-256 8771863b, checked by
``make build/eco/base.checked``), from the working tree that became
6fcd971 to e5cfea8. They decided how the patch is found, how it is routed and
how the sign-off configuration names the new crossing.

The patch
---------

The first synthesis of the ECO's RTL had the flush request alone. The fifth
four-state scenario then failed on release 2.0's routed netlist, because
``update_request`` wakes unknown and ``u_config`` takes it once
``rst_core_n`` is released while ``ck_apb`` is stopped. The ECO's RTL gates
that request with ``apb_reset_n`` too (specification, Release 2.1), and the
synthesis of the two changes came out with 52,883 cells against release
2.0's 51,202. ``flow/eco_patch.py`` then found 260 changed endpoints, among
them ``u_core.u_port.dr_data[100]``, whose cone has the same leaves and the
same clock gate enable in both netlists. The two syntheses differ only where
that gate is shut, where a data input is free. The patch now compares next
states through each register's clock gate, and 4 endpoints changed.

Random patterns missed the fifth. The read of CONTROL sits behind one of
1,024 word addresses, and no pattern hit it with a read in its setup phase.
The proof of the patch now covers every register and output, 16,260 next
states in one miter, and its first round gave a counterexample at
``u_apb_regs.prdata[0]``::

   eco_patch: round 1: 27 new cells, counterexample over 16260 registers and ports
   eco_patch: 5 endpoints change: ...flush_request.../D ...prdata\[0\].../D ...prdata\[13\].../D
     u_config.u_request_sync.first_stage.../D load_slew8464/A
   eco_patch: the patched layout is proved equal to the new synthesis at every register and output, in round 3
   eco_patch: 36 spare cells used, 26 base nets reused, 0 base cells left without loads

A first mapping reused the pins' own nets (``apb_psel``, ``pf_req``) and so
put spare gates on ports without a buffer. Input ports are now reached
through their port buffers, and the patch takes 37 spares: the flop
(``spare_r00c05_dff_0``), 11 inverters, 10 NAND2, 6 NOR2, 4 OAI21, 3 AOI21 and
2 BUFx4. Two steps of the search, a pairwise search over every net and the
count of each candidate's cone, took over half an hour on the 16,260-state
netlist before they were bounded; a round now takes about four minutes.

Routing
-------

The 82 nets whose pins changed were routed alone in a scratch session
(``flow/eco_route.tcl``), with 0.1 um keep-clear boxes along the clock
trunks and the forwarded clock. The router left no violation on them, but
its final check counted 56,263 markers between the boxes and held wiring of
other nets, so the stage counts only markers on changed nets; the spliced
layout is checked without the boxes (``drt::check_drc``: 0 violations). The
splice refused four changed nets without wiring: three tie-high nets whose
loads the change had all taken, and one net left with its driver alone. It
now takes a net with one pin as needing none.

Sign-off
--------

``signoff run signoff/wpq_eco.toml`` on that layout (00:28 to about 01:30):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 291 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   FAIL  crossings    15 of 18 items passed, 727 s
           fail unlisted/FAST: 3 crossings with no [[crossing]] entry: spare_r00c05_dff_0 (ck_apb) to
             u_pf_req_sync.first_stage (ck_a), u_apb_reset_sync.second_stage (ck_apb) to u_pf_req_sync.first_stage
           fail synchroniser/pf_req: logic ahead of u_pf_req_sync.first_stage joins pf_req, spare_r00c05_dff_0 and can glitch
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  bench        18 of 18 items passed, 462 s
   PASS  slack        66 of 66 items passed, 1204 s
   PASS  rtl          7 of 7 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 1813 s

The frozen start was the base's ``.odb``, which the flow's tool writes in a
newer schema than sign-off reads; it is now the base's routed DEF, and
``--only frozen`` passed: 0 cells added, removed, resized or moved, 82 nets
rerouted, V7 to Pad unchanged. A probe with every metal and via layer listed
showed what the change redraws: M1 and V1 75 changes (new V1 vias and their
plates), M2 81, V2 75, M3 76, V3 and M4 54, V4 and M5 43, V5 and M6 30, V6 and
M7 11, and V7 to Pad none. The crossings now name the spare flop, which is
the layout's name of ``u_apb_regs.flush_request``, and the APB reset
synchronizer under ``gated_by`` of the pf_req entry and in an entry of their
own, and likewise for the update request; ``--only crossings`` then passed 20
of 20. Nothing else failed in that run.

The flow's own timer on the same layout, with its parasitics, gave the paths
into the two request synchronizers these hold slacks (``ck_shift`` in SHIFT,
and in FAST the base's constraints, which time the new ``ck_apb`` path for
hold because they lack its exception): SHIFT at FF +27.2 ps from the spare
flop and +112.5 ps from ``update_request``, SHIFT at SS +141.7 ps, FAST at FF
+47.7 ps. No spare buffer was needed for hold.
