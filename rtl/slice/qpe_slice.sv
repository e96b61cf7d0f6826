// One slice of the queue-pair error-state and flush unit, serving 512 local pairs.
module qpe_slice #(
  parameter int RECORDS = 1024
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         evt_valid,
  input  logic [47:0]  evt_data,
  output logic         evt_ready,

  input  logic         post_valid,
  input  logic [104:0] post_data,
  output logic         post_ready,

  output logic         err_valid,
  output logic [47:0]  err_data,
  input  logic         err_ready,

  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_ready,

  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_credit,

  output logic [15:0]  drop_count
);

  localparam int BANKS = RECORDS / 256;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int REC_BITS = $clog2(RECORDS);

  // Chains are stitched by the flow after synthesis.
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // EVENT QUEUE
  logic        clear_done;
  logic        event_valid;
  logic [47:0] event_data;
  logic        event_pop;
  logic        event_next_valid;
  logic [11:0] event_next_fields;

  qpe_event_queue u_event_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear_done (clear_done),
    .in_valid   (evt_valid),
    .in_data    (evt_data),
    .in_ready   (evt_ready),
    .head_valid (event_valid),
    .head_data  (event_data),
    .head_pop   (event_pop),
    .next_valid (event_next_valid),
    .next_fields (event_next_fields)
  );

  // ACKNOWLEDGE TRACKER
  logic        ev_lookup_valid;
  logic [8:0]  ev_lookup_pair;
  logic        ev_hit;
  logic [2:0]  ev_way;
  logic        ev_apply_busy;
  logic        ev_apply_valid;
  logic [2:0]  ev_apply_way;
  logic        ev_state;
  logic [1:0]  ev_cause;
  logic [3:0]  ev_retry;
  logic [23:0] ev_ack;
  logic        ev_ack_valid;
  logic [10:0] ev_count;
  logic        ev_new_state;
  logic [1:0]  ev_new_cause;
  logic [3:0]  ev_new_retry;
  logic [23:0] ev_new_ack;
  logic        ev_new_ack_valid;
  logic        ev_pend_valid;
  logic [8:0]  ev_pend_pair;
  logic [2:0]  ev_pend_way;
  logic        ev_start_offer;
  logic        ev_direct;
  logic        pf_lookup_valid;
  logic [8:0]  pf_lookup_pair;

  logic        po_apply_valid;
  logic [2:0]  po_apply_way;
  logic [9:0]  po_apply_record;

  qpe_ack_tracker u_ack_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (event_valid),
    .head_data        (event_data),
    .head_pop         (event_pop),
    .next_valid       (event_next_valid),
    .next_fields      (event_next_fields),
    .lookup_valid     (ev_lookup_valid),
    .lookup_pair      (ev_lookup_pair),
    .lookup_hit       (ev_hit),
    .lookup_way       (ev_way),
    .prefetch_valid   (pf_lookup_valid),
    .prefetch_pair    (pf_lookup_pair),
    .apply_busy       (ev_apply_busy),
    .apply_valid      (ev_apply_valid),
    .apply_way        (ev_apply_way),
    .ctx_state        (ev_state),
    .ctx_cause        (ev_cause),
    .ctx_retry        (ev_retry),
    .ctx_ack          (ev_ack),
    .ctx_ack_valid    (ev_ack_valid),
    .ctx_count        (ev_count),
    .new_state        (ev_new_state),
    .new_cause        (ev_new_cause),
    .new_retry        (ev_new_retry),
    .new_ack          (ev_new_ack),
    .new_ack_valid    (ev_new_ack_valid),
    .post_apply_valid (po_apply_valid),
    .post_apply_way   (po_apply_way),
    .pend_valid       (ev_pend_valid),
    .pend_pair        (ev_pend_pair),
    .pend_way         (ev_pend_way),
    .start_offer      (ev_start_offer),
    .err_valid        (err_valid),
    .err_data         (err_data),
    .err_ready        (err_ready),
    .drop_count       (drop_count)
  );

  // POST INGRESS
  logic                 alloc_valid;
  logic [REC_BITS-1:0]  alloc_record;
  logic                 alloc_take;
  logic                 new_push;
  logic [BANK_BITS-1:0] new_bank;
  logic [7:0]           new_addr;
  logic [63:0]          new_wrid;
  logic [63:0]          new_link;
  logic [1:0]           new_tag;
  logic [BANKS-1:0]     link_room;
  logic [BANKS-1:0]     wrid_room;
  logic [BANKS-1:0]     bank_quiet;
  logic [BANKS-1:0]     link_done;
  logic [1:0]           link_done_tag [BANKS];
  logic [BANKS-1:0]     wrid_done;
  logic [1:0]           wrid_done_tag [BANKS];
  logic                 tail_push;
  logic [BANK_BITS-1:0] tail_bank;
  logic [7:0]           tail_addr;
  logic [63:0]          tail_link;
  logic                 tail_read;
  logic [BANK_BITS-1:0] tail_read_bank;
  logic [7:0]           tail_read_addr;
  logic                 tail_read_grant;
  logic [63:0]          link_rdata [BANKS];
  logic [63:0]          wrid_rdata [BANKS];

  logic        po_lookup_valid;
  logic [8:0]  po_lookup_pair;
  logic        po_hit;
  logic [2:0]  po_way;
  logic        po_state;
  logic [23:0] po_ack;
  logic        po_ack_valid;
  logic [9:0]  po_old_tail;
  logic        po_list_empty;
  logic        po_pend_valid;
  logic [8:0]  po_pend_pair;
  logic        post_prefetch_valid;
  logic [8:0]  post_prefetch_pair;

  qpe_post_ingress #(.RECORDS(RECORDS)) u_post_ingress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .post_valid      (post_valid),
    .post_data       (post_data),
    .post_ready      (post_ready),
    .alloc_valid     (alloc_valid),
    .alloc_record    (alloc_record),
    .alloc_take      (alloc_take),
    .new_push        (new_push),
    .new_bank        (new_bank),
    .new_addr        (new_addr),
    .new_wrid        (new_wrid),
    .new_link        (new_link),
    .new_tag         (new_tag),
    .link_room       (link_room),
    .link_done       (link_done),
    .link_done_tag   (link_done_tag),
    .wrid_done       (wrid_done),
    .wrid_done_tag   (wrid_done_tag),
    .tail_push       (tail_push),
    .tail_bank       (tail_bank),
    .tail_addr       (tail_addr),
    .tail_link       (tail_link),
    .tail_read       (tail_read),
    .tail_read_bank  (tail_read_bank),
    .tail_read_addr  (tail_read_addr),
    .tail_read_grant (tail_read_grant),
    .link_rdata      (link_rdata),
    .lookup_valid    (po_lookup_valid),
    .lookup_pair     (po_lookup_pair),
    .lookup_hit      (po_hit),
    .lookup_way      (po_way),
    .prefetch_valid  (post_prefetch_valid),
    .prefetch_pair   (post_prefetch_pair),
    .apply_valid     (po_apply_valid),
    .apply_way       (po_apply_way),
    .apply_record    (po_apply_record),
    .ctx_state       (po_state),
    .ctx_ack         (po_ack),
    .ctx_ack_valid   (po_ack_valid),
    .ctx_old_tail    (po_old_tail),
    .ctx_list_empty  (po_list_empty),
    .pend_valid      (po_pend_valid),
    .pend_pair       (po_pend_pair)
  );

  // FREE LIST
  logic                      release_valid;
  logic [REC_BITS-1:0]       release_record;
  logic                      check_valid;
  logic [REC_BITS-1:0]       check_record;
  logic [2*BANKS-1:0]        write_seen;
  logic [2*BANKS*8-1:0]      write_seen_addr;

  // An old-tail update fills its bank's link buffer slot in the cycle it is pushed, so the
  // new record comes from another bank instead of waiting a cycle.
  logic [BANKS-1:0] tail_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_tail_taken
    assign tail_taken[b] = tail_push && (tail_bank == BANK_BITS'(b));
  end

  qpe_free_list #(.RECORDS(RECORDS)) u_free_list (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bank_room        (link_room & wrid_room & ~tail_taken),
    .bank_quiet       (bank_quiet & ~tail_taken),
    .alloc_valid      (alloc_valid),
    .alloc_record     (alloc_record),
    .alloc_take       (alloc_take),
    .release_valid    (release_valid),
    .release_record   (release_record),
    .check_valid      (check_valid),
    .check_record     (check_record),
    .check_write      (write_seen),
    .check_write_addr (write_seen_addr)
  );

  // RECORD POOL
  logic [BANKS-1:0]     walk_read;
  logic [7:0]           walk_addr;
  logic [BANKS-1:0]     walk_block;
  logic                 walk_stall;
  logic [BANK_BITS-1:0] walk_stall_bank;

  qpe_record_pool #(.RECORDS(RECORDS)) u_record_pool (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .walk_read       (walk_read),
    .walk_addr       (walk_addr),
    .walk_block      (walk_block),
    .walk_stall      (walk_stall),
    .walk_stall_bank (walk_stall_bank),
    .link_rdata      (link_rdata),
    .wrid_rdata      (wrid_rdata),
    .new_push        (new_push),
    .new_bank        (new_bank),
    .new_addr        (new_addr),
    .new_wrid        (new_wrid),
    .new_link        (new_link),
    .new_tag         (new_tag),
    .tail_push       (tail_push),
    .tail_bank       (tail_bank),
    .tail_addr       (tail_addr),
    .tail_link       (tail_link),
    .tail_read       (tail_read),
    .tail_read_bank  (tail_read_bank),
    .tail_read_addr  (tail_read_addr),
    .tail_read_grant (tail_read_grant),
    .link_room       (link_room),
    .wrid_room       (wrid_room),
    .bank_quiet      (bank_quiet),
    .link_done       (link_done),
    .link_done_tag   (link_done_tag),
    .wrid_done       (wrid_done),
    .wrid_done_tag   (wrid_done_tag),
    .write_seen      (write_seen),
    .write_seen_addr (write_seen_addr)
  );

  // CONTEXT CACHE
  logic        wk_lookup_valid;
  logic [8:0]  wk_lookup_pair;
  logic        wk_hit;
  logic [2:0]  wk_way;
  logic [7:0]  wk_pinned;
  logic [2:0]  wk_cur_way;
  logic [9:0]  cur_head;
  logic [9:0]  cur_tail;
  logic        cur_given;
  logic [2:0]  wk_fields_way;
  logic        fields_state;
  logic [1:0]  fields_cause;
  logic [23:0] fields_ack;
  logic        fields_ack_valid;
  logic [2:0]  wk_next_way;
  logic [9:0]  next_head;
  logic [9:0]  next_tail;
  logic [10:0] next_count;
  logic        next_given;
  logic        wk_apply_valid;
  logic [2:0]  wk_apply_way;
  logic        wk_apply_link_valid;
  logic [9:0]  wk_apply_link;
  logic        wk_apply_given;
  logic [9:0]  wk_apply_record;

  qpe_context_cache u_context_cache (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .ev_lookup_valid     (ev_lookup_valid),
    .ev_lookup_pair      (ev_lookup_pair),
    .ev_hit              (ev_hit),
    .ev_way              (ev_way),
    .ev_apply_busy       (ev_apply_busy),
    .ev_apply_valid      (ev_apply_valid),
    .ev_apply_way        (ev_apply_way),
    .ev_state            (ev_state),
    .ev_cause            (ev_cause),
    .ev_retry            (ev_retry),
    .ev_ack              (ev_ack),
    .ev_ack_valid        (ev_ack_valid),
    .ev_count            (ev_count),
    .ev_new_state        (ev_new_state),
    .ev_new_cause        (ev_new_cause),
    .ev_new_retry        (ev_new_retry),
    .ev_new_ack          (ev_new_ack),
    .ev_new_ack_valid    (ev_new_ack_valid),
    .ev_pend             (ev_pend_valid && !ev_direct),
    .pf_lookup_valid     (pf_lookup_valid),
    .pf_lookup_pair      (pf_lookup_pair),
    .po_lookup_valid     (po_lookup_valid),
    .po_lookup_pair      (po_lookup_pair),
    .po_hit              (po_hit),
    .po_way              (po_way),
    .po_apply_valid      (po_apply_valid),
    .po_apply_way        (po_apply_way),
    .po_apply_record     (po_apply_record),
    .po_state            (po_state),
    .po_ack              (po_ack),
    .po_ack_valid        (po_ack_valid),
    .po_old_tail         (po_old_tail),
    .po_list_empty       (po_list_empty),
    .po_pend             (po_pend_valid),
    .post_prefetch_valid (post_prefetch_valid),
    .post_prefetch_pair  (post_prefetch_pair),
    .wk_lookup_valid     (wk_lookup_valid),
    .wk_lookup_pair      (wk_lookup_pair),
    .wk_hit              (wk_hit),
    .wk_way              (wk_way),
    .wk_pinned           (wk_pinned),
    .wk_cur_way          (wk_cur_way),
    .cur_head            (cur_head),
    .cur_tail            (cur_tail),
    .cur_given           (cur_given),
    .wk_fields_way       (wk_fields_way),
    .fields_state        (fields_state),
    .fields_cause        (fields_cause),
    .fields_ack          (fields_ack),
    .fields_ack_valid    (fields_ack_valid),
    .wk_next_way         (wk_next_way),
    .next_head           (next_head),
    .next_tail           (next_tail),
    .next_count          (next_count),
    .next_given          (next_given),
    .wk_apply_valid      (wk_apply_valid),
    .wk_apply_way        (wk_apply_way),
    .wk_apply_link_valid (wk_apply_link_valid),
    .wk_apply_link       (wk_apply_link),
    .wk_apply_given      (wk_apply_given),
    .wk_apply_record     (wk_apply_record)
  );

  // PENDING MAP
  logic       pick_enable;
  logic       map_busy;
  logic       picking;
  logic       pick_valid;
  logic [8:0] pick_pair;
  logic [3:0] hold_valid;
  logic [8:0] hold_pair [4];
  logic       repend_valid;
  logic [8:0] repend_pair;

  qpe_pending_map u_pending_map (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .set_valid   ({repend_valid, po_pend_valid, ev_pend_valid && !ev_direct}),
    .set_pair    ({repend_pair, po_pend_pair, ev_pend_pair}),
    .pick_enable (pick_enable),
    .hold_valid  (hold_valid),
    .hold_pair   (hold_pair),
    .busy        (map_busy),
    .picking     (picking),
    .pick_valid  (pick_valid),
    .pick_pair   (pick_pair)
  );

  // WALKER
  logic         walker_cpl_valid;
  logic [127:0] walker_cpl_data;
  logic         walker_cpl_room;

  qpe_walker #(.RECORDS(RECORDS)) u_walker (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start_offer       (ev_start_offer),
    .start_pair        (ev_pend_pair),
    .start_way         (ev_pend_way),
    .start_taken       (ev_direct),
    .pick_enable       (pick_enable),
    .map_busy          (map_busy),
    .picking           (picking),
    .pick_valid        (pick_valid),
    .pick_pair         (pick_pair),
    .hold_valid        (hold_valid),
    .hold_pair         (hold_pair),
    .repend_valid      (repend_valid),
    .repend_pair       (repend_pair),
    .lookup_valid      (wk_lookup_valid),
    .lookup_pair       (wk_lookup_pair),
    .lookup_hit        (wk_hit),
    .lookup_way        (wk_way),
    .pinned            (wk_pinned),
    .cur_way           (wk_cur_way),
    .cur_head          (cur_head),
    .cur_tail          (cur_tail),
    .cur_given         (cur_given),
    .fields_way        (wk_fields_way),
    .fields_state      (fields_state),
    .fields_cause      (fields_cause),
    .fields_ack        (fields_ack),
    .fields_ack_valid  (fields_ack_valid),
    .next_way          (wk_next_way),
    .next_head         (next_head),
    .next_tail         (next_tail),
    .next_count        (next_count),
    .next_given        (next_given),
    .apply_valid       (wk_apply_valid),
    .apply_way         (wk_apply_way),
    .apply_link_valid  (wk_apply_link_valid),
    .apply_link        (wk_apply_link),
    .apply_given       (wk_apply_given),
    .apply_record      (wk_apply_record),
    .post_apply_valid  (po_apply_valid),
    .post_apply_way    (po_apply_way),
    .post_apply_record (po_apply_record),
    .post_lookup_hit   (po_lookup_valid && po_hit),
    .post_lookup_way   (po_way),
    .walk_read         (walk_read),
    .walk_addr         (walk_addr),
    .walk_block        (walk_block),
    .walk_stall        (walk_stall),
    .walk_stall_bank   (walk_stall_bank),
    .link_rdata        (link_rdata),
    .wrid_rdata        (wrid_rdata),
    .link_write        (write_seen[BANKS-1:0]),
    .link_write_addr   (write_seen_addr[BANKS*8-1:0]),
    .release_valid     (release_valid),
    .release_record    (release_record),
    .check_valid       (check_valid),
    .check_record      (check_record),
    .cpl_room          (walker_cpl_room),
    .cpl_valid         (walker_cpl_valid),
    .cpl_data          (walker_cpl_data)
  );

  // COMPLETION FORMATTER
  qpe_completion_formatter u_formatter (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (walker_cpl_valid),
    .in_data    (walker_cpl_data),
    .in_room    (walker_cpl_room),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_credit (cpl_credit)
  );

endmodule
