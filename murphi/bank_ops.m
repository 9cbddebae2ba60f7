const
  ENTRIES: 2;
  LANES: 2;
  QUEUE_DEPTH: 1;
  COPY_SLOTS: 4;
  SHARED_SLOTS: 3;            -- sweeps and read-clears copy only while this many slots are free
  MGMT_OUTSTANDING: 2;
  VALUES: 2;                  -- counters wrap at 2 in the model
  TAGS: 2;

type
  entry_t: 0..ENTRIES-1;
  lane_t: 0..LANES-1;
  value_t: 0..VALUES-1;
  tag_t: 0..TAGS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  slot_index_t: 0..COPY_SLOTS-1;
  slot_count_t: 0..COPY_SLOTS;
  mgmt_index_t: 0..MGMT_OUTSTANDING-1;
  mgmt_count_t: 0..MGMT_OUTSTANDING;

  phase_t: enum { IDLE, DRAIN, COPY };
  mgmt_kind_t: enum { COUNTER_READ, COUNTER_READ_CLEAR, CLEAR_ALL };

  event_t: record
    entry: entry_t;
    epoch: boolean;
  end;

  lane_register_t: record
    valid: boolean;
    event: event_t;
  end;

  queue_t: record
    count: queue_count_t;
    slot: array [queue_index_t] of event_t;
  end;

  request_t: record
    kind: mgmt_kind_t;
    entry: entry_t;
    tag: tag_t;
  end;

  response_t: record
    tag: tag_t;
  end;

  copy_t: record
    entry: entry_t;
    value: value_t;
  end;

var
  -- event path
  lane: array [lane_t] of lane_register_t;
  queue: array [lane_t] of queue_t;

  -- bank
  epoch_bit: boolean;
  phase: phase_t;
  counter: array [entry_t] of value_t;
  valid: array [entry_t] of boolean;
  copied: array [entry_t] of boolean;
  new_epoch_granted: boolean;

  -- snapshot writer and store
  slots_used: slot_count_t;
  slot: array [slot_index_t] of copy_t;
  store: array [entry_t] of value_t;
  stored: array [entry_t] of boolean;

  -- management
  request_count: mgmt_count_t;
  request: array [mgmt_index_t] of request_t;
  response_count: mgmt_count_t;
  response: array [mgmt_index_t] of response_t;
  next_tag: tag_t;
  expected_tag: tag_t;

  -- reference
  reference: array [entry_t] of value_t;
  snapshot_reference: array [entry_t] of value_t;

-- HELPERS

function is_old(epoch: boolean): boolean;
begin
  return epoch != epoch_bit;
end;

function old_head_waiting(): boolean;
begin
  return exists l: lane_t do
    queue[l].count > 0 & is_old(queue[l].slot[0].epoch)
  end;
end;

function old_event_in_path(): boolean;
begin
  return exists l: lane_t do
    (lane[l].valid & is_old(lane[l].event.epoch)) |
    (exists i: queue_index_t do
      i < queue[l].count & is_old(queue[l].slot[i].epoch)
    end)
  end;
end;

function free_slots(): slot_count_t;
begin
  return COPY_SLOTS - slots_used;
end;

function stored_value(e: entry_t): value_t;
begin
  if valid[e] then
    return counter[e];
  end;
  return 0;
end;

procedure pop_queue(l: lane_t);
begin
  for i: queue_index_t do
    if i + 1 < queue[l].count then
      queue[l].slot[i] := queue[l].slot[i + 1];
    end;
  end;
  queue[l].count := queue[l].count - 1;
  undefine queue[l].slot[queue[l].count];
end;

procedure pop_request();
begin
  for i: mgmt_index_t do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request[request_count];
end;

procedure push_response(tag: tag_t; value: value_t; expected: value_t);
begin
  assert response_count < MGMT_OUTSTANDING "response queue overrun";
  assert value = expected "response value differs from the reference";
  response[response_count].tag := tag;
  response_count := response_count + 1;
end;

