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

**Status: release 1.1 (commit 8a707cf, tag `release-1.1`).** Its RTL
changes the tuple generator so that the neighbour lists keep up with the
banks: the tuple queue holds eight tuples and the PI walk looks one value
ahead (run 180). The testbench now holds every block of 16 or more repair
symbols inside the repair envelope to 4 cycles per beat; it failed at 4.127
on the RTL of release 1.0 (run 170) and passes on this RTL, and the supply
model's search of real ISIs finds no block inside the envelope above 4 (run
178). `make signoff` on a clean clone of 231cea6, which has the same RTL,
constraints and flow, gave SIGNOFF PASS at `fec_slice` and every own check,
and at `sanaga_fec` failed only the record of the power figure, which
8a707cf renews (run 181). The release runs (`signoff run --release`) with the files of 8a707cf on that
layout gave SIGNOFF PASS at both levels (29 checks at the slice, 30 at the
top; run 182). The clean build of 8a707cf itself (`make signoff RUN=183 THREADS=8`) gave
SIGNOFF PASS at `fec_slice` (29 checks) and at `sanaga_fec` (30 checks, the
record and the envelope goal included), every own check passed (flat 8 of 8,
80 budget figures, antenna), and the views were read back, with the figures
of run 181. Its MANIFEST is doc/views_manifest.txt. The commits after the tag change documents, records, the pending list, the
pictures of the top, the case generator's tuple code (now the supply
model's) and the `sizes` case, which listed one block twice; all twelve
bench runs and the landing checks pass on them. Release 1.0 (tag `release-1.0`,
61eb003) still builds: the tag rebuilt to GDS gives the placed count of
run 150 (run 180). What stays open is listed at the end.

## Targets and results

