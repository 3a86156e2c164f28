// Configuration side of the register port handshake.
module register_port_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,        // core reset state seen in this domain

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,       // from the core, not synchronized
  input  logic [31:0] held_rdata         // from the core, stable while acknowledge is up
);

  // PORT REGISTERS
  logic        req_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q     <= reg_req;
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  // ACKNOWLEDGE CROSSING
  logic acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE
  logic launch;
  logic complete;
  logic release_ack;

  assign launch = ~request & ~reg_ack & req_q & ~acknowledge_sync;
  assign complete = request & acknowledge_sync & ~core_reset;
  assign release_ack = reg_ack & ~req_q & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        reg_ack   <= 1'b1;
        reg_rdata <= held_rdata;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held fields have no reset, so a reset here never moves a value that the
  // core side may be sampling.
  always_ff @(posedge clk) begin
    if (launch) begin
      held_write   <= write_q;
      held_address <= address_q;
      held_wdata   <= wdata_q;
    end
  end

endmodule
