-- MAC merge packets between our transmitter (end A) and a partner (end B).
-- A sends express frames and preemptable frames, cut into fragments when an
-- express frame or hold waits, and runs verification against B. B receives
-- by the rules of the specification and answers verify with respond. The
-- link B to A may fail, which A takes as a receive reset.

const
  NFRAMES: 3;       -- preemptable frames that A sends
  NEXPRESS: 2;      -- express frames that A sends
  MAXCHUNK: 4;      -- words of the longest preemptable frame (cuts fall between words)
  CHANNEL: 3;       -- packets in flight on each direction of the link
  NTOGGLES: 2;      -- changes of pre_enable
  NFAILS: 1;        -- failures of the link B to A

type
  index_t: 0..3;
  frame_t: 0..NFRAMES;
  chunk_t: 0..MAXCHUNK;
  kind_t: enum { P_EXPRESS, P_SFD, P_SMDS, P_SMDC, P_VERIFY, P_RESPOND };
  status_t: enum { ST_INITIAL, ST_VERIFYING, ST_SUCCEEDED, ST_FAILED };
  packet_t: record
    kind: kind_t;
    index: index_t;     -- SMD-S / SMD-C index
    count: index_t;     -- fragment count
    frame: frame_t;
    first: chunk_t;     -- first word of the frame in this packet
    last: chunk_t;      -- one past the last word
    final: boolean;     -- FCS (true) or mCRC (false)
  end;
  channel_t: record
    used: 0..CHANNEL;
    slot: array [0..CHANNEL-1] of packet_t;
  end;

var
  -- A TRANSMIT
  a_next_frame: frame_t;        -- preemptable frames started so far
  a_open: boolean;              -- a preemptable frame is open on the line
  a_delim: kind_t;              -- P_SFD or P_SMDS, the open frame's start
  a_length: chunk_t;            -- words of the open frame
  a_sent: chunk_t;              -- words of the open frame on the line
  a_fragment_first: chunk_t;    -- first word of the fragment being sent
  a_paused: boolean;            -- the open frame was cut and waits
  a_index: index_t;             -- SMD-S index of the open frame
  a_next_index: index_t;
  a_count: index_t;             -- count of the next continuation
  a_express_sent: 0..NEXPRESS;
  a_express_waiting: boolean;
  a_hold: boolean;
  a_shadow: boolean;            -- preemption active as the merge sees it

  -- A VERIFICATION
  a_enable: boolean;
  a_status: status_t;
  a_verify_sent: 0..3;
  a_verify_due: boolean;
  a_respond_due: boolean;
  a_toggles: 0..NTOGGLES;
  a_fails: 0..NFAILS;

  -- B RECEIVE
  b_open: boolean;
  b_index: index_t;
  b_count: index_t;
  b_frame: frame_t;             -- frame being reassembled
  b_position: chunk_t;          -- words of it received
  b_done: frame_t;              -- preemptable frames delivered
  b_express: 0..NEXPRESS;       -- express frames delivered
  b_respond_due: boolean;

  -- LINK
  a_to_b: channel_t;
  b_to_a: channel_t;

procedure push(var c: channel_t; p: packet_t);
begin
  assert c.used < CHANNEL "channel overflow";
  c.slot[c.used] := p;
  c.used := c.used + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL-2 do
    if i + 1 < c.used then
      c.slot[i] := c.slot[i + 1];
    endif;
  endfor;
  c.used := c.used - 1;
  undefine c.slot[c.used];
end;

procedure empty_channel(var c: channel_t);
begin
  c.used := 0;
  undefine c.slot;
end;

function active(): boolean;
begin
  return a_enable & a_status = ST_SUCCEEDED;
end;

procedure restart_verification();
begin
  if a_enable then
    a_status := ST_VERIFYING;
    a_verify_sent := 0;
    a_verify_due := true;
  else
    a_status := ST_INITIAL;
    a_verify_sent := 0;
    a_verify_due := false;
  endif;
end;

