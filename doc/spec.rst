Reuss-WPQ specification
=======================

Reuss-WPQ is one write-pending queue slice of a DDR5 server memory controller.
The server die carries 24 of them, one per subchannel. The slice takes posted
64-byte writes from the controller front end and acknowledges each one as
durable once it is stored, because it sits inside the platform's power-fail
flush domain. It merges later writes into lines it already holds, forwards held
bytes to front-end reads, and drains lines to the DRAM scheduler. A power-fail
request stops intake and drains everything within 600 core cycles. The block is
one flat level, ``wpq``, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM
macros and about 70,000 instances at its first synthesis (the estimate was
48,000).

The ports, protocols and registers are specified cycle by cycle in
interface.rst. RTL freeze has not been declared. No figure
here comes from a run yet. Figures that rest on the typical-only SRAM views are
marked as estimates.

Storage
-------

The queue holds 256 lines. A line's slot is {queue bank, set, way}, with 4
banks, 16 sets and 4 ways. The hash folds the 32-bit line address into a 6-bit
row index by XOR (set-index hashing, as in the SPARC processor evolution
article, section 9.2). The two low bits pick the bank and the other four the
set. The fold is invertible, so {tag, bank, set} gives the address back, with
the tag being address bits 31 to 6. The DRAM bank (bank group and bank) is
address bits 11 to 7. It is a separate field and never a queue bank.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Word
     - Contents
   * - Tag index
     - 1 x fakeram7_64x256
     - row {bank, set}
     - four ways of 64 bits, each holding its tag
   * - Byte-valid store
     - 1 x fakeram_256x64
     - one per slot
     - the byte mask of a partial line, or the address of a full line
   * - Line store
     - 8 x fakeram7_64x256
     - bank b, half h, row {set, way}
     - 32 data bytes
   * - Line state
     - flops
     - one per slot
     - valid, full, draining, write pending, DRAM bank, age link

Neither macro has a bit-write mask, so changing one way of a tag row or some
bytes of a word is a read-modify-write. A full line's mask is all ones and is
kept as the full flag. Its byte-valid word then holds the line address, so a
full line drains without reading the tag. Merging and forwarding work as in a
processor's store buffer, which merges stores into a held entry (the SPARC
processor evolution article, section 10.1) and forwards held data to a later
load of the same address (sections 6.6 and 8.2 of the same article).

Every macro is single-ported. At the target rate of one full line in and one
out every two cycles, each macro's budget is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Intake of a full line
     - Drain of a full line
     - Cycles used
   * - Tag index
     - lookup read, allocation write
     - none
     - 2 of 2
   * - Byte-valid store
     - address write
     - address read
     - 2 of 2
   * - Line store half
     - one write
     - one read, when the line is in that bank
     - up to 2 of 2

The budget closes only if each macro sees intake and drain on opposite cycle
parities. Tag lookups take one parity and allocation writes the other, so the
allocation is written three cycles after its lookup. Intake writes to the
byte-valid and line stores take the parity that drain reads leave. A partial
line drains with one tag read for its address, which costs intake a cycle. A
front-end read takes a tag cycle, and a byte-valid cycle for a partial line.

Pipeline
--------

Writes and reads share one in-order lookup pipeline, in acceptance order. The
plan had the tag read in W1 and the compare in W2. The RTL moves both a stage
earlier, which keeps every rule below and lets a write that hits a full row
go on without a wait.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - W0
     - port registers and two-entry skid buffers for writes and reads, tag read
       for the beat or read at the head of its buffer
   * - W1
     - tag compare with the line state (hit, way, free way, draining way),
       same-line check against every drain in flight, hash of the next head
   * - W2
     - line state written from the registered W1 results
   * - W3
     - line-store write of the beat, byte-valid write, tag allocation write,
       or for a partial beat on a held line the read of that half (and, for
       the last beat, of the byte-valid word)
   * - W4
     - merge of the read data by the new mask and write-back in the same cycle

A write is accepted with its last beat, at edge *a*. Its first beat has read
its tag row at the head of the write buffer and waits in W1 for the last beat.
The case with the longest path, a write merged into a held partial line, runs
as follows (a flop written at edge *k* is sampled by the front end at edge
*k*\ +1):

