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

Both lines are those of run 216 and of run 217 alike. Every step of run 216
passed (layouts, both sign-off runs, the own checks and the views), in 148
minutes. The own checks gave:

.. code-block:: text

    RESET X PASS: 100 core and 40 apb cycles after a reset of 160 ns
    SCAN PASS: 23 chains, 14788 flops, build/signoff/sanaga_fec/layout/final.v and build/signoff/fec_slice/layout/final.v
    LATENCY PASS: 14808 sinks within 5.1 ns
    FLAT PASS: 8 of 8 figures read, every one at least 0
    CONTEXTS PASS: 80 figures, 4 contexts at 2 corners, every one at least 0
    PASS  fec_slice: no antenna violation
    PASS  sanaga_fec: no antenna violation

The top's own antenna check passes without the diodes beside the gates that
a slice drives. The views were written and read back; their MANIFEST is
doc/views_manifest.txt. The lock check passed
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
the rise was not traced further. Mutant 90 was proved equivalent in both runs 216 and 217, so with its tool
row tried again nothing failed under it, and the row was taken out of the
pending list after these runs. The slice's worst hold, a
scan data pin fed from ``scan_in[2]``, is 0.038 ns, where the flow read
0.070 ns (flow document, Area recovery, section Flow and sign-off timing).

Flow and sign-off slack on run 215
----------------------------------

``make flow-slack`` on the layout of run 215, against the whole sign-off run
of the slice and the record run of the top on the same layout (the worst
slack of each side, setup with recovery and hold with removal):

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
     - +0.714
     - +0.663
     - +52 ps (over 30 ps)
   * - fec_slice
     - func
     - slow
     - hold
     - +0.312
     - +0.229
     - +83 ps (over 30 ps)
   * - fec_slice
     - func
     - fast
     - setup
     - +2.297
     - +2.354
     - -57 ps (over 30 ps)
   * - fec_slice
     - func
     - fast
     - hold
     - +0.070
     - +0.038
     - +33 ps (over 30 ps)
   * - fec_slice
     - shift
     - slow
     - setup
     - +17.679
     - +17.740
     - -61 ps (over 30 ps)
   * - fec_slice
     - shift
     - slow
     - hold
     - +0.312
     - +0.229
     - +83 ps (over 30 ps)
   * - fec_slice
     - shift
     - fast
     - setup
     - +18.884
     - +18.941
     - -57 ps (over 30 ps)
   * - fec_slice
     - shift
     - fast
     - hold
     - +0.070
     - +0.038
     - +33 ps (over 30 ps)
   * - sanaga_fec
     - func
     - slow
     - setup
     - +0.678
     - +0.653
     - +25 ps
   * - sanaga_fec
     - func
     - slow
     - hold
     - +0.271
     - +0.312
     - -41 ps (over 30 ps)
   * - sanaga_fec
     - func
     - fast
     - setup
     - +1.915
     - +1.955
     - -40 ps (over 30 ps)
   * - sanaga_fec
     - func
     - fast
     - hold
     - +0.098
     - +0.092
     - +7 ps
   * - sanaga_fec
     - shift
     - slow
     - setup
     - +2.855
     - +2.517
     - +338 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - slow
     - hold
     - +0.271
     - +0.312
     - -41 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - fast
     - setup
     - +6.181
     - +6.324
     - -143 ps (over 30 ps)
   * - sanaga_fec
     - shift
     - fast
     - hold
     - +0.098
     - +0.092
     - +7 ps

Where the two sides differ by more than 30 ps, their worst paths are:

* fec_slice func slow setup: flow ``u_bank1.u_macro/A_DOUT[12] to u_bank1.rdata[12]$_DFF_P_/D``, sign-off ``u_bank1.u_macro/A_DOUT[12] to u_bank1.rdata[12]$_DFF_P_/D``
* fec_slice func slow hold: flow ``u_fifo.g_entry[10].value[38]$_DFF_P_/Q to u_fifo.g_entry[7].value[38]$_DFF_P_/SCD``, sign-off ``scan_in[3] to u_bank2.rdata[12]$_DFF_P_/SCD``
* fec_slice func fast setup: flow ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``, sign-off ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``
* fec_slice func fast hold: flow ``scan_in[2] to wr_acc_c1$_DFF_P_/SCD``, sign-off ``scan_in[2] to wr_acc_c1$_DFF_P_/SCD``
* fec_slice shift slow setup: flow ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``, sign-off ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``
* fec_slice shift slow hold: flow ``u_fifo.g_entry[10].value[38]$_DFF_P_/Q to u_fifo.g_entry[7].value[38]$_DFF_P_/SCD``, sign-off ``scan_in[3] to u_bank2.rdata[12]$_DFF_P_/SCD``
* fec_slice shift fast setup: flow ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``, sign-off ``rst_n to u_fifo.write_pointer[3]$_DFF_PN0_/RESET_B``
* fec_slice shift fast hold: flow ``scan_in[2] to wr_acc_c1$_DFF_P_/SCD``, sign-off ``scan_in[2] to wr_acc_c1$_DFF_P_/SCD``
* sanaga_fec func slow hold: flow ``scan_in[1] to u_slice0/scan_in[1]``, sign-off ``scan_in[1] to u_slice0/scan_in[1]``
* sanaga_fec func fast setup: flow ``m_axis_tready to u_egress.out_pop[0]$_DFF_PP0_/D``, sign-off ``m_axis_tready to u_egress.out_pop[0]$_DFF_PP0_/D``
* sanaga_fec shift slow setup: flow ``u_apb_regs.u_apb.u_held_request.q[168]$_DFF_P_/Q to u_apb_regs.u_core.u_answer.q[62]$_DFF_P_/D``, sign-off ``u_apb_regs.u_apb.u_held_request.q[168]$_DFF_P_/Q to u_apb_regs.u_core.u_answer.q[62]$_DFF_P_/D``
* sanaga_fec shift slow hold: flow ``scan_in[1] to u_slice0/scan_in[1]``, sign-off ``scan_in[1] to u_slice0/scan_in[1]``
* sanaga_fec shift fast setup: flow ``u_apb_regs.u_apb.u_held_request.q[168]$_DFF_P_/Q to u_apb_regs.u_core.u_answer.q[62]$_DFF_P_/D``, sign-off ``u_apb_regs.u_apb.u_held_request.q[168]$_DFF_P_/Q to u_apb_regs.u_core.u_answer.q[62]$_DFF_P_/D``

The flow document (Area recovery, section Flow and sign-off timing) groups
these by cause.

Not run: the supply search, whose model and RTL did not change.
