// Capture path from the west stream through the FIFO into the snapshot RAMs.
module capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         sample_reset_seen,   // sample reset state seen in the core domain
  input  logic         clk_sample,
  input  logic         sample_reset,
  input  logic         core_reset_seen,     // core reset state seen in the sample domain
  input  logic         scan_en,

  input  logic         cap_valid,
  input  logic [255:0] cap_data,

  input  logic         start,
  input  logic         abort,
  input  logic [6:0]   blocks,              // blocks of 64 samples, 1 to 64
  output logic         done,
  output logic         overflow_event,

  output logic         wr_valid,
  output logic [10:0]  wr_address,
  output logic [127:0] wr_data
);

  // SAMPLE DOMAIN
  logic              arm;
  logic [3:0]        read_pointer_gray;
  logic [3:0]        write_pointer_gray;
  logic              overflow;
  logic [7:0][255:0] entries;

  capture_writer u_writer (
    .clk                (clk_sample),
    .reset              (sample_reset),
    .core_reset         (core_reset_seen),
    .scan_en            (scan_en),
    .cap_valid          (cap_valid),
    .cap_data           (cap_data),
    .arm                (arm),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .overflow           (overflow),
    .entries            (entries)
  );

  // CROSSINGS FROM THE SAMPLE DOMAIN
  logic       clear;
  logic [3:0] write_pointer_gray_sync;
  logic [3:0] write_pointer;
  logic       overflow_sync;

  assign clear = reset | sample_reset_seen;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk),
    .reset (clear),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_sync)
  );

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .reset (clear),
    .d     (overflow),
    .q     (overflow_sync)
  );

  assign write_pointer[3] = write_pointer_gray_sync[3];
  assign write_pointer[2] = ^write_pointer_gray_sync[3:2];
  assign write_pointer[1] = ^write_pointer_gray_sync[3:1];
  assign write_pointer[0] = ^write_pointer_gray_sync[3:0];

  // DRAIN CONTROL
  // The arm level rises two cycles after the read pointer jumps, so the
  // writer never sees the arm before the new pointer has settled.
  logic        armed;
  logic [1:0]  arm_delay;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic        upper_half;
  logic [11:0] words_left;
  logic [10:0] word_address;
  logic        take;
  logic        last_word;
  logic        overflow_before;
  logic [4:0]  tail;

  assign arm = armed;
  assign take = armed && read_pointer != write_pointer;
  assign last_word = words_left == 12'd1;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      armed             <= 1'b0;
      arm_delay         <= '0;
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      upper_half        <= 1'b0;
      wr_valid          <= 1'b0;
      done              <= 1'b0;
      tail              <= '0;
      overflow_before   <= 1'b0;
      overflow_event    <= 1'b0;
    end else begin
      wr_valid        <= take;
      done            <= tail == 5'd1;
      overflow_before <= overflow_sync;
      overflow_event  <= overflow_sync && !overflow_before;

      if (abort) begin
        arm_delay <= '0;
      end else begin
        arm_delay <= {arm_delay[0], start};
      end

      if (abort || (take && last_word)) begin
        armed <= 1'b0;
      end else if (arm_delay[1]) begin
        armed <= 1'b1;
      end

      // The capture ends 24 cycles after the last word, once the writer has
      // seen the arm fall and its pointer has settled here, so that the next
      // capture starts from an idle writer.
      if (abort) begin
        tail <= '0;
      end else if (take && last_word) begin
        tail <= 5'd24;
      end else if (tail != '0) begin
        tail <= tail - 5'd1;
      end

      if (start) begin
        read_pointer      <= write_pointer;
        read_pointer_gray <= write_pointer_gray_sync;
        upper_half        <= 1'b0;
      end else if (take) begin
        upper_half <= !upper_half;
        if (upper_half) begin
          read_pointer      <= read_pointer_next;
          read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
      end
    end
  end

  // WORD COUNT AND ADDRESS
  always_ff @(posedge clk) begin
    if (start) begin
      words_left   <= {blocks, 5'b0};
      word_address <= '0;
    end else if (take) begin
      words_left   <= words_left - 12'd1;
      word_address <= word_address + 11'd1;
    end
  end

  // SNAPSHOT WRITE
  always_ff @(posedge clk) begin
    wr_address <= word_address;
    if (upper_half) begin
      wr_data <= entries[read_pointer[2:0]][255:128];
    end else begin
      wr_data <= entries[read_pointer[2:0]][127:0];
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (clear)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !clear) begin
      assert (!(start && armed));
    end
  end
`endif

endmodule
