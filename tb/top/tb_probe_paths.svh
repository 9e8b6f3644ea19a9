// Hierarchical paths into cetara_top that the testbench probes

// Capture sides: the cap_clk half writes a tag with each first sample of a slot,
// {lost words, anchor, low byte of the slot count}
`define PROBE_CAP_CLOCK(side) tb_top.dut.side_``side.capture.cap_clk
`define PROBE_TAG_WRITE(side) (tb_top.dut.side_``side.capture.write_tag_valid && tb_top.dut.side_``side.capture.write_tag_ready)
`define PROBE_TAG(side) tb_top.dut.side_``side.capture.write_tag_data
`define PROBE_SAMPLE(side) tb_top.dut.side_``side.capture.write_sample_data

// Occupancy: an equalizer holds a candidate's descriptor at its input from the
// start of the candidate to the last byte of its record, the shared estimate
// engine of a side is busy while it runs a job, and a pilot transform hands on
// one floor per IFFT frame
`define PROBE_LOOP_CLOCK tb_top.dut.loop_clk
`define PROBE_DSP_CLOCK tb_top.dut.dsp_clk
`define PROBE_CANDIDATE_HELD(side, beam) (tb_top.dut.side_``side.received_valid[beam] && !tb_top.dut.side_``side.received[beam].end_of_slot)
`define PROBE_ENGINE_BUSY(side) tb_top.dut.side_``side.equalize.busy
`define PROBE_PILOT_FRAME(side) tb_top.dut.side_``side.transform.floor_valid

// Register block reset, for the registers-reset interrupt
`define PROBE_REGISTER_RESET tb_top.dut.register_reset
