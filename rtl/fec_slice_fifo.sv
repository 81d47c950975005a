// Output FIFO of a slice, 16 beats in four 64-bit columns, and the output register
//
// Entry e lies in column e mod 4, so the up to four beats of one push always
// land in four different columns. Pops arrive from the egress on out_pop and
// are registered at the east edge before they read the FIFO.

module fec_slice_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   push,
  input  logic [255:0] acc,
  input  logic         pop,
  output logic [63:0]  data
);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        pop_q;
  logic [15:0] entry_load;
  logic [15:0] entry_clk;
  logic [63:0] column_data [4];
  logic [63:0] entry [16];
  logic        data_clk;

  // column write selection
  always_comb begin
    entry_load = '0;
    for (int column = 0; column < 4; column++) begin
      logic [1:0] offset;
      logic [3:0] target;
      offset = 2'(column) - write_pointer[1:0];
      target = write_pointer + 4'(offset);
      column_data[column] = acc[64*offset +: 64];
      if (3'(offset) < push) begin
        entry_load[target] = 1'b1;
      end
    end
  end

  // entries
  for (genvar index = 0; index < 16; index++) begin : g_entry
    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= column_data[index % 4];
    end

    assign entry[index] = value;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pop_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop_q);
      count <= count + 5'(push) - 5'(pop_q);
      pop_q <= pop;
    end
  end

  // output register
  fec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= entry[read_pointer];
  end

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The credit count at the top must keep pushes within the 16 entries and
  // pops behind the pushes.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count + 5'(push) <= 5'd16 + 5'(pop_q));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pop_q |-> count != 5'd0);

endmodule
