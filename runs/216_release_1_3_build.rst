Runs 215 to 217: the release 1.3 layout, its build and its release runs
=======================================================================

Run 215 is the layout of the release 1.3 flow in the working build (commit
0aaeef7 and 1dc70ce for the flow, e2cf338 for the record). The slice's
routed repair alone keeps 11% of each capacitance limit, since the
estimates now take sign-off's slow-corner factor. A whole sign-off run of
the slice passed on it, and the record of both levels was renewed from it
with the slice's run beside the top's, so that the top's power counts the
four slices' own runs (65.803 mW; 22.215 mW without them). The own checks
and ``make flow-slack`` ran on it as in run 213.

Run 216 is the release build: ``make signoff RUN=216 THREADS=8`` on a clean
clone of 7650841 beside the locked limits, started at 23:17 and ended about
two and a quarter hours later. Run 217 is ``signoff run --release`` at both
levels, four threads each, from a second clone of 7650841 on run 216's
layout while run 216 still ran its top. The build laid out the same counts
as run 215, 13,342 cells a slice and 32,434 at the top.

.. code-block:: text

    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

Both lines are those of run 216 and of run 217 alike. The lock check passed
at the top (0 of 73 locked files missing or changed, the testbench
included).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 208)
     - release 1.3 (run 216)
   * - setup, slice / top
     - +0.483 / +0.526 ns
     - +0.663 / +0.653 ns
   * - hold, slice / top
     - +0.099 / +0.095 ns
     - +0.038 / +0.092 ns
   * - placed cells, slice / top
     - 14,458 / 35,403
     - 13,342 / 32,434
   * - power at the workload, slice / top
     - 10.8 / 65.2 mW
     - 10.9 / 65.8 mW
   * - static drop, top
     - 0.027%
     - 0.039%
   * - top wire length
     - 2.59 m
     - 2.57 m
   * - mutants at the top, all / control
     - 86.7% / 80%
     - 86.7% / 80%

Power rose by 0.9% at the top and in the slice although fewer cells are
placed. Timing repair grew at both levels (741 and 2,868 cells against 694
and 2,092), and the cells taken out are mostly ties, diodes and hold cells;
the rise was not traced further. Mutant 90 was proved equivalent in both runs 216 and 217, so its
tool row was tried again and holds as before. The slice's worst hold, a
scan data pin fed from ``scan_in[2]``, is 0.038 ns, where the flow read
0.070 ns (flow document, Area recovery, section Flow and sign-off timing).

Not run: the supply search, whose model and RTL did not change.
