module lex_packer #(
  parameter int N_LANES = 16,
  parameter int LANE_BITS = $clog2(N_LANES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_port_n,

  input  logic                            head_ready,
  input  logic [LANE_BITS-1:0]            head_lane,
  input  logic [15:0]                     head_tag,
  input  logic                            head_nolane,
  input  logic                            head_cut,
  input  logic                            head_empty,
  output logic                            pop,

  output logic [LANE_BITS-1:0]            rd_lane,
  output logic                            rd_issue,
  input  logic                            rd_avail,
  input  logic                            rd_row_end,
  input  logic                            rd_row_cut,
  input  logic [1:0]                      rd_row_count,
  input  logic [lex_pkg::BANKS*lex_pkg::TOKEN_W-1:0] rd_data,
  output logic                            tape_popped,
  output logic [LANE_BITS-1:0]            popped_lane,

  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready,
  output logic [255:0]                    m_axis_tdata,
  output logic [31:0]                     m_axis_tkeep,
  output logic                            m_axis_tlast,
  output logic [15:0]                     m_axis_tuser,

  output logic                            tape_done,
  output logic                            tape_err_valid,
  output logic [2:0]                      tape_err_class,
  output logic                            empty
);

  localparam int OUT_DEPTH = 3;
  localparam logic [63:0] OVERFLOW_TOKEN = {lex_pkg::TYPE_ERROR, 1'b1, lex_pkg::ERR_OVERFLOW, 56'd0};

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   keep;
    logic         last;
    logic [15:0]  tag;
    logic         err;
    logic [2:0]   err_class;
  } beat_t;

  // issue stage
  logic                 in_tape;
  logic                 after_end;
  logic                 overflow_next;
  logic                 synthetic;
  logic                 space;
  logic                 issue_synthetic;
  logic                 end_of_tape;
  logic [1:0]           out_count;

  // data stage
  logic                 stage_valid;
  logic                 stage_synthetic;
  logic                 stage_cut;
  logic [1:0]           stage_count;
  logic [15:0]          stage_tag;
  logic [LANE_BITS-1:0] stage_lane;

  assign rd_lane = head_lane;
  assign space = (3'(out_count) + 3'(stage_valid)) < 3'(OUT_DEPTH);
  assign synthetic = head_nolane || (head_cut && head_empty && !in_tape) || overflow_next;
  assign issue_synthetic = head_ready && synthetic && space;
  assign rd_issue = head_ready && !synthetic && space && rd_avail && !(in_tape && after_end);

  // a normal tape ends when its last token comes back from the banks
  logic [3:0]  last_hit;
  logic [1:0]  row_last;
  logic        row_has_last;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      last_hit[b] = rd_data[64*b + 56 + lex_pkg::FLAG_LAST];
    end
    row_has_last = |last_hit;
    if (last_hit[0]) begin
      row_last = 2'd0;
    end else if (last_hit[1]) begin
      row_last = 2'd1;
    end else if (last_hit[2]) begin
      row_last = 2'd2;
    end else begin
      row_last = 2'd3;
    end
  end

  // a cut tape's overflow token takes the next slot of its last row, or a beat of its own after a full row
  logic merged_overflow;

  assign merged_overflow = stage_cut && (stage_count != 2'd3);
  assign end_of_tape = stage_valid && !stage_synthetic && ((!stage_cut && row_has_last) || merged_overflow);
  assign pop = issue_synthetic || end_of_tape;
  assign tape_popped = (issue_synthetic && !head_nolane) || end_of_tape;
  assign popped_lane = end_of_tape ? stage_lane : head_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tape <= 1'b0;
      after_end <= 1'b0;
      overflow_next <= 1'b0;
      stage_valid <= 1'b0;
      stage_synthetic <= 1'b0;
    end else begin
      if (issue_synthetic || end_of_tape) begin
        in_tape <= 1'b0;
        after_end <= 1'b0;
        overflow_next <= 1'b0;
      end else if (rd_issue) begin
        in_tape <= 1'b1;
        after_end <= rd_row_end;
        overflow_next <= head_cut && rd_row_cut && (rd_row_count == 2'd3);
      end
      stage_valid <= rd_issue || issue_synthetic;
      stage_synthetic <= issue_synthetic;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue || issue_synthetic) begin
      stage_cut <= rd_row_cut && head_cut;
      stage_count <= rd_row_count;
      stage_tag <= head_tag;
      stage_lane <= head_lane;
    end
  end

  // beat from a row, or the overflow token alone
  beat_t        incoming;
  logic [255:0] incoming_data;
  logic [3:0]   incoming_keep;
  logic         incoming_last;
  logic [1:0]   top;
  logic [3:0]   top_type;
  logic [2:0]   top_class;

  always_comb begin
    if (stage_synthetic) begin
      top = 2'd0;
    end else if (stage_cut) begin
      top = stage_count;
    end else begin
      top = row_last;
    end

    incoming_data = '0;
    incoming_keep = '0;
    for (int b = 0; b < 4; b++) begin
      if (2'(b) <= top) begin
        incoming_keep[b] = 1'b1;
        incoming_data[64*b +: 64] = rd_data[64*b +: 64];
      end
      if (merged_overflow && (3'(b) == 3'(top) + 3'd1)) begin
        incoming_keep[b] = 1'b1;
        incoming_data[64*b +: 64] = OVERFLOW_TOKEN;
      end
    end
    if (stage_synthetic) begin
      incoming_data[63:0] = OVERFLOW_TOKEN;
    end

    if (stage_synthetic || merged_overflow) begin
      top_type = lex_pkg::TYPE_ERROR;
      top_class = lex_pkg::ERR_OVERFLOW;
    end else begin
      top_type = rd_data[64*top + 60 +: 4];
      top_class = rd_data[64*top + 56 +: 3];
    end
    incoming_last = stage_synthetic || merged_overflow || (!stage_cut && row_has_last);
  end

  assign incoming = {incoming_data, incoming_keep, incoming_last, stage_tag, incoming_last && (top_type == lex_pkg::TYPE_ERROR), top_class};

  // output queue, entry 0 drives the pins
  localparam int BEAT_W = $bits(beat_t);

  logic [BEAT_W-1:0]    entry [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] entry_valid;
  logic                 transfer;
  logic [BEAT_W-1:0]    shifted [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] shifted_valid;
  beat_t                head;

  assign transfer = entry_valid[0] && m_axis_tready;
  assign out_count = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);

  always_comb begin
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (transfer) begin
        shifted[k] = (k < OUT_DEPTH - 1) ? entry[k + 1] : entry[k];
        shifted_valid[k] = (k < OUT_DEPTH - 1) ? entry_valid[k + 1] : 1'b0;
      end else begin
        shifted[k] = entry[k];
        shifted_valid[k] = entry_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < OUT_DEPTH; k++) begin
        logic first_free;
        first_free = !shifted_valid[k] && ((k == 0) || shifted_valid[k - 1]);
        entry_valid[k] <= shifted_valid[k] || (stage_valid && first_free);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else if (shifted_valid[0]) begin
      entry[0] <= shifted[0];
    end else if (stage_valid) begin
      entry[0] <= incoming;
    end
    for (int k = 1; k < OUT_DEPTH; k++) begin
      entry[k] <= shifted_valid[k] ? shifted[k] : incoming;
    end
  end

  assign head = beat_t'(entry[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tape_done <= 1'b0;
      tape_err_valid <= 1'b0;
      tape_err_class <= '0;
    end else begin
      tape_done <= transfer && head.last;
      tape_err_valid <= transfer && head.last && head.err;
      tape_err_class <= head.err_class;
    end
  end

  assign m_axis_tvalid = entry_valid[0];
  assign m_axis_tdata = head.data;
  assign m_axis_tlast = head.last;
  assign m_axis_tuser = head.tag;

  logic [3:0] head_keep;

  assign head_keep = head.keep;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      m_axis_tkeep[8*b +: 8] = {8{head_keep[b]}};
    end
  end

  assign empty = !(|entry_valid) && !stage_valid && !in_tape && !overflow_next;

endmodule
