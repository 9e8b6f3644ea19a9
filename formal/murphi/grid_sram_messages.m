-- Grid SRAM controller of one side at the level of its messages. The dsp
-- writer, the sram core and the loop side (controller plus two requesters)
-- exchange messages through ordered channels with unbounded delay. Each of
-- the three domains can be reset alone. A reset drops the words of every
-- asynchronous FIFO it shares, while level changes already on their way
-- through a synchronizer still arrive. Levels that cross in the same
-- direction keep their order, which stands for the RTL's rule that a FIFO
-- reopens several cycles after the levels that announce a reset.

const
  BEAMS: 2;
  SLOTS: 3;            -- slot 2 is the last one the writer closes
  ELEMENTS: 2;         -- elements of the one symbol per slot and beam
  READ_SLOTS: 2;       -- every requester reads slots 0 and 1
  DROPS: 0;            -- 1 lets the writer drop elements at a full FIFO
  ABSORB: 1;           -- 0 lets levels lag across a reset
  PROVE_LIVENESS: 0;   -- 1 also proves the liveness property (slow)
  HISTORY: 1;          -- slots kept, so the lap bit is slot mod 2
  GENERATIONS: 4;      -- two-bit generation count
  WRITE_DEPTH: 2;
  REQUEST_DEPTH: 1;
  RETURN_DEPTH: 2;
  LEVEL_DEPTH: 20;
  LOOP_RESETS: 1;
  SRAM_RESETS: 1;
  DSP_RESETS: 1;
  RESETS: 2;           -- in all

  -- planted faults, 0 in the real design
  BUG_NO_GENERATION: 0;     -- loop side takes returns of any generation
  BUG_NO_ABANDON: 0;        -- loop side keeps waiting when the generation changes
  BUG_NO_IMPLICIT_CLOSE: 0; -- a write of a later slot leaves lost closes open
  BUG_START_CLOSED: 0;      -- a burst starts while its return FIFO is closed
  BUG_FLIP_AT_ACK: 0;       -- generation changes at the acknowledge, not at the flush start
  BUG_KEEP_TAIL: 0;         -- reads in flight still reach the return FIFO after a flush starts

type
  beam_t: scalarset(BEAMS);
  slot_t: 0..SLOTS-1;
  element_t: 0..ELEMENTS-1;
  count_t: 0..ELEMENTS;
  stored_t: -1..SLOTS-1;
  owed_t: 0..READ_SLOTS*ELEMENTS;
  generation_t: 0..GENERATIONS-1;
  request_count_t: 0..READ_SLOTS;

  write_kind_t: enum { WRITE_DATA, WRITE_CLOSE };
  write_t: record
    kind: write_kind_t;
    beam: beam_t;
    slot: slot_t;
    element: element_t;
  end;
  write_queue_t: record
    length: 0..WRITE_DEPTH;
    entry: array[0..WRITE_DEPTH-1] of write_t;
  end;

  request_index_t: 0..REQUEST_DEPTH-1;
  request_t: record
    generation: generation_t;
    slot: slot_t;
  end;
  request_queue_t: record
    length: 0..REQUEST_DEPTH;
    entry: array[request_index_t] of request_t;
  end;

  -- stored and legal are ghost fields for the checks
  return_t: record
    generation: generation_t;
    element: element_t;
    missing: boolean;
    stored: stored_t;
    legal_missing: boolean;
  end;
  return_queue_t: record
    length: 0..RETURN_DEPTH;
    entry: array[0..RETURN_DEPTH-1] of return_t;
  end;

  down_kind_t: enum { NEED_FLUSH, GENERATION, ACKNOWLEDGE, REQUEST_OPEN };
  up_kind_t: enum { REQUEST_LEVEL, RETURN_OPEN };
  level_t: record
    down: down_kind_t;
    up: up_kind_t;
    value: generation_t;
  end;
  level_queue_t: record
    length: 0..LEVEL_DEPTH;
    entry: array[0..LEVEL_DEPTH-1] of level_t;
  end;

  handshake_t: enum { HS_IDLE, HS_WAIT_HIGH, HS_WAIT_LOW };

