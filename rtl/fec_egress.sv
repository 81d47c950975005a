// Egress: pops the four slices in lockstep and drives the AXI4-Stream output
//
// The scheduler announces every group that enters the slice FIFOs, and the
// announcement is delayed here so that a pop never reaches a slice before its
// group. Pops are issued while the four-entry egress FIFO, counted with the
// pops still in flight, has room. The FIFO head is the egress register itself,
// and m_axis_tready drives its load enable with no register in between, so the
// output advances on the edge of every transfer. Each slice gets its own pop
// register, so that each can sit at its slice's east edge.

module fec_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  logic         scan_en,

  input  logic         sched_push_valid,
  input  logic [2:0]   sched_push_beats,
  input  logic         sched_push_first,
  input  logic [23:0]  sched_push_esi,
  input  logic [7:0]   sched_push_sbn,
  input  logic [5:0]   sched_push_symbol_beats,
  output logic         eg_credit,

  output logic [3:0]   out_pop,
  input  logic [255:0] out_data,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tuser
);

  localparam int SYMBOLS = 8;

  typedef struct packed {
    logic [23:0] esi;
    logic [7:0]  sbn;
    logic [5:0]  beats;
  } symbol_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [31:0]  user;
  } beat_t;

  // announcements, two cycles to match the slice pipeline
  logic        announce_valid;
  logic [2:0]  announce_beats;
  logic        announce_first;
  symbol_t     announce_symbol;
  logic        ready_valid;
  logic [2:0]  ready_beats;
  logic        ready_first;
  symbol_t     ready_symbol;

  // symbols with beats in the slices or in flight
  symbol_t     symbol_queue [SYMBOLS];
  logic [2:0]  symbol_write;
  logic [2:0]  symbol_read;
  logic [3:0]  symbol_count;
  logic [5:0]  beat_index;
  symbol_t     head_symbol;

  // pops
  logic [4:0]  available;
  logic        pop_sent;
  logic        pop_slice;
  logic        pop_data;
  logic        pop_allowed;
  logic [2:0]  occupancy;
  logic        pop_next;

  // egress FIFO: the head register and three entries behind it
  beat_t       arriving;
  beat_t       entry [3];
  logic        entry_store;
  logic [1:0]  entry_write;
  logic [1:0]  entry_read;
  logic [1:0]  entry_count;
  logic [2:0]  entry_load;
  logic [2:0]  entry_clk;
  logic        entry_taken;
  logic        head_load;
  logic        head_has_beat;
  logic        head_clk;
  beat_t       oldest;
  beat_t       head_next;

  // Next values for either value of m_axis_tready. They are kept as nets so
  // that synthesis leaves the pin one multiplexer in front of each register.
  (* keep *) logic       pop_if_ready;
  (* keep *) logic       pop_if_stalled;
  (* keep *) logic [1:0] read_if_ready;
  (* keep *) logic [1:0] count_if_ready;
  (* keep *) logic [1:0] count_if_stalled;
  (* keep *) logic       valid_if_ready;
  (* keep *) logic       valid_if_stalled;

  // announcement delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announce_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      announce_valid <= sched_push_valid;
      ready_valid <= announce_valid;
    end
  end

  always_ff @(posedge clk) begin
    announce_beats <= sched_push_beats;
    announce_first <= sched_push_first;
    announce_symbol.esi <= sched_push_esi;
    announce_symbol.sbn <= sched_push_sbn;
    announce_symbol.beats <= sched_push_symbol_beats;
    ready_beats <= announce_beats;
    ready_first <= announce_first;
    ready_symbol <= announce_symbol;
  end

  // symbol queue
  always_ff @(posedge clk) begin
    if (ready_valid && ready_first) begin
      symbol_queue[symbol_write] <= ready_symbol;
    end
  end

  assign head_symbol = symbol_queue[symbol_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write <= '0;
      symbol_read <= '0;
      symbol_count <= '0;
      beat_index <= '0;
    end else begin
      if (ready_valid && ready_first) begin
        symbol_write <= symbol_write + 3'd1;
      end
      if (pop_data) begin
        if (beat_index == head_symbol.beats - 6'd1) begin
          beat_index <= '0;
          symbol_read <= symbol_read + 3'd1;
        end else begin
          beat_index <= beat_index + 6'd1;
        end
      end
      symbol_count <= symbol_count + 4'(ready_valid && ready_first)
                    - 4'(pop_data && beat_index == head_symbol.beats - 6'd1);
    end
  end

  // pop decision
  // The available count takes a pop off one cycle late, from pop_sent, to keep
  // m_axis_tready out of the counter. A beat can be popped while more are
  // available than the pop just sent.
  assign pop_allowed = available != 5'(pop_sent);
  assign occupancy = 3'(m_axis_tvalid) + 3'(entry_count) + 3'(pop_sent) + 3'(pop_slice) + 3'(pop_data);
  assign pop_if_ready = pop_allowed && occupancy - 3'(m_axis_tvalid) < 3'd4;
  assign pop_if_stalled = pop_allowed && occupancy < 3'd4;
  assign pop_next = m_axis_tready ? pop_if_ready : pop_if_stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pop <= '0;
      pop_sent <= 1'b0;
    end else begin
      out_pop <= {4{pop_next}};
      pop_sent <= pop_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= '0;
      pop_slice <= 1'b0;
      pop_data <= 1'b0;
    end else begin
      available <= available + (ready_valid ? 5'(ready_beats) : 5'd0) - 5'(pop_sent);
      pop_slice <= pop_sent;
      pop_data <= pop_slice;
    end
  end

  assign eg_credit = pop_sent;

  // arriving beat and its sideband
  assign arriving.data = out_data;
  assign arriving.last = beat_index == head_symbol.beats - 6'd1;
  assign arriving.user = {head_symbol.sbn, head_symbol.esi};

  // FIFO entries
  // An arriving beat is stored whenever the head holds a beat, even if a
  // transfer moves it straight into the head in the same cycle. The entry is
  // then dropped by advancing the read pointer, which keeps m_axis_tready off
  // the entries' clock gates.
  assign entry_store = pop_data && m_axis_tvalid;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      entry_load[index] = entry_store && 32'(entry_write) == index;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_entry
    fec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    beat_t value;

    always_ff @(posedge entry_clk[index]) begin
      value <= arriving;
    end

    assign entry[index] = value;
  end

  // read side, for both values of m_axis_tready
  assign entry_taken = m_axis_tvalid && (entry_count != 2'd0 || pop_data);
  assign read_if_ready = !entry_taken ? entry_read : entry_read == 2'd2 ? 2'd0 : entry_read + 2'd1;
  assign count_if_ready = entry_count + 2'(entry_store) - 2'(entry_taken);
  assign count_if_stalled = entry_count + 2'(entry_store);
  assign valid_if_ready = entry_count != 2'd0 || pop_data;
  assign valid_if_stalled = m_axis_tvalid || pop_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
    end else begin
      if (entry_store) begin
        entry_write <= entry_write == 2'd2 ? 2'd0 : entry_write + 2'd1;
      end
      entry_read <= m_axis_tready ? read_if_ready : entry_read;
      entry_count <= m_axis_tready ? count_if_ready : count_if_stalled;
    end
  end

  // egress register
  assign head_load = !m_axis_tvalid || m_axis_tready;

  always_comb begin
    case (entry_read)
      2'd1: oldest = entry[1];
      2'd2: oldest = entry[2];
      default: oldest = entry[0];
    endcase
  end

  assign head_next = entry_count != 2'd0 ? oldest : arriving;

  fec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_axis_tdata <= head_next.data;
  end

  // The sideband loads only with a beat, and is reset, so that tlast and
  // tuser are never unknown while the head is empty. The framer stays out of
  // reset, so tvalid and the sideband change only on an edge. They clear on
  // the edge at which the core enters reset, and a beat on offer stays whole
  // until then.
  assign head_has_beat = entry_count != 2'd0 || pop_data;

  always_ff @(posedge clk) begin
    if (!rst_n_next) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (head_load && head_has_beat) begin
      m_axis_tlast <= head_next.last;
      m_axis_tuser <= head_next.user;
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= rst_n_next && (m_axis_tready ? valid_if_ready : valid_if_stalled);
  end

  // Checks begin once the reset has acted at an edge. Before the first
  // reset after power-up the registers hold a random state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // queue limits
  symbol_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ready_valid && ready_first && symbol_count == 4'(SYMBOLS)));
  symbol_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pop_data |-> symbol_count != 4'd0);
  entries_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(entry_store && entry_count == 2'd3));
  entries_behind_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    entry_count != 2'd0 |-> m_axis_tvalid);
  pop_counted: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop_sent && available == 5'd0));

  // A group whose last read issues while the output path is empty reaches the
  // egress register seven cycles after the issue (six after its announcement
  // arrives here) when m_axis_tready stays high, within the eight cycles that
  // the scheduler counts on.
  logic path_empty;

  assign path_empty = available == 5'd0 && !ready_valid && !pop_sent && !pop_slice && !pop_data
                   && entry_count == 2'd0;

  first_beat_latency: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ($past(announce_valid && path_empty && m_axis_tready, 6) && $past(m_axis_tready, 5)
     && $past(m_axis_tready, 4) && $past(m_axis_tready, 3) && $past(m_axis_tready, 2)
     && $past(m_axis_tready, 1)) |-> m_axis_tvalid);

endmodule
