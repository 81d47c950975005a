// Sanaga-FEC top level: RaptorQ encoder with four byte-sliced partitions
//
// The top holds the control units and four SRAMs, and each fec_slice holds
// 8 bytes of every 32-byte beat. Source blocks enter at s_axis, pass to the
// egress in order and are written to the symbol memory. The sequencer then
// runs the block's row-operation program, and the bank scheduler reads the
// neighbours that the tuple generator lists for each repair symbol.

module sanaga_fec
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tuser,

  input  logic [11:0]  s_apb_paddr,
  input  logic         s_apb_psel,
  input  logic         s_apb_penable,
  input  logic         s_apb_pwrite,
  input  logic [31:0]  s_apb_pwdata,
  input  logic [3:0]   s_apb_pstrb,
  input  logic [2:0]   s_apb_pprot,
  output logic [31:0]  s_apb_prdata,
  output logic         s_apb_pready,
  output logic         s_apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // core reset
  logic core_rst_n;
  logic core_rst_n_next;
  logic link_rst_n;
  logic slice_rst_n;

  // configuration
  logic          cfg_enable;
  logic          cfg_program_ready;
  logic          cfg_committed;
  logic          cfg_armed_next;
  block_params_t cfg_params;
  logic          cfg_commit;
  logic          cfg_resync;
  logic          cfg_sbn_load;
  logic [7:0]    cfg_sbn_start;
  logic          cfg_mem_en;
  logic          cfg_mem_we;
  logic [1:0]    cfg_mem_select;
  logic [8:0]    cfg_mem_addr;
  logic [63:0]   cfg_mem_wdata;
  logic [63:0]   cfg_mem_rdata;
  logic [1:0]    cfg_mem_select_read;
  logic [1:0]    cfg_mem_select_data;

  // sequencer
  logic          seq_armed;
  block_params_t seq_params;
  logic [2:0]    seq_phase;
  logic          seq_busy;
  logic [7:0]    seq_sbn;
  logic          seq_sbn_taken;
  logic          seq_block_start;
  logic          seq_repair_go;
  logic          tuple_start;
  logic          op_valid;
  logic          op_ready;
  solve_op_t     op;
  logic [1:0]    op_mem_en;
  logic [8:0]    op_mem_addr;

  // tuple generator
  logic [1:0]    tbl_mem_en;
  logic [8:0]    tbl_mem_addr0;
  logic [8:0]    tbl_mem_addr1;
  logic          nb_valid;
  logic          nb_ready;
  logic [8:0]    nb_row;
  logic          nb_last;
  logic [23:0]   nb_esi;

  // ingress
  logic          ing_block_start;
  logic          ing_source_done;
  logic          ing_block_abort;
  logic          ing_error_early;
  logic          ing_error_late;
  logic          ing_busy_discard;
  logic          ing_beat_valid;
  logic [4:0]    ing_beat_index;
  logic [9:0]    ing_beat_symbol;
  logic          ing_beat_last;
  logic [255:0]  src_data;

  // scheduler
  logic          sched_zero_done;
  logic [1:0]    sched_wr_busy;
  logic [8:0]    sched_wr_row0;
  logic [8:0]    sched_wr_row1;
  logic          sched_repair_done;
  logic          sched_src_room;
  logic [3:0]    sched_bank_en;
  logic          sched_we;
  logic [35:0]   sched_addr;
  logic [7:0]    sched_lane;
  logic [3:0]    sched_wr_src;
  logic          sched_wr_acc;
  logic          sched_rd_hold;
  logic          sched_clear;
  logic          sched_src_beat;
  logic [2:0]    sched_push;
  logic          sched_scale;
  logic [1:0]    sched_scale_beat;
  logic          sched_scale_step;
  logic [7:0]    sched_coef;
  logic          sched_push_valid;
  logic [2:0]    sched_push_beats;
  logic          sched_push_first;
  logic [23:0]   sched_push_esi;
  logic [7:0]    sched_push_sbn;
  logic [5:0]    sched_push_symbol_beats;

  // egress
  logic          eg_credit;
  logic [3:0]    out_pop;
  logic [255:0]  out_data;

  // memories
  logic          op_mem0_en;
  logic          op_mem1_en;
  logic          table_mem0_en;
  logic          table_mem1_en;
  logic          cfg_mem_write;
  logic [8:0]    op_mem_port_addr;
  logic [8:0]    table_mem0_port_addr;
  logic [8:0]    table_mem1_port_addr;
  logic [63:0]   op_mem_rdata0;
  logic [63:0]   op_mem_rdata1;
  logic [31:0]   tbl_mem_rdata0;
  logic [31:0]   tbl_mem_rdata1;

  // configuration and clock crossing
  fec_apb_regs u_apb_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .core_rst_n_next   (core_rst_n_next),
    .link_rst_n        (link_rst_n),
    .s_apb_paddr       (s_apb_paddr),
    .s_apb_psel        (s_apb_psel),
    .s_apb_penable     (s_apb_penable),
    .s_apb_pwrite      (s_apb_pwrite),
    .s_apb_pwdata      (s_apb_pwdata),
    .s_apb_pstrb       (s_apb_pstrb),
    .s_apb_pprot       (s_apb_pprot),
    .s_apb_prdata      (s_apb_prdata),
    .s_apb_pready      (s_apb_pready),
    .s_apb_pslverr     (s_apb_pslverr),
    .cfg_enable        (cfg_enable),
    .cfg_program_ready (cfg_program_ready),
    .cfg_committed     (cfg_committed),
    .cfg_armed_next    (cfg_armed_next),
    .cfg_params        (cfg_params),
    .cfg_commit        (cfg_commit),
    .cfg_resync        (cfg_resync),
    .cfg_sbn_load      (cfg_sbn_load),
    .cfg_sbn_start     (cfg_sbn_start),
    .cfg_mem_en        (cfg_mem_en),
    .cfg_mem_we        (cfg_mem_we),
    .cfg_mem_select    (cfg_mem_select),
    .cfg_mem_addr      (cfg_mem_addr),
    .cfg_mem_wdata     (cfg_mem_wdata),
    .cfg_mem_rdata     (cfg_mem_rdata),
    .seq_busy          (seq_busy),
    .seq_phase         (seq_phase),
    .seq_sbn           (seq_sbn),
    .seq_sbn_taken     (seq_sbn_taken),
    .seq_block_start   (seq_block_start),
    .ing_error_early   (ing_error_early),
    .ing_error_late    (ing_error_late)
  );

  // slice reset
  // The slices take the core reset from a register of their own, loaded from
  // the core's synchronizer beside the core's, so they enter and leave reset
  // on the core's edges and their rst_n is timed as a synchronous signal
  // (recovery and removal). In test mode it passes the reset pin, because the
  // register sits on a scan chain and every shifted 0 would clear the slices.
  logic slice_reset_entry;

  always_ff @(posedge clk) begin
    slice_reset_entry <= core_rst_n_next;
  end

  assign slice_rst_n = test_mode ? rst_n : slice_reset_entry;

  // block phases and program fetch
  fec_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_program_ready (cfg_program_ready),
    .cfg_committed     (cfg_committed),
    .cfg_params        (cfg_params),
    .cfg_commit        (cfg_commit),
    .cfg_sbn_load      (cfg_sbn_load),
    .cfg_sbn_start     (cfg_sbn_start),
    .seq_armed         (seq_armed),
    .seq_params        (seq_params),
    .seq_phase         (seq_phase),
    .seq_busy          (seq_busy),
    .seq_sbn           (seq_sbn),
    .seq_sbn_taken     (seq_sbn_taken),
    .seq_block_start   (seq_block_start),
    .ing_block_start   (ing_block_start),
    .ing_source_done   (ing_source_done),
    .ing_block_abort   (ing_block_abort),
    .ing_busy_discard  (ing_busy_discard),
    .sched_zero_done   (sched_zero_done),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op                (op),
    .sched_wr_busy     (sched_wr_busy),
    .sched_wr_row0     (sched_wr_row0),
    .sched_wr_row1     (sched_wr_row1),
    .seq_repair_go     (seq_repair_go),
    .tuple_start       (tuple_start),
    .sched_repair_done (sched_repair_done),
    .op_mem_en         (op_mem_en),
    .op_mem_addr       (op_mem_addr),
    .op_mem_rdata0     (op_mem_rdata0),
    .op_mem_rdata1     (op_mem_rdata1)
  );

  // repair neighbour lists
  fec_tuple_gen u_tuple_gen (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .seq_params     (seq_params),
    .tuple_start    (tuple_start),
    .tbl_mem_en     (tbl_mem_en),
    .tbl_mem_addr0  (tbl_mem_addr0),
    .tbl_mem_addr1  (tbl_mem_addr1),
    .tbl_mem_rdata0 (tbl_mem_rdata0),
    .tbl_mem_rdata1 (tbl_mem_rdata1),
    .nb_valid       (nb_valid),
    .nb_ready       (nb_ready),
    .nb_row         (nb_row),
    .nb_last        (nb_last),
    .nb_esi         (nb_esi)
  );

  // memory ports
  // Configuration accesses come only while no block is in progress, when
  // the sequencer and the tuple generator leave their memories idle.
  assign cfg_mem_write = cfg_mem_en & cfg_mem_we;
  assign op_mem0_en = op_mem_en[0] | (cfg_mem_en & (cfg_mem_select == 2'd0));
  assign op_mem1_en = op_mem_en[1] | (cfg_mem_en & (cfg_mem_select == 2'd1));
  assign table_mem0_en = tbl_mem_en[0] | (cfg_mem_en & (cfg_mem_select == 2'd2));
  assign table_mem1_en = tbl_mem_en[1] | (cfg_mem_en & (cfg_mem_select == 2'd3));
  assign op_mem_port_addr = cfg_mem_en ? cfg_mem_addr : op_mem_addr;
  assign table_mem0_port_addr = cfg_mem_en ? cfg_mem_addr : tbl_mem_addr0;
  assign table_mem1_port_addr = cfg_mem_en ? cfg_mem_addr : tbl_mem_addr1;

  fec_sram_512x64 u_op_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (op_mem0_en),
    .we      (cfg_mem_write),
    .addr    (op_mem_port_addr),
    .wdata   (cfg_mem_wdata),
    .rdata   (op_mem_rdata0)
  );

  fec_sram_512x64 u_op_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (op_mem1_en),
    .we      (cfg_mem_write),
    .addr    (op_mem_port_addr),
    .wdata   (cfg_mem_wdata),
    .rdata   (op_mem_rdata1)
  );

  fec_sram_512x32 u_table_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (table_mem0_en),
    .we      (cfg_mem_write),
    .addr    (table_mem0_port_addr),
    .wdata   (cfg_mem_wdata[31:0]),
    .rdata   (tbl_mem_rdata0)
  );

  fec_sram_512x32 u_table_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (table_mem1_en),
    .we      (cfg_mem_write),
    .addr    (table_mem1_port_addr),
    .wdata   (cfg_mem_wdata[31:0]),
    .rdata   (tbl_mem_rdata1)
  );

  // read-back select, two cycles behind the access
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_mem_select_read <= 2'd0;
      cfg_mem_select_data <= 2'd0;
    end else begin
      cfg_mem_select_read <= cfg_mem_select;
      cfg_mem_select_data <= cfg_mem_select_read;
    end
  end

  always_comb begin
    case (cfg_mem_select_data)
      2'd0: cfg_mem_rdata = op_mem_rdata0;
      2'd1: cfg_mem_rdata = op_mem_rdata1;
      2'd2: cfg_mem_rdata = {32'd0, tbl_mem_rdata0};
      default: cfg_mem_rdata = {32'd0, tbl_mem_rdata1};
    endcase
  end

  // source input
  fec_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_next       (core_rst_n_next),
    .link_rst_n       (link_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .seq_armed        (seq_armed),
    .seq_params       (seq_params),
    .cfg_armed_next   (cfg_armed_next),
    .cfg_commit       (cfg_commit),
    .cfg_resync       (cfg_resync),
    .sched_src_room   (sched_src_room),
    .ing_block_start  (ing_block_start),
    .ing_source_done  (ing_source_done),
    .ing_block_abort  (ing_block_abort),
    .ing_error_early  (ing_error_early),
    .ing_error_late   (ing_error_late),
    .ing_busy_discard (ing_busy_discard),
    .ing_beat_valid   (ing_beat_valid),
    .ing_beat_index   (ing_beat_index),
    .ing_beat_symbol  (ing_beat_symbol),
    .ing_beat_last    (ing_beat_last),
    .src_data         (src_data)
  );

  // bank commands for all sixteen banks
  fec_bank_sched u_bank_sched (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .seq_params              (seq_params),
    .seq_sbn                 (seq_sbn),
    .seq_repair_go           (seq_repair_go),
    .op_valid                (op_valid),
    .op_ready                (op_ready),
    .op                      (op),
    .tuple_start             (tuple_start),
    .sched_zero_done         (sched_zero_done),
    .sched_wr_busy           (sched_wr_busy),
    .sched_wr_row0           (sched_wr_row0),
    .sched_wr_row1           (sched_wr_row1),
    .sched_repair_done       (sched_repair_done),
    .nb_valid                (nb_valid),
    .nb_ready                (nb_ready),
    .nb_row                  (nb_row),
    .nb_last                 (nb_last),
    .nb_esi                  (nb_esi),
    .ing_block_start         (ing_block_start),
    .ing_source_done         (ing_source_done),
    .ing_block_abort         (ing_block_abort),
    .ing_beat_valid          (ing_beat_valid),
    .ing_beat_index          (ing_beat_index),
    .ing_beat_symbol         (ing_beat_symbol),
    .ing_beat_last           (ing_beat_last),
    .sched_src_room          (sched_src_room),
    .sched_bank_en           (sched_bank_en),
    .sched_we                (sched_we),
    .sched_addr              (sched_addr),
    .sched_lane              (sched_lane),
    .sched_wr_src            (sched_wr_src),
    .sched_wr_acc            (sched_wr_acc),
    .sched_rd_hold           (sched_rd_hold),
    .sched_clear             (sched_clear),
    .sched_src_beat          (sched_src_beat),
    .sched_push              (sched_push),
    .sched_scale             (sched_scale),
    .sched_scale_beat        (sched_scale_beat),
    .sched_scale_step        (sched_scale_step),
    .sched_coef              (sched_coef),
    .sched_push_valid        (sched_push_valid),
    .sched_push_beats        (sched_push_beats),
    .sched_push_first        (sched_push_first),
    .sched_push_esi          (sched_push_esi),
    .sched_push_sbn          (sched_push_sbn),
    .sched_push_symbol_beats (sched_push_symbol_beats),
    .eg_credit               (eg_credit)
  );

  // slices, one for each 8 bytes of a beat
  fec_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .sched_bank_en    (sched_bank_en),
    .sched_we         (sched_we),
    .sched_addr       (sched_addr),
    .sched_lane       (sched_lane),
    .sched_wr_src     (sched_wr_src),
    .sched_wr_acc     (sched_wr_acc),
    .sched_rd_hold    (sched_rd_hold),
    .sched_clear      (sched_clear),
    .sched_src_beat   (sched_src_beat),
    .sched_push       (sched_push),
    .sched_scale      (sched_scale),
    .sched_scale_beat (sched_scale_beat),
    .sched_scale_step (sched_scale_step),
    .sched_coef       (sched_coef),
    .src_data         (src_data[63:0]),
    .out_pop          (out_pop[0]),
    .out_data         (out_data[63:0])
  );

  fec_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .sched_bank_en    (sched_bank_en),
    .sched_we         (sched_we),
    .sched_addr       (sched_addr),
    .sched_lane       (sched_lane),
    .sched_wr_src     (sched_wr_src),
    .sched_wr_acc     (sched_wr_acc),
    .sched_rd_hold    (sched_rd_hold),
    .sched_clear      (sched_clear),
    .sched_src_beat   (sched_src_beat),
    .sched_push       (sched_push),
    .sched_scale      (sched_scale),
    .sched_scale_beat (sched_scale_beat),
    .sched_scale_step (sched_scale_step),
    .sched_coef       (sched_coef),
    .src_data         (src_data[127:64]),
    .out_pop          (out_pop[1]),
    .out_data         (out_data[127:64])
  );

  fec_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .sched_bank_en    (sched_bank_en),
    .sched_we         (sched_we),
    .sched_addr       (sched_addr),
    .sched_lane       (sched_lane),
    .sched_wr_src     (sched_wr_src),
    .sched_wr_acc     (sched_wr_acc),
    .sched_rd_hold    (sched_rd_hold),
    .sched_clear      (sched_clear),
    .sched_src_beat   (sched_src_beat),
    .sched_push       (sched_push),
    .sched_scale      (sched_scale),
    .sched_scale_beat (sched_scale_beat),
    .sched_scale_step (sched_scale_step),
    .sched_coef       (sched_coef),
    .src_data         (src_data[191:128]),
    .out_pop          (out_pop[2]),
    .out_data         (out_data[191:128])
  );

  fec_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .sched_bank_en    (sched_bank_en),
    .sched_we         (sched_we),
    .sched_addr       (sched_addr),
    .sched_lane       (sched_lane),
    .sched_wr_src     (sched_wr_src),
    .sched_wr_acc     (sched_wr_acc),
    .sched_rd_hold    (sched_rd_hold),
    .sched_clear      (sched_clear),
    .sched_src_beat   (sched_src_beat),
    .sched_push       (sched_push),
    .sched_scale      (sched_scale),
    .sched_scale_beat (sched_scale_beat),
    .sched_scale_step (sched_scale_step),
    .sched_coef       (sched_coef),
    .src_data         (src_data[255:192]),
    .out_pop          (out_pop[3]),
    .out_data         (out_data[255:192])
  );

  // egress strip
  fec_egress u_egress (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .rst_n_next              (core_rst_n_next),
    .scan_en                 (scan_en),
    .sched_push_valid        (sched_push_valid),
    .sched_push_beats        (sched_push_beats),
    .sched_push_first        (sched_push_first),
    .sched_push_esi          (sched_push_esi),
    .sched_push_sbn          (sched_push_sbn),
    .sched_push_symbol_beats (sched_push_symbol_beats),
    .eg_credit               (eg_credit),
    .out_pop                 (out_pop),
    .out_data                (out_data),
    .m_axis_tdata            (m_axis_tdata),
    .m_axis_tvalid           (m_axis_tvalid),
    .m_axis_tready           (m_axis_tready),
    .m_axis_tlast            (m_axis_tlast),
    .m_axis_tuser            (m_axis_tuser)
  );

  // The top's own chains (16 to 22) are stitched after placement.
  assign scan_out[22:16] = 7'd0;

  // stream transfers only into a core out of reset
  // Checks begin once the reset has acted at an edge. Before the first reset
  // after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !slice_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  source_transfer_out_of_reset: assert property (@(posedge clk) disable iff (!reset_seen || test_mode)
    s_axis_tvalid && s_axis_tready |-> core_rst_n && slice_rst_n);
  output_transfer_out_of_reset: assert property (@(posedge clk) disable iff (!reset_seen || test_mode)
    m_axis_tvalid && m_axis_tready |-> core_rst_n && slice_rst_n);

endmodule
