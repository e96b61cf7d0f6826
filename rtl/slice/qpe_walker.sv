// List walker that retires acknowledged records and flushes the lists of failed pairs.
module qpe_walker #(
  parameter int RECORDS = 1024,
  localparam int BANKS = RECORDS / 256,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int REC_BITS = $clog2(RECORDS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start_offer,
  input  logic [8:0]           start_pair,
  input  logic [2:0]           start_way,
  output logic                 start_taken,

  output logic                 pick_enable,
  input  logic                 map_busy,
  input  logic                 picking,
  input  logic                 pick_valid,
  input  logic [8:0]           pick_pair,
  output logic [3:0]           hold_valid,
  output logic [8:0]           hold_pair [4],
  output logic                 repend_valid,
  output logic [8:0]           repend_pair,

  output logic                 lookup_valid,
  output logic [8:0]           lookup_pair,
  input  logic                 lookup_hit,
  input  logic [2:0]           lookup_way,
  output logic [7:0]           pinned,
  output logic [2:0]           cur_way,
  input  logic [9:0]           cur_head,
  input  logic [9:0]           cur_tail,
  input  logic                 cur_given,
  output logic [2:0]           fields_way,
  input  logic                 fields_state,
  input  logic [1:0]           fields_cause,
  input  logic [23:0]          fields_ack,
  input  logic                 fields_ack_valid,
  output logic [2:0]           next_way,
  input  logic [9:0]           next_head,
  input  logic [9:0]           next_tail,
  input  logic [10:0]          next_count,
  input  logic                 next_given,
  output logic                 apply_valid,
  output logic [2:0]           apply_way,
  output logic                 apply_link_valid,
  output logic [9:0]           apply_link,
  output logic                 apply_given,
  output logic [9:0]           apply_record,

  input  logic                 post_apply_valid,
  input  logic [2:0]           post_apply_way,
  input  logic [9:0]           post_apply_record,
  input  logic                 post_lookup_hit,
  input  logic [2:0]           post_lookup_way,

  output logic [BANKS-1:0]     walk_read,
  output logic [7:0]           walk_addr,
  input  logic [BANKS-1:0]     walk_block,
  output logic                 walk_stall,
  output logic [BANK_BITS-1:0] walk_stall_bank,
  input  logic [63:0]          link_rdata [BANKS],
  input  logic [63:0]          wrid_rdata [BANKS],
  input  logic [BANKS-1:0]     link_write,
  input  logic [BANKS*8-1:0]   link_write_addr,

  output logic                 release_valid,
  output logic [REC_BITS-1:0]  release_record,
  output logic                 check_valid,
  output logic [REC_BITS-1:0]  check_record,

  input  logic                 cpl_room,
  output logic                 cpl_valid,
  output logic [127:0]         cpl_data
);

  localparam logic [1:0] STATUS_SUCCESS = 2'd0;
  localparam logic [1:0] STATUS_FLUSH = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_NAK = 2'd3;
  localparam logic [6:0] TURN_LAST = 7'd63;

  // CURRENT PAIR
  logic                cur_valid;
  logic                cur_valid_next;
  logic [2:0]          cur_way_next;
  logic [8:0]          cur_pair;
  logic                cur_start;
  logic                cur_empty;
  logic                push_direct;
  logic                cur_state;
  logic [1:0]          cur_cause;
  logic [23:0]         cur_ack;
  logic                cur_ack_valid;
  logic [6:0]          turn_count;
  logic                given_ahead;
  logic                turn_end;
  logic                discard;

  // READ IN FLIGHT AND RETRY
  logic                rd_valid;
  logic [REC_BITS-1:0] rd_record;
  logic                retry_valid;
  logic [REC_BITS-1:0] retry_record;
  logic                stall_wait;

  // NEXT PAIRS
  logic [1:0]          nq_valid;
  logic [1:0]          nq_ready;
  logic [1:0][8:0]     nq_pair;
  logic [1:0][2:0]     nq_way;

  // UPDATE STAGE
  logic                upd_valid;
  logic [8:0]          upd_pair;
  logic [2:0]          upd_way;
  logic [REC_BITS-1:0] upd_record;
  logic [REC_BITS-1:0] upd_link;
  logic                upd_link_valid;
  logic                upd_given;

  // RECORD STAGE
  logic [42:0]          link_word;
  logic [63:0]          wrid_word;
  logic [REC_BITS-1:0]  link;
  logic                 link_valid;
  logic [23:0]          record_psn;
  logic [7:0]           record_opcode;
  logic [9:0]           tail_now;
  logic                 is_tail;
  logic                 turn_full;
  logic                 psn_after_ack;
  logic                 acked;
  logic [1:0]           failure_status;
  logic [1:0]           status;
  logic                 want;
  logic                 give;
  logic                 active;
  logic                 go;
  logic                 complete;
  logic                 stall;
  logic                 stop;
  logic                 hold;
  logic                 follow;
  logic                 end_now;

  // The top record bit is spare when the pool holds 512 records.
  logic unused_high;

  assign unused_high   = ^{cur_head[9], next_head[9], link_word[9], tail_now[9]};

  // Bank select from one-hot flops
  logic [BANKS-1:0] read_select;

  always_comb begin
    link_word = '0;
    wrid_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_word = link_word | (link_rdata[b][42:0] & {43{read_select[b]}});
      wrid_word = wrid_word | (wrid_rdata[b] & {64{read_select[b]}});
    end
  end
  assign link          = link_word[REC_BITS-1:0];
  assign link_valid    = link_word[10];
  assign record_psn    = link_word[34:11];
  assign record_opcode = link_word[42:35];

  // The walker keeps its own copy of the current tail and compares the record with it
  // when the read is issued. A post that publishes in the read's cycle always moves the
  // tail to a new record.
  logic [9:0] cur_tail_copy;
  logic [9:0] tail_next;
  logic       rd_is_tail;
  logic       post_on_cur;
  logic       post_on_next;

  // Whether a post publishes on the current pair is known a cycle ahead from its lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_on_cur <= 1'b0;
    end else begin
      post_on_cur <= post_lookup_hit && cur_valid_next && (post_lookup_way == cur_way_next);
    end
  end

  assign post_on_next = post_apply_valid && (post_apply_way == nq_way[0]);
  assign tail_now     = post_on_cur ? post_apply_record : cur_tail_copy;
  assign is_tail      = rd_is_tail && !post_on_cur;
  assign turn_full    = (turn_count == TURN_LAST) && nq_ready[0];

  qpe_psn_after u_acked (
    .a     (record_psn),
    .b     (cur_ack),
    .after (psn_after_ack)
  );

  assign acked = cur_ack_valid && !psn_after_ack;

  always_comb begin
    case (cur_cause)
      2'd1:    failure_status = STATUS_NAK;
      2'd2:    failure_status = STATUS_RETRY;
      default: failure_status = STATUS_FLUSH;
    endcase
  end

  always_comb begin
    want   = 1'b1;
    give   = 1'b0;
    status = STATUS_SUCCESS;
    if (!cur_state) begin
      want = acked;
    end else if (given_ahead) begin
      status = STATUS_FLUSH;
    end else if (!acked) begin
      status = failure_status;
      give   = 1'b1;
    end
  end

  assign active   = rd_valid && !discard;
  assign go       = active && cpl_room;
  assign hold     = active && !cpl_room;
  assign complete = go && want && (is_tail || link_valid);
  assign stall    = go && want && !is_tail && !link_valid && !turn_full;
  assign stop     = go && !want && !is_tail && !turn_full;
  assign end_now  = go && (is_tail || turn_full);

  // NEXT-RECORD LOOP
  // This is the one path from a record bank back to a record bank: link select, next
  // address and the chip enable of the next record's bank only.
  logic                turn_over;
  logic                switch_ready;
  logic                issue;
  logic [REC_BITS-1:0] issue_record;
  logic                issue_blocked;
  logic                issue_from_retry;
  logic                issue_start;

  // A valid link already means the record is not the tail, so the loop skips the compare.
  assign follow       = go && !turn_full && link_valid;
  assign turn_over    = cur_valid && (end_now || turn_end || cur_empty);
  assign switch_ready = (turn_over || !cur_valid) && nq_ready[0];

  always_comb begin
    issue            = 1'b0;
    issue_record     = link;
    issue_from_retry = 1'b0;
    issue_start      = 1'b0;
    if (follow) begin
      issue = 1'b1;
    end else if (switch_ready) begin
      issue        = (next_count != 11'd0);
      issue_record = next_head[REC_BITS-1:0];
    end else if (turn_over) begin
      issue = 1'b0;
    end else if (retry_valid && cpl_room && !stall_wait) begin
      issue            = 1'b1;
      issue_record     = retry_record;
      issue_from_retry = 1'b1;
    end else if (cur_valid && cur_start) begin
      issue        = 1'b1;
      issue_record = cur_head[REC_BITS-1:0];
      issue_start  = 1'b1;
    end
  end

  always_comb begin
    if (switch_ready) begin
      tail_next = post_on_next ? post_apply_record : next_tail;
    end else if (cur_start) begin
      tail_next = post_on_cur ? post_apply_record : cur_tail;
    end else begin
      tail_next = tail_now;
    end
  end

  assign issue_blocked = walk_block[issue_record[BANK_BITS-1:0]];

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    assign walk_read[b] = issue && !issue_blocked && (issue_record[BANK_BITS-1:0] == BANK_BITS'(b));
  end

  assign walk_addr       = issue_record[REC_BITS-1:BANK_BITS];
  assign walk_stall      = stall_wait;
  assign walk_stall_bank = retry_record[BANK_BITS-1:0];

  // STALL ON A MISSING LINK
  // A stalled walker leaves the record's bank to post ingress, which must read the old
  // tail before it can write the link, and re-reads only once a link write reaches it.
  logic stall_written;
  logic read_written;
  logic retry_written;

  always_comb begin
    read_written  = 1'b0;
    retry_written = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (link_write[b] && rd_record[BANK_BITS-1:0] == BANK_BITS'(b) &&
          link_write_addr[b*8 +: 8] == rd_record[REC_BITS-1:BANK_BITS]) begin
        read_written = 1'b1;
      end
      if (link_write[b] && retry_record[BANK_BITS-1:0] == BANK_BITS'(b) &&
          link_write_addr[b*8 +: 8] == retry_record[REC_BITS-1:BANK_BITS]) begin
        retry_written = 1'b1;
      end
    end
  end

  assign stall_written = stall ? read_written : retry_written;

  // DIRECT START
  // An idle walker takes the pair of an event with a nonempty list at once, and that
  // pair's pending bit is then left clear. While pairs wait in the pending map, the walker
  // takes at most one event's pair in this way, or straight into a next slot, between two
  // picks of the map. The event's pair still holds its context, which keeps a flush of
  // short lists at one record per cycle.
  logic idle;
  logic start_direct;
  logic direct_turn;
  logic direct_ok;

  assign direct_ok = !map_busy || direct_turn;

  // A pick in progress saw the holds of the last cycle, so no direct start meets it.
  assign idle         = !cur_valid && !upd_valid && (nq_valid == 2'b00) && !picking;
  assign start_direct = idle && start_offer && direct_ok;
  assign start_taken  = start_direct || push_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_turn <= 1'b1;
    end else if (pick_valid) begin
      direct_turn <= 1'b1;
    end else if (start_taken && map_busy) begin
      direct_turn <= 1'b0;
    end
  end

  // PAIR AND READ STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid   <= 1'b0;
      cur_start   <= 1'b0;
      cur_empty   <= 1'b0;
      turn_end    <= 1'b0;
      discard     <= 1'b0;
      rd_valid    <= 1'b0;
      retry_valid <= 1'b0;
      stall_wait  <= 1'b0;
    end else begin
      rd_valid <= issue && !issue_blocked;
      if (stall) begin
        stall_wait <= !stall_written;
      end else if (stall_written) begin
        stall_wait <= 1'b0;
      end
      if (turn_over || switch_ready) begin
        cur_valid   <= switch_ready;
        cur_start   <= 1'b0;
        cur_empty   <= switch_ready && (next_count == 11'd0);
        turn_end    <= 1'b0;
        discard     <= 1'b0;
        retry_valid <= switch_ready && issue && issue_blocked;
      end else if (start_direct) begin
        cur_valid   <= 1'b1;
        cur_start   <= 1'b1;
        cur_empty   <= 1'b0;
      end else begin
        if (issue_start) begin
          cur_start <= 1'b0;
        end
        if (stop) begin
          turn_end <= 1'b1;
          discard  <= follow && !issue_blocked;
        end
        if (stall || hold || (issue && issue_blocked)) begin
          retry_valid <= 1'b1;
        end else if (issue_from_retry) begin
          retry_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_record <= issue_record;
      for (int b = 0; b < BANKS; b++) begin
        read_select[b] <= (issue_record[BANK_BITS-1:0] == BANK_BITS'(b));
      end
    end
    cur_tail_copy <= tail_next;
    rd_is_tail    <= (issue_record == tail_next[REC_BITS-1:0]);
    if (stall || hold) begin
      retry_record <= rd_record;
    end else if (issue && issue_blocked) begin
      retry_record <= issue_record;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_over || switch_ready) begin
      cur_pair    <= nq_pair[0];
      cur_way     <= nq_way[0];
      turn_count  <= '0;
      given_ahead <= next_given;
    end else if (start_direct) begin
      cur_pair   <= start_pair;
      cur_way    <= start_way;
      turn_count <= '0;
    end else begin
      if (issue_start) begin
        given_ahead <= cur_given;
      end else if (complete && give) begin
        given_ahead <= 1'b1;
      end
      if (complete) begin
        turn_count <= turn_count + 7'd1;
      end
    end
  end

  // PAIR FIELDS
  // State, cause and acknowledge of the pair that is current after the edge, from flops.
  // They may lag an event by one cycle. The acknowledged PSN only moves forward, so the
  // lag can end a walk early but never changes a status.
  assign fields_way = switch_ready ? nq_way[0] : cur_way;

  always_ff @(posedge clk) begin
    cur_state     <= fields_state;
    cur_cause     <= fields_cause;
    cur_ack       <= fields_ack;
    cur_ack_valid <= fields_ack_valid;
  end

  // A turn cut short for other pairs puts its own pair back in the pending map.
  assign repend_valid = cur_valid && go && turn_full && !is_tail;
  assign repend_pair  = cur_pair;

  // UPDATE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      upd_pair       <= cur_pair;
      upd_way        <= cur_way;
      upd_record     <= rd_record;
      upd_link       <= link;
      upd_link_valid <= link_valid && !is_tail;
      upd_given      <= give;
    end
  end

  assign apply_valid      = upd_valid;
  assign apply_way        = upd_way;
  assign apply_link_valid = upd_link_valid;
  assign apply_link       = 10'(upd_link);
  assign apply_given      = upd_given;
  assign apply_record     = 10'(upd_record);
  assign release_valid    = upd_valid;
  assign release_record   = upd_record;
  assign check_valid      = complete;
  assign check_record     = rd_record;

  // COMPLETION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= complete;
    end
  end

  qpe_gated_reg #(.WIDTH(128)) u_completion (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (complete),
    .d       ({2'b00, status, cur_pair, 2'b00, record_opcode, record_psn, 17'd0, wrid_word}),
    .q       (cpl_data)
  );

  // NEXT PAIRS
  logic       lookup_slot;
  logic [1:0] nq_count;
  logic [1:0] seen_ready;
  logic [1:0][2:0] seen_way;
  logic [1:0] kept_valid;
  logic [1:0] kept_ready;
  logic [1:0][8:0] kept_pair;
  logic [1:0][2:0] kept_way;
  logic       push_slot;

  assign nq_count    = 2'(nq_valid[0]) + 2'(nq_valid[1]);
  assign pick_enable = (3'(nq_count) + 3'(picking) + 3'(push_direct)) < 3'd2;

  assign lookup_slot  = !(nq_valid[0] && !nq_ready[0]);
  assign lookup_valid = (nq_valid[0] && !nq_ready[0]) || (nq_valid[1] && !nq_ready[1]);
  assign lookup_pair  = nq_pair[lookup_slot];
  assign next_way     = nq_way[0];

  // Lookup hit, promotion, new entry
  always_comb begin
    seen_ready = nq_ready;
    seen_way   = nq_way;
    if (lookup_valid && lookup_hit) begin
      seen_ready[lookup_slot] = 1'b1;
      seen_way[lookup_slot]   = lookup_way;
    end
    if (switch_ready) begin
      kept_valid = {1'b0, nq_valid[1]};
      kept_ready = {1'b0, seen_ready[1]};
      kept_pair  = '{nq_pair[1], nq_pair[1]};
      kept_way   = '{seen_way[1], seen_way[1]};
    end else begin
      kept_valid = nq_valid;
      kept_ready = seen_ready;
      kept_pair  = nq_pair;
      kept_way   = seen_way;
    end
    push_slot = kept_valid[0];
  end

  // An event to a pair with records may take a free next slot directly, already pinned,
  // so a walker that has caught up with the events does not run dry.
  logic offer_held;

  assign offer_held  = (cur_valid && cur_pair == start_pair) || (upd_valid && upd_pair == start_pair) ||
                       (nq_valid[0] && nq_pair[0] == start_pair) ||
                       (nq_valid[1] && nq_pair[1] == start_pair);
  assign push_direct = start_offer && !start_direct && !offer_held && !pick_valid && direct_ok &&
                       (2'(kept_valid[0]) + 2'(kept_valid[1]) + 2'(picking)) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nq_valid <= '0;
      nq_ready <= '0;
    end else begin
      nq_valid <= kept_valid;
      nq_ready <= kept_ready;
      if (pick_valid || push_direct) begin
        nq_valid[push_slot] <= 1'b1;
        nq_ready[push_slot] <= push_direct;
      end
    end
  end

  always_ff @(posedge clk) begin
    nq_pair <= kept_pair;
    nq_way  <= kept_way;
    if (pick_valid) begin
      nq_pair[push_slot] <= pick_pair;
    end else if (push_direct) begin
      nq_pair[push_slot] <= start_pair;
      nq_way[push_slot]  <= start_way;
    end
  end

  // HOLDS AND PINS
  assign hold_valid   = {nq_valid[1], nq_valid[0], upd_valid, cur_valid};
  assign hold_pair[0] = cur_pair;
  assign hold_pair[1] = upd_pair;
  assign hold_pair[2] = nq_pair[0];
  assign hold_pair[3] = nq_pair[1];

  // Pins for the next cycle come from the next state. The current pair stays pinned one
  // cycle longer, which covers the way of its last update.
  logic [7:0] pins_next;

  always_comb begin
    if (turn_over || switch_ready) begin
      cur_valid_next = switch_ready;
      cur_way_next   = nq_way[0];
    end else if (start_direct) begin
      cur_valid_next = 1'b1;
      cur_way_next   = start_way;
    end else begin
      cur_valid_next = cur_valid;
      cur_way_next   = cur_way;
    end
  end

  always_comb begin
    pins_next = '0;
    if (cur_valid_next) begin
      pins_next[cur_way_next] = 1'b1;
    end
    if (cur_valid) begin
      pins_next[cur_way] = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      if (kept_ready[k]) begin
        pins_next[kept_way[k]] = 1'b1;
      end
    end
    if (push_direct) begin
      pins_next[start_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pinned <= '0;
    end else begin
      pinned <= pins_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) rd_valid |-> cur_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    cur_valid |-> post_on_cur == (post_apply_valid && post_apply_way == cur_way));
  assert property (@(posedge clk) disable iff (!rst_n) go |-> !(is_tail && link_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && retry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) complete |-> !(upd_valid && upd_record == rd_record));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_valid && nq_count == 2'd2));

endmodule
