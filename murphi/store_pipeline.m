-- Store request pipeline cycle by cycle, with the SDRAM macro on its own clock

const
  FRAMES: 3;
  SEGMENTS: 2;
  SLOTS: 3;
  ROWS: 2;
  QUEUE_DEPTH: 2;
  BAG_DEPTH: 2;
  RESETS: 2;

type
  frame_t: 0..FRAMES;
  buffer_t: 0..1;
  slot_t: 0..SLOTS - 1;
  row_t: 0..ROWS - 1;
  part_t: 0..1;
  segment_count_t: 0..SEGMENTS;
  outstanding_t: 0..QUEUE_DEPTH + BAG_DEPTH + 1;

  buffer_state_t: enum { FREE, WRITING, FLUSHING, DRAINING, COMPLETE, PUBLISHED };
  kind_t: enum { WRITE, READ };
  writer_action_t: 0..4;     -- none, start, segment, end, abort
  writer_state_t: enum { WRITER_IDLE, WRITER_FRAME, WRITER_DONE };
  pass_state_t: enum { PASS_IDLE, PASS_CHOOSE, PASS_REQUEST, PASS_ROWS, PASS_RELEASE };

  request_t: record
    kind: kind_t;
    buffer: buffer_t;
    frame: frame_t;
    slot: slot_t;
    part: part_t;
  end;

  response_t: record
    kind: kind_t;
    buffer: buffer_t;
    slot: slot_t;
    part: part_t;
    good: boolean;
  end;

  buffer_entry_t: record
    state: buffer_state_t;
    frame: frame_t;
    outstanding: outstanding_t;
    damaged: boolean;
  end;

  slot_entry_t: record
    row: row_t;
    parts: 1..2;
    done: array [part_t] of boolean;
    failed: boolean;
    good: boolean;
  end;

  memory_entry_t: record
    frame: frame_t;
    count: segment_count_t;
  end;

var
  -- writer
  writer_state: writer_state_t;
  writer_frame: frame_t;
  writer_sent: segment_count_t;

  -- store: segment and write data registers
  segment_valid: boolean;
  segment_buffer: buffer_t;
  segment_frame: frame_t;
  data_valid: boolean;
  data_frame: frame_t;

  -- store: request output register and registered response
  request_valid: boolean;
  request: request_t;
  stage_valid: boolean;
  stage: response_t;

  -- store: buffer state table
  buffers: array [buffer_t] of buffer_entry_t;
  writing: boolean;
  writing_buffer: buffer_t;
  pass_busy: boolean;
  flagged_pending: boolean;
  flagged_after: boolean;
  flagged_frame: frame_t;

  -- store: tile sequencer and row slots
  tile_active: boolean;
  tile_failed: boolean;
  tile_buffer: buffer_t;
  tile_parts: array [row_t] of 1..2;
  tile_row: row_t;
  tile_part: part_t;
  slots: array [slot_t] of slot_entry_t;
  slot_used: array [slot_t] of boolean;
  allocate_pointer: slot_t;
  head_pointer: slot_t;

  -- macro
  macro_reset: boolean;
  reset_seen: boolean;
  resets_left: 0..RESETS;
  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  write_data_count: 0..QUEUE_DEPTH + 1;
  bag: array [0..BAG_DEPTH - 1] of response_t;
  bag_used: array [0..BAG_DEPTH - 1] of boolean;
  memory: array [buffer_t] of memory_entry_t;

  -- tracking pass
  pass_state: pass_state_t;
  pass_buffer: buffer_t;
  pass_frame: frame_t;
  pass_next_row: row_t;
  pass_parts: array [row_t] of 1..2;
  last_announced: frame_t;

function older_frame_waits(): boolean;
begin
  for b: buffer_t do
    if buffers[b].state = FLUSHING | buffers[b].state = COMPLETE then return true; endif;
  endfor;
  return false;
end;

procedure clear_buffer(b: buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].frame;
  buffers[b].outstanding := 0;
  buffers[b].damaged := false;
end;

function memory_good(b: buffer_t): boolean;
begin
  return !isundefined(memory[b].frame) & memory[b].frame = pass_frame & memory[b].count = SEGMENTS;
end;

-- macro side, asynchronous to the core

rule "macro issues at the pins"
  !macro_reset & queue_count > 0 & (queue[0].kind = READ | write_data_count > 0) &
  exists i: 0..BAG_DEPTH - 1 do !bag_used[i] endexists
