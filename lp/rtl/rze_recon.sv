// Reconstructor: green at the non-green sites, colour differences and plane values.
module rze_recon
  import rze_pkg::*;
#(
  parameter int SITES = 6
) (
  input  logic                                          clk,
  input  logic                                          rst,

  // snapshot, cycle 3
  input  logic                                          snap_valid,
  input  logic [WIN_ROWS-1:0][WIN_COLS-1:0][PIX_W-1:0]  snap_pix,        // [row r0-2+i][column b-3+j]
  input  logic                                          snap_k1,
  input  logic [5:0]                                    snap_fx0,
  input  logic [5:0]                                    snap_fx1,
  input  logic [5:0]                                    snap_fy,
  input  logic                                          snap_row_phase,
  input  logic                                          snap_col_phase,
  input  logic                                          snap_t_blue,
  input  logic                                          snap_out0_t,
  input  logic                                          snap_eol,
  input  logic                                          snap_eos,
  input  logic                                          snap_eof,
  input  logic                                          snap_last,
  input  logic                                          snap_stripe,

  // weights from the direction estimator
  input  logic [SITES/2-1:0][2:0]                       lane_q,          // cycle 5
  input  logic [SITES/2-1:0][3:0]                       lane_w,          // cycle 6

  // plane values of both outputs for the interpolators, cycle 8
  output logic [1:0][1:0][1:0][PIX_W-1:0]               plane,           // [output][row r0+i][column]
  output logic [1:0][5:0]                               plane_fx,        // [output]
  output logic [5:0]                                    plane_fy,

  // stripe parity of the pair in the interpolators' round stage, cycle 12
  output logic                                          round_stripe,

  // valid and markers, aligned with the interpolators' results, cycle 13
  output logic                                          pair_valid,
  output logic                                          pair_eol,
  output logic                                          pair_eos,
  output logic                                          pair_eof,
  output logic                                          pair_last
);

  localparam int LANES = SITES / 2;
  localparam int FIRST = 4;                      // cycle of the first stage
  localparam int LAST = 13;                      // cycle of the pair registers

  typedef logic [PIX_W-1:0] pixel_t;

  function automatic pixel_t clamp14(logic signed [23:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > 24'sd16383) begin
      return '1;
    end
    return value[PIX_W-1:0];
  endfunction

  // VALID AND MARKERS
  logic [LAST:FIRST] valid_q;
  logic [LAST:FIRST] eol_q;
  logic [LAST:FIRST] eos_q;
  logic [LAST:FIRST] eof_q;
  logic [LAST:FIRST] last_q;
  logic [LAST-1:FIRST] stripe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      eol_q <= '0;
      eos_q <= '0;
      eof_q <= '0;
      last_q <= '0;
      stripe_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:FIRST], snap_valid};
      eol_q <= {eol_q[LAST-1:FIRST], snap_eol};
      eos_q <= {eos_q[LAST-1:FIRST], snap_eos};
      eof_q <= {eof_q[LAST-1:FIRST], snap_eof};
      last_q <= {last_q[LAST-1:FIRST], snap_last};
      stripe_q <= {stripe_q[LAST-2:FIRST], snap_stripe};
    end
  end

  assign pair_valid = valid_q[LAST];
  assign pair_eol = eol_q[LAST];
  assign pair_eos = eos_q[LAST];
  assign pair_eof = eof_q[LAST];
  assign pair_last = last_q[LAST];
  assign round_stripe = stripe_q[LAST-1];

  // LAYOUT OF THE SITES
  // Site (i, c) is row r0+i, column b+c. The non-green site of column c is on
  // row first_green ^ c[0]. The T output covers columns t_column and
  // t_column+1, with its T site on row t_row.
  typedef struct packed {
    logic       k1;
    logic       out0_t;
    logic [5:0] fx0;
    logic [5:0] fx1;
    logic [5:0] fy;
    logic       first_green;
    logic       t_row;
    logic       t_odd;                           // T sites lie on odd columns
    logic       t_column;
  } layout_t;

  layout_t layout;

  assign layout.k1 = snap_k1;
  assign layout.out0_t = snap_out0_t;
  assign layout.fx0 = snap_fx0;
  assign layout.fx1 = snap_fx1;
  assign layout.fy = snap_fy;
  assign layout.first_green = snap_row_phase ^ snap_col_phase;
  assign layout.t_row = snap_t_blue ^ snap_row_phase;
  assign layout.t_odd = snap_t_blue ^ snap_col_phase;
  assign layout.t_column = snap_out0_t ? 1'b0 : snap_k1;

  layout_t layout_q [FIRST:7];

  always_ff @(posedge clk) begin
    layout_q[FIRST] <= layout;
    for (int cycle = FIRST + 1; cycle <= 7; cycle++) begin
      layout_q[cycle] <= layout_q[cycle-1];
    end
  end

  // CYCLE 4: LANE FILTERS
  // Lane c serves the non-green site of column b+c. It keeps Vl, Hl - Vl, Vh
  // and Hh - Vh, because w Hl + (8-w) Vl = 8 Vl + w (Hl - Vl).
  typedef struct packed {
    logic [14:0]        vl;
    logic signed [15:0] hl_vl;
    logic signed [15:0] vh;
    logic signed [15:0] hh_vh;
  } filters_t;

  filters_t filters [LANES];

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      int     row;
      int     column;
      pixel_t centre;
      pixel_t left;
      pixel_t right;
      pixel_t up;
      pixel_t down;
      pixel_t far_left;
      pixel_t far_right;
      pixel_t far_up;
      pixel_t far_down;

      row = (layout.first_green ^ c[0]) ? 3 : 2;
      column = 3 + c;
      centre = snap_pix[row][column];
      left = snap_pix[row][column-1];
      right = snap_pix[row][column+1];
      far_left = snap_pix[row][column-2];
      far_right = snap_pix[row][column+2];
      up = snap_pix[row-1][column];
      down = snap_pix[row+1][column];
      far_up = snap_pix[row-2][column];
      far_down = snap_pix[row+2][column];

      filters[c].vl = 15'(up) + 15'(down);
      filters[c].hl_vl = 16'(left) + 16'(right) - 16'(up) - 16'(down);
      filters[c].vh = 16'({centre, 1'b0}) - 16'(far_up) - 16'(far_down);
      filters[c].hh_vh = 16'(far_up) + 16'(far_down) - 16'(far_left) - 16'(far_right);
    end
  end

  filters_t filters_q [FIRST:5][LANES];

  always_ff @(posedge clk) begin
    filters_q[FIRST] <= filters;
    filters_q[5] <= filters_q[FIRST];
  end

  // CYCLE 4: LOW-PASS DIFFERENCES
  // Only the four T sites around the T output's 2 x 2 block are needed.
  // R - ((Hl + Vl + 2) >> 2) equals (4R - Hl - Vl + 1) >> 2, one adder tree.
  logic signed [14:0] low_diff [2][2];           // [T row][T column]

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        int                 row;
        int                 column;
        logic signed [16:0] sum;

        row = layout.t_row ? 1 + 2 * a : 2 + 2 * a;
        if (!layout.t_odd) begin
          column = 3 + 2 * b;
        end else begin
          column = layout.t_column ? 4 + 2 * b : 2 + 2 * b;
        end
        sum = 17'({snap_pix[row][column], 2'b00}) - 17'(snap_pix[row][column-1])
            - 17'(snap_pix[row][column+1]) - 17'(snap_pix[row-1][column])
            - 17'(snap_pix[row+1][column]) + 17'sd1;
        low_diff[a][b] = 15'(sum >>> 2);
      end
    end
  end

  // CYCLE 4: STORED SITES
  typedef struct packed {
    pixel_t t_site;
    pixel_t t_row_green;                         // green beside T on its row
    pixel_t t_column_green;                      // green beside T in its column
    pixel_t [1:0] green;                         // green of each G output column
  } raw_t;

  pixel_t site [2][3];                           // [row r0+i][column b+c]
  raw_t   raw;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int c = 0; c < 3; c++) begin
        site[i][c] = snap_pix[2+i][3+c];
      end
    end
  end

  always_comb begin
    logic       t_index;
    logic [1:0] t_site_column;
    logic [1:0] t_other_column;
    logic [1:0] g_column;

    t_index = layout.t_column ^ layout.t_odd;
    t_site_column = {1'b0, layout.t_column} + {1'b0, t_index};
    t_other_column = {1'b0, layout.t_column} + {1'b0, ~t_index};
    raw.t_site = site[layout.t_row][t_site_column];
    raw.t_row_green = site[layout.t_row][t_other_column];
    raw.t_column_green = site[~layout.t_row][t_site_column];

    for (int m = 0; m < 2; m++) begin
      g_column = {1'b0, layout.out0_t & layout.k1} + 2'(m);
      raw.green[m] = site[~(layout.first_green ^ g_column[0])][g_column];
    end
  end

  logic signed [14:0] low_diff_q [2][2];
  raw_t               raw_q;

  always_ff @(posedge clk) begin
    low_diff_q <= low_diff;
    raw_q <= raw;
  end

  // CYCLE 5: COLOUR DIFFERENCES
  // At a green site G + D is (2G + DL + DL + 1) >> 1. At the T site
  // clamp14(G + D) is the stored sample, so no green is formed there.
  typedef struct packed {
    pixel_t             t_site;
    pixel_t             t_row_green;
    pixel_t             t_column_green;
    pixel_t [1:0]       green;
    logic signed [14:0] third_diff;              // D at the third colour site
  } early_t;

  early_t early;

  always_comb begin
    logic       t_row;
    logic       t_index;
    logic signed [23:0] row_sum;
    logic signed [23:0] column_sum;
    logic signed [16:0] third_sum;

    t_row = layout_q[FIRST].t_row;
    t_index = layout_q[FIRST].t_column ^ layout_q[FIRST].t_odd;

    row_sum = 24'({raw_q.t_row_green, 1'b0}) + 24'(low_diff_q[t_row][0])
            + 24'(low_diff_q[t_row][1]) + 24'sd1;
    column_sum = 24'({raw_q.t_column_green, 1'b0}) + 24'(low_diff_q[0][t_index])
               + 24'(low_diff_q[1][t_index]) + 24'sd1;
    third_sum = 17'(low_diff_q[0][0]) + 17'(low_diff_q[0][1]) + 17'(low_diff_q[1][0])
              + 17'(low_diff_q[1][1]) + 17'sd2;

    early.t_site = raw_q.t_site;
    early.t_row_green = clamp14(row_sum >>> 1);
    early.t_column_green = clamp14(column_sum >>> 1);
    early.green = raw_q.green;
    early.third_diff = 15'(third_sum >>> 2);
  end

  early_t early_q [5:7];

  always_ff @(posedge clk) begin
    early_q[5] <= early;
    early_q[6] <= early_q[5];
    early_q[7] <= early_q[6];
  end

  // CYCLE 6: WEIGHTED FILTERS
  // The green sum is regrouped as (64 Vl + 8 q Vh) + w (8 (Hl - Vl) + q (Hh - Vh)),
  // so that q is applied here and w one cycle later.
  logic signed [23:0] base_q [LANES];            // 64 Vl + 8 q Vh
  logic signed [20:0] slope_q [LANES];           // 8 (Hl - Vl) + q (Hh - Vh)

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      logic signed [3:0] q;
      q = $signed({1'b0, lane_q[c]});
      base_q[c] <= 24'({filters_q[5][c].vl, 6'd0}) + 24'(filters_q[5][c].vh * q) * 24'sd8;
      slope_q[c] <= 21'(filters_q[5][c].hl_vl) * 21'sd8 + 21'(filters_q[5][c].hh_vh * q);
    end
  end

  // CYCLE 7: GREEN
  pixel_t green_q [LANES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      logic signed [4:0]  w;
      logic signed [23:0] sum;
      w = $signed({1'b0, lane_w[c]});
      sum = base_q[c] + 24'(slope_q[c] * w) + 24'sd64;
      green_q[c] <= clamp14(sum >>> 7);
    end
  end

  // CYCLE 8: PLANE VALUES
  logic [1:0][1:0][1:0][PIX_W-1:0] plane_next;

  always_comb begin
    logic               t_index;
    logic [1:0]         third_column;
    logic signed [23:0] third_sum;
    pixel_t             third;
    logic [1:0]         g_column;
    logic               t_output;
    early_t             values;

    values = early_q[7];
    t_index = layout_q[7].t_column ^ layout_q[7].t_odd;
    third_column = {1'b0, layout_q[7].t_column} + {1'b0, ~t_index};
    third_sum = 24'(green_q[third_column]) + 24'(values.third_diff);
    third = clamp14(third_sum);

    for (int k = 0; k < 2; k++) begin
      t_output = layout_q[7].out0_t ^ 1'(k);
      for (int m = 0; m < 2; m++) begin
        g_column = {1'b0, layout_q[7].out0_t & layout_q[7].k1} + 2'(m);
        for (int i = 0; i < 2; i++) begin
          if (t_output) begin
            if (1'(i) == layout_q[7].t_row) begin
              plane_next[k][i][m] = (1'(m) == t_index) ? values.t_site : values.t_row_green;
            end else begin
              plane_next[k][i][m] = (1'(m) == t_index) ? values.t_column_green : third;
            end
          end else if (1'(i) == (layout_q[7].first_green ^ g_column[0])) begin
            plane_next[k][i][m] = green_q[g_column];
          end else begin
            plane_next[k][i][m] = values.green[m];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    plane <= plane_next;
    plane_fx <= {layout_q[7].fx1, layout_q[7].fx0};
    plane_fy <= layout_q[7].fy;
  end

endmodule
