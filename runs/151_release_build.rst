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
``SIGNOFF PASS fec_slice: 29 passed``. The same run of the top was started
on that build and had not ended when this record was written, so its
verdict is not recorded here.
