Sanaga-FEC interface
====================

Sanaga-FEC takes source blocks on a 256-bit AXI4-Stream input, forwards every
source beat, and then sends the block's repair symbols on a 256-bit AXI4-Stream
output with the RaptorQ FEC payload ID on ``m_axis_tuser`` (RFC 6330,
section 3.2). Firmware configures it over APB4. This page gives what is seen at
the ports and registers, and it is the reference for the testbench.

Ports
-----

All data ports are in the ``core_clk`` domain (port ``clk``) except the APB
ports, which are in the ``apb_clk`` domain (port ``pclk``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 117.19 MHz (8.533 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - source beat, byte 0 in bits 7:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - 
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - driven by a register
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of the source block
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - encoding symbol beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of an encoding symbol
   * - ``m_axis_tuser``
     - out
     - 32
     - clk
     - FEC payload ID: SBN in bits 31:24, ESI in bits 23:0
   * - ``s_apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``
     - in
     - 1
     - pclk
     - 
   * - ``s_apb_pwdata``
     - in
     - 32
     - pclk
     - 
   * - ``s_apb_pstrb``
     - in
     - 4
     - pclk
     - must be all ones on a write
   * - ``s_apb_pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``s_apb_prdata``
     - out
     - 32
     - pclk
     - 
   * - ``s_apb_pready``, ``s_apb_pslverr``
     - out
     - 1
     - pclk
     - 
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - clk, pclk
     - chains 0 to 15 in the slices (slice k holds chains 4k to 4k+3),
       16 to 21 in the top's core domain, 22 in the APB domain

Both AXI4-Stream interfaces follow the AMBA AXI4-Stream protocol. A beat is
transferred in a cycle where ``tvalid`` and ``tready`` are both high. Once
``m_axis_tvalid`` is high, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` hold until the beat is transferred. ``m_axis_tready`` may
change in any cycle, and the encoder advances on the same clock edge.

Symbols and blocks
------------------

A symbol of T bytes is B = T/32 beats, with B from 4 to 32. Byte n of a symbol
is byte n mod 32 of beat floor(n/32). A source block is K source symbols, sent
as K*B beats with ``s_axis_tlast`` on the last one.

For each block the encoder sends:

#. the K source symbols in input order, with ESI 0 to K-1;
#. REPAIR_COUNT encoding symbols made by the RaptorQ encoder (RFC 6330,
   section 5.3.5.3) for the ISIs that start at FIRST_ISI.

ISIs run upward from FIRST_ISI. The padding ISIs K to K'-1 are skipped, so the
sequence from FIRST_ISI = 0 is 0, 1, ..., K-1, K', K'+1, and so on. The ESI of
an ISI X is X when X < K, and X - (K' - K) when X >= K'. FIRST_ISI is either
below K (re-encoding source symbols, which must give the source symbols back)
or at least K'.

``m_axis_tlast`` is high on beat B-1 of every encoding symbol, source and
repair alike. ``m_axis_tuser`` carries the block's SBN and the symbol's ESI on
every beat of the symbol.

Every output beat of a source symbol equals the input beat. A repair symbol is
the XOR (bytewise sum in GF(256)) of its neighbours in the intermediate
symbols C, computed as in RFC 6330, sections 5.3.3 and 5.3.5. The encoder does
not compute C itself. It runs a program of row operations that firmware loads
for the block's K' (see `Operation program`_).

The first block after reset has SBN 0, and every later block has the SBN of
the block before plus 1, modulo 256. A commit with SBN_LOAD set makes the next
block start with SBN_START instead, so that the first block of a new object
can return to SBN 0.

Supported sizes
---------------

A block fits when L * G <= 512, with L = K' + S + H and G = ceil(B/4), and its
program has at most 2,048 operations. The supported (K', B) pairs are listed in
the plan, section Supported block sizes.

PRECODE0 to PRECODE2 must hold the values that RFC 6330 gives for K' (S, H, W
and J from Table 2, P and P1 from section 5.3.3.3). Other values that the
COMMIT check accepts give undefined repair symbols, and with a P1 that is not
prime the repair phase may never end.

Throughput
----------

Source beats pass at one per cycle when ``m_axis_tready`` is high.

The repair rate of a block is measured from its first repair beat to its last
with ``m_axis_tready`` held high. If the first repair beat leaves in cycle
c_first and the last in cycle c_last, the rate is (c_last - c_first) / (R*B - 1)
cycles per beat, for R repair symbols of B beats. It must be at most 4 (7.5
Gb/s) for every block of at least 16 repair symbols inside the envelope below
that runs its own solve program, whose zero fill and solve outlast the tuple
generator's start-up.

A repair symbol with N neighbours reads each of its G groups once per
neighbour, so it takes N*G read cycles, or fewer where short tails share a
cycle. Let T be the block's read cycles summed over its repair symbols. Two
parts of that count fall outside the measure:

* the fill F, the read cycles of the first symbol's first group, which end
  before the first repair beat can leave (F = N of the first repair symbol);
* the drain D, the beats of the last group that follow its last read. D is
  g - 1, where g is the number of beats in a symbol's last group (4 when B is
  a multiple of 4, B mod 4 otherwise).

The envelope is

  T <= 4*(R*B - 1) + F - D

and a block at it measures exactly 4 cycles per beat, because the banks read
in every cycle from the block's first read to its last. For example, at B = 4
and R = 16 with a first symbol of N = 4, D is 3 and the envelope is T <= 253,
a mean N of 15.8.

D grows by one for each of the block's closing groups that reads fewer cycles
than it has beats, which only a 4-beat group of three neighbours does. The
envelope then shrinks by the same amount. The plan derives the envelope in
section Repair rate.

The envelope holds while the neighbour lists keep up with the banks. The tuple
generator makes one list every 12 cycles, and the banks hold 11 lists when the
repair phase starts, so a long run of symbols that read in fewer than 12
cycles each can use up those lists. Each waiting read cycle adds 1/(R*B - 1) to
the rate, and so does each read cycle that the banks wait for output credits
after a run of symbols with three neighbours. With the tables that the
testbench loads, a search of every window of R consecutive ISIs from K' to
2^24 - 1, for R from 16 to 64, at every supported K' and B, with both kinds
of waiting, found no block inside the envelope above 4 cycles per beat; the worst is exactly 4.000 (runs 198 and 199). A bound
derived in the plan (section Repair rate) shows that no block of more than
64 repair symbols at B of 5 or more exceeds 4 with these tables. Longer
blocks at B = 4, and blocks with K < K', were not searched, and the promise
is open for them. Sequences of neighbour counts
chosen to defeat the supply, which other table contents can produce, go
above 4 inside the envelope: up to about 5.2 cycles per beat for long blocks
at B = 4 by waiting for lists, and a few hundredths above 4 at any B by
waiting for output credits. The search holds only for the tables it was run
with, so it must be repeated with the tables that firmware loads (the
integration notes give the command).
Standard traffic is far inside the envelope, since with the standard's degree
distribution the mean N is about 7.2.

A block exactly at a mean N*G of 4*B, outside the envelope, measures up to
(4*R*B - F + D) / (R*B - 1). The testbench's block of K' = 20, B = 4 and 16
repair symbols from ISI 1,587,934 (F = 4) measures 255/63 = 4.048 in this way.

Block sequence
--------------

The encoder starts a block only when it is *armed*: ENABLE is 1, a parameter
set is committed, PROGRAM_READY is 1, the previous block is finished, and no
discard is pending. While it is not armed and no discard is pending,
``s_axis_tready`` is low. During a discard, ``s_axis_tready`` is high whatever
the output path holds, and ENABLE = 0 does not stop a discard.

#. Source phase. ``s_axis_tready`` is high while the encoder is armed or in the
   source phase and the output path has room. The block starts with its first
   accepted beat and takes the parameter set committed last before that beat.
   Each beat is forwarded to the output and written to the symbol memory.
#. Zero fill and solve. ``s_axis_tready`` is low. The encoder writes the zero
   rows and runs the block's operation program.
#. Repair phase. The encoder sends REPAIR_COUNT repair symbols. The block is
   finished when its last repair beat has been read from the symbol memory.
   The encoder is then armed again for the next block.

A block is *in progress* from its first accepted beat until it is finished.
STATUS.BUSY shows it. A block with REPAIR_COUNT = 0 is finished when its
solve has landed, and a block with an ``s_axis_tlast`` error when its source
phase ends.

``s_axis_tlast`` checks
~~~~~~~~~~~~~~~~~~~~~~~

The block ends at ``s_axis_tlast``. The expected last beat is beat K*B-1.

* ``s_axis_tlast`` early, on beat n < K*B-1: the encoder completes the open
  output symbol with zero beats, so that every output symbol still has B beats
  and ends with ``m_axis_tlast``. It sets ERROR.TLAST_EARLY, skips the solve
  and repair, and is armed again.
* ``s_axis_tlast`` missing on beat K*B-1: the block is taken as K*B beats, and
  the encoder sets ERROR.TLAST_LATE, skips the solve and repair, and discards
  input beats (accepting them with ``s_axis_tready`` high and dropping them)
  up to and including the next beat with ``s_axis_tlast``.

The encoder keeps one flag that says whether the input is inside a block: it
is set by every accepted beat without ``s_axis_tlast`` and cleared by every
accepted beat with it, discarded beats included. ``rst_n`` does not clear it,
and ``presetn`` does. When the core leaves reset with the flag set, the packet
engine is still inside a block, so the encoder discards input beats up to and
including the next beat with ``s_axis_tlast`` before it accepts a block. After
a core reset between blocks nothing is discarded.

A write of CTRL with ENABLE and RESYNC both 1 requests the same discard, for
firmware that knows the input is out of step. There is one discard request, so
a RESYNC while a discard is pending changes nothing. A RESYNC during a block's
source phase takes effect when that source phase ends, and where the phase
ends with a missing ``s_axis_tlast`` it is that same discard.

Operation program
-----------------

The intermediate symbols are solved in place. Row r of the symbol memory
starts as D[r] of RFC 6330, section 5.3.3.4.2: zero for r < S + H, source
symbol r - S - H for S + H <= r < S + H + K, and zero for the padding rows up
to L - 1. The program is a list of operations on rows. After the last one,
row r holds C[r].

An operation is one 32-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - DST
     - destination row
   * - 17:9
     - SRC
     - source row
   * - 25:18
     - COEF
     - GF(256) coefficient c
   * - 27:26
     - CODE
     - 0: DST ^= SRC; 1: DST ^= c * SRC; 2: DST = c * DST; 3: no operation
   * - 31:28
     - 
     - reserved, write 0

GF(256) is the field of RFC 6330, section 5.7, with the polynomial
x^8 + x^4 + x^3 + x^2 + 1. Operation n of the 2,048 is held in operation memory
n / 1024, word (n mod 1024) / 2, in the low half of the word when n is even.
A block runs the operations PROGRAM.BASE to PROGRAM.BASE + PROGRAM.LENGTH - 1
in order. Each operation sees the results of all operations before it.

The random tables V0 to V3 of RFC 6330, section 5.5, are loaded by firmware:
V0 at words 0 to 255 and V1 at 256 to 511 of table memory 0, V2 and V3 alike in
table memory 1.

Register map
------------

Registers are 32 bits wide. Registers marked *core* are held in the
``core_clk`` domain. An access to one of them is carried across the clock
boundary, and the APB transfer completes (PREADY high) only when the core has
answered. Such an access takes about 10 ``pclk`` cycles. While the core is in
reset (LINK_STATUS.CORE_IN_RESET is 1), it completes without effect and with
PSLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5346_1400
     - 31:16 PRODUCT, 15:8 BASE_RELEASE, 7:0 METAL_REVISION
   * - 0x004
     - CTRL
     - RW, core
     - 0
     - 0 ENABLE, 1 RESYNC (reads 0), 2 PROGRAM_READY
   * - 0x008
     - STATUS
     - RO, core
     - 0
     - 0 ENABLED (CTRL.ENABLE), 1 COMMITTED, 2 PROGRAM_READY, 3 BUSY,
       6:4 PHASE, 15:8 SBN of the block in progress, else of the next block
   * - 0x00C
     - ERROR
     - W1C, core
     - 0
     - 0 TLAST_EARLY, 1 TLAST_LATE
   * - 0x010
     - COMMIT
     - WO, core
     - 
     - 0 COMMIT, 1 SBN_LOAD
   * - 0x014
     - LINK_STATUS
     - RO
     - 
     - 0 CORE_IN_RESET
   * - 0x020
     - BLOCK_SIZE
     - RW
     - 0
     - 9:0 K, 25:16 K_PRIME
   * - 0x024
     - PRECODE0
     - RW
     - 0
     - 9:0 S, 25:16 H
   * - 0x028
     - PRECODE1
     - RW
     - 0
     - 9:0 W, 25:16 P
   * - 0x02C
     - PRECODE2
     - RW
     - 0
     - 9:0 P1, 25:16 J (the systematic index J(K'))
   * - 0x030
     - SYMBOL
     - RW
     - 0
     - 5:0 BEATS (B)
   * - 0x034
     - REPAIR_COUNT
     - RW
     - 0
     - 23:0 repair symbols per block
   * - 0x038
     - FIRST_ISI
     - RW
     - 0
     - 23:0 first repair ISI
   * - 0x03C
     - PROGRAM
     - RW
     - 0
     - 10:0 BASE, 27:16 LENGTH
   * - 0x040
     - SBN_START
     - RW
     - 0
     - 7:0
   * - 0x050
     - MEM_ADDR
     - RW
     - 0
     - 8:0 WORD, 13:12 SELECT (0 operation memory 0, 1 operation memory 1,
       2 table memory 0, 3 table memory 1)
   * - 0x054
     - MEM_WDATA_LO
     - RW, core on write
     - 0
     - bits 31:0 of the word; a write starts the memory write
   * - 0x058
     - MEM_WDATA_HI
     - RW
     - 0
     - bits 63:32 of the word (operation memories only)
   * - 0x05C
     - MEM_RDATA_LO
     - RO, core
     - 0
     - a read reads the word at MEM_ADDR and returns bits 31:0
   * - 0x060
     - MEM_RDATA_HI
     - RO
     - 0
     - bits 63:32 of the word read last

Fields not listed read 0 and ignore writes. Registers without *core* are held
in the ``apb_clk`` domain and are cleared by ``presetn`` only.

PHASE reads 0 idle, 1 source, 2 zero fill and solve, 3 repair, 4 discard.
It shows the phase of the block in progress, and reads 4 only while no block
is in progress. After an early ``s_axis_tlast`` the source phase lasts until
the zero beats are issued.

ID register
~~~~~~~~~~~

ID tells firmware which silicon it runs on. PRODUCT is 0x5346 in every
release. BASE_RELEASE names the release of the base layers, with the major
number in bits 15:12 and the minor number in bits 11:8, so release 1.4 reads
0x14. METAL_REVISION counts the metal-only changes made to those base layers
and is 0x00 until the first one. Each METAL_REVISION bit is wired to one of two
tie cells, so a metal-only change can give it any value without touching the
base layers.

The field takes this form from release 1.4 on. Releases 1.0 to 1.3 read
0x5346_0100, and their BASE_RELEASE of 0x01 marks every release before 1.4,
not a release 0.1. Release 1.4 reads 0x5346_1400.

APB errors
~~~~~~~~~~

A transfer ends with PSLVERR, and has no effect, when:

* the address is not in the map, or a write goes to ID, STATUS, LINK_STATUS,
  MEM_RDATA_LO or MEM_RDATA_HI;
* a write has PSTRB other than 4'b1111;
* it goes to a *core* register while the core is in reset;
* it writes COMMIT with COMMIT = 1 and the staging set is not valid:
  K = 0 or K > K', B outside 4 to 32, W + P differs from K' + S + H,
  L * G > 512, P = 0, P1 < P, P1 < 2, W < 2, LENGTH = 0, BASE + LENGTH > 2048, or
  K <= FIRST_ISI < K', or the block's last ISI would exceed 2^24 - 1;
* it writes MEM_WDATA_LO while a block is in progress or while ENABLE and
  PROGRAM_READY are both 1, or reads MEM_RDATA_LO while a block is in
  progress.

A write of COMMIT with COMMIT = 0 has no effect and no error.

Memory access
~~~~~~~~~~~~~

A write of MEM_WDATA_LO writes {MEM_WDATA_HI, MEM_WDATA_LO} to word WORD of
the memory that SELECT names (bits 31:0 alone to a table memory), clears
PROGRAM_READY, and then increments WORD modulo 512. A read of MEM_RDATA_LO
reads that word, returns bits 31:0, holds bits 63:32 in MEM_RDATA_HI, and
increments WORD. A refused access changes nothing.

Commit
~~~~~~

Firmware writes the staging registers (BLOCK_SIZE to SBN_START) and then
COMMIT. A valid commit copies the whole staging set into the core as one
committed set and sets COMMITTED. The core keeps it for every later block
until the next commit. Because the copy is one transfer, a block never sees a
mix of two sets. A commit while a block is in progress takes effect at the next
block. A set may name any program that is loaded, so programs for two block
sizes can stay loaded together.

With SBN_LOAD = 1, the next block that starts takes SBN_START as its SBN.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - memory write or read against a block in progress
     - refused with PSLVERR. If the access reaches the core in the cycle where
       the first beat of a block is accepted, the beat is taken and the access
       is refused.
   * - memory write while ENABLE and PROGRAM_READY are both 1
     - refused with PSLVERR, so that no block can start on a program that is
       being changed. Firmware clears ENABLE or PROGRAM_READY first. A read
       is done.
   * - commit against block start
     - a block takes the set committed last before its first beat. Between
       blocks, the ingress holds ``s_axis_tready`` low for three cycles after a
       commit reaches the core, so no first beat is accepted while the set
       changes. A first beat accepted in the cycle in which the commit loads
       its set takes the previous set, and the commit, with its SBN_LOAD, goes
       wholly to the next block. A commit during a block's source phase does
       not stall it.
   * - commit with SBN_LOAD against a later commit
     - a commit without SBN_LOAD leaves a pending SBN load in place. Every
       commit replaces SBN_START, so a pending load takes the SBN_START of
       the last commit. ``presetn`` clears a pending load.
   * - CTRL write of ENABLE = 0 during a block
     - the block finishes, and no new block starts
   * - ``m_axis_tready`` low
     - the encoder stops taking source beats once its output path is full,
       and stops issuing repair reads; no beat is lost or repeated
   * - two repair reads of one bank in one cycle
     - never issued; the bank scheduler packs only reads of different banks
   * - a solve operation that reads a row still being written
     - waits until the write has landed
   * - ERROR W1C against a new error in the same cycle
     - the new error stays set

Resets
------

``presetn`` is asserted asynchronously and released through a synchronizer in
the APB domain. ``rst_n`` is sampled on ``clk`` for both edges: the core and
the slices enter reset at the third ``clk`` edge after ``rst_n`` falls and
leave it at the third ``clk`` edge after it rises. With ``test_mode`` = 1 the
synchronizers are bypassed and both resets act at once.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - the whole core: block in progress, symbol memory state, output path,
       ENABLE, PROGRAM_READY, the committed set, ERROR, the SBN count (to 0).
       Any APB access to a core register that is waiting or starts during the
       reset ends with PSLVERR.
     - the staging registers, MEM_ADDR and the data registers, the contents of
       the operation and table memories
   * - ``presetn`` alone
     - the APB domain registers. The core, through its own synchronized copy
       of ``presetn``, clears ENABLE, PROGRAM_READY, the committed set and a
       pending SBN load, and ignores requests while that copy is asserted. The
       copy goes low at the first ``clk`` edge after ``presetn`` falls and
       clears the arming at the second. A first beat accepted at that second
       edge or before still starts a block, which takes the committed set and
       the pending SBN load as they were. From the third edge on no first beat
       is accepted until the encoder is armed again.
     - the block in progress (it finishes), a discard pending or under way,
       the memories, ERROR, the SBN count.
       The held data of a request already in flight is not cleared, so the core
       never writes reset values into a memory or the committed set.

Neither reset alone creates a request or an answer in the other domain.
The stream ports change only on ``clk`` edges, since the packet engine and
the framer stay out of reset. ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tuser`` are cleared at the third ``clk`` edge
after ``rst_n`` falls, the edge at which the core enters reset. A transfer can
still complete at the first three edges. The core is out of reset at each of
them and takes such a beat as one in flight, which the reset then clears with
the rest of the block, and the inside-a-block flag counts it. Output beats
still in the output path at the third edge are lost. From that edge until the
core leaves reset, its ports accept no transfer, and ``s_axis_tready`` rises
no earlier than the edge after that. An APB transfer is not answered while
``presetn`` is low.

At power-up the core and the stream port registers hold a random state until
the third ``clk`` edge of the first ``rst_n`` assertion, so the packet engine
and the framer must ignore ``s_axis_tready`` and ``m_axis_tvalid`` until then.
A reset of the minimum length below covers it.

Each reset must be held low for at least 8 periods of ``apb_clk`` and 8
periods of ``core_clk`` (160 ns in functional mode, 400 ns in shift mode).
That covers the reset synchronizers and the request handshake between the
clocks. A shorter ``rst_n`` pulse can be missed by the core, which samples
it, while the APB side, which does not, sees it.

In test mode (``test_mode`` at 1) the reset synchronizers are bypassed, so a
tester asserts and releases either reset only while both clocks are stopped,
and holds both resets high while it shifts the chains (``scan_en`` at 1). The
shift mode of the constraints holds ``rst_n`` and ``presetn`` at 1 for that
reason, and the release of a reset is timed in the functional mode only.

LINK_STATUS.CORE_IN_RESET is 1 from the assertion of ``rst_n`` until the
second ``pclk`` edge after ``rst_n`` rises. An access to a core register whose
setup phase is sampled at the first or second ``pclk`` edge after ``rst_n``
rises ends with PSLVERR, and so does an access that is waiting when ``rst_n`` is
asserted. The APB side learns of the reset through a synchronizer, so an
answer that the core sent just before the reset can still arrive: where
PREADY rises at the first or second ``pclk`` edge after ``rst_n`` is
asserted, the access ends either as the core answered it or with PSLVERR.
From the third edge on it ends with PSLVERR. A memory write that the core
carried out before it entered reset stays done, whatever the response. After ``rst_n``
ENABLE is 0, so ``s_axis_tready`` stays low until firmware enables the
encoder again, except for the discard of the rest of a block that the reset
interrupted (section s_axis_tlast checks). After ``presetn`` rises, the APB slave answers from the third
``pclk`` edge on. A transfer set up earlier waits with PREADY low and is
answered from that edge.
