// Configuration unit: APB4 slave, staging set and memory access registers in
// the apb_clk domain, core registers and the committed set in the core_clk
// domain. Requests cross as held data with a four-phase request and
// acknowledge. The unit also makes the reset synchronizers of both domains.

module fec_apb_regs
  import fec_pkg::*;
  import fec_config_pkg::*;
(
  // clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          test_mode,
  input  logic          scan_en,
  output logic          core_rst_n,
  output logic          core_rst_n_next,
  output logic          link_rst_n,

  // APB4
  input  logic [11:0]   s_apb_paddr,
  input  logic          s_apb_psel,
  input  logic          s_apb_penable,
  input  logic          s_apb_pwrite,
  input  logic [31:0]   s_apb_pwdata,
  input  logic [3:0]    s_apb_pstrb,
  input  logic [2:0]    s_apb_pprot,
  output logic [31:0]   s_apb_prdata,
  output logic          s_apb_pready,
  output logic          s_apb_pslverr,

  // configuration
  output logic          cfg_enable,
  output logic          cfg_program_ready,
  output logic          cfg_committed,
  output logic          cfg_armed_next,
  output block_params_t cfg_params,
  output logic          cfg_commit,
  output logic          cfg_resync,
  output logic          cfg_sbn_load,
  output logic [7:0]    cfg_sbn_start,

  // memory access port
  output logic          cfg_mem_en,
  output logic          cfg_mem_we,
  output logic [1:0]    cfg_mem_select,
  output logic [8:0]    cfg_mem_addr,
  output logic [63:0]   cfg_mem_wdata,
  input  logic [63:0]   cfg_mem_rdata,

  // status
  input  logic          seq_busy,
  input  logic [2:0]    seq_phase,
  input  logic [7:0]    seq_sbn,
  input  logic          seq_sbn_taken,
  input  logic          seq_block_start,
  input  logic          ing_error_early,
  input  logic          ing_error_late
);

  logic     apb_rst_n;
  logic     core_reset_chain_n;
  logic     apb_reset_chain_n;
  logic     core_running;
  logic     apb_running;
  logic     request_rst_n;
  logic     request;
  logic     request_sync;
  request_t held_request;
  logic     acknowledge;
  logic     acknowledge_sync;
  logic     answer_error;
  logic [63:0] answer_data;

  // reset of each domain
  fec_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_rst_n),
    .rst_n_next ()
  );

  // The core enters reset on a clk edge, so that the stream ports can close
  // on that same edge.
  fec_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_next (core_rst_n_next)
  );

  // each reset as seen in the other domain
  fec_reset_sync u_core_reset_to_apb (
    .clk        (pclk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_reset_chain_n),
    .rst_n_next ()
  );

  fec_reset_sync u_apb_reset_to_core (
    .clk        (clk),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_out  (apb_reset_chain_n),
    .rst_n_next ()
  );

  // The ingress keeps its inside-a-block flag under presetn alone.
  assign link_rst_n = apb_reset_chain_n;

  // The chains above assert asynchronously. Their outputs are sampled once
  // more before any decision uses them, so that all registers of a domain
  // see one value in a cycle.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_reset_chain_n;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_running <= 1'b0;
    end else begin
      apb_running <= apb_reset_chain_n;
    end
  end

  assign request_rst_n = apb_rst_n & core_reset_chain_n;

  // handshake
  fec_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  fec_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  fec_apb_slave u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .request_rst_n      (request_rst_n),
    .scan_en            (scan_en),
    .core_in_reset      (!core_running),
    .core_reset_chain_n (core_reset_chain_n),
    .s_apb_paddr        (s_apb_paddr),
    .s_apb_psel         (s_apb_psel),
    .s_apb_penable      (s_apb_penable),
    .s_apb_pwrite       (s_apb_pwrite),
    .s_apb_pwdata       (s_apb_pwdata),
    .s_apb_pstrb        (s_apb_pstrb),
    .s_apb_prdata       (s_apb_prdata),
    .s_apb_pready       (s_apb_pready),
    .s_apb_pslverr      (s_apb_pslverr),
    .request            (request),
    .held_request       (held_request),
    .acknowledge_sync   (acknowledge_sync),
    .answer_error       (answer_error),
    .answer_data        (answer_data)
  );

  fec_config_core u_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .apb_running       (apb_running),
    .request_sync      (request_sync),
    .held_request      (held_request),
    .acknowledge       (acknowledge),
    .answer_error      (answer_error),
    .answer_data       (answer_data),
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

endmodule
