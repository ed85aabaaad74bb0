module lex_regs #(
  parameter int N_LANES = 16
) (
  input  logic                  clk_fab,
  input  logic                  rst_fab_n,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic                  ahb_hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  input  logic                  clk_core,
  input  logic                  rst_core_n,
  output logic [N_LANES-1:0]    cfg_lane_enable,
  output logic [8:0]            cfg_depth_limit,
  output logic                  cfg_valid,
  output logic                  bist_req,
  input  logic [3:0]            bist_status,
  input  logic [N_LANES+3:0]    bist_result,
  input  logic                  tape_done,
  input  logic                  tape_err_valid,
  input  logic [2:0]            tape_err_class,
  input  logic                  rec_dropped
);

  localparam int COUNT_W = $clog2(N_LANES + 1);
  localparam logic [31:0] ID_VALUE = 32'h4C45_5810;
  localparam logic [8:0] DEPTH_RESET = 9'd256;

  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_LANE_ENABLE = 5'd4;
  localparam logic [4:0] WORD_DEPTH_LIMIT = 5'd5;
  localparam logic [4:0] WORD_BIST_STATUS = 5'd8;
  localparam logic [4:0] WORD_BIST_RESULT = 5'd9;
  localparam logic [4:0] WORD_TAPES = 5'd24;
  localparam logic [4:0] WORD_DROPPED = 5'd25;

  typedef enum logic [1:0] {
    C_IDLE,
    C_LOAD,
    C_REQ,
    C_DROP
  } cfg_state_t;

  // fabric side state
  logic [N_LANES-1:0]   lane_enable;
  logic [8:0]           depth_limit;
  logic                 valid_flag;
  cfg_state_t           cfg_state;
  logic                 cfg_pending;
  logic                 cfg_req;
  logic [N_LANES-1:0]   hold_lane_enable;
  logic [8:0]           hold_depth_limit;
  logic                 hold_valid;
  logic                 snap_req;
  logic                 fresh;
  logic                 bist_pending;
  logic                 bist_start_req;

  logic                 cfg_ack_sync;
  logic                 snap_ack_sync;
  logic                 bist_ack_sync;
  logic                 core_ready_sync;
  logic                 core_answering;

  logic [31:0]          copy_err_count [8];
  logic [31:0]          copy_tapes;
  logic [31:0]          copy_dropped;
  logic [3:0]           copy_bist_status;
  logic [N_LANES+3:0]   copy_bist_result;
  logic [COUNT_W-1:0]   copy_enabled;

  // ahb pipeline
  logic                 take;
  logic [4:0]           word;
  logic                 word_known;
  logic                 word_core;
  logic                 addr_error;
  logic                 checked_write;
  logic                 data_write;
  logic                 data_check;
  logic [4:0]           data_word;
  logic                 error_first;
  logic                 write_bad;
  logic                 write_done;
  logic                 apply_done;
  logic                 cfg_acked;
  logic [31:0]          read_data;

  // core side state
  logic                 cfg_req_sync;
  logic                 cfg_ack;
  logic                 snap_req_sync;
  logic                 snap_ack;
  logic                 bist_req_sync;
  logic                 bist_ack;
  logic [1:0]           bist_settle;
  logic                 core_alive;
  logic                 tape_done_q;
  logic                 tape_err_valid_q;
  logic [2:0]           tape_err_class_q;
  logic                 rec_dropped_q;
  logic [31:0]          err_count [8];
  logic [31:0]          tapes;
  logic [31:0]          dropped;
  logic [COUNT_W-1:0]   enabled_lanes;
  logic [COUNT_W-1:0]   lane_total;
  logic [31:0]          snap_err_count [8];
  logic [31:0]          snap_tapes;
  logic [31:0]          snap_dropped;
  logic [3:0]           snap_bist_status;
  logic [N_LANES+3:0]   snap_bist_result;
  logic [COUNT_W-1:0]   snap_enabled;

  // crossings into the fabric domain
  lex_sync u_cfg_ack_sync (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  lex_sync u_snap_ack_sync (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  lex_sync u_bist_ack_sync (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .d(bist_ack),
    .q(bist_ack_sync)
  );

  lex_sync u_core_ready_sync (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .d(core_alive),
    .q(core_ready_sync)
  );

  // crossings into the core domain
  lex_sync u_cfg_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  lex_sync u_snap_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(snap_req),
    .q(snap_req_sync)
  );

  lex_sync u_bist_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(bist_start_req),
    .q(bist_req_sync)
  );

  assign core_answering = core_ready_sync && fresh;

  // address phase decode
  assign take = ahb_hsel && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11)) && ahb_hready;
  assign word = ahb_haddr[6:2];

  always_comb begin
    case (word)
      WORD_ID,
      WORD_CTRL,
      WORD_STATUS,
      WORD_LANE_ENABLE,
      WORD_DEPTH_LIMIT: begin
        word_known = 1'b1;
        word_core = 1'b0;
      end
      WORD_BIST_STATUS,
      WORD_BIST_RESULT,
      WORD_TAPES,
      WORD_DROPPED: begin
        word_known = 1'b1;
        word_core = 1'b1;
      end
      default: begin
        word_known = (word[4:3] == 2'b10);
        word_core = 1'b1;
      end
    endcase
  end

  assign addr_error = !word_known || (ahb_haddr[11:7] != '0) || (ahb_haddr[1:0] != 2'b00) || (ahb_hsize != 3'b010) || (word_core && !core_answering);

  // writes that can be refused wait one cycle, so that the ahb_hwdata check ends in a flop and not at ahb_hresp
  // CTRL waits only while the core is not answering, the one case in which BIST_START gets ERROR
  assign checked_write = ahb_hwrite && ((word == WORD_LANE_ENABLE) || (word == WORD_DEPTH_LIMIT) || ((word == WORD_CTRL) && !core_answering));

  // data phase check
  always_comb begin
    case (data_word)
      WORD_LANE_ENABLE: begin
        write_bad = (ahb_hwdata[N_LANES-1:0] == '0);
      end
      WORD_DEPTH_LIMIT: begin
        write_bad = (ahb_hwdata[8] == (ahb_hwdata[7:0] != '0));
      end
      default: begin
        write_bad = ahb_hwdata[1];
      end
    endcase
  end

  assign write_done = data_write || (data_check && !write_bad);
  assign apply_done = write_done && (data_word == WORD_CTRL) && ahb_hwdata[0];

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      data_write <= 1'b0;
      data_check <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else if (data_check) begin
      data_check <= 1'b0;
      error_first <= write_bad;
      ahb_hreadyout <= !write_bad;
      ahb_hresp <= write_bad;
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hready) begin
      data_write <= take && !addr_error && ahb_hwrite && !checked_write;
      data_check <= take && !addr_error && checked_write;
      data_word <= word;
      error_first <= take && addr_error;
      ahb_hreadyout <= !(take && (addr_error || checked_write));
      ahb_hresp <= take && addr_error;
      ahb_hrdata <= (take && !addr_error && !ahb_hwrite) ? read_data : '0;
    end else begin
      data_write <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // configuration registers
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      lane_enable <= '1;
      depth_limit <= DEPTH_RESET;
      valid_flag <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      if (write_done && (data_word == WORD_LANE_ENABLE)) begin
        lane_enable <= ahb_hwdata[N_LANES-1:0];
      end
      if (write_done && (data_word == WORD_DEPTH_LIMIT)) begin
        depth_limit <= ahb_hwdata[8:0];
      end
      if (apply_done) begin
        valid_flag <= 1'b1;
      end
      if (write_done && (data_word == WORD_CTRL) && ahb_hwdata[1]) begin
        bist_pending <= 1'b1;
      end else if (!bist_start_req && !bist_ack_sync) begin
        bist_pending <= 1'b0;
      end
    end
  end

  // configuration transfer to the core
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      cfg_state <= C_IDLE;
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (apply_done || !core_ready_sync) begin
        cfg_pending <= 1'b1;
      end else if (cfg_state == C_LOAD) begin
        cfg_pending <= 1'b0;
      end
      case (cfg_state)
        C_IDLE: begin
          if (cfg_pending && core_ready_sync && !cfg_ack_sync) begin
            cfg_state <= C_LOAD;
          end
        end
        C_LOAD: begin
          cfg_state <= C_REQ;
          cfg_req <= 1'b1;
        end
        C_REQ: begin
          if (cfg_ack_sync) begin
            cfg_state <= C_DROP;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!cfg_ack_sync) begin
            cfg_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // held data has no reset so that a fabric reset cannot change it under a core capture
  always_ff @(posedge clk_fab) begin
    if ((cfg_state == C_IDLE) && cfg_pending && core_ready_sync && !cfg_ack_sync) begin
      hold_lane_enable <= lane_enable;
      hold_depth_limit <= depth_limit;
      hold_valid <= valid_flag;
    end
  end

  // bist start request
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      bist_start_req <= 1'b0;
    end else if (bist_start_req) begin
      bist_start_req <= !bist_ack_sync;
    end else begin
      bist_start_req <= bist_pending && !bist_ack_sync;
    end
  end

  // snapshot loop, always running
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      snap_req <= 1'b0;
      fresh <= 1'b0;
    end else begin
      snap_req <= !snap_ack_sync;
      if (!core_ready_sync) begin
        fresh <= 1'b0;
      end else if (snap_req && snap_ack_sync) begin
        fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      copy_tapes <= '0;
      copy_dropped <= '0;
      copy_bist_status <= '0;
      copy_bist_result <= '0;
      copy_enabled <= '0;
      for (int k = 0; k < 8; k++) begin
        copy_err_count[k] <= '0;
      end
    end else if (snap_req && snap_ack_sync) begin
      copy_tapes <= snap_tapes;
      copy_dropped <= snap_dropped;
      copy_bist_status <= snap_bist_status;
      copy_bist_result <= snap_bist_result;
      copy_enabled <= snap_enabled;
      for (int k = 0; k < 8; k++) begin
        copy_err_count[k] <= snap_err_count[k];
      end
    end
  end

  // read data, taken in the address phase
  // a CTRL write completing at the same edge is folded into STATUS, so a read right after APPLY sees it
  assign cfg_acked = (cfg_state == C_IDLE) && !cfg_pending && core_ready_sync;

  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID: begin
        read_data = ID_VALUE;
      end
      WORD_STATUS: begin
        read_data[0] = valid_flag || apply_done;
        read_data[1] = cfg_acked && !apply_done;
        read_data[2] = core_answering;
        read_data[8 +: COUNT_W] = core_answering ? copy_enabled : '0;
      end
      WORD_LANE_ENABLE: begin
        read_data[N_LANES-1:0] = lane_enable;
      end
      WORD_DEPTH_LIMIT: begin
        read_data[8:0] = depth_limit;
      end
      WORD_BIST_STATUS: begin
        read_data[3:0] = copy_bist_status;
      end
      WORD_BIST_RESULT: begin
        read_data[N_LANES+3:0] = copy_bist_result;
      end
      WORD_TAPES: begin
        read_data = copy_tapes;
      end
      WORD_DROPPED: begin
        read_data = copy_dropped;
      end
      default: begin
        if (word[4:3] == 2'b10) begin
          read_data = copy_err_count[word[2:0]];
        end
      end
    endcase
  end

  // configuration capture, applied whole
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_lane_enable <= '1;
      cfg_depth_limit <= DEPTH_RESET;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_req_sync && !cfg_ack) begin
        cfg_valid <= hold_valid;
        if (hold_valid) begin
          cfg_lane_enable <= hold_lane_enable;
          cfg_depth_limit <= hold_depth_limit;
        end
      end
    end
  end

  // a request still high from before a core reset is absorbed, not started
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bist_ack <= 1'b0;
      bist_settle <= '0;
      bist_req <= 1'b0;
    end else begin
      bist_ack <= bist_req_sync;
      if (bist_settle != 2'd3) begin
        bist_settle <= bist_settle + 2'd1;
      end
      bist_req <= (bist_settle == 2'd3) && bist_req_sync && !bist_ack;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // counters
  always_comb begin
    lane_total = '0;
    for (int i = 0; i < N_LANES; i++) begin
      lane_total = lane_total + COUNT_W'(cfg_lane_enable[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tape_done_q <= 1'b0;
      tape_err_valid_q <= 1'b0;
      tape_err_class_q <= '0;
      rec_dropped_q <= 1'b0;
      enabled_lanes <= '0;
      tapes <= '0;
      dropped <= '0;
      for (int k = 0; k < 8; k++) begin
        err_count[k] <= '0;
      end
    end else begin
      tape_done_q <= tape_done;
      tape_err_valid_q <= tape_err_valid;
      tape_err_class_q <= tape_err_class;
      rec_dropped_q <= rec_dropped;
      enabled_lanes <= cfg_valid ? lane_total : '0;
      if (tape_done_q) begin
        tapes <= tapes + 32'd1;
      end
      if (rec_dropped_q) begin
        dropped <= dropped + 32'd1;
      end
      for (int k = 0; k < 8; k++) begin
        if (tape_err_valid_q && (tape_err_class_q == 3'(k))) begin
          err_count[k] <= err_count[k] + 32'd1;
        end
      end
    end
  end

  // snapshot for the fabric side
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snap_req_sync && !snap_ack) begin
      snap_tapes <= tapes;
      snap_dropped <= dropped;
      snap_bist_status <= bist_status;
      snap_bist_result <= bist_result;
      snap_enabled <= enabled_lanes;
      for (int k = 0; k < 8; k++) begin
        snap_err_count[k] <= err_count[k];
      end
    end
  end

endmodule
