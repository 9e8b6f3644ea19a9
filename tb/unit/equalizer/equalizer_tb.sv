// Equalizer of one beam between a descriptor source, a grid SRAM read port and a framer
`timescale 1ns / 1ps
module equalizer_tb;
  import cetara_pkg::*;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);
  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_ELEMENTS = 200 * CANDIDATE_ELEMENTS;
  localparam int MAX_RESETS = 16;
  localparam int RECORD_BYTES = 812;

  // settings
  string       descriptor_file, element_file, reset_file, record_file, timing_file;
  int unsigned random_seed = 1;
  int unsigned element_gap = 0;        // percent chance of a gap before an element
  int unsigned read_stall = 0;         // percent of cycles with read_ready low
  int unsigned record_stall = 0;       // percent chance that a framer stall starts
  int unsigned record_stall_length = 1;
  int unsigned descriptor_gap = 0;     // idle cycles before each descriptor
  int unsigned close_lag = 0;          // cycles from a new slot's first descriptor to its close
  int unsigned return_depth = 0;       // return FIFO entries, 0 for no limit
  int unsigned max_cycles = 200000;
  logic [31:0] closed_start = '0;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #6.510 clk = ~clk;

  // ports
  logic        descriptor_valid = 1'b0;
  logic        descriptor_ready;
  descriptor_t descriptor = '0;
  logic [31:0] closed_slot_count = '0;
  logic        read_valid, read_ready = 1'b0;
  logic [31:0] read_slot_count;
  logic [3:0]  read_symbol;
  logic [9:0]  read_subcarrier;
  logic        element_valid = 1'b0, element_ready;
  logic [13:0] element_i = '0, element_q = '0;
  logic [1:0]  element_status = '0;
  logic        record_valid, record_ready = 1'b0;
  logic [7:0]  record_data;
  logic        record_first, record_last, record_kind;
  logic [31:0] record_slot_count;

  // CONTENDED puts the unit in a two-beam bank whose other beam competes for the engine
  parameter bit CONTENDED = 1'b0;

  if (CONTENDED) begin : contended
    equalizer_contended dut (.*);
  end else begin : single
    equalizer dut (.*);
  end

  // errors, five printed per check
  int          errors = 0;
  int          check_counts [string];

  function automatic void error(input string check, input string message);
    errors++;
    if (!check_counts.exists(check)) check_counts[check] = 0;
    check_counts[check]++;
    if (check_counts[check] <= 5) $display("ERROR %s cycle %0d: %s", check, cycle, message);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  // stimulus
  logic [DESCRIPTOR_BITS-1:0] descriptors [MAX_DESCRIPTORS];
  logic [29:0]                elements [MAX_ELEMENTS];
  int                         element_base [MAX_DESCRIPTORS];
  int                         descriptor_count = 0;
  int                         reset_descriptor [MAX_RESETS];
  int                         reset_kind [MAX_RESETS];      // 0 after elements, 1 after record bytes
  int                         reset_after [MAX_RESETS];
  int                         reset_cycles [MAX_RESETS];
  int                         reset_count = 0;

  task automatic load();
    int file, status, element_total;
    logic [DESCRIPTOR_BITS-1:0] value;
    logic [29:0] element;

    file = $fopen(descriptor_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", descriptor_file);
    while (!$feof(file) && descriptor_count < MAX_DESCRIPTORS) begin
      status = $fscanf(file, "%h\n", value);
      if (status != 1) break;
      descriptors[descriptor_count] = value;
      descriptor_count++;
    end
    $fclose(file);

    element_total = 0;
    file = $fopen(element_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", element_file);
    while (!$feof(file) && element_total < MAX_ELEMENTS) begin
      status = $fscanf(file, "%h\n", element);
      if (status != 1) break;
      elements[element_total] = element;
      element_total++;
    end
    $fclose(file);

    begin
      int base;
      base = 0;
      for (int j = 0; j < descriptor_count; j++) begin
        descriptor_t entry;
        entry = descriptor_t'(descriptors[j]);
        element_base[j] = base;
        if (!entry.end_of_slot) base += CANDIDATE_ELEMENTS;
      end
      if (base != element_total) $fatal(1, "%0d elements for %0d candidate elements", element_total, base);
    end

    if (reset_file != "") begin
      file = $fopen(reset_file, "r");
      if (file == 0) $fatal(1, "cannot open %s", reset_file);
      while (!$feof(file) && reset_count < MAX_RESETS) begin
        status = $fscanf(file, "%d %d %d %d\n", reset_descriptor[reset_count], reset_kind[reset_count],
                         reset_after[reset_count], reset_cycles[reset_count]);
        if (status != 4) break;
        reset_count++;
      end
      $fclose(file);
    end
    $display("loaded %0d descriptors, %0d elements, %0d resets", descriptor_count, element_total, reset_count);
  endtask

  // state of the head descriptor
  int          cycle = 0;
  int          head = 0;
  descriptor_t current;
  int          requested_symbols, taken_elements, record_bytes;
  int          offer_cycle, first_element_cycle, last_element_cycle, first_byte_cycle, last_byte_cycle;
  int          last_of_symbol_cycle;
  string       symbol_gaps;
  logic [7:0]  record [RECORD_BYTES];
  logic        record_open;
  logic        record_kind_held;
  logic [31:0] record_slot_held;
  int          gap_left, stall_left, close_wait;
  int          next_reset, reset_left;
  int          return_queue [$];
  int          records_file, timings_file;

  function automatic void start_head();
    current = descriptor_t'(descriptors[head]);
    requested_symbols = 0;
    taken_elements = 0;
    record_bytes = 0;
    record_open = 1'b0;
    offer_cycle = -1;
    first_element_cycle = -1;
    last_element_cycle = -1;
    first_byte_cycle = -1;
    last_byte_cycle = -1;
    symbol_gaps = "";
    gap_left = descriptor_gap;
    close_wait = close_lag;
  endfunction

  function automatic string hex_bytes(input int length);
    string text;
    text = "";
    for (int k = 0; k < length; k++) text = {text, $sformatf("%02x", record[k])};
    return text;
  endfunction

  // Resets fire at a position of the head descriptor's own work, so the
  // test knows which descriptor is restarted.
  function automatic bit reset_due();
    if (next_reset >= reset_count || reset_descriptor[next_reset] != head) return 1'b0;
    if (reset_kind[next_reset] == 0) return taken_elements >= reset_after[next_reset];
    return record_bytes >= reset_after[next_reset];
  endfunction

  initial begin
    descriptor_file = "descriptors.hex";
    element_file = "elements.hex";
    reset_file = "";
    record_file = "records.txt";
    timing_file = "timing.txt";
    void'($value$plusargs("descriptors=%s", descriptor_file));
    void'($value$plusargs("elements=%s", element_file));
    void'($value$plusargs("resets=%s", reset_file));
    void'($value$plusargs("records=%s", record_file));
    void'($value$plusargs("timing=%s", timing_file));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("element_gap=%d", element_gap));
    void'($value$plusargs("read_stall=%d", read_stall));
    void'($value$plusargs("record_stall=%d", record_stall));
    void'($value$plusargs("record_stall_length=%d", record_stall_length));
    void'($value$plusargs("descriptor_gap=%d", descriptor_gap));
    void'($value$plusargs("close_lag=%d", close_lag));
    void'($value$plusargs("return_depth=%d", return_depth));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("closed_start=%h", closed_start));
    void'($urandom(random_seed));
    load();
    records_file = $fopen(record_file, "w");
    timings_file = $fopen(timing_file, "w");
    if (records_file == 0 || timings_file == 0) $fatal(1, "cannot write the outputs");
    closed_slot_count = closed_start;
    next_reset = 0;
    reset_left = 0;
    stall_left = 0;
    if (descriptor_count > 0) start_head();
    repeat (8) @(posedge clk);
    reset <= 1'b0;
  end

  // Everything below is one synchronous process, so the bench samples the
  // outputs as a flip-flop would and drives its inputs after the edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // ports stay quiet in reset
    if (reset) begin
      if (descriptor_ready) error("RESET_PORT", "descriptor_ready in reset");
      if (read_valid) error("RESET_PORT", "read_valid in reset");
      if (element_ready) error("RESET_PORT", "element_ready in reset");
      if (record_valid) error("RESET_PORT", "record_valid in reset");
    end

    if (!reset) begin
      // read requests
      if (read_valid) begin
        if (head >= descriptor_count || current.end_of_slot || requested_symbols >= 11)
          error("READ_ORDER", $sformatf("request with none due (descriptor %0d)", head));
        else begin
          if (read_slot_count != current.bundle.slot_count || read_symbol != 4'(requested_symbols)
              || read_subcarrier != 10'(72 * int'(current.pilot_sequence)))
            error("READ_ORDER", $sformatf("request %0h %0d %0d, expected %0h %0d %0d", read_slot_count,
                  read_symbol, read_subcarrier, current.bundle.slot_count, requested_symbols,
                  72 * int'(current.pilot_sequence)));
          if ($signed(closed_slot_count - read_slot_count) < 0)
            error("READ_EARLY", $sformatf("slot %0h requested with %0h closed", read_slot_count,
                  closed_slot_count));
          if (requested_symbols - taken_elements / 72 >= 2)
            error("READ_AHEAD", $sformatf("symbol %0d requested with %0d elements taken", requested_symbols,
                  taken_elements));
        end
      end
      if (read_valid && read_ready && head < descriptor_count && !current.end_of_slot
          && requested_symbols < 11) begin
        for (int k = 0; k < 72; k++) return_queue.push_back(element_base[head] + 72 * requested_symbols + k);
        requested_symbols++;
      end

      // element returns
      if (element_valid && element_ready) begin
        if (taken_elements % 72 == 0 && taken_elements > 0)
          symbol_gaps = {symbol_gaps, $sformatf(" %0d", cycle - last_of_symbol_cycle)};
        if (taken_elements == 0) first_element_cycle = cycle;
        if (taken_elements % 72 == 71) last_of_symbol_cycle = cycle;
        last_element_cycle = cycle;
        taken_elements++;
        void'(return_queue.pop_front());
      end

      // records
      if (record_valid && record_ready) begin
        if (head >= descriptor_count) error("RECORD_EXTRA", "record byte with no descriptor");
        else begin
          if (record_first != (record_bytes == 0))
            error("RECORD_FRAMING", $sformatf("record_first %0b at byte %0d", record_first, record_bytes));
          if (record_bytes == 0) begin
            first_byte_cycle = cycle;
            record_kind_held = record_kind;
            record_slot_held = record_slot_count;
          end else if (record_kind != record_kind_held || record_slot_count != record_slot_held)
            error("RECORD_FIELDS", "record kind or slot count changed within a record");
          if (record_kind != current.end_of_slot || record_slot_count != current.bundle.slot_count)
            error("RECORD_FIELDS", $sformatf("record kind %0b slot %0h for descriptor %0d", record_kind,
                  record_slot_count, head));
          if (record_bytes < RECORD_BYTES) record[record_bytes] = record_data;
          record_bytes++;
          if (record_last) begin
            if (record_open) error("RECORD_FRAMING", "second record for one descriptor");
            record_open = 1'b1;
            last_byte_cycle = cycle;
            $fdisplay(records_file, "RECORD %0d %0d %08x %0d %s", head, record_kind, record_slot_count,
                      record_bytes, hex_bytes(record_bytes > RECORD_BYTES ? RECORD_BYTES : record_bytes));
          end
        end
      end

      // descriptor link
      if (descriptor_ready) begin
        if (!descriptor_valid) error("DESCRIPTOR_READY", "descriptor_ready without a descriptor");
        else if (!record_open) error("DESCRIPTOR_READY", $sformatf("descriptor %0d taken before its record left",
                                     head));
        $fdisplay(timings_file, "TIMING %0d %0d %0d %0d %0d %0d %0d %0d%s", head, current.end_of_slot,
                  offer_cycle, first_element_cycle, last_element_cycle, first_byte_cycle, last_byte_cycle,
                  cycle, symbol_gaps);
        if (!current.end_of_slot && taken_elements != 792)
          error("ELEMENT_COUNT", $sformatf("%0d elements taken for descriptor %0d", taken_elements, head));
        if (return_queue.size() != 0)
          error("ELEMENT_COUNT", $sformatf("%0d returns left over", return_queue.size()));
        return_queue.delete();
        head = head + 1;
        if (head < descriptor_count) start_head();
      end
    end

    // loop reset at a planned position
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      if (reset_left == 0) reset <= 1'b0;
    end else if (!reset && head < descriptor_count && reset_due()) begin
      $fdisplay(timings_file, "RESET %0d %0d %0d", head, taken_elements, record_bytes);
      reset_left = reset_cycles[next_reset];
      next_reset++;
      reset <= 1'b1;
      // the controller's flush drops every return of an earlier request
      return_queue.delete();
      requested_symbols = 0;
      taken_elements = 0;
      record_bytes = 0;
      record_open = 1'b0;
      first_element_cycle = -1;
      symbol_gaps = "";
    end

    // drive the descriptor link
    if (head >= descriptor_count) descriptor_valid <= 1'b0;
    else if (descriptor_valid && !descriptor_ready) descriptor_valid <= 1'b1;
    else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      descriptor_valid <= 1'b0;
    end else begin
      offer_cycle = cycle + 1;
      descriptor_valid <= 1'b1;
      descriptor <= current;
    end

    // slot close, a set time after the slot's first descriptor
    if (head < descriptor_count && $signed(closed_slot_count - current.bundle.slot_count) < 0) begin
      if (close_wait > 0) close_wait = close_wait - 1;
      else closed_slot_count <= current.bundle.slot_count;
    end

    // drive the read port and the returns
    read_ready <= !chance(read_stall)
                  && (return_depth == 0 || return_queue.size() + 72 <= int'(return_depth));
    if (return_queue.size() == 0) element_valid <= 1'b0;
    else if (element_valid && !(element_valid && element_ready)) element_valid <= 1'b1;
    else element_valid <= !chance(element_gap);
    if (return_queue.size() > 0) begin
      logic [29:0] word;
      word = elements[return_queue[0]];
      {element_status, element_i, element_q} <= word;
    end
    if (reset) element_valid <= 1'b0;

    // drive the framer side
    if (stall_left > 0) stall_left = stall_left - 1;
    else if (chance(record_stall)) stall_left = $urandom_range(record_stall_length, 1);
    record_ready <= stall_left == 0;

    if (cycle >= max_cycles) begin
      error("TIMEOUT", $sformatf("descriptor %0d of %0d at the limit of %0d cycles", head, descriptor_count,
            max_cycles));
      finish;
    end
  end

  // a short quiet tail after the last descriptor shows any stray output
  int tail = 0;

  always @(posedge clk) begin
    if (head >= descriptor_count && !reset) begin
      tail <= tail + 1;
      if (read_valid) error("READ_ORDER", "request after the last descriptor");
      if (tail == 400) finish;
    end
  end

  task automatic finish;
    foreach (check_counts[name]) $display("%s: %0d errors", name, check_counts[name]);
    $display("cycles %0d descriptors %0d of %0d", cycle, head, descriptor_count);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $fclose(records_file);
    $fclose(timings_file);
    $finish;
  endtask

endmodule
