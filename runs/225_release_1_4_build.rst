Runs 225 to 230: release 1.4 build, release runs, ECO rehearsal and the top's capacitance fix
============================================================================================

Run 225 is ``make signoff RUN=225 THREADS=8`` on a clean clone of commit
2a541fd, beside the locked limits, with an empty HOME. Before it, the layout
of the same flow was made in the working build (commit 2509163's layout
inputs, THREADS=8), and the sign-off record of both levels was renewed from
it with ``--record`` on the checks that give the recorded figures (commit
c0f2337). The clone's routed DEF files and the top's netlist are byte for
byte those of the working build::

    5450862c8c7667ebdfcd774eb1180a5a  fec_slice.def (clone and working build)
    3f3c12d1b498547b05ad0beaf2282384  sanaga_fec.def (clone and working build)

Run 225, the release build
--------------------------

The slice passes. The top fails sign-off's electrical check on one memory
output, and every other check that had ended by the time of this record
passes::

    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  electrical   17 of 19 items passed, 230 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_op_mem1.u_macro/A_DOUT[7] 64.74 fF (at most 64)

The memory output's limit is 64 fF, below the 0.26 pF cap that the top's
flow SDC sets, and the top's routed repair took the router's nominal
extraction against the plain limit. The slice had met the same fault on
``fanout4119/X`` in run 220c and had been mended by dividing every driver's
limit by sign-off's slow-corner factor in the routed repair; the top had not
taken that setting. Run 229 takes it.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - placed cells, without spares
     - 13,370
     - 32,144
   * - spare cells
     - 266
     - 646
   * - setup, func slow / fast (ns)
     - +0.335 / +2.176
     - +0.649 / +1.911
   * - hold, func slow / fast (ns)
     - +0.283 / +0.092
     - +0.317 / +0.093
   * - setup, shift slow / fast (ns)
     - +17.224 / +18.763
     - +3.363 / +6.583
   * - power at the workload (mW)
     - 11.41
     - 68.45
   * - coverage, lines and branches
     - 100% and 92.6%
     - 99.6% and 98.9%
   * - mutants, all and control
     - 96.7% and 95%
     - 86.7% and 80%

At the top, lock, design, size, structure, placement, grid, equiv, bench,
antenna, crossings, timing, coverage, power, routing, gatesim, IR drop, rtl,
mutants and LVS passed; mutant 90 was proved and is no survivor. The top's
DRC, the own checks and the views had not ended when this record was
written, and the record of run 225 gives no verdict for them.

Run 226, the release runs
-------------------------

``signoff run signoff/fec_slice.toml --release -j 3`` on run 225's layout
passed in 24 minutes (SIGNOFF PASS, 30 checks). The top's release run was
started and then stopped after 35 minutes, once run 225 had shown the
electrical fault on the same layout, which the release bars cannot pass; it
has no verdict.

Run 227, the ECO rehearsal on run 225's layout
----------------------------------------------

``make eco-rehearsal THREADS=3`` in the clone took 11 minutes (synthesis
14 s, patch 544 s, routing 39 s, views 73 s). The metal revision moved by
one tie connection and LINK_STATUS.STAGING_VALID took four spare gates::

    cells added 0
    cells removed 0
    cells moved or resized 0
    nets patched 18
    nets rerouted 18
    antenna violations 0

``signoff run signoff/sanaga_fec.eco.toml`` ran with the groups that judge a
metal-only change (lock, design, bench, equivalence, rtl, structure, frozen,
placement, routing, antenna, timing, gate-level bench, LVS, crossings,
macros, grid); DRC, mutants, coverage, power and IR drop were left out for
time. Its base has run 225's electrical fault, and the ECO'd top fails the
electrical check on the same pin; every other group that ran passes::

    PASS  frozen       7 of 7 items passed, 553 s
    PASS  lock, design, structure, antenna, crossings, placement, equiv, grid,
          bench, parasitics, routing, slack, corners
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_op_mem1.u_macro/A_DOUT[7] 64.74 fF (at most 64)

Timing before and after the ECO, functional mode, sign-off's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 225)
     - ECO'd (run 227)
   * - setup, slow / fast (ns)
     - +0.649 / +1.911
     - +0.649 / +1.911
   * - hold, slow / fast (ns)
     - +0.317 / +0.093
     - +0.317 / +0.093

The bench with the rehearsal's change passes on the patched RTL (bench check,
16 items). The gate-level bench on the ECO'd netlist was not reached by this
record, and sign-off's cells_added, cells_moved, cells_removed and
nets_rerouted figures stand in its report.json only at the run's end; the
stage's own count is the one given above.

Run 228, reports on the release layout
--------------------------------------

In the working build, on the layout that run 225 made again byte for byte,
with run 225's sign-off inputs:

* the own checks pass: flat timing 8 of 8 (func setup +0.335 / +1.924 ns,
  hold +0.284 / +0.082 ns; shift setup +3.363 / +6.582 ns, slow / fast),
  slice contexts 80 of 80, clock latency (worst sink 3.090 ns, the top's part
  1.528 to 1.746 ns against 2.0, the slice's at most 1.348 ns), scan (23
  chains, at most 928 flops, 14,878 flops of which 90 spare), floorplan and
  reset;
* ``make report-clock-derate``: 0.143 to 0.291 ns flat at the slow corner and
  0.084 to 0.230 ns with the slices' models;
* ``make flow-slack``: 12 of 16 figures within 30 ps of sign-off. The slice's
  functional setup reads 380 ps better in the flow (the path into an
  accumulator's clock gate through size-1 cells that the routed repair times
  at nominal capacitance), the slice's shift setup 118 ps, and the top's
  shift setup 260 and -95 ps on the APB crossing path. The slice's scan
  input hold now reads 7 ps below sign-off's at the fast corner.

Run 229, the top's fix
----------------------

Commit 5c5c6ff gives the top ``ROUTED_CAP_SCALE = 1.12`` and
``ROUTED_CAP_MARGIN = 2``. The top was routed again from its clock tree in
the working build (the slice is unchanged). Sign-off's timing group passes::

    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.64825 hold_slack_ns=0.093484

The top places 32,146 cells without spares (two more). A sign-off run of
the fixed top without DRC was started; its state is given below.

A sign-off run of the fixed top in the working build without DRC and
mutants had passed lock, design, size, structure, antenna, grid, placement,
equivalence, bench, crossings, electrical, timing, macros, power and routing
when this record was written; IR drop, LVS, rtl and the record had not ended.

Run 230, the candidate on a clean clone
---------------------------------------

CI's slice gate failed on the placed slice of these commits: the 532 supply
pins of the slice's spare cells were not yet on a supply net at global
placement (the flow connects them later, and LVS passed in run 225). Commit
b332674 connects them when the spares are made. The slice routed again
differs from run 225's in the wiring of one net and in nothing else.

``make top-final THREADS=6`` on a clean clone of b332674 and
``signoff run ... --only timing`` at both levels::

    fec_slice   figures: setup_slack_ns=0.33451 hold_slack_ns=0.092248      (8 passed)
    sanaga_fec  figures: setup_slack_ns=0.64825 hold_slack_ns=0.093484      (8 passed)

Both levels pass their timing groups, the electrical check included, with
13,370 and 32,146 placed cells without spares.

Not run
-------

No whole sign-off of commit b332674 was made, so release 1.4 has no build
that signs off both levels. Its release runs, the top's DRC, the views'
read-back on release 1.4's layout and the own checks on it are open. Run
225's top DRC, own checks and views had not ended when this was written.
