Run 114: the envelope bench on the netlists of run 111
=======================================================

The gate-level runs of both levels had been open on the ``sizes`` miss of run
110. They ran again with the bench and case of run 112 (commit 0846815)
on the synthesized and routed netlists of the clean build of run 111
(commit fa2bdd4). The RTL of the two commits differs only in a reflowed
comment of the repair scheduler, so the netlists stand for the current RTL.
The netlists were copied from the release build folder into the worktree's
own build folder, at the paths that the sign-off configurations name, and
each level ran into an output folder of its own:

::

    signoff run signoff/sanaga_fec.toml --only design,gatesim -j 4 --out build/signoff/gatesim_top
    signoff run signoff/fec_slice.toml --only design,gatesim -j 4 --out build/signoff/gatesim_slice

Results
-------

All twelve runs pass on both netlists of both levels, each from three
random starts and from all ones (96 runs a level). The top took 114 s and
the slice 81 s. As in run 113, the check fails only on the pending rows
that nothing fails under any more::

    FAIL  gatesim      24 of 26 items passed, 114 s
            fail pending/synth/test=sizes: nothing fails under the pending row sanaga_fec:gatesim:synth/test=sizes: remove the row
            fail pending/final/test=sizes: nothing fails under the pending row sanaga_fec:gatesim:final/test=sizes: remove the row

The slice gives the same two lines for ``fec_slice:gatesim:synth/test=sizes``
and ``fec_slice:gatesim:final/test=sizes``. Every ``sizes`` run on the
routed netlists printed the records of the RTL runs::

    RECORD envelope_b4_repair_cycles_per_beat 4.000
    RECORD envelope_b7_repair_cycles_per_beat 4.000
    RECORD envelope_b32_repair_cycles_per_beat 4.000
    RECORD limit_b4_repair_cycles_per_beat 4.048

Not done
--------

* The netlists are those of run 111, not of a build of the current commit.
  A clean ``make signoff`` will run these checks again on its own netlists.
* The pending rows were left in place, so both verdicts read SIGNOFF FAIL.
