Run 154: clean build of the head after release 1.0
==================================================

``make signoff RUN=154 THREADS=8`` on a clean clone of commit 9ebbd81, with
an empty build folder, 81 minutes. That commit holds the list-supply block
in the ``sizes`` run (run 160), the own antenna check among the own checks
(run 152), the placed slice abstract without timing views and the corrected
comment in the top's routing script (run 153). Every step passed:

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: lock, frozen, rebuilt, faults

The layouts are those of release 1.0. Every view in the MANIFEST has the
checksum of run 151's except the two GDS files, whose headers carry the
time they were written. The sign-off figures equal run 151's (top setup
+0.449 ns, hold +0.108 ns; slice +0.483 ns and +0.099 ns; 65.0 mW and
10.8 mW), and so do the flat figures:

::

    func   slow  setup  WNS    0.448 ns  TNS     0.000 ns  pass
    func   fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    shift  slow  setup  WNS    1.262 ns  TNS     0.000 ns  pass
    shift  fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass

The own antenna check ran in the build for the first time and passed at
both levels (31 rules, no violation). The lock check is not applicable in
the clone, as in run 151. The exact-span checks of run 163 came after this
commit, so this build's testbench holds only the list-limited blocks to
their modelled span.
