// Restoring radix-2 square root and reciprocal, one result bit per cycle.
module root_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        mode,         // 0 square root, 1 reciprocal
  input  logic [47:0] operand,      // reciprocal divisor in bits 23:0
  output logic        done,
  output logic [23:0] result
);

  // CONTROL
  logic       iterate;
  logic       finish;
  logic [4:0] bits_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      iterate <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      bits_left <= '0;
    end else begin
      done <= finish & ~start;
      if (start) begin
        iterate <= 1'b1;
        finish <= 1'b0;
        bits_left <= 5'd23;
      end else begin
        finish <= iterate && bits_left == 5'd0;
        if (iterate) begin
          if (bits_left == 5'd0) begin
            iterate <= 1'b0;
          end else begin
            bits_left <= bits_left - 5'd1;
          end
        end
      end
    end
  end

  // LOOP REGISTERS
  logic [24:0] remainder;        // R < 2^25 in both modes, so bit 25 is not kept
  logic [25:0] divisor;          // D in reciprocal mode, 4Q + 1 in square-root mode
  logic [23:0] partial_result;
  logic [47:0] radicand;         // operand bits not yet shifted in
  logic        shift_two;
  logic        shift_one;
  logic        square_root;
  logic        full;

  // TRIAL REMAINDER
  // The per-mode selects are one-hot flops set in the load cycle, so the
  // loop sees an AND-OR and no decode of the mode.
  logic [25:0] trial;

  assign trial = ({26{shift_two}} & {remainder[23:0], radicand[47:46]})
               | ({26{shift_one}} & {remainder[24:0], 1'b0});

  // PARALLEL-PREFIX SUBTRACT
  // trial - divisor as trial + ~divisor + 1 in a Kogge-Stone tree. The carry
  // out of the top bit is the compare (trial >= divisor).
  logic [25:0] half_sum;
  logic [25:0] carry_generate [6];
  logic [25:0] carry_propagate [6];
  logic [25:0] difference;
  logic        fits;

  assign half_sum = trial ^ ~divisor;

  assign carry_generate[0] = {trial[25:1] & ~divisor[25:1], trial[0] | ~divisor[0]};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 1; level <= 5; level++) begin : g_prefix
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_merge
        assign carry_generate[level][bit_index] = carry_generate[level - 1][bit_index]
          | (carry_propagate[level - 1][bit_index] & carry_generate[level - 1][bit_index - DISTANCE]);
        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index]
          & carry_propagate[level - 1][bit_index - DISTANCE];
      end else begin : g_pass
        assign carry_generate[level][bit_index] = carry_generate[level - 1][bit_index];
        assign carry_propagate[level][bit_index] = carry_propagate[level - 1][bit_index];
      end
    end
  end

  assign difference = half_sum ^ {carry_generate[5][24:0], 1'b1};
  assign fits = carry_generate[5][25];

  // LOAD AND BIT CYCLES
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= mode ? 25'h0800000 : 25'h0000000;
      divisor <= mode ? {2'b00, operand[23:0]} : 26'h0000001;
      partial_result <= '0;
      radicand <= mode ? 48'h0 : operand;
      shift_two <= ~mode;
      shift_one <= mode;
      square_root <= ~mode;
      full <= mode && operand[23:0] == 24'h800000;
    end else if (iterate) begin
      remainder <= fits ? difference[24:0] : trial[24:0];
      partial_result <= {partial_result[22:0], fits};
      radicand <= {radicand[45:0], 2'b00};
      if (square_root) begin
        divisor <= {partial_result[22:0], fits, 2'b01};
      end
    end
  end

  // FINAL CYCLE
  // With D = 2^23 the loop already ends at all ones, with R = D. The detect
  // is kept for the rounded revision, whose guard would otherwise wrap to 0.
  always_ff @(posedge clk) begin
    if (finish && !start) begin
      result <= full ? 24'hffffff : partial_result;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && start && mode) begin
      assert (operand[23] && operand[47:24] == 24'h0)
      else $error("reciprocal operand %h is not normalized", operand);
    end
    if (reset_seen && !reset && iterate && !start) begin
      assert (!(fits ? difference[25] : trial[25]))
      else $error("remainder does not fit 25 bits");
    end
  end
`endif

endmodule
