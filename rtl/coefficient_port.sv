// Push sequencer and coefficient outputs on the east edge.
module coefficient_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        abort,
  output logic        done,

  output logic        rd_valid,
  output logic [5:0]  rd_index,
  input  logic        rd_grant,
  input  logic        rd_data_valid,
  input  logic [43:0] rd_data,           // re in 21:0, im in 43:22

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [5:0]  coef_index,
  output logic [21:0] coef_i,
  output logic [21:0] coef_q
);

  localparam int PLACES = 4;             // output register and three buffer entries

  // RAM READER
  // Reads are issued against a registered count of free places. Read data
  // arrives two cycles after the grant, and the output register plus three
  // buffer entries cover that loop at one transfer per cycle.
  logic       reading;
  logic       stopped;                   // set by ABORT, returns are dropped
  logic [5:0] read_index;
  logic [5:0] return_index;
  logic [2:0] credits;
  logic       issue;

  assign rd_valid = reading && credits != 3'd0;
  assign rd_index = read_index;
  assign issue = rd_valid && rd_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      stopped <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      stopped <= 1'b0;
    end else if (abort) begin
      reading <= 1'b0;
      stopped <= 1'b1;
    end else if (issue && read_index == 6'd47) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= '0;
    end else if (issue) begin
      read_index <= read_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      return_index <= '0;
    end else if (rd_data_valid) begin
      return_index <= return_index + 6'd1;
    end
  end

  // BUFFER NEXT STATE
  typedef struct packed {
    logic [5:0]  index;
    logic [21:0] q;
    logic [21:0] i;
  } coefficient_t;

  coefficient_t       incoming;
  logic               incoming_valid;
  coefficient_t [2:0] slot;
  logic [1:0]         count;

  assign incoming = {return_index, rd_data};
  assign incoming_valid = rd_data_valid && !stopped;

  coefficient_t [2:0] slot_if_load;
  coefficient_t [2:0] slot_if_hold;
  logic [1:0]         count_if_load;
  logic [1:0]         count_if_hold;
  logic               valid_if_load;
  coefficient_t       head_if_load;

  always_comb begin
    slot_if_load[0] = count >= 2'd2 ? slot[1] : incoming;
    slot_if_load[1] = count == 2'd3 ? slot[2] : incoming;
    slot_if_load[2] = incoming;

    slot_if_hold[0] = count == 2'd0 ? incoming : slot[0];
    slot_if_hold[1] = count == 2'd1 ? incoming : slot[1];
    slot_if_hold[2] = count == 2'd2 ? incoming : slot[2];

    if (stopped || count == 2'd0) begin
      count_if_load = '0;
    end else begin
      count_if_load = count - 2'd1 + 2'(incoming_valid);
    end

    if (stopped) begin
      count_if_hold = '0;
    end else begin
      count_if_hold = count + 2'(incoming_valid);
    end

    valid_if_load = !stopped && (count != 2'd0 || incoming_valid);
    head_if_load = count != 2'd0 ? slot[0] : incoming;
  end

  // OUTPUT AND BUFFER REGISTERS
  // coef_ready is the select of the last multiplexer ahead of these registers
  // and reaches nothing else.
  logic load;
  logic last;

  assign load = coef_ready || !coef_valid;
  assign last = coef_valid && coef_index == 6'd47 && !stopped;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= 1'b0;
      coef_index <= '0;
      coef_i     <= '0;
      coef_q     <= '0;
      count      <= '0;
      done       <= 1'b0;
    end else if (load) begin
      coef_valid <= valid_if_load;
      if (valid_if_load) begin
        {coef_index, coef_q, coef_i} <= head_if_load;
      end
      count <= count_if_load;
      done  <= last;
    end else begin
      count <= count_if_hold;
      done  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      credits <= 3'(PLACES);
    end else if (load) begin
      credits <= credits - 3'(issue) + 3'(coef_valid);
    end else begin
      credits <= credits - 3'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot <= slot_if_load;
    end else begin
      slot <= slot_if_hold;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks start after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(start && coef_valid));
      assert (!(incoming_valid && !load && count == 2'd3));
    end
  end
`endif

endmodule
