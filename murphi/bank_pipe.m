const
  ENTRIES: 2;
  LANES: 2;
  PENDING_ENTRIES: 3;
  COPY_SLOTS: 2;              -- scaled from 4, two entries copy at most twice an epoch
  SHARED_SLOTS: 2;            -- sweeps and read-clears copy only while this many slots are free
  VALUES: 2;                  -- counters wrap at 2 in the model
  SWEEP_START: 2;             -- cycles from the cut to the first sweep
  STARVE_LIMIT: 4;            -- scaled from 256 cycles
  BUSY_RUN: 3;                -- event and management grants in a row before a forced grant
  LOSS_LIMIT: 3;              -- grants a waiting management operation may lose to events in a row
  SWEEP_LOSS_LIMIT: 8;        -- grants a ready sweep may lose in a row

type
  entry_t: 0..ENTRIES-1;
  lane_t: 0..LANES-1;
  value_t: 0..VALUES-1;
  cache_index_t: 0..PENDING_ENTRIES-1;
  slot_index_t: 0..COPY_SLOTS-1;
  slot_count_t: 0..COPY_SLOTS;
  since_cut_t: 0..STARVE_LIMIT;
  run_t: 0..BUSY_RUN;
  loss_t: 0..LOSS_LIMIT;
  sweep_loss_t: 0..SWEEP_LOSS_LIMIT;
  port_t: 0..ENTRIES;         -- ENTRIES means no event
  sweep_count_t: 0..ENTRIES;
  request_choice_t: 0..2*ENTRIES+1;

  kind_t: enum { NONE, EVENT, READ, READ_CLEAR, CLEAR_ALL, SWEEP };

  event_t: record
    valid: boolean;
    entry: entry_t;
    epoch: boolean;
  end;

  stage_t: record
    kind: kind_t;
    entry: entry_t;
    epoch: boolean;
    cancelled: boolean;
    copy: boolean;            -- holds a copy slot
    data: value_t;            -- macro data masked by the valid bit sampled at the read edge
  end;

  write_stage_t: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

  forward_t: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

  slot_t: record
    entry: entry_t;
    ready: boolean;
    value: value_t;
  end;

  request_t: record
    kind: kind_t;             -- NONE, READ, READ_CLEAR or CLEAR_ALL
    entry: entry_t;
    granted: boolean;         -- waiting for its response
  end;

var
  -- lanes and crossbar
  lane: array [lane_t] of event_t;
  head: array [lane_t] of event_t;

  -- arbiter and epoch
  epoch_bit: boolean;
  round_robin: lane_t;
  busy_run: run_t;
  copy_pending: boolean;
  sweep_started: boolean;
  since_cut: since_cut_t;
  sweep_lost: sweep_loss_t;
  request_lost: loss_t;
  request_swept: sweep_count_t;
  copied: array [entry_t] of boolean;

  -- pipeline
  read_stage: stage_t;
  add_stage: stage_t;
  write_stage: write_stage_t;
  previous: forward_t;
  cache: array [cache_index_t] of forward_t;

  -- counter macros and valid bits
  macro: array [entry_t] of value_t;
  entry_valid: array [entry_t] of boolean;

  -- snapshot writer
  slots_used: slot_count_t;
  slot: array [slot_index_t] of slot_t;
  second_word: boolean;
  stored: array [entry_t] of boolean;

  -- management
  request: request_t;

  -- reference
  reference: array [entry_t] of value_t;
  snapshot_reference: array [entry_t] of value_t;

-- HELPERS

function is_old(epoch: boolean): boolean;
begin
  return epoch != epoch_bit;
end;

function old_head(): boolean;
begin
  return exists l: lane_t do head[l].valid & is_old(head[l].epoch) end;
end;

function old_event_left(): boolean;
begin
  return exists l: lane_t do
    (head[l].valid & is_old(head[l].epoch)) | (lane[l].valid & is_old(lane[l].epoch))
  end;
end;

function free_slots(): slot_count_t;
begin
  return COPY_SLOTS - slots_used;
end;

function needs_copy(e: entry_t): boolean;
begin
  return copy_pending & !copied[e];
end;

