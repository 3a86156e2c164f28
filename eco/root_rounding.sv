// Rounding logic that the ECO adds in front of the root unit's result register.
module root_rounding (
  input  logic [24:0] remainder_n,
  input  logic [25:0] divisor_n,
  input  logic [23:0] partial_result_n,
  input  logic        square_root_n,
  output logic [23:0] rounded
);

  // The flops drive their inverted outputs only.
  logic [24:0] remainder;
  logic [25:0] divisor;
  logic [23:0] partial_result;
  logic        guard;

  assign remainder = ~remainder_n;
  assign divisor = ~divisor_n;
  assign partial_result = ~partial_result_n;

  assign guard = square_root_n && ({remainder, 1'b0} >= divisor);
  assign rounded = (guard && partial_result != 24'hffffff) ? partial_result + 24'd1 : partial_result;

endmodule
