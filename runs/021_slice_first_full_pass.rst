Runs 021 and 023: the slice through routing, GDS and sign-off
==============================================================

The slice went on from the placed repair of run 015, with the same netlist,
through the clock tree, routing, fill, GDS and its hand-off views, and then
through a whole sign-off run. The flow files of this record were not yet
committed (HEAD dbef230). Every stage of the router takes seconds here, so
the slice goes from its placed repair to its views in under half a minute.

Clock tree
----------

The tree starts at the ``clk`` pin on the south edge (x = 1,700 um) and
drives 2,200 sinks through 402 buffers, 6 to 8 levels deep. The tree
builder put its latency at 1.21 to 1.38 ns and passed the skew bound of
0.15 ns by 17 ps (Tool log excerpts, section Clock tree), which sign-off
accepts:

::

    PASS  clocks       10 of 10 items passed

Sign-off measures a mean arrival of 1.44 ns at the slow corner (0.92 typical,
0.63 fast), against the plan's 2.5 ns inside a slice, a skew of 0.18 ns over
all registers and 0.07 ns over the port registers. The repair after the tree,
with the constraints read again so that the port budgets count from the
tree's mean arrival, added 164 hold buffers and kept a placed setup slack of
+0.675 ns.

Run 021: a write path that the router read too kindly
-----------------------------------------------------

Routing was clean at the first try: no router violations, no antenna
violations after 71 diodes and 37 jumpers, and no overflow beyond the 30% of
each layer that global routing holds back. The flow's own timing after
detailed routing was -1.30 ns. One cause was the sizing pass at the end of
the repair on global routes, which made a buffer on an SRAM read net smaller
(``rebuffer6336``, buf_4 to buf_1, 0.45 pF of wire). A repair
on extracted wires after detailed routing was added to the router's flow,
with 0.2 ns of setup in hand, and it closed at +0.228 ns. Sign-off still failed one endpoint:

::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.17038 ns (at least 0), wr_acc_c1$_DFF_P_/Q to u_bank0.u_macro/A_DIN[33]

The same path read +0.48 ns in the router with its own SPEF. Sign-off takes
1.12 times the rules' capacitance at the slow corner and prices every net
exactly, and on this path two small gates drive long wires (an a22oi_1 into
145 fF and a nand3_1 into 99 fF), so the data arrived 0.62 ns later there.
The repair now extracts every net exactly and keeps 0.7 ns of setup in hand.
With 0.4 ns the path was left alone at +0.48 ns and sign-off read -0.17 ns
again. With 0.7 ns the router reached +0.707 ns and sign-off +0.305 ns
(run 023).

Run 021 also could not build the testbench for gatesim, power, ir, coverage
and mutants, because the top's table memories had no ``[[macro]]`` entry in
the slice's configuration. It has one now.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 021
     - run 023
   * - setup WNS, slow / typical / fast
     - -0.170 / +1.628 / +2.160 ns
     - +0.305 / +1.656 / +2.175 ns
   * - setup TNS, slow
     - -0.17 ns
     - 0
   * - hold WNS, slow / typical / fast
     - 0.365 / 0.196 / 0.093 ns
     - 0.363 / 0.197 / 0.094 ns
   * - placed cells, cell area
     - 14,406, 258,817 um2
     - 14,412, 259,399 um2
   * - utilization
     - 49.7%
     - 49.7%
   * - router violations, DRC markers, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - wire length
     - 1,349,591 um
     - 1,349,397 um
   * - power, IR drop
     - not run (no testbench build)
     - 10.9 mW, 0.02%

Run 023 in sign-off
-------------------

::

    PASS  slack        42 of 42 items passed, 41 s
    PASS  drc          3 of 3 items passed, 720 s
    PASS  lvs          10 of 10 items passed, 274 s
    FAIL  bench        14 of 15 items passed, 289 s
            fail run/test=apb: BENCH FAIL: 4 errors, after: ERROR 212799.919 ns [apb] APB write of 0x00002c09 to 0x054 ended with PSLVERR
    FAIL  rtl          6 of 7 items passed, 197 s
            fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
    FAIL  structure    5 of 6 items passed, 7 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    SIGNOFF FAIL fec_slice (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, rtl, structure

Every layout, timing, power and deck check passes. The failing checks are
the testbench's APB run, which also stops coverage, the mutants and the gate
simulation, the reset's description in the slice's design file, and the
unread ``test_mode`` port. They stand in signoff/pending. The run was made
with ``--record``, which wrote runs/signoff.csv. The testbench ran from the
working tree, where it was still being edited.

Run 027 judged the same layout again at commit 4254982, with the newer
testbench and design file. Every check passed, and the run failed only on the
six rows that run 023 had left in signoff/pending, under which nothing failed
any more. The rows are gone. A whole run with the cleared list has not been
made yet.

Not run: flat timing across both levels, the clock insertion at the slice's
registers within the top, and the budget sheet against the routed levels. The
Liberty views were written from the flow's own SPEF, so the three corners
share one extraction at the rules' nominal capacitance.
