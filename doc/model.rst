Sanaga-FEC reference model
==========================

The reference model is a Python description of what the encoder must send for
a block. It computes the intermediate symbols C of a source block the way the
hardware does, by running the block's operation program on the symbol memory,
and checks the result against a direct solve of the precode equations. It then
produces every output beat with its ``m_axis_tuser`` and ``m_axis_tlast``.
The model knows nothing about cycles, banks or credits. It lives in
``model/`` and needs only Python 3 and NumPy.

The same code writes the test vectors that the testbench reads, the operation
programs that firmware loads, and the tables below.

What the model computes
-----------------------

The model follows RFC 6330 for everything that depends on K' alone:

* GF(256) arithmetic of section 5.7 with the polynomial
  x^8 + x^4 + x^3 + x^2 + 1. OCT_EXP and OCT_LOG are computed from the
  polynomial when the module loads.
* Rand (section 5.3.5.1) on the tables V0 to V3 that are loaded, Deg
  (section 5.3.5.2) with the 31 thresholds of its Table 1, and Tuple
  (section 5.3.5.4).
* Enc (section 5.3.5.3), which lists the d LT neighbours and then the d1 PI
  neighbours of an ISI as rows of C.
* J(K'), S, H and W from section 5.6, Table 2, for the 69 values of K' whose
  L = K' + S + H fits 512 bank rows (K' = 10 to 453). P = L - W and P1 is the
  smallest prime not below P (section 5.3.3.3).
* The L x L matrix A of section 5.3.3.4.2: S LDPC rows (G_LDPC,1, I_S,
  G_LDPC,2), H HDPC rows (MT * GAMMA, I_H) and K' LT rows for ISIs 0 to K'-1.

A block runs as in Sanaga-FEC interface, section Operation program. Row r of
the symbol memory starts as D[r]: zero for r < S + H, source symbol r - S - H
for the next K rows, and zero for the K' - K padding rows. The model applies
the operations of the block's program to these rows as byte arrays and then
compares every row with the solution of A * C = D from an independent
Gaussian elimination with row exchanges. It also encodes every ISI below K'
from the result, which must give back each source symbol and a zero symbol for
each padding ISI. That check covers the solve, the tuples and the neighbour
lists together, and it runs for every block that the model encodes.