-- A packet boundary with nothing on the line: no fragment in progress
function boundary(): boolean;
begin
  return !a_open | a_paused;
end;

procedure send_fragment(final: boolean);
var p: packet_t;
begin
  undefine p;
  p.frame := a_next_frame - 1;
  p.first := a_fragment_first;
  p.last := a_sent;
  p.final := final;
  if a_delim = P_SFD then
    p.kind := P_SFD;
  elsif a_fragment_first = 0 then
    p.kind := P_SMDS;
    p.index := a_index;
  else
    p.kind := P_SMDC;
    p.index := a_index;
    p.count := a_count;
    a_count := (a_count + 1) % 4;
  endif;
  push(a_to_b, p);
  a_fragment_first := a_sent;
  if final then
    a_open := false;
    a_paused := false;
    undefine a_delim;
    undefine a_length;
    undefine a_sent;
    undefine a_fragment_first;
    undefine a_index;
    undefine a_count;
  else
    a_paused := true;
  endif;
end;

-- ENVIRONMENT OF A

rule "express frame arrives"
  a_express_sent + (a_express_waiting ? 1 : 0) < NEXPRESS & !a_express_waiting
==>
  a_express_waiting := true;
end;

rule "hold toggles"
  true
==>
  a_hold := !a_hold;
end;

rule "pre_enable toggles"
  a_toggles < NTOGGLES & boundary()
==>
  a_toggles := a_toggles + 1;
  a_enable := !a_enable;
  restart_verification();
end;

rule "link B to A fails"
  a_fails < NFAILS
==>
  a_fails := a_fails + 1;
  empty_channel(b_to_a);
  restart_verification();
end;

rule "verify timer expires"
  a_status = ST_VERIFYING & !a_verify_due & a_verify_sent > 0
==>
  if a_verify_sent = 3 then
    a_status := ST_FAILED;
  else
    a_verify_due := true;
  endif;
end;

-- A TRANSMIT

rule "send express frame"
  a_express_waiting & boundary() & a_to_b.used < CHANNEL
==>
var p: packet_t;
begin
  undefine p;
  p.kind := P_EXPRESS;
  push(a_to_b, p);
  a_express_waiting := false;
  a_express_sent := a_express_sent + 1;
end;

rule "send respond"
  a_respond_due & !a_open & !a_express_waiting & a_to_b.used < CHANNEL
==>
var p: packet_t;
begin
  undefine p;
  p.kind := P_RESPOND;
  push(a_to_b, p);
  a_respond_due := false;
end;

rule "send verify"
  a_verify_due & !a_respond_due & !a_open & !a_express_waiting & a_to_b.used < CHANNEL
==>
var p: packet_t;
begin
  undefine p;
  p.kind := P_VERIFY;
  push(a_to_b, p);
  a_verify_due := false;
  a_verify_sent := a_verify_sent + 1;
end;

ruleset length: 1..MAXCHUNK do
  rule "start preemptable frame"
    !a_open & a_next_frame < NFRAMES & !a_express_waiting & !a_respond_due & !a_verify_due
    & !(a_hold & active())
  ==>
    -- The shadow loads only here, with no preemptable frame open
    a_shadow := active();
    a_open := true;
    a_paused := false;
    a_length := length;
    a_sent := 0;
    a_fragment_first := 0;
    a_next_frame := a_next_frame + 1;
    if a_shadow then
      a_delim := P_SMDS;
      a_index := a_next_index;
      a_next_index := (a_next_index + 1) % 4;
      a_count := 0;
    else
      a_delim := P_SFD;
    endif;
  end;
end;

rule "resume preempted frame"
  a_open & a_paused & !a_express_waiting & !(a_hold & a_delim = P_SMDS)
==>
  a_paused := false;
end;

rule "send word"
  a_open & !a_paused & a_sent < a_length
==>
  a_sent := a_sent + 1;
end;

rule "end frame"
  a_open & !a_paused & a_sent = a_length & a_to_b.used < CHANNEL
==>
  send_fragment(true);
end;

