// AXI4-Stream source for the testbench, sending beats of source.hex

module fec_tb_source (
  input  logic         clk,
  input  logic         s_axis_tready,
  output logic [255:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import fec_tb_pkg::*;

  logic [255:0] beats [0:MAX_SOURCE_BEATS-1];

  longint cycle = 0;
  int     gap_percent = 0;
  bit     abort = 0;
  bit     sending = 0;
  int     accepted = 0;
  bit     verbose = 0;

  // A packet engine behind a long route sees s_axis_tready ready_lead_ns
  // before each clk edge, and takes that value as the handshake of the edge.
  real    ready_lead_ns = 0.0;
  real    period_ns = 8.533;
  logic   ready_early = 1'b0;

  // per slot: first and last accepted beat
  longint first_cycle [0:MAX_SLOTS-1];
  longint last_cycle [0:MAX_SLOTS-1];
  int     slot_beats [0:MAX_SLOTS-1];

  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    for (int i = 0; i < MAX_SLOTS; i++) begin
      first_cycle[i] = 0;
      last_cycle[i] = 0;
      slot_beats[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (ready_lead_ns > 0.0) begin
      #(period_ns - ready_lead_ns);
      ready_early = s_axis_tready;
    end
  end

  task automatic load(input string path);
    for (int i = 0; i < MAX_SOURCE_BEATS; i++) beats[i] = '1;
    $readmemh(path, beats);
  endtask

  // the file held exactly count beats
  function automatic bit holds(input int count);
    if (count < 1 || count > MAX_SOURCE_BEATS) return 0;
    if (beats[count - 1] === '1) return 0;
    return count == MAX_SOURCE_BEATS || beats[count] === '1;
  endfunction

  // Data and tlast are random while tvalid is low, so that a sink that
  // looks at them without tvalid is seen.
  function automatic void drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    s_axis_tlast = 1'($urandom);
  endfunction

  // Sends count beats from beats[first], with tlast on beat last_at of them
  // (-1 for none). Returns early when abort is set; sent tells how many
  // beats were taken.
  task automatic send(input int first, input int count, input int last_at,
                      input int slot, output int sent);
    bit taken;
    sent = 0;
    sending = 1;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    while (sent < count && !abort) begin
      if (gap_percent > 0 && int'($urandom % 100) < gap_percent) begin
        drive_idle();
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        continue;
      end
      s_axis_tdata = beats[first + sent];
      s_axis_tlast = (sent == last_at);
      s_axis_tvalid = 1'b1;
      forever begin
        @(posedge clk);
        taken = ((ready_lead_ns > 0.0 ? ready_early : s_axis_tready) === 1'b1);
        if (taken || abort) break;
      end
      if (taken) begin
        if (verbose) $display("%0.3f ns source beat %0d taken: tlast %b tdata 0x%064h", $realtime, first + sent,
                              s_axis_tlast, s_axis_tdata);
        if (slot_beats[slot] == 0) first_cycle[slot] = cycle;
        last_cycle[slot] = cycle;
        slot_beats[slot]++;
        accepted++;
        sent++;
      end
      #(DRIVE_DELAY_NS);
      if (!taken) break;
    end
    drive_idle();
    sending = 0;
  endtask

endmodule
