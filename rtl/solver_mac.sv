// Complex multiply-accumulate datapath of the Cholesky solver.
module solver_mac (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,

  // operand slot
  input  logic        slot_valid,
  input  logic        slot_load,
  input  logic        slot_sum,
  input  logic        slot_back,
  input  logic        slot_scale,
  input  logic        slot_diagonal,
  input  logic        slot_addend,
  input  logic        slot_first,
  input  logic        slot_last,
  input  logic [5:0]  slot_index,
  input  logic [47:0] data_re,
  input  logic [47:0] data_im,
  input  logic [49:0] fetched,            // imaginary part in bits 49:25

  // column constants
  input  logic [23:0] reciprocal,
  input  logic [4:0]  shift,
  input  logic [47:0] load_bias,

  output logic signed [57:0] accumulator_re,

  output logic        scratch_write,
  output logic [5:0]  scratch_index,
  output logic [49:0] scratch_data,

  output logic        column_write,
  output logic [5:0]  column_index,
  output logic [49:0] column_data,

  output logic [24:0] lane_data_re,
  output logic [24:0] lane_data_im,

  output logic        coef_valid,
  output logic [5:0]  coef_index,
  output logic [43:0] coef_data,          // imaginary part in bits 43:22

  output logic        saturated
);

  typedef struct packed {
    logic       valid;
    logic       accumulate;
    logic       first;
    logic       last;
    logic       addend;
    logic       load;
    logic       sum;
    logic       back;
    logic       lane_write;     // scale or diagonal: the product goes to a lane
    logic       coefficient;    // back substitution: the product is w_k
    logic [5:0] index;
  } tag_t;

  localparam logic signed [24:0] TWO_TO_23 = 25'sh0800000;
  localparam logic signed [24:0] TWO_TO_18 = 25'sh0040000;

  // CLAMPS
  function automatic logic [25:0] saturate_25(input logic signed [57:0] value);
    if (value > 58'sd16777215) begin
      return {1'b1, 25'h0ffffff};
    end else if (value < -58'sd16777216) begin
      return {1'b1, 25'h1000000};
    end
    return {1'b0, value[24:0]};
  endfunction

  function automatic logic [22:0] saturate_22(input logic signed [24:0] value);
    if (value > 25'sd2097151) begin
      return {1'b1, 22'h1fffff};
    end else if (value < -25'sd2097152) begin
      return {1'b1, 22'h200000};
    end
    return {1'b0, value[21:0]};
  endfunction

  // FEEDBACK OF BACK SUBSTITUTION
  // sat25(num >>> h_k) comes back from the shift stage and is multiplied by q_k.
  logic        shifted_valid;
  logic        shifted_back;
  logic [5:0]  shifted_index;
  logic [24:0] shifted_re;
  logic [24:0] shifted_im;
  logic        feedback;

  assign feedback = shifted_valid && shifted_back;

  // OPERAND SELECT
  logic signed [24:0] x_re_next;
  logic signed [24:0] x_im_next;
  logic signed [24:0] y_re_next;
  logic signed [24:0] y_im_next;
  logic               conjugate_next;
  logic [22:0]        low_re_next;
  logic [22:0]        low_im_next;
  tag_t               operand_tag_next;

  always_comb begin
    x_re_next = data_re[24:0];
    x_im_next = data_im[24:0];
    y_re_next = data_re[24:0];
    y_im_next = data_im[24:0];
    conjugate_next = 1'b0;
    low_re_next = '0;
    low_im_next = '0;

    operand_tag_next = '0;
    operand_tag_next.valid = slot_valid || feedback;
    if (feedback) begin
      operand_tag_next.coefficient = 1'b1;
      operand_tag_next.index = shifted_index;
    end else begin
      operand_tag_next.accumulate = slot_load || slot_sum || slot_back;
      operand_tag_next.first = slot_first;
      operand_tag_next.last = slot_last;
      operand_tag_next.addend = slot_addend;
      operand_tag_next.load = slot_load;
      operand_tag_next.sum = slot_sum;
      operand_tag_next.back = slot_back;
      operand_tag_next.lane_write = slot_scale || slot_diagonal;
      operand_tag_next.index = slot_index;
    end

    if (feedback) begin
      x_re_next = shifted_re;
      x_im_next = shifted_im;
      y_re_next = {1'b0, reciprocal};
      y_im_next = '0;
    end else if (slot_scale) begin
      x_re_next = fetched[24:0];
      x_im_next = fetched[49:25];
      y_re_next = {1'b0, reciprocal};
      y_im_next = '0;
    end else if (slot_diagonal) begin
      x_re_next = fetched[24:0];
      x_im_next = fetched[49:25];
      y_re_next = TWO_TO_23;
      y_im_next = '0;
    end else if (slot_addend && slot_back) begin
      y_re_next = TWO_TO_18;
      y_im_next = '0;
    end else if (slot_addend) begin
      // a_kj = (a_kj >>> 23) * 2^23 + low bits, so a 48-bit addend
      // shares the multiplier and its low bits ride alongside.
      x_re_next = data_re[47:23];
      x_im_next = data_im[47:23];
      y_re_next = TWO_TO_23;
      y_im_next = '0;
      low_re_next = data_re[22:0];
      low_im_next = data_im[22:0];
    end else if (slot_load) begin
      conjugate_next = 1'b1;
    end else if (slot_sum) begin
      x_re_next = fetched[24:0];
      x_im_next = fetched[49:25];
      conjugate_next = 1'b1;
    end else begin
      y_re_next = fetched[24:0];
      y_im_next = fetched[49:25];
    end
  end

  // OPERAND STAGE
  logic signed [24:0] x_re;
  logic signed [24:0] x_im;
  logic signed [24:0] y_re;
  logic signed [24:0] y_im;
  logic               conjugate;
  logic [22:0]        low_re [4];
  logic [22:0]        low_im [4];
  tag_t               tag [4];

  always_ff @(posedge clk) begin
    if (operand_tag_next.valid) begin
      x_re <= x_re_next;
      x_im <= x_im_next;
      y_re <= y_re_next;
      y_im <= y_im_next;
      conjugate <= conjugate_next;
    end
  end

  // tags and addend low bits
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[0] <= operand_tag_next;
      for (int stage = 1; stage < 4; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    low_re[0] <= low_re_next;
    low_im[0] <= low_im_next;
    for (int stage = 1; stage < 4; stage++) begin
      low_re[stage] <= low_re[stage - 1];
      low_im[stage] <= low_im[stage - 1];
    end
  end

  // MULTIPLIER
  logic signed [50:0] product_re;
  logic signed [50:0] product_im;

  solver_multiplier u_multiplier (
    .clk        (clk),
    .x_re       (x_re),
    .x_im       (x_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .conjugate  (conjugate),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ACCUMULATE
  // Products are subtracted and addends added. The low bits of an addend
  // never overlap its product, which is a multiple of 2^18 or 2^23.
  tag_t               product_tag;
  logic signed [57:0] accumulator_im;
  logic signed [57:0] base_re;
  logic signed [57:0] base_im;
  logic signed [57:0] term_re;
  logic signed [57:0] term_im;

  assign product_tag = tag[3];

  always_comb begin
    if (!product_tag.first) begin
      base_re = accumulator_re;
      base_im = accumulator_im;
    end else if (product_tag.load) begin
      base_re = {10'b0, load_bias};
      base_im = '0;
    end else begin
      base_re = '0;
      base_im = '0;
    end

    if (product_tag.addend) begin
      term_re = 58'(product_re) | {35'b0, low_re[3]};
      term_im = 58'(product_im) | {35'b0, low_im[3]};
    end else begin
      term_re = ~58'(product_re);
      term_im = ~58'(product_im);
    end
  end

  always_ff @(posedge clk) begin
    if (product_tag.valid && product_tag.accumulate) begin
      accumulator_re <= base_re + term_re + 58'(!product_tag.addend);
      accumulator_im <= base_im + term_im + 58'(!product_tag.addend);
    end
  end

  // finished sums
  logic       sum_valid;
  logic       sum_back;
  logic [5:0] sum_index;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_tag.valid && product_tag.accumulate && product_tag.last
                    && (product_tag.sum || product_tag.back);
    end
  end

  always_ff @(posedge clk) begin
    sum_back <= product_tag.back;
    sum_index <= product_tag.index;
  end

  // SHIFT BY h_k
  logic               right_valid;
  logic               right_back;
  logic [5:0]         right_index;
  logic signed [57:0] right_re;
  logic signed [57:0] right_im;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      right_valid <= 1'b0;
    end else begin
      right_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    right_back <= sum_back;
    right_index <= sum_index;
  end

  always_ff @(posedge clk) begin
    right_re <= accumulator_re >>> shift;
    right_im <= accumulator_im >>> shift;
  end

  // SATURATE TO 25 BITS
  logic [25:0] right_re_clamped;
  logic [25:0] right_im_clamped;
  logic        shifted_saturated;

  assign right_re_clamped = saturate_25(right_re);
  assign right_im_clamped = saturate_25(right_im);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      shifted_valid <= 1'b0;
      shifted_saturated <= 1'b0;
    end else begin
      shifted_valid <= right_valid;
      shifted_saturated <= right_valid && (right_re_clamped[25] || right_im_clamped[25]);
    end
  end

  always_ff @(posedge clk) begin
    shifted_back <= right_back;
    shifted_index <= right_index;
    shifted_re <= right_re_clamped[24:0];
    shifted_im <= right_im_clamped[24:0];
  end

  assign scratch_write = shifted_valid && !shifted_back;
  assign scratch_index = shifted_index;
  assign scratch_data = {shifted_im, shifted_re};

  // SCALE BY q_k
  logic [25:0] scaled_re_clamped;
  logic [25:0] scaled_im_clamped;
  logic        scaling;
  logic        scaled_coefficient;
  logic [5:0]  scaled_index;
  logic        scaled_saturated;

  assign scaling = product_tag.valid && (product_tag.lane_write || product_tag.coefficient);

  assign scaled_re_clamped = saturate_25(58'(product_re >>> 23));
  assign scaled_im_clamped = saturate_25(58'(product_im >>> 23));

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      scaled_coefficient <= 1'b0;
      scaled_saturated <= 1'b0;
    end else begin
      scaled_coefficient <= product_tag.valid && product_tag.coefficient;
      scaled_saturated <= scaling && (scaled_re_clamped[25] || scaled_im_clamped[25]);
    end
  end

  always_ff @(posedge clk) begin
    if (scaling) begin
      scaled_index <= product_tag.index;
      lane_data_re <= scaled_re_clamped[24:0];
      lane_data_im <= scaled_im_clamped[24:0];
    end
  end

  assign column_write = scaled_coefficient;
  assign column_index = scaled_index;
  assign column_data = {lane_data_im, lane_data_re};

  // COEFFICIENT
  logic [22:0] coef_re_clamped;
  logic [22:0] coef_im_clamped;
  logic        coef_saturated;

  assign coef_re_clamped = saturate_22(lane_data_re);
  assign coef_im_clamped = saturate_22(lane_data_im);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      coef_valid <= 1'b0;
      coef_saturated <= 1'b0;
    end else begin
      coef_valid <= column_write;
      coef_saturated <= column_write && (coef_re_clamped[22] || coef_im_clamped[22]);
    end
  end

  always_ff @(posedge clk) begin
    if (column_write) begin
      coef_index <= column_index;
      coef_data <= {coef_im_clamped[21:0], coef_re_clamped[21:0]};
    end
  end

  // SATURATION PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= shifted_saturated || scaled_saturated || coef_saturated;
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
    if (reset_seen && !reset) begin
      assert (!(feedback && slot_valid))
      else $error("operand slot and back substitution feedback meet");
    end
  end
`endif

endmodule
