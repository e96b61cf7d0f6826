// Post ingress that allocates a record, writes it, publishes it in the context and links the old tail.
module qpe_post_ingress #(
  parameter int RECORDS = 1024,
  localparam int BANKS = RECORDS / 256,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int REC_BITS = $clog2(RECORDS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear_done,

  input  logic                  post_valid,
  input  logic [104:0]          post_data,
  output logic                  post_ready,

  input  logic                  alloc_valid,
  input  logic [REC_BITS-1:0]   alloc_record,
  output logic                  alloc_take,

  output logic                  new_push,
  output logic [BANK_BITS-1:0]  new_bank,
  output logic [7:0]            new_addr,
  output logic [63:0]           new_wrid,
  output logic [63:0]           new_link,
  output logic [1:0]            new_tag,
  input  logic [BANKS-1:0]      link_room,
  input  logic [BANKS-1:0]      link_done,
  input  logic [1:0]            link_done_tag [BANKS],
  input  logic [BANKS-1:0]      wrid_done,
  input  logic [1:0]            wrid_done_tag [BANKS],

  output logic                  tail_push,
  output logic [BANK_BITS-1:0]  tail_bank,
  output logic [7:0]            tail_addr,
  output logic [63:0]           tail_link,
  output logic                  tail_read,
  output logic [BANK_BITS-1:0]  tail_read_bank,
  output logic [7:0]            tail_read_addr,
  input  logic                  tail_read_grant,
  input  logic [63:0]           link_rdata [BANKS],

  output logic                  lookup_valid,
  output logic [8:0]            lookup_pair,
  input  logic                  lookup_hit,
  input  logic [2:0]            lookup_way,
  output logic                  prefetch_valid,
  output logic [8:0]            prefetch_pair,

  output logic                  apply_valid,
  output logic [2:0]            apply_way,
  output logic [9:0]            apply_record,
  input  logic                  ctx_state,
  input  logic [23:0]           ctx_ack,
  input  logic                  ctx_ack_valid,
  input  logic [9:0]            ctx_old_tail,
  input  logic                  ctx_list_empty,

  output logic                  pend_valid,
  output logic [8:0]            pend_pair
);

  // POST QUEUE
  logic         queue_valid;
  logic [104:0] queue_head;
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic [2:0]   queue_used_next;

  qpe_fifo #(.WIDTH(105), .DEPTH(4)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (post_valid),
    .push_data  (post_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign queue_used_next = queue_count + 3'(post_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ready <= 1'b0;
    end else begin
      post_ready <= clear_done && (queue_used_next <= 3'd2);
    end
  end

  // STEP 1 AND 2: ALLOCATE AND WRITE THE NEW RECORD
  logic [3:0]          flight_valid;
  logic [3:0]          flight_wrid_done;
  logic [3:0]          flight_link_done;
  logic [8:0]          flight_pair   [4];
  logic [REC_BITS-1:0] flight_record [4];
  logic [23:0]         flight_psn    [4];
  logic [7:0]          flight_opcode [4];
  logic [1:0]          flight_write;
  logic [1:0]          flight_read;
  logic                flight_full;
  logic                flight_pop;

  assign flight_full = flight_valid[flight_write];
  assign new_bank    = alloc_record[BANK_BITS-1:0];
  assign new_addr    = alloc_record[REC_BITS-1:BANK_BITS];

  // The free list offers only banks with room in both buffers, and never the bank of an
  // old-tail update pushed in the same cycle.
  assign new_push   = queue_valid && alloc_valid && !flight_full;
  assign alloc_take = new_push;
  assign queue_pop  = new_push;
  assign new_wrid   = queue_head[63:0];
  assign new_link   = {21'd0, queue_head[104:97], queue_head[96:73], 1'b0, 10'd0};
  assign new_tag    = flight_write;

  // IN-FLIGHT POSTS
  logic [3:0] wrid_seen;
  logic [3:0] link_seen;

  always_comb begin
    wrid_seen = '0;
    link_seen = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wrid_done[b]) begin
        wrid_seen[wrid_done_tag[b]] = 1'b1;
      end
      if (link_done[b]) begin
        link_seen[link_done_tag[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid     <= '0;
      flight_wrid_done <= '0;
      flight_link_done <= '0;
      flight_write     <= '0;
      flight_read      <= '0;
    end else begin
      flight_wrid_done <= flight_wrid_done | wrid_seen;
      flight_link_done <= flight_link_done | link_seen;
      if (new_push) begin
        flight_valid[flight_write]     <= 1'b1;
        flight_wrid_done[flight_write] <= 1'b0;
        flight_link_done[flight_write] <= 1'b0;
        flight_write                   <= flight_write + 2'd1;
      end
      if (flight_pop) begin
        flight_valid[flight_read] <= 1'b0;
        flight_read               <= flight_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_push) begin
      flight_pair[flight_write]   <= queue_head[72:64];
      flight_record[flight_write] <= alloc_record;
      flight_psn[flight_write]    <= queue_head[96:73];
      flight_opcode[flight_write] <= queue_head[104:97];
    end
  end

  // STEP 3: PUBLISH IN THE CONTEXT
  logic       tail_queue_room;
  logic [2:0] tail_queue_count;
  logic       written;

  assign written      = flight_valid[flight_read] && flight_wrid_done[flight_read] &&
                        flight_link_done[flight_read];
  assign lookup_valid = written && tail_queue_room;
  assign lookup_pair  = flight_pair[flight_read];
  assign flight_pop   = lookup_valid && lookup_hit;

  // Early fill for the head while its words are written, or else for the post behind it.
  // Spread posts almost always miss, and one fill after another would cost three cycles a post.
  logic [1:0] prefetch_slot;

  assign prefetch_slot  = lookup_valid ? flight_read + 2'd1 : flight_read;
  assign prefetch_valid = flight_valid[prefetch_slot];
  assign prefetch_pair  = flight_pair[prefetch_slot];

  logic                pa_valid;
  logic [2:0]          pa_way;
  logic [8:0]          pa_pair;
  logic [REC_BITS-1:0] pa_record;
  logic [23:0]         pa_psn;
  logic [7:0]          pa_opcode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pa_valid <= 1'b0;
    end else begin
      pa_valid <= flight_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_pop) begin
      pa_way    <= lookup_way;
      pa_pair   <= flight_pair[flight_read];
      pa_record <= flight_record[flight_read];
      pa_psn    <= flight_psn[flight_read];
      pa_opcode <= flight_opcode[flight_read];
    end
  end

  logic psn_after_ack;

  qpe_psn_after u_acked (
    .a     (pa_psn),
    .b     (ctx_ack),
    .after (psn_after_ack)
  );

  assign apply_valid  = pa_valid;
  assign apply_way    = pa_way;
  assign apply_record = 10'(pa_record);
  assign pend_valid   = pa_valid && (ctx_state || (ctx_ack_valid && !psn_after_ack));
  assign pend_pair    = pa_pair;

  // STEP 4: LINK THE OLD TAIL
  // The link words of the last eight published posts are kept, so linking behind one of
  // them needs no read. Posts to up to a few pairs in any order are covered by that. A
  // record can be published again after it is freed, so the latest match wins.
  localparam int KEPT = 8;

  logic [KEPT-1:0]     last_valid;
  logic [REC_BITS-1:0] last_record [KEPT];
  logic [23:0]         last_psn    [KEPT];
  logic [7:0]          last_opcode [KEPT];
  logic [KEPT-1:0]     last_match;
  logic                tail_forward;
  logic [23:0]         forward_psn;
  logic [7:0]          forward_opcode;
  logic                tail_queue_push;

  // The top record bit is spare when the pool holds 512 records.
  logic unused_high;

  assign unused_high = ctx_old_tail[9];

  for (genvar k = 0; k < KEPT; k++) begin : g_last
    assign last_match[k] = last_valid[k] && (REC_BITS'(ctx_old_tail) == last_record[k]);
  end

  always_comb begin
    forward_psn    = last_psn[KEPT-1];
    forward_opcode = last_opcode[KEPT-1];
    for (int k = KEPT - 2; k >= 0; k--) begin
      if (last_match[k]) begin
        forward_psn    = last_psn[k];
        forward_opcode = last_opcode[k];
      end
    end
  end

  assign tail_forward    = (last_match != '0);
  assign tail_queue_push = pa_valid && !ctx_list_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else if (pa_valid) begin
      last_valid <= {last_valid[KEPT-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pa_valid) begin
      last_record[0] <= pa_record;
      last_psn[0]    <= pa_psn;
      last_opcode[0] <= pa_opcode;
      for (int k = 1; k < KEPT; k++) begin
        last_record[k] <= last_record[k-1];
        last_psn[k]    <= last_psn[k-1];
        last_opcode[k] <= last_opcode[k-1];
      end
    end
  end

  // Tail queue entry: forward (1), opcode (8), PSN (24), new record, old tail.
  localparam int TAIL_ENTRY = 33 + 2 * REC_BITS;

  logic                  tail_valid;
  logic [TAIL_ENTRY-1:0] tail_entry;
  logic                  tail_pop;
  logic [REC_BITS-1:0]   tail_record;
  logic [REC_BITS-1:0]   tail_new;
  logic                  tail_entry_forward;

  qpe_fifo #(.WIDTH(TAIL_ENTRY), .DEPTH(4)) u_tail_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (tail_queue_push),
    .push_data  ({tail_forward, forward_opcode, forward_psn, pa_record, REC_BITS'(ctx_old_tail)}),
    .pop        (tail_pop),
    .head_valid (tail_valid),
    .head_data  (tail_entry),
    .count      (tail_queue_count)
  );

  // One post is being published while another looks up, so keep two entries free.
  assign tail_queue_room = (tail_queue_count <= 3'd2);

  assign tail_record        = tail_entry[REC_BITS-1:0];
  assign tail_new           = tail_entry[2*REC_BITS-1:REC_BITS];
  assign tail_entry_forward = tail_entry[TAIL_ENTRY-1];

  // Old-tail read-modify-write
  // The grant of the old-tail read depends on the walker's late chip enable, so it is
  // taken from a flop. The entry stays at the queue head until its word is in the buffer.
  logic        read_pending;
  logic        read_granted;
  logic        read_data;
  logic        read_held;
  logic [31:0] read_fields;
  logic [31:0] held_fields;
  logic        read_linked;
  logic        word_ready;

  assign tail_bank      = tail_record[BANK_BITS-1:0];
  assign tail_addr      = tail_record[REC_BITS-1:BANK_BITS];
  assign tail_read_bank = tail_bank;
  assign tail_read_addr = tail_addr;
  assign tail_read      = tail_valid && !tail_entry_forward && !read_pending && !read_held;

  assign read_data   = read_pending && read_granted;
  assign read_fields = read_held ? held_fields : link_rdata[tail_bank][42:11];
  assign read_linked = link_rdata[tail_bank][10];
  assign word_ready  = tail_valid && (tail_entry_forward || read_data || read_held);
  assign tail_push   = word_ready && link_room[tail_bank];
  assign tail_pop    = tail_push;
  assign tail_link   = tail_entry_forward
                     ? {21'd0, tail_entry[TAIL_ENTRY-2:2*REC_BITS], 1'b1, 10'(tail_new)}
                     : {21'd0, read_fields, 1'b1, 10'(tail_new)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_granted <= 1'b0;
      read_held    <= 1'b0;
    end else begin
      read_pending <= tail_read;
      read_granted <= tail_read_grant;
      if (tail_push) begin
        read_held <= 1'b0;
      end else if (read_data) begin
        read_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_data && !read_held) begin
      held_fields <= read_fields;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(post_valid && queue_count == 3'd4 && !queue_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_data && read_linked));
  assert property (@(posedge clk) disable iff (!rst_n) !(new_push && tail_push && tail_bank == new_bank));
  assert property (@(posedge clk) disable iff (!rst_n) !(tail_queue_push && tail_queue_count == 3'd4));

endmodule
