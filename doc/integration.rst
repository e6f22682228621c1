Reuss-WPQ integration notes
===========================

The ``wpq`` slice is placed once per DDR5 subchannel, 24 times on the server
die. Each slice sits between its subchannel's front end (west) and DRAM
scheduler and PHY (east), with APB, power fail, resets and test on the south
edge. The die is 163.89 x 262.17 um (floorplan.rst). The ports and registers
are specified in interface.rst and the clock figures in spec.rst, section
Clocks and modes.

Clocks
------

``ck_a`` (1.0 ns, DDR5-8000) and ``ck_b`` (1.25 ns, DDR5-6400) come from the two
PHY PLLs and enter at the middle of the east edge. They are asynchronous to each
other and to ``ck_apb``. The slice runs on one of them at a time through its
glitch-free mux. The selected source must keep running while it is selected.
The other may stop, and an UPDATE that asks for a stopped source is refused.

``ck_core_out`` is the slice's ``ck_core`` on the east edge. The subchannel's
front end and DRAM scheduler must be clocked from it, so that they pause and
change rate in the same cycle as the slice. Their clock trees must be balanced
to the slice's port registers, with the latency after ``ck_core_out`` given in
spec.rst (155 to 175 ps at SS, 120 to 145 ps at TT and 85 to 105 ps at FF).
The routed layout of run 015 meets the outputs' hold against these windows in
every corner, with ``ck_core_out`` at 170, 122 and 94 ps from the source pin at
SS, TT and FF. A neighbour with a full 350 ps tree after ``ck_core_out`` captures
too late and fails hold against the slice's outputs. Chip timing must use the
same latencies as the block constraints.

Port budgets
------------

The slice meets these delays at its pins against ``ck_core_out`` with the
neighbours' latency (``fe_*``, ``dr_*``) or against ``ck_apb``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``fe_*``
     - FAST
     - 400 ps
     - 450 ps
   * - ``fe_*``
     - SLOW
     - 500 ps
     - 560 ps
   * - ``dr_*``
     - FAST
     - 450 ps
     - 500 ps
   * - ``dr_*``
     - SLOW
     - 560 ps
     - 625 ps
   * - ``apb_*``, ``pf_*``
     - FAST, SLOW
     - 4.5 ns
     - 4.5 ns
   * - every port
     - SHIFT
     - 4.5 ns against ``ck_shift``
     - 4.5 ns against ``ck_shift``

Minimum delays are zero. ``pf_req`` is asynchronous and synchronized inside, so
its 4.5 ns is a bound on wire and buffering only. Every data port is driven from
or captured in a flop at the pin. The three readies are ANDed with their reset
pins and with the reset synchronizer outputs, so ``rst_core_n`` has a
combinational path to ``fe_wr_ready`` and ``fe_rd_ready``, and ``rst_apb_n`` to
``apb_pready`` and ``pf_done``. ``scan_out`` is low in FAST and SLOW and needs
no delay there.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asynchronous and active low. At power-up
both are asserted together. This selects FAST and stops ``ck_core_out`` while
they are held. Once either is released, ``ck_core_out`` starts on ``ck_a``
within 8 ``ck_a`` cycles, whether or not ``ck_b`` runs, so ``ck_a`` must run
before the resets are released. The order of release is free.

``rst_core_n`` empties the queue. Before asserting it alone, the platform must
flush the slice (below) and must reset the subchannel's front end and DRAM
scheduler with it, because no write, line or credit may be outstanding across
it. ``rst_core_n`` alone keeps the rate and configuration. ``rst_apb_n`` alone
resets the APB registers and leaves the queue, the rate and the working
configuration alone, so it can be applied at any time. Hold ``rst_core_n`` for at
least 8 ``ck_core`` cycles and ``rst_apb_n`` for at least 2 ``ck_apb`` cycles.

While both resets are low, ``ck_core`` stops before the core's flops have
reset, so ``fe_ack_valid``, ``fe_rsp_valid`` and ``dr_urgent`` are undefined
and can be high until shortly after the release (3 ns in the four-state
check, checks.rst). The readies are low then, so no transfer is accepted. The
neighbours must ignore these three outputs during a reset of both domains, or
they may see a spurious acknowledgment, response or urgent request.