Figures are from run 183, the clean build of the release commit 8a707cf
(`make signoff THREADS=8`); run 181 (commit 231cea6, same RTL, constraints
and flow) gave the same layout figures. The other runs named below are 170
(824da77), 178 (65bf4a3), 185 (ecef82c), and 180 (b54f411, with its record
in 231cea6). Records are in [runs/](runs/) and
[runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 8.533 ns, slow corner, 5% OCV, 0.26 ns uncertainty | slice +0.483 ns; top +0.471 ns (functional) | 183 |
| hold | both corners | slice +0.099 ns, top +0.084 ns (fast) | 183 |
| shift mode (20 MHz) | met | slice +17.238 ns, top +1.606 ns setup; hold +0.099 and +0.114 ns | 183 |
| flat timing, 8 figures | setup and hold at slow and fast, both modes | func setup +0.471 / +1.956 ns, hold +0.376 / +0.084 ns; shift setup +1.607 / +5.972 ns, hold +0.378 / +0.099 ns (slow / fast) | 183 |
| slice budgets in 4 contexts | one set holds in `u_slice0` to `u_slice3` | all 80 figures met | 183 |
| source rate | one beat per cycle | 1.000 cycles per beat | 183 (bench workload) |
| repair rate | one beat per 4 cycles over a block, inside the interface's envelope | bench: 2.205 in the workload's worst block, 4.000 in the worst block inside the envelope (goal `bench_envelope_repair_cycles_per_beat` at most 4.0); search of real ISIs (K' = 20, 32, 49; B 4 to 14; R 16 to 64; project's tables): worst 4.000, none above 4; constructed sequences exceed 4 (a listed miss) | 178, 183 |
| short burst (2 symbols, N = 32, B = 32) | recorded, no target | 7.667 cycles per beat | 183 (bench burst) |
| partition utilization | 53% | 52.8% routed (2,772 x 600 um) | 183 |
| die area goals | slice 1,663,200 um2, top 9,830,400 um2 | both exactly at the goal (outline fixed at RTL freeze) | 183 |
| clock insertion | 5.1 ns at most, 2.0 ns top and 2.5 ns slice | 2.700 ns worst sink; top part 1.23 to 1.42 ns, slice part at most 1.28 ns | 183 |
| static IR drop | 3% (1.5% per level) | slice 0.024%, top 0.031% | 183 |
| scan | chains of at most 1,000 flops, one domain each | 23 chains shift (549 per slice chain, 919 or 920 and 485 at the top), 14,788 flops | 183 |
| reset | no control output unknown after reset | passes | 183 |
| coverage | 90% of lines and branches | top 99.6% and 98.9%, slice 100% and 92.6% | 183, 185 |
| mutants | 85% and 70% | top 86.7% and 75% (run 183: survivor 108 killed by the P1 = 13 block, survivor 90 new; 80% in run 185 and in the landing checks of 40eb910, which caught 90), slice 96.7% and 95% | 181, 183, 185 |
| DRC, LVS | clean | 0 markers at both levels (the kit's extra rules included), LVS pass | 183 |
| process antennas, merged GDS | clean | no violation at either level with a diode credited only from its joining layer (own check) | 183 |
| power (workload, typical) | recorded | slice 10.8 mW, top 65.2 mW | 183 |
| cells | about 72,000 placed | slice 14,458 placed, top 35,572 placed (93,404 in all); see the plan, section on size | 183 |

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, checks that the test cases match the
model, runs the sign-off command's function checks (the testbench's twelve
runs, coverage and mutants), takes the slice through global placement with
its gate checks, checks the floorplan and scan targets and the slice's pin
plan, proves the placed slice netlist equal to its RTL, and runs the early
sign-off checks of both levels. It takes about 5 minutes on 8 threads.

`make signoff RUN=NAME` rebuilds both levels from a clean checkout to GDS,
runs the sign-off command on each, the own checks and then `make views`,
which writes the hand-off views to build/views with a MANIFEST and reads
every view back. build/signoff/summary.txt keeps one line per step. It takes
about an hour on 8 threads. Other targets: `make checks` (the own checks),
`make bench`, `make pin-plan`, `make budget-table`, `make pictures`.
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
  review record (R1 to R40; R31 to R40 from an independent review of the
  list-supply change).
- Whole RTL at full size, frozen at 8e78d1a, with one change for a failing
  test (run 107) and, for release 1.1, the tuple queue of eight and the PI
  walk's lookahead (runs 160, 170, 175, 178, 180).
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
- Both levels routed to GDS on the frozen floorplan, each signed off; the
  slice of release 1.1 is the slice of release 1.0, view for view; own
  checks (reset, scan shift, clock insertion, flat timing at both corners in
  both modes, slice contexts, floorplan and scan targets).
- Slice Liberty at each corner from its own extraction (run 120).
- Hand-off views with MANIFEST and read-back (runs 121, 122, 151, 181).
- Pin plan and budget sheet generated from the build (runs 140, 150).
- Own antenna check on the merged GDS of both levels, stricter than the
  kit's deck about drivers that join on a higher metal: clean on the release
  build, and seen to fail on a bad input (runs 152, 181).
- The top's routed repair meets its 0.7 ns aim by the router's extraction
  since the flow's SDC holds `scan_en` at 0 (runs 143, 144, 150).

Open (the misses of the design also stand in signoff/pending as the
project's own rows, since no sign-off check measures them):
- The repair promise inside the envelope is kept for the blocks that the
  supply model's search covered (every window of real ISIs for R from 16 to
  64 at K' = 20, 32 and 49 and B from 4 to 14, with the project's tables;
  run 178), since the tuple queue holds eight tuples and the PI walk looks
  one value ahead (run 180). Blocks built from constructed sequences of
  neighbour counts still exceed 4 cycles per beat, and the other K', R above
  64, credit waits at B of 15 and more and the tables that firmware loads
  were not searched; a real block of K' = 30 and B = 32 measures exactly
  4.000 in the model with 4 read cycles waiting for credits (design review,
  R31). Both stand in signoff/pending as the project's own rows.
- Mutant 90 (`u_bank_sched.sched_repair_done` never reset) survives in the
  clean build of the release commit (run 183), though runs 181 and 185
  caught it. It has no better test yet (runs 181 to 183 record).
- 93,404 cells are placed in all against the requirements' estimate of
  about 72,000 (the plan, section on size; runs 141, 142, 150, 180).
- The top's balance step delays only `u_slice1`, and the 5% derate on the
  unshared clock path costs 0.13 to 0.19 ns on boundary paths. Neither tree
  change tried gave a gain (runs 132 to 134).
- About 1,000 hold cells are bought by the 0.1 ns hold margin at the stream
  outputs. The diodes beside the gates that a slice drives are not needed by
  either antenna check, and dropping them saves 530 cells net (run 153).
  Neither change is in the release layout (doc/flow.rst).
- The flow's own extraction takes the platform's cut resistances, a tenth of
  the kit's (run 120).
