`timescale 1ns/1ps

module tb_dpd_adapt;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS          = 16'h0002;
  localparam logic [15:0] ADDR_ERROR           = 16'h0003;
  localparam logic [15:0] ADDR_PIVOT_COLUMN    = 16'h0004;
  localparam logic [15:0] ADDR_LENGTH          = 16'h0005;
  localparam logic [15:0] ADDR_CAPTURED_LENGTH = 16'h0006;
  localparam logic [15:0] ADDR_OBS_GAIN        = 16'h0007;
  localparam logic [15:0] ADDR_THRESHOLD       = 16'h0008;
  localparam logic [15:0] ADDR_DIAG_LOAD       = 16'h0010;
  localparam logic [15:0] ADDR_ACCUM_CYCLES    = 16'h0011;
  localparam logic [15:0] ADDR_SOLVE_CYCLES    = 16'h0012;
  localparam logic [15:0] ADDR_COEF_I          = 16'h0100;
  localparam logic [15:0] ADDR_COEF_Q          = 16'h0140;
  localparam logic [15:0] ADDR_SNAP            = 16'h2000;

  // COMMANDS
  localparam int CMD_NONE       = 0;
  localparam int CMD_CAPTURE    = 1;
  localparam int CMD_ACCUMULATE = 2;
  localparam int CMD_SOLVE      = 3;
  localparam int CMD_PUSH       = 4;
  localparam int CMD_ABORT      = 7;

  // STATUS FIELDS
  localparam logic [31:0] PHASE_MASK        = 32'h0000_0007;
  localparam logic [31:0] ST_SNAPSHOT_VALID = 32'h0000_0010;
  localparam logic [31:0] ST_MATRIX_VALID   = 32'h0000_0020;
  localparam logic [31:0] ST_COEF_VALID     = 32'h0000_0040;
  localparam logic [31:0] ST_PUSH_HELD      = 32'h0000_0080;
  localparam logic [31:0] ST_CHAINING       = 32'h0000_0100;
  localparam int PHASE_IDLE       = 0;
  localparam int PHASE_CAPTURE    = 1;
  localparam int PHASE_ACCUMULATE = 2;
  localparam int PHASE_SOLVE      = 3;
  localparam int PHASE_PUSH       = 4;

  // ERROR FIELDS
  localparam logic [31:0] ERR_REFUSED      = 32'h01;
  localparam logic [31:0] ERR_PIVOT        = 32'h02;
  localparam logic [31:0] ERR_OVERFLOW     = 32'h04;
  localparam logic [31:0] ERR_SATURATED    = 32'h08;
  localparam logic [31:0] ERR_SAMPLE_RESET = 32'h10;
  localparam logic [31:0] ERR_CORE_RESET   = 32'h20;
  localparam logic [31:0] ERR_ABORTED      = 32'h40;
  localparam logic [31:0] ERR_ALL          = 32'h7F;

  // TIMING
  localparam real SAMPLE_PERIOD_NS  = 2.0345;
  localparam real CFG_PERIOD_NS     = 4.0;
  localparam real RESET_NS          = 64.0;
  localparam int  HANDSHAKE_LIMIT   = 300;

  // Inputs change this long after the clock edge. Verilator lets a flop see a bench assignment made at
  // the same edge, so a drive at the edge itself would race the design.
  localparam real DRIVE_NS          = 0.1;
  localparam int  FULL_SOLVE_CYCLES = 28844;
  localparam int  MATRIX_ENTRIES    = 1224;

  // Adds 2^32 to every pivot, which gives the all-zero feature columns of the pivot case a positive pivot.
  localparam logic [31:0] RECOVERY_LOAD = 32'h0001_0000;

  // DUT
  logic         clk_core     = 1'b0;
  logic         clk_sample   = 1'b0;
  logic         clk_cfg      = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_sample_n = 1'b0;
  logic         rst_cfg_n    = 1'b0;
  logic         cap_valid    = 1'b0;
  logic [255:0] cap_data     = '0;
  logic         reg_req      = 1'b0;
  logic         reg_write    = 1'b0;
  logic [15:0]  reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         coef_valid;
  logic         coef_ready   = 1'b0;
  logic [5:0]   coef_index;
  logic [21:0]  coef_i;
  logic [21:0]  coef_q;
  logic         scan_en      = 1'b0;
  logic [31:0]  scan_in      = '0;
  logic [31:0]  scan_out;

`ifdef GATE_LEVEL
  logic [113:0] root_probes;        // the monitor's registers, on a port that the netlist copy adds
`endif

  dpd_adapt dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .cap_valid    (cap_valid),
    .cap_data     (cap_data),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
`ifdef GATE_LEVEL
    ,
    .root_probes  (root_probes)
