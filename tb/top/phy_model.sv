`timescale 1ns / 1ps
// Gigabit PHY in RGMII internal-delay mode, with its MDIO registers

module phy_model #(
  parameter logic [4:0] PHY_ADDRESS = 5'd1,
  parameter int MAX_FRAME = 1600
) (
  // RGMII transmit, from the FPGA
  input  logic       tx_clock,
  input  logic       tx_control,
  input  logic [3:0] tx_data,

  // RGMII receive, to the FPGA
  output logic       rx_clock,
  output logic       rx_control,
  output logic [3:0] rx_data,

  input  logic       mdc,
  inout  wire        mdio,
  input  logic       reset_n,
  output logic       irq_n
);


  // settings
  real rx_ppm = 50.0;
  logic link = 1'b1;
  int  minimum_gap = 12;

  int errors = 0;
  int frames = 0;
  int bad_frames = 0;
  int sent_frames = 0;
  int file = 0;

  // A frame that ends inside this window may be cut short, by a reset of the
  // transmit side. It is written with the note "cut" and counted, not failed.
  realtime cut_from = -1.0;
  realtime cut_until = -2.0;
  realtime first_cut_end = 1.0e12;
  int      cut_frames = 0;

  function automatic void allow_cut(input realtime earliest, input realtime latest);
    cut_from = earliest;
    cut_until = latest;
    first_cut_end = 1.0e12;
  endfunction

  // last frame, for the testbench
  logic [7:0] frame [MAX_FRAME];
  int         frame_length = 0;
  realtime    frame_start, frame_end;
  event       frame_done;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR phy %0t: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 8; k++) c = (c >> 1) ^ ((c[0] ^ value[k]) ? 32'hEDB8_8320 : 32'h0);
    return c;
  endfunction

  // Transmit path. The PHY's TXC delay centres the clock in the data. TXC,
  // TXD and TX_CTL come from ODDRX1F cells on one clock and change in the
  // same simulation step, so the nibble that starts at an edge is read at that
  // edge, which saves a step for the delay.
  logic [3:0] low_nibble;
  logic       rising_control;
  logic [7:0] bytes [MAX_FRAME + 16];
  int         count = 0;
  logic       receiving = 1'b0;
  logic       errored;
  int         idle_bytes = 1000;
  realtime    start_time;

  always @(posedge tx_clock) begin
    low_nibble = tx_data;
    rising_control = tx_control;
  end

  always @(negedge tx_clock) begin
    logic [7:0] value;
    logic       enable, error;
    value = {tx_data, low_nibble};
    enable = rising_control;
    error = rising_control ^ tx_control;

    if (enable) begin
      if (!receiving) begin
        receiving = 1'b1;
        count = 0;
        errored = 1'b0;
        start_time = $realtime - 4.0;
        if (idle_bytes < minimum_gap) fail($sformatf("gap of %0d bytes before a frame", idle_bytes));
      end
      if (error) errored = 1'b1;
      if (count < MAX_FRAME + 16) bytes[count] = value;
      count++;
    end else begin
      if (receiving) finish_frame($realtime - 4.0);
      receiving = 1'b0;
      if (error) fail("TX_ER outside a frame");
      idle_bytes = (idle_bytes < 1_000_000) ? idle_bytes + 1 : idle_bytes;
    end
  end

  function automatic void finish_frame(input realtime end_time);
    logic [31:0] crc;
    string text, note;
    int length;

    idle_bytes = 0;
    frames++;
    note = "";
    length = count - 8;

    for (int k = 0; k < 7; k++)
      if (count <= k || bytes[k] != 8'h55) note = " bad-preamble";
    if (count < 8 || bytes[7] != 8'hD5) note = {note, " bad-sfd"};
    if (count > MAX_FRAME + 8) note = {note, " too-long"};
    if (length < 64) note = {note, " too-short"};
    if (errored) note = {note, " tx-error"};

    crc = 32'hFFFF_FFFF;
    for (int k = 8; k < count && k < MAX_FRAME + 8; k++) crc = crc_step(crc, bytes[k]);
    if (crc != 32'hDEBB_20E3) note = {note, " bad-fcs"};

    if (note != "" && end_time >= cut_from && end_time <= cut_until) begin
      cut_frames++;
      if (end_time < first_cut_end) first_cut_end = end_time;
      note = {" cut", note};
    end else if (note != "") begin
      bad_frames++;
      fail($sformatf("frame %0d:%s", frames, note));
    end

    frame_length = (length < 0) ? 0 : (length > MAX_FRAME) ? MAX_FRAME : length;
    for (int k = 0; k < frame_length; k++) frame[k] = bytes[k + 8];
    frame_start = start_time;
    frame_end = end_time;

    if (file != 0) begin
      text = "";
      for (int k = 0; k < frame_length; k++) text = {text, $sformatf("%02x", frame[k])};
      $fdisplay(file, "%s # start_ps %0d end_ps %0d%s", text, longint'(start_time * 1000.0),
                longint'(end_time * 1000.0), note);
    end
    -> frame_done;
  endfunction

  // Receive path on the PHY's own 125 MHz clock. With the PHY's RXC delay each
  // nibble is centred on the edge that takes it, so the model launches it at
  // the edge before and lets the FPGA's input delay keep it clear of that edge.
  real     ideal_time = 3.0;
  logic [7:0] tx_queue [$];
  logic [7:0] send_value;
  logic       sending = 1'b0;

  initial begin
    rx_clock = 1'b0;
    rx_control = 1'b0;
    rx_data = 4'h0;
    irq_n = 1'b1;
  end

  always begin
    ideal_time += 4.0 / (1.0 + rx_ppm * 1.0e-6);
    #(ideal_time - $realtime);
    rx_clock = !rx_clock;

    if (!rx_clock) begin
      sending = tx_queue.size() > 0 && reset_n;
      if (sending) send_value = tx_queue.pop_front();
      rx_control <= sending;
      rx_data <= sending ? send_value[3:0] : in_band_status();
    end else begin
      rx_control <= sending;
      rx_data <= sending ? send_value[7:4] : in_band_status();
    end
  end

  function automatic logic [3:0] in_band_status();
    return (link && reset_n) ? 4'b1101 : 4'b0000;
  endfunction

  // Queues a frame for the FPGA's receiver, with preamble, SFD, FCS and a gap
  task automatic send(input logic [7:0] body [], input logic bad_fcs);
    logic [31:0] crc;
    for (int k = 0; k < 7; k++) tx_queue.push_back(8'h55);
    tx_queue.push_back(8'hD5);
    crc = 32'hFFFF_FFFF;
    foreach (body[k]) begin
      tx_queue.push_back(body[k]);
      crc = crc_step(crc, body[k]);
    end
    crc = ~crc;
    if (bad_fcs) crc ^= 32'h0000_0100;
    for (int k = 0; k < 4; k++) tx_queue.push_back(crc[8 * k +: 8]);
    sent_frames++;
    wait (tx_queue.size() == 0);
    repeat (24) @(posedge rx_clock);
  endtask

  // MDIO slave, Clause 22
  logic [15:0] registers [32];
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  int          ones = 0;
  int          position = 0;
  logic [13:0] header;
  logic [15:0] shift;
  logic        active = 1'b0;
  int          mdio_reads = 0, mdio_writes = 0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  function automatic void reset_registers();
    for (int k = 0; k < 32; k++) registers[k] = 16'h0000;
    registers[0] = 16'h1140;
    registers[2] = 16'h0141;
    registers[3] = 16'h0DD1;
    registers[4] = 16'h01E1;
    registers[9] = 16'h0300;
  endfunction

  initial reset_registers();

  always @(negedge reset_n) reset_registers();

  function automatic logic [15:0] read_register(input logic [4:0] number);
    if (number == 5'd1) return 16'h7949 | (link ? 16'h0024 : 16'h0000);
    return registers[number];
  endfunction

  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio;
    if (!active) begin
      if (bit_in) ones = (ones < 64) ? ones + 1 : ones;
      else if (ones >= 32) begin
        active = 1'b1;
        position = 1;
        header = '0;
      end else ones = 0;
    end else begin
      // header: start (2), opcode (2), PHY (5), register (5), then turnaround and data
      if (position < 14) begin
        header = {header[12:0], bit_in};
        position++;
        if (position == 14) begin
          if (header[13:12] != 2'b01 || (header[11:10] != 2'b10 && header[11:10] != 2'b01)) begin
            fail($sformatf("MDIO frame with start and opcode %b", header[13:10]));
            active = 1'b0;
            ones = 0;
          end else if (header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS) begin
            shift = read_register(header[4:0]);
            mdio_reads++;
          end
        end
      end else begin
        position++;
        if (header[11:10] == 2'b10) begin
          // second turnaround bit low, then 16 data bits, each driven after the rising edge
          if (header[9:5] != PHY_ADDRESS) begin
            if (position == 32) begin
              active = 1'b0;
              ones = 0;
            end
          end else if (position == 15) begin
            mdio_value <= #10 1'b0;
            mdio_drive <= #10 1'b1;
          end else if (position >= 16 && position < 32) begin
            mdio_value <= #10 shift[15];
            shift = {shift[14:0], 1'b0};
          end else if (position == 32) begin
            mdio_drive <= #10 1'b0;
            active = 1'b0;
            ones = 0;
          end
        end else begin
          if (position == 16 && bit_in != 1'b0) fail("MDIO write turnaround is not 10");
          if (position > 16) shift = {shift[14:0], bit_in};
          if (position == 32) begin
            if (header[9:5] == PHY_ADDRESS) begin
              mdio_writes++;
              if (header[4:0] == 5'd0 && shift[15]) reset_registers();
              else if (header[4:0] != 5'd1 && header[4:0] != 5'd2 && header[4:0] != 5'd3)
                registers[header[4:0]] = shift;
            end
            active = 1'b0;
            ones = 0;
          end
        end
      end
    end
  end

endmodule