.. list-table::
   :header-rows: 1

   * - Cycle
     - First beat
     - Last beat
   * - a-1
     - W0 or W1, tag read
     -
   * - a
     - W1, compare
     - W0
   * - a+1
     - W2, line state
     - W1
   * - a+2
     - W3, read half 0
     - W2
   * - a+3
     - W4, merge half 0
     - W3, read half 1 and the byte-valid word
   * - a+4
     -
     - W4, merge half 1 and the byte-valid word
   * - a+5
     -
     - merged data and acknowledgment flop written at edge a+5
   * - a+6
     -
     - ``fe_ack_valid`` sampled at edge a+6

This is the 6-cycle acknowledgment budget with nothing to spare, so no stage may
be added between acceptance and the merge write-back. A write that merges
nothing (a miss, or a held full line whose beats enable all or none of their
bytes) stores its last byte at W3 and is acknowledged at edge a+5. The byte-valid
word of a held partial line is read and written by the last beat alone, in the
same one-cycle read-modify-write as the line store, so the two beats never
contend for it. A read does its tag read in the cycle after it is accepted and
its response is sampled 6 edges after acceptance. Both figures are those of the
RTL as written, and the latency run checks them.

Hazards
-------

The pipeline reads line state at W1 and writes it at W2 to W4, and drains
change it independently. These rules close every case we know of.

1. **Allocations in one row.** A later lookup reads the tag row before an
   earlier allocation is written. Every pending allocation of the row is
   bypassed into the later compare, into the row data that the later
   allocation writes back, and out of its free-way choice.
2. **Write to a line in drain.** If the same-line check matches a tracker
   entry, or the compare finds the way draining, the write waits in W1 until
   that entry retires, and then proceeds as a miss. A slot with a write pending
   (from its compare to its last store) is never chosen for drain, nor is a
   slot of a row that a first beat ready to go on or the W2 stage holds.
3. **Full row.** A miss with no free way waits in W1 and asks for a victim
   drain of its row's oldest line without a write pending, whatever the
   watermarks and DRAM-bank order say. The wait lasts until the victim has been
   read out. The plan also had the scheduler prefer lines of full rows. The RTL
   does without that, because the forced victim drain alone ends every wait.
4. **Merge loop.** The loop from a macro's read data through byte selection to
   the same macro's write port is one cycle and is not pipelined, because the
   next write to that half must see the merged data. The W4 write-back owns its
   macro and byte-valid word in that cycle, and a read or drain that falls on it
   waits one cycle.
5. **Full flag.** A line can become full at W4 while the next write to it is
   already past W1. The full flag is therefore sampled in the cycle that
   accesses the byte-valid word (W3 of the last beat, or of a read), after any
   wait, and never from an earlier stage.
6. **Split write.** A first beat goes on from W1 only when its last beat is in
   W0. A read accepted between the two beats passes the waiting beat, which
   then reads its tag row again (one cycle). When a flush stops intake, a lone
   first beat is discarded. Nothing of it has been stored, so no slot is left
   with a write pending.
7. **Reads.** A read of a slot being merged comes after the merge in the
   pipeline and gets the merged data. A read of a line that has left for the
   DRAM scheduler returns only the bytes still held, with their mask. The DRAM
   scheduler keeps a later read of that address behind its write.
8. **Flush priority.** From the synchronized ``pf_req`` until the flush is done,
   drains win every macro cycle against reads, whatever the occupancy. As
   built, reads wait at the head of their buffer until the queue is empty and
   are then answered with a zero mask.

Drain
-----

Draining starts when occupancy reaches the high watermark and stops at the low
one (defaults 192 and 160). Each DRAM bank keeps its lines in age order as a
list linked through the line state, and the scheduler takes the oldest line
among the DRAM banks (per-bank scheduling with read and write priority adjusted
to the queue, the SPARC processor evolution article, section 12.2.3). Age is
kept as a 3-bit epoch per line, one epoch per 32 allocations, and an epoch is
not reused while a line of it is held. A DRAM bank that already has a line in
flight only loses ties, and remaining ties go to the lowest DRAM bank number.
It is never skipped, because a sequential stream puts long runs into one DRAM
bank, and a flush ignores it. Below the high
watermark, reads win the macro cycles that intake leaves free. At or above it
drains win, and ``dr_urgent`` asks the DRAM scheduler to raise write priority.

A slot is free again once both halves and its byte-valid word have been read
out. From then on the tracker keeps the line's address until the DRAM
scheduler's completion, which the W1 check compares against.

