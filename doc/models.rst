Reuss-WPQ Murphi models
=======================

Apart from storing lines, the slice's main job is ordering. Every
acknowledged write must reach DRAM once, in order with the other writes to
its line. Reads must see the newest bytes, and nothing may deadlock, whether
rows fill, lines are in drain, or power fails. We check these rules with two
Murphi models at the smallest size at which requests collide. One model covers
the messages between the front end, the slice and the DRAM scheduler. The
other steps the lookup pipeline cycle by cycle with its tables. Both were
written from the plan, the specification and the ports and registers document, not from the RTL.

``make model`` runs them, outside CI. Each run copies a model to
``build/model/`` with some of its constants changed, generates the verifier
with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on one thread for
at most 300 s. A run fails on any error report, on a time-out, on a missing
tool and on a log without a state count. Some runs switch a fault into a model
and must then fail with a named report, which shows that the check finds that
fault. The model/model.mk fragment lists every run.

Results
-------

The figures below come from one ``make -j4 model`` run on this machine (15
cores, four runs at a time) at the commit that added this document. The
whole run took 5 minutes 7 seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 38 12 8 12

   * - Run
     - Model and configuration
     - States
     - Seconds
     - Result
   * - messages
     - message model, no power fail
     - 1,352,443
     - 69
     - no error
   * - messages_power_fail
     - message model with power fail
     - 2,459,841
     - 158
     - no error
   * - pipeline_writes
     - pipeline, two writes in flight, no reads, no power fail
     - 627,199
     - 99
     - no error
   * - pipeline_reads
     - pipeline, reads with one write in flight, no power fail
     - 364,364
     - 57
     - no error
   * - pipeline_power_fail
     - pipeline, reads with one write in flight, power fail, two tracker
       entries
     - 832,988
     - 177
     - no error
   * - pipeline_full_row
     - pipeline, three lines for two ways, watermark drains off, one write in
       flight, no reads
     - 598,483
     - 96
     - no error
   * - messages_no_victim
     - fault: no victim drain for a full row
     - 36,246
     - 1
     - deadlock, as expected
   * - messages_reads_first
     - fault: reads ahead of drains in a flush
     - 2,459,933
     - 171
     - flush never finishes, as expected
   * - pipeline_no_row_bypass
     - fault: a later lookup keeps the row it read
     - 2,353
     - 0
     - lookup misses a held line, as expected
   * - pipeline_full_flag_early
     - fault: the full flag taken at W1
     - 8,840
     - 1
     - address read as a mask, as expected
   * - pipeline_wait_bars_row
     - fault: a waiting first beat bars its row from drain
     - 8,727
     - 2
     - deadlock, as expected
   * - pipeline_check_before_compare
     - fault: same-line check a cycle before the compare, two tracker entries
     - 674,273
     - 50
     - second line of one address outstanding, as expected

Every run that checks the design finds no error. The six fault runs each
give a counterexample, and each is kept as a bench case (see
Counterexamples).

Message model
-------------

model/wpq_messages.m has three parts that exchange messages. The front end
sends first beats, last beats and reads, and takes acknowledgments and
responses. The slice keeps a lone first beat, a queue of accepted requests in
lookup order, the row with its line state and line store, the tracker and the
drain port. The DRAM scheduler takes drain beats and returns ``dr_done``. A
message that the receiver's state does not expect is an error. Examples are a
last beat without its first beat, a ``dr_done`` for an entry that is not
outstanding, a first drain beat on an id that is outstanding, and an
acknowledgment or response that nobody waits for.

It has three lines in one row of two ways, so the third line finds the row
full. The tracker has two entries, two accepted requests can wait ahead of the
lookup, and there is one DRAM bank. Each half of a line is one byte, which is
not enabled, plain or marked. The high watermark is 2 (drain when the row is
full) or 3 (watermark drains off), chosen at the start of each run. Power
fail can come at any point, and the front end then either stops reading or
reads without a pause.

It checks:

* one slot per line
* no write lost, duplicated or reordered: for every byte, the newest copy in
  the queue, the row, the drain port or DRAM equals the reference, which
  merges every accepted write in acceptance order
* reads: a byte returned is the newest, and a byte not returned has reached
  the drain port or DRAM
* order to DRAM: no address has two lines outstanding
* credits: no id is reused while the DRAM scheduler holds its line
* at the end of a flush every write is acknowledged and DRAM holds every
  acknowledged byte
* liveness: from every state, every write can be acknowledged, every read
  answered and the flush finished.

Without power fail, liveness checks for deadlock properly. With it, a stuck
row could always be rescued by a flush, which drains everything, so the
deadlock would go unseen. The model therefore runs once without power fail
and once with it.

