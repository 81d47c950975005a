Run 164: function checks of the top with the exact-span bench
=============================================================

The sign-off command's function checks of the top on commit d0b6785, the
bench of run 163 with every case block held to the supply model's span (RTL
and cases unchanged since runs 113 and 160)::

    signoff run signoff/sanaga_fec.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_exact

It took about 12 minutes (bench 105 s, coverage 106 s, mutants 492 s) on a
loaded machine.

Results
-------

::

    N/A   lock         (no lock file to compare against)
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 492 s
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667
    SIGNOFF PARTIAL sanaga_fec (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 162
     - run 164
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines
     - 99.6% (1,379 of 1,384)
     - 99.6% (1,379 of 1,384)
   * - branches
     - 98.9% (603 of 610)
     - 98.9% (603 of 610)
   * - mutants, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - mutants, control
     - 80% (16 of 20)
     - 80% (16 of 20)
   * - bench figures
     - repair 2.583, source 1, burst 7.667
     - the same

The survivors are the same eight as in runs 113 and 162 (8, 15, 24, 25, 92,
99, 101 and 106), so the exact spans killed none of them. Mutant 15 (the b
reducer's busy stuck at 1) is the only one of them that touches the repair
phase, and it still changes no span, because the b1 reducer's done pushes
each tuple on time.

Not done
--------

The verdict is SIGNOFF PARTIAL because only these checks ran. The slice's
function checks, the gate-level runs and the whole sign-off were not run on
the new bench.
