// Doppler NCOs and complex mixer of the two beams of a side.
// Each beam keeps its own phase, frequency and ramp, and the samples of both
// beams share one table and one set of multipliers, since a side delivers at
// most one sample a cycle. The phase advances by the top 32 bits of the 48-bit
// frequency every sample of its beam and the frequency by the ramp, and a load
// restarts the phase at zero. Three multipliers form x exp(-j phase), rounded
// to 14 bits with one fraction bit, nine cycles later.
module doppler_mixer (
  input  logic               clk,
  input  logic               reset,

  input  logic               in_valid,
  input  logic               in_beam,
  input  logic               in_first,
  input  logic [1:0]         in_abort,
  input  logic               in_load,
  input  logic signed [47:0] in_frequency,
  input  logic signed [31:0] in_ramp,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,

  output logic               out_valid,
  output logic               out_beam,
  output logic               out_first,
  output logic [1:0]         out_abort,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);
  localparam int STAGES = 9;

  // sideband pipeline
  logic [STAGES-1:0]      valid_pipe, beam_pipe, first_pipe;
  logic [STAGES-1:0][1:0] abort_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      abort_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
      first_pipe <= {first_pipe[STAGES-2:0], in_valid & in_first};
      abort_pipe <= {abort_pipe[STAGES-2:0], in_abort};
    end
  end

  always_ff @(posedge clk) beam_pipe <= {beam_pipe[STAGES-2:0], in_beam};

  // gated so that nothing leaves in the first cycle of a reset either
  assign out_valid = valid_pipe[STAGES-1] & ~reset;
  assign out_beam = beam_pipe[STAGES-1];
  assign out_first = first_pipe[STAGES-1] & ~reset;
  assign out_abort = abort_pipe[STAGES-1] & {2{~reset}};

  // phase and frequency accumulators of both beams
  // Packed, so that synthesis keeps them in flip-flops rather than a LUT RAM
  // with the adders behind its read port.
  logic [1:0][31:0] phase;
  logic [1:0][47:0] frequency;
  logic [1:0][31:0] ramp;
  logic [1:0][31:0] phase_next;
  logic [1:0][47:0] frequency_next;
  logic [47:0]      frequency_load;
  logic [11:0]      phase_now, phase_used;

  assign phase_now = in_beam ? phase[1][31:20] : phase[0][31:20];
  assign frequency_load = in_frequency + 48'(in_ramp);

  // Each beam has its own adders, so in_beam only selects which beam is written
  // and stays out of the carry chains.
  for (genvar b = 0; b < 2; b++) begin : beam_step
    assign phase_next[b] = phase[b] + frequency[b][47:16];
    assign frequency_next[b] = frequency[b] + 48'($signed(ramp[b]));
  end

  // The accumulators are not reset, because the reader loads every beam with its
  // first sample after a reset or an abort.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (in_valid && in_beam == 1'(b)) begin
        if (in_load) begin
          phase[b] <= in_frequency[47:16];
          frequency[b] <= frequency_load;
          ramp[b] <= in_ramp;
        end else begin
          phase[b] <= phase_next[b];
          frequency[b] <= frequency_next[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_used <= in_load ? 12'd0 : phase_now;
  end

  // quarter-wave table, read through the block RAM's output registers
  logic [17:0] sine_table, cosine_table, sine_held, cosine_held;
  logic [1:0]  quadrant_table, quadrant_read, quadrant_held;

  nco_table #(.OUTPUT_REGISTER(1'b1)) table_rom (
    .clk(clk),
    .sine_address(phase_used[9:0]),
    .cosine_address(~phase_used[9:0]),
    .sine(sine_table),
    .cosine(cosine_table)
  );

  // The table output is registered once more next to the negations, because the
  // route from the block RAM and a carry chain do not fit in one cycle together.
  always_ff @(posedge clk) begin
    quadrant_table <= phase_used[11:10];
    quadrant_read <= quadrant_table;
    quadrant_held <= quadrant_read;
    sine_held <= sine_table;
    cosine_held <= cosine_table;
  end

  // quadrant mapping
  logic signed [17:0] cosine, minus_sine;

  always_ff @(posedge clk) begin
    case (quadrant_held)
      2'd0: begin cosine <= cosine_held;  minus_sine <= -sine_held;   end
      2'd1: begin cosine <= -sine_held;   minus_sine <= -cosine_held; end
      2'd2: begin cosine <= -cosine_held; minus_sine <= sine_held;    end
      default: begin cosine <= sine_held; minus_sine <= cosine_held;  end
    endcase
  end

  // samples delayed to the coefficient stage
  logic signed [11:0] i_delay [5];
  logic signed [11:0] q_delay [5];

  always_ff @(posedge clk) begin
    i_delay[0] <= in_i;
    q_delay[0] <= in_q;
    for (int k = 1; k < 5; k++) begin
      i_delay[k] <= i_delay[k-1];
      q_delay[k] <= q_delay[k-1];
    end
  end

  // pre-adders
  // With c = cos, d = -sin, a = i, b = q: re = a(c+d) - d(a+b), im = a(c+d) + c(b-a).
  // c+d needs 19 bits, so a(c+d) is formed as 2 a h + l a with h = (c+d) >>> 1.
  logic signed [18:0] coefficient_sum;
  logic signed [12:0] b_minus_a, a_plus_b;
  logic               sum_odd;
  logic signed [11:0] a_mult;

  assign coefficient_sum = 19'(cosine) + 19'(minus_sine);
  assign b_minus_a = 13'(q_delay[4]) - 13'(i_delay[4]);
  assign a_plus_b = 13'(q_delay[4]) + 13'(i_delay[4]);

  always_ff @(posedge clk) begin
    sum_odd <= coefficient_sum[0];
    a_mult <= i_delay[4];
  end

  // three products, each registered at the inputs and output of its MULT18X18D
  // the bits above each product are copies of its sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        full_a, full_c, full_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [29:0] product_a;
  logic signed [30:0] product_c, product_d;
  logic signed [11:0] odd_term;

  capture_multiplier multiplier_a (.clk, .a(18'(i_delay[4])), .b(coefficient_sum[18:1]), .product(full_a));
  capture_multiplier multiplier_c (.clk, .a(cosine), .b(18'(b_minus_a)), .product(full_c));
  capture_multiplier multiplier_d (.clk, .a(minus_sine), .b(18'(a_plus_b)), .product(full_d));

  assign product_a = full_a[29:0];
  assign product_c = full_c[30:0];
  assign product_d = full_d[30:0];

  always_ff @(posedge clk) begin
    odd_term <= sum_odd ? a_mult : 12'sd0;
  end

  // sums
  logic signed [32:0] common;
  logic        [17:0] real_sum, imag_sum;

  // The low bits of the full sums only feed the carry into bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] real_full, imag_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign common = (33'(product_a) <<< 1) + 33'(odd_term);
  assign real_full = common - 33'(product_d);
  assign imag_full = common + 33'(product_c);

  always_ff @(posedge clk) begin
    real_sum <= real_full[32:15];
    imag_sum <= imag_full[32:15];
  end

  // round half up, saturate to 14 bits
  function automatic logic signed [13:0] round_saturate(input logic [17:0] value);
    logic signed [17:0] rounded;
    rounded = 18'($signed(value[17:1])) + 18'(value[0]);
    if (rounded[17:13] != {5{rounded[17]}}) return rounded[17] ? -14'sd8192 : 14'sd8191;
    return rounded[13:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_saturate(real_sum);
    out_q <= round_saturate(imag_sum);
  end
endmodule
