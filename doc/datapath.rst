Data path
=========

The data path moves every beat from the ingress through the symbol banks of
the four slices to the egress. The bank scheduler (``fec_bank_sched``) sends
one command per cycle, and all four slices (``fec_slice``) execute it on their
own 8 bytes of the beat. Slice k holds bytes 8k to 8k+7 of every beat, so the
scheduler never needs to know which slice it talks to. Groups of up to four
beats collect in each slice's accumulators and move into its 16-beat output
FIFO. The egress (``fec_egress``) pops the four FIFOs in lockstep and drives
``m_axis_*``.

Beat j of row i lies in bank (i + j) mod 4 at address i*G + floor(j/4), with
G = ceil(B/4). i mod 4 is called the row's class. The four beats of a group
therefore sit at one address in four different banks, and beat position
p = j mod 4 of row i is found in bank (i + p) mod 4.

Slice commands
--------------

A command is valid on ``sched_*`` in cycle 0, straight from the scheduler's
registers. The slice registers it at its west edge in cycle 1 and drives the
bank pins from those registers. Read data is in the read registers inside
``fec_sram_512x64`` in cycle 3, and the accumulators take it at the end of
cycle 3.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - scheduler
     - ``sched_*`` and ``src_data`` driven from registers
   * - 1
     - slice, west edge
     - command input registers, bank ``en``, ``we``, ``addr`` and write
       data at the macro pins
   * - 2
     - bank
     - the macro has sampled the command and reads
   * - 3
     - read registers
     - lane rotation, scale lanes and XOR into the accumulators or the hold
       registers at the end of the cycle
   * - 4
     - accumulators
     - ``sched_push`` beats move into the output FIFO at the end of the cycle
   * - 5
     - output FIFO
     - a group is readable by the output register
   * - 6
     - output register
     - ``out_data``, if the egress popped in time
   * - 7
     - egress register
     - ``m_axis_tdata``

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - acts in cycle
     - meaning
   * - ``sched_bank_en``
     - 4
     - 1
     - bank b is accessed
   * - ``sched_we``
     - 1
     - 1
     - the accessed banks are written, else read
   * - ``sched_addr``
     - 36
     - 1
     - address of bank b in bits 9b+8 to 9b
   * - ``sched_lane``
     - 8
     - 1, 3
     - beat position of bank b in bits 2b+1 to 2b: a read adds into
       accumulator (or hold register) ``lane``, a write takes its data from
       accumulator ``lane``
   * - ``sched_wr_src``
     - 4
     - 1
     - bank b writes ``src_data`` (a source beat)
   * - ``sched_wr_acc``
     - 1
     - 1
     - the written banks take accumulator data (a solve write-back). Banks
       written with neither flag are written with zeros
   * - ``sched_rd_hold``
     - 1
     - 3
     - all four hold registers are loaded, each with the XOR of this
       command's reads whose lane names its position, or with zero if none
       does. The reads do not add into the accumulators. The scheduler sets it only at the
       start of a scaled group, with that group's reads
   * - ``sched_clear``
     - 1
     - 3
     - the accumulators start from zero with this command's data
   * - ``sched_src_beat``
     - 1
     - 3
     - ``src_data``, delayed by two registers, is added into accumulator 0
   * - ``sched_push``
     - 3
     - 4
     - accumulators 0 to n-1 move into the output FIFO (n from 0 to 4)
   * - ``sched_scale``
     - 1
     - 3
     - one scale step: hold register ``sched_scale_beat`` times
       ``sched_coef`` is added into the accumulator of the same position
   * - ``sched_scale_beat``
     - 2
     - 3
     - beat position of the scale step
   * - ``sched_scale_step``
     - 1
     - 3
     - with ``GF_LANES`` = 4, bytes 0 to 3 (0) or 4 to 7 (1) of the beat.
       Always 0 with 8 lanes
   * - ``sched_coef``
     - 8
     - 3
     - GF(256) coefficient of the scale step
   * - ``src_data``
     - 64
     - 1
     - the slice's share of the source beat (bits 64k+63 to 64k of the
       ingress beat for slice k)
   * - ``out_pop``
     - 1
     - 
     - from the egress, registered at the east edge; the FIFO head moves
       into the output register in the next cycle
   * - ``out_data``
     - 64
     - 
     - output register

