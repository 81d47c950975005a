// AXI4-Stream sink for the testbench: drives m_axis_tready and checks every
// beat against the queue of expected beats

module fec_tb_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tlast,
  input  logic [31:0]  m_axis_tuser,
  output logic         m_axis_tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fec_tb_pkg::*;

  // tready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  logic [288:0] lines [0:MAX_EXPECT_BEATS-1];
  logic [255:0] made_data [0:MAX_MADE_BEATS-1];
  int           made_count = 0;

  beat_t  expected [$];
  beat_t  dropped [$];
  int     ready_mode = READY_HIGH;
  int     ready_low_percent = 0;
  longint cycle = 0;
  longint last_beat_cycle = 0;
  int     beats_seen = 0;
  int     beats_flushed = 0;
  bit     verbose = 0;
  bit     checks_on = 0;
  realtime reset_time = 0.0;

  // clk edges after the assertion of rst_n, while it is low
  int reset_edges = 0;

  // per slot: first and last repair beat, source and repair beat counts
  longint repair_first [0:MAX_SLOTS-1];
  longint repair_last [0:MAX_SLOTS-1];
  int     repair_beats [0:MAX_SLOTS-1];
  int     source_beats [0:MAX_SLOTS-1];

  initial begin
    m_axis_tready = 1'b1;
    for (int i = 0; i < MAX_SLOTS; i++) begin
      repair_first[i] = 0;
      repair_last[i] = 0;
      repair_beats[i] = 0;
      source_beats[i] = 0;
    end
  end

  task automatic load(input string path);
    for (int i = 0; i < MAX_EXPECT_BEATS; i++) lines[i] = '1;
    $readmemh(path, lines);
  endtask

  function automatic bit holds(input int count);
    if (count < 1 || count > MAX_EXPECT_BEATS) return 0;
    if (lines[count - 1] === '1) return 0;
    return count == MAX_EXPECT_BEATS || lines[count] === '1;
  endfunction

  function automatic void push(input beat_t beat);
    expected.push_back(beat);
  endfunction

  function automatic void push_made(input beat_t beat, input logic [255:0] data);
    beat.made = 1'b1;
    beat.line = 32'(made_count % MAX_MADE_BEATS);
    made_data[made_count % MAX_MADE_BEATS] = data;
    made_count++;
    expected.push_back(beat);
  endfunction

  // Beats in the output path are lost when rst_n is asserted.
  function automatic int flush();
    int count;
    count = expected.size();
    beats_flushed += count;
    expected.delete();
    return count;
  endfunction

  // At rst_n the output path is dropped. Its beats stay known for the edges
  // at which a transfer can still complete.
  function automatic void drop_path();
    beats_flushed += expected.size();
    dropped = expected;
    expected.delete();
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  // beat check, against the dropped path at an edge after rst_n fell
  task automatic take_beat(input bit in_reset);
    beat_t        beat;
    logic [255:0] data;
    string        kind;
    string        where;
    where = in_reset ? $sformatf(" at clk edge %0d after rst_n fell", reset_edges) : "";
    if (in_reset ? dropped.size() == 0 : expected.size() == 0) begin
      fail($sformatf("output beat %0d%s not expected: tuser 0x%08h tlast %b tdata 0x%064h",
                     beats_seen, where, m_axis_tuser, m_axis_tlast, m_axis_tdata));
      beats_seen++;
      return;
    end
    if (verbose) $display("%0.3f ns output beat %0d%s: tuser 0x%08h tlast %b tdata 0x%064h", $realtime, beats_seen,
                          where, m_axis_tuser, m_axis_tlast, m_axis_tdata);
    // Read, then delete: the simulator merges two arms that assign beat from
    // pop_front into one conditional that pops both queues.
    if (in_reset) begin
      beat = dropped[0];
      dropped.delete(0);
    end else begin
      beat = expected[0];
      expected.delete(0);
    end
    if (beat.zero) data = 256'd0;
    else if (beat.made) data = made_data[beat.line];
    else data = lines[beat.line][255:0];
    if (beat.zero) kind = "zero fill";
    else if (beat.repair) kind = "repair";
    else kind = "source";
    if (m_axis_tdata !== data || m_axis_tuser !== beat.user || m_axis_tlast !== beat.last) begin
      fail($sformatf("output beat %0d%s (cycle %0d, SBN %0d ESI %0d beat %0d, %s, expect line %0d) differs: tuser 0x%08h expected 0x%08h, tlast %b expected %b, tdata %s",
                     beats_seen, where, cycle, beat.user[31:24], beat.user[23:0], beat.beat, kind, beat.line,
                     m_axis_tuser, beat.user, m_axis_tlast, beat.last,
                     m_axis_tdata === data ? "equal" :
                     $sformatf("0x%064h expected 0x%064h", m_axis_tdata, data)));
    end
    if (beat.repair) begin
      if (repair_beats[beat.slot] == 0) repair_first[beat.slot] = cycle;
      repair_last[beat.slot] = cycle;
      repair_beats[beat.slot]++;
    end else begin
      source_beats[beat.slot]++;
    end
    beats_seen++;
    last_beat_cycle = cycle;
  endtask

  // Beats can still pass at the edges before RESET_PORT_EDGE. They belong to
  // the output path that the reset drops and must be its next beats.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      reset_edges = 0;
      dropped.delete();
    end else if ($realtime != reset_time) begin
      reset_edges++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (rst_n === 1'b1) take_beat(1'b0);
      else if (checks_on && reset_edges < RESET_PORT_EDGE) take_beat(1'b1);
    end
    if (checks_on && reset_edges >= RESET_PORT_EDGE && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b at clk edge %0d after rst_n fell", m_axis_tvalid, reset_edges));
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    case (ready_mode)
      READY_HIGH:   m_axis_tready = 1'b1;
      READY_TOGGLE: m_axis_tready = ~m_axis_tready;
      READY_RANDOM: m_axis_tready = int'($urandom % 100) >= ready_low_percent;
      default:      m_axis_tready = 1'b0;
    endcase
  end

  // Review finding R1: a stalled beat holds until it is taken.
  property beat_holds;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (m_axis_tvalid && !m_axis_tready) |=>
        (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast));
  endproperty

  r1_beat_holds: assert property (beat_holds)
    else fail($sformatf("R1: stalled output beat changed or was withdrawn (tvalid %b tuser 0x%08h tlast %b)",
                        m_axis_tvalid, m_axis_tuser, m_axis_tlast));

endmodule
