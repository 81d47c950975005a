Run 222: ID register and ECO rehearsal checks in the testbench
==============================================================

Release 1.4's base layers read ID = 0x5346_1400: PRODUCT 0x5346,
BASE_RELEASE 0x14 and METAL_REVISION 0x00 from the tie-cell wrapper
(interface specification, section ID register). The testbench still
expected release 1.3's 0x5346_0100, so on commit 03521bb the ``apb`` run
failed while the other eleven passed::

    ERROR 399.919 ns [apb] reset value of ID: 0x000 reads 0x53461400, expected 0x53460100 (mask 0xffffffff)
    ERROR 1459.919 ns [apb] ID at a byte address with bits 1:0 set: 0x003 reads 0x53461400, expected 0x53460100 (mask 0xffffffff)
    ERROR 6819.919 ns [apb] ID after a refused write: 0x000 reads 0x53461400, expected 0x53460100 (mask 0xffffffff)
    BENCH FAIL: 3 errors

The bench now holds the three fields as constants and checks each read of ID
field by field and then as a whole. It reads ID at reset, at a byte address,
after a refused write, and also while the core is in reset, because ID is an
``apb_clk`` register that must answer then. LINK_STATUS is also read whole
for every staging set of the commit rules, in core reset and after it. Bit 1
is reserved on main and reads 0 whatever is staged, and the rehearsal's
bench change only has to change those expected values.

Every run below is ``scripts/run_bench.sh`` with SEED=1 in Verilator, with
the bench of commit 0acd159 and the rehearsal's bench change of commit
efe37b6, on main's RTL (unchanged since commit 03521bb) or a copy of it.

ID check on a wrong value
-------------------------

A copy of the RTL in the build folder, with the wrapper's VALUE set to 0x04
(bit 2 wired to its tie-high cell), fails the ``apb`` run at every read of
ID. The other eleven runs pass::

    ERROR 399.919 ns [apb] reset value of ID: ID.METAL_REVISION reads 0x04, expected 0x00
    ERROR 399.919 ns [apb] reset value of ID: 0x000 reads 0x53461404, expected 0x53461400
    ...
    ERROR 58919.919 ns [apb] ID while the core is in reset: ID.METAL_REVISION reads 0x04, expected 0x00
    ERROR 58919.919 ns [apb] ID while the core is in reset: 0x000 reads 0x53461404, expected 0x53461400
    BENCH FAIL: 8 errors

On the RTL itself all twelve runs pass (20.8 s), with the figures of
release 1.3: repair 2.205 and source 1.000 cycles per beat, envelope 4.000,
burst 7.667.

The rehearsal's bench change
----------------------------

