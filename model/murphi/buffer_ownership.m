const
  PORTS: 2;
  BUFFERS: 4;
  QUEUE_DEPTH: 2;
  CONTEXT_DEPTH: 2;
  RECORDS: 2;
  GRANT_DEPTH: 2;
  TICKETS: 4;

type
  port_t: 0..PORTS-1;
  side_t: 0..1;
  buffer_t: 0..BUFFERS-1;
  ticket_t: 0..TICKETS-1;
  owner_t: enum { FREE, FILLING, CLOSED, QUEUED };

  context_t: record
    buffer: buffer_t;
    drop: boolean;
  end;

  record_t: record
    buffer: buffer_t;
    complete: boolean;
  end;

var
  -- reassembly manager
  owner: array [buffer_t] of owner_t;
  closed: array [port_t] of array [side_t] of buffer_t;
  closed_count: array [port_t] of 0..2;
  queue: array [0..QUEUE_DEPTH-1] of buffer_t;
  queue_count: 0..QUEUE_DEPTH;

  -- ingress units
  filling: array [port_t] of boolean;
  filling_buffer: array [port_t] of buffer_t;

  -- scheduler and its grant pulses
  high_priority: array [port_t] of boolean;
  pointer: port_t;
  grant: array [0..GRANT_DEPTH-1] of port_t;
  grant_count: 0..GRANT_DEPTH;

  -- SA context unit and context FIFO
  sa_valid: boolean;
  sa_buffer: buffer_t;
  sa_drop: boolean;
  contexts: array [0..CONTEXT_DEPTH-1] of context_t;
  context_count: 0..CONTEXT_DEPTH;

  -- integrity pass and egress records
  hashing: boolean;
  hashing_buffer: buffer_t;
  records: array [0..RECORDS-1] of record_t;
  record_count: 0..RECORDS;

  -- transmit pass
  sending: boolean;
  sending_buffer: buffer_t;

  -- release pulses toward the manager
  release_valid: boolean;
  release_buffer: buffer_t;
  drop_release_valid: boolean;
  drop_release_buffer: buffer_t;

  -- order checks
  ticket: array [buffer_t] of ticket_t;
  next_ticket: array [port_t] of ticket_t;
  pass_ticket: array [port_t] of ticket_t;
  wire: array [port_t] of array [0..1] of ticket_t;
  wire_count: array [port_t] of 0..2;

function port_of(b: buffer_t): port_t;
begin
  return b / 2;
end;

function in_queue(b: buffer_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i] = b then
      return true;
    end;
  end;
  return false;
end;

function in_contexts(b: buffer_t): boolean;
begin
  for i: 0..CONTEXT_DEPTH-1 do
    if i < context_count & contexts[i].buffer = b then
      return true;
    end;
  end;
  return false;
end;

function in_records(b: buffer_t): boolean;
begin
  for i: 0..RECORDS-1 do
    if i < record_count & records[i].buffer = b then
      return true;
    end;
  end;
  return false;
end;

function in_closed(b: buffer_t): boolean;
var p: port_t;
begin
  p := port_of(b);
  for i: side_t do
    if i < closed_count[p] & closed[p][i] = b then
      return true;
    end;
  end;
  return false;
end;