The output of a block is its K source symbols with ESI 0 to K-1, then
REPAIR_COUNT symbols for the ISIs from FIRST_ISI upward with the padding ISIs
skipped. The ESI is the ISI below K and ISI - (K' - K) from K' upward. Every
beat carries ``m_axis_tuser`` = SBN << 24 | ESI, and ``m_axis_tlast`` is set
on beat B-1 of every symbol. The first block after reset has SBN 0, every
later block the SBN before plus 1 modulo 256, and a commit with SBN_LOAD
restarts the count at SBN_START.

Operation program
-----------------

The generator turns A into the identity with row operations of the three
kinds that the hardware runs (DST ^= SRC, DST ^= c * SRC, DST = c * DST), and
the same operations turn D into C in place. Row r must end as C[r], so the
pivot of column c is always row c and rows are never exchanged. For each pivot
column c the generator does the following:

#. If A[c][c] is 0, it adds to row c a row that has not been a pivot yet and
   has an entry in column c, scaled so that the pivot becomes 1.
#. If the pivot is not 1, it scales row c by the inverse of the pivot.
#. It clears column c in every row that has not been a pivot yet. A zero
   entry needs no operation.

A backward pass then clears the remaining entries above the pivots, from the
last pivot to the first. When that pass reaches a pivot, its row holds a
single 1, so each entry costs one operation and causes no fill-in. (Clearing
column c in every other row at step 3 instead makes the backward pass
unnecessary, and the generator tries that too, but it is rarely shorter.)

The order of the pivot columns is free, and it decides the length of the
program. The generator picks each next column by a cost over the rows and columns still
open. One cost is the Markowitz count (entries in the pivot row less one,
times entries in the pivot column less one). The other estimates the
operations that the pivot causes: its eliminations now and one backward step
for each entry left in its row, plus a fraction of the Markowitz count for the
fill-in.

Rows 0 to S+H-1 of D are zero for every block, and a row stays zero until a
row that is not zero is added to it. An operation whose source is still a zero
row leaves the memory unchanged, so it is left out of the program, and both
costs count a pivot row that is still zero as cheaper. The generator tries
eleven settings (natural order or one of the two costs with several weights,
and the backward pass or clearing every row at each pivot instead) and keeps
the shortest program, and of equal lengths the one with the fewest scaled
operations.

Every program is checked twice before it is used. Applied to A together with
the operations left out, it must give the identity. Applied to the identity
alone, it must give a matrix that equals A^-1 in every column from S+H up,
which means it gives C for any source block. Scale operations name their row
as both DST and SRC, XOR operations have COEF 0, and no-operations are never
generated.

Program lengths
~~~~~~~~~~~~~~~

The program length depends on the tables V0 to V3, because MT and the LT rows
are built from Rand. The table gives the length with the project's tables
(see `Random tables`_), how many of its operations are scaled, and the range
of lengths with eight other tables (SplitMix64 seeds 1 to 8), for the values
of K' up to two past the last one that fits 2,048 operations. "Singular"
means that A has no inverse with the project's tables. The RFC's values of
J(K') guarantee an inverse only with the standard's tables.

The last four columns are the solve time in cycles at G = 1, 2, 4 and 8. This
is an estimate from the model, not a measurement. It counts 3 cycles per group
of 4 beats for an XOR operation, 6 per group for a scaled one (which includes
a 4-cycle scale at 8 GF lanes), and 3 cycles between operations, with no
waits for row hazards. A blank means that L * G exceeds 512 or that the
program does not fit.

.. begin generated programs

===  ===  ==========  ======  ==============  ======  ======  ======  ======
K'   L    operations  scaled  other tables    G = 1   G = 2   G = 4   G = 8
===  ===  ==========  ======  ==============  ======  ======  ======  ======
10   27   280         275     266 to 281      2,502   4,167   7,497   14,157
12   29   358         352     330 to 353      3,201   5,331   9,591   18,111
18   39   613         299     588 to 618      4,572   7,308   12,780  23,724
20   41   666         339     657 to 683      5,010   8,025   14,055  26,115
26   47   883         403     835 to 890      6,504   10,362  18,078  33,510
30   51   1,020       420     996 to 1,071    7,377   11,697  20,337  37,617
32   53   1,127       438     1,043 to 1,108  8,073   12,768  22,158  40,938
36   57   1,300       499     1,237 to 1,331  9,294   14,691  25,485  47,073
42   63   1,480       563     1,505 to 1,617  10,566  16,695  28,953  53,469
46   69   1,745       568     1,705 to 1,737  12,171  19,110  32,988
48   71   1,728       632     1,752 to 1,903  12,261  19,341  33,501
49   72   1,861       630     1,828 to 1,914  13,053  20,526  35,472
55   78   2,212       707     2,113 to 2,193
60   83   2,340       776     2,420 to 2,573
62   85   singular
69   92   2,844       854     not run
75   102  3,455       904     not run
84   111  3,978       1,000   not run
88   115  4,168       1,071   not run
91   118  4,500       1,107   not run
95   122  4,926       1,125   not run
97   124  4,888       1,152   not run
101  128  5,337       1,190   not run
114  143  6,263       1,300   not run
119  148  6,851       1,347   not run
125  154  7,269       1,459   not run
127  156  7,318       1,430   not run
138  167  7,712       1,561   not run
140  169  8,760       1,568   not run
149  182  9,521       1,686   not run
153  186  9,712       1,703   not run
160  193  10,841      1,819   not run
166  199  11,109      1,902   not run
168  201  11,268      1,864   not run
179  212  12,327      2,042   not run
181  214  12,446      2,050   not run
185  218  13,147      2,070   not run
187  220  13,570      2,133   not run
200  233  14,821      2,370   not run
213  246  17,023      2,316   not run
217  256  16,771      2,365   not run
225  264  17,864      2,470   not run
236  275  19,559      2,552   not run
242  281  20,563      2,602   not run
248  287  21,649      2,703   not run
257  296  22,225      2,846   not run
263  302  24,194      2,856   not run
269  308  24,775      2,921   not run
280  319  26,355      2,994   not run
295  334  27,975      3,256   not run
301  340  30,109      3,293   not run
305  344  31,541      3,346   not run
324  365  33,015      3,461   not run
337  378  37,578      3,527   not run
341  382  34,982      3,632   not run
347  388  37,031      3,811   not run
355  396  39,945      3,770   not run
362  403  38,357      3,814   not run
368  409  39,240      3,902   not run
372  419  42,082      3,963   not run
380  427  43,406      4,029   not run
385  432  43,801      4,065   not run
393  440  46,084      4,132   not run
405  452  48,585      4,249   not run
418  465  50,647      4,442   not run
428  475  55,545      4,509   not run
434  481  53,221      4,591   not run
447  494  54,428      4,728   not run
453  500  60,639      4,839   not run
===  ===  ==========  ======  ==============  ======  ======  ======  ======

.. end generated programs

Supported sizes
---------------

A pair (K', B) is supported when L * G <= 512 with G = ceil(B/4) and the
program for K' has at most 2,048 operations. With the project's tables that
leaves the values of K' below, each with every B from 4 up to the limit
given. Every program length here is that of the project's tables, and the
lengths move by some tens of operations from one set of tables to another (see
the table above). Firmware that loads the standard's tables generates its
programs with them (``python3 model/gen_program.py K' --tables FILE``), and
the tool refuses a program longer than 2,048 operations.

The same list results with the standard's tables. The program
generator was run once for the 16 values of K' from 10 to 69 with a copy of V0 to V3
kept outside the repository: K' = 49 needs 1,867 operations and K' = 55 needs
2,264. With those tables A has an inverse for all 69 values of K' typed in, as
the RFC's choice of J(K') promises. That is weak evidence for the matrix construction, since a
wrong A would also be invertible most of the time.

.. begin generated supported

==  ==  ==========  =======  ======
K'  L   operations  B        G
==  ==  ==========  =======  ======
10  27  280         4 to 32  1 to 8
12  29  358         4 to 32  1 to 8
18  39  613         4 to 32  1 to 8
20  41  666         4 to 32  1 to 8
26  47  883         4 to 32  1 to 8
30  51  1,020       4 to 32  1 to 8
32  53  1,127       4 to 32  1 to 8
36  57  1,300       4 to 32  1 to 8
42  63  1,480       4 to 32  1 to 8
46  69  1,745       4 to 28  1 to 7
48  71  1,728       4 to 28  1 to 7
49  72  1,861       4 to 28  1 to 7
==  ==  ==========  =======  ======

.. end generated supported

Neighbour counts
----------------

A repair symbol reads N = d + d1 rows of C, and the bank bandwidth depends on
the mean of N. The table gives the mean and the share of symbols with N of 18
or more over 65,536 ISIs from K' upward with the project's tables, and the
same figures computed from the degree table alone (Rand taken as uniform).
At small K' the degree is capped at W-2, which lowers the mean and rules out
N >= 18 at K' = 10 (W = 17). The largest possible N is 32 (d = 30 and
d1 = 2).

.. begin generated statistics

===  ===  ======  =======  =========  ==============  ===============
K'   W    mean N  N >= 18  largest N  mean N (table)  N >= 18 (table)
===  ===  ======  =======  =========  ==============  ===============
10   17   6.52    0.0%     17         6.52            0.0%
26   37   7.14    6.1%     32         7.15            6.2%
49   61   7.17    6.2%     32         7.15            6.2%
101  113  7.13    6.0%     32         7.15            6.2%
===  ===  ======  =======  =========  ==============  ===============

.. end generated statistics

Random tables
-------------

The design does not depend on the values of V0 to V3, so the tests load
tables of the project's own. They are 1,024 words from the SplitMix64
generator with the seed 0x53414E4147412D31, taking the upper 32 bits of each
64-bit output, in the order V0[0] to V0[255], V1, V2, V3. Table memory 0 holds
V0 at words 0 to 255 and V1 at 256 to 511, and table memory 1 holds V2 and V3
alike. Every case loads these tables (the cases table below names the seed of
each). The source data of each case comes from the same generator with the
case's own seed, eight bytes per output, least significant byte first.

Test vector format
------------------

``model/gen_cases.py`` writes one folder per case under ``tests/cases/``.
Every file holds only hexadecimal numbers, one word per line, without a
prefix, so the testbench can read it with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``counts.hex``
     - 4 words of 32 bits
     - number of blocks, total source beats, total output beats, number of
       words in ``blocks.hex``
   * - ``blocks.hex``
     - 12 words of 32 bits per block
     - the values for BLOCK_SIZE, PRECODE0, PRECODE1, PRECODE2, SYMBOL,
       REPAIR_COUNT, FIRST_ISI, PROGRAM, SBN_START and COMMIT (bit 0 set,
       bit 1 = SBN_LOAD), then the block's expected SBN and its number of
       source beats K*B
   * - ``ops.hex``
     - 1,024 words of 64 bits
     - operation memory 0 words 0 to 511, then operation memory 1 words 0 to
       511, each the value of {MEM_WDATA_HI, MEM_WDATA_LO}. Operation n is in
       the low half of word n/2 when n is even. Unused words are 0
   * - ``tables.hex``
     - 1,024 words of 32 bits
     - table memory 0 words 0 to 511 (V0, V1), then table memory 1 (V2, V3)
   * - ``source.hex``
     - one 256-bit beat per line
     - every source beat of every block in order, byte 0 of the beat in bits
       7:0
   * - ``expect.hex``
     - one 289-bit beat per line (73 digits)
     - every output beat in order: bit 288 ``m_axis_tlast``, bits 287:256
       ``m_axis_tuser``, bits 255:0 ``m_axis_tdata``
   * - ``spans.hex``
     - 2 words of 32 bits per block
     - the block's span from its first repair beat to its last with
       ``m_axis_tready`` high, in cycles, and the read cycles in which its
       banks wait for a neighbour list, both from the supply model (see
       `Supply model`_)
   * - ``more.txt``
     - one case name per line, in the ``sizes`` folder only
     - the further cases that the ``sizes`` run loads after this one, in
       order (none is an empty file)

The testbench commits each block's parameter set just before it sends the
block's first beat, so every block has a commit of its own. All programs of a
case are loaded together before the first block, one after another from
operation 0. A case has at most 64 blocks, 16,384 source beats and 32,768
output beats, which are the testbench's array sizes.

The programs of one case must fit the 2,048 operations of the program memory.
The supply blocks of the ``sizes`` run can be of any K' from 10 to 49, and
K' = 49 alone takes 1,897 operations, so the generator packs them into
further cases (``sizes_2``, ``sizes_3`` and so on) and lists those in
``sizes/more.txt``. A block joins the first case that already loads its K',
else the first with room for its program, else a new case. The ``sizes``
case keeps its own fixed blocks and the K' = 20 supply blocks.

Before it writes a case, the generator reads the case back from the text it is
about to write, runs the model again from those lines alone (registers,
operation words, table words and source beats) and compares the result with
``expect.hex`` line by line. It also checks
``spans.hex`` against the supply model run on those lines, and the property
that each special case is there for, as listed below.

Cases
-----

Every case is independent of the others, except that ``sizes`` names its
further cases, whose blocks its run checks together with its own.

.. list-table::
   :header-rows: 1

   * - case
     - purpose
   * - ``short``
     - one small block for the reset, APB and back-pressure tests
   * - ``workload``
     - six blocks back to back with B = 4, 5, 6, 8 and 32 and 16 to 32 repair
       symbols each, from FIRST_ISI = K'. The sustained run and the power
       activity. Three programs are loaded, and blocks of one K' reuse them
       at different B
   * - ``sizes``
     - repair at B = 5, 6 and 7, whose tail groups are packed by bank mask,
       then five blocks of 16 repair symbols at K = K' = 20 for the repair
       envelope of the interface specification (section Throughput). Three
       lie exactly at the envelope, T = 4*(R*B - 1) + F - D, at B = 4, 7
       and 32, each with a first symbol shorter than the block's mean N
       (from ISI 919,377, 268,786 and 5,659,360). The generator takes for
       each the first 16 consecutive ISIs from K' up that qualify. Two more
       have a mean N*G of exactly 4*B, the bound promised before the
       envelope, at B = 7 (from ISI 142,165, inside the envelope) and at
       B = 4 (from ISI 1,587,934, outside it, where the first-to-last
       measure gives 255 / 63 = 4.048). Two more blocks at B = 4 come from
       the supply search (see `Supply model`_): the worst block inside the
       envelope at K' = 20, 17 repair symbols from ISI 5,800,469, and the
       block of 16 from ISI 6,818,880 that waited for lists with the
       four-entry queue. The last block, at B = 32 from ISI 6,818,874,
       waits for output credits. The checks need the three blocks at the
       envelope, the one outside it and every supply block but the credit
       block, over ``sizes`` and its further cases together
   * - ``sizes_2``
     - the supply block whose program does not fit beside those of
       ``sizes``: K' = 30, B = 24 and 16 repair symbols from ISI
       15,682,519, a real block inside the envelope whose banks waited 2
       read cycles for output credits while a group reserved them at its
       first read (1,020 operations). It carries the checks of ``sizes``
   * - ``small_k``
     - K = 1 and K = 6 at K' = 10, where the zero fill outlasts the source
       phase
   * - ``burst``
     - K' = 26 at B = 32 with the first two repair ISIs at N = 32. The
       generator takes the first pair of ISIs from K' up with the largest
       smaller N, and checks that both have N of 18 or more
   * - ``hazard``
     - a block whose last operation writes a row that ISI K' reads, with
       FIRST_ISI = K'. The generator takes the first of K' = 10, 12, 18, 20
       and 26 whose program ends that way with the project's tables (K' = 26
       at present). Were there none, it
       would take K' = 10 with the first table seed after the project's that
       gives the hazard. It checks the property in either case
   * - ``reencode``
     - K = 9 and K' = 10 with FIRST_ISI = 0 and 14 repair symbols: ISIs 0 to
       8 must equal the source symbols, ISI 9 is skipped, and ISIs 10 to 14
       follow with ESI 9 to 13. The generator checks both
   * - ``back_to_back``
     - four blocks alternating K' = 10 (K = 10) and K' = 12 (K = 11) with
       both programs loaded at different PROGRAM.BASE, and SBN_LOAD on the
       third block's commit, so the SBNs are 0, 1, 0, 1. A fifth block,
       SBN 2, is K' = 10 loaded with P1 = 13 in place of 11 (see below), 3
       repair symbols from ISI 191 with a third program

The fifth ``back_to_back`` block is there for the expansion's PI walk. For
every supported K' (10 to 49), P1 - P is 0 or 1, so the walk never meets two
values from P to P1-1 in a row, and the cycle in which the expansion sends no
row never comes. Firmware must load the RFC's P1 (Sanaga-FEC interface,
section Supported sizes), but PRECODE2 takes another, and the COMMIT check
refuses only a P1 below P or below 2. The bench uses that to reach the cycle,
with a prime P1 so that the walk ends. With P1 = 13 at K' = 10 (P = 10), the
values 10, 11 and 12 are passed over. P1 enters Tuple (a1 and b1), the PI walk
and, through the LT rows of ISIs 0 to K'-1, the precode matrix, so the
generator builds the block's matrix and program with it, and the supply model
gives its span. The ``pi_gap`` check needs a repair symbol that waits after
its first b1 and one that waits within the walk, and fails on the same case
with the RFC's P1. From ISI 191 they are these:

