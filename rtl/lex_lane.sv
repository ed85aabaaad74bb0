module lex_lane #(
  parameter int BEAT_DEPTH = lex_pkg::BEAT_DEPTH,
  parameter int FREE_W = $clog2(BEAT_DEPTH + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [8:0]          depth_limit,

  input  logic                beat_valid,
  input  logic [127:0]        beat_data,
  input  logic [15:0]         beat_keep,
  input  logic                beat_last,
  input  logic                beat_err,
  output logic [FREE_W-1:0]   beat_free,
  input  logic                cut,
  output logic                cut_kept,

  output logic                tok_valid,
  output logic [63:0]         tok_data,
  input  logic                tok_ready,

  output logic                idle,
  output logic                beats_empty,
  output logic                stalled,

  input  lex_pkg::bist_cmd_t  bist_cmd,
  output logic                bist_fail
);

  localparam int PTR_W = BEAT_DEPTH > 1 ? $clog2(BEAT_DEPTH) : 1;
  localparam int TOKEN_DEPTH = 4;

  // beat buffer

  logic [133:0]     entry [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0] entry_last;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [3:0]       keep_end;

  // position of the last valid byte, from a keep that the ingress has already checked
  always_comb begin
    keep_end = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (beat_keep[i]) begin
        keep_end = 4'(i);
      end
    end
    if (!beat_last) begin
      keep_end = 4'd15;
    end
  end

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [133:0] stored;

    lex_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_err, beat_last, keep_end, beat_data};
    end

    assign entry[i] = stored;
    assign entry_last[i] = stored[132];
  end

  // head beat, taken straight from the input while the buffer is empty

  logic         head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_end;
  logic         head_last;
  logic         head_err;

  always_comb begin
    if (count != '0) begin
      head_valid = 1'b1;
      {head_err, head_last, head_end, head_data} = entry[read_ptr];
    end else begin
      head_valid = beat_valid;
      head_data = beat_data;
      head_end = keep_end;
      head_last = beat_last;
      head_err = beat_err;
    end
  end

  // byte select

  logic [3:0] byte_pos;
  logic [3:0] select_pos;
  logic       at_end;
  logic       take;
  logic       release_beat;
  logic       loop_ready;
  logic       skip_beat;

  assign select_pos = skip_beat ? head_end : byte_pos;
  assign at_end = select_pos == head_end || head_err;
  assign take = head_valid && loop_ready;
  assign release_beat = take && at_end;

  function automatic logic [PTR_W-1:0] advance_ptr(input logic [PTR_W-1:0] ptr, input logic [PTR_W:0] steps);
    logic [PTR_W:0] sum;

    sum = (PTR_W + 1)'(ptr) + steps;
    if (sum >= (PTR_W + 1)'(BEAT_DEPTH)) begin
      sum = sum - (PTR_W + 1)'(BEAT_DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  // a cut keeps the beats of an earlier record, which end with the newest buffered last beat
  logic [PTR_W:0] kept_beats;
  logic           older_head;
  logic           older_byte;
  logic           cut_older;

  always_comb begin
    kept_beats = '0;
    for (int k = 0; k < BEAT_DEPTH; k++) begin
      if ((PTR_W + 1)'(k) < count && entry_last[advance_ptr(read_ptr, (PTR_W + 1)'(k))]) begin
        kept_beats = (PTR_W + 1)'(k + 1);
      end
    end
  end

  assign older_head = kept_beats != '0;
  assign cut_older = older_head || older_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_pos <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      beat_free <= '0;
    end else if (cut && !cut_older) begin
      byte_pos <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      beat_free <= FREE_W'(count);
    end else if (cut) begin
      if (take) begin
        byte_pos <= at_end ? 4'd0 : select_pos + 4'd1;
      end
      if (release_beat) begin
        read_ptr <= advance_ptr(read_ptr, (PTR_W + 1)'(1));
      end
      write_ptr <= advance_ptr(read_ptr, kept_beats);
      count <= kept_beats - (PTR_W + 1)'(release_beat);
      beat_free <= FREE_W'(count - kept_beats) + FREE_W'(release_beat);
    end else begin
      if (take) begin
        byte_pos <= at_end ? 4'd0 : select_pos + 4'd1;
      end
      if (beat_valid) begin
        write_ptr <= write_ptr == PTR_W'(BEAT_DEPTH - 1) ? '0 : write_ptr + PTR_W'(1);
      end
      if (release_beat) begin
        read_ptr <= read_ptr == PTR_W'(BEAT_DEPTH - 1) ? '0 : read_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W + 1)'(beat_valid) - (PTR_W + 1)'(release_beat);
      beat_free <= FREE_W'(release_beat);
    end
  end

  // lexer loop and stack

  logic        loop_pending;
  logic        loop_open;
  logic        room_one;
  logic        room_two;
  logic [1:0]  loop_valid;
  logic [63:0] loop_token0;
  logic [63:0] loop_token1;
  logic        loop_hold;
  logic        loop_release;
  logic        loop_release_last;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  logic loop_flush;

  // the lexer keeps its state while it is still inside the earlier record
  assign loop_flush = cut && !cut_older;

  lex_lane_loop u_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (loop_flush),
    .depth_limit      (depth_limit),
    .in_valid         (head_valid),
    .in_byte          (head_data[8 * select_pos +: 8]),
    .in_last          (head_last && at_end),
    .in_framing       (head_err),
    .in_ready         (loop_ready),
    .skip_beat        (skip_beat),
    .pending          (loop_pending),
    .pending_last     (older_byte),
    .record_open      (loop_open),
    .room_one         (room_one),
    .room_two         (room_two),
    .out_valid        (loop_valid),
    .out_token0       (loop_token0),
    .out_token1       (loop_token1),
    .out_hold         (loop_hold),
    .out_release      (loop_release),
    .out_release_last (loop_release_last),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata)
  );

  lex_stack_ram u_stack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // token fifo

  logic tokens_empty;
  logic tokens_kept;

  lex_lane_tokens #(
    .DEPTH (TOKEN_DEPTH)
  ) u_tokens (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (loop_flush),
    .in_valid        (loop_valid),
    .in_token0       (loop_token0),
    .in_token1       (loop_token1),
    .in_hold         (loop_hold),
    .in_release      (loop_release),
    .in_release_last (loop_release_last),
    .room_one        (room_one),
    .room_two        (room_two),
    .tok_valid       (tok_valid),
    .tok_data        (tok_data),
    .tok_ready       (tok_ready),
    .empty           (tokens_empty),
    .kept            (tokens_kept)
  );

  // tells the crossbar whether tokens of an earlier record stay behind in this lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_kept <= 1'b0;
    end else begin
      cut_kept <= cut && (cut_older || tokens_kept);
    end
  end

  // lexer held on a byte for lack of token fifo room, registered because only the cut rule reads it
  always_ff @(posedge clk) begin
    if (!rst_n || cut) begin
      stalled <= 1'b0;
    end else begin
      stalled <= loop_pending && !loop_ready;
    end
  end

  assign beats_empty = count == '0 && !loop_pending;
  assign idle = beats_empty && !loop_open && tokens_empty;

endmodule