`endif
  );

  // RUN STATE
  string test_name      = "workload";
  int    error_count    = 0;
  real   core_period_ns = 0.714;
  real   deadline_ns    = 100000.0;
  bit    monitors_on    = 1'b0;
  int    lanes          = 4;
  int    revision       = 0;
  int    expect_revision = 0;       // picks the expectation files, ID.REVISION unless +expect_revision is given
  int    entries        = 306;

  function automatic void fail(string message);
    error_count++;
    $error("%s: %s", test_name, message);
  endfunction

  function automatic void expect_value(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
  endfunction

  // CLOCKS
  initial begin : core_clock
    real period;
    period = 0.0;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0)
      core_period_ns = period;
    #($urandom_range(999) * core_period_ns / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin : sample_clock
    #($urandom_range(999) * SAMPLE_PERIOD_NS / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      clk_sample = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  initial begin : cfg_clock
    #($urandom_range(999) * CFG_PERIOD_NS / 1000.0);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: no end after %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // RESET TRACKING
  longint core_cycle         = 0;
  longint cfg_edges          = 0;
  int     core_reset_low     = 0;
  int     cfg_reset_low      = 0;
  int     cfg_reset_high     = 0;
  int     core_reset_low_cfg = 0;

  // REGISTER PORT MONITOR
  logic        ack_prev       = 1'b0;
  int          ack_high       = 0;
  logic        rdata_check    = 1'b0;
  logic [31:0] rdata_held     = '0;

  always @(posedge clk_cfg) begin
    cfg_edges++;
    cfg_reset_low      = rst_cfg_n ? 0 : cfg_reset_low + 1;
    cfg_reset_high     = rst_cfg_n ? cfg_reset_high + 1 : 0;
    core_reset_low_cfg = rst_core_n ? 0 : core_reset_low_cfg + 1;
    if (monitors_on) begin
      if (reg_ack && !ack_prev) begin
        // The port may still raise an acknowledge in the few cycles before its own reset synchronizer acts.
        if (!reg_req && !(cfg_reset_low >= 1 && cfg_reset_low <= 4))
          fail("reg_ack rose with reg_req low");
        if (cfg_reset_low >= 5 || core_reset_low_cfg >= 5)
          fail("reg_ack rose while a reset was held");
        if (cfg_reset_low == 0 && cfg_reset_high <= 2)
          fail("reg_ack rose in the cycles after rst_cfg_n rose");
        rdata_held  = reg_rdata;
        rdata_check = !reg_write;
      end else if (reg_ack && ack_prev && rdata_check && cfg_reset_low == 0 && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", rdata_held, reg_rdata));
        rdata_held = reg_rdata;
      end
      // The requester drops reg_req on the first high sample, and the port registers it, so a one-sample
      // acknowledge means that reg_ack fell before the engine saw the request fall.
      if (!reg_ack && ack_prev && ack_high < 2 && cfg_reset_low == 0 && cfg_reset_high > 4)
        fail("reg_ack fell before the request was seen low");
      if (reg_ack && cfg_reset_low >= 5)
        fail("reg_ack high while rst_cfg_n was held low");
    end
    ack_high = reg_ack ? ack_high + 1 : 0;
    ack_prev = reg_ack;
  end

  // REGISTER MASTER
  bit     master_busy       = 1'b0;
  bit     access_acked      = 1'b0;
  int     dropped_requests  = 0;
  longint access_raise_edge = 0;
  int     access_edges      = 0;

  // Callers post one access at a time, and a single process performs the
  // handshake, so that the simulator builds the handshake only once.
  bit          job_pending = 1'b0;
  bit          job_write;
  logic [15:0] job_address;
  logic [31:0] job_data;
  logic [31:0] job_read_data;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    read_data = '0;
    if (master_busy) begin
      fail("bench: two register accesses at once");
      return;
    end
    master_busy = 1'b1;
    job_write   = write;
    job_address = address;
    job_data    = data;
    job_pending = 1'b1;
    wait (!job_pending);
    read_data   = job_read_data;
    master_busy = 1'b0;
  endtask

  task automatic master_access();
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int waited;
    bit done;
    write     = job_write;
    address   = job_address;
    data      = job_data;
    read_data = '0;
    job_read_data = '0;
    access_acked = 1'b0;
    done         = 1'b0;
    @(posedge clk_cfg);
    while (!done) begin
      waited = 0;
      while (!(rst_cfg_n === 1'b1 && reg_ack === 1'b0)) begin
        if (++waited > HANDSHAKE_LIMIT) begin
          fail($sformatf("register access to 0x%04h: reg_ack stays high before the request", address));
          return;
        end
        @(posedge clk_cfg);
      end
      reg_req           <= #(DRIVE_NS) 1'b1;
      reg_write         <= #(DRIVE_NS) write;
      reg_addr          <= #(DRIVE_NS) address;
      reg_wdata         <= #(DRIVE_NS) data;
      access_raise_edge  = cfg_edges;

      waited = 0;
      do begin
        @(posedge clk_cfg);
        if (++waited > HANDSHAKE_LIMIT) begin
          fail($sformatf("register %s of 0x%04h: no acknowledge", write ? "write" : "read", address));
          reg_req     <= #(DRIVE_NS) 1'b0;
          return;
        end
      end while (rst_cfg_n === 1'b1 && reg_ack !== 1'b1);

      // The requester sits in the configuration domain, so it drops its request in reset and repeats it.
      if (rst_cfg_n !== 1'b1) begin
        reg_req <= #(DRIVE_NS) 1'b0;
        dropped_requests++;
        continue;
      end

      access_acked = 1'b1;
      read_data    = reg_rdata;
      job_read_data = reg_rdata;
      reg_req     <= #(DRIVE_NS) 1'b0;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        if (++waited > HANDSHAKE_LIMIT) begin
          fail($sformatf("register access to 0x%04h: reg_ack stays high after the request", address));
          return;
        end
      end while (reg_ack !== 1'b0);
      access_edges = int'(cfg_edges - access_raise_edge);
      done = 1'b1;
    end
  endtask

  initial begin : register_master
    forever begin
      wait (job_pending);
      master_access();
      job_pending = 1'b0;
    end
  end

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    expect_value(what, value, want);
  endtask

  task automatic command(input int code, input bit chain = 1'b0);
    reg_write_word(ADDR_CONTROL, (chain ? 32'h100 : 32'h0) | 32'(code));
  endtask

  task automatic clear_errors();
    reg_write_word(ADDR_ERROR, ERR_ALL);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input real timeout_ns,
                             input string what, output logic [31:0] status);
    real limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == want)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0.0f ns", what, status, timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_idle(input real timeout_ns, input string what, output logic [31:0] status);
    wait_status(PHASE_MASK | ST_CHAINING, 32'h0, timeout_ns, what, status);
  endtask

  function automatic real accumulate_timeout(int samples);
    return (real'(samples) * real'(entries) + 4000.0) * core_period_ns * 1.3 + 2000.0;
  endfunction

  function automatic real solve_timeout();
    return real'(FULL_SOLVE_CYCLES) * core_period_ns * 1.3 + 2000.0;
  endfunction

  // A refused command sets REFUSED and nothing else, whatever runs at the time.
  task automatic expect_refused(input int code, input string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] errors;
    clear_errors();
    reg_read(ADDR_STATUS, status_before);
    command(code);
    reg_read(ADDR_ERROR, errors);
    expect_value($sformatf("ERROR after %s", what), errors, ERR_REFUSED);
    reg_read(ADDR_STATUS, status_after);
    expect_value($sformatf("STATUS after %s", what), status_after, status_before);
  endtask

  // EAST EDGE
  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_STALLS} ready_mode_t;

  ready_mode_t ready_mode    = READY_LOW;
  int          ready_percent = 50;
  int          ready_run     = 0;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_HIGH:   coef_ready <= #(DRIVE_NS) 1'b1;
      READY_LOW:    coef_ready <= #(DRIVE_NS) 1'b0;
      READY_TOGGLE: coef_ready <= #(DRIVE_NS) !coef_ready;
      READY_RANDOM: coef_ready <= #(DRIVE_NS) ($urandom_range(99) < ready_percent);
      READY_STALLS: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          coef_ready <= #(DRIVE_NS) !coef_ready;
          ready_run = coef_ready ? $urandom_range(200, 20) : $urandom_range(6, 0);
        end
      end
      default:      coef_ready <= #(DRIVE_NS) 1'b0;
    endcase
  end

  logic [21:0] coef_expect_i [0:47];
  logic [21:0] coef_expect_q [0:47];
  bit          coef_expect_known = 1'b0;
  int          push_next         = 0;
  int          push_remaining    = 0;
  int          push_received     = 0;
  bit          push_presented    = 1'b0;
  longint      first_transfer    = 0;
  longint      last_transfer     = 0;
  bit          stall_prev        = 1'b0;
  bit          last_prev         = 1'b0;
  bit          valid_prev        = 1'b0;
  logic [49:0] payload_prev      = '0;

  initial begin
    for (int k = 0; k < 48; k++) begin
      coef_expect_i[k] = '0;
      coef_expect_q[k] = '0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_reset_low = rst_core_n ? 0 : core_reset_low + 1;
    if (monitors_on) begin
      if (core_reset_low >= 5) begin
        if (coef_valid)
          fail("coef_valid high while rst_core_n was held low");
        push_remaining = 0;
      end
      if (stall_prev) begin
        if (!coef_valid) begin
          if (rst_core_n)
            fail($sformatf("coefficient %0d withdrawn before it was taken", payload_prev[49:44]));
        end else if ({coef_index, coef_i, coef_q} !== payload_prev) begin
          fail($sformatf("coefficient changed while stalled: index %0d i 0x%06h q 0x%06h, was index %0d i 0x%06h q 0x%06h",
                         coef_index, coef_i, coef_q, payload_prev[49:44], payload_prev[43:22], payload_prev[21:0]));
        end
      end
      if (coef_valid && last_prev)
        fail("coef_valid still high in the cycle after coefficient 47 was taken");
      else if (coef_valid && push_remaining == 0 && core_reset_low == 0)
        fail($sformatf("coef_valid high with index %0d and no push in progress", coef_index));
      // The output registers change only to present a coefficient or at a transfer, so while coef_valid
      // stays low they hold. Only a core reset may change them then, to their reset values.
      if (!coef_valid && !valid_prev && core_reset_low == 0 && {coef_index, coef_i, coef_q} !== payload_prev)
        fail($sformatf("coefficient outputs changed with coef_valid low: index %0d i 0x%06h q 0x%06h, were index %0d i 0x%06h q 0x%06h",
                       coef_index, coef_i, coef_q, payload_prev[49:44], payload_prev[43:22], payload_prev[21:0]));
      if (coef_valid)
        push_presented = 1'b1;
      if (coef_valid && coef_ready && push_remaining > 0) begin
        if (coef_index != 6'(push_next))
          fail($sformatf("coefficient %0d taken, expected %0d", coef_index, push_next));
        else if (coef_expect_known && (coef_i !== coef_expect_i[push_next] || coef_q !== coef_expect_q[push_next]))
          fail($sformatf("coefficient %0d on the port is (0x%06h, 0x%06h), expected (0x%06h, 0x%06h)",
                         push_next, coef_i, coef_q, coef_expect_i[push_next], coef_expect_q[push_next]));
        if (push_received == 0)
          first_transfer = core_cycle;
        last_transfer = core_cycle;
        push_next++;
        push_remaining--;
        push_received++;
      end
    end
    stall_prev   = coef_valid && !coef_ready;
    last_prev    = coef_valid && coef_ready && coef_index == 6'd47;
    valid_prev   = coef_valid;
    payload_prev = {coef_index, coef_i, coef_q};
  end

  task automatic arm_push(input int first, input int count);
    push_next      = first;
    push_remaining = count;
    push_received  = 0;
    push_presented = 1'b0;
  endtask

  task automatic wait_pushed(input int count, input string what);
    real limit;
    limit = $realtime + 20000.0;
    while (push_received < count && $realtime < limit)
      @(posedge clk_core);
    if (push_received != count)
      fail($sformatf("%s: %0d coefficients taken, expected %0d", what, push_received, count));
  endtask

  // Push all 48 coefficients and check that each arrives once, in order, with the expected payload.
  task automatic push_all(input ready_mode_t mode, input string what);
    logic [31:0] status;
    ready_mode = mode;
    arm_push(0, 48);
    command(CMD_PUSH);
    wait_pushed(48, what);
    wait_idle(5000.0, what, status);
    if ((status & (ST_COEF_VALID | ST_PUSH_HELD)) != ST_COEF_VALID)
      fail($sformatf("%s: STATUS 0x%08h, expected COEF_VALID set and PUSH_HELD clear", what, status));
    repeat (4) @(posedge clk_core);
    if (push_remaining != 0)
      fail($sformatf("%s: push ended with %0d coefficients missing", what, push_remaining));
  endtask

  // WEST EDGE
  logic [63:0] stream_data [0:4095];

  initial begin
    for (int s = 0; s < 4096; s++)
      stream_data[s] = '0;
  end

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Beats are sent every interval sample cycles, with extra random gaps; cap_data carries noise while idle.
  task automatic stream_beats(input int first_beat, input int beats, input int interval, input int gap_percent);
    for (int b = first_beat; b < first_beat + beats; b++) begin
      @(posedge clk_sample);
      for (int idle = 1; idle < interval; idle++) begin
        cap_valid <= #(DRIVE_NS) 1'b0;
        cap_data  <= #(DRIVE_NS) random_beat();
        @(posedge clk_sample);
      end
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        cap_valid <= #(DRIVE_NS) 1'b0;
        cap_data  <= #(DRIVE_NS) random_beat();
        @(posedge clk_sample);
      end
      cap_valid <= #(DRIVE_NS) 1'b1;
      cap_data  <= #(DRIVE_NS) {stream_data[(4 * b + 3) % 4096], stream_data[(4 * b + 2) % 4096],
                                stream_data[(4 * b + 1) % 4096], stream_data[(4 * b) % 4096]};
    end
    @(posedge clk_sample);
    cap_valid <= #(DRIVE_NS) 1'b0;
    cap_data  <= #(DRIVE_NS) random_beat();
  endtask

  task automatic stream_noise(input int beats, input int valid_percent);
    for (int b = 0; b < beats; b++) begin
      @(posedge clk_sample);
      cap_valid <= #(DRIVE_NS) ($urandom_range(99) < valid_percent);
      cap_data  <= #(DRIVE_NS) random_beat();
    end
    @(posedge clk_sample);
    cap_valid <= #(DRIVE_NS) 1'b0;
  endtask

  task automatic fill_random_stream(input int samples);
    for (int s = 0; s < samples; s++)
      stream_data[s] = {$urandom, $urandom};
  endtask

  task automatic check_snapshot_sample(input int s, input string what);
    logic [31:0] value;
    reg_read(ADDR_SNAP + 16'(2 * s), value);
    expect_value($sformatf("%s SNAP_X%0d", what, s), value, stream_data[s][31:0]);
    reg_read(ADDR_SNAP + 16'(2 * s + 1), value);
    expect_value($sformatf("%s SNAP_Y%0d", what, s), value, stream_data[s][63:32]);
  endtask

  task automatic check_snapshot(input int samples, input string what);
    for (int s = 0; s < samples; s++)
      check_snapshot_sample(s, what);
  endtask

  // TEST CASES
  logic [31:0] case_cfg     [0:11];
  logic [63:0] case_samples [0:4095];
  logic [31:0] case_expect  [0:98];
  int          case_length  = 0;
  string       case_name    = "";

  function automatic int pivot_solve_cycles(int column);
    int cycles;
    cycles = 2;
    for (int k = 0; k < column; k++)
      cycles += (48 - k) * (k + 1) + 144;
    return cycles + (column + 1) + 16 + 1 + 2;
  endfunction

  // Unwritten words keep an all-ones marker, so a missing or short file is caught here.
  task automatic load_case(input string name);
    string base;
    string expect_file;
    case_name = name;
    base = {"tests/cases/", name};
    expect_file = {base, expect_revision == 1 ? ".expect_rounded.hex" : ".expect.hex"};
    foreach (case_cfg[i])
      case_cfg[i] = '1;
    foreach (case_samples[i])
      case_samples[i] = '1;
    foreach (case_expect[i])
      case_expect[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".samples.hex"}, case_samples);
    $readmemh(expect_file, case_expect);
    case_length = int'(case_cfg[11]);
    if (case_cfg[11] === '1 || case_length < 64 || case_length > 4096 || case_length % 64 != 0) begin
      fail($sformatf("%s.cfg.hex is missing or incomplete", base));
      case_length = 64;
    end else if (case_cfg[0] + 1 != 32'(case_length / 64)) begin
      fail($sformatf("%s.cfg.hex: LENGTH %0d does not match N %0d", base, case_cfg[0], case_length));
    end
    if (case_samples[case_length - 1] === '1 && case_samples[0] === '1)
      fail($sformatf("%s.samples.hex is missing or short", base));
    if (case_expect[98] === '1)
      fail($sformatf("%s is missing or incomplete", expect_file));
    else if ((case_expect[97] & ERR_PIVOT) != 0) begin
      if (case_expect[96] != 32'(pivot_solve_cycles(int'(case_expect[98]))))
        fail($sformatf("%s: SOLVE_CYCLES %0d does not follow the solve schedule for a pivot error at column %0d",
                       expect_file, case_expect[96], case_expect[98]));
    end else if (case_expect[96] != 32'(FULL_SOLVE_CYCLES)) begin
      fail($sformatf("%s: SOLVE_CYCLES %0d, the schedule gives %0d", expect_file, case_expect[96], FULL_SOLVE_CYCLES));
    end
    for (int s = 0; s < case_length; s++)
      stream_data[s] = case_samples[s];
    for (int k = 0; k < 48; k++) begin
      coef_expect_i[k] = case_expect[k][21:0];
      coef_expect_q[k] = case_expect[48 + k][21:0];
    end
    coef_expect_known = 1'b1;
  endtask

  task automatic configure_case(input logic [31:0] length);
    reg_write_word(ADDR_LENGTH, length);
    reg_write_word(ADDR_OBS_GAIN, case_cfg[1]);
    for (int k = 0; k < 8; k++)
      reg_write_word(ADDR_THRESHOLD + 16'(k), case_cfg[2 + k]);
    reg_write_word(ADDR_DIAG_LOAD, case_cfg[10]);
  endtask

`ifdef ROOT_MONITOR
`include "root_monitor.svh"
`endif

  // JOB STEPS
  task automatic capture(input int samples, input int gap_percent, input string what, input int extra_beats = 0);
    logic [31:0] status;
    logic [31:0] value;
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK | ST_SNAPSHOT_VALID, PHASE_CAPTURE, 5000.0, {what, ": capture start"}, status);
    stream_beats(0, samples / 4 + extra_beats, 1, gap_percent);
    wait_idle(5000.0, {what, ": capture"}, status);
    if ((status & ST_SNAPSHOT_VALID) == 0)
      fail($sformatf("%s: SNAPSHOT_VALID clear after a complete capture, STATUS 0x%08h", what, status));
    reg_read(ADDR_CAPTURED_LENGTH, value);
    expect_value({what, ": CAPTURED_LENGTH"}, value, 32'(samples));
  endtask

  task automatic accumulate(input int samples, input string what, output logic [31:0] cycles);
    logic [31:0] status;
    command(CMD_ACCUMULATE);
    wait_idle(accumulate_timeout(samples), {what, ": accumulate"}, status);
    if ((status & (ST_SNAPSHOT_VALID | ST_MATRIX_VALID)) != (ST_SNAPSHOT_VALID | ST_MATRIX_VALID))
      fail($sformatf("%s: STATUS 0x%08h after accumulate, expected SNAPSHOT_VALID and MATRIX_VALID", what, status));
    reg_read(ADDR_ACCUM_CYCLES, cycles);
    if (cycles < 32'(samples * entries))
      fail($sformatf("%s: ACCUM_CYCLES %0d is below %0d samples of %0d entries", what, cycles, samples, entries));
  endtask

  task automatic run_solve(input string what);
    logic [31:0] status;
    command(CMD_SOLVE);
    wait_idle(solve_timeout(), {what, ": solve"}, status);
  endtask

  // Compares the solve that just ended with the loaded case. ERROR must have been cleared before it. After
  // a solve without a pivot error PIVOT_COLUMN still holds the column of the last one (held_column).
  task automatic check_solve(input string what, input logic [31:0] held_column = 32'h0);
    logic [31:0] status;
    bit          pivot;
    pivot = (case_expect[97] & ERR_PIVOT) != 0;
    expect_register(ADDR_SOLVE_CYCLES, case_expect[96], {what, ": SOLVE_CYCLES"});
    expect_register(ADDR_ERROR, case_expect[97], {what, ": ERROR"});
    expect_register(ADDR_PIVOT_COLUMN, pivot ? case_expect[98] : held_column, {what, ": PIVOT_COLUMN"});
    reg_read(ADDR_STATUS, status);
    if ((status & (PHASE_MASK | ST_MATRIX_VALID | ST_COEF_VALID)) != (pivot ? 32'h0 : ST_COEF_VALID))
      fail($sformatf("%s: STATUS 0x%08h after the solve", what, status));
`ifdef ROOT_MONITOR
    compare_root_trace(what);
`endif
  endtask

  task automatic check_coefficient_registers(input string what);
    for (int k = 0; k < 48; k++) begin
      expect_register(ADDR_COEF_I + 16'(k), case_expect[k], $sformatf("%s: COEF_I%0d", what, k));
      expect_register(ADDR_COEF_Q + 16'(k), case_expect[48 + k], $sformatf("%s: COEF_Q%0d", what, k));
    end
  endtask

  // For a solve with no model result the port is checked against the registers instead.
  task automatic take_coefficients_from_registers(input string what);
    logic [31:0] value;
    for (int k = 0; k < 48; k++) begin
      reg_read(ADDR_COEF_I + 16'(k), value);
      if (value !== {{10{value[21]}}, value[21:0]})
        fail($sformatf("%s: COEF_I%0d 0x%08h is not sign-extended", what, k, value));
      coef_expect_i[k] = value[21:0];
      reg_read(ADDR_COEF_Q + 16'(k), value);
      if (value !== {{10{value[21]}}, value[21:0]})
        fail($sformatf("%s: COEF_Q%0d 0x%08h is not sign-extended", what, k, value));
      coef_expect_q[k] = value[21:0];
    end
    coef_expect_known = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit sample, input bit cfg, input real length_ns);
    if (core)
      rst_core_n = 1'b0;
    if (sample)
      rst_sample_n = 1'b0;
    if (cfg)
      rst_cfg_n = 1'b0;
    #(length_ns);
    if (core)
      rst_core_n = 1'b1;
    if (sample)
      rst_sample_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  task automatic check_configuration(input bit reset_values, input string what);
    logic [31:0] want;
    expect_register(ADDR_LENGTH, reset_values ? 32'd63 : case_cfg[0], {what, ": LENGTH"});
    expect_register(ADDR_OBS_GAIN, reset_values ? 32'h8000 : case_cfg[1], {what, ": OBS_GAIN"});
    for (int k = 0; k < 8; k++) begin
      want = reset_values ? 32'(8192 * (k + 1)) : case_cfg[2 + k];
      expect_register(ADDR_THRESHOLD + 16'(k), want, $sformatf("%s: THRESHOLD%0d", what, k));
    end
    expect_register(ADDR_DIAG_LOAD, reset_values ? 32'h0 : case_cfg[10], {what, ": DIAG_LOAD"});
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] id;
    #(CFG_PERIOD_NS);
    #(RESET_NS - 20.0);
    monitors_on = 1'b1;
    #(20.0 + $urandom_range(2000) / 1000.0);
    rst_sample_n = 1'b1;
    #(1.0 + $urandom_range(4000) / 1000.0);
    rst_cfg_n = 1'b1;
    #(1.0 + $urandom_range(4000) / 1000.0);
    rst_core_n = 1'b1;

    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'hD9DA || id[15:8] > 8'd1 || !(id[7:0] inside {8'd2, 8'd3, 8'd4, 8'd6}))
      fail($sformatf("ID 0x%08h", id));
    revision = int'(id[15:8]);
    if (!$value$plusargs("expect_revision=%d", expect_revision))
      expect_revision = revision;
    if (expect_revision != revision)
      $display("EXPECT REVISION %0d on a design with ID.REVISION %0d", expect_revision, revision);
`ifdef ROOT_MONITOR
    read_root_trace();
`endif
    lanes    = id[7:0] inside {8'd2, 8'd3, 8'd4, 8'd6} ? int'(id[7:0]) : 4;
    entries  = MATRIX_ENTRIES / lanes;
    expect_register(ADDR_STATUS, 32'h0, "STATUS after power-up");
    expect_register(ADDR_ERROR, ERR_CORE_RESET, "ERROR after power-up");
    clear_errors();
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    logic [31:0] cycles_a;
    logic [31:0] cycles_b;
    int          length_a;
    int          length_b;
    int          per_sample;
    deadline_ns = 400000.0;

    load_case("workload_a");
    length_a = case_length;
    configure_case(case_cfg[0]);
    capture(length_a, 0, "workload_a");
    accumulate(length_a, "workload_a", cycles_a);

    load_case("workload_b");
    length_b = case_length;
    configure_case(case_cfg[0]);
    capture(length_b, 0, "workload_b");
    accumulate(length_b, "workload_b", cycles_b);

    // Throughput
    if (length_b - length_a != 64)
      fail($sformatf("workload cases hold %0d and %0d samples, 64 apart expected", length_a, length_b));
    if (cycles_b <= cycles_a || (cycles_b - cycles_a) % 64 != 0)
      fail($sformatf("ACCUM_CYCLES %0d and %0d do not differ by a multiple of 64", cycles_a, cycles_b));
    per_sample = int'(cycles_b - cycles_a) / 64;
    $display("FIGURE cycles_per_sample %0d", per_sample);
    $display("FIGURE lanes %0d", lanes);
    if (per_sample * lanes > MATRIX_ENTRIES)
      fail($sformatf("%0d cycles per sample at %0d lanes exceeds %0d", per_sample, lanes, MATRIX_ENTRIES));
    if (per_sample != MATRIX_ENTRIES / lanes)
      fail($sformatf("%0d cycles per sample, expected %0d at %0d lanes", per_sample, MATRIX_ENTRIES / lanes, lanes));

    // Solve and push
    clear_errors();
    run_solve("workload_b");
    check_solve("workload_b");
    check_coefficient_registers("workload_b");
    ready_percent = 60;
    push_all(READY_RANDOM, "workload_b push");
  endtask

  // RUN: CHAIN
  task automatic test_chain();
    logic [31:0] status;
    logic [31:0] value;
    int          last_phase;
    bit          seen_accumulate;
    bit          seen_solve;
    real         limit;
    deadline_ns = 200000.0;

    load_case("small");
    if ((case_expect[97] & ERR_PIVOT) != 0)
      fail("case small has a pivot error, so the chain cannot reach the push");
    configure_case(case_cfg[0]);
    clear_errors();
    ready_percent = 50;
    ready_mode    = READY_RANDOM;
    arm_push(0, 48);
    command(CMD_CAPTURE, 1'b1);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "chain: capture start", status);
    if ((status & ST_CHAINING) == 0)
      fail($sformatf("chain: STATUS 0x%08h in the capture phase, CHAINING clear", status));
    stream_beats(0, case_length / 4, 1, 0);

    // Follow the phases
    last_phase      = PHASE_CAPTURE;
    seen_accumulate = 1'b0;
    seen_solve      = 1'b0;
    limit = $realtime + accumulate_timeout(case_length) + solve_timeout() + 10000.0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & PHASE_MASK) != 0) begin
        if ((status & ST_CHAINING) == 0)
          fail($sformatf("chain: STATUS 0x%08h, CHAINING clear while the chain runs", status));
        if (int'(status & PHASE_MASK) < last_phase || int'(status & PHASE_MASK) > PHASE_PUSH)
          fail($sformatf("chain: phase %0d after phase %0d", status & PHASE_MASK, last_phase));
        last_phase = int'(status & PHASE_MASK);
        seen_accumulate |= last_phase == PHASE_ACCUMULATE;
        seen_solve      |= last_phase == PHASE_SOLVE;
      end else if ((status & ST_CHAINING) == 0) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("chain: still running, STATUS 0x%08h", status));
        break;
      end
    end
    if (!seen_accumulate || !seen_solve)
      fail("chain: the accumulate or solve phase was never seen");
    if (status != (ST_SNAPSHOT_VALID | ST_COEF_VALID))
      fail($sformatf("chain: STATUS 0x%08h at the end, expected 0x%08h", status, ST_SNAPSHOT_VALID | ST_COEF_VALID));
    if (push_received != 48)
      fail($sformatf("chain: %0d coefficients pushed, expected 48", push_received));

    // Results
    reg_read(ADDR_CAPTURED_LENGTH, value);
    expect_value("chain: CAPTURED_LENGTH", value, 32'(case_length));
    check_solve("chain");
    check_coefficient_registers("chain");
  endtask

  // RUN: PIVOT
  task automatic test_pivot();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] pivot_column;
    deadline_ns = 350000.0;

    load_case("pivot");
    if ((case_expect[97] & ERR_PIVOT) == 0 || case_expect[98] == 0)
      fail("case pivot has no pivot error at a column above 0");
    configure_case(case_cfg[0]);
    capture(case_length, 20, "pivot");

    // Chained accumulate and solve, stopped by the pivot
    clear_errors();
    ready_mode = READY_HIGH;
    arm_push(0, 0);
    command(CMD_ACCUMULATE, 1'b1);
    wait_idle(accumulate_timeout(case_length) + solve_timeout(), "pivot: chain", status);
    if (status != ST_SNAPSHOT_VALID)
      fail($sformatf("pivot: STATUS 0x%08h after the pivot error, expected 0x%08h", status, ST_SNAPSHOT_VALID));
    check_solve("pivot");
    if (push_presented)
      fail("pivot: coefficients presented after a pivot error");

    // The partly factored matrix must not be solved or pushed again
    expect_refused(CMD_SOLVE, "SOLVE after a pivot error");
    expect_refused(CMD_PUSH, "PUSH after a pivot error");

    // Recovery
    reg_write_word(ADDR_DIAG_LOAD, RECOVERY_LOAD);
    clear_errors();
    accumulate(case_length, "pivot recovery", cycles);
    run_solve("pivot recovery");
    reg_read(ADDR_ERROR, value);
    if ((value & ~ERR_SATURATED) != 0)
      fail($sformatf("pivot recovery: ERROR 0x%08h after the solve", value));
    expect_register(ADDR_SOLVE_CYCLES, FULL_SOLVE_CYCLES, "pivot recovery: SOLVE_CYCLES");
    expect_register(ADDR_PIVOT_COLUMN, case_expect[98], "pivot recovery: PIVOT_COLUMN keeps the last pivot error");
    reg_read(ADDR_STATUS, status);
    expect_value("pivot recovery: STATUS", status, ST_SNAPSHOT_VALID | ST_COEF_VALID);
    take_coefficients_from_registers("pivot recovery");
    push_all(READY_TOGGLE, "pivot recovery push");

    // Case divisor gives d_0 0x800000 in its low 24 bits, the one divisor that the root unit detects in
    // its load cycle.
    pivot_column = case_expect[98];
    load_case("divisor");
    configure_case(case_cfg[0]);
    clear_errors();
    capture(case_length, 0, "divisor");
    accumulate(case_length, "divisor", cycles);
    run_solve("divisor");
    check_solve("divisor", pivot_column);
    check_coefficient_registers("divisor");
    ready_percent = 50;
    push_all(READY_RANDOM, "divisor push");
  endtask

  // RUN: REFUSE
  task automatic test_refuse();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] cycles_long;
    logic [31:0] cycles_exact;
    deadline_ns = 300000.0;

    // Nothing valid after the core reset
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE with no snapshot");
    expect_refused(CMD_SOLVE, "SOLVE with no matrix");
    expect_refused(CMD_PUSH, "PUSH with no coefficients");
    expect_refused(5, "command 5 while idle");
    expect_refused(6, "command 6 while idle");
    clear_errors();
    command(CMD_NONE, 1'b1);
    command(CMD_ABORT);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after command 0 and ABORT while idle");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after command 0 and ABORT while idle");

    // Capture of 64 samples, commands refused while it waits for beats
    load_case("small");
    configure_case(32'd0);
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "refuse: capture start", status);
    expect_refused(CMD_CAPTURE, "CAPTURE during a capture");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE during a capture");
    expect_refused(CMD_SOLVE, "SOLVE during a capture");
    expect_refused(CMD_PUSH, "PUSH during a capture");
    expect_refused(5, "command 5 during a capture");
    clear_errors();
    stream_beats(0, 16, 1, 0);
    wait_idle(5000.0, "refuse: capture", status);
    expect_value("refuse: STATUS after the capture", status, ST_SNAPSHOT_VALID);
    expect_register(ADDR_ERROR, 32'h0, "refuse: ERROR after the capture");

    // ACCUMULATE takes the captured length, not LENGTH
    reg_write_word(ADDR_LENGTH, 32'd1);
    command(CMD_ACCUMULATE);
    wait_status(PHASE_MASK, PHASE_ACCUMULATE, 5000.0, "refuse: accumulate start", status);
    expect_refused(CMD_CAPTURE, "CAPTURE during an accumulate");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE during an accumulate");
    expect_refused(CMD_SOLVE, "SOLVE during an accumulate");
    expect_refused(CMD_PUSH, "PUSH during an accumulate");
    expect_refused(6, "command 6 during an accumulate");
    wait_idle(accumulate_timeout(128), "refuse: accumulate", status);
    expect_value("refuse: STATUS after the accumulate", status, ST_SNAPSHOT_VALID | ST_MATRIX_VALID);
    reg_read(ADDR_ACCUM_CYCLES, cycles_long);
    expect_register(ADDR_CAPTURED_LENGTH, 32'd64, "refuse: CAPTURED_LENGTH after LENGTH changed");
    expect_register(ADDR_LENGTH, 32'd1, "refuse: LENGTH");
    reg_write_word(ADDR_LENGTH, 32'd0);
    accumulate(64, "refuse", cycles_exact);
    if (cycles_long != cycles_exact)
      fail($sformatf("refuse: ACCUM_CYCLES %0d with LENGTH 1 and %0d with LENGTH 0 over the same 64-sample snapshot",
                     cycles_long, cycles_exact));

    // Solve
    clear_errors();
    command(CMD_SOLVE);
    wait_status(PHASE_MASK, PHASE_SOLVE, 5000.0, "refuse: solve start", status);
    expect_refused(CMD_CAPTURE, "CAPTURE during a solve");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE during a solve");
    expect_refused(CMD_SOLVE, "SOLVE during a solve");
    expect_refused(CMD_PUSH, "PUSH during a solve");
    expect_refused(5, "command 5 during a solve");
    clear_errors();
    wait_idle(solve_timeout(), "refuse: solve", status);
    check_solve("refuse");

    // Push stalled by coef_ready
    ready_mode = READY_LOW;
    arm_push(0, 48);
    command(CMD_PUSH);
    wait_status(PHASE_MASK, PHASE_PUSH, 5000.0, "refuse: push start", status);
    expect_refused(CMD_CAPTURE, "CAPTURE during a push");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE during a push");
    expect_refused(CMD_SOLVE, "SOLVE during a push");
    expect_refused(CMD_PUSH, "PUSH during a push");
    expect_refused(6, "command 6 during a push");
    ready_percent = 70;
    ready_mode    = READY_RANDOM;
    wait_pushed(48, "refuse: push");
    wait_idle(5000.0, "refuse: push", status);
    expect_value("refuse: STATUS after the push", status, ST_SNAPSHOT_VALID | ST_COEF_VALID);

    // Nothing survives a core reset
    ready_mode = READY_HIGH;
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_NS);
    expect_register(ADDR_STATUS, 32'h0, "refuse: STATUS after the core reset");
    expect_register(ADDR_ERROR, ERR_CORE_RESET, "refuse: ERROR after the core reset");
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, "refuse: CAPTURED_LENGTH after the core reset");
    arm_push(0, 0);
    expect_refused(CMD_PUSH, "PUSH after a core reset");
    expect_refused(CMD_SOLVE, "SOLVE after a core reset");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE after a core reset");
    repeat (100) @(posedge clk_core);
    if (push_presented)
      fail("refuse: coefficients presented after PUSH was refused");
    reg_read(ADDR_STATUS, value);
    expect_value("refuse: STATUS at the end", value, 32'h0);
  endtask

  // RUN: ABORT
  task automatic test_abort();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] cycles;
    int          held;
    logic [21:0] held_i;
    logic [21:0] held_q;
    bit          differs;
    deadline_ns = 400000.0;

    load_case("small");
    configure_case(case_cfg[0]);

    // Capture of 4096 samples, aborted while the stream runs at the full rate
    for (int s = 1024; s < 1280; s++)
      stream_data[s] = {$urandom, $urandom};
    reg_write_word(ADDR_LENGTH, 32'd63);
    clear_errors();
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "abort: capture start", status);
    fork
      stream_beats(256, 64, 1, 0);
      command(CMD_ABORT);
    join
    wait_idle(2000.0, "abort: capture", status);
    expect_value("abort: STATUS after aborting a capture", status, 32'h0);
    expect_register(ADDR_ERROR, ERR_ABORTED, "abort: ERROR after aborting a capture");
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, "abort: CAPTURED_LENGTH after aborting a capture");
    expect_refused(CMD_ACCUMULATE, "ACCUMULATE after an aborted capture");

    // Beats stored after the abort must not reach the next capture
    reg_write_word(ADDR_LENGTH, case_cfg[0]);
    clear_errors();
    capture(case_length, 30, "abort");
    check_snapshot(case_length, "capture after an aborted capture");

    // Accumulate
    command(CMD_ACCUMULATE);
    wait_status(PHASE_MASK, PHASE_ACCUMULATE, 5000.0, "abort: accumulate start", status);
    #($urandom_range(4000, 500) * 1.0);
    command(CMD_ABORT);
    reg_read(ADDR_STATUS, status);
    expect_value("abort: STATUS after aborting an accumulate", status, ST_SNAPSHOT_VALID);
    expect_register(ADDR_ERROR, ERR_ABORTED, "abort: ERROR after aborting an accumulate");
    expect_refused(CMD_SOLVE, "SOLVE after an aborted accumulate");

    // Solve
    clear_errors();
    accumulate(case_length, "abort", cycles);
    command(CMD_SOLVE);
    wait_status(PHASE_MASK, PHASE_SOLVE, 5000.0, "abort: solve start", status);
    #($urandom_range(8000, 500) * 1.0);
    command(CMD_ABORT);
    reg_read(ADDR_STATUS, status);
    expect_value("abort: STATUS after aborting a solve", status, ST_SNAPSHOT_VALID);
    reg_read(ADDR_ERROR, value);
    if ((value & ~ERR_SATURATED) != ERR_ABORTED)
      fail($sformatf("abort: ERROR 0x%08h after aborting a solve", value));
    expect_refused(CMD_SOLVE, "SOLVE after an aborted solve");
    expect_refused(CMD_PUSH, "PUSH after an aborted solve");

    // Complete job
    clear_errors();
    accumulate(case_length, "abort", cycles);
    run_solve("abort");
    check_solve("abort");

    // Push held by coef_ready
    ready_percent = 50;
    ready_mode    = READY_RANDOM;
    arm_push(0, 48);
    command(CMD_PUSH);
    while (push_received < 5)
      @(posedge clk_core);
    ready_mode = READY_LOW;
    repeat (20) @(posedge clk_core);
    held = push_next;
    if (!coef_valid || coef_index != 6'(held))
      fail($sformatf("abort: coefficient %0d not presented while stalled", held));
    held_i = coef_expect_i[held];
    held_q = coef_expect_q[held];
    clear_errors();
    command(CMD_ABORT);
    arm_push(held, 1);
    reg_read(ADDR_STATUS, status);
    expect_value("abort: STATUS after aborting a stalled push", status,
                 ST_SNAPSHOT_VALID | ST_COEF_VALID | ST_PUSH_HELD);
    expect_register(ADDR_ERROR, ERR_ABORTED, "abort: ERROR after aborting a stalled push");
    expect_refused(CMD_PUSH, "PUSH while a coefficient is held");

    // A new job runs while the coefficient stays presented, and its chain ends at the refused push.
    for (int s = 0; s < case_length; s++)
      stream_data[s] = case_samples[(s + 17) % case_length];
    reg_write_word(ADDR_DIAG_LOAD, case_cfg[10] * 4 + 32'h100);
    clear_errors();
    command(CMD_CAPTURE, 1'b1);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "abort: chain start", status);
    stream_beats(0, case_length / 4, 1, 0);
    wait_idle(accumulate_timeout(case_length) + solve_timeout(), "abort: chain while held", status);
    expect_value("abort: STATUS after the chain while held", status,
                 ST_SNAPSHOT_VALID | ST_COEF_VALID | ST_PUSH_HELD);
    reg_read(ADDR_ERROR, value);
    if ((value & ~ERR_SATURATED) != ERR_REFUSED)
      fail($sformatf("abort: ERROR 0x%08h after the chain met the held push, expected REFUSED", value));
    expect_register(ADDR_SOLVE_CYCLES, FULL_SOLVE_CYCLES, "abort: SOLVE_CYCLES of the chain while held");
    if (!coef_valid || coef_index != 6'(held) || coef_i !== held_i || coef_q !== held_q)
      fail($sformatf("abort: held coefficient %0d lost or changed during the new job", held));

    // Release the held coefficient, then push the new set
    ready_mode = READY_HIGH;
    wait_pushed(1, "abort: held coefficient");
    repeat (20) @(posedge clk_core);
    reg_read(ADDR_STATUS, status);
    expect_value("abort: STATUS after the held coefficient was taken", status, ST_SNAPSHOT_VALID | ST_COEF_VALID);
    take_coefficients_from_registers("abort: new job");
    differs = 1'b0;
    for (int k = 0; k < 48; k++)
      differs |= coef_expect_i[k] !== case_expect[k][21:0] || coef_expect_q[k] !== case_expect[48 + k][21:0];
    if (!differs)
      fail("bench: the new job gave the same coefficients, so the held payload is not distinguished");
    ready_percent = 40;
    push_all(READY_RANDOM, "abort: new job push");
  endtask

  // RUN: REG_RESET
  task automatic reg_access_with_reset(input bit core, input bit write, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] final_value;
    bit          acked_before;
    string       what;
    what = $sformatf("%s reset %0d cycles into a %s", core ? "core" : "configuration", offset, write ? "write" : "read");
    old_value = $urandom | 32'h1;
    new_value = ~old_value;
    reg_write_word(ADDR_DIAG_LOAD, old_value);
    acked_before = 1'b0;

    fork
      reg_access(write, ADDR_DIAG_LOAD, new_value, data);
      begin
        wait (reg_req);
        repeat (offset) @(posedge clk_cfg);
        #($urandom_range(3900, 100) / 1000.0);
        acked_before = access_acked;
        pulse_reset(core, 1'b0, !core, RESET_NS);
      end
    join

    if (!write) begin
      if (!(data === old_value || (core && !acked_before && data === 32'h0)))
        fail($sformatf("%s: read 0x%08h, DIAG_LOAD held 0x%08h", what, data, old_value));
    end
    reg_read(ADDR_DIAG_LOAD, final_value);
    if (core) begin
      if (!(final_value === 32'h0 || (write && !acked_before && final_value === new_value)))
        fail($sformatf("%s: DIAG_LOAD 0x%08h afterwards, written 0x%08h", what, final_value, new_value));
      expect_register(ADDR_ERROR, ERR_CORE_RESET, {what, ": ERROR"});
      clear_errors();
    end else begin
      expect_value({what, ": DIAG_LOAD afterwards"}, final_value, write ? new_value : old_value);
      expect_register(ADDR_ERROR, 32'h0, {what, ": ERROR"});
    end
    expect_register(ADDR_STATUS, 32'h0, {what, ": STATUS"});
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    int          handshake;
    deadline_ns = 250000.0;

    reg_write_word(ADDR_DIAG_LOAD, 32'h1234_5678);
    handshake = access_edges;
    if (handshake < 4 || handshake > 100)
      fail($sformatf("register handshake of %0d configuration cycles", handshake));

    for (int core = 1; core >= 0; core--)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= handshake + 1; offset++)
          reg_access_with_reset(core[0], write[0], offset);

    // Accesses raised in the first cycle after each reset
    reg_write_word(ADDR_DIAG_LOAD, 32'h0BAD_F00D);
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_NS);
    expect_register(ADDR_DIAG_LOAD, 32'h0BAD_F00D, "read in the first cycle after a configuration reset");
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_NS);
    reg_write_word(ADDR_DIAG_LOAD, 32'h0000_BEEF);
    expect_register(ADDR_DIAG_LOAD, 32'h0000_BEEF, "write in the first cycle after a configuration reset");
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_NS);
    expect_register(ADDR_DIAG_LOAD, 32'h0, "read in the first cycle after a core reset");
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_NS);
    reg_write_word(ADDR_DIAG_LOAD, 32'hCAFE_0001);
    expect_register(ADDR_DIAG_LOAD, 32'hCAFE_0001, "write in the first cycle after a core reset");
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_NS);
    expect_register(ADDR_ERROR, ERR_CORE_RESET | ERR_SAMPLE_RESET, "read in the first cycle after a sample reset");
    pulse_reset(1'b1, 1'b1, 1'b1, RESET_NS);
    reg_read(ADDR_ERROR, value);
    if ((value & ~ERR_SAMPLE_RESET) != ERR_CORE_RESET)
      fail($sformatf("ERROR 0x%08h read in the first cycle after all resets", value));
    if (dropped_requests == 0)
      fail("bench: no request was dropped by a configuration reset");
  endtask

  // RUN: CAPTURE_RESET
  task automatic capture_with_reset(input bit core, input bit second, input int tag);
    logic [31:0] status;
    int          beats_first;
    string       what;
    what = $sformatf("%s reset in %s capture", core ? "core" : "sample", second ? "a second" : "the first");

    if (second) begin
      fill_random_stream(64 + 16);
      capture(64, 0, what, 4);
      reg_read(ADDR_STATUS, status);
      expect_value({what, ": STATUS after the complete capture"}, status, ST_SNAPSHOT_VALID);
    end

    fill_random_stream(64);
    clear_errors();
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, {what, ": start"}, status);
    if ((status & ST_SNAPSHOT_VALID) != 0)
      fail($sformatf("%s: STATUS 0x%08h, SNAPSHOT_VALID still set in the capture phase", what, status));

    // At least six beats are still to come when the reset falls, so the capture cannot complete first.
    beats_first = $urandom_range(10, 1);
    fork
      stream_beats(0, 16, 1, 0);
      begin
        repeat (beats_first + 1) @(posedge clk_sample);
        #($urandom_range(1900, 100) / 1000.0);
        pulse_reset(core, !core, 1'b0, RESET_NS);
      end
    join
    stream_noise(20, 50);

    wait_idle(2000.0, {what, ": end"}, status);
    expect_value({what, ": STATUS"}, status, 32'h0);
    expect_register(ADDR_ERROR, core ? ERR_CORE_RESET : ERR_SAMPLE_RESET, {what, ": ERROR"});
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, {what, ": CAPTURED_LENGTH"});
    if (core)
      reg_write_word(ADDR_LENGTH, 32'd0);
    expect_refused(CMD_ACCUMULATE, {what, ": ACCUMULATE"});

    // A new capture must start with its own first sample
    for (int s = 0; s < 64; s++)
      stream_data[s] = {16'(tag), 16'(s), $urandom};
    clear_errors();
    capture(64, 25, {what, ", next capture"});
    check_snapshot(64, {what, ", next capture"});
    expect_register(ADDR_ERROR, 32'h0, {what, ", next capture: ERROR"});
  endtask

  task automatic test_capture_reset();
    deadline_ns = 250000.0;
    reg_write_word(ADDR_LENGTH, 32'd0);
    capture_with_reset(1'b0, 1'b0, 1);
    capture_with_reset(1'b1, 1'b0, 2);
    capture_with_reset(1'b0, 1'b1, 3);
    capture_with_reset(1'b1, 1'b1, 4);
  endtask

  // RUN: RESETS
  bit traffic_stop = 1'b0;

  task automatic register_traffic(input bit core_reset, input string what);
    logic [31:0] value;
    while (!traffic_stop) begin
      reg_read(ADDR_ID, value);
      if (value[31:16] != 16'hD9DA || int'(value[7:0]) != lanes)
        fail($sformatf("%s: ID read 0x%08h", what, value));
      reg_read(ADDR_OBS_GAIN, value);
      if (!(value === case_cfg[1] || (core_reset && value === 32'h8000)))
        fail($sformatf("%s: OBS_GAIN read 0x%08h, configured 0x%08h", what, value, case_cfg[1]));
    end
  endtask

  task automatic reset_in_traffic(input bit core, input bit sample, input bit cfg, input bit push, input string what);
    int received_at_reset;
    traffic_stop = 1'b0;
    received_at_reset = 0;
    if (push) begin
      ready_percent = 15;
      ready_mode    = READY_RANDOM;
      arm_push(0, 48);
      command(CMD_PUSH);
    end
    fork
      stream_noise(200, 60);
      register_traffic(core, what);
      begin
        #($urandom_range(30000, 2000) / 1000.0);
        received_at_reset = push_received;
        pulse_reset(core, sample, cfg, RESET_NS);
        #($urandom_range(300, 100) * 1.0);
        traffic_stop = 1'b1;
      end
    join
    if (push && (received_at_reset == 0 || received_at_reset == 48))
      fail($sformatf("bench: %s came with %0d coefficients taken, not during the push", what, received_at_reset));
    if (push && !core)
      wait_pushed(48, what);
    if (push && core && push_received == 48)
      fail($sformatf("%s: all 48 coefficients taken across a core reset", what));
    ready_mode = READY_HIGH;
    repeat (50) @(posedge clk_core);
  endtask

  task automatic short_job(input string what);
    logic [31:0] cycles;
    load_case("small");
    configure_case(case_cfg[0]);
    clear_errors();
    capture(case_length, 10, what);
    accumulate(case_length, what, cycles);
    run_solve(what);
    check_solve(what);
    ready_percent = 50;
    push_all(READY_RANDOM, {what, " push"});
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    deadline_ns = 400000.0;

    short_job("resets: first job");

    // Sample reset alone
    clear_errors();
    reset_in_traffic(1'b0, 1'b1, 1'b0, 1'b1, "sample reset during traffic");
    reg_read(ADDR_STATUS, status);
    expect_value("sample reset: STATUS", status, ST_SNAPSHOT_VALID | ST_COEF_VALID);
    expect_register(ADDR_ERROR, ERR_SAMPLE_RESET, "sample reset: ERROR");
    check_configuration(1'b0, "sample reset");

    // Configuration reset alone
    clear_errors();
    reset_in_traffic(1'b0, 1'b0, 1'b1, 1'b1, "configuration reset during traffic");
    reg_read(ADDR_STATUS, status);
    expect_value("configuration reset: STATUS", status, ST_SNAPSHOT_VALID | ST_COEF_VALID);
    expect_register(ADDR_ERROR, 32'h0, "configuration reset: ERROR");
    check_configuration(1'b0, "configuration reset");

    // Core reset alone, cutting a push short
    reset_in_traffic(1'b1, 1'b0, 1'b0, 1'b1, "core reset during traffic");
    if (coef_valid)
      fail("core reset: coef_valid high afterwards");
    reg_read(ADDR_STATUS, status);
    expect_value("core reset: STATUS", status, 32'h0);
    expect_register(ADDR_ERROR, ERR_CORE_RESET, "core reset: ERROR");
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, "core reset: CAPTURED_LENGTH");
    check_configuration(1'b1, "core reset");
    expect_refused(CMD_PUSH, "PUSH after a core reset in traffic");

    // All together
    configure_case(case_cfg[0]);
    reset_in_traffic(1'b1, 1'b1, 1'b1, 1'b0, "all resets during traffic");
    reg_read(ADDR_STATUS, status);
    expect_value("all resets: STATUS", status, 32'h0);
    reg_read(ADDR_ERROR, value);
    if ((value & ~ERR_SAMPLE_RESET) != ERR_CORE_RESET)
      fail($sformatf("all resets: ERROR 0x%08h", value));
    check_configuration(1'b1, "all resets");

    // First cycle after each reset: a beat, a request and a ready edge
    configure_case(case_cfg[0]);
    ready_mode = READY_HIGH;
    arm_push(0, 0);
    for (int which = 0; which < 3; which++) begin
      fork
        begin
          pulse_reset(which == 0, which == 1, which == 2, RESET_NS);
          reg_read(ADDR_ERROR, value);
        end
        begin
          wait (!rst_sample_n || !rst_core_n || !rst_cfg_n);
          wait (rst_sample_n && rst_core_n && rst_cfg_n);
          @(posedge clk_sample);
          cap_valid <= #(DRIVE_NS) 1'b1;
          cap_data  <= #(DRIVE_NS) random_beat();
          @(posedge clk_sample);
          cap_valid <= #(DRIVE_NS) 1'b0;
        end
      join
      expect_value($sformatf("ERROR read in the first cycle after the %s reset",
                             which == 0 ? "core" : which == 1 ? "sample" : "configuration"),
                   value, which == 0 ? ERR_CORE_RESET : which == 1 ? ERR_SAMPLE_RESET : 32'h0);
      clear_errors();
      if (which == 0)
        configure_case(case_cfg[0]);
    end
    repeat (50) @(posedge clk_core);
    if (push_presented)
      fail("resets: coefficients presented with no push");

    short_job("resets: last job");
  endtask

  // RUN: COEF_PORT
  task automatic test_coef_port();
    logic [31:0] cycles;
    logic [31:0] value;
    deadline_ns = 250000.0;

    load_case("small");
    configure_case(case_cfg[0]);
    clear_errors();
    capture(case_length, 0, "coef_port");
    accumulate(case_length, "coef_port", cycles);
    run_solve("coef_port");
    check_solve("coef_port");

    // Ready high before the push: 48 transfers back to back
    push_all(READY_HIGH, "push with coef_ready high");
    if (last_transfer - first_transfer != 47)
      fail($sformatf("push with coef_ready high took %0d cycles from first to last transfer", last_transfer - first_transfer + 1));

    push_all(READY_TOGGLE, "push with coef_ready toggling");
    push_all(READY_STALLS, "push with long stalls");
    ready_percent = 85;
    push_all(READY_RANDOM, "push with coef_ready mostly high");

    // Ready held low before the first coefficient, then a long stall
    ready_mode = READY_LOW;
    arm_push(0, 48);
    command(CMD_PUSH);
    repeat (300) @(posedge clk_core);
    if (!coef_valid || coef_index != 6'd0)
      fail("coefficient 0 not presented while coef_ready was low");
    ready_percent = 30;
    ready_mode    = READY_RANDOM;
    wait_pushed(48, "push after a long stall");
    wait_idle(5000.0, "push after a long stall", value);

    // Register reads of the coefficient RAM during a push
    ready_percent = 20;
    ready_mode    = READY_RANDOM;
    arm_push(0, 48);
    command(CMD_PUSH);
    for (int k = 0; k < 48 && push_received < 48; k += 5) begin
      reg_read(ADDR_COEF_I + 16'(k), value);
      expect_value($sformatf("COEF_I%0d read during a push", k), value, case_expect[k]);
    end
    wait_pushed(48, "push with register reads");
    wait_idle(5000.0, "push with register reads", value);
    expect_register(ADDR_ERROR, case_expect[97], "coef_port: ERROR at the end");
  endtask

  // RUN: REGISTERS
  task automatic test_registers();
    logic [15:0] unlisted [0:11];
    logic [31:0] value;
    deadline_ns = 100000.0;
    unlisted = '{16'h0013, 16'h0020, 16'h00FF, 16'h0130, 16'h013F, 16'h0170, 16'h01FF,
                 16'h1000, 16'h1FFF, 16'h4000, 16'h8005, 16'hFFFF};

    // Reset values
    power_on_values("registers", 32'h0);

    // Field widths
    reg_write_word(ADDR_LENGTH, 32'hFFFF_FFFF);
    expect_register(ADDR_LENGTH, 32'h3F, "LENGTH after writing all ones");
    reg_write_word(ADDR_OBS_GAIN, 32'hFFFF_FFFF);
    expect_register(ADDR_OBS_GAIN, 32'hFFFF, "OBS_GAIN after writing all ones");
    for (int k = 0; k < 8; k++) begin
      value = $urandom;
      reg_write_word(ADDR_THRESHOLD + 16'(k), value);
      expect_register(ADDR_THRESHOLD + 16'(k), value & 32'h1_FFFF, $sformatf("THRESHOLD%0d", k));
    end
    value = $urandom;
    reg_write_word(ADDR_DIAG_LOAD, value);
    expect_register(ADDR_DIAG_LOAD, value, "DIAG_LOAD");
    reg_write_word(ADDR_LENGTH, 32'h0000_0015);
    expect_register(ADDR_LENGTH, 32'h15, "LENGTH");
    reg_write_word(ADDR_OBS_GAIN, 32'h0001_2345);
    expect_register(ADDR_OBS_GAIN, 32'h2345, "OBS_GAIN");

    // Read-only registers ignore writes
    foreach (unlisted[i])
      reg_write_word(unlisted[i], 32'hFFFF_FFFF);
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_PIVOT_COLUMN, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CAPTURED_LENGTH, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ACCUM_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hD9DA_0000 | (32'(revision) << 8) | 32'(lanes), "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_PIVOT_COLUMN, 32'h0, "PIVOT_COLUMN after a write");
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, "CAPTURED_LENGTH after a write");
    expect_register(ADDR_ACCUM_CYCLES, 32'h0, "ACCUM_CYCLES after a write");
    expect_register(ADDR_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a write");
    expect_register(ADDR_LENGTH, 32'h15, "LENGTH after writes to other addresses");
    expect_register(ADDR_OBS_GAIN, 32'h2345, "OBS_GAIN after writes to other addresses");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted address 0x%04h", unlisted[i]));

    // CONTROL reads 0 and command 0 does nothing
    command(CMD_NONE, 1'b1);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after command 0 with CHAIN");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after command 0 with CHAIN");

    // ERROR clears by bit
    command(5);
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_NS);
    expect_register(ADDR_ERROR, ERR_REFUSED | ERR_SAMPLE_RESET, "ERROR after a refused command and a sample reset");
    reg_write_word(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, ERR_REFUSED | ERR_SAMPLE_RESET, "ERROR after writing 0");
    reg_write_word(ADDR_ERROR, ERR_REFUSED);
    expect_register(ADDR_ERROR, ERR_SAMPLE_RESET, "ERROR after clearing REFUSED");
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after writing all ones");
    expect_register(ADDR_LENGTH, 32'h15, "LENGTH after a sample reset");

    // A configuration reset keeps the registers, a core reset restores them
    pulse_reset(1'b0, 1'b0, 1'b1, RESET_NS);
    expect_register(ADDR_LENGTH, 32'h15, "LENGTH after a configuration reset");
    expect_register(ADDR_OBS_GAIN, 32'h2345, "OBS_GAIN after a configuration reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after a configuration reset");
    pulse_reset(1'b1, 1'b0, 1'b0, RESET_NS);
    power_on_values("registers after a core reset", ERR_CORE_RESET);
  endtask

  task automatic power_on_values(input string what, input logic [31:0] errors);
    expect_register(ADDR_ID, 32'hD9DA_0000 | (32'(revision) << 8) | 32'(lanes), {what, ": ID"});
    expect_register(ADDR_CONTROL, 32'h0, {what, ": CONTROL"});
    expect_register(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    expect_register(ADDR_ERROR, errors, {what, ": ERROR"});
    expect_register(ADDR_PIVOT_COLUMN, 32'h0, {what, ": PIVOT_COLUMN"});
    expect_register(ADDR_LENGTH, 32'd63, {what, ": LENGTH"});
    expect_register(ADDR_CAPTURED_LENGTH, 32'h0, {what, ": CAPTURED_LENGTH"});
    expect_register(ADDR_OBS_GAIN, 32'h8000, {what, ": OBS_GAIN"});
    for (int k = 0; k < 8; k++)
      expect_register(ADDR_THRESHOLD + 16'(k), 32'(8192 * (k + 1)), $sformatf("%s: THRESHOLD%0d", what, k));
    expect_register(ADDR_DIAG_LOAD, 32'h0, {what, ": DIAG_LOAD"});
    expect_register(ADDR_ACCUM_CYCLES, 32'h0, {what, ": ACCUM_CYCLES"});
    expect_register(ADDR_SOLVE_CYCLES, 32'h0, {what, ": SOLVE_CYCLES"});
    clear_errors();
  endtask

  // RUN: SNAPSHOT
  task automatic test_snapshot();
    logic [31:0] status;
    logic [31:0] value;
    int          probes [$];
    deadline_ns = 150000.0;

    // Full snapshot at the full beat rate
    fill_random_stream(4096);
    reg_write_word(ADDR_LENGTH, 32'd63);
    capture(4096, 0, "snapshot of 4096", 4);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after 4096 samples at the full rate");
    for (int s = 0; s < 8; s++)
      probes.push_back(s);
    for (int ram = 1; ram < 8; ram++) begin
      probes.push_back(512 * ram - 2);
      probes.push_back(512 * ram - 1);
      probes.push_back(512 * ram);
      probes.push_back(512 * ram + 1);
    end
    for (int s = 4088; s < 4096; s++)
      probes.push_back(s);
    for (int i = 0; i < 24; i++)
      probes.push_back($urandom_range(4095));
    foreach (probes[i])
      check_snapshot_sample(probes[i], "snapshot of 4096");

    // A sample reset keeps a valid snapshot, and beats that arrive while no capture runs are dropped. This
    // snapshot fills every sample of the RAMs, so a beat stored now would overwrite part of it, and the
    // probes cover both ends of every RAM.
    pulse_reset(1'b0, 1'b1, 1'b0, RESET_NS);
    stream_noise(64, 100);
    repeat (100) @(posedge clk_core);
    reg_read(ADDR_STATUS, status);
    expect_value("snapshot: STATUS after a sample reset and beats with no capture", status, ST_SNAPSHOT_VALID);
    expect_register(ADDR_ERROR, ERR_SAMPLE_RESET, "snapshot: ERROR after a sample reset");
    expect_register(ADDR_CAPTURED_LENGTH, 32'd4096, "snapshot: CAPTURED_LENGTH after a sample reset");
    foreach (probes[i])
      check_snapshot_sample(probes[i], "snapshot of 4096 after a sample reset and beats with no capture");
    clear_errors();

    // The beats after the last one taken must not reach the next capture, and a read during a capture
    // returns the old or the new sample.
    for (int s = 0; s < 64; s++)
      stream_data[s] = ~stream_data[s];
    reg_write_word(ADDR_LENGTH, 32'd0);
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "snapshot: capture start", status);
    fork
      stream_beats(0, 16, 40, 0);
      for (int s = 0; s < 64; s += 9) begin
        reg_read(ADDR_SNAP + 16'(2 * s), value);
        if (value !== stream_data[s][31:0] && value !== ~stream_data[s][31:0])
          fail($sformatf("SNAP_X%0d read 0x%08h during a capture, neither old nor new", s, value));
      end
    join
    wait_idle(5000.0, "snapshot: capture", status);
    expect_register(ADDR_CAPTURED_LENGTH, 32'd64, "snapshot: CAPTURED_LENGTH");
    check_snapshot(64, "capture after trailing beats");

    // Gaps in the stream
    fill_random_stream(128);
    reg_write_word(ADDR_LENGTH, 32'd1);
    capture(128, 60, "snapshot with gaps");
    check_snapshot(128, "snapshot with gaps");
    expect_register(ADDR_ERROR, 32'h0, "snapshot: ERROR at the end");
  endtask

  // RUN: OVERFLOW
  // The core takes one 128-bit word, half a beat, per cycle. Beats at the full rate of the sample clock
  // outrun it once the core period exceeds about 1 ns, so this run needs a slow core clock from +period_ns.
  task automatic test_overflow();
    logic [31:0] status;
    logic [31:0] value;
    int          beat;
    int          sample_beat;
    int          previous;
    int          interval;
    deadline_ns = 200000.0;
    if (core_period_ns < 2.0)
      fail($sformatf("bench: the overflow run needs +period_ns of 2 or more, not %0.3f", core_period_ns));

    // Pair j of beat b carries b in x.re and 0xA000 + j in x.im, so each stored sample names its beat.
    for (int s = 0; s < 4096; s++)
      stream_data[s] = {$urandom, 16'hA000 | 16'(s % 4), 16'(s / 4)};
    reg_write_word(ADDR_LENGTH, 32'd1);
    clear_errors();
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "overflow: capture start", status);
    stream_beats(0, 256, 1, 0);
    wait_idle(5000.0, "overflow: capture", status);
    expect_value("overflow: STATUS after the capture", status, ST_SNAPSHOT_VALID);
    expect_register(ADDR_CAPTURED_LENGTH, 32'd128, "overflow: CAPTURED_LENGTH");
    expect_register(ADDR_ERROR, ERR_OVERFLOW, "overflow: ERROR after a stream that outran the core");

    // The snapshot holds whole beats of the stream in their order. The FIFO was empty when the stream
    // started, so its first eight beats are all there.
    previous = -1;
    for (int g = 0; g < 32; g++) begin
      beat = -1;
      for (int j = 0; j < 4; j++) begin
        reg_read(ADDR_SNAP + 16'(8 * g + 2 * j), value);
        if (value[31:16] != (16'hA000 | 16'(j)) || value[15:0] >= 16'd1024) begin
          fail($sformatf("overflow: SNAP_X%0d is 0x%08h, not pair %0d of a beat", 4 * g + j, value, j));
        end else begin
          sample_beat = int'(value[15:0]);
          if (j == 0)
            beat = sample_beat;
          else if (sample_beat != beat)
            fail($sformatf("overflow: samples %0d to %0d mix beats %0d and %0d", 4 * g, 4 * g + j, beat, sample_beat));
          reg_read(ADDR_SNAP + 16'(8 * g + 2 * j + 1), value);
          expect_value($sformatf("overflow: SNAP_Y%0d", 4 * g + j), value, stream_data[4 * sample_beat + j][63:32]);
        end
      end
      if (beat <= previous)
        fail($sformatf("overflow: beat %0d stored after beat %0d", beat, previous));
      if (g < 8 && beat != g)
        fail($sformatf("overflow: beat %0d in place %0d of the snapshot, expected beat %0d", beat, g, g));
      previous = beat;
    end
    if (previous < 32)
      fail($sformatf("overflow: the last beat stored is beat %0d, so no beat was dropped", previous));

    // The overflow level falls when the writer is armed again, so a stream that the core keeps up with
    // captures every beat and sets no error.
    interval = int'($ceil(2.5 * core_period_ns / SAMPLE_PERIOD_NS)) + 1;
    fill_random_stream(128);
    clear_errors();
    command(CMD_CAPTURE);
    wait_status(PHASE_MASK, PHASE_CAPTURE, 5000.0, "overflow: second capture start", status);
    stream_beats(0, 32, interval, 0);
    wait_idle(5000.0, "overflow: second capture", status);
    expect_value("overflow: STATUS after the second capture", status, ST_SNAPSHOT_VALID);
    expect_register(ADDR_CAPTURED_LENGTH, 32'd128, "overflow: CAPTURED_LENGTH of the second capture");
    expect_register(ADDR_ERROR, 32'h0, $sformatf("overflow: ERROR after a stream with one beat in %0d sample cycles", interval));
    check_snapshot(128, "overflow: second capture");
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up();
    case (test_name)
      "workload":      test_workload();
      "chain":         test_chain();
      "pivot":         test_pivot();
      "refuse":        test_refuse();
      "abort":         test_abort();
      "reg_reset":     test_reg_reset();
      "capture_reset": test_capture_reset();
      "resets":        test_resets();
      "coef_port":     test_coef_port();
      "registers":     test_registers();
      "snapshot":      test_snapshot();
      "overflow":      test_overflow();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk_cfg);
`ifdef ROOT_MONITOR
    report_root_operations();
`endif
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
