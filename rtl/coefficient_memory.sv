// Coefficient memory of two RAMs shared by the solver, register reads and the push reader.
module coefficient_memory (
  input  logic        clk,
  input  logic        reset,

  input  logic        wr_valid,
  input  logic [5:0]  wr_index,
  input  logic [43:0] wr_data,           // re in 21:0, im in 43:22

  input  logic        reg_rd_valid,      // held until reg_rd_done
  input  logic [5:0]  reg_rd_index,
  output logic        reg_rd_done,
  output logic [43:0] reg_rd_data,

  input  logic        push_rd_valid,
  input  logic [5:0]  push_rd_index,
  output logic        push_rd_grant,
  output logic        push_rd_data_valid,
  output logic [43:0] push_rd_data
);

  // ACCESS SELECT
  // Solver writes come first, register reads next, and the push reader takes
  // what is left.
  logic       reg_rd_stage1;
  logic       reg_rd_issue;
  logic       access;
  logic [5:0] index;

  assign reg_rd_issue = reg_rd_valid & ~reg_rd_stage1 & ~reg_rd_done & ~wr_valid;
  assign push_rd_grant = push_rd_valid & ~reg_rd_issue & ~wr_valid;
  assign access = wr_valid | reg_rd_issue | push_rd_grant;

  always_comb begin
    if (wr_valid) begin
      index = wr_index;
    end else if (reg_rd_issue) begin
      index = reg_rd_index;
    end else begin
      index = push_rd_index;
    end
  end

  // RAMS
  // Coefficient k sits in RAM k mod 2, word k / 2.
  logic [1:0][45:0] ram_read_data;

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    sram_coefficient u_sram (
      .clk        (clk),
      .enable     (access && index[0] == 1'(ram)),
      .write      (wr_valid),
      .address    (index[5:1]),
      .write_data ({2'b0, wr_data}),
      .read_data  (ram_read_data[ram])
    );
  end

  // READ PIPELINE
  logic             push_rd_stage1;
  logic             ram_stage1;
  logic             ram_stage2;
  logic [1:0][43:0] ram_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rd_stage1      <= 1'b0;
      push_rd_stage1     <= 1'b0;
      reg_rd_done        <= 1'b0;
      push_rd_data_valid <= 1'b0;
    end else begin
      reg_rd_stage1      <= reg_rd_issue;
      push_rd_stage1     <= push_rd_grant;
      reg_rd_done        <= reg_rd_stage1;
      push_rd_data_valid <= push_rd_stage1;
    end
  end

  always_ff @(posedge clk) begin
    ram_stage1    <= index[0];
    ram_stage2    <= ram_stage1;
    ram_output[0] <= ram_read_data[0][43:0];
    ram_output[1] <= ram_read_data[1][43:0];
  end

  assign reg_rd_data = ram_output[ram_stage2];
  assign push_rd_data = ram_output[ram_stage2];

endmodule
