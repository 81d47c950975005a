Run 131: the flat timing and slice context checks on bad inputs
===============================================================

Both checks ran at commit 359ee71 on the files of run 130, changed in one
place each, in a scratch folder. The constraint copies change only the
functional period of ``core_clk`` in sanaga_fec.func.sdc and are given by
``FLAT_SDC_DIR``. The missing parasitics are a copy of the sign-off folder
of run 111 without the slice's fast SPEF, given by ``FLAT_SIGNOFF_DIR``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``check-flat-timing``
     - period 8.0 ns in place of 8.533
     - fails: functional setup -0.138 ns at the slow corner (TNS -1.205
       ns), the repair scheduler's read buffer into ``sched_addr[16]``
   * - ``check-flat-timing``
     - no fast SPEF of the slice
     - fails: both fast sessions stop on the missing file, and the verdict
       reads 4 of 8 figures
   * - flat verdict alone
     - the run 130 summaries with the shift-mode fast hold line removed
     - fails: 7 of 8 figures read
   * - ``check-slice-contexts``
     - period 6.8 ns
     - fails: ``sched_*`` into ``u_slice3`` at -0.155 ns and ``scan_out``
       of ``u_slice2`` at -0.169 ns, slow corner
   * - ``check-slice-contexts``
     - no fast SPEF of the slice
     - fails: no fast results, 40 figures and 4 latencies missing

Each make target exits with an error, and the verdict lines read:

::

    FLAT FAIL: func slow: 1 of 2 checks with negative slack
    FLAT FAIL: 8 of 8 figures read, 1 negative

    FLAT FAIL: missing .../signoff/fec_slice/parasitics/fast_1p32V_m40C.spef
    func   fast  setup  missing
    FLAT FAIL: 4 of 8 figures read, 0 negative

    shift  fast  hold   missing
    FLAT FAIL: 7 of 8 figures read, 0 negative

    CONTEXTS FAIL: west_in of u_slice3, setup at slow: -0.155 ns (u_bank_sched.sched_rd_hold$_DFF_P_/Q to u_slice3/rd_hold_c1$_DFF_P_/D)
    CONTEXTS FAIL: scan_out of u_slice2, setup at slow: -0.169 ns (u_slice2/src_c2[42]$_DFF_P_/Q to scan_out[11])

    CONTEXTS FAIL: no results for the fast corner

The 8.0 ns copy fails the flat check and passes the context check, since
its worst path lies inside the top. The context check was therefore shown
failing on a tighter copy of its own.