-- A copy goes to the writer. The writer never expects a second copy of an
-- entry in one epoch, because it would overwrite the old-epoch value.
procedure send_copy(e: entry_t; value: value_t);
begin
  if phase = IDLE then
    error "copy sent while no copy is pending";
  end;
  if copied[e] then
    error "second copy of an entry in one epoch";
  end;
  assert slots_used < COPY_SLOTS "copy slot overrun";
  copied[e] := true;
  slot[slots_used].entry := e;
  slot[slots_used].value := value;
  slots_used := slots_used + 1;
end;

-- BANK MESSAGE HANDLERS

procedure bank_event(ev: event_t);
var
  old_value: value_t;
begin
  old_value := stored_value(ev.entry);

  if is_old(ev.epoch) then
    if phase != DRAIN then
      error "old-epoch update outside the drain window";
    end;
    if new_epoch_granted then
      error "old-epoch update after a new-epoch operation";
    end;
    snapshot_reference[ev.entry] := (snapshot_reference[ev.entry] + 1) % VALUES;
  else
    if phase != IDLE then
      new_epoch_granted := true;
      if !copied[ev.entry] then
        send_copy(ev.entry, old_value);
      end;
    end;
  end;

  counter[ev.entry] := (old_value + 1) % VALUES;
  valid[ev.entry] := true;
  reference[ev.entry] := (reference[ev.entry] + 1) % VALUES;
end;

procedure bank_request(req: request_t);
var
  old_value: value_t;
begin
  switch req.kind
  case COUNTER_READ:
    push_response(req.tag, stored_value(req.entry), reference[req.entry]);

  case COUNTER_READ_CLEAR:
    if phase = DRAIN then
      error "read-clear before the sweeper start condition";
    end;
    old_value := stored_value(req.entry);
    if phase = COPY then
      new_epoch_granted := true;
      if !copied[req.entry] then
        send_copy(req.entry, old_value);
      end;
    end;
    push_response(req.tag, old_value, reference[req.entry]);
    counter[req.entry] := 0;
    valid[req.entry] := true;
    reference[req.entry] := 0;

  case CLEAR_ALL:
    if phase != IDLE then
      error "clear-all while a copy is pending";
    end;
    push_response(req.tag, 0, 0);
    for e: entry_t do
      valid[e] := false;
      undefine counter[e];
      reference[e] := 0;
    end;
  end;
end;

procedure bank_sweep(e: entry_t);
begin
  if phase != COPY then
    error "sweep outside the copy";
  end;
  send_copy(e, stored_value(e));
end;

procedure bank_cut();
begin
  if phase != IDLE then
    error "cut while a copy is pending";
  end;
  phase := DRAIN;
  epoch_bit := !epoch_bit;
  new_epoch_granted := false;
  for e: entry_t do
    copied[e] := false;
    stored[e] := false;
    snapshot_reference[e] := reference[e];
  end;
end;

-- EVENT PATH

ruleset l: lane_t; e: entry_t do
  rule "event at lane"
    !lane[l].valid
  ==>
  begin
    lane[l].valid := true;
    lane[l].event.entry := e;
    lane[l].event.epoch := epoch_bit;
  end;
end;

-- A new-epoch event reaches its queue a cycle after every old-epoch event
-- has left the lane registers, so it never overtakes one.
ruleset l: lane_t do
  rule "lane to queue"
    lane[l].valid &
    (is_old(lane[l].event.epoch) |
     !(exists k: lane_t do lane[k].valid & is_old(lane[k].event.epoch) end))
  ==>
  begin
    if queue[l].count < QUEUE_DEPTH then
      queue[l].slot[queue[l].count] := lane[l].event;
      queue[l].count := queue[l].count + 1;
    end;
    lane[l].valid := false;
    undefine lane[l].event;
  end;
end;

-- ARBITER

ruleset l: lane_t do
  rule "grant event"
    queue[l].count > 0 &
    (is_old(queue[l].slot[0].epoch) | !old_head_waiting()) &
    (is_old(queue[l].slot[0].epoch) | phase = IDLE |
     copied[queue[l].slot[0].entry] | free_slots() > 0)
  ==>
  var
    ev: event_t;
  begin
    ev := queue[l].slot[0];
    pop_queue(l);
    bank_event(ev);
  end;
