// Register block testbench: a 15 MHz SPI master runs a command file, and the bench logs what it sees
`timescale 1ns / 1ps
module regs_tb;
  import tb_support_pkg::*;
  import cetara_pkg::*;

  localparam int SLOT_CYCLES = 61440;
  localparam realtime DSP_HALF = 4.069;
  localparam realtime SPI_HALF = 33.333;

  // clock and cycle count
  logic dsp_clk = 1'b0;
  longint cycle = 0;

  always #(DSP_HALF) dsp_clk = ~dsp_clk;
  always @(posedge dsp_clk) cycle <= cycle + 1;

  // DUT. The block registers its reset once at its boundary, so register_reset is
  // the reset as the block acts on it, a cycle after reset_port.
  logic             reset_port = 1'b1, register_reset = 1'b1;

  always @(posedge dsp_clk) register_reset <= reset_port;

  logic             spi_sclk = 1'b0, spi_mosi = 1'b0, spi_cs_n = 1'b1;
  logic             spi_miso, irq_n;
  logic [7:0]       soft_reset;
  logic             core_locked = 1'b0, eth_locked = 1'b0, link_up = 1'b0;
  logic [1:0]       xcvr_locked = '0, xcvr_training = '0, lock_lost = '0;
  logic             frame_dropped = 1'b0;
  logic             slot_strobe;
  logic [31:0]      slot_count;
  logic [15:0]      slot_cycle;
  logic             slot_start, strobe_fault;
  logic [3:0][31:0] query_slot = '0;
  beam_params_t [3:0] query_params;
  logic [3:0][31:0] query_slot_offset, query_effective_slot;
  logic [1:0]       xcvr_sclk, xcvr_mosi, xcvr_cs_n;
  logic [1:0]       xcvr_miso = '0;
  logic [1:0]       pattern_request = '0, pattern_on = '0, pattern_sent;
  logic [5:0]       unit_address;
  logic [31:0]      unit_write_data;
  logic [3:0]       unit_write, unit_read, unit_taken;
  logic [3:0][31:0] unit_read_data;

  regs_unit #(.SLOT_CYCLES(SLOT_CYCLES)) dut (
    .dsp_clk(dsp_clk), .register_reset(reset_port),
    .payload_spi_sclk(spi_sclk), .payload_spi_mosi(spi_mosi), .payload_spi_cs_n(spi_cs_n),
    .payload_spi_miso(spi_miso), .payload_irq_n(irq_n),
    .soft_reset(soft_reset), .core_locked(core_locked), .eth_locked(eth_locked),
    .xcvr_locked(xcvr_locked), .xcvr_training(xcvr_training), .link_up(link_up),
    .lock_lost(lock_lost), .frame_dropped(frame_dropped),
    .slot_strobe(slot_strobe), .slot_count(slot_count), .slot_cycle(slot_cycle),
    .slot_start(slot_start), .strobe_fault(strobe_fault),
    .query_slot(query_slot), .query_params(query_params), .query_slot_offset(query_slot_offset),
    .query_effective_slot(query_effective_slot),
    .xcvr_spi_sclk(xcvr_sclk), .xcvr_spi_mosi(xcvr_mosi), .xcvr_spi_cs_n(xcvr_cs_n),
    .xcvr_spi_miso(xcvr_miso), .pattern_request(pattern_request), .pattern_on(pattern_on),
    .pattern_sent(pattern_sent),
    .unit_address(unit_address), .unit_write_data(unit_write_data), .unit_write(unit_write),
    .unit_read(unit_read), .unit_read_data(unit_read_data), .unit_taken(unit_taken)
  );

  int log_file;
  int unsigned read_tag = 0;

  // Unit windows. The word of a read is driven only in the second cycle after the
  // strobe, with random data in every other cycle.
  logic [3:0][1:0] read_stage = '0;
  logic [3:0][31:0] window_word;

  always @(posedge dsp_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (register_reset) read_stage[w] <= 0;
      else if (unit_read[w]) read_stage[w] <= 1;
      else if (read_stage[w] == 1) read_stage[w] <= 2;
      else read_stage[w] <= 0;
      if (read_stage[w] == 1) unit_read_data[w] <= window_word[w];
      else unit_read_data[w] <= next();
      if (unit_write[w])
        $fdisplay(log_file, "bus %0d write %02h %08h %0d", w, unit_address, unit_write_data, cycle);
      if (unit_read[w]) begin
        window_word[w] <= {4'hA, 2'(w), 2'b0, 2'b0, unit_address, 16'(read_tag)};
        $fdisplay(log_file, "bus %0d read %02h %08h %0d", w, unit_address,
                  {4'hA, 2'(w), 2'b0, 2'b0, unit_address, 16'(read_tag)}, cycle);
        read_tag++;
      end
      if (unit_taken[w]) $fdisplay(log_file, "bus %0d taken %02h 00000000 %0d", w, unit_address, cycle);
      if ($countones(unit_write | unit_read) > 1) error("WINDOW_ONE", "two window strobes at once");
    end
  end

  // Slot timer observations: every slot start with its length, and the strobe
  // fault level whenever it changes
  longint slot_started = 0;
  logic   fault_before = 1'b1;

  always @(posedge dsp_clk) begin
    if (!register_reset) begin
      if (slot_start) begin
        $fdisplay(log_file, "slot %0d %0d %0d", slot_count, cycle, cycle - slot_started);
        slot_started = cycle;
        if (slot_cycle != 0) error("TIMER", "slot_start outside cycle 0");
      end
      if (strobe_fault != fault_before) $fdisplay(log_file, "fault %0d %0d", strobe_fault, cycle);
    end
    fault_before = strobe_fault;
  end

  // Counter continuity, checked one cycle later so that a re-aligned end is allowed
  logic [31:0] count_last;
  logic [15:0] cycle_last;
  logic        reset_last = 1'b1;

  always @(posedge dsp_clk) begin
    if (!register_reset && !reset_last) begin
      if (slot_cycle == 0) begin
        if (slot_count != count_last + 1) error("TIMER", $sformatf("count %0d after %0d", slot_count, count_last));
      end else if (slot_cycle != cycle_last + 1 || slot_count != count_last)
        error("TIMER", $sformatf("cycle %0d after %0d", slot_cycle, cycle_last));
      if (int'(slot_cycle) >= SLOT_CYCLES) error("TIMER", $sformatf("slot_cycle %0d", slot_cycle));
      if (slot_start != (slot_cycle == 0)) error("TIMER", "slot_start does not mark cycle 0");
    end
    count_last = slot_count;
    cycle_last = slot_cycle;
    reset_last = register_reset;
  end

  // IRQ pin, logged when it changes
  logic irq_last = 1'b1;

  always @(posedge dsp_clk) begin
    if (irq_n !== irq_last) $fdisplay(log_file, "irq %0d %0d", irq_n, cycle);
    irq_last = irq_n;
  end

  // soft reset outputs, logged when they change
  logic [7:0] soft_last = '0;

  always @(posedge dsp_clk) begin
    if (soft_reset !== soft_last) $fdisplay(log_file, "soft %02h %0d", soft_reset, cycle);
    soft_last = soft_reset;
  end

  // Payload MISO: it may only move 15 to 33 ns after a rising SCLK edge while CS_N is
  // low, and must be low while CS_N is high.
  realtime sclk_rise = 0, cs_n_rise = 0;

  always @(posedge spi_sclk) sclk_rise = $realtime;
  always @(posedge spi_cs_n) cs_n_rise = $realtime;

  always @(spi_miso) begin
    if (!register_reset && !spi_cs_n && $realtime > 0) begin
      if ($realtime - sclk_rise < 15.0 || $realtime - sclk_rise > 33.0)
        error("MISO_TIMING", $sformatf("MISO moved %0.1f ns after SCLK rose", $realtime - sclk_rise));
    end
  end

  logic reset_before = 1'b1;

  always @(posedge dsp_clk) begin
    if (register_reset && reset_before && spi_miso === 1'b1) error("MISO_IDLE", "MISO high in reset");
    reset_before = register_reset;
    if (!register_reset && spi_cs_n && spi_miso === 1'b1 && $realtime - cs_n_rise > 33.0)
      error("MISO_IDLE", "MISO high without a transfer");
  end

  // SPI master at 15 MHz, mode 0, MSB first

  longint rise_cycles [$];
  int     reset_bit = -1, reset_cycles = 0;
  bit     event_armed = 0, request_armed = 0;
  int     event_bits = 0, event_offset = 0, request_side = 0, request_on = 0;

  // One-cycle event pulse in the cycle with the given index, counted like the monitors
  task automatic event_pulse(input int bits, input longint at);
    while (cycle < at) @(posedge dsp_clk);
    #0.5;
    {frame_dropped, lock_lost} = bits[2:0];
    $fdisplay(log_file, "event %0h %0d", bits[2:0], cycle);
    @(posedge dsp_clk);
    #0.5;
    {frame_dropped, lock_lost} = '0;
  endtask

  // A pin change that falls exactly on a dsp_clk edge would race the flops, so the
  // master and the strobe sources step 4 ps past any edge they would hit.
  task automatic off_edge();
    realtime phase;
    phase = $realtime - DSP_HALF - 2 * DSP_HALF * $floor(($realtime - DSP_HALF) / (2 * DSP_HALF));
    if (phase < 0.002 || phase > 2 * DSP_HALF - 0.002) #0.004;
  endtask

  task automatic spi_select();
    rise_cycles.delete();
    off_edge();
    spi_cs_n = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic spi_deselect();
    #(SPI_HALF);
    off_edge();
    spi_cs_n = 1'b1;
    #(SPI_HALF);
  endtask

  task automatic spi_bits(input logic [31:0] value, input int count, output logic [31:0] sampled);
    sampled = '0;
    for (int k = count - 1; k >= 0; k--) begin
      spi_mosi = value[k];
      #(SPI_HALF);
      off_edge();
      sampled = {sampled[30:0], spi_miso};
      spi_sclk = 1'b1;
      rise_cycles.push_back(cycle);
      if (rise_cycles.size() - 1 == reset_bit) begin
        reset_bit = -1;
        fork
          reset_pulse(reset_cycles);
        join_none
      end
      #(SPI_HALF);
      off_edge();
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [15:0] address, output logic [31:0] miso);
    logic [31:0] sampled;
    spi_bits({24'd0, command}, 8, sampled);
    miso = sampled;
    spi_bits({16'd0, address}, 16, sampled);
    miso |= sampled;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words [$], input int cut_bits);
    logic [31:0] sampled, idle_miso;
    longint start = cycle;
    string text = "";
    spi_select();
    spi_header(8'h02, address, idle_miso);
    foreach (words[k]) begin
      if (cut_bits > 0 && k == words.size() - 1) begin
        spi_bits(words[k] >> (32 - cut_bits), cut_bits, sampled);
      end else begin
        if (request_armed && k == words.size() - 1) begin
          request_armed = 0;
          fork
            automatic int side = request_side;
            automatic int on = request_on;
            automatic int offset = event_offset;
            begin
              while (rise_cycles.size() < 24 + 32 * words.size()) #(1.0);
              while (cycle < rise_cycles[rise_cycles.size() - 1] + 3 + longint'(offset)) @(posedge dsp_clk);
              #0.5;
              pattern_on[side] = on[0];
              pattern_request[side] = 1'b1;
              $fdisplay(log_file, "request %0d %0d 1 %0d", side, on, cycle);
            end
          join_none
        end
        if (event_armed && k == words.size() - 1) begin
          event_armed = 0;
          fork
            automatic int bits = event_bits;
            automatic int offset = event_offset;
            begin
              // wait for the last rising edge of this word
              while (rise_cycles.size() < 24 + 32 * words.size()) #(1.0);
              event_pulse(bits, rise_cycles[rise_cycles.size() - 1] + 3 + longint'(offset));
            end
          join_none
        end
        spi_bits(words[k], 32, sampled);
      end
      idle_miso |= sampled;
      text = {text, $sformatf(" %08h", words[k])};
    end
    spi_deselect();
    if (idle_miso != 0) error("MISO_IDLE", "MISO high during a write");
    $fdisplay(log_file, "write %03h %0d %0d %0d %0d %0d%s", address, words.size(), cut_bits, start, cycle,
              slot_count, text);
    text = "";
    for (int k = 0; k < words.size(); k++)
      if (55 + 32 * k < rise_cycles.size()) text = {text, $sformatf(" %0d", rise_cycles[55 + 32 * k])};
    $fdisplay(log_file, "rises%s", text);
  endtask

  task automatic spi_read(input logic [15:0] address, input int count);
    logic [31:0] sampled, idle_miso;
    longint start = cycle;
    logic [31:0] start_count = slot_count;
    string text = "";
    spi_select();
    spi_header(8'h03, address, idle_miso);
    if (idle_miso != 0) error("MISO_IDLE", "MISO high during the command or address");
    spi_bits(32'h0, 8, sampled);
    for (int k = 0; k < count; k++) begin
      spi_bits(32'h0, 32, sampled);
      text = {text, $sformatf(" %08h", sampled)};
    end
    spi_deselect();
    $fdisplay(log_file, "read %03h %0d %0d %0d %0d %0d%s", address, count, start, cycle, start_count,
              slot_count, text);
    text = "";
    for (int k = 0; k <= count; k++) text = {text, $sformatf(" %0d", rise_cycles[30 + 32 * k])};
    $fdisplay(log_file, "rises%s", text);
  endtask

  // any bytes, for unknown commands; what MISO showed is logged
  task automatic spi_raw(input logic [7:0] bytes [$]);
    logic [31:0] sampled;
    string text = "";
    spi_select();
    foreach (bytes[k]) begin
      spi_bits({24'd0, bytes[k]}, 8, sampled);
      text = {text, $sformatf(" %02h", sampled[7:0])};
    end
    spi_deselect();
    $fdisplay(log_file, "raw %0d%s", bytes.size(), text);
  endtask

  // Slot strobe from two sources, the second for stray pulses. Each runs with its own
  // period and a pulse of 1 us, its phase set relative to the timer's next slot start.
  realtime strobe_period [2] = '{SLOT_CYCLES * 2 * DSP_HALF, SLOT_CYCLES * 2 * DSP_HALF};
  realtime strobe_next [2] = '{-1.0, -1.0};
  bit      strobe_running [2] = '{0, 0};
  logic [1:0] strobe_level = '0;

  assign slot_strobe = |strobe_level;

  for (genvar k = 0; k < 2; k++) begin : strobe_source
    // the wait for the next strobe is computed at run time and is never zero
    /* verilator lint_off ZERODLY */
    always begin
      if (strobe_running[k] && strobe_next[k] > $realtime + 0.0005) #(strobe_next[k] - $realtime);
      else if (!strobe_running[k]) #(1.0);
      if (strobe_running[k] && $realtime + 0.0005 >= strobe_next[k]) begin
        off_edge();
        strobe_level[k] = 1'b1;
        $fdisplay(log_file, "strobe %0d %0.3f %0d", k, $realtime, cycle);
        strobe_next[k] += strobe_period[k];
        #(1000.0);
        strobe_level[k] = 1'b0;
      end
    end
    /* verilator lint_on ZERODLY */
  end

  // lead in ns from the strobe edge at the pin to the next slot start
  task automatic strobe_at(input int source, input real lead_ns);
    realtime slot_begin;
    wait_cycles(1);
    slot_begin = $realtime - 0.5 + (SLOT_CYCLES - slot_cycle) * 2 * DSP_HALF;
    strobe_next[source] = slot_begin - lead_ns;
    while (strobe_next[source] < $realtime + 2000.0) strobe_next[source] += SLOT_CYCLES * 2 * DSP_HALF;
    strobe_running[source] = 1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge dsp_clk);
    #0.5;
  endtask

  // Lookups: all four beams at once, answers taken at the fourth edge and held to the tenth
  task automatic lookup(input logic [3:0][31:0] ages, input int settle);
    logic [3:0][31:0] slots;
    beam_params_t [3:0] params;
    logic [3:0][31:0] offsets, effective;
    logic [31:0] count;
    @(posedge dsp_clk);
    #0.5;
    count = slot_count;
    for (int b = 0; b < 4; b++) slots[b] = slot_count - ages[b];
    query_slot = slots;
    repeat (settle) @(posedge dsp_clk);
    #0.5;
    params = query_params;
    offsets = query_slot_offset;
    effective = query_effective_slot;
    for (int b = 0; b < 4; b++)
      $fdisplay(log_file, "lookup %0d %0d %0d %0d %045h %08h %08h", count, b, slots[b], cycle, params[b],
                offsets[b], effective[b]);
    repeat (6) begin
      @(posedge dsp_clk);
      #0.5;
      if (slot_count == count && (query_params != params || query_slot_offset != offsets
                                  || query_effective_slot != effective))
        error("LOOKUP_STEADY", "a lookup answer moved while its query held");
    end
  endtask

  // Transceiver SPI slaves. The pins are flop outputs, so the monitor samples them at
  // every dsp_clk edge and checks the master's timing in whole cycles.
  logic [1:0][31:0] miso_word = {32'hC3A5_0F96, 32'h5A3C_E187};
  longint           half_period [2] = '{8, 8};

  for (genvar x = 0; x < 2; x++) begin : slave
    longint      cs_fall = 0, last_rise = 0, last_fall = 0, cs_rise = -1000;
    logic [31:0] mosi_bits = '0, miso_shift = '0;
    int          bits = 0;
    logic        sclk_was = 1'b0, mosi_was = 1'b0, cs_n_was = 1'b1;

    // Each MISO bit is valid only from 2 ns before to 2 ns after the edge that samples
    // it, 2H - 1 cycles after CS_N or SCLK falls, and inverted otherwise. A master that
    // samples at any other edge reads the wrong word.
    /* verilator lint_off ZERODLY */
    task automatic miso_bit(input logic value);
      xcvr_miso[x] = ~value;
      #((2 * half_period[x] - 1) * 2 * DSP_HALF - 2.0);
      xcvr_miso[x] = value;
      #(4.0);
      xcvr_miso[x] = ~value;
    endtask
    /* verilator lint_on ZERODLY */

    always @(negedge xcvr_cs_n[x]) begin
      miso_shift = miso_word[x];
      miso_bit(miso_shift[31]);
    end

    always @(negedge xcvr_sclk[x]) begin
      miso_shift = {miso_shift[30:0], 1'b0};
      miso_bit(miso_shift[31]);
    end

    always @(posedge dsp_clk) begin
      if (register_reset) begin
        cs_n_was = 1'b1;
        sclk_was = 1'b0;
      end else begin
        if (cs_n_was && !xcvr_cs_n[x]) begin
          cs_fall = cycle;
          bits = 0;
          mosi_bits = '0;
          if (cycle - cs_rise < half_period[x] + 4)
            error("XSPI_TIMING", $sformatf("CS_N high for %0d cycles", cycle - cs_rise));
          if (xcvr_sclk[x]) error("XSPI_TIMING", "SCLK high as CS_N fell");
        end
        if (!xcvr_cs_n[x] && !cs_n_was && xcvr_mosi[x] != mosi_was && cycle != last_fall + 1)
          error("XSPI_MOSI", $sformatf("MOSI moved %0d cycles after the falling edge", cycle - last_fall));
        if (!sclk_was && xcvr_sclk[x]) begin
          if (xcvr_cs_n[x]) error("XSPI_TIMING", "SCLK rose without CS_N");
          mosi_bits = {mosi_bits[30:0], xcvr_mosi[x]};
          bits++;
          if (bits == 1 && cycle - cs_fall != half_period[x])
            error("XSPI_LEAD", $sformatf("first SCLK %0d cycles after CS_N", cycle - cs_fall));
          if (bits > 1 && cycle - last_fall != half_period[x])
            error("XSPI_HALF", $sformatf("SCLK low for %0d cycles", cycle - last_fall));
          last_rise = cycle;
        end
        if (sclk_was && !xcvr_sclk[x]) begin
          if (cycle - last_rise != half_period[x])
            error("XSPI_HALF", $sformatf("SCLK high for %0d cycles", cycle - last_rise));
          last_fall = cycle;
        end
        if (!cs_n_was && xcvr_cs_n[x]) begin
          cs_rise = cycle;
          $fdisplay(log_file, "xword %0d %0d %08h %0d %0d", x, bits, mosi_bits, cs_fall, cycle);
          if (bits > 0 && cycle - last_fall != half_period[x])
            error("XSPI_TIMING", $sformatf("CS_N rose %0d cycles after the last falling SCLK", cycle - last_fall));
        end
        if (pattern_sent[x]) $fdisplay(log_file, "sent %0d %0d %0d", x, cycle, pattern_request[x]);
        cs_n_was = xcvr_cs_n[x];
        sclk_was = xcvr_sclk[x];
        mosi_was = xcvr_mosi[x];
      end
    end
  end

  // reset in the background, for a reset in mid-transaction
  task automatic reset_pulse(input int cycles);
    @(posedge dsp_clk);
    #0.5;
    reset_port = 1'b1;
    wait_cycles(1);
    $fdisplay(log_file, "reset %0d %0d", cycle, cycles);
    repeat (cycles - 1) @(posedge dsp_clk);
    #0.5;
    reset_port = 1'b0;
    wait_cycles(1);
    $fdisplay(log_file, "release %0d", cycle);
  endtask

  // command file
  string command_path, log_path;
  int    command_file, fields;
  string word;
  int unsigned value, count, address, extra;
  logic [31:0] words [$];
  logic [7:0]  raw_bytes [$];
  real lead_ns;
  longint timeout_cycles = 40_000_000;

  // delays read from the command file are positive
  /* verilator lint_off ZERODLY */
  initial begin
    automatic int unsigned seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    if (!$value$plusargs("commands=%s", command_path)) $fatal(1, "no +commands");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    command_file = $fopen(command_path, "r");
    log_file = $fopen(log_path, "w");
    if (command_file == 0 || log_file == 0) $fatal(1, "cannot open the command or log file");

    wait_cycles(19);
    reset_port = 1'b0;
    wait_cycles(1);
    $fdisplay(log_file, "release %0d", cycle);

    while (!$feof(command_file)) begin
      fields = $fscanf(command_file, "%s", word);
      if (fields != 1) break;
      case (word)
        "#": void'($fgets(word, command_file));
        "wait": begin
          void'($fscanf(command_file, "%d", value));
          wait_cycles(value);
        end
        "until": begin
          // wait for a slot count and cycle
          void'($fscanf(command_file, "%d %d", count, value));
          while (!((slot_count == count && 32'(slot_cycle) >= value) || $signed(slot_count - count) > 0))
            wait_cycles(1);
        end
        "write": begin
          void'($fscanf(command_file, "%h %d %d", address, count, extra));
          words.delete();
          for (int k = 0; k < count; k++) begin
            void'($fscanf(command_file, "%h", value));
            words.push_back(value);
          end
          spi_write(address[15:0], words, extra);
        end
        "read": begin
          void'($fscanf(command_file, "%h %d", address, count));
          spi_read(address[15:0], count);
        end
        "raw": begin
          void'($fscanf(command_file, "%d", count));
          raw_bytes.delete();
          for (int k = 0; k < count; k++) begin
            void'($fscanf(command_file, "%h", value));
            raw_bytes.push_back(value[7:0]);
          end
          spi_raw(raw_bytes);
        end
        "pause": begin
          // CS_N high for the given time in ns
          void'($fscanf(command_file, "%d", value));
          #(value * 1.0);
        end
        "strobe": begin
          // source, lead in ns
          void'($fscanf(command_file, "%d %f", address, lead_ns));
          strobe_at(address, lead_ns);
          $fdisplay(log_file, "strobe_phase %0d %0.3f %0d", address, lead_ns, cycle);
        end
        "strobe_period": begin
          // source, period in dsp_clk cycles
          void'($fscanf(command_file, "%d %d", address, value));
          strobe_period[address] = value * 2 * DSP_HALF;
        end
        "strobe_off": begin
          void'($fscanf(command_file, "%d", address));
          strobe_running[address] = 0;
        end
        "status": begin
          void'($fscanf(command_file, "%h", value));
          {link_up, xcvr_training, xcvr_locked, eth_locked, core_locked} = value[6:0];
          $fdisplay(log_file, "status %02h %0d", value[6:0], cycle);
        end
        "event": begin
          // lock_lost bits 1:0 and frame_dropped bit 2, for one cycle
          void'($fscanf(command_file, "%h", value));
          @(posedge dsp_clk);
          #0.5;
          {frame_dropped, lock_lost} = value[2:0];
          $fdisplay(log_file, "event %0h %0d", value[2:0], cycle);
          @(posedge dsp_clk);
          #0.5;
          {frame_dropped, lock_lost} = '0;
        end
        "event_in": begin
          // an event a given number of ns from now, in the background
          void'($fscanf(command_file, "%h %d", value, extra));
          fork
            automatic int unsigned bits = value;
            automatic int unsigned delay = extra;
            begin
              #(delay * 1.0);
              @(posedge dsp_clk);
              #0.5;
              {frame_dropped, lock_lost} = bits[2:0];
              $fdisplay(log_file, "event %0h %0d", bits[2:0], cycle);
              @(posedge dsp_clk);
              #0.5;
              {frame_dropped, lock_lost} = '0;
            end
          join_none
        end
        "event_at_write": begin
          // an event in the cycle of the next written word's strobe, plus an offset
          void'($fscanf(command_file, "%h %d", value, extra));
          event_bits = value;
          event_offset = int'(extra);
          event_armed = 1;
        end
        "request_at_write": begin
          // a training request in the cycle of the next written word's strobe, plus an offset
          void'($fscanf(command_file, "%d %d %d", address, value, extra));
          request_side = int'(address);
          request_on = int'(value);
          event_offset = int'(extra);
          request_armed = 1;
        end
        "lookup": begin
          logic [3:0][31:0] ages;
          void'($fscanf(command_file, "%d", extra));
          for (int b = 0; b < 4; b++) begin
            void'($fscanf(command_file, "%h", value));
            ages[b] = value;
          end
          lookup(ages, extra);
        end
        "request": begin
          // transceiver, on, level
          void'($fscanf(command_file, "%d %d %d", address, value, extra));
          @(posedge dsp_clk);
          #0.5;
          pattern_on[address] = value[0];
          pattern_request[address] = extra[0];
          $fdisplay(log_file, "request %0d %0d %0d %0d", address, value, extra, cycle);
        end
        "half_period": begin
          void'($fscanf(command_file, "%d %d", address, value));
          half_period[address] = longint'(value);
        end
        "miso_word": begin
          void'($fscanf(command_file, "%d %h", address, value));
          miso_word[address] = value;
        end
        "wait_idle": begin
          // until both transceiver masters have had CS_N high for a while
          automatic int quiet = 0;
          while (quiet < 400) begin
            wait_cycles(1);
            quiet = (&xcvr_cs_n) ? quiet + 1 : 0;
          end
        end
        "reset": begin
          void'($fscanf(command_file, "%d", value));
          reset_pulse(value);
        end
        "reset_at_bit": begin
          // a reset from the given rising edge of the next transfer, counted from 0
          void'($fscanf(command_file, "%d %d", value, extra));
          reset_bit = int'(value);
          reset_cycles = int'(extra);
        end
        "reset_in": begin
          // a reset starting the given number of ns from now, in the background
          void'($fscanf(command_file, "%d %d", value, extra));
          fork
            automatic int unsigned delay = value;
            automatic int unsigned length = extra;
            begin
              #(delay * 1.0);
              reset_pulse(length);
            end
          join_none
        end
        "mark": begin
          void'($fscanf(command_file, "%d", value));
          $fdisplay(log_file, "mark %0d %0d %0d %0d", value, cycle, slot_count, slot_cycle);
        end
        default: $fatal(1, "unknown command %s", word);
      endcase
      if (cycle > timeout_cycles) begin
        error("TIMEOUT", "the command file ran past its time limit");
        break;
      end
    end

    wait_cycles(4);
    $fdisplay(log_file, "end %0d", cycle);
    $fclose(log_file);
    verdict();
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
