-- Frame-buffer protocol of one camera with its writer, store, SDRAM macro, tracking pass and template builder

const
  FRAMES: 4;
  SEGMENTS: 2;
  QUEUE_DEPTH: 3;
  RESPONSE_DEPTH: 3;
  RESETS: 2;
  HOLDS: 2;

type
  frame_t: 0..FRAMES;
  buffer_t: 0..1;
  segment_count_t: 0..SEGMENTS;
  queue_count_t: 0..QUEUE_DEPTH;
  response_count_t: 0..RESPONSE_DEPTH;

  buffer_state_t: enum { FREE, WRITING, FLUSHING, DRAINING, COMPLETE, PUBLISHED };
  reader_t: enum { PASS, BUILDER };
  request_kind_t: enum { WRITE_REQUEST, READ_REQUEST };
  response_kind_t: enum { WRITE_ISSUED, READ_DATA };
  writer_state_t: enum { WRITER_IDLE, WRITER_FRAME, WRITER_DONE };
  reader_state_t: enum { READER_IDLE, READER_WAITING, READER_READY, READER_READING, READER_RELEASING };

  request_t: record
    kind: request_kind_t;
    buffer: buffer_t;
    frame: frame_t;
    reader: reader_t;
  end;

  response_t: record
    kind: response_kind_t;
    buffer: buffer_t;
    reader: reader_t;
    data_frame: frame_t;
    data_count: segment_count_t;
  end;

  buffer_entry_t: record
    state: buffer_state_t;
    frame: frame_t;
    outstanding: 0..QUEUE_DEPTH + RESPONSE_DEPTH;
    damaged: boolean;
  end;

  memory_entry_t: record
    frame: frame_t;
    count: segment_count_t;
  end;

  reader_entry_t: record
    state: reader_state_t;
    buffer: buffer_t;
    frame: frame_t;
    read_outstanding: boolean;
    read_error: boolean;
  end;

var
  -- writer (pyramid builder)
  writer_state: writer_state_t;
  writer_frame: frame_t;
  writer_sent: segment_count_t;

  -- store
  buffers: array [buffer_t] of buffer_entry_t;
  writing: boolean;
  writing_buffer: buffer_t;
  discarding: boolean;
  pass_busy: boolean;
  hold_active: boolean;
  flagged_pending: boolean;
  flagged_frame: frame_t;
  flagged_after: boolean;
  announcements_replaced: 0..FRAMES;

  -- macro
  macro_ready: boolean;
  resets_left: 0..RESETS;
  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: queue_count_t;
  responses: array [0..RESPONSE_DEPTH - 1] of response_t;
  response_count: response_count_t;
  memory: array [buffer_t] of memory_entry_t;

  -- readers
  readers: array [reader_t] of reader_entry_t;
  publish_inbox: boolean;
  publish_inbox_flagged: boolean;
  publish_inbox_buffer: buffer_t;
  publish_inbox_frame: frame_t;
  last_announced: frame_t;
  holds_left: 0..HOLDS;

-- helpers

function complete_buffer_exists(): boolean;
begin
  for b: buffer_t do
    if buffers[b].state = COMPLETE then return true; endif;
  endfor;
  return false;
end;

-- a frame that may still be published ahead of a flagged one
function older_frame_waits(): boolean;
begin
  for b: buffer_t do
    if buffers[b].state = FLUSHING | buffers[b].state = COMPLETE then return true; endif;
  endfor;
  return false;
end;

function flagged_goes_first(): boolean;
begin
  return flagged_pending & !(flagged_after & older_frame_waits());
end;

procedure clear_buffer(b: buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].frame;
  buffers[b].outstanding := 0;
  buffers[b].damaged := false;
end;

-- One flagged announcement waits at a time. A newer flagged frame replaces an older one, and an
-- older one is dropped behind a newer one, so announcements stay in frame order.
procedure announce_flagged(f: frame_t; newest: boolean);
begin
  if flagged_pending & flagged_after & !newest then
    announcements_replaced := announcements_replaced + 1;
    flagged_after := false;
  else
    if flagged_pending then
      announcements_replaced := announcements_replaced + 1;
    endif;
    flagged_pending := true;
    flagged_frame := f;
    flagged_after := newest & older_frame_waits();
  endif;
