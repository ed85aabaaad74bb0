module lex_token_xbar #(
  parameter int N_LANES = 16
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic [N_LANES-1:0]                               tok_valid,
  input  logic [N_LANES*lex_pkg::TOKEN_W-1:0]              tok_data,
  output logic [N_LANES-1:0]                               tok_ready,

  input  logic [N_LANES-1:0]                               cut_coming,
  input  logic [N_LANES-1:0]                               flush,
  input  logic [N_LANES-1:0]                               flush_kept,
  input  logic [2*N_LANES-1:0]                             lane_bank,
  input  logic [N_LANES-1:0]                               lane_alloc_ok,

  output logic [lex_pkg::BANKS-1:0]                        wr_valid,
  output logic [lex_pkg::BANKS*N_LANES-1:0]                wr_grant,
  output logic [lex_pkg::BANKS*lex_pkg::TOKEN_W-1:0]       wr_data,
  output logic [N_LANES-1:0]                               stage_valid,
  output logic                                             empty
);

  localparam int BANKS = lex_pkg::BANKS;
  localparam int TOKEN_W = lex_pkg::TOKEN_W;

  // three entries per lane, because the ready is registered and a token may wait for its bank
  localparam int DEPTH = lex_pkg::STAGE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(DEPTH - 1);

  logic [N_LANES-1:0]              head_valid;
  logic [TOKEN_W-1:0]              head_data [N_LANES];
  logic [N_LANES-1:0]              push;
  logic [N_LANES-1:0]              pop;
  logic [TOKEN_W-1:0]              slot [N_LANES][DEPTH];
  logic [PTR_W-1:0]                write_ptr [N_LANES];
  logic [PTR_W-1:0]                read_ptr [N_LANES];
  logic [PTR_W:0]                  count [N_LANES];

  assign push = tok_valid & tok_ready & ~flush;

  // a flush keeps the stage up to the newest token that ends a tape, or all of it when the lane kept tokens too
  logic [PTR_W:0] keep [N_LANES];

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      keep[i] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        logic [PTR_W:0] place;

        place = (PTR_W + 1)'(read_ptr[i]) + (PTR_W + 1)'(k);
        if (place >= (PTR_W + 1)'(DEPTH)) begin
          place = place - (PTR_W + 1)'(DEPTH);
        end
        if ((PTR_W + 1)'(k) < count[i] && slot[i][place[PTR_W-1:0]][56 + lex_pkg::FLAG_LAST]) begin
          keep[i] = (PTR_W + 1)'(k + 1);
        end
      end
      if (flush_kept[i]) begin
        keep[i] = count[i];
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | wr_grant[b*N_LANES +: N_LANES];
    end
  end

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      head_valid[i] = count[i] != '0;
      head_data[i] = slot[i][read_ptr[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_ready <= '0;
      for (int i = 0; i < N_LANES; i++) begin
        write_ptr[i] <= '0;
        read_ptr[i] <= '0;
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        logic [PTR_W:0] next_count;

        next_count = count[i] + (PTR_W + 1)'(push[i]) - (PTR_W + 1)'(pop[i]);
        if (flush[i]) begin
          logic [PTR_W:0] tail;

          tail = (PTR_W + 1)'(read_ptr[i]) + keep[i];
          if (tail >= (PTR_W + 1)'(DEPTH)) begin
            tail = tail - (PTR_W + 1)'(DEPTH);
          end
          next_count = keep[i];
          write_ptr[i] <= tail[PTR_W-1:0];
        end else begin
          if (push[i]) begin
            write_ptr[i] <= (write_ptr[i] == LAST_SLOT) ? '0 : write_ptr[i] + 1'b1;
          end
          if (pop[i]) begin
            read_ptr[i] <= (read_ptr[i] == LAST_SLOT) ? '0 : read_ptr[i] + 1'b1;
          end
        end
        count[i] <= next_count;
        tok_ready[i] <= (next_count < (PTR_W + 1)'(DEPTH)) && !cut_coming[i];
      end
    end
  end

  for (genvar i = 0; i < N_LANES; i++) begin : g_stage
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic               slot_clk;
      logic [TOKEN_W-1:0] stored;

      lex_clock_gate u_gate (
        .clk(clk),
        .enable(push[i] && (write_ptr[i] == PTR_W'(k))),
        .test_enable(scan_en),
        .gclk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= tok_data[i*TOKEN_W +: TOKEN_W];
      end

      assign slot[i][k] = stored;
    end
  end

  // one arbiter per bank
  logic [N_LANES-1:0] stage_full;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      stage_full[i] = count[i] >= (PTR_W + 1)'(DEPTH - 1);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [N_LANES-1:0] request;
    logic [N_LANES-1:0] grant;
    logic [TOKEN_W-1:0] data;

    always_comb begin
      for (int i = 0; i < N_LANES; i++) begin
        request[i] = head_valid[i] && !flush[i] && (lane_bank[2*i +: 2] == 2'(b)) && ((b != 0) || lane_alloc_ok[i]);
      end
    end

    lex_rr_arbiter #(
      .N(N_LANES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .urgent(stage_full),
      .grant(grant)
    );

    always_comb begin
      data = '0;
      for (int i = 0; i < N_LANES; i++) begin
        data = data | (head_data[i] & {TOKEN_W{grant[i]}});
      end
    end

    assign wr_grant[b*N_LANES +: N_LANES] = grant;
    assign wr_data[b*TOKEN_W +: TOKEN_W] = data;
    assign wr_valid[b] = |grant;
  end

  assign stage_valid = head_valid;
  assign empty = !(|head_valid);

endmodule