.. list-table::
   :header-rows: 1

   * - ISI
     - tuple (d, a, b, d1, a1, b1)
     - PI walk
     - cycles without a row
   * - 191
     - 2, 11, 1, 3, 12, 12
     - b1 = 12 steps to 11 and 10 on the two LT rows, 10 waits, then 9, 8
       and 7
     - 1
   * - 193
     - 2, 1, 15, 3, 1, 9
     - 9, then 10 and its lookahead 11, 11 waits, 12 waits, then 0 and 1
     - 2

ISI 192 passes over no value. ``gen_cases.pi_walk_waits()`` counts the cycles
with the RTL's rule.

For the repair envelope the generator takes N of every repair symbol from
Tuple, in output order, and splits each symbol into its G groups of 4 beats
(g_last beats in the last). At B mod 4 of 0 or 3 no tail is packed, so every
group takes N read cycles. T is the sum over the groups, F is N of the first
symbol, and D is the largest value of (beats from group j on - 1 - reads
after group j) over the groups j. D is g_last - 1 unless the last groups fall
short of one read per beat, which only N = 3 can do. The search runs over
windows of 16 ISIs with a vectorized Tuple, finds the windows whose T - F
is within the possible range of D of the limit, and checks those in full.
It takes about a second for all three blocks. As an example, the block at
B = 4 from ISI 919,377 has N = 5, 31, 31, 9, 5, 31, 18, 14, 5, 26, 4, 31,
5, 4, 6 and 29, so T = 254, F = 5 and D = 3, which is exactly
4*63 + 5 - 3.

