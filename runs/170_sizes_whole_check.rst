Runs 170 to 173: the sizes run holds every block inside the envelope to 4
==========================================================================

The interface promises at most 4 cycles per repair beat for every block of
at least 16 repair symbols inside the repair envelope (Sanaga-FEC interface,
section Throughput). Run 160 found a block inside it that misses this: K' =
20, B = 4 and 16 repair symbols from ISI 6,818,880, whose banks wait 12 read
cycles for neighbour lists and take 260 / 63 = 4.127 cycles per beat. The
``sizes`` run excused that block. A block that the supply model said waits
was held only to the model's span and skipped the 4 cycles per beat, and
the run failed if no such block above 4 was present. A known miss of the
promise therefore passed. These runs make the check whole on the current
RTL (RTL of e40dea3, cases of run 160), where it must fail.

What changed
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``tb/sanaga_fec_tb.sv`` (commit 824da77)
     - In ``test_sizes`` every block of 16 or more repair symbols inside
       the envelope (T <= 4*(R*B - 1) + F - D) is held to at most 4 cycles
       per beat, whether its banks wait for lists or not. A block that
       waits is still held to exactly the model's span, here and in
       ``hold_model_spans``. The excuse, the required waiting block above 4
       and the ``RECORD supply_b4_repair_cycles_per_beat`` line are gone.
       The run prints ``FIGURE envelope_repair_cycles_per_beat`` with the
       worst rate among the blocks inside the envelope, and fails if there
       is none. The error names B, R, the first ISI, the span and the read
       cycles waiting.
   * - ``signoff/sanaga_fec.toml``
     - goal ``bench_envelope_repair_cycles_per_beat`` at most 4.0
   * - ``signoff/pending``
     - the project's own row for this miss is replaced by the four rows
       that the sign-off command needs (below)

Blocks of B mod 4 of 1 or 2 pack their tails, and keep their note with no
envelope figure and no bound. The ``sizes`` case has none with 16 or more
repair symbols. The checks at the envelope, outside it and against the
model's spans are unchanged.

Results
-------

``scripts/run_bench.sh build/bench`` with SEED=1 on 824da77::

    PASS test=workload               2.1 s  FIGURE repair_cycles_per_beat 2.583 FIGURE source_cycles_per_beat 1.000
    FAIL test=sizes                  2.9 s  RECORD envelope_b4_repair_cycles_per_beat 4.000 RECORD envelope_b7_repair_cycles_per_beat 4.000 RECORD envelope_b32_repair_cycles_per_beat 4.000 RECORD limit_b4_repair_cycles_per_beat 4.048 FIGURE envelope_repair_cycles_per_beat 4.127
    all runs 20.8 s
    11 passed, 1 failed

The other ten runs pass as before. From the ``sizes`` log::

    NOTE 782099.919 ns [sizes] sizes: 9 blocks held to the supply model's span
    NOTE 782099.919 ns [sizes] block 8: 64 repair beats in 260 cycles, 4.127 cycles per beat; T 250, F 5, D 3, T - F + D 248, envelope T <= 254; supply model 260 cycles with 12 waiting
    ERROR 782099.919 ns [sizes] block 8: repair beats average 4.127 cycles per beat inside the envelope, more than 4 (B = 4, 16 repair symbols from ISI 6818880, 260 cycles, 12 read cycles waiting for lists)
    BENCH FAIL: 1 errors

Five blocks lie inside the envelope: the block of run 106 at B = 7 (3.955),
the three at the envelope (4.000 each) and block 8 (4.127).

The sign-off command's function checks and goals on commit f9b4342, which
adds the goal (run 170)::

    signoff run signoff/sanaga_fec.toml --only lock,design,bench,coverage,mutants,goals -j 4 --out build/signoff_170

    FAIL  bench        15 of 16 items passed, 148 s
            fail run/test=sizes: BENCH FAIL: 1 errors, after: ERROR 782099.919 ns [sizes] block 8: repair beats average 4.127 cycles per beat inside the envelope, more than 4 (B = 4, 16 repair symbols from ISI 6818880, 260 cycles, 12 read cycles waiting for lists); ...
    ERROR coverage     1 of 2 items passed, 146 s
            error run: run test=sizes of sanaga_fec_tb does not pass: ...
    ERROR mutants      0 of 1 items passed, 229 s
            error run: with no mutant on, run test=sizes of sanaga_fec_tb does not pass on the RTL as Yosys reads it: ...
    ERROR goals        2 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            error bench_envelope_repair_cycles_per_beat: this run measured no figure bench_envelope_repair_cycles_per_beat; ...
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667
    SIGNOFF FAIL sanaga_fec (not signed off): 1 passed; failed: bench, coverage, mutants, goals; ...