==>
var chosen: 0..BAG_DEPTH - 1; found: boolean;
begin
  found := false;
  for i: 0..BAG_DEPTH - 1 do
    if !found & !bag_used[i] then chosen := i; found := true; endif;
  endfor;

  alias head: queue[0]; response: bag[chosen] do
    response.kind := head.kind;
    if head.kind = WRITE then
      write_data_count := write_data_count - 1;
      alias cell: memory[head.buffer] do
        if !isundefined(cell.frame) & cell.frame = head.frame then
          if cell.count < SEGMENTS then cell.count := cell.count + 1; endif;
        else
          cell.frame := head.frame;
          cell.count := 1;
        endif;
      endalias;
      response.buffer := head.buffer;
      undefine response.slot;
      undefine response.part;
      undefine response.good;
    else
      undefine response.buffer;
      response.slot := head.slot;
      response.part := head.part;
      response.good := memory_good(head.buffer);
    endif;
  endalias;
  bag_used[chosen] := true;

  for i: 0..QUEUE_DEPTH - 2 do queue[i] := queue[i + 1]; endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- the macro empties its FIFOs and queues as its reset starts
rule "controller reset starts"
  !macro_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  macro_reset := true;
  undefine queue;
  queue_count := 0;
  write_data_count := 0;
  undefine bag;
  for i: 0..BAG_DEPTH - 1 do bag_used[i] := false; endfor;
end;

-- The store must see the reset for a cycle at least, or a request held in its output register
-- survives a reset that emptied the macro's write data.
rule "controller reset ends"
  macro_reset & reset_seen
==>
begin
  macro_reset := false;
  reset_seen := false;
end;

-- tracking pass picks the tile geometry of its read
ruleset first: 1..2; second: 1..2 do
  rule "pass chooses tile"
    pass_state = PASS_CHOOSE
  ==>
  begin
    pass_parts[0] := first;
    pass_parts[1] := second;
    pass_state := PASS_REQUEST;
  endrule;
endruleset;

rule "pass release"
  pass_state = PASS_RELEASE
==>
begin
  pass_state := PASS_IDLE;
  undefine pass_buffer;
  undefine pass_frame;
  undefine pass_parts;
  pass_busy := false;
end;

