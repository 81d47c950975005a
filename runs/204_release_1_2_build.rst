Runs 204 to 208: release 1.2 builds and release runs
=====================================================

Run 204 is ``make signoff RUN=204 THREADS=8`` on a clean clone of commit
5cd9226 (the RTL with last-read credits, commit 4bc93e4) inside the
workspace, so that ``lock`` applies, with an empty build folder. Run 205
renews the record from that layout. Runs 206 to 208 follow in the sections
below.

Run 204
-------

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    FAIL  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL sanaga_fec (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
            fail wire_length_um: 2.59e+06, recorded as 2.6618e+06 (within 5.32e+04)

``lock`` passed at both levels (2 of 2 items each). The top's only failure
is the record: the credit change moved the top's wire length by 2.7%, more
than the record's 2%, while every other figure stayed within it. Every own
check passed: reset (RESET X PASS), scan (23 chains, 14,788 flops), clock
latency (14,808 sinks within 5.1 ns, worst 2.753 ns), flat timing (8 of 8
figures), slice contexts (80 figures in 4 contexts at 2 corners), the
floorplan of both levels and the antenna check; the views step passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 183)
     - run 204
   * - top setup, functional, slow
     - +0.471 ns
     - +0.526 ns
   * - top hold, fast
     - +0.084 ns
     - +0.095 ns
   * - top shift setup, slow / hold, fast
     - +1.606 / +0.114 ns
     - +2.115 / +0.108 ns
   * - flat, func: setup slow / fast, hold slow / fast
     - +0.471 / +1.956, +0.376 / +0.084 ns
     - +0.482 / +1.927, +0.386 / +0.095 ns
   * - flat, shift: setup slow / fast, hold slow / fast
     - +1.607 / +5.972, +0.378 / +0.099 ns
     - +2.112 / +6.305, +0.386 / +0.096 ns
   * - slice setup / hold
     - +0.483 / +0.099 ns
     - +0.483 / +0.099 ns
   * - top synthesized / placed cells
     - 24,484 / 35,572
     - 24,040 / 35,403
   * - top utilization
     - 79.4%
     - 79.4%
   * - top wire length
     - 2.662 m
     - 2.590 m
   * - top power (workload, typical, slices by their runs)
     - 65.237 mW
     - 65.205 mW
   * - top IR drop
     - 0.031%
     - 0.027%
   * - clock latency, worst sink
     - 2.700 ns
     - 2.753 ns
   * - top coverage, lines / branches
     - 99.6% / 98.5%
     - 99.6% / 98.9%
   * - top mutants, all / control
     - 86.7% / 75%
     - 86.7% / 80%
   * - bench: repair, envelope, source, burst
     - 2.205, 4.000, 1, 7.667
     - 2.205, 4.000, 1, 7.667

The flat functional setup figure at the slow corner (+0.482 ns) lies inside
a slice; the top's own paths have +0.526 ns.

Mutant 90 (``u_bank_sched.sched_repair_done`` never reset) was proved
equivalent in this run: its property proof ended in 13.88 s, and the form
without the command's assumptions on held inputs in 10.83 s. The top's
survivors were 8, 16, 25 and 26 (all) and 92, 100, 102 and 107 (control).

Run 205: the record renewed
---------------------------

``signoff run signoff/sanaga_fec.toml --only design,size,placement,bench,slack,constrained,exceptions,power,routing,parasitics,corners,clocks,sdc --record -j 8``
on the layout of run 204 (in its clone, at 5cd9226) passed those 13 checks
and wrote 17 figures to runs/signoff.csv. Six of them changed: wire length
2.590 m, cell area 657,383 um2, setup +0.526 ns, hold +0.095 ns, power
65.205 mW and 24,040 synthesized cells. The renewed file is in the release
commit; the slice's figures did not change.

Run 206: the mutants check again
--------------------------------

The pending list's tool row on mutant 90 was tried again with signoff 1.6d:
``signoff run signoff/sanaga_fec.toml --only design,bench,mutants -j 4`` on
commit b4b9d00 (the RTL of 5cd9226), while run 205 loaded the machine with
8 more jobs (load average about 5 to 15 on 15 processors). Mutant 90 was
proved equivalent (its property proof in 10.76 s) and the top's mutants
were 86.7% and 80%, with the survivors of run 204. The proof's limit is
unchanged (``prlimit --cpu=23``), so the row stays.

