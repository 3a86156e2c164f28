// Iterative CORDIC giving the scaled magnitude and unit phasor of a sample.
module cordic_vectoring (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic               done,
  output logic        [19:0] magnitude,   // X after 16 iterations, gain K
  output logic signed [17:0] phasor_re,   // 16 fraction bits
  output logic signed [17:0] phasor_im
);

  localparam logic signed [18:0] UNIT = 19'sd39797;

  logic              active;
  logic              finish;
  logic        [3:0] iteration;
  logic              negate;
  logic              zero;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [18:0] u;
  logic signed [18:0] v;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= active && iteration == 4'd15;
      done <= finish;
      if (start)
        active <= 1'b1;
      else if (iteration == 4'd15)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      iteration <= 4'd0;
    else if (active)
      iteration <= iteration + 4'd1;
  end

  // ITERATIONS
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic signed [18:0] u_shifted;
  logic signed [18:0] v_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign u_shifted = u >>> iteration;
  assign v_shifted = v >>> iteration;

  always_ff @(posedge clk) begin
    if (start) begin
      negate <= a[17];
      zero <= a == '0 && b == '0;
      x <= a[17] ? -(21'(a) <<< 2) : 21'(a) <<< 2;
      y <= a[17] ? -(21'(b) <<< 2) : 21'(b) <<< 2;
      u <= UNIT;
      v <= '0;
    end else if (active) begin
      if (!y[20]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        u <= u - v_shifted;
        v <= v + u_shifted;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        u <= u + v_shifted;
        v <= v - u_shifted;
      end
    end
  end

  // RESULT
  logic signed [17:0] u_result;
  logic signed [17:0] v_result;

  assign u_result = zero ? '0 : negate ? 18'(-u) : 18'(u);
  assign v_result = zero ? '0 : negate ? 18'(-v) : 18'(v);

  always_ff @(posedge clk) begin
    if (finish) begin
      magnitude <= x[19:0];
      phasor_re <= u_result;
      phasor_im <= v_result;
    end
  end

endmodule
