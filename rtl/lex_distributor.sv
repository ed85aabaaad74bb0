module lex_distributor #(
  parameter int N_LANES = 16,
  parameter int LANE_BITS = $clog2(N_LANES),
  parameter int FREE_W = $clog2(lex_pkg::BEAT_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [127:0]                in_data,
  input  logic [15:0]                 in_keep,
  input  logic                        in_last,
  input  logic [15:0]                 in_tag,
  input  logic                        in_err,

  input  logic [N_LANES-1:0]          lane_enable,
  input  logic [N_LANES*FREE_W-1:0]   beat_free,
  input  logic [N_LANES-1:0]          beats_empty,
  input  logic [N_LANES-1:0]          row_starved,
  input  logic [N_LANES-1:0]          lane_stalled,
  input  logic [N_LANES-1:0]          cut_waiting,
  input  logic                        oldest_valid,
  input  logic [LANE_BITS-1:0]        oldest_lane,
  input  logic [lex_pkg::ORDER_W-1:0] oldest_index,
  input  logic                        oldest_drained,
  input  logic                        walk_busy,
  input  logic                        order_pop,

  output logic [N_LANES-1:0]          lane_beat_valid,
  output logic [127:0]                lane_beat_data,
  output logic [15:0]                 lane_beat_keep,
  output logic                        lane_beat_last,
  output logic                        lane_beat_err,
  output logic [N_LANES-1:0]          lane_cut,

  output logic                        push_valid,
  output logic [LANE_BITS-1:0]        push_lane,
  output logic [15:0]                 push_tag,
  output logic                        push_nolane,
  output logic                        cut_valid,
  output logic [LANE_BITS-1:0]        cut_lane,

  output logic                        rec_dropped,
  output logic                        empty
);

  localparam int ENTRIES = N_LANES + lex_pkg::DROP_SLOTS;
  localparam int CREDIT_W = $clog2(lex_pkg::BEAT_DEPTH + 1);
  localparam int OCC_W = $clog2(lex_pkg::ORDER_DEPTH + 1);
  localparam int HOLD_W = $clog2(lex_pkg::CUT_HOLD);
  localparam int ORDER_W = lex_pkg::ORDER_W;
  localparam logic [CREDIT_W-1:0] FULL_CREDIT = CREDIT_W'(lex_pkg::BEAT_DEPTH);

  function automatic logic [OCC_W-1:0] step(input logic [OCC_W-1:0] value, input logic up, input logic down);
    if (up && !down) begin
      return value + 1'b1;
    end else if (down && !up) begin
      return value - 1'b1;
    end else begin
      return value;
    end
  endfunction

  // registered inputs from lanes and east strip
  logic [FREE_W-1:0]    beat_free_q [N_LANES];
  logic [N_LANES-1:0]   returning;
  logic [N_LANES-1:0]   beats_empty_q;
  logic [N_LANES-1:0]   row_starved_q;
  logic [N_LANES-1:0]   lane_stalled_q;
  logic [N_LANES-1:0]   cut_waiting_q;
  logic                 oldest_valid_q;
  logic [LANE_BITS-1:0] oldest_lane_q;
  logic [ORDER_W-1:0]   oldest_index_q;
  logic                 oldest_drained_q;
  logic                 walk_busy_q;
  logic                 order_pop_q;
  logic [N_LANES-1:0]   beat_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N_LANES; i++) begin
        beat_free_q[i] <= '0;
      end
      beats_empty_q <= '0;
      row_starved_q <= '0;
      lane_stalled_q <= '0;
      cut_waiting_q <= '0;
      oldest_valid_q <= 1'b0;
      oldest_lane_q <= '0;
      oldest_index_q <= '0;
      oldest_drained_q <= 1'b0;
      walk_busy_q <= 1'b0;
      order_pop_q <= 1'b0;
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        beat_free_q[i] <= beat_free[i*FREE_W +: FREE_W];
      end
      beats_empty_q <= beats_empty;
      row_starved_q <= row_starved;
      lane_stalled_q <= lane_stalled;
      cut_waiting_q <= cut_waiting;
      oldest_valid_q <= oldest_valid;
      oldest_lane_q <= oldest_lane;
      oldest_index_q <= oldest_index;
      oldest_drained_q <= oldest_drained;
      walk_busy_q <= walk_busy;
      order_pop_q <= order_pop;
    end
  end

  // open records and drop entries
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_drop;
  logic [15:0]          entry_tag [ENTRIES];
  logic [CREDIT_W-1:0]  credit [N_LANES];
  logic [ORDER_W-1:0]   record_index [N_LANES];
  logic [ORDER_W-1:0]   tail;
  logic [OCC_W-1:0]     occupancy;
  logic [HOLD_W-1:0]    hold_count;

  // tag lookup
  logic [ENTRIES-1:0]   match;
  logic [N_LANES-1:0]   live_match;
  logic                 drop_match;
  logic                 new_record;
  logic [N_LANES-1:0]   has_credit;
  logic [N_LANES-1:0]   eligible;
  logic [N_LANES-1:0]   free_lane;
  logic [N_LANES-1:0]   pick;
  logic [LANE_BITS-1:0] pick_index;
  logic [LANE_BITS-1:0] live_index;
  logic                 queue_full;
  logic                 queue_empty;
  logic [N_LANES-1:0]   lane_live;
  logic [N_LANES-1:0]   freed_before [N_LANES];
  logic [N_LANES-1:0]   lane_freed;
  logic [N_LANES-1:0]   held;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && (entry_tag[e] == in_tag);
    end
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      live_match[i] = match[i] && !entry_drop[i];
      has_credit[i] = credit[i] != '0;
      eligible[i] = !entry_valid[i] && lane_enable[i] && !held[i];
      free_lane[i] = eligible[i] && has_credit[i];
    end
  end

  assign drop_match = |(match & entry_drop);
  assign new_record = !(|match);
  assign lane_live = entry_valid[N_LANES-1:0] & ~entry_drop[N_LANES-1:0];
  assign queue_full = occupancy == OCC_W'(lex_pkg::ORDER_DEPTH);
  assign queue_empty = occupancy == '0;

  // a new record takes the lane that has been free longest, so it does not wait behind the last beat of the record before

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      pick[i] = free_lane[i] && &(~free_lane | freed_before[i] | (N_LANES'(1) << i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N_LANES; i++) begin
        freed_before[i] <= ~((N_LANES'(1) << (i + 1)) - N_LANES'(1));
      end
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        for (int j = 0; j < N_LANES; j++) begin
          if (lane_freed[i] && (i != j)) begin
            freed_before[i][j] <= 1'b0;
          end else if (lane_freed[j] && (i != j)) begin
            freed_before[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    pick_index = '0;
    live_index = '0;
    for (int i = 0; i < N_LANES; i++) begin
      if (pick[i]) begin
        pick_index = LANE_BITS'(i);
      end
      if (live_match[i]) begin
        live_index = LANE_BITS'(i);
      end
    end
  end

  // cut rule terms
  logic cut_term_a;
  logic cut_term_b;
  logic cut_term_c;
  logic cut_window;
  logic cut_fire;
  logic continue_blocked;
  logic new_blocked;
  logic oldest_starved;
  logic [N_LANES-1:0] lane_stuck;

  // a lane counts as stuck only with its lexer stopped for rows and no credit on its way back or beat on its way there
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      returning[i] = beat_free_q[i] != '0;
    end
  end

  assign lane_stuck = row_starved_q & lane_stalled_q & ~returning & ~beat_valid_q & ~lane_beat_valid;
  assign continue_blocked = |(live_match & ~has_credit & lane_stuck);
  assign new_blocked = new_record && (queue_full || (!(|free_lane) && &(~eligible | lane_stuck)));

  assign oldest_starved = queue_empty
                       || (oldest_valid_q
                        && lane_live[oldest_lane_q]
                        && (record_index[oldest_lane_q] == oldest_index_q)
                        && (credit[oldest_lane_q] == FULL_CREDIT)
                        && beats_empty_q[oldest_lane_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_term_a <= 1'b0;
    end else begin
      cut_term_a <= oldest_starved;
    end
  end

  assign cut_term_b = oldest_drained_q;
  assign cut_term_c = in_valid && (continue_blocked || new_blocked);
  assign cut_window = cut_term_a && cut_term_b && cut_term_c && !walk_busy_q;

  // every term comes through registers, so the window must outlast their delays
  assign cut_fire = cut_window && (hold_count == HOLD_W'(lex_pkg::CUT_HOLD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!cut_window || cut_fire) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // beat decision
  logic                 send_live;
  logic                 send_new;
  logic                 cut_live;
  logic                 cut_new;
  logic                 do_push;
  logic                 do_discard;
  logic                 need_drop_entry;
  logic [lex_pkg::DROP_SLOTS-1:0] drop_free;
  logic [lex_pkg::DROP_SLOTS-1:0] drop_pick;
  logic [N_LANES-1:0]   lane_drop_pick;
  logic [N_LANES-1:0]   send_strobe;

  assign send_live = in_valid && |(live_match & has_credit);
  assign send_new = in_valid && new_record && |free_lane && !queue_full;
  assign cut_live = cut_fire && !new_record;
  assign cut_new = cut_fire && new_record;
  assign do_push = send_new || (cut_new && !queue_full);
  assign need_drop_entry = cut_new && !in_last;

  // a full order queue makes a new record wait like any blocked beat, and it is discarded only when the cut would fire
  assign do_discard = cut_new && queue_full;

  assign in_ready = send_live || send_new || (in_valid && drop_match) || cut_fire;

  // a record taken without a lane drops its beats through any unused lane entry, also that of a held or disabled lane
  logic [N_LANES-1:0]   slot_free;

  assign slot_free = ~entry_valid[N_LANES-1:0];
  assign lane_drop_pick = slot_free & (~slot_free + N_LANES'(1));
  assign drop_free = ~entry_valid[ENTRIES-1:N_LANES];
  assign drop_pick = (|slot_free) ? '0 : (drop_free & (~drop_free + lex_pkg::DROP_SLOTS'(1)));

  always_comb begin
    send_strobe = '0;
    if (send_live) begin
      send_strobe = live_match;
    end else if (send_new) begin
      send_strobe = pick;
    end
  end

  assign lane_freed = (in_ready && in_last) ? (match[N_LANES-1:0] | (send_new ? pick : '0)) : '0;

  // table and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_drop <= '0;
      tail <= '0;
      occupancy <= '0;
      for (int i = 0; i < N_LANES; i++) begin
        credit[i] <= FULL_CREDIT;
        record_index[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        credit[i] <= credit[i] - CREDIT_W'(send_strobe[i]) + CREDIT_W'(beat_free_q[i]);
      end

      if (send_live && in_last) begin
        entry_valid[N_LANES-1:0] <= entry_valid[N_LANES-1:0] & ~live_match;
      end

      for (int i = 0; i < N_LANES; i++) begin
        if (send_new && pick[i]) begin
          entry_valid[i] <= !in_last;
          entry_drop[i] <= 1'b0;
          entry_tag[i] <= in_tag;
          record_index[i] <= tail;
        end
      end

      if (in_valid && drop_match && in_last) begin
        entry_valid <= entry_valid & ~match;
      end

      for (int i = 0; i < N_LANES; i++) begin
        if (cut_live && live_match[i]) begin
          entry_valid[i] <= !in_last;
          entry_drop[i] <= 1'b1;
        end
      end

      for (int i = 0; i < N_LANES; i++) begin
        if (need_drop_entry && lane_drop_pick[i]) begin
          entry_valid[i] <= 1'b1;
          entry_drop[i] <= 1'b1;
          entry_tag[i] <= in_tag;
        end
      end

      if (need_drop_entry && |drop_pick) begin
        for (int d = 0; d < lex_pkg::DROP_SLOTS; d++) begin
          if (drop_pick[d]) begin
            entry_valid[N_LANES + d] <= 1'b1;
            entry_drop[N_LANES + d] <= 1'b1;
            entry_tag[N_LANES + d] <= in_tag;
          end
        end
      end

      if (do_push) begin
        tail <= tail + 1'b1;
      end
      occupancy <= step(occupancy, do_push, order_pop_q);
    end
  end

  // decision register
  logic [127:0]         beat_data_q;
  logic [15:0]          beat_keep_q;
  logic                 beat_last_q;
  logic                 beat_err_q;
  logic [N_LANES-1:0]   cut_strobe_q;
  logic                 push_valid_q;
  logic [LANE_BITS-1:0] push_lane_q;
  logic [15:0]          push_tag_q;
  logic                 push_nolane_q;
  logic                 cut_valid_q;
  logic [LANE_BITS-1:0] cut_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= '0;
      cut_strobe_q <= '0;
      push_valid_q <= 1'b0;
      push_nolane_q <= 1'b0;
      cut_valid_q <= 1'b0;
      rec_dropped <= 1'b0;
    end else begin
      beat_valid_q <= send_strobe;
      cut_strobe_q <= cut_live ? live_match : '0;
      push_valid_q <= do_push;
      push_nolane_q <= cut_new;
      cut_valid_q <= cut_live;
      rec_dropped <= do_discard;
    end
  end

  // beat data without enable
  always_ff @(posedge clk) begin
    beat_data_q <= in_data;
    beat_keep_q <= in_keep;
    beat_last_q <= in_last;
    beat_err_q <= in_err;
    if (do_push) begin
      push_lane_q <= pick_index;
      push_tag_q <= in_tag;
    end
    if (cut_live) begin
      cut_lane_q <= live_index;
    end
  end

  // a lane whose cut record waits behind an earlier one takes no new record, and the reorder reports that state some cycles late
  logic [3:0] cut_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_recent <= '0;
    end else if (cut_live) begin
      cut_recent <= 4'd15;
    end else if (cut_recent != '0) begin
      cut_recent <= cut_recent - 4'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      held[i] = cut_waiting_q[i] || ((cut_recent != '0) && (cut_lane_q == LANE_BITS'(i)));
    end
  end

  // broadcast register in the middle of the lane field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_beat_valid <= '0;
      lane_cut <= '0;
      push_valid <= 1'b0;
      push_nolane <= 1'b0;
      cut_valid <= 1'b0;
      push_lane <= '0;
      push_tag <= '0;
      cut_lane <= '0;
    end else begin
      lane_beat_valid <= beat_valid_q;
      lane_cut <= cut_strobe_q;
      push_valid <= push_valid_q;
      push_nolane <= push_nolane_q;
      cut_valid <= cut_valid_q;
      push_lane <= push_lane_q;
      push_tag <= push_tag_q;
      cut_lane <= cut_lane_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_beat_data <= beat_data_q;
    lane_beat_keep <= beat_keep_q;
    lane_beat_last <= beat_last_q;
    lane_beat_err <= beat_err_q;
  end

  assign empty = !(|entry_valid) && queue_empty && !(|beat_valid_q) && !(|lane_beat_valid)
              && !push_valid_q && !push_valid && !(|cut_strobe_q) && !(|lane_cut);

endmodule
