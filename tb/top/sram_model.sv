`timescale 1ns / 1ps
// 512K x 36 pipelined no-bus-latency SRAM with its board delays, timing checks and fault injection

module sram_model #(
  parameter string NAME = "a",
  parameter real T_KQ = 3.4,       // clock to data valid
  parameter real T_KQX = 1.5,      // data hold after clock
  parameter real T_KLZ = 1.5,      // clock to output low-Z
  parameter real T_KHZ = 3.4,      // clock to output high-Z
  parameter real T_SU = 1.5,
  parameter real T_H = 0.5,
  parameter real BOARD_OUT = 3.0,  // FPGA output delay and flight, clock and signals alike
  parameter real BOARD_IN = 1.4    // flight back and FPGA input buffer
) (
  input  logic        clock,
  input  logic [18:0] address,
  inout  wire  [35:0] data,
  input  logic        we_n,
  input  logic        ce_n,
  input  logic        adv_ld,
  input  logic        oe_n
);

  localparam int WORDS = 1 << 19;

  typedef enum logic [1:0] {IDLE, READ, WRITE} operation_t;

  logic [35:0] memory [WORDS];

  int errors = 0;
  int reads = 0, writes = 0, idles = 0, turnarounds = 0;
  int injected = 0;

  // armed faults, applied to the next write of their address
  logic [35:0] armed [int];

  // Every FPGA output reaches the SRAM BOARD_OUT late, the clock included, so
  // the model works on the FPGA's pins and adds BOARD_OUT to what it drives back.
  // That costs no simulation step for the delay itself.
  logic        drive;
  logic [35:0] drive_value;

  assign data = (drive && !oe_n) ? drive_value : 'z;

  initial begin
    logic [31:0] x;
    x = 32'h9E37_79B9;
    for (int k = 0; k < WORDS; k++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      memory[k] = {x[3:0], x} ^ 36'(k);
    end
    drive = 1'b0;
    drive_value = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR sram_%s %0t: %s", NAME, $realtime, message);
  endfunction

  // Fault injection
  function automatic void flip(input int word, input logic [35:0] mask);
    memory[word] ^= mask;
    injected++;
  endfunction

  function automatic void arm(input int word, input logic [35:0] mask);
    armed[word] = mask;
  endfunction

  function automatic logic [35:0] peek(input int word);
    return memory[word];
  endfunction

  // Setup and hold of address and control, and of data at the edges that take them
  realtime last_control_change = -100.0;
  realtime last_data_change = -100.0;
  realtime last_edge = -100.0;
  logic    data_edge = 1'b0;

  always @(address or we_n or ce_n or adv_ld) begin
    last_control_change = $realtime;
    if ($realtime - last_edge < T_H) fail("address or control hold");
  end

  always @(data) begin
    if (!drive) begin
      last_data_change = $realtime;
      if (data_edge && $realtime - last_edge < T_H) fail("write data hold");
    end
  end

  // Pipeline: the operation of each edge and the one before it
  operation_t  stage_one, stage_two;
  logic [18:0] address_one, address_two;
  operation_t  last_operation = IDLE;
  logic [18:0] burst_address;
  operation_t  previous_direction = IDLE;
  int          idle_since = 2;

  // read data in flight: the value valid after this edge
  logic [35:0] read_word;

  always @(posedge clock) begin
    operation_t operation;

    if (last_edge > 0.0 && $realtime - last_control_change < T_SU) fail("address or control setup");
    last_edge = $realtime;

    // write data taken two edges after the address
    data_edge = stage_two == WRITE;
    if (stage_two == WRITE) begin
      if ($realtime - last_data_change < T_SU) fail("write data setup");
      memory[address_two] = armed.exists(int'(address_two)) ? data ^ armed[int'(address_two)] : data;
      if (armed.exists(int'(address_two))) begin
        armed.delete(int'(address_two));
        injected++;
      end
    end

    // this edge's operation
    if (!adv_ld) begin
      if (ce_n) operation = IDLE;
      else operation = we_n ? READ : WRITE;
      burst_address = address;
    end else begin
      operation = last_operation;
      burst_address = {burst_address[18:2], burst_address[1:0] + 2'd1};
    end
    last_operation = operation;

    // one idle cycle at every change of direction
    if (operation == IDLE) begin
      idles++;
      idle_since++;
    end else begin
      if (previous_direction != IDLE && operation != previous_direction) begin
        turnarounds++;
        if (idle_since == 0) fail($sformatf("%s right after %s without an idle cycle",
                                            operation.name(), previous_direction.name()));
      end
      previous_direction = operation;
      idle_since = 0;
      if (operation == READ) reads++;
      else writes++;
    end

    // read data of the previous edge's read: driven from this edge
    if (stage_one == READ) begin
      read_word = memory[address_one];
      fork
        read_out(read_word, drive);
      join_none
    end else if (drive) begin
      fork
        release_bus();
      join_none
    end

    stage_two = stage_one;
    address_two = address_one;
    stage_one = operation;
    address_one = burst_address;
  end

  // Invalid data between the hold of the old word and the new one read as the complement
  task automatic read_out(input logic [35:0] word, input logic was_driving);
    if (was_driving) begin
      #(BOARD_OUT + BOARD_IN + T_KQX);
      drive_value = ~word;
      #(T_KQ - T_KQX);
    end else begin
      #(BOARD_OUT + BOARD_IN + T_KLZ);
      drive = 1'b1;
      drive_value = ~word;
      #(T_KQ - T_KLZ);
    end
    drive_value = word;
  endtask

  task automatic release_bus();
    #(BOARD_OUT + BOARD_IN + T_KQX);
    drive_value = ~drive_value;
    #(T_KHZ - T_KQX);
    drive = 1'b0;
  endtask

  // Both sides driving: the resolved pins differ from what the SRAM drives.
  // Checked at both clock edges, which costs no extra simulation steps.
  always @(clock) begin
    if (drive && !oe_n && data !== drive_value) fail("bus contention: DQ driven by the FPGA and the SRAM");
  end

endmodule
