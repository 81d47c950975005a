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

**Status: the last release is 1.4, commit 440fa15 (tag `release-1.4`),
signed off in run 231. Main is release 1.4 with five mends of the top's RTL
where legal requests or a reset meet the stream ports, a slice-context check
that measures each side of every budget, and gaps of the specification
closed. Its clean build is run 242, of commit 1c184b6: SIGNOFF PASS at both
levels, and every own check and the views' read-back pass. The one later
layout input change, a refactor of the clock balance script (332b3e9), gives
the same top DEF. Main is not released.**

Release 1.4 readies the block for a change of metal and vias alone after
the base layers are made, and makes the hand-off views complete for chip
integration. The ID register reads 0x5346_1400 with a metal revision that
eight pairs of tie cells set (doc/interface.rst, section ID register). Both
levels carry spare cells, 266 in each slice and 646 at the top
(doc/flow.rst, section Spare cells), and `make eco ECO=eco/NAME` is a
scripted metal-only ECO stage for the top, signed off by
signoff/sanaga_fec.eco.toml with a `[frozen]` table that keeps the base
layers, pins and outline (eco/README.rst; doc/integration.rst, section
Metal-only changes). Each level's views hold one SDC per mode that reads
alone, the top's Liberty is written per mode with the kit's limits, and each
slice input's first buffer stands at its pin. The release's clean build
(`make signoff RUN=231 THREADS=8` of 295398c on a clone beside the locked
limits) gives SIGNOFF PASS at `fec_slice` (30 checks) and `sanaga_fec` (31
checks), every own check passes, and the views read back once their check
passed over the spare cells' open outputs (commit 27bfc1f). The release runs
pass at both levels, and the ECO rehearsal on that layout changed no cell and
passes its own whole sign-off, 32 checks (run 232; runs/231_release_1_4_signoff.rst).

Since the release, the top's RTL was mended where legal requests meet
(design review, R91 to R94), each with a bench test that fails on release
1.4's RTL (run 233):

- a first beat taken in the two edges after `presetn` cleared the arming no
  longer starts a block from the cleared state, with the wrong SBN;
- a commit that reaches the core in the cycle of a first beat no longer
  loses its SBN_LOAD;
- a RESYNC during a source phase that ends without `s_axis_tlast` no longer
  discards the next good block;
- `s_axis_tready`, `m_axis_tvalid`, `m_axis_tlast` and `m_axis_tuser` change
  only on `clk` edges, also when `rst_n` is asserted, so the packet engine,
  the framer and the inside-a-block flag see the same transfers;
- the core and the slices enter reset on a `clk` edge, the third after
  `rst_n` falls, and the stream ports close on that same edge, so every
  transfer reaches a core and slices out of reset. Two assertions at the top
  check it at every transfer, and they fail on the earlier RTL (run 238).

The interface gives the `presetn` window and the `rst_n` edges (section
Resets). The top was laid out again from synthesis, and the router now
reads copies of the SRAM LEFs whose gate areas name no layer, so that its
antenna repair counts what sign-off's check counts (run 238). The slice's
layout is release 1.4's, DEF for DEF. The top's clock balance now also
evens out the four slice clock pins (run 241). The own check of the slice contexts now measures the top's and the
slice's side at every slice data pin against its share (R95). The ECO
rehearsal's inputs (tests/cases/eco_rehearsal) and its stage were run at
release 1.4 (440fa15) on run 231's layout (run 232); they apply to main's RTL but were
not run on run 242's layout, and neither is part of the build or CI. All is
recorded in runs/233_request_races_and_port_reset.rst and
runs/238_reset_entry_on_clk_edge.rst.

Releases are named by commit as well as by tag, since tags do not travel
with every copy: release 1.4 is 440fa15 (`release-1.4`), release 1.3 is
7650841 (`release-1.3`), release 1.2 is f2d82bc (`release-1.2`), release 1.1
is 8a707cf (`release-1.1`), release 1.0 is 61eb003 (`release-1.0`). All five
build. What stays open is listed at the end.

## Targets and results

Figures are from run 242, the clean build of main's commit 1c184b6, unless
the run column names another: 198 and 199 (5fe908e, the repair-rate search,
RTL unchanged since), 202 (51281f1, same repair logic), 214 (cb612bc, a trial
kept as tag `trial-214-clock-trunk`), 215 and 216 (release 1.3), 220 (the
slice input buffers), 222 (the ID register's bench check), 228 (reports on
release 1.4's layout), 231 and 232 (release 1.4, commit 440fa15, and its
release runs and ECO rehearsal), 233 and 238 (the bench before and after the
mends), 237 (main before the reset-entry change) and 239 (the first clean
build of that change). Records are in [runs/](runs/) and [runs/runs.csv](runs/runs.csv).

