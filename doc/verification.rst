Verification
============

The top level is verified by one self-checking testbench, ``sanaga_fec_tb``,
written from the interface specification (Sanaga-FEC interface) without
reference to the RTL's internals. It drives ``sanaga_fec`` only at its ports,
as the packet engine, the framer and the firmware would, and it compares every
output beat with the beats that the reference model has written for the
case, or with beats that the bench makes itself where the case has none. Each
run is picked with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Testbench
---------

The bench is built from five files in ``tb/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sanaga_fec_tb.sv``
     - the top: clocks, resets, the design as ``dut``, the port rules around
       resets, firmware sequences, expected beats and the twelve runs
   * - ``fec_tb_apb_master.sv``
     - APB4 master. One process runs every transfer, and it records the
       time at which PREADY rose
   * - ``fec_tb_source.sv``
     - AXI4-Stream source of the beats in ``source.hex``
   * - ``fec_tb_sink.sv``
     - AXI4-Stream sink: drives ``m_axis_tready`` and checks each beat
       against a queue of expected beats, with the data-stability assertion
   * - ``fec_tb_pkg.sv``
     - register map, records, the commit validity rules and error reporting

``clk`` runs at ``+period_ns`` (8.533 ns, in whole picoseconds) and ``pclk``
at 20 ns, starting at an offset of 1 to 18 ns that ``+seed=N`` picks, so the
phase between the clocks drifts differently from seed to seed. ``test_mode``,
``scan_en`` and ``scan_in`` are 0. The bench samples the ports at the clock
edge and changes its own outputs 1 ns after it. Note that a bench process
woken by an edge must not drive at that edge: Verilator lets such a write
reach flops that sample the same edge, which shifts every beat by one.

Firmware loads each operation word that a case's programs use and both table
memories through MEM_ADDR, MEM_WDATA_HI and MEM_WDATA_LO, and sets ENABLE and
PROGRAM_READY. It stages each block's set as soon as the commit before it is
done and commits it once the block before has started, so that a commit often
lands in the source phase of the block before. The source then offers the
block's beats with ``s_axis_tvalid`` high whenever a beat is available.

A run stops at a watchdog (3 ms of simulated time, 6 ms for the workload and
backpressure runs) and when no expected output beat has come for 200,000
cycles. Twenty errors end a run early.

Parallel work in the bench is started with ``fork ... join_none`` and a busy
flag. A ``fork ... join`` does not build in Verilator once a long process is
split into several C++ functions, which the sign-off build does.

Expected data
-------------

The expected beats come from the reference model's case files in
``tests/cases/`` (Sanaga-FEC reference model, sections Test vector format and
Cases). The bench checks that each file holds exactly the number of words
that ``counts.hex`` gives, that the blocks add up, that each block's set is one
that a commit takes, and that K*B matches its source beats.

The sideband is also made by the bench from the interface rules: ESI 0 to K-1
for the source symbols, repair ISIs from FIRST_ISI with the padding ISIs K to
K'-1 skipped, the ESI of ISI X as X below K and X - (K' - K) from K', tlast on
beat B-1 of each symbol, and the SBN from the block count and SBN_LOAD. The
case file must agree with this, and a re-encoded repair symbol (ISI below K)
must equal its source symbol. Every beat is then compared in tdata, tuser and
tlast. Where a run changes the SBN that the case assumes (after a reset or an
aborted block), the bench's own SBN is used.

For an early ``s_axis_tlast`` on beat n the expected output is beats 0 to n,
then zero beats up to the end of symbol floor(n/B) with that symbol's ESI and
tlast on its last beat. For a missing tlast it is the K*B source beats.

One block has no case file. The ``burst`` run commits K' = 101 (J = 562,
S = 17, H = 10, W = 113, P1 = 17) with K = 60, B = 4 and a program of one
no-operation, so that every row keeps D[r]. It fits by the interface's rule
(L * G = 128, one operation), although it is not one of the plan's listed
pairs. The bench computes Tuple and Enc of RFC 6330, sections 5.3.5.1 to
5.3.5.4, on the loaded tables and expects each repair symbol as the XOR of
the neighbour rows that hold source symbols. At W = 113 the tuple fields a
and b exceed 63, which no listed block size gives.

The same Tuple gives the bench the number of neighbours N of every repair
symbol, so it can place each block against the interface's repair envelope
(Sanaga-FEC interface, section Throughput). A block of R repair symbols of B
beats has G = ceil(B/4) groups per symbol, with g_last beats in the last.
Where no tail is packed (B mod 4 of 0 or 3) every group of a symbol takes N
read cycles, and the bench adds them up in output order to T. F is N of the
first symbol, the reads before the first repair beat can leave, and D is the
drain after the last read, the largest value of (beats from group j on - 1 -
reads after group j) over the groups j. The promise is at most 4 cycles per
repair beat for a block of at least 16 repair symbols with T <= 4*(R*B - 1)
+ F - D. When the banks read in every cycle from the block's first repair
read to its last, the repair beats take exactly T - F + D cycles from the
first to the last, so a block at the envelope measures exactly 4, and one
idle read cycle anywhere in it shows.

The ``sizes`` case holds six blocks of 16 repair symbols at K = K' = 20 for
this. Three lie exactly at the envelope, each with a first symbol shorter than
the block's mean N, two have a mean N*G of exactly 4*B, the bound that
the interface gave before the envelope, and one lies inside the envelope but
waits for neighbour lists.

.. list-table::
   :header-rows: 1

   * - B
     - first ISI
     - N of the 16 repair symbols
     - T
     - F
     - D
     - T - F + D
     - envelope
   * - 4
     - 919,377
     - 5, 31, 31, 9, 5, 31, 18, 14, 5, 26, 4, 31, 5, 4, 6, 29
     - 254
     - 5
     - 3
     - 252
     - at it
   * - 7
     - 268,786
     - 4, 31, 31, 18, 5, 4, 30, 5, 30, 4, 4, 7, 6, 4, 29, 11
     - 446
     - 4
     - 2
     - 444
     - at it
   * - 32
     - 5,659,360
     - 7, 10, 31, 17, 29, 17, 31, 31, 6, 5, 8, 15, 4, 5, 31, 9
     - 2,048
     - 7
     - 3
     - 2,044
     - at it
   * - 7
     - 142,165
     - 11, 4, 5, 6, 31, 4, 31, 5, 6, 24, 5, 31, 4, 28, 23, 6
     - 448
     - 11
     - 2
     - 439
     - inside (up to 453)
   * - 4
     - 1,587,934
     - 4, 31, 4, 23, 8, 31, 14, 24, 7, 14, 4, 25, 5, 31, 13, 18
     - 256
     - 4
     - 3
     - 255
     - outside (up to 253)
   * - 4
     - 6,818,880
     - 5, 28, 31, 31, 31, 4, 5, 31, 4, 31, 4, 6, 4, 4, 5, 26
     - 250
     - 5
     - 3
     - 248
     - inside (up to 254), waited 12 cycles for lists with the queue of four

