Reuss-WPQ ports and registers
=============================

This is what the ``wpq`` slice shows at its pins and through its APB registers.
The testbench and the reference model are written from it. The slice takes
posted 64-byte writes from the controller front end, acknowledges each one as
durable once it is stored, merges later writes into lines it holds, answers
front-end reads with the bytes it holds, and sends lines to the DRAM scheduler
over a credited drain port. A power-fail request stops intake and drains
everything, and from release 2.1 firmware can request the same flush of one
slice through APB.

Every ``fe_*`` and ``dr_*`` signal belongs to ``ck_core``. Outside the slice
that clock is ``ck_core_out``, and the front end, the DRAM scheduler and the
testbench all sample and drive these ports on its rising edges. A cycle in
this document is one ``ck_core`` period, and "edge *n*" is the *n*-th rising
edge of ``ck_core_out`` as the testbench counts them. A transfer happens at an
edge where valid and ready are both sampled high. Outputs are driven from
flops. The readies, valids, the acknowledgment, the urgent request,
``apb_pslverr`` and ``pf_done`` are also gated by their reset pins (see
Resets).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ck_a``
     - in
     - 1
     -
     - FAST source, 1.0 ns
   * - ``ck_b``
     - in
     - 1
     -
     - SLOW source, 1.25 ns
   * - ``ck_core_out``
     - out
     - 1
     -
     - ``ck_core`` forwarded to the front end and the DRAM scheduler
   * - ``fe_wr_valid``
     - in
     - 1
     - ck_core
     - write beat offered
   * - ``fe_wr_ready``
     - out
     - 1
     - ck_core
     - write beat can be taken
   * - ``fe_wr_last``
     - in
     - 1
     - ck_core
     - low on the first beat, high on the last beat
   * - ``fe_wr_id``
     - in
     - 8
     - ck_core
     - write tag, returned with the acknowledgment
   * - ``fe_wr_addr``
     - in
     - 32
     - ck_core
     - line address in 64-byte units
   * - ``fe_wr_data``
     - in
     - 256
     - ck_core
     - half a line, byte *i* in bits 8i+7 to 8i
   * - ``fe_wr_mask``
     - in
     - 32
     - ck_core
     - byte enables of the beat
   * - ``fe_ack_valid``
     - out
     - 1
     - ck_core
     - one write is durable (one cycle per write)
   * - ``fe_ack_id``
     - out
     - 8
     - ck_core
     - ``fe_wr_id`` of that write
   * - ``fe_rd_valid``
     - in
     - 1
     - ck_core
     - read offered
   * - ``fe_rd_ready``
     - out
     - 1
     - ck_core
     - read can be taken
   * - ``fe_rd_id``
     - in
     - 8
     - ck_core
     - read tag, returned with the response
   * - ``fe_rd_addr``
     - in
     - 32
     - ck_core
     - line address in 64-byte units
   * - ``fe_rsp_valid``
     - out
     - 1
     - ck_core
     - one read response (one cycle per read)
   * - ``fe_rsp_id``
     - out
     - 8
     - ck_core
     - ``fe_rd_id`` of that read
   * - ``fe_rsp_data``
     - out
     - 512
     - ck_core
     - the line, byte *i* in bits 8i+7 to 8i
   * - ``fe_rsp_mask``
     - out
     - 64
     - ck_core
     - bit *i* set when byte *i* is held and returned
   * - ``dr_valid``
     - out
     - 1
     - ck_core
     - drain beat
   * - ``dr_last``
     - out
     - 1
     - ck_core
     - low on the first beat, high on the last beat
   * - ``dr_urgent``
     - out
     - 1
     - ck_core
     - request for raised write priority (level, valid in every cycle)
   * - ``dr_id``
     - out
     - 5
     - ck_core
     - tracker entry of the line, 0 to DRAIN_DEPTH-1
   * - ``dr_addr``
     - out
     - 32
     - ck_core
     - line address
   * - ``dr_data``
     - out
     - 256
     - ck_core
     - half a line, as ``fe_wr_data``
   * - ``dr_mask``
     - out
     - 32
     - ck_core
     - bytes of the half that are held
   * - ``dr_done_valid``
     - in
     - 1
     - ck_core
     - the DRAM scheduler has taken over one line
   * - ``dr_done_id``
     - in
     - 5
     - ck_core
     - ``dr_id`` of that line
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ck_apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ck_apb
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ck_apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ck_apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ck_apb
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ck_apb
     - transfer refused, nothing changed
   * - ``pf_req``
     - in
     - 1
     - async
     - power-fail request, level
   * - ``pf_done``
     - out
     - 1
     - ck_apb
     - flush finished, level
   * - ``rst_core_n``
     - in
     - 1
     - async
     - queue reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB register reset, active low
   * - ``ck_apb``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``ck_shift``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, low in function
   * - ``scan_en``
     - in
     - 1
     - ck_shift
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 16
     - ck_shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ck_shift
     - chain outputs (low in RTL, the chains are stitched in the layout)

