Reuss-WPQ integration notes
===========================

The server die carries 24 ``wpq`` slices, one for each DDR5 subchannel of its
12 channels. Each slice sits between its subchannel's front end, on its west
edge, and the subchannel's DRAM scheduler and PHY, on its east edge. APB, power
fail, the resets and the test pins are on the south edge. The block is
163.89 x 262.17 um. The slices share no logic: each takes ``ck_a`` and ``ck_b``
from the PLLs of its channel's PHY, forwards its own ``ck_core_out`` to its
neighbours, and has its own APB registers. The two subchannels of a channel run
at one data rate, so firmware changes the rate of both slices of a channel
together (section Rate change).

Release 6.0 is a new layout of ``rtl/`` with a search for the drain pick
(section Release 6.0). Release 5.0 was a new layout with three mends of the
drain scheduler (section Release 5.0), release 4.0 a new layout with a
reworked drain pick (section Release 4.0), release 3.0 a new layout of release 2.1's function with two
mends (section Release 3.0), release 2.1 a change on release 2.0's metal
layers that added a software flush of one slice (section Release 2.1),
release 2.0 a new layout of release 1.1's RTL with release 1.1's interface
(section Release 2.0), and release 1.1 an ECO of release 1.0's layout
(section Release 1.1). Section Release 6.0 gives the shipped layout's figures
(run 047). Every other figure below comes from run 018, release 1.0's signed-off
layout, made from the RTL at 7c402df with the flow of b8e43a3 (DEF SHA-256
89b48183, netlist 9feaad66), unless another run is named, and the sections of
the earlier releases give their own. The interface figures that the top
balances to (port budgets, the ``ck_core_out`` windows and the clock limits)
are the same in every release.

The ports and registers are specified in the ports and registers document, and
the clock plan in the specification, section Clocks and modes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Period
     - Use
   * - ``ck_a``
     - east, middle
     - 1.0 ns
     - FAST source, from the DDR5-8000 PLL
   * - ``ck_b``
     - east, middle
     - 1.25 ns
     - SLOW source, from the DDR5-6400 PLL
   * - ``ck_core_out``
     - east, middle
     - as ``ck_core``
     - the slice's core clock, forwarded to the front end and the DRAM
       scheduler
   * - ``ck_apb``
     - south
     - 10 ns
     - APB registers, presence check, ``pf_done``
   * - ``ck_shift``
     - south
     - 10 ns
     - scan shift only, from the same tester source as ``ck_apb``

``ck_a``, ``ck_b`` and ``ck_apb`` are asynchronous to each other. The three
east pins stand 1.92 um apart at the middle of the edge. The slice runs on one
source at a time through its glitch-free mux. The selected source must keep
running while it is selected. The other may stop, but not in the 16 ``ck_apb``
cycles before an UPDATE that selects it, nor while that UPDATE is pending. An
UPDATE is refused while the requested source's presence bit is 0, and the bit
can still read 1 for up to 16 ``ck_apb`` cycles after its source stops.

