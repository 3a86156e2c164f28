// Read data bit 8 of the ID register for REVISION = 1, added in front of its flop by the ECO.
module id_revision (
  input  logic [15:0] address_n,
  input  logic        valid_n,
  input  logic        write_n,
  input  logic        data_n,   // bit 8 as the base computes it, inverted
  output logic        revised
);

  // The flops drive their inverted outputs only. The base gives bit 8 as 0
  // on every read of the ID register.
  assign revised = !data_n || (&address_n && !valid_n && write_n);

endmodule
