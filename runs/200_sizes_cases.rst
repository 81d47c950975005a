Runs 200 and 201: the sizes run over further cases, and the credit miss it shows
================================================================================

The case generator now names the supply blocks of the ``sizes`` run by K',
B, R and first ISI, and the first block at another K' than 20 is the real
block of K' = 30, B = 24 and 16 repair symbols from ISI 15,682,519. A case
loads the programs of all its K' at once, and K' = 12, 18 and 20 already
take 1,637 of the 2,048 operations, so the generator stopped with
``case sizes: programs need 2657 operations``.

Fix
---

The generator keeps the fixed blocks and the K' = 20 supply blocks in
``sizes`` and packs every supply block whose program does not fit into a
further case. A block joins the first case that already loads its K', else
the first with room for its program, else a new case. The further cases
are listed in ``tests/cases/sizes/more.txt``, and the bound and supply
checks hold over all of them together, in the generator and in ``make
cases-check``. The ``sizes`` run reads that list, pulses both resets before
each listed case, loads its programs and tables, runs its blocks and holds
them to their modelled spans. The envelope checks, records and the figure
``envelope_repair_cycles_per_beat`` are taken over all cases. A missing
list, a name that is not a case name and a listed case that cannot be read
each failed the run on a scratch edit of ``more.txt``.

.. list-table::
   :header-rows: 1

   * - case
     - K' (operations)
     - blocks
     - program memory used
   * - ``sizes``
     - 12 (358), 18 (613), 20 (666)
     - 11, unchanged
     - 1,637
   * - ``sizes_2``
     - 30 (1,020)
     - 1, K' = 30, B = 24, R = 16 from ISI 15,682,519
     - 1,020

Regenerating the cases changed one word of ``sizes/spans.hex`` besides the
new files. The K' = 20 credit block at B = 32 (ISI 6,818,874) now has a
modelled span of 2,039 cycles instead of 2,042, because the supply model
reserves a group's output credits at its last read.

Results
-------

``make cases``, ``make cases-check`` and ``make model-test`` (178 tests)
pass. ``scripts/run_bench.sh build/bench`` with SEED=1 on commit 00682e1
(RTL unchanged since main 6647dcc) passes eleven runs and fails ``sizes``,
as expected, because the RTL still reserves at a group's first read::

    ERROR 995799.919 ns [sizes] sizes block 10: repair beats took 2042 cycles, the supply model gives 2039 with 0 waiting
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: repair beats took 1534 cycles, the supply model gives 1532 with 0 waiting
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: repair beats average 4.005 cycles per beat inside the envelope, more than 4 (K' = 30, B = 24, 16 repair symbols from ISI 15682519, 1534 cycles, 0 read cycles waiting for lists)
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: at the envelope, repair beats took 1534 cycles, not T - F + D = 1532
    FIGURE envelope_repair_cycles_per_beat 4.005
    BENCH FAIL: 4 errors

Run 201 is ``signoff run signoff/sanaga_fec.toml --only design,bench -j 4
--out build/signoff_200`` on the same tree. Its own build of the bench reads
the list from its copy of ``tests/cases`` and runs both cases, and it fails
the same way::

    FAIL  bench        15 of 16 items passed, 89 s
            fail run/test=sizes: BENCH FAIL: 4 errors, after: ERROR 995799.919 ns [sizes] sizes block 10: repair beats took 2042 cycles, the supply model gives 2039 with 0 waiting

The same bench on a scratch copy of the repository outside it, whose
repair scheduler reserves at a group's last read (``active`` waits for
credits only in a group's last read cycle, and ``reserve`` takes the
group's beats there), passes all twelve runs. Both credit blocks take their
modelled spans and the figure reads 4.000::

    NOTE 995799.919 ns [sizes] sizes block 10: K' 20, B 32, 512 repair beats in 2039 cycles, 3.990 cycles per beat; T 2040, F 5, D 3, T - F + D 2038, envelope T <= 2046; supply model 2039 cycles with 0 waiting
    NOTE 1444779.919 ns [sizes] sizes_2 block 0: K' 30, B 24, 384 repair beats in 1532 cycles, 4.000 cycles per beat; T 1554, F 25, D 3, T - F + D 1532, envelope T <= 1554; supply model 1532 cycles with 0 waiting
    FIGURE envelope_repair_cycles_per_beat 4.000
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - current RTL
     - scratch RTL, reserve at last read
   * - ``sizes`` block 10 (K' = 20, B = 32)
     - 2,042 cycles, model 2,039
     - 2,039 cycles
   * - ``sizes_2`` block 0 (K' = 30, B = 24)
     - 1,534 cycles (4.005), model 1,532
     - 1,532 cycles (4.000)
   * - ``envelope_repair_cycles_per_beat``
     - 4.005
     - 4.000
   * - ``sizes`` run
     - FAIL, 4 errors
     - PASS

Bench time
----------

The bench took these times with SEED=1, four threads pinned, on a machine
at a load average of 13 to 23 from other work, so single runs vary by about
a second between repeats. The ``sizes`` run now simulates 1.445 ms instead
of 0.996 ms, and its watchdog went from 3 ms to 6 ms.

.. list-table::
   :header-rows: 1

   * - run
     - main 6647dcc, its own cases
     - this branch, current RTL
     - this branch, scratch RTL
   * - ``sizes``
     - 2.7 s, pass
     - 3.6 and 4.0 s, fail
     - 4.2 s, pass
   * - other eleven runs
     - 15.3 s
     - 16.2 and 16.3 s
     - 14.9 s
   * - all twelve
     - 18.0 s
     - 19.8 and 20.3 s
     - 19.1 s

All stay well under the 40 s that the sign-off command allows.

Not done
--------

The failing ``sizes`` run stays in as a listed miss until the RTL reserves
credits at a group's last read. Coverage and mutants were not run on this
branch, and they will stop at the failing run as the bench check does. Run
201 lists no ``bench_envelope_repair_cycles_per_beat`` among its figures,
since the run that prints it failed, so that goal reads no value until the
RTL changes. ``python3 model/gen_doc.py`` regenerated the case table of the
model document with the ``sizes_2`` row, and its ``--check`` passes. The
``backpressure`` run still loads ``sizes`` alone. The scratch RTL was
run on the bench only, with no equivalence, timing or mutants check.
