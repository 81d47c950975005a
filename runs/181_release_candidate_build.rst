Runs 181 to 183: release 1.1 builds and release runs
===================================================

Run 181 is ``make signoff RUN=181 THREADS=8`` on a clean clone of commit
231cea6, the RTL with the queue of eight and the PI lookahead, with an
empty build folder. Run 182 is ``signoff run signoff/LEVEL.toml --release``
at both levels. Run 183 is ``make signoff RUN=183 THREADS=8`` on a clean
clone of the release commit 8a707cf. The two commits have the same RTL,
constraints and flow; 8a707cf adds the P1 = 13 test block, documents, the
layout pictures and the renewed power record.

Run 181
-------

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    FAIL  signoff_sanaga_fec
    SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL sanaga_fec (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
            fail power_mw: 65.237, recorded as 21.967 (within 0.439)

The top's only failure is the record. The power recorded in run 180 came
from a build without a slice sign-off, where each slice counts only with
its Liberty. Here each slice counts with the 10.82 mW of its own run, as in
release 1.0 (65.0 mW). ``signoff run signoff/sanaga_fec.toml --only power
--record`` on this layout (in a second clone of 231cea6 that shares the
build folder, so the running check read the committed record) gave
65.237 mW, committed in 8a707cf, the release commit. ``lock`` is not
applicable in a clone outside the workspace; ``signoff lock`` in the
workspace on 8a707cf gave LOCK PASS.

Every own check of run 181 passed: reset (RESET X PASS), scan (23 chains,
14,788 flops), clock latency (worst sink 2.700 ns against 5.1), flat timing
(8 of 8 figures), slice contexts (80 figures in 4 contexts at 2 corners),
the floorplan of both levels (0 checks failed) and the antenna check.
The views step passed (``PASS  views``): every hand-off view written,
listed in the MANIFEST with commit 231cea6 and run 181, and read back.

The slice's views are byte for byte those of the release-1.0 tag rebuilt in
run 180 (netlist, LEF, DEF, Liberty at three corners, SPEF), and its
equivalence check passed in the landing checks of 106d4ca. Its sign-off
figures are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 150)
     - run 181
   * - top setup, functional, slow
     - +0.449 ns
     - +0.471 ns
   * - top hold, fast
     - +0.108 ns
     - +0.084 ns
   * - top shift setup, slow / hold, fast
     - +1.262 / +0.122 ns
     - +1.606 / +0.114 ns
   * - flat, func: setup slow / fast, hold slow / fast
     - +0.448 / +1.876, +0.393 / +0.099 ns
     - +0.471 / +1.956, +0.376 / +0.084 ns
   * - flat, shift: setup slow / fast, hold slow / fast
     - +1.262 / +5.957, +0.393 / +0.099 ns
     - +1.607 / +5.972, +0.378 / +0.099 ns
   * - top synthesized / placed cells
     - 24,018 / 34,317
     - 24,484 / 35,572
   * - tuple generator cells / flops (run 180)
     - 5,861 / 922
     - 6,344 / 1,113
   * - top utilization
     - 79.2%
     - 79.4%
   * - top wire length
     - 2.589 m
     - 2.662 m
   * - top power (workload, typical, slices by their runs)
     - 65.0 mW
     - 65.2 mW
   * - top IR drop
     - 0.031%
     - 0.031%
   * - clock latency, worst sink
     - 2.627 ns
     - 2.700 ns
   * - top coverage, lines / branches
     - 99.6% / 98.9%
     - 99.6% / 98.5%
   * - top mutants, all / control
     - 86.7% / 80%
     - 86.7% / 75% (survivor 108, answered in 8a707cf)
   * - bench: repair, envelope, source, burst
     - 2.583, none, 1, 7.667
     - 2.205, 4.000, 1, 7.667

The worst setup paths of the changed logic end in the PI walk's second
modulo step (``u_tuple_gen.u_expand.pi_row``), +0.536 ns without derate in
the report of run 180; the top's worst functional setup slack with derate
is +0.471 ns.

Run 182: release runs
---------------------

Both runs use a clone checked out at 8a707cf whose build folder is that of
run 181 (``--out build/signoff/release_LEVEL``).

::

    SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

::

    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's release run judged the renewed record (power 65.237 mW) and the
goal ``bench_envelope_repair_cycles_per_beat`` at most 4.0 (4.000). The tag
``release-1.1`` is set on 8a707cf.

Run 183: clean build of the release commit
------------------------------------------

``make signoff RUN=183 THREADS=8`` on a clean clone of 8a707cf::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    SIGNOFF PASS fec_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its figures equal run 181's (top setup +0.471 ns, hold +0.084 ns, 35,572
placed cells, power 65.237 mW, flat func setup +0.471 / +1.956 ns and hold
+0.376 / +0.084 ns, shift setup +1.607 / +5.972 ns and hold +0.378 / +0.099
ns). The P1 = 13 block kills mutant 108, but
the top's control mutants stay at 75% (15 of 20, bar 70%), because mutant
90 (``rtl/fec_bank_sched.sv:144``, ``u_bank_sched.sched_repair_done`` never
reset) survives in this run. It was caught in runs 181 and 185, whose
benches differ from this one only by the P1 = 13 block and by the credit
block of ``sizes``, so which run caught it there and why it escapes here
was not found in this session. It has no better test yet and is listed as
open.

The own checks and views then passed::

    PASS  own_checks
    PASS  views
    FLAT PASS: 8 of 8 figures read, every one at least 0
    CONTEXTS PASS: 80 figures, 4 contexts at 2 corners, every one at least 0
    PASS  sanaga_fec: no antenna violation

The MANIFEST of its views (commit 8a707cf, run 183) is doc/views_manifest.txt.