``tb.patch`` in the rehearsal's test inputs expects ID = 0x5346_1401 and
LINK_STATUS.STAGING_VALID as the rehearsal's change of the specification
gives it. The ``apb`` run stages each set of the commit rules, reads
LINK_STATUS and then writes COMMIT. STAGING_VALID must be 0 before each of
the 33 refused commits (K = 0, K > K', B = 3 and 33, W + P, L * G one above
its limit at every G, P1 < P, W = 1, P = 0, P1 = 1, LENGTH = 0, BASE +
LENGTH = 2049, FIRST_ISI between K and K', the last ISI at 2^24), which end
with PSLVERR, and 1 before each of the 19 accepted ones, which end without
it. The refused sets are staged three times in the run, the accepted ones
once. While the core is in reset, LINK_STATUS must read 0x3 with a valid
set staged and 0x1 with K = 0 staged, and after ``rst_n`` it must read 0x2,
so CORE_IN_RESET keeps its meaning beside the new bit. The patch adds no
run, so the design description's twelve runs serve both benches.

``make bench-eco`` (``scripts/run_eco_bench.sh`` on a copy of ``rtl/``
with the rehearsal's RTL patch) passes all twelve runs (25.1 s). ``make
bench-eco ECO_BENCH_RTL=rtl`` runs the same bench on the base RTL. Its
``apb`` run stops at the bench's limit of 20 errors, all on ID and on the
accepted sets. A scratch copy of the patched bench with the limit at 200
reaches the later checks too, and fails with 29 errors: 8 on ID, 19 on
the accepted sets, and these two::

    ERROR 63619.919 ns [apb] LINK_STATUS while the core is in reset: 0x014 reads 0x00000001, expected 0x00000003 (mask 0xffffffff)
    ERROR 65439.919 ns [apb] LINK_STATUS after rst_n: 0x014 reads 0x00000000, expected 0x00000002 (mask 0xffffffff)

The checks for 0 pass on the base RTL, where bit 1 is always 0, so the patched
bench also ran (limit at 200) on a scratch copy of the rehearsal's
RTL whose LINK_STATUS read takes 1 in place of ``staging_valid``. Its
``apb`` run fails with 101 errors: the reset value, each of the 99 stagings
of a refused set, and the set with K = 0 in core reset::

    ERROR 839.919 ns [apb] LINK_STATUS with the core running: 0x014 reads 0x00000002, expected 0x00000000 (mask 0xffffffff)
    ERROR 8979.919 ns [apb] LINK_STATUS with K = 0 staged: 0x014 reads 0x00000002, expected 0x00000000 (mask 0xffffffff)
    ...
    ERROR 63699.919 ns [apb] LINK_STATUS while the core is in reset with K = 0 staged: 0x014 reads 0x00000003, expected 0x00000001 (mask 0xffffffff)
    BENCH FAIL: 101 errors

Sign-off's bench check builds the bench from the design description's file
list, so ``signoff run --only design,bench`` ran on a scratch
configuration whose description names the patched RTL and bench copies in
the build folder. Both checks pass (design 14 of 14, bench 16 of 16 in
115 s), with the figures of main: repair 2.205, source 1, envelope 4, burst
7.667. The ECO stage's own sign-off configuration must name the same copies
in its description.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - release 1.3's
     - main (ID 0x5346_1400)
     - ``apb`` fails (3 errors), 11 pass
   * - this run's
     - main
     - 12 pass
   * - this run's
     - main, VALUE 0x04
     - ``apb`` fails (8 errors), 11 pass
   * - rehearsal's
     - main
     - ``apb`` fails (20 errors at the limit; 29 with the limit raised), 11 pass
   * - rehearsal's
     - rehearsal's
     - 12 pass
   * - rehearsal's, limit 200
     - rehearsal's, STAGING_VALID read as 1
     - ``apb`` fails (101 errors), 11 pass

The same benches and RTL copies were run again in the simulator in four
states (seed 1): all twelve runs on main's RTL with this run's bench, and
all twelve on the rehearsal's RTL with its bench, pass. The ``apb`` run
fails with the same counts as above on the wrong VALUE (8), on the base RTL
with the rehearsal's bench (20 at the limit, 29 with the limit at 200) and
on the copy with STAGING_VALID read as 1 (101). In Verilator, the ``apb``
run also passes with ``+seed`` 2 to 5 (other ``pclk`` phases and start
states) on both pairs of RTL and bench.

Function checks on main's RTL
-----------------------------

``make signoff-function THREADS=2``, that is ``signoff run
signoff/sanaga_fec.toml --only lock,design,bench,mutants,coverage -j 2``,
on this bench and main's RTL gave SIGNOFF PARTIAL, with each of its five
checks passing::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 1422 s
    figures: bench_repair_cycles_per_beat=2.205 bench_source_cycles_per_beat=1 bench_envelope_repair_cycles_per_beat=4 bench_burst_cycles_per_beat=7.667

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 216)
     - run 222
   * - lines
     - 99.6%
     - 99.6% (1,384 of 1,389)
   * - branches
     - 98.9%
     - 98.9% (612 of 619)
   * - mutants, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - mutants, control
     - 80% (16 of 20), mutant 90 proved
     - 75% (15 of 20), mutant 90 a survivor

The survivors are 8, 16, 25 and 26 over all modules and 90, 92, 100, 102
and 107 in control logic, the ones that the verification plan explains
(section Mutants). Mutant 90 (``sched_repair_done`` never reset) is the one
whose verdict rests on a single time-limited proof. Its proof log is empty
in this run, as in runs 183, 190 and 191, so it counted as a survivor, and
control logic stays above its bar of 70%. A second ``--only mutants -j 2``
run gave the same verdicts, with the proof log of mutant 90 empty again
(1,320 s, at a load average of about 6 on the 15 processors). The mutant is
equivalent for the reasons the verification plan gives, and nothing in
this change touches the scheduler, so no test was added for it. One drawn mutant lies in the
LINK_STATUS decode (23, caught as a hang by ``reencode``), and none in the
ID wrapper.

Not checked
-----------

The rehearsal's bench was not run on an ECO'd netlist, since the ECO stage
had not made one. Runs other than ``apb`` were not repeated with other
seeds. Why mutant 90's proof no longer ended within its
limit was not traced, since the proof is the sign-off command's own.
