Run 141: cells and flops of each top unit
=========================================

The top synthesizes flat, so its netlist does not say which unit a gate
belongs to. Register names do (``u_egress.m_axis_tdata[125]$_DFF_P_``), but
the gates between them are numbered. The top was synthesized once more with
its six units kept apart, ``make top-units THREADS=4`` at commit a5b6d6d
(RTL and constraints as in run 111), which took 6 s. The layout's netlist is
not touched by this target.

.. list-table::
   :header-rows: 1

   * - unit
     - cells kept apart
     - flops kept apart
     - flops in the flat netlist of run 111, by name
   * - ``u_ingress``
     - 1,047
     - 559
     - 559
   * - ``u_sequencer``
     - 1,042
     - 383
     - 383
   * - ``u_tuple_gen``
     - 5,872
     - 922
     - 922
   * - ``u_bank_sched``
     - 9,512
     - 1,359
     - 1,359
   * - ``u_egress``
     - 3,824
     - 1,577
     - 1,577
   * - ``u_apb_regs``
     - 2,293
     - 811
     - 811
   * - top level
     - 506 (and 4 memories, 4 slices)
     - 202
     - 202
   * - total
     - 24,096
     - 5,813
     - 5,813

The flat netlist has 23,844 cells, so keeping the borders costs 252 cells
(1%), which is small enough to take the kept counts as each unit's share.

A second, scratch run kept the units' own submodules apart as well, to see
where the cells of the two large units lie. Its totals differ from the run
above by a few cells, because the borders differ.

::

    fec_bank_sched_repair   6706 cells   888 flops
    fec_bank_sched_solve     940 cells   217 flops
    fec_bank_sched_zero      569 cells    74 flops
    fec_bank_sched          1339 cells   180 flops   (command merge, credits)
    fec_tuple_reduce (x4)    486 to 512 cells, 49 flops each
    fec_tuple_expand         737 cells   107 flops
    fec_tuple_queue          403 cells   195 flops
    fec_tuple_deg            397 cells    41 flops
    fec_tuple_gen           2282 cells   383 flops   (multiply, Rand words, table reads)

In the repair scheduler 1,553 of the 6,706 cells are AND-OR-invert gates
(``sg13g2_a22oi_1``) and 1,592 are inverters, the one-hot selection of a list
entry and the per-class searches. The plan's size section takes these
figures against the 16,000-cell estimate.