Run 207: release runs
---------------------

Both runs use a clone checked out at f2d82bc whose build folder is that of
run 204 (``--out build/signoff/release_LEVEL``), with ``-j 4`` each, side
by side with each other and with the clean build of run 208.

::

    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` passed at both levels. In release runs the sign-off command leaves
out the kit's extra DRC rules at more than 10,000 cells (``note: the kit's
extra rules were not run: this is a release of over 10,000 cells``); runs
204 and 208 ran them and passed. The top's release run judged the renewed
record (19 of 19 figures) and the goal ``bench_envelope_repair_cycles_per_beat``
at most 4.0 (4.000).

In the top's release run mutant 90 survived, and the control mutants were
75% (15 of 20, bar 70%). Its property proof started at 15:41:38 and the
next proof at 15:42:02, and its log is empty::

    prlimit --cpu=23 --core=0 yosys-abc -c 'read_blif spread90.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
    -rw-r--r-- 1 root root   0 15:41:38 spread90.log

This is the case that the tool row ``tool_miss:mutant_90_verdict``
describes: the same RTL and bench were proved equivalent in runs 204 and
206 and survived here, where the machine was running two other sign-off
runs.

Run 208: clean build of the release commit
------------------------------------------

``make signoff RUN=208 THREADS=8`` on a clean clone of f2d82bc inside the
workspace, with an empty build folder, from 14:46 to 17:03 beside the runs
of 206 and 207::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` passed at both levels and counts in both totals. Every figure of
both report.json files equals run 204's except the bench's simulation time
(top 32.1 s against 28.0 s), and so do the own checks' figures. Mutant 90 was
proved equivalent (property proof 11.32 s); the top's mutants were 86.7%
and 80%. Every view of its MANIFEST (doc/views_manifest.txt) has the bytes
of run 204's except the two GDS files, and the slice's GDS differs from
release 1.1's (run 183) only in the date fields of its structure headers
(1,206 bytes, all inside the 201 BGNLIB and BGNSTR records).

The tag ``release-1.2`` is set on f2d82bc.

Excerpts of run 208's sign-off logs
-----------------------------------

The check lines of build/signoff/signoff_LEVEL.log (notes left out), copied
from the logs of run 208::

    signoff 1.6d: fec_slice (block, ihp-sg13g2); logs in build/signoff/fec_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  crossings    2 of 2 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  corners      12 of 12 items passed, 107 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  rtl          6 of 6 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 311 s
    PASS  clocks       10 of 10 items passed, 312 s
    PASS  constrained  19 of 19 items passed, 312 s
    PASS  sdc          20 of 20 items passed, 314 s
    PASS  bench        15 of 15 items passed, 363 s
    PASS  macros       7 of 7 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 542 s
    PASS  power        3 of 3 items passed, 572 s
    PASS  lvs          10 of 10 items passed, 613 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: sanaga_fec (block, ihp-sg13g2); logs in build/signoff/sanaga_fec
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  placement    3 of 3 items passed, 203 s
    PASS  grid         7 of 7 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  bench        16 of 16 items passed, 231 s
    PASS  crossings    6 of 6 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 278 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  corners      12 of 12 items passed, 281 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  clocks       16 of 16 items passed, 757 s
    PASS  constrained  19 of 19 items passed, 758 s
    PASS  macros       15 of 15 items passed, 760 s
    PASS  sdc          23 of 23 items passed, 866 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  power        4 of 4 items passed, 1790 s
    PASS  routing      6 of 6 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2325 s
    PASS  rtl          7 of 7 items passed, 2373 s
    PASS  mutants      2 of 2 items passed, 2636 s
    PASS  lvs          12 of 12 items passed, 2803 s
    PASS  drc          3 of 3 items passed, 4669 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

The layout pictures in doc/images (the top placed and routed) are drawn
with ``make pictures`` from run 204's layout, whose inputs are those of run
208.
