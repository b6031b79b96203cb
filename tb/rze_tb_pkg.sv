package rze_tb_pkg;

  // FAULT INJECTION
  int fault_macro = -1;          // macro index 0 to 13, -1 for none
  int fault_bit = 0;
  int fault_address = -1;        // -1 for every address
  bit fault_value = 1'b0;
  int unsigned macros_seen = 0;  // one bit for each macro model that found its index
  int macro_models = 0;

  // RING PACKETS
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd3;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_COMMAND_OPEN = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h03;

  // REGISTER MAP
  localparam int CONFIG_BYTES = 20;
  localparam logic [7:0] REG_IN_WIDTH = 8'h00;
  localparam logic [7:0] REG_IN_HEIGHT = 8'h02;
  localparam logic [7:0] REG_OUT_WIDTH = 8'h04;
  localparam logic [7:0] REG_OUT_HEIGHT = 8'h06;
  localparam logic [7:0] REG_STEP = 8'h08;
  localparam logic [7:0] REG_X_START = 8'h0B;
  localparam logic [7:0] REG_Y_START = 8'h0F;
  localparam logic [7:0] REG_FLAGS = 8'h13;
  localparam logic [7:0] REG_COMMAND = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h21;
  localparam logic [7:0] REG_RING_ERRORS = 8'h22;
  localparam logic [7:0] REG_CORE_ERRORS = 8'h23;
  localparam logic [7:0] REG_BIST_FAIL_LOW = 8'h24;
  localparam logic [7:0] REG_BIST_FAIL_HIGH = 8'h25;

  localparam logic [7:0] COMMAND_COMMIT = 8'h01;
  localparam logic [7:0] COMMAND_BIST_START = 8'h02;
  localparam logic [7:0] COMMAND_CLEAR = 8'h04;

  localparam int STATUS_OPEN = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_ACTIVE = 6;

  localparam logic [7:0] WRITE_REFUSED = 8'h01;
  localparam logic [7:0] GEOMETRY = 8'h02;
  localparam logic [7:0] BAD_COMMAND = 8'h04;
  localparam logic [7:0] BAD_ADDRESS = 8'h08;

  localparam logic [7:0] SHORT_LINE = 8'h01;
  localparam logic [7:0] LONG_LINE = 8'h02;
  localparam logic [7:0] SHORT_STRIPE = 8'h04;
  localparam logic [7:0] LONG_STRIPE = 8'h08;
  localparam logic [7:0] FRAME_MARKER = 8'h10;
  localparam logic [7:0] RESYNC = 8'h20;
  localparam logic [7:0] ABORTED = 8'h40;

  localparam logic [6:0] FLAG_LEFT = 7'h01;
  localparam logic [6:0] FLAG_RIGHT = 7'h02;
  localparam logic [6:0] FLAG_LAST = 7'h40;

  // implemented bits of each byte
  localparam logic [7:0] CONFIG_MASK [CONFIG_BYTES] = '{
    8'hFF, 8'h0F, 8'hFF, 8'h3F, 8'hFF, 8'h1F, 8'hFF, 8'h7F, 8'hFF, 8'hFF,
    8'h01, 8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'hFF, 8'hFF, 8'hFF, 8'h3F, 8'h7F
  };

  // STREAM BEATS
  localparam logic [31:0] BEAT_END = 32'h1000_0000;
  localparam int BEAT_EOF = 31;
  localparam int BEAT_EOS = 30;
  localparam int BEAT_EOL = 29;

  // STRIPE CONFIGURATION
  typedef logic [CONFIG_BYTES-1:0][7:0] config_t;

  function automatic int in_width(config_t c);
    return int'({c[1][3:0], c[0]});
  endfunction

  function automatic int in_height(config_t c);
    return int'({c[3][5:0], c[2]});
  endfunction

  function automatic int out_width(config_t c);
    return int'({c[5][4:0], c[4]});
  endfunction

  function automatic int out_height(config_t c);
    return int'({c[7][6:0], c[6]});
  endfunction

  function automatic longint step(config_t c);
    return longint'({c[10][0], c[9], c[8]});
  endfunction

  function automatic longint x_start(config_t c);
    return longint'({c[14][3:0], c[13], c[12], c[11]});
  endfunction

  function automatic longint y_start(config_t c);
    return longint'({c[18][5:0], c[17], c[16], c[15]});
  endfunction

  function automatic logic [6:0] flags(config_t c);
    return c[19][6:0];
  endfunction

  function automatic config_t make_config(int iw, int ih, int ow, int oh, longint s, longint x, longint y, logic [6:0] f);
    config_t c;
    c[0] = iw[7:0];
    c[1] = {4'd0, iw[11:8]};
    c[2] = ih[7:0];
    c[3] = {2'd0, ih[13:8]};
    c[4] = ow[7:0];
    c[5] = {3'd0, ow[12:8]};
    c[6] = oh[7:0];
    c[7] = {1'b0, oh[14:8]};
    c[8] = s[7:0];
    c[9] = s[15:8];
    c[10] = {7'd0, s[16]};
    c[11] = x[7:0];
    c[12] = x[15:8];
    c[13] = x[23:16];
    c[14] = {4'd0, x[27:24]};
    c[15] = y[7:0];
    c[16] = y[15:8];
    c[17] = y[23:16];
    c[18] = {2'd0, y[29:24]};
    c[19] = {1'b0, f};
    return c;
  endfunction

  function automatic config_t with_flags(config_t c, logic [6:0] f);
    c[19] = {1'b0, f};
    return c;
  endfunction

  // commit geometry rules
  function automatic bit geometry_legal(config_t c);
    int iw = in_width(c);
    int ih = in_height(c);
    int ow = out_width(c);
    int oh = out_height(c);
    longint s = step(c);
    longint x = x_start(c);
    longint y = y_start(c);
    logic [6:0] f = flags(c);
    if (iw < 16 || iw > 2048 || iw % 2 != 0) return 0;
    if (ih < 8 || ih > 16383) return 0;
    if (ow < 2 || ow > 4096 || ow % 2 != 0) return 0;
    if (oh < 1 || oh > 32767) return 0;
    if (s < 64'h8000 || s > 64'h10000) return 0;
    if (((x + longint'(ow - 1) * s) >> 16) > longint'(iw - 1)) return 0;
    if (((y + longint'(oh - 1) * s) >> 16) > longint'(ih - 1)) return 0;
    if (!f[0] && (x >> 16) < 3) return 0;
    if (!f[1] && ((x + longint'(ow - 2) * s) >> 16) + 5 > longint'(iw - 1)) return 0;
    return 1;
  endfunction

  // BUFFER RELEASE
  localparam int BUFFERS = 7;

  // stored row read for window row `row`, last_row being the last stored row
  function automatic int map_row(int row, int height, int last_row);
    if (row < 0) row = -row;
    if (row <= last_row) return row;
    if (last_row == height - 1) return 2 * (height - 1) - row;
    if (last_row == 0) return 0;
    return last_row - (row - last_row) % 2;
  endfunction

  function automatic int lowest_row(config_t c, int last_row, int line);
    int r0 = int'((y_start(c) + longint'(line) * step(c)) >> 16);
    int low = map_row(r0 - 2, in_height(c), last_row);
    for (int i = 1; i < 6; i++) begin
      int row = map_row(r0 - 2 + i, in_height(c), last_row);
      if (row < low) low = row;
    end
    return low;
  endfunction

  // buffers a stripe still holds once output line `line` is read, -1 being before the first line
  function automatic int rows_held(config_t c, int last_row, int line);
    if (line >= out_height(c) - 1) return 0;
    return last_row + 1 - lowest_row(c, last_row, line + 1);
  endfunction

  function automatic string describe(config_t c);
    return $sformatf("in %0dx%0d out %0dx%0d step %05h x %07h y %08h flags %02h",
                     in_width(c), in_height(c), out_width(c), out_height(c),
                     step(c), x_start(c), y_start(c), flags(c));
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that every simulator gives the same stimulus for a seed.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
