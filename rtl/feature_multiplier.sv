// Two-stage signed multiplier shared by the feature generator.
module feature_multiplier (
  input  logic               clk,
  input  logic signed [20:0] a,
  input  logic signed [17:0] b,
  output logic        [19:0] product_high   // bits 34:15, two cycles after a and b
);

  // STAGE 1
  // The operand b is split into three 6-bit parts, so that the first cycle
  // holds only short partial products and the second cycle sums them.
  logic signed [6:0]  b_low;
  logic signed [6:0]  b_middle;
  logic signed [5:0]  b_high;
  logic signed [27:0] partial_low;
  logic signed [27:0] partial_middle;
  logic signed [26:0] partial_high;

  assign b_low = {1'b0, b[5:0]};
  assign b_middle = {1'b0, b[11:6]};
  assign b_high = b[17:12];

  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_middle <= a * b_middle;
    partial_high <= a * b_high;
  end

  // STAGE 2
  // Every product that the generator uses lies below 2^35 in magnitude and
  // is shifted right by 15 or more, so only bits 34:15 are kept.
  always_ff @(posedge clk) begin
    product_high <= 20'(((35'(partial_high) <<< 12) + (35'(partial_middle) <<< 6) + 35'(partial_low)) >>> 15);
  end

endmodule