**Credit loop and DRAIN_DEPTH.** In the RTL a line committed at edge *t* has
its first beat sampled at the pin at *t*\ +5 and its last at *t*\ +6 (readout,
buffer and port register). The DRAM scheduler answers within 24 cycles of the
last beat, by *t*\ +30, and retiring the entry takes 2 cycles, so the entry can
carry a new line from about *t*\ +32. One line every 2 cycles thus needs 32 / 2
= 16 entries in flight, and DRAIN_DEPTH is at least 16. With 16 the loop closes
exactly at the DRAM scheduler's worst answer time, with no cycle to spare. The
rule was to take the value from 16 to 32 that comes nearest the planned size.
The first synthesis at 16 is already above it, so the rule keeps 16, and a
larger value is taken only if the workload run's ``drain_cycles_per_line``
needs the margin. It is cheap: a trial synthesis with DRAIN_DEPTH 24 (``make
synth DRAIN_DEPTH=24``) gave 70,604 instances, 796 more than with 16, where the
plan had assumed about 2,000 per step of 8.

**Flush budget.** ``flush_cycles`` counts core cycles from ``pf_req`` at the pin
until the queue and tracker are empty. For a full queue:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - synchronizer into ``ck_core``
     - 3
   * - emptying the pipeline of accepted writes
     - 6
   * - first line committed to the drain pins
     - 5
   * - 256 lines at 2 cycles each
     - 512
   * - completion of the last line
     - 24
   * - retiring its entry and raising the done flag
     - 2
   * - total, against 600
     - 552

The 48 cycles of margin are what is left for macro conflicts during the flush.
Reads take none of them (hazard 8). ``pf_done`` then crosses into ``ck_apb``,
which is signalling and outside the bound.

Rate change
-----------

The selected rate and the working configuration (watermarks, urgent enable) are
held in ``ck_core`` and loaded from the APB registers only by an accepted
UPDATE. A request crosses from ``ck_apb`` by a four-phase handshake with its data
held steady, and the glitch-free mux switches without touching the queue.
``ck_core`` pauses for a few cycles of each source, and ``ck_core_out`` with it,
so the neighbours switch in the same cycle as the slice. A presence check in
``ck_apb`` watches each source, and an UPDATE for a source without edges is
refused with ``apb_pslverr``. Either reset alone leaves the rate and the
working configuration as they are. When both resets are asserted the selected
rate returns to FAST asynchronously and both mux enables clear. Each enable is
released synchronously on its own source clock, so ``ck_core`` starts on
``ck_a`` even if ``ck_b`` has stopped.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``ck_a``
     - port, east edge
     - 1.0 ns
     - mux input and the mux's own ``ck_a`` flops
   * - ``ck_b``
     - port, east edge
     - 1.25 ns
     - mux input and the mux's own ``ck_b`` flops
   * - ``ck_core``
     - glitch-free mux output
     - 1.0 ns (FAST), 1.25 ns (SLOW)
     - all queue logic and every macro
   * - ``ck_core_out``
     - forwarded ``ck_core``
     - as ``ck_core``
     - the subchannel's front end and DRAM scheduler, and the testbench
   * - ``ck_apb``
     - port, south edge
     - 10 ns
     - APB registers, presence check, ``pf_done``
   * - ``ck_shift``
     - port, south edge
     - 10 ns
     - every scan chain, SHIFT only

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Case analysis
   * - FAST
     - ``ck_a`` through the mux as ``ck_core``, ``ck_b``, ``ck_apb``
     - ``scan_mode`` 0, ``scan_en`` 0, mux on ``ck_a``
   * - SLOW
     - ``ck_b`` through the mux as ``ck_core``, ``ck_a``, ``ck_apb``
     - ``scan_mode`` 0, ``scan_en`` 0, mux on ``ck_b``
   * - SHIFT
     - ``ck_shift`` on every tree
     - ``scan_mode`` 1, ``scan_en`` 1

``ck_a`` and ``ck_b`` enter side by side at the middle of the east edge. The mux
sits just inside, built from standard cells, with each select synchronized on
the falling edge of its own clock. Its output gate also takes ``ck_shift`` when
``scan_mode`` is high, so the test mux costs no stage. ``ck_core`` runs on a
strong trunk to regional root clock gates near the core centre (write path,
each queue bank, read path, drain, line state) with at most two buffer levels
under each. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every
clock, with 5% OCV. The crossings are ``ck_apb`` to ``ck_core`` (UPDATE),
``ck_core`` to ``ck_apb`` (status, done flag), ``pf_req`` into ``ck_core``,
the resets and the mux selects.

