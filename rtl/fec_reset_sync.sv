// Reset synchronizer

module fec_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_next
);

  logic first;
  logic second;

  if (SYNC_ASSERT) begin : sync_assert
    // The reset is sampled like any other input and reaches the domain from a
    // third register, so the domain enters reset on an edge. rst_n_next is
    // the value that register takes at the next edge, for the ports that must
    // close on that same edge.
    logic entry;

    always_ff @(posedge clk) begin
      first <= rst_n_in;
      second <= first;
      entry <= second;
    end

    assign rst_n_out = test_mode ? rst_n_in : entry;
  end else begin : async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= 1'b1;
        second <= first;
      end
    end

    // The tester drives the reset directly in test mode.
    assign rst_n_out = test_mode ? rst_n_in : second;
  end

  assign rst_n_next = second;

endmodule
