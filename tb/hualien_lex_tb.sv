`timescale 1ns/1ps

module hualien_lex_tb;

  localparam int MAX_BEATS   = 32768;
  localparam int MAX_TOKENS  = 131072;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_JOBS    = 32768;
  localparam int MAX_SLOTS   = 18;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES  = 8;

  // a cut needs its beat blocked for 16 cycles, and the margin covers where the bench samples
  localparam int WAIT_CYCLES = 12;

  // pool rows less the two kept for the oldest record and the one open row of a sparse oldest record
  localparam int FILL_ROWS = 128 - 2 - 1;

  // a stopped lane holds its three crossbar stage entries and at least three of its four token fifo entries
  localparam int STOP_TOKENS = 6;
  localparam int ROW_TOKENS = 4;
  localparam int CUT_HOLD = 16;
  localparam int FIRST_BYTE_CYCLES = 3;

  localparam int RATED_BYTES_PER_CYCLE = 16;

  localparam logic [31:0] ID_VALUE       = 32'h4C45_5810;
  localparam logic [63:0] OVERFLOW_TOKEN = 64'hFF00_0000_0000_0000;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h010;
  localparam logic [11:0] REG_DEPTH_LIMIT = 12'h014;
  localparam logic [11:0] REG_BIST_STATUS = 12'h020;
  localparam logic [11:0] REG_BIST_RESULT = 12'h024;
  localparam logic [11:0] REG_ERR_COUNT   = 12'h040;
  localparam logic [11:0] REG_TAPES       = 12'h060;
  localparam logic [11:0] REG_DROPPED     = 12'h064;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  hualien_lex dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  string  test_name = "workload";
  string  fault_text = "";
  real    core_period = 1.25;
  real    fab_period = 2.5;
  int     errors = 0;
  string  rate_error = "";
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     core_reset_edges = 0;
  int     fab_reset_edges = 0;
  int     lanes = 16;
  logic [31:0] lane_mask = 32'h0000_FFFF;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  // both resets fall just after time 0 so that the asynchronous assertion sees an edge
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
  end

  always @(posedge clk_fab) begin
    fab_reset_edges <= rst_fab_n ? 0 : fab_reset_edges + 1;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clk_core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // $finish lets the time step run on, so the caller is parked here until the end
  event run_over;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
    @(run_over);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (errors >= 50) begin
      finish_run();
    end
  endtask

  // case files
  logic [163:0] beat_file [MAX_BEATS];
  logic [83:0]  token_file [MAX_TOKENS];

  logic [127:0] beat_data [MAX_BEATS];
  logic [15:0]  beat_keep [MAX_BEATS];
  logic         beat_last [MAX_BEATS];
  logic [63:0]  token_value [MAX_TOKENS];

  int rec_beat_first [MAX_RECORDS];
  int rec_beats [MAX_RECORDS];
  int rec_token_first [MAX_RECORDS];
  int rec_tokens [MAX_RECORDS];
  int beat_total = 0;
  int token_total = 0;
  int rec_total = 0;

  task automatic load_case(input string name, output int first, output int count);
    string beat_path;
    string token_path;
    int    handle;
    int    b;
    int    t;
    int    r;
    logic [15:0] tag;

    beat_path = {"tests/cases/", name, ".beats.hex"};
    token_path = {"tests/cases/", name, ".tokens.hex"};
    first = rec_total;
    count = 0;

    handle = $fopen(beat_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", beat_path));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen(token_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", token_path));
      finish_run();
    end
    $fclose(handle);

    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_file[i] = {4'hF, 160'd0};
    end
    for (int i = 0; i < MAX_TOKENS; i++) begin
      token_file[i] = {4'hF, 80'd0};
    end
    $readmemh(beat_path, beat_file);
    $readmemh(token_path, token_file);

    b = 0;
    t = 0;
    while (beat_file[b][163:160] != 4'hF) begin
      r = rec_total;
      if (r >= MAX_RECORDS) begin
        fail("too many records for the bench tables");
        finish_run();
      end
      tag = beat_file[b][159:144];
      rec_beat_first[r] = beat_total;
      rec_beats[r] = 0;
      forever begin
        if (beat_total >= MAX_BEATS || b >= MAX_BEATS - 1) begin
          fail("too many beats for the bench tables");
          finish_run();
        end
        if (beat_file[b][159:144] != tag) begin
          fail($sformatf("%s: tag changes inside record %0d", name, count));
        end
        beat_data[beat_total] = beat_file[b][127:0];
        beat_keep[beat_total] = beat_file[b][143:128];
        beat_last[beat_total] = beat_file[b][160];
        beat_total++;
        rec_beats[r]++;
        b++;
        if (beat_file[b - 1][160] || beat_file[b][163:160] == 4'hF) begin
          break;
        end
      end
      if (!beat_last[beat_total - 1]) begin
        fail($sformatf("%s: record %0d has no last beat", name, count));
      end

      rec_token_first[r] = token_total;
      rec_tokens[r] = 0;
      if (token_file[t][83:80] == 4'hF) begin
        fail($sformatf("%s: no expected tape for record %0d", name, count));
        finish_run();
      end
      forever begin
        if (token_total >= MAX_TOKENS || t >= MAX_TOKENS - 1) begin
          fail("too many tokens for the bench tables");
          finish_run();
        end
        if (token_file[t][79:64] != tag) begin
          fail($sformatf("%s: tape %0d has tag %04h, its record %04h", name, count, token_file[t][79:64], tag));
        end
        token_value[token_total] = token_file[t][63:0];
        token_total++;
        rec_tokens[r]++;
        t++;
        if (token_file[t - 1][80] || token_file[t][83:80] == 4'hF) begin
          break;
        end
      end
      if (!token_value[token_total - 1][59]) begin
        fail($sformatf("%s: tape %0d does not end with LAST", name, count));
      end

      rec_total++;
      count++;
    end
    if (token_file[t][83:80] != 4'hF) begin
      fail($sformatf("%s: more tapes than records", name));
    end
    $display("case %s: %0d records, %0d beats, %0d tokens", name, count, b, t);
  endtask

  // jobs, one per record sent
  int          job_rec [MAX_JOBS];
  logic [15:0] job_tag [MAX_JOBS];
  int          job_pos [MAX_JOBS];
  bit          job_cut [MAX_JOBS];
  bit          job_bad [MAX_JOBS];
  bit          job_whole [MAX_JOBS];
  bit          job_seen [MAX_JOBS];
  int          job_stop [MAX_JOBS];
  int          job_waited [MAX_JOBS];
  longint      job_accept_cycle [MAX_JOBS];
  longint      job_done_cycle [MAX_JOBS];
  int          job_total = 0;
  logic [15:0] next_tag = 16'h0100;

  function automatic int new_job(input int rec);
    int j;
    j = job_total;
    job_rec[j] = rec;
    job_tag[j] = next_tag;
    job_pos[j] = 0;
    job_cut[j] = 1'b0;
    job_bad[j] = 1'b0;
    job_whole[j] = 1'b0;
    job_seen[j] = 1'b0;
    job_stop[j] = MAX_BEATS;
    job_waited[j] = -1;
    job_accept_cycle[j] = 0;
    job_done_cycle[j] = 0;
    next_tag++;
    job_total++;
    return j;
  endfunction

  // west source
  int     pending [$];
  int     expected [$];
  int     slot_job [MAX_SLOTS];
  int     slot_beat [MAX_SLOTS];
  int     open_limit = 16;
  int     open_records = 0;
  int     turn = 0;
  int     west_slot = 0;
  bit     west_holding = 1'b0;
  longint west_beats = 0;
  bit     metering = 1'b0;
  bit     counters_fresh = 1'b1;
  longint meter_cycle [$];
  int     meter_bytes [$];
  longint meter_idle [$];
  bit     bist_pin_request = 1'b0;
  int     bist_pin_length = 1;
  int     bist_pin_left = 0;
  bit     bist_pin_with_beat = 1'b0;
  bit     bist_pin_beat_taken = 1'b0;
  longint bist_pin_cycle = 0;
  longint offer_cycle = 0;

  // acceptance of each beat of one record, and whether it found the port closed
  int     watch_job = -1;
  int     watch_taken = 0;
  longint watch_accept [64];
  bit     watch_waited [64];

  // the two beats accepted last are the only ones that can still sit in the ingress
  int     recent_job [2] = '{-1, -1};
  int     recent_beat [2];
  longint recent_cycle [2];

  // per beat: the earliest cycle, less 16 per beat, from which the lexer can reach it, and the second acceptance after
  // it, which the port can make only once the beat has left the input skid register
  longint job_lead [MAX_JOBS];
  longint beat_lead [longint];
  longint beat_release [longint];

  function automatic longint beat_key(input int j, input int beat);
    return (longint'(j) << 32) | longint'(beat);
  endfunction

  initial begin
    for (int s = 0; s < MAX_SLOTS; s++) begin
      slot_job[s] = -1;
      slot_beat[s] = 0;
    end
  end

  // beats of an open record taken so far, or -1 while it is not open
  function automatic int beats_taken(input int j);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (slot_job[s] == j) begin
        return slot_beat[s];
      end
    end
    return -1;
  endfunction

  task automatic send(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      pending.push_back(new_job(first + i));
    end
  endtask

  task automatic west_pick();
    int s;
    int j;
    int beat;

    for (int i = 0; i < lanes; i++) begin
      s = (turn + i) % lanes;
      if (slot_job[s] < 0 && pending.size() != 0 && open_records < open_limit) begin
        slot_job[s] = pending.pop_front();
        slot_beat[s] = 0;
        open_records++;
      end
      if (slot_job[s] >= 0 && slot_beat[s] < job_stop[slot_job[s]]) begin
        j = slot_job[s];
        beat = rec_beat_first[job_rec[j]] + slot_beat[s];
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_data[beat];
        s_axis_tkeep = beat_keep[beat];
        s_axis_tlast = beat_last[beat];
        s_axis_tuser = job_tag[j];
        west_slot = s;
        west_holding = 1'b1;
        offer_cycle = cycle;
        turn = (s + 1) % lanes;
        if (slot_beat[s] == 0 && bist_pin_with_beat) begin
          bist_pin_with_beat = 1'b0;
          bist_pin_request = 1'b1;
          bist_pin_beat_taken = s_axis_tready;
        end
        return;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic west_accept();
    int s;
    int j;
    int beat;

    s = west_slot;
    j = slot_job[s];
    beat = rec_beat_first[job_rec[j]] + slot_beat[s];
    if (slot_beat[s] == 0) begin
      job_accept_cycle[j] = cycle;
      expected.push_back(j);
    end
    west_beats++;
    counters_fresh = 1'b0;
    if (j == watch_job && watch_taken < 64) begin
      watch_accept[watch_taken] = cycle;
      watch_waited[watch_taken] = cycle != offer_cycle;
      watch_taken++;
    end
    if (metering) begin
      meter_cycle.push_back(cycle);
      meter_bytes.push_back($countones(beat_keep[beat]));
    end
    if (slot_beat[s] == 0 || cycle - 16 * slot_beat[s] > job_lead[j]) begin
      job_lead[j] = cycle - 16 * slot_beat[s];
    end
    beat_lead[beat_key(j, slot_beat[s])] = job_lead[j];
    if (recent_job[1] >= 0) begin
      beat_release[beat_key(recent_job[1], recent_beat[1])] = cycle;
    end
    recent_job[1] = recent_job[0];
    recent_beat[1] = recent_beat[0];
    recent_cycle[1] = recent_cycle[0];
    recent_job[0] = j;
    recent_beat[0] = slot_beat[s];
    recent_cycle[0] = cycle;
    slot_beat[s]++;
    if (slot_beat[s] == rec_beats[job_rec[j]]) begin
      slot_job[s] = -1;
      open_records--;
    end
    west_holding = 1'b0;
  endtask

  // after a core reset the source starts again with the first beat of a record
  task automatic west_restart();
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (slot_job[s] >= 0 && slot_beat[s] == 0) begin
        pending.push_front(slot_job[s]);
      end
      slot_job[s] = -1;
      slot_beat[s] = 0;
    end
    open_records = 0;
    west_holding = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  always @(negedge clk_core) begin
    if (core_reset_edges != 0) begin
      recent_job = '{-1, -1};
    end
    for (int i = 0; i < 2; i++) begin
      if (recent_job[i] >= 0 && cycle - recent_cycle[i] >= WAIT_CYCLES && recent_beat[i] > job_waited[recent_job[i]]) begin
        job_waited[recent_job[i]] = recent_beat[i];
      end
    end
  end

  always @(negedge clk_core) begin
    bist_start = bist_pin_left != 0;
    if (bist_pin_left != 0) begin
      bist_pin_left--;
    end
    if (core_reset_edges == 1) begin
      west_restart();
    end
    if (!west_holding) begin
      west_pick();
    end
    if (metering && !s_axis_tvalid) begin
      meter_idle.push_back(cycle);
    end
    if (bist_pin_request) begin
      bist_start = 1'b1;
      bist_pin_left = bist_pin_length - 1;
      bist_pin_request = 1'b0;
      bist_pin_cycle = cycle;
    end
    if (west_holding && s_axis_tready) begin
      west_accept();
    end
  end

  // east sink and scoreboard
  int     east_mode = 0;
  int     east_ready_percent = 100;
  bit     east_stalled = 1'b0;
  logic [255:0] east_held_data = '0;
  logic [31:0]  east_held_keep = '0;
  logic         east_held_last = 1'b0;
  logic [15:0]  east_held_user = '0;
  bit     cut_allowed = 1'b0;
  bit     cut_empty_only = 1'b0;
  bit     drop_allowed = 1'b0;
  int     cut_count = 0;
  int     empty_cut_count = 0;
  int     drop_count = 0;
  int     abandoned = 0;
  int     tally_tapes = 0;
  int     tapes_checked = 0;
  int     tally_class [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      tally_class[k] = 0;
    end
  end

  task automatic tape_mismatch(input int j, input string message);
    if (!job_bad[j]) begin
      fail($sformatf("tape of tag %04h (record %0d, token %0d of %0d): %s", job_tag[j], job_rec[j], job_pos[j],
                     rec_tokens[job_rec[j]], message));
    end
    job_bad[j] = 1'b1;
  endtask

  // last byte that the lexer must have read to write the first count tokens of a record's tape
  function automatic longint tape_reach(input int r, input int count);
    logic [63:0] token;
    longint      token_end;
    longint      reach;

    reach = 0;
    for (int i = 0; i < count; i++) begin
      token = token_value[rec_token_first[r] + i];
      token_end = longint'(token[55:32]);
      if (token[63:60] >= 4'd4 && token[63:60] <= 4'd8) begin
        token_end += longint'(token[31:0]) - 1;
      end
      if (token_end > reach) begin
        reach = token_end;
      end
    end
    return reach;
  endfunction

  // once a token of the cut record is in the pool, only its own tokens fill the lane, so the lexer can stop no earlier
  // than the cycle after the byte that ends its sixth token past the tape, and the cut needs 16 cycles more
  int cut_margin_least = 1 << 30;

  task automatic cut_stop_check(input int j);
    int          r;
    int          written;
    longint      last_byte;
    int          beat;
    longint      release_key;
    longint      bound;

    r = job_rec[j];
    written = job_pos[j];
    if (written == 0) begin
      return;
    end
    if (written + STOP_TOKENS > rec_tokens[r]) begin
      fail($sformatf("tape of tag %04h cut after %0d of %0d tokens, too few left to stop its lexer", job_tag[j], written, rec_tokens[r]));
      return;
    end

    last_byte = tape_reach(r, written + STOP_TOKENS);
    beat = int'(last_byte / 16);
    if (beat >= job_waited[j]) begin
      fail($sformatf("tape of tag %04h cut after %0d tokens, but its lexer could stop only in beat %0d, not before beat %0d that waited",
                     job_tag[j], written, beat, job_waited[j]));
      return;
    end

    release_key = beat_key(j, job_waited[j]);
    if (!beat_release.exists(release_key)) begin
      return;
    end
    bound = beat_lead[beat_key(j, beat)] + last_byte + FIRST_BYTE_CYCLES + 1 + CUT_HOLD;
    if (beat_release[release_key] - bound < cut_margin_least) begin
      cut_margin_least = int'(beat_release[release_key] - bound);
    end
    if (beat_release[release_key] < bound) begin
      fail($sformatf("tape of tag %04h cut after %0d tokens: west port moved on at cycle %0d, before %0d, 16 cycles after its lexer could first stop at byte %0d",
                     job_tag[j], written, beat_release[release_key], bound, last_byte + 1));
    end
  endtask

  task automatic retire(input int j);
    int r;
    logic [63:0] last;

    r = job_rec[j];
    void'(expected.pop_front());
    job_done_cycle[j] = cycle;
    tally_tapes++;
    tapes_checked++;
    if (job_cut[j]) begin
      tally_class[7]++;
      cut_count++;
      if (job_pos[j] == 0) begin
        empty_cut_count++;
      end
      if (!cut_allowed) begin
        fail($sformatf("tape of tag %04h cut after %0d of %0d tokens where no cut is allowed", job_tag[j], job_pos[j], rec_tokens[r]));
      end else if (job_whole[j]) begin
        fail($sformatf("tape of tag %04h cut, but its record must be the oldest and stay whole", job_tag[j]));
      end else if (cut_empty_only && job_pos[j] != 0) begin
        fail($sformatf("tape of tag %04h cut after %0d tokens, only a record with no lane may be cut here", job_tag[j], job_pos[j]));
      end else if (job_waited[j] < 0) begin
        fail($sformatf("tape of tag %04h cut after %0d of %0d tokens, but no beat of its record waited at the west port",
                       job_tag[j], job_pos[j], rec_tokens[r]));
      end else begin
        // nothing of the waiting beat or after it is lexed
        for (int i = 0; i < job_pos[j]; i++) begin
          if (token_value[rec_token_first[r] + i][55:32] >= 24'(16 * job_waited[j])) begin
            fail($sformatf("tape of tag %04h cut, but token %0d comes from byte %0d, at or after beat %0d that waited", job_tag[j],
                           i, token_value[rec_token_first[r] + i][55:32], job_waited[j]));
            break;
          end
        end
        cut_stop_check(j);
      end
    end else begin
      last = token_value[rec_token_first[r] + rec_tokens[r] - 1];
      if (last[63:60] == 4'hF) begin
        tally_class[last[58:56]]++;
      end
    end
  endtask

  // a record discarded for lack of an order-queue entry has no tape
  task automatic discard(input int j);
    drop_count++;
    job_done_cycle[j] = cycle;
    if (job_whole[j]) begin
      fail($sformatf("record of tag %04h discarded, but it must be the oldest and stay whole", job_tag[j]));
    end else if (job_waited[j] < 0) begin
      fail($sformatf("record of tag %04h discarded, but none of its beats waited at the west port", job_tag[j]));
    end
  endtask

  task automatic east_check();
    int j;
    int r;
    int n;
    int count;
    bit finished;
    logic [63:0] received;
    logic [63:0] wanted;

    while (drop_allowed && expected.size() > 1 && !job_seen[expected[0]] && !job_whole[expected[0]]
           && m_axis_tuser != job_tag[expected[0]]) begin
      discard(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("east beat with tag %04h while no tape is due", m_axis_tuser));
      return;
    end
    j = expected[0];
    job_seen[j] = 1'b1;
    r = job_rec[j];
    n = rec_tokens[r];
    finished = 1'b0;

    count = 0;
    while (count < 4 && m_axis_tkeep[8 * count +: 8] == 8'hFF) begin
      count++;
    end
    if (count == 0 || m_axis_tkeep != 32'(64'hFFFF_FFFF >> (32 - 8 * count))) begin
      tape_mismatch(j, $sformatf("tkeep %08h is not whole tokens from token 0", m_axis_tkeep));
    end
    if (m_axis_tuser != job_tag[j]) begin
      tape_mismatch(j, $sformatf("tuser %04h", m_axis_tuser));
    end

    for (int i = 0; i < count && !job_bad[j]; i++) begin
      received = m_axis_tdata[64 * i +: 64];
      wanted = job_pos[j] < n ? token_value[rec_token_first[r] + job_pos[j]] : 64'd0;
      if (finished) begin
        tape_mismatch(j, $sformatf("token %016h after the end of the tape", received));
      end else if (job_pos[j] < n && received == wanted) begin
        job_pos[j]++;
        finished = job_pos[j] == n;
      end else if (received == OVERFLOW_TOKEN) begin
        job_cut[j] = 1'b1;
        finished = 1'b1;
      end else begin
        tape_mismatch(j, $sformatf("got %016h, expected %016h", received, wanted));
      end
    end

    if (!job_bad[j]) begin
      if (m_axis_tlast != finished) begin
        tape_mismatch(j, $sformatf("tlast %0d on a beat that %s the tape", m_axis_tlast, finished ? "ends" : "does not end"));
      end else if (!finished && count != 4) begin
        tape_mismatch(j, "a beat of fewer than four tokens inside the tape");
      end
    end

    if (m_axis_tlast) begin
      retire(j);
    end
  endtask

  // the tape writer drops every unfinished tape at a core reset and the source sends those records again
  task automatic east_flush();
    int j;
    int again;

    while (expected.size() != 0) begin
      j = expected.pop_front();
      abandoned++;
      again = new_job(job_rec[j]);
      job_whole[again] = job_whole[j];
      pending.push_back(again);
    end
    tally_tapes = 0;
    for (int k = 0; k < 8; k++) begin
      tally_class[k] = 0;
    end
  endtask

  always @(negedge clk_core) begin
    case (east_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = 1'b0;
      default: m_axis_tready = $urandom_range(99) < east_ready_percent;
    endcase

    if (core_reset_edges != 0) begin
      east_stalled = 1'b0;
      if (core_reset_edges == 1) begin
        east_flush();
      end
    end else begin
      if (east_stalled) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid withdrawn before the beat was taken");
        end else if (m_axis_tdata != east_held_data || m_axis_tkeep != east_held_keep || m_axis_tlast != east_held_last
                     || m_axis_tuser != east_held_user) begin
          fail("east beat changed while stalled");
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        east_check();
      end
      east_stalled = m_axis_tvalid && !m_axis_tready;
      east_held_data = m_axis_tdata;
      east_held_keep = m_axis_tkeep;
      east_held_last = m_axis_tlast;
      east_held_user = m_axis_tuser;
    end
  end

  // port rules
  bit expect_west_closed = 1'b0;
  bit expect_ports_quiet = 1'b0;

  always @(negedge clk_core) begin
    #(core_period / 20.0);
    if (core_reset_edges != 0) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high in core reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high in core reset");
      end
    end
    if (expect_west_closed && s_axis_tready && rst_core_n) begin
      fail("s_axis_tready high while the core holds no valid configuration");
    end
    if (expect_ports_quiet && (s_axis_tready || m_axis_tvalid)) begin
      fail("stream port active while BIST runs");
    end
  end

  // ahb monitor
  // one wait state on writes to LANE_ENABLE and DEPTH_LIMIT and on CTRL writes while CORE_READY is 0, none elsewhere
  bit          ahb_in_data = 1'b0;
  bit          ahb_error_first = 1'b0;
  int          ahb_waits = 0;
  int          ahb_waits_due = 0;
  logic [11:0] ahb_data_address = '0;
  int          fab_edges_out = 0;
  int          core_low_edges = 0;
  int          core_high_edges = 0;

  always @(posedge clk_fab) begin
    fab_edges_out <= !rst_fab_n ? 0 : (fab_edges_out < 1000 ? fab_edges_out + 1 : fab_edges_out);
    core_low_edges <= rst_core_n ? 0 : (core_low_edges < 1000 ? core_low_edges + 1 : core_low_edges);
    core_high_edges <= !rst_core_n ? 0 : (core_high_edges < 1000 ? core_high_edges + 1 : core_high_edges);
  end

  // counted at the edge that samples the address, with -1 for either count close to a core reset, where CORE_READY may lag
  function automatic int waits_due();
    int core_ready;
    if (fab_edges_out + 1 <= 3) begin
      return 0;
    end
    if (ahb_hwrite && ahb_hsize == 3'd2 && (ahb_haddr == REG_LANE_ENABLE || ahb_haddr == REG_DEPTH_LIMIT)) begin
      return 1;
    end
    if (ahb_hwrite && ahb_hsize == 3'd2 && ahb_haddr == REG_CTRL) begin
      if ((!rst_core_n && core_low_edges + 1 >= 4) || (rst_core_n && core_high_edges + 1 <= 2)) begin
        core_ready = 0;
      end else if (rst_core_n && core_high_edges + 1 > 12) begin
        core_ready = 1;
      end else begin
        core_ready = -1;
      end
      return core_ready < 0 ? -1 : 1 - core_ready;
    end
    return 0;
  endfunction

  task automatic waits_check(input string what);
    if (ahb_waits_due >= 0 && ahb_waits != ahb_waits_due) begin
      fail($sformatf("%s of the transfer to 0x%03h after %0d wait states, %0d due", what, ahb_data_address, ahb_waits,
                     ahb_waits_due));
    end
  endtask

  always @(negedge clk_fab) begin
    #(fab_period / 20.0);
    if (!rst_fab_n) begin
      ahb_in_data = 1'b0;
      ahb_error_first = 1'b0;
      if (!ahb_hreadyout && fab_reset_edges != 0) begin
        fail("ahb_hreadyout low in fabric reset");
      end
    end else begin
      if (!ahb_in_data) begin
        if (!ahb_hreadyout || ahb_hresp) begin
          fail("AHB response other than a ready OKAY with no transfer in its data phase");
        end
      end else if (ahb_error_first) begin
        if (!(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response not completed in its second cycle");
        end
        ahb_error_first = 1'b0;
      end else if (ahb_hresp) begin
        if (ahb_hreadyout) begin
          fail("ERROR response without its first cycle");
        end
        waits_check("ERROR");
        ahb_error_first = 1'b1;
      end else if (!ahb_hreadyout) begin
        ahb_waits++;
        if (ahb_waits > 1) begin
          fail($sformatf("%0d wait states on the transfer to 0x%03h", ahb_waits, ahb_data_address));
        end
      end else begin
        waits_check("OKAY");
      end
      if (ahb_hreadyout) begin
        ahb_in_data = ahb_hsel && ahb_htrans[1];
        ahb_waits = 0;
        ahb_waits_due = waits_due();
        ahb_data_address = ahb_haddr;
      end
    end
  end

  // ahb master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              input bit now, output logic [31:0] rdata, output bit error);
    int waits;

    waits = 0;
    if (!now) begin
      @(negedge clk_fab);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    #(fab_period / 20.0);
    while (!ahb_hreadyout && waits < 64) begin
      waits++;
      @(negedge clk_fab);
      #(fab_period / 20.0);
    end

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    #(fab_period / 20.0);
    while (!ahb_hreadyout && waits < 64) begin
      waits++;
      @(negedge clk_fab);
      #(fab_period / 20.0);
    end
    if (waits >= 64) begin
      fail($sformatf("AHB transfer to 0x%03h never completed", address));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b0, value, error);
    if (error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit          error;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, 3'd2, 1'b0, unused, error);
    if (error) begin
      fail($sformatf("write of %08h to 0x%03h got ERROR", value, address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if ((got & mask) != (value & mask)) begin
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h", what, address, got, value, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value, input logic [2:0] size,
                                  input string what);
    bit          error;
    logic [31:0] unused;
    ahb_transfer(write, address, value, size, 1'b0, unused, error);
    if (!error) begin
      fail($sformatf("%s: OKAY where ERROR is due", what));
    end
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_beats(input longint count);
    while (west_beats < count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || open_records != 0 || west_holding || expected.size() != 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic stuck after %0d cycles, %0d records waiting, %0d open, %0d tapes due", what, limit,
                     pending.size(), open_records, expected.size()));
      finish_run();
    end
  endtask

  // records that were discarded leave nothing on the east port, so the drain ends after a quiet spell
  task automatic wait_drained_dropping(input int limit, input string what);
    int waited;
    int quiet;

    waited = 0;
    quiet = 0;
    while ((pending.size() != 0 || open_records != 0 || west_holding || (expected.size() != 0 && quiet < 400)) && waited < limit) begin
      @(negedge clk_core);
      waited++;
      quiet = (m_axis_tvalid || pending.size() != 0 || open_records != 0 || west_holding) ? 0 : quiet + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic stuck after %0d cycles, %0d records waiting, %0d open, %0d tapes due", what, limit,
                     pending.size(), open_records, expected.size()));
      finish_run();
    end
    while (expected.size() != 0) begin
      discard(expected.pop_front());
    end
  endtask

  // configuration
  task automatic configure(input logic [31:0] enables, input int depth);
    logic [31:0] status;
    bit          acked;

    reg_write(REG_LANE_ENABLE, enables);
    reg_write(REG_DEPTH_LIMIT, depth);
    expect_west_closed = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    wait_core(40);
    acked = 1'b0;
    for (int i = 0; i < 40 && !acked; i++) begin
      reg_read(REG_STATUS, status);
      acked = status[0] && status[1] && status[2] && 32'(status[12:8]) == $countones(enables & lane_mask);
    end
    if (!acked) begin
      fail($sformatf("configuration %08h/%0d not acknowledged, STATUS %08h", enables, depth, status));
    end
    reg_expect(REG_LANE_ENABLE, lane_mask, enables, "lane enables read back");
    reg_expect(REG_DEPTH_LIMIT, 32'h1FF, depth, "depth limit read back");
    open_limit = $countones(enables & lane_mask);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    counters_fresh = 1'b1;
    wait_core(length);
    rst_core_n = 1'b1;
    fork
      begin
        @(negedge clk_core);
        #(core_period / 10.0);
        if (s_axis_tready) begin
          fail("s_axis_tready high in the first cycle after rst_core_n");
        end
      end
    join_none
  endtask

  task automatic fab_reset(input int length);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (length) @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  // the register file leaves reset at the third clk_fab edge and ignores a transfer sampled before, with OKAY
  task automatic first_access_after_fab_reset(input bit write);
    logic [31:0] value;
    bit          error;

    ahb_transfer(write, write ? REG_LANE_ENABLE : REG_ID, 32'h0000_00F0, 3'd2, 1'b1, value, error);
    if (error) begin
      fail("transfer in the first cycle after rst_fab_n got ERROR");
    end else if (!write && value != 32'd0) begin
      fail($sformatf("ID read in the first cycle after rst_fab_n gave %08h, not the 0 of an ignored transfer", value));
    end
    repeat (3) @(negedge clk_fab);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_fab_n");
    if (write) begin
      reg_expect(REG_LANE_ENABLE, lane_mask, lane_mask, "LANE_ENABLE after a write in the first cycle after rst_fab_n");
    end
  endtask

  task automatic start_up();
    logic [31:0] value;

    wait_core(20);
    rst_core_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    if (test_name == "resets") begin
      first_access_after_fab_reset(1'b0);
    end
    repeat (FAB_RESET_CYCLES) @(negedge clk_fab);

    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_read(REG_LANE_ENABLE, value);
    lanes = $countones(value);
    lane_mask = value;
    if (lanes < 12 || lanes > MAX_SLOTS || value != (32'hFFFF_FFFF >> (32 - lanes))) begin
      fail($sformatf("LANE_ENABLE resets to %08h, not all ones of 12 to 18 lanes", value));
      finish_run();
    end
    open_limit = lanes;
    reg_expect(REG_DEPTH_LIMIT, 32'hFFFF_FFFF, 32'd256, "DEPTH_LIMIT reset value");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "CFG_VALID after reset");
  endtask

  // counters
  logic [31:0] counter_base [10];
  logic [31:0] counter_now [10];

  task automatic read_counters(output logic [31:0] values [10]);
    for (int k = 0; k < 8; k++) begin
      reg_read(REG_ERR_COUNT + 12'(4 * k), values[k]);
    end
    reg_read(REG_TAPES, values[8]);
    reg_read(REG_DROPPED, values[9]);
  endtask

  task automatic counters_start();
    wait_core(60);
    read_counters(counter_base);
    if (counters_fresh) begin
      for (int k = 0; k < 10; k++) begin
        if (counter_base[k] != 32'd0) begin
          fail($sformatf("counter %0d reads %08h with no traffic since rst_core_n", k, counter_base[k]));
        end
      end
    end
    drop_count = 0;
    cut_count = 0;
    empty_cut_count = 0;
    tally_tapes = 0;
    for (int k = 0; k < 8; k++) begin
      tally_class[k] = 0;
    end
  endtask

  task automatic counters_check(input string what);
    wait_core(60);
    read_counters(counter_now);
    for (int k = 0; k < 8; k++) begin
      if (counter_now[k] - counter_base[k] != 32'(tally_class[k])) begin
        fail($sformatf("%s: ERR_COUNT[%0d] went up by %0d, tapes with that class %0d", what, k, counter_now[k] - counter_base[k],
                       tally_class[k]));
      end
    end
    if (counter_now[8] - counter_base[8] != 32'(tally_tapes)) begin
      fail($sformatf("%s: TAPES went up by %0d, tapes received %0d", what, counter_now[8] - counter_base[8], tally_tapes));
    end
    if (counter_now[9] - counter_base[9] != 32'(drop_count)) begin
      fail($sformatf("%s: DROPPED went up by %0d, records without a tape %0d", what, counter_now[9] - counter_base[9], drop_count));
    end
  endtask

  // bist tasks
  task automatic wait_bist_done(input longint request_cycle, input int quiet_after, output longint cycles);
    int waited;

    waited = 0;
    while (bist_done && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    if (bist_done) begin
      fail("bist_done did not fall when the run started");
    end
    while (cycle < request_cycle + longint'(quiet_after)) begin
      @(negedge clk_core);
    end
    expect_ports_quiet = 1'b1;
    while (!bist_done && cycle < request_cycle + 20000) begin
      @(negedge clk_core);
    end
    expect_ports_quiet = 1'b0;
    if (!bist_done) begin
      fail("BIST run did not end within 20000 cycles");
      finish_run();
    end
    cycles = cycle - request_cycle - 1;
  endtask

  task automatic bist_by_pin(output longint cycles);
    bist_pin_request = 1'b1;
    wait (!bist_pin_request);
    wait_bist_done(bist_pin_cycle, 3, cycles);
  endtask

  task automatic bist_by_register();
    longint request_cycle;
    longint cycles;
    request_cycle = cycle;
    reg_write(REG_CTRL, 32'h2);
    wait_bist_done(request_cycle, 40, cycles);
  endtask

  task automatic bist_check(input logic [31:0] failing, input string what);
    wait_core(60);
    if (bist_fail != (failing != 0)) begin
      fail($sformatf("%s: bist_fail pin %0d", what, bist_fail));
    end
    reg_expect(REG_BIST_STATUS, 32'hF, {30'd0, failing != 0, 1'b1}, {what, ", BIST_STATUS"});
    reg_expect(REG_BIST_RESULT, 32'hFFFF_FFFF, failing, {what, ", BIST_RESULT"});
  endtask

  task automatic poll_bist_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    bit          seen;
    seen = 1'b0;
    for (int i = 0; i < 40 && !seen; i++) begin
      reg_read(REG_BIST_STATUS, status);
      seen = (status & mask) == value;
    end
    if (!seen) begin
      fail($sformatf("%s: BIST_STATUS %08h, expected %08h under mask %08h", what, status, value, mask));
    end
  endtask

  // throughput over the middle 80% of the accepted beats
  task automatic steady_rate(output longint bytes, output longint beats, output longint start, output longint span);
    int low;
    int high;

    low = meter_cycle.size() / 10;
    high = meter_cycle.size() * 9 / 10;
    bytes = 0;
    for (int k = low + 1; k <= high; k++) begin
      bytes += longint'(meter_bytes[k]);
    end
    beats = longint'(high - low);
    start = meter_cycle.size() != 0 ? meter_cycle[low] : 0;
    span = meter_cycle.size() != 0 ? meter_cycle[high] - meter_cycle[low] : 0;
  endtask

  task automatic report_rate(input string bytes_figure, input string beats_figure);
    longint bytes;
    longint beats;
    longint start;
    longint span;

    steady_rate(bytes, beats, start, span);
    if (span <= 0) begin
      fail("no steady traffic to measure");
      return;
    end
    $display("FIGURE %s %0.3f", bytes_figure, real'(bytes) / real'(span));
    $display("FIGURE %s %0.3f", beats_figure, real'(beats) / real'(span));
    if (beats != span) begin
      fail($sformatf("west port took %0d beats in %0d cycles of steady traffic", beats, span));
    end
  endtask

  // random numbers from +seed, the same in every simulator
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // tests
  task automatic test_workload();
    int first;
    int count;

    load_case("workload", first, count);
    configure(lane_mask, 256);
    counters_start();
    metering = 1'b1;
    send(first, count);
    wait_drained(20000, "workload");
    metering = 1'b0;
    counters_check("workload");
    report_rate("bytes_per_cycle", "beats_per_cycle");
  endtask

  task automatic test_unpadded();
    int first;
    int count;

    load_case("unpadded", first, count);
    configure(lane_mask, 256);
    counters_start();
    metering = 1'b1;
    send(first, count);
    wait_drained(20000, "unpadded");
    metering = 1'b0;
    counters_check("unpadded");
    report_rate("unpadded_bytes_per_cycle", "unpadded_beats_per_cycle");

    // rated traffic whose lanes all open arrays in the same cycles
    load_case("burst", first, count);
    meter_cycle.delete();
    meter_bytes.delete();
    counters_start();
    metering = 1'b1;
    send(first, count);
    wait_drained(20000, "records opening arrays together");
    metering = 1'b0;
    counters_check("records opening arrays together");
    report_rate("burst_bytes_per_cycle", "burst_beats_per_cycle");
  endtask

  task automatic test_bursts();
    string  set_name;
    int     first;
    int     count;
    int     tokens;
    int     beats_total;
    int     idle;
    longint bytes;
    longint beats;
    longint start;
    longint span;
    real    rate;

    if (!$value$plusargs("burst_set=%s", set_name)) begin
      fail("+test=bursts needs +burst_set=NAME");
      return;
    end
    load_case(set_name, first, count);

    // the set must be rated traffic, or a short rate says nothing about the design
    tokens = 0;
    beats_total = 0;
    for (int r = first; r < first + count; r++) begin
      tokens += rec_tokens[r];
      beats_total += rec_beats[r];
      if (rec_beats[r] < 6 || rec_beats[r] > 10) begin
        fail($sformatf("%s: record %0d has %0d beats, outside 96 to 160 bytes", set_name, r - first, rec_beats[r]));
      end
      for (int b = rec_beat_first[r]; b < rec_beat_first[r] + rec_beats[r]; b++) begin
        if (beat_keep[b] != 16'hFFFF) begin
          fail($sformatf("%s: record %0d is not padded to whole beats", set_name, r - first));
          break;
        end
      end
    end
    if (16 * beats_total < 6 * tokens) begin
      fail($sformatf("%s: %0d bytes in %0d tokens, under 6 bytes per token", set_name, 16 * beats_total, tokens));
    end

    configure(lane_mask, 256);
    counters_start();
    meter_cycle.delete();
    meter_bytes.delete();
    meter_idle.delete();
    metering = 1'b1;
    send(first, count);
    wait_drained(20000, set_name);
    metering = 1'b0;
    counters_check(set_name);
    if (tapes_checked != count) begin
      fail($sformatf("%s: %0d tapes checked, %0d records sent", set_name, tapes_checked, count));
    end

    steady_rate(bytes, beats, start, span);
    if (span <= 0) begin
      fail("no steady traffic to measure");
      return;
    end
    idle = 0;
    foreach (meter_idle[k]) begin
      idle += meter_idle[k] >= start && meter_idle[k] < start + span;
    end
    if (idle != 0) begin
      fail($sformatf("%s: the source offered no beat in %0d cycles of the steady part", set_name, idle));
    end
    rate = real'(bytes) / real'(span);
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("%s: %0d bytes in %0d steady cycles, %0d tokens in %0d records", set_name, bytes, span, tokens, count);
    if (bytes != longint'(RATED_BYTES_PER_CYCLE) * span) begin
      rate_error = $sformatf("%s: %0.3f bytes per cycle measured, %0d required", set_name, rate, RATED_BYTES_PER_CYCLE);
    end
  endtask

  task automatic test_latency();
    int     first;
    int     count;
    int     j;
    longint latency;
    longint worst;

    load_case("latency", first, count);
    configure(lane_mask, 256);
    worst = 0;
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < count; k++) begin
        if (rec_beats[first + k] != 1) begin
          fail("the latency record is not a single beat");
        end
        j = new_job(first + k);
        pending.push_back(j);
        wait_drained(200, "latency");
        latency = job_done_cycle[j] - job_accept_cycle[j];
        $display("latency of tag %04h: %0d cycles", job_tag[j], latency);
        if (latency > worst) begin
          worst = latency;
        end
        wait_core(20);
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
  endtask

  task automatic test_errors();
    int first;
    int count;
    int deep_first;
    int deep_count;
    int low_first;
    int low_count;
    int bulk_first;
    int bulk_count;
    int sweep_first;
    int sweep_count;
    int wide_first;
    int wide_count;

    load_case("errors", first, count);
    load_case("depth", deep_first, deep_count);
    load_case("depth4", low_first, low_count);
    load_case("bulk", bulk_first, bulk_count);
    load_case("sweep", sweep_first, sweep_count);
    load_case("wide", wide_first, wide_count);
    configure(lane_mask, 256);
    counters_start();

    send(first, count);
    wait_drained(20000, "error records");

    // send the deep records one at a time because together they exceed the no-loss limits
    open_limit = 1;
    send(deep_first, deep_count);
    wait_drained(20000, "depth 256 records");
    open_limit = lanes;
    counters_check("error and depth records");

    // register errors
    reg_expect_error(1'b1, REG_DEPTH_LIMIT, 32'd0, 3'd2, "DEPTH_LIMIT of 0");
    reg_expect_error(1'b1, REG_DEPTH_LIMIT, 32'd257, 3'd2, "DEPTH_LIMIT of 257");
    reg_expect(REG_DEPTH_LIMIT, 32'hFFFF_FFFF, 32'd256, "DEPTH_LIMIT after refused writes");
    reg_expect_error(1'b0, 12'h0FC, 32'd0, 3'd2, "read of an unmapped address");
    reg_expect_error(1'b1, 12'h030, 32'd1, 3'd2, "write to an unmapped address");
    reg_expect_error(1'b0, 12'h068, 32'd0, 3'd2, "read past DROPPED");
    reg_expect_error(1'b0, REG_ID, 32'd0, 3'd0, "byte read of ID");
    reg_expect_error(1'b1, REG_LANE_ENABLE, 32'd0, 3'd1, "halfword write of LANE_ENABLE");
    reg_expect(REG_LANE_ENABLE, lane_mask, lane_mask, "LANE_ENABLE after a refused write");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reads 0");

    configure(lane_mask, 4);
    counters_start();
    send(low_first, low_count);
    wait_drained(4000, "depth 4 records");
    counters_check("depth 4 records");

    // over 1,024 tapes of each class from framing to truncated
    counters_start();
    send(bulk_first, bulk_count);
    wait_drained(40000, "short error records");
    counters_check("short error records");

    // each lane alone, so that string and utf-8 state left by one record meets the next on the same lane
    for (int lane = 0; lane < lanes; lane++) begin
      configure(32'd1 << lane, 256);
      send(sweep_first, sweep_count);
      wait_drained(4000, $sformatf("sweep records on lane %0d", lane));
    end

    // tape indices above 16 bits, on one lane because the record takes about 66,000 cycles
    configure(32'd1 << (lanes / 2), 256);
    counters_start();
    send(wide_first, wide_count);
    wait_drained(90000, "record of 65,804 tokens");
    counters_check("record of 65,804 tokens");
  endtask

  task automatic test_backpressure();
    int first;
    int count;

    load_case("workload", first, count);
    configure(lane_mask, 256);
    counters_start();
    send(first, count);

    wait_beats(150);
    east_mode = 1;
    wait_core(600);
    east_mode = 2;
    east_ready_percent = 40;
    wait_core(800);
    east_mode = 0;
    wait_beats(900);
    east_mode = 1;
    wait_core(400);
    east_mode = 2;
    east_ready_percent = 80;
    wait_drained(30000, "workload under back-pressure");
    east_mode = 0;
    counters_check("back-pressure");
  endtask

  task automatic test_cut();
    int dense_first;
    int dense_count;
    int short_first;
    int short_count;
    int cut_first;
    int cut_count_total;
    int j;

    load_case("dense", dense_first, dense_count);
    load_case("short", short_first, short_count);
    load_case("cut", cut_first, cut_count_total);
    configure(lane_mask, 256);
    counters_start();

    send(dense_first, dense_count);
    wait_drained(4000, "dense records behind sparse ones");
    send(short_first, short_count);
    wait_drained(8000, "short records behind a longer one");
    counters_check("dense and short records");

    counters_start();
    cut_allowed = 1'b1;
    j = new_job(cut_first);
    job_whole[j] = 1'b1;
    pending.push_back(j);
    send(cut_first + 1, cut_count_total - 1);
    wait_drained(20000, "long oldest record with dense records behind");
    cut_allowed = 1'b0;
    $display("cut records: %0d of %0d", cut_count, cut_count_total);
    if (cut_count == 0) begin
      fail("no record was cut behind the long oldest record");
    end
    counters_check("cut records");

    counters_start();
    send(dense_first, dense_count);
    wait_drained(4000, "dense records after the cuts");
    counters_check("after the cuts");

    contention();
  endtask

  // two lanes: the oldest record on one, a record that fills the pool and then a third record on the other
  task automatic contention_case(input int oldest, input int filler, input int tail, input bit string_tail, output bit tail_cut,
                                 output bit filler_whole);
    int a;
    int b;
    int c;

    a = new_job(oldest);
    b = new_job(filler);
    c = new_job(tail);
    job_whole[a] = 1'b1;
    pending.push_back(a);
    pending.push_back(b);
    pending.push_back(c);
    wait_drained(20000, $sformatf("records %0d, %0d and %0d on two lanes", oldest, filler, tail));
    tail_cut = job_cut[c];
    filler_whole = !job_cut[b];
    $display("oldest %0d, %0d tokens before, %s after: %s", oldest - pool_first, rec_tokens[filler], string_tail ? "string" : "dense",
             !job_cut[c] ? "whole" : $sformatf("cut after %0d tokens, last waiting beat %0d", job_pos[c], job_waited[c]));

    // the record before fits the pool, so the string's lane has free token entries and lexes on, returning credits
    if (string_tail && job_cut[c] && (rec_tokens[filler] + 3) / 4 <= FILL_ROWS) begin
      fail($sformatf("tape of tag %04h cut, but the record before it on its lane fits %0d rows and its lane was inside a string",
                     job_tag[c], FILL_ROWS));
    end
  endtask

  int pool_first;

  // the oldest record's later beats are held back, so only the tail's lexer decides when the cut may come
  task automatic stopped_lane_cut(input int oldest_rec, input int filler_rec, input int tail_rec);
    int oldest;
    int filler;
    int tail;
    int waited;

    oldest = new_job(oldest_rec);
    filler = new_job(filler_rec);
    tail = new_job(tail_rec);
    job_whole[oldest] = 1'b1;
    job_stop[oldest] = 2;
    pending.push_back(oldest);
    pending.push_back(filler);
    pending.push_back(tail);

    // the filler leaves the tail one row. The beat that fills the lane's token store is held back for 120 cycles, well
    // over the four beats that the lane and the skid register can hold, so the lexer reads it as soon as it is taken.
    job_stop[tail] = int'(tape_reach(tail_rec, ROW_TOKENS + STOP_TOKENS) / 16);
    waited = 0;
    while (beats_taken(tail) != job_stop[tail] && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(120);
    job_stop[tail] = MAX_BEATS;

    while (beats_taken(tail) >= 0 && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    job_stop[oldest] = MAX_BEATS;
    wait_drained(20000, "tail record behind a held oldest record");
    $display("held oldest, %0d tokens before, tail of %0d tokens: %s", rec_tokens[filler_rec], rec_tokens[tail_rec],
             !job_cut[tail] ? "whole" : $sformatf("cut after %0d tokens, last waiting beat %0d", job_pos[tail], job_waited[tail]));
    if (!job_cut[tail]) begin
      fail($sformatf("tail record of tag %04h behind a held oldest record and a full pool was not cut", job_tag[tail]));
    end
  endtask

  task automatic contention();
    int first;
    int count;
    int sparse;
    int bursty;
    int dense_tail;
    int string_tail;
    int fillers;
    bit tail_cut;
    bit filler_whole;
    int finished_then_cut;
    int string_cut;
    int string_whole;
    int burst_cut;

    load_case("pool", first, count);
    pool_first = first;
    sparse = first;
    bursty = first + 1;
    dense_tail = first + 2;
    string_tail = first + 3;
    fillers = count - 4;
    configure(32'h3, 256);
    counters_start();
    cut_allowed = 1'b1;
    finished_then_cut = 0;
    string_cut = 0;
    string_whole = 0;
    burst_cut = 0;

    for (int k = 0; k < fillers; k++) begin
      contention_case(sparse, first + 4 + k, dense_tail, 1'b0, tail_cut, filler_whole);
      if (tail_cut && filler_whole && (rec_tokens[first + 4 + k] + 3) / 4 > FILL_ROWS) begin
        finished_then_cut++;
      end
    end
    for (int k = 0; k < fillers; k += 2) begin
      contention_case(sparse, first + 4 + k, string_tail, 1'b1, tail_cut, filler_whole);
      if (tail_cut) begin
        string_cut++;
      end else begin
        string_whole++;
      end
      contention_case(bursty, first + 4 + k, string_tail, 1'b1, tail_cut, filler_whole);
      if (tail_cut) begin
        burst_cut++;
      end
    end
    stopped_lane_cut(sparse, first + 4, bursty);
    cut_allowed = 1'b0;
    $display("pool runs out behind a finished record: %0d dense records cut with the record before whole", finished_then_cut);
    $display("string records behind it: %0d cut and %0d whole, behind an oldest record with bursts %0d cut", string_cut,
             string_whole, burst_cut);
    if (finished_then_cut == 0) begin
      fail("no record was cut on a lane that still held the tokens of a finished record");
    end
    counters_check("records on two lanes");
    configure(lane_mask, 256);
  endtask

  // lane 0 alone holds the oldest record open with its later beats held back, so the new record finds no lane
  task automatic cut_timing(input int oldest_rec, input int late_rec);
    int     oldest;
    int     late;
    int     waited;
    int     stalled;
    longint gap;

    configure(32'h1, 256);
    cut_allowed = 1'b1;
    cut_empty_only = 1'b1;
    open_limit = 2;
    oldest = new_job(oldest_rec);
    job_whole[oldest] = 1'b1;
    job_stop[oldest] = 2;
    pending.push_back(oldest);
    wait_beats(west_beats + 2);

    // every other term of the cut rule holds long before the new record arrives
    wait_core(300);
    late = new_job(late_rec);
    watch_job = late;
    watch_taken = 0;
    pending.push_back(late);
    waited = 0;
    while (watch_taken < rec_beats[late_rec] && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    job_stop[oldest] = MAX_BEATS;
    wait_drained(4000, "oldest record after a new record found no lane");
    watch_job = -1;
    cut_allowed = 1'b0;
    cut_empty_only = 1'b0;

    if (!job_cut[late]) begin
      fail($sformatf("new record of tag %04h found no lane behind the open oldest record and was not given an OVERFLOW tape",
                     job_tag[late]));
    end
    if (watch_taken == 0 || watch_waited[0]) begin
      fail("the first beat of the record with no lane was not taken at once, so the cut timing is not measured");
      return;
    end
    stalled = -1;
    for (int k = 1; k < watch_taken && stalled < 0; k++) begin
      if (watch_waited[k]) begin
        stalled = k;
      end
    end
    if (stalled < 0) begin
      fail("no beat of the record with no lane found the west port closed, so the cut timing is not measured");
      return;
    end

    // the rule must hold for 16 cycles from the cycle after the first beat is taken, and s_axis_tready comes from a flop
    gap = watch_accept[stalled] - watch_accept[0];
    $display("record with no lane: beat %0d taken %0d cycles after the first beat", stalled, gap);
    if (gap < 17) begin
      fail($sformatf("record with no lane: west port took beat %0d only %0d cycles after the first beat, before the cut rule held for 16 cycles",
                     stalled, gap));
    end
  endtask

  task automatic test_lanes();
    int          first;
    int          count;
    int          drop_first;
    int          drop_count_total;
    int          waited;
    int          idle;
    logic [31:0] fewer;
    logic [31:0] status;
    bit          seen;
    int          j;

    load_case("workload", first, count);
    configure(lane_mask, 256);
    fewer = lane_mask & ~(32'd1 << (lanes - 1));

    // the source keeps to the new limit first, then software drops the lane under traffic
    send(first, 80);
    wait_beats(200);
    open_limit = lanes - 1;
    reg_write(REG_LANE_ENABLE, fewer);
    reg_write(REG_CTRL, 32'h1);
    seen = 1'b0;
    for (int i = 0; i < 40 && !seen; i++) begin
      reg_read(REG_STATUS, status);
      seen = status[1] && 32'(status[12:8]) == lanes - 1;
    end
    if (!seen) begin
      fail($sformatf("lane disable not acknowledged, STATUS %08h", status));
    end
    wait_drained(20000, "lane disabled under traffic");

    // one record more than there are enabled lanes
    open_limit = lanes;
    cut_allowed = 1'b1;
    cut_empty_only = 1'b1;
    send(first + 80, 60);
    wait_drained(20000, "one record too many");
    cut_allowed = 1'b0;
    cut_empty_only = 1'b0;
    $display("records with no lane: %0d", empty_cut_count);
    if (empty_cut_count == 0) begin
      fail("no record got an OVERFLOW tape with one record more than enabled lanes");
    end

    cut_timing(first + 10, first + 11);

    // order queue full while the east port is stalled, which only makes the west port wait
    load_case("drop", drop_first, drop_count_total);
    configure(fewer, 256);
    counters_start();
    east_mode = 1;
    send(drop_first, drop_count_total);

    // the stall ends once the pool is full and the west port has waited a while, which is legal back-pressure
    waited = 0;
    idle = 0;
    while ((pending.size() != 0 || open_records != 0 || west_holding) && idle < 500 && waited < 40000) begin
      @(negedge clk_core);
      waited++;
      idle = (west_holding && !s_axis_tready) ? idle + 1 : 0;
    end
    $display("east port released after %0d cycles, %0d records not yet sent", waited, pending.size());
    east_mode = 0;
    waited = 0;
    while ((pending.size() != 0 || open_records != 0 || west_holding) && waited < 40000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 40000) begin
      fail($sformatf("order queue test: source stuck with %0d records waiting and %0d open", pending.size(), open_records));
      finish_run();
    end
    wait_drained(4000, "order queue full with the east port stalled");
    counters_check("order queue full");

    // the oldest record stays open with its next beat behind new records that fill the order queue
    configure(lane_mask, 256);
    counters_start();
    cut_allowed = 1'b1;
    cut_empty_only = 1'b1;
    drop_allowed = 1'b1;
    j = new_job(drop_first);
    job_whole[j] = 1'b1;
    pending.push_back(j);
    send(drop_first + 15, drop_count_total - 15);
    wait_drained_dropping(40000, "order queue full behind an open oldest record");
    cut_allowed = 1'b0;
    cut_empty_only = 1'b0;
    drop_allowed = 1'b0;
    $display("order queue full behind an open oldest record: %0d records discarded, %0d given an OVERFLOW tape", drop_count,
             empty_cut_count);
    if (drop_count == 0) begin
      fail("no record was discarded with the order queue full behind an open oldest record");
    end
    counters_check("order queue full behind an open oldest record");

    configure(lane_mask, 256);
    counters_start();
    send(first + 140, count - 140);
    wait_drained(20000, "all lanes enabled again");
    counters_check("all lanes enabled again");
  endtask

  task automatic test_bist_busy();
    int     first;
    int     count;
    longint cycles;
    int     j;

    load_case("workload", first, count);
    configure(lane_mask, 256);

    // refused by pin in mid-traffic
    send(first, 40);
    wait_beats(150);
    bist_pin_request = 1'b1;
    poll_bist_status(32'hC, 32'h8, "pin request in mid-traffic");
    wait_drained(20000, "traffic around a refused pin request");

    // accepted by register when idle
    bist_by_register();
    bist_check(32'd0, "register request when idle");
    send(first + 40, 30);
    wait_drained(20000, "traffic after BIST");

    // refused by register in mid-traffic
    send(first + 70, 30);
    wait_beats(west_beats + 120);
    reg_write(REG_CTRL, 32'h2);
    poll_bist_status(32'hC, 32'h8, "register request in mid-traffic");
    wait_drained(20000, "traffic around a refused register request");

    // refused while an east beat waits on the tape writer
    bist_by_pin(cycles);
    bist_check(32'd0, "pin request when idle");
    east_mode = 1;
    send(first + 100, 8);
    while (!(m_axis_tvalid && pending.size() == 0 && open_records == 0 && !west_holding)) begin
      @(negedge clk_core);
    end
    wait_core(20);
    bist_pin_request = 1'b1;
    poll_bist_status(32'hC, 32'h8, "pin request with a stalled east beat");
    east_mode = 0;
    wait_drained(20000, "traffic after a stalled east beat");

    // a request in the cycle of a first beat
    bist_by_pin(cycles);
    bist_check(32'd0, "pin request before the same-cycle case");
    bist_pin_with_beat = 1'b1;
    j = new_job(first + 108);
    pending.push_back(j);
    wait (!bist_pin_with_beat && !bist_pin_request);
    if (bist_pin_beat_taken) begin
      poll_bist_status(32'hC, 32'h8, "request in the cycle of an accepted beat");
    end else begin
      $display("the first beat met a closed port and the request may start a run");
    end
    wait_drained(20000, "record sent with a request");
    if (bist_pin_beat_taken && !bist_done) begin
      fail("a BIST run started although a beat was accepted with the request");
    end
    bist_by_pin(cycles);
    bist_check(32'd0, "pin request after the same-cycle case");
    send(first + 109, count - 109);
    wait_drained(20000, "traffic after the last BIST run");
  endtask

  function automatic int text_index(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int index_after(input string text, input string pattern);
    int at;
    int value;
    at = text_index(text, pattern);
    if (at < 0) begin
      return -1;
    end
    value = 0;
    for (int i = at + pattern.len(); i < text.len() && text[i] >= "0" && text[i] <= "9"; i++) begin
      value = value * 10 + int'(text[i]) - int'("0");
    end
    return value;
  endfunction

  task automatic test_bist();
    int          first;
    int          count;
    int          lane;
    int          bank;
    logic [31:0] failing;
    longint      cycles;

    failing = 32'd0;
    lane = index_after(fault_text, "g_lane[");
    bank = index_after(fault_text, "g_bank[");
    if (lane >= 0) begin
      failing = 32'd1 << lane;
    end else if (bank >= 0) begin
      failing = 32'd1 << (lanes + bank);
    end else if (fault_text.len() != 0) begin
      fail($sformatf("+ram_fault=%s names no lane stack or reorder bank", fault_text));
    end

    // an injected fault is present from power-up and would spoil traffic before the run
    load_case("workload", first, count);
    configure(lane_mask, 256);
    if (failing == 0) begin
      send(first, 20);
      wait_drained(20000, "traffic before BIST");
    end

    bist_by_pin(cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    bist_check(failing, "pin request");
    bist_by_register();
    bist_check(failing, "register request");

    // a pin held high past the end of the run is still one request
    bist_pin_length = 6000;
    bist_by_pin(cycles);
    bist_pin_length = 1;
    bist_check(failing, "pin held high");
    wait (bist_pin_left == 0);
    wait_core(100);
    if (!bist_done) begin
      fail("a second BIST run started from one long pin pulse");
    end

    if (bank >= 0) begin
      $display("no traffic after BIST with reorder bank %0d faulty", bank);
      return;
    end
    if (lane >= 0) begin
      configure(lane_mask & ~(32'd1 << lane), 256);
    end
    send(first + 20, 40);
    wait_drained(20000, "traffic after BIST");
  endtask

  // an access to a core register in the first clk_fab cycle after a reset ends
  task automatic first_core_access(input string what);
    logic [31:0] value;
    bit          error;
    int          edge_taken;

    @(negedge clk_fab);
    edge_taken = fab_edges_out + 1;
    ahb_transfer(1'b0, REG_TAPES, 32'd0, 3'd2, 1'b1, value, error);
    if (edge_taken <= 2) begin
      if (error || value != 32'd0) begin
        fail($sformatf("%s: TAPES read in the register file's reset got %s %08h, not an ignored OKAY", what,
                       error ? "ERROR" : "OKAY", value));
      end
    end else if (edge_taken >= 4 && !error) begin
      fail($sformatf("%s: TAPES read before CORE_READY got OKAY %08h", what, value));
    end
  endtask

  task automatic random_reset(input int trial, input int work_first, input int work_count, input int mixed_first,
                              input int mixed_count);
    logic [31:0] enables;
    int          kind;
    int          records;
    int          gap;
    int          offset;
    string       what;

    // random configuration while idle, then random traffic and back-pressure
    enables = lane_mask & 32'(random_below(32'h10000));
    while ($countones(enables) < 4) begin
      enables = enables | (32'd1 << random_below(lanes));
    end
    configure(enables, 256);
    records = 4 + random_below(40);
    for (int k = 0; k < records; k++) begin
      if (random_below(3) == 0) begin
        send(mixed_first + random_below(mixed_count), 1);
      end else begin
        send(work_first + random_below(work_count), 1);
      end
    end
    east_mode = random_below(3);
    east_ready_percent = 20 + random_below(80);
    gap = random_below(700);
    wait_core(gap);

    kind = random_below(4);
    offset = random_below(12);
    case (kind)
      0: begin
        what = "rst_core_n alone";
        core_reset(CORE_RESET_CYCLES);
        first_core_access(what);
      end
      1: begin
        what = "rst_fab_n alone";
        fab_reset(FAB_RESET_CYCLES);
        first_access_after_fab_reset(random_below(2) == 1);
      end
      2: begin
        what = "rst_core_n, then rst_fab_n";
        fork
          core_reset(CORE_RESET_CYCLES);
          begin
            wait_core(offset);
            fab_reset(FAB_RESET_CYCLES);
          end
        join
        first_core_access(what);
      end
      default: begin
        what = "rst_fab_n, then rst_core_n";
        fork
          fab_reset(FAB_RESET_CYCLES);
          begin
            wait_core(offset);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        first_core_access(what);
      end
    endcase
    $display("reset trial %0d: %s after %0d cycles, %0d records, east mode %0d", trial, what, gap, records, east_mode);
    if (east_mode == 1) begin
      east_mode = 2;
    end

    // software restores the configuration after a fabric reset, with the records already open still waiting
    if (kind != 0) begin
      wait_core(40);
      expect_west_closed = 1'b1;
      reg_expect(REG_STATUS, 32'h1, 32'h0, {"CFG_VALID after ", what});
      configure(enables, 256);
    end else begin
      reg_expect(REG_LANE_ENABLE, lane_mask, enables, {"LANE_ENABLE after ", what});
    end
    wait_drained(20000, what);
    east_mode = 0;
  endtask

  task automatic test_resets();
    int          first;
    int          count;
    int          quick_first;
    int          quick_count;
    int          low_first;
    int          low_count;
    logic [31:0] fewer;
    logic [31:0] narrow;
    logic [31:0] value;
    bit          error;
    bit          seen;
    int          j;
    int          mixed_first;
    int          mixed_count;

    load_case("workload", first, count);
    load_case("latency", quick_first, quick_count);
    load_case("depth4", low_first, low_count);
    fewer = lane_mask & ~32'd1;
    narrow = 32'h0000_00FF;

    // the record offered since power-up waits for the first configuration
    wait_core(200);
    configure(fewer, 256);
    wait_drained(400, "first record after power-up");

    // core reset alone in mid-traffic, then a beat in its first cycle
    for (int trial = 0; trial < 3; trial++) begin
      send(first + 30 * trial, 30);
      wait_beats(west_beats + 60 + 7 * trial);
      core_reset(CORE_RESET_CYCLES);
      ahb_transfer(1'b0, REG_BIST_STATUS, 32'd0, 3'd2, 1'b0, value, error);
      wait_drained(20000, "traffic after a core reset");
      reg_expect(REG_STATUS, 32'h1F07, {19'd0, 5'(lanes - 1), 5'd0, 3'b111}, "STATUS after a core reset");
      reg_expect(REG_LANE_ENABLE, lane_mask, fewer, "LANE_ENABLE after a core reset");
      reg_expect(REG_DEPTH_LIMIT, 32'h1FF, 32'd256, "DEPTH_LIMIT after a core reset");
    end

    // the depth limit comes back from the register file after a core reset
    configure(fewer, 4);
    core_reset(CORE_RESET_CYCLES);
    send(low_first, low_count);
    wait_drained(4000, "depth 4 records after a core reset");

    // long core reset with register accesses and an APPLY inside it
    configure(fewer, 256);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(30);
    reg_expect_error(1'b0, REG_TAPES, 32'd0, 3'd2, "TAPES read in core reset");
    reg_expect_error(1'b0, REG_BIST_STATUS, 32'd0, 3'd2, "BIST_STATUS read in core reset");
    reg_expect_error(1'b1, REG_CTRL, 32'h2, 3'd2, "BIST_START in core reset");
    reg_expect(REG_STATUS, 32'h4, 32'h0, "CORE_READY in core reset");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in core reset");
    reg_write(REG_LANE_ENABLE, narrow);
    reg_write(REG_CTRL, 32'h1);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    open_limit = 8;
    send(first + 90, 10);
    seen = 1'b0;
    for (int i = 0; i < 40 && !seen; i++) begin
      ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, 1'b0, value, error);
      seen = !error && value[2:0] == 3'b111 && value[12:8] == 5'd8;
    end
    if (!seen) begin
      fail($sformatf("APPLY written in core reset not carried out, STATUS %08h", value));
    end
    wait_drained(20000, "traffic after a long core reset");

    // fabric reset alone in mid-traffic
    send(first + 100, 30);
    wait_beats(west_beats + 80);
    fab_reset(FAB_RESET_CYCLES);
    first_access_after_fab_reset(1'b1);
    wait_core(40);
    expect_west_closed = 1'b1;
    reg_expect(REG_LANE_ENABLE, lane_mask, lane_mask, "LANE_ENABLE after a fabric reset");
    reg_expect(REG_DEPTH_LIMIT, 32'h1FF, 32'd256, "DEPTH_LIMIT after a fabric reset");
    reg_expect(REG_STATUS, 32'h1, 32'h0, "CFG_VALID after a fabric reset");
    wait_core(200);
    configure(fewer, 256);
    wait_drained(20000, "traffic after a fabric reset");

    // core reset in every cycle of a configuration transfer
    for (int offset = 0; offset < 24; offset++) begin
      configure(lane_mask, 256);
      reg_write(REG_LANE_ENABLE, narrow);
      reg_write(REG_CTRL, 32'h1);
      wait_core(offset);
      core_reset(CORE_RESET_CYCLES);
      j = new_job(quick_first);
      pending.push_back(j);
      seen = 1'b0;
      for (int i = 0; i < 40 && !seen; i++) begin
        ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, 1'b0, value, error);
        seen = !error && value[2:0] == 3'b111 && value[12:8] == 5'd8;
      end
      if (!seen) begin
        fail($sformatf("core reset %0d cycles into a transfer: STATUS %08h, expected 8 lanes acknowledged", offset, value));
      end
      open_limit = 8;
      wait_drained(400, "record after a core reset inside a transfer");
    end

    // fabric reset in every cycle of a configuration transfer
    for (int offset = 0; offset < 12; offset++) begin
      configure(lane_mask, 256);
      reg_write(REG_LANE_ENABLE, narrow);
      reg_write(REG_CTRL, 32'h1);
      repeat (offset) @(negedge clk_fab);
      fab_reset(FAB_RESET_CYCLES);
      first_access_after_fab_reset(offset[0]);
      wait_core(40);
      expect_west_closed = 1'b1;
      reg_expect(REG_STATUS, 32'h1, 32'h0, "CFG_VALID after a fabric reset inside a transfer");
      send(quick_first, 1);
      wait_core(60);
      configure(fewer, 256);
      wait_drained(400, "record after a fabric reset inside a transfer");
    end

    // resets at a random cycle of random traffic
    load_case("errors", mixed_first, mixed_count);
    for (int trial = 0; trial < 16; trial++) begin
      random_reset(trial, first, count, mixed_first, mixed_count);
    end

    // both resets together in mid-traffic
    send(first + 130, 30);
    wait_beats(west_beats + 70);
    fork
      core_reset(2 * FAB_RESET_CYCLES);
      fab_reset(FAB_RESET_CYCLES);
    join
    wait_core(40);
    expect_west_closed = 1'b1;
    reg_expect(REG_STATUS, 32'h1, 32'h0, "CFG_VALID after both resets");
    wait_core(200);
    configure(lane_mask, 256);
    wait_drained(20000, "traffic after both resets");
  endtask

  initial begin
    int early_first;
    int early_count;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ram_fault=%s", fault_text));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    end
    case (test_name)
      "bist", "bist_busy": watchdog_cycles = 80000;
      "resets": watchdog_cycles = 200000;
      "errors": watchdog_cycles = 200000;
      "cut": watchdog_cycles = 150000;
      default: watchdog_cycles = 60000;
    endcase

    // offer a record from power-up so that the closed port is seen in reset and before the first configuration
    if (test_name == "resets") begin
      load_case("latency", early_first, early_count);
      expect_west_closed = 1'b1;
      send(early_first, 1);
    end

    start_up();

    case (test_name)
      "workload": test_workload();
      "unpadded": test_unpadded();
      "latency": test_latency();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "cut": test_cut();
      "lanes": test_lanes();
      "bist": test_bist();
      "bist_busy": test_bist_busy();
      "resets": test_resets();
      "bursts": test_bursts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("tapes checked: %0d, beats accepted: %0d, clk_core cycles: %0d", tapes_checked, west_beats, cycle);
    if (cut_margin_least != 1 << 30) begin
      $display("cut stop bound: least margin %0d cycles", cut_margin_least);
    end
    if (abandoned != 0) begin
      $display("tapes dropped by core resets and sent again: %0d", abandoned);
    end

    // $error stops the run in Verilator, so it comes after the summary
    if (rate_error != "") begin
      $error("%s", rate_error);
    end
    finish_run();
  end

endmodule
