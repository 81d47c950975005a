Run 106: bench gaps R4 and R22, and the named assertions on bad RTL
===================================================================

The review record listed two bench gaps and one missing proof. No run had a
block with one forced high-degree repair symbol alone (R4), no run measured
the repair rate of a block at the interface's bound (R22), and no record
showed the RTL assertions named for R2 and R13 firing. Both cases were added
to existing runs, so the bench still has twelve runs, and each named
assertion was made to fire on a scratch copy of the repository. Everything ran on the
frozen RTL of commit 8e78d1a with the bench in the working tree on 7aef7af,
built into a build folder of its own.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model/gen_cases.py``
     - A fourth ``sizes`` block: K = K' = 20, B = 7, 16 repair symbols from
       ISI 142,165, the first 16 consecutive ISIs from K' up whose mean N is
       14, so that the mean N*G is exactly 4*B = 28. A new special check,
       ``bound``, refuses the case without such a block.
   * - ``tests/cases/sizes/``
     - regenerated (448 source and 776 output beats, before 308 and 524)
   * - ``tests/model/test_cases.py``
     - the ``bound`` check must reject a plain case, as the other special
       checks must
   * - ``tb/sanaga_fec_tb.sv``
     - The ``sizes`` run computes each block's mean N*G with the bench's
       own Tuple and fails a block of 16 or more repair symbols within the
       bound that averages more than 4 cycles per repair beat, or a case
       with no block exactly at the bound. The ``burst`` run sends the
       burst block again with REPAIR_COUNT = 1 after its figure, so that
       ISI 839 (N = 32) goes alone. The ``workload`` run prints each
       block's mean N*G.
   * - ``scripts/run_bench.sh``
     - prints ``RECORD`` lines beside ``FIGURE`` lines
   * - ``doc/verification.rst``, ``doc/model.rst``
     - test plan, records, results, misses, not-checked list, case list

The two new rates are printed as ``RECORD name value``. The sign-off command
reads every ``FIGURE`` line as a figure, so the three figures it records
keep their lines and values. The lone burst block runs after the burst
figure has been taken, and the at-bound block is in ``sizes``, which
prints no figure.

Results
-------

``make bench BUILD=<own folder>`` on SEED=1::

    PASS test=workload      1.1 s  FIGURE repair_cycles_per_beat 2.614 FIGURE source_cycles_per_beat 1.000
    PASS test=backpressure  0.9 s
    FAIL test=sizes         0.9 s  RECORD bound_repair_cycles_per_beat 4.811
    PASS test=small_k       0.5 s
    PASS test=burst         1.2 s  FIGURE burst_cycles_per_beat 7.667 RECORD burst_single_cycles_per_beat 7.323
    PASS test=hazard        0.8 s
    PASS test=reencode      0.5 s
    PASS test=back_to_back  0.7 s
    PASS test=apb           0.5 s
    PASS test=preset_write  0.5 s
    PASS test=resets        0.9 s
    PASS test=tlast         0.5 s
    all runs 9.1 s
    11 passed, 1 failed

From the logs::

    NOTE 463399.919 ns [sizes] block 3: 112 repair beats at 4.811 cycles per beat, mean N*G 28.00 (4*B = 28)
    ERROR 463399.919 ns [sizes] block 3: repair beats average 4.811 cycles per beat at a mean N*G of 28.00, more than 4
    NOTE 679779.919 ns [burst] burst block with ISI 839 (N = 32) alone: 32 repair beats at 7.323 cycles per beat
    NOTE 564959.919 ns [workload] block 2: 120 repair beats at 2.118 cycles per beat, source 1.000, mean N*G 12.92 (4*B = 20)

The sign-off bench check (``signoff run signoff/sanaga_fec.toml --only
design,bench -j 4``) agrees::

    FAIL  bench        15 of 16 items passed, 44 s
            fail run/test=sizes: BENCH FAIL: 1 errors, after: ERROR 463399.919 ns [sizes] block 3: repair beats average 4.811 ...
    figures: bench_repair_cycles_per_beat=2.614 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667

Its simulation took 12.955 s for all twelve runs, against 8.4 s before and
the 40 s that the command allows. The ``workload``, ``backpressure``,
``sizes`` and ``burst`` runs gave the same results and values with SEED=2
to 8. The model tests (60 passed) and ``make cases-check`` pass, and
``model/gen_doc.py --check`` is clean after the case table was regenerated.

.. list-table::
   :header-rows: 1

   * - rate
     - before
     - after
   * - ``bench_repair_cycles_per_beat`` (figure)
     - 2.614
     - 2.614
   * - ``bench_source_cycles_per_beat`` (figure)
     - 1.000
     - 1.000
   * - ``bench_burst_cycles_per_beat`` (figure)
     - 7.667
     - 7.667
   * - ``burst_single_cycles_per_beat`` (record)
     - not run
     - 7.323
   * - ``bound_repair_cycles_per_beat`` (record, bound 4.0)
     - not run
     - 4.811, a miss

The miss at the bound
---------------------