-- One core cycle. Every decision reads the registers as they stood at the start of the cycle,
-- as the RTL does, and the updates follow.
ruleset action: writer_action_t; response_index: 0..BAG_DEPTH; request_taken: boolean; data_taken: boolean do
  rule "cycle"
    (action = 0 |
     (action = 1 & writer_state = WRITER_IDLE & writer_frame < FRAMES) |
     (action = 2 & writer_state = WRITER_FRAME & writer_sent < SEGMENTS) |
     (action = 3 & writer_state = WRITER_FRAME & writer_sent = SEGMENTS) |
     (action = 4 & writer_state = WRITER_FRAME & writer_sent < SEGMENTS)) &
    (response_index = 0 | (!macro_reset & bag_used[response_index - 1])) &
    (!request_taken | (request_valid & !macro_reset & queue_count < QUEUE_DEPTH)) &
    (!data_taken | (data_valid & !macro_reset))
  ==>
  var
    older_waits: boolean;
    older_waits_next: boolean;
    complete_exists: boolean;
    start_taken: boolean;
    start_buffer: buffer_t;
    bad_end: boolean;
    overrun: boolean;
    flush_lost: boolean;
    publish_flagged: boolean;
    publish_complete: boolean;
    write_taken: boolean;
    segment_load: boolean;
    segment_clear: boolean;
    request_free: boolean;
    slot_free: boolean;
    stage_write: boolean;
    stage_buffer: buffer_t;
    state_next: array [buffer_t] of buffer_state_t;
    new_pending: boolean;
    new_after: boolean;
    new_frame: frame_t;
    segment_ready: boolean;
  begin
    -- decisions from the registers
    segment_ready := !segment_valid;
    older_waits := false;
    complete_exists := false;
    for b: buffer_t do
      if buffers[b].state = FLUSHING | buffers[b].state = COMPLETE then older_waits := true; endif;
      if buffers[b].state = COMPLETE then complete_exists := true; endif;
    endfor;

    start_taken := action = 1 & !older_waits & (buffers[0].state = FREE | buffers[1].state = FREE);
    start_buffer := (buffers[0].state = FREE) ? 0 : 1;
    bad_end := writing & (action = 4 | action = 1 |
                          (action = 3 & (buffers[writing_buffer].damaged | macro_reset)));
    overrun := action = 1 & !start_taken;
    flush_lost := macro_reset & (buffers[0].state = FLUSHING | buffers[1].state = FLUSHING);

    publish_flagged := !pass_busy & flagged_pending & !(flagged_after & older_waits);
    publish_complete := !pass_busy & !publish_flagged & complete_exists;

    request_free := !macro_reset & (!request_valid | request_taken);
    write_taken := request_free & segment_valid & (!data_valid | data_taken);
    slot_free := !slot_used[allocate_pointer];

    segment_clear := write_taken |
                     (segment_valid & (macro_reset | (bad_end & segment_buffer = writing_buffer)));
    segment_load := action = 2 & !segment_valid & writing & !buffers[writing_buffer].damaged & !macro_reset;

    stage_write := stage_valid & !macro_reset & stage.kind = WRITE;
    if stage_write then stage_buffer := stage.buffer; endif;

    -- buffer table
    for b: buffer_t do
      state_next[b] := buffers[b].state;
      switch buffers[b].state
        case FREE:
          if start_taken & start_buffer = b then state_next[b] := WRITING; endif;
        case WRITING:
          if bad_end then
            state_next[b] := DRAINING;
          elsif action = 3 then
            state_next[b] := FLUSHING;
          endif;
        case FLUSHING:
          if macro_reset then
            state_next[b] := FREE;
          elsif buffers[b].outstanding = 0 & !(segment_valid & segment_buffer = b) then
            state_next[b] := COMPLETE;
          endif;
        case DRAINING:
          if macro_reset | buffers[b].outstanding = 0 then state_next[b] := FREE; endif;
        case COMPLETE:
          if publish_complete then state_next[b] := PUBLISHED; endif;
        case PUBLISHED:
          if publish_complete then state_next[b] := FREE; endif;
      endswitch;
    endfor;

    older_waits_next := false;
    for b: buffer_t do
      if state_next[b] = FLUSHING | state_next[b] = COMPLETE then older_waits_next := true; endif;
    endfor;

    -- flagged announcement, the newest frame wins
    new_pending := flagged_pending & !publish_flagged;
    new_after := flagged_after & !publish_complete;
    if new_pending then new_frame := flagged_frame; endif;
    if flush_lost then
      if !(flagged_pending & flagged_after) then
        new_pending := true;
        for b: buffer_t do
          if buffers[b].state = FLUSHING then new_frame := buffers[b].frame; endif;
        endfor;
      endif;
      new_after := false;
    endif;
    if bad_end then
      new_pending := true;
      new_after := older_waits_next;
      new_frame := buffers[writing_buffer].frame;
    endif;
    if overrun then
      new_pending := true;
      new_after := older_waits_next;
      new_frame := writer_frame + 1;
    endif;

    -- publish
    if publish_flagged | publish_complete then
      assert pass_state = PASS_IDLE "publish during a pass";
      pass_busy := true;
      if publish_flagged then
        assert flagged_frame > last_announced "announced frames out of order";
        last_announced := flagged_frame;
        pass_state := PASS_RELEASE;
      else
        for b: buffer_t do
          if buffers[b].state = COMPLETE then
            assert buffers[b].frame > last_announced "published frames out of order";
            last_announced := buffers[b].frame;
            pass_buffer := b;
            pass_frame := buffers[b].frame;
          endif;
        endfor;
        pass_state := PASS_CHOOSE;
      endif;
    endif;
    flagged_pending := new_pending;
    flagged_after := new_after;
    if new_pending then flagged_frame := new_frame; else undefine flagged_frame; endif;

    -- outstanding writes
    for b: buffer_t do
      if macro_reset then
        buffers[b].outstanding := 0;
      else
        if write_taken & segment_buffer = b then
          buffers[b].outstanding := buffers[b].outstanding + 1;
        endif;
        if stage_write & stage_buffer = b then
          assert buffers[b].outstanding > 0 "write issued with none outstanding";
          buffers[b].outstanding := buffers[b].outstanding - 1;
        endif;
      endif;
    endfor;

    -- apply the table
    for b: buffer_t do
      if state_next[b] = FREE & buffers[b].state != FREE then
        clear_buffer(b);
      else
        buffers[b].state := state_next[b];
      endif;
      if state_next[b] = WRITING & buffers[b].state = WRITING & start_taken & start_buffer = b then
        buffers[b].frame := writer_frame + 1;
        buffers[b].outstanding := 0;
        buffers[b].damaged := macro_reset;
      endif;
    endfor;
    if writing & macro_reset & !bad_end & action != 3 then
      buffers[writing_buffer].damaged := true;
    endif;

    -- request output register, write data and the issue arbiter
    if request_taken then
      queue[queue_count] := request;
      queue_count := queue_count + 1;
      request_valid := false;
      undefine request;
    endif;
    if data_taken then
      data_valid := false;
      undefine data_frame;
      write_data_count := write_data_count + 1;
    endif;

    if write_taken then
      request_valid := true;
      request.kind := WRITE;
      request.buffer := segment_buffer;
      request.frame := segment_frame;
      undefine request.slot;
      undefine request.part;
      data_valid := true;
      data_frame := segment_frame;
    elsif tile_active & !tile_failed & request_free & (tile_part = 1 | slot_free) then
      request_valid := true;
      request.kind := READ;
      request.buffer := tile_buffer;
      undefine request.frame;
      request.part := tile_part;
      if tile_part = 0 then
        request.slot := allocate_pointer;
        slot_used[allocate_pointer] := true;
        slots[allocate_pointer].row := tile_row;
        slots[allocate_pointer].parts := tile_parts[tile_row];
        slots[allocate_pointer].done[0] := false;
        slots[allocate_pointer].done[1] := tile_parts[tile_row] = 1;
        slots[allocate_pointer].failed := false;
        slots[allocate_pointer].good := true;
        allocate_pointer := (allocate_pointer + 1) % SLOTS;
      else
        request.slot := (allocate_pointer + SLOTS - 1) % SLOTS;
      endif;
      if tile_part = 0 & tile_parts[tile_row] = 2 then
        tile_part := 1;
      else
        tile_part := 0;
        if tile_row = ROWS - 1 then
          tile_active := false;
          undefine tile_buffer;
          undefine tile_parts;
          undefine tile_row;
          undefine tile_part;
        else
          tile_row := tile_row + 1;
        endif;
      endif;
    endif;

    if macro_reset then
      reset_seen := true;
      request_valid := false;
      undefine request;
      data_valid := false;
      undefine data_frame;
      if tile_active then tile_failed := true; endif;

      -- every row still waiting for data ends with an error
      for slot: slot_t do
        if slot_used[slot] & !(slots[slot].done[0] & slots[slot].done[1]) then
          slots[slot].failed := true;
          slots[slot].done[0] := true;
          slots[slot].done[1] := true;
        endif;
      endfor;
    endif;

    -- segment register
    if segment_clear then
      segment_valid := false;
      undefine segment_buffer;
      undefine segment_frame;
    endif;
    if segment_load then
      segment_valid := true;
      segment_buffer := writing_buffer;
      segment_frame := writer_frame;
    endif;

    -- response stage: the registered read data fills its slot part
    if stage_valid & !macro_reset & stage.kind = READ then
      assert slot_used[stage.slot] "read data for a free slot";
      alias slot: slots[stage.slot] do
        assert !slot.done[stage.part] "read data for a finished part";
        slot.done[stage.part] := true;
        slot.good := slot.good & stage.good;
      endalias;
    endif;
    stage_valid := false;
    undefine stage;
    if response_index > 0 then
      stage_valid := !macro_reset;
      if !macro_reset then stage := bag[response_index - 1]; endif;
      undefine bag[response_index - 1];
      bag_used[response_index - 1] := false;
    endif;

    -- A failed tile hands out its remaining rows as errors without fetching. A row whose first
    -- part was issued already has its slot, which the reset has ended.
    if tile_active & tile_failed & (tile_part = 1 | !slot_used[allocate_pointer]) then
      if tile_part = 0 then
        slot_used[allocate_pointer] := true;
        slots[allocate_pointer].row := tile_row;
        slots[allocate_pointer].parts := 1;
        slots[allocate_pointer].done[0] := true;
        slots[allocate_pointer].done[1] := true;
        slots[allocate_pointer].failed := true;
        slots[allocate_pointer].good := false;
        allocate_pointer := (allocate_pointer + 1) % SLOTS;
      endif;
      if tile_row = ROWS - 1 then
        tile_active := false;
        tile_failed := false;
        undefine tile_buffer;
        undefine tile_parts;
        undefine tile_row;
        undefine tile_part;
      else
        tile_row := tile_row + 1;
        tile_part := 0;
      endif;
    endif;

    -- row delivery in slot order
    if slot_used[head_pointer] & slots[head_pointer].done[0] & slots[head_pointer].done[1] then
      alias slot: slots[head_pointer] do
        assert pass_state = PASS_ROWS "tile row with no read waiting";
        assert slot.row = pass_next_row "tile rows out of order";
        if !slot.failed & !slot.good then
          error "tile row holds data of another frame or misses a write";
        endif;
        if slot.row = ROWS - 1 then
          pass_state := PASS_RELEASE;
          undefine pass_next_row;
        else
          pass_next_row := slot.row + 1;
        endif;
      endalias;
      slot_used[head_pointer] := false;
      undefine slots[head_pointer];
      head_pointer := (head_pointer + 1) % SLOTS;
    endif;

    -- tile request port, closed while the controller is in reset
    if pass_state = PASS_REQUEST & !tile_active & !macro_reset then
      tile_active := true;
      tile_failed := false;
      tile_buffer := pass_buffer;
      tile_parts := pass_parts;
      tile_row := 0;
      tile_part := 0;
      pass_state := PASS_ROWS;
      pass_next_row := 0;
    endif;

    -- writer
    switch action
      case 1:
        writer_frame := writer_frame + 1;
        writer_state := WRITER_FRAME;
        writer_sent := 0;
        writing := start_taken;
        if start_taken then writing_buffer := start_buffer; else undefine writing_buffer; endif;
      case 2:
        if segment_ready then
          writer_sent := writer_sent + 1;
        endif;
      case 3, 4:
        writer_state := (writer_frame = FRAMES) ? WRITER_DONE : WRITER_IDLE;
        undefine writer_sent;
        writing := false;
        undefine writing_buffer;
    endswitch;
  endrule;
