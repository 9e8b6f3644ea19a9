// Twiddle multiply after the second butterfly of radix-2^2 pair PAIR (0..3).
// The exponent follows from the frame position, and both parts of the twiddle
// are read from one full-wave cosine table, the imaginary part a quarter turn
// away. The complex product uses four multipliers and is rounded once after
// the sum. Latency 9 cycles.
module fft_twiddle #(
  parameter int PAIR = 0,
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_first,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_first,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int BLOCK_BITS = 10 - 2 * PAIR;
  localparam int QUARTER_BITS = BLOCK_BITS - 2;

  // position in the block
  logic [BLOCK_BITS-1:0] count, position;

  assign position = in_first ? '0 : count;

  // increment as logic, cheaper than a short carry chain
  function automatic logic [BLOCK_BITS-1:0] increment(input logic [BLOCK_BITS-1:0] value);
    logic ripple;
    ripple = 1'b1;
    for (int bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin
      increment[bit_index] = value[bit_index] ^ ripple;
      ripple = ripple && value[bit_index];
    end
  endfunction

  always_ff @(posedge clk) count <= increment(position);

  // exponent n * (0, 2, 1, 3)[quarter] in 1/1024 turns
  logic [1:0] quarter;
  logic [9:0] step, exponent;

  assign quarter = position[BLOCK_BITS-1 -: 2];
  assign step = 10'(position[QUARTER_BITS-1:0]) << (2 * PAIR);

  always_ff @(posedge clk) begin
    case (quarter)
      2'd0: exponent <= '0;
      2'd1: exponent <= step << 1;
      2'd2: exponent <= step;
      default: exponent <= step + (step << 1);
    endcase
  end

  // table addresses: W = F[e] + j F[e + 256] forward, F[e] + j F[e - 256] inverse
  logic [9:0] cosine_address, sine_address;

  always_ff @(posedge clk) begin
    cosine_address <= exponent;
    sine_address <= {exponent[9] ^ exponent[8] ^ INVERSE, !exponent[8], exponent[7:0]};
  end

  logic signed [17:0] table_cosine, table_sine, twiddle_re, twiddle_im;

  fft_cosine_rom table_rom (
    .clk,
    .address_a(cosine_address),
    .address_b(sine_address),
    .data_a(table_cosine),
    .data_b(table_sine)
  );

  // the EBR output is registered before the multipliers
  always_ff @(posedge clk) begin
    twiddle_re <= table_cosine;
    twiddle_im <= table_sine;
  end

  // data aligned with the twiddle
  logic signed [17:0] data_re [5], data_im [5];

  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
    for (int i = 1; i < 5; i++) begin
      data_re[i] <= data_re[i-1];
      data_im[i] <= data_im[i-1];
    end
  end

  // Complex product, one rounding. No twiddle part is above 65,536 in
  // magnitude, so a product stays within 2**33 and the sums fit 36 bits.
  logic signed [35:0] product_rr, product_ii, product_ri, product_ir;
  logic signed [35:0] total_re, total_im;

  fft_multiplier multiply_rr (.clk, .a(data_re[4]), .b(twiddle_re), .product(product_rr));
  fft_multiplier multiply_ii (.clk, .a(data_im[4]), .b(twiddle_im), .product(product_ii));
  fft_multiplier multiply_ri (.clk, .a(data_re[4]), .b(twiddle_im), .product(product_ri));
  fft_multiplier multiply_ir (.clk, .a(data_im[4]), .b(twiddle_re), .product(product_ir));

  always_ff @(posedge clk) begin
    total_re <= product_rr - product_ii;
    total_im <= product_ri + product_ir;
    out_re <= round_saturate(total_re);
    out_im <= round_saturate(total_im);
  end

  // Bits below the rounding bit do not affect the result
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [17:0] round_saturate(input logic signed [35:0] value);
    logic signed [19:0] rounded;
    rounded = value[35:16] + 20'(value[15]);
    if (rounded[19:17] != {3{rounded[19]}}) return rounded[19] ? -18'sd131072 : 18'sd131071;
    return rounded[17:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // framing
  logic [8:0] first_delay;

  always_ff @(posedge clk) begin
    if (reset) first_delay <= '0;
    else first_delay <= {first_delay[7:0], in_first};
  end

  assign out_first = first_delay[8];

endmodule
