-- Packet-mode FIFO across clocks, with both resets

-- Scaled size: 4 words and 3-word bursts, so that a burst wraps and two
-- bursts never fit (the block: 32 words and 17-word bursts). Synchronizers
-- are modelled as copies that catch up with their source at any time, which
-- is what a Gray count or a single bit gives. Burst tags and numbers exist
-- only to check the data; the hardware carries neither.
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
  loss_t: enum { unchecked, quiet, lagging, lost };

var
  words: array[0..DEPTH-1] of word_t;
  published: array[tag_t] of boolean;
  sent: array[tag_t] of boolean;
  burst_number: array[tag_t] of count_t;
  next_tag: tag_t;

  core_commit: pointer_t;
  core_offset: offset_t;
  core_count: count_t;
  core_token: boolean;
  core_done_seen: pointer_t;
  core_ack_seen: boolean;
  core_in_reset: boolean;
  burst_valid: boolean;
  fifo_live: boolean;
  live_pending: boolean;

  link_read: pointer_t;
  link_done: pointer_t;
  link_out_full: boolean;
  link_count: count_t;
  link_state: link_state_t;
  link_beat: offset_t;
  link_tag: tag_t;
  link_ack: boolean;
  link_flush_token: boolean;
  link_count_seen: count_t;
  link_token_seen: boolean;
  link_flush_words: offset_t;

  link_pin_low: boolean;
  link_in_reset: boolean;
  fifo_reset: boolean;
  loss_held: boolean;
  reset_loss: loss_t;
  reset_writes: 0..BURST;

  resets_left: 0..RESETS;

function used(): 0..POINTER_MOD;
begin
  return (core_commit + core_offset + POINTER_MOD - core_done_seen) % POINTER_MOD;
end;

procedure next_burst();
begin
  next_tag := (next_tag + 1) % TAGS;
  published[next_tag] := false;
  sent[next_tag] := false;
  burst_number[next_tag] := 0;
end;

procedure close_loss_check();
begin
  reset_loss := unchecked;
  loss_held := false;
  reset_writes := 0;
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
    burst_number[t] := 0;
  endfor;
  next_tag := 0;
  core_commit := 0;
  core_offset := 0;
  core_count := 0;
  core_token := true;
  core_done_seen := 0;
  core_ack_seen := false;
  core_in_reset := false;
  burst_valid := false;
  fifo_live := true;
  live_pending := false;
  link_read := 0;
  link_done := 0;
  link_out_full := false;
  link_count := 0;
  link_state := idle;
  link_beat := 0;
  link_tag := 0;
  link_ack := false;
  link_flush_token := false;
  link_count_seen := 0;
  link_token_seen := false;
  link_flush_words := 0;
  link_pin_low := false;
  link_in_reset := false;
  fifo_reset := false;
  close_loss_check();
  resets_left := RESETS;
endstartstate;

-- Core side

rule "corner-turn offers a burst"
  !burst_valid & !core_in_reset
==>
begin
  burst_valid := true;
end;

-- The handshake, the index and the publish share one clk_core edge, and the
-- core copy of the link reset is asserted on an edge too, so it never lands
-- inside this step. While the copy holds the publish registers, a finished
-- burst is taken from the corner-turn but never published.
rule "core writes a word"
  burst_valid & fifo_live & core_token = core_ack_seen & core_offset < BURST & used() < DEPTH
==>
var slot: 0..DEPTH-1;
begin
  slot := (core_commit + core_offset) % DEPTH;
  words[slot].written := true;
  words[slot].tag := next_tag;
  words[slot].index := core_offset;
  core_offset := core_offset + 1;

  -- Count words written after the pin fell
  if reset_loss != unchecked then
    reset_loss := lost;
    if reset_writes < BURST then
      reset_writes := reset_writes + 1;
    endif;
  endif;

  -- Publish with the last word
  if core_offset = BURST then
    if !fifo_reset then
      core_commit := (core_commit + BURST) % POINTER_MOD;
      published[next_tag] := true;
      burst_number[next_tag] := core_count;
      core_count := (core_count + 1) % COUNT_MOD;
    endif;
    core_offset := 0;
    burst_valid := false;
    next_burst();
  endif;
