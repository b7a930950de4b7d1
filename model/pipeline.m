-- SIZES

const
  VERSIONS : 1;
  METAWORDS : 2;

type
  bucket_t : scalarset(3);
  slot_t : 0..1;
  entry_t : 0..1;
  version_t : 0..VERSIONS-1;
  meta_t : 0..METAWORDS-1;

  half_t : record
    valid : boolean;
    version : version_t;
  end;
  word_t : array [slot_t] of half_t;

  op_t : enum { LOOKUP, INSERT, DELETE, METAWRITE };

  beat_t : record
    op : op_t;
    bucket : bucket_t;
    slot : slot_t;
    meta : meta_t;
    refused : boolean;
    merge : boolean;               -- loads a pending entry at the merge stage
    entry : entry_t;
  end;

  pending_t : record
    held : boolean;
    bucket : bucket_t;
    ready : boolean;               -- word holds the merged value
    word : word_t;
    aged : boolean;                -- last update two or more slots back
  end;

  rule_entry_t : record
    held : boolean;
    bucket : bucket_t;
    aged : boolean;
  end;

-- STATE

var
  bank : array [bucket_t] of word_t;

  in_valid : boolean;
  in_beat : beat_t;
  fp_ce : boolean;
  fp_we : boolean;
  fp_addr : bucket_t;
  fp_wd : word_t;
  wb_valid : boolean;
  wb_entry : entry_t;

  s5_valid : boolean;
  s5_beat : beat_t;
  read_data : word_t;

  pending : array [entry_t] of pending_t;
  older : entry_t;

  spec : array [bucket_t] of word_t;
  rule_pending : array [entry_t] of rule_entry_t;
  rule_older : entry_t;
  free_run : 0..3;
  last_refused : boolean;

  arrival : beat_t;

-- WORDS

function zero_word() : word_t;
var word : word_t;
begin
  for s : slot_t do
    word[s].valid := false;
    word[s].version := 0;
  endfor;
  return word;
end;

function meta_word(meta : meta_t) : word_t;
var word : word_t;
begin
  word := zero_word();
  if meta = 1 then
    for s : slot_t do
      word[s].valid := true;
      word[s].version := VERSIONS - 1;
    endfor;
  endif;
  return word;
end;

function merge_word(word : word_t; op : op_t; slot : slot_t) : word_t;
var result : word_t;
begin
  result := word;
  if op = INSERT then
    result[slot].valid := true;
    result[slot].version := (word[slot].version + 1) % VERSIONS;
  else
    result[slot].valid := false;
  endif;
  return result;
end;

function table_consistent() : boolean;
var word : word_t;
begin
  for b : bucket_t do
    word := bank[b];
    for e : entry_t do
      if pending[e].held & pending[e].bucket = b & pending[e].ready then
        word := pending[e].word;
      endif;
    endfor;
    if word != spec[b] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_entry(var entry : pending_t);
begin
  undefine entry;
  entry.held := false;
end;

procedure clear_rule_entry(var entry : rule_entry_t);
begin
  undefine entry;
  entry.held := false;
end;

-- An entry whose write-back writes the bank on this edge is free for the slot
-- deciding on this edge, and is no candidate for another write-back.

function completing(e : entry_t) : boolean;
begin
  return wb_valid & wb_entry = e;
end;

function candidate(e : entry_t) : boolean;
begin
  return pending[e].held & !completing(e);
end;

-- INTERFACE RULE
-- The pending-entry rule as the interface states it, one slot at a time. Returns
-- true when the arriving update is refused.

function rule_slot(arrive : boolean) : boolean;
var
  refused : boolean;
  found : boolean;
  target : entry_t;
  victim : entry_t;
  both : boolean;
begin
  refused := false;
  found := false;

  if arrive & arrival.op != LOOKUP then
    for e : entry_t do
      if !found & rule_pending[e].held & rule_pending[e].bucket = arrival.bucket then
        found := true;
        target := e;
      endif;
    endfor;
    if !found & arrival.op != METAWRITE then
      for e : entry_t do
        if !found & !rule_pending[e].held then
          found := true;
          target := e;
          rule_pending[e].held := true;
          rule_pending[e].bucket := arrival.bucket;
        endif;
      endfor;
      if !found then
        refused := true;
        clear_rule_entry(rule_pending[rule_older]);
      endif;
    endif;
  elsif !arrive then
    both := rule_pending[0].held & rule_pending[1].held;
    for e : entry_t do
      if rule_pending[e].held & rule_pending[e].aged & (!both | rule_older = e) & !found then
        found := true;
        victim := e;
      endif;
    endfor;
    if found then
      clear_rule_entry(rule_pending[victim]);
      found := false;
    endif;
  endif;

  for e : entry_t do
    if rule_pending[e].held then
      rule_pending[e].aged := !(found & target = e);
    endif;
  endfor;
  if found then
    rule_older := 1 - target;
  endif;
  if !(rule_pending[0].held & rule_pending[1].held) then
    undefine rule_older;
  endif;

  return refused;
