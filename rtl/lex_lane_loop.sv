module lex_lane_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [8:0]  depth_limit,

  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic        in_last,
  input  logic        in_framing,
  output logic        in_ready,
  output logic        skip_beat,
  output logic        pending,
  output logic        pending_last,
  output logic        record_open,

  input  logic        room_one,
  input  logic        room_two,
  output logic [1:0]  out_valid,
  output logic [63:0] out_token0,
  output logic [63:0] out_token1,
  output logic        out_hold,
  output logic        out_release,
  output logic        out_release_last,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  import lex_pkg::*;

  typedef enum logic [3:0] {
    ST_VALUE,
    ST_KEY,
    ST_COLON,
    ST_AFTER,
    ST_DONE,
    ST_STRING,
    ST_NUMBER,
    ST_LITERAL,
    ST_SKIP
  } state_t;

  typedef enum logic [2:0] {
    NUM_MINUS,
    NUM_ZERO,
    NUM_INT,
    NUM_DOT,
    NUM_FRAC,
    NUM_EXP,
    NUM_EXP_SIGN,
    NUM_EXP_DIGIT
  } number_t;

  // range allowed for the next utf-8 continuation byte
  typedef enum logic [2:0] {
    CONT_80_BF,
    CONT_A0_BF,
    CONT_80_9F,
    CONT_90_BF,
    CONT_80_8F
  } cont_t;

  typedef enum logic [1:0] {
    LIT_TRUE,
    LIT_FALSE,
    LIT_NULL
  } literal_t;

  typedef struct packed {
    logic ws;
    logic open_obj;
    logic close_obj;
    logic open_arr;
    logic close_arr;
    logic comma;
    logic colon;
    logic quote;
    logic backslash;
    logic minus;
    logic plus;
    logic dot;
    logic exp;
    logic zero;
    logic digit;
    logic hex;
    logic control;
    logic escape;
    logic letter_t;
    logic letter_f;
    logic letter_n;
    logic letter_r;
    logic letter_u;
    logic letter_e;
    logic letter_a;
    logic letter_l;
    logic letter_s;
    logic cont_80_bf;
    logic cont_a0_bf;
    logic cont_80_9f;
    logic cont_90_bf;
    logic cont_80_8f;
    logic lead2;
    logic lead_e0;
    logic lead_ed;
    logic lead3;
    logic lead_f0;
    logic lead_f4;
    logic lead4;
    logic ascii;
  } class_t;

  function automatic class_t classify(logic [7:0] value);
    class_t c;
    c.ws         = value == 8'h20 || value == 8'h09 || value == 8'h0A || value == 8'h0D;
    c.open_obj   = value == 8'h7B;
    c.close_obj  = value == 8'h7D;
    c.open_arr   = value == 8'h5B;
    c.close_arr  = value == 8'h5D;
    c.comma      = value == 8'h2C;
    c.colon      = value == 8'h3A;
    c.quote      = value == 8'h22;
    c.backslash  = value == 8'h5C;
    c.minus      = value == 8'h2D;
    c.plus       = value == 8'h2B;
    c.dot        = value == 8'h2E;
    c.exp        = value == 8'h65 || value == 8'h45;
    c.zero       = value == 8'h30;
    c.digit      = value >= 8'h30 && value <= 8'h39;
    c.hex        = c.digit || (value >= 8'h41 && value <= 8'h46) || (value >= 8'h61 && value <= 8'h66);
    c.control    = value < 8'h20;
    c.escape     = c.quote || c.backslash || value == 8'h2F || value == 8'h62 || value == 8'h66 || value == 8'h6E || value == 8'h72 || value == 8'h74;
    c.letter_t   = value == 8'h74;
    c.letter_f   = value == 8'h66;
    c.letter_n   = value == 8'h6E;
    c.letter_r   = value == 8'h72;
    c.letter_u   = value == 8'h75;
    c.letter_e   = value == 8'h65;
    c.letter_a   = value == 8'h61;
    c.letter_l   = value == 8'h6C;
    c.letter_s   = value == 8'h73;
    c.cont_80_bf = value[7:6] == 2'b10;
    c.cont_a0_bf = value[7:5] == 3'b101;
    c.cont_80_9f = value[7:5] == 3'b100;
    c.cont_90_bf = c.cont_80_bf && value[5:4] != 2'b00;
    c.cont_80_8f = value[7:4] == 4'h8;
    c.lead2      = value >= 8'hC2 && value <= 8'hDF;
    c.lead_e0    = value == 8'hE0;
    c.lead_ed    = value == 8'hED;
    c.lead3      = value[7:4] == 4'hE && !c.lead_e0 && !c.lead_ed;
    c.lead_f0    = value == 8'hF0;
    c.lead_f4    = value == 8'hF4;
    c.lead4      = value >= 8'hF1 && value <= 8'hF3;
    c.ascii      = !value[7];
    return c;
  endfunction

  // byte register, classified one cycle ahead of the loop

  logic        byte_valid;
  class_t      byte_class;
  logic        byte_last;
  logic        byte_framing;
  logic [23:0] byte_offset;
  logic [23:0] offset_plus1;
  logic        after_last;
  logic        advance;

  assign in_ready = !byte_valid || advance;
  assign offset_plus1 = byte_offset + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      byte_valid <= 1'b0;
      byte_class <= '0;
      byte_last <= 1'b0;
      byte_framing <= 1'b0;
      byte_offset <= '0;
      after_last <= 1'b1;
    end else if (in_ready) begin
      byte_valid <= in_valid;
      if (in_valid) begin
        byte_class <= in_framing ? '0 : classify(in_byte);
        byte_last <= in_last;
        byte_framing <= in_framing;
        byte_offset <= after_last ? 24'd0 : offset_plus1;
        after_last <= in_last;
      end
    end
  end

  // loop state

  state_t      state;
  logic        allow_close;
  logic        in_record;
  logic        string_key;
  logic        string_escape;
  logic [2:0]  string_hex;
  logic [1:0]  utf_need;
  cont_t       utf_range;
  number_t     number_state;
  logic [2:0]  number_flags;
  literal_t    literal_kind;
  logic [2:0]  literal_pos;
  logic        literal_done;
  logic [23:0] start_offset;
  logic [23:0] span;
  logic [23:0] tape_index;

  // most tokens this byte can write, from state and class alone, so the stall never waits on the loop
  logic most_none;
  logic most_two;

  assign most_none = !byte_last && (state == ST_SKIP || (byte_class.ws && (state == ST_VALUE || state == ST_KEY || state == ST_COLON || state == ST_AFTER || state == ST_DONE)));
  assign most_two = byte_last || ((state == ST_NUMBER || state == ST_LITERAL) && (byte_class.ws || byte_class.comma || byte_class.close_obj || byte_class.close_arr));
  assign advance = byte_valid && (most_none || room_two || (room_one && !most_two));

  // stack pointer and top of stack

  logic [8:0]  depth;
  logic        depth_zero;
  logic        depth_one;
  logic [7:0]  push_addr;
  logic [7:0]  pop_addr;
  logic        top_kind;
  logic [23:0] top_index;
  logic        top_from_ram;

  // a pop reads the entry below in its own cycle and the loop takes it straight from the macro in the next one
  logic        top_kind_now;
  logic [23:0] top_index_now;

  assign top_kind_now = top_from_ram ? ram_rdata[24] : top_kind;
  assign top_index_now = top_from_ram ? ram_rdata[23:0] : top_index;

  // stack access is decoded from state and byte class alone, which keeps read data off the macro pins

  logic value_context;
  logic push_context;
  logic close_context;
  logic number_terminal;
  logic start_context;

  assign number_terminal = number_state == NUM_ZERO || number_state == NUM_INT || number_state == NUM_FRAC || number_state == NUM_EXP_DIGIT;
  // framing beats load with every class flag low and match no context below
  assign value_context = state == ST_VALUE;
  assign push_context = value_context && (byte_class.open_obj || byte_class.open_arr);
  assign start_context = (value_context && (byte_class.quote || byte_class.minus || byte_class.digit || byte_class.letter_t || byte_class.letter_f || byte_class.letter_n)) || (state == ST_KEY && byte_class.quote);

  always_comb begin
    close_context = 1'b0;
    if (!depth_zero && (byte_class.close_obj || byte_class.close_arr)) begin
      case (state)
        ST_AFTER:   close_context = 1'b1;
        ST_VALUE:   close_context = allow_close;
        ST_KEY:     close_context = allow_close;
        ST_NUMBER:  close_context = number_terminal;
        ST_LITERAL: close_context = literal_done;
        default:    close_context = 1'b0;
      endcase
    end
  end

  assign ram_ce = advance && ((push_context && !depth_zero) || (close_context && !depth_one));
  assign ram_we = push_context;
  assign ram_addr = push_context ? push_addr : pop_addr;
  assign ram_wdata = {7'd0, top_kind_now, top_index_now};

  // token candidates

  logic [63:0] open_token;
  logic [63:0] close_token;
  logic [63:0] string_token;
  logic [63:0] number_token;
  logic [63:0] number_end_token;
  logic [63:0] literal_token;
  logic [23:0] span_plus1;

  assign span_plus1 = span + 24'd1;
  assign open_token = {byte_class.open_obj ? TYPE_OBJ_OPEN : TYPE_ARR_OPEN, 4'd0, byte_offset, 32'd1};
  assign close_token = {byte_class.close_obj ? TYPE_OBJ_CLOSE : TYPE_ARR_CLOSE, 4'd0, byte_offset, 8'd0, top_index_now};
  assign string_token = {TYPE_STRING, 3'd0, string_key, start_offset, 8'd0, span_plus1};
  assign number_token = {TYPE_NUMBER, 1'b0, number_flags, start_offset, 8'd0, span};

  // a number that runs into the record end takes the last byte too, and may have started on it
  always_comb begin
    if (state == ST_VALUE) begin
      number_end_token = {TYPE_NUMBER, 4'd0, byte_offset, 32'd1};
    end else begin
      number_end_token = {TYPE_NUMBER, 1'b0, number_flags, start_offset, 8'd0, span_plus1};
    end
  end

  always_comb begin
    case (literal_kind)
      LIT_TRUE:  literal_token = {TYPE_TRUE, 4'd0, start_offset, 32'd4};
      LIT_FALSE: literal_token = {TYPE_FALSE, 4'd0, start_offset, 32'd5};
      default:   literal_token = {TYPE_NULL, 4'd0, start_offset, 32'd4};
    endcase
  end

  // after a value a comma gives ST_VALUE here and becomes ST_KEY inside an object at the state register, away from the byte decode
  state_t after_state;
  logic   after_error;
  logic   after_close;
  logic   after_comma;

  always_comb begin
    after_state = ST_AFTER;
    after_error = 1'b0;
    after_close = 1'b0;
    after_comma = 1'b0;
    if (byte_class.ws) begin
      if (depth_zero) begin
        after_state = ST_DONE;
      end
    end else if (byte_class.comma && !depth_zero) begin
      after_comma = 1'b1;
      after_state = ST_VALUE;
    end else if ((byte_class.close_obj || byte_class.close_arr) && !depth_zero) begin
      after_close = 1'b1;
      if (depth_one) begin
        after_state = ST_DONE;
      end
    end else begin
      after_error = 1'b1;
    end
  end

  // literal letter check

  logic literal_match;
  logic literal_final;

  always_comb begin
    literal_match = 1'b0;
    literal_final = 1'b0;
    case (literal_kind)
      LIT_TRUE: begin
        case (literal_pos)
          3'd1:    literal_match = byte_class.letter_r;
          3'd2:    literal_match = byte_class.letter_u;
          default: literal_match = byte_class.letter_e;
        endcase
        literal_final = literal_pos == 3'd3;
      end
      LIT_FALSE: begin
        case (literal_pos)
          3'd1:    literal_match = byte_class.letter_a;
          3'd2:    literal_match = byte_class.letter_l;
          3'd3:    literal_match = byte_class.letter_s;
          default: literal_match = byte_class.letter_e;
        endcase
        literal_final = literal_pos == 3'd4;
      end
      default: begin
        case (literal_pos)
          3'd1:    literal_match = byte_class.letter_u;
          default: literal_match = byte_class.letter_l;
        endcase
        literal_final = literal_pos == 3'd3;
      end
    endcase
  end

  // utf-8 continuation check

  logic utf_in_range;

  always_comb begin
    case (utf_range)
      CONT_A0_BF: utf_in_range = byte_class.cont_a0_bf;
      CONT_80_9F: utf_in_range = byte_class.cont_80_9f;
      CONT_90_BF: utf_in_range = byte_class.cont_90_bf;
      CONT_80_8F: utf_in_range = byte_class.cont_80_8f;
      default:    utf_in_range = byte_class.cont_80_bf;
    endcase
  end

  // next state and tokens of one byte

  state_t      state_next;
  logic        allow_close_next;
  logic        string_key_next;
  logic        string_escape_next;
  logic [2:0]  string_hex_next;
  logic [1:0]  utf_need_next;
  cont_t       utf_range_next;
  number_t     number_state_next;
  logic [2:0]  number_flags_next;
  literal_t    literal_kind_next;
  logic [2:0]  literal_pos_next;
  logic        literal_done_next;

  logic        pre_valid;
  logic [63:0] pre_token;
  logic        value_ended;
  logic        comma_taken;
  logic        release_held;
  logic        main_valid;
  logic        main_close;
  logic [63:0] main_token;
  logic        error;
  logic [2:0]  error_class;
  logic        error_at_end;
  logic        finish;

  always_comb begin
    state_next = state;
    allow_close_next = 1'b0;
    string_key_next = string_key;
    string_escape_next = string_escape;
    string_hex_next = string_hex;
    utf_need_next = utf_need;
    utf_range_next = utf_range;
    number_state_next = number_state;
    number_flags_next = number_flags;
    literal_kind_next = literal_kind;
    literal_pos_next = literal_pos;
    literal_done_next = literal_done;

    pre_valid = 1'b0;
    pre_token = number_token;
    value_ended = 1'b0;
    comma_taken = 1'b0;
    release_held = 1'b0;
    main_valid = 1'b0;
    main_close = 1'b0;
    main_token = open_token;
    error = 1'b0;
    error_class = ERR_SYNTAX;
    error_at_end = 1'b0;
    finish = 1'b0;

    if (byte_framing) begin
      if (state != ST_SKIP) begin
        error = 1'b1;
        error_class = ERR_FRAMING;
        release_held = state == ST_DONE;
      end
    end else begin
      case (state)
        ST_VALUE: begin
          allow_close_next = allow_close;
          if (byte_class.ws) begin
            state_next = ST_VALUE;
          end else if (byte_class.open_obj || byte_class.open_arr) begin
            if (depth < depth_limit) begin
              main_valid = 1'b1;
              main_token = open_token;
              if (byte_class.open_obj) begin
                state_next = ST_KEY;
              end else begin
                state_next = ST_VALUE;
              end
              allow_close_next = 1'b1;
            end else begin
              error = 1'b1;
              error_class = ERR_DEPTH;
            end
          end else if (byte_class.quote) begin
            state_next = ST_STRING;
            string_key_next = 1'b0;
            string_escape_next = 1'b0;
            string_hex_next = 3'd0;
            utf_need_next = 2'd0;
          end else if (byte_class.minus || byte_class.digit) begin
            state_next = ST_NUMBER;
            number_flags_next = {2'b00, byte_class.minus};
            if (byte_class.minus) begin
              number_state_next = NUM_MINUS;
            end else if (byte_class.zero) begin
              number_state_next = NUM_ZERO;
            end else begin
              number_state_next = NUM_INT;
            end
          end else if (byte_class.letter_t || byte_class.letter_f || byte_class.letter_n) begin
            state_next = ST_LITERAL;
            literal_pos_next = 3'd1;
            literal_done_next = 1'b0;
            if (byte_class.letter_t) begin
              literal_kind_next = LIT_TRUE;
            end else if (byte_class.letter_f) begin
              literal_kind_next = LIT_FALSE;
            end else begin
              literal_kind_next = LIT_NULL;
            end
          end else if (close_context) begin
            main_valid = 1'b1;
            main_close = 1'b1;
            main_token = close_token;
            error = after_error;
            state_next = after_state;
          end else begin
            error = 1'b1;
          end
        end

        ST_KEY: begin
          allow_close_next = allow_close;
          if (byte_class.ws) begin
            state_next = ST_KEY;
          end else if (byte_class.quote) begin
            state_next = ST_STRING;
            string_key_next = 1'b1;
            string_escape_next = 1'b0;
            string_hex_next = 3'd0;
            utf_need_next = 2'd0;
          end else if (close_context) begin
            main_valid = 1'b1;
            main_close = 1'b1;
            main_token = close_token;
            error = after_error;
            state_next = after_state;
          end else begin
            error = 1'b1;
          end
        end

        ST_COLON: begin
          if (byte_class.colon) begin
            state_next = ST_VALUE;
          end else if (!byte_class.ws) begin
            error = 1'b1;
          end
        end

        ST_AFTER: begin
          state_next = after_state;
          comma_taken = after_comma;
          error = after_error;
          if (after_close) begin
            main_valid = 1'b1;
            main_close = 1'b1;
            main_token = close_token;
          end
        end

        ST_DONE: begin
          release_held = byte_last || !byte_class.ws;
          error = !byte_class.ws;
        end

        ST_STRING: begin
          if (utf_need != 2'd0) begin
            if (utf_in_range) begin
              utf_need_next = utf_need - 2'd1;
              utf_range_next = CONT_80_BF;
            end else begin
              error = 1'b1;
              error_class = ERR_UTF8;
            end
          end else if (string_hex != 3'd0) begin
            if (byte_class.hex) begin
              string_hex_next = string_hex - 3'd1;
            end else begin
              error = 1'b1;
              error_class = ERR_STRING;
            end
          end else if (string_escape) begin
            string_escape_next = 1'b0;
            if (byte_class.letter_u) begin
              string_hex_next = 3'd4;
            end else if (!byte_class.escape) begin
              error = 1'b1;
              error_class = ERR_STRING;
            end
          end else if (byte_class.quote) begin
            main_valid = 1'b1;
            main_token = string_token;
            if (string_key) begin
              state_next = ST_COLON;
            end else begin
              if (depth_zero) begin
                state_next = ST_DONE;
              end else begin
                state_next = ST_AFTER;
              end
            end
          end else if (byte_class.backslash) begin
            string_escape_next = 1'b1;
          end else if (byte_class.control) begin
            error = 1'b1;
            error_class = ERR_STRING;
          end else if (byte_class.ascii) begin
            state_next = ST_STRING;
          end else if (byte_class.lead2) begin
            utf_need_next = 2'd1;
            utf_range_next = CONT_80_BF;
          end else if (byte_class.lead_e0) begin
            utf_need_next = 2'd2;
            utf_range_next = CONT_A0_BF;
          end else if (byte_class.lead_ed) begin
            utf_need_next = 2'd2;
            utf_range_next = CONT_80_9F;
          end else if (byte_class.lead3) begin
            utf_need_next = 2'd2;
            utf_range_next = CONT_80_BF;
          end else if (byte_class.lead_f0) begin
            utf_need_next = 2'd3;
            utf_range_next = CONT_90_BF;
          end else if (byte_class.lead_f4) begin
            utf_need_next = 2'd3;
            utf_range_next = CONT_80_8F;
          end else if (byte_class.lead4) begin
            utf_need_next = 2'd3;
            utf_range_next = CONT_80_BF;
          end else begin
            error = 1'b1;
            error_class = ERR_UTF8;
          end
        end

        ST_NUMBER: begin
          error_class = ERR_NUMBER;
          if (number_terminal && (byte_class.ws || byte_class.comma || byte_class.close_obj || byte_class.close_arr)) begin
            pre_valid = 1'b1;
            pre_token = number_token;
            value_ended = 1'b1;
            comma_taken = after_comma;
            state_next = after_state;
            error = after_error;
            error_class = ERR_SYNTAX;
            if (after_close) begin
              main_valid = 1'b1;
              main_close = 1'b1;
              main_token = close_token;
            end
          end else begin
            case (number_state)
              NUM_MINUS: begin
                error = !byte_class.digit;
                if (byte_class.zero) begin
                  number_state_next = NUM_ZERO;
                end else begin
                  number_state_next = NUM_INT;
                end
              end
              NUM_ZERO: begin
                error = !byte_class.dot && !byte_class.exp;
                if (byte_class.dot) begin
                  number_state_next = NUM_DOT;
                end else begin
                  number_state_next = NUM_EXP;
                end
              end
              NUM_INT: begin
                error = !byte_class.digit && !byte_class.dot && !byte_class.exp;
                if (byte_class.dot) begin
                  number_state_next = NUM_DOT;
                end else if (byte_class.exp) begin
                  number_state_next = NUM_EXP;
                end
              end
              NUM_DOT: begin
                error = !byte_class.digit;
                number_state_next = NUM_FRAC;
              end
              NUM_FRAC: begin
                error = !byte_class.digit && !byte_class.exp;
                if (byte_class.exp) begin
                  number_state_next = NUM_EXP;
                end
              end
              NUM_EXP: begin
                error = !byte_class.digit && !byte_class.plus && !byte_class.minus;
                if (byte_class.digit) begin
                  number_state_next = NUM_EXP_DIGIT;
                end else begin
                  number_state_next = NUM_EXP_SIGN;
                end
              end
              NUM_EXP_SIGN: begin
                error = !byte_class.digit;
                number_state_next = NUM_EXP_DIGIT;
              end
              default: begin
                error = !byte_class.digit;
              end
            endcase
            if (byte_class.dot) begin
              number_flags_next[1] = 1'b1;
            end
            if (byte_class.exp) begin
              number_flags_next[2] = 1'b1;
            end
          end
        end

        ST_LITERAL: begin
          if (!literal_done) begin
            error = !literal_match;
            literal_pos_next = literal_pos + 3'd1;
            literal_done_next = literal_final;
          end else if (byte_class.ws || byte_class.comma || byte_class.close_obj || byte_class.close_arr) begin
            pre_valid = 1'b1;
            pre_token = literal_token;
            value_ended = 1'b1;
            comma_taken = after_comma;
            state_next = after_state;
            error = after_error;
            if (after_close) begin
              main_valid = 1'b1;
              main_close = 1'b1;
              main_token = close_token;
            end
          end else begin
            error = 1'b1;
          end
        end

        default: begin
          state_next = ST_SKIP;
        end
      endcase

      // record end
      if (byte_last && !error && state != ST_SKIP) begin
        if (state_next == ST_NUMBER) begin
          if (number_state_next == NUM_ZERO || number_state_next == NUM_INT || number_state_next == NUM_FRAC || number_state_next == NUM_EXP_DIGIT) begin
            pre_valid = 1'b1;
            pre_token = number_end_token;
            finish = depth_zero;
          end else begin
            error = 1'b1;
            error_class = ERR_NUMBER;
            error_at_end = 1'b1;
          end
        end else if (state_next == ST_LITERAL && literal_done_next) begin
          pre_valid = 1'b1;
          pre_token = literal_token;
          finish = depth_zero;
        end else if (state_next == ST_DONE) begin
          finish = 1'b1;
        end
        if (!finish && !error) begin
          error = 1'b1;
          error_class = ERR_TRUNCATED;
          error_at_end = 1'b1;
        end
      end
    end
  end

  // token slots, at most two a byte

  logic        main_kept;
  logic [63:0] error_token;
  logic        slot0_valid;
  logic        slot1_valid;
  logic [63:0] slot0_token;
  logic [63:0] slot1_token;
  logic        hold;

  // the bracket kind check needs the macro read data and only swaps the closing token for an error at the very end
  logic        kind_error;
  logic [63:0] syntax_token;

  assign kind_error = main_close && byte_class.close_obj != top_kind_now;
  assign syntax_token = {TYPE_ERROR, 1'b1, ERR_SYNTAX, byte_offset, 32'd0};
  assign main_kept = main_valid && !(error && (!error_at_end || main_close));
  assign error_token = {TYPE_ERROR, 1'b1, error_class, error_at_end ? offset_plus1 : byte_offset, 32'd0};
  assign slot0_valid = pre_valid || main_kept || error;
  assign slot1_valid = (pre_valid && (main_kept || error)) || (main_kept && error);

  always_comb begin
    if (pre_valid) begin
      slot0_token = pre_token;
    end else if (main_kept) begin
      slot0_token = main_token;
    end else begin
      slot0_token = error_token;
    end
    if (pre_valid && main_kept) begin
      slot1_token = main_token;
    end else begin
      slot1_token = error_token;
    end
    if (finish) begin
      if (slot1_valid) begin
        slot1_token[56 + FLAG_LAST] = 1'b1;
      end else begin
        slot0_token[56 + FLAG_LAST] = 1'b1;
      end
    end
  end

  // the token that completes the top level stays hidden in the fifo until the record end decides its last flag
  assign hold = state_next == ST_DONE && state != ST_DONE && !byte_last && !error && !byte_framing && !kind_error;

  assign out_valid = advance ? {slot1_valid, slot0_valid} : 2'b00;
  assign out_token0 = kind_error && !pre_valid ? syntax_token : slot0_token;
  assign out_token1 = kind_error && pre_valid ? syntax_token : slot1_token;
  assign out_hold = advance && hold;
  assign out_release = advance && release_held;
  assign out_release_last = finish && state == ST_DONE;

  // tape index of the next token, only needed for opening brackets
  logic [1:0]  new_tokens;
  logic [23:0] tape_index_next;

  assign new_tokens = {1'b0, value_ended} + {1'b0, main_valid};

  always_comb begin
    case (new_tokens)
      2'd0:    tape_index_next = tape_index;
      2'd1:    tape_index_next = tape_index + 24'd1;
      default: tape_index_next = tape_index + 24'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      depth <= '0;
      depth_zero <= 1'b1;
      depth_one <= 1'b0;
      push_addr <= 8'hFF;
      pop_addr <= 8'hFE;
      top_kind <= 1'b0;
      top_index <= '0;
      top_from_ram <= 1'b0;
    end else if (advance) begin
      if (byte_last) begin
        depth <= '0;
        depth_zero <= 1'b1;
        depth_one <= 1'b0;
        push_addr <= 8'hFF;
        pop_addr <= 8'hFE;
        top_from_ram <= 1'b0;
      end else if (push_context) begin
        depth <= depth + 9'd1;
        depth_zero <= 1'b0;
        depth_one <= depth_zero;
        push_addr <= push_addr + 8'd1;
        pop_addr <= pop_addr + 8'd1;
        top_kind <= byte_class.open_obj;
        top_index <= tape_index;
        top_from_ram <= 1'b0;
      end else if (close_context) begin
        depth <= depth - 9'd1;
        depth_zero <= depth_one;
        depth_one <= depth == 9'd2;
        push_addr <= push_addr - 8'd1;
        pop_addr <= pop_addr - 8'd1;
        top_from_ram <= !depth_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= ST_VALUE;
      allow_close <= 1'b0;
      in_record <= 1'b0;
      string_key <= 1'b0;
      string_escape <= 1'b0;
      string_hex <= '0;
      utf_need <= '0;
      utf_range <= CONT_80_BF;
      number_state <= NUM_INT;
      number_flags <= '0;
      literal_kind <= LIT_TRUE;
      literal_pos <= '0;
      literal_done <= 1'b0;
      start_offset <= '0;
      span <= '0;
      tape_index <= '0;
    end else if (advance) begin
      if (byte_last) begin
        state <= ST_VALUE;
        allow_close <= 1'b0;
        in_record <= 1'b0;
        tape_index <= '0;
      end else begin
        if (error || kind_error) begin
          state <= ST_SKIP;
        end else if (comma_taken && top_kind_now) begin
          state <= ST_KEY;
        end else begin
          state <= state_next;
        end
        allow_close <= allow_close_next;
        in_record <= 1'b1;
        tape_index <= tape_index_next;
      end
      string_key <= string_key_next;
      string_escape <= string_escape_next;
      string_hex <= string_hex_next;
      utf_need <= utf_need_next;
      utf_range <= utf_range_next;
      number_state <= number_state_next;
      number_flags <= number_flags_next;
      literal_kind <= literal_kind_next;
      literal_pos <= literal_pos_next;
      literal_done <= literal_done_next;
      if (start_context) begin
        start_offset <= byte_offset;
        span <= 24'd1;
      end else begin
        span <= span_plus1;
      end
    end
  end

  // whole beats are dropped once the record has failed, up to the beat that holds its last byte
  assign skip_beat = state == ST_SKIP && !(byte_valid && byte_last);
  assign pending = byte_valid;
  assign pending_last = byte_valid && byte_last;
  assign record_open = in_record;

endmodule
