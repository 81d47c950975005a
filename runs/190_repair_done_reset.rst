Runs 190 to 192: mutant 90 and a reset sweep at the end of the repair phase
============================================================================

Mutant 90 is the scheduler's one-cycle repair-done flag with its reset
removed (``rtl/fec_bank_sched.sv:144``, ``u_bank_sched.sched_repair_done is
never reset``). The sequencer ends a block's repair phase on that flag. On
the same RTL and bench the mutants check has called it equivalent in runs
181, 182 (the release check), 185 and 187 and in the three landing checks of
commit 40eb910, and a survivor in the clean build of the release commit (run
183). No run of the bench ever caught it, so the earlier record that runs
181 and 185 caught it was wrong.

Cause
-----

The check first runs the bench on a mutant, and if every run passes it
tries to prove that the change never reaches an output. That proof is a
property-directed proof with a processor-time limit of 23 s on this design.
A second proof with a limit of 20 s follows if the first gives no answer,
but at the top it has stopped at its limit with an empty log in all 76
cases kept from earlier runs. In every run that called mutant 90
equivalent, the first proof ended in time (run 181 shown)::

    Invariant F[13] : 187 clauses with 0 flops (out of 3681) (cex = 0, ave = 14.31)
    Verification of invariant with 187 clauses was successful.  Time =     0.02 sec
    Property proved.  Time =    16.54 sec

The same proof took 16.42 s in run 182, 14.06 s in run 185, 15.20 s in run
187 and 14.15, 16.55 and 14.67 s in the landing checks, and its second form,
without the command's assumptions on held inputs, took 11.75 to 17.18 s. The
model it works on is the same in runs 181 and 183 (the same Yosys log hash,
``d232ce6a33``). In run 183 both logs of mutant 90 are empty. The last
property proof opened its log at 02:39:09 and the second proof started at
02:39:32, 23 s later, and the mutant was written down as::

    90,control,survived,,rtl/fec_bank_sched.sv:144: u_bank_sched.sched_repair_done is never reset

The mutants check of run 183 ran from 02:04 to 02:43 with 8 jobs. The
release check of run 182 (``signoff run --release``) was running its
gate-level simulations on the same 15-processor machine at the time, and
wrote logs from 02:37 to 02:42. A proof that took 12 to 17 s in the other
runs overran 23 s of processor time there. The verdict therefore depends on
how long one deterministic proof takes in a given run, most likely through
the machine's load, and not on the design or the bench, which is a fault of
the sign-off command. It is listed as a tool row in the pending list.

The mutant is equivalent. The flag is loaded every cycle with
``repair_symbol_done && repair_left == 24'd1``, and ``repair_left`` is
cleared by the reset, so in the mutant a stale 1 lasts only to the first
clock edge after ``rst_n`` falls. The core reset leaves its two-flop
synchronizer at least two edges later, and the sequencer reads the flag
only in its repair phase. After a reset it starts idle, and it reaches the
repair phase only after an APB enable, a source phase and a solve. In test
mode ``rst_n`` reaches the flops directly, but the flag is again 0 from the
first edge after the release while the sequencer is idle. No input sequence
makes the outputs differ.

Test added
----------

The ``resets`` run now times one block without a reset and then asserts
``rst_n`` in each core cycle from 20 cycles before that block's last repair
beat to 2 cycles after it, 23 resets at the minimum length. Each is followed
by the same block, offered from the assertion on, held until firmware
enables the encoder and taken in the first armed cycle, with every beat
checked against the model and STATUS and ERROR checked after it. The
scheduler sets the flag about 10 cycles before the last repair beat leaves,
so the sweep covers the cycle in which it is set and the cycle in which it
is high. The run fails if the sweep does not put resets on both sides of the
last repair beat.

