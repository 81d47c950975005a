Slice port budgets
==================

Every path between the top and a slice runs from a register on one side to a
register on the other, so its cycle is split into a part outside the slice and
a part inside. The slice is signed off alone with the outside part as its port
delays, and the top times the slice through the slice's own timing model. One
set of delays serves all four slices, so it has to hold in the context where
each path is longest.

All times count from the mean clock arrival at the slice's registers, which is
how sign-off times the port delays (the plan, section Timing budgets). At the
top, the slice clock pins are balanced to one latency and the top's registers
on these paths get the same latency, so the same reference holds on both
sides of each boundary.

Slice ports
-----------

The functional period is 8.533 ns, and 0.26 ns of setup uncertainty comes off
every path. The shares are taken of the period in use, so shift mode (50 ns)
gets the same split.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - direction
     - outside, max
     - outside, min
     - inside
   * - ``sched_*``, ``src_data``, ``rst_n``
     - west
     - in
     - 60%, 5.12 ns
     - 0
     - 3.15 ns
   * - ``out_data``
     - east
     - out
     - 50%, 4.27 ns
     - 0
     - 4.01 ns
   * - ``out_pop``
     - east
     - in
     - 50%, 4.27 ns
     - 0
     - 4.01 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - west
     - in
     - 40%, 3.41 ns
     - 0
     - 4.86 ns
   * - ``scan_out``
     - west
     - out
     - 40%, 3.41 ns
     - 0
     - 4.86 ns

The SDC gives the outside part (constraints/fec_slice.sdc). The inside part
is what is left after the uncertainty. The slice's sign-off configuration
states the same shares as its port limits, with the 40% of the scan and test
ports as the entry for every port, an ``sg13g2_buf_4`` driver and a 20 fF
load, and the west and east shares as tighter entries after it.

How the split was chosen
------------------------

Bank commands and source beats. The scheduler's registers sit at the east
side of the top strip, centred on the slice column, and each ``sched_*`` bus
runs up to about 1.3 mm through the channels to the west band of the
farthest slice. The source beat shares come from the ingress registers at the
west edge and run a similar length. In the slice, the command input registers
sit right behind the pins in the channel band. The top's part is the longer
and the harder to predict, since it differs between the four slices, so it
gets 60% of the period. That leaves the slice 3.15 ns for a pin-to-register
path of a few hundred microns.

Egress share. The slice's output registers sit on its east edge and drive
``out_data`` straight into the egress registers in the strip beside it, so
both sides have a short wire and a few gates (the egress FIFO's write select
on the top side). The cycle is split evenly. ``out_pop`` comes from the
egress credit logic and gets the same split. That logic was expected in the
same strip, but the placed top keeps it beside the scheduler, which reads
the credits, so the pop crosses the die (section Measured).

Scan and test. These take the 40% of the top's own scan and test ports, so a
slice's chain behaves like one of the top's. In both sign-off modes
``scan_en`` and ``test_mode`` are constant, so these budgets bind only the
scan data in shift mode.

Hold. The outside minimum is 0 on every port. Each side repairs its own hold
against that, and the flat timing run across both levels checks the joins.
In context, each side's hold margin over that minimum is measured as well
(section Measured).

Clock latency at the top's port registers
-----------------------------------------

The top's port budgets count from the mean clock arrival at its port
registers, so the packet engine, the framer and the APB master must clock
their interface registers with that same latency, corner by corner
(Integration notes, section Clocks). The latency exists only once the top has
its clock tree, and this sheet gets the figures from the routed top.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - slow corner
     - fast corner
   * - ingress (``s_axis_*``)
     - ``core_clk``
     - 2.430 ns (2.387 to 2.466)
     - 1.179 ns (1.157 to 1.214)
   * - egress (``m_axis_*``)
     - ``core_clk``
     - 2.499 ns (2.462 to 2.539)
     - 1.212 ns (1.174 to 1.237)
   * - APB (``s_apb_*``)
     - ``apb_clk``
     - 0.951 ns (0.934 to 0.969)
     - 0.433 ns (0.417 to 0.454)

The figures are the mean, least and worst arrival at the port registers of
the flat routed design, each corner in a session of its own (own check
``check-clock-latency`` in ``make signoff``, run 150 on the layouts of commit
53deea6). Run 102 gave 2.499, 2.499 and 1.041 ns at the slow corner on the
layout of the frozen RTL.

Measured
--------

Routed
~~~~~~

