-- SIZES
const
  LINES: 3;                   -- line 2 is only read, so that misses evict
  WAYS: 2;
  TRACKERS: 2;
  WB_ENTRIES: 3;              -- write-back address trackers, held until B
  WB_BUFFERS: 2;              -- write-back data buffers, freed at W
  WRITE_IDS: 1;               -- AXI4 write IDs a slice uses in turn
  MAX_VERSION: 2;             -- writes per line in one run

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  tracker_t: 0..TRACKERS-1;
  wb_index_t: 0..WB_ENTRIES-1;
  wb_count_t: 0..WB_ENTRIES;
  write_id_t: 0..WRITE_IDS-1;
  version_t: 0..MAX_VERSION;

  kind_t: enum { READ, WRITE, ATOMIC, CLEAN };
  tracker_state_t: enum { T_FREE, T_DRAM, T_STAGED };
  waiter_t: enum { FOR_READ, FOR_HEAD, FOR_NONE };
  wb_state_t: enum { WB_READING, WB_BUFFERED, WB_SENT };

  way_r: record
    valid: boolean;
    pending: boolean;         -- allocated, fill outstanding
    dirty: boolean;
    line: line_t;
    data: version_t;          -- kept while a dirty victim waits for its read
  end;

  tracker_r: record
    state: tracker_state_t;
    line: line_t;
    way: way_t;
    waiter: waiter_t;
  end;

  staging_r: record
    busy: boolean;
    tracker: tracker_t;
    data: version_t;
    failed: boolean;           -- RRESP was not OKAY
    dirty: boolean;           -- full-line write miss
  end;

  wb_r: record
    state: wb_state_t;
    line: line_t;
    way: way_t;
    data: version_t;
    id: write_id_t;
  end;

  head_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    value: version_t;
    failed: boolean;
  end;

  dram_read_r: record
    busy: boolean;
    line: line_t;
    sampled: boolean;
    data: version_t;
  end;

  dram_write_r: record
    line: line_t;
    data: version_t;
    id: write_id_t;
  end;

-- STATE
var
  head: head_r;
  ways: array [way_t] of way_r;
  trackers: array [tracker_t] of tracker_r;
  staging: staging_r;
  wb: array [wb_index_t] of wb_r;
  wb_count: wb_count_t;
  next_id: write_id_t;

  dram_image: array [line_t] of version_t;
  dram_reads: array [tracker_t] of dram_read_r;
  dram_writes: array [wb_index_t] of dram_write_r;
  dram_write_count: wb_count_t;

  reference: array [line_t] of version_t;
  issued: array [line_t] of version_t;

