// Core side of the configuration unit, in the core_clk domain. It takes a
// request when the synchronized request level is high and the APB domain is
// out of reset, carries it out (a core register access, a commit or one memory
// access), loads the answer and raises the acknowledge. The acknowledge falls
// after the request has fallen, which ends the four-phase handshake.

module fec_config_core
  import fec_pkg::*;
  import fec_config_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // crossing from the APB domain
  input  logic          apb_running,
  input  logic          request_sync,
  input  request_t      held_request,
  output logic          acknowledge,
  output logic          answer_error,
  output logic [63:0]   answer_data,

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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COMMIT,
    STATE_WRITE,
    STATE_READ_ISSUED,
    STATE_READ_WAIT,
    STATE_READ_DATA,
    STATE_ACKNOWLEDGE
  } state_t;

  typedef struct packed {
    logic [7:0]    sbn_start;
    block_params_t params;
  } committed_t;

  state_t       state;
  state_t       state_next;
  logic [2:0]   command;
  logic [2:0]   write_bits;
  logic         take;
  logic         memory_request;
  logic         memory_start;
  logic         memory_refused;
  logic         memory_blocked;
  logic         commit_load;
  logic         answer_load;
  logic         register_write;
  logic         error_write;
  logic         error_early;
  logic         error_late;
  logic [63:0]  answer_next;
  committed_t   committed_set;
  logic         enable_next;
  logic         program_ready_next;
  logic         committed_next;
  logic         sbn_load_fresh;

  assign command = held_request.command;
  assign write_bits = held_request.data.access.fields.wdata[2:0];

  // request taken
  assign take = (state == STATE_IDLE) && request_sync && apb_running;
  assign memory_request = (command == REQUEST_MEM_WRITE) || (command == REQUEST_MEM_READ);
  // A write is also refused while the encoder could arm, so that no block
  // starts on a program that is being changed.
  assign memory_blocked = seq_busy || seq_block_start || (command == REQUEST_MEM_WRITE && cfg_enable && cfg_program_ready);
  assign memory_start = take && memory_request && !memory_blocked;
  assign memory_refused = take && memory_request && memory_blocked;

  // Loads of held data also need the synchronized request. After presetn the
  // request can fall before the core has used the data, and the core must
  // then drop it.
  assign commit_load = (state == STATE_COMMIT) && request_sync;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (take) begin
          if (command == REQUEST_COMMIT) begin
            state_next = STATE_COMMIT;
          end else if (memory_start && command == REQUEST_MEM_WRITE) begin
            state_next = STATE_WRITE;
          end else if (memory_start) begin
            state_next = STATE_READ_ISSUED;
          end else begin
            state_next = STATE_ACKNOWLEDGE;
          end
        end
      end
      STATE_READ_ISSUED: begin
        state_next = STATE_READ_WAIT;
      end
      STATE_READ_WAIT: begin
        state_next = STATE_READ_DATA;
      end
      STATE_ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_ACKNOWLEDGE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= state_next == STATE_ACKNOWLEDGE;
    end
  end

  // core registers
  assign register_write = take && command == REQUEST_CTRL_WRITE;
  assign error_write = take && command == REQUEST_ERROR_WRITE;

  always_comb begin
    enable_next = cfg_enable;
    if (!apb_running) begin
      enable_next = 1'b0;
    end else if (register_write) begin
      enable_next = write_bits[0];
    end

    program_ready_next = cfg_program_ready;
    if (!apb_running || memory_start && command == REQUEST_MEM_WRITE) begin
      program_ready_next = 1'b0;
    end else if (register_write) begin
      program_ready_next = write_bits[2];
    end

    committed_next = cfg_committed;
    if (!apb_running) begin
      committed_next = 1'b0;
    end else if (commit_load) begin
      committed_next = 1'b1;
    end
  end

  // The ingress lowers s_axis_tready on the edge that disarms, so that a block
  // never starts from a state that is already cleared.
  assign cfg_armed_next = enable_next && program_ready_next && committed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_program_ready <= 1'b0;
      cfg_resync <= 1'b0;
      cfg_commit <= 1'b0;
      cfg_committed <= 1'b0;
      cfg_sbn_load <= 1'b0;
      sbn_load_fresh <= 1'b0;
    end else begin
      cfg_resync <= register_write && write_bits[0] && write_bits[1];
      cfg_commit <= take && command == REQUEST_COMMIT;
      cfg_enable <= enable_next;
      cfg_program_ready <= program_ready_next;
      cfg_committed <= committed_next;
      sbn_load_fresh <= commit_load && held_request.data.commit.sbn_load;

      // A new SBN_LOAD wins over the block that takes the old one. A block
      // samples the load in the cycle of its first beat and reports it taken
      // one cycle later, so a load committed in that first-beat cycle is not
      // the one taken.
      if (!apb_running) begin
        cfg_sbn_load <= 1'b0;
      end else if (commit_load && held_request.data.commit.sbn_load) begin
        cfg_sbn_load <= 1'b1;
      end else if (seq_sbn_taken && !sbn_load_fresh) begin
        cfg_sbn_load <= 1'b0;
      end
    end
  end

  // committed set, new in the cycle after cfg_commit
  fec_config_register #(
    .DATA_T (committed_t)
  ) u_committed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (commit_load),
    .d       ({held_request.data.commit.sbn_start, held_request.data.commit.params}),
    .q       (committed_set)
  );

  assign cfg_params = committed_set.params;
  assign cfg_sbn_start = committed_set.sbn_start;

  // ERROR, a new error wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_early <= 1'b0;
      error_late <= 1'b0;
    end else begin
      error_early <= (error_early && !(error_write && write_bits[0])) || ing_error_early;
      error_late <= (error_late && !(error_write && write_bits[1])) || ing_error_late;
    end
  end

  // memory access port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mem_en <= 1'b0;
    end else begin
      cfg_mem_en <= memory_start;
    end
  end

  // The access fields have no reset on purpose. A core reset in the cycle of
  // a write then only drops cfg_mem_en, while the address stays put.
  fec_config_hold #(
    .DATA_T (logic [75:0])
  ) u_access (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (memory_start),
    .d       ({command == REQUEST_MEM_WRITE, held_request.data.access.fields}),
    .q       ({cfg_mem_we, cfg_mem_select, cfg_mem_addr, cfg_mem_wdata})
  );

  // answer
  always_comb begin
    case (command)
      REQUEST_CTRL_READ: begin
        answer_next = {61'd0, cfg_program_ready, 1'b0, cfg_enable};
      end
      REQUEST_STATUS_READ: begin
        answer_next = {48'd0, seq_sbn, 1'b0, seq_phase, seq_busy, cfg_program_ready, cfg_committed, cfg_enable};
      end
      REQUEST_ERROR_READ: begin
        answer_next = {62'd0, error_late, error_early};
      end
      REQUEST_MEM_READ: begin
        answer_next[31:0] = cfg_mem_rdata[31:0];
        answer_next[63:32] = cfg_mem_select[1] ? 32'd0 : cfg_mem_rdata[63:32];
      end
      default: begin
        answer_next = '0;
      end
    endcase
  end

  assign answer_load = request_sync && state != STATE_ACKNOWLEDGE && state_next == STATE_ACKNOWLEDGE;

  fec_config_hold #(
    .DATA_T (logic [64:0])
  ) u_answer (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (answer_load),
    .d       ({memory_refused, answer_next}),
    .q       ({answer_error, answer_data})
  );

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the answer is loaded before the acknowledge rises and kept until it falls
  answer_before_acknowledge: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) answer_load |-> !acknowledge);

endmodule
