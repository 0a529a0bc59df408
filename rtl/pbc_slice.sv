// Cache slice: 8 ways of 64 sets with one tag macro and sixteen data macros.
module pbc_slice
  import pbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [2:0]                   cfg_lock_limit,
  output logic                         ready,

  input  logic                         wr_valid,
  input  logic [LINE_WIDTH-1:0]        wr_line,
  input  logic [DATA_WIDTH-1:0]        wr_data,
  input  logic [BE_WIDTH-1:0]          wr_be,
  input  logic                         wr_lock,
  output logic                         wr_credit,

  input  logic                         rd_valid,
  input  logic [LINE_WIDTH-1:0]        rd_line,
  input  logic [REQ_TAG_WIDTH-1:0]     rd_tag,
  input  logic                         rd_lock,
  output logic                         rd_credit,

  input  logic                         dsc_valid,
  input  logic [2:0]                   dsc_op,
  input  logic [WORD_ADDR_WIDTH-1:0]   dsc_word,
  input  logic [WORD_WIDTH-1:0]        dsc_operand,
  input  logic [WORD_WIDTH-1:0]        dsc_compare,
  input  logic [REQ_TAG_WIDTH-1:0]     dsc_tag,
  input  logic                         dsc_lock,
  output logic                         dsc_credit,

  output logic                         rsp_line_valid,
  output logic [DATA_WIDTH-1:0]        rsp_line_data,
  output logic [REQ_TAG_WIDTH-1:0]     rsp_line_tag,
  output logic [1:0]                   rsp_line_status,
  input  logic                         rsp_line_credit,

  output logic                         rsp_dsc_valid,
  output logic [WORD_WIDTH-1:0]        rsp_dsc_data,
  output logic [REQ_TAG_WIDTH-1:0]     rsp_dsc_tag,
  output logic [1:0]                   rsp_dsc_status,
  input  logic                         rsp_dsc_credit,

  output logic                         maint_done,

  output logic                         miss_rd_valid,
  output logic [LINE_WIDTH-1:0]        miss_rd_line,
  output logic [1:0]                   miss_rd_tracker,
  input  logic                         miss_rd_credit,

  output logic                         miss_wb_valid,
  output logic [LINE_WIDTH-1:0]        miss_wb_line,
  output logic [BEAT_WIDTH-1:0]        miss_wb_data,
  output logic                         miss_wb_last,
  input  logic                         miss_wb_credit,

  input  logic                         fill_valid,
  input  logic [1:0]                   fill_tracker,
  input  logic [BEAT_WIDTH-1:0]        fill_data,
  input  logic                         fill_last,
  input  logic                         fill_error,
  output logic                         fill_credit,

  input  logic                         wb_done,
  input  logic                         wb_error,

  output logic [EVENTS-1:0]            events
);

  localparam int QUEUE_DEPTH = (DSC_CREDITS > WR_CREDITS)
                              ? ((DSC_CREDITS > RD_CREDITS) ? DSC_CREDITS : RD_CREDITS)
                              : ((WR_CREDITS > RD_CREDITS) ? WR_CREDITS : RD_CREDITS);
  localparam int SLOT_BITS   = $clog2(QUEUE_DEPTH);   // index into the deepest queue
  localparam int WRITE_INDEX_BITS      = $clog2(WR_CREDITS);
  localparam int READ_INDEX_BITS       = $clog2(RD_CREDITS);
  localparam int DESCRIPTOR_INDEX_BITS = $clog2(DSC_CREDITS);
  localparam int WRITE_ENTRY_BITS      = 627;   // lock, full, any, enables, data, line
  localparam int READ_ENTRY_BITS       = 51;    // lock, tag, line
  localparam int DESCRIPTOR_ENTRY_BITS = 185;   // lock, tag, compare, operand, op, column, line

  // SCAN
  // The chains are stitched by the flow; scan_in is left unread here.
  assign scan_out = '0;

  // RESET PIPELINE
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // INPUT REGISTER
  logic [2:0]   lock_limit;
  logic         s0_write_valid;
  logic [33:0]  s0_write_line;
  logic [511:0] s0_write_data;
  logic [63:0]  s0_write_enables;
  logic         s0_write_lock;
  logic         s0_read_valid;
  logic [33:0]  s0_read_line;
  logic [15:0]  s0_read_tag;
  logic         s0_read_lock;
  logic         s0_descriptor_valid;
  logic [2:0]   s0_descriptor_op;
  logic [36:0]  s0_descriptor_word;
  logic [63:0]  s0_descriptor_operand;
  logic [63:0]  s0_descriptor_compare;
  logic [15:0]  s0_descriptor_tag;
  logic         s0_descriptor_lock;
  logic         s0_beat_valid;
  logic [1:0]   s0_beat_tracker;
  logic [255:0] s0_beat_data;
  logic         s0_beat_last;
  logic         s0_beat_error;
  logic         s0_wb_done;

  pbc_slice_input u_input (
    .clk                (clk),
    .rst                (rst),
    .cfg_lock_limit     (cfg_lock_limit),
    .wr_valid           (wr_valid),
    .wr_line            (wr_line),
    .wr_data            (wr_data),
    .wr_be              (wr_be),
    .wr_lock            (wr_lock),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .rd_tag             (rd_tag),
    .rd_lock            (rd_lock),
    .dsc_valid          (dsc_valid),
    .dsc_op             (dsc_op),
    .dsc_word           (dsc_word),
    .dsc_operand        (dsc_operand),
    .dsc_compare        (dsc_compare),
    .dsc_tag            (dsc_tag),
    .dsc_lock           (dsc_lock),
    .fill_valid         (fill_valid),
    .fill_tracker       (fill_tracker),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_error         (fill_error),
    .wb_done            (wb_done),
    .lock_limit         (lock_limit),
    .write_valid        (s0_write_valid),
    .write_line         (s0_write_line),
    .write_data         (s0_write_data),
    .write_enables      (s0_write_enables),
    .write_lock         (s0_write_lock),
    .read_valid         (s0_read_valid),
    .read_line          (s0_read_line),
    .read_tag           (s0_read_tag),
    .read_lock          (s0_read_lock),
    .descriptor_valid   (s0_descriptor_valid),
    .descriptor_op      (s0_descriptor_op),
    .descriptor_word    (s0_descriptor_word),
    .descriptor_operand (s0_descriptor_operand),
    .descriptor_compare (s0_descriptor_compare),
    .descriptor_tag     (s0_descriptor_tag),
    .descriptor_lock    (s0_descriptor_lock),
    .beat_valid         (s0_beat_valid),
    .beat_tracker       (s0_beat_tracker),
    .beat_data          (s0_beat_data),
    .beat_last          (s0_beat_last),
    .beat_error         (s0_beat_error),
    .wb_done_valid      (s0_wb_done)
  );

  // Write error responses are recorded by the top, so the slice only frees the tracker.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = wb_error ^ (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET SWEEP
  logic       sweep_active;
  logic [5:0] sweep_set;

  pbc_slice_sweep u_sweep (
    .clk    (clk),
    .rst    (rst),
    .active (sweep_active),
    .set    (sweep_set),
    .ready  (ready)
  );

  // PIPELINE SIGNALS
  logic                 r1_valid;
  logic                 r1_fill;
  logic [1:0]           r1_bus;
  logic [SLOT_BITS-1:0] r1_slot;
  logic [5:0]           r1_set;
  logic                 r2_valid;
  logic                 r2_fill;
  logic                 r2_may_update;
  logic [SLOT_BITS-1:0] r2_slot;
  logic [255:0]         r2_word;
  logic                 r3_valid;
  logic                 r3_go;
  logic                 r3_commit;
  logic                 r3_replay;
  logic                 r3_wait;
  logic                 r3_fill;
  logic [1:0]           r3_bus;
  logic [33:0]          r3_line;
  logic [2:0]           r3_way;
  logic                 r3_lock;
  logic                 r3_alloc;
  logic                 r3_evict;
  logic                 r3_wb;
  logic                 r3_wb_maint;
  logic [33:0]          r3_wb_line;
  logic                 r3_tag_update;
  logic                 r3_install;
  logic                 r3_invalidate;
  logic                 r3_set_dirty;
  logic                 r3_clear_dirty;
  logic                 r3_clear_lock;
  logic                 r3_install_dirty;
  logic                 r3_install_lock;
  logic                 r3_plru;
  logic [6:0]           r3_plru_row;
  logic [SLOT_BITS-1:0] r3_slot;
  logic [7:0]           r3_use;
  logic [7:0]           r3_write;
  logic [7:0]           r3_pending;
  logic                 r3_atomic;
  logic                 r3_cas;
  logic [2:0]           r3_column;
  logic                 r3_rsp_line;
  logic                 r3_rsp_dsc;
  logic                 r3_maint_done;
  logic                 r3_status_error;
  logic [15:0]          r3_tag;
  logic [511:0]         r3_data;
  logic [63:0]          r3_enables;
  logic [7:0]           r3_events;
  logic                 r4_go;
  logic [5:0]           r4_set;
  logic [2:0]           r4_way;
  logic [7:0]           r4_pending;
  logic                 r4_evict;
  logic                 r4_wb;
  logic [2:0]           r4_column;
  logic                 r5_go;
  logic                 r5_fill;
  logic [5:0]           r5_set;
  logic [2:0]           r5_way;
  logic [7:0]           r5_pending;
  logic                 r5_wb;
  logic [33:0]          r5_wb_line;
  logic                 r5_atomic;
  logic                 r5_cas;
  logic [2:0]           r5_column;
  logic                 r5_rsp_line;
  logic                 r5_rsp_dsc;
  logic                 r5_status_error;
  logic [15:0]          r5_tag;
  logic [511:0]         r5_data;
  logic [63:0]          r5_enables;
  logic [511:0]         r5_read_data;
  logic [63:0]          r5_stored;
  logic [7:0]           r5_forward;
  logic                 r5_forward_word;
  logic                 r6_go;
  logic                 r6_rsp_line;
  logic                 r6_rsp_dsc;
  logic [15:0]          r6_tag;
  logic [1:0]           r6_status;
  logic [511:0]         r6_data;
  logic [63:0]          r6_old;

  // INPUT QUEUES
  logic [7:0]                       s0_write_full;
  logic [7:0]                       s0_write_any;
  logic [WRITE_ENTRY_BITS-1:0]      write_push;
  logic [READ_ENTRY_BITS-1:0]       read_push;
  logic [DESCRIPTOR_ENTRY_BITS-1:0] descriptor_push;
  logic                             write_issue;
  logic                             read_issue;
  logic                             descriptor_issue;
  logic                             order_issue;
  logic [WRITE_INDEX_BITS-1:0]      write_index;
  logic [READ_INDEX_BITS-1:0]       read_index;
  logic [DESCRIPTOR_INDEX_BITS-1:0] descriptor_index;
  logic                             write_bypass;
  logic                             read_bypass;
  logic                             descriptor_bypass;
  // Each read port uses only the fields that its stage needs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WRITE_ENTRY_BITS-1:0]      write_at_issue;
  logic [READ_ENTRY_BITS-1:0]       read_at_issue;
  logic [DESCRIPTOR_ENTRY_BITS-1:0] descriptor_at_issue;
  logic [WRITE_ENTRY_BITS-1:0]      write_at_lookup;
  logic [READ_ENTRY_BITS-1:0]       read_at_lookup;
  logic [DESCRIPTOR_ENTRY_BITS-1:0] descriptor_at_lookup;
  logic [WRITE_ENTRY_BITS-1:0]      write_at_hit;
  logic [READ_ENTRY_BITS-1:0]       read_at_hit;
  logic [DESCRIPTOR_ENTRY_BITS-1:0] descriptor_at_hit;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      s0_write_full[k] = &s0_write_enables[8 * k +: 8];
      s0_write_any[k]  = |s0_write_enables[8 * k +: 8];
    end
  end

  assign write_push      = {s0_write_lock, s0_write_full, s0_write_any, s0_write_enables,
                            s0_write_data, s0_write_line};
  assign read_push       = {s0_read_lock, s0_read_tag, s0_read_line};
  assign descriptor_push = {s0_descriptor_lock, s0_descriptor_tag, s0_descriptor_compare,
                            s0_descriptor_operand, s0_descriptor_op, s0_descriptor_word[2:0],
                            s0_descriptor_word[36:3]};

  pbc_slice_queue #(
    .WIDTH      (WRITE_ENTRY_BITS),
    .DEPTH      (WR_CREDITS),
    .INDEX_BITS (WRITE_INDEX_BITS)
  ) u_write_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (s0_write_valid),
    .push_data    (write_push),
    .issue        (write_issue),
    .replay       (r3_replay),
    .commit       (r3_commit && (r3_bus == 2'd0)),
    .issue_index  (write_index),
    .issue_bypass (write_bypass),
    .issue_data   (write_at_issue),
    .lookup_index (r1_slot[WRITE_INDEX_BITS-1:0]),
    .lookup_data  (write_at_lookup),
    .data_index   (r2_slot[WRITE_INDEX_BITS-1:0]),
    .data_data    (write_at_hit)
  );

  pbc_slice_queue #(
    .WIDTH      (READ_ENTRY_BITS),
    .DEPTH      (RD_CREDITS),
    .INDEX_BITS (READ_INDEX_BITS)
  ) u_read_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (s0_read_valid),
    .push_data    (read_push),
    .issue        (read_issue),
    .replay       (r3_replay),
    .commit       (r3_commit && (r3_bus == 2'd2)),
    .issue_index  (read_index),
    .issue_bypass (read_bypass),
    .issue_data   (read_at_issue),
    .lookup_index (r1_slot[READ_INDEX_BITS-1:0]),
    .lookup_data  (read_at_lookup),
    .data_index   (r2_slot[READ_INDEX_BITS-1:0]),
    .data_data    (read_at_hit)
  );

  pbc_slice_queue #(
    .WIDTH      (DESCRIPTOR_ENTRY_BITS),
    .DEPTH      (DSC_CREDITS),
    .INDEX_BITS (DESCRIPTOR_INDEX_BITS)
  ) u_descriptor_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (s0_descriptor_valid),
    .push_data    (descriptor_push),
    .issue        (descriptor_issue),
    .replay       (r3_replay),
    .commit       (r3_commit && (r3_bus == 2'd1)),
    .issue_index  (descriptor_index),
    .issue_bypass (descriptor_bypass),
    .issue_data   (descriptor_at_issue),
    .lookup_index (r1_slot[DESCRIPTOR_INDEX_BITS-1:0]),
    .lookup_data  (descriptor_at_lookup),
    .data_index   (r2_slot[DESCRIPTOR_INDEX_BITS-1:0]),
    .data_data    (descriptor_at_hit)
  );

  // ORDER QUEUE
  logic       head_valid;
  logic [1:0] head_bus;

  pbc_slice_order u_order (
    .clk             (clk),
    .rst             (rst),
    .push_write      (s0_write_valid),
    .push_descriptor (s0_descriptor_valid),
    .push_read       (s0_read_valid),
    .issue           (order_issue),
    .replay          (r3_replay),
    .commit          (r3_commit),
    .head_valid      (head_valid),
    .head_bus        (head_bus)
  );

  // MISS TRACKERS, FILL STAGING AND WRITE-BACK
  logic [3:0]        tracker_valid;
  logic [3:0][33:0]  tracker_line;
  logic [3:0][2:0]   tracker_way;
  logic [3:0]        tracker_lock;
  logic [3:0]        tracker_read;
  logic [3:0][15:0]  tracker_tag;
  logic [3:0][1:0]   tracker_bus;
  logic [3:0][SLOT_BITS-1:0] tracker_slot;
  logic              fill_full;
  logic [1:0]        fill_tracker_id;
  logic              fill_line_error;
  logic [511:0]      fill_line;
  logic [7:0]        wb_tracker_valid;
  logic [7:0][33:0]  wb_tracker_line;
  logic [3:0]        wb_tracker_count;
  logic [1:0]        wb_buffer_count;
  logic              wb_maint_done;

  pbc_slice_miss #(
    .SLOT_BITS (SLOT_BITS)
  ) u_miss (
    .clk             (clk),
    .rst             (rst),
    .allocate        (r3_go && r3_alloc),
    .allocate_line   (r3_line),
    .allocate_way    (r3_way),
    .allocate_lock   (r3_lock),
    .allocate_read   (r3_bus == 2'd2),
    .allocate_tag    (r3_tag),
    .allocate_bus    (r3_bus),
    .allocate_slot   (r3_slot),
    .release_valid   (r3_go && r3_fill),
    .release_tracker (fill_tracker_id),
    .tracker_valid   (tracker_valid),
    .tracker_line    (tracker_line),
    .tracker_way     (tracker_way),
    .tracker_lock    (tracker_lock),
    .tracker_read    (tracker_read),
    .tracker_tag     (tracker_tag),
    .tracker_bus     (tracker_bus),
    .tracker_slot    (tracker_slot),
    .miss_rd_credit  (miss_rd_credit),
    .miss_rd_valid   (miss_rd_valid),
    .miss_rd_line    (miss_rd_line),
    .miss_rd_tracker (miss_rd_tracker)
  );

  pbc_slice_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (s0_beat_valid),
    .beat_tracker  (s0_beat_tracker),
    .beat_data     (s0_beat_data),
    .beat_last     (s0_beat_last),
    .beat_error    (s0_beat_error),
    .release_valid (r3_go && r3_fill),
    .full          (fill_full),
    .tracker       (fill_tracker_id),
    .error         (fill_line_error),
    .data          (fill_line),
    .fill_credit   (fill_credit)
  );

  pbc_slice_writeback u_writeback (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .allocate       (r3_go && r3_wb),
    .allocate_line  (r3_wb_line),
    .allocate_maint (r3_wb_maint),
    .done           (s0_wb_done),
    .tracker_valid  (wb_tracker_valid),
    .tracker_line   (wb_tracker_line),
    .tracker_count  (wb_tracker_count),
    .maint_done     (wb_maint_done),
    .load           (r5_go && r5_wb),
    .load_line      (r5_wb_line),
    .load_data      (r5_read_data),
    .buffer_count   (wb_buffer_count),
    .miss_wb_credit (miss_wb_credit),
    .miss_wb_valid  (miss_wb_valid),
    .miss_wb_line   (miss_wb_line),
    .miss_wb_data   (miss_wb_data),
    .miss_wb_last   (miss_wb_last)
  );

  // ISSUE
  logic       lookup_valid;
  logic [5:0] lookup_set;
  logic [2:0] tag_buffer_count;

  pbc_slice_issue #(
    .SLOT_BITS (SLOT_BITS)
  ) u_issue (
    .clk                     (clk),
    .rst                     (rst),
    .ready                   (ready),
    .head_valid              (head_valid),
    .head_bus                (head_bus),
    .write_index             (write_index),
    .write_bypass            (write_bypass),
    .write_stored_set        (write_at_issue[5:0]),
    .write_arriving_set      (s0_write_line[5:0]),
    .descriptor_index        (descriptor_index),
    .descriptor_bypass       (descriptor_bypass),
    .descriptor_stored_set   (descriptor_at_issue[5:0]),
    .descriptor_arriving_set (s0_descriptor_word[8:3]),
    .read_index              (read_index),
    .read_bypass             (read_bypass),
    .read_stored_set         (read_at_issue[5:0]),
    .read_arriving_set       (s0_read_line[5:0]),
    .fill_request            (fill_full),
    .fill_set                (tracker_line[fill_tracker_id][5:0]),
    .lookup_fill             (r2_valid && r2_fill),
    .lookup_may_update       (r2_may_update),
    .commit_fill             (r3_valid && r3_fill),
    .commit_tag_update       (r3_go && r3_tag_update),
    .replay                  (r3_replay),
    .replay_wait             (r3_wait && !r3_fill),
    .tag_buffer_count        (tag_buffer_count),
    .issue_valid             (lookup_valid),
    .issue_set               (lookup_set),
    .write_issue             (write_issue),
    .descriptor_issue        (descriptor_issue),
    .read_issue              (read_issue),
    .order_issue             (order_issue),
    .r1_valid                (r1_valid),
    .r1_fill                 (r1_fill),
    .r1_bus                  (r1_bus),
    .r1_slot                 (r1_slot),
    .r1_set                  (r1_set)
  );

  // TAG PIPELINE AND REPLACEMENT STATE
  logic [6:0] plru_row;

  pbc_slice_tag_pipe u_tag_pipe (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_active       (sweep_active),
    .sweep_set          (sweep_set),
    .lookup_valid       (lookup_valid),
    .lookup_set         (lookup_set),
    .r1_valid           (r1_valid),
    .r1_set             (r1_set),
    .r2_valid           (r2_valid),
    .r2_word            (r2_word),
    .update_valid       (r3_go && r3_tag_update),
    .update_set         (r3_line[5:0]),
    .update_way         (r3_way),
    .update_install     (r3_install),
    .update_invalidate  (r3_invalidate),
    .update_set_dirty   (r3_set_dirty),
    .update_clear_dirty (r3_clear_dirty),
    .update_clear_lock  (r3_clear_lock),
    .update_tag         (r3_line[33:6]),
    .update_dirty       (r3_install_dirty),
    .update_lock        (r3_install_lock),
    .buffer_count       (tag_buffer_count)
  );

  pbc_slice_plru u_plru (
    .clk          (clk),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .read_set     (r1_set),
    .read_row     (plru_row),
    .update_valid (r3_go && r3_plru),
    .update_set   (r3_line[5:0]),
    .update_way   (r3_way),
    .update_row   (r3_plru_row)
  );

  // HIT STAGE
  logic [15:0]      pending_valid;
  logic [15:0][5:0] pending_set;
  logic [15:0][2:0] pending_way;

  pbc_slice_lookup #(
    .SLOT_BITS (SLOT_BITS)
  ) u_lookup (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lock_limit         (lock_limit),
    .r1_valid           (r1_valid),
    .r1_fill            (r1_fill),
    .r1_bus             (r1_bus),
    .r1_slot            (r1_slot),
    .r1_set             (r1_set),
    .write_line         (write_at_lookup[33:0]),
    .write_lock         (write_at_lookup[626]),
    .write_full         (write_at_lookup[625:618]),
    .write_any          (write_at_lookup[617:610]),
    .write_data         (write_at_hit[545:34]),
    .write_enables      (write_at_hit[609:546]),
    .descriptor_line    (descriptor_at_lookup[33:0]),
    .descriptor_column  (descriptor_at_lookup[36:34]),
    .descriptor_op      (descriptor_at_lookup[39:37]),
    .descriptor_lock    (descriptor_at_lookup[184]),
    .descriptor_operand (descriptor_at_hit[103:40]),
    .descriptor_compare (descriptor_at_hit[167:104]),
    .descriptor_tag     (descriptor_at_hit[183:168]),
    .read_line          (read_at_lookup[33:0]),
    .read_lock          (read_at_lookup[50]),
    .read_tag           (read_at_hit[49:34]),
    .fill_tracker       (fill_tracker_id),
    .fill_error         (fill_line_error),
    .fill_data          (fill_line),
    .tracker_valid      (tracker_valid),
    .tracker_line       (tracker_line),
    .tracker_way        (tracker_way),
    .tracker_lock       (tracker_lock),
    .tracker_read       (tracker_read),
    .tracker_tag        (tracker_tag),
    .tracker_bus        (tracker_bus),
    .tracker_slot       (tracker_slot),
    .wb_tracker_valid   (wb_tracker_valid),
    .wb_tracker_line    (wb_tracker_line),
    .wb_tracker_count   (wb_tracker_count),
    .wb_buffer_count    (wb_buffer_count),
    .pending_valid      (pending_valid),
    .pending_set        (pending_set),
    .pending_way        (pending_way),
    .r4_go              (r4_go),
    .r4_set             (r4_set),
    .r4_way             (r4_way),
    .r4_pending         (r4_pending),
    .r4_wb              (r4_wb),
    .r5_go              (r5_go),
    .r5_set             (r5_set),
    .r5_way             (r5_way),
    .r5_pending         (r5_pending),
    .r5_wb              (r5_wb),
    .r2_word            (r2_word),
    .plru_row           (plru_row),
    .rsp_line_credit    (rsp_line_credit),
    .rsp_dsc_credit     (rsp_dsc_credit),
    .r2_valid           (r2_valid),
    .r2_fill            (r2_fill),
    .r2_may_update      (r2_may_update),
    .r2_slot            (r2_slot),
    .r3_valid           (r3_valid),
    .r3_go              (r3_go),
    .r3_commit          (r3_commit),
    .r3_replay          (r3_replay),
    .r3_wait            (r3_wait),
    .r3_fill            (r3_fill),
    .r3_bus             (r3_bus),
    .r3_line            (r3_line),
    .r3_way             (r3_way),
    .r3_lock            (r3_lock),
    .r3_alloc           (r3_alloc),
    .r3_evict           (r3_evict),
    .r3_wb              (r3_wb),
    .r3_wb_maint        (r3_wb_maint),
    .r3_wb_line         (r3_wb_line),
    .r3_tag_update      (r3_tag_update),
    .r3_install         (r3_install),
    .r3_invalidate      (r3_invalidate),
    .r3_set_dirty       (r3_set_dirty),
    .r3_clear_dirty     (r3_clear_dirty),
    .r3_clear_lock      (r3_clear_lock),
    .r3_install_dirty   (r3_install_dirty),
    .r3_install_lock    (r3_install_lock),
    .r3_plru            (r3_plru),
    .r3_plru_row        (r3_plru_row),
    .r3_slot            (r3_slot),
    .r3_use             (r3_use),
    .r3_write           (r3_write),
    .r3_pending         (r3_pending),
    .r3_atomic          (r3_atomic),
    .r3_cas             (r3_cas),
    .r3_column          (r3_column),
    .r3_rsp_line        (r3_rsp_line),
    .r3_rsp_dsc         (r3_rsp_dsc),
    .r3_maint_done      (r3_maint_done),
    .r3_status_error    (r3_status_error),
    .r3_tag             (r3_tag),
    .r3_data            (r3_data),
    .r3_enables         (r3_enables),
    .r3_events          (r3_events)
  );

  // PENDING WRITES
  logic [7:0]        drain_valid;
  logic [7:0]        drain_group;
  logic [7:0][7:0]   drain_address;
  logic [7:0][63:0]  drain_data;
  logic [7:0]        match_valid;
  logic [7:0][63:0]  match_data;
  logic [7:0][63:0]  result;

  pbc_slice_pending u_pending (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .entry_valid   (pending_valid),
    .entry_set     (pending_set),
    .entry_way     (pending_way),
    .r3_go         (r3_go),
    .r3_set        (r3_line[5:0]),
    .r3_way        (r3_way),
    .r3_use        (r3_use),
    .r3_write      (r3_write),
    .drain_valid   (drain_valid),
    .drain_group   (drain_group),
    .drain_address (drain_address),
    .drain_data    (drain_data),
    .r4_go         (r4_go),
    .r4_evict      (r4_evict),
    .r4_set        (r4_set),
    .r4_way        (r4_way),
    .match_valid   (match_valid),
    .match_data    (match_data),
    .r5_go         (r5_go),
    .r5_pending    (r5_pending),
    .r5_set        (r5_set),
    .r5_way        (r5_way),
    .result        (result)
  );

  // DATA ARRAY
  pbc_slice_data u_data (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .r3_go           (r3_go),
    .r3_fill         (r3_fill),
    .r3_carry        (r3_fill || (r3_bus != 2'd2)),
    .r3_set          (r3_line[5:0]),
    .r3_way          (r3_way),
    .r3_use          (r3_use),
    .r3_write        (r3_write),
    .r3_pending      (r3_pending),
    .r3_evict        (r3_evict),
    .r3_wb           (r3_wb),
    .r3_wb_line      (r3_wb_line),
    .r3_atomic       (r3_atomic),
    .r3_cas          (r3_cas),
    .r3_column       (r3_column),
    .r3_rsp_line     (r3_rsp_line),
    .r3_rsp_dsc      (r3_rsp_dsc),
    .r3_status_error (r3_status_error),
    .r3_tag          (r3_tag),
    .r3_data         (r3_data),
    .r3_enables      (r3_enables),
    .drain_valid     (drain_valid),
    .drain_group     (drain_group),
    .drain_address   (drain_address),
    .drain_data      (drain_data),
    .match_valid     (match_valid),
    .match_data      (match_data),
    .r4_go           (r4_go),
    .r4_set          (r4_set),
    .r4_way          (r4_way),
    .r4_pending      (r4_pending),
    .r4_evict        (r4_evict),
    .r4_wb           (r4_wb),
    .r4_column       (r4_column),
    .r5_go           (r5_go),
    .r5_fill         (r5_fill),
    .r5_set          (r5_set),
    .r5_way          (r5_way),
    .r5_pending      (r5_pending),
    .r5_wb           (r5_wb),
    .r5_wb_line      (r5_wb_line),
    .r5_atomic       (r5_atomic),
    .r5_cas          (r5_cas),
    .r5_column       (r5_column),
    .r5_rsp_line     (r5_rsp_line),
    .r5_rsp_dsc      (r5_rsp_dsc),
    .r5_status_error (r5_status_error),
    .r5_tag          (r5_tag),
    .r5_data         (r5_data),
    .r5_enables      (r5_enables),
    .r5_read_data    (r5_read_data),
    .r5_stored       (r5_stored),
    .r5_forward      (r5_forward),
    .r5_forward_word (r5_forward_word)
  );

  // FORWARD AND UPDATE
  pbc_slice_update u_update (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .r5_go           (r5_go),
    .r5_fill         (r5_fill),
    .r5_pending      (r5_pending),
    .r5_atomic       (r5_atomic),
    .r5_cas          (r5_cas),
    .r5_column       (r5_column),
    .r5_rsp_line     (r5_rsp_line),
    .r5_rsp_dsc      (r5_rsp_dsc),
    .r5_status_error (r5_status_error),
    .r5_tag          (r5_tag),
    .r5_data         (r5_data),
    .r5_enables      (r5_enables),
    .r5_read_data    (r5_read_data),
    .r5_stored       (r5_stored),
    .r5_forward      (r5_forward),
    .r5_forward_word (r5_forward_word),
    .r4_column       (r4_column),
    .result          (result),
    .r6_go           (r6_go),
    .r6_rsp_line     (r6_rsp_line),
    .r6_rsp_dsc      (r6_rsp_dsc),
    .r6_tag          (r6_tag),
    .r6_status       (r6_status),
    .r6_data         (r6_data),
    .r6_old          (r6_old)
  );

  // OUTPUT REGISTER
  pbc_slice_response u_response (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .r6_go           (r6_go),
    .r6_rsp_line     (r6_rsp_line),
    .r6_rsp_dsc      (r6_rsp_dsc),
    .r6_tag          (r6_tag),
    .r6_status       (r6_status),
    .r6_data         (r6_data),
    .r6_old          (r6_old),
    .r3_go           (r3_go),
    .r3_commit       (r3_commit),
    .r3_bus          (r3_bus),
    .r3_maint_done   (r3_maint_done),
    .r3_events       (r3_events),
    .wb_maint_done   (wb_maint_done),
    .rsp_line_valid  (rsp_line_valid),
    .rsp_line_data   (rsp_line_data),
    .rsp_line_tag    (rsp_line_tag),
    .rsp_line_status (rsp_line_status),
    .rsp_dsc_valid   (rsp_dsc_valid),
    .rsp_dsc_data    (rsp_dsc_data),
    .rsp_dsc_tag     (rsp_dsc_tag),
    .rsp_dsc_status  (rsp_dsc_status),
    .wr_credit       (wr_credit),
    .rd_credit       (rd_credit),
    .dsc_credit      (dsc_credit),
    .maint_done      (maint_done),
    .events          (events)
  );

endmodule
