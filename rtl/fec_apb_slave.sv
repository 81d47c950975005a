// APB4 slave of the configuration unit, in the apb_clk domain. Local registers
// (ID, LINK_STATUS, the staging set and the memory access registers) answer
// with no wait state. An access to a core register raises the request level
// with its held data and waits for the synchronized acknowledge, or ends with
// PSLVERR when the core is in reset. The next request is issued only after
// the acknowledge of the last one has fallen again (four-phase handshake).

module fec_apb_slave
  import fec_pkg::*;
  import fec_config_pkg::*;
(
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          request_rst_n,
  input  logic          scan_en,

  // core reset as seen in this domain
  input  logic          core_in_reset,
  input  logic          core_reset_chain_n,

  // APB4
  input  logic [11:0]   s_apb_paddr,
  input  logic          s_apb_psel,
  input  logic          s_apb_penable,
  input  logic          s_apb_pwrite,
  input  logic [31:0]   s_apb_pwdata,
  input  logic [3:0]    s_apb_pstrb,
  output logic [31:0]   s_apb_prdata,
  output logic          s_apb_pready,
  output logic          s_apb_pslverr,

  // crossing into the core
  output logic          request,
  output request_t      held_request,
  input  logic          acknowledge_sync,
  input  logic          answer_error,
  input  logic [63:0]   answer_data
);

  // register map, word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_ERROR        = 10'h003;
  localparam logic [9:0] ADDR_COMMIT       = 10'h004;
  localparam logic [9:0] ADDR_LINK_STATUS  = 10'h005;
  localparam logic [9:0] ADDR_BLOCK_SIZE   = 10'h008;
  localparam logic [9:0] ADDR_PRECODE0     = 10'h009;
  localparam logic [9:0] ADDR_PRECODE1     = 10'h00A;
  localparam logic [9:0] ADDR_PRECODE2     = 10'h00B;
  localparam logic [9:0] ADDR_SYMBOL       = 10'h00C;
  localparam logic [9:0] ADDR_REPAIR_COUNT = 10'h00D;
  localparam logic [9:0] ADDR_FIRST_ISI    = 10'h00E;
  localparam logic [9:0] ADDR_PROGRAM      = 10'h00F;
  localparam logic [9:0] ADDR_SBN_START    = 10'h010;
  localparam logic [9:0] ADDR_MEM_ADDR     = 10'h014;
  localparam logic [9:0] ADDR_MEM_WDATA_LO = 10'h015;
  localparam logic [9:0] ADDR_MEM_WDATA_HI = 10'h016;
  localparam logic [9:0] ADDR_MEM_RDATA_LO = 10'h017;
  localparam logic [9:0] ADDR_MEM_RDATA_HI = 10'h018;

  // ID fields: product code and base-layer release here, metal revision from its wrapper
  localparam logic [15:0] ID_PRODUCT = 16'h5346;
  localparam logic [7:0]  ID_BASE_RELEASE = 8'h14;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t        state;
  state_t        state_next;
  logic [9:0]    address;
  logic          mapped;
  logic          read_only;
  logic          core_register;
  logic [31:0]   local_value;
  logic [7:0]    metal_revision;
  logic          commit_write;
  logic          bad_access;
  logic          core_access;
  logic          no_operation;
  logic [2:0]    command;
  logic          complete;
  logic          complete_error;
  logic [31:0]   complete_data;
  logic          issue;
  logic          local_write;
  logic          answer_taken;
  logic          memory_write_done;
  logic          memory_read_done;
  block_params_t staging;
  logic          staging_valid;
  logic [7:0]    sbn_start;
  logic [1:0]    mem_select;
  logic [8:0]    mem_word;
  logic [31:0]   mem_wdata_lo;
  logic [31:0]   mem_wdata_hi;
  logic [31:0]   mem_rdata_hi;
  logic          mem_addr_load;
  logic [10:0]   mem_addr_next;
  request_t      request_next;

  fec_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  // address decode
  assign address = s_apb_paddr[11:2];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    core_register = 1'b0;
    local_value = '0;
    case (address)
      ADDR_ID: begin
        read_only = 1'b1;
        local_value = {ID_PRODUCT, ID_BASE_RELEASE, metal_revision};
      end
      ADDR_CTRL: begin
        core_register = 1'b1;
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        core_register = 1'b1;
      end
      ADDR_ERROR: begin
        core_register = 1'b1;
      end
      ADDR_COMMIT: begin
        core_register = 1'b1;
      end
      ADDR_LINK_STATUS: begin
        read_only = 1'b1;
        local_value = {31'd0, !core_reset_chain_n};
      end
      ADDR_BLOCK_SIZE: begin
        local_value = {6'd0, staging.k_prime, 6'd0, staging.k};
      end
      ADDR_PRECODE0: begin
        local_value = {6'd0, staging.h, 6'd0, staging.s};
      end
      ADDR_PRECODE1: begin
        local_value = {6'd0, staging.p, 6'd0, staging.w};
      end
      ADDR_PRECODE2: begin
        local_value = {6'd0, staging.j, 6'd0, staging.p1};
      end
      ADDR_SYMBOL: begin
        local_value = {26'd0, staging.beats};
      end
      ADDR_REPAIR_COUNT: begin
        local_value = {8'd0, staging.repair_count};
      end
      ADDR_FIRST_ISI: begin
        local_value = {8'd0, staging.first_isi};
      end
      ADDR_PROGRAM: begin
        local_value = {4'd0, staging.prog_len, 5'd0, staging.prog_base};
      end
      ADDR_SBN_START: begin
        local_value = {24'd0, sbn_start};
      end
      ADDR_MEM_ADDR: begin
        local_value = {18'd0, mem_select, 3'd0, mem_word};
      end
      ADDR_MEM_WDATA_LO: begin
        local_value = mem_wdata_lo;
      end
      ADDR_MEM_WDATA_HI: begin
        local_value = mem_wdata_hi;
      end
      ADDR_MEM_RDATA_LO: begin
        read_only = 1'b1;
        core_register = 1'b1;
      end
      ADDR_MEM_RDATA_HI: begin
        read_only = 1'b1;
        local_value = mem_rdata_hi;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // errors found without the core
  assign commit_write = s_apb_pwrite && (address == ADDR_COMMIT) && s_apb_pwdata[0];

  assign bad_access = !mapped
                   || (s_apb_pwrite && read_only)
                   || (s_apb_pwrite && (s_apb_pstrb != 4'hF))
                   || (commit_write && !staging_valid);

  // MEM_WDATA_LO is local on a read and a core register on a write
  assign core_access = core_register || (s_apb_pwrite && (address == ADDR_MEM_WDATA_LO));

  // A COMMIT access other than a commit crosses nothing, but it still fails
  // while the core is in reset, as every core register does.
  assign no_operation = (address == ADDR_COMMIT) && !commit_write;

  always_comb begin
    case (address)
      ADDR_CTRL:         command = s_apb_pwrite ? REQUEST_CTRL_WRITE : REQUEST_CTRL_READ;
      ADDR_STATUS:       command = REQUEST_STATUS_READ;
      ADDR_ERROR:        command = s_apb_pwrite ? REQUEST_ERROR_WRITE : REQUEST_ERROR_READ;
      ADDR_MEM_WDATA_LO: command = REQUEST_MEM_WRITE;
      ADDR_MEM_RDATA_LO: command = REQUEST_MEM_READ;
      default:           command = REQUEST_COMMIT;
    endcase
  end

  // transfer sequence
  always_comb begin
    state_next = state;
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = '0;
    issue = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (s_apb_psel) begin
          if (bad_access) begin
            complete = 1'b1;
            complete_error = 1'b1;
          end else if (core_access) begin
            state_next = STATE_ISSUE;
          end else begin
            complete = 1'b1;
            complete_data = s_apb_pwrite ? 32'd0 : local_value;
          end
        end
      end
      STATE_ISSUE: begin
        if (core_in_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end else if (no_operation) begin
          complete = 1'b1;
        end else if (!request && !acknowledge_sync) begin
          issue = 1'b1;
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (core_in_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end else if (acknowledge_sync) begin
          complete = 1'b1;
          complete_error = answer_error;
          if (!s_apb_pwrite && !answer_error) begin
            complete_data = answer_data[31:0];
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
    if (complete) begin
      state_next = STATE_DONE;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      s_apb_pready <= 1'b0;
      s_apb_pslverr <= 1'b0;
      s_apb_prdata <= '0;
    end else begin
      state <= state_next;
      s_apb_pready <= complete;
      s_apb_pslverr <= complete_error;
      if (complete) begin
        s_apb_prdata <= complete_data;
      end
    end
  end

  // Either reset drops the request at once. A reset never raises it, so no
  // reset of one domain alone can start an access in the core.
  always_ff @(posedge pclk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (state == STATE_WAIT && (core_in_reset || acknowledge_sync)) begin
      request <= 1'b0;
    end
  end

  // held data of the request, loaded only as the request rises
  always_comb begin
    request_next.command = command;
    request_next.data.commit.params = staging;
    request_next.data.commit.sbn_start = sbn_start;
    request_next.data.commit.sbn_load = s_apb_pwdata[1];
    if (command != REQUEST_COMMIT) begin
      request_next.data.access.fields.select = mem_select;
      request_next.data.access.fields.word = mem_word;
      request_next.data.access.fields.wdata = {mem_wdata_hi, s_apb_pwdata};
    end
  end

  fec_config_hold #(
    .DATA_T (request_t)
  ) u_held_request (
    .clk     (pclk),
    .scan_en (scan_en),
    .load    (issue),
    .d       (request_next),
    .q       (held_request)
  );

  // staging set
  assign local_write = (state == STATE_IDLE) && s_apb_psel && s_apb_pwrite && !bad_access && !core_access;

  fec_config_register #(
    .DATA_T (logic [19:0])
  ) u_block_size (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_BLOCK_SIZE),
    .d       ({s_apb_pwdata[25:16], s_apb_pwdata[9:0]}),
    .q       ({staging.k_prime, staging.k})
  );

  fec_config_register #(
    .DATA_T (logic [19:0])
  ) u_precode0 (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_PRECODE0),
    .d       ({s_apb_pwdata[25:16], s_apb_pwdata[9:0]}),
    .q       ({staging.h, staging.s})
  );

  fec_config_register #(
    .DATA_T (logic [19:0])
  ) u_precode1 (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_PRECODE1),
    .d       ({s_apb_pwdata[25:16], s_apb_pwdata[9:0]}),
    .q       ({staging.p, staging.w})
  );

  fec_config_register #(
    .DATA_T (logic [19:0])
  ) u_precode2 (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_PRECODE2),
    .d       ({s_apb_pwdata[25:16], s_apb_pwdata[9:0]}),
    .q       ({staging.j, staging.p1})
  );

  fec_config_register #(
    .DATA_T (logic [5:0])
  ) u_symbol (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_SYMBOL),
    .d       (s_apb_pwdata[5:0]),
    .q       (staging.beats)
  );

  fec_config_register #(
    .DATA_T (logic [23:0])
  ) u_repair_count (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_REPAIR_COUNT),
    .d       (s_apb_pwdata[23:0]),
    .q       (staging.repair_count)
  );

  fec_config_register #(
    .DATA_T (logic [23:0])
  ) u_first_isi (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_FIRST_ISI),
    .d       (s_apb_pwdata[23:0]),
    .q       (staging.first_isi)
  );

  fec_config_register #(
    .DATA_T (logic [22:0])
  ) u_program (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_PROGRAM),
    .d       ({s_apb_pwdata[27:16], s_apb_pwdata[10:0]}),
    .q       ({staging.prog_len, staging.prog_base})
  );

  fec_config_register #(
    .DATA_T (logic [7:0])
  ) u_sbn_start (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_SBN_START),
    .d       (s_apb_pwdata[7:0]),
    .q       (sbn_start)
  );

  fec_config_check u_check (
    .k         (staging.k),
    .k_prime   (staging.k_prime),
    .s         (staging.s),
    .h         (staging.h),
    .w         (staging.w),
    .p         (staging.p),
    .p1        (staging.p1),
    .beats     (staging.beats),
    .first_isi    (staging.first_isi),
    .repair_count (staging.repair_count),
    .prog_base (staging.prog_base),
    .prog_len  (staging.prog_len),
    .valid     (staging_valid)
  );

  // memory access registers
  assign answer_taken = (state == STATE_WAIT) && acknowledge_sync && !answer_error && !core_in_reset;
  assign memory_write_done = answer_taken && held_request.command == REQUEST_MEM_WRITE;
  assign memory_read_done = answer_taken && held_request.command == REQUEST_MEM_READ;

  // WORD counts on after every memory access that was done
  assign mem_addr_load = (local_write && address == ADDR_MEM_ADDR) || memory_write_done || memory_read_done;
  assign mem_addr_next = local_write ? {s_apb_pwdata[13:12], s_apb_pwdata[8:0]} : {mem_select, mem_word + 9'd1};

  fec_config_register #(
    .DATA_T (logic [10:0])
  ) u_mem_addr (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (mem_addr_load),
    .d       (mem_addr_next),
    .q       ({mem_select, mem_word})
  );

  fec_config_register #(
    .DATA_T (logic [31:0])
  ) u_mem_wdata_lo (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (memory_write_done),
    .d       (held_request.data.access.fields.wdata[31:0]),
    .q       (mem_wdata_lo)
  );

  fec_config_register #(
    .DATA_T (logic [31:0])
  ) u_mem_wdata_hi (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (local_write && address == ADDR_MEM_WDATA_HI),
    .d       (s_apb_pwdata),
    .q       (mem_wdata_hi)
  );

  fec_config_register #(
    .DATA_T (logic [31:0])
  ) u_mem_rdata_hi (
    .clk     (pclk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (memory_read_done),
    .d       (answer_data[63:32]),
    .q       (mem_rdata_hi)
  );

  // held data stays put while the handshake is busy
  held_data_stable: assert property (@(posedge pclk) disable iff (!rst_n) issue |-> !request && !acknowledge_sync);

  // a transfer ends in its access phase
  access_phase: assert property (@(posedge pclk) disable iff (!rst_n) s_apb_pready |-> s_apb_psel && s_apb_penable);

endmodule
