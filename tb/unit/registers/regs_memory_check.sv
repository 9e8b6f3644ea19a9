// Register block testbench with a watch on the block RAM ports of the parameter sets
`timescale 1ns / 1ps
module regs_memory_check;

  regs_tb bench ();

  // The set and slot memories have no collision logic, so a write must never meet
  // a read of the same row. The refill after a reset is exempt, up to and including
  // the slot word written after it. The shadow staging copy has no collision logic
  // either, and its read must never meet a write of the same word.
  logic refill_last = 1'b1;

  always @(posedge bench.dsp_clk) begin
    refill_last <= bench.dut.sets.initial_copy;

    if (!bench.dut.sets.initial_copy && !refill_last) begin
      if (bench.dut.sets.side[0].write_side
          && bench.dut.sets.side[0].write_address == bench.dut.sets.side[0].read_address)
        $display("ERROR MEMORY_COLLISION at %0.3f ns: set row %0d of side 0 written while read",
                 $realtime, bench.dut.sets.side[0].write_address);
      if (bench.dut.sets.side[1].write_side
          && bench.dut.sets.side[1].write_address == bench.dut.sets.side[1].read_address)
        $display("ERROR MEMORY_COLLISION at %0.3f ns: set row %0d of side 1 written while read",
                 $realtime, bench.dut.sets.side[1].write_address);
      if (bench.dut.sets.slot_write && (bench.dut.sets.side[0].entry == bench.dut.sets.target
                                        || bench.dut.sets.side[1].entry == bench.dut.sets.target))
        $display("ERROR MEMORY_COLLISION at %0.3f ns: slot word %0d written while read",
                 $realtime, bench.dut.sets.target);
    end

    if (bench.dut.sets.staging_write && bench.dut.sets.reg_read
        && bench.dut.sets.staging_write_address == bench.dut.sets.reg_address[5:0])
      $display("ERROR MEMORY_COLLISION at %0.3f ns: staging word %0d written while read",
               $realtime, bench.dut.sets.staging_write_address);
  end

endmodule
