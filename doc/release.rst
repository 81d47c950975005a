Release notes
=============

Release 1.1
-----------

Release 1.1 of Sanaga-FEC is the commit tagged ``release-1.1`` (231cea6).
It changes the RTL of the tuple generator so that the neighbour lists keep
up with the banks, which release 1.0 did not always do inside the repair
envelope: a real block of K' = 20, B = 4 and 16 repair symbols from ISI
6,818,880 measured 4.127 cycles per repair beat against the promised 4
(run 160).

What changed:

* The tuple queue holds eight tuples instead of four, so the banks hold 11
  lists when the repair phase starts (the control document, section Queue
  depth).
* The neighbour expansion's PI walk looks one value ahead, so a PI value
  from P to P1 - 1 costs no cycle and a list of N rows takes N cycles at
  every supported K' (section Neighbour expansion).
* The testbench's ``sizes`` run holds every block of 16 or more repair
  symbols inside the envelope to 4 cycles per beat and prints
  ``FIGURE envelope_repair_cycles_per_beat``, on which the top's sign-off
  configuration sets a goal of at most 4.0. On the RTL of release 1.0 the
  run fails at 4.127 (run 170).
* The supply model follows both changes, and its search of every window of
  real ISIs for R from 16 to 64 at K' = 20, 32 and 49 and B from 4 to 14
  finds no block inside the envelope above 4 (run 178). The plan, section
  Repair rate, derives the list supply at each B and the worst case for
  constructed sequences, and the design review gained R31 to R40.

The memories, the ports, the envelope and its measure, the floorplan and
outline, and the slice are unchanged. The slice's RTL, netlist and layout
are those of release 1.0: in run 181 its netlist, LEF, DEF, Liberty at three
corners and SPEF equal, byte for byte, those of the release-1.0 tag rebuilt
in run 180, and its equivalence check passes in the landing checks.

The release commit is 8a707cf. ``make signoff RUN=181 THREADS=8`` on a clean
clone of 231cea6, which has the same RTL, constraints and flow, gave SIGNOFF
PASS at the slice, every own check, and at the top failed only the record
of the power figure (65.237 mW against a record of 21.967 taken in a build
without a slice run). 8a707cf renews that record. The release runs of both
levels (run 182) ran with the files of 8a707cf on the layout of run 181,
and ``make signoff RUN=183 THREADS=8`` on a clean clone of 8a707cf is the
release build (runs 181 to 183). Both release runs gave SIGNOFF PASS (29
checks at the slice, 30 at the top). Run 183 gave SIGNOFF PASS at both
levels (29 and 30 checks), every own check passed, and its views were read
back. Its MANIFEST is doc/views_manifest.txt, and the hand-off set is the
folder build/views of that build.

Open at release 1.1:

* The repair promise is kept for the searched blocks only. Constructed
  sequences of neighbour counts exceed 4 cycles per beat by waiting for
  lists (up to about 5.2 for long blocks at B = 4) or for output credits,
  and the other nine supported K', R above 64, credit waits at B of 15 and
  more, and the tables that firmware loads were not searched (pending rows
  ``design_miss:repair_constructed`` and ``design_miss:repair_search_scope``).
* Mutant 90 (``u_bank_sched.sched_repair_done`` never reset) survives in
  run 183 and has no better test yet; control mutants are at 75% there
  (bar 70%).
* 93,404 cells are placed in all against the requirements' estimate of
  about 72,000 (pending row ``design_miss:placed_cells``).
* The open items of release 1.0 below other than the list-supply miss.

Release 1.0
-----------

Release 1.0 of Sanaga-FEC is the commit tagged ``release-1.0``. Its RTL is
the frozen RTL of commit 8e78d1a with the one change to the repair scheduler
(run 107), and its layouts are those of run 150 (commit 53deea6), whose
layout inputs the release commit keeps unchanged.

The release build is ``make signoff RUN=151 THREADS=8`` on a clean clone of
the release commit with an empty build folder, followed by ``signoff run
signoff/LEVEL.toml --release`` at both levels on that build. It gave SIGNOFF
PASS at both levels, with every own check and the views' read-back passing,
and both release runs passed (SIGNOFF PASS, 29 checks at the slice and 30
at the top). The MANIFEST of the views is doc/views_manifest.txt.

The hand-off set is the folder build/views of that build:

.. list-table::
   :header-rows: 1

   * - level
     - views
   * - ``fec_slice``
     - GDS, LEF abstract, Liberty at slow, typical and fast from per-corner
       extraction, netlist, SPEF per corner, SDC per mode
   * - ``sanaga_fec``
     - GDS with the slices merged, LEF abstract and Liberty of the whole
       block per corner, netlist, SPEF per corner, SDC per mode
   * - both
     - flat timing reports per mode and corner, MANIFEST

The pin plan, the budget sheet and the integration notes take their figures
from run 150.

After the release, a clean build of commit 9ebbd81 (run 154) gave the same
layouts, every view but the GDS headers equal to the release build's, and
SIGNOFF PASS at both levels with every own check, the new antenna check
included. Its testbench adds the worst list-limited block found (run 160).

Open at release:

* A block inside the repair envelope with a long run of symbols that read
  faster than the tuple generator supplies lists can measure above 4 cycles
  per beat (the plan, section Repair rate). The worst block found among
  real ISIs measures 4.127 at B = 4 with 16 repair symbols (run 160).
* The top's clock balance step delays only ``u_slice1``, and the derate on
  the unshared clock path costs 0.13 to 0.19 ns at the slice boundaries.
* The hold margin at the stream outputs adds about 1,000 hold cells at the
  top, and the diodes beside the gates that a slice drives, which neither
  antenna check needs, about 530 cells net (Flow, section on added cells;
  run 153).
