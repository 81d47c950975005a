// Testbench constants, records and error reporting

package fec_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_ERROR        = 12'h00C;
  localparam logic [11:0] REG_COMMIT       = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS  = 12'h014;
  localparam logic [11:0] REG_BLOCK_SIZE   = 12'h020;
  localparam logic [11:0] REG_PRECODE0     = 12'h024;
  localparam logic [11:0] REG_PRECODE1     = 12'h028;
  localparam logic [11:0] REG_PRECODE2     = 12'h02C;
  localparam logic [11:0] REG_SYMBOL       = 12'h030;
  localparam logic [11:0] REG_REPAIR_COUNT = 12'h034;
  localparam logic [11:0] REG_FIRST_ISI    = 12'h038;
  localparam logic [11:0] REG_PROGRAM      = 12'h03C;
  localparam logic [11:0] REG_SBN_START    = 12'h040;
  localparam logic [11:0] REG_MEM_ADDR     = 12'h050;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h054;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h058;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h05C;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h060;

  // ID fields of release 1.4's base layers
  localparam logic [15:0] ID_PRODUCT        = 16'h5346;
  localparam logic [7:0]  ID_BASE_RELEASE   = 8'h14;
  localparam logic [7:0]  ID_METAL_REVISION = 8'h00;
  localparam logic [31:0] ID_VALUE          = {ID_PRODUCT, ID_BASE_RELEASE, ID_METAL_REVISION};

  // register fields
  localparam logic [31:0] CTRL_ENABLE        = 32'h1;
  localparam logic [31:0] CTRL_RESYNC        = 32'h2;
  localparam logic [31:0] CTRL_PROGRAM_READY = 32'h4;
  localparam logic [31:0] CTRL_RUN           = CTRL_ENABLE | CTRL_PROGRAM_READY;

  localparam int STATUS_ENABLED       = 0;
  localparam int STATUS_COMMITTED     = 1;
  localparam int STATUS_PROGRAM_READY = 2;
  localparam int STATUS_BUSY          = 3;

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_SOURCE  = 3'd1;
  localparam logic [2:0] PHASE_SOLVE   = 3'd2;
  localparam logic [2:0] PHASE_REPAIR  = 3'd3;
  localparam logic [2:0] PHASE_DISCARD = 3'd4;

  localparam logic [31:0] ERROR_TLAST_EARLY = 32'h1;
  localparam logic [31:0] ERROR_TLAST_LATE  = 32'h2;

  // Bench outputs change this long after the clock edge. A process woken by
  // the edge must not drive at the edge itself: Verilator lets such a write
  // reach flops that sample the same edge.
  localparam real DRIVE_DELAY_NS = 1.0;

  // clk edges are counted from the fall of rst_n, the first edge after it
  // being edge 1. The core enters reset at edge 3, so a stream transfer can
  // still complete at edges 1 to 3, and the ports accept none from this edge
  // on until the core leaves reset.
  localparam int RESET_PORT_EDGE = 4;

  // The core leaves reset at the third clk edge after rst_n rises, and the
  // stream ports accept no transfer up to and including that edge.
  localparam int RELEASE_PORT_EDGE = 3;

  // reset minimum: 8 periods of either clock, 160 ns in functional mode
  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS  = 160.0;

  // case file limits
  localparam int MAX_BLOCKS       = 64;
  localparam int BLOCK_WORDS      = 12;
  localparam int MAX_SOURCE_BEATS = 16384;
  localparam int MAX_EXPECT_BEATS = 32768;
  localparam int MAX_SLOTS        = 256;
  localparam int MAX_MADE_BEATS   = 4096;

  // staging registers in address order, BLOCK_SIZE to SBN_START
  typedef struct packed {
    logic [31:0] block_size;
    logic [31:0] precode0;
    logic [31:0] precode1;
    logic [31:0] precode2;
    logic [31:0] symbol;
    logic [31:0] repair_count;
    logic [31:0] first_isi;
    logic [31:0] program_range;
    logic [31:0] sbn_start;
  } staging_t;

  // One expected output beat. Its data is zero, a line of expect.hex, or
  // a beat that the bench made itself.
  typedef struct packed {
    logic        zero;
    logic        made;
    logic        repair;
    logic        last;
    logic [7:0]  slot;
    logic [5:0]  beat;
    logic [31:0] user;
    logic [31:0] line;
  } beat_t;

  int    error_count = 0;
  int    error_limit = 20;
  string test_name = "";

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped at the limit", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // staging set fields
  function automatic int field_k(input staging_t set);
    return int'(set.block_size[9:0]);
  endfunction

  function automatic int field_k_prime(input staging_t set);
    return int'(set.block_size[25:16]);
  endfunction

  function automatic int field_beats(input staging_t set);
    return int'(set.symbol[5:0]);
  endfunction

  function automatic int field_repair_count(input staging_t set);
    return int'(set.repair_count[23:0]);
  endfunction

  function automatic int field_first_isi(input staging_t set);
    return int'(set.first_isi[23:0]);
  endfunction

  function automatic int field_base(input staging_t set);
    return int'(set.program_range[10:0]);
  endfunction

  function automatic int field_length(input staging_t set);
    return int'(set.program_range[27:16]);
  endfunction

  localparam int ISI_MAX = (1 << 24) - 1;

  // ISI of the last repair symbol, with the padding ISIs skipped, or -1
  // for a block without repair symbols
  function automatic longint last_isi(input staging_t set);
    longint last;
    if (field_repair_count(set) == 0) return -1;
    last = longint'(field_first_isi(set)) + longint'(field_repair_count(set)) - 1;
    if (field_first_isi(set) < field_k(set) && last >= longint'(field_k(set))) last += longint'(field_k_prime(set)) - longint'(field_k(set));
    return last;
  endfunction

  // commit validity rules of the APB error list
  function automatic bit set_valid(input staging_t set);
    int k;
    int k_prime;
    int s;
    int h;
    int w;
    int p;
    int p1;
    int beats;
    int groups;
    int first_isi;
    k = field_k(set);
    k_prime = field_k_prime(set);
    s = int'(set.precode0[9:0]);
    h = int'(set.precode0[25:16]);
    w = int'(set.precode1[9:0]);
    p = int'(set.precode1[25:16]);
    p1 = int'(set.precode2[9:0]);
    beats = field_beats(set);
    groups = (beats + 3) / 4;
    first_isi = field_first_isi(set);
    if (k == 0 || k > k_prime) return 0;
    if (beats < 4 || beats > 32) return 0;
    if (w + p != k_prime + s + h) return 0;
    if ((k_prime + s + h) * groups > 512) return 0;
    if (p == 0 || p1 < p || p1 < 2 || w < 2) return 0;
    if (field_length(set) == 0) return 0;
    if (field_base(set) + field_length(set) > 2048) return 0;
    if (k <= first_isi && first_isi < k_prime) return 0;
    if (last_isi(set) > longint'(ISI_MAX)) return 0;
    return 1;
  endfunction

  // ISI sequence with the padding ISIs K to K'-1 skipped
  function automatic int next_isi(input int isi, input int k, input int k_prime);
    if (isi >= k && isi < k_prime) return k_prime;
    return isi;
  endfunction

  function automatic logic [23:0] esi_of_isi(input int isi, input int k, input int k_prime);
    if (isi < k) return 24'(isi);
    return 24'(isi - (k_prime - k));
  endfunction

endpackage
