Implementation flow
===================

Both levels are built the same way. Synthesis turns the RTL into a netlist,
and the router's make flow (OpenROAD-flow-scripts on the IHP SG13G2 platform)
takes that netlist through floorplan and placement, with the project's own scripts as
its hooks. The slice is built and routed first, and its routed views stand in
for the four slices in the top. Which tool runs each step, and their versions, are in
the Tools notes in the tools folder.

Stages
------

Every stage saves a database in the level's results folder
(build/LEVEL/results/ihp-sg13g2/LEVEL/base), and each can be run again from
the one before. The floorplan, the placements, the placed repair, the clock
tree and the routed design are also written as DEF, for the open tools and
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - what happens
     - project scripts
   * - synthesis
     - build/LEVEL/synth/LEVEL.v
     - RTL to cells at the slow corner; the top keeps ``fec_slice`` as a
       black box
     - tools/synth.tcl
   * - floorplan
     - 2_floorplan
     - die, rows, tracks, scan flops, macros, pins, keep-outs, power grid
     - revision_keep.tcl (top only), tracks.tcl, fastroute.tcl,
       scan_swap.tcl, slice_macros.tcl or top_macros.tcl, slice_pins.tcl or
       top_pins.tcl, rows.tcl, slice_pdn.tcl or top_pdn.tcl
   * - first placement
     - 3_1_place_gp_skip_io
     - a coarse placement that only orders the scan chains
     - slice_fences.tcl (slice only), scan_stitch.tcl
   * - global placement
     - 3_3_place_gp
     - port buffers, then global placement, then the spare cells
     - spare_cells.tcl
   * - detailed placement
     - 3_place
     - port buffers to their pins, cell sizing for slew and load, shared
       memory ties, then legal placement
     - port_buffers.tcl, tie_share.tcl, revision_place.tcl (top only)
   * - placed repair
     - 3_6_place_repair_timing
     - setup and hold repair with ideal clocks, then legal placement again
     - 
   * - clock tree
     - 4_cts
     - the tree from the clock pin, then the constraints read again so that
       the port budgets follow the tree, and setup and hold repair at both
       corners
     - post_cts.tcl
   * - global route
     - 5_1_grt
     - routing on Metal2 to Metal5, repair on the routes (slice only),
       antenna diodes. At the top, the clock trunks go on Metal4 and Metal5
       and a diode goes beside every slice input first.
     - top_route.tcl (top only)
   * - detailed route
     - 5_2_route
     - detailed routing and antenna repair, then repair on extracted wires
       with the touched nets routed again
     - tools/routed_repair.tcl
   * - fill
     - 5_route
     - fill cells, no decap cells
     - 
   * - final
     - 6_final
     - DEF, netlist, extracted SPEF and the GDS, merged with the SRAMs' GDS
       and at the top with the slices' GDS
     - 
   * - views (slice)
     - build/fec_slice/final
     - the routed slice as the top and sign-off take it: DEF, GDS, netlist,
       LEF, and for each of the slow, typical and fast corners its own SPEF
       and a Liberty view
     - slice_views.tcl, view_steps.tcl
   * - hand-off views
     - build/views
     - both levels' views for chip integration, with a MANIFEST, read back
       by ``check-views``
     - top_views.tcl, mode_sdc.tcl, top_model.tcl, view_steps.tcl

The scripts lie in flow/scripts, the settings in flow/LEVEL/config.mk. The
flow's tree stage loads 3_place.odb, so tools.mk copies the repaired
placement there before it starts. The top is placed and routed with the
routed slice's views from build/fec_slice/final. The placed slice's abstract
(abstract.tcl) serves only the floorplan check of the top and is a LEF alone.
Every Liberty view of either level is written in a session that loads one
corner, since with several corners loaded the fast view gets the slow
corner's delays and hides hold misses at the level above.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``synth-slice``, ``synth-top``
     - synthesis of one level
   * - ``slice-floorplan``, ``slice-gp``, ``slice-place``
     - the slice up to that stage
   * - ``slice-abstract``
     - the placed slice's LEF and Liberty views, for the top's floorplan
       check
   * - ``slice-cts``, ``slice-route``, ``slice-gds``
     - the slice up to its clock tree, its routed and filled design, and its
       GDS
   * - ``slice-final``
     - the slice's hand-off views in build/fec_slice/final
   * - ``top-floorplan``, ``top-gp``, ``top-place``
     - the top up to that stage
   * - ``top-cts``, ``top-route``, ``top-gds``, ``top-final``
     - the same stages at the top, and its DEF, GDS and netlist in
       build/sanaga_fec/final
   * - ``slice-gate``
     - the slice through global placement, then the checks below (CI)
   * - ``floorplan-check``
     - the floorplan and scan targets on the slice's global placement (CI)
   * - ``floorplan-check-top``
     - the same on the top's placed repair, with the slice's abstract
   * - ``pin-check``
     - the slice's pins on its global placement against its pin list (CI)
   * - ``pin-plan``
     - doc/pins.rst, the slice's pin list and the top's pin picture, from
       the routed DEF of both levels
   * - ``slice-equivalence``
     - equivalence of the slice's placed netlist with its RTL (CI)
   * - ``early-slice``, ``early-top``
     - sign-off's early checks on the slice's global placement and on the
       top's netlist (CI)
   * - ``slice-timing``, ``top-timing``
     - placed timing by unit and by port, and at the top the top's side of
       the slice port budgets, in timing_units.rpt
   * - ``pictures``
     - the placed and routed pictures under doc/images
   * - ``views RUN=NAME``
     - the hand-off views in build/views from the routed layouts of the
       build (nothing is laid out again), the MANIFEST and ``check-views``;
       the last step of ``make signoff``, which therefore needs ``RUN=``
   * - ``top-views``
     - the top's SPEF per corner, its LEF and netlist, its SDC per mode and
       its Liberty per mode and corner, in build/views/sanaga_fec
   * - ``slice-sdc``
     - the slice's SDC per mode, in build/views/fec_slice
   * - ``check-views``
     - reads every view in build/views back and fails on a missing, empty
       or unreadable one, or on a worst slack more than 10 ps from
       sign-off's that sign-off's parasitics do not explain
   * - ``check-views-bad``
     - the timing read-back on a slice SDC with one period changed, which
       must fail

Settings
--------

Both levels time the slow and the fast corner from the start (``CORNERS``),
with the SRAMs' views at both.

Floorplan. The die and core are given outright. The routing tracks follow the
cells' 0.48 um by 0.42 um grid on Metal1 to Metal5, where the kit's own tracks
alternate and miss it, and the global router keeps 30% of each layer back for
the denser grid. Signals route on Metal2 to Metal5. Metal1 stays with the
cells' own wiring, which keeps every signal within the specification's
Metal1 to Metal5. The buffers that synthesis put in are removed at the
floorplan (``REMOVE_ABC_BUFFERS``), since a timing repair there would work
without any placement.

Placement. ``PLACE_DENSITY`` is 0.60. A slice has 1.06 mm2 of free rows for
0.25 mm2 of cells, so an even spread would stretch the datapath over the whole
logic area, while 0.60 keeps it beside the banks. Timing-driven global
placement is off, since the scan flow on this kit is known to work only
without it (Tools, section Notes), and the placed repair stage
does the timing work instead. The macro placer
gets the same halo as the project's keep-outs (``MACRO_PLACE_HALO``), so its soft
blockages agree with the rows.

Clock tree. The tree is built from the level's clock pin with at most 8
sinks per buffer, because the kit's Liberty limits every fanout to 8. Its skew
is bounded at 0.15 ns, which keeps the port registers well inside sign-off's
bound on their spread around the mean arrival. The port budgets count from
that mean, so the flow's own repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING``), and post_cts.tcl reads the SDC again with
``clock_tree_built`` set before it repairs setup and hold at both corners.
The hold margins differ by class of endpoint (Area recovery, section Hold
margins).

Routing. Antenna repair runs after global and after detailed routing. The
slice repairs on its global routes, the top does not (Area recovery). Both
levels read copies of the SRAM LEFs made at build time, whose gate areas name
no layer, because the kit gives a few address inputs' gate area at Metal3 and
the router's check would then leave out their Metal2 wire, which sign-off's
check counts. Once
detailed routing is done, the router repairs on extracted wires and routes
the touched nets again (tools/routed_repair.tcl). It prices every net exactly
and aims to keep 0.7 ns of setup in hand. Sign-off reads the slow corner
with 1.12 times the rules' capacitance, and in run 021 that cost a long SRAM
write path, driven by small gates, 0.65 ns of slack against the router's own
extraction. Since release 1.3 the estimates before routing take that factor
too (Area recovery, section Flow and sign-off timing).