At B = 4 a symbol is one group, read in N cycles with all four banks, and
its four beats can leave only after its last read. At B = 7 the 3-beat tail
is read one neighbour per cycle and is never packed, and at B = 32 a symbol
has eight full groups. The last block is the one of run 110. It lies outside
the envelope, and the bench requires its repair beats to take exactly its
derived 255 cycles (255 / 63 = 4.048 cycles per beat), which is the known
limit of the promise for a block at a mean N*G of 4*B whose first symbol is
short.

T - F + D holds only while each list is ready when the banks want it. The
tuple generator makes one list every 12 cycles and keeps at most 11 ahead of
the banks (seven before run 180), so a run of symbols that read in fewer than
12 cycles each can leave the banks waiting. The case generator's supply model (Sanaga-FEC
reference model, section Supply model) gives each block its span from the
first repair beat to the last and the read cycles its banks wait, and writes
both into ``spans.hex``. It gave the measured span of every block of the
``sizes`` and ``workload`` cases exactly (run 160). Since run 163 every block
of a run that keeps ``m_axis_tready`` high must take exactly the model's
span, whether it waits or not, so an idle read cycle shows below the envelope
as well as at it. This holds 29 blocks of 2 to 32 repair symbols in
eight runs and nine cases (run 200). The model gave every span exactly
until it moved the credit reservation to a group's last read, and since
then it differs from the current RTL on the two credit blocks only. A run that drops
``m_axis_tready`` even once fails this check rather than compare with a span
that does not apply. The last block above is the one that run 160 found
at B = 4: with the queue of four it waited 12 read cycles for lists and took
260 cycles, 4.127 cycles per beat. Since run 170 the ``sizes`` run holds it,
like every other block inside the envelope, to 4 cycles per beat, and the
run failed on it on the RTL of release 1.0 (run 170). With the queue of
eight and the PI walk's lookahead it takes 248 cycles and does not wait (run
180). The case also holds the worst block of the search at K' = 20 and
B = 4 (16 repair symbols from ISI 919,377, exactly 4.000), the block that
waited for a passed-over PI value until the lookahead (17 repair symbols
from ISI 5,800,469, 268 cycles, 4.000, and 270 without the lookahead), and
a block at B = 32 whose banks wait for output credits (16 repair symbols
from ISI 6,818,874). Each took exactly its modelled span on the RTL of run
180. The supply model now reserves a group's output credits at its last
read, where the RTL still reserves them at its first, so the credit block
has a modelled span of 2,039 cycles with 1 read cycle waiting, against the
2,042 cycles and 4 waits that the RTL takes (run 200, see Misses).

