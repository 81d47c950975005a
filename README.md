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

**Status: both levels signed off.** `fec_slice` and `sanaga_fec` each gave
SIGNOFF PASS in both modes, and every own check passes. The RTL is frozen at
commit 8e78d1a with the slice outline of 2,772 x 600 um, which run 028
measured at 52.8% utilization; from here on an RTL change needs a reason from
a report, a review or a failing test. signoff/pending is empty.

## Sign-off

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the own checks. Run 104 did that on a
clean clone of commit 18b3fd8 (its summary is in
[runs/104_clean_signoff.rst](runs/104_clean_signoff.rst)). The same layouts
were first signed off in runs 032 and 035 (commit 2296692) and checked in
runs 102 and 103.

| level | verdict | setup WNS (func / shift) | TNS | hold WNS (fast) | DRC | LVS | IR drop | run, commit |
|---|---|---|---|---|---|---|---|---|
| `fec_slice` | SIGNOFF PASS | +0.483 / +17.238 ns | 0.00 ns | +0.099 ns | 0 | pass | 0.024% | 104 at 18b3fd8 (032 at 2296692) |
| `sanaga_fec` | SIGNOFF PASS | +0.357 / +1.955 ns | 0.00 ns | +0.089 ns | 0 (without the kit's extra rules) | pass | 0.029% | 104 at 18b3fd8 (035 at 2296692) |

## Targets and results

Figures come from the runs named in the last column ([runs/runs.csv](runs/runs.csv)).
Runs 028, 032 and 035 are of commit 2296692, runs 102 and 103 of the check
scripts at a97f9d2 and ef238a5 on those layouts, and the testbench and mutant
figures of the bench at commit a99ce90 on the RTL of 8e78d1a.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 8.533 ns, slow corner, 5% OCV, 0.26 ns uncertainty | slice +0.483 ns; top +0.357 ns (functional mode) | 032, 035 |
| hold | both corners | slice +0.099 ns, top +0.089 ns worst (fast) | 032, 035 |
| shift mode (20 MHz) | met | slice +17.238 ns, top +1.955 ns setup; hold met | 032, 035 |
| flat timing, both corners | setup and hold met, no instance exception | functional +0.356 ns setup, +0.089 ns hold; shift +1.953 ns setup, +0.099 ns hold | 102 |
| source rate | one beat per cycle | 1.000 cycles per beat | bench workload |
| repair rate | one beat per 4 cycles over a block | 2.614 cycles per beat (worst block of at least 16 repair symbols) | bench workload |
| short burst (2 symbols, N = 32, B = 32) | recorded, no target | 7.667 cycles per beat | bench burst |
| partition utilization | 53% | 52.8% routed (2,772 x 600 um) | 028 |
| clock insertion | 5.1 ns at most, 2.0 ns top and 2.5 ns slice | 2.77 ns worst sink; top part 1.33 to 1.50 ns, slice part at most 1.28 ns | 102 |
| static IR drop | 3% (1.5% per level) | slice 0.024%, top 0.029% | 032, 035 |
| scan | chains of at most 1,000 flops, one domain each | 23 chains shift (549 per slice chain, 879 and 485 at the top), 14,543 flops | 102 |
| reset | no control output unknown after reset | passes (four-state simulation of the top) | 102 |
| coverage | 90% of lines and branches | top 99.6% and 99.0%, slice 100% and 92.6% | 035, 032 |
| mutants | 85% and 70% | top 86.7% (26 of 30) and 80% (16 of 20); slice 96.7% and 95% | 035, 032 |
| DRC, LVS | clean | both levels 0 markers and LVS pass; the top ran without the kit's extra rules | 032, 035 |
| power (workload, typical) | recorded | slice 10.8 mW, top 64.7 mW | 032, 035 |
| cells | slice about 14,000, top about 16,000 | slice 10,052 synthesized (GF_LANES = 8); top 23,419 | 032, 035 |

The layout pictures are in [doc/images](doc/images).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, checks that the test cases match the
model, runs the sign-off command's function checks (the testbench's twelve
runs, the mutants and coverage), takes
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
  frozen at 8e78d1a.
- Self-checking testbench, twelve runs, all passing; coverage a bar in CI.
- Constraints by mode; both levels routed to GDS on the frozen floorplan
  (slice 2,772 x 600 um, top 3,840 x 2,560 um, slice column at x = 868 um).
- Sign-off of both levels (SIGNOFF PASS) and the own checks: floorplan and
  scan targets, four-state reset, scan shift, clock insertion, flat timing.
- `make signoff` from a clean checkout (run 104).

Open:
- The kit's extra DRC rules have not been run on the top (the sign-off
  configuration leaves them out for their run time of over an hour).
- The slice's Liberty views share one extraction for all three corners.
- The top's balance buffers stand ahead of the slices' clock root, so the
  5% derate applies to them on every path between top and slices.
- At the top, the router's repair stops short of the 0.7 ns of setup it aims
  to keep for sign-off's extraction (sign-off still passes at +0.357 ns).