The ``fe_*`` ports are on the west edge, ``dr_*`` and the clocks on the east
edge, and the rest on the south edge. The drain depth DRAIN_DEPTH is a
parameter from 16 to 32, fixed at the first synthesis and readable in the ID
register. The arrival of ``ck_core_out`` and the latency that the neighbours
must add after it are given in the specification, section Clocks and modes.

Addresses
---------

An address on ``fe_wr_addr``, ``fe_rd_addr`` and ``dr_addr`` counts 64-byte
lines, and any 32-bit value is legal. The slice places a line by a hash of its
address (a[31:0]) into one of 64 rows, each {queue bank, set}, with four ways
per row::

    index[5:0] = a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {4'b0, a[31:30]}
    bank[1:0]  = index[1:0]
    set[3:0]   = index[5:2]

The DRAM bank of a line (bank group and bank) is a[11:7]. It only steers the
order of drains. Tests use the two fields to build set conflicts (five lines
with one index) and single-DRAM-bank queues.

Writes
------

A write is exactly two beats on the write port. The first beat has
``fe_wr_last`` low and carries bytes 0 to 31 of the line with their enables.
The last beat has ``fe_wr_last`` high and carries bytes 32 to 63.
``fe_wr_addr`` and ``fe_wr_id`` are the same on both beats. The front end may
leave any number of cycles between the two beats, and the first beat of the
next write may follow a last beat directly. A write must enable at least one
byte over its two beats. Ids are not interpreted and need not be unique.

``fe_wr_ready`` comes from a flop and never depends on ``fe_wr_valid`` in the
same cycle. The slice may drop it in any cycle, for instance when a write waits
in the pipeline, during a flush or in reset. With full-line writes offered in
every cycle and no wait, it stays high, so a line is taken every two cycles.

A write is accepted at the edge that transfers its last beat. Each accepted
write gets exactly one acknowledgment, ``fe_ack_valid`` high for one cycle with
``fe_ack_id`` equal to the write's ``fe_wr_id``. There is no ready on the
acknowledgment. Acknowledgments come in acceptance order, at most one per cycle.
An acknowledgment means that every byte of the write is stored in the slice and
will reach the DRAM scheduler, unless ``rst_core_n`` intervenes.

For example, with the slice idle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Sampled at the pins
     - Meaning
   * - 10
     - ``fe_wr_valid``, ``fe_wr_ready`` high, ``fe_wr_last`` low, id 7
     - first beat transferred
   * - 11
     - ``fe_wr_valid`` low
     - the front end pauses
   * - 12
     - ``fe_wr_valid``, ``fe_wr_ready``, ``fe_wr_last`` high, id 7
     - last beat transferred, write 7 accepted
   * - 18 at the latest
     - ``fe_ack_valid`` high, ``fe_ack_id`` 7
     - write 7 is durable

Without contention the acknowledgment is sampled at most 6 cycles after the
accepting edge (ack_cycles 6 or less). "Without contention" means that no other
read or write is in the pipeline, no drain or flush is running, the queue is
below its high watermark, the line has no drain in flight and its row has a
free way or already holds the line. This holds for a full-line miss, a partial
miss and a partial write merged into a held line. As built, a write that merges
is acknowledged at edge a+6 and any other write at edge a+5. Under contention there is no
fixed bound, but with the DRAM scheduler answering within 24 cycles every
acknowledgment comes within 2,000 cycles, which the testbench uses as its
watchdog.

Reads
-----

A read is one transfer on the read port with ``fe_rd_id`` and
``fe_rd_addr``. ``fe_rd_ready`` comes from a flop. The slice accepts at most
one read per cycle.

Each accepted read gets exactly one response, ``fe_rsp_valid`` high for one
cycle with ``fe_rsp_id``, ``fe_rsp_data`` and ``fe_rsp_mask``. Responses come
in read acceptance order, at most one per cycle, and have no ready. A mask bit
is set for each byte that the slice holds for that address, and the byte's data
is then valid. Data bytes whose mask bit is clear are not defined. A read of an
address that the slice does not hold returns a zero mask. A full line returns
all 64 mask bits set.

Without contention (nothing else in the pipeline, no drain or flush) the
response is sampled at most 8 cycles after the accepting edge (6 as built).
Under contention it comes within the same 2,000-cycle watchdog as
acknowledgments. Drains come before reads: at or above HIGH_WATERMARK a read
waits while a drain is being chosen or read out, and during a flush every read
waits until the queue is empty (see Power fail).

Ordering
--------

Reads and writes share one in-order lookup pipeline. Their order is the order
of acceptance:

* a write is placed at the edge of its last beat, and a read at the edge of its
  transfer
* a read and a write accepted at the same edge are ordered write first
* a read transferred between the two beats of a write is ordered before that
  write, and the slice lets it pass the waiting first beat.

A read returns exactly the bytes that the slice still holds for its address at
its place in that order, with their mask. For each byte this means:

* if the mask bit is set, the data equals the byte of the latest write ordered
  before the read that enabled it
* a clear mask bit is allowed for a byte that an earlier write enabled only if
  that byte has left for the DRAM scheduler, that is, a drain of the address
  carrying the byte with that value starts at ``dr_*`` no later than 8 cycles
  after the response. Bytes written after that drain was read out are held
  again and returned.

The relative timing of acknowledgments and responses is free. A read ordered
after a write returns the write's bytes even if the response comes before the
acknowledgment.

Drain port
----------

A line leaves as two beats on consecutive cycles. The first has ``dr_last``
low and carries bytes 0 to 31 with their mask, the second has ``dr_last`` high
and carries bytes 32 to 63. ``dr_id`` and ``dr_addr`` are the same on both
beats. Both beats are sent even if one half holds no byte (its ``dr_mask`` is
then zero). A full line has every ``dr_mask`` bit set. The next line may start
in the cycle after a last beat. Other ``dr_*`` outputs are not defined while
``dr_valid`` is low, except ``dr_urgent``.

The port has no ready and is credited. A line is outstanding from its first
beat until the slice samples ``dr_done_valid`` with its ``dr_id``. At most
DRAIN_DEPTH lines are outstanding, and a new line never uses the ``dr_id`` of
an outstanding one. The DRAM scheduler must take every line it is sent and
return each id exactly once, at most one per cycle, in any order, no earlier
than the edge after the line's last beat. A ``dr_done_id`` that is not
outstanding is a protocol error with no defined result. The figures below
assume that the DRAM scheduler answers within 8 to 24 cycles of a line's last
beat. Note that a line that has left the slice is held by the DRAM scheduler
inside the same power-fail domain.

Lines are drained for three reasons:

* watermark drain. A burst starts in any cycle in which occupancy is at or
  above HIGH_WATERMARK, and a queue holding HIGH_WATERMARK - 1 lines drains
  nothing. The burst chooses lines only while more than LOW_WATERMARK held
  lines are still unchosen, so once intake is idle exactly LOW_WATERMARK lines
  are held and OCCUPANCY reads LOW_WATERMARK. The next burst starts when
  occupancy reaches HIGH_WATERMARK again. With no read, drain or flush
  running, the burst's first line has its first beat sampled 8 edges after
  the accepting edge of the write that brings occupancy to HIGH_WATERMARK.
  It can come one edge later when that write was accepted 3 edges after the
  write before it, and it is 9 edges with HIGH_WATERMARK at 0 or 1.
* victim drain of exactly one line of a full row for each write that waits on
  that row for a free way, and of none when another drain of that row frees
  a way first (see Meeting points)
* flush, which drains everything (see Power fail).

Victim drains and the flush are not limited by LOW_WATERMARK. Occupancy counts
a line from its allocation until the last part of its data has been read out
for its drain.

The order in which lines drain is the slice's choice, within these rules:

* a line's drains follow its writes in order, and no address ever has two lines
  outstanding
* outside victim drains and lines of full rows, lines leave oldest first among
  the DRAM banks to within one age epoch. No line leaves while a line two or
  more epochs older is still held. An epoch spans 32 allocations, and more
  while its advance waits for an old line to leave. In a flush or watermark
  burst of lines allocated from an empty queue, with no full row and no read,
  no line leaves while a line allocated 64 or more allocations earlier is
  still held.
* while a watermark burst or a flush runs, lines of full rows are preferred,
  taking turns with the age order. A row counts as full while all four of its
  ways hold lines and none of them has been chosen for a drain.

The apb run checks the second rule with 106 lines allocated from empty after
both resets, at most two to a row, and drain_free_head with bursts of 130
lines from an empty queue that begin while the oldest line's row is in the
lookup, so that another list's head drains in its place. The reset_core
run's reset_full_rows checks that after a core reset full rows give up their
first lines in the order in which they filled. That order is the
specification's (Drain, Order) and not a rule of this document, which leaves
the order among full rows to the slice.

``dr_urgent`` is high while a flush is active, and while URGENT_ENABLE is set and
occupancy is at or above HIGH_WATERMARK. It is a flop and may lag occupancy by
up to 2 cycles. With URGENT_ENABLE clear and no flush it stays low.

The testbench checks drains against the writes in this way. For each address,
the drains seen at ``dr_*``, in order, must each carry the byte merge of a run of
consecutive writes to that address in acceptance order (later bytes win), and
the runs must cover every acknowledged write exactly once. A write is thus never
lost, duplicated or reordered.

Meeting points
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write's last beat and a read transferred at the same edge
     - The write is ordered first. The read returns the write's bytes.
   * - A write's first beat and a read at the same edge, or a read between the
       two beats
     - The read is ordered first and returns none of that write's bytes.
   * - Two writes to one line, in flight together
     - Applied in acceptance order, later bytes win. Acknowledged in order.
   * - A partial write to a held line
     - Merged into the line. The mask is the union of all writes since the
       line was allocated. The line drains once with the merged bytes.
   * - A write completes a line (mask becomes full) while the next write to the
       same line follows directly
     - The result is as if each write were applied alone in order. The line
       is full, drains with every mask bit set and the later write's bytes,
       and reads see the same. The slice samples the full flag in the cycle
       that accesses the byte-valid word, after any wait, and never in an
       earlier stage.
   * - A write to a line whose drain has started (chosen, being read out or
       outstanding)
     - The write waits until the slice samples that line's ``dr_done``, then
       takes a new slot. Its bytes go in a later drain of the address. Its
       acknowledgment, and every one after it, is delayed accordingly.
   * - A write hits a held line in the cycle in which the drain scheduler
       could choose it
     - A line with a write in progress, and any line of the row being looked
       up in that cycle, is not chosen. The write merges first and the drain
       carries its bytes.
   * - A fifth distinct line for a row that holds four
     - The write waits, and the slice drains exactly one line of that row
       without a write in progress (the oldest), whatever the watermarks and
       DRAM-bank order say. The write then takes the freed way. When a line
       of the row is already chosen for another drain, or is chosen in the
       cycle in which the write starts to wait, that drain frees the way and
       no victim is drained. Nothing is
       lost, and the acknowledgment is delayed by the wait. Six distinct lines
       for one row below the high watermark give two victim drains, of the two
       oldest, and leave four lines.
   * - A write or read to a line in the cycle after its data was read out for
       its drain
     - The line is treated as in drain. The write waits for its ``dr_done`` as
       above, and the read returns the bytes the slot still holds, which the
       read rule allows.
   * - A merge write-back and a read or drain on the same macro in one cycle
     - The merge has the macro. The read or drain waits one cycle. Only the
       latency shows.
   * - ``dr_done`` of an entry and a new line in the same cycle
     - The new line never takes the entry that is retiring in that cycle.
   * - Reads during a flush
     - Accepted and answered in order. From the synchronized ``pf_req`` until
       the flush is done, drains have priority over reads at every macro,
       whatever the occupancy, so reads do not lengthen the flush. As built,
       a read waits until the queue is empty and returns a zero mask, which
       the read rule above allows. A write accepted after such a read waits
       behind it.
   * - A flush and a write whose last beat has not arrived
     - The first beat is discarded when intake stops. The write is never
       acknowledged, stored, drained or seen by a read.
   * - A rate change during traffic
     - ``ck_core_out`` pauses and every port with it. No transfer is lost,
       duplicated or reordered. Cycle counts are unchanged.
   * - UPDATE during traffic
     - The new watermarks and enable take effect together at one ``ck_core``
       edge. Traffic is not held.

Power fail
----------

``pf_req`` is an asynchronous level. The platform raises it and holds it high
until it asserts ``rst_core_n``. It is synchronized into ``ck_core``, and from
then on the slice:

* stops intake (``fe_wr_ready`` is low no later than the 4th edge after
  ``pf_req`` rises and stays low until ``rst_core_n``, and as built it is low
  from the edge after the synchronizer output rises)
* completes every write whose last beat was transferred before that, including
  writes waiting for a free way or for a drain in flight, and acknowledges
  them
* discards a first beat whose last beat has not been transferred
* drains every line, ignoring the watermarks and giving drains priority over
  reads at every macro, with ``dr_urgent`` high
* keeps accepting reads and answers them (as built, with a zero mask once the
  queue is empty)
* raises an internal done flag once no write is in the pipeline and the queue
  and tracker are empty.

The done flag crosses into ``ck_apb`` and appears on ``pf_done`` at the 2nd or
3rd ``ck_apb`` edge after it rises, and in STATUS. It stays set until ``rst_core_n``, whatever
``pf_req`` does. ``pf_done`` is signalling and is not part of the flush bound.

A full queue of 256 lines, with the DRAM scheduler answering within 24 cycles,
is flushed within 600 cycles of ``pf_req`` rising at the pin, in either mode.
The slice raises its done flag no later than the second edge after it samples
the last ``dr_done_valid``. An assertion in the RTL checks this, because the
testbench can only see ``pf_done``.

Software flush
--------------

``pf_req`` is one platform pin that every slice of the die sees, so it can't
flush one subchannel alone. From release 2.1, firmware can start the same
flush in one slice by setting FLUSH_REQUEST (CONTROL bit 0). The bit acts as
``pf_req`` does. While it is 1 the slice flushes exactly as in section Power
fail: intake stops, every line drains with ``dr_urgent`` high, FLUSH_ACTIVE
and then PF_DONE rise in STATUS, and ``pf_done`` rises at the pin. The flush
lasts until ``rst_core_n`` whatever the bit does afterwards, and the bit must
be 0 before ``rst_core_n`` is released, or a new flush starts after the reset.

A full queue of 256 lines is flushed within 600 cycles in either mode,
counted as for ``pf_req`` but from the ``ck_apb`` edge at which the write of 1
to CONTROL completes.

PF_DONE after a software flush means that the slice is empty and that the
DRAM scheduler has returned ``dr_done_valid`` for every line, that is, it has
taken every line. The scheduler may still hold those lines, and
``rst_core_n`` resets it. A warm reset of one subchannel (retraining, a PHY
relock) therefore takes these steps, with ``pf_req`` low throughout:

1. Write 1 to CONTROL (0x018).
2. Poll STATUS (0x010) until PF_DONE (bit 5) is 1.
3. Wait until the subchannel's DRAM scheduler shows by its own status that it
   holds no write.
4. Write 0 to CONTROL.
5. Assert ``rst_core_n``, with the subchannel's front end and DRAM scheduler,
   for at least 8 ``ck_core`` cycles, and release it.

Without step 3 the lines still held by the DRAM scheduler are lost. Without
step 4 a new flush starts a few cycles after the release and stops intake
again until the next ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``pf_req`` and FLUSH_REQUEST both high, in either order
     - One flush, started by whichever is seen first. The other changes
       nothing.
   * - FLUSH_REQUEST written 0 while the flush runs or after PF_DONE
     - The flush goes on, and PF_DONE stays 1 until ``rst_core_n``.
   * - FLUSH_REQUEST written 1 after the done flag has risen
     - Nothing new. PF_DONE stays 1.
   * - ``rst_apb_n`` asserted before the second ``ck_core`` edge after the
       access edge of a write of 1 to CONTROL
     - The order is free. The flush may start or not, and if it starts it
       runs to its end. A later ``rst_apb_n`` never stops the flush.

APB registers
-------------

The APB port follows the usual setup and access phases. Every register
transfer completes with zero wait states, except while ``apb_pready`` is held
low by reset (see Resets). ``apb_pready``, ``apb_prdata`` and ``apb_pslverr``
come from flops loaded at the setup-phase edge, so a read returns the register
as of that edge and a write takes effect at the access-phase edge. Offsets
not listed and bits outside the listed fields read as zero and ignore writes,
and writes to read-only fields are ignored, all without error.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 14 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5750_60xx
     - [31:16] 0x5750, [15:8] revision 0x60, [7:0] DRAIN_DEPTH (0x10 for 16)
   * - 0x004
     - CONFIG
     - RW
     - 0x80A0_00C0
     - [8:0] HIGH_WATERMARK (192), [24:16] LOW_WATERMARK (160), [31]
       URGENT_ENABLE (1)
   * - 0x008
     - RATE
     - RW
     - 0x0000_0000
     - [0] requested rate, 0 FAST (ck_a), 1 SLOW (ck_b)
   * - 0x00C
     - UPDATE
     - WO
     - 0x0000_0000
     - [0] write 1 to load CONFIG and RATE into ``ck_core``, writing 0 does
       nothing, reads 0
   * - 0x010
     - STATUS
     - RO
     - see text
     - [0] CURRENT_RATE, [1] UPDATE_PENDING, [2] CLOCK_A_PRESENT, [3]
       CLOCK_B_PRESENT, [4] FLUSH_ACTIVE, [5] PF_DONE
   * - 0x014
     - OCCUPANCY
     - RO
     - 0x0000_0000
     - [8:0] LINES held, [21:16] IN_FLIGHT tracker entries in use
   * - 0x018
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] FLUSH_REQUEST, 1 requests a flush (section Software flush)

