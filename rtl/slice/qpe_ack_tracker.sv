// Event pipeline that applies acknowledges, NAKs, retries and forced errors to the pair context.
module qpe_ack_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [47:0] head_data,
  output logic        head_pop,
  input  logic        next_valid,
  input  logic [11:0] next_fields,

  output logic        lookup_valid,
  output logic [8:0]  lookup_pair,
  input  logic        lookup_hit,
  input  logic [2:0]  lookup_way,
  output logic        prefetch_valid,
  output logic [8:0]  prefetch_pair,

  output logic        apply_busy,
  output logic        apply_valid,
  output logic [2:0]  apply_way,
  input  logic        ctx_state,
  input  logic [1:0]  ctx_cause,
  input  logic [3:0]  ctx_retry,
  input  logic [23:0] ctx_ack,
  input  logic        ctx_ack_valid,
  input  logic [10:0] ctx_count,
  output logic        new_state,
  output logic [1:0]  new_cause,
  output logic [3:0]  new_retry,
  output logic [23:0] new_ack,
  output logic        new_ack_valid,

  input  logic        post_apply_valid,
  input  logic [2:0]  post_apply_way,

  output logic        pend_valid,
  output logic [8:0]  pend_pair,
  output logic [2:0]  pend_way,
  output logic        start_offer,

  output logic        err_valid,
  output logic [47:0] err_data,
  input  logic        err_ready,

  output logic [15:0] drop_count
);

  localparam logic [2:0] TYPE_ACK   = 3'd0;
  localparam logic [2:0] TYPE_NAK   = 3'd1;
  localparam logic [2:0] TYPE_RETRY = 3'd2;
  localparam logic [2:0] TYPE_FORCE = 3'd4;
  localparam logic [2:0] TYPE_READ  = 3'd5;

  localparam logic [1:0] CAUSE_NAK    = 2'd1;
  localparam logic [1:0] CAUSE_RETRY  = 2'd2;
  localparam logic [1:0] CAUSE_FORCED = 2'd3;

  // STAGE 1: LOOKUP AND ISSUE
  logic [2:0]  head_type;
  logic        head_updates;
  logic        head_reports;
  logic        head_unknown;
  logic [2:0]  err_count;
  logic        report_pending;
  logic        err_room;
  logic        issue;

  logic        unused_reserved;

  assign unused_reserved = head_data[0];
  assign head_type    = head_data[47:45];
  assign head_updates = (head_type == TYPE_ACK) || (head_type == TYPE_NAK) ||
                        (head_type == TYPE_RETRY) || (head_type == TYPE_FORCE);
  assign head_reports = (head_type != TYPE_ACK);
  assign head_unknown = !head_updates && (head_type != TYPE_READ);

  // One event sits in stage 2 and one report in its register, so keep two slots free.
  assign err_room = (err_count + 3'(report_pending)) <= 3'd2;

  assign lookup_valid = head_valid && head_updates;
  assign lookup_pair  = head_data[44:36];

  // Early fill for the event behind the head
  logic [2:0] next_type;

  assign next_type      = next_fields[11:9];
  assign prefetch_valid = next_valid && (next_type == TYPE_ACK || next_type == TYPE_NAK ||
                                         next_type == TYPE_RETRY || next_type == TYPE_FORCE);
  assign prefetch_pair  = next_fields[8:0];

  assign issue = head_valid && (!head_reports || err_room) &&
                 (head_type == TYPE_READ || (head_updates && lookup_hit));
  assign head_pop = issue || (head_valid && head_unknown);

  // STAGE 2 REGISTERS
  logic        e2_valid;
  logic [2:0]  e2_type;
  logic [8:0]  e2_pair;
  logic [2:0]  e2_way;
  logic [23:0] e2_psn;
  logic [23:0] e2_psn_before;
  logic [7:0]  e2_synd;
  logic [2:0]  e2_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      e2_type       <= head_type;
      e2_pair       <= head_data[44:36];
      e2_way        <= lookup_way;
      e2_psn        <= head_data[35:12];
      e2_psn_before <= head_data[35:12] - 24'd1;
      e2_synd       <= head_data[11:4];
      e2_limit      <= head_data[3:1];
    end
  end

  // STAGE 2: APPLY
  logic        psn_advances;
  logic [3:0]  retry_next;
  logic        retry_exceeded;
  logic        list_busy;
  logic        drop;
  logic        report;
  logic [47:0] report_data;

  logic        nak_advances;

  qpe_psn_after u_advance (
    .a     (e2_psn),
    .b     (ctx_ack),
    .after (psn_advances)
  );

  qpe_psn_after u_nak_advance (
    .a     (e2_psn_before),
    .b     (ctx_ack),
    .after (nak_advances)
  );

  assign retry_next     = ctx_retry + 4'd1;
  assign retry_exceeded = (retry_next > {1'b0, e2_limit});
  assign list_busy      = (ctx_count != 11'd0) || (post_apply_valid && post_apply_way == e2_way);

  always_comb begin
    new_state     = ctx_state;
    new_cause     = ctx_cause;
    new_retry     = ctx_retry;
    new_ack       = ctx_ack;
    new_ack_valid = ctx_ack_valid;
    apply_valid   = 1'b0;
    pend_valid    = 1'b0;
    drop          = 1'b0;
    report        = 1'b0;
    report_data   = {1'b0, e2_pair, ctx_cause, ctx_retry, 8'd0, e2_psn};

    if (e2_valid) begin
      case (e2_type)
        TYPE_ACK: begin
          if (ctx_state) begin
            drop = 1'b1;
          end else if (!ctx_ack_valid || psn_advances) begin
            new_ack       = e2_psn;
            new_ack_valid = 1'b1;
            new_retry     = 4'd0;
            apply_valid   = 1'b1;
            pend_valid    = list_busy;
          end
        end
        TYPE_NAK: begin
          if (ctx_state) begin
            drop = 1'b1;
          end else begin
            new_state     = 1'b1;
            new_cause     = CAUSE_NAK;
            apply_valid   = 1'b1;
            if (!ctx_ack_valid || nak_advances) begin
              new_ack       = e2_psn_before;
              new_ack_valid = 1'b1;
            end
            pend_valid    = list_busy;
            report        = 1'b1;
            report_data   = {1'b0, e2_pair, CAUSE_NAK, ctx_retry, e2_synd, e2_psn};
          end
        end
        TYPE_RETRY: begin
          if (ctx_state) begin
            drop = 1'b1;
          end else begin
            new_retry   = retry_next;
            apply_valid = 1'b1;
            if (retry_exceeded) begin
              new_state   = 1'b1;
              new_cause   = CAUSE_RETRY;
              pend_valid  = list_busy;
              report      = 1'b1;
              report_data = {1'b0, e2_pair, CAUSE_RETRY, retry_next, 8'd0, e2_psn};
            end
          end
        end
        TYPE_FORCE: begin
          if (ctx_state) begin
            drop = 1'b1;
          end else begin
            new_state   = 1'b1;
            new_cause   = CAUSE_FORCED;
            apply_valid = 1'b1;
            pend_valid  = list_busy;
            report      = 1'b1;
            report_data = {1'b0, e2_pair, CAUSE_FORCED, ctx_retry, 8'd0,
                           ctx_ack_valid ? ctx_ack : 24'hffffff};
          end
        end
        default: begin
          report      = 1'b1;
          report_data = {1'b1, e2_pair, 38'd0};
        end
      endcase
    end
  end

  // An idle walker may start on any event to a pair with records, before the PSN compare.
  assign start_offer = e2_valid && (e2_type != TYPE_READ) && list_busy;
  assign apply_busy  = e2_valid;
  assign apply_way  = e2_way;
  assign pend_pair = e2_pair;
  assign pend_way  = e2_way;

  // ERROR REPORTS
  // Reports wait one cycle in a register. A forced error carries the acknowledged PSN
  // there, or all ones without one, and the increment gives ack + 1 or 0 on the way out.
  logic        err_head_valid;
  logic [47:0] report_q;
  logic        report_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
    end else begin
      report_pending <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      report_q      <= report_data;
      report_forced <= !report_data[47] && (report_data[37:36] == CAUSE_FORCED);
    end
  end

  qpe_fifo #(.WIDTH(48), .DEPTH(4)) u_err_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (report_pending),
    .push_data  ({report_q[47:24], report_forced ? report_q[23:0] + 24'd1 : report_q[23:0]}),
    .pop        (err_head_valid && err_ready),
    .head_valid (err_head_valid),
    .head_data  (err_data),
    .count      (err_count)
  );

  assign err_valid = err_head_valid;

  // DROPPED EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(report_pending && err_count == 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n) e2_valid |-> (e2_type == TYPE_READ || $past(lookup_hit)));

endmodule
