-- one rule firing is one core_clk cycle of usw_link_tx
const
  CLASSES : 2;
  SEQ_SIZE : 4;
  WINDOW : 2;
  LINES : 3;
  MAX_LENGTH : 2;
  -- TC1 frames are one line long
  STAGE_DEPTH : 1;
  ID_SIZE : 4;

type
  class_t : 0..CLASSES-1;
  seq_t : 0..SEQ_SIZE-1;
  slot_t : 0..WINDOW-1;
  line_t : 0..LINES-1;
  length_t : 1..MAX_LENGTH;
  id_t : 0..ID_SIZE-1;

  frame_t : record
    class : class_t;
    length : length_t;
    id : id_t;
  end;

  entry_t : record
    seq : seq_t;
    first : line_t;
    length : length_t;
    id : id_t;
  end;

  class_state_t : record
    next_seq : seq_t;
    next_id : id_t;
    table : array [slot_t] of entry_t;
    head : slot_t;
    unacked : 0..WINDOW;
    sent : 0..WINDOW;
    write : line_t;
    free : 0..LINES;
    owner : array [line_t] of id_t;
    replaying : boolean;
    restart : boolean;
    index : 0..WINDOW;
    cursor : id_t;
  end;

  output_t : record
    busy : boolean;
    class : class_t;
    replay : boolean;
    slot : slot_t;
    beat : 0..MAX_LENGTH+1;
  end;

var
  stage : array [0..STAGE_DEPTH-1] of frame_t;
  staged : 0..STAGE_DEPTH;
  class : array [class_t] of class_state_t;
  output : output_t;
  control_pending : boolean;

function slot_of(c : class_t; offset : 0..WINDOW) : slot_t;
begin
  return (class[c].head + offset) % WINDOW;
end;

function line_of(first : line_t; beat : 0..MAX_LENGTH) : line_t;
begin
  return (first + beat) % LINES;
end;

-- is the line part of an unacknowledged frame other than the one being written
function line_held(c : class_t; l : line_t; writer : slot_t) : boolean;
begin
  for i : slot_t do
    if i < class[c].unacked & slot_of(c, i) != writer then
      alias entry : class[c].table[slot_of(c, i)] do
        for b : 0..MAX_LENGTH-1 do
          if b < entry.length & line_of(entry.first, b) = l then return true; endif;
        endfor;
      endalias;
    endif;
  endfor;
  return false;
end;

function held_lines(c : class_t) : 0..LINES;
var total : 0..LINES;
begin
  total := 0;
  for i : slot_t do
    if i < class[c].unacked then
      total := total + class[c].table[slot_of(c, i)].length;
    endif;
  endfor;
  return total;
end;

function new_frame_ready() : boolean;
begin
  if staged = 0 then return false; endif;
  alias c : stage[0].class do
    return !class[c].replaying & class[c].unacked < WINDOW & class[c].free >= stage[0].length;
  endalias;
end;

function replay_ready(c : class_t) : boolean;
begin
  return class[c].replaying & class[c].unacked > 0
         & (class[c].restart | class[c].index < class[c].unacked);
end;

procedure start_new_frame();
var s : slot_t;
begin
  alias c : stage[0].class; k : class[stage[0].class] do
    s := slot_of(c, k.unacked);
    k.table[s].seq := k.next_seq;
    k.table[s].first := k.write;
    k.table[s].length := stage[0].length;
    k.table[s].id := stage[0].id;
    assert k.next_seq = stage[0].id % SEQ_SIZE "sequence number does not follow the frame order";
    k.next_seq := (k.next_seq + 1) % SEQ_SIZE;
    k.write := line_of(k.write, stage[0].length);
    k.free := k.free - stage[0].length;
    k.unacked := k.unacked + 1;
    output.busy := true;
    output.class := c;
    output.replay := false;
    output.slot := s;
    output.beat := 1;
  endalias;

  for i : 0..STAGE_DEPTH-1 do
    if i + 1 < staged then stage[i] := stage[i + 1]; endif;
  endfor;
  staged := staged - 1;
  undefine stage[staged];
end;

procedure start_replay(c : class_t);
begin
  alias k : class[c] do
    if k.restart then
      k.restart := false;
      k.index := 0;
      k.cursor := k.table[k.head].id;
    endif;
    alias entry : k.table[slot_of(c, k.index)] do
      assert entry.id = k.cursor "replay skips or repeats a frame";
      assert entry.seq = entry.id % SEQ_SIZE "replayed sequence number is wrong";
      k.cursor := (k.cursor + 1) % ID_SIZE;
    endalias;
    output.busy := true;
    output.class := c;
    output.replay := true;
    output.slot := slot_of(c, k.index);
    output.beat := 1;
    k.index := k.index + 1;
  endalias;
end;