end;

procedure end_bad_frame(b: buffer_t);
var newest: boolean; f: frame_t;
begin
  newest := buffers[b].state = WRITING;
  f := buffers[b].frame;
  if buffers[b].outstanding = 0 then
    clear_buffer(b);
  else
    buffers[b].state := DRAINING;
  endif;
  announce_flagged(f, newest);
end;

procedure push_request(kind: request_kind_t; b: buffer_t; f: frame_t; r: reader_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].buffer := b;
  if kind = WRITE_REQUEST then
    queue[queue_count].frame := f;
    undefine queue[queue_count].reader;
  else
    undefine queue[queue_count].frame;
    queue[queue_count].reader := r;
  endif;
  queue_count := queue_count + 1;
end;

procedure pop_request();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure pop_response();
begin
  for i: 0..RESPONSE_DEPTH - 2 do
    responses[i] := responses[i + 1];
  endfor;
  undefine responses[RESPONSE_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure deliver_read(r: reader_t; failed: boolean);
begin
  assert readers[r].state = READER_READING & readers[r].read_outstanding "unexpected read data";
  readers[r].read_outstanding := false;
  readers[r].read_error := failed;
end;

-- writer

rule "frame start"
  writer_state = WRITER_IDLE & writer_frame < FRAMES
==>
var found: boolean; chosen: buffer_t;
begin
  writer_frame := writer_frame + 1;
  writer_state := WRITER_FRAME;
  writer_sent := 0;

  assert !writing "frame start while writing";
  -- a frame that is still flushing or waiting to publish keeps the other buffer out of reach
  found := false;
  for b: buffer_t do
    if !found & buffers[b].state = FREE & !older_frame_waits() then
      found := true;
      chosen := b;
    endif;
  endfor;

  if found then
    writing := true;
    writing_buffer := chosen;
    discarding := false;
    buffers[chosen].state := WRITING;
    buffers[chosen].frame := writer_frame;
    buffers[chosen].outstanding := 0;
    buffers[chosen].damaged := !macro_ready;
  else
    discarding := true;
    announce_flagged(writer_frame, true);
  endif;
end;

rule "segment"
  writer_state = WRITER_FRAME & writer_sent < SEGMENTS &
  (discarding | buffers[writing_buffer].damaged | queue_count < QUEUE_DEPTH)
==>
begin
  writer_sent := writer_sent + 1;
  if writing & !discarding then
    alias entry: buffers[writing_buffer] do
      if !macro_ready then
        entry.damaged := true;
      endif;
      if !entry.damaged then
        push_request(WRITE_REQUEST, writing_buffer, writer_frame, PASS);
        entry.outstanding := entry.outstanding + 1;
      endif;
    endalias;
  endif;
end;

rule "frame end"
  writer_state = WRITER_FRAME & writer_sent = SEGMENTS
==>
begin
  writer_state := (writer_frame = FRAMES) ? WRITER_DONE : WRITER_IDLE;
  undefine writer_sent;
  if discarding then
    discarding := false;
  else
    assert writing "frame end without a frame";
    writing := false;
    alias entry: buffers[writing_buffer] do
      if entry.damaged then
        end_bad_frame(writing_buffer);
      elsif entry.outstanding = 0 then
        entry.state := COMPLETE;
      else
        entry.state := FLUSHING;
      endif;
    endalias;
    undefine writing_buffer;
  endif;
end;

-- pixel clock stop
rule "frame abort"
  writer_state = WRITER_FRAME & writer_sent < SEGMENTS
==>
begin
  writer_state := (writer_frame = FRAMES) ? WRITER_DONE : WRITER_IDLE;
  undefine writer_sent;
  if discarding then
    discarding := false;
  else
    writing := false;
    end_bad_frame(writing_buffer);
    undefine writing_buffer;
  endif;
end;

-- store publish

rule "publish"
  !pass_busy & !hold_active & (flagged_goes_first() | complete_buffer_exists())
==>
begin
  assert !publish_inbox "publish while the last one is unread";
  pass_busy := true;
  publish_inbox := true;
  if flagged_goes_first() then
    publish_inbox_flagged := true;
    undefine publish_inbox_buffer;
    publish_inbox_frame := flagged_frame;
    flagged_pending := false;
    undefine flagged_frame;
    flagged_after := false;
  else
    for b: buffer_t do
      if buffers[b].state = PUBLISHED then
        clear_buffer(b);
      endif;
    endfor;
    for b: buffer_t do
      if buffers[b].state = COMPLETE then
        buffers[b].state := PUBLISHED;
        publish_inbox_flagged := false;
        publish_inbox_buffer := b;
        publish_inbox_frame := buffers[b].frame;
      endif;
    endfor;
    flagged_after := false;
  endif;
end;

-- macro

rule "issue at the pins"
  macro_ready & queue_count > 0 & response_count < RESPONSE_DEPTH
==>
begin
  alias request: queue[0]; response: responses[response_count] do
    response.buffer := request.buffer;
    if request.kind = WRITE_REQUEST then
      alias cell: memory[request.buffer] do
        if !isundefined(cell.frame) & cell.frame = request.frame then
          if cell.count < SEGMENTS then cell.count := cell.count + 1; endif;
        else
          cell.frame := request.frame;
          cell.count := 1;
        endif;
      endalias;
      response.kind := WRITE_ISSUED;
      undefine response.reader;
      undefine response.data_frame;
      undefine response.data_count;
    else
      response.kind := READ_DATA;
      response.reader := request.reader;
      if isundefined(memory[request.buffer].frame) then
        response.data_frame := 0;
        response.data_count := 0;
      else
        response.data_frame := memory[request.buffer].frame;
        response.data_count := memory[request.buffer].count;
      endif;
    endif;
  endalias;
  response_count := response_count + 1;
  pop_request();
end;

rule "macro response"
  response_count > 0
==>
begin
  alias response: responses[0] do
    if response.kind = WRITE_ISSUED then
      alias entry: buffers[response.buffer] do
        assert entry.outstanding > 0 "write issued for a buffer with none outstanding";
        entry.outstanding := entry.outstanding - 1;
        if entry.outstanding = 0 then
          if entry.state = FLUSHING then
            entry.state := COMPLETE;
          elsif entry.state = DRAINING then
            clear_buffer(response.buffer);
          endif;
        endif;
      endalias;
    else
      deliver_read(response.reader, false);
      if response.data_frame != readers[response.reader].frame | response.data_count != SEGMENTS then
        error "reader sees data of another frame or misses a write";
      endif;
    endif;
  endalias;
  pop_response();
end;

-- Controller reset alone: the macro empties its queues and the store ends every tag.
rule "controller reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  macro_ready := false;
  undefine queue;
  queue_count := 0;
  undefine responses;
  response_count := 0;

  for r: reader_t do
    if readers[r].state = READER_READING & readers[r].read_outstanding then
      deliver_read(r, true);
    endif;
  endfor;

  for b: buffer_t do
    buffers[b].outstanding := 0;
    switch buffers[b].state
      case WRITING:
        buffers[b].damaged := true;
      case FLUSHING:
        end_bad_frame(b);
      case DRAINING:
        clear_buffer(b);
    endswitch;
  endfor;
end;

rule "controller ready"
  !macro_ready
==>
begin
  macro_ready := true;
end;

-- tracking pass

rule "pass takes publish"
  publish_inbox
==>
begin
  alias pass: readers[PASS] do
    assert pass.state = READER_IDLE "publish during a pass";
    assert publish_inbox_frame > last_announced "announced frames out of order";
    last_announced := publish_inbox_frame;
    pass.frame := publish_inbox_frame;
    if publish_inbox_flagged then
      pass.state := READER_RELEASING;
    else
      pass.state := READER_READY;
      pass.buffer := publish_inbox_buffer;
    endif;
  endalias;
  publish_inbox := false;
  undefine publish_inbox_flagged;
  undefine publish_inbox_buffer;
  undefine publish_inbox_frame;
end;

-- tile requests wait while the controller is not ready
ruleset r: reader_t do
  rule "tile read"
    readers[r].state = READER_READY & macro_ready & queue_count < QUEUE_DEPTH
  ==>
  begin
    push_request(READ_REQUEST, readers[r].buffer, 0, r);
    readers[r].state := READER_READING;
    readers[r].read_outstanding := true;
  endrule;

  rule "tile rows done"
    readers[r].state = READER_READING & !readers[r].read_outstanding
  ==>
  begin
    readers[r].state := READER_RELEASING;
    readers[r].read_error := false;
  endrule;
endruleset;

rule "pass release"
  readers[PASS].state = READER_RELEASING
==>
begin
  assert pass_busy "pass release without a pass";
  pass_busy := false;
  readers[PASS].state := READER_IDLE;
  undefine readers[PASS].buffer;
  undefine readers[PASS].frame;
end;

-- template builder hold

ruleset f: 1..FRAMES do
  rule "hold request"
    readers[BUILDER].state = READER_IDLE & holds_left > 0
  ==>
  var granted: boolean;
  begin
    holds_left := holds_left - 1;
    granted := false;
    if !hold_active then
      for b: buffer_t do
        if buffers[b].state = PUBLISHED & buffers[b].frame = f then
          granted := true;
          readers[BUILDER].buffer := b;
        endif;
      endfor;
    endif;
    if granted then
      hold_active := true;
      readers[BUILDER].state := READER_READY;
      readers[BUILDER].frame := f;
    endif;
  endrule;
endruleset;

rule "hold release"
  readers[BUILDER].state = READER_RELEASING
==>
begin
  assert hold_active "hold release without a hold";
  hold_active := false;
  readers[BUILDER].state := READER_IDLE;
  undefine readers[BUILDER].buffer;
  undefine readers[BUILDER].frame;
end;

-- all frames through and every agent idle: start over, so a state that stops early is a deadlock
rule "run finished"
  writer_state = WRITER_DONE & !writing & !pass_busy & !hold_active & !flagged_pending &
  !complete_buffer_exists() & !publish_inbox & queue_count = 0 & response_count = 0 &
  readers[PASS].state = READER_IDLE & readers[BUILDER].state = READER_IDLE & macro_ready &
  forall b: buffer_t do buffers[b].state = FREE | buffers[b].state = PUBLISHED endforall
==>
begin
  writer_state := WRITER_IDLE;
  writer_frame := 0;
  for b: buffer_t do clear_buffer(b); endfor;
  undefine memory;
  last_announced := 0;
  resets_left := RESETS;
  holds_left := HOLDS;
  announcements_replaced := 0;
end;

startstate
begin
  writer_state := WRITER_IDLE;
  writer_frame := 0;
  undefine writer_sent;
  for b: buffer_t do clear_buffer(b); endfor;
  writing := false;
  undefine writing_buffer;
  discarding := false;
  pass_busy := false;
  hold_active := false;
  flagged_pending := false;
  undefine flagged_frame;
  flagged_after := false;
  announcements_replaced := 0;
  macro_ready := true;
  resets_left := RESETS;
  undefine queue;
  queue_count := 0;
  undefine responses;
  response_count := 0;
  undefine memory;
  for r: reader_t do
    readers[r].state := READER_IDLE;
    undefine readers[r].buffer;
    undefine readers[r].frame;
    readers[r].read_outstanding := false;
    readers[r].read_error := false;
  endfor;
  publish_inbox := false;
  undefine publish_inbox_flagged;
  undefine publish_inbox_buffer;
  undefine publish_inbox_frame;
  last_announced := 0;
  holds_left := HOLDS;
end;

-- properties

invariant "readers hold only the published buffer"
  forall r: reader_t do
    (readers[r].state = READER_READY | readers[r].state = READER_READING) ->
      buffers[readers[r].buffer].state = PUBLISHED
  endforall;

invariant "writer never shares a buffer with a reader"
  writing -> forall r: reader_t do
    !((readers[r].state = READER_READY | readers[r].state = READER_READING) &
      readers[r].buffer = writing_buffer)
  endforall;

invariant "one published buffer at most"
  !(buffers[0].state = PUBLISHED & buffers[1].state = PUBLISHED);
