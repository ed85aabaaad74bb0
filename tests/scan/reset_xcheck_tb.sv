`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 8;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;
  int problems = 0;
  int tokens = 0;
  bit tape_seen = 1'b0;

  // clk_fab starts at an odd phase, since the two clocks are asynchronous
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  hualien_lex dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  task automatic problem(string text);
    problems++;
    if (problems <= 20) begin
      $display("reset_xcheck: at %0.3f ns %s", $realtime, text);
    end
  endtask

  // control outputs, every cycle once the domain's reset pin has risen
  always @(negedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) problem($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) problem($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) problem($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tkeep)) problem($sformatf("m_axis_tkeep is %h", m_axis_tkeep));
      if ($isunknown(bist_done)) problem($sformatf("bist_done is %b", bist_done));
      if ($isunknown(bist_fail)) problem($sformatf("bist_fail is %b", bist_fail));
      if ($isunknown(scan_out)) problem($sformatf("scan_out is %h", scan_out));
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) problem("m_axis_tdata has unknown bits while valid");
        if ($isunknown(m_axis_tuser)) problem($sformatf("m_axis_tuser is %h while valid", m_axis_tuser));
      end
    end
  end

  always @(negedge clk_fab) begin
    if (fab_checked) begin
      if ($isunknown(ahb_hreadyout)) problem($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) problem($sformatf("ahb_hresp is %b", ahb_hresp));
    end
  end

  // east tokens
  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (m_axis_tkeep[8 * slot] === 1'b1) begin
          tokens++;
          $display("reset_xcheck: east token %0d %h tag %h", slot, m_axis_tdata[64 * slot +: 64], m_axis_tuser);
        end
      end
      if (m_axis_tlast === 1'b1) tape_seen = 1'b1;
    end
  end

  // ahb, driven from the falling edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'b0;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) problem($sformatf("ahb %s of 0x%03h answered ERROR", write ? "write" : "read", address));
    if (!write && $isunknown(ahb_hrdata)) problem($sformatf("ahb_hrdata is %h in the data phase of 0x%03h",
      ahb_hrdata, address));
  endtask

  logic [31:0] word;
  int unknown_before;

  initial begin
    // unknown state, clocks running, resets high
    repeat (5) @(posedge clk_fab);
    unknown_before = $countbits({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, ahb_hreadyout, ahb_hresp,
      bist_done, bist_fail}, 1'bx, 1'bz);
    $display("reset_xcheck: %0d control output bits unknown before reset", unknown_before);
    if (unknown_before == 0) problem("every control output was known before reset");

    // both resets at their minimum length from one instant
    #0.11;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(RESET_CYCLES * FAB_PERIOD);
        rst_fab_n = 1'b1;
        fab_checked = 1'b1;
      end
    join

    // register reads, then a configuration and one record through the block
    repeat (12) @(posedge clk_fab);
    ahb_transfer(1'b0, 12'h000, 32'b0, word);
    $display("reset_xcheck: ID %h", word);
    ahb_transfer(1'b0, 12'h008, 32'b0, word);
    $display("reset_xcheck: STATUS %h", word);
    ahb_transfer(1'b1, 12'h004, 32'h1, word);

    fork
      begin
        wait (s_axis_tready === 1'b1);
        @(negedge clk_core);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {{13{8'h20}}, "]1["};
        s_axis_tkeep = 16'hFFFF;
        s_axis_tlast = 1'b1;
        s_axis_tuser = 16'h5A01;
        do @(posedge clk_core); while (s_axis_tready !== 1'b1);
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        wait (tape_seen);
      end
      begin
        #400;
        problem("no tape came back within 400 ns of the configuration write");
      end
    join_any
    disable fork;

    repeat (20) @(posedge clk_fab);
    ahb_transfer(1'b0, 12'h060, 32'b0, word);
    $display("reset_xcheck: TAPES %h", word);

    if (tokens != 3) problem($sformatf("%0d tokens came back for [1], 3 expected", tokens));
    if (problems == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL: %0d problems", problems);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("reset_xcheck: FAIL: watchdog at 5000 ns");
    $finish;
  end

endmodule