Only ``sched_bank_en``, ``sched_clear``, ``sched_src_beat``, ``sched_push``
and ``sched_scale`` are reset in the slice. The other fields are ignored
unless one of these is set, except ``sched_rd_hold``, which loads the hold
registers in any command. Writes are blocked while ``scan_en`` is high.

The three kinds of traffic use the command as follows.

* A source beat is one command: a write of ``src_data`` to one bank, with
  ``sched_clear``, ``sched_src_beat`` and ``sched_push`` = 1. The beat passes
  through accumulator 0 and reaches the output FIFO five cycles after the
  command, exactly like the last read of a repair group. Source beats of the
  next block can therefore follow a repair group in the next cycle without
  overtaking it.
* A repair group of N neighbours is N read commands (fewer with packing).
  The first has ``sched_clear``, the last has ``sched_push`` set to the
  group's beats. For row i, ``sched_lane`` of bank b is (b - i) mod 4.
* A solve group is described in `Solve operations`_.

For example, neighbour row 9 of a symbol with B = 8 reads group 1 with
``sched_addr`` = 9*2 + 1 = 19 in all four banks and lanes 3, 0, 1, 2 for banks
0 to 3, because beat 4 of row 9 lies in bank (9 + 4) mod 4 = 1.

Solve operations
----------------

Operations run group by group, and each group follows a fixed pattern
relative to its start cycle s. The scale lanes handle 8 bytes per cycle with
8 lanes, so a group takes 4 scale steps, and 8 steps with 4 lanes.

.. list-table::
   :header-rows: 1

   * - code
     - cycle s
     - cycle s+1
     - scale steps
     - write-back
     - next group
   * - DST ^= SRC
     - read SRC, clear
     - read DST
     - none
     - s+5
     - s+3
   * - DST ^= c*SRC
     - read SRC into hold
     - read DST, clear
     - s+1 to s+S
     - s+S+3
     - s+S
   * - DST = c*DST
     - read DST into hold
     - 
     - s+1 to s+S, clear on the first
     - s+S+3
     - s+S

S is the number of scale steps (4 or 8). An update issued in cycle t lands in
the accumulators at the end of t+3, and a write-back issued in cycle t reads
them in t+1. A group therefore starts only when no queued write-back falls in
one of its read cycles and none is queued more than 2 cycles ahead (3 for
scaled groups). This rule gives the periods above in steady state. It also
holds an XOR group one extra cycle after a scaled one, and it keeps a group
that starts late (for example after a hazard wait) from colliding with an
older write-back. The tail group of a row accesses only the banks of its
t = B mod 4 beats, so unused bank words never take part.

An operation is accepted (``op_ready``) when the zero fill has finished, the
previous operation has started its last group, one of the two outstanding
destination slots is free, and neither SRC nor DST of the new operation is a
destination row whose write-back has not been issued. The last check repeats
the sequencer's own interlock. ``sched_wr_busy`` clears in the cycle after the
last write-back of an operation is issued, so an operation accepted then reads
its rows two cycles after the write reached the macro. NOP operations are
accepted at once and issue nothing.

Source writes and zero fill
---------------------------

``sched_zero_done`` rises when every zero row of the block has been written
and the block's last source beat has been issued, and it falls with the next
``ing_block_start``. It stays low after ``ing_block_abort``.

Each bank has its own zero-fill counter, which walks the addresses of rows 0
to S+H-1 and then of rows S+H+K to L-1. It writes whenever the bank is not
taken by the cycle's source beat, so three banks fill during the source phase
and all four after it. Padding beats after an early ``s_axis_tlast`` are
written like source beats. They are never read, because the block skips its
solve and repair.