var
  -- dsp writer
  dsp_slot: 0..SLOTS;
  dsp_position: array[beam_t] of 0..ELEMENTS+1;

  -- channels
  write_queue: write_queue_t;
  request_queue: array[beam_t] of request_queue_t;
  return_queue: array[beam_t] of return_queue_t;
  down_levels: level_queue_t;
  up_levels: level_queue_t;

  -- sram core
  memory: array[beam_t] of array[element_t] of stored_t;
  count_tag: array[beam_t] of stored_t;
  count: array[beam_t] of count_t;
  written: array[beam_t] of boolean;
  last_closed: array[beam_t] of stored_t;
  burst_active: boolean;
  burst_beam: beam_t;
  burst_slot: slot_t;
  burst_position: element_t;
  burst_missing: boolean;
  burst_generation: generation_t;
  generation: generation_t;
  need_flush: boolean;
  flushing: boolean;
  acknowledge: boolean;
  request_seen: boolean;
  return_open: array[beam_t] of boolean;

  -- loop side
  handshake: handshake_t;
  request: boolean;
  acknowledge_seen: boolean;
  generation_seen: generation_t;
  need_seen: boolean;
  request_open: boolean;
  owed: array[beam_t] of owed_t;
  missing_owed: array[beam_t] of owed_t;

  -- requesters
  requested: array[beam_t] of request_count_t;
  completed: array[beam_t] of request_count_t;
  return_position: array[beam_t] of element_t;

  -- ghost state
  resets: 0..RESETS;
  loop_resets: 0..LOOP_RESETS;
  sram_resets: 0..SRAM_RESETS;
  dsp_resets: 0..DSP_RESETS;
  disturbed: boolean;
  incomplete: array[beam_t] of array[slot_t] of boolean;

-- queue helpers

procedure push_write(kind: write_kind_t; beam: beam_t; slot: slot_t; element: element_t);
begin
  assert write_queue.length < WRITE_DEPTH "write queue bound";
  alias e: write_queue.entry[write_queue.length] do
    e.kind := kind;
    e.beam := beam;
    e.slot := slot;
    if kind = WRITE_DATA then e.element := element; else undefine e.element; endif;
  endalias;
  write_queue.length := write_queue.length + 1;
end;

procedure pop_write();
begin
  for i := 0 to WRITE_DEPTH - 2 do
    write_queue.entry[i] := write_queue.entry[i+1];
  endfor;
  write_queue.length := write_queue.length - 1;
  undefine write_queue.entry[write_queue.length];
end;

procedure clear_writes();
begin
  write_queue.length := 0;
  undefine write_queue.entry;
end;

procedure push_request(beam: beam_t; slot: slot_t);
begin
  assert request_queue[beam].length < REQUEST_DEPTH "request queue bound";
  request_queue[beam].entry[request_queue[beam].length].generation := generation_seen;
  request_queue[beam].entry[request_queue[beam].length].slot := slot;
  request_queue[beam].length := request_queue[beam].length + 1;
end;

procedure pop_request(beam: beam_t);
begin
  for i: request_index_t do
    if i < REQUEST_DEPTH - 1 then
      request_queue[beam].entry[i] := request_queue[beam].entry[i+1];
    endif;
  endfor;
  request_queue[beam].length := request_queue[beam].length - 1;
  undefine request_queue[beam].entry[request_queue[beam].length];
end;

procedure push_return(beam: beam_t; r: return_t);
begin
  assert return_queue[beam].length < RETURN_DEPTH "return FIFO overflow";
  return_queue[beam].entry[return_queue[beam].length] := r;
  return_queue[beam].length := return_queue[beam].length + 1;
end;

procedure pop_return(beam: beam_t);
begin
  for i := 0 to RETURN_DEPTH - 2 do
    return_queue[beam].entry[i] := return_queue[beam].entry[i+1];
  endfor;
  return_queue[beam].length := return_queue[beam].length - 1;
  undefine return_queue[beam].entry[return_queue[beam].length];
end;

procedure send_down(kind: down_kind_t; value: generation_t);
begin
  assert down_levels.length < LEVEL_DEPTH "down level bound";
  down_levels.entry[down_levels.length].down := kind;
  undefine down_levels.entry[down_levels.length].up;
  down_levels.entry[down_levels.length].value := value;
  down_levels.length := down_levels.length + 1;
end;

