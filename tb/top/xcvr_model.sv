`timescale 1ns / 1ps
// Transceiver model: LVDS sample stream, setup SPI, training pattern, drifting clock and outages

module xcvr_model #(
  parameter string NAME = "a",
  parameter int MAX_SAMPLES = 1 << 19,
  parameter int MAX_OUTAGES = 8,
  parameter int HISTORY = 16
) (
  output logic        clock_p,
  output logic        frame_p,
  output logic [11:0] data_p,

  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_cs_n,
  input  logic        reset_n
);

  localparam real NOMINAL_PERIOD = 1000.0 / 61.44;

  // SPI register map of the model
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_SCRATCH = 7'h01;
  localparam logic [6:0] REG_TEST_CONTROL = 7'h10;
  localparam logic [6:0] REG_PATTERN_I = 7'h11;
  localparam logic [6:0] REG_PATTERN_Q = 7'h12;
  localparam logic [15:0] ID_VALUE = 16'h0C5A;
  localparam int WORD_BITS = 24;

  localparam int OUTAGE_FRAME = 0;
  localparam int OUTAGE_CLOCK = 1;

  // settings, written by the testbench before or during the run
  real ppm = 0.0;                  // clock offset against nominal
  real drift = 0.0;                // change of the offset in ppm per ms, from the stream's first boundary
  real clock_shift = 2.0;          // clock edge after the data edge, stands in for the FPGA's clock insertion
  real skew [13];                  // per pair, 12 is the frame pair, all >= 0
  logic stop_in_reset = 1'b0;      // clock and data stop while reset_n is low

  int errors = 0;

  // sample files, beam-major
  logic [11:0] stream_i [2][MAX_SAMPLES];
  logic [11:0] stream_q [2][MAX_SAMPLES];
  int          stream_length = 0;
  longint      stream_start = 64'sh7FFF_FFFF_FFFF;   // sample number of file line pair 0

  // outages in file sample indices
  int     outages = 0;
  longint outage_first [MAX_OUTAGES];
  longint outage_last [MAX_OUTAGES];
  int     outage_kind [MAX_OUTAGES];

  // state seen by the testbench
  longint half_count = 0;
  longint cycle = -1;
  logic   training = 1'b0;
  int     training_on_words = 0;
  int     training_off_words = 0;
  int     spi_words = 0;
  logic   in_outage = 1'b0;

  // pin history for the anchor probe, indexed by cycle modulo HISTORY
  longint history_cycle [HISTORY];
  longint history_sample [HISTORY];
  logic [23:0] history_value [HISTORY];
  realtime history_time [HISTORY];

  logic [15:0] registers [128];

  initial begin
    for (int k = 0; k < 13; k++) skew[k] = 0.0;
    for (int k = 0; k < HISTORY; k++) history_cycle[k] = -1;
    clock_p = 1'b0;
    frame_p = 1'b0;
    data_p = '0;
    reset_registers();
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR xcvr_%s %0t: %s", NAME, $realtime, message);
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < 128; k++) registers[k] = '0;
    registers[REG_ID] = ID_VALUE;
    registers[REG_PATTERN_I] = 16'h0AAA;
    registers[REG_PATTERN_Q] = 16'h0555;
    training = 1'b0;
  endfunction

  // Stream loading: lines of "beam I Q", beams alternating
  task automatic load(input string path, input int first_beam);
    int file, beam, value_i, value_q, line, count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h\n", beam, value_i, value_q);
      if (count != 3) begin
        if (!$feof(file)) fail($sformatf("%s line %0d does not parse", path, line + 1));
        break;
      end
      if (beam != first_beam + line % 2) fail($sformatf("%s line %0d carries beam %0d", path, line + 1, beam));
      if (line / 2 >= MAX_SAMPLES) begin
        fail($sformatf("%s holds more than %0d samples", path, MAX_SAMPLES));
        break;
      end
      stream_i[line % 2][line / 2] = value_i[11:0];
      stream_q[line % 2][line / 2] = value_q[11:0];
      line++;
    end
    $fclose(file);
    stream_length = line / 2;
  endtask

  function automatic void add_outage(input longint first, input longint last, input int kind);
    if (outages == MAX_OUTAGES) fail("too many outages");
    else begin
      outage_first[outages] = first;
      outage_last[outages] = last;
      outage_kind[outages] = kind;
      outages++;
    end
  endfunction

  // The drift starts where the model's stream starts it, at the first slot boundary
  real drift_origin = 1.0e18;

  function automatic real offset_at(input real at);
    return ppm + (at > drift_origin ? drift * (at - drift_origin) / 1.0e6 : 0.0);
  endfunction

  // Places file index `index` at the pins at time `at`, on the current clock
  function automatic void start_stream(input realtime at, input longint index);
    real period;
    period = NOMINAL_PERIOD / (1.0 + offset_at($realtime) * 1.0e-6);
    stream_start = sample_number(cycle) + longint'((at - $realtime) / (2.0 * period)) - index;
    drift_origin = at;
  endfunction

  function automatic longint sample_number(input longint at_cycle);
    return at_cycle >>> 1;
  endfunction

  function automatic longint file_index(input longint number);
    return number - stream_start;
  endfunction

  // Sample number of the beam-0 sample with this value among the last `depth` cycles, -1 if none, -2 if ambiguous
  function automatic longint find_beam0(input logic [23:0] value, input int depth);
    longint found;
    found = -1;
    for (int back = 0; back < depth && back < HISTORY; back++) begin
      longint c;
      int slot;
      c = cycle - back;
      slot = int'(c % HISTORY);
      if (c >= 0 && history_cycle[slot] == c && c[0] == 1'b0 && history_value[slot] == value) begin
        if (found >= 0) return -2;
        found = history_sample[slot];
      end
    end
    return found;
  endfunction

  function automatic realtime pin_time(input longint number);
    longint c;
    c = 2 * number;
    if (cycle - c >= HISTORY || c > cycle || history_cycle[int'(c % HISTORY)] != c) return -1.0;
    return history_time[int'(c % HISTORY)];
  endfunction

  // Filler outside the stream is noise, so that neighbouring samples differ
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [11:0] filler();
    logic [31:0] x;
    x = noise_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    noise_state = x;
    return 12'(int'(x[8:0]) - 256);
  endfunction

  // Clock, frame and data, one pass per half period
  logic [11:0] sample_i, sample_q;
  logic        frame_bit;
  logic        stopped;

  // The edge times accumulate in a real, so rounding to the time precision never adds up
  real ideal_time = 1.0;

  always begin
    longint number, index;
    logic beam, second_half;
    logic [11:0] bits;

    ideal_time += NOMINAL_PERIOD / 2.0 / (1.0 + offset_at(ideal_time) * 1.0e-6);
    #(ideal_time - $realtime);

    second_half = half_count[0];
    half_count++;

    if (!second_half) begin
      cycle++;
      beam = cycle[0];
      number = sample_number(cycle);
      index = file_index(number);

      in_outage = 1'b0;
      stopped = 1'b0;
      for (int k = 0; k < outages; k++)
        if (index >= outage_first[k] && index <= outage_last[k]) begin
          in_outage = 1'b1;
          if (outage_kind[k] == OUTAGE_CLOCK) stopped = 1'b1;
        end

      if (training) begin
        sample_i = registers[REG_PATTERN_I][11:0];
        sample_q = registers[REG_PATTERN_Q][11:0];
      end else if (index >= 0 && index < longint'(stream_length)) begin
        sample_i = stream_i[beam][index];
        sample_q = stream_q[beam][index];
      end else begin
        sample_i = filler();
        sample_q = filler();
      end
      frame_bit = in_outage ? 1'b1 : !beam;

      history_cycle[int'(cycle % HISTORY)] = cycle;
      history_sample[int'(cycle % HISTORY)] = number;
      history_value[int'(cycle % HISTORY)] = {sample_i, sample_q};
      history_time[int'(cycle % HISTORY)] = $realtime + clock_shift;
    end

    if (stop_in_reset && !reset_n) stopped = 1'b1;

    // Pairs change in order of their skew, and the clock edge follows clock_shift
    // after the half starts. Each change is its own delay step because Verilator
    // mishandles per-bit delayed assignments issued in a loop.
    if (!stopped) begin
      real elapsed;
      bits = second_half ? sample_q : sample_i;
      elapsed = 0.0;
      for (int step = 0; step < 14; step++) begin
        int pair;
        pair = order[step];
        if (delay_of(pair) > elapsed) begin
          #(delay_of(pair) - elapsed);
          elapsed = delay_of(pair);
        end
        if (pair < 12) data_p[pair] = bits[pair];
        else if (pair == 12) frame_p = frame_bit;
        else clock_p = !second_half;
      end
    end
  end

  function automatic real delay_of(input int pair);
    return (pair == 13) ? clock_shift : skew[pair];
  endfunction

  // Pairs sorted by delay, the clock as entry 13; sort() must run after a change of skew or clock_shift
  int order [14];

  function automatic void sort();
    for (int k = 0; k < 14; k++) order[k] = k;
    for (int k = 1; k < 14; k++)
      for (int j = k; j > 0 && delay_of(order[j]) < delay_of(order[j - 1]); j--) begin
        int swap;
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
  endfunction

  initial sort();

  // Setup SPI, mode 0, 24-bit words: read bit, 7-bit address, 16-bit data
  logic [31:0] shift_in = '0;
  int          bits_in = 0;
  logic [15:0] shift_out = '0;
  logic        reading = 1'b0;

  always @(posedge spi_sclk) begin
    if (!spi_cs_n) begin
      shift_in = {shift_in[30:0], spi_mosi};
      bits_in++;
      if (bits_in == 8) begin
        shift_out = registers[shift_in[6:0]];
        reading = shift_in[7];
      end
    end
  end

  // MISO changes on the falling edge, for the master's next rising edge
  always @(negedge spi_sclk or negedge spi_cs_n) begin
    if (!spi_cs_n && reading && bits_in >= 8 && bits_in < WORD_BITS) spi_miso <= shift_out[WORD_BITS - 1 - bits_in];
    else spi_miso <= 1'b0;
  end

  always @(posedge spi_cs_n) begin
    if (!reset_n) begin
      if (bits_in != 0) fail("SPI word while the transceiver is held in reset");
    end else if (bits_in != WORD_BITS) begin
      fail($sformatf("SPI word of %0d bits", bits_in));
    end else begin
      spi_words++;
      if (!shift_in[23]) begin
        case (shift_in[22:16])
          REG_ID: ;
          REG_TEST_CONTROL: begin
            if (shift_in[0] && !training) training_on_words++;
            if (!shift_in[0] && training) training_off_words++;
            training = shift_in[0];
            registers[REG_TEST_CONTROL] = shift_in[15:0];
          end
          default: registers[shift_in[22:16]] = shift_in[15:0];
        endcase
      end
    end
    bits_in = 0;
    shift_in = '0;
    reading = 1'b0;
  end

  always @(negedge reset_n) reset_registers();

endmodule