Run 192 is ``scripts/run_bench.sh build/bench`` with SEED=1 on commit
f15d14a. All 12 runs pass in 25.1 s (the ``resets`` run 3.8 s, before 1.6
s), and the ``resets`` run passes with the seeds 2 and 3 and from the
all-ones start too::

    NOTE 891499.919 ns [resets] rst_n at the end of the repair phase: 21 resets before the last of 16 repair beats, 2 after it
    PASS test=resets                 3.8 s
    12 passed, 0 failed

On a scratch copy of the RTL outside the repository with the flag moved to a
flop without reset, as the mutant has it, the ``resets`` run passes with the
seeds 1, 2 and 3 and from the all-ones start. A probe in a scratch copy of
the bench saw the flag at 1 inside a reset once in each of these runs
(``PROBE repair_done high in reset, cycle 60072``), and at 0 from the next
edge on. That is the expected result for an equivalent mutant.

The sweep is seen to fail on another bad input, a scratch copy of the RTL in
which the sequencer's phase register loses its reset. From the all-zeros
start and with the sweep run first (a scratch copy of the bench), the first
reset leaves the sequencer in its repair phase and the next block never
starts::

    ERROR 207219.919 ns [resets] STATUS after rst_n 20 cycles before the last repair beat: 0x008 reads 0x00000038, expected 0x00000000 (mask 0x000000ff)
    ERROR 3001000.000 ns [resets] watchdog: run still going after 3000000 ns
    BENCH FAIL: watchdog

From a random start the same RTL fails the run at once, on the first
memory write.

Mutant figures
--------------

Run 190 is ``signoff run signoff/sanaga_fec.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff_190`` on commit
f15d14a. Design, bench, coverage and mutants pass. Mutant 90 ran through
every bench run, the new sweep included, and every run passed. Its proofs
then met the same fate as in run 183. The machine ran at a load average of
about 15 on 15 processors. The bench runs ended at 06:33:01, the two
property proofs started at 06:33:01 and 06:33:25 and the last proof at
06:33:48, each stopped at its limit with an empty log::

    survivor 90 (control): rtl/fec_bank_sched.sv:144: u_bank_sched.sched_repair_done is never reset

The processor time of one proof varies between runs. Mutant 8's took
4.40 s in run 190, 2.66 s in run 191 and 2.02 to 2.95 s in the nine earlier
runs, and mutant 12's second form 3.31 s, 2.01 s and 1.77 to 2.59 s.

.. list-table::
   :header-rows: 1

   * - mutants
     - run 185 (ecef82c)
     - run 183 (release commit)
     - runs 190 and 191 (f15d14a)
   * - all modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%, bar 85%)
   * - control logic
     - 16 of 20 (80%)
     - 15 of 20 (75%)
     - 15 of 20 (75%, bar 70%)
   * - mutant 90
     - equivalent
     - survived
     - survived
   * - survivors
     - 8, 16, 25, 26, 92, 100, 102, 107
     - 8, 16, 25, 26, 90, 92, 100, 102, 107
     - 8, 16, 25, 26, 90, 92, 100, 102, 107

Coverage in run 190 is 99.64% of lines and 98.867% of branches, as in run
185.

Run 191 is the same command on the same tree with the tool row in the
pending list, at the same load. It gives the same figures and survivors,
and again both property proofs of mutant 90 were stopped 23 s after their
start (06:49:10, 06:49:33, then the last proof at 06:49:56). The tool row
only adds a note, since the control item passes at 75%::

    note: nothing fails under the pending row sanaga_fec:mutants:control in signoff 1.6d: remove the row if its fault is mended

Runs 190 and 191 differ only in whether mutants 4, 5 and 103 were caught
by a failing run or by the processor-time limit of a run (``hung``), which
counts as caught either way.

Not done
--------

The sweep cannot catch mutant 90, since no test can. The
``test_miss:survivor_90`` row stays in the pending list, with its text
corrected, because no run has caught the mutant. The README still says that
runs 181 and 185 caught it. The sign-off command was not changed, and the
proof's time was not measured on an idle machine.
