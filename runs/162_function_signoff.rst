Run 162: function checks of the top with the list-supply bench
==============================================================

The sign-off command's function checks of the top, on commit e2fd393 (the
bench and cases of run 160, RTL unchanged since run 113)::

    signoff run signoff/sanaga_fec.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

It took about 9.5 minutes (bench 77 s, coverage 80 s, mutants 409 s).

Results
-------

::

    N/A   lock         (no locked specification beside the checkout, so nothing was compared)
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 409 s
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667
    SIGNOFF PARTIAL sanaga_fec (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 113
     - run 162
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

The unreached points are the seven of run 113, and the survivors are the
same eight (8, 15, 24, 25, 92, 99, 101 and 106), each explained in the
verification plan (section Mutants). No mutant that was caught before
survives, so the bench was not changed for them. The new exact-span checks
do not catch mutant 15 (the b reducer's busy stuck at 1), because the b1
reducer's done still pushes each tuple on time.

Not done
--------

The verdict is SIGNOFF PARTIAL because only these checks ran. The slice's
function checks, the gate-level runs on the new case and the whole sign-off
were not run.
