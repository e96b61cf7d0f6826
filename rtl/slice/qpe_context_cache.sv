// Eight-entry write-back cache of pair contexts in front of the two context banks.
module qpe_context_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clear_done,

  input  logic        ev_lookup_valid,
  input  logic [8:0]  ev_lookup_pair,
  output logic        ev_hit,
  output logic [2:0]  ev_way,
  input  logic        ev_apply_busy,
  input  logic        ev_apply_valid,
  input  logic [2:0]  ev_apply_way,
  output logic        ev_state,
  output logic [1:0]  ev_cause,
  output logic [3:0]  ev_retry,
  output logic [23:0] ev_ack,
  output logic        ev_ack_valid,
  output logic [10:0] ev_count,
  input  logic        ev_new_state,
  input  logic [1:0]  ev_new_cause,
  input  logic [3:0]  ev_new_retry,
  input  logic [23:0] ev_new_ack,
  input  logic        ev_new_ack_valid,
  input  logic        ev_pend,
  input  logic        pf_lookup_valid,
  input  logic [8:0]  pf_lookup_pair,

  input  logic        po_lookup_valid,
  input  logic [8:0]  po_lookup_pair,
  output logic        po_hit,
  output logic [2:0]  po_way,
  input  logic        po_apply_valid,
  input  logic [2:0]  po_apply_way,
  input  logic [9:0]  po_apply_record,
  output logic        po_state,
  output logic [23:0] po_ack,
  output logic        po_ack_valid,
  output logic [9:0]  po_old_tail,
  output logic        po_list_empty,
  input  logic        po_pend,
  input  logic        post_prefetch_valid,
  input  logic [8:0]  post_prefetch_pair,

  input  logic        wk_lookup_valid,
  input  logic [8:0]  wk_lookup_pair,
  output logic        wk_hit,
  output logic [2:0]  wk_way,
  input  logic [7:0]  wk_pinned,
  input  logic [2:0]  wk_cur_way,
  output logic [9:0]  cur_head,
  output logic [9:0]  cur_tail,
  output logic        cur_given,
  input  logic [2:0]  wk_fields_way,
  output logic        fields_state,
  output logic [1:0]  fields_cause,
  output logic [23:0] fields_ack,
  output logic        fields_ack_valid,
  input  logic [2:0]  wk_next_way,
  output logic [9:0]  next_head,
  output logic [9:0]  next_tail,
  output logic [10:0] next_count,
  output logic        next_given,
  input  logic        wk_apply_valid,
  input  logic [2:0]  wk_apply_way,
  input  logic        wk_apply_link_valid,
  input  logic [9:0]  wk_apply_link,
  input  logic        wk_apply_given,
  input  logic [9:0]  wk_apply_record
);

  localparam int WAYS = 8;

  // Context word: given (63), acknowledge valid (62), acknowledged PSN (61:38), retry count (37:34),
  // outstanding count (33:23), tail (22:13), head (12:3), cause (2:1), state (0).
  localparam int HEAD = 3;
  localparam int TAIL = 13;
  localparam int COUNT = 23;

  logic [63:0] entry [WAYS];
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] filling;
  logic [WAYS-1:0] dirty;
  logic [WAYS-1:0] hint;
  logic [8:0]      tag [WAYS];
  logic            write_back;
  logic [2:0]      write_back_way;
  logic [8:0]      write_back_pair;

  // LOOKUPS
  logic [WAYS-1:0] ev_match;
  logic [WAYS-1:0] po_match;
  logic [WAYS-1:0] wk_match;
  logic [WAYS-1:0] pf_match;
  logic            pf_hit;
  logic [WAYS-1:0] post_prefetch_match;
  logic            post_prefetch_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign ev_match[w] = valid[w] && (tag[w] == ev_lookup_pair);
    assign po_match[w] = valid[w] && (tag[w] == po_lookup_pair);
    assign wk_match[w] = valid[w] && (tag[w] == wk_lookup_pair);
    assign pf_match[w] = valid[w] && (tag[w] == pf_lookup_pair);
    assign post_prefetch_match[w] = valid[w] && (tag[w] == post_prefetch_pair);
  end

  qpe_first_one #(.WIDTH(WAYS)) u_ev_way (.bits(ev_match), .found(ev_hit), .index(ev_way));
  qpe_first_one #(.WIDTH(WAYS)) u_po_way (.bits(po_match), .found(po_hit), .index(po_way));
  qpe_first_one #(.WIDTH(WAYS)) u_wk_way (.bits(wk_match), .found(wk_hit), .index(wk_way));

  assign pf_hit            = (pf_match != '0);
  assign post_prefetch_hit = (post_prefetch_match != '0);

  // READ PORTS
  logic        po_walker_same;

  assign ev_state     = entry[ev_apply_way][0];
  assign ev_cause     = entry[ev_apply_way][2:1];
  assign ev_retry     = entry[ev_apply_way][37:34];
  assign ev_ack       = entry[ev_apply_way][61:38];
  assign ev_ack_valid = entry[ev_apply_way][62];
  assign ev_count     = entry[ev_apply_way][COUNT +: 11];

  // The walker's update lands first, so a post sees the list as the walker leaves it.
  assign po_walker_same = wk_apply_valid && (wk_apply_way == po_apply_way);
  assign po_state       = entry[po_apply_way][0];
  assign po_ack         = entry[po_apply_way][61:38];
  assign po_ack_valid   = entry[po_apply_way][62];
  assign po_old_tail    = entry[po_apply_way][TAIL +: 10];
  assign po_list_empty  = (entry[po_apply_way][COUNT +: 11] == 11'd0) ||
                          (po_walker_same && entry[po_apply_way][COUNT +: 11] == 11'd1);

  assign cur_head      = entry[wk_cur_way][HEAD +: 10];
  assign cur_tail      = entry[wk_cur_way][TAIL +: 10];
  assign cur_given     = entry[wk_cur_way][63];

  assign fields_state     = entry[wk_fields_way][0];
  assign fields_cause     = entry[wk_fields_way][2:1];
  assign fields_ack       = entry[wk_fields_way][61:38];
  assign fields_ack_valid = entry[wk_fields_way][62];
  assign next_head     = entry[wk_next_way][HEAD +: 10];
  assign next_tail     = entry[wk_next_way][TAIL +: 10];
  assign next_count    = entry[wk_next_way][COUNT +: 11];
  assign next_given    = entry[wk_next_way][63];

  // BANK CLEAR
  logic [8:0] clear_count;

  assign clear_done = clear_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // FILL REQUESTS
  // A post or walker miss that has waited 8 cycles goes first. Those misses ask one cycle
  // late from flops, so a request for the pair filled in the cycle before is dropped.
  // A client whose bank takes a write-back in this cycle is passed over. Otherwise a blocked
  // event fill holds the port while the other bank is idle, and the walker gets its fills
  // only once aged, in cycles that the events' bank could have used.
  logic       ev_miss;
  logic       pf_miss;
  logic       po_miss;
  logic       post_prefetch_miss;
  logic       post_repeat;
  logic       post_ask;
  logic       wk_miss;
  logic       po_request;
  logic [8:0] po_request_pair;
  logic       wk_request;
  logic [8:0] wk_request_pair;
  logic       last_fill_valid;
  logic [8:0] last_fill_pair;
  logic       po_want;
  logic       wk_want;
  logic [3:0] po_age;
  logic [3:0] wk_age;
  logic       po_aged;
  logic       wk_aged;
  logic       fill_request;
  logic [8:0] fill_pair;
  logic [1:0] fill_client;
  logic       free_found;
  logic [2:0] free_way;
  logic       fill_grant;
  logic [1:0] bank_writing;

  localparam logic [1:0] CLIENT_EVENT = 2'd0;
  localparam logic [1:0] CLIENT_POST = 2'd1;
  localparam logic [1:0] CLIENT_WALKER = 2'd2;
  localparam logic [1:0] CLIENT_PREFETCH = 2'd3;

  assign ev_miss = ev_lookup_valid && !ev_hit;
  assign pf_miss = pf_lookup_valid && !pf_hit && !(ev_lookup_valid && ev_lookup_pair == pf_lookup_pair);
  assign po_miss = po_lookup_valid && !po_hit;
  assign post_prefetch_miss = post_prefetch_valid && !post_prefetch_hit;
  assign wk_miss = wk_lookup_valid && !wk_hit;
  assign po_aged = po_age[3];
  assign wk_aged = wk_age[3];
  assign po_want = po_request && !(last_fill_valid && last_fill_pair == po_request_pair);

  // Post prefetch
  // The prefetch shares the post request flop, so the fill arbiter sees no new client. A
  // publish miss that already holds the flop gives it up to a prefetch miss for one cycle.
  assign post_repeat = po_request && (po_request_pair == po_lookup_pair);
  assign post_ask    = po_miss && !(post_repeat && post_prefetch_miss);
  assign wk_want = wk_request && !(last_fill_valid && last_fill_pair == wk_request_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      po_request      <= 1'b0;
      wk_request      <= 1'b0;
      last_fill_valid <= 1'b0;
    end else begin
      po_request      <= post_ask || post_prefetch_miss;
      wk_request      <= wk_miss;
      last_fill_valid <= fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    po_request_pair <= post_ask ? po_lookup_pair : post_prefetch_pair;
    wk_request_pair <= wk_lookup_pair;
    last_fill_pair  <= fill_pair;
  end

  assign bank_writing[0] = write_back && !write_back_pair[0];
  assign bank_writing[1] = write_back && write_back_pair[0];

  always_comb begin
    fill_request = 1'b1;
    fill_client  = CLIENT_EVENT;
    fill_pair    = ev_lookup_pair;
    if (po_want && po_aged && !bank_writing[po_request_pair[0]]) begin
      fill_client = CLIENT_POST;
      fill_pair   = po_request_pair;
    end else if (wk_want && wk_aged && !bank_writing[wk_request_pair[0]]) begin
      fill_client = CLIENT_WALKER;
      fill_pair   = wk_request_pair;
    end else if (ev_miss && !bank_writing[ev_lookup_pair[0]]) begin
      fill_client = CLIENT_EVENT;
      fill_pair   = ev_lookup_pair;
    end else if (pf_miss && !bank_writing[pf_lookup_pair[0]]) begin
      fill_client = CLIENT_PREFETCH;
      fill_pair   = pf_lookup_pair;
    end else if (po_want && !bank_writing[po_request_pair[0]]) begin
      fill_client = CLIENT_POST;
      fill_pair   = po_request_pair;
    end else if (wk_want && !bank_writing[wk_request_pair[0]]) begin
      fill_client = CLIENT_WALKER;
      fill_pair   = wk_request_pair;
    end else begin
      fill_request = 1'b0;
    end
  end

  qpe_first_one #(.WIDTH(WAYS)) u_free (.bits(~valid), .found(free_found), .index(free_way));

  assign fill_grant = fill_request && free_found && clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      po_age <= '0;
      wk_age <= '0;
    end else begin
      if (po_want && !(fill_grant && fill_client == CLIENT_POST)) begin
        po_age <= po_aged ? po_age : po_age + 4'd1;
      end else begin
        po_age <= '0;
      end
      if (wk_want && !(fill_grant && fill_client == CLIENT_WALKER)) begin
        wk_age <= wk_aged ? wk_age : wk_age + 4'd1;
      end else begin
        wk_age <= '0;
      end
    end
  end

  // EVICTION
  // Two ways are kept free. A victim proposed a cycle ahead is taken only if nothing meets
  // it in the eviction cycle, and its write-back at the next edge has priority on the bank.
  logic [WAYS-1:0] ev_apply_bits;
  logic [WAYS-1:0] ev_busy_bits;
  logic [WAYS-1:0] po_apply_bits;
  logic [WAYS-1:0] wk_apply_bits;
  logic [WAYS-1:0] held;
  logic [WAYS-1:0] victim_plain;
  logic [WAYS-1:0] victim_any;
  logic [WAYS-1:0] victim_bits;
  logic [3:0]      free_count;
  logic            urgent;
  logic            victim_found;
  logic [2:0]      victim_way;
  logic            proposal_valid;
  logic [2:0]      proposal_way;
  logic            proposal_met;
  logic            evict;

  always_comb begin
    free_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      free_count = free_count + 4'(!valid[w]);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_victim
    assign ev_apply_bits[w] = ev_apply_valid && (ev_apply_way == 3'(w));
    assign ev_busy_bits[w]  = ev_apply_busy && (ev_apply_way == 3'(w));
    assign po_apply_bits[w] = po_apply_valid && (po_apply_way == 3'(w));
    assign wk_apply_bits[w] = wk_apply_valid && (wk_apply_way == 3'(w));
  end

  // Ways that a lookup met in the last cycle are not proposed, so a lookup that keeps
  // waiting on its way cannot hold the proposal on it for good.
  logic [WAYS-1:0] looked_up;
  logic [WAYS-1:0] proposed;

  always_ff @(posedge clk) begin
    looked_up <= (ev_lookup_valid ? ev_match : '0) | (po_lookup_valid ? po_match : '0) |
                 (wk_lookup_valid ? wk_match : '0) | (pf_lookup_valid ? pf_match : '0) |
                 (post_prefetch_valid ? post_prefetch_match : '0);
  end

  // The proposed way is left out of the next proposal, because it is either evicted in this
  // cycle or met. Otherwise the next proposal names the way just evicted, and evictions, and
  // with them fills, come only every second cycle.
  for (genvar w = 0; w < WAYS; w++) begin : g_proposed
    assign proposed[w] = proposal_valid && (proposal_way == 3'(w));
  end

  assign held         = filling | wk_pinned | ev_busy_bits | po_apply_bits | wk_apply_bits | looked_up |
                        proposed;
  assign urgent       = po_aged || wk_aged || wk_want;
  assign victim_any   = valid & ~held;
  assign victim_plain = victim_any & ~hint;
  assign victim_bits  = (victim_plain != '0) ? victim_plain : (urgent ? victim_any : '0);

  // Not-recently-used choice
  logic [WAYS-1:0] recent;
  logic [WAYS-1:0] touched;
  logic            old_found;
  logic [2:0]      old_way;
  logic [2:0]      any_way;

  assign touched = ev_busy_bits | po_apply_bits | wk_apply_bits;

  qpe_first_one #(.WIDTH(WAYS)) u_old (.bits(victim_bits & ~recent), .found(old_found), .index(old_way));
  qpe_first_one #(.WIDTH(WAYS)) u_any (.bits(victim_bits), .found(victim_found), .index(any_way));

  assign victim_way = old_found ? old_way : any_way;

  assign proposal_met = filling[proposal_way] || wk_pinned[proposal_way] || ev_busy_bits[proposal_way] ||
                        po_apply_bits[proposal_way] || wk_apply_bits[proposal_way] ||
                        (ev_lookup_valid && ev_match[proposal_way]) ||
                        (po_lookup_valid && po_match[proposal_way]) ||
                        (wk_lookup_valid && wk_match[proposal_way]) ||
                        (pf_lookup_valid && pf_match[proposal_way]);
  assign evict = proposal_valid && valid[proposal_way] && !proposal_met &&
                 clear_done && (free_count < 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent         <= '0;
      write_back     <= 1'b0;
      proposal_valid <= 1'b0;
    end else begin
      recent         <= ((recent | touched) == '1) ? touched : (recent | touched);
      write_back     <= evict && dirty[proposal_way];
      proposal_valid <= victim_found;
    end
  end

  always_ff @(posedge clk) begin
    proposal_way <= victim_way;
    if (evict) begin
      write_back_way  <= proposal_way;
      write_back_pair <= tag[proposal_way];
    end
  end

  // BANKS
  logic        land_valid;
  logic [2:0]  land_way;
  logic        land_bank;
  logic [63:0] bank_rdata [2];
  logic [63:0] victim_word;

  assign victim_word = entry[write_back_way];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic [63:0] wdata;

    always_comb begin
      ce    = 1'b0;
      we    = 1'b0;
      addr  = clear_count[7:0];
      wdata = '0;
      if (!clear_done) begin
        ce = 1'b1;
        we = 1'b1;
      end else if (write_back && write_back_pair[0] == 1'(b)) begin
        ce    = 1'b1;
        we    = 1'b1;
        addr  = write_back_pair[8:1];
        wdata = victim_word;
      end else if (fill_grant && fill_pair[0] == 1'(b)) begin
        ce   = 1'b1;
        addr = fill_pair[8:1];
      end
    end

    qpe_sram_256x64 u_context (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      land_way  <= free_way;
      land_bank <= fill_pair[0];
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= '0;
      filling <= '0;
      dirty   <= '0;
      hint    <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        if (ev_apply_bits[w] || po_apply_bits[w] || wk_apply_bits[w]) begin
          dirty[w] <= 1'b1;
        end
        if ((ev_pend && ev_apply_bits[w]) || (po_pend && po_apply_bits[w])) begin
          hint[w] <= 1'b1;
        end
        if (wk_lookup_valid && wk_match[w]) begin
          hint[w] <= 1'b0;
        end
      end
      if (land_valid) begin
        filling[land_way] <= 1'b0;
      end
      if (evict) begin
        valid[proposal_way] <= 1'b0;
      end
      if (fill_grant) begin
        valid[free_way]   <= 1'b1;
        filling[free_way] <= 1'b1;
        dirty[free_way]   <= 1'b0;
        hint[free_way]    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      tag[free_way] <= fill_pair;
    end
  end

  // ENTRY UPDATE
  // One event, one walker step and one post can meet on a way in the same cycle.
  // Each owns its fields, and the count takes both the walker's and the post's change.
  for (genvar w = 0; w < WAYS; w++) begin : g_entry
    logic        land_here;
    logic        ev_here;
    logic        po_here;
    logic        wk_here;
    logic [10:0] count_walked;
    logic [9:0]  head_next;
    logic [63:0] merged;
    logic [63:0] entry_next;

    assign land_here = land_valid && (land_way == 3'(w));
    assign ev_here   = ev_apply_bits[w];
    assign po_here   = po_apply_bits[w];
    assign wk_here   = wk_apply_bits[w];

    assign count_walked = entry[w][COUNT +: 11] - 11'(wk_here);

    always_comb begin
      head_next = entry[w][HEAD +: 10];
      if (wk_here && wk_apply_link_valid) begin
        head_next = wk_apply_link;
      end
      if (po_here && count_walked == 11'd0) begin
        head_next = po_apply_record;
      end
    end

    always_comb begin
      merged = entry[w];
      if (ev_here) begin
        merged[0]     = ev_new_state;
        merged[2:1]   = ev_new_cause;
        merged[37:34] = ev_new_retry;
        merged[61:38] = ev_new_ack;
        merged[62]    = ev_new_ack_valid;
      end
      merged[12:3]  = head_next;
      merged[22:13] = po_here ? po_apply_record : entry[w][TAIL +: 10];
      merged[33:23] = count_walked + 11'(po_here);
      merged[63]    = entry[w][63] || (wk_here && wk_apply_given);
    end

    assign entry_next = land_here ? bank_rdata[land_bank] : merged;

    qpe_gated_reg #(.WIDTH(64)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (land_here || ev_here || po_here || wk_here),
      .d       (entry_next),
      .q       (entry[w])
    );

    // CHECKS
    for (genvar other = w + 1; other < WAYS; other++) begin : g_unique
      assert property (@(posedge clk) disable iff (!rst_n)
        !(valid[w] && valid[other] && tag[w] == tag[other]));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      (ev_here || po_here || wk_here) |-> valid[w] && !filling[w] && !land_here);
    assert property (@(posedge clk) disable iff (!rst_n) wk_here |-> entry[w][COUNT +: 11] != 11'd0);

    // A record released without a valid link must still be the tail when its update lands.
    assert property (@(posedge clk) disable iff (!rst_n)
      (wk_here && !wk_apply_link_valid) |-> entry[w][TAIL +: 10] == wk_apply_record &&
                                            entry[w][COUNT +: 11] == 11'd1);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(evict && fill_grant && proposal_way == free_way));
  assert property (@(posedge clk) disable iff (!rst_n) write_back |-> !valid[write_back_way]);
  assert property (@(posedge clk) disable iff (!rst_n) fill_grant |-> !(ev_hit && fill_client == CLIENT_EVENT));

endmodule
