// Tuple generator (RFC 6330, section 5.3.5.4)
//
// After tuple_start we derive A and B from J(K'), form y = B + X*A for the
// first ISI with a shift-and-add multiply, and then add A once per ISI. Each
// tuple takes six Rand values, read as two words from each table memory, so a
// tuple costs 12 read cycles. The four values that need a remainder go to
// their own reducer, and the finished tuples wait in a queue in front of the
// neighbour expansion.

module fec_tuple_gen
  import fec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  block_params_t seq_params,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          tuple_start,

  output logic [1:0]    tbl_mem_en,
  output logic [8:0]    tbl_mem_addr0,
  output logic [8:0]    tbl_mem_addr1,
  input  logic [31:0]   tbl_mem_rdata0,
  input  logic [31:0]   tbl_mem_rdata1,

  output logic          nb_valid,
  input  logic          nb_ready,
  output logic [8:0]    nb_row,
  output logic          nb_last,
  output logic [23:0]   nb_esi
);

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_CONSTANTS,
    SETUP_DERIVE,
    SETUP_MULTIPLY,
    SETUP_OFFSET,
    SETUP_RUN
  } setup_state_t;

  // Reads are ordered by how long their result takes: the four reduced
  // values first, then v for Deg, then the bit for d1. Every field of a tuple
  // is then written before its push and not again until after it.
  localparam int SLOT_A  = 0;
  localparam int SLOT_B  = 1;
  localparam int SLOT_A1 = 2;
  localparam int SLOT_B1 = 3;
  localparam int SLOT_V  = 4;
  localparam int SLOT_D1 = 5;

  localparam int QUEUE_DEPTH = 8;

  setup_state_t setup_state;
  logic [4:0]   multiply_count;

  // block constants
  logic         constants_clk;
  logic [9:0]   k;
  logic [9:0]   k_prime;
  logic [9:0]   w;
  logic [9:0]   p;
  logic [9:0]   p1;
  logic [9:0]   j;
  logic [23:0]  first_isi;
  logic         derived_clk;
  logic [9:0]   k_minus_1;
  logic [9:0]   k_prime_minus_1;
  logic [9:0]   w_minus_1;
  logic [9:0]   w_minus_2;
  logic [9:0]   p1_minus_1;
  logic [9:0]   padding_span;
  logic         first_below_k;
  logic [23:0]  first_esi;
  logic [20:0]  step_a;
  logic [23:0]  offset_b;

  logic [23:0]  isi;
  logic [31:0]  y;
  logic [23:0]  tuples_left;
  logic         padding;
  logic         padding_next;
  logic         credit;
  logic         start_read;
  logic         step_isi;

  logic         reading;
  logic [3:0]   phase;
  logic [2:0]   slot;
  logic [7:0]   rand_index;
  logic [31:0]  rand_arg;

  logic [2:0]   tag_valid;
  logic [2:0]   tag_slot [3];
  logic [2:0]   tag_half;
  logic [31:0]  partial;
  logic [31:0]  rand_value;
  logic         rand_done;

  logic [3:0]   reduce_load;
  logic [9:0]   reduce_modulus [4];
  logic [3:0]   reduce_done;
  logic [9:0]   reduce_result [4];
  logic         degree_valid;
  logic [4:0]   degree;
  logic [9:0]   field_a;
  logic [9:0]   field_b;
  logic [9:0]   field_a1;
  logic         field_d1_bit;
  logic [1:0]   tuple_d1;
  logic         push;
  logic [1:0]   in_flight;

  logic [46:0]  queue_head;
  logic [3:0]   queue_count;
  logic         queue_pop;
  logic         flush;
  logic         esi_load;

  assign flush = tuple_start;

  // setup sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      multiply_count <= '0;
    end else if (tuple_start) begin
      setup_state <= SETUP_CONSTANTS;
      multiply_count <= '0;
    end else begin
      case (setup_state)
        SETUP_CONSTANTS: begin
          setup_state <= SETUP_DERIVE;
        end
        SETUP_DERIVE: begin
          setup_state <= SETUP_MULTIPLY;
          multiply_count <= 5'd23;
        end
        SETUP_MULTIPLY: begin
          multiply_count <= multiply_count - 5'd1;
          if (multiply_count == 5'd0) begin
            setup_state <= SETUP_OFFSET;
          end
        end
        SETUP_OFFSET: begin
          setup_state <= SETUP_RUN;
        end
        default: begin
        end
      endcase
    end
  end

  fec_clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (setup_state == SETUP_CONSTANTS),
    .test_enable (scan_en),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    k <= seq_params.k;
    k_prime <= seq_params.k_prime;
    w <= seq_params.w;
    p <= seq_params.p;
    p1 <= seq_params.p1;
    j <= seq_params.j;
    first_isi <= seq_params.first_isi;
  end

  fec_clock_gate u_derived_gate (
    .clk         (clk),
    .enable      (setup_state == SETUP_DERIVE),
    .test_enable (scan_en),
    .gated_clk   (derived_clk)
  );

  // A = 53591 + 997 J made odd, B = 10267 (J + 1)
  always_ff @(posedge derived_clk) begin
    k_minus_1 <= k - 10'd1;
    k_prime_minus_1 <= k_prime - 10'd1;
    w_minus_1 <= w - 10'd1;
    w_minus_2 <= w - 10'd2;
    p1_minus_1 <= p1 - 10'd1;
    padding_span <= k_prime - k;
    first_below_k <= first_isi < 24'(k);
    step_a <= (21'd53591 + 21'(j) * 21'd997) | 21'd1;
    offset_b <= 24'd10267 * (24'(j) + 24'd1);
  end

  // ESI = X below K, X - (K' - K) from K' on
  assign esi_load = setup_state == SETUP_OFFSET;
  assign first_esi = first_below_k ? first_isi : first_isi - 24'(padding_span);

  // ISI and y
  assign padding = isi >= 24'(k) && isi < 24'(k_prime);
  assign padding_next = isi >= 24'(k_minus_1) && isi < 24'(k_prime_minus_1);
  assign credit = 4'(in_flight) + queue_count < 4'(QUEUE_DEPTH);
  assign step_isi = setup_state == SETUP_RUN && (reading ? phase == 4'd11 : padding);
  assign start_read = setup_state == SETUP_RUN && tuples_left != 24'd0 && credit &&
                      (reading ? phase == 4'd11 && !padding_next : !padding);

  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_CONSTANTS: begin
        y <= '0;
        isi <= seq_params.first_isi;
      end
      SETUP_MULTIPLY: begin
        y <= {y[30:0], 1'b0} + (isi[23] ? 32'(step_a) : 32'd0);
        isi <= {isi[22:0], 1'b0};
      end
      SETUP_OFFSET: begin
        y <= y + 32'(offset_b);
        isi <= first_isi;
      end
      default: begin
        if (step_isi) begin
          y <= y + 32'(step_a);
          isi <= isi + 24'd1;
        end
      end
    endcase
  end

  // table reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      phase <= '0;
      tuples_left <= '0;
    end else if (tuple_start) begin
      reading <= 1'b0;
      phase <= '0;
      tuples_left <= seq_params.repair_count;
    end else begin
      if (start_read) begin
        reading <= 1'b1;
        phase <= '0;
        tuples_left <= tuples_left - 24'd1;
      end else if (reading) begin
        reading <= phase != 4'd11;
        phase <= phase + 4'd1;
      end
    end
  end

  // Rand[y, i, m] for i = 0, 1, 2 and Rand[X, i, m] for i = 3, 4, 5
  assign slot = phase[3:1];

  always_comb begin
    case (slot)
      3'(SLOT_A):  rand_index = 8'd1;
      3'(SLOT_B):  rand_index = 8'd2;
      3'(SLOT_A1): rand_index = 8'd4;
      3'(SLOT_B1): rand_index = 8'd5;
      3'(SLOT_V):  rand_index = 8'd0;
      default:     rand_index = 8'd3;
    endcase
  end

  assign rand_arg = (slot == 3'(SLOT_A1) || slot == 3'(SLOT_B1) || slot == 3'(SLOT_D1)) ?
                    {8'd0, isi} : y;

  // V0 and V2 in the first cycle of a pair, V1 and V3 in the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_mem_en <= '0;
    end else begin
      tbl_mem_en <= {2{reading && !tuple_start}};
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      tbl_mem_addr0 <= {1'b1, rand_arg[15:8] + rand_index};
      tbl_mem_addr1 <= {1'b1, rand_arg[31:24] + rand_index};
    end else begin
      tbl_mem_addr0 <= {1'b0, rand_arg[7:0] + rand_index};
      tbl_mem_addr1 <= {1'b0, rand_arg[23:16] + rand_index};
    end
  end

  // read data arrives three cycles after the phase that asked for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (tuple_start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
    tag_half <= {tag_half[1:0], phase[0]};
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_half[2]) begin
      partial <= tbl_mem_rdata0 ^ tbl_mem_rdata1;
    end
  end

  assign rand_value = partial ^ tbl_mem_rdata0 ^ tbl_mem_rdata1;
  assign rand_done = tag_valid[2] && tag_half[2] && !tuple_start;

  // remainders
  assign reduce_modulus[0] = w_minus_1;
  assign reduce_modulus[1] = w;
  assign reduce_modulus[2] = p1_minus_1;
  assign reduce_modulus[3] = p1;

  for (genvar i = 0; i < 4; i++) begin : g_reduce
    assign reduce_load[i] = rand_done && tag_slot[2] == 3'(i);

    fec_tuple_reduce u_reduce (
      .clk     (clk),
      .rst_n   (rst_n),
      .flush   (flush),
      .load    (reduce_load[i]),
      .value   (rand_value),
      .modulus (reduce_modulus[i]),
      .done    (reduce_done[i]),
      .result  (reduce_result[i])
    );
  end

  fec_tuple_deg u_deg (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .valid_in  (rand_done && tag_slot[2] == 3'(SLOT_V)),
    .v         (rand_value[19:0]),
    .limit     (w_minus_2),
    .valid_out (degree_valid),
    .degree    (degree)
  );

  // tuple fields
  always_ff @(posedge clk) begin
    if (reduce_done[SLOT_A]) begin
      field_a <= reduce_result[SLOT_A] + 10'd1;
    end
    if (reduce_done[SLOT_B]) begin
      field_b <= reduce_result[SLOT_B];
    end
    if (reduce_done[SLOT_A1]) begin
      field_a1 <= reduce_result[SLOT_A1] + 10'd1;
    end
    if (rand_done && tag_slot[2] == 3'(SLOT_D1)) begin
      field_d1_bit <= rand_value[0];
    end
  end

  assign tuple_d1 = (degree < 5'd4 && field_d1_bit) ? 2'd3 : 2'd2;
  assign push = reduce_done[SLOT_B1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (tuple_start) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(start_read) - 2'(push);
    end
  end

  fec_tuple_queue #(
    .WIDTH (47),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .push      (push),
    .push_data ({degree, field_a, field_b, tuple_d1, field_a1, reduce_result[SLOT_B1]}),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  fec_tuple_expand u_expand (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .w           (w),
    .p           (p),
    .p1          (p1),
    .esi_load    (esi_load),
    .esi_first   (first_esi),
    .tuple_valid (queue_count != 4'd0),
    .tuple_d     (queue_head[46:42]),
    .tuple_a     (queue_head[41:32]),
    .tuple_b     (queue_head[31:22]),
    .tuple_d1    (queue_head[21:20]),
    .tuple_a1    (queue_head[19:10]),
    .tuple_b1    (queue_head[9:0]),
    .tuple_pop   (queue_pop),
    .nb_valid    (nb_valid),
    .nb_ready    (nb_ready),
    .nb_row      (nb_row),
    .nb_last     (nb_last),
    .nb_esi      (nb_esi)
  );

  // verilator lint_off SYNCASYNCNET
  // Every field of a tuple must be complete at its push and must not be
  // overwritten by the next tuple before it.
  logic [4:0] field_write;
  logic [4:0] field_written;

  assign field_write = {degree_valid, rand_done && tag_slot[2] == 3'(SLOT_D1),
                        reduce_done[SLOT_A1], reduce_done[SLOT_B], reduce_done[SLOT_A]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_written <= '0;
    end else if (tuple_start) begin
      field_written <= '0;
    end else if (push) begin
      field_written <= field_write;
    end else begin
      field_written <= field_written | field_write;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> field_written == 5'b11111);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (field_written & field_write) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_flight != 2'd3);
  // verilator lint_on SYNCASYNCNET

endmodule
