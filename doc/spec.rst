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
macros and 51,244 cells in the synthesis of the RTL at 7c402df (``make
synth``, run 018), which is its planned size (Floorplan, Size). Release 3.0's
RTL gives 51,814 (run 037), release 4.0's 55,633 (run 039), release 5.0's
55,393 (run 043) and release 6.0's 61,558 (run 046).

The ports, protocols and registers are specified cycle by cycle in the
interface specification, and the floorplan as placed in the floorplan notes.
The RTL in rtl/ is release 6.0. It has release 2.1's function, which adds a
software flush request to the slice (section Software flush), with four
mends. ``pf_done`` is also held low by the APB domain's synchronized reset
(section Resets, release 3.0). Every line that the drain pick may take next is
checked a cycle ahead against the lookup pipeline, so that a pick that would
be refused is replaced where another line within reach can go (section Drain,
release 4.0 after a first form in release 3.0). A victim request no longer
makes a second victim pick in the cycle in which its victim commits (section
Drain, release 4.0). A watermark burst registers its first pick at the
allocation edge that brings occupancy to HIGH_WATERMARK, because the drain
clock now also runs in the allocation's own cycle, and a pick register left
from an earlier burst hands over to its next line (section Drain, release
5.0). A victim is picked only while its row is still full and none of its
lines commits, so a victim whose write takes a way freed by another drain is
no longer picked and refused or drained on top, and a row that fills as a
full-row pick commits waits its turn (section Drain, release 5.0). Where no
head or next line can stand in for a pick that would be refused, a search
over all slots offers a line of the age window (section Drain, Stand-ins,
release 6.0). Release 6.0 is a new layout, with new base layers and every
mask made again. The integration notes keep the history of the releases.

Each measured figure below names the run that made it. Figures that rest on
the typical-only SRAM views are marked as estimates.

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
earlier: the tag row is read in the cycle before the compare, and the compare
is in W1. This keeps every rule below and lets a write that hits a line of a
full row go on without a wait.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - W0
     - port registers, a three-entry write buffer whose head is the W1 stage and
       a two-entry read buffer. The tag row of a first beat is read while it is
       at or behind the head of the write buffer, and that of a read at the head
       of the read buffer, one cycle before the compare.
   * - W1
     - tag compare with the line state (hit, way, free way, draining way),
       same-line check against every drain in flight, and every wait
   * - W2
     - line state written from the registered W1 results
   * - W3
     - line-store write of the beat, byte-valid write and tag allocation write
       (three cycles after the lookup), or for a partial beat on a held line the
       read of that half. The last beat of a write to a held partial line also
       reads its byte-valid word here.
   * - W4
     - merge of the read data by the new mask and write-back in the same cycle,
       for the line-store half and for the byte-valid word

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
word of a held partial line is read by the last beat at W3 and written by it at
W4, in the same one-cycle read-modify-write as the line store, so the two beats
never contend for it. The full flag is sampled at W3 of the last beat, in the
cycle of that read. A read does its tag read in the cycle after it is accepted, and
its response is sampled 6 edges after acceptance. The latency run measures
``ack_cycles`` 6 on RTL d6499d1.

Hazards
-------

The pipeline reads line state at W1 and writes it at W2 to W4, and drains
change it independently. These rules close every case we know of.

1. **Allocations in one row.** A later lookup reads the tag row before an
   earlier allocation is written. Every pending allocation of the row is
   bypassed into the later compare, into the row data that the later
   allocation writes back, and out of its free-way choice. A request that
   waits in W1 (a first beat waiting for its last beat, a victim or a drain)
   keeps accumulating the bypass into its registered row, because a single
   bypass at its first compare would miss an allocation written while it
   waits. The bypass is decided a cycle ahead from registers, and an RTL
   assertion checks it against the direct form in every bench run.
2. **Write to a line in drain.** If the same-line check matches a tracker
   entry, or the compare finds the way draining, the write waits in W1 until
   that entry retires, and then proceeds as a miss. A slot with a write pending
   (from its compare to its last store) is never chosen for drain, nor is a
   line of the row of a first beat that may go on from W1 in this cycle or of
   the first beat in W2. A first beat bars its row in this way only while its
   last beat is in W0, no read is ordered ahead of it and it waits for
   nothing. A beat that waits for a victim, a drain or its last beat leaves
   its row to the drains, or its own victim would never be chosen. The drain
   pick checks every line that it may take next against these a cycle ahead
   (see Drain, Stand-ins).
3. **Full row.** A miss with no free way waits in W1 and asks for a victim
   drain of its row's oldest line without a write pending, whatever the
   watermarks and DRAM-bank order say. Exactly one victim is drained per
   waiting write, and the wait lasts until the victim has been read out,
   unless another drain frees a way of the row first. The write then takes
   that way, and no victim is picked while a line of the row commits or once
   the row is no longer full. While
   a watermark drain or a flush runs, the scheduler also prefers lines of full
   rows (see Drain), so fewer writes meet a full row at all.
4. **Merge loop.** The loop from a macro's read data through byte selection to
   the same macro's write port is one cycle and is not pipelined, because the
   next write to that half must see the merged data. The W4 write-back owns its
   macro and byte-valid word in that cycle, and a read or drain that falls on it
   waits one cycle. An RTL assertion checks in every bench run that no
   line-store macro sees two accesses in one cycle.
5. **Full flag.** A line can become full at W4 while the next write to it is
   already past W1. The full flag is therefore sampled in the cycle that reads
   the byte-valid word (W3 of the last beat, or of a read), after any wait, and
   never from an earlier stage.
6. **Split write.** A first beat goes on from W1 only when its last beat is in
   W0. A read accepted between the two beats passes the waiting beat, which
   then reads its tag row again (one cycle). When a flush stops intake, a lone
   first beat is discarded. Nothing of it has been stored, so no slot is left
   with a write pending.
7. **Freed slot.** A drained slot is freed at the edge where the last part of
   its readout lands in the drain buffer, and its tracker entry takes the
   address one edge later. In that one cycle the lookup still sees the freed
   way as a line in drain, so a write to that line waits exactly as in item 2,
   and a read of it returns the bytes the slot still holds. The slot may be
   allocated to another line in the same cycle. The same-line check and the
   compare must stay in one cycle, because a line is always seen either in
   drain or in the tracker only at that cycle.
8. **Reads.** A read of a slot being merged comes after the merge in the
   pipeline and gets the merged data. A read takes the full flag and the
   valid bit of its way at W3, when it accesses the macros. If a drain has
   freed the slot since the compare, the read returns a zero mask for it,
   which is right because the bytes are in the tracker's line. A read of a line that has left for the
   DRAM scheduler returns only the bytes still held, with their mask. The DRAM
   scheduler keeps a later read of that address behind its write.
9. **Drains before reads.** At or above the high watermark, a read waits at the
   head of its buffer while a drain is being chosen or read out. From the
   synchronized ``pf_req`` until the flush is done, reads wait at the head of
   their buffer until the queue is empty and are then answered with a zero
   mask. A read ordered before a write holds that write behind it until then.
   Below the high watermark reads go before drain readouts. W3 intake stores,
   the tag allocation write and W4 write-backs never wait, and a drain's tag
   read for a partial line goes before a W0 lookup.

Drain
-----

Draining is started by the watermarks, by a write waiting on a full row, or by
a flush. Occupancy counts a line from the W2 edge of its first beat until its
slot is freed (hazard 7).

**Watermarks.** A watermark burst starts in any cycle in which occupancy is at
or above HIGH_WATERMARK (default 192). Its first pick is registered in the cycle
of the allocation that brings occupancy to the watermark, so a queue holding
one line less drains nothing. With HIGH_WATERMARK at 0 or 1 no list holds a
line in that cycle, so the first pick is the new line itself one edge later,
and it is refused once while its write is pending. The burst chooses lines only while more than
LOW_WATERMARK (default 160) held lines are still unchosen, counting a line that
is chosen but not yet read out as gone. With intake idle exactly LOW_WATERMARK
lines therefore remain, and the next burst starts when occupancy reaches
HIGH_WATERMARK again. With LOW_WATERMARK at or above HIGH_WATERMARK a burst
takes at least one line, and while occupancy stays at or above HIGH_WATERMARK
it takes lines whenever more than LOW_WATERMARK are unchosen. Victim drains and
the flush are not limited by this count.
``dr_urgent`` is a flop loaded with (flush, or URGENT_ENABLE and occupancy at
or above HIGH_WATERMARK).

**Order.** The scheduler picks one line a cycle at most, in this order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Pick
   * - 1
     - the victim for a write waiting in W1 on a full row, while the row is
       still full (four lines and none chosen) and none of its lines commits
       in that cycle: the row's oldest line without a write pending, by a
       per-row age order. While the request stands on a row that is not
       full, no full-row pick is made either.
   * - 2
     - while a watermark burst or a flush runs, a line of a full row, rows
       taken in the order in which an allocation filled them and then any other
       full row. A full-row pick is not taken right after a committed full-row
       pick, so full rows and the age order of priority 3 take turns, also
       when a row fills in the cycle in which a full-row pick commits. The
       first pick of a burst that an allocation starts comes before draining
       is on, so it is never a full-row pick.
   * - 3
     - the oldest line among the DRAM banks

