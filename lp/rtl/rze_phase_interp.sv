// Bilinear interpolation of one output pixel from its four plane values.
module rze_phase_interp
  import rze_pkg::*;
(
  input  logic                          clk,

  // from the reconstructor, cycle 8
  input  logic [1:0][1:0][PIX_W-1:0]    plane,     // [row r0+i][column]
  input  logic [5:0]                    fx,
  input  logic [5:0]                    fy,

  // clip levels by stripe parity, and the pair's parity, cycle 12
  input  logic [1:0][PIX_W-1:0]         white_level,
  input  logic                          stripe,

  // output pixel, cycle 13
  output logic [PIX_W-1:0]              pix,

  // the round stage's pixel is clipped, cycle 12
  output logic                          clip
);

  // Each weighted pair a (64 - f) + b f is formed as 64 a + f (b - a).

  // CYCLE 9: HORIZONTAL DIFFERENCES
  logic [PIX_W-1:0]    left_q [2];
  logic signed [14:0]  step_q [2];
  logic [5:0]          fx_q;
  logic [5:0]          fy_q [9:11];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      left_q[i] <= plane[i][0];
      step_q[i] <= 15'(plane[i][1]) - 15'(plane[i][0]);
    end
    fx_q <= fx;
    fy_q[9] <= fy;
  end

  // CYCLE 10: HORIZONTAL INTERPOLATION
  logic signed [21:0]  row_q [2];                // top and bottom, 0 to 64 x 16383

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      row_q[i] <= 22'({left_q[i], 6'd0}) + 22'(step_q[i] * $signed({1'b0, fx_q}));
    end
    fy_q[10] <= fy_q[9];
  end

  // CYCLE 11: VERTICAL DIFFERENCE
  logic signed [21:0]  top_q;
  logic signed [22:0]  rise_q;

  always_ff @(posedge clk) begin
    top_q <= row_q[0];
    rise_q <= 23'(row_q[1]) - 23'(row_q[0]);
    fy_q[11] <= fy_q[10];
  end

  // CYCLE 12: VERTICAL INTERPOLATION
  logic [25:11]        area_q;                   // bits of 0 to 4096 x 16383 that the rounding keeps

  always_ff @(posedge clk) begin
    logic [25:0] sum;
    sum = 26'({top_q, 6'd0}) + 26'(rise_q * $signed({1'b0, fy_q[11]}));
    area_q <= 15'(sum >> 11);
  end

  // CYCLE 13: ROUND AND CLIP
  // The weights sum to 4096 and no plane value exceeds 16383, so the rounded
  // result stays within 14 bits and needs no clamp.
  // The clip compares the value before rounding and lets the rounding bit
  // decide a tie, so the compare does not wait for the rounding carry.
  logic [PIX_W-1:0] level;
  logic [PIX_W-1:0] rounded;
  logic             over;

  assign level = white_level[stripe];
  assign rounded = area_q[25:12] + PIX_W'(area_q[11]);
  assign over = (level != '0) & ((area_q[25:12] > level) | (area_q[11] & (area_q[25:12] == level)));

  always_ff @(posedge clk) begin
    pix <= over ? level : rounded;
  end

  assign clip = over;

endmodule
