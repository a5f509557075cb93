-- Record transport: ring pointers, sessions and go-back-N over a lossy channel.

const
  EVENT_SIZE: 1;        -- records per event, the largest event S
  EVENTS: 4;
  RECORDS: 4;           -- EVENTS * EVENT_SIZE
  RESERVE: 0;           -- k, triggers within the busy latency (none here)
  RING: 2;              -- ring slots
  WINDOW: 2;            -- records outstanding at most
  CHANNEL: 2;           -- messages in flight each way
  SESSIONS: 3;          -- session numbers the host may open
  RESETS: 1;
  DUPLICATES: 1;

type
  id_t: 0..RECORDS;
  offset_t: 0..RECORDS;
  session_t: 0..SESSIONS;   -- 0 is none
  kind_t: enum { EMPTY, DATA, ACK, OPEN };
  message_t: record
    kind: kind_t;
    session: session_t;
    offset: offset_t;
    data: id_t;
  end;

var
  -- trigger and busy
  triggered: 0..EVENTS;
  to_write: 0..RECORDS;           -- records of accepted events not yet written
  -- board
  written: id_t;                  -- write pointer, as a record id
  sent: id_t;                     -- send pointer
  high: id_t;                     -- highest record sent in the session, plus one
  acked: id_t;                    -- acknowledge pointer, as the ring keeps it
  freed: id_t;                    -- ring slots before it may be written again
  ahead: boolean;                 -- acked past sent until the go-back
  base: id_t;                     -- record id at stream offset 0
  ring: array [0..RING-1] of id_t;
  board_open: boolean;
  board_session: session_t;      -- last session opened, kept through resets
  resets: 0..RESETS;              -- ring and transport resets together
  -- host
  host_session: session_t;
  host_open: boolean;
  expected: offset_t;
  next_id: id_t;
  started: boolean;
  delivered: array [0..RECORDS-1] of 0..2;
  -- channels
  to_host: array [0..CHANNEL-1] of message_t;
  to_board: array [0..CHANNEL-1] of message_t;
  duplicates: 0..DUPLICATES;

procedure empty(var m: message_t);
begin
  m.kind := EMPTY;
  m.session := 0;
  m.offset := 0;
  m.data := 0;
end;

function free_slot(c: array [0..CHANNEL-1] of message_t): boolean;
begin
  return exists i: 0..CHANNEL-1 do c[i].kind = EMPTY endexists;
end;

procedure send(var c: array [0..CHANNEL-1] of message_t; kind: kind_t; session: session_t;
              offset: offset_t; data: id_t);
var done: boolean;
begin
  done := false;
  for i: 0..CHANNEL-1 do
    if !done & c[i].kind = EMPTY then
      c[i].kind := kind;
      c[i].session := session;
      c[i].offset := offset;
      c[i].data := data;
      done := true;
    endif;
  endfor;
end;

-- Every board pointer at one ring slot, with no go-back pending
procedure restart(pointer: id_t);
begin
  acked := pointer;
  freed := pointer;
  ahead := false;
  sent := pointer;
  high := pointer;
  base := pointer;
end;

-- BOARD
rule "trigger accepted while busy is low"
  triggered < EVENTS
  & RING - (written - freed) >= ((to_write + EVENT_SIZE - 1) / EVENT_SIZE + 1 + RESERVE) * EVENT_SIZE
==>
  triggered := triggered + 1;
  to_write := to_write + EVENT_SIZE;
endrule;

-- The links cannot wait, so a record of an accepted event must find space.
rule "record of an accepted event written"
  to_write > 0
==>
  assert written - freed < RING "ring full under an accepted event";
  ring[written % RING] := written;
  written := written + 1;
  to_write := to_write - 1;
endrule;

rule "send a datagram"
  board_open & !ahead & sent < written & sent - acked < WINDOW & free_slot(to_host)
==>
  assert ring[sent % RING] = sent "unacknowledged record overwritten";
  send(to_host, DATA, board_session, sent - base, ring[sent % RING]);
  sent := sent + 1;
  if sent > high then high := sent; endif;
endrule;

rule "resend timeout, go back to the acknowledge pointer"
  board_open & acked < sent
==>
  sent := acked;
endrule;

-- The go-back waits for the frame on the wire, so an open or a reset can
-- come first. Only then are the acknowledged slots freed, since a fill under
-- way in the sender may still read them.
rule "go-back to an acknowledge past the send pointer"
  ahead
==>
  sent := acked;
  freed := acked;
  ahead := false;
endrule;

-- Only while the host still has a session number left, so the bounded run
-- can always recover.
rule "board reset"
  resets < RESETS & host_session < SESSIONS
==>
  resets := resets + 1;
  board_open := false;
  written := written + to_write;
  to_write := 0;
  restart(written);