Pipeline model
--------------

model/wpq_pipeline.m steps the slice one ``ck_core`` cycle per rule. The front
end and the DRAM scheduler choose their inputs in every cycle. These are a
first beat, a last beat with its bytes, a read, a ``dr_done`` and
``pf_req``. The stages are those of the specification, section Pipeline:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - In the model
   * - W0
     - write buffer and read, tag row read for the request about to enter W1
   * - W1
     - head of the write buffer, where a first beat waits for its last beat;
       compare with every allocation still to be written bypassed into the
       registered row; same-line check against the tracker; every wait
   * - W2
     - line state written once (valid, full, write pending, age)
   * - W3
     - line-store write or read for a merge, tag row written whole for an
       allocation, byte-valid word written, or read by the last beat of a
       write to a held partial line, read's access to the macros
   * - W4
     - merge write-back of the half and of the byte-valid word

The plan had the tag read in W1 and the compare in W2, which the
specification moved a stage earlier. The model follows the specification, as
the RTL does, and runs the plan's split as a fault (see Counterexamples).

The tables are the tag row (two ways, written whole), the line state (valid,
full, draining, write pending, age), the byte-valid word of each way (a mask,
or the line address of a full line), the line store, the tracker and the drain
readout. The readout chooses a line and then reads the byte-valid word and
half 0. After that it reads half 1 and, for a partial line, the tag row for
the address. It then frees the slot and gives the tracker entry the address
at one edge, and the line goes to the DRAM scheduler. Each macro takes one
access a cycle, and the model asserts it. Half 0 of a line has two bytes, so
a partial beat there is merged at W4. Half 1 has one byte. Byte a of half 0 may
be marked, the others are plain. A byte of the model stands for 16 or 32 bytes
of the slice (see Test cases).

The whole model is too large to check in five minutes. It runs in four
configurations:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Configuration
   * - pipeline_writes
     - two lines, two writes accepted and not yet acknowledged, no reads, no
       power fail, watermark drains when both ways hold lines, one tracker
       entry
   * - pipeline_reads
     - as above with reads, one at a time, and one write in flight
   * - pipeline_power_fail
     - as pipeline_reads with power fail and two tracker entries, so both
       lines can be outstanding in a flush
   * - pipeline_full_row
     - three lines for the two ways, watermark drains off, one write in
       flight, no reads, no marked bytes

With two lines and no power fail a second tracker entry is never used,
because a line can come back only after its entry retires, so those runs keep
one. The checks are those of the message model, plus:

* a lookup hits exactly the way that the line's allocation took, and misses
  only a line that no way owns
* the tag row holds each line once its allocation has been written
* every reader of a byte-valid word reads it as what was written (a mask or an
  address)
* a drain sends the line to the address that owns its way
* liveness: from every state the slice can get quiet, with no write or read
  waiting and any flush finished.

Decisions
---------

Writing the models meant settling points that the plan and the specification
leave open. Each point below is built into a model, and the RTL should match
it or show why it differs.

1. The same-line check against the tracker and the compare with the line
   state must be made in the same cycle. A drain frees its slot and gives the
   tracker entry the address at one edge, so a line is always seen either
   draining or in the tracker. With the plan's check in W1 and compare in W2,
   a write can pass the check before the address is in the tracker and then
   miss the freed slot. Run pipeline_check_before_compare shows this.
2. The row bypass is accumulated into the registered row of a request that
   waits in W1, not only applied in one compare. A first beat that waits for
   its last beat while the allocation ahead of it is written would otherwise
   miss that line. Run pipeline_no_row_bypass shows this.
3. A first beat bars its row from drain choice only while it has its last beat
   in W0, no read ordered ahead of it and nothing to wait for. A beat that
   waits for a victim, for a drain or for its last beat leaves its row to the
   drains, or a victim is never chosen. Run pipeline_wait_bars_row shows this.
4. The full flag and the valid bit of a read's way are taken in the cycle the
   read accesses the macros (W3). A drain can free the slot after the compare.
   The read then returns a zero mask for it, which is right because the bytes
   are in the tracker's line.
5. W3 intake stores and the tag allocation write never wait. W4 write-backs own
   their macros. A read at W3 needs both halves, and the byte-valid word for a
   partial line, in one cycle. Reads and drain readouts share the cycles that
   are left, reads first below the high watermark, drains first at or above it
   and from the synchronized ``pf_req`` until the flush is done. A drain's tag
   read goes before a W0 lookup.
6. A write that finds its line in the tracker waits for that entry's
   ``dr_done`` and then allocates a new slot. A write that finds its way
   draining waits until the readout ends and then waits for the entry as
   well.