procedure send_up(kind: up_kind_t; value: generation_t);
begin
  assert up_levels.length < LEVEL_DEPTH "up level bound";
  up_levels.entry[up_levels.length].up := kind;
  undefine up_levels.entry[up_levels.length].down;
  up_levels.entry[up_levels.length].value := value;
  up_levels.length := up_levels.length + 1;
end;

-- a FIFO closes at once when either side is reset, so a reopen still on its
-- way from an earlier reset is void
procedure purge_down_reopen();
var kept: level_queue_t;
begin
  kept.length := 0;
  undefine kept.entry;
  for i: 0..LEVEL_DEPTH-1 do
    if i < down_levels.length then
      if down_levels.entry[i].down != REQUEST_OPEN then
        kept.entry[kept.length] := down_levels.entry[i];
        kept.length := kept.length + 1;
      endif;
    endif;
  endfor;
  down_levels := kept;
end;

procedure purge_up_reopen();
var kept: level_queue_t;
begin
  kept.length := 0;
  undefine kept.entry;
  for i: 0..LEVEL_DEPTH-1 do
    if i < up_levels.length then
      if up_levels.entry[i].up != RETURN_OPEN then
        kept.entry[kept.length] := up_levels.entry[i];
        kept.length := kept.length + 1;
      endif;
    endif;
  endfor;
  up_levels := kept;
end;

procedure pop_level(var q: level_queue_t);
begin
  for i := 0 to LEVEL_DEPTH - 2 do
    q.entry[i] := q.entry[i+1];
  endfor;
  q.length := q.length - 1;
  undefine q.entry[q.length];
end;

function lap(slot: stored_t): boolean;
begin
  -- an SRAM word never written holds lap 0
  if slot < 0 then return false; endif;
  return (slot % 2) = 1;
end;

function level(b: boolean): generation_t;
begin
  if b then return 1; endif;
  return 0;
end;

function flush_requested(): boolean;
begin
  return request_seen & !acknowledge;
end;

-- a reset lasts longer than the synchronizers into its domain, so when it
-- ends the domain's copies of the peer's levels are up to date

procedure absorb_down_levels();
begin
  for i: 0..LEVEL_DEPTH-1 do
    if i < down_levels.length then
      alias m: down_levels.entry[i] do
        switch m.down
          case NEED_FLUSH: need_seen := m.value = 1;
          case GENERATION: generation_seen := m.value;
          case ACKNOWLEDGE: acknowledge_seen := m.value = 1;
          case REQUEST_OPEN: request_open := true;
        endswitch;
      endalias;
    endif;
  endfor;
  down_levels.length := 0;
  undefine down_levels.entry;
end;

procedure absorb_up_levels();
begin
  for i: 0..LEVEL_DEPTH-1 do
    if i < up_levels.length then
      if up_levels.entry[i].up = REQUEST_LEVEL then
        request_seen := up_levels.entry[i].value = 1;
      endif;
    endif;
  endfor;
  up_levels.length := 0;
  undefine up_levels.entry;
end;

-- the generation changes when a flush starts, so that a burst cut short is
-- seen by the loop side even if the request falls before it is answered, and
-- reads still in the pipeline are discarded

procedure start_flush();
begin
  flushing := true;
  if BUG_FLIP_AT_ACK = 0 then
    generation := (generation + 1) % GENERATIONS;
    send_down(GENERATION, generation);
  endif;
  if BUG_KEEP_TAIL = 0 then
    burst_active := false;
    undefine burst_beam;
    undefine burst_slot;
    undefine burst_position;
    undefine burst_missing;
    undefine burst_generation;
  endif;
end;

-- requests not yet answered are answered as missing

procedure abandon();
begin
  for b: beam_t do
    missing_owed[b] := missing_owed[b] + owed[b];
    owed[b] := 0;
  endfor;
end;

-- requesters advance to their next element

procedure advance_return(beam: beam_t);
begin
  if return_position[beam] = ELEMENTS - 1 then
    return_position[beam] := 0;
    completed[beam] := completed[beam] + 1;
  else
    return_position[beam] := return_position[beam] + 1;
  endif;
end;