end;

-- CLOCK EDGE
-- One rising edge of the way clock. The arriving beat (slot t) loads the input
-- registers, slot t-1 clocks the fingerprint bank and slot t-2 merges. Every
-- stage reads the state as it was before the edge.

procedure clock(arrive : boolean);
var
  next_pending : array [entry_t] of pending_t;
  next_in : beat_t;
  next_ce : boolean;
  next_we : boolean;
  next_addr : bucket_t;
  next_wd : word_t;
  next_wb_valid : boolean;
  next_wb_entry : entry_t;
  seen : word_t;
  merged : word_t;
  merging : boolean;
  merge_entry : entry_t;
  updated : boolean;
  update_entry : entry_t;
  found : boolean;
  victim : entry_t;
  both : boolean;
  rule_refused : boolean;
  b : bucket_t;
begin
  next_pending := pending;
  merging := false;
  updated := false;

  -- MERGE AND PREFILTER
  if s5_valid & !s5_beat.refused then
    b := s5_beat.bucket;
    if s5_beat.op = METAWRITE then
      if s5_beat.merge then
        merged := meta_word(s5_beat.meta);
      endif;
    else
      seen := read_data;
      for e : entry_t do
        if pending[e].held & pending[e].bucket = b & pending[e].ready then
          seen := pending[e].word;
        endif;
      endfor;
      assert seen = spec[b] "word seen differs from the table as of its slot";
      if s5_beat.op != LOOKUP then
        merged := merge_word(seen, s5_beat.op, s5_beat.slot);
      endif;
    endif;

    if s5_beat.merge then
      merging := true;
      merge_entry := s5_beat.entry;
      assert pending[merge_entry].held & pending[merge_entry].bucket = b
        "merge lands in an entry that no longer holds its bucket";
      next_pending[merge_entry].word := merged;
      next_pending[merge_entry].ready := true;
      spec[b] := merged;
    endif;
  endif;

  -- FINGERPRINT BANK
  undefine read_data;
  if fp_ce then
    if fp_we then
      bank[fp_addr] := fp_wd;
      if in_valid & in_beat.op = METAWRITE & !in_beat.merge then
        spec[fp_addr] := fp_wd;
      endif;
    else
      read_data := bank[fp_addr];
    endif;
  endif;
  s5_valid := in_valid;
  s5_beat := in_beat;

  -- INPUT REGISTERS AND PENDING ENTRIES
  undefine next_in;
  next_ce := false;
  next_we := false;
  undefine next_addr;
  undefine next_wd;
  next_wb_valid := false;
  undefine next_wb_entry;
  found := false;

  if arrive then
    next_in := arrival;
    next_in.refused := false;
    next_in.merge := false;
    b := arrival.bucket;

    if arrival.op = LOOKUP then
      next_ce := true;
      next_addr := b;
    else
      for e : entry_t do
        if !updated & pending[e].held & !completing(e) & pending[e].bucket = b then
          updated := true;
          update_entry := e;
        endif;
      endfor;

      if !updated & arrival.op != METAWRITE then
        for e : entry_t do
          if !updated & (!pending[e].held | completing(e)) then
            updated := true;
            update_entry := e;
            next_pending[e].held := true;
            next_pending[e].bucket := b;
            next_pending[e].ready := false;
            undefine next_pending[e].word;
          endif;
        endfor;
        if !updated then
          next_in.refused := true;
          found := true;
          victim := older;
          assert pending[victim].aged "refusal writes back an entry updated in the previous slot";
        endif;
      endif;

      if updated then
        next_in.merge := true;
        next_in.entry := update_entry;
        next_pending[update_entry].aged := false;
      endif;

      if arrival.op = METAWRITE & !updated then
        next_ce := true;
        next_we := true;
        next_addr := b;
        next_wd := meta_word(arrival.meta);
      elsif arrival.op != METAWRITE & !next_in.refused then
        next_ce := true;
        next_addr := b;
      endif;
    endif;
  else
    both := candidate(0) & candidate(1);
    for e : entry_t do
      if !found & candidate(e) & pending[e].aged & (!both | older = e) then
        found := true;
        victim := e;
      endif;
    endfor;
  endif;

  -- write-back, from the merge path when the victim's merge lands on this edge
  if found then
    next_ce := true;
    next_we := true;
    next_addr := pending[victim].bucket;
    if merging & merge_entry = victim then
      next_wd := merged;
    else
      assert pending[victim].ready "write-back of an entry whose word does not exist yet";
      next_wd := pending[victim].word;
    endif;
    next_wb_valid := true;
    next_wb_entry := victim;
  endif;

  -- write-back completes with the bank write on this edge
  if wb_valid then
    assert !(merging & merge_entry = wb_entry) "merge lands in an entry on the edge of its write-back";
    if !(updated & update_entry = wb_entry) then
      clear_entry(next_pending[wb_entry]);
    endif;
  endif;

  for e : entry_t do
    if next_pending[e].held & !(updated & update_entry = e) then
      next_pending[e].aged := true;
    endif;
  endfor;

  -- INTERFACE CHECKS
  rule_refused := rule_slot(arrive);
  if arrive & arrival.op != LOOKUP then
    assert rule_refused = next_in.refused "refusal differs from the pending-entry rule";
    if last_refused & arrival.op != METAWRITE then
      assert !next_in.refused "retry after a refusal is refused again";
    endif;
  endif;
  last_refused := arrive & next_in.refused;

  if arrive then
    free_run := 0;
  elsif free_run < 3 then
    free_run := free_run + 1;
  endif;

  pending := next_pending;
  if updated then
    older := 1 - update_entry;
  endif;
  if !(pending[0].held & pending[1].held) then
    undefine older;
  endif;

  in_valid := arrive;
  in_beat := next_in;
  fp_ce := next_ce;
  fp_we := next_we;
  if next_ce then
    fp_addr := next_addr;
  else
    undefine fp_addr;
  endif;
  if next_we then
    fp_wd := next_wd;
  else
    undefine fp_wd;
  endif;
  wb_valid := next_wb_valid;
  if next_wb_valid then
    wb_entry := next_wb_entry;
  else
    undefine wb_entry;
  endif;

  undefine arrival;
