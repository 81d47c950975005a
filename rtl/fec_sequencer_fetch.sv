// Operation program fetch and row hazard interlock
//
// The program is read one 64-bit word at a time, at most every other cycle,
// and a word's two operations are taken from the memory's read register in
// two successive cycles. No-operations are dropped there, and the rest wait in
// a four-entry queue. The output register presents an operation only when
// neither its SRC nor its DST is a row whose write is still pending.

module fec_sequencer_fetch
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop,
  input  logic [10:0] prog_base,
  input  logic [11:0] prog_len,
  input  logic        issue_enable,
  output logic        ops_done,

  output logic [1:0]  op_mem_en,
  output logic [8:0]  op_mem_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] op_mem_rdata0,
  input  logic [63:0] op_mem_rdata1,
  // verilator lint_on UNUSEDSIGNAL

  output logic        op_valid,
  input  logic        op_ready,
  output solve_op_t   op,

  input  logic [1:0]  sched_wr_busy,
  input  logic [8:0]  sched_wr_row0,
  input  logic [8:0]  sched_wr_row1
);

  localparam int QUEUE_DEPTH = 4;

  logic        fetching;
  logic [10:0] next_op;
  logic [11:0] ops_left;
  logic [2:0]  pending;
  logic        read_last_cycle;
  logic        read_now;
  logic [1:0]  read_halves;
  logic        read_low;
  logic        read_high;

  logic [2:0]  tag_valid;
  logic [2:0]  tag_low;
  logic [2:0]  tag_high;
  logic [2:0]  tag_memory;
  logic        high_pending;
  logic        high_memory;

  logic [27:0] word_low;
  logic [27:0] word_high;
  logic        unpack_low;
  logic        unpack_high;
  solve_op_t   unpacked;
  logic        unpack;
  logic        push;

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  solve_op_t   entry [QUEUE_DEPTH];
  solve_op_t   head;
  logic        pop;

  logic        op_full;
  logic        accept;
  logic        op_full_next;
  logic [8:0]  next_src;
  logic [8:0]  next_dst;
  logic        hazard_next;

  // word reads
  assign read_low = !next_op[0];
  assign read_high = next_op[0] || ops_left >= 12'd2;
  assign read_halves = 2'(read_low) + 2'(read_high);
  assign read_now = fetching && !stop && ops_left != 12'd0 && !read_last_cycle &&
                    3'(count) + pending + 3'(read_halves) <= 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      next_op <= '0;
      ops_left <= '0;
      read_last_cycle <= 1'b0;
    end else if (start) begin
      fetching <= 1'b1;
      next_op <= prog_base;
      ops_left <= prog_len;
      read_last_cycle <= 1'b0;
    end else if (stop) begin
      fetching <= 1'b0;
      ops_left <= '0;
      read_last_cycle <= 1'b0;
    end else begin
      read_last_cycle <= read_now;
      if (read_now) begin
        next_op <= next_op + 11'(read_halves);
        ops_left <= ops_left - 12'(read_halves);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_mem_en <= '0;
    end else begin
      op_mem_en <= read_now ? (next_op[10] ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      op_mem_addr <= next_op[9:1];
    end
  end

  // read data arrives three cycles after the read is decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      high_pending <= 1'b0;
    end else if (stop) begin
      tag_valid <= '0;
      high_pending <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_now};
      high_pending <= tag_valid[2] && tag_high[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_low <= {tag_low[1:0], read_low};
    tag_high <= {tag_high[1:0], read_high};
    tag_memory <= {tag_memory[1:0], next_op[10]};
    high_memory <= tag_memory[2];
  end

  // The read register holds the word until the next read lands, at least
  // two cycles later, so the high half is taken from it a cycle after the low.
  // Bits 31:28 of each operation are reserved.
  assign word_low = tag_memory[2] ? op_mem_rdata1[27:0] : op_mem_rdata0[27:0];
  assign word_high = high_memory ? op_mem_rdata1[59:32] : op_mem_rdata0[59:32];
  assign unpack_low = tag_valid[2] && tag_low[2];
  assign unpack_high = high_pending;
  assign unpack = unpack_low || unpack_high;
  assign unpacked = unpack_high ? word_high : word_low;
  assign push = unpack && unpacked.code != OP_NOP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start || stop) begin
      pending <= '0;
    end else begin
      pending <= pending + (read_now ? 3'(read_halves) : 3'd0) - 3'(unpack);
    end
  end

  // operation queue
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic      entry_clk;
    solve_op_t stored;

    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= unpacked;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (start || stop) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // output register and interlock
  assign accept = op_valid && op_ready;
  assign pop = count != 3'd0 && (!op_full || accept);
  assign op_full_next = pop || (op_full && !accept);
  assign next_src = pop ? head.src : op.src;
  assign next_dst = pop ? head.dst : op.dst;

  // The scheduler shows an accepted operation's row from the next cycle on,
  // so the operation accepted now is checked here as well.
  always_comb begin
    hazard_next = 1'b0;
    if (sched_wr_busy[0] && (next_src == sched_wr_row0 || next_dst == sched_wr_row0)) begin
      hazard_next = 1'b1;
    end
    if (sched_wr_busy[1] && (next_src == sched_wr_row1 || next_dst == sched_wr_row1)) begin
      hazard_next = 1'b1;
    end
    if (accept && (next_src == op.dst || next_dst == op.dst)) begin
      hazard_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_full <= 1'b0;
      op_valid <= 1'b0;
    end else if (start || stop) begin
      op_full <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_full <= op_full_next;
      op_valid <= op_full_next && issue_enable && !hazard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      op <= head;
    end
  end

  assign ops_done = fetching && ops_left == 12'd0 && pending == 3'd0 && count == 3'd0 && !op_full;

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
                   op_valid |-> !(sched_wr_busy[0] && (op.src == sched_wr_row0 || op.dst == sched_wr_row0)) &&
                                !(sched_wr_busy[1] && (op.src == sched_wr_row1 || op.dst == sched_wr_row1)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) op_valid && !op_ready |-> !pop);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) op_valid && !op_ready && !stop |=> op_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count != 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(unpack_low && unpack_high));
  // verilator lint_on SYNCASYNCNET

endmodule
