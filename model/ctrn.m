-- Corner-turn slot release

-- Scaled size: 2 rows and 4 channel slots, so a sequence number has 3 bits
-- and a frame rotates it by one bit (the real block: 16 rows, 1,024 slots,
-- 4 bits a frame over 14 bits). Frames are counted modulo 6, a multiple of
-- the rotation period, so the state space is finite.
const
  ROW_BITS: 1;
  CHANNEL_BITS: 2;
  ADDRESS_BITS: 3;
  ROWS: 2;
  SLOTS: 4;
  CELLS: 8;
  FRAME_MOD: 6;
  MIN_CHANNELS: 2;

type
  address_t: 0..CELLS-1;
  row_t: 0..ROWS-1;
  channel_t: 0..SLOTS-1;
  count_t: MIN_CHANNELS..SLOTS;
  frame_t: 0..FRAME_MOD-1;

  cell_t: record
    full: boolean;
    live: boolean;
    frame: frame_t;
    row: row_t;
    channel: channel_t;
  end;

var
  cells: array[address_t] of cell_t;
  channels: count_t;
  next_channels: count_t;
  change_pending: boolean;
  write_frame: frame_t;
  write_first_frame: boolean;
  write_row: row_t;
  write_channel: channel_t;
  read_frame: frame_t;
  read_channel: channel_t;

-- Rotate an address right by the frame's phase
function slot(frame: frame_t; sequence: address_t): address_t;
var value: address_t;
var steps: 0..ADDRESS_BITS;
begin
  value := sequence;
  steps := (frame * ROW_BITS) % ADDRESS_BITS;
  while steps > 0 do
    value := (value / 2) + (value % 2) * (CELLS / 2);
    steps := steps - 1;
  endwhile;
  return value;
end;

function lead(): 0..FRAME_MOD-1;
begin
  return (write_frame + FRAME_MOD - read_frame) % FRAME_MOD;
end;

-- Write release of the specification
function write_allowed(): boolean;
var sequence: address_t;
var previous_channel: 0..CELLS;
begin
  if write_first_frame then
    return true;
  endif;
  sequence := write_row * SLOTS + write_channel;
  previous_channel := sequence / ROWS;
  if lead() > 1 then
    return false;
  endif;
  return previous_channel >= channels | lead() = 0 | read_channel > previous_channel;
end;

function burst_ready(): boolean;
begin
  if lead() > 0 then
    return true;
  endif;
  return write_row = ROWS - 1 & write_channel > read_channel;
end;

ruleset c: count_t do
  startstate
    for a: address_t do
      cells[a].full := false;
      cells[a].live := false;
      cells[a].frame := 0;
      cells[a].row := 0;
      cells[a].channel := 0;
    endfor;
    channels := c;
    next_channels := c;
    change_pending := false;
    write_frame := 0;
    write_first_frame := true;
    write_row := 0;
    write_channel := 0;
    read_frame := 0;
    read_channel := 0;
  endstartstate;
endruleset;

rule "write"
  !change_pending & write_allowed()
==>
var a: address_t;
begin
  a := slot(write_frame, write_row * SLOTS + write_channel);
  assert !(cells[a].full & cells[a].live) "write overwrites an unread sample";
  cells[a].full := true;
  cells[a].live := true;
  cells[a].frame := write_frame;
  cells[a].row := write_row;
  cells[a].channel := write_channel;
  if write_channel = channels - 1 then
    write_channel := 0;
    if write_row = ROWS - 1 then
      write_row := 0;
      write_frame := (write_frame + 1) % FRAME_MOD;
      write_first_frame := false;
    else
      write_row := write_row + 1;
    endif;
  else
    write_channel := write_channel + 1;
  endif;
end;

rule "read burst"
  burst_ready()
==>
var a: address_t;
begin
  for r: row_t do
    a := slot(read_frame, r * SLOTS + read_channel);
    assert cells[a].full & cells[a].live "burst reads an empty slot";
    assert cells[a].frame = read_frame & cells[a].row = r & cells[a].channel = read_channel "burst reads the wrong sample";
    cells[a].live := false;
  endfor;
  if read_channel = channels - 1 then
    read_channel := 0;
    read_frame := (read_frame + 1) % FRAME_MOD;
  else
    read_channel := read_channel + 1;
  endif;
end;

-- A change of P arrives between two rows
ruleset c: count_t do
  rule "change channel count"
    !change_pending & write_channel = 0 & c != channels
  ==>
  begin
    change_pending := true;
    next_channels := c;
  end;
endruleset;

rule "start new sequence"
  change_pending & read_frame = write_frame
==>
begin
  -- Samples of the incomplete frame are never read
  for a: address_t do
    if cells[a].live then
      assert cells[a].frame = write_frame "complete frame left unread at a sequence change";
      cells[a].live := false;
    endif;
  endfor;
  channels := next_channels;
  change_pending := false;
  write_frame := 0;
  write_first_frame := true;
  write_row := 0;
  write_channel := 0;
  read_frame := 0;
  read_channel := 0;
end;

invariant "writer at most two frames ahead"
  lead() <= 2;
