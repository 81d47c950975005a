Run 110: a second block at the repair bound, at B = 4
=====================================================

The ``sizes`` run held one block exactly at the interface's repair bound, at
B = 7 (run 106), and after the repair scheduler's change of run 107 it
passed at 3.955 cycles per repair beat. A second block was added at the
bound at B = 4, where a symbol is a single group and the bound is one
neighbour read per cycle over the block. Everything ran on the RTL of
commit 7c26393 with the bench in the working tree, built into a build folder
of its own.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/gen_cases.py``
     - A fifth ``sizes`` block: K = K' = 20, B = 4, 16 repair symbols from
       ISI 1,587,934, the first 16 consecutive ISIs from K' up whose mean N
       is 16, so the mean N*G is exactly 4*B. K' = 20 is a supported pair
       at B = 4 and its program is already loaded for the other blocks. The
       search counts neighbours with a vectorized Tuple, because it runs
       over 1.6 million ISIs. The ``bound`` check now needs a block at the
       bound at both B = 4 and B = 7.
   * - ``tests/cases/sizes/``
     - regenerated (528 source and 920 output beats, before 448 and 776)
   * - ``tests/model/test_cases.py``
     - the ``bound`` check must reject the ``sizes`` case without its B = 4
       block and without its B = 7 block, and the vectorized count must
       equal the length of every neighbour list for 2,000 ISIs at three
       starts and three K'
   * - ``tb/sanaga_fec_tb.sv``
     - The ``sizes`` run needs a block at the bound at B = 4 and one at
       B = 7 and records each rate. The rate rule is unchanged.
   * - ``doc/verification.rst``, ``doc/model.rst``
     - bound blocks, test plan, records, results, misses, not-checked list,
       case list

The record ``bound_repair_cycles_per_beat`` was renamed
``bound_b7_repair_cycles_per_beat`` beside the new
``bound_b4_repair_cycles_per_beat``. No ``FIGURE`` line changed.

Results
-------

``make bench BUILD=<own folder>`` on SEED=1::

    PASS test=workload      1.1 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    PASS test=backpressure  1.8 s
    FAIL test=sizes         1.1 s  RECORD bound_b4_repair_cycles_per_beat 4.048 RECORD bound_b7_repair_cycles_per_beat 3.955
    PASS test=burst         1.7 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    all runs 10.9 s
    11 passed, 1 failed

From the ``sizes`` log::

    NOTE 492139.919 ns [sizes] block 3: 112 repair beats at 3.955 cycles per beat, mean N*G 28.00 (4*B = 28)
    NOTE 492139.919 ns [sizes] block 4: 64 repair beats at 4.048 cycles per beat, mean N*G 16.00 (4*B = 16)
    ERROR 492139.919 ns [sizes] block 4: repair beats average 4.048 cycles per beat at a mean N*G of 16.00, more than 4
    920 output beats checked, 528 source beats sent, 492.1 us

The sign-off bench check (``signoff run signoff/sanaga_fec.toml --only
design,bench -j 4``) agrees, with unchanged figures::

    FAIL  bench        15 of 16 items passed, 30 s
            fail run/test=sizes: BENCH FAIL: 1 errors, after: ERROR 492139.919 ns [sizes] block 4: repair beats average 4.048 ...
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667

Its simulation took 8.1 s for all twelve runs. The ``sizes`` and
``backpressure`` runs, the two on the changed case, gave the same results
with SEED=2 to 8. The model tests (63 passed), ``make cases-check`` and
``model/gen_doc.py --check`` pass, the last after the case table was
regenerated.

.. list-table::
   :header-rows: 1

   * - rate
     - run 107
     - run 110
   * - ``bench_repair_cycles_per_beat`` (figure)
     - 2.583
     - 2.583
   * - ``bench_burst_cycles_per_beat`` (figure)
     - 7.667
     - 7.667
   * - bound at B = 7 (record, bound 4.0)
     - 3.955
     - 3.955
   * - bound at B = 4 (record, bound 4.0)
     - not run
     - 4.048, a miss

The miss at B = 4
-----------------

Every beat of the block is correct. The 16 symbols have N = 4, 31, 4, 23, 8,
31, 14, 24, 7, 14, 4, 25, 5, 31, 13 and 18, 256 reads for 64 beats. With
``+verbose`` the first beat of each symbol comes exactly N cycles after that
of the symbol before, and the four beats of a symbol leave on consecutive
cycles, so the banks read one neighbour in every cycle of the block::

    symbol  N   first beat (cycles from the block's first repair beat)
    0       4   0
    1       31  31
    2       4   35
    ...
    14      13  234
    15      18  252, last beat 255

At B = 4 each read takes all four banks, and a symbol's beats are complete
only after its last read. The rate runs from the first repair beat to the
last, so it leaves out the first symbol's 4 reads and takes in the 3 cycles
of the last symbol's remaining beats: (256 - 4 + 3) / 63 = 4.048. No
schedule that reads one neighbour per cycle does better. At the bound at
B = 4 the bench's rule can only be met when the first symbol has N of 7 or
more. The miss is therefore between the interface's promise, which does
not say where a block's average starts and ends, and the bench's measure,
and not an idle cycle in the RTL. Counting cycles as (last - first + 1) /
beats would give 256 / 64 = 4.000 for this block, but that is a change to
the rule and to the figure that the sign-off command records, so it was not
made. The check stays in and fails.

The scratch probe of run 106 (ISIs from 1,587,934, mean N = 16) gave 5.810
with the frozen RTL, where the banks waited for each long list after a short
symbol.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - bound blocks at B = 4 and B = 7 (generator)
     - ``sizes`` case without its B = 4 block, then without its B = 7 block
     - ``AssertionError: no block of 16 or more repair symbols with a mean
       N*G of 4*B at B = 4``, and ``at B = 7``. Both are now model tests.
   * - bound blocks at B = 4 and B = 7 (bench)
     - the same two cases written to scratch folders and run on the bench
       binary
     - ``ERROR ... sizes: no block of 16 or more repair symbols at B = 4
       with a mean N*G of 4*B, so the bound went unchecked there`` and
       BENCH FAIL. Without the B = 7 block the same error names B = 7, next
       to the rate error of the B = 4 block.
   * - vectorized neighbour count
     - a scratch copy with d1 = 3 for every degree below 4
     - the model test fails
   * - rate at most 4 at the bound
     - the RTL itself
     - fails at 4.048 (above)

Not done
--------

* The ``sizes`` run fails, and so do the sign-off bench check and the
  mutants check, which needs every run to pass. The mutants and coverage
  checks were not run.
* The seed sweeps with all-zeros and all-ones starts, the ``+seed`` clock
  phases and Poppy were not repeated. Only SEED=2 to 8 of ``sizes`` and
  ``backpressure`` were.
* No B other than 4 and 7 is run at the bound.
* The review record, the README's test status, the run table and the
  pending list were left alone.
