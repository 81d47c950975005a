Unit interfaces
===============

The top level ``sanaga_fec`` wires the units below. All signals are in the
``core_clk`` domain unless marked ``pclk``. Types come from ``fec_pkg``. A
"pulse" is high for exactly one cycle. Every unit has ``clk`` and ``rst_n``
(synchronized at the top, asserted and released on a ``clk`` edge). The
ingress and the egress also take ``rst_n_next``, the value ``rst_n`` takes at
the next edge, which clears the stream ports' registers on the edge at which
the core enters reset.

Memory wrappers
---------------

``fec_sram_512x64`` and ``fec_sram_512x32`` hide the kit macros
RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_512x32_c2_bm_bist.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - 
   * - ``scan_en``
     - in
     - blocks writes while high
   * - ``en``
     - in
     - access in this cycle
   * - ``we``
     - in
     - write when ``en`` is high, else read
   * - ``addr[8:0]``
     - in
     - 
   * - ``wdata[W-1:0]``
     - in
     - 
   * - ``rdata[W-1:0]``
     - out
     - registered read data

The macro samples ``en``, ``we``, ``addr`` and ``wdata`` at the clock edge
that ends cycle t. ``rdata`` is loaded from the macro's output at the edge that
ends cycle t+1, so it is valid in cycle t+2 and holds until the next read has
landed. The register sits at the macro pins with no logic in front of it. BM
and A_DLY are tied high and the BIST inputs inactive.

``fec_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``) holds
one sg13g2_slgcp_1. ``fec_sync`` is a two-flop synchronizer (``clk``,
``rst_n``, ``d``, ``q``). ``fec_reset_sync`` (``clk``, ``rst_n_in``,
``test_mode``, ``rst_n_out``, ``rst_n_next``) asserts asynchronously and
releases after two edges, and passes ``rst_n_in`` straight through when
``test_mode`` is 1. With ``SYNC_ASSERT`` set it samples both edges and drives
``rst_n_out`` from a third register, and ``rst_n_next`` is the value that
register takes at the next edge.

Configuration, ``fec_apb_regs``
-------------------------------

APB side: the ``s_apb_*`` ports, ``pclk``, ``presetn``, ``test_mode``.
Core side outputs, all registers:

.. list-table::
   :header-rows: 1

   * - signal
     - type
     - description
   * - ``cfg_enable``
     - level
     - CTRL.ENABLE
   * - ``cfg_program_ready``
     - level
     - CTRL.PROGRAM_READY; cleared by every memory write
   * - ``cfg_committed``
     - level
     - a set is committed
   * - ``cfg_params``
     - block_params_t
     - the committed set, changes only with ``cfg_commit``
   * - ``cfg_commit``
     - pulse
     - a commit has landed (``cfg_params`` is new from the next cycle)
   * - ``cfg_resync``
     - pulse
     - CTRL written with ENABLE and RESYNC both 1
   * - ``cfg_sbn_load``
     - level
     - set by a commit with SBN_LOAD, cleared by ``seq_sbn_taken``
   * - ``cfg_sbn_start[7:0]``
     - 
     - SBN_START of the last commit
   * - ``cfg_mem_en``
     - level
     - memory access in this cycle
   * - ``cfg_mem_we``
     - 
     - 
   * - ``cfg_mem_select[1:0]``
     - 
     - 0, 1 operation memories, 2, 3 table memories
   * - ``cfg_mem_addr[8:0]``
     - 
     - 
   * - ``cfg_mem_wdata[63:0]``
     - 
     - 

Core side inputs: ``seq_busy``, ``seq_phase[2:0]``, ``seq_sbn[7:0]``,
``seq_sbn_taken`` (pulse), ``seq_block_start`` (pulse, first beat accepted),
``ing_error_early`` and ``ing_error_late`` (pulses), and
``cfg_mem_rdata[63:0]``, the selected memory's ``rdata`` (valid two cycles
after ``cfg_mem_en``; the top muxes it by the select of that access).

A memory access is refused when ``seq_busy`` or ``seq_block_start`` is high in
the cycle where the core takes the request. ``cfg_mem_en`` is only driven
while ``seq_busy`` is low, so the owners of the memories are idle then.

Sequencer, ``fec_sequencer``
----------------------------

