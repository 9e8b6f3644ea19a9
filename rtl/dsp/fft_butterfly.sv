// One single-path delay feedback butterfly stage of the 1,024-point FFT.
// For the first SPAN samples of every 2 SPAN the stage stores its input in the
// feedback delay and sends out what the delay returns. For the next SPAN it
// sends the sum of input and delayed sample and stores their difference, which
// leaves during the following SPAN. The second butterfly of a radix-2^2 pair
// (ROTATE) turns the input by -j (+j when INVERSE) in the second half of each
// block of 4 SPAN.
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
  localparam logic signed [19:0] ROUNDING = HALVE ? 20'sd1 : 20'sd0;
  // without rotation the sum's R rides in as the adder's carry
  localparam logic signed [19:0] SUM_ROUNDING = ROTATE ? ROUNDING : 20'sd0;
  localparam logic signed [19:0] SUM_CARRY = ROTATE ? 20'sd0 : ROUNDING;

  // Halving drops the LSB, then both cases saturate to 18 bits
  function automatic logic signed [17:0] scale(input logic signed [19:0] value);
    logic signed [17:0] kept;
    logic               overflow;
    kept = HALVE ? value[18:1] : value[17:0];
    overflow = HALVE ? (value[19:18] != {2{value[19]}}) : (value[19:17] != {3{value[19]}});
    return overflow ? {value[19], {17{!value[19]}}} : kept;
  endfunction

  // position in the frame
  logic [9:0] count, position;

  assign position = in_first ? 10'd0 : count;

  always_ff @(posedge clk) count <= position + 1'b1;

  // operand select: the rotation swaps re and im and negates one of them
  logic               rotate, fill_select;
  logic signed [17:0] select_re, select_im, keep_re, keep_im;
  logic               negate_re_select, negate_im_select;

  assign rotate = ROTATE && position[ROTATE_BIT];

  always_ff @(posedge clk) begin
    fill_select <= !position[SPAN_BIT];
    keep_re <= in_re;
    keep_im <= in_im;
    select_re <= rotate ? in_im : in_re;
    select_im <= rotate ? in_re : in_im;
    negate_re_select <= rotate && INVERSE;
    negate_im_select <= rotate && !INVERSE;
  end

  // Operands with the rounding constant R folded in. A negated operand turns
  // the sum into a subtraction and the difference into an addition:
  // d + v + R is d + (v + R), and d - v + R is d - (v - R).
  logic               fill, sum_subtract_re, sum_subtract_im;
  logic signed [17:0] hold_re, hold_im;
  logic signed [18:0] sum_operand_re, sum_operand_im, difference_operand_re, difference_operand_im;

  always_ff @(posedge clk) begin
    fill <= fill_select;
    hold_re <= keep_re;
    hold_im <= keep_im;
    sum_subtract_re <= negate_re_select;
    sum_subtract_im <= negate_im_select;
    sum_operand_re <= 19'(select_re) + (negate_re_select ? -19'(SUM_ROUNDING) : 19'(SUM_ROUNDING));
    sum_operand_im <= 19'(select_im) + (negate_im_select ? -19'(SUM_ROUNDING) : 19'(SUM_ROUNDING));
    difference_operand_re <= 19'(select_re) + (negate_re_select ? 19'(ROUNDING) : -19'(ROUNDING));
    difference_operand_im <= 19'(select_im) + (negate_im_select ? 19'(ROUNDING) : -19'(ROUNDING));

    // Without halving, a zero operand makes the sum the delayed sample itself,
    // so the pass-through needs no multiplexer of its own.
    if (!HALVE && fill_select) begin
      sum_subtract_re <= 1'b0;
      sum_subtract_im <= 1'b0;
      sum_operand_re <= '0;
      sum_operand_im <= '0;
    end
  end

  // d + operand or d - operand. With a variable sign it is d + (operand XOR
  // sign) + sign, one carry chain instead of two and a select.
  function automatic logic signed [19:0] add_subtract(input logic signed [17:0] base,
                                                       input logic signed [18:0] operand,
                                                       input logic subtract);
    if (ROTATE) return 20'(base) + (20'(operand) ^ {20{subtract}}) + 20'(subtract);
    return subtract ? 20'(base) - 20'(operand) : 20'(base) + 20'(operand);
  endfunction

  // feedback loop
  logic signed [17:0] delayed_re, delayed_im, store_re, store_im;

  assign store_re = fill ? hold_re : scale(add_subtract(delayed_re, difference_operand_re, !sum_subtract_re));
  assign store_im = fill ? hold_im : scale(add_subtract(delayed_im, difference_operand_im, !sum_subtract_im));

  fft_delay #(
    .WIDTH(36),
    .DEPTH(SPAN)
  ) feedback (
    .clk,
    .reset,
    .in({store_re, store_im}),
    .out({delayed_re, delayed_im})
  );

  // output
  logic               pass;
  logic signed [17:0] pass_re, pass_im;
  logic signed [19:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    pass <= fill;
    pass_re <= delayed_re;
    pass_im <= delayed_im;
    sum_re <= add_subtract(delayed_re, sum_operand_re, sum_subtract_re) + SUM_CARRY;
    sum_im <= add_subtract(delayed_im, sum_operand_im, sum_subtract_im) + SUM_CARRY;
    out_re <= (HALVE && pass) ? pass_re : scale(sum_re);
    out_im <= (HALVE && pass) ? pass_im : scale(sum_im);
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
      else if (position == 10'(SPAN)) pending <= 1'b0;
      first_delay <= {first_delay[2:0], pending && position == 10'(SPAN)};
    end
  end

  assign out_first = first_delay[3];

endmodule
