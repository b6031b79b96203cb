// Seven line buffers, each one macro with its own input and read data registers.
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
  input  logic [MACRO_ADDR_W-1:0]            wr_addr,
  input  logic [WRITE_W-1:0]                 wr_data,

  // memory test
  input  logic                               bist_sel,
  input  logic                               bist_ce,
  input  logic                               bist_we,
  input  logic [MACRO_ADDR_W-1:0]            bist_addr,
  input  logic [WORD_W-1:0]                  bist_wdata,
  output logic [MACROS-1:0][WORD_W-1:0]      rd_data
);

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer

    // FUNCTIONAL REQUEST
    // A read word is one half of a macro word, so bits 8:1 address the macro.
    logic                    func_ce;
    logic [MACRO_ADDR_W-1:0] func_addr;

    assign func_ce = rd_en[buffer] | wr_en[buffer];
    assign func_addr = wr_en[buffer] ? wr_addr : rd_addr[WORD_ADDR_W-1:1];

    // INPUT REGISTERS
    logic                    ce_q;
    logic                    we_q;
    logic [MACRO_ADDR_W-1:0] addr_q;
    logic                    odd_q;       // read word bit 0
    logic [WORD_W-1:0]       wdata_q;

    always_ff @(posedge clk) begin
      if (bist_sel) begin
        ce_q <= bist_ce;
        we_q <= bist_we;
        addr_q <= bist_addr;
        odd_q <= 1'b0;
        wdata_q <= bist_wdata;
      end else begin
        ce_q <= func_ce;
        we_q <= wr_en[buffer];
        addr_q <= func_addr;
        odd_q <= rd_addr[0];
        wdata_q <= {{(WORD_W - WRITE_W){1'b0}}, wr_data};
      end
    end

    // MACRO
    // Shift data toggles the input registers at random, so the macro is
    // kept disabled while scan_en is high.
    logic              ce;
    logic [WORD_W-1:0] rd_out;

    assign ce = ce_q & ~scan_en;

    rze_sram u_sram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we_q),
      .addr_in (addr_q),
      .wd_in   (wdata_q),
      .rd_out  (rd_out)
    );

    // READ DATA REGISTER
    // The register is clocked only in the cycle after the macro was read. The
    // half select follows it and picks the read word beside the register.
    logic              read_q;
    logic              read_odd_q;
    logic              half_q;
    logic              data_clk;
    logic [WORD_W-1:0] data_q;

    always_ff @(posedge clk) begin
      read_q <= ce & ~we_q;
      read_odd_q <= odd_q;
    end

    always_ff @(posedge clk) begin
      if (read_q) begin
        half_q <= read_odd_q;
      end
    end

    rze_icg u_data_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= rd_out;
    end

    assign rd_word[buffer] = half_q ? data_q[WRITE_W-1:DATA_W] : data_q[DATA_W-1:0];
    assign rd_data[buffer] = data_q;

  end

endmodule
