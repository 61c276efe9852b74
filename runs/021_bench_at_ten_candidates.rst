Run 087: the bench at CANDIDATES = 10
=====================================

A one-line fault in the search sequencer passed every CI test: the step
from one column-pass column to the next, ``next_dx = pass_dx + 6'd1``,
written as ``pass_dx - 6'd1``. The sign-off bench builds the partitions as
written, at ``CANDIDATES`` = 8. There the row passes cover dx -16 to +15
and the column passes only +16, so the step is taken once a block, at the
end of the last pass, and the dx it leaves is cleared by the next block
before anything uses it. At 10 the row passes cover dx -16 to +13 and the
column passes +14, +15 and +16. With the reversed step the column passes
go from +14 down to -16, wrap to +47 and come down to +16. Dx +15 is then
never searched while candidates outside the search range are, so the
block's vector, SAD and metric change.

The sign-off bench allows no parameter override, so the missing test is an
own check. ``make bench-candidates`` (``scripts/bench_candidates.py``)
copies the RTL, gives each of the top's four ``tcm_search`` instances
``CANDIDATES`` = 10, builds the design's bench with Verilator and runs its
twelve runs. The same script applies a patch to the copy for the bad case.

Run 087 is ``make bench-candidates THREADS=8`` on commit 2661f0a (the RTL
and bench of 924a528), 2 min 50 s::

    bench-candidates: PASS (12 runs at CANDIDATES=10, workload cycles_per_block 1024, 168.4 s)
    bench-candidates: CANDIDATES=10 +test=workload +seed=1: BENCH FAIL cycle 23281 (21161974): partition 1 frame 1 (number 4) row 1 column 2: got a7e4a09000a60009 expected 5844b25000a29009
    bench-candidates: PASS (the bad case fails 10 of 12 runs with BENCH FAIL, 169.2 s)

.. list-table::
   :header-rows: 1

   * - build
     - RTL
     - runs passed
     - cycles per block (workload)
   * - ``CANDIDATES`` = 8
     - as written
     - 12 of 12 (sign-off bench of run 083)
     - 1,217
   * - ``CANDIDATES`` = 8
     - column step reversed
     - 12 of 12
     - 1,217
   * - ``CANDIDATES`` = 10
     - as written
     - 12 of 12
     - 1,024
   * - ``CANDIDATES`` = 10
     - column step reversed
     - 2 of 12 (both ``reset_sweep`` seeds)
     - none

The two rows with the reversed step at 8 and without a patch in expected
failure mode were run by hand with the same script before the commit: at 8
the fault passes every run, and the check in expected-failure mode fails on
the RTL as written (``no run printed BENCH FAIL``).

CI (``.ci/run`` in a clean clone of ef0d61b, empty home) passed in 39 min
35 s, of which the new check took about 2 min 20 s (19:21:33 to 19:23:55 by
its folders' times) with the same lines as above. CI took 22 to 24 min at
the last landings. The rest of the run was slower on this machine, and the
cause was not looked into.

Not run: ``CANDIDATES`` = 9, the extra benches at 10, and the mutant draw at
10, which the sign-off tool makes only on the RTL as written.
