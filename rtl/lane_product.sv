// Two-stage product conj(f_i) * f_j of two broadcast values.
module lane_product (
  input  logic               clk,
  input  logic        [35:0] value_i,      // re in [17:0], im in [35:18]
  input  logic        [35:0] value_j,
  output logic signed [36:0] product_re,   // two cycles after the values
  output logic signed [36:0] product_im
);

  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] c;
  logic signed [17:0] d;

  assign a = value_i[17:0];
  assign b = value_i[35:18];
  assign c = value_j[17:0];
  assign d = value_j[35:18];

  // STAGE 1
  // The operands c and d are split into three 6-bit parts. Each part gives a
  // short partial product, and stage 2 adds the six that make a result.
  logic signed [6:0]  c_part [3];
  logic signed [6:0]  d_part [3];

  assign c_part[0] = {1'b0, c[5:0]};
  assign c_part[1] = {1'b0, c[11:6]};
  assign c_part[2] = 7'($signed(c[17:12]));
  assign d_part[0] = {1'b0, d[5:0]};
  assign d_part[1] = {1'b0, d[11:6]};
  assign d_part[2] = 7'($signed(d[17:12]));

  logic signed [24:0] ac [3];
  logic signed [24:0] bd [3];
  logic signed [24:0] ad [3];
  logic signed [24:0] bc [3];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      ac[part] <= a * c_part[part];
      bd[part] <= b * d_part[part];
      ad[part] <= a * d_part[part];
      bc[part] <= b * c_part[part];
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    product_re <= ((37'(ac[2]) + 37'(bd[2])) <<< 12) + ((37'(ac[1]) + 37'(bd[1])) <<< 6)
                + 37'(ac[0]) + 37'(bd[0]);
    product_im <= ((37'(ad[2]) - 37'(bc[2])) <<< 12) + ((37'(ad[1]) - 37'(bc[1])) <<< 6)
                + 37'(ad[0]) - 37'(bc[0]);
  end

endmodule
