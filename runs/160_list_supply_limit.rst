Runs 160 and 161: the list-supply limit of the repair rate, measured
====================================================================

The repair envelope holds while every neighbour list is ready when the banks
want it. The tuple generator starts one tuple every 12 cycles and keeps at
most seven lists ahead of the banks, so a block inside the envelope with a
run of symbols that read in fewer than 12 cycles each can leave the banks
waiting and measure above 4 cycles per repair beat. The plan derived this by
reasoning, and no block of the testbench reached it. These runs give the
limit a measured figure on real ISIs. The RTL did not change (commit
e2fd393, RTL of e40dea3).

What changed
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/supply.py``
     - a cycle model of the repair phase with ``m_axis_tready`` high: tuple
       generator, four-entry queue, expansion, two list buffers, bank reads
       in groups (tails packed by row class), 16 output credits and the
       output path. It gives a block's span from the first repair beat to
       the last and the read cycles spent waiting for lists. Also a
       symbol-level estimate of the span, vectorized over windows of ISIs
   * - ``model/gen_supply.py``, ``model/supply_blocks.json``
     - the search (about four minutes) and its generated result
   * - ``model/gen_cases.py``, ``tests/cases/``
     - every case gains ``spans.hex`` (span and waiting cycles of each
       block from the model), checked against the model like the other
       files. The ``sizes`` case takes the worst block of the search at
       B = 4, and its ``supply`` check runs the model again on the ten
       searched blocks and needs that block in the case
   * - ``tests/model/test_cases.py``
     - the model against the 15 spans measured here, its read cycles
       against N*G, its estimate against it, and the bad inputs below (97
       tests, 12 s)
   * - ``tb/sanaga_fec_tb.sv``
     - reads ``spans.hex``. In ``sizes`` a block inside the envelope that the
       model says waits for lists must take exactly the model's span, a
       block at B = 4 that waits and exceeds 4 must be present, and its rate
       is printed as ``RECORD supply_b4_repair_cycles_per_beat``. In
       ``workload`` every block that waits must take exactly the model's
       span. The other checks, FIGURE and RECORD lines are unchanged

Model against the RTL
---------------------

The latencies that the plan does not give were measured with a scratch
build of the testbench and a probe module bound into the tuple generator,
the repair scheduler and the egress (Sanaga-FEC reference model, section
Supply model): 23 cycles from a tuple's start to its push in all 132 tuples
of the ``sizes`` run, 1 from push to pop, 2 from pop to the first list entry
written, 1 from a write to its read, 1 from a symbol's last read to the next
write into its buffer, and 8 from the last read of a block's first group to
its first beat on ``m_axis``. With these the model gave every measured span
exactly:

.. list-table::
   :header-rows: 1

   * - case
     - B, R, first ISI
     - measured span
     - model
     - read cycles waiting
   * - sizes
     - 5, 12, 12 / 6, 12, 18 / 7, 12, 20
     - 121 / 103 / 152
     - the same
     - 0
   * - sizes
     - 7, 16, 142,165 / 4, 16, 1,587,934
     - 439 / 255
     - the same
     - 0
   * - sizes
     - 4, 16, 919,377 / 7, 16, 268,786 / 32, 16, 5,659,360
     - 252 / 444 / 2,044
     - the same
     - 0
   * - sizes
     - 4, 16, 6,818,880
     - 260
     - 260
     - 12
   * - workload
     - 4, 32, 10 / 4, 32, 26 / 5, 24, 12
     - 328 / 328 / 238
     - the same
     - 144 / 110 / 15
   * - workload
     - 8, 24, 10 / 6, 16, 26 / 32, 16, 12
     - 278 / 158 / 910
     - the same
     - 0

The workload figure of 2.583 cycles per beat has been set by the list supply
all along: its two blocks at B = 4 wait 144 and 110 read cycles.

Search
------

``python3 model/gen_supply.py`` slid windows of R = 16, 24, 32, 48 and 64
consecutive ISIs over every ISI from 20 to 2^24 - 1 at K' = 20, B = 4 and 7.
The estimate ranked the windows inside the envelope, and the cycle model ran
them from the largest estimate down until one fell 8 cycles below the best
span (between 1 and 1,222 windows per search). On 600 random windows (150
at each of B = 4 and 7 with R = 16 and 32) the estimate was 0 to 4 cycles
below the model and never above, and a model test repeats this on 32
windows spread over the ISIs.