-- every place that can hold a buffer, the manager's table included
function places(b: buffer_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if owner[b] = FREE then n := n + 1; end;
  if filling[port_of(b)] & filling_buffer[port_of(b)] = b then n := n + 1; end;
  if in_closed(b) then n := n + 1; end;
  if in_queue(b) then n := n + 1; end;
  if sa_valid & sa_buffer = b then n := n + 1; end;
  if in_contexts(b) then n := n + 1; end;
  if hashing & hashing_buffer = b then n := n + 1; end;
  if in_records(b) & !(hashing & hashing_buffer = b) then n := n + 1; end;
  if sending & sending_buffer = b then n := n + 1; end;
  if release_valid & release_buffer = b then n := n + 1; end;
  if drop_release_valid & drop_release_buffer = b then n := n + 1; end;
  return n;
end;

function accessors(b: buffer_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if filling[port_of(b)] & filling_buffer[port_of(b)] = b then n := n + 1; end;
  if hashing & hashing_buffer = b then n := n + 1; end;
  if sending & sending_buffer = b then n := n + 1; end;
  return n;
end;

function offering(p: port_t): boolean;
begin
  return closed_count[p] > 0;
end;

-- strict priority, then round robin from the pointer
function choose(): port_t;
var p: port_t;
begin
  for high: boolean do
    for k: port_t do
      p := (pointer + k) % PORTS;
      if offering(p) & high_priority[p] = !high then
        return p;
      end;
    end;
  end;
  error "no port offers";
end;

procedure take_release(b: buffer_t);
begin
  if owner[b] != QUEUED then
    error "release of a buffer that is not queued";
  end;
  owner[b] := FREE;
end;

procedure pass_check(b: buffer_t);
var p: port_t;
begin
  p := port_of(b);
  if ticket[b] != pass_ticket[p] then
    error "integrity pass out of stream order";
  end;
  pass_ticket[p] := (pass_ticket[p] + 1) % TICKETS;
end;

-- both ports in one class, or port 0 above port 1 (the mirror adds nothing)
ruleset port0_high: boolean do
startstate "reset"
begin
  for b: buffer_t do
    owner[b] := FREE;
    undefine ticket[b];
  end;
  for p: port_t do
    undefine closed[p];
    closed_count[p] := 0;
    filling[p] := false;
    undefine filling_buffer[p];
    next_ticket[p] := 0;
    pass_ticket[p] := 0;
    undefine wire[p];
    wire_count[p] := 0;
  end;
  high_priority[0] := port0_high;
  high_priority[1] := false;
  undefine queue;
  queue_count := 0;
  pointer := 0;
  undefine grant;
  grant_count := 0;
  sa_valid := false;
  undefine sa_buffer;
  undefine sa_drop;
  undefine contexts;
  context_count := 0;
  hashing := false;
  undefine hashing_buffer;
  undefine records;
  record_count := 0;
  sending := false;
  undefine sending_buffer;
  release_valid := false;
  undefine release_buffer;
  drop_release_valid := false;
  undefine drop_release_buffer;
end;
end;

-- ingress open and close
ruleset p: port_t; s: side_t do
  rule "ingress opens"
    !filling[p] & owner[p * 2 + s] = FREE
  ==>
  begin
    filling[p] := true;
    filling_buffer[p] := p * 2 + s;
    owner[p * 2 + s] := FILLING;
  end;
end;

ruleset p: port_t; crc_error: boolean do
  rule "ingress closes"
    filling[p]
  ==>
  var b: buffer_t;
  begin
    b := filling_buffer[p];
    if owner[b] != FILLING then
      error "close of a buffer that is not filling";
    end;
    if crc_error then
      owner[b] := FREE;
    else
      owner[b] := CLOSED;
      closed[p][closed_count[p]] := b;
      closed_count[p] := closed_count[p] + 1;
      ticket[b] := next_ticket[p];
      next_ticket[p] := (next_ticket[p] + 1) % TICKETS;
    end;
    filling[p] := false;
    undefine filling_buffer[p];
  end;
end;

-- offer_valid and queue_has_room show a grant a cycle late, so the scheduler
-- waits until its last grant has reached the manager
rule "scheduler grants"
  grant_count = 0 & queue_count < QUEUE_DEPTH & exists p: port_t do offering(p) end
==>
var p: port_t;
begin
  p := choose();
  grant[grant_count] := p;
  grant_count := grant_count + 1;
  pointer := (p + 1) % PORTS;
end;

rule "manager takes a grant"
  grant_count > 0
==>
var p: port_t;
var b: buffer_t;
begin
  p := grant[0];
  if closed_count[p] = 0 then
    error "grant to a port with no closed buffer";
  end;
  if queue_count = QUEUE_DEPTH then
    error "grant with a full frame queue";
  end;
  b := closed[p][0];
  if closed_count[p] = 2 then
    closed[p][0] := closed[p][1];
  end;
  closed_count[p] := closed_count[p] - 1;
  undefine closed[p][closed_count[p]];
  owner[b] := QUEUED;
  queue[queue_count] := b;
  queue_count := queue_count + 1;
  for i: 0..GRANT_DEPTH-2 do
    if i + 1 < grant_count then
      grant[i] := grant[i + 1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grant[grant_count];
end;

-- SA context unit, dropping frames of an invalid or exhausted SA
ruleset drop: boolean do
  rule "SA context takes a frame"
    queue_count > 0 & !sa_valid
  ==>
  begin
    sa_valid := true;
    sa_buffer := queue[0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    sa_drop := drop;
  end;
end;

rule "SA context pushes a context"
  sa_valid & context_count < CONTEXT_DEPTH
==>
begin
  contexts[context_count].buffer := sa_buffer;
  contexts[context_count].drop := sa_drop;
  context_count := context_count + 1;
  sa_valid := false;
  undefine sa_buffer;
  undefine sa_drop;
end;

rule "integrity pass takes a context"
  !hashing & context_count > 0
  & (contexts[0].drop -> !drop_release_valid)
  & (!contexts[0].drop -> record_count < RECORDS)
==>
var b: buffer_t;
var p: port_t;
begin
  b := contexts[0].buffer;
  p := port_of(b);
  pass_check(b);
  if contexts[0].drop then
    drop_release_valid := true;
    drop_release_buffer := b;
  else
    hashing := true;
    hashing_buffer := b;
    records[record_count].buffer := b;
    records[record_count].complete := false;
    record_count := record_count + 1;
    wire[p][wire_count[p]] := ticket[b];
    wire_count[p] := wire_count[p] + 1;
  end;
  for i: 0..CONTEXT_DEPTH-2 do
    if i + 1 < context_count then
      contexts[i] := contexts[i + 1];
    end;
  end;
  context_count := context_count - 1;
  undefine contexts[context_count];
end;

rule "integrity pass writes the ICV"
  hashing
==>
begin
  for i: 0..RECORDS-1 do
    if i < record_count & records[i].buffer = hashing_buffer & !records[i].complete then
      records[i].complete := true;
    end;
  end;
  hashing := false;
  undefine hashing_buffer;
end;

rule "transmit pass starts"
  !sending & record_count > 0 & records[0].complete
==>
begin
  sending := true;
  sending_buffer := records[0].buffer;
  for i: 0..RECORDS-2 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];
end;

rule "transmit pass ends"
  sending & !release_valid
==>
var b: buffer_t;
var p: port_t;
begin
  b := sending_buffer;
  p := port_of(b);
  if wire_count[p] = 0 | wire[p][0] != ticket[b] then
    error "frame sent out of stream order";
  end;
  if wire_count[p] = 2 then
    wire[p][0] := wire[p][1];
  end;
  wire_count[p] := wire_count[p] - 1;
  undefine wire[p][wire_count[p]];
  undefine ticket[b];
  release_valid := true;
  release_buffer := b;
  sending := false;
  undefine sending_buffer;
end;

rule "manager takes a release"
  release_valid
==>
begin
  take_release(release_buffer);
  release_valid := false;
  undefine release_buffer;
end;

rule "manager takes a drop release"
  drop_release_valid
==>
begin
  undefine ticket[drop_release_buffer];
  take_release(drop_release_buffer);
  drop_release_valid := false;
  undefine drop_release_buffer;
end;

invariant "every buffer has exactly one place"
  forall b: buffer_t do places(b) = 1 end;

invariant "at most one accessor per buffer"
  forall b: buffer_t do accessors(b) <= 1 end;

invariant "manager's table agrees with the holders"
  forall b: buffer_t do
    ((owner[b] = FILLING) = (filling[port_of(b)] & filling_buffer[port_of(b)] = b))
    & ((owner[b] = CLOSED) = in_closed(b))
  end;

liveness "every buffer can be freed again"
  forall b: buffer_t do owner[b] = FREE end;
