=============================================
Run r02: testbench, coverage and mutants on RTL
=============================================

The sign-off command ran its function checks on the RTL at commit 494e90d
(``LANES`` = 4 then) with ``signoff run signoff/mju.toml --only
lock,design,bench,mutants,coverage``, and again on the design and bench
checks after ``LANES`` was set to 3. Every testbench run passes, and the
command's own lines were these.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 16 s
   PASS  coverage     3 of 3 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 170 s
   figures: bench_rows_per_cycle=1 bench_pairs_per_cycle=1 bench_tie_cycles=3

The figures are summarized in the following table.

=============================== ============ ==========================
Figure                          Result       Bar
=============================== ============ ==========================
rows_per_cycle (workload)       1.000        at least 1.0
pairs_per_cycle (workload)      1.000        at least 1.0
tie_cycles (workload)           3            at most 5
line coverage                   99.8%        90%
branch coverage                 99.3%        90%
mutants caught, all             29 of 30     26 of 30
mutants caught, control         17 of 20     14 of 20
simulation time, all runs       0.66 s       40 s
=============================== ============ ==========================

Four mutants survived. Each was read against the RTL, and none has a test
yet, so each stays listed here as a weakness of the testbench.

- ``mju_config_cdc``, ``ring_reset`` stuck at 0 in ``snapshot_idle``. A
  snapshot request cannot arrive while the ring reset holds the node, so
  the term is redundant as far as the ports can reach. Not proved.
- ``mju_cursor``, reset value of ``fill_valid`` inverted. One spurious
  run-buffer write follows the reset, into a group that no job reads before
  it is filled again. Not proved.
- ``mju_cursor``, reset of ``read_enable`` removed. One spurious staging read
  follows the reset, and its data is never used. Not proved.
- ``mju_cursor``, index of ``side_done`` in ``left_row`` inverted. The drain
  of one side masks the difference in every case the testbench reaches. A
  join where one side ends while the other still has a prefix tie pending
  might show it, and no run builds that case yet.

The four-state Icarus check (``scripts/four_state.sh``) passed with no
unknown control output in 425 core cycles after reset. It was run once on a
scratch copy of the RTL with ``scan_out`` driven unknown and failed there,
as it should (425 of 425 cycles unknown).
