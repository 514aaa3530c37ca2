-- Packet-mode FIFO across clocks, with both resets

-- Scaled size: 4 words and 3-word bursts, so that a burst wraps and two
-- bursts never fit (the block: 32 words and 17-word bursts). Synchronizers
-- are modelled as copies that catch up with their source at any time, which
-- is what a Gray count or a single bit gives. Burst tags exist only to check
-- the data; the hardware carries none.
const
  DEPTH: 4;
  BURST: 3;
  POINTER_MOD: 8;
  COUNT_MOD: 4;
  TAGS: 6;
  RESETS: 2;

type
  pointer_t: 0..POINTER_MOD-1;
  count_t: 0..COUNT_MOD-1;
  index_t: 0..BURST-1;
  offset_t: 0..BURST;
  tag_t: 0..TAGS-1;
  word_t: record
    written: boolean;
    tag: tag_t;
    index: index_t;
  end;
  link_state_t: enum { idle, sending, flushing };

var
  words: array[0..DEPTH-1] of word_t;
  published: array[tag_t] of boolean;
  sent: array[tag_t] of boolean;
  next_tag: tag_t;

  core_commit: pointer_t;
  core_offset: offset_t;
  core_count: count_t;
  core_token: boolean;
  core_read_seen: pointer_t;
  core_ack_seen: boolean;
  core_in_reset: boolean;

  link_read: pointer_t;
  link_count: count_t;
  link_state: link_state_t;
  link_beat: offset_t;
  link_tag: tag_t;
  link_last_tag: tag_t;
  link_sent_any: boolean;
  link_ack: boolean;
  link_flush_token: boolean;
  link_count_seen: count_t;
  link_token_seen: boolean;
  link_flush_words: offset_t;

  resets_left: 0..RESETS;

function used(): 0..POINTER_MOD;
begin
  return (core_commit + core_offset + POINTER_MOD - core_read_seen) % POINTER_MOD;
end;

startstate
  for i: 0..DEPTH-1 do
    words[i].written := false;
    words[i].tag := 0;
    words[i].index := 0;
  endfor;
  for t: tag_t do
    published[t] := false;
    sent[t] := false;
  endfor;
  next_tag := 0;
  core_commit := 0;
  core_offset := 0;
  core_count := 0;
  core_token := true;
  core_in_reset := false;
  core_read_seen := 0;
  core_ack_seen := false;
  link_read := 0;
  link_count := 0;
  link_state := idle;
  link_beat := 0;
  link_tag := 0;
  link_last_tag := 0;
  link_sent_any := false;
  link_ack := false;
  link_flush_token := false;
  link_count_seen := 0;
  link_token_seen := false;
  link_flush_words := 0;
  resets_left := RESETS;
endstartstate;

-- Core side
rule "core writes a word"
  !core_in_reset & core_token = core_ack_seen & core_offset < BURST & used() < DEPTH
==>
var slot: 0..DEPTH-1;
begin
  slot := (core_commit + core_offset) % DEPTH;
  words[slot].written := true;
  words[slot].tag := next_tag;
  words[slot].index := core_offset;
  core_offset := core_offset + 1;
end;

rule "core publishes a burst"
  core_offset = BURST
==>
begin
  core_commit := (core_commit + BURST) % POINTER_MOD;
  core_count := (core_count + 1) % COUNT_MOD;
  core_offset := 0;
  published[next_tag] := true;
  next_tag := (next_tag + 1) % TAGS;
  published[next_tag] := false;
  sent[next_tag] := false;
end;

rule "core sees the read pointer"
  core_read_seen != link_read
==>
begin
  core_read_seen := link_read;
end;

rule "core sees the acknowledge"
  core_ack_seen != link_ack
==>
begin
  core_ack_seen := link_ack;
end;

rule "core leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- Link side
rule "link sees the burst count"
  link_count_seen != core_count
==>
begin
  link_count_seen := core_count;
end;

rule "link sees the restart token"
  link_token_seen != core_token
==>
begin
  link_token_seen := core_token;
end;

rule "link starts a burst"
  link_state = idle & link_token_seen = link_ack & link_count_seen != link_count
==>
begin
  link_state := sending;
  link_beat := 0;
end;

rule "link sends a beat"
  link_state = sending
==>
var slot: 0..DEPTH-1;
begin
  slot := link_read % DEPTH;
  assert words[slot].written "beat from a word never written";
  assert words[slot].index = link_beat "beat out of place in its burst";
  if link_beat = 0 then
    assert published[words[slot].tag] "burst sent before it was published";
    assert !sent[words[slot].tag] "burst sent twice";
    sent[words[slot].tag] := true;
    link_tag := words[slot].tag;
  else
    assert words[slot].tag = link_tag "burst mixes words of two bursts";
  endif;
  link_read := (link_read + 1) % POINTER_MOD;
  link_beat := link_beat + 1;
  if link_beat = BURST then
    link_state := idle;
    link_count := (link_count + 1) % COUNT_MOD;
    link_last_tag := link_tag;
    link_sent_any := true;
  endif;
end;

rule "link starts a flush"
  link_state = idle & link_token_seen != link_ack
==>
begin
  link_state := flushing;
  link_flush_token := link_token_seen;
  link_flush_words := 0;
end;

rule "link discards a word"
  link_state = flushing & link_count_seen != link_count
==>
begin
  link_read := (link_read + 1) % POINTER_MOD;
  link_flush_words := link_flush_words + 1;
  if link_flush_words = BURST then
    link_flush_words := 0;
    link_count := (link_count + 1) % COUNT_MOD;
  endif;
end;

rule "link acknowledges"
  link_state = flushing & link_count_seen = link_count & link_flush_words = 0
==>
begin
  link_state := idle;
  link_ack := link_flush_token;
end;

-- Resets, at any point
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_offset := 0;
  core_in_reset := true;
  -- A restart that is still unacknowledged stays pending
  if core_token = core_ack_seen then
    core_token := !core_token;
  endif;
  -- Words of the dropped burst stay in the FIFO
  next_tag := (next_tag + 1) % TAGS;
  published[next_tag] := false;
  sent[next_tag] := false;
end;

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  link_read := 0;
  link_count := 0;
  link_state := idle;
  link_beat := 0;
  link_ack := false;
  link_flush_token := false;
  link_count_seen := 0;
  link_token_seen := false;
  core_token := false;
  core_ack_seen := false;
  link_flush_words := 0;
  link_sent_any := false;
  core_commit := 0;
  core_offset := 0;
  core_count := 0;
  core_read_seen := 0;
  -- Words survive a reset: only the tags of new bursts tell them apart
  next_tag := (next_tag + 1) % TAGS;
  published[next_tag] := false;
  sent[next_tag] := false;
end;

invariant "core never overruns the link"
  used() <= DEPTH;

liveness "bursts keep flowing"
  link_state = sending;
