# Sanaga-FEC

Sanaga-FEC is the RaptorQ (RFC 6330) fountain-code encoder of a satellite
gateway baseband chip, in IHP SG13G2 at 117.19 MHz. It forwards each source
block from a 256-bit AXI4-Stream input to a 256-bit AXI4-Stream output, solves
the precode in place with a row-operation program that firmware loads over
APB4, and then sends as many repair symbols as the link needs, each beat
tagged with its FEC payload ID. The symbol memory and the XOR and GF(256)
datapath are split bytewise over four identical hardened partitions
(`fec_slice`), and the top (`sanaga_fec`) holds ingress, sequencer, tuple
generator, bank scheduler, egress, the APB registers and four more SRAMs.

![Routed top level: operation and table memories at the west corners, the four slices in one column, the egress strip at the east edge](doc/images/sanaga_fec_routed.png)

**Status: release 1.3, commit 7650841 (tag `release-1.3`).** Release 1.3
recovers area at both levels with the function, RTL, floorplan outlines,
pins and memories of release 1.2. Every repair stage of the flow now prices
vias with the kit's cut resistances and wires with sign-off's corner
capacitance, memory pins share tie cells, output buffers stand at their
pins, the top drops the diodes beside the gates that a slice drives, and the
hold margins are set per class of endpoint (doc/flow.rst, section Area
recovery). A slice places 13,342 cells (14,458 in release 1.2) and the top
32,434 (35,403), 85,802 in all (93,235), with setup at +0.663 and +0.653 ns.
The clean build of the release commit (`make signoff RUN=216 THREADS=8` on a
clone beside the locked limits, so that the lock check applies, testbench
included) and the release runs (`signoff run --release`, run 217) are
recorded in runs/216_release_1_3_build.rst.

Releases are named by commit as well as by tag, since tags do not travel
with every copy: release 1.3 is 7650841 (`release-1.3`), release 1.2 is
f2d82bc (`release-1.2`), release 1.1 is 8a707cf (`release-1.1`), release
1.0 is 61eb003 (`release-1.0`). All four build. What stays open is listed at
the end.

## Targets and results