end;

rule "core sees the finished count"
  !fifo_reset & core_done_seen != link_done
==>
begin
  core_done_seen := link_done;
end;

rule "core sees the acknowledge"
  !fifo_reset & core_ack_seen != link_ack
==>
begin
  core_ack_seen := link_ack;
end;

-- The write side's copy of the link reset is held by the core reset, so it
-- follows the copy as it stands when the core reset ends
rule "core leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
  fifo_live := !fifo_reset;
end;

-- Every release of the copy reaches the write side, even one that the copy
-- takes back before it arrives, so the write side then runs for a cycle
rule "write side starts"
  live_pending
==>
begin
  fifo_live := true;
  live_pending := false;
end;

-- Link side
rule "link sees the burst count"
  !link_in_reset & link_count_seen != core_count
==>
begin
  link_count_seen := core_count;
end;

rule "link sees the restart token"
  !link_in_reset & link_token_seen != core_token
==>
begin
  link_token_seen := core_token;
end;

rule "link starts a burst"
  !link_in_reset & link_state = idle & link_token_seen = link_ack & link_count_seen != link_count
==>
begin
  link_state := sending;
  link_beat := 0;
end;

-- A loaded beat stays held on the core side until the receiver takes it
rule "link loads a beat"
  !link_in_reset & link_state = sending & !link_out_full
==>
var slot: 0..DEPTH-1;
begin
  slot := link_read % DEPTH;
  assert words[slot].written "beat from a word never written";
  assert words[slot].index = link_beat "beat out of place in its burst";
  if link_beat = 0 then
    assert published[words[slot].tag] "burst sent before it was published";
    assert !sent[words[slot].tag] "burst sent twice";
    assert burst_number[words[slot].tag] = link_count "burst sent out of order";
    sent[words[slot].tag] := true;
    burst_number[words[slot].tag] := 0;
    link_tag := words[slot].tag;
  else
    assert words[slot].tag = link_tag "burst mixes words of two bursts";
  endif;
  link_read := (link_read + 1) % POINTER_MOD;
  link_out_full := true;
  link_beat := link_beat + 1;
  if link_beat = BURST then
    link_state := idle;
    link_beat := 0;
    link_tag := 0;
    link_count := (link_count + 1) % COUNT_MOD;
  endif;
end;

rule "receiver takes the beat"
  !link_in_reset & link_out_full
==>
begin
  link_out_full := false;
  link_done := (link_done + 1) % POINTER_MOD;
end;

rule "link starts a flush"
  !link_in_reset & link_state = idle & link_token_seen != link_ack
==>
begin
  link_state := flushing;
  link_flush_token := link_token_seen;
  link_flush_words := 0;
end;

-- Discards wait for the output register to empty, so that the finished
-- count never takes two steps in one cycle
rule "link discards a word"
  !link_in_reset & link_state = flushing & link_count_seen != link_count & !link_out_full
==>
begin
  link_read := (link_read + 1) % POINTER_MOD;
  link_done := (link_done + 1) % POINTER_MOD;
  link_flush_words := link_flush_words + 1;
  if link_flush_words = BURST then
    link_flush_words := 0;
    link_count := (link_count + 1) % COUNT_MOD;
  endif;
end;

rule "link acknowledges"
  !link_in_reset & link_state = flushing & link_count_seen = link_count & link_flush_words = 0
==>
begin
  link_state := idle;
  link_ack := link_flush_token;
  link_flush_token := false;
end;

