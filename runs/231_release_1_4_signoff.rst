Runs 231 and 232: release 1.4 signed off
=========================================

Run 231 is ``make signoff RUN=231 THREADS=8`` on a clean clone of commit
295398c, beside the locked limits, with an empty HOME. Commit 295398c holds
the layout inputs of b332674 (run 230) with documents changed since. Both
levels pass sign-off, and so do the own checks::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    PASS  signoff_sanaga_fec
    PASS  own_checks
    FAIL  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sanaga_fec: 31 passed; not applicable: frozen, rebuilt, faults

The build took an hour and 40 minutes: 17 minutes for the slice's sign-off,
49 for the top's (its DRC's time), 29 for the own checks, beside other runs
on the machine. The
routed slice is run 230's (DEF md5 f7dfd74c...), and the top's DEF is
4dad9155....

The views step failed on its own read-back. Each of the twelve timing
read-backs stopped on drivers without parasitics, all of them outputs of
spare cells, which drive no net (182 in the slice, 450 at the top)::

    FAIL  timing/fec_slice/func/slow   VIEWS FAIL: fec_slice func slow: 182 drivers without parasitics, 0 in part: spare_00_a21oi/Y ...

The views of release 1.3 had no spare cells, so the check had never met
them. Commit 2b18f52 passes over an open output of a spare or revision cell,
as the flat checks do, and 27bfc1f takes an unconnected output, which the
timer gives as a NULL net, without a warning. With both, ``make views
RUN=231`` and ``make check-views`` on the same build pass. The views are
those of run 231's layout, and doc/views_manifest.txt is their MANIFEST.

.. list-table:: Views read back against sign-off, worst slack in ns
   :header-rows: 1

   * - view
     - setup (sign-off)
     - hold (sign-off)
   * - slice func slow
     - 0.276 (0.335)
     - 0.283 (0.283)
   * - slice func fast
     - 2.174 (2.176)
     - 0.092 (0.092)
   * - slice shift slow
     - 17.202 (17.224)
     - 0.283 (0.283)
   * - top func slow
     - 0.644 (0.648)
     - 0.314 (0.317)
   * - top func fast
     - 1.909 (1.911)
     - 0.093 (0.093)
   * - top shift slow
     - 3.377 (3.363)
     - 0.314 (0.317)

Ten of the twelve setup figures are within 10 ps. The slice's functional
and shift figures at the slow corner read 58 and 21 ps worse. On sign-off's
parasitics they read 0.335 and 17.227 ns, so the difference is the views'
own extraction, as on release 1.3's layout (runs 223, 224). Every hold
figure is within 3 ps.

The relaxed check was seen to fail on a bad input: with one non-spare net
(the slice's ``u_bank3.u_macro/A_DOUT[0]``) removed from a copy of the
slice's slow SPEF, both slow-corner read-backs fail::

    FAIL  timing/fec_slice/func/slow   VIEWS FAIL: fec_slice func slow: 1 drivers without parasitics, 0 in part: {u_bank3.u_macro/A_DOUT[0]}

Figures of run 231
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, func slow (ns)
     - +0.335
     - +0.648
   * - hold, func fast (ns)
     - +0.092
     - +0.093
   * - power at the workload (mW)
     - 11.41
     - 68.45
   * - static IR drop, VDD
     - 0.028%
     - 0.044%
   * - coverage, lines and branches
     - 100% and 92.6%
     - 99.6% and 98.9%
   * - mutants, all and control
     - 96.7% and 95%
     - 86.7% and 80%
   * - DRC markers
     - 0
     - 0

The own checks repeat run 228's figures: flat timing 8 of 8 (func setup
+0.335 / +1.924 ns, hold +0.284 / +0.082 ns, slow / fast), the 80 context
figures, clock latency (worst sink 3.090 ns, the top's part 1.528 to
1.746 ns), scan (23 chains, 14,878 flops of which 90 spare), reset and the
antenna check of both GDS files. ``make budget-table RUN=231`` wrote the
budget sheet's context tables.

Run 232, the release runs and the ECO rehearsal
-----------------------------------------------

On run 231's layout, in the same clone:

* ``signoff run signoff/fec_slice.toml --release -j 3`` gives SIGNOFF PASS
  (30 checks).
* ``signoff run signoff/sanaga_fec.toml --release -j 3``: SIGNOFF PASS (31 checks).
* ``make eco-rehearsal THREADS=3`` took 7 minutes (synthesis 8 s, patch
  368 s, routing 23 s, views 48 s). The metal revision moved by one tie
  connection and LINK_STATUS.STAGING_VALID took four spare gates::

      cells added 0
      cells removed 0
      cells moved or resized 0
      nets patched 18
      nets rerouted 18
      antenna violations 0

* ``signoff run signoff/sanaga_fec.eco.toml -j 3``, every check, failed
  only its record check, since runs/signoff.csv held no row for the ECO
  configuration (31 checks passed). Its rows were written from ``--record``
  runs of the checks that give the recorded figures (commit 3334b94), and
  the whole run again gives::

      SIGNOFF PASS sanaga_fec.eco: 32 passed; not applicable: rebuilt, faults

  with ``[frozen]`` 7 of 7 (base layers, pins, outline and TopVia1 to
  TopMetal2 unchanged), cells_added, cells_removed, cells_resized and
  cells_moved 0, nets_rerouted 18, and timing as the base's (setup
  +0.648 ns, hold +0.093 ns).
