// Vectoring CORDIC, 16 steps: angle in 2**-32 turn and magnitude x 4 x 1.6468
module equalizer_cordic
  import equalizer_tables_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic signed [19:0] re,
  input  logic signed [19:0] im,
  output logic               done,
  output logic [31:0]        angle,
  output logic signed [23:0] magnitude
);

  // Inputs carry two guard bits, and x grows by at most 2.33 after the half
  // turn, so 24 bits hold every 20-bit input.
  logic               busy;
  logic [3:0]         step;
  logic signed [23:0] x, y;
  logic signed [23:0] x_shifted, y_shifted;
  logic signed [23:0] x_start, y_start;
  logic               down;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign x_start = 24'(re) <<< 2;
  assign y_start = 24'(im) <<< 2;
  assign magnitude = x;
  assign down = y >= 0;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;

      // left half plane: turn by half a turn first
      if (re < 0) begin
        x <= -x_start;
        y <= -y_start;
        angle <= 32'h8000_0000;
      end else begin
        x <= x_start;
        y <= y_start;
        angle <= 32'd0;
      end
    end else if (busy) begin
      x <= x + (down ? y_shifted : ~y_shifted) + 24'(!down);
      y <= y + (down ? ~x_shifted : x_shifted) + 24'(down);
      angle <= angle + (down ? cordic_atan(step) : ~cordic_atan(step)) + 32'(!down);
      step <= step + 4'd1;
      if (step == 4'd15) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