Repair reads
------------

The scheduler keeps a whole neighbour list, up to 33 entries, because it reads
the list once per group. Two list buffers alternate, so the next list loads
from the tuple generator while the current symbol is read. The first group of
a symbol is always a full group (B is at least 4), and it reads the list
while the list is still loading, each entry in the cycle after it was
written. The group then ends only once the list's last entry has been read.
Later groups, and the tail packing below, see the whole list. Both buffers
are emptied by ``tuple_start``.

Reading the first group behind the load matters when a short symbol comes
before a long one. A symbol's reads take N*G cycles, while its successor's
list loads at one neighbour per cycle. Had the scheduler waited for whole
lists, a symbol of N = 4 at B = 7 (8 read cycles) followed by one of N = 31
would leave the banks idle for 23 cycles, and a block exactly at the
interface's repair bound missed it at 4.811 cycles per beat (run 106).

A full group reads one neighbour per cycle on all four banks. In a tail group
of t beats, a neighbour of class r needs banks r to r+t-1 (mod 4), and reads
are packed as follows:

* t = 1: the first pending neighbour of each class, up to four per cycle;
* t = 2: the first pending neighbour, of class r, together with the first
  pending neighbour of class r+2 (mod 4);
* t = 3: one neighbour per cycle.

A symbol of N neighbours takes N*G read cycles without packing. With B = 6 and
the classes 0, 1, 2, 3 among the neighbours of a symbol, for example, the tail
group pairs classes 0 and 2, then 1 and 3, and takes 2 cycles instead of 4.

Credits and the egress sideband
-------------------------------

The scheduler counts free entries of the slice output FIFOs as credits, 16
after reset. A source beat takes one credit when it is issued. A repair group
takes its beats in credits when its last read issues, and that read waits
until there are that many. The group's earlier reads need no credit, since
only its push fills FIFO entries. Until release 1.1 a group took its credits
at its first read, which held them over its whole read time and made real
blocks wait inside the repair envelope (the plan, section List supply). The
egress returns one credit with every pop
(``eg_credit``), which frees its FIFO entry one cycle later. Because every
push lands at least five cycles after its command, a returned credit can be
used at once.

``sched_src_room`` is a register that is high when at least 3 credits will
be free in the next cycle. The ingress asserts ``s_axis_tready`` only with
``sched_src_room``, because up to three beats can be in flight between the
pins and the scheduler. A source beat holds its credit for about 5 cycles
with ``m_axis_tready`` high, so 16 entries keep the source path at one beat
per cycle.

Every command with a push is announced to the egress in the same cycle on
``sched_push_*``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sched_push_valid``
     - 1
     - a group enters the slice FIFOs five cycles later
   * - ``sched_push_beats``
     - 3
     - its beats, 1 to 4
   * - ``sched_push_first``
     - 1
     - it is the first group of a symbol, and the fields below are the
       symbol's sideband
   * - ``sched_push_esi``
     - 24
     - ESI of the symbol (the source symbol index, or ``nb_esi`` of its list)
   * - ``sched_push_sbn``
     - 8
     - SBN, taken from ``seq_sbn`` at ``ing_block_start``
   * - ``sched_push_symbol_beats``
     - 6
     - B of the block, for ``m_axis_tlast``

Egress
------

The egress delays each announcement by two registers and then counts the
announced beats as available. It keeps the sideband of up to 8 symbols in a
queue and counts beats to find ``m_axis_tlast``. A pop reaches the slices in
the next cycle, the data is on ``out_data`` one cycle after that, and it is
written into the egress FIFO at the end of that cycle. The egress FIFO has
four entries, and its head is the egress register. The number of
beats in the egress register, in the FIFO entries and in flight from the
slices the occupancy. A pop is issued while the occupancy is below four,
counting a transfer in the same cycle, so a steady stream pops once per
cycle.