The revision field of ID gives the release as base layers and metal step.
0x60 is release 6.0, 0x50 release 5.0, 0x40 release 4.0, 0x30 release 3.0, 0x21 release 2.1,
and releases 1.0 to 2.0 read 0x01.
Releases up to 2.0 have no CONTROL, so a write to 0x018 has no effect there
and a read returns 0, as at any offset not listed.

CONTROL reads back the value last written to bit 0, and bits 31 to 1 read 0.
It is reset to 0 by ``rst_apb_n`` and kept through ``rst_core_n``. A write to
CONTROL is never refused, and it takes effect at its access edge like any
other write.

CONFIG and RATE hold requested values. The queue works from a copy in
``ck_core`` (the working configuration and the selected rate), which changes
only when an UPDATE is accepted. Watermarks take any value from 0 to 511.
HIGH_WATERMARK above 256 turns watermark drains off, which tests use to fill
the queue. LOW_WATERMARK should be below HIGH_WATERMARK. Otherwise a burst
takes at least one line, and while occupancy stays at or above HIGH_WATERMARK
it takes lines whenever more than LOW_WATERMARK are unchosen.

The defaults start draining at 192 lines, three quarters of the queue. The 64
free lines give 128 cycles of full-rate intake while drains get going and leave
room for rows that fill under random addresses. Stopping at 160 makes each
watermark burst at least 32 lines, two rounds of 16 credits.

