// Block sequencer
//
// A block starts with its first accepted source beat, runs the operation
// program once the zero rows are written, and enters the repair phase only
// when the last operation has been accepted and no write is pending. The
// block's parameter set and SBN are frozen from its start, and the encoder is
// armed again once the block is finished.

module fec_sequencer
  import fec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cfg_enable,
  input  logic          cfg_program_ready,
  input  logic          cfg_committed,
  input  block_params_t cfg_params,
  input  logic          cfg_commit,
  input  logic          cfg_sbn_load,
  input  logic [7:0]    cfg_sbn_start,

  output logic          seq_armed,
  output block_params_t seq_params,
  output logic [2:0]    seq_phase,
  output logic          seq_busy,
  output logic [7:0]    seq_sbn,
  output logic          seq_sbn_taken,
  output logic          seq_block_start,

  input  logic          ing_block_start,
  input  logic          ing_source_done,
  input  logic          ing_block_abort,
  input  logic          ing_busy_discard,

  input  logic          sched_zero_done,
  output logic          op_valid,
  input  logic          op_ready,
  output solve_op_t     op,
  input  logic [1:0]    sched_wr_busy,
  input  logic [8:0]    sched_wr_row0,
  input  logic [8:0]    sched_wr_row1,
  output logic          seq_repair_go,
  output logic          tuple_start,
  input  logic          sched_repair_done,

  output logic [1:0]    op_mem_en,
  output logic [8:0]    op_mem_addr,
  input  logic [63:0]   op_mem_rdata0,
  input  logic [63:0]   op_mem_rdata1
);

  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_SOURCE,
    BLOCK_SOLVE,
    BLOCK_REPAIR
  } block_state_t;

  block_state_t state;
  block_state_t state_next;
  logic         block_start;
  logic         block_abort;
  logic         solve_done;
  logic         ops_done;
  logic         armed;
  logic         commit_last;
  logic         params_clk;
  logic [7:0]   sbn_next;
  logic         sbn_load_used;

  assign block_start = state == BLOCK_IDLE && ing_block_start;
  assign block_abort = (state == BLOCK_SOURCE || block_start) && ing_block_abort;
  assign solve_done = ops_done && sched_zero_done && sched_wr_busy == 2'b00;

  // block phases
  always_comb begin
    state_next = state;
    case (state)
      BLOCK_IDLE: begin
        // An early tlast on the first beat ends the block at once.
        if (ing_block_start) begin
          state_next = ing_block_abort ? BLOCK_IDLE : BLOCK_SOURCE;
        end
      end
      BLOCK_SOURCE: begin
        if (ing_block_abort) begin
          state_next = BLOCK_IDLE;
        end else if (ing_source_done) begin
          state_next = BLOCK_SOLVE;
        end
      end
      BLOCK_SOLVE: begin
        if (solve_done) begin
          state_next = seq_params.repair_count == 24'd0 ? BLOCK_IDLE : BLOCK_REPAIR;
        end
      end
      default: begin
        if (sched_repair_done) begin
          state_next = BLOCK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BLOCK_IDLE;
      seq_phase <= PHASE_IDLE;
      tuple_start <= 1'b0;
    end else begin
      state <= state_next;
      tuple_start <= state == BLOCK_SOURCE && state_next == BLOCK_SOLVE;
      case (state_next)
        BLOCK_SOURCE: seq_phase <= PHASE_SOURCE;
        BLOCK_SOLVE:  seq_phase <= PHASE_SOLVE;
        BLOCK_REPAIR: seq_phase <= PHASE_REPAIR;
        default:      seq_phase <= ing_busy_discard ? PHASE_DISCARD : PHASE_IDLE;
      endcase
    end
  end

  assign seq_busy = state != BLOCK_IDLE;
  assign seq_repair_go = state == BLOCK_REPAIR;
  assign seq_block_start = ing_block_start;

  // arming
  // A commit drops seq_armed in its own cycle, and the registered term keeps
  // it low for the two cycles after, while cfg_params and seq_params settle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_last <= 1'b0;
      armed <= 1'b0;
    end else begin
      commit_last <= cfg_commit;
      armed <= cfg_enable && cfg_committed && cfg_program_ready && state_next == BLOCK_IDLE &&
               !cfg_commit && !commit_last && !ing_busy_discard;
    end
  end

  assign seq_armed = armed && !cfg_commit && !ing_busy_discard;

  // block parameters, following the committed set while idle
  fec_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (state_next == BLOCK_IDLE),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    seq_params <= cfg_params;
  end

  // SBN
  // A block takes the SBN and the load flag of the cycle of its first beat,
  // like its parameters, and reports that load as taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_sbn <= '0;
      sbn_next <= '0;
      sbn_load_used <= 1'b0;
    end else if (block_start) begin
      sbn_next <= seq_sbn + 8'd1;
    end else if (state_next == BLOCK_IDLE) begin
      seq_sbn <= cfg_sbn_load ? cfg_sbn_start : sbn_next;
      sbn_load_used <= cfg_sbn_load;
    end
  end

  assign seq_sbn_taken = block_start && sbn_load_used;

  // operation program
  fec_sequencer_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (block_start && !ing_block_abort),
    .stop          (block_abort),
    .prog_base     (seq_params.prog_base),
    .prog_len      (seq_params.prog_len),
    .issue_enable  (state == BLOCK_SOLVE && sched_zero_done),
    .ops_done      (ops_done),
    .op_mem_en     (op_mem_en),
    .op_mem_addr   (op_mem_addr),
    .op_mem_rdata0 (op_mem_rdata0),
    .op_mem_rdata1 (op_mem_rdata1),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op            (op),
    .sched_wr_busy (sched_wr_busy),
    .sched_wr_row0 (sched_wr_row0),
    .sched_wr_row1 (sched_wr_row1)
  );

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !seq_repair_go && !(ops_done && sched_zero_done && sched_wr_busy == 2'b00) |=> !seq_repair_go);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !seq_repair_go |=> !seq_repair_go || sched_wr_busy == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) op_mem_en != 2'b00 |-> seq_busy);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ing_block_start |-> state == BLOCK_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ing_block_abort |-> state == BLOCK_SOURCE || block_start);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cfg_commit || ing_busy_discard |-> !seq_armed);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cfg_commit || commit_last |=> !seq_armed);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   block_start |-> seq_sbn == $past(cfg_sbn_load ? cfg_sbn_start : sbn_next));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) block_start |-> seq_sbn_taken == $past(cfg_sbn_load));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   block_start |-> $past(cfg_enable && cfg_committed && cfg_program_ready));
  // verilator lint_on SYNCASYNCNET

endmodule
