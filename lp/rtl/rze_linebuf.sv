// Seven line buffers, each a pair of macros with its own input and read data registers.
module rze_linebuf
  import rze_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,

  // window reads
  input  logic [BUFFERS-1:0]                 rd_en,
  input  logic [WORD_ADDR_W-1:0]             rd_addr,
  output logic [BUFFERS-1:0][DATA_W-1:0]     rd_word,

  // stripe controller writes
  input  logic [BUFFERS-1:0]                 wr_en,
  input  logic [WORD_ADDR_W-1:0]             wr_addr,
  input  logic [DATA_W-1:0]                  wr_data,

  // memory test
  input  logic                               bist_sel,
  input  logic                               bist_ce,
  input  logic                               bist_we,
  input  logic [7:0]                         bist_addr,
  input  logic [WORD_W-1:0]                  bist_wdata,
  output logic [MACROS-1:0][WORD_W-1:0]      rd_data
);

  for (genvar pair = 0; pair < BUFFERS; pair++) begin : g_pair

    // FUNCTIONAL REQUEST
    logic              func_ce_lo;
    logic              func_ce_hi;
    logic [7:0]        func_addr;

    assign func_ce_lo = (rd_en[pair] & ~rd_addr[8]) | (wr_en[pair] & ~wr_addr[8]);
    assign func_ce_hi = (rd_en[pair] & rd_addr[8]) | (wr_en[pair] & wr_addr[8]);
    assign func_addr = wr_en[pair] ? wr_addr[7:0] : rd_addr[7:0];

    // PAIR INPUT REGISTERS
    // The chip enables stay on the free clock, so that they fall in the cycle
    // after a request. The address and write enable load only on a request of
    // this pair, the write data only on a write of this pair, and both in
    // every BIST cycle. A macro acts only on an edge with its chip enable
    // high, so it never samples a held value.
    logic              ce_lo_q;
    logic              ce_hi_q;
    logic              we_q;
    logic [7:0]        addr_q;
    logic [WORD_W-1:0] wdata_q;
    logic              addr_load;
    logic              wdata_load;
    logic              addr_clk;
    logic              wdata_clk;

    assign addr_load = rd_en[pair] | wr_en[pair] | bist_sel;
    assign wdata_load = wr_en[pair] | bist_sel;

    rze_icg u_addr_gate (
      .clk         (clk),
      .enable      (addr_load),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    rze_icg u_wdata_gate (
      .clk         (clk),
      .enable      (wdata_load),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge clk) begin
      if (bist_sel) begin
        ce_lo_q <= bist_ce;
        ce_hi_q <= bist_ce;
      end else begin
        ce_lo_q <= func_ce_lo;
        ce_hi_q <= func_ce_hi;
      end
    end

    always_ff @(posedge addr_clk) begin
      if (bist_sel) begin
        we_q <= bist_we;
        addr_q <= bist_addr;
      end else begin
        we_q <= wr_en[pair];
        addr_q <= func_addr;
      end
    end

    always_ff @(posedge wdata_clk) begin
      if (bist_sel) begin
        wdata_q <= bist_wdata;
      end else begin
        wdata_q <= {{(WORD_W - DATA_W){1'b0}}, wr_data};
      end
    end

    // MACROS
    // Shift data toggles the input registers at random, so the macros are
    // kept disabled while scan_en is high.
    logic              ce_lo;
    logic              ce_hi;
    logic [WORD_W-1:0] rd_out_lo;
    logic [WORD_W-1:0] rd_out_hi;

    assign ce_lo = ce_lo_q & ~scan_en;
    assign ce_hi = ce_hi_q & ~scan_en;

    rze_sram u_lo (
      .clk     (clk),
      .ce_in   (ce_lo),
      .we_in   (we_q),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (rd_out_lo)
    );

    rze_sram u_hi (
      .clk     (clk),
      .ce_in   (ce_hi),
      .we_in   (we_q),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (rd_out_hi)
    );

    // READ DATA REGISTERS
    // Each register is clocked only in the cycle after its macro was read.
    logic              read_lo_q;
    logic              read_hi_q;
    logic              hi_sel_q;
    logic              data_lo_clk;
    logic              data_hi_clk;
    logic [WORD_W-1:0] data_lo_q;
    logic [WORD_W-1:0] data_hi_q;

    always_ff @(posedge clk) begin
      read_lo_q <= ce_lo & ~we_q;
      read_hi_q <= ce_hi & ~we_q;
    end

    always_ff @(posedge clk) begin
      if (read_lo_q | read_hi_q) begin
        hi_sel_q <= read_hi_q;
      end
    end

    rze_icg u_data_lo_gate (
      .clk         (clk),
      .enable      (read_lo_q),
      .test_enable (scan_en),
      .gated_clk   (data_lo_clk)
    );

    rze_icg u_data_hi_gate (
      .clk         (clk),
      .enable      (read_hi_q),
      .test_enable (scan_en),
      .gated_clk   (data_hi_clk)
    );

    always_ff @(posedge data_lo_clk) begin
      data_lo_q <= rd_out_lo;
    end

    always_ff @(posedge data_hi_clk) begin
      data_hi_q <= rd_out_hi;
    end

    assign rd_word[pair] = hi_sel_q ? data_hi_q[DATA_W-1:0] : data_lo_q[DATA_W-1:0];
    assign rd_data[2 * pair] = data_lo_q;
    assign rd_data[2 * pair + 1] = data_hi_q;

  end

endmodule
