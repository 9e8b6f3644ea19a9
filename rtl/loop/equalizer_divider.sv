// Sequential restoring divider with a 17-bit quotient that saturates
module equalizer_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [63:0] numerator,
  input  logic [47:0] denominator,
  output logic        done,
  output logic [16:0] quotient
);

  // Bit 17 of the quotient only flags an overflow, and a zero divisor counts
  // as one.
  logic        busy;
  logic [4:0]  step;
  logic [65:0] remainder;
  logic [65:0] divisor;
  logic [17:0] bits;
  logic        zero;
  logic [65:0] difference;

  assign difference = remainder - divisor;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
      remainder <= 66'(numerator);
      divisor <= {1'b0, denominator, 17'd0};
      zero <= denominator == '0;
      bits <= '0;
    end else if (busy) begin
      if (!difference[65]) remainder <= difference;
      bits <= {bits[16:0], !difference[65]};
      divisor <= divisor >> 1;
      step <= step + 5'd1;
      if (step == 5'd17) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign quotient = (zero || bits[17]) ? '1 : bits[16:0];

endmodule
