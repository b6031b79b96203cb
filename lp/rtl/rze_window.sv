// Window assembler, from line buffer reads to the snapshot registers of one issue.
module rze_window
  import rze_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // stripe controller
  input  cfg_t                                        rd_cfg,
  input  logic                                        line_valid,
  output logic                                        line_ready,
  input  logic [WIN_ROWS-1:0][2:0]                    line_buf,       // buffer of rows r0-2 to r0+3
  input  logic [5:0]                                  line_fy,
  input  logic                                        line_row_phase,
  input  logic                                        line_t_blue,
  input  logic                                        line_out0_t,
  input  logic                                        line_first,
  input  logic                                        line_last,
  input  logic                                        line_frame_end,
  input  logic                                        line_stripe,
  output logic                                        line_done,

  // line buffer reads
  output logic [BUFFERS-1:0]                          rd_en,
  output logic [WORD_ADDR_W-1:0]                      rd_addr,
  input  logic [BUFFERS-1:0][DATA_W-1:0]              rd_word,

  // credits
  input  logic [4:0]                                  fifo_free,
  input  logic                                        pair_valid,

  // snapshot
  output logic                                        snap_valid,
  output logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIX_W-1:0] snap_pix,      // rows r0-2.., columns b-3..
  output logic                                        snap_k1,
  output logic [5:0]                                  snap_fx0,
  output logic [5:0]                                  snap_fx1,
  output logic [5:0]                                  snap_fy,
  output logic                                        snap_row_phase,
  output logic                                        snap_col_phase,
  output logic                                        snap_t_blue,
  output logic                                        snap_out0_t,
  output logic                                        snap_eol,
  output logic                                        snap_eos,
  output logic                                        snap_eof,
  output logic                                        snap_last,      // FLAGS.LAST of the pair's stripe
  output logic                                        snap_stripe,

  // activity
  output logic                                        idle,           // no line held, nothing in flight
  output logic                                        dp_active       // a snapshot is in flight
);

  // SIZES
  // Words wait in a ring of staging slots per row, as they were read. The
  // two pixels that follow the window are picked from the slots, or from the
  // word landing in the same cycle, and shift in at columns 7 and 8.
  localparam int STAGE_WORDS = 3;
  localparam int FLUSH_SHIFTS = 4;                   // shifts by two before a line's first issue
  localparam int PAIRS_W = 12;
  localparam int X_W = 17;                           // column parity and 16 fraction bits
  localparam int STAGED_W = $clog2(STAGE_WORDS * WORD_PIX + 1);
  localparam int SLOTS_W = $clog2(STAGE_WORDS + 1);

  typedef logic [STAGE_WORDS-1:0] slot_t;
  typedef logic [STAGED_W-1:0] staged_t;
  typedef logic [SLOTS_W-1:0] slots_t;

  typedef enum logic [1:0] {
    SEG_LEFT,
    SEG_MIDDLE,
    SEG_RIGHT
  } segment_t;

  typedef struct packed {
    logic [2:0]               count;                 // pixels taken from the word
    logic [1:0]               first;                 // word pixel of the first one
    logic                     reverse;
    logic [WIN_ROWS-1:0][2:0] map;
  } read_meta_t;

  function automatic slot_t rotate(slot_t value, logic [1:0] amount);
    case (amount)
      2'd1: return {value[STAGE_WORDS-2:0], value[STAGE_WORDS-1]};
      2'd2: return {value[STAGE_WORDS-3:0], value[STAGE_WORDS-1:STAGE_WORDS-2]};
      default: return value;
    endcase
  endfunction

  // CREDITS
  // The free count and the retirements are taken through one register each,
  // so both are seen one cycle late and the comparison stays safe.
  logic [4:0] free_q;
  logic       retire_q;
  logic [4:0] in_flight_q;
  logic       credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 5'(FIFO_DEPTH);
      retire_q <= 1'b0;
    end else begin
      free_q <= fifo_free;
      retire_q <= pair_valid;
    end
  end

  assign credit = free_q > in_flight_q;

  // LINE HANDOVER
  logic accept;
  logic reload;
  logic read_idle;
  logic next_valid_q;

  assign line_ready = read_idle & ~next_valid_q & ~rst;
  assign accept = line_valid & line_ready;

  // NEXT LINE ENTRY
  logic [5:0]         next_fy_q;
  logic               next_row_phase_q;
  logic               next_t_blue_q;
  logic               next_out0_t_q;
  logic               next_last_q;
  logic               next_frame_end_q;
  logic               next_line_stripe_q;
  logic               next_stripe_last_q;
  logic [X_W-1:0]     next_x_q;
  logic [16:0]        next_step_q;
  logic [PAIRS_W-1:0] next_pairs_q;
  logic               next_cx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
    end else if (accept) begin
      next_valid_q <= 1'b1;
    end else if (reload) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      next_fy_q <= line_fy;
      next_row_phase_q <= line_row_phase;
      next_t_blue_q <= line_t_blue;
      next_out0_t_q <= line_out0_t;
      next_last_q <= line_last;
      next_frame_end_q <= line_frame_end;
      next_line_stripe_q <= line_stripe;
      next_stripe_last_q <= rd_cfg.last;
      next_x_q <= rd_cfg.x_start[X_W-1:0];
      next_step_q <= rd_cfg.step;
      next_pairs_q <= rd_cfg.out_width[12:1];
      next_cx_q <= rd_cfg.in_cfa[0];
    end
  end

  // STRIPE GEOMETRY
  logic [11:0] start_column;
  logic [10:0] stripe_start_column_q;
  logic        stripe_start_left_q;
  logic [8:0]  stripe_last_word_q;
  logic        stripe_half_word_q;                   // last word holds two pixels
  logic [10:0] stripe_row_end_q;

  assign start_column = rd_cfg.x_start[27:16];

  always_ff @(posedge clk) begin
    if (accept & line_first) begin
      stripe_start_left_q <= start_column < 12'd3;
      stripe_start_column_q <= (start_column < 12'd3) ? 11'(12'd3 - start_column) : 11'(start_column - 12'd3);
      stripe_last_word_q <= 9'(rd_cfg.in_width[11:2] - {9'd0, ~rd_cfg.in_width[1]});
      stripe_half_word_q <= rd_cfg.in_width[1];
      stripe_row_end_q <= 11'(rd_cfg.in_width - 12'd2);
    end
  end

  // LINE SPAN
  // A line reads columns b-3 of its first pair to b+5 of its last. The last
  // pair lies (OUT_WIDTH-2) STEP right of the first, which is multiplied out
  // by shift and add once a stripe, while the reads wait.
  logic [28:0] span_acc_q;
  logic [28:0] span_addend_q;
  logic [10:0] span_factor_q;
  logic        span_busy_q;
  logic        span_done;

  assign span_done = span_busy_q & (span_factor_q == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      span_busy_q <= 1'b0;
    end else if (accept & line_first) begin
      span_busy_q <= 1'b1;
    end else if (span_done) begin
      span_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & line_first) begin
      span_acc_q <= {13'd9, rd_cfg.x_start[15:0]};
      span_addend_q <= {11'd0, rd_cfg.step, 1'b0};
      span_factor_q <= 11'(rd_cfg.out_width[12:1] - 12'd1);
    end else if (span_busy_q) begin
      if (span_factor_q[0]) begin
        span_acc_q <= span_acc_q + span_addend_q;
      end
      span_addend_q <= span_addend_q << 1;
      span_factor_q <= span_factor_q >> 1;
    end
  end

  // READ SEQUENCER
  logic                     read_busy_q;
  segment_t                 read_segment_q;
  logic [10:0]              read_column_q;           // stored column of the next pixel
  logic [11:0]              read_left_q;
  logic [WIN_ROWS-1:0][2:0] read_map_q;
  logic [BUFFERS-1:0]       read_mask_q;
  logic [BUFFERS-1:0]       line_mask;
  logic                     read_start;
  logic                     read_last_word;
  logic [2:0]               read_avail;
  logic [2:0]               read_count;
  logic                     read_row_end;
  logic                     read_room;
  logic                     read_go;
  logic [1:0]               pop;
  logic [1:0]               freed;
  slots_t                   reserved_q;
  slots_t                   reserved_left;

  assign read_idle = ~read_busy_q & ~span_busy_q;
  assign read_start = (accept & ~line_first) | span_done;

  always_comb begin
    line_mask = '0;
    for (int row = 0; row < WIN_ROWS; row++) begin
      line_mask[line_buf[row]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_map_q <= line_buf;
      read_mask_q <= line_mask;
    end
  end

  assign read_last_word = read_column_q[10:2] == stripe_last_word_q;

  always_comb begin
    case (read_segment_q)
      SEG_LEFT: read_avail = {1'b0, read_column_q[1:0]};
      SEG_MIDDLE: read_avail = ((read_last_word & stripe_half_word_q) ? 3'd2 : 3'd4) - {1'b0, read_column_q[1:0]};
      default: read_avail = {1'b0, read_column_q[1:0]} + 3'd1;
    endcase
  end

  assign read_count = (read_left_q < {9'd0, read_avail}) ? read_left_q[2:0] : read_avail;
  assign read_row_end = (read_segment_q == SEG_MIDDLE) & read_last_word & (read_count == read_avail);

  // A read is sent only when a staging slot is free for it, counting the
  // slots of reads still in flight.
  assign reserved_left = reserved_q - slots_t'(freed);
  assign read_room = reserved_left < slots_t'(STAGE_WORDS);
  assign read_go = read_busy_q & read_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy_q <= 1'b0;
    end else if (read_start) begin
      read_busy_q <= 1'b1;
    end else if (read_go & (read_left_q == {9'd0, read_count})) begin
      read_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_segment_q <= stripe_start_left_q ? SEG_LEFT : SEG_MIDDLE;
      read_column_q <= stripe_start_column_q;
      read_left_q <= span_acc_q[27:16];
    end else if (read_go) begin
      read_left_q <= read_left_q - {9'd0, read_count};
      case (read_segment_q)
        SEG_LEFT: begin
          read_segment_q <= SEG_MIDDLE;
          read_column_q <= '0;
        end
        SEG_MIDDLE: begin
          if (read_row_end) begin
            read_segment_q <= SEG_RIGHT;
            read_column_q <= stripe_row_end_q;
          end else begin
            read_column_q <= read_column_q + {8'd0, read_count};
          end
        end
        default: begin
          read_column_q <= read_column_q - {8'd0, read_count};
        end
      endcase
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en <= read_go ? read_mask_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      rd_addr <= read_column_q[10:2];
    end
  end

  // READ PIPELINE
  // Stage 2 is loaded with the macro's read data register, so the landing
  // control is registered when the word arrives.
  logic [2:0]       meta_valid_q;
  read_meta_t [2:0] meta_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid_q <= '0;
    end else begin
      meta_valid_q <= {meta_valid_q[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    meta_q[0].count <= read_count;
    meta_q[0].first <= read_column_q[1:0];
    meta_q[0].reverse <= read_segment_q != SEG_MIDDLE;
    meta_q[0].map <= read_map_q;
    for (int stage = 1; stage < 3; stage++) begin
      meta_q[stage].count <= meta_q[stage - 1].count;
      meta_q[stage].first <= meta_q[stage - 1].first;
      meta_q[stage].reverse <= meta_q[stage - 1].reverse;
      meta_q[stage].map <= meta_q[stage - 1].map;
    end
  end

  // LANDING CONTROL
  logic                             land_valid_q;
  logic [2:0]                       land_count_q;
  logic [1:0]                       land_first_q;
  logic                             land_reverse_q;
  logic [WIN_ROWS-1:0][BUFFERS-1:0] row_select_q;
  logic [WIN_ROWS-1:0][BUFFERS-1:0] select_next;

  always_comb begin
    for (int row = 0; row < WIN_ROWS; row++) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        select_next[row][buffer] = meta_q[2].map[row] == 3'(buffer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= meta_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    land_count_q <= meta_q[2].count;
    land_first_q <= meta_q[2].first;
    land_reverse_q <= meta_q[2].reverse;
    row_select_q <= select_next;
  end

  // STAGING SLOTS
  // Each slot keeps the chunk of one read: its first word pixel, direction
  // and pixel count. head_used counts the pixels already taken from the
  // oldest slot.
  slot_t                             head_q;
  slot_t                             tail_q;
  slot_t                             second;
  slots_t                            occupied_q;
  logic [1:0]                        head_used_q;
  staged_t                           staged_q;
  logic [STAGE_WORDS-1:0][1:0]       slot_first_q;
  logic [STAGE_WORDS-1:0]            slot_reverse_q;
  logic [STAGE_WORDS-1:0][2:0]       slot_count_q;
  logic [1:0]                        head_first;
  logic                              head_reverse;
  logic [2:0]                        head_count;
  logic [1:0]                        second_first;
  logic [2:0]                        second_count;
  logic                              has_head;
  logic                              has_second;
  logic [2:0]                        head_left;
  logic [1:0]                        used_next;

  assign second = rotate(head_q, 2'd1);
  assign has_head = occupied_q != '0;
  assign has_second = occupied_q >= slots_t'(2);

  always_comb begin
    head_first = '0;
    head_reverse = 1'b0;
    head_count = '0;
    second_first = '0;
    second_count = '0;
    for (int slot = 0; slot < STAGE_WORDS; slot++) begin
      head_first = head_first | ({2{head_q[slot]}} & slot_first_q[slot]);
      head_reverse = head_reverse | (head_q[slot] & slot_reverse_q[slot]);
      head_count = head_count | ({3{head_q[slot]}} & slot_count_q[slot]);
      second_first = second_first | ({2{second[slot]}} & slot_first_q[slot]);
      second_count = second_count | ({3{second[slot]}} & slot_count_q[slot]);
    end
  end

  assign head_left = head_count - {1'b0, head_used_q};

  // Pixels taken by this cycle's shift. A shift by two may empty the head
  // slot and take one pixel of the next chunk, which can be the landing one.
  always_comb begin
    freed = 2'd0;
    used_next = head_used_q;
    if (has_head) begin
      if ({1'b0, pop} < head_left) begin
        used_next = head_used_q + pop;
      end else if ({1'b0, pop} == head_left) begin
        freed = 2'd1;
        used_next = 2'd0;
      end else if ((has_second ? second_count : land_count_q) == 3'd1) begin
        freed = 2'd2;
        used_next = 2'd0;
      end else begin
        freed = 2'd1;
        used_next = 2'd1;
      end
    end else if (pop != 2'd0) begin
      if ({1'b0, pop} < land_count_q) begin
        used_next = pop;
      end else begin
        freed = 2'd1;
        used_next = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= slot_t'(1);
      tail_q <= slot_t'(1);
      occupied_q <= '0;
      head_used_q <= '0;
      reserved_q <= '0;
    end else begin
      head_q <= rotate(head_q, freed);
      tail_q <= rotate(tail_q, {1'b0, land_valid_q});
      occupied_q <= occupied_q + slots_t'(land_valid_q) - slots_t'(freed);
      head_used_q <= used_next;
      reserved_q <= reserved_left + slots_t'(read_go);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STAGE_WORDS; slot++) begin
      if (land_valid_q & tail_q[slot]) begin
        slot_first_q[slot] <= land_first_q;
        slot_reverse_q[slot] <= land_reverse_q;
        slot_count_q[slot] <= land_count_q;
      end
    end
  end

  // NEXT PIXELS
  // Shared by the six rows: where the first and second pixel after the
  // window come from, as a word pixel of a slot or of the landing word.
  logic [1:0]                             head_pixel0;
  logic [1:0]                             head_pixel1;
  logic [1:0]                             land_pixel1;
  logic [STAGE_WORDS-1:0][WORD_PIX-1:0]   pick0_slot;
  logic [STAGE_WORDS-1:0][WORD_PIX-1:0]   pick1_slot;
  logic [WORD_PIX-1:0]                    pick0_land;
  logic [WORD_PIX-1:0]                    pick1_land;
  slot_t                                  slot_load;

  assign head_pixel0 = head_reverse ? head_first - head_used_q : head_first + head_used_q;
  assign head_pixel1 = head_reverse ? head_pixel0 - 2'd1 : head_pixel0 + 2'd1;
  assign land_pixel1 = land_reverse_q ? land_first_q - 2'd1 : land_first_q + 2'd1;
  assign slot_load = {STAGE_WORDS{land_valid_q}} & tail_q;

  always_comb begin
    pick0_slot = '0;
    pick1_slot = '0;
    pick0_land = '0;
    pick1_land = '0;
    if (has_head) begin
      for (int slot = 0; slot < STAGE_WORDS; slot++) begin
        pick0_slot[slot][head_pixel0] = head_q[slot];
      end
    end else begin
      pick0_land[land_first_q] = 1'b1;
    end
    if (has_head & (head_left >= 3'd2)) begin
      for (int slot = 0; slot < STAGE_WORDS; slot++) begin
        pick1_slot[slot][head_pixel1] = head_q[slot];
      end
    end else if (has_second) begin
      for (int slot = 0; slot < STAGE_WORDS; slot++) begin
        pick1_slot[slot][second_first] = second[slot];
      end
    end else if (has_head) begin
      pick1_land[land_first_q] = 1'b1;
    end else begin
      pick1_land[land_pixel1] = 1'b1;
    end
  end

  // PIXEL COUNTS
  staged_t    staged_next;
  staged_t    ahead_next;
  logic [2:0] push_now;
  logic [2:0] push_soon;
  logic       pop_one_q;
  logic       pop_two_q;

  assign pop = {pop_two_q, pop_one_q};
  assign push_now = land_valid_q ? land_count_q : 3'd0;
  assign push_soon = meta_valid_q[2] ? meta_q[2].count : 3'd0;
  assign staged_next = staged_q - staged_t'(pop) + staged_t'(push_now);
  assign ahead_next = staged_next + staged_t'(push_soon);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_q <= '0;
    end else begin
      staged_q <= staged_next;
    end
  end

  // ISSUE SIDE LINE STATE
  logic               line_active_q;
  logic [2:0]         flush_left_q;
  logic               advance_two_q;                 // the next issue shifts by two
  logic [X_W-1:0]     x_q;
  logic [16:0]        step_q;
  logic [PAIRS_W-1:0] pairs_left_q;
  logic               last_pair_q;
  logic               cx_q;
  logic [5:0]         fy_q;
  logic               row_phase_q;
  logic               t_blue_q;
  logic               out0_t_q;
  logic               last_line_q;
  logic               frame_end_q;
  logic               line_stripe_q;
  logic               stripe_last_q;
  logic [X_W-1:0]     x_advanced;
  logic [X_W-1:0]     x_half;

  assign x_advanced = x_q + {step_q[X_W-2:0], 1'b0};
  assign x_half = x_q + step_q;

  // PHASE LOOP
  // The decision for the next cycle uses registered state only: fill and
  // pixels landing now and next, the next shift, flush count and credits.
  logic data_ready;
  logic flush_go;
  logic issue_go;
  logic line_end;
  logic pop_one_next;
  logic pop_two_next;

  assign data_ready = ahead_next >= (advance_two_q ? staged_t'(2) : staged_t'(1));
  assign flush_go = line_active_q & (flush_left_q != 3'd0) & (ahead_next >= staged_t'(2));
  assign issue_go = line_active_q & (flush_left_q == 3'd0) & credit & data_ready;
  assign line_end = issue_go & last_pair_q;
  assign reload = next_valid_q & (~line_active_q | line_end);
  assign pop_two_next = flush_go | (issue_go & advance_two_q);
  assign pop_one_next = issue_go & ~advance_two_q;

  logic issue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_one_q <= 1'b0;
      pop_two_q <= 1'b0;
      issue_q <= 1'b0;
      line_done <= 1'b0;
      in_flight_q <= '0;
    end else begin
      pop_one_q <= pop_one_next;
      pop_two_q <= pop_two_next;
      issue_q <= issue_go;
      line_done <= line_end;
      in_flight_q <= in_flight_q + {4'd0, issue_go} - {4'd0, retire_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_active_q <= 1'b0;
    end else if (reload) begin
      line_active_q <= 1'b1;
    end else if (line_end) begin
      line_active_q <= 1'b0;
    end
  end

  // The first issue of a line shifts by one after four flush shifts, which
  // move the previous line's nine window pixels out.
  always_ff @(posedge clk) begin
    if (reload) begin
      flush_left_q <= 3'(FLUSH_SHIFTS);
      advance_two_q <= 1'b0;
      x_q <= next_x_q;
      step_q <= next_step_q;
      pairs_left_q <= next_pairs_q;
      last_pair_q <= next_pairs_q == PAIRS_W'(1);
      cx_q <= next_cx_q;
      fy_q <= next_fy_q;
      row_phase_q <= next_row_phase_q;
      t_blue_q <= next_t_blue_q;
      out0_t_q <= next_out0_t_q;
      last_line_q <= next_last_q;
      frame_end_q <= next_frame_end_q;
      line_stripe_q <= next_line_stripe_q;
      stripe_last_q <= next_stripe_last_q;
    end else begin
      if (flush_go) begin
        flush_left_q <= flush_left_q - 3'd1;
      end
      if (issue_go) begin
        x_q <= x_advanced;
        advance_two_q <= x_advanced[X_W-1] == x_q[X_W-1];
        pairs_left_q <= pairs_left_q - PAIRS_W'(1);
        last_pair_q <= pairs_left_q == PAIRS_W'(2);
      end
    end
  end

  // PAIR SIDEBAND
  // Taken every cycle from the pair about to issue, one cycle ahead of the
  // window, because the accumulator moves on when the issue is decided.
  logic       pair_k1_q;
  logic [5:0] pair_fx0_q;
  logic [5:0] pair_fx1_q;
  logic [5:0] pair_fy_q;
  logic       pair_row_phase_q;
  logic       pair_col_phase_q;
  logic       pair_t_blue_q;
  logic       pair_out0_t_q;
  logic       pair_eol_q;
  logic       pair_eos_q;
  logic       pair_eof_q;
  logic       pair_stripe_q;
  logic       pair_last_q;

  always_ff @(posedge clk) begin
    pair_k1_q <= x_half[X_W-1] ^ x_q[X_W-1];
    pair_fx0_q <= x_q[15:10];
    pair_fx1_q <= x_half[15:10];
    pair_fy_q <= fy_q;
    pair_row_phase_q <= row_phase_q;
    pair_col_phase_q <= x_q[X_W-1] ^ cx_q;
    pair_t_blue_q <= t_blue_q;
    pair_out0_t_q <= out0_t_q;
    pair_eol_q <= last_pair_q;
    pair_eos_q <= last_pair_q & last_line_q;
    pair_eof_q <= last_pair_q & last_line_q & frame_end_q;
    pair_stripe_q <= line_stripe_q;
    pair_last_q <= stripe_last_q;
  end

  // WINDOW ROWS
  for (genvar row = 0; row < WIN_ROWS; row++) begin : g_row

    // Replicated shift decision, one copy per row, kept apart in synthesis.
    (* keep *) logic shift_one_q;
    (* keep *) logic shift_two_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        shift_one_q <= 1'b0;
        shift_two_q <= 1'b0;
      end else begin
        shift_one_q <= pop_one_next;
        shift_two_q <= pop_two_next;
      end
    end

    // ROW SELECT
    logic [DATA_W-1:0] word;

    always_comb begin
      word = '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        word = word | ({DATA_W{row_select_q[row][buffer]}} & rd_word[buffer]);
      end
    end

    // STAGING
    // A slot's registers take a clock only in the cycle that it loads.
    logic [STAGE_WORDS-1:0][DATA_W-1:0] slot_q;

    for (genvar slot = 0; slot < STAGE_WORDS; slot++) begin : g_slot
      logic              slot_clk;
      logic [DATA_W-1:0] data_q;

      rze_icg u_slot_gate (
        .clk         (clk),
        .enable      (slot_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= word;
      end

      assign slot_q[slot] = data_q;
    end

    logic [PIX_W-1:0] next0;
    logic [PIX_W-1:0] next1;

    always_comb begin
      next0 = '0;
      next1 = '0;
      for (int pixel = 0; pixel < WORD_PIX; pixel++) begin
        for (int slot = 0; slot < STAGE_WORDS; slot++) begin
          next0 = next0 | ({PIX_W{pick0_slot[slot][pixel]}} & slot_q[slot][pixel * PIX_W +: PIX_W]);
          next1 = next1 | ({PIX_W{pick1_slot[slot][pixel]}} & slot_q[slot][pixel * PIX_W +: PIX_W]);
        end
        next0 = next0 | ({PIX_W{pick0_land[pixel]}} & word[pixel * PIX_W +: PIX_W]);
        next1 = next1 | ({PIX_W{pick1_land[pixel]}} & word[pixel * PIX_W +: PIX_W]);
      end
    end

    // WINDOW
    logic [WIN_COLS-1:0][PIX_W-1:0]   window_q;
    logic [WIN_COLS+1:0][PIX_W-1:0]   extended;

    assign extended = {next1, next0, window_q};

    always_ff @(posedge clk) begin
      for (int col = 0; col < WIN_COLS; col++) begin
        if (shift_two_q) begin
          window_q[col] <= extended[col + 2];
        end else if (shift_one_q) begin
          window_q[col] <= extended[col + 1];
        end
      end
    end

    assign snap_pix[row] = window_q;

  end

  // SNAPSHOT SIDEBAND
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
      snap_eol <= 1'b0;
      snap_eos <= 1'b0;
      snap_eof <= 1'b0;
      snap_stripe <= 1'b0;
    end else begin
      snap_valid <= issue_q;
      snap_eol <= issue_q & pair_eol_q;
      snap_eos <= issue_q & pair_eos_q;
      snap_eof <= issue_q & pair_eof_q;
      snap_stripe <= pair_stripe_q;
    end
  end

  always_ff @(posedge clk) begin
    snap_k1 <= pair_k1_q;
    snap_fx0 <= pair_fx0_q;
    snap_fx1 <= pair_fx1_q;
    snap_fy <= pair_fy_q;
    snap_row_phase <= pair_row_phase_q;
    snap_col_phase <= pair_col_phase_q;
    snap_last <= pair_last_q;
    snap_t_blue <= pair_t_blue_q;
    snap_out0_t <= pair_out0_t_q;
  end

  // ACTIVITY
  logic reads_in_flight;

  assign reads_in_flight = (meta_valid_q != '0) | land_valid_q;
  assign dp_active = in_flight_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(line_active_q | next_valid_q | ~read_idle | reads_in_flight | issue_q | snap_valid | dp_active);
    end
  end

  // CHECKS
  // The checks arm in the first cycle of a reset. A simulation that starts every
  // flop at random can see rst low before the synchronizer has asserted it.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(land_valid_q && occupied_q == slots_t'(STAGE_WORDS)));
      assert (staged_q + staged_t'(push_now) >= staged_t'(pop));
      assert (!(issue_go && in_flight_q >= 5'(FIFO_DEPTH)));
    end
  end
`endif

endmodule
