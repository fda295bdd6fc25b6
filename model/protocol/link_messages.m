-- sequence numbers of 2 bits with a window of 2 stand for 5 bits and 16
const
  SEQ_SIZE : 4;
  WINDOW : 2;
  TC0_UNITS : 2;
  TC1_UNITS : 1;
  COUNT_SIZE : 3;
  DEPTH : 2;
  STAGE_DEPTH : 1;
  CLASSES : 2;
  BOTH_WAYS : false;
  FAULT : false;

type
  end_t : 0..1;
  class_t : 0..CLASSES-1;
  seq_t : 0..SEQ_SIZE-1;
  count_t : 0..COUNT_SIZE-1;
  units_t : 0..TC0_UNITS;
  slot_t : 0..WINDOW-1;
  color_t : 0..2;

  kind_t : enum { DATA, AFC, NAC, INIT };

  message_t : record
    kind : kind_t;
    class : class_t;
    seq : seq_t;
    count : count_t;
    seen : boolean;
    up : boolean;
    color : color_t;
  end;

  channel_t : record
    message : array [0..DEPTH-1] of message_t;
    length : 0..DEPTH;
  end;

  link_t : enum { HOLD, NONE, SEEN, UP };

  transmit_t : record
    next_seq : seq_t;
    unacked : 0..WINDOW;
    color : array [slot_t] of color_t;
    replaying : boolean;
    credit : units_t;
    far_count : count_t;
  end;

  receive_t : record
    expected : seq_t;
    nac_sent : boolean;
    used : units_t;
    count : count_t;
  end;

  staged_t : record
    class : class_t;
    color : color_t;
  end;

  end_state_t : record
    link : link_t;
    cfg_ready : boolean;
    transmit : array [class_t] of transmit_t;
    receive : array [class_t] of receive_t;
    stage : array [0..STAGE_DEPTH-1] of staged_t;
    staged : 0..STAGE_DEPTH;
  end;

var
  node : array [end_t] of end_state_t;
  wire : array [end_t] of channel_t;
  marks : 0..2;
  delivered : array [1..2] of boolean;
  restart_after_first : boolean;
  calm : boolean;

function far(e : end_t) : end_t;
begin
  return 1 - e;
end;

function units(c : class_t) : units_t;
begin
  if c = 0 then return TC0_UNITS; else return TC1_UNITS; endif;
end;

-- without BOTH_WAYS only end 0 sends frames, and only end 1 sends afc and nac
function sends_data(e : end_t) : boolean;
begin
  return BOTH_WAYS | e = 0;
end;

-- frames of end 0 in class 0 carry the colors that the order checks follow
function watched(e : end_t; c : class_t) : boolean;
begin
  return e = 0 & c = 0;
end;

procedure send(e : end_t; m : message_t);
begin
  if wire[e].length < DEPTH then
    wire[e].message[wire[e].length] := m;
    wire[e].length := wire[e].length + 1;
  endif;
end;

procedure pop(e : end_t);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < wire[e].length then
      wire[e].message[i] := wire[e].message[i + 1];
    endif;
  endfor;
  wire[e].length := wire[e].length - 1;
  undefine wire[e].message[wire[e].length];
end;

procedure enter_init(e : end_t; held : boolean);
begin
  if marks >= 1 & !delivered[1] then
    restart_after_first := true;
  endif;

  if held then node[e].link := HOLD; else node[e].link := NONE; endif;
  node[e].staged := 0;
  undefine node[e].stage;
  for c : class_t do
    node[e].transmit[c].next_seq := 0;
    node[e].transmit[c].unacked := 0;
    undefine node[e].transmit[c].color;
    node[e].transmit[c].replaying := false;
    node[e].transmit[c].credit := 0;
    node[e].transmit[c].far_count := 0;
    node[e].receive[c].expected := 0;
    node[e].receive[c].nac_sent := false;
    undefine node[e].receive[c].count;
  endfor;
end;

procedure go_up(e : end_t);
begin
  node[e].link := UP;
  for c : class_t do
    node[e].receive[c].count := (units(c) - node[e].receive[c].used) % COUNT_SIZE;
  endfor;
end;

procedure send_init(e : end_t; seen : boolean; up : boolean);
var m : message_t;
begin
  undefine m;
  m.kind := INIT;
  m.seen := seen;
  m.up := up;
  send(e, m);
end;

procedure send_afc(e : end_t; c : class_t);
var m : message_t;
begin
  undefine m;
  m.kind := AFC;
  m.class := c;
  m.seq := (node[e].receive[c].expected + SEQ_SIZE - 1) % SEQ_SIZE;
  m.count := node[e].receive[c].count;
  send(e, m);
end;

