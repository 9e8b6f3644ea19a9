// Two registered 18x18 multipliers
module equalizer_aux_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  output logic signed [35:0] p0,
  output logic signed [35:0] p1
);

  logic signed [17:0] a0_register, b0_register, a1_register, b1_register;

  always_ff @(posedge clk) begin
    a0_register <= a0;
    b0_register <= b0;
    a1_register <= a1;
    b1_register <= b1;
    p0 <= a0_register * b0_register;
    p1 <= a1_register * b1_register;
  end

endmodule
