module tb_root_reciprocal;

  localparam int DEPTH = 1 << 17;
  localparam int LATENCY = 26;
  localparam int RANDOM_PER_MODE = 3000;
  localparam int REPORT_LIMIT = 20;
  localparam logic [79:0] UNWRITTEN = '1;
  localparam logic [23:0] RECIP_MIN = 24'h80_0000;
  localparam logic [23:0] RESULT_MAX = 24'hFF_FFFF;

  // DUT
  logic        clk;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic        mode = 1'b0;
  logic [47:0] operand = '0;
  logic        done;
  logic [23:0] result;

  root_reciprocal u_root_reciprocal (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .mode    (mode),
    .operand (operand),
    .done    (done),
    .result  (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // OPS FILE
  logic [79:0] ops [DEPTH];
  string       ops_path = "tests/cases/root_ops.hex";
  int          rounded = 0;
  int          file_ops = 0;
  int          file_errors = 0;
  int          disagreements = 0;

  // SCOREBOARD
  int          cycle = 0;
  bit          checking = 1'b0;
  int          done_cycle = -1;           // cycle in which done is due, -1 when none
  logic [23:0] due_result = '0;
  bit          holding = 1'b0;            // result must stay at held_result
  logic [23:0] held_result = '0;
  bit          op_open = 1'b0;
  bit          op_failed = 1'b0;
  string       op_label = "";
  logic        op_mode = 1'b0;
  logic [47:0] op_operand = '0;
  int          op_start = 0;
  int          issued_ops = 0;
  int          checked_ops = 0;
  int          aborted_ops = 0;
  int          mismatches = 0;
  int          reports = 0;
  int          watchdog_cycles = 0;

  // CORNER OPERANDS
  localparam logic [23:0] corner_divisors [10] = '{
    24'h80_0000, 24'h80_0001, 24'hFF_FFFF, 24'h80_0002, 24'hFF_FFFE,
    24'hC0_0000, 24'hAA_AAAA, 24'h80_0000, 24'hFF_FFFF, 24'h80_0001
  };
  localparam logic [47:0] corner_squares [16] = '{
    48'h0, 48'h1, 48'hFFFF_FFFF_FFFF, 48'h2, 48'h3, 48'h4,
    48'hFFFF_FFFF_FFFE, 48'h8000_0000_0000, 48'h4000_0000_0000, 48'h3FFF_FFFF_FFFF,
    48'hFFFF_FE00_0001, 48'hFFFF_FE00_0000, 48'hFFFF_FE00_0002,
    48'h5555_5555_5555, 48'hAAAA_AAAA_AAAA, 48'h0
  };

  // REFERENCE
  function automatic logic [23:0] ref_sqrt(logic [47:0] x);
    longint unsigned low = 0;
    longint unsigned high = 64'd1 << 24;
    longint unsigned middle;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= 64'(x)) low = middle;
      else high = middle;
    end
    return low[23:0];
  endfunction

  function automatic logic [23:0] ref_recip(logic [23:0] d, bit round_nearest);
    longint unsigned divisor = 64'(d);
    longint unsigned quotient;
    if (round_nearest) quotient = ((64'd1 << 48) + divisor) / (2 * divisor);
    else quotient = (64'd1 << 47) / divisor;
    if (quotient > 64'(RESULT_MAX)) quotient = 64'(RESULT_MAX);
    return quotient[23:0];
  endfunction

  function automatic logic [23:0] reference(logic m, logic [47:0] x);
    return m ? ref_recip(x[23:0], rounded != 0) : ref_sqrt(x);
  endfunction

  // CHECKS
  function automatic string describe();
    string kind = op_mode ? "reciprocal" : "square root";
    return $sformatf("%s (%s, operand %h, started in cycle %0d)", op_label, kind, op_operand,
                     op_start);
  endfunction

  function automatic void fail(string what);
    if (op_open) begin
      if (!op_failed) mismatches++;
      op_failed = 1'b1;
    end else begin
      mismatches++;
    end
    if (reports < REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s%s", cycle, what, op_open ? {", op ", describe()} : "");
    reports++;
  endfunction

  function automatic void check_outputs();
    if (cycle == done_cycle) begin
      checked_ops++;
      if (done !== 1'b1)
        fail($sformatf("done is %b in cycle start + %0d", done, LATENCY));
      if (result !== due_result)
        fail($sformatf("result %h, expected %h", result, due_result));
      done_cycle = -1;
      holding = 1'b1;
      held_result = result;
    end else begin
      if (done !== 1'b0) begin
        if (done_cycle >= 0)
          fail($sformatf("done is %b in cycle start + %0d", done, cycle - op_start));
        else
          fail($sformatf("done is %b with no operation due", done));
      end
      if (holding && result !== held_result)
        fail($sformatf("result %h changed from %h before the next start", result, held_result));
    end
  endfunction

  // DRIVER
  task automatic step();
    @(negedge clk);
    cycle++;
    if (checking) check_outputs();
  endtask

  // Mode and operand count only in the load cycle. While detect_after_load is
  // set, the cycles after the load present reciprocal mode with the divisor
  // 2^23, the one operand that the load cycle detects; otherwise they carry
  // random values.
  bit detect_after_load = 1'b0;
  int detect_ops = 0;

  task automatic scramble();
    if (detect_after_load) begin
      mode = 1'b1;
      operand = 48'h80_0000;
    end else begin
      mode = 1'($urandom);
      operand = {16'($urandom), $urandom};
    end
  endtask

  task automatic issue(logic m, logic [47:0] x, logic [23:0] expected, string label);
    if (done_cycle >= 0) $fatal(1, "bench error: start issued while %s is pending", op_label);
    start = 1'b1;
    mode = m;
    operand = x;
    if (detect_after_load) detect_ops++;
    holding = 1'b0;
    done_cycle = cycle + LATENCY;
    due_result = expected;
    op_open = 1'b1;
    op_failed = 1'b0;
    op_label = label;
    op_mode = m;
    op_operand = x;
    op_start = cycle;
    issued_ops++;
    step();
    start = 1'b0;
    scramble();
  endtask

  // The next start goes into the cycle after done, or later by idle cycles.
  task automatic run_op(logic m, logic [47:0] x, logic [23:0] expected, string label, int idle);
    issue(m, x, expected, label);
    repeat (LATENCY) step();
    repeat (idle) step();
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    if (done_cycle >= 0) aborted_ops++;
    done_cycle = -1;
    holding = 1'b0;
    op_open = 1'b0;
    repeat (cycles) step();
    reset = 1'b0;
  endtask

  task automatic run_bench_op(logic m, logic [47:0] x, string label, int idle);
    run_op(m, x, reference(m, x), label, idle);
  endtask

  // OPS FILE READING
  task automatic read_ops();
    int fd;
    logic [3:0] field_mode;
    logic [3:0] field_zero;
    logic [47:0] field_operand;
    logic [23:0] field_result;

    fd = $fopen(ops_path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", ops_path);
      file_errors++;
      return;
    end
    $fclose(fd);

    foreach (ops[i]) ops[i] = UNWRITTEN;
    $readmemh(ops_path, ops);
    while (file_ops < DEPTH && ops[file_ops] !== UNWRITTEN && !$isunknown(ops[file_ops]))
      file_ops++;
    if (file_ops == 0) begin
      $display("ERROR: no operations in %s", ops_path);
      file_errors++;
    end
    if (file_ops == DEPTH) begin
      $display("ERROR: %s fills all %0d entries and may be cut short", ops_path, DEPTH);
      file_errors++;
    end

    for (int i = 0; i < file_ops; i++) begin
      {field_mode, field_operand, field_zero, field_result} = ops[i];
      if (field_mode > 4'd1 || field_zero != 4'd0) begin
        $display("ERROR: entry %0d of %s is malformed: %h", i, ops_path, ops[i]);
        file_errors++;
      end else if (field_mode == 4'd1
                   && (field_operand[47:24] != '0 || field_operand[23:0] < RECIP_MIN)) begin
        $display("ERROR: entry %0d of %s has a divisor out of range: %h", i, ops_path, field_operand);
        file_errors++;
      end else if (reference(field_mode[0], field_operand) != field_result) begin
        if (disagreements < REPORT_LIMIT)
          $display("ERROR: entry %0d of %s expects %h, bench reference gives %h (mode %0d operand %h)",
                   i, ops_path, field_result, reference(field_mode[0], field_operand),
                   field_mode, field_operand);
        disagreements++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [47:0] x;
    logic [23:0] r;
    automatic int bench_ops = 0;
    automatic int square_roots = 0;
    automatic int reciprocals = 0;
    logic m;

    void'($value$plusargs("ops=%s", ops_path));
    void'($value$plusargs("rounded=%d", rounded));
    if (rounded != 0 && rounded != 1) $fatal(1, "+rounded must be 0 or 1, got %0d", rounded);
    $display("ROOT FILE %s, rounded %0d", ops_path, rounded);

    read_ops();
    watchdog_cycles = (file_ops + 64 + 2 * RANDOM_PER_MODE) * (LATENCY + 41) + 1000;

    // initial reset, first start right after release
    scramble();
    step();
    checking = 1'b1;
    apply_reset(4);

    // file operations, mostly back to back
    for (int i = 0; i < file_ops; i++) begin
      m = ops[i][76];
      x = ops[i][75:28];
      r = ops[i][23:0];

      // reset during an operation halfway through the file
      if (i == file_ops / 2) begin
        issue(m, x, r, $sformatf("entry %0d, aborted", i));
        repeat (9) step();
        apply_reset(3);
        repeat (LATENCY + 4) step();
      end

      run_op(m, x, r, $sformatf("entry %0d", i),
             (i % 5 == 4) ? $urandom_range(40, 1) : 0);
    end

    // corner operands, every second one followed by the detected divisor
    foreach (corner_divisors[i]) begin
      detect_after_load = i % 2 == 1;
      run_bench_op(1'b1, 48'(corner_divisors[i]), $sformatf("corner divisor %0d", i), 0);
      bench_ops++;
    end
    foreach (corner_squares[i]) begin
      detect_after_load = i % 2 == 1;
      run_bench_op(1'b0, corner_squares[i], $sformatf("corner square root %0d", i), i % 3);
      bench_ops++;
    end

    // random operands
    while (square_roots < RANDOM_PER_MODE || reciprocals < RANDOM_PER_MODE) begin
      if (square_roots == RANDOM_PER_MODE) m = 1'b1;
      else if (reciprocals == RANDOM_PER_MODE) m = 1'b0;
      else m = 1'($urandom);

      if (m) begin
        x = 48'({1'b1, 23'($urandom)});
        reciprocals++;
      end else begin
        case ($urandom_range(2, 0))
          0: x = {16'($urandom), $urandom};
          1: x = {16'($urandom), $urandom} >> $urandom_range(48, 0);
          default: begin
            r = 24'($urandom);
            x = 48'(r) * 48'(r);
            case ($urandom_range(2, 0))
              0: if (x != '0) x = x - 48'd1;
              1: x = x + 48'd1;
              default: ;
            endcase
          end
        endcase
        square_roots++;
      end

      detect_after_load = $urandom_range(3, 0) == 0;
      run_bench_op(m, x, $sformatf("random %0d", bench_ops),
                   ($urandom_range(6, 0) == 0) ? $urandom_range(30, 1) : 0);
      bench_ops++;
    end

    detect_after_load = 1'b0;
    repeat (40) step();

    if (detect_ops < 100) begin
      $display("ERROR: only %0d operations were followed by the detected divisor", detect_ops);
      file_errors++;
    end
    if (checked_ops + aborted_ops != issued_ops || checked_ops != file_ops + bench_ops) begin
      $display("ERROR: %0d operations checked, %0d issued, %0d aborted, %0d expected", checked_ops,
               issued_ops, aborted_ops, file_ops + bench_ops);
      file_errors++;
    end

    $display("ROOT FILE OPS %0d", file_ops);
    $display("ROOT BENCH OPS %0d", bench_ops);
    $display("ROOT FILE ERRORS %0d", file_errors);
    $display("ROOT REFERENCE DISAGREEMENTS %0d", disagreements);
    $display("ROOT DETECT AFTER LOAD OPS %0d", detect_ops);
    $display("ROOT OPS %0d", checked_ops);
    $display("ROOT MISMATCHES %0d", mismatches);
    if (mismatches == 0 && file_errors == 0 && disagreements == 0 && file_ops > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "root_reciprocal bench failed");
    end
  end

  // WATCHDOG
  initial begin
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $fatal(1, "root_reciprocal bench watchdog");
  end

endmodule