Each DRAM bank keeps its lines in age order as a list linked through the line
state (per-bank scheduling with read and write priority adjusted to the queue,
the SPARC processor evolution article, section 12.2.3). Age is kept as a 3-bit
epoch per line. The epoch advances after 32 allocations, but only into an
epoch that no held line carries, so the epochs of held lines never alias. An
epoch therefore spans 32 allocations, or more while its advance waits for an
old line to leave (old lines stay held behind victim drains, full-row picks
and watermark stops). Priority 3 ranks the heads of the 32 lists by epoch. A
DRAM bank that already has a line in flight only loses ties, and remaining
ties go to the lowest DRAM bank number. Such a bank is never skipped, because
a sequential stream puts long runs into one DRAM bank, and a flush ignores the
rule. While no list is chosen the pick loads slot 0, because the list heads
and epochs have no reset.

Every line also keeps the epoch of its successor in the list (3 flops per
slot, 768 in all). It is written with the next link, as the current epoch on
an append and as the unlinked line's own successor epoch on an unlink from
inside a list. A head's epoch is therefore exact from the edge after the
previous head commits. The ranking is made twice in every cycle, once as the
lists stand and once as they will stand if the pending pick commits (its list
then ranked by the successor epoch, or dropped if it held one line), and the
commit selects between the two at the edge. An empty list is registered with
the lowest rank, so that in the cycle after it gets a line it is not ranked
by the epoch of its previous line. The ranking registers run on the gated
drain clock, which also runs in the cycle of each allocation, so that the
burst that an allocation starts registers its first pick at that edge, and
in the cycle after it, when the lists change, so the ranking always follows
the lists. Release 4.0 ran it only in the cycle after, and with no drain
traffic to keep it running the first pick came one edge late.

**Stand-ins.** A pick is registered a cycle before its commit, and a pick
that is refused at the commit leaves that cycle's readout slot without a
line. So every line that the pick may take for the next cycle is checked a
cycle ahead against what the lookup holds now. A line is busy when its row is
that of the first beat that can enter W1 or of the first beat in W1 (which
may go on to W2, also while it waits for a victim, since its compare can find
a way freed), when it is the line of a write in W2 or W3 (pending in the next
cycle), or when it is the tail of the DRAM-bank list that the beat in W1
would append to (hazard 2 and the list rule above). The next pick is then, in
this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Next pick
   * - a victim or a full row is due (priorities 1 and 2)
     - that row's line, unless a full row is busy, when it keeps its turn
   * - the pick is the chosen head and neither commits nor is busy
     - the same line
   * - the pick is another line (a stand-in or a full-row line), the chosen
       head is busy and the pick neither commits nor is busy
     - the same line
   * - the chosen head is not busy and is not the leaving pick
     - the chosen head
   * - the pick leaves (commits or is busy) and its next line is not busy
       and within one epoch of the oldest head
     - that next line
   * - a list head within one epoch of the oldest head is not busy
     - the first such head in bank order, heads of the chosen rank first
   * - a line of the search (below) is not busy
     - that line, the lowest slot first
   * - none of these
     - as before the check: the leaving head's next line within one epoch,
       else another list's head of the same rank, else the chosen head

