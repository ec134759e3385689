===============================================
Run r02: testbench, coverage and mutants on RTL
===============================================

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

Four mutants survived. Each was read against the RTL and the
specification, and none changes what the ports show for any input the
specification allows, so none has a test that could catch it. They stay
listed here as the testbench's known blind spots.

- ``mju_config_cdc``, ``ring_reset`` stuck at 0 in ``snapshot_idle``. It
  differs only in the first cycle of a ring reset, where it can change the
  held clear bit of a snapshot request that the reset then withdraws. The
  bit is rewritten by the next request before the core reads it.
- ``mju_cursor``, reset value of ``fill_valid`` inverted. One run-buffer
  write follows the reset, at a group and index that are refilled from
  index 0 before any job reads them.
- ``mju_cursor``, reset of ``read_enable`` removed. With a reset of at least
  two cycles, the minimum that the interface states, the extra staging read
  falls inside the reset and its data is never used. A one-cycle reset
  pulse, which the interface forbids, shows it.
- ``mju_cursor``, index of ``side_done`` in ``left_row`` inverted. It
  differs only while the left side is done and its head holds a valid row,
  which needs an entry after the side's last one. The port is closed after
  ``tlast``, so only an end-only beat without ``tlast`` (a protocol error
  with an undefined result) reaches it.

The ``core_reset`` run gained a step for the third case: the shortest legal
reset (two cycles) during a one-side drain, with the next join's keys below
the aborted rows. It passes on the RTL and failed on a scratch copy with a
one-cycle reset pulse and the mutant in place.

The four-state Icarus check (``scripts/four_state.sh``) passed with no
unknown control output in 425 core cycles after reset. It was run once on a
scratch copy of the RTL with ``scan_out`` driven unknown and failed there,
as it should (425 of 425 cycles unknown).
