Reuss-WPQ timing constraints
============================

The slice is timed in three modes. In FAST the glitch-free mux passes ``ck_a``
(1.0 ns) to the core as ``ck_core``, and in SLOW it passes ``ck_b`` (1.25 ns).
Both functional modes also time the source that is not selected, because it
keeps running into the mux's own enable flops, its reset synchronizer and its
presence counter, and they time ``ck_apb`` (10 ns) for the APB registers. In
SHIFT the tester drives ``ck_shift`` and ``ck_apb`` from one 10 ns source, the
mux output gate passes ``ck_shift`` to the core under ``scan_mode``, and both
resets are held released. The PLL clocks still run in SHIFT, so the crossings
of ``ck_a`` and ``ck_b`` are constrained there too.

The files are arranged by clock and interface. ``wpq_fast.sdc`` and
``wpq_slow.sdc`` set the mode's source, core period and port budgets, and then
read ``wpq_clocks.tcl``, ``wpq_margins.tcl``, ``wpq_ports.tcl`` and
``wpq_crossings.tcl``. ``wpq_shift.sdc`` defines its own clocks and reads the
margins and ``wpq_source_crossings.tcl``, which holds the crossings of the two
source clocks in every mode.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` to one
period of the faster clock on either side (the core period for ``pf_req`` and
the resets) and has its hold check removed by ``set_false_path -hold`` on the
same objects. The bound keeps the crossing's wire and logic short, so that the
synchronizer keeps its settling time, and the synchronizer, handshake or
hold-off named in each row makes the captured value safe. No clock groups are
declared, so a path between two clocks that has no row here is still timed, as
a synchronous path.

Before and after the clock tree
-------------------------------

Both functional modes define ``ck_core`` on the same pin,
``u_clock_mux.u_output_gate/Y``, and the tree builder stops when it finds two
generated clocks on one pin. The constraints therefore look at
``::clock_tree_built``. While it is unset (synthesis, floorplan, placement and
the clock tree build itself), ``ck_core`` is not defined. The source clock is traced
through the mux instead, and every row below that names ``ck_core`` names
``ck_a`` in FAST or ``ck_b`` in SLOW. From the repair after the tree on
(routing, ECO, final, the clock report, the hand-off views and sign-off),
``ck_core`` is a combinational generated clock of the source, and the
neighbours' latency takes the corner's figure. The Stage column of the FAST and
SLOW tables says which form a row belongs to: before tree, after tree, or both.
SHIFT does not change.

FAST
----

.. list-table:: FAST constraints
   :header-rows: 1
   :widths: 40 8 26 26

   * - Constraint
     - Stage
     - Reason
     - Made safe by
   * - ``create_clock -name ck_a -period 1000 [get_ports {ck_a}]``
     - both
     - Source of ``ck_core`` in FAST, from the first PHY PLL.
     - Its only crossings are the presence check and the mux enables, bounded
       below.
   * - ``create_clock -name ck_b -period 1250 [get_ports {ck_b}]``
     - both
     - ``ck_b`` keeps running and clocks the mux's ``ck_b`` enable flops, its
       reset synchronizer and its presence counter.
     - Case analysis keeps it out of the core (below). Its crossings are
       bounded below.
   * - ``create_clock -name ck_apb -period 10000 [get_ports {ck_apb}]``
     - both
     - APB registers, presence checks and ``pf_done``.
     - Every crossing with ``ck_core`` is bounded below.
   * - ``create_generated_clock -name ck_core -source [get_ports {ck_a}]
       -combinational [get_pins {u_clock_mux.u_output_gate/Y}]``
     - after tree
     - The repair after the tree, the clock report and sign-off time the
       core as a clock of its own. It is combinational so that the enable
       flops' clock-to-output is never counted as clock latency.
     - The ``ck_b`` enable is held off at the output gate, so ``ck_core`` is
       ``ck_a`` alone.
   * - ``create_generated_clock -name ck_core_out -source [get_pins
       {u_clock_mux.u_output_gate/Y}] -master_clock [get_clocks {ck_core}]
       -combinational [get_ports {ck_core_out}]``
     - after tree
     - Forwarded copy of ``ck_core`` for the front end and the DRAM
       scheduler, timed at its port.
     - It is taken at the mux output, so the neighbours switch rate with the
       slice.
   * - ``create_generated_clock -name ck_core_out -source [get_pins
       {u_clock_mux.u_output_gate/Y}] -master_clock [get_clocks {ck_a}]
       -combinational [get_ports {ck_core_out}]``
     - before tree
     - The same, on ``ck_a`` while ``ck_core`` is not defined.
     - As above.
   * - ``create_clock -name ck_neighbour -period 1000``
     - both
     - Virtual clock of the neighbours' port registers, which run on
       ``ck_core_out`` behind trees of their own. ``fe_*`` and ``dr_*`` are
       timed against it as well as against ``ck_core``.
     - Its latency (next rows) places it where those registers are clocked.
   * - ``set_clock_latency -source -early 300 [get_clocks {ck_neighbour}]``
     - after tree
     - Earliest arrival of the neighbours' registers from the ``ck_a`` pin at
       SS. TT takes 230 and FF 165, chosen by ``SIGNOFF_ROLE``. The views carry
       SS.
     - The neighbours balance their trees to this window (integration.rst,
       section Clocks).
   * - ``set_clock_latency -source -late 350 [get_clocks {ck_neighbour}]``
     - after tree
     - Latest arrival at SS. TT takes 280 and FF 205.
     - As above.
   * - ``set_clock_latency -source -early -50 [get_clocks {ck_neighbour}]``
     - before tree
     - With ideal clocks only the spread around our own port registers counts.
     - As above.
   * - ``set_clock_latency -source -late 50 [get_clocks {ck_neighbour}]``
     - before tree
     - As above.
     - As above.
   * - ``set_clock_uncertainty -setup 30 [get_clocks {ck_*}]``
     - both
     - The specification's setup uncertainty, on every clock.
     -
   * - ``set_clock_uncertainty -hold 8 [get_clocks {ck_*}]``
     - both
     - The specification's hold uncertainty, on every clock.
     -
   * - ``set_propagated_clock [get_clocks {ck_a ck_b ck_apb ck_core
       ck_core_out}]``
     - after tree
     - Set by the flow after the tree and by the view writer, on every clock
       with a source pin. The virtual clock keeps its declared latency.
     -
   * - ``set_case_analysis 0 [get_ports {scan_mode scan_en ck_shift
       scan_in[*]}]``
     - both
     - The tester pins stand still outside test. ``scan_mode`` 0 keeps
       ``ck_shift`` out of the output gate and each reset synchronizer on its
       flops.
     - The platform must hold them low outside test.
   * - ``set_case_analysis 0 [get_pins {u_clock_mux.u_output_gate/B2}]``
     - both
     - The ``ck_b`` enable is off while ``ck_a`` is selected, so only ``ck_a``
       reaches ``ck_core``. The ``ck_a`` enable (A2) stays live for its
       gating check.
     - The mux raises one enable only after the other has fallen, each
       through two falling-edge stages of its own clock.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {pf_req}]
       -to [get_pins {u_pf_req_sync.first_stage*/D}]``
     - both
     - ``pf_req`` is asynchronous and goes only to its synchronizer.
     - Two-stage synchronizer ``u_pf_req_sync`` in ``ck_core``. The flush
       budget counts 3 cycles for it.
   * - ``set_false_path -hold -from [get_ports {pf_req}] -to [get_pins
       {u_pf_req_sync.first_stage*/D}]``
     - both
     - No hold relation to an asynchronous pin.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_pf_req_sync.first_stage*/D}]``
     - both
     - CONTROL's flush request, a ``ck_apb`` level gated by the
       APB reset, joins ``pf_req`` ahead of its synchronizer.
     - Two-stage synchronizer ``u_pf_req_sync`` in ``ck_core``, shared with
       ``pf_req`` (specification, Software flush).
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_pf_req_sync.first_stage*/D}]``
     - both
     - No hold relation between ``ck_apb`` and ``ck_core``.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n
       rst_apb_n}] -to [get_cells {u_*reset_sync.first_stage*
       u_*reset_sync.second_stage* u_config.select_slow*}]``
     - both
     - The raw resets clear the six reset synchronizers and the rate flop
       directly. The bound keeps their assertion within one core period.
     - Release through the two flops of each synchronizer, in its own clock.
       The rate flop needs none, because ``ck_core`` restarts only after the
       mux enables have left their own synchronizers.
   * - ``set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}] -to
       [get_cells {u_*reset_sync.first_stage* u_*reset_sync.second_stage*
       u_config.select_slow*}]``
     - both
     - Assertion is asynchronous and has no hold relation.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_ports
       {rst_core_n}] -to [get_ports {fe_wr_ready fe_rd_ready fe_ack_valid
       fe_rsp_valid dr_valid dr_urgent}]``
     - both
     - ``rst_core_n`` pulls both readies, the valids, the acknowledgment and
       ``dr_urgent`` low without a clock edge. The bound leaves each the part
       of a core cycle that its output delay does not take.
     - The front end and the DRAM scheduler are reset with the slice. Each
       output stays low until the core's reset synchronizer releases.
   * - ``set_false_path -hold -from [get_ports {rst_core_n}] -to [get_ports
       {fe_wr_ready fe_rd_ready fe_ack_valid fe_rsp_valid dr_valid
       dr_urgent}]``
     - both
     - Hold is not timed, because the neighbours are in reset with the slice.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_config.u_request_sync.first_stage*/D
       u_status.u_request_sync.first_stage*/D}]``
     - both
     - The UPDATE request (four-phase) and the snapshot request (toggle) into
       ``ck_core``.
     - Two-stage synchronizers in ``ck_core``.
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_config.u_request_sync.first_stage*/D
       u_status.u_request_sync.first_stage*/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_config.cfg_*/D u_config.select_slow*/D}]``
     - both
     - The UPDATE values (watermarks, urgent enable, rate) are loaded into
       the working configuration and the rate flop without a synchronizer.
     - Handshake. They change with the request and hold until the
       acknowledge. The core loads them on the first cycle of the
       synchronized request, at least two core cycles after they change, and
       the bound brings them in within one.
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_config.cfg_*/D u_config.select_slow*/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_core}]
       -to [get_pins {u_apb_regs.u_update_acknowledge_sync.first_stage*/D
       u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D
       u_apb_regs.u_status_sync.first_stage*/D
       u_pf_done_sync.first_stage*/D}]``
     - after tree
     - The update and snapshot acknowledges, the STATUS levels (rate, flush
       active) and the flush done flag into ``ck_apb``.
     - Two-stage synchronizers in ``ck_apb``. ``pf_done`` is signalling and
       outside the flush bound.
   * - ``set_false_path -hold -from [get_clocks {ck_core}] -to [get_pins
       {u_apb_regs.u_update_acknowledge_sync.first_stage*/D
       u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D
       u_apb_regs.u_status_sync.first_stage*/D
       u_pf_done_sync.first_stage*/D}]``
     - after tree
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_core}]
       -to [get_pins {u_apb_regs.occupancy*/D u_apb_regs.in_flight*/D}]``
     - after tree
     - The OCCUPANCY snapshot is loaded into ``ck_apb`` without a
       synchronizer.
     - Toggle handshake. The snapshot changes only at the edge that toggles
       the acknowledge, and ``ck_apb`` loads it when the synchronized
       acknowledge matches, two ``ck_apb`` cycles later.
   * - ``set_false_path -hold -from [get_clocks {ck_core}] -to [get_pins
       {u_apb_regs.occupancy*/D u_apb_regs.in_flight*/D}]``
     - after tree
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_a}] -to
       [get_pins {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - both
     - Top bit of the ``ck_a`` presence counter into ``ck_apb``.
     - Two-stage synchronizer in ``ck_apb``. The bit changes every 32
       ``ck_a`` cycles.
   * - ``set_false_path -hold -from [get_clocks {ck_a}] -to [get_pins
       {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_b}] -to
       [get_pins {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - both
     - Top bit of the ``ck_b`` presence counter into ``ck_apb``.
     - Two-stage synchronizer in ``ck_apb``. The bit changes every 32
       ``ck_b`` cycles.
   * - ``set_false_path -hold -from [get_clocks {ck_b}] -to [get_pins
       {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_fast_first/D}]``
     - both
     - The rate select and the ``ck_b`` enable meet at the first stage of the
       ``ck_a`` enable, which samples on the falling edge of ``ck_a``. Here
       the select comes from ``ck_core``, which is ``ck_a``, so this part is
       a path inside one clock.
     - Second falling-edge stage ``u_fast_second`` before the output gate. A
       late or early sample moves the enable by one ``ck_a`` cycle, while
       ``ck_a`` is low. The formal proof of the mux (below the tables)
       covers the path inside ``ck_a``.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_fast_first/D}]``
     - both
     - No hold check at the first stage, for the same paths.
     - As above. The formal proof of the mux covers the path inside
       ``ck_a``.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_slow_first/D}]``
     - both
     - The rate select (``ck_core``) and the ``ck_a`` enable meet at the
       first stage of the ``ck_b`` enable. The bound is the period of
       ``ck_a``, the faster source.
     - Second falling-edge stage ``u_slow_second``. Both signals are
       asynchronous to ``ck_b`` in FAST.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_slow_first/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.

SLOW
----

SLOW is FAST with the sources exchanged. ``ck_core`` is generated from ``ck_b``,
the core-period bounds are 1250 ps, and the case value holds the ``ck_a``
enable (A2) off. The presence checks and the mux enables keep the bounds of
their own clocks. Reasons that are the same as in FAST are not repeated.

.. list-table:: SLOW constraints
   :header-rows: 1
   :widths: 40 8 26 26

   * - Constraint
     - Stage
     - Reason
     - Made safe by
   * - ``create_clock -name ck_a -period 1000 [get_ports {ck_a}]``
     - both
     - ``ck_a`` keeps running and clocks the mux's ``ck_a`` enable flops, its
       reset synchronizer and its presence counter.
     - Case analysis keeps it out of the core. Its crossings are bounded
       below.
   * - ``create_clock -name ck_b -period 1250 [get_ports {ck_b}]``
     - both
     - Source of ``ck_core`` in SLOW, from the second PHY PLL.
     - Its only crossings are the presence check and the mux enables.
   * - ``create_clock -name ck_apb -period 10000 [get_ports {ck_apb}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``create_generated_clock -name ck_core -source [get_ports {ck_b}]
       -combinational [get_pins {u_clock_mux.u_output_gate/Y}]``
     - after tree
     - As in FAST, on ``ck_b``.
     - The ``ck_a`` enable is held off at the output gate.
   * - ``create_generated_clock -name ck_core_out -source [get_pins
       {u_clock_mux.u_output_gate/Y}] -master_clock [get_clocks {ck_core}]
       -combinational [get_ports {ck_core_out}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``create_generated_clock -name ck_core_out -source [get_pins
       {u_clock_mux.u_output_gate/Y}] -master_clock [get_clocks {ck_b}]
       -combinational [get_ports {ck_core_out}]``
     - before tree
     - The same, on ``ck_b`` while ``ck_core`` is not defined.
     - As in FAST.
   * - ``create_clock -name ck_neighbour -period 1250``
     - both
     - As in FAST, at the SLOW period.
     - As in FAST.
   * - ``set_clock_latency -source -early 300 [get_clocks {ck_neighbour}]``
     - after tree
     - As in FAST, from the ``ck_b`` pin.
     - As in FAST.
   * - ``set_clock_latency -source -late 350 [get_clocks {ck_neighbour}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``set_clock_latency -source -early -50 [get_clocks {ck_neighbour}]``
     - before tree
     - As in FAST.
     - As in FAST.
   * - ``set_clock_latency -source -late 50 [get_clocks {ck_neighbour}]``
     - before tree
     - As in FAST.
     - As in FAST.
   * - ``set_clock_uncertainty -setup 30 [get_clocks {ck_*}]``
     - both
     - As in FAST.
     -
   * - ``set_clock_uncertainty -hold 8 [get_clocks {ck_*}]``
     - both
     - As in FAST.
     -
   * - ``set_propagated_clock [get_clocks {ck_a ck_b ck_apb ck_core
       ck_core_out}]``
     - after tree
     - As in FAST.
     -
   * - ``set_case_analysis 0 [get_ports {scan_mode scan_en ck_shift
       scan_in[*]}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_case_analysis 0 [get_pins {u_clock_mux.u_output_gate/A2}]``
     - both
     - The ``ck_a`` enable is off while ``ck_b`` is selected. The ``ck_b``
       enable (B2) stays live for its gating check.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_ports {pf_req}]
       -to [get_pins {u_pf_req_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_ports {pf_req}] -to [get_pins
       {u_pf_req_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_pf_req_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_pf_req_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n
       rst_apb_n}] -to [get_cells {u_*reset_sync.first_stage*
       u_*reset_sync.second_stage* u_config.select_slow*}]``
     - both
     - As in FAST. The bound is the SLOW core period here, also for the
       ``ck_a`` reset synchronizer.
     - As in FAST.
   * - ``set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}] -to
       [get_cells {u_*reset_sync.first_stage* u_*reset_sync.second_stage*
       u_config.select_slow*}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_ports
       {rst_core_n}] -to [get_ports {fe_wr_ready fe_rd_ready fe_ack_valid
       fe_rsp_valid dr_valid dr_urgent}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_ports {rst_core_n}] -to [get_ports
       {fe_wr_ready fe_rd_ready fe_ack_valid fe_rsp_valid dr_valid
       dr_urgent}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_config.u_request_sync.first_stage*/D
       u_status.u_request_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_config.u_request_sync.first_stage*/D
       u_status.u_request_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_apb}]
       -to [get_pins {u_config.cfg_*/D u_config.select_slow*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_apb}] -to [get_pins
       {u_config.cfg_*/D u_config.select_slow*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_core}]
       -to [get_pins {u_apb_regs.u_update_acknowledge_sync.first_stage*/D
       u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D
       u_apb_regs.u_status_sync.first_stage*/D
       u_pf_done_sync.first_stage*/D}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_core}] -to [get_pins
       {u_apb_regs.u_update_acknowledge_sync.first_stage*/D
       u_apb_regs.u_snapshot_acknowledge_sync.first_stage*/D
       u_apb_regs.u_status_sync.first_stage*/D
       u_pf_done_sync.first_stage*/D}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_core}]
       -to [get_pins {u_apb_regs.occupancy*/D u_apb_regs.in_flight*/D}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_core}] -to [get_pins
       {u_apb_regs.occupancy*/D u_apb_regs.in_flight*/D}]``
     - after tree
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_a}] -to
       [get_pins {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_a}] -to [get_pins
       {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_b}] -to
       [get_pins {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_b}] -to [get_pins
       {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - both
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_fast_first/D}]``
     - both
     - The rate select (``ck_core``) and the ``ck_b`` enable meet at the
       first stage of the ``ck_a`` enable.
     - Second falling-edge stage ``u_fast_second``. Both signals are
       asynchronous to ``ck_a`` in SLOW.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_fast_first/D}]``
     - both
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_slow_first/D}]``
     - both
     - The rate select and the ``ck_a`` enable meet at the first stage of the
       ``ck_b`` enable, which samples on the falling edge of ``ck_b``. Here
       the select comes from ``ck_core``, which is ``ck_b``, so this part is
       a path inside one clock, bounded tighter than its own period.
     - Second falling-edge stage ``u_slow_second``. A late or early sample
       moves the enable by one ``ck_b`` cycle, while ``ck_b`` is low. The
       formal proof of the mux covers the path inside ``ck_b``.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_slow_first/D}]``
     - both
     - No hold check at the first stage, for the same paths.
     - As above. The formal proof of the mux covers the path inside
       ``ck_b``.

SHIFT
-----

SHIFT has no generated ``ck_core``. ``ck_shift`` reaches every register of the
core through the mux's third input, and the registers of ``ck_apb`` through
that port.

.. list-table:: SHIFT constraints
   :header-rows: 1
   :widths: 44 28 28

   * - Constraint
     - Reason
     - Made safe by
   * - ``create_clock -name ck_shift -period 10000 [get_ports {ck_shift
       ck_apb}]``
     - The tester drives ``ck_shift`` and ``ck_apb`` from one source, so
       every chain, the core's and the APB one, shifts on one clock.
     - Both pins come from the tester's one source.
   * - ``create_clock -name ck_a -period 1000 [get_ports {ck_a}]``
     - ``ck_a`` keeps running into the mux, its reset synchronizer and its
       presence counter, none of which is on a chain.
     - ``scan_mode`` holds both enables off at the output gate.
   * - ``create_clock -name ck_b -period 1250 [get_ports {ck_b}]``
     - The same for ``ck_b``.
     - As above.
   * - ``create_generated_clock -name ck_core_out -source [get_pins
       {u_clock_mux.u_output_gate/Y}] -master_clock [get_clocks {ck_shift}]
       -combinational [get_ports {ck_core_out}]``
     - The forwarded clock carries ``ck_shift`` in test.
     -
   * - ``set_clock_uncertainty -setup 30 [get_clocks {ck_*}]``
     - As in FAST.
     -
   * - ``set_clock_uncertainty -hold 8 [get_clocks {ck_*}]``
     - As in FAST.
     -
   * - ``set_propagated_clock [get_clocks {ck_shift ck_a ck_b
       ck_core_out}]``
     - As in FAST.
     -
   * - ``set_case_analysis 1 [get_ports {scan_mode scan_en}]``
     - Test mode with the chains shifting.
     - The tester holds both high while it shifts.
   * - ``set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]``
     - A reset would clear the flops that scan bypasses and the mux enables,
       so the tester holds both resets released while it shifts.
     - The reset synchronizers pass their pins straight through in scan mode.
   * - ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks {ck_a}] -to
       [get_pins {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - As in FAST. The synchronizer runs on ``ck_shift`` here.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_a}] -to [get_pins
       {u_fast_check.u_toggle_sync.first_stage*/D}]``
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1250 -ignore_clock_latency -from [get_clocks {ck_b}] -to
       [get_pins {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - As in FAST.
     - As in FAST.
   * - ``set_false_path -hold -from [get_clocks {ck_b}] -to [get_pins
       {u_slow_check.u_toggle_sync.first_stage*/D}]``
     - As in FAST.
     - As in FAST.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_fast_first/D}]``
     - The rate select (on ``ck_shift``) and the ``ck_b`` enable meet at the
       first stage of the ``ck_a`` enable.
     - Second falling-edge stage. Both are asynchronous to ``ck_a`` here.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_fast_first/D}]``
     - No hold relation between asynchronous clocks.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins
       {u_clock_mux.u_slow_first/D}]``
     - The same for the ``ck_b`` enable.
     - Second falling-edge stage. Both are asynchronous to ``ck_b`` here.
   * - ``set_false_path -hold -to [get_pins {u_clock_mux.u_slow_first/D}]``
     - No hold relation between asynchronous clocks.
     - As above.

Outside the tables
------------------

The port delays are the specification's budgets (integration.rst, section Port
budgets), counted from the mean clock arrival at the registers. Every output
gets a 5 fF load and every input a BUFx4 driver, except in the timing models,
which leave the driver to the top. The on-chip variation is a 5% derate on
cells and nets, and 10% on the SRAM macros, whose views are typical only.

``rst_apb_n`` also pulls ``apb_pready``, ``apb_pslverr`` and ``pf_done`` low
through an AND at the pin, as ``rst_core_n`` does to the front-end and drain
outputs, but that path has no bound. The specification caps any max delay at
4.5 ns, which is the APB outputs' whole output delay and would leave the path
no time, and the pin has no input delay, so the path is not timed. Its
assertion is asynchronous to every clock, and the path is one AND gate and the
port buffer.

The two paths inside one clock at the mux's first enable stages
(``u_fast_first`` in FAST, ``u_slow_first`` in SLOW) are covered by a formal
proof of the mux RTL, ``make proof-clock-mux`` (formal/clock_mux.sby). In it
``ck_a`` and ``ck_b`` run unrelated, each phase lasting 3 to 5 steps, so their
ratio drifts anywhere between 3:5 and 5:3. Each input of a first-stage NAND
that changed within the last cycle of that stage's clock reaches the flop with
its old or its new value, chosen afresh at every capture, which is what the
1000 ps bound and the missing hold check allow, and the first stage may stay
unresolved until its next edge. The proof shows that the two enables are
never on together, and that each enable changes only while its own source is
low, so every high pulse of ``ck_core`` is a whole source high phase and every
low pulse holds a whole source low phase. With the select held, the old
enable drops within 3 falling edges of its source and the new one rises
within 3 falling edges of its own. The proof needs ``select_slow`` to hold for
5 rising edges of ``ck_core`` between changes and for 2 after reset. Our
reading of the UPDATE handshake gives at least 6 and 5, which is not itself
proved. Gates have no delay in the proof, so the enables' settling at the
output gate is left to the clock gating check of timing. ``make
proof-clock-mux-fails`` shows the proof failing with the interlock input of
``u_fast_first_gate`` tied high and with ``u_fast_second`` bypassed.

Checking the tables
-------------------

``make check-constraint-table`` holds these tables to the SDC files that
``make views`` writes (``build/views/wpq_fast.sdc``, ``wpq_slow.sdc`` and
``wpq_shift.sdc``, the signed-off form after the tree). A missing file fails,
and the target never starts the views.

The first column of each row is a constraint written as SDC, with ``*``
matching any run of characters in an object name. The check breaks every clock
command and exception of the SDC into entries, one for each combination of one
object from each of its ``-from``, ``-through``, ``-to`` and other object
lists. An entry belongs to a row when both have the same command, the same
flags and values (``-hold``, ``-name``, the delay, the case value) and the same
kinds of object lists, and each of the entry's objects matches one of the row's
patterns of the same type (port, pin, cell or clock). The writer merges
exceptions that share their options (all the hold false paths from ``ck_core``
come out as one command, for example), so the check compares these entries and
not whole commands. It fails when an entry has no row, when an entry has two
rows, when a row has no entry, and when one of a row's patterns matches no
object. Rows marked before tree are parsed but not matched, because the views
are written after the tree. Port delays, loads, drivers and derates are left
out, and any other command that the check does not know, or cannot parse,
fails it.

``make check-constraint-table-fails`` plants four faults in a copy of the FAST
views (a blanket false path, a crossing bound to a flop that no row names, a
multicycle path inside ``ck_core`` and an exception that the check cannot
parse) and two stale rows in a copy of the FAST table (a synchronizer that the
RTL no longer has, and the SLOW bound of ``pf_req``). The cases are in
tests/cases/constraint_table, and the target passes only if the check fails on
each of them and names the planted command or row.

The views of run 015 were written before the bound from ``rst_core_n`` to
``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid`` and ``dr_urgent`` was added,
and the check fails on that row in FAST and SLOW until ``make views`` runs
again. On SDC written from the present constraints on the same layout, in the
same way as the views, every row and command matches. The rows marked before
tree were compared by hand with SDC written without ``::clock_tree_built``.
