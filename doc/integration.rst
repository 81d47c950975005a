Integration notes
=================

Sanaga-FEC is delivered to chip integration as one hard macro, ``sanaga_fec``,
3,840 x 2,560 um, which contains four placed instances of the hardened
partition ``fec_slice``. The packet engine connects on the west edge, the
framer on the east edge, and the APB bus, test, clocks and resets on the
south edge. The plan gives the floorplan and the clocking behind these notes,
and the interface specification (Sanaga-FEC interface) gives the full port
table and the behaviour at the ports.

Deliverables
------------

``make views RUN=NAME`` writes every view below to build/views from the
routed layouts of a build, with a MANIFEST of each file's size, SHA-256,
commit and run, and then reads every view back with KLayout and OpenSTA
(runs 121 and 122). ``make signoff`` runs it as its last step. The Liberty of
the slice and of the whole block is written one corner a session, each from
that corner's own extraction (run 120). The whole block's Liberty leaves out
exceptions given with ``-through`` or ``-to``, so it can read tighter than
the block itself. Section Views gives the files of each mode and how they
read.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - content
   * - GDS
     - ``fec_slice``, ``sanaga_fec``
     - the slice alone, and the top with the four slices merged in
   * - LEF abstract
     - ``fec_slice``, ``sanaga_fec``
     - outline, pins, blockages and supply pins
   * - Liberty
     - ``fec_slice``, ``sanaga_fec``
     - timing views at the slow, typical and fast corners, at the top one
       for each mode
   * - netlist
     - ``fec_slice``, ``sanaga_fec``
     - routed Verilog with scan stitched
   * - SPEF
     - ``fec_slice``, ``sanaga_fec``
     - extracted parasitics of each level at each corner
   * - SDC
     - ``sanaga_fec``, ``fec_slice``
     - constraints of the functional and the shift mode, one file a mode,
       each read alone with the level's netlist
   * - pin plan
     - both
     - every pin with its edge, layer, position and budget (Pin plan)
   * - budget sheet
     - both
     - the partition port budgets, and the clock latency at the port
       registers per corner
   * - flat timing reports
     - both
     - setup and hold of the flat design with the parasitics of both levels,
       at the slow and fast corners in both modes, with the five worst
       paths at the slice boundaries and at the ports

Views
-----

Each level's views are written from its routed database. CORNER below is
slow, typ or fast.

.. list-table::
   :header-rows: 1

   * - view
     - ``fec_slice``
     - ``sanaga_fec``
   * - SDC, functional mode
     - fec_slice.func.sdc
     - sanaga_fec.func.sdc
   * - SDC, shift mode
     - fec_slice.shift.sdc
     - sanaga_fec.shift.sdc
   * - Liberty, functional mode
     - fec_slice_CORNER.lib, for both modes
     - sanaga_fec_func_CORNER.lib
   * - Liberty, shift mode
     - fec_slice_CORNER.lib, for both modes
     - sanaga_fec_shift_CORNER.lib
   * - SPEF
     - fec_slice_CORNER.spef
     - sanaga_fec_CORNER.spef
   * - netlist
     - fec_slice.v
     - sanaga_fec.v

The project's own constraints count every port budget from the mean clock
arrival at the level's registers, which a procedure of the sign-off tool
measures while the file is read, so they cannot be read without that tool.
The SDC in the views is therefore written by the timer (``write_sdc``) from
a session that holds the routed level, its slow and fast extractions and the
project's file of that mode. In it each budget is a plain number, counted
with ``-reference_pin`` from the clock pin of the one register that lies
nearest the mean arrival at both corners, for example
``u_fifo.g_entry[7].value[43]$_DFF_P_/CLK`` in the slice. The reader's own
session then measures that register's arrival at each corner from the
view's netlist and SPEF. The file holds the clocks, uncertainty, derates,
case analysis, exceptions, input drivers and output loads, sources nothing
and names no library. Its first line says how it was made. A written
file is used in place of numbers worked out once, because the mean arrival differs
from corner to corner, so numbers would need one file per corner and mode.
Sign-off picks its register at each corner on its own, so a budget can
differ from sign-off's by the gap between the two registers' arrivals, a few
picoseconds.

The top's Liberty is written for each mode and corner from that mode's SDC,
less its ``set_driving_cell`` lines, which the model would count into every
arc. Both carry the kit's capacitance limits (0.300 pF at every output pin),
not the 0.26 pF that the flow's constraints put on every net. The
functional view holds ``test_mode`` and ``scan_en`` at 0, as the mode does,
so it has no arc on either. The shift view holds ``test_mode`` at 1 and both
resets released, and leaves ``scan_en`` free. It therefore has the setup and
hold checks of ``scan_en`` against ``clk`` and ``pclk``, against which the
chip times its own ``scan_en`` tree at the shift clocks.

