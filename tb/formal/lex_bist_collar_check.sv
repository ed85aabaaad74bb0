module lex_bist_collar_check #(
  parameter int ADDR_W = 8
) (
  input logic               clk,
  input logic               check,
  input logic [2:0]         state,
  input logic [2:0]         elem,
  input logic               bg,
  input logic [9:0]         elapsed,
  input logic [9:0]         drain_count,
  input lex_pkg::bist_cmd_t cmd_mid,
  input lex_pkg::bist_cmd_t cmd_q,
  input logic               active,
  input logic               write_step,
  input logic [2:0]         elem_q,
  input logic               bg_q,
  input logic [ADDR_W-1:0]  addr_q
);

  localparam int LAST = (1 << ADDR_W) - 1;

  localparam logic [2:0] S_ELEMENT = 3'd3;
  localparam logic [2:0] S_DRAIN   = 3'd4;

  // the start reaches the collar through the command register in the lane field and the collar's own register
  localparam int START_DELAY = 3;

  logic       element_on;
  logic       single_pass;
  logic       down;
  logic [9:0] steps;
  logic [9:0] rows_done;
  logic       busy;

  assign element_on = state == S_ELEMENT;
  assign single_pass = (elem == 3'd0) || (elem == 3'd5);
  assign down = (elem == 3'd3) || (elem == 3'd4);
  assign steps = elapsed - 10'(START_DELAY);
  assign rows_done = single_pass ? steps : (steps >> 1);
  assign busy = element_on && (elapsed >= 10'(START_DELAY)) && (rows_done <= 10'(LAST));

  always_ff @(posedge clk) begin
    if (check) begin
      // the collar never holds a start without run
      assert (!cmd_q.start || cmd_q.run);

      // the command register holds what the controller sent a cycle before, the collar's register one more
      assert (!element_on || (elapsed != 10'd2) || (cmd_q.start && cmd_q.run && cmd_q.elem == elem && cmd_q.bg == bg));
      assert (!element_on || (elapsed < 10'd2) || (cmd_mid.elem == elem && cmd_mid.bg == bg && cmd_mid.run));
      assert (!element_on || (elapsed < 10'd3) || (cmd_q.elem == elem && cmd_q.bg == bg && cmd_q.run && !cmd_q.start));

      // from the start on, the collar steps one access a cycle, two per row where it reads and writes
      assert (!element_on || (elapsed < 10'd3) || (elem_q == elem && bg_q == bg));
      assert (!element_on || (elapsed < 10'd3) || (active == busy));
      assert (!busy || (addr_q == ADDR_W'(down ? (10'(LAST) - rows_done) : rows_done)));
      assert (!busy || (write_step == (single_pass ? (elem == 3'd0) : steps[0])));

      // before its start arrives, the collar ends the previous element at the latest in the first cycle
      assert (!element_on || (elapsed >= 10'd3) || !active || (elapsed == 10'd0 && ADDR_W == 8));

      // a stack collar makes its last access in the first drain cycle, and run falls only after the drain
      assert ((state != S_DRAIN) || !active || (ADDR_W == 8 && drain_count == 10'd7 && addr_q == ADDR_W'(LAST)));
      assert ((state == S_ELEMENT) || (state == S_DRAIN) || !active);

      // with run low the collar is idle and holds no start, so its own test of run never changes its state
      assert (cmd_q.run || (!active && !cmd_q.start));
    end
  end

endmodule