| target | requirement | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | main: slice PASS (30 checks), top PASS (31 checks); release 1.4: both PASS, and its release runs | 242; 231, 232 |
| core clock, setup | 8.533 ns, slow corner, 5% OCV, 0.26 ns uncertainty | slice +0.335 ns, top +0.682 ns (+0.648 ns at release 1.4) | 242 |
| hold | both corners | slice +0.092 ns, top +0.085 ns (+0.093 ns at release 1.4) | 242 |
| shift mode (20 MHz) | met | slice +17.224 ns, top +2.517 ns setup (+3.363 ns at release 1.4, +2.206 ns in run 237); hold +0.092 and +0.085 ns | 242 |
| flat timing, 8 figures | setup and hold at slow and fast, both modes | func setup +0.335 / +1.873 ns, hold +0.284 / +0.085 ns; shift setup +2.518 / +6.339 ns, hold +0.284 / +0.085 ns (slow / fast) | 242 |
| slice budgets in 4 contexts | one set holds in `u_slice0` to `u_slice3` | each side measured at every pin of `sched_*`, `src_data`, `rst_n`, `out_pop` and `out_data` from the mean clock arrival at that slice's port registers, both corners: every side within its share, the top's at most 4.638 of 5.120 ns (`sched_*` into `u_slice3`), the slice's at most 2.625 of 3.153 ns (`rst_n`), hold margins at least 0.047 ns (`out_pop`, fast); run 239 missed by 6 ps at `u_slice1`'s `out_data` before the slice clock pins were balanced; the scan and test ports are not measured in context | 242 |
| flow against sign-off | within 30 ps, or explained by path | on release 1.4's layout, 12 of 16 figures within 30 ps; the slice's worst path reads 380 ps better in the routed repair, which times it at nominal capacitance; not run on main's layout | 228 |
| hand-off views against sign-off | each mode's SDC reads alone, within 10 ps or explained by path | 7 of 12 setup figures within 10 ps; the other five (the slice's slow figures 58 and 21 ps worse, the top's functional typical 14 ps and shift slow and typical 37 and 18 ps worse) equal sign-off's within 5 ps on sign-off's parasitics (the views' own extraction); every hold figure within 2 ps | 242 |
| slice input capacitance | near one gate's | 31 fF at most (409 fF before) | 220 |
| spare cells | at most 2% of a level's placed cells | slice 266 (1.95%), top 646 (1.96%), every cell within 250 and 350 um of a cluster at global placement | 242 |
| metal-only ECO | sign-off's `[frozen]` with base layers, pins and outline kept | rehearsal: 0 cells added, moved or removed, 18 nets patched and rerouted, `[frozen]` PASS 7 of 7; the ECO configuration's whole run SIGNOFF PASS (32 checks) | 232 |
| ID register | 0x5346_1400, metal revision set by tie cells | bench checks each field; fails on a wrong revision | 222 |
| boundary clock derate | 0.05 ns at most | 0.141 to 0.255 ns flat at the slow corner; floor 0.123 ns with this slice tree | 241, 214 |
| source rate | one beat per cycle | 1.000 cycles per beat | 242 (bench workload) |
| repair rate | one beat per 4 cycles over a block, inside the interface's envelope | bench: 2.205 in the workload's worst block, 4.000 in the worst block inside the envelope over `sizes` and `sizes_2`; search of every window of real ISIs at every supported K' and B, R 16 to 64, project's tables: worst 4.000, none above 4; bound for longer blocks holds from B = 5 on; open: R above 64 at B = 4, K < K', firmware's tables, constructed sequences | 198, 199, 202, 242 |
| short burst (2 symbols, N = 32, B = 32) | recorded, no target | 7.667 cycles per beat | 242 (bench burst) |
| die area goals | slice 1,663,200 um2, top 9,830,400 um2 | both exactly at the goal (outline fixed at RTL freeze) | 242 |
| clock insertion | 5.1 ns at most, 2.0 ns top and 2.5 ns slice | 2.698 ns worst sink; top part 1.259 to 1.352 ns, slice part at most 1.349 ns | 242 |
| static IR drop | 3% (1.5% per level) | slice 0.028%, top 0.032% | 242 |
| scan | chains of at most 1,000 flops, one domain each | 23 chains shift, at most 930 flops, 14,880 flops of which 90 spare | 242 |
| reset | no control output unknown after reset; no stream transfer into a core or slice in reset | passes; the top's transfer assertions hold in every bench run and fail on the earlier RTL | 242, 238 |
| coverage | 90% of lines and branches | top 99.7% and 98.6%, slice 100% and 93.1% | 242 |
| mutants | 85% and 70% | top 86.7% and 80%; slice 96.7% and 95% | 242 |
| DRC, LVS | clean | 0 markers and LVS pass at both levels | 242 |
| power (workload, typical) | recorded | slice 11.41 mW, top 68.27 mW (68.45 mW at release 1.4) | 242 |
| cells | about 72,000 placed | without spares slice 13,370, top 32,247, 85,727 in all; with spares 87,437; release 1.4 32,146 at the top, release 1.3 13,342 and 32,434 | 242, 231 |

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
every view back, each mode's timing against sign-off's. build/signoff/summary.txt keeps one line per step. It took an
hour and 40 minutes on 8 threads in run 231, beside the release runs and
the ECO rehearsal. `make flow-slack` sets the flow's worst slacks beside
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

