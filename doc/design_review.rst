Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Every finding below came with a
failing case, and the plan was fixed as shown. Findings R1 to R13 are from the
first round. R14 to R16 came from a second review of the plan and the
interface specification.

The last column names what covers each case on the frozen RTL (commit
8e78d1a) and on the layouts built from it. A run named by its case, such as
run workload, is a run of the top-level testbench (Verification, section Test
plan). All twelve runs passed on the frozen RTL with the bench of commit
a99ce90, and the sign-off command runs the same twelve in its bench check,
which passed in runs 032 and 035. Runs 106 and 110 then added blocks at the
repair bound. The one at B = 7 led to the only RTL change after the freeze
(run 107). The one at B = 4 led to the restated envelope of the repair
promise (R30 below). Every assertion named in the table is
checked in every bench run. ``r1_beat_holds`` is the bench's own, and the
others are in the RTL.

Timing, layout and scan cases are covered by the sign-off runs of the frozen
layouts, run 032 of the slice and run 035 of the top, which both end in
SIGNOFF PASS, and by the own checks of runs 102 and 103 (Own checks). The
top's shift mode meets with +1.955 ns of setup slack (run 035), the clock
latency is measured at both corners (run 102), and the scan shift is
simulated through all 23 chains (run 102). The clean rebuild after the RTL
change (run 111) passed every layout, timing and deck check and every own
check again, and ended in SIGNOFF OPEN only on the testbench's bound miss,
which R30 settled. The build of run 150 passes every check at both levels
but the top's record, which was renewed from it.

Some cases are covered only in part or not at all:

* R11. Scan shift is simulated through every chain, but capture and the
  ATPG patterns are not.
* R13. ``first_beat_latency`` checks the first beat of a group only while the
  output path is empty and ``m_axis_tready`` stays high.
* R30, R31, R32, R35 and R36. The interface's repair promise holds inside
  its envelope only while the neighbour lists and the output credits keep
  up with the banks. The tuple queue of eight and the PI walk that looks one
  value ahead made every block of the search of real ISIs meet it (run
  178), but constructed sequences still exceed 4 cycles per beat, and the
  search covers three K', R up to 64, B up to 14 and the project's tables.
* R27. The last-ISI rule is not checked for REPAIR_COUNT = 0, which the
  specification leaves open.
* R28. The chip-level share of the OCV between the framer's clock tree and
  the block's has no check in the project. The Integration notes (section Clocks)
  hand it to integration with the latency figures.

R17 and R18 are different. They were found by the first placed runs of both
levels, after the reviews, and changed the plan's floorplan and scan ports.
The third review (R19 to R29) then covered the plan with both changes in it.
The outline fixed at RTL freeze (run 028), which narrowed the slice and moved
the slice column, came after that review and has not been reviewed.
R30 was found by the testbench (run 110), after all three reviews. It
changed the interface's repair promise, not the design, and the restated
envelope has not been reviewed.

R31 to R40 come from a fourth review, of the change that made the neighbour
lists keep up with the banks (the tuple queue of eight and the PI walk that
looks one value ahead). The review, made apart from the change, worked
concrete blocks through the plan's section Repair rate, the interface's
section Throughput, the control document and the model document, at commit
062ac59, using the supply model with short searches of its own. Its own
searches are not project runs, so rows that rest on them name the review.

R41 to R51 come from a fifth review, of the search at every supported K'
and B and of the change that takes a repair group's credits at its last
read. The review, made apart from the change, read the changed plan sections of
Repair rate against the requirements and the interface, with the RTL change,
the supply model, the search code and its tests, and probed them with
scripts of its own. Those probes are not project runs, so rows that rest on
them name the review.

R52 to R72 come from a sixth review, of release 1.3's area recovery. The
review, made apart from the change, read the flow document's section Area
recovery and the changed settings, the constraints and flow settings changed
since release 1.2 and the new flow scripts, against the requirements, with
the build logs of runs 209 to 213. It ran no build.

R73 to R90 come from a seventh review, of release 1.4. The review, made apart
from the change, read the ID register's specification, the flow document's
new sections (spare cells, metal revision cells, slice input buffers, hold
margins, views), the constraints, flow settings and new scripts, the ECO
stage (its scripts, its sign-off configuration and eco/README.rst) and the
integration notes' section Views, against the requirements and the release's
aims, with the record of runs 220 to 223. It ran no build.

