module lex_rr_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic [N-1:0] urgent,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] urgent_request;
  logic [N-1:0] urgent_grant;
  logic [N-1:0] plain_grant;

  // any lower bit set, as a prefix or to avoid a ripple chain
  function automatic logic [N-1:0] any_below(input logic [N-1:0] bits);
    logic [N-1:0] below;
    below = bits << 1;
    for (int step = 1; step < N; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // round-robin pick
  function automatic logic [N-1:0] next_after(input logic [N-1:0] bits, input logic [N-1:0] mask);
    logic [N-1:0] masked;
    masked = bits & mask;
    return (|masked) ? (masked & ~any_below(masked)) : (bits & ~any_below(bits));
  endfunction

  // urgent requests first, with both classes arbitrated side by side so the select comes last
  assign urgent_request = request & urgent;
  assign urgent_grant = next_after(urgent_request, above);
  assign plain_grant = next_after(request, above);
  assign grant = (|urgent_request) ? urgent_grant : plain_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (|request) begin
      above <= any_below(grant);
    end
  end

endmodule