``ck_core_out`` is the slice's ``ck_core`` on the east edge. The subchannel's
front end and DRAM scheduler must be clocked from it, so that they pause and
change rate in the same cycle as the slice. Their trees must be balanced to the
slice's port registers, and chip timing must use the same latencies as the
block constraints. The specification, section Clocks and modes, sets these
windows from the ``ck_a`` or ``ck_b`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``ck_core_out`` at its pin, with OCV
     - Neighbours' tree after it
     - Neighbours' registers
     - Run 018, FAST and SLOW
   * - SS
     - 145 to 175 ps
     - 155 to 175 ps
     - 300 to 350 ps
     - 148.4 to 172.0 ps
   * - TT
     - 108 to 135 ps
     - 116 to 145 ps
     - 224 to 280 ps
     - 109.0 to 126.1 ps
   * - FF
     - 80 to 107 ps
     - 85 to 106 ps
     - 165 to 213 ps
     - 87.3 to 100.6 ps

The last column is the clock report of run 018, over both modes, with the
BUFx4 driver that the block constraints put on every input. Every spread lies
inside its row. The least room is at the early end of TT (109.0 against
108 ps) and at the late end of SS (172.0 against 175 ps). The driver at the top
moves the whole column: without one, as the hand-off views time it, the same
pin sees 137.5 to 159.6 ps at SS, which starts below the SS row (section
Liberty models against flat timing).

The clock report loads all three corners in one session. ``make
forwarded-clock`` times the pin again in a session of its own for each mode and
corner, with that corner's libraries alone, from the views' netlist and SPEF
and the same constraints. On the views of run 018 it gives 148.3 to 172.5 ps
at SS, 109.0 to 126.3 ps at TT and 87.2 to 100.8 ps at FF over both modes
(run 020), within 0.6 ps of the clock report and inside every row; the least
room stays at the early end of TT (109.0 against 108 ps) and becomes 2.5 ps at
the late end of SS.

Pulse widths
~~~~~~~~~~~~

The shortest high and low phases, with OCV, at the mux output
(``u_clock_mux.u_output_gate/Y``) and at the ``ck_core_out`` pin (clock report
of run 018):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Mux output, high / low
     - ``ck_core_out``, high / low
     - Tightest check in the scene: pin, needs, has
     - Model at the source pin, high / low
   * - FAST (1.0 ns)
     - SS
     - 494.0 / 482.2 ps
     - 488.5 / 453.2 ps
     - clock gate ``clockgate$_675``, low, 124.9 ps, 463.6 ps
     - 142.2 / 185.2 ps
   * - FAST
     - TT
     - 495.2 / 487.9 ps
     - 488.2 / 470.5 ps
     - clock gate ``clockgate$_675``, low, 83.6 ps, 473.9 ps
     - 97.6 / 127.2 ps
   * - FAST
     - FF
     - 495.5 / 491.4 ps
     - 488.4 / 479.8 ps
     - clock gate ``clockgate$_715``, low, 69.0 ps, 474.9 ps
     - 93.3 / 113.8 ps
   * - SLOW (1.25 ns)
     - SS
     - 619.2 / 605.5 ps
     - 613.8 / 576.4 ps
     - ``u_fast_reset_sync.first_stage``, high, 60.3 ps, 495.8 ps
     - 142.4 / 186.0 ps
   * - SLOW
     - TT
     - 620.4 / 611.5 ps
     - 613.4 / 594.0 ps
     - ``u_clock_mux.u_fast_first``, high, 41.4 ps, 497.0 ps
     - 97.8 / 127.9 ps
   * - SLOW
     - FF
     - 620.7 / 614.9 ps
     - 613.6 / 603.2 ps
     - ``u_clock_mux.u_fast_first``, high, 30.5 ps, 498.1 ps
     - 93.5 / 114.5 ps
   * - SHIFT (10 ns)
     - SS
     - 4,990.8 / 4,973.7 ps
     - 4,985.3 / 4,944.7 ps
     - ``u_fast_reset_sync.first_stage``, high, 60.3 ps, 495.8 ps
     - 146.0 / 190.2 ps
   * - SHIFT
     - TT
     - 4,993.4 / 4,980.9 ps
     - 4,986.4 / 4,963.5 ps
     - ``u_clock_mux.u_fast_first``, high, 41.4 ps, 497.0 ps
     - 100.7 / 131.6 ps
   * - SHIFT
     - FF
     - 4,994.3 / 4,984.7 ps
     - 4,987.2 / 4,973.1 ps
     - ``u_clock_mux.u_fast_first``, high, 30.5 ps, 498.1 ps
     - 95.8 / 118.5 ps

The tightest check is the clock report's worst pulse-width check of each scene
over every clock. In FAST it is the low phase of a clock gate on ``ck_core``,
which needs 124.9 ps at SS and has 463.6 ps. In SLOW and
SHIFT it is a flop of ``ck_a``'s own, which keeps its 1.0 ns period in those
modes, and the cells on ``ck_core`` are the same cells as in FAST with more
time. The last column is the requirement that the Liberty model of run 018
states at ``ck_a``, ``ck_b`` or ``ck_shift`` for a sharp edge, which is what
the top checks at the pin. It is larger than the cells' own because it also
covers the narrowing of each phase along the tree, with on-chip variation.

The SRAM views give no pulse width for the macros' clock pin. Both have only a
minimum period of 157 ps on ``clk``, far below every period here, so the table
holds no SRAM requirement, and one would rest on the typical-only views
anyway.

Port budgets
------------

The slice meets these delays at its pins. The front-end and drain ports are
timed against the slice's port registers at their mean clock arrival and,
again, against the neighbours' registers in the window above, and APB and
``pf_done`` against ``ck_apb``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - FAST, input / output
     - SLOW, input / output
     - SHIFT, input / output
   * - West
     - ``fe_*``
     - 400 / 450 ps
     - 500 / 560 ps
     - 4.5 / 4.5 ns against ``ck_shift``
   * - East
     - ``dr_*``
     - 450 / 500 ps
     - 560 / 625 ps
     - 4.5 / 4.5 ns against ``ck_shift``
   * - South
     - ``apb_*``, ``pf_done``
     - 4.5 / 4.5 ns against ``ck_apb``
     - 4.5 / 4.5 ns against ``ck_apb``
     - 4.5 / 4.5 ns against ``ck_shift``
   * - South
     - ``scan_in``, ``scan_out``
     - not timed, ``scan_out`` is low
     - not timed, ``scan_out`` is low
     - 4.5 / 4.5 ns against ``ck_shift``

Minimum delays are zero. Every data port is driven from or captured in a flop
at the pin. An input delay counts from the clock edge at the
register that launches the input, and an output delay is the time that the
capturing register needs before its edge. In FAST at SS, for example, a
front-end input launched by a neighbour's register at up to 350 ps must reach
the pin by 750 ps. Every output is timed with a 5 fF load and every input with a
BUFx4 driver.

``pf_req`` is asynchronous and goes only to its synchronizer, so it needs no
budget. The resets reach their synchronizers within one core period. Since the
RTL change of 7c402df, ``rst_core_n`` also pulls ``fe_wr_ready``,
``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid`` and
``dr_urgent`` low through an AND at the pin, within one core period, and
``rst_apb_n`` does the same to ``apb_pready``, ``apb_pslverr`` and ``pf_done``,
on a path that is not timed (the timing constraints' document gives why).
These paths have no hold check, because the neighbours are reset with the
slice. The timing constraints document lists every exception with its reason.

Rate change
-----------

Firmware changes the rate through APB without relocking a PLL or emptying the
queue:

1. Read STATUS (0x010) and check that the target source is present
   (CLOCK_A_PRESENT, bit 2, or CLOCK_B_PRESENT, bit 3). The bit lags a stop,
   so the platform must not stop that source in the 16 ``ck_apb`` cycles
   before step 3, nor while the UPDATE is pending.
2. Write RATE (0x008) with 0 for FAST or 1 for SLOW and, if wanted, CONFIG
   (0x004).
3. Write 1 to UPDATE (0x00C). An error response (``apb_pslverr``) means that
   the source's presence bit is 0 or that an update is still pending, and
   nothing has changed.
4. Poll STATUS until UPDATE_PENDING (bit 1) is 0. CURRENT_RATE (bit 0) then
   shows the new rate.

The slice loads the new rate and configuration at the third ``ck_core`` edge
after the UPDATE access (the fourth if a synchronizer resolves late), and
UPDATE_PENDING clears within 8 ``ck_apb`` cycles when both sources run. During
the switch ``ck_core_out`` has no edges for at most 10 ns and no phase shorter
than half a period of the faster source, and the neighbours pause with it. The platform must set the DRAM side to the new
data rate in step with the switch, as the PHY requires, and must do so for both
slices of the channel. The bench's rate_switch run, in the sign-off of run
018, switches during the sustained workload and loses, duplicates and
reorders no write.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asynchronous and active low. At power-up
both are asserted together. Hold ``rst_core_n`` for at least 8 ``ck_core``
cycles and ``rst_apb_n`` for at least 2 ``ck_apb`` cycles. The order of release
is free, but ``ck_a`` must run before the first release.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - At the ports while it is held
     - After its release
   * - ``rst_core_n`` alone
     - ``fe_wr_ready``, ``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``,
       ``dr_valid`` and ``dr_urgent`` go low at the assertion, with no clock
       edge, and stay low. ``dr_done_valid`` is ignored. ``pf_done`` falls
       within 4 ``ck_apb`` cycles, unless FLUSH_REQUEST is 1 at the release
       and the new flush has ended by then. ``ck_core_out`` keeps running at
       the selected rate, and APB works.
     - The queue is empty and every drain credit is free. The readies are high
       from the first edge after the core's reset synchronizer releases, at
       most 6 cycles after the release. Rate and working configuration are
       those from before the reset.
   * - ``rst_apb_n`` alone
     - ``apb_pready``, ``apb_pslverr`` and ``pf_done`` go low at the assertion.
       Queue traffic and ``ck_core_out`` go on untouched.
     - CONFIG and RATE hold their reset values, but the working configuration
       and rate in ``ck_core`` are kept. ``apb_pready`` rises within 3
       ``ck_apb`` cycles, and ``pf_done`` shows the flush state again within 4.
   * - Both together
     - All of the above. The selected rate returns to FAST, and ``ck_core_out``
       stops low at once.
     - Once either reset is released, ``ck_core_out`` starts on ``ck_a``
       within 8 ``ck_a`` cycles, whether or not ``ck_b`` runs. The working
       configuration takes the CONFIG reset values before the queue leaves
       reset.

``rst_core_n`` empties the queue. Before asserting it alone, the platform must
flush the slice (below, or for one subchannel by the warm-reset sequence of
section Release 2.1) and must reset the subchannel's front end and DRAM
scheduler with it, because no write, line or credit may be outstanding across
it. ``rst_apb_n`` alone can be applied at any time.

Before 7c402df, ``fe_ack_valid``, ``fe_rsp_valid`` and ``dr_urgent`` kept
their last value while both resets were low, because ``ck_core`` stops then and
their flops reset on a clock edge. From 7c402df on they are held low with the
readies, so a neighbour can no longer take a stale acknowledgment, response or
urgent request from a slice in reset.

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

Power
-----

Power enters at the block's M9 pins, under the chip's bumps. The bumps land as
16 um pads every 50 um each way, VDD at 25 + 50k um and VSS at 50 + 50k um in
both axes from the block's origin. The block's supply pins are the pieces of
its own M9 straps under the pads that fall on the core, 45 pieces a rail in the
LEF. Inside the block signals route on M2 to M7, and M8 and M9 carry only the
power mesh.

The static IR-drop limit is 2.5% per rail, from the bump to the cell, which is
15.75 mV at 0.63 V. The drops of the chip's grid and of the block add, so the
limit is shared between the two levels. The block takes 1.5% and leaves 1.0%
to the chip grid:

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - At 0.63 V
     - Run 018, VSS / VDD
   * - Block, from its M9 pins to the cells
     - 1.5%
     - 9.45 mV
     - 8.79 / 6.84 mV
   * - Chip grid, from the bump to the block's M9 pins
     - 1.0%
     - 6.30 mV
     -
   * - Total
     - 2.5%
     - 15.75 mV
     -

The block's figures are sign-off's static analysis of run 018, which feeds the
block at its M9 pins as ideal sources, so they are the block's own share. They
take the full-load workload's power (89.10 mW a slice, FAST at TT, with
3 mW per SRAM macro). They are estimates, because the macros' power is only
their views' and the 3 mW each. The block share leaves 0.66 mV on VSS and
2.61 mV on VDD. The chip grid must hold its own drop to each slice's pins
within 6.30 mV with all 24 slices at full load, about 2.1 W together.

Test
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_mode``
     - high for the whole test: passes ``ck_shift`` to the core, lets each
       ``scan_out`` through its AND and makes each reset synchronizer pass its
       pin through
   * - ``scan_en``
     - high while shifting
   * - ``ck_shift``
     - shift clock, 10 ns, from the same tester source as ``ck_apb``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, 16 pairs spread
       along the south edge

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in function
     - Length
     - ``scan_out`` shows the bit
   * - 0, 2, 5, 8, 11, 13
     - ``ck_core``
     - 898
     - as shifted in
   * - 1, 3, 4, 7, 9, 10, 12, 14, 15
     - ``ck_core``
     - 899
     - inverted
   * - 6
     - ``ck_apb``
     - 119
     - inverted

To shift, the tester holds ``scan_mode`` high and both resets released, sets
``scan_en`` high and runs ``ck_shift`` and ``ck_apb`` together at 10 ns. Inputs
may change up to 4.5 ns after a rising edge, and outputs are valid 4.5 ns
before the next. Each bit leaves a chain exactly one chain length after it
enters, 899 edges for the longest, inverted on chains of odd length because
each SDFH flop stores its input inverted. ``ck_a`` and ``ck_b`` may keep running,
since they reach only the clock mux, its reset synchronizers and the presence
counters. Those flops and the selected-rate flop are on no chain. In test,
``ck_core_out`` carries ``ck_shift``, and outside test each ``scan_out`` is
held low by an AND with ``scan_mode``. The scan shift check (project checks
document, section Scan shift) shifted every chain of the routed netlist of
run 018 with no mismatch in 1,155 edges. This needed the chain tracer of
e2cd088, which follows the clock inverter that repair put on a scan link of
chain 8. With the tracer of b8e43a3 the check failed in run 018's own ``make
signoff``. Only shift is timed and checked: capture has no mode of its own and
no patterns exist.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``. Those
of run 018 were written from its final layout (the netlist, SPEF and GDS in
the folder are byte for byte the layout's).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - Models
     - Leaves out
   * - ``wpq.gds``
     - the layout, merged with the cells' own layouts
     - nothing of the layout
   * - ``wpq.lef``
     - the outline, every signal pin on its edge and layer, the 45 M9 pieces
       of each supply rail, and M1 to M9 blocked over the whole block
     - the inside, so the top may not route over the block
   * - ``wpq.v``
     - the routed netlist, 64,642 standard cells and the ten SRAM macros, with
       hold buffers and scan chains
     - fill and tap cells
   * - ``wpq.spef``
     - the parasitics of every routed net, one file for every corner, since
       ASAP7 has one set of extraction rules
     - coupling between the block and the top
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - each mode's constraints as signed off, flattened
     - the neighbours' latency of TT and FF, since the files carry SS
   * - ``wpq_<mode>_<corner>.lib``
     - a timing model of each mode at SS, TT and FF: setup and hold of every
       input, clock-to-output of every output, the arc to ``ck_core_out``, the
       reset paths, pin capacitances, and pulse width and period at the
       clock pins
     - the ports' driving cell, path exceptions with ``-through`` or ``-to``,
       power, and on-chip variation on the delay arcs (see below)

Each Liberty model was written in a session that had loaded only its own
corner's libraries, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the top. The models leave out
the ports' driving cell, which the top times with its own drivers. Their
delay arcs carry no on-chip variation, so the top must derate them as it
derates its own cells (section Liberty models against flat timing). Path
exceptions with ``-through`` or ``-to`` are left out because the writer can't
carry them, so the model may then be too tight. Chip timing that needs the TT
or FF neighbours' latency must take it from the specification, section Clocks
and modes, or source the block constraints with ``SIGNOFF_ROLE`` set to
``typical`` or ``fast``. The macros inside are timed from their typical-only
views at every corner with a 10% derate, but no port arc of the models passes
through a macro, since every port is registered at its pin.

Liberty models against flat timing
----------------------------------

``make liberty-compare`` (scripts/liberty_compare.tcl, in OpenSTA, one
session a mode and corner) times the flat routed netlist with its SPEF and the
mode's constraints at one corner, and then a wrapper around that mode's
Liberty model at the same corner. Each session loads only its own corner's
libraries. It writes one row an arc to ``build/views/liberty_compare.txt`` and
fails when a model, a corner or an arc can't be read. ``make
liberty-compare-fails`` puts the SLOW model at SS in place of the FAST one,
whose arcs are related to ``ck_b``, and passes only if the comparison fails on
it, which it did on the views of run 018 (no setup check of the front-end
inputs against ``ck_a``). Each session took about 2 minutes on two threads,
six side by side (run 020).

The figures are taken as the model writer takes them. An input's setup is the
data delay from the pin to a register, less that register's clock latency
from the source pin, plus its setup time, and its hold the other way round. The
port delays cancel out, and each group takes its worst input. A clock-to-output
is the arrival at the pin after the source clock's rising edge, at the 5 fF
load, early and late. Neither side has a driver on its inputs. The model is
timed twice: as written, and with the block's own 5% derate on its delays, as a
top would apply it.

The table below is FAST at SS, from ``make liberty-compare`` on the views of
run 018. A negative difference means that the model gives the smaller figure.

.. list-table::
   :header-rows: 1

   * - Arc (FAST, SS)
     - Model
     - Model, derated
     - Flat
     - Model less flat
     - Derated less flat
   * - ``fe_*`` setup
     - 209.5 ps
     - 209.5 ps
     - 209.5 ps
     - 0.0 ps
     - 0.0 ps
   * - ``fe_*`` hold
     - 171.4 ps
     - 171.4 ps
     - 171.8 ps
     - -0.4 ps
     - -0.4 ps
   * - ``dr_*`` setup
     - 77.7 ps
     - 77.7 ps
     - 77.3 ps
     - +0.4 ps
     - +0.4 ps
   * - ``dr_*`` hold
     - 232.9 ps
     - 232.9 ps
     - 233.3 ps
     - -0.4 ps
     - -0.4 ps
   * - ``fe_wr_ready`` clock to output, late / early
     - 671.3 / 536.6 ps
     - 704.8 / 509.8 ps
     - 705.8 / 509.5 ps
     - -34.5 / +27.1 ps
     - -0.9 / +0.3 ps
   * - ``fe_rd_ready`` clock to output, late / early
     - 661.4 / 546.6 ps
     - 694.4 / 519.3 ps
     - 695.3 / 519.0 ps
     - -34.0 / +27.6 ps
     - -0.9 / +0.3 ps
   * - ``fe_ack_valid`` clock to output, late / early
     - 586.9 / 483.7 ps
     - 616.2 / 459.5 ps
     - 618.2 / 459.0 ps
     - -31.3 / +24.6 ps
     - -1.9 / +0.5 ps
   * - ``fe_rsp_valid`` clock to output, late / early
     - 585.1 / 467.3 ps
     - 614.3 / 443.9 ps
     - 616.3 / 443.6 ps
     - -31.2 / +23.7 ps
     - -2.0 / +0.3 ps
   * - ``dr_valid`` clock to output, late / early
     - 618.5 / 496.9 ps
     - 649.4 / 472.1 ps
     - 651.4 / 471.9 ps
     - -32.9 / +25.0 ps
     - -2.0 / +0.2 ps
   * - ``dr_urgent`` clock to output, late / early
     - 623.0 / 536.1 ps
     - 654.1 / 509.3 ps
     - 655.8 / 509.0 ps
     - -32.9 / +27.1 ps
     - -1.7 / +0.3 ps
   * - ``ck_core_out`` arrival, late / early
     - 151.7 / 146.7 ps
     - 159.3 / 139.4 ps
     - 159.6 / 139.1 ps
     - -7.9 / +7.6 ps
     - -0.3 / +0.3 ps

Over every mode and corner, the differences stay in these ranges (run 020,
the views of run 018):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Checks, model less flat
     - Clock to output, model less flat
     - Clock to output, derated less flat
     - ``ck_core_out``, model less flat
     - ``ck_core_out``, derated less flat
   * - SS
     - FAST
     - -0.4 to +0.4 ps
     - -34.5 to +27.6 ps
     - -2.0 to +0.5 ps
     - -7.9 to +7.6 ps
     - -0.3 to +0.3 ps
   * - SS
     - SLOW
     - -0.5 to +0.6 ps
     - -34.5 to +27.3 ps
     - -2.0 to +0.2 ps
     - -7.8 to +7.2 ps
     - -0.3 to 0.0 ps
   * - SS
     - SHIFT
     - -0.6 to +0.7 ps
     - -35.4 to +32.5 ps
     - -1.5 to +0.4 ps
     - -9.5 to +8.6 ps
     - -0.5 to 0.0 ps
   * - TT
     - FAST
     - 0.0 to +0.4 ps
     - -23.5 to +19.7 ps
     - -0.5 to +0.2 ps
     - -5.8 to +5.6 ps
     - -0.2 to +0.1 ps
   * - TT
     - SLOW
     - +0.1 to +0.4 ps
     - -23.9 to +19.4 ps
     - -1.0 to +0.1 ps
     - -5.8 to +5.4 ps
     - -0.3 to 0.0 ps
   * - TT
     - SHIFT
     - +0.2 to +0.4 ps
     - -24.7 to +22.6 ps
     - -0.4 to +0.2 ps
     - -7.0 to +6.5 ps
     - -0.2 to 0.0 ps
   * - FF
     - FAST
     - -0.2 to +0.1 ps
     - -18.1 to +15.2 ps
     - -0.5 to +0.3 ps
     - -4.6 to +4.5 ps
     - -0.1 to +0.1 ps
   * - FF
     - SLOW
     - -0.2 to +0.1 ps
     - -18.2 to +15.0 ps
     - -0.5 to +0.1 ps
     - -4.5 to +4.4 ps
     - -0.1 to 0.0 ps
   * - FF
     - SHIFT
     - -0.1 to +0.1 ps
     - -18.5 to +17.2 ps
     - -0.1 to +0.5 ps
     - -5.6 to +5.3 ps
     - -0.1 to 0.0 ps

The checks agree within 0.7 ps in every scene. The model asks
up to 0.6 ps less hold than the flat netlist, so a top sees the slice's inputs
that much optimistic for hold, and its setup is within 0.7 ps. The delays
differ by more. At SS the model's clock-to-output arcs are 23 to 35 ps closer
together than flat timing, early and late, and ``ck_core_out`` 7 to 10 ps. The
model's delay arcs carry no on-chip variation, while its checks do. The clock
tree takes about 320 ps of every clock-to-output at SS, and its variation with
the 5% derate makes up the gap, which shrinks at TT and FF with the tree. With
the block's own derate applied to the model, every delay comes within 2.0 ps of
flat timing. A top must therefore put its on-chip variation on the model's
delays, as it does on its own cells, and leave the checks alone. No arc
compared here passes through an SRAM macro, so the typical-only SRAM timing
plays no part in these figures.

In SHIFT, OpenSTA can't time the flat netlist as the constraints stand.
The kit's clock gate has its rising GCLK arc only as the default arc, and the
timer drops that arc once the gate's SE pin is held at 1, so no rising edge of
``ck_shift`` passes a clock gate and the gated flops launch and capture
nothing. The comparison therefore holds the scan flops' SE at 1 instead of
``scan_en``, which leaves the gates' SE unknown. On the views of run 015, with
the constraints as they stand, the SHIFT input requirements at SS came out 28
to 149 ps below the model's, because every check behind a gate was missing,
and the outputs behind the gates had no arrival at all. The model, written by
the router's timer, has them, and with the SE held at the flops the two agree
at SS as in the other modes.

The ports' input delays refer to a clock pin of the tree (``-reference_pin``
of the constraints' port budgets): in SHIFT an SRAM's clock pin at TT and FF,
and a reset synchronizer's at SS. In run 018, each session began with the
search from the front-end inputs, before any unfiltered timing update, and
that search did not end at TT within the session's 30 minutes, or at FF
before it was stopped; SHIFT at TT and FF were not compared then. A search
from a single input did not end within 6 minutes either, while after one
unfiltered update (about 30 seconds) the same searches took under a second.
The cause inside the timer was not found. The comparison now finds all
arrivals first, and in run 020 all nine sessions finished on the views of run
018, with the seven earlier sessions' rows unchanged to the last digit.

Neither side drives the clock pins, so the flat arrivals of ``ck_core_out``
here (137.5 to 159.6 ps at SS, 102.2 to 118.1 ps at TT and 82.2 to 94.7 ps at
FF, over FAST and SLOW) are those of a sharp edge at ``ck_a`` or ``ck_b``. The
clock report times the same pin behind the BUFx4 driver of the block
constraints and finds it 10.0 to 13.3 ps later at SS, 6.5 to 8.6 ps at TT and
4.9 to 6.3 ps at FF. The run 018 figures of section Clocks therefore hold for
a source edge like that driver's. A sharper edge at the top puts the pin's
early arrival below the SS and TT rows (137.5 against 145 ps and 102.2 against
108 ps), and a slower one leaves its late arrival only 3.0 ps before the end
of the SS row.

Release 1.1
-----------

Release 1.1 fixes three unknowns after reset and is made as an ECO on release
1.0's routed layout, so that a top swaps the block's views instead of taking a
new layout. The RTL change and its reasons are given in the specification,
beside the freeze. At the ports it changes this:

* While no list is chosen, the drain pick loads slot 0. Nothing at the ports
  changes in two-state simulation, and a four-state simulation of the top no
  longer sees the drain outputs go unknown under back-to-back writes after
  reset.
* The selected rate loads only once the synchronized resets of both domains
  have released, so the slice always leaves a power-up in FAST, as the ports
  and registers document specifies.
* ``dr_last`` is held low while the core's synchronized reset is asserted, as
  ``dr_valid`` is.

The ECO (floorplan notes, Release 1.1 ECO) keeps every pin, the outline, the
placement of every cell that stays and the clock tree. Sign-off compares the
shipped layout with release 1.0's routed DEF (its frozen check) and passes
with these figures in run 024:

.. list-table::
   :header-rows: 1

   * - Frozen item
     - Figure
   * - ports, pin shapes, pin order, outline, clock tree
     - unchanged
   * - cells added
     - 25 (11 gates, 4 inverters and 10 buffers), and 57 fill cells
   * - cells removed
     - 4, the rate select's old next-state logic, swept
   * - cells resized or moved
     - 0
   * - nets routed again
     - 49, the 45 changed nets and the four nets of the swept gates; every other
       net's wiring equals 1.0's

The views of both releases were compared by ``make compare-views`` in run 024
(every Liberty arc by its worst table value, the LEF's pins and shapes, each
mode's SDC line by line):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Release 1.1 against release 1.0
   * - ``wpq.lef``
     - the same: 163.89 x 262.17 um, 1,427 pins with the same shapes, and
       the same obstructions
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - the same, line for line (7,044, 7,044 and 4,312 commands)
   * - ``wpq_<mode>_<corner>.lib``
     - the same 25,176 arcs and pins in the nine models. 1,024 tables moved
       by more than 0.5 ps: ``dr_last``'s clock-to-output by up to +240.8 ps
       at SS (the table's largest load and slew), since it now comes through
       the core's synchronized reset, ``scan_in[9]``'s checks by up to
       12.0 ps, 40 bits of ``dr_data`` by up to 11.2 ps, the ``ck_shift``
       minimum period by 10.9 ps, ``dr_valid`` by 3.1 ps and ``scan_out[7]``
       by 1.7 ps. The pin loads of 175 outputs moved, by 0.24 fF at most
       (``dr_data[33]``), because new wires run beside theirs.
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - new cells and wires, not compared by the script

At the 5 fF load of the port budgets, sign-off gives ``dr_last`` +54.5 ps of
setup slack at FAST SS (run 024), the second-worst setup slack of the block
after +14.4 ps at ``fe_wr_valid``.

A top that takes release 1.1 must swap the GDS, the netlist, the SPEF and the
nine Liberty models. The LEF and the three SDC files are the same as 1.0's,
so its floorplan, routing and constraints stay. It must rerun its timing (the
``dr_last`` clock-to-output moved most), its DRC and LVS with the new GDS, and
its equivalence check against the new netlist. The base layout holds no spare
cells, so the ECO put its new cells on fill sites and changed every layer. A
change after masks would likewise change every layer, and this remains a
known weakness of the block.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's RTL, for a top's next full
tapeout. Its function and its interface are release 1.1's: the same outline
(163.89 x 262.17 um), ports, pin shapes and pin order, the same three SDC
files, port budgets, ``ck_core_out`` windows and clock limits. What changes
is inside: spare cells for a later change on the metal layers, decap, and a
third of release 1.0's hold cells (specification, Base layers).

A top that takes release 2.0 keeps and swaps these views:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 2.0 against release 1.1
   * - ``wpq.lef``
     - keeps
     - the same size, 1,427 pins with the same shapes and the same order of
       signal pins, the same obstructions (``make compare-views`` against
       ``views/release-1.1/wpq.lef``, run 030)
   * - ``constraints/wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - keeps
     - unchanged in the repository. The views' SDC, written from them on the
       layout, name the register that stands at the clocks' mean arrival and
       list the cells of the reset and ready gates from the new netlist, so
       those object names differ from release 1.1's views
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same 25,176 arcs and pins in the nine models; the values move with
       the new layout (below)
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - a new layout. The netlist holds the spare cells but no decap, taps or
       fill

The top must then run its timing with the new models or flat, its DRC and
LVS with the new GDS, and its equivalence check against the new netlist.

Liberty moves
~~~~~~~~~~~~~

``make compare-liberty-release-1.1`` compared the nine models of run 030
with release 1.1's, built once from a clean checkout of 1212f38, by the worst
value of each table. Every arc and pin is present in both, and almost every
table moved, as a new layout moves every path. The largest moves:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc (model)
     - Release 1.1 (ps)
     - Release 2.0 (ps)
     - Move (ps)
   * - ``apb_pready`` from ``rst_apb_n``, delay (FAST, SS)
     - 399.8
     - 848.5
     - +448.7
   * - ``apb_pready`` from ``ck_apb``, clock to output (FAST, SS)
     - 554.5
     - 947.4
     - +392.9
   * - ``pf_done`` from ``rst_apb_n``, delay (FAST, SS)
     - 509.9
     - 850.8
     - +340.9
   * - ``apb_pslverr`` from ``rst_apb_n``, delay (FAST, SS)
     - 488.6
     - 814.8
     - +326.2
   * - ``dr_data[32]`` output transition (every mode, FF)
     - 613.2
     - 247.4
     - -365.8
   * - ``fe_rsp_data[454]`` output transition (every mode, SS)
     - 516.7
     - 838.4
     - +321.7

Of the 2,786 tables of each functional model and the 2,820 of each SHIFT
model, all but at most seven moved by more than 0.5 ps, and the loads of
1,394 to 1,396 pins changed.

The worst value of a table is taken at its largest index, and a load index
follows the limit of the cell that drives the pin, so the output transition
tables of ``dr_data`` and ``fe_rsp_data`` move with their new drivers rather
than with their timing at the budgets' 5 fF. The APB outputs and ``pf_done``
are slower, by up to 449 ps from ``rst_apb_n`` (an untimed path,
specification, Known weaknesses) and 393 ps from ``ck_apb``, inside their
4.5 ns budget. At the 5 fF load of the port budgets, sign-off
gives every port its budget in every mode and corner (run 030).

Spare cells
~~~~~~~~~~~

The block holds 77 clusters of 17 spare cells, 1,309 in all, on a 20 um grid
over every standard-cell region. The spare cells' notes give the map, the
mix and how a metal-only change uses them. Each cluster holds two INVx2,
three BUFx2, three BUFx4, two NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, an
XOR2x1 and a DFFHQNx1, RVT, with inputs tied through its own TIELO and TIEHI
and outputs open. Every standard cell of run 030 has a spare of each
function within 14.61 um. A change that keeps the base layers, as sign-off's
frozen check does with ``base_layers``, cuts a spare's inputs from its tie
net and wires them on the metal layers. A spare flop takes its clock from a
leaf of the tree near its cluster, and the clock report must then be run
again. The spare flops are no scan flops and stay out of the chains.

Decap
~~~~~

The block holds 21,138 decap cells, 62.0 pF at TT in 3,957 um\ :sup:`2`,
placed before detailed routing beside the clock tree, the mux, the root gates
and the macros' sides, and locked (specification, Base layers). They are
physical cells like fill: the GDS and the DEF carry them, and the netlist,
SPEF and Liberty models don't. The static IR figures don't count them, and
their leakage, about 0.2 uW at TT, is in none of the power figures. A top's
LVS takes them as the kit's decap cells, as it takes fill.

The integration figures of the earlier sections (clocks, pulse widths, power
and IR) are release 1.0's unless a section names another run. Release 2.0's
are these (run 030):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 024)
     - Release 2.0 (run 030)
   * - ``ck_core_out`` with OCV, one corner a session, SS / TT / FF
     - 148.3-172.5 / 109.0-126.3 / 87.2-100.8 ps
     - 149.8-173.7 / 109.9-127.1 / 87.9-101.1 ps
   * - insertion from ``ck_a`` / ``ck_b`` at SS
     - 344.2 / 343.8 ps
     - 345.2 / 345.3 ps
   * - skew of ``ck_core``, SS / TT / FF
     - 69.8 / 68.1 / 67.7 ps
     - 49.9 / 49.9 / 51.9 ps
   * - shortest high / low phase at the mux output, FAST at SS
     - 494.0 / 482.2 ps
     - 493.8 / 481.9 ps
   * - power in the workload, standard cells / all
     - 30.245 / 89.10 mW
     - 29.286 / 88.17 mW
   * - static IR drop, VDD / VSS
     - 6.84 / 8.79 mV
     - 7.24 / 9.29 mV
   * - longest scan chain
     - 899 flops
     - 952 flops

VSS's drop is 1.47% of 0.63 V, 0.16 mV inside the block's 1.5% of the IR
split (section Power). A tester's shift now takes 952 edges for the longest
chain, since the chains were laid again along the clock tree's leaves
(specification, DFT).

Release 2.1
-----------

Release 2.1 is a change on release 2.0's metal layers, made on its spare
cells, so that a top that has taped out release 2.0's base layers remakes
only the masks that the change redraws. It adds the CONTROL register and a
software flush of one slice (ports and registers, Software flush), and ID's
revision field reads 0x21. Outline, ports, pin shapes, pin order, port
budgets, ``ck_core_out`` windows and clock limits are release 2.0's.
``ck_apb``'s tree gains one sink, the request flop, and ``ck_core``'s tree is
unchanged.

Software flush
~~~~~~~~~~~~~~

Setting FLUSH_REQUEST (CONTROL, offset 0x018, bit 0) starts the power-fail
flush in this slice alone. Intake stops, every line drains to the DRAM
scheduler, and PF_DONE in STATUS and the ``pf_done`` pin rise, as after
``pf_req``. A platform that watches the ``pf_done`` pins for a power fail
will therefore also see a software flush of one slice. The flush lasts until
``rst_core_n``, and writing 0 to the bit does not stop it. The bit must be 0
before ``rst_core_n`` is released, or a new flush starts after the release.
``rst_apb_n`` clears CONTROL and removes the request at once, without a
``ck_apb`` edge, but a flush already started goes on until ``rst_core_n``.

A warm reset of one subchannel (retraining, a PHY relock) takes these steps,
with ``pf_req`` low:

1. Write 1 to CONTROL.
2. Poll STATUS (0x010) until PF_DONE (bit 5) is 1. The slice is then empty
   and the DRAM scheduler has taken every line.
3. Wait until the subchannel's DRAM scheduler shows by its own status that it
   has written every line it holds.
4. Write 0 to CONTROL.
5. Assert ``rst_core_n``, with the subchannel's front end and DRAM scheduler,
   for at least 8 ``ck_core`` cycles, and release it.

``rst_core_n`` resets the DRAM scheduler, so without step 3 the lines that it
still holds are lost. The bench's DRAM scheduler model holds nothing, so no
bench run checks this step. The other slices of the die go on untouched.
Releases up to 2.0 read revision 0x01 and have no CONTROL, and a write to
0x018 there does nothing, so firmware should read ID before it relies on the
sequence.

Constraints
~~~~~~~~~~~

The FAST and SLOW constraints of release 2.1 add one crossing bound, for the
software request into the power-fail synchronizer:
``set_max_delay -ignore_clock_latency`` from ``ck_apb`` to the first stage of
``u_pf_req_sync``, with ``set_false_path -hold``, as for the other crossings
out of ``ck_apb``. Nothing else in the constraints changes. The SHIFT
constraints read no crossings, so there the path is timed under ``ck_shift``
for setup and hold (specification, Release 2.1).

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 2.1 against release 2.0
   * - ``wpq.lef``
     - keeps
     - unchanged: size, pins, pin shapes, pin order and obstructions
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - swaps
     - written from the ECO's copy of the constraints, with the crossing
       bound above in FAST and SLOW
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same pins, with new values
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - the spare cells that the change uses, wired on the metal layers, and
       the new parasitics

Masks
~~~~~

The change uses spare cells only, so every base layer is release 2.0's: the
same cells in the same places, taps, boundary cells, decap and fill. Sign-off's
frozen check holds V7, M8, V8, M9, V9 and Pad to release 2.0's routed layout
(run 033). The change redraws M1 to M7 and V1 to V6, so a top that takes
release 2.1 makes those 13 masks again and keeps the rest. M1 changes only by
the plates of the new V1 vias on the spare cells' pins. M5 to M7 change
because the 82 rerouted nets are routed whole, on the signal layers of the
base flow, and some of them (the power-fail request's path among them) ran
there in release 2.0. A change that kept those nets' old wiring and added
only branches would leave M5 to M7 as they are; the stages do not do that
yet.

Spares used
~~~~~~~~~~~

The change takes 37 spare cells in 10 clusters, listed with their nets in
``build/eco/spare_map.rpt`` (``make eco-layout``), and marked in the layout
picture:

.. list-table::
   :header-rows: 1

   * - Function
     - Used
     - Left unused
     - Farthest cell from an unused one
   * - inverter
     - 11
     - 143
     - 29.91 um
   * - NAND2
     - 10
     - 144
     - 30.49 um
   * - NOR2
     - 6
     - 71
     - 34.00 um
   * - OAI21
     - 4
     - 73
     - 30.32 um
   * - AOI21
     - 3
     - 74
     - 27.05 um
   * - buffer (x4)
     - 2
     - 460 (x2 and x4)
     - 13.48 um
   * - XOR2
     - 0
     - 77
     - 14.37 um
   * - flop
     - 1
     - 76
     - 14.61 um

The flop holds FLUSH_REQUEST (``spare_r00c05_dff_0``) and takes its clock
from ``clknet_leaf_6_ck_apb``. Nine of the clusters lie next to the APB
registers at the south edge. The tenth, r01c00 in the west strip, gives a
buffer beside the core reset synchronizer, which carries the core reset to the
gate ahead of ``u_pf_req_sync``. With them taken out, the next
change has no inverter, NAND2, NOR2, AOI21 or OAI21 within 20 um of the APB
registers' corner (the farthest cells stand at the south edge near
x = 80 um), so a second fix there would draw on clusters up to 34 um away.
Every other function, and every function elsewhere in the core, still lies
within 20 um of every cell.

Liberty moves
~~~~~~~~~~~~~

``make compare-liberty-base`` compares the nine models with release 2.0's,
which the same build writes from the base layout. Every arc of release 2.0 is
present (25,176 in nine models), and 1,508 tables move by more than 0.5 ps.
The largest moves are on the APB inputs, whose setup grows by up to 189 ps
(``apb_paddr`` at SS) because the address now also feeds the CONTROL decode
in spare gates, on ``pf_req``, whose setup grows by 175 ps because it passes
the spare gates of the request's OR, and on the APB outputs, whose
clock-to-output grows by up to 49 ps (``apb_prdata[0]``). All of them stay
inside the APB and power-fail budgets. The core interface moves by 4.4 ps at
most (``dr_data`` clock-to-output).

A top that takes release 2.1 keeps its floorplan and routing, since the LEF
is unchanged. It must run its timing again with the new models or flat, its
DRC and LVS with the new GDS, and its equivalence check against the new
netlist. The scan chains and their lengths are release 2.0's, because the
request flop is a spare flop and not a scan flop.

Release 3.0
-----------

Release 3.0 is a new layout of ``rtl/``, which holds release 2.1's function
and two mends. ``pf_done`` is gated by the APB domain's synchronized reset as
well as by ``rst_apb_n``, so it stays low until that synchronizer has
released, also when ``ck_apb`` was stopped through a reset or a power-up
(ports and registers, Resets). The drain scheduler lets a list head that its
commit would refuse give way a cycle ahead to a stand-in, so a sequential
stream of full lines drains one line every two cycles without losing a
readout slot (specification, Drain). ID's revision field reads 0x30. The
drain order changes within the rules of the ports and registers document,
and nothing else at the pins. The software flush and its warm-reset sequence
are as section Release 2.1 gives them, and the crossing bound of its request
stands in ``constraints/`` itself.

The outline, ports, pin shapes and pin order are release 1.1's, as in
releases 2.0 and 2.1 (``make compare-views``: size, pins, pin shapes, signal
pin order and obstructions equal), and the constraints are release 2.1's.
A top keeps its floorplan and routing over the
block and swaps every other view. Every mask is new. The spare cells stand
in the same 77 clusters of 17 on the 20 um grid, all of them unused.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 3.0 against release 2.1
   * - ``wpq.lef``
     - keeps
     - unchanged
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - swaps
     - equal by kind of object (6,869, 6,869 and 4,299 commands), with the
       new netlist's instance names
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same pins and arcs, with new values
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - a new layout

Figures
~~~~~~~

These are run 037's, ``make signoff`` from a clean checkout of 4a594e6,
which made the same figures as the development run 036.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 033)
     - Release 3.0
   * - Setup at SS, FAST / SLOW / SHIFT
     - +33.5 / +160.3 / +617.2 ps
     - +64.1 / +162.4 / +613.6 ps
   * - Hold, worst mode, SS / TT / FF
     - +34.8 / +8.6 / +10.9 ps
     - +27.4 / +7.1 / +8.5 ps
   * - ``ck_core`` skew, SS / TT / FF
     - 49.9 / 50.0 / 51.9 ps
     - 56.0 / 44.4 / 44.4 ps
   * - Insertion from ``ck_a`` / ``ck_b`` at SS
     - 345.2 / 345.3 ps
     - 339.0 / 338.3 ps
   * - ``ck_core_out`` with OCV, FAST, SS / TT / FF
     - 149.9–173.5, 110.0–126.9, 87.9–101.0 ps
     - 148.4–171.1, 109.5–125.5, 87.9–100.2 ps
   * - ``ck_core_out``, one corner loaded a session, SS / TT / FF (worst of
       FAST and SLOW)
     - 149.8–173.7, 109.9–127.1, 87.9–101.1 ps
     - 147.4–171.2, 108.4–125.6, 86.8–100.2 ps
   * - Standard cells, hold cells, decap
     - 61,046, 1,575, 21,138 (62.0 pF)
     - 61,725, 1,362, 20,913 (62.0 pF)
   * - Standard-cell power at full load, all, idle share
     - 29.288 mW, 88.17 mW, 2.39%
     - 29.652 mW, 88.52 mW, 2.21%
   * - IR drop, VDD / VSS
     - 7.24 / 9.30 mV
     - 7.72 / 7.80 mV
   * - Spare reach, every function
     - 14.61 um (base)
     - 14.76 um

The tree is shallower than release 2.0's builder made it on this placement
(leaf clusters of up to 40 sinks within 60 um, floorplan notes, Release 3.0
layout), so the registers are clocked about 7 ps earlier than in release
2.1 on average, and ``ck_core_out`` 1.5 to 2.4 ps earlier. The early end of
``ck_core_out`` at TT in SLOW comes within 0.4 ps of the window's 108 ps
with one corner loaded, and the port registers' skew is 28.4 ps against
sign-off's 50 ps.

Liberty moves
~~~~~~~~~~~~~

``scripts/compare_views.py models`` compared the nine models of run 036 with
release 2.1's, written by ``make views`` at d927926 in a separate checkout,
and ``scripts/compare_views.py sdc`` the SDC files. Every arc
and pin is present in both (25,176 arcs in nine models), and almost every
table moves, as a new layout's must: 81,781 tables by more than 0.5 ps. The
largest moves are in output transitions at the tables' largest load and
slew (``fe_rsp_data[334]`` +414 ps, ``dr_addr`` +271 ps, ``dr_data`` +255
ps), which follow the new drivers, and in the setup of the asynchronous inputs
(``pf_req`` -326 ps, ``rst_core_n`` -254 ps). The input capacitance of
``scan_en`` grows from 2.1 to 20.9 fF at SS, because repair put three
buffers straight on the pin, and four ``fe_rsp_data`` outputs show a pin
load that moves between 0.3 and 23.4 fF with their new drivers. A top must
run its timing again with the new models or flat, and give ``scan_en`` a
driver for 21 fF.

Release 6.0
-----------

Release 6.0 is a new layout of ``rtl/`` in which a search over all line
slots stands in for a drain pick that would be refused at its commit, where
no head or next line can (specification, Drain, Stand-ins). ID's revision
field reads 0x60. The drain order changes within the rules of the ports and
registers document, and nothing else at the pins.

The LEF is byte for byte release 5.0's file, and the SDC files are equal to
release 5.0's by kind of object. A top keeps its floorplan and routing over
the block and swaps every other view. Every mask is new. The spare cells
stand in the same 77 clusters, all of them unused.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 6.0 against release 5.0
   * - ``wpq.lef``
     - keeps
     - unchanged (the same file)
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - swaps
     - equal by kind of object (6,869, 6,869 and 4,299 commands), with the
       new netlist's instance names
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same pins and arcs, with new values
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - a new layout

Figures
~~~~~~~

These are run 047's, ``make signoff`` from a clean checkout of 200e709,
which made the same routed layout as the development run 046.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (run 044)
     - Release 6.0
   * - Setup at SS, FAST / SLOW / SHIFT
     - +62.9 / +146.7 / +616.8 ps
     - +64.7 / +81.4 / +637.8 ps
   * - Hold, worst mode, SS / TT / FF
     - +19.2 / +5.2 / +6.6 ps
     - +27.2 / +7.5 / +6.6 ps
   * - ``ck_core`` skew, SS / TT / FF
     - 39.3 / 35.1 / 38.7 ps
     - 61.8 / 53.9 / 51.8 ps
   * - Insertion from ``ck_a`` / ``ck_b`` at SS
     - 322.2 / 320.7 ps
     - 343.5 / 343.3 ps
   * - ``ck_core_out`` with OCV, FAST, SS / TT / FF
     - 149.9–173.0, 110.6–126.9, 88.8–101.3 ps
     - 150.6–173.8, 111.0–127.4, 89.1–101.6 ps
   * - ``ck_core_out``, one corner loaded a session, SS / TT / FF (worst of
       FAST and SLOW)
     - 148.1–173.1, 108.9–127.0, 87.3–101.4 ps
     - 149.9–174.3, 110.1–127.7, 88.1–101.8 ps
   * - Cells at synthesis, standard cells routed, hold cells, decap
     - 55,393, 65,135, 1,171, 20,270 (62.0 pF)
     - 61,558, 73,238, 1,553, 21,144 (62.0 pF)
   * - Standard-cell power at full load, all, idle share
     - 29.758 mW, 88.60 mW, 2.53%
     - 30.756 mW, 89.57 mW, 2.34%
   * - SLVT share of cells, spares left out
     - 10.57%
     - 7.77%
   * - IR drop, VDD / VSS
     - 5.20 / 7.36 mV
     - 5.96 / 7.30 mV
   * - Spare reach, every function
     - 14.57 um
     - 14.53 um
   * - ``scan_en`` pin load at SS
     - 5.4 fF
     - 13.9 fF

The search's logic raises full-load standard-cell power by 1.0 mW, to 0.51 mW
above release 1.1's 30.245 mW, the figure that release 2.0's hold repair was
held to, which is thus not met again (release 4.0: 30.706 mW). The tree
came out longer than release 5.0's (floorplan notes, Release 6.0 layout), so
skew and insertion rise to about release 4.0's, and ``ck_core_out`` with one
corner a session comes within 0.7 ps of its 175 ps bound at SS in SLOW. The
worst setup path at SS is again the filled-row queue's (+64.7 ps). SLOW's worst
check at SS is, as in release 5.0, the recovery of the FAST reset
synchronizer's output at the mux's first FAST stage, which falls to +81.4 ps
(release 5.0: +146.7 ps) with the launch clock 13 ps later.

Liberty moves
~~~~~~~~~~~~~

``scripts/compare_views.py models`` compared the nine models of run 046 with
release 5.0's, kept from run 044's build, and ``scripts/compare_views.py sdc``
the SDC files with the two routed netlists. Every arc and pin is present in
both (25,176 arcs in nine models), and 80,723 tables move by more than 0.5
ps. The largest moves are in output transitions at the tables' largest load
and slew (``dr_data[54]`` +279 ps, ``fe_rsp_data[334]`` +279 ps), which
follow the new drivers, and pin loads move with the new port buffers
(``dr_data[11]`` from 0.3 to 18.9 fF, ``fe_rsp_data[265]`` from 19.9 to 2.7
fF at SS). A top must run its timing again with the new models or flat.

Release 5.0
-----------

Release 5.0 is a new layout of ``rtl/`` with three mends of the drain
scheduler (specification, Drain). A watermark burst registers its first pick
at the allocation edge that brings occupancy to HIGH_WATERMARK, because the
gated drain clock now also runs in each allocation's own cycle, and a pick
register left from an earlier burst hands over to its next line. A victim is
picked only while its row is still full and no line of the row commits, so a
victim whose write takes a way freed by another drain is neither refused
nor drained on top (design review, H6), and a row that fills as a full-row
pick commits waits its turn (H7). ID's revision field reads 0x50. The drain
order changes within the rules of the ports and registers document, and
nothing else at the pins.

The LEF is byte for byte release 4.0's and 3.0's file, and the SDC files are
equal to release 4.0's by kind of object. A top keeps its floorplan and
routing over the block and swaps every other view. Every mask is new. The
spare cells stand in the same 77 clusters, all of them unused.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 5.0 against release 4.0
   * - ``wpq.lef``
     - keeps
     - unchanged (the same file)
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - swaps
     - equal by kind of object (6,869, 6,869 and 4,299 commands), with the
       new netlist's instance names
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same pins and arcs, with new values
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - a new layout

Figures
~~~~~~~

These are run 044's, ``make signoff`` from a clean checkout of 746eb05,
which made the same routed layout as the development run 043.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 040)
     - Release 5.0
   * - Setup at SS, FAST / SLOW / SHIFT
     - +48.0 / +162.1 / +577.4 ps
     - +62.9 / +146.7 / +616.8 ps
   * - Hold, worst mode, SS / TT / FF
     - +28.5 / +10.0 / +10.5 ps
     - +19.2 / +5.2 / +6.6 ps
   * - ``ck_core`` skew, SS / TT / FF
     - 55.6 / 51.0 / 49.6 ps
     - 39.3 / 35.1 / 38.7 ps
   * - Insertion from ``ck_a`` / ``ck_b`` at SS
     - 343.8 / 343.8 ps
     - 322.2 / 320.7 ps
   * - ``ck_core_out`` with OCV, FAST, SS / TT / FF
     - 148.4–171.3, 109.5–125.6, 87.9–100.3 ps
     - 149.9–173.0, 110.6–126.9, 88.8–101.3 ps
   * - ``ck_core_out``, one corner loaded a session, SS / TT / FF (worst of
       FAST and SLOW)
     - 148.0–172.0, 108.8–126.0, 87.2–100.4 ps
     - 148.1–173.1, 108.9–127.0, 87.3–101.4 ps
   * - Cells at synthesis, standard cells routed, hold cells, decap
     - 55,633, 65,944, 1,393, 21,723 (62.0 pF)
     - 55,393, 65,135, 1,171, 20,270 (62.0 pF)
   * - Standard-cell power at full load, all, idle share
     - 30.706 mW, 89.58 mW, 2.48%
     - 29.758 mW, 88.60 mW, 2.53%
   * - SLVT share of cells, spares left out
     - 4.69%
     - 10.57%
   * - IR drop, VDD / VSS
     - 6.92 / 8.76 mV
     - 5.20 / 7.36 mV
   * - Spare reach, every function
     - 14.83 um
     - 14.57 um
   * - ``scan_en`` pin load at SS
     - 23.2 fF
     - 5.4 fF

The tree came out shorter than release 4.0's, so skew and insertion fall,
and hold at TT and FF tightens by 4 to 5 ps. Full-load standard-cell power is 0.95 mW below
release 4.0's and 0.49 mW below release 1.1's 30.245 mW, the figure that
release 2.0's hold repair was held to, which is met again. The tree builder
chose a BUFx12f root in this layout, whose load on the mux output put
``ck_core_out`` over its window at SS (run 042). The flow now sets the root
to a BUFx6f where the builder placed it, and the forward chain is the one of
every earlier release. The worst setup path at SS runs in the filled-row
queue of the drain scheduler (``filled_out`` to ``filled_count``, +62.9
ps).

Liberty moves
~~~~~~~~~~~~~

``scripts/compare_views.py models`` compared the nine models of run 043 with
release 4.0's, kept from run 040's build, and ``scripts/compare_views.py sdc``
the SDC files with the two routed netlists. Every arc and pin is present in
both (25,176 arcs in nine models), and 83,137 tables move by more than 0.5
ps. The largest moves are in output transitions at the tables' largest load
and slew (``fe_rsp_data[467]`` -442 ps, ``dr_data`` -360 ps), which follow
the new drivers. Pin loads move with the new port buffers, among them
``scan_en`` from 23.2 to 5.4 fF and ``fe_rsp_data[469]`` from 23.5 to 3.1
fF at SS. A top must run its timing again with the new models or flat.

Release 4.0
-----------

Release 4.0 is a new layout of ``rtl/``. The drain pick checks every line
that it may take for the next cycle against the lookup pipeline a cycle
ahead, so that a pick is refused at its commit only when no line within the
order's reach can go, and a victim request no longer makes a second victim
pick in the cycle in which its victim commits (specification, Drain). ID's
revision field reads 0x40. The drain order changes within the rules of the
ports and registers document, and nothing else at the pins. The software
flush, its warm-reset sequence and the crossing bound of its request are as
in release 3.0.

The LEF is byte for byte release 3.0's (and so release 1.1's in outline,
pins, pin shapes, pin order and obstructions, ``make compare-views``), and
the SDC files are equal to release 3.0's by kind of object. A top keeps its
floorplan and routing over the block and swaps every other view. Every mask
is new. The spare cells stand in the same 77 clusters, all of them unused.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Top
     - Release 4.0 against release 3.0
   * - ``wpq.lef``
     - keeps
     - unchanged (the same file)
   * - ``wpq_fast.sdc``, ``wpq_slow.sdc``, ``wpq_shift.sdc``
     - swaps
     - equal by kind of object (6,869, 6,869 and 4,299 commands), with the
       new netlist's instance names
   * - ``wpq_<mode>_<corner>.lib``
     - swaps
     - the same pins and arcs, with new values
   * - ``wpq.gds``, ``wpq.v``, ``wpq.spef``
     - swaps
     - a new layout

Figures
~~~~~~~

These are run 040's, ``make signoff`` from a clean checkout of c0d278a,
which made the same figures as the development run 039.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 037)
     - Release 4.0
   * - Setup at SS, FAST / SLOW / SHIFT
     - +64.1 / +162.4 / +613.6 ps
     - +48.0 / +162.1 / +577.4 ps
   * - Hold, worst mode, SS / TT / FF
     - +27.4 / +7.1 / +8.5 ps
     - +28.5 / +10.0 / +10.5 ps
   * - ``ck_core`` skew, SS / TT / FF
     - 56.0 / 44.4 / 44.4 ps
     - 55.6 / 51.0 / 49.6 ps
   * - Insertion from ``ck_a`` / ``ck_b`` at SS
     - 339.0 / 338.3 ps
     - 343.8 / 343.8 ps
   * - ``ck_core_out`` with OCV, FAST, SS / TT / FF
     - 148.4–171.1, 109.5–125.5, 87.9–100.2 ps
     - 148.4–171.3, 109.5–125.6, 87.9–100.3 ps
   * - ``ck_core_out``, one corner loaded a session, SS / TT / FF (worst of
       FAST and SLOW)
     - 147.4–171.2, 108.4–125.6, 86.8–100.2 ps
     - 148.0–172.0, 108.8–126.0, 87.2–100.4 ps
   * - Cells at synthesis, standard cells routed, hold cells, decap
     - 51,814, 61,725, 1,362, 20,913 (62.0 pF)
     - 55,633, 65,944, 1,393, 21,723 (62.0 pF)
   * - Standard-cell power at full load, all, idle share
     - 29.652 mW, 88.52 mW, 2.21%
     - 30.706 mW, 89.58 mW, 2.48%
   * - IR drop, VDD / VSS
     - 7.72 / 7.80 mV
     - 6.92 / 8.76 mV
   * - Spare reach, every function
     - 14.76 um
     - 14.83 um

The look-ahead adds about 3,800 cells at synthesis (per-head compares with
the pipeline's rows and lines, the free-head select and the two worked-out
outcomes of the commit), and full-load standard-cell power rises by 1.05 mW.
That is 0.46 mW above release 1.1's 30.245 mW, the figure that release 2.0's
hold repair was held to (specification, Base layers), so that goal is not
met in this release. The worst setup path at SS now ends at the drain pick
(``u_core.u_sched.pick_slot``, +48.0 ps from a list tail through the
free-head select), where release 3.0's ended in the full-row search.

Liberty moves
~~~~~~~~~~~~~

``scripts/compare_views.py models`` compared the nine models of run 039 with
release 3.0's, kept from run 037's build, and ``scripts/compare_views.py sdc``
the SDC files with the two routed netlists. Every arc and pin is present in
both (25,176 arcs in nine models), and 82,003 tables move by more than 0.5
ps, as a new layout's must. The largest moves are in output transitions at
the tables' largest load and slew (``fe_rsp_data[467]`` +469 ps, ``dr_data``
+356 ps), which follow the new drivers. Five ``fe_rsp_data`` outputs show a
pin load that moves between 0.2 and 23.5 fF with their new drivers. A top
must run its timing again with the new models or flat.
