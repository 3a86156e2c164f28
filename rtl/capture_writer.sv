// Sample-side capture writer with the west port registers and the FIFO entries.
module capture_writer (
  input  logic              clk,
  input  logic              reset,
  input  logic              core_reset,          // core reset state seen in this domain
  input  logic              scan_en,

  input  logic              cap_valid,
  input  logic [255:0]      cap_data,

  input  logic              arm,                 // from the core, not synchronized
  input  logic [3:0]        read_pointer_gray,   // from the core, not synchronized
  output logic [3:0]        write_pointer_gray,
  output logic              overflow,
  output logic [7:0][255:0] entries
);

  logic clear;

  assign clear = reset | core_reset;

  // PORT REGISTERS
  logic         beat_valid;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cap_data;
  end

  // CROSSINGS FROM THE CORE
  logic       armed;
  logic [3:0] read_pointer_gray_sync;
  logic [3:0] read_pointer;

  sync_2ff u_arm_sync (
    .clk   (clk),
    .reset (clear),
    .d     (arm),
    .q     (armed)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (clk),
    .reset (clear),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_sync)
  );

  assign read_pointer[3] = read_pointer_gray_sync[3];
  assign read_pointer[2] = ^read_pointer_gray_sync[3:2];
  assign read_pointer[1] = ^read_pointer_gray_sync[3:1];
  assign read_pointer[0] = ^read_pointer_gray_sync[3:0];

  // WRITE POINTER
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic       full;
  logic       store;
  logic       drop;
  logic       armed_before;

  assign full = (write_pointer ^ read_pointer) == 4'b1000;
  assign store = beat_valid & armed & ~full;
  assign drop = beat_valid & armed & full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      overflow           <= 1'b0;
      armed_before       <= 1'b0;
    end else begin
      armed_before <= armed;

      if (store) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end

      // Overflow stays up until the writer is armed again
      if (drop) begin
        overflow <= 1'b1;
      end else if (armed && !armed_before) begin
        overflow <= 1'b0;
      end
    end
  end

  // FIFO ENTRIES
  // Entries have no reset. The core reads an entry only behind the
  // synchronized write pointer, so it is stable whenever it is read.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
    end

    assign entries[entry] = data;
  end

endmodule
