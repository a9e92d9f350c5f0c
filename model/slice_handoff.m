-- Slice handoff between the buffer manager, one head's merge control and the sequencer.
--
-- SIZE
-- Slice ids count modulo 8 here (16 in the design), with 3 ids ahead taken
-- (7 in the design), and the buffer manager sends a block of slice s only
-- after slice s-3 has come out (s-6 in the design), and a late copy at most
-- 4 slices older than the newest it has sent (8 in the design); 2 tracks of
-- 1 block each.
-- Two buffers, as in the design.
--
-- LEFT OUT
-- Beats, the CRC itself, quality counts (a copy is good, flagged or corrupt),
-- the column reads (one release stands for 128 group reads), the other three
-- heads and the output stream. A block moves from the port into the receiver
-- at once, since the lane stations hold fewer beats than one packet.

const
  ID_COUNT    : 8;
  AHEAD       : 3;
  TRACKS      : 2;

type
  slice_id  : 0..ID_COUNT-1;
  track_id  : 0..TRACKS-1;
  buffer_id : 0..1;
  distance  : 0..ID_COUNT-1;
  buffer_state : enum { FREE, OPEN, SEALED, DECODING };
  copy_kind    : enum { GOOD, FLAGGED, CORRUPT };
  receiver_state : enum { EMPTY, HEADER, COMMIT };
  sequencer_state : enum { IDLE, CLOSING, READING };

  buffer_entry : record
    state  : buffer_state;
    slice  : slice_id;
    good   : array [track_id] of boolean;
  end;

var
  -- BUFFER MANAGER
  sending      : slice_id;                              -- slice whose blocks are being sent
  next_decode  : slice_id;                              -- next DECODE to send
  released     : slice_id;                              -- next slice to come out
  good_sent    : array [slice_id] of array [track_id] of boolean;

  -- SEQUENCER
  queued       : boolean;                               -- one DECODE place
  queued_slice : slice_id;
  sequencer    : sequencer_state;
  decoding     : slice_id;
  expected_out : slice_id;                              -- next slice that must come out

  -- MERGE CONTROL
  newest       : slice_id;
  buffers      : array [buffer_id] of buffer_entry;
  receiver     : receiver_state;
  block_slice  : slice_id;
  block_track  : track_id;
  block_kind   : copy_kind;
  block_late   : boolean;                               -- header taken after the close request of its slice
  block_stale  : boolean;                               -- judged stale at the header beat
  commit_buffer : buffer_id;
  close_pending : boolean;
  close_slice   : slice_id;

function ahead (a : slice_id; b : slice_id) : distance;
begin
  return (a + ID_COUNT - b) % ID_COUNT;
end;

-- idle fields are undefined, so every read of one sits behind its guard
function resident (s : slice_id) : boolean;
begin
  for b : buffer_id do
    if buffers[b].state != FREE then
      if buffers[b].slice = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function open_buffer_of (s : slice_id) : buffer_id;
begin
  for b : buffer_id do
    if buffers[b].state = OPEN then
      if buffers[b].slice = s then
        return b;
      endif;
    endif;
  endfor;
  error "no open buffer holds the slice";
end;

function is_open (s : slice_id) : boolean;
begin
  for b : buffer_id do
    if buffers[b].state = OPEN then
      if buffers[b].slice = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_progress (s : slice_id) : boolean;
begin
  if receiver = EMPTY then
    return false;
  endif;
  if block_kind = CORRUPT | block_late | block_stale then
    return false;
  endif;
  return block_slice = s;
end;

function has_free () : boolean;
begin
  return buffers[0].state = FREE | buffers[1].state = FREE;
end;

function free_buffer () : buffer_id;
begin
  if buffers[0].state = FREE then
    return 0;
  endif;
  return 1;
end;

procedure clear_receiver ();
begin
  receiver := EMPTY;
  undefine block_slice;
  undefine block_track;
  undefine block_kind;
  undefine block_late;
  undefine block_stale;
  undefine commit_buffer;
end;

-- seal whatever is open
procedure seal_open ();
begin
  for b : buffer_id do
    if buffers[b].state = OPEN then
      buffers[b].state := SEALED;
    endif;
  endfor;
end;

-- open the successor of newest in a free buffer
procedure open_next (sealed_at_once : boolean);
  var b : buffer_id;
begin
  b := free_buffer();
  newest := (newest + 1) % ID_COUNT;
  buffers[b].slice := newest;
  for t : track_id do
    buffers[b].good[t] := false;
  endfor;
  if sealed_at_once then
    buffers[b].state := SEALED;
  else
    buffers[b].state := OPEN;
  endif;
end;

startstate
  sending := 0;
  next_decode := 0;
  released := 0;
  undefine good_sent;
  for t : track_id do
    good_sent[0][t] := false;
  endfor;
  queued := false;
  undefine queued_slice;
  sequencer := IDLE;
  undefine decoding;
  expected_out := 0;
  newest := ID_COUNT - 1;
  for b : buffer_id do
    buffers[b].state := FREE;
    buffers[b].slice := 0;
    for t : track_id do
      buffers[b].good[t] := false;
    endfor;
  endfor;
  clear_receiver();
  block_slice := 0;
  block_track := 0;
  block_kind := GOOD;
  block_late := false;
  block_stale := false;
  commit_buffer := 0;
  close_pending := false;
  close_slice := 0;
endstartstate;

