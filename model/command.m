-- SIZES

const
  WAYS : 2;
  DEPTH : 2;                       -- port channel and stage depth of a way
  RESULTS : 3;                     -- beats in flight at the top
  TAGS : 4;

type
  way_t : 0..WAYS-1;
  tag_t : 0..TAGS-1;
  depth_t : 0..DEPTH;
  result_count_t : 0..RESULTS;

  kind_t : enum { LOOKUP, UPDATE, BIST_START };
  way_state_t : enum { CLEARING, READY, BIST_WAIT, BIST_RUN };

  message_t : record
    kind : kind_t;
    tag : tag_t;
    merge : boolean;               -- insert or delete, needs a pending entry
  end;

  channel_t : record
    count : depth_t;
    slot : array [0..DEPTH-1] of message_t;
  end;

  answer_channel_t : record
    count : depth_t;
    tag : array [0..DEPTH-1] of tag_t;
  end;

  result_t : record
    tag : tag_t;
    owed : array [way_t] of boolean;    -- answers still to come from each way
  end;

  way_t_state : record
    state : way_state_t;
    ready : boolean;               -- mt_ready
    done : boolean;                -- bist_done
    pending : 0..2;
    stages : channel_t;            -- beats between the input registers and mt_
  end;

-- STATE

var
  way : array [way_t] of way_t_state;
  to_way : array [way_t] of channel_t;
  to_top : array [way_t] of answer_channel_t;

  ready_seen : array [way_t] of boolean;
  done_seen : array [way_t] of boolean;
  low_seen : array [way_t] of boolean;
  window : boolean;
  results : array [0..RESULTS-1] of result_t;
  result_count : result_count_t;
  next_tag : tag_t;

-- CHANNELS

procedure push(var channel : channel_t; message : message_t);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure push_answer(var channel : answer_channel_t; tag : tag_t);
begin
  assert channel.count < DEPTH "answer channel overflow";
  channel.tag[channel.count] := tag;
  channel.count := channel.count + 1;
end;

