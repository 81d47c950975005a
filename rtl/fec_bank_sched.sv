// Bank scheduler: one command per cycle for the sixteen banks of the four slices
//
// Source beats are written where the memory layout puts them, and the zero
// fill takes the banks that a source beat leaves free. Solve operations and
// repair neighbour lists come from their own engines. Each cycle the requests
// are merged into one registered command that all four slices receive, and
// groups that enter the slices' output FIFOs are announced to the egress with
// their sideband. Free FIFO entries are counted here as credits.

module fec_bank_sched
  import fec_pkg::*;
#(
  parameter int GF_LANES = SLICE_GF_LANES
) (
  input  logic          clk,
  input  logic          rst_n,

  // Only the sizes of the block are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_params_t seq_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]    seq_sbn,
  input  logic          seq_repair_go,
  input  logic          op_valid,
  output logic          op_ready,
  input  solve_op_t     op,
  input  logic          tuple_start,
  output logic          sched_zero_done,
  output logic [1:0]    sched_wr_busy,
  output logic [8:0]    sched_wr_row0,
  output logic [8:0]    sched_wr_row1,
  output logic          sched_repair_done,

  input  logic          nb_valid,
  output logic          nb_ready,
  input  logic [8:0]    nb_row,
  input  logic          nb_last,
  input  logic [23:0]   nb_esi,

  input  logic          ing_block_start,
  input  logic          ing_source_done,
  input  logic          ing_block_abort,
  input  logic          ing_beat_valid,
  input  logic [4:0]    ing_beat_index,
  input  logic [9:0]    ing_beat_symbol,
  input  logic          ing_beat_last,
  output logic          sched_src_room,

  output logic [3:0]    sched_bank_en,
  output logic          sched_we,
  output logic [35:0]   sched_addr,
  output logic [7:0]    sched_lane,
  output logic [3:0]    sched_wr_src,
  output logic          sched_wr_acc,
  output logic          sched_rd_hold,
  output logic          sched_clear,
  output logic          sched_src_beat,
  output logic [2:0]    sched_push,
  output logic          sched_scale,
  output logic [1:0]    sched_scale_beat,
  output logic          sched_scale_step,
  output logic [7:0]    sched_coef,

  output logic          sched_push_valid,
  output logic [2:0]    sched_push_beats,
  output logic          sched_push_first,
  output logic [23:0]   sched_push_esi,
  output logic [7:0]    sched_push_sbn,
  output logic [5:0]    sched_push_symbol_beats,
  input  logic          eg_credit
);

  // block sizes from the parameters
  logic [3:0]  params_groups;
  logic [9:0]  params_sh;
  logic [9:0]  params_low_end;
  logic [9:0]  params_high_start;
  logic [9:0]  params_high_end;

  assign params_groups = 4'((7'(seq_params.beats) + 7'd3) >> 2);
  assign params_sh = seq_params.s + seq_params.h;
  assign params_low_end = params_sh * 10'(params_groups);
  assign params_high_start = (params_sh + seq_params.k) * 10'(params_groups);
  assign params_high_end = (params_sh + seq_params.k_prime) * 10'(params_groups);

  // block state, latched when the first beat is accepted
  logic [3:0]  block_groups;
  logic [1:0]  block_tail;
  logic [5:0]  block_beats;
  logic [7:0]  block_sbn;
  logic [23:0] repair_left;
  logic        source_written;
  logic        aborted;

  // source writes
  logic [8:0]  source_row_base;
  logic [1:0]  source_row_class;
  logic [8:0]  beat_row_base;
  logic [1:0]  beat_row_class;
  logic [3:0]  beat_groups;
  logic [1:0]  source_bank;
  logic [8:0]  source_addr;
  logic [3:0]  source_mask;

  // engines
  logic [3:0]  zero_write;
  logic [35:0] zero_addr;
  logic        zero_idle;
  logic [3:0]  solve_rd_mask;
  logic [8:0]  solve_rd_addr;
  logic [1:0]  solve_rd_res;
  logic        solve_rd_hold;
  logic [3:0]  solve_wr_mask;
  logic [8:0]  solve_wr_addr;
  logic [1:0]  solve_wr_res;
  logic        solve_clear;
  logic        solve_scale;
  logic [1:0]  solve_scale_beat;
  logic        solve_scale_step;
  logic [7:0]  solve_coef;
  logic        repair_go;
  logic [3:0]  repair_mask;
  logic [35:0] repair_addr;
  logic [7:0]  repair_lane;
  logic        repair_clear;
  logic [2:0]  repair_reserve;
  logic [2:0]  repair_push;
  logic        repair_first;
  logic [23:0] repair_esi;
  logic        repair_symbol_done;

  // credits
  logic [4:0]  credits;
  logic [5:0]  credits_next;

  // merged command
  logic [3:0]  bank_en_next;
  logic        we_next;
  logic [35:0] addr_next;
  logic [7:0]  lane_next;
  logic [2:0]  push_next;

  // block state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repair_left <= '0;
      source_written <= 1'b0;
      aborted <= 1'b0;
      sched_zero_done <= 1'b0;
      sched_repair_done <= 1'b0;
    end else begin
      if (ing_block_start) begin
        repair_left <= seq_params.repair_count;
      end else if (repair_symbol_done && repair_left != 24'd0) begin
        repair_left <= repair_left - 24'd1;
      end
      if (ing_block_start) begin
        source_written <= 1'b0;
        aborted <= 1'b0;
      end else begin
        if (ing_beat_valid && ing_source_done) begin
          source_written <= 1'b1;
        end
        if (ing_block_abort) begin
          aborted <= 1'b1;
        end
      end
      sched_zero_done <= source_written && zero_idle && !aborted && !ing_block_start;
      sched_repair_done <= repair_symbol_done && repair_left == 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_block_start) begin
      block_groups <= params_groups;
      block_tail <= seq_params.beats[1:0];
      block_beats <= seq_params.beats;
      block_sbn <= seq_sbn;
    end
  end

  // source beat placement: beat j of row i in bank (i + j) mod 4, address i*G + j/4
  assign beat_row_base = ing_block_start ? params_low_end[8:0] : source_row_base;
  assign beat_row_class = ing_block_start ? params_sh[1:0] : source_row_class;
  assign beat_groups = ing_block_start ? params_groups : block_groups;
  assign source_bank = beat_row_class + ing_beat_index[1:0];
  assign source_addr = beat_row_base + 9'(ing_beat_index[4:2]);
  assign source_mask = ing_beat_valid ? 4'b0001 << source_bank : 4'b0000;

  always_ff @(posedge clk) begin
    if (ing_beat_valid) begin
      if (ing_beat_last) begin
        source_row_base <= beat_row_base + 9'(beat_groups);
        source_row_class <= beat_row_class + 2'd1;
      end else begin
        source_row_base <= beat_row_base;
        source_row_class <= beat_row_class;
      end
    end
  end

  // zero fill
  fec_bank_sched_zero u_zero (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (ing_block_start),
    .stop       (ing_block_abort),
    .low_end    (params_low_end),
    .high_start (params_high_start),
    .high_end   (params_high_end),
    .busy       (source_mask),
    .write      (zero_write),
    .addr       (zero_addr),
    .idle       (zero_idle)
  );

  // solve
  fec_bank_sched_solve #(
    .GF_LANES (GF_LANES)
  ) u_solve (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sched_zero_done),
    .group_count (block_groups),
    .tail_beats  (block_tail),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op          (op),
    .rd_mask     (solve_rd_mask),
    .rd_addr     (solve_rd_addr),
    .rd_res      (solve_rd_res),
    .rd_hold     (solve_rd_hold),
    .wr_mask     (solve_wr_mask),
    .wr_addr     (solve_wr_addr),
    .wr_res      (solve_wr_res),
    .clear       (solve_clear),
    .scale       (solve_scale),
    .scale_beat  (solve_scale_beat),
    .scale_step  (solve_scale_step),
    .coef        (solve_coef),
    .wr_busy     (sched_wr_busy),
    .wr_row0     (sched_wr_row0),
    .wr_row1     (sched_wr_row1)
  );

  // repair
  assign repair_go = seq_repair_go && repair_left != 24'd0;

  fec_bank_sched_repair u_repair (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (tuple_start),
    .group_count (block_groups),
    .tail_beats  (block_tail),
    .go          (repair_go),
    .credits     (credits),
    .nb_valid    (nb_valid),
    .nb_ready    (nb_ready),
    .nb_row      (nb_row),
    .nb_last     (nb_last),
    .nb_esi      (nb_esi),
    .rd_mask     (repair_mask),
    .rd_addr     (repair_addr),
    .rd_lane     (repair_lane),
    .clear       (repair_clear),
    .reserve     (repair_reserve),
    .push        (repair_push),
    .push_first  (repair_first),
    .esi         (repair_esi),
    .symbol_done (repair_symbol_done)
  );

  // merge
  assign bank_en_next = source_mask | zero_write | solve_rd_mask | solve_wr_mask | repair_mask;
  assign we_next = (source_mask | zero_write | solve_wr_mask) != 4'b0000;
  assign push_next = ing_beat_valid ? 3'd1 : repair_push;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (source_mask[bank]) begin
        addr_next[9*bank +: 9] = source_addr;
      end else if (zero_write[bank]) begin
        addr_next[9*bank +: 9] = zero_addr[9*bank +: 9];
      end else if (solve_rd_mask[bank]) begin
        addr_next[9*bank +: 9] = solve_rd_addr;
      end else if (solve_wr_mask[bank]) begin
        addr_next[9*bank +: 9] = solve_wr_addr;
      end else begin
        addr_next[9*bank +: 9] = repair_addr[9*bank +: 9];
      end
      if (solve_rd_mask[bank]) begin
        lane_next[2*bank +: 2] = 2'(bank) - solve_rd_res;
      end else if (solve_wr_mask[bank]) begin
        lane_next[2*bank +: 2] = 2'(bank) - solve_wr_res;
      end else begin
        lane_next[2*bank +: 2] = repair_lane[2*bank +: 2];
      end
    end
  end

  // slice command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_bank_en <= '0;
      sched_clear <= 1'b0;
      sched_src_beat <= 1'b0;
      sched_push <= '0;
      sched_scale <= 1'b0;
      sched_push_valid <= 1'b0;
    end else begin
      sched_bank_en <= bank_en_next;
      sched_clear <= ing_beat_valid || solve_clear || repair_clear;
      sched_src_beat <= ing_beat_valid;
      sched_push <= push_next;
      sched_scale <= solve_scale;
      sched_push_valid <= push_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    sched_we <= we_next;
    sched_addr <= addr_next;
    sched_lane <= lane_next;
    sched_wr_src <= source_mask;
    sched_wr_acc <= solve_wr_mask != 4'b0000;
    sched_rd_hold <= solve_rd_hold;
    sched_scale_beat <= solve_scale_beat;
    sched_scale_step <= solve_scale_step;
    sched_coef <= solve_coef;
  end

  // egress sideband
  always_ff @(posedge clk) begin
    sched_push_beats <= push_next;
    if (ing_beat_valid) begin
      sched_push_first <= ing_beat_index == 5'd0;
      sched_push_esi <= 24'(ing_beat_symbol);
    end else begin
      sched_push_first <= repair_first;
      sched_push_esi <= repair_esi;
    end
    sched_push_sbn <= ing_block_start ? seq_sbn : block_sbn;
    sched_push_symbol_beats <= ing_block_start ? seq_params.beats : block_beats;
  end

  // credits, one per free entry of a slice output FIFO
  assign credits_next = 6'(credits) + 6'(eg_credit) - 6'(ing_beat_valid) - 6'(repair_reserve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'd16;
      sched_src_room <= 1'b0;
    end else begin
      credits <= credits_next[4:0];
      sched_src_room <= credits_next >= 6'd3;
    end
  end

  // issue checks
  logic [2:0] bank_claims [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_claims[bank] = 3'(source_mask[bank]) + 3'(zero_write[bank]) + 3'(solve_rd_mask[bank])
                        + 3'(solve_wr_mask[bank]) + 3'(repair_mask[bank]);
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

  one_access_bank0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_claims[0] <= 3'd1);
  one_access_bank1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_claims[1] <= 3'd1);
  one_access_bank2: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_claims[2] <= 3'd1);
  one_access_bank3: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_claims[3] <= 3'd1);
  no_mixed_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(we_next && (solve_rd_mask | repair_mask) != 4'b0000));
  credits_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !credits_next[5] && credits_next <= 6'd16);
  one_push: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ing_beat_valid && repair_push != 3'd0));

endmodule
