// No-collision rule of the parameter sets' block RAMs, bound into the register block
module regs_parameter_sets_assertions (
  input logic            clk,
  input logic            reset,
  input logic            refill,
  input logic [1:0]      row_write,
  input logic [1:0][3:0] row_write_address,
  input logic [1:0][3:0] row_read_address,
  input logic            slot_write,
  input logic [2:0]      slot_write_entry,
  input logic [1:0][2:0] slot_read_entry,
  input logic            shadow_write,
  input logic [5:0]      shadow_write_address,
  input logic            shadow_read,
  input logic [5:0]      shadow_read_address
);

  // The refill after a reset rewrites entry 0 while the lookups read it, up to
  // and including the slot word written in the cycle after it ends. No slot
  // work has started then, so the lookups' answers are not used.
  logic refill_last;

  always_ff @(posedge clk) refill_last <= refill;

  for (genvar s = 0; s < 2; s++) begin : side
    no_set_row_collision: assert property (
      @(posedge clk) disable iff (reset || refill || refill_last)
      !(row_write[s] && row_write_address[s] == row_read_address[s])
    ) else $error("parameter set row %0d of side %0d is written in the cycle a lookup reads it",
                  row_write_address[s], s);

    no_slot_word_collision: assert property (
      @(posedge clk) disable iff (reset || refill || refill_last)
      !(slot_write && slot_write_entry == slot_read_entry[s])
    ) else $error("slot word %0d is written in the cycle side %0d reads it", slot_write_entry, s);
  end

  no_shadow_collision: assert property (
    @(posedge clk) disable iff (reset)
    !(shadow_write && shadow_read && shadow_write_address == shadow_read_address)
  ) else $error("staging word %0d is written in the cycle a register read fetches it", shadow_write_address);

endmodule

bind regs_parameter_sets regs_parameter_sets_assertions memory_assertions (
  .clk(clk),
  .reset(reset),
  .refill(initial_copy),
  .row_write({side[1].write_side, side[0].write_side}),
  .row_write_address({side[1].write_address, side[0].write_address}),
  .row_read_address({side[1].read_address, side[0].read_address}),
  .slot_write(slot_write),
  .slot_write_entry(target),
  .slot_read_entry({side[1].entry, side[0].entry}),
  .shadow_write(staging_write),
  .shadow_write_address(staging_write_address),
  .shadow_read(reg_read),
  .shadow_read_address(reg_address[5:0])
);
