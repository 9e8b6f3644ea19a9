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
  // added one cycle later. Events come at least two cycles apart, so none is lost.
  logic             subtract, deferred;
  logic [WIDTH-1:0] returned;

  // One adder does both steps: count - returned is count + ~returned + 1, and the
  // +1 is the carry out of the extra low bit, which is not used otherwise.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {count, 1'b1} + {subtract ? ~returned : '0, 1'b1};

  always_ff @(posedge clk) returned <= taken_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      subtract <= 1'b0;
      deferred <= 1'b0;
      count <= '0;
    end else begin
      subtract <= taken;
      deferred <= subtract && count_event;
      if (subtract || ((count_event || deferred) && count != '1)) count <= sum[WIDTH:1];
    end
  end

endmodule
