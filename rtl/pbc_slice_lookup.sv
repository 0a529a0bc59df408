// Hit stage: tag register fields, hit and victim, hazards, the commit decision and the hit register.
module pbc_slice_lookup #(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [2:0]           lock_limit,

  // ISSUE REGISTER
  input  logic                 r1_valid,
  input  logic                 r1_fill,
  input  logic [1:0]           r1_bus,
  input  logic [SLOT_BITS-1:0] r1_slot,
  input  logic [5:0]           r1_set,

  // QUEUE ENTRIES AT THE TAG REGISTER (LOOKUP) AND AT THE HIT STAGE (DATA)
  input  logic [33:0]          write_line,
  input  logic                 write_lock,
  input  logic [7:0]           write_full,
  input  logic [7:0]           write_any,
  input  logic [511:0]         write_data,
  input  logic [63:0]          write_enables,
  input  logic [33:0]          descriptor_line,
  input  logic [2:0]           descriptor_column,
  input  logic [2:0]           descriptor_op,
  input  logic                 descriptor_lock,
  input  logic [63:0]          descriptor_operand,
  input  logic [63:0]          descriptor_compare,
  input  logic [15:0]          descriptor_tag,
  input  logic [33:0]          read_line,
  input  logic                 read_lock,
  input  logic [15:0]          read_tag,

  // FILL STAGING AND MISS TRACKERS
  input  logic [1:0]           fill_tracker,
  input  logic                 fill_error,
  input  logic [511:0]         fill_data,
  input  logic [3:0]           tracker_valid,
  input  logic [3:0][33:0]     tracker_line,
  input  logic [3:0][2:0]      tracker_way,
  input  logic [3:0]           tracker_lock,
  input  logic [3:0]           tracker_read,
  input  logic [3:0][15:0]     tracker_tag,
  input  logic [3:0][1:0]      tracker_bus,      // request that allocated the fill
  input  logic [3:0][SLOT_BITS-1:0] tracker_slot,

  // WRITE-BACK STATE
  input  logic [7:0]           wb_tracker_valid,
  input  logic [7:0][33:0]     wb_tracker_line,
  input  logic [3:0]           wb_tracker_count,
  input  logic [1:0]           wb_buffer_count,

  // PENDING WRITES, INDEX 2 * COLUMN + ENTRY
  input  logic [15:0]          pending_valid,
  input  logic [15:0][5:0]     pending_set,
  input  logic [15:0][2:0]     pending_way,

  // LATER STAGES
  input  logic                 r4_go,
  input  logic [5:0]           r4_set,
  input  logic [2:0]           r4_way,
  input  logic [7:0]           r4_pending,
  input  logic                 r4_wb,
  input  logic                 r5_go,
  input  logic [5:0]           r5_set,
  input  logic [2:0]           r5_way,
  input  logic [7:0]           r5_pending,
  input  logic                 r5_wb,

  // TAG WORD AND REPLACEMENT ROW
  input  logic [255:0]         r2_word,
  input  logic [6:0]           plru_row,

  // RESPONSE CREDITS
  input  logic                 rsp_line_credit,
  input  logic                 rsp_dsc_credit,

  // TAG REGISTER
  output logic                 r2_valid,
  output logic                 r2_fill,
  output logic                 r2_may_update,
  output logic [SLOT_BITS-1:0] r2_slot,

  // HIT REGISTER
  output logic                 r3_valid,
  output logic                 r3_go,            // the request takes effect from here on
  output logic                 r3_commit,        // its queue entry is released
  output logic                 r3_replay,        // it and every younger request issue again
  output logic                 r3_wait,
  output logic                 r3_fill,
  output logic [1:0]           r3_bus,
  output logic [33:0]          r3_line,
  output logic [2:0]           r3_way,
  output logic                 r3_lock,
  output logic                 r3_alloc,
  output logic                 r3_evict,
  output logic                 r3_wb,
  output logic                 r3_wb_maint,
  output logic [33:0]          r3_wb_line,
  output logic                 r3_tag_update,
  output logic                 r3_install,
  output logic                 r3_invalidate,
  output logic                 r3_set_dirty,
  output logic                 r3_clear_dirty,
  output logic                 r3_clear_lock,
  output logic                 r3_install_dirty,
  output logic                 r3_install_lock,
  output logic                 r3_plru,
  output logic [6:0]           r3_plru_row,
  output logic [SLOT_BITS-1:0] r3_slot,
  output logic [7:0]           r3_use,
  output logic [7:0]           r3_write,
  output logic [7:0]           r3_pending,
  output logic                 r3_atomic,
  output logic                 r3_cas,
  output logic [2:0]           r3_column,
  output logic                 r3_rsp_line,
  output logic                 r3_rsp_dsc,
  output logic                 r3_maint_done,
  output logic                 r3_status_error,
  output logic [15:0]          r3_tag,
  output logic [511:0]         r3_data,
  output logic [63:0]          r3_enables,
  output logic [7:0]           r3_events
);

  import pbc_pkg::*;

  // TAG REGISTER FIELDS
  logic [33:0] r2_line;
  logic        r2_lock;
  logic [7:0]  r2_full;
  logic [7:0]  r2_any;
  logic [2:0]  r2_op;
  logic [2:0]  r2_column;
  logic [2:0]  r2_fill_way;
  logic        r2_fill_read;
  logic [6:0]  r2_plru;
  logic [1:0]  r2_bus;
  logic        kill;
  logic        r2_killed;

  // A replay removes the younger requests behind it. A fill is no request of the
  // queues, so it stays; a fill that cannot be installed is dropped and issued again.
  assign kill      = r3_replay;
  assign r2_killed = kill && !r2_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid && !(kill && !r1_fill);
    end
  end

  // LINE AND LOCK OF THE REQUEST IN THE ISSUE REGISTER
  logic [33:0] lookup_line;
  logic        lookup_lock;
  logic [5:0]  lookup_set;

  always_comb begin
    if (r1_fill) begin
      lookup_line = tracker_line[fill_tracker];
      lookup_lock = tracker_lock[fill_tracker];
    end else begin
      case (r1_bus)
        2'd0: begin
          lookup_line = write_line;
          lookup_lock = write_lock;
        end
        2'd1: begin
          lookup_line = descriptor_line;
          lookup_lock = descriptor_lock;
        end
        default: begin
          lookup_line = read_line;
          lookup_lock = read_lock;
        end
      endcase
    end
  end

  assign lookup_set = r1_set;

  // EARLY HAZARD CHECKS
  // These compare the request with the state one cycle before its hit stage, with every
  // request that is then in the hit stage or beyond counted in. Only the request just
  // ahead, which is still deciding, is added at the hit stage. State that is released in
  // between only makes the check cautious.
  logic [7:0]      busy_early;
  logic            fill_pending_early;
  logic            wb_pending_early;
  logic            stale_early;
  logic [7:0]      in_flight_early;
  logic [7:0]      skip_early;
  logic [7:0][2:0] used_early;
  logic [7:0][7:0] pending_at_early;

  always_comb begin
    fill_pending_early = r3_go && r3_alloc && (r3_line == lookup_line);
    for (int t = 0; t < TRACKERS; t++) begin
      fill_pending_early = fill_pending_early
                        || (tracker_valid[t] && (tracker_line[t] == lookup_line));
    end
    wb_pending_early = r3_go && r3_wb && (r3_wb_line == lookup_line);
    for (int i = 0; i < WB_TRACKERS; i++) begin
      wb_pending_early = wb_pending_early
                      || (wb_tracker_valid[i] && (wb_tracker_line[i] == lookup_line));
    end
    stale_early = r3_go && r3_tag_update && (r3_line[5:0] == lookup_set);

    for (int w = 0; w < 8; w++) begin
      busy_early[w] = r3_go && r3_alloc && (r3_line[5:0] == lookup_set) && (r3_way == 3'(w));
      for (int t = 0; t < TRACKERS; t++) begin
        busy_early[w] = busy_early[w] || (tracker_valid[t] && (tracker_line[t][5:0] == lookup_set)
                                          && (tracker_way[t] == 3'(w)));
      end
      in_flight_early[w] = r3_go && (|r3_pending) && (r3_line[5:0] == lookup_set)
                        && (r3_way == 3'(w));
      skip_early[w] = r3_go && r3_pending[descriptor_column] && (r3_line[5:0] == lookup_set)
                   && (r3_way == 3'(w));
    end

    for (int k = 0; k < 8; k++) begin
      used_early[k] = 3'(pending_valid[2 * k]) + 3'(pending_valid[2 * k + 1])
                    + 3'(r3_go && r3_pending[k]) + 3'(r4_go && r4_pending[k])
                    + 3'(r5_go && r5_pending[k]);
      for (int w = 0; w < 8; w++) begin
        pending_at_early[k][w] =
            (pending_valid[2 * k] && (pending_set[2 * k] == lookup_set)
             && (pending_way[2 * k] == 3'(w)))
         || (pending_valid[2 * k + 1] && (pending_set[2 * k + 1] == lookup_set)
             && (pending_way[2 * k + 1] == 3'(w)))
         || (r3_go && r3_pending[k] && (r3_line[5:0] == lookup_set) && (r3_way == 3'(w)))
         || (r4_go && r4_pending[k] && (r4_set == lookup_set) && (r4_way == 3'(w)))
         || (r5_go && r5_pending[k] && (r5_set == lookup_set) && (r5_way == 3'(w)));
      end
    end
  end

  logic [7:0]      r2_busy;
  logic            r2_fill_pending;
  logic            r2_wb_pending;
  logic            r2_stale;
  logic [7:0]      r2_in_flight;
  logic [7:0]      r2_skip;
  logic [7:0][2:0] r2_used;
  logic [7:0][7:0] r2_pending_at;

  always_ff @(posedge clk) begin
    r2_fill         <= r1_fill;
    r2_bus          <= r1_fill ? tracker_bus[fill_tracker] : r1_bus;
    r2_slot         <= r1_fill ? tracker_slot[fill_tracker] : r1_slot;
    r2_plru         <= plru_row;
    r2_full         <= write_full;
    r2_any          <= write_any;
    r2_op           <= descriptor_op;
    r2_column       <= descriptor_column;
    r2_fill_way     <= tracker_way[fill_tracker];
    r2_fill_read    <= tracker_read[fill_tracker];
    r2_line         <= lookup_line;
    r2_lock         <= lookup_lock;
    r2_busy         <= busy_early;
    r2_fill_pending <= fill_pending_early;
    r2_wb_pending   <= wb_pending_early;
    r2_stale        <= stale_early;
    r2_in_flight    <= in_flight_early;
    r2_skip         <= skip_early;
    r2_used         <= used_early;
    r2_pending_at   <= pending_at_early;
  end

  assign r2_may_update = r2_valid && (r2_fill || (r2_bus != 2'd2));

  // KIND
  logic is_write;
  logic is_read;
  logic is_atomic;
  logic is_maint;
  logic [5:0]  set;

  assign is_write  = !r2_fill && (r2_bus == 2'd0);
  assign is_atomic = !r2_fill && (r2_bus == 2'd1) && !r2_op[2];
  assign is_maint  = !r2_fill && (r2_bus == 2'd1) && r2_op[2];
  assign is_read   = !r2_fill && (r2_bus == 2'd2);
  assign set       = r2_line[5:0];

  // WAYS
  logic [7:0]  busy;
  logic [7:0]  hit_ways;
  logic        hit;
  logic [2:0]  hit_way;
  logic        hit_dirty;
  logic        hit_lock;
  logic [7:0]  victim_ways;
  logic [2:0]  victim_way;
  logic        victim_ok;
  logic        victim_dirty;
  logic [27:0] victim_tag;
  logic        lock_room;
  logic        parity_error;

  // REQUEST JUST AHEAD
  logic       ahead_set;
  logic [7:0] ahead_way;

  assign ahead_set = r3_go && (r3_line[5:0] == set);
  assign ahead_way = {8{ahead_set}} & (8'b1 << r3_way);
  assign busy      = r2_busy | ({8{r3_alloc}} & ahead_way);

  pbc_slice_hit u_hit (
    .word         (r2_word),
    .tag          (r2_line[33:6]),
    .plru         (r2_plru),
    .busy         (busy),
    .lock_limit   (lock_limit),
    .hit_ways     (hit_ways),
    .hit          (hit),
    .hit_way      (hit_way),
    .hit_dirty    (hit_dirty),
    .hit_lock     (hit_lock),
    .victim_ways  (victim_ways),
    .victim_way   (victim_way),
    .victim_ok    (victim_ok),
    .victim_dirty (victim_dirty),
    .victim_tag   (victim_tag),
    .lock_room    (lock_room),
    .parity_error (parity_error)
  );

  // LINE HAZARDS
  logic fill_pending;
  logic wb_pending;
  logic stale;

  assign fill_pending = r2_fill_pending || (r3_go && r3_alloc && (r3_line == r2_line));
  assign wb_pending   = r2_wb_pending || (r3_go && r3_wb && (r3_wb_line == r2_line));

  // The tag word was read before the updates of the two requests ahead of this one
  // reached the tag-update buffer, so it is out of date if they touched the set.
  assign stale = r2_stale || (ahead_set && r3_tag_update);

  // PENDING-WRITE HAZARDS
  // in_flight: a request in the next two stages will still add a pending write to
  // that way, so a full-word write, a write-back read or an eviction must wait.
  logic [7:0]      in_flight;
  logic [7:0][7:0] pending_at;      // [column][way]: entry or writer for this way
  logic [7:0]      pending_room;    // column has room for a new way
  logic [7:0]      skip_at;         // way of a writer ahead to the atomic's word

  always_comb begin
    in_flight = r2_in_flight | ({8{|r3_pending}} & ahead_way);
    skip_at   = r2_skip | ({8{r3_pending[r2_column]}} & ahead_way);
    for (int k = 0; k < 8; k++) begin
      pending_room[k] = ((r2_used[k] + 3'(r3_go && r3_pending[k])) <= 3'd1);
      pending_at[k]   = r2_pending_at[k] | ({8{r3_pending[k]}} & ahead_way);
    end
  end

  // RESOURCES
  localparam int LINE_CREDIT_BITS = $clog2(RSP_LINE_CREDITS + 1);
  localparam int DSC_CREDIT_BITS  = $clog2(RSP_DSC_CREDITS + 1);

  logic [LINE_CREDIT_BITS-1:0] line_credits;
  logic [DSC_CREDIT_BITS-1:0]  dsc_credits;
  logic       line_ok;
  logic       dsc_ok;
  logic       tracker_ok;
  logic       wb_ok;
  logic [2:0] trackers_used;

  always_comb begin
    trackers_used = 3'(r3_go && r3_alloc);
    for (int t = 0; t < TRACKERS; t++) begin
      trackers_used = trackers_used + 3'(tracker_valid[t]);
    end
  end

  assign line_ok    = (line_credits > LINE_CREDIT_BITS'(r3_go && r3_rsp_line));
  assign dsc_ok     = (dsc_credits > DSC_CREDIT_BITS'(r3_go && r3_rsp_dsc));
  assign tracker_ok = (trackers_used < 3'(TRACKERS));
  assign wb_ok      = ((3'(wb_buffer_count) + 3'(r3_go && r3_wb) + 3'(r4_go && r4_wb)
                        + 3'(r5_go && r5_wb)) < 3'(WB_BUFFERS))
                   && ((5'(wb_tracker_count) + 5'(r3_go && r3_wb)) < 5'(WB_TRACKERS));

  always_ff @(posedge clk) begin
    if (rst) begin
      line_credits <= LINE_CREDIT_BITS'(RSP_LINE_CREDITS);
      dsc_credits  <= DSC_CREDIT_BITS'(RSP_DSC_CREDITS);
    end else begin
      line_credits <= line_credits - LINE_CREDIT_BITS'(r3_go && r3_rsp_line)
                    + LINE_CREDIT_BITS'(rsp_line_credit);
      dsc_credits  <= dsc_credits - DSC_CREDIT_BITS'(r3_go && r3_rsp_dsc)
                    + DSC_CREDIT_BITS'(rsp_dsc_credit);
    end
  end

  // MISSED AND FAILED FLAGS
  // A write or atomic that allocated a fill and waits is counted as a miss when it
  // finally commits. If its fill came back with an error, the line was not installed
  // and the request completes without effect, so a failing address cannot hold issue.
  logic [WR_CREDITS-1:0]  write_missed;
  logic [DSC_CREDITS-1:0] descriptor_missed;
  logic [WR_CREDITS-1:0]  write_failed;
  logic [DSC_CREDITS-1:0] descriptor_failed;
  logic        missed;
  logic        failed;

  always_comb begin
    missed = 1'b0;
    failed = 1'b0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      if ((r2_bus == 2'd0) && (r2_slot == SLOT_BITS'(i))) begin
        missed = write_missed[i];
        failed = write_failed[i];
      end
    end
    for (int i = 0; i < DSC_CREDITS; i++) begin
      if ((r2_bus == 2'd1) && (r2_slot == SLOT_BITS'(i))) begin
        missed = descriptor_missed[i];
        failed = descriptor_failed[i];
      end
    end
    failed = failed && !r2_fill;
  end

  // DECISION
  logic       go;
  logic       commit;
  logic       replay;
  logic       wait_other;
  logic [2:0] way;
  logic       alloc;
  logic       evict;
  logic       wb;
  logic       wb_maint;
  logic       install;
  logic       invalidate;
  logic       set_dirty;
  logic       clear_dirty;
  logic       clear_lock;
  logic       install_dirty;
  logic       install_lock;
  logic       plru;
  logic [7:0] use_columns;
  logic [7:0] write_columns;
  logic [7:0] pending_columns;
  logic       rsp_line;
  logic       rsp_dsc;
  logic       maint_done;
  logic [7:0] events;
  logic       hit_busy;
  logic       hit_in_flight;
  logic       victim_in_flight;
  logic       evict_ok;
  logic [7:0] room_hit;
  logic [7:0] room_victim;
  logic [7:0] partial;
  logic [7:0] column_one;
  logic       skip;

  always_comb begin
    hit_busy         = |(hit_ways & busy);
    hit_in_flight    = |(hit_ways & in_flight);
    victim_in_flight = |(victim_ways & in_flight);
    for (int k = 0; k < 8; k++) begin
      room_hit[k]    = pending_room[k] || (|(pending_at[k] & hit_ways));
      room_victim[k] = pending_room[k] || (|(pending_at[k] & victim_ways));
    end
    evict_ok   = victim_ok && !victim_in_flight && (!victim_dirty || wb_ok);
    partial    = r2_any & ~r2_full;
    column_one = 8'b1 << r2_column;
    skip       = |(skip_at & hit_ways);
  end

  // What the request does if it goes ahead. Every reader qualifies these fields with
  // r3_go, so they do not wait for the hazard checks below.
  always_comb begin
    way             = hit ? hit_way : victim_way;
    alloc           = 1'b0;
    evict           = 1'b0;
    wb              = 1'b0;
    wb_maint        = 1'b0;
    install         = 1'b0;
    invalidate      = 1'b0;
    set_dirty       = 1'b0;
    clear_dirty     = 1'b0;
    clear_lock      = 1'b0;
    install_dirty   = 1'b0;
    install_lock    = r2_lock && lock_room;
    plru            = 1'b0;
    use_columns     = '0;
    write_columns   = '0;
    pending_columns = '0;
    rsp_line        = 1'b0;
    rsp_dsc         = 1'b0;
    maint_done      = 1'b0;
    events          = '0;

    if (r2_fill) begin
      // FILL: install the line, write its data and answer a read miss. A line that came
      // back with an error leaves its way invalid.
      way           = r2_fill_way;
      install       = !fill_error;
      invalidate    = fill_error;
      plru          = !fill_error;
      use_columns   = {8{!fill_error}};
      write_columns = {8{!fill_error}};
      rsp_line      = r2_fill_read;
      events[EV_LOCK_OVERFLOW] = r2_lock && !lock_room && !fill_error;
    end else if (failed) begin
      rsp_dsc = (r2_bus == 2'd1);
      events[EV_WRITE_MISS] = (r2_bus == 2'd0);
      events[EV_DESCRIPTOR] = (r2_bus == 2'd1);
    end else if (is_maint) begin
      // MAINTENANCE: CLEAN, INVALIDATE, UNLOCK
      if (!hit) begin
        maint_done = 1'b1;
      end else if (r2_op[1:0] == 2'd0) begin
        wb          = hit_dirty;
        wb_maint    = hit_dirty;
        use_columns = {8{hit_dirty}};
        clear_dirty = hit_dirty;
        maint_done  = !hit_dirty;
      end else if (r2_op[1:0] == 2'd1) begin
        evict       = 1'b1;
        invalidate  = 1'b1;
        wb          = hit_dirty;
        wb_maint    = hit_dirty;
        use_columns = {8{hit_dirty}};
        maint_done  = !hit_dirty;
      end else begin
        clear_lock = (r2_op[1:0] == 2'd2) && hit_lock;
        maint_done = 1'b1;
      end
    end else if (hit) begin
      plru = 1'b1;
      if (is_read) begin
        use_columns = '1;
        rsp_line    = 1'b1;
        events[EV_READ_HIT] = 1'b1;
      end else if (is_write) begin
        use_columns     = r2_any;
        write_columns   = r2_full;
        pending_columns = partial;
        set_dirty       = !hit_dirty && (|r2_any);
        events[EV_WRITE_HIT]  = !missed;
        events[EV_WRITE_MISS] = missed;
      end else begin
        use_columns     = skip ? 8'd0 : column_one;
        pending_columns = column_one;
        rsp_dsc         = 1'b1;
        set_dirty       = !hit_dirty;
        events[EV_DESCRIPTOR] = 1'b1;
      end
    end else begin
      // MISS: evict the victim, reading it out first if it is dirty
      plru        = 1'b1;
      evict       = 1'b1;
      wb          = victim_dirty;
      use_columns = {8{victim_dirty}};
      if (is_write && (&r2_full)) begin
        // A full-line write miss needs no fill. With a dirty victim its data waits in
        // the pending writes while the victim is read out.
        install         = 1'b1;
        install_dirty   = 1'b1;
        use_columns     = '1;
        write_columns   = {8{!victim_dirty}};
        pending_columns = {8{victim_dirty}};
        events[EV_WRITE_MISS]    = 1'b1;
        events[EV_LOCK_OVERFLOW] = r2_lock && !lock_room;
      end else begin
        alloc = 1'b1;
        events[EV_READ_MISS] = is_read;
      end
    end

    events[EV_WRITEBACK]    = wb;
    events[EV_PARITY_ERROR] = parity_error;
  end

  // HAZARDS AND COMMIT
  // go: the request takes effect; commit: it also leaves its queue. A partial write or
  // atomic that misses goes ahead to allocate its fill but stays in the queue and replays.
  always_comb begin
    go         = 1'b0;
    commit     = 1'b0;
    replay     = 1'b0;
    wait_other = 1'b0;

    if (r2_fill) begin
      go = !stale && (!r2_fill_read || line_ok);
    end else if (failed) begin
      go         = dsc_ok || (r2_bus == 2'd0);
      commit     = go;
      replay     = !go;
      wait_other = 1'b1;
    end else if (stale) begin
      replay = 1'b1;
    end else if (fill_pending || (hit && hit_busy) || (!hit && wb_pending)) begin
      replay     = 1'b1;
      wait_other = 1'b1;
    end else if (is_maint) begin
      if (!hit || r2_op[1] || ((r2_op[1:0] == 2'd0) && !hit_dirty)) begin
        go     = 1'b1;
        commit = 1'b1;
      end else if (!hit_in_flight && (!hit_dirty || wb_ok)) begin
        go     = 1'b1;
        commit = 1'b1;
      end else begin
        replay     = 1'b1;
        wait_other = !wb_ok;
      end
    end else if (hit) begin
      if (is_read) begin
        go         = line_ok;
        wait_other = !line_ok;
      end else if (is_write) begin
        go = !((|r2_full) && hit_in_flight) && ((partial & ~room_hit) == 8'd0);
      end else begin
        go         = dsc_ok && room_hit[r2_column];
        wait_other = !dsc_ok;
      end
      commit = go;
      replay = !go;
    end else if (is_write && (&r2_full)) begin
      go         = evict_ok && (!victim_dirty || (&room_victim));
      commit     = go;
      replay     = !go;
      wait_other = 1'b1;
    end else begin
      go         = tracker_ok && evict_ok;
      commit     = go && is_read;
      replay     = !commit;
      wait_other = 1'b1;
    end
  end

  // HIT REGISTER
  logic load_data;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid  <= 1'b0;
      r3_go     <= 1'b0;
      r3_commit <= 1'b0;
      r3_replay <= 1'b0;
      r3_wait   <= 1'b0;
    end else begin
      r3_valid  <= r2_valid && !r2_killed;
      r3_go     <= r2_valid && !r2_killed && go;
      r3_commit <= r2_valid && !r2_killed && commit;
      r3_replay <= r2_valid && !r2_killed && replay && !r2_fill;
      r3_wait   <= wait_other;
    end
  end

  always_ff @(posedge clk) begin
    r3_fill          <= r2_fill;
    r3_bus           <= r2_bus;
    r3_slot          <= r2_slot;
    r3_line          <= r2_line;
    r3_way           <= way;
    r3_lock          <= r2_lock;
    r3_alloc         <= alloc;
    r3_evict         <= evict;
    r3_wb            <= wb;
    r3_wb_maint      <= wb_maint;
    r3_wb_line       <= is_maint ? r2_line : {victim_tag, set};
    r3_tag_update    <= install || invalidate || set_dirty || clear_dirty || clear_lock;
    r3_install       <= install;
    r3_invalidate    <= invalidate;
    r3_set_dirty     <= set_dirty;
    r3_clear_dirty   <= clear_dirty;
    r3_clear_lock    <= clear_lock;
    r3_install_dirty <= install_dirty;
    r3_install_lock  <= install_lock;
    r3_plru          <= plru;
    r3_plru_row      <= r2_plru;
    r3_use           <= use_columns;
    r3_write         <= write_columns;
    r3_pending       <= pending_columns;
    r3_atomic        <= is_atomic;
    r3_cas           <= is_atomic && r2_op[0];
    r3_column        <= r2_column;
    r3_rsp_line      <= rsp_line;
    r3_rsp_dsc       <= rsp_dsc;
    r3_maint_done    <= maint_done;
    r3_events        <= (r2_valid && !r2_killed) ? events : '0;
    r3_status_error  <= (r2_fill && fill_error) || failed;
    if (r2_fill) begin
      r3_tag <= tracker_tag[fill_tracker];
    end else if (r2_bus == 2'd1) begin
      r3_tag <= descriptor_tag;
    end else begin
      r3_tag <= read_tag;
    end
  end

  // DATA OF WRITES, ATOMIC OPERANDS AND FILL LINES
  assign load_data = r2_valid && (r2_fill || (r2_bus != 2'd2));

  pbc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load_data),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (r2_fill) begin
      r3_data    <= fill_data;
      r3_enables <= '1;
    end else if (r2_bus == 2'd1) begin
      r3_data    <= {384'd0, descriptor_compare, descriptor_operand};
      r3_enables <= '0;
    end else begin
      r3_data    <= write_data;
      r3_enables <= write_enables;
    end
  end

  // FLAG UPDATE
  // A fill carries the bus and slot of the request that waits for it.
  logic r3_fill_failed;

  assign r3_fill_failed = r3_go && r3_fill && r3_status_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_missed      <= '0;
      descriptor_missed <= '0;
      write_failed      <= '0;
      descriptor_failed <= '0;
    end else if (r3_valid) begin
      for (int i = 0; i < WR_CREDITS; i++) begin
        if ((r3_bus == 2'd0) && (r3_slot == SLOT_BITS'(i))) begin
          if (r3_commit) begin
            write_missed[i] <= 1'b0;
            write_failed[i] <= 1'b0;
          end else if (r3_go && r3_alloc) begin
            write_missed[i] <= 1'b1;
          end else if (r3_fill_failed) begin
            write_failed[i] <= 1'b1;
          end
        end
      end
      for (int i = 0; i < DSC_CREDITS; i++) begin
        if ((r3_bus == 2'd1) && (r3_slot == SLOT_BITS'(i))) begin
          if (r3_commit) begin
            descriptor_missed[i] <= 1'b0;
            descriptor_failed[i] <= 1'b0;
          end else if (r3_go && r3_alloc) begin
            descriptor_missed[i] <= 1'b1;
          end else if (r3_fill_failed) begin
            descriptor_failed[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