A case loads the programs of all its K' at once, and these must fit the
2,048 operations of the program memory. The fixed blocks of ``sizes`` take
1,637 (K' = 12, 18 and 20), while the supply search can name a block at any
K' from 10 to 49 (K' = 30 takes 1,020 operations and K' = 49 takes 1,897).
The case generator therefore places the supply blocks whose programs do not
fit beside those of ``sizes`` in further cases, ``sizes_2``, ``sizes_3``
and so on, and lists them in ``tests/cases/sizes/more.txt``. The ``sizes``
run reads that list, so it does not depend on which folders exist, and runs
each listed case in turn after its own. Before each further case it pulses
both resets for the minimum length, so that the SBN count starts again from
0 as the generator gives it, and then loads that case's programs and
tables. A listed case that cannot be read, or a missing list, fails the
run. Every block of every case is held to its modelled span, and the
envelope checks, records and figure below are taken over all the cases
together. At present ``sizes_2`` holds one block, K' = 30, B = 24 and 16
repair symbols from ISI 15,682,519, a real block inside the envelope (T =
1,554, exactly at the envelope) whose banks waited 2 read cycles for output
credits when a group reserved them at its first read.

Test plan
---------

Eight runs hold every block of their case to exactly the supply model's
span: ``workload``, ``sizes``, ``small_k``, ``burst``, ``hazard``,
``reencode``, ``back_to_back`` and ``preset_write``. The check runs after
the case's blocks, so it does not cover the blocks that some of these runs
send later with a changed set or program. The other four runs are not held.
``backpressure`` drives ``m_axis_tready`` low, against the model. ``apb``,
``resets`` and ``tlast`` send the ``short`` block one at a time between
register, reset and tlast tests, most of them paused, cut or followed by an
error, and ``tlast`` also holds ``m_axis_tready`` low. Their whole blocks
could be held too, but the check does not pick them out.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 34 10

   * - run
     - case
     - drives
     - checks
     - covers
   * - ``workload``
     - workload
     - six blocks of B = 4 to 32 back to back, each with at least 16 repair
       symbols, ``m_axis_tready`` always high
     - Every beat, source beats at one per cycle, and a repair mean of at
       most 4 cycles per beat in blocks of 16 or more repair symbols. At
       least one commit must fall wholly inside the source phase of the
       block before, which the source rate then shows unstalled. Prints
       the figures below and each block's mean N*G (below 4*B in every
       block), and gives the activity for power. Every block must take
       exactly the supply model's span, and three of the six wait for
       neighbour lists.
     - R1, R4, throughput, commit against block start
   * - ``backpressure``
     - sizes
     - ``m_axis_tready`` toggling every cycle for the first third of the
       output, then low in 40% of cycles at random, and ``s_axis_tvalid`` low
       in 20% of cycles at random
     - every beat, so none is lost or repeated, and the data-stability
       assertion
     - R1
   * - ``sizes``
     - sizes, then each case that ``sizes/more.txt`` lists (now
       ``sizes_2``)
     - B = 5, 6 and 7 with 12 repair symbols each, then the six blocks of
       16 repair symbols above: at the repair envelope at B = 4, 7 and 32,
       at a mean N*G of 4*B at B = 7 (inside) and B = 4 (outside), and the
       block at B = 4 that waits for lists, then the supply blocks (the
       worst at K' = 20 and B = 4, the PI block, the credit block at
       B = 32 and, in ``sizes_2``, the K' = 30 credit block). Both resets
       and a new load come before each further case
     - Every beat and the source rate. T, F and D of each block of 16 or
       more repair symbols from the bench's own Tuple. Every block inside
       the envelope at most 4 cycles per repair beat, whether its banks
       wait for lists or not, and the worst of them printed as a figure. At
       the envelope also exactly T - F + D cycles from the first repair
       beat to the last. For the block at a mean N*G of 4*B outside the
       envelope exactly T - F + D. Every block must take exactly the supply
       model's span. A block at the envelope with a short first symbol at
       each of B = 4, 7 and 32, the block outside it at B = 4 and at least
       one block inside the envelope must be present. Records the rate of
       each block at or outside the envelope. A block of B mod 4 of 1 or 2
       packs its tails and gets a note instead, with no envelope figure and
       no bound. These checks, the records and the figure hold over all the
       cases of the run together, and a listed case that cannot be read
       fails the run.
     - R2, R22
   * - ``small_k``
     - small_k
     - K = 1 and K = 6 with K' = 10 and B = 4 at full input rate, then K = 6
       with REPAIR_COUNT = 0 followed at once by a normal block
     - Every beat and the source rate. With REPAIR_COUNT = 0 the source
       beats pass, STATUS shows the solve (BUSY 1, PHASE 2) after the
       source phase, and the next block takes no beat before a read that
       still showed the solve.
     - R3, REPAIR_COUNT = 0
   * - ``burst``
     - burst
     - B = 32 with two forced high-degree repair symbols, then the same
       block with REPAIR_COUNT = 1, so that the first of them (ISI 839,
       N = 32) is sent alone, then the K' = 101 block on rows as loaded,
       with FIRST_ISI = K - 4 and 24 repair symbols
     - Every beat. Prints the burst figure over the two symbols and records
       the rate of the one alone, neither with a bound. The lone symbol must
       have N of 18 or more by the bench's own Tuple. The K' = 101 repair
       symbols against the bench's own Tuple and Enc, across the 41 skipped
       padding ISIs.
     - R4, tuples beyond the listed sizes
   * - ``hazard``
     - hazard
     - a program whose last operation writes a row that ISI K' reads, then
       the same block on a copy of its program at BASE 1023 with nine
       no-operations in it
     - Every beat of both. The copy spans both operation memories, and its
       no-operations alternate between DST = SRC with COEF 0 and DST /= SRC
       with COEF 0x53, so that one taken as any other code changes a row.
     - R5, operation program
   * - ``reencode``
     - reencode
     - K = 9, K' = 10, FIRST_ISI = 0
     - ESIs across the skipped padding ISI, and re-encoded symbols equal to
       the source
     - R6
   * - ``back_to_back``
     - back_to_back
     - K' = 10 and 12 alternating, two programs loaded together, each commit
       made while the block before runs, SBN_LOAD on the third commit, and a
       fifth block of K' = 10 loaded with P1 = 13 and its own program. Then
       four commits while armed between blocks, and SBN loads against later
       commits and ``presetn``.
     - Every beat and the SBN sequence 0, 1, 0, 1, 2. In the fifth block
       the PI walks of ISI 191 and 193 meet two values from P to P1-1 in a
       row, which no RFC code does, so the expansion spends a cycle without
       a row. ``s_axis_tready`` high
       while armed, and low for exactly one run of three cycles in each
       commit. A load followed by a commit without SBN_LOAD still loads, a
       second load replaces the first, and ``presetn`` clears a pending
       load (STATUS.SBN and the next block's SBN).
     - R7, commit against block start, SBN load, PI walk wait
   * - ``apb``
     - short
     - every register and every APB error of the specification
     - Reset values, read-back with the field masks, and PADDR bits 1:0
       ignored. ID field by field (PRODUCT, BASE_RELEASE, METAL_REVISION)
       and whole, also while the core is in reset. LINK_STATUS whole with
       each staging set of the commit rules, in core reset and after it,
       so that its reserved bits read 0 whatever is staged. PSLVERR and no
       effect for unmapped addresses (0x420, 0x430
       and 0x820 among them, which alias mapped ones if upper bits are
       dropped), writes to read-only registers, PSTRB other than 4'b1111,
       each commit validity rule (and the accepted sets at each limit, with
       L * G at its limit and one above for each G from 1 to 8, and the last
       ISI at 2^24 - 1 and 2^24, also across skipped padding ISIs), core
       registers while the core is in reset, memory writes while ENABLE and
       PROGRAM_READY are both 1, and memory accesses during a block. WORD
       increment and wrap, PROGRAM_READY cleared by a write, no block start
       without PROGRAM_READY or ENABLE, the running block finishing after
       ENABLE = 0, STATUS fields, and the ERROR bits with their W1C.
     - register map, R7
   * - ``preset_write``
     - short
     - ``presetn`` alone for 160 ns, asserted at each core cycle from the
       setup edge of a MEM_WDATA_LO write to after its end, rotating over the
       four memories, and then a block
     - MEM_ADDR and ENABLE cleared. Words 0 and w-1 to w+1 of all four
       memories hold their old values, the target word the old or the new
       one (only the new one if the write was answered), and none holds
       reset data. The block's output is correct.
     - R8
   * - ``resets``
     - short
     - ``rst_n`` alone at beat 15 of the 40-beat block, between blocks, in
       the solve and in the repair phase. Both resets together at beat 15
       and in the repair phase. ``presetn`` alone at beat 15 followed by
       ``rst_n``. ``presetn`` alone in the source phase, the solve and the
       repair phase. A core register access with its setup at the first,
       second and third ``pclk`` edge after ``rst_n`` rises. ``rst_n`` at
       each core cycle of a memory write and of a commit, and ``presetn``
       alone and both resets at each core cycle of a commit. ``rst_n`` in
       each core cycle from 20 cycles before the block's last repair beat to
       2 after it, each followed by the same block, offered once the core
       is in reset. Every reset is at its minimum length.
     - After ``rst_n`` at beat 15: PHASE 4 with ENABLE = 0, the other 25
       beats taken at one per cycle and dropped through their tlast, no
       output, ERROR 0, and the next block waiting for firmware and then
       taken whole with SBN 0. After ``rst_n`` between blocks, both resets,
       or ``presetn`` and then ``rst_n``: STATUS 0 and the next block taken
       whole. Output lost after ``rst_n`` and the block finishing through
       ``presetn``, with the next SBN after it. Staging registers kept by
       ``rst_n`` and cleared by ``presetn``. The access in the first cycle
       after each reset (a core access set up before the third edge ends
       with PSLVERR). Accesses waiting at ``rst_n``: either outcome where
       PREADY rose at the first or second ``pclk`` edge after the
       assertion, PSLVERR from the third edge on, and no PSLVERR for one
       answered before it. Memory contents, WORD and COMMITTED after each
       crossing, and a block on any commit that lands after ``presetn``.
       After each ``rst_n`` at the end of the repair phase: STATUS 0, the
       block held until firmware enables the encoder, then taken in the
       first armed cycle with all its beats correct, and STATUS idle after
       it. The sweep must put at least one reset before the last repair
       beat and one after it.
     - resets, R7, R8, realignment
   * - ``tlast``
     - short
     - Early tlast on beats B+1, B-1 and 0, and a missing tlast followed by
       B+3 more beats with ENABLE = 0. ``rst_n`` in the middle of a block,
       then RESYNC before the rest of that block is offered. RESYNC in a
       block's source phase, then a whole block offered while
       ``m_axis_tready`` is low and the first block's repair beats fill the
       output path.
     - Zero completion of the open symbol, ERROR.TLAST_EARLY, no repair and
       a correct next block. ERROR.TLAST_LATE, PHASE 4, and the extra beats
       taken at one per cycle and dropped with ENABLE = 0. ERROR kept by
       ``presetn`` and cleared by ``rst_n``. PHASE 4 after the RESYNC, the
       rest dropped, and the next block taken whole, so the RESYNC added
       no second discard. PHASE 1 after the RESYNC in a source phase, that
       block encoded whole, the offered block taken at one per cycle and
       dropped, and the block after it taken whole.
     - tlast checks, RESYNC, discard
   * - ``preset_write``, second part
     - short
     - ``presetn`` alone 0.5, 4.3 and 7.9 ns before a ``clk`` edge, with a first beat offered for edges 1 to 5 after the fall
     - A block started up to edge 2 runs on the old set with SBN 0x47, none starts later until the encoder is armed again
     - Block sequence, Commit, Resets
   * - ``apb``, second part
     - short
     - A commit of set B offered against a first beat from three cycles before the last edge that can meet it to three after, with and without SBN_LOAD
     - Each block runs on one whole set, and exactly the first block on set B takes the SBN load
     - Commit, Where requests meet
   * - ``tlast``, second part
     - small_k
     - RESYNC in the source phase of a block of K = 6 and B = 4 sent with four beats too many, then two good blocks
     - ERROR.TLAST_LATE, one discard up to that tlast, both good blocks encoded with the next SBNs
     - tlast checks, RESYNC, discard
   * - ``resets``, second part
     - short
     - ``rst_n`` 8.0 to 0.2 ns before the ``clk`` edge of a block's last or first beat, with the partners sampling 3.8 ns before each edge
     - Both ports hold from a partner's sample to the edge, and the flag agrees with what the packet engine saw (discard or none, ERROR 0)
     - Resets, realignment
   * - ``resets``, rst_n at beat 15
     - short
     - the packet engine keeps offering the block through the third ``clk`` edge after ``rst_n`` falls, with output beats flowing and ``m_axis_tready`` high
     - Each port completes a transfer at each of edges 1 to 3, each with the core and the slices out of reset, and the output beats there are the dropped path's next ones
     - Resets

Every run also checks these port rules throughout:

* The data-stability assertion of review finding R1 (``r1_beat_holds``).
  While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, tvalid stays
  high and tdata, tuser and tlast hold.
* No output beat arrives that is not expected.
* ``m_axis_tvalid`` and ``s_axis_tready`` are never unknown once the power-up
  reset has acted.
* From the fourth ``clk`` edge after ``rst_n`` falls until it rises, and at
  the first three edges after it rises, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low. An output beat that passes at one of the first
  three edges after the fall must be the next beat of the output path that
  the reset drops.
* At every ``clk`` edge at which an ``s_axis`` or ``m_axis`` transfer
  completes, the core reset and the slices' reset are released (the RTL
  assertions ``source_transfer_out_of_reset`` and
  ``output_transfer_out_of_reset`` at the top).
* No APB transfer is answered while ``presetn`` is low, nor at the first two
  ``pclk`` edges after it rises, and every answer has known PSLVERR and read
  data.

The port checks start once both clocks have had three edges in the power-up
reset. From a random start state the core runs until it enters reset at the
third ``clk`` edge, and a flop whose reset input was already low sees no edge
and clears only at its next clock edge, so the first edges are not judged.
For the same reason every RTL assertion of a unit behind the core or slice
reset is held off until that reset has been seen low at a ``clk`` edge, by a
flag that only simulation has.

The PREADY rule is judged by the edge at which PREADY rose, which the APB
master records from the port. The edge counts from the assertion of
``rst_n``, and an edge in the same time step as the rise counts as the edge
that raised it.

Figures
-------

Both rates are the mean interval between the first and the last beat of a
block, (last cycle - first cycle) / (beats - 1), in core cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured over
     - bound
   * - ``repair_cycles_per_beat``
     - ``workload``
     - repair beats at ``m_axis``, worst block of 16 or more repair symbols
     - 4.0
   * - ``source_cycles_per_beat``
     - ``workload``
     - source beats taken at ``s_axis``, worst block
     - 1.0
   * - ``envelope_repair_cycles_per_beat``
     - ``sizes``
     - repair beats at ``m_axis``, worst block of 16 or more repair symbols
       inside the repair envelope (B mod 4 of 0 or 3)
     - 4.0
   * - ``burst_cycles_per_beat``
     - ``burst``
     - repair beats of the forced high-degree symbols
     - none (a limit of the memory organization)

The sign-off command takes each of these as a figure with the prefix
``bench_``, and its configuration bounds the repair, source and envelope
figures. Five more rates are printed on lines that begin with ``RECORD``
instead of ``FIGURE``, because these are not figures of their own.

.. list-table::
   :header-rows: 1

   * - record
     - run
     - measured over
     - bound
   * - ``envelope_b4_repair_cycles_per_beat``
     - ``sizes``
     - repair beats of the block at the repair envelope at B = 4
     - 4.0, and exactly T - F + D cycles
   * - ``envelope_b7_repair_cycles_per_beat``
     - ``sizes``
     - the same at B = 7
     - 4.0, and exactly T - F + D cycles
   * - ``envelope_b32_repair_cycles_per_beat``
     - ``sizes``
     - the same at B = 32
     - 4.0, and exactly T - F + D cycles
   * - ``limit_b4_repair_cycles_per_beat``
     - ``sizes``
     - repair beats of the block at B = 4 at a mean N*G of 4*B, outside the
       envelope
     - exactly T - F + D cycles (4.048 cycles per beat)
   * - ``burst_single_cycles_per_beat``
     - ``burst``
     - repair beats of the block with one forced high-degree symbol
     - none

Running
-------

``scripts/run_bench.sh DIR`` builds the bench with Verilator into ``DIR``
(default ``build/bench``), with the RTL and bench files from
``designs/sanaga_fec.json``, the kit's SRAM models with ``FUNCTIONAL`` and the
clock-gate model in ``tb/cells/``, and runs every bench entry of that file
with ``+period_ns`` last. It splits long processes into functions of 1,000
statements as the sign-off build does. It prints one line per run with the
run's ``FIGURE`` and ``RECORD`` lines, and closes with ``N passed, N
failed``. ``SEED=N`` gives Verilator's random start state and seed.
``+verbose`` prints every beat taken at both streams. A second argument
names a folder with copies of ``designs/``, ``rtl/`` and ``tb/`` to build
from instead, while the runs still read ``tests/cases``.

The ECO rehearsal has a bench change of its own (``tb.patch`` in the
rehearsal's test inputs). ``scripts/run_eco_bench.sh RTL_DIR [DIR]`` copies
the bench, applies that change and runs all twelve entries on the RTL in
``RTL_DIR``. ``make bench-eco`` runs it on a copy of the RTL with the
rehearsal's RTL change, and ``make bench-eco ECO_BENCH_RTL=rtl`` on the base
RTL, where the ``apb`` run must fail.

Results
-------

The table is from ``scripts/run_bench.sh`` with SEED=1 on the RTL with the
queue of eight and the PI walk's lookahead, the cases of run 178 with the
credit block and the bench of run 170 (run 180, commit b54f411). All twelve
runs pass, in 16.7 s together. On the RTL of release 1.0 the ``sizes`` run
failed at 4.127 cycles per repair beat (run 170). The back_to_back block
with P1 = 13 was added after this table (run 185), and all twelve runs pass
with it (21.0 s). With the supply model that reserves credits at a group's
last read and the further case ``sizes_2``, the ``sizes`` run fails on the
current RTL with an envelope figure of 4.005, while the other eleven runs
pass (run 200, see Misses). With the ID register of release 1.4 and the ID
and LINK_STATUS checks of run 222 all twelve runs pass, in 20.8 s, with the
figures in the table.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
     - figures
   * - ``workload``
     - pass
     - 2.1
     - repair 2.205, source 1.000 (2.583 with the queue of four, 2.614
       before run 107)
   * - ``backpressure``
     - pass
     - 3.3
     -
   * - ``sizes``
     - pass
     - 2.8
     - envelope 4.000 (4.000 at B = 4, 7 and 32 at the envelope, limit
       block 4.048 in records; 4.127 on the RTL of release 1.0, run 170)
   * - ``small_k``
     - pass
     - 0.7
     -
   * - ``burst``
     - pass
     - 2.2
     - burst 7.667, one symbol 7.323 (record)
   * - ``hazard``
     - pass
     - 1.3
     -
   * - ``reencode``
     - pass
     - 0.9
     -
   * - ``back_to_back``
     - pass
     - 1.7
     -
   * - ``apb``
     - pass
     - 1.1
     -
   * - ``preset_write``
     - pass
     - 1.3
     -
   * - ``resets``
     - pass
     - 2.1
     -
   * - ``tlast``
     - pass
     - 1.0
     -

With the bench before run 106, the same runs passed with SEED=2 to 8 and
with Verilator's all-zeros and all-ones start states, the ``resets``,
``tlast`` and ``back_to_back`` runs also with ``+seed=2`` to ``+seed=7``
(other clock phases), and all twelve in Poppy in four states, five of them
also from three random two-state starts of the design. Run 106 repeated
with SEED=2 to 8 only the four runs whose case or code it changed
(``workload``, ``backpressure``, ``sizes`` and ``burst``). They gave the
results and figures of SEED=1, with the ``sizes`` run failing at 4.811
every time. Run 110 repeated with SEED=2 to 8 the two runs on the changed
``sizes`` case. The ``sizes`` run failed at 4.048 at B = 4 and recorded
3.955 at B = 7 every time, and ``backpressure`` passed. Run 112 repeated
the same two runs with SEED=2 to 8 and with the all-zeros and all-ones
start states. Both passed every time, and ``sizes`` recorded 4.000 at each
envelope block and 4.048 at the limit block. Run 160 repeated ``sizes``,
``workload`` and ``backpressure`` the same way on the bench and cases of that
run. All passed every time, with the workload figure 2.583 and the record
4.127 for the block that waits for lists. None of these sweeps was repeated
on the RTL of run 180. The other sweeps have not been
repeated on the new bench, and run 163 repeated none of them.

The sign-off command's gate-level check runs all twelve on the synthesized
and the routed netlist, each from three random starts and from all ones.
With the bench of run 112 on the netlists of run 111, every run passed at
both levels (run 114), and each ``sizes`` run printed the records above.

In the ``resets`` sweeps every access that was waiting at ``rst_n`` had
PREADY rise at the first or second ``pclk`` edge after the assertion (30 or
31 of 34 accesses, 9 or 10 of them without PSLVERR), so the rule for the
third edge on is met by accesses that start during the reset and is not
reached by one that was waiting.

From random starts, the RTL assertion ``no_overflow`` of a slice FIFO fired
at the first core clock edges of the power-up reset, before the slice's
reset had acted (SEED=1 and SEED=8 before commit 8e78d1a, and sign-off's
gate-level runs in run 235). The hold-off flag above prevents it.

Each new check was seen to fail on bad input, in a scratch copy of the bench
with 26 faults chosen by a plusarg: the PREADY rule with its expectation
flipped in both directions, source bubbles in every discard, the rest of a
cut block sent without its tlast, ``presetn`` left out of the double reset
and of ``presetn`` then ``rst_n``, ``rst_n`` moved from between blocks into
a block, a second RESYNC after a discard, the dropped block sent without its
tlast, the commit hold expected at two cycles and a beat offered during it,
source bubbles during each commit, the ISI and L * G rules expected with
the opposite outcome, the bench's SBN model changed in each of its three
rules, repair symbols expected with REPAIR_COUNT = 0, the solve looked for
as PHASE 3, the next block required inside the solve, ENABLED expected after
a discard, no-operations written with CODE 0, and the bench's Tuple taking b
modulo W - 1. Every one of them ended in BENCH FAIL, and the copy passed
with no fault on. The older checks were shown to fail when they were added:
each run with one bit flipped in the last expected beat of its case, and
faults at the design's ports (a flipped bit of tdata, tuser or tlast, a lost
output beat, a source beat taken unseen, a one-cycle source bubble, output
every fifth cycle, a stalled beat changed, PSLVERR stuck or flipped, read
data corrupted after ``presetn``, ``s_axis_tready`` or ``m_axis_tvalid`` high
in reset, an APB answer while ``presetn`` is low, ``rst_n`` held high, ERROR
read as 0, and a non-zero bit in a zero-fill beat). These copies were
scratch work and are not kept.

The checks of run 106 were seen to fail in the same way. The repair bound
fails on the frozen RTL itself. With a scratch ``sizes`` case whose fourth
block starts at FIRST_ISI = K' (mean N*G 12.12, 1.721 cycles per repair
beat), the bound held and the check for a block at the bound ended the run
in BENCH FAIL instead. The lone burst symbol's N of 18 or more failed with
a scratch ``burst`` case from FIRST_ISI = K' (ISI 26, N = 5). The check
for a bound block at both B of run 110 failed on two scratch ``sizes``
cases, one without the block at B = 4 and one without the block at B = 7.
Each run ended in BENCH FAIL with ``no block of 16 or more repair symbols at
B = 4 with a mean N*G of 4*B``, or B = 7, and the generator refused both
cases with the missing B named.

