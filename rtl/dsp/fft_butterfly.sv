// One single-path delay feedback butterfly stage of the 1,024-point FFT.
// For the first SPAN samples of every 2 SPAN the stage stores its input in the
// feedback delay and sends out what the delay returns. For the next SPAN it
// sends the sum of input and delayed sample and stores their difference, which
// leaves during the following SPAN. A halving stage, and every stage with a
// short delay, stores the difference whole and saturates it on its way out.
// The second butterfly of a radix-2^2 pair (ROTATE) turns the input by -j (+j
// when INVERSE) in the second half of each block of 4 SPAN.
module fft_butterfly #(
  parameter int SPAN = 512,
  parameter bit ROTATE = 1'b0,
  parameter bit HALVE = 1'b0,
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

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam int ROTATE_BIT = ROTATE ? SPAN_BIT + 1 : 0;
  localparam int COUNT_WIDTH = ROTATE ? SPAN_BIT + 2 : SPAN_BIT + 1;
  localparam logic signed [19:0] ROUNDING = HALVE ? 20'sd1 : 20'sd0;
  // A halving stage, and every stage whose delay is in registers, stores the
  // difference whole and saturates it on the way out
  localparam bit WHOLE = HALVE || SPAN <= 16;
  localparam int STORE_WIDTH = WHOLE ? 19 : 18;

  // Halving drops the LSB, then both cases saturate to 18 bits
  function automatic logic signed [17:0] scale(input logic signed [19:0] value);
    logic signed [17:0] kept;
    logic               overflow;
    kept = HALVE ? value[18:1] : value[17:0];
    overflow = HALVE ? (value[19:18] != {2{value[19]}}) : (value[19:17] != {3{value[19]}});
    return overflow ? {value[19], {17{!value[19]}}} : kept;
  endfunction

  // position in the block of 2 S (4 S when rotating)
  logic [COUNT_WIDTH-1:0] count, position;

  assign position = in_first ? '0 : count;

  // The increment is written out as logic, because a carry chain this short
  // costs more LUT positions than it saves.
  function automatic logic [COUNT_WIDTH-1:0] increment(input logic [COUNT_WIDTH-1:0] value);
    logic ripple;
    ripple = 1'b1;
    for (int bit_index = 0; bit_index < COUNT_WIDTH; bit_index++) begin
      increment[bit_index] = value[bit_index] ^ ripple;
      ripple = ripple && value[bit_index];
    end
  endfunction

  always_ff @(posedge clk) count <= increment(position);

  // Operand select. The rotation swaps re and im and negates one of them, the
  // im part forward and the re part inverse. A part that can be negated gets
  // its sum and difference operands here, each with the complement taken where
  // that adder subtracts, so neither adder needs an XOR in front of its chain.
  localparam bit NEGATE_RE = ROTATE && INVERSE;
  localparam bit NEGATE_IM = ROTATE && !INVERSE;

  logic               rotate, fill_select;
  logic signed [17:0] keep_re, keep_im;
  logic signed [17:0] sum_select_re, sum_select_im, difference_select_re, difference_select_im;
  logic               negate_re_select, negate_im_select;

  assign rotate = ROTATE && position[ROTATE_BIT];

  always_ff @(posedge clk) begin
    fill_select <= !position[SPAN_BIT];
    keep_re <= in_re;
    keep_im <= in_im;
    sum_select_re <= (rotate ? in_im : in_re) ^ {18{rotate && NEGATE_RE}};
    sum_select_im <= (rotate ? in_re : in_im) ^ {18{rotate && NEGATE_IM}};
    difference_select_re <= (rotate ? in_im : in_re) ^ {18{NEGATE_RE && !rotate}};
    difference_select_im <= (rotate ? in_re : in_im) ^ {18{NEGATE_IM && !rotate}};
    negate_re_select <= rotate && NEGATE_RE;
    negate_im_select <= rotate && NEGATE_IM;
  end

  // Operands and carries. A negated part that halves needs d - v + R, which
  // is d + (~v + R) + 1, so only that operand takes an adder of its own. The
  // difference is never rounded here, because a halving stage stores it whole
  // (19 bits) and rounds it on the way out through the sum adder. The sum
  // operand is cleared while the stage fills, so the sum is then the delayed
  // value plus R.
  logic               fill;
  logic signed [17:0] hold_re, hold_im, difference_operand_re, difference_operand_im;
  logic signed [18:0] sum_operand_re, sum_operand_im;
  logic               sum_carry_re, sum_carry_im, difference_carry_re, difference_carry_im;

  always_ff @(posedge clk) begin
    fill <= fill_select;
    hold_re <= keep_re;
    hold_im <= keep_im;
    difference_operand_re <= difference_select_re;
    difference_operand_im <= difference_select_im;
    difference_carry_re <= !negate_re_select;
    difference_carry_im <= !negate_im_select;
    sum_operand_re <= fill_select ? '0 : 19'(sum_select_re) + 19'(negate_re_select && ROUNDING[0]);
    sum_operand_im <= fill_select ? '0 : 19'(sum_select_im) + 19'(negate_im_select && ROUNDING[0]);
    sum_carry_re <= ROUNDING[0] || (negate_re_select && !fill_select);
    sum_carry_im <= ROUNDING[0] || (negate_im_select && !fill_select);
  end

  // A part that is never negated subtracts, so the complement stays inside the chain
  function automatic logic signed [18:0] difference(input logic signed [18:0] base,
                                                    input logic signed [17:0] operand,
                                                    input logic carry_in, input logic negatable);
    if (negatable) return base + 19'(operand) + 19'(carry_in);
    return base - 19'(operand);
  endfunction

  // feedback loop
  logic signed [STORE_WIDTH-1:0] delayed_re, delayed_im, store_re, store_im;
  logic signed [18:0]            difference_re, difference_im;

  assign difference_re = difference(19'(delayed_re), difference_operand_re, difference_carry_re, NEGATE_RE);
  assign difference_im = difference(19'(delayed_im), difference_operand_im, difference_carry_im, NEGATE_IM);

  if (WHOLE) begin : g_whole
    assign store_re = fill ? 19'(hold_re) : difference_re;
    assign store_im = fill ? 19'(hold_im) : difference_im;
  end else begin : g_saturated
    assign store_re = fill ? hold_re : scale(20'(difference_re));
    assign store_im = fill ? hold_im : scale(20'(difference_im));
  end

  fft_delay #(
    .WIDTH(36),
    .DEPTH(SPAN)
  ) feedback (
    .clk,
    .reset,
    .in({store_re[17:0], store_im[17:0]}),
    .out({delayed_re[17:0], delayed_im[17:0]})
  );

  // The top bits of a whole difference go into registers up to a span of 16,
  // so that span keeps one EBR for the other 36 bits.
  if (WHOLE) begin : g_top_bits
    localparam int RAM_DEPTH = (SPAN > 16) ? 16 : 17;

    fft_delay #(
      .WIDTH(2),
      .DEPTH(SPAN),
      .LUT_RAM_DEPTH(RAM_DEPTH),
      .BLOCK_RAM_DEPTH(RAM_DEPTH)
    ) feedback_top (
      .clk,
      .reset,
      .in({store_re[18], store_im[18]}),
      .out({delayed_re[18], delayed_im[18]})
    );
  end

  // output
  logic signed [19:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 20'(delayed_re) + 20'(sum_operand_re) + 20'(sum_carry_re);
    sum_im <= 20'(delayed_im) + 20'(sum_operand_im) + 20'(sum_carry_im);
    out_re <= scale(sum_re);
    out_im <= scale(sum_im);
  end

  // The first output leaves four cycles after the first sum enters
  logic       pending;
  logic [3:0] first_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      first_delay <= '0;
    end else begin
      if (in_first) pending <= 1'b1;
      else if (position == COUNT_WIDTH'(SPAN)) pending <= 1'b0;
      first_delay <= {first_delay[2:0], pending && position == COUNT_WIDTH'(SPAN)};
    end
  end

  assign out_first = first_delay[3];

endmodule