startstate
begin
  dsp_slot := 0;
  for b: beam_t do
    dsp_position[b] := 0;
    request_queue[b].length := 0;
    undefine request_queue[b].entry;
    return_queue[b].length := 0;
    undefine return_queue[b].entry;
    for e: element_t do memory[b][e] := -1; endfor;
    count_tag[b] := -1;
    count[b] := 0;
    written[b] := false;
    last_closed[b] := -1;
    return_open[b] := true;
    owed[b] := 0;
    missing_owed[b] := 0;
    requested[b] := 0;
    completed[b] := 0;
    return_position[b] := 0;
    for s: slot_t do incomplete[b][s] := false; endfor;
  endfor;
  clear_writes();
  down_levels.length := 0;
  undefine down_levels.entry;
  up_levels.length := 0;
  undefine up_levels.entry;

  burst_active := false;
  undefine burst_beam;
  undefine burst_slot;
  undefine burst_position;
  undefine burst_missing;
  undefine burst_generation;
  generation := 0;
  need_flush := true;
  flushing := true;
  acknowledge := false;
  request_seen := true;

  -- after power-on every domain leaves reset with its levels settled
  handshake := HS_WAIT_HIGH;
  request := true;
  acknowledge_seen := false;
  generation_seen := 0;
  need_seen := true;
  request_open := true;

  resets := 0;
  loop_resets := 0;
  sram_resets := 0;
  dsp_resets := 0;
  disturbed := false;
end;

-- dsp writer

-- per slot the demodulator sends every element of every beam, then the
-- close marks, and it drops an element that finds the FIFO full (only with
-- DROPS, since the FIFO is sized never to fill)

ruleset b: beam_t do
  rule "dsp offers element"
    dsp_slot < SLOTS & dsp_position[b] < ELEMENTS
    & forall c: beam_t do dsp_position[c] <= ELEMENTS endforall
    & (write_queue.length < WRITE_DEPTH | DROPS = 1)
  ==>
  begin
    if write_queue.length < WRITE_DEPTH then
      push_write(WRITE_DATA, b, dsp_slot, dsp_position[b]);
    else
      incomplete[b][dsp_slot] := true;
    endif;
    dsp_position[b] := dsp_position[b] + 1;
  end;

  rule "dsp closes slot"
    dsp_slot < SLOTS & dsp_position[b] = ELEMENTS & write_queue.length < WRITE_DEPTH
    & forall c: beam_t do dsp_position[c] >= ELEMENTS endforall
  ==>
  begin
    push_write(WRITE_CLOSE, b, dsp_slot, 0);
    dsp_position[b] := ELEMENTS + 1;
    if forall c: beam_t do dsp_position[c] = ELEMENTS + 1 endforall then
      dsp_slot := dsp_slot + 1;
      for c: beam_t do dsp_position[c] := 0; endfor;
    endif;
  end;
endruleset;

rule "dsp reset"
  resets < RESETS & dsp_resets < DSP_RESETS & dsp_slot < SLOTS - 1
==>
begin
  resets := resets + 1;
  dsp_resets := dsp_resets + 1;
  disturbed := true;
  clear_writes();
  for b: beam_t do
    incomplete[b][dsp_slot] := true;
    dsp_position[b] := 0;
  endfor;
  dsp_slot := dsp_slot + 1;
end;

-- sram core

procedure close_through(beam: beam_t; slot: slot_t);
begin
  written[beam] := count_tag[beam] = slot & count[beam] = ELEMENTS;
  count_tag[beam] := -1;
  count[beam] := 0;
  last_closed[beam] := slot;
end;

rule "sram writes word"
  !burst_active & write_queue.length > 0 & write_queue.entry[0].kind = WRITE_DATA
==>
begin
  alias w: write_queue.entry[0] do
    assert last_closed[w.beam] < w.slot "write to a closed slot";
    -- a write of a later slot closes the slots whose close marks were lost
    if last_closed[w.beam] < w.slot - 1 & BUG_NO_IMPLICIT_CLOSE = 0 then
      close_through(w.beam, w.slot - 1);
    endif;
    memory[w.beam][w.element] := w.slot;
    if count_tag[w.beam] != w.slot then
      count_tag[w.beam] := w.slot;
      count[w.beam] := 1;
    elsif count[w.beam] < ELEMENTS then
      count[w.beam] := count[w.beam] + 1;
    endif;
  endalias;
  pop_write();
end;

rule "sram closes slot"
  write_queue.length > 0 & write_queue.entry[0].kind = WRITE_CLOSE
==>
begin
  alias w: write_queue.entry[0] do
    assert last_closed[w.beam] < w.slot "close out of order";
    close_through(w.beam, w.slot);
  endalias;
  pop_write();
