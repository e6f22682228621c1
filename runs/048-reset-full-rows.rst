048: reset_full_rows, a test for the count of filled rows
=========================================================

Removing the reset of ``filled_count`` in ``rtl/wpq_drain_sched.sv`` (line
309 at 317be88) passed every test of ``make ci``. Reading the scheduler: the
list of rows in fill order keeps its pointers' reset, so after a core reset
with k full rows held (k not 0 or 16) its count pops k stale entries and
leaves the read pointer k places ahead of the write pointer for good. From
then on every row that fills is pushed where the list never reads it, and
full rows are taken by the lowest-row search that stands behind the list.
No bench run held full rows at a core reset and then filled rows out of row
order: the apb run's rows 13, 31 and 59 fill in row order after a flush has
emptied the list.

bench/7-reset-full-rows.patch adds reset_full_rows to the reset_core run.
It holds five full rows (20 lines, below the watermark) at ``rst_core_n``,
then fills rows 59, 31 and 13 in that order behind 96 older lines and
flushes; the rows must give up their first lines in fill order.

Results, development build at 611ffab (the RTL of release 6.0):

* Poppy, in a scratch copy outside the repository, reset_full_rows
  alone, seeds 1 to 8: passes on ``rtl/`` (rows relieved 59, 31, 13) and
  fails with the mutant (13, 31, 59) for seeds 1 to 4, the only ones run
  with it. The joined reset_core run fails with the mutant in the same way.
* ``make function``: lock, design, bench (18 of 18), coverage and mutants
  pass; mutants keep the same four survivors (13, 14, 91, 110). The twelve
  bench runs took 15.2 s of Verilator's wall time together for 121 us
  simulated.
* ``signoff run signoff/wpq.toml --only faults``: 3 of 3 in 529 s. The new
  planted fault ``filled_count_no_reset`` is caught by the reset_core run
  ("full rows relieved in the order 13 31 59, expected their fill order 59
  31 13"), the other two as before.
