// Output FIFO of sixteen beats, the last of them the output register.
module rze_out_fifo
  import rze_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 por,             // core and ring reset together
  input  logic                 scan_en,

  // datapath
  input  logic                 pair_valid,
  input  logic [PIX_W-1:0]     pair_pix0,
  input  logic [PIX_W-1:0]     pair_pix1,
  input  logic                 pair_eol,
  input  logic                 pair_eos,
  input  logic                 pair_eof,
  input  logic                 pair_last,       // FLAGS.LAST of the pair's stripe

  // credits
  output logic [4:0]           fifo_free,
  output logic                 fifo_empty,

  // output stream
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [2*PIX_W-1:0]   out_data,
  output logic                 out_eol,
  output logic                 out_eos,
  output logic                 out_eof,

  // clip flag of the pair, cycle 13
  input  logic                 pair_clip,

  // status
  input  logic                 err_clear,
  output logic                 aborted,
  output logic                 clipped
);

  localparam int STORE = FIFO_DEPTH - 1;
  localparam int ENTRY_W = 2 * PIX_W + 4;

  typedef logic [$clog2(STORE)-1:0] pointer_t;

  // ENTRY FORMAT
  logic [ENTRY_W-1:0] entry_in;

  assign entry_in = {pair_last, pair_eof, pair_eos, pair_eol, pair_pix1, pair_pix0};

  // OUTPUT REGISTER STATE
  logic               out_valid_q;
  logic [2*PIX_W-1:0] out_data_q;
  logic               out_eol_q;
  logic               out_eos_q;
  logic               out_eof_q;
  logic               out_last_q;
  logic               take;

  assign take = out_valid_q & out_ready;

  // STRIPE OPEN FLAGS
  // These survive a core reset alone, because the switch is not reset with
  // the core. Only a reset of both domains clears them.
  logic open_q;
  logic open_last_q;

  always_ff @(posedge clk) begin
    if (por) begin
      open_q <= 1'b0;
      open_last_q <= 1'b0;
    end else if (take) begin
      open_q <= ~out_eos_q;
      open_last_q <= out_last_q;
    end
  end

  // CLOSING BEAT
  // A stripe left open by a core reset is closed by one beat of zero data
  // in the first cycle after the reset.
  logic restart_q;
  logic closing;

  always_ff @(posedge clk) begin
    restart_q <= rst;
  end

  assign closing = restart_q & ~rst & open_q;

  // STORAGE
  logic [ENTRY_W-1:0] store [STORE];
  logic [STORE-1:0]   rd_sel_q;        // one-hot read pointer
  pointer_t           wr_ptr_q;
  logic [3:0]         stored_q;
  logic               load_out;
  logic               from_store;
  logic               bypass;
  logic               push;
  logic [ENTRY_W-1:0] store_out;
  pointer_t           wr_ptr_next;

  assign load_out = ~out_valid_q | take;
  assign from_store = load_out & (stored_q != 4'd0);
  assign bypass = load_out & (stored_q == 4'd0) & pair_valid;
  assign push = pair_valid & ~bypass;
  assign wr_ptr_next = (wr_ptr_q == pointer_t'(STORE - 1)) ? '0 : wr_ptr_q + 1'b1;

  // Each entry has its own clock gate. An entry is written on every pair,
  // even one that bypasses the storage, so that out_ready stays off the enables.
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    rze_icg u_gate (
      .clk         (clk),
      .enable      (pair_valid & (wr_ptr_q == pointer_t'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_in;
    end

    assign store[entry] = entry_q;
  end

  always_comb begin
    store_out = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_out = store_out | ({ENTRY_W{rd_sel_q[entry]}} & store[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_sel_q <= STORE'(1);
      wr_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_next;
      end
      if (from_store) begin
        rd_sel_q <= {rd_sel_q[STORE-2:0], rd_sel_q[STORE-1]};
      end
      stored_q <= stored_q + {3'd0, push} - {3'd0, from_store};
    end
  end

  // OUTPUT REGISTER
  // The output register reloads whenever it is empty or its beat is taken,
  // so out_ready only enables a load prepared from registered state.
  logic               load_valid;
  logic [ENTRY_W-1:0] load_value;

  assign load_valid = (stored_q != 4'd0) | pair_valid;
  assign load_value = (stored_q != 4'd0) ? store_out : entry_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_eol_q <= 1'b0;
      out_eos_q <= 1'b0;
      out_eof_q <= 1'b0;
      out_last_q <= 1'b0;
    end else if (closing) begin
      out_valid_q <= 1'b1;
      out_data_q <= '0;
      out_eol_q <= 1'b1;
      out_eos_q <= 1'b1;
      out_eof_q <= open_last_q;
      out_last_q <= open_last_q;
    end else if (load_out) begin
      out_valid_q <= load_valid;
      {out_last_q, out_eof_q, out_eos_q, out_eol_q, out_data_q} <= load_value;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_eol = out_eol_q;
  assign out_eos = out_eos_q;
  assign out_eof = out_eof_q;

  // FREE COUNT
  logic [4:0] free_q;
  logic [4:0] free_next;
  logic       empty_q;

  assign free_next = free_q + {4'd0, take} - {4'd0, pair_valid | closing};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 5'(FIFO_DEPTH);
      empty_q <= 1'b1;
    end else begin
      free_q <= free_next;
      empty_q <= free_next == 5'(FIFO_DEPTH);
    end
  end

  assign fifo_free = free_q;
  assign fifo_empty = empty_q;

  // ABORTED STRIPE ERROR
  logic aborted_q;

  always_ff @(posedge clk) begin
    if (rst | err_clear) begin
      aborted_q <= 1'b0;
    end else if (closing) begin
      aborted_q <= 1'b1;
    end
  end

  assign aborted = aborted_q;

  // CLIPPED FLAG
  // Set by a pair written to the FIFO with a pixel that the white level
  // clipped, and cleared like aborted_q. A clear wins over a clipped pair in
  // the same cycle.
  logic clipped_q;

  always_ff @(posedge clk) begin
    if (rst | err_clear) begin
      clipped_q <= 1'b0;
    end else if (pair_valid & pair_clip) begin
      clipped_q <= 1'b1;
    end
  end

  assign clipped = clipped_q;

  // CREDIT CHECK
  // The window issues only against free entries, so a beat never meets a full FIFO.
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
      assert (!(pair_valid && free_q == 5'd0));
      assert (!(pair_valid && closing));
    end
  end
`endif

endmodule
