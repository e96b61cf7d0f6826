`timescale 1ns / 1ps

module qpe_tb_scoreboard
  import qpe_tb_pkg::*;
(
  input logic              core_clk,
  input logic              db_clk,
  input logic              core_rst_n,
  input logic              db_rst_n,
  input logic              evt_valid,
  input logic [63:0]       evt_data,
  input logic              evt_ready,
  input logic              db_valid,
  input logic [127:0]      db_data,
  input logic              db_credit,
  input logic [3:0]        cpl_valid,
  input logic [3:0][127:0] cpl_data,
  input logic [3:0]        cpl_credit
);

  typedef struct {
    logic [63:0] wr_id;
    logic [23:0] psn;
    logic [7:0]  opcode;
    int          epoch;       // doorbell reset epoch of the post
    int          seq;         // post number within its epoch
    int          group;       // doorbell reset that may have discarded it, 0 when certain
    bit          held;        // posted before a core reset that has not been resolved
  } record_t;

  typedef struct {
    logic [10:0]  pair;
    logic [127:0] word;
  } response_t;

  localparam int MAX_FAILS = 20;

  // PAIR MODEL
  record_t     lists [PAIRS][$];
  bit          pair_error [PAIRS];
  logic [1:0]  pair_cause [PAIRS];
  bit          pair_given [PAIRS];
  bit          ack_valid [PAIRS];
  logic [23:0] ack_psn [PAIRS];
  logic [3:0]  retry_count [PAIRS];
  logic [38:0] error_record [PAIRS];
  logic [2:0]  retry_limit;
  logic [15:0] drop_count [4];
  logic [15:0] unknown_count;

  response_t    error_reads [$];
  logic [127:0] counter_reads [$];
  bit           completed_ids [logic [63:0]];

  // DIRECTED CHECK TRACES
  string       status_trace [PAIRS];
  longint      pair_last_edge [PAIRS];

  // PIN STATE
  longint core_edge = 0;
  longint db_edge = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     db_low_edges = 0;
  int     db_high_edges = 0;
  bit     core_watching = 0;
  bit     db_watching = 0;
  bit     core_clearing = 0;
  int     core_resets = 0;
  int     db_resets = 0;
  longint core_reset_db_edge = 0;
  int     db_resets_at_core_reset = 0;
  int     last_clear_cycles = 0;

  // DOORBELL CREDITS
  int db_credits = 0;
  int db_credits_seen = 0;
  int db_epoch = 0;
  int db_post_seq = 0;
  int doubt_groups = 0;
  int group_max_present [int];
  int group_min_absent [int];

  // LANES
  int     lane_credits [4];
  longint lane_words [4];
  longint lane_last_edge [4];
  bit     lane0_last_response = 0;
  longint lane0_response_repeats = 0;   // responses right behind another response

  // STATISTICS
  int     fail_count = 0;
  longint events_accepted = 0;
  longint event_offers = 0;
  longint last_event_edge = 0;
  longint posts_accepted = 0;
  longint completions = 0;
  longint responses = 0;

  initial begin
    clear_pairs();
    for (int lane = 0; lane < 4; lane++) begin
      lane_credits[lane] = 0;
      lane_words[lane] = 0;
      lane_last_edge[lane] = 0;
    end
  end

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL: stopped after %0d errors", fail_count);
      $finish;
    end
  endfunction

  function automatic void clear_pairs();
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_error[pair] = 0;
      pair_cause[pair] = CAUSE_NONE;
      pair_given[pair] = 0;
      ack_valid[pair] = 0;
      ack_psn[pair] = 24'd0;
      retry_count[pair] = 4'd0;
      error_record[pair] = 39'd0;
    end
    retry_limit = 3'd7;
    for (int slice = 0; slice < 4; slice++) drop_count[slice] = 16'd0;
    unknown_count = 16'd0;
  endfunction

  function automatic logic [15:0] saturate(logic [15:0] count);
    return count == 16'hffff ? count : count + 16'd1;
  endfunction

  // QUERIES FOR THE STIMULUS
  function automatic int outstanding(int pair);
    return lists[pair].size();
  endfunction

  function automatic int open_work();
    int count;
    count = error_reads.size() + counter_reads.size();
    for (int pair = 0; pair < PAIRS; pair++) begin
      foreach (lists[pair][index]) begin
        if (lists[pair][index].group == 0) count++;
      end
    end
    return count;
  endfunction

  function automatic int slice_records(int slice);
    int count;
    count = 0;
    for (int pair = slice; pair < PAIRS; pair += 4) count += lists[pair].size();
    return count;
  endfunction

  // The pair's newest record that has left the doorbell FIFO, or -1
  function automatic int newest_delivered(int pair);
    int newest;
    newest = -1;
    foreach (lists[pair][index])
      if (lists[pair][index].epoch == db_epoch && lists[pair][index].seq < db_credits_seen - FIFO_ENTRIES) newest = index;
    return newest;
  endfunction

  function automatic logic [23:0] delivered_psn(int pair, int index);
    return lists[pair][index].psn;
  endfunction

  function automatic logic [23:0] last_psn(int pair);
    return lists[pair].size() == 0 ? 24'd0 : lists[pair][lists[pair].size() - 1].psn;
  endfunction

  // EVENTS
  function automatic void apply_event(logic [63:0] word);
    logic [3:0]  kind;
    logic [10:0] pair;
    logic [23:0] psn;
    logic [7:0]  synd;
    int          slice;

    kind = word[63:60];
    pair = word[58:48];
    psn = word[47:24];
    synd = word[23:16];
    slice = int'(pair[1:0]);

    case (kind)
      EVT_ACK: begin
        if (pair_error[pair]) begin
          drop_count[slice] = saturate(drop_count[slice]);
        end else if (!ack_valid[pair] || psn_after(psn, ack_psn[pair])) begin
          ack_valid[pair] = 1;
          ack_psn[pair] = psn;
          retry_count[pair] = 4'd0;
        end
      end

      EVT_NAK: begin
        if (pair_error[pair]) begin
          drop_count[slice] = saturate(drop_count[slice]);
        end else begin
          if (!ack_valid[pair] || psn_after(psn - 24'd1, ack_psn[pair])) begin
            ack_valid[pair] = 1;
            ack_psn[pair] = psn - 24'd1;
          end
          fail_pair(pair, CAUSE_NAK, synd, psn);
        end
      end

      EVT_RETRY: begin
        if (pair_error[pair]) begin
          drop_count[slice] = saturate(drop_count[slice]);
        end else begin
          retry_count[pair] = retry_count[pair] + 4'd1;
          if (retry_count[pair] > {1'b0, retry_limit}) fail_pair(pair, CAUSE_RETRY, 8'd0, psn);
        end
      end

      EVT_RETRY_LIMIT: retry_limit = word[2:0];

      EVT_FORCE_ERROR: begin
        if (pair_error[pair]) begin
          drop_count[slice] = saturate(drop_count[slice]);
        end else begin
          fail_pair(pair, CAUSE_FORCED, 8'd0, ack_valid[pair] ? ack_psn[pair] + 24'd1 : 24'd0);
        end
      end

      EVT_READ_ERROR: begin
        response_t response;
        response.pair = pair;
        response.word = {KIND_ERROR_RECORD, 2'd0, pair, 74'd0, error_record[pair]};
        error_reads.push_back(response);
      end

      EVT_READ_COUNTERS: begin
        counter_reads.push_back({KIND_COUNTERS, 46'd0, drop_count[3], drop_count[2], drop_count[1],
                                 drop_count[0], unknown_count});
      end

      default: unknown_count = saturate(unknown_count);
    endcase
  endfunction

  function automatic void fail_pair(logic [10:0] pair, logic [1:0] cause, logic [7:0] synd, logic [23:0] psn);
    pair_error[pair] = 1;
    pair_cause[pair] = cause;
    error_record[pair] = {1'b1, cause, retry_count[pair], synd, psn};
  endfunction

  // POSTS AND DOORBELL CREDITS
  function automatic void accept_post(logic [127:0] word);
    record_t record;
    logic [10:0] pair;

    if (db_credits == 0) fail("a post was sent without a doorbell credit");
    else db_credits--;

    pair = word[74:64];
    record.wr_id = word[63:0];
    record.psn = word[98:75];
    record.opcode = word[106:99];
    record.epoch = db_epoch;
    record.seq = db_post_seq;
    record.group = 0;
    record.held = 0;
    db_post_seq++;
    lists[pair].push_back(record);
    posts_accepted++;
  endfunction

  // Posts that had not left the FIFO when the doorbell reset came may be discarded. They stay in the lists,
  // marked with the reset, until a completion or the end of the run shows which ones were delivered.
  function automatic void doorbell_reset();
    int confirmed;

    if (db_watching) begin
      int doubtful;
      confirmed = db_credits_seen - FIFO_ENTRIES;
      doubt_groups++;
      doubtful = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        foreach (lists[pair][index]) begin
          if (lists[pair][index].epoch == db_epoch && lists[pair][index].seq >= confirmed
              && lists[pair][index].group == 0) begin
            lists[pair][index].group = doubt_groups;
            doubtful++;
          end
        end
      end
      $display("doorbell reset %0d: %0d open posts may be discarded", doubt_groups, doubtful);
    end

    db_epoch++;
    db_post_seq = 0;
    db_credits_seen = 0;
    db_credits = 0;
    db_watching = 1;
    db_resets++;
  endfunction

  function automatic void note_present(record_t record);
    if (!group_max_present.exists(record.group) || group_max_present[record.group] < record.seq)
      group_max_present[record.group] = record.seq;
  endfunction

  function automatic void note_absent(record_t record);
    if (!group_min_absent.exists(record.group) || group_min_absent[record.group] > record.seq)
      group_min_absent[record.group] = record.seq;
  endfunction

  // CORE RESET
  function automatic void core_reset();
    clear_pairs();
    for (int pair = 0; pair < PAIRS; pair++) begin
      foreach (lists[pair][index]) lists[pair][index].held = 1;
    end
    error_reads.delete();
    counter_reads.delete();
    for (int lane = 0; lane < 4; lane++) lane_credits[lane] = 0;
    core_watching = 1;
    core_clearing = 1;
    core_resets++;
    core_reset_db_edge = db_edge;
    db_resets_at_core_reset = db_resets;
  endfunction

  // Posts read out of the FIFO before the core reset were lost with the slices. No post leaves the FIFO
  // during the clear, so the credits counted by its end give exactly how many were read out.
  function automatic void resolve_held();
    int left;
    record_t kept [$];

    int kept_count;
    int lost_count;

    left = db_credits_seen - FIFO_ENTRIES;
    kept_count = 0;
    lost_count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      kept.delete();
      foreach (lists[pair][index]) begin
        if (!lists[pair][index].held) begin
          kept.push_back(lists[pair][index]);
        end else if (lists[pair][index].epoch == db_epoch && lists[pair][index].seq >= left) begin
          kept.push_back(lists[pair][index]);
          kept[kept.size() - 1].held = 0;
          kept_count++;
        end else begin
          lost_count++;
        end
      end
      lists[pair] = kept;
    end
    $display("core reset %0d: the clear took %0d cycles, %0d open posts were still in the FIFO and %0d were lost",
             core_resets, last_clear_cycles, kept_count, lost_count);
  endfunction

  // LANE WORDS
  function automatic void check_word(int lane, logic [127:0] word);
    case (word[127:126])
      KIND_COMPLETION: check_completion(lane, word);
      KIND_ERROR_RECORD: begin
        if (lane != 0) fail($sformatf("lane %0d carries an error record response %h", lane, word));
        else check_error_response(word);
      end
      KIND_COUNTERS: begin
        if (lane != 0) fail($sformatf("lane %0d carries a counter response %h", lane, word));
        else check_counter_response(word);
      end
      default: fail($sformatf("lane %0d carries a word of kind 3: %h", lane, word));
    endcase
  endfunction

  function automatic void check_completion(int lane, logic [127:0] word);
    logic [10:0]  pair;
    logic [63:0]  wr_id;
    logic [1:0]   status;
    logic [127:0] expected;
    record_t      head;
    bit           allowed;
    int           found;

    pair = word[123:113];
    wr_id = word[63:0];
    if (int'(pair[1:0]) != lane)
      fail($sformatf("completion of pair %0d arrives on lane %0d: %h", pair, lane, word));

    while (lists[pair].size() > 0 && lists[pair][0].group != 0 && lists[pair][0].wr_id != wr_id) begin
      note_absent(lists[pair][0]);
      void'(lists[pair].pop_front());
    end

    if (lists[pair].size() == 0 || lists[pair][0].wr_id != wr_id) begin
      found = -1;
      foreach (lists[pair][index]) if (found < 0 && lists[pair][index].wr_id == wr_id) found = index;
      if (found > 0) begin
        fail($sformatf("lane %0d pair %0d: wr_id %h completes while wr_id %h, posted earlier, is still open: %h",
                       lane, pair, wr_id, lists[pair][0].wr_id, word));
        lists[pair].delete(found);
      end else if (completed_ids.exists(wr_id)) begin
        fail($sformatf("lane %0d pair %0d: wr_id %h completes a second time: %h", lane, pair, wr_id, word));
      end else begin
        fail($sformatf("lane %0d pair %0d: completion of a record that was never posted to it: %h",
                       lane, pair, word));
      end
      return;
    end

    head = lists[pair][0];
    if (head.held)
      fail($sformatf("lane %0d pair %0d: wr_id %h completes before the core reset clear has ended", lane, pair, wr_id));

    allowed = 1;
    if (!pair_error[pair]) begin
      status = ST_SUCCESS;
      allowed = ack_valid[pair] && psn_at_or_below(head.psn, ack_psn[pair]);
    end else if (!pair_given[pair] && ack_valid[pair] && psn_at_or_below(head.psn, ack_psn[pair])) begin
      status = ST_SUCCESS;
    end else if (!pair_given[pair]) begin
      case (pair_cause[pair])
        CAUSE_NAK: status = ST_REMOTE_NAK;
        CAUSE_RETRY: status = ST_RETRY_EXCEEDED;
        default: status = ST_FLUSH;
      endcase
      pair_given[pair] = 1;
    end else begin
      status = ST_FLUSH;
    end

    expected = completion_word(status, pair, head.opcode, head.psn, head.wr_id);
    if (!allowed) begin
      fail($sformatf("lane %0d pair %0d: PSN %h completes on a READY pair before it is acknowledged (ack %s%h): %h",
                     lane, pair, head.psn, ack_valid[pair] ? "" : "invalid ", ack_psn[pair], word));
    end else if (word !== expected) begin
      fail($sformatf("lane %0d pair %0d: expected %h (%s), got %h (%s)", lane, pair, expected,
                     status_name(status), word, status_name(word[125:124])));
    end

    void'(lists[pair].pop_front());
    if (head.group != 0) note_present(head);
    completed_ids[wr_id] = 1;
    status_trace[pair] = $sformatf("%s%c", status_trace[pair], status_letter(word[125:124]));
    pair_last_edge[pair] = core_edge;
    completions++;
  endfunction

  function automatic void check_error_response(logic [127:0] word);
    logic [10:0] pair;
    int          index;

    pair = word[123:113];
    index = -1;
    foreach (error_reads[position]) begin
      if (index < 0 && error_reads[position].pair[1:0] == pair[1:0]) index = position;
    end

    if (index < 0) begin
      fail($sformatf("lane 0: error record response for pair %0d with no read outstanding: %h", pair, word));
      return;
    end
    if (error_reads[index].pair != pair) begin
      fail($sformatf("lane 0: error record of pair %0d returned ahead of pair %0d, read earlier in the same slice",
                     pair, error_reads[index].pair));
      index = -1;
      foreach (error_reads[position]) if (index < 0 && error_reads[position].pair == pair) index = position;
      if (index < 0) return;
    end
    if (word !== error_reads[index].word)
      fail($sformatf("lane 0: error record of pair %0d: expected %h, got %h", pair, error_reads[index].word, word));
    error_reads.delete(index);
    responses++;
  endfunction

  function automatic void check_counter_response(logic [127:0] word);
    int index;

    if (counter_reads.size() == 0) begin
      fail($sformatf("lane 0: counter response with no read outstanding: %h", word));
      return;
    end
    index = 0;
    foreach (counter_reads[position]) if (counter_reads[position] == word) index = position;
    if (counter_reads[index] !== word)
      fail($sformatf("lane 0: counters: expected %h, got %h", counter_reads[0], word));
    counter_reads.delete(index);
    responses++;
  endfunction

  // CORE CLOCK SIDE
  always @(posedge core_clk) begin
    core_edge++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    if (core_watching) begin
      if (core_low_edges >= 4) begin
        if (evt_ready) fail("evt_ready is high during the core reset");
        for (int lane = 0; lane < 4; lane++)
          if (cpl_valid[lane]) fail($sformatf("cpl%0d_valid is high during the core reset", lane));
      end else begin
        if (core_clearing && evt_ready && core_rst_n) begin
          last_clear_cycles = core_high_edges;
          if (core_high_edges <= ERROR_CLEAR_CYCLES)
            fail($sformatf("evt_ready rises %0d cycles after the core reset, before the memory clear can end",
                           core_high_edges));
          core_clearing = 0;
          resolve_held();
        end

        for (int lane = 0; lane < 4; lane++) begin
          if (cpl_valid[lane]) begin
            if (lane_credits[lane] == 0) fail($sformatf("lane %0d sends %h without a credit", lane, cpl_data[lane]));
            else lane_credits[lane]--;
            lane_words[lane]++;
            lane_last_edge[lane] = core_edge;
            if (lane == 0) begin
              if (lane0_last_response && cpl_data[0][127:126] != KIND_COMPLETION) lane0_response_repeats++;
              lane0_last_response = cpl_data[0][127:126] != KIND_COMPLETION;
            end
            check_word(lane, cpl_data[lane]);
          end
          if (cpl_credit[lane] && core_rst_n && core_high_edges >= 4) begin
            lane_credits[lane]++;
            if (lane_credits[lane] > LANE_CREDIT_MAX) fail($sformatf("lane %0d was given more than 63 credits", lane));
          end
        end

        if (evt_valid && !core_clearing) event_offers++;
        if (evt_valid && evt_ready) begin
          if (core_clearing && core_low_edges == 0) fail("an event is accepted during the memory clear");
          apply_event(evt_data);
          events_accepted++;
          last_event_edge = core_edge;
        end
      end
    end

    if (core_low_edges == 3) core_reset();
  end

  // DOORBELL CLOCK SIDE
  always @(posedge db_clk) begin
    db_edge++;
    if (!db_rst_n) begin
      db_low_edges++;
      db_high_edges = 0;
    end else begin
      db_high_edges++;
      db_low_edges = 0;
    end

    if (db_low_edges == 1) doorbell_reset();

    if (db_watching && db_rst_n) begin
      if (db_valid) accept_post(db_data);
      if (db_credit) begin
        db_credits_seen++;
        db_credits++;
        if (db_credits > FIFO_ENTRIES)
          fail($sformatf("the host holds %0d doorbell credits for a FIFO of 128", db_credits));
        if (core_clearing && db_edge - core_reset_db_edge > 160 && db_resets == db_resets_at_core_reset)
          fail("a doorbell credit returns during the core memory clear, so a post left the FIFO");
      end
    end
  end

  // END OF RUN
  function automatic void final_check();
    int shown;

    shown = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      while (lists[pair].size() > 0 && lists[pair][0].group != 0) begin
        note_absent(lists[pair][0]);
        void'(lists[pair].pop_front());
      end
      if (lists[pair].size() > 0) begin
        if (shown < 8)
          fail($sformatf("pair %0d: %0d records never completed, the first is wr_id %h PSN %h (%s, ack %s%h)",
                         pair, lists[pair].size(), lists[pair][0].wr_id, lists[pair][0].psn,
                         pair_error[pair] ? "ERROR" : "READY", ack_valid[pair] ? "" : "invalid ", ack_psn[pair]));
        shown++;
      end
    end
    if (shown > 8) fail($sformatf("%0d pairs in all hold records that never completed", shown));

    foreach (error_reads[index])
      fail($sformatf("no response to CFG_READ_ERROR of pair %0d, expected %h", error_reads[index].pair,
                     error_reads[index].word));
    foreach (counter_reads[index]) fail($sformatf("no response to CFG_READ_COUNTERS, expected %h", counter_reads[index]));

    foreach (group_max_present[group]) begin
      if (group_min_absent.exists(group) && group_min_absent[group] < group_max_present[group])
        fail($sformatf("doorbell reset %0d: post %0d was discarded but the later post %0d was delivered", group,
                       group_min_absent[group], group_max_present[group]));
    end

    if (db_credits != FIFO_ENTRIES)
      fail($sformatf("the host holds %0d doorbell credits after the drain, expected 128", db_credits));
  endfunction

endmodule
