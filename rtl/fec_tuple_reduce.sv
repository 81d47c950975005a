// Remainder of a 32-bit Rand value, three dividend bits per cycle

module fec_tuple_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        load,
  input  logic [31:0] value,
  input  logic [9:0]  modulus,
  output logic        done,
  output logic [9:0]  result
);

  localparam int STEPS = 11;

  logic [32:0] dividend;
  logic [3:0]  count;
  logic        busy;
  logic [9:0]  remainder;

  // restoring division, remainder only
  always_comb begin
    logic [10:0] shifted;

    remainder = result;
    for (int i = 0; i < 3; i++) begin
      shifted = {remainder, dividend[32 - i]};
      if (shifted >= {1'b0, modulus}) begin
        shifted = shifted - {1'b0, modulus};
      end
      remainder = shifted[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 4'd1;
      if (load) begin
        busy <= 1'b1;
        count <= 4'(STEPS);
      end else if (busy) begin
        count <= count - 4'd1;
        busy <= count != 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dividend <= {1'b0, value};
      result <= '0;
    end else if (busy) begin
      dividend <= {dividend[29:0], 3'b000};
      result <= remainder;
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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) load |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) busy |-> result < modulus);
  // verilator lint_on SYNCASYNCNET

endmodule