While no pick is pending, the pick register still loads at every edge of the
drain clock. When its line is listed and busy, the line after it is taken as
for a leaving pick, within one epoch of the oldest head, also at a burst
start or when a burst resumes. The oldest head's epoch is registered beside the ranking
(the epoch count at the ranking edge less the best rank's age). A head that is its list's last
line never loads its next link, which is never written and has no reset. A
victim request stays up for a few cycles after its victim commits, and from
the cycle of that commit on its row is offered only as a full row.

For example, in the bench's drain_stream (from 0x06a6a827) line 0x06a6a946
is the last allocation of its epoch, the oldest line and the head of DRAM
bank 18's list while a write to its row 38 is in the lookup. It gives way to
0x06a6a947, the first line of the next epoch, which drains in its slot.

The search reaches the lines that no link of the pick leads to, such as the
line after a busy next line or the next line of a busy head that is not the
pick. In every cycle the line state forms the set of lines that are valid,
neither draining nor pending, neither the pick (which may commit in that
cycle) nor the line that W2 marks (pending from the next edge), and whose
epoch is the oldest head's or the one after it, and finds its lowest and
highest slot (two stages of 16 slots). Both are registered on the drain
clock and offered in the next cycle after the free head. Each is checked as
a head is, and must differ from the pick loaded at the same edge. The oldest
head's epoch that the window uses is itself registered at the edge before,
so the search can be a few cycles old when a line of it commits, longer
while the drain clock stops. That is safe because the oldest held epoch
never grows older and a line of the search is still held when it commits,
so it stays within one epoch of the oldest held line, and because a line
can leave and be allocated again only across a drain clock edge, which
loads the search anew. The search costs about 6,200 cells at synthesis
(61,558 against release 5.0's 55,393, run 046).

What the check still cannot reach is a line of the window when both found
lines are unusable in the pick cycle, one being the pick that was loaded
with them and the other busy, and the line after the oldest head when that
head commits, is the only free line of its epoch and the next, and its next
line is two epochs younger. The order allows these lines, but the pick is
then loaded with a busy or committing line and refused if the readout has
room (Known weaknesses).

**Age rule.** Outside victim drains and full-row picks, no line leaves while
a line two or more epochs older is held. A stand-in can leave ahead of an
older line of its own epoch or of the epoch before, and since an epoch can
span more than 32 allocations, such lines can be 64 or more allocations
apart in mixed traffic. In a flush or watermark burst of lines allocated from
an empty queue, with no full row and no read, every epoch spans 32
allocations, so no line leaves while a line allocated 64 or more allocations
earlier is held. The apb run checks the rule in epochs on a flush of lines
allocated from an empty queue, together with the rule that each full row
gives up a line within the first 2 x rows + 8 drains. The random run checks
the 64-allocation bound on watermark bursts from an empty queue (Testbench).

**Credit loop and DRAIN_DEPTH.** In the RTL a line committed at edge *t* has
its first beat sampled at the pin at *t*\ +5 and its last at *t*\ +6 (readout,
buffer and port register). The DRAM scheduler answers within 24 cycles of the
last beat, by *t*\ +30, and retiring the entry takes 2 cycles, so the entry can
carry a new line from about *t*\ +32. One line every 2 cycles thus needs 32 / 2
= 16 entries in flight, and DRAIN_DEPTH is at least 16. With 16 the loop closes
exactly at the DRAM scheduler's worst answer time, with no cycle to spare. The
rule was to take the value from 16 to 32 that comes nearest the planned size.
The synthesis of the RTL of 2fc7e35 (``make synth DRAIN_DEPTH=<n>`` at 4e70726)
gave:

.. list-table::
   :header-rows: 1

   * - DRAIN_DEPTH
     - Cells
   * - 16
     - 49,384
   * - 20
     - 50,246
   * - 24
     - 51,635
   * - 32
     - 52,229

16 comes nearest the 48,000 of the estimate (2.9% above it) and is also the
lowest value that closes the loop, so DRAIN_DEPTH stays at 16. The successor
epochs add 768 flops, and the synthesis of the RTL at d6499d1, which has them,
gives 51,619 cells (7.5% above the estimate) at the same depth. The bench
confirms the loop on RTL 5723a71 and 2903cf6. ``drain_cycles_per_line`` is
2.00 in the workload run, with the DRAM scheduler model answering in 8 to 24
cycles, and every drain stream (drain_stream, drain_stream_stall,
drain_stream_fold, and drain_stream_deep at DRAIN_DEPTH 32), with the model
answering exactly 24 cycles after each last beat, drains at 2.0000 cycles per
line with no gap over 2 cycles.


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

The 48 cycles of margin are left for macro conflicts during the flush, and
reads take none of them (hazard 9). The bench on RTL d6499d1 measured 546
cycles in flush_fast and flush_slow (256 lines in one DRAM bank) and 547 in
power_fail (a full queue with a read in every cycle). ``pf_done`` then crosses
into ``ck_apb``, which is signalling and outside the bound.

**Known limit.** The XOR fold can put five lines of a sequential stream into
one row within a span of about 196 addresses. Where this happens as the queue
first fills, about 194 lines are held at the 192 watermark (192 unchosen and
two in readout), so the fifth line finds its row full and waits 2 cycles for
its victim. In the bench's drain_stream_fold (from 0xc17fffba) lines 3, 66,
73, 136 and 199 of the stream fall in row 33. With the RTL of releases 3.0
and 4.0 write 199 (0xc1800081) stalls intake once for 2 cycles, which gives
2.0017 cycles per line over 1,200 lines while the drain keeps 2.0000. Release
5.0's burst starts one edge earlier, line 3 leaves in time, and the stream
runs at 2.0000 in and out. A sweep outside the repository (300 start
addresses, DRAIN_DEPTH 16 and 32, DRAM latency 8, 16, 24 and random, FAST and
SLOW) found 3 start addresses that stall intake once for 2 cycles in this way
with the RTL of releases 3.0 and 4.0, and 1 (0x51b947b9, 2.0020 in every
setting) with release 5.0's, each at the first fill, and no stream that loses
a drain slot. The stall would go away only if a burst started before
occupancy reaches HIGH_WATERMARK, which the watermark rule does not allow.
The sweep's harness is not part of the repository.


Rate change
-----------

The selected rate and the working configuration (watermarks, urgent enable) are
held in ``ck_core`` and loaded from the APB registers only by an accepted
UPDATE. A request crosses from ``ck_apb`` by a four-phase handshake with its data
held steady, and the glitch-free mux switches without touching the queue.
``ck_core`` pauses for a few cycles of each source, and ``ck_core_out`` with it,
so the neighbours switch in the same cycle as the slice. A presence check in
``ck_apb`` watches each source, and an UPDATE is refused with ``apb_pslverr``
while the requested source's presence bit is 0. The bit lags a stop, so the
platform keeps a source running around an UPDATE that selects it (ports and
registers, Rate change). Either reset alone leaves the rate and the
working configuration as they are. When both resets are asserted the selected
rate returns to FAST asynchronously and both mux enables clear. Each enable is
released synchronously on its own source clock, so ``ck_core`` starts on
``ck_a`` even if ``ck_b`` has stopped. The selected rate loads again only
once the core's synchronizer of the overlap of both resets has released
(section Resets). The request synchronizer resets on a clock edge and has had
none while the resets stopped ``ck_core``, so without this hold the slice
could leave a power-up in SLOW.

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
uncertainty at FF, so hold buffers on macro inputs are expected.

The tree has now been built and routed on the placement of the netlist of
0975d1a (runs 004 to 006). The builder starts at the mux output, with LVT
buffers, the eight regional root gates within about 50 um of the core centre
and three buffer levels under each root gate instead of two. The trunk takes
more than planned and the mux and the tree under the root gates less:

.. list-table::
   :header-rows: 1

   * - Figure at SS (FAST)
     - Plan
     - Run 004 (estimated wires)
     - Run 006 (routed, extracted)
     - Limit
   * - insertion, latest register
     - 350 ps
     - 330 ps
     - 327 ps
     - 350 ps
   * - skew over all sinks
     -
     - 70.2 ps
     - 69.3 ps
     - 80 ps
   * - macros ahead of the registers' mean
     - 40 ps
     - 42.7 ps
     - 32 ps
     -

Run 006 has a skew of 55.1 ps at FF and 59.8 ps at TT. The macro lead was cut
to about 30 ps in run 006 on purpose, because the register spread grew from 35
to 46 ps with routing and a 40 ps lead left only 3 ps under the skew limit. The
repair after the tree added 4,254 hold buffers (run 004), most of them the
60 ps that each front-end and drain input needs. The SRAM figures rest on the
typical-only views. The sign-off clocks check of the routed layout has not
finished (runs 005 and 006).

**ck_core_out.** The forwarded clock is taken at the mux output and driven to
the east pin through five buffers and the RTL's own driver, beside ``ck_a``
and ``ck_b``. The neighbours clock their registers from it through a tree of
their own, which they balance to the slice's port registers. The port
registers sit in the upper part of the register window (300 to 350 ps at SS),
so the neighbours' registers must land in the same window. The neighbours'
figures below carry their own on-chip variation, so the slice's pin is judged
by its spread with OCV, from the earliest to the latest arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``ck_core_out`` at its pin, with OCV
     - Neighbours' tree after it
     - Neighbours' registers
     - Slice port registers
   * - SS
     - 145 to 175 ps
     - 155 to 175 ps
     - 300 to 350 ps
     - 300 to 350 ps
   * - TT
     - 108 to 135 ps
     - 116 to 145 ps
     - 224 to 280 ps
     - 224 to 280 ps
   * - FF
     - 80 to 107 ps
     - 85 to 106 ps
     - 165 to 213 ps
     - 165 to 213 ps

All figures are from the ``ck_a`` or ``ck_b`` pin, and each column follows
from the two after it (the pin's window is the registers' window less the
tree's). SS is the anchor, where setup binds. The first edition of this table
had TT and FF rows of 110 to 135 and 80 to 100 ps at the pin, scaled from SS
by about 0.77 and 0.56. This library's trees scale by 0.75 at TT and 0.61 at
FF (the slice's own register tree in run 015: 243.7 and 198.1 ps mean against
326.0 at SS), so those rows asked the forwarded path for a corner scaling
that no path of these cells has. A path that ends below 175 ps at SS with its
spread starts below 110 ps at TT, and the buffer mixes timed on run 015's
routed layout missed all three old windows together by 0.5 ps at best
(run 016). The slice's own port registers at TT already reached 224 ps, under
the old 230.

The TT and FF rows are therefore derived again, so that they hold both the
neighbours' old figures and the SS row scaled as the library scales. Each row
of the neighbours' registers is the union of the two (TT: 230 to 280 and 224
to 262; FF: 165 to 205 and 182 to 213), and so is each row of their tree (TT:
120 to 145 and 116 to 131; FF: 85 to 105 and 94 to 106). This widens the
window at the pin only where the port timing takes the same widening. The
constraints time every port against the neighbours' registers' row of its
corner (``ck_neighbour``, in the clock constraints), so with the new rows a
neighbour that captures as late as 213 ps at FF or launches as early as 224
ps at TT is timed, and the layout's hold repair and sign-off meet it
(Design review, L2).

On the layout of run 017 the clock report put ``ck_core_out`` at 147.8 to
171.6 ps at SS, 108.6 to 125.8 ps at TT and 86.9 to 100.4 ps at FF, over FAST
and SLOW, and on the signed-off layout of run 018 at 148.4 to 172.0 ps, 109.0
to 126.1 ps and 87.3 to 100.6 ps, inside every row. The closest edge is TT's,
1.0 ps above 108 ps in run 018.

The constraints time ``fe_*`` and ``dr_*`` against a virtual clock,
``ck_neighbour``, whose latency from the source pin is the neighbours'
registers' row of each corner, and keep the port delays of the requirements. In FAST at SS a front-end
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
the flops behind them use the synchronizer output as a synchronous reset. The
exceptions are the selected-rate flop and the two mux enables, which the two
reset pins together reset asynchronously, because ``ck_core`` may have no edges
at that time. The working configuration returns to the CONFIG reset values
through a synchronizer of the overlap of both resets in ``ck_core``, on the
first edges after ``ck_core`` restarts and before the queue leaves reset.

In scan mode each reset synchronizer hands its pin straight through, so that
the tester controls the resets. That bypass is an AO22 and an inverter from the
library, instantiated in the synchronizer's wrapper. Built from the plain RTL
mux, synthesis gave it a redundant term of the raw pin that a case value on
``scan_mode`` does not remove, and the crossing check of the routed netlist then
saw ``rst_core_n`` and ``rst_apb_n`` reach every flop of their domains.

Because ``ck_core`` stops while both resets are low, the core's flops cannot
take their synchronous reset until it restarts. Every ready, valid,
acknowledgment and request output is therefore ANDed with its raw reset pin
and with the synchronizer output (``fe_wr_ready``, ``fe_rd_ready``,
``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid`` and ``dr_urgent`` with
``rst_core_n`` and the core's synchronized reset, and ``apb_pready``,
``apb_pslverr`` and ``pf_done`` with ``rst_apb_n`` and the APB domain's).
Each falls as soon as its reset asserts and rises only after the logic behind
it has left reset, even when its clock was stopped during the reset. Without
the gate an acknowledgment could stay high through a reset of both domains,
and a front end could retire a write that was never stored (Design review,
L1). In the same way ``pf_done`` stays low until the APB domain's
synchronizer releases, also when ``ck_apb`` is stopped, so it never shows a
done flag that a reset has ended. ``dr_last`` only qualifies ``dr_valid`` and
is held low by the core's synchronized reset alone. The four-state check (the
checks' section Four-state reset) asserts each reset alone and both together
in mid-traffic, with two power-ups in which ``ck_apb`` starts only after a
reset is released (apb_late and apb_stopped). It finds no control output
unknown from the first assertion on. The ready flops of the write and read
ports are high from the first edge after the core's synchronized reset
releases. The ports and registers document gives what each reset alone and
both together do at the ports.

Ports
-----

The port list, protocols and register map are in the ports and registers document. Every data port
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

**Size.** The planned size is the synthesis of the RTL at DRAIN_DEPTH 16,
which is the smallest depth that closes the credit loop (Credit loop and
DRAIN_DEPTH): 51,244 cells and the ten macros in the synthesis of the signed-off
run 018 (RTL 7c402df), 6.8% above the requirements' first estimate of 48,000
instances. Nothing is padded to reach a size or cut to meet one. The plan
started from that estimate. At an average of 0.139 um\ :sup:`2` per instance
the cells would take 6,670 um\ :sup:`2`, and the macros 9 x 33.25 x 46.8 +
16.72 x 42.0 = 14,707 um\ :sup:`2`. At 54% starting utilization that is a
core of 21,380 / 0.54 = 39,590 um\ :sup:`2`, or 157.3 x 251.7 um at 1.6 high
to 1 wide.

The layout adds cells that synthesis does not place. ``make cell-kinds``
counts every instance of the routed DEF into exactly one kind, and fails
otherwise. On the signed-off layout of release 2.0 (run 030) the 51,202
cells of its synthesis (macros included) become 61,046 standard cells and the
ten macros. The layout drops 792 cells of synthesis (buffers that scan
stitching and repair removed, and gates that repair rebuilt) and adds these:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um\ :sup:`2`)
   * - logic and flops of synthesis, as synthesized
     - 28,632
     - 3,064.5
   * - logic of synthesis, resized by repair (drive or threshold)
     - 6,025
     - 624.3
   * - flops of synthesis made scan flops
     - 13,598
     - 4,966.7
   * - clock gates of synthesis, and the RTL's 8 root gates
     - 2,145
     - 601.8
   * - clock tree buffers, and 25 placed by the flow (macro branch,
       forwarded clock, source-clock registers)
     - 554
     - 89.0
   * - hold cells on the scan chains' links
     - 196
     - 12.9
   * - hold cells after the input ports
     - 1,081
     - 87.3
   * - hold cells before the output ports
     - 162
     - 15.0
   * - hold cells at the SRAM inputs
     - 0
     - 0
   * - hold cells between registers
     - 136
     - 12.1
   * - port buffers
     - 479
     - 37.4
   * - setup and slew repair buffers and inverters (placement, later rounds)
     - 4,208 + 1,318
     - 426.8
   * - logic rebuilt by repair
     - 347
     - 37.1
   * - tie cells of the router
     - 163
     - 7.1
   * - scan enable tree, and 16 scan-out gates
     - 693
     - 113.9
   * - spare cells: 1,078 gates, 77 flops, 154 tie cells
     - 1,309
     - 130.2
   * - standard cells
     - 61,046
     - 10,226.0

Taps (1,192), boundary cells (5,444), decap (21,138) and fill (337,053) come
on top. Release 1.0's hold buffers were the largest addition (6,449, 520
um\ :sup:`2`, run 018); release 2.0 has 1,575 hold cells (127.3
um\ :sup:`2`), 1,529 of them the kit's delay cells (Base layers). Scan flops
take 49% of the standard-cell area, because every DFFHQN became the larger
SDFH.

The core is sized from synthesis instead, and rederived whenever a synthesis
moves the area by more than a few percent. The floorplan as placed was sized
from the synthesis of commit 0975d1a (48,937 cells, 22,228 um\ :sup:`2` of
cells and macros). The synthesis of the RTL at d6499d1 gave 22,626
um\ :sup:`2`, 1.8% more, so the same core holds it at 55.0%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core area
     - 22,228 / 0.54
     - 41,164 um\ :sup:`2`
   * - core
     - 955 rows of 0.27 um, 2955 sites of 0.054 um
     - 159.57 x 257.85 um
   * - die
     - core plus a 2.16 um margin on each side
     - 163.89 x 262.17 um (1.600 to 1)

**Columns.** From west to east the core has five columns. The floorplan notes give
their coordinates, the pins, the power grid and the placed result.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - West region
     - 17.0 um
     - ``fe_*`` port registers, hash, write control
   * - West macros
     - 33.25 um
     - tag macro and the four half-0 macros, mirrored (MY) so their pins face
       the spine
   * - Spine
     - 34.0 um
     - tag compare and allocation beside the tag macro, byte-valid
       read-modify-write, each bank's merge muxes at its macro pins, the 512-bit
       gather for reads and drains
   * - East macros
     - 33.25 um
     - byte-valid macro and the four half-1 macros, unrotated (R0) so their
       pins face the spine
   * - East region
     - 42.08 um
     - line state, drain scheduler, tracker, drain port, clock mux, ``dr_*``
       and clock pins

The east region is the widest because the line state holds over half of the
flops. Five 46.8 um macros with four 1.104 um gaps stack to 238.4 um in a
column, centred in the 257.85 um core height with 9.7 um above and below. A
3 um band in front of each macro's pins is kept free in global placement for
the hold buffers that the macro inputs are expected to need. The density is
set by routing (the gather and the 967 west pins) rather than by cell area.

**Routing and power.** Signals route on M2 to M7, M1 carries only the cells'
pins and rails, and M8 and M9 carry only the power mesh. The macros block M1 to
M4, and M5 to M7 route over them. The grid has M1 and M2 rails, M5 straps (also
over the macros' M4 supply pins), M6 and M7 straps, and an M8 and M9 mesh. Each
layer meets the next one up at right angles, so every via stack from M9 to M1
exists, with the via cut pitches that the ASAP7 spacing rules need. The grid is
fed at the block's M9 pins under the chip's bumps, one 16 um pad per rail every
50 um each way, which puts 15 pads of each rail on the block (45 M9 pin
pieces per rail, as the pad grid and the LEF give them). Static drop
must stay within 2.5% per rail (15.75 mV at 0.63 V) with 3 mW per macro.
Sign-off's static analysis of the routed layout, fed at the 45 M9 pin pieces
of each rail with the power of the full-load workload, gives 6.84 mV on VDD
and 8.79 mV on VSS (run 018), an estimate since the macros' power is only
their views' and the 3 mW each.

**Cells.** Cells are RVT by default, LVT where a path needs it and SLVT on at
most 28% of instances. At least 90% of the flops sit behind clock gates, so the
idle slice stays at or below 15% of its full-load cell power. The synthesis of
the RTL at d6499d1 has these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 51,619
   * - flops
     - 13,626
   * - clock gates
     - 2,145 (8 of them instantiated in the RTL)
   * - cell area with macros
     - 22,626 um\ :sup:`2`
   * - LVT, SLVT share of cells
     - 4.4%, 0
   * - worst slack at SS in FAST by the layout estimate
     - +5 ps

The shares check (project checks, section Shares) measures the layout itself.
On the placement of run 018 it found 2,847 SLVT cells of 57,254 (4.97%) and
13,443 of 13,627 flops behind a clock gate (98.65%), and on its routed layout
764 SLVT cells of 64,642 (1.18%), since the repairs after placement work in
LVT. The 184 ungated flops are the APB registers' own
flops on ``ck_apb``, the clock mux, reset synchronizers and presence counters
on ``ck_a`` and ``ck_b``, and 61 on the mux output (the port readies, a few
drain, watermark and flush control flops, and the flop that keeps the drain
clock running after an allocation). Idle standard-cell power is 0.637 mW against
30.24 mW at full load, 2.11% (``make idle-power`` on run 018), because with no
traffic every region's clock gate stays closed and only the ungated flops, the
trunk and leakage draw power.


DFT
---

Scan uses ASAP7's SDFH flops. The flops are stitched into 16 chains after the
first placement, each chain within one clock domain, 15 on the core clock and
one on ``ck_apb``. Once the clock tree is built, the chains are laid again
along its leaves (Base layers, Hold repair by class), with the same chains a
domain and the same scan ports, so the lengths differ from those of the
first stitch. The reset synchronizer flops, the mux flops, the
selected-rate flop, the twelve flops of the two presence counters and the
spare flops stay outside the chains. The first ones are reset
asynchronously or make the clock that the chains shift on, and the presence counters are clocked by ``ck_a``
and ``ck_b`` in SHIFT, so ``ck_shift`` cannot shift them. In SHIFT
``scan_mode`` and ``scan_en`` are high, every tree carries ``ck_shift`` and
every port is timed with 4.5 ns against it. ``scan_out`` is tied low in the
RTL. In the layout each chain's last flop drives it through an AND with
``scan_mode``, so it stays low in FAST and SLOW and needs no output delay
there.

The scan shift check (project checks, section Scan shift) shifts a pseudo-random
sequence through all 16 chains of the placed netlist and expects each bit at
``scan_out`` exactly one chain length later. On the placed netlist of the RTL
at d6499d1 it passed:

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Mismatches
   * - 0, 2, 4, 7, 9, 11, 13
     - 898
     - 0
   * - 1, 3, 5, 8, 10, 12, 14, 15
     - 899
     - 0
   * - 6 (``ck_apb``)
     - 119
     - 0

The routed netlist of the earlier placement (runs 005 and 006) has 238 port
buffers whose instance and net share a name, which the simulator refuses, so
the check fails on it. With those nets renamed in a copy, every chain of that
netlist shifted with no mismatch. The hand-off netlist needs distinct names
there. The check does no capture and no ATPG.

Base layers
-----------

Release 2.0 is a new layout of the same RTL and the same interface. It puts
into the base layers what a later change on the metal layers needs, which
release 1.1 had to do without, and it takes back the hold cells that release
1.0's closure spent.

**Spare cells.** A later fix should find every cell it needs within a short
wire of the logic it changes. We place 77 clusters on a grid of at most
20 x 20 um over every standard-cell region (the west strip, the spine, the
east region and the bands above, below and beside the macro columns). Any
point of a grid cell of side *p* lies within *p*/sqrt(2) of its centre, 14.1
um for 20 um, and legalization spreads a cluster by about 2 um, so the limit
of the reach check is 20 um with room for later moves. The mix follows
release 1.1's fix, which took 11 gates, 4 inverters and 10 buffers, most of
the buffers driving 20 um of wire or a port:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell (RVT)
     - Per cluster
   * - inverter
     - INVx2
     - 2
   * - buffer
     - BUFx2, BUFx4
     - 3, 3
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2, 1
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1, 1
   * - XOR2
     - XOR2x1
     - 1
   * - flop
     - DFFHQNx1
     - 1
   * - tie cells
     - TIELOx1, TIEHIx1
     - 1, 1

That is 17 cells a cluster and 1,309 in all, about 2% of the routed standard
cells. Every input is tied through the cluster's own tie cells to the level
at which it does not control its gate, and every output is open. The gates,
ties and tie nets are dont_touch. The flop is not, because the tree builder
stops at a dont_touch flop; its D and clock are tied low, so it is no sink of
the tree. The clusters are made right after global placement, before repair
and the clock tree. The shares leave spares out of the SLVT share and spare
flops out of the gated share, the cell count gives them kinds of their own,
the scan trace lists the spare flops as outside the chains, and idle power
counts their leakage with the other cells. The spare-cell notes give the map
and how a metal-only change uses them.

**Decap.** The kit's decap cells are physical cells with no Liberty model.
We size them by the switched charge of a full-load cycle. Release 1.1's
full-load standard-cell power was 30.245 mW at 0.7 V and 1 GHz, and its
leakage is under 0.1 mW at TT, so a cycle switches
*C* = *P* / (*V*\ :sup:`2` *f*) = 61.7 pF and draws 43 pC. The rule is that at
a droop of 5% of the supply the decap gives at least 5% of that charge, which
makes it at least the switched capacitance itself, 62 pF. The cells'
capacitance comes from the kit's extracted netlists in ngspice
(``scripts/decap_cap.sh``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um\ :sup:`2`)
     - TT, 0.7 V (fF)
     - SS, 0.63 V (fF)
     - Leakage at TT (pA)
   * - DECAPx1
     - 0.058
     - 0.56
     - 0.49
     - 2.5
   * - DECAPx2
     - 0.087
     - 1.13
     - 0.99
     - 10.5
   * - DECAPx4
     - 0.146
     - 2.19
     - 1.91
     - 10.5
   * - DECAPx6
     - 0.204
     - 3.25
     - 2.82
     - 14.6
   * - DECAPx10
     - 0.321
     - 5.36
     - 4.65
     - 25.5

Decap goes in after the repair on global routes and before detailed routing,
since cells added after routing can break spacing to the wires. It fills the
gaps within 5 um of the clock mux, the root gates, every buffer of the tree
and both sides of each macro (where the macros' M4 supply pins end) first,
nearest first, and then other gaps spread over the die, each gap taking the
largest cells that fit and the threshold flavour of its left neighbour. A
quarter of every gap that takes decap stays free, and gaps that no decap
reaches stay free too. Release 1.0's repair rounds after routing took 1,953
hold buffers (run 008) and resized 668 drivers (run 015), about 200
um\ :sup:`2`, and the sites left free are many times that. Decap is locked, so
legalization neither moves nor removes it, and no stage after it removes
fill. It is physical only: no netlist carries it, the stage figures and the
shares skip it, and the cell count gives it a kind of its own. The final
stage counts it against 62 pF and against what the route placed, and stops on
a difference. The static IR check of sign-off does not see decap, and its
leakage (about 0.2 uW at TT) is in none of the power figures. The layout of
run 030 holds 21,138 decap cells (7,082 DECAPx10, 3,510 x6, 2,429 x4, 4,858
x2 and 3,259 x1), 62.0 pF at TT in 3,957 um\ :sup:`2`, in 29% of the free
sites.

**Hold repair by class.** Release 1.0 closed hold with 6,449 buffers (520
um\ :sup:`2`): 2,283 on scan links, 3,565 after the input ports, 471 before
the output ports, 14 at the SRAM inputs and 116 between registers. Each class
has its cause:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in release 1.0
     - Means in release 2.0
   * - scan links
     - Chains stitched by x strips before the tree, so that most links joined
       flops on different leaves and a later capture cost a buffer in SHIFT
       at FF.
     - Chains laid again after the tree, leaf by leaf. A leaf is a clock
       buffer's net with the clock gates below it. Inside a leaf the clock
       nets go latest first, and each strip of leaves runs in the direction
       with the least late capture at its crossings. Every crossing link is
       listed with its reason in ``scan_links.rpt``.
   * - inputs
     - The min-0 budget counts from the registers' mean arrival, and the
       neighbours' earliest registers launch about 30 ps before it at FF,
       while our port registers sit late in the tree. Each input needed
       about 60 ps at FF, three or four BUFx2. The repair also padded every
       end that met its margin narrowly.
     - The kit's delay cells (HB1 to HB4) are allowed for hold repair alone
       and barred again after it. HB4 gives about 36 ps at FF for 0.10
       um\ :sup:`2`, against 15 ps for a BUFx2's 0.07. Only ends under the
       margin are padded. The port registers' tap is kept, because
       ``ck_core_out``'s windows are balanced to it.
   * - ``fe_wr_valid``, ``fe_rd_valid``
     - 212.7 ps of hold buffers on the stem from ``fe_wr_valid``, ahead of
       every branch, and so on the FAST corner's worst setup path.
     - The stem up to its first net that branches is held during each hold
       repair, so the delay goes on the branches that need it; likewise for
       ``fe_rd_valid``, where run 029 had an 89 ps delay cell ahead of both
       branches.
   * - every class
     - The repair could spend a path's setup slack down to its stage's
       margin of 5 to 10 ps, and FAST's worst path then carried 196 ps of
       hold cells at +8.2 ps (run 029).
     - Setup and hold repair keep 25 ps after the tree and 20 ps on global
       routes and in the ECO round: sign-off's floor of +14.4 ps, plus what
       routing took after the global routes.

The hold margins are those of release 1.0's stages, because each covers a
measured change of hold slack up to sign-off: 15 ps after the tree, where
the estimate of the clock wires gives way to routed ones, 10 ps on global
routes, and 12 ps in the ECO round on extracted wires, where sign-off read
hold up to 3.4 ps below the flow at TT (floorplan notes, Routed result) and
port paths with long wires up to 20 ps below it in run 006. What changes is
that they now bound the repair: only ends under the margin get hold cells.

The goal is a third fewer hold cells and a third less hold-cell area than
release 1.0, at most 4,300 cells and 347 um\ :sup:`2`, with FAST setup at SS
no worse than release 1.1's +14.4 ps and the full-load standard-cell power no
higher than its 30.245 mW. Every instance named ``hold*`` is a hold cell,
buffer or delay cell alike, in the cell count and in the scan trace.


Software flush
--------------

``pf_req`` is one platform pin that every slice of the die sees, and the
interface asks for a flush before ``rst_core_n``. Firmware can also flush one
slice alone before a warm reset of its subchannel (retraining, a PHY relock)
through a software flush request. The ports and registers document gives what
firmware sees (sections Software flush, APB registers and Resets), and the
integration notes give the warm-reset sequence.

**Function.** CONTROL is word 6 of the APB registers (offset 0x018). Its bit
0, FLUSH_REQUEST, is the flop ``u_apb_regs.flush_request`` in ``ck_apb``,
which any completed APB write to that word loads with bit 0 of the write
data. The write is never refused, so ``apb_pslverr`` plays no part in it. The
flop has a synchronous clear by the APB domain's synchronized reset. In the
top the request joins the pin ahead of the pin's synchronizer::

    pf_request = pf_req || (flush_request && apb_reset_n)

and ``pf_request`` feeds ``u_pf_req_sync``. The flush sequencer and the
status logic (``wpq_flush`` and ``wpq_status``) keep a flush once started
until ``rst_core_n``, and the done flag reaches PF_DONE and ``pf_done`` as
for the pin. ID's revision byte is 0x60 in release 6.0, for base layers 6
and metal step 0.
The constraints bound the request's path into the first stage as they bound
``pf_req``'s, so the flush budget of section Drain holds from the access edge
of the write to CONTROL as it does from the pin.

The request shares the pin's synchronizer, so the first stage of
``u_pf_req_sync`` has a second foreign input. Sign-off's synchronizer scheme
accepts that only when the second input is listed under the entry's
``gated_by`` with a reason, and the reason is the argument below.

**Crossing.** The first stage may capture anything while its input moves, so
what matters is what a captured value does. A 1 that reaches the second stage
sets the flush, which holds until ``rst_core_n``, and a 0 does nothing. The
crossing is therefore sound if the OR's output is 1 only while a flush is
asked for, or was asked for a moment ago, and stays 1 long enough to be seen
whenever a request stands. In that sense the OR's output is glitch-free. Its
two inputs behave like this:

* ``pf_req`` is raised once by the platform and held until ``rst_core_n``
  (ports and registers, Power fail).
* The gated request, ``flush_request && apb_reset_n``, rises only at the
  ``ck_apb`` access edge of a write of 1 to CONTROL, and falls at a write of 0
  or when ``rst_apb_n`` asserts. ``apb_reset_n`` comes from
  ``u_apb_reset_sync``, whose flops ``rst_apb_n`` clears without a clock
  edge, and it rises only at the second ``ck_apb`` edge after the pin's
  release. While it is 0, every ``ck_apb`` edge clears the request flop, so at
  the edge where it rises the flop is already 0 and can't rise with it.

Two moves can meet. A write of 1 can complete just as ``rst_apb_n`` asserts,
and the gated request is then a short pulse. If the first stage takes it as
1, the flush that firmware asked for starts. If not, the reset has withdrawn
the request before it was seen, which is what ``rst_apb_n`` does to CONTROL
anyway. The gated request can also fall as ``pf_req`` rises, and the OR can
then dip low for a moment. The first stage may take one 0 and takes
``pf_req``'s 1 at the next edge, so the flush starts at most one cycle late,
which the flush budget's margin covers.

A request that stands is always seen. A write holds the flop for at least
two ``ck_apb`` cycles (an APB transfer takes a setup and an access cycle),
20 ns, which is 16 ``ck_core`` cycles in FAST and longer than any pause of
``ck_core`` during a rate change (10 ns at most). Only a reset can cut a
request short. While ``rst_core_n`` holds the synchronizer in reset nothing
is captured, and a request still standing at the release is seen then, which
is why FLUSH_REQUEST must be 0 before that release. Each reset order then
goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Gated request
     - Outcome
   * - Power-up: both resets low, ``ck_a`` running and ``ck_apb`` stopped,
       ``rst_core_n`` released, ``ck_apb`` started later
     - 0 from the moment ``rst_apb_n`` is low, whatever the request flop
       woke as, because ``apb_reset_n`` is cleared without an edge. The
       first ``ck_apb`` edge clears the flop before ``apb_reset_n`` can rise,
       whether ``rst_apb_n`` has been released by then or not.
     - The core leaves reset with the OR at ``pf_req``'s 0, and no flush
       starts. Without the gate, a flop that woke as 1 would set a flush
       that keeps ``fe_wr_ready`` low until the next ``rst_core_n``
       (Design review, G2).
   * - Both resets, at power-up or later, with ``ck_apb`` running, released
       in either order
     - 0 from the assertion. The flop is cleared at the next ``ck_apb``
       edge.
     - No flush. A flush that ran before the reset ended with ``rst_core_n``.
   * - ``rst_apb_n`` alone
     - Falls at the assertion. CONTROL reads 0 after the release.
     - A flush already started goes on until ``rst_core_n``. A request not
       yet captured starts no flush, unless the first stage took it just
       before the reset.
   * - ``rst_core_n`` alone
     - Unchanged.
     - The flush, the synchronizer and the done flag are cleared. If
       FLUSH_REQUEST is 1 at the release, the synchronizer takes it at the
       first edges after the core's reset synchronizer releases, and a new
       flush starts. If it is 0, none starts.
   * - ``ck_apb`` stopped, resets high
     - Held with the flop.
     - A standing request keeps standing and a flush already started is
       unaffected. Firmware can't change CONTROL until ``ck_apb`` runs, but
       ``rst_apb_n`` still removes the request at once. If the clock stopped
       with the bit at 1, ``rst_core_n`` alone is followed by a new flush.

No case starts a flush from a reset or a power-up alone, and no case ends a
flush before ``rst_core_n``. The four-state check runs the first case as a
scenario of its own, in which ``ck_apb`` starts only after ``rst_core_n`` is
released, and a planted patch that takes the gate out must fail it, because
the request flop is unknown from power-up and the synchronizer takes it.

Sign-off's synchronizer entry for ``pf_req`` lists ``u_apb_regs.flush_request``
under ``gated_by`` with this argument as its reason. The constraints have one
crossing bound for it, ``set_max_delay -ignore_clock_latency`` from ``ck_apb``
to the first stage of ``u_pf_req_sync`` with ``set_false_path -hold``, as for
the other crossings out of ``ck_apb``.

**The update request.** ``u_apb_regs.update_request`` also has only a
synchronous clear, so while ``ck_apb`` is stopped it holds its power-up
value. Once ``rst_core_n`` is released, ``u_config.u_request_sync`` would
take it, and a request that woke as 1 would load the held rate and
watermarks, which have no reset either, so the slice could leave power-up in
SLOW with random watermarks. The hold of the rate load until
``core_both_reset_n`` releases does not cover this, since that reset releases
with ``rst_core_n`` alone. The request into ``u_config`` is therefore gated
with ``apb_reset_n`` in the same way as the flush request, and the crossing
argument above holds for it word for word: the request flop is cleared at the
first ``ck_apb`` edge while ``apb_reset_n`` is still low, so the gate never
passes a power-up value. The update handshake itself is not affected, since
``apb_reset_n`` is 1 in every transfer, and the existing bound from
``ck_apb`` to the request synchronizer covers the gate's path.

**DFT.** The request flop is a scan flop of the ``ck_apb`` chain, like the
other APB registers. ``rst_apb_n`` is held high in SHIFT, so the gate passes
the flop's output on, and the path from the flop into the first stage of
``u_pf_req_sync`` is a ``ck_shift`` path. The SHIFT constraints don't read the
crossings, so that path is timed for hold under ``ck_shift``, at FF too.

**Tests.** The testbench's first patch (bench/1-control.patch, see Testbench)
adds eight tests: control, soft_flush_fast, soft_flush_slow,
soft_flush_reads, soft_flush_pin, soft_flush_reset, soft_flush_apb_reset and
soft_flush_update, with a monitor that checks every access to CONTROL against
the reference model. Sign-off takes at most twelve bench runs, so each test
is joined by ``+`` to a run of its kind and starts again from both resets:
control with apb, soft_flush_fast and soft_flush_slow with flush_fast and
flush_slow, soft_flush_reads and soft_flush_pin with power_fail,
soft_flush_reset with reset_core, soft_flush_apb_reset with reset_apb and
soft_flush_update with rate_switch. Each test also passes alone. Between
them they check CONTROL's access and reset (never refused, other bits 0, the
eight offsets one address bit away unaffected), a software flush of a full
queue within 600 cycles in FAST, in SLOW and with reads (``soft_flush_cycles``
546, 546 and 547 in the ports and registers document's Bounds and figures),
``pf_req`` and the bit together and in either order (one flush each time),
the bit held across ``rst_core_n`` (a new flush after the release) and
cleared before it (none), both resets with the bit at 1 in either order, one
with ``ck_apb`` stopped (no flush), ``rst_apb_n`` during a software flush
(CONTROL reads 0 and the flush goes on until ``rst_core_n``), and an UPDATE
and two rate changes during a software flush. The bench cannot show the case
of Design review G1, because its DRAM scheduler model holds nothing once it
has returned ``dr_done_valid``.

Model checking
--------------

The ordering rules above are model-checked in Murphi by ``make model`` at the
smallest size at which requests collide. A message model covers writes,
reads, the drain port and the flush with three lines in one row of two ways
and two tracker entries. A pipeline model steps the lookup pipeline cycle by
cycle with its tables, with only the stalls and bypasses stated here, in four
configurations that each fit in five minutes. Both check that no acknowledged
byte is lost, that data and order are kept, and that nothing deadlocks. Six
faults are switched in to show that the models find them. The Murphi models' document gives the
runs, what the models leave out and the counterexamples. One ``make -j4
model`` run at d1bb3a2 took 5 minutes 7 seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
   * - messages, no power fail
     - pass
     - pass, 1,352,443 states
   * - messages, with power fail
     - pass
     - pass, 2,459,841 states
   * - pipeline, two writes in flight
     - pass
     - pass, 627,199 states
   * - pipeline, reads with one write in flight
     - pass
     - pass, 364,364 states
   * - pipeline, reads and power fail, two tracker entries
     - pass
     - pass, 832,988 states
   * - pipeline, three lines for two ways
     - pass
     - pass, 598,483 states
   * - no victim drain of a full row
     - deadlock
     - found
   * - reads ahead of drains in a flush
     - flush never finishes
     - found
   * - a waiting lookup keeps the row it read
     - lookup misses a held line
     - found
   * - full flag taken at W1
     - address read as a mask
     - found
   * - a waiting first beat bars its row
     - deadlock
     - found
   * - same-line check a cycle before the compare
     - a line drained twice at once
     - found

The models were written from this specification and had to settle some points
it left open. They are folded into the hazards above: the bypass into a
waiting request's row (hazard 1), when a first beat bars its row (hazard 2),
the check and compare in one cycle (hazard 7), a read's zero mask for a slot
freed after its compare (hazard 8) and the macro arbitration (hazard 9). The
flush is done when no accepted write is in the pipeline, no line is held or
in readout and every tracker entry has retired. The RTL follows every one of
these points. Each counterexample is also written as a test case in
tests/cases/, and the design review names the bench run that covers it.

Testbench
---------

The self-checking testbench (tb/wpq_tb.sv, with the front-end, DRAM and APB
agents beside it) checks every drain, acknowledgment and read response against
the reference model tb/wpq_ref_model.sv, which was written from the interface
specification. It has twelve runs, each selected by ``+test``, and they took 15.2 s of
Verilator's wall time together for 121 us of simulated time in the bench
check of run 048 (``make function``, with bench patch 7).

tb/ stays equal to its locked copy. The tests added since are patches in
bench/, which the build applies in name order to a copy in build/bench/tb.
bench/1-control.patch holds the software flush's tests (Software flush,
Tests). bench/2-reset-drain.patch sets the reference model's ID revision to
0x50 and adds the tests of the first four rows below,
bench/3-drain-mixed.patch those of the fifth, bench/4-drain-free-head.patch
the sixth, bench/5-drain-burst.patch the next three,
bench/6-drain-rewrite.patch the rewrite streams and
bench/7-reset-full-rows.patch the last row:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it checks
   * - pf_done_apb_reset
     - After a finished flush, ``rst_apb_n`` alone for 2, 3 and 4 ``ck_apb``
       cycles, released between edges at three phases, and again after a
       software flush. ``pf_done`` must stay low until the APB domain's
       synchronizer releases and show the done flag again within 4 ``ck_apb``
       cycles after it. Joined to reset_apb.
   * - pf_done_stopped_apb
     - After a finished flush, ``ck_apb`` stops and both resets are held for
       30 ns with ``pf_req`` low, ``rst_apb_n`` released first. ``pf_done``
       must stay low while the core takes and acknowledges writes and after
       ``ck_apb`` runs again. Joined to reset_core.
   * - drain_stream, drain_stream_stall, drain_stream_fold
     - One sequential stream of full lines from 0x06a6a827, 0x6a7f1d27 and
       0xc17fffba, ``fe_wr_valid`` high in every cycle, no reads, CONFIG at
       its reset value and the DRAM scheduler model answering exactly 24
       cycles after each last beat. Every drain of the burst must start 2
       cycles after the one before, and the drain rate over 1,200 lines from
       the first drained one must not exceed 2.0. Intake and its stalls are
       printed only. Joined to latency, so that the workload run that gives
       the activity for power stays alone.
   * - drain_stream_deep
     - The same from 0xea863b74 at DRAIN_DEPTH 32, run by ``make
       bench-depth-32`` through a second top that sets the parameter.
   * - drain_backstep, drain_interleave
     - Full lines as above with the DRAM scheduler model at 16 and 8 cycles.
       In drain_backstep (1,200 writes from 0x3ee395e6) every third write
       goes 6 lines back. In drain_interleave (900 writes from 0x2ddd02b6)
       every third write goes to a second stream 0x0200_0000 lines above,
       8 lines apart. No line is written twice. The burst must drain exactly
       the writes less LOW_WATERMARK lines, each 2 cycles after the one
       before. Release 3.0's RTL has one gap of 3 cycles in the first and
       two in the second. Joined to latency.
   * - drain_free_head
     - Four watermark bursts of 130 full lines from an empty queue (HIGH 128,
       LOW 0, DRAM model at 24 cycles, no reads, at most three lines to a
       row). Odd writes go to DRAM bank 23 and even writes to bank 3, and
       write 128 meets the row of write 0, so the burst starts with the
       oldest head busy and bank 23's head standing in for it. No drain may
       take a line allocated 64 or more allocations after a held line, and
       every drain starts 2 cycles after the one before. Written for a
       mutant that survived sign-off's draw (Testbench, mutants). Joined to
       latency.
   * - drain_burst_start
     - Three rounds of two watermark bursts from an empty queue (full lines,
       three to a row, CONFIG at its reset value, no reads), written back to
       back, with 5 idle cycles before each write, and held one line short
       of HIGH_WATERMARK for 2,000 cycles before a lone last write. Nothing
       may drain one line short of the watermark, and the burst's first beat
       must be sampled exactly 8 edges after the accepting edge of the write
       that brings occupancy to HIGH_WATERMARK (allocation at +2, pick
       registered there, commit at +3, first beat at +8). Release 4.0's RTL
       registers the first pick one edge later but meets the same edge at
       the port in all six bursts, so the test does not tell the two apart.
       Joined to latency.
   * - drain_backstep_late
     - drain_backstep's stream and check from 0x324f3e81 with the DRAM model
       at 24 cycles. Release 4.0's RTL leaves one gap of 3 cycles (drained
       line 385). It is a refusal of a line two links away, which release 5.0
       does not mend and release 6.0's search does. Release 5.0's earlier
       burst start already puts the stream on another course, which never
       meets that case. Joined to latency.
   * - drain_interleave_late
     - drain_interleave's stream and check from 0x012d0ea6 with the DRAM
       model at 24 cycles. The RTL of release 4.0 and of 4299d0c leaves one
       gap of 3 cycles (drained line 384), where a victim is picked after its
       write has taken a way freed by another drain and is refused. Joined
       to latency.
   * - drain_rewrite, drain_rewrite_bursts, drain_rewrite_victims,
       drain_rewrite_rows
     - Full-line streams in which every pool-th write rewrites the line
       written stride writes before it, with the DRAM model at 24 cycles
       (ports and registers, Bounds and figures, for the start addresses and
       watermarks). From the pins, every write must drain in one line and a
       rewrite of a line in drain must be acknowledged after its
       ``dr_done``. The lines held after the bursts must match OCCUPANCY and
       the watermarks, no drain may leave 64 or more allocations ahead of a
       held line unless its row can be full, and every drain inside a
       watermark burst must start 2 cycles after the one before. The burst
       is worked out at the pins from the pipeline's timing (allocation at
       W2, commit a cycle after the pick, first beat 5 edges after the
       commit). Release 5.0's RTL leaves one gap of 3 cycles inside a burst
       in each of the first three streams, where a pick is refused at its
       commit while the readout has room. drain_rewrite_rows keeps to rows 0
       to 52, so that the search's highest lines fall in its fourteenth
       group of 16 slots. It was written for a mutant that survived
       sign-off's draw (Testbench, mutants) and passes on release 5.0's RTL.
       Joined to latency.
   * - reset_full_rows
     - ``rst_core_n`` alone drops a queue that holds five full rows, none of
       them drained (20 full lines, below the watermark). From the empty
       queue 96 full lines then take three ways of each even row, and rows
       59, 31 and 13 fill last, in that order, the reverse of their row
       order. The flush must relieve the three rows in the order in which
       they filled (Drain, Order, priority 2), each within the first 2 x
       rows + 8 drains, while every other line keeps the age order. With
       the reset of the count of filled rows removed, that list reads stale
       entries after the reset, the rows fall back to the lowest-row search
       and leave as 13, 31, 59; this fault is planted for sign-off's faults
       check. Joined to reset_core.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - One sequential stream of full lines at the port's full rate. Measures
       ``intake_cycles_per_line`` and ``drain_cycles_per_line`` over 1,000
       lines, ``dr_urgent`` against the occupancy seen at the pins, and prints
       the full-load and idle windows for power.
   * - rate_switch
     - Rate changes in three phases, each ending with every accepted write
       drained and the DRAM image compared with the model. Workload: four
       switches (FAST to SLOW and back, twice) under a full-rate stream that
       wraps every 320 lines, with reads. Flush: SLOW is requested and
       ``pf_req`` rises before the new rate is loaded, then FAST is requested
       while the queue drains. Stopped source: ``ck_b`` stops in FAST and
       ``ck_a`` in SLOW, the UPDATE for the stopped source must be refused with
       ``apb_pslverr`` while traffic goes on at the old rate, and the switch
       follows once the source runs again. Each phase prints one line, for
       example ``rate_switch: workload phase, 904 writes, 4 switches, no loss,
       duplicate or reorder``. No interval of ``ck_core_out`` may exceed 10 ns,
       and no high or low phase may be shorter than half a ``ck_a`` period.
   * - latency
     - ``ack_cycles`` over misses and merges in both halves, and the response
       latency of reads, without contention.
   * - flush_fast, flush_slow
     - ``flush_cycles`` for a full queue of 256 lines in one DRAM bank, with
       the DRAM scheduler model at 24 cycles, in each mode.
   * - merge
     - Partial writes into held lines with reads around them, merges against
       reads and drains on one queue bank, drains winning the macros above
       the high watermark, and a line completed with the next write behind it.
   * - sets
     - Back-to-back misses in one row, writes to lines in drain, victim
       drains of the two oldest lines when six lines share a row, and rows
       that meet later lookups at every distance.
   * - random (seed 6)
     - Random writes and reads with row conflicts and pauses between beats,
       then the age order of watermark drains from an empty queue.
   * - reset_core
     - ``rst_core_n`` alone in mid-traffic in SLOW, then both resets together
       in mid-traffic in SLOW. Each is asserted between edges with a write
       beat offered, writes and reads waiting and lines outstanding. After
       ``rst_core_n`` alone the rate and the working configuration are kept.
       After both, ``ck_core_out`` has stopped low with no edge, restarts on
       ``ck_a``, and the rate and the working configuration are back at their
       reset values. A write and a read are offered at the instant
       ``rst_core_n`` deasserts, and an APB read of CONFIG at the instant
       ``rst_apb_n`` deasserts.
   * - reset_apb
     - ``rst_apb_n`` alone in mid-traffic in SLOW, with intake at full rate
       through it, an UPDATE cut by the reset (applied whole or dropped, with
       the rate and the low watermark in agreement), and ``pf_done`` across
       a reset. The first transfer after each release starts at that instant.
   * - apb
     - Registers, UPDATE, refusals, a request for a stopped source, both
       resets with ``ck_b`` stopped, and the drain order of a flush.
   * - power_fail
     - Flushes between the two beats of a write, with writes waiting and
       reads running, and of a full queue with a read in every cycle.