At the top, ``clk`` is split before the tree into three groups of loads,
each behind a root buffer at the clock pin (top_clock_roots.tcl): the top
strip's registers, clock gates and memories; the egress strip; and the four
slice clock pins. The tree builder then builds one tree per group, per gated
clock and for ``apb_clk`` (``-clk_nets``), obstruction-aware so that it keeps
its buffers off the slices. Given the whole net, it had laid one H-tree over
the die, which reached the slice pins through the die's centre and its east
quarter at 2.3 ns (run 026). The separate trees are not balanced to each other,
so top_clock_balance.tcl, first in the repair after the tree, balances
them. It first puts ``sg13g2_buf_8`` buffers in front of the clock pin of
the earliest slice, one at a time, until the four slice pins lie within half
a buffer's delay of the latest, because an early slice leaves the top less
hold at its ``out_data`` (run 239: ``u_slice1`` 0.186 ns early, 6 ps under
the top's hold minimum; run 241: one buffer each at ``u_slice1`` and
``u_slice0``). It then adds such buffers ahead of the roots of the early
groups, one at a
time, until every group's mean arrival is within half a buffer's delay of the
latest, or until the next buffer would leave the groups further apart than
they are. A slice counts its pin's arrival plus its own mean insertion delay,
which the slice's slow-corner view step writes beside the views
(fec_slice_clock.txt). Run 029 took 18 buffers on the top strip's root and 9
on the egress strip's, and reached the slice pins at about 1.2 ns.

The clock nets above the leaves are routed on Metal4 and Metal5
(top_route.tcl). The plan asks for Metal5 trunks, but each layer has one
preferred direction here, so the north-south runs take Metal4. The same script puts an ``sg13g2_antennanp`` beside
every slice input (580 in run 213), because check_antennas cannot see a long
wire into a slice, whose gate lies inside it. Until release 1.2 it also put
one beside every gate that a slice drives (1,620 in run 024). On the merged GDS of the release build
the own antenna check, which credits a diode only from the layer at which it
joins, finds no violation at either level (run 152).

Finishing. Fill uses fill cells only, since the decap cells break rule M1.b.
The GDS is merged with the SRAMs' GDS, and at the top with the slices' GDS.
The kit keeps pin shapes on datatype 2 beside their text on datatype 25, so
the merged GDS needs no copy of its pins to another datatype.

Views. Each corner's views come from that corner's own extraction, one
corner per session (slice_views.tcl, top_views.tcl). A session reads the
routed database, sets the cut resistances from the kit's technology LEF,
extracts with the kit's rules and scales every capacitance by 1.12 at slow,
1.00 at typical and 0.88 at fast, with resistance as extracted, which is how
sign-off prices its corners. It then writes the corner's SPEF and, at the
slice, from it the Liberty view. The top's Liberty views follow in sessions
of their own, one per mode and corner, once the SDC of each mode is written. The cut resistances are set again because the databases
of releases up to 1.2 held the platform's estimate of 2 ohm a via, a tenth
of the kit's
(run 120). With several corners loaded, every view would take the slow
corner's clock-to-output and hide hold misses at the top. Each session reads
a copy of the SDC without ``set_driving_cell``, because the timing model
counts the clock port's driving cell into every arc. The slow session also
writes the LEF abstract and the netlist, which keeps the antenna diodes so
that it names every net of the SPEF. At the top the slices enter by their
views of the same corner.

The hand-off views (``make views``) hold for each level its GDS (the top's
with the slices and memories merged), LEF, netlist, SPEF and Liberty for
each corner and an SDC for each mode, then the own flat check's reports and
a MANIFEST with each file's size and SHA-256, the commit and the run. Each
SDC is written by ``write_sdc`` (mode_sdc.tcl) in a session that holds the
routed level with its slow and fast extractions and reads the project's mode
file, so the port budgets come out as numbers from one register's clock pin
and the file reads without the sign-off helper. The top's Liberty is then
written for each mode and corner from those files (top_model.tcl), and the
shift view leaves ``scan_en`` free so that it keeps its arcs. The slice's
one view per corner serves both modes. The read-back loads the LEF and GDS
into KLayout, each Liberty into a wrapper netlist that holds its block once,
and each netlist with its Liberty, SPEF and SDC into the timer, whose worst
setup and hold in each mode and corner it holds to sign-off's (integration
notes, section Views; runs 121, 122, 223 and 224).

Slice floorplan
---------------

The die is 2,772 x 600 um, the outline fixed at RTL freeze (plan, section
Area and utilization; 2,940 um up to run 027), with 156 rows of 3.78 um between y = 3.78 and
593.46 um. The four banks (784.48 x 191.34 um each) form a 2 x 2 block at the
west end. The bottom row is mirrored (MX) at y = 20 um, and the top row
stands upright at y = 20 + 191.34 + 177 = 388.34 um, so every SRAM pin faces
the 177 um channel between the rows and 20.3 um remain at the north edge. The
columns start 4.8 um from the west edge and stand 4.8 um apart, so the block
is 1,574 um wide and the logic area east of it 1,191 um (1,359 um before the
freeze). Bank k sits in column k mod 2 and row k / 2.

Rows stop 4.8 um beside and one row (3.78 um) above and below every macro.
Pieces of row under 25 um, such as the strips west of and between the banks,
are dropped. The output registers that drive ``out_data`` are kept in a band
40 um wide along the east edge. Without it the placer pulled them about 800 um
back towards the FIFO (run 004).

Pins:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
     - layer
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``,
       ``sched_*``, ``src_data``
     - west
     - the channel band, y = 216.3 to 383.3 um, 147 pins 1.14 um apart
     - Metal3
   * - ``out_data``, ``out_pop``
     - east
     - y = 60 to 540 um
     - Metal3
   * - ``clk``
     - south
     - x = 1,700 um
     - Metal4

Power grid. The cell rails (Metal1, 0.44 um) connect straight to TopMetal1
straps, 4 um wide, one every 25.2 um alternating VDD and VSS, which run over
the whole slice, banks included, and are the slice's supply pins. Each bank
gets Metal5 straps, 2.2 um wide every 12.6 um, which cross the SRAM supply
pins on Metal4 and are tied down to them and up to TopMetal1. The plan also
has Metal5 straps over the logic area. There they would run parallel to the
rails and reach them only through the TopMetal1 vias, and the grid generator
stops on such a grid (it finds every row between two Metal5 straps
unconnected), so the logic area has rails and TopMetal1 only.

Top floorplan
-------------

The die is 3,840 x 2,560 um, with 675 rows between y = 3.78 and 2,555.28 um.
Slice k stands R0 at x = 868 (700 up to run 027, with the wider slice), y = 20 + 640k, which leaves the 40 um channels
and 20 um margins of the plan and the 200 um egress strip at x = 3,640 to
3,840. The channels and margins carry a soft placement blockage, so that
global placement leaves them to wires and repeaters. Placement still puts a
few cells there (about 60 logic cells and 300 repeaters in run 017).

The egress unit is placed without a fence. In the 200 um strip its registers
settle beside their pins by themselves (1,541 of its 1,573 flops in run 017).
Most of the rest are its credit counters, which sit beside the scheduler
that reads them.

The memories stand R90, pins east, 20 um from the die edges and side by side
with 20 um between the two of a pair, which takes the wires from the western
memory's pins. The operation memories fill x = 20 to 423 um at the north-west
corner (y = 1,755.5 to 2,540 um), and the table memories the same columns at
the south-west corner (y = 20 to 436.6 um).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
     - layer
   * - ``s_axis_*``
     - west
     - between the memories, y = 436.6 to 1,755.5 um, 259 pins 5.1 um apart
     - Metal3
   * - ``m_axis_tdata``
     - east
     - bits 64k to 64k+63 beside ``u_slice<k>``
     - Metal3
   * - ``m_axis_tready``
     - east
     - y = 1,280 um, the middle of the edge
     - Metal3
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - east
     - 19 um either side of ``m_axis_tready``, in the middle channel
     - Metal3 and Metal5
   * - ``scan_*``, ``test_mode``, ``s_apb_*``, ``pclk``, ``presetn``,
       ``rst_n``
     - south
     - x = 440 to 690 um, 139 pins 1.8 um apart
     - Metal2 and Metal4
   * - ``clk``
     - south
     - x = 695 um
     - Metal4

Every pin script checks that each pin landed in its stretch, because the pin
placer moves a pin to the next free track without an error, and that no port
was left without a place.

Power grid. The cell rails connect straight to TopMetal1 straps, and
TopMetal2 straps cross them. Both are 4 um wide, one every 25.2 um alternating
VDD and VSS, and the TopMetal2 straps are the top's supply pins. Over the
slices the TopMetal1 straps stop, and the TopMetal2 straps meet the slices'
own TopMetal1 pins through vias alone. R90 turns the SRAMs' Metal4 supply pins
east-west, so each memory gets TopMetal1 straps of its own, 2.2 um wide every
12.6 um, tied down to Metal4.

Scan
----

After the floorplan every flop is swapped for its scan twin (sg13g2_dfrbp* to
sg13g2_sdfrbp*), with SCE on ``scan_en``. The twin has two pins more, so each
flop is made anew under its own name. After a first, coarse global placement
the flops of each clock are sorted into bands of equal count, and each chain
runs out along one band and back along the next, so both of its ends lie on
the side of the scan pins. A chain keeps to one clock, and none ends on a
synchronizer's first stage (the register ``first`` of ``fec_sync`` and
``fec_reset_sync``), whose output may be metastable in capture. The last flop
takes over ``scan_out`` from the tie cell that synthesis left there.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain (runs 015 and 017)
   * - ``fec_slice``
     - 0 to 3, ``core_clk``
     - 549
   * - ``sanaga_fec``
     - 16 to 21, ``core_clk``
     - 877 and 878
   * - ``sanaga_fec``
     - 22, ``apb_clk``
     - 485

