Run 193: the mutants check with more patience
=============================================

Run 190 traced mutant 90's changing verdict to the sign-off command's
property-directed proof, which has 23 s of processor time at the top and
ends in 11.8 to 17.2 s on a quiet machine. The configuration's ``patience``
multiplies the command's time-outs, so this run tried 6 in place of 3 on a
scratch copy of signoff/sanaga_fec.toml (not committed), with ``--only
design,bench,mutants -j 4`` on a machine loaded by the supply search.

The proofs kept their limits (``prlimit --cpu=23`` for the first, 20 for the
second), mutant 90's proof log stayed empty and the mutant survived again::

    90,control,survived,,rtl/fec_bank_sched.sv:144: u_bank_sched.sched_repair_done is never reset
    PASS  mutants      2 of 2 items passed, 949 s

So ``patience`` does not reach the proof, the configuration keeps 3, and the
verdict still follows the machine's load. Control mutants were 15 of 20
(75%) and all modules 26 of 30.
