module lex_lane_tokens #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic [1:0]  in_valid,
  input  logic [63:0] in_token0,
  input  logic [63:0] in_token1,
  input  logic        in_hold,
  input  logic        in_release,
  input  logic        in_release_last,
  output logic        room_one,
  output logic        room_two,

  output logic        tok_valid,
  output logic [63:0] tok_data,
  input  logic        tok_ready,
  output logic        empty,
  output logic        kept
);

  import lex_pkg::*;

  localparam int PTR_W = $clog2(DEPTH);
  localparam int LAST_BIT = 56 + FLAG_LAST;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   written;
  logic             held;
  logic [PTR_W-1:0] held_ptr;
  logic             pop;
  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_last;

  assign write_next = write_ptr + PTR_W'(1);
  assign written = (PTR_W + 1)'(in_valid[0]) + (PTR_W + 1)'(in_valid[1]);

  // even and odd entries each take the slot picked by the write pointer parity, as slot 1 always lands right behind slot 0
  logic [63:0] even_token;
  logic [63:0] odd_token;

  assign even_token = write_ptr[0] ? in_token1 : in_token0;
  assign odd_token = write_ptr[0] ? in_token0 : in_token1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write0;
    logic write1;
    logic [63:0] stored;

    assign write0 = in_valid[0] && write_ptr == PTR_W'(i);
    assign write1 = in_valid[1] && write_next == PTR_W'(i);

    lex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0 || write1),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= i % 2 == 0 ? even_token : odd_token;
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_last[i] <= 1'b0;
      end else if (write0) begin
        entry_last[i] <= in_token0[LAST_BIT];
      end else if (write1) begin
        entry_last[i] <= in_token1[LAST_BIT];
      end else if (in_release_last && held && held_ptr == PTR_W'(i)) begin
        entry_last[i] <= 1'b1;
      end
    end
  end

  // free entries for the loop, a hidden one counted as taken
  assign room_one = count <= (PTR_W + 1)'(DEPTH - 1);
  assign room_two = count <= (PTR_W + 1)'(DEPTH - 2);

  // a hidden entry is always the newest and only shortens the visible count
  assign tok_valid = count > (PTR_W + 1)'(held);
  assign tok_data = {entry[read_ptr][63:LAST_BIT + 1], entry_last[read_ptr], entry[read_ptr][LAST_BIT - 1:0]};
  assign pop = tok_valid && tok_ready;
  assign empty = count == '0;

  // a flush keeps the tokens up to the newest one that ends a tape, as they belong to an earlier record
  logic [PTR_W:0] keep;

  always_comb begin
    keep = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if ((PTR_W + 1)'(k) < count && entry_last[read_ptr + PTR_W'(k)]) begin
        keep = (PTR_W + 1)'(k + 1);
      end
    end
  end

  assign kept = keep != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      held <= 1'b0;
      held_ptr <= '0;
    end else if (flush) begin
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= read_ptr + (kept ? keep[PTR_W-1:0] : PTR_W'(pop));
      count <= keep - (PTR_W + 1)'(pop && kept);
      held <= 1'b0;
    end else begin
      write_ptr <= write_ptr + written[PTR_W-1:0];
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      count <= count + written - (PTR_W + 1)'(pop);
      if (in_hold) begin
        held <= 1'b1;
        held_ptr <= in_valid[1] ? write_next : write_ptr;
      end else if (in_release) begin
        held <= 1'b0;
      end
    end
  end

endmodule