Every run also watches the reset windows. While ``rst_core_n`` is low,
``fe_ack_valid``, ``fe_rsp_valid``, ``dr_valid`` and ``dr_urgent`` must be 0,
and while ``rst_apb_n`` is low, ``apb_pready`` and ``apb_pslverr`` must be 0.
An unknown value fails too. Because ``ck_core_out`` stops while both resets
are low, the monitor does not use it. It samples every 0.23 ns on a timer of
the testbench, and 1 ps after each assertion.

Three planted faults show that checks of the bench work (tests/cases/faults),
and sign-off's faults check runs each of them. With
the four outputs taken straight from their flops, the reset_core, rate_switch,
apb and power_fail runs fail, because an acknowledgment, response, drain beat
or urgent request is still high 1 ps after ``rst_core_n`` asserts. With the
mux's output gate enabled straight from the rate select instead of from its
synchronizers, every run that changes the rate fails on a ``ck_core_out``
pulse shorter than half a ``ck_a`` period. In RTL simulation every flop sees
such a pulse alike, so the scoreboard alone would pass it. The pulse and gap
monitor is the check that stands for the mux. With the count of
the rows kept in fill order left out of the reset (``filled_count`` in
``rtl/wpq_drain_sched.sv``), the reset_core run fails in reset_full_rows,
whose rows 59, 31 and 13 leave as 13, 31, 59 (run 048). The apb run's full
rows 13, 31 and 59 fill in row order, so it cannot tell the fill order from
the lowest-row search that stands behind it.

