`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int cycles;
  int seed;

  // both clocks from one 100 MHz tester source, in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_fab = ~clk_fab;

  hualien_lex dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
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

  // one line per cycle: the bits that were shifted in and the scan outputs seen after the last edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("SHIFT chains %0d cycles %0d", CHAINS, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
