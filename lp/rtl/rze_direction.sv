// Direction estimator: gradients, classes, 3 x 3 vote and the weights w and q.
module rze_direction
  import rze_pkg::*;
#(
  parameter int SITES = 6
) (
  input  logic                                          clk,

  // snapshot, cycle 3
  input  logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIX_W-1:0]  snap_pix,        // [row r0-2+i][column b-3+j]
  input  logic                                          snap_row_phase,
  input  logic                                          snap_col_phase,

  // weights of the non-green site in columns b to b+2
  output logic [SITES/2-1:0][2:0]                       lane_q,          // 0 to 4, cycle 5
  output logic [SITES/2-1:0][3:0]                       lane_w           // 0 to 8, cycle 6
);

  localparam int LANES = SITES / 2;

  typedef logic [PIX_W-1:0] pixel_t;

  // Differences are kept as a one's complement magnitude and its sign. The
  // sign is added back inside the sums of the next stage, which saves an
  // incrementer per difference.
  typedef struct packed {
    logic        neg;
    logic [13:0] mag;
  } near_t;                                      // |a - b|

  typedef struct packed {
    logic        neg;
    logic [14:0] mag;
  } far_t;                                       // |a + b - c - d|

  function automatic near_t near_difference(pixel_t a, pixel_t b);
    logic [14:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    return '{neg: diff[14], mag: diff[13:0] ^ {14{diff[14]}}};
  endfunction

  function automatic far_t far_difference(pixel_t a, pixel_t b, pixel_t c, pixel_t d);
    logic [15:0] diff;
    diff = 16'(a) + 16'(b) - 16'(c) - 16'(d);
    return '{neg: diff[15], mag: diff[14:0] ^ {15{diff[15]}}};
  endfunction

  // inner rows: 2 gh1 + gh2
  function automatic logic [16:0] two_scales(near_t a, near_t b, far_t c, far_t d);
    return 17'({a.mag, 1'b0}) + 17'({b.mag, 1'b0}) + 17'(c.mag) + 17'(d.mag)
         + 17'({a.neg, 1'b0}) + 17'({b.neg, 1'b0}) + 17'(c.neg) + 17'(d.neg);
  endfunction

  // outer rows: 4 gh1
  function automatic logic [16:0] first_scale(near_t a, near_t b);
    return 17'({a.mag, 2'b00}) + 17'({b.mag, 2'b00}) + 17'({a.neg, 2'b00}) + 17'({b.neg, 2'b00});
  endfunction

  // CYCLE 4: DIFFERENCES
  // Indexed by window row and column, and shared by neighbouring estimates.
  near_t ah_q [1:5][2:6];                        // R(i,j-1) against R(i,j+1)
  near_t av_q [1:4][2:7];                        // R(i-1,j) against R(i+1,j)
  far_t  bh_q [2:4][2:6];                        // R(i,j-2) + R(i,j-1) against R(i,j+1) + R(i,j+2)
  far_t  bv_q [2:3][2:7];                        // R(i-2,j) + R(i-1,j) against R(i+1,j) + R(i+2,j)
  logic  first_green_q;                          // site (r0, b) is green

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 5; i++) begin
      for (int j = 2; j <= 6; j++) begin
        ah_q[i][j] <= near_difference(snap_pix[i][j-1], snap_pix[i][j+1]);
      end
    end

    for (int i = 1; i <= 4; i++) begin
      for (int j = 2; j <= 7; j++) begin
        av_q[i][j] <= near_difference(snap_pix[i-1][j], snap_pix[i+1][j]);
      end
    end

    for (int i = 2; i <= 4; i++) begin
      for (int j = 2; j <= 6; j++) begin
        bh_q[i][j] <= far_difference(snap_pix[i][j-2], snap_pix[i][j-1],
                                     snap_pix[i][j+1], snap_pix[i][j+2]);
      end
    end

    for (int i = 2; i <= 3; i++) begin
      for (int j = 2; j <= 7; j++) begin
        bv_q[i][j] <= far_difference(snap_pix[i-2][j], snap_pix[i-1][j],
                                     snap_pix[i+1][j], snap_pix[i+2][j]);
      end
    end

    first_green_q <= snap_row_phase ^ snap_col_phase;
  end

  // CYCLE 5: GRADIENTS AND CLASSES
  // Estimates sit on window rows 1 to 4 and columns 2 to 6.
  logic [16:0] dh [1:4][2:6];
  logic [16:0] dv [1:4][2:6];

  always_comb begin
    for (int j = 2; j <= 6; j++) begin
      for (int i = 2; i <= 3; i++) begin
        dh[i][j] = two_scales(ah_q[i][j], ah_q[i+1][j], bh_q[i][j], bh_q[i+1][j]);
        dv[i][j] = two_scales(av_q[i][j], av_q[i][j+1], bv_q[i][j], bv_q[i][j+1]);
      end

      // outer rows of the vote
      for (int i = 1; i <= 4; i += 3) begin
        dh[i][j] = first_scale(ah_q[i][j], ah_q[i+1][j]);
        dv[i][j] = first_scale(av_q[i][j], av_q[i][j+1]);
      end
    end
  end

  logic class_h_q [1:4][2:6];
  logic class_v_q [1:4][2:6];

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 4; i++) begin
      for (int j = 2; j <= 6; j++) begin
        class_h_q[i][j] <= 19'(dh[i][j]) * 3 < 19'(dv[i][j]);
        class_v_q[i][j] <= 19'(dv[i][j]) * 3 < 19'(dh[i][j]);
      end
    end
  end

  // LANE SITES
  // Lane c serves the non-green site of column b+c, on row r0 or r0+1.
  logic [LANES-1:0]        lane_row;
  logic [LANES-1:0][16:0]  site_dh;
  logic [LANES-1:0][16:0]  site_dv;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      lane_row[c] = first_green_q ^ c[0];
      site_dh[c] = dh[2 + int'(lane_row[c])][3 + c];
      site_dv[c] = dv[2 + int'(lane_row[c])][3 + c];
    end
  end

  logic [17:0]         lane_sum_q [LANES];        // DH + DV + 2
  logic signed [17:0]  lane_balance_q [LANES];    // DV - DH
  logic [LANES-1:0]    lane_row_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      lane_sum_q[c] <= 18'(site_dh[c]) + 18'(site_dv[c]) + 18'd2;
      lane_balance_q[c] <= 18'(site_dv[c]) - 18'(site_dh[c]);
      if (site_dh[c][16:14] != 3'd0 || site_dv[c][16:14] != 3'd0) begin
        lane_q[c] <= 3'd4;
      end else if (site_dh[c][13:12] > site_dv[c][13:12]) begin
        lane_q[c] <= {1'b0, site_dh[c][13:12]};
      end else begin
        lane_q[c] <= {1'b0, site_dv[c][13:12]};
      end
    end
    lane_row_q <= lane_row;
  end

  // CYCLE 6: VOTE
  logic [3:0] count_h [LANES];
  logic [3:0] count_v [LANES];

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      count_h[c] = '0;
      count_v[c] = '0;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          count_h[c] += 4'(class_h_q[1 + int'(lane_row_q[c]) + i][2 + c + j]);
          count_v[c] += 4'(class_v_q[1 + int'(lane_row_q[c]) + i][2 + c + j]);
        end
      end
    end
  end

  // CYCLE 6: BALANCE WEIGHT
  // With S = DH + DV + 2, the test (2k-1) S < 16 (DV+1) is (2k-9) S < 8 (DV - DH),
  // which needs no product of two variables.
  logic [3:0] balance_weight [LANES];

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      logic signed [22:0] sum;
      logic signed [22:0] balance;

      sum = $signed({5'd0, lane_sum_q[c]});
      balance = 23'(lane_balance_q[c]) * 23'sd8;
      balance_weight[c] = '0;
      for (int k = 1; k <= 8; k++) begin
        balance_weight[c] += 4'(23'(2 * k - 9) * sum < balance);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      if (count_h[c] >= 4'd5) begin
        lane_w[c] <= 4'd8;
      end else if (count_v[c] >= 4'd5) begin
        lane_w[c] <= 4'd0;
      end else begin
        lane_w[c] <= balance_weight[c];
      end
    end
  end

endmodule