-- Core reset, at any point
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_offset := 0;
  core_in_reset := true;
  burst_valid := false;
  fifo_live := false;
  live_pending := false;

  -- Leave a pending restart as it is, and let the held copy block the inversion
  if !fifo_reset & core_token = core_ack_seen then
    core_token := !core_token;
  endif;

  -- Drop the begun burst, whose words stay in the FIFO
  next_burst();

  -- Skip the loss checks, because the core reset clears the flags
  close_loss_check();
end;

-- Link reset, in the steps that the two domains take

-- The core side judges the loss from its own view in the cycle before the
-- copy's first stage takes the fall, so its read pointer is still the one
-- from before the reset.
rule "link reset pin falls"
  resets_left > 0 & !link_pin_low
==>
begin
  resets_left := resets_left - 1;

  -- Sample the output-loss condition and what is really lost
  loss_held := core_commit != core_done_seen | core_offset != 0;
  if core_in_reset | fifo_reset then
    reset_loss := unchecked;
  elsif core_offset != 0 | link_state = sending | link_out_full
      | (link_done != core_commit & core_token = core_ack_seen) then
    reset_loss := lost;
  elsif core_done_seen != core_commit | link_done != core_commit then
    reset_loss := lagging;
  else
    reset_loss := quiet;
  endif;
  reset_writes := 0;

  -- Clear the link side at once
  link_pin_low := true;
  link_in_reset := true;
  link_read := 0;
  link_done := 0;
  link_out_full := false;
  link_count := 0;
  link_state := idle;
  link_beat := 0;
  link_tag := 0;
  link_ack := false;
  link_flush_token := false;
  link_count_seen := 0;
  link_token_seen := false;
  link_flush_words := 0;
end;

rule "core copy asserted"
  link_pin_low & !fifo_reset
==>
begin
  fifo_reset := true;
  core_commit := 0;
  core_count := 0;
  core_token := false;
  core_done_seen := 0;
  core_ack_seen := false;

  -- Retire every published burst, because none of them may be sent now
  for t: tag_t do
    published[t] := false;
    sent[t] := false;
    burst_number[t] := 0;
  endfor;

  -- Check a reset that finds the write side stopped, which sees no edge
  if !fifo_live & !live_pending then
    assert reset_loss != lost | reset_writes = BURST "burst lost without the output-loss flag";
    close_loss_check();
  endif;
end;

-- Writes stop on the second edge after the copy is asserted, and a begun
-- burst is dropped in the first cycle without writes.
rule "write side stops"
  fifo_reset & fifo_live
==>
var flagged: boolean;
begin
  fifo_live := false;
  flagged := loss_held;
  if burst_valid & core_offset != 0 then
    core_offset := 0;
    burst_valid := false;
    next_burst();
    flagged := true;
  endif;

  -- Check the output-loss flag where the window is as short as the block's
  if reset_writes < BURST then
    assert reset_loss != lost | flagged "burst lost without the output-loss flag";
    assert reset_loss != quiet | !flagged "output-loss flag set by an idle link";
  endif;
  close_loss_check();
end;

-- The pin stays low until the write side has stopped (minimum pulse)
rule "link reset pin rises"
  link_pin_low & fifo_reset & !fifo_live & !live_pending
==>
begin
  link_pin_low := false;
end;

rule "link side leaves reset"
  link_in_reset & !link_pin_low
==>
begin
  link_in_reset := false;
end;

rule "core copy released"
  fifo_reset & !link_pin_low
==>
begin
  fifo_reset := false;
  live_pending := !core_in_reset;
end;

-- The link side's view runs ahead of the core side's between the pin's fall
-- and the copy's assertion, so the fill is checked only outside that gap.
invariant "core never overruns the link"
  (link_pin_low & !fifo_reset) | used() <= DEPTH;

invariant "finished count trails the read pointer by the waiting beat"
  link_read = (link_done + (link_out_full ? 1 : 0)) % POINTER_MOD;

liveness "bursts keep flowing"
  link_state = sending;
