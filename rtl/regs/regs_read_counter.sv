// Saturating event counter that a read empties by subtracting the count it returned
module regs_read_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             count_event,
  input  logic             taken,          // the word that returned taken_count was read
  input  logic [WIDTH-1:0] taken_count,
  output logic [WIDTH-1:0] count
);

  // The subtraction runs a cycle after the strobe, and an event in that cycle is
  // added one cycle later, so no path holds both carry chains. Events come at least
  // two cycles apart, so none is lost.
  logic             subtract, deferred;
  logic [WIDTH-1:0] returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      subtract <= 1'b0;
      deferred <= 1'b0;
      returned <= '0;
      count <= '0;
    end else begin
      subtract <= taken;
      returned <= taken_count;
      deferred <= subtract && count_event;
      if (subtract) count <= count - returned;
      else if ((count_event || deferred) && count != '1) count <= count + 1'b1;
    end
  end

endmodule
