// Cholesky solver of the adaptation engine.
module cholesky_solver #(
  parameter int LANES = 2,
  localparam int ENTRIES = 1224 / LANES,
  localparam int BANKS = (ENTRIES + 127) / 128,
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 abort,
  input  logic [31:0]          diag_load,

  output logic                 busy,
  output logic                 done,
  output logic                 pivot_error,
  output logic [5:0]           pivot_column,
  output logic                 saturated,

  // lane read
  output logic [LANES-1:0]     rd_valid,
  output logic [BANK_BITS-1:0] rd_bank,
  output logic [6:0]           rd_word,
  input  logic [LANES*48-1:0]  rd_data_re,
  input  logic [LANES*48-1:0]  rd_data_im,

  // lane write
  output logic [LANES-1:0]     wr_valid,
  output logic [BANK_BITS-1:0] wr_bank,
  output logic [6:0]           wr_word,
  output logic [47:0]          wr_data_re,
  output logic [47:0]          wr_data_im,

  // coefficient RAM write
  output logic                 coef_wr_valid,
  output logic [5:0]           coef_wr_index,
  output logic [43:0]          coef_wr_data
);

  // SEQUENCER
  logic       pivot_found;
  logic [5:0] k;
  logic       read_valid;
  logic [5:0] read_row;
  logic [5:0] read_column;
  logic       slot_load;
  logic       slot_sum;
  logic       slot_back;
  logic       slot_addend;
  logic       slot_first;
  logic       slot_last;
  logic [5:0] slot_index;
  logic       scale_valid;
  logic       scale_diagonal;
  logic [5:0] scale_index;
  logic       write_valid;
  logic [5:0] write_row;
  logic [5:0] write_column;
  logic       check;
  logic       root_start;
  logic       root_mode;
  logic       root_normalize;
  logic       root_finished;
  logic       row_start;

  solver_sequencer u_sequencer (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .flush          (abort),
    .pivot_found    (pivot_found),
    .busy           (busy),
    .done           (done),
    .pivot_error    (pivot_error),
    .pivot_column   (pivot_column),
    .k              (k),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_column    (read_column),
    .slot_load      (slot_load),
    .slot_sum       (slot_sum),
    .slot_back      (slot_back),
    .slot_addend    (slot_addend),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_index     (slot_index),
    .scale_valid    (scale_valid),
    .scale_diagonal (scale_diagonal),
    .scale_index    (scale_index),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_column   (write_column),
    .check          (check),
    .root_start     (root_start),
    .root_mode      (root_mode),
    .root_normalize (root_normalize),
    .root_finished  (root_finished),
    .row_start      (row_start)
  );

  // DIAGONAL LOAD
  logic [31:0] diagonal_load;

  always_ff @(posedge clk) begin
    if (start) begin
      diagonal_load <= diag_load;
    end
  end

  // READ ADDRESS
  solver_address #(
    .LANES (LANES)
  ) u_read_address (
    .clk        (clk),
    .reset      (reset),
    .flush      (abort),
    .valid      (read_valid),
    .row        (read_row),
    .column     (read_column),
    .lane_valid (rd_valid),
    .bank       (rd_bank),
    .word       (rd_word)
  );

  // GATHER
  logic [47:0] data_re;
  logic [47:0] data_im;

  solver_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk     (clk),
    .reset   (reset),
    .request (rd_valid),
    .lane_re (rd_data_re),
    .lane_im (rd_data_im),
    .data_re (data_re),
    .data_im (data_im)
  );

  // READ SLOT DELAY
  // A read issued in cycle t reaches the lanes in t + 2 and its data is in
  // the operand slot in t + 7. Six stages bring the slot there with it.
  typedef struct packed {
    logic       valid;
    logic       load;
    logic       sum;
    logic       back;
    logic       addend;
    logic       first;
    logic       last;
    logic [5:0] index;
  } read_slot_t;

  read_slot_t read_slot;
  read_slot_t read_delay [6];
  read_slot_t read_arriving;

  assign read_slot = '{
    valid:  read_valid,
    load:   slot_load,
    sum:    slot_sum,
    back:   slot_back,
    addend: slot_addend,
    first:  slot_first,
    last:   slot_last,
    index:  slot_index
  };

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      for (int stage = 0; stage < 6; stage++) begin
        read_delay[stage] <= '0;
      end
    end else begin
      read_delay[0] <= read_slot;
      for (int stage = 1; stage < 6; stage++) begin
        read_delay[stage] <= read_delay[stage - 1];
      end
    end
  end

  assign read_arriving = read_delay[5];

  // COLUMN AND SCRATCH REGISTERS
  logic [23:0] root_result;
  logic        column_load;
  logic        column_write;
  logic [5:0]  column_index;
  logic [49:0] column_data;
  logic        mac_column_write;
  logic [5:0]  mac_column_index;
  logic [49:0] mac_column_data;
  logic [49:0] column_read;
  logic        scratch_write;
  logic [5:0]  scratch_index;
  logic [49:0] scratch_data;
  logic [49:0] scratch_read;

  solver_register_file u_column (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (column_write),
    .write_index (column_index),
    .write_data  (column_data),
    .read_index  (read_arriving.index),
    .read_data   (column_read)
  );

  solver_register_file u_scratch (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (scratch_write),
    .write_index (scratch_index),
    .write_data  (scratch_data),
    .read_index  (scale_index),
    .read_data   (scratch_read)
  );

  // OPERAND SLOT
  // A scale slot enters here straight from the sequencer, with S[n] or the
  // new root, and never meets a read slot.
  logic        operand_valid;
  logic        operand_load;
  logic        operand_sum;
  logic        operand_back;
  logic        operand_scale;
  logic        operand_diagonal;
  logic        operand_addend;
  logic        operand_first;
  logic        operand_last;
  logic [5:0]  operand_index;
  logic [49:0] fetched;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= scale_valid || read_arriving.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      operand_load <= 1'b0;
      operand_sum <= 1'b0;
      operand_back <= 1'b0;
      operand_scale <= !scale_diagonal;
      operand_diagonal <= scale_diagonal;
      operand_addend <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_index <= scale_index;
      fetched <= scale_diagonal ? {26'h0, root_result} : scratch_read;
    end else begin
      operand_load <= read_arriving.load;
      operand_sum <= read_arriving.sum;
      operand_back <= read_arriving.back;
      operand_scale <= 1'b0;
      operand_diagonal <= 1'b0;
      operand_addend <= read_arriving.addend;
      operand_first <= read_arriving.first;
      operand_last <= read_arriving.last;
      operand_index <= read_arriving.index;
      fetched <= column_read;
    end
  end

  // u_mk of the load step goes into C[m] as it arrives
  assign column_load = operand_valid && operand_load && !operand_addend;
  assign column_write = column_load || mac_column_write;
  assign column_index = mac_column_write ? mac_column_index : operand_index;
  assign column_data = mac_column_write ? mac_column_data : {data_im[24:0], data_re[24:0]};

  // MULTIPLY-ACCUMULATE
  logic [23:0]        reciprocal;
  logic [4:0]         shift;
  logic signed [57:0] accumulator_re;
  logic [24:0]        lane_data_re;
  logic [24:0]        lane_data_im;

  solver_mac u_mac (
    .clk            (clk),
    .reset          (reset),
    .flush          (abort),
    .slot_valid     (operand_valid),
    .slot_load      (operand_load),
    .slot_sum       (operand_sum),
    .slot_back      (operand_back),
    .slot_scale     (operand_scale),
    .slot_diagonal  (operand_diagonal),
    .slot_addend    (operand_addend),
    .slot_first     (operand_first),
    .slot_last      (operand_last),
    .slot_index     (operand_index),
    .data_re        (data_re),
    .data_im        (data_im),
    .fetched        (fetched),
    .reciprocal     (reciprocal),
    .shift          (shift),
    .load_bias      ({diagonal_load, 16'h0000}),
    .accumulator_re (accumulator_re),
    .scratch_write  (scratch_write),
    .scratch_index  (scratch_index),
    .scratch_data   (scratch_data),
    .column_write   (mac_column_write),
    .column_index   (mac_column_index),
    .column_data    (mac_column_data),
    .lane_data_re   (lane_data_re),
    .lane_data_im   (lane_data_im),
    .coef_valid     (coef_wr_valid),
    .coef_index     (coef_wr_index),
    .coef_data      (coef_wr_data),
    .saturated      (saturated)
  );

  // LANE WRITE
  // A write leaves the sequencer six cycles before its data, four of them
  // here and two in the address map.
  logic       write_delay_valid [4];
  logic [5:0] write_delay_row [4];
  logic [5:0] write_delay_column [4];

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      for (int stage = 0; stage < 4; stage++) begin
        write_delay_valid[stage] <= 1'b0;
      end
    end else begin
      write_delay_valid[0] <= write_valid;
      for (int stage = 1; stage < 4; stage++) begin
        write_delay_valid[stage] <= write_delay_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_delay_row[0] <= write_row;
    write_delay_column[0] <= write_column;
    for (int stage = 1; stage < 4; stage++) begin
      write_delay_row[stage] <= write_delay_row[stage - 1];
      write_delay_column[stage] <= write_delay_column[stage - 1];
    end
  end

  solver_address #(
    .LANES (LANES)
  ) u_write_address (
    .clk        (clk),
    .reset      (reset),
    .flush      (abort),
    .valid      (write_delay_valid[3]),
    .row        (write_delay_row[3]),
    .column     (write_delay_column[3]),
    .lane_valid (wr_valid),
    .bank       (wr_bank),
    .word       (wr_word)
  );

  assign wr_data_re = 48'(signed'(lane_data_re));
  assign wr_data_im = 48'(signed'(lane_data_im));

  // PIVOT CHECK
  assign pivot_found = accumulator_re[57] || accumulator_re == 58'sd0;

  // ROOT AND RECIPROCAL
  // The square root takes min(d_k, 2^48 - 1). The reciprocal takes
  // D = u_kk << s_k, formed in the cycle in which the root is done.
  logic [47:0] root_operand;
  logic [23:0] normalized;
  logic [4:0]  leading_zeros;
  logic [4:0]  pending_shift;
  logic        root_done;

  always_comb begin
    normalized = root_result;
    leading_zeros = '0;
    if (normalized[23:8] == 16'h0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[23:16] == 8'h0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[23:20] == 4'h0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[23:22] == 2'h0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[23]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      root_operand <= accumulator_re[57:48] != 10'h0 ? 48'hffffffffffff : accumulator_re[47:0];
    end else if (root_normalize) begin
      root_operand <= {24'h0, normalized};
      pending_shift <= 5'd24 - leading_zeros;
    end
  end

  root_reciprocal u_root (
    .clk     (clk),
    .reset   (reset),
    .start   (root_start),
    .mode    (root_mode),
    .operand (root_operand),
    .done    (root_done),
    .result  (root_result)
  );

  // q AND h OF EVERY COLUMN
  logic [23:0] reciprocal_table [48];
  logic [4:0]  shift_table [48];

  always_ff @(posedge clk) begin
    if (root_finished) begin
      reciprocal_table[k] <= root_result;
      shift_table[k] <= pending_shift;
    end
  end

  logic [23:0] row_reciprocal;
  logic [4:0]  row_shift;

  always_comb begin
    row_reciprocal = '0;
    row_shift = '0;
    for (int row = 0; row < 48; row++) begin
      if (k == 6'(row)) begin
        row_reciprocal = reciprocal_table[row];
        row_shift = shift_table[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_finished) begin
      reciprocal <= root_result;
      shift <= pending_shift;
    end else if (row_start) begin
      reciprocal <= row_reciprocal;
      shift <= row_shift;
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
      assert (!(root_normalize || root_finished) || root_done)
      else $error("root result not there on schedule");
      assert (!(scale_valid && read_arriving.valid))
      else $error("scale slot and read slot meet");
    end
  end
`endif

endmodule
