Sanaga-FEC plan
===============

Sanaga-FEC is the RaptorQ encoder (RFC 6330) of the satellite gateway
baseband chip, in IHP SG13G2 at 117.19 MHz (8.533 ns). The packet engine
delivers source blocks on a 256-bit AXI4-Stream input at the west edge. The
encoder forwards every source beat to the framer at the east edge as it arrives,
keeps a copy in symbol memory, solves the precode in place and then sends as many
repair symbols as firmware asks for. Firmware configures the block over APB4.

The design is split by bytes. Four identical hardened partitions
(``fec_slice``, instances ``u_slice0`` to ``u_slice3``) each own 8 bytes of
every 32-byte beat (slice k carries bits 64k+63 to 64k) in four 512x64 banks,
together with the XOR and GF(256) datapath that works on them. The top
(``sanaga_fec``) holds the control units, which handle symbol data only on its
way in and out, and four more SRAMs for the operation program and the random
tables.

What is seen at the ports and registers is specified in the interface
specification (Sanaga-FEC interface). This plan gives the internal
organization, the sizes and margins, the floorplan and the clocking.

Block operation
---------------

One block is in the encoder at a time. A block goes through three phases.

#. Source. Beats are accepted at one per cycle, sent to the egress in order
   with ESI 0 to K-1, and written to the symbol memory as rows S+H to S+H+K-1
   of the precode vector D (RFC 6330, section 5.3.3.4.2). The zero rows of D
   (the S+H rows at the start and the K'-K padding rows) are written in the
   banks that the source writes leave free.
#. Solve. Once every zero row has been written, the sequencer runs the
   operation program that firmware loaded for this K'. An operation is
   ``dst ^= src``, ``dst ^= c * src`` or ``dst = c * dst`` with c in GF(256).
   The program pivots by adding rows and never swaps them, so row r holds the
   intermediate symbol C[r] when it ends.
#. Repair. The tuple generator computes (d, a, b, d1, a1, b1) for each ISI
   (RFC 6330, section 5.3.5.4) and expands the neighbor list, working ahead
   from the start of the block. Once the last solve write has landed, the
   bank scheduler reads the neighbors into the slices' accumulators, and each
   finished group of beats goes to the egress with the block's SBN and the
   symbol's ESI.

The solve depends only on K', so the program is computed off-chip and loaded
over APB. The block's parameters are kept in a staging set that one commit
write moves to the core, so a block never sees half of a change. The block
sequence, the commit and the error rules are in the interface specification,
sections Block sequence and Commit.

Worked example
~~~~~~~~~~~~~~

Take K = 10 source symbols of T = 128 bytes and 16 repair symbols. Table 2
of the standard (RFC 6330, section 5.6) gives K' = 10, J(K') = 254, S = 7, H = 10 and W = 17, so
L = K' + S + H = 27, P = L - W = 10 and P1 = 11. With B = T/32 = 4 beats per
symbol, G = ceil(B/4) = 1 row per bank per symbol.

