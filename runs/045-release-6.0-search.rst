045: release 6.0, a search over all slots for the drain pick
==============================================================

Release 5.0 left 59 refused commits with readout room in the sweep of 1,055
mixed streams outside the repository, 3 of them next to a gap at the drain
port. Two streams held 44 of them, each with only two DRAM-bank lists in use
and 190 lines held. In every one the pick was the oldest head, its next line
was in the same row as the beat about to enter W1, and no other head was
within one epoch of the oldest::

   P age 2 ps 9c com 1 ... hp 1 hb 0 ... nr 0 nb 1 nn 1 nxt 5b ... ff 0 fr 0 ... upc 1 upr 16
   REFUSE edge 1003 drained 264 slot 5b guard 1 ...

The line that the order allowed was the one after 5b, two links from the
pick. Release 5.0's trial of a second link read (run 041) reached some of
these and cost 3,630 cells. A search over the whole line state reaches any
line of the age window, so it was tried in its place.

Forms tried
-----------

All forms were measured in the sweep and synthesized (``make synth`` in a
scratch checkout). The sweep, its harness and the scratch RTL are outside
the repository.

.. list-table::
   :header-rows: 1

   * - Form
     - Refused with room
     - Next to a port gap
     - Synthesis
   * - release 5.0 (4e91359)
     - 59
     - 3
     - 55,403 cells, +10 ps
   * - lowest window line found in the pick cycle, combinational
     - 2
     - 0
     - 60,274 cells, -129 ps
   * - lowest and highest line, registered, checked in the next cycle
     - 1
     - 0
     - 60,811 cells, -16 ps
   * - the same with the window epoch registered and the pick left out after
       the search (333041d)
     - 1
     - 0
     - 59,358 cells, +8 ps

The combinational form ran from the ranking registers through the epoch
compare of all 256 lines and the search into the pick register. Registering
the two ends takes the search off the pick path, and the second end covers
the case where the lowest line is in the row about to be guarded. The one
refusal left is H4, the oldest head committing with its next line two
epochs younger.

The first layout (at 333041d, search registers on the free core clock) had
skew 65.1 ps and insertion 346.5 ps at SS against release 5.0's 39.3 and
322.2. The tree had 667 buffers against 549 and 533 leaf buffers against
468. The search registers were moved to the drain clock (e5591cf), which
also keeps them out of the idle clock load. The tree then came out at 780
buffers and 607 leaves, with skew 60.2 ps and insertion 344.1 ps. The extra
latency sits in the trunk and the drain root gate, which the tree builder
sized to ICGx6p67DC (28.7 ps) where release 5.0 had an ICGx3 (19.7 ps), and
the write and read root gates stand at the west edge, 143 um from the mux,
where release 5.0's stood 40 um further east. Release 4.0 had 343.8 ps, so
the figure is not new, and the 350 ps limit holds.

Development sign-off at e5591cf
-------------------------------

With bench patch 6 in the testbench, ``make signoff SIGNOFF_FLAGS=--record``
gave SIGNOFF PASS (29 passed). The worst setup path at SS now runs through
the search, from a line's epoch flop to ``search_last`` (+47.6 ps). Hold
+8.7 ps (TT, an output), total power 89.62 mW against release 5.0's 88.60.
The mutant check passed, with survivors 13 (a stuck bit in the search's last
line of group 13), 14, 91 and 110. The run was stopped during idle power,
because the design review's fault H8 (the pick and the marked line dropped
after the search, so a candidate was often lost) was being mended, and its
figures were not kept.
