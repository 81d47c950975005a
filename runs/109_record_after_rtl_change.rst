Run 109: both levels signed off again after the RTL change
==========================================================

The repair scheduler's change (runs 107 and 108) alters the top's netlist
and the testbench's repair figure, so both levels were run through sign-off
again with ``--record``, from the build in the working tree. The slice's
layout is that of run 104, since its RTL did not change.

Attempts
--------

Two first attempts read a working tree in which the bench of run 110 was
being written, so their bench results are not those of any commit. They are
kept here only for what they showed about the layout.

* Top on commit 7c26393: setup missed by 0.062 ns at the slow corner on the
  new path from ``u_bank_sched.u_repair.load_buffer`` to
  ``u_bank_sched.sched_addr[4]``. Commit 2a026e6 replaced the compare with
  the load index by a mask of written entries, and the relaid top met setup
  with +0.111 ns (slack check alone).
* Top on commit 1fe7735 (the layout of 2a026e6)::

      FAIL  electrical   17 of 19 items passed, 130 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew6806/X 318.2 fF (at most 300),
            u_egress.announce_symbol[1]$_DFF_P_/Q 302.5 fF (at most 300)

  Sign-off takes 1.12 times the extracted capacitance at the slow corner,
  and the routed repair prices the nominal one, so both nets looked clean to
  the flow. Commit 446422b caps every net at 260 fF in the top's flow SDC.
  The relaid top then passed the slack and electrical checks with +0.396 ns
  of setup and +0.094 ns of hold. That run was stopped before its deck
  checks.

Slice (commit 1fe7735)
----------------------

::

    SIGNOFF OPEN fec_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, rebuilt, levels, goals, faults, record

The open checks are the ``sizes`` run's miss at the B = 4 repair bound
(run 110) and the coverage and mutant checks, which cannot run while a run
fails. All layout, timing and deck checks pass with the figures of run 104,
and the workload's power is 10.798 mW against 10.793 mW.

Top (commit 446422b)
--------------------

::

    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  lvs          12 of 12 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 2250 s
    OPEN  levels       0 of 1 items passed, 0 s
          fail fec_slice: build/signoff/fec_slice/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN sanaga_fec (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels;
    not applicable: frozen, rebuilt, faults, record

The deck check ran the kit's extra rules at the top for the first time in a
sign-off run (commit 14981e5) and found no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 035 (frozen RTL)
     - run 109
   * - setup WNS, functional, slow
     - +0.357 ns
     - +0.396 ns
   * - setup WNS, shift, slow
     - +1.955 ns
     - +1.606 ns
   * - hold WNS, fast
     - +0.089 ns
     - +0.094 ns
   * - synthesized cells, registers
     - 23,419
     - 23,844, 5,813
   * - placed cells, cell area
     - 32,386, 607,599 um2
     - 35,709, 642,851 um2
   * - DRC markers, LVS
     - 0 without the extra rules, pass
     - 0 with the extra rules, pass
   * - static IR drop
     - 0.029%
     - 0.035% (0.42 mV)
   * - power (workload, typical)
     - 64.7 mW
     - 65.1 mW

The cell area grew by 35,000 um2, mostly from the buffers that the 260 fF
cap asks for, and by the 66 flops of the written-entry masks. The figures
were written to runs/signoff.csv.