end;

rule "grant management"
  request_count > 0 & response_count < MGMT_OUTSTANDING & !old_head_waiting() &
  (request[0].kind != COUNTER_READ_CLEAR | phase != DRAIN) &
  (request[0].kind != COUNTER_READ_CLEAR | phase = IDLE |
   copied[request[0].entry] | free_slots() >= SHARED_SLOTS) &
  (request[0].kind != CLEAR_ALL | phase = IDLE)
==>
var
  req: request_t;
begin
  req := request[0];
  pop_request();
  bank_request(req);
end;

ruleset e: entry_t do
  rule "grant sweep"
    phase = COPY & !copied[e] & free_slots() >= SHARED_SLOTS &
    !(exists k: entry_t do k < e & !copied[k] end)
  ==>
  begin
    bank_sweep(e);
  end;
end;

-- SWEEPER START

rule "sweeper start"
  phase = DRAIN & !old_event_in_path()
==>
begin
  phase := COPY;
end;

-- SNAPSHOT WRITER

rule "store copy"
  slots_used > 0
==>
var
  e: entry_t;
begin
  e := slot[0].entry;
  if stored[e] then
    error "store written twice for one entry";
  end;
  store[e] := slot[0].value;
  stored[e] := true;
  for i: slot_index_t do
    if i + 1 < slots_used then
      slot[i] := slot[i + 1];
    end;
  end;
  slots_used := slots_used - 1;
  undefine slot[slots_used];
end;

-- EXPORT

rule "tick"
  phase = IDLE
==>
begin
  bank_cut();
end;

rule "copy done and export"
  phase = COPY & slots_used = 0 & (forall e: entry_t do copied[e] end)
==>
begin
  for e: entry_t do
    if !stored[e] then
      error "export of an entry that was never stored";
    end;
    assert store[e] = snapshot_reference[e] "snapshot value differs from the reference";
  end;
  phase := IDLE;
  new_epoch_granted := false;
  undefine store;
  undefine stored;
  undefine copied;
  undefine snapshot_reference;
end;

-- MANAGEMENT

ruleset k: mgmt_kind_t; e: entry_t do
  rule "management request"
    request_count < MGMT_OUTSTANDING &
    request_count + response_count < MGMT_OUTSTANDING &
    (k != CLEAR_ALL | e = 0)
  ==>
  begin
    request[request_count].kind := k;
    request[request_count].entry := e;
    request[request_count].tag := next_tag;
    request_count := request_count + 1;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

rule "management response"
  response_count > 0
==>
begin
  if response[0].tag != expected_tag then
    error "response out of request order";
  end;
  expected_tag := (expected_tag + 1) % TAGS;
  for i: mgmt_index_t do
    if i + 1 < response_count then
      response[i] := response[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine response[response_count];
end;

-- START

startstate "reset"
begin
  for l: lane_t do
    lane[l].valid := false;
    undefine lane[l].event;
    queue[l].count := 0;
    undefine queue[l].slot;
  end;

  epoch_bit := false;
  phase := IDLE;
  undefine counter;
  for e: entry_t do
    valid[e] := false;
    reference[e] := 0;
  end;
  undefine copied;
  new_epoch_granted := false;

  slots_used := 0;
  undefine slot;
  undefine store;
  undefine stored;
  undefine snapshot_reference;

  request_count := 0;
  undefine request;
  response_count := 0;
  undefine response;
  next_tag := 0;
  expected_tag := 0;
end;

-- PROPERTIES

invariant "counter matches the reference"
  forall e: entry_t do
    stored_value(e) = reference[e]
  end;

invariant "old-epoch events only in the drain window"
  phase != DRAIN -> !old_event_in_path();

liveness "copy completes"
  phase = IDLE;

liveness "management answered"
  request_count = 0 & response_count = 0;