endruleset;

rule "run finished"
  writer_state = WRITER_DONE & !writing & !pass_busy & !flagged_pending & !older_frame_waits() &
  !segment_valid & !data_valid & !request_valid & !stage_valid & !tile_active & queue_count = 0 &
  !macro_reset & (forall i: 0..BAG_DEPTH - 1 do !bag_used[i] endforall) &
  (forall s: slot_t do !slot_used[s] endforall) &
  (forall b: buffer_t do buffers[b].state = FREE | buffers[b].state = PUBLISHED endforall)
==>
begin
  writer_state := WRITER_IDLE;
  writer_frame := 0;
  for b: buffer_t do clear_buffer(b); endfor;
  undefine memory;
  write_data_count := 0;
  last_announced := 0;
  resets_left := RESETS;
end;

startstate
begin
  writer_state := WRITER_IDLE;
  writer_frame := 0;
  undefine writer_sent;
  segment_valid := false;
  undefine segment_buffer;
  undefine segment_frame;
  data_valid := false;
  undefine data_frame;
  request_valid := false;
  undefine request;
  stage_valid := false;
  undefine stage;
  for b: buffer_t do clear_buffer(b); endfor;
  writing := false;
  undefine writing_buffer;
  pass_busy := false;
  flagged_pending := false;
  flagged_after := false;
  undefine flagged_frame;
  tile_active := false;
  tile_failed := false;
  undefine tile_buffer;
  undefine tile_parts;
  undefine tile_row;
  undefine tile_part;
  undefine slots;
  for s: slot_t do slot_used[s] := false; endfor;
  allocate_pointer := 0;
  head_pointer := 0;
  macro_reset := false;
  reset_seen := false;
  resets_left := RESETS;
  undefine queue;
  queue_count := 0;
  write_data_count := 0;
  undefine bag;
  for i: 0..BAG_DEPTH - 1 do bag_used[i] := false; endfor;
  undefine memory;
  pass_state := PASS_IDLE;
  undefine pass_buffer;
  undefine pass_frame;
  undefine pass_next_row;
  undefine pass_parts;
  last_announced := 0;
end;

invariant "the pass reads only the published buffer"
  (pass_state = PASS_REQUEST | pass_state = PASS_ROWS) -> buffers[pass_buffer].state = PUBLISHED;

invariant "the tile sequencer reads only the published buffer"
  tile_active -> buffers[tile_buffer].state = PUBLISHED;

invariant "a held segment belongs to the frame of its buffer"
  segment_valid -> ((buffers[segment_buffer].state = WRITING | buffers[segment_buffer].state = FLUSHING) &
                    buffers[segment_buffer].frame = segment_frame);

invariant "at most one published buffer"
  !(buffers[0].state = PUBLISHED & buffers[1].state = PUBLISHED);
