// Per-candidate arithmetic that is not done per element. Before the first
// pass it fits the channel from the descriptor: fractional delay from the
// combined values around the peak, pilot phases and the phase-detector gain,
// and the loop's starting phase and frequency from the three pilots. After the
// first pass it turns the moments of the equalized data into the SNR report
// and the LLR scale. A small program steps through a CORDIC, a divider, a
// multiplier and a normalizer, one operation at a time.
module equalizer_estimate
  import equalizer_tables_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               start_channel,
  input  logic               start_scale,
  output logic               done,

  // descriptor
  input  logic [2:0][17:0]   pilot_re,
  input  logic [2:0][17:0]   pilot_im,
  input  logic [2:0][19:0]   combined_re,
  input  logic [2:0][19:0]   combined_im,
  input  logic [6:0]         peak_bin,
  input  logic [2:0]         candidate_sequence,
  input  logic signed [3:0]  offset_bin,
  input  logic signed [2:0]  drift_index,
  input  logic [39:0]        metric,
  input  logic [47:0]        floor,
  input  logic [15:0]        offset_step,
  input  logic [15:0]        drift_step,
  input  logic signed [7:0]  llr_offset,

  // first pass results
  input  logic [9:0]         count,
  input  logic [25:0]        first_sum,
  input  logic [39:0]        square_sum,
  input  logic [31:0]        final_frequency,

  // channel and loop start
  output logic [31:0]        slope_start,
  output logic [31:0]        slope_step,
  output logic [31:0]        loop_phase,
  output logic [31:0]        loop_frequency,
  output logic [39:0]        hypothesis_start,
  output logic [39:0]        hypothesis_step,
  output logic [39:0]        drift,
  output logic [16:0]        gain,

  // reports and scale
  output logic [12:0]        delay_report,
  output logic [15:0]        metric_report,
  output logic [15:0]        frequency_report,
  output logic [15:0]        snr_report,
  output logic [15:0]        mantissa,
  output logic [5:0]         shift
);

  typedef enum logic [5:0] {
    IDLE,
    CORDIC_BELOW, CORDIC_CENTRE, CORDIC_ABOVE, CORDIC_PILOT0, CORDIC_PILOT1, CORDIC_PILOT2,
    RATIO, FRACTION_ADDRESS, FRACTION_WAIT, FRACTION, SLOPE, GAIN_PRODUCT, GAIN,
    OFFSET_STEP, OFFSET, DRIFT_STEP, DRIFT,
    PILOT1_OFFSET, PILOT1, PILOT2_OFFSET, PILOT2, STEP_ONE, PREDICT, STEP_TWO,
    FREQUENCY_FIRST, FREQUENCY_SUM, FREQUENCY, PHASE_SUM, PHASE_DIFFERENCE, PHASE,
    HYPOTHESIS_OFFSET, HYPOTHESIS, HYPOTHESIS_FIRST, HYPOTHESIS_STEP, METRIC_PRODUCT, METRIC,
    SPREAD, SQUARE, LOG_FIRST, LOG_FIRST_READ, LOG_SPREAD, LOG_SPREAD_READ,
    LOG_SQUARE, LOG_SQUARE_READ, LOG_COUNT, LOG_COUNT_READ,
    SNR_INDEX, SNR_ADDRESS, SNR_WAIT, SNR_TABLE, EXPONENT_SUM, EXPONENT_ADDRESS, EXPONENT_WAIT, EXPONENT,
    SNR_DECIBEL, HERTZ
  } state_t;

  state_t state;
  logic   issued;

  // units
  logic               cordic_start, cordic_done;
  logic signed [19:0] cordic_re, cordic_im;
  logic [31:0]        cordic_angle;
  logic signed [23:0] cordic_magnitude;

  logic               divider_start, divider_done;
  logic [63:0]        divider_numerator;
  logic [47:0]        divider_denominator;
  logic [16:0]        divider_quotient;

  logic               multiplier_start, multiplier_done;
  logic signed [47:0] multiplier_a;
  logic signed [27:0] multiplier_b;
  logic signed [63:0] multiplier_c;
  logic               multiplier_accumulate;
  logic signed [63:0] product;

  logic               normalizer_start, normalizer_done;
  logic [63:0]        normalizer_value;
  logic [5:0]         normalizer_position;
  logic [7:0]         normalizer_mantissa;

  // The table outputs are registered once more in the fabric because the
  // block RAM output itself is slow, so a value is used two cycles after its
  // address.
  logic [8:0]         setup_address;
  logic [35:0]        setup_data;
  // bits 35:34 of the setup table are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        setup_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]         snr_address;
  logic [35:0]        snr_data, snr_word;
  logic [15:0]        exp_data, exp_word;

  always_ff @(posedge clk) begin
    setup_word <= setup_data;
    snr_word <= snr_data;
    exp_word <= exp_data;
  end

  equalizer_cordic cordic (
    .clk, .reset, .start(cordic_start), .re(cordic_re), .im(cordic_im),
    .done(cordic_done), .angle(cordic_angle), .magnitude(cordic_magnitude)
  );

  equalizer_divider divider (
    .clk, .reset, .start(divider_start), .numerator(divider_numerator),
    .denominator(divider_denominator), .done(divider_done), .quotient(divider_quotient)
  );

  equalizer_multiplier multiplier (
    .clk, .reset, .start(multiplier_start), .accumulate(multiplier_accumulate),
    .a(multiplier_a), .b(multiplier_b), .c(multiplier_c), .done(multiplier_done), .product
  );

  equalizer_normalizer normalizer (
    .clk, .reset, .start(normalizer_start), .value(normalizer_value),
    .done(normalizer_done), .position(normalizer_position), .mantissa(normalizer_mantissa)
  );

  equalizer_setup_rom setup_rom (.clk, .address(setup_address), .data(setup_data));
  equalizer_snr_rom snr_rom (.clk, .address(snr_address), .data(snr_data));

  // working registers
  logic signed [23:0] magnitude_below;
  logic [25:0]        magnitude_combined, magnitude_pilots;
  logic [2:0][31:0]   angle_pilot;
  logic signed [24:0] ratio_numerator;
  logic [24:0]        ratio_magnitude;
  logic [16:0]        ratio;
  logic signed [8:0]  fraction_mu;
  logic [15:0]        fraction_gain;
  logic signed [15:0] delay;
  logic [39:0]        frequency;
  logic [31:0]        residual1, residual2;
  logic signed [31:0] step1;
  logic signed [33:0] predicted, step2;
  logic signed [19:0] log_first, log_spread, log_square, log_count;
  logic               spread_zero, degenerate;
  logic signed [19:0] snr_x, snr_y1;
  logic               snr_table_used;
  logic signed [19:0] exponent;
  logic signed [63:0] spread;

  logic signed [9:0]  first_subcarrier;
  logic signed [31:0] step1_next;
  logic [31:0]        rounded8, rounded24;
  logic [15:0]        saturated16, saturated32;
  logic signed [19:0] log_value;
  logic signed [19:0] snr_y1_next, snr_y2_next, snr_y2;
  logic signed [19:0] exponent_whole;
  logic signed [17:0] table_d1, table_d2;
  logic signed [16:0] delay_offset;
  logic signed [19:0] measured_snr;
  logic signed [19:0] snr_first, snr_middle;
  logic signed [31:0] predicted_error;

  // Each rounded result has its half LSB put in as the accumulator start of
  // its last multiply, so here it is only a slice.
  assign first_subcarrier = {1'b0, candidate_sequence, 6'd0} + {4'd0, candidate_sequence, 3'd0} - 10'sd288;
  assign rounded8 = product[39:8];
  assign rounded24 = product[55:24];
  assign saturated16 = product[63:31] == '0 || product[63:31] == '1 ? product[31:16]
                       : product[63] ? 16'h8000 : 16'h7FFF;
  assign saturated32 = product[63:47] == '0 || product[63:47] == '1 ? product[47:32]
                       : product[63] ? 16'h8000 : 16'h7FFF;
  assign log_value = {4'd0, normalizer_position, setup_word[9:0]};
  assign delay_offset = 17'(delay) - 17'sd9216;
  assign measured_snr = 2 * log_first - log_spread;
  assign snr_first = snr_x - 20'sd768;
  assign snr_middle = snr_x - 20'sd2816;
  assign step1_next = residual1 - angle_pilot[0];
  assign predicted_error = 32'(residual2 - angle_pilot[0] - 32'(predicted));
  assign table_d1 = snr_word[35:18];
  assign table_d2 = snr_word[17:0];

  // operand wires
  logic signed [19:0] below_re, below_im, centre_re, centre_im, above_re, above_im;
  logic signed [19:0] pilot0_re, pilot0_im, pilot1_re, pilot1_im, pilot2_re, pilot2_im;

  assign below_re = combined_re[0];
  assign below_im = combined_im[0];
  assign centre_re = combined_re[1];
  assign centre_im = combined_im[1];
  assign above_re = combined_re[2];
  assign above_im = combined_im[2];
  assign pilot0_re = 20'($signed(pilot_re[0]));
  assign pilot0_im = 20'($signed(pilot_im[0]));
  assign pilot1_re = 20'($signed(pilot_re[1]));
  assign pilot1_im = 20'($signed(pilot_im[1]));
  assign pilot2_re = 20'($signed(pilot_re[2]));
  assign pilot2_im = 20'($signed(pilot_im[2]));

  // unit of each step
  logic uses_cordic, uses_divider, uses_multiplier, uses_normalizer;

  always_comb begin
    uses_cordic = 1'b0;
    uses_divider = 1'b0;
    uses_multiplier = 1'b0;
    uses_normalizer = 1'b0;
    case (state)
      CORDIC_BELOW, CORDIC_CENTRE, CORDIC_ABOVE, CORDIC_PILOT0, CORDIC_PILOT1, CORDIC_PILOT2:
        uses_cordic = 1'b1;
      RATIO, GAIN, METRIC:
        uses_divider = 1'b1;
      LOG_FIRST, LOG_SPREAD, LOG_SQUARE, LOG_COUNT:
        uses_normalizer = 1'b1;
      SLOPE, GAIN_PRODUCT, OFFSET_STEP, OFFSET, DRIFT_STEP, DRIFT, PILOT1_OFFSET, PILOT1,
      PILOT2_OFFSET, PILOT2, PREDICT, FREQUENCY_FIRST, FREQUENCY_SUM, FREQUENCY, PHASE_SUM,
      PHASE_DIFFERENCE, PHASE, HYPOTHESIS_OFFSET, HYPOTHESIS, HYPOTHESIS_FIRST, HYPOTHESIS_STEP,
      METRIC_PRODUCT, SQUARE, SPREAD,
      SNR_DECIBEL, HERTZ:
        uses_multiplier = 1'b1;
      default: ;
    endcase
  end

  assign cordic_start = uses_cordic && !issued;
  assign divider_start = uses_divider && !issued;
  assign multiplier_start = uses_multiplier && !issued;
  assign normalizer_start = uses_normalizer && !issued;

  // operands
  always_comb begin
    case (state)
      CORDIC_BELOW:  begin cordic_re = below_re;  cordic_im = below_im;  end
      CORDIC_CENTRE: begin cordic_re = centre_re; cordic_im = centre_im; end
      CORDIC_ABOVE:  begin cordic_re = above_re;  cordic_im = above_im;  end
      CORDIC_PILOT0: begin cordic_re = pilot0_re; cordic_im = pilot0_im; end
      CORDIC_PILOT1: begin cordic_re = pilot1_re; cordic_im = pilot1_im; end
      default:       begin cordic_re = pilot2_re; cordic_im = pilot2_im; end
    endcase

    case (state)
      RATIO: begin
        divider_numerator = {29'd0, ratio_magnitude, 10'd0};
        divider_denominator = 48'(magnitude_combined);
      end
      GAIN: begin
        divider_numerator = 64'(product);
        divider_denominator = 48'(magnitude_pilots);
      end
      default: begin
        divider_numerator = 64'(product);
        divider_denominator = floor;
      end
    endcase

    multiplier_c = '0;
    multiplier_accumulate = 1'b0;
    case (state)
      SLOPE:             begin multiplier_a = 48'(delay); multiplier_b = 28'(first_subcarrier); end
      GAIN_PRODUCT:      begin multiplier_a = 48'(fraction_gain); multiplier_b = LOOP_GAIN; end
      OFFSET_STEP:       begin multiplier_a = 48'(offset_step); multiplier_b = 28'(offset_bin); end
      OFFSET:            begin multiplier_a = 48'(product); multiplier_b = OFFSET_PHASE; end
      DRIFT_STEP:        begin multiplier_a = 48'(drift_step); multiplier_b = 28'(drift_index); end
      DRIFT:             begin multiplier_a = 48'(product); multiplier_b = DRIFT_PHASE; end
      PILOT1_OFFSET:     begin multiplier_a = 48'($signed(frequency)); multiplier_b = 28'sd5;
                               multiplier_c = 64'sd128; end
      PILOT1:            begin multiplier_a = 48'($signed(drift)); multiplier_b = 28'sd25;
                               multiplier_accumulate = 1'b1; end
      PILOT2_OFFSET:     begin multiplier_a = 48'($signed(frequency)); multiplier_b = 28'sd9;
                               multiplier_c = 64'sd128; end
      PILOT2:            begin multiplier_a = 48'($signed(drift)); multiplier_b = 28'sd81;
                               multiplier_accumulate = 1'b1; end
      PREDICT:           begin multiplier_a = 48'(step1); multiplier_b = PREDICT_RATIO;
                               multiplier_c = 64'sd32768; end
      FREQUENCY_FIRST:   begin multiplier_a = 48'(step1); multiplier_b = 28'sd1; end
      FREQUENCY_SUM:     begin multiplier_a = 48'(step2); multiplier_b = 28'sd13;
                               multiplier_accumulate = 1'b1; end
      FREQUENCY:         begin multiplier_a = 48'(product); multiplier_b = FIT_RECIPROCAL;
                               multiplier_c = 64'sd8388608; end
      PHASE_SUM:         begin multiplier_a = 48'(step1); multiplier_b = 28'sd34; end
      PHASE_DIFFERENCE:  begin multiplier_a = 48'(step2); multiplier_b = -28'sd46;
                               multiplier_accumulate = 1'b1; end
      PHASE:             begin multiplier_a = 48'(product); multiplier_b = FIT_RECIPROCAL;
                               multiplier_c = 64'sd8388608; end
      HYPOTHESIS_OFFSET: begin multiplier_a = 48'($signed(frequency)); multiplier_b = -28'sd2;
                               multiplier_c = 64'sd128; end
      HYPOTHESIS:        begin multiplier_a = 48'($signed(drift)); multiplier_b = 28'sd4;
                               multiplier_accumulate = 1'b1; end
      HYPOTHESIS_FIRST:  begin multiplier_a = 48'($signed(frequency)); multiplier_b = 28'sd1; end
      HYPOTHESIS_STEP:   begin multiplier_a = 48'($signed(drift)); multiplier_b = -28'sd3;
                               multiplier_accumulate = 1'b1; end
      METRIC_PRODUCT:    begin multiplier_a = 48'(metric); multiplier_b = METRIC_SCALE; end
      SPREAD:            begin multiplier_a = 48'(square_sum); multiplier_b = 28'({count, 1'b0}); end
      SQUARE:            begin multiplier_a = 48'(first_sum); multiplier_b = -28'(first_sum);
                               multiplier_accumulate = 1'b1; end
      SNR_DECIBEL:       begin multiplier_a = 48'(snr_y1); multiplier_b = DB_PER_OCTAVE;
                               multiplier_c = 64'sd32768; end
      default:           begin multiplier_a = 48'($signed(final_frequency));
                               multiplier_b = HERTZ_PER_PHASE; multiplier_c = 64'sd2147483648; end
    endcase

    case (state)
      LOG_FIRST:  normalizer_value = 64'(first_sum);
      LOG_SPREAD: normalizer_value = 64'(spread);
      LOG_SQUARE: normalizer_value = 64'(square_sum);
      default:    normalizer_value = 64'(count);
    endcase
  end

  // table addresses
  logic [8:0] ratio_index;

  assign ratio_magnitude = ratio_numerator < 0 ? 25'(-ratio_numerator) : 25'(ratio_numerator);
  assign ratio_index = ratio[16:9] != '0 ? 9'd511 : ratio[8:0];
  assign setup_address = state == FRACTION_ADDRESS || state == FRACTION_WAIT ? ratio_index
                                                                        : {1'b0, normalizer_mantissa};

  always_comb begin
    if (snr_first[19]) snr_address = 9'd0;
    else if (snr_middle[19]) snr_address = 9'(snr_first >>> 3);
    else snr_address = 9'd256 + 9'(snr_middle >>> 5);
  end

  assign snr_y1_next = snr_table_used ? snr_x + 20'(table_d1) : snr_x;
  assign snr_y2_next = snr_table_used ? snr_x + 20'(table_d2) : snr_x;
  assign exponent_whole = 20'sd15 - (exponent >>> 10);

  equalizer_exp_rom exp_rom (.clk, .address(exponent[9:4]), .data(exp_data));

  // program
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      state <= IDLE;
      issued <= 1'b0;
    end else begin
      if (uses_cordic || uses_divider || uses_multiplier || uses_normalizer) issued <= 1'b1;

      case (state)
        IDLE: begin
          issued <= 1'b0;
          if (start_channel) state <= CORDIC_BELOW;
          else if (start_scale) begin
            degenerate <= count == '0 || first_sum == '0;
            if (count == '0 || first_sum == '0) state <= EXPONENT;
            else state <= SPREAD;
          end
        end

        // magnitudes around the peak, pilot phases
        CORDIC_BELOW: if (cordic_done) begin
          magnitude_below <= cordic_magnitude;
          magnitude_combined <= 26'(cordic_magnitude);
          issued <= 1'b0;
          state <= CORDIC_CENTRE;
        end
        CORDIC_CENTRE: if (cordic_done) begin
          magnitude_combined <= magnitude_combined + 26'(cordic_magnitude);
          issued <= 1'b0;
          state <= CORDIC_ABOVE;
        end
        CORDIC_ABOVE: if (cordic_done) begin
          magnitude_combined <= magnitude_combined + 26'(cordic_magnitude);
          ratio_numerator <= 25'(cordic_magnitude) - 25'(magnitude_below);
          issued <= 1'b0;
          state <= CORDIC_PILOT0;
        end
        CORDIC_PILOT0: if (cordic_done) begin
          magnitude_pilots <= 26'(cordic_magnitude);
          angle_pilot[0] <= cordic_angle;
          issued <= 1'b0;
          state <= CORDIC_PILOT1;
        end
        CORDIC_PILOT1: if (cordic_done) begin
          magnitude_pilots <= magnitude_pilots + 26'(cordic_magnitude);
          angle_pilot[1] <= cordic_angle;
          issued <= 1'b0;
          state <= CORDIC_PILOT2;
        end
        CORDIC_PILOT2: if (cordic_done) begin
          magnitude_pilots <= magnitude_pilots + 26'(cordic_magnitude);
          angle_pilot[2] <= cordic_angle;
          issued <= 1'b0;
          state <= RATIO;
        end

        // Fractional delay. The zero test reads the divisor's own register, not the
        // operand multiplexer, to keep the state decode out of the path.
        RATIO: if (divider_done) begin
          ratio <= magnitude_combined == '0 ? 17'd0 : divider_quotient;
          issued <= 1'b0;
          state <= FRACTION_ADDRESS;
        end
        FRACTION_ADDRESS: state <= FRACTION_WAIT;
        FRACTION_WAIT: state <= FRACTION;
        FRACTION: begin
          fraction_mu <= ratio_numerator < 0 ? -9'(setup_word[33:26]) : 9'(setup_word[33:26]);
          fraction_gain <= setup_word[25:10];
          delay <= {1'b0, peak_bin, 8'd0}
                   + (ratio_numerator < 0 ? -16'(setup_word[33:26]) : 16'(setup_word[33:26]));
          state <= SLOPE;
        end

        // subcarrier phase slope: -(k0 T 2**14) - (M 2**13) and -(T 2**14)
        SLOPE: if (multiplier_done) begin
          slope_start <= -(32'(product) << 14) - (32'(fraction_mu) << 13);
          slope_step <= -(32'(delay) << 14);
          delay_report <= delay_offset[16] ? 13'd0 : delay_offset[15:13] != 3'd0 ? 13'd8191
                          : delay_offset[12:0];
          issued <= 1'b0;
          state <= GAIN_PRODUCT;
        end

        // phase detector gain
        GAIN_PRODUCT: if (multiplier_done) begin issued <= 1'b0; state <= GAIN; end
        GAIN: if (divider_done) begin
          gain <= divider_quotient;
          issued <= 1'b0;
          state <= OFFSET_STEP;
        end

        // winning hypothesis
        OFFSET_STEP: if (multiplier_done) begin issued <= 1'b0; state <= OFFSET; end
        OFFSET: if (multiplier_done) begin
          frequency <= product[39:0];
          issued <= 1'b0;
          state <= DRIFT_STEP;
        end
        DRIFT_STEP: if (multiplier_done) begin issued <= 1'b0; state <= DRIFT; end
        DRIFT: if (multiplier_done) begin
          drift <= product[39:0];
          issued <= 1'b0;
          state <= PILOT1_OFFSET;
        end

        // pilot residuals after the hypothesis
        PILOT1_OFFSET: if (multiplier_done) begin issued <= 1'b0; state <= PILOT1; end
        PILOT1: if (multiplier_done) begin
          residual1 <= angle_pilot[1] - rounded8;
          issued <= 1'b0;
          state <= PILOT2_OFFSET;
        end
        PILOT2_OFFSET: if (multiplier_done) begin issued <= 1'b0; state <= PILOT2; end
        PILOT2: if (multiplier_done) begin
          residual2 <= angle_pilot[2] - rounded8;
          issued <= 1'b0;
          state <= STEP_ONE;
        end
        STEP_ONE: begin
          step1 <= step1_next;
          state <= PREDICT;
        end
        PREDICT: if (multiplier_done) begin
          predicted <= product[49:16];
          issued <= 1'b0;
          state <= STEP_TWO;
        end
        STEP_TWO: begin
          step2 <= predicted + 34'(predicted_error);
          state <= FREQUENCY_FIRST;
        end

        // least-squares phase and frequency
        FREQUENCY_FIRST: if (multiplier_done) begin issued <= 1'b0; state <= FREQUENCY_SUM; end
        FREQUENCY_SUM: if (multiplier_done) begin issued <= 1'b0; state <= FREQUENCY; end
        FREQUENCY: if (multiplier_done) begin
          loop_frequency <= rounded24;
          issued <= 1'b0;
          state <= PHASE_SUM;
        end
        PHASE_SUM: if (multiplier_done) begin issued <= 1'b0; state <= PHASE_DIFFERENCE; end
        PHASE_DIFFERENCE: if (multiplier_done) begin issued <= 1'b0; state <= PHASE; end
        PHASE: if (multiplier_done) begin
          loop_phase <= angle_pilot[0] + rounded24;
          issued <= 1'b0;
          state <= HYPOTHESIS_OFFSET;
        end

        // hypothesis phase at the first data symbol, kept with its rounding
        // half LSB, and its first step
        HYPOTHESIS_OFFSET: if (multiplier_done) begin issued <= 1'b0; state <= HYPOTHESIS; end
        HYPOTHESIS: if (multiplier_done) begin
          hypothesis_start <= product[39:0];
          issued <= 1'b0;
          state <= HYPOTHESIS_FIRST;
        end
        HYPOTHESIS_FIRST: if (multiplier_done) begin issued <= 1'b0; state <= HYPOTHESIS_STEP; end
        HYPOTHESIS_STEP: if (multiplier_done) begin
          hypothesis_step <= product[39:0];
          issued <= 1'b0;
          state <= METRIC_PRODUCT;
        end

        // detection metric
        METRIC_PRODUCT: if (multiplier_done) begin issued <= 1'b0; state <= METRIC; end
        METRIC: if (divider_done) begin
          metric_report <= divider_quotient[16] ? 16'hFFFF : divider_quotient[15:0];
          issued <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end

        // moments: 2 N S2, then less S1 squared
        SPREAD: if (multiplier_done) begin issued <= 1'b0; state <= SQUARE; end
        SQUARE: if (multiplier_done) begin
          spread <= product;
          spread_zero <= product == '0;
          issued <= 1'b0;
          state <= LOG_FIRST;
        end

        // logarithms
        LOG_FIRST: if (normalizer_done) begin issued <= 1'b0; state <= LOG_FIRST_READ; end
        LOG_FIRST_READ: begin
          log_first <= log_value;
          if (spread_zero) state <= LOG_SQUARE;
          else state <= LOG_SPREAD;
        end
        LOG_SPREAD: if (normalizer_done) begin issued <= 1'b0; state <= LOG_SPREAD_READ; end
        LOG_SPREAD_READ: begin
          log_spread <= log_value;
          state <= LOG_SQUARE;
        end
        LOG_SQUARE: if (normalizer_done) begin issued <= 1'b0; state <= LOG_SQUARE_READ; end
        LOG_SQUARE_READ: begin
          log_square <= log_value;
          state <= LOG_COUNT;
        end
        LOG_COUNT: if (normalizer_done) begin issued <= 1'b0; state <= LOG_COUNT_READ; end
        LOG_COUNT_READ: begin
          log_count <= log_value;
          state <= SNR_INDEX;
        end

        // measured SNR, then the QPSK correction table; the exponent
        // 1024 + y2 - (L(S2) - 1024 - L(N)) / 2 - log2(step) + 32 trim is
        // summed a term at a time
        SNR_INDEX: begin
          if (spread_zero || (!measured_snr[19] && measured_snr[18:15] != 4'd0)) snr_x <= 20'sd32767;
          else snr_x <= measured_snr;
          exponent <= log_square - log_count;
          state <= SNR_ADDRESS;
        end
        SNR_ADDRESS: begin
          snr_table_used <= snr_middle[19] || snr_middle[18:13] == '0;
          exponent <= (exponent - 20'sd1024) >>> 1;
          state <= SNR_WAIT;
        end
        SNR_WAIT: state <= SNR_TABLE;
        SNR_TABLE: begin
          snr_y1 <= snr_y1_next < 20'(SNR_Y1_MIN) ? 20'(SNR_Y1_MIN) : snr_y1_next;
          snr_y2 <= snr_y2_next < 20'(SNR_Y2_MIN) ? 20'(SNR_Y2_MIN) : snr_y2_next;
          exponent <= 20'sd1024 - 20'(LLR_STEP_LOG2) + (20'(llr_offset) <<< 5) - exponent;
          state <= EXPONENT_SUM;
        end
        EXPONENT_SUM: begin
          exponent <= exponent + snr_y2;
          state <= EXPONENT_ADDRESS;
        end
        EXPONENT_ADDRESS: state <= EXPONENT_WAIT;
        EXPONENT_WAIT: state <= EXPONENT;

        // LLR scale as mantissa and shift
        EXPONENT: begin
          if (degenerate) begin
            snr_y1 <= 20'(SNR_Y1_MIN);
            mantissa <= '0;
            shift <= 6'd1;
          end else begin
            mantissa <= exp_word;
            shift <= exponent_whole[19] || exponent_whole == '0 ? 6'd1
                     : exponent_whole[18:6] != '0 || (exponent_whole[5] && exponent_whole[4:0] != '0) ? 6'd32
                     : 6'(exponent_whole);
          end
          state <= SNR_DECIBEL;
        end

        SNR_DECIBEL: if (multiplier_done) begin
          snr_report <= saturated16;
          issued <= 1'b0;
          state <= HERTZ;
        end
        HERTZ: if (multiplier_done) begin
          frequency_report <= saturated32;
          issued <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
