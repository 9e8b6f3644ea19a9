// Probe points of the top-level testbench in the synthesized netlist

// The probe wires are added to the netlist by scripts/gate_smoke.py, because a
// macro argument cannot build the flattened names, which are escaped identifiers.

// Capture sides: a tag is written when the tag FIFO's write pointer is enabled
`define PROBE_CAP_CLOCK(side) tb_top.dut.probe_cap_clock_``side
`define PROBE_TAG_WRITE(side) tb_top.dut.probe_tag_write_``side
`define PROBE_TAG(side) tb_top.dut.probe_tag_``side
`define PROBE_SAMPLE(side) tb_top.dut.probe_sample_``side

// Occupancy. The descriptors held at the equalizer inputs have no net of their
// own in the netlist, so the gate-level run reports no equalizer occupancy.
`define PROBE_LOOP_CLOCK tb_top.dut.probe_loop_clock
`define PROBE_DSP_CLOCK tb_top.dut.probe_dsp_clock
`define PROBE_CANDIDATE_HELD(side, beam) 1'b0
`define PROBE_ENGINE_BUSY(side) tb_top.dut.probe_engine_busy_``side
`define PROBE_PILOT_FRAME(side) tb_top.dut.probe_pilot_frame_``side

// Register block reset, for the registers-reset interrupt
`define PROBE_REGISTER_RESET tb_top.dut.probe_register_reset
