// Three-stage 25 x 25 complex multiplier with an optional conjugate of x.
module solver_multiplier (
  input  logic               clk,
  input  logic signed [24:0] x_re,
  input  logic signed [24:0] x_im,
  input  logic signed [24:0] y_re,
  input  logic signed [24:0] y_im,
  input  logic               conjugate,
  output logic signed [50:0] product_re,
  output logic signed [50:0] product_im
);

  // REAL PRODUCTS
  // 0: x.re y.re   1: x.im y.im   2: x.re y.im   3: x.im y.re
  logic signed [24:0] factor_x [4];
  logic signed [24:0] factor_y [4];

  assign factor_x[0] = x_re;
  assign factor_y[0] = y_re;
  assign factor_x[1] = x_im;
  assign factor_y[1] = y_im;
  assign factor_x[2] = x_re;
  assign factor_y[2] = y_im;
  assign factor_x[3] = x_im;
  assign factor_y[3] = y_re;

  // STAGE 1: PRODUCTS OF Y SLICES
  // y is cut into unsigned bits 8:0 and 16:9 and signed bits 24:17, which
  // keeps each multiplier of this stage at 25 x 9.
  logic signed [33:0] slice_low [4];
  logic signed [32:0] slice_middle [4];
  logic signed [32:0] slice_high [4];
  logic               conjugate_1;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      slice_low[n] <= factor_x[n] * $signed({1'b0, factor_y[n][8:0]});
      slice_middle[n] <= factor_x[n] * $signed({1'b0, factor_y[n][16:9]});
      slice_high[n] <= factor_x[n] * $signed(factor_y[n][24:17]);
    end
    conjugate_1 <= conjugate;
  end

  // STAGE 2: SUM OF SLICES
  logic signed [49:0] real_product [4];
  logic               conjugate_2;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      real_product[n] <= (50'(slice_high[n]) <<< 17)
                         + (50'(slice_middle[n]) <<< 9)
                         + 50'(slice_low[n]);
    end
    conjugate_2 <= conjugate_1;
  end

  // STAGE 3: COMPLEX SUMS
  always_ff @(posedge clk) begin
    if (conjugate_2) begin
      product_re <= 51'(real_product[0]) + 51'(real_product[1]);
      product_im <= 51'(real_product[2]) - 51'(real_product[3]);
    end else begin
      product_re <= 51'(real_product[0]) - 51'(real_product[1]);
      product_im <= 51'(real_product[2]) + 51'(real_product[3]);
    end
  end

endmodule
