-- Grid SRAM controller core of one side, one sram_clk cycle per step. The
-- sequencer, its read pipeline, the write-data delay, the close engine with
-- its written bits and the turnaround counters are those of the RTL, at a
-- reduced size. The FIFOs are seen as the core sees them (first-word
-- fall-through heads, a pop per cycle) and their far sides are an
-- environment that pushes writes, close marks and requests, pops returns and
-- raises a flush, each cycle as it likes. The SRAM is a pipelined NBL part.

const
  BEAMS: 2;
  SLOTS: 2;
  ELEMENTS: 2;           -- elements of the one symbol per slot and beam
  READ_SLOTS: 2;
  HISTORY: 1;            -- slots kept
  WRITE_DEPTH: 2;
  REQUEST_DEPTH: 1;
  RETURN_DEPTH: 4;
  READ_LATENCY: 3;       -- op register to read data at the core
  WRITE_DELAY: 2;        -- op register to write data at the core
  BUS_DELAY: 2;          -- op register to the SRAM data cycle
  TURN_READ_WRITE: 1;
  TURN_WRITE_READ: 1;
  WRITE_BURST_MAX: 3;
  FLUSHES: 1;
  WAIT_LIMIT: 24;        -- cycles a ready head may wait

  -- planted faults, 0 in the real design
  BUG_NO_KILL: 0;            -- reads in flight survive a flush start
  BUG_NO_CREDIT_PENDING: 0;  -- credits ignore reads in flight
  BUG_SKIP_IDLE: 0;          -- a write burst follows a read burst without the idle state

type
  beam_t: 0..BEAMS-1;
  slot_t: 0..SLOTS-1;
  element_t: 0..ELEMENTS-1;
  stored_t: -1..SLOTS-1;
  generation_t: 0..3;
  turn_t: 0..3;
  wait_t: 0..WAIT_LIMIT;
  pending_t: 0..RETURN_DEPTH+READ_LATENCY+1;

  write_kind_t: enum { WRITE_DATA, WRITE_CLOSE };
  write_t: record
    kind: write_kind_t;
    beam: beam_t;
    slot: slot_t;
    element: element_t;
  end;
  request_t: record
    generation: generation_t;
    slot: slot_t;
  end;
  return_t: record
    missing: boolean;
    stored: stored_t;        -- ghost: slot whose write the word holds
    generation: generation_t;
  end;
  expect_t: record
    slot: slot_t;
    element: element_t;
  end;

  -- a read travelling from the op register to the push
  stage_t: record
    valid: boolean;
    beam: beam_t;
    missing: boolean;
    slot: slot_t;
    element: element_t;
    generation: generation_t;
  end;

  op_kind_t: enum { OP_NONE, OP_READ, OP_WRITE };
  op_t: record
    kind: op_kind_t;
    beam: beam_t;
    element: element_t;
    slot: slot_t;            -- data of a write: the slot it belongs to
  end;

  mode_t: enum { MODE_IDLE, MODE_WRITE, MODE_READ };