The script finds a first stage by its register name, which synthesis writes
as ``first$_DFF_PN0_`` and the like. A match on names ending in ``first``
never hit, and chain 22 ended on ``u_apb_regs.u_core_reset_to_apb.first``
until the floorplan check showed it (run 016).

The script still stitches a chain that is longer than 1,000 flops, with a
warning (FLW-0908), so that the layout goes on. The floorplan check then
fails on it.

Spare cells
-----------

Both levels carry spare cells, so that a logic fault found after the base
layers are made can be mended by a change of metal and vias alone. They are
the block's provision for such fixes and serve no function until an ECO
wires them in. Each spare is named ``spare_NN_kind`` after its cluster and
kind (``spare_07_nand2``, ``spare_07_tielo1``), and the ECO stage and the
sign-off reports find them by that prefix.

A cluster holds the gates that a small logic fix needs, a delay cell for a
hold fix, a scan flop and the ties that hold their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, polarity of a new term
   * - ``sg13g2_buf_2``
     - 1
     - a long leg of a fix, a split load
   * - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - 1 each
     - gating and qualifying terms
   * - ``sg13g2_xor2_1``, ``xnor2_1``
     - 1 each
     - compare and parity terms
   * - ``sg13g2_mux2_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
     - select and and-or terms
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold padding
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register, with reset and scan
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - input ties, at most 8 pins each (the kit's fanout limit)

The slice has 14 clusters (266 cells) and the top 34 (646 cells), 1.95% of the
slice's placed cells and 1.97% of the top's in run 225. The count is set by
``SPARE_CLUSTERS`` in each level's settings so that the spares stay under 2%
of the placed cells.

Placement. spare_cells.tcl runs after the final global placement
(``POST_GLOBAL_PLACE_TCL``). The stitching hook
(``POST_GLOBAL_PLACE_SKIP_IO_TCL``) runs on a first placement that the final
one replaces, so spares made there would be moved off their spots. After the
final one they take part in the repair on the placement, where dont_touch
keeps them out of it, and the detailed placement gives them legal sites beside
their spot. The script reads the placed standard cells in tiles of 10 um, so
that rows over and under the slice's banks, which hold almost no cells, draw
no cluster. It then chooses the cluster spots that keep the farthest tile
nearest (Manhattan distance, from four starts), checks every placed cell
against them and stops the flow with FLW-0972 when one lies farther than
``SPARE_DISTANCE``. It writes spares.csv (name, master, planned x and y) into
the level's results for the ECO stage; the legal places are in the DEF.

.. list-table::
   :header-rows: 1

   * - level (run 220c, at global placement)
     - clusters
     - mean distance
     - farthest cell
     - rule (``SPARE_DISTANCE``)
   * - ``fec_slice``
     - 14
     - 113 um
     - 237 um
     - 250 um
   * - ``sanaga_fec``
     - 34
     - 141 um
     - 300 um
     - 350 um

Distance rule. A fix that puts a spare gate into a path adds up to twice
the distance to the cluster in wire, from the old driver to the spare and
back to the old load. At the slow corner the estimate's wire has 2.07 ohm
and 0.194 fF per um (sign-off's 1.12 times the nominal capacitance), and a
size-1 gate such as ``sg13g2_nand2_1`` drives with about 4.3 kohm (its delay
grows by 0.068 ns from 23 to 39 fF). Each leg then costs 0.84 ps per um, and
the wire's own RC adds 12 ps at 250 um and 25 ps at 350 um. With the spare
gate's own delay of about 0.1 ns, a fix at the farthest cell costs about
0.55 ns in the slice and 0.75 ns at the top, and a fix at the mean distance
0.3 and 0.35 ns. The fix must keep the release's setup floor of +0.30 ns at
8.533 ns, so a path with 0.85 ns (slice) or 1.05 ns (top) of slack can take
a fix anywhere, and a path with less takes it from a nearer cluster or drives
the long leg with the ``sg13g2_buf_2`` spare (2.2 kohm, half the cost per
um). The rules are set by the number of clusters that 2% of the cells buy
at each level, not by the wire that a fix can afford. The slice's worst path
keeps +0.335 ns in release 1.4 (run 225), 35 ps above the floor, so a fix on
one of the slice's worst paths needs a cluster within a few tens of um or a
spare that is faster than a size-1 gate. A rule of 150 um would keep every
fix under 0.36 ns but would take several times as many clusters. The rule is
checked at global placement only. Repair, the clock tree and legalization
move cells afterwards, and the routed distance is not checked.

Ties and dont_touch. Every logic spare's inputs are tied low, and the spare
flop's reset is tied high. The ties are shared within the cluster up to the
fanout limit of 8. The logic spares, their ties and the tie nets are
dont_touch, so that no repair, resizing or buffering touches them. Their
outputs stay open.

Spare flop. The flop is not dont_touch, because that stops the tree
builder. Its clock is joined to the level's clock net (``clk``), so the
tree clocks it like any other register and an ECO needs no clock wiring. At
the top the clock roots put it into the west or east group by its place.
It joins the scan chain of the core clock after the nearest chained flop,
takes that flop's scan enable net and drives the next flop's SCD, so a
register that an ECO builds from it is scan tested. Its D is tied low, so
it captures 0 until it is used. An ECO rewires D and the loads of Q (Q keeps
driving the next SCD) and, where the function needs it, moves RESET_B from
its tie to a reset net. The chains grow by the spare flops (14 in the slice,
34 at the top), and the own scan check counts them among the chained flops
and reports them apart. ``scripts/top_cells.py kinds`` gives spares as a
class of their own and the placed cells without them.

Metal revision cells
--------------------

The ID register's metal revision (interface, ID register) comes from eight
pairs of tie cells at the top, ``u_apb_regs.u_apb.u_metal_revision.g_bit[i]``
with ``u_high`` (``sg13g2_tiehi``) and ``u_low`` (``sg13g2_tielo``). In the
base layers every bit reads the low cell, whose net runs to one gate of the
APB read multiplexer, and the high cell's output is open. Left to the stock
flow, the floorplan step removed the eight unloaded high cells and gave each
low net's load a new tie. revision_keep.tcl (``PRE_FLOORPLAN_TCL``) therefore
marks the 16 cells and their nets dont_touch before that step, and the tie
sharing after repair keeps dont_touch ties. revision_place.tcl
(``PRE_DETAIL_PLACE_TCL``) puts each high cell beside its low cell ahead of
legalization.

In the routed top of run 220c the pairs stand 1.9 to 18.2 um apart (origin to
origin, Manhattan), at most two rows apart, in the APB logic at x = 372 to 458
um and y = 915 to 1,074 um. The places follow the read multiplexer and can
move from one layout to the next, and the DEF gives them.

A change of bit i moves the read gate's input pin from net
``g_bit[i].low`` to net ``g_bit[i].high``: the low net's wire to the gate is
removed, and a wire from the high cell, at most the pair's spacing longer,
joins the gate with its vias. Nothing else changes, no cell is added or moved, and the low cell
stays with an open output.

Constraints
-----------

Each level has one common file and a file for each mode:

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - constraints/LEVEL.sdc
     - the common constraints; read alone, it is the flow's SDC
   * - constraints/LEVEL.func.sdc
     - functional mode: 8.533 ns and 20 ns, ``test_mode`` and ``scan_en``
       at 0
   * - constraints/LEVEL.shift.sdc
     - shift mode: both clocks at 50 ns, ``test_mode`` and ``scan_en`` at 1

The flow reads the common file alone. It has the functional clocks and holds
``test_mode`` and ``scan_en`` at 0. The scan data pins are still timed for
hold, so repair pads the shift paths too. Both levels have done so since
release 1.3. A flow-only part adds the hold margins (Area recovery, section
Hold margins), which the mode files and the timing views leave out. The
file is arranged by clock and then by
interface, and each port has a driver (sg13g2_buf_4), a 20 fF load and its
budget. Derates of 5% early and late apply to cells and nets, and the clock
uncertainty is 0.26 ns for setup and 0.05 ns for hold.

At the top, the flow's SDC also caps every net at 260 fF. Sign-off takes
1.12 times the extracted capacitance at the slow corner against the cells'
300 fF, and the routed repair prices the nominal capacitance. Without the cap
two nets of the top came out at 302.5 and 318.2 fF in sign-off (run 109).

Port budgets count from the mean clock arrival at the port registers, as
sign-off times them. Before the clock tree that is the ideal clock edge.
Afterwards, the SDC asks sign-off's procedure ``at_mean_arrival`` for a
reference register whose clock arrives at the mean, so the budgets follow the
tree. This fixes the reference point for the block's neighbours too. The
packet engine, the framer and the APB master must clock their interface
registers with the latency of the block's port registers, which is handed over per
corner in the budget sheet. The flow must read the SDC again once the clock
tree is built, with ``clock_tree_built`` set, for the budgets to follow it.
The top's port budgets are the specification's, and the slice's are in the
budget sheet.

Exceptions, each with its reason in the SDC:

* ``set_max_delay 8.5 -ignore_clock_latency`` between ``core_clk`` and
  ``apb_clk`` both ways, with ``set_false_path -hold``. Every crossing is a
  two-flop synchronizer or held data behind a synchronized request, so one
  core period bounds the data ahead of its request.
* ``rst_n`` and ``presetn`` in the functional mode and the flow: the same
  bound from the port, and no hold check. They reach only the reset
  synchronizers and the core's copy of ``presetn``. In shift mode both are
  timed as inputs with their budgets, because the tester drives them in step
  with its clocks and ``test_mode`` takes the synchronizers out of their path.
* ``test_mode`` and ``scan_en`` are held by case analysis in both modes. In
  the flow they count from ``core_clk`` alone, so that their paths into the
  ``apb_clk`` domain fall under the crossing bound instead of counting a
  second 40% input delay.

Checks
------

``slice-gate`` runs the slice through global placement and then gp_checks.tcl
once for each of the three SDC files. It fails when reading the SDC gives any
warning (such as a name that matches nothing), when check_setup reports
anything (an unconstrained endpoint, a port without a delay, an unclocked
register), when a macro is unfixed, outside the core, off the manufacturing
grid or overlapping another, or when a supply pin is not on a supply net or a
grid net is not connected as one piece. Each of these was seen to fail on a
bad input (run 009).

``slice-equivalence`` proves the netlist of that global placement, with its scan
chains stitched, equal to the RTL. ``scan_en`` is held at 0, and the scan
outputs come off both sides. It passes, and a netlist with one gate changed
fails (run 010).

``floorplan-check`` holds the slice's global placement, and
``floorplan-check-top`` the top's placed repair, to the floorplan and scan
targets with scripts/check_floorplan.tcl. It reads the DEF with the views
that the flow used and the level's settings, and fails on any of these:

* an outline other than the plan's, or signal routing layers beyond Metal1 to
  Metal5 in the settings or on the signal pins
* supply pins off the level's top grid layer (TopMetal1 in the slice,
  TopMetal2 at the top)
* a macro that is not fixed, or not where the plan puts it and in its
  orientation (the banks at the slice's west end with the bottom pair in MX,
  the slices R0 at x = 868 um, the memories R90 in the corners of the top
  strip)
* a row or a legally placed cell inside a macro's keep-out
  (``MACRO_PLACE_HALO``). Global placement is not legal, so there only the
  rows are judged, and the output says so.
* a slice utilization above 53% (cells and macros over the core)
* a signal pin off its edge and stretch, or in no rule
* a scan chain that does not run from its ``scan_in`` to its ``scan_out``,
  holds more than 1,000 flops, sees a clock other than its own or ends on a
  synchronizer's first stage, a scan flop on no chain or a flop without scan,
  and at the top a slice chain that does not pass straight through
* a scan enable (each ``SCE`` pin, and each slice's ``scan_en`` at the top)
  that does not reach the ``scan_en`` port through buffers and clock gates

Chains are traced through buffers and inverters, so the port buffers and the
repair's buffers do not break them. The scan enable trace does not count
inverters, so an enable inverted on its way would pass. The check passes on
runs 015 and 017 and on the placed layouts of the clean rebuild at commit
18b3fd8. It failed on the real top of run 016, where chain 22 ended on a
synchronizer's first stage, on a copy of run 015's placement with one bank
turned to R0 (run 018), and on 18 bad copies of the rebuild's layouts, one
for each rule (run 105). Run 105 also found that a plain flop and a cut scan
enable had passed, and the script was mended. ``check-floorplan-final`` runs
the same script on the routed levels (Own checks).

``pin-check`` compares every signal pin of the slice's global placement with
the slice's pin list (flow/fec_slice/pins.csv), which ``pin-plan`` writes
from the routed slice together with the pin plan (doc/pins.rst). A pin that
has moved by as little as one track, changed its layer, or is missing or
unplanned fails it, and so does a missing or unreadable DEF (run 140). The
pins are placed by script at the floorplan, so the placed and the routed
positions are the same, and run 140 found them equal in the floorplan, the
global placement and the routed DEF. The top's pins are not checked in CI,
since CI does not place the top.

``early-slice`` and ``early-top`` run sign-off's early checks on the slice's
global placement and on the top's synthesized netlist. Both end in SIGNOFF
PARTIAL (run 019). The slice's port budgets stand in its sign-off
configuration as ``[[timing.port]]`` entries. At the top, paths into and out
of the slices are not judged early, because the configured slice Liberty is
the routed one, which does not exist yet.

Results
-------

Routed
~~~~~~

Sign-off's whole runs on the routed levels of the frozen outline, with its
own extraction, 5% derates and the specification's uncertainty. Run 032 is
the slice (layout of run 028), and run 109 the top after the repair
scheduler's change and the 260 fF cap (commit 446422b), with the slice's
views of the same slice layout. The setup figures are those of the
functional mode. Run 032 ended in SIGNOFF PASS, and so did run 035 on the
top of the frozen RTL (+0.357 ns setup, +0.089 ns hold, 607,599 um2). Run
109 ends in SIGNOFF OPEN at both levels, open only on the testbench's
repair bound miss and the checks it stops (Verification, section Misses).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - placed cells
     - cell area
     - utilization
     - setup WNS, slow / typical / fast
     - hold WNS, slow / typical / fast
     - mean clock arrival, slow
   * - ``fec_slice``
     - 032
     - 14,458
     - 260,486 um2
     - 52.8%
     - +0.483 / +1.610 / +2.130 ns
     - 0.398 / 0.212 / 0.099 ns
     - 1.34 ns
   * - ``sanaga_fec``
     - 109
     - 35,709
     - 642,851 um2
     - 79.3% (slices as macros)
     - +0.396 / +1.489 / +1.905 ns
     - 0.388 / 0.224 / 0.094 ns
     - 2.46 ns (``core_clk``)

Both levels have no router violations, no DRC markers (the kit's extra rules
included, at the top since run 109), no antenna violations, and pass LVS, the
grid, placement, crossing and clock checks. The static drop is 0.02% of the
supply at 10.8 mW in the slice and 0.04% at 65.1 mW at the top. The shift
mode meets by +17.2 ns in the slice and +1.61 ns at the top. The earlier routed runs (021
to 027, slice 2,940 um wide) are in runs/.

Placed
~~~~~~

Placed, with ideal clocks, scan flops, clock gates, 5% derates and 0.26 ns
uncertainty. The target is a setup WNS no worse than 5% of the period
(-0.43 ns) at the slow corner. Runs 015 and 017 are the latest, on the
floorplan with the slice column at x = 700 um and the top's 23 scan bits,
rebuilt from a clean build folder.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells
     - cell area
     - utilization
     - setup WNS, slow
     - TNS
     - hold WNS, slow / fast
   * - ``fec_slice``
     - 015
     - 13,090
     - 242,984 um2
     - 48.7%
     - +0.706 ns
     - 0
     - 0.163 / 0.070 ns
   * - ``sanaga_fec``
     - 017
     - 28,370
     - 566,006 um2
     - 82.6% (slices as macros)
     - -0.184 ns
     - -0.48 ns
     - 0.098 / 0.035 ns

Synthesis gave 10,056 cells (2,196 registers) for the slice and 23,210 cells
(5,751 registers) for the top. The top's failing paths, by unit:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack
     - cause
   * - ``m_axis_tready``, ``u_egress.available``
     - 1
     - -0.184 ns
     - 1.1 ns of repeated wire from the pin to the credit counter beside the
       scheduler, about 3 mm west, then 1.2 ns through seven gates of the
       counter update
   * - ``scan_en``, ``u_slice*/scan_en``
     - 3
     - -0.182 ns
     - a path of the flow only, since both modes hold ``scan_en``. The
       port's 40% (3.41 ns), 1.2 ns of buffers at the top and the slice's
       own ``scan_en`` tree (3.84 ns of setup in its timing model) exceed
       the cycle.

The slice meets every path. Its tightest are the SRAM reads into their read
registers (+0.71 ns) and ``rst_n`` to the flops' resets (+0.93 ns). The
``m_axis_*`` outputs, which missed by up to 0.109 ns with the 80 um strip
(run 014), now meet with 1.9 ns to spare.

Cells added at the top
----------------------

This section counts the top of runs 111 to 153. Release 1.3 took the fixes
named here into the flow, and the section Area recovery gives the counts
before and after.

Synthesis gives the top 23,844 cells, and the routed top of run 111 holds
35,709 (fill cells and macros left out, tie cells and antenna diodes
counted), so placement, the clock tree and repair add 11,865. The flow names
every cell that it inserts after the step that inserted it, so each cell of
the routed DEF falls into one kind by its name, and the logs give the counts
of each step. scripts/top_cells.py makes the count, and traces each repair
buffer back to the net that it serves and each hold cell forward to the pin
that it pads (run 142).

The table counts run 111. Since the flow's SDC holds ``scan_en`` (run 150),
synthesis gives 24,018 cells and the routed top holds 34,317: 22,369 left
from synthesis, 3,228 slew, capacitance, fanout and length buffers, 2,169
timing, 2,083 hold, 1,495 antenna diodes, 1,154 tie cells, 1,147 clock tree
cells and 672 port buffers, 11,948 added in all.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - where they come in
   * - buffers of synthesis, removed
     - -1,118
     - floorplan (``REMOVE_ABC_BUFFERS``)
   * - synthesized gates rebuilt or removed by repair
     - -256
     - placed repair, clock tree and routing stages
   * - tie cells, 1,125 against synthesis' 9
     - +1,116
     - 5,345 at the floorplan, one per constant pin, of which placement merges
       4,213 into a neighbour's
   * - port buffers
     - +666
     - global placement, one at each signal port
   * - repeaters and buffers for slew, capacitance, fanout and length
     - +3,605
     - 4,060 at placement, 425 on the global routes and 483 in the routed
       repair, less those that timing repair later took out
   * - timing repair (buffers, rebuilt logic)
     - +2,885
     - placed repair, repair after the tree, global route
   * - hold cells
     - +2,227
     - 487 after the tree, 456 on the global routes, 1,284 in the routed
       repair
   * - clock tree
     - +1,113
     - 1,105 buffers of the trees, the three group roots, four copies of the
       roots and one balance buffer
   * - antenna diodes
     - +1,627
     - 1,539 beside the slice pins (top_route.tcl), 88 from the router
   * - total
     - +11,865
     - 

The tie cells hold the reset pin of every flop that has no reset in the RTL
(4,697 pins), since the kit's only scan flop has an asynchronous reset, and
the mode and test pins of the four memories (576 pins). The clock tree is
what 5,900 sinks need at the kit's fanout limit of 8. Four groups have a
cause in the constraints or the floorplan.

``scan_en`` at the functional period (constraints). The flow reads the common
SDC alone, which leaves ``scan_en`` free so that repair sees the scan paths.
It therefore times every change of ``scan_en`` at 8.533 ns with its 40%
budget of 3.41 ns, although both sign-off modes hold it constant. The net
reaches every scan flop of the top, the egress strip 3 mm from the pin, and
the four slices' ``scan_en`` pins, whose setup in the slice's timing model is
2.73 ns. 857 of the timing-repair buffers lie on that net and nowhere else,
besides 680 buffers that its 5,900 loads need at the fanout limit in any
case. The same paths held back the routed repair (next section). The
fix, now in the top's constraints, holds ``scan_en`` at 0 in the branch of
the SDC that the flow reads, as the functional mode does. The scan data pins are still checked for
hold with ``scan_en`` at 0, so their padding stays. Laid out again with that
one line (run 144), the top places 34,407 cells, 1,302 fewer, with 310
timing buffers left on ``scan_en``. Sign-off's slack and electrical checks
pass on it, with setup at +0.489 ns and hold at +0.113 ns in the functional
mode, and +1.567 ns and +0.113 ns in shift mode. Timing the flow's repairs in
both modes, as sign-off does, would be the complete form of the fix.

Hold at the stream ports (constraints and settings). The port budgets count
from the mean clock arrival at the port registers with a minimum delay of 0,
and every hold repair keeps 0.1 ns in hand (``HOLD_SLACK_MARGIN`` and the
routed repair's margin), which was set for the memories' long hold times.
An egress register that is clocked a little ahead of the mean has only its
clock-to-output and its port buffer, about 0.18 ns at the fast corner, to
cover the 0.05 ns uncertainty and the 0.1 ns margin. 851 hold cells pad the
``m_axis_*`` outputs and 332 the ingress registers behind ``s_axis_*``. Run
143 timed the routed top of run 111 with the router's extraction and took the
delay of the hold cells off each port path (run 143): all 264 output paths
that have hold cells would meet hold without them, the least by +0.024 ns,
while 72 of the 262 input paths would miss, the worst by 0.037 ns. The
output cells are bought by the margin alone. Laid out again with no hold
margin at all (run 145), the top has 1,205 fewer hold cells: the outputs
keep 313, the scan data pins 2 of their 500, the memory pins 50 of 166.
Sign-off still meets hold, but by +0.030 ns at an ``s_axis`` input and
+0.037 ns at a table memory's address, so the margin is worth about 0.06 ns
there. The fix is to keep the margin at the memory pins, where it was meant,
and at the ingress inputs, and to repair the outputs and the scan data pins
to 0. About 1,000 fewer hold cells are expected from it. It was not tried as
such, since the repair takes one margin for all endpoints.

Diodes beside the slice pins. top_route.tcl puts a diode beside every slice
input and beside every gate that a slice drives, 1,539 in run 111 and 1,431
of the 1,495 diodes in run 150. The routed slice's LEF does carry antenna
areas (gate areas on 144 of its 145 inputs, diffusion areas on all 68
outputs), so the earlier reason, an abstract without them, no longer holds.
Three trials on the routed top of run 150 (run 153) show which diodes
sign-off needs:

.. list-table::
   :header-rows: 1

   * - diodes beside the slices
     - diodes in all
     - sign-off antenna
     - own antenna check
     - placed cells
     - setup, hold (ns)
   * - inputs and driven gates (release)
     - 1,495
     - pass
     - pass
     - 34,317
     - +0.449, +0.108
   * - driven gates only
     - 916
     - 2 nets fail (ratio up to 399)
     - pass
     - not counted
     - +0.614, +0.098
   * - none
     - 64
     - 5 nets fail (ratio up to 557)
     - pass
     - not counted
     - +0.477, +0.098
   * - inputs only
     - 648
     - pass
     - pass
     - 33,787
     - +0.444, +0.116

Every net that fails runs into a slice input on Metal3 or Metal4, and the
router's repair leaves it, since the gate lies inside the slice. The diodes
beside the gates that a slice drives are not needed by either check, and
dropping them removes 847 diodes but adds about 320 repair buffers, 530
fewer cells in all. Release 1.2 kept them. Release 1.3 drops them (Area
recovery).

Long nets across the die (floorplan). The repair buffers behind a few
drivers follow from where the floorplan puts their loads:

* 656 repair and 318 timing buffers behind the ingress registers of
  ``src_data`` near the west edge, which drive each slice's 64-bit share
  into its west band, up to 2 mm away (Pin plan, section How the slice pins
  meet the top)
* 279 repair and 205 timing buffers behind the scheduler, most of them on
  its command registers, whose ``sched_*`` bits each reach all four slices
* 194 repair buffers behind the test bypass of the core reset synchronizer,
  whose net reaches the reset flops all over the top strip and, through
  about 40 buffers in a row, the egress strip 3 mm east, and 69 behind the
  APB reset
* about 170 repair buffers behind the egress unit's FIFO control, whose loads
  run 2.5 mm along the 200 um strip, and 186 in the slice channels behind
  its sideband and announcement registers (``ready_symbol``, the sideband
  entries, ``announce_symbol``), whose nets cross the die between the
  scheduler and the egress strip

These stay with the column floorplan, and no cheaper placement is known.

The top's SDC caps every net at 260 fF, 1.12 times below the cells' 300 fF,
for sign-off's extraction (run 109). 489 of the repair buffers are named for
capacitance. In each round of the routed repair the cap found 336 and 404
nets and took 207 and 276 buffers, while 133 drivers stay above it, such as
``u_slice0/scan_out[3]``, whose pin in the slice's timing model already
carries 300 fF. That was the wire behind an output buffer that stood 1.6 mm
from its pin, and release 1.3 puts the buffer at the pin (Area recovery). The cap is what keeps sign-off's capacitance check clean, so
it stays.

Routed repair at the top
------------------------

The routed repair aims to keep 0.7 ns of setup slack at the slow corner by
the router's extraction. At the top of run 111 it began at +0.362 ns and
ended at +0.388 ns, with the report that the rounds end short of the target.
Timing the routed database again with the flow's own settings (run 143), 13
endpoints lie under 0.7 ns:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack
     - path
   * - ``u_slice3/scan_en`` to ``u_slice0/scan_en``
     - +0.380 to +0.495 ns
     - ``scan_en`` input delay 3.41 ns, 0.46 ns of inverters at the top, the
       slice's setup of 2.73 ns
   * - nine bits of ``u_bank_sched.sched_addr``
     - +0.602 to +0.698 ns
     - from ``u_bank_sched.u_repair.read_buffer``, 30 gates of the repair
       scheduler's entry selection

The ``scan_en`` paths cannot reach 0.7 ns as constrained: with no wire at
all they would have about 0.84 ns, and they already run through 16x
inverters. Sign-off never times them, because both modes hold ``scan_en``.
The repair works from the worst endpoint, which was ``u_slice3/scan_en`` in
every round, and stopped when its moves there gained less than they cost, so
the nine real paths were left 0.1 ns short. Sign-off, with its own
extraction, gives them +0.396 ns.

On a copy of the routed database with ``scan_en`` held at 0, as in the
functional mode, the same repair command reached +0.712 ns in one round: it
sized up five cells on the ``sched_addr`` paths, and added 307 repair and 80
hold buffers as every round does. Hold stayed at +0.137 ns at the fast
corner. Run with ``scan_en`` free, the command gains nothing and undoes all
its rounds.

With ``scan_en`` held in the flow's SDC (run 150), the routed repair's first
round left +0.731 ns by the router's extraction, so the aim is met. Rounds 2
to 4 were undone because they raised the count of pins at their slew or
capacitance limits, which the report gives as the reason the rounds end.
Sign-off then gives +0.449 ns setup and +0.108 ns hold, and the top places
34,317 cells.
Sign-off's timing (``--only slack``) on the DEF of that copy gives these
figures against the routed database as it came from the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - as routed (run 111)
     - repaired again, ``scan_en`` held
   * - setup, functional, slow
     - +0.396 ns
     - +0.549 ns
   * - hold, functional, fast
     - +0.094 ns
     - +0.111 ns
   * - setup, shift, slow
     - +1.606 ns
     - +1.680 ns
   * - hold, shift, fast
     - +0.111 ns
     - +0.111 ns

The worst setup path is still ``read_buffer`` to ``sched_addr[16]``, now at
+0.549 ns. Only the slack check ran on the copy, which has no fill and no
GDS.

The whole top laid out again with ``scan_en`` held at 0 in the flow's SDC
(run 144) confirms it. Its routed repair begins at +0.609 ns and ends at
+0.715 ns in its first round, and sign-off gives +0.489 ns.

The aim of 0.7 ns therefore holds once the flow stops timing ``scan_en`` at
the functional period (Cells added at the top), and sign-off then sees 0.16
to 0.23 ns less than the router on the worst path. Until that change, the
flow holds +0.388 ns by its own timing, and +0.60 ns on the paths that
sign-off times.

Area recovery
-------------

Release 1.2 placed 14,458 cells in each slice and 35,403 at the top, 47% and
44% more than synthesis gave the two levels. Release 1.3 cuts each class of
added cell at its cause and brings the flow's timing into line with
sign-off's, so that repair no longer buys cells for errors in the flow's own
view. The counts below come from scripts/top_cells.py on the routed DEF and
netlist of run 208 (release 1.2, the same layout as the clean build of
commit 251ccce) and of run 215, the layout of the release 1.3 flow, which
the release build (run 216) made again.

.. list-table::
   :header-rows: 1

   * - kind
     - slice, run 208
     - slice, run 215
     - slice, run 225
     - top, run 208
     - top, run 215
     - top, run 225
   * - left from synthesis
     - 9,123
     - 9,130
     - 9,149
     - 22,598
     - 22,024
     - 22,320
   * - slew, capacitance, fanout and length buffers
     - 2,000
     - 1,826
     - 1,806
     - 3,989
     - 2,915
     - 2,842
   * - timing repair
     - 694
     - 741
     - 796
     - 2,092
     - 2,868
     - 2,268
   * - hold cells
     - 785
     - 497
     - 532
     - 2,166
     - 1,164
     - 1,239
   * - tie cells
     - 1,154
     - 474
     - 474
     - 1,165
     - 868
     - 861
   * - clock tree
     - 410
     - 394
     - 403
     - 1,228
     - 1,255
     - 1,299
   * - port buffers
     - 211
     - 208
     - 210
     - 667
     - 677
     - 675
   * - antenna diodes
     - 81
     - 72
     - 0
     - 1,498
     - 663
     - 640
   * - spare cells
     - none
     - none
     - 266
     - none
     - none
     - 646
   * - placed cells without spares
     - 14,458
     - 13,342
     - 13,370
     - 35,403
     - 32,434
     - 32,144
   * - placed cells with spares
     - 14,458
     - 13,342
     - 13,636
     - 35,403
     - 32,434
     - 32,790

With four slices the block placed 85,802 cells in release 1.3, against
93,235 in release 1.2. The requirements estimated 14,000 cells a slice, 16,000 at
the top and about 72,000 in all. The slice is now under its estimate, the
top stays twice its estimate, and the block is 20% over the total. This
release aimed at 13,000 a slice and 33,000 at the top. The top meets that
aim, and the slice misses it by 342 cells after four layouts, for the
reasons given under Cells added in the slice.

Release 1.4 adds the spare cells, which are counted as a class of their own
and stand apart from every comparison with the requirements' estimate (Spare
cells). The figures come from the release build (run 225). Without spares a
slice places 13,370 cells, 28 more than release 1.3, and the top 32,144, 290
fewer. The input buffers at the slice's pins were moved, not added (210 port
buffers against 208). The slice's difference lies in timing repair (+55),
hold cells (+35), cells left from synthesis (+19, on an unchanged slice RTL)
and the clock tree (+9, the spare flops), against 20 fewer slew buffers and
72 fewer diodes, and no layout separated the causes further. With the spares
the block places 87,334 cells, 85,624 without.

Cells added in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Each repair buffer is traced back through the buffers ahead of it to the net
that it serves, each hold cell forward to the pin that it pads, and each tie
cell to the pins that it holds. The groups, with the setting or floorplan
feature behind each, are:

.. list-table::
   :header-rows: 1

   * - group
     - run 208
     - run 215
     - cause
   * - ties at memory pins (828 pins)
     - 828
     - 140
     - one tie per pin from the floorplan, which repair never merges at a
       block's pins
   * - ties at flop reset pins (2,154 pins)
     - 326
     - 334
     - the kit's only scan flop has a reset, held high on every flop
       without one. The fanout limit of 8 allows no fewer than 270
   * - buffers on ``scan_en`` (2,225 loads)
     - 476
     - 401
     - fanout limit of 8 (at least 318 buffers), and 154 timing buffers in
       run 208 while the flow timed ``scan_en`` at the functional period
   * - buffers on nets of more than 8 loads (104 and 117 nets)
     - 889
     - 730
     - fanout limit of 8. Half of these nets are the accumulator's and the
       banks' 64-bit selects, whose loads span the four banks
   * - buffers on nets of up to 8 loads into the memories
     - 385
     - 382
     - memory inputs whose drivers stand up to 2 mm away across the banks,
       and the memories' tighter slew limits
   * - buffers on other nets of up to 8 loads
     - 404
     - 407
     - long nets along the 2.77 mm slice and weak drivers
   * - hold cells at the memory pins
     - 326
     - 266
     - the memories' long hold times
   * - hold cells at scan data pins
     - 261
     - 2
     - the 0.1 ns hold margin at every endpoint (run 208)
   * - hold cells at outputs and register data
     - 68
     - 145
     - outputs timed from the mean clock arrival with a minimum delay of 0

Each row comes from a mode of scripts/top_cells.py on the routed slice: ties,
nets (the buffer groups, with the timing buffers of ``scan_en`` from repair)
and hold, whose groups are its 30 largest.
What remains is set by the fanout limit, which sign-off checks on every net
(clock nets too), by the distance from the west pins across four banks to
the east edge, and by the memories' own slew and hold limits. None of these
can move without a change to the RTL or the floorplan, which stay.

Changes at both levels
~~~~~~~~~~~~~~~~~~~~~~

Each change was laid out at both levels and judged on the routed layout
with sign-off's timing group (slack, electrical, clocks and the rest) and
antenna check. The other checks (equivalence, DRC, LVS, IR drop and the
function groups) ran only in the release build, on the final layout.

* Memory pins share tie cells (flow/scripts/tie_share.tcl, after repair on
  the placement). Up to 8 constant pins of one memory and polarity share a
  tie, along at most 40 um of the memory's edge. 8 is the fanout limit that
  sign-off checks, and eight pins of one polarity lie within about 40 um
  there, so the shared net is a short Metal2 stub of about 7 fF. The
  router's timing repair gives every pin of a block its own tie again, so
  the shared ties and their nets are marked dont_touch, and the router
  warns on each (Tools, section Notes). The ties hold constant pins only,
  so no repair has reason to change them. Later ECO scripts must leave them
  too. Sign-off's electrical and antenna checks pass on them.
  This took 688 ties out of each slice and 297 out of the top (run 209).
* The slice's flow holds ``scan_en`` at 0, as the functional mode does
  (constraints). Left free, it was timed at the functional period, which
  neither sign-off mode does. The top has done so since run 144. Both modes
  hold ``scan_en`` and ``test_mode`` constant, so the flow's constraints now
  equal the functional mode's, and the scan data pins are still timed for
  setup and hold there. The shift mode differs in its 50 ns period, in
  ``test_mode`` and ``scan_en`` at 1, and at the top in both resets held
  released. Its paths are timed after routing (Flow and
  sign-off timing, below) but not repaired separately, because the router
  drops the first mode's constraints when a second mode is read (a probe
  on the slice's tree stage, not kept).
* Hold margins per class of endpoint (Hold margins, below).
* No diode beside the gates that a slice drives at the top
  (top_route.tcl). Neither antenna check needed them (run 153). The top's
  diodes fell from 1,498 to 671, and sign-off's antenna check and the own
  antenna check pass (run 213 for sign-off's, the release build for both).
* Output buffers stand at their pins (flow/scripts/port_buffers.tcl,
  before repair on the placement). Global placement had put the buffer of
  ``scan_out[3]`` beside its register, 1.6 mm from the pin, and the wire
  from buffer to pin lay outside every repair. The slice's timing model then
  gave the pin that wire's capacitance, 336 fF, on top of delay tables that
  already held it, so the top read that load twice and could not repair it.
  The 300 fF seen at the top (Cells added at the top) was this wire. With
  the buffer at the pin, the largest output capacitance in the slice's
  model is 8 fF (run 212). Release 1.3 left the slice's inputs with
  capacitances up to 413 fF (``src_data[50]``; 441 fF on ``sched_push[1]``
  in run 208), since their buffers stood beside their loads. Release 1.4
  moves them to their pins too (Slice input buffers, below).
* The flow prices vias and wires as sign-off does (Flow and sign-off
  timing, below).
* The slice's routed repair keeps 11% of each capacitance limit in hand,
  because sign-off reads 1.12 times the rules' capacitance at the slow
  corner and the routed extraction the nominal one. Run 209 left a memory
  output at 69 fF against its limit of 64. Runs 210 to 213 kept the margin
  in every repair (``CAP_MARGIN``), which counted the factor twice once the
  estimates took it. The release's layout (run 215) keeps it in the routed
  repair alone. Release 1.4 replaces that margin in the slice. The repair
  takes its margin only once some pin breaks its plain limit, so run 220c
  left one net at 308.6 fF against 300 fF at sign-off (92% of its limit on
  the router's extraction). The routed repair now divides each driver's
  limit from the slow libraries by 1.12 and keeps 2% for the difference
  between the router's and sign-off's extractions (``ROUTED_CAP_SCALE``,
  ``ROUTED_CAP_MARGIN``). On release 1.4's layout that took one buffer.
  The top takes the same setting since its release build failed the check
  on a memory output (64.74 fF against 64 fF, run 225), which the SDC's
  0.26 pF cap does not reach (run 229).
* The top does no repair on the global routes (``SKIP_INCREMENTAL_REPAIR``).
  Their estimate read the top 0.25 ns worse than the routed extraction, and
  the repair there took 580 buffers and resized 1,589 cells for it (run
  212). The repair after detailed routing, on extracted wires, does that
  work, its slew and capacitance repair included: the top went from 33,718
  to 32,871 cells, and sign-off's setup from +0.421 to +0.637 ns (run 213). The slice keeps the step, which adds 11
  buffers and 45 hold cells there.
* The clock balance step stops before a buffer would leave the groups
  further apart than they are. In run 211 the groups' gaps were no multiple
  of one buffer's delay, and the step put 40 buffers ahead of the three
  roots in turn, which cost the top 1,500 timing and 1,400 hold cells.

Timing repair grew at both levels (slice 694 to 741, top 2,092 to 2,868),
because placement and the tree's repair now see the slow corner's
capacitance and the kit's vias. That is what moved sign-off's setup at the
slice from +0.483 ns (run 208) through +0.306 ns (run 211) to +0.663 ns
(run 215).

Hold margins
~~~~~~~~~~~~

Until release 1.2 every hold repair kept 0.1 ns in hand at every endpoint,
a margin that was set for the memories' long hold times. Release 1.3 sets
it per class of endpoint. The figures below are the repair's aims. Sign-off
reads hold with its own extraction.

.. list-table::
   :header-rows: 1

   * - endpoints
     - margin
     - reason
   * - memory pins (clock uncertainty 0.13 ns on each memory's ``A_CLK`` in
       the flow's SDC, against the clock's 0.05)
     - 0.10 ns
     - with no margin at all, sign-off read a table memory's address +0.037
       ns from its limit (run 145)
   * - inputs of both levels (minimum input delay -0.08 ns in the flow's
       SDC)
     - 0.10 ns
     - with no margin, sign-off read an ``s_axis`` input +0.030 ns from its
       limit (run 145)
   * - the slice's scan inputs (minimum input delay -0.04 ns in the flow's
       SDC)
     - 0.06 ns
     - on the release 1.3 layout the flow read 33 ps more hold than
       sign-off at the fast corner on the path from ``scan_in[2]`` into the
       slice (Flow and sign-off timing), more than the 0.02 ns that it had
   * - every other endpoint, the outputs and the other scan data pins among
       them
     - 0.02 ns
     - the largest difference between the flow's and sign-off's hold slack
       was 9 ps on the layouts of runs 212 and 213

The scan inputs' margin is the measured difference rounded up to 0.04 ns,
on top of the 0.02 ns that every endpoint keeps, so that a difference of
that size still leaves sign-off 0.02 ns. It applies only to the paths from
``scan_in`` to the first flop of each chain, four in a slice.

The ``m_axis_tready`` input takes the inputs' margin with the others. The
0.02 ns is kept by the repair on extracted wires (``FLOW_HOLD_MARGIN``), so
hold outside the memory pins and inputs rests on that one repair, and
sign-off's hold check is the bar.
The repairs before routing take ``HOLD_SLACK_MARGIN`` = -0.001 ns. With a
margin of 0 or more the router's hold repair also pads ends that already
meet it narrowly, and on the slice's global routes that took 300 cells after
every end had met (run 210). The extra margins at memory pins and inputs
live in the SDC's flow-only part, which the mode files and the timing views
do not read (``timing_view``). Sign-off's hold after the change: slice
+0.038 ns, top +0.092 ns (run 215). The slice's worst hold was then a scan
data pin fed from ``scan_in[2]``, a class with no extra margin. With the
scan inputs' margin and the input buffers at the pins, sign-off reads
+0.178 ns on the scan input paths at the fast corner, and the slice's worst
hold is +0.093 ns on a scan path between two of its own flops (run 220c).

Repair limits
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - limit
     - value in the flow
     - where it comes from
   * - fanout
     - 8
     - the kit's Liberty (``default_max_fanout``), which sign-off's
       electrical check applies to every net, clock nets too
   * - transition
     - 2.507 ns, and each memory pin's own limit
     - the kit's Liberty and the memories' views, as sign-off checks them.
       The flow adds no margin
   * - capacitance
     - each pin's Liberty limit (300 fF for most cells, 64 fF at memory
       outputs); in the slice's routed repair 11% less; at the top 260 fF
       on every net at every stage
     - sign-off reads 1.12 times the rules' capacitance at the slow corner.
       The estimates before routing take that factor, and the routed
       extraction does not, so the slice keeps 11% in hand in the routed
       repair alone. The top's 260 fF (1.15 below the cells' 300) is older
       and holds at every stage, so before routing it counts the factor
       twice
   * - wire length
     - none
     - sign-off has no length limit

