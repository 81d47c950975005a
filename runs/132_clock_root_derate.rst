Run 132: the 5% derate on the clock path from the top into each slice
=====================================================================

The question was whether the common-path credit (CRPR) takes back the 5%
derate on the balance buffers ahead of the slices' clock root, on the paths
between the top and a slice. ``make report-clock-derate`` (commit 07cef04,
four threads) timed the worst path through each slice's data pins in the
functional mode on the layouts of run 111, in a session for each corner and
view: flat, with both levels' netlists and SPEF as in run 130, and as the
top's own sign-off sees it, with the slices as their timing models of run
111 and the top's SPEF. Each path was timed as is, then with no derate on
the balance buffers and their output nets, then with no derate on any clock
path.

The tree as built
-----------------

The layout has one balance buffer, ``clkdelay_slices_1``, not one per slice.
The tree builder, run from the clock source, built a tree on ``clk`` ahead
of the three group roots and made copies of two of them (four in all, CTS
log "Made 4 copies of gates"). ``clkroot_slices`` now drives only
``u_slice1``, and its copies drive ``u_slice0``, ``u_slice2`` and
``u_slice3`` straight from the tree on ``clk``. The balance step measures
the slices' group on the net of ``clkroot_slices`` alone, so it measured
``u_slice1`` and delayed ``u_slice1`` only. Run 134 tried the step over all
four copies.

The launch and capture clock paths of a boundary path part inside the tree
on ``clk``, 0.6 to 1.2 ns after the pin at the slow corner and always ahead
of the group roots. The credit is about a tenth of that shared delay.
Everything after the parting point is on one side only, the balance buffer
included.

Results
-------

Slack of the worst boundary path of each context, its common-path credit,
and what the slack gains when the derate is taken off the balance buffer
alone and off the whole clock path (ns):

.. list-table::
   :header-rows: 1

   * - view, corner
     - context
     - setup / hold slack
     - credit
     - gain, balance buffer
     - gain, whole clock path
   * - flat, slow
     - ``u_slice0``
     - +1.790 / +0.735
     - 0.064
     - 0 / 0
     - 0.184 / 0.181
   * - flat, slow
     - ``u_slice1``
     - +1.207 / +0.765
     - 0.064
     - 0.008 / 0.008
     - 0.187 / 0.180
   * - flat, slow
     - ``u_slice2``
     - +0.871 / +0.686
     - 0.072 / 0.114
     - 0 / 0
     - 0.180 / 0.134
   * - flat, slow
     - ``u_slice3``
     - +1.447 / +0.717
     - 0.072 / 0.082
     - 0 / 0
     - 0.179 / 0.160
   * - flat, fast
     - ``u_slice1``
     - +3.469 / +0.236
     - 0.035
     - 0.003 / 0.003
     - 0.081 / 0.080
   * - models, slow
     - ``u_slice1``
     - +1.472 / +0.704
     - 0.064
     - 0.008 / 0.008
     - 0.126 / 0.124
   * - models, fast
     - ``u_slice1``
     - +3.547 / +0.215
     - 0.035
     - 0.003 / 0.003
     - 0.056 / 0.056

The credit does not take back the derate on the balance buffer, in either
view, because the buffer lies after the point where the top's and the
slice's clock paths part. Its cost is 8 ps at the slow corner and 3 ps at
the fast corner, on setup and hold alike, and on the paths of ``u_slice1``
only. The other three contexts have no balance buffer and pay nothing.

The derate on the rest of the unshared clock path costs far more: 0.13 to
0.19 ns at the slow corner flat, after a credit of 0.06 to 0.11 ns. With the
slice models the figure is 0.08 to 0.13 ns, since the slice's own tree is
then inside the model's arcs and is derated as a cell delay, which this run
left in place.

What a restructured tree would gain
-----------------------------------

Moving the balance delay into the group roots' own trees, or into the
slices' clock entry, keeps it after the parting point, so it stays derated
at the same 5% and gains nothing. Only a tree that needs no balance delay
would save the 8 ps, and run 133 tried that by leaving out the balance
step. A real gain would need the parting point moved later, a trunk that
the top's registers near the slices share with the slices' clock. Each
nanosecond shared gains about 0.1 ns of credit at the slow corner. That
needs a different tree on ``clk`` and was not tried.