Every slice has its own pop register in the egress, and the top wires
``out_pop[k]`` of the egress to the one-bit ``out_pop`` port of slice k. The
four registers and a fifth, ``pop_sent``, which feeds the egress counters
and ``eg_credit``, always load the same value. The layout can therefore place
each pop register at the east edge of its slice. In run 017 a single pop
register beside the scheduler drove all four slices from about 3 mm away and
met the top's share of the ``out_pop`` budget by 0.04 ns.

``m_axis_tready`` has about 2.7 ns inside the block, so it drives the load
enable of the egress register and otherwise only selects between two next
values that are ready from registers. The registers that it reaches are these:

.. list-table::
   :header-rows: 1

   * - register
     - next value with ``m_axis_tready`` high
     - next value with ``m_axis_tready`` low
   * - egress register (clock gate enable)
     - loads
     - loads only when ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - high if a FIFO entry or a beat on ``out_data`` is there
     - stays high, or goes high with a beat on ``out_data``
   * - ``out_pop[3:0]``, ``pop_sent``
     - pop if the occupancy less ``m_axis_tvalid`` is below 4
     - pop if the occupancy is below 4
   * - ``entry_read``
     - advances past the entry that the egress register takes
     - holds
   * - ``entry_count``
     - plus the stored beat, less the one taken
     - plus the stored beat

The two next values are kept as nets in the RTL (attribute ``keep``), so that
synthesis leaves only one multiplexer between the pin and each of these
registers. Both pop values also need a beat to be available. The available
count takes a pop off one cycle late, from ``pop_sent``, and a pop is allowed
while more beats are available than ``pop_sent``. The decisions are the same
as those of a count that is updated in the cycle of the pop, but the pin stays
out of the counter.

A beat on ``out_data`` is written into the next FIFO entry whenever the
egress register holds a beat, even if a transfer moves the new beat straight
into the egress register in the same cycle. The read pointer then skips that
entry. Because of this, the entries' clock gates do not depend on
``m_axis_tready``. The cost is one entry write for each beat of a stream that
flows without stalls.

A group whose last read issues in cycle 0 while the output path is empty
reaches the egress register in cycle 7: announced at the egress in cycle 1,
available in cycle 3, popped from a register in cycle 4, read from the slice
FIFO in cycle 5 and on ``out_data`` in cycle 6. Its other beats follow one
per cycle. The late update of the available count leaves this unchanged,
since every pop decision is the same. The assertion ``first_beat_latency`` in
``fec_egress`` checks the 7 cycles whenever the path is empty and
``m_axis_tready`` stays high, which is within the 8 cycles that the credit
scheme allows.

Ingress
-------

``s_axis_tdata`` is captured in registers at the pins whenever
``s_axis_tready`` is high. The handshake of the pins is decoded in the same
cycle into the beat's position, the block state and the next
``s_axis_tready``, so that the ready falls right after the last beat of a
block. One cycle later the ingress presents the beat to the scheduler:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ing_beat_valid``
     - 1
     - a source or padding beat; the scheduler issues it in the next cycle
   * - ``ing_beat_index``
     - 5
     - beat j within its symbol
   * - ``ing_beat_symbol``
     - 10
     - source symbol index, which is also its ESI
   * - ``ing_beat_last``
     - 1
     - j = B-1
   * - ``ing_block_start``, ``ing_source_done``, ``ing_block_abort``,
       ``ing_error_early``, ``ing_error_late``
     - 1
     - pulses in the cycle of the beat concerned
   * - ``src_data``
     - 256
     - the beat, zero for padding, one cycle after ``ing_beat_valid``

``s_axis_tready`` is high in the source phase with ``sched_src_room``, and
before a block with ``seq_armed`` and ``sched_src_room``. Between blocks it is
also low in the three cycles after ``cfg_commit``, while the committed set
changes. A commit during a source phase does not hold the ingress, because the
block keeps the set it started with, so its beats still pass at one per cycle.
``ing_source_done`` and ``ing_block_abort`` come together on the last beat of
an aborted block: the tlast beat when it ends a symbol, else the last padding
beat, and beat K*B-1 when tlast is missing. Padding beats are generated one
per cycle while ``sched_src_room`` is high.