end;

ruleset b: beam_t do
  rule "sram starts read burst"
    !burst_active & !flush_requested() & !need_flush
    & request_queue[b].length > 0
    & request_queue[b].entry[0].generation = generation
    & last_closed[b] >= request_queue[b].entry[0].slot
    & (return_open[b] | BUG_START_CLOSED = 1)
    & return_queue[b].length + ELEMENTS <= RETURN_DEPTH
  ==>
  begin
    burst_active := true;
    burst_beam := b;
    burst_slot := request_queue[b].entry[0].slot;
    burst_position := 0;
    burst_missing := last_closed[b] - burst_slot >= HISTORY | !written[b];
    burst_generation := generation;
    pop_request(b);
  end;

  rule "sram drops stale request"
    request_queue[b].length > 0 & request_queue[b].entry[0].generation != generation
  ==>
  begin
    pop_request(b);
  end;
endruleset;

rule "sram reads element"
  burst_active
==>
var r: return_t;
begin
  alias b: burst_beam do
  alias e: burst_position do
    r.generation := burst_generation;
    r.element := e;
    r.stored := memory[b][e];
    r.missing := burst_missing | lap(memory[b][e]) != lap(burst_slot);
    r.legal_missing := disturbed | incomplete[b][burst_slot] | memory[b][e] != burst_slot
                       | last_closed[b] - burst_slot >= HISTORY;
    if return_open[b] then
      push_return(b, r);
    endif;
    if e = ELEMENTS - 1 then
      burst_active := false;
      undefine burst_beam;
      undefine burst_slot;
      undefine burst_position;
      undefine burst_missing;
      undefine burst_generation;
    undefine burst_generation;
  undefine burst_generation;
    else
      e := e + 1;
    endif;
  endalias;
  endalias;
end;

rule "sram flush withdrawn"
  flushing & !flush_requested()
==>
begin
  flushing := false;
end;

rule "sram acknowledges flush"
  flush_requested() & flushing & !burst_active
==>
begin
  acknowledge := true;
  flushing := false;
  if BUG_FLIP_AT_ACK = 1 then
    generation := (generation + 1) % GENERATIONS;
    send_down(GENERATION, generation);
  endif;
  if need_flush then
    need_flush := false;
    send_down(NEED_FLUSH, 0);
  endif;
  send_down(ACKNOWLEDGE, 1);
end;

rule "sram sees level"
  up_levels.length > 0
==>
begin
  alias m: up_levels.entry[0] do
    if m.up = REQUEST_LEVEL then
      assert (m.value = 1) != request_seen "request level repeated";
      request_seen := m.value = 1;
      if request_seen & !acknowledge then start_flush(); endif;
      if !request_seen & acknowledge then
        acknowledge := false;
        send_down(ACKNOWLEDGE, 0);
      endif;
    else
      for b: beam_t do return_open[b] := true; endfor;
    endif;
  endalias;
  pop_level(up_levels);
end;

ruleset acknowledge_first: boolean do
  rule "sram reset"
    resets < RESETS & sram_resets < SRAM_RESETS & dsp_slot < SLOTS - 1
  ==>
  var was_acknowledged: boolean;
  begin
    resets := resets + 1;
    sram_resets := sram_resets + 1;
    disturbed := true;
    if ABSORB = 1 then absorb_up_levels(); endif;
    was_acknowledged := acknowledge;

    for b: beam_t do
      count_tag[b] := -1;
      count[b] := 0;
      written[b] := false;
      last_closed[b] := -1;
      return_open[b] := true;
      request_queue[b].length := 0;
      undefine request_queue[b].entry;
      return_queue[b].length := 0;
      undefine return_queue[b].entry;
    endfor;
    clear_writes();
    burst_active := false;
    undefine burst_beam;
    undefine burst_slot;
    undefine burst_position;
    undefine burst_missing;
    undefine burst_generation;
  undefine burst_generation;
    acknowledge := false;
    flushing := false;

    -- the two levels change on the same edge and may arrive in either order
    if acknowledge_first & was_acknowledged then send_down(ACKNOWLEDGE, 0); endif;
    if generation != 0 then
      generation := 0;
      send_down(GENERATION, 0);
    endif;
    if !need_flush then
      need_flush := true;
      send_down(NEED_FLUSH, 1);
    endif;
    if !acknowledge_first & was_acknowledged then send_down(ACKNOWLEDGE, 0); endif;
    if request_seen then start_flush(); endif;

    request_open := false;
    purge_down_reopen();
    send_down(REQUEST_OPEN, 1);
  end;
