// Core register file, command decoder and phase sequencer of the adaptation engine.
module engine_control #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         sample_reset_seen,      // sample reset state seen in the core domain

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  output logic         capture_start,
  output logic         capture_abort,
  output logic [6:0]   capture_blocks,         // blocks of 64 samples, 1 to 64
  input  logic         capture_done,
  input  logic         capture_overflow,

  output logic         features_start,
  output logic         features_abort,
  output logic [12:0]  features_length,
  output logic [15:0]  obs_gain,
  output logic [135:0] thresholds,             // threshold k in bits 17k+16:17k
  input  logic         features_done,

  output logic         solver_start,
  output logic         solver_abort,
  output logic [31:0]  diag_load,
  input  logic         solver_done,
  input  logic         solver_pivot_error,
  input  logic [5:0]   solver_pivot_column,
  input  logic         solver_saturated,

  output logic         push_start,
  output logic         push_abort,
  input  logic         push_done,
  input  logic         push_presenting,        // coef_valid on the east edge

  output logic         snapshot_read_valid,
  output logic [11:0]  snapshot_read_sample,
  input  logic         snapshot_read_done,
  input  logic [63:0]  snapshot_read_data,

  output logic         coefficient_read_valid,
  output logic [5:0]   coefficient_read_index,
  input  logic         coefficient_read_done,
  input  logic [43:0]  coefficient_read_data
);

  localparam logic [15:0] BLOCK_CODE = 16'hD9DA;
  localparam logic [7:0]  REVISION = 8'd0;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0002;
  localparam logic [15:0] ADDRESS_ERROR           = 16'h0003;
  localparam logic [15:0] ADDRESS_PIVOT_COLUMN    = 16'h0004;
  localparam logic [15:0] ADDRESS_LENGTH          = 16'h0005;
  localparam logic [15:0] ADDRESS_CAPTURED_LENGTH = 16'h0006;
  localparam logic [15:0] ADDRESS_OBS_GAIN        = 16'h0007;
  localparam logic [15:0] ADDRESS_DIAG_LOAD       = 16'h0010;
  localparam logic [15:0] ADDRESS_ACCUM_CYCLES    = 16'h0011;
  localparam logic [15:0] ADDRESS_SOLVE_CYCLES    = 16'h0012;

  typedef enum logic [2:0] {
    PHASE_IDLE       = 3'd0,
    PHASE_CAPTURE    = 3'd1,
    PHASE_ACCUMULATE = 3'd2,
    PHASE_SOLVE      = 3'd3,
    PHASE_PUSH       = 3'd4
  } phase_t;

  localparam logic [2:0] COMMAND_CAPTURE    = 3'd1;
  localparam logic [2:0] COMMAND_ACCUMULATE = 3'd2;
  localparam logic [2:0] COMMAND_SOLVE      = 3'd3;
  localparam logic [2:0] COMMAND_PUSH       = 3'd4;
  localparam logic [2:0] COMMAND_ABORT      = 3'd7;

  localparam int ERROR_REFUSED      = 0;
  localparam int ERROR_PIVOT        = 1;
  localparam int ERROR_OVERFLOW     = 2;
  localparam int ERROR_SATURATED    = 3;
  localparam int ERROR_SAMPLE_RESET = 4;
  localparam int ERROR_ABORTED      = 6;

  // STATE
  phase_t           phase;
  logic             chaining;
  logic             snapshot_valid;
  logic             matrix_valid;
  logic             coef_valid;
  logic [6:0]       captured_blocks;        // CAPTURED_LENGTH in blocks of 64 samples
  logic [6:0]       error;
  logic [5:0]       pivot_column;
  logic [5:0]       length;
  logic [15:0]      gain;
  logic [7:0][16:0] threshold;
  logic [31:0]      diag_load_value;
  logic [31:0]      accum_cycles;
  logic [31:0]      solve_cycles;
  logic             push_held;

  assign push_held = push_presenting && phase != PHASE_PUSH;

  // COMMAND DECODE
  logic       write_access;
  logic       control_write;
  logic [2:0] command;
  logic       chain_request;
  logic       phase_idle;
  logic       command_accepted;
  logic       command_start;
  logic       command_refused;
  logic       abort_request;

  assign write_access = access_valid && access_write;
  assign control_write = write_access && access_address == ADDRESS_CONTROL;
  assign command = access_wdata[2:0];
  assign chain_request = access_wdata[8];
  assign phase_idle = phase == PHASE_IDLE;

  always_comb begin
    case (command)
      COMMAND_CAPTURE:    command_accepted = phase_idle;
      COMMAND_ACCUMULATE: command_accepted = phase_idle && snapshot_valid;
      COMMAND_SOLVE:      command_accepted = phase_idle && matrix_valid;
      COMMAND_PUSH:       command_accepted = phase_idle && coef_valid && !push_held;
      default:            command_accepted = 1'b0;
    endcase
  end

  assign command_start = control_write && command_accepted;
  assign command_refused = control_write && !command_accepted && command != 3'd0 && command != COMMAND_ABORT;
  assign abort_request = control_write && command == COMMAND_ABORT && !phase_idle;

  // PHASE ENDS
  // ABORT takes precedence over a unit that finishes in the same cycle, and a
  // sample reset over a capture that finishes in the same cycle.
  logic capture_lost;
  logic capture_complete;
  logic accumulate_complete;
  logic solve_complete;
  logic solve_success;
  logic push_complete;
  logic phase_end;

  assign capture_lost = phase == PHASE_CAPTURE && sample_reset_seen && !abort_request;
  assign capture_complete = phase == PHASE_CAPTURE && capture_done && !sample_reset_seen && !abort_request;
  assign accumulate_complete = phase == PHASE_ACCUMULATE && features_done && !abort_request;
  assign solve_complete = phase == PHASE_SOLVE && solver_done && !abort_request;
  assign solve_success = solve_complete && !solver_pivot_error;
  assign push_complete = phase == PHASE_PUSH && push_done && !abort_request;
  assign phase_end = abort_request || capture_lost || capture_complete || accumulate_complete
                     || solve_complete || push_complete;

  // PHASE STARTS
  logic chain_push_refused;
  logic start_capture;
  logic start_accumulate;
  logic start_solve;
  logic start_push;

  assign chain_push_refused = solve_success && chaining && push_held;
  assign start_capture = command_start && command == COMMAND_CAPTURE;
  assign start_accumulate = (command_start && command == COMMAND_ACCUMULATE) || (capture_complete && chaining);
  assign start_solve = (command_start && command == COMMAND_SOLVE) || (accumulate_complete && chaining);
  assign start_push = (command_start && command == COMMAND_PUSH) || (solve_success && chaining && !push_held);

  // SEQUENCER
  logic [6:0] capture_blocks_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase          <= PHASE_IDLE;
      chaining       <= 1'b0;
      capture_start  <= 1'b0;
      features_start <= 1'b0;
      solver_start   <= 1'b0;
      push_start     <= 1'b0;
      capture_abort  <= 1'b0;
      features_abort <= 1'b0;
      solver_abort   <= 1'b0;
      push_abort     <= 1'b0;
    end else begin
      if (start_capture) begin
        phase <= PHASE_CAPTURE;
      end else if (start_accumulate) begin
        phase <= PHASE_ACCUMULATE;
      end else if (start_solve) begin
        phase <= PHASE_SOLVE;
      end else if (start_push) begin
        phase <= PHASE_PUSH;
      end else if (phase_end) begin
        phase <= PHASE_IDLE;
      end

      if (command_start) begin
        chaining <= chain_request;
      end else if (phase_end && !start_accumulate && !start_solve && !start_push) begin
        chaining <= 1'b0;
      end

      capture_start  <= start_capture;
      features_start <= start_accumulate;
      solver_start   <= start_solve;
      push_start     <= start_push;
      capture_abort  <= abort_request && phase == PHASE_CAPTURE;
      features_abort <= abort_request && phase == PHASE_ACCUMULATE;
      solver_abort   <= abort_request && phase == PHASE_SOLVE;
      push_abort     <= abort_request && phase == PHASE_PUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (start_capture) begin
      capture_blocks_held <= length + 7'd1;
    end
  end

  assign capture_blocks = capture_blocks_held;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid  <= 1'b0;
      captured_blocks <= '0;
      matrix_valid    <= 1'b0;
      coef_valid      <= 1'b0;
    end else begin
      if (start_capture) begin
        snapshot_valid  <= 1'b0;
        captured_blocks <= '0;
      end else if (capture_complete) begin
        snapshot_valid  <= 1'b1;
        captured_blocks <= capture_blocks_held;
      end

      if (start_accumulate || start_solve) begin
        matrix_valid <= 1'b0;
      end else if (accumulate_complete) begin
        matrix_valid <= 1'b1;
      end

      if (start_solve) begin
        coef_valid <= 1'b0;
      end else if (solve_success) begin
        coef_valid <= 1'b1;
      end
    end
  end

  // ERRORS
  // A bit that is set and written with 1 in the same cycle stays set.
  logic [6:0] error_set;
  logic [6:0] error_clear;

  always_comb begin
    error_set = '0;
    error_set[ERROR_REFUSED] = command_refused || chain_push_refused;
    error_set[ERROR_PIVOT] = solve_complete && solver_pivot_error;
    error_set[ERROR_OVERFLOW] = capture_overflow;
    error_set[ERROR_SATURATED] = solver_saturated;
    error_set[ERROR_SAMPLE_RESET] = sample_reset_seen;
    error_set[ERROR_ABORTED] = abort_request;
  end

  assign error_clear = write_access && access_address == ADDRESS_ERROR ? access_wdata[6:0] : 7'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error        <= 7'h20;
      pivot_column <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      if (solve_complete && solver_pivot_error) begin
        pivot_column <= solver_pivot_column;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic threshold_write;

  assign threshold_write = write_access && access_address[15:3] == 13'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      length          <= 6'd63;
      gain            <= 16'h8000;
      diag_load_value <= '0;
      for (int k = 0; k < 8; k++) begin
        threshold[k] <= 17'(8192 * (k + 1));
      end
    end else begin
      if (write_access && access_address == ADDRESS_LENGTH) begin
        length <= access_wdata[5:0];
      end
      if (write_access && access_address == ADDRESS_OBS_GAIN) begin
        gain <= access_wdata[15:0];
      end
      if (write_access && access_address == ADDRESS_DIAG_LOAD) begin
        diag_load_value <= access_wdata;
      end
      if (threshold_write) begin
        threshold[access_address[2:0]] <= access_wdata[16:0];
      end
    end
  end

  assign features_length = {captured_blocks, 6'b0};
  assign obs_gain = gain;
  assign thresholds = threshold;
  assign diag_load = diag_load_value;

  // CYCLE COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      accum_cycles <= '0;
      solve_cycles <= '0;
    end else begin
      if (start_accumulate) begin
        accum_cycles <= '0;
      end else if (phase == PHASE_ACCUMULATE) begin
        accum_cycles <= accum_cycles + 32'd1;
      end

      if (start_solve) begin
        solve_cycles <= '0;
      end else if (phase == PHASE_SOLVE) begin
        solve_cycles <= solve_cycles + 32'd1;
      end
    end
  end

  // REGISTER READS
  // The revision comes from its own cells, which synthesis keeps, so that a
  // later revision changes metal only.
  logic [7:0]  revision;
  logic [31:0] register_data;
  logic        coefficient_address;
  logic        snapshot_address;

  assign coefficient_address = access_address[15:7] == 9'd2 && access_address[5:0] < 6'd48;
  assign snapshot_address = access_address[15:13] == 3'd1;

  revision_code #(.VALUE(REVISION)) u_revision (.code(revision));

  always_comb begin
    register_data = '0;
    case (access_address)
      ADDRESS_ID:              register_data = {BLOCK_CODE, revision, 8'(LANES)};
      ADDRESS_STATUS:          register_data = {23'b0, chaining, push_held, coef_valid, matrix_valid,
                                                snapshot_valid, 1'b0, phase};
      ADDRESS_ERROR:           register_data = {25'b0, error};
      ADDRESS_PIVOT_COLUMN:    register_data = {26'b0, pivot_column};
      ADDRESS_LENGTH:          register_data = {26'b0, length};
      ADDRESS_CAPTURED_LENGTH: register_data = {19'b0, captured_blocks, 6'b0};
      ADDRESS_OBS_GAIN:        register_data = {16'b0, gain};
      ADDRESS_DIAG_LOAD:       register_data = diag_load_value;
      ADDRESS_ACCUM_CYCLES:    register_data = accum_cycles;
      ADDRESS_SOLVE_CYCLES:    register_data = solve_cycles;
      default: begin
        if (access_address[15:3] == 13'd1) begin
          register_data = {15'b0, threshold[access_address[2:0]]};
        end
      end
    endcase
  end

  // Coefficient and snapshot reads wait for their RAM, every other access
  // completes in the next cycle.
  logic        read_part;               // COEF_Q or SNAP_Y
  logic [21:0] coefficient_part;

  assign coefficient_part = read_part ? coefficient_read_data[43:22] : coefficient_read_data[21:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done            <= 1'b0;
      coefficient_read_valid <= 1'b0;
      snapshot_read_valid    <= 1'b0;
    end else begin
      access_done <= 1'b0;

      if (access_valid) begin
        if (!access_write && coefficient_address) begin
          coefficient_read_valid <= 1'b1;
        end else if (!access_write && snapshot_address) begin
          snapshot_read_valid <= 1'b1;
        end else begin
          access_done <= 1'b1;
        end
      end

      if (coefficient_read_valid && coefficient_read_done) begin
        coefficient_read_valid <= 1'b0;
        access_done            <= 1'b1;
      end

      if (snapshot_read_valid && snapshot_read_done) begin
        snapshot_read_valid <= 1'b0;
        access_done         <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      coefficient_read_index <= access_address[5:0];
      snapshot_read_sample   <= access_address[12:1];
      read_part              <= coefficient_address ? access_address[6] : access_address[0];
      access_rdata           <= access_write ? 32'b0 : register_data;
    end else if (coefficient_read_valid && coefficient_read_done) begin
      access_rdata <= 32'(signed'(coefficient_part));
    end else if (snapshot_read_valid && snapshot_read_done) begin
      access_rdata <= read_part ? snapshot_read_data[63:32] : snapshot_read_data[31:0];
    end
  end

endmodule
