Run 163: every repair block held to the supply model's span
==========================================================

Run 160 held only the blocks that wait for neighbour lists to the supply
model's span. A block that does not wait was held to 4 cycles per beat, and
to exactly T - F + D only at the envelope, so one idle read cycle in a block
below the envelope went unseen. The model gave all 15 spans of that run
exactly, so the bench now requires its span of every block, waiting or not.
The RTL did not change (RTL of e40dea3), and neither did the cases.

What changed
------------

``tb/sanaga_fec_tb.sv`` (commit d0b6785) gains ``hold_model_spans``. After
the case's blocks have run, it requires of each block with repair symbols
that all R*B repair beats arrived and that the first repair beat to the last
took exactly the span in ``spans.hex``. The model assumes ``m_axis_tready``
high, so the bench counts the cycles with it low from time 0, and a run that
calls the check with any such cycle fails instead of comparing. The other
checks, the FIGURE and the RECORD lines are unchanged.

The runs that call it are those that run their case's blocks whole with
``m_axis_tready`` high:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - blocks held
     - B, R of each block
   * - ``workload``
     - workload
     - 6
     - 4, 32 / 4, 32 / 5, 24 / 8, 24 / 6, 16 / 32, 16
   * - ``sizes``
     - sizes
     - 9
     - 5, 12 / 6, 12 / 7, 12 / 7, 16 / 4, 16 / 4, 16 / 7, 16 / 32, 16 / 4, 16
   * - ``small_k``
     - small_k
     - 2
     - 4, 8 / 4, 8
   * - ``burst``
     - burst
     - 1
     - 32, 2
   * - ``hazard``
     - hazard
     - 1
     - 4, 4
   * - ``reencode``
     - reencode
     - 1
     - 4, 14
   * - ``back_to_back``
     - back_to_back
     - 4
     - 4, 3 each
   * - ``preset_write``
     - short
     - 1
     - 4, 4

Four runs are not held. ``backpressure`` runs the ``sizes`` case with
``m_axis_tready`` toggling and then low at random, which the model does not
cover. ``apb``, ``resets`` and ``tlast`` send the ``short`` block one at a
time between register, reset and tlast tests, most of them paused, cut by a
reset or ended by a tlast error, and ``tlast`` holds ``m_axis_tready`` low
while the repair beats of one block wait. Their whole blocks could be held as well, but the check does
not pick them out. The later blocks of ``small_k``, ``burst``, ``hazard``
and ``back_to_back``, which run with a changed set or program, are not held
either.

Results
-------

``scripts/run_bench.sh build/bench_exact`` with SEED=1 on d0b6785::

    PASS test=workload               1.8 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    PASS test=sizes                  2.5 s  RECORD envelope_b4_repair_cycles_per_beat 4.000 RECORD envelope_b7_repair_cycles_per_beat 4.000 RECORD envelope_b32_repair_cycles_per_beat 4.000 RECORD limit_b4_repair_cycles_per_beat 4.048 RECORD supply_b4_repair_cycles_per_beat 4.127
    PASS test=burst                  2.2 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    all runs 17.0 s
    12 passed, 0 failed

Every one of the 25 blocks took exactly the model's span. The ten blocks
outside ``sizes`` and ``workload`` had never been compared with the model:

.. list-table::
   :header-rows: 1

   * - case
     - block
     - span (model and measured)
     - read cycles waiting
   * - small_k
     - 0 / 1
     - 51 / 51
     - 0
   * - burst
     - 0
     - 483
     - 0
   * - hazard
     - 0
     - 19
     - 0
   * - reencode
     - 0
     - 121
     - 13
   * - back_to_back
     - 0 to 3
     - 19 / 13 / 19 / 13
     - 0
   * - short (``preset_write``)
     - 0
     - 24
     - 0

The runs took 17.0 s against 11.0 s in run 160 because the machine was
loaded. The figures and records did not move.

Bad inputs
----------

The scratch repair scheduler of run 112 (``active`` held low for one read
cycle per block, in the first cycle that would read after the block's first
symbol) was rebuilt from the same change in ``build/scratch_idle`` and run
with the bench of commit 9ebbd81 (before) and of d0b6785 (after):

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - fail (block 2, 239 against 238, waits 15)
     - fail (blocks 2 to 5, each one cycle over)
   * - ``sizes``
     - fail (8 errors: blocks 4 to 8)
     - fail (17 errors: all nine blocks one cycle over)
   * - ``small_k``
     - pass
     - fail (52 and 52 against 51 and 51)
   * - ``burst``
     - pass
     - fail (484 against 483)
   * - ``hazard``
     - pass
     - fail (20 against 19)
   * - ``reencode``
     - pass
     - pass (absorbed)
   * - ``back_to_back``
     - pass
     - fail (20, 14, 20, 14 against 19, 13, 19, 13)
   * - ``preset_write``
     - pass
     - fail (25 against 24)
   * - ``backpressure``, ``apb``, ``resets``, ``tlast``
     - pass
     - pass (not held)

``small_k`` is the run that matters here: its two blocks at B = 4 with 8 repair
symbols each take 51 cycles for 31 beats (1.645 cycles per beat), far
inside any rate bound, and it passed on the copy before::

    ERROR 207499.919 ns [small_k] block 0: repair beats took 52 cycles, the supply model gives 51 with 0 waiting
    ERROR 207499.919 ns [small_k] block 1: repair beats took 52 cycles, the supply model gives 51 with 0 waiting
    BENCH FAIL: 2 errors

The idle cycle went unseen in three blocks that wait for lists: blocks 0
and 1 of ``workload`` (B = 4, waiting 144 and 110 read cycles) and the
``reencode`` block (waiting 13). It is assumed that their banks wait for a list
right after the held cycle, so the cycle costs nothing, but this was not
traced. The other 22 blocks each took one cycle more than the model.

A second scratch bench that calls the check after ``backpressure`` as well
failed that run alone::

    ERROR ... [backpressure] backpressure: m_axis_tready was low for 25046 cycles, so the supply model's spans do not apply
    BENCH FAIL: 1 errors

Not done
--------

* Only SEED=1 was run. The sweeps with SEED=2 to 8, the all-zeros and
  all-ones start states, ``+seed`` clock phases, Poppy and the gate-level
  runs were not repeated on the new check.
* The whole blocks in ``apb``, ``resets`` and ``tlast`` and the later blocks
  of four held runs are not compared with the model.
* An idle read cycle in a block that waits for lists can be absorbed, as in
  three blocks above.