::

    B = 4, R = 16: ISI 6818880, span 260, 4.127 cycles per beat, idle 12 + 0, T 250 of 254
    B = 4, R = 24: ISI 1744629, span 379, 3.989 cycles per beat, idle 19 + 0, T 362 of 382
    B = 4, R = 32: ISI 13516983, span 473, 3.724 cycles per beat, idle 39 + 0, T 437 of 511
    B = 4, R = 48: ISI 8605736, span 666, 3.487 cycles per beat, idle 80 + 0, T 596 of 774
    B = 4, R = 64: ISI 13516992, span 865, 3.392 cycles per beat, idle 191 + 0, T 675 of 1021
    B = 7, R = 16: ISI 268786, span 444, 4.000 cycles per beat, idle 0 + 0, T 446 of 446
    B = 7, R = 24: ISI 1744634, span 668, 4.000 cycles per beat, idle 0 + 0, T 670 of 670
    B = 7, R = 32: ISI 6312682, span 880, 3.946 cycles per beat, idle 0 + 0, T 904 of 916
    B = 7, R = 48: ISI 6818879, span 1193, 3.561 cycles per beat, idle 0 + 0, T 1196 of 1343
    B = 7, R = 64: ISI 15465131, span 1454, 3.253 cycles per beat, idle 0 + 0, T 1456 of 1790

Only the block at B = 4 and R = 16 exceeds 4. Its N are 5, 28, 31, 31, 31, 4,
5, 31, 4, 31, 4, 6, 4, 4, 5 and 26 (T = 250, F = 5, D = 3, envelope 254). The
run of short symbols from the eleventh on uses up the lists queued ahead,
and the lists of the last two symbols come 5 and 7 cycles late, so the block
takes 250 - 5 + 3 + 12 = 260 cycles for 63 beats, 4.127 cycles per beat. At
B = 7 no block waits at all. The plan's estimate of about 5.3 cycles per beat
needs long runs of N = 3, which real ISIs at K' = 20 do not give.

Bench
-----

``scripts/run_bench.sh`` with SEED=1 on commit e2fd393::

    PASS test=workload               1.1 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    PASS test=sizes                  1.6 s  RECORD envelope_b4_repair_cycles_per_beat 4.000 RECORD envelope_b7_repair_cycles_per_beat 4.000 RECORD envelope_b32_repair_cycles_per_beat 4.000 RECORD limit_b4_repair_cycles_per_beat 4.048 RECORD supply_b4_repair_cycles_per_beat 4.127
    all runs 11.0 s
    12 passed, 0 failed

From the ``sizes`` log::

    NOTE 782099.919 ns [sizes] block 8: 64 repair beats in 260 cycles, 4.127 cycles per beat; T 250, F 5, D 3, T - F + D 248, envelope T <= 254; supply model 260 cycles with 12 waiting

``sizes``, ``workload`` and ``backpressure`` passed again with SEED=2 to 8
and with the all-zeros and all-ones start states, with the same figures
and records. ``make cases-check`` takes 3.2 s and the model tests 12 s.

.. list-table::
   :header-rows: 1

   * - record
     - before
     - run 160
   * - list-supply limit at B = 4
     - known by reasoning only (about 5.3 in the limit of N = 3 against 33)
     - 4.127 measured, block inside the envelope from ISI 6,818,880, exactly
       the model's 260 cycles
   * - list-supply limit at B = 7
     - not known
     - none above 4 in the search
   * - ``sizes`` run
     - pass
     - pass, with the block in it

Bad inputs (run 161)
--------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - scratch copy of the tuple generator that starts the fifteenth tuple
       of every block one cycle late, and the later ones with it
     - BENCH FAIL in ``sizes`` (block 8 took 261 cycles, not the model's
       260) and in ``workload`` (329, 329 and 239 cycles, not 328, 328 and
       238); the other ten runs pass
   * - ``sizes`` case whose ``spans.hex`` came from a model with a tuple
       every 11 cycles
     - BENCH FAIL: the model's 258 cycles against the measured 260
   * - ``sizes`` case without the block that waits
     - BENCH FAIL: ``no block of 16 or more repair symbols inside the
       envelope at B = 4 that waits for lists above 4 cycles per beat``
   * - the same case, a ``spans.hex`` with one word changed, and an 11-cycle
       generator in the model
     - the case generator and the model tests refuse each

A first scratch copy, which held back the ninth tuple of a block for one
cycle at the queue, passed every run. That list was not the last one that
the banks waited for, and the next list still came on time, so the cycle
was absorbed. The copy above moves every later tuple instead. From the
scratch generator::

    ERROR 782099.919 ns [sizes] block 8: inside the envelope, the banks wait 12 read cycles for lists, so repair beats must take the supply model's 260 cycles, took 261
    ERROR 564779.919 ns [workload] block 0: in the workload, the banks wait 144 read cycles for lists, so repair beats must take the supply model's 328 cycles, took 329

Not done
--------

* A block that does not wait for lists is still held to 4 cycles per beat,
  and to T - F + D only at the envelope, not to the model's span, although
  the model gave all 15 spans exactly.
* The search covers K' = 20 and the ten (B, R) pairs above, and relies on
  the estimate's shortfall staying within the 8-cycle margin for windows
  that were not run through the cycle model.
* Poppy, the ``+seed`` clock phases and the gate-level runs were not
  repeated on the new case.
* The interface, the plan, the README and the review record were left alone.