function first_uncopied(): port_t;
begin
  for e: entry_t do
    if !copied[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.kind := NONE;
  undefine stage.entry;
  undefine stage.epoch;
  undefine stage.cancelled;
  undefine stage.copy;
  undefine stage.data;
end;

procedure clear_forward(var forward: forward_t);
begin
  forward.valid := false;
  undefine forward.entry;
  undefine forward.value;
end;

-- CYCLE

ruleset port0: port_t; port1: port_t; choice: request_choice_t; tick: boolean do
  rule "cycle"
    (port0 = ENTRIES | !lane[0].valid) &
    (port1 = ENTRIES | !lane[1].valid) & (port1 = ENTRIES | port1 = 0) &
    (choice = 0 | request.kind = NONE) & choice != 2 &
    (!tick | !copy_pending)
  ==>
  var
    ports: array [lane_t] of port_t;
    cut: boolean;
    sweep_ready: boolean;
    old: boolean;
    lane_eligible: array [lane_t] of boolean;
    request_eligible: boolean;
    sweep_eligible: boolean;
    overdue: boolean;
    forced: boolean;
    winner: kind_t;
    winner_lane: lane_t;
    granted: stage_t;
    pick: lane_t;
    found: boolean;
    old_value: value_t;
    new_value: value_t;
    writes: boolean;
    e: entry_t;
    pop: array [lane_t] of boolean;
    sweep_entry: port_t;
    clear_all: boolean;
  begin
    ports[0] := port0;
    ports[1] := port1;
    cut := tick;

    -- SWEEPER START
    sweep_ready := copy_pending &
      (sweep_started | (since_cut >= SWEEP_START & !old_head()));
    if copy_pending then
      sweep_entry := first_uncopied();
    else
      sweep_entry := ENTRIES;
    end;

    -- REQUESTS
    old := old_head();
    for l: lane_t do
      if old then
        lane_eligible[l] := head[l].valid & is_old(head[l].epoch);
      else
        lane_eligible[l] := head[l].valid &
          (!needs_copy(head[l].entry) | free_slots() > 0);
      end;
    end;
    request_eligible := false;
    if !old & !request.granted then
      switch request.kind
      case READ:
        request_eligible := true;
      case READ_CLEAR:
        request_eligible := (!copy_pending | sweep_ready) &
          (!needs_copy(request.entry) | free_slots() >= SHARED_SLOTS);
      case CLEAR_ALL:
        request_eligible := !copy_pending & !cut;
      end;
    end;
    sweep_eligible := !old & sweep_ready & sweep_entry != ENTRIES &
      free_slots() >= SHARED_SLOTS;
    overdue := sweep_eligible & since_cut >= STARVE_LIMIT;

    -- ARBITER
    -- Management ranks below events and outside the round robin, so under
    -- the traffic rule it takes only cycles that no event wants. A run of
    -- event and management grants forces the next grant, to the overdue
    -- sweeper first.
    forced := !old & busy_run = BUSY_RUN & (overdue | request_eligible);
    winner := NONE;
    undefine winner_lane;
    found := false;
    if forced then
      if overdue then
        winner := SWEEP;
      else
        winner := request.kind;
      end;
    else
      for i: lane_t do
        pick := (round_robin + i) % LANES;
        if !found & lane_eligible[pick] then
          found := true;
          winner_lane := pick;
        end;
      end;
      if found then
        winner := EVENT;
        round_robin := (winner_lane + 1) % LANES;
      elsif request_eligible then
        winner := request.kind;
      elsif sweep_eligible then
        winner := SWEEP;
      end;
    end;

    -- busy run
    if winner = NONE | winner = SWEEP then
      busy_run := 0;
    elsif busy_run < BUSY_RUN then
      busy_run := busy_run + 1;
    end;

    -- STARVATION CHECK
    -- Count the grants a waiting management operation loses in a row. A hold
    -- or slot stall restarts the count, so this bounds the arbitration alone.
    -- Each forced sweep ahead of it copies an entry, so only one copy can
    -- delay it.
    if !request_eligible | winner = request.kind then
      request_lost := 0;
      request_swept := 0;
    elsif winner = SWEEP then
      if !(forced & overdue) then
        error "a sweep went ahead of a waiting management operation";
      end;
      if request_swept = ENTRIES then
        error "a waiting management operation lost to more sweeps than one copy has";
      end;
      request_swept := request_swept + 1;
      request_lost := 0;
    elsif request_lost = LOSS_LIMIT then
      error "a waiting management operation lost too many grants to events";
    else
      request_lost := request_lost + 1;
    end;

    -- A ready sweeper loses to anything until it is overdue. Management
    -- returns no sooner than four cycles after its grant, so after that it
    -- can cut only one event run short.
    if sweep_eligible then
      if winner = SWEEP then
        sweep_lost := 0;
      elsif sweep_lost = SWEEP_LOSS_LIMIT then
        error "the sweeper lost too many grants";
      else
        sweep_lost := sweep_lost + 1;
      end;
    end;

    -- GRANT
    clear_stage(granted);
    for l: lane_t do
      pop[l] := false;
    end;
    if winner != NONE then
      granted.kind := winner;
      granted.cancelled := false;
      granted.epoch := epoch_bit;
      granted.copy := false;
      switch winner
      case EVENT:
        granted.entry := head[winner_lane].entry;
        granted.epoch := head[winner_lane].epoch;
        pop[winner_lane] := true;
      case READ, READ_CLEAR:
        granted.entry := request.entry;
        request.granted := true;
      case CLEAR_ALL:
        request.granted := true;
      case SWEEP:
        granted.entry := sweep_entry;
      end;

      if winner = EVENT | winner = READ_CLEAR | winner = SWEEP then
        if !is_old(granted.epoch) & copy_pending then
          if old_event_left() then
            error "new-epoch operation granted while an old-epoch event is left";
          end;
        end;
        if is_old(granted.epoch) & copy_pending & copied[granted.entry] then
          error "old-epoch update of an entry already copied";
        end;
        if !is_old(granted.epoch) & needs_copy(granted.entry) then
          assert slots_used < COPY_SLOTS "copy slot overrun";
          granted.copy := true;
          copied[granted.entry] := true;
        end;
      end;
      if winner = SWEEP then
        assert granted.copy "sweep of an entry already copied";
      end;

      if winner != CLEAR_ALL then
        if entry_valid[granted.entry] then
          granted.data := macro[granted.entry];
        else
          granted.data := 0;
        end;
      end;
    end;
    -- A read granted just before a clear-all reaches its add stage after the
    -- cache is flushed. Management leaves a gap, and this checks it.
    clear_all := winner = CLEAR_ALL;
    if clear_all & read_stage.kind != NONE then
      if read_stage.kind = READ | read_stage.kind = READ_CLEAR then
        error "clear-all granted while a management read is one cycle ahead";
      end;
    end;

    -- WRITE STAGE
    if write_stage.valid & !clear_all then
      macro[write_stage.entry] := write_stage.value;
      entry_valid[write_stage.entry] := true;
    end;
    write_stage.valid := false;
    undefine write_stage.entry;
    undefine write_stage.value;

    -- ADD STAGE
    if add_stage.kind != NONE & add_stage.kind != CLEAR_ALL then
      e := add_stage.entry;
      if previous.valid & previous.entry = e then
        old_value := previous.value;
      else
        old_value := add_stage.data;
        found := false;
        for i: cache_index_t do
          if !found & cache[i].valid then
            if cache[i].entry = e then
              found := true;
              old_value := cache[i].value;
            end;
          end;
        end;
      end;

      writes := add_stage.kind = EVENT | add_stage.kind = READ_CLEAR;
      if add_stage.kind = EVENT then
        new_value := (old_value + 1) % VALUES;
      elsif add_stage.kind = READ_CLEAR then
        new_value := 0;
      else
        new_value := old_value;
      end;

      -- data against the reference
      if !add_stage.cancelled then
        if add_stage.kind = SWEEP then
          assert old_value = snapshot_reference[e] "sweep reads a value other than the snapshot reference";
        else
          assert old_value = reference[e] "old value differs from the reference";
        end;
      else
        assert add_stage.kind = EVENT "a cancelled operation other than an event";
      end;
      if add_stage.kind = EVENT then
        reference[e] := (reference[e] + 1) % VALUES;
        if copy_pending & is_old(add_stage.epoch) then
          snapshot_reference[e] := (snapshot_reference[e] + 1) % VALUES;
        end;
      elsif add_stage.kind = READ_CLEAR then
        reference[e] := 0;
        if copy_pending & is_old(add_stage.epoch) then
          snapshot_reference[e] := 0;
        end;
      end;
      if add_stage.kind = READ | add_stage.kind = READ_CLEAR then
        assert request.granted & request.kind = add_stage.kind "response without a request";
        request.kind := NONE;
        undefine request.entry;
        request.granted := false;
      end;

      -- copy value to its slot
      if add_stage.copy then
        assert snapshot_reference[e] = old_value "copy value differs from the snapshot reference";
        found := false;
        for i: slot_index_t do
          if !found & i < slots_used then
            if !slot[i].ready then
              found := true;
              slot[i].ready := true;
              slot[i].value := old_value;
              assert slot[i].entry = e "copy slot out of order";
            end;
          end;
        end;
        assert found "copy value without a slot";
      end;

      -- result into forwarding and write stage
      if writes & !add_stage.cancelled & !clear_all then
        for i: cache_index_t do
          if i < PENDING_ENTRIES - 1 then
            cache[PENDING_ENTRIES - 1 - i] := cache[PENDING_ENTRIES - 2 - i];
          end;
        end;
        cache[0].valid := true;
        cache[0].entry := e;
        cache[0].value := new_value;
        previous := cache[0];
        write_stage.valid := true;
        write_stage.entry := e;
        write_stage.value := new_value;
      end;
    elsif add_stage.kind = CLEAR_ALL then
      assert request.granted & request.kind = CLEAR_ALL "response without a request";
      for i: entry_t do
        reference[i] := 0;
        if copy_pending & is_old(add_stage.epoch) then
          snapshot_reference[i] := 0;
        end;
      end;
      request.kind := NONE;
      request.granted := false;
    end;

    -- SNAPSHOT WRITER
    -- The export reads only what was stored, so each word is checked as it is written.
    if slots_used > 0 then
      if slot[0].ready then
        assert slot[0].value = snapshot_reference[slot[0].entry] "snapshot word differs from the reference";
        if stored[slot[0].entry] then
          error "snapshot entry written twice in one epoch";
        end;
        if second_word then
          stored[slot[0].entry] := true;
          for i: slot_index_t do
            if i + 1 < slots_used then
              slot[i] := slot[i + 1];
            end;
          end;
          slots_used := slots_used - 1;
          undefine slot[slots_used];
          second_word := false;
        else
          second_word := true;
        end;
      end;
    end;

    -- STAGE ADVANCE
    add_stage := read_stage;
    read_stage := granted;
    if winner != NONE & granted.copy then
      slot[slots_used].entry := granted.entry;
      slot[slots_used].ready := false;
      slots_used := slots_used + 1;
    end;

    -- CLEAR-ALL AT GRANT
    if clear_all then
      for i: entry_t do
        entry_valid[i] := false;
      end;
      undefine macro;
      for i: cache_index_t do
        clear_forward(cache[i]);
      end;
      clear_forward(previous);
      if add_stage.kind != NONE then
        add_stage.cancelled := true;
      end;
    end;

    -- QUEUES AND LANES
    for l: lane_t do
      if pop[l] then
        head[l].valid := false;
        undefine head[l].entry;
        undefine head[l].epoch;
      end;
      if lane[l].valid & !head[l].valid then
        head[l] := lane[l];
      end;
      if ports[l] != ENTRIES then
        lane[l].valid := true;
        lane[l].entry := ports[l];
        lane[l].epoch := epoch_bit;
      else
        lane[l].valid := false;
        undefine lane[l].entry;
        undefine lane[l].epoch;
      end;
    end;

    -- MANAGEMENT
    if choice != 0 then
      request.granted := false;
      if choice = 2 * ENTRIES + 1 then
        request.kind := CLEAR_ALL;
        undefine request.entry;
      elsif choice > ENTRIES then
        request.kind := READ_CLEAR;
        request.entry := choice - ENTRIES - 1;
      else
        request.kind := READ;
        request.entry := choice - 1;
      end;
    end;

    -- COPY PROGRESS
    if copy_pending then
      if sweep_ready then
        sweep_started := true;
      end;
      if (forall i: entry_t do copied[i] end) & slots_used = 0 then
        -- copy done
        if read_stage.kind != NONE then
          assert !is_old(read_stage.epoch) "old-epoch operation in flight after the copy";
        end;
        if add_stage.kind != NONE then
          assert !is_old(add_stage.epoch) "old-epoch operation in flight after the copy";
        end;
        for i: entry_t do
          assert stored[i] "entry missing from the snapshot";
        end;
        copy_pending := false;
        sweep_started := false;
        undefine since_cut;
        sweep_lost := 0;
        undefine copied;
        undefine stored;
        undefine snapshot_reference;
      else
        if since_cut < STARVE_LIMIT then
          since_cut := since_cut + 1;
        end;
      end;
    end;

    -- CUT
    if cut then
      epoch_bit := !epoch_bit;
      copy_pending := true;
      sweep_started := false;
      since_cut := 1;
      sweep_lost := 0;
      for i: entry_t do
        copied[i] := false;
        stored[i] := false;
        snapshot_reference[i] := reference[i];
      end;
    end;
  end;
end;

-- START

startstate "reset"
begin
  for l: lane_t do
    lane[l].valid := false;
    undefine lane[l].entry;
    undefine lane[l].epoch;
    head[l].valid := false;
    undefine head[l].entry;
    undefine head[l].epoch;
  end;

  epoch_bit := false;
  round_robin := 0;
  busy_run := 0;
  copy_pending := false;
  sweep_started := false;
  undefine since_cut;
  sweep_lost := 0;
  request_lost := 0;
  request_swept := 0;
  undefine copied;

  clear_stage(read_stage);
  clear_stage(add_stage);
  write_stage.valid := false;
  undefine write_stage.entry;
  undefine write_stage.value;
  clear_forward(previous);
  for i: cache_index_t do
    clear_forward(cache[i]);
  end;

  undefine macro;
  for e: entry_t do
    entry_valid[e] := false;
    reference[e] := 0;
  end;

  slots_used := 0;
  undefine slot;
  second_word := false;
  undefine stored;

  request.kind := NONE;
  undefine request.entry;
  request.granted := false;

  undefine snapshot_reference;
end;

-- PROPERTIES

invariant "copy slots only while a copy is pending"
  !copy_pending -> slots_used = 0;
