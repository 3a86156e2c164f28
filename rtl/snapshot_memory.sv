// Snapshot memory of eight RAMs shared by the capture drain, the feature generator and register reads.
module snapshot_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [10:0]  wr_address,        // RAM in 10:8, word in 7:0
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [11:0]  rd_sample,
  output logic         rd_data_valid,
  output logic [63:0]  rd_data,

  input  logic         reg_rd_valid,      // held until reg_rd_done
  input  logic [11:0]  reg_rd_sample,
  output logic         reg_rd_done,
  output logic [63:0]  reg_rd_data
);

  // ACCESS SELECT
  // The capture drain writes first, the feature generator reads next, and a
  // register read takes a cycle that neither uses.
  logic              reg_rd_stage1;
  logic              reg_rd_busy;
  logic              reg_rd_issue;
  logic              features_issue;
  logic              read_issue;
  logic [11:0]       read_sample;
  logic [7:0]        ram_enable;
  logic [7:0]        ram_address;

  assign reg_rd_busy = reg_rd_stage1 | reg_rd_done;
  assign features_issue = rd_valid & ~wr_valid;
  assign reg_rd_issue = reg_rd_valid & ~reg_rd_busy & ~wr_valid & ~rd_valid;
  assign read_issue = features_issue | reg_rd_issue;
  assign read_sample = rd_valid ? rd_sample : reg_rd_sample;
  assign ram_address = wr_valid ? wr_address[7:0] : read_sample[8:1];

  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      if (wr_valid) begin
        ram_enable[ram] = wr_address[10:8] == 3'(ram);
      end else begin
        ram_enable[ram] = read_issue && read_sample[11:9] == 3'(ram);
      end
    end
  end

  // RAMS
  logic [7:0][127:0] ram_read_data;

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    sram_snapshot u_sram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (wr_valid),
      .address    (ram_address),
      .write_data (wr_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // READ PIPELINE
  logic              features_stage1;
  logic [7:0]        ram_read_stage1;
  logic [3:0]        select_stage1;       // RAM and half of the word
  logic [3:0]        select_stage2;

  always_ff @(posedge clk) begin
    if (reset) begin
      features_stage1 <= 1'b0;
      reg_rd_stage1   <= 1'b0;
      ram_read_stage1 <= '0;
      rd_data_valid   <= 1'b0;
      reg_rd_done     <= 1'b0;
    end else begin
      features_stage1 <= features_issue;
      reg_rd_stage1   <= reg_rd_issue;
      ram_read_stage1 <= wr_valid ? 8'b0 : ram_enable;
      rd_data_valid   <= features_stage1;
      reg_rd_done     <= reg_rd_stage1;
    end
  end

  always_ff @(posedge clk) begin
    select_stage1 <= {read_sample[11:9], read_sample[0]};
    select_stage2 <= select_stage1;
  end

  // Each RAM output is registered behind its own clock gate, which opens only
  // in the cycle after that RAM was read.
  logic [7:0]        ram_output_clk;
  logic [7:0][127:0] ram_output;

  for (genvar ram = 0; ram < 8; ram++) begin : g_output
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ram_read_stage1[ram]),
      .test_enable (scan_en),
      .gated_clk   (ram_output_clk[ram])
    );

    logic [127:0] word;

    always_ff @(posedge ram_output_clk[ram]) begin
      word <= ram_read_data[ram];
    end

    assign ram_output[ram] = word;
  end

  // PAIR SELECT
  logic [127:0] selected_word;

  assign selected_word = ram_output[select_stage2[3:1]];
  assign rd_data = select_stage2[0] ? selected_word[127:64] : selected_word[63:0];
  assign reg_rd_data = rd_data;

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
      assert (!(wr_valid && rd_valid));
    end
  end
`endif

endmodule
