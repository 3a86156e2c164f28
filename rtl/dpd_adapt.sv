// Top level of the DPD adaptation engine.

// The lane count. The block has two lanes; a derivative sets DPD_LANES in its
// design description (four lanes: 306 cycles per sample), so that no bench or
// flow overrides a parameter of the top.
`ifndef DPD_LANES
`define DPD_LANES 2
`endif

module dpd_adapt #(
  parameter int LANES = `DPD_LANES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic         cap_valid,
  input  logic [255:0] cap_data,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [5:0]   coef_index,
  output logic [21:0]  coef_i,
  output logic [21:0]  coef_q,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int ENTRIES = 1224 / LANES;
  localparam int BANKS = (ENTRIES + 127) / 128;
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  // Each port is synchronized in its own domain, and the core and sample
  // resets also in the domains that must follow them.
  logic core_reset;
  logic sample_reset;
  logic cfg_reset;
  logic core_reset_in_sample;
  logic core_reset_in_cfg;
  logic sample_reset_in_core;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .reset       (core_reset)
  );

  reset_sync u_sample_reset (
    .clk         (clk_sample),
    .rst_n_async (rst_sample_n),
    .reset       (sample_reset)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_n_async (rst_cfg_n),
    .reset       (cfg_reset)
  );

  reset_sync u_core_reset_in_sample (
    .clk         (clk_sample),
    .rst_n_async (rst_core_n),
    .reset       (core_reset_in_sample)
  );

  reset_sync u_core_reset_in_cfg (
    .clk         (clk_cfg),
    .rst_n_async (rst_core_n),
    .reset       (core_reset_in_cfg)
  );

  reset_sync u_sample_reset_in_core (
    .clk         (clk_core),
    .rst_n_async (rst_sample_n),
    .reset       (sample_reset_in_core)
  );

  // REGISTER PORT
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] held_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  register_port_cfg u_registers_cfg (
    .clk          (clk_cfg),
    .reset        (cfg_reset),
    .core_reset   (core_reset_in_cfg),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .acknowledge  (acknowledge),
    .held_rdata   (held_rdata)
  );

  register_port_core u_registers_core (
    .clk            (clk_core),
    .reset          (core_reset),
    .request        (request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .held_rdata     (held_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // CONTROL
  logic         capture_start;
  logic         capture_abort;
  logic [6:0]   capture_blocks;
  logic         capture_done;
  logic         capture_overflow;
  logic         features_start;
  logic         features_abort;
  logic [12:0]  features_length;
  logic [15:0]  obs_gain;
  logic [135:0] thresholds;
  logic         features_done;
  logic         solver_start;
  logic         solver_abort;
  logic [31:0]  diag_load;
  logic         solver_done;
  logic         solver_pivot_error;
  logic [5:0]   solver_pivot_column;
  logic         solver_saturated;
  logic         push_start;
  logic         push_abort;
  logic         push_done;
  logic         snapshot_read_valid;
  logic [11:0]  snapshot_read_sample;
  logic         snapshot_read_done;
  logic [63:0]  snapshot_read_data;
  logic         coefficient_read_valid;
  logic [5:0]   coefficient_read_index;
  logic         coefficient_read_done;
  logic [43:0]  coefficient_read_data;

  engine_control #(
    .LANES (LANES)
  ) u_control (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .sample_reset_seen      (sample_reset_in_core),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_wdata           (access_wdata),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .capture_start          (capture_start),
    .capture_abort          (capture_abort),
    .capture_blocks         (capture_blocks),
    .capture_done           (capture_done),
    .capture_overflow       (capture_overflow),
    .features_start         (features_start),
    .features_abort         (features_abort),
    .features_length        (features_length),
    .obs_gain               (obs_gain),
    .thresholds             (thresholds),
    .features_done          (features_done),
    .solver_start           (solver_start),
    .solver_abort           (solver_abort),
    .diag_load              (diag_load),
    .solver_done            (solver_done),
    .solver_pivot_error     (solver_pivot_error),
    .solver_pivot_column    (solver_pivot_column),
    .solver_saturated       (solver_saturated),
    .push_start             (push_start),
    .push_abort             (push_abort),
    .push_done              (push_done),
    .push_presenting        (coef_valid),
    .snapshot_read_valid    (snapshot_read_valid),
    .snapshot_read_sample   (snapshot_read_sample),
    .snapshot_read_done     (snapshot_read_done),
    .snapshot_read_data     (snapshot_read_data),
    .coefficient_read_valid (coefficient_read_valid),
    .coefficient_read_index (coefficient_read_index),
    .coefficient_read_done  (coefficient_read_done),
    .coefficient_read_data  (coefficient_read_data)
  );

  // CAPTURE
  logic         snapshot_wr_valid;
  logic [10:0]  snapshot_wr_address;
  logic [127:0] snapshot_wr_data;

  capture u_capture (
    .clk               (clk_core),
    .reset             (core_reset),
    .sample_reset_seen (sample_reset_in_core),
    .clk_sample        (clk_sample),
    .sample_reset      (sample_reset),
    .core_reset_seen   (core_reset_in_sample),
    .scan_en           (scan_en),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .start             (capture_start),
    .abort             (capture_abort),
    .blocks            (capture_blocks),
    .done              (capture_done),
    .overflow_event    (capture_overflow),
    .wr_valid          (snapshot_wr_valid),
    .wr_address        (snapshot_wr_address),
    .wr_data           (snapshot_wr_data)
  );

  // SNAPSHOT
  logic        features_rd_valid;
  logic [11:0] features_rd_sample;
  logic        features_rd_data_valid;
  logic [63:0] features_rd_data;

  snapshot_memory u_snapshot (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .wr_valid      (snapshot_wr_valid),
    .wr_address    (snapshot_wr_address),
    .wr_data       (snapshot_wr_data),
    .rd_valid      (features_rd_valid),
    .rd_sample     (features_rd_sample),
    .rd_data_valid (features_rd_data_valid),
    .rd_data       (features_rd_data),
    .reg_rd_valid  (snapshot_read_valid),
    .reg_rd_sample (snapshot_read_sample),
    .reg_rd_done   (snapshot_read_done),
    .reg_rd_data   (snapshot_read_data)
  );

  // FEATURES
  logic        bc_valid;
  logic [5:0]  bc_index;
  logic [35:0] bc_value;
  logic        bc_start;
  logic        bc_first;
  logic        features_busy;

  feature_generator #(
    .LANES (LANES)
  ) u_features (
    .clk           (clk_core),
    .reset         (core_reset),
    .start         (features_start),
    .abort         (features_abort),
    .length        (features_length),
    .obs_gain      (obs_gain),
    .thresholds    (thresholds),
    .rd_valid      (features_rd_valid),
    .rd_sample     (features_rd_sample),
    .rd_data_valid (features_rd_data_valid),
    .rd_data       (features_rd_data),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_value      (bc_value),
    .bc_start      (bc_start),
    .bc_first      (bc_first),
    .done          (features_done),
    .busy          (features_busy)
  );

  // LANES
  logic [LANES-1:0]       lane_rd_valid;
  logic [BANK_BITS-1:0]   lane_rd_bank;
  logic [6:0]             lane_rd_word;
  logic [LANES*48-1:0]    lane_rd_data_re;
  logic [LANES*48-1:0]    lane_rd_data_im;
  logic [LANES-1:0]       lane_wr_valid;
  logic [BANK_BITS-1:0]   lane_wr_bank;
  logic [6:0]             lane_wr_word;
  logic [47:0]            lane_wr_data_re;
  logic [47:0]            lane_wr_data_im;
  logic [LANES-1:0]       lane_busy;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    correlation_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk            (clk_core),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .bc_valid       (bc_valid),
      .bc_index       (bc_index),
      .bc_value       (bc_value),
      .bc_start       (bc_start),
      .bc_first       (bc_first),
      .sol_rd_valid   (lane_rd_valid[k]),
      .sol_rd_bank    (lane_rd_bank),
      .sol_rd_word    (lane_rd_word),
      .sol_rd_data_re (lane_rd_data_re[48*k +: 48]),
      .sol_rd_data_im (lane_rd_data_im[48*k +: 48]),
      .sol_wr_valid   (lane_wr_valid[k]),
      .sol_wr_bank    (lane_wr_bank),
      .sol_wr_word    (lane_wr_word),
      .sol_wr_data_re (lane_wr_data_re),
      .sol_wr_data_im (lane_wr_data_im),
      .busy           (lane_busy[k])
    );
  end

  // SOLVER
  logic        solver_busy;
  logic        coefficient_wr_valid;
  logic [5:0]  coefficient_wr_index;
  logic [43:0] coefficient_wr_data;

  cholesky_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (solver_start),
    .abort         (solver_abort),
    .diag_load     (diag_load),
    .busy          (solver_busy),
    .done          (solver_done),
    .pivot_error   (solver_pivot_error),
    .pivot_column  (solver_pivot_column),
    .saturated     (solver_saturated),
    .rd_valid      (lane_rd_valid),
    .rd_bank       (lane_rd_bank),
    .rd_word       (lane_rd_word),
    .rd_data_re    (lane_rd_data_re),
    .rd_data_im    (lane_rd_data_im),
    .wr_valid      (lane_wr_valid),
    .wr_bank       (lane_wr_bank),
    .wr_word       (lane_wr_word),
    .wr_data_re    (lane_wr_data_re),
    .wr_data_im    (lane_wr_data_im),
    .coef_wr_valid (coefficient_wr_valid),
    .coef_wr_index (coefficient_wr_index),
    .coef_wr_data  (coefficient_wr_data)
  );

  // COEFFICIENTS
  logic        push_rd_valid;
  logic [5:0]  push_rd_index;
  logic        push_rd_grant;
  logic        push_rd_data_valid;
  logic [43:0] push_rd_data;

  coefficient_memory u_coefficient_memory (
    .clk                (clk_core),
    .reset              (core_reset),
    .wr_valid           (coefficient_wr_valid),
    .wr_index           (coefficient_wr_index),
    .wr_data            (coefficient_wr_data),
    .reg_rd_valid       (coefficient_read_valid),
    .reg_rd_index       (coefficient_read_index),
    .reg_rd_done        (coefficient_read_done),
    .reg_rd_data        (coefficient_read_data),
    .push_rd_valid      (push_rd_valid),
    .push_rd_index      (push_rd_index),
    .push_rd_grant      (push_rd_grant),
    .push_rd_data_valid (push_rd_data_valid),
    .push_rd_data       (push_rd_data)
  );

  coefficient_port u_coefficients (
    .clk           (clk_core),
    .reset         (core_reset),
    .start         (push_start),
    .abort         (push_abort),
    .done          (push_done),
    .rd_valid      (push_rd_valid),
    .rd_index      (push_rd_index),
    .rd_grant      (push_rd_grant),
    .rd_data_valid (push_rd_data_valid),
    .rd_data       (push_rd_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_index    (coef_index),
    .coef_i        (coef_i),
    .coef_q        (coef_q)
  );

  // CHECKS
  // The solver must not start while a lane still walks its entries, and the
  // feature generator and solver never run together.
`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !core_reset) begin
      assert (!(solver_start && lane_busy != '0));
      assert (!(features_busy && solver_busy));
    end
  end
`endif

endmodule