Supply model
~~~~~~~~~~~~

The envelope assumes that a symbol's neighbour list is ready when the banks
want it. The lists come from the tuple generator, which starts one tuple every
12 cycles and keeps at most eight tuples queued or in flight. At the start of
the repair phase the two list buffers hold the first two lists, the expansion
holds the third, and the queue the next eight, so the banks have 11 lists in
hand. A run of symbols that read in fewer than 12 cycles each uses up that
stock, and the banks then wait. Until run 175 the queue held four tuples and
the banks held 7 lists, and until run 178 every PI value from P to P1 - 1 cost
the expansion a cycle.

``model/supply.py`` follows one block's repair phase cycle by cycle with
``m_axis_tready`` held high. It takes N of every symbol from Tuple and also
the rows, because a PI walk that meets two values from P to P1 - 1 in a
row costs the expansion a cycle without a list entry, and tail groups of one
or two beats pack by row class. Its parts are the ones of the plan: the generator, the tuple queue,
the expansion at one neighbour per cycle, the two list buffers with the first
group of a symbol read one entry behind the load, the bank reads in groups,
the 16 output credits per slice and the output path. ``replay()`` runs it on
any list of tuples, which is how the worst case below is built, and
``simulate()`` runs it on a block's own ISIs. The queue depth is a parameter,
so the model of the four-entry generator stays available. The plan gives no
latencies, so they were measured on the RTL in simulation. A scratch build of
the testbench with a probe module bound into the tuple generator, the repair
scheduler and the egress printed the cycle of every tuple start, tuple push,
queue pop, list entry write, bank read, symbol end and output beat of the
``sizes`` run (run 160). The table gives the shortest time seen for each
step, which is its time whenever the later step has nothing else to wait for.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
     - seen
   * - tuple start
     - its push into the queue (12 table reads, 3 cycles of read data and
       11 reduction steps)
     - 23
     - every one of 132 tuples
   * - push
     - pop into an idle expansion
     - 1
     - 28 tuples
   * - pop
     - the list's first entry written into a free buffer
     - 2
     - 64 lists
   * - entry written
     - bank read of it
     - 1
     - 1,484 entries
   * - last read of a symbol
     - next list entry written into its buffer
     - 1
     - 114 symbols
   * - last read of a block's first group
     - transfer of its first beat on ``m_axis``
     - 8
     - all 9 blocks

