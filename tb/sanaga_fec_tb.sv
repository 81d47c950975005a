// Self-checking top-level testbench of sanaga_fec, one run for each +test=NAME

module sanaga_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fec_tb_pkg::*;

  // clocks and resets
  real  period_ns = 8.533;
  real  pclk_offset_ns = 0.0;
  int   clk_high_ps;
  int   clk_low_ps;
  int   seed = 1;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // ports
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [31:0]  m_axis_tuser;
  logic [11:0]  s_apb_paddr;
  logic         s_apb_psel;
  logic         s_apb_penable;
  logic         s_apb_pwrite;
  logic [31:0]  s_apb_pwdata;
  logic [3:0]   s_apb_pstrb;
  logic [2:0]   s_apb_pprot;
  logic [31:0]  s_apb_prdata;
  logic         s_apb_pready;
  logic         s_apb_pslverr;
  logic [22:0]  scan_out;

  sanaga_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .s_apb_paddr   (s_apb_paddr),
    .s_apb_psel    (s_apb_psel),
    .s_apb_penable (s_apb_penable),
    .s_apb_pwrite  (s_apb_pwrite),
    .s_apb_pwdata  (s_apb_pwdata),
    .s_apb_pstrb   (s_apb_pstrb),
    .s_apb_pprot   (s_apb_pprot),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  fec_tb_source u_source (
    .clk           (clk),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast)
  );

  fec_tb_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  fec_tb_apb_master u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .s_apb_paddr   (s_apb_paddr),
    .s_apb_psel    (s_apb_psel),
    .s_apb_penable (s_apb_penable),
    .s_apb_pwrite  (s_apb_pwrite),
    .s_apb_pwdata  (s_apb_pwdata),
    .s_apb_pstrb   (s_apb_pstrb),
    .s_apb_pprot   (s_apb_pprot),
    .s_apb_prdata  (s_apb_prdata),
    .s_apb_pready  (s_apb_pready),
    .s_apb_pslverr (s_apb_pslverr)
  );

  // ---------------------------------------------------------------------
  // Case data

  logic [31:0] counts [0:3];
  logic [31:0] block_words [0:MAX_BLOCKS*BLOCK_WORDS-1];
  logic [63:0] op_words [0:1023];
  logic [31:0] table_words [0:1023];

  bit          case_loaded = 0;
  int          block_count = 0;
  int          source_total = 0;
  int          expect_total = 0;
  staging_t    block_set [0:MAX_BLOCKS-1];
  logic [31:0] block_commit [0:MAX_BLOCKS-1];
  logic [7:0]  block_sbn [0:MAX_BLOCKS-1];
  logic [31:0] span_words [0:2*MAX_BLOCKS-1];
  int          source_offset [0:MAX_BLOCKS-1];
  int          expect_offset [0:MAX_BLOCKS-1];

  // runs
  localparam int RUN_WORKLOAD     = 1;
  localparam int RUN_BACKPRESSURE = 2;
  localparam int RUN_SIZES        = 3;
  localparam int RUN_SMALL_K      = 4;
  localparam int RUN_BURST        = 5;
  localparam int RUN_HAZARD       = 6;
  localparam int RUN_REENCODE     = 7;
  localparam int RUN_BACK_TO_BACK = 8;
  localparam int RUN_APB          = 9;
  localparam int RUN_PRESET_WRITE = 10;
  localparam int RUN_RESETS       = 11;
  localparam int RUN_TLAST        = 12;

  int selected = 0;

  // bench state
  real        watchdog_ns = 3.0e6;
  bit         port_checks = 0;
  int         apb_edges_after_reset = 1000;
  logic [7:0] sbn_next = 8'd0;
  bit         sbn_load_pending = 0;
  logic [7:0] sbn_load_value = 8'd0;
  staging_t   staged;
  int         next_slot = 0;
  int         slot_block [0:MAX_SLOTS-1];
  int         commits_done = -1;
  bit         engine_busy = 0;
  realtime    core_reset_time = 0.0;
  realtime    apb_reset_time = 0.0;
  int         engine_sent = 0;

  // ---------------------------------------------------------------------
  // Port rules around resets

  // clk edges after the assertion of rst_n, while it is low, and after its
  // release, up to RELEASE_PORT_EDGE + 1
  int core_reset_edges = 0;
  int core_release_edges = 0;

  // transfers at each edge before RESET_PORT_EDGE, source and output port
  int source_reset_transfers [1:RESET_PORT_EDGE-1];
  int output_reset_transfers [1:RESET_PORT_EDGE-1];

  initial begin
    for (int n = 1; n < RESET_PORT_EDGE; n++) begin
      source_reset_transfers[n] = 0;
      output_reset_transfers[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) core_reset_edges = 0;
    else if ($realtime != core_reset_time) core_reset_edges++;
    if (port_checks && core_reset_edges >= 1 && core_reset_edges < RESET_PORT_EDGE) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) source_reset_transfers[core_reset_edges]++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_reset_transfers[core_reset_edges]++;
    end
    if (port_checks && core_reset_edges >= RESET_PORT_EDGE && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is %b at clk edge %0d after rst_n fell", s_axis_tready, core_reset_edges));
    end
    if (rst_n !== 1'b1) core_release_edges = 0;
    else if (core_release_edges <= RELEASE_PORT_EDGE) core_release_edges++;
    if (port_checks && core_release_edges >= 1 && core_release_edges <= RELEASE_PORT_EDGE
        && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b at clk edge %0d after rst_n rose, before the core leaves reset",
                     s_axis_tready, m_axis_tvalid, core_release_edges));
    end
    if (port_checks && $isunknown({m_axis_tvalid, s_axis_tready})) begin
      fail($sformatf("unknown control output: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid, s_axis_tready));
    end
  end

  always @(posedge pclk) begin
    if (!port_checks) begin
      apb_edges_after_reset <= 1000;
    end else if (presetn !== 1'b1) begin
      apb_edges_after_reset <= 0;
      if ($realtime != apb_reset_time && s_apb_psel && s_apb_penable && s_apb_pready === 1'b1) begin
        fail("APB transfer answered while presetn is low");
      end
    end else begin
      if (apb_edges_after_reset < 2 && s_apb_psel && s_apb_penable && s_apb_pready === 1'b1) begin
        fail($sformatf("APB transfer answered at pclk edge %0d after presetn rose, expected from the third",
                       apb_edges_after_reset + 1));
      end
      if (apb_edges_after_reset < 1000) apb_edges_after_reset <= apb_edges_after_reset + 1;
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Case loading

  task automatic load_case(input string name);
    string directory;
    int    k;
    int    beats;
    int    repair;
    int    source_sum;
    int    expect_sum;
    directory = {"tests/cases/", name, "/"};
    case_loaded = 0;
    for (int i = 0; i < 4; i++) counts[i] = '1;
    for (int i = 0; i < MAX_BLOCKS * BLOCK_WORDS; i++) block_words[i] = '1;
    for (int i = 0; i < 2 * MAX_BLOCKS; i++) span_words[i] = '1;
    for (int i = 0; i < 1024; i++) begin
      op_words[i] = '1;
      table_words[i] = '1;
    end
    $readmemh({directory, "counts.hex"}, counts);
    $readmemh({directory, "blocks.hex"}, block_words);
    $readmemh({directory, "spans.hex"}, span_words);
    $readmemh({directory, "ops.hex"}, op_words);
    $readmemh({directory, "tables.hex"}, table_words);
    u_source.load({directory, "source.hex"});
    u_sink.load({directory, "expect.hex"});

    block_count = int'(counts[0]);
    source_total = int'(counts[1]);
    expect_total = int'(counts[2]);
    if (counts[3] === '1 || block_count < 1 || block_count > MAX_BLOCKS
        || counts[3] != 32'(block_count * BLOCK_WORDS)
        || source_total < 1 || source_total > MAX_SOURCE_BEATS
        || expect_total < 1 || expect_total > MAX_EXPECT_BEATS) begin
      fail($sformatf("case %s: counts.hex missing or out of range (%h %h %h %h)",
                     name, counts[0], counts[1], counts[2], counts[3]));
      return;
    end
    if (block_words[block_count * BLOCK_WORDS - 1] === '1
        || (block_count < MAX_BLOCKS && block_words[block_count * BLOCK_WORDS] !== '1)) begin
      fail($sformatf("case %s: blocks.hex does not hold %0d words", name, block_count * BLOCK_WORDS));
    end
    if (span_words[2 * block_count - 1] === '1
        || (block_count < MAX_BLOCKS && span_words[2 * block_count] !== '1)) begin
      fail($sformatf("case %s: spans.hex does not hold %0d words", name, 2 * block_count));
    end
    if (op_words[1023] === '1 || table_words[1023] === '1) begin
      fail($sformatf("case %s: ops.hex or tables.hex holds fewer than 1024 words", name));
    end
    if (!u_source.holds(source_total)) fail($sformatf("case %s: source.hex does not hold %0d beats", name, source_total));
    if (!u_sink.holds(expect_total)) fail($sformatf("case %s: expect.hex does not hold %0d beats", name, expect_total));

    source_sum = 0;
    expect_sum = 0;
    for (int b = 0; b < block_count; b++) begin
      for (int i = 0; i < 9; i++) begin
        block_set[b][(8 - i) * 32 +: 32] = block_words[b * BLOCK_WORDS + i];
      end
      block_commit[b] = block_words[b * BLOCK_WORDS + 9];
      block_sbn[b] = block_words[b * BLOCK_WORDS + 10][7:0];
      k = field_k(block_set[b]);
      beats = field_beats(block_set[b]);
      repair = field_repair_count(block_set[b]);
      if (!set_valid(block_set[b])) fail($sformatf("case %s: block %0d has a parameter set that a commit refuses", name, b));
      if (block_words[b * BLOCK_WORDS + 11] != 32'(k * beats)) begin
        fail($sformatf("case %s: block %0d gives %0d source beats, K*B is %0d",
                       name, b, block_words[b * BLOCK_WORDS + 11], k * beats));
      end
      if (block_commit[b][0] !== 1'b1) fail($sformatf("case %s: block %0d has COMMIT value 0x%h", name, b, block_commit[b]));
      source_offset[b] = source_sum;
      expect_offset[b] = expect_sum;
      source_sum += k * beats;
      expect_sum += (k + repair) * beats;
    end
    if (source_sum != source_total || expect_sum != expect_total) begin
      fail($sformatf("case %s: blocks add up to %0d source and %0d output beats, counts.hex gives %0d and %0d",
                     name, source_sum, expect_sum, source_total, expect_total));
    end
    note($sformatf("case %s: %0d blocks, %0d source beats, %0d output beats",
                   name, block_count, source_total, expect_total));
    case_loaded = 1;
  endtask

  // Names of the further cases that a case lists in its more.txt, one a
  // line. The generator writes the file, so a case without it fails.
  function automatic void read_more_cases(input string name, ref string names [$]);
    int    file;
    string line;
    bit    valid;
    names.delete();
    file = $fopen({"tests/cases/", name, "/more.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: more.txt cannot be read, so its further cases are unknown", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == 8'h0a || line[line.len() - 1] == 8'h0d)) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0) continue;
      valid = 1;
      for (int i = 0; i < line.len(); i++) begin
        if (!(line[i] inside {["a":"z"], ["0":"9"], "_"})) valid = 0;
      end
      if (valid) names.push_back(line);
      else fail($sformatf("case %s: more.txt names \"%s\", which is no case name", name, line));
    end
    $fclose(file);
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  // The resets fall after time 0, so that flops with asynchronous reset see
  // the edge. From a random start state the core runs until it enters reset
  // at the third clk edge, and a flop whose reset input was already low sees
  // no edge and clears only at its next clock edge, so the port checks start
  // once both clocks have ticked three times in reset.
  task automatic power_up();
    realtime start;
    #1.0;
    start = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge pclk);
    port_checks = 1;
    u_sink.checks_on = 1;
    #(start + RESET_MIN_NS + 40.0 - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    sbn_next = 8'd0;
    sbn_load_pending = 0;
    wait_link_up();
  endtask

  // Waits until the APB side answers and sees the core out of reset.
  task automatic wait_link_up();
    logic [31:0] data;
    repeat (3) @(posedge pclk);
    for (int i = 0; i < 40; i++) begin
      u_apb.read(REG_LINK_STATUS, data);
      if (data[0] === 1'b0) break;
      if (i == 39) fail("LINK_STATUS.CORE_IN_RESET still 1 long after rst_n rose");
    end
    repeat (4) @(posedge clk);
  endtask

  // A reset can fall in the time step of a clock edge, where a monitor may
  // see the new reset beside the old outputs, so that step is not judged.
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    u_sink.reset_time = $realtime;
    core_reset_model();
  endfunction

  function automatic void assert_apb_reset();
    presetn = 1'b0;
    apb_reset_time = $realtime;
    sbn_load_pending = 0;
  endfunction

  function automatic void core_reset_model();
    sbn_next = 8'd0;
    sbn_load_pending = 0;
    u_sink.drop_path();
  endfunction

  // Holds rst_n low for length_ns. Beats in the output path are lost.
  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    rst_n = 1'b1;
    u_apb.start_now();
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    assert_apb_reset();
    #(length_ns);
    presetn = 1'b1;
    u_apb.start_now();
  endtask

  task automatic pulse_both_resets(input real length_ns);
    assert_core_reset();
    assert_apb_reset();
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    u_apb.start_now();
  endtask

  // ---------------------------------------------------------------------
  // Firmware

  function automatic logic [31:0] mem_addr_value(input int select, input int word);
    return (32'(select) << 12) | 32'(word);
  endfunction

  task automatic mem_write(input int select, input int word, input logic [63:0] data);
    u_apb.write(REG_MEM_ADDR, mem_addr_value(select, word));
    if (select < 2) u_apb.write(REG_MEM_WDATA_HI, data[63:32]);
    u_apb.write(REG_MEM_WDATA_LO, data[31:0]);
  endtask

  // reads the word at MEM_ADDR, which then moves on by one
  task automatic mem_read_next(input int select, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    u_apb.read(REG_MEM_RDATA_LO, low);
    high = 32'd0;
    if (select < 2) u_apb.read(REG_MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic mem_read(input int select, input int word, output logic [63:0] data);
    u_apb.write(REG_MEM_ADDR, mem_addr_value(select, word));
    mem_read_next(select, data);
  endtask

  // Loads the operation words of every program the case names, and both
  // table memories.
  task automatic load_memories();
    bit used [0:1023];
    int previous;
    int index;
    for (int i = 0; i < 1024; i++) used[i] = 0;
    for (int b = 0; b < block_count; b++) begin
      for (int n = field_base(block_set[b]); n < field_base(block_set[b]) + field_length(block_set[b]); n++) begin
        used[(n / 1024) * 512 + (n % 1024) / 2] = 1;
      end
    end
    previous = -2;
    for (index = 0; index < 1024; index++) begin
      if (!used[index]) continue;
      if (index != previous + 1 || index % 512 == 0) begin
        u_apb.write(REG_MEM_ADDR, mem_addr_value(index / 512, index % 512));
      end
      u_apb.write(REG_MEM_WDATA_HI, op_words[index][63:32]);
      u_apb.write(REG_MEM_WDATA_LO, op_words[index][31:0]);
      previous = index;
    end
    for (int select = 2; select < 4; select++) begin
      u_apb.write(REG_MEM_ADDR, mem_addr_value(select, 0));
      for (int word = 0; word < 512; word++) begin
        u_apb.write(REG_MEM_WDATA_LO, table_words[(select - 2) * 512 + word]);
      end
    end
  endtask

  task automatic stage(input staging_t set);
    for (int i = 0; i < 9; i++) begin
      u_apb.write(REG_BLOCK_SIZE + 12'(4 * i), set[(8 - i) * 32 +: 32]);
    end
    staged = set;
  endtask

  // A commit that must be taken. It copies SBN_START with the rest of the
  // set, so a pending load takes the value of the last commit.
  task automatic commit(input logic [31:0] value);
    u_apb.write(REG_COMMIT, value);
    if (value[0]) begin
      if (value[1]) sbn_load_pending = 1;
      sbn_load_value = staged.sbn_start[7:0];
    end
  endtask

  // SBN of the block that starts next
  function automatic logic [7:0] take_sbn();
    logic [7:0] sbn;
    sbn = sbn_load_pending ? sbn_load_value : sbn_next;
    sbn_load_pending = 0;
    sbn_next = sbn + 8'd1;
    return sbn;
  endfunction

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    u_apb.check(REG_STATUS, expected, mask, what);
  endtask

  // ---------------------------------------------------------------------
  // Expected beats

  function automatic int new_slot(input int block);
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % MAX_SLOTS;
    slot_block[slot] = block;
    u_source.slot_beats[slot] = 0;
    u_sink.repair_beats[slot] = 0;
    u_sink.source_beats[slot] = 0;
    return slot;
  endfunction

  // One expected beat from expect.hex. The sideband is the bench's own,
  // made from the specification's ESI and tlast rules, and the case file
  // must agree with it.
  function automatic void expect_line(input int line, input logic [31:0] user, input bit last,
                                      input bit repair, input int slot, input int beat,
                                      input bit case_sbn);
    beat_t expected;
    logic [288:0] word;
    word = u_sink.lines[line];
    if (word[288] !== last || word[279:256] !== user[23:0] || (case_sbn && word[287:280] !== user[31:24])) begin
      fail($sformatf("case file: expect.hex line %0d has tlast %b tuser 0x%08h, the specification gives %b 0x%08h",
                     line, word[288], word[287:256], last, user));
    end
    expected.zero = 1'b0;
    expected.made = 1'b0;
    expected.repair = repair;
    expected.last = last;
    expected.slot = 8'(slot);
    expected.beat = 6'(beat);
    expected.user = user;
    expected.line = 32'(line);
    u_sink.push(expected);
  endfunction

  function automatic void expect_zero(input logic [31:0] user, input bit last, input int slot, input int beat);
    beat_t expected;
    expected.zero = 1'b1;
    expected.made = 1'b0;
    expected.repair = 1'b0;
    expected.last = last;
    expected.slot = 8'(slot);
    expected.beat = 6'(beat);
    expected.user = user;
    expected.line = 32'd0;
    u_sink.push(expected);
  endfunction

  // The first source_beats beats of block b as forwarded source beats.
  function automatic void expect_source(input int b, input int source_beats, input logic [7:0] sbn,
                                        input int slot, input bit case_sbn);
    int beats;
    beats = field_beats(block_set[b]);
    for (int i = 0; i < source_beats; i++) begin
      expect_line(expect_offset[b] + i, {sbn, 24'(i / beats)}, (i % beats) == beats - 1, 1'b0, slot, i % beats, case_sbn);
    end
  endfunction

  // A whole block: K source symbols, then REPAIR_COUNT repair symbols from
  // FIRST_ISI with the padding ISIs skipped.
  function automatic void expect_block(input int b, input logic [7:0] sbn, input int slot, input bit case_sbn);
    expect_symbols(b, field_repair_count(block_set[b]), sbn, slot, case_sbn);
  endfunction

  // block b with only its first repair_count repair symbols
  function automatic void expect_symbols(input int b, input int repair_count, input logic [7:0] sbn,
                                         input int slot, input bit case_sbn);
    int k;
    int k_prime;
    int beats;
    int isi;
    int line;
    k = field_k(block_set[b]);
    k_prime = field_k_prime(block_set[b]);
    beats = field_beats(block_set[b]);
    expect_source(b, k * beats, sbn, slot, case_sbn);
    line = expect_offset[b] + k * beats;
    isi = field_first_isi(block_set[b]);
    for (int n = 0; n < repair_count; n++) begin
      isi = next_isi(isi, k, k_prime);
      for (int i = 0; i < beats; i++) begin
        expect_line(line, {sbn, esi_of_isi(isi, k, k_prime)}, i == beats - 1, 1'b1, slot, i, case_sbn);
        // re-encoding a source symbol gives it back
        if (isi < k && u_sink.lines[line][255:0] !== u_source.beats[source_offset[b] + isi * beats + i]) begin
          fail($sformatf("case file: expect.hex line %0d (ISI %0d) does not equal source beat %0d",
                         line, isi, source_offset[b] + isi * beats + i));
        end
        line++;
      end
      isi++;
    end
  endfunction

  // early tlast on beat last_beat: the open symbol is completed with zeros
  function automatic void expect_early(input int b, input int last_beat, input logic [7:0] sbn, input int slot);
    int beats;
    int symbol;
    beats = field_beats(block_set[b]);
    symbol = last_beat / beats;
    expect_source(b, last_beat + 1, sbn, slot, 1'b0);
    for (int i = last_beat % beats + 1; i < beats; i++) begin
      expect_zero({sbn, 24'(symbol)}, i == beats - 1, slot, i);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Traffic

  // Sends a block's source beats in the background.
  task automatic start_send(input int first, input int count, input int last_at, input int slot);
    engine_busy = 1;
    engine_sent = 0;
    fork
      begin
        int sent;
        u_source.send(first, count, last_at, slot, sent);
        engine_sent = sent;
        engine_busy = 0;
      end
    join_none
    #0;
  endtask

  task automatic stop_send();
    if (engine_busy) begin
      u_source.abort = 1;
      wait (!engine_busy);
      u_source.abort = 0;
    end
  endtask

  task automatic send_now(input int first, input int count, input int last_at, input int slot);
    int sent;
    u_source.send(first, count, last_at, slot, sent);
  endtask

  // Waits until every expected beat has been seen, then for a quiet spell
  // in which no further beat may come.
  task automatic drain(input string what);
    longint start;
    longint limit;
    start = u_sink.cycle;
    limit = 200000;
    while (u_sink.pending() > 0) begin
      @(posedge clk);
      if (u_sink.cycle - (u_sink.last_beat_cycle > start ? u_sink.last_beat_cycle : start) > limit) begin
        fail($sformatf("%s: no output beat for %0d cycles with %0d beats still expected", what, limit, u_sink.pending()));
        void'(u_sink.flush());
        break;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  // Blocks first to last in order. The firmware stages each set as soon as
  // the commit before it is done, and commits it once the block before has
  // started, so that most commits land in a source phase.
  int     block_slot [0:MAX_BLOCKS-1];
  longint commit_first_cycle [0:MAX_BLOCKS-1];
  longint commit_last_cycle [0:MAX_BLOCKS-1];
  bit     firmware_busy = 0;

  task automatic commit_blocks(input int first, input int last);
    stage(block_set[first]);
    for (int b = first; b <= last; b++) begin
      if (b > first) begin
        while (block_slot[b - 1] < 0) @(posedge clk);
        while (u_source.slot_beats[block_slot[b - 1]] == 0) @(posedge clk);
      end
      commit_first_cycle[b] = u_source.cycle;
      commit(block_commit[b]);
      commit_last_cycle[b] = u_source.cycle;
      commits_done = b;
      if (b < last) stage(block_set[b + 1]);
    end
    firmware_busy = 0;
  endtask

  // Parallel work is started with fork ... join_none and a busy flag, never
  // with fork ... join: Verilator loses the join's handle when it splits a
  // long process into several functions.
  task automatic run_blocks(input int first, input int last);
    for (int b = 0; b < MAX_BLOCKS; b++) block_slot[b] = -1;
    commits_done = first - 1;
    firmware_busy = 1;
    fork
      commit_blocks(first, last);
    join_none
    for (int b = first; b <= last; b++) begin
      logic [7:0] sbn;
      int         beats;
      wait (commits_done >= b);
      sbn = take_sbn();
      if (sbn !== block_sbn[b]) begin
        fail($sformatf("block %0d: the specification gives SBN %0d, blocks.hex gives %0d", b, sbn, block_sbn[b]));
      end
      block_slot[b] = new_slot(b);
      expect_block(b, sbn, block_slot[b], 1'b1);
      beats = field_k(block_set[b]) * field_beats(block_set[b]);
      send_now(source_offset[b], beats, beats - 1, block_slot[b]);
    end
    wait (!firmware_busy);
    drain("blocks");
  endtask

  // Blocks whose successor's commit was placed wholly inside their source
  // phase. The source rate check then shows that the commit did not stall
  // them.
  function automatic int commits_in_source_phase(input int first, input int last);
    int count;
    int slot;
    count = 0;
    for (int b = first; b < last; b++) begin
      slot = block_slot[b];
      if (commit_first_cycle[b + 1] > u_source.first_cycle[slot]
          && commit_last_cycle[b + 1] < u_source.last_cycle[slot]) count++;
    end
    return count;
  endfunction

  task automatic check_idle(input string what);
    logic [31:0] data;
    u_apb.read(REG_STATUS, data);
    if (data[STATUS_BUSY] !== 1'b0 || data[6:4] !== PHASE_IDLE) begin
      fail($sformatf("%s: STATUS 0x%08h, expected idle (BUSY 0, PHASE 0)", what, data));
    end
    u_apb.check(REG_ERROR, 32'd0, 32'hFFFF_FFFF, what);
  endtask

  task automatic start_case(input string name);
    load_case(name);
    power_up();
    load_memories();
    u_apb.write(REG_CTRL, CTRL_RUN);
  endtask

  // ---------------------------------------------------------------------
  // Figures

  function automatic real source_rate(input int slot);
    if (u_source.slot_beats[slot] < 2) return 0.0;
    return real'(u_source.last_cycle[slot] - u_source.first_cycle[slot]) / real'(u_source.slot_beats[slot] - 1);
  endfunction

  function automatic real repair_rate(input int slot);
    if (u_sink.repair_beats[slot] < 2) return 0.0;
    return real'(u_sink.repair_last[slot] - u_sink.repair_first[slot]) / real'(u_sink.repair_beats[slot] - 1);
  endfunction

  function automatic longint repair_span(input int slot);
    return u_sink.repair_last[slot] - u_sink.repair_first[slot];
  endfunction

  // The case generator's supply model gives every block its span from the
  // first repair beat to the last with m_axis_tready high, and the read
  // cycles in which the banks wait for a neighbour list. A block that waits
  // is limited by the tuple generator, not by its reads, and must take
  // exactly the model's span.
  function automatic int model_span(input int block);
    return int'(span_words[2 * block]);
  endfunction

  function automatic int model_idle(input int block);
    return int'(span_words[2 * block + 1]);
  endfunction

  function automatic bit list_limited(input int slot, input string what);
    int block;
    block = slot_block[slot];
    if (model_idle(block) == 0) return 1'b0;
    if (repair_span(slot) != longint'(model_span(block))) begin
      fail($sformatf("block %0d: %s, the banks wait %0d read cycles for lists, so repair beats must take the supply model's %0d cycles, took %0d",
                     block, what, model_idle(block), model_span(block), repair_span(slot)));
    end
    return 1'b1;
  endfunction

  // m_axis_tready low cycles since time 0
  longint output_stall_cycles = 0;

  always @(posedge clk) begin
    if (m_axis_tready !== 1'b1) output_stall_cycles++;
  end

  // Every block of a case, waiting for lists or not, must take exactly the
  // supply model's span from its first repair beat to its last. Below the
  // envelope the 4 cycles per beat bound would hide an idle read cycle.
  // The model holds m_axis_tready high, so a run that ever drops it fails
  // here rather than compare against the wrong span.
  function automatic void hold_model_spans(input string what);
    int slot;
    int count;
    if (output_stall_cycles != 0) begin
      fail($sformatf("%s: m_axis_tready was low for %0d cycles, so the supply model's spans do not apply",
                     what, output_stall_cycles));
      return;
    end
    count = 0;
    for (int b = 0; b < block_count; b++) begin
      slot = block_slot[b];
      if (slot < 0 || field_repair_count(block_set[b]) == 0) continue;
      count++;
      if (u_sink.repair_beats[slot] != field_repair_count(block_set[b]) * field_beats(block_set[b])) begin
        fail($sformatf("%s block %0d: %0d repair beats seen, %0d expected, so its span went unchecked",
                       what, b, u_sink.repair_beats[slot], field_repair_count(block_set[b]) * field_beats(block_set[b])));
      end else if (repair_span(slot) != longint'(model_span(b))) begin
        fail($sformatf("%s block %0d: repair beats took %0d cycles, the supply model gives %0d with %0d waiting",
                       what, b, repair_span(slot), model_span(b), model_idle(b)));
      end
    end
    if (count == 0) fail($sformatf("%s: no block with repair symbols, so no span was checked", what));
    note($sformatf("%s: %0d blocks held to the supply model's span", what, count));
  endfunction

  // Source beats pass at one per cycle while m_axis_tready is high.
  function automatic void check_source_rate(input int slot_count);
    for (int slot = 0; slot < slot_count; slot++) begin
      if (u_source.slot_beats[slot] > 1 && source_rate(slot) > 1.0) begin
        fail($sformatf("block %0d: source beats took %0.3f cycles per beat (cycles %0d to %0d for %0d beats)",
                       slot_block[slot], source_rate(slot), u_source.first_cycle[slot],
                       u_source.last_cycle[slot], u_source.slot_beats[slot]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    real worst_repair;
    real worst_source;
    int  measured;
    start_case("workload");
    run_blocks(0, block_count - 1);
    check_idle("workload");
    measured = commits_in_source_phase(0, block_count - 1);
    note($sformatf("%0d of %0d commits fell inside the source phase of the block before", measured, block_count - 1));
    if (measured == 0) fail("workload: no commit fell inside a source phase, so the no-stall rule went unchecked");
    worst_repair = 0.0;
    worst_source = 0.0;
    measured = 0;
    for (int slot = 0; slot < next_slot; slot++) begin
      if (source_rate(slot) > worst_source) worst_source = source_rate(slot);
      if (field_repair_count(block_set[slot_block[slot]]) >= 16) begin
        measured++;
        if (repair_rate(slot) > worst_repair) worst_repair = repair_rate(slot);
        note($sformatf("block %0d: %0d repair beats at %0.3f cycles per beat, source %0.3f, mean N*G %0.2f (4*B = %0d); %0d cycles, supply model %0d with %0d waiting",
                       slot_block[slot], u_sink.repair_beats[slot], repair_rate(slot), source_rate(slot),
                       real'(repair_reads(block_set[slot_block[slot]])) / real'(field_repair_count(block_set[slot_block[slot]])),
                       4 * field_beats(block_set[slot_block[slot]]), repair_span(slot), model_span(slot_block[slot]),
                       model_idle(slot_block[slot])));
        void'(list_limited(slot, "in the workload"));
      end
    end
    if (measured == 0) fail("workload: no block with 16 or more repair symbols to measure");
    $display("FIGURE repair_cycles_per_beat %0.3f", worst_repair);
    $display("FIGURE source_cycles_per_beat %0.3f", worst_source);
    if (worst_repair > 4.0) fail($sformatf("repair beats average %0.3f cycles per beat, more than 4", worst_repair));
    check_source_rate(next_slot);
    hold_model_spans("workload");
  endtask

  // m_axis_tready toggles every cycle through the first blocks, then drops
  // at random, while s_axis_tvalid has random gaps.
  task automatic test_backpressure();
    start_case("sizes");
    u_sink.ready_mode = u_sink.READY_TOGGLE;
    u_source.gap_percent = 20;
    fork
      begin
        wait (u_sink.beats_seen >= expect_total / 3);
        u_sink.ready_low_percent = 40;
        u_sink.ready_mode = u_sink.READY_RANDOM;
      end
    join_none
    run_blocks(0, block_count - 1);
    u_sink.ready_mode = u_sink.READY_HIGH;
    check_idle("backpressure");
    if (u_sink.beats_seen != expect_total) begin
      fail($sformatf("backpressure: %0d beats seen, %0d expected", u_sink.beats_seen, expect_total));
    end
  endtask

  task automatic test_standard(input string name);
    start_case(name);
    run_blocks(0, block_count - 1);
    check_idle(name);
    check_source_rate(next_slot);
    hold_model_spans(name);
  endtask

  task automatic test_burst();
    real worst;
    test_standard("burst");
    worst = 0.0;
    for (int slot = 0; slot < next_slot; slot++) begin
      note($sformatf("block %0d: %0d repair beats at %0.3f cycles per beat",
                     slot_block[slot], u_sink.repair_beats[slot], repair_rate(slot)));
      if (repair_rate(slot) > worst) worst = repair_rate(slot);
    end
    $display("FIGURE burst_cycles_per_beat %0.3f", worst);
    test_burst_single();
    test_rows_as_loaded();
  endtask

  // REPAIR_COUNT = 0: the source beats pass, and the block is finished only
  // when its solve has landed, so the block after waits for that.
  task automatic test_small_k();
    staging_t    set;
    logic [31:0] status;
    longint      issued;
    longint      solve_seen;
    int          slot;
    int          next;
    int          kb;
    test_standard("small_k");

    set = block_set[1];
    set.repair_count = 32'd0;
    kb = field_k(set) * field_beats(set);
    stage(set);
    commit(32'h1);
    slot = new_slot(1);
    expect_source(1, kb, take_sbn(), slot, 1'b0);
    send_now(source_offset[1], kb, kb - 1, slot);
    stage(block_set[1]);
    commit(32'h1);
    next = new_slot(1);
    expect_block(1, take_sbn(), next, 1'b0);
    start_send(source_offset[1], kb, kb - 1, next);

    // A read that shows the solve was sampled after its setup, so the next
    // block must not have started by then.
    solve_seen = -1;
    for (int i = 0; i < 400; i++) begin
      issued = u_source.cycle;
      u_apb.read(REG_STATUS, status);
      if (status[6:4] !== PHASE_SOLVE || status[STATUS_BUSY] !== 1'b1) break;
      solve_seen = issued;
    end
    if (solve_seen < 0) begin
      fail($sformatf("REPAIR_COUNT = 0: no solve after the source phase, STATUS 0x%08h", status));
    end else if (u_source.slot_beats[next] != 0 && u_source.first_cycle[next] <= solve_seen) begin
      fail($sformatf("REPAIR_COUNT = 0: the next block started at cycle %0d, during the solve seen at cycle %0d",
                     u_source.first_cycle[next], solve_seen));
    end
    finish_block("blocks after one with REPAIR_COUNT = 0");
    check_idle("small_k");
  endtask

  // operation n as the case loaded it
  function automatic logic [31:0] case_op(input int n);
    logic [63:0] word;
    word = op_words[(n / 1024) * 512 + (n % 1024) / 2];
    return n % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  // The hazard block again, on a copy of its program at BASE 1023 that
  // spans both operation memories, with no-operations at the start, every
  // 128 operations and after the last. They name source rows and alternate
  // between DST = SRC with COEF 0 and DST /= SRC with COEF 0x53, so that a
  // no-operation taken as any other code changes a row.
  task automatic test_hazard();
    int          length;
    int          base;
    int          first_row;
    int          row;
    int          nops;
    int          copied;
    logic [31:0] program_ops [0:2047];
    logic [31:0] halves [0:1];
    staging_t    set;
    test_standard("hazard");

    base = 1023;
    first_row = int'(block_set[0].precode0[9:0]) + int'(block_set[0].precode0[25:16]);
    length = 0;
    nops = 0;
    copied = 0;
    while (copied < field_length(block_set[0]) || nops < 9) begin
      if (copied % 128 == 0 && nops <= copied / 128 || copied == field_length(block_set[0])) begin
        row = first_row + (3 + 5 * nops) % field_k(block_set[0]);
        if (nops % 2 == 0) program_ops[length] = {4'd0, 2'd3, 8'h00, 9'(row), 9'(row)};
        else program_ops[length] = {4'd0, 2'd3, 8'h53, 9'(first_row + (row + 1 - first_row) % field_k(block_set[0])), 9'(row)};
        nops++;
      end else begin
        program_ops[length] = case_op(field_base(block_set[0]) + copied);
        copied++;
      end
      length++;
    end

    u_apb.write(REG_CTRL, CTRL_ENABLE);
    for (int n = base - base % 2; n < base + length; n += 2) begin
      for (int half = 0; half < 2; half++) begin
        halves[half] = (n + half >= base && n + half < base + length) ? program_ops[n + half - base] : 32'd0;
      end
      if (n == base - base % 2 || n % 1024 == 0) u_apb.write(REG_MEM_ADDR, mem_addr_value(n / 1024, (n % 1024) / 2));
      u_apb.write(REG_MEM_WDATA_HI, halves[1]);
      u_apb.write(REG_MEM_WDATA_LO, halves[0]);
    end
    set = block_set[0];
    set.program_range = {4'd0, 12'(length), 5'd0, 11'(base)};
    stage(set);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
    run_one_block(0, $sformatf("hazard block on its program with %0d no-operations at BASE %0d", nops, base));
    check_idle("hazard");
  endtask

  // s_axis_tready low runs, counted while a commit crosses
  bit ready_watch = 0;
  int ready_low_cycles = 0;
  int ready_low_runs [$];

  always @(posedge clk) begin
    if (ready_watch) begin
      if (s_axis_tready !== 1'b1) begin
        ready_low_cycles++;
      end else if (ready_low_cycles > 0) begin
        ready_low_runs.push_back(ready_low_cycles);
        ready_low_cycles = 0;
      end
    end
  end

  // Armed between blocks, s_axis_tready is high, and a commit drops it for
  // exactly three cycles when it reaches the core.
  task automatic check_commit_hold(input staging_t set, input string what);
    string runs;
    stage(set);
    @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready is %b while armed between blocks", what, s_axis_tready));
    ready_low_runs.delete();
    ready_low_cycles = 0;
    ready_watch = 1;
    commit(32'h1);
    repeat (8) @(posedge clk);
    ready_watch = 0;
    if (ready_low_cycles > 0) ready_low_runs.push_back(ready_low_cycles);
    if (ready_low_runs.size() != 1 || ready_low_runs[0] != 3) begin
      runs = "";
      foreach (ready_low_runs[i]) runs = {runs, $sformatf(" %0d", ready_low_runs[i])};
      fail($sformatf("%s: s_axis_tready went low for%s cycles, expected once for 3", what,
                     ready_low_runs.size() == 0 ? " no" : runs));
    end
  endtask

  // block b once, with the bench's SBN
  task automatic run_one_block(input int b, input string what);
    int slot;
    int kb;
    kb = field_k(block_set[b]) * field_beats(block_set[b]);
    slot = new_slot(b);
    expect_block(b, take_sbn(), slot, 1'b0);
    send_now(source_offset[b], kb, kb - 1, slot);
    drain(what);
  endtask

  // The commit hold between blocks, and SBN loads across later commits and
  // presetn.
  task automatic test_back_to_back();
    staging_t set;
    test_standard("back_to_back");
    set = block_set[0];

    for (int i = 0; i < 4; i++) check_commit_hold(set, $sformatf("commit %0d between blocks", i));

    // a commit without SBN_LOAD leaves the pending load
    set.sbn_start = 32'h5A;
    stage(set);
    commit(32'h3);
    set.sbn_start = 32'hC3;
    stage(set);
    commit(32'h1);
    check_status({16'd0, 8'hC3, 8'h07}, 32'h0000_FF7F, "STATUS with an SBN load pending");
    run_one_block(0, "block after an SBN load and a commit without it");
    run_one_block(0, "block after the loaded one");

    // a commit with SBN_LOAD replaces the pending SBN_START
    set.sbn_start = 32'h11;
    stage(set);
    commit(32'h3);
    set.sbn_start = 32'h22;
    stage(set);
    commit(32'h3);
    run_one_block(0, "block after two SBN loads");

    // presetn clears a pending load
    set.sbn_start = 32'h33;
    stage(set);
    commit(32'h3);
    pulse_apb_reset(RESET_MIN_NS);
    repeat (3) @(posedge pclk);
    set.sbn_start = 32'h44;
    stage(set);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
    check_status({16'd0, sbn_next, 8'h07}, 32'h0000_FF7F, "STATUS after presetn with an SBN load pending");
    run_one_block(0, "block after presetn cleared an SBN load");
    check_idle("back_to_back");
  endtask

  // ---------------------------------------------------------------------
  // Repair symbols of rows that hold D (RFC 6330, section 5.3.5)

  // f[0] to f[30] of section 5.3.5.2, Table 1
  int degree_limits [0:30] = '{0, 5243, 529531, 704294, 791675, 844104, 879057, 904023, 922747, 937311,
                               948962, 958494, 966438, 973160, 978921, 983914, 988283, 992138, 995565,
                               998631, 1001391, 1003887, 1006157, 1008229, 1010129, 1011876, 1013490,
                               1014983, 1016370, 1017662, 1048576};

  int neighbour_rows [0:63];
  int neighbour_count = 0;

  // Rand[y, i, m] on the loaded tables V0 to V3
  function automatic int rand_value(input logic [31:0] y, input int i, input longint m);
    logic [31:0] v;
    v = table_words[(int'(y[7:0]) + i) % 256] ^ table_words[256 + (int'(y[15:8]) + i) % 256]
      ^ table_words[512 + (int'(y[23:16]) + i) % 256] ^ table_words[768 + (int'(y[31:24]) + i) % 256];
    return int'(longint'(v) % m);
  endfunction

  // Tuple[K', X], then the rows that Enc adds, LT rows first
  function automatic void find_neighbours(input int isi, input int j, input int w, input int p, input int p1);
    logic [31:0] a_step;
    logic [31:0] y;
    int          v;
    int          d;
    int          a;
    int          b;
    int          d1;
    int          a1;
    int          b1;
    a_step = 32'(53591 + j * 997);
    a_step[0] = 1'b1;
    y = 32'(10267 * (j + 1)) + 32'(isi) * a_step;
    v = rand_value(y, 0, 64'd1 << 20);
    d = 1;
    while (v >= degree_limits[d]) d++;
    if (d > w - 2) d = w - 2;
    a = 1 + rand_value(y, 1, longint'(w) - 1);
    b = rand_value(y, 2, longint'(w));
    d1 = d < 4 ? 2 + rand_value(32'(isi), 3, 64'd2) : 2;
    a1 = 1 + rand_value(32'(isi), 4, longint'(p1) - 1);
    b1 = rand_value(32'(isi), 5, longint'(p1));
    neighbour_rows[0] = b;
    neighbour_count = 1;
    for (int n = 1; n < d; n++) begin
      b = (b + a) % w;
      neighbour_rows[neighbour_count] = b;
      neighbour_count++;
    end
    while (b1 >= p) b1 = (b1 + a1) % p1;
    neighbour_rows[neighbour_count] = w + b1;
    neighbour_count++;
    for (int n = 1; n < d1; n++) begin
      b1 = (b1 + a1) % p1;
      while (b1 >= p) b1 = (b1 + a1) % p1;
      neighbour_rows[neighbour_count] = w + b1;
      neighbour_count++;
    end
  endfunction

  function automatic void set_neighbours(input staging_t set, input int isi);
    find_neighbours(isi, int'(set.precode2[25:16]), int'(set.precode1[9:0]), int'(set.precode1[25:16]),
                    int'(set.precode2[9:0]));
  endfunction

  // read cycles N*G of a block's repair symbols, no tail packed
  function automatic int repair_reads(input staging_t set);
    int k;
    int k_prime;
    int groups;
    int isi;
    int total;
    k = field_k(set);
    k_prime = field_k_prime(set);
    groups = (field_beats(set) + 3) / 4;
    isi = field_first_isi(set);
    total = 0;
    for (int n = 0; n < field_repair_count(set); n++) begin
      isi = next_isi(isi, k, k_prime);
      set_neighbours(set, isi);
      total += neighbour_count * groups;
      isi++;
    end
    return total;
  endfunction

  // Read cycles T, fill F and drain D of a block's repair symbols, where no
  // tail is packed (B mod 4 of 0 or 3). D is the largest of (beats from group
  // j on - 1 - reads after group j), taken here in one pass forward as
  // (beats - T - 1) plus the largest of (reads through j - beats before j).
  function automatic void repair_envelope(input staging_t set, output int total, output int fill,
                                          output int drain);
    int k;
    int k_prime;
    int groups;
    int last_beats;
    int isi;
    int beats_before;
    int most;
    k = field_k(set);
    k_prime = field_k_prime(set);
    groups = (field_beats(set) + 3) / 4;
    last_beats = field_beats(set) - 4 * (groups - 1);
    isi = field_first_isi(set);
    total = 0;
    fill = 0;
    beats_before = 0;
    most = -(1 << 30);
    for (int n = 0; n < field_repair_count(set); n++) begin
      isi = next_isi(isi, k, k_prime);
      set_neighbours(set, isi);
      if (n == 0) fill = neighbour_count;
      for (int group = 0; group < groups; group++) begin
        total += neighbour_count;
        if (total - beats_before > most) most = total - beats_before;
        beats_before += group == groups - 1 ? last_beats : 4;
      end
      isi++;
    end
    drain = beats_before - 1 - total + most;
  endfunction

  // The interface promises at most 4 cycles per repair beat for a block of
  // 16 or more repair symbols with T <= 4*(R*B - 1) + F - D. With the banks
  // reading in every cycle from the first repair read to the last, the
  // first repair beat to the last takes exactly T - F + D cycles, so at the
  // envelope one idle read cycle shows. The case holds a block exactly at
  // the envelope with a short first symbol at each of B = 4, 7 and 32, and
  // the block of mean N*G = 4*B at B = 4 that lies outside it, whose span
  // must be its derived T - F + D.
  localparam int ENVELOPE_BEATS [3] = '{4, 7, 32};

  // sizes run totals over all its cases
  int  envelope_blocks [3] = '{0, 0, 0};
  real envelope_worst [3] = '{0.0, 0.0, 0.0};
  int  limit_blocks = 0;
  real limit_rate = 0.0;
  int  inside_blocks = 0;
  real inside_rate = 0.0;

  function automatic void judge_sizes_blocks(input string name);
    staging_t set;
    int       slot;
    int       beats;
    int       count;
    int       total;
    int       fill;
    int       drain;
    int       limit;
    int       derived;
    longint   span;
    for (int b = 0; b < block_count; b++) begin
      slot = block_slot[b];
      set = block_set[b];
      beats = field_beats(set);
      count = field_repair_count(set);
      if (slot < 0 || count < 16) continue;
      if (beats % 4 == 1 || beats % 4 == 2) begin
        note($sformatf("%s block %0d: B = %0d packs its tails, so it has no envelope figure", name, b, beats));
        continue;
      end
      repair_envelope(set, total, fill, drain);
      limit = 4 * (count * beats - 1) + fill - drain;
      derived = total - fill + drain;
      span = u_sink.repair_last[slot] - u_sink.repair_first[slot];
      note($sformatf("%s block %0d: K' %0d, B %0d, %0d repair beats in %0d cycles, %0.3f cycles per beat; T %0d, F %0d, D %0d, T - F + D %0d, envelope T <= %0d; supply model %0d cycles with %0d waiting",
                     name, b, field_k_prime(set), beats, u_sink.repair_beats[slot], span, repair_rate(slot), total,
                     fill, drain, derived, limit, model_span(b), model_idle(b)));

      if (total > limit) begin
        if (total == 4 * beats * count) begin
          if (span != longint'(derived)) begin
            fail($sformatf("%s block %0d: outside the envelope at a mean N*G of 4*B, repair beats took %0d cycles, derived %0d",
                           name, b, span, derived));
          end
          if (beats == 4) begin
            limit_blocks++;
            if (repair_rate(slot) > limit_rate) limit_rate = repair_rate(slot);
          end
        end
        continue;
      end

      // Inside the envelope the promise has no exception for a block whose
      // banks wait for lists, so such a block is held to 4 as well.
      void'(list_limited(slot, "inside the envelope"));
      inside_blocks++;
      if (repair_rate(slot) > inside_rate) inside_rate = repair_rate(slot);
      if (repair_rate(slot) > 4.0) begin
        fail($sformatf("%s block %0d: repair beats average %0.3f cycles per beat inside the envelope, more than 4 (K' = %0d, B = %0d, %0d repair symbols from ISI %0d, %0d cycles, %0d read cycles waiting for lists)",
                       name, b, repair_rate(slot), field_k_prime(set), beats, count, field_first_isi(set), span,
                       model_idle(b)));
      end
      if (total < limit) continue;
      if (span != longint'(derived)) begin
        fail($sformatf("%s block %0d: at the envelope, repair beats took %0d cycles, not T - F + D = %0d",
                       name, b, span, derived));
      end
      for (int n = 0; n < 3; n++) begin
        if (beats == ENVELOPE_BEATS[n] && fill * count * ((beats + 3) / 4) < total) begin
          envelope_blocks[n]++;
          if (repair_rate(slot) > envelope_worst[n]) envelope_worst[n] = repair_rate(slot);
        end
      end
    end
  endfunction

  // A further case starts from both resets, so that its SBNs count from 0
  // as the generator gives them, and loads its own programs.
  task automatic run_further_case(input string name);
    load_case(name);
    if (!case_loaded) return;
    pulse_both_resets(RESET_MIN_NS);
    wait_link_up();
    load_memories();
    u_apb.write(REG_CTRL, CTRL_RUN);
    next_slot = 0;
    run_blocks(0, block_count - 1);
    check_idle(name);
    check_source_rate(next_slot);
    hold_model_spans(name);
  endtask

  // The sizes case lists further cases in more.txt for the blocks whose
  // programs do not fit beside its own. They run in turn, and the envelope
  // checks and figures hold over all of them.
  task automatic test_sizes();
    string further [$];
    int    cases_run;
    test_standard("sizes");
    judge_sizes_blocks("sizes");
    cases_run = 1;
    read_more_cases("sizes", further);
    foreach (further[n]) begin
      run_further_case(further[n]);
      if (!case_loaded) continue;
      judge_sizes_blocks(further[n]);
      cases_run++;
    end
    note($sformatf("sizes: %0d of %0d cases run", cases_run, further.size() + 1));

    for (int n = 0; n < 3; n++) begin
      if (envelope_blocks[n] == 0) begin
        fail($sformatf("sizes: no block of 16 or more repair symbols at the envelope with a short first symbol at B = %0d, so the envelope went unchecked there",
                       ENVELOPE_BEATS[n]));
      end else begin
        $display("RECORD envelope_b%0d_repair_cycles_per_beat %0.3f", ENVELOPE_BEATS[n], envelope_worst[n]);
      end
    end
    if (limit_blocks == 0) begin
      fail("sizes: no block of 16 or more repair symbols at B = 4 with a mean N*G of 4*B outside the envelope, so the limit went unchecked");
    end else begin
      $display("RECORD limit_b4_repair_cycles_per_beat %0.3f", limit_rate);
    end
    if (inside_blocks == 0) begin
      fail("sizes: no block of 16 or more repair symbols inside the envelope, so the envelope rate went unmeasured");
    end else begin
      $display("FIGURE envelope_repair_cycles_per_beat %0.3f", inside_rate);
    end
  endtask

  // The burst block once more with its first forced high-degree repair
  // symbol alone. Its rate is recorded beside the burst figure, not in it.
  task automatic test_burst_single();
    staging_t set;
    int       slot;
    int       kb;
    int       count;
    set = block_set[0];
    set.repair_count = 32'd1;
    set_neighbours(set, field_first_isi(set));
    count = neighbour_count;
    if (count < 18) fail($sformatf("burst: ISI %0d has N = %0d, not a high-degree symbol", field_first_isi(set), count));
    kb = field_k(set) * field_beats(set);
    stage(set);
    commit(32'h1);
    slot = new_slot(0);
    expect_symbols(0, 1, take_sbn(), slot, 1'b0);
    send_now(source_offset[0], kb, kb - 1, slot);
    drain("burst block with one repair symbol");
    check_idle("burst block with one repair symbol");
    note($sformatf("burst block with ISI %0d (N = %0d) alone: %0d repair beats at %0.3f cycles per beat",
                   field_first_isi(set), count, u_sink.repair_beats[slot], repair_rate(slot)));
    $display("RECORD burst_single_cycles_per_beat %0.3f", repair_rate(slot));
  endtask

  function automatic void expect_made(input logic [255:0] data, input logic [31:0] user, input bit last,
                                      input bit repair, input int slot, input int beat);
    beat_t expected;
    expected = '0;
    expected.repair = repair;
    expected.last = last;
    expected.slot = 8'(slot);
    expected.beat = 6'(beat);
    expected.user = user;
    u_sink.push_made(expected, data);
  endfunction

  // A block of K' = 101 on a program of one no-operation, so that row r
  // keeps D[r]. Its repair symbols come from the bench's own Tuple and Enc.
  // At W = 113 the tuple fields a and b reach values above 63, which no
  // block of the listed sizes gives. FIRST_ISI = K - 4 crosses the skipped
  // padding ISIs.
  task automatic test_rows_as_loaded();
    staging_t    set;
    logic [255:0] data;
    logic [7:0]  sbn;
    int          k;
    int          k_prime;
    int          s;
    int          h;
    int          w;
    int          p;
    int          p1;
    int          j;
    int          beats;
    int          isi;
    int          slot;
    int          row;
    k = 60;
    k_prime = 101;
    j = 562;
    s = 17;
    h = 10;
    w = 113;
    p = k_prime + s + h - w;
    p1 = 17;
    beats = 4;

    u_apb.write(REG_CTRL, CTRL_ENABLE);
    mem_write(1, 511, {4'd0, 2'd3, 26'd0, 32'd0});
    set = with_sizes(block_set[0], k, k_prime, s, h, w, p, p1);
    set.precode2[25:16] = 10'(j);
    set.symbol = 32'(beats);
    set.repair_count = 32'd24;
    set.first_isi = 32'(k - 4);
    set.program_range = {4'd0, 12'd1, 5'd0, 11'd2047};
    if (!set_valid(set)) fail("bench: the K' = 101 set is refused by the bench's own rules");
    stage(set);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);

    slot = new_slot(0);
    sbn = take_sbn();
    for (int i = 0; i < k * beats; i++) begin
      expect_made(u_source.beats[i], {sbn, 24'(i / beats)}, i % beats == beats - 1, 1'b0, slot, i % beats);
    end
    isi = field_first_isi(set);
    for (int n = 0; n < field_repair_count(set); n++) begin
      isi = next_isi(isi, k, k_prime);
      find_neighbours(isi, j, w, p, p1);
      for (int i = 0; i < beats; i++) begin
        data = '0;
        for (int m = 0; m < neighbour_count; m++) begin
          row = neighbour_rows[m] - s - h;
          if (row >= 0 && row < k) data ^= u_source.beats[row * beats + i];
        end
        expect_made(data, {sbn, esi_of_isi(isi, k, k_prime)}, i == beats - 1, 1'b1, slot, i);
      end
      isi++;
    end
    send_now(0, k * beats, k * beats - 1, slot);
    drain("K' = 101 block on rows as loaded");
    check_idle("rows as loaded");
  endtask

  // ---------------------------------------------------------------------
  // APB run

  function automatic staging_t with_sizes(input staging_t base, input int k, input int k_prime,
                                          input int s, input int h, input int w, input int p, input int p1);
    staging_t set;
    set = base;
    set.block_size = {6'd0, 10'(k_prime), 6'd0, 10'(k)};
    set.precode0 = {6'd0, 10'(h), 6'd0, 10'(s)};
    set.precode1 = {6'd0, 10'(p), 6'd0, 10'(w)};
    set.precode2[9:0] = 10'(p1);
    return set;
  endfunction

  // a set of base's S, H and P with L rows and the given B
  function automatic staging_t with_rows(input staging_t base, input int rows, input int beats);
    staging_t set;
    int       k_prime;
    k_prime = rows - int'(base.precode0[9:0]) - int'(base.precode0[25:16]);
    set = with_sizes(base, field_k(base), k_prime, int'(base.precode0[9:0]), int'(base.precode0[25:16]),
                     rows - int'(base.precode1[25:16]), int'(base.precode1[25:16]), int'(base.precode2[9:0]));
    set.symbol = 32'(beats);
    set.first_isi = 32'(k_prime);
    return set;
  endfunction

  task automatic try_commit(input staging_t set, input bit valid, input string rule);
    if (set_valid(set) != valid) begin
      fail($sformatf("bench: the set for '%s' is %s by the bench's own rules", rule, valid ? "invalid" : "valid"));
    end
    stage(set);
    u_apb.check(REG_LINK_STATUS, 32'd0, '1, $sformatf("LINK_STATUS with %s staged", rule));
    if (valid) commit(32'h1);
    else u_apb.write_refused(REG_COMMIT, 32'h1, 4'b1111, $sformatf("commit with %s", rule));
  endtask

  task automatic commit_rules(input bit valid_cases);
    staging_t base;
    staging_t set;
    int k;
    int k_prime;
    int s;
    int h;
    int p;
    int l;
    base = block_set[0];
    k = field_k(base);
    k_prime = field_k_prime(base);
    s = int'(base.precode0[9:0]);
    h = int'(base.precode0[25:16]);
    p = int'(base.precode1[25:16]);
    l = k_prime + s + h;

    // refused sets, one rule each
    set = base;
    set.block_size[9:0] = 10'd0;
    try_commit(set, 0, "K = 0");
    set = base;
    set.block_size[9:0] = 10'(k_prime + 1);
    try_commit(set, 0, "K > K'");
    set = base;
    set.symbol = 32'd3;
    try_commit(set, 0, "B = 3");
    set = base;
    set.symbol = 32'd33;
    try_commit(set, 0, "B = 33");
    set = base;
    set.precode1[9:0] = base.precode1[9:0] + 10'd1;
    try_commit(set, 0, "W + P > K' + S + H");
    for (int groups = 1; groups <= 8; groups++) begin
      set = with_rows(base, 512 / groups + 1, 4 * groups - 3);
      try_commit(set, 0, $sformatf("L = %0d at B = %0d", 512 / groups + 1, 4 * groups - 3));
      set.symbol = 32'(4 * groups);
      try_commit(set, 0, $sformatf("L = %0d at B = %0d", 512 / groups + 1, 4 * groups));
    end
    set = base;
    set.precode2[9:0] = 10'(p - 1);
    try_commit(set, 0, "P1 < P");
    set = with_sizes(base, k, k_prime, s, h, 1, l - 1, l - 1);
    try_commit(set, 0, "W = 1");
    set = with_sizes(base, k, k_prime, s, h, l, 0, int'(base.precode2[9:0]));
    try_commit(set, 0, "P = 0");
    set = with_sizes(base, k, k_prime, s, h, l - 1, 1, 1);
    try_commit(set, 0, "P1 = 1");
    set = base;
    set.program_range[27:16] = 12'd0;
    try_commit(set, 0, "LENGTH = 0");
    set = base;
    set.program_range = {4'd0, 12'd2, 5'd0, 11'd2047};
    try_commit(set, 0, "BASE + LENGTH = 2049");
    set = with_sizes(base, k_prime - 2, k_prime, s, h, int'(base.precode1[9:0]), p, int'(base.precode2[9:0]));
    set.first_isi = 32'(k_prime - 2);
    try_commit(set, 0, "FIRST_ISI = K < K'");
    set.first_isi = 32'(k_prime - 1);
    try_commit(set, 0, "FIRST_ISI = K' - 1");
    set = base;
    set.first_isi = 32'(ISI_MAX - field_repair_count(base) + 2);
    try_commit(set, 0, "last ISI 2^24");
    set.first_isi = 32'(ISI_MAX);
    set.repair_count = 32'd2;
    try_commit(set, 0, "FIRST_ISI = 2^24 - 1 and two repair symbols");
    set.repair_count = 32'(ISI_MAX);
    try_commit(set, 0, "FIRST_ISI and REPAIR_COUNT = 2^24 - 1");
    set = with_sizes(base, k_prime - 2, k_prime, s, h, int'(base.precode1[9:0]), p, int'(base.precode2[9:0]));
    set.first_isi = 32'd0;
    set.repair_count = 32'(ISI_MAX);
    try_commit(set, 0, "last ISI 2^24 after the two skipped padding ISIs");
    if (!valid_cases) return;

    // accepted sets at the edges of the rules
    set = base;
    set.symbol = 32'd32;
    try_commit(set, 1, "B = 32");
    for (int groups = 1; groups <= 8; groups++) begin
      set = with_rows(base, 512 / groups, 4 * groups);
      try_commit(set, 1, $sformatf("L = %0d at B = %0d", 512 / groups, 4 * groups));
    end
    set = with_sizes(base, k, k_prime, s, h, 2, l - 2, l - 2);
    try_commit(set, 1, "W = 2");
    set = base;
    set.precode2[9:0] = 10'(p);
    try_commit(set, 1, "P1 = P");
    set = with_sizes(base, k, k_prime, s, h, l - 2, 2, 2);
    try_commit(set, 1, "P1 = P = 2");
    set = base;
    set.program_range = {4'd0, 12'd1, 5'd0, 11'd2047};
    try_commit(set, 1, "BASE + LENGTH = 2048");
    set = with_sizes(base, k_prime - 2, k_prime, s, h, int'(base.precode1[9:0]), p, int'(base.precode2[9:0]));
    set.first_isi = 32'(k_prime - 3);
    try_commit(set, 1, "FIRST_ISI = K - 1");
    set.first_isi = 32'(k_prime);
    try_commit(set, 1, "FIRST_ISI = K'");
    set = with_sizes(base, 1, k_prime, s, h, int'(base.precode1[9:0]), p, int'(base.precode2[9:0]));
    set.first_isi = 32'(k_prime);
    try_commit(set, 1, "K = 1");
    set = base;
    set.first_isi = 32'(ISI_MAX - field_repair_count(base) + 1);
    try_commit(set, 1, "last ISI 2^24 - 1");
    set.first_isi = 32'(ISI_MAX);
    set.repair_count = 32'd1;
    try_commit(set, 1, "FIRST_ISI = 2^24 - 1 and one repair symbol");
    set = with_sizes(base, k_prime - 2, k_prime, s, h, int'(base.precode1[9:0]), p, int'(base.precode2[9:0]));
    set.first_isi = 32'd0;
    set.repair_count = 32'(ISI_MAX - 1);
    try_commit(set, 1, "last ISI 2^24 - 1 after the two skipped padding ISIs");
  endtask

  // first op memory word of block 0's program
  function automatic int program_word(input int b);
    int n;
    n = field_base(block_set[b]);
    return (n / 1024) * 512 + (n % 1024) / 2;
  endfunction

  function automatic int unused_op_word();
    for (int index = 1023; index >= 0; index--) begin
      bit used;
      used = 0;
      for (int b = 0; b < block_count; b++) begin
        for (int n = field_base(block_set[b]); n < field_base(block_set[b]) + field_length(block_set[b]); n++) begin
          if ((n / 1024) * 512 + (n % 1024) / 2 == index) used = 1;
        end
      end
      if (!used) return index;
    end
    return -1;
  endfunction

  // ID by field, then whole
  task automatic check_id(input logic [11:0] address, input string what);
    logic [31:0] data;
    u_apb.read(address, data);
    if (data[31:16] !== ID_PRODUCT) begin
      fail($sformatf("%s: ID.PRODUCT reads 0x%04h, expected 0x%04h", what, data[31:16], ID_PRODUCT));
    end
    if (data[15:8] !== ID_BASE_RELEASE) begin
      fail($sformatf("%s: ID.BASE_RELEASE reads 0x%02h, expected 0x%02h", what, data[15:8], ID_BASE_RELEASE));
    end
    if (data[7:0] !== ID_METAL_REVISION) begin
      fail($sformatf("%s: ID.METAL_REVISION reads 0x%02h, expected 0x%02h", what, data[7:0], ID_METAL_REVISION));
    end
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, ID_VALUE));
    end
  endtask

  task automatic test_apb();
    logic [11:0] rw_address [0:9];
    logic [31:0] rw_mask [0:9];
    logic [11:0] unmapped [0:10];
    logic [31:0] patterns [0:2];
    logic [31:0] data;
    logic [63:0] word;
    staging_t    set;
    int          kb;
    int          slot;
    int          index;
    int          spare;
    logic [7:0]  sbn;

    load_case("short");
    power_up();
    kb = field_k(block_set[0]) * field_beats(block_set[0]);

    // reset values
    check_id(REG_ID, "reset value of ID");
    u_apb.check(REG_CTRL, 32'd0, '1, "reset value of CTRL");
    u_apb.check(REG_STATUS, 32'd0, '1, "reset value of STATUS");
    u_apb.check(REG_ERROR, 32'd0, '1, "reset value of ERROR");
    u_apb.check(REG_LINK_STATUS, 32'd0, '1, "LINK_STATUS with the core running");
    for (int i = 0; i < 9; i++) begin
      u_apb.check(REG_BLOCK_SIZE + 12'(4 * i), 32'd0, '1, "reset value of a staging register");
    end
    u_apb.check(REG_MEM_ADDR, 32'd0, '1, "reset value of MEM_ADDR");
    u_apb.check(REG_MEM_WDATA_LO, 32'd0, '1, "reset value of MEM_WDATA_LO");
    u_apb.check(REG_MEM_WDATA_HI, 32'd0, '1, "reset value of MEM_WDATA_HI");
    u_apb.check(REG_MEM_RDATA_HI, 32'd0, '1, "reset value of MEM_RDATA_HI");
    u_apb.read(REG_COMMIT, data);
    check_id(REG_ID | 12'h3, "ID at a byte address with bits 1:0 set");

    // read-back of the APB registers
    rw_address = '{REG_BLOCK_SIZE, REG_PRECODE0, REG_PRECODE1, REG_PRECODE2, REG_SYMBOL,
                   REG_REPAIR_COUNT, REG_FIRST_ISI, REG_PROGRAM, REG_SBN_START, REG_MEM_ADDR};
    rw_mask = '{32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h0000_003F,
                32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0FFF_07FF, 32'h0000_00FF, 32'h0000_31FF};
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    foreach (patterns[n]) begin
      for (int i = 0; i < 10; i++) u_apb.write(rw_address[i], patterns[n] ^ (32'(i) * 32'h0101_0101));
      u_apb.write(REG_MEM_WDATA_HI, ~patterns[n]);
      for (int i = 0; i < 10; i++) begin
        u_apb.check(rw_address[i], (patterns[n] ^ (32'(i) * 32'h0101_0101)) & rw_mask[i], '1, "register read-back");
      end
      u_apb.check(REG_MEM_WDATA_HI, ~patterns[n], '1, "MEM_WDATA_HI read-back");
    end
    for (int i = 0; i < 10; i++) u_apb.write(rw_address[i], 32'd0);
    u_apb.write(REG_SYMBOL | 12'h2, 32'd9);
    u_apb.check(REG_SYMBOL, 32'd9, '1, "SYMBOL written at a byte address with bits 1:0 set");

    u_apb.write(REG_CTRL, 32'hFFFF_FFF8 | CTRL_RUN);
    u_apb.check(REG_CTRL, CTRL_RUN, '1, "CTRL read-back");
    check_status(32'h5, 32'hFFFF_00FF, "STATUS after ENABLE and PROGRAM_READY");
    u_apb.write(REG_CTRL, CTRL_RESYNC);
    u_apb.check(REG_CTRL, 32'd0, '1, "CTRL after RESYNC alone");
    check_status(32'h0, 32'hFFFF_00FF, "STATUS after RESYNC alone");
    u_apb.write(REG_ERROR, 32'hFFFF_FFFF);
    u_apb.check(REG_ERROR, 32'd0, '1, "ERROR after writing ones");

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h04C, 12'h064, 12'h100, 12'h420, 12'h430, 12'h820, 12'hFFC};
    foreach (unmapped[i]) begin
      u_apb.write_refused(unmapped[i], 32'h0005_000A, 4'b1111, "unmapped address");
      u_apb.read_refused(unmapped[i], "unmapped address");
    end
    u_apb.check(REG_BLOCK_SIZE, 32'd0, '1, "BLOCK_SIZE after writes to unmapped addresses");
    u_apb.check(REG_SYMBOL, 32'd9, '1, "SYMBOL after writes to unmapped addresses");

    // writes to read-only registers
    u_apb.write(REG_MEM_ADDR, mem_addr_value(0, 7));
    u_apb.write_refused(REG_ID, 32'h0, 4'b1111, "write to ID");
    u_apb.write_refused(REG_STATUS, 32'hFFFF_FFFF, 4'b1111, "write to STATUS");
    u_apb.write_refused(REG_LINK_STATUS, 32'hFFFF_FFFF, 4'b1111, "write to LINK_STATUS");
    u_apb.write_refused(REG_MEM_RDATA_LO, 32'h1234_5678, 4'b1111, "write to MEM_RDATA_LO");
    u_apb.write_refused(REG_MEM_RDATA_HI, 32'h1234_5678, 4'b1111, "write to MEM_RDATA_HI");
    check_id(REG_ID, "ID after a refused write");
    u_apb.check(REG_MEM_ADDR, mem_addr_value(0, 7), '1, "MEM_ADDR after a refused write to MEM_RDATA_LO");
    u_apb.check(REG_MEM_RDATA_HI, 32'd0, '1, "MEM_RDATA_HI after a refused write");
    check_status(32'h0, '1, "STATUS after a refused write");

    // PSTRB other than all ones
    u_apb.write(REG_SBN_START, 32'h12);
    foreach (patterns[n]) begin
      logic [3:0] strobe;
      strobe = (n == 0) ? 4'b0001 : ((n == 1) ? 4'b0111 : 4'b1110);
      u_apb.write_refused(REG_SBN_START, 32'h34, strobe, "partial PSTRB");
    end
    u_apb.write_refused(REG_SBN_START, 32'h34, 4'b0000, "PSTRB 0");
    u_apb.check(REG_SBN_START, 32'h12, '1, "SBN_START after partial-PSTRB writes");
    u_apb.write_refused(REG_CTRL, CTRL_RUN, 4'b0001, "partial PSTRB to CTRL");
    check_status(32'h0, 32'h7, "STATUS after a partial-PSTRB write of CTRL");
    u_apb.write_refused(REG_MEM_WDATA_LO, 32'h0BAD_0BAD, 4'b0111, "partial PSTRB to MEM_WDATA_LO");
    u_apb.check(REG_MEM_ADDR, mem_addr_value(0, 7), '1, "MEM_ADDR after a partial-PSTRB write of MEM_WDATA_LO");
    stage(block_set[0]);
    u_apb.write_refused(REG_COMMIT, 32'h1, 4'b1011, "partial PSTRB to COMMIT");
    u_apb.write_refused(REG_ERROR, 32'h3, 4'b0011, "partial PSTRB to ERROR");

    // commits: COMMIT = 0 does nothing, then each validity rule
    set = block_set[0];
    set.sbn_start = 32'h77;
    stage(set);
    u_apb.write(REG_COMMIT, 32'h0);
    u_apb.write(REG_COMMIT, 32'h2);
    check_status(32'h0, 32'h0000_FF02, "STATUS after COMMIT = 0 writes");
    commit_rules(0);
    check_status(32'h0, 32'h2, "STATUS.COMMITTED after refused commits");
    commit_rules(1);
    check_status(32'h2, 32'h2, "STATUS.COMMITTED after accepted commits");
    stage(block_set[0]);
    commit(32'h1);
    commit_rules(0);
    stage(block_set[0]);

    // core registers while the core is in reset
    assert_core_reset();
    for (int i = 0; i < 20; i++) begin
      u_apb.read(REG_LINK_STATUS, data);
      if (data[0] === 1'b1) break;
      if (i == 19) fail("LINK_STATUS.CORE_IN_RESET not set while rst_n is low");
    end
    u_apb.check(REG_LINK_STATUS, 32'h1, '1, "LINK_STATUS while the core is in reset");
    check_id(REG_ID, "ID while the core is in reset");
    u_apb.write(REG_MEM_ADDR, mem_addr_value(1, 400));
    u_apb.write_refused(REG_CTRL, CTRL_RUN, 4'b1111, "CTRL while the core is in reset");
    u_apb.read_refused(REG_CTRL, "CTRL while the core is in reset");
    u_apb.read_refused(REG_STATUS, "STATUS while the core is in reset");
    u_apb.read_refused(REG_ERROR, "ERROR while the core is in reset");
    u_apb.write_refused(REG_ERROR, 32'h3, 4'b1111, "ERROR while the core is in reset");
    u_apb.write_refused(REG_COMMIT, 32'h1, 4'b1111, "COMMIT while the core is in reset");
    u_apb.write_refused(REG_MEM_WDATA_LO, 32'h0BAD_0BAD, 4'b1111, "MEM_WDATA_LO while the core is in reset");
    u_apb.read_refused(REG_MEM_RDATA_LO, "MEM_RDATA_LO while the core is in reset");
    u_apb.check(REG_MEM_ADDR, mem_addr_value(1, 400), '1, "MEM_ADDR after refused memory accesses");
    u_apb.write(REG_SBN_START, 32'h21);
    u_apb.check(REG_SBN_START, 32'h21, '1, "SBN_START written while the core is in reset");
    rst_n = 1'b1;
    wait_link_up();
    check_status(32'h0, '1, "STATUS after rst_n");
    for (int i = 0; i < 8; i++) begin
      u_apb.check(REG_BLOCK_SIZE + 12'(4 * i), block_set[0][(8 - i) * 32 +: 32], '1, "staging register kept through rst_n");
    end
    stage(block_set[0]);
    u_apb.check(REG_LINK_STATUS, 32'h0, '1, "LINK_STATUS after rst_n");

    // memory write and read-back
    load_memories();
    spare = unused_op_word();
    if (spare < 0) begin
      fail("short case: no operation memory word is free for the read-back");
      spare = 1023;
    end
    word = 64'h0123_4567_89AB_CDEF ^ 64'(spare);
    mem_write(spare / 512, spare % 512, word);
    u_apb.check(REG_MEM_ADDR, mem_addr_value(spare / 512, (spare + 1) % 512), '1, "MEM_ADDR after a memory write");
    mem_read(spare / 512, spare % 512, word);
    if (word !== (64'h0123_4567_89AB_CDEF ^ 64'(spare))) begin
      fail($sformatf("operation word %0d reads 0x%016h after writing 0x%016h", spare, word, 64'h0123_4567_89AB_CDEF ^ 64'(spare)));
    end
    u_apb.check(REG_MEM_ADDR, mem_addr_value(spare / 512, (spare + 1) % 512), '1, "MEM_ADDR after a memory read");
    mem_read(3, 300, word);
    if (word[31:0] !== table_words[812]) fail($sformatf("table memory 1 word 300 reads 0x%08h, loaded 0x%08h", word[31:0], table_words[812]));
    mem_read_next(3, word);
    if (word[31:0] !== table_words[813]) fail($sformatf("table memory 1 word 301 reads 0x%08h, loaded 0x%08h", word[31:0], table_words[813]));
    u_apb.check(REG_MEM_ADDR, mem_addr_value(3, 302), '1, "MEM_ADDR after two table reads");
    mem_read(0, program_word(0) % 512, word);
    if (word !== op_words[program_word(0)]) fail("first program word does not read back as loaded");

    // Memory writes are refused while ENABLE and PROGRAM_READY are both 1,
    // reads are done. A write with PROGRAM_READY alone clears it.
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
    sbn = sbn_next;
    check_status({16'd0, sbn, 8'h07}, 32'h0000_FFFF, "STATUS when armed");
    index = program_word(0);
    u_apb.write(REG_MEM_ADDR, mem_addr_value(index / 512, index % 512));
    u_apb.write(REG_MEM_WDATA_HI, ~op_words[index][63:32]);
    u_apb.write_refused(REG_MEM_WDATA_LO, ~op_words[index][31:0], 4'b1111, "memory write while armed");
    u_apb.check(REG_MEM_ADDR, mem_addr_value(index / 512, index % 512), '1, "MEM_ADDR after a refused write while armed");
    mem_read_next(index / 512, word);
    if (word !== op_words[index]) fail($sformatf("read while armed: word %0d reads 0x%016h, loaded 0x%016h", index, word, op_words[index]));
    check_status(32'h7, 32'h7, "STATUS after a refused write while armed");
    u_apb.write(REG_CTRL, CTRL_PROGRAM_READY);
    mem_write(index / 512, index % 512, op_words[index]);
    check_status(32'h2, 32'h7, "STATUS after a memory write with PROGRAM_READY alone");
    u_apb.check(REG_CTRL, 32'd0, '1, "CTRL after a memory write with PROGRAM_READY alone");
    u_apb.write(REG_CTRL, CTRL_ENABLE);
    slot = new_slot(0);
    sbn = take_sbn();
    expect_block(0, sbn, slot, 1'b1);
    start_send(source_offset[0], 10, -1, slot);
    repeat (200) @(posedge clk);
    if (u_source.slot_beats[slot] != 0) fail("a beat was taken with PROGRAM_READY cleared by a memory write");
    u_apb.write(REG_CTRL, CTRL_RUN);
    wait (!engine_busy);

    // memory accesses while the block is in progress
    check_status({16'd0, sbn, 8'h1F}, 32'h0000_FF7F, "STATUS in the source phase");
    u_apb.write(REG_MEM_ADDR, mem_addr_value(index / 512, index % 512));
    u_apb.write(REG_MEM_WDATA_HI, ~op_words[index][63:32]);
    u_apb.write_refused(REG_MEM_WDATA_LO, ~op_words[index][31:0], 4'b1111, "memory write during a block");
    u_apb.read_refused(REG_MEM_RDATA_LO, "memory read during a block");
    u_apb.check(REG_MEM_ADDR, mem_addr_value(index / 512, index % 512), '1, "MEM_ADDR after refused accesses");
    check_status(32'h4, 32'h4, "STATUS.PROGRAM_READY after refused accesses");

    // ENABLE = 0 during a block: it finishes, and no new block starts
    u_apb.write(REG_CTRL, CTRL_PROGRAM_READY);
    send_now(source_offset[0] + 10, kb - 10, kb - 11, slot);
    drain("block with refused memory accesses");
    check_status({16'd0, sbn_next, 8'h06}, 32'h0000_FF7F, "STATUS after the block with ENABLE = 0");
    slot = new_slot(0);
    sbn = take_sbn();
    expect_block(0, sbn, slot, 1'b0);
    start_send(source_offset[0], kb, kb - 1, slot);
    repeat (300) @(posedge clk);
    if (u_source.slot_beats[slot] != 0) fail("a block started with ENABLE = 0");
    mem_read(index / 512, index % 512, word);
    if (word !== op_words[index]) fail($sformatf("refused memory write changed word %0d to 0x%016h", index, word));
    u_apb.write(REG_CTRL, CTRL_RUN);
    wait (!engine_busy);
    drain("block after ENABLE");

    // ERROR bits and their W1C
    slot = new_slot(0);
    sbn = take_sbn();
    expect_early(0, 1, sbn, slot);
    send_now(source_offset[0], 2, 1, slot);
    drain("early tlast");
    u_apb.check(REG_ERROR, ERROR_TLAST_EARLY, '1, "ERROR after an early tlast");
    slot = new_slot(0);
    sbn = take_sbn();
    expect_source(0, kb, sbn, slot, 1'b0);
    send_now(source_offset[0], kb, -1, slot);
    send_now(source_offset[0], 3, 2, slot);
    drain("missing tlast");
    u_apb.check(REG_ERROR, ERROR_TLAST_EARLY | ERROR_TLAST_LATE, '1, "ERROR after a missing tlast");
    u_apb.write(REG_ERROR, 32'h0);
    u_apb.check(REG_ERROR, 32'h3, '1, "ERROR after writing 0");
    u_apb.write(REG_ERROR, ERROR_TLAST_EARLY);
    u_apb.check(REG_ERROR, ERROR_TLAST_LATE, '1, "ERROR after clearing TLAST_EARLY");
    u_apb.write(REG_ERROR, ERROR_TLAST_LATE);
    check_idle("apb");
    check_status({16'd0, sbn_next, 8'h07}, 32'h0000_FF7F, "STATUS at the end");
  endtask

  // ---------------------------------------------------------------------
  // Resets in a transfer between the clocks

  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;
  localparam int RESET_BOTH = 3;

  // One APB transfer with a reset of minimum length asserted offset_ns
  // after the pclk edge that samples its setup phase.
  // The forked branch reads module variables only: Verilator crashes on a
  // wait in a forked branch that names a local of the task.
  bit  reset_pulse_busy = 0;
  int  reset_pulse_setups = 0;
  int  reset_pulse_kind = 0;
  real reset_pulse_offset_ns = 0.0;

  task automatic transfer_with_reset(input logic [11:0] address, input logic [31:0] data,
                                     input int kind, input real offset_ns,
                                     output bit done, output bit error);
    logic [31:0] rdata;
    reset_pulse_setups = u_apb.setup_count;
    reset_pulse_kind = kind;
    reset_pulse_offset_ns = offset_ns;
    reset_pulse_busy = 1;
    fork
      begin
        wait (u_apb.setup_count > reset_pulse_setups);
        #(reset_pulse_offset_ns);
        if (reset_pulse_kind == RESET_CORE) pulse_core_reset(RESET_MIN_NS);
        else if (reset_pulse_kind == RESET_APB) pulse_apb_reset(RESET_MIN_NS);
        else pulse_both_resets(RESET_MIN_NS);
        reset_pulse_busy = 0;
      end
    join_none
    u_apb.transfer(1'b1, address, data, 4'b1111, rdata, error, done);
    wait (!reset_pulse_busy);
  endtask

  // pclk edges after from_time, up to and including to_time
  function automatic int pclk_edges_between(input realtime from_time, input realtime to_time);
    return int'($floor((to_time - pclk_offset_ns + 0.0005) / APB_PERIOD_NS))
         - int'($floor((from_time - pclk_offset_ns + 0.0005) / APB_PERIOD_NS));
  endfunction

  // answers at rst_n: before it, at PREADY edges 1 and 2 after it, and later
  int answers_at_reset [0:2] = '{0, 0, 0};
  int answers_without_error = 0;

  // An access answered before rst_n is an ordinary one. Where PREADY rose at
  // the first or second pclk edge after the assertion, the core's answer may
  // still arrive, so either outcome is right. From the third edge on only
  // PSLVERR is.
  function automatic void check_answer_at_core_reset(input string what, input bit done, input bit error);
    realtime rise;
    int      edge_number;
    if (!done) begin
      fail($sformatf("%s did not complete", what));
      return;
    end
    if (u_apb.answer_time <= core_reset_time) begin
      answers_at_reset[0]++;
      if (error) fail($sformatf("%s was answered before the reset, but with PSLVERR", what));
      return;
    end
    rise = u_apb.ready_rise_time >= 0.0 ? u_apb.ready_rise_time : u_apb.setup_time;
    edge_number = pclk_edges_between(core_reset_time, rise);
    answers_at_reset[edge_number >= 3 ? 2 : 1]++;
    if (edge_number < 3 && !error) answers_without_error++;
    if (edge_number >= 3 && !error) begin
      fail($sformatf("%s ended without PSLVERR, PREADY rose at pclk edge %0d after the assertion (%0.3f ns after it)",
                     what, edge_number, rise - core_reset_time));
    end
  endfunction

  // Length of a memory write or commit in core cycles, from its setup edge.
  task automatic measure_transfer(input logic [11:0] address, input logic [31:0] data, output int cycles);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    u_apb.transfer(1'b1, address, data, 4'b1111, rdata, error, done);
    if (!done || error) fail($sformatf("transfer to 0x%03h used for a sweep did not complete cleanly", address));
    cycles = int'(($realtime - u_apb.setup_time) / period_ns) + 3;
    note($sformatf("transfer to 0x%03h takes %0.1f ns, the sweep covers %0d core cycles",
                   address, $realtime - u_apb.setup_time, cycles));
  endtask

  function automatic logic [63:0] pattern(input int select, input int word, input int version);
    return {8'hA5, 4'(select), 4'(version), 16'(word), 8'h5A, 4'(select), 4'(version), 16'(word)};
  endfunction

  // the bench's copy of the memory words it knows
  logic [63:0] mem_copy [0:3][0:511];
  bit          mem_known [0:3][0:511];

  function automatic void copy_case_memories();
    for (int select = 0; select < 4; select++) begin
      for (int word = 0; word < 512; word++) mem_known[select][word] = 0;
    end
    for (int b = 0; b < block_count; b++) begin
      for (int n = field_base(block_set[b]); n < field_base(block_set[b]) + field_length(block_set[b]); n++) begin
        int index;
        index = (n / 1024) * 512 + (n % 1024) / 2;
        mem_copy[index / 512][index % 512] = op_words[index];
        mem_known[index / 512][index % 512] = 1;
      end
    end
    for (int index = 0; index < 1024; index++) begin
      mem_copy[2 + index / 512][index % 512] = {32'd0, table_words[index]};
      mem_known[2 + index / 512][index % 512] = 1;
    end
  endfunction

  // Reads words 0 and center-1 to center+1 of every memory, where the bench
  // knows them, and compares them with its copy. The word under test may
  // hold the old or the new value, or only the new one when its write was
  // answered without error.
  task automatic check_memories(input int target_select, input int center, input logic [63:0] new_value,
                                input bit new_only, input string what);
    logic [63:0] word;
    logic [63:0] mask;
    int          words [0:3];
    words = '{0, center - 1, center, center + 1};
    for (int select = 0; select < 4; select++) begin
      mask = select < 2 ? '1 : 64'h0000_0000_FFFF_FFFF;
      for (int i = 0; i < 4; i++) begin
        if (!mem_known[select][words[i]] && !(select == target_select && words[i] == center)) continue;
        mem_read(select, words[i], word);
        if (select == target_select && words[i] == center) begin
          if ((word & mask) === (new_value & mask)) begin
            mem_copy[select][words[i]] = new_value;
            mem_known[select][words[i]] = 1;
          end else if (new_only || !mem_known[select][words[i]] || (word & mask) !== (mem_copy[select][words[i]] & mask)) begin
            fail($sformatf("%s: memory %0d word %0d reads 0x%016h%s, expected 0x%016h%s",
                           what, select, words[i], word & mask, (word & mask) == 64'd0 ? " (reset data)" : "",
                           new_value & mask,
                           new_only ? "" : $sformatf(" or 0x%016h", mem_copy[select][words[i]] & mask)));
          end
        end else if ((word & mask) !== (mem_copy[select][words[i]] & mask)) begin
          fail($sformatf("%s: memory %0d word %0d reads 0x%016h%s, expected 0x%016h unchanged",
                         what, select, words[i], word & mask, (word & mask) == 64'd0 ? " (reset data)" : "",
                         mem_copy[select][words[i]] & mask));
        end
      end
    end
  endtask

  // known, distinct values in words 0 and first to last of the memories
  // first_select to last_select
  task automatic prewrite_memories(input int first_select, input int last_select, input int first, input int last);
    for (int select = first_select; select <= last_select; select++) begin
      if (first > 0) begin
        mem_write(select, 0, pattern(select, 0, 0));
        mem_copy[select][0] = pattern(select, 0, 0);
        mem_known[select][0] = 1;
      end
      u_apb.write(REG_MEM_ADDR, mem_addr_value(select, first));
      for (int word = first; word <= last; word++) begin
        logic [63:0] value;
        value = pattern(select, word, 0);
        if (select < 2) u_apb.write(REG_MEM_WDATA_HI, value[63:32]);
        u_apb.write(REG_MEM_WDATA_LO, value[31:0]);
        mem_copy[select][word] = pattern(select, word, 0);
        mem_known[select][word] = 1;
      end
    end
  endtask

  // presetn alone in each core cycle of a memory write (review finding R8)
  task automatic test_preset_write();
    logic [63:0] value;
    int          cycles;
    int          select;
    int          word;
    bit          done;
    bit          error;
    load_case("short");
    power_up();
    u_apb.write(REG_MEM_ADDR, mem_addr_value(0, 95));
    measure_transfer(REG_MEM_WDATA_LO, 32'h1111_2222, cycles);
    for (int select = 0; select < 4; select++) begin
      for (int i = 0; i < 512; i++) mem_known[select][i] = 0;
    end
    prewrite_memories(0, 3, 96, 98 + cycles);
    for (int t = 0; t < cycles; t++) begin
      select = t % 4;
      word = 97 + t;
      value = pattern(select, word, 1);
      u_apb.write(REG_CTRL, CTRL_ENABLE);
      u_apb.write(REG_MEM_ADDR, mem_addr_value(select, word));
      if (select < 2) u_apb.write(REG_MEM_WDATA_HI, value[63:32]);
      transfer_with_reset(REG_MEM_WDATA_LO, value[31:0], RESET_APB, t * period_ns + 0.5, done, error);
      if (done && error) fail($sformatf("memory write at offset %0d ended with PSLVERR", t));
      repeat (3) @(posedge pclk);
      u_apb.check(REG_MEM_ADDR, 32'd0, '1, $sformatf("MEM_ADDR after presetn at cycle %0d", t));
      check_status(32'd0, 32'h7, $sformatf("STATUS after presetn at cycle %0d", t));
      check_memories(select, word, value, done && !error, $sformatf("presetn at core cycle %0d of a memory write", t));
    end
    load_memories();
    u_apb.write(REG_CTRL, CTRL_RUN);
    run_blocks(0, block_count - 1);
    check_idle("preset_write");
    hold_model_spans("preset_write");
  endtask

  // ---------------------------------------------------------------------
  // Resets run

  task automatic arm();
    stage(block_set[0]);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
  endtask

  // block 0 offered in the background, with its expected beats
  task automatic offer_block(output int slot);
    int kb;
    kb = field_k(block_set[0]) * field_beats(block_set[0]);
    slot = new_slot(0);
    expect_block(0, take_sbn(), slot, 1'b0);
    start_send(source_offset[0], kb, kb - 1, slot);
  endtask

  // The offered block must not start yet.
  task automatic check_not_taken(input int slot, input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    if (u_source.slot_beats[slot] != 0) fail($sformatf("%s: a beat was taken", what));
  endtask

  task automatic finish_block(input string what);
    wait (!engine_busy);
    drain(what);
  endtask

  // Sends in the background and fails if the beats are not all taken
  // within the given number of cycles.
  task automatic send_within(input int first, input int count, input int last_at, input int slot,
                             input int cycles, input string what);
    start_send(first, count, last_at, slot);
    for (int i = 0; i < cycles && engine_busy; i++) @(posedge clk);
    if (engine_busy) begin
      stop_send();
      fail($sformatf("%s: %0d of %0d beats taken in %0d cycles", what, engine_sent, count, cycles));
    end
  endtask

  // Beats of a discard: all taken, at one per cycle, and none forwarded.
  task automatic send_discarded(input int first, input int count, input int last_at, input string what);
    int slot;
    int seen;
    slot = new_slot(0);
    seen = u_sink.beats_seen;
    send_within(first, count, last_at, slot, count + 200, what);
    if (u_source.slot_beats[slot] == count && u_source.last_cycle[slot] - u_source.first_cycle[slot] != longint'(count) - 1) begin
      fail($sformatf("%s: %0d beats took cycles %0d to %0d, not one per cycle", what, count,
                     u_source.first_cycle[slot], u_source.last_cycle[slot]));
    end
    repeat (64) @(posedge clk);
    if (u_sink.beats_seen != seen) fail($sformatf("%s: %0d output beats came", what, u_sink.beats_seen - seen));
  endtask

  // Releases rst_n after its minimum length from start. The CTRL write in
  // the first pclk cycle after the release comes before the third edge and
  // must be refused.
  task automatic release_core_reset(input realtime start, input string what);
    bit          done;
    bit          error;
    logic [31:0] rdata;
    #(start + RESET_MIN_NS - $realtime);
    rst_n = 1'b1;
    u_apb.start_now();
    u_apb.transfer(1'b1, REG_CTRL, CTRL_RUN, 4'b1111, rdata, error, done);
    if (!done || !error) fail($sformatf("%s: CTRL write in the first cycle after rst_n ended without PSLVERR", what));
  endtask

  // rst_n alone after a block's last source beat, so the input is between
  // blocks. The packet engine offers block 0 again from RESET_PORT_EDGE on,
  // since an armed encoder can still take beats up to then. Nothing is
  // discarded, and the offered block waits until firmware enables the
  // encoder again.
  task automatic core_reset_in_block(input string what);
    realtime start;
    int      slot;
    @(posedge clk);
    #(period_ns * 0.37);
    start = $realtime;
    assert_core_reset();
    stop_send();
    // the first beat is offered for RESET_PORT_EDGE
    repeat (RESET_PORT_EDGE - 2) @(posedge clk);
    offer_block(slot);
    release_core_reset(start, what);
    check_status(32'h0, 32'h0000_00FF, $sformatf("STATUS after %s", what));
    u_apb.check(REG_ERROR, 32'd0, '1, $sformatf("%s: ERROR after rst_n", what));
    commit(32'h1);
    check_not_taken(slot, 50, $sformatf("%s, committed but not enabled", what));
    u_apb.write(REG_CTRL, CTRL_RUN);
    finish_block($sformatf("block after %s", what));
  endtask

  // A reset at_beat beats into block 0, while the beats and their forwarded
  // copies pass at one per cycle. The packet engine goes on offering up to
  // RESET_PORT_EDGE, so taken is at_beat to at_beat + RESET_PORT_EDGE - 1.
  task automatic reset_at_beat(input int at_beat, input bit both, output realtime start, output int taken);
    int slot;
    offer_block(slot);
    wait (u_source.slot_beats[slot] >= at_beat);
    #(period_ns * 0.37);
    start = $realtime;
    assert_core_reset();
    if (both) assert_apb_reset();
    repeat (RESET_PORT_EDGE) @(posedge clk);
    stop_send();
    taken = engine_sent;
    if (engine_sent < at_beat || engine_sent > at_beat + RESET_PORT_EDGE - 1) begin
      fail($sformatf("reset meant for beat %0d came after beat %0d", at_beat, engine_sent));
    end
  endtask

  // rst_n alone inside a block. The packet engine goes on with the rest of
  // that block. The encoder takes it and drops it up to its tlast with
  // ENABLE = 0, and takes the next block whole once firmware arms it.
  task automatic core_reset_at_beat(input int at_beat);
    realtime start;
    int      slot;
    int      kb;
    int      taken;
    string   what;
    kb = field_k(block_set[0]) * field_beats(block_set[0]);
    what = $sformatf("rst_n at beat %0d of %0d", at_beat, kb);
    reset_at_beat(at_beat, 1'b0, start, taken);
    release_core_reset(start, what);
    wait_link_up();
    check_status({25'd0, PHASE_DISCARD, 4'd0}, 32'h0000_FF77, $sformatf("STATUS after %s, the rest not yet offered", what));
    u_apb.check(REG_ERROR, 32'd0, '1, $sformatf("%s: ERROR after rst_n", what));
    send_discarded(source_offset[0] + taken, kb - taken, kb - taken - 1,
                   $sformatf("rest of the block after %s", what));
    check_status(32'h0, 32'h0000_FFFF, $sformatf("STATUS after the rest of the block after %s", what));
    u_apb.check(REG_ERROR, 32'd0, '1, $sformatf("%s: ERROR after the discard", what));
    offer_block(slot);
    check_not_taken(slot, 50, $sformatf("block after %s, not armed", what));
    arm();
    finish_block($sformatf("block after %s", what));
  endtask

  // Both resets inside a block: presetn clears the flag that rst_n keeps,
  // so nothing is discarded and a new block is taken whole.
  task automatic both_resets_at_beat(input int at_beat);
    realtime start;
    int      slot;
    int      taken;
    string   what;
    what = $sformatf("both resets at beat %0d", at_beat);
    reset_at_beat(at_beat, 1'b1, start, taken);
    #(start + RESET_MIN_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    u_apb.start_now();
    wait_link_up();
    check_status(32'h0, '1, $sformatf("STATUS after %s", what));
    offer_block(slot);
    check_not_taken(slot, 50, $sformatf("block after %s, not armed", what));
    arm();
    finish_block($sformatf("block after %s", what));
  endtask

  // presetn alone inside a block clears the flag that rst_n keeps. With no
  // beat taken after it, a later rst_n leaves nothing to discard.
  task automatic apb_then_core_reset_at_beat(input int at_beat);
    int    slot;
    string what;
    what = $sformatf("presetn at beat %0d, then rst_n", at_beat);
    slot = new_slot(0);
    expect_block(0, take_sbn(), slot, 1'b0);
    send_now(source_offset[0], at_beat, -1, slot);
    pulse_apb_reset(RESET_MIN_NS);
    repeat (3) @(posedge pclk);
    pulse_core_reset(RESET_MIN_NS);
    wait_link_up();
    check_status(32'h0, '1, $sformatf("STATUS after %s", what));
    offer_block(slot);
    check_not_taken(slot, 50, $sformatf("block after %s, not armed", what));
    arm();
    finish_block($sformatf("block after %s", what));
  endtask

  // A core register access whose setup phase comes before the third pclk
  // edge after rst_n rises is refused, a later one is taken.
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      pulse_core_reset(RESET_MIN_NS);
      if (edge_number > 1) begin
        repeat (edge_number - 1) @(posedge pclk);
        #(DRIVE_DELAY_NS);
        u_apb.start_now();
      end
      u_apb.transfer(1'b1, REG_CTRL, CTRL_ENABLE, 4'b1111, rdata, error, done);
      if (!done || error !== (edge_number < 3)) begin
        fail($sformatf("CTRL write with its setup at pclk edge %0d after rst_n rose: done %b PSLVERR %b",
                       edge_number, done, error));
      end
      check_status({31'd0, edge_number >= 3}, 32'h1, $sformatf("STATUS.ENABLED after a CTRL write at edge %0d", edge_number));
      u_apb.write(REG_CTRL, 32'd0);
    end
  endtask

  // rst_n in each cycle from REPAIR_END_LEAD cycles before a block's last
  // repair beat to two cycles after it. The sequencer ends the repair phase
  // on a one-cycle flag from the scheduler about ten cycles before that beat
  // leaves, so one of these resets comes in the cycle the flag is set and one
  // while it is high. Each is followed by block 0, offered from the
  // assertion on and taken in the first cycle that the encoder is armed
  // again, whose beats and status are checked.
  localparam int REPAIR_END_LEAD = 20;

  task automatic core_reset_at_repair_end();
    int     slot;
    int     repair_total;
    int     before_last;
    longint end_offset;
    string  what;

    // block timed without a reset
    offer_block(slot);
    finish_block("block timed for rst_n at the end of the repair phase");
    repair_total = u_sink.repair_beats[slot];
    end_offset = u_sink.repair_last[slot] - u_source.first_cycle[slot];

    before_last = 0;
    for (int lead = REPAIR_END_LEAD; lead >= -2; lead--) begin
      what = $sformatf("rst_n %0d cycles before the last repair beat", lead);
      offer_block(slot);
      wait (u_source.slot_beats[slot] > 0);
      while (u_sink.cycle < u_source.first_cycle[slot] + end_offset - lead) @(posedge clk);
      if (u_sink.repair_beats[slot] < repair_total) before_last++;
      core_reset_in_block(what);
      check_idle($sformatf("block after %s", what));
    end
    if (before_last == 0 || before_last > REPAIR_END_LEAD + 1) begin
      fail($sformatf("rst_n sweep at the end of the repair phase: %0d of %0d resets came before the last repair beat",
                     before_last, REPAIR_END_LEAD + 3));
    end
    note($sformatf("rst_n at the end of the repair phase: %0d resets before the last of %0d repair beats, %0d after it",
                   before_last, repair_total, REPAIR_END_LEAD + 3 - before_last));
  endtask

  // The design checks that every stream transfer reaches a core out of
  // reset, so each port must complete transfers at every edge before
  // RESET_PORT_EDGE.
  function automatic void check_reset_edge_transfers();
    string counts;
    counts = "";
    for (int n = 1; n < RESET_PORT_EDGE; n++) begin
      counts = {counts, $sformatf(" edge %0d: %0d and %0d,", n, source_reset_transfers[n], output_reset_transfers[n])};
      if (source_reset_transfers[n] == 0 || output_reset_transfers[n] == 0) begin
        fail($sformatf("resets: %0d s_axis and %0d m_axis transfers at clk edge %0d after rst_n fell, so a port went untested there",
                       source_reset_transfers[n], output_reset_transfers[n], n));
      end
    end
    note($sformatf("s_axis and m_axis transfers after rst_n fell:%s", counts.substr(0, counts.len() - 2)));
  endfunction

  bit hold_busy = 0;

  task automatic test_resets();
    int          slot;
    int          cycles;
    int          spare;
    bit          done;
    bit          error;
    logic [31:0] data;
    logic [63:0] value;
    realtime     start;

    load_case("short");
    power_up();
    load_memories();
    arm();

    // rst_n alone inside a block, between blocks, in the solve and in the
    // repair phase, and both resets inside a block
    core_reset_at_beat(15);
    pulse_core_reset(RESET_MIN_NS);
    wait_link_up();
    check_status(32'h0, '1, "STATUS after rst_n between blocks");
    offer_block(slot);
    check_not_taken(slot, 50, "block after rst_n between blocks, not armed");
    arm();
    finish_block("block after rst_n between blocks");
    both_resets_at_beat(15);
    apb_then_core_reset_at_beat(15);

    offer_block(slot);
    wait (!engine_busy);
    u_apb.read(REG_STATUS, data);
    if (data[6:4] !== PHASE_SOLVE) fail($sformatf("could not place a reset in the solve: STATUS 0x%08h", data));
    if (u_sink.repair_beats[slot] != 0) fail("the reset meant for the solve comes after a repair beat");
    core_reset_in_block("rst_n in the solve");

    offer_block(slot);
    wait (u_sink.repair_beats[slot] >= 3);
    core_reset_in_block("rst_n in the repair phase");
    core_reset_at_repair_end();

    // presetn alone in the source phase: the block finishes
    offer_block(slot);
    wait (u_source.slot_beats[slot] >= 12);
    #(period_ns * 0.61);
    hold_busy = 1;
    fork
      begin
        u_apb.hold_during_reset(REG_STATUS);
        hold_busy = 0;
      end
    join_none
    pulse_apb_reset(RESET_MIN_NS);
    wait (!hold_busy);
    u_apb.check(REG_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS read right after presetn in the source phase");
    u_apb.check(REG_BLOCK_SIZE, 32'd0, '1, "BLOCK_SIZE after presetn");
    finish_block("block through presetn in the source phase");
    offer_block(slot);
    check_not_taken(slot, 100, "after presetn, before the commit");
    arm();
    finish_block("block after presetn");

    // presetn alone in the solve
    offer_block(slot);
    wait (!engine_busy);
    u_apb.read(REG_STATUS, data);
    if (data[6:4] !== PHASE_SOLVE) fail($sformatf("could not place presetn in the solve: STATUS 0x%08h", data));
    if (u_sink.repair_beats[slot] != 0) fail("presetn meant for the solve comes after a repair beat");
    pulse_apb_reset(RESET_MIN_NS);
    u_apb.write(REG_SBN_START, 32'h3C);
    u_apb.check(REG_SBN_START, 32'h3C, '1, "SBN_START written right after presetn");
    drain("block through presetn in the solve");
    check_status(32'h0, 32'h0000_007F, "STATUS after presetn in the solve");
    arm();
    offer_block(slot);
    finish_block("block after presetn in the solve");

    // presetn alone in the repair phase
    offer_block(slot);
    wait (u_sink.repair_beats[slot] >= 3);
    pulse_apb_reset(RESET_MIN_NS);
    u_apb.write(REG_CTRL, CTRL_RUN);
    check_status(32'h5, 32'h7, "STATUS after presetn and a CTRL write");
    drain("block through presetn in the repair phase");
    offer_block(slot);
    check_not_taken(slot, 100, "after presetn, enabled but not committed");
    arm();
    finish_block("block after presetn in the repair phase");

    // both resets together at their minimum length
    offer_block(slot);
    wait (u_sink.repair_beats[slot] >= 3);
    start = $realtime;
    assert_core_reset();
    assert_apb_reset();
    stop_send();
    offer_block(slot);
    #(start + RESET_MIN_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    u_apb.start_now();
    u_apb.check(REG_BLOCK_SIZE, 32'd0, '1, "BLOCK_SIZE read right after both resets");
    wait_link_up();
    check_status(32'h0, '1, "STATUS after both resets");
    check_not_taken(slot, 20, "after both resets");
    arm();
    finish_block("block after both resets");

    access_after_core_reset();

    // rst_n in each core cycle of a memory write
    u_apb.write(REG_CTRL, 32'd0);
    copy_case_memories();
    spare = 470;
    for (int word = spare - 2; word < 512; word++) begin
      if (mem_known[1][word]) begin
        fail("short case: operation memory 1 words 468 to 511 are not free for the reset sweep");
        break;
      end
    end
    u_apb.write(REG_MEM_ADDR, mem_addr_value(1, spare - 2));
    measure_transfer(REG_MEM_WDATA_LO, 32'h3333_4444, cycles);
    if (cycles > 38) cycles = 38;
    prewrite_memories(1, 1, spare - 1, spare + cycles);
    for (int t = 0; t < cycles; t++) begin
      value = pattern(1, spare + t, 2);
      u_apb.write(REG_MEM_ADDR, mem_addr_value(1, spare + t));
      u_apb.write(REG_MEM_WDATA_HI, value[63:32]);
      transfer_with_reset(REG_MEM_WDATA_LO, value[31:0], RESET_CORE, t * period_ns + 0.5, done, error);
      check_answer_at_core_reset($sformatf("memory write with rst_n at cycle %0d", t), done, error);
      wait_link_up();
      u_apb.read(REG_MEM_ADDR, data);
      check_memories(1, spare + t, value, !error, $sformatf("rst_n at core cycle %0d of a memory write", t));
      // WORD moves on after a write that was answered, and stays after one
      // that was refused without being done
      if (!error && data !== mem_addr_value(1, spare + t + 1)
          || error && mem_copy[1][spare + t] !== value && data !== mem_addr_value(1, spare + t)) begin
        fail($sformatf("MEM_ADDR 0x%08h after rst_n at cycle %0d of a memory write (PSLVERR %b)", data, t, error));
      end
    end

    // rst_n in each core cycle of a commit
    stage(block_set[0]);
    measure_transfer(REG_COMMIT, 32'h1, cycles);
    for (int t = 0; t < cycles; t++) begin
      transfer_with_reset(REG_COMMIT, 32'h1, RESET_CORE, t * period_ns + 0.5, done, error);
      check_answer_at_core_reset($sformatf("commit with rst_n at cycle %0d", t), done, error);
      wait_link_up();
      check_status(32'h0, 32'h7, $sformatf("STATUS after rst_n at core cycle %0d of a commit", t));
    end

    note($sformatf("answers at rst_n: %0d before it, %0d with PREADY at edge 1 or 2 after it (%0d of them without PSLVERR), %0d later",
                   answers_at_reset[0], answers_at_reset[1], answers_without_error, answers_at_reset[2]));

    // presetn, then both resets, in each core cycle of a commit
    for (int kind = RESET_APB; kind <= RESET_BOTH; kind++) begin
      for (int t = 0; t < cycles; t++) begin
        logic [31:0] status;
        stage(block_set[0]);
        u_apb.write(REG_CTRL, CTRL_RUN);
        transfer_with_reset(REG_COMMIT, 32'h1, kind, t * period_ns + 0.5, done, error);
        if (kind == RESET_BOTH) wait_link_up();
        else repeat (3) @(posedge pclk);
        u_apb.read(REG_STATUS, status);
        if (status[STATUS_ENABLED] !== 1'b0 || status[STATUS_PROGRAM_READY] !== 1'b0
            || (done && !error && status[STATUS_COMMITTED] !== 1'b0)) begin
          fail($sformatf("STATUS 0x%08h after %s at core cycle %0d of a commit%s", status,
                         kind == RESET_APB ? "presetn" : "both resets", t,
                         done ? " that was answered" : ""));
        end
        // A commit still in flight may land later, and then with the whole set.
        if (status[STATUS_COMMITTED] === 1'b1) begin
          note($sformatf("commit in flight landed after the reset at cycle %0d", t));
          u_apb.write(REG_CTRL, CTRL_RUN);
          offer_block(slot);
          finish_block($sformatf("block on a commit that landed after the reset at cycle %0d", t));
          u_apb.write(REG_CTRL, 32'd0);
        end
      end
    end

    arm();
    offer_block(slot);
    finish_block("last block");
    check_idle("resets");
    check_reset_edge_transfers();
  endtask

  // ---------------------------------------------------------------------
  // tlast run

  task automatic test_tlast();
    int         kb;
    int         slot;
    int         beats;
    logic [7:0] sbn;
    int         early [0:2];
    logic [31:0] data;

    load_case("short");
    power_up();
    load_memories();
    kb = field_k(block_set[0]) * field_beats(block_set[0]);
    beats = field_beats(block_set[0]);
    arm();

    // early tlast inside a symbol, on its last beat, and on the first beat
    early = '{beats + 1, beats - 1, 0};
    foreach (early[i]) begin
      slot = new_slot(0);
      sbn = take_sbn();
      expect_early(0, early[i], sbn, slot);
      send_now(source_offset[0], early[i] + 1, early[i], slot);
      drain($sformatf("early tlast on beat %0d", early[i]));
      u_apb.check(REG_ERROR, ERROR_TLAST_EARLY, '1, $sformatf("ERROR after tlast on beat %0d", early[i]));
      u_apb.write(REG_ERROR, ERROR_TLAST_EARLY);
      check_idle($sformatf("after tlast on beat %0d", early[i]));
    end
    offer_block(slot);
    finish_block("block after early tlast");

    // missing tlast: the next beats are dropped up to and including tlast,
    // with ENABLE = 0 from the start of the discard
    slot = new_slot(0);
    sbn = take_sbn();
    expect_source(0, kb, sbn, slot, 1'b0);
    send_now(source_offset[0], kb, -1, slot);
    repeat (8) @(posedge clk);
    check_status({25'd0, PHASE_DISCARD, 4'd0}, 32'h70, "STATUS.PHASE after a missing tlast");
    u_apb.check(REG_ERROR, ERROR_TLAST_LATE, '1, "ERROR after a missing tlast");
    u_apb.write(REG_CTRL, CTRL_PROGRAM_READY);
    drain("missing tlast");
    send_discarded(source_offset[0] + beats, beats + 3, beats + 2, "beats after a missing tlast, with ENABLE = 0");
    check_status(32'h6, 32'h7F, "STATUS after the discard with ENABLE = 0");
    u_apb.write(REG_ERROR, ERROR_TLAST_LATE);
    u_apb.write(REG_CTRL, CTRL_RUN);
    check_idle("after a missing tlast");
    offer_block(slot);
    finish_block("block after a missing tlast");

    // presetn keeps ERROR
    slot = new_slot(0);
    sbn = take_sbn();
    expect_early(0, 2, sbn, slot);
    send_now(source_offset[0], 3, 2, slot);
    drain("early tlast before presetn");
    pulse_apb_reset(RESET_MIN_NS);
    repeat (3) @(posedge pclk);
    u_apb.check(REG_ERROR, ERROR_TLAST_EARLY, '1, "ERROR through presetn");
    arm();

    // rst_n inside a block, then RESYNC while the discard of its rest is
    // pending. There is one discard, so the block after is taken whole.
    slot = new_slot(0);
    expect_block(0, take_sbn(), slot, 1'b0);
    send_now(source_offset[0], beats * 3 + 1, -1, slot);
    pulse_core_reset(RESET_MIN_NS);
    wait_link_up();
    u_apb.check(REG_ERROR, 32'd0, '1, "ERROR after rst_n");
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN | CTRL_RESYNC);
    check_status({25'd0, PHASE_DISCARD, 4'h7}, 32'h77, "STATUS after RESYNC with a discard pending");
    send_discarded(source_offset[0] + beats * 3 + 1, kb - beats * 3 - 1, kb - beats * 3 - 2,
                   "rest of a block cut by rst_n, after RESYNC");
    u_apb.read(REG_STATUS, data);
    if (data[6:4] !== PHASE_IDLE || data[STATUS_BUSY] !== 1'b0) fail($sformatf("STATUS 0x%08h after the discard", data));
    offer_block(slot);
    finish_block("block after RESYNC with a discard pending");

    // RESYNC in a source phase takes effect when that phase ends. The block
    // is encoded whole, and the beats after its tlast are dropped up to the
    // next tlast while its repair beats wait in a full output path.
    slot = new_slot(0);
    expect_block(0, take_sbn(), slot, 1'b0);
    send_now(source_offset[0], beats * 2, -1, slot);
    u_apb.write(REG_CTRL, CTRL_RUN | CTRL_RESYNC);
    check_status({25'd0, PHASE_SOURCE, 4'hF}, 32'h7F, "STATUS after RESYNC in a source phase");
    send_now(source_offset[0] + beats * 2, kb - beats * 2, kb - beats * 2 - 1, slot);
    wait (u_sink.repair_beats[slot] >= 1);
    u_sink.ready_mode = u_sink.READY_LOW;
    repeat (200) @(posedge clk);
    send_discarded(source_offset[0], kb, kb - 1, "block after one with RESYNC in its source phase");
    u_sink.ready_mode = u_sink.READY_HIGH;
    drain("block with RESYNC in its source phase");
    offer_block(slot);
    finish_block("block after the RESYNC discard");
    check_idle("tlast");
  endtask

  // ---------------------------------------------------------------------
  // clk edge numbers. Edge n rises at clk_low_ps + n * period, and the
  // source's cycle count reads n at that edge.

  function automatic longint clk_edge_after(input realtime t);
    longint t_ps;
    longint step;
    t_ps = longint'($floor(t * 1000.0 + 0.5));
    step = longint'(clk_low_ps + clk_high_ps);
    if (t_ps < longint'(clk_low_ps)) return 0;
    return (t_ps - longint'(clk_low_ps)) / step + 1;
  endfunction

  function automatic realtime clk_edge_time(input longint n);
    return real'(longint'(clk_low_ps) + n * longint'(clk_low_ps + clk_high_ps)) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------
  // presetn against a first beat

  localparam logic [7:0] PRESET_SBN = 8'h47;

  int preset_start_edges [0:7] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int preset_held = 0;

  // Armed on set A with an SBN load of 0x47, presetn falls before_ns ahead of
  // clk edge 1 and the first beat of a block is first offered at edge
  // offer_edge. A block started up to edge 2 runs on set A with SBN 0x47.
  // From edge 3 on no first beat is taken until firmware has committed set B
  // and enabled the encoder, and that block has the next SBN of the count.
  task automatic preset_against_first_beat(input int offer_edge, input real before_ns,
                                           input staging_t set_a, input staging_t set_b);
    string      what;
    realtime    start;
    longint     edge_zero;
    longint     taken_edge;
    int         slot;
    int         kb;
    logic [7:0] sbn;
    kb = field_k(set_a) * field_beats(set_a);
    what = $sformatf("presetn %0.1f ns before clk edge 1, first beat offered for edge %0d", before_ns, offer_edge);

    stage(set_a);
    commit(32'h3);
    u_apb.write(REG_CTRL, CTRL_RUN);
    check_status({16'd0, PRESET_SBN, 8'h07}, 32'h0000_FFFF, $sformatf("STATUS armed with an SBN load, before %s", what));
    repeat (4) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready is %b while armed", what, s_axis_tready));

    slot = new_slot(0);
    @(posedge clk);
    if (offer_edge == 1) start_send(source_offset[0], kb, kb - 1, slot);
    @(posedge clk);
    edge_zero = clk_edge_after($realtime - 0.001);
    #(period_ns - before_ns);
    start = $realtime;
    assert_apb_reset();
    if (offer_edge >= 2) begin
      repeat (offer_edge - 2) @(posedge clk);
      start_send(source_offset[0], kb, kb - 1, slot);
    end

    // The expected beats follow from the edge of the first beat, and they
    // are queued before the first of them can leave.
    taken_edge = -1;
    while ($realtime < start + RESET_MIN_NS) begin
      @(posedge clk);
      #0.01;
      if (taken_edge < 0 && u_source.slot_beats[slot] > 0) begin
        taken_edge = u_source.first_cycle[slot] - edge_zero;
        if (taken_edge > 2) begin
          fail($sformatf("%s: first beat taken at clk edge %0d after presetn fell, once arming was cleared",
                         what, taken_edge));
        end
        preset_start_edges[taken_edge > 7 ? 7 : taken_edge]++;
        sbn_load_pending = 1;
        sbn_load_value = PRESET_SBN;
        sbn = take_sbn();
        expect_block(0, sbn, slot, 1'b0);
      end
    end
    presetn = 1'b1;
    u_apb.start_now();
    repeat (3) @(posedge pclk);

    if (taken_edge < 0) begin
      preset_held++;
      stage(set_b);
      commit(32'h1);
      check_not_taken(slot, 20, $sformatf("%s, set B committed but not enabled", what));
      expect_symbols(0, field_repair_count(set_b), take_sbn(), slot, 1'b0);
      u_apb.write(REG_CTRL, CTRL_RUN);
      finish_block($sformatf("block on set B, first offered before %s", what));
    end else begin
      finish_block($sformatf("block started through %s", what));
      stage(set_b);
      commit(32'h1);
      u_apb.write(REG_CTRL, CTRL_RUN);
      slot = new_slot(0);
      expect_symbols(0, field_repair_count(set_b), take_sbn(), slot, 1'b0);
      start_send(source_offset[0], kb, kb - 1, slot);
      finish_block($sformatf("block on set B after %s", what));
    end
    check_idle(what);
  endtask

  task automatic test_preset_arming();
    real      befores [0:2];
    staging_t set_a;
    staging_t set_b;
    load_case("short");
    power_up();
    load_memories();
    befores = '{0.5, 4.3, 7.9};
    set_a = block_set[0];
    set_a.sbn_start = 32'(PRESET_SBN);
    set_b = block_set[0];
    set_b.repair_count = 32'd2;
    set_b.sbn_start = 32'h21;
    foreach (befores[i]) begin
      for (int offer_edge = 1; offer_edge <= 5; offer_edge++) begin
        preset_against_first_beat(offer_edge, befores[i], set_a, set_b);
      end
    end
    note($sformatf("presetn against a first beat: blocks started at clk edge 1: %0d, edge 2: %0d, edge 3: %0d, edge 4: %0d, first beat held until armed again: %0d",
                   preset_start_edges[1], preset_start_edges[2], preset_start_edges[3], preset_start_edges[4],
                   preset_held));
  endtask

  // ---------------------------------------------------------------------
  // Commit against a first beat

  localparam logic [7:0] RACE_SBN = 8'h89;
  localparam logic [7:0] RACE_PENDING_SBN = 8'h5A;

  bit          race_busy = 0;
  logic [31:0] race_value = 32'd0;

  // With set A committed and the encoder armed, set B is committed while the
  // first beat of a block is offered for clk edge race_edge + shift. The
  // request rises at the pclk edge after the setup phase, and by the
  // configuration unit's handshake table race_edge is the third clk edge
  // after the first one that sees it. That is the last edge at which a first
  // beat can still be taken before the commit holds s_axis_tready low. Each
  // block must run on one whole set, and the SBN load must go to exactly the
  // first block on set B. outcome is 0 where the raced block ran on A, 1 on
  // B and -1 on neither.
  task automatic commit_against_first_beat(input int shift, input bit b_loads, input staging_t set_a,
                                           input staging_t set_b, output int outcome);
    string      what;
    int         setups;
    int         slot;
    int         next;
    int         kb;
    int         waited;
    longint     race_edge;
    realtime    offer_time;
    logic [7:0] sbn_a;
    logic [7:0] sbn_after;
    logic [7:0] seen;
    kb = field_k(set_a) * field_beats(set_a);
    what = $sformatf("commit of set B %s, first beat offered for race edge %0d",
                     b_loads ? string'("with SBN_LOAD") : string'("with A's SBN load pending"), shift);

    // set A committed, B staged, the handshake idle
    if (!b_loads) set_a.sbn_start = 32'(RACE_PENDING_SBN);
    stage(set_a);
    commit(b_loads ? 32'h1 : 32'h3);
    sbn_a = b_loads ? sbn_next : RACE_PENDING_SBN;
    stage(set_b);
    repeat (8) @(posedge pclk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready is %b while armed", what, s_axis_tready));

    slot = new_slot(0);
    setups = u_apb.setup_count;
    race_value = b_loads ? 32'h3 : 32'h1;
    race_busy = 1;
    fork
      begin
        commit(race_value);
        race_busy = 0;
      end
    join_none
    wait (u_apb.setup_count > setups);
    race_edge = clk_edge_after(u_apb.setup_time + APB_PERIOD_NS) + 3;
    offer_time = clk_edge_time(race_edge + longint'(shift) - 2) + 0.5;
    if (offer_time <= $realtime) fail($sformatf("bench: %s comes too early to be placed", what));
    else #(offer_time - $realtime);
    start_send(source_offset[0], kb, kb - 1, slot);

    // The raced block's SBN picks which set it must have run on, and its
    // expected beats are queued before its first beat is taken.
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      #0.01;
      waited++;
    end
    seen = m_axis_tuser[31:24];
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("%s: no output beat of the raced block", what));
      outcome = -1;
    end else if (seen == sbn_a) begin
      outcome = 0;
      expect_block(0, sbn_a, slot, 1'b0);
    end else if (seen == RACE_SBN) begin
      outcome = 1;
      expect_symbols(0, field_repair_count(set_b), RACE_SBN, slot, 1'b0);
    end else begin
      fail($sformatf("%s: the raced block has SBN %0d, neither set A's %0d nor set B's load %0d",
                     what, seen, sbn_a, RACE_SBN));
      outcome = -1;
      expect_symbols(0, field_repair_count(set_b), RACE_SBN, slot, 1'b0);
    end
    wait (!race_busy);
    finish_block($sformatf("raced block, %s", what));

    // the next block runs on set B, with B's load where the raced block
    // did not take it
    if (outcome == 0) sbn_after = b_loads ? RACE_SBN : RACE_PENDING_SBN + 8'd1;
    else sbn_after = RACE_SBN + 8'd1;
    next = new_slot(0);
    expect_symbols(0, field_repair_count(set_b), sbn_after, next, 1'b0);
    start_send(source_offset[0], kb, kb - 1, next);
    finish_block($sformatf("block after the raced one, %s", what));
    sbn_next = sbn_after + 8'd1;
    sbn_load_pending = 0;
    check_idle(what);
    note($sformatf("%s: first beat taken at race edge %0d, raced block on set %s", what,
                   u_source.first_cycle[slot] - race_edge,
                   outcome == 0 ? string'("A") : (outcome == 1 ? string'("B") : string'("unknown"))));
  endtask

  task automatic test_commit_race();
    staging_t set_a;
    staging_t set_b;
    int       outcome;
    int       on_a;
    int       on_b;
    load_case("short");
    power_up();
    load_memories();
    set_a = block_set[0];
    set_b = block_set[0];
    set_b.repair_count = 32'd2;
    set_b.sbn_start = 32'(RACE_SBN);
    stage(set_a);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
    run_one_block(0, "block on set A before the commit races");
    for (int b_loads = 1; b_loads >= 0; b_loads--) begin
      on_a = 0;
      on_b = 0;
      for (int shift = -3; shift <= 3; shift++) begin
        commit_against_first_beat(shift, 1'(b_loads), set_a, set_b, outcome);
        if (outcome == 0) on_a++;
        if (outcome == 1) on_b++;
      end
      if (on_a == 0 || on_b == 0) begin
        fail($sformatf("commit race %s: %0d raced blocks on set A and %0d on set B, so the sweep did not cross the commit",
                       b_loads ? string'("with SBN_LOAD") : string'("with a load pending"), on_a, on_b));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // RESYNC in a block that ends without tlast

  // Block 1 of the small_k case (K = 6, B = 4) is sent with 4 beats too many
  // and tlast on the last of them, while a CTRL write with ENABLE and RESYNC
  // lands in its source phase. With pause_at above 0 the beats stop there
  // until the write is done, else the write starts with the first beat. There
  // is one discard, up to that tlast, and the next two blocks are encoded.
  task automatic resync_in_late_block(input int pause_at, input string what, output bit ok);
    int          kb;
    int          late;
    int          slot;
    int          seen;
    logic [31:0] status;
    kb = field_k(block_set[1]) * field_beats(block_set[1]);
    late = kb + 4;
    ok = 1;
    slot = new_slot(1);
    expect_source(1, kb, take_sbn(), slot, 1'b0);
    if (pause_at > 0) begin
      send_now(source_offset[1], pause_at, -1, slot);
      u_apb.write(REG_CTRL, CTRL_RUN | CTRL_RESYNC);
      check_status({25'd0, PHASE_SOURCE, 4'hF}, 32'h7F, $sformatf("STATUS after RESYNC, %s", what));
      send_within(source_offset[1] + pause_at, late - pause_at, late - pause_at - 1, slot, late + 200, what);
    end else begin
      start_send(source_offset[1], late, late - 1, slot);
      wait (u_source.slot_beats[slot] > 0);
      u_apb.write(REG_CTRL, CTRL_RUN | CTRL_RESYNC);
      if (u_source.slot_beats[slot] >= kb) begin
        fail($sformatf("bench: the RESYNC write, %s, ended after beat %0d, outside the source phase",
                       what, u_source.slot_beats[slot] - 1));
      end
      finish_block(what);
    end
    drain(what);
    if (u_source.slot_beats[slot] != late) fail($sformatf("%s: %0d of %0d beats taken", what, u_source.slot_beats[slot], late));
    u_apb.check(REG_ERROR, ERROR_TLAST_LATE, '1, $sformatf("ERROR, %s", what));
    u_apb.write(REG_ERROR, ERROR_TLAST_LATE);
    check_status({25'd0, PHASE_IDLE, 4'h7}, 32'h7F, $sformatf("STATUS after the discard up to beat %0d, %s", late - 1, what));

    for (int n = 1; n <= 2; n++) begin
      slot = new_slot(1);
      expect_block(1, take_sbn(), slot, 1'b0);
      seen = u_sink.beats_seen;
      send_within(source_offset[1], kb, kb - 1, slot, kb + 200, $sformatf("good block %0d after %s", n, what));
      repeat (40) @(posedge clk);
      if (u_sink.source_beats[slot] == 0) begin
        fail($sformatf("good block %0d after %s: none of its %0d beats was forwarded, so it was discarded (%0d output beats since)",
                       n, what, kb, u_sink.beats_seen - seen));
        void'(u_sink.flush());
        ok = 0;
        return;
      end
      drain($sformatf("good block %0d after %s", n, what));
      if (u_sink.repair_beats[slot] != field_repair_count(block_set[1]) * field_beats(block_set[1])) begin
        fail($sformatf("good block %0d after %s: %0d repair beats", n, what, u_sink.repair_beats[slot]));
      end
    end
    check_idle(what);
  endtask

  task automatic test_resync_late();
    bit ok;
    load_case("small_k");
    power_up();
    load_memories();
    stage(block_set[1]);
    commit(32'h1);
    u_apb.write(REG_CTRL, CTRL_RUN);
    resync_in_late_block(8, "RESYNC with the block held at beat 8, 4 beats late", ok);
    if (ok) resync_in_late_block(0, "RESYNC while the beats flow, 4 beats late", ok);
  endtask

  // ---------------------------------------------------------------------
  // rst_n near a clk edge

  // The packet engine and the framer sample s_axis_tready and m_axis_tvalid
  // this long before each clk edge, for the route to the west pins and their
  // own input paths.
  localparam real PARTNER_LEAD_NS = 3.8;

  real  partner_lead_ns = 0.0;
  bit   partner_seen_valid = 0;
  logic engine_ready_seen = 1'b0;
  logic framer_valid_seen = 1'b0;
  int   partner_edges = 0;
  int   engine_views [0:1] = '{0, 0};

  // A partner takes the value it sampled as the handshake of the edge, so
  // the port must still hold it at the edge.
  always @(posedge clk) begin
    if (partner_lead_ns > 0.0) begin
      if (partner_seen_valid) begin
        partner_edges++;
        if (engine_ready_seen !== s_axis_tready) begin
          fail($sformatf("s_axis_tready was %b %0.1f ns before the clk edge, where the packet engine samples it, and %b at the edge",
                         engine_ready_seen, partner_lead_ns, s_axis_tready));
        end
        if (framer_valid_seen !== m_axis_tvalid) begin
          fail($sformatf("m_axis_tvalid was %b %0.1f ns before the clk edge, where the framer samples it, and %b at the edge",
                         framer_valid_seen, partner_lead_ns, m_axis_tvalid));
        end
      end
      #(period_ns - partner_lead_ns);
      engine_ready_seen = s_axis_tready;
      framer_valid_seen = m_axis_tvalid;
      partner_seen_valid = 1;
    end else begin
      partner_seen_valid = 0;
    end
  end

  // rst_n falls before_ns ahead of the clk edge of the last beat of a block
  // (on_last) or of the first. The flag must agree with the transfers that
  // the packet engine saw. Where the engine is inside a block, the rest of it
  // up to tlast is discarded, and between blocks nothing is. Either way the
  // next block is encoded whole once firmware arms the encoder, with ERROR 0.
  task automatic reset_near_edge(input bit on_last, input real before_ns, output bit ok);
    string       what;
    realtime     start;
    int          slot;
    int          kb;
    int          view;
    int          seen;
    bit          in_block;
    logic [31:0] status;
    kb = field_k(block_set[0]) * field_beats(block_set[0]);
    what = $sformatf("rst_n %0.1f ns before the clk edge of the %s beat", before_ns,
                     on_last ? string'("last") : string'("first"));
    ok = 1;

    slot = new_slot(0);
    expect_block(0, take_sbn(), slot, 1'b0);
    if (on_last) begin
      start_send(source_offset[0], kb, kb - 1, slot);
      wait (u_source.slot_beats[slot] >= kb - 1);
    end else begin
      @(posedge clk);
      start_send(source_offset[0], kb, kb - 1, slot);
      @(posedge clk);
    end
    #(period_ns - before_ns);
    start = $realtime;
    assert_core_reset();
    repeat (RESET_PORT_EDGE - 1) @(posedge clk);
    #0.01;
    view = u_source.slot_beats[slot];
    in_block = on_last ? view < kb : view > 0;
    engine_views[in_block]++;
    release_core_reset(start, what);
    wait_link_up();

    if (in_block) begin
      seen = u_sink.beats_seen;
      for (int i = 0; i < kb + 100 && engine_busy; i++) @(posedge clk);
      if (engine_busy) begin
        fail($sformatf("%s: the packet engine saw %0d of %0d beats transferred, so it is inside a block, but the encoder does not discard the rest (%0d taken after the reset)",
                       what, view, kb, u_source.slot_beats[slot] - view));
        stop_send();
        void'(u_sink.flush());
        ok = 0;
        return;
      end
      repeat (64) @(posedge clk);
      if (u_sink.beats_seen != seen) fail($sformatf("%s: %0d output beats from the discarded rest", what, u_sink.beats_seen - seen));
      slot = new_slot(0);
      expect_block(0, take_sbn(), slot, 1'b0);
      start_send(source_offset[0], kb, kb - 1, slot);
    end else begin
      u_apb.read(REG_STATUS, status);
      if (status[6:4] !== PHASE_IDLE) begin
        fail($sformatf("%s: the packet engine saw %0d of %0d beats transferred, so it is between blocks, but STATUS reads 0x%08h after the core reset",
                       what, view, kb, status));
        stop_send();
        void'(u_sink.flush());
        ok = 0;
        return;
      end
      if (on_last) begin
        slot = new_slot(0);
        start_send(source_offset[0], kb, kb - 1, slot);
      end
      expect_block(0, take_sbn(), slot, 1'b0);
    end
    u_apb.check(REG_ERROR, 32'd0, '1, $sformatf("ERROR after %s", what));
    check_not_taken(slot, 30, $sformatf("block after %s, not armed", what));
    arm();
    finish_block($sformatf("block after %s", what));
    check_idle($sformatf("after %s", what));
  endtask

  task automatic test_reset_edge();
    real befores [0:7];
    bit  ok;
    load_case("short");
    power_up();
    load_memories();
    befores = '{8.0, 6.0, 4.0, 3.6, 3.0, 2.0, 1.0, 0.2};
    u_source.period_ns = period_ns;
    u_source.ready_lead_ns = PARTNER_LEAD_NS;
    partner_lead_ns = PARTNER_LEAD_NS;
    arm();
    ok = 1;
    foreach (befores[i]) begin
      if (ok) reset_near_edge(1'b1, befores[i], ok);
      if (ok) reset_near_edge(1'b0, befores[i], ok);
    end
    partner_lead_ns = 0.0;
    u_source.ready_lead_ns = 0.0;
    note($sformatf("rst_n near a clk edge: %0d edges compared at the partners' sampling points, the packet engine inside a block after %0d resets and between blocks after %0d",
                   partner_edges, engine_views[1], engine_views[0]));
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin : main
    string test;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.533;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($test$plusargs("verbose")) begin
      u_source.verbose = 1;
      u_sink.verbose = 1;
    end
    test_name = test;
    pclk_offset_ns = 1.0 + real'((seed * 7919) % 17000) / 1000.0;
    // whole picoseconds that add up to the period exactly
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    fork
      forever begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
    $display("test %s, clk %0.3f ns, pclk 20 ns from %0.3f ns", test, period_ns, pclk_offset_ns);

    case (test)
      "workload":     selected = RUN_WORKLOAD;
      "backpressure": selected = RUN_BACKPRESSURE;
      "sizes":        selected = RUN_SIZES;
      "small_k":      selected = RUN_SMALL_K;
      "burst":        selected = RUN_BURST;
      "hazard":       selected = RUN_HAZARD;
      "reencode":     selected = RUN_REENCODE;
      "back_to_back": selected = RUN_BACK_TO_BACK;
      "apb":          selected = RUN_APB;
      "preset_write": selected = RUN_PRESET_WRITE;
      "resets":       selected = RUN_RESETS;
      "tlast":        selected = RUN_TLAST;
      default: begin
        fail($sformatf("no run named %s", test));
        finish_run();
      end
    endcase
  end

  function automatic void finish_run();
    if (u_sink.pending() != 0) fail($sformatf("%0d expected beats never came", u_sink.pending()));
    $display("%0d output beats checked, %0d source beats sent, %0.1f us", u_sink.beats_seen,
             u_source.accepted, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // One process for each run keeps the simulator's generated code in
  // functions of moderate size.
  initial begin : workload
    wait (selected == RUN_WORKLOAD);
    watchdog_ns = 6.0e6;
    test_workload();
    finish_run();
  end

  initial begin : backpressure
    wait (selected == RUN_BACKPRESSURE);
    watchdog_ns = 6.0e6;
    test_backpressure();
    finish_run();
  end

  // Each further case of the sizes run adds about 0.45 ms.
  initial begin : sizes
    wait (selected == RUN_SIZES);
    watchdog_ns = 6.0e6;
    test_sizes();
    finish_run();
  end

  initial begin : small_k
    wait (selected == RUN_SMALL_K);
    test_small_k();
    finish_run();
  end

  initial begin : burst
    wait (selected == RUN_BURST);
    test_burst();
    finish_run();
  end

  initial begin : hazard
    wait (selected == RUN_HAZARD);
    test_hazard();
    finish_run();
  end

  initial begin : reencode
    wait (selected == RUN_REENCODE);
    test_standard("reencode");
    finish_run();
  end

  initial begin : back_to_back
    wait (selected == RUN_BACK_TO_BACK);
    test_back_to_back();
    finish_run();
  end

  initial begin : apb
    wait (selected == RUN_APB);
    test_apb();
    test_commit_race();
    finish_run();
  end

  initial begin : preset_write
    wait (selected == RUN_PRESET_WRITE);
    test_preset_write();
    test_preset_arming();
    finish_run();
  end

  initial begin : resets
    wait (selected == RUN_RESETS);
    test_resets();
    test_reset_edge();
    finish_run();
  end

  initial begin : tlast
    wait (selected == RUN_TLAST);
    test_tlast();
    test_resync_late();
    finish_run();
  end





endmodule