Power-fail flush
----------------

The platform raises ``pf_req`` when power fails and holds it until it asserts
``rst_core_n``. The slice stops taking writes, finishes every write it has
accepted, drains every line to the DRAM scheduler and then raises ``pf_done``
(a level in ``ck_apb``). A full queue is flushed within 600 core cycles of
``pf_req``, provided the DRAM scheduler returns each completion within 24 cycles
of a line's last beat. A write whose first beat was taken but whose last beat
was not is discarded and never acknowledged, so the front end must treat only
acknowledged writes as durable. Reads are still accepted during the flush.
They are answered once the queue is empty, with a zero mask, so the front end
must not expect flushed data from them. ``pf_done`` stays high until
``rst_core_n``. The bench measured 546 cycles for a full queue in one DRAM bank
in FAST and in SLOW, and 547 with a read in every cycle (RTL d6499d1).

Rate change
-----------

Firmware changes rate through APB without relocking a PLL or emptying the
queue:

1. Check in STATUS that the target source is present.
2. Write RATE (0 for FAST, 1 for SLOW) and, if wanted, CONFIG.
3. Write 1 to UPDATE. An error response means that the source has no edges or
   that an update is still pending, and nothing has changed.
4. Poll STATUS until UPDATE_PENDING is 0. CURRENT_RATE then shows the new rate.

During the switch ``ck_core_out`` has no edges for at most 10 ns and no short
pulse. The DRAM side must be set to the new data rate by the platform in step
with the switch, as the PHY requires.

Power and test
--------------

Power is fed at the block's M9 pins, one 16 um pad per rail every 50 um each
way, where the chip's bumps land (VDD at 25 + 50k um and VSS at 50 + 50k um in
both axes). The block's static IR-drop limit is 2.5% per rail. Because the
drops of chip and block add, the chip's share must be planned with that
figure. Sign-off puts the block's own drop at 5.5 mV on VDD and 7.9 mV on VSS
(run 015), at most 1.3% of 0.63 V, with the full-load workload and 3 mW per
macro. Inside the block signals route on M2 to M7, and M8 and M9 carry only
the power mesh.

For test, ``scan_mode`` is held high and ``scan_en`` high while shifting, with
``ck_shift`` on every chain. The 16 chains run from ``scan_in`` to ``scan_out``
bit by bit. Fifteen chains of 898 or 899 flops hold the core clock's flops and
one of 119 the ``ck_apb`` flops. The clock mux, the reset synchronizers, the
selected-rate flop and the presence counters of ``ck_a`` and ``ck_b`` are not
on any chain. In scan mode each reset synchronizer passes its pin straight
through, so the tester controls both resets. Each ``scan_out`` is driven
through an AND with ``scan_mode``, so it stays low outside test. The scan shift
check (checks.rst) shifts every chain of the placed and of the routed netlist
of run 015 with no mismatch.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed block into
``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``wpq.gds``
     - the layout, merged with the cells' own layouts
   * - ``wpq.lef``
     - abstract with the pins, the M9 supply pins and every used layer
       blocked over the die
   * - ``wpq.v``
     - the routed netlist, without fill and tap cells
   * - ``wpq.spef``
     - parasitics of the routed netlist (ASAP7 has one set of extraction
       rules, so one file serves every corner)
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - the constraints of each mode as signed off, flattened, with the
       neighbours' latency of the SS corner
   * - ``wpq_<mode>_<corner>.lib``
     - a timing model of each mode at SS, TT and FF

Each Liberty model is written in a session that has loaded only its own
corner's libraries, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the top. The models leave
out the ports' driving cell, which the top times with its own drivers, and
path exceptions with ``-through`` or ``-to``, which the writer can't carry
(the model may then be too tight). Chip timing that needs the TT or FF
neighbours' latency must take it from spec.rst, section Clocks and modes, or
source the block constraints in ``constraints/`` with ``SIGNOFF_ROLE`` set to
``typical`` or ``fast``.