On the routed levels the budgets are checked in two parts. The slice's
sign-off (runs 032 and 111) times the slice alone against the budgets above,
given as its port delays, and meets every one at every corner. The flat
design then measures both sides of each budget in each of the four placed
contexts, all four slice instances with their own parasitics (own check
``check-slice-contexts``, functional mode, each corner in a session of its
own, defined in Own checks, section Slice contexts).

Each context has its own reference, the mean clock arrival at that slice's
204 port registers (the slice's sign-off takes the mean over all its
registers). At every pin of ``sched_*``, ``src_data``, ``rst_n``,
``out_pop`` and ``out_data``, the top's side is the latest arrival of the
top's data after the reference, or for ``out_data`` the time that the top's
capture needs before the next reference. It is held to the outside share in
the table above. The slice's side is the slice's part of the same pin's
paths and is held to the inside share, which already leaves out the
uncertainty. For hold, each side gets its margin over the minimum of 0, and
the two margins of a pin add up to its hold slack. The wire between the
top's driver and the slice's port buffer counts on the top's side. The
shares, the period and the uncertainty are read from the slice's functional
constraints.

.. include:: budget_contexts.inc

The tables are written by ``make budget-table`` from the check's output and
are never edited by hand. Each cell gives the worst pin of its port group in
that context, the top's figure first. The figures are those of run 242, the
clean build of commit 1c184b6.

Every side is within its share in all four contexts at both corners, and
every hold margin is positive, so the one set of budgets holds for the data
ports of both edges. The top uses at most 4.638 ns of its 5.120 ns for
``sched_*`` (``u_slice3``) and 3.125 ns for ``rst_n`` (``u_slice3``), and
at most 1.542 ns of 4.266 ns for ``out_data`` and 0.750 ns for ``out_pop``.
The slice uses at most 2.679 ns of its 3.153 ns (``rst_n`` in ``u_slice3``)
and 1.343 ns of 4.006 ns on the east edge. The tightest hold margins are on
``out_data`` at the fast corner in ``u_slice0``, 0.041 ns on the top's side
and 0.046 ns on the slice's side.

The shares of ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` are
not measured in context. The flat timing check gives only the joined slack
of those paths.

The slices' port registers are clocked 2.55 to 2.72 ns after ``clk`` on
mean at the slow corner. ``u_slice1`` is the latest at both corners, 0.13 ns
after the next one at the slow corner and 0.06 ns at the fast corner.

Placed
~~~~~~

The placed slice and top of runs 015 and 017 (placement with
ideal clocks, slow corner) give these figures. "Used" is the delay of the
longest path on that side of the boundary, with the capturing register's
setup, in the worst of the four contexts. The slice's side is its inside
budget less the worst slack of the port group, and the top's side comes from
the top's timing report (timing_units.rpt, section slice port budgets).

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - used
     - where
   * - scheduler register to a slice pin (top)
     - 5.12 ns
     - 4.12 ns
     - ``u_slice0/sched_scale_step``
   * - slice pin to input register or reset pin (slice)
     - 3.15 ns
     - 2.22 ns
     - ``rst_n`` to the resets of 2,196 flops; 1.46 ns for ``sched_push``
   * - egress register to ``out_pop`` (top)
     - 4.27 ns
     - 4.23 ns
     - ``u_slice3/out_pop``
   * - ``out_pop`` to its register (slice)
     - 4.01 ns
     - 0.95 ns
     - 
   * - output register to ``out_data`` (slice)
     - 4.01 ns
     - 1.48 ns
     - 
   * - ``out_data`` to egress register (top)
     - 4.27 ns
     - 1.22 ns
     - ``u_slice2/out_data[22]``
   * - ``scan_in`` to its flop, flop to ``scan_out`` (slice)
     - 4.86 ns
     - 1.34 and 1.61 ns
     - 

Every share is met. The egress strip is now 200 um wide (the plan, section
Floorplan), so the egress registers sit beside the slices' outputs and
``out_data`` uses 1.22 ns of its 4.27 ns, where it took 5.73 ns with the
80 um strip (run 014).

``out_pop`` is met by 0.04 ns only, and the run before (run 016) missed it by
0.57 ns. One register in the egress drives the pop of all four slices. It is
placed with the credit counters beside the scheduler, about 3 mm from the
slices' east edges, and the path as a whole meets its cycle with 2.5 ns to
spare, so the top's repair sees no reason to make the wire fast and leaves it
to small slew buffers. The top's flow does not see this sheet, since it times
the slices through their real timing model. A pop register per slice in the
egress, or a timing model of the slice built from this sheet for the top's
placement, would hold the share. Until then the figure is checked after each
top run.

These placed figures rest on placement estimates and ideal clocks; the
routed figures above replace them.