**Insertion budget.** Skew over every ``ck_core`` sink is held to 80 ps and
insertion to 350 ps from the ``ck_a`` and ``ck_b`` pins at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
     - Running total
   * - pin to mux
     - 30
     - 30
   * - mux and output gate
     - 100
     - 130
   * - trunk to the centre
     - 60
     - 190
   * - regional root gate
     - 40
     - 230
   * - two tree levels
     - 100
     - 330
   * - leaf wire
     - 20
     - 350

The registers thus see ``ck_core`` between 270 and 350 ps. The macro clock pins
are tapped about 40 ps ahead, which helps the macro read paths and stays inside
the skew limit. It covers only part of the macros' 50 ps input hold plus 8 ps of
uncertainty at FF, so hold buffers on macro inputs are expected. These figures
rest on the typical-only SRAM views and are estimates. The budget is derived
again from the first clock-tree run.

**ck_core_out.** The forwarded clock is taken at the mux output and driven to
the east pin by a dedicated buffer pair, beside ``ck_a`` and ``ck_b``. The
neighbours clock their registers from it through a tree of their own, which
they balance to the slice's port registers. The port registers sit in the upper
part of the register window (300 to 350 ps at SS), so the neighbours' registers
land in the same window:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``ck_core_out`` at its pin
     - Neighbours' tree after it
     - Neighbours' registers
     - Slice port registers
   * - SS
     - 145 to 175 ps
     - 155 to 175 ps
     - 300 to 350 ps
     - 300 to 350 ps
   * - TT
     - 110 to 135 ps
     - 120 to 145 ps
     - 230 to 280 ps
     - 230 to 280 ps
   * - FF
     - 80 to 100 ps
     - 85 to 105 ps
     - 165 to 205 ps
     - 165 to 205 ps

All figures are from the ``ck_a`` or ``ck_b`` pin and are estimates until the
first clock tree. The constraints time ``fe_*`` and ``dr_*`` against clocks on
``ck_core_out`` that carry the neighbours' tree latency (minimum and maximum per
corner) and keep the port delays of the requirements. In FAST at SS a front-end
input launched at 350 + 400 ps must be captured by 1,000 + 300 - 30 ps, which
leaves about 500 ps for the input path and setup. For hold, data that may change
at 300 ps must not reach a port register clocked at up to 350 + 8 ps, so each
input path needs at least about 60 ps. An output launched at 300 ps changes
after the neighbours' latest capture at 358 ps once clock-to-output and the
output path add at least 58 ps.

Resets
------

``rst_core_n`` resets the queue, and the platform flushes before asserting it.
It also resets the subchannel's front end and DRAM scheduler, so no line or
credit is outstanding across it. ``rst_apb_n`` resets only the APB registers.
Both are asynchronous and released through a reset synchronizer per domain, and
the flops behind them use the synchronizer output as a synchronous reset. Both
resets together drive a further synchronizer in each clock domain, which resets
the mux enables and the working configuration. The only other exception is the
selected-rate flop, which is reset asynchronously by the two reset pins
together, because ``ck_core`` may have no edges at that time. Each ready is ANDed with its raw reset pin and with the synchronizer
output, so it falls as soon as reset asserts and rises only after the logic
behind it has left reset, even when ``ck_core`` was stopped during the reset.
interface.rst gives what each reset alone and both together do at the ports.

Ports
-----

The port list, protocols and register map are in interface.rst. Every data port
is registered at its pin, except the three readies and ``pf_done``, which are
also gated by their reset pins. The pin count per edge, from
the port table:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - write 331 (1 + 1 + 1 + 8 + 32 + 256 + 32), acknowledgment 9, read 42,
       response 585 (1 + 8 + 512 + 64)
     - 967
   * - East
     - clocks 3, drain 328 (3 + 5 + 32 + 256 + 32), completion 6 (1 + 5)
     - 337
   * - South
     - APB 81 (3 + 12 + 32 + 32 + 2), power fail 2, resets 2, clocks 2, scan
       34 (2 + 16 + 16)
     - 121

Floorplan
---------

**Size.** The plan started from the estimate of 48,000 instances. At an
average of 0.139 um\ :sup:`2` per instance the cells would take 6,670
um\ :sup:`2`, and the macros 9 x 33.25 x 46.8 + 16.72 x 42.0 = 14,707
um\ :sup:`2`. At 54% starting utilization that is a core of 21,380 / 0.54 =
39,590 um\ :sup:`2`, or 157.3 x 251.7 um at 1.6 high to 1 wide.

