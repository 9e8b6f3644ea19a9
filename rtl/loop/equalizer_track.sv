// First pass over a candidate's 792 elements. Each element is turned by the
// channel phase of its subcarrier plus the loop phase of its symbol, and the
// QPSK decisions of a symbol give one phase error that updates the loop after
// its last element. The next symbol waits for that update (13 cycles), while
// the moments for the SNR and LLR scale are summed on the way.
module equalizer_track (
  input  logic               clk,
  input  logic               reset,

  input  logic               start,
  input  logic [31:0]        slope_start,
  input  logic [31:0]        slope_step,
  input  logic [31:0]        loop_phase,
  input  logic [31:0]        loop_frequency,
  input  logic [39:0]        hypothesis_start,
  input  logic [39:0]        hypothesis_step,
  input  logic [39:0]        drift,
  input  logic [16:0]        gain,
  input  logic [3:0]         gain_phase,
  input  logic [3:0]         gain_frequency,

  input  logic               element_valid,
  output logic               element_ready,
  input  logic signed [13:0] element_i,
  input  logic signed [13:0] element_q,
  input  logic [1:0]         element_status,
  output logic               symbol_accepted,

  output logic               buffer_write,
  output logic [9:0]         buffer_address,
  output logic [32:0]        buffer_data,

  output logic               done,
  output logic [9:0]         count,
  output logic [25:0]        first_sum,
  output logic [39:0]        square_sum,
  output logic [31:0]        final_frequency,
  output logic [9:0]         corrected,
  output logic [9:0]         uncorrectable,
  output logic [9:0]         missing
);

  typedef enum logic [3:0] {
    IDLE, BASE, ACCEPT, DRAIN, UPDATE_MULTIPLY, UPDATE_PRODUCT, UPDATE_ERROR,
    UPDATE_FREQUENCY, UPDATE_PHASE, UPDATE_LOOP
  } state_t;

  state_t      state;
  logic [3:0]  symbol;
  logic [6:0]  subcarrier;
  logic [9:0]  address;
  logic [31:0] phase, frequency, base, slope;
  logic [39:0] hypothesis, hypothesis_delta;
  logic [1:0]  pending_steps;
  logic        accept;
  logic        last_element;
  logic        two_symbol_gap;

  assign element_ready = state == ACCEPT && !reset;
  assign accept = element_valid && element_ready;
  assign last_element = subcarrier == 7'd71;
  assign symbol_accepted = accept && last_element;
  assign two_symbol_gap = symbol == 4'd1 || symbol == 4'd5 || symbol == 4'd8;

  // element pipeline registers
  logic               s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
  logic               s1_last, s2_last, s3_last, s4_last, s5_last, s6_last;
  logic [1:0]         s1_status, s2_status, s3_status, s4_status, s5_status, s6_status;
  logic [9:0]         s1_address, s2_address, s3_address, s4_address, s5_address;
  logic signed [13:0] s1_i, s1_q;
  logic signed [13:0] s2_i, s2_q, s3_i, s3_q;
  logic [10:0]        s1_index;
  logic signed [17:0] s3_cosine, s3_sine;
  logic signed [31:0] s4_rc, s4_is, s4_ic, s4_rs;
  logic signed [15:0] s5_re, s5_im;
  logic signed [16:0] s6_detector;
  logic [16:0]        s6_magnitude;
  logic               s6_positive_re, s6_positive_im;
  logic               square_pending, square_valid;
  logic [30:0]        square;

  logic [35:0]        rom_data;
  logic signed [17:0] rounded_re, rounded_im;
  logic               positive_re, positive_im, same_sign;
  logic [10:0]        angle_index;

  assign angle_index = 11'((base + slope) >> 21);

  // Z = Y exp(-j angle), rounded half up to 16 bits as ((sum >> 15) + 1) >> 1
  assign rounded_re = 18'((33'(s4_rc) + 33'(s4_is)) >>> 15) + 18'sd1;
  assign rounded_im = 18'((33'(s4_ic) - 33'(s4_rs)) >>> 15) + 18'sd1;

  // QPSK decision signs
  assign positive_re = !s5_re[15];
  assign positive_im = !s5_im[15];
  assign same_sign = positive_re == positive_im;

  equalizer_phasor_rom phasor (.clk, .address(s1_index), .data(rom_data));

  // loop filter signals
  logic signed [23:0] detector_sum;
  logic signed [41:0] error_product;
  logic signed [29:0] error;
  logic signed [29:0] error_shifted, error_rounded;
  logic signed [29:0] phase_error, frequency_error;
  logic [3:0]         gain_shift;
  logic signed [17:0] detector_high, detector_low;
  logic signed [35:0] gain_high, gain_low;
  // squares of 16-bit values fit in 31 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] square_re, square_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign detector_high = 18'($signed(detector_sum[23:12]));
  assign detector_low = {6'd0, detector_sum[11:0]};
  assign error_product = (42'(gain_high) <<< 12) + 42'(gain_low);

  // rnd(e, k) as ((e >> (k - 1)) + 1) >> 1, one shifter for both gains
  assign gain_shift = state == UPDATE_FREQUENCY ? gain_frequency : gain_phase;
  assign error_shifted = error >>> (gain_shift - 4'd1);
  assign error_rounded = gain_shift == 4'd0 ? error : 30'((31'(error_shifted) + 31'sd1) >>> 1);

  // squares of the equalized values, and the detector gain in the update
  equalizer_aux_multiplier squares (
    .clk, .a0(18'(s5_re)), .b0(18'(s5_re)), .a1(18'(s5_im)), .b1(18'(s5_im)),
    .p0(square_re), .p1(square_im)
  );

  equalizer_aux_multiplier detector_gain (
    .clk, .a0(detector_high), .b0({1'b0, gain}), .a1(detector_low), .b1({1'b0, gain}),
    .p0(gain_high), .p1(gain_low)
  );

  // control and loop state
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      state <= IDLE;
      pending_steps <= '0;
    end else begin
      if (pending_steps != 2'd0) begin
        hypothesis <= hypothesis + hypothesis_delta;
        hypothesis_delta <= hypothesis_delta + (drift << 1);
        pending_steps <= pending_steps - 2'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            phase <= loop_phase;
            frequency <= loop_frequency;
            hypothesis <= hypothesis_start;
            hypothesis_delta <= hypothesis_step;
            symbol <= 4'd0;
            address <= 10'd0;
            state <= BASE;
          end
        end

        BASE: begin
          base <= phase + hypothesis[39:8];
          slope <= slope_start;
          subcarrier <= 7'd0;
          if (symbol != 4'd10) pending_steps <= two_symbol_gap ? 2'd2 : 2'd1;
          state <= ACCEPT;
        end

        ACCEPT: begin
          if (accept) begin
            slope <= slope + slope_step;
            subcarrier <= subcarrier + 7'd1;
            address <= address + 10'd1;
            if (last_element) state <= DRAIN;
          end
        end

        DRAIN: if (s6_valid && s6_last) state <= UPDATE_MULTIPLY;

        UPDATE_MULTIPLY: state <= UPDATE_PRODUCT;

        UPDATE_PRODUCT: state <= UPDATE_ERROR;

        UPDATE_ERROR: begin
          if (error_product[41:29] == '0 || error_product[41:29] == '1) error <= 30'(error_product);
          else error <= error_product[41] ? -30'sd536870912 : 30'sd536870911;
          state <= UPDATE_FREQUENCY;
        end

        UPDATE_FREQUENCY: begin
          frequency_error <= error_rounded;
          state <= UPDATE_PHASE;
        end

        UPDATE_PHASE: begin
          phase_error <= error_rounded;
          frequency <= frequency + 32'(frequency_error);
          state <= UPDATE_LOOP;
        end

        UPDATE_LOOP: begin
          phase <= phase + 32'(phase_error) + (two_symbol_gap ? frequency << 1 : frequency);
          symbol <= symbol + 4'd1;
          if (symbol == 4'd10) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= BASE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign final_frequency = frequency;

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      {s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid} <= '0;
      {square_pending, square_valid} <= '0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      square_pending <= s6_valid && !s6_status[1];
      square_valid <= square_pending;
    end
  end

  // pipeline data
  always_ff @(posedge clk) begin
    // angle of the element
    s1_i <= element_i;
    s1_q <= element_q;
    s1_status <= element_status;
    s1_last <= last_element;
    s1_address <= address;
    s1_index <= angle_index;

    // table read
    s2_status <= s1_status;
    s2_last <= s1_last;
    s2_address <= s1_address;
    s2_i <= s1_i;
    s2_q <= s1_q;

    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_status <= s2_status;
    s3_last <= s2_last;
    s3_address <= s2_address;
    s3_cosine <= rom_data[35:18];
    s3_sine <= rom_data[17:0];

    // products
    s4_status <= s3_status;
    s4_last <= s3_last;
    s4_address <= s3_address;
    s4_rc <= s3_i * s3_cosine;
    s4_is <= s3_q * s3_sine;
    s4_ic <= s3_q * s3_cosine;
    s4_rs <= s3_i * s3_sine;

    s5_status <= s4_status;
    s5_last <= s4_last;
    s5_address <= s4_address;
    s5_re <= 16'(rounded_re >>> 1);
    s5_im <= 16'(rounded_im >>> 1);

    // Im(Z conj(d)) with d the decision is +-(zi -+ zr); the outer sign and
    // the last +1 of each two's complement go into the sums below.
    s6_status <= s5_status;
    s6_last <= s5_last;
    s6_positive_re <= positive_re;
    s6_positive_im <= positive_im;
    s6_detector <= 17'(s5_im) + (17'(s5_re) ^ {17{same_sign}}) + 17'(same_sign);
    s6_magnitude <= 17'(s5_re ^ {16{!positive_re}}) + 17'(s5_im ^ {16{!positive_im}}) + 17'(!positive_re);

    // squares come back two cycles after s5
    square <= 31'(square_re) + 31'(square_im);
  end

  assign buffer_write = s5_valid;
  assign buffer_address = s5_address;
  assign buffer_data = {s5_status[1], s5_re, s5_im};

  // sums over the elements in use
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      detector_sum <= '0;
      first_sum <= '0;
      square_sum <= '0;
      count <= '0;
      corrected <= '0;
      uncorrectable <= '0;
      missing <= '0;
    end else begin
      if (state == BASE) detector_sum <= '0;
      if (s6_valid) begin
        case (s6_status)
          2'd1: corrected <= corrected + 10'd1;
          2'd2: uncorrectable <= uncorrectable + 10'd1;
          2'd3: missing <= missing + 10'd1;
          default: ;
        endcase
        if (!s6_status[1]) begin
          detector_sum <= detector_sum + (24'(s6_detector) ^ {24{!s6_positive_re}}) + 24'(!s6_positive_re);
          first_sum <= first_sum + 26'(s6_magnitude) + 26'(!s6_positive_im);
          count <= count + 10'd1;
        end
      end
      if (square_valid) square_sum <= square_sum + 40'(square);
    end
  end

endmodule