Flow and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~

Every stage that times or repairs now reads the kit's cut resistances and
sign-off's corner capacitance. The flow runs on a run-time copy of the
platform (build/platform) whose setRC.tcl adds flow/scripts/kit_rc.tcl
after the platform's own values. That file sets each via's resistance from
the kit's technology LEF (20 ohm a cut on Via1 to Via4, 4 and 2.2 ohm on
the top vias, where the platform has a tenth of that) and scales the wire
capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off states its corners. The saved databases keep the kit's cut
resistances, so the router's extraction after detailed routing takes them
as well. That extraction cannot scale capacitance by corner, so it stays at
the rules' nominal value.

Read nominal, the slice's accumulator paths (``coef_c3[7]`` to
``u_accum.g_acc[0].value[4]``) came out 0.43 ns later at sign-off than in
the flow, 0.41 ns of it in the data path, and sign-off's setup fell to
+0.306 ns (run 211). With the corner capacitance in the estimates, the
repairs before routing work on those paths, and sign-off reads +0.653 ns
(run 212).

``make flow-slack`` times each routed level in each mode in a session of
its own, with the flow's extraction and the mode's constraints (the rules'
nominal capacitance, without the routed repair's own exact pricing of every
net), and
scripts/flow_signoff_table.py sets the worst slacks beside sign-off's
(setup with recovery, hold with removal). On the layouts of runs 212 and
213, twelve of the sixteen figures agreed within 30 ps, every hold figure
among them within 9 ps. On the release layout (run 215), with sign-off's
whole run of the slice and its timing groups at the top:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - flow (ns)
     - sign-off (ns)
     - flow less sign-off
   * - fec_slice
     - func
     - slow
     - setup
     - +0.714
     - +0.663
     - +52 ps (over 30 ps)
   * - fec_slice
     - func
     - slow
     - hold
     - +0.312
     - +0.229
     - +83 ps (over 30 ps)
   * - fec_slice
     - func
     - fast
     - setup
     - +2.297
     - +2.354
     - -57 ps (over 30 ps)
   * - fec_slice
     - func
     - fast
     - hold
     - +0.070
     - +0.038
     - +33 ps (over 30 ps)
   * - fec_slice
     - shift
     - slow
     - setup
     - +17.679
     - +17.740
     - -61 ps (over 30 ps)
   * - fec_slice
     - shift
     - slow
     - hold
     - +0.312
     - +0.229
     - +83 ps (over 30 ps)
   * - fec_slice
     - shift
     - fast
     - setup
     - +18.884
     - +18.941
     - -57 ps (over 30 ps)
   * - fec_slice
     - shift
     - fast
     - hold
     - +0.070
     - +0.038
     - +33 ps (over 30 ps)
   * - sanaga_fec
     - func
     - slow
     - setup
     - +0.678
     - +0.653
     - +25 ps
   * - sanaga_fec
     - func
     - slow
     - hold
     - +0.271
     - +0.312
     - -41 ps (over 30 ps)
   * - sanaga_fec
     - func
     - fast
     - setup
     - +1.915
     - +1.955
     - -40 ps (over 30 ps)
   * - sanaga_fec
     - func
     - fast
     - hold
     - +0.098
     - +0.092
     - +7 ps
   * - sanaga_fec
     - shift
     - slow
     - setup
     - +2.855
     - +2.517
     - +338 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - slow
     - hold
     - +0.271
     - +0.312
     - -41 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - fast
     - setup
     - +6.181
     - +6.324
     - -143 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - fast
     - hold
     - +0.098
     - +0.092
     - +7 ps

