// PLL lock qualified by 1,024 consecutive locked cycles of the PLL's own output
module lock_filter (
  input  logic clk,
  input  logic locked,
  output logic good
);

  logic [10:0] count;

  // The counter runs on the PLL output it qualifies, so a drop of lock clears
  // it asynchronously: the clock may be unusable by then.
  always_ff @(posedge clk or negedge locked) begin
    if (!locked) count <= '0;
    else if (!count[10]) count <= count + 1'b1;
  end

  assign good = count[10];

endmodule
