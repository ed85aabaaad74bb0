`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int PATTERNS = 2;

  logic tester_clock = 1'b0;
  logic core_on = 1'b1;
  logic fab_on = 1'b1;
  wire  clk_core = tester_clock & core_on;
  wire  clk_fab = tester_clock & fab_on;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int length;

  // both clocks from one 100 MHz tester source, in phase; each capture cycle pulses one of them
  always #5 tester_clock = ~tester_clock;

  hualien_lex dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(128'b0),
    .s_axis_tkeep(16'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(16'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata(),
    .m_axis_tkeep(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'b0),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

  // pattern p holds every scan_in at p mod 2, so the two patterns load each flop with opposite values. A full
  // chain then stops toggling, which makes the load about three times faster in Icarus than a random one.
  initial begin
    if (!$value$plusargs("length=%d", length)) begin
      $fatal(1, "scan_capture_tb: +length=N is required");
    end
    $display("CAPTURE chains %0d patterns %0d length %0d", CHAINS, PATTERNS, length);

    // first load
    repeat (length) @(negedge tester_clock);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      // capture on clk_core, then on clk_fab, so that no crossing between the two captures in one cycle
      @(negedge tester_clock);
      scan_en = 1'b0;
      fab_on = 1'b0;
      @(negedge tester_clock);
      core_on = 1'b0;
      fab_on = 1'b1;

      // unload, one line per flop position from scan_out
      for (int position = 0; position < length; position++) begin
        @(negedge tester_clock);
        core_on = 1'b1;
        scan_en = 1'b1;
        $display("UNLOAD %0d %0d %b", pattern, position, scan_out);
        scan_in = {CHAINS{1'(pattern + 1)}};
      end
    end
    $finish;
  end

endmodule
