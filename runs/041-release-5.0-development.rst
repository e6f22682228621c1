041: release 5.0, the drain's burst start and a second link read
================================================================

Release 4.0 left 82 refused commits with readout room in the sweep of 1,055
mixed streams (run 038). The sweep's monitor also counts cycles in which
draining is enabled, the readout has room and no pick is registered. It gave
1,613 such cycles with release 4.0's RTL. 561 of them fall in the first cycle
of a watermark burst, and the other 1,052 in the first cycle of a flush, when
draining has only just been enabled.

Burst start
-----------

The specification registers a burst's first pick in the cycle of the
allocation that brings occupancy to HIGH_WATERMARK. The pick register runs on
the gated drain clock, and the clock's enable took the allocation only a cycle
late (``allocated``), so with no drain traffic to keep the clock running the
pick came one edge after the start. A trace of the first sweep stream shows
it::

   S 738 pv 0 ... st 1 ... occ 191 unch 191      start seen, drain clock off
   NOPICK edge 739 drained 0 unchosen 192
   S 739 pv 0 ... de 1 don 1 ... rowt 1          burst on, no pick
   S 740 pv 1 ps cc de 1 ... com 1               first commit

The enable now also takes ``allocate_line`` (4299d0c). At the same start the
pick register often still holds a line of the last burst, which is busy, and
the next-line stand-in required a valid pick. It now only requires a listed
line, so that line's successor can stand in.

Second link read
----------------

Most of the remaining refusals wait on a line two links from the pick. A
trial kept a register of the line after the pick's next line, read in a
cycle in which the pick stays, with a 256-way read of the next links and a
tail compare on all 32 lists, and offered it after the free head. It was
measured in the sweep and synthesized, and left out:

.. list-table::
   :header-rows: 1

   * - RTL (sweep outside the repository)
     - Refused with room
     - Of them next to a drain-port gap
     - No pick at a burst start
     - Cells, synthesis estimate
   * - release 4.0 (2903cf6)
     - 82
     - 21
     - 561
     - 55,633, +12 ps (run 039)
   * - burst start only, stale pick needs a valid pick
     - 62
     - 18
     - 0
     - not synthesized
   * - burst start and second link read
     - 47
     - 10
     - 0
     - 58,942, -17 ps
   * - burst start, stale pick hands over (4299d0c)
     - 72
     - 10
     - 0
     - 55,312, +12 ps
   * - and a victim only while its row is full (448e496)
     - 59
     - 3
     - 0
     - run 042

The two middle rows are the trial with one change taken out. The second link
read removes 25 refusals, but no stream's drain gaps at the port change with
it (the gap list of each of the 1,055 streams is the same with and without
it), and it costs 3,630 cells and 29 ps of the synthesis estimate.

Stale victims
-------------

13 of the 72 refusals left by 4299d0c were victim picks. In each, the write
waiting on the full row was back in W1 to compare again, found a way that
another drain had freed, and went on, so its row guard refused the victim in
the next cycle::

   P ... rowt 1 ... vo 1 sr 13 siu 0 gf 1 gfr 13 upc 1 upr 13
   REFUSE edge 1238 drained 382 slot 4f guard 1 ...
   GAP 3 at drain 384 cycle 1245 addr 012d0fa8

A victim is now picked only while its row is still full (448e496). All 13
went, and the refusals next to a drain-port gap fell from 10 to 3. The
review's mixed test (199 seeds, about 201,000 commits) gave 164 refusals with
room against 240 on 4299d0c, with no age violation, second victim or unknown.
The bench's interleave generator, run from the 1,500 further start addresses
on 4299d0c and on 448e496, differs in 26 interleave streams at DRAM latency 24, each
with one drain gap fewer now, and the first became drain_interleave_late. The remaining 59 are listed in the specification
(Known weaknesses).

Sequential streams and the bench
--------------------------------

The 4,800 sequential streams lose no slot with 4299d0c. Intake stalls once at
the first fill for 1 of the 300 start addresses (0x51b947b9, in all 16
settings), against 3 with release 4.0, and the bench's drain_stream_fold now
runs at 2.0000 in and out. The bench's backstep and interleave generators
were run from 1,900 further start addresses on both RTLs. Only three backstep
streams at DRAM latency 24 differ, each with one gap of 3 cycles on release
4.0 and none now. The gap is a refusal of the next line of a busy head that
is not the pick, which release 5.0 does not mend; the earlier burst start
puts the stream on a course that never meets it. The first of them became
drain_backstep_late. drain_burst_start checks the burst's first drain at the
port, and release 4.0 meets the same edge in each of its six bursts. In one
burst traced on both, the first commit came one cycle later on release 4.0
and the first beat still reached the pin at the same edge (commits at 514
and 513, ``dr_valid`` first high in the cycle of 518 on both). The readout
issues its part reads in cycles that intake leaves free, which was not traced
further. The twelve bench runs pass on 4299d0c with bench patches 1 to 5.

The sequential streams, the twelve bench runs and the backstep search gave
the same results on 448e496 as on 4299d0c. The sweep, the trial's RTL and the
search for start addresses are outside the repository.
