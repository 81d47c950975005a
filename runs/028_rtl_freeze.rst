Runs 028 to 035 and 102: the freeze outline, the top's clock tree and the first passing sign-off
=====================================================================================================

These runs took both levels from a clean build folder to GDS on the outline
fixed at RTL freeze, rebuilt the top's clock tree in three attempts, and ran
the sign-off command on both levels and the own checks on the result. The
RTL is that of commit 8e78d1a, unchanged since; the flow files are those of
the commits named below. Every layout ran with 8 threads.

RTL freeze and outline (run 028)
--------------------------------

The RTL is frozen at commit 8e78d1a: rtl/ and designs/ have not changed since,
and from here an RTL change needs a reason from a report, a review or a
failing test.

The outline follows from run 023, the first routed slice (2,940 x 600 um):
259,400 um2 of cells after scan, hold and repair cells, with 600,410 um2 of
banks, filled 49.7% of its core. At 53% the same content needs a core of
1,622,500 um2, and with the height fixed by the bank block (600 um) the die
becomes 2,772 um wide (core x = 2.88 to 2,769.12 um, a whole number of
0.48 um sites). Run 028 (flow files of commit e7fd948, views from the view
script of commit 29af34f) took the slice through the whole
flow on that outline in about a minute of layout time:

* global placement: 51.2% (floorplan check: cells 234,493 um2, macros
  600,410 um2)
* routed, by sign-off: 52.8% (cells 260,486 um2), 0 router violations, 1,953
  gcell edges into the global router's reserve and none over capacity

The top keeps its 3,840 x 2,560 um die (1.5:1): its height is that of the
slice column (four slices, three 40 um channels, two 20 um margins), so the
narrower slice moved the column east to x = 868 um, which keeps the egress
strip at 200 um and widens the top strip to 868 um.

The top's clock tree (runs 029, 031 and 034)
--------------------------------------------

Run 101 had measured the top's part of the insertion delay at 2.19 to
2.30 ns against its 2.0 ns budget. A trace of the routed tree of run 026
showed why: given the whole ``clk`` net, the tree builder laid one H-tree over
the die. From the clock pin at (660, 215) it went north to (499, 1002), east
through the die's centre at (2405, 1274) to (3378, 1266), down the east side
to (3666, 355) and back west along the south margin to the clock pin of
``u_slice0`` at x = 2,400 um: about 5.9 mm of tree for 1.75 mm as the crow
flies, and ten buffer levels. The top's own registers were reached through
the same trunk and then back west, at 3.5 to 3.9 ns.

Run 029 (commit e7fd948). top_clock_roots.tcl splits the ``clk`` loads by
place into three groups (the top strip, the egress strip, the slice pins),
each behind a root buffer at the clock pin, and gave the tree builder each
root, each gated net and ``pclk`` with ``-clk_nets``. top_clock_balance.tcl
then added buffers ahead of the early roots. The slice pins came at about
1.2 ns, but sign-off's clock check (a run with only the timing groups) failed
on the spread of the port registers: 0.87 ns against 0.5 at the slow corner.
A trace showed ungated port registers at 2.1 to 2.8 ns and gated ones at 3.1
to 3.5 ns: with ``-clk_nets`` the tree builder balances no root against the
gated trees behind it.

Run 031 (commit 29af34f) built the gated trees first and the roots in a
second call. The port registers came within 0.3 ns, but sign-off's electrical
check (run 033, stopped once it had failed) found 75 clock buffers over the
fanout limit of 8, up to 56: the second call had stripped the leaf buffers of
the gated trees.

Run 034 (commit 2296692) keeps the root buffers and lets the tree builder work
in its own mode from the clock sources, where it builds behind the roots and
the gates and balances the gated trees. The balance script then put two
buffers ahead of the slices' root and none ahead of the others. Flow figures:
setup +0.33 ns on the flow's SDC (which leaves ``scan_en`` free), TNS 0, 0
router violations, 9 gcell edges into the reserve.

Sign-off (runs 030, 032 and 035)
--------------------------------

Run 030, the slice on the layout of run 028, passed every check but
``record``: the figures in runs/signoff.csv were those of run 023. Run 032
repeated it with ``--record`` and ended::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Run 035, the top of run 034 with the views of run 028, also with
``--record``::

    PASS  slack        42 of 42 items passed, 110 s
    PASS  clocks       16 of 16 items passed, 196 s
    PASS  crossings    6 of 6 items passed, 86 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sanaga_fec: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice (032)
     - top (035)
   * - setup WNS, functional, slow
     - +0.483 ns
     - +0.357 ns
   * - setup WNS, shift, slow
     - +17.238 ns
     - +1.955 ns
   * - hold WNS, worst (fast)
     - +0.099 ns
     - +0.089 ns
   * - cell area, utilization
     - 260,486 um2, 52.8%
     - 607,599 um2, 78.9% with the slices as macros
   * - DRC, LVS
     - 0 markers (862 rules), LVS pass
     - 0 markers without the kit's extra rules, LVS pass
   * - static IR drop
     - 0.024%
     - 0.029%
   * - power (test=workload, typical)
     - 10.8 mW
     - 64.7 mW
   * - coverage, lines and branches
     - 100%, 92.6%
     - 99.6%, 99.0%
   * - mutants, all and control
     - 96.7%, 95%
     - 86.7%, 80%

The top's shift mode now holds ``rst_n`` and ``presetn`` at 1 (commit
78d95dd), which took the 18.7 ns miss of run 026 away, and the crossing
entries and unread-input allows of the same commit cleared the other two
pending rows.

Own checks (run 102)
--------------------

``make checks THREADS=8`` on the sign-off files of runs 032 and 035, with the
check scripts and rules of commit a97f9d2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass: no control output unknown in 100 core and 40 APB cycles
   * - scan shift
     - pass: 23 chains (16 of 549, 6 of 879, 1 of 485 on ``apb_clk``),
       14,543 flops
   * - clock insertion, slow corner
     - pass: top part 1.326, 1.495, 1.431, 1.379 ns at slices 0 to 3 (2.0);
       slice part at most 1.280 ns (2.5); worst sink 2.772 ns (5.1); port
       registers: ingress mean 2.499 ns, spread 0.091; egress mean 2.499 ns,
       spread 0.138; APB mean 1.041 ns, spread 0.039
   * - clock insertion, fast corner (figures)
     - top part 0.637 to 0.708 ns; worst sink 1.279 ns; port registers:
       ingress mean 1.165 ns, egress 1.159 ns, APB 0.465 ns
   * - flat timing
     - pass: functional setup +0.356 / +2.015 ns, hold +0.359 / +0.089 ns
       (slow / fast); shift setup +1.953 / +6.113 ns, hold +0.359 / +0.099 ns

Not run here: ``make signoff`` from a clean checkout (next), and the top's
DRC with the kit's extra rules, which the top's configuration leaves out.
