Run 134: the slices' balance step over every copy of their root
================================================================

Run 132 found that the balance step measures and delays ``u_slice1`` alone,
because the tree builder moved the other three slices onto copies of
``clkroot_slices``. In a working copy, not committed, the step took the
group's root together with its copies, measured the mean over all four
slices and put one buffer ahead of each copy. The top's tree, routing and
GDS ran again in the own build folder as in run 133, then sign-off's
parasitics and slack, the flat check, the context check, the derate report
and the clock latency check.

The step measured the slices at 2.739 ns against 2.811 and 2.815 ns for the
west and east groups, inserted four ``sg13g2_buf_8`` (one round), and the
tree then passed every check. Against run 111:

.. list-table::
   :header-rows: 1

   * - figure
     - run 111
     - run 134
   * - top sign-off, setup / hold
     - +0.396 / +0.094 ns
     - +0.496 / +0.087 ns
   * - flat, functional setup (slow) / hold (fast)
     - +0.395 / +0.094 ns
     - +0.482 / +0.087 ns
   * - flat, shift setup (slow) / hold (fast)
     - +1.604 / +0.099 ns
     - +2.084 / +0.099 ns
   * - worst boundary setup, slow
     - +0.871 ns
     - +1.117 ns (``u_slice3`` to ``scan_out[14]``)
   * - worst boundary hold, slow / fast
     - +0.686 / +0.203 ns
     - +0.677 / +0.207 ns
   * - slices' port registers, mean, slow
     - 2.475 to 2.552 ns
     - 2.500 to 2.635 ns
   * - top's port registers, mean, slow
     - 2.444 (ingress), 2.469 ns (egress)
     - 2.414, 2.453 ns

Balanced on placement estimates, the routed slices now arrive 0.05 to
0.22 ns after the top's port registers, where run 111 had them 0.01 to
0.11 ns after, so the routed balance is worse. Each slice now has a balance
buffer, and the report gives 7 to 17 ps of derate on each at the slow
corner. The boundary slacks moved by -0.53 to +0.70 ns from context to
context, mostly in the data paths that the repair after the tree rebuilt,
as in run 133. The better worst-case setup therefore does not come from the
change, and the flow is unchanged.
