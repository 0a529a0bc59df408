-- SIZES
const
  WR: 0;                      -- buses in same-cycle acceptance order
  DSC: 1;
  RD: 2;
  LINES: 2;
  WAYS: 2;
  TRACKERS: 2;
  PENDING: 2;                 -- pending writes of the one macro column
  WR_CREDITS: 1;
  DSC_CREDITS: 2;
  RD_CREDITS: 1;
  QUEUE: 4;                   -- sum of the credits of slice A
  MAX_REQUESTS: 4;
  MAX_VERSION: 3;

type
  bus_t: 0..2;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  tracker_t: 0..TRACKERS-1;
  version_t: 0..MAX_VERSION;
  stamp_t: 0..5;
  credit_t: 0..2;
  queue_count_t: 0..QUEUE;
  pending_count_t: 0..PENDING;
  request_count_t: 0..MAX_REQUESTS;

  kind_t: enum { READ, WRITE, ATOMIC, CLEAN, INVALIDATE };
  slice_t: enum { SLICE_A, SLICE_B };

  -- value: data of a write, expected data of a read, expected old word of a descriptor
  ingress_r: record
    valid: boolean;
    slice: slice_t;
    kind: kind_t;
    line: line_t;
    value: version_t;
    stamp: stamp_t;
  end;

  queue_r: record
    bus: bus_t;
    kind: kind_t;
    line: line_t;
    value: version_t;
  end;

  tag_way_r: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
  end;
  tag_word_t: array [way_t] of tag_way_r;

  data_stage_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    way: way_t;
    value: version_t;
    data: version_t;
  end;

  pending_r: record
    way: way_t;
    data: version_t;
  end;

  tracker_r: record
    busy: boolean;
    arrived: boolean;         -- data in the fill staging register
    line: line_t;
    way: way_t;
    read_waiting: boolean;
    expected: version_t;
  end;

  staging_r: record
    busy: boolean;
    tracker: tracker_t;
    data: version_t;
    dirty: boolean;
  end;

  writeback_r: record
    busy: boolean;
    line: line_t;
  end;

-- STATE
var
  -- ingress
  port: array [bus_t] of ingress_r;
  route: array [bus_t] of ingress_r;
  credit_a: array [bus_t] of credit_t;
  credit_b: 0..1;
  requests: request_count_t;

  -- slice A issue and lookup
  queue: array [0..QUEUE-1] of queue_r;
  queue_count: queue_count_t;
  stage1: boolean;            -- stages 1 to 3 hold the oldest queue entries in order
  stage2: boolean;
  stage3: boolean;
  snap2: tag_word_t;          -- tag register
  snap3: tag_word_t;
  tag_macro: tag_word_t;
  tub_valid: boolean;         -- tag-update buffer, coalesced per set
  tub_word: tag_word_t;

  -- slice A data path
  stage4: data_stage_r;
  stage5: data_stage_r;
  stage6: data_stage_r;
  data_macro: array [way_t] of version_t;
  pending: array [0..PENDING-1] of pending_r;
  pending_count: pending_count_t;
  trackers: array [tracker_t] of tracker_r;
  staging: staging_r;
  writeback: writeback_r;

  -- memory and reference
  dram_image: array [line_t] of version_t;
  reference: array [line_t] of version_t;
  issued: array [line_t] of version_t;

-- QUERIES
function ingress_count(): 0..6;
var n: 0..6;
begin
  n := 0;
  for b: bus_t do
    if port[b].valid then n := n + 1; end;
    if route[b].valid then n := n + 1; end;
  end;
  return n;
end;

-- A route register sends when its slice has a credit for its bus and every older request
-- to that slice on another bus has left, or leaves in the same cycle from an earlier bus
-- in write, descriptor, read order.
function route_sends(b: bus_t): boolean;
var go: boolean;
begin
  if !route[b].valid then
    return false;
  end;
  if route[b].slice = SLICE_A then
    if credit_a[b] = 0 then return false; end;
  else
    if credit_b = 0 then return false; end;
  end;
  for c: bus_t do
    if c != b then
      if port[c].valid & port[c].slice = route[b].slice & port[c].stamp < route[b].stamp then
        return false;
      end;
      if route[c].valid & route[c].slice = route[b].slice & route[c].stamp < route[b].stamp then
        if c > b then
          return false;
        end;
        if !route_sends(c) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function port_free_next(b: bus_t): boolean;