endrule;

-- An eth_tx reset alone closes the session, and the sender restarts from the
-- pointer that the ring keeps.
rule "transport reset"
  resets < RESETS & host_session < SESSIONS
==>
  resets := resets + 1;
  board_open := false;
  restart(acked);
endrule;

ruleset i: 0..CHANNEL-1 do
  rule "board takes a message"
    to_board[i].kind != EMPTY
  ==>
    switch to_board[i].kind
    case ACK:
      if board_open & to_board[i].session = board_session
         & to_board[i].offset + base > acked & to_board[i].offset + base <= high then
        acked := to_board[i].offset + base;
        if sent < acked then ahead := true; endif;
        if !ahead then freed := acked; endif;
      endif;
    case OPEN:
      if to_board[i].session > board_session then
        board_open := true;
        board_session := to_board[i].session;
        restart(acked);
      endif;
    else
      error "unexpected message at the board";
    endswitch;
    empty(to_board[i]);
  endrule;

  -- HOST
  rule "host takes a datagram"
    to_host[i].kind != EMPTY
  ==>
    assert to_host[i].kind = DATA "unexpected message at the host";
    if host_open & to_host[i].session = host_session then
      if to_host[i].offset = expected then
        if started then
          assert to_host[i].data = next_id "record lost or out of order";
        endif;
        started := true;
        next_id := to_host[i].data + 1;
        delivered[to_host[i].data] := delivered[to_host[i].data] + 1;
        expected := expected + 1;
      endif;
      if free_slot(to_board) then
        send(to_board, ACK, host_session, expected, 0);
      endif;
    endif;
    empty(to_host[i]);
  endrule;

  -- CHANNELS
  rule "datagram lost"
    to_host[i].kind != EMPTY
  ==>
    empty(to_host[i]);
  endrule;

  rule "acknowledge lost"
    to_board[i].kind != EMPTY
  ==>
    empty(to_board[i]);
  endrule;

  rule "datagram duplicated"
    to_host[i].kind != EMPTY & duplicates < DUPLICATES & free_slot(to_host)
  ==>
    duplicates := duplicates + 1;
    send(to_host, to_host[i].kind, to_host[i].session, to_host[i].offset, to_host[i].data);
  endrule;

  rule "acknowledge duplicated"
    to_board[i].kind != EMPTY & duplicates < DUPLICATES & free_slot(to_board)
  ==>
    duplicates := duplicates + 1;
    send(to_board, to_board[i].kind, to_board[i].session, to_board[i].offset, 0);
  endrule;
endruleset;

rule "host repeats its acknowledge"
  host_open & free_slot(to_board)
==>
  send(to_board, ACK, host_session, expected, 0);
endrule;

-- The host never reuses a number. It opens a session when it has seen the
-- board stop, or during traffic once the board has taken an acknowledge of
-- all it holds, both of which it learns from the board's registers. The new
-- session resends the records past the acknowledge pointer, some of which
-- the host may hold already because their acknowledges were lost, so only
-- those may arrive twice.
rule "host opens a session"
  host_session < SESSIONS & free_slot(to_board)
  & (!board_open | host_open & board_session = host_session & acked = base + expected)
==>
  host_session := host_session + 1;
  host_open := true;
  expected := 0;
  started := false;
  for r: 0..RECORDS-1 do
    if r >= acked then delivered[r] := 0; endif;
  endfor;
  send(to_board, OPEN, host_session, 0, 0);
endrule;

rule "host repeats its open until data of its session arrives"
  host_open & !started & free_slot(to_board)
==>
  send(to_board, OPEN, host_session, 0, 0);
endrule;

startstate
begin
  triggered := 0; to_write := 0;
  written := 0; sent := 0; high := 0; acked := 0; freed := 0; ahead := false; base := 0;
  for i: 0..RING-1 do ring[i] := 0; endfor;
  board_open := false; board_session := 0; resets := 0;
  host_session := 0; host_open := false; expected := 0; next_id := 0; started := false;
  for r: 0..RECORDS-1 do delivered[r] := 0; endfor;
  for i: 0..CHANNEL-1 do empty(to_host[i]); empty(to_board[i]); endfor;
  duplicates := 0;
endstartstate;

-- PROPERTIES
invariant "pointers in order"
  freed <= acked & acked <= high & (ahead -> sent < acked) & (!ahead -> acked <= sent & freed = acked)
  & sent <= high & high <= written & written - freed <= RING;

invariant "no record delivered twice"
  forall r: 0..RECORDS-1 do delivered[r] <= 1 endforall;

invariant "no record acknowledged that the host does not hold"
  board_open & host_open & board_session = host_session -> acked <= base + expected;

liveness "all records can be acknowledged"
  written = RECORDS & acked = written;
