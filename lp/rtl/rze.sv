// Raw-domain edge-directed zoom engine.
module rze
  import rze_pkg::*;
#(
  parameter int SITES = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [27:0] in_data,
  input  logic        in_eol,
  input  logic        in_eos,
  input  logic        in_eof,

  // output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [27:0] out_data,
  output logic        out_eol,
  output logic        out_eos,
  output logic        out_eof,

  // register ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic ring_clk;
  logic rst;
  logic ring_rst;
  logic ring_rst_core;
  logic por;

  rze_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (ring_clk)
  );

  rze_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst)
  );

  rze_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .rst   (ring_rst)
  );

  rze_reset_sync u_ring_reset_core (
    .clk   (clk_core),
    .rst_n (rst_ring_n),
    .rst   (ring_rst_core)
  );

  assign por = rst & ring_rst_core;

  // CLOCK GATES
  // Every gate is open during reset so that the synchronous resets act.
  logic datapath_clk;
  logic writer_clk;
  logic mbist_clk;
  logic dp_active;
  logic writer_clock_enable;
  logic bist_go;
  logic bist_busy;

  rze_icg u_datapath_gate (
    .clk         (clk_core),
    .enable      (dp_active | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  rze_icg u_writer_gate (
    .clk         (clk_core),
    .enable      (writer_clock_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  rze_icg u_mbist_gate (
    .clk         (clk_core),
    .enable      (bist_busy | bist_go | rst),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // REGISTER RING
  logic        cmd_req;
  logic [1:0]  cmd_code;
  cfg_t        cfg_pending;
  logic        cmd_ack;
  logic        stat_req;
  logic        stat_ack;
  status_t     stat_word;

  rze_ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .cmd_req        (cmd_req),
    .cmd_code       (cmd_code),
    .cfg_pending    (cfg_pending),
    .cmd_ack        (cmd_ack),
    .stat_req       (stat_req),
    .stat_ack       (stat_ack),
    .stat_word      (stat_word)
  );

  // STRIPE WRITER
  cfg_t                   wr_cfg;
  logic                   wr_cfg_valid;
  logic                   wr_cfg_take;
  logic                   wr_row_req;
  logic                   wr_row_grant;
  logic                   wr_word_valid;
  logic [WORD_ADDR_W-1:0] wr_word;
  logic [DATA_W-1:0]      wr_word_data;
  logic                   wr_row_done;
  logic                   wr_stripe_end;
  logic                   bist_hold;
  logic                   writer_idle;
  logic [5:0]             writer_errors;
  logic                   err_clear;

  rze_stripe_writer u_writer (
    .clk           (writer_clk),
    .rst           (rst),
    .por           (por),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_eol        (in_eol),
    .in_eos        (in_eos),
    .in_eof        (in_eof),
    .wr_cfg        (wr_cfg),
    .wr_cfg_valid  (wr_cfg_valid),
    .wr_cfg_take   (wr_cfg_take),
    .wr_row_req    (wr_row_req),
    .wr_row_grant  (wr_row_grant),
    .wr_word_valid (wr_word_valid),
    .wr_word       (wr_word),
    .wr_word_data  (wr_word_data),
    .wr_row_done   (wr_row_done),
    .wr_stripe_end (wr_stripe_end),
    .bist_hold     (bist_hold),
    .writer_idle   (writer_idle),
    .errors        (writer_errors),
    .err_clear     (err_clear),
    .clock_enable  (writer_clock_enable)
  );

  // STRIPE CONTROLLER
  logic [BUFFERS-1:0]       wr_en;
  logic [WORD_ADDR_W-1:0]   wr_addr;
  logic [DATA_W-1:0]        wr_data;
  cfg_t                     rd_cfg;
  logic                     line_valid;
  logic                     line_ready;
  logic [WIN_ROWS-1:0][2:0] line_buf;
  logic [5:0]               line_fy;
  logic                     line_row_phase;
  logic                     line_t_blue;
  logic                     line_out0_t;
  logic                     line_first;
  logic                     line_last;
  logic                     line_frame_end;
  logic                     line_stripe;
  logic                     line_done;
  logic                     window_idle;
  logic [1:0][PIX_W-1:0]    white_level;
  logic                     fifo_empty;
  logic                     fifo_aborted;
  logic                     fifo_clipped;
  logic                     bist_done;
  logic                     bist_pass;
  logic [MACROS-1:0]        bist_fail;

  rze_stripe_ctrl u_stripe_ctrl (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .cmd_req        (cmd_req),
    .cmd_code       (cmd_code),
    .cfg_pending    (cfg_pending),
    .cmd_ack        (cmd_ack),
    .stat_req       (stat_req),
    .stat_ack       (stat_ack),
    .stat_word      (stat_word),
    .wr_cfg         (wr_cfg),
    .wr_cfg_valid   (wr_cfg_valid),
    .wr_cfg_take    (wr_cfg_take),
    .wr_row_req     (wr_row_req),
    .wr_row_grant   (wr_row_grant),
    .wr_word_valid  (wr_word_valid),
    .wr_word        (wr_word),
    .wr_word_data   (wr_word_data),
    .wr_row_done    (wr_row_done),
    .wr_stripe_end  (wr_stripe_end),
    .bist_hold      (bist_hold),
    .writer_idle    (writer_idle),
    .writer_errors  (writer_errors),
    .err_clear      (err_clear),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_cfg         (rd_cfg),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_buf       (line_buf),
    .line_fy        (line_fy),
    .line_row_phase (line_row_phase),
    .line_t_blue    (line_t_blue),
    .line_out0_t    (line_out0_t),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_frame_end (line_frame_end),
    .line_stripe    (line_stripe),
    .line_done      (line_done),
    .window_idle    (window_idle),
    .white_level    (white_level),
    .fifo_empty     (fifo_empty),
    .fifo_aborted   (fifo_aborted),
    .fifo_clipped   (fifo_clipped),
    .bist_go        (bist_go),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

  // LINE BUFFERS AND MEMORY TEST
  logic [BUFFERS-1:0]              rd_en;
  logic [WORD_ADDR_W-1:0]          rd_addr;
  logic [BUFFERS-1:0][DATA_W-1:0]  rd_word;
  logic                            bist_sel;
  logic                            bist_ce;
  logic                            bist_we;
  logic [7:0]                      bist_addr;
  logic [WORD_W-1:0]               bist_wdata;
  logic [MACROS-1:0][WORD_W-1:0]   rd_data;

  rze_linebuf u_linebuf (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_word    (rd_word),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data)
  );

  rze_mbist u_mbist (
    .clk        (mbist_clk),
    .rst        (rst),
    .bist_go    (bist_go),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_fail)
  );

  // WINDOW
  logic [4:0]                                   fifo_free;
  logic                                         pair_valid;
  logic                                         snap_valid;
  logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIX_W-1:0] snap_pix;
  logic                                         snap_k1;
  logic [5:0]                                   snap_fx0;
  logic [5:0]                                   snap_fx1;
  logic [5:0]                                   snap_fy;
  logic                                         snap_row_phase;
  logic                                         snap_col_phase;
  logic                                         snap_t_blue;
  logic                                         snap_out0_t;
  logic                                         snap_eol;
  logic                                         snap_eos;
  logic                                         snap_eof;
  logic                                         snap_last;
  logic                                         snap_stripe;

  rze_window u_window (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_cfg         (rd_cfg),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_buf       (line_buf),
    .line_fy        (line_fy),
    .line_row_phase (line_row_phase),
    .line_t_blue    (line_t_blue),
    .line_out0_t    (line_out0_t),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_frame_end (line_frame_end),
    .line_stripe    (line_stripe),
    .line_done      (line_done),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_word        (rd_word),
    .fifo_free      (fifo_free),
    .pair_valid     (pair_valid),
    .snap_valid     (snap_valid),
    .snap_pix       (snap_pix),
    .snap_k1        (snap_k1),
    .snap_fx0       (snap_fx0),
    .snap_fx1       (snap_fx1),
    .snap_fy        (snap_fy),
    .snap_row_phase (snap_row_phase),
    .snap_col_phase (snap_col_phase),
    .snap_t_blue    (snap_t_blue),
    .snap_out0_t    (snap_out0_t),
    .snap_eol       (snap_eol),
    .snap_eos       (snap_eos),
    .snap_eof       (snap_eof),
    .snap_last      (snap_last),
    .snap_stripe    (snap_stripe),
    .idle           (window_idle),
    .dp_active      (dp_active)
  );

  // DATAPATH
  logic [SITES/2-1:0][2:0]            lane_q;
  logic [SITES/2-1:0][3:0]            lane_w;
  logic [1:0][1:0][1:0][PIX_W-1:0]    plane;
  logic [1:0][5:0]                    plane_fx;
  logic [5:0]                         plane_fy;
  logic [1:0][PIX_W-1:0]              pair_pix;
  logic                               pair_eol;
  logic                               pair_eos;
  logic                               pair_eof;
  logic                               pair_last;
  logic                               round_stripe;

  rze_direction #(
    .SITES (SITES)
  ) u_direction (
    .clk            (datapath_clk),
    .snap_pix       (snap_pix),
    .snap_row_phase (snap_row_phase),
    .snap_col_phase (snap_col_phase),
    .lane_q         (lane_q),
    .lane_w         (lane_w)
  );

  rze_recon #(
    .SITES (SITES)
  ) u_recon (
    .clk            (datapath_clk),
    .rst            (rst),
    .snap_valid     (snap_valid),
    .snap_pix       (snap_pix),
    .snap_k1        (snap_k1),
    .snap_fx0       (snap_fx0),
    .snap_fx1       (snap_fx1),
    .snap_fy        (snap_fy),
    .snap_row_phase (snap_row_phase),
    .snap_col_phase (snap_col_phase),
    .snap_t_blue    (snap_t_blue),
    .snap_out0_t    (snap_out0_t),
    .snap_eol       (snap_eol),
    .snap_eos       (snap_eos),
    .snap_eof       (snap_eof),
    .snap_last      (snap_last),
    .snap_stripe    (snap_stripe),
    .lane_w         (lane_w),
    .lane_q         (lane_q),
    .plane          (plane),
    .plane_fx       (plane_fx),
    .plane_fy       (plane_fy),
    .round_stripe   (round_stripe),
    .pair_valid     (pair_valid),
    .pair_eol       (pair_eol),
    .pair_eos       (pair_eos),
    .pair_eof       (pair_eof),
    .pair_last      (pair_last)
  );

  logic [1:0] over;

  rze_phase_interp u_interp0 (
    .clk         (datapath_clk),
    .plane       (plane[0]),
    .fx          (plane_fx[0]),
    .fy          (plane_fy),
    .white_level (white_level),
    .stripe      (round_stripe),
    .pix         (pair_pix[0]),
    .clip        (over[0])
  );

  rze_phase_interp u_interp1 (
    .clk         (datapath_clk),
    .plane       (plane[1]),
    .fx          (plane_fx[1]),
    .fy          (plane_fy),
    .white_level (white_level),
    .stripe      (round_stripe),
    .pix         (pair_pix[1]),
    .clip        (over[1])
  );

  // CLIP FLAG
  // One register for the pair, beside the pixels on the same datapath clock,
  // so that it stays with its pair when the clock stops. It has no reset: the
  // FIFO reads it only with pair_valid, which the reset clears.
  logic clip_q;

  always_ff @(posedge datapath_clk) begin
    clip_q <= over[0] | over[1];
  end

  // OUTPUT FIFO
  rze_out_fifo u_out_fifo (
    .clk        (clk_core),
    .rst        (rst),
    .por        (por),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_pix0  (pair_pix[0]),
    .pair_pix1  (pair_pix[1]),
    .pair_eol   (pair_eol),
    .pair_eos   (pair_eos),
    .pair_eof   (pair_eof),
    .pair_last  (pair_last),
    .fifo_free  (fifo_free),
    .fifo_empty (fifo_empty),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_eol    (out_eol),
    .out_eos    (out_eos),
    .out_eof    (out_eof),
    .pair_clip  (clip_q),
    .err_clear  (err_clear),
    .aborted    (fifo_aborted),
    .clipped    (fifo_clipped)
  );

  // SCAN
  // The chains are stitched after placement, so scan_out stays low until then.
  assign scan_out = '0;

endmodule
