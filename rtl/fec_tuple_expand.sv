// Neighbour expansion of one tuple per symbol (RFC 6330, section 5.3.5.3)
//
// A tuple taken from the queue is walked one neighbour per cycle: the d LT
// rows b, b+a, b+2a, ... modulo W, then the d1 PI rows W + b1, with b1 stepping
// by a1 modulo P1 and the values from P to P1-1 passed over. The next tuple is
// loaded in the cycle that sends the last neighbour, so symbols follow each
// other without a gap. A PI step looks one value ahead, so a single value
// from P to P1-1 costs no cycle and a list takes exactly N cycles.

module fec_tuple_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [9:0]  w,
  input  logic [9:0]  p,
  input  logic [9:0]  p1,
  input  logic        esi_load,
  input  logic [23:0] esi_first,

  input  logic        tuple_valid,
  input  logic [4:0]  tuple_d,
  input  logic [9:0]  tuple_a,
  input  logic [9:0]  tuple_b,
  input  logic [1:0]  tuple_d1,
  input  logic [9:0]  tuple_a1,
  input  logic [9:0]  tuple_b1,
  output logic        tuple_pop,

  output logic        nb_valid,
  input  logic        nb_ready,
  output logic [8:0]  nb_row,
  output logic        nb_last,
  output logic [23:0] nb_esi
);

  logic        active;
  logic [4:0]  lt_left;
  logic [9:0]  lt_row;
  logic [9:0]  lt_step;
  logic [1:0]  pi_left;
  logic [9:0]  pi_row;
  logic [9:0]  pi_step;
  logic [23:0] esi;

  logic        out_free;
  logic        in_lt;
  logic        pi_usable;
  logic        emit;
  logic        emit_last;
  logic        advance;
  logic [10:0] lt_sum;
  logic [9:0]  lt_row_next;
  logic [10:0] pi_sum;
  logic [9:0]  pi_row_next;
  logic [10:0] pi_skip_sum;
  logic [9:0]  pi_row_skip;
  logic [9:0]  pi_row_after;
  logic [8:0]  emit_row;

  assign out_free = !nb_valid || nb_ready;
  assign in_lt = lt_left != 5'd0;
  assign pi_usable = pi_row < p;

  // Rows of the PI walk from P to P1-1 are passed over even while the
  // output is held, because they send nothing.
  assign emit = active && out_free && (in_lt || pi_usable);
  assign emit_last = emit && !in_lt && pi_left == 2'd1;
  assign advance = active && (in_lt ? out_free : (out_free || !pi_usable));

  // next rows
  assign lt_sum = {1'b0, lt_row} + {1'b0, lt_step};
  assign lt_row_next = lt_sum >= {1'b0, w} ? 10'(lt_sum - {1'b0, w}) : lt_sum[9:0];
  assign pi_sum = {1'b0, pi_row} + {1'b0, pi_step};
  assign pi_row_next = pi_sum >= {1'b0, p1} ? 10'(pi_sum - {1'b0, p1}) : pi_sum[9:0];

  // one value ahead, for a step that lands from P to P1-1
  assign pi_skip_sum = {1'b0, pi_row_next} + {1'b0, pi_step};
  assign pi_row_skip = pi_skip_sum >= {1'b0, p1} ? 10'(pi_skip_sum - {1'b0, p1}) : pi_skip_sum[9:0];
  assign pi_row_after = pi_row_next >= p ? pi_row_skip : pi_row_next;

  assign emit_row = 9'(in_lt ? lt_row : w + pi_row);

  assign tuple_pop = tuple_valid && (!active || emit_last);

  // walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      lt_left <= '0;
      pi_left <= '0;
    end else if (flush) begin
      active <= 1'b0;
      lt_left <= '0;
      pi_left <= '0;
    end else if (tuple_pop) begin
      active <= 1'b1;
      lt_left <= tuple_d;
      pi_left <= tuple_d1;
    end else if (advance) begin
      if (in_lt) begin
        lt_left <= lt_left - 5'd1;
      end else if (emit) begin
        pi_left <= pi_left - 2'd1;
        active <= !emit_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tuple_pop) begin
      lt_row <= tuple_b;
      lt_step <= tuple_a;
    end else if (advance && in_lt) begin
      lt_row <= lt_row_next;
    end
  end

  // A first b1 from P to P1-1 is stepped on while the LT rows are sent,
  // whether or not the output is held; d is at least 1.
  always_ff @(posedge clk) begin
    if (tuple_pop) begin
      pi_row <= tuple_b1;
      pi_step <= tuple_a1;
    end else if (active && in_lt && !pi_usable) begin
      pi_row <= pi_row_next;
    end else if (advance && !in_lt) begin
      pi_row <= pi_usable ? pi_row_after : pi_row_next;
    end
  end

  // ESI of the symbol being walked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      esi <= '0;
    end else if (esi_load) begin
      esi <= esi_first;
    end else if (emit_last) begin
      esi <= esi + 24'd1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_valid <= 1'b0;
    end else if (flush) begin
      nb_valid <= 1'b0;
    end else if (out_free) begin
      nb_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      nb_row <= emit_row;
      nb_last <= emit_last;
      nb_esi <= esi;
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

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tuple_pop |-> tuple_d1 == 2'd2 || tuple_d1 == 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) nb_valid && !nb_ready |-> !emit);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) nb_valid && !nb_ready && !flush |=> nb_valid);
  // verilator lint_on SYNCASYNCNET

endmodule
