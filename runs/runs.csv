run,date,commit or state,level,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),utilization,notes
001,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,3_5 detailed placement,+0.27,0.00,not reported,0.0998,not routed,not recorded,48% at global placement,first netlist of the real RTL; 10674 cells and 2196 registers; no placed repair; flow report with ideal clocks
002,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,3_5 detailed placement,-8.09,-677.18,not reported,not recorded,not routed,not recorded,not recorded,23631 cells and 5751 registers; no placed repair; core chains of 1316 flops; ingress pins pushed off their stretch
003,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,3_6 placed repair,-0.603,-2.70,0.150 slow / 0.060 fast,not recorded,not routed,not recorded,not recorded,placed repair stage added; memories stacked
004,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,3_6 placed repair,+0.551,0.00,0.144 slow / 0.063 fast,not recorded,not routed,not recorded,not recorded,output registers fenced to the east edge
005,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,3_1 first placement (failed),,,,,not routed,,,egress unit fenced to the 80 um strip: GPL-0301 utilization 115.4%
006,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,3_6 placed repair,-0.415,-0.47,0.133 slow / 0.057 fast,not recorded,not routed,not recorded,not recorded,no egress fence; abstract of run 004; memories stacked
007,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,3_6 placed repair,+0.474,0.00,0.156 slow / 0.069 fast,0.0997,not routed,248306,49.1%,clean rebuild; plan floorplan; 13765 cells
008,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,3_6 placed repair,-0.377,-1.52,0.100 slow / 0.020 fast,0.0984,not routed,570997,82.7% with slices as macros,clean rebuild; memories side by side as in the plan; 28816 cells
009,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,3_3 global placement and gate,,,,,not routed,,,gate passes on run 007; fails on each of four bad inputs
010,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,3_3 global placement and equivalence,,,,,not routed,,,equivalent to the RTL; a netlist with one gate changed is not
011,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),fec_slice,sign-off early on the run 007 global placement,,,,,not routed,,,lock exceptions constrained pass; sdc fails: the slice's sign-off configuration gives no port budgets
012,2026-12-22,working tree (HEAD 0791c97 to e67a9f5),sanaga_fec,sign-off early on the run 008 global placement,,,,,not routed,,,SIGNOFF PARTIAL: lock sdc exceptions constrained pass; no slice Liberty at the configured path
013,2026-12-22,8a4522f (flow files uncommitted),fec_slice,3_6 placed repair,+0.706,0.00,0.163 slow / 0.070 fast,0.0977,not routed,242984,48.7%,SRAM read registers clock-gated in the RTL; 10056 cells from synthesis and 13090 placed; gate and equivalence pass
014,2026-12-22,8a4522f (flow files uncommitted),sanaga_fec,3_6 placed repair,-0.184,-0.70,0.083 slow / 0.026 fast,0.0993,not routed,567962,82.6% with slices as macros,abstract of run 013; 23245 cells from synthesis and 28596 placed
015,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,fec_slice,3_6 placed repair,+0.706,0.00,0.163 slow / 0.070 fast,0.0977,not routed,242984,48.7%,clean rebuild for the new top floorplan; slice unchanged from run 013; floorplan check passes on its global placement
016,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,sanaga_fec,3_6 placed repair,-0.308,-0.35,0.139 slow / 0.062 fast,0.0986,not routed,565485,82.6% with slices as macros,slice column at x = 700 and 200 um egress strip; seven top chains; chain 22 ended on a synchronizer's first stage (floorplan check fails)
017,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,sanaga_fec,3_6 placed repair,-0.184,-0.48,0.098 slow / 0.035 fast,0.0992,not routed,566006,82.6% with slices as macros,stitching fixed to keep synchronizer first stages off chain ends; clean rebuild with run 015; 28370 cells; floorplan check passes
018,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,both,floorplan check on runs 015 to 017,,,,,not routed,,,passes on runs 015 and 017; fails on run 016 and on a copy of run 015 with bank 1 in R0
019,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,both,sign-off early on run 015 and the top netlist,,,,,not routed,,,SIGNOFF PARTIAL at both levels; slice port budgets in its sign-off configuration
020,2026-12-22,7e30fc9 with rtl/sanaga_fec.sv at blob fcf9d72 (23 scan bits) and the flow files uncommitted,both,make ci from an empty level folder,,,,,not routed,,,21 min 54 s; slice gate floorplan check equivalence and both early checks pass; bench fails test=apb and test=resets
021,2026-12-22,dbef230 with the flow files of run record 021 uncommitted,fec_slice,sign-off (routed; GDS and views),-0.170,-0.17,0.365 slow / 0.093 fast,0 (2548 gcell edges into the 30% reserve),0,258817,49.7%,clock tree from the south pin (mean arrival 1.44 ns); routed repair with 0.2 ns in hand; SIGNOFF FAIL: one SRAM write path at the slow corner; testbench not built (no macro entry for the table memories)
022,2026-12-22,dbef230 with the flow files of run record 022 uncommitted,sanaga_fec,6 final and GDS (flow figures),-0.433,-1.29,0.139,0 (373 gcell edges into the 30% reserve),0,not recorded,not recorded,first routed top with the views of run 021; 1620 diodes at the slice pins; worst path scan_en into the slices (flow only); no sign-off run
023,2026-12-23,dbef230 with the flow files of run record 021 uncommitted,fec_slice,sign-off (routed; GDS and views),+0.305,0.00,0.363 slow / 0.094 fast,0 (2574 gcell edges into the 30% reserve),0,259399,49.7%,routed repair extracts exactly and keeps 0.7 ns in hand; every layout timing and deck check passes; SIGNOFF FAIL on bench coverage mutants gatesim (test=apb) rtl (rst_n sync) structure (test_mode unread)
024,2026-12-23,dbef230 (top RTL exported from HEAD) with the flow files of run record 022 uncommitted,sanaga_fec,sign-off (routed; GDS),-0.136,-0.16,0.381 slow / 0.130 fast,0 (edges into the reserve not recorded),0,621379,83.2% with slices as macros,views of run 023; func setup misses at m_axis_tready into u_egress.available; shift mode misses by 17.7 ns from rst_n; testbench did not compile (edited during the run); SIGNOFF FAIL
025,2026-12-23,45bd7a6 with the flow files of run record 022 uncommitted,sanaga_fec,sign-off (routed; GDS),+0.128 func (-17.175 shift),0.00 func,0.401 slow / 0.101 fast,0 (90 gcell edges into the 30% reserve),0,619456,83.2% with slices as macros,egress of 45bd7a6 closes m_axis_tready; func mode meets at all corners; shift mode misses from rst_n (constraints); rtl check fails because later commits changed the ingress and APB RTL; testbench did not compile; SIGNOFF FAIL
026,2026-12-23,4254982 with the flow files of run record 022 uncommitted,sanaga_fec,sign-off (routed; GDS),+0.072 func (-18.727 shift),0.00 func,0.338 slow / 0.100 fast,0,0,637769,83.3% with slices as macros,top at the latest commit with the views of run 023; testbench compiles and passes; power 65.4 mW and IR drop 0.03%; mutants 83.3% caught; shift mode misses from rst_n (constraints); 594 crossings unlisted; SIGNOFF FAIL (stale pending rows of run 025 and mutants)
027,2026-12-23,4254982 with the flow files of run record 021 uncommitted,fec_slice,sign-off (routed; GDS and views),+0.305,0.00,0.363 slow / 0.094 fast,0,0,259399,49.7%,layout of run 023 against the latest RTL and testbench; every check passes; SIGNOFF FAIL only on the six pending rows of run 023 under which nothing failed any more (rows removed)
028,2026-12-23,e7fd948 (views from the script of 29af34f),fec_slice,sign-off files (routed; GDS and views),+0.483,0.00,0.398 slow / 0.099 fast,0 (1953 gcell edges into the 30% reserve),0,260486,52.8%,freeze outline 2772 x 600 um from the cell area of run 023; 51.2% at global placement; figures from sign-off run 032
029,2026-12-23,e7fd948,sanaga_fec,6 final and GDS,flow -0.73 (flow SDC with scan_en free),-2.61 (flow),0.08 slow,0 (5 gcell edges into the reserve),0,not recorded,80% with slices as macros,group roots with -clk_nets: slice pins at about 1.2 ns; sign-off's clock check (timing groups only) fails on port register spread 0.87 ns (ungated port registers early)
030,2026-12-23,e7fd948,fec_slice,sign-off (routed; GDS and views),+0.483,0.00,0.398 slow / 0.099 fast,0,0,260486,52.8%,every check passes but record (figures of run 023 in runs/signoff.csv); views rewritten during the run
031,2026-12-23,29af34f,sanaga_fec,6 final and GDS,flow +0.10 (flow SDC),0.00 (flow),not recorded,0 (7 gcell edges into the reserve),0,not recorded,not recorded,gated trees first and roots in a second call: port registers within 0.3 ns but 75 clock buffers over fanout 8 (sign-off run 033 electrical; run stopped)
032,2026-12-23,2296692 (layout of run 028),fec_slice,sign-off --record (routed; GDS and views),+0.483,0.00,0.398 slow / 0.099 fast,0,0,260486,52.8%,SIGNOFF PASS
034,2026-12-23,2296692,sanaga_fec,6 final and GDS,flow +0.33 (flow SDC),0.00 (flow),not recorded,0 (9 gcell edges into the reserve),0,607599,78.9% with slices as macros,tree builder in its own mode behind the group roots; 2 balance buffers ahead of the slices' root
035,2026-12-23,2296692 (layout of run 034),sanaga_fec,sign-off --record (routed; GDS),+0.357 func (+1.955 shift),0.00,0.399 slow / 0.089 fast,0,0,607599,78.9% with slices as macros,SIGNOFF PASS; DRC without the kit's extra rules; power 64.7 mW; IR drop 0.029%
100,2026-12-22,8a4522f (and a scratch copy with 4 lanes),fec_slice,synthesis only,,,,,,,,GF_LANES 8: 10056 cells; 4: 9517 cells; 8 kept as nearer 14000
101,2026-12-23,4254982 (checks uncommitted); slice of run 023 and the top exported by sign-off at 01:21,both,own checks on the routed levels (flat),+0.072 func (-18.670 shift),0.00 func (-144.05 shift),0.243 slow / 0.051 fast,,,,,scan shift passes on 23 chains (14542 flops); reset fails (m_axis_tlast and m_axis_tuser unknown); clock insertion 3.867 ns worst but the top part 2.19 to 2.30 ns exceeds 2.0; flat func meets and shift misses from rst_n and presetn
102,2026-12-23,a97f9d2 (check scripts); sign-off files of runs 032 and 035,both,own checks on the routed levels (flat),+0.356 func (+1.953 shift),0.00,0.359 slow / 0.089 fast,,,,,all four pass: reset; scan 23 chains 14543 flops; clock insertion top part 1.33 to 1.50 ns and worst sink 2.77 ns; flat timing both modes and corners
103,2026-12-23,ef238a5 (flat-timing check); sign-off files of runs 032 and 035,both,flat timing again with the boundary paths taken by port name,+0.356 func (+1.953 shift),0.00,0.359 slow / 0.089 fast,,,,,verdicts as run 102; boundary lines for the budget sheet (run 102 printed one input path for both directions)
104,2026-12-23,18b3fd8 (clean clone; make signoff THREADS=8),both,GDS and sign-off of both levels; own checks,+0.483 slice / +0.357 top func (+1.955 top shift),0.00,0.099 slice / 0.089 top fast,0,0,260486 slice / 607599 top,52.8% slice; 78.9% top with slices as macros,SIGNOFF PASS at both levels and all own checks pass; 36 min; figures equal runs 032 and 035
105,2026-12-23,18b3fd8 (placed layouts of the clean rebuild); floorplan check as changed in this run,both,floorplan check on the placed levels and 18 bad copies (no layout run),,,,,,,51.2% slice at global placement,both layouts pass; each bad copy fails on its own rule; a plain flop and a cut scan enable (slice or top) had passed and now fail
106,2026-12-23,7aef7af with the bench of this run on the RTL of 8e78d1a,sanaga_fec,testbench (12 runs) and sign-off bench check,,,,,,,,sizes fails at the repair bound: 4.811 cycles per beat against 4 (mean N*G 28 at B = 7); lone burst symbol 7.323 recorded; named assertions fire on bad RTL copies
107,2026-12-23,36891ea with rtl/fec_bank_sched_repair.sv changed,sanaga_fec,testbench (12 runs),,,,,,,,all 12 pass; block at the repair bound 3.955 cycles per beat (4.811 on the frozen RTL); workload repair 2.583 (2.614)
108,2026-12-23,2a026e6 (clean clone; make signoff-function THREADS=8),sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,all pass: 12 runs; lines 99.6% branches 98.9%; mutants 86.7% and 80%; repair figure 2.583
109,2026-12-23,1fe7735 (slice) and 446422b (top),both,sign-off --record (routed; GDS),+0.483 slice / +0.396 top func (+1.606 top shift),0.00,0.099 slice / 0.094 top fast,0,0,260486 slice / 642851 top,52.8% slice; 79.3% top with slices as macros,SIGNOFF OPEN at both levels: only the B = 4 repair bound miss (run 110) and the coverage and mutant checks it stops; top DRC with the kit extra rules 0 markers; IR drop 0.035%
110,2026-12-23,7c26393 with the bench and sizes case of this run (same result on 2a026e6),sanaga_fec,testbench (12 runs) and sign-off bench check,,,,,,,,sizes fails at the B = 4 repair bound: 4.048 cycles per beat against 4 (mean N 16 from ISI 1587934; one neighbour read every cycle; the first-to-last-beat measure leaves out the first symbol reads); B = 7 bound 3.955; figures unchanged
111,2026-12-23,fa2bdd4 (clean clone; make signoff THREADS=8),both,GDS and sign-off of both levels; own checks,+0.483 slice / +0.396 top func (+1.606 top shift),0.00,0.099 slice / 0.094 top fast,0,0,260486 slice / 642851 top,52.8% slice; 79.3% top with slices as macros,SIGNOFF OPEN at both levels (only the listed B = 4 repair bound miss and the checks it stops); all own checks pass; top DRC with the kit extra rules 0; 50 min
112,2026-12-23,0846815 (RTL of e40dea3; a scratch repair scheduler with one idle read cycle per block for the bad input),sanaga_fec,testbench (12 runs) with blocks at the repair envelope,,,,,,,,all 12 pass; envelope blocks at B = 4 / 7 / 32 (ISI 919377 / 268786 / 5659360) 4.000 cycles per beat each and exactly T - F + D; run-110 block exactly its derived 255 cycles (4.048); missing blocks and the idle read cycle fail (model and bench)
113,2026-12-23,0846815,both,sign-off function checks (lock design bench coverage mutants),,,,,,,,all runs and bars pass; top lines 99.6% branches 98.9% mutants 86.7% and 80%; slice lines 100% branches 92.6% mutants 96.7% and 95%; same survivors; SIGNOFF FAIL only on the stale pending rows for bench coverage and mutants
114,2026-12-23,0846815 bench on the netlists of run 111 (fa2bdd4),both,sign-off gate-level runs (synth and final),,,,,,,,all 12 runs pass on both netlists of both levels from three random starts and all ones; SIGNOFF FAIL only on the stale pending rows for gatesim synth and final test=sizes
120,2026-12-23,4a8ee65 on the routed layouts of run 111,both,slice views per corner; top timing with the slice views (sign-off --only timing),+0.396 top func slow,0.00,0.094 top fast,,,,,slice Liberty from each corner's own extraction (kit rules and cut resistances; capacitance x1.12 / x1.00 / x0.88); slice clock insertion slow 1.218 to 1.331 ns; out-of-slice setup slow 1.318 to 0.993 ns; into-slice hold fast 0.356 to 0.314 ns; whole top unchanged
121,2026-12-23,9410e78 on the routed layouts of run 111,both,make views RUN=121 and check-views,0.294 top / 0.411 slice func slow (own extraction),,0.094 top / 0.099 slice fast,,,,,VIEWS PASS: 30 checks; 96 files in the MANIFEST; own extraction reads 2.3% more capacitance than sign-off's
122,2026-12-23,9410e78,both,check-views on damaged copies of the views of run 121,,,,,,,,each of six faults fails the read-back: LEF cut in half; one net taken out of a SPEF; an empty and a truncated Liberty; the netlist without its antenna diodes; a stale MANIFEST
130,2026-12-23,359ee71 (checks); sign-off files of run 111 (layouts of fa2bdd4),both,own checks: flat timing a session per mode and corner; slice contexts,+0.395 func slow / +1.910 func fast / +1.604 shift slow / +6.070 shift fast,0.00,+0.388 func slow / +0.094 func fast / +0.388 shift slow / +0.099 shift fast,,,,,all eight flat figures read and met; 80 context figures met (least +0.871 setup scan_out of u_slice2 and +0.203 hold out_data of u_slice0); scan_out[11] path +0.871 alone against +0.955 with both corners in one session
131,2026-12-23,359ee71 (checks); copies of run 111's constraints and sign-off files,both,flat timing and slice context checks on bad inputs,-0.138 (period 8.0 ns),-1.205,,,,,,flat check fails at 8.0 ns and on a missing fast slice SPEF (4 of 8 figures); verdict fails on a removed figure; context check fails at 6.8 ns (two groups) and on the missing SPEF
132,2026-12-23,07cef04 (report); sign-off files and slice views of run 111,both,clock derate on the paths across each slice boundary (flat and with slice models),+0.871 worst boundary (flat slow),0.00,+0.203 worst boundary (flat fast),,,,,one balance buffer (u_slice1 only; the slice root was copied by the tree builder); CRPR does not remove its derate: 8 ps slow / 3 ps fast on u_slice1 paths; whole clock derate after a 0.06 to 0.11 ns credit costs 0.13 to 0.19 ns flat slow
133,2026-12-23,flow of 07cef04 (unchanged since fa2bdd4) with the top's balance step left out (not committed); slice of run 111,sanaga_fec,top tree to GDS again; sign-off parasitics and slack; flat checks,+0.505 top (+0.482 flat func slow),0.00,+0.077 top (+0.077 flat func fast),,,,,no gain: u_slice1 boundary setup +0.043 and hold -0.069 ns; other contexts moved up to -0.75 ns by repair of the data paths; flow unchanged
134,2026-12-23,flow of 07cef04 with the slices' balance step over every root copy (not committed); slice of run 111,sanaga_fec,top tree to GDS again; sign-off parasitics and slack; flat checks,+0.496 top (+0.482 flat func slow),0.00,+0.087 top (+0.087 flat func fast),,,,,four balance buffers (one per copy of the slice root); routed slices 0.05 to 0.22 ns after the top's port registers (0.01 to 0.11 in run 111); boundary slacks moved -0.53 to +0.70 ns by repair; flow unchanged
140,2026-12-23,a5b6d6d with the pin plan script; routed DEF of run 111 (fa2bdd4),both,pin plan from the routed DEF; slice pin check on placed and routed DEF,,,,,,,,213 slice and 690 top pins planned; slice pins equal at floorplan / global placement / routed; a moved clk (x 1700 to 1710 um) and four bad DEF copies fail
141,2026-12-23,a5b6d6d (make top-units THREADS=4),sanaga_fec,synthesis with the six top units kept apart,,,,,,912288 with memories,,24096 cells and 5813 flops (flat 23844); bank scheduler 9512 (repair scheduler 6706) and tuple generator 5872 above their shares of the 16000 estimate
142,2026-12-23,routed top of run 111 (fa2bdd4); scripts/top_cells.py,sanaga_fec,count of the cells added after synthesis (no run of the tools),,,,,,642851,,11865 added: 3605 slew/cap/fanout/length; 2885 timing; 2227 hold; 1627 diodes; 1125 ties; 1113 clock; 666 port buffers; less 1118 synthesis buffers and 256 rebuilt gates
143,2026-12-23,routed top of run 111 (fa2bdd4) in the build folder; flow settings; THREADS=4,sanaga_fec,timing and the routed repair again on a copy of 5_2_route; sign-off slack on its DEF,+0.549 sign-off func (router +0.712),0.00,0.111 fast,,,,,scan_en held at 0: repair reaches the 0.7 ns aim (router) and sign-off setup +0.396 to +0.549; with scan_en free it gains nothing; 851 output hold cells not needed at 0 margin (router)
144,2026-12-23,29a4526 in a scratch copy with scan_en held at 0 in the flow's SDC (not committed); THREADS=4,both,GDS of both levels; sign-off slack and electrical on the top,+0.489 func (+1.567 shift),0.00,0.113 fast,,0 router,,79% with macros,34407 placed cells (1302 fewer than run 111); routed repair ends at +0.715 ns (aim 0.7 met); slack and electrical pass; no DRC/LVS run
145,2026-12-23,29a4526 in a scratch copy with HOLD_SLACK_MARGIN 0 and routed hold margin 0 (not committed); THREADS=4,both,GDS of both levels; sign-off slack and electrical on the top,+0.390 func (+1.682 shift),0.00,0.030 fast,,0 router,,79% with macros,34084 placed cells; hold cells 2227 to 1022; sign-off hold +0.030 ns at an s_axis input and +0.037 at a table memory address; no DRC/LVS run
150,2026-12-23,53deea6 (working tree; make signoff THREADS=8; record renewed in 4acfca3),both,GDS and sign-off of both levels; own checks; views,+0.483 slice / +0.449 top func (+1.262 top shift),0.00,0.099 slice / 0.108 top fast,0,0,260486 slice / 633362 top,52.8% slice; 79.2% top with slices as macros,SIGNOFF PASS slice; top FAIL only on record (wire length moved with the scan_en change; renewed); flat 8 of 8 met; 80 context figures met; views read back
151,2026-12-23,61eb003 release-1.0 (clean clone; make signoff RUN=151 THREADS=8),both,GDS and sign-off of both levels; own checks; views,+0.483 slice / +0.449 top func (+1.262 top shift),0.00,0.099 slice / 0.108 top fast,0,0,260486 slice / 633362 top,52.8% slice; 79.2% top,SIGNOFF PASS at both levels; all own checks; VIEWS PASS; --release PASS at both levels (top's rerun on the same build)
152,2026-12-23,release build 151 (61eb003) GDS; scripts of this commit,both,own antenna check with a diode credited from its joining layer; bad input,,,,,,,,no violation at either level (31 rules); the bad input fails on 4 gates; the kit deck as shipped finds 2
153,2026-12-23,routed top of run 150 (scratch copies; top_route.tcl changed and not committed); THREADS=6,sanaga_fec,route and GDS of the top three times; sign-off antenna and slack; own antenna check,+0.444 (inputs only),0.00,0.116 fast,,,634270 (inputs only),,slice-pin diodes: without the input diodes 2 to 5 nets fail sign-off antenna (ratio up to 557); without the driven-gate diodes all pass and the top has 33787 cells (530 fewer)
154,2026-12-23,9ebbd81 (clean clone; make signoff RUN=154 THREADS=8),both,GDS and sign-off of both levels; seven own checks; views,+0.483 slice / +0.449 top func (+1.262 top shift),0.00,0.099 slice / 0.108 top fast,0,0,260486 slice / 633362 top,52.8% slice; 79.2% top,SIGNOFF PASS at both levels; all own checks with the antenna check; VIEWS PASS; views equal to run 151 except the GDS header dates
155,2026-12-23,d9c09f7 on the build of run 154,sanaga_fec,sign-off function checks (design bench gatesim coverage mutants),,,,,,,,all pass on the routed netlists with the exact-span testbench; coverage 99.6% and 98.9%; mutants 86.7% and 80%
160,2026-12-23,e2fd393 (RTL of e40dea3),sanaga_fec,supply model and search; testbench (12 runs) with the list-limited block,,,,,,,,all 12 pass; supply model gives all 15 measured spans of sizes and workload exactly; worst block inside the envelope at B = 4: ISI 6818880 (R = 16) 260 cycles = 4.127 cycles per beat with 12 read cycles waiting for lists; none above 4 at B = 7; workload 2.583 set by the list supply
161,2026-12-23,e2fd393 with a scratch tuple generator (fifteenth tuple one cycle late) and scratch sizes cases,sanaga_fec,testbench supply checks on bad inputs,,,,,,,,sizes and workload fail on the scratch generator (261 and 329 / 329 / 239 against the model's 260 and 328 / 328 / 238); spans from an 11-cycle model and a case without the block fail; a first scratch copy that held one queued tuple for a cycle passed (absorbed)
162,2026-12-23,e2fd393,sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,all 12 runs pass; lines 99.6% branches 98.9% mutants 86.7% and 80% with the same eight survivors as run 113; SIGNOFF PARTIAL (only these checks run)
163,2026-12-23,d0b6785 (RTL of e40dea3; a scratch repair scheduler with one idle read cycle per block and a scratch bench holding backpressure for the bad inputs),sanaga_fec,testbench (12 runs) with every case block held to the supply model's span,,,,,,,,all 12 pass; 25 blocks in 8 runs each exactly the model's span (10 never compared before); the idle read cycle fails 7 runs (2 before) incl. small_k at 52 against 51 and is absorbed in 3 blocks that wait for lists; backpressure held fails on m_axis_tready low
164,2026-12-23,d0b6785,sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,all 12 runs pass with every case block at the model's span; lines 99.6% branches 98.9% mutants 86.7% and 80% with the same eight survivors (none killed by the exact spans); SIGNOFF PARTIAL (only these checks run)
170,2026-12-23,824da77 bench; f9b4342 goal (RTL of e40dea3; cases of run 160),sanaga_fec,testbench (12 runs) with every block inside the envelope held to 4 cycles per beat; sign-off function checks (lock design bench coverage mutants goals),,,,,,,,sizes fails: block from ISI 6818880 (K' = 20 B = 4 R = 16) at 4.127 cycles per beat with 12 read cycles waiting for lists; FIGURE envelope_repair_cycles_per_beat 4.127; 11 other runs pass; bench FAIL; coverage and mutants stop at sizes; goal bench_envelope_repair_cycles_per_beat unmeasured (no figure from a failing run); SIGNOFF FAIL
171,2026-12-23,da93fe2,sanaga_fec,sign-off function checks and goals with the new pending rows,,,,,,,,bench coverage mutants OPEN; envelope goal open; goals ERROR only on die_area_um2 (no layout in an --only run); no stale row; SIGNOFF FAIL
172,2026-12-23,824da77 bench on a scratch sizes case (not kept),sanaga_fec,sizes run on a case without a block inside the envelope,,,,,,,,BENCH FAIL with no block of 16 or more repair symbols inside the envelope and the three missing envelope blocks; no envelope figure printed
173,2026-12-23,da93fe2,sanaga_fec,sign-off function checks (lock design bench coverage mutants) with the new pending rows,,,,,,,,bench coverage mutants OPEN; no stale row; SIGNOFF PARTIAL
175,2026-12-23,9bafe60 (model only; RTL unchanged),model,supply search over real ISIs (K' 20/32/49; B 4 to 14; R 16 to 64; 1608 s on 6 processes),,,,,,,,1617 searches and 30602 windows simulated; six blocks above 4 all at B = 4 and R 16 to 20 with 1 to 3 waiting cycles from the PI row passed over; worst 4.030 at K' = 20 R = 17 ISI 5800469; block 6818880 now 248 cycles without waiting; a first run with margin 8 stopped on a shortfall of 9
176,2026-12-23,836e720 (model only),model,worst case over synthetic sequences of N,,,,,,,,long-block limit 5.205 at K' = 20 B = 4 (5.241 at 32 and 49); model 4.809 at R = 63; list waiting above 4 from R = 22 at B = 4 and none at B >= 10 up to R = 64; output credits alone above 4 at R = 16 at every B (4.027 to 4.105)
177,2026-12-23,836e720 (model only),model,make cases; cases-check; model-test; bad inputs,,,,,,,,all pass (121 model tests in 36 s); sizes case without either supply block refused; estimate above the model stops the search; 1023-word table file refused
178,2026-12-23,65bf4a3 (model; RTL of 16ca5c9),model,supply search over real ISIs with the PI lookahead (K' 20/32/49; B 4 to 14; R 16 to 64; 1620 s on 6 processes),,,,,,,,1617 searches and 30721 windows simulated; no block above 4; worst of every K' and B 4.000 without waiting; waiting blocks only at B = 4 and R >= 36 (at most 3.469); largest shortfall 5
180,2026-12-24,b54f411 (layout of 16ca5c9; record 231cea6),sanaga_fec,bench; synthesis; make top-final THREADS=8; sign-off on the branch layout (stopped in drc); --record at both levels; release-1.0 tag rebuilt to GDS,0.471,0,0.084,,,653485,,12 bench runs pass (envelope 4.000; workload 2.205); credit-wait block 2042 cycles as modelled; 35572 placed and 24484 synthesized cells; survivors those of run 164 renumbered plus 108 in the PI walk; lvs open on the unsigned slice; power 22.0 mW with the slices counted by Liberty alone (21.8 mW on release 1.0 the same way; 65.237 mW with the slice's own run)
185,2026-12-24,ecef82c,sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,mutants 26 of 30 (86.7%) and 16 of 20 in control (80%); mutant 108 caught by back_to_back; survivors 8 16 25 26 92 100 102 107; lines 99.64% and branches 98.867%; bench coverage mutants fail only on the stale sizes pending rows; SIGNOFF FAIL
186,2026-12-24,ecef82c (mutant run on a scratch RTL; not kept),sanaga_fec,bench with SEED=1; back_to_back on the RTL with pi_usable stuck at 1 in emit,,,,,,,,12 passed; back_to_back holds 5 blocks to the model's span; the mutant fails back_to_back with 8 errors on the beats of ISI 191 and 193
187,2026-12-24,42c34bd,sanaga_fec,sign-off lock design bench mutants before the P1 = 13 block,,,,,,,,mutants 26 of 30 (86.7%) and 15 of 20 in control (75%); survivor 108 (pi_usable stuck at 1 in emit) besides the eight of run 185; bench and mutants fail only on the stale sizes pending rows; SIGNOFF FAIL
181,2026-12-24,231cea6 clean clone,both,make signoff RUN=181 THREADS=8,0.471,0,0.084,,0,653485,79.4%,slice SIGNOFF PASS; top 29 passed and record failed on power (21.967 recorded without a slice run; 65.237 measured); own checks and views pass; flat 8 of 8; contexts 80 figures
182,2026-12-24,8a707cf on the layout of run 181,both,signoff run --release at fec_slice and sanaga_fec,0.471,0,0.084,,0,653485,79.4%,SIGNOFF PASS fec_slice (29 passed) and sanaga_fec (30 passed); record with power 65.237 mW and goal bench_envelope_repair_cycles_per_beat 4.000 pass
183,2026-12-24,8a707cf clean clone (release-1.1),both,make signoff RUN=183 THREADS=8,0.471,0,0.084,,0,653485,79.4%,SIGNOFF PASS fec_slice (29) and sanaga_fec (30); own checks and views pass; flat 8 of 8; contexts 80 figures; mutant 108 killed and survivor 90 new (control 75%)
190,2026-12-24,f15d14a,sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,mutants 26 of 30 (86.7%) and 15 of 20 in control (75%); mutant 90 passes every run including the new rst_n sweep and survives because both of its proofs were stopped at the 23 s processor-time limit at a load average of about 15; survivors 8 16 25 26 90 92 100 102 107; lines 99.64% and branches 98.867%; SIGNOFF PARTIAL
191,2026-12-24,f15d14a with the tool row in the pending list,sanaga_fec,sign-off function checks (lock design bench coverage mutants),,,,,,,,same figures and survivors as run 190; mutant 90's proofs again stopped at 23 s; the tool row adds only a note since control passes; SIGNOFF PARTIAL
192,2026-12-24,f15d14a (and scratch RTL copies; not kept),sanaga_fec,bench with SEED=1; resets with seeds 2 and 3 and the all-ones start; resets on two scratch RTLs,,,,,,,,12 passed in 25.1 s (resets 3.8 s); rst_n sweep 21 resets before the last repair beat and 2 after; RTL without the flag's reset passes with seeds 1 to 3 and all ones; RTL whose sequencer phase register loses its reset fails the sweep (STATUS 0x38 after the first reset and watchdog)
200,2026-12-24,00682e1 (and a scratch RTL copy that reserves credits at a group's last read; not kept),sanaga_fec,bench with SEED=1 on sizes and its further case sizes_2,,,,,,,,11 passed and sizes failed in 19.8 s (sizes 3.6 s; 18.0 s and 2.7 s on main 6647dcc): sizes block 10 (K' 20 B 32) 2042 cycles against the model's 2039 and sizes_2 block 0 (K' 30 B 24 from ISI 15682519) 1534 cycles against 1532 or 4.005 cycles per beat; envelope figure 4.005; the scratch RTL passes all 12 with both blocks at their modelled spans and the figure at 4.000
201,2026-12-24,00682e1,sanaga_fec,sign-off design and bench checks,,,,,,,,bench 15 of 16 items; test=sizes fails on the credit blocks as in run 200; SIGNOFF FAIL
193,2026-12-24,3137605 with patience 6 (scratch),sanaga_fec,signoff run --only design bench mutants -j 4 on a loaded machine,,,,,,,,patience does not reach the proof's 23 s limit; mutant 90 survived again; 26 of 30 and 15 of 20 (75%)
195,2026-12-24,8835569,model,supply search at 336 pairs with credit waits (release 1.1 design),,,,,,,,16464 searches in 6365 s on 11 processes; 7 real blocks above 4 by credit waits at B 20 to 29 (worst 4.005 at K' 30 B 24 R 16 ISI 15682519); long-block bound negative at B 4
196,2026-12-24,8835569,model,long-block check at R 128 and 256 (release 1.1 design),,,,,,,,112 blocks in 349 s; none above the bound; constructed up to 5.083
202,2026-12-24,51281f1,sanaga_fec,bench with SEED=1 after the last-read credit change,,,,,,,,12 passed in 29.3 s on a loaded machine; sizes 4.000 over sizes and sizes_2; workload 2.205; burst 7.667
197,2026-12-24,5fe908e,model,long-block check at R 128 and 256 with last-read credits,,,,,,,,112 blocks in 593 s; none above the bound
198,2026-12-24,5fe908e,model,supply search B 15 to 32 with last-read credits,,,,,,,,9996 searches in 4249 s on 12 processes; none above 4; worst credit waiter K' 30 B 32 R 16 ISI 13598178 at 3.994
199,2026-12-24,5fe908e,model,supply search B 4 to 14 with last-read credits,,,,,,,,6468 searches in 4035 s on 12 processes; none above 4; list waiters at most 3.483
203,2026-12-24,0ae2f9a,sanaga_fec,make top-final THREADS=4 and signoff --only timing,0.526,0,0.095,,,,,8 timing checks pass; setup +0.526 and hold +0.095 against +0.471 and +0.084 in run 183
204,2026-12-24,5cd9226,both,make signoff RUN=204 THREADS=8 on a clean clone,0.526,0,0.095,,0,,79.4%,slice SIGNOFF PASS (30 passed); top 30 passed and record failed (wire length 2.59 m against 2.66 m recorded); own checks and views pass; mutant 90 proved equivalent
205,2026-12-24,5cd9226,sanaga_fec,signoff --only (13 checks) --record on run 204's layout,0.526,0,0.095,,,657383,79.4%,17 figures written; six changed (wire length; cell area; slacks; power 65.205 mW; 24040 synthesized cells)
206,2026-12-24,b4b9d00,sanaga_fec,signoff --only design bench mutants -j 4 on a loaded machine,,,,,,,,mutant 90 proved equivalent in 10.76 s; 86.7% and 80%; the tool row stays
207,2026-12-24,f2d82bc,both,signoff --release on run 204's layout,0.526,0,0.095,,0,657383,79.4%,SIGNOFF PASS fec_slice (30) and sanaga_fec (31); lock passes; mutant 90 survived at the top (proof stopped at 23 s; control 75%)
208,2026-12-24,f2d82bc,both,make signoff RUN=208 THREADS=8 on a clean clone (release build),0.526,0,0.095,,0,657383,79.4%,SIGNOFF PASS fec_slice (30) and sanaga_fec (31) with lock; own checks and views pass; figures equal run 204; mutant 90 proved equivalent (11.32 s)
209,2026-12-24,70d2580,both,make top-final THREADS=8; signoff --only timing antenna,0.641,0,0.077,,,,,slice 13393 and top 33722 placed cells; slice setup +0.474 hold +0.098 and electrical fails on u_bank1 A_DOUT[49] 69.44 fF against 64; top timing passes; derate 0.146 to 0.184 ns flat slow
210,2026-12-24,70d2580 with CAP_MARGIN 11 (working copy),fec_slice,make slice-final; signoff --only timing antenna,0.463,0,0.067,,,,,13747 placed cells; hold cells 886 after the global-route repair padded ends that met
211,2026-12-24,70d2580 with hold margin -0.001 before routing (working copy),both,make top-final; slice signoff --only timing antenna,0.306,0,0.072,,,,,slice 13386 cells; accumulator path 0.43 ns later at sign-off than in the flow; top balance step ran 40 rounds (35363 cells) and was stopped before sign-off
212,2026-12-24,4c69844,both,make top-final; signoff --only timing antenna,0.421,0,0.087,,,,,slice 13362 cells at +0.653 / +0.071 ns; top 33718 cells at +0.421 / +0.087 ns
213,2026-12-24,8567360,both,make top-final; signoff --only timing antenna; own checks; flow-slack; --record at both levels,0.637,0,0.083,,,,,top 32871 cells; flat 8 of 8; contexts 80; latency pass; flow within 30 ps of sign-off in 12 of 16 figures; slice power 10.85 mW
214,2026-12-24,cb612bc (tag trial-214-clock-trunk; not merged),sanaga_fec,make top-final THREADS=4 from the tree on; signoff --only timing,0.608,0,0.065,,,,,shared clock trunk buffer for the slices and both top groups; tree builder moved it to the east strip; worst unshared-path derate 0.184 to 0.258 ns flat slow (0.124 to 0.208 with models); 32813 placed cells (33722 before)
215,2026-12-24,e2cf338 (flow of 0aaeef7 and 1dc70ce),both,make top-final THREADS=8; whole slice sign-off; --record at both levels; own checks; flow-slack; pictures,0.653,0,0.092,,0,628740,,slice SIGNOFF PASS (30) at 13342 cells; top 32434 cells; flat 8 of 8; contexts 80; latency pass; flow within 30 ps of sign-off in 5 of 16 figures; derate 0.097 to 0.256 ns flat slow
216,2026-12-24,7650841 clean clone (release-1.3),both,make signoff RUN=216 THREADS=8 (release build),0.653,0,0.092,,0,628740,,SIGNOFF PASS fec_slice (30) and sanaga_fec (31) with lock; counts as run 215; mutant 90 proved equivalent
217,2026-12-25,7650841 on the layout of run 216,both,signoff run --release at fec_slice and sanaga_fec (-j 4 each),0.653,0,0.092,,0,628740,,SIGNOFF PASS fec_slice (30) and sanaga_fec (31); lock passes; mutant 90 proved equivalent
220a,2026-12-25,03521bb (release 1.4 RTL; flow of release 1.3),both,make top-final THREADS=6,,,,,,,,slice 13342 and top 32913 placed cells; the floorplan step deleted the 8 unloaded revision ties and replaced the 8 loaded ones; not judged by sign-off
220b,2026-12-25,df48ca5,both,make top-final THREADS=6; signoff --only timing at both levels,0.546,0,0.083,,,,,revision ties kept and paired; spares 266 a slice and 646 at the top; slice 13434 and top 32880 cells without spares; slice +0.546/+0.096 ns and top +0.626/+0.083 ns
220c,2026-12-25,7d0e4a9,both,make top-final THREADS=6; signoff --only timing at both levels; check-slice-contexts; full sign-off at both levels,0.335,0,0.084,,,,,slice input buffers at their pins (largest input capacitance 409 to 15 fF); scan inputs 0.06 ns hold margin; slice 13369 and top 32180 cells without spares; slice electrical fails on fanout4119/X 308.6 fF of 300; contexts 80 met
221,2026-12-25,918004c (ECO stage) on the layout of 9bedc18 (spares of df48ca5),sanaga_fec,make eco-rehearsal THREADS=4 (7 min 22 s); sign-off of the ECO with [frozen],met,,met,,not judged at the time limit,,,revision bit 0 by one tie move; LINK_STATUS bit 1 by one term of four base nets on 4 spares (3 and2 and 1 or2); 0 cells added moved or removed; 17 nets rerouted by the stage; first patch (34 spares) missed setup by 1.512 ns; whole sign-off passed 25 checks and was still running DRC LVS mutants and the project checks at 06:50
222,2026-12-25,0acd159 bench and efe37b6 rehearsal bench on the RTL of 8baf415 (and scratch RTL copies; not kept),sanaga_fec,bench with SEED=1 on the RTL and on RTL copies; make signoff-function THREADS=2; sign-off design and bench on the rehearsal copies,,,,,,,,"apb fails on release 1.3's ID 0x53460100 (3 errors) and passes with the ID checked by field; wrong VALUE 0x04 fails apb (8 errors); rehearsal bench fails apb on the base RTL (20 at the limit; 29 with limit 200) and passes 12 of 12 on the rehearsal RTL; STAGING_VALID read as 1 fails apb (101); function checks pass: lines 99.6% branches 98.9% mutants 86.7% and 75% (mutant 90 survived with an empty proof log,  also in a second mutants run)"
223,2026-12-25,8c50724 on the layout of run 216,both,make views RUN=220 THREADS=3 (views and read-back only),,,,,,,,SDC per mode written from the routed netlists and read alone; top Liberty per mode (0.300 pF limits; 4 scan_en arcs in shift); 14 of 16 worst-slack figures within 10 ps of sign-off; top slow setup 96 ps (func) and 11 ps (shift) lower from the views' extraction and exact on sign-off's parasitics
224,2026-12-25,8c50724 on the views of run 223,fec_slice,make check-views-bad THREADS=3,,,,,,,,slice functional SDC at 8.0 ns: the three functional corners fail by 528 to 533 ps as they must
225,2026-12-25,2a541fd clean clone beside the locked limits,both,make signoff RUN=225 THREADS=8 (release build),0.649,0,0.093,,,631663,,slice SIGNOFF PASS (30); top FAIL electrical on u_op_mem1.u_macro/A_DOUT[7] 64.74 fF of 64 with every other ended check passing; slice 13370 and top 32144 cells without spares; layouts byte for byte the working build's
226,2026-12-25,2a541fd on the layout of run 225,both,signoff run --release (slice -j 3; top -j 4 stopped),0.335,0,0.092,,,,,slice SIGNOFF PASS (30); top stopped after 35 minutes with no verdict once run 225 showed its electrical fault
227,2026-12-25,2a541fd on the layout of run 225,sanaga_fec,make eco-rehearsal THREADS=3; signoff run sanaga_fec.eco.toml without DRC mutants coverage power ir,,,,,,,,0 cells added moved or removed; 18 nets patched and rerouted; 0 antenna violations; frozen PASS 7 of 7; equiv PASS; 11 minutes
228,2026-12-25,working build with run 225's layout (2509163 layout inputs),both,own checks; report-clock-derate; flow-slack (THREADS=3 and 4),0.335,0,0.082,,,,,flat 8 of 8; contexts 80; latency worst sink 3.090 ns; scan 23 chains 14878 flops 90 spare; derate 0.143 to 0.291 ns flat slow; flow within 30 ps in 12 of 16
229,2026-12-25,5c5c6ff,sanaga_fec,top routed again from its clock tree (THREADS=8); signoff --only timing -j 4,0.648,0,0.093,,,,,electrical 19 of 19 pass with ROUTED_CAP_SCALE 1.12; 32146 cells without spares
230,2026-12-25,b332674 clean clone,both,make top-final THREADS=6; signoff --only timing at both levels,0.335,0,0.092,,,,,both timing groups pass with electrical; slice 13370 and top 32146 cells without spares; slice differs from run 225 in one net's wiring
231,2026-12-25,295398c clean clone (views read back at 27bfc1f),both,make signoff RUN=231 THREADS=8; make views RUN=231 after the read-back fix,0.335,0,0.092,,0,,,SIGNOFF PASS at both levels (30 and 31 checks); own checks pass; views step failed on spare cells' open outputs and passes with 27bfc1f; top setup +0.648 hold +0.093; 13370 and 32146 cells without spares
232,2026-12-25,295398c layout of run 231,both,signoff --release at both levels; make eco-rehearsal THREADS=3; signoff sanaga_fec.eco.toml,,,,,,,,slice release PASS; top release SIGNOFF PASS (31 checks); ECO 0 cells added moved or removed 18 nets patched and rerouted 0 antennas; ECO sign-off SIGNOFF PASS 32 checks after its record rows (cells added moved removed 0; nets rerouted 18)
233,2026-12-25,295398c RTL and the mended RTL with the final bench,sanaga_fec,scripts/run_bench.sh on both,,,,,,,,earlier RTL: apb preset_write resets tlast fail in their new parts and 8 pass; mended RTL: 12 of 12 pass in 25.4 s
234,2026-12-25,rewritten slice context check on run 231's layouts,both,make check-slice-contexts FLAT_SIGNOFF_DIR of run 231; bad inputs,,,,,,,,pass; fails with a west share of 35% and with an out_data minimum of 0.1 ns
235,2026-12-25,5faf7cd (core and slice resets entering on a clk edge),both,layouts at THREADS=6 and 8; signoff --only groups,0.594,0,0.071,,,,,crossings equiv timing pass; gatesim fails from random starts at both levels; design check fails on 16 bench runs; mend replaced in 1c0d8f2
236,2026-12-25,1c0d8f2 layout inputs,both,layout THREADS=8; signoff groups; --record,0.648,0,0.091,,,,,top lock design structure equiv crossings timing bench coverage mutants rtl gatesim pass; record renewed in fd6e3bd
237,2026-12-25,fd6e3bd clean clone,both,make signoff RUN=237 THREADS=8,0.335,0,0.091,,0,,,SIGNOFF PASS at both levels (30 and 31 checks); own checks and views pass; top 32226 cells without spares; contexts 160 side figures within shares
238,2026-12-25,d4d39bd to 086a349 (reset entry on a clk edge; SRAM LEF copies for the router),both,bench on main with the top assertions and on the mend; layouts THREADS=8; signoff groups; --record,0.673,0,0.088,,,,,main with the assertions fails resets and tlast; 12 of 12 pass on the mend; first layout failed sign-off antenna (210.08 against 200 at u_table_mem0 A_ADDR[3]); with the LEF copies antenna passes; record renewed in 086a349
239,2026-12-25,086a349 clean clone,both,make signoff RUN=239 THREADS=8,0.335,0,0.088,,0,,,SIGNOFF PASS at both levels (30 and 31 checks); views pass; own checks fail: flat timing on the synchronizer's first stage (no clocked arrival) and slice contexts (top hold side at u_slice1 out_data[33] -0.006 ns); top 32278 cells without spares
240,2026-12-25,31ac94a own checks on run 239's build,both,make checks THREADS=8,0.335,0,0.085,,,,,flat timing passes with the max-delay rule and fails on constraints without the bound on rst_n; slice contexts still fail at u_slice1 out_data[33] by 0.006 ns; all else passes
241,2026-12-25,9c0303e layout inputs (slice clock pins balanced),sanaga_fec,top from the tree on THREADS=8; signoff groups; check-slice-contexts; own checks but antenna; --record,0.682,0,0.085,,,,,one buffer each ahead of u_slice1 and u_slice0; contexts pass (u_slice1 out_data hold side was -0.006); record renewed in 1c184b6; derate 0.141 to 0.255 flat slow
242,2026-12-25,1c184b6 clean clone,both,make signoff RUN=242 THREADS=8,0.335,0,0.085,,0,,,SIGNOFF PASS at both levels (30 and 31 checks); own checks and views pass; top DEF equals run 241's; top 32247 cells without spares; contexts worst top hold side +0.047
