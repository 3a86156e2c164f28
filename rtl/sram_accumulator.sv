// Accumulator RAM of 128 words by 48 bits with one read and one write port.
module sram_accumulator (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data
);

  // The macro is 64 bits wide. The upper 16 bits are written as zeros and
  // never read.
  logic [63:0] ram_read_data;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (ram_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'b0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = ram_read_data[47:0];

endmodule
