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

**Status: not signed off.** Both levels end in SIGNOFF OPEN. The one miss
is the repair rate of a testbench block exactly at the interface's bound at
B = 4: 4.048 cycles per repair beat against 4, measured from the first
repair beat to the last, although the design reads a neighbour in every
cycle of that block. It stands in [signoff/pending](signoff/pending) with
the coverage, mutant and gate-level checks that fail with it. Every layout,
timing, electrical, power and deck check passes at both levels, and so do
the own checks. Both levels last gave SIGNOFF PASS in run 104 (commit
18b3fd8), before the testbench held blocks at the bound.

The RTL was frozen at commit 8e78d1a with the slice outline of 2,772 x 600
um, which run 028 measured at 52.8% utilization. One change has been made
since, for a failing testbench run: the repair scheduler reads a symbol's
first group while its neighbour list loads (runs 106, 107).

## Sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the own checks. Run 111 did that on a
clean clone of commit fa2bdd4 ([runs/111_clean_signoff.rst](runs/111_clean_signoff.rst)).
The commits after it change only documents, the layout pictures and the
line breaks of one RTL comment.

| level | verdict | setup WNS (func / shift) | TNS | hold WNS (fast) | DRC | LVS | IR drop | run, commit |
|---|---|---|---|---|---|---|---|---|
| `fec_slice` | SIGNOFF OPEN | +0.483 / +17.238 ns | 0.00 ns | +0.099 ns | 0 | pass | 0.024% | 111 at fa2bdd4 |
| `sanaga_fec` | SIGNOFF OPEN | +0.396 / +1.606 ns | 0.00 ns | +0.094 ns | 0 (with the kit's extra rules) | pass | 0.035% | 111 at fa2bdd4 |

## Targets and results

Figures come from the runs named in the last column ([runs/runs.csv](runs/runs.csv)).
Run 111 is the clean `make signoff` of commit fa2bdd4. Coverage and mutant
figures are from run 108 (commit 2a026e6, the same RTL, with the testbench
before the block at the B = 4 bound), since they cannot be measured while a
testbench run fails.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 8.533 ns, slow corner, 5% OCV, 0.26 ns uncertainty | slice +0.483 ns; top +0.396 ns (functional mode) | 111 |
| hold | both corners | slice +0.099 ns, top +0.094 ns worst (fast) | 111 |
| shift mode (20 MHz) | met | slice +17.238 ns, top +1.606 ns setup; hold met | 111 |
| flat timing, both corners | setup and hold met, no instance exception | functional +0.395 ns setup, +0.094 ns hold; shift +1.604 ns setup, +0.099 ns hold | 111 |
| source rate | one beat per cycle | 1.000 cycles per beat | 111 (bench workload) |
| repair rate | one beat per 4 cycles over a block | 2.583 cycles per beat in the workload's worst block; at the interface's bound 3.955 at B = 7 and **4.048 at B = 4 (miss)** | 111 (bench workload, sizes) |
| short burst (2 symbols, N = 32, B = 32) | recorded, no target | 7.667 cycles per beat | 111 (bench burst) |
| partition utilization | 53% | 52.8% routed (2,772 x 600 um) | 111 |
| clock insertion | 5.1 ns at most, 2.0 ns top and 2.5 ns slice | 2.66 ns worst sink; top part 1.30 to 1.38 ns, slice part at most 1.28 ns | 111 |
| static IR drop | 3% (1.5% per level) | slice 0.024%, top 0.035% | 111 |
| scan | chains of at most 1,000 flops, one domain each | 23 chains shift (549 per slice chain, 888 and 485 at the top), 14,597 flops | 111 |
| reset | no control output unknown after reset | passes (four-state simulation of the top) | 111 |
| coverage | 90% of lines and branches | 99.6% and 98.9% | 108 |
| mutants | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | 108 |
| DRC, LVS | clean | both levels 0 markers, with the kit's extra rules, and LVS pass | 111 |
| power (workload, typical) | recorded | slice 10.8 mW, top 65.1 mW | 111 |
| cells | slice about 14,000, top about 16,000 | slice 10,052 synthesized (GF_LANES = 8); top 23,844 | 111 |

The layout pictures are in [doc/images](doc/images).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, checks that the test cases match the
model, runs the sign-off command's function checks (the testbench's twelve
runs, the mutants and coverage, which end OPEN on the listed miss), takes
the slice through global placement with its gate checks, checks the floorplan
and scan targets, proves the placed slice netlist equal to its RTL, and runs
the early sign-off checks of both levels.

Other targets: `make signoff` (both levels from RTL to GDS, the sign-off
command on each and the own checks, with a line per step in
build/signoff/summary.txt; about 40 minutes on 8 threads), `make checks` (the
own checks alone), `make bench` (the testbench alone, with a pass/fail line
per run), `make synth-slice synth-top`, `make slice-place top-place`,
`make pictures`. `build/` holds every generated file.

Needed on the machine: the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 PDK (`$PDK_ROOT`), Verilator, KLayout, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Documents

[doc/index.rst](doc/index.rst) lists them: the plan (specification with
floorplan and clocking), the interface, the unit documents, the reference
model, the verification plan, the flow, the budget sheet, the design review
record and the integration notes.

## Status

Closed:
- Specification, reference model and generated test cases; the design review
  record with three review rounds (R1 to R29).
- Whole RTL at full size, four slices with 16 banks and four top memories,
  frozen at 8e78d1a, with one change since for a failing test (run 107).
- Self-checking testbench, twelve runs, eleven passing; the twelfth fails on
  the listed miss.
- Constraints by mode; both levels routed to GDS on the frozen floorplan
  (slice 2,772 x 600 um, top 3,840 x 2,560 um, slice column at x = 868 um).
- Every layout, timing, electrical, power and deck check of both levels,
  the top's DRC with the kit's extra rules included, and the own checks:
  floorplan and scan targets (placed and routed), four-state reset, scan
  shift, clock insertion, flat timing.
- `make signoff` from a clean checkout (run 111).

Open:
- The repair promise at the bound: the testbench block at B = 4 measures
  4.048 cycles per beat against 4 (run 110). The interface's promise
  (Sanaga-FEC interface, section Throughput) needs to be restated, or its
  measure defined, and until then coverage and mutants cannot run in
  sign-off. CI passes with the miss listed.
- The slice's Liberty views share one extraction for all three corners.
- The top's balance buffers stand ahead of the slices' clock root, so the
  5% derate applies to them on every path between top and slices.
- At the top, the router's repair stops short of the 0.7 ns of setup it aims
  to keep for sign-off's extraction (sign-off still passes at +0.396 ns).
