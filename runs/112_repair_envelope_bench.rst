Run 112: blocks at the repair envelope in the model and the testbench
======================================================================

Run 110 showed that a block at a mean N*G of exactly 4*B can measure more
than 4 cycles per repair beat with the banks reading in every cycle, because
the first-to-last measure leaves out the first group's reads and takes in
the drain after the last read. The interface now promises the rate inside a
repair envelope that counts both (Sanaga-FEC interface, section
Throughput). For a block of R symbols of B beats, T is the sum of the read
cycles of its groups, F the reads of the first symbol's first group, and D
the drain after the last read. The envelope is T <= 4*(R*B - 1) + F - D,
and with no idle read cycle the repair beats take exactly T - F + D cycles
from the first to the last. This run puts blocks exactly at the envelope
into the ``sizes`` case and checks them to the cycle. Everything ran on the
RTL of commit e40dea3, whose only RTL change after the layouts of run 111
is a reflowed comment.

What changed
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/gen_cases.py``
     - ``envelope_terms`` gives T, F and D from the N of a block's symbols
       in output order, for B mod 4 of 0 or 3, where no tail is packed.
       ``envelope_first_isi`` takes the first 16 consecutive ISIs from K' up
       that lie exactly at the envelope with a first symbol below the
       block's mean N. Its vectorized window sums only pick the candidates
       whose T - F is within reach of the possible D (only N = 3 can raise
       D above g_last - 1), and each candidate is then counted in full.
       Three such blocks, at B = 4, 7 and 32, were added to ``sizes``. The
       ``bound`` check needs all three, and the block of run 110 outside
       the envelope.
   * - ``tests/cases/sizes/``
     - regenerated (1,388 source and 2,468 output beats, before 528 and
       920)
   * - ``tests/model/test_cases.py``
     - the ``bound`` check must reject a case without each of the four
       blocks, and T, F and D are checked on the block of run 110 and on
       short last groups
   * - ``tb/sanaga_fec_tb.sv``
     - ``repair_envelope`` gives T, F and D from the bench's own Tuple, in
       one forward pass. Run ``sizes`` requires at most 4 cycles per beat
       inside the envelope, exactly T - F + D cycles at it, exactly T - F +
       D for the block of run 110, and a block at the envelope with a short
       first symbol at each of B = 4, 7 and 32. It records each rate.
   * - ``doc/model.rst``, ``doc/verification.rst``
     - case list, envelope terms, test plan, records, results, bad inputs,
       the run-110 miss now the known limit, and the not-checked list

K' = 20 serves all three blocks, including B = 32, where L*G = 41*8 = 328
rows per bank is inside the limit of 512. All three searches together take
about a second, and ``make cases-check`` takes 2.7 s.

.. list-table::
   :header-rows: 1

   * - B
     - first ISI
     - T
     - F
     - D
     - envelope
     - S derived
     - S measured
     - cycles per beat
   * - 4
     - 919,377
     - 254
     - 5
     - 3
     - 254
     - 252
     - 252
     - 4.000
   * - 7
     - 268,786
     - 446
     - 4
     - 2
     - 446
     - 444
     - 444
     - 4.000
   * - 32
     - 5,659,360
     - 2,048
     - 7
     - 3
     - 2,048
     - 2,044
     - 2,044
     - 4.000
   * - 7 (run 106)
     - 142,165
     - 448
     - 11
     - 2
     - 453
     - 439
     - 439
     - 3.955
   * - 4 (run 110)
     - 1,587,934
     - 256
     - 4
     - 3
     - 253
     - 255
     - 255
     - 4.048

Results
-------

``scripts/run_bench.sh`` on commit 0846815 with SEED=1 (build 78 s)::

    PASS test=workload      1.3 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    PASS test=backpressure  1.5 s
    PASS test=sizes         1.7 s  RECORD envelope_b4_repair_cycles_per_beat 4.000 RECORD envelope_b7_repair_cycles_per_beat 4.000 RECORD envelope_b32_repair_cycles_per_beat 4.000 RECORD limit_b4_repair_cycles_per_beat 4.048
    PASS test=burst         1.2 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    all runs 10.5 s
    12 passed, 0 failed

