Own checks
==========

The sign-off command judges each level on its own, with the slices as
macros at the top. Seven own checks cover what it does not measure:
the scan chains shifted end to end through the routed top and its slices, a
four-state simulation of the resets, the clock insertion delay against the
plan's split between the levels, flat timing across both levels, the slice
port budgets in each of the four placed slices, the floorplan and scan
targets held once more on the routed levels, and process antennas in the
merged GDS of both levels. Each has its own make target, and ``make checks``
runs all seven. Their rules are in tools/tools.mk and the Makefile, and each
writes into build/checks/NAME.

The scan, latency, flat timing and slice context checks read the routed levels as sign-off
exports them: build/signoff/LEVEL/layout/final.v and the extracted
build/signoff/LEVEL/parasitics/CORNER.spef of ``fec_slice`` and
``sanaga_fec``. Sign-off must therefore have run on both levels first. A
missing file, a simulation that stops early, a line that cannot be read or a
tool that exits with an error fails the check.

.. list-table::
   :header-rows: 1

   * - target
     - what is checked
     - pass rule
     - latest result
   * - ``check-scan``
     - a random stream through each of the 23 chains of the routed top with
       the four slices' netlists linked in, in shift mode
     - every chain gives back its stream after exactly its length, at most
       1,000 flops, and the lengths add up to the scan flops in the netlists
     - pass (runs 111 and 150): 16 slice chains of 549, top chains of 888,
       chain 22 of 485, 14,597 flops
   * - ``check-reset-x``
     - the top's RTL from unknown state, both resets held for their minimum
       of 160 ns with idle inputs
     - no control output unknown in the 100 ``clk`` and 40 ``pclk`` cycles
       after the release
     - pass (runs 102, 111 and 150)
   * - ``check-clock-latency``
     - the insertion delay from ``clk`` and ``pclk`` to every flop and SRAM
       clock pin, flat, at the slow corner (judged) and at the fast corner
       (figures), a session each
     - every sink at most 5.1 ns, the top's part at most 2.0 ns to each
       slice, the slice's part at most 2.5 ns
     - pass (run 150): top's part 1.23 to 1.31 ns, slice part at most
       1.28 ns, worst sink 2.63 ns; run 101 failed with the top's part at
       2.19 to 2.30 ns
   * - ``check-flat-timing``
     - setup and hold of the flat design in both modes at the slow and fast
       corners, a session for each mode and corner
     - all eight worst slacks (setup with recovery, hold with removal) read
       and at least 0, and no exception that names an instance
     - pass (run 150): functional +0.448 and +0.393 ns (slow), +1.876
       and +0.099 ns (fast); shift +1.262 and +0.393 ns (slow), +5.957 and
       +0.099 ns (fast), setup and hold. Run
       131 failed on a copy of the constraints at 8.0 ns (functional setup
       -0.138 ns at the slow corner) and on a missing fast slice SPEF (4 of
       8 figures read)
   * - ``check-slice-contexts``
     - the top's side and the slice's side of the budget at every pin of
       ``sched_*``, ``src_data``, ``rst_n``, ``out_pop`` and ``out_data``
       in ``u_slice0`` to ``u_slice3``, from the mean clock arrival at that
       slice's port registers, flat, functional mode, at the slow and fast
       corners
     - every pin read, and every side within its share of the slice's
       constraints for setup and at or above their minimum for hold
     - pass (run 242): the top's side at most 4.638 ns of 5.120 ns
       (``sched_*`` into ``u_slice3``, slow), the slice's side at most
       2.625 ns of 3.153 ns (``rst_n`` of ``u_slice0``, slow), hold margins
       from 0.047 ns (``out_pop``, fast). Run 239 failed with the top's hold
       side at ``u_slice1``'s ``out_data[33]`` 6 ps under its minimum, before
       the slice clock pins were balanced. On run 231's layouts (run 234) it
       failed on a copy of the slice's constraints with the west share at
       35% (the top's side over 2.987 ns in all four contexts, 3.406 ns at
       worst), and its judge failed with the ``out_data`` minimum at 0.1 ns
       (the top's hold margin down to -0.069 ns)
   * - ``check-floorplan-final``
     - the floorplan check of CI (outline, routing layers, pin layers and
       sides, macro places, keep-outs, slice utilization, chains) on the
       routed DEF of each level
     - every rule passes at both levels, utilization at most 53% in the
       slice
     - pass (runs 111 and 150): slice 52.8%, chains of 549 flops; top chains of 888
       and 485 flops, every scan enable on ``scan_en``
   * - ``check-antenna``
     - the kit's antenna rules on the routed GDS of the slice and of the top
       with the slices and SRAMs merged, each gate's net taken as it stands
       after each layer, and a diode credited only from the layer at which
       it joins
     - no violation of any of the 31 rules
     - pass (run 152, on the GDS of release build 151, and run 154): no
       violation at either level. ``check-antenna-bad`` fails it on two gates under
       Metal2 plates, one joined to its driver only on Metal3, which the
       kit's deck as shipped passes (run 152)

Scan shift
----------

scripts/check_scan.py writes a testbench around the routed top, and the
simulator runs it from unknown state with the kit's cell and SRAM models and
timing off. ``test_mode`` and ``scan_en`` are 1, both resets are high, and
``clk`` and ``pclk`` run together at the shift period of 50 ns. Every
``scan_in`` gets its own random stream of 2,200 bits, driven on the falling
edge, and every ``scan_out`` is sampled just before the rising edge.

The check then looks for the delay at which each output repeats its input.
Exactly one delay must fit every sample after it, and that delay is the
chain's length. A flop that is skipped, doubled or never leaves X, or a hold
race in the zero-delay simulation, shows up as a wrong length or as no fit,
and the sum of the lengths must equal the count of scan flops in the two
netlists (the top's own plus four times the slice's).

Reset
-----

tests/reset_x/reset_x_tb.sv drives the top's RTL with both resets low from
time zero for 160 ns, which is 8 periods of ``pclk`` and more than 8 of
``clk`` (Sanaga-FEC interface, section Resets). Every register starts
unknown, as the simulator's four-state start gives it, and the inputs are
idle (no valid, no select, ``m_axis_tready`` high). The control outputs are
sampled on every falling edge of their clock after the release.

.. list-table::
   :header-rows: 1

   * - output
     - counted as
     - reason
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - control
     - the stream handshake, which the neighbours act on in every cycle
   * - ``m_axis_tlast``, ``m_axis_tuser``
     - control
     - they mark the symbol's end and carry its SBN and ESI, and a framer
       that registers them without looking at ``m_axis_tvalid`` would take
       an unknown into its framing
   * - ``s_apb_pready``, ``s_apb_pslverr``
     - control
     - the end of an APB transfer and its outcome
   * - ``m_axis_tdata``, ``s_apb_prdata``
     - data
     - read only with their handshake, so an unknown value is never taken
   * - ``scan_out``
     - data
     - read only by the tester in shift mode

Clock insertion delay
---------------------

scripts/check_clock_latency.tcl loads the flat design (see below) at the slow
corner with the functional constraints. A sink's delay is the clock arrival
at its pin, taken midway between the early and the late arrival so that the
5% derate is left out, as in sign-off's own latency figure. The sinks are
every edge-triggered flop and the clock pins of all 20 SRAMs. The top's part
of a slice is the arrival at the first gate behind the slice's ``clk`` pin,
which includes the few picoseconds of wire inside the slice, and the slice's
part is the rest. The report also gives the worst, mean and spread of the
port registers (ingress, egress and APB), which the budget sheet hands to
integration.

Flat timing
-----------

scripts/check_flat_timing.tcl links the top's netlist with the slice's netlist
for all four instances, reads one corner's libraries, the top's SPEF and the
slice's SPEF once per instance (read_spef -path), and then the mode's SDC of
the top with ``clock_tree_built`` set and the clocks propagated. The slices'
internal paths are timed by the top's clocks as they arrive through the top's
tree. Each mode and corner runs in a session of its own, four in all. With
two corners loaded in one session, the register nearest the mean clock
arrival, which the port budgets count from, was picked over both corners.
On the same layouts the path to ``scan_out[11]`` read +0.955 ns that way
(run 111), counted from a register in ``u_slice2`` with 0.154 ns of
common-path credit, and +0.871 ns with the slow corner alone (run 130),
counted from a top register with 0.072 ns.

Before timing, every net driver must carry parasitics (input ports that
nothing reads have no net), and check_setup must find no unclocked register,
unconstrained endpoint, loop or stray generated clock. One kind of pin that
check_setup lists is taken as constrained: a pin reached only from an
asynchronous input, such as the D pin of the first stage of the core's reset
synchronizer, when a ``set_max_delay`` path to it is reported and met (run
240; a copy of the constraints without the bound on ``rst_n`` fails). The SDC as read is
written out, and every exception in it may name clocks and ports only. That
is stricter than the rule against exceptions for one instance, and the top's
SDC keeps to it.

The port budgets count from the mean clock arrival, which the SDC's
``at_mean_arrival`` takes here over every register of the flat design, slices
included. At the top's own sign-off the mean covers the top's registers
alone, so the port paths may differ slightly between the two runs.

scripts/check_flat_figures.py then gives the verdict over the four sessions.
It needs all eight figures, setup and hold for each mode and corner, and a
session that stops early leaves its two figures missing, which fails the
check as a negative slack does. build/checks/flat_timing/summary.txt holds
the eight figures.

Each session writes into build/checks/flat_timing, with MODE.CORNER as the
prefix of every file:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``summary.txt``
     - WNS and TNS of setup and hold, and the worst path across a slice
       boundary in each direction and by port group (commands, pop, reset,
       scan and the egress share)
   * - ``paths.txt``
     - the five worst setup and five worst hold paths across a slice
       boundary and from or to a port, one per endpoint, each with its
       start, end and slack
   * - ``setup.rpt``, ``hold.rpt``
     - the ten worst paths of each path group, in full
   * - ``CHECK.CROSSING.rpt``
     - the worst path of each crossing in the summary, in full
   * - ``effective.sdc``
     - the constraints as read

The full reports are part of the hand-off views. A run record keeps only an
excerpt of the summary and path lists.

Slice contexts
--------------

scripts/check_slice_contexts.tcl loads the flat design as the flat timing
check does, in the functional mode, one corner per session. Each slice
instance gets its own reference, the mean clock arrival at its port
registers, where each register's arrival is taken midway between early and
late. The port registers are those behind ``sched_*``, ``src_data``,
``out_pop`` and ``scan_in`` and ahead of ``out_data`` and ``scan_out``. The
reset, ``scan_en`` and ``test_mode`` reach every flop and are left out of
that set.

A slice pin has no timing point of its own in the flat design, so every pin
of ``sched_*``, ``src_data``, ``rst_n``, ``out_pop`` and ``out_data`` is
timed at the slice's leaf pins on the net behind it: the loads of an input
(its input buffer) and the driver of an output (its output buffer). The
boundary net therefore counts wholly on the top's side. The script reads
the early and late arrival and the hold and setup required time there for
each launching clock edge, rise and fall merged to the worse, and writes
them to build/checks/slice_contexts/CORNER.txt.

scripts/slice_contexts_table.py judges them. It reads the period, the setup
and hold uncertainty and each port's ``-max`` and ``-min`` delay from the
slice's functional constraints, through scripts/sdc_budgets.tcl as the pin
plan does, and fails unless the top's constraints give ``core_clk`` the same
period and uncertainty. With A the arrival and Q the required time at the
leaf pin, R the reference, T the period, u the setup and h the hold
uncertainty, the sides are:

.. list-table::
   :header-rows: 1

   * - side
     - input pin
     - output pin
     - limit
   * - top, setup
     - A late - R
     - T - u + R - Q setup
     - at most the ``-max`` delay
   * - top, hold margin
     - A early - R - ``-min``
     - R + h - ``-min`` - Q hold
     - at least 0
   * - slice, setup
     - T - u + R - Q setup
     - A late - R
     - at most T - u - ``-max``
   * - slice, hold margin
     - R + ``-min`` - Q hold
     - A early - R - h + ``-min``
     - at least 0

The uncertainty stays on the slice's side, as in the budget sheet. At one
pin the two setup sides add up to T - u less the slack there, and the two
hold margins to the hold slack.

The check fails when a side is over its limit, when a pin of these groups
has no figure on the top's side, when a pin is timed from another clock or
from the falling edge, and on a missing corner or an unread line. Pins that
are constant in the mode and inputs that the slice does not read are listed
and not judged, and a slice side with no timed path is listed. The judge
writes the budget sheet's tables into
build/checks/slice_contexts/budget_contexts.inc, with the worst pin of each
port group, context and corner, and each side over its share. ``make
budget-table RUN=N`` writes the same tables into doc/budget_contexts.inc for
run N, which the budget sheet includes, so the sheet's figures are only
ever generated.

Floorplan on the routed levels
------------------------------

scripts/check_floorplan.tcl is the script that CI runs on the placed levels
(Flow, section Landing checks). Here it reads build/LEVEL/final/LEVEL.def,
so the slice's utilization counts the clock tree, the hold buffers and the
router's repair as well, and the chains are traced through the final netlist.

Clock derate report
-------------------

``make report-clock-derate`` is a report beside the checks, not part of
``make checks``. For each slice instance it times the worst path through the
slice's data pins, in the functional mode, flat and with the slices as their
timing models, at each corner. Each path is timed as is, with no derate on
the top's clock balance buffers, and with no derate on any clock path, and
the report gives the slack gained each time and the common-path credit. It
writes build/checks/clock_derate/VIEW.CORNER.txt (run 132).

What the checks leave out
-------------------------

* The typical corner is not timed flat.
* The slice context check judges the data ports of the west and east edges
  in the functional mode only. The shares of ``scan_in``, ``scan_out``,
  ``scan_en`` and ``test_mode`` are not measured in context, and the flat
  timing check's shift figures give only the joined slack of those paths.
* A net that crosses a slice boundary counts as annotated once the top's part
  has parasitics, so a slice SPEF that lacks only its port nets is not seen
  by the annotation count.
* The reset check runs one case, both resets together with idle inputs. The
  testbench covers each reset alone, in mid-traffic and at each cycle of a
  crossing.
* The scan check shifts only. Capture and the ATPG patterns are not run.

Antennas
--------

The kit's antenna deck counts every diffusion on a net as protection for
all of the net's gates, including a driver that only a higher metal joins.
While the lower metals are made, though, such a gate has no diode and
collects their charge. scripts/check_antenna.py therefore runs a copy of the
kit's deck, written into the build folder at run time, in which each layer
step of the cumulative ratios takes the net as it stands after that layer,
and the ratio counts as zero only where a diode of more than 0.16 um2 has
joined by then. The rest of the deck is unchanged. Sign-off's antenna check
runs on the router's database, in which the slices are abstracts without
antenna areas, so the nets that cross a slice edge are judged whole only
here. The top takes about 13 minutes at 6 threads, the slice about 3.
