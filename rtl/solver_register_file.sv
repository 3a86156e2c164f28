// Forty-eight complex 25-bit entries, each behind its own clock gate.
module solver_register_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [49:0] write_data,     // imaginary part in bits 49:25
  input  logic [5:0]  read_index,
  output logic [49:0] read_data
);

  logic [49:0] entry [48];

  for (genvar index = 0; index < 48; index++) begin : g_entry
    logic        gated_clk;
    logic [49:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_index == 6'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < 48; index++) begin
      if (read_index == 6'(index)) begin
        read_data = entry[index];
      end
    end
  end

endmodule
