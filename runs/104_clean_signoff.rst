Run 104: make signoff from a clean checkout
===========================================

A fresh clone of commit 18b3fd8, with an empty build folder, ran
``make signoff THREADS=8``. The target rebuilt both levels from the RTL to
GDS (synthesis, scan, floorplan, grid, placement, clock tree, routing with
the routed repair, the slice's views in a session per corner), ran the
sign-off command on ``fec_slice`` and then on ``sanaga_fec``, and then the
own checks. It started at 05:09 and ended at 05:45 UTC on 2026-12-23.

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    SIGNOFF PASS fec_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check also passed at both levels, so every figure that
sign-off records equals runs/signoff.csv, which runs 032 and 035 wrote on
the layouts of runs 028 and 034. The flow runs at a fixed thread count and
gave the same layouts again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fec_slice``
     - ``sanaga_fec``
   * - setup WNS, functional (slow, typical, fast)
     - +0.483, +1.610, +2.130 ns
     - +0.357, +1.652, +2.017 ns
   * - setup WNS, shift (slow)
     - +17.238 ns
     - +1.955 ns
   * - hold WNS (slow, fast)
     - +0.398, +0.099 ns
     - +0.399, +0.089 ns
   * - TNS
     - 0.00 ns
     - 0.00 ns
   * - placed cells, cell area, utilization
     - 14,458, 260,486 um2, 52.8%
     - 32,386, 607,599 um2, 78.9% with the slices as macros
   * - router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0 (without the kit's extra rules), pass
   * - static IR drop
     - 0.024% (0.29 mV)
     - 0.029% (0.35 mV)
   * - power (workload, typical)
     - 10.8 mW
     - 64.7 mW
   * - coverage, lines and branches
     - 100%, 92.6%
     - 99.6%, 99.0%
   * - mutants, all and control
     - 96.7%, 95%
     - 86.7%, 80%

Own checks, from the same build:

::

    RESET X PASS: 100 core and 40 apb cycles after a reset of 160 ns
    SCAN PASS: 23 chains, 14543 flops
    top part   u_slice1   1.495 ns  (limit 2.0)  pass
    slice part u_slice2   1.280 ns  worst, mean 1.179, 2200 sinks  (limit 2.5)  pass
    worst sink u_slice1/u_bank0.rdata[52]$_DFF_P_/CLK at 2.772 ns
    LATENCY PASS: 14563 sinks within 5.1 ns
    func   slow  setup  WNS    0.356 ns  TNS     0.000 ns  pass
    func   fast  hold   WNS    0.089 ns  TNS     0.000 ns  pass
    shift  slow  setup  WNS    1.953 ns  TNS     0.000 ns  pass
    shift  fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    FLAT PASS: func
    FLAT PASS: shift

The floorplan check, which ``make signoff`` did not run at that commit, was
run by hand on the routed DEFs of this build and passed at both levels
(slice 52.8%, chains of 549 flops; top chains of 879 and 485 flops). The
check-floorplan-final target, added afterwards, runs it as part of the own
checks.

Not run
-------

The top's DRC used the main rules only, as its sign-off configuration sets
(section decks). The kit's extra rules were not part of this run.
