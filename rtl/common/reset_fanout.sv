// Registered copies of a domain reset, one per group of loads
module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic               clk,
  input  logic               reset_in,
  output logic [COPIES-1:0]  reset_out
);

  // The flow marks every flop named reset_copy as keep, because synthesis
  // would otherwise merge the copies back into one net across the die.
  for (genvar copy = 0; copy < COPIES; copy++) begin : reset_copy
    // The common cells take the copy asynchronously and the units synchronously.
    // The copy starts asserted, as the synchronizer before it does: on the
    // device configuration loads the flop with 1 (REGSET SET), so no load
    // leaves reset before the first clock edge has passed the domain reset on.
    /* verilator lint_off SYNCASYNCNET */
    /* verilator lint_off PROCASSINIT */
    logic held = 1'b1;
    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk) held <= reset_in;
    assign reset_out[copy] = held;
  end

endmodule
