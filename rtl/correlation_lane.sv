// Correlation lane: accumulates its own share of the augmented correlation matrix.
module correlation_lane #(
  parameter int LANES = 2,
  parameter int LANE = 0,
  localparam int ENTRIES = 1224 / LANES,
  localparam int BANKS = (ENTRIES + 127) / 128,
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 bc_valid,
  input  logic [5:0]           bc_index,
  input  logic [35:0]          bc_value,
  input  logic                 bc_start,
  input  logic                 bc_first,

  input  logic                 sol_rd_valid,
  input  logic [BANK_BITS-1:0] sol_rd_bank,
  input  logic [6:0]           sol_rd_word,
  output logic [47:0]          sol_rd_data_re,
  output logic [47:0]          sol_rd_data_im,
  input  logic                 sol_wr_valid,
  input  logic [BANK_BITS-1:0] sol_wr_bank,
  input  logic [6:0]           sol_wr_word,
  input  logic [47:0]          sol_wr_data_re,
  input  logic [47:0]          sol_wr_data_im,

  output logic                 busy
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // BROADCAST INPUT
  logic        in_valid;
  logic        in_start;
  logic        in_first;
  logic [5:0]  in_index;
  logic [35:0] in_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_start <= bc_start;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= bc_first;
    in_index <= bc_index;
    in_value <= bc_value;
  end

  // DOUBLE BUFFER
  // The broadcast loads the half that is not being walked, and the halves
  // swap at each start.
  logic        current;
  logic [35:0] buffer [2][49];

  always_ff @(posedge clk) begin
    if (reset)
      current <= 1'b0;
    else if (in_start)
      current <= !current;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < 49; index++) begin : g_entry
      logic        load;
      logic        gated_clk;
      logic [35:0] value;

      assign load = in_valid && in_index == 6'(index) && current != 1'(half);

      clock_gate u_gate (
        .clk,
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk
      );

      always_ff @(posedge gated_clk) begin
        value <= in_value;
      end

      assign buffer[half][index] = value;
    end
  end

  // WALK
  // Pairs p = LANE, LANE + LANES, ...: row p from column p, then row 47 - p
  // from column 47 - p, each up to column 48.
  logic                  walking;
  logic                  walk_first;
  logic [ENTRY_BITS-1:0] entry;
  logic [5:0]            pair;
  logic                  second_row;
  logic [5:0]            row;
  logic [5:0]            column;

  always_ff @(posedge clk) begin
    if (reset)
      walking <= 1'b0;
    else if (in_start)
      walking <= 1'b1;
    else if (entry == ENTRY_BITS'(ENTRIES - 1))
      walking <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      walk_first <= in_first;
      entry <= '0;
      pair <= 6'(LANE);
      second_row <= 1'b0;
      row <= 6'(LANE);
      column <= 6'(LANE);
    end else if (walking) begin
      entry <= entry + 1'b1;
      if (column != 6'd48) begin
        column <= column + 6'd1;
      end else if (!second_row) begin
        second_row <= 1'b1;
        row <= 6'd47 - pair;
        column <= 6'd47 - pair;
      end else begin
        second_row <= 1'b0;
        pair <= pair + 6'(LANES);
        row <= pair + 6'(LANES);
        column <= pair + 6'(LANES);
      end
    end
  end

  // SELECT
  logic                  select_valid;
  logic                  select_first;
  logic                  select_half;
  logic [ENTRY_BITS-1:0] select_entry;
  logic [48:0]           select_i;
  logic [48:0]           select_j;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= walking;
  end

  always_ff @(posedge clk) begin
    select_first <= walk_first;
    select_half <= current;
    select_entry <= entry;
    for (int k = 0; k < 49; k++) begin
      select_i[k] <= row == 6'(k);
      select_j[k] <= column == 6'(k);
    end
  end

  // BUFFER READ
  logic                  operand_valid;
  logic                  operand_first;
  logic [ENTRY_BITS-1:0] operand_entry;
  logic [35:0]           chosen_i;
  logic [35:0]           chosen_j;
  logic [35:0]           value_i;
  logic [35:0]           value_j;

  always_comb begin
    chosen_i = '0;
    chosen_j = '0;
    for (int k = 0; k < 49; k++) begin
      chosen_i = chosen_i | (buffer[select_half][k] & {36{select_i[k]}});
      chosen_j = chosen_j | (buffer[select_half][k] & {36{select_j[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    operand_first <= select_first;
    operand_entry <= select_entry;
    value_i <= chosen_i;
    value_j <= chosen_j;
  end

  // PRODUCT
  logic                  multiply_valid;
  logic                  multiply_first;
  logic [ENTRY_BITS-1:0] multiply_entry;
  logic                  accumulate_valid;
  logic                  accumulate_first;
  logic [ENTRY_BITS-1:0] accumulate_entry;
  logic signed [36:0]    product_re;
  logic signed [36:0]    product_im;

  lane_product u_product (
    .clk,
    .value_i,
    .value_j,
    .product_re,
    .product_im
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
      accumulate_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_first <= operand_first;
    multiply_entry <= operand_entry;
    accumulate_first <= multiply_first;
    accumulate_entry <= multiply_entry;
  end

  // RAM READ
  // The accumulate read of an entry is issued two cycles before its product
  // is ready, so that the registered read data meets it.
  logic                 accumulate_read;
  logic [BANK_BITS-1:0] accumulate_read_bank;
  logic [BANKS-1:0]     read_enable;
  logic [6:0]           read_address;
  logic [BANKS-1:0]     read_taken;
  logic [47:0]          bank_data_re [BANKS];
  logic [47:0]          bank_data_im [BANKS];
  logic [47:0]          read_data_re;
  logic [47:0]          read_data_im;
  logic [47:0]          selected_re;
  logic [47:0]          selected_im;

  assign accumulate_read = select_valid && !select_first;
  assign accumulate_read_bank = BANK_BITS'(select_entry >> 7);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_taken <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= sol_rd_valid ? sol_rd_bank == BANK_BITS'(bank)
                                          : accumulate_read && accumulate_read_bank == BANK_BITS'(bank);
      end
      read_taken <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= sol_rd_valid ? sol_rd_word : select_entry[6:0];
  end

  always_comb begin
    selected_re = '0;
    selected_im = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_re = selected_re | (bank_data_re[bank] & {48{read_taken[bank]}});
      selected_im = selected_im | (bank_data_im[bank] & {48{read_taken[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken != '0) begin
      read_data_re <= selected_re;
      read_data_im <= selected_im;
    end
  end

  assign sol_rd_data_re = read_data_re;
  assign sol_rd_data_im = read_data_im;

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(sol_rd_valid && accumulate_read))
      else $error("lane %0d: solver read during an accumulate read", LANE);
  end
`endif

  // A job's first sample writes without reading, so it must not start while
  // an aborted job's walk or pipeline is still in flight.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(in_start && in_first && busy))
      else $error("lane %0d: first sample while the lane is busy", LANE);
  end
`endif

  // ACCUMULATE AND WRITE
  logic [BANK_BITS-1:0] accumulate_bank;
  logic [47:0]          sum_re;
  logic [47:0]          sum_im;
  logic [BANKS-1:0]     write_enable;
  logic [6:0]           write_address;
  logic [47:0]          write_data_re;
  logic [47:0]          write_data_im;

  assign accumulate_bank = BANK_BITS'(accumulate_entry >> 7);
  assign sum_re = accumulate_first ? 48'(product_re) : read_data_re + 48'(product_re);
  assign sum_im = accumulate_first ? 48'(product_im) : read_data_im + 48'(product_im);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_enable[bank] <= sol_wr_valid ? sol_wr_bank == BANK_BITS'(bank)
                                           : accumulate_valid && accumulate_bank == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= sol_wr_valid ? sol_wr_word : accumulate_entry[6:0];
    write_data_re <= sol_wr_valid ? sol_wr_data_re : sum_re;
    write_data_im <= sol_wr_valid ? sol_wr_data_im : sum_im;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(sol_wr_valid && accumulate_valid))
      else $error("lane %0d: solver write during an accumulate write", LANE);
  end
`endif

  // ACCUMULATOR RAMS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_accumulator u_real (
      .clk,
      .read_enable   (read_enable[bank]),
      .read_address,
      .read_data     (bank_data_re[bank]),
      .write_enable  (write_enable[bank]),
      .write_address,
      .write_data    (write_data_re)
    );

    sram_accumulator u_imaginary (
      .clk,
      .read_enable   (read_enable[bank]),
      .read_address,
      .read_data     (bank_data_im[bank]),
      .write_enable  (write_enable[bank]),
      .write_address,
      .write_data    (write_data_im)
    );
  end

  assign busy = walking || select_valid || operand_valid || multiply_valid
             || accumulate_valid || write_enable != '0;

endmodule
