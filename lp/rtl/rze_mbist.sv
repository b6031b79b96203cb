// March C- memory test of all fourteen line buffer macros in parallel.
module rze_mbist
  import rze_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          bist_go,       // one-cycle start request

  // macro bus, through the line buffer input registers
  output logic                          bist_sel,
  output logic                          bist_ce,
  output logic                          bist_we,
  output logic [7:0]                    bist_addr,
  output logic [WORD_W-1:0]             bist_wdata,
  input  logic [MACROS-1:0][WORD_W-1:0] rd_data,

  // results
  output logic                          bist_busy,
  output logic                          bist_done,
  output logic                          bist_pass,
  output logic [MACROS-1:0]             bist_fail
);

  // The read data register holds a word three cycles after its request
  // leaves this unit, and is compared in the fourth.
  localparam int COMPARE_STAGES = 3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // CONTROL STATE
  logic       bist_sel_q;
  logic       busy_q;
  logic       done_q;
  logic       pass_q;
  logic       running_q;
  logic       checkerboard_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] addr_q;

  // ELEMENT DECODE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       element_end;
  logic       background_end;
  logic [2:0] element_next;
  logic [7:0] addr_first_next;

  assign two_ops = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write = (element_q == 3'd0) | second_q;
  assign op_value = op_write ? ((element_q == 3'd1) | (element_q == 3'd3))
                             : ((element_q == 3'd2) | (element_q == 3'd4));
  assign element_end = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign background_end = element_q == LAST_ELEMENT;
  assign element_next = background_end ? 3'd0 : element_q + 3'd1;
  assign addr_first_next = ((element_next == 3'd3) | (element_next == 3'd4)) ? 8'd255 : 8'd0;

  // DATA PATTERN
  // The solid background is all zeros. The checkerboard is 0x5555... on even
  // addresses and its inverse on odd ones. A value of 1 inverts either.
  logic even_bit;
  logic odd_bit;

  assign even_bit = op_value ^ (checkerboard_q & ~addr_q[0]);
  assign odd_bit = op_value ^ (checkerboard_q & addr_q[0]);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      checkerboard_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 8'd0;
    end else if (bist_go & ~busy_q) begin
      running_q <= 1'b1;
      checkerboard_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 8'd0;
    end else if (running_q) begin
      if (two_ops & ~second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (element_end) begin
          element_q <= element_next;
          addr_q <= addr_first_next;
          if (background_end) begin
            checkerboard_q <= 1'b1;
            running_q <= ~checkerboard_q;
          end
        end else if (descending) begin
          addr_q <= addr_q - 8'd1;
        end else begin
          addr_q <= addr_q + 8'd1;
        end
      end
    end
  end

  // MACRO BUS REGISTERS
  logic       ce_q;
  logic       we_q;
  logic [7:0] bus_addr_q;
  logic       even_q;
  logic       odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= running_q;
      we_q <= running_q & op_write;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr_q <= addr_q;
    even_q <= even_bit;
    odd_q <= odd_bit;
  end

  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = bus_addr_q;
  assign bist_wdata = {(WORD_W / 2){odd_q, even_q}};

  // EXPECTED DATA PIPELINE
  logic [COMPARE_STAGES-1:0] check_q;
  logic [COMPARE_STAGES-1:0] expect_even_q;
  logic [COMPARE_STAGES-1:0] expect_odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[COMPARE_STAGES-2:0], ce_q & ~we_q};
    end
  end

  always_ff @(posedge clk) begin
    expect_even_q <= {expect_even_q[COMPARE_STAGES-2:0], even_q};
    expect_odd_q <= {expect_odd_q[COMPARE_STAGES-2:0], odd_q};
  end

  // COMPARATORS
  logic [WORD_W-1:0] expected;
  logic [MACROS-1:0] fail_q;
  logic              compare;

  assign compare = check_q[COMPARE_STAGES-1];
  assign expected = {(WORD_W / 2){expect_odd_q[COMPARE_STAGES-1], expect_even_q[COMPARE_STAGES-1]}};

  always_ff @(posedge clk) begin
    if (rst | (bist_go & ~busy_q)) begin
      fail_q <= '0;
    end else if (compare) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (rd_data[macro] != expected) begin
          fail_q[macro] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  // The test ends one cycle after the last compare, once every fail flag is final.
  logic compare_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_last_q <= 1'b0;
    end else begin
      compare_last_q <= busy_q & ~running_q & ~ce_q & (check_q == {1'b1, {(COMPARE_STAGES - 1){1'b0}}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (bist_go & ~busy_q) begin
      bist_sel_q <= 1'b1;
      busy_q <= 1'b1;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (compare_last_q) begin
      bist_sel_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b1;
      pass_q <= ~|fail_q;
    end
  end

  assign bist_sel = bist_sel_q;
  assign bist_busy = busy_q;
  assign bist_done = done_q;
  assign bist_pass = pass_q;
  assign bist_fail = fail_q;

endmodule
