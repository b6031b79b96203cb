// Reset synchronizer from an asynchronous active-low pin to a synchronous active-high reset.
module rze_reset_sync (
  input  logic clk,
  input  logic rst_n,   // raw pin
  output logic rst
);

  logic meta_n_q;       // first stage, may go metastable
  logic sync_n_q;

  always_ff @(posedge clk) begin
    meta_n_q <= rst_n;
    sync_n_q <= meta_n_q;
  end

  assign rst = ~sync_n_q;

endmodule
