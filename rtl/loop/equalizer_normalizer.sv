// Leading-one position and the eight bits below it, for the log2 table
module equalizer_normalizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [63:0] value,
  output logic        done,
  output logic [5:0]  position,
  output logic [7:0]  mantissa
);

  // One bit a cycle. A zero value finishes at once with position 63, and the
  // callers never ask for its logarithm.
  logic        busy;
  logic [63:0] shifted;
  logic [5:0]  count;

  assign position = 6'd63 - count;
  assign mantissa = shifted[62:55];

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= value != '0;
      done <= value == '0;
      shifted <= value;
      count <= 6'd0;
    end else if (busy) begin
      if (shifted[63]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        shifted <= shifted << 1;
        count <= count + 6'd1;
      end
    end
  end

endmodule
