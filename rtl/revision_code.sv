// Revision field of the ID register, one kept constant cell a bit, so that a metal change can set it.
module revision_code #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] code
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    revision_bit #(.VALUE(VALUE[index])) u_tie (.value(code[index]));
  end

endmodule

module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
