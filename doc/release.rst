Release notes
=============

Changes after release 1.4 (not released)
----------------------------------------

Main holds release 1.4 with the changes below. Its clean build is run 242,
of commit 1c184b6, which signs off both levels (SIGNOFF PASS, 30 checks at
the slice and 31 at the top) and passes every own check and the views'
read-back (runs/233_request_races_and_port_reset.rst,
runs/238_reset_entry_on_clk_edge.rst).

* Four faults of the top's RTL where legal requests meet are mended, each
  with a bench test that fails on release 1.4's RTL (design review, R91 to
  R94). A first beat is only taken from an armed state, so ``presetn`` no
  longer lets a block start from the cleared state. A commit in the cycle of
  a first beat goes wholly to the next block, its SBN_LOAD included. A
  RESYNC joins the discard of a missing ``s_axis_tlast``. ``s_axis_tready``,
  ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` change only on
  ``clk`` edges, so the packet engine, the framer and the inside-a-block flag
  agree.
* The core and the slices enter reset at the third ``clk`` edge after
  ``rst_n`` falls and leave it at the third edge after it rises, and the
  stream ports close on the edge of entry, so every transfer reaches a core
  out of reset (interface specification, section Resets). Two assertions at
  the top check it at every transfer and fail on the earlier RTL.
* The top is laid out again: setup +0.682 ns, hold +0.085 ns, 32,247 cells
  without spares (32,146 in release 1.4), 68.27 mW (run 242). The router
  reads copies of the SRAM LEFs whose gate areas name no layer, so its
  antenna repair counts what sign-off counts. The slice is release 1.4's,
  DEF for DEF.
* The clock balance evens out the four slice clock pins before it balances
  the groups, so that no slice's port registers are clocked early against
  the others (run 241).
* The flat timing check takes a pin that only ``set_max_delay`` bounds from
  an asynchronous input as constrained (run 240).
* The own check of the slice contexts measures the top's and the slice's
  side at every slice data pin against its share.
* The specification states the slice's hold command, the code parameters
  that PRECODE0 to PRECODE2 must hold, the SBN_START of a pending load, what
  the resets keep, PHASE beside a discard and the throughput promise's
  condition on the solve.
* The design review gained R91 to R96.

Release 1.4
-----------

Release 1.4 of Sanaga-FEC is tagged ``release-1.4``. Its build is run 231,
the clean build of commit 295398c, which signs off both levels (SIGNOFF PASS,
30 checks at the slice and 31 at the top) and passes every own check. The
release commit adds to 295398c only the views' read-back fix for the spare
cells' open outputs and the release's records, and the views of run 231 read
back with it (runs/231_release_1_4_signoff.rst). The release readies the block
for a change of metal and vias alone after the base layers are made, and
makes the hand-off views complete for chip integration. The function changes
only in the ID register.

What changed:

* The ID register reads 0x5346_1400: product 0x5346, base-layer release
  0x14 and metal revision 0x00 (interface specification, section ID
  register). Releases 1.0 to 1.3 read 0x5346_0100. The metal revision comes
  from a wrapper of eight pairs of tie cells, which the flow keeps in place
  side by side, so that a metal change can set any value.
* Both levels carry spare cells for metal-only fixes: 14 clusters of 19
  cells in each slice (266) and 34 at the top (646), about 2% of each
  level's placed cells, each cluster with logic gates, a delay cell, a scan
  flop and shared ties (Implementation flow, section Spare cells). They are
  counted apart from the comparison with the requirements' estimate.
* ``make eco ECO=eco/NAME`` is a scripted metal-only ECO stage for the top.
  It synthesizes the changed RTL, finds the patch against the routed
  netlist, moves revision loads between their tie cells, wires spare gates
  in and reroutes only the touched nets, with no cell added, moved or
  removed. ``signoff/sanaga_fec.eco.toml`` signs the result off with the
  locked limits and a ``[frozen]`` table that keeps the base layers, pins
  and outline. ``make eco-rehearsal`` runs it on the rehearsal's inputs in
  tests/cases/eco_rehearsal (integration notes, section Metal-only changes).
* Each level's views hold one SDC per mode that reads alone, and the top's
  Liberty is written per mode with the kit's limits, the shift view with the
  arcs of ``scan_en`` (integration notes, section Views).
* Each slice input's first buffer stands at its pin, so the slice's model
  gives the top at most 31 fF on an input (409 fF before). The slice's scan
  inputs keep 0.06 ns of hold in the flow. The slice's routed repair divides
  each capacitance limit by sign-off's slow-corner factor.
* A slice places 13,370 cells without its spares and the top 32,146 (13,342
  and 32,434 in release 1.3). Setup is +0.335 ns at the slice and +0.648 ns
  at the top, hold +0.092 and +0.093 ns. The routed repair of both levels
  divides each capacitance limit by sign-off's slow-corner factor.
* The design review gained R73 to R90.

Release 1.3
-----------

Release 1.3 of Sanaga-FEC is commit 7650841, tagged ``release-1.3``. It
recovers area at both levels without a change to the function: the RTL, the
floorplan outlines, the die areas, the pins and the memories are those of
release 1.2, and the locked testbench passes on it unchanged.

What changed:

* Every stage of the flow that times or repairs prices vias with the kit's
  cut resistances and wires with sign-off's corner capacitance (1.12 at the
  slow corner, 0.88 at the fast one), through a run-time copy of the
  platform's setRC.tcl. The flow's worst slacks lie within 30 ps of
  sign-off's in 12 of 16 figures, and the other four are explained by path
  (Implementation flow, section Area recovery).
* The constant pins of each memory share a tie cell, up to 8 within 40 um
  (688 fewer ties a slice, 297 at the top). Output buffers stand at their
  pins, which takes the 336 fF that the slice's timing model gave
  ``scan_out[3]`` down to 8 fF at most. The top places no diode beside the
  gates that a slice drives (827 fewer diodes).
* The slice's flow holds ``scan_en`` as the functional mode does. Hold
  repair keeps 0.02 ns at most endpoints and 0.10 ns at the memory pins and
  inputs, and the repairs before routing pad only ends that miss. The
  slice's routed repair keeps 11% of each capacitance limit. The top does no
  repair on its global routes. The clock balance step stops before a buffer
  would widen the groups' spread.
* A slice places 13,342 cells (14,458 in release 1.2) and the top 32,434
  (35,403), 85,802 in all (93,235). The top meets the release's aim of
  33,000. The slice misses its aim of 13,000, for reasons that the flow
  document counts, and the pending list keeps the row.
* A third attempt at the derate on the clock paths across the slice
  boundaries (run 214) made it worse and was not taken in. The floor with
  this slice tree is 0.123 ns against the aim of 0.05 ns, and a pending row
  keeps it.
* The design review gained R52 to R72, and the documents and run records
  speak of the design and its runs throughout.

The release commit is 7650841, tagged ``release-1.3``. Its parent e2cf338
holds the same RTL, constraints and flow and renews the sign-off record
from the layout of run 215; 7650841 adds only the layout pictures. ``make
signoff RUN=216 THREADS=8`` on a clean clone of 7650841 beside the locked
limits is the release build, and the release runs of both levels (run 217)
ran on its layout (runs/216_release_1_3_build.rst).

``git tag release-1.3 7650841`` sets the tag again where it is missing.

Release 1.2
-----------

Release 1.2 of Sanaga-FEC is commit f2d82bc, tagged ``release-1.2``.
It finishes the check of the repair promise that release 1.1 left open, and
changes one line of the bank scheduler's decision because that check found
real blocks that miss.

What changed:

* The supply model's search covers every supported pair of K' and B (12 K',
  B from 4 to 32, or 28 from K' = 46) for every R from 16 to 64 and every
  window of real ISIs from ISI 0, with the waits for lists and for output
  credits (``make supply-search``, which takes the table file that firmware
  loads). On the design of release 1.1 it found seven real blocks inside the
  envelope above 4 cycles per beat, all at B of 20 and more and up to 4.005,
  each waiting one or two read cycles for credits (run 195).
* A repair group now takes its output credits at its last read instead of
  its first (the plan, section Credit reservation). With it the search finds
  no block inside the envelope above 4 (runs 198 and 199). The slices, the
  memories, the ports, the envelope and its measure are unchanged.
* A bound derived in the plan (section Blocks of more than 64 symbols)
  covers every longer block from B = 5 on, and it was checked against the
  model at R = 128 and 256 (run 197).
* The ``sizes`` run holds its blocks over more than one case, so that it can
  hold supply blocks of any K': the block that missed (K' = 30, B = 24, R =
  16 from ISI 15,682,519), the search's worst block and its worst block from
  B = 15 on that waits for credits, each to its modelled span. It failed on
  the RTL of release 1.1 (run 200) and passes on this RTL (run 202).
* The ``resets`` run sweeps ``rst_n`` across the end of the repair phase
  (run 192). Mutant 90 is equivalent: its verdict follows whether the
  mutants check's proof ends within its processor-time limit on a loaded
  machine, a fault of the check that stands as a tool row in the pending
  list (runs 190, 193). It was proved equivalent in runs 204, 206 and 208
  and survived in the top's release run (run 207), where the control
  mutants were 75% against a bar of 70%.
* The design review gained R41 to R51.

The release commit is f2d82bc, tagged ``release-1.2``. ``make signoff
RUN=204 THREADS=8`` on a clean clone of 5cd9226 beside the locked limits,
which has the same RTL, constraints and flow, gave SIGNOFF PASS at the slice
(30 checks, lock included) and every own check, and at the top failed only
the record: the change shortened the top's wire length by 2.7% (2.590 m
against 2.662 m), beyond the record's 2%. f2d82bc renews the record from
that layout (run 205). The release runs of both levels (run 207) ran with
the files of f2d82bc on the layout of run 204, and ``make signoff RUN=208
THREADS=8`` on a clean clone of f2d82bc is the release build (runs 204 to
208). Both release runs gave SIGNOFF PASS (30 checks at the slice, 31 at the
top), as did run 208 at both levels (30 and 31), with every own check
passing and the views read back. Its MANIFEST is doc/views_manifest.txt.

The top meets setup by +0.526 ns and hold by +0.095 ns, against +0.471 and
+0.084 ns for release 1.1, and places 35,403 cells (35,572). The slice is
that of releases 1.0 and 1.1, view for view; its GDS file differs only in
the date fields of its structure headers.

``git tag release-1.2 f2d82bc`` sets the tag again where it is missing.

Open at release 1.2:

* Blocks of more than 64 repair symbols at B = 4 and blocks with K < K' were
  not searched, the search holds for the project's tables only, and
  constructed sequences of neighbour counts still exceed 4 cycles per beat
  (pending rows ``design_miss:repair_search_scope`` and
  ``design_miss:repair_constructed``).
* The varying verdict of mutant 90 (pending row
  ``tool_miss:mutant_90_verdict``).
* 93,235 cells are placed in all against the requirements' estimate of about
  72,000 (pending row ``design_miss:placed_cells``).
* The open items of release 1.0 below other than the list-supply miss.

Release 1.1
-----------

Release 1.1 of Sanaga-FEC is commit 8a707cf, tagged ``release-1.1``.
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

Tags are not carried by every copy of the repository, so the notes name
each release by its commit. ``git tag release-1.1 8a707cf`` sets the tag
again where it is missing.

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

Release 1.0 of Sanaga-FEC is commit 61eb003, tagged ``release-1.0``. Its RTL is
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