Writes refused with ``apb_pslverr`` change nothing. There are two cases:

* a write of 1 to UPDATE while the presence bit of the source that RATE
  requests (CLOCK_A_PRESENT or CLOCK_B_PRESENT) is 0
* a write to CONFIG, RATE or UPDATE while UPDATE_PENDING is 1.

The presence bit does not fall at once when its source stops, so the platform
must not stop a source in the 16 ``ck_apb`` cycles before an UPDATE that
selects it, nor while that UPDATE is pending.

CURRENT_RATE is the selected rate in ``ck_core``. FLUSH_ACTIVE is 1 from the
synchronized flush request (``pf_req`` or FLUSH_REQUEST) until the done flag
rises, and PF_DONE is the ``pf_done`` pin. These come through synchronizers and lag the ``ck_core`` state
by at most 4 ``ck_apb`` cycles (3 as built). OCCUPANCY is a snapshot taken
through a handshake that runs all the time, and it was true at some ``ck_core``
edge within the 8 ``ck_apb`` cycles before the read (6 as built). Both are exact
once the slice has been idle that long. They keep running through
``rst_apb_n`` alone, so they are right in the first transfer after it. After
reset UPDATE_PENDING, FLUSH_ACTIVE and PF_DONE are 0 and CURRENT_RATE shows the
rate in use. After both resets the two presence bits are 0 until their sources
have been seen to toggle, which takes up to 8 ``ck_apb`` cycles.

