`timescale 1ns / 1ps
// Probes inside the receiver: slot anchors at the capture FIFOs, and unit occupancy

module tb_probes;

  `include "tb_probe_paths.svh"

  int errors = 0;
  int file = 0;
  int tags [2] = '{0, 0};
  longint latency [2] = '{-1, -1};

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR tb_probes %0t: %s", $realtime, message);
  endfunction

  function automatic void open(input string path);
    file = $fopen(path, "w");
    if (file == 0) fail({"cannot open ", path});
  endfunction

  function automatic void close();
    if (file != 0) $fclose(file);
    file = 0;
  endfunction

  // The beam-0 first sample is found among the beam-0 samples that were at the
  // pins in the last few cycles. If its value is not unique there, the latency
  // seen at the last tag of the side stands in. The tag holds the low byte of the
  // slot count, and the testbench's slot map gives the rest.
  longint anchors [2] = '{-1, -1};

  function automatic void record(input int side, input logic [40:0] tag, input logic [25:0] sample);
    longint number, index, cycle, count, now;
    realtime pin;
    if (!sample[24]) begin
      fail($sformatf("side %0d tag written with a sample that is not a first sample", side));
      return;
    end
    if (sample[25]) begin
      if (longint'(tag[39:8]) != anchors[side])
        fail($sformatf("side %0d beam-1 tag anchor %0d, beam-0 tag anchor %0d", side, tag[39:8], anchors[side]));
      return;
    end
    anchors[side] = tag[39:8];
    if (!tb_top.slot_map_known) return;
    cycle = side ? tb_top.xcvr_b.cycle : tb_top.xcvr_a.cycle;
    number = side ? tb_top.xcvr_b.find_beam0(sample[23:0], 8) : tb_top.xcvr_a.find_beam0(sample[23:0], 8);
    if (number >= 0) latency[side] = cycle - 2 * number;
    else if (latency[side] >= 0) number = (cycle - latency[side]) >>> 1;
    else begin
      fail($sformatf("side %0d: the first sample of slot %0d was not at the pins", side, tag[7:0]));
      return;
    end
    index = side ? tb_top.xcvr_b.file_index(number) : tb_top.xcvr_a.file_index(number);
    pin = side ? tb_top.xcvr_b.pin_time(number) : tb_top.xcvr_a.pin_time(number);
    now = tb_top.slot_count_at($realtime);
    count = now - ((now - longint'(tag[7:0])) & 64'hFF);
    tags[side]++;
    if (file != 0)
      $fdisplay(file, "anchor %s %0d %0d %0d %0d %0d %0d %0d %0d", side ? "b" : "a", count, tag[39:8], tag[40],
                number, index, longint'(pin * 1000.0), longint'($realtime * 1000.0), cycle - 2 * number);
  endfunction

  always @(posedge `PROBE_CAP_CLOCK(a)) if (`PROBE_TAG_WRITE(a)) record(0, `PROBE_TAG(a), `PROBE_SAMPLE(a));
  always @(posedge `PROBE_CAP_CLOCK(b)) if (`PROBE_TAG_WRITE(b)) record(1, `PROBE_TAG(b), `PROBE_SAMPLE(b));

  // Occupancy counters, read by the testbench at every slot boundary
  longint loop_cycles = 0;
  longint equalizer_busy [4] = '{0, 0, 0, 0};
  longint dsp_cycles = 0;
  longint pilot_frames [2] = '{0, 0};
  longint engine_busy [2] = '{0, 0};

  always @(posedge `PROBE_LOOP_CLOCK) begin
    loop_cycles++;
    if (`PROBE_CANDIDATE_HELD(a, 0)) equalizer_busy[0]++;
    if (`PROBE_CANDIDATE_HELD(a, 1)) equalizer_busy[1]++;
    if (`PROBE_CANDIDATE_HELD(b, 0)) equalizer_busy[2]++;
    if (`PROBE_CANDIDATE_HELD(b, 1)) equalizer_busy[3]++;
    if (`PROBE_ENGINE_BUSY(a)) engine_busy[0]++;
    if (`PROBE_ENGINE_BUSY(b)) engine_busy[1]++;
  end

  always @(posedge `PROBE_DSP_CLOCK) begin
    dsp_cycles++;
    if (`PROBE_PILOT_FRAME(a)) pilot_frames[0]++;
    if (`PROBE_PILOT_FRAME(b)) pilot_frames[1]++;
  end

  function automatic void report(input int results);
    $fdisplay(results, "tags %0d %0d", tags[0], tags[1]);
  endfunction

  function automatic string occupancy();
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", loop_cycles, equalizer_busy[0], equalizer_busy[1],
                     equalizer_busy[2], equalizer_busy[3], dsp_cycles, pilot_frames[0], pilot_frames[1],
                     engine_busy[0], engine_busy[1]);
  endfunction

endmodule
