// ROOT UNIT MONITOR
// Reads registers only, because the routed netlist has no start or done net of the unit (done is removed
// as unloaded). With GATE_LEVEL they arrive on a port that a copy of the netlist adds, since hierarchical
// references into the netlist made the simulator about ten times slower. The file is included only with
// ROOT_MONITOR, so that the sign-off bench neither reaches inside dut nor breaks on a netlist.
localparam int ROOT_LATENCY = 26;
localparam int ROOT_RECIPROCAL_OFFSET = 27;
localparam int ROOT_REPORT_LIMIT = 20;
localparam logic [23:0] ROOT_RESULT_MAX = 24'hFF_FFFF;

logic        root_iterate;
logic        root_finish;
logic        root_square_root;
logic [4:0]  root_bits_left;
logic [23:0] root_result;
logic [47:0] root_operand;
logic        root_reset;
logic        root_solver_start;
logic [31:0] root_solve_cycles;

`ifdef GATE_LEVEL
assign {root_solve_cycles, root_solver_start, root_reset, root_operand, root_result, root_bits_left,
        root_square_root, root_finish, root_iterate} = root_probes;
`else
assign root_iterate      = dut.u_solver.u_root.iterate;
assign root_finish       = dut.u_solver.u_root.finish;
assign root_square_root  = dut.u_solver.u_root.square_root;
assign root_bits_left    = dut.u_solver.u_root.bits_left;
assign root_result       = dut.u_solver.u_root.result;
assign root_operand      = dut.u_solver.root_operand;
assign root_reset        = dut.u_core_reset.second_stage;
assign root_solver_start = dut.u_control.solver_start;
assign root_solve_cycles = dut.u_control.solve_cycles;
`endif

int          root_ops        = 0;       // operations whose result was checked
int          root_model_ops  = 0;       // of those, compared with the model's list
int          root_aborted    = 0;       // cut short by a core reset
int          root_mismatches = 0;       // operations with at least one failed check
int          root_reports    = 0;
bit          root_armed      = 1'b0;
int          root_age        = -1;      // falling edges since the load edge, -1 when idle
bit          root_failed     = 1'b0;
bit          root_mode       = 1'b0;
logic [47:0] root_op_operand = '0;
logic [23:0] root_expected   = '0;
logic [23:0] root_held       = '0;
int          root_start      = 0;
int          root_index      = 0;       // operation number within the solve
logic [47:0] root_operand_before;
logic [31:0] root_cycles_before;

// operations of the current solve
bit          solve_mode    [$];
bit          solve_failed  [$];
int          solve_start   [$];
logic [47:0] solve_operand [$];
logic [23:0] solve_result  [$];

// model list, all rows of the case solves
string       trace_case     [$];
string       trace_revision [$];
bit          trace_mode     [$];
int          trace_start    [$];
logic [47:0] trace_operand  [$];
logic [23:0] trace_base     [$];
logic [23:0] trace_rounded  [$];

function automatic logic [23:0] root_square_root_of(logic [47:0] x);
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

function automatic logic [23:0] root_reciprocal_of(logic [23:0] d, bit round_nearest);
  longint unsigned divisor = 64'(d);
  longint unsigned quotient;
  if (round_nearest) quotient = ((64'd1 << 48) + divisor) / (2 * divisor);
  else quotient = (64'd1 << 47) / divisor;
  if (quotient > 64'(ROOT_RESULT_MAX)) quotient = 64'(ROOT_RESULT_MAX);
  return quotient[23:0];
endfunction

// SOLVE_CYCLES in the start cycle of operation index of a solve. A pivot error in column k ends the
// solve two cycles after the square root of column k would have started.
function automatic int root_schedule(int index);
  return pivot_solve_cycles(index / 2) - 2 + (index % 2 == 1 ? ROOT_RECIPROCAL_OFFSET : 0);
endfunction

function automatic void root_fail(string message);
  if (!root_failed)
    root_mismatches++;
  root_failed = 1'b1;
  if (root_reports < ROOT_REPORT_LIMIT)
    fail($sformatf("root operation %0d of the solve (%s, operand %h, start %0d): %s", root_index,
                   root_mode ? "reciprocal" : "square root", root_op_operand, root_start, message));
  else
    error_count++;
  root_reports++;
endfunction

function automatic void root_step();
  root_age++;
  if (root_age < 24) begin
    if (root_iterate !== 1'b1 || root_bits_left !== 5'(23 - root_age) || root_finish !== 1'b0)
      root_fail($sformatf("iterate %b, bits_left %0d, finish %b in cycle start + %0d", root_iterate,
                          root_bits_left, root_finish, root_age + 1));
  end else if (root_age == 24) begin
    if (root_iterate !== 1'b0 || root_finish !== 1'b1)
      root_fail($sformatf("iterate %b, finish %b in cycle start + 25", root_iterate, root_finish));
  end
  if (root_age < ROOT_LATENCY - 1 && root_result !== root_held)
    root_fail($sformatf("result changed to %h in cycle start + %0d", root_result, root_age + 1));
  if (root_age == ROOT_LATENCY - 1) begin
    root_ops++;
    if (root_finish !== 1'b0 || root_iterate !== 1'b0)
      root_fail($sformatf("iterate %b, finish %b in cycle start + 26", root_iterate, root_finish));
    if (root_result !== root_expected)
      root_fail($sformatf("result %h in cycle start + 26, expected %h", root_result, root_expected));
    solve_mode.push_back(root_mode);
    solve_failed.push_back(root_failed);
    solve_start.push_back(root_start);
    solve_operand.push_back(root_op_operand);
    solve_result.push_back(root_result);
    root_index++;
    root_age = -1;
  end
endfunction

function automatic void root_load();
  root_failed = 1'b0;
  root_mode = !root_square_root;
  root_op_operand = root_operand_before;
  root_start = int'(root_cycles_before);
  root_held = root_result;
  root_age = 0;
  root_expected = root_mode ? root_reciprocal_of(root_op_operand[23:0], expect_revision == 1)
                            : root_square_root_of(root_op_operand);
  if (root_finish !== 1'b0)
    root_fail("finish set in the cycle after the load");
  if (root_mode && (root_op_operand[47:24] != '0 || !root_op_operand[23]))
    root_fail("reciprocal divisor not normalized");
  if (root_mode != (root_index % 2 == 1))
    root_fail($sformatf("%s expected by the schedule", root_index % 2 == 1 ? "reciprocal" : "square root"));
  if (root_start != root_schedule(root_index))
    root_fail($sformatf("started in solve cycle %0d, the schedule gives %0d", root_start, root_schedule(root_index)));
endfunction

always @(negedge clk_core) begin
  if (root_reset === 1'b1) begin
    if (root_age >= 0)
      root_aborted++;
    root_age = -1;
    root_armed = 1'b1;
  end else if (root_armed) begin
    if (root_solver_start === 1'b1) begin
      root_index = 0;
      solve_mode.delete();
      solve_failed.delete();
      solve_start.delete();
      solve_operand.delete();
      solve_result.delete();
    end
    if (root_iterate === 1'b1 && root_bits_left === 5'd23) begin
      if (root_age >= 0)
        root_fail($sformatf("a new operation loaded in cycle start + %0d", root_age + 1));
      root_load();
    end else if (root_age >= 0) begin
      root_step();
    end else if (root_finish !== 1'b0 || root_iterate !== 1'b0) begin
      root_fail($sformatf("iterate %b, finish %b with no operation started", root_iterate, root_finish));
    end
  end
  root_operand_before = root_operand;
  root_cycles_before = root_solve_cycles;
end

task automatic read_root_trace();
  int          fd;
  string       line;
  string       fields [9];
  int          count;
  logic [47:0] operand;
  logic [23:0] base_result;
  logic [23:0] rounded_result;
  fd = $fopen("tests/cases/root_ops.txt", "r");
  if (fd == 0) begin
    fail("tests/cases/root_ops.txt cannot be read");
    return;
  end
  while ($fgets(line, fd)) begin
    count = $sscanf(line, "%s %s %s %s %s %s %s %s %s", fields[0], fields[1], fields[2], fields[3],
                    fields[4], fields[5], fields[6], fields[7], fields[8]);
    if (count != 9 || fields[0] == "source" || fields[0] == "corner" || fields[0] == "random")
      continue;
    trace_case.push_back(fields[0]);
    trace_revision.push_back(fields[1]);
    trace_mode.push_back(fields[3] == "recip");
    trace_start.push_back(fields[4].atoi());
    // atohex returns 32 bits, too few for an operand
    void'($sscanf(fields[6], "%h", operand));
    void'($sscanf(fields[7], "%h", base_result));
    void'($sscanf(fields[8], "%h", rounded_result));
    trace_operand.push_back(operand);
    trace_base.push_back(base_result);
    trace_rounded.push_back(rounded_result);
  end
  $fclose(fd);
  if (trace_case.size() == 0)
    fail("tests/cases/root_ops.txt holds no operations of the case solves");
endtask

// Compares the operations of the solve that just ended with the model's list for the loaded case.
task automatic compare_root_trace(input string what);
  string revision_name;
  int    index;
  int    listed;
  revision_name = expect_revision == 1 ? "rounded" : "base";
  index = 0;
  listed = 0;
  foreach (trace_case[row]) begin
    if (trace_case[row] != case_name || trace_revision[row] != revision_name)
      continue;
    listed++;
    if (index >= solve_mode.size()) begin
      index++;
      continue;
    end
    if (solve_mode[index] != trace_mode[row] || solve_start[index] != trace_start[row]
        || solve_operand[index] !== trace_operand[row]
        || solve_result[index] !== (expect_revision == 1 ? trace_rounded[row] : trace_base[row])) begin
      if (!solve_failed[index])
        root_mismatches++;
      solve_failed[index] = 1'b1;
      fail($sformatf("%s: root operation %0d is %0d %h -> %h in cycle %0d, the model gives %0d %h -> %h in cycle %0d",
                     what, index, solve_mode[index], solve_operand[index], solve_result[index], solve_start[index],
                     trace_mode[row], trace_operand[row],
                     expect_revision == 1 ? trace_rounded[row] : trace_base[row], trace_start[row]));
    end
    root_model_ops++;
    index++;
  end
  if (listed == 0)
    $display("ROOT TRACE %s: case %s has no model list, %0d operations checked by the bench alone", what,
             case_name, solve_mode.size());
  else if (listed != solve_mode.size()) begin
    root_mismatches += listed > solve_mode.size() ? listed - solve_mode.size() : solve_mode.size() - listed;
    fail($sformatf("%s: %0d root operations in the solve, the model lists %0d", what, solve_mode.size(), listed));
  end
endtask

task automatic report_root_operations();
  if (root_age >= 0)
    fail("root operation still running at the end");
  $display("ROOT OPS %0d", root_ops);
  $display("ROOT MODEL OPS %0d", root_model_ops);
  $display("ROOT ABORTED %0d", root_aborted);
  $display("ROOT MISMATCHES %0d", root_mismatches);
endtask