The envelope checks of run 112 were seen to fail on bad input. Four scratch
``sizes`` cases, each without one of the three blocks at the envelope or
without the block outside it, ended the ``sizes`` run in BENCH FAIL with
``no block of 16 or more repair symbols at the envelope with a short first
symbol at B = 4`` (or 7 or 32), or ``no block of 16 or more repair symbols
at B = 4 with a mean N*G of 4*B outside the envelope``. The generator
refused the same four cases with the same words, and these are model tests.
A scratch copy of the repair scheduler that holds the banks idle for one
read cycle once per block, in the first cycle that would read after the
block's first symbol, made every exact check fail in the ``sizes`` run (7
errors). Each block at the envelope took one cycle more than T - F + D
(253, 445 and 2,045 cycles, 4.016, 4.009 and 4.002 cycles per beat), and the
block outside it 256 cycles instead of 255. The block of run 106, inside the
envelope, went from 439 to 440 cycles and passed, and the other eleven runs
passed as well, since only the ``sizes`` run has blocks whose reads bind.

The supply checks of run 160 were seen to fail on bad input in run 161. A
scratch copy of the tuple generator that starts the fifteenth tuple of every
block one cycle late, and every later tuple with it, failed the ``sizes``
run (the waiting block took 261 cycles, not the model's 260) and the
``workload`` run (its three waiting blocks took 329, 329 and 239 cycles, not
328, 328 and 238). The other ten runs passed on the copy, because the only
other block that waits, in ``reencode``, has 14 repair symbols, and that
bench did not hold it to its span. A scratch ``sizes`` case whose
``spans.hex`` came from a model with a tuple every 11 cycles (258 cycles for the waiting block)
failed with the measured 260, and one without the waiting block failed with
``no block of 16 or more repair symbols inside the envelope at B = 4 that
waits for lists above 4 cycles per beat``. The case generator refuses a case
without that block, a ``spans.hex`` with one word changed, and the model
gives another span with an 11-cycle generator, and these are model tests.
Run 170 removed the check for a waiting block above 4, together with its
record, when it held such blocks to 4 cycles per beat. The new bound failed
on the RTL of release 1.0 itself (run 170) and passes on the RTL of run 180. A scratch ``sizes`` case with
only the three blocks of 12 repair symbols and the block outside the
envelope failed the run with ``no block of 16 or more repair symbols inside
the envelope, so the envelope rate went unmeasured`` and printed no
envelope figure (run 172).

The span check of run 163 was seen to fail on bad input as well. The
scratch scheduler of run 112, rebuilt from the same change, failed 2 runs
with the bench before run 163 (``sizes`` with the 8 errors of run 112 and the
waiting block at 261 cycles, ``workload`` with its third block at 239) and 7
runs with the new bench. ``small_k``, ``burst``, ``hazard``,
``back_to_back`` and ``preset_write``, whose blocks have fewer than 16 repair
symbols and passed before, now fail with every block one cycle over the
model (for example ``block 0: repair beats took 52 cycles, the supply model
gives 51 with 0 waiting`` in ``small_k``), and so does every block of
``sizes`` and ``workload`` but two. Three blocks absorb the idle cycle and
pass: the two ``workload`` blocks at B = 4, which wait 144 and 110 read
cycles, and the ``reencode`` block, which waits 13. It is assumed that their
banks wait for a list after the held cycle anyway, but this was not traced.
A scratch bench that also holds the ``backpressure`` run failed it with
``m_axis_tready was low for 25046 cycles, so the supply model's spans do not
apply``.

The RTL assertions that the review names were each seen to fire in run 106,
and the two that run 107 added were seen to fire the same way afterwards.
Each was given a scratch copy of the repository with one change to its RTL,
and the run named below stopped at the assertion with Verilator's
``%Error: ... Assertion failed`` and failed. ``r1_beat_holds`` was given a
change to the egress, because the bench cannot make a stalled beat change
by itself.

.. list-table::
   :header-rows: 1

   * - assertion
     - change in the scratch copy
     - run
     - fired at
   * - ``one_access_bank0`` to ``one_access_bank3``
     - the zero fill ignores a source write to bank n (its busy input
       masked for that bank only), one copy per bank
     - ``sizes``
     - 304.684, 304.692, 304.666 and 304.675 us
   * - ``reads_match_banks``
     - 3-beat tails selected in pairs as 2-beat tails are, while the bank
       mask stays that of one neighbour
     - ``sizes``
     - 413.914 us
   * - ``first_beat_latency``
     - the egress counts an announced group one cycle later, so every pop
       and first beat comes a cycle late
     - ``workload``
     - 294.273 us
   * - ``inside_block_follows_beats``
     - the ingress flag follows taken beats instead of accepted ones, so
       discarded beats leave it alone
     - ``resets``
     - 183.327 us
   * - ``r1_beat_holds``
     - the egress head loads in every cycle, also while stalled
     - ``backpressure``
     - 304.743 us, with the first data mismatch in the same cycle
   * - ``written_matches_length``
     - a list buffer's written-entry mask not cleared when its symbol ends
       (run 107's RTL)
     - ``sizes``, and nine other runs
     - 330.445 us
   * - ``open_group_reads``
     - a group's pending entries kept without those not yet loaded, as
       before the change of run 107
     - ``sizes``, and five other runs
     - 330.658 us

Misses
~~~~~~

The ``sizes`` run failed on the frozen RTL. Its block at the repair bound
averaged 4.811 cycles per repair beat, against the 4 that the interface
promises for it (run 106). Every output beat of the block was correct, and
the bench's mean N*G of 28.00 agrees with the case generator's.

The block's reads add up to the bound, 448 cycles for 112 beats. But the
repair scheduler read a symbol only once its whole neighbour list was in a
list buffer, and the tuple expansion fills the second buffer at one
neighbour per cycle while the first is read. When a symbol's reads took
fewer cycles than the next symbol's N, the banks waited for that list. The
block has five such pairs (N = 6 before 31, 4 before 31, 6 before 24, 5
before 31 and 4 before 28). Counting each symbol as the larger of its N*G
and the next symbol's N gives 543 cycles, and 4.811 cycles per beat from
the first repair beat to the last, which was the measured figure. A scratch
case at B = 4 with a block of mean N = 16 (ISIs from 1,587,934) gave 5.810
cycles per beat in the same run.

The failing run is the reason for the one RTL change after the freeze (run
107). The first group of a symbol now reads its list one entry behind the
load (Data path, section Repair reads). The block then averages 3.955 cycles
per beat, and the workload's worst block 2.583 instead of 2.614.

Run 110 added a second block at the bound, at B = 4 with 16 repair symbols
of mean N = 16 (ISIs from 1,587,934), and the ``sizes`` run failed on it at
4.048 cycles per repair beat. Every output beat was correct. The design
reads this block with no idle cycle. At B = 4 each of a symbol's N reads
takes all four banks, and its four beats are complete only after the last
read, so the output shows the first beat of every symbol exactly N cycles
after that of the symbol before. Measured from the first repair beat to the
last, the block leaves out the 4 reads of the first symbol and takes in the
3 cycles after the last read, (256 - 4 + 3) / 63 = 4.048. No schedule that
reads one neighbour per cycle can do better.

The miss was in the promise, which did not count the fill before the first
beat and the drain after the last read. The interface now promises the rate
inside the repair envelope, which counts both, and run 112 checks blocks
exactly at it at B = 4, 7 and 32, where each measures exactly 4.000 cycles
per beat and exactly T - F + D cycles. The block of run 110 stays in the
case as the known limit of the promise. It lies outside the envelope (T =
256 against at most 253), and the bench requires exactly its derived 255
cycles, 4.048 cycles per beat. The ``sizes`` run passes.

A second miss of the promise was a limit of the list supply. The envelope
holds while the neighbour lists keep up, and with the queue of four the
generator held seven lists ahead of the banks. The block of K' = 20, B = 4
and 16 repair symbols from ISI 6,818,880 lies inside the envelope (T = 250
against 254) and measured 260 / 63 = 4.127 cycles per repair beat in run
160, exactly the model's span. Since run 170 the ``sizes`` run holds every
block of 16 or more repair symbols inside the envelope to 4 cycles per beat,
whether its banks wait or not, and on the RTL of release 1.0 it failed::

    ERROR 782099.919 ns [sizes] block 8: repair beats average 4.127 cycles per beat inside the envelope, more than 4 (B = 4, 16 repair symbols from ISI 6818880, 260 cycles, 12 read cycles waiting for lists)
    FIGURE envelope_repair_cycles_per_beat 4.127
    BENCH FAIL: 1 errors

With the queue of eight and the PI walk's lookahead (run 180) the run
passes, the block takes 248 cycles, and the sign-off command's goal on
``bench_envelope_repair_cycles_per_beat`` (at most 4.0) reads 4.000. The
search of real ISIs finds no block inside the envelope above 4 (run 178).
What stays open is listed in the pending list as the project's own rows:
blocks built from constructed sequences of neighbour counts still exceed 4
(run 176), and the search covers three K', R up to 64, B up to 14 and the
project's tables only (the plan, section Repair rate).

A third miss is in the reservation of output credits. The RTL reserves a
group's credits at its first read, so a group can wait for credits that the
groups still being read would have returned in time. The real block of
K' = 30, B = 24 and 16 repair symbols from ISI 15,682,519 lies exactly at
the envelope (T = 1,554) and takes 1,534 cycles, 4.005 cycles per repair
beat, with 2 read cycles waiting for credits. The supply model now reserves
at a group's last read and gives 1,532 cycles, exactly T - F + D. Its
program does not fit beside those of ``sizes``, so it runs as ``sizes_2``,
and since run 200 the ``sizes`` run fails on the current RTL::

    ERROR 995799.919 ns [sizes] sizes block 10: repair beats took 2042 cycles, the supply model gives 2039 with 0 waiting
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: repair beats took 1534 cycles, the supply model gives 1532 with 0 waiting
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: repair beats average 4.005 cycles per beat inside the envelope, more than 4 (K' = 30, B = 24, 16 repair symbols from ISI 15682519, 1534 cycles, 0 read cycles waiting for lists)
    ERROR 1444779.919 ns [sizes] sizes_2 block 0: at the envelope, repair beats took 1534 cycles, not T - F + D = 1532
    FIGURE envelope_repair_cycles_per_beat 4.005
    BENCH FAIL: 4 errors

The first line is the K' = 20 credit block at B = 32, which stays inside 4
cycles per beat (3.996) but no longer takes its modelled span. The "0
waiting" of these lines counts the waits for lists only. On a scratch copy
of the RTL whose repair scheduler reserves at a group's last read, the run
passes with both blocks at their modelled spans (2,039 and 1,532 cycles)
and the figure at 4.000 (run 200). The miss stays listed until the RTL
changes.

Mutants
~~~~~~~

``signoff run signoff/sanaga_fec.toml --only lock,design,bench,mutants -j 4
--out build/signoff/mutants_sanaga_fec`` on commit 8e78d1a caught 26 of 30
mutants over all modules (86.7%, bar 85%) and 16 of 20 in control logic
(80%, bar 70%). Run 108 on the changed RTL of commit 2a026e6 gave the same
figures and the same eight survivors, and so did run 113 on the current RTL
with the bench of run 112, run 162 with the bench of run 160 and run 164
with the bench of run 163, which holds every case block to the supply
model's span and kills none of them. With the bench of run 170 the check
stops before drawing a mutant, because the ``sizes`` run fails with no
mutant on, so these figures are not measured on that bench. Two tests
were added for survivors of earlier runs: the K' = 101 block on rows as
loaded caught a stuck bit of tuple field b, which only W > 64 reaches, and
the no-operations in the ``hazard`` run check the operation fetch.

The RTL with the eight-entry queue and the expansion's PI lookahead passes
every run again, so the check draws its mutants once more. It renumbers
them and adds one in the lookahead's control, mutant 108, ``pi_usable``
stuck at 1 in ``in_lt || pi_usable`` of the expansion's ``emit``. That
mutant sends a row in the cycle where the walk waits on a value from P to
P1-1, and only a walk that meets two such values in a row has that cycle.
No supported K' has one (P1 - P is 0 or 1), so it survived the bench
without the block below (run 187). The fifth ``back_to_back`` block, K' =
10 loaded with P1 = 13, has two such walks (ISI 191 and 193), and the
``back_to_back`` run now kills it. Run 185 caught 26 of 30 over all
modules (86.7%) and 16 of 20 in control logic (80%).

Mutant 90 (``rtl/fec_bank_sched.sv:144``, ``u_bank_sched.sched_repair_done``
never reset) has had two verdicts on the same RTL and bench. No run of the
bench has ever caught it. Runs 181, 182, 185 and 187 and the landing checks
of commit 40eb910 called it equivalent, while the clean build of the release
commit (run 183) and runs 190 and 191 counted it a survivor, which takes
control logic to 15 of 20 (75%). The verdict comes from one
property-directed proof that the sign-off command gives a fixed limit of
processor time, 23 s on this design. In every run that called the mutant
equivalent the proof ended with ``Property proved`` after 11.8 to 17.2 s.
Run 183 shared the machine with the release check (run 182), and run 190 ran
at a load average of about 15 on its 15 processors, as did run 191. In each,
every attempt was stopped at the limit, 23 s after it started, with an empty
log. The command's second proof, which has not decided any mutant at the
top, was stopped as well. The varying verdict is therefore a fault of the
sign-off command. It stood in the pending list as a tool row until release
1.3, whose release build and release runs proved the mutant (runs 216,
217); on a loaded machine the check can call it a survivor again. With the
ID register of release 1.4 it survived in both mutants runs of run 222,
each with an empty proof log, so control logic read 15 of 20 (75%).

The mutant is equivalent, as the proof says. The flag is loaded every
cycle with ``repair_symbol_done && repair_left == 1``, and ``repair_left``
is 0 while the core is in reset, so a stale 1 lasts only to the first clock
edge after the assertion. A reset of the minimum length keeps the core in
reset for at least eight ``clk`` edges, so there are such edges. The sequencer reads the
flag only in its repair phase, and after any reset it starts in the idle
phase and needs an APB enable, a source phase and a solve before it gets
there. The ``resets`` run now sweeps ``rst_n`` across the end of the repair
phase, including the cycle in which the flag is set and the cycle in which
it is high, and starts the next block in the first cycle that the encoder
is armed. On a scratch copy of the RTL without the flag's reset the sweep
catches the flag at 1 inside a reset, and the run still passes with the
seeds 1 to 3 and from the all-ones start. The same sweep fails on a
sequencer whose phase register loses its reset (run 192).

The eight survivors of run 185 are the ones of the earlier runs, numbered
as in run 185, and no run that can reach them was found. Runs 239 and 242
left the same eight, with the four in control logic numbered 93, 101, 103
and 108:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - 8
     - ``u_slice3.bank_en_c1`` never reset
     - Its input is the scheduler's bank enable, which is 0 in reset, and
       the clock runs through every reset of minimum length. The stale value
       lasts until the first edge and at most enables one read whose data
       the reset pipeline drops.
   * - 16
     - busy of the b reducer stuck at 1
     - The reducer then gives a done every 16 cycles after its real one.
       The four reducers of a tuple are loaded back to back, so b1's done,
       which pushes the tuple, always comes first, and the next tuple's b
       is written again before its own push.
   * - 25
     - the core reset chain left out of the APB request reset
     - The request is then dropped one or two ``pclk`` cycles later, as
       soon as the slave sees the core in reset, and the core is in reset
       for at least eight ``pclk`` cycles, so it never sees the difference.
   * - 26
     - first stage of the acknowledge synchronizer never reset
     - ``pclk`` runs during ``presetn``, and the core drops the acknowledge
       within the 160 ns, so the stage holds 0 at the release either way.
   * - 92
     - the scheduler's no-operation test stuck
     - The operation fetch never passes a no-operation to the scheduler
       (coverage shows the scheduler's no-operation branch unreached with
       nine of them in a program), so the mutated line sees none.
   * - 100
     - solve write-back delay line never reset
     - The line shifts in zeros every cycle, and its 7 stages (11 at 4 GF
       lanes) empty within the 18 core cycles of a minimum reset.
   * - 102
     - enable of the derived-constant clock gate stuck at 1
     - The derived constants are then recomputed every cycle from the same
       block parameters, which change only at a block start.
   * - 107
     - egress ``ready_valid`` never reset
     - It follows ``announce_valid``, which is reset, one cycle later, so it
       is 0 from the first edge in reset.

The slice's own mutants check (run 113) caught 29 of 30 mutants over all
its modules (96.7%) and 19 of 20 in control logic (95%), the figures of runs
028 and 104. Its two survivors are the scale step of a slice's command
register stuck at 0 (mutant 23), which is always 0 at 8 GF lanes, where a
scale takes one step, and ``scale_c1`` never reset (mutant 108), whose input
is 0 in reset, so the stale value lasts only to the first clock edge, as
for mutant 8 above.

Coverage
~~~~~~~~

Coverage has been a bar since the RTL freeze: the sign-off command's
coverage check needs 90% of lines and 90% of branches, and CI runs it with
the function checks on every landing. The top's whole sign-off run 035 gave
99.6% of lines (1,370 of 1,375) and 99.0% of branches (595 of 601), and the
slice's run 032 gave 100% of lines and 92.6% of branches, on the RTL of
commit 8e78d1a. On the current RTL with the bench of run 112, run 113 gave
99.6% of lines (1,379 of 1,384) and 98.9% of branches (603 of 610) at the
top, the figures of run 108, and 100% of lines (143 of 143) and 92.6% of
branches (25 of 27) in the slice, whose two unreached points are the
``fec_gf_scale.sv`` arms below. Run 162, with the bench and cases of run
160, and run 164, with the bench of run 163, gave the top the same figures.
With the bench of run 170 on the RTL of release 1.0 the check stopped at
the failing ``sizes`` run. On the RTL of run 180 with the P1 = 13 block
(run 185) it gives 99.64% of lines and 98.87% of branches; the walk's
fallback cycle, which only that block reaches, is among the points reached.
Before it, run 180 listed the fallback's two arms (``fec_tuple_expand.sv``
lines 102 and 127) as not reached. The points not reached at the top in run
185 are the seven of run 164. Runs 239 and 242, with the core's reset entering on a
``clk`` edge, give 99.66% of lines (1,456 of 1,461) and 98.61% of branches
(638 of 647). They miss the same points, at the lines below, and two more
test-mode arms, since the synchronizer has a second form and the slices'
reset has its own bypass at the top:

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``fec_bank_sched_repair.sv:134``, the else arm of ``loaded``
     - a tail group before its list is complete, which B of at least 4
       never gives, since the first group of a symbol is always full
   * - ``fec_bank_sched_solve.sv:161``, the no-operation branch
     - the operation fetch drops every no-operation before the scheduler
   * - ``fec_bank_sched_zero.sv:58``, no zero rows below the source
     - needs S + H = 0, which commits but has no case
   * - ``fec_gf_scale.sv:33`` and ``:50``, the else arms
     - one scale step at 8 GF lanes, so the condition is always true
   * - ``fec_reset_sync.sv:29`` and ``:42``, and ``sanaga_fec.sv:213``, test
       mode
     - the bench holds ``test_mode`` at 0
   * - ``fec_sequencer.sv:84``, abort in the cycle of a block start
     - not reached by the early tlast on beat 0 of the ``tlast`` run, so the
       ingress reports that abort after the start; the bench has no other
       way to make both come together

Not checked
-----------

* The hold rule of R1 (``r1_beat_holds``) is off while ``rst_n`` is low, and
  no run stalls the output at the three edges after ``rst_n`` falls at which
  a beat can still pass.
* The top's transfer assertions judge the entry into reset. The release is
  judged by the bench's rule for the first three edges after ``rst_n`` rises,
  by the ingress assertion ``no_start_in_discard`` and by the discard checks.
* An ``rst_n`` pulse shorter than one ``clk`` period can be missed by the core
  while the APB side sees it. That is below the interface's minimum length,
  and no run drives one.
* Internal timing, which the ports cannot show: the read latency of review
  finding R13, the one access per bank and cycle of R2, and the bound of at
  most N*G read cycles for one repair symbol are left to the RTL's
  assertions and the repair rate of whole blocks. The assertions for R2 and
  R13 were seen to fire on bad RTL in run 106. No assertion checks the N*G
  cycles of one symbol.
* The outcomes that need an APB access to reach the core in one exact cycle:
  an ERROR write against a new error in the same cycle and a memory access in
  the cycle of a block's first beat. The bench cannot place a crossing on a
  given core cycle from the ports. The three-cycle hold itself is seen at
  ``s_axis_tready``. The ``apb`` run's second part reaches the cycle of a first
  beat by sweeping the first beat's offer over the cycles around the commit.
* ``test_mode`` = 1, scan shift and the 400 ns reset length of shift mode.
  The scan shift simulation covers that mode.
* Values that the specification leaves open: the read value of COMMIT (only
  the absence of PSLVERR is checked), MEM_RDATA_HI after a table memory read,
  STATUS.BUSY during a discard, the exact edge at which
  LINK_STATUS.CORE_IN_RESET falls (only 1 in reset and 0 later), an SBN_LOAD
  pending across ``rst_n``, the last-ISI rule for REPAIR_COUNT = 0, and WORD
  after a memory write that was carried out but answered with PSLVERR
  (either value is taken).
* STATUS.PHASE while a block's solve or repair runs beside a discard, which
  the interface specification gives as the block's phase, is not checked.
* The supply model's span is required of the 29 case blocks of the eight
  runs that keep ``m_axis_tready`` high, not of the later blocks of those
  runs nor of the whole blocks in ``apb``, ``resets`` and ``tlast``. The
  model was checked against the RTL on the 25 blocks of that time and the bad inputs of
  runs 161 and 163, and the search relies on it for the windows that were
  not run.
* One idle read cycle in a block that waits for lists can be absorbed by
  the wait and then passes. The scratch scheduler of run 163 went unseen in
  the two ``workload`` blocks at B = 4 and in the ``reencode`` block, and was
  caught in the other 22 blocks.
* The repair envelope is run with one block of 16 repair symbols at each of
  B = 4, 7 and 32. At B mod 4 of 1 or 2 short tails share read cycles, and
  the bench does not model that packing, so no block at those B is run at
  the envelope. The ``workload`` run holds every block of 16 or more repair
  symbols to 4 cycles per beat, and all lie well inside the envelope. Inside
  the envelope a block is held to the supply model's span, not to T - F +
  D, so its exact span is only as good as the model (run 163).
* The lone high-degree symbol of the ``burst`` run is at B = 32 only, and
  its rate has no bound.
* The solve time. No bound is stated, so a design that takes longer for a
  no-operation passes.
* A set with S + H = 0, which commits but has no case, so the zero fill
  without low rows is not run.

These choices were made where the specification is open to more than one
reading:

* A block ended by a tlast error is taken to use an SBN, because it is a
  block from its first accepted beat, so the next block has the next SBN.
* A commit that is in flight when ``presetn`` is asserted may land after the
  reset with the held set, so after such a reset the bench accepts COMMITTED
  as 0 or 1 and, when it is 1, runs a block on that set and checks its
  output.
* A pending SBN load takes the SBN_START of the last commit, because every
  commit copies the whole staging set, SBN_START included. A commit without
  SBN_LOAD therefore keeps the load pending but changes its value.
* Where PREADY rose before ``rst_n`` was asserted and the transfer ends at a
  later edge, either outcome is taken, as for the first two edges.
