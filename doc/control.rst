Block control and tuple generation
==================================

Two units at the top steer every block. ``fec_sequencer`` follows the block
through its phases, fetches the operation program and holds back operations
that would read or overwrite a row still being written. ``fec_tuple_gen``
computes the tuples of RFC 6330, section 5.3.5.4, for the repair ISIs and
turns each into the list of rows that the bank scheduler reads. The signals
between them and the other units are given in the unit interfaces page.

Block phases
------------

A block starts with its first accepted source beat (``ing_block_start``) and
goes through the phases below. ``seq_phase`` shows the phase from the cycle
after the change, with the codes that STATUS.PHASE uses.

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - entered
     - left
   * - idle
     - 0
     - reset, or the end of a block
     - ``ing_block_start``
   * - source
     - 1
     - ``ing_block_start``
     - ``ing_source_done``, or ``ing_block_abort``
   * - zero fill and solve
     - 2
     - ``ing_source_done`` without an abort
     - last operation accepted, ``sched_zero_done`` high and ``sched_wr_busy`` 0
   * - repair
     - 3
     - end of the solve, with REPAIR_COUNT above 0
     - ``sched_repair_done``
   * - discard
     - 4
     - idle while ``ing_busy_discard`` is high
     - ``ing_busy_discard`` low

``seq_busy`` is high in the source, solve and repair phases, so it rises in
the cycle after ``ing_block_start`` and falls in the cycle after the block
ends. ``seq_block_start`` repeats ``ing_block_start`` for the configuration
unit, which refuses memory accesses in that cycle too. ``seq_repair_go`` is
high exactly in the repair phase. A block with REPAIR_COUNT = 0 goes from the
solve straight back to idle, without a repair phase.

``seq_params`` loads ``cfg_params`` in every cycle whose next phase is idle,
so it is frozen from the cycle of ``ing_block_start`` until the block ends.
The register is clock-gated by that condition.

Arming
~~~~~~

``seq_armed`` is high when ENABLE, COMMITTED and PROGRAM_READY are set, the
block before has ended and no discard is pending. It is low in the cycle of
``cfg_commit`` and in the two cycles after, while ``cfg_params`` and
``seq_params`` take the new set. ``cfg_commit`` and ``ing_busy_discard`` clear
it in their own cycle, and the rest comes from a register.

SBN
~~~

The SBN count starts at 0 after ``rst_n``. While idle, ``seq_sbn`` shows the
SBN that the next block will take: SBN_START when ``cfg_sbn_load`` is set,
otherwise the count. At ``ing_block_start`` the block keeps that value,
``seq_sbn_taken`` pulses in the same cycle if SBN_START was taken, and the
count becomes the block's SBN plus 1, modulo 256. ``seq_sbn`` moves on to the
next block's SBN in the first idle cycle, so the egress carries each beat's
SBN with the beat and does not sample ``seq_sbn`` late.

Aborted blocks
~~~~~~~~~~~~~~

``ing_block_abort`` in the source phase ends the block: the sequencer is idle
from the next cycle, whether or not ``ing_source_done`` comes in the same
cycle, and a later ``ing_source_done`` is ignored. An abort in the cycle of
``ing_block_start`` (an early ``s_axis_tlast`` on the first beat) ends the
block at once, so ``seq_busy`` does not rise, but the block still takes its
SBN. An aborted block sends no ``tuple_start`` and no operation, and any
program words already fetched are dropped. The ingress must not pulse
``ing_block_abort`` after ``ing_source_done``, and an assertion checks this.

Program fetch
-------------

At ``ing_block_start`` the fetch starts at operation PROGRAM.BASE and runs
for PROGRAM.LENGTH operations, so it runs ahead during the source phase.
Operation n lies in operation memory n / 1024, word (n mod 1024) / 2, in the
low half when n is even. Each read returns two operations. A program that
starts at an odd n takes only the high half of its first word, and one that
ends at an even n takes only the low half of its last. A program can cross
from operation memory 0 into memory 1 (BASE = 1020, LENGTH = 9 reads words
510 and 511 of memory 0 and words 0 to 2 of memory 1).