begin
  return !port[b].valid | !route[b].valid | route_sends(b);
end;

function newest_word(): tag_word_t;
begin
  if tub_valid then
    return tub_word;
  end;
  return tag_macro;
end;

function word_way(word: tag_word_t; line: line_t): 0..WAYS;
begin
  for w: way_t do
    if word[w].valid & word[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function fill_pending(line: line_t): boolean;
begin
  return exists t: tracker_t do trackers[t].busy & trackers[t].line = line end;
end;

function way_pending(w: way_t): boolean;
begin
  return exists t: tracker_t do trackers[t].busy & trackers[t].way = w end;
end;

function holds(w: way_t; line: line_t): boolean;
var word: tag_word_t;
begin
  word := newest_word();
  return (word[w].valid | way_pending(w)) & !isundefined(word[w].line) & word[w].line = line;
end;

function allocated(t: tracker_t): boolean;
var word: tag_word_t;
begin
  word := newest_word();
  return !word[trackers[t].way].valid & !isundefined(word[trackers[t].way].line) &
         word[trackers[t].way].line = trackers[t].line;
end;

function free_tracker(): 0..TRACKERS;
begin
  for t: tracker_t do
    if !trackers[t].busy then
      return t;
    end;
  end;
  return TRACKERS;
end;

function victim_way(word: tag_word_t): 0..WAYS;
begin
  for w: way_t do
    if !word[w].valid & !way_pending(w) then
      return w;
    end;
  end;
  return WAYS;
end;

function pending_for(w: way_t): boolean;
begin
  return exists i: 0..PENDING-1 do i < pending_count & pending[i].way = w end;
end;

-- Newest pending write of way w, else the word read at stage 4.
function forwarded(w: way_t; data: version_t): version_t;
var result: version_t;
begin
  result := data;
  for i: 0..PENDING-1 do
    if i < pending_count & pending[i].way = w then
      result := pending[i].data;
    end;
  end;
  return result;
end;

function first_pending(w: way_t): 0..PENDING-1;
begin
  for i: 0..PENDING-1 do
    if i < pending_count & pending[i].way = w then
      return i;
    end;
  end;
  error "no pending write for the way";
end;

function atomics_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage4.valid & stage4.kind = ATOMIC then n := n + 1; end;
  if stage5.valid & stage5.kind = ATOMIC then n := n + 1; end;
  if stage6.valid & stage6.kind = ATOMIC then n := n + 1; end;
  return n;
end;

function atomic_in_flight_to(w: way_t): boolean;
begin
  return (stage4.valid & stage4.kind = ATOMIC & stage4.way = w) |
         (stage5.valid & stage5.kind = ATOMIC & stage5.way = w) |
         (stage6.valid & stage6.kind = ATOMIC & stage6.way = w);
end;

function slice_idle(): boolean;
begin
  return queue_count = 0 & !stage4.valid & !stage5.valid & !stage6.valid &
         pending_count = 0 & !staging.busy & !writeback.busy &
         forall t: tracker_t do !trackers[t].busy end;
end;

function drained(): boolean;
begin
  return ingress_count() = 0 & slice_idle() & !tub_valid;
end;

-- UPDATES
procedure clear_stage(var stage: data_stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_ingress(var entry: ingress_r);
begin
  undefine entry;
  entry.valid := false;
end;

procedure remove_pending(i: 0..PENDING-1);
begin
  for j: 0..PENDING-1 do
    if j >= i & j + 1 < pending_count then
      pending[j] := pending[j + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- Ingress stamps are kept as ranks, so that equal orders give equal states.
procedure renumber_stamps();
var rank: stamp_t;
var old_port: array [bus_t] of ingress_r;
var old_route: array [bus_t] of ingress_r;
begin
  old_port := port;
  old_route := route;
  for b: bus_t do
    if old_port[b].valid then
      rank := 0;
      for c: bus_t do
        if old_port[c].valid & old_port[c].stamp < old_port[b].stamp then rank := rank + 1; end;
        if old_route[c].valid & old_route[c].stamp < old_port[b].stamp then rank := rank + 1; end;
      end;
      port[b].stamp := rank;
    end;
    if old_route[b].valid then
      rank := 0;
      for c: bus_t do
        if old_port[c].valid & old_port[c].stamp < old_route[b].stamp then rank := rank + 1; end;
        if old_route[c].valid & old_route[c].stamp < old_route[b].stamp then rank := rank + 1; end;
      end;
      route[b].stamp := rank;
    end;
  end;
end;

-- Choices per bus: 0 is idle. Write bus: 1, 2 line write to slice A line 0 or 1, 3 write
-- to slice B. Descriptor bus: 1 to 6 fetch-and-add, clean, invalidate of line 0 or 1.
-- Read bus: 1, 2 read of line 0 or 1.
procedure accept(b: bus_t; choice: 0..6; stamp: stamp_t);
begin
  undefine port[b];
  port[b].valid := true;
  port[b].stamp := stamp;
  port[b].slice := SLICE_A;
  if b = WR then
    if choice = 3 then
      port[b].slice := SLICE_B;
      port[b].kind := WRITE;
    else
      port[b].kind := WRITE;
      port[b].line := choice - 1;
      issued[choice - 1] := issued[choice - 1] + 1;
      port[b].value := issued[choice - 1];
      reference[choice - 1] := issued[choice - 1];
    end;
  elsif b = DSC then
    port[b].line := (choice - 1) % 2;
    switch (choice - 1) / 2
    case 0:
      port[b].kind := ATOMIC;
      port[b].value := reference[port[b].line];
      issued[port[b].line] := issued[port[b].line] + 1;
      reference[port[b].line] := reference[port[b].line] + 1;
    case 1:
      port[b].kind := CLEAN;
    else
      port[b].kind := INVALIDATE;
    end;
  else
    port[b].kind := READ;
    port[b].line := choice - 1;
    port[b].value := reference[choice - 1];
  end;
  requests := requests + 1;
end;

function choice_legal(b: bus_t; choice: 0..6): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if !port_free_next(b) then
    return false;
  end;
  return true;
end;

function writes_fit(choice_wr: 0..3; choice_dsc: 0..6): boolean;
var n: 0..MAX_VERSION + 2;
begin
  for l: line_t do
    n := issued[l];
    if choice_wr = l + 1 then n := n + 1; end;
    if choice_dsc = l + 1 then n := n + 1; end;
    if n > MAX_VERSION then
      return false;
    end;
  end;
  return true;
end;

-- ONE CLOCK CYCLE
-- Every register is computed from the values at the start of the cycle.
procedure clock(choice_wr: 0..3; choice_dsc: 0..6; choice_rd: 0..2; b_returns: boolean; arrival: 0..TRACKERS);
var sends: array [bus_t] of boolean;
var arrivals: array [0..2] of queue_r;
var arrival_count: 0..3;
var stamp: 0..6;
var returned: array [bus_t] of credit_t;

var word: tag_word_t;
var hit: 0..WAYS;
var entry: queue_r;
var commit: boolean;
var replay: boolean;
var tag_update: boolean;
var new_word: tag_word_t;
var t: 0..TRACKERS;
var victim: 0..WAYS;
var next_stage4: data_stage_r;

var old_stage1: boolean;
var old_stage2: boolean;
var old_stage3: boolean;
var old_snap2: tag_word_t;
var old_stage4: data_stage_r;
var old_stage5: data_stage_r;
var old_stage6: data_stage_r;
var old_pending: array [0..PENDING-1] of pending_r;
var old_pending_count: pending_count_t;
var old_staging: staging_r;
var in_lookup: 0..3;
var issue: boolean;
var landed: array [way_t] of boolean;
var landed_data: array [way_t] of version_t;
var fill_done: boolean;
var fill_way: way_t;
var fill_tracker: tracker_t;
begin
  -- INGRESS: route registers
  for b: bus_t do
    sends[b] := route_sends(b);
    returned[b] := 0;
  end;
  arrival_count := 0;
  for b: bus_t do
    if sends[b] then
      if route[b].slice = SLICE_A then
        credit_a[b] := credit_a[b] - 1;
        undefine arrivals[arrival_count];
        arrivals[arrival_count].bus := b;
        arrivals[arrival_count].kind := route[b].kind;
        arrivals[arrival_count].line := route[b].line;
        if !isundefined(route[b].value) then
          arrivals[arrival_count].value := route[b].value;
        end;
        arrival_count := arrival_count + 1;
      else
        credit_b := 0;
      end;
      clear_ingress(route[b]);
    end;
  end;
  if b_returns & credit_b = 0 & !sends[WR] then
    credit_b := 1;
  end;

  cover "a read waits for an older write held behind a stalled write to slice B"
    route[RD].valid & route[RD].kind = READ & !sends[RD] & credit_a[RD] > 0 &
    port[WR].valid & port[WR].slice = SLICE_A & port[WR].line = route[RD].line &
    route[WR].valid & route[WR].slice = SLICE_B & !sends[WR];
  cover "two requests to slice A leave ingress in one cycle" arrival_count = 2;

  -- INGRESS: port registers and acceptance
  for b: bus_t do
    if port[b].valid & !route[b].valid then
      route[b] := port[b];
      clear_ingress(port[b]);
    end;
  end;
  renumber_stamps();
  stamp := ingress_count();
  if choice_wr != 0 then
    accept(WR, choice_wr, stamp);
    stamp := stamp + 1;
  end;
  if choice_dsc != 0 then
    accept(DSC, choice_dsc, stamp);
    stamp := stamp + 1;
  end;
  if choice_rd != 0 then
    accept(RD, choice_rd, stamp);
  end;

  -- SLICE: snapshot of the registers read this cycle
  old_stage1 := stage1;
  old_stage2 := stage2;
  old_stage3 := stage3;
  old_snap2 := snap2;
  old_stage4 := stage4;
  old_stage5 := stage5;
  old_stage6 := stage6;
  old_pending := pending;
  old_pending_count := pending_count;
  old_staging := staging;

  -- STAGE 3: hit, hazards and commit
  commit := false;
  replay := false;
  tag_update := false;
  clear_stage(next_stage4);
  if old_stage3 then
    entry := queue[0];
    if tub_valid then
      word := tub_word;
    else
      word := snap3;
    end;
    new_word := word;
    hit := word_way(word, entry.line);

    if fill_pending(entry.line) | (writeback.busy & writeback.line = entry.line) then
      cover "a request replays on a pending fill" fill_pending(entry.line);
      replay := true;
    elsif hit < WAYS then
      switch entry.kind
      case READ:
        commit := true;
      case WRITE:
        -- a line write must not land under an older descriptor result of its line
        if pending_for(hit) | atomic_in_flight_to(hit) then
          cover "a line write replays behind a descriptor result" true;
          replay := true;
        else
          commit := true;
          if !word[hit].dirty then
            new_word[hit].dirty := true;
            tag_update := true;
          end;
        end;
      case ATOMIC:
        if old_pending_count + atomics_in_flight() >= PENDING then
          replay := true;
        else
          commit := true;
          if !word[hit].dirty then
            new_word[hit].dirty := true;
            tag_update := true;
          end;
        end;
      case CLEAN, INVALIDATE:
        -- a clean or invalidate must not read the line before its pending writes land
        if pending_for(hit) | atomic_in_flight_to(hit) | (word[hit].dirty & writeback.busy) then
          replay := true;
        else
          commit := true;
          if word[hit].dirty then
            new_word[hit].dirty := false;
            tag_update := true;
          end;
          if entry.kind = INVALIDATE then
            undefine new_word[hit];
            new_word[hit].valid := false;
            new_word[hit].dirty := false;
            tag_update := true;
          end;
        end;
      end;
      if commit & (entry.kind != CLEAN & entry.kind != INVALIDATE | word[hit].dirty) then
        next_stage4.valid := true;
        next_stage4.kind := entry.kind;
        next_stage4.line := entry.line;
        next_stage4.way := hit;
        if !isundefined(entry.value) then
          next_stage4.value := entry.value;
        end;
        if entry.kind = CLEAN | entry.kind = INVALIDATE then
          writeback.busy := true;
          writeback.line := entry.line;
        end;
      end;
    elsif entry.kind = CLEAN | entry.kind = INVALIDATE then
      commit := true;
    else
      t := free_tracker();
      victim := victim_way(word);
      if t = TRACKERS | victim = WAYS | (entry.kind = WRITE & old_staging.busy) then
        replay := true;
      else
        undefine trackers[t];
        trackers[t].busy := true;
        trackers[t].line := entry.line;
        trackers[t].way := victim;
        trackers[t].read_waiting := entry.kind = READ;
        trackers[t].arrived := false;
        if entry.kind = READ then
          trackers[t].expected := entry.value;
        end;
        undefine new_word[victim];
        new_word[victim].valid := false;
        new_word[victim].dirty := false;
        new_word[victim].line := entry.line;
        tag_update := true;
        if entry.kind = WRITE then
          -- a full-line write miss is its own fill
          trackers[t].arrived := true;
          staging.busy := true;
          staging.tracker := t;
          staging.data := entry.value;
          staging.dirty := true;
          commit := true;
        elsif entry.kind = READ then
          commit := true;
        else
          -- a descriptor miss replays as a hit after its fill
          replay := true;
        end;
      end;
    end;
  end;

  assert !old_stage3 | commit | replay "stage 3 commits or replays";

  -- TAG MACRO: drain in a cycle with no lookup
  -- The lookup in stage 2 read the macro before this write and no longer finds the entry in
  -- the buffer next cycle, so the tag register takes the written word.
  if !old_stage1 & tub_valid then
    tag_macro := tub_word;
    tub_valid := false;
    undefine tub_word;
    if old_stage2 then
      cover "the tag macro is written under a lookup in stage 2" true;
      old_snap2 := tag_macro;
    end;
  end;
  if tag_update then
    tub_valid := true;
    tub_word := new_word;
  end;

  -- STAGE 4: data access
  for w: way_t do
    landed[w] := false;
  end;
  if old_stage4.valid then
    switch old_stage4.kind
    case WRITE:
      data_macro[old_stage4.way] := old_stage4.value;
    case CLEAN, INVALIDATE:
      dram_image[old_stage4.line] := data_macro[old_stage4.way];
      undefine writeback;
      writeback.busy := false;
    else
      old_stage4.data := data_macro[old_stage4.way];
    end;
  end;

  -- STAGE 6: forward and update, then the response
  if old_stage6.valid then
    switch old_stage6.kind
    case READ:
      assert forwarded(old_stage6.way, old_stage6.data) = old_stage6.value "read returns the data of its order";
    case ATOMIC:
      assert forwarded(old_stage6.way, old_stage6.data) = old_stage6.value "descriptor reads the word of its order";
      cover "a descriptor takes its word from the previous result" old_pending_count > 0 & pending_for(old_stage6.way);
      pending[pending_count].way := old_stage6.way;
      pending[pending_count].data := forwarded(old_stage6.way, old_stage6.data) + 1;
      pending_count := pending_count + 1;
    else
    end;
  end;

  -- FREE SLOTS: pending writes first, then the fill
  fill_done := false;
  for w: way_t do
    if !(old_stage4.valid & old_stage4.way = w) then
      for i: 0..PENDING-1 do
        if !landed[w] & i < old_pending_count & old_pending[i].way = w then
          landed[w] := true;
          landed_data[w] := old_pending[i].data;
        end;
      end;
      -- A pending write that lands under a younger read of its word in stage 5 also
      -- replaces that word in the data register, because stage 6 no longer finds it.
      if landed[w] then
        data_macro[w] := landed_data[w];
        remove_pending(first_pending(w));
        if old_stage5.valid & old_stage5.way = w & !isundefined(old_stage5.data) then
          cover "a pending write lands under a read in stage 5" true;
          old_stage5.data := landed_data[w];
        end;
      elsif old_staging.busy & trackers[old_staging.tracker].way = w & !fill_done &
            (tub_valid | !old_stage1) then
        fill_done := true;
        fill_way := w;
      end;
    end;
  end;
  if fill_done then
    fill_tracker := old_staging.tracker;
    data_macro[fill_way] := old_staging.data;
    new_word := newest_word();
    new_word[fill_way].valid := true;
    new_word[fill_way].dirty := old_staging.dirty;
    new_word[fill_way].line := trackers[fill_tracker].line;
    tub_valid := true;
    tub_word := new_word;
    if trackers[fill_tracker].read_waiting then
      assert old_staging.data = trackers[fill_tracker].expected "read miss returns the data of its order";
    end;
    undefine trackers[fill_tracker];
    trackers[fill_tracker].busy := false;
    undefine staging;
    staging.busy := false;
  end;

  -- DRAM: one fill arrives into the staging register
  if arrival < TRACKERS & !staging.busy then
    staging.busy := true;
    staging.tracker := arrival;
    staging.data := dram_image[trackers[arrival].line];
    staging.dirty := false;
    trackers[arrival].arrived := true;
  end;

  -- DATA PATH REGISTERS
  stage6 := old_stage5;
  stage5 := old_stage4;
  stage4 := next_stage4;

  -- ORDER QUEUE AND STAGES 1 TO 3
  if commit then
    returned[queue[0].bus] := 1;
    for i: 0..QUEUE-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if replay then
    stage1 := false;
    stage2 := false;
    stage3 := false;
    undefine snap2;
    undefine snap3;
  else
    in_lookup := 0;
    if old_stage1 then in_lookup := in_lookup + 1; end;
    if old_stage2 then in_lookup := in_lookup + 1; end;
    issue := in_lookup < queue_count;
    stage3 := old_stage2;
    if old_stage2 then
      snap3 := old_snap2;
    else
      undefine snap3;
    end;
    stage2 := old_stage1;
    if old_stage1 then
      snap2 := tag_macro;
    else
      undefine snap2;
    end;
    stage1 := issue;
  end;
  for i: 0..2 do
    if i < arrival_count then
      queue[queue_count] := arrivals[i];
      queue_count := queue_count + 1;
    end;
  end;

  -- credit pulses reach the ingress counters at the end of the cycle
  for b: bus_t do
    credit_a[b] := credit_a[b] + returned[b];
  end;
end;

-- START
procedure reset();
begin
  for b: bus_t do
    clear_ingress(port[b]);
    clear_ingress(route[b]);
  end;
  credit_a[WR] := WR_CREDITS;
  credit_a[DSC] := DSC_CREDITS;
  credit_a[RD] := RD_CREDITS;
  credit_b := 1;
  requests := 0;

  undefine queue;
  queue_count := 0;
  stage1 := false;
  stage2 := false;
  stage3 := false;
  undefine snap2;
  undefine snap3;
  for w: way_t do
    undefine tag_macro[w];
    tag_macro[w].valid := false;
    tag_macro[w].dirty := false;
    data_macro[w] := 0;
  end;
  tub_valid := false;
  undefine tub_word;

  clear_stage(stage4);
  clear_stage(stage5);
  clear_stage(stage6);
  undefine pending;
  pending_count := 0;
  for t: tracker_t do
    undefine trackers[t];
    trackers[t].busy := false;
  end;
  undefine staging;
  staging.busy := false;
  undefine writeback;
  writeback.busy := false;

  for l: line_t do
    dram_image[l] := 0;
    reference[l] := 0;
    issued[l] := 0;
  end;
end;

startstate
begin
  reset();
end;

-- CLOCK
ruleset choice_wr: 0..3; choice_dsc: 0..6; choice_rd: 0..2; b_returns: boolean; arrival: 0..TRACKERS do
  rule "clock"
    requests + (choice_wr != 0 ? 1 : 0) + (choice_dsc != 0 ? 1 : 0) + (choice_rd != 0 ? 1 : 0) <= MAX_REQUESTS &
    (!b_returns | credit_b = 0) &
    (arrival = TRACKERS |
     (trackers[arrival].busy & !trackers[arrival].arrived & !staging.busy)) &
    writes_fit(choice_wr, choice_dsc) &
    (choice_wr = 0 | choice_legal(WR, choice_wr)) &
    (choice_dsc = 0 | choice_legal(DSC, choice_dsc)) &
    (choice_rd = 0 | choice_legal(RD, choice_rd))
  ==>
  begin
    clock(choice_wr, choice_dsc, choice_rd, b_returns, arrival);
  end;
end;

-- A drained run starts again from reset, so that only a state that cannot move is a deadlock.
rule "start again"
  drained() & requests = MAX_REQUESTS
==>
begin
  reset();
end;

-- PROPERTIES
invariant "a line is held by at most one way"
  forall l: line_t do
    !(holds(0, l) & holds(1, l))
  end;

invariant "a pending fill keeps its way allocated"
  forall t: tracker_t do
    trackers[t].busy -> allocated(t)
  end;

invariant "a line has at most one fill"
  !(trackers[0].busy & trackers[1].busy & trackers[0].line = trackers[1].line);

-- When nothing is in flight, the cache and DRAM hold the reference.
invariant "drained state matches the reference"
  drained() ->
    forall l: line_t do
      (word_way(tag_macro, l) < WAYS & data_macro[word_way(tag_macro, l)] = reference[l] &
       (tag_macro[word_way(tag_macro, l)].dirty | dram_image[l] = reference[l])) |
      (word_way(tag_macro, l) = WAYS & dram_image[l] = reference[l])
    end;
