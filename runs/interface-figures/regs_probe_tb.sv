`timescale 1ns/1ps
module probe_tb;
  logic clk_fab = 0, clk_core = 0, rst_fab_pin = 0, rst_core_pin = 0;
  real core_phase;
  logic ahb_hsel = 0, ahb_hwrite = 0, ahb_hready;
  logic [11:0] ahb_haddr = 0; logic [1:0] ahb_htrans = 0; logic [2:0] ahb_hsize = 3'b010; logic [31:0] ahb_hwdata = 0;
  logic ahb_hreadyout, ahb_hresp; logic [31:0] ahb_hrdata;
  logic [15:0] cfg_lane_enable; logic [8:0] cfg_depth_limit; logic cfg_valid, bist_req;
  logic fab_port_n, fab_n, core_port_n, core_n;
  assign ahb_hready = ahb_hreadyout;
  always #1.25 clk_fab = ~clk_fab;
  initial begin
    if (!$value$plusargs("phase=%f", core_phase)) core_phase = 0.0;
    #(core_phase);
    forever #0.625 clk_core = ~clk_core;
  end
  lex_reset_sync uf (.clk(clk_fab), .rst_in_n(rst_fab_pin), .scan_mode(1'b0), .rst_port_n(fab_port_n), .rst_n(fab_n));
  lex_reset_sync uc (.clk(clk_core), .rst_in_n(rst_core_pin), .scan_mode(1'b0), .rst_port_n(core_port_n), .rst_n(core_n));
  lex_regs #(.N_LANES(16)) dut (.clk_fab, .rst_fab_n(fab_n), `ifdef PATCHED .rst_fab_port_n(fab_port_n), `endif
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hready, .ahb_hwdata, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .clk_core, .rst_core_n(core_n), .cfg_lane_enable, .cfg_depth_limit, .cfg_valid, .bist_req, .bist_status(4'd0), .bist_result(20'd0),
    .tape_done(1'b0), .tape_err_valid(1'b0), .tape_err_class(3'd0), .rec_dropped(1'b0));

  // one transfer, address phase at the next rising edge; returns at the end of the data phase
  task automatic xfer(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata, output bit err);
    @(negedge clk_fab);
    ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = write; ahb_haddr = addr;
    @(posedge clk_fab); while (!ahb_hready) @(posedge clk_fab);
    #0.1 ahb_hsel = 0; ahb_htrans = 0; ahb_hwdata = data;
    @(posedge clk_fab); while (!ahb_hreadyout) @(posedge clk_fab);
    rdata = ahb_hrdata; err = ahb_hresp;
  endtask
  logic [31:0] r; bit e;
  realtime t0, t1;
  int mode, gap;
  initial begin
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("gap=%d", gap));
    #20 rst_core_pin = 1; #3 rst_fab_pin = 1;
    repeat (20) @(posedge clk_fab);
    xfer(1, 12'h014, 32'd100, r, e); xfer(1, 12'h004, 1, r, e);
    repeat (30) @(posedge clk_fab);
    if (mode == 0) begin
      // APPLY, then a second APPLY gap cycles later; time from its data phase end to the core applying it
      xfer(1, 12'h014, 32'd50, r, e); xfer(1, 12'h004, 1, r, e);
      repeat (gap) @(posedge clk_fab);
      xfer(1, 12'h014, 32'd7, r, e);
      @(negedge clk_fab); ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 1; ahb_haddr = 12'h004;
      @(posedge clk_fab); #0.1 ahb_hsel = 0; ahb_htrans = 0; ahb_hwdata = 1;
      @(posedge clk_fab); t0 = $realtime;  // end of data phase (zero wait states)
      wait (cfg_depth_limit == 7); t1 = $realtime;
      $display("mode0 gap %0d phase %.3f apply %.3f fab cycles", gap, core_phase, (t1 - t0) / 2.5);
    end else if (mode == 1) begin
      // rst_fab_n alone: release to core without valid configuration, and to first served core-register read
      @(negedge clk_fab); rst_fab_pin = 0; repeat (8) @(posedge clk_fab); #0.3 rst_fab_pin = 1; t0 = $realtime;
      fork
        begin wait (cfg_valid == 0); $display("mode1 phase %.3f novalid %.3f fab cycles", core_phase, ($realtime - t0) / 2.5); end
        begin
          int edge_n; edge_n = 0;
          forever begin
            @(negedge clk_fab); ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 0; ahb_haddr = 12'h060;
            @(posedge clk_fab); edge_n++;
            #0.1 ahb_hsel = 0; ahb_htrans = 0;
            @(posedge clk_fab); while (!ahb_hreadyout) @(posedge clk_fab);
            if (!ahb_hresp && edge_n > 3) begin $display("mode1 phase %.3f first served read at address edge %0d", core_phase, edge_n); break; end
            edge_n++;
          end
        end
      join
    end
    $finish;
  end
endmodule
