Run 130: flat timing and the four slice contexts, each corner alone
===================================================================

The flat timing check now runs one session for each mode and corner, and
the new slice context check one session for each corner. Both ran at commit
359ee71 on the sign-off netlists and SPEF of both levels from run 111
(layouts of commit fa2bdd4), with four threads:

::

    make check-flat-timing check-slice-contexts FLAT_SIGNOFF_DIR=<run 111>/signoff THREADS=4
    make budget-table RUN=130

The four flat sessions took 9 s together and the two context sessions 5 s.
Each session reads the slow or the fast corner alone, so the mean clock
arrival that the port budgets count from is that corner's own.

Flat timing
-----------

All eight figures were read, and each is at least 0:

::

    parasitics: 6 drivers without, 6 of them unread inputs, 0 in part
    exceptions: 6, each on clocks or ports only
    func   slow  setup  WNS    0.395 ns  TNS     0.000 ns  pass
    func   slow  hold   WNS    0.388 ns  TNS     0.000 ns  pass
    func   fast  setup  WNS    1.910 ns  TNS     0.000 ns  pass
    func   fast  hold   WNS    0.094 ns  TNS     0.000 ns  pass
    shift  slow  setup  WNS    1.604 ns  TNS     0.000 ns  pass
    shift  slow  hold   WNS    0.388 ns  TNS     0.000 ns  pass
    shift  fast  setup  WNS    6.070 ns  TNS     0.000 ns  pass
    shift  fast  hold   WNS    0.099 ns  TNS     0.000 ns  pass
    FLAT PASS: 8 of 8 figures read, every one at least 0

The four figures that run 111 also reported are unchanged. The functional
setup path is the repair scheduler's read buffer into ``sched_addr[16]``,
inside the top, and the fast hold path runs from the APB access register
into the SRAM of ``u_op_mem1``. In shift mode the fast hold path lies inside
``u_slice1`` (``src_c3[50]`` to ``u_bank0.rdata[63]``), timed with the
top's tree ahead of it.

The five worst paths of each kind, functional mode (from
build/checks/flat_timing/func.CORNER.paths.txt, three of five shown):

::

    func, slow: setup, slice boundary
          0.871  u_slice2/src_c2[42]$_DFF_P_            scan_out[11]
          1.207  u_slice1/src_c2[42]$_DFF_P_            scan_out[7]
          1.437  u_slice2/src_c1[21]$_DFF_P_            scan_out[10]
    func, slow: setup, ports
          0.712  m_axis_tready                          u_egress.out_pop[0]$_DFF_PP0_
          0.766  m_axis_tready                          u_egress.u_head_gate.u_cell
          0.790  m_axis_tready                          u_egress.out_pop[1]$_DFF_PP0_
    func, fast: hold, slice boundary
          0.203  u_slice0/u_fifo.data[23]$_DFF_P_       u_egress.m_axis_tdata[23]$_DFF_P_
          0.206  u_slice0/u_fifo.data[24]$_DFF_P_       u_egress.m_axis_tdata[24]$_DFF_P_
          0.207  u_slice0/u_fifo.data[17]$_DFF_P_       u_egress.m_axis_tdata[17]$_DFF_P_
    func, fast: hold, ports
          0.125  s_axis_tdata[223]                      u_ingress.in_data[223]$_DFF_P_
          0.127  s_axis_tdata[252]                      u_ingress.in_data[252]$_DFF_P_
          0.128  s_axis_tdata[225]                      u_ingress.in_data[225]$_DFF_P_

The worst boundary setup path, from a slice register to the top's
``scan_out[11]``, read +0.955 ns in run 111, where both corners shared one
session, and reads +0.871 ns now. The arrival, the capture latency (2.371
ns) and the output budget are the same in both. What moved is the register
that the output delay counts from, the one nearest the mean arrival: with
both corners loaded it was a register in ``u_slice2``, which shares more of
the clock path with the launching register, and the common-path credit was
0.154 ns. With the slow corner alone it is a register in ``u_tuple_gen``,
and the credit is 0.072 ns.

Slice contexts
--------------

Every port group meets in all four contexts at both corners (80 figures).
The tables are in the budget sheet, written by ``make budget-table``. The
least margins:

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow
     - hold, fast
   * - ``sched_*``, ``src_data``, ``rst_n``
     - +1.578 ns (``u_slice3``)
     - +0.407 ns (``u_slice2``)
   * - ``out_data``
     - +5.768 ns (``u_slice2``)
     - +0.203 ns (``u_slice0``)
   * - ``out_pop``
     - +6.184 ns (``u_slice3``)
     - +0.317 ns (``u_slice2``)
   * - ``scan_in``
     - +1.824 ns (``u_slice3``)
     - +0.313 ns (``u_slice0``)
   * - ``scan_out``
     - +0.871 ns (``u_slice2``)
     - +0.304 ns (``u_slice0``)

The slice port registers' mean clock arrival is 2.475, 2.528, 2.552 and
2.490 ns at the slow corner and 1.156, 1.174, 1.209 and 1.185 ns at the fast
corner, ``u_slice0`` to ``u_slice3``.

Not covered
-----------

The typical corner is not timed flat, and the contexts are taken in the
functional mode only. These are the layouts of run 111, so every figure
here is replaced by the final clean build.