Five figures agree within 30 ps. The others fall into four groups of
paths:

* Memory outputs, slice setup at the slow corner, +52 ps. The worst paths
  run from a memory's output to its read register. The memory's output
  delay rises steeply with its load, and the routed extraction prices that
  net at the rules' nominal capacitance, where sign-off takes 1.12 times it.
* Scan inputs, hold at both levels. The slice's worst hold at the fast
  corner is the same path for both (``scan_in[2]`` to ``wr_acc_c1``'s scan
  data pin), with 33 ps more in the flow, and at the slow corner sign-off's
  worst is ``scan_in[3]`` to ``u_bank2.rdata[12]``, 83 ps under the flow's
  worst. At the top, ``scan_in[1]`` into ``u_slice0`` reads 41 ps more at
  sign-off. These paths are a port, a buffer and a scan data pin, so the
  reference from which their budget counts, the mean clock arrival, is most
  of the difference, and each side derives it from its own extraction of
  the clock tree. The flow's hold margin at scan data pins (0.02 ns) is
  smaller than the 33 ps at the fast corner. Sign-off still reads +0.038 ns
  there, because the flow left the path at +0.070 ns, but a path that the
  flow repairs to its margin could miss at sign-off. A margin of 0.04 ns
  at the scan inputs would cover it and was not laid out.
