// Gather of lane read data: one register per lane, then a one-hot select.
module solver_gather #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [LANES-1:0]      request,     // read valid as presented to the lanes
  input  logic [LANES*48-1:0]   lane_re,
  input  logic [LANES*48-1:0]   lane_im,
  output logic [47:0]           data_re,
  output logic [47:0]           data_im
);

  // LANE SELECT
  // Lane data is at its output three cycles after the request and sits in
  // the lane register one cycle more, so the select is the request of four
  // cycles before.
  logic [LANES-1:0] request_delay [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        request_delay[stage] <= '0;
      end
    end else begin
      request_delay[0] <= request;
      for (int stage = 1; stage < 4; stage++) begin
        request_delay[stage] <= request_delay[stage - 1];
      end
    end
  end

  // LANE REGISTERS
  logic [LANES*48-1:0] lane_re_held;
  logic [LANES*48-1:0] lane_im_held;

  always_ff @(posedge clk) begin
    lane_re_held <= lane_re;
    lane_im_held <= lane_im;
  end

  // SELECT
  logic [47:0] selected_re;
  logic [47:0] selected_im;

  always_comb begin
    selected_re = '0;
    selected_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_re = selected_re | ({48{request_delay[3][lane]}} & lane_re_held[48*lane +: 48]);
      selected_im = selected_im | ({48{request_delay[3][lane]}} & lane_im_held[48*lane +: 48]);
    end
  end

  always_ff @(posedge clk) begin
    data_re <= selected_re;
    data_im <= selected_im;
  end

endmodule