============  ===============================================================
rows          content of D
============  ===============================================================
0 to 6        LDPC rows (S = 7), zero
7 to 16       HDPC rows (H = 10), zero
17 to 26      source symbols 0 to 9 (no padding, since K = K')
============  ===============================================================

The block then runs as follows.

======  =====================================================  ==============
phase   work                                                   cycles
======  =====================================================  ==============
source  40 source beats at one per cycle                       40
source  17 zero rows of 4 beats are 68 bank writes, which fit  (hidden)
        into the 120 bank slots (40 cycles x 3 free banks)
        that the source writes leave
solve   the K' = 10 program of 280 operations, 275 of them     about 2,500
        scaled                                                 (model
                                                               estimate)
repair  16 symbols of 4 beats. The tuple generator needs 12    about 192
        cycles per symbol and the banks about 6.5 (mean N at
        W = 17), so the tuple generator sets the pace
======  =====================================================  ==============

The repair phase of this block averages about 3 cycles per beat, against the
4 that the requirements allow. The rate is counted from the first repair beat
to the last, so the solve, which takes ten times as long as the rest of this
block, is not part of it. A smaller block shows why the zero fill may
run past the source phase. With K = 6 and the same K' = 10, the 21 zero rows
are 84 bank writes, but the 24 source cycles leave only 72 free bank slots.
The last 12 writes use all four banks for 3 cycles after the last source beat.

Symbol memory
-------------

T is a multiple of 32 bytes from 128 to 1,024, so a symbol has B = T/32 beats
(4 to 32) and takes G = ceil(B/4) rows in each bank. Row i of D is symbol i.
Beat j of symbol i lies in bank (i + j) mod 4 at row i*G + floor(j/4). Four
consecutive beats of one symbol therefore lie in four different banks at one
row and are read in one cycle. They form a group. A symbol has floor(B/4)
full groups and, when t = B mod 4 is not zero, a tail group of t beats in
banks i to i+t-1 (mod 4).

As an example, take B = 6 (G = 2) and symbols 5 and 7. Each has a full group
and a tail of 2 beats.

======  ============  ============  ============  ============
row     bank 0        bank 1        bank 2        bank 3
======  ============  ============  ============  ============
10      sym 5 beat 3  sym 5 beat 0  sym 5 beat 1  sym 5 beat 2
11                    sym 5 beat 4  sym 5 beat 5
14      sym 7 beat 1  sym 7 beat 2  sym 7 beat 3  sym 7 beat 0
15      sym 7 beat 5                              sym 7 beat 4
======  ============  ============  ============  ============

The two tails use banks 1, 2 and banks 3, 0, so the scheduler can read both
in one cycle. Symbol 6 would have its tail in banks 2 and 3, which collides
with both. Tails of 1 beat pack when their symbols differ mod 4, tails of 2
when they differ by exactly 2, and tails of 3 are never packed.

Supported block sizes
~~~~~~~~~~~~~~~~~~~~~

A block fits when L*G <= 512 and its program has at most 2,048 operations.
The symbol memory alone would allow the largest K' below for each range of B
(K' from Table 2 of RFC 6330, section 5.6).

=========  ==  ======  ==========================  ============
B          G   L max   K' max by symbol memory     L at that K'
=========  ==  ======  ==========================  ============
4          1   512     453                         500
5 to 8     2   256     217                         256
9 to 12    3   170     140                         169
13 to 16   4   128     101                         128
17 to 20   5   102     75                          102
21 to 24   6   85      62                          85
25 to 28   7   73      49                          72
29 to 32   8   64      42                          63
=========  ==  ======  ==========================  ============

The program memory binds much earlier. The program grows roughly with the
square of L, and with the project's random tables the
program for K' = 49 has 1,897 operations and the one for K' = 55 already
2,231 (model document, section Program lengths). The supported pairs are
therefore these.

====================================  ===========
K'                                    B
====================================  ===========
10, 12, 18, 20, 26, 30, 32, 36, 42    4 to 32
46, 48, 49                            4 to 28
====================================  ===========

The list holds for the project's tables, which the tests load. Firmware that
loads the standard's tables must generate its programs with them and check
each length against 2,048, because the lengths move by some tens of
operations from one set of tables to another. The largest block is then
L = 72 rows, so the symbol memory is nearly full only from B = 25 up, and at
B = 4 a block uses 72 of the 512 rows of a bank.

Units
-----

==================  =========  ==============================================
unit                level      duty
==================  =========  ==============================================
``fec_ingress``     top        AXI4-Stream slave with its registers at the
                               west pins, splits each beat into four 64-bit
                               shares, counts beats and symbols, checks
                               ``s_axis_tlast``
``fec_sequencer``   top        block phases, fetch of the solve program from
                               the two operation memories, row hazard
                               interlock
``fec_tuple_gen``   top        tuples from the two table memories, the degree
                               table, neighbor expansion, a short queue ahead
                               of the scheduler
``fec_bank_sched``  top        per-bank commands for all sixteen banks from
                               source writes, zero fill, solve operations and
                               neighbor lists, packing of reads, egress
                               credits
``fec_egress``      top        east strip, pops the slices by credit into a
                               four-entry FIFO whose head drives the pins,
                               adds ``m_axis_tuser`` and ``m_axis_tlast``
``fec_apb_regs``    top        APB4 slave in the ``apb_clk`` domain,
                               staging set, status, indirect memory load
``fec_slice``       partition  four banks, lane rotation, XOR accumulator,
                               GF(256) scale lanes, 16-beat output FIFO
wrappers            both       ``fec_sram_512x64``, ``fec_sram_512x32``,
                               ``fec_clock_gate``, ``fec_sync``,
                               ``fec_reset_sync``
==================  =========  ==============================================

The signals among the top's units are given in the unit interfaces document
(Unit interfaces). The slice parameter ``GF_LANES`` (8 planned, 4 to 8
accepted) is fixed by its default after the first synthesis, because the top
instantiates the slices without overrides. With 8 lanes a slice scales the 8
bytes of one beat per cycle, with 4 it takes two cycles.

Slice commands
--------------

All four slices receive the same command in the same cycle from the
scheduler's registers, and each registers it at its west edge. A command
names up to four bank accesses and what the slice does with the read data.
A slice has one accumulator group of four 64-bit beat positions, a hold group
of the same size for scaled operations, and the GF(256) scale lanes between
them. Every signal below is in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``sched_bank_en``
     - in
     - 4
     - bank k is accessed
   * - ``sched_we``
     - in
     - 1
     - the accessed banks write, otherwise they read
   * - ``sched_addr``
     - in
     - 36
     - row of bank k in bits 9k+8 to 9k
   * - ``sched_lane``
     - in
     - 8
     - beat position of bank k in bits 2k+1 to 2k. A read adds the bank's
       data into that position, a write from the accumulator takes that
       position.
   * - ``sched_wr_src``
     - in
     - 4
     - bank k writes the source share, otherwise zero
   * - ``sched_wr_acc``
     - in
     - 1
     - every written bank takes its position of the accumulator
   * - ``sched_rd_hold``
     - in
     - 1
     - the read goes into the hold group instead of the accumulator
   * - ``sched_clear``
     - in
     - 1
     - the accumulator is cleared before this command's data is added
   * - ``sched_src_beat``
     - in
     - 1
     - the source share is added into position 0
   * - ``sched_push``
     - in
     - 3
     - 0 to 4 beats pushed from the accumulator into the output FIFO, from
       position 0 upward, after this command's data is added
   * - ``sched_scale``
     - in
     - 1
     - c times one held beat is added into the same position of the
       accumulator
   * - ``sched_scale_beat``
     - in
     - 2
     - the held beat to scale
   * - ``sched_scale_step``
     - in
     - 1
     - which half of the beat, with 4 GF lanes (0 with 8)
   * - ``sched_coef``
     - in
     - 8
     - the coefficient c
   * - ``src_data``
     - in
     - 64
     - the share of the source beat (bits 64k+63 to 64k for slice k)
   * - ``out_pop``
     - in
     - 1
     - pops the head of the output FIFO
   * - ``out_data``
     - out
     - 64
     - the popped beat share, from a register at the east edge

Where several banks of one read name the same position, their data are XORed
into it. That is how two packed tails of one repair symbol are added in one
cycle. The commands for each kind of work are these.

================  ==========================================================
work              commands
================  ==========================================================
source beat       a write of the share to one bank (``sched_wr_src``), where
                  the other banks may take zero-fill writes, with
                  ``sched_src_beat``, ``sched_clear`` and ``sched_push`` = 1
repair group      one read per neighbor (or packed tails), ``sched_clear``
                  on the first and ``sched_push`` = group size on the last
``dst ^= src``    read SRC with ``sched_clear``, read DST, write DST with
                  ``sched_wr_acc``
``dst ^= c*src``  read SRC with ``sched_rd_hold``, then one scale step per
                  beat (two with 4 GF lanes) with ``sched_clear`` on the
                  first and the read of DST on any of them, then write DST
``dst = c*dst``   read DST with ``sched_rd_hold``, the scale steps with
                  ``sched_clear`` on the first, then write DST
================  ==========================================================

Cycle numbers count from the command's cycle 0, in which the scheduler's
registers drive it. The scheduler keeps these rules.

* A read sees every write of an earlier command.
* Read data is in the read registers in cycle 3, and the accumulator or the
  hold group holds the new value in cycle 4. A scale step uses the hold group
  as it stands in its own cycle 3, so it follows its ``sched_rd_hold`` read
  by at least 1 cycle.
* A write from the accumulator takes the accumulator as it stands in its own
  cycle 1, so it is issued at least 3 cycles after the last command that
  changes it, and its cycle 1 comes no later than cycle 3 of the next one.
* Pushed beats, source shares among them, are in the output FIFO in cycle 5,
  so the FIFO holds beats in issue order. A push is issued only with as many
  free credits as it has beats.
* ``out_pop`` returns the head on ``out_data`` two cycles after it is driven.
  The egress may pop a beat from cycle 4 of the command that pushed it.

An XOR operation on one group thus takes three bank cycles, and a scaled one
four at 8 GF lanes (eight at 4), since the scale steps take one cycle per beat
or two. The scheduler takes the number of steps from the same value of
``GF_LANES`` as the slices. The datapath document describes how the slice
builds these functions and the control document how the scheduler orders and
packs the commands.

Pipelines
---------

Repair read path
~~~~~~~~~~~~~~~~

A repair group takes seven cycles from the command that carries its last read
to its first beat in the egress register.

=====  ====================  ===========================================
cycle  where                 register that holds the data in this cycle
=====  ====================  ===========================================
0      top, scheduler        command registers drive ``sched_*``
1      slice, west edge      command input registers
2      slice, bank           address and controls captured by the SRAM
3      slice channel         read registers at the SRAM pins
4      slice                 lane rotation and XOR into the accumulator
5      slice                 group moved into the output FIFO
6      slice, east edge      output register drives ``out_data``
7      top, east strip       egress register drives ``m_axis_tdata``
=====  ====================  ===========================================

The other beats of the group follow one per cycle, so the fourth is in the
egress register in cycle 10. The SRAM's read data arrives 6.4 to 6.7 ns after
the clock at the slow corner, which leaves about 1.1 ns after the 5% derate,
the 0.26 ns uncertainty and setup. That is why the read register sits at the
SRAM pins with no logic in front of it, and why the lane rotation waits for
the next cycle.

The scheduler is built for at most eight cycles from issue to the egress
register, and the path above uses seven. The eighth is held in reserve. If
the routed top cannot carry ``sched_*`` to the far slices in one cycle, one
register stage can be added there without changing the credit count or the
depth of the egress FIFO. The reserve does not cover ``out_data``: a stage
between the slices and the egress makes a pop take four cycles, and the
four-entry egress FIFO then passes only four beats in five cycles.

Credit loop and source rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat, source or repair, passes through a slice output FIFO of 16 beats
(four 64-bit columns). The top counts free entries. A credit is taken when the
ingress accepts a source beat or the scheduler issues a group, and it is
returned when the egress pops the beat. Source beats go round this loop.

=====  ====================================================================
cycle  event
=====  ====================================================================
0      beat accepted at the west pins
1      ingress input register, credit taken
2      share registered beside the scheduler, drives ``src_data`` with its
       write command (read path cycle 0)
6      egress pops it (read path cycle 4) and returns the credit
7      share in the output FIFO (read path cycle 5), free count updated
8      ``s_axis_tready`` register high again on that credit
=====  ====================================================================

A credit comes back 8 cycles after its beat was accepted, so one beat per
cycle keeps about 8 beats in the loop, half the FIFO. Because
``s_axis_tready`` comes from a register, the ingress keeps it high only while
at least 3 credits are free, which covers the beats that may already be on
their way. At one beat per cycle about 10 credits are free when the ingress
decides, so the reserve stage, which would add a cycle to the loop, still
leaves margin. While ``m_axis_tready`` stays high, source beats pass at one
per cycle.

The egress FIFO holds four beats because a pop takes three cycles to return
data. Three beats are in flight and the head drives the pins. The framer's
``m_axis_tready`` drives the head's load enable directly, so the encoder
advances on the edge of the transfer. That input fans out to about 290
flops in the strip within 2.72 ns (see `Timing budgets`_), so its pin sits at
the middle of the east edge.

Sizes and margins
-----------------

The figures in this section are worked out from the parameters of the design
and the standard, but for the cell counts at its end, which are measured.
The workload and burst runs of the testbench measure the rates, and the
placed slice the area.

Repair rate
~~~~~~~~~~~

The requirement is a mean of at most 4 cycles per repair beat over a block
(7.5 Gb/s). A repair symbol with N neighbors needs N bank reads for every one
of its beats. A slice reads its four banks once per cycle, so 4 cycles per beat
holds while the mean N over the block's repair symbols is 16 or less. Tail
groups fall short of that where they cannot be packed, and in the worst case a
symbol takes N*G read cycles for its B beats.

N is d LT neighbors plus d1 = 2 or 3 PI neighbors. From the degree table of
RFC 6330, section 5.3.5.2, the mean d is 4.82 and d1 is 3 with probability
0.34, so the mean N is 7.15 for large W. At small K' the degree is clipped to
W-2 (15 at K' = 10), which gives 6.5.

The tuple generator works on two single-port table memories. A tuple needs
six Rand values and each reads V0 to V3 once (RFC 6330, section 5.3.5.4), so
24 reads, 12 on each memory, and 12 cycles per tuple. Tuples and neighbor
lists are computed ahead into a short queue. The generator starts with the
block, so the queue is full when the repair phase begins.

The table compares the read cycles per symbol, with no tail packed, against
the 4B cycles that a symbol may take.

======  ==  =====================  ============  ==============
B       G   read cycles at N 7.15  tuple cycles  allowed (4B)
======  ==  =====================  ============  ==============
4       1   7.2                    12            16
5       2   14.3                   12            20
6       2   14.3                   12            24
7       2   14.3                   12            28
8       2   14.3                   12            32
16      4   28.6                   12            64
32      8   57.2                   12            128
======  ==  =====================  ============  ==============

At B = 4 the tuple generator binds with 25% margin (12 of 16 cycles). At B = 5
the banks bind at 72% even if no tail is packed, and packing of the 1-beat
tails brings it down. At B = 6 the tails of 2 pack only in pairs that differ
by 2, which gives about 14 of 24 cycles.

The mean hides bursts. One symbol of N = 32 at B = 32 needs 32 reads for each
of its 8 groups, 256 cycles for 32 beats, which is 8 cycles per beat while it
lasts. Counted from its first beat to its last, as the workload figure counts,
it takes 224 + 3 = 227 cycles for 32 beats (7.1 cycles per beat). No schedule
can do better with four single-port banks per slice, and about 6% of symbols
have N of 18 or more. The rate is therefore promised over a block of at least
16 repair symbols (the interface specification, section Throughput). The
workload run measures it and the burst run records the short-burst figure,
which is a limit of the memory organization.

The envelope
^^^^^^^^^^^^

The interface measures a block's rate from its first repair beat to its last.
The scheduler reads the groups of one symbol after another, group 0 first,
and pushes a group's beats when its last neighbour has been read. Its first
group reads the list while the list is still loading, one entry behind, so a
symbol's reads follow the previous symbol's without a gap. While the banks
are never idle, the block's first read is in cycle r and its last in cycle
r + T - 1, where T is the block's total read cycles. The first beat then
leaves P cycles after the first group's last read, in cycle r + F - 1 + P,
with F the first symbol's N. The last group's g beats leave one per cycle
after its last read, the last in cycle r + T - 1 + P + (g - 1). The measure
is therefore

  S = T - F + D,  with D = g - 1,

cycles for R*B - 1 beats, whatever the pipeline delay P. The rate is at most 4
when S <= 4*(R*B - 1), which gives the envelope T <= 4*(R*B - 1) + F - D.

The drain D follows from B alone, and every supported B falls into one of
four rows. The first group of every symbol has four beats, since B is at
least 4.

=======  ==========================  =======  ==================
B mod 4  beats of the last group, g  drain D  B
=======  ==========================  =======  ==================
0        4                           3        4, 8, ..., 32
1        1                           0        5, 9, ..., 29
2        2                           1        6, 10, ..., 30
3        3                           2        7, 11, ..., 31
=======  ==========================  =======  ==================

The envelope differs from 4*R*B by the fixed cycles 4 + D - F and no more.
At B = 4 and R = 16, with a first symbol of N = 4, it is T <= 249 + 4 = 253
read cycles, a mean N of 15.8. A block of those 16 symbols reading 253 cycles
measures S = 253 - 4 + 3 = 252 cycles for 63 beats, exactly 4. The block of
the testbench with T = 256 (a mean N of 16) and the same first symbol lies
outside the envelope and measures 255/63 = 4.048 cycles per beat. One idle
read cycle would make it 256/63.

T counts N*G for each symbol where no tail is packed (B mod 4 of 0 or 3). At
B mod 4 of 1 or 2 the tail group reads the packed count, which is at most N
and at least the largest number of the symbol's neighbours in one row class,
so N*G bounds T from above there.

Two cases enlarge the measure beyond S. A closing group of four beats with only
three neighbours reads for three cycles and drains four beats, so D grows by
one for each such group at the end of the block. And the banks idle when the
next list is late, which the next section takes up.

List supply
^^^^^^^^^^^

A list passes three stages before the banks read it. The tuple generator
starts a tuple every 12 cycles while its pipeline and its queue hold fewer
than eight tuples, and a tuple is queued 23 cycles after its start. The
expansion takes one tuple at a time and writes its list into one of two list
buffers, one entry per cycle. The banks read a list in N*G cycles, fewer
where tails are packed, and start on a list one entry behind its writes. At
the start of the repair phase the banks hold L = 11 lists: two in the
buffers, one in the expansion and eight in the queue.

The expansion writes as fast as the banks read at G = 1, so at B = 4 it can
never get ahead of them once they have caught up with it. Any cycle in which
it writes nothing then costs a read cycle. The only such cycles were the PI
values from P to P1-1, which the walk passes over (RFC 6330, section
5.3.5.3). The walk now steps over such a value in the cycle that sends the
row before it, and a first b1 in that range is stepped on while the LT rows
are sent. For every supported K', P1 - P is 0 or 1, so the expansion takes
exactly N cycles for a list of N, and at B = 5 and above it gains on the
banks with every group after the first.

The generator is the slower stage. Lists are made at one per 12 cycles,
while a symbol of N = 3 (d = 1 and d1 = 2, the shortest list) reads in 3*G
cycles, or fewer where its tail is packed. The table gives the fewest read
cycles of a symbol at each B up to 15. It is less than 12 for B from 4 to 14.

=====  ==  ============  ===========
B      G   fewest reads  allowed, 4B
=====  ==  ============  ===========
4      1   3             16
5      2   4             20
6      2   5             24
7      2   6             28
8      2   6             32
9      3   7             36
10     3   8             40
11     3   9             44
12     3   9             48
13     4   10            52
14     4   11            56
15     4   12            60
=====  ==  ============  ===========

A tail of one beat reads one neighbour of each row class per cycle, and a
tail of two reads two classes that differ by 2, so the three neighbours of
a short list can share one or two cycles. From B = 15 on every symbol reads
in 12 cycles or more, and the banks never wait for the generator once the
first lists are in hand.

Take a run of m symbols of N = 3 that starts with all 11 lists in hand, after slow
symbols that let the queue refill, with symbols of the largest N (N_max)
around it to bring T up to the envelope. Count the run's lists from 0, and
let list m be the slow symbol after it. Once the generator is the limit, list
j becomes readable 12*j - 97 cycles after the run's first read, while the
banks would start it after T(j) = 3*j cycles. The constant 97 (12*L less
35) comes from the L = 11 lists held ahead and the generator's pipeline; it was
read off the supply model, not derived by hand. The banks wait before list j when T(j) is smaller, so the
run and the symbol after it wait in all

  W = max over j from 0 to m of (12*j - 97 - 3*j) = 9*(m - 11) + 2

read cycles for m of 11 or more, and none for a shorter run. The supply model
gives exactly this for m from 11 to 25 (run 176). A run at the very start of
a block waits one symbol later. Every waiting cycle delays the last beat, so
a block at the envelope measures 4 + W/(R*B - 1). The envelope sets m, about
(N_max - 16)*R/(N_max - 3) at B = 4.

In long blocks the share of fast symbols at the envelope is
(c_s - 4*B)/(c_s - c_f), where c_f and c_s are the read cycles of the
fastest and slowest symbols, and each fast symbol takes max(12, B) cycles
instead of c_f. The rate then tends to

  4 + (c_s - 4*B)*(max(12, B) - c_f) / ((c_s - c_f)*B)

which is 5.205 at K' = 20 and B = 4 (N_max = 31) and 5.241 at K' = 32 and 49
(N_max = 32). The deeper queue moves the point where waiting begins, not this
limit, because the limit is 12 cycles per list against 3 read cycles for a
list of N = 3. The model gives 4.808 at R = 64 and 5.097 at R = 1,024 for
such blocks at K' = 20 and B = 4 (run 176).

Built this way, no block of 21 or fewer repair symbols at B = 4 exceeds 4
cycles per beat by waiting for lists, nor blocks of up to 24, 27, 30, 41 and
53 symbols at B = 5 to 9, and at B = 10 to 14 none of up to 64 symbols does.
These figures come from one family of sequences, chosen as the worst that could be
constructed, so they bound the worst case from below and are not a proof.

The output credits set a second limit of the same kind. A group of four
beats with three neighbours reads in 3 cycles but its beats leave in 4, so a
run of fast symbols fills the 16 output credits of a slice, and the banks
then wait although the lists are there. The envelope counts such a symbol at
its read cycles, so a block that mixes long runs of them with slow symbols
takes longer than T - F + D. The same family puts blocks of 16 symbols above
4 cycles per beat by credit waits alone at every B from 4 to 14 (4.027 to
4.105, run 176). This is a limit of the envelope's assumption that the banks
never idle.

The credit waits of a block are bounded by its fast groups. A group takes its
credits at its last read, which waits while 13 or more of the 16 are held.
While more than 6 are held, the output sends a beat and returns a credit in
every cycle once a wait has begun. That level was read off the supply model,
and an exhaustive search of the states of the model's credit and output path
at every B from 4 to 32 gives the same allowance (design review, R41). From the
last cycle with 6 or fewer held to the end of a wait, every group therefore
adds its beats less its read cycles to the count, and only a full group of a
symbol of N = 3 adds anything, one. A block waits at most its gain, B div 4
for every symbol of N = 3, less 7. Two symbols of N = 3 between slow symbols
at B = 32 wait exactly 16 - 7 cycles in the model (a model test), and one
such symbol at B = 32 still waits one cycle, so B = 32 keeps a single gain of
margin. A tail group of one or two beats waits only while 16 or 15 credits
are held. Release
1.1 took a group's credits at its first read and held them over the group's
reads as well, so a block waited up to its gain less 4, and one symbol of
N = 3 at B of 20 or more was enough (see `Credit reservation`_).

The testbench compares the model's credit path with the RTL on two blocks,
since the ``sizes`` run holds each block to its modelled span: K' = 20,
B = 32 and 16 repair symbols from ISI 6,818,874, whose banks waited 4 read
cycles for credits with first-read credits (run 180) and wait 1 now, and the search's worst block from B = 15 on that waits for credits, K' = 30, B = 32 and 16 repair symbols from ISI 13,598,178 (1 read cycle, 3.994 cycles per beat, run 198).

Real ISIs
^^^^^^^^^

A list of N = 3 needs d = 1 and d1 = 2, about one symbol in 400, so real
blocks are far from these sequences. A cycle model of the supply (the
reference model, section Supply model) searched every window of R
consecutive ISIs from K' to 2^24 - 1, for every R from 16 to 64, at every
supported pair of K' and B (section `Supported block sizes`_, 336 pairs),
with the waits for lists and for output credits and the tables that the
testbench loads, and from ISI 0 so that blocks that start below K' are
included. Blocks with K < K', whose ISIs skip the padding symbols, were not
searched. From B = 15 on the search is exact, since every window is bounded
from above. Below B = 15 it ranks the windows by an estimate that can fall a
few cycles short and stops at a margin below the best span, which the model
tests check on random windows only (the reference model, section Search over
real ISIs). The search of B from 15 on took 4,249 s (run 198) and that of B from 4 to 14 took 4,035 s (run 199), each on 12 processes, the two sharing the machine.

No block inside the envelope measures above 4 cycles per beat at any of the 336 pairs. The worst is exactly 4.000, blocks at the envelope that never wait. The blocks that wait for lists are all at B = 4 and at most 3.483 cycles per beat (K' = 36, R = 36 from ISI 4,884,659, 17 waiting cycles), and 24 of the worst blocks of a K', B and R wait for credits, all at B of 20 or more and at most 4.000. The credit-waiting search reached its limit of candidates at 143 pairs, so there the worst block that waits for credits is not known, and at B of 14 and less it found none. On the design of release 1.1 the same search found seven blocks above 4 (run 195, see `Credit reservation`_).

The ``sizes`` run holds the search's worst block, K' = 18, B = 4 and 16 repair symbols from ISI 12,568,425 (4.000, the first of the blocks at 4.000 by K', B, R and ISI), and its
worst block from B = 15 on that waits for credits, K' = 30, B = 32 and 16 repair symbols from ISI 13,598,178 (1 read cycle, 3.994 cycles per beat, run 198), each to
its modelled span. It also keeps the worst block at K' = 20 and B = 4 (16
repair symbols from ISI 919,377) and the two blocks that waited before the
change, from ISI 6,818,880 (run 160) and 5,800,469 (run 175).

Blocks of more than 64 symbols
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Longer blocks are bounded instead of searched. A symbol of c read cycles can
add at most max(0, 12 - c) read cycles of list waits: once the lists in hand
are used up, the generator needs 12 cycles a list while the banks need c, and
any list that was ready earlier only shortens the wait. Its credit gain bounds
its credit waits. Without waits, a block spans R*B - 1 - F plus the largest,
over its groups, of the reads up to the end of a group less the beats before
it, which is at most the sum over i < k of (c_i - B) plus c_k for some
symbol k. With w_i the most waits of symbol i, a block is within 4 cycles per
beat if for every symbol k

  sum over i < k of (c_i + w_i - 4B) + (c_k + w_k - 3B) + sum over k < i < R of (w_i - 3B) - F + 3 <= 0.

Every w_i is below 3B, so the last sum only falls as the block grows. From a
given first symbol, the worst block ends after its symbol k or at the
shortest length, and one pass of prefix sums over every ISI bounds every
block of 65 or more symbols, up to the last ISI. The search computes this
bound at every pair of K' and B. From B = 5 on the least margin is 41 cycles (K' = 32, B = 5), so no block of more than 64 symbols exceeds 4 cycles per beat there with the project's tables. At B = 4 the margin is negative at 10 of the 12 K', down to -48 at K' = 32 (runs 198 and 199).

The bound ignores the 11 lists held ahead, so it is loose, but it never
falls below the model. Runs 196 and 197 check it at R = 128 and 256 for K' = 10,
20, 32 and 49 and B = 4, 5, 8, 14, 15, 20 and 28, on the real block of least
margin among the first 2^20 ISIs and on the worst constructed block of the
family above, which waits by design. With last-read credits every one of the 112 blocks stayed within the bound (run 197), the constructed ones up to 5.083 cycles per beat included, as with the design of release 1.1 (run 196).

The bound charges every symbol at least 12 cycles, which at B = 4 is most of
the 16 that a symbol may take, so there a few symbols of N = 32 in a row make
it fail although the block is far inside the envelope. At B = 4 it therefore
proves nothing, and blocks of more than 64 symbols at B = 4 stay unsearched
and open. A bound that credits the 11 lists held ahead would close them, but
a recursion over the lists held ahead with a fixed 97 cycles, as in the runs of fast
symbols above, fell up to 23 cycles short of the model on random sequences,
so it is not used.

Other tables
^^^^^^^^^^^^

The search holds only for the tables it was run with. Firmware loads V0 to
V3, and the tables of RFC 6330, section 5.5, give other neighbour counts, so
the search must be run again with the tables that the chip will load
(``make supply-search TABLES=FILE``, the integration notes give its run
time).

The design does not rule out the constructed sequences. The degree d of
ISI X comes from the low 20 bits of V0[y] xor V1[y >> 8] xor V2[y >> 16] xor
V3[y >> 24] (each index mod 256), and y steps by an odd constant from one ISI
to the next, so 256 consecutive ISIs read 256 different V0 entries. d1 comes
from V0 at X + 3 in the same way, and since every degree interval is more
than 1,000 wide, one V0 word can serve the d of one ISI and the d1 of another.
With free table contents, any sequence of d and d1, and so of N, over 256
consecutive ISIs can occur. The rows, and with them the packed tails and the
PI values passed over, come from words that each ISI shares with others, so
whether a table can also give a constructed block's row classes was not
shown. The tuple itself
bounds N to 3 <= N <= W, since d is at most W - 2 and d1 = 3 only below
d = 4. With a fixed table such as the standard's, the mean N is about 7, so
runs of symbols that read faster than a list is made are common at B = 4,
but the slow symbols that bring such a run up to the envelope are rare, and
the constructed blocks at 5.2 need both. A single symbol of N = 3 among slow
symbols, which is all that credit waits need at B = 32, does occur among
real ISIs. A search with the firmware's tables finds either kind where it
occurs, and the long-block bound above shows whether longer blocks can.

Choice of the change
^^^^^^^^^^^^^^^^^^^^

Before the change, the queue held four tuples (L = 7), and run 160 found a
real block inside the envelope at 4.127 cycles per beat (K' = 20, B = 4,
R = 16 from ISI 6,818,880), whose banks waited 12 read cycles for the
generator. These changes were weighed with the supply model:

.. list-table::
   :header-rows: 1

   * - change
     - effect in the model
     - cost
   * - fewer table reads per tuple, keeping the words that repeat between
       consecutive ISIs
     - Rand[X, i] for i = 3 to 5 repeats its V1 to V3 words while X stays
       within 256, and V0 slides by one, but the three Rand[y, i] change in
       V0 to V2 with every ISI. That leaves seven reads on table memory 0,
       so 7 cycles per tuple, and 12 when X crosses a multiple of 256. By
       the formula above with 7 for 12, the limit for long blocks would fall
       to about 4.54 at K' = 20
     - about 250 flops of held words, a second reducer for each of the four
       remainders (each is busy for 12 cycles), and a new read schedule
   * - a deeper queue (chosen: eight tuples, L = 11)
     - the block of run 160 measures 3.937 and does not wait; no sequence
       of the constructed sequences exceeds 4 by list waits up to 21 symbols at B = 4; the long-block limit is unchanged
     - four entries of 47 bits: with the walk below, the tuple generator
       synthesizes to 6,344 cells and 1,113 flops against 5,861 and 922
       (run 180)
   * - generation earlier in the block
     - none: the generator already starts as the source phase ends, and
       the queue is full long before the solve ends
     - none
   * - a third list buffer
     - one more list held at the start, like one more queue entry; at
       B = 4 the expansion cannot fill it ahead while the banks read
     - a 33-entry buffer in the scheduler, more than the four queue entries
   * - a faster expansion (chosen: no cycle for a passed-over PI value)
     - removes the last waits of real blocks at B = 4 (K' = 20, R = 17 from
       ISI 5,800,469 measured 4.030 with the deeper queue alone)
     - a second modulo step of 10 bits in the walk

The deeper queue and the faster walk together were the smallest change that
the model showed meets the promise for the searched blocks.

Credit reservation
^^^^^^^^^^^^^^^^^^

Release 1.1 took a repair group's credits at its first read. The search of
every supported pair (run 195), run with that design, found real blocks
inside the envelope above 4 cycles per beat, all at B of 20 or more, each
waiting one or two read cycles for credits. The worst was K' = 30, B = 24 and 16 repair symbols from ISI 15,682,519, at 1,534 cycles (4.005) against the envelope's 1,532, and the others were at K' = 26, 32, 36 and 48 and B = 20 to 29, from 4.002 to 4.004. Each holds one
symbol of N = 3 among symbols slow enough to bring the block to the
envelope, and with B div 4 of 5 or more, that one symbol's gain already
exceeds the 4 credits that the output absorbed.

These changes were weighed with the supply model:

.. list-table::
   :header-rows: 1

   * - change
     - effect in the model
     - cost
   * - credits taken at a group's last read (chosen)
     - the gain absorbed grows from 4 to 7; every block that run 195 found
       above 4 measures at most 4.000, and the search of the changed design
       finds none above 4 (run 198)
     - no flop; the read decision waits for the group's last read, which
       puts the comparison of the remaining candidates in front of the read
       enable
   * - four more output FIFO entries in each slice
     - each entry absorbs one more gain; four give about the same as the
       change above
     - 256 flops and a wider read multiplexer in each slice, which is at
       52.8% of its 53% utilization limit, and a new slice layout
   * - the credit returned with the pop instead of a cycle later
     - one more gain absorbed
     - the pop already crosses the die (datapath document, section Credits
       and the egress sideband)

The model runs only the chosen change. The effects of the other two follow
from the credit bound above, with one more credit held back for each entry
or cycle gained.

The last-read reservation is the smallest change. It is confined to the top's
scheduler and leaves the slices, the memories, the envelope and its measure
as they are.

Solve time
~~~~~~~~~~

The scheduler starts a group of an XOR operation every 3 cycles, and a group
of a scaled one every 4 cycles at 8 GF lanes (8 at 4), since the scale steps
take one cycle per beat or two. An operation that reads a row still being
written waits for the write. Many
operations are scaled (275 of 280 at K' = 10), because the HDPC rows hold
GF(256) entries. The solve
time is not a requirement, and no output leaves the block while it runs.

The model document (section Program lengths) estimates the solve from the
operation counts of each program. It counts 3 cycles per group for an XOR
operation, 6 for a scaled one and 3 between operations, and it leaves out row
hazard waits and any overlap of operations. Some of its figures for the
supported sizes are these.

===  ===  ==========  ======  ===========  ===========  ===========
K'   L    operations  scaled  G = 1        G = 4        G = 8
===  ===  ==========  ======  ===========  ===========  ===========
10   27   280         275     2,502        7,497        14,157
26   47   1,006       480     7,473        20,847       38,679
42   63   1,480       563     10,566       28,953       53,469
49   72   1,897       601     13,182       35,664       
===  ===  ==========  ======  ===========  ===========  ===========

At 8.533 ns these are 21 us for the worked example and 0.46 ms for K' = 42
at B = 32. With 4 GF lanes the scaled operations take longer still.

Memories
~~~~~~~~

==========================  ================  =================================
memory                      size              use
==========================  ================  =================================
symbol, 16 banks            16 x 512 x 64     64 KiB, L*G <= 512 rows per bank
operations, two             2 x 512 x 64      2,048 operations of 32 bits, two
                                              per word
tables, two                 2 x 512 x 32      V0 and V1 in one, V2 and V3 in
                                              the other, 256 words each
==========================  ================  =================================

The symbol memory would hold 512 symbols of 128 bytes, but the program
memory limits a block to L = 72 rows (see `Supported block sizes`_). For B
not a multiple of 4 the tail rows are partly empty, so at B = 5 only 5 of
every 8 beat slots hold data. The table memories are exactly full.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

A slice is 2,772 x 600 um (1.663 mm2), the outline fixed at RTL freeze. Its
four banks of 784.48 x 191.34 um take 600,410 um2. Utilization is judged on
the placed slice as cells and macros over the core. The first routed slice
(run 023, 2,940 um wide) held 259,400 um2 of cells after scan, hold and repair
cells, 49.7% of its core; the freeze outline is the width at which that
content fills 53% of the core: 2,772 um, with the core from x = 2.88 to
2,769.12 um. The frozen slice measures 51.2% at global placement and 53%
routed (run 028).

The top is 3,840 x 2,560 um (9.83 mm2, 1.5:1). Its height is the slice
column's (four slices of 600 um, three 40 um channels and two 20 um margins),
so the narrower slice leaves the die as it was and widens the top strip to
868 um. Its four SRAMs take 459,640 um2 of the 2.22 mm2 top strip, and the
top's cells leave most of the strip for the routing of ``sched_*`` and
``src_data``.

Cell counts
~~~~~~~~~~~

The requirements estimated 14,000 cells for a slice and 16,000 for the top.
Synthesis gives a slice 10,052 cells with 2,196 flops, and it places 14,458
once scan, clock tree, hold and repair cells are in (run 111), 3% over the
estimate. The top synthesizes to 23,844 cells with 5,813 flops in run 111,
49% over its estimate, and places 35,709. Since the flow's SDC holds
``scan_en`` at 0 (run 150), it synthesized to 24,018 and placed 34,317.
The queue of eight and the PI walk's lookahead (run 180) add 191 flops and
466 synthesized cells, and the top now synthesizes to 24,484 cells with
6,004 flops and places 35,572. Both counts are for ``GF_LANES`` = 8, the
ceiling of its range (run 100). The planned size is therefore the measured
one, 10,052 synthesized cells a slice and 24,484 at the top, or 93,404
placed cells in all against the requirements' 72,000.

Release 1.3 cut the cells that placement, the clock tree and repair add
(Implementation flow, section Area recovery). A slice now places 13,342
cells and the top 32,434 (run 215), 85,802 in all against 93,235 in release
1.2 and the requirements' 72,000. The slice is under the requirements'
14,000 and the top is twice its 16,000. The release's aims were 13,000 a
slice and 33,000 at the top. The top meets its aim, and the slice misses it,
since what remains is set by the kit's fanout limit, the memories' inputs
across the banks and their hold, and the clock tree.

Release 1.4 adds spare cells for metal-only fixes, 266 a slice and 646 at
the top (Implementation flow, section Spare cells). They are a class of
their own and are left out of the comparison with the requirements. Without
them a slice places 13,370 cells and the top 32,144 (run 225), 85,624 in
all; with them the block places 87,334. The flow document counts each class.

The top's figure was given as one number and never divided among the units.
The table divides it by each unit's flops, at the figure's mean of 2.75
cells per flop, since the flops follow from the architecture (buffers,
queues and registers) and the logic between them is what the estimate had
to guess. The cells are counted by a synthesis of the top with its six units
kept apart (``make top-units``, run 141), which gives 24,096 cells, 1% more
than the flat netlist because no logic is shared across the kept borders.
The flops are the same in both, and the flat netlist's register names give
the same count per unit.

=====================  ================  ======  =====  ==============  ===============  ==========
unit                   instance          cells   flops  cells per flop  share of 16,000  difference
=====================  ================  ======  =====  ==============  ===============  ==========
ingress                ``u_ingress``     1,047   559    1.87            1,539            -32%
sequencer              ``u_sequencer``   1,042   383    2.72            1,054            -1%
tuple generator        ``u_tuple_gen``   5,872   922    6.37            2,538            +131%
bank scheduler         ``u_bank_sched``  9,512   1,359  7.00            3,741            +154%
egress                 ``u_egress``      3,824   1,577  2.42            4,341            -12%
APB and configuration  ``u_apb_regs``    2,293   811    2.83            2,232            +3%
others                 top level         506     202    2.50            556              -9%
total                                    24,096  5,813  4.15            16,000           +51%
=====================  ================  ======  =====  ==============  ===============  ==========

The table is for the RTL of release 1.0. With the queue of eight and the
PI walk's lookahead, the tuple generator synthesizes to 6,344 cells and
1,113 flops, against 5,861 and 922 for the release-1.0 RTL in the same kept
synthesis (run 180).

"Others" are the read registers of the four memory wrappers, the slices'
reset register, the memory read select and the tie cells of the top level.
Three units differ from their share by more than a quarter.

* The bank scheduler holds 6,706 of its cells in the repair scheduler. Its
  two neighbour-list buffers are only 888 flops, but every cycle it searches
  all entries for the first pending neighbour of each row class and selects
  that entry's row with a wide one-hot multiplexer, which costs logic per
  entry and per class, not per flop.
* The tuple generator takes the remainders of four Rand values in four
  reducers of about 500 cells each for 49 flops each, and its own datapath
  forms y = B + X*A with a shift-and-add multiply and combines the table
  words into Rand values. This is arithmetic between few flops, which a
  share by flops does not see.
* The ingress is mostly the 256-bit input and output registers of a beat
  with plain load enables, so it has fewer than two cells per flop.

No cell was added to reach an estimate, and no function was taken out to
meet one.

Floorplan
---------

The data flows from west to east. The four slices stand in one column along
the east side, the top's logic fills a strip on the west, and the egress strip
runs along the east edge. Every slice then touches the egress strip, and each
slice's 64 output bits leave its east edge straight into the egress registers
beside it.

=====================  ================  ===============  ===========================
region                 x (um)            y (um)           notes
=====================  ================  ===============  ===========================
die                    0 to 3,840        0 to 2,560       9.83 mm2
top logic              0 to 868          0 to 2,560       ingress, sequencer, tuple
                                                          generator, scheduler, APB,
                                                          four SRAMs
``u_slice0``           868 to 3,640      20 to 620        R0
``u_slice1``           868 to 3,640      660 to 1,260     R0
``u_slice2``           868 to 3,640      1,300 to 1,900   R0
``u_slice3``           868 to 3,640      1,940 to 2,540   R0
egress strip           3,640 to 3,840    0 to 2,560       egress FIFO, ``m_axis_*``
                                                          pins
=====================  ================  ===============  ===========================

The egress strip is 200 um wide. The egress unit holds 1,573 flops (the
four-entry FIFO of 256 bits, the head and the sideband) and about 227,000 um2
of cells with its logic, which needs a strip of 130 to 150 um at a usual 60 to
70% density. The strip's rows cover about 192 x 2,552 um (490,000 um2), so the
unit fills them to about 46% and its registers stay beside their pins (run
017). An 80 um strip was filled to 115% (run 005). The slice column therefore
ends at x = 3,640 um and, with the frozen slice, starts at x = 868 um, which
leaves the top strip 868 um wide. It holds the four memories (x = 20 to 423
um), the 259 ingress pins between them and the south pins from x = 440 to
700 um.

The channels between slices are 40 um and carry routing and repeaters only.
In the top strip the operation memories stand side by side in R90 at the
north-west corner and the table memories likewise at the south-west corner,
all with their pins facing east. The table memories then reach y = 437 um and
the operation memories start at y = 1,756 um, which leaves 1,319 um of the
west edge for the 259 ingress pins (5.1 um apart). Stacked in one column the
four memories would take 2,402 um of the edge and leave too little. The
scheduler sits at the east side of the strip, centred on the slice column, so
each ``sched_*`` bus runs at most about 1.3 mm.

Slice interior
~~~~~~~~~~~~~~

The banks form a 2 x 2 block at the west end of the slice, 1,569 um wide and
560 um tall. The bottom pair is placed in MX and the top pair in R0, so every
SRAM pin faces the 177 um channel between the rows, and 20 um remain at the
north and south edges. Bit b of every bank lies at the same x in its SRAM,
so the read registers, the lane rotation and the XOR sit in the channel over
short distances. The datapath continues east into the logic area (1,371 um
wide), and the output registers sit on the east edge. The SRAMs fill the rest
of the west edge, so every input enters through the 177 um band at the
channel. Its 147 pins there are 1.2 um apart, on a Metal3 track pitch of
0.48 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - count
     - edge
   * - top
     - ``s_axis_*``
     - 259
     - west, y = 437 to 1,756 um
   * - top
     - ``m_axis_*``
     - 291
     - east, ``m_axis_tready`` near the middle (y = 1,280 um)
   * - top
     - APB, scan, ``test_mode``, clocks, resets
     - 140
     - south, x = 440 to 700 um, ``clk`` at the east end
   * - slice
     - ``sched_*``, ``src_data``, ``rst_n``, scan, ``test_mode``
     - 147
     - west, the 177 um band at the channel
   * - slice
     - ``out_pop``, ``out_data``
     - 65
     - east
   * - slice
     - ``clk``
     - 1
     - south, near x = 1,700 um

The pin plan lists every port with its edge, layer, stretch and budget, as
placed in the routed layout.

Clocks
------

=============  ==========  =========  =========================================
clock          func        shift      sinks
=============  ==========  =========  =========================================
``core_clk``   8.533 ns    50 ns      core logic, 20 SRAMs, 4 slices
``apb_clk``    20 ns       50 ns      APB registers and their side of each
                                      crossing
=============  ==========  =========  =========================================

``core_clk`` is the modulator's 7.5 Gb/s line rate over 64 (117.19 MHz), so
one 256-bit repair beat every 4 cycles carries exactly the line rate. The two
clocks are asynchronous. Configuration and memory loads cross into the core
as held data with a synchronized request and acknowledge, and status comes
back the same way. Every crossing is bounded by a maximum delay of 8.5 ns.

The requirements allow 5.1 ns of insertion delay to any flop or SRAM. From a
clock pin at the die's corner to the far end of slice 3 is about 5.5 mm, which
a stock tree would not cover in time. Each slice's clock pin is therefore on
its south edge just east of the bank block (about x = 1,700 um in the slice),
so no register in the slice is more than about 2 mm of routing from it.

The top's tree starts from three root buffers at ``clk`` on the south edge,
one for each group of loads: the top strip's registers and memories, the
egress strip, and the four slice clock pins. The tree builder builds one tree
for each group (and for each gated clock and ``apb_clk``), so a group's tree
spans only its own loads; given the whole net at once, it laid one H-tree over
the die and reached the slice pins through the die's centre and east quarter
(2.3 ns, run 026). After the trees, buffers ahead of the early roots bring
each group's mean arrival within half a buffer's delay of the latest, where a
slice counts its pin's arrival plus its own mean insertion delay (written by
its slow-corner view step). The slice pins are reached first, at about 1.2
ns, and the top's registers about as late as the slices' own (run 029).

==========================================  ==============  ========
branch                                      route length    budget
==========================================  ==============  ========
``clk`` to the clock pin of ``u_slice3``    about 3.6 mm    2.0 ns
``clk`` to the clock pin of ``u_slice0``    about 1.7 mm    2.0 ns
slice clock pin to its farthest sink        about 2.0 mm    2.5 ns
``clk`` to the ends of the egress strip     about 5.5 mm    4.5 ns
==========================================  ==============  ========

The total at any sink is thus 4.5 ns, which leaves 0.6 ns against the 5.1 ns
limit.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. ``presetn`` is
asserted asynchronously and released through a synchronizer. ``rst_n`` is
sampled on ``clk`` by two synchronizer stages and reaches the core from a
third register, so the core enters reset at the third ``clk`` edge after
``rst_n`` falls and leaves it at the third edge after it rises. The stream
ports' registers face partners that stay out of reset. They are cleared from
the second stage on the edge at which the core enters reset, so every
transfer completes while the core is out of reset. The slices' reset register
at the top loads from the same stage, so the slices enter and leave reset
with the core, and the release of their ``rst_n`` is timed by recovery and
removal checks like any path between registers. In ``test_mode`` the
synchronizers are bypassed. What each reset clears, what it keeps, and the
minimum lengths are in the interface specification, section Resets.

Test
----

Scan is inserted after synthesis, and every flop is on a chain. A chain stays
in one clock domain, so no lockup latches are needed, and holds at most 1,000
flops.

=========  ===================================  ==========
chains     where                                domain
=========  ===================================  ==========
0 to 15    slice k holds chains 4k to 4k+3      core_clk
16 to 21   top                                  core_clk
22         top                                  apb_clk
=========  ===================================  ==========

A slice holds about 2,400 flops, so four chains of about 600. The top's core
domain holds about 5,270 flops, so six chains of about 880, and its
``apb_clk`` domain about 490 in one chain. The top has 23 scan inputs and
outputs. Clock gates are
``sg13g2_slgcp_1`` behind ``fec_clock_gate`` with ``scan_en`` on the test
enable. In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run
at 20 MHz. SRAM writes are blocked while ``scan_en`` is high.

Power grid
----------

Signals use Metal1 to Metal5 at both levels. A slice's grid is Metal5 straps,
which also cross the SRAM supply pins on Metal4, and TopMetal1 straps, which
are the slice's supply pins. The top's grid is TopMetal1 and TopMetal2, and
its TopMetal2 straps cross the slices' TopMetal1 pins. The static IR-drop
limit of 3% per rail is shared between the levels because their drops add,
so each slice and the top may each drop 1.5%.

Timing budgets
--------------

The framer and the packet engine each take a fixed share of the cycle outside
the block, and the block gets the rest. Every port has a register behind it, and
``m_axis_tready`` drives the egress head's load enable directly.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - ``m_axis_*`` out, ``m_axis_tready`` in
     - 5.55 ns
     - 8.533 - 5.55 = 2.98 ns, 2.72 ns after the 0.26 ns uncertainty
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 3.84 ns
     - 8.533 - 3.84 = 4.69 ns, 4.43 ns after uncertainty
   * - ``s_apb_*``
     - 40%
     - 60% of 20 ns
   * - ``scan_*``, ``test_mode``
     - 40%
     - 60% of the period in use
   * - top to slice and slice to top
     - 
     - register to register, split by the budget sheet
   * - crossings and asynchronous inputs
     - 
     - 8.5 ns at most

The port budgets count from the mean clock arrival at the port registers,
which is how sign-off times them. The framer and the packet engine must
therefore be clocked with that same latency, or the difference comes off
their share or the block's. The latency is measured per corner on the routed top and
handed to integration (Integration notes, section Clocks). The budget sheet
splits each top-to-slice path into a part in the top and a part in the slice,
and one sheet holds in all four placed contexts.
