Run 143: why the top's routed repair stops short of its aim
===========================================================

The routed repair keeps, by its aim, 0.7 ns of setup slack by the router's
extraction, for sign-off's larger capacitance. At the top of run 111 it
stopped at +0.388 ns:

::

    [INFO RCX-0910] Routed: setup slack 0.362, total 0.000, hold slack 0.057, pins at or over limits 131.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.362 |       -8.1 |     75 | u_slice3/scan_en
    final |       0 |       1 |       37 |      0 |     0 |    +0.0% |    0.388 |        0.0 |      0 | u_slice3/scan_en
    [INFO RCX-0970] The rounds end short of the target (setup, limits), since repair_timing fell short of the target in round 2 ...

All runs below start from a copy of the routed database of run 111
(5_2_route.odb and its SDC) in the build folder, loaded as the flow loads a
stage, with its libraries, corners and extraction rules, on 4 threads.

Which paths
-----------

Timed with the flow's SDC and the router's exact extraction, 13 endpoints
are under 0.7 ns at the slow corner: the four slices' ``scan_en`` pins
(+0.380, +0.446, +0.477, +0.495 ns) and nine bits of
``u_bank_sched.sched_addr`` from ``u_bank_sched.u_repair.read_buffer``
(+0.602 to +0.698 ns). With the functional SDC, which holds ``scan_en`` at 0,
only the nine ``sched_addr`` bits remain and the worst slack is +0.602 ns.

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
                                2.348    2.348   clock network delay (propagated)
                                3.413    5.761 ^ input external delay
         1    0.023    0.060    0.030    5.791 ^ scan_en (in)
         1    0.058    0.044    0.129    5.920 ^ input5655/X (sg13g2_buf_16)
         5    0.127    0.053    0.061    5.981 v rebuffer11614/Y (sg13g2_inv_16)
         ...
                       0.082    0.026    6.252 ^ u_slice3/scan_en (fec_slice)
                                1.086    9.619   clock network delay (propagated)
                               -0.260    9.359   clock uncertainty
                               -2.727    6.632   library setup time
                                         0.380   slack (MET)

The ``scan_en`` path has 0.46 ns at the top and cannot gain 0.32 ns more.
Sign-off does not time it, since both of its modes hold ``scan_en``.

Held at 0, repaired again
-------------------------

The routed repair command of the flow, unchanged, ran on the copy twice:
once as the flow has it, and once after ``set_case_analysis 0`` on
``scan_en``. Afterwards the copy was timed again, and with ``scan_en`` held
its DEF went through sign-off's slack check (``signoff run --only slack``,
with a configuration in the build folder that names the copy's DEF and the
slice views of run 111). The same check ran on the DEF of the routed
database as it came from the flow, for the first column.

.. list-table::
   :header-rows: 1

   * - figure
     - as routed
     - repaired again, ``scan_en`` free
     - repaired again, ``scan_en`` held
   * - router, setup WNS (slow), flow SDC
     - +0.388 ns
     - +0.388 ns (all rounds undone)
     - +0.383 ns (4 ``scan_en`` endpoints under 0.7)
   * - router, setup WNS (slow), ``scan_en`` held
     - +0.602 ns
     - 
     - +0.712 ns (none under 0.7)
   * - router, hold WNS (fast)
     - +0.136 ns
     - +0.136 ns
     - +0.137 ns
   * - sign-off, setup, functional (slow)
     - +0.396 ns
     - 
     - +0.549 ns
   * - sign-off, hold, functional (fast)
     - +0.094 ns
     - 
     - +0.111 ns
   * - sign-off, setup, shift (slow)
     - +1.606 ns
     - 
     - +1.680 ns
   * - sign-off, hold, shift (fast)
     - +0.111 ns
     - 
     - +0.111 ns

With ``scan_en`` held, the first round was kept (setup 0.711 ns, 5 cells
sized up, 307 repair buffers and 80 hold cells) and the three after it were
undone. The sign-off figures as routed equal those of run 111, so the copy
without fill times like the routed top.

Hold at the ports
-----------------

The same copy, timed at the fast corner on every path to the ``m_axis_*``
outputs and from the ``s_axis_*`` inputs, with the delay of the hold cells on
each path taken off its slack:

::

    outputs: 290 paths, 264 with hold cells (851 cells); without them least slack +0.024 ns, 0 below 0, 263 below 0.1
    inputs:  310 paths, 262 with hold cells (366 cells); without them least slack -0.037 ns, 72 below 0, 253 below 0.1

Not run
-------

The two-mode repair was not put into the flow, and no layout was built with
it. Only the slack check of sign-off ran on the repaired copy, which has no
fill, no GDS and no other check. The hold figures without the port hold
cells are the router's, not sign-off's.