A read is issued at most every other cycle. Its data is valid three cycles
after the decision (the read register inside the memory wrapper adds one),
and the wrapper holds it until the next read lands, so the low half is taken
in that cycle and the high half in the next. No-operations (CODE = 3) are
dropped at this point and never reach the scheduler. The rest enter a queue
of four operations. A read is issued only while the queue has room for both
halves, counting those still in flight.

The operation register in front of the scheduler presents operations in
program order on ``op_valid``, ``op_ready`` and ``op``, and only once the
solve phase has begun and ``sched_zero_done`` is high. Once ``op_valid`` is
high it stays high, and ``op`` holds, until the operation is accepted.

Row interlock
~~~~~~~~~~~~~

An operation is held back while its SRC or its DST equals a row that
``sched_wr_busy`` and ``sched_wr_row0`` or ``sched_wr_row1`` flag as not yet
written. The check is registered, so it also covers the operation accepted in
the cycle before, which the scheduler flags only from the next cycle on. The
scheduler must therefore flag an accepted operation's DST from the cycle after
acceptance until its write has landed. SRC is compared for every code,
including CODE = 2, whose SRC is unused. That costs at most a few cycles when
firmware leaves SRC at a busy row.

Example: operation 5 is ``row 12 ^= row 3`` and operation 6 is
``row 20 ^= 7 * row 12``. Operation 5 is accepted in cycle t. Operation 6
reaches the output register in the same cycle, finds row 12 equal to the
accepted DST, and is not presented in cycle t+1. From t+1 the scheduler
flags row 12 busy, and operation 6 waits until the write of row 12 has
landed. It is presented in the cycle after the flag falls.

``seq_repair_go`` rises in the cycle after one in which every operation of
the program had been accepted, the zero fill was done and ``sched_wr_busy``
was 0. Because the last acceptance lies at least a cycle before that check,
the scheduler already flags its row, and the repair reads cannot overtake the
last solve write (design review finding R5). Two assertions in the RTL
check the interlock and this rule.

Tuple generator
---------------

After ``tuple_start`` the generator copies the block parameters, derives
A = 53591 + 997 J(K'), made odd, and B = 10267 (J(K') + 1), and forms
y = B + X*A for X = FIRST_ISI with a shift-and-add multiply of 24 cycles.
From there y grows by A for every ISI, also for the padding ISIs K to K'-1,
which are stepped over at one cycle each. The first table read is issued
30 cycles after ``tuple_start``. The ESI starts at FIRST_ISI, less K'-K when FIRST_ISI is
at least K', and counts up by one for each symbol.

Each tuple needs six Rand values (RFC 6330, section 5.3.5.1): Rand[y, 0, 2^20]
for Deg, Rand[y, 1, W-1] and Rand[y, 2, W] for a and b, and Rand[X, 3, 2],
Rand[X, 4, P1-1] and Rand[X, 5, P1] for d1, a1 and b1. A Rand value takes
V0 and V2 in one cycle and V1 and V3 in the next, one read from each table
memory per cycle, so a tuple occupies the table memories for 12 cycles and
the next tuple follows without a gap.

