// Two-stage map from a matrix position to the lane, bank and word that hold it.
module solver_address #(
  parameter int LANES = 2,
  localparam int ENTRIES = 1224 / LANES,
  localparam int BANKS = (ENTRIES + 127) / 128,
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 flush,
  input  logic                 valid,
  input  logic [5:0]           row,
  input  logic [5:0]           column,
  output logic [LANES-1:0]     lane_valid,
  output logic [BANK_BITS-1:0] bank,
  output logic [6:0]           word
);

  // PAIR, LANE AND OFFSET
  // Rows 0 to 23 open their pair at j = p. Row 47 - p follows with its
  // j = 47 - p at offset 49 - p, which works out to j + 2.
  logic             upper_row;
  logic [4:0]       pair;
  logic [5:0]       offset;
  logic [LANES-1:0] pair_lane;
  logic [9:0]       pair_base;

  assign upper_row = row < 6'd24;
  assign pair = upper_row ? row[4:0] : 5'(6'd47 - row);
  assign offset = upper_row ? column - row : column + 6'd2;

  always_comb begin
    pair_lane = '0;
    pair_base = '0;
    for (int p = 0; p < 24; p++) begin
      if (pair == 5'(p)) begin
        pair_lane = LANES'(1) << (p % LANES);
        pair_base = 10'(51 * (p / LANES));
      end
    end
  end

  logic             stage_valid;
  logic [LANES-1:0] stage_lane;
  logic [9:0]       stage_base;
  logic [5:0]       stage_offset;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= pair_lane;
    stage_base <= pair_base;
    stage_offset <= offset;
  end

  // ENTRY TO BANK AND WORD
  logic [9:0] entry;

  assign entry = stage_base + 10'(stage_offset);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= stage_valid ? stage_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    bank <= BANK_BITS'(entry[9:7]);
    word <= entry[6:0];
  end

endmodule