Figures are from run 216, the clean build of release 1.3 (commit 7650841),
unless the run column names another: 198 and 199 (5fe908e, the repair-rate
search, RTL unchanged since), 202 (51281f1, same RTL), 214 (cb612bc, a
trial kept as tag `trial-214-clock-trunk`), 215 (e2cf338, the same RTL,
constraints and flow as 7650841) and 217 (the release runs, 7650841 on the
layout of run 216). The area-recovery layouts cited below ran on 70d2580
(209), working copies of it (210, 211), 4c69844 (212) and 8567360 (213).
Records are in [runs/](runs/) and [runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 8.533 ns, slow corner, 5% OCV, 0.26 ns uncertainty | slice +0.663 ns, top +0.653 ns (+0.483 and +0.526 ns at release 1.2) | 216 |
| hold | both corners | slice +0.038 ns, top +0.092 ns (+0.099 and +0.095 ns at release 1.2) | 216 |
| shift mode (20 MHz) | met | slice +17.740 ns, top +2.517 ns setup; hold +0.038 and +0.092 ns | 216 |
| flat timing, 8 figures | setup and hold at slow and fast, both modes | func setup +0.640 / +1.979 ns, hold +0.309 / +0.072 ns; shift setup +2.517 / +6.324 ns, hold +0.309 / +0.072 ns (slow / fast) | 216 |
| slice budgets in 4 contexts | one set holds in `u_slice0` to `u_slice3` | all 80 figures met | 216 |
| flow against sign-off | within 30 ps, or explained by path | 5 of 16 figures within 30 ps, the rest explained in four groups of paths (doc/flow.rst, section Area recovery) | 215 |
| hand-off views against sign-off | within 10 ps, or explained by path | 14 of 16 worst-slack figures within 10 ps; the top's slow-corner setup reads 96 ps (func) and 11 ps (shift) lower in the views, from their extraction, and equals sign-off's on sign-off's parasitics | 223 |
| boundary clock derate | 0.05 ns at most | 0.097 to 0.256 ns flat at the slow corner; floor 0.123 ns with this slice tree; third attempt worse (0.258 ns) | 215, 214 |
| source rate | one beat per cycle | 1.000 cycles per beat | 216 (bench workload) |
| repair rate | one beat per 4 cycles over a block, inside the interface's envelope | bench: 2.205 in the workload's worst block, 4.000 in the worst block inside the envelope over `sizes` and `sizes_2`; search of every window of real ISIs at every supported K' and B, R 16 to 64, project's tables: worst 4.000, none above 4; bound for longer blocks holds from B = 5 on; open: R above 64 at B = 4, K < K', firmware's tables, constructed sequences | 198, 199, 202, 216 |
| short burst (2 symbols, N = 32, B = 32) | recorded, no target | 7.667 cycles per beat | 216 (bench burst) |
| die area goals | slice 1,663,200 um2, top 9,830,400 um2 | both exactly at the goal (outline fixed at RTL freeze) | 216 |
| clock insertion | 5.1 ns at most, 2.0 ns top and 2.5 ns slice | 2.751 ns worst sink; top part 1.14 to 1.32 ns, slice part at most 1.43 ns | 216 |
| static IR drop | 3% (1.5% per level) | slice 0.022%, top 0.039% | 216 |
| scan | chains of at most 1,000 flops, one domain each | 23 chains shift (549 per slice chain, at most 920 at the top), 14,788 flops | 216 |
| reset | no control output unknown after reset | passes | 216 |
| process antennas, merged GDS | clean | no violation at either level with a diode credited only from its joining layer (own check), without the diodes beside gates that a slice drives | 216 |
| coverage | 90% of lines and branches | top 99.6% and 98.9%, slice 100% and 92.6% | 216 |
| mutants | 85% and 70% | top 86.7% and 80% with mutant 90 proved equivalent (runs 216, 217; its proof has been stopped at the check's 23 s limit on a loaded machine before); slice 96.7% and 95% | 216, 217 |
| DRC, LVS | clean | 0 markers at both levels, LVS pass; the release runs leave out the kit's extra rules at over 10,000 cells, which the plain runs include | 216, 217 |
| power (workload, typical) | recorded | slice 10.9 mW, top 65.8 mW (10.8 and 65.2 mW at release 1.2) | 216 |
| cells | about 72,000 placed | slice 13,342, top 32,434, 85,802 in all (93,235 at release 1.2); release aims 13,000 and 33,000 | 216 |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, checks that the test cases match the
model, runs the sign-off command's function checks (the testbench's twelve
runs, coverage and mutants), takes the slice through global placement with
its gate checks, checks the floorplan and scan targets and the slice's pin
plan, proves the placed slice netlist equal to its RTL, and runs the early
sign-off checks of both levels. It takes about 11 minutes on 8 threads.

`make signoff RUN=NAME` rebuilds both levels from a clean checkout to GDS,
runs the sign-off command on each, the own checks and then `make views`,
which writes the hand-off views to build/views with a MANIFEST and reads
every view back, each mode's timing against sign-off's. build/signoff/summary.txt keeps one line per step. It takes
about two and a half hours on 8 threads (148 minutes in run 216, beside the
release runs). `make flow-slack` sets the flow's worst slacks beside
sign-off's. Other targets: `make checks` (the own checks),
`make bench`, `make pin-plan`, `make budget-table`, `make pictures`, and
`make supply-search TABLES=FILE` (the repair-rate search with the tables that
firmware loads, about 2.3 hours on 12 processes) with `make supply-long`.
`build/` holds every generated file.

Needed on the machine: the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 PDK (`$PDK_ROOT`), Verilator, KLayout, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Documents

[doc/index.rst](doc/index.rst) lists them: the plan, the interface, the unit
documents, the reference model, the verification plan, the flow, the pin
plan, the budget sheet, the design review record, the integration notes and
the release notes.

## Status

Closed:
- Specification, reference model, generated test cases, and the design
  review record (R1 to R51; R31 to R40 and R41 to R51 from independent
  reviews of the list-supply and credit changes).
- Whole RTL at full size, frozen at 8e78d1a, with one change for a failing
  test (run 107), for release 1.1 the tuple queue of eight and the PI walk's
  lookahead (runs 160, 170, 175, 178, 180), and for release 1.2 output
  credits taken at a repair group's last read (runs 195, 198 to 200, 202).
- The repair promise restated as an envelope that counts the fill and drain
  of a block (interface, section Throughput). Blocks exactly at it at B = 4,
  7 and 32 measure 4.000 cycles per beat, and the block of run 110 outside it
  is checked at its derived 4.048 (run 112).
- A cycle model of the repair phase gives the span of every block. The
  testbench holds the 25 blocks of its eight runs with an always-ready
  output to exactly that span, so one idle read cycle fails seven runs
  (runs 160, 163), and since run 180 it holds blocks that waited for lists
  or for a passed-over PI value and a block that waits for output credits.
  The gate-level runs pass on the routed netlists (run 181).
- Both levels routed to GDS on the frozen floorplan and signed off: SIGNOFF
  PASS at `fec_slice` (30 checks) and `sanaga_fec` (31, lock included) in
  the clean build of f2d82bc and in its release runs (runs 207, 208). The
  slice of release 1.2 is the slice of releases 1.0 and 1.1, view for view
  (its GDS differs only in the date fields of its structure headers, runs
  204, 208). Own checks pass (reset, scan shift, clock insertion, flat
  timing at both corners in both modes, slice contexts, floorplan and scan
  targets; run 208).
- The repair rate searched at every supported K' and B for R from 16 to 64
  over every window of real ISIs with list and credit waits: none above 4
  after the credit change (runs 195, 198, 199), a bound for longer blocks
  from B = 5 on (run 197), and the `sizes` run holding the missed, worst
  and worst credit-waiting blocks to their modelled spans (runs 200, 202).
- Slice Liberty at each corner from its own extraction (run 120).
- Hand-off views with MANIFEST and read-back (runs 121, 122, 151, 181, 208),
  an SDC per mode that reads alone and the top's Liberty per mode, read back
  against sign-off (runs 223, 224).
- Pin plan and budget sheet generated from the build (runs 140, 150).
- Own antenna check on the merged GDS of both levels, stricter than the
  kit's deck about drivers that join on a higher metal: clean on the release
  build, and seen to fail on a bad input (runs 152, 181).
- Area recovery for release 1.3 (runs 209 to 215): the cells added after
  synthesis are counted at both levels by class and cause, before and
  after, in doc/flow.rst (section Area recovery), each class cut where its
  cause allows, with timing above +0.65 ns at both levels. Every repair
  stage prices vias with the kit's cut resistances and wires with
  sign-off's corner capacitance, the flow times both modes after routing
  beside sign-off (`make flow-slack`), and the slice model's output pins no
  longer carry the 336 fF of a misplaced output buffer. An independent
  review of the changed flow sections and constraints gave R52 to R72.

Open (the misses of the design also stand in signoff/pending as the
project's own rows, since no sign-off check measures them):
- The repair promise is shown for every window of real ISIs with R from 16
  to 64 at every supported K' and B, and by a derived bound for longer
  blocks from B = 5 on, with the project's tables (runs 197 to 199). Not
  covered: blocks of more than 64 repair symbols at B = 4, where the bound
  is too loose, blocks with K < K', and the tables that firmware loads
  (`make supply-search TABLES=FILE`). Constructed sequences of neighbour
  counts, which other tables can produce, still exceed 4 cycles per beat.
- Mutant 90 (`u_bank_sched.sched_repair_done` never reset) is equivalent,
  and was proved so in every release build (runs 204, 208, 216) and in the
  release runs of 1.3 (run 217), but the mutants check has called it a
  survivor when its proof did not end within 23 s of processor time on a
  loaded machine (runs 183, 190, 191, 193, 207). Since it passed in every
  run of release 1.3, the pending list no longer holds its tool row; on a
  loaded machine the check can fail on it again. The `resets` run's sweep of
  `rst_n` across the end of the repair phase stands in (run 192).
- 85,802 cells are placed in all against the requirements' estimate of
  about 72,000. The top meets the release's aim of 33,000; the slice, at
  13,342, misses its aim of 13,000 after four layouts, bounded by the
  kit's fanout limit, the memories' inputs across the banks and their hold,
  and the clock tree (doc/flow.rst, section Area recovery; runs 209 to 215).
- The 5% derate on the clock paths after launch and capture part costs the
  boundary paths 0.097 to 0.256 ns against the aim of 0.05 ns. With the
  slice's own 1.2 ns tree the floor is 0.123 ns, and the third attempt, a
  shared trunk, made it worse (runs 132 to 134, 214, 215).
- The flow agrees with sign-off within 30 ps in 5 of 16 figures on the
  release layout, and the rest are explained by path. On the slice's scan
  inputs the flow reads 33 ps more hold than sign-off at the fast corner,
  more than its 0.02 ns margin there; sign-off still meets hold by 0.038 ns
  (run 215).
- The shift mode is timed after routing but not repaired on its own, the
  routed repair's setup aim of 0.7 ns on nominal capacitance is met at
  neither level, and the router's extraction has no corner factor
  (doc/flow.rst, Open problems).