Discard
~~~~~~~

A discard accepts beats and drops them, up to and including the next beat
with ``s_axis_tlast``. ``s_axis_tready`` is high throughout, whatever the
credits, and ENABLE = 0 does not stop it. A discard follows a missing tlast, a
``cfg_resync``, or a core reset that cut a block. There is only one discard
request, so a ``cfg_resync`` while a discard is running or pending, including
the cycle of its last beat, changes nothing. A ``cfg_resync`` during a source
phase is held until that phase has ended. ``ing_busy_discard`` is high while a
discard is running or pending, which keeps ``seq_armed`` low.

The flag ``inside_block`` is set by every accepted beat without
``s_axis_tlast`` and cleared by every accepted beat with it, discarded beats
included. Its reset is ``link_rst_n``, the synchronized ``presetn`` in the
``clk`` domain, so ``rst_n`` leaves it alone. When the flag is set in the first
cycle after ``rst_n``, the ingress starts a discard. For example, after a core
reset that follows beat 15 of a 40-beat block, beats 16 to 39 are dropped
while ENABLE is still 0, and the next block is taken whole once firmware has
enabled the encoder again. After a core reset between blocks, or together with
``presetn``, the flag is clear and nothing is dropped.

``presetn`` can clear the flag asynchronously in any cycle, also in the one
where the ingress decides on the discard. That decision therefore reads
``inside_block_sampled``, a copy of the flag taken at every clock edge.

Clock gating
------------

Register groups that load under an enable have their own ``fec_clock_gate``,
with ``scan_en`` on the test enable:

* slice: each of the 16 output FIFO entries, each of the four accumulators,
  the hold registers, the output register and the two source delay
  registers;
* egress: the egress register and each of the three FIFO entries;
* ingress: the input registers at the pins and the ``src_data`` register.

The command registers of the slice and the scheduler load in every cycle and
are not gated. The neighbour list buffers use plain enables, because each
entry is only 11 bits wide.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - module
     - assertion
     - checks
   * - ``fec_bank_sched``
     - ``one_access_bank0`` to ``one_access_bank3``
     - at most one access per bank in each issued command
   * - ``fec_bank_sched``
     - ``no_mixed_access``, ``one_push``
     - no read together with a write, no repair push with a source beat
   * - ``fec_bank_sched``
     - ``credits_kept``
     - credits stay between 0 and 16
   * - ``fec_bank_sched_solve``
     - ``one_read``, ``read_or_write``, ``line_free``, ``steps_apart``
     - the solve patterns never overlap
   * - ``fec_bank_sched_repair``
     - ``reads_match_banks``
     - packed reads use disjoint banks
   * - ``fec_bank_sched_repair``
     - ``list_length``, ``list_not_empty``
     - lists have 1 to 33 entries
   * - ``fec_slice_fifo``
     - ``no_overflow``, ``no_underflow``
     - the credits keep the output FIFO within its 16 entries
   * - ``fec_egress``
     - ``symbol_room``, ``symbol_known``, ``entries_room``
     - sideband queue and egress FIFO limits
   * - ``fec_egress``
     - ``entries_behind_head``, ``pop_counted``
     - FIFO entries are held only behind a valid egress register, and no
       beat is popped that was not available
   * - ``fec_egress``
     - ``first_beat_latency``
     - the 7-cycle latency above
   * - ``fec_ingress``
     - ``no_start_in_discard``, ``discard_drops_beats``
     - no block starts while a discard is running or pending, and no dropped
       beat reaches the scheduler
   * - ``fec_ingress``
     - ``inside_block_follows_beats``
     - ``inside_block`` is clear after ``link_rst_n`` and then shows whether
       the last accepted beat came without ``s_axis_tlast``
