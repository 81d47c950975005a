Runs 238 and 239: the core enters reset on a clk edge, and the stream ports close on that edge
================================================================================================

After release 1.4's mends (R94) the stream ports' registers changed only on
``clk`` edges, but the core still entered reset asynchronously at the fall
of ``rst_n``. ``s_axis_tready`` and ``m_axis_tvalid`` were cleared one edge
later, so the packet engine or the framer could complete a transfer at that
edge while the core was already in reset (pending row
``design_miss:reset_port_window``).

Cause and mend
--------------

The cause was the asynchronous assertion of the core's reset synchronizer.
``u_core_reset_sync`` now samples ``rst_n`` for both edges: two stages
synchronize it and a third register drives ``core_rst_n``, so the core
enters reset at the third ``clk`` edge after the fall. The second stage
(``core_rst_n_next``) is the value that register takes at the next edge. The
ingress and the egress clear the ports from it, and the slices' reset
register loads from it, so the ports close and the slices enter reset on the
core's edge. Two assertions at the top check at every ``s_axis`` and
``m_axis`` transfer that the core reset and the slices' reset are released.

From a random power-up state the units now run until that third edge, which
is what failed sign-off's gate-level runs in run 235. Every unit assertion
waits until its reset has been seen low at an edge, by a flag with a start
value that only simulation holds. Synthesis removes the flag, since nothing
reads it (the slice's netlist is the same file as before, md5 b03d4770).

The bench's port rule moved with the interface: the ports must be low from
the fourth edge after ``rst_n`` falls and up to the third edge after it
rises, and output beats at the first three edges must be the dropped path's
next beats. The ``resets`` run keeps the packet engine offering through the
third edge with output beats flowing, and fails unless both ports complete a
transfer at each of edges 1 to 3.

Run 238, bench and layouts
--------------------------

On the RTL of commit c4a07aa with only the two top assertions added
(tests/cases/reset_entry_probe/rtl.patch), the bench fails the runs that
transfer across a core reset::

    FAIL test=resets   [182482000] %Error: sanaga_fec.sv:560: Assertion failed in sanaga_fec_tb.dut.source_transfer_out_of_reset
    FAIL test=tlast    [215804000] %Error: sanaga_fec.sv:562: Assertion failed in sanaga_fec_tb.dut.output_transfer_out_of_reset
    10 passed, 2 failed

The first form of the mend cleared the ports from ``core_rst_n_next``
alone. ``s_axis_tready`` then rose on the edge at which the core left reset,
from a ``tready_next`` that the core had formed in reset, and the next beat
was taken in the idle mode instead of being discarded::

    [1312422000] %Error: fec_ingress.sv:282: Assertion failed in sanaga_fec_tb.dut.u_ingress.no_start_in_discard

``s_axis_tready`` now also needs ``core_rst_n`` itself, so it rises one edge
after the core has left reset, as before the change (commit 0c39c0a). All
twelve runs then pass (17.4 s), and the ``resets`` run counted 2, 2 and 2
source and 15, 14 and 14 output transfers at edges 1 to 3. The ``workload``
and ``resets`` runs also pass from Verilator's random starts with seeds 5, 6
and 7 and from all ones.

The first top layout of the mend passed every sign-off group run on it
except ``antenna``::

    fail nets: 1 nets break an antenna rule: net8731 on Metal2 at u_table_mem0.u_macro/A_ADDR[3] (ratio 210.08, at most 200.00)

The router's own check gave the same net a ratio of 22.19 at Metal3, since
the kit's LEF names Metal3 for that pin's gate area and the router then
leaves out the Metal2 wire. Over all 880 SRAM input pins, sign-off's check
put three above half of their limit (1.057, 0.841 and 0.605), all in the
table memories. Both levels now read build-time copies of the SRAM LEFs
whose gate areas name no layer (commits 798a5c1 and ef8d5f0), and the
router's repair then cleared the net. The slice laid out with the copies
gave the same DEF as before (md5 f7dfd74c), and the top's antenna group
passes.

On that layout every top group but ``drc``, ``lvs`` and ``record`` passes,
``gatesim`` included (24 of 24 from random starts and from all ones), and
the slice's whole run gives SIGNOFF PASS (30 checks). The record was renewed
from ``--record`` runs (commit 086a349)::

    figures: synth_cells=24118 cell_area_um2=6.3162e+05 wire_length_um=2.8329e+06 setup_slack_ns=0.67284 hold_slack_ns=0.087727
    figures: power_mw=68.268

The top's wire is 11% longer than run 237's (2.83 against 2.56 m): global
placement ended at an HPWL of 2.21 m against 1.94 m. That was not traced.

Run 239, the clean build
------------------------

Run 239 is ``make signoff RUN=239 THREADS=8`` on a clean clone of commit
086a349, beside the locked limits, with an empty HOME. The slice's DEF is run
231's (md5 f7dfd74c) and the top's equals run 238's (md5 98ff7f41)::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    FAIL  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

Two own checks failed. The functional sessions of the flat timing check
stopped on a gap in the constraints::

    FLAT FAIL: check_setup: 1 gaps in the constraints, {u_apb_regs.u_core_reset_sync.first$_DFF_P_/D}

The pin is the new first stage of the core's reset synchronizer. Its only
arrival is from ``rst_n``, which has no input delay, so check_setup lists it,
although ``set_max_delay 8.5`` times it (+7.48 ns at the slow corner).
Sign-off's ``constrained`` check passed it as bounded by that maximum delay.

The slice context check failed on one pin::

    CONTEXTS FAIL: top hold, margin -0.006 ns over the minimum of 0.000 ns, ``out_data`` of u_slice1 at slow, 1 pin over, worst u_slice1/out_data[33]

The tree reached ``u_slice1``'s clock pin 0.186 ns before ``u_slice0``'s
(top part 1.165 against 1.351 ns), so its port registers are clocked early
and the top's side of the hold at its ``out_data`` counts from an early
reference. The whole path meets hold with the slice's side (+0.240 ns).

Run 240, the own checks again
-----------------------------

Commit 31ac94a lets the flat check take a pin that only ``set_max_delay``
times from an asynchronous input as constrained, when a max-delay path to it
is reported and met. On a copy of the constraints without the bound on
``rst_n`` it fails again on the same pin. ``make checks`` on run 239's build
then passes every check but the slice contexts, whose one miss is as above.
The flat figures are functional +0.335 / +1.887 ns setup and +0.284 /
+0.085 ns hold, shift +2.489 / +6.360 ns and +0.284 / +0.085 ns (slow /
fast).

Run 241, the slice clock pins balanced
--------------------------------------

The groups' balance (top_clock_balance.tcl) evens out the mean arrival of
each group, and the four slice pins inside their group were left as the
tree made them. The step now first puts ``sg13g2_buf_8`` buffers in front of
the earliest slice's clock pin until the four pins lie within half a
buffer's delay of the latest (commit 9c0303e). On the placement estimate it
took one buffer at ``u_slice1`` and one at ``u_slice0``::

    [INFO FLW-0958] Slice clock pins, round 0: u_slice1, 0.110 ns before the latest.
    [INFO FLW-0958] Slice clock pins, round 1: u_slice0, 0.109 ns before the latest.
    [INFO FLW-0958] Slice clock pins, round 2: u_slice1, 0.011 ns before the latest.
    [INFO FLW-0959] Delay buffers ahead of the slice clock pins: u_slice1 1 u_slice0 1.

Only the top was laid out again, from the tree on. At the slow corner the
slices' port registers now lie within 0.09 ns of each other (2.499 to
2.588 ns, against 2.400 to 2.585 ns in run 239), and the context check
passes on that layout::

    CONTEXTS PASS: 160 worst-pin figures, 4 contexts at 2 corners, every side within its share

