Run 111: make signoff from a clean checkout after the RTL change
================================================================

A fresh clone of commit fa2bdd4, with an empty build folder, ran
``make signoff THREADS=8``, as run 104 did on 18b3fd8. It started at 07:26
and ended at 08:16 UTC on 2026-12-23. The top's deck check now runs the
kit's extra rules, which takes 36 of the 50 minutes.

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    SIGNOFF OPEN fec_slice (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN sanaga_fec (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

Each open check is on the pending list: the ``sizes`` run's miss at the
repair bound at B = 4 (4.048 cycles per beat against 4, run 110), the same
run on the netlists, and coverage and mutants, which cannot run while a run
fails. ``levels`` at the top is open because the slice's own verdict is.
Every other check passes, ``record`` included, so the layouts and figures
equal those of run 109. The top's routed DEF is byte for byte the one of
the working build that run 109 signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_slice``
     - ``sanaga_fec``
   * - setup WNS, functional / shift (slow)
     - +0.483 / +17.238 ns
     - +0.396 / +1.606 ns
   * - hold WNS (fast)
     - +0.099 ns
     - +0.094 ns
   * - TNS
     - 0.00 ns
     - 0.00 ns
   * - placed cells, cell area, utilization
     - 14,458, 260,486 um2, 52.8%
     - 35,709, 642,851 um2, 79.3% with the slices as macros
   * - router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0 (the kit's extra rules included), pass
   * - static IR drop
     - 0.024%
     - 0.035%
   * - power (workload, typical)
     - 10.8 mW
     - 65.1 mW

Own checks, from the same build:

::

    RESET X PASS: 100 core and 40 apb cycles after a reset of 160 ns
    SCAN PASS: 23 chains, 14597 flops
    top part   u_slice2   1.378 ns  (limit 2.0)  pass
    worst sink u_slice2/u_bank0.rdata[52]$_DFF_P_/CLK at 2.658 ns
    port registers ingress    299  mean 2.444  least 2.413  worst 2.504  spread 0.091 ns
    port registers egress     299  mean 2.469  least 2.437  worst 2.505  spread 0.068 ns
    LATENCY PASS: 14617 sinks within 5.1 ns
    func   slow  setup  WNS    0.395 ns  TNS     0.000 ns  pass
    func   fast  hold   WNS    0.094 ns  TNS     0.000 ns  pass
    shift  slow  setup  WNS    1.604 ns  TNS     0.000 ns  pass
    shift  fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    PASS  scan chains              7 own chains of 888 888 888 888 888 888 485 flops, 0 broken
    sanaga_fec: 0 checks failed

The budget sheet and the integration notes take their latency and boundary
figures from this run.

Not run
-------

Coverage and mutants could not run, because the ``sizes`` run fails. Their
figures on this RTL are those of run 108, with the testbench before run 110.
