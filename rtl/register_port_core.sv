// Core side of the register port handshake.
module register_port_core (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,           // from the configuration side, not synchronized
  input  logic        held_write,        // stable while request is up
  input  logic [15:0] held_address,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] held_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // REQUEST CROSSING
  logic request_sync;

  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  // ACCESS
  logic busy;
  logic dropped;                         // request fell while the access ran
  logic begin_access;

  assign begin_access = request_sync & ~busy & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      busy         <= 1'b0;
      dropped      <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      access_valid <= begin_access;

      if (begin_access) begin
        busy    <= 1'b1;
        dropped <= 1'b0;
      end else if (busy && access_done) begin
        busy <= 1'b0;
      end else if (busy && !request_sync) begin
        dropped <= 1'b1;
      end

      // An access whose request fell while it ran is completed without an
      // acknowledge, so a new request is never answered by an old access.
      if (busy && access_done && request_sync && !dropped) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  // Read data held for the configuration side, no reset
  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