The slice keeps one Liberty per corner for both modes. ``test_mode`` is not
read inside the slice, and its view leaves ``scan_en`` free, so the one view
holds both the functional and the scan arcs, and a model holds no clock
period. The top's layout and sign-off read it under the same names.

``make views`` reads every level, mode and corner back in a fresh timer
session with the views alone: the kit's cell and memory Liberty, the netlist,
the SPEF and the mode's SDC (at the top, with the slices' Liberty). Run 223
did so on the layout of run 216 (release 1.3):

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup, views (ns)
     - setup, sign-off (ns)
     - hold, views (ns)
     - hold, sign-off (ns)
   * - ``fec_slice``
     - func
     - slow
     - 0.668
     - 0.663
     - 0.227
     - 0.229
   * - ``fec_slice``
     - func
     - fast
     - 2.354
     - 2.354
     - 0.038
     - 0.038
   * - ``fec_slice``
     - shift
     - slow
     - 17.732
     - 17.740
     - 0.227
     - 0.229
   * - ``fec_slice``
     - shift
     - fast
     - 18.941
     - 18.941
     - 0.038
     - 0.038
   * - ``sanaga_fec``
     - func
     - slow
     - 0.557
     - 0.653
     - 0.321
     - 0.312
   * - ``sanaga_fec``
     - func
     - fast
     - 1.952
     - 1.955
     - 0.092
     - 0.092
   * - ``sanaga_fec``
     - shift
     - slow
     - 2.506
     - 2.517
     - 0.321
     - 0.312
   * - ``sanaga_fec``
     - shift
     - fast
     - 6.321
     - 6.324
     - 0.092
     - 0.092

Every figure lies within 10 ps of sign-off's but two setup figures of the
top at the slow corner. Both come from the extraction. The views' SPEF is
the router's extraction, which gives a net about 0.2 fF (under 5 fF) to
0.7 fF (up to 100 fF) more than sign-off's extraction with the same rules,
2.2% of all capacitance at the top and 2.4% in the slice, so long paths
read slower in the views. In the functional mode the views' worst
path runs from ``u_tuple_gen.p1_minus_1[2]`` to
``u_tuple_gen.g_reduce[2].u_reduce.result[6]`` through about 7 ns of logic.
It reads 0.557 ns with the views' SPEF and 0.669 ns with sign-off's
parasitics, where sign-off's worst is 0.653 ns at ``u_op_mem1``. In the
shift mode the worst path, from the held request to the core's answer under
the 8.5 ns crossing bound, reads 2.506 against 2.517 ns. With sign-off's
parasitics in place of the views' SPEF, the same netlist and SDC give
sign-off's figure to the picosecond in both cases, so the views are
pessimistic there and the SDC is not. The check prints these paths, and it
fails on any larger difference that sign-off's parasitics do not explain.
With the slice's functional period changed to 8.0 ns in its SDC, the check
fails at all three corners (run 224).

Ports
-----

================================  =====  ======  =================================
group                             pins   edge    notes
================================  =====  ======  =================================
``s_axis_*`` (packet engine)      259    west    registered inside the pins
``m_axis_*`` (framer)             291    east    ``m_axis_tready`` at the middle
                                                 of the edge
``s_apb_*``                       88     south   ``apb_clk`` domain
``scan_in``, ``scan_out``         46     south   23 chains
``scan_en``, ``test_mode``        2      south   static 0 in functional mode
``clk``, ``pclk``                 2      south   ``clk`` at x = 695 um
``rst_n``, ``presetn``            2      south   asynchronous inputs; ``rst_n``
                                                 is sampled on ``clk``
================================  =====  ======  =================================

The 140 south-edge pins lie between x = 440 and 700 um, on Metal2 and Metal4.
Every output is driven by a register. The one input that reaches logic before
a register is ``m_axis_tready``, which drives the load enable of the egress
head.

Clocks
------

=============  ===========================  ===========  =====================
clock          port                         functional   scan shift
=============  ===========================  ===========  =====================
``core_clk``   ``clk``                      8.533 ns     50 ns
``apb_clk``    ``pclk``                     20 ns        50 ns
=============  ===========================  ===========  =====================

The two clocks are asynchronous to each other, and every path between them
inside the block is synchronized. The block's insertion delay stays within
5.1 ns at every sink.