The command takes no figure from a failing run, so the new goal has no
value rather than 4.127, and it fails as unmeasured. Coverage and mutants
need every run to pass before they measure anything, so both stop at the
``sizes`` run. ``die_area_um2`` has no value because the layout is not
part of this run. The gate-level check needs the netlists and was not run.
It runs the same bench, so it is expected to fail at the same block on the
netlists of this RTL, and it will need its own pending row then.

.. list-table::
   :header-rows: 1

   * - item
     - run 164
     - run 170
   * - block 8 of ``sizes`` (ISI 6,818,880, 12 read cycles waiting)
     - held to the model's 260 cycles only, run passes
     - held to 4 cycles per beat as well, run fails at 4.127
   * - ``sizes`` run
     - pass, and fails if no waiting block above 4 is present
     - fail
   * - envelope figure
     - none (``RECORD supply_b4_repair_cycles_per_beat 4.127``)
     - ``FIGURE envelope_repair_cycles_per_beat 4.127``, goal at most 4.0
   * - bench, coverage, mutants
     - pass (12 of 12 runs, 99.6% and 98.9%, 86.7% and 80%)
     - fail, coverage and mutants not measured

Open items
----------

The project's own row ``design_miss:repair_supply`` is replaced by these
keys, each with the figure, the block and the run in its reason:

.. list-table::
   :header-rows: 1

   * - key
     - what fails
   * - ``sanaga_fec:bench:run/test=sizes``
     - block 8 at 4.127 cycles per beat inside the envelope
   * - ``sanaga_fec:goals:bench_envelope_repair_cycles_per_beat``
     - no value, from the failing ``sizes`` run
   * - ``sanaga_fec:coverage:run``
     - stops at the failing ``sizes`` run
   * - ``sanaga_fec:mutants:run``
     - stops at the failing ``sizes`` run

With these rows in place the same command on commit da93fe2 (run 171,
``--out build/signoff_171``) shows the three function checks as open and
names no row as stale::

    OPEN  bench        15 of 16 items passed, 178 s
    OPEN  coverage     1 of 2 items passed, 180 s
    OPEN  mutants      0 of 1 items passed, 189 s
    ERROR goals        2 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            error bench_envelope_repair_cycles_per_beat: this run measured no figure bench_envelope_repair_cycles_per_beat; ... [open: ...]
    SIGNOFF FAIL sanaga_fec (not signed off): 1 passed; failed: goals; open: bench, coverage, mutants; ...

The envelope goal is open as well. The verdict stays FAIL only because the
goal on ``die_area_um2`` has no value without the layout, which ``--only``
leaves out and which a whole sign-off measures, so it takes no row. Without
the goals (run 173, ``--only lock,design,bench,coverage,mutants``) the
verdict is ``SIGNOFF PARTIAL sanaga_fec (not signed off): 1 passed; open:
bench, coverage, mutants; ...``, again with no stale row.

Bad input (run 172)
-------------------

The new check for a block inside the envelope was seen to fail on a bad
input. A scratch ``sizes`` case with only the blocks at B = 5, 6
and 7 of 12 repair symbols and the block outside the envelope at B = 4,
written by the case generator's functions without its checks, ended the
run in BENCH FAIL with 4 errors, three for the missing blocks at the
envelope and this one, and printed no envelope figure::

    ERROR 445659.919 ns [sizes] sizes: no block of 16 or more repair symbols inside the envelope, so the envelope rate went unmeasured

The bad input on the bound itself is the current RTL, above. The scratch
case is not kept.

Not done
--------

The RTL is not changed here, so the miss stays open. Coverage and the
mutants were not measured on this bench, since both need every run to
pass. The gate-level runs, the sweeps over other seeds and start states,
and the whole sign-off were not run. The README's list of open items still
describes the run before this one.
