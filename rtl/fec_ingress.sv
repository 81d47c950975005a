// Ingress: AXI4-Stream slave for source blocks
//
// Beats are captured in input registers at the pins, numbered by symbol and
// beat, and passed on one cycle later with their 64-bit shares for the
// slices. s_axis_tready is a register, computed from the pins' handshake of
// the same cycle so that it falls right after the last beat of a block. A
// block ends at tlast or after K*B beats. An early tlast is followed by zero
// beats up to the end of the open symbol, and a missing one by a discard up
// to the next tlast. A flag that only presetn clears tells whether the input
// was inside a block, so that the rest of a block cut by rst_n is discarded.

module fec_ingress
  import fec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_next,
  input  logic          link_rst_n,
  input  logic          scan_en,

  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,

  input  logic          seq_armed,
  // Only the block sizes are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_params_t seq_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          cfg_armed_next,
  input  logic          cfg_commit,
  input  logic          cfg_resync,
  input  logic          sched_src_room,

  output logic          ing_block_start,
  output logic          ing_source_done,
  output logic          ing_block_abort,
  output logic          ing_error_early,
  output logic          ing_error_late,
  output logic          ing_busy_discard,
  output logic          ing_beat_valid,
  output logic [4:0]    ing_beat_index,
  output logic [9:0]    ing_beat_symbol,
  output logic          ing_beat_last,
  output logic [255:0]  src_data
);

  typedef enum logic [1:0] {
    IDLE,
    SOURCE,
    PAD,
    DISCARD
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [4:0]  beat;
  logic [9:0]  symbol;
  logic [4:0]  beat_next;
  logic [9:0]  symbol_next;
  logic        discard_pending;
  logic        discard_pending_next;
  logic [1:0]  commit_hold;
  logic [1:0]  commit_hold_next;
  logic        tready_next;
  logic        inside_block;
  logic        inside_block_sampled;
  logic        started;
  logic        realign;

  logic        accept;
  logic        take;
  logic        symbol_end;
  logic        block_end;
  logic        block_start_next;
  logic        source_done_next;
  logic        abort_next;
  logic        early_next;
  logic        late_next;
  logic        pad_beat;

  logic [255:0] in_data;
  logic         in_data_clk;
  logic         in_pad;
  logic         src_clk;

  // beat handshake at the pins
  assign accept = s_axis_tvalid && s_axis_tready;
  assign pad_beat = mode == PAD && sched_src_room;
  assign take = (accept && (mode == IDLE || mode == SOURCE)) || pad_beat;
  assign symbol_end = beat == seq_params.beats[4:0] - 5'd1;
  assign block_end = symbol_end && symbol == seq_params.k - 10'd1;

  // input inside a block, kept through rst_n
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      inside_block <= 1'b0;
    end else if (accept) begin
      inside_block <= !s_axis_tlast;
    end
  end

  // presetn can clear the flag at any moment, also in the first cycle after
  // rst_n, so that cycle decides on a registered copy.
  always_ff @(posedge clk) begin
    inside_block_sampled <= inside_block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign realign = !started && inside_block_sampled;

  always_comb begin
    mode_next = mode;
    beat_next = beat;
    symbol_next = symbol;
    block_start_next = 1'b0;
    source_done_next = 1'b0;
    abort_next = 1'b0;
    early_next = 1'b0;
    late_next = 1'b0;
    discard_pending_next = discard_pending;

    if (take) begin
      block_start_next = mode == IDLE;
      mode_next = SOURCE;
      beat_next = symbol_end ? 5'd0 : beat + 5'd1;
      symbol_next = symbol_end ? symbol + 10'd1 : symbol;
      if (mode == PAD) begin
        mode_next = PAD;
        if (symbol_end) begin
          mode_next = IDLE;
          source_done_next = 1'b1;
          abort_next = 1'b1;
        end
      end else if (block_end) begin
        mode_next = IDLE;
        source_done_next = 1'b1;
        if (!s_axis_tlast) begin
          mode_next = DISCARD;
          abort_next = 1'b1;
          late_next = 1'b1;
        end
      end else if (s_axis_tlast) begin
        early_next = 1'b1;
        mode_next = PAD;
        if (symbol_end) begin
          mode_next = IDLE;
          source_done_next = 1'b1;
          abort_next = 1'b1;
        end
      end
      if (mode_next == IDLE || mode_next == DISCARD) begin
        beat_next = 5'd0;
        symbol_next = 10'd0;
      end
    end else if (mode == DISCARD && accept && s_axis_tlast) begin
      mode_next = IDLE;
    end

    // One discard at a time. A request during a block's source phase waits
    // for the end of that phase, and joins the discard of a missing tlast
    // that starts there.
    if ((cfg_resync || realign) && mode != DISCARD && mode_next != DISCARD) begin
      discard_pending_next = 1'b1;
    end
    if ((mode_next == IDLE || mode_next == DISCARD) && discard_pending_next) begin
      mode_next = DISCARD;
      discard_pending_next = 1'b0;
    end
  end

  // A commit changes the parameters, so no first beat is taken in the three
  // cycles after it. A source phase keeps the set it started with and is not
  // held.
  assign commit_hold_next = cfg_commit ? 2'd3 : (commit_hold != 2'd0 ? commit_hold - 2'd1 : 2'd0);

  always_comb begin
    case (mode_next)
      SOURCE: tready_next = sched_src_room;
      PAD: tready_next = 1'b0;
      DISCARD: tready_next = 1'b1;
      default: tready_next = seq_armed && cfg_armed_next && sched_src_room && commit_hold_next == 2'd0 && !cfg_commit;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      beat <= '0;
      symbol <= '0;
      discard_pending <= 1'b0;
      commit_hold <= '0;
    end else begin
      mode <= mode_next;
      beat <= beat_next;
      symbol <= symbol_next;
      discard_pending <= discard_pending_next;
      commit_hold <= commit_hold_next;
    end
  end

  // The packet engine stays out of reset, so s_axis_tready changes only on an
  // edge, where the engine and inside_block see the same handshake. It falls
  // on the edge at which the core enters reset, so every beat it takes
  // reaches a core out of reset. After the reset it rises one edge after the
  // core has left reset, since tready_next of a core in reset would admit a
  // beat that the first cycle's discard must drop.
  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n_next && rst_n && tready_next;
  end

  assign ing_busy_discard = mode == DISCARD || discard_pending || realign;

  // input registers at the pins
  fec_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_beat_valid <= 1'b0;
      ing_block_start <= 1'b0;
      ing_source_done <= 1'b0;
      ing_block_abort <= 1'b0;
      ing_error_early <= 1'b0;
      ing_error_late <= 1'b0;
    end else begin
      ing_beat_valid <= take;
      ing_block_start <= block_start_next;
      ing_source_done <= source_done_next;
      ing_block_abort <= abort_next;
      ing_error_early <= early_next;
      ing_error_late <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ing_beat_index <= beat;
      ing_beat_symbol <= symbol;
      ing_beat_last <= symbol_end;
      in_pad <= mode == PAD;
    end
  end

  // beat to the slices, with the cycle of the scheduler's command
  fec_clock_gate u_src_gate (
    .clk         (clk),
    .enable      (ing_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (src_clk)
  );

  always_ff @(posedge src_clk) begin
    src_data <= in_pad ? 256'd0 : in_data;
  end

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // discard and realignment
  no_start_in_discard: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    block_start_next |-> !(mode == DISCARD || discard_pending || realign));
  discard_drops_beats: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    mode == DISCARD |-> !take);
  inside_block_follows_beats: assert property (@(posedge clk) disable iff (!link_rst_n)
    inside_block == ($past(link_rst_n) && ($past(accept) ? !$past(s_axis_tlast) : $past(inside_block))));

endmodule
