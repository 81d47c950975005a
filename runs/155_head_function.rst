Run 155: function checks of the head on run 154's netlists
=========================================================

Run 154 built commit 9ebbd81, before the exact-span checks of run 163. The
clone of that build was brought to commit d9c09f7, which changes only the
testbench, documents and records, and the top's function checks ran again
on the routed netlists of run 154: ``signoff run signoff/sanaga_fec.toml
--only design,bench,gatesim,coverage,mutants -j 8``.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  gatesim      24 of 24 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 342 s
    figures: bench_repair_cycles_per_beat=2.583 bench_source_cycles_per_beat=1 bench_burst_cycles_per_beat=7.667

The gate-level runs of the routed netlists therefore pass with every block
of the always-ready runs held to its modelled span. The surviving mutants
are the same eight as in runs 162 and 164. The verdict is SIGNOFF PARTIAL
only because the other checks were left out, and the slice's checks did not
run again, since nothing of the slice changed.