The framer and packet-engine budgets below count from the mean clock arrival
at the block's port registers, not from the ``clk`` pin. Integration must
therefore clock the framer's and the packet engine's interface registers with
the same latency as the block's port registers, corner by corner. The budget
sheet gives that latency for the ingress registers, the egress registers and
the APB registers at the slow and fast corners. It is measured on the routed
top by the project's clock-latency check (``check-clock-latency``). Run 150
gave these mean arrivals:

=====================  ==========  ==========
port registers         slow        fast
=====================  ==========  ==========
ingress (``clk``)      2.430 ns    1.179 ns
egress (``clk``)       2.499 ns    1.212 ns
APB (``pclk``)         0.951 ns    0.433 ns
=====================  ==========  ==========

The spread around each mean is at most 0.079 ns. The figures hold for the
layout of run 150, which the release build repeats. A new top layout comes
with new figures in the budget sheet.

Timing uses a 5% derate early and late on cells and nets, and a clock
uncertainty of 0.26 ns for setup and 0.05 ns for hold, at every corner.

Sign-off times the block's share of each port budget from that mean arrival
with the 5% derate on the block's own tree, so on-chip variation inside the
block is covered. The variation between the chip's tree to the framer or
packet engine and the chip's tree up to the block's ``clk`` pin is not part of the
block's share. Integration must cover it within the outside share of the
budget.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - share outside the block
     - inside the block
   * - framer
     - ``m_axis_*``
     - 5.55 ns each way
     - 2.98 ns (2.72 ns after the 0.26 ns uncertainty)
   * - packet engine
     - ``s_axis_*``
     - 3.84 ns each way
     - 4.69 ns (4.43 ns after uncertainty)
   * - APB
     - ``s_apb_*``
     - 40% of 20 ns
     - 60% of 20 ns
   * - test
     - ``scan_*``, ``test_mode``
     - 40% of the period in use
     - 60% of the period in use

Inputs are timed as driven by an ``sg13g2_buf_4`` and outputs into 20 fF. The
framer sits across the die, so its share includes the chip-level route to the
east edge.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Either may be
asserted alone and at any time. Each must be held low for at least 8 periods
of both clocks, which is 160 ns in functional mode and 400 ns in shift mode.
The interface specification (section Resets) gives what each reset clears
and keeps. At power-up the stream ports show the registers' random state
until the third ``core_clk`` edge of the first ``rst_n``, so the packet engine
and the framer must not complete a transfer before that edge. After a core reset in mid-block the encoder realigns the input by
itself: it discards beats up to and including the next ``s_axis_tlast``. A
write of CTRL with ENABLE and RESYNC requests the same discard, for firmware
that knows the input is out of step for another reason.

The APB master must drop a transfer when ``presetn`` is asserted. A transfer
that is still set up after ``presetn`` rises is taken as a new one from the
third ``pclk`` edge, against the cleared APB registers, so a memory write
would then go to word 0.

Scan
----

The block has 23 scan chains of at most 1,000 flops each. Chains 0 to 15 are
in the slices (slice k holds chains 4k to 4k+3), 16 to 21 in the top's
``core_clk`` domain and 22 in its ``apb_clk`` domain. The slice chains hold 549
flops each, chains 16 to 21 hold 888 and chain 22 holds 485, 14,597 in all,
and every chain shifts end to end in the own scan check (run 150). A chain never crosses a
clock domain, so there are no lockup latches, and no chain ends on a
synchronizer's first stage. For shift, ``test_mode`` and ``scan_en`` are 1
and both clocks run at 20 MHz. With ``test_mode`` = 1 the reset synchronizers
are bypassed, so the tester controls both resets directly. SRAM writes are
blocked while ``scan_en`` is high, and the SRAMs' own test pins are tied
inactive.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal (1.08 V at the slow corner and
1.32 V at the fast one), and VSS. The SRAMs' array supply is tied to VDD
inside the slices. The top's grid is on TopMetal1 and TopMetal2, and the
chip's grid connects to the top's TopMetal2 straps. The block is signed off
for a static IR drop of 3% per rail from those straps to any cell, shared as
1.5% at the top and 1.5% in each slice. The chip's own drop up to the straps
is not part of that figure. Run 150 measured 0.031% at the top and 0.024% in a slice. Signals use Metal1 to Metal5 only, and
TopMetal1 and TopMetal2 carry the block's grid.

Metal-only changes
------------------