procedure send_nac(e : end_t; c : class_t);
var m : message_t;
begin
  if !node[e].receive[c].nac_sent then
    node[e].receive[c].nac_sent := true;
    undefine m;
    m.kind := NAC;
    m.class := c;
    m.seq := node[e].receive[c].expected;
    send(e, m);
  endif;
end;

procedure send_data(e : end_t; c : class_t; s : seq_t; k : color_t);
var m : message_t;
begin
  undefine m;
  m.kind := DATA;
  m.class := c;
  m.seq := s;
  m.color := k;
  send(e, m);
end;

procedure deliver(e : end_t; c : class_t; k : color_t);
begin
  assert node[e].receive[c].used < units(c) "in-order frame found no free unit";
  node[e].receive[c].used := node[e].receive[c].used + 1;
  if k = 1 then
    assert !delivered[1] "frame delivered twice";
    assert !delivered[2] "frames delivered out of order";
    delivered[1] := true;
  elsif k = 2 then
    assert !delivered[2] "frame delivered twice";
    assert delivered[1] | restart_after_first "frame lost without a restart";
    delivered[2] := true;
  endif;
end;

procedure acknowledge(e : end_t; c : class_t; n : 0..WINDOW);
begin
  alias t : node[e].transmit[c] do
    for i : slot_t do
      if i < n & watched(e, c) & t.color[i] != 0 then
        assert delivered[t.color[i]] "frame acknowledged but never delivered";
      endif;
    endfor;

    for i : slot_t do
      if i + n < t.unacked then
        t.color[i] := t.color[i + n];
      else
        undefine t.color[i];
      endif;
    endfor;
    t.unacked := t.unacked - n;
    if t.unacked = 0 then t.replaying := false; endif;
  endalias;
end;

procedure receive_init(e : end_t; m : message_t);
begin
  switch node[e].link
  case HOLD:
  case NONE:
    node[e].link := SEEN;
  case SEEN:
    if m.seen & node[e].cfg_ready then go_up(e); endif;
  case UP:
    if !m.seen then
      enter_init(e, false);
      node[e].link := SEEN;
    elsif !m.up then
      send_init(e, true, true);
    endif;
  endswitch;
end;

procedure receive_data(e : end_t; m : message_t);
var behind : seq_t;
begin
  alias r : node[e].receive[m.class] do
    behind := (r.expected + SEQ_SIZE - m.seq) % SEQ_SIZE;
    if behind = 0 then
      deliver(e, m.class, m.color);
      r.expected := (r.expected + 1) % SEQ_SIZE;
      r.nac_sent := false;
      send_afc(e, m.class);
    elsif behind <= WINDOW then
      if FAULT then
        deliver(e, m.class, m.color);
      endif;
      send_afc(e, m.class);
    else
      send_nac(e, m.class);
    endif;
  endalias;
end;

procedure receive_afc(e : end_t; m : message_t);
var acked : seq_t;
    added : count_t;
begin
  alias t : node[e].transmit[m.class] do
    acked := (m.seq + 1 + SEQ_SIZE - (t.next_seq + SEQ_SIZE - t.unacked) % SEQ_SIZE) % SEQ_SIZE;
    assert acked <= t.unacked "afc acknowledges a frame never sent";
    acknowledge(e, m.class, acked);

    added := (m.count + COUNT_SIZE - t.far_count) % COUNT_SIZE;
    assert t.credit + added <= units(m.class) "credit above buffer size";
    t.credit := t.credit + added;
    t.far_count := m.count;
  endalias;
end;

procedure receive_nac(e : end_t; m : message_t);
begin
  alias t : node[e].transmit[m.class] do
    assert (m.seq + SEQ_SIZE - (t.next_seq + SEQ_SIZE - t.unacked) % SEQ_SIZE) % SEQ_SIZE <= t.unacked
      "nac expects a frame never sent";
    if t.unacked > 0 then t.replaying := true; endif;
  endalias;
end;

startstate "power up"
begin
  marks := 0;
  delivered[1] := false;
  delivered[2] := false;
  restart_after_first := false;
  calm := false;
  for e : end_t do
    undefine node[e];
    node[e].cfg_ready := true;
    enter_init(e, false);
    for c : class_t do
      node[e].receive[c].used := 0;
    endfor;
    wire[e].length := 0;
    undefine wire[e].message;
  endfor;
endstartstate;

