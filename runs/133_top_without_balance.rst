Run 133: the top's clock tree without the balance buffer
========================================================

A copy of the build of run 111 in the own build folder (flow and constraints
unchanged since commit fa2bdd4), with the top's balance step left out
(``CLOCK_BALANCE_TCL`` not set in the top's flow settings, a working copy
change that was not committed), ran the top's tree, routing and GDS again
with four threads (``make top-final THREADS=4``, about 90 s). The tree
builder's own balancing then alone sets the groups' arrivals. Sign-off ran
``--only parasitics,slack`` on the new top (build/signoff/e1_top), and the
flat check, the context check and the derate report ran on it with the slice
of run 111.

.. list-table::
   :header-rows: 1

   * - figure
     - run 111
     - run 133
   * - top sign-off, setup / hold
     - +0.396 / +0.094 ns
     - +0.505 / +0.077 ns
   * - flat, functional setup (slow) / hold (fast)
     - +0.395 / +0.094 ns
     - +0.482 / +0.077 ns
   * - flat, shift setup (slow) / hold (fast)
     - +1.604 / +0.099 ns
     - +1.567 / +0.082 ns
   * - worst boundary setup, slow
     - +0.871 ns (``u_slice2`` to ``scan_out[11]``)
     - +0.699 ns (``u_slice3`` to ``scan_out[15]``)
   * - worst boundary hold, fast
     - +0.203 ns (``u_slice0`` to the egress)
     - +0.198 ns (``u_slice0`` to the egress)
   * - ``u_slice1`` worst boundary setup / hold, slow
     - +1.207 / +0.765 ns
     - +1.250 / +0.696 ns

All eight flat figures and all 80 context figures still pass. Without the
buffer, ``u_slice1``'s clock arrives 0.10 ns earlier (2.430 against 2.528
ns at its port registers, slow), which moves its boundary paths by far
more than the 8 ps of derate: setup +0.043 ns, hold -0.069 ns. The other
contexts moved by up to 0.75 ns, and not through the clock. The path to
``scan_out[15]`` lost 0.95 ns in its data path, where the repair after the
tree chose smaller buffers (``sg13g2_buf_2`` and ``sg13g2_inv_2``, where run
111 has ``sg13g2_inv_4`` and ``sg13g2_inv_8``).

The balance buffer's derate is smaller than the change that a new tree
brings by itself, and the before-and-after slack shows no gain, so the flow
is unchanged.
