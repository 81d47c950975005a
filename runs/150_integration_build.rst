Run 150: both levels with the restated envelope, per-corner slice views and scan_en held
=========================================================================================

``make signoff THREADS=8`` in the working tree of commit 53deea6, which
joins the branches of runs 112 to 145: the bench with the repair envelope,
the slice's views from each corner's own extraction, the own flat check at
both corners, the slice-context check, and the top's flow SDC holding
``scan_en`` at 0. Both levels were rebuilt from RTL to GDS. The views step
stopped because ``RUN=`` was not given; ``make views RUN=int1`` on the same
build then passed (VIEWS PASS, every view present, listed and read back).

::

    PASS  layout_fec_slice
    PASS  signoff_fec_slice
    PASS  layout_sanaga_fec
    FAIL  signoff_sanaga_fec
    PASS  own_checks
    FAIL  views
    SIGNOFF PASS fec_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL sanaga_fec (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
            fail wire_length_um: 2.5895e+06, recorded as 2.7182e+06 (within 5.44e+04)

The top's only failure is the record check. The new SDC took 1,392 cells
and 129 mm of wire out of the top, so the recorded figures of run 109 no
longer held. ``signoff run signoff/sanaga_fec.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on this
build renewed them (commit 4acfca3). The clean build of run 151 judges the
renewed record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 111
     - run 150
   * - top setup, functional, slow
     - +0.396 ns
     - +0.449 ns
   * - top hold, fast
     - +0.094 ns
     - +0.108 ns
   * - top shift setup, slow
     - +1.606 ns
     - +1.262 ns
   * - top placed cells
     - 35,709
     - 34,317
   * - top synthesized cells
     - 23,844
     - 24,018
   * - top wire length
     - 2.718 m
     - 2.589 m
   * - top IR drop
     - 0.035%
     - 0.031%
   * - top power (workload, typical)
     - 65.1 mW
     - 65.0 mW
   * - routed repair at the top, router's extraction
     - +0.388 ns
     - +0.731 ns
   * - slice setup / hold
     - +0.483 / +0.099 ns
     - +0.483 / +0.099 ns (unchanged layout)

Synthesis reads the top's SDC too, so holding ``scan_en`` changed the
netlist by 174 cells. The slice is laid out exactly as in run 111.

Own checks
----------

All six pass. Flat timing, one session for each mode and corner, with the
sign-off netlists and SPEF of both levels:

::

    func   slow  setup  WNS    0.448 ns  TNS     0.000 ns  pass
    func   slow  hold   WNS    0.393 ns  TNS     0.000 ns  pass
    func   fast  setup  WNS    1.876 ns  TNS     0.000 ns  pass
    func   fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    shift  slow  setup  WNS    1.262 ns  TNS     0.000 ns  pass
    shift  slow  hold   WNS    0.393 ns  TNS     0.000 ns  pass
    shift  fast  setup  WNS    5.957 ns  TNS     0.000 ns  pass
    shift  fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    FLAT PASS: 8 of 8 figures read, every one at least 0

The five worst paths of the functional mode at the slow corner, from
func.slow.paths.txt:

::

    
    setup, slice boundary
       slack ns  startpoint                                         endpoint
          1.190  u_slice3/src_c2[42]$_DFF_P_                        scan_out[15]
          1.391  u_slice1/src_c2[42]$_DFF_P_                        scan_out[7]
          1.547  u_slice3/src_c1[21]$_DFF_P_                        scan_out[14]
          1.614  u_slice3/lane_c1[1]$_DFF_P_                        scan_out[13]
          1.626  scan_in[15]                                        u_slice3/u_bank2.rdata[14]$_DFF_P_
    
    setup, ports
       slack ns  startpoint                                         endpoint
          0.656  m_axis_tready                                      u_egress.u_head_gate.u_cell
          0.731  m_axis_tready                                      u_egress.out_pop[0]$_DFF_PP0_
          0.769  m_axis_tready                                      u_egress.out_pop[1]$_DFF_PP0_
          1.004  m_axis_tready                                      u_egress.m_axis_tvalid$_DFF_PP0_
          1.055  s_axis_tlast                                       u_ingress.s_axis_tready$_DFF_PP0_
    
    hold, slice boundary
       slack ns  startpoint                                         endpoint
          0.616  u_slice2/u_fifo.data[3]$_DFF_P_                    u_egress.g_entry[2].value[164]$_DFF_P_
          0.617  u_slice2/u_fifo.data[45]$_DFF_P_                   u_egress.g_entry[2].value[206]$_DFF_P_
          0.617  u_slice2/u_fifo.data[26]$_DFF_P_                   u_egress.g_entry[2].value[187]$_DFF_P_
          0.617  u_slice2/u_fifo.data[34]$_DFF_P_                   u_egress.g_entry[2].value[195]$_DFF_P_
          0.622  u_slice2/u_fifo.data[55]$_DFF_P_                   u_egress.g_entry[2].value[216]$_DFF_P_
    
    hold, ports
       slack ns  startpoint                                         endpoint
          0.446  scan_in[22]                                        u_apb_regs.u_apb.s_apb_prdata[4]$_DFFE_PP0P_
          0.452  s_axis_tdata[28]                                   u_ingress.in_data[28]$_DFF_P_
          0.453  s_axis_tdata[9]                                    u_ingress.in_data[9]$_DFF_P_
          0.460  s_axis_tdata[17]                                   u_ingress.in_data[17]$_DFF_P_
          0.461  s_axis_tdata[20]                                   u_ingress.in_data[20]$_DFF_P_

and the hold paths at the fast corner, from func.fast.paths.txt:

::

    hold, slice boundary
       slack ns  startpoint                                         endpoint
          0.215  u_slice0/u_fifo.data[16]$_DFF_P_                   u_egress.m_axis_tdata[16]$_DFF_P_
          0.218  u_slice2/u_fifo.data[13]$_DFF_P_                   u_egress.g_entry[1].value[174]$_DFF_P_
          0.220  u_slice2/u_fifo.data[56]$_DFF_P_                   u_egress.g_entry[0].value[217]$_DFF_P_
          0.221  u_slice2/u_fifo.data[20]$_DFF_P_                   u_egress.g_entry[1].value[181]$_DFF_P_
          0.221  u_slice0/u_fifo.data[21]$_DFF_P_                   u_egress.m_axis_tdata[21]$_DFF_P_
    
    hold, ports
       slack ns  startpoint                                         endpoint
          0.112  u_ingress.in_data[2]$_DFF_P_                       scan_out[17]
          0.114  s_axis_tdata[225]                                  u_ingress.in_data[225]$_DFF_P_
          0.114  s_axis_tdata[247]                                  u_ingress.in_data[247]$_DFF_P_
          0.115  s_axis_tdata[211]                                  u_ingress.in_data[211]$_DFF_P_
          0.116  s_axis_tdata[223]                                  u_ingress.in_data[223]$_DFF_P_

Clock latency at the port registers (mean, slow and fast): ingress 2.430
and 1.179 ns, egress 2.499 and 1.212 ns, APB 0.951 and 0.433 ns. The worst
sink is at 2.627 ns. The slice-context check met all 80 figures, and the
budget sheet's tables were generated from it. Scan shifted all 23 chains
(14,597 flops), reset-X and the routed floorplan check passed.

Not run here: the typical corner in the flat check, and the slice contexts
in shift mode.
