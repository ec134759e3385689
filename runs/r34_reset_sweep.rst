==================================================================
Run r34: reset sweep bench for the reset of the tie event register
==================================================================

The cursor registers each answer of the tie resolver in ``tie_event``,
which the counters register once more and add to the Ties counter. With
the reset of ``tie_event`` removed (``rtl/mju_cursor.sv``, line 406, the
statement replaced by an empty one), an answer in cycle a+1 of a core
reset (Nueces-MJU interface, section 5) stays in the register through
the reset and is counted in the first cycles after it, so the Ties
counter reads 1 after a reset with no tie since. The interface,
section 8, gives 0. The testbench's core resets in mid-traffic read
every counter back, but none of them falls in the one cycle after a tie
answer. With the fault planted in a scratch copy of commit 62ff8e5, the
sign-off command's design, bench, coverage and mutant checks passed
(``signoff run signoff/mju.toml --only design,bench,coverage,mutants``).

::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 225 s

The fix is a bench and no RTL change. ``tests/reset_sweep_tb.sv``, an
extra bench in the three sign-off configurations, sends the same 160
unsigned keys on both row ports, so that every left row ties with one
right row. A reference join without a reset must count 160 rows on each
side, 160 pairs and 160 ties, with its pairs at most half the sweep
apart. The bench then resets the core (``rst_n`` low for three cycles)
at each of 24 consecutive cycles, 200 to 223 cycles after the first row
of a join is taken, reads all seven counters and LONGEST_TIE after each
reset, which must be 0, and ends with a complete join that must count
from 0. On the RTL the reference join's pairs leave at most 5 cycles
apart, so every phase of the tie answers is met about five times.

Local CI at commit e744821 (``.ci/run`` in a fresh clone, with an empty
home folder) ran the sign-off command's function checks with the new
bench:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 229 s

The same checks of revision B's and the grade's configurations at commit
85fa897 (``signoff run signoff/mju_b.toml`` and ``signoff/mju_fast.toml``,
``--only lock,design,bench,coverage,mutants``) pass as well, with 30 of 30
and 17 of 20 mutants caught in each.

The same checks on a scratch copy of commit e744821 with the fault
planted fail in coverage and mutants, on the new bench's run:

::

   PASS  design       14 of 14 items passed, 10 s
   ERROR coverage     1 of 2 items passed, 61 s
           error run: run sweep=24 of reset_sweep_tb does not pass: BENCH FAIL: 5 errors,
           after: ERROR cycle 3259: reset at offset 1: counter ties reads 1, expected 0
   PASS  bench        16 of 16 items passed, 65 s
   ERROR mutants      0 of 1 items passed, 79 s
   SIGNOFF FAIL mju (not signed off): 2 passed; failed: coverage, mutants

The results are compared in the following table.

=============================== ========================== ==========================
Figure                          Commit 62ff8e5             Commit e744821
=============================== ========================== ==========================
Function checks, fault planted  all pass                   coverage and mutants fail
Reset sweep bench, fault        not present                fails at offsets 1, 6, 11, 16 and 21
Mutants caught, all             30 of 30 (fault planted)   30 of 30
Mutants caught, control         17 of 20 (fault planted)   17 of 20
Line coverage                   871 of 873 (fault planted) 872 of 874 (99.8%)
Branch coverage                 299 of 301 (fault planted) 299 of 301 (99.3%)
=============================== ========================== ==========================

The bench check of the sign-off command runs the testbench alone, and
the extra bench counts in the coverage and mutant checks only and not
at a release. The three surviving control mutants are unchanged. No flow
stage reads the bench, so the layouts of release 1.0.2 are not affected.
