module lex_ingress (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [15:0]  beat_tag,
  output logic         beat_err,
  output logic         empty
);

  logic         ready_q;
  logic         accept;
  logic         pop;

  logic         main_valid;
  logic [127:0] main_data;
  logic [15:0]  main_keep;
  logic         main_last;
  logic [15:0]  main_tag;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [15:0]  skid_tag;

  logic         main_load;
  logic         main_from_skid;
  logic         skid_load;
  logic         skid_valid_next;
  logic         keep_contiguous;

  assign accept = s_axis_tvalid && ready_q;
  assign pop = main_valid && beat_ready;

  // main and skid registers
  assign main_from_skid = skid_valid && (!main_valid || pop);
  assign main_load = main_from_skid || (accept && (!main_valid || pop));
  assign skid_load = accept && main_valid && !pop;
  assign skid_valid_next = skid_load || (skid_valid && !main_from_skid);

  // port handshake flops clear one edge ahead of the logic behind them
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= port_open && rst_n && !skid_valid_next;
      main_valid <= main_load || (main_valid && !pop);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= main_from_skid ? skid_data : s_axis_tdata;
      main_keep <= main_from_skid ? skid_keep : s_axis_tkeep;
      main_last <= main_from_skid ? skid_last : s_axis_tlast;
      main_tag <= main_from_skid ? skid_tag : s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
      skid_tag <= s_axis_tuser;
    end
  end

  // framing check
  assign keep_contiguous = ((main_keep + 16'd1) & main_keep) == 16'd0;
  assign beat_err = main_last ? ((main_keep == 16'd0) || !keep_contiguous) : (main_keep != 16'hFFFF);

  assign s_axis_tready = ready_q;
  assign beat_valid = main_valid;
  assign beat_data = main_data;
  assign beat_keep = main_keep;
  assign beat_last = main_last;
  assign beat_tag = main_tag;
  assign empty = !main_valid && !skid_valid;

endmodule
