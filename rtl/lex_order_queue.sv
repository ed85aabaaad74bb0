module lex_order_queue #(
  parameter int N_LANES = 16,
  parameter int LANE_BITS = $clog2(N_LANES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push_valid,
  input  logic [LANE_BITS-1:0]        push_lane,
  input  logic [15:0]                 push_tag,
  input  logic                        push_nolane,

  input  logic                        walk_start,
  input  logic [LANE_BITS-1:0]        walk_lane,
  input  logic [7:0]                  walk_count,
  input  logic                        walk_has_rows,
  output logic                        walk_busy,

  input  logic                        pop,
  output logic                        head_valid,
  output logic                        head_ready,
  output logic [lex_pkg::ORDER_W-1:0] head_index,
  output logic [LANE_BITS-1:0]        head_lane,
  output logic [15:0]                 head_tag,
  output logic                        head_nolane,
  output logic                        head_cut,
  output logic                        head_empty,
  output logic                        empty
);

  localparam int DEPTH = lex_pkg::ORDER_DEPTH;
  localparam int INDEX_W = lex_pkg::ORDER_W;
  localparam int COUNT_W = INDEX_W + 1;

  function automatic logic [COUNT_W-1:0] step(input logic [COUNT_W-1:0] value, input logic up, input logic down);
    if (up && !down) begin
      return value + 1'b1;
    end else if (down && !up) begin
      return value - 1'b1;
    end else begin
      return value;
    end
  endfunction

  logic [LANE_BITS-1:0] entry_lane [DEPTH];
  logic [15:0]          entry_tag [DEPTH];
  logic [DEPTH-1:0]     entry_nolane;
  logic [DEPTH-1:0]     entry_cut;
  logic [DEPTH-1:0]     entry_empty;

  logic [INDEX_W-1:0]   wr_ptr;
  logic [INDEX_W-1:0]   rd_ptr;
  logic [COUNT_W-1:0]   stored;
  logic [COUNT_W-1:0]   used;
  logic                 load;

  // cut marking walks back from the newest entry
  logic [INDEX_W-1:0]   walk_ptr;
  logic [7:0]           walk_left;
  logic [COUNT_W-1:0]   walk_scan;
  logic [LANE_BITS-1:0] walk_lane_q;
  logic                 walk_rows_q;
  logic                 walk_hit;
  logic                 walk_mark_empty;
  logic                 walk_done;

  assign walk_hit = walk_busy && (entry_lane[walk_ptr] == walk_lane_q) && !entry_nolane[walk_ptr];
  assign walk_mark_empty = (walk_left == 8'd1) ? !walk_rows_q : 1'b1;
  assign walk_done = (walk_hit && (walk_left == 8'd1)) || (walk_scan == COUNT_W'(1));

  assign load = (!head_valid || pop) && (stored != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
      used <= '0;
      head_valid <= 1'b0;
      walk_busy <= 1'b0;
      entry_cut <= '0;
      entry_empty <= '0;
      entry_nolane <= '0;
    end else begin
      if (push_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
        entry_cut[wr_ptr] <= 1'b0;
        entry_empty[wr_ptr] <= 1'b0;
        entry_nolane[wr_ptr] <= push_nolane;
      end

      if (load) begin
        rd_ptr <= rd_ptr + 1'b1;
      end

      stored <= step(stored, push_valid, load);
      used <= step(used, push_valid, pop && head_valid);

      if (load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end

      if (walk_start && (used != '0)) begin
        walk_busy <= 1'b1;
      end else if (walk_done) begin
        walk_busy <= 1'b0;
      end

      if (walk_hit) begin
        entry_cut[walk_ptr] <= 1'b1;
        entry_empty[walk_ptr] <= walk_mark_empty;
      end
    end
  end

  // entry storage behind clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [LANE_BITS-1:0] stored_lane;
    logic [15:0]          stored_tag;

    lex_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && (wr_ptr == INDEX_W'(e))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_lane <= push_lane;
      stored_tag <= push_tag;
    end

    assign entry_lane[e] = stored_lane;
    assign entry_tag[e] = stored_tag;
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_ptr <= wr_ptr - 1'b1;
      walk_left <= walk_count;
      walk_scan <= used;
      walk_lane_q <= walk_lane;
      walk_rows_q <= walk_has_rows;
    end else if (walk_busy) begin
      walk_ptr <= walk_ptr - 1'b1;
      walk_scan <= walk_scan - 1'b1;
      if (walk_hit) begin
        walk_left <= walk_left - 1'b1;
      end
    end
  end

  // head register, with the walk's marks applied on the way in
  always_ff @(posedge clk) begin
    if (load) begin
      head_index <= rd_ptr;
      head_lane <= entry_lane[rd_ptr];
      head_tag <= entry_tag[rd_ptr];
      head_nolane <= entry_nolane[rd_ptr];
      head_cut <= entry_cut[rd_ptr] || (walk_hit && (walk_ptr == rd_ptr));
      head_empty <= (walk_hit && (walk_ptr == rd_ptr)) ? walk_mark_empty : entry_empty[rd_ptr];
    end else if (walk_hit && head_valid && (walk_ptr == head_index)) begin
      head_cut <= 1'b1;
      head_empty <= walk_mark_empty;
    end
  end

  assign head_ready = head_valid && !walk_busy;
  assign empty = used == '0;

endmodule