end;

-- START

startstate "reset"
  for b : bucket_t do
    bank[b] := zero_word();
    spec[b] := zero_word();
  endfor;

  in_valid := false;
  undefine in_beat;
  fp_ce := false;
  fp_we := false;
  undefine fp_addr;
  undefine fp_wd;
  wb_valid := false;
  undefine wb_entry;
  s5_valid := false;
  undefine s5_beat;
  undefine read_data;

  for e : entry_t do
    clear_entry(pending[e]);
    clear_rule_entry(rule_pending[e]);
  endfor;
  undefine older;
  undefine rule_older;
  free_run := 0;
  last_refused := false;
  undefine arrival;
endstartstate;

-- BEATS

rule "idle"
  true ==>
begin
  clock(false);
end;

ruleset b : bucket_t do
  rule "lookup"
    true ==>
  begin
    undefine arrival;
    arrival.op := LOOKUP;
    arrival.bucket := b;
    clock(true);
  end;

  ruleset m : meta_t do
    rule "metadata_write"
      true ==>
    begin
      undefine arrival;
      arrival.op := METAWRITE;
      arrival.bucket := b;
      arrival.meta := m;
      clock(true);
    end;
  endruleset;

  ruleset s : slot_t do
    rule "insert"
      true ==>
    begin
      undefine arrival;
      arrival.op := INSERT;
      arrival.bucket := b;
      arrival.slot := s;
      clock(true);
    end;

    rule "delete"
      true ==>
    begin
      undefine arrival;
      arrival.op := DELETE;
      arrival.bucket := b;
      arrival.slot := s;
      clock(true);
    end;
  endruleset;
endruleset;

-- INVARIANTS

invariant "bank and pending entries equal the table"
  table_consistent();

invariant "one pending entry per bucket"
  !(pending[0].held & pending[1].held & pending[0].bucket = pending[1].bucket);

invariant "interface rule holds the same buckets"
  forall b : bucket_t do
    (exists e : entry_t do rule_pending[e].held & rule_pending[e].bucket = b endexists)
    =
    (exists e : entry_t do
       pending[e].held & pending[e].bucket = b & !(wb_valid & wb_entry = e)
     endexists)
  endforall;

invariant "entries drain in two free slots"
  free_run = 3 -> !(pending[0].held | pending[1].held);
