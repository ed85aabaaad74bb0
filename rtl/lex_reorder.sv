module lex_reorder #(
  parameter int N_LANES = 16,
  parameter int LANE_BITS = $clog2(N_LANES)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_mode,
  input  lex_pkg::bist_cmd_t                      bist_cmd,
  output logic [lex_pkg::BANKS-1:0]               bist_fail,

  input  logic [lex_pkg::BANKS-1:0]               wr_valid,
  input  logic [lex_pkg::BANKS*N_LANES-1:0]       wr_grant,
  input  logic [lex_pkg::BANKS*lex_pkg::TOKEN_W-1:0] wr_data,
  output logic [2*N_LANES-1:0]                    lane_bank,
  output logic [N_LANES-1:0]                      lane_alloc_ok,
  input  logic [N_LANES-1:0]                      stage_valid,
  input  logic [N_LANES-1:0]                      tok_valid,

  input  logic                                    push_valid,
  input  logic [LANE_BITS-1:0]                    push_lane,
  input  logic                                    push_nolane,
  input  logic                                    flush_valid,
  input  logic [LANE_BITS-1:0]                    flush_lane,
  output logic                                    walk_start,
  output logic [7:0]                              walk_count,
  output logic                                    walk_has_rows,

  input  logic                                    head_valid,
  input  logic                                    head_live,
  input  logic [LANE_BITS-1:0]                    head_lane,
  input  logic                                    head_pop,
  input  logic                                    queue_empty,

  input  logic [LANE_BITS-1:0]                    rd_lane,
  input  logic                                    rd_issue,
  input  logic                                    tape_popped,
  input  logic [LANE_BITS-1:0]                    popped_lane,
  output logic                                    rd_avail,
  output logic                                    rd_row_end,
  output logic                                    rd_row_cut,
  output logic [1:0]                              rd_row_count,
  output logic [lex_pkg::BANKS*lex_pkg::TOKEN_W-1:0] rd_data,

  output logic [N_LANES-1:0]                      row_starved,
  output logic [N_LANES-1:0]                      cut_waiting,
  output logic                                    oldest_drained,
  output logic                                    empty
);

  localparam int ROWS = lex_pkg::POOL_ROWS;
  localparam int ROW_W = lex_pkg::ROW_W;
  localparam int BANKS = lex_pkg::BANKS;
  localparam int COUNT_W = ROW_W + 1;
  localparam int TOKEN_W = lex_pkg::TOKEN_W;

  // row pool
  logic [ROWS-1:0]      free_map;
  logic [ROW_W-1:0]     candidate;
  logic                 candidate_valid;
  logic [ROW_W-1:0]     spare;
  logic                 spare_valid;
  logic [ROW_W-1:0]     freed_row;
  logic [COUNT_W-1:0]   free_count;
  logic [COUNT_W-1:0]   free_now;
  logic                 alloc_q;
  logic                 freed_q;
  logic                 plenty;
  logic [ROW_W-1:0]     link [ROWS];
  logic [ROWS-1:0]      row_end;
  logic [ROWS-1:0]      row_cut;
  logic [1:0]           row_count [ROWS];

  // per-lane write and read state
  logic [ROW_W-1:0]     cur_row [N_LANES];
  logic [1:0]           pos [N_LANES];
  logic [N_LANES-1:0]   tape_started;
  logic [COUNT_W-1:0]   fill [N_LANES];
  logic [N_LANES-1:0]   filled;
  logic [N_LANES-1:0]   complete_q;
  logic [N_LANES-1:0]   read_q;
  logic                 popped_q;
  logic [LANE_BITS-1:0] popped_lane_q;
  logic [ROW_W-1:0]     head_row [N_LANES];
  logic [7:0]           unended [N_LANES];
  logic [7:0]           ended_unpacked [N_LANES];
  logic [N_LANES-1:0]   cut_behind;

  // counter step
  function automatic logic [7:0] step(input logic [7:0] value, input logic up, input logic down);
    if (up && !down) begin
      return value + 8'd1;
    end else if (down && !up) begin
      return value - 8'd1;
    end else begin
      return value;
    end
  endfunction

  logic                 alloc;
  logic [N_LANES-1:0]   granted;
  logic [N_LANES-1:0]   granted_last;
  logic [N_LANES-1:0]   last_q;
  logic [BANKS-1:0]     wr_last;
  logic [ROW_W-1:0]     waddr [BANKS];
  logic [N_LANES-1:0]   oldest_writer;
  logic [ROW_W-1:0]     rd_row;
  logic [ROW_W-1:0]     refill_row;
  logic                 refill_valid;
  logic                 refill;

  assign alloc = wr_valid[0];

  always_comb begin
    granted = '0;
    granted_last = '0;
    for (int b = 0; b < BANKS; b++) begin
      wr_last[b] = wr_data[b*TOKEN_W + 56 + lex_pkg::FLAG_LAST];
      granted = granted | wr_grant[b*N_LANES +: N_LANES];
      granted_last = granted_last | (wr_grant[b*N_LANES +: N_LANES] & {N_LANES{wr_last[b]}});
    end
  end

  // writer of the oldest record, registered for timing and cleared at once when its tape ends or the head record leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_writer <= '0;
      last_q <= '0;
    end else begin
      last_q <= granted_last;
      for (int i = 0; i < N_LANES; i++) begin
        oldest_writer[i] <= head_valid && head_live && (head_lane == LANE_BITS'(i)) && (ended_unpacked[i] == '0)
                         && !last_q[i] && !granted_last[i] && !head_pop;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      lane_alloc_ok[i] = candidate_valid && (plenty || oldest_writer[i]);
      lane_bank[2*i +: 2] = pos[i];
    end
  end

  // next free row, found in groups of eight to keep the priority chain short
  localparam int GROUPS = ROWS / 8;
  localparam int GROUP_W = $clog2(GROUPS);

  logic [GROUPS-1:0]  group_any;
  logic [GROUP_W-1:0] group_index;
  logic [7:0]         group_bits;
  logic [2:0]         bit_index;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
    end

    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = GROUP_W'(g);
      end
    end

    group_bits = free_map[8*group_index +: 8];
    bit_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = 3'(b);
      end
    end
  end

  assign refill_row = {group_index, bit_index};
  assign refill_valid = |group_any;

  // two-entry queue of free rows, refilled from registered state only so that a grant just shifts it
  assign refill = refill_valid && !(candidate_valid && spare_valid);

  // the count lags a cycle, and the grant only selects among precomputed flags, to keep it off the arbiter path
  localparam logic [COUNT_W-1:0] RESERVE = COUNT_W'(lex_pkg::RESERVE_ROWS);

  assign free_now = free_count - COUNT_W'(alloc_q) + COUNT_W'(freed_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(ROWS);
      alloc_q <= 1'b0;
      freed_q <= 1'b0;
      plenty <= 1'b1;
    end else begin
      free_count <= free_now;
      alloc_q <= alloc;
      freed_q <= rd_issue;
      if (alloc && !rd_issue) begin
        plenty <= free_now > RESERVE + 1'b1;
      end else if (rd_issue && !alloc) begin
        plenty <= free_now >= RESERVE;
      end else begin
        plenty <= free_now > RESERVE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      candidate_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (refill && (refill_row == ROW_W'(r))) begin
          free_map[r] <= 1'b0;
        end else if (freed_q && (freed_row == ROW_W'(r))) begin
          free_map[r] <= 1'b1;
        end
      end

      if (alloc) begin
        candidate_valid <= spare_valid || refill;
        spare_valid <= spare_valid && refill;
      end else if (candidate_valid) begin
        spare_valid <= spare_valid || refill;
      end else begin
        candidate_valid <= refill;
      end
    end
  end

  always_ff @(posedge clk) begin
    freed_row <= rd_row;
    if (alloc) begin
      candidate <= spare_valid ? spare : refill_row;
      spare <= refill_row;
    end else if (candidate_valid) begin
      if (!spare_valid) begin
        spare <= refill_row;
      end
    end else begin
      candidate <= refill_row;
    end
  end

  // row links and row flags
  logic [7:0]           flush_unwritten;
  logic                 flush_own;
  logic                 flush_has_tape;
  logic [ROW_W-1:0]     flush_row;
  logic [1:0]           flush_pos;

  // a tape end granted in the cycle before the flush is not yet in the lagging count
  assign flush_unwritten = unended[flush_lane] - 8'(last_q[flush_lane]);

  // the lane's open row belongs to the cut record only when no earlier record of the lane is still being written
  assign flush_own = flush_unwritten == 8'd1;
  assign flush_has_tape = flush_valid && flush_own && tape_started[flush_lane];
  assign flush_row = cur_row[flush_lane];
  assign flush_pos = pos[flush_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end <= '0;
      row_cut <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        logic ends_here;

        ends_here = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          ends_here = ends_here || (wr_valid[b] && wr_last[b] && (waddr[b] == ROW_W'(r)));
        end

        if (ends_here) begin
          row_end[r] <= 1'b1;
        end else if (refill && (refill_row == ROW_W'(r))) begin
          row_end[r] <= 1'b0;
        end

        if (refill && (refill_row == ROW_W'(r))) begin
          row_cut[r] <= 1'b0;
        end else if (flush_has_tape && (flush_row == ROW_W'(r))) begin
          row_cut[r] <= 1'b1;
        end
      end
    end
  end

  // allocation and read ports
  logic [ROW_W-1:0]     alloc_tail;
  logic                 alloc_chained;
  logic [ROW_W-1:0]     rd_next;

  always_comb begin
    alloc_tail = '0;
    alloc_chained = 1'b0;
    for (int i = 0; i < N_LANES; i++) begin
      if (wr_grant[i]) begin
        alloc_tail = cur_row[i];
        alloc_chained = filled[i] || (pos[i] != 2'd0);
      end
    end
  end

  // the link is written a cycle after the allocation, so a read of the tail row in that cycle takes it from the register
  logic                 link_valid;
  logic [ROW_W-1:0]     link_row;
  logic [ROW_W-1:0]     link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= alloc && alloc_chained;
    end
  end

  always_ff @(posedge clk) begin
    link_row <= alloc_tail;
    link_next <= candidate;
    if (link_valid) begin
      link[link_row] <= link_next;
    end
    if (flush_has_tape) begin
      row_count[flush_row] <= flush_pos - 2'd1;
    end
  end

  assign rd_next = (link_valid && (link_row == rd_row)) ? link_next : link[rd_row];

  // per-lane bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tape_started <= '0;
      cut_behind <= '0;
      filled <= '0;
      complete_q <= '0;
      read_q <= '0;
      popped_q <= 1'b0;
      popped_lane_q <= '0;
      for (int i = 0; i < N_LANES; i++) begin
        pos[i] <= 2'd0;
        fill[i] <= '0;
        unended[i] <= '0;
        ended_unpacked[i] <= '0;
        cur_row[i] <= '0;
        head_row[i] <= '0;
      end
    end else begin
      popped_q <= tape_popped;
      popped_lane_q <= popped_lane;
      for (int i = 0; i < N_LANES; i++) begin
        logic flush_here;
        logic read_here;
        logic push_here;
        logic popped_here;
        logic complete;
        logic empty_chain;
        logic [COUNT_W-1:0] fill_now;

        flush_here = flush_valid && flush_own && (flush_lane == LANE_BITS'(i));
        read_here = rd_issue && (rd_lane == LANE_BITS'(i));
        push_here = push_valid && !push_nolane && (push_lane == LANE_BITS'(i));
        popped_here = popped_q && (popped_lane_q == LANE_BITS'(i));
        complete = (granted[i] && (granted_last[i] || (pos[i] == 2'd3))) || (flush_here && (pos[i] != 2'd0));
        empty_chain = !filled[i] && (pos[i] == 2'd0);

        // the count of complete rows lags a cycle, and only its nonzero flag is kept exact
        fill_now = fill[i] + COUNT_W'(complete_q[i]) - COUNT_W'(read_q[i]);
        fill[i] <= fill_now;
        complete_q[i] <= complete;
        read_q[i] <= read_here;
        if (complete && !read_here) begin
          filled[i] <= 1'b1;
        end else if (read_here && !complete) begin
          filled[i] <= fill_now > COUNT_W'(1);
        end else begin
          filled[i] <= fill_now != '0;
        end

        if (flush_here) begin
          pos[i] <= 2'd0;
          tape_started[i] <= 1'b0;
        end else if (granted[i]) begin
          pos[i] <= granted_last[i] ? 2'd0 : pos[i] + 2'd1;
          tape_started[i] <= !granted_last[i];
        end

        if (wr_grant[i]) begin
          cur_row[i] <= candidate;
        end

        if (wr_grant[i] && (empty_chain || (read_here && (head_row[i] == cur_row[i])))) begin
          head_row[i] <= candidate;
        end else if (read_here) begin
          head_row[i] <= rd_next;
        end

        // a record cut behind an earlier one that is still being written stays counted until that one ends
        if (flush_here && (flush_unwritten != '0)) begin
          unended[i] <= unended[i] - 8'd1 - 8'(last_q[i]);
          ended_unpacked[i] <= ended_unpacked[i] + 8'd1 + 8'(last_q[i]) - 8'(popped_here);
        end else if (cut_behind[i] && (unended[i] == 8'd1) && !last_q[i]) begin
          unended[i] <= '0;
          ended_unpacked[i] <= ended_unpacked[i] + 8'd1 - 8'(popped_here);
          cut_behind[i] <= 1'b0;
        end else begin
          unended[i] <= step(unended[i], push_here, last_q[i]);
          ended_unpacked[i] <= step(ended_unpacked[i], last_q[i], popped_here);
          if (flush_valid && !flush_own && (flush_lane == LANE_BITS'(i)) && (flush_unwritten != '0)) begin
            cut_behind[i] <= 1'b1;
          end
        end
      end
    end
  end

  // only the newest record of the lane is cut
  assign walk_count = (flush_unwritten != '0) ? 8'd1 : 8'd0;
  assign walk_start = flush_valid && (flush_unwritten != '0);
  assign walk_has_rows = flush_own && tape_started[flush_lane];

  // packer read side
  assign rd_row = head_row[rd_lane];
  assign rd_avail = filled[rd_lane];
  assign rd_row_end = row_end[rd_row];
  assign rd_row_cut = row_cut[rd_row];
  assign rd_row_count = row_count[rd_row];

  // tape banks
  always_comb begin
    waddr[0] = candidate;
    for (int b = 1; b < BANKS; b++) begin
      waddr[b] = '0;
      for (int i = 0; i < N_LANES; i++) begin
        waddr[b] = waddr[b] | (cur_row[i] & {ROW_W{wr_grant[b*N_LANES + i]}});
      end
    end
  end

  // banks are written from a register, and a read of the row held there takes the data from it and leaves that bank idle
  logic [BANKS-1:0]         wen_q;
  logic [BANKS-1:0]         forward;
  logic [BANKS-1:0]         forward_q;
  logic [BANKS*ROW_W-1:0]   waddr_q;
  logic [BANKS*TOKEN_W-1:0] wdata_q;
  logic [BANKS*TOKEN_W-1:0] forward_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= '0;
      forward_q <= '0;
    end else begin
      wen_q <= wr_valid;
      forward_q <= forward & {BANKS{rd_issue}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      waddr_q[b*ROW_W +: ROW_W] <= waddr[b];
    end
    wdata_q <= wr_data;
    forward_data <= wdata_q;
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic [TOKEN_W-1:0] bank_rdata;

    assign forward[j] = wen_q[j] && (waddr_q[j*ROW_W +: ROW_W] == rd_row);

    lex_tape_ram u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .wen(wen_q[j]),
      .waddr(waddr_q[j*ROW_W +: ROW_W]),
      .wdata(wdata_q[j*TOKEN_W +: TOKEN_W]),
      .ren(rd_issue && !forward[j]),
      .raddr(rd_row),
      .rdata(bank_rdata),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail[j])
    );

    assign rd_data[j*TOKEN_W +: TOKEN_W] = forward_q[j] ? forward_data[j*TOKEN_W +: TOKEN_W] : bank_rdata;
  end

  // status toward the distributor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_starved <= '0;
      cut_waiting <= '0;
      oldest_drained <= 1'b0;
    end else begin
      cut_waiting <= cut_behind;
      for (int i = 0; i < N_LANES; i++) begin
        row_starved[i] <= stage_valid[i] && (pos[i] == 2'd0) && !lane_alloc_ok[i];
      end
      oldest_drained <= queue_empty
                     || (head_valid && head_live
                      && oldest_writer[head_lane]
                      && !filled[head_lane]
                      && !freed_q
                      && !stage_valid[head_lane]
                      && !tok_valid[head_lane]);
    end
  end

  assign empty = free_now == COUNT_W'(ROWS);

endmodule
