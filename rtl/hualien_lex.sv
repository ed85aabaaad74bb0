module hualien_lex #(
  parameter int N_LANES = 16
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // burst, protection and lock carry nothing for a register slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int LANE_BITS = $clog2(N_LANES);
  localparam int BANKS = lex_pkg::BANKS;
  localparam int EVENT_W = 1 + LANE_BITS + 16 + 1 + 1 + LANE_BITS;

  // resets
  logic core_rst_port_n;
  logic core_rst_n;
  logic fab_rst_n;

  lex_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_port_n(core_rst_port_n),
    .rst_n(core_rst_n)
  );

  // the fabric side has no port handshake flop of its own
  /* verilator lint_off PINCONNECTEMPTY */
  lex_reset_sync u_fab_reset (
    .clk(clk_fab),
    .rst_in_n(rst_fab_n),
    .scan_mode(scan_mode),
    .rst_port_n(),
    .rst_n(fab_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register file and bist control
  logic [N_LANES-1:0]   cfg_lane_enable;
  logic [8:0]           cfg_depth_limit;
  logic                 cfg_valid;
  logic                 bist_req;
  logic [3:0]           bist_status;
  logic [N_LANES+3:0]   bist_result;
  logic [N_LANES+3:0]   bist_fail_in;
  lex_pkg::bist_cmd_t   bist_cmd;
  lex_pkg::bist_cmd_t   bist_cmd_mid;
  logic                 bist_hold;
  logic                 bist_active;
  logic                 dp_empty;
  logic                 tape_done;
  logic                 tape_err_valid;
  logic [2:0]           tape_err_class;
  logic                 rec_dropped;

  lex_regs #(
    .N_LANES(N_LANES)
  ) u_regs (
    .clk_fab(clk_fab),
    .rst_fab_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_depth_limit(cfg_depth_limit),
    .cfg_valid(cfg_valid),
    .bist_req(bist_req),
    .bist_status(bist_status),
    .bist_result(bist_result),
    .tape_done(tape_done),
    .tape_err_valid(tape_err_valid),
    .tape_err_class(tape_err_class),
    .rec_dropped(rec_dropped)
  );

  lex_bist_ctrl #(
    .N_LANES(N_LANES)
  ) u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bist_start_pin(bist_start),
    .bist_req(bist_req),
    .dp_empty(dp_empty),
    .bist_fail_in(bist_fail_in),
    .bist_cmd(bist_cmd),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .status(bist_status),
    .result(bist_result)
  );

  // command bus registered again in the middle of the lane field
  lex_pipe #(
    .WIDTH($bits(lex_pkg::bist_cmd_t))
  ) u_bist_pipe (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(bist_cmd),
    .q(bist_cmd_mid)
  );

  // west port
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic [15:0]  in_tag;
  logic         in_err;
  logic         ingress_empty;

  lex_ingress u_ingress (
    .clk(clk_core),
    .rst_port_n(core_rst_port_n),
    .rst_n(core_rst_n),
    .port_open(cfg_valid && !bist_hold && !bist_active),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .beat_valid(in_valid),
    .beat_ready(in_ready),
    .beat_data(in_data),
    .beat_keep(in_keep),
    .beat_last(in_last),
    .beat_tag(in_tag),
    .beat_err(in_err),
    .empty(ingress_empty)
  );

  // distributor and broadcast
  localparam int FREE_W = $clog2(lex_pkg::BEAT_DEPTH + 1);

  logic [N_LANES*FREE_W-1:0]    beat_free;
  logic [N_LANES-1:0]           cut_kept;
  logic [N_LANES-1:0]           beats_empty;
  logic [N_LANES-1:0]           lane_idle;
  logic [N_LANES-1:0]           row_starved;
  logic [N_LANES-1:0]           lane_stalled;
  logic [N_LANES-1:0]           cut_waiting;
  logic                         oldest_drained;
  logic                         walk_busy;
  logic                         order_pop;
  logic [N_LANES-1:0]           lane_beat_valid;
  logic [127:0]                 lane_beat_data;
  logic [15:0]                  lane_beat_keep;
  logic                         lane_beat_last;
  logic                         lane_beat_err;
  logic [N_LANES-1:0]           lane_cut;
  logic                         push_valid;
  logic [LANE_BITS-1:0]         push_lane;
  logic [15:0]                  push_tag;
  logic                         push_nolane;
  logic                         cut_valid;
  logic [LANE_BITS-1:0]         cut_lane;
  logic                         distributor_empty;
  logic                         head_valid;
  logic                         head_ready;
  logic [lex_pkg::ORDER_W-1:0]  head_index;
  logic [LANE_BITS-1:0]         head_lane;
  logic [15:0]                  head_tag;
  logic                         head_nolane;
  logic                         head_cut;
  logic                         head_empty;
  logic                         queue_empty;

  lex_distributor #(
    .N_LANES(N_LANES)
  ) u_distributor (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_err(in_err),
    .lane_enable(cfg_lane_enable),
    .beat_free(beat_free),
    .beats_empty(beats_empty),
    .row_starved(row_starved),
    .lane_stalled(lane_stalled),
    .cut_waiting(cut_waiting),
    .oldest_valid(head_valid && !head_nolane && !head_cut),
    .oldest_lane(head_lane),
    .oldest_index(head_index),
    .oldest_drained(oldest_drained),
    .walk_busy(walk_busy),
    .order_pop(order_pop),
    .lane_beat_valid(lane_beat_valid),
    .lane_beat_data(lane_beat_data),
    .lane_beat_keep(lane_beat_keep),
    .lane_beat_last(lane_beat_last),
    .lane_beat_err(lane_beat_err),
    .lane_cut(lane_cut),
    .push_valid(push_valid),
    .push_lane(push_lane),
    .push_tag(push_tag),
    .push_nolane(push_nolane),
    .cut_valid(cut_valid),
    .cut_lane(cut_lane),
    .rec_dropped(rec_dropped),
    .empty(distributor_empty)
  );

  // lanes
  logic [N_LANES-1:0]       tok_valid;
  logic [N_LANES*lex_pkg::TOKEN_W-1:0] tok_data;
  logic [N_LANES-1:0]       tok_ready;
  logic [N_LANES-1:0]       lane_bist_fail;

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    lex_lane u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .depth_limit(cfg_depth_limit),
      .beat_valid(lane_beat_valid[i]),
      .beat_data(lane_beat_data),
      .beat_keep(lane_beat_keep),
      .beat_last(lane_beat_last),
      .beat_err(lane_beat_err),
      .beat_free(beat_free[i*FREE_W +: FREE_W]),
      .cut(lane_cut[i]),
      .cut_kept(cut_kept[i]),
      .tok_valid(tok_valid[i]),
      .tok_data(tok_data[i*lex_pkg::TOKEN_W +: lex_pkg::TOKEN_W]),
      .tok_ready(tok_ready[i]),
      .idle(lane_idle[i]),
      .beats_empty(beats_empty[i]),
      .stalled(lane_stalled[i]),
      .bist_cmd(bist_cmd_mid),
      .bist_fail(lane_bist_fail[i])
    );
  end

  // record events on to the east strip
  logic                 east_push_valid;
  logic [LANE_BITS-1:0] east_push_lane;
  logic [15:0]          east_push_tag;
  logic                 east_push_nolane;
  logic                 east_cut_valid;
  logic [LANE_BITS-1:0] east_cut_lane;
  logic [N_LANES-1:0]   east_flush;

  lex_pipe #(
    .WIDTH(EVENT_W)
  ) u_event_pipe (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d({push_valid, push_lane, push_tag, push_nolane, cut_valid, cut_lane}),
    .q({east_push_valid, east_push_lane, east_push_tag, east_push_nolane, east_cut_valid, east_cut_lane})
  );

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      east_flush[i] = east_cut_valid && (east_cut_lane == LANE_BITS'(i));
    end
  end

  // crossbar
  logic [BANKS-1:0]                wr_valid;
  logic [BANKS*N_LANES-1:0]          wr_grant;
  logic [BANKS*lex_pkg::TOKEN_W-1:0] wr_data;
  logic [2*N_LANES-1:0]              lane_bank;
  logic [N_LANES-1:0]              lane_alloc_ok;
  logic [N_LANES-1:0]              stage_valid;
  logic                            xbar_empty;

  lex_token_xbar #(
    .N_LANES(N_LANES)
  ) u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_ready(tok_ready),
    .cut_coming(lane_cut),
    .flush(east_flush),
    .flush_kept(cut_kept),
    .lane_bank(lane_bank),
    .lane_alloc_ok(lane_alloc_ok),
    .wr_valid(wr_valid),
    .wr_grant(wr_grant),
    .wr_data(wr_data),
    .stage_valid(stage_valid),
    .empty(xbar_empty)
  );

  // order queue
  logic       walk_start;
  logic [7:0] walk_count;
  logic       walk_has_rows;

  lex_order_queue #(
    .N_LANES(N_LANES)
  ) u_order (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push_valid(east_push_valid),
    .push_lane(east_push_lane),
    .push_tag(east_push_tag),
    .push_nolane(east_push_nolane),
    .walk_start(walk_start),
    .walk_lane(east_cut_lane),
    .walk_count(walk_count),
    .walk_has_rows(walk_has_rows),
    .walk_busy(walk_busy),
    .pop(order_pop),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .head_index(head_index),
    .head_lane(head_lane),
    .head_tag(head_tag),
    .head_nolane(head_nolane),
    .head_cut(head_cut),
    .head_empty(head_empty),
    .empty(queue_empty)
  );

  // reorder buffer
  logic [LANE_BITS-1:0]     rd_lane;
  logic                     rd_issue;
  logic                     rd_avail;
  logic                     rd_row_end;
  logic                     rd_row_cut;
  logic [1:0]               rd_row_count;
  logic [BANKS*lex_pkg::TOKEN_W-1:0] rd_data;
  logic                     tape_popped;
  logic [LANE_BITS-1:0]     popped_lane;
  logic [BANKS-1:0]         bank_bist_fail;
  logic                     reorder_empty;

  lex_reorder #(
    .N_LANES(N_LANES)
  ) u_reorder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .bist_cmd(bist_cmd_mid),
    .bist_fail(bank_bist_fail),
    .wr_valid(wr_valid),
    .wr_grant(wr_grant),
    .wr_data(wr_data),
    .lane_bank(lane_bank),
    .lane_alloc_ok(lane_alloc_ok),
    .stage_valid(stage_valid),
    .tok_valid(tok_valid),
    .push_valid(east_push_valid),
    .push_lane(east_push_lane),
    .push_nolane(east_push_nolane),
    .flush_valid(east_cut_valid),
    .flush_lane(east_cut_lane),
    .walk_start(walk_start),
    .walk_count(walk_count),
    .walk_has_rows(walk_has_rows),
    .head_valid(head_valid),
    .head_live(!head_nolane && !head_cut),
    .head_lane(head_lane),
    .head_pop(order_pop),
    .queue_empty(queue_empty),
    .rd_lane(rd_lane),
    .rd_issue(rd_issue),
    .tape_popped(tape_popped),
    .popped_lane(popped_lane),
    .rd_avail(rd_avail),
    .rd_row_end(rd_row_end),
    .rd_row_cut(rd_row_cut),
    .rd_row_count(rd_row_count),
    .rd_data(rd_data),
    .row_starved(row_starved),
    .cut_waiting(cut_waiting),
    .oldest_drained(oldest_drained),
    .empty(reorder_empty)
  );

  // east port
  logic packer_empty;

  lex_packer #(
    .N_LANES(N_LANES)
  ) u_packer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rst_port_n(core_rst_port_n),
    .head_ready(head_ready),
    .head_lane(head_lane),
    .head_tag(head_tag),
    .head_nolane(head_nolane),
    .head_cut(head_cut),
    .head_empty(head_empty),
    .pop(order_pop),
    .rd_lane(rd_lane),
    .rd_issue(rd_issue),
    .rd_avail(rd_avail),
    .rd_row_end(rd_row_end),
    .rd_row_cut(rd_row_cut),
    .rd_row_count(rd_row_count),
    .rd_data(rd_data),
    .tape_popped(tape_popped),
    .popped_lane(popped_lane),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .tape_done(tape_done),
    .tape_err_valid(tape_err_valid),
    .tape_err_class(tape_err_class),
    .empty(packer_empty)
  );

  // data path empty, for a bist start
  lex_pipe #(
    .WIDTH(1)
  ) u_empty_pipe (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(ingress_empty && distributor_empty && !east_push_valid && !east_cut_valid && (&lane_idle)
       && xbar_empty && queue_empty && reorder_empty && packer_empty),
    .q(dp_empty)
  );

  assign bist_fail_in = {bank_bist_fail, lane_bist_fail};

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
