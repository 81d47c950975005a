Run 220: release 1.4 layouts
============================

Four layouts of both levels on the RTL of release 1.4 (release 1.3 with the
ID register's metal revision), each made with ``make top-final THREADS=6``
(four to five minutes for both levels) and judged with
``signoff run signoff/LEVEL.toml --only timing -j 6``. The flow document
explains each change (sections Spare cells, Metal revision cells, Slice
input buffers and Hold margins); this record gives what each layout showed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slice cells without / with spares
     - top cells without / with spares
   * - 215
     - release 1.3
     - 13,342
     - 32,434
   * - 220a
     - release 1.4's RTL, flow of release 1.3
     - 13,342
     - 32,913, revision cells lost
   * - 220b (df48ca5)
     - metal revision cells kept and paired, spare cells at both levels
     - 13,434 / 13,700
     - 32,880 / 33,526
   * - 220c (7d0e4a9)
     - slice input buffers at their pins, 0.06 ns of hold at the slice's
       scan inputs
     - 13,369 / 13,635
     - 32,180 / 32,826

Run 220a showed that the stock floorplan step undoes the metal revision. Of
the 16 tie cells that synthesis keeps, it deleted the eight unloaded
tie-high cells and replaced the eight tie-low cells with new ties beside
their loads::

    Removed 8 unused instances and 8 unused nets.
    [INFO RSZ-0042] Inserted 456 tie sg13g2_tielo instances.

Run 220b keeps them (dont_touch from the floorplan on, kept by the tie
sharing) and pairs them ahead of legalization. The routed top holds all 16
cells, and each low net has one load, a gate of the read multiplexer that
leads to ``u_apb_regs.u_apb.s_apb_prdata[i]`` (traced through the routed
netlist by a script of this session, not kept). The pairs stand 1.9 to 18.2
um apart in run 220c. The same run places the spares after the final global
placement::

    [INFO FLW-0971] 266 spare cells in 14 clusters. Cells lie 113.4 um from their nearest cluster on average, the farthest 237.1 um (u_fifo.data\[59\]$_DFF_P__1947).
    [INFO FLW-0971] 646 spare cells in 34 clusters. Cells lie 141.0 um from their nearest cluster on average, the farthest 300.1 um (u_tuple_gen.u_queue.g_entry\[1\].stored\[34\]$_DFF_P_).

A first try at the top stopped the flow with FLW-0972 (a port buffer 338 um
from its cluster against a rule of 300 um); the cluster search then took
four starts and the top's rule became 350 um. The spares cost the slice 92
cells besides themselves, most of them clock tree (446 against 394), since
each spare flop is a sink away from the others.

Every check of the flat design (contexts, flat timing, clock latency) failed
on run 220b until it passed over open outputs, because the 1,178 spare and
revision outputs that drive nothing have no parasitics::

    CONTEXTS FAIL: drivers without parasitics: spare_00_a21oi/Y spare_00_and2/X ...

Run 220c moves the slice's input buffers to their pins. The largest input
capacitance of the slice's slow model falls from 409 fF (``src_data[44]``,
run 220a) to 15 fF on a data pin, 24 fF on ``scan_en`` and 31 fF on
``clk``. The top's cells fall by 700, most of them slew and timing buffers
that the heavy slice pins had needed. In the four contexts at the slow corner the
west inputs lose 0.54 to 1.08 ns of setup and the scan inputs 0.62 to 0.68
ns, and at the fast corner their least hold rises from +0.287 to +0.487 ns
and from +0.081 to +0.297 ns. Every figure of the 80 stays at least +0.19 ns
(check-slice-contexts on run 220c's sign-off timing).

Sign-off's timing group, worst figures in ns (functional and shift mode
alike apart from setup):

