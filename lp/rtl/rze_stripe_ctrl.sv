// Stripe controller: command receiver, stripe queue, line sequencing and buffer bookkeeping.
module rze_stripe_ctrl
  import rze_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // command handshake from the ring node
  input  logic                            cmd_req,        // ring domain, synchronized here
  input  logic [1:0]                      cmd_code,
  input  cfg_t                            cfg_pending,
  output logic                            cmd_ack,

  // status handshake to the ring node
  input  logic                            stat_req,       // ring domain, synchronized here
  output logic                            stat_ack,
  output status_t                         stat_word,

  // stripe writer
  output cfg_t                            wr_cfg,
  output logic                            wr_cfg_valid,
  input  logic                            wr_cfg_take,
  input  logic                            wr_row_req,
  output logic                            wr_row_grant,   // one-cycle pulse
  input  logic                            wr_word_valid,
  input  logic [WORD_ADDR_W-1:0]          wr_word,
  input  logic [DATA_W-1:0]               wr_word_data,
  input  logic                            wr_row_done,
  input  logic                            wr_stripe_end,
  output logic                            bist_hold,
  input  logic                            writer_idle,
  input  logic [5:0]                      writer_errors,
  output logic                            err_clear,      // to the writer and the FIFO

  // line buffer write bus
  output logic [BUFFERS-1:0]              wr_en,
  output logic [WORD_ADDR_W-1:0]          wr_addr,
  output logic [DATA_W-1:0]               wr_data,

  // window
  output cfg_t                            rd_cfg,
  output logic                            line_valid,
  input  logic                            line_ready,
  output logic [WIN_ROWS-1:0][2:0]        line_buf,       // buffer of rows r0-2 to r0+3
  output logic [5:0]                      line_fy,
  output logic                            line_row_phase,
  output logic                            line_t_blue,
  output logic                            line_out0_t,
  output logic                            line_first,
  output logic                            line_last,
  output logic                            line_frame_end,
  output logic                            line_stripe,    // parity of the line's stripe
  input  logic                            line_done,
  input  logic                            window_idle,

  // interpolators
  output logic [1:0][PIX_W-1:0]           white_level,    // by stripe parity

  // output FIFO
  input  logic                            fifo_empty,
  input  logic                            fifo_aborted,
  input  logic                            fifo_clipped,

  // memory test
  output logic                            bist_go,        // one-cycle pulse
  input  logic                            bist_busy,
  input  logic                            bist_done,
  input  logic                            bist_pass,
  input  logic [MACROS-1:0]               bist_fail
);

  localparam int ROW_W = 14;
  localparam int LINE_W = 15;
  localparam int Y_W = 30;

  typedef logic [2:0] buf_t;
  typedef logic [1:0] ptr_t;   // queue pointer, one wrap bit over two entries

  typedef enum logic [2:0] {
    R_IDLE,
    R_MOD,
    R_BASE,
    R_MAP_A,
    R_MAP_B,
    R_OFFER,
    R_END,
    R_DRAIN
  } read_state_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_HOLD,
    B_START,
    B_RUN
  } bist_state_t;

  // (a + b) mod 7 for a and b in 0 to 6
  function automatic buf_t add7(input buf_t a, input buf_t b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 4'd7)
      sum = sum - 4'd7;
    return sum[2:0];
  endfunction

  // HANDSHAKE SYNCHRONIZERS
  logic cmd_req_sync;
  logic stat_req_sync;

  rze_sync #(.WIDTH(1)) u_cmd_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  rze_sync #(.WIDTH(1)) u_stat_sync (
    .clk (clk),
    .d   (stat_req),
    .q   (stat_req_sync)
  );

  // STRIPE QUEUE
  cfg_t        queue_q [2];
  ptr_t        commit_ptr_q;   // entries committed
  ptr_t        writer_ptr_q;   // entries taken by the writer
  ptr_t        reader_ptr_q;   // entries started by the output side
  ptr_t        queued;
  logic        queue_full;
  logic        writer_ahead;
  logic        reader_start;

  assign queued = commit_ptr_q - reader_ptr_q;
  assign queue_full = queued == 2'd2;
  assign writer_ahead = writer_ptr_q != reader_ptr_q;

  // The writer may run one stripe ahead of the output side and no further.
  assign wr_cfg = queue_q[writer_ptr_q[0]];
  assign wr_cfg_valid = (commit_ptr_q != writer_ptr_q) & ~writer_ahead;

  // COMMAND RECEIVER
  logic        cmd_ack_q;
  logic        cmd_open;
  logic        cmd_act;
  logic        commit;
  logic        bist_request;
  logic        clear_request;
  logic        err_clear_q;

  assign cmd_open = cmd_req_sync & ~cmd_ack_q;
  assign cmd_act = cmd_open & ((cmd_code != CMD_COMMIT) | ~queue_full);
  assign commit = cmd_act & (cmd_code == CMD_COMMIT);
  assign bist_request = cmd_act & (cmd_code == CMD_BIST);
  assign clear_request = cmd_act & (cmd_code == CMD_CLEAR);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ack_q <= 1'b0;
      err_clear_q <= 1'b0;
      commit_ptr_q <= '0;
    end else begin
      cmd_ack_q <= cmd_req_sync & (cmd_ack_q | cmd_act);
      err_clear_q <= clear_request;
      if (commit)
        commit_ptr_q <= commit_ptr_q + 1'b1;
    end
  end

  // The pending registers are held by the node while its request is high,
  // and the request is seen here only through the synchronizer. The queue
  // takes a clock only while a command is open, since the commit itself
  // rests on the ring domain's command code and cannot time a gate.
  logic queue_clk;

  rze_icg u_queue_gate (
    .clk         (clk),
    .enable      (cmd_open),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (commit)
      queue_q[commit_ptr_q[0]] <= cfg_pending;
  end

  assign cmd_ack = cmd_ack_q;
  assign err_clear = err_clear_q;

  // WRITER CONTEXT
  buf_t             grant_buf_q;      // buffer of the next row granted
  buf_t             write_buf_q;      // buffer of the row being written
  logic [3:0]       occupied_q;       // buffers granted and not released
  logic             grant_q;
  buf_t             wr_base_q;
  logic [ROW_W-1:0] wr_rows_q;
  logic             wr_ended_q;
  buf_t             wr_last_buf_q;
  logic [ROW_W-1:0] wr_last_row_q;
  buf_t             wr_base_d;
  logic [ROW_W-1:0] wr_rows_d;
  logic             wr_ended_d;
  buf_t             wr_last_buf_d;
  logic [ROW_W-1:0] wr_last_row_d;
  logic             release_row;

  always_comb begin
    wr_base_d = wr_base_q;
    wr_rows_d = wr_rows_q;
    wr_ended_d = wr_ended_q;
    wr_last_buf_d = wr_last_buf_q;
    wr_last_row_d = wr_last_row_q;
    if (wr_cfg_take) begin
      wr_base_d = grant_buf_q;
      wr_rows_d = '0;
      wr_ended_d = 1'b0;
    end
    if (wr_row_done) begin
      wr_rows_d = wr_rows_q + 1'b1;
      wr_last_buf_d = write_buf_q;
      wr_last_row_d = wr_rows_q;
    end
    if (wr_stripe_end)
      wr_ended_d = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_ptr_q <= '0;
      grant_q <= 1'b0;
      grant_buf_q <= '0;
      write_buf_q <= '0;
      occupied_q <= '0;
      wr_rows_q <= '0;
      wr_ended_q <= 1'b0;
    end else begin
      if (wr_cfg_take)
        writer_ptr_q <= writer_ptr_q + 1'b1;
      grant_q <= wr_row_req & ~grant_q & ((occupied_q != 4'd7) | release_row);
      if (grant_q)
        grant_buf_q <= add7(grant_buf_q, 3'd1);
      if (wr_row_done)
        write_buf_q <= add7(write_buf_q, 3'd1);
      occupied_q <= occupied_q + {3'b0, grant_q} - {3'b0, release_row};
      wr_rows_q <= wr_rows_d;
      wr_ended_q <= wr_ended_d;
    end
  end

  always_ff @(posedge clk) begin
    wr_base_q <= wr_base_d;
    wr_last_buf_q <= wr_last_buf_d;
    wr_last_row_q <= wr_last_row_d;
  end

  assign wr_row_grant = grant_q;

  // WRITE BUS
  logic [BUFFERS-1:0]     wr_en_q;
  logic [WORD_ADDR_W-1:0] wr_addr_q;
  logic [DATA_W-1:0]      wr_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      wr_en_q <= '0;
    else
      wr_en_q <= {{(BUFFERS-1){1'b0}}, wr_word_valid} << write_buf_q;
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_word;
    wr_data_q <= wr_word_data;
  end

  assign wr_en = wr_en_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  // READER CONTEXT
  read_state_t      rd_state_q;
  cfg_t             rd_cfg_q;
  buf_t             rd_base_q;
  logic [ROW_W-1:0] rd_rows_q;
  logic             rd_ended_q;
  buf_t             rd_last_buf_q;
  logic [ROW_W-1:0] free_row_q;       // oldest row of the stripe still held
  logic             follow_writer;
  logic             rd_complete;
  logic             rd_final;
  logic [ROW_W-1:0] rd_last_row_q;    // h, the last stored row

  // While both sides work on one stripe the reader sees the writer's progress.
  assign follow_writer = reader_start | (~writer_ahead & ~wr_cfg_take & (rd_state_q != R_IDLE));
  assign rd_complete = rd_rows_q == rd_cfg_q.in_height;
  assign rd_final = rd_ended_q | rd_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rows_q <= '0;
      rd_ended_q <= 1'b0;
    end else if (follow_writer) begin
      rd_rows_q <= wr_rows_d;
      rd_ended_q <= wr_ended_d;
    end
  end

  always_ff @(posedge clk) begin
    if (follow_writer) begin
      rd_base_q <= wr_base_d;
      rd_last_buf_q <= wr_last_buf_d;
      rd_last_row_q <= wr_last_row_d;
    end
    if (reader_start)
      rd_cfg_q <= queue_q[reader_ptr_q[0]];
  end

  assign rd_cfg = rd_cfg_q;

  // WHITE LEVELS
  // The low bit of the reader pointer is the parity of the stripe started
  // last. Each stripe's level is held in the entry of its parity, because the
  // last line of a stripe can still be in the datapath after the next starts.
  logic [PIX_W-1:0] white_level_q [2];

  always_ff @(posedge clk) begin
    if (reader_start)
      white_level_q[~reader_ptr_q[0]] <= queue_q[reader_ptr_q[0]].white_level;
  end

  assign white_level = {white_level_q[1], white_level_q[0]};

  // LINE SEQUENCE
  logic [Y_W-1:0]    y_q;
  logic [LINE_W-1:0] line_q;
  buf_t              r0_buf_q;        // buffer of row r0 before the border map
  logic [4:0]        r0_digits_q;     // r0 folded in base 8, for r0 mod 7
  logic [1:0]        lines_out_q;     // lines handed and not done
  logic [ROW_W-1:0]  line_low_q [2];  // lowest row of each line handed
  logic              low_head_q;
  logic              line_valid_q;
  logic              hand;
  logic              last_line;
  logic [ROW_W-1:0]  r0;
  logic [Y_W-1:0]    y_next;
  logic              r0_step;
  logic [4:0]        r0_digits;
  logic [3:0]        r0_fold;
  buf_t              r0_mod;

  assign r0 = y_q[Y_W-1:16];
  assign hand = line_valid_q & line_ready;
  assign last_line = line_q == rd_cfg_q.out_height - 1'b1;
  assign reader_start = (rd_state_q == R_IDLE) & writer_ahead;
  assign y_next = y_q + {{(Y_W-17){1'b0}}, rd_cfg_q.step};
  assign r0_step = y_next[16] != y_q[16];

  // r0 mod 7 by summing its octal digits, since 8 is 1 mod 7
  assign r0_digits = {2'b0, r0[2:0]} + {2'b0, r0[5:3]} + {2'b0, r0[8:6]} + {2'b0, r0[11:9]}
                   + {3'b0, r0[13:12]};
  assign r0_fold = {1'b0, r0_digits_q[2:0]} + {2'b0, r0_digits_q[4:3]};
  assign r0_mod = (r0_fold >= 4'd7) ? 3'(r0_fold - 4'd7) : r0_fold[2:0];

  // ROW MAP, FIRST STAGE
  // Rows above the stripe mirror about row 0. Rows below the last stored
  // row h mirror about it when the stripe is complete, and otherwise repeat
  // rows h and h-1 with their colour phase.
  logic signed [ROW_W:0] r0_minus_h;
  logic [ROW_W-1:0]      lw;
  logic [WIN_ROWS-1:0]   map_beyond_q;
  logic [1:0]            map_top_q;
  logic                  map_r0_odd_q;
  logic                  map_short_q;
  logic                  map_h_zero_q;
  logic                  map_h_odd_q;
  logic [1:0]            map_over_q;    // r0 - h, low bits
  logic                  map_ready_q;
  logic [ROW_W-1:0]      map_low_q;
  logic                  map_final_q;   // rd_final as map_low_q saw it
  logic [WIN_ROWS-1:0]   beyond;
  logic [1:0]            top;

  assign r0_minus_h = signed'({1'b0, r0}) - signed'({1'b0, rd_last_row_q});
  assign top[0] = r0 < 14'd2;
  assign top[1] = r0 == 14'd0;

  always_comb begin
    beyond[0] = top[0] ? rd_final & ((rd_last_row_q == 14'd0) | ((rd_last_row_q == 14'd1) & top[1]))
                       : rd_final & (r0_minus_h >= 3);
    beyond[1] = top[1] ? rd_final & (rd_last_row_q == 14'd0)
                       : rd_final & (r0_minus_h >= 2);
    for (int i = 2; i < WIN_ROWS; i++)
      beyond[i] = rd_final & (r0_minus_h >= signed'((ROW_W+1)'(3 - i)));
  end


  always_comb begin
    if (r0 <= 14'd2)
      lw = '0;
    else if (rd_final && rd_complete && r0_minus_h == 0)
      lw = r0 - 14'd3;
    else if (rd_final && !rd_complete && r0_minus_h >= -2) begin
      if (rd_last_row_q == 14'd0)
        lw = '0;
      else if (r0_minus_h <= 1)
        lw = r0 - 14'd2;
      else
        lw = rd_last_row_q - 14'd1;
    end else
      lw = r0 - 14'd2;
  end

  always_ff @(posedge clk) begin
    map_beyond_q <= beyond;
    map_top_q <= top;
    map_r0_odd_q <= r0[0];
    map_short_q <= ~rd_complete;
    map_h_zero_q <= rd_last_row_q == 14'd0;
    map_h_odd_q <= rd_last_row_q[0];
    map_over_q <= r0_minus_h[1:0];
    map_ready_q <= rd_final | (signed'({1'b0, rd_rows_q}) - signed'({1'b0, r0}) >= 4);
    map_low_q <= lw;
    map_final_q <= rd_final;
  end

  // ROW MAP, SECOND STAGE
  buf_t [WIN_ROWS-1:0] row_buf;

  always_comb begin
    for (int i = 0; i < WIN_ROWS; i++) begin
      logic [1:0] over;
      over = map_over_q + 2'(i + 2);
      if (map_beyond_q[i] && map_short_q)
        row_buf[i] = add7(rd_last_buf_q, (map_h_zero_q | ~(map_r0_odd_q ^ map_h_odd_q ^ i[0])) ? 3'd0 : 3'd6);
      else if (map_beyond_q[i])
        row_buf[i] = add7(rd_last_buf_q, 3'd7 - {1'b0, over});
      else if (i < 2 && map_top_q[i])
        row_buf[i] = add7(rd_base_q, 3'(2 - i) - {2'b0, map_r0_odd_q});
      else
        row_buf[i] = add7(r0_buf_q, 3'((i + 5) % 7));
    end
  end

  // LINE OUTPUTS
  logic [WIN_ROWS-1:0][2:0] line_buf_q;
  logic [5:0]               line_fy_q;
  logic                     line_row_phase_q;
  logic                     line_t_blue_q;
  logic                     line_out0_t_q;
  logic                     line_first_q;
  logic                     line_last_q;
  logic                     line_frame_end_q;
  logic                     line_stripe_q;

  always_ff @(posedge clk) begin
    if (rd_state_q == R_MAP_B) begin
      line_buf_q <= row_buf;
      line_fy_q <= y_q[15:10];
      line_row_phase_q <= r0[0] ^ rd_cfg_q.in_cfa[1];
      line_t_blue_q <= line_q[0] ^ rd_cfg_q.out_cfa[1];
      line_out0_t_q <= ~(line_q[0] ^ rd_cfg_q.out_cfa[1] ^ rd_cfg_q.out_cfa[0]);
      line_first_q <= line_q == '0;
      line_last_q <= last_line;
      line_frame_end_q <= last_line & rd_cfg_q.last;
      line_stripe_q <= reader_ptr_q[0];
    end
  end

  assign line_valid = line_valid_q;
  assign line_buf = line_buf_q;
  assign line_fy = line_fy_q;
  assign line_row_phase = line_row_phase_q;
  assign line_t_blue = line_t_blue_q;
  assign line_out0_t = line_out0_t_q;
  assign line_first = line_first_q;
  assign line_last = line_last_q;
  assign line_frame_end = line_frame_end_q;
  assign line_stripe = line_stripe_q;

  // BUFFER RELEASE
  // Rows leave in the order they were granted. A row goes once no handed or
  // waiting line needs it, in the cycle of the line_done that frees it. Until the stripe ends, its last two stored rows
  // stay, because a short stripe repeats them.
  // A waiting line's lowest row is registered, so it is judged with the end of
  // the stripe as that register saw it. With the live end, the cycle in which
  // a short stripe ends would free a repeated row against a stale lowest row.
  logic [1:0]        lines_left;      // lines still held after this cycle
  logic              low_known;
  logic [ROW_W-1:0]  low_row;
  logic              low_final;

  assign lines_left = lines_out_q - {1'b0, line_done};
  assign low_known = (lines_left != 2'd0) | (rd_state_q == R_MAP_B) | (rd_state_q == R_OFFER);
  assign low_row = (lines_left != 2'd0) ? line_low_q[low_head_q ^ line_done] : map_low_q;
  assign low_final = (lines_left != 2'd0) ? rd_final : map_final_q;
  assign release_row = (rd_state_q == R_DRAIN) ? (free_row_q < rd_rows_q)
                     : low_known & (free_row_q < low_row)
                       & (low_final | ({1'b0, free_row_q} + 15'd3 <= {1'b0, rd_rows_q}));

  // READER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_state_q <= R_IDLE;
      reader_ptr_q <= '0;
      line_valid_q <= 1'b0;
      lines_out_q <= '0;
      low_head_q <= 1'b0;
      free_row_q <= '0;
    end else begin
      lines_out_q <= lines_out_q + {1'b0, hand} - {1'b0, line_done};
      if (line_done)
        low_head_q <= ~low_head_q;
      if (release_row)
        free_row_q <= free_row_q + 1'b1;

      case (rd_state_q)
        R_IDLE:
          if (reader_start) begin
            reader_ptr_q <= reader_ptr_q + 1'b1;
            free_row_q <= '0;
            rd_state_q <= R_MOD;
          end
        R_MOD:
          rd_state_q <= R_BASE;
        R_BASE:
          rd_state_q <= R_MAP_A;
        R_MAP_A:
          rd_state_q <= R_MAP_B;
        R_MAP_B:
          if (map_ready_q && lines_out_q != 2'd2) begin
            line_valid_q <= 1'b1;
            rd_state_q <= R_OFFER;
          end
        R_OFFER:
          if (hand) begin
            line_valid_q <= 1'b0;
            rd_state_q <= last_line ? R_END : R_MAP_A;
          end
        R_END:
          if (lines_out_q == 2'd0)
            rd_state_q <= R_DRAIN;
        R_DRAIN:
          if (rd_final && free_row_q == rd_rows_q)
            rd_state_q <= R_IDLE;
      endcase
    end
  end

  // position of the line, advanced with each line handed
  always_ff @(posedge clk) begin
    if (reader_start) begin
      y_q <= queue_q[reader_ptr_q[0]].y_start;
      line_q <= '0;
    end else if (hand) begin
      y_q <= y_next;
      line_q <= line_q + 1'b1;
    end
    if (rd_state_q == R_MOD)
      r0_digits_q <= r0_digits;
    if (rd_state_q == R_BASE)
      r0_buf_q <= add7(rd_base_q, r0_mod);
    else if (hand && r0_step)
      r0_buf_q <= add7(r0_buf_q, 3'd1);
    if (hand)
      line_low_q[low_head_q ^ lines_out_q[0]] <= map_low_q;
  end

  // MEMORY TEST START
  bist_state_t bist_state_q;
  logic        bist_go_q;
  logic        bist_ready;

  // The test starts once every received stripe is out of the FIFO.
  assign bist_ready = writer_idle & ~writer_ahead & (rd_state_q == R_IDLE) & window_idle & fifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state_q <= B_IDLE;
      bist_go_q <= 1'b0;
    end else begin
      bist_go_q <= 1'b0;
      case (bist_state_q)
        B_IDLE:
          if (bist_request)
            bist_state_q <= B_HOLD;
        B_HOLD:
          if (bist_ready) begin
            bist_go_q <= 1'b1;
            bist_state_q <= B_START;
          end
        B_START:
          if (bist_busy)
            bist_state_q <= B_RUN;
        B_RUN:
          if (!bist_busy)
            bist_state_q <= B_IDLE;
      endcase
    end
  end

  assign bist_hold = bist_state_q != B_IDLE;
  assign bist_go = bist_go_q;

  // STATUS
  status_t status;
  logic    stat_ack_q;
  status_t stat_word_q;

  always_comb begin
    status.bist_fail = bist_fail;
    status.bist_busy = bist_hold | bist_busy;
    status.bist_done = bist_done;
    status.bist_pass = bist_pass;
    status.queued = queued;
    status.active = ~writer_idle | (rd_state_q != R_IDLE) | ~window_idle | ~fifo_empty;
    status.errors = {fifo_aborted, writer_errors};
    status.clipped = fifo_clipped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_ack_q <= 1'b0;
      stat_word_q <= '0;
    end else begin
      stat_ack_q <= stat_req_sync;
      if (stat_req_sync && !stat_ack_q)
        stat_word_q <= status;
    end
  end

  assign stat_ack = stat_ack_q;
  assign stat_word = stat_word_q;

endmodule