A source counts as present while it has toggled within the last 8 ``ck_apb``
cycles. Its presence bit falls within 16 ``ck_apb`` cycles after the source
stops (12 as built), and rises within 16 after it starts (8 as built).

Rate change
-----------

Firmware writes RATE (and CONFIG if needed), then writes 1 to UPDATE. If the
requested source's presence bit is 1, the write completes without error and
UPDATE_PENDING is set. The slice then loads the working configuration and the
selected rate together at the 3rd ``ck_core`` edge after the UPDATE access edge
(the 4th if a synchronizer resolves late). If the rate differs, the glitch-free
mux moves ``ck_core`` to the other source. UPDATE_PENDING clears within 8
``ck_apb`` cycles of the access edge when both sources run (6 as built), and by
then CURRENT_RATE shows the new rate. An UPDATE with an unchanged rate only
loads the configuration.

During the switch the old source gives one or two more ``ck_core`` edges after
the loading edge, and then ``ck_core`` and ``ck_core_out`` stay low until the
new source's enable is on. The longest interval between rising edges is at most
10 ns (4.9 ns by analysis of the mux), and no high or low phase is shorter than
half a period of the faster source.
Afterwards ``ck_core_out`` has the period of the new source. The queue, the
pipeline and the tracker are untouched, so every transfer before the gap
continues after it. The platform must not stop the selected source outside a
reset of both domains, because ``ck_core`` would stop with it. The same holds
for a source in the 16 ``ck_apb`` cycles before an UPDATE that selects it and
while that UPDATE is pending. Its presence bit can still read 1 then, so the
UPDATE is accepted and ``ck_core`` and ``ck_core_out`` stop until both resets.