ruleset e : end_t do

  -- resets
  rule "core reset"
    !calm
  ==>
  begin
    enter_init(e, true);
    node[e].cfg_ready := false;
    for c : class_t do
      node[e].receive[c].used := 0;
    endfor;
  endrule;

  rule "link reset"
    !calm
  ==>
  begin
    enter_init(e, true);
  endrule;

  -- the far end has taken every beat sent before the reset, and what it sent back is dropped
  rule "hold ends"
    node[e].link = HOLD & wire[e].length = 0
  ==>
  begin
    wire[far(e)].length := 0;
    undefine wire[far(e)].message;
    node[e].link := NONE;
  endrule;

  rule "table written"
    !node[e].cfg_ready
  ==>
  begin
    node[e].cfg_ready := true;
  endrule;

  -- a lost or corrupted control beat
  rule "lose"
    !calm & wire[e].length > 0
  ==>
  begin
    pop(e);
  endrule;

  -- transmit
  ruleset c : class_t; k : color_t do
    rule "grant"
      sends_data(e) & node[e].link = UP & node[e].staged < STAGE_DEPTH
      & node[e].transmit[c].credit > 0
      & (k = 0 | (watched(e, c) & k = marks + 1))
    ==>
    begin
      node[e].transmit[c].credit := node[e].transmit[c].credit - 1;
      node[e].stage[node[e].staged].class := c;
      node[e].stage[node[e].staged].color := k;
      node[e].staged := node[e].staged + 1;
      if k != 0 then marks := k; endif;
    endrule;
  endruleset;

  rule "send init"
    (node[e].link = NONE | node[e].link = SEEN) & wire[e].length < DEPTH
  ==>
  begin
    send_init(e, node[e].link = SEEN, false);
  endrule;

  rule "send new frame"
    node[e].link = UP & node[e].staged > 0 & wire[e].length < DEPTH
    & !node[e].transmit[node[e].stage[0].class].replaying
    & node[e].transmit[node[e].stage[0].class].unacked < WINDOW
  ==>
  begin
    alias c : node[e].stage[0].class; t : node[e].transmit[node[e].stage[0].class] do
      send_data(e, c, t.next_seq, node[e].stage[0].color);
      t.color[t.unacked] := node[e].stage[0].color;
      t.unacked := t.unacked + 1;
      t.next_seq := (t.next_seq + 1) % SEQ_SIZE;
    endalias;

    for i : 0..STAGE_DEPTH-1 do
      if i + 1 < node[e].staged then node[e].stage[i] := node[e].stage[i + 1]; endif;
    endfor;
    node[e].staged := node[e].staged - 1;
    undefine node[e].stage[node[e].staged];
  endrule;

  ruleset c : class_t do

    -- the replay pointer is followed beat by beat in the pipeline model
    rule "send replay"
      node[e].link = UP & node[e].transmit[c].replaying
      & wire[e].length + node[e].transmit[c].unacked <= DEPTH
    ==>
    begin
      alias t : node[e].transmit[c] do
        for i : slot_t do
          if i < t.unacked then
            send_data(e, c, (t.next_seq + SEQ_SIZE - t.unacked + i) % SEQ_SIZE, t.color[i]);
          endif;
        endfor;
        t.replaying := false;
      endalias;
    endrule;

    rule "replay timeout"
      node[e].link = UP & node[e].transmit[c].unacked > 0 & !node[e].transmit[c].replaying
    ==>
    begin
      node[e].transmit[c].replaying := true;
    endrule;

    -- afc refresh, taken only on an idle channel
    rule "send afc"
      sends_data(far(e)) & node[e].link = UP & wire[e].length = 0
    ==>
    begin
      send_afc(e, c);
    endrule;

    rule "router frees a unit"
      node[e].receive[c].used > 0
    ==>
    begin
      node[e].receive[c].used := node[e].receive[c].used - 1;
      if node[e].link = UP then
        node[e].receive[c].count := (node[e].receive[c].count + 1) % COUNT_SIZE;
        send_afc(e, c);
      endif;
    endrule;

    -- a corrupted frame fails its crc, and its class field may be wrong too
    rule "receive corrupted frame"
      !calm & wire[far(e)].length > 0 & wire[far(e)].message[0].kind = DATA
    ==>
    begin
      pop(far(e));
      if node[e].link = UP then
        send_nac(e, c);
      endif;
    endrule;

  endruleset;

  -- receive
  rule "receive"
    wire[far(e)].length > 0
  ==>
  var m : message_t;
  begin
    m := wire[far(e)].message[0];
    pop(far(e));
    if m.kind = INIT then
      receive_init(e, m);
    elsif node[e].link = UP then
      switch m.kind
      case DATA: receive_data(e, m);
      case AFC: receive_afc(e, m);
      case NAC: receive_nac(e, m);
      endswitch;
    endif;
  endrule;

endruleset;

-- from here on no loss, corruption or reset
rule "faults stop"
  !calm
==>
begin
  calm := true;
endrule;

liveness "traffic can resume"
  !calm |
  forall e : end_t do
    node[e].link = UP & wire[e].length = 0 & node[e].staged = 0
    & forall c : class_t do
        node[e].transmit[c].unacked = 0 & node[e].receive[c].used = 0
        & (node[e].transmit[c].credit = units(c) | !sends_data(e))
      endforall
  endforall;
