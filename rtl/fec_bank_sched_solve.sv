// Solve operations to bank commands, group by group on fixed slot patterns
//
// A group of DST ^= SRC reads SRC into the accumulators, reads DST on top and
// writes DST back five cycles after its first read. Scaled operations read
// their scaled row into the hold registers, step the scale lanes through the
// four held beats, and write back SCALE_STEPS + 3 cycles after the first read.
// A group starts only when its reads miss every queued write-back, and when
// every queued write-back reads the accumulators before the group's first
// accumulator update lands. That gives one group every 3 cycles for XOR and
// every SCALE_STEPS cycles for scaled operations.

module fec_bank_sched_solve
  import fec_pkg::*;
#(
  parameter int GF_LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] group_count,
  input  logic [1:0] tail_beats,

  input  logic       op_valid,
  output logic       op_ready,
  input  solve_op_t  op,

  output logic [3:0] rd_mask,
  output logic [8:0] rd_addr,
  output logic [1:0] rd_res,
  output logic       rd_hold,
  output logic [3:0] wr_mask,
  output logic [8:0] wr_addr,
  output logic [1:0] wr_res,
  output logic       clear,
  output logic       scale,
  output logic [1:0] scale_beat,
  output logic       scale_step,
  output logic [7:0] coef,

  output logic [1:0] wr_busy,
  output logic [8:0] wr_row0,
  output logic [8:0] wr_row1
);

  localparam int STEPS_PER_BEAT = 8 / GF_LANES;
  localparam int SCALE_STEPS = 4 * STEPS_PER_BEAT;
  localparam int SCALED_WRITE = SCALE_STEPS + 3;
  localparam int XOR_WRITE = 5;
  localparam int LINE_DEPTH = SCALED_WRITE;

  typedef struct packed {
    logic       valid;
    logic [8:0] addr;
    logic [1:0] res;
    logic [3:0] mask;
    logic       last;
    logic       slot;
  } write_entry_t;

  // operation being started group by group
  logic       current_valid;
  logic [1:0] current_code;
  logic [7:0] current_coef;
  logic [8:0] current_src_base;
  logic [1:0] current_src_res;
  logic [8:0] current_dst_base;
  logic [1:0] current_dst_res;
  logic       current_slot;
  logic [3:0] current_group;

  logic       late_write_xor;
  logic       late_write_scaled;
  logic       start;
  logic       last_group;
  logic       scaled_code;
  logic [3:0] tail_mask;
  logic [3:0] src_mask;
  logic [3:0] dst_mask;
  logic [8:0] src_addr;
  logic [8:0] dst_addr;

  // second read of a group
  logic       second_valid;
  logic [8:0] second_addr;
  logic [1:0] second_res;
  logic [3:0] second_mask;
  logic       second_clear;

  // scale steps
  logic [3:0] steps_left;
  logic [2:0] step_index;
  logic       steps_clear;
  logic [7:0] steps_coef;

  write_entry_t write_line [LINE_DEPTH];
  write_entry_t new_write;

  // destination rows with writes outstanding
  logic [1:0] busy_valid;
  logic [8:0] busy_row [2];
  logic       hazard;
  logic       room;
  logic       accept;
  logic       free_slot;
  logic [8:0] src_base;
  logic [8:0] dst_base;

  assign wr_busy = busy_valid;
  assign wr_row0 = busy_row[0];
  assign wr_row1 = busy_row[1];

  // group start
  assign scaled_code = current_code != OP_XOR;

  // An update issued in cycle t lands in the accumulators at the end of t+3,
  // and a write-back issued in cycle t reads them in t+1, so a write-back
  // queued more than 2 (XOR) or 3 (scaled) cycles ahead blocks the start.
  always_comb begin
    late_write_xor = 1'b0;
    late_write_scaled = 1'b0;
    for (int index = 3; index < LINE_DEPTH; index++) begin
      late_write_xor = late_write_xor | write_line[index].valid;
      if (index >= 4) begin
        late_write_scaled = late_write_scaled | write_line[index].valid;
      end
    end
  end

  // The write-back check also keeps a group from starting while the second
  // read or the scale steps of the group before are still to come.
  assign start = current_valid && !write_line[0].valid
              && (current_code == OP_SCALE || !write_line[1].valid)
              && (scaled_code ? !late_write_scaled : !late_write_xor);
  assign last_group = current_group == group_count - 4'd1;

  always_comb begin
    case (tail_beats)
      2'd1: tail_mask = 4'b0001;
      2'd2: tail_mask = 4'b0011;
      2'd3: tail_mask = 4'b0111;
      default: tail_mask = 4'b1111;
    endcase
    src_mask = 4'b1111;
    dst_mask = 4'b1111;
    if (last_group) begin
      src_mask = 4'((8'(tail_mask) << current_src_res) | (8'(tail_mask) >> (3'd4 - 3'(current_src_res))));
      dst_mask = 4'((8'(tail_mask) << current_dst_res) | (8'(tail_mask) >> (3'd4 - 3'(current_dst_res))));
    end
  end

  assign src_addr = current_src_base + 9'(current_group);
  assign dst_addr = current_dst_base + 9'(current_group);

  // operation intake
  assign hazard = (busy_valid[0] && (busy_row[0] == op.src || busy_row[0] == op.dst))
               || (busy_valid[1] && (busy_row[1] == op.src || busy_row[1] == op.dst));
  assign room = !current_valid || (start && last_group);
  assign free_slot = busy_valid[0];

  always_comb begin
    if (op.code == OP_NOP) begin
      op_ready = enable;
    end else begin
      op_ready = enable && room && busy_valid != 2'b11 && !hazard;
    end
  end

  assign accept = op_valid && op_ready && op.code != OP_NOP;
  assign src_base = op.src * 9'(group_count);
  assign dst_base = op.dst * 9'(group_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_group <= '0;
    end else begin
      if (accept) begin
        current_valid <= 1'b1;
        current_group <= '0;
      end else if (start && last_group) begin
        current_valid <= 1'b0;
      end else if (start) begin
        current_group <= current_group + 4'd1;
      end

    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      current_code <= op.code;
      current_coef <= op.coef;
      current_src_base <= src_base;
      current_src_res <= op.src[1:0];
      current_dst_base <= dst_base;
      current_dst_res <= op.dst[1:0];
      current_slot <= free_slot;
    end
  end

  // first read, issued at the group start
  always_comb begin
    rd_mask = 4'b0000;
    rd_addr = src_addr;
    rd_res = current_src_res;
    rd_hold = 1'b0;
    clear = 1'b0;
    if (start) begin
      rd_hold = scaled_code;
      if (current_code == OP_SCALE) begin
        rd_mask = dst_mask;
        rd_addr = dst_addr;
        rd_res = current_dst_res;
      end else begin
        rd_mask = src_mask;
        clear = current_code == OP_XOR;
      end
    end else if (second_valid) begin
      rd_mask = second_mask;
      rd_addr = second_addr;
      rd_res = second_res;
      clear = second_clear;
    end
    if (scale && step_index == 3'd0 && steps_clear) begin
      clear = 1'b1;
    end
  end

  // second read, one cycle after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= start && current_code != OP_SCALE;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_addr <= dst_addr;
      second_res <= current_dst_res;
      second_mask <= dst_mask;
      second_clear <= current_code == OP_SCALE_ADD;
    end
  end

  // scale steps, from the cycle after the start
  assign scale = steps_left != 4'd0;
  assign coef = steps_coef;

  always_comb begin
    if (STEPS_PER_BEAT == 1) begin
      scale_beat = step_index[1:0];
      scale_step = 1'b0;
    end else begin
      scale_beat = step_index[2:1];
      scale_step = step_index[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      step_index <= '0;
    end else if (start && scaled_code) begin
      steps_left <= 4'(SCALE_STEPS);
      step_index <= '0;
    end else if (scale) begin
      steps_left <= steps_left - 4'd1;
      step_index <= step_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && scaled_code) begin
      steps_clear <= current_code == OP_SCALE;
      steps_coef <= current_coef;
    end
  end

  // write-back delay line
  always_comb begin
    new_write.valid = 1'b1;
    new_write.addr = dst_addr;
    new_write.res = current_dst_res;
    new_write.mask = dst_mask;
    new_write.last = last_group;
    new_write.slot = current_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LINE_DEPTH; index++) begin
        write_line[index] <= '0;
      end
    end else begin
      for (int index = 0; index < LINE_DEPTH - 1; index++) begin
        write_line[index] <= write_line[index + 1];
      end
      write_line[LINE_DEPTH - 1] <= '0;
      if (start && scaled_code) begin
        write_line[SCALED_WRITE - 1] <= new_write;
      end else if (start) begin
        write_line[XOR_WRITE - 1] <= new_write;
      end
    end
  end

  assign wr_mask = write_line[0].valid ? write_line[0].mask : 4'b0000;
  assign wr_addr = write_line[0].addr;
  assign wr_res = write_line[0].res;

  // outstanding destination rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_valid <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (accept && 32'(free_slot) == slot) begin
          busy_valid[slot] <= 1'b1;
        end else if (write_line[0].valid && write_line[0].last && 32'(write_line[0].slot) == slot) begin
          busy_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (accept && 32'(free_slot) == slot) begin
        busy_row[slot] <= op.dst;
      end
    end
  end

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // pattern checks
  one_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && second_valid));
  read_or_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(rd_mask != 4'b0000 && wr_mask != 4'b0000));
  line_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (start && !scaled_code) |-> !write_line[XOR_WRITE].valid);
  steps_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (start && scaled_code) |-> steps_left <= 4'd1);

endmodule
