module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] fault_mask;
  string       fault_text;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int pos = 0; pos + text.len() <= path.len(); pos++) begin
      if (path.substr(pos, pos + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // +ram_fault=<text> sticks read bit 0 at 1 in every model whose path contains <text>
  initial begin
    fault_mask = '0;
    if ($value$plusargs("ram_fault=%s", fault_text)) begin
      if (path_contains($sformatf("%m"), fault_text)) begin
        fault_mask = 64'h1;
        $display("fakeregfile_128x64 %m: read bit 0 stuck at 1");
      end
    end
  end

  // a read of the row written at the same edge returns the old data
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | fault_mask;
    end
  end

endmodule