Resets
------

Both resets are asynchronous and active low. The logic behind each one leaves
reset synchronously on its own clock. ``fe_wr_ready`` and ``fe_rd_ready`` go low
as soon as ``rst_core_n`` asserts, and ``apb_pready`` as soon as ``rst_apb_n``
asserts, before the next clock edge, so no transfer is accepted at the edge that
applies a reset. Each stays low until the logic behind it has left reset.
``rst_core_n`` must be held for at least 8 ``ck_core`` cycles and ``rst_apb_n``
for at least 2 ``ck_apb`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n`` alone
     - Queue, line state, tracker, pipeline, flush state and done flag. Writes
       not yet acknowledged and reads not yet answered are dropped.
       ``fe_wr_ready``, ``fe_rd_ready``, ``fe_ack_valid``, ``fe_rsp_valid``,
       ``dr_valid`` and ``dr_urgent`` are low from the assertion, without a
       clock edge, until the core's reset synchronizer releases.
       ``dr_done_valid`` is ignored.
       ``pf_done`` falls within 4 ``ck_apb`` cycles, unless FLUSH_REQUEST
       is 1 at the release and the new flush has ended by then. A flush,
       software or power-fail, ends here.
     - Selected rate and working configuration. ``ck_core_out`` keeps running.
       APB registers, CONTROL included. An update that is pending completes
       after the reset. If FLUSH_REQUEST is still 1 at the release, a new
       flush starts after it.
   * - ``rst_apb_n`` alone
     - CONFIG, RATE, CONTROL, UPDATE_PENDING and the APB transfer in
       progress. The APB requester must be reset with ``rst_apb_n``, because
       a transfer held across it is never completed. The software flush
       request is removed at the assertion, without a ``ck_apb`` edge, and
       CONTROL reads 0 after the release.
       ``apb_pready``, ``apb_pslverr`` and ``pf_done`` are low from the
       assertion until the APB domain's reset synchronizer releases, and
       ``pf_done`` shows the done flag again within 4 ``ck_apb`` cycles after
       it.
     - Everything in ``ck_core``, including the selected rate and the working
       configuration. Queue traffic goes on with nothing lost or delayed. A
       flush already started goes on until ``rst_core_n``. An
       update already in flight either completes with the values written before
       the reset or is dropped, and is never applied in part. The reset never
       starts an update or a flush.
   * - Both together (asserted at the same time, in any order)
     - All of the above, with every gated output low while ``ck_core``
       is stopped. The selected rate returns to FAST and both mux
       enables clear at once, without any clock edge, and ``ck_core_out`` stops
       low. The working configuration is loaded with the CONFIG reset values
       on the first ``ck_core`` edges after the restart, before the queue
       leaves reset. The resets start no flush, in either order of release
       and whether or not ``ck_apb`` runs.
     - Nothing.

After both resets each mux enable is released synchronously on its own source
clock. Once either reset deasserts, ``ck_core_out`` starts on ``ck_a`` within 8
``ck_a`` cycles (about 4 as built), whether or not ``ck_b`` runs. This also holds
at power-up.

``rst_core_n`` also resets the subchannel's front end and DRAM scheduler, and the
platform flushes before asserting it (with ``pf_req``, or for one subchannel
by the steps of section Software flush), so no write, line or credit is
outstanding across it. After it the queue is empty, all DRAIN_DEPTH entries
are free and reads return a zero mask.

The first access after a reset is handled normally. A write or read offered in
the first cycle after ``rst_core_n`` deasserts is transferred at the first edge
where its ready is high, which is at most 6 cycles after deassertion, and is
then acknowledged or answered as usual. As built, both readies are high from
the first edge after the core's reset synchronizer releases. An APB transfer started in the first
``ck_apb`` cycle after ``rst_apb_n`` deasserts sees wait states until
``apb_pready`` rises, at most 3 ``ck_apb`` cycles after deassertion, and then
completes with its normal result.

Bounds and figures
------------------

The results are those of the bench in the sign-off of release 5.0, run 044,
in which every run passes.

.. list-table::
   :header-rows: 1
   :widths: 20 14 42 8 16

   * - Figure or bound
     - Run
     - How it is measured
     - Limit
     - Result
   * - ``intake_cycles_per_line``
     - workload
     - (A(k+N) - A(k)) / N, where A(n) is the accepting edge of the *n*-th
       write, write *k* is the first accepted at or after the first
       ``dr_valid`` (the queue first reaching its high watermark) and N is at
       least 1,000
     - 2.0
     - 2.00
   * - ``drain_cycles_per_line``
     - workload, drain streams
     - (D(j+N) - D(j)) / N, where D(n) is the edge of the first beat of the
       *n*-th drained line, line *j* is the first drained line and N is at least
       1,000
     - 2.0
     - 2.00, and 2.0000 in each drain stream
   * - ``ack_cycles``
     - latency
     - largest number of edges from a write's accepting edge to the edge at
       which its ``fe_ack_valid`` is sampled, over writes without contention
       (full-line miss, partial miss, merge, in both halves)
     - 6
     - 6
   * - ``flush_cycles``
     - flush_fast, flush_slow, power_fail
     - rising edges from ``pf_req`` rising at the pin up to and including the
       edge at which the last ``dr_done_valid`` is sampled, plus 2 for the
       retire and the done flag. The queue holds 256 lines and the DRAM
       scheduler model answers in 24 cycles.
     - 600
     - 546, 546, 547
   * - ``soft_flush_cycles``
     - soft_flush_fast, soft_flush_slow, soft_flush_reads
     - as ``flush_cycles``, counted from the ``ck_apb`` edge at which the write
       of 1 to CONTROL completes
     - 600
     - 546, 546, 547
   * - response latency
     - latency
     - edges from a read's transfer to its response, without contention
     - 8
     - pass
   * - liveness
     - every run
     - cycles from acceptance to acknowledgment or response
     - 2,000
     - pass

The limits on the two rates apply to the ratio itself, not to the figure
rounded to two decimals. The workload run offers one sequential stream of
full-line writes with ``fe_wr_valid`` high in every cycle and the DRAM
scheduler model answering in 8 to 24 cycles. Rates are printed with two
decimals and cycle counts as integers, for example ``FIGURE
intake_cycles_per_line 2.00``.

The drain streams offer the same kind of stream from a fixed start address,
with CONFIG at its reset value and the DRAM scheduler model answering exactly
24 cycles after each last beat: drain_stream from 0x06a6a827,
drain_stream_stall from 0x6a7f1d27, drain_stream_fold from 0xc17fffba, and
drain_stream_deep from 0xea863b74 at DRAIN_DEPTH 32. Each measures the drain
over 1,200 lines from the first drained one, and every drain of the burst
must start 2 cycles after the one before it. Two more streams mix the order
of the lines, each line written once: drain_backstep sends every third write
6 lines back (also as drain_backstep_late from 0x324f3e81 with the model at
24 cycles) and drain_interleave every third write to a second stream, and
there too every drain of the burst starts 2 cycles after the one before.
Four streams rewrite held lines, every pool-th write going to the line
written stride writes before it, with the model at 24 cycles and DRAIN_DEPTH
16: drain_rewrite from 0xfae216dc (stride 4, pool 29, 900 writes,
HIGH_WATERMARK 192 and LOW_WATERMARK 64), drain_rewrite_bursts from
0x03ba3cf5 (stride 5, pool 6, 1,200 writes, CONFIG at its reset value),
drain_rewrite_victims from 0x97a1b364 (stride 2, pool 3, 900 writes, 192 and
64), and drain_rewrite_rows from 0x3ea18773 (stride 6, pool 6, 900 writes,
192 and 128), whose lines run up from the start address but leave out every
line of rows 53 to 63. There too every drain of a watermark burst starts 2
cycles after the one before. Gaps between bursts and between victim drains below HIGH_WATERMARK
are not lost slots. Other streams can still leave a readout slot empty in
the one case that the specification lists (Known weaknesses), which the
rates above do not see.

Intake does not always keep 2.0 cycles per line. Where the hash puts five
lines of a sequential stream into one row as the queue first fills, the
fifth line meets a full row at the 192-line watermark and intake stalls once
for 2 cycles. A sweep outside the repository found the stall for 1 of 300
start addresses with the RTL of releases 5.0 and 6.0 (0x51b947b9, 2.0020
cycles per line), once at the first fill, while the drain keeps 2.0000. With the RTL of
releases 3.0 and 4.0 it found 3, drain_stream_fold among them (write 199,
2.0017 cycles per line). The workload stream and the bench's drain streams
meet no such point since release 5.0. The specification, section Drain,
gives the cause.