-- QUERIES
function resident_way(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function fill_pending(line: line_t): boolean;
begin
  return exists t: tracker_t do
    trackers[t].state != T_FREE & trackers[t].line = line
  end;
end;

function newest_wb(line: line_t): 0..WB_ENTRIES;
var found: 0..WB_ENTRIES;
begin
  found := WB_ENTRIES;
  for i: wb_index_t do
    if i < wb_count & wb[i].line = line then
      found := i;
    end;
  end;
  return found;
end;

function buffers_in_use(): 0..WB_ENTRIES;
var n: 0..WB_ENTRIES;
begin
  n := 0;
  for i: wb_index_t do
    if i < wb_count & wb[i].state != WB_SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

function wb_space(): boolean;
begin
  return wb_count < WB_ENTRIES & buffers_in_use() < WB_BUFFERS;
end;

function free_tracker(): 0..TRACKERS;
begin
  for t: tracker_t do
    if trackers[t].state = T_FREE then
      return t;
    end;
  end;
  return TRACKERS;
end;

function victim_allowed(w: way_t): boolean;
begin
  if ways[w].pending then
    return false;
  end;
  if !ways[w].valid then
    return true;
  end;
  return !exists v: way_t do !ways[v].valid & !ways[v].pending end;
end;

-- Newest copy behind the cache: the newest write-back of the line, else DRAM.
function backing(line: line_t): version_t;
var i: 0..WB_ENTRIES;
var found: version_t;
begin
  i := newest_wb(line);
  if i < WB_ENTRIES then
    switch wb[i].state
    case WB_READING:
      return ways[wb[i].way].data;
    case WB_BUFFERED:
      return wb[i].data;
    case WB_SENT:
      found := dram_image[line];
      for j: wb_index_t do
        if j < dram_write_count & dram_writes[j].line = line then
          found := dram_writes[j].data;
        end;
      end;
      return found;
    end;
  end;
  return dram_image[line];
end;

function drained(): boolean;
begin
  return !head.valid & !staging.busy & wb_count = 0 & dram_write_count = 0 &
         forall t: tracker_t do trackers[t].state = T_FREE end;
end;

-- UPDATES
procedure retire_head();
begin
  undefine head;
  head.valid := false;
end;

procedure push_wb(state: wb_state_t; line: line_t);
begin
  undefine wb[wb_count];
  wb[wb_count].state := state;
  wb[wb_count].line := line;
  wb[wb_count].id := next_id;
  wb_count := wb_count + 1;
  next_id := (next_id + 1) % WRITE_IDS;
end;

procedure remove_wb(i: wb_index_t);
begin
  for j: wb_index_t do
    if j >= i & j + 1 < wb_count then
      wb[j] := wb[j + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

procedure remove_dram_write(i: wb_index_t);
begin
  for j: wb_index_t do
    if j >= i & j + 1 < dram_write_count then
      dram_writes[j] := dram_writes[j + 1];
    end;
  end;
  dram_write_count := dram_write_count - 1;
  undefine dram_writes[dram_write_count];
end;

-- B carries only the ID, so the slice retires its oldest write-back with that ID.
procedure receive_b(id: write_id_t);
var found: 0..WB_ENTRIES;
begin
  found := WB_ENTRIES;
  for i: wb_index_t do
    if found = WB_ENTRIES & i < wb_count & wb[i].state = WB_SENT & wb[i].id = id then
      found := i;
    end;
  end;
  if found = WB_ENTRIES then
    error "B with no write-back outstanding on its ID";
  end;
  remove_wb(found);
end;

procedure receive_r(t: tracker_t; data: version_t; err: boolean);
begin
  if trackers[t].state != T_DRAM then
    error "R for a tracker that is not waiting for DRAM";
  end;
  if staging.busy then
    error "R while the fill staging register is full";
  end;
  staging.busy := true;
  staging.tracker := t;
  staging.data := data;
  staging.failed := err;
  staging.dirty := false;
  trackers[t].state := T_STAGED;
end;

procedure send_ar(t: tracker_t; line: line_t);
begin
  if dram_reads[t].busy then
    error "AR on a read ID that is in use";
  end;
  dram_reads[t].busy := true;
  dram_reads[t].line := line;
  dram_reads[t].sampled := false;
end;

-- Take way w for the head's line. The caller has checked tracker, victim and buffer space.
procedure allocate(w: way_t; t: tracker_t);
var line: line_t;
begin
  line := head.line;

  -- victim
  if ways[w].valid & ways[w].dirty then
    push_wb(WB_READING, ways[w].line);
    wb[wb_count - 1].way := w;
  else
    undefine ways[w].data;
  end;
  ways[w].valid := false;
  ways[w].pending := true;
  ways[w].dirty := false;
  ways[w].line := line;

  -- tracker
  trackers[t].line := line;
  trackers[t].way := w;
  switch head.kind
  case READ:
    trackers[t].waiter := FOR_READ;
  case ATOMIC:
    trackers[t].waiter := FOR_HEAD;
  else
    trackers[t].waiter := FOR_NONE;
  end;
end;

-- START
startstate
begin
  undefine head;
  head.valid := false;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].pending := false;
  end;
  for t: tracker_t do
    undefine trackers[t];
    trackers[t].state := T_FREE;
    undefine dram_reads[t];
    dram_reads[t].busy := false;
  end;
  undefine staging;
  staging.busy := false;
  undefine wb;
  wb_count := 0;
  next_id := 0;
  undefine dram_writes;
  dram_write_count := 0;
  for l: line_t do
    dram_image[l] := 0;
    reference[l] := 0;
    issued[l] := 0;
  end;
end;

-- REQUESTS
ruleset l: line_t; k: kind_t do
  rule "accept request"
    !head.valid &
    (l < LINES - 1 | k = READ) &
    ((k != WRITE & k != ATOMIC) | issued[l] < MAX_VERSION)
  ==>
  begin
    undefine head;
    head.valid := true;
    head.kind := k;
    head.line := l;
    head.failed := false;
    if k = WRITE | k = ATOMIC then
      issued[l] := issued[l] + 1;
    end;
    if k = WRITE then
      head.value := issued[l];
    end;
  end;
end;

-- COMMIT AT THE HEAD OF THE ORDER QUEUE
rule "complete after a failed fill"
  head.valid & head.failed
==>
begin
  retire_head();
end;

rule "hit"
  head.valid & !head.failed & resident_way(head.line) < WAYS &
  (head.kind != CLEAN | !ways[resident_way(head.line)].dirty | wb_space())
==>
var w: way_t;
var line: line_t;
begin
  w := resident_way(head.line);
  line := head.line;
  switch head.kind
  case READ:
    assert ways[w].data = reference[line] "read hit returns the newest data";
  case WRITE:
    ways[w].data := head.value;
    ways[w].dirty := true;
    reference[line] := head.value;
  case ATOMIC:
    assert ways[w].data = reference[line] "descriptor reads the newest word";
    ways[w].data := ways[w].data + 1;
    ways[w].dirty := true;
    reference[line] := reference[line] + 1;
  case CLEAN:
    if ways[w].dirty then
      push_wb(WB_BUFFERED, line);
      wb[wb_count - 1].data := ways[w].data;
      ways[w].dirty := false;
    end;
  end;
  retire_head();
end;

rule "clean miss"
  head.valid & !head.failed & head.kind = CLEAN &
  resident_way(head.line) = WAYS & !fill_pending(head.line)
==>
begin
  retire_head();
end;

-- A miss to a line whose newest write-back still holds its data is filled from that buffer.
-- Any other outstanding write-back of the line makes the miss wait for B, because AXI4 does
-- not order a read after a write.
ruleset w: way_t do
  rule "miss"
    head.valid & !head.failed & head.kind != CLEAN &
    resident_way(head.line) = WAYS & !fill_pending(head.line) &
    free_tracker() < TRACKERS & victim_allowed(w) &
    (!(ways[w].valid & ways[w].dirty) | wb_space()) &
    (newest_wb(head.line) = WB_ENTRIES | wb[newest_wb(head.line)].state = WB_BUFFERED) &
    ((head.kind != WRITE & newest_wb(head.line) = WB_ENTRIES) | !staging.busy)
  ==>
  var t: tracker_t;
  var source: 0..WB_ENTRIES;
  var line: line_t;
  begin
    t := free_tracker();
    line := head.line;
    source := newest_wb(line);
    allocate(w, t);

    if head.kind = WRITE then
      staging.busy := true;
      staging.tracker := t;
      staging.data := head.value;
      staging.failed := false;
      staging.dirty := true;
      trackers[t].state := T_STAGED;
      reference[line] := head.value;
    elsif source < WB_ENTRIES then
      cover "a miss is filled from a write-back buffer" true;
      staging.busy := true;
      staging.tracker := t;
      staging.data := wb[source].data;
      staging.failed := false;
      staging.dirty := false;
      trackers[t].state := T_STAGED;
    else
      trackers[t].state := T_DRAM;
      send_ar(t, line);
    end;

    -- a descriptor stays at the head and replays as a hit after the fill
    if head.kind != ATOMIC then
      retire_head();
    end;
  end;
end;

-- WRITE-BACK PATH
ruleset i: wb_index_t do
  rule "victim read"
    i < wb_count & wb[i].state = WB_READING
  ==>
  begin
    wb[i].data := ways[wb[i].way].data;
    undefine ways[wb[i].way].data;
    undefine wb[i].way;
    wb[i].state := WB_BUFFERED;
  end;
end;

-- Write-backs leave in allocation order.
rule "send AW and W"
  exists i: wb_index_t do
    i < wb_count & wb[i].state = WB_BUFFERED &
    forall j: wb_index_t do j >= i | wb[j].state = WB_SENT end
  end
==>
var i: wb_index_t;
begin
  i := 0;
  while wb[i].state = WB_SENT do
    i := i + 1;
  end;
  undefine dram_writes[dram_write_count];
  dram_writes[dram_write_count].line := wb[i].line;
  dram_writes[dram_write_count].data := wb[i].data;
  dram_writes[dram_write_count].id := wb[i].id;
  dram_write_count := dram_write_count + 1;
  wb[i].state := WB_SENT;
  undefine wb[i].data;
end;

-- DRAM CONTROLLER
-- Writes complete in order within one ID and in any order across IDs. A write lands in the
-- image in the step that sends its B.
ruleset i: wb_index_t do
  rule "DRAM completes a write"
    i < dram_write_count &
    forall j: wb_index_t do j >= i | dram_writes[j].id != dram_writes[i].id end
  ==>
  var line: line_t;
  var id: write_id_t;
  begin
    line := dram_writes[i].line;
    id := dram_writes[i].id;
    assert dram_writes[i].data > dram_image[line] "write-backs of one line land in order";
    dram_image[line] := dram_writes[i].data;
    remove_dram_write(i);
    receive_b(id);
  end;
end;

ruleset t: tracker_t do
  rule "DRAM reads the image"
    dram_reads[t].busy & !dram_reads[t].sampled
  ==>
  begin
    dram_reads[t].data := dram_image[dram_reads[t].line];
    dram_reads[t].sampled := true;
  end;
end;

-- RREADY is given only while the staging register is free.
ruleset t: tracker_t; err: boolean do
  rule "DRAM returns R"
    dram_reads[t].busy & dram_reads[t].sampled & !staging.busy
  ==>
  var data: version_t;
  begin
    data := dram_reads[t].data;
    undefine dram_reads[t];
    dram_reads[t].busy := false;
    receive_r(t, data, err);
  end;
end;

-- FILL
-- A fill is written only after its dirty victim has been read.
rule "write fill"
  staging.busy &
  !exists i: wb_index_t do
    i < wb_count & wb[i].state = WB_READING & wb[i].way = trackers[staging.tracker].way
  end
==>
var t: tracker_t;
var w: way_t;
var line: line_t;
begin
  t := staging.tracker;
  w := trackers[t].way;
  line := trackers[t].line;
  assert ways[w].pending & ways[w].line = line "fill finds its way allocated";

  if staging.failed then
    undefine ways[w];
    ways[w].valid := false;
    ways[w].pending := false;
    if trackers[t].waiter = FOR_HEAD then
      assert head.valid & head.line = line & head.kind = ATOMIC "failed fill finds its descriptor waiting";
      cover "a failed fill completes its descriptor" true;
      head.failed := true;
    end;
  else
    assert staging.data = reference[line] "fill carries the newest data";
    ways[w].valid := true;
    ways[w].pending := false;
    ways[w].dirty := staging.dirty;
    ways[w].data := staging.data;
  end;

  undefine trackers[t];
  trackers[t].state := T_FREE;
  undefine staging;
  staging.busy := false;
end;

-- PROPERTIES
invariant "a line is held by at most one way"
  forall l: line_t do
    forall v: way_t do
      forall w: way_t do
        v = w |
        !((ways[v].valid | ways[v].pending) & ways[v].line = l &
          (ways[w].valid | ways[w].pending) & ways[w].line = l)
      end
    end
  end;

invariant "a pending way has exactly its tracker"
  forall w: way_t do
    ways[w].pending ->
      exists t: tracker_t do
        trackers[t].state != T_FREE & trackers[t].way = w & trackers[t].line = ways[w].line
      end
  end &
  forall t: tracker_t do
    trackers[t].state != T_FREE ->
      ways[trackers[t].way].pending & ways[trackers[t].way].line = trackers[t].line
  end;

-- The owner of the newest copy is the dirty way, else the newest write-back, else DRAM.
invariant "the owner holds the newest copy"
  forall l: line_t do
    fill_pending(l) |
    (resident_way(l) < WAYS & ways[resident_way(l)].dirty &
     ways[resident_way(l)].data = reference[l]) |
    (resident_way(l) < WAYS & !ways[resident_way(l)].dirty &
     ways[resident_way(l)].data = reference[l] & backing(l) = reference[l]) |
    (resident_way(l) = WAYS & backing(l) = reference[l])
  end;

liveness "every request and write-back completes"
  drained();

-- COLLISIONS THAT MUST BE REACHED
cover "two write-backs of one line outstanding"
  exists i: wb_index_t do
    exists j: wb_index_t do
      i < j & j < wb_count & wb[i].line = wb[j].line
    end
  end;

cover "a write-back and a refill of one line outstanding"
  exists i: wb_index_t do
    i < wb_count & fill_pending(wb[i].line)
  end;

cover "a miss waits for B"
  head.valid & head.kind != CLEAN & resident_way(head.line) = WAYS & !fill_pending(head.line) &
  newest_wb(head.line) < WB_ENTRIES & wb[newest_wb(head.line)].state = WB_SENT;

cover "two fills outstanding at DRAM"
  forall t: tracker_t do dram_reads[t].busy & dram_reads[t].sampled end;

cover "a read is served while its write-back is outstanding"
  exists t: tracker_t do
    trackers[t].state = T_STAGED & trackers[t].waiter = FOR_READ &
    newest_wb(trackers[t].line) < WB_ENTRIES
  end;