R91 to R96 are faults reported against release 1.4's candidate: four in the
top's RTL where legal requests meet, one in the own check of the slice
contexts, and one in the APB slave's handling of ``presetn``, found while the
interface's Resets section was completed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``m_axis_tready`` registered at the pin. With tready 1, 0, 1 on beats
       A, B and C, an egress that sees tready a cycle late either replaces the
       refused B with C or leaves a bubble after every beat (2 cycles per
       source beat). A two-entry skid buffer cannot cover the three-cycle pop
       of the slices either.
     - serious
     - ``m_axis_tready`` drives the load enable of the egress head directly,
       within 2.72 ns, with its pin at the middle of the east edge. The head
       is the front of a four-entry egress FIFO, and the slices are popped by
       credit.
     - run workload (1.000 source cycles per beat with tready high, run
       035), run backpressure (tready toggling every cycle, then low in 40%
       of cycles at random) under the assertion ``r1_beat_holds``, and
       sign-off run 035 (functional setup +0.357 ns at the slow corner, the
       paths from ``m_axis_tready`` included)
   * - R2
     - At B = 6 symbol 0 has its tail in banks 0 and 1 and symbol 1 in banks
       1 and 2. Packed into one cycle, both need bank 1 and one read is lost.
     - serious
     - Tails are packed only when their bank masks are disjoint, and tails of
       3 beats never. The rate still holds (about 14 of 24 allowed cycles at
       B = 6).
     - run sizes (repair at B = 5, 6 and 7 against the model), with the
       assertions ``one_access_bank0`` to ``one_access_bank3`` of the bank
       scheduler and ``reads_match_banks`` of its repair part, each seen to
       fire on a bad copy of the RTL (run 106)
   * - R3
     - K = 6, K' = 10 (S = 7, H = 10), B = 4. The 84 zero beats do not fit
       into the 72 free bank slots of the 24-cycle source phase, so the solve
       reads rows that were never cleared.
     - serious
     - The solve waits for the zero fill, which uses all four banks after the
       last source beat.
     - run small_k (K = 1 and K = 6 with K' = 10 and B = 4 at full input
       rate against the model)
   * - R4
     - B = 32 and one repair symbol with N = 32. Each of its 8 groups needs 32
       read cycles, so its beats take 7.1 cycles each from first to last (8
       while it lasts). No scheduler does better with four single-port banks
       per slice, and about 6% of symbols have N of 18 or more.
     - serious
     - The plan derives the bound (section Repair rate). The rate is
       specified over a block of at least 16 repair symbols with a mean N of
       16 or less, and the short-burst figure is recorded as a limit of the
       memory organization.
     - run workload (2.614 repair cycles per beat in the worst block of 16
       or more repair symbols, run 035) and run burst (two forced
       high-degree repair symbols at B = 32, 7.667 cycles per beat, run
       035), and the first of them alone at 7.323 cycles per beat (run
       106).
   * - R5
     - K' = 10, B = 4. The last operation writes row 3 about six cycles after
       its read, while queued tuples let ISI 10 read row 3 two cycles after
       that read.
     - serious
     - The repair phase starts only when the last solve write has landed.
     - run hazard (a block of K' = 26 whose last operation writes a row that
       ISI K' reads, then the same block on a copy of its program with nine
       no-operations at BASE 1023)
   * - R6
     - K = 9, K' = 10, first repair ISI 0. ISI 0 leaves with ESI 16,777,215
       and the padding ISI 9 with ESI 8.
     - serious
     - ESI follows the standard's three ranges (ESI = ISI below K, padding
       ISIs skipped, ISI - (K' - K) from K' on), and a first ISI from K to
       K'-1 is refused.
     - run reencode (K = 9, K' = 10, FIRST_ISI = 0, every ``m_axis_tuser``
       against the ESI rule and the re-encoded symbols against the source),
       and the commit checks of run apb (a first ISI of K and of K' - 1
       refused)
   * - R7
     - An object with blocks of K' = 10 and 12. The second block starts its
       solve 44 cycles after its first beat, but reloading even 256
       operations takes 31 us. A capture between two register writes mixes
       K = 11 with K' = 10, and after ``presetn`` alone the next block runs
       with K = 0.
     - serious
     - A staging set moved by one commit write, which names the program's
       base and length so that two programs stay loaded. An enable that
       either reset clears, ``s_axis_tready`` low at a block start until the
       encoder is armed, and memory writes refused while a block is in
       progress.
     - run back_to_back (K' = 10 and 12 alternating on two loaded programs,
       each commit made while the block before runs), run resets (``rst_n``
       alone at beat 15 and in the solve and repair phases, ``presetn`` alone
       in the source, solve and repair phases, each followed by a block), and
       run apb (no block start without ENABLE or PROGRAM_READY, memory
       writes refused while armed and during a block)
   * - R8
     - Firmware writes operation 700 and ``presetn`` is asserted one core
       cycle later. The held address and data reset to 0 while the request
       is in flight, and the core writes 0 to operation 0.
     - serious
     - The held data of a request is not cleared by ``presetn``, and the core
       ignores requests while its synchronized copy of ``presetn`` is
       asserted. No reset of one domain alone creates a request in the other.
     - run preset_write (``presetn`` alone at each core cycle of a
       MEM_WDATA_LO write, rotating over the four memories, then a read-back
       of words 0 and w-1 to w+1 of all four)
   * - R9
     - The bank block is 559.7 um tall, so a 580 um slice leaves 10 um
       margins, and a placed growth of 15 to 20% takes utilization to about
       57%.
     - serious
     - Slice 2,940 x 600 um and die 3,840 x 2,560 um. Utilization is judged
       on the placed slice, and the outline is fixed at RTL freeze from the
       measured cell area. At the freeze the slice became 2,772 x 600 um,
       sized for 53% from the cell area of the first routed slice (runs 023
       and 028).
     - ``floorplan-check`` in CI, which fails above 53% (51.2% at global
       placement in run 028), and sign-off run 032 of the routed slice
       (52.8%)
   * - R10
     - From a corner ``clk`` pin to the west band of slice 3 and on to its
       east registers is about 5.45 mm, 5.0 to 6.6 ns at stock repeater
       spacing against 5.1 ns.
     - serious
     - The slice clock pin is on its south edge just east of the banks, and
       the top builds Metal5 trunks along the south margin and the channels.
       Budgets are 2.0 ns at the top and 2.5 ns in a slice.
     - ``check-clock-latency`` on the flat routed design, run 102. At the
       slow corner the top's part is 1.326 to 1.495 ns, the slice's part at
       most 1.280 ns and the worst sink 2.772 ns, and the fast corner's
       worst sink is 1.279 ns. Run 101 had failed on the top's part (2.19
       to 2.30 ns) before the top's clock tree was rebuilt (runs 029 to
       034).
   * - R11
     - A slice holds about 2,400 flops, which two chains of at most 1,000
       cannot hold.
     - minor
     - Four chains per slice, and at most 1,000 flops on every chain.
     - ``floorplan-check`` in CI (chain lengths, 549 flops per slice chain in
       run 015) and ``check-scan``, in which all 16 slice chains of 549
       flops shift end to end (run 102). Capture is not simulated.
   * - R12
     - SRAM data inputs need 1.05 ns of hold at the slow corner and 0.41 ns
       at the fast one, more than the 0.85 and 0.34 ns quoted for the
       address.
     - minor
     - Corrected. About two delay cells per data bit (some 550 per slice)
       are counted in the cell and area budgets.
     - the hold slack check of sign-off at both corners, in the slice (run
       032, +0.398 ns slow and +0.099 ns fast over every path) and flat
       across the four slices (``check-flat-timing``, run 102, +0.359 ns
       slow and +0.089 ns fast). In the slice's sign-off in the clean
       rebuild of ``make signoff`` (run 104), the least hold slack at the
       ``A_DIN`` pins of the four banks is +0.430 ns slow and +0.127 ns fast.
   * - R13
     - The four beats of a group reach the egress register 7 to 10 cycles
       after their shared read, so the eight-cycle figure holds only for the
       first.
     - minor
     - The eight cycles count from a group's last read to its first beat in
       the egress register.
     - the assertion ``first_beat_latency`` of the egress (7 cycles from a
       group's last read to its first beat in the egress register while the
       output path is empty and ``m_axis_tready`` stays high), seen to
       fire on a bad copy of the RTL (run 106)
   * - R14
     - The SBN only counts up modulo 256, so the first block of a new object
       cannot return to SBN 0 without a core reset.
     - serious
     - SBN_START and SBN_LOAD in the staging set. A commit with SBN_LOAD makes
       the next block take SBN_START.
     - run back_to_back (SBN_LOAD on the third commit, SBNs 0, 1, 0, 1)
   * - R15
     - The port budgets left the clock insertion delay out. The egress
       registers see the clock up to 4.5 ns after the ``clk`` pin. Counted
       from the pin, the framer's 5.55 ns and the block's 2.98 ns leave that latency
       unaccounted, and the plan did not say from which point the budgets
       count.
     - serious
     - The port budgets count from the mean clock arrival at the port
       registers (the sign-off convention). The latency is handed over per
       corner, and the framer and packet engine are clocked with it.
     - sign-off run 035, which times the port budgets from the mean clock
       arrival, and ``check-clock-latency`` (run 102), whose latencies at the
       port registers are handed over in Slice port budgets, section Clock
       latency at the top's port registers (ingress 2.499 and 1.165 ns,
       egress 2.499 and 1.159 ns, APB 1.041 and 0.465 ns, slow and fast)
   * - R16
     - No rule realigned the input after an ``s_axis_tlast`` mismatch. After
       a core reset in mid-block the packet engine goes on with the old block,
       and the encoder takes its remainder as the start of a new one.
     - serious
     - Blocks end at ``s_axis_tlast``. An early one completes the open symbol
       with zero beats, flags an error and skips solve and repair. A late or
       missing one flags an error and discards input through the next
       ``s_axis_tlast``. RESYNC with ENABLE discards through the next
       ``s_axis_tlast``.
     - run tlast (early tlast on beats B+1, B-1 and 0, a missing tlast
       followed by B+3 beats, RESYNC with ENABLE), and run resets (``rst_n``
       at beat 15, the rest of the block dropped and the next one taken
       whole)
   * - R17
     - The egress unit holds 1,573 flops and about 227,000 um2 of cells.
       Fenced into the 80 um egress strip it filled the strip's rows to 115%
       and placement stopped (run 005). Without the fence it gathered near
       the middle of the strip and spilled out of it, so slice 0's outputs
       took 5.73 ns to the egress registers against their 4.27 ns and three
       ``m_axis_tuser`` outputs missed by up to 0.109 ns (run 014).
     - serious
     - The slice column moves west to x = 700 um, which makes the egress strip
       200 um wide and leaves the top strip 700 um wide for its memories, the
       ingress pins and the south pins from x = 440 to 700 um. At RTL freeze
       the narrower slice moved the column to x = 868 um, which keeps the
       200 um egress strip (run 028).
     - run 017 (placed top, 1,541 of the 1,573 egress flops in the strip,
       every ``m_axis_*`` output met with 1.9 ns to spare), the floorplan
       check of both levels (``floorplan-check``, ``floorplan-check-top``,
       run 018), sign-off run 035 of the routed top with the column at
       x = 868 um, and the floorplan check of the frozen top, placed and
       routed, in the clean rebuild at commit 18b3fd8 (run 105 and
       ``check-floorplan-final``)
   * - R18
     - The top's ``core_clk`` domain holds about 5,270 flops, so four chains
       of at most 1,000 cannot hold it (1,316 and 1,317 flops per chain in
       run 002).
     - minor
     - The top has 23 scan bits: six chains in its ``core_clk`` domain (16 to
       21) and one in its ``apb_clk`` domain (22), beside the slices' chains
       0 to 15.
     - run 017 (chains of 877 and 878 flops, and 485), the scan check of
       ``floorplan-check-top``, and ``check-scan``, in which the six core
       chains of 879 flops and chain 22 of 485 shift end to end with the
       slices' chains, 23 chains and 14,543 flops in all (run 102)