Sign-off's parasitics, slack, routing and antenna groups pass (setup
+0.682 ns, hold +0.085 ns), and the record was renewed from ``--record``
runs (commit 1c184b6).

Run 242, the clean build
------------------------

Run 242 is ``make signoff RUN=242 THREADS=8`` on a clean clone of commit
1c184b6, beside the locked limits, with an empty HOME. The slice's DEF is
run 231's and the top's equals run 241's (md5 08d1f973). Every step passes::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 237
     - run 239
     - run 242
   * - top setup, hold (ns)
     - +0.648, +0.091
     - +0.673, +0.088
     - +0.682, +0.085
   * - top shift setup (ns)
     - +2.206
     - +2.488
     - +2.517
   * - top cells without spares
     - 32,226
     - 32,278
     - 32,247
   * - top power (mW)
     - 68.04
     - 68.27
     - 68.27
   * - top part of the slice clock (ns)
     - 1.316 to 1.488
     - 1.165 to 1.351
     - 1.259 to 1.352
   * - worst hold margin in the contexts (ns)
     - +0.041
     - -0.006
     - +0.047

The flat figures are functional +0.335 / +1.873 ns setup and +0.284 /
+0.085 ns hold, shift +2.518 / +6.339 ns and +0.284 / +0.085 ns (slow /
fast). In the contexts the top's side reaches 4.638 of 5.120 ns
(``sched_*`` into ``u_slice3``) and the slice's 2.625 of 3.153 ns. The
boundary clock derate is 0.141 to 0.255 ns flat at the slow corner, measured
on run 241's build, whose top DEF run 242 repeats. The coverage, the
mutants' survivors and the views' read-back are as in run 239, but for the
top's shift setup in the views, 37 ps under sign-off's on the views' own
extraction and equal on sign-off's.

Not run: the ECO rehearsal and the flow-against-sign-off comparison on this
layout.

After run 242 the balance script's two buffer insertions were merged into
one procedure (commit 332b3e9). The top laid out again from the tree at
THREADS=8 gives the same DEF (md5 08d1f973), so run 242's figures stand for
it.