endruleset;

-- loop side

rule "loop sees level"
  down_levels.length > 0
==>
begin
  alias m: down_levels.entry[0] do
    switch m.down
      case NEED_FLUSH:
        assert (m.value = 1) != need_seen "need level repeated";
        need_seen := m.value = 1;
      case GENERATION:
        assert m.value != generation_seen "generation repeated";
        generation_seen := m.value;
        if BUG_NO_ABANDON = 0 then abandon(); endif;
      case ACKNOWLEDGE:
        assert (m.value = 1) != acknowledge_seen "acknowledge repeated";
        acknowledge_seen := m.value = 1;
      case REQUEST_OPEN:
        request_open := true;
    endswitch;
  endalias;
  pop_level(down_levels);
end;

rule "loop request falls"
  handshake = HS_WAIT_HIGH & acknowledge_seen
==>
begin
  request := false;
  send_up(REQUEST_LEVEL, 0);
  handshake := HS_WAIT_LOW;
end;

rule "loop flush done"
  handshake = HS_WAIT_LOW & !acknowledge_seen
==>
begin
  handshake := HS_IDLE;
end;

rule "loop starts flush after sram reset"
  handshake = HS_IDLE & need_seen
==>
begin
  request := true;
  send_up(REQUEST_LEVEL, 1);
  handshake := HS_WAIT_HIGH;
  abandon();
end;

ruleset b: beam_t do
  rule "requester issues read"
    handshake = HS_IDLE & !need_seen & request_open
    & requested[b] < READ_SLOTS & request_queue[b].length < REQUEST_DEPTH
  ==>
  begin
    push_request(b, requested[b]);
    owed[b] := owed[b] + ELEMENTS;
    requested[b] := requested[b] + 1;
  end;

  rule "loop returns abandoned element"
    missing_owed[b] > 0
  ==>
  begin
    missing_owed[b] := missing_owed[b] - 1;
    advance_return(b);
  end;

  rule "loop takes return"
    missing_owed[b] = 0 & return_queue[b].length > 0
  ==>
  begin
    alias r: return_queue[b].entry[0] do
      if handshake != HS_IDLE then
        -- dropped during a flush
      elsif r.generation != generation_seen & BUG_NO_GENERATION = 0 then
        -- dropped as stale
      else
        if owed[b] = 0 then error "unexpected return"; endif;
        assert r.element = return_position[b] "return out of order";
        if r.missing then
          assert r.legal_missing "element missing without cause";
        else
          assert r.stored = completed[b] "stale data returned";
        endif;
        owed[b] := owed[b] - 1;
        advance_return(b);
      endif;
    endalias;
    pop_return(b);
  end;
endruleset;

rule "loop reset"
  resets < RESETS & loop_resets < LOOP_RESETS
==>
begin
  resets := resets + 1;
  loop_resets := loop_resets + 1;
  disturbed := true;
  if ABSORB = 1 then absorb_down_levels(); endif;
  handshake := HS_WAIT_HIGH;
  if !request then
    request := true;
    send_up(REQUEST_LEVEL, 1);
  endif;
  for b: beam_t do
    owed[b] := 0;
    missing_owed[b] := 0;
    requested[b] := completed[b];
    return_position[b] := 0;
    request_queue[b].length := 0;
    undefine request_queue[b].entry;
    return_queue[b].length := 0;
    undefine return_queue[b].entry;
    return_open[b] := false;
  endfor;
  purge_up_reopen();
  send_up(RETURN_OPEN, 1);
end;

-- properties

function finished(): boolean;
begin
  return dsp_slot = SLOTS & handshake = HS_IDLE
         & forall b: beam_t do completed[b] = READ_SLOTS endforall;
end;

-- every rule consumes a message or moves a bounded counter on, so a run
-- that cannot go on is stuck, and the verifier's stuck check finds it
rule "finished"
  finished()
==>
begin
end;

liveness "every read completes and every slot closes"
  PROVE_LIVENESS = 0 | finished();

