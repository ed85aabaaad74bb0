module lex_bist_ctrl #(
  parameter int N_LANES = 16,
  parameter int HOLD_CYCLES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_start_pin,
  input  logic                  bist_req,
  input  logic                  dp_empty,
  input  logic [N_LANES+3:0]    bist_fail_in,
  output lex_pkg::bist_cmd_t    bist_cmd,
  output logic                  bist_hold,
  output logic                  bist_active,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [3:0]            status,
  output logic [N_LANES+3:0]    result
);

  localparam int DEPTH = lex_pkg::STACK_DEPTH;
  localparam int ELEM_SLACK = 2;
  localparam int DRAIN_CYCLES = 8;
  localparam int RELEASE_CYCLES = 4;
  localparam int COUNT_W = $clog2(2 * DEPTH + ELEM_SLACK + 1);

  typedef enum logic [2:0] {
    S_IDLE,
    S_HOLD,
    S_SETUP,
    S_ELEMENT,
    S_DRAIN,
    S_RELEASE
  } state_t;

  state_t               state;
  logic [COUNT_W-1:0]   count;
  logic [2:0]           elem;
  logic                 bg;
  logic                 pin_q;
  logic                 request;
  logic [N_LANES+3:0]   fail_in_q;
  logic                 refused;
  logic                 running;
  logic [2:0]           next_elem;
  logic                 next_bg;
  logic [COUNT_W-1:0]   next_cycles;

  assign request = (bist_start_pin && !pin_q) || bist_req;

  // element order: both backgrounds, elements 0 to 5 each
  assign next_elem = (elem == 3'd5) ? 3'd0 : elem + 3'd1;
  assign next_bg = (elem == 3'd5) ? 1'b1 : bg;

  // single-pass elements take one cycle a row, read-write elements two
  always_comb begin
    if ((next_elem == 3'd0) || (next_elem == 3'd5)) begin
      next_cycles = COUNT_W'(DEPTH + ELEM_SLACK - 1);
    end else begin
      next_cycles = COUNT_W'(2 * DEPTH + ELEM_SLACK - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_q <= 1'b0;
      fail_in_q <= '0;
    end else begin
      pin_q <= bist_start_pin;
      fail_in_q <= bist_fail_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= '0;
      elem <= 3'd0;
      bg <= 1'b0;
      bist_cmd <= '0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      refused <= 1'b0;
      running <= 1'b0;
      result <= '0;
    end else begin
      bist_cmd.start <= 1'b0;
      bist_cmd.clear <= 1'b0;
      case (state)
        S_IDLE: begin
          if (request) begin
            state <= S_HOLD;
            bist_hold <= 1'b1;
            count <= COUNT_W'(HOLD_CYCLES - 1);
          end
        end

        // a beat taken while the port was closing must show in dp_empty first
        S_HOLD: begin
          if (count != '0) begin
            count <= count - 1'b1;
          end else if (dp_empty) begin
            state <= S_SETUP;
            bist_active <= 1'b1;
            bist_cmd.run <= 1'b1;
            bist_cmd.clear <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            refused <= 1'b0;
            running <= 1'b1;
            result <= '0;
          end else begin
            state <= S_IDLE;
            bist_hold <= 1'b0;
            refused <= 1'b1;
          end
        end

        S_SETUP: begin
          state <= S_ELEMENT;
          elem <= 3'd0;
          bg <= 1'b0;
          count <= COUNT_W'(DEPTH + ELEM_SLACK - 1);
          bist_cmd.start <= 1'b1;
          bist_cmd.elem <= 3'd0;
          bist_cmd.bg <= 1'b0;
        end

        S_ELEMENT: begin
          if (count != '0) begin
            count <= count - 1'b1;
          end else if ((elem == 3'd5) && bg) begin
            state <= S_DRAIN;
            count <= COUNT_W'(DRAIN_CYCLES - 1);
          end else begin
            elem <= next_elem;
            bg <= next_bg;
            count <= next_cycles;
            bist_cmd.start <= 1'b1;
            bist_cmd.elem <= next_elem;
            bist_cmd.bg <= next_bg;
          end
        end

        S_DRAIN: begin
          if (count != '0) begin
            count <= count - 1'b1;
          end else begin
            state <= S_RELEASE;
            count <= COUNT_W'(RELEASE_CYCLES - 1);
            bist_cmd.run <= 1'b0;
          end
        end

        // the collars must have let go of the macros before traffic resumes
        S_RELEASE: begin
          if (count != '0) begin
            count <= count - 1'b1;
          end else begin
            state <= S_IDLE;
            bist_active <= 1'b0;
            bist_hold <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= |fail_in_q;
            result <= fail_in_q;
            running <= 1'b0;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign status = {refused, running, bist_fail, bist_done};

endmodule
