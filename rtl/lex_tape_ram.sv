module lex_tape_ram (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               wen,
  input  logic [6:0]         waddr,
  input  logic [63:0]        wdata,
  input  logic               ren,
  input  logic [6:0]         raddr,
  output logic [63:0]        rdata,
  input  lex_pkg::bist_cmd_t bist_cmd,
  output logic               bist_fail
);

  logic        bist_run;
  logic        bist_read;
  logic        bist_write;
  logic [6:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_rdata;
  logic [63:0] scan_rdata;

  lex_bist_collar #(
    .ADDR_W(7),
    .DATA_W(64)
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

  // bist reads on the read port and writes on the write port
  assign ram_wen = bist_run ? bist_write : wen;
  assign ram_waddr = bist_run ? bist_addr : waddr;
  assign ram_wdata = bist_run ? bist_wdata : wdata;
  assign ram_ren = bist_run ? bist_read : ren;
  assign ram_raddr = bist_run ? bist_addr : raddr;

  fakeregfile_128x64 u_ram (
    .rdata_out(ram_rdata),
    .raddr_in(ram_raddr),
    .waddr_in(ram_waddr),
    .rclk(clk),
    .wclk(clk),
    .ren_in(ram_ren),
    .wen_in(ram_wen),
    .wdata_in(ram_wdata),
    .wmask_in({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_rdata <= '0;
    end else begin
      scan_rdata <= wdata;
    end
  end

  assign rdata = scan_mode ? scan_rdata : ram_rdata;

endmodule
