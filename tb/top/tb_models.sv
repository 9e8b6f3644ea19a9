`timescale 1ns / 1ps
// Loopback checks of the device models against small behavioural partners

module tb_models;

  string folder = "build/top/models";
  string fault = "";
  int    errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR tb_models %0t: %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------------
  // Oscillator

  logic ref_clock, slot_strobe;

  oscillator_model #(.SLOT_CYCLES(1000)) oscillator (.ref_clock(ref_clock), .slot_strobe(slot_strobe));

  longint  ref_cycles = 0;
  realtime strobe_times [$];
  longint  strobe_cycles [$];

  always @(posedge ref_clock) ref_cycles++;
  always @(posedge slot_strobe) begin
    strobe_times.push_back($realtime);
    strobe_cycles.push_back(ref_cycles);
  end

  task automatic check_oscillator();
    realtime first, last;
    // strobe 2 missing, strobe 4 five cycles late
    if (strobe_cycles.size() < 5) begin
      fail($sformatf("%0d strobes seen", strobe_cycles.size()));
      return;
    end
    if (strobe_cycles[1] - strobe_cycles[0] != 1000) fail("strobe spacing");
    if (strobe_cycles[2] - strobe_cycles[1] != 2000) fail("missing strobe not missing");
    if (strobe_cycles[3] - strobe_cycles[2] != 1005) fail("displaced strobe not displaced");
    first = strobe_times[0];
    last = strobe_times[1];
    if (last - first < 1000 * 32.5 || last - first > 1000 * 32.6) fail("reference period");
    if (first - oscillator.strobe_time(0) > 0.01 || first - oscillator.strobe_time(0) < -0.01)
      fail($sformatf("strobe 0 at %0t, expected %0t", first, oscillator.strobe_time(0)));
  endtask

  // ------------------------------------------------------------------------
  // Transceiver, captured by the model's own clock edges

  logic        lvds_clock, lvds_frame;
  logic [11:0] lvds_data;
  logic        xcvr_sclk = 1'b0, xcvr_mosi = 1'b0, xcvr_cs_n = 1'b1, xcvr_reset_n = 1'b1;
  logic        xcvr_miso;

  xcvr_model #(.NAME("a"), .MAX_SAMPLES(4096)) transceiver (
    .clock_p(lvds_clock), .frame_p(lvds_frame), .data_p(lvds_data),
    .spi_sclk(xcvr_sclk), .spi_mosi(xcvr_mosi), .spi_miso(xcvr_miso), .spi_cs_n(xcvr_cs_n),
    .reset_n(xcvr_reset_n)
  );

  logic [11:0] captured_i;
  logic        captured_frame_rise;
  longint      captured_cycle = -1;
  int          stream_checked = 0, pattern_checked = 0, frame_errors = 0;
  longint      clock_edges = 0;
  realtime     first_clock_edge, last_clock_edge;

  always @(posedge lvds_clock) begin
    captured_i = lvds_data;
    captured_frame_rise = lvds_frame;
    captured_cycle = transceiver.cycle;
    if (clock_edges == 0) first_clock_edge = $realtime;
    if (clock_edges == 1000) last_clock_edge = $realtime;
    clock_edges++;
  end

  always @(negedge lvds_clock) begin
    logic [11:0] expected_i, expected_q;
    longint number, index;
    logic beam;
    beam = captured_cycle[0];
    number = captured_cycle >>> 1;
    index = transceiver.file_index(number);
    if (lvds_frame != captured_frame_rise || lvds_frame != !beam) begin
      if (!transceiver.in_outage) fail("frame pair");
      else frame_errors++;
    end
    if (transceiver.training) begin
      if (captured_i != 12'hAAA || lvds_data != 12'h555) fail("training pattern");
      pattern_checked++;
    end else if (index >= 0 && index < transceiver.stream_length) begin
      expected_i = transceiver.stream_i[beam][index];
      expected_q = transceiver.stream_q[beam][index];
      if (captured_i != expected_i || lvds_data != expected_q)
        fail($sformatf("sample %0d beam %0d: %03x %03x, expected %03x %03x", index, beam,
                       captured_i, lvds_data, expected_i, expected_q));
      stream_checked++;
    end
  end

  task automatic xcvr_word(input logic [23:0] word, input int length = 24);
    xcvr_cs_n = 1'b0;
    for (int b = length - 1; b >= 0; b--) begin
      xcvr_mosi = word[b];
      #60;
      xcvr_sclk = 1'b1;
      #60;
      xcvr_sclk = 1'b0;
    end
    #60;
    xcvr_cs_n = 1'b1;
    #120;
  endtask

  task automatic xcvr_read(input logic [6:0] address, output logic [15:0] value);
    logic [23:0] word;
    word = {1'b1, address, 16'h0};
    xcvr_cs_n = 1'b0;
    for (int b = 23; b >= 0; b--) begin
      xcvr_mosi = word[b];
      #60;
      xcvr_sclk = 1'b1;
      if (b < 16) value[b] = xcvr_miso;
      #60;
      xcvr_sclk = 1'b0;
    end
    #60;
    xcvr_cs_n = 1'b1;
    #120;
  endtask

  task automatic write_stream_file(input string path, input int samples);
    int file;
    file = $fopen(path, "w");
    for (int n = 0; n < samples; n++)
      for (int beam = 0; beam < 2; beam++)
        $fdisplay(file, "%1x %03x %03x", beam, 12'((n * 7 + beam * 1000) % 4096), 12'((n * 13 + 77) % 4096));
    $fclose(file);
  endtask

  task automatic check_transceiver();
    logic [15:0] value;
    longint number, found;
    real measured;

    write_stream_file({folder, "/stream.hex"}, 3000);
    transceiver.load({folder, "/stream.hex"}, 0);
    if (transceiver.stream_length != 3000) fail("stream length");
    for (int k = 0; k < 13; k++) transceiver.skew[k] = 0.1 * (k % 4);
    transceiver.sort();
    transceiver.ppm = 100.0;

    // stream from 1 us on, an outage of the frame and one of the clock
    transceiver.start_stream(1000.0 + $realtime, 0);
    transceiver.add_outage(1000, 1099, 0);
    transceiver.add_outage(2000, 2049, 1);
    #(100000);
    if (stream_checked < 2 * 2800) fail($sformatf("%0d stream samples checked", stream_checked));
    if (frame_errors < 90) fail($sformatf("%0d frame errors in the frame outage", frame_errors));

    // period over the run, 100 ppm fast
    measured = (last_clock_edge - first_clock_edge) / 1000.0;
    if (measured > 16.2763 * (1.0 - 80e-6) || measured < 16.2763 * (1.0 - 120e-6))
      fail($sformatf("clock period %0.6f ns at 100 ppm", measured));

    // anchor lookup: the last beam-0 sample at the pins
    @(posedge lvds_clock);
    #1;
    number = transceiver.cycle >>> 1;
    found = transceiver.find_beam0(transceiver.history_value[int'((2 * number) % 16)], 4);
    if (found != number) fail($sformatf("beam-0 lookup gave %0d, expected %0d", found, number));

    // training pattern on and off over SPI, then an ID read
    xcvr_word(24'h10_0001);
    #500;
    if (!transceiver.training || pattern_checked == 0) fail("training pattern not entered");
    xcvr_word(24'h10_0000);
    if (transceiver.training) fail("training pattern not left");
    xcvr_read(7'h00, value);
    if (value != 16'h0C5A) fail($sformatf("transceiver ID read %04x", value));
    if (fault == "xcvr_word") xcvr_word(24'h10_0001, 20);
  endtask

  // ------------------------------------------------------------------------
  // SRAM with a minimal controller: address, control and data launched on the
  // rising edge, the clock forwarded inverted, data captured three edges later

  logic        sram_clk = 1'b0;
  logic        sram_clock;
  logic [18:0] sram_address = '0;
  wire  [35:0] sram_data;
  logic        sram_we_n = 1'b1, sram_ce_n = 1'b1, sram_adv_ld = 1'b0, sram_oe_n = 1'b0;
  logic [35:0] write_data = '0;
  logic        write_enable = 1'b0;
  logic [35:0] read_data [$];

  always #(1000.0 / 153.6 / 2.0) sram_clk = !sram_clk;
  assign sram_clock = !sram_clk;
  assign sram_data = write_enable ? write_data : 'z;

  sram_model #(.NAME("a")) sram (
    .clock(sram_clock), .address(sram_address), .data(sram_data), .we_n(sram_we_n),
    .ce_n(sram_ce_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n)
  );

  // each entry: 0 idle, 1 read, 2 write; the data of a write go out two edges later
  task automatic sram_run(input int operations [$], input logic [18:0] addresses [$],
                          input logic [35:0] values [$]);
    int pending_write [3];
    logic [35:0] pending_value [3];
    int pending_read [3];
    pending_write = '{0, 0, 0};
    pending_read = '{0, 0, 0};
    for (int k = 0; k < operations.size() + 4; k++) begin
      @(posedge sram_clk);
      // capture of the read issued three edges ago
      if (pending_read[2]) read_data.push_back(sram_data);
      write_enable <= pending_write[1] != 0;
      write_data <= pending_value[1];
      for (int stage = 2; stage > 0; stage--) begin
        pending_read[stage] = pending_read[stage - 1];
        pending_write[stage] = pending_write[stage - 1];
        pending_value[stage] = pending_value[stage - 1];
      end
      pending_read[0] = k < operations.size() && operations[k] == 1;
      pending_write[0] = k < operations.size() && operations[k] == 2;
      pending_value[0] = (k < operations.size()) ? values[k] : '0;
      if (k < operations.size() && operations[k] != 0) begin
        sram_ce_n <= 1'b0;
        sram_we_n <= operations[k] != 2;
        sram_address <= addresses[k];
      end else begin
        sram_ce_n <= 1'b1;
        sram_we_n <= 1'b1;
      end
    end
    write_enable <= 1'b0;
  endtask

  task automatic check_sram();
    int operations [$];
    logic [18:0] addresses [$];
    logic [35:0] values [$];

    // eight writes, an idle cycle, eight reads
    for (int k = 0; k < 8; k++) begin
      operations.push_back(2);
      addresses.push_back(19'(100 + k));
      values.push_back(36'h1_2345_0000 + 36'(k));
    end
    operations.push_back(0);
    addresses.push_back('0);
    values.push_back('0);
    for (int k = 0; k < 8; k++) begin
      operations.push_back(1);
      addresses.push_back(19'(100 + k));
      values.push_back('0);
    end
    sram.arm(103, 36'h8_0000_0001);
    read_data = {};
    sram_run(operations, addresses, values);
    if (read_data.size() != 8) fail($sformatf("%0d SRAM words read", read_data.size()));
    else
      for (int k = 0; k < 8; k++) begin
        logic [35:0] expected;
        expected = 36'h1_2345_0000 + 36'(k);
        if (k == 3) expected ^= 36'h8_0000_0001;
        if (read_data[k] !== expected) fail($sformatf("SRAM word %0d read %09x, expected %09x", k, read_data[k], expected));
      end

    // a flip of a stored word
    sram.flip(105, 36'h0_0000_0100);
    if (sram.peek(105) != (36'h1_2345_0005 ^ 36'h100)) fail("SRAM flip");

    // planted faults: a write right after a read, and a write whose data overlap a read
    if (fault == "sram_turnaround") begin
      operations = '{1, 2};
      addresses = '{19'd100, 19'd200};
      values = '{36'd0, 36'd5};
      sram_run(operations, addresses, values);
    end
    if (fault == "sram_contention") begin
      operations = '{1, 1, 1};
      addresses = '{19'd100, 19'd101, 19'd102};
      values = '{36'd0, 36'd0, 36'd0};
      fork
        sram_run(operations, addresses, values);
        begin
          repeat (3) @(posedge sram_clk);
          write_enable <= 1'b1;
          write_data <= 36'hF_FFFF_FFFF;
          @(posedge sram_clk);
          write_enable <= 1'b0;
        end
      join
    end
    if (fault == "sram_setup") begin
      @(posedge sram_clk);
      #(1000.0 / 153.6 / 2.0 - 0.5);
      sram_address = 19'd7;
      sram_ce_n = 1'b0;
      @(posedge sram_clk);
      sram_ce_n <= 1'b1;
    end
  endtask

  // ------------------------------------------------------------------------
  // PHY: RGMII transmitter and receiver of our own, and an MDIO master

  logic       eth_clk = 1'b0;
  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       rxc, rx_ctl;
  logic [3:0] rxd;
  logic       mdc = 1'b0, phy_irq_n;
  wire        mdio;
  logic       mdio_out = 1'b1, mdio_enable = 1'b0;
  logic [7:0] tx_byte = '0;
  logic       tx_enable = 1'b0, tx_error = 1'b0;

  // clock and data change together at every edge, as from ODDRX1F cells
  always #4 eth_clk = !eth_clk;

  logic [4:0] second_half;

  always @(posedge eth_clk) begin
    txc <= 1'b1;
    txd <= tx_byte[3:0];
    tx_ctl <= tx_enable;
    second_half <= {tx_enable ^ tx_error, tx_byte[7:4]};
  end

  always @(negedge eth_clk) begin
    txc <= 1'b0;
    {tx_ctl, txd} <= second_half;
  end
  assign mdio = mdio_enable ? mdio_out : 1'bz;
  pullup (mdio);

  phy_model phy (
    .tx_clock(txc), .tx_control(tx_ctl), .tx_data(txd),
    .rx_clock(rxc), .rx_control(rx_ctl), .rx_data(rxd),
    .mdc(mdc), .mdio(mdio), .reset_n(1'b1), .irq_n(phy_irq_n)
  );

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 8; k++) c = (c >> 1) ^ ((c[0] ^ value[k]) ? 32'hEDB8_8320 : 32'h0);
    return c;
  endfunction

  task automatic rgmii_send(input int length, input logic bad_fcs);
    logic [7:0] body [$];
    logic [31:0] crc;
    for (int k = 0; k < length; k++) body.push_back(8'(k * 3 + 1));
    crc = 32'hFFFF_FFFF;
    foreach (body[k]) crc = crc_step(crc, body[k]);
    crc = ~crc;
    if (bad_fcs) crc ^= 32'h1;
    for (int k = 0; k < 4; k++) body.push_back(crc[8 * k +: 8]);
    for (int k = 0; k < 7; k++) body.push_front(8'h55);
    body.insert(7, 8'hD5);
    foreach (body[k]) begin
      @(negedge eth_clk);
      tx_enable = 1'b1;
      tx_byte = body[k];
    end
    @(negedge eth_clk);
    tx_enable = 1'b0;
    tx_byte = '0;
    repeat (12) @(negedge eth_clk);
  endtask

  // RGMII receive of the PHY's frames and in-band status
  logic [3:0] rx_low;
  logic       rx_dv;
  logic [7:0] rx_bytes [$];
  int         rx_good = 0, rx_bad = 0;
  logic [3:0] in_band = '0;

  always @(posedge rxc) begin
    rx_low = rxd;
    rx_dv = rx_ctl;
  end

  always @(negedge rxc) begin
    if (rx_dv) rx_bytes.push_back({rxd, rx_low});
    else begin
      if (!rx_ctl) in_band = rxd;
      if (rx_bytes.size() > 0) begin
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        if (rx_bytes.size() < 12 || rx_bytes[7] != 8'hD5) rx_bad++;
        else begin
          for (int k = 8; k < rx_bytes.size(); k++) crc = crc_step(crc, rx_bytes[k]);
          if (crc == 32'hDEBB_20E3) rx_good++;
          else rx_bad++;
        end
        rx_bytes = {};
      end
    end
  end

  task automatic mdio_frame(input logic read, input logic [4:0] address, input logic [4:0] register_number,
                            input logic [15:0] value, output logic [15:0] result);
    logic [31:0] header;
    header = {2'b01, read ? 2'b10 : 2'b01, address, register_number, read ? 2'b11 : 2'b10, read ? 16'hFFFF : value};
    mdio_enable = 1'b1;
    for (int k = 0; k < 64; k++) begin
      mdio_out = (k < 32) ? 1'b1 : header[63 - k];
      if (read && k == 46) mdio_enable = 1'b0;
      #200;
      mdc = 1'b1;
      if (k >= 48) result[63 - k] = mdio;
      #200;
      mdc = 1'b0;
    end
    mdio_enable = 1'b0;
    #400;
  endtask

  task automatic check_phy();
    logic [15:0] value;
    int file;
    file = $fopen({folder, "/phy_frames.hex"}, "w");
    phy.file = file;
    rgmii_send(60, 1'b0);
    rgmii_send(100, 1'b0);
    if (fault == "phy_fcs") rgmii_send(80, 1'b1);
    if (phy.frames != 2 + (fault == "phy_fcs")) fail($sformatf("PHY saw %0d frames", phy.frames));
    if (phy.frame_length != 104 || phy.frame[3] != 8'd10) fail("PHY frame content");
    if (phy.frame_end - phy.frame_start < 112 * 8 - 1 || phy.frame_end - phy.frame_start > 112 * 8 + 1)
      fail($sformatf("PHY frame time %0t", phy.frame_end - phy.frame_start));
    $fclose(file);
    phy.file = 0;

    begin
      logic [7:0] body [];
      body = new [64];
      foreach (body[k]) body[k] = 8'(k);
      phy.send(body, 1'b0);
      phy.send(body, 1'b1);
    end
    #200;
    if (rx_good != 1 || rx_bad != 1) fail($sformatf("RGMII receive saw %0d good and %0d bad frames", rx_good, rx_bad));
    if (in_band != 4'b1101) fail($sformatf("in-band status %b", in_band));
    phy.link = 1'b0;
    #100;
    if (in_band != 4'b0000) fail("link down not shown in band");
    phy.link = 1'b1;

    mdio_frame(1'b1, 5'd1, 5'd2, 16'h0, value);
    if (value != 16'h0141) fail($sformatf("MDIO read of register 2 gave %04x", value));
    mdio_frame(1'b0, 5'd1, 5'd4, 16'h0DE1, value);
    mdio_frame(1'b1, 5'd1, 5'd4, 16'h0, value);
    if (value != 16'h0DE1) fail($sformatf("MDIO read back %04x", value));
    mdio_frame(1'b1, 5'd1, 5'd1, 16'h0, value);
    if (value[2] != 1'b1) fail("MDIO link status");
  endtask

  // ------------------------------------------------------------------------
  // Payload computer against an SPI slave that behaves as the register port:
  // oversampled in a 122.88 MHz clock, MISO changed after the detected rising edge

  logic dsp_clk = 1'b0;
  logic spi_sclk, spi_mosi, spi_cs_n, spi_miso = 1'b0;

  always #(1000.0 / 122.88 / 2.0) dsp_clk = !dsp_clk;

  payload_model payload (.sclk(spi_sclk), .mosi(spi_mosi), .cs_n(spi_cs_n), .miso(spi_miso), .irq_n(1'b1));

  logic [2:0] sclk_sync = '0, mosi_sync = '0, cs_sync = '1;
  logic [31:0] slave_registers [16];
  int          slave_bits;
  logic [31:0] slave_shift, slave_out;
  logic [7:0]  slave_command;
  logic [15:0] slave_address;

  always @(posedge dsp_clk) begin
    sclk_sync <= {sclk_sync[1:0], spi_sclk};
    mosi_sync <= {mosi_sync[1:0], spi_mosi};
    cs_sync <= {cs_sync[1:0], spi_cs_n};
    if (cs_sync[1]) begin
      slave_bits <= 0;
    end else if (sclk_sync[1] && !sclk_sync[2]) begin
      logic [31:0] shifted;
      int bits;
      shifted = {slave_shift[30:0], mosi_sync[1]};
      bits = slave_bits + 1;
      slave_shift <= shifted;
      slave_bits <= bits;
      if (bits == 8) slave_command <= shifted[7:0];
      if (bits == 24) begin
        slave_address <= shifted[15:0];
        slave_out <= slave_registers[shifted[3:0]];
      end
      if (bits > 24 && (bits - 24) % 32 == 0 && slave_command == 8'h02) begin
        slave_registers[slave_address[3:0]] <= shifted;
        slave_address <= slave_address + 16'd1;
      end
      if (slave_command == 8'h03 && bits >= 32) begin
        if (fault != "spi_miso") spi_miso <= slave_out[31];
        slave_out <= {slave_out[30:0], 1'b0};
      end
    end else if (!sclk_sync[1] && sclk_sync[2] && fault == "spi_miso") begin
      // planted fault: MISO changed on the falling edge, too late for the master
      spi_miso <= slave_out[31];
    end
  end

  task automatic check_payload();
    logic [31:0] value;
    logic [31:0] words [$];
    payload.write(16'h0003, 32'hDEAD_BEEF);
    words = {32'h1111_1111, 32'h2222_2222};
    payload.write_block(16'h0004, words);
    payload.read(16'h0003, value);
    if (value != 32'hDEAD_BEEF) fail($sformatf("SPI read back %08x", value));
    payload.read(16'h0005, value);
    if (value != 32'h2222_2222) fail($sformatf("SPI block write read back %08x", value));
    if (payload.miso_changes_checked == 0) fail("no MISO change timed");
  endtask

  // ------------------------------------------------------------------------

  initial begin
    int model_errors;
    void'($value$plusargs("folder=%s", folder));
    // +fault=<name> plants one protocol fault, which the run must then report
    void'($value$plusargs("fault=%s", fault));
    oscillator.first_strobe = 10;
    oscillator.add_fault(2, 0);
    oscillator.add_fault(4, 5);

    fork
      check_transceiver();
      check_sram();
      check_phy();
      check_payload();
    join
    #(200000 - $realtime);
    check_oscillator();

    model_errors = transceiver.errors + sram.errors + phy.errors + payload.errors;
    $display("models: %0d stream samples and %0d pattern samples checked, %0d SRAM reads, %0d PHY frames, %0d SPI transactions",
             stream_checked, pattern_checked, sram.reads, phy.frames, payload.transactions);
    if (errors + model_errors == 0) $display("MODELS PASS");
    else $display("MODELS FAIL %0d errors", errors + model_errors);
    $finish;
  end

endmodule
