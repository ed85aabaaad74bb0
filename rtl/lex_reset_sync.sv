module lex_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic logic_stage;

  // the only asynchronous-reset flops, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // one edge later, so the port flops clear before the logic behind them
  always_ff @(posedge clk) begin
    logic_stage <= second_stage;
  end

  assign rst_port_n = scan_mode ? rst_in_n : second_stage;
  assign rst_n = scan_mode ? rst_in_n : logic_stage;

endmodule
