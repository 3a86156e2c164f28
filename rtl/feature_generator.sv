// Feature generator: forms and broadcasts the 48 features and the target of each sample.
module feature_generator #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         abort,
  input  logic [12:0]  length,
  input  logic [15:0]  obs_gain,
  input  logic [135:0] thresholds,      // threshold k in bits 17k+16:17k

  output logic         rd_valid,
  output logic [11:0]  rd_sample,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,

  output logic         bc_valid,
  output logic [5:0]   bc_index,
  output logic [35:0]  bc_value,        // re in [17:0], im in [35:18]
  output logic         bc_start,
  output logic         bc_first,

  output logic         done,
  output logic         busy
);

  localparam int ENTRIES = 1224 / LANES;
  localparam int DRAIN_CYCLES = ENTRIES + 8;
  localparam int STEP_BITS = $clog2(DRAIN_CYCLES);

  // SCHEDULE
  // Step numbers within one sample slot of ENTRIES cycles. A multiply issued in
  // step s has its product in step s + MULTIPLY_LATENCY.
  localparam int MULTIPLY_LATENCY = 3;
  localparam int CORDIC_LATENCY = 18;
  localparam int PRODUCTS = 22;

  localparam int STEP_READ = 0;
  localparam int STEP_PAIR = STEP_READ + 3;
  localparam int STEP_GAIN_RE = STEP_PAIR + 1;
  localparam int STEP_GAIN_IM = STEP_GAIN_RE + 1;
  localparam int STEP_CORDIC = STEP_GAIN_IM + MULTIPLY_LATENCY + 1;
  localparam int STEP_MAGNITUDE = STEP_CORDIC + CORDIC_LATENCY;
  localparam int STEP_PRODUCTS = STEP_MAGNITUDE + MULTIPLY_LATENCY + 1;
  localparam int STEP_BROADCAST = STEP_PRODUCTS + PRODUCTS + MULTIPLY_LATENCY;
  localparam int STEP_AGE = STEP_BROADCAST + 49;

  localparam logic [17:0] COMPENSATION = 18'd39797;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    RESULT_NONE,
    RESULT_GAIN_RE,
    RESULT_GAIN_IM,
    RESULT_MAGNITUDE,
    RESULT_FEATURE
  } result_t;

  state_t                 state;
  logic   [STEP_BITS-1:0] step;
  logic   [11:0]          sample;
  logic   [12:0]          length_held;
  logic   [15:0]          gain;
  logic   [7:0][16:0]     threshold;
  logic                   running;
  logic                   last_sample;

  assign running = state == RUN;
  assign last_sample = 13'(sample) == length_held - 13'd1;
  assign busy = state != IDLE;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bc_start <= 1'b0;
      bc_first <= 1'b0;
      done <= 1'b0;
    end else begin
      bc_start <= 1'b0;
      bc_first <= 1'b0;
      done <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else if (start) begin
        state <= RUN;
      end else if (running && step == STEP_BITS'(ENTRIES - 1)) begin
        bc_start <= 1'b1;
        bc_first <= sample == '0;
        if (last_sample)
          state <= DRAIN;
      end else if (state == DRAIN && step == STEP_BITS'(DRAIN_CYCLES - 1)) begin
        done <= 1'b1;
        state <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
      sample <= '0;
      length_held <= length;
      gain <= obs_gain;
      threshold <= thresholds;
    end else if (running && step == STEP_BITS'(ENTRIES - 1)) begin
      step <= '0;
      sample <= sample + 12'd1;
    end else if (state != IDLE) begin
      step <= step + 1'b1;
    end
  end

  // SNAPSHOT READ
  logic signed [15:0] target_re;
  logic signed [15:0] target_im;
  logic signed [15:0] observed_re;
  logic signed [15:0] observed_im;

  always_ff @(posedge clk) begin
    if (reset)
      rd_valid <= 1'b0;
    else
      rd_valid <= running && step == STEP_BITS'(STEP_READ);
  end

  always_ff @(posedge clk) begin
    rd_sample <= sample;
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      target_re <= rd_data[15:0];
      target_im <= rd_data[31:16];
      observed_re <= rd_data[47:32];
      observed_im <= rd_data[63:48];
    end
  end

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && running && step == STEP_BITS'(STEP_PAIR))
      assert (rd_data_valid)
      else $error("snapshot pair missing at step %0d", STEP_PAIR);
  end
`endif

  // MULTIPLIER
  logic signed [20:0] operand_a;
  logic signed [17:0] operand_b;
  logic [19:0]        product_high;       // product bits 34:15
  result_t            issue_kind;
  logic [3:0]         issue_feature;
  logic               issue_imaginary;
  result_t            result_kind [MULTIPLY_LATENCY];
  logic [3:0]         result_feature [MULTIPLY_LATENCY];
  logic               result_imaginary [MULTIPLY_LATENCY];

  feature_multiplier u_multiplier (
    .clk,
    .a       (operand_a),
    .b       (operand_b),
    .product_high
  );

  // OPERAND SELECTION
  logic [7:0][16:0]   segment;
  logic [3:0][16:0]   magnitude_history; // entry d holds mag(n-d)
  logic [3:0]         present;           // bit d set when sample n-d exists
  logic signed [17:0] phasor_re;
  logic signed [17:0] phasor_im;
  logic [19:0]        cordic_magnitude;
  logic [4:0]         product_index;
  logic [1:0]         cross_delay;
  logic [16:0]        factor;

  assign product_index = 5'(step - STEP_BITS'(STEP_PRODUCTS));
  assign cross_delay = 2'(product_index[4:1] - 4'd7);

  always_comb begin
    if (!product_index[4])
      factor = segment[product_index[3:1]];
    else if (present[cross_delay])
      factor = magnitude_history[cross_delay];
    else
      factor = '0;
  end

  always_comb begin
    issue_kind = RESULT_NONE;
    issue_feature = product_index[4] ? 4'(product_index[4:1] + 5'd1) : 4'(product_index[4:1]);
    issue_imaginary = product_index[0];
    if (running) begin
      if (step == STEP_BITS'(STEP_GAIN_RE))
        issue_kind = RESULT_GAIN_RE;
      else if (step == STEP_BITS'(STEP_GAIN_IM))
        issue_kind = RESULT_GAIN_IM;
      else if (step == STEP_BITS'(STEP_MAGNITUDE))
        issue_kind = RESULT_MAGNITUDE;
      else if (step >= STEP_BITS'(STEP_PRODUCTS) && step < STEP_BITS'(STEP_PRODUCTS + PRODUCTS))
        issue_kind = RESULT_FEATURE;
    end
  end

  always_ff @(posedge clk) begin
    case (issue_kind)
      RESULT_GAIN_RE: begin
        operand_a <= 21'(observed_re);
        operand_b <= 18'(gain);
      end
      RESULT_GAIN_IM: begin
        operand_a <= 21'(observed_im);
        operand_b <= 18'(gain);
      end
      RESULT_MAGNITUDE: begin
        operand_a <= 21'(cordic_magnitude);
        operand_b <= COMPENSATION;
      end
      RESULT_FEATURE: begin
        operand_a <= 21'(factor);
        operand_b <= issue_imaginary ? phasor_im : phasor_re;
      end
      default: ;
    endcase
  end

  // RESULT TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < MULTIPLY_LATENCY; stage++)
        result_kind[stage] <= RESULT_NONE;
    end else begin
      result_kind[0] <= issue_kind;
      for (int stage = 1; stage < MULTIPLY_LATENCY; stage++)
        result_kind[stage] <= result_kind[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    result_feature[0] <= issue_feature;
    result_imaginary[0] <= issue_imaginary;
    for (int stage = 1; stage < MULTIPLY_LATENCY; stage++) begin
      result_feature[stage] <= result_feature[stage - 1];
      result_imaginary[stage] <= result_imaginary[stage - 1];
    end
  end

  // GAIN AND CORDIC
  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  result_t            done_kind;
  logic               cordic_done;

  assign done_kind = result_kind[MULTIPLY_LATENCY - 1];

  always_ff @(posedge clk) begin
    if (done_kind == RESULT_GAIN_RE)
      scaled_re <= product_high[17:0];
    if (done_kind == RESULT_GAIN_IM)
      scaled_im <= product_high[17:0];
  end

  cordic_vectoring u_cordic (
    .clk,
    .reset,
    .start     (running && step == STEP_BITS'(STEP_CORDIC)),
    .a         (scaled_re),
    .b         (scaled_im),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .phasor_re,
    .phasor_im
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && running)
      assert (cordic_done == (step == STEP_BITS'(STEP_MAGNITUDE)))
      else $error("CORDIC result out of step");
  end
`endif

  // MAGNITUDE AND SEGMENTS
  logic [16:0] product_magnitude;

  assign product_magnitude = product_high[19:3];

  always_ff @(posedge clk) begin
    if (done_kind == RESULT_MAGNITUDE) begin
      for (int k = 0; k < 8; k++)
        segment[k] <= product_magnitude > threshold[k] ? product_magnitude - threshold[k] : '0;
    end
  end

  // HISTORY
  logic signed [17:0] feature_re [4][12];
  logic signed [17:0] feature_im [4][12];

  always_ff @(posedge clk) begin
    if (start)
      present <= 4'b0001;
    else if (running && step == STEP_BITS'(STEP_AGE))
      present <= {present[2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (done_kind == RESULT_MAGNITUDE)
      magnitude_history[0] <= product_magnitude;
    if (running && step == STEP_BITS'(STEP_AGE)) begin
      for (int delay = 1; delay < 4; delay++)
        magnitude_history[delay] <= magnitude_history[delay - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == STEP_BITS'(STEP_AGE)) begin
      for (int tap = 1; tap < 4; tap++) begin
        feature_re[tap] <= feature_re[tap - 1];
        feature_im[tap] <= feature_im[tap - 1];
      end
    end
    if (running && step == STEP_BITS'(STEP_PRODUCTS)) begin
      feature_re[0][8] <= scaled_re;
      feature_im[0][8] <= scaled_im;
    end
    if (done_kind == RESULT_FEATURE) begin
      if (result_imaginary[MULTIPLY_LATENCY - 1])
        feature_im[0][result_feature[MULTIPLY_LATENCY - 1]] <= product_high[18:1];
      else
        feature_re[0][result_feature[MULTIPLY_LATENCY - 1]] <= product_high[18:1];
    end
  end

  // BROADCAST
  logic       broadcasting;
  logic [5:0] broadcast_index;
  logic [1:0] broadcast_tap;
  logic [3:0] broadcast_feature;
  logic       broadcast_zero;

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      broadcasting <= 1'b0;
    end else if (running && step == STEP_BITS'(STEP_BROADCAST)) begin
      broadcasting <= 1'b1;
    end else if (broadcast_index == 6'd48) begin
      broadcasting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!broadcasting) begin
      broadcast_index <= '0;
      broadcast_tap <= '0;
      broadcast_feature <= '0;
    end else begin
      broadcast_index <= broadcast_index + 6'd1;
      if (broadcast_feature == 4'd11) begin
        broadcast_feature <= '0;
        broadcast_tap <= broadcast_tap + 2'd1;
      end else begin
        broadcast_feature <= broadcast_feature + 4'd1;
      end
    end
  end

  assign broadcast_zero = !present[broadcast_tap];

  always_ff @(posedge clk) begin
    if (reset)
      bc_valid <= 1'b0;
    else
      bc_valid <= broadcasting;
  end

  always_ff @(posedge clk) begin
    bc_index <= broadcast_index;
    if (broadcast_index == 6'd48)
      bc_value <= {18'(target_im), 18'(target_re)};
    else if (broadcast_zero)
      bc_value <= '0;
    else
      bc_value <= {feature_im[broadcast_tap][broadcast_feature], feature_re[broadcast_tap][broadcast_feature]};
  end

endmodule
