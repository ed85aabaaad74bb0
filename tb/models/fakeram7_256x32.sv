module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];
  logic [31:0] fault_mask;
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
        fault_mask = 32'h1;
        $display("fakeram7_256x32 %m: read bit 0 stuck at 1");
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | fault_mask;
      end
    end
  end

endmodule