The first synthesis of the full design (``make synth`` with DRAIN_DEPTH 16)
gave 69,808 instances, 12,689 of them flops, and 24,608 um\ :sup:`2` of cells
and macros (the macros at their Liberty area of 14,345 um\ :sup:`2`). That is
45% more instances than the estimate and well under the specification's ceiling
of 96,000. The line state alone holds about 7,000 flops. The floorplan is
therefore sized from the synthesis and not from the estimate:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core area
     - 24,608 / 0.54
     - 45,571 um\ :sup:`2`
   * - core
     - 1005 rows of 0.27 um, 3110 sites of 0.054 um
     - 167.94 x 271.35 um
   * - die
     - core plus a 2.16 um margin on each side
     - 172.26 x 275.67 um (1.600 to 1)

The figures are rederived whenever a synthesis moves the area by more than a
few percent.

**Columns.** From west to east the core has five columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - West region
     - 20 um
     - ``fe_*`` port registers, hash, write control
   * - West macros
     - 33.25 um
     - tag macro and the four half-0 macros, mirrored (MY) so their pins face
       the spine
   * - Spine
     - 36 um
     - tag compare and allocation beside the tag macro, byte-valid
       read-modify-write, each bank's merge muxes at its macro pins, the 512-bit
       gather for reads and drains
   * - East macros
     - 33.25 um
     - byte-valid macro and the four half-1 macros, unrotated (R0) so their
       pins face the spine
   * - East region
     - 45.4 um
     - line state, drain scheduler, tracker, clock mux, ``dr_*`` and clock pins

The east region is the widest because the line state holds over half of the
flops. Five 46.8 um macros with four 1.104 um gaps stack to 238.4 um in a
column, centred in the 271.35 um core height. Rows stop 2.16 um from the
macros' sides and 1.08 um from their tops and bottoms. A further 3 um band in
front of each macro's pins is kept free in global placement for the hold
buffers that the macro inputs are expected to need (about five per input
after the early clock tap). The density is set by routing (the gather and the
967 west pins) rather than by cell area.

**Pins.** The 967 west pins along 271.35 um are one every 0.28 um, placed on
the horizontal layers M4 and M6. The 337 east pins use the same layers, with
``ck_a``, ``ck_b`` and ``ck_core_out`` together at the middle of the edge. The
121 south pins go on M5 and M7.

**Routing.** Signals route on M1 to M7, and M8 and M9 carry only the power mesh.
The macros block M1 to M4, and M5 to M7 route over them. About 870 wires cross
the west macro column (write data and mask in, response data and mask out) on
about 3,700 M6 tracks over the 238.4 um column height.

**Power grid.** The grid has M1 and M2 rails along the cell rows, M5 straps
(also over the macros' supply pins on M4), M6 and M7 straps, and an M8 and M9
mesh. Each
layer meets the next one up at right angles, so every via stack from M9 to M1
exists, with the via cut pitches that the ASAP7 spacing rules need. The grid is
fed at the block's M9 pins, where the chip's bumps land, with one 16 um pad per
rail every 50 um each way (about 18 per rail on this die). Static drop stays
within 2.5% per rail (15.75 mV at 0.63 V) with 3 mW per macro.

**Cells.** Cells are RVT by default, LVT where a path needs it and SLVT on at
most 28% of instances. At least 90% of the flops sit behind clock gates, so the
idle slice stays at or below 15% of its full-load cell power.

DFT
---

Scan uses ASAP7's SDFH flops. The flops are stitched into 16 chains by
placement, each chain within one clock domain, and the lengths are balanced at
scan insertion. The reset synchronizer flops, the mux flops and the
selected-rate flop stay outside the chains, because they are reset
asynchronously or make the clock that the chains shift on. In SHIFT ``scan_mode`` and
``scan_en`` are high, every tree carries ``ck_shift`` and every port is timed
with 4.5 ns against it. ``scan_out`` is tied low in the RTL and connected when
the chains are stitched.

Model checking
--------------

The ordering rules above are model-checked in Murphi (``make model``), at the
smallest size at which requests collide. One model covers the messages between
the pipeline, the drain scheduler and the tracker. The other steps the lookup
pipeline cycle by cycle with its tables and only the stalls and bypasses stated
here. They check that no acknowledged byte is lost, that data and order are
kept, and that nothing deadlocks. The models are not built yet. Their findings
and what they leave out will be recorded here, and each counterexample becomes
a bench case.