-- A cut needs a word sent in this fragment and a word left behind it
rule "cut fragment"
  a_open & !a_paused & a_delim = P_SMDS & (a_express_waiting | a_hold)
  & a_sent > a_fragment_first & a_sent < a_length & a_to_b.used < CHANNEL
==>
  send_fragment(false);
end;

-- B RECEIVE

rule "B receives"
  a_to_b.used > 0
==>
var p: packet_t;
begin
  p := a_to_b.slot[0];
  pop(a_to_b);
  switch p.kind
  case P_EXPRESS:
    b_express := b_express + 1;
  case P_SFD:
    if b_open then error "SFD frame while a preemptable frame is open"; endif;
    if p.frame != b_done | p.first != 0 | !p.final then error "frame sent with SFD was cut or reordered"; endif;
    b_done := b_done + 1;
  case P_SMDS:
    if b_open then error "SMD-S while a frame is open"; endif;
    if p.frame != b_done | p.first != 0 then error "preemptable frames out of order"; endif;
    if p.final then
      b_done := b_done + 1;
    else
      b_open := true;
      b_index := p.index;
      b_count := 0;
      b_frame := p.frame;
      b_position := p.last;
    endif;
  case P_SMDC:
    if !b_open then error "SMD-C with no frame open"; endif;
    if p.index != b_index then error "SMD-C index differs from the frame's SMD-S"; endif;
    if p.count != b_count then error "fragment count out of sequence"; endif;
    if p.frame != b_frame | p.first != b_position then error "fragment data out of order"; endif;
    if p.final then
      b_done := b_done + 1;
      b_open := false;
      undefine b_index;
      undefine b_count;
      undefine b_frame;
      undefine b_position;
    else
      b_count := (b_count + 1) % 4;
      b_position := p.last;
    endif;
  case P_VERIFY:
    b_respond_due := true;
  case P_RESPOND:
    error "B never verifies, so a respond is unexpected";
  endswitch;
end;

rule "B sends respond"
  b_respond_due & b_to_a.used < CHANNEL
==>
var p: packet_t;
begin
  undefine p;
  p.kind := P_RESPOND;
  push(b_to_a, p);
  b_respond_due := false;
end;

-- A RECEIVE

rule "A receives"
  b_to_a.used > 0
==>
var p: packet_t;
begin
  p := b_to_a.slot[0];
  pop(b_to_a);
  switch p.kind
  case P_RESPOND:
    -- A late respond to an earlier verify is expected and ends verification too
    if a_status = ST_VERIFYING then
      a_status := ST_SUCCEEDED;
      a_verify_due := false;
    endif;
  else
    error "B sends only respond packets";
  endswitch;
end;

-- END

rule "all delivered"
  a_next_frame = NFRAMES & !a_open & a_express_sent = NEXPRESS & !a_express_waiting
  & a_to_b.used = 0 & b_done = NFRAMES & b_express = NEXPRESS
==>
end;

startstate
begin
  a_next_frame := 0;
  a_open := false;
  a_paused := false;
  undefine a_delim;
  undefine a_length;
  undefine a_sent;
  undefine a_fragment_first;
  undefine a_index;
  undefine a_count;
  a_next_index := 0;
  a_express_sent := 0;
  a_express_waiting := false;
  a_hold := false;
  a_shadow := false;
  a_enable := true;
  a_status := ST_VERIFYING;
  a_verify_sent := 0;
  a_verify_due := true;
  a_respond_due := false;
  a_toggles := 0;
  a_fails := 0;
  b_open := false;
  undefine b_index;
  undefine b_count;
  undefine b_frame;
  undefine b_position;
  b_done := 0;
  b_express := 0;
  b_respond_due := false;
  empty_channel(a_to_b);
  empty_channel(b_to_a);
end;

invariant "an SMD-S frame only starts while preemption is active"
  (a_open & a_delim = P_SMDS) -> a_shadow;

invariant "delivered frames never run ahead of sent ones"
  b_done <= a_next_frame & b_express <= a_express_sent;
