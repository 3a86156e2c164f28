// Step sequencer of the Cholesky solver, with a fixed length for every step.
module solver_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       flush,
  input  logic       pivot_found,      // d_k <= 0, valid in the check cycle

  output logic       busy,
  output logic       done,
  output logic       pivot_error,
  output logic [5:0] pivot_column,
  output logic [5:0] k,

  // read slot
  output logic       read_valid,
  output logic [5:0] read_row,
  output logic [5:0] read_column,
  output logic       slot_load,
  output logic       slot_sum,
  output logic       slot_back,
  output logic       slot_addend,
  output logic       slot_first,
  output logic       slot_last,
  output logic [5:0] slot_index,

  // scale slot and lane write
  output logic       scale_valid,
  output logic       scale_diagonal,
  output logic [5:0] scale_index,
  output logic       write_valid,
  output logic [5:0] write_row,
  output logic [5:0] write_column,

  // root step
  output logic       check,
  output logic       root_start,
  output logic       root_mode,
  output logic       root_normalize,
  output logic       root_finished,
  output logic       row_start
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_START,
    STEP_LOAD,
    STEP_LOAD_DRAIN,
    STEP_CHECK,
    STEP_ROOT,
    STEP_SUM,
    STEP_SUM_DRAIN,
    STEP_SCALE,
    STEP_SCALE_DRAIN,
    STEP_BACK,
    STEP_BACK_DRAIN,
    STEP_END
  } step_t;

  localparam logic [5:0] LOAD_DRAIN_CYCLES = 6'd16;
  localparam logic [5:0] ROOT_CYCLES = 6'd54;
  localparam logic [5:0] SUM_DRAIN_CYCLES = 6'd16;
  localparam logic [5:0] SCALE_DRAIN_CYCLES = 6'd8;
  localparam logic [5:0] BACK_DRAIN_CYCLES = 6'd24;    // 16 for the sum, 8 for the scale
  localparam logic [5:0] END_CYCLES = 6'd2;

  // Root step cycles, counted down from 53 in its first cycle r. The square
  // root starts in r and its result is there in r + 26, when the u_kk write
  // is issued. The reciprocal starts in r + 27 and q_k is there in r + 53.
  localparam logic [5:0] ROOT_SQUARE_START = 6'd53;
  localparam logic [5:0] ROOT_NORMALIZE = 6'd27;
  localparam logic [5:0] ROOT_RECIPROCAL_START = 6'd26;

  step_t      step;
  logic [5:0] count;
  logic [5:0] row;
  logic [5:0] column;
  logic [5:0] scratch;

  // STEP OUTPUTS
  logic row_is_last;
  logic column_is_last;
  logic column_is_first;

  assign row_is_last = row == k;
  assign column_is_last = column == 6'd48;
  assign column_is_first = column == k + 6'd1;

  assign busy = start || step != STEP_IDLE;

  assign read_valid = step == STEP_LOAD || step == STEP_SUM || step == STEP_BACK;
  assign read_row = row;
  assign read_column = column;
  assign slot_load = step == STEP_LOAD;
  assign slot_sum = step == STEP_SUM;
  assign slot_back = step == STEP_BACK;
  assign slot_first = slot_back ? column_is_first : row == 6'd0;
  assign slot_last = slot_back ? column_is_last : row_is_last;
  assign slot_addend = slot_last;

  always_comb begin
    if (slot_back) begin
      slot_index = column_is_last ? k : column;
    end else if (slot_sum && row_is_last) begin
      slot_index = scratch;
    end else begin
      slot_index = row;
    end
  end

  assign scale_diagonal = step == STEP_ROOT && count == ROOT_NORMALIZE;
  assign scale_valid = step == STEP_SCALE || scale_diagonal;
  assign scale_index = scratch;
  assign write_valid = scale_valid;
  assign write_row = k;
  assign write_column = scale_diagonal ? k : column;

  assign check = step == STEP_CHECK;
  assign root_start = step == STEP_ROOT && (count == ROOT_SQUARE_START || count == ROOT_RECIPROCAL_START);
  assign root_mode = count != ROOT_SQUARE_START;
  assign root_normalize = scale_diagonal;
  assign root_finished = step == STEP_ROOT && count == 6'd0;
  assign row_start = slot_back && column_is_first;

  // STEP SEQUENCE
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      step <= STEP_IDLE;
      count <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_START;
            count <= '0;
          end
        end

        STEP_START: begin
          step <= STEP_LOAD;
        end

        STEP_LOAD: begin
          if (row_is_last) begin
            step <= STEP_LOAD_DRAIN;
            count <= LOAD_DRAIN_CYCLES - 6'd1;
          end
        end

        STEP_LOAD_DRAIN: begin
          if (count == 6'd0) begin
            step <= STEP_CHECK;
          end else begin
            count <= count - 6'd1;
          end
        end

        STEP_CHECK: begin
          if (pivot_found) begin
            step <= STEP_END;
            count <= END_CYCLES - 6'd1;
          end else begin
            step <= STEP_ROOT;
            count <= ROOT_CYCLES - 6'd1;
          end
        end

        STEP_ROOT: begin
          if (count == 6'd0) begin
            step <= STEP_SUM;
          end else begin
            count <= count - 6'd1;
          end
        end

        STEP_SUM: begin
          if (row_is_last && column_is_last) begin
            step <= STEP_SUM_DRAIN;
            count <= SUM_DRAIN_CYCLES - 6'd1;
          end
        end

        STEP_SUM_DRAIN: begin
          if (count == 6'd0) begin
            step <= STEP_SCALE;
          end else begin
            count <= count - 6'd1;
          end
        end

        STEP_SCALE: begin
          if (column_is_last) begin
            step <= STEP_SCALE_DRAIN;
            count <= SCALE_DRAIN_CYCLES - 6'd1;
          end
        end

        STEP_SCALE_DRAIN: begin
          if (count == 6'd0) begin
            step <= k == 6'd47 ? STEP_BACK : STEP_LOAD;
          end else begin
            count <= count - 6'd1;
          end
        end

        STEP_BACK: begin
          if (column_is_last) begin
            step <= STEP_BACK_DRAIN;
            count <= BACK_DRAIN_CYCLES - 6'd1;
          end
        end

        STEP_BACK_DRAIN: begin
          if (count == 6'd0) begin
            if (k == 6'd0) begin
              step <= STEP_END;
              count <= END_CYCLES - 6'd1;
            end else begin
              step <= STEP_BACK;
            end
          end else begin
            count <= count - 6'd1;
          end
        end

        STEP_END: begin
          if (count == 6'd0) begin
            step <= STEP_IDLE;
          end else begin
            count <= count - 6'd1;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // POSITION
  // k is the column during factorization and the row during back
  // substitution. row and column are the next read or write position.
  always_ff @(posedge clk) begin
    case (step)
      STEP_START: begin
        k <= '0;
        row <= '0;
        column <= '0;
      end

      STEP_LOAD: begin
        if (!row_is_last) begin
          row <= row + 6'd1;
        end
      end

      STEP_ROOT: begin
        row <= '0;
        column <= k + 6'd1;
        scratch <= '0;
      end

      STEP_SUM: begin
        if (row_is_last) begin
          row <= '0;
          if (!column_is_last) begin
            column <= column + 6'd1;
            scratch <= scratch + 6'd1;
          end
        end else begin
          row <= row + 6'd1;
        end
      end

      STEP_SUM_DRAIN: begin
        column <= k + 6'd1;
        scratch <= '0;
      end

      STEP_SCALE: begin
        if (!column_is_last) begin
          column <= column + 6'd1;
          scratch <= scratch + 6'd1;
        end
      end

      STEP_SCALE_DRAIN: begin
        if (count == 6'd0) begin
          if (k == 6'd47) begin
            row <= k;
            column <= 6'd48;
          end else begin
            k <= k + 6'd1;
            row <= '0;
            column <= k + 6'd1;
          end
        end
      end

      STEP_BACK: begin
        if (!column_is_last) begin
          column <= column + 6'd1;
        end
      end

      STEP_BACK_DRAIN: begin
        if (count == 6'd0 && k != 6'd0) begin
          k <= k - 6'd1;
          row <= k - 6'd1;
          column <= k;
        end
      end

      default: begin
      end
    endcase
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      done <= 1'b0;
      pivot_error <= 1'b0;
    end else begin
      done <= step == STEP_END && count == 6'd1;
      if (step == STEP_IDLE && start) begin
        pivot_error <= 1'b0;
      end else if (check && pivot_found) begin
        pivot_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check && pivot_found) begin
      pivot_column <= k;
    end
  end

endmodule
