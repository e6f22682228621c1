036: release 3.0, whole sign-off in the development checkout
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran twice in the development
checkout, at 5723a71 and at 56ee766, each rebuilding the layout from the
stage that had changed. The first found two misses and the second passed
sign-off with two of the project's steps failing on what the new layout
showed them.

First run (5723a71)
-------------------

Sign-off failed on power and IR, and the clock report on insertion::

   ERROR power  error run: power.workload is plusargs, or one of the bench's runs:
     test=workload+drain_stream+drain_stream_stall+drain_stream_fold, ...
   clock report FAIL: FAST insertion 379.2 ps, SLOW insertion 378.5 ps

The drain streams had been joined to the workload run, so the power
configuration's ``test=workload`` named no run. They now join the latency
run, and the workload run that gives the activity for power stays alone.

The tree builder had made the core tree 8 to 11 levels deep with 727
buffers, where release 2.0's placement gave 7 to 9 levels and 515. The
latest sinks (``fe_rsp_data`` behind the read gate) had four buffer levels
under the root gate instead of two, and the insertion stage's SLVT swaps
took the latest sink only from 387.7 to 378.9 ps. Builder runs of the tree
stage alone on the same placement:

.. list-table::
   :header-rows: 1

   * - Leaf clusters and options
     - Latency at the builder
     - Depth
   * - 30 sinks within 40 um (as before)
     - 338.1 to 377.6 ps
     - 8 to 11
   * - the same with ``-balance_levels``
     - 338.1 to 377.6 ps
     - 8 to 11
   * - the same with a BUFx24 root buffer
     - 347.1 to 382.4 ps
     - 9 to 11
   * - 35 within 45 um
     - 305.3 to 341.2 ps
     - 8 to 9
   * - 40 within 50 um
     - 316.5 to 360.8 ps
     - 8 to 10
   * - 40 within 60 um, and 50 within 60 um
     - 297.0 to 337.2 ps
     - 7 to 9

The flow now builds leaf clusters of up to 40 sinks within 60 um (56ee766).
The largest clock slew at a register stayed at 37.5 ps.

Second run (56ee766)
--------------------

SIGNOFF PASS with 29 checks passed (record not applicable, since the run
wrote ``runs/signoff.csv``). The insertion stage found no sink over 340 ps.
Two project steps failed:

* ``worst-paths`` stopped on SHIFT's worst setup path, now the
  ``set_max_delay`` path from ``u_config.select_slow`` into the clock mux's
  first stage (+613.6 ps), which has no clock edge. The script now takes
  such a path from 0 to its bound.
* ``check-scan-shift-routed`` lost chain 7 at its scan-out gate, because
  repair had put a pair of inverters between the gate and the port buffer.
  The tracer now passes inverters there and counts them with the chain's
  other inversions. The routed chains then shifted with no mismatch (16
  chains, 1,204 edges), and the planted broken chain was still caught.

.. list-table:: Release 2.1 (run 033) against this run
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Run 036
   * - Setup at SS, FAST / SLOW / SHIFT
     - +33.5 / +160.3 / +617.2 ps
     - +64.1 / +162.4 / +613.6 ps
   * - Hold, worst mode, SS / TT / FF
     - +34.8 / +8.6 / +10.9 ps
     - +27.4 / +7.1 / +8.5 ps
   * - Insertion from ``ck_a``, skew at SS
     - 345.2, 49.9 ps
     - 339.0, 56.0 ps
   * - Standard cells (spares), hold cells
     - 61,046 (1,309), 1,575
     - 61,725 (1,309), 1,362
   * - Power: standard cells at full load, all, idle share
     - 29.288, 88.17 mW, 2.39%
     - 29.652, 88.52 mW, 2.21%
   * - IR drop, VDD / VSS
     - 7.24 / 9.30 mV
     - 7.72 / 7.80 mV

Not run here: the release bars (``--release``), which run 037 applies to a
clean checkout.
