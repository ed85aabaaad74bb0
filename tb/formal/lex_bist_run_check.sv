module lex_bist_run_check (
  input logic              clk,
  input logic              rst_n,
  input logic              bist_start_pin,
  input logic              bist_req,
  input logic              dp_empty,
  input logic [19:0]       bist_fail_in,
  input logic [31:0]       stack_rdata,
  input logic [63:0]       bank_rdata
);

  localparam int DEPTH = lex_pkg::STACK_DEPTH;

  // controller states, in the order of their declaration in lex_bist_ctrl
  localparam logic [2:0] S_IDLE    = 3'd0;
  localparam logic [2:0] S_HOLD    = 3'd1;
  localparam logic [2:0] S_SETUP   = 3'd2;
  localparam logic [2:0] S_ELEMENT = 3'd3;
  localparam logic [2:0] S_DRAIN   = 3'd4;
  localparam logic [2:0] S_RELEASE = 3'd5;

  lex_pkg::bist_cmd_t bist_cmd;
  lex_pkg::bist_cmd_t bist_cmd_mid;

  logic        bist_hold;
  logic        bist_active;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  status;
  logic [19:0] result;

  logic        stack_run;
  logic        stack_read;
  logic        stack_write;
  logic [7:0]  stack_addr;
  logic [31:0] stack_wdata;
  logic        stack_fail;

  logic        bank_run;
  logic        bank_read;
  logic        bank_write;
  logic [6:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        bank_fail;

  // controller, command register in the lane field, and one collar of each size, as wired in hualien_lex
  lex_bist_ctrl #(
    .N_LANES(16)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_start_pin(bist_start_pin),
    .bist_req(bist_req),
    .dp_empty(dp_empty),
    .bist_fail_in(bist_fail_in),
    .bist_cmd(bist_cmd),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .status(status),
    .result(result)
  );

  lex_pipe #(
    .WIDTH($bits(lex_pkg::bist_cmd_t))
  ) u_bist_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_cmd),
    .q(bist_cmd_mid)
  );

  lex_bist_collar #(
    .ADDR_W(8),
    .DATA_W(32)
  ) u_stack_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd_mid),
    .rdata(stack_rdata),
    .bist_run(stack_run),
    .bist_read(stack_read),
    .bist_write(stack_write),
    .bist_addr(stack_addr),
    .bist_wdata(stack_wdata),
    .bist_fail(stack_fail)
  );

  lex_bist_collar #(
    .ADDR_W(7),
    .DATA_W(64)
  ) u_bank_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd_mid),
    .rdata(bank_rdata),
    .bist_run(bank_run),
    .bist_read(bank_read),
    .bist_write(bank_write),
    .bist_addr(bank_addr),
    .bist_wdata(bank_wdata),
    .bist_fail(bank_fail)
  );

  // the design starts in reset, and reset may come again at any time
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // cycles since the controller issued the start of its element
  logic [9:0] element_cycles;
  logic [9:0] elapsed;
  logic       element_on;
  logic       last_element;

  assign element_cycles = ((u_bist.elem == 3'd0) || (u_bist.elem == 3'd5)) ? 10'(DEPTH + 1) : 10'(2 * DEPTH + 1);
  assign elapsed = element_cycles - 10'(u_bist.count);
  assign element_on = u_bist.state == S_ELEMENT;
  assign last_element = element_on && (u_bist.elem == 3'd5) && u_bist.bg;

  // controller: run covers setup, every element and the drain, and each start opens an element
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (u_bist.state <= S_RELEASE);
      assert (bist_cmd.run == ((u_bist.state == S_SETUP) || element_on || (u_bist.state == S_DRAIN)));
      assert (!element_on || (u_bist.elem <= 3'd5));
      assert (!element_on || (10'(u_bist.count) <= element_cycles));
      assert (!element_on || (bist_cmd.elem == u_bist.elem));
      assert (!element_on || (bist_cmd.bg == u_bist.bg));
      assert (bist_cmd.start == (element_on && (elapsed == 10'd0)));
      assert ((u_bist.state != S_DRAIN) || (u_bist.elem == 3'd5 && u_bist.bg));
      assert (!element_on || (elapsed != 10'd1) || (bist_cmd_mid.start && bist_cmd_mid.run));
    end
  end

  lex_bist_collar_check #(
    .ADDR_W(8)
  ) u_stack_check (
    .clk(clk),
    .check(started && rst_n),
    .state(u_bist.state),
    .elem(u_bist.elem),
    .bg(u_bist.bg),
    .elapsed(elapsed),
    .drain_count(10'(u_bist.count)),
    .cmd_mid(bist_cmd_mid),
    .cmd_q(u_stack_collar.cmd_q),
    .active(u_stack_collar.active),
    .write_step(u_stack_collar.write_step),
    .elem_q(u_stack_collar.elem_q),
    .bg_q(u_stack_collar.bg_q),
    .addr_q(u_stack_collar.addr_q)
  );

  lex_bist_collar_check #(
    .ADDR_W(7)
  ) u_bank_check (
    .clk(clk),
    .check(started && rst_n),
    .state(u_bist.state),
    .elem(u_bist.elem),
    .bg(u_bist.bg),
    .elapsed(elapsed),
    .drain_count(10'(u_bist.count)),
    .cmd_mid(bist_cmd_mid),
    .cmd_q(u_bank_collar.cmd_q),
    .active(u_bank_collar.active),
    .write_step(u_bank_collar.write_step),
    .elem_q(u_bank_collar.elem_q),
    .bg_q(u_bank_collar.bg_q),
    .addr_q(u_bank_collar.addr_q)
  );

endmodule
