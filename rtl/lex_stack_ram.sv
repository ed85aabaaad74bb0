module lex_stack_ram (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [31:0]        wdata,
  output logic [31:0]        rdata,
  input  lex_pkg::bist_cmd_t bist_cmd,
  output logic               bist_fail
);

  logic        bist_run;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] scan_rdata;

  lex_bist_collar #(
    .ADDR_W(8),
    .DATA_W(32)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd),
    .rdata(rdata),
    .bist_run(bist_run),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_fail(bist_fail)
  );

  // bist mux, no flop: it sits in the lane loop
  assign ram_ce = bist_run ? (bist_read || bist_write) : ce;
  assign ram_we = bist_run ? bist_write : we;
  assign ram_addr = bist_run ? bist_addr : addr;
  assign ram_wdata = bist_run ? bist_wdata : wdata;

  fakeram7_256x32 u_ram (
    .rd_out(ram_rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

  // scan capture must not see the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_rdata <= '0;
    end else begin
      scan_rdata <= wdata;
    end
  end

  assign rdata = scan_mode ? scan_rdata : ram_rdata;

endmodule
