Runs 204 to 208: release 1.2 builds and release runs
=====================================================

Run 204 is ``make signoff RUN=204 THREADS=8`` on a clean clone of commit
5cd9226 (the RTL with last-read credits, commit 4bc93e4) inside the
workspace, so that ``lock`` applies, with an empty build folder. Run 205
renews the record from that layout. Runs 206 to 208 follow in the sections
below.

Run 204
-------

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    FAIL  signoff_sanaga_fec
    PASS  own_checks
    PASS  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL sanaga_fec (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
            fail wire_length_um: 2.59e+06, recorded as 2.6618e+06 (within 5.32e+04)

``lock`` passed at both levels (2 of 2 items each). The top's only failure
is the record: the credit change moved the top's wire length by 2.7%, more
than the record's 2%, while every other figure stayed within it. Every own
check passed: reset (RESET X PASS), scan (23 chains, 14,788 flops), clock
latency (14,808 sinks within 5.1 ns, worst 2.753 ns), flat timing (8 of 8
figures), slice contexts (80 figures in 4 contexts at 2 corners), the
floorplan of both levels and the antenna check; the views step passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 183)
     - run 204
   * - top setup, functional, slow
     - +0.471 ns
     - +0.526 ns
   * - top hold, fast
     - +0.084 ns
     - +0.095 ns
   * - top shift setup, slow / hold, fast
     - +1.606 / +0.114 ns
     - +2.115 / +0.108 ns
   * - flat, func: setup slow / fast, hold slow / fast
     - +0.471 / +1.956, +0.376 / +0.084 ns
     - +0.482 / +1.927, +0.386 / +0.095 ns
   * - flat, shift: setup slow / fast, hold slow / fast
     - +1.607 / +5.972, +0.378 / +0.099 ns
     - +2.112 / +6.305, +0.386 / +0.096 ns
   * - slice setup / hold
     - +0.483 / +0.099 ns
     - +0.483 / +0.099 ns
   * - top synthesized / placed cells
     - 24,484 / 35,572
     - 24,040 / 35,403
   * - top utilization
     - 79.4%
     - 79.4%
   * - top wire length
     - 2.662 m
     - 2.590 m
   * - top power (workload, typical, slices by their runs)
     - 65.237 mW
     - 65.205 mW
   * - top IR drop
     - 0.031%
     - 0.027%
   * - clock latency, worst sink
     - 2.700 ns
     - 2.753 ns
   * - top coverage, lines / branches
     - 99.6% / 98.5%
     - 99.6% / 98.9%
   * - top mutants, all / control
     - 86.7% / 75%
     - 86.7% / 80%
   * - bench: repair, envelope, source, burst
     - 2.205, 4.000, 1, 7.667
     - 2.205, 4.000, 1, 7.667

The flat functional setup figure at the slow corner (+0.482 ns) lies inside
a slice; the top's own paths have +0.526 ns.

Mutant 90 (``u_bank_sched.sched_repair_done`` never reset) was proved
equivalent in this run: its property proof ended in 13.88 s, and the form
without the command's assumptions on held inputs in 10.83 s. The top's
survivors were 8, 16, 25 and 26 (all) and 92, 100, 102 and 107 (control).

Run 205: the record renewed
---------------------------

``signoff run signoff/sanaga_fec.toml --only design,size,placement,bench,slack,constrained,exceptions,power,routing,parasitics,corners,clocks,sdc --record -j 8``
on the layout of run 204 (in its clone, at 5cd9226) passed those 13 checks
and wrote 17 figures to runs/signoff.csv. Six of them changed: wire length
2.590 m, cell area 657,383 um2, setup +0.526 ns, hold +0.095 ns, power
65.205 mW and 24,040 synthesized cells. The renewed file is in the release
commit; the slice's figures did not change.