Three checks were added for mutants that survived. The SLOW flush takes the
rows of its full queue in steps of seven, so that neighbours in a DRAM bank's
list lie in different sets. The apb run flushes a second queue with full rows
13, 31 and 59 behind 96 older lines, and each full row must give up a line
within the first 2 x rows + 8 drains while every other line keeps the age
order. The random run ends with three rounds of 192 lines from an empty queue,
three to a row, each drained to empty by one watermark burst, and no drain may
take a line allocated 64 or more allocations after one that is still held.
The epoch count runs on through an empty queue, so that distance is the one
that holds wherever the epoch boundaries fall.

With the RTL of release 6.0 (40b3fe1, runs 046, 047 and 049) the mutant check
catches 28 of 30 and 18 of 20. Survivors 14, 91 and 110 are release 5.0's 13,
91 and 110 below. Survivor 13 holds one bit of the search's highest-line
select in its fourteenth group at 1. drain_rewrite_rows was written for it
and fails with it in the simulator outside the repository, yet runs 047 and
049 still count it as surviving, which was not looked into.

With the RTL of release 5.0 (fb2b2c2, runs 043 and 044) sign-off's mutant
check catches 28 of 30 mutants over all modules, with one more proved
equivalent, and 18 of 20 in control logic, with one more proved equivalent,
as with release 4.0's (2903cf6, run 040). The same four survive. Mutant 13
holds ``scan_mode`` at 0 at the reset bypass's inverter, which no functional
run can see. Mutant 30 only adds tag reads whose data nothing uses. Mutant 91
only makes the OCCUPANCY snapshot fresher than the ports and registers
document requires. Mutant 110 holds ``full_found`` at 1 in the full-row
search, so ``spare_valid`` is always set, and when no other row is full a row
that has just filled is offered one cycle earlier, but only if it is row 0.
That changes the drain order, which the rules leave free (a scratch test
outside the repository found the mutant taking row 0's oldest line one drain
earlier in 61 of 480 rounds, every check passing on both). The soft_flush_fast
run's 17 full rows, which overflow the 16 rows kept in fill order, catch the
search stuck at row 0 itself. In the development run 039 mutant 6 also
survived: it set bit 6 of the free head's slot for DRAM bank 23, and
drain_free_head was written for it. Release 3.0's survivor 7 lay in the
stand-in flag ``yielded``, which release 4.0 no longer has.