* Reset recovery and the fast corner's setup, -40 to -61 ps. Both sides
  read the same paths (``rst_n`` into ``u_fifo.write_pointer``, and
  ``m_axis_tready`` to ``u_egress.out_pop`` at the top), and the flow reads
  them later, since it prices the fast corner's wires at the nominal value
  where sign-off takes 0.88 times it.
* The APB request held for the core domain at the top, shift setup, +338 ps
  at slow and -143 ps at fast, on the same path for both
  (``u_held_request.q[168]`` to ``u_answer.q[62]``), bounded at 8.5 ns by
  the crossing's ``set_max_delay``. It crosses the die, and its delay is
  mostly wire, so sign-off's factors move it most. It has 2.5 ns to spare.

The routed repair still aims at 0.7 ns of setup on nominal extraction. The
slice ends its repair at +0.622 ns and the top at +0.678 ns in run 215
(+0.657 ns in run 213), and sign-off reads +0.663 and +0.653 ns.

Clock derate at the slice boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a path between a top register and a slice register, the 5% derate
applies to each clock path after the point where launch and capture part.
The slice's own tree (1.229 ns mean insertion at the slow corner) always
lies on the slice side of that point, and balanced clocks need as much
delay on the top side after it. A parting point at the slice pin itself
would still leave 0.05 x 2 x 1.229 = 0.123 ns flat at the slow corner, or
0.061 ns with the slices as timing models, so the aim of 0.05 ns cannot be
met with this slice tree.

