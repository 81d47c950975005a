Runs 209 to 213: area recovery layouts
======================================

Five layouts of both levels on the frozen RTL and floorplan, each made with
``make top-final THREADS=8`` (about four minutes for both levels) and judged
with ``signoff run signoff/LEVEL.toml --only timing,antenna``. Run 208's
layout, rebuilt unchanged as the starting point, placed 14,458 cells in a
slice and 35,403 at the top. The flow document's section Area recovery
explains each change; this record gives what each layout showed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slice cells, setup / hold
     - top cells, setup / hold
   * - 208
     - release 1.2
     - 14,458, +0.483 / +0.099 ns
     - 35,403, +0.526 / +0.095 ns
   * - 209 (70d2580)
     - kit cut resistances, shared memory ties, output buffers at pins,
       ``scan_en`` held in the slice's flow, hold margins per endpoint
       class, no diodes at driven gates
     - 13,393, +0.474 / +0.098 ns, electrical fails
     - 33,722, +0.641 / +0.077 ns
   * - 210
     - slice repairs keep 11% of each capacitance limit
     - 13,747, +0.463 / +0.067 ns
     - not laid out
   * - 211
     - repairs before routing pad only ends that miss hold
     - 13,386, +0.306 / +0.072 ns
     - 35,363, not judged
   * - 212 (4c69844)
     - corner capacitance in the estimates, balance step stop rule
     - 13,362, +0.653 / +0.071 ns
     - 33,718, +0.421 / +0.087 ns
   * - 213 (8567360)
     - no repair on the top's global routes
     - as run 212
     - 32,871, +0.637 / +0.083 ns

Run 209 failed sign-off's electrical check at the slice on one memory
output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank1.u_macro/A_DOUT[49] 69.44 fF (at most 64)

The flow repaired that net to the memory's 64 fF on nominal capacitance.
Run 210 kept 11% of every limit in hand, which cured it, but hold cells
rose from 542 to 886. The global-route hold repair had met every end after
its ninth pass and went on for nineteen more, padding ends that met narrowly:

.. code-block:: text

         9 |      93 |     162 |            0 |    +0.2% |   0.037 |   0.000 | addr_c1\[9\]$_DFF_P_/D
     final |     273 |     481 |            0 |    +0.5% |   0.064 |   0.000 | u_bank2.u_macro/A_REN

Run 211 took the margin of the repairs before routing to -0.001 ns, and the
slice came to 13,386 cells, but sign-off's setup fell to +0.306 ns on the
accumulator (``coef_c3[7]`` to ``u_accum.g_acc[0].value[4]``), where the
flow read +0.737 ns on the same path. The data path took 0.41 ns more at
sign-off, stage by stage in proportion to the 1.12 capacitance factor (158
against 141 fF at the launching flop). Its top ran the balance step into 40
rounds, since the three groups' gaps were no multiple of one buffer's
delay::

    [INFO FLW-0953] Clock groups, round 39: west 4.322, east 4.405, slices 4.368 ns (slices with their own 1.210).
    [INFO FLW-0954] Delay buffers ahead of the roots: west 13, east 13, slices 14.

That top was stopped before sign-off. Run 212 scaled the estimates'
capacitance by corner and gave the balance step its stop rule; the slice
then met +0.653 ns. Its top's global-route repair ended at +0.182 ns by its
estimate and took 580 buffers and 1,589 resizes, while the routed repair
then read +0.430 ns. Run 213 left that repair out at the top.

Own checks on runs 212 and 213
------------------------------

With ``FLAT_SIGNOFF_DIR`` at sign-off's output of both levels, at four
threads:

.. code-block:: text

    FLAT PASS: 8 of 8 figures read, every one at least 0
    CONTEXTS PASS: 80 figures, 4 contexts at 2 corners, every one at least 0
    LATENCY PASS: 14808 sinks within 5.1 ns
    port registers egress     299  mean 2.551  least 2.530  worst 2.680  spread 0.149 ns

``make flow-slack`` on the same layouts, against sign-off's reports:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - check
     - flow (ns)
     - sign-off (ns)
     - flow less sign-off
   * - fec_slice
     - func
     - slow
     - setup
     - +0.706
     - +0.653
     - +53 ps (over 30 ps)
   * - fec_slice
     - func
     - slow
     - hold
     - +0.293
     - +0.287
     - +6 ps
   * - fec_slice
     - func
     - fast
     - setup
     - +2.179
     - +2.208
     - -29 ps
   * - fec_slice
     - func
     - fast
     - hold
     - +0.071
     - +0.071
     - -0 ps
   * - fec_slice
     - shift
     - slow
     - setup
     - +17.620
     - +17.582
     - +38 ps (over 30 ps)
   * - fec_slice
     - shift
     - slow
     - hold
     - +0.293
     - +0.287
     - +6 ps
   * - fec_slice
     - shift
     - fast
     - setup
     - +18.766
     - +18.795
     - -29 ps
   * - fec_slice
     - shift
     - fast
     - hold
     - +0.071
     - +0.071
     - -0 ps
   * - sanaga_fec
     - func
     - slow
     - setup
     - +0.657
     - +0.637
     - +20 ps
   * - sanaga_fec
     - func
     - slow
     - hold
     - +0.284
     - +0.293
     - -9 ps
   * - sanaga_fec
     - func
     - fast
     - setup
     - +1.849
     - +1.872
     - -23 ps
   * - sanaga_fec
     - func
     - fast
     - hold
     - +0.084
     - +0.083
     - +2 ps
   * - sanaga_fec
     - shift
     - slow
     - setup
     - +2.859
     - +2.449
     - +410 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - slow
     - hold
     - +0.284
     - +0.293
     - -9 ps
   * - sanaga_fec
     - shift
     - fast
     - setup
     - +6.209
     - +6.347
     - -138 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - fast
     - hold
     - +0.084
     - +0.083
     - +2 ps


The four figures over 30 ps are explained by path in the flow document
(Area recovery, section Flow and sign-off timing). The derate report
(``make report-clock-derate``) gives, for the worst boundary path of each
slice in the flat view at the slow corner, 0.107 to 0.262 ns of slack that
the 5% derate on the clock paths costs, against 0.146 to 0.184 ns on run
209's layout.

Not checked on these layouts: DRC, LVS, IR drop, the mutants and the
release bars, which the release build runs.