The model gives the span S from the first repair beat to the last and the
read cycles in which the banks wait, either for a list or for output
credits. A block with no such cycle takes S = T - F + D, as in the envelope.
Each waiting cycle adds one, so a block that waits can measure above 4 cycles
per beat inside the envelope.

With four queue entries the model gave the measured span exactly for all 15
blocks of the ``sizes`` and ``workload`` cases (run 160), 12 that do not wait
and three that do, and for all 25 blocks of the runs with ``m_axis_tready``
high (run 163). None of them waited for credits, so that part of the model
has not been compared with the RTL. With eight entries the blocks that waited
change as follows, and the other 12 keep their spans.

.. list-table::
   :header-rows: 1

   * - block (K', B, R, first ISI)
     - four entries: S, waiting
     - eight entries: S, waiting
   * - 20, 4, 16, 6,818,880
     - 260, 12
     - 248, 0
   * - 10, 4, 32, 10
     - 328, 144
     - 280, 96
   * - 26, 4, 32, 26
     - 328, 110
     - 280, 62
   * - 12, 5, 24, 12
     - 238, 15
     - 223, 0

The workload figure therefore falls from 2.583 to 2.205 cycles per beat
(280 / 127) once the RTL has eight entries. The testbench holds every block
to the model's span, so the new spans in ``spans.hex`` are checked when the
RTL with eight entries runs.

Search over real ISIs
^^^^^^^^^^^^^^^^^^^^^

``make supply-search`` (``model/gen_supply.py``) searches every supported
pair of K' and B (the plan, section Supported block sizes: B from 4 to 32,
and to 28 at K' = 46, 48 and 49), for every R from 16 to 64. It slides a
window of 64 consecutive ISIs over every ISI from K' to 2^24 - 1, and a
block of R symbols is the first R symbols of a window. A block counts if it
lies inside the envelope by its exact T. At B mod 4 of 1 or 2 the tail group
reads the packed count, which the search computes from each tuple's rows by
row class as the banks do (the largest class at a 1-beat tail, the larger of
classes 0 and 2 plus the larger of 1 and 3 at a 2-beat tail). D is the exact
drain of the block's groups.

Each window gets a bound on its span for every R, and the cycle model runs
the windows from the largest bound down. The bound has two parts.

* The span without waits, R*B - 1 - F plus the largest (reads up to the end
  of a group - beats before it) over the block's groups. The search takes it
  from one peak per symbol, so one pass over a window gives every R. Where a
  symbol can read in fewer than 12 cycles (B of 14 or less) the lists can
  bind, and a symbol-level estimate of the list supply takes its place where
  it is larger.
* The credit gain, B div 4 for every symbol of N = 3, less 7, which bounds
  the waits for output credits (the plan, section List supply).

From B = 15 on the bound is exact for a window without a gain, and it never
falls below the model, so the search stops at the first bound below the best
span and needs no margin. Below B = 15 the list estimate leaves out the PI
rows passed over, the credits and the output rate. It never exceeds the
cycle model and falls short by a few cycles: on random windows at every
searched B and K' it fell 0 to 6 cycles short (4,356 windows of 64 ISIs,
every R from 16 to 64, run 175). Blocks that wait many times fall further
short, because each wait can cost a cycle more than the estimate allows (9
at K' = 32, B = 4, R = 56 from ISI 13,086,062). There the cycle model runs
the windows until a bound falls 8 cycles, or twice the largest shortfall
seen so far in that search, below the best span found. That stopping rule
rests on the windows that were not simulated falling short by no more than
the margin, which the tests check on random windows only. Every simulated
window is also checked against its bound, and a credit wait above the gain
or a span outside the bound stops the search.

Besides the worst block for every R, the search looks for the worst block
that waits for credits at each K' and B, over every R by rate. It runs the
windows with a gain from the largest bound down until the bound falls below
the best rate found, or until 300 have run, which the result records as
not exhausted.

The result is the generated file ``model/supply_blocks.json``: one line per
K', B and R with the worst block inside the envelope, its T against the
envelope, span, read cycles waiting for lists and for credits, rate, the
number of windows inside the envelope and the number simulated, and one line
per K' and B with the worst block that waits for credits, the least margin
of the long-block bound (the plan, section Blocks of more than 64 symbols)
and the search's run time. The result holds for the tables it was run with,
by default the project's random tables. ``TABLES=FILE`` (``--tables``) takes
1,024 hex words in the order of the table memories, so that the search can
be repeated with the tables that a system loads. The case generator runs the
cycle model again on the worst block of every K' and B and on every block
above 4 cycles per beat, and needs the same figures.

The search of the release 1.2 design (runs 198 and 199) found no block inside the envelope above 4 at any pair, and every worst block measures at most 4.000. It simulated 164,956 windows. The table gives the result for each K'.

.. begin generated search

.. list-table::
   :header-rows: 1

   * - K'
     - B
     - worst rate
     - blocks that wait for lists, the highest rate (B, R, first ISI, waits)
     - worst block that waits for credits (B, R, first ISI, waits)
     - least margin beyond R = 64 (B)
   * - 10
     - 4 to 32
     - 3.486
     - 31, 2.800 (4, 64, 12,774,601, 215)
     - 2.871 (32, 16, 2,839,548, 1)
     - 167 (4)
   * - 12
     - 4 to 32
     - 3.822
     - 29, 2.858 (4, 60, 12,275,627, 210)
     - 3.169 (32, 17, 2,787,972, 1)
     - 140 (4)
   * - 18
     - 4 to 32
     - 4.000
     - 27, 3.276 (4, 41, 5,272,361, 68)
     - 3.810 (32, 18, 15,341,314, 1)
     - -27 (4)
   * - 20
     - 4 to 32
     - 4.000
     - 21, 3.257 (4, 45, 6,818,880, 5)
     - 3.990 (32, 16, 6,818,874, 1)
     - -18 (4)
   * - 26
     - 4 to 32
     - 4.000
     - 26, 3.442 (4, 37, 11,278,070, 33)
     - 3.985 (32, 17, 4,994,383, 1)
     - -29 (4)
   * - 30
     - 4 to 32
     - 4.000
     - 22, 3.371 (4, 38, 9,194,483, 82)
     - 3.994 (32, 16, 13,598,178, 1)
     - -35 (4)
   * - 32
     - 4 to 32
     - 4.000
     - 17, 3.469 (4, 36, 3,891,803, 55)
     - 3.971 (32, 17, 2,192,365, 1)
     - -48 (4)
   * - 36
     - 4 to 32
     - 4.000
     - 25, 3.483 (4, 36, 4,884,659, 17)
     - 3.939 (32, 19, 767,889, 1)
     - -12 (4)
   * - 42
     - 4 to 32
     - 4.000
     - 27, 3.430 (4, 38, 10,055,608, 42)
     - 3.941 (32, 17, 9,532,558, 1)
     - -8 (4)
   * - 46
     - 4 to 28
     - 4.000
     - 24, 3.351 (4, 38, 7,112,171, 8)
     - 3.856 (23, 19, 14,973,672, 2)
     - -19 (4)
   * - 48
     - 4 to 28
     - 4.000
     - 21, 3.303 (4, 44, 16,569,053, 84)
     - none
     - -9 (4)
   * - 49
     - 4 to 28
     - 4.000
     - 27, 3.406 (4, 36, 12,509,864, 33)
     - 3.142 (23, 20, 16,385,236, 2)
     - -36 (4)

.. end generated search

``make supply-long`` (``--long-check``) runs blocks of 128 and 256 symbols
through the cycle model against the long-block bound and writes
``model/supply_long.json`` (run 196).

Before the lookahead, the search of K' = 20, 32 and 49 at B from 4 to 14
found six blocks above 4 cycles per beat, all at B = 4 with 16 to 20 repair symbols and 1 to 3 waiting cycles,
the worst at 4.030 (K' = 20, R = 17 from ISI 5,800,469; run 175). None of
them waited because of the queue depth: each gave the same span with 4, 8,
16 or 64 queue entries. At K' = 20 and 32, P = 10 and P1 = 11, so a PI walk
that landed on row 10 cost the expansion a cycle without a list entry. At
B = 4 the banks read a list as fast as it is written, so once they had
caught up with the expansion, that cycle delayed the next list by one. The
RTL now steps over such a value in the cycle that sends the row before it,
and steps a first b1 in that range while the LT rows are sent, so a list of
N neighbours takes exactly N cycles while P1 - P is at most 1, as at every
supported K'. ``replay()`` and ``simulate()`` take ``lookahead``, on by
default. With it off and four queue entries they give the RTL of run 160.
With the lookahead, the 5,800,469 block takes 268 cycles and waits none, and
the block from ISI 6,818,880 takes 248 (3.937).

Any sequence of N
^^^^^^^^^^^^^^^^^

Real ISIs rarely give N = 3 (it needs d = 1, about one symbol in 200), so the
cycle model is also driven with synthetic tuples. ``gen_supply.py
--sequences`` builds blocks of the form: slow symbols, one filler symbol, a
run of m fast symbols, and one or two slow symbols at the end (optionally one
fast symbol first). The fast tuple has N = 3 and the fewest read cycles c_f
that any tuple of N = 3 gives at that B. The slow tuple has the largest N
(N_max = 31 at K' = 20, 32 at K' = 32 and 49) and the most read cycles c_s
that any tuple of that degree gives, packed tails included. The filler is the
tuple with the most read cycles that keeps the block inside the envelope. For
each R from 16 to 64 the smallest runs that fit are simulated, and the block
with the largest rate is kept. This family is a choice of the model, so its figures are
a lower bound on the worst case, not a proof of it.

At B = 4 the slow symbols before the run let the generator refill the queue,
so the run starts with all 11 lists in hand. List j of the run is then
ready 12*j - 97 cycles after the run's first read, one list per 12 cycles
from the twelfth on, while the banks would start symbol j after 3*j cycles.
A run of m fast symbols and the symbol after it therefore wait

  W = (12 - c_f)*m - 97 = 9*(m - 11) + 2

read cycles for m of 11 or more, which the model gives exactly for m = 11 to
25 (a model test). The envelope sets m. With F = 31 and D = 3 it allows
31*(R - m - 1) + 3*m + f <= 16*R + 24, where f is the filler's read cycles,
so m grows as about (15*R - 52)/28. A block at the envelope then measures
S = 4*(4*R - 1) + W plus a few cycles of credit waiting.

In long blocks the fast share of the symbols at the envelope is (c_s -
4*B)/(c_s - c_f), and each fast symbol takes max(12, B) cycles instead of
c_f, 12 because of the list supply and B because of the output at one beat
per cycle. The rate tends to

  4 + (c_s - 4*B)*(max(12, B) - c_f) / ((c_s - c_f)*B).

Holding 11 lists ahead only delays the onset, so the limit is the same as with
the four-entry queue. With the plan's N = 3 against N = 33 at B = 4 it gives
the plan's 4 + 9*17/120, about 5.28. The model on the same family gives 4.808
at R = 64, 5.050 at R = 256 and 5.097 at R = 1,024 at K' = 20 and B = 4,
against the limit of 5.205.

The table gives, for K' = 20, c_f and c_s, the largest rate of the family at
R = 16, 32 and 64 with its read cycles waiting for lists and for credits, the
shortest run of fast symbols after slow ones that waits for a list, the
smallest R at which a block with list waiting exceeds 4, and the limit for
long R (run 176). K' = 32 and 49, where N_max is 32, give up to 0.14 cycles
per beat more (``model/supply_sequences.json``).

.. list-table::
   :header-rows: 1

   * - B
     - c_f
     - c_s
     - R = 16 (lists + credits)
     - R = 32
     - R = 64
     - shortest run that waits
     - smallest R above 4 by list waits
     - limit for long R
   * - 4
     - 3
     - 31
     - 4.048 (0 + 3)
     - 4.417 (47 + 6)
     - 4.808 (200 + 6)
     - 11
     - 22
     - 5.205
   * - 5
     - 4
     - 40
     - 4.038 (0 + 3)
     - 4.277 (38 + 7)
     - 4.571 (177 + 6)
     - 13
     - 25
     - 4.889
   * - 6
     - 5
     - 48
     - 4.032 (0 + 3)
     - 4.147 (19 + 9)
     - 4.402 (145 + 9)
     - 15
     - 28
     - 4.651
   * - 7
     - 6
     - 62
     - 4.027 (0 + 4)
     - 4.099 (11 + 12)
     - 4.304 (125 + 12)
     - 18
     - 31
     - 4.520
   * - 8
     - 6
     - 62
     - 4.094 (0 + 12)
     - 4.110 (0 + 28)
     - 4.209 (68 + 39)
     - 22
     - 42
     - 4.402
   * - 9
     - 7
     - 71
     - 4.077 (0 + 11)
     - 4.101 (0 + 29)
     - 4.134 (27 + 52)
     - 29
     - 54
     - 4.304
   * - 10
     - 8
     - 79
     - 4.069 (0 + 11)
     - 4.088 (0 + 29)
     - 4.099 (0 + 63)
     - 43
     - none up to 64
     - 4.220
   * - 11
     - 9
     - 93
     - 4.074 (0 + 13)
     - 4.083 (0 + 31)
     - 4.098 (0 + 69)
     - 86
     - none up to 64
     - 4.159
   * - 12
     - 9
     - 93
     - 4.105 (0 + 20)
     - 4.115 (0 + 44)
     - 4.128 (0 + 98)
     - none
     - none up to 64
     - 4.134
   * - 13
     - 10
     - 102
     - 4.082 (0 + 19)
     - 4.108 (0 + 46)
     - 4.116 (0 + 97)
     - none
     - none up to 64
     - 4.125
   * - 14
     - 11
     - 110
     - 4.085 (0 + 19)
     - 4.096 (0 + 46)
     - 4.108 (0 + 97)
     - none
     - none up to 64
     - 4.117

A block inside the envelope can wait for lists once it holds a run of fast
symbols as long as the table's shortest run, from 11 at B = 4 to 86 at
B = 11, since such a run reads far less than the envelope allows. From B = 12
on the output takes at least 12 cycles per symbol and no run waits. For a
block above 4 cycles per beat, list waiting needs that run together with
enough slow symbols to reach the envelope. Within the family no block of 21
or fewer repair symbols at B = 4 exceeds 4 through list waiting, and the
bound rises to 24, 27, 30, 41 and 53 symbols at B = 5 to 9. At B = 10 and
above no block of up to 64 symbols does.

The output credits limit the rate on their own. A group of four beats with
three neighbours reads in 3 cycles and its beats leave in 4, so a run of fast
symbols builds up beats in the output FIFO. Once the 16 credits of a slice
are taken, the banks wait. The envelope counts these symbols at c_f cycles,
so the block takes longer than T - F + D. In the family this alone puts
blocks of 16 symbols above 4 at every searched B (4.027 to 4.105). It is a
limit of the envelope's assumption that the banks never idle, not of the
list supply, and it is listed as a miss of the promise together with the
list-supply limit.

.. begin generated cases

.. list-table::
   :header-rows: 1

   * - case
     - blocks (K/K' B REPAIR_COUNT FIRST_ISI)
     - source beats
     - output beats
     - operations
     - tables
   * - short
     - 10/10 4 4 10
     - 40
     - 56
     - 280
     - project
   * - workload
     - 10/10 4 32 10, 26/26 4 32 26, 12/12 5 24 12, 10/10 8 24 10, 26/26 6 16 26, 12/12 32 16 12
     - 824
     - 2,000
     - 1,521
     - project
   * - sizes
     - 12/12 5 12 12, 18/18 6 12 18, 20/20 7 12 20, 20/20 7 16 142165, 20/20 4 16 1587934, 20/20 4 16 919377, 20/20 7 16 268786, 20/20 32 16 5659360, 20/20 4 16 6818880, 20/20 4 17 5800469, 20/20 32 16 6818874, 18/18 4 16 12568425
     - 2,260
     - 4,048
     - 1,637
     - project
   * - sizes_2
     - 30/30 24 16 15682519, 30/30 32 16 13598178
     - 1,680
     - 2,576
     - 1,020
     - project
   * - small_k
     - 1/10 4 8 10, 6/10 4 8 10
     - 28
     - 92
     - 280
     - project
   * - burst
     - 26/26 32 2 839
     - 832
     - 896
     - 883
     - project
   * - hazard
     - 26/26 4 4 26
     - 104
     - 120
     - 883
     - project
   * - reencode
     - 9/10 4 14 0
     - 36
     - 92
     - 280
     - project
   * - back_to_back
     - 10/10 4 3 10, 11/12 4 3 12, 10/10 4 3 10, 11/12 4 3 12, 10/10 4 3 191 (P1 = 13)
     - 208
     - 268
     - 920
     - project

.. end generated cases

Running the model
-----------------

All commands run from the top of the repository.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``python3 model/gen_cases.py``
     - writes every case (about 3 seconds); ``--check`` compares with the
       files in the repository instead
   * - ``python3 model/gen_supply.py``
     - searches the ISIs for the worst blocks at every supported K' and B and
       writes ``model/supply_blocks.json`` (8,284 s with ``--jobs 12``,
       ``make supply-search``); ``--long-check`` writes
       ``model/supply_long.json`` and ``--sequences``
       ``model/supply_sequences.json``
   * - ``python3 model/gen_doc.py``
     - fills in the generated tables of this document (about three minutes);
       ``--check`` fails if they are out of date
   * - ``python3 model/gen_program.py K'``
     - prints the program for one K' as operation words, with the project's
       tables or with ``--tables FILE`` (1,024 words, V0 first)
   * - ``python3 -m pytest tests/model``
     - runs the model's unit tests (about 35 seconds)

The unit tests cover the GF(256) field laws over every pair and triple, the
degree table against the steps 2^20/(d(d-1)) that it rounds, the parameter
rows (S and W prime), Rand and Tuple against values worked out by hand from
the RFC's formulas with simple tables, the LDPC and HDPC relations written out
a second way, program correctness, re-encoding, the register words, the
repair envelope's T, F and D (on the block of run 110 and on short last
groups), the supply model against the 15 spans measured on the RTL in run
160 and its read cycles against N*G, its estimate against the model, and
the committed cases. Each check that takes an input (field laws, degree table,
parameter rows, precode relations, program checks, encoder model, case files
and the special cases) has a companion test that feeds it a wrong input (a
changed table entry, product, operation, digit, SBN or span, a case without
its block that waits for lists, and a tuple generator of 11 cycles) and
expects it to fail.

Limits of the model
-------------------

* The typed-in RFC figures (Table 1, the rows of Table 2 and the formulas of
  sections 5.3.3.3, 5.3.5 and 5.7) were compared with the RFC's text as
  quoted in open implementations and with their code, not with a copy of the
  RFC itself. The standard's tables V0 to V3 are not in the repository, and
  no output of the model has been compared with another encoder.
* The program lengths in the tables hold for the project's tables. With them
  A is singular at K' = 62, which cannot happen with the standard's tables.
* The solve times are estimates from operation counts and ignore row hazard
  waits and the scale pipeline.