7. A miss on a full row asks for a victim at once, whatever the watermarks.
   The victim is the row's oldest line without a write pending.
8. A first beat does nothing that depends on its bytes before its last beat
   arrives. A read accepted between the two beats passes the first beat, which
   reads its tag row again. When a flush stops intake, a lone first beat is
   dropped.
9. A partial beat on a held line, full or not, merges by a read at W3 and a
   write-back at W4. The byte-valid word of a held partial line is read and
   written by the last beat alone.
10. The flush is done when no accepted write is in the pipeline, no line is
    held or in readout and every tracker entry has retired.

What the models leave out
-------------------------

* Rows, queue banks and DRAM banks beyond one each. Age order across DRAM
  banks, the tie rule for a DRAM bank with a line in flight, and epochs are not
  modelled. The drain takes the oldest eligible line.
* Sizes: two ways, not four, one or two tracker entries, not 16, and at most
  two writes in flight. The counterexamples need no more.
* Sub-half masks beyond the two bytes of half 0. The half-1 byte and byte b are
  never marked, so a value reordering that touches only those bytes is caught
  by masks and not by value.
* In the pipeline model, reads with two writes in flight, power fail with
  two writes in flight, and full rows with reads, with marked bytes or with
  two writes in flight. Each was cut to keep a run under five minutes. Power
  fail with two writes and no reads took 251 s when tried, too close to the
  limit, and three lines with two writes did not finish in 15 minutes.
* Cycle counts of the RTL. The model's latencies (for example the readout,
  the drain beats and ``dr_done``) are shorter than the RTL's, so a trace
  gives an order of events, and a bench case built from it sweeps the gaps.
* Resets, rate changes, APB and the watermark hysteresis beyond one line.
  Ack and response latency bounds are not checked.

Counterexamples
---------------

Every counterexample so far comes from a run with a fault switched in. No
run of the design as specified has failed. Each counterexample is kept as a
bench case that replays its request sequence against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Run
     - What went wrong
     - Test case
   * - messages_no_victim
     - The third line of a full row below the watermark waits for ever and the
       read behind it is never answered (R1).
     - tests/cases/model_full_row_victim.txt
   * - messages_reads_first
     - A flush below the high watermark never ends while the front end reads
       every cycle (second review, case 4).
     - tests/cases/model_flush_reads.txt
   * - pipeline_no_row_bypass
     - A first beat waits in W1 while the allocation ahead of it is written.
       Its compare then misses the held line, which would get a second slot
       (R3).
     - tests/cases/model_row_bypass.txt
   * - pipeline_full_flag_early
     - A full-line miss is followed directly by a write to the same line. The
       second write had taken the full flag at W1, and its last beat reads
       the line address as a mask (second review, case 3).
     - tests/cases/model_full_flag.txt
   * - pipeline_wait_bars_row
     - The fifth line of a full row waits in W1 and bars its own row, so its
       victim is never chosen.
     - tests/cases/model_wait_bars_row.txt
   * - pipeline_check_before_compare
     - With the check a cycle before the compare, a write allocates a line
       again while the line's drain is outstanding, and the line is drained a
       second time.
     - tests/cases/model_check_with_compare.txt

Test cases
----------

A test case file in tests/cases/ lists one request sequence. Lines that start
with ``#`` are comments. The model's lines are the addresses 0x00000000,
0x00001001, 0x00002002, 0x00003003 and 0x00004004. All of them fall in row 0
(queue bank 0, set 0) and DRAM bank 0. A full row of the model's two ways is
four lines and a fifth in the slice. The model's byte a is bytes 0 to 15 of
the line, byte b bytes 16 to 31 and the half-1 byte bytes 32 to 63.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``config NAME=VALUE ...``
     - CONFIG fields loaded by an UPDATE before the first request
   * - ``dram delay=N``
     - the DRAM scheduler model answers each line N cycles after its last beat
   * - ``at N wr id= addr= last= mask= fill=``
     - a write beat offered from edge N (counted from the first request) until
       it is taken, beats in file order. ``mask`` is ``fe_wr_mask`` in hex,
       ``fill`` the value of every enabled byte
   * - ``at N rd id= addr=``
     - a read offered from edge N. ``rd every cycle`` keeps one offered in
       every cycle
   * - ``at N pf_req``
     - ``pf_req`` rises at edge N and stays high
   * - ``sweep ...``
     - repeat the sequence with the named edge moved over the range, because
       the model's cycle counts are not the RTL's
   * - ``expect ...``
     - what must be seen, besides the testbench's own reference checks.
       ``mask`` of a response is ``fe_rsp_mask`` in hex