- Release 1.4 (runs 220 to 232), signed off in run 231 with its release
  runs and the ECO rehearsal's sign-off in run 232: the ID register's
  fields with a metal revision in tie-cell pairs that the layout keeps side
  by side; spare cells at both levels, counted apart; the scripted ECO stage
  for the top with its `[frozen]` sign-off configuration and a rehearsal
  that changed no cell; an SDC per mode that reads alone and the top's
  Liberty per mode; the slice's input buffers at their pins; the slice's
  scan-input hold margin from the flow-to-sign-off difference; the routed
  repair's capacitance limits scaled to sign-off's slow corner at both
  levels. An independent review gave R73 to R90.
- After release 1.4 (runs 233 to 237): the four RTL faults where legal
  requests meet (R91 to R94), each with a bench test that fails on release
  1.4's RTL; the slice context check measuring both sides of every budget
  (R95); the specification's gaps on the slice's hold command, supported
  code parameters, SBN_START, the reset tables, PHASE and the throughput
  condition. The top laid out again and signed off with every own check and
  the views in run 237.
- The core and the slices enter reset on the `clk` edge at which the stream
  ports close, so no port takes a transfer while the logic behind it is in
  reset (R94, runs 238 to 242); the router's antenna repair counts the
  SRAM inputs' Metal2 wire as sign-off does; the clock balance evens out the
  four slice clock pins, which the slice context check needed (run 241); the
  flat timing check takes a pin that only `set_max_delay` bounds from an
  asynchronous input as constrained (run 240).

Open (the misses of the design also stand in signoff/pending as the
project's own rows, since no sign-off check measures them):
- At power-up the core and the stream ports run from their random state
  until the third `clk` edge of the first `rst_n`; the interface and the
  integration notes tell the partners to ignore the ports until then. An
  `rst_n` pulse shorter than a `clk` period can be missed by the core while
  the APB side sees it (below the interface's minimum length, untested).
- Main's changes are not released, and the ECO rehearsal was not run on
  main's layout (run 242).
- The slice context check does not measure the scan and test ports.
- Each of the 14 units with assertions holds its own copy of the
  simulation-only flag that holds them off until the first reset; one
  shared module would change the RTL and need sign-off again.
- The top's clock balance script searches for the earliest of a set twice
  in the same way (the slice clock pins, then the clock groups); one shared
  procedure would be a layout input change and was not made.
- The top's wire is 11% longer than in run 237 (2.83 against 2.56 m; global
  placement ended at an HPWL of 2.21 against 1.94 m in run 238), and its
  shift-mode setup is +2.517 ns against +3.363 ns at release 1.4; neither
  was traced. The flow-against-sign-off comparison was not run on main's
  layout.
- An APB transfer still set up after `presetn` rises is taken again against
  the cleared APB registers; the integration notes make dropping it the APB
  master's duty, and no test covers it (R96).
- The ECO stage is scripted for the top only, and it uses no spare flop and
  no spare delay cell (pending row `eco_stage:fec_slice`).
- The slice places 28 cells more than release 1.3 without its spares, and
  the spare distance rule is checked at global placement only.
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
  loaded machine (runs 183, 190, 191, 193, 207), and again with an empty
  proof log in run 222, where control logic still read 75% against the
  bar of 70%. It was proved in run 225. The pending list holds no row for
  it, since the check passed each time. The `resets` run's sweep of
  `rst_n` across the end of the repair phase stands in (run 192).
- 85,727 cells are placed in all without the spares against the
  requirements' estimate of about 72,000 (13,370 a slice, 32,247 at the
  top, 101 more than release 1.4; run 242), bounded in the slice by the kit's fanout limit, the
  memories' inputs across the banks and their hold, and the clock tree
  (doc/flow.rst, section Area recovery).
- The 5% derate on the clock paths after launch and capture part costs the
  boundary paths 0.141 to 0.255 ns against the aim of 0.05 ns (run 241, whose top layout run 242 repeats). With the
  slice's own 1.2 ns tree the floor is 0.123 ns, and the third attempt, a
  shared trunk, made it worse (runs 132 to 134, 214, 215).
- The flow agrees with sign-off within 30 ps in 12 of 16 figures on release
  1.4's layout, and the rest are explained by path; the slice's worst path
  reads 380 ps better in the routed repair (run 228).
- The shift mode is timed after routing but not repaired on its own, the
  routed repair's setup aim of 0.7 ns on nominal capacitance is met at
  neither level, and the router's extraction has no corner factor
  (doc/flow.rst, Open problems).