A fault found after the base layers are made can be mended at the top by a
change of metal and vias alone. Two provisions make that possible. Spare
cells stand in 34 clusters over the top's standard-cell area (646 cells,
each cluster with 14 logic spares and 5 ties), so that every placed cell
lay within 350 um of a cluster at global placement, and each slice carries 14 such clusters
(flow document, section Spare cells). Their inputs are tied and their
outputs are open. The ID register's METAL_REVISION field (Sanaga-FEC
interface, section ID register) comes from a tie-high and a tie-low cell
per bit, placed side by side beside the read multiplexer, so that any value
is one short wire away. Every metal-only change raises the revision, so
that firmware can tell the layouts apart.

The change itself is made by the ECO stage on the routed top of a signed-off
build (``eco/README.rst`` in the repository gives the details)::

    make eco ECO=eco/NAME THREADS=4
    signoff run signoff/sanaga_fec.eco.toml -D eco=NAME -j 4 --out build/signoff/eco_NAME

``eco/NAME`` holds the RTL change and the testbench change as patches. The
stage synthesizes the changed RTL, computes the patch against the routed
netlist, moves revision loads between their tie cells, wires spare gates
in, and routes again only the nets whose pins changed. It adds, moves and
removes no cell, fill cells included, and cures antennas with metal bridges
only. Its results (DEF, GDS, netlist and the timing views at each corner)
are in ``build/eco/NAME``, and take the place of the release's top views.

Sign-off judges the result with the same limits as the release. Its
``[frozen]`` table compares the result with the base's final DEF and must
find the base layers (every cell in its place), the pins and the outline
unchanged, and the grid's upper layers untouched. Its equivalence check
proves the patched netlist equal to the changed RTL's synthesis, and the
changed testbench runs on the RTL and on the patched netlist.

The slices have spares, but the stage is scripted for the top only, so a fix
inside a slice needs the slice's views written again by hand before the top
is signed off with them.

The stage was rehearsed on the top with spares (run 221) and again on the
layout of release 1.4's build (run 227): the metal revision went from 0x00
to 0x01 by one tie move, and a new status flag (LINK_STATUS bit 1) was added
by one term of four existing nets on four spares near the register. No cell
was added, moved or removed, 18 nets were patched and exactly those were
rerouted, and sign-off's ``[frozen]`` and equivalence checks passed. The
stage took 11 minutes on 3 threads.

Status
------

Both levels are signed off. ``make signoff`` of run 150 gave SIGNOFF PASS at
``fec_slice``, and at ``sanaga_fec`` failed only the sign-off record, whose
figures had moved with the layout and were renewed from that run. The
release build (Release notes) repeats it on a clean clone. The flat run meets
setup and hold at both corners in both modes (func +0.448 and +1.876 ns
setup, +0.393 and +0.099 ns hold at the slow and fast corners; shift +1.262
and +5.957 ns setup, +0.393 and +0.099 ns hold, run 150).

Known limits at hand-off:

* A short burst of high-degree repair symbols runs slower than the mean, up
  to 7.667 cycles per beat for two symbols of N = 32 at B = 32 (run 150).
  The rate is promised over a block (Sanaga-FEC interface, section
  Throughput).
* A block at a mean N*G of exactly 4*B whose first symbol is short lies
  outside the repair envelope and can measure up to its derived figure, for
  example 4.048 cycles per beat at B = 4 (run 112).
* Inside the envelope, the supply model's search of every window of real
  ISIs for R from 16 to 64, at every supported pair of K' and B and with the
  project's tables, finds no block above 4 cycles per beat, and a derived
  bound covers every longer block at B of 5 or more (runs 198 and 199).
  Longer blocks at B = 4 and blocks with K < K' were not searched. The worst block measures exactly 4.000, and the sizes run holds the worst and the worst that waits for credits from B = 15 on to their modelled spans. The chip loads
  other tables, so the search must be run again with them:

      make supply-search TABLES=tables.hex SEARCH_JOBS=12

  where tables.hex holds the 1,024 table words in the order of the table
  memories, one hex word a line. It took 8,284 s (about 2.3 hours) in all on 12 processes
  here, and writes build/supply/supply_blocks.json with one line per K', B
  and R and one per K' and B with the long-block margin, which must not be
  negative. ``make supply-long`` checks the long-block bound against the
  model at R = 128 and 256. Blocks built from constructed sequences of
  neighbour counts, which other table contents can produce, exceed 4 cycles
  per beat by waiting for lists (up to about 5.2 for long blocks at B = 4)
  or for output credits (the plan, section Repair rate). Traffic with the
  standard's degree distribution is far from the envelope (2.205 cycles per
  beat in the workload's worst block, run 180).
* The clock latency above belongs to one layout. The chip's tree must be
  balanced to the figures of the layout that is delivered.