Known weaknesses
----------------

These are known in the RTL and are not changed:

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect
   * - A sequential stream can put five lines into one row as the queue
       first fills (Drain, Known limit). A sweep outside the repository
       found it for 1 of 300 start addresses with release 5.0's RTL (3 with
       release 4.0's, drain_stream_fold among them).
     - Intake stalls once for 2 cycles (2.0020 cycles per line from
       0x51b947b9). The drain keeps 2.0000.
   * - In mixed traffic a pick can still be refused at its commit when both
       lines of the search are unusable in the pick cycle, or when the
       oldest head commits, no other line of its epoch or the next is free,
       and its next line is two epochs younger (Drain, Stand-ins; Design
       review, H4).
     - That cycle's readout slot passes with no line if the readout had
       room. In a sweep outside the repository of 1,055 streams that mix
       full-line writes out of order, interleave two streams or rewrite held
       lines, 1 of 822,200 commits was refused with room (release 5.0: 59,
       release 4.0: 82, release 3.0: 479), and none next to a gap at the
       drain port (release 5.0: 3). The design review's test of few rows
       gave 15 in 1,209,945 commits (release 5.0: 2,045). 4,800 sequential
       streams lose no slot.
   * - No bench run checks the search's age window directly.
     - The twelve bench runs, with the rewrite streams, pass on an RTL whose
       window is widened by one epoch (the first form's RTL, 333041d, so
       widened). The design review's monitor, outside the repository, counts
       age violations there and stands for the check (Design review,
       release 6.0).

