// Sequential multiply-accumulate for the per-candidate estimates
module equalizer_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic               accumulate,
  input  logic signed [47:0] a,
  input  logic signed [27:0] b,
  input  logic signed [63:0] c,
  output logic               done,
  output logic signed [63:0] product
);

  // One bit of b a cycle, stopping as soon as the rest of b is all sign, so
  // small constants take only a few cycles.
  logic               busy;
  logic signed [63:0] multiplicand;
  logic signed [27:0] remaining;
  logic               last, subtract, add;

  assign last = remaining == '0 || remaining == '1;
  assign subtract = remaining == '1;
  assign add = remaining[0];

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      if (!accumulate) product <= c;
      multiplicand <= 64'(a);
      remaining <= b;
    end else if (busy) begin
      if (add) product <= product + (subtract ? ~multiplicand : multiplicand) + 64'(subtract);
      multiplicand <= multiplicand <<< 1;
      remaining <= remaining >>> 1;
      if (last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