procedure pop_answer(var channel : answer_channel_t);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < channel.count then
      channel.tag[i] := channel.tag[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.tag[channel.count];
end;

procedure clear_channel(var channel : channel_t);
begin
  undefine channel;
  channel.count := 0;
end;

-- TOP

function key_ready() : boolean;
begin
  return forall w : way_t do ready_seen[w] endforall;
end;

function can_accept() : boolean;
begin
  return key_ready() & result_count < RESULTS
         & forall w : way_t do to_way[w].count < DEPTH endforall;
end;

procedure add_result(owed0 : boolean; owed1 : boolean);
begin
  results[result_count].tag := next_tag;
  results[result_count].owed[0] := owed0;
  results[result_count].owed[1] := owed1;
  result_count := result_count + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

procedure send(w : way_t; kind : kind_t; merge : boolean);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  message.merge := merge;
  if kind != BIST_START then
    message.tag := next_tag;
  endif;
  push(to_way[w], message);
end;

-- Lookups and updates in the BIST window are answered by the top and never
-- reach a way, so the ways' stages drain and their engines can start.

rule "accept lookup"
  can_accept() ==>
begin
  if window then
    add_result(false, false);
  else
    for w : way_t do
      send(w, LOOKUP, false);
    endfor;
    add_result(true, true);
  endif;
end;

ruleset target : way_t do
  ruleset merge : boolean do
    rule "accept update"
      can_accept() ==>
    begin
      if window then
        add_result(false, false);
      else
        send(target, UPDATE, merge);
        add_result(target = 0, target = 1);
      endif;
    end;
  endruleset;
endruleset;

rule "accept register access"
  can_accept() ==>
begin
  add_result(false, false);
end;

rule "accept BIST start"
  can_accept() ==>
begin
  if !window then
    window := true;
    for w : way_t do
      low_seen[w] := !done_seen[w];
      send(w, BIST_START, false);
    endfor;
  endif;
  add_result(false, false);
end;

ruleset w : way_t do
  rule "sample way levels"
    ready_seen[w] != way[w].ready | done_seen[w] != way[w].done ==>
  begin
    ready_seen[w] := way[w].ready;
    done_seen[w] := way[w].done;
    if window & !way[w].done then
      low_seen[w] := true;
    endif;
  end;
endruleset;

-- A way's bist_done is still high from the last run until the start reaches
-- it, so the window closes only on a high that follows a low. After reset the
-- level is low already and counts as that low.

rule "close BIST window"
  window & forall w : way_t do low_seen[w] & done_seen[w] endforall ==>
begin
  window := false;
  undefine low_seen;
end;

rule "send result"
  result_count > 0
  & forall w : way_t do
      !results[0].owed[w] | to_top[w].count > 0
    endforall ==>
begin
  for w : way_t do
    if results[0].owed[w] then
      assert to_top[w].tag[0] = results[0].tag "answer out of order";
      pop_answer(to_top[w]);
    endif;
  endfor;
  for i : 0..RESULTS-2 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

ruleset w : way_t do
  rule "unowed answer"
    to_top[w].count > 0
    & !exists i : 0..RESULTS-1 do
         i < result_count & results[i].owed[w] & results[i].tag = to_top[w].tag[0]
       endexists ==>
  begin
    error "answer for no beat";
  end;
endruleset;

-- WAY

ruleset w : way_t do
  rule "clear finished"
    way[w].state = CLEARING ==>
  begin
    way[w].state := READY;
    way[w].ready := true;
  end;

  rule "take beat"
    to_way[w].count > 0 & way[w].stages.count < DEPTH ==>
  var message : message_t;
  begin
    message := to_way[w].slot[0];
    pop(to_way[w]);

    switch message.kind
    case BIST_START:
      if way[w].state != READY then
        error "BIST start in a state that does not expect it";
      endif;
      way[w].state := BIST_WAIT;
      way[w].done := false;
    else
      if way[w].state != READY then
        error "beat in a state that does not expect it";
      endif;
      if message.kind = UPDATE & message.merge & way[w].pending < 2 then
        way[w].pending := way[w].pending + 1;
      elsif message.kind = UPDATE & message.merge then
        way[w].pending := 1;       -- refused, the slot writes the older entry back
      endif;
      undefine message.merge;
      push(way[w].stages, message);
    endswitch;
  end;

  rule "answer beat"
    way[w].stages.count > 0 & to_top[w].count < DEPTH ==>
  begin
    push_answer(to_top[w], way[w].stages.slot[0].tag);
    pop(way[w].stages);
  end;

  rule "write back in a free slot"
    way[w].state = READY & way[w].pending > 0 ==>
  begin
    way[w].pending := way[w].pending - 1;
  end;

  rule "BIST engine starts"
    way[w].state = BIST_WAIT & way[w].stages.count = 0 ==>
  begin
    way[w].state := BIST_RUN;
    way[w].pending := 0;
  end;

  -- A run lasts thousands of cycles, so the top has registered the low level
  -- before it rises again.

  rule "BIST engine finishes"
    way[w].state = BIST_RUN & !done_seen[w] ==>
  begin
    assert way[w].pending = 0 "pending entry left after BIST";
    assert way[w].stages.count = 0 "beat in the stages during BIST";
    way[w].state := READY;
    way[w].done := true;
  end;
endruleset;

-- START

startstate "reset"
  for w : way_t do
    way[w].state := CLEARING;
    way[w].ready := false;
    way[w].done := false;
    way[w].pending := 0;
    clear_channel(way[w].stages);
    clear_channel(to_way[w]);
    undefine to_top[w];
    to_top[w].count := 0;
    ready_seen[w] := false;
    done_seen[w] := false;
  endfor;
  undefine low_seen;
  window := false;
  undefine results;
  result_count := 0;
  next_tag := 0;
endstartstate;

-- PROPERTIES

invariant "beats accepted only when every way is ready"
  result_count > 0 -> forall w : way_t do way[w].state != CLEARING endforall;

invariant "engine runs only with empty stages"
  forall w : way_t do
    way[w].state = BIST_RUN -> way[w].stages.count = 0
  endforall;

liveness "BIST window closes"
  !window;

liveness "results drain"
  result_count = 0;