These are known in the checks and the layout:

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect
   * - The RTL assertion of one access per macro and cycle covers the eight
       line-store macros only.
     - A double access to the tag or byte-valid macro would show only as
       wrong data at the ports.
   * - The equivalence proof cuts the clock net behind the mux output gate
       (tools notes, Equivalence).
     - The mux is compared at its pins, but registers are paired without the
       mux in their clock path. Sign-off's own equiv and rtl checks compare
       the routed netlist whole.
   * - ``ck_core_out``'s spread with OCV fills most of its window (Clocks and
       modes), and the closest edge, TT's early one, had 0.6 ps to spare in
       run 017 and 1.0 ps in run 018. In release 2.0 (run 030) the
       closest edge is SLOW's late one at SS, 1.3 ps under 175 ps with one
       corner a session.
     - A layout change can move the forwarded path by about a picosecond, so
       every rebuild has to be judged by the clock report again.
   * - The layout stages read each mode's constraints before the scenes are
       defined, and the timer then drops the 5 fF output loads.
     - The flow's own timing of the output ports is optimistic (on the flat
       netlist ``fe_ack_valid`` saw 0.37 fF against 5 fF, 466.6 against
       509.6 ps). Sign-off reads the loads and passes the outputs.
   * - The path from ``rst_apb_n`` through the AND at ``apb_pready``,
       ``apb_pslverr`` and ``pf_done`` is not timed (the timing constraints'
       document).
     - One gate and a port buffer, asserted asynchronously.
   * - The proof of the clock mux assumes that ``select_slow`` holds for 5
       ``ck_core`` edges between changes. The UPDATE handshake gives 6 by our
       reading of the RTL, which is not proved.
     - A faster handshake would need the proof run again.
   * - In the four-state check of the RTL an ``if`` on X takes its else
       branch, and that hid the two unknowns that the netlist check found
       (the checks' section Four-state reset).
     - The check of the routed netlist, run by ``make signoff``, stands for
       the RTL check there. CI runs only the RTL check.
   * - The drain pick's slot 0 while no list is chosen, the rate select's
       hold until both resets release, and the pick's skip of a last line's
       next link (Drain, Stand-ins) are seen only in four states, if at
       all. No mutant of the 30 that sign-off drew in run 024 falls on the
       first two (one inverts ``dr_last`` at its new gate, and the bench
       catches it).
     - A two-state bench passes with or without them. With release 4.0's
       selection neither four-state check fails without the pick's slot 0,
       and the RTL check passes without the skip of a last line's link
       (release 3.0's stalled in apb_late, Design review, H1). The routed
       check was not run without the skip. In silicon the unwritten link
       holds some slot, and the skip keeps the pick off a line that the
       order does not allow.
   * - The testbench's scoreboard cannot see a glitch of the clock mux, since
       every flop of the RTL sees a runt pulse alike.
     - The bench's pulse and gap monitor of ``ck_core_out`` stands for the
       mux, at zero delay.
   * - A cluster holds 14 logic cells and one flop, and a spare flop needs
       its clock taken from a leaf of the tree.
     - A fix larger than a cluster draws on two, and a fix with a flop needs
       the clock report run again.
   * - The chains' end rule runs in SHIFT, where every flop shifts on
       ``ck_shift``, so a flop fed from another flop counts as a
       synchronizer's first stage.
     - Each chain ends on a flop fed from ports alone, which is stricter than
       needed. The chains laid again by leaf differ in length (847 to 952
       flops on the core clock), so a shift takes 952 edges.
   * - Decap is sized by a rule on the switched charge, with capacitance from
       the kit's extracted cell netlists, which leave out the rails.
     - The static IR check does not see decap, and its leakage is in no power
       figure. No dynamic drop analysis was run.
   * - The layout stages time six of the nine mode and corner scenes
       (floorplan notes, Timing repair and routing).
     - SLOW at FF and TT and SHIFT at TT are timed only by sign-off, which
       passes them.
   * - The bench's DRAM scheduler model holds nothing once it has returned
       ``dr_done_valid``.
     - No run can show lines that a warm reset drops from the scheduler
       after a software flush. The warm-reset sequence of the ports and
       registers document (Software flush) stands for that case.
   * - The ECO stages route every net that a change touches whole again.
     - A metal-only change remakes every mask that those nets' old wiring
       used. Keeping that wiring and adding branches would hold more layers.
   * - The locked bench's ``+seed`` reaches only the initial block that
       reads it (Design review, release 4.0).
     - The random run is one fixed stream whatever the seed, so sign-off's
       random run (seed 6) and any other seed check the same traffic.
   * - No bench run checks the one-victim rule inside a watermark burst,
       where a second victim would commit as an ordinary drain (Design
       review, H3), and no bench run reaches the cases of H6 (a victim
       picked while another line of its row commits) and H7 (two full-row
       commits in a row).
     - Release 3.0's second victim passed every run, and the RTL of
       release 4.0 and of 448e496 passes every run with H6 and H7 in it. A monitor outside the
       repository, bound to the scheduler, stands for the check. Two tests
       written from the rules at the ports for H6 and H7 (fixed rounds of
       victims inside a short burst, and rows filling during a burst) did
       not meet either case on 448e496 in their sweeps of write timing and
       were not added. H6 shows at the ports only when the row's line is
       the burst's last.