Run 214 was the third attempt, after runs 132 to 134. One trunk buffer
between slices 1 and 2 drove the four slice clock pins and the roots of
both top groups, with the balance buffers ahead of each slice pin. The tree
builder moved the trunk into the east strip and built a tree over the whole
die behind it. The shared part grew (0.81 to 1.72 ns against 0.62 ns), but
the slice pins came 0.77 to 0.81 ns after the trunk, and the worst figure
rose from 0.184 to 0.258 ns flat at the slow corner (0.124 to 0.208 ns with
the models). The change was not taken into the flow. The release's layout
gives 0.097 to 0.256 ns flat at the slow corner over the worst boundary
paths, and 0.086 to 0.188 ns with the models (run 215), with the tree of
release 1.2.

Besides the slice's tree, the floorplan sets the rest. The slices block
Metal1 to Metal5 over their whole outline, so a clock shared by the west
and east groups reaches a slice pin only through the east strip or the west
area and then a run of 1.1 or 1.7 mm along a channel. A shorter slice tree,
or slice clock pins nearer the east strip, would lower the floor. Both need
a new slice layout and were not tried.

Slice input buffers
~~~~~~~~~~~~~~~~~~~

Release 1.4 puts each slice input's first buffer at its pin, as release 1.3
did for the outputs (port_buffers.tcl, ``PIN_BUFFER_DIRECTIONS``). Global
placement had put these buffers beside their loads, so the wire from the pin
to the buffer was part of the pin's capacitance in the slice's model, and
that load depended on where placement put the slice's cells. With the
buffer at the pin the model gives the top about one gate's load:

