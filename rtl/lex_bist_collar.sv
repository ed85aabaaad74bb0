module lex_bist_collar #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  lex_pkg::bist_cmd_t    bist_cmd,
  input  logic [DATA_W-1:0]     rdata,
  output logic                  bist_run,
  output logic                  bist_read,
  output logic                  bist_write,
  output logic [ADDR_W-1:0]     bist_addr,
  output logic [DATA_W-1:0]     bist_wdata,
  output logic                  bist_fail
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  lex_pkg::bist_cmd_t cmd_q;
  logic              active;
  logic              write_step;
  logic [2:0]        elem_q;
  logic              bg_q;
  logic [ADDR_W-1:0] addr_q;
  logic              check_q;
  logic [DATA_W-1:0] expect_q;
  logic              fail_q;

  logic              has_read;
  logic              has_write;
  logic              read_value;
  logic              write_value;
  logic              down;
  logic              start_has_read;
  logic              start_down;
  logic              last_addr;
  logic              advance;
  logic [DATA_W-1:0] background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= bist_cmd;
    end
  end

  // march c- elements
  assign has_read = (elem_q != 3'd0);
  assign has_write = (elem_q != 3'd5);
  assign read_value = (elem_q == 3'd2) || (elem_q == 3'd4);
  assign write_value = (elem_q == 3'd1) || (elem_q == 3'd3);
  assign down = (elem_q == 3'd3) || (elem_q == 3'd4);
  assign start_has_read = (cmd_q.elem != 3'd0);
  assign start_down = (cmd_q.elem == 3'd3) || (cmd_q.elem == 3'd4);

  // checkerboard alternates between neighbouring rows
  always_comb begin
    if (!bg_q) begin
      background = '0;
    end else if (addr_q[0]) begin
      background = {(DATA_W / 2){2'b10}};
    end else begin
      background = {(DATA_W / 2){2'b01}};
    end
  end

  assign last_addr = down ? (addr_q == '0) : (addr_q == LAST_ADDR);
  assign advance = active && (write_step || !has_write);

  // address sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      write_step <= 1'b0;
      elem_q <= 3'd0;
      bg_q <= 1'b0;
      addr_q <= '0;
    end else if (!cmd_q.run) begin
      active <= 1'b0;
    end else if (cmd_q.start) begin
      active <= 1'b1;
      elem_q <= cmd_q.elem;
      bg_q <= cmd_q.bg;
      write_step <= !start_has_read;
      addr_q <= start_down ? LAST_ADDR : '0;
    end else if (active) begin
      if (advance) begin
        write_step <= !has_read;
        if (last_addr) begin
          active <= 1'b0;
        end else if (down) begin
          addr_q <= addr_q - 1'b1;
        end else begin
          addr_q <= addr_q + 1'b1;
        end
      end else begin
        write_step <= 1'b1;
      end
    end
  end

  assign bist_run = cmd_q.run;
  assign bist_read = active && !write_step;
  assign bist_write = active && write_step;
  assign bist_addr = addr_q;
  assign bist_wdata = write_value ? ~background : background;

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= '0;
      fail_q <= 1'b0;
    end else begin
      check_q <= bist_read;
      expect_q <= read_value ? ~background : background;
      if (cmd_q.clear) begin
        fail_q <= 1'b0;
      end else if (check_q && (rdata != expect_q)) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