.. list-table::
   :header-rows: 1

   * - level, corner
     - 215 setup / hold
     - 220b setup / hold
     - 220c setup / hold
   * - slice, slow
     - +0.663 / -
     - +0.546 / +0.301
     - +0.335 / +0.284
   * - slice, fast
     - - / +0.038
     - +2.145 / +0.096
     - +2.176 / +0.093
   * - top, slow
     - +0.653 / -
     - +0.626 / +0.318
     - +0.678 / +0.312
   * - top, fast
     - - / +0.092
     - +1.972 / +0.083
     - +1.963 / +0.084

Shift mode, run 220c: slice +17.224 / +0.284 ns slow and +18.763 / +0.093
ns fast, top +3.379 / +0.312 ns slow and +6.585 / +0.084 ns fast. The
slice's worst setup in run 220c is ``rd_hold_c3`` to the enable of an
accumulator's clock gate, 0.21 ns less than run 220b's worst (``lane_c3``
to the same gate). Both are register-to-register paths inside the slice;
the change follows the new placement. The slice's worst hold moved
from the scan input path of release 1.3 to scan paths out of spare flops
(``spare_12_sdfrbpq/Q`` to the next flop's SCD, +0.096 ns fast in run 220b).

Run 220c fails sign-off's electrical check at the slice on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4119/X 308.6 fF (at most 300)

The net runs from a size-1 fanout buffer that repair on the placement left
in the channel (x = 931 um) to two gates 800 um east. The router's own
extraction reads it at 275 fF nominal, which is 308 fF at sign-off's slow
corner, so the routed repair should have taken it with its 11% capacitance
margin. It reported no pin at or over its limits and repaired none. A layout
with a margin of 14% gave the same layout, cell for cell, so the margin is
not applied to this net. The miss stays open; the cause lies in the routed
repair's choice of nets (tools/routed_repair.tcl), not in the design.

Full sign-off of run 220c
-------------------------

``signoff run signoff/fec_slice.toml -j 6 --out build/signoff/full_fec_slice``
took 29 minutes::

    SIGNOFF FAIL fec_slice (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, electrical, record; not applicable: frozen, rebuilt, levels, faults

Equivalence, rtl, structure, placement, routing, antenna, DRC, LVS, grid,
IR drop, crossings and the timing group pass with the spares in. Four
failures come from one line of the testbench, which still expects release
1.3's ID::

    ERROR 399.919 ns [apb] reset value of ID: 0x000 reads 0x53461400, expected 0x53460100 (mask 0xffffffff)

The bench, coverage, mutants and gate-level groups all stop on that run
(test ``apb``); the bench's update for the new ID is not on this branch.
The electrical miss is the one described above. The record fails on three
figures that moved with the layout: cell area 258,026 um2 (recorded
252,620), power 11.408 mW (10.897; the spare flops are clocked, and 142
input buffers now drive the wires to their registers) and setup +0.335 ns
(+0.663).

``signoff run signoff/sanaga_fec.toml -j 6 --out build/signoff/full_sanaga_fec``
on the same layout, with the slice's views of run 220c: lock, design,
structure, placement, antenna, equivalence, grid, crossings, the timing
group (electrical included), power, routing, macros, IR drop, rtl and LVS
pass with the spares and the revision cells in. Bench, coverage, mutants and
gate-level simulation fail on the same ID line of the testbench.

The top's DRC had run for over 70 minutes when this record was written
and gave no verdict, so the top's run has no SIGNOFF line here. Not run on
run 220c: the own scan shift, reset, antenna, flat timing and clock latency
checks, the CI gate's equivalence on the placed slice, and ``--early``. The
floorplan check on the routed levels (check-floorplan-final) passes, with
the spare flops on the chains (2,210 chained flops in a slice, 6,038 at the
top, none off a chain).

Open
----

* The slice's electrical miss on ``fanout4119/X``. The routed repair runs
  its slew and capacitance repair only when a pin breaks its limit on the
  nominal extraction, so the capacitance margin never applies to a net at
  92% of its limit, which is 103% at sign-off's slow corner. A fix is to let
  that repair judge limits at the slow corner's capacitance; it was not
  tried.
* The slice's worst setup fell to +0.335 ns, close to the +0.30 ns floor.
* The testbench's ID check, which every bench-driven group fails on.
