// Both capture sides against transceiver models, with lock losses, outages and each reset alone
`timescale 1ns / 1ps
module capture_tb;
  import tb_support_pkg::*;
  import cetara_pkg::*;

  // shortened training, as the unit document allows
  localparam int SETTLE_CYCLES = 8;
  localparam int OBSERVE_CYCLES = 32;
  localparam int CHECK_CYCLES = 256;
  localparam int VERIFY_CYCLES = 128;

  // settings
  int unsigned random_seed = 1;
  string       scenario = "traffic";
  string       log_directory = ".";
  string       schedule_file = "schedule.txt";
  int          slot_cycles = 8192;
  int unsigned first_slot = 32'hFFFF_FFFA;

  // dsp_clk
  logic dsp_clk = 1'b0;
  longint unsigned dsp_cycle = 0;

  initial forever #4.069 dsp_clk = ~dsp_clk;

  always @(posedge dsp_clk) dsp_cycle <= dsp_cycle + 1;

  // slot timer
  logic [31:0] slot_count;
  int          slot_phase = 0;
  int          boundaries = 0;
  int          events_file;

  // The boundary is taken at the dsp edge where the count changes.
  realtime boundary_time = 0;

  always @(posedge dsp_clk) begin
    if (slot_phase == slot_cycles - 1) begin
      slot_phase <= 0;
      slot_count <= slot_count + 1'b1;
      boundaries <= boundaries + 1;
      boundary_time = $realtime;
      if (events_file != 0) $fdisplay(events_file, "boundary %0d %0.3f", slot_count + 1'b1, $realtime);
    end else begin
      slot_phase <= slot_phase + 1;
    end
  end

  // strobe fault level, changed in the middle of a slot only
  logic strobe_fault = 1'b0;

  always @(posedge dsp_clk) if (slot_phase == slot_cycles / 2) strobe_fault <= (slot_count % 5) == 2;

  // resets and sequence controls
  logic [1:0] capture_reset = 2'b11;
  logic [1:0] datapath_reset = 2'b11;
  logic       monitor_reset = 1'b1;
  logic [1:0] lock_losses_clear = '0;
  logic [1:0] stray_sent = '0;
  logic [1:0] clock_stopped = '0;
  logic [1:0] frame_broken = '0;

  // parameter sets from the schedule file
  localparam int MAX_SETS = 16;
  int             set_count = 0;
  logic [31:0]    set_effective [MAX_SETS];
  logic [31:0]    set_offset [MAX_SETS];
  beam_params_t   set_beams [MAX_SETS][4];

  // Lines "set <effective slot> <slot offset>", each followed by four lines "beam <frequency>
  // <ramp> <offset step> <drift step> <offset bins> <enable> <threshold> <phase gain>
  // <frequency gain> <LLR offset>"; "#" starts a comment line.
  task automatic read_schedule();
    int fd, fields, beam;
    string line;
    longint value [10];
    fd = $fopen(schedule_file, "r");
    if (fd == 0) begin
      error("SCHEDULE", $sformatf("cannot open %s", schedule_file));
      return;
    end
    beam = 4;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if (line.substr(0, 3) == "set ") begin
        fields = $sscanf(line, "set %d %d", value[0], value[1]);
        if (fields != 2 || beam != 4 || set_count == MAX_SETS) error("SCHEDULE", {"bad line: ", line});
        set_effective[set_count] = value[0][31:0];
        set_offset[set_count] = value[1][31:0];
        set_count++;
        beam = 0;
      end else if (line.substr(0, 4) == "beam " && beam < 4) begin
        fields = $sscanf(line, "beam %d %d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3],
                         value[4], value[5], value[6], value[7], value[8], value[9]);
        if (fields != 10) error("SCHEDULE", {"bad line: ", line});
        set_beams[set_count - 1][beam] = '{
          doppler_frequency: value[0][47:0], doppler_ramp: value[1][31:0], offset_step: value[2][15:0],
          drift_step: value[3][15:0], offset_bins: value[4][3:0], enable: value[5][0],
          threshold: value[6][15:0], loop_gain_phase: value[7][3:0], loop_gain_frequency: value[8][3:0],
          llr_offset: value[9][7:0]};
        beam++;
      end else begin
        error("SCHEDULE", {"unexpected line: ", line});
      end
    end
    $fclose(fd);
    if (set_count == 0 || beam != 4) error("SCHEDULE", "no complete parameter set read");
  endtask

  // The set in force for a slot is the last one in the file whose effective slot has been
  // reached, counting modulo 2**32 as the checker does.
  function automatic int set_in_force(input logic [31:0] slot);
    int found;
    logic [31:0] distance;
    found = 0;
    for (int k = 0; k < set_count; k++) begin
      distance = slot - set_effective[k];
      if (!distance[31]) found = k;
    end
    return found;
  endfunction

  // per-side signals
  logic [1:0]             xcvr_clock, xcvr_frame;
  logic [1:0][11:0]       xcvr_data;
  logic [1:0]             training_mode = 2'b00;
  int unsigned            sample_number [2];
  logic [1:0][11:0]       sample_offset;
  logic [1:0][23:0]       training_pattern;

  logic [1:0]             pattern_request, pattern_on, pattern_sent, word_sent;
  logic [1:0]             locked, training, clock_ok, frame_ok, overflow;
  logic [1:0][11:0]       clock_count;
  logic [1:0][6:0]        chosen_tap, edge_first, edge_last;
  logic [1:0][3:0]        edge_pairs;
  logic [1:0][7:0]        attempts;
  logic [1:0][15:0]       frame_errors;
  logic [1:0]             lock_lost;
  logic [1:0][15:0]       lock_losses;
  logic [1:0][1:0][31:0]  query_slot;
  beam_params_t [1:0][1:0] query_params;
  logic [1:0][1:0][31:0]  query_slot_offset, query_effective_slot;
  logic [1:0][1:0]        out_valid, out_first, out_abort;
  logic [1:0][1:0][13:0]  out_i, out_q;
  slot_bundle_t [1:0][1:0] out_bundle;

  int lock_lost_pulses [2] = '{0, 0};
  int expected_lock_losses [2] = '{0, 0};
  int locks [2] = '{0, 0};

  // expected training result of each side, set by the scenario
  int expected_tap [2];
  int expected_edge_low [2];
  int expected_edge_high [2];
  int expected_edge_pairs [2];

  for (genvar s = 0; s < 2; s++) begin : side
    xcvr_lvds_model #(.SIDE(s)) transceiver (
      .clock(xcvr_clock[s]),
      .frame(xcvr_frame[s]),
      .data(xcvr_data[s]),
      .training_mode(training_mode[s]),
      .pattern(training_pattern[s]),
      .clock_stopped(clock_stopped[s]),
      .frame_broken(frame_broken[s]),
      .sample_number(sample_number[s])
    );

    capture_side #(
      .BEAM_BASE(2'(2 * s)),
      .SETTLE_CYCLES(SETTLE_CYCLES),
      .OBSERVE_CYCLES(OBSERVE_CYCLES),
      .CHECK_CYCLES(CHECK_CYCLES),
      .VERIFY_CYCLES(VERIFY_CYCLES)
    ) dut (
      .cap_clk(xcvr_clock[s]),
      .lvds_frame(xcvr_frame[s]),
      .lvds_data(xcvr_data[s]),
      .dsp_clk(dsp_clk),
      .capture_reset(capture_reset[s]),
      .monitor_reset(monitor_reset),
      .datapath_reset(datapath_reset[s]),
      .slot_count(slot_count),
      .strobe_fault(strobe_fault),
      .sample_offset(sample_offset[s]),
      .training_pattern(training_pattern[s]),
      .pattern_request(pattern_request[s]),
      .pattern_on(pattern_on[s]),
      .pattern_sent(pattern_sent[s]),
      .locked(locked[s]),
      .training(training[s]),
      .clock_ok(clock_ok[s]),
      .frame_ok(frame_ok[s]),
      .overflow(overflow[s]),
      .clock_count(clock_count[s]),
      .chosen_tap(chosen_tap[s]),
      .edge_first(edge_first[s]),
      .edge_last(edge_last[s]),
      .edge_pairs(edge_pairs[s]),
      .attempts(attempts[s]),
      .frame_errors(frame_errors[s]),
      .lock_lost(lock_lost[s]),
      .lock_losses(lock_losses[s]),
      .lock_losses_clear(lock_losses_clear[s]),
      .query_slot(query_slot[s]),
      .query_params(query_params[s]),
      .query_slot_offset(query_slot_offset[s]),
      .query_effective_slot(query_effective_slot[s]),
      .out_valid(out_valid[s]),
      .out_first(out_first[s]),
      .out_abort(out_abort[s]),
      .out_i(out_i[s]),
      .out_q(out_q[s]),
      .out_bundle(out_bundle[s])
    );

    assign pattern_sent[s] = word_sent[s] | stray_sent[s];

    // Transceiver SPI master: a word takes 20 to 200 cycles, then pattern_sent pulses once.
    // The transceiver changes mode when the word has left, whether or not the request is
    // still shown by then.
    int  word_cycles = 0;
    bit  word_on;
    bit  accepted_before = 1'b0;
    bit  request_before = 1'b0;
    bit  on_before = 1'b0;
    int  words_on = 0;
    int  words_off = 0;

    always @(posedge dsp_clk) begin
      if (pattern_request[s] && !training[s] && !locked[s])
        error("PATTERN_DOWN", $sformatf("side %0d shows a pattern request while held in reset", s));
      if (!pattern_request[s] && pattern_on[s])
        error("PATTERN_ON", $sformatf("side %0d pattern_on high without a request", s));
      if (pattern_request[s] && request_before && pattern_on[s] != on_before)
        error("PATTERN_ON", $sformatf("side %0d pattern_on changed during a request", s));
      if (accepted_before && pattern_request[s])
        error("PATTERN_FALL", $sformatf("side %0d request still high the cycle after pattern_sent", s));
      if (locked[s] && training_mode[s])
        error("LOCK_MODE", $sformatf("side %0d locked while its transceiver sends the pattern", s));

      accepted_before = pattern_sent[s] && pattern_request[s];
      request_before = pattern_request[s];
      on_before = pattern_on[s];

      word_sent[s] <= 1'b0;
      if (word_cycles > 0) begin
        word_cycles--;
        if (word_cycles == 0) begin
          word_sent[s] <= 1'b1;
          training_mode[s] <= word_on;
          if (word_on) words_on++;
          else words_off++;
        end
      end else if (pattern_request[s] && !accepted_before) begin
        word_cycles = int'(between(20, 200));
        word_on = pattern_on[s];
      end
    end

    // Lookup answers come 1 to 3 cycles after a query change and are random before that.
    logic [1:0][31:0] query_before;
    int               answer_wait [2] = '{0, 0};

    always @(posedge dsp_clk) begin
      for (int b = 0; b < 2; b++) begin
        int found;
        if (query_slot[s][b] !== query_before[b]) begin
          logic [159:0] noise;
          noise = {next(), next(), next(), next(), next()};
          answer_wait[b] = int'(below(3));
          query_params[s][b] <= noise[$bits(beam_params_t)-1:0];
          query_slot_offset[s][b] <= next();
          query_effective_slot[s][b] <= next();
        end else if (answer_wait[b] > 0) begin
          answer_wait[b]--;
        end else begin
          found = set_in_force(query_slot[s][b]);
          query_params[s][b] <= set_beams[found][2 * s + b];
          query_slot_offset[s][b] <= set_offset[found];
          query_effective_slot[s][b] <= set_effective[found];
        end
        query_before[b] = query_slot[s][b];
      end
    end

    // Output log and reset rules. The samples, bundles and anchors in the log are checked
  // against the model by tests/unit/test_capture.py.
    int  output_file;
    bit  datapath_reset_before = 1'b0;
    bit  locked_before = 1'b0;

    always @(posedge dsp_clk) begin
      if (datapath_reset[s] && (out_valid[s] != 0 || out_first[s] != 0 || out_abort[s] != 0))
        error("RESET_OUTPUT", $sformatf("side %0d output moved during datapath_reset", s));
      if (output_file != 0) begin
        if (datapath_reset[s] && !datapath_reset_before) $fdisplay(output_file, "reset %0d", dsp_cycle);
        if (locked[s] && !locked_before) $fdisplay(output_file, "up %0d", dsp_cycle);
        if (!locked[s] && locked_before) $fdisplay(output_file, "down %0d", dsp_cycle);
        for (int b = 0; b < 2; b++) begin
          if (out_first[s][b] && !out_valid[s][b])
            error("FIRST_VALID", $sformatf("side %0d beam %0d out_first without out_valid", s, b));
          if (out_first[s][b])
            $fdisplay(output_file, "first %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                      b, dsp_cycle, out_bundle[s][b].beam, out_bundle[s][b].slot_count,
                      out_bundle[s][b].slot_number, out_bundle[s][b].anchor, out_bundle[s][b].flags,
                      out_bundle[s][b].enable, out_bundle[s][b].offset_step, out_bundle[s][b].drift_step,
                      out_bundle[s][b].offset_bins, out_bundle[s][b].threshold,
                      out_bundle[s][b].loop_gain_phase, out_bundle[s][b].loop_gain_frequency,
                      out_bundle[s][b].llr_offset, sample_number[s], strobe_fault);
          if (out_valid[s][b])
            $fdisplay(output_file, "v %0d %0d %0d", b, $signed(out_i[s][b]), $signed(out_q[s][b]));
          if (out_abort[s][b]) $fdisplay(output_file, "abort %0d %0d", b, dsp_cycle);
        end
      end
      datapath_reset_before = datapath_reset[s];
      locked_before = locked[s];
    end

    // lock supervision
    always @(posedge dsp_clk) begin
      if (lock_lost[s]) lock_lost_pulses[s]++;
      if (locked[s] && !locked_before) locks[s]++;
    end

    // training result, from a few cycles after lock until it ends
    int locked_cycles = 0;

    always @(posedge dsp_clk) begin
      locked_cycles = locked[s] ? locked_cycles + 1 : 0;
      if (!locked[s] && (chosen_tap[s] != 0 || edge_first[s] != 0 || edge_last[s] != 0 || edge_pairs[s] != 0))
        error("RESULT_UNLOCKED", $sformatf("side %0d shows a training result while not locked", s));
      if (locked_cycles == 4) begin
        if (int'(chosen_tap[s]) != expected_tap[s])
          error("TAP", $sformatf("side %0d chose tap %0d, expected %0d", s, chosen_tap[s], expected_tap[s]));
        if (int'(edge_pairs[s]) != expected_edge_pairs[s])
          error("EDGES", $sformatf("side %0d found %0d edges, expected %0d", s, edge_pairs[s],
                                   expected_edge_pairs[s]));
        if (int'(edge_first[s]) < expected_edge_low[s] - 1 || int'(edge_first[s]) > expected_edge_low[s] + 1
            || int'(edge_last[s]) < expected_edge_high[s] - 1 || int'(edge_last[s]) > expected_edge_high[s] + 1)
          error("EDGES", $sformatf("side %0d edges at taps %0d to %0d, expected %0d to %0d", s, edge_first[s],
                                   edge_last[s], expected_edge_low[s], expected_edge_high[s]));
        if (attempts[s] != 0)
          error("ATTEMPTS", $sformatf("side %0d needed %0d failed checks with clean inputs", s, attempts[s]));
        if (clock_ok[s] !== 1'b1 || frame_ok[s] !== 1'b1)
          error("STATUS", $sformatf("side %0d locked with clock_ok %0b frame_ok %0b", s, clock_ok[s], frame_ok[s]));
        $display("side %0d locked at %0.1f us: tap %0d, edges %0d to %0d on %0d pairs, %0d cycles in the last window",
                 s, $realtime / 1000.0, chosen_tap[s], edge_first[s], edge_last[s], edge_pairs[s], clock_count[s]);
      end
      if (locked_cycles > 2048 && !clock_stopped[s] && (clock_count[s] < 510 || clock_count[s] > 514))
        error("CLOCK_COUNT", $sformatf("side %0d counts %0d transceiver cycles a window", s, clock_count[s]));
    end

    // launches of beam-0 samples shortly after each boundary, for the tag delay check
    int launch_file;

    // A launch up to four cycles ahead of the boundary can still be the first sample.
    always @(posedge xcvr_clock[s]) begin
      if (launch_file != 0 && (transceiver.cycle & 1) == 0
          && ($realtime - boundary_time < (2.0 * sample_offset[s] + 16.0) * 16.276
              || boundary_time + slot_cycles * 8.138 - $realtime < 4.0 * 16.276))
        $fdisplay(launch_file, "launch %0d %0d %0.3f", s, transceiver.cycle >> 1, $realtime);
    end
  end

  // sequence helpers
  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge dsp_clk);
  endtask

  task automatic wait_slot_fraction(input int slots, input int percent);
    int target;
    target = boundaries + slots;
    wait (boundaries >= target);
    wait_dsp(slot_cycles * percent / 100);
  endtask

  task automatic wait_locked(input int s, input real limit_us);
    realtime start;
    start = $realtime;
    while (!locked[s] && $realtime - start < limit_us * 1000.0) wait_dsp(64);
    if (!locked[s]) error("NOT_LOCKED", $sformatf("side %0d not locked within %0.0f us", s, limit_us));
  endtask

  task automatic check_losses(input string when);
    for (int s = 0; s < 2; s++) begin
      if (int'(lock_losses[s]) != expected_lock_losses[s])
        error("LOCK_LOSSES", $sformatf("%s: side %0d counts %0d losses, expected %0d", when, s, lock_losses[s],
                                       expected_lock_losses[s]));
      if (lock_lost_pulses[s] != expected_lock_losses[s])
        error("LOCK_LOST", $sformatf("%s: side %0d pulsed lock_lost %0d times, expected %0d", when, s,
                                     lock_lost_pulses[s], expected_lock_losses[s]));
    end
  endtask

  // The pairs of a side launch evenly between two delays, the frame pair at the last one.
  task automatic set_delays(input int s, input real first_ns, input real last_ns);
    real step;
    step = (last_ns - first_ns) / 12.0;
    for (int k = 0; k < 12; k++) begin
      if (s == 0) side[0].transceiver.data_delay_ns[k] = first_ns + step * k;
      else side[1].transceiver.data_delay_ns[k] = first_ns + step * k;
    end
    if (s == 0) side[0].transceiver.frame_delay_ns = last_ns;
    else side[1].transceiver.frame_delay_ns = last_ns;
  endtask

  // Expected edge taps: a pair's edge lies where its delayed transition crosses the
  // sampling edge half a period after the launch, in 25 ps taps.
  task automatic expect_edges(input int s, input real first_ns, input real last_ns);
    int low, high;
    low = int'($floor((8.138 - last_ns) / 0.025));
    high = int'($floor((8.138 - first_ns) / 0.025));
    if (high < 0 || low > 127) begin
      expected_edge_pairs[s] = 0;
      expected_edge_low[s] = 127;
      expected_edge_high[s] = 0;
      expected_tap[s] = 64;
    end else begin
      expected_edge_pairs[s] = 13;
      expected_edge_low[s] = low;
      expected_edge_high[s] = high;
      expected_tap[s] = (low + high >= 127) ? 0 : 127;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("log_directory=%s", log_directory));
    void'($value$plusargs("schedule=%s", schedule_file));
    void'($value$plusargs("slot_cycles=%d", slot_cycles));
    void'($value$plusargs("first_slot=%d", first_slot));
    seed(random_seed);
    slot_count = first_slot;
    read_schedule();

    events_file = $fopen({log_directory, "/events.txt"}, "w");
    side[0].output_file = $fopen({log_directory, "/outputs_0.txt"}, "w");
    side[1].output_file = $fopen({log_directory, "/outputs_1.txt"}, "w");
    side[0].launch_file = events_file;
    side[1].launch_file = events_file;
    if (events_file == 0 || side[0].output_file == 0 || side[1].output_file == 0)
      error("LOG", {"cannot write the logs in ", log_directory});

    // side A launches late in the bit and drifts fast, side B early and slow
    sample_offset[0] = 12'd5;
    sample_offset[1] = 12'd0;
    training_pattern[0] = 24'h555AAA;
    training_pattern[1] = 24'hC3A3C5;
    side[0].transceiver.ppm = 100.0;
    side[1].transceiver.ppm = -60.0;
    side[1].transceiver.drift_ppm_per_ms = -10.0;
    set_delays(0, 7.3, 7.9);
    set_delays(1, 5.3, 5.84);
    expect_edges(0, 7.3, 7.9);
    expect_edges(1, 5.3, 5.84);

    if (scenario == "centred") begin
      set_delays(0, 3.9, 4.2);
      expect_edges(0, 3.9, 4.2);
    end else if (scenario == "spread") begin
      // one data pair 3 ns after the others, past the sampling edge
      set_delays(0, 5.3, 5.84);
      side[0].transceiver.data_delay_ns[11] = 8.3;
    end

    // power-up: dsp resets first, then the captures
    repeat (20) @(negedge dsp_clk);
    monitor_reset = 1'b0;
    datapath_reset = 2'b00;
    wait_dsp(30);
    #1.001 capture_reset = 2'b00;

    if (scenario == "spread") begin
      wait_dsp(60000);
      if (locked[0]) error("SPREAD_LOCKED", "side 0 locked with a pair one bit away from the others");
      if (attempts[0] < 3) error("ATTEMPTS", $sformatf("side 0 failed only %0d checks", attempts[0]));
      if (side[0].words_on < 3) error("RETRAIN", "side 0 did not restart training after failed checks");
      $display("spread pairs: side 0 failed %0d checks in %0d training words, never locked",
               attempts[0], side[0].words_on);
    end else begin
      wait_locked(0, 300.0);
      wait_locked(1, 300.0);
    end

    if (scenario == "traffic") begin
      wait_slot_fraction(4, 40);
      check_losses("before the frame loss");

      // side A loses its frame and relocks while B runs on
      @(posedge xcvr_clock[0]);
      frame_broken[0] = 1'b1;
      repeat (6) @(posedge xcvr_clock[0]);
      frame_broken[0] = 1'b0;
      expected_lock_losses[0]++;
      wait_dsp(500);
      if (locked[0]) error("FRAME_LOSS", "side 0 still locked after six bad frames");
      wait_locked(0, 300.0);
      check_losses("after the frame loss");

      // side B's clock stops for four slots across the parameter change at the third boundary
      wait_slot_fraction(2, 30);
      clock_stopped[1] = 1'b1;
      wait_dsp(3000);
      if (locked[1] || clock_ok[1]) error("CLOCK_LOSS", "side 1 still locked or clock_ok after its clock stopped");
      expected_lock_losses[1]++;
      wait_slot_fraction(4, 0);
      clock_stopped[1] = 1'b0;
      wait_locked(1, 300.0);
      check_losses("after the clock stop");

      // capture_reset of side A alone, an asynchronous pulse of 100 ns
      wait_slot_fraction(1, 60);
      #3.3 capture_reset[0] = 1'b1;
      #100 capture_reset[0] = 1'b0;
      wait_dsp(10);
      if (locked[0]) error("CAPTURE_RESET", "side 0 still locked after capture_reset");
      wait_locked(0, 300.0);
      check_losses("after capture_reset");

      // datapath_reset of both sides, with the loss counts cleared in its first cycle after
      wait_slot_fraction(2, 45);
      // Sequence signals change on the falling edge, clear of every rising edge.
      @(negedge dsp_clk);
      datapath_reset = 2'b11;
      repeat (40) @(negedge dsp_clk);
      datapath_reset = 2'b00;
      lock_losses_clear = 2'b11;
      @(negedge dsp_clk);
      lock_losses_clear = 2'b00;
      expected_lock_losses = '{0, 0};
      wait_dsp(2);
      if (lock_losses[0] != 0 || lock_losses[1] != 0)
        error("LOCK_CLEAR", "lock_losses not cleared in the first cycle after datapath_reset");
      lock_lost_pulses = '{0, 0};
      if (!locked[0] || !locked[1]) error("DATAPATH_RESET", "a side lost lock over datapath_reset");
      wait_dsp(slot_cycles);
      if (!overflow[0] || !overflow[1]) error("OVERFLOW", "a side did not report the words refused in datapath_reset");

      // monitor_reset, with a stray pattern_sent in its first cycle after
      wait_slot_fraction(2, 70);
      @(negedge dsp_clk);
      monitor_reset = 1'b1;
      repeat (30) @(negedge dsp_clk);
      monitor_reset = 1'b0;
      stray_sent = 2'b11;
      @(negedge dsp_clk);
      stray_sent = 2'b00;
      wait_dsp(4);
      if (locked != 2'b00 || training != 2'b00) error("MONITOR_RESET", "a side did not go down on monitor_reset");
      wait_locked(0, 300.0);
      wait_locked(1, 300.0);
      check_losses("after monitor_reset");
      wait_slot_fraction(3, 10);
      if (frame_errors[0] != 0 || frame_errors[1] != 0)
        error("FRAME_ERRORS", "frame errors counted with clean frames");
    end else if (scenario != "spread") begin
      wait_slot_fraction(2, 10);
    end

    $display("capture %s: %0d boundaries, locks %0d and %0d, training words %0d and %0d on, %0d and %0d off",
             scenario, boundaries, locks[0], locks[1], side[0].words_on, side[1].words_on,
             side[0].words_off, side[1].words_off);
    $fclose(events_file);
    $fclose(side[0].output_file);
    $fclose(side[1].output_file);
    verdict();
    $finish;
  end

endmodule
