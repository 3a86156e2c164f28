`timescale 1ns/1ps

module tb_reset_check;

  localparam real CORE_PERIOD_NS   = 0.714;
  localparam real SAMPLE_PERIOD_NS = 2.0345;
  localparam real CFG_PERIOD_NS    = 4.0;
  localparam real RESET_NS         = 64.0;
  localparam real SETTLE_NS        = 80.0;    // twenty configuration cycles after a reset port rises
  localparam real DEADLINE_NS      = 20000.0;
  localparam int  HANDSHAKE_LIMIT  = 64;      // configuration cycles
  localparam int  REPORTED         = 20;      // errors printed, the rest only counted

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0002;
  localparam logic [15:0] ADDRESS_ERROR   = 16'h0003;
  localparam logic [15:0] ADDRESS_LENGTH  = 16'h0005;

  localparam logic [31:0] ID_BASE      = 32'hD9DA_0000;  // REVISION in bits 15:8, lanes in bits 7:0
  localparam logic [31:0] SAMPLE_RESET = 32'h10;
  localparam logic [31:0] CORE_RESET   = 32'h20;
  localparam logic [31:0] ERROR_ALL    = 32'h7F;
  localparam logic [31:0] LENGTH_RESET = 32'd63;
  localparam logic [31:0] CAPTURE      = 32'd1;
  localparam logic [31:0] PHASE_MASK   = 32'h7;

  // REVISION AND LANES
  // The rounded revision reads REVISION = 1 in the ID register (+revision=1).
  // The lane count comes from the flow (+lanes=N, which the Makefile sets
  // from its lane count), so that the ID is checked against a value given
  // apart from the design; a run without it fails.
  int          revision = 0;
  int          lanes    = 0;
  logic [31:0] id_value;

  initial begin
    void'($value$plusargs("revision=%d", revision));
    if (!$value$plusargs("lanes=%d", lanes) || !(lanes inside {2, 4}))
      $fatal(1, "RESET FAIL +lanes=2 or +lanes=4 must give the expected lane count");
    id_value = ID_BASE | (32'(revision) << 8) | 32'(lanes);
  end

  // DUT
  logic         clk_core     = 1'b0;
  logic         clk_sample   = 1'b0;
  logic         clk_cfg      = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_sample_n = 1'b0;
  logic         rst_cfg_n    = 1'b0;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [15:0]  reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         coef_ready   = 1'b0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         coef_valid;
  logic [5:0]   coef_index;
  logic [21:0]  coef_i;
  logic [21:0]  coef_q;
  logic [31:0]  scan_out;

  dpd_adapt dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .cap_valid    (1'b0),
    .cap_data     ('0),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_index   (coef_index),
    .coef_i       (coef_i),
    .coef_q       (coef_q),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int    error_count = 0;
  string step        = "power-up reset";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORTED)
      $error("%s: %s", step, message);
  endfunction

  // CLOCKS
  // Each clock starts at a random phase, so that the seed varies how the
  // reset edges fall against the three clocks. coef_ready changes at random
  // on the falling edge of clk_core.
  initial begin
    #($urandom_range(999) * CORE_PERIOD_NS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      coef_ready = $urandom_range(1);
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #($urandom_range(999) * SAMPLE_PERIOD_NS / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      clk_sample = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #($urandom_range(999) * CFG_PERIOD_NS / 1000.0);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // OUTPUT MONITORS
  // From the end of the power-up reset on, the control outputs must be known
  // at every edge of their clock, including during the later single resets.
  // No push runs, so coef_valid stays low, and reg_ack is high only within
  // an access of the bench.
  bit monitoring  = 1'b0;
  bit access_open = 1'b0;
  int samples     = 0;

  always @(posedge clk_cfg) begin
    if (monitoring) begin
      samples++;
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (reg_ack && !access_open)
        fail("reg_ack is high with no access");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b in the configuration domain", scan_out));
    end
  end

  always @(posedge clk_core) begin
    if (monitoring) begin
      samples++;
      if (coef_valid !== 1'b0)
        fail($sformatf("coef_valid is %b", coef_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b in the core domain", scan_out));
    end
  end

  always @(posedge clk_sample) begin
    if (monitoring) begin
      samples++;
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b in the sample domain", scan_out));
    end
  end

  // REGISTER ACCESS
  // Inputs change on the falling edge of clk_cfg, half a cycle from the
  // edge that registers them.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    read_data = 'x;
    @(negedge clk_cfg);
    access_open = 1'b1;
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = data;
    do begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%04h", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access to 0x%04h", address));
        break;
      end
    end
    @(negedge clk_cfg);
    access_open = 1'b0;
  endtask

  task automatic expect_register(input logic [15:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ($isunknown(value))
      fail($sformatf("%s reads %b", name, value));
    else if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    else
      $display("%s: %s reads 0x%08h", step, name, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic start_capture();
    logic [31:0] status;
    write_register(ADDRESS_CONTROL, CAPTURE);
    access(1'b0, ADDRESS_STATUS, '0, status);
    if ((status & PHASE_MASK) !== 32'd1)
      fail($sformatf("STATUS reads %b after CAPTURE, expected the capture phase", status));
  endtask

  // RESET PULSES
  // A reset port falls at a random point in time and is held for exactly
  // the minimum length.
  task automatic pulse(input int which);
    #($urandom_range(999) / 100.0);
    case (which)
      0: rst_core_n   = 1'b0;
      1: rst_sample_n = 1'b0;
      2: rst_cfg_n    = 1'b0;
    endcase
    #(RESET_NS);
    case (which)
      0: rst_core_n   = 1'b1;
      1: rst_sample_n = 1'b1;
      2: rst_cfg_n    = 1'b1;
    endcase
    #(SETTLE_NS);
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS);
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    rst_cfg_n    = 1'b1;
    monitoring   = 1'b1;
    #(SETTLE_NS);

    // After the power-up reset the sample reset may also have been seen in
    // the core, so ERROR is checked as CORE_RESET with or without SAMPLE_RESET.
    expect_register(ADDRESS_ID, "ID", id_value);
    expect_register(ADDRESS_STATUS, "STATUS", '0);
    begin
      logic [31:0] error;
      access(1'b0, ADDRESS_ERROR, '0, error);
      if ($isunknown(error) || (error & ~SAMPLE_RESET) !== CORE_RESET)
        fail($sformatf("ERROR reads %b, expected 0x20 or 0x30", error));
    end
    expect_register(ADDRESS_LENGTH, "LENGTH", LENGTH_RESET);

    // The core and sample resets fall during a capture, which waits for
    // samples that never come.
    step = "core reset alone";
    write_register(ADDRESS_ERROR, ERROR_ALL);
    write_register(ADDRESS_LENGTH, 32'd5);
    start_capture();
    pulse(0);
    expect_register(ADDRESS_STATUS, "STATUS", '0);
    expect_register(ADDRESS_ERROR, "ERROR", CORE_RESET);
    expect_register(ADDRESS_LENGTH, "LENGTH", LENGTH_RESET);

    step = "sample reset alone";
    write_register(ADDRESS_ERROR, ERROR_ALL);
    start_capture();
    pulse(1);
    expect_register(ADDRESS_STATUS, "STATUS", '0);
    expect_register(ADDRESS_ERROR, "ERROR", SAMPLE_RESET);

    step = "configuration reset alone";
    write_register(ADDRESS_ERROR, ERROR_ALL);
    write_register(ADDRESS_LENGTH, 32'd5);
    pulse(2);
    expect_register(ADDRESS_STATUS, "STATUS", '0);
    expect_register(ADDRESS_ERROR, "ERROR", '0);
    expect_register(ADDRESS_LENGTH, "LENGTH", 32'd5);

    step = "end";
    if (samples == 0)
      fail("the output monitors took no samples");
    if (error_count == 0)
      $display("RESET PASS %0d output samples, %0.0f ns", samples, $realtime);
    else
      $error("RESET FAIL %0d errors, the first %0d printed", error_count, REPORTED);
    $finish;
  end

  initial begin
    #(DEADLINE_NS);
    $fatal(1, "no end after %0.0f ns, in step %s", DEADLINE_NS, step);
  end

endmodule
