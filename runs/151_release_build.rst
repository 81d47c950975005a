Run 151: release build of release 1.0
=====================================

``make signoff RUN=151 THREADS=8`` on a clean clone of the commit tagged
``release-1.0`` (61eb003), with an empty build folder, 47 min 33 s. Every
step passed, and both levels are signed off:

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: lock, frozen, rebuilt, faults

The sign-off figures of the top are those of run 150 to the last digit
(setup +0.449 ns, hold +0.108 ns, 24,018 synthesized cells, 2.589 m of
wire, 65.0 mW), so the documents' figures from run 150 hold for the release.
The views step wrote 96 views and their MANIFEST (doc/views_manifest.txt,
a copy), and read every one back (VIEWS PASS).

The lock check is not applicable in the clone, which has no specification
files beside it. It passes in the project's own checkout (commit e40dea3
on).

``signoff run signoff/fec_slice.toml --release`` on the same build gave
``SIGNOFF PASS fec_slice: 29 passed``. The top's release run, started on
the same build on the same day, was stopped before it ended (its log ends
after the rtl check at 1,140 s). It was run once
more on the unchanged build, ``signoff run signoff/sanaga_fec.toml --release
-j 8 --out build/signoff/release_sanaga_fec``, and passed in about 31
minutes:

::

    PASS  slack        42 of 42 items passed, 130 s
    PASS  drc          3 of 3 items passed, 1113 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_repair_cycles_per_beat=2.583 ... setup_slack_ns=0.44911 hold_slack_ns=0.10845
    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars skip the kit's extra deck rules at this size, as the note
says. They ran and passed in the build's own sign-off of the top (run 151,
``signoff_sanaga_fec``), whose configuration turns them on.
