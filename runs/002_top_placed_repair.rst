Runs 002 and 003: the top needs a placed repair
===============================================

Run 002 took the first top netlist (23,631 cells, 5,751 registers) through the
flow's own placement, which ends with sizing for slew and load. It placed
with a setup WNS of -8.09 ns and a TNS of -677 ns at the slow corner, ideal
clocks.

::

    Startpoint: u_egress.entry_count[1]$_DFF_PP0_
    Endpoint: u_egress.m_axis_tdata[48]$_DFF_P_
         4    0.457    0.278    0.315    1.205 v _19020_/Y (sg13g2_inv_8)
         4    0.217    0.670    0.533    2.092 ^ load_slew7767/X (sg13g2_buf_2)
         ...
                                        -8.091   slack (VIOLATED)

The worst paths were the egress head's select, spread over 2.5 mm of the
strip, built from chains of one-size slew buffers. The flow never repairs
setup before the clock tree, so its placed repair stage
(3_6_place_repair_timing) was added to ``slice-place`` and ``top-place``.
Run 003 with it:

============  =========  ==========  =================  =======================
run           WNS        TNS         hold WNS           worst endpoint
============  =========  ==========  =================  =======================
002           -8.09 ns   -677.18 ns  not reported       egress head select
003           -0.603 ns  -2.70 ns    0.150 / 0.060 ns   ``u_slice2/scan_en``
============  =========  ==========  =================  =======================

Run 002 also showed two faults of the project's own, both since fixed:

* The stitching stopped on its chain limit, since the top's core domain has
  5,270 flops for four chains (FLW-0908, 1,316 and 1,317 flops each). The
  script now warns and goes on, and the miss is listed in the flow document.
* The 259 ingress pins, meant for a gap of 118 um between the stacked
  memories, spread from y = 0.4 to 847 um over the table memories. The pin
  placer had moved each pin to the next free track with only an info message
  (PPL-0070). place_edge.tcl now checks where every pin lands. Its first run
  stopped on a fault of the pin script itself, which took the gap's edges
  from std cells named after the memories:

  ::

    [ERROR FLW-0912] Pin s_axis_tvalid landed at 844.62 um, outside 846.28 to -3.0 um on the west edge.

Not checked: hold before the clock tree means little, and neither run was
routed.
