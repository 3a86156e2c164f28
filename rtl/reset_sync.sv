// Reset synchronizer that turns an active-low reset port into a synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // The port is inverted ahead of the first stage so that the reset net
  // leaves a flip-flop and can be buffered as an ordinary signal.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= ~rst_n_async;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
