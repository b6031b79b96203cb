// Shared types and constants of the zoom engine.
package rze_pkg;

  // SIZES
  localparam int PIX_W      = 14;
  localparam int WORD_PIX   = 4;
  localparam int WORD_W     = 64;
  localparam int DATA_W     = PIX_W * WORD_PIX;   // 56 bits of pixels per word
  localparam int BUFFERS    = 7;
  localparam int WIN_ROWS   = 6;
  localparam int WIN_COLS   = 9;
  localparam int MACROS     = 14;
  localparam int WORD_ADDR_W = 9;                // 512 words, bit 8 selects the hi macro
  localparam int FIFO_DEPTH = 16;

  // STRIPE CONFIGURATION
  typedef struct packed {
    logic [13:0] white_level;  // zero turns the clip off
    logic [11:0] in_width;
    logic [13:0] in_height;
    logic [12:0] out_width;
    logic [14:0] out_height;
    logic [16:0] step;       // 1.16
    logic [27:0] x_start;    // 12.16
    logic [29:0] y_start;    // 14.16
    logic        left_edge;
    logic        right_edge;
    logic [1:0]  in_cfa;     // {cy, cx}
    logic [1:0]  out_cfa;    // {cy, cx}
    logic        last;
  } cfg_t;

  // COMMANDS
  localparam logic [1:0] CMD_COMMIT = 2'd0;
  localparam logic [1:0] CMD_BIST   = 2'd1;
  localparam logic [1:0] CMD_CLEAR  = 2'd2;

  // CORE STATUS WORD
  typedef struct packed {
    logic        clipped;    // STATUS.CLIPPED
    logic [13:0] bist_fail;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass;
    logic [1:0]  queued;
    logic        active;
    logic [6:0]  errors;     // CORE_ERRORS bits 6:0
  } status_t;

  // CORE ERROR BITS
  localparam int ERR_SHORT_LINE   = 0;
  localparam int ERR_LONG_LINE    = 1;
  localparam int ERR_SHORT_STRIPE = 2;
  localparam int ERR_LONG_STRIPE  = 3;
  localparam int ERR_FRAME_MARKER = 4;
  localparam int ERR_RESYNC       = 5;
  localparam int ERR_ABORTED      = 6;

endpackage
