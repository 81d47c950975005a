Run 113: function checks of both levels with the envelope bench
================================================================

With the ``sizes`` run passing again (run 112), the sign-off command's
bench, coverage and mutants checks can run on the current RTL. They ran
at both levels on commit 0846815, each into an output folder of its own:

::

    signoff run signoff/sanaga_fec.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
    signoff run signoff/fec_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_slice

The RTL is that of the layouts of run 111 apart from a reflowed comment in
the repair scheduler. The top took about 9 minutes (bench 72 s, coverage
73 s, mutants 382 s), the slice about 5.

Results
-------

Every run passes at both levels, and so does every coverage and mutant bar.
Each check still fails, and both verdicts are SIGNOFF FAIL, on one item
only, the pending row that nothing fails under any more::

    FAIL  bench        16 of 17 items passed, 72 s
            fail pending/run/test=sizes: nothing fails under the pending row sanaga_fec:bench:run/test=sizes: remove the row
    FAIL  coverage     3 of 4 items passed, 73 s
            fail pending/run: nothing fails under the pending row sanaga_fec:coverage:run: remove the row
    FAIL  mutants      2 of 3 items passed, 382 s
            fail pending/run: nothing fails under the pending row sanaga_fec:mutants:run: remove the row
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667

The slice gives the same three lines for its own rows
(``fec_slice:bench:run/test=sizes``, ``fec_slice:coverage:run`` and
``fec_slice:mutants:run``). The lock check was not applicable in the
worktree, which has no lock to compare with.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sanaga_fec``
     - ``fec_slice``
   * - bench runs passed
     - 12 of 12
     - 12 of 12 (through the top, at ``u_slice0`` to ``u_slice3``)
   * - lines
     - 99.6% (1,379 of 1,384)
     - 100% (143 of 143)
   * - branches
     - 98.9% (603 of 610)
     - 92.6% (25 of 27)
   * - mutants, all
     - 86.7% (26 of 30, bar 85%)
     - 96.7% (29 of 30, bar 85%)
   * - mutants, control
     - 80% (16 of 20, bar 70%)
     - 95% (19 of 20, bar 70%)
   * - bench figures
     - repair 2.583, source 1, burst 7.667
     - the same

The top's figures equal those of run 108, with the same seven unreached
points and the same eight survivors (8, 15, 24, 25, 92, 99, 101 and 106),
each explained in the verification plan (section Mutants). The slice's
equal those of runs 028 and 104. Its survivors are mutant 23, the scale
step stuck at 0, which is always 0 at 8 GF lanes, and mutant 108,
``scale_c1`` never reset, whose input is 0 in reset. No mutant that was
caught before survives and no new one survives, so the bench was not
changed for them.

::

    lines     99.639 % (at least 90), 1379 of 1384 covered
    branches  98.852 % (at least 90), 603 of 610 covered
    all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control   80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

Not done
--------

* The pending rows were left in place, so both verdicts read SIGNOFF FAIL.
  Once the six rows for bench, coverage and mutants are removed, nothing
  else fails in these checks.
* The runs on the netlists are run 114.