.. list-table:: Tuple pipeline (cycle 0 forms the tuple's first read address, which reaches the memory a cycle later)
   :header-rows: 1

   * - slot
     - reads in cycles
     - value ready
     - result
     - result ready
   * - Rand[y, 1, W-1]
     - 0, 1
     - 4
     - a = 1 + remainder
     - 16
   * - Rand[y, 2, W]
     - 2, 3
     - 6
     - b = remainder
     - 18
   * - Rand[X, 4, P1-1]
     - 4, 5
     - 8
     - a1 = 1 + remainder
     - 20
   * - Rand[X, 5, P1]
     - 6, 7
     - 10
     - b1 = remainder
     - 22, the tuple enters the queue
   * - Rand[y, 0, 2^20]
     - 8, 9
     - 12
     - d = min(Deg[v], W-2)
     - 15
   * - Rand[X, 3, 2]
     - 10, 11
     - 14
     - d1 = 3 if d < 4 and the bit is 1, else 2
     - 15

Each of the four remainders has its own reducer, which takes three bits of
the 32-bit value per cycle and finishes in 11 cycles. Reads are ordered so
that the values that need a reducer come first. The tuple enters the queue
22 cycles after its first read, and the next tuple, 12 cycles behind, writes
its first field in its own cycle 15, which is cycle 27 of the first. No
field is overwritten before its tuple is queued, and an assertion checks
this. Table 1 of RFC 6330, section 5.3.5.2, is a constant in
``fec_tuple_deg``, where f[0] and f[30] need no comparator.

Neighbour expansion
~~~~~~~~~~~~~~~~~~~

The expansion takes the oldest tuple and sends one row per cycle on
``nb_valid``, ``nb_ready``, ``nb_row``, ``nb_last`` and ``nb_esi``, as in
RFC 6330, section 5.3.5.3: the d LT rows b, b+a, b+2a, ... modulo W, then d1
PI rows W + b1, with b1 stepping by a1 modulo P1. Values of b1 from P to P1-1
send nothing. A PI step that lands on such a value steps again in the same
cycle, and a first b1 in that range is stepped on while the LT rows are
sent, even while the output is held, so a list of N rows takes N cycles.
Only a second such value in a row, which needs P1 - P of 2 or more and so no
supported K', costs a cycle of its own.
``nb_last`` marks the last PI row. The next tuple is taken in the cycle that
sends the last row, so a symbol's list follows the one before without a gap.
After REPAIR_COUNT symbols nothing more is read or sent until the next
``tuple_start``, which also clears the queue and the pipeline.

``tuple_start`` is sent in the cycle after the source phase ends without an
abort, so the generator runs ahead during the zero fill and solve, and the
table memories are read only while a block is in progress. An aborted block
never starts the generator.

Queue depth
~~~~~~~~~~~

Tuples wait in a queue of eight. The generator starts a tuple only while the
tuples in its pipeline and those in the queue number fewer than eight, so it
computes at most nine tuples ahead of the scheduler, counting the one being
expanded. With the two list buffers, the scheduler has 11 lists in hand when
the repair phase starts.

At B = 4 the scheduler reads a symbol of N neighbours in N cycles, and the
mean N is about 7.2, so the scheduler can take lists faster than the 12
cycles that the generator needs per tuple. The 12 cycles then set the repair
rate of ordinary traffic (3 cycles per beat against the 4 allowed). A block
near the repair envelope is different, because its mean N is close to 16: it
only needs the lists ahead of a run of short symbols, and the depth sets how
long such a run may be before the banks wait. A queue of four let a real
block at K' = 20, B = 4 and 16 repair symbols wait 12 read cycles and measure
4.127 cycles per beat (run 160). The plan, section Repair rate, derives the
depth of eight from the supply model. The queue's entries are clock-gated
registers of 47 bits, so the four added entries cost 188 flops (the tuple
generator synthesizes to 1,113 flops against 922 in release 1.0, run 180).

Setup and the 11 tuples held ahead take about 30 + 11*12 + 23 = 185
cycles, plus the expansion's loading of the two buffers, far less than the
zero fill and solve of any real program (at least about 2,500 cycles), so
all 11 lists are normally ready when the repair phase starts.

Limits
~~~~~~

* ISIs and ESIs are counted in 24 bits. An ISI of 2^24 or more, which only a
  block with K < K' and FIRST_ISI + REPAIR_COUNT near 2^24 reaches, wraps
  and gets the wrong tuple.
* The PI walk ends only if some step of b1 lands below P. With P = 0, or
  with a P1 that is not prime, it can run forever and the repair phase does
  not end. The COMMIT check does not refuse a P1 that is not prime
  (Sanaga-FEC interface, section Supported sizes).
* The reducers need a modulus of at least 1, that is W of at least 2 and
  P1 of at least 2.