R19 to R29 came from an independent review of the plan after R17 and R18
changed it, against the requirements, the plan and the interface alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - A register stage between the slices and the egress, which the plan had
       kept in reserve, makes a pop take four cycles. The four-entry egress
       FIFO then passes four beats in five cycles, so a 40-beat source block
       takes 50 cycles.
     - serious
     - The reserve stage is limited to ``sched_*``; none has been added.
     - run workload (source cycles per beat 1.000 with the seven-cycle path,
       run 035)
   * - R20
     - The interface held ``s_axis_tready`` low whenever the encoder was not
       armed, and no discard may be pending while armed, yet discarded beats
       are accepted. Read literally, a discard after a missing
       ``s_axis_tlast`` never ends.
     - serious
     - ``s_axis_tready`` is high during a discard whatever the output path
       holds, and ENABLE = 0 does not stop a discard.
     - run tlast (a missing ``s_axis_tlast``, then B+3 beats taken at one per
       cycle with ENABLE = 0 and a correct block, and a whole block dropped
       at one per cycle while the output path is full)
   * - R21
     - After ``rst_n`` alone, STATUS is cleared, so firmware cannot tell
       whether the packet engine is inside a block. RESYNC after a reset
       between blocks drops a whole good block, and no RESYNC after a reset
       at beat 15 of 40 sends 24 beats out as a new block.
     - serious
     - A flag that ``rst_n`` does not clear records whether the input is inside
       a block, and the encoder discards through the next ``s_axis_tlast``
       when it leaves reset with the flag set.
     - run resets (``rst_n`` alone at beat 15 of 40, after which the other
       25 beats are dropped through their tlast and the next block is taken
       whole with SBN 0, and ``rst_n`` alone between blocks, after which the
       next block is taken whole), with the assertion
       ``inside_block_follows_beats`` of the ingress
   * - R22
     - At B = 7 every neighbour needs a full-group read and a 3-beat tail read
       that never shares a cycle, so 16 symbols of N = 16 take 512 cycles for
       112 beats (4.57 cycles per beat), although the interface promised 4
       for a mean N of 16.
     - minor
     - The promise is stated as a mean N*G of at most 4*B per symbol (a mean N
       of 14 at B = 7). The standard's mean N is about 7.2.
     - run sizes (B = 5, 6 and 7 against the model, and a block of 16
       repair symbols at B = 7 exactly at the bound, mean N*G 28, which must
       average at most 4 cycles per beat). That block failed on the frozen
       RTL at 4.811 (run 106) and passes at 3.955 after the repair
       scheduler's change (run 107). A second block at the bound at B = 4
       fails at 4.048 (run 110), with a read in every cycle, because the
       rate counts from the first beat to the last. The promise is open.
   * - R23
     - The pin table still had 136 south pins from x = 440 to 820 um, under
       ``u_slice0`` once the column moved to x = 700 um, and the top strip
       area was given for the old width.
     - minor
     - 140 south pins between x = 440 and 700 um, and a 1.79 mm2 strip.
     - run 017 and ``floorplan-check-top`` (every pin on its edge and
       stretch, run 018), which passes again on the frozen top, all 690
       signal pins on their edge and stretch (run 105)
   * - R24
     - A pending SBN_LOAD had no stated outcome against a later commit without
       it, or against ``presetn``.
     - minor
     - A commit without SBN_LOAD leaves the pending load, one with it replaces
       SBN_START, and ``presetn`` clears a pending load.
     - run back_to_back (a load followed by a commit without SBN_LOAD still
       loads, a second load replaces the first, and ``presetn`` clears a
       pending load, each seen in STATUS.SBN or the next block's SBN)
   * - R25
     - RESYNC had no stated outcome while a discard was pending or during a
       source phase.
     - minor
     - There is one discard request, so a repeat changes nothing, and a RESYNC
       in a source phase takes effect when that phase ends.
     - run tlast (RESYNC while the discard after ``rst_n`` in mid-block is
       pending, with the block after it taken whole, and RESYNC in a source
       phase, with that block encoded whole and the next one dropped)
   * - R26
     - The three-cycle commit hold on ``s_axis_tready`` also stalled a block
       in its source phase (320 beats in 323 cycles).
     - minor
     - The hold applies only between blocks.
     - run workload (at least one commit wholly inside the source phase of
       the block before, which the run requires, and source beats at one
       per cycle), and run back_to_back (``s_axis_tready`` low for exactly
       one run of three cycles at each commit between blocks)
   * - R27
     - REPAIR_COUNT = 0 had no end of block, and FIRST_ISI = 16,777,200 with
       100 repair symbols wrapped the 24-bit ESI onto the source ESIs.
     - minor
     - A block with no repair symbols ends when its solve has landed, and a
       commit whose last ISI passes 2^24 - 1 is refused.
     - run small_k (K = 6 with REPAIR_COUNT = 0, the source beats pass,
       STATUS shows the solve and the next block waits for it), and the
       commit checks of run apb (last ISI 2^24 - 1 taken and 2^24 refused,
       also across skipped padding ISIs). The last-ISI rule is not checked
       for REPAIR_COUNT = 0.
   * - R28
     - The 2.72 ns left inside for ``m_axis_*`` did not show the 5% OCV on a
       4.5 ns clock tree, and the chip-level OCV between the framer's tree and
       the block's has no owner.
     - minor
     - Sign-off times the port budgets from the mean clock arrival with the
       derates applied, so the block's share is covered there. The chip-level
       share goes to integration with the latency figures.
     - sign-off run 035 of the routed top with the 5% derates (setup +0.357,
       +1.652 and +2.017 ns, hold +0.399, +0.209 and +0.089 ns at the slow,
       typical and fast corners). The chip-level share has no check here.
       The Integration notes (section Clocks) hand it to integration with
       the latency figures of run 102.
   * - R29
     - In test mode the slice reset register sits on a scan chain, so every 0
       shifted through it clears the slices and their chains cannot shift.
     - serious
     - In test mode the slices take the reset pin, bypassing that register.
     - ``check-scan`` (run 102), which shifts random streams through all 23
       chains with ``test_mode`` at 1 and both resets high, and in which the
       16 slice chains shift end to end
   * - R30
     - K' = 20, B = 4, 16 repair symbols from ISI 1,587,934, a mean N*G of
       exactly 4*B and a first symbol of N = 4. The banks read in every
       cycle, yet the block measures 255 cycles for 63 beats (4.048 cycles
       per beat, run 110), because the measure from the first repair beat
       to the last leaves out the first group's 4 reads and takes in the
       3 beats that drain after the last read.
     - serious
     - The interface defines the measure and promises the rate inside the
       envelope T <= 4*(R*B - 1) + F - D, derived in the plan (section
       Repair rate) for every B. The run-110 block lies outside it and is
       checked at its derived 255 cycles. The envelope also needs the
       neighbour lists to keep up, which the design does not guarantee, so
       that case is listed as a miss, measured but not fixed.
     - run sizes (run 112): blocks exactly at the envelope at B = 4, 7 and
       32 with a short first symbol each measure 4.000 cycles per beat and
       exactly T - F + D cycles, and the run-110 block exactly 255 cycles.
       A copy of the RTL with one idle read cycle a block fails all four
       checks. The model's ``bound`` check rejects a case without any one
       of them (run 112). The worst block found that waits for lists
       (B = 4, ISI 6,818,880) takes exactly its modelled 260 cycles, 4.127
       per beat, and a tuple generator one cycle late fails it (runs 160
       to 162). With the queue of eight and the PI lookahead it takes
       248 cycles (3.937) and every block of the search of real ISIs
       meets 4 (runs 178 and 180, and R31 to R40).
   * - R31
     - K' = 30, B = 32, 16 repair symbols from ISI 13,598,178 (T = 2,048
       against an envelope of 2,052). The supply model gives 2,044 cycles,
       exactly 4.000 cycles per beat, with 4 read cycles waiting for output
       credits. The search skipped B of 15 and more, where no symbol reads
       faster than a list is made, but a symbol of three neighbours reads
       a group in 3 cycles and can still use up the 16 credits.
     - serious
     - Fixed in release 1.2. The search of every supported pair found seven
       such real blocks above 4, up to 4.005 (run 195), and a group now
       takes its credits at its last read (the plan, section Credit
       reservation).
       The credit path of the model is now held to the RTL.
     - run sizes: the block of K' = 20, B = 32 and 16 repair symbols from
       ISI 6,818,874 waits 4 read cycles for credits in the model and takes
       exactly the modelled 2,042 cycles on the RTL (run 180). The K' = 30
       block is not in a case.
   * - R32
     - K' = 20, B = 8, R = 16 at the envelope (T = 536), built from runs of
       N = 3: 4.094 cycles per beat by credit waits; K' = 20, B = 4, R = 63:
       4.809 by list waits (run 176). The interface still read as an
       unconditional promise, and the miss had left the pending list.
     - serious
     - The interface says that the design keeps the promise for the
       searched blocks only and names what was not searched. The pending
       list has ``design_miss:repair_constructed`` and
       ``design_miss:repair_search_scope``, and the README lists both.
     - runs 176 and 178 (model); no RTL run uses a constructed sequence
   * - R33
     - The figures that decided the change (run 178, the bench on the new
       RTL, the recorded bench figures) had no record.
     - serious
     - Records of runs 178 and 180, and the release build's.
     - runs 178 and 180
   * - R34
     - The control document said that PI values from P to P1-1 cost a
       cycle each, the verification document, README and release notes
       still gave the 4.127 failure, and the README named an issue.
     - moderate
     - Updated with the change.
     - run sizes: the block from ISI 5,800,469 takes 268 cycles with the
       lookahead and 270 without it (runs 175, 178, 180)
   * - R35
     - The search covers K' = 20, 32 and 49 of the twelve supported K', and
       no block whose FIRST_ISI lies below K'. The review's own searches at
       K' = 18, 26, 36, 42 and 48 (B = 4) and of FIRST_ISI below K' found
       nothing above 4.
     - moderate
     - Listed as not searched (interface, pending row
       ``design_miss:repair_search_scope``).
     - the review's searches only
   * - R36
     - The promise covers every R of 16 or more, but nothing above R = 64
       was searched. Constructed sequences give 5.050 at R = 256.
     - moderate
     - Listed as not searched. Real blocks at R = 64 lie far inside the
       envelope (T of 675 against 1,021 in run 160), which is no proof.
     - none
   * - R37
     - The plan said that blocks which wait were 36 or more symbols long;
       K' = 32, B = 4, R = 35 from ISI 3,891,804 waits 43 cycles (3.446).
     - minor
     - Corrected to 35.
     - run 178 (``model/supply_blocks.json``)
   * - R38
     - The derivation of a run's waits took j over the run only, which gives
       9*(m - 11) - 7, and gave the constant 35 without its origin.
     - minor
     - j runs to the symbol after the run, and the constant is named as the
       model's.
     - run 176: the model gives 9*(m - 11) + 2 for m from 11 to 25
   * - R39
     - The model document's table of constructed sequences was empty.
     - minor
     - Restored from ``model/supply_sequences.json``.
     - run 176
   * - R40
     - The control document gave 160 cycles for setup and nine tuples,
       where the 11 lists held ahead need about 185, and the plan gave the
       queue's cost without a run.
     - minor
     - Corrected, with the synthesized size of the tuple generator.
     - run 180
   * - R41
     - The long-block bound charges every symbol at least 12 cycles, so at
       B = 4, where a symbol may take 16, it is negative for 10 of the 12 K'
       (down to -48). The block it flags at K' = 32 from ISI 715,690 is far
       inside the envelope (2.89 cycles per beat at R = 65), yet the plan,
       the interface and the integration notes said that the bound covers
       every longer block.
     - serious
     - The documents claim the bound from B = 5 on only, and blocks of more
       than 64 symbols at B = 4 stay open in ``design_miss:repair_search_scope``.
       A recursion that credits the lists held ahead fell up to
       23 cycles short of the model and is not used.
     - runs 195, 198 and 199 (the margins), pending list
   * - R42
     - The model's default moved to last-read credits in a commit before the
       RTL change, so the committed cases failed on that commit, and the
       branch with the RTL change had no regenerated cases and no run.
     - serious
     - The cases were regenerated with the model, the sizes run failed on the
       old RTL and passes on the new one, and both landed before any build.
     - runs 200 and 202
   * - R43
     - The plan said that ISI 6,818,874 at B = 32 waits 4 cycles for credits,
       which is the old design's figure (1 with last-read credits), and the
       case generator did not yet take the search's worst blocks.
     - moderate
     - Corrected, and the sizes run holds the search's worst block and its
       worst credit-waiting block from B = 15 on.
     - runs 198, 199 and the release build
   * - R44
     - The credit allowance of 7 was argued from a level at which the output
       pops every cycle, which is false in a transient after an idle output.
       The review's exhaustive search of the states of the model's credit
       and output path found the largest waits less gains to be -7 at every
       B from 4 to 32 (-8 where B mod 4 = 3), -4 with first-read credits, and
       no wait without a gain.
     - moderate
     - The plan names the state search as the support for the constant; the
       search checks every simulated window against the allowance, and two
       model tests show it is reached exactly.
     - model tests (test_credit_waits_stay_within_the_gains,
       test_credit_bound_fails_on_a_smaller_allowance); review
   * - R45
     - Blocks whose first repair ISI lies below K' were neither searched nor
       bounded, and blocks with K < K' pass padding ISIs that cost the
       generator a cycle each.
     - moderate
     - The search starts at ISI 0, which covers K = K'. Blocks with K < K'
       are named as not searched in the interface and the pending list.
     - runs 198 and 199, pending list
   * - R46
     - Runs were cited inconsistently, the long-block check predated the
       model change, and the claim that the changed design has no block
       above 4 rested on a run not yet made.
     - moderate
     - The records of runs 195 to 199 name the design each ran, and the long
       check was repeated with last-read credits.
     - runs 195 to 199
   * - R47
     - The model document still gave the credit allowance as 4.
     - minor
     - Corrected to 7.
     - model document, section Search over real ISIs
   * - R48
     - The plan claimed that any constructed block is some table's real
       block, but it showed this only for the sequence of d and d1, not for
       the rows that set packed tails and passed-over PI values.
     - minor
     - The claim is restricted to the sequence of N.
     - the plan, section Other tables
   * - R49
     - The plan did not say that the search below B = 15 stops at a heuristic
       margin, nor that the credit-waiting search stops at a limit of
       candidates at some pairs.
     - minor
     - Both are stated in the plan and the model document.
     - runs 198 and 199 (pairs not exhausted are recorded)
   * - R50
     - The cost table's two other options were not run in the model.
     - minor
     - The plan says that their effects follow from the credit bound.
     - the plan, section Credit reservation
   * - R51
     - The read decision now waits for the group's last read, which puts
       the priority encoders and the selection in front of the read enables,
       the credit count and the repair counters, and its timing was not
       measured.
     - moderate
     - The top was laid out with the change and signed off.
     - run 203 and the release build
   * - R52
     - The flow-to-sign-off table was made by uncommitted versions of the two scripts, and the record held run 208's figures at the top.
     - serious
     - Both scripts committed as they ran; the record renewed at both levels on the release layout.
     - commit 3b72991; run 215
   * - R53
     - The release 1.3 layouts were judged by sign-off's timing group and antenna check alone, and the flow document did not say so.
     - serious
     - The document names the checks that ran on each layout; the rest ran in the release build.
     - release build (run 216)
   * - R54
     - Read alone, the hand-off's common SDC carries the flow's hold margins, and the top's views still read scan_en held at 0 and the 260 fF cap.
     - moderate
     - The views no longer ship the common SDC. Each level's SDC of a mode is written from the routed netlist, reads alone with its budgets counted from one register's clock pin, and is read back against sign-off at every mode and corner. The top's Liberty is written per mode from those files, with the kit's limits and, in shift mode, the arcs of scan_en.
     - integration notes, section Views; runs 223 and 224
   * - R55
     - The slice's capacitance margin counted sign-off's factor twice before routing and not at all in the routed repair.
     - moderate
     - The margin moved to the routed repair alone. The top's 260 fF cap still counts it twice before routing, which the document states.
     - run 215
   * - R56
     - The hold margins were chosen from two figures of run 145, not derived endpoint by endpoint.
     - moderate
     - The reasons and figures are stated once in the flow document. On the release 1.3 layout the flow read 33 ps more hold than sign-off on a scan input path of the slice, more than the 0.02 ns margin there. Release 1.4 gives the slice's scan inputs 0.06 ns, that difference rounded up over the 0.02 ns, and sign-off reads +0.178 ns on them at the fast corner. Only that class has a derived margin, and the input buffers at the slice's pins changed in the same layout, so the gain is not the margin's alone.
     - flow document, section Hold margins; run 220c
   * - R57
     - Hold at most endpoints rests on the routed repair alone, and nothing fails when it ends short.
     - minor
     - Stated in the flow document. Sign-off's hold check is the bar.
     - release build
   * - R58
     - Skipping the top's global-route repair also skips its slew and capacitance repair.
     - minor
     - Stated. The routed repair repairs them, and sign-off's electrical check passes.
     - runs 213, 215
   * - R59
     - The routed repair's 0.7 ns setup aim is no longer derived and is met at neither level.
     - moderate
     - Open, listed under Open problems.
     - flow document, Open problems
   * - R60
     - The balance step's new stop rule was not seen to act, and no message gives the final spread.
     - minor
     - The Settings text names both stop rules. The message stays open.
     - run 211 (the loop it ends)
   * - R61
     - Stale sentences in Settings contradicted the new settings.
     - moderate
     - Rewritten.
     - flow document, Settings
   * - R62
     - The shift mode's difference was misstated, and the reason for not repairing it rests on a probe that was not kept.
     - minor
     - Corrected. The probe is named as not kept, and the item is under Open problems.
     - flow document
   * - R63
     - The router's messages were named outside tools/, and the dont_touch on shared ties had no stated reason.
     - moderate
     - Moved to the tool notes. The reason (constant pins only) and the hazard for later ECOs are stated.
     - tools/README.rst; flow document
   * - R64
     - tie_share.tcl did not count a tie's existing loads against the fanout limit.
     - minor
     - It counts them.
     - commit 0aaeef7; sign-off electrical (run 215)
   * - R65
     - kit_rc.tcl could fall back to nominal capacitance without an error.
     - minor
     - A session of the flow's corners that scaled fewer now stops.
     - commit 0aaeef7
   * - R66
     - A change to kit_rc.tcl did not restart an incremental layout.
     - minor
     - The run-time setRC.tcl holds its text, which the layout compares.
     - commit 1dc70ce
   * - R67
     - The area was measured against aims that no document derives, and the comparison with the requirements' figures was left out.
     - moderate
     - The requirements' estimates come first, then the release's aims.
     - flow document, section Area recovery
   * - R68
     - The slice's groups had no committed generator.
     - moderate
     - scripts/top_cells.py has the modes nets and ties.
     - commit beae7ce
   * - R69
     - make flow-slack extracts without the routed repair's exact pricing.
     - minor
     - Stated beside the table.
     - flow document, section Flow and sign-off timing
   * - R70
     - The slice's inputs keep up to 413 fF at their pins, and input buffers at their pins were not tried.
     - minor
     - Each input's buffer stands at its pin. The largest input capacitance of the slice's slow model falls from 409 fF to 15 fF on a data pin (31 fF on ``clk``). The boundary inputs lose 0.54 to 1.08 ns of setup and keep at least +1.28 ns, and their hold rises.
     - flow document, section Slice input buffers; run 220c, check-slice-contexts
   * - R71
     - Hold-margin comments were repeated, the top's cited a slice run, and the m_axis_tready input's margin has no figure of its own.
     - minor
     - The top's comment corrected. m_axis_tready takes the inputs' class margin, as stated.
     - flow document, section Hold margins
   * - R72
     - Open problems left out the hazards that the changes bring.
     - minor
     - Listed.
     - flow document, Open problems
   * - R73
     - The ECO rehearsal had no run record or verdict, and the section on metal-only changes that two files cite did not exist.
     - serious
     - The integration notes gain section Metal-only changes, and both citations name it. The rehearsal runs on the release build's layout and is signed off with the ECO configuration.
     - integration notes, section Metal-only changes; runs 221 and 227
   * - R74
     - The ECO's routing was not held to the touched nets: the stage counted rerouted nets by wire length and bounding box and failed on none of them.
     - serious
     - The stage fails when a net that the patch did not touch is rerouted, and when antenna violations remain. Nets are still compared by length and bounding box, not shape by shape, and sign-off's [frozen] check gives nets_rerouted on its own.
     - commit c657566; run 227
   * - R75
     - The ECO script used the router's own options (bridges, no timing) outside tools/.
     - moderate
     - That call stands in a tools hook that the ECO script sources.
     - commit 34ff835
   * - R76
     - The ECO'd views were written by the old view script, with the project's SDC that sources the sign-off helper.
     - moderate
     - The stage writes the ECO'd views as the release does: each corner's extraction, an SDC per mode written from the netlist and a timing model per mode and corner.
     - run 221
   * - R77
     - The patch cannot use the spare flops, maps no hold fix onto the spare delay cell, and there is no stage for a slice.
     - moderate
     - Open. The limits stand in eco/README.rst and in the integration notes, and the pending list keeps the slice's stage.
     - none
   * - R78
     - Points that the stage's own solver leaves undecided are taken as unchanged.
     - moderate
     - Stated: the stage's comparison only finds what to patch, and it lists the undecided points (137 of 3,099 in run 221). The proof is sign-off's equivalence check of the patched netlist against the changed RTL's synthesis, which must pass.
     - eco/README.rst; runs 221 and 227
   * - R79
     - The spare distance rule is set by the number of clusters, not by the wire a fix can afford, and its headroom figure came from release 1.3.
     - moderate
     - The flow document says that the count sets the rule and gives the headroom of release 1.4's slice.
     - flow document, section Spare cells
   * - R80
     - The distance rule is checked only at global placement, before repair and legalization.
     - moderate
     - Open. The rule is checked at global placement only, and the flow document says so.
     - none
   * - R81
     - The slice's setup fell from +0.663 to +0.335 ns and its power rose by 4.7% with the spares and input buffers, and neither was traced.
     - moderate
     - The worst path (into an accumulator's clock-gate enable through size-1 cells at slews up to 1.4 ns) was read: the routed repair times it on the router's nominal extraction and reads +0.715 ns, sign-off +0.335 ns at 1.12 times the capacitance. The power rise was not split between the spare flops and the input buffers.
     - flow document, section Spare cells; runs 220 and 225
   * - R82
     - The slice's extra cells were put down to input buffers that the count table does not show, and the pending row kept release 1.3's figures.
     - moderate
     - The input buffers were moved, not added. The slice places 13,370 cells without spares, 28 over release 1.3's 13,342, and the pending row states that miss with its classes.
     - signoff/pending; run 225
   * - R83
     - The spare flops' clock, scan and hold costs were not stated.
     - moderate
     - The scan check counts the 90 spare flops among the chained flops. Tree cells and hold on spare-flop paths are given in the run record of the layouts.
     - runs 220 and 225
   * - R84
     - The views were read back only on release 1.3's layout, and a faulty SPEF would pass wherever sign-off's parasitics explain the difference.
     - moderate
     - The release build reads the views back on release 1.4's layout. A bound on the SPEF itself is open.
     - run 225
   * - R85
     - The slice failed sign-off's electrical check on one net (308.6 fF against 300), without a pending row.
     - moderate
     - The routed repair divides every driver's limit by sign-off's slow-corner factor, because its own margin applies only once a pin breaks the plain limit. The slice's net got one buffer. The top had not taken the setting and failed the same check on a memory output in the release build (run 225); with it, the check passes there too (run 229).
     - commits fa1c6d7, cee4a72 and 5c5c6ff; runs 225 and 229
   * - R86
     - BASE_RELEASE's major and minor form read release 1.0 to 1.3's 0x01 as release 0.1.
     - minor
     - The specification says the form starts at release 1.4 and 0x01 marks every earlier release.
     - interface specification, section ID register
   * - R87
     - R56 read as closed for every endpoint class, and the scan inputs' new margin was not measured on its own.
     - minor
     - R56 names only the slice's scan inputs as derived. The margin and the input buffers changed together, which the flow document says.
     - flow document, section Hold margins
   * - R88
     - The flat checks passed over every open output, not only the spares' and the revision's.
     - minor
     - They pass over open outputs of spare cells and revision ties only.
     - commit 300f424; run 225
   * - R89
     - The ECO configuration has no target of its own, and nothing enforces that an ECO raises the metal revision.
     - minor
     - The stage fails on a patch that leaves the revision as it is (seen on a patch without it). The [frozen] table is the ECO configuration's own target.
     - commit c657566
   * - R90
     - Figures were repeated in the plan and one figure of the views was not measured.
     - minor
     - Open.
     - none
   * - R91
     - ``presetn`` alone just before a first beat. Arming and ``s_axis_tready`` lagged the configuration state by two cycles, so a first beat taken at the third or fourth ``clk`` edge after the fall started a block from a cleared state, with the old set and the running count as SBN (0x07 for 0x47). At the second edge the sequencer's SBN assertion fired.
     - serious
     - The configuration core gives the next cycle's arming, and the ingress lowers ``s_axis_tready`` on the edge that disarms. The block takes the set and load of the cycle of its first beat, which the assertion now compares. A new assertion requires an armed state at every block start. The interface's Resets table gives the window.
     - the second part of bench run ``preset_write``, which fails on the earlier RTL (run 233)
   * - R92
     - A commit that reaches the core in the cycle of a first beat. The raced block took set A, but ``seq_sbn_taken`` came from the next cycle's state and cleared set B's SBN_LOAD, so the next block ran with the count as SBN. The SBN assertion fired.
     - serious
     - The sequencer samples the load flag with the SBN and reports that sample as taken. The configuration core keeps a load committed in the first-beat cycle. The commit goes wholly to the next block.
     - the second part of bench run ``apb``, which fails on the earlier RTL (run 233)
   * - R93
     - RESYNC during a source phase that ends without ``s_axis_tlast``. The pending request survived the TLAST_LATE discard and started a second one, which dropped the next good block with no error bit.
     - moderate
     - A pending request joins a discard that starts in the same cycle.
     - the second part of bench run ``tlast``, which fails on the earlier RTL (run 233)
   * - R94
     - ``rst_n`` near a ``clk`` edge. The asynchronous core reset cleared ``s_axis_tready`` and ``m_axis_tvalid`` mid-cycle, so the packet engine could see a transfer that the inside-a-block flag did not, and the engine's next block was then discarded.
     - serious
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` have no asynchronous reset, so they change only on edges. The core and the slices enter reset at the third ``clk`` edge after ``rst_n`` falls, through a synchronizer that samples the assertion too, and the ports are cleared on that same edge, so every transfer completes at an edge at which the core and the slices are out of reset. Two assertions at the top check that at every transfer. The interface gives the edge.
     - bench run ``resets``: its second part, and its ``rst_n`` at beat 15 with transfers at both ports at edges 1 to 3 under the top's assertions ``source_transfer_out_of_reset`` and ``output_transfer_out_of_reset``; each fails on the RTL before its mend (runs 233 and 238)
   * - R95
     - The own check of the four slice contexts failed only on a negative joined slack through a port group, and never compared either side with its budget share.
     - moderate
     - The check measures the top's and the slice's side at every slice pin against the mean clock arrival at that slice's port registers, and fails when a side exceeds its share or its hold minimum. It failed on a smaller west share and on a larger ``out_data`` minimum.
     - runs 234 and 237
   * - R96
     - An APB transfer still set up after ``presetn`` rises is taken as a new one from the third ``pclk`` edge, against the cleared APB registers, so a memory write would go to word 0.
     - minor
     - The integration notes require the APB master to drop a transfer when ``presetn`` is asserted. The RTL is unchanged.
     - not tested
