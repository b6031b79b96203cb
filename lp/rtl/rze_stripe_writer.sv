// Stripe writer: packs input beats into line buffer words and enforces the stripe markers.
module rze_stripe_writer
  import rze_pkg::*;
(
  input  logic                   clk,            // gated core clock
  input  logic                   rst,
  input  logic                   por,            // core and ring reset together

  // input stream
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [2*PIX_W-1:0]     in_data,
  input  logic                   in_eol,
  input  logic                   in_eos,
  input  logic                   in_eof,

  // stripe controller
  input  cfg_t                   wr_cfg,
  input  logic                   wr_cfg_valid,
  output logic                   wr_cfg_take,
  output logic                   wr_row_req,
  input  logic                   wr_row_grant,   // one-cycle pulse
  output logic                   wr_word_valid,
  output logic [WORD_ADDR_W-1:0] wr_word,
  output logic [DATA_W-1:0]      wr_word_data,
  output logic                   wr_row_done,    // with the last word of a row
  output logic                   wr_stripe_end,
  input  logic                   bist_hold,
  output logic                   writer_idle,
  output logic [5:0]             errors,         // CORE_ERRORS bits 5:0
  input  logic                   err_clear,

  // clock gate enable
  output logic                   clock_enable
);

  localparam int BEAT_W = 10;
  localparam int ROW_W = 14;
  localparam int HALF_W = 2 * PIX_W;

  // STATE
  logic                   stripe_open_q;    // survives a core reset alone
  logic                   resync_q;         // dropping through the next in_eos
  logic                   in_stripe_q;
  logic                   stripe_ended_q;   // in_eos taken, last words pending
  logic [BEAT_W-1:0]      last_beat_q;      // IN_WIDTH/2 - 1
  logic                   frame_last_q;
  logic [BEAT_W-1:0]      beat_q;           // index of the next beat in the line
  logic                   line_full_q;      // every beat of the line stored
  logic [ROW_W-1:0]       rows_left_q;      // rows of the stripe after this one
  logic                   row_drop_q;       // line beyond IN_HEIGHT
  logic [HALF_W-1:0]      half_q;
  logic [DATA_W-1:0]      word_q;
  logic                   word_valid_q;
  logic [WORD_ADDR_W-1:0] word_index_q;
  logic                   word_last_q;
  logic                   pad_q;
  logic [WORD_ADDR_W-1:0] pad_index_q;
  logic [1:0]             rows_wanted_q;    // rows requested, not yet granted
  logic [1:0]             rows_granted_q;   // rows granted, not yet done
  logic [5:0]             errors_q;
  logic                   in_ready_q;

  // NEXT STATE
  logic                   resync_d;
  logic                   in_stripe_d;
  logic                   stripe_ended_d;
  logic [BEAT_W-1:0]      beat_d;
  logic                   line_full_d;
  logic [ROW_W-1:0]       rows_left_d;
  logic                   row_drop_d;
  logic [DATA_W-1:0]      word_d;
  logic                   word_valid_d;
  logic [WORD_ADDR_W-1:0] word_index_d;
  logic                   word_last_d;
  logic                   pad_d;
  logic [WORD_ADDR_W-1:0] pad_index_d;
  logic [1:0]             rows_wanted_d;
  logic [1:0]             rows_granted_d;
  logic [5:0]             error_set;
  logic                   in_ready_d;
  logic                   in_ready_idle;

  // BEAT DECODE
  logic                   take;
  logic                   start;
  logic                   line_take;
  logic                   line_end;
  logic [BEAT_W-1:0]      cur_beat;
  logic [BEAT_W-1:0]      cur_last_beat;
  logic [ROW_W-1:0]       cur_rows_left;
  logic                   cur_row_drop;
  logic                   cur_line_full;
  logic                   cur_frame_last;
  logic                   at_last_beat;
  logic                   at_last_word;
  logic                   at_last_row;
  logic                   stored;
  logic                   beat_word;        // the beat completes a word
  logic [WORD_ADDR_W-1:0] beat_word_index;
  logic [WORD_ADDR_W-1:0] last_word;
  logic                   next_row_drop;
  logic                   short_line;
  logic                   word_emit;
  logic                   word_free;
  logic                   tail_done;
  logic [1:0]             rows_asked;

  assign take = in_valid & in_ready;
  assign start = take & ~resync_q & ~in_stripe_q;
  assign line_take = take & ~resync_q;
  assign line_end = in_eol | in_eos;

  // A stripe's first beat is decoded with the queue entry it takes.
  assign cur_beat = start ? '0 : beat_q;
  assign cur_last_beat = start ? wr_cfg.in_width[BEAT_W:1] - 1'b1 : last_beat_q;
  assign cur_rows_left = start ? wr_cfg.in_height - 1'b1 : rows_left_q;
  assign cur_row_drop = start ? 1'b0 : row_drop_q;
  assign cur_line_full = start ? 1'b0 : line_full_q;
  assign cur_frame_last = start ? wr_cfg.last : frame_last_q;

  // The compares use registers alone, because a stripe's first beat is never
  // the last of its line or its stripe (IN_WIDTH >= 16, IN_HEIGHT >= 8). This
  // keeps the paths from the input pins short. Rows count down to the last.
  assign last_word = last_beat_q[BEAT_W-1:1];
  assign at_last_beat = ~start & (beat_q == last_beat_q);
  assign at_last_word = ~start & (beat_q[BEAT_W-1:1] == last_word);
  assign at_last_row = ~start & (rows_left_q == '0);
  assign stored = line_take & ~cur_row_drop & ~cur_line_full;
  assign beat_word = stored & (cur_beat[0] | at_last_beat | line_end);
  assign beat_word_index = cur_beat[BEAT_W-1:1];
  assign short_line = line_take & line_end & ~cur_line_full & ~at_last_beat;
  assign next_row_drop = cur_row_drop | at_last_row;

  // WORD OUTPUT
  assign word_emit = word_valid_q & (rows_granted_q != 2'd0);
  assign word_free = ~word_valid_q | word_emit;
  assign tail_done = stripe_ended_q & ~pad_q & ~word_valid_q;

  assign wr_word_valid = word_emit;
  assign wr_word = word_index_q;
  assign wr_word_data = word_q;
  assign wr_row_done = word_emit & word_last_q;
  assign wr_stripe_end = tail_done;
  assign wr_cfg_take = start;
  assign wr_row_req = rows_wanted_q != 2'd0;

  assign rows_asked = {1'b0, start} + {1'b0, line_take & line_end & ~in_eos & ~next_row_drop};

  // Input is taken when the word register is sure to be free, since any beat
  // may carry a line end that completes a word.
  function automatic logic ready_for(
    input logic resync,
    input logic in_stripe,
    input logic stripe_ended,
    input logic pad,
    input logic row_drop,
    input logic line_full,
    input logic word_valid,
    input logic [1:0] rows_granted
  );
    if (resync)
      return 1'b1;
    if (!in_stripe)
      return wr_cfg_valid & ~bist_hold;
    if (stripe_ended || pad)
      return 1'b0;
    if (row_drop || line_full)
      return 1'b1;
    return ~word_valid | (rows_granted != 2'd0);
  endfunction

  always_comb begin
    resync_d = resync_q;
    in_stripe_d = in_stripe_q;
    stripe_ended_d = stripe_ended_q;
    beat_d = beat_q;
    line_full_d = line_full_q;
    rows_left_d = rows_left_q;
    row_drop_d = row_drop_q;
    word_d = word_q;
    word_valid_d = word_valid_q & ~word_emit;
    word_index_d = word_index_q;
    word_last_d = word_last_q;
    pad_d = pad_q;
    pad_index_d = pad_index_q;
    rows_wanted_d = rows_wanted_q + rows_asked - {1'b0, wr_row_grant};
    rows_granted_d = rows_granted_q + {1'b0, wr_row_grant} - {1'b0, wr_row_done};
    error_set = '0;

    // resync
    if (take && resync_q) begin
      error_set[ERR_RESYNC] = 1'b1;
      if (in_eos)
        resync_d = 1'b0;
    end

    // beat position
    if (line_take) begin
      in_stripe_d = 1'b1;
      rows_left_d = cur_rows_left;
      row_drop_d = cur_row_drop;
      if (line_end) begin
        beat_d = '0;
        line_full_d = 1'b0;
        if (!cur_row_drop) begin
          rows_left_d = start ? wr_cfg.in_height - 14'd2 : rows_left_q - 1'b1;
          row_drop_d = next_row_drop;
        end
      end else begin
        beat_d = start ? BEAT_W'(1) : beat_q + 1'b1;
        line_full_d = cur_line_full | at_last_beat;
      end
      if (in_eos)
        stripe_ended_d = 1'b1;
    end

    // words from beats and padding
    if (beat_word) begin
      word_d = cur_beat[0] ? {in_data, half_q} : {{HALF_W{1'b0}}, in_data};
      word_valid_d = 1'b1;
      word_index_d = beat_word_index;
      word_last_d = at_last_word;
      pad_d = short_line & ~at_last_word;
      pad_index_d = beat_word_index + 1'b1;
    end else if (pad_q && word_free) begin
      word_d = '0;
      word_valid_d = 1'b1;
      word_index_d = pad_index_q;
      word_last_d = pad_index_q == last_word;
      pad_d = pad_index_q != last_word;
      pad_index_d = pad_index_q + 1'b1;
    end

    // end of stripe
    if (tail_done)
      in_stripe_d = 1'b0;
    if (tail_done)
      stripe_ended_d = 1'b0;

    // errors
    if (short_line)
      error_set[ERR_SHORT_LINE] = 1'b1;
    if (line_take && cur_line_full)
      error_set[ERR_LONG_LINE] = 1'b1;
    if (line_take && in_eos && !cur_row_drop && !at_last_row)
      error_set[ERR_SHORT_STRIPE] = 1'b1;
    if (line_take && line_end && cur_row_drop)
      error_set[ERR_LONG_STRIPE] = 1'b1;
    if (line_take && in_eof != (in_eos & cur_frame_last))
      error_set[ERR_FRAME_MARKER] = 1'b1;

    in_ready_d = ready_for(resync_d, in_stripe_d, stripe_ended_d, pad_d, row_drop_d, line_full_d,
                           word_valid_d, rows_granted_d);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_q <= stripe_open_q;
      in_stripe_q <= 1'b0;
      stripe_ended_q <= 1'b0;
      beat_q <= '0;
      line_full_q <= 1'b0;
      rows_left_q <= '0;
      row_drop_q <= 1'b0;
      word_valid_q <= 1'b0;
      pad_q <= 1'b0;
      rows_wanted_q <= '0;
      rows_granted_q <= '0;
      errors_q <= '0;
      in_ready_q <= 1'b0;
    end else begin
      resync_q <= resync_d;
      in_stripe_q <= in_stripe_d;
      stripe_ended_q <= stripe_ended_d;
      beat_q <= beat_d;
      line_full_q <= line_full_d;
      rows_left_q <= rows_left_d;
      row_drop_q <= row_drop_d;
      word_valid_q <= word_valid_d;
      pad_q <= pad_d;
      rows_wanted_q <= rows_wanted_d;
      rows_granted_q <= rows_granted_d;
      errors_q <= (errors_q & ~{6{err_clear}}) | error_set;
      in_ready_q <= in_ready_d;
    end
  end

  // configuration copy and data, no reset
  always_ff @(posedge clk) begin
    if (start) begin
      last_beat_q <= cur_last_beat;
      frame_last_q <= wr_cfg.last;
    end
    if (stored && !cur_beat[0])
      half_q <= in_data;
    word_q <= word_d;
    word_index_q <= word_index_d;
    word_last_q <= word_last_d;
    pad_index_q <= pad_index_d;
  end

  // The switch is not reset with the core, so the open stripe is tracked
  // through a core reset alone and cleared only when both resets are asserted.
  always_ff @(posedge clk) begin
    if (por)
      stripe_open_q <= 1'b0;
    else if (take)
      stripe_open_q <= ~in_eos;
  end

  // PORT AND STATUS OUTPUTS
  // The registered ready is masked in the first reset cycle, so that no beat
  // is taken while the writer is in reset.
  assign in_ready = in_ready_q & ~rst;
  assign writer_idle = ~in_stripe_q & ~resync_q;
  assign errors = errors_q;

  // CLOCK GATE
  // With no beat offered and nothing pending the state holds, except ready,
  // which may have to follow the queue or the memory test hold.
  assign in_ready_idle = ready_for(resync_q, in_stripe_q, stripe_ended_q, pad_q, row_drop_q,
                                   line_full_q, word_valid_q, rows_granted_q);
  assign clock_enable = in_valid | word_valid_q | pad_q | stripe_ended_q | (rows_wanted_q != 2'd0)
                      | err_clear | (in_ready_q != in_ready_idle);

endmodule