From the ``sizes`` log::

    NOTE 752319.919 ns [sizes] block 5: 64 repair beats in 252 cycles, 4.000 cycles per beat; T 254, F 5, D 3, T - F + D 252, envelope T <= 254
    NOTE 752319.919 ns [sizes] block 6: 112 repair beats in 444 cycles, 4.000 cycles per beat; T 446, F 4, D 2, T - F + D 444, envelope T <= 446
    NOTE 752319.919 ns [sizes] block 7: 512 repair beats in 2044 cycles, 4.000 cycles per beat; T 2048, F 7, D 3, T - F + D 2044, envelope T <= 2048
    2468 output beats checked, 1388 source beats sent, 752.3 us

The ``sizes`` and ``backpressure`` runs, the two on the changed case, passed
with SEED=2 to 8 and with the all-zeros and all-ones start states, with the
same records. The model tests (67 passed), ``make cases-check`` and
``model/gen_doc.py --check`` pass. The FIGURE lines are unchanged.

.. list-table::
   :header-rows: 1

   * - record
     - run 110
     - run 112
   * - block of run 110 at B = 4
     - 4.048, a miss against 4
     - 4.048, exactly its derived 255 cycles (outside the envelope)
   * - block of run 106 at B = 7
     - 3.955
     - 3.955 (inside the envelope)
   * - envelope at B = 4, 7 and 32
     - not run
     - 4.000 each, exactly T - F + D
   * - ``sizes`` run
     - fail
     - pass

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - envelope blocks (generator)
     - ``sizes`` without its block at the envelope at B = 4, then B = 7,
       then B = 32, and without the block of run 110
     - ``AssertionError: no block of 16 or more repair symbols at the
       envelope with a short first symbol at B = 4`` (and 7 and 32), and
       ``... at B = 4 with a mean N*G of 4*B outside the envelope``. All
       four are model tests.
   * - envelope blocks (bench)
     - the same four cases written to scratch folders and run as ``sizes``
       on the bench binary
     - BENCH FAIL with ``no block of 16 or more repair symbols at the
       envelope with a short first symbol at B = 4, so the envelope went
       unchecked there`` (and 7 and 32), and ``... outside the envelope, so
       the limit went unchecked``, 1 error each
   * - exact span T - F + D
     - scratch scheduler with one idle read cycle per block (below)
     - BENCH FAIL in ``sizes`` with 7 errors

The scratch scheduler was a copy of rtl/fec_bank_sched_repair.sv in the
build folder, built into a bench of its own with the file list of the
sign-off bench pointed at it. In the copy ``active`` became ``active_ready
&& !hold_cycle``, where ``hold_cycle`` is the first cycle after the block's
first symbol in which the scheduler would read, and two new flops, cleared
by ``flush`` at every block start, let it happen once per block. The copy
was not kept. Its ``sizes`` run::

    ERROR ... block 4: outside the envelope at a mean N*G of 4*B, repair beats took 256 cycles, derived 255
    ERROR ... block 5: repair beats average 4.016 cycles per beat inside the envelope, more than 4
    ERROR ... block 5: at the envelope, repair beats took 253 cycles, not T - F + D = 252
    ERROR ... block 6: repair beats average 4.009 cycles per beat inside the envelope, more than 4
    ERROR ... block 6: at the envelope, repair beats took 445 cycles, not T - F + D = 444
    ERROR ... block 7: repair beats average 4.002 cycles per beat inside the envelope, more than 4
    ERROR ... block 7: at the envelope, repair beats took 2045 cycles, not T - F + D = 2044
    BENCH FAIL: 7 errors

The other eleven runs passed on the copy. The block of run 106, inside the
envelope, took 440 cycles instead of 439 and passed, because a block inside
is held only to 4 cycles per beat.

Not done
--------

* No block at B mod 4 of 1 or 2 is run at the envelope. Their short tails
  share read cycles, and neither the model's T nor the bench's models that
  packing, so both refuse or skip those B.
* Poppy and the ``+seed`` clock phases were not repeated on the new case.
* The interface, the plan, the README, the review record and the pending
  list were left alone.
