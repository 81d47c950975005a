Run 140: the pin plan and the slice pin check
=============================================

The pin plan (doc/pins.rst) was written by ``make pin-plan`` from the routed
DEF of both levels of run 111 (commit fa2bdd4) and the functional-mode
constraints, with ``PIN_RUN``, ``PIN_TOP_DEF`` and ``PIN_SLICE_DEF`` pointing
at that build. The same run wrote the slice's pin list (flow/fec_slice/pins.csv,
213 pins) and the picture of the top's pin groups. Every one of the 690 top
and 213 slice signal ports fell into exactly one group, on one edge, with one
budget per group. The script stops on a port without a group or a budget, and
on a line of the constraints that it cannot read.

The slice's pins are placed by slice_pins.tcl at the floorplan, and the check
finds them at the same place and layer in every stage that was read:

::

    PINS PASS: 213 pins at their planned place and layer in .../release_build/fec_slice/final/fec_slice.def
    PINS PASS: 213 pins at their planned place and layer in .../release_build/fec_slice/results/ihp-sg13g2/fec_slice/base/3_3_place_gp.def
    PINS PASS: 213 pins at their planned place and layer in .../release_build/fec_slice/results/ihp-sg13g2/fec_slice/base/2_floorplan.def
    PINS PASS: 213 pins at their planned place and layer in build/fec_slice/results/ihp-sg13g2/fec_slice/base/3_3_place_gp.def

The last line is the global placement of a fresh ``make pin-check THREADS=4``
in this worktree, which is what CI runs after ``floorplan-check``. The check
itself takes under a second, and the slice's placement that it reads is the
one ``slice-gate`` has already built.

Moved pins
----------

With slice_pins.tcl changed to put ``clk`` at x = 1,710 um instead of 1,700
um, and the slice's floorplan and placement removed so that they were built
again, ``make pin-check`` fails:

::

    FAIL  clk: planned input Metal4 at (1700.160, 0.360), found input Metal4 at (1710.240, 0.360)
    PINS FAIL: 1 of 213 pins off the plan in .../build/fec_slice/results/ihp-sg13g2/fec_slice/base/3_3_place_gp.def
    make: *** [Makefile:83: pin-check] Error 1

With the script restored and the layout built again it passes. Copies of the
placed DEF with one fault each fail too, each with exit 1:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``sched_push[0]`` one track (0.42 um) north
     - ``FAIL sched_push[0]: planned input Metal3 at (0.360, 294.000), found
       input Metal3 at (0.360, 294.420)``
   * - ``out_data[5]`` on Metal5
     - ``FAIL out_data[5]: planned output Metal3 at (2771.640, 100.800),
       found output Metal5 at (2771.640, 100.800)``
   * - ``src_data[7]`` removed
     - ``FAIL src_data[7]: planned, not in the layout``
   * - no PINS section
     - ``PINS FAIL: ...: no UNITS, DIEAREA or PINS section``
   * - no DEF
     - ``PINS FAIL: ...: no such DEF``

CI and what was not run
-----------------------

``make ci THREADS=4`` at commit f1f1f03 passed all nine steps in 2 min 5 s,
``pin-check`` in 2 s, on a build folder that already held the slice's
placement, so the times are not those of a clean CI run. The top's pins are
not checked in CI, because CI does not place the top. The plan's figures are those of run 111
and must be written again from the clean build that closes.