Every beat of the at-bound block is correct, and the bench's mean N*G of
28.00 agrees with the generator's. The rate is what fails. Its 16 symbols
have N = 11, 4, 5, 6, 31, 4, 31, 5, 6, 24, 5, 31, 4, 28, 23 and 6, so their
reads add up to 448 cycles for 112 beats, exactly the bound. But the repair
scheduler starts on a symbol only when its whole neighbour list is in one
of its two list buffers, and the tuple expansion fills a buffer at one
neighbour per cycle. A symbol with few reads followed by one with many
neighbours therefore leaves the banks idle until the long list is in. Five
pairs here do that (6 before 31, 4 before 31, 6 before 24, 5 before 31, 4
before 28). Counting each symbol as the larger of its N*G and the next
symbol's N gives 543 cycles and (543 - 11 + 2) / 111 = 4.811 cycles per
beat, the measured figure.

A scratch case with a block at B = 4 and a mean N of 16 (ISIs from
1,587,934, found with a vectorized copy of the Tuple) gave 5.810 cycles per
beat on the same bench binary. The same estimate gives 6.24 there, so at
B = 4 it is only a rough guide. That case is not in the bench.

The RTL is frozen, so the case stays in as a listed miss. The sign-off bench
check fails on it, and the mutants check, which needs every run to pass
with no mutant on, will fail as well. CI runs both in ``signoff-function``.

Bad inputs
----------

Each named assertion got a scratch copy of the repository under the
project's cache folder with one change, and only the run named below. Every
run failed.

.. list-table::
   :header-rows: 1

   * - assertion
     - change in the scratch copy
     - run
     - message
   * - ``one_access_bank0``
     - zero fill's busy input ``source_mask & 4'b1110`` (ignores source
       writes to bank 0)
     - sizes
     - ``[304684000] %Error: fec_bank_sched.sv:369: Assertion failed in
       sanaga_fec_tb.dut.u_bank_sched.one_access_bank0``
   * - ``one_access_bank1``
     - ``source_mask & 4'b1101``
     - sizes
     - ``[304692000] ... :370: ... one_access_bank1``
   * - ``one_access_bank2``
     - ``source_mask & 4'b1011``
     - sizes
     - ``[304666000] ... :371: ... one_access_bank2``
   * - ``one_access_bank3``
     - ``source_mask & 4'b0111``
     - sizes
     - ``[304675000] ... :372: ... one_access_bank3``
   * - ``reads_match_banks``
     - repair selection of a pair of tails taken for 3-beat tails too
       (``tail_beats[1]`` for ``tail_beats == 2'd2``), bank mask unchanged
     - sizes
     - ``[413914000] %Error: fec_bank_sched_repair.sv:240: Assertion failed
       in sanaga_fec_tb.dut.u_bank_sched.u_repair.reads_match_banks``
   * - ``first_beat_latency``
     - egress ``available`` counts an announced group from a copy of
       ``ready_valid`` one cycle late
     - workload
     - ``[294273000] %Error: fec_egress.sv:323: Assertion failed in
       sanaga_fec_tb.dut.u_egress.first_beat_latency``
   * - ``inside_block_follows_beats``
     - ingress flag updated on ``take`` instead of ``accept``
     - resets
     - ``[183327000] %Error: fec_ingress.sv:267: Assertion failed in
       sanaga_fec_tb.dut.u_ingress.inside_block_follows_beats``
   * - ``r1_beat_holds``
     - egress ``head_load`` tied to 1
     - backpressure
     - ``ERROR 304743.296 ns [backpressure] R1: stalled output beat changed
       or was withdrawn (tvalid 1 tuser 0x00000000 tlast 0)``, with the
       data mismatch of output beat 1 in the same cycle

The Verilator runs stop at the first failed assertion, so each copy shows
one message. The four bank copies differ only in the bank they expose, and
in each the first assertion to fire was that bank's own. The ``r1_beat_holds`` copy changes the
RTL, not the bench, because the bench cannot make a stalled beat change by
itself.

The new bench checks were given bad inputs the same way, reusing the bench
binary on scratch cases:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - rate at most 4 within the bound
     - the frozen RTL
     - fails at 4.811 (above)
   * - a block exactly at the bound
     - ``sizes`` case with the fourth block from FIRST_ISI = K' (mean N*G
       12.12)
     - ``ERROR ... sizes: no block of 16 or more repair symbols at a mean
       N*G of 4*B, so the bound went unchecked``. That block ran at 1.721
       cycles per beat and passed the rate check.
   * - lone burst symbol with N of 18 or more
     - ``burst`` case from FIRST_ISI = K'
     - ``ERROR ... burst: ISI 26 has N = 5, not a high-degree symbol``
   * - generator's ``bound`` check
     - the ``short`` case (model test)
     - AssertionError, as the test expects

Not done
--------

* The run does not pass: ``sizes`` fails on the frozen RTL, and so does the
  sign-off bench check. The mutants and coverage checks were not run on the
  new bench.
* The seed sweeps with all-zeros and all-ones starts, the ``+seed`` clock
  phases and Poppy were not repeated on the new bench. Only SEED=2 to 8 of
  the four changed runs were.
* Only B = 7 is run at the bound. The B = 4 case was a scratch probe.
* The review record's R4 and R22 rows, the README's test status and the
  run table were left alone. They still describe the bench before this run.