.. list-table::
   :header-rows: 1

   * - slice's slow model
     - largest input capacitance
   * - release 1.3 (run 215)
     - 413 fF, ``src_data[50]``
   * - release 1.4's RTL before the change (run 220a)
     - 409 fF, ``src_data[44]``
   * - buffers at the pins (run 220c)
     - 15 fF on a data pin (``src_data[60]``), 24 fF on ``scan_en``, 31 fF
       on ``clk``, which has no port buffer

The wire now lies behind a slice buffer, and that buffer is often a small
one. On the boundary paths into the slice this costs setup and buys hold.
In the four contexts at the slow corner the west inputs (``sched_*``,
``src_data``, ``rst_n``) lose 0.54 to 1.08 ns of setup (least +2.655 ns,
from +3.296 ns) and the scan and test inputs 0.62 to 0.68 ns (least +1.282
ns). Their hold rises from +0.287 to +0.487 ns at the fast corner for the
west inputs and from +0.081 to +0.297 ns for the scan inputs. The slice's own
setup on ``src_data`` falls to +0.722 ns against its budget, 0.75 ns less,
because the buffer at the pin now drives the 1.5 mm to the input registers
that the top's repeaters drove before, and repair leaves a path alone that
meets its aim. Every boundary path keeps more than 1.2 ns of setup, so the
cost is taken for a model that does not depend on the slice's placement.
The figures come from check-slice-contexts on run 220c, set against release
1.3's budget sheet (run 216).

The slice's worst setup fell from +0.663 ns (run 215) to +0.546 ns with the
spares (run 220b) and to +0.335 ns with the input buffers as well (runs 220c
and 225). The worst path now runs from ``rd_hold_c3`` through a chain of
size-1 inverters and buffers, at slews up to 1.4 ns, into the enable of an
accumulator's clock gate, whose setup time grows with that slew (0.53 ns).
The routed repair reads the same path at +0.715 ns, because it times it on
the router's nominal extraction, and sign-off at +0.335 ns with 1.12 times
the capacitance on these heavily loaded small cells. The path moved with the
new placement, and no layout separated the spares' share from the buffers'.
The slice's power at the workload rose from 10.897 to 11.406 mW (run 225),
from the 14 clocked spare flops and the input buffers that now drive the long
wires; the two were not measured apart.

Open problems
-------------

* The router's extraction after detailed routing prices capacitance at the
  rules' nominal value at both corners, where sign-off scales it by 1.12 and
  0.88. The estimates before routing take the factors (Area recovery,
  section Flow and sign-off timing).
* The slice places 13,370 cells without its spares (run 225), 28 more than
  release 1.3 and 370 over release 1.3's aim of 13,000 (Area recovery,
  section Cells added in the slice).
* The routed repair's view of the slice's worst path is 0.38 ns better than
  sign-off's (Slice input buffers), so the routed repair's setup aim does
  not protect it.
* The unshared-path derate on the slice boundary paths is 0.097 to
  0.256 ns against the aim of 0.05 ns, whose floor with this slice tree is
  0.123 ns (Area recovery, section Clock derate at the slice boundaries).
* The shift mode is timed after routing but not repaired on its own. The
  shared memory ties are dont_touch. The top skips the repair on its global
  routes, and the routed repair's setup aim of 0.7 ns on nominal
  capacitance is met at neither level (+0.622 and +0.678 ns by the flow).
  The hold margin at scan data pins is smaller than the flow-to-sign-off
  difference at the slice's scan inputs (Flow and sign-off timing).
* The top's balance buffers stand ahead of the slices'
  root, in the part of the tree that the slices do not share with the top's
  registers, so the 5% derate applies to them on every path between the two.