The sequencer owns the block phases and the operation memories' read ports.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``cfg_*``
     - in
     - enable, program_ready, committed, params, sbn_load, sbn_start, commit
   * - ``seq_armed``
     - out
     - the ingress may accept the first beat of a block
   * - ``seq_params``
     - out
     - block_params_t of the block in progress; while idle it follows
       ``cfg_params``, and it is frozen from ``ing_block_start`` on
   * - ``seq_phase[2:0]``, ``seq_busy``, ``seq_sbn[7:0]``
     - out
     - for STATUS, and ``seq_sbn`` for the egress sideband
   * - ``seq_sbn_taken``
     - out
     - pulse when a block takes SBN_START
   * - ``ing_block_start``
     - in
     - pulse, first beat of a block accepted (the beat is in the same cycle)
   * - ``ing_source_done``
     - in
     - pulse, last source beat of the block accepted
   * - ``ing_block_abort``
     - in
     - pulse, tlast mismatch: the block ends after its source phase
   * - ``sched_zero_done``
     - in
     - level, every zero row of the block has been written
   * - ``op_valid``, ``op_ready``, ``op``
     - out, in, out
     - solve operations (solve_op_t) in program order; ``op_ready`` from
       the scheduler
   * - ``sched_wr_busy[1:0]``, ``sched_wr_row0[8:0]``, ``sched_wr_row1[8:0]``
     - in
     - destination rows of up to two accepted operations whose writes have
       not all landed; the sequencer holds back an operation whose SRC or DST
       equals a busy row
   * - ``seq_repair_go``
     - out
     - level, the repair phase may issue reads; raised only when the last
       operation has been accepted and ``sched_wr_busy`` is 0
   * - ``tuple_start``
     - out
     - pulse, the tuple generator restarts for ``seq_params`` (sent after
       ``ing_block_start``, so it runs ahead during the solve)
   * - ``sched_repair_done``
     - in
     - pulse, the last read of the block's last repair symbol was issued
   * - ``op_mem_en[1:0]``, ``op_mem_addr[8:0]``, ``op_mem_rdata0[63:0]``,
       ``op_mem_rdata1[63:0]``
     - out, out, in, in
     - read ports of the two operation memories (``rdata`` two cycles after
       ``en``)

``seq_busy`` is high from ``ing_block_start`` until the cycle after
``sched_repair_done`` (or after ``ing_block_abort`` with the source phase
done). A block with REPAIR_COUNT = 0 ends when its solve has landed.

Tuple generator, ``fec_tuple_gen``
----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - description
   * - ``seq_params``, ``tuple_start``
     - in
     - 
   * - ``tbl_mem_en[1:0]``, ``tbl_mem_addr0[8:0]``, ``tbl_mem_addr1[8:0]``,
       ``tbl_mem_rdata0[31:0]``, ``tbl_mem_rdata1[31:0]``
     - out, out, out, in, in
     - read ports of the table memories
   * - ``nb_valid``, ``nb_ready``
     - out, in
     - neighbour list stream
   * - ``nb_row[8:0]``
     - out
     - row of C: LT neighbours are rows 0 to W-1, PI neighbours W to L-1
   * - ``nb_last``
     - out
     - last neighbour of the symbol
   * - ``nb_esi[23:0]``
     - out
     - ESI of the symbol, the same on all its entries

For each of the REPAIR_COUNT ISIs from FIRST_ISI upward (padding ISIs K to
K'-1 skipped) it sends the d LT neighbours in the order of RFC 6330,
section 5.3.5.3, then the d1 PI neighbours, at most 32 entries (d1 = 3 only when d < 4). It stops after
the last symbol until the next ``tuple_start``.

Ingress, ``fec_ingress``
------------------------

``s_axis_*`` ports, ``seq_armed``, ``seq_params``, ``cfg_commit``,
``cfg_resync``, ``link_rst_n`` (``presetn`` synchronized into the ``clk``
domain by the configuration unit, the reset of the "input inside a block"
flag), and a credit input from the scheduler. Outputs:
``ing_block_start``, ``ing_source_done``, ``ing_block_abort``,
``ing_error_early``, ``ing_error_late``, ``ing_busy_discard`` (discard
pending), and the source beat to the scheduler and slices (the beat's symbol,
beat index and four 64-bit shares). The input registers sit at the west pins,
and ``s_axis_tready`` comes from a register.

Bank scheduler, egress and slices
---------------------------------

``fec_bank_sched``, ``fec_egress`` and ``fec_slice`` form the data path, and
their signals among themselves (``sched_*``, ``src_*``, ``out_*``) are given
in the plan, section Slice commands. The slice has these ports besides
``sched_*``, ``src_*`` and ``out_*``: ``clk``, ``rst_n`` (from a register at
the top), ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``.
