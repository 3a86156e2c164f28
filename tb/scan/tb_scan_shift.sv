`timescale 1ns/1ps

module tb_scan_shift;

  localparam int  CHAINS    = 32;
  localparam real PERIOD_NS = 10.0;
  localparam real SAMPLE_NS = 4.0;    // one nanosecond ahead of the rising edge
  localparam int  REPORTED  = 3;      // mismatches printed for each chain

  // DUT
  logic         clock        = 1'b0;
  logic         scan_en      = 1'b1;
  logic [31:0]  scan_in      = '0;
  logic [31:0]  scan_out;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         coef_valid;
  logic [5:0]   coef_index;
  logic [21:0]  coef_i;
  logic [21:0]  coef_q;

  dpd_adapt dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .clk_sample   (clock),
    .rst_sample_n (1'b1),
    .cap_valid    (1'b0),
    .cap_data     ('0),
    .clk_cfg      (clock),
    .rst_cfg_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .coef_valid   (coef_valid),
    .coef_ready   (1'b0),
    .coef_index   (coef_index),
    .coef_i       (coef_i),
    .coef_q       (coef_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int    handle;
    int    index;
    int    chain_length;
    int    chain_parity;
    int    count = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open chain table %s", path);
    while ($fscanf(handle, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index != count || chain_length < 1 || !(chain_parity inside {0, 1}))
        $fatal(1, "chain table line %0d reads %0d %0d %0d", count + 1, index, chain_length, chain_parity);
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      if (chain_length > longest)
        longest = chain_length;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS)
      $fatal(1, "chain table %s lists %0d chains, expected %0d", path, count, CHAINS);
  endtask

  // PATTERNS
  // Each chain gets a 0011 flush long enough to fill the longest chain, then
  // a pseudo-random stream from a 32-bit Galois LFSR of its own.
  int  flush_cycles;
  int  total_cycles;
  bit  sent [CHAINS][];
  bit [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain, int cycle);
    if (cycle < flush_cycles)
      return cycle[1];
    next_bit = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // SHIFT AND COMPARE
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int early      [CHAINS];
  int error_count = 0;

  initial begin
    read_table();
    flush_cycles = longest;
    total_cycles = 3 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[total_cycles];
      lfsr[chain] = $urandom() | 32'h1;
      $display("chain %0d: length %0d, parity %0d, LFSR seed %08h", chain, length[chain], parity[chain], lfsr[chain]);
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end

      #(SAMPLE_NS);
      // Before its length a chain still holds bits from the unknown start
      // state, so its output must be unknown. A known bit there means the
      // chain is shorter than the netlist trace says.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              error_count++;
              $error("chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d of scan_in)",
                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
      end
      #(PERIOD_NS - SAMPLE_NS);
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits compared, %0d mismatches, %0d known bits before its length",
               chain, checked[chain], mismatches[chain], early[chain]);
      if (early[chain] > 0) begin
        error_count++;
        $error("chain %0d gave %0d known bits before its length of %0d", chain, early[chain], length[chain]);
      end
      if (checked[chain] != total_cycles - length[chain]) begin
        error_count++;
        $error("chain %0d: %0d bits compared, expected %0d", chain, checked[chain], total_cycles - length[chain]);
      end
    end
    if (error_count == 0)
      $display("SCAN PASS chains %0d cycles %0d longest %0d", CHAINS, total_cycles, longest);
    else
      $error("SCAN FAIL %0d chains with mismatches, %0d errors", mismatches.sum() with (int'(item > 0)), error_count);
    $finish;
  end

  // CLOCK
  // All three clock ports take this one shift clock. Its rising edge falls
  // midway through each cycle, after scan_in changes and the sample is taken.
  initial begin
    #(PERIOD_NS / 2);
    forever begin
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

endmodule