var
  -- FIFO contents as seen by the core
  write_fifo: array[0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  request_fifo: array[beam_t] of request_t;
  request_count: array[beam_t] of 0..REQUEST_DEPTH;
  return_fifo: array[beam_t] of array[0..RETURN_DEPTH-1] of return_t;
  return_count: array[beam_t] of 0..RETURN_DEPTH;

  -- sequencer
  mode: mode_t;
  since_read: turn_t;
  since_write: turn_t;
  burst_writes: 0..WRITE_BURST_MAX;
  last_was_read: boolean;
  last_beam: beam_t;
  burst_beam: beam_t;
  burst_slot: slot_t;
  burst_element: element_t;
  burst_missing: boolean;
  burst_generation: generation_t;
  burst_loading: boolean;
  pipeline: array[1..READ_LATENCY] of stage_t;
  write_data: array[1..WRITE_DELAY] of op_t;
  pins_data: op_t;                       -- write data in the I/O register
  pending: array[beam_t] of pending_t;
  eligible: array[beam_t] of boolean;
  eligible_fresh: array[beam_t] of boolean;

  -- closes and written bits
  last_closed: array[beam_t] of stored_t;
  count_tag: array[beam_t] of stored_t;
  count: array[beam_t] of 0..ELEMENTS;
  written: array[beam_t] of boolean;
  engine_busy: boolean;

  -- flush
  generation: generation_t;
  ack_request: boolean;
  flushing: boolean;
  flushes: 0..FLUSHES;

  -- SRAM and bus
  memory: array[beam_t] of array[element_t] of stored_t;
  bus: array[0..BUS_DELAY] of op_t;      -- bus[0] is the op now at the pins
  sram_tail: boolean;                    -- SRAM still driving from last cycle
  fpga_tail: boolean;

  -- environment and ghosts
  writer_slot: 0..SLOTS;
  writer_step: 0..BEAMS*ELEMENTS+BEAMS;
  requested: array[beam_t] of 0..READ_SLOTS;
  expected: array[beam_t] of array[0..READ_SLOTS*ELEMENTS-1] of expect_t;
  expected_count: array[beam_t] of 0..READ_SLOTS*ELEMENTS;
  answered: array[beam_t] of 0..READ_SLOTS*ELEMENTS;
  head_wait: wait_t;

-- helpers

function writer_item(step: 0..BEAMS*ELEMENTS+BEAMS): write_t;
var w: write_t;
begin
  if step < BEAMS * ELEMENTS then
    w.kind := WRITE_DATA;
    w.beam := step / ELEMENTS;
    w.element := step % ELEMENTS;
  else
    w.kind := WRITE_CLOSE;
    w.beam := step - BEAMS * ELEMENTS;
    undefine w.element;
  endif;
  w.slot := writer_slot;
  return w;
end;

function lap(slot: stored_t): boolean;
begin
  if slot < 0 then return false; endif;
  return (slot % 2) = 1;
end;

procedure clear_op(var o: op_t);
begin
  o.kind := OP_NONE;
  undefine o.beam;
  undefine o.element;
  undefine o.slot;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.beam;
  undefine s.missing;
  undefine s.slot;
  undefine s.element;
  undefine s.generation;
end;

procedure pop_write();
begin
  for i := 0 to WRITE_DEPTH - 2 do write_fifo[i] := write_fifo[i+1]; endfor;
  write_count := write_count - 1;
  undefine write_fifo[write_count];
end;

procedure end_burst();
begin
  mode := MODE_IDLE;
  undefine burst_beam;
  undefine burst_slot;
  undefine burst_element;
  undefine burst_missing;
  undefine burst_generation;
  burst_loading := false;
end;

-- a read of beam b may start: the head has the current generation, its slot
-- is closed and the return FIFO has room for the burst and for every read
-- of that beam still in flight
function head_eligible(b: beam_t): boolean;
var room: 0..RETURN_DEPTH+READ_LATENCY+ELEMENTS+2;
begin
  if request_count[b] = 0 then return false; endif;
  if request_fifo[b].generation != generation then return false; endif;
  if last_closed[b] < request_fifo[b].slot then return false; endif;
  if BUG_NO_CREDIT_PENDING = 1 then
    room := return_count[b] + ELEMENTS;
  else
    room := return_count[b] + pending[b] + ELEMENTS;
  endif;
  return room <= RETURN_DEPTH;
end;

startstate
begin
  undefine write_fifo;
  write_count := 0;
  for b: beam_t do
    undefine request_fifo[b];
    request_count[b] := 0;
    undefine return_fifo[b];
    return_count[b] := 0;
    pending[b] := 0;
    eligible[b] := false;
    eligible_fresh[b] := false;
    last_closed[b] := -1;
    count_tag[b] := -1;
    count[b] := 0;
    written[b] := false;
    for e: element_t do memory[b][e] := -1; endfor;
    requested[b] := 0;
    undefine expected[b];
    expected_count[b] := 0;
    answered[b] := 0;
  endfor;
  mode := MODE_IDLE;
  since_read := 3;
  since_write := 3;
  burst_writes := 0;
  last_was_read := false;
  last_beam := 1;
  undefine burst_beam;
  undefine burst_slot;
  undefine burst_element;
  undefine burst_missing;
  undefine burst_generation;
  burst_loading := false;
  for i: 1..READ_LATENCY do clear_stage(pipeline[i]); endfor;
  for i: 1..WRITE_DELAY do clear_op(write_data[i]); endfor;
  clear_op(pins_data);
  for i: 0..BUS_DELAY do clear_op(bus[i]); endfor;
  engine_busy := false;
  generation := 0;
  ack_request := false;
  flushing := false;
  flushes := 0;
  sram_tail := false;
  fpga_tail := false;
  writer_slot := 0;
  writer_step := 0;
  head_wait := 0;
end;

-- one sram_clk cycle; the environment's choices for the cycle are the
-- ruleset parameters

ruleset push_write_now: boolean; request_choice: 0..BEAMS; pop_choice: 0..BEAMS;
        flush_now: boolean do
rule "cycle"
  true
==>
var
  op: op_t;
  next_stage: stage_t;
  popped_request: array[beam_t] of boolean;
  close_popped: boolean;
  sram_drives: boolean;
  fpga_drives: boolean;
  w: write_t;
  choose_read: boolean;
  pick: beam_t;
  r: return_t;
begin
  clear_op(op);
  clear_stage(next_stage);
  for b: beam_t do popped_request[b] := false; endfor;
  close_popped := false;

  -- bus ownership at the data cycle of the op issued BUS_DELAY cycles ago
  sram_drives := bus[BUS_DELAY].kind = OP_READ;
  fpga_drives := bus[BUS_DELAY].kind = OP_WRITE;
  assert !(sram_drives & (fpga_drives | fpga_tail)) "SRAM drives into the FPGA";
  assert !(fpga_drives & sram_tail) "FPGA drives into the SRAM";
  if bus[BUS_DELAY].kind = OP_WRITE then
    memory[bus[BUS_DELAY].beam][bus[BUS_DELAY].element] := bus[BUS_DELAY].slot;
  endif;
  sram_tail := sram_drives;
  fpga_tail := fpga_drives;

  -- write data follows its op by WRITE_DELAY cycles and passes the I/O
  -- register as the op does, so it reaches the pins at the data cycle
  assert (pins_data.kind = OP_WRITE) = fpga_drives "write data out of step";
  if fpga_drives then
    assert pins_data.element = bus[BUS_DELAY].element
           & pins_data.beam = bus[BUS_DELAY].beam "write data out of step";
  endif;

  -- push stage: read data return READ_LATENCY cycles after the op
  alias s: pipeline[READ_LATENCY] do
    if s.valid then
      r.missing := s.missing | lap(memory[s.beam][s.element]) != lap(s.slot);
      r.stored := memory[s.beam][s.element];
      r.generation := s.generation;
      assert return_count[s.beam] < RETURN_DEPTH "return FIFO overflow";
      assert s.generation = generation "stale return pushed";
      return_fifo[s.beam][return_count[s.beam]] := r;
      return_count[s.beam] := return_count[s.beam] + 1;
      pending[s.beam] := pending[s.beam] - 1;
    endif;
  endalias;

  -- flush start kills the reads in flight and changes the generation
  if ack_request & !flushing then
    flushing := true;
    generation := (generation + 1) % 4;
    if mode = MODE_READ then end_burst(); endif;
    if BUG_NO_KILL = 0 then
      for i: 1..READ_LATENCY-1 do
        if pipeline[i].valid then
          pending[pipeline[i].beam] := pending[pipeline[i].beam] - 1;
          clear_stage(pipeline[i]);
        endif;
      endfor;
    endif;
    -- the requester abandons everything it asked for
    for b: beam_t do
      expected_count[b] := 0;
      undefine expected[b];
    endfor;
  elsif flushing & ack_request then
    -- acknowledge raised this cycle, the request falls next cycle
    ack_request := false;
    flushing := false;
  elsif flushing then
    flushing := false;
  endif;

  -- stale requests are dropped in any cycle
  for b: beam_t do
    if request_count[b] > 0 & request_fifo[b].generation != generation then
      request_count[b] := 0;
      undefine request_fifo[b];
      popped_request[b] := true;
    endif;
  endfor;

  -- sequencer; a write cycle that finds the FIFO empty or the burst full is
  -- itself the decision cycle of the next burst
  if mode = MODE_WRITE & (write_count = 0 | burst_writes = WRITE_BURST_MAX) then
    mode := MODE_IDLE;
  endif;
  switch mode
  case MODE_READ:
    if burst_loading then
      -- the burst registers load from the picked beam's eligibility
      burst_loading := false;
    elsif since_write >= TURN_WRITE_READ | burst_missing then
      if !burst_missing then
        op.kind := OP_READ;
        op.beam := burst_beam;
        op.element := burst_element;
      endif;
      next_stage.valid := true;
      next_stage.beam := burst_beam;
      next_stage.missing := burst_missing;
      next_stage.slot := burst_slot;
      next_stage.element := burst_element;
      next_stage.generation := burst_generation;
      pending[burst_beam] := pending[burst_beam] + 1;
      if burst_element = ELEMENTS - 1 then
        end_burst();
        if BUG_SKIP_IDLE = 1 & write_count > 0 then
          mode := MODE_WRITE;
          burst_writes := 0;
          last_was_read := false;
        endif;
      else
        burst_element := burst_element + 1;
      endif;
    endif;

  case MODE_WRITE:
    w := write_fifo[0];
    if w.kind = WRITE_CLOSE then
      if !engine_busy then
        -- the close engine sweeps the written bits while writes go on
        written[w.beam] := count_tag[w.beam] = w.slot & count[w.beam] = ELEMENTS;
        count_tag[w.beam] := -1;
        count[w.beam] := 0;
        last_closed[w.beam] := w.slot;
        engine_busy := true;
        close_popped := true;
        pop_write();
      endif;
    elsif last_closed[w.beam] >= w.slot then
      pop_write();
    elsif last_closed[w.beam] < w.slot - 1 then
      -- implied close of the slots whose marks were lost
      if !engine_busy then
        written[w.beam] := false;
        count_tag[w.beam] := -1;
        count[w.beam] := 0;
        last_closed[w.beam] := w.slot - 1;
        engine_busy := true;
        close_popped := true;
      endif;
    elsif since_read >= TURN_READ_WRITE then
      op.kind := OP_WRITE;
      op.beam := w.beam;
      op.element := w.element;
      op.slot := w.slot;
      if count_tag[w.beam] != w.slot then
        count_tag[w.beam] := w.slot;
        count[w.beam] := 1;
      elsif count[w.beam] < ELEMENTS then
        count[w.beam] := count[w.beam] + 1;
      endif;
      burst_writes := burst_writes + 1;
      pop_write();
    endif;

  case MODE_IDLE:
    choose_read := false;
    if !flushing & !ack_request & !engine_busy then
      for b: beam_t do
        if eligible[b] & eligible_fresh[b] then choose_read := true; endif;
      endfor;
    endif;
    if write_count > 0 & (last_was_read | !choose_read) then
      mode := MODE_WRITE;
      burst_writes := 0;
      last_was_read := false;
    elsif choose_read then
      -- round robin between the beams
      if eligible[1 - last_beam] & eligible_fresh[1 - last_beam] then
        pick := 1 - last_beam;
      else
        pick := last_beam;
      endif;
      mode := MODE_READ;
      last_was_read := true;
      last_beam := pick;
      burst_beam := pick;
      burst_slot := request_fifo[pick].slot;
      burst_element := 0;
      burst_missing := last_closed[pick] - burst_slot >= HISTORY | !written[pick];
      burst_generation := generation;
      burst_loading := true;
      request_count[pick] := 0;
      undefine request_fifo[pick];
      popped_request[pick] := true;
    endif;
  endswitch;

  -- close engine: one cycle of sweep in this size
  if engine_busy & !close_popped then engine_busy := false; endif;

  -- eligibility is registered; a pop or a close makes it stale for a cycle
  for b: beam_t do
    eligible[b] := head_eligible(b);
    eligible_fresh[b] := !popped_request[b] & !close_popped & !engine_busy;
  endfor;

  -- turnaround counters
  if op.kind = OP_READ then since_read := 0; elsif since_read < 3 then since_read := since_read + 1; endif;
  if op.kind = OP_WRITE then since_write := 0; elsif since_write < 3 then since_write := since_write + 1; endif;

  -- pipelines advance
  for i := READ_LATENCY to 2 by -1 do pipeline[i] := pipeline[i-1]; endfor;
  pipeline[1] := next_stage;
  pins_data := write_data[WRITE_DELAY];
  for i := WRITE_DELAY to 2 by -1 do write_data[i] := write_data[i-1]; endfor;
  write_data[1] := op;
  for i := BUS_DELAY to 1 by -1 do bus[i] := bus[i-1]; endfor;
  bus[0] := op;

  -- environment: writer
  if push_write_now & writer_slot < SLOTS & write_count < WRITE_DEPTH then
    write_fifo[write_count] := writer_item(writer_step);
    write_count := write_count + 1;
    if writer_step = BEAMS * ELEMENTS + BEAMS - 1 then
      writer_step := 0;
      writer_slot := writer_slot + 1;
    else
      writer_step := writer_step + 1;
    endif;
  endif;

  -- environment: requesters
  if request_choice < BEAMS then
  if request_count[request_choice] = 0 & requested[request_choice] < READ_SLOTS & !ack_request then
    alias b: request_choice do
      request_fifo[b].generation := generation;
      request_fifo[b].slot := requested[b];
      request_count[b] := 1;
      for e: element_t do
        expected[b][expected_count[b]].slot := requested[b];
        expected[b][expected_count[b]].element := e;
        expected_count[b] := expected_count[b] + 1;
      endfor;
      requested[b] := requested[b] + 1;
    endalias;
  endif;
  endif;

  -- environment: loop side pops and checks returns
  if pop_choice < BEAMS then
  if return_count[pop_choice] > 0 then
    alias b: pop_choice do
    alias h: return_fifo[b][0] do
    if h.generation = generation then
      assert expected_count[b] > 0 "return nobody asked for";
      alias x: expected[b][0] do
        if h.missing then
          -- missing only when the SRAM no longer holds the slot's word
          assert h.stored != x.slot | last_closed[b] - x.slot >= HISTORY | flushes > 0
            "element missing without cause";
        else
          assert h.stored = x.slot "stale data returned";
        endif;
      endalias;
      for i := 0 to READ_SLOTS * ELEMENTS - 2 do expected[b][i] := expected[b][i+1]; endfor;
      expected_count[b] := expected_count[b] - 1;
      undefine expected[b][expected_count[b]];
      answered[b] := answered[b] + 1;
    endif;
    endalias;
      for i := 0 to RETURN_DEPTH - 2 do return_fifo[b][i] := return_fifo[b][i+1]; endfor;
      return_count[b] := return_count[b] - 1;
      undefine return_fifo[b][return_count[b]];
    endalias;
  endif;
  endif;

  -- environment: flush request
  if flush_now & flushes < FLUSHES & !ack_request then
    ack_request := true;
    flushes := flushes + 1;
    -- requesters start again after the flush
    for b: beam_t do requested[b] := 0; answered[b] := 0; endfor;
  endif;

  -- waiting bounds
  if write_count > 0 & mode != MODE_WRITE then
    assert head_wait < WAIT_LIMIT "write waits too long";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  endif;
end;
endruleset;

liveness "all reads answered"
  writer_slot = SLOTS & write_count = 0
  & forall b: beam_t do requested[b] = READ_SLOTS & expected_count[b] = 0 endforall;