-- sends one beat of the frame on the line
procedure frame_beat();
var l : line_t;
begin
  alias k : class[output.class]; entry : class[output.class].table[output.slot] do
    if output.beat <= entry.length then
      l := line_of(entry.first, output.beat - 1);
      if output.replay then
        assert isundefined(k.owner[l]) | k.owner[l] = entry.id "replay reads another frame's line";
      else
        assert !line_held(output.class, l, output.slot) "replay region overwrites an unacknowledged frame";
        k.owner[l] := entry.id;
      endif;
      output.beat := output.beat + 1;
    else
      if !output.replay then k.sent := k.sent + 1; endif;
      if (output.slot + WINDOW - k.head) % WINDOW >= k.unacked then
        undefine k.table[output.slot];
      endif;
      undefine output;
      output.busy := false;
    endif;
  endalias;
end;

-- ends a replay once every unacknowledged frame has gone out again
procedure end_replays();
begin
  for c : class_t do
    alias k : class[c] do
      if k.replaying & (k.unacked = 0 | (!k.restart & k.index = k.unacked)) then
        if k.unacked > 0 then
          assert k.cursor = (k.table[k.head].id + k.unacked) % ID_SIZE "replay missed a frame";
        endif;
        k.replaying := false;
        k.restart := false;
        k.index := 0;
        undefine k.cursor;
      endif;
    endalias;
  endfor;
end;

procedure acknowledge(c : class_t; n : 0..WINDOW);
begin
  alias k : class[c] do
    for i : slot_t do
      if i < n then
        alias entry : k.table[slot_of(c, i)] do
          for b : 0..MAX_LENGTH-1 do
            if b < entry.length then undefine k.owner[line_of(entry.first, b)]; endif;
          endfor;
          k.free := k.free + entry.length;
        endalias;
      endif;
    endfor;
    for i : slot_t do
      if i < n & !(output.busy & output.class = c & output.slot = slot_of(c, i)) then
        undefine k.table[slot_of(c, i)];
      endif;
    endfor;
    k.head := slot_of(c, n);
    k.unacked := k.unacked - n;
    k.sent := k.sent - n;
    if k.replaying then
      if k.index > n then
        k.index := k.index - n;
      else
        k.index := 0;
        if k.unacked > 0 then k.cursor := k.table[k.head].id; endif;
      endif;
    endif;
  endalias;
end;

startstate "reset"
begin
  undefine stage;
  staged := 0;
  for c : class_t do
    undefine class[c];
    class[c].next_seq := 0;
    class[c].next_id := 0;
    class[c].head := 0;
    class[c].unacked := 0;
    class[c].sent := 0;
    class[c].write := 0;
    class[c].free := LINES;
    class[c].replaying := false;
    class[c].restart := false;
    class[c].index := 0;
  endfor;
  undefine output;
  output.busy := false;
  control_pending := false;
endstartstate;

ruleset ack_class : 0..CLASSES; ack_count : 1..WINDOW;
        nac_class : 0..CLASSES;
        arrive_class : 0..CLASSES; arrive_length : length_t;
        control : boolean do
  rule "cycle"
    (ack_class = CLASSES | ack_count <= class[ack_class].sent)
    & (ack_class < CLASSES | ack_count = 1)
    & (nac_class = CLASSES | class[nac_class].unacked > 0)
    & (arrive_class < CLASSES | arrive_length = 1)
    & (arrive_class != 1 | arrive_length = 1)
  ==>
  begin
    -- beat on the line: control beats, then replays from TC1 down, then new frames
    if output.busy then
      frame_beat();
    elsif control_pending then
      control_pending := false;
    elsif exists c : class_t do replay_ready(c) endexists then
      if CLASSES > 1 & replay_ready(CLASSES - 1) then
        start_replay(CLASSES - 1);
      else
        start_replay(0);
      endif;
    elsif new_frame_ready() then
      start_new_frame();
    endif;

    -- inputs registered at the end of the cycle
    if ack_class < CLASSES then
      acknowledge(ack_class, ack_count);
    endif;

    if nac_class < CLASSES then
      class[nac_class].replaying := true;
      class[nac_class].restart := true;
    endif;

    if arrive_class < CLASSES & staged < STAGE_DEPTH then
      stage[staged].class := arrive_class;
      stage[staged].length := arrive_length;
      stage[staged].id := class[arrive_class].next_id;
      class[arrive_class].next_id := (class[arrive_class].next_id + 1) % ID_SIZE;
      staged := staged + 1;
    endif;

    if control then control_pending := true; endif;

    end_replays();
  endrule;
endruleset;

invariant "free lines match the table"
  forall c : class_t do class[c].free + held_lines(c) = LINES endforall;

liveness "pipeline drains"
  staged = 0 & !output.busy
  & forall c : class_t do class[c].unacked = 0 endforall;
