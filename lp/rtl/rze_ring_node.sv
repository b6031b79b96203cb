// Register ring node: packet forwarding, configuration registers and the handshakes into the core.
module rze_ring_node
  import rze_pkg::*;
(
  input  logic        clk,          // ring clock, after the test clock mux
  input  logic        rst,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,

  // command handshake
  output logic        cmd_req,
  output logic [1:0]  cmd_code,
  output cfg_t        cfg_pending,
  input  logic        cmd_ack,      // core domain, synchronized here

  // status handshake
  output logic        stat_req,
  input  logic        stat_ack,     // core domain, synchronized here
  input  status_t     stat_word
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_COMMAND     = 8'h20;
  localparam logic [7:0] ADDR_STATUS      = 8'h21;
  localparam logic [7:0] ADDR_RING_ERRORS = 8'h22;
  localparam logic [7:0] ADDR_CORE_ERRORS = 8'h23;
  localparam logic [7:0] ADDR_BIST_FAIL   = 8'h24;
  localparam logic [7:0] ADDR_BIST_FAIL_H = 8'h25;
  localparam logic [7:0] ADDR_LAST_CFG    = 8'h13;
  localparam logic [7:0] ADDR_WHITE_LEVEL = 8'h16;
  localparam logic [7:0] ADDR_WHITE_LEVEL_H = 8'h17;

  // WRITE STATUS
  localparam logic [7:0] WRITE_DONE     = 8'h00;
  localparam logic [7:0] WRITE_OPEN     = 8'h01;
  localparam logic [7:0] WRITE_ADDRESS  = 8'h02;
  localparam logic [7:0] WRITE_COMMAND  = 8'h03;

  // RING ERROR BITS
  localparam int RERR_WRITE_REFUSED = 0;
  localparam int RERR_GEOMETRY      = 1;
  localparam int RERR_BAD_COMMAND   = 2;
  localparam int RERR_BAD_ADDRESS   = 3;

  localparam int ACC_W = 33;

  typedef enum logic [1:0] {
    C_IDLE,
    C_CHECK,
    C_REQUEST,
    C_RELEASE
  } cmd_state_t;

  // HANDSHAKE SYNCHRONIZERS
  logic cmd_ack_sync;
  logic stat_ack_sync;

  rze_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  rze_sync #(.WIDTH(1)) u_stat_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  // DELAYED RESET
  // The pending registers and the command code are cleared two cycles after
  // the request, so that the core still reads them whole after a request it
  // saw just before the reset.
  logic rst_late1_q;
  logic rst_late2_q;

  always_ff @(posedge clk) begin
    rst_late1_q <= rst;
    rst_late2_q <= rst_late1_q;
  end

  // PACKET DECODE
  logic [1:0] index_q;        // index of the next byte after byte 0, 3 past byte 2
  logic       here_q;         // request addressed to this node, not yet executed
  logic       here_write_q;
  logic [7:0] addr_q;
  logic [1:0] index;
  logic [1:0] op;
  logic [5:0] hop;
  logic       request;
  logic       execute;
  logic       exec_write;
  logic       exec_read;

  assign index = ring_in_sop ? 2'd0 : index_q;
  assign op = ring_in_data[7:6];
  assign hop = ring_in_data[5:0];
  assign request = ~op[1];
  assign execute = ring_in_valid & ~rst & (index == 2'd2) & here_q;
  assign exec_write = execute & here_write_q;
  assign exec_read = execute & ~here_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_q <= 2'd3;
      here_q <= 1'b0;
    end else if (ring_in_valid) begin
      index_q <= (index == 2'd3) ? 2'd3 : index + 2'd1;
      if (index == 2'd0)
        here_q <= request & (hop == 6'd0);
      else if (index == 2'd2)
        here_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && index == 2'd0)
      here_write_q <= ~op[0];
    if (ring_in_valid && index == 2'd1)
      addr_q <= ring_in_data;
  end

  // COMMAND STATE
  cmd_state_t cmd_state_q;
  logic       cmd_req_q;
  logic [1:0] cmd_code_q;
  logic       cmd_open;
  logic       check_pass;
  logic       check_done;

  assign cmd_open = (cmd_state_q != C_IDLE) | cmd_ack_sync;

  // WRITE DECODE
  logic       cfg_address;
  logic       cfg_write;
  logic       command_ok;
  logic       command_write;
  logic [7:0] write_status;
  logic [3:0] ring_errors_q;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic       level_address;
  logic       level_write;

  assign cfg_address = addr_q <= ADDR_LAST_CFG;
  assign level_address = (addr_q == ADDR_WHITE_LEVEL) | (addr_q == ADDR_WHITE_LEVEL_H);
  assign command_ok = (ring_in_data == 8'h01) | (ring_in_data == 8'h02) | (ring_in_data == 8'h04);

  always_comb begin
    write_status = WRITE_DONE;
    error_set = '0;
    error_clear = '0;
    cfg_write = 1'b0;
    command_write = 1'b0;
    if (cfg_address) begin
      if (cmd_open) begin
        write_status = WRITE_OPEN;
        error_set[RERR_WRITE_REFUSED] = exec_write;
      end else
        cfg_write = exec_write;
    end else if (addr_q == ADDR_COMMAND) begin
      if (cmd_open) begin
        write_status = WRITE_OPEN;
        error_set[RERR_WRITE_REFUSED] = exec_write;
      end else if (!command_ok) begin
        write_status = WRITE_COMMAND;
        error_set[RERR_BAD_COMMAND] = exec_write;
      end else
        command_write = exec_write;
    end else if (addr_q == ADDR_RING_ERRORS)
      error_clear = {4{exec_write}} & ring_in_data[3:0];
    else begin
      write_status = WRITE_ADDRESS;
      error_set[RERR_BAD_ADDRESS] = exec_write;
    end
    error_set[RERR_GEOMETRY] = check_done & ~check_pass;

    // WHITE LEVEL
    // 0x16 and 0x17 take the unused-address branch above, so their outcome
    // is set here, after it.
    level_write = 1'b0;
    if (level_address) begin
      write_status = cmd_open ? WRITE_OPEN : WRITE_DONE;
      error_set[RERR_WRITE_REFUSED] = exec_write & cmd_open;
      error_set[RERR_BAD_ADDRESS] = 1'b0;
      level_write = exec_write & ~cmd_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_errors_q <= '0;
    else
      ring_errors_q <= (ring_errors_q & ~error_clear) | error_set;
  end

  // PENDING REGISTERS
  cfg_t cfg_q;

  always_ff @(posedge clk) begin
    if (rst_late2_q)
      cfg_q <= '0;
    else if (cfg_write) begin
      case (addr_q[4:0])
        5'h00: cfg_q.in_width[7:0] <= ring_in_data;
        5'h01: cfg_q.in_width[11:8] <= ring_in_data[3:0];
        5'h02: cfg_q.in_height[7:0] <= ring_in_data;
        5'h03: cfg_q.in_height[13:8] <= ring_in_data[5:0];
        5'h04: cfg_q.out_width[7:0] <= ring_in_data;
        5'h05: cfg_q.out_width[12:8] <= ring_in_data[4:0];
        5'h06: cfg_q.out_height[7:0] <= ring_in_data;
        5'h07: cfg_q.out_height[14:8] <= ring_in_data[6:0];
        5'h08: cfg_q.step[7:0] <= ring_in_data;
        5'h09: cfg_q.step[15:8] <= ring_in_data;
        5'h0A: cfg_q.step[16] <= ring_in_data[0];
        5'h0B: cfg_q.x_start[7:0] <= ring_in_data;
        5'h0C: cfg_q.x_start[15:8] <= ring_in_data;
        5'h0D: cfg_q.x_start[23:16] <= ring_in_data;
        5'h0E: cfg_q.x_start[27:24] <= ring_in_data[3:0];
        5'h0F: cfg_q.y_start[7:0] <= ring_in_data;
        5'h10: cfg_q.y_start[15:8] <= ring_in_data;
        5'h11: cfg_q.y_start[23:16] <= ring_in_data;
        5'h12: cfg_q.y_start[29:24] <= ring_in_data[5:0];
        default: {cfg_q.last, cfg_q.out_cfa, cfg_q.in_cfa, cfg_q.right_edge, cfg_q.left_edge} <= ring_in_data[6:0];
      endcase
    end else if (level_write) begin
      if (addr_q[0])
        cfg_q.white_level[13:8] <= ring_in_data[5:0];
      else
        cfg_q.white_level[7:0] <= ring_in_data;
    end
  end

  assign cfg_pending = cfg_q;

  // STATUS COPY
  status_t stat_copy_q;
  logic    stat_req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_req_q <= 1'b0;
      stat_copy_q <= '0;
    end else begin
      stat_req_q <= ~stat_ack_sync;
      if (stat_req_q && stat_ack_sync)
        stat_copy_q <= stat_word;
    end
  end

  assign stat_req = stat_req_q;

  // READ DATA
  logic [7:0] read_value;

  always_comb begin
    case (addr_q)
      8'h00: read_value = cfg_q.in_width[7:0];
      8'h01: read_value = {4'b0, cfg_q.in_width[11:8]};
      8'h02: read_value = cfg_q.in_height[7:0];
      8'h03: read_value = {2'b0, cfg_q.in_height[13:8]};
      8'h04: read_value = cfg_q.out_width[7:0];
      8'h05: read_value = {3'b0, cfg_q.out_width[12:8]};
      8'h06: read_value = cfg_q.out_height[7:0];
      8'h07: read_value = {1'b0, cfg_q.out_height[14:8]};
      8'h08: read_value = cfg_q.step[7:0];
      8'h09: read_value = cfg_q.step[15:8];
      8'h0A: read_value = {7'b0, cfg_q.step[16]};
      8'h0B: read_value = cfg_q.x_start[7:0];
      8'h0C: read_value = cfg_q.x_start[15:8];
      8'h0D: read_value = cfg_q.x_start[23:16];
      8'h0E: read_value = {4'b0, cfg_q.x_start[27:24]};
      8'h0F: read_value = cfg_q.y_start[7:0];
      8'h10: read_value = cfg_q.y_start[15:8];
      8'h11: read_value = cfg_q.y_start[23:16];
      8'h12: read_value = {2'b0, cfg_q.y_start[29:24]};
      8'h13: read_value = {1'b0, cfg_q.last, cfg_q.out_cfa, cfg_q.in_cfa, cfg_q.right_edge, cfg_q.left_edge};
      ADDR_STATUS: read_value = {stat_copy_q.clipped, stat_copy_q.active, stat_copy_q.queued, stat_copy_q.bist_pass,
                                 stat_copy_q.bist_done, stat_copy_q.bist_busy, cmd_open};
      ADDR_RING_ERRORS: read_value = {4'b0, ring_errors_q};
      ADDR_CORE_ERRORS: read_value = {1'b0, stat_copy_q.errors};
      ADDR_BIST_FAIL: read_value = stat_copy_q.bist_fail[7:0];
      ADDR_BIST_FAIL_H: read_value = {2'b0, stat_copy_q.bist_fail[13:8]};
      default: read_value = 8'h00;
    endcase
  end

  // FORWARDING
  logic [7:0] out_data_q;
  logic       out_valid_q;
  logic       out_sop_q;
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (ring_in_valid && index == 2'd0 && request) begin
      if (hop == 6'd0)
        out_byte = {1'b1, op[0], 6'd0};
      else
        out_byte = {op, hop - 6'd1};
    end
    if (exec_write)
      out_byte = write_status;
    if (exec_read)
      out_byte = read_value;
    if (exec_read && level_address)
      out_byte = addr_q[0] ? {2'b0, cfg_q.white_level[13:8]} : cfg_q.white_level[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    out_data_q <= out_byte;
    out_sop_q <= ring_in_sop;
  end

  // The output is masked in the first reset cycle as well, before the
  // registers have seen the reset.
  assign ring_out_valid = out_valid_q & ~rst;
  assign ring_out_data = out_data_q;
  assign ring_out_sop = out_sop_q;

  // GEOMETRY CHECK
  // The products (OUT_WIDTH-1) STEP and (OUT_HEIGHT-1) STEP are formed one
  // multiplier bit a cycle, and the start positions are added on the same
  // accumulator, so one adder serves the whole check.
  logic [5:0]       check_step_q;
  logic [ACC_W-1:0] acc_q;
  logic [14:0]      multiplier_q;
  logic             x_fits_q;
  logic             right_fits_q;
  logic [ACC_W-1:0] addend;
  logic [ACC_W-1:0] acc_sum;
  logic [16:0]      limit;
  logic             below_limit;
  logic             ranges_ok;
  logic             edges_ok;

  localparam logic [5:0] STEP_ADD_X = 6'd15;
  localparam logic [5:0] STEP_SUB_STEP = 6'd16;
  localparam logic [5:0] STEP_RIGHT = 6'd17;
  localparam logic [5:0] STEP_ADD_Y = 6'd33;
  localparam logic [5:0] STEP_LAST = 6'd34;

  always_comb begin
    case (check_step_q)
      STEP_ADD_X: addend = {5'b0, cfg_q.x_start};
      STEP_SUB_STEP: addend = ~{16'b0, cfg_q.step};
      STEP_ADD_Y: addend = {3'b0, cfg_q.y_start};
      default: addend = multiplier_q[14] ? {16'b0, cfg_q.step} : '0;
    endcase
  end

  assign acc_sum = ((check_step_q == STEP_ADD_X) || (check_step_q == STEP_SUB_STEP) || (check_step_q == STEP_ADD_Y))
                 ? acc_q + addend + {{(ACC_W-1){1'b0}}, check_step_q == STEP_SUB_STEP}
                 : {acc_q[ACC_W-2:0], 1'b0} + addend;

  always_comb begin
    case (check_step_q)
      STEP_SUB_STEP: limit = {5'b0, cfg_q.in_width};
      STEP_RIGHT: limit = {5'b0, cfg_q.in_width} - 17'd5;
      default: limit = {3'b0, cfg_q.in_height};
    endcase
  end

  assign below_limit = acc_q[ACC_W-1:16] < limit;

  assign ranges_ok = ~cfg_q.in_width[0] & (cfg_q.in_width >= 12'd16) & (cfg_q.in_width <= 12'd2048)
                   & (cfg_q.in_height >= 14'd8)
                   & ~cfg_q.out_width[0] & (cfg_q.out_width >= 13'd2) & (cfg_q.out_width <= 13'd4096)
                   & (cfg_q.out_height != 15'd0)
                   & (cfg_q.step >= 17'h08000) & (cfg_q.step <= 17'h10000);
  assign edges_ok = (cfg_q.left_edge | (cfg_q.x_start[27:16] >= 12'd3)) & (cfg_q.right_edge | right_fits_q);
  assign check_done = (cmd_state_q == C_CHECK) & (check_step_q == STEP_LAST);
  assign check_pass = ranges_ok & edges_ok & x_fits_q & below_limit;

  always_ff @(posedge clk) begin
    if (command_write || check_step_q == STEP_RIGHT) begin
      acc_q <= '0;
      multiplier_q <= (check_step_q == STEP_RIGHT) ? cfg_q.out_height - 1'b1 : {2'b0, cfg_q.out_width - 1'b1};
    end else if (cmd_state_q == C_CHECK) begin
      acc_q <= acc_sum;
      multiplier_q <= {multiplier_q[13:0], 1'b0};
    end
    if (check_step_q == STEP_SUB_STEP)
      x_fits_q <= below_limit;
    if (check_step_q == STEP_RIGHT)
      right_fits_q <= below_limit;
  end

  // COMMAND HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state_q <= C_IDLE;
      cmd_req_q <= 1'b0;
      check_step_q <= '0;
    end else begin
      check_step_q <= (cmd_state_q == C_CHECK) ? check_step_q + 1'b1 : '0;
      case (cmd_state_q)
        C_IDLE:
          if (command_write) begin
            cmd_state_q <= ring_in_data[0] ? C_CHECK : C_REQUEST;
            cmd_req_q <= ~ring_in_data[0];
          end
        C_CHECK:
          if (check_done) begin
            cmd_state_q <= check_pass ? C_REQUEST : C_IDLE;
            cmd_req_q <= check_pass;
          end
        C_REQUEST:
          if (cmd_ack_sync) begin
            cmd_state_q <= C_RELEASE;
            cmd_req_q <= 1'b0;
          end
        default:
          if (!cmd_ack_sync)
            cmd_state_q <= C_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_late2_q)
      cmd_code_q <= CMD_COMMIT;
    else if (command_write)
      cmd_code_q <= ring_in_data[2] ? CMD_CLEAR : (ring_in_data[1] ? CMD_BIST : CMD_COMMIT);
  end

  assign cmd_req = cmd_req_q;
  assign cmd_code = cmd_code_q;

endmodule