-- BUFFER MANAGER
ruleset t : track_id; k : copy_kind do
  rule "send a copy of the current slice"
    receiver = EMPTY & ahead(sending, released) < AHEAD
  ==>
    receiver := HEADER;
    block_slice := sending;
    block_track := t;
    block_kind := k;
    block_late := false;
    if close_pending then
      block_late := close_slice = sending;
    endif;
    block_stale := ahead(sending, newest) > AHEAD | (ahead(sending, newest) = 0 & !is_open(sending));
    if k = GOOD then
      good_sent[sending][t] := true;
    endif;
  endrule;
endruleset;

ruleset t : track_id; s : slice_id do
  rule "send a late copy of a slice already decoded"
    receiver = EMPTY & ahead(released, s) >= 1 & ahead(released, s) <= ID_COUNT - AHEAD - 1
    & ahead(sending, s) <= ID_COUNT - AHEAD - 1
  ==>
    receiver := HEADER;
    block_slice := s;
    block_track := t;
    block_kind := GOOD;
    block_late := false;
    if close_pending then
      block_late := close_slice = s;
    endif;
    block_stale := ahead(s, newest) > AHEAD | (ahead(s, newest) = 0 & !is_open(s));
  endrule;
endruleset;

rule "finish the current slice"
  ahead(sending, released) < AHEAD - 1
==>
  sending := (sending + 1) % ID_COUNT;
  for t : track_id do
    good_sent[sending][t] := false;
  endfor;
endrule;

rule "send DECODE"
  next_decode != sending & !queued
==>
  queued := true;
  queued_slice := next_decode;
  next_decode := (next_decode + 1) % ID_COUNT;
endrule;

-- SEQUENCER
rule "start a slice: close request"
  sequencer = IDLE & queued
==>
  queued := false;
  decoding := queued_slice;
  sequencer := CLOSING;
  close_pending := true;
  close_slice := queued_slice;
  undefine queued_slice;
endrule;

rule "all columns read: release"
  sequencer = READING
==>
  for b : buffer_id do
    if buffers[b].state = DECODING then
      buffers[b].state := FREE;
      undefine buffers[b].slice;
      undefine buffers[b].good;
    endif;
  endfor;
  for t : track_id do
    undefine good_sent[decoding][t];
  endfor;
  released := (released + 1) % ID_COUNT;
  undefine decoding;
  sequencer := IDLE;
endrule;

-- MERGE CONTROL: decision at the CRC beat
rule "drop a corrupt or late copy"
  receiver = HEADER & (block_kind = CORRUPT | block_late)
==>
  clear_receiver();
endrule;

rule "decide a copy of the newest slice"
  receiver = HEADER & block_kind != CORRUPT & !block_late & !block_stale & ahead(block_slice, newest) = 0
==>
  assert is_open(block_slice) "a copy of the newest slice found it sealed";
  commit_buffer := open_buffer_of(block_slice);
  if block_kind = GOOD then
    buffers[commit_buffer].good[block_track] := true;
  endif;
  receiver := COMMIT;
endrule;

-- the class is taken at the header beat, since a close may move the newest id before the CRC beat
rule "drop a stale copy"
  receiver = HEADER & block_kind != CORRUPT & !block_late & block_stale
==>
  clear_receiver();
endrule;

-- each firing opens one slice; skipped ones are sealed at once, the last one takes the copy
rule "open toward a newer slice"
  receiver = HEADER & block_kind != CORRUPT & !block_late & !block_stale
  & ahead(block_slice, newest) >= 1 & ahead(block_slice, newest) <= AHEAD
  & has_free()
==>
  seal_open();
  if ahead(block_slice, newest) = 1 then
    open_next(false);
    commit_buffer := open_buffer_of(block_slice);
    if block_kind = GOOD then
      buffers[commit_buffer].good[block_track] := true;
    endif;
    receiver := COMMIT;
  else
    open_next(true);
  endif;
endrule;

rule "commit finishes"
  receiver = COMMIT
==>
  assert buffers[commit_buffer].state = OPEN & buffers[commit_buffer].slice = block_slice "commit into a buffer that is not the copy's open slice";
  clear_receiver();
endrule;

-- MERGE CONTROL: close
rule "close a resident slice"
  close_pending & !in_progress(close_slice) & resident(close_slice)
==>
  for b : buffer_id do
    if buffers[b].state != FREE then
    if buffers[b].slice = close_slice then
      assert buffers[b].state != DECODING "close of a slice already in decode";
      buffers[b].state := DECODING;
      assert close_slice = expected_out "slices out of order";
      for t : track_id do
        assert buffers[b].good[t] = good_sent[close_slice][t] "erasure bit differs from the copies sent";
      endfor;
    endif;
    endif;
  endfor;
  close_pending := false;
  undefine close_slice;
  expected_out := (expected_out + 1) % ID_COUNT;
  sequencer := READING;
endrule;

rule "close opens a slice that no block reached"
  close_pending & !in_progress(close_slice) & !resident(close_slice) & has_free()
==>
  assert ahead(close_slice, newest) >= 1 & ahead(close_slice, newest) <= AHEAD "close of a slice neither resident nor ahead";
  seal_open();
  open_next(true);
endrule;

-- INVARIANTS
invariant "at most one open slice"
  !(buffers[0].state = OPEN & buffers[1].state = OPEN);

invariant "two buffers never hold one slice"
  (buffers[0].state != FREE & buffers[1].state != FREE) -> buffers[0].slice != buffers[1].slice;

invariant "at most one buffer in decode"
  !(buffers[0].state = DECODING & buffers[1].state = DECODING);

invariant "the open slice is the newest"
  forall b : buffer_id do
    buffers[b].state = OPEN -> buffers[b].slice = newest
  endforall;
