-- Event builder: open, close, exclude, timeout and rejoin with event numbers.

const
  LINKS: 2;
  EVENTS: 4;            -- triggers issued in one run
  QUEUE: 4;             -- front-end fragment queue
  DROPS: 1;             -- cable drops per run
  TIMEOUT_LIMIT: 2;     -- consecutive timeouts that exclude a link

type
  link_t: 0..LINKS-1;
  event_t: 0..EVENTS-1;
  number_t: 0..EVENTS;  -- EVENTS stands for "after the last"
  slot_t: enum { IDLE, PENDING, BOOKED, LOST, TIMED_OUT, EXCLUDED };
  link_state_t: enum { INCLUDED, EXCLUDED_DEAD, EXCLUDED_SILENT, REJOINING };

var
  next_event: number_t;
  status: array [event_t] of array [link_t] of slot_t;
  booked_from: array [event_t] of array [link_t] of number_t;
  closed: array [event_t] of boolean;
  queue: array [link_t] of record
    length: 0..QUEUE;
    item: array [0..QUEUE-1] of event_t;
  end;
  cable_up: array [link_t] of boolean;
  drops: 0..DROPS;
  link_state: array [link_t] of link_state_t;
  expected: array [link_t] of number_t;
  timeouts: array [link_t] of 0..TIMEOUT_LIMIT;
  discarded: array [link_t] of 0..EVENTS;

-- HELPERS
procedure exclude(l: link_t; how: link_state_t);
begin
  link_state[l] := how;
  for e: event_t do
    if status[e][l] = PENDING then status[e][l] := LOST; endif;
  endfor;
end;

procedure pop(l: link_t);
begin
  for i: 0..QUEUE-2 do
    queue[l].item[i] := queue[l].item[i+1];
  endfor;
  queue[l].item[QUEUE-1] := 0;
  queue[l].length := queue[l].length - 1;
end;

-- The builder books a fragment into the link's expected event, after checking
-- the front-end's number against it.
procedure receive(l: link_t; f: event_t);
begin
  switch link_state[l]
  case EXCLUDED_DEAD:
    discarded[l] := discarded[l] + 1;
  case EXCLUDED_SILENT:
    if f >= expected[l] then
      link_state[l] := REJOINING;
      expected[l] := next_event;
    endif;
    discarded[l] := discarded[l] + 1;
  else
    if f < expected[l] then
      discarded[l] := discarded[l] + 1;
    elsif f = expected[l] then
      if status[f][l] = PENDING then
        status[f][l] := BOOKED;
        booked_from[f][l] := f;
        timeouts[l] := 0;
      else
        discarded[l] := discarded[l] + 1;
      endif;
      if link_state[l] = REJOINING then link_state[l] := INCLUDED; endif;
      expected[l] := f + 1;
    else
      exclude(l, EXCLUDED_SILENT);
      expected[l] := f + 1;
    endif;
  endswitch;
end;

-- RULES
rule "trigger"
  next_event < EVENTS
==>
  for l: link_t do
    if link_state[l] = INCLUDED | link_state[l] = REJOINING then
      status[next_event][l] := PENDING;
    else
      status[next_event][l] := EXCLUDED;
    endif;
    assert queue[l].length < QUEUE "front-end queue overflow";
    queue[l].item[queue[l].length] := next_event;
    queue[l].length := queue[l].length + 1;
  endfor;
  next_event := next_event + 1;
endrule;

ruleset l: link_t do
  rule "front-end sends a fragment"
    cable_up[l] & queue[l].length > 0
  ==>
    receive(l, queue[l].item[0]);
    pop(l);
  endrule;

  rule "cable drops, fragment in flight kept"
    cable_up[l] & drops < DROPS
  ==>
    cable_up[l] := false;
    drops := drops + 1;
    exclude(l, EXCLUDED_DEAD);
  endrule;

  rule "cable drops, fragment in flight lost"
    cable_up[l] & drops < DROPS & queue[l].length > 0
  ==>
    cable_up[l] := false;
    drops := drops + 1;
    pop(l);
    exclude(l, EXCLUDED_DEAD);
  endrule;

  rule "cable stable again, link rejoins at the next trigger"
    !cable_up[l]
  ==>
    cable_up[l] := true;
    link_state[l] := REJOINING;
    expected[l] := next_event;
  endrule;

  ruleset e: event_t do
    rule "event timeout"
      status[e][l] = PENDING
    ==>
      status[e][l] := TIMED_OUT;
      if expected[l] <= e then expected[l] := e + 1; endif;
      if timeouts[l] < TIMEOUT_LIMIT then timeouts[l] := timeouts[l] + 1; endif;
      if timeouts[l] = TIMEOUT_LIMIT then
        timeouts[l] := 0;
        exclude(l, EXCLUDED_SILENT);
      endif;
    endrule;
  endruleset;
endruleset;

ruleset e: event_t do
  rule "event closes"
    e < next_event & !closed[e] & forall l: link_t do status[e][l] != PENDING endforall
  ==>
    closed[e] := true;
  endrule;
endruleset;

startstate
begin
  next_event := 0;
  drops := 0;
  for e: event_t do
    closed[e] := false;
    for l: link_t do
      status[e][l] := IDLE;
      booked_from[e][l] := EVENTS;
    endfor;
  endfor;
  for l: link_t do
    queue[l].length := 0;
    for i: 0..QUEUE-1 do queue[l].item[i] := 0; endfor;
    cable_up[l] := true;
    link_state[l] := INCLUDED;
    expected[l] := 0;
    timeouts[l] := 0;
    discarded[l] := 0;
  endfor;
endstartstate;

-- PROPERTIES
invariant "a booked fragment carries its event's number"
  forall e: event_t do forall l: link_t do
    status[e][l] = BOOKED -> booked_from[e][l] = e
  endforall endforall;

invariant "a closed event waits for no link"
  forall e: event_t do
    closed[e] -> forall l: link_t do status[e][l] != PENDING endforall
  endforall;

invariant "an excluded link is pending in no event"
  forall l: link_t do
    (link_state[l] = EXCLUDED_DEAD | link_state[l] = EXCLUDED_SILENT) ->
      forall e: event_t do status[e][l] != PENDING endforall
  endforall;

liveness "every triggered event can close"
  forall e: event_t do e < next_event -> closed[e] endforall;
