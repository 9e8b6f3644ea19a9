`timescale 1ns / 1ps
// Top-level testbench: the receiver on its board with every device model

module tb_top;

  `include "tb_registers.svh"
  `include "tb_probe_paths.svh"

  localparam real SAMPLE_PERIOD = 1000.0 / 30.72;

  // The SRAM sees the FPGA's outputs half an sram_clk period late, close to the
  // budget's 2.5 ns of output delay and 0.5 ns of flight, so that its clock edges
  // fall on sram_clk edges and cost no extra simulation steps.
  localparam real SRAM_PERIOD = 1000.0 / 153.6;
  localparam real SRAM_BOARD_OUT = SRAM_PERIOD / 2.0;
  localparam real SRAM_BOARD_IN = 1.4;

  // ------------------------------------------------------------------------
  // Board

  logic        ref_clock, slot_strobe;
  logic        xcvr_a_clock_p, xcvr_a_frame_p, xcvr_b_clock_p, xcvr_b_frame_p;
  logic [11:0] xcvr_a_data_p, xcvr_b_data_p;
  logic        xcvr_a_spi_sclk, xcvr_a_spi_mosi, xcvr_a_spi_miso, xcvr_a_spi_cs_n, xcvr_a_reset_n;
  logic        xcvr_b_spi_sclk, xcvr_b_spi_mosi, xcvr_b_spi_miso, xcvr_b_spi_cs_n, xcvr_b_reset_n;
  logic        sram_a_clock, sram_a_clock_feedback, sram_a_we_n, sram_a_ce_n, sram_a_adv_ld, sram_a_oe_n;
  logic        sram_b_clock, sram_b_clock_feedback, sram_b_we_n, sram_b_ce_n, sram_b_adv_ld, sram_b_oe_n;
  logic [18:0] sram_a_address, sram_b_address;
  wire  [35:0] sram_a_data, sram_b_data;
  logic        eth_ref_clock = 1'b0;
  logic        eth_tx_clock, eth_tx_control, eth_rx_clock, eth_rx_control;
  logic [3:0]  eth_tx_data, eth_rx_data;
  logic        eth_mdc, eth_reset_n, eth_irq_n;
  wire         eth_mdio;
  logic        payload_spi_sclk, payload_spi_mosi, payload_spi_miso, payload_spi_cs_n, payload_irq_n;
  logic [3:0]  status_led;

  cetara_top dut (.*);

  oscillator_model oscillator (.ref_clock(ref_clock), .slot_strobe(slot_strobe));

  always #20.0 eth_ref_clock = !eth_ref_clock;

  xcvr_model #(.NAME("a")) xcvr_a (
    .clock_p(xcvr_a_clock_p), .frame_p(xcvr_a_frame_p), .data_p(xcvr_a_data_p),
    .spi_sclk(xcvr_a_spi_sclk), .spi_mosi(xcvr_a_spi_mosi), .spi_miso(xcvr_a_spi_miso),
    .spi_cs_n(xcvr_a_spi_cs_n), .reset_n(xcvr_a_reset_n)
  );

  xcvr_model #(.NAME("b")) xcvr_b (
    .clock_p(xcvr_b_clock_p), .frame_p(xcvr_b_frame_p), .data_p(xcvr_b_data_p),
    .spi_sclk(xcvr_b_spi_sclk), .spi_mosi(xcvr_b_spi_mosi), .spi_miso(xcvr_b_spi_miso),
    .spi_cs_n(xcvr_b_spi_cs_n), .reset_n(xcvr_b_reset_n)
  );

  sram_model #(.NAME("a"), .BOARD_OUT(SRAM_BOARD_OUT), .BOARD_IN(SRAM_BOARD_IN)) sram_a (
    .clock(sram_a_clock), .address(sram_a_address), .data(sram_a_data), .we_n(sram_a_we_n),
    .ce_n(sram_a_ce_n), .adv_ld(sram_a_adv_ld), .oe_n(sram_a_oe_n)
  );

  sram_model #(.NAME("b"), .BOARD_OUT(SRAM_BOARD_OUT), .BOARD_IN(SRAM_BOARD_IN)) sram_b (
    .clock(sram_b_clock), .address(sram_b_address), .data(sram_b_data), .we_n(sram_b_we_n),
    .ce_n(sram_b_ce_n), .adv_ld(sram_b_adv_ld), .oe_n(sram_b_oe_n)
  );

  // The clock comes back on its own trace, taken as a whole period unless a
  // register check sets another loop delay. Each edge is scheduled with a
  // constant value, because Verilator takes the right-hand side of a delayed
  // assignment when it lands, and a loop longer than half a period would
  // then come back inverted.
  real sram_a_loop = SRAM_PERIOD;
  real sram_b_loop = SRAM_PERIOD;

  always @(posedge sram_a_clock) sram_a_clock_feedback <= #(sram_a_loop) 1'b1;
  always @(negedge sram_a_clock) sram_a_clock_feedback <= #(sram_a_loop) 1'b0;
  always @(posedge sram_b_clock) sram_b_clock_feedback <= #(sram_b_loop) 1'b1;
  always @(negedge sram_b_clock) sram_b_clock_feedback <= #(sram_b_loop) 1'b0;

  phy_model phy (
    .tx_clock(eth_tx_clock), .tx_control(eth_tx_control), .tx_data(eth_tx_data),
    .rx_clock(eth_rx_clock), .rx_control(eth_rx_control), .rx_data(eth_rx_data),
    .mdc(eth_mdc), .mdio(eth_mdio), .reset_n(eth_reset_n), .irq_n(eth_irq_n)
  );

  pullup (eth_mdio);

  payload_model payload (
    .sclk(payload_spi_sclk), .mosi(payload_spi_mosi), .cs_n(payload_spi_cs_n),
    .miso(payload_spi_miso), .irq_n(payload_irq_n)
  );

  tb_probes probes ();

  // ------------------------------------------------------------------------
  // Run description

  string  run_folder = "build/top/run";
  int     errors = 0;
  int     results = 0;

  longint first_slot_count = 8;
  int     slots = 2;
  longint first_boundary = 64;
  int     tail_slots = 5;
  logic [47:0] destination = 48'h02_00_00_00_00_01;
  logic [47:0] source = 48'h02_00_00_00_00_02;
  int     sample_offset [2] = '{0, 0};
  int     strobe_control = -1;
  real    sclk_mhz = 15.0;

  // parameter sets, in commit order, each write with its set's effective slot
  longint set_slot [$];
  logic [15:0] set_address [$];
  logic [31:0] set_data [$];

  // timed events: slot relative to the first, sample within the slot
  int     event_slot [$];
  int     event_sample [$];
  string  event_command [$];
  int     event_checks = 0;

  // The reset bit acts when the last bit of its write is sampled, about 100 ns
  // before the write returns, and the MAC ends a cut frame a few cycles later.
  // The PHY takes cuts from the start of the write, and a cut that ended more
  // than PHY_CUT_EARLY before the write returned fails afterwards.
  localparam real PHY_CUT_EARLY = 300.0;
  localparam real PHY_CUT_LATE = 1000.0;

  // register checks right after the port answers: a write, or a read compared under a mask
  string  check_kind [$];
  logic [15:0] check_address [$];
  logic [31:0] check_data [$];
  logic [31:0] check_mask [$];
  logic   registers_only = 1'b0;

  // strobe faults, slot relative to the first
  int     strobe_fault_slot [$];
  int     strobe_fault_shift [$];

  // The timer realigns realign_delay ns into slot realign_count, to strobes
  // that come that late from STROBE_CONTROL strobes before on
  int     realign_slot = -1;
  real    realign_delay = 0.0;
  longint realign_count = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $display("ERROR tb_top %0t: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("tb_top %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void result(input string line);
    $fdisplay(results, "%s", line);
  endfunction

  task automatic configure_transceiver(input string line);
    string key, side, what;
    int pair, kind;
    real value;
    longint first, last;
    if ($sscanf(line, "%s %s %s", key, side, what) != 3 || (side != "a" && side != "b")) begin
      fail({"cannot parse: ", line});
      return;
    end
    case (what)
      "ppm": if ($sscanf(line, "%s %s %s %f", key, side, what, value) != 4) fail({"cannot parse: ", line});
             else if (side == "a") xcvr_a.ppm = value;
             else xcvr_b.ppm = value;
      "drift": if ($sscanf(line, "%s %s %s %f", key, side, what, value) != 4) fail({"cannot parse: ", line});
               else if (side == "a") xcvr_a.drift = value;
               else xcvr_b.drift = value;
      "shift": if ($sscanf(line, "%s %s %s %f", key, side, what, value) != 4) fail({"cannot parse: ", line});
               else if (side == "a") xcvr_a.clock_shift = value;
               else xcvr_b.clock_shift = value;
      "skew": if ($sscanf(line, "%s %s %s %d %f", key, side, what, pair, value) != 5 || pair < 0 || pair > 12)
                fail({"cannot parse: ", line});
              else if (side == "a") xcvr_a.skew[pair] = value;
              else xcvr_b.skew[pair] = value;
      "outage": if ($sscanf(line, "%s %s %s %d %d %d", key, side, what, first, last, kind) != 6) fail({"cannot parse: ", line});
                else if (side == "a") xcvr_a.add_outage(first, last, kind);
                else xcvr_b.add_outage(first, last, kind);
      "stop_in_reset": if (side == "a") xcvr_a.stop_in_reset = 1'b1;
                       else xcvr_b.stop_in_reset = 1'b1;
      default: fail({"unknown transceiver setting: ", line});
    endcase
  endtask

  task automatic read_configuration();
    int file;
    string line, key, side, word, text;
    int value, slot, sample, position;
    longint wide;
    logic [15:0] address;
    logic [31:0] data;
    real real_value;

    file = $fopen({run_folder, "/tb.cfg"}, "r");
    if (file == 0) begin
      fail({"cannot open ", run_folder, "/tb.cfg"});
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") continue;
      case (key)
        "first_slot_count": if ($sscanf(line, "%s %d", key, wide) != 2) fail({"cannot parse: ", line});
                            else first_slot_count = wide;
        "slots": if ($sscanf(line, "%s %d", key, slots) != 2) fail({"cannot parse: ", line});
        "first_boundary": if ($sscanf(line, "%s %d", key, wide) != 2) fail({"cannot parse: ", line});
                          else first_boundary = wide;
        "tail_slots": if ($sscanf(line, "%s %d", key, tail_slots) != 2) fail({"cannot parse: ", line});
        "destination": if ($sscanf(line, "%s %h", key, destination) != 2) fail({"cannot parse: ", line});
        "source": if ($sscanf(line, "%s %h", key, source) != 2) fail({"cannot parse: ", line});
        "sample_offset": if ($sscanf(line, "%s %s %d", key, side, value) != 3) fail({"cannot parse: ", line});
                         else sample_offset[side == "b"] = value;
        "strobe_control": if ($sscanf(line, "%s %d", key, strobe_control) != 2) fail({"cannot parse: ", line});
        "sclk_mhz": if ($sscanf(line, "%s %f", key, sclk_mhz) != 2) fail({"cannot parse: ", line});
        "phy_ppm": if ($sscanf(line, "%s %f", key, real_value) != 2) fail({"cannot parse: ", line});
                   else phy.rx_ppm = real_value;
        "xcvr": configure_transceiver(line);
        "set": if ($sscanf(line, "%s %d %h %h", key, wide, address, data) != 4) fail({"cannot parse: ", line});
               else begin
                 set_slot.push_back(wide);
                 set_address.push_back(address);
                 set_data.push_back(data);
               end
        "regwrite": if ($sscanf(line, "%s %h %h", key, address, data) != 3) fail({"cannot parse: ", line});
                    else begin
                      check_kind.push_back("write");
                      check_address.push_back(address);
                      check_data.push_back(data);
                      check_mask.push_back('0);
                    end
        "regcheck": if ($sscanf(line, "%s %h %h %h", key, address, data, wide) != 4) fail({"cannot parse: ", line});
                    else begin
                      check_kind.push_back("read");
                      check_address.push_back(address);
                      check_data.push_back(data);
                      check_mask.push_back(32'(wide));
                    end
        "regloop": if ($sscanf(line, "%s %s %f", key, side, real_value) != 3 || (side != "a" && side != "b")
                       || real_value <= 0.0) fail({"cannot parse: ", line});
                   else begin
                     check_kind.push_back("loop");
                     check_address.push_back(16'(side == "b"));
                     check_data.push_back(32'($rtoi(real_value * 1000.0)));
                     check_mask.push_back('0);
                   end
        "registers_only": registers_only = 1'b1;
        "sram_arm": if ($sscanf(line, "%s %s %d %h", key, side, value, wide) != 4) fail({"cannot parse: ", line});
                    else if (side == "a") sram_a.arm(value, 36'(wide));
                    else sram_b.arm(value, 36'(wide));
        "realign": if ($sscanf(line, "%s %d %f", key, realign_slot, realign_delay) != 3) fail({"cannot parse: ", line});
        "strobe": if ($sscanf(line, "%s %d %d", key, slot, value) != 3) fail({"cannot parse: ", line});
                  else begin
                    strobe_fault_slot.push_back(slot);
                    strobe_fault_shift.push_back(value);
                  end
        "event": if ($sscanf(line, "%s %d %d", key, slot, sample) != 3) fail({"cannot parse: ", line});
                 else begin
                   // the command is the rest of the line after the third word
                   position = 0;
                   for (int words = 0; words < 3; words++) begin
                     while (position < line.len() && line.getc(position) == " ") position++;
                     while (position < line.len() && line.getc(position) != " ") position++;
                   end
                   text = line.substr(position + 1, line.len() - 1);
                   while (text.len() > 0 && (text.getc(text.len() - 1) == "\n" || text.getc(text.len() - 1) == " "))
                     text = text.substr(0, text.len() - 2);
                   event_slot.push_back(slot);
                   event_sample.push_back(sample);
                   event_command.push_back(text);
                 end
        default: fail({"unknown configuration line: ", line});
      endcase
    end
    $fclose(file);
    xcvr_a.sort();
    xcvr_b.sort();
    payload.half = 500.0 / sclk_mhz;
  endtask

  // ------------------------------------------------------------------------
  // Registers-reset interrupt

  // Every register-block reset sets IRQ bit 5 and its enable. IRQ_N must be
  // high from the second dsp_clk cycle of the reset, and low from the fourth
  // cycle after it for as long as bit 5 is set and enabled. The expected bits
  // change only once a write to IRQ_STATUS or IRQ_ENABLE has taken effect, and
  // IRQ_N is not judged while such a write is under way.
  localparam int IRQ_REGISTERS_RESET = 5;
  localparam int IRQ_SETTLE_CYCLES = 4;

  int     register_resets = 0;
  int     reset_cycles = 0;
  int     cycles_since_reset = 0;
  int     irq_write_busy = 0;
  logic   reset_status_expected = 1'b0;
  logic   reset_enable_expected = 1'b0;
  logic   irq_low_failed = 1'b0;
  logic   irq_high_failed = 1'b0;

  always @(negedge `PROBE_DSP_CLOCK) begin
    if (`PROBE_REGISTER_RESET) begin
      reset_cycles++;
      cycles_since_reset = 0;
      if (reset_cycles >= 2 && payload_irq_n !== 1'b1 && !irq_high_failed) begin
        irq_high_failed = 1'b1;
        fail("IRQ_N low during a register-block reset");
      end
    end else begin
      if (reset_cycles > 0) begin
        register_resets++;
        reset_status_expected = 1'b1;
        reset_enable_expected = 1'b1;
        note($sformatf("register-block reset %0d ends after %0d cycles", register_resets, reset_cycles));
      end
      reset_cycles = 0;
      if (cycles_since_reset < IRQ_SETTLE_CYCLES) cycles_since_reset++;
      else if (reset_status_expected && reset_enable_expected && irq_write_busy == 0 && payload_irq_n !== 1'b0
               && !irq_low_failed) begin
        irq_low_failed = 1'b1;
        fail("IRQ_N high after a register-block reset while IRQ bit 5 is set and enabled");
      end
    end
  end

  // After power-up, before the first write to IRQ_STATUS or IRQ_ENABLE. It
  // follows the STROBE_CONTROL write of the bring-up, which must come before
  // the first strobe.
  task automatic check_power_up_interrupt();
    logic [31:0] value;
    read_register(REG_IRQ_ENABLE, value);
    if (value != 32'h20) fail($sformatf("IRQ_ENABLE reads %08x after power-up", value));
    if (payload_irq_n !== 1'b0) fail("IRQ_N is high after power-up");
    check_registers_reset("after power-up");
    check_interrupt();
  endtask

  // IRQ bit 5 and its enable as the last register-block reset and the writes since leave them
  task automatic check_registers_reset(input string when);
    logic [31:0] status, enable;
    read_register(REG_IRQ_STATUS, status);
    read_register(REG_IRQ_ENABLE, enable);
    if (register_resets == 0) fail({"no register-block reset seen ", when});
    if (status[IRQ_REGISTERS_RESET] !== reset_status_expected || enable[IRQ_REGISTERS_RESET] !== reset_enable_expected)
      fail($sformatf("%s: IRQ_STATUS %02x and IRQ_ENABLE %02x, expected bit 5 %b and %b", when, status[5:0],
                     enable[5:0], reset_status_expected, reset_enable_expected));
    result($sformatf("registers_reset %0d %02x %02x", register_resets, status[5:0], enable[5:0]));
  endtask

  // ------------------------------------------------------------------------
  // Register access through the payload computer

  function automatic logic [15:0] xcvr_base(input int side);
    return side ? XCVR_B_BASE : XCVR_A_BASE;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE) begin
      irq_write_busy++;
      payload.write(address, data);

      // The caller goes on at once, because a delay here hands the register
      // port to the parameter commits for as long as they have words to write.
      fork
        begin
          automatic logic [15:0] written_address = address;
          automatic logic [31:0] written_data = data;
          #(100.0);
          if (written_address == REG_IRQ_STATUS && written_data[IRQ_REGISTERS_RESET]) reset_status_expected = 1'b0;
          if (written_address == REG_IRQ_ENABLE) reset_enable_expected = written_data[IRQ_REGISTERS_RESET];
          irq_write_busy--;
        end
      join_none
    end else payload.write(address, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    payload.read(address, data);
  endtask

  task automatic log_register(input string name, input logic [15:0] address);
    logic [31:0] value;
    read_register(address, value);
    result($sformatf("register %s %03x %08x", name, address, value));
  endtask

  // ------------------------------------------------------------------------
  // Slot timing: the boundary of slot count c is taken at the strobe of its slot

  longint count_at_reference = 0;
  longint strobe_at_reference = 0;
  logic   slot_map_known = 1'b0;

  function automatic realtime boundary(input longint count);
    longint strobe;
    strobe = strobe_at_reference + (count - count_at_reference);
    if (realign_count >= 0 && count > realign_count) return oscillator.strobe_time(strobe - 1) + realign_delay;
    return oscillator.strobe_time(strobe);
  endfunction

  // Slot count of the timer at a time, from the strobe grid
  function automatic longint slot_count_at(input realtime at);
    if (realign_count >= 0 && at >= boundary(realign_count + 1))
      return count_at_reference + oscillator.strobe_at(at - realign_delay) - strobe_at_reference + 1;
    return count_at_reference + oscillator.strobe_at(at) - strobe_at_reference;
  endfunction

  // The first late strobe comes STROBE_CONTROL strobes (0 acts as 1) before the one that realigns
  task automatic plan_realign();
    int needed;
    longint first_late;
    needed = (strobe_control >= 0) ? strobe_control : 3;
    if (needed == 0) needed = 1;
    realign_count = first_slot_count + realign_slot;
    first_late = strobe_at_reference + (realign_count - needed + 1 - count_at_reference);
    if (oscillator.strobe_time(first_late) < $realtime + 1000.0)
      fail($sformatf("the first late strobe, %0d, has passed", first_late));
    oscillator.step(first_late, realign_delay);
    note($sformatf("strobes %0d ns late from strobe %0d, slot %0d realigned", longint'(realign_delay), first_late,
                   realign_count));
  endtask

  task automatic wait_until(input realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  function automatic longint last_slot();
    return first_slot_count + slots - 1;
  endfunction

  // The datapath leaves reset after the delayed tag of the slot before the
  // first, so that slot is never processed.
  function automatic realtime tag_delay();
    return SAMPLE_PERIOD * ((sample_offset[0] > sample_offset[1]) ? sample_offset[0] : sample_offset[1]);
  endfunction

  // ------------------------------------------------------------------------
  // Frames as they leave, for the end of the run and its summary

  longint summary_slot [4] = '{-1, -1, -1, -1};
  int     summary_frames [4] = '{0, 0, 0, 0};
  int     candidate_frames [4] = '{0, 0, 0, 0};
  int     other_frames = 0;

  always @(phy.frame_done) begin
    logic [7:0] kind, beam;
    if (phy.frame_length >= 24 && phy.frame[12] == 8'h88 && phy.frame[13] == 8'hB5 && phy.frame[15] < 4) begin
      kind = phy.frame[14];
      beam = phy.frame[15];
      if (kind == 8'h02) begin
        summary_slot[beam[1:0]] = {phy.frame[20], phy.frame[21], phy.frame[22], phy.frame[23]};
        summary_frames[beam[1:0]]++;
      end else candidate_frames[beam[1:0]]++;
    end else other_frames++;
  end

  function automatic logic all_summaries_in();
    for (int beam = 0; beam < 4; beam++)
      if (summary_slot[beam] < last_slot()) return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // No unknown value on an output once the core PLL is locked. Verilator has
  // two states only, so this check acts in a four-state simulator.

  logic outputs_checked = 1'b0;

  always #1000.0 begin
    if (outputs_checked && $isunknown({xcvr_a_spi_sclk, xcvr_a_spi_mosi, xcvr_a_spi_cs_n, xcvr_a_reset_n,
                                       xcvr_b_spi_sclk, xcvr_b_spi_mosi, xcvr_b_spi_cs_n, xcvr_b_reset_n,
                                       sram_a_clock, sram_a_address, sram_a_we_n, sram_a_ce_n, sram_a_adv_ld,
                                       sram_a_oe_n, sram_b_clock, sram_b_address, sram_b_we_n, sram_b_ce_n,
                                       sram_b_adv_ld, sram_b_oe_n, eth_tx_clock, eth_tx_control, eth_tx_data,
                                       eth_mdc, eth_reset_n, payload_spi_miso, payload_irq_n, status_led}))
      fail("unknown value on an output");
  end

  // ------------------------------------------------------------------------
  // Events

  task automatic run_event(input string command);
    string name, side;
    int value, duration, first, second;
    longint wide;
    logic [31:0] data, mask;
    logic [15:0] address;

    void'($sscanf(command, "%s", name));
    note({"event ", command});
    case (name)
      "reset": if ($sscanf(command, "%s %h %d", name, value, duration) == 3) begin
        if (value[RESET_ETH_TX]) phy.allow_cut($realtime, 1.0e12);
        write_register(REG_RESET_CONTROL, 32'(value));
        if (value[RESET_ETH_TX] && phy.first_cut_end < $realtime - PHY_CUT_EARLY)
          fail($sformatf("frame cut at %0.3f us, before the transmit reset could act", phy.first_cut_end / 1000.0));
        #(real'(duration));
        write_register(REG_RESET_CONTROL, 32'h0);
        if (value[RESET_ETH_TX]) phy.cut_until = $realtime + PHY_CUT_LATE;
      end else fail({"cannot parse event: ", command});
      "gap": if ($sscanf(command, "%s %d", name, value) == 2) write_register(ETH_BASE + ETH_TX_GAP, 32'(value));
             else fail({"cannot parse event: ", command});
      "link": if ($sscanf(command, "%s %d", name, value) == 2) phy.link = value != 0;
              else fail({"cannot parse event: ", command});
      "phy_send": if ($sscanf(command, "%s %d %d", name, first, second) == 3) send_to_receiver(first, second);
                  else fail({"cannot parse event: ", command});
      "sram_flip": if ($sscanf(command, "%s %s %d %h", name, side, value, wide) == 4) begin
        if (side == "a") sram_a.flip(value, 36'(wide));
        else sram_b.flip(value, 36'(wide));
      end else fail({"cannot parse event: ", command});
      "write": if ($sscanf(command, "%s %h %h", name, address, data) == 3) write_register(address, data);
               else fail({"cannot parse event: ", command});
      "read": if ($sscanf(command, "%s %h", name, address) == 2) log_register($sformatf("at_%0d", longint'($realtime)), address);
              else fail({"cannot parse event: ", command});
      "core_unlock": if ($sscanf(command, "%s %d %d", name, duration, value) == 3) begin
        oscillator.stop_reference($realtime, $realtime + real'(duration));
        restart_after_core_loss(real'(duration), value);
      end else fail({"cannot parse event: ", command});
      "check": if ($sscanf(command, "%s %h %h %h", name, address, mask, data) == 4) begin
        logic [31:0] value;
        read_register(address, value);
        event_checks++;
        if ((value & mask) != (data & mask))
          fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", address, value, data, mask));
      end else fail({"cannot parse event: ", command});
      default: fail({"unknown event: ", command});
    endcase
  endtask

  // After a core PLL lock loss every domain and the register block start again,
  // and so does the slot count. The payload computer sets the receiver up as at
  // power-up and commits the set in force for the stream slot resume_slot with
  // the slot offset moved by as many slots as the count lost, so the terminals'
  // slot numbers go on.
  task automatic restart_after_core_loss(input real stop, input int resume_slot);
    logic [31:0] value;
    longint old_base, shift, resume;
    realtime lost_at;
    int resets_before;

    lost_at = $realtime;
    resets_before = register_resets;
    old_base = count_at_reference - strobe_at_reference;

    // no transaction while the clocks stop, so MISO never changes under one
    #(stop + 15000.0);
    wait_for_register_port();
    write_register(REG_RESET_CONTROL, (32'h1 << RESET_CAP_A) | (32'h1 << RESET_CAP_B) | (32'h1 << RESET_DSP));
    if (register_resets != resets_before + 1)
      fail($sformatf("%0d register-block resets after the core PLL lost lock", register_resets - resets_before));
    read_register(REG_IRQ_ENABLE, value);
    if (value != 32'h20) fail($sformatf("IRQ_ENABLE reads %08x after the core PLL relocked", value));
    if (payload_irq_n !== 1'b0) fail("IRQ_N is high after the core PLL relocked");
    check_registers_reset("after the core PLL relocked");
    read_register(REG_SLOT_OFFSET, value);
    if (value != 32'h0) fail($sformatf("SLOT_OFFSET reads %08x after the register-block reset", value));

    write_register(REG_STROBE_CONTROL, 32'h1);
    set_up_transceivers();
    write_register(REG_RESET_CONTROL, 32'h1 << RESET_DSP);
    write_register(REG_IRQ_ENABLE, 32'h3F);
    wait_for_status(32'd1 << STATUS_ALIGNED, "slot timer aligned again");
    write_register(REG_STROBE_CONTROL, (strobe_control >= 0) ? 32'(strobe_control) : 32'h3);
    find_slot_map();
    shift = old_base - (count_at_reference - strobe_at_reference);
    first_slot_count -= shift;
    summary_slot = '{-1, -1, -1, -1};
    resume = first_slot_count + resume_slot;
    result($sformatf("restart %0d %0d", longint'(lost_at * 1000.0), shift));
    note($sformatf("slot count %0d slots behind the one before the lock loss", shift));

    wait_for_status((32'd1 << STATUS_CORE_LOCK) | (32'd1 << STATUS_A_LOCKED) | (32'd1 << STATUS_B_LOCKED) |
                    (32'd1 << STATUS_ALIGNED) | (32'd1 << STATUS_LINK), "locked again");
    if (boundary(resume) < $realtime + 300000.0) begin
      fail($sformatf("slot %0d starts too soon after the restart", resume));
      return;
    end
    commit_set_in_force(resume, shift);
    clear_counts();

    wait_until(boundary(resume - 1) + 100000.0 + tag_delay());
    write_register(REG_RESET_CONTROL, 32'h0);
    set_up_ethernet();
    if ($realtime > boundary(resume) - 20000.0) fail($sformatf("datapath released too late for slot %0d", resume));
    note("datapath released again");
  endtask

  // The set in force at the old count of slot `resume`, committed for `resume`
  task automatic commit_set_in_force(input longint resume, input longint shift);
    longint chosen;
    logic [31:0] data;
    chosen = -1;
    foreach (set_slot[k]) begin
      if (set_slot[k] <= resume + shift && set_slot[k] > chosen) chosen = set_slot[k];
      if (set_slot[k] > resume + shift) fail("a parameter set falls due after the restart");
    end
    if (chosen < 0) begin
      fail("no parameter set in force at the restart");
      return;
    end
    foreach (set_slot[k]) begin
      if (set_slot[k] == chosen) begin
        data = set_data[k];
        if (set_address[k] == REG_SLOT_OFFSET) data += 32'(shift);
        if (set_address[k] == REG_SET_SLOT) data = 32'(resume);
        write_register(set_address[k], data);
      end
    end
  endtask

  task automatic send_to_receiver(input int good, input int bad);
    logic [7:0] body [];
    body = new [60];
    foreach (body[k]) body[k] = 8'(k + 1);
    for (int k = 0; k < 6; k++) body[k] = 8'hFF;
    for (int k = 0; k < good + bad; k++) phy.send(body, k >= good);
  endtask

  // Parameter sets go in when the queue has room: a set is committed two slots
  // ahead of its effective slot, or at once when that time has passed.
  task automatic commit_sets();
    int k;
    k = 0;
    while (k < set_slot.size()) begin
      longint slot;
      slot = set_slot[k];
      wait_until(boundary(slot - 2) + 20000.0);
      while (k < set_slot.size() && set_slot[k] == slot) begin
        write_register(set_address[k], set_data[k]);
        k++;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Bring-up

  task automatic wait_for_register_port();
    logic [31:0] value;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(REG_ID, value);
      if (value == ID_VALUE) begin
        note("register port answers");
        return;
      end
      #1000;
    end
    fail("register port never answered with its ID");
  endtask

  task automatic check_registers();
    logic [31:0] value;
    int checked;
    checked = 0;
    foreach (check_kind[k]) begin
      if (check_kind[k] == "write") write_register(check_address[k], check_data[k]);
      else if (check_kind[k] == "loop") set_sram_loop(check_address[k][0], real'(check_data[k]) / 1000.0);
      else begin
        read_register(check_address[k], value);
        checked++;
        if ((value & check_mask[k]) != (check_data[k] & check_mask[k]))
          fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", check_address[k], value,
                         check_data[k], check_mask[k]));
      end
    end
    if (checked > 0) result($sformatf("register_checks %0d", checked));
  endtask

  // SRAM clock loop delay in ns, side 0 A and 1 B
  task automatic set_sram_loop(input logic side, input real delay);
    if (side) sram_b_loop = delay;
    else sram_a_loop = delay;
    note($sformatf("SRAM %s clock loop delay %0.3f ns", side ? "b" : "a", delay));
  endtask

  task automatic set_up_transceivers();
    for (int side = 0; side < 2; side++) begin
      write_register(xcvr_base(side) + XCVR_TRAINING_ON, MODEL_TRAINING_ON);
      write_register(xcvr_base(side) + XCVR_TRAINING_OFF, MODEL_TRAINING_OFF);
      write_register(xcvr_base(side) + XCVR_SPI_CONTROL, 32'(MODEL_WORD_BITS) | (32'(XCVR_SPI_HALF_PERIOD) << 8));
      write_register(xcvr_base(side) + XCVR_SAMPLE_OFFSET, 32'(sample_offset[side]));
    end
  endtask

  task automatic wait_for_status(input logic [31:0] wanted, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(REG_STATUS, status);
      if ((status & wanted) == wanted) begin
        note($sformatf("%s, STATUS %08x", what, status));
        return;
      end
      #10000;
    end
    fail($sformatf("not %s after 4 ms, STATUS %08x", what, status));
    report_transceivers();
  endtask

  task automatic report_transceivers();
    for (int side = 0; side < 2; side++) begin
      logic [31:0] value [4];
      read_register(xcvr_base(side) + XCVR_STATUS, value[0]);
      read_register(xcvr_base(side) + XCVR_TRAINING, value[1]);
      read_register(xcvr_base(side) + XCVR_LOCK_LOSSES, value[2]);
      read_register(xcvr_base(side) + XCVR_SPI_COMMAND, value[3]);
      note($sformatf("transceiver %s: XCVR_STATUS %08x XCVR_TRAINING %08x LOCK_LOSSES %08x SPI_COMMAND %08x",
                     side ? "b" : "a", value[0], value[1], value[2], value[3]));
    end
    note($sformatf("models: a training %0d on %0d off %0d words %0d, b training %0d on %0d off %0d words %0d",
                   xcvr_a.training, xcvr_a.training_on_words, xcvr_a.training_off_words, xcvr_a.spi_words,
                   xcvr_b.training, xcvr_b.training_on_words, xcvr_b.training_off_words, xcvr_b.spi_words));
  endtask

  // The slot count is read well inside a slot, so the strobe that started it is known
  task automatic find_slot_map();
    logic [31:0] count;
    longint strobe;
    realtime read_at;
    strobe = oscillator.strobe_at($realtime);
    if ($realtime + 20000.0 > oscillator.strobe_time(strobe + 1)) strobe++;
    wait_until(oscillator.strobe_time(strobe) + 20000.0);
    read_at = $realtime;
    read_register(REG_SLOT_COUNT, count);
    count_at_reference = count;
    strobe_at_reference = oscillator.strobe_at(read_at);
    slot_map_known = 1'b1;
    note($sformatf("slot count %0d at strobe %0d", count, strobe_at_reference));
  endtask

  // A mailbox read of each transceiver's identifier register
  task automatic check_mailbox();
    logic [31:0] value;
    for (int side = 0; side < 2; side++) begin
      write_register(xcvr_base(side) + XCVR_SPI_WRITE_DATA, 32'h0080_0000);
      write_register(xcvr_base(side) + XCVR_SPI_COMMAND, 32'h1);
      value = 32'h1;
      for (int attempt = 0; attempt < 20 && value[0]; attempt++) begin
        #2000;
        read_register(xcvr_base(side) + XCVR_SPI_COMMAND, value);
      end
      if (value[0]) fail($sformatf("transceiver %s mailbox word still waiting after 150 us", side ? "b" : "a"));
      read_register(xcvr_base(side) + XCVR_SPI_READ_DATA, value);
      if (value[15:0] != 16'h0C5A) fail($sformatf("transceiver %s mailbox read gave %08x", side ? "b" : "a", value));
    end
  endtask

  // counts and flags of the bring-up are cleared, so the run's own remain
  task automatic clear_counts();
    logic [31:0] value;
    read_register(REG_STROBE_STATUS, value);
    read_register(xcvr_base(0) + XCVR_LOCK_LOSSES, value);
    read_register(xcvr_base(1) + XCVR_LOCK_LOSSES, value);
    write_register(REG_IRQ_STATUS, 32'h3F);
    check_registers_reset("after the bring-up cleared it");
  endtask

  task automatic set_up_ethernet();
    logic [31:0] value;
    write_register(ETH_BASE + ETH_DESTINATION_HIGH, 32'(destination[47:32]));
    write_register(ETH_BASE + ETH_DESTINATION_LOW, destination[31:0]);
    write_register(ETH_BASE + ETH_SOURCE_HIGH, 32'(source[47:32]));
    write_register(ETH_BASE + ETH_SOURCE_LOW, source[31:0]);
    write_register(ETH_BASE + ETH_TX_GAP, 32'h0);
    write_register(ETH_BASE + ETH_CONTROL, 32'h1);
  endtask

  // MDIO read of the PHY identifier through the Ethernet registers
  task automatic check_mdio();
    logic [31:0] value;
    write_register(ETH_BASE + ETH_MDIO_COMMAND, 32'h8000_0000 | (32'd1 << 21) | (32'd2 << 16));
    for (int attempt = 0; attempt < 20; attempt++) begin
      #10000;
      read_register(ETH_BASE + ETH_MDIO_STATUS, value);
      if (!value[31]) break;
    end
    if (value[31] || value[15:0] != 16'h0141) fail($sformatf("MDIO read of PHY register 2 gave %08x", value));
    result($sformatf("mdio_id %04x", value[15:0]));
  endtask

  // IRQ_N is low exactly while an enabled IRQ_STATUS bit is set
  task automatic check_interrupt();
    logic [31:0] status, enable;
    read_register(REG_IRQ_STATUS, status);
    read_register(REG_IRQ_ENABLE, enable);
    if (payload_irq_n != !(|(status[5:0] & enable[5:0])))
      fail($sformatf("IRQ_N is %b with IRQ_STATUS %02x and IRQ_ENABLE %02x", payload_irq_n, status[5:0], enable[5:0]));
  endtask

  task automatic finish_run();
    log_register("status", REG_STATUS);
    log_register("strobe_status", REG_STROBE_STATUS);
    log_register("irq_status", REG_IRQ_STATUS);
    check_interrupt();
    check_registers_reset("at the end of the run");
    result($sformatf("event_checks %0d", event_checks));
    log_register("set_status", REG_SET_STATUS);
    log_register("lock_losses_a", xcvr_base(0) + XCVR_LOCK_LOSSES);
    log_register("lock_losses_b", xcvr_base(1) + XCVR_LOCK_LOSSES);
    log_register("frame_errors_a", xcvr_base(0) + XCVR_FRAME_ERRORS);
    log_register("frame_errors_b", xcvr_base(1) + XCVR_FRAME_ERRORS);
    log_register("datapath_drops_a", xcvr_base(0) + XCVR_DATAPATH_DROPS);
    log_register("datapath_drops_b", xcvr_base(1) + XCVR_DATAPATH_DROPS);
    log_register("search_events_a", xcvr_base(0) + XCVR_SEARCH_EVENTS);
    log_register("search_events_b", xcvr_base(1) + XCVR_SEARCH_EVENTS);
    log_register("last_close_a", xcvr_base(0) + XCVR_LAST_CLOSE);
    log_register("last_close_b", xcvr_base(1) + XCVR_LAST_CLOSE);
    log_register("tx_frames", ETH_BASE + ETH_TX_FRAMES);
    log_register("tx_dropped_candidates", ETH_BASE + ETH_TX_DROPPED_CANDIDATES);
    log_register("tx_dropped_summaries", ETH_BASE + ETH_TX_DROPPED_SUMMARIES);
    log_register("tx_discarded", ETH_BASE + ETH_TX_DISCARDED);
    log_register("rx_frames", ETH_BASE + ETH_RX_FRAMES);
    log_register("rx_fcs_errors", ETH_BASE + ETH_RX_FCS_ERRORS);

    probes.report(results);
    result($sformatf("occupancy_end %s", probes.occupancy()));
    result($sformatf("phy_frames %0d", phy.frames));
    result($sformatf("phy_sent %0d", phy.sent_frames));
    result($sformatf("phy_cut %0d", phy.cut_frames));
    result($sformatf("sram_a %0d reads %0d writes %0d idles %0d turnarounds %0d injected", sram_a.reads, sram_a.writes,
                     sram_a.idles, sram_a.turnarounds, sram_a.injected));
    result($sformatf("sram_b %0d reads %0d writes %0d idles %0d turnarounds %0d injected", sram_b.reads, sram_b.writes,
                     sram_b.idles, sram_b.turnarounds, sram_b.injected));
    result($sformatf("xcvr_a training_on %0d training_off %0d words %0d", xcvr_a.training_on_words,
                     xcvr_a.training_off_words, xcvr_a.spi_words));
    result($sformatf("xcvr_b training_on %0d training_off %0d words %0d", xcvr_b.training_on_words,
                     xcvr_b.training_off_words, xcvr_b.spi_words));
    result($sformatf("end_ps %0d", longint'($realtime * 1000.0)));

    errors += xcvr_a.errors + xcvr_b.errors + sram_a.errors + sram_b.errors + phy.errors + payload.errors + probes.errors;
    result($sformatf("errors %0d", errors));
    $fclose(results);
    $fclose(phy.file);
    probes.close();
    $display("TB DONE errors %0d frames %0d candidates %0d summaries %0d", errors, phy.frames,
             candidate_frames[0] + candidate_frames[1] + candidate_frames[2] + candidate_frames[3],
             summary_frames[0] + summary_frames[1] + summary_frames[2] + summary_frames[3]);
  endtask

  task automatic log_occupancy();
    for (longint count = first_slot_count; count <= last_slot() + tail_slots; count++) begin
      wait_until(boundary(count));
      result($sformatf("occupancy %0d %s", count, probes.occupancy()));
    end
  endtask

  task automatic start_events();
    for (int k = 0; k < event_slot.size(); k++) begin
      automatic int index = k;
      fork
        begin
          wait_until(boundary(first_slot_count + event_slot[index]) + SAMPLE_PERIOD * event_sample[index]);
          run_event(event_command[index]);
        end
      join_none
    end
  endtask

  // Until every beam has sent the summary of the last slot, or the deadline of the last slot has passed
  task automatic wait_for_end();
    realtime finish_at;
    finish_at = boundary(last_slot() + 1) + 2.0e6 + 50000.0;
    if (tail_slots < 5) finish_at = boundary(last_slot() + 1 + tail_slots);
    while (!all_summaries_in() && $realtime < finish_at) #(1000.0);
    #(20000.0);
    note("run complete");
  endtask

  // ------------------------------------------------------------------------
  // Run

  initial begin
    realtime release_at, stream_at;

    void'($value$plusargs("run=%s", run_folder));
    read_configuration();
    results = $fopen({run_folder, "/tb_results.txt"}, "w");
    phy.file = $fopen({run_folder, "/frames_raw.hex"}, "w");
    probes.open({run_folder, "/anchors.txt"});
    xcvr_a.load({run_folder, "/transceiver_a.hex"}, 0);
    xcvr_b.load({run_folder, "/transceiver_b.hex"}, 2);
    note($sformatf("streams of %0d and %0d samples", xcvr_a.stream_length, xcvr_b.stream_length));

    wait_for_register_port();
    outputs_checked = 1'b1;
    begin
      logic [31:0] value;
      read_register(REG_VERSION, value);
      if (value != VERSION_VALUE) fail($sformatf("VERSION reads %08x", value));
    end

    if (registers_only) begin
      check_power_up_interrupt();
      check_registers();
      finish_run();
      $finish;
    end
    check_registers();

    // The captures wait in reset until their training words are set, and the
    // datapath until the slot before the first. The slot timer aligns at the
    // first strobe and then counts consistent strobes as the scenario asks.
    write_register(REG_RESET_CONTROL, (32'h1 << RESET_CAP_A) | (32'h1 << RESET_CAP_B) | (32'h1 << RESET_DSP));
    write_register(REG_STROBE_CONTROL, 32'h1);
    check_power_up_interrupt();
    set_up_transceivers();
    write_register(REG_RESET_CONTROL, 32'h1 << RESET_DSP);
    write_register(REG_IRQ_ENABLE, 32'h3F);
    wait_for_status(32'd1 << STATUS_ALIGNED, "slot timer aligned");
    write_register(REG_STROBE_CONTROL, (strobe_control >= 0) ? 32'(strobe_control) : 32'h3);
    find_slot_map();
    if (boundary(first_slot_count - 1) < $realtime + 50000.0) begin
      fail($sformatf("slot %0d starts too soon after the slot timer aligned", first_slot_count));
      finish_run();
      $finish;
    end
    wait_for_status((32'd1 << STATUS_CORE_LOCK) | (32'd1 << STATUS_ETH_LOCK) | (32'd1 << STATUS_A_LOCKED) |
                    (32'd1 << STATUS_B_LOCKED) | (32'd1 << STATUS_ALIGNED) | (32'd1 << STATUS_LINK), "locked");
    if (boundary(first_slot_count) < $realtime + 20000.0) begin
      fail($sformatf("slot %0d has started before both transceivers were locked", first_slot_count));
      finish_run();
      $finish;
    end

    // streams: sample first_boundary of each file at the pins SAMPLE_OFFSET samples after its slot starts
    stream_at = boundary(first_slot_count);
    xcvr_a.start_stream(stream_at + SAMPLE_PERIOD * sample_offset[0], first_boundary);
    xcvr_b.start_stream(stream_at + SAMPLE_PERIOD * sample_offset[1], first_boundary);
    if (realign_slot >= 0) plan_realign();
    for (int k = 0; k < strobe_fault_slot.size(); k++)
      oscillator.add_fault(strobe_at_reference + (first_slot_count + strobe_fault_slot[k] - count_at_reference),
                           strobe_fault_shift[k]);
    for (longint count = first_slot_count - 1; count <= last_slot() + tail_slots; count++)
      result($sformatf("boundary %0d %0d", count, longint'(boundary(count) * 1000.0)));
    result($sformatf("sample_number_at_stream a %0d", xcvr_a.stream_start));
    result($sformatf("sample_number_at_stream b %0d", xcvr_b.stream_start));

    fork
      commit_sets();
    join_none

    clear_counts();

    release_at = boundary(first_slot_count - 1) + 100000.0 + tag_delay();
    wait_until(release_at);
    write_register(REG_RESET_CONTROL, 32'h0);
    set_up_ethernet();
    note("datapath released");
    if ($realtime > boundary(first_slot_count) - 20000.0)
      fail($sformatf("datapath released too late for slot %0d", first_slot_count));
    check_mdio();
    check_mailbox();

    fork
      log_occupancy();
    join_none
    start_events();

    wait_for_end();

    finish_run();
    $finish;
  end

  // A run that hangs is cut off by the wall-clock limit of run_top.py, and here in simulated time
  initial begin
    real limit_ms;
    limit_ms = 40.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    $display("ERROR tb_top: simulated time limit of %0.1f ms reached", limit_ms);
    $display("TB DONE errors %0d (time limit)", errors + 1);
    $finish;
  end

endmodule
