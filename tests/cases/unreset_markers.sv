// Stand-in core whose output markers and ring sop come from registers without reset.
module rze (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [27:0] in_data,
  input  logic        in_eol,
  input  logic        in_eos,
  input  logic        in_eof,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [27:0] out_data,
  output logic        out_eol,
  output logic        out_eos,
  output logic        out_eof,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [1:0] reset_q;
  logic       valid_q;

  always_ff @(posedge clk_core) begin
    reset_q <= {reset_q[0], !rst_core_n};
  end

  always_ff @(posedge clk_core) begin
    if (reset_q[1]) begin
      valid_q <= 1'b0;
    end
  end

  // The markers load only with a taken beat, so they keep their start value.
  always_ff @(posedge clk_core) begin
    if (valid_q && out_ready) begin
      out_eol <= 1'b0;
      out_eos <= 1'b0;
      out_eof <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_out_valid) begin
      ring_out_sop <= ring_in_sop;
    end
  end

  assign in_ready = 1'b0;
  assign out_valid = valid_q;
  assign out_data = '0;
  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign scan_out = '0;

endmodule
