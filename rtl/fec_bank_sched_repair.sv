// Neighbour lists of repair symbols and their packed bank reads
//
// A symbol's whole list is buffered, because it is read once per group, and a
// second buffer takes the next list meanwhile. A full group reads one
// neighbour per cycle on all four banks, and the first group of a symbol
// reads its list while it is still being loaded, one entry behind the load.
// In a tail group of one beat we read the first pending neighbour of each row
// class (row mod 4) together, and in a tail group of two beats the first
// pending neighbour with the first one of the class two banks away, so packed
// reads never share a bank. Tails of three beats are read one neighbour at a
// time.

module fec_bank_sched_repair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [3:0]  group_count,
  input  logic [1:0]  tail_beats,
  input  logic        go,
  input  logic [4:0]  credits,

  input  logic        nb_valid,
  output logic        nb_ready,
  input  logic [8:0]  nb_row,
  input  logic        nb_last,
  input  logic [23:0] nb_esi,

  output logic [3:0]  rd_mask,
  output logic [35:0] rd_addr,
  output logic [7:0]  rd_lane,
  output logic        clear,
  output logic [2:0]  reserve,
  output logic [2:0]  push,
  output logic        push_first,
  output logic [23:0] esi,
  output logic        symbol_done
);

  localparam int ENTRIES = 33;

  // list buffers
  logic [8:0]  base_store [2][ENTRIES];
  logic [1:0]  class_store [2][ENTRIES];
  logic [5:0]  length_store [2];
  logic [ENTRIES-1:0] written [2];
  logic [23:0] esi_store [2];
  logic [1:0]  full;
  logic        load_buffer;
  logic [5:0]  load_index;
  logic        read_buffer;
  logic [8:0]  row_base;

  // group state
  logic [3:0]         group;
  logic               open;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] unread;
  logic [ENTRIES-1:0] loaded;
  logic [ENTRIES-1:0] candidates;
  logic               complete;
  logic               group_done;
  logic [ENTRIES-1:0] class_first [4];
  logic [3:0]         class_found;
  logic [ENTRIES-1:0] overall_first;
  logic [1:0]         first_class;
  logic [8:0]         class_base [4];
  logic [ENTRIES-1:0] selected;
  logic [ENTRIES-1:0] remaining;
  logic               tail_group;
  logic [2:0]         group_beats;
  logic               active;
  logic [3:0]         bank_enable;
  logic [3:0]         tail_mask;
  logic [1:0]         bank_class [4];

  // list loading
  assign nb_ready = !full[load_buffer] && !flush;
  assign row_base = nb_row * 9'(group_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_buffer <= 1'b0;
      load_index <= '0;
    end else if (flush) begin
      load_buffer <= 1'b0;
      load_index <= '0;
    end else if (nb_valid && nb_ready) begin
      if (nb_last) begin
        load_buffer <= !load_buffer;
        load_index <= '0;
      end else begin
        load_index <= load_index + 6'd1;
      end
    end
  end

  // Entries written to each buffer, so the reader needs no compare with the
  // load index on its address path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else if (flush) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      if (symbol_done) begin
        written[read_buffer] <= '0;
      end
      if (nb_valid && nb_ready) begin
        written[load_buffer][load_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nb_valid && nb_ready) begin
      base_store[load_buffer][load_index] <= row_base;
      class_store[load_buffer][load_index] <= nb_row[1:0];
      if (nb_last) begin
        length_store[load_buffer] <= load_index + 6'd1;
        esi_store[load_buffer] <= nb_esi;
      end
    end
  end

  // candidate neighbours of this cycle
  assign tail_group = group == group_count - 4'd1 && tail_beats != 2'd0;
  assign group_beats = tail_group ? {1'b0, tail_beats} : 3'd4;
  assign complete = full[read_buffer];
  assign unread = open ? pending : '1;

  // Tails pack by the classes of the whole list, so they wait for it.
  assign loaded = complete || !tail_group ? written[read_buffer] : '0;

  assign candidates = unread & loaded;
  // Credits are taken at a group's last read, so that the group's own reads
  // never wait for entries that only its push needs.
  assign active = go && candidates != '0 && (!group_done || credits >= 5'(group_beats));

  assign overall_first = candidates & (~candidates + 1'b1);

  always_comb begin
    first_class = 2'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (overall_first[index]) begin
        first_class = class_store[read_buffer][index];
      end
    end
  end

  for (genvar row_class = 0; row_class < 4; row_class++) begin : g_class
    logic [ENTRIES-1:0] members;

    always_comb begin
      for (int index = 0; index < ENTRIES; index++) begin
        members[index] = candidates[index] && 32'(class_store[read_buffer][index]) == row_class;
      end
    end

    assign class_first[row_class] = members & (~members + 1'b1);
    assign class_found[row_class] = members != '0;

    always_comb begin
      class_base[row_class] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (class_first[row_class][index]) begin
          class_base[row_class] = class_base[row_class] | base_store[read_buffer][index];
        end
      end
    end
  end

  // bank assignment
  always_comb begin
    case (tail_beats)
      2'd1: tail_mask = 4'b0001;
      2'd2: tail_mask = 4'b0011;
      default: tail_mask = 4'b0111;
    endcase
    selected = overall_first;
    bank_enable = 4'b0000;
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - first_class;
      bank_class[bank] = first_class;
      if (tail_group && tail_beats == 2'd1) begin
        bank_class[bank] = 2'(bank);
        bank_enable[bank] = class_found[bank];
      end else if (tail_group && tail_beats == 2'd2) begin
        if (offset >= 2'd2) begin
          bank_class[bank] = first_class + 2'd2;
        end
        bank_enable[bank] = class_found[bank_class[bank]];
      end else if (tail_group) begin
        bank_enable[bank] = tail_mask[offset];
      end else begin
        bank_enable[bank] = 1'b1;
      end
    end
    if (tail_group && tail_beats == 2'd1) begin
      selected = class_first[0] | class_first[1] | class_first[2] | class_first[3];
    end else if (tail_group && tail_beats == 2'd2) begin
      selected = class_first[first_class] | class_first[first_class + 2'd2];
    end
  end

  // Active depends on the selection, so the enables are gated after it.
  assign rd_mask = active ? bank_enable : 4'b0000;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_addr[9*bank +: 9] = class_base[bank_class[bank]] + 9'(group);
      rd_lane[2*bank +: 2] = 2'(bank) - bank_class[bank];
    end
  end

  assign remaining = candidates & ~selected;
  assign group_done = complete && remaining == '0;
  assign clear = active && !open;
  assign reserve = active && group_done ? group_beats : 3'd0;
  assign push = active && group_done ? group_beats : 3'd0;
  assign push_first = group == 4'd0;
  assign esi = esi_store[read_buffer];
  assign symbol_done = active && group_done && group == group_count - 4'd1;

  // group and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      read_buffer <= 1'b0;
      group <= '0;
      open <= 1'b0;
      pending <= '0;
    end else if (flush) begin
      full <= '0;
      read_buffer <= 1'b0;
      group <= '0;
      open <= 1'b0;
    end else begin
      if (nb_valid && nb_ready && nb_last) begin
        full[load_buffer] <= 1'b1;
      end
      if (active) begin
        pending <= unread & ~selected;
        open <= !group_done;
        if (group_done) begin
          if (symbol_done) begin
            group <= '0;
            full[read_buffer] <= 1'b0;
            read_buffer <= !read_buffer;
          end else begin
            group <= group + 4'd1;
          end
        end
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

  // A list longer than the 33 entries of a buffer would overwrite its neighbour.
  list_length: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (nb_valid && nb_ready) |-> load_index < 6'(ENTRIES));
  list_not_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    full[read_buffer] |-> length_store[read_buffer] != 6'd0);

  written_matches_length: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    complete |-> written[read_buffer] == (ENTRIES'(1) << length_store[read_buffer]) - ENTRIES'(1));

  // The last entry of a list comes with its end, so an open group always has
  // an entry to read once its list is complete.
  open_group_reads: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (open && complete) |-> candidates != '0);

  // Every selected neighbour must get its own banks, so the reads of one
  // cycle add up to the banks enabled.
  reads_match_banks: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active |-> $countones(rd_mask) == $countones(selected) * 32'(group_beats));

endmodule
