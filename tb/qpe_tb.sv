`timescale 1ns / 1ps

module qpe_tb;
  import qpe_tb_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam real DB_PERIOD = 1.6;

  // CLOCKS AND RESETS
  real  core_period = 1.1976;
  logic core_clk = 1'b0;
  logic db_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic db_rst_n = 1'b0;

  // PORTS
  logic         evt_valid = 1'b0;
  logic [63:0]  evt_data = 64'd0;
  logic         evt_ready;
  logic         db_valid = 1'b0;
  logic [127:0] db_data = 128'd0;
  logic         db_credit;
  logic [3:0]   cpl_valid;
  logic [3:0][127:0] cpl_data;
  logic [3:0]   cpl_credit;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = 18'd0;
  logic [17:0]  scan_out;

  qpe_top dut (
    .core_clk    (core_clk),
    .db_clk      (db_clk),
    .core_rst_n  (core_rst_n),
    .db_rst_n    (db_rst_n),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .db_valid    (db_valid),
    .db_data     (db_data),
    .db_credit   (db_credit),
    .cpl0_valid  (cpl_valid[0]),
    .cpl0_data   (cpl_data[0]),
    .cpl0_credit (cpl_credit[0]),
    .cpl1_valid  (cpl_valid[1]),
    .cpl1_data   (cpl_data[1]),
    .cpl1_credit (cpl_credit[1]),
    .cpl2_valid  (cpl_valid[2]),
    .cpl2_data   (cpl_data[2]),
    .cpl2_credit (cpl_credit[2]),
    .cpl3_valid  (cpl_valid[3]),
    .cpl3_data   (cpl_data[3]),
    .cpl3_credit (cpl_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  qpe_tb_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .db_clk     (db_clk),
    .core_rst_n (core_rst_n),
    .db_rst_n   (db_rst_n),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .db_valid   (db_valid),
    .db_data    (db_data),
    .db_credit  (db_credit),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_credit (cpl_credit)
  );

  qpe_tb_writer u_writer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_credit (cpl_credit)
  );

  string test_name = "workload";
  int    seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(real'($urandom_range(1, 1599)) / 1000.0);
    forever #(DB_PERIOD / 2.0) db_clk = ~db_clk;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL: watchdog, test %s still running at %0.0f ns", test_name, $realtime);
    $finish;
  end

  // EVENT DRIVER
  // An entry with bit 64 set is an idle cycle, so a case can set the exact gap between two events.
  logic [64:0] evt_queue [$];
  logic [63:0] watched_event = 64'd0;
  bit          watching_event = 0;
  longint      watched_edge = 0;

  initial begin
    forever begin
      bit seen;
      @(posedge core_clk);
      seen = 0;
      if (evt_valid && evt_ready) begin
        int index;
        index = -1;
        foreach (evt_queue[position]) if (index < 0 && evt_queue[position] == {1'b0, evt_data}) index = position;
        if (index >= 0) evt_queue.delete(index);
        seen = watching_event && evt_data == watched_event;
      end
      #(DRIVE_DELAY);
      if (seen) begin
        watching_event = 0;
        watched_edge = u_scoreboard.core_edge;
      end
      if (evt_queue.size() > 0 && evt_queue[0][64]) begin
        void'(evt_queue.pop_front());
        evt_valid = 1'b0;
        evt_data = {$urandom, $urandom};
      end else if (evt_queue.size() > 0) begin
        evt_valid = 1'b1;
        evt_data = evt_queue[0][63:0];
      end else begin
        evt_valid = 1'b0;
        evt_data = {$urandom, $urandom};
      end
    end
  end

  // POST DRIVER
  logic [127:0] post_queue [$];
  bit           post_pause = 0;
  bit           post_wanted = 0;
  longint       post_offers = 0;
  longint       posts_sent = 0;

  initial begin
    forever begin
      @(posedge db_clk);
      if (post_wanted) post_offers++;
      if (db_valid) begin
        int index;
        index = -1;
        foreach (post_queue[position]) if (index < 0 && post_queue[position] == db_data) index = position;
        if (index >= 0) post_queue.delete(index);
        posts_sent++;
      end
      #(DRIVE_DELAY);
      post_wanted = db_rst_n && !post_pause && post_queue.size() > 0;
      if (post_wanted && u_scoreboard.db_credits > 0) begin
        db_valid = 1'b1;
        db_data = post_queue[0];
      end else begin
        db_valid = 1'b0;
        db_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // EVENT AND POST WORDS
  longint wr_serial = 0;
  logic [15:0] wr_tag = 16'd0;

  function automatic logic [63:0] next_wr_id();
    wr_serial++;
    return {wr_tag, 48'(wr_serial)};
  endfunction

  function automatic logic [127:0] post_of(logic [10:0] pair, logic [23:0] psn);
    return post_word(next_wr_id(), pair, psn, 8'($urandom));
  endfunction

  function automatic logic [63:0] ack_of(logic [10:0] pair, logic [23:0] psn);
    return event_word(EVT_ACK, pair, psn, 8'($urandom), 3'($urandom));
  endfunction

  function automatic logic [63:0] nak_of(logic [10:0] pair, logic [23:0] psn, logic [7:0] synd);
    return event_word(EVT_NAK, pair, psn, synd, 3'($urandom));
  endfunction

  function automatic logic [63:0] retry_of(logic [10:0] pair, logic [23:0] psn);
    return event_word(EVT_RETRY, pair, psn, 8'($urandom), 3'($urandom));
  endfunction

  function automatic logic [63:0] limit_of(logic [2:0] limit);
    return event_word(EVT_RETRY_LIMIT, 11'($urandom), 24'($urandom), 8'($urandom), limit);
  endfunction

  function automatic logic [63:0] force_of(logic [10:0] pair);
    return event_word(EVT_FORCE_ERROR, pair, 24'($urandom), 8'($urandom), 3'($urandom));
  endfunction

  function automatic logic [63:0] read_error_of(logic [10:0] pair);
    return event_word(EVT_READ_ERROR, pair, 24'($urandom), 8'($urandom), 3'($urandom));
  endfunction

  function automatic logic [63:0] read_counters_of();
    return event_word(EVT_READ_COUNTERS, 11'($urandom), 24'($urandom), 8'($urandom), 3'($urandom));
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) evt_queue.push_back({1'b1, 64'd0});
  endtask

  // PAIRS FOR DIRECTED CASES
  // Directed cases take local pairs from 0 upwards, background traffic uses 256 to 511 unless told otherwise.
  int next_local [4] = '{0, 0, 0, 0};

  function automatic logic [10:0] new_pair(int slice);
    logic [10:0] pair;
    pair = {9'(next_local[slice]), 2'(slice)};
    next_local[slice]++;
    u_scoreboard.status_trace[pair] = "";
    return pair;
  endfunction

  // BACKGROUND TRAFFIC
  bit          traffic_events = 0;
  bit          traffic_posts = 0;
  logic [3:0]  traffic_slices = 4'hf;
  int          traffic_low = 256;
  int          traffic_high = 511;
  int          traffic_fixed [$];
  bit          traffic_in_turn = 0;    // fixed pairs in rotation, not at random
  int          traffic_turn = 0;
  int          nak_rate = 2;           // per mille of events
  int          force_rate = 1;
  int          retry_rate = 30;
  int          read_rate = 5;
  int          limit_rate = 2;
  int          slice_record_limit = 800;
  bit          advancing_acks = 0;
  logic [23:0] traffic_psn [PAIRS];
  logic [23:0] traffic_acked [PAIRS];

  initial begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      traffic_psn[pair] = 24'($urandom);
      traffic_acked[pair] = traffic_psn[pair];
    end
  end

  function automatic logic [10:0] traffic_pair();
    int slice;
    if (traffic_fixed.size() > 0 && traffic_in_turn) begin
      traffic_turn++;
      return 11'(traffic_fixed[traffic_turn % traffic_fixed.size()]);
    end
    if (traffic_fixed.size() > 0) return 11'(traffic_fixed[$urandom_range(0, traffic_fixed.size() - 1)]);
    do slice = $urandom_range(0, 3); while (!traffic_slices[slice]);
    return {9'($urandom_range(traffic_low, traffic_high)), 2'(slice)};
  endfunction

  function automatic logic [63:0] traffic_event();
    logic [10:0] pair;
    logic [23:0] span;
    int          roll;

    pair = traffic_pair();
    span = traffic_psn[pair] - traffic_acked[pair];
    roll = $urandom_range(0, 999);
    if (roll < nak_rate) begin
      traffic_acked[pair] = traffic_psn[pair];
      return nak_of(pair, traffic_psn[pair] - span + 24'($urandom_range(1, int'(span) + 1)), 8'($urandom));
    end
    roll -= nak_rate;
    if (roll < force_rate) return force_of(pair);
    roll -= force_rate;
    if (roll < retry_rate) return retry_of(pair, traffic_acked[pair] + 24'd1);
    roll -= retry_rate;
    if (roll < read_rate) return read_error_of(pair);
    roll -= read_rate;
    if (roll < limit_rate) return limit_of(3'($urandom_range(3, 7)));
    if (advancing_acks) traffic_psn[pair] = traffic_psn[pair] + 24'd1;
    traffic_acked[pair] = traffic_psn[pair];
    return ack_of(pair, traffic_psn[pair]);
  endfunction

  function automatic logic [127:0] rising_post(logic [10:0] pair);
    traffic_psn[pair] = traffic_psn[pair] + 24'($urandom_range(1, 4));
    return post_of(pair, traffic_psn[pair]);
  endfunction

  function automatic logic [127:0] traffic_post();
    logic [10:0] pair;
    pair = traffic_pair();
    for (int attempt = 0; attempt < 8 && u_scoreboard.slice_records(int'(pair[1:0])) > slice_record_limit; attempt++)
      pair = traffic_pair();
    return rising_post(pair);
  endfunction

  // An ACK stream goes to the fixed pairs in turn, one ACK in every cycle that the event port takes. Each names the
  // PSN of its pair's newest post at db_data minus one, so it retires every record but that newest one. With
  // ack_newest set it names that PSN itself. An empty list then leaves every post at or below the acknowledged PSN,
  // so the ACK names that PSN and changes nothing.
  bit counter_stream = 0;
  bit ack_stream = 0;
  bit ack_newest = 0;
  int stream_turn = 0;

  function automatic logic [63:0] stream_ack();
    logic [10:0] pair;
    pair = 11'(traffic_fixed[stream_turn % traffic_fixed.size()]);
    stream_turn++;
    if (ack_newest && u_scoreboard.outstanding(pair) == 0) return ack_of(pair, u_scoreboard.ack_psn[pair]);
    if (ack_newest) return ack_of(pair, u_scoreboard.last_psn(pair));
    return ack_of(pair, u_scoreboard.last_psn(pair) - 24'd1);
  endfunction

  always @(posedge core_clk) begin
    #(DRIVE_DELAY / 2.0);
    while (traffic_events && evt_queue.size() < 4) evt_queue.push_back(traffic_event());
    while (counter_stream && evt_queue.size() < 4) evt_queue.push_back(read_counters_of());
    if (ack_stream && evt_queue.size() == 0) evt_queue.push_back(stream_ack());
  end

  always @(posedge db_clk) begin
    #(DRIVE_DELAY / 2.0);
    while (traffic_posts && post_queue.size() < 4) post_queue.push_back(traffic_post());
  end

  task automatic traffic(bit on);
    traffic_events = on;
    traffic_posts = on;
  endtask

  // WAITS
  task automatic fail(string text);
    u_scoreboard.fail(text);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(2.0 * DRIVE_DELAY);
  endtask

  task automatic db_cycles(int count);
    repeat (count) @(posedge db_clk);
    #(2.0 * DRIVE_DELAY);
  endtask

  task automatic wait_events_accepted();
    int waited;
    waited = 0;
    while (evt_queue.size() > 0) begin
      core_cycles(1);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%0d events still waiting for evt_ready after 20000 cycles", evt_queue.size()));
        return;
      end
    end
  endtask

  task automatic send_timed(logic [63:0] word, output longint accepted_edge);
    watched_event = word;
    watching_event = 1;
    evt_queue.push_back(word);
    while (watching_event) core_cycles(1);
    accepted_edge = watched_edge;
  endtask

  task automatic wait_posts_landed();
    int waited;
    waited = 0;
    while (post_queue.size() > 0 || u_scoreboard.db_credits < FIFO_ENTRIES) begin
      db_cycles(1);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("posts do not drain: %0d queued, the host holds %0d credits", post_queue.size(),
                       u_scoreboard.db_credits));
        return;
      end
    end
    core_cycles(48);
  endtask

  function automatic int queued_posts(logic [10:0] pair);
    int count;
    count = 0;
    foreach (post_queue[index]) if (post_queue[index][74:64] == pair) count++;
    return count;
  endfunction

  task automatic wait_pair_done(logic [10:0] pair, int limit = 5000);
    int waited;
    waited = 0;
    while (queued_posts(pair) > 0 || u_scoreboard.outstanding(pair) > 0) begin
      core_cycles(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("pair %0d: %0d records still open after %0d cycles", pair, u_scoreboard.outstanding(pair), limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 30000);
    int waited;
    waited = 0;
    while (u_scoreboard.open_work() > 0) begin
      core_cycles(16);
      waited += 16;
      if (waited >= limit) begin
        fail($sformatf("%0d records or responses still open after %0d cycles", u_scoreboard.open_work(), limit));
        return;
      end
    end
  endtask

  task automatic wait_clear_done();
    int waited;
    waited = 0;
    while (u_scoreboard.core_clearing || !u_scoreboard.core_watching) begin
      core_cycles(1);
      waited++;
      if (waited == ERROR_CLEAR_CYCLES + 400) begin
        fail("evt_ready does not rise after the core reset");
        return;
      end
    end
  endtask

  // Wait for the quiet that makes the drop counters exact, then read them.
  task automatic read_counters();
    wait_events_accepted();
    core_cycles(64);
    evt_queue.push_back(read_counters_of());
    wait_events_accepted();
  endtask

  // DIRECTED CHECKS
  function automatic string letters(string pattern, int count);
    string text;
    text = "";
    repeat (count) text = {text, pattern};
    return text;
  endfunction

  task automatic wait_statuses(logic [10:0] pair, int count, int limit = 2000);
    int waited;
    waited = 0;
    while (u_scoreboard.status_trace[pair].len() < count && waited < limit) begin
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic expect_statuses(logic [10:0] pair, string expected, string what);
    if (u_scoreboard.status_trace[pair] != expected)
      fail($sformatf("%s: pair %0d completed with statuses %s, expected %s", what, pair,
                     u_scoreboard.status_trace[pair], expected));
  endtask

  // The expected record is compared with the model here, and the read compares the block with the model.
  task automatic expect_record(logic [10:0] pair, bit valid, logic [1:0] cause, logic [3:0] retries,
                               logic [7:0] synd, logic [23:0] psn, string what);
    logic [38:0] expected;
    wait_events_accepted();
    expected = {valid, cause, retries, synd, psn};
    if (u_scoreboard.error_record[pair] != expected)
      fail($sformatf("%s: pair %0d error record is %h in the model, expected %h", what, pair,
                     u_scoreboard.error_record[pair], expected));
    evt_queue.push_back(read_error_of(pair));
  endtask

  task automatic post_list(logic [10:0] pair, logic [23:0] first, int count, int step = 1);
    for (int index = 0; index < count; index++) post_queue.push_back(post_of(pair, first + 24'(index * step)));
  endtask

  // RESETS
  function automatic real reset_length();
    real core_length;
    real db_length;
    core_length = 8.0 * core_period;
    db_length = 6.0 * DB_PERIOD;
    return (core_length > db_length ? core_length : db_length) + 0.01;
  endfunction

  task automatic apply_resets(bit core, bit db);
    if (core) core_rst_n = 1'b0;
    if (db) db_rst_n = 1'b0;
    #(reset_length());
    if (core) core_rst_n = 1'b1;
    if (db) db_rst_n = 1'b1;
  endtask

  task automatic power_up();
    wr_tag = 16'($urandom);
    #(reset_length());
    // The design's assertions watch from here on. Until the reset synchronizers have passed
    // the reset on, the design holds whatever state it started in.
    $asserton;
    core_rst_n = 1'b1;
    db_rst_n = 1'b1;
    wait_clear_done();
  endtask

  // Called as the reset pins rise. The event is offered from the first cycle and the post goes out with the first
  // credit, and both must be handled.
  task automatic first_after_reset(bit core, output logic [10:0] pair);
    logic [23:0] psn;
    pair = new_pair($urandom_range(0, 3));
    psn = 24'($urandom);
    if (core) evt_queue.delete();
    evt_queue.push_front(ack_of(pair, psn));
    post_queue.push_front(post_of(pair, psn));
  endtask

  // Send the queued posts and this one, and return just after the doorbell edge that writes this one.
  task automatic post_now(logic [10:0] pair, logic [23:0] psn);
    longint target;
    post_pause = 1;
    target = u_scoreboard.posts_accepted + post_queue.size() + 1;
    post_queue.push_back(post_of(pair, psn));
    post_pause = 0;
    do begin
      @(posedge db_clk);
      #(DRIVE_DELAY / 2.0);
    end while (u_scoreboard.posts_accepted < target);
    post_pause = 1;
  endtask

  // END OF A RUN
  task automatic close_pairs();
    traffic(0);
    post_pause = 0;
    wait_events_accepted();
    wait_posts_landed();
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (u_scoreboard.outstanding(pair) > 0 && !u_scoreboard.pair_error[pair])
        evt_queue.push_back(ack_of(11'(pair), u_scoreboard.last_psn(pair)));
    end
    wait_events_accepted();
    core_cycles(400);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (u_scoreboard.outstanding(pair) > 0 && !u_scoreboard.pair_error[pair]) evt_queue.push_back(force_of(11'(pair)));
    end
    wait_events_accepted();
    wait_drained();
    core_cycles(300);
  endtask

  task automatic finish_run();
    close_pairs();
    u_scoreboard.final_check();
    $display("events %0d, posts %0d, completions %0d, responses %0d, core resets %0d, doorbell resets %0d",
             u_scoreboard.events_accepted, u_scoreboard.posts_accepted, u_scoreboard.completions,
             u_scoreboard.responses, u_scoreboard.core_resets, u_scoreboard.db_resets);
    if (u_scoreboard.fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", u_scoreboard.fail_count, test_name);
    $finish;
  endtask

  // RATES
  longint mark_offers;
  longint mark_accepted;
  longint mark_post_offers;
  longint mark_posts;
  longint mark_credits;

  task automatic mark_rates();
    mark_credits = u_scoreboard.db_credits_seen;
    mark_offers = u_scoreboard.event_offers;
    mark_accepted = u_scoreboard.events_accepted;
    mark_post_offers = post_offers;
    mark_posts = posts_sent;
  endtask

  function automatic real event_rate();
    return real'(u_scoreboard.events_accepted - mark_accepted) / real'(u_scoreboard.event_offers - mark_offers);
  endfunction

  // posts that left the FIFO, seen as credits returned, per offered cycle
  function automatic real drain_rate();
    return real'(u_scoreboard.db_credits_seen - mark_credits) / real'(post_offers - mark_post_offers);
  endfunction

  function automatic real post_rate();
    return real'(posts_sent - mark_posts) / real'(post_offers - mark_post_offers);
  endfunction

  task automatic quiet_traffic();
    nak_rate = 0;
    force_rate = 0;
    retry_rate = 0;
    read_rate = 0;
    limit_rate = 0;
  endtask

  // WORKLOAD
  task automatic run_workload();
    real from_ns;
    traffic(1);
    traffic_low = 0;
    core_cycles(1000);
    mark_rates();
    from_ns = $realtime;
    core_cycles(12000);
    $display("FIGURE event_rate %0.4f", event_rate());
    $display("FIGURE post_rate %0.4f", post_rate());
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    if (event_rate() < 1.0) fail($sformatf("spread traffic: %0.4f events accepted per offered cycle", event_rate()));
    if (post_rate() < 1.0) fail($sformatf("spread traffic: %0.4f posts accepted per offered cycle", post_rate()));
  endtask

  task automatic run_rates();
    logic [10:0] pair;
    real         worst_events;
    real         worst_posts;
    real         worst_misses;
    real         backlog_rate;
    int          credits_before;

    // one pair in every slice, the longest window in slice 1
    quiet_traffic();
    worst_events = 1.0;
    worst_posts = 1.0;
    for (int slice = 0; slice < 4; slice++) begin
      pair = new_pair((slice + 1) % 4);
      traffic_fixed = '{int'(pair)};
      traffic(1);
      core_cycles(200);
      mark_rates();
      credits_before = u_scoreboard.db_credits;
      core_cycles(slice == 0 ? 2000 : 1000);
      $display("pair %0d alone: event rate %0.4f, post rate %0.4f, %0d credits held before and %0d after", pair,
               event_rate(), post_rate(), credits_before, u_scoreboard.db_credits);
      if (event_rate() < worst_events) worst_events = event_rate();
      if (post_rate() < worst_posts) worst_posts = post_rate();
      if (u_scoreboard.db_credits < credits_before - 16)
        fail($sformatf("posts to pair %0d alone fill the doorbell FIFO: %0d credits held before, %0d after", pair,
                       credits_before, u_scoreboard.db_credits));
      close_pairs();
    end
    $display("FIGURE event_rate_one_pair %0.4f", worst_events);
    $display("FIGURE post_rate_one_pair %0.4f", worst_posts);
    if (worst_events < 1.0) fail($sformatf("one pair: %0.4f events accepted per offered cycle", worst_events));
    if (worst_posts < 1.0) fail($sformatf("one pair: %0.4f posts accepted per offered cycle", worst_posts));

    // Pairs p and p+8 share slice and context bank, once in every slice. Their posts are counted as credits
    // returned, because the FIFO's free entries would hide a slice that falls behind within the window.
    worst_events = 1.0;
    worst_posts = 1.0;
    for (int slice = 0; slice < 4; slice++) begin
      pair = {9'd40, 2'(slice)};
      traffic_fixed = '{int'(pair), int'(pair) + 8};
      traffic(1);
      core_cycles(200);
      mark_rates();
      core_cycles(1000);
      $display("slice %0d, two pairs of one bank: event rate %0.4f, post rate %0.4f, %0.4f posts leave the FIFO",
               slice, event_rate(), post_rate(), drain_rate());
      if (event_rate() < worst_events) worst_events = event_rate();
      if (drain_rate() < worst_posts) worst_posts = drain_rate();
      close_pairs();
    end
    $display("FIGURE event_rate_two_pairs_one_bank %0.4f", worst_events);
    $display("FIGURE post_rate_two_pairs_one_bank %0.4f", worst_posts);

    // events to 64 pairs of one bank, which miss the context cache, in every slice
    worst_misses = 1.0;
    for (int slice = 0; slice < 4; slice++) begin
      traffic_fixed.delete();
      for (int local_pair = 300; local_pair < 428; local_pair += 2) traffic_fixed.push_back(local_pair * 4 + (3 - slice));
      traffic_events = 1;
      core_cycles(200);
      mark_rates();
      core_cycles(slice == 0 ? 2000 : 1000);
      traffic_events = 0;
      $display("slice %0d, 64 pairs of one bank: event rate %0.4f", 3 - slice, event_rate());
      if (event_rate() < worst_misses) worst_misses = event_rate();
      wait_events_accepted();
    end
    $display("FIGURE event_rate_one_bank_misses %0.4f", worst_misses);
    if (worst_misses < 0.5)
      fail($sformatf("events to pairs of one bank that miss the cache: %0.4f per cycle, under one every two cycles",
                     worst_misses));
    traffic_fixed.delete();

    // The same misses with a backlog for the walker. Only completion is checked here, the rate is for rates_walker.
    walker_backlog(3, 128, 0, backlog_rate);

    // Misses in the walker's own bank, each ACK advancing, so that every eviction is written back. The event fills
    // then hold the fill port in most cycles, and the backlog clears only if an aged walker fill goes first. The
    // walker's share of the bank and the events' rate are checked against the interface's figures for this case.
    advancing_acks = 1;
    walker_backlog(2, 192, 1, backlog_rate);
    advancing_acks = 0;

    few_pairs_rates();
  endtask

  // FEW PAIRS OF ONE SLICE
  // Posts to 2 and 4 READY pairs must be taken at one per doorbell cycle. The rates of 8 and 64 pairs and of failed
  // pairs are reported without a bar, because the block stays under that rate there. Each case starts from a core
  // reset, so that every pair is new, and every lane gets its credits back in the cycle after each word.
  int ack_turn = 0;

  // An ACK every 8 cycles to the next of the fixed pairs, at its newest post that has left the doorbell FIFO
  task automatic acks_every_8(int cycles);
    logic [10:0] pair;
    int          newest;
    for (int step = 0; step < cycles / 8; step++) begin
      core_cycles(8);
      pair = 11'(traffic_fixed[ack_turn % traffic_fixed.size()]);
      ack_turn++;
      newest = u_scoreboard.newest_delivered(int'(pair));
      if (newest >= 0) evt_queue.push_back(ack_of(pair, u_scoreboard.delivered_psn(int'(pair), newest)));
    end
  endtask

  // Posts run until the host is out of doorbell credits, so that the FIFO no longer hides the rate, and are
  // then counted over 3,000 cycles.
  task automatic post_window(bit acks, output real rate);
    int waited;
    waited = 0;
    while (u_scoreboard.db_credits > 4 && waited < 4000) begin
      if (acks) acks_every_8(8);
      else core_cycles(8);
      waited += 8;
    end
    mark_rates();
    if (acks) acks_every_8(3000);
    else core_cycles(3000);
    rate = post_rate();
  endtask

  task automatic fresh_pairs();
    close_pairs();
    apply_resets(1, 0);
    wait_clear_done();
  endtask

  task automatic few_pairs_rates();
    int  counts [4] = '{2, 4, 8, 64};
    real rate;
    real worst;

    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;

    // READY pairs of slice 0, spread over its groups and both banks
    worst = 1.0;
    foreach (counts[index]) begin
      fresh_pairs();
      traffic_fixed.delete();
      for (int pair = 0; pair < counts[index]; pair++) traffic_fixed.push_back((8 * pair + pair % 2) * 4);
      traffic_posts = 1;
      post_window(1, rate);
      traffic_posts = 0;
      $display("slice 0, %0d READY pairs, an ACK every 8 cycles: %0.4f posts accepted and %0.4f leaving the FIFO per offered cycle, %0d records open",
               counts[index], rate, drain_rate(), u_scoreboard.slice_records(0));
      $display("FIGURE post_rate_pairs_one_slice_%0d %0.4f", counts[index], rate);
      if (counts[index] <= 4 && rate < 1.0)
        fail($sformatf("%0d READY pairs of one slice: %0.4f posts accepted per offered cycle", counts[index], rate));
      if (rate < worst) worst = rate;
      wait_events_accepted();
    end
    $display("FIGURE post_rate_few_pairs_one_slice %0.4f", worst);

    // failed pairs of slice 2, two in every group
    fresh_pairs();
    traffic_fixed.delete();
    for (int pair = 0; pair < 32; pair++) traffic_fixed.push_back((16 * pair + 3 + pair % 2) * 4 + 2);
    foreach (traffic_fixed[index]) evt_queue.push_back(force_of(11'(traffic_fixed[index])));
    wait_events_accepted();
    traffic_posts = 1;
    post_window(0, rate);
    traffic_posts = 0;
    $display("slice 2, 32 failed pairs: %0.4f posts accepted and %0.4f leaving the FIFO per offered cycle", rate,
             drain_rate());
    $display("FIGURE post_rate_failed_pairs_one_slice %0.4f", rate);

    // events to pairs of slice 1 in both banks, each ACK advancing
    fresh_pairs();
    advancing_acks = 1;
    foreach (counts[index]) begin
      if (counts[index] < 8) continue;
      traffic_fixed.delete();
      for (int pair = 0; pair < counts[index]; pair++) traffic_fixed.push_back((8 * pair + pair % 2) * 4 + 1);
      traffic_events = 1;
      core_cycles(200);
      mark_rates();
      core_cycles(3000);
      traffic_events = 0;
      $display("slice 1, %0d pairs in both banks, every ACK advancing: event rate %0.4f", counts[index], event_rate());
      $display("FIGURE event_rate_pairs_one_slice_%0d %0.4f", counts[index], event_rate());
      wait_events_accepted();
    end
    advancing_acks = 0;
    traffic_fixed.delete();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // Events to 64 pairs of one bank that miss the cache, while the walker works through a backlog of pairs of bank 1,
  // one record each. The backlog builds up while the lane is held. Returns the event rate until the last record
  // completes. The backlog must clear within 30 cycles a record, several times the design's pace, so that a walker
  // starved by the event stream fails here.
  task automatic walker_backlog(int slice, int pairs, int event_bank, output real rate);
    logic [23:0] psn;
    int          open;
    int          left;
    int          waited;
    int          limit;
    int          accepted_by[$]; // events since the mark, by cycle
    int          offered_by[$];
    int          completed_at[$]; // cycle of each completion
    int          first;
    int          window;
    real         window_rate;
    real         contended_rate;
    real         worst_rate;

    psn = 24'($urandom);
    for (int index = 0; index < pairs; index++) evt_queue.push_back(ack_of({9'(2 * index + 1), 2'(slice)}, psn));
    wait_events_accepted();
    u_writer.hold[slice] = 1;
    core_cycles(100);
    for (int index = 0; index < pairs; index++) post_queue.push_back(post_of({9'(2 * index + 1), 2'(slice)}, psn));
    wait_posts_landed();
    core_cycles(100);
    open = u_scoreboard.slice_records(slice);
    limit = 30 * open;

    traffic_fixed.delete();
    for (int local_pair = 384 + event_bank; local_pair < 512; local_pair += 2) traffic_fixed.push_back(local_pair * 4 + slice);

    // Taken in turn, the 64 pairs all miss the 8-way cache. In the walker's bank every event then fills and writes
    // back, as the floor of 7 in 18 cycles assumes. Random picks find some pairs still cached, and those hits can
    // hide a walker that takes the bank too often.
    traffic_in_turn = event_bank == 1;
    traffic_events = 1;
    u_writer.hold[slice] = 0;
    core_cycles(4);
    mark_rates();
    waited = 0;
    left = open;
    accepted_by = '{0};
    offered_by = '{0};
    completed_at.delete();
    while (left > 0 && waited < limit) begin
      core_cycles(1);
      waited++;
      left = u_scoreboard.slice_records(slice);
      accepted_by.push_back(int'(u_scoreboard.events_accepted - mark_accepted));
      offered_by.push_back(int'(u_scoreboard.event_offers - mark_offers));
      while (completed_at.size() < open - left) completed_at.push_back(waited);
    end
    rate = event_rate();
    $display("slice %0d, %0d records of pairs in bank 1 waiting, events to 64 pairs of bank %0d: %0d left after %0d cycles, event rate %0.4f",
             slice, open, event_bank, u_scoreboard.slice_records(slice), waited, rate);
    if (open < 32) fail($sformatf("slice %0d: only %0d records waited for the walker, too few to measure", slice, open));
    if (u_scoreboard.slice_records(slice) > 0)
      fail($sformatf("slice %0d: %0d of %0d records still open after %0d cycles of events to other pairs", slice,
                     u_scoreboard.slice_records(slice), open, waited));

    // Shared bank
    // A walker that clears the backlog faster than its aged fills suggest is no fault, so only the events' rate
    // is bounded here. The cache holds at most eight of the walker's contexts when the events begin, and those
    // records leave without a fill and lift the whole average. The floor is therefore also applied from the ninth
    // completion to the last, and to every 180 cycles (ten periods of 18) within that stretch.
    if (event_bank == 1) begin
      first = completed_at.size() >= 9 ? completed_at[8] : 0;
      contended_rate = real'(accepted_by[waited] - accepted_by[first]) / real'(offered_by[waited] - offered_by[first]);
      window = 180;
      worst_rate = contended_rate;
      for (int start = first; start + window <= waited; start++) begin
        window_rate = real'(accepted_by[start + window] - accepted_by[start]) /
                      real'(offered_by[start + window] - offered_by[start]);
        if (window_rate < worst_rate) worst_rate = window_rate;
      end
      $display("slice %0d, from the ninth completion at cycle %0d to cycle %0d: event rate %0.4f, worst %0d cycles %0.4f",
               slice, first, waited, contended_rate, window, worst_rate);
      $display("FIGURE walker_cycles_per_record_shared_bank %0.2f", real'(waited) / real'(open));
      $display("FIGURE event_rate_shared_bank %0.4f", rate);
      $display("FIGURE event_rate_shared_bank_from_record_9 %0.4f", contended_rate);
      $display("FIGURE event_rate_shared_bank_worst_180_cycles %0.4f", worst_rate);
      if (advancing_acks && rate < 7.0 / 18.0)
        fail($sformatf("slice %0d: %0.4f events per cycle with the walker in their bank, under 7 in 18 cycles", slice, rate));
      if (advancing_acks && contended_rate < 7.0 / 18.0)
        fail($sformatf("slice %0d: %0.4f events per cycle from the ninth completion on, under 7 in 18 cycles", slice,
                       contended_rate));
      if (advancing_acks && worst_rate < 7.0 / 18.0)
        fail($sformatf("slice %0d: %0.4f events per cycle in the worst %0d cycles from the ninth completion on, under 7 in 18 cycles",
                       slice, worst_rate, window));
    end
    traffic_events = 0;
    traffic_in_turn = 0;
    traffic_fixed.delete();
    wait_events_accepted();
  endtask

  task automatic run_rates_walker();
    real rate;
    real worst;

    quiet_traffic();
    worst = 1.0;
    for (int slice = 1; slice < 3; slice++) begin
      walker_backlog(slice, 192, 0, rate);
      if (rate < worst) worst = rate;
    end
    $display("FIGURE event_rate_one_bank_misses_walker %0.4f", worst);
    if (worst < 0.5)
      fail($sformatf("events to pairs of one bank that miss the cache, walker busy: %0.4f per cycle, under one every two cycles",
                     worst));

    // the same with every ACK advancing, so that every miss also writes a context back to the events' bank
    advancing_acks = 1;
    worst = 1.0;
    for (int slice = 1; slice < 3; slice++) begin
      walker_backlog(slice, 192, 0, rate);
      if (rate < worst) worst = rate;
    end
    advancing_acks = 0;
    $display("FIGURE event_rate_one_bank_misses_writeback %0.4f", worst);
    if (worst < 0.5)
      fail($sformatf("events that advance their ACK to pairs of one bank, walker busy: %0.4f per cycle, under one every two cycles",
                     worst));
  endtask

  // Misses that each write a context back to the events' bank, with the walker idle
  task automatic run_rates_writeback();
    real worst;

    quiet_traffic();
    advancing_acks = 1;
    worst = 1.0;
    for (int slice = 1; slice < 3; slice++) begin
      traffic_fixed.delete();
      for (int local_pair = 384; local_pair < 512; local_pair += 2) traffic_fixed.push_back(local_pair * 4 + slice);
      traffic_events = 1;
      core_cycles(200);
      mark_rates();
      core_cycles(1000);
      traffic_events = 0;
      $display("slice %0d, 64 pairs of bank 0, every ACK advancing: event rate %0.4f", slice, event_rate());
      if (event_rate() < worst) worst = event_rate();
      wait_events_accepted();
    end
    traffic_fixed.delete();
    advancing_acks = 0;
    $display("FIGURE event_rate_one_bank_misses_writeback_idle %0.4f", worst);
    if (worst < 0.5)
      fail($sformatf("events that advance their ACK to pairs of one bank: %0.4f per cycle, under one every two cycles",
                     worst));
  endtask

  task automatic run_latency();
    logic [10:0] pair;
    logic [10:0] others [$];
    logic [23:0] psn;
    longint      accepted_edge;
    longint      latency;
    longint      worst;
    longint      worst_cold;

    worst = 0;
    worst_cold = 0;
    for (int slice = 0; slice < 4; slice++) begin
      pair = new_pair(slice);
      psn = 24'($urandom);
      for (int round = 0; round < 3; round++) begin
        post_queue.push_back(post_of(pair, psn + 24'(round)));
        wait_posts_landed();

        // The third ACK finds its context in the bank, because ACKs to 24 other pairs of the slice have pushed
        // it out of the context cache. The budget of 10 cycles includes that bank read.
        if (round == 2) begin
          others.delete();
          for (int index = 0; index < 24; index++) others.push_back(new_pair(slice));
          foreach (others[index]) evt_queue.push_back(ack_of(others[index], psn));
          wait_events_accepted();
        end

        core_cycles(64);
        send_timed(ack_of(pair, psn + 24'(round)), accepted_edge);
        wait_pair_done(pair, 200);
        latency = u_scoreboard.pair_last_edge[pair] - accepted_edge;
        $display("pair %0d round %0d: ACK accepted at edge %0d, completion at edge %0d, %0d cycles", pair, round,
                 accepted_edge, u_scoreboard.pair_last_edge[pair], latency);
        if (latency > worst) worst = latency;
        if (round == 2 && latency > worst_cold) worst_cold = latency;
      end
    end
    $display("FIGURE ack_latency_cycles %0d", worst);
    $display("FIGURE ack_latency_cold_cycles %0d", worst_cold);
    if (worst > 10)
      fail($sformatf("an uncontended ACK takes %0d cycles to its completion, over the 10 of the specification", worst));
  endtask

  // FLUSH
  task automatic run_flush();
    logic [10:0] pair;
    logic [10:0] short_pairs [$];
    logic [23:0] psn;
    longint      nak_edge;
    longint      last_edge;

    // one pair holding the whole pool of slice 1
    quiet_traffic();
    nak_rate = 2;
    pair = new_pair(1);
    psn = 24'($urandom);
    post_list(pair, psn, RECORDS);
    wait_posts_landed();
    traffic_slices = 4'b1001;
    traffic(1);
    core_cycles(200);
    send_timed(nak_of(pair, psn, 8'h5c), nak_edge);
    wait_pair_done(pair, 4000);
    $display("FIGURE flush_cycles %0d", u_scoreboard.pair_last_edge[pair] - nak_edge);
    if (u_scoreboard.pair_last_edge[pair] - nak_edge > 1040)
      fail($sformatf("a full pool takes %0d cycles to flush, over the 1040 of the specification",
                     u_scoreboard.pair_last_edge[pair] - nak_edge));
    expect_statuses(pair, {"N", letters("F", RECORDS - 1)}, "full pool flush");
    close_pairs();

    // the same with posts to other pairs of slice 1 waiting, which take each record as it is freed
    pair = new_pair(1);
    psn = 24'($urandom);
    post_list(pair, psn, RECORDS);
    wait_posts_landed();
    traffic_slices = 4'b0010;
    traffic_posts = 1;
    core_cycles(200);
    send_timed(nak_of(pair, psn, 8'h5d), nak_edge);
    wait_pair_done(pair, 4000);
    $display("FIGURE flush_cycles_with_posts %0d", u_scoreboard.pair_last_edge[pair] - nak_edge);
    if (u_scoreboard.pair_last_edge[pair] - nak_edge > 1040)
      fail($sformatf("a full pool takes %0d cycles to flush while other posts refill it, over the 1040 of the specification",
                     u_scoreboard.pair_last_edge[pair] - nak_edge));
    expect_statuses(pair, {"N", letters("F", RECORDS - 1)}, "full pool flush with posts to other pairs");
    close_pairs();

    // 512 pairs of slice 2 with two records each. The NAKs go to the 32-pair groups of the slice in turn (local
    // pairs 0, 32, 64 and so on), so that consecutive NAKs never name neighbouring pairs.
    for (int index = 0; index < 512; index++) begin
      short_pairs.push_back(new_pair(2));
      post_list(short_pairs[index], psn + 24'(index * 4), 2, 2);
    end
    wait_posts_landed();
    traffic_slices = 4'b1011;
    traffic_posts = 1;
    core_cycles(100);
    watched_event = nak_of(short_pairs[0], psn, 8'h11);
    watching_event = 1;
    evt_queue.push_back(watched_event);
    for (int step = 1; step < 512; step++) begin
      int index;
      index = (step % 16) * 32 + step / 16;
      evt_queue.push_back(nak_of(short_pairs[index], psn + 24'(index * 4), 8'h11));
    end
    while (watching_event) core_cycles(1);
    nak_edge = watched_edge;
    wait_events_accepted();
    last_edge = 0;
    foreach (short_pairs[index]) begin
      wait_pair_done(short_pairs[index], 4000);
      if (u_scoreboard.pair_last_edge[short_pairs[index]] > last_edge) last_edge = u_scoreboard.pair_last_edge[short_pairs[index]];
      expect_statuses(short_pairs[index], "NF", "short list flush");
    end
    $display("FIGURE flush_cycles_short_lists %0d", last_edge - nak_edge);
    if (last_edge - nak_edge > 1040)
      fail($sformatf("512 short lists take %0d cycles to flush, over the 1040 of the specification", last_edge - nak_edge));
    traffic_slices = 4'hf;

    fresh_pairs();
    short_lists_with_posts(3);
  endtask

  // The 512 short lists again, in slice 3 after a core reset, with a post in every doorbell cycle to one of the
  // failing pairs from the first NAK on. Every new post is flushed behind its pair's two records, and those that the
  // walker reaches first delay the last of the 1,024. Both figures are reported without a bar.
  task automatic short_lists_with_posts(int slice);
    logic [10:0] pairs [512];
    logic [23:0] nak_psn [512];
    bit          done [512];
    int          open;
    int          waited;
    longint      words_before;
    longint      nak_edge;
    longint      last_edge;
    longint      beside;

    traffic_fixed.delete();
    for (int local_pair = 0; local_pair < 512; local_pair++) begin
      pairs[local_pair] = {9'(local_pair), 2'(slice)};
      u_scoreboard.status_trace[pairs[local_pair]] = "";
      traffic_fixed.push_back(int'(pairs[local_pair]));
      post_queue.push_back(rising_post(pairs[local_pair]));
      nak_psn[local_pair] = traffic_psn[pairs[local_pair]];
      post_queue.push_back(rising_post(pairs[local_pair]));
      done[local_pair] = 0;
    end
    wait_posts_landed();

    // NAKs in the group order of the case above, posts from the first NAK on
    words_before = u_scoreboard.lane_words[slice];
    watched_event = nak_of(pairs[0], nak_psn[0], 8'h12);
    watching_event = 1;
    evt_queue.push_back(watched_event);
    for (int step = 1; step < 512; step++) begin
      int index;
      index = (step % 16) * 32 + step / 16;
      evt_queue.push_back(nak_of(pairs[index], nak_psn[index], 8'h12));
    end
    while (watching_event) core_cycles(1);
    nak_edge = watched_edge;
    slice_record_limit = 4 * RECORDS;
    traffic_posts = 1;

    // The lane sends one word per cycle, so the poll that sees a pair's second completion sees it at its own edge.
    open = 512;
    waited = 0;
    last_edge = 0;
    beside = 0;
    while (open > 0 && waited < 6000) begin
      core_cycles(1);
      waited++;
      foreach (pairs[index]) begin
        if (!done[index] && u_scoreboard.status_trace[pairs[index]].len() >= 2) begin
          done[index] = 1;
          open--;
        end
      end
      if (open == 0) begin
        last_edge = u_scoreboard.core_edge;
        beside = u_scoreboard.lane_words[slice] - words_before - 2 * 512;
      end
    end
    traffic_posts = 0;
    slice_record_limit = 800;
    if (open > 0) fail($sformatf("%0d of 512 short lists still open %0d cycles after the first NAK, with posts to them", open, waited));
    $display("512 short lists of slice %0d with posts to them: the last of the 1024 records %0d cycles after the first NAK, %0d new posts flushed before it",
             slice, last_edge - nak_edge, beside);
    $display("FIGURE flush_short_lists_with_posts_cycles %0d", last_edge - nak_edge);
    $display("FIGURE flush_short_lists_with_posts_beside %0d", beside);

    wait_events_accepted();
    wait_posts_landed();
    foreach (pairs[index]) begin
      wait_pair_done(pairs[index], 4000);
      if (u_scoreboard.status_trace[pairs[index]].len() < 2)
        fail($sformatf("pair %0d: %0d completions, two records were posted before its NAK", pairs[index],
                       u_scoreboard.status_trace[pairs[index]].len()));
      else
        expect_statuses(pairs[index], {"N", letters("F", u_scoreboard.status_trace[pairs[index]].len() - 1)},
                        "short list flush with posts");
    end
    traffic_fixed.delete();
  endtask

  // RACES ON ORDER AND STATUS
  task automatic race_post_nak();
    logic [10:0] filler;
    logic [10:0] pair;
    logic [10:0] other;
    logic [23:0] psn;

    filler = new_pair(1);
    other = new_pair(1);
    psn = 24'($urandom);
    post_list(filler, psn, 1000);
    wait_posts_landed();

    for (int offset = 0; offset < 16; offset++) begin
      pair = new_pair(1);
      post_queue.push_back(post_of(pair, psn + 24'd10));
      wait_posts_landed();
      post_now(pair, psn + 24'd20);
      post_queue.push_back(post_of(other, psn + 24'(offset)));
      post_pause = 0;
      core_cycles(offset);
      evt_queue.push_back(nak_of(pair, (offset % 2 == 0) ? psn + 24'd10 : psn + 24'd15, 8'(offset)));
      wait_pair_done(pair);
      expect_statuses(pair, (offset % 2 == 0) ? "NF" : "SN", "post racing a NAK");
    end
    evt_queue.push_back(ack_of(filler, psn + 24'd999));
    evt_queue.push_back(ack_of(other, psn + 24'd15));
    wait_pair_done(filler);
    wait_pair_done(other);
  endtask

  task automatic race_flush_with_posts();
    logic [10:0] pair;
    logic [23:0] psn;
    pair = new_pair(3);
    psn = 24'($urandom);
    post_list(pair, psn, 200);
    wait_posts_landed();
    evt_queue.push_back(nak_of(pair, psn + 24'd50, 8'h3c));
    post_list(pair, psn + 24'd200, 200);
    wait_pair_done(pair);
    expect_statuses(pair, {letters("S", 50), "N", letters("F", 349)}, "flush while posts stream in");
  endtask

  task automatic race_double_ack();
    logic [10:0] pair;
    logic [10:0] others [4];
    logic [23:0] psn;

    for (int burst = 0; burst <= 16; burst += 4) begin
      pair = new_pair(0);
      psn = 24'($urandom);
      post_list(pair, psn + 24'd10, 3, 10);
      foreach (others[index]) begin
        others[index] = new_pair(0);
        post_list(others[index], psn, 8);
      end
      wait_posts_landed();
      for (int index = 0; index < burst; index++) evt_queue.push_back(ack_of(others[index % 4], psn + 24'(index / 4 + 1)));
      evt_queue.push_back(ack_of(pair, psn + 24'd10));
      evt_queue.push_back(ack_of(pair, psn + 24'd20));
      wait_statuses(pair, 2);
      expect_statuses(pair, "SS", "two ACKs in consecutive cycles");
      evt_queue.push_back(ack_of(pair, psn + 24'd30));
      foreach (others[index]) evt_queue.push_back(ack_of(others[index], psn + 24'd7));
      wait_pair_done(pair);
      expect_statuses(pair, "SSS", "two ACKs in consecutive cycles");
    end
  endtask

  task automatic race_late_posts();
    logic [10:0] pair;
    logic [23:0] psn;

    // error named no outstanding request, so the first later post takes the status
    pair = new_pair(2);
    psn = 24'($urandom);
    evt_queue.push_back(nak_of(pair, psn + 24'd5, 8'h42));
    wait_events_accepted();
    core_cycles(40);
    post_list(pair, psn + 24'd10, 2);
    wait_pair_done(pair);
    expect_statuses(pair, "NF", "posts after a NAK on an empty list");

    pair = new_pair(2);
    evt_queue.push_back(force_of(pair));
    wait_events_accepted();
    core_cycles(40);
    post_list(pair, psn, 2);
    wait_pair_done(pair);
    expect_statuses(pair, "FF", "posts after a forced error on an empty list");

    pair = new_pair(2);
    evt_queue.push_back(nak_of(pair, psn + 24'd50, 8'h43));
    wait_events_accepted();
    core_cycles(40);
    post_queue.push_back(post_of(pair, psn + 24'd40));
    post_queue.push_back(post_of(pair, psn + 24'd60));
    wait_pair_done(pair);
    expect_statuses(pair, "SN", "posts below and above the NAK");

    // PSN already acknowledged on a READY pair
    pair = new_pair(2);
    evt_queue.push_back(ack_of(pair, psn + 24'd50));
    wait_events_accepted();
    core_cycles(40);
    post_list(pair, psn + 24'd40, 3, 10);
    wait_statuses(pair, 2);
    core_cycles(40);
    expect_statuses(pair, "SS", "posts below the acknowledged PSN");
    evt_queue.push_back(ack_of(pair, psn + 24'd60));
    wait_pair_done(pair);
    expect_statuses(pair, "SSS", "posts below the acknowledged PSN");
  endtask

  task automatic race_ack_then_nak();
    logic [10:0] pair;
    logic [23:0] psn;
    for (int round = 0; round < 2; round++) begin
      pair = new_pair(round);
      psn = 24'($urandom);
      post_list(pair, psn + 24'd10, 3, 10);
      wait_posts_landed();
      evt_queue.push_back(ack_of(pair, psn + 24'd10));
      evt_queue.push_back(nak_of(pair, psn + 24'd20, 8'h09));
      wait_pair_done(pair);
      expect_statuses(pair, "SNF", "NAK behind an ACK not yet retired");
    end

    // A stale NAK below the acknowledged PSN leaves it where it is
    pair = new_pair(2);
    post_list(pair, psn + 24'd10, 3, 10);
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, psn + 24'd20));
    evt_queue.push_back(nak_of(pair, psn + 24'd15, 8'h0a));
    wait_pair_done(pair);
    expect_statuses(pair, "SSN", "NAK below the acknowledged PSN");
    expect_record(pair, 1, CAUSE_NAK, 4'd0, 8'h0a, psn + 24'd15, "NAK below the acknowledged PSN");

    // NAK inside the third request: the record names the NAK PSN
    pair = new_pair(3);
    post_list(pair, psn + 24'd10, 3, 10);
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, psn + 24'd5));
    evt_queue.push_back(nak_of(pair, psn + 24'd25, 8'h21));
    wait_pair_done(pair);
    expect_statuses(pair, "SSN", "NAK inside the third request");
    expect_record(pair, 1, CAUSE_NAK, 4'd0, 8'h21, psn + 24'd25, "NAK inside the third request");
  endtask

  // The two failed pairs share the walker, so each turn ends after 64 records and resumes later.
  task automatic race_turns();
    logic [10:0] first;
    logic [10:0] second;
    logic [10:0] third;
    logic [10:0] fourth;
    logic [23:0] psn;

    psn = 24'($urandom);
    first = new_pair(3);
    second = new_pair(3);
    third = new_pair(3);
    fourth = new_pair(3);
    post_list(first, psn, 150);
    post_list(second, psn, 150);
    post_list(third, psn, 150);
    post_list(fourth, psn, 150);
    wait_posts_landed();
    evt_queue.push_back(nak_of(first, psn, 8'h01));
    evt_queue.push_back(nak_of(second, psn, 8'h02));
    evt_queue.push_back(ack_of(third, psn + 24'd69));
    evt_queue.push_back(nak_of(third, psn + 24'd70, 8'h03));
    evt_queue.push_back(force_of(fourth));
    wait_pair_done(first);
    wait_pair_done(second);
    wait_pair_done(third);
    wait_pair_done(fourth);
    expect_statuses(first, {"N", letters("F", 149)}, "failure status across walker turns");
    expect_statuses(second, {"N", letters("F", 149)}, "failure status across walker turns");
    expect_statuses(third, {letters("S", 70), "N", letters("F", 79)}, "failure status across walker turns");
    expect_statuses(fourth, letters("F", 150), "forced error across walker turns");
  endtask

  task automatic race_ack_after_error();
    logic [10:0] pair;
    logic [23:0] psn;
    pair = new_pair(0);
    psn = 24'($urandom);
    post_list(pair, psn + 24'd10, 3, 10);
    wait_posts_landed();
    evt_queue.push_back(limit_of(3'd0));
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    evt_queue.push_back(ack_of(pair, psn + 24'd30));
    evt_queue.push_back(limit_of(3'd7));
    wait_pair_done(pair);
    expect_statuses(pair, "RFF", "ACK to a pair in ERROR");
    expect_record(pair, 1, CAUSE_RETRY, 4'd1, 8'd0, psn + 24'd10, "ACK to a pair in ERROR");
  endtask

  // A post below the acknowledged PSN makes its pair pending, and an ACK to another pair of the slice is swept
  // across the cycles in which the walker picks the first pair and switches to it. Both records must complete
  // without any later event.
  task automatic race_pick_and_ack();
    logic [10:0] picked [4];
    logic [10:0] acked [4];
    logic [23:0] psn;

    for (int step = 0; step < 80; step++) begin
      int offset;
      offset = step % 40;
      psn = 24'($urandom);
      foreach (picked[slice]) begin
        picked[slice] = new_pair(slice);
        acked[slice] = new_pair(slice);
        post_queue.push_back(post_of(acked[slice], psn + 24'd10));
        evt_queue.push_back(ack_of(picked[slice], psn + 24'd100));
      end
      wait_events_accepted();
      wait_posts_landed();
      post_pause = 1;
      for (int slice = 0; slice < 3; slice++) post_queue.push_back(post_of(picked[slice], psn + 24'd50));
      post_now(picked[3], psn + 24'd50);
      #(core_period * real'(offset));
      // the second sweep sends the ACKs in the other slice order
      for (int index = 0; index < 4; index++)
        evt_queue.push_back(ack_of(acked[step < 40 ? index : 3 - index], psn + 24'd10));
      post_pause = 0;
      foreach (picked[slice]) begin
        wait_pair_done(picked[slice], 400);
        wait_pair_done(acked[slice], 400);
        expect_statuses(picked[slice], "S", "post below the acknowledged PSN");
        expect_statuses(acked[slice], "S", "ACK while the walker picks another pair");
      end
    end
  endtask

  // Two failed pairs of slice 3 in group 2 (local pairs 64 and 65) are flushed in turns of 64 records while posts
  // keep refilling them. A pair of group 3 becomes pending through a post below its acknowledged PSN, and its record
  // must not wait for the two lists to run dry. The bench allows 1,000 cycles.
  task automatic race_pending_behind_flushes();
    logic [10:0] busy [2];
    logic [10:0] waiting;
    logic [23:0] psn;
    int          waited;

    psn = 24'($urandom);
    busy[0] = {9'd64, 2'd3};
    busy[1] = {9'd65, 2'd3};
    waiting = {9'd96, 2'd3};
    evt_queue.push_back(ack_of(waiting, psn + 24'd1000));
    post_list(busy[0], psn, 300);
    post_list(busy[1], psn, 300);
    wait_posts_landed();
    evt_queue.push_back(nak_of(busy[0], psn, 8'h61));
    evt_queue.push_back(nak_of(busy[1], psn, 8'h62));
    traffic_fixed = '{int'(busy[0]), int'(busy[1])};
    traffic_posts = 1;
    core_cycles(100);

    post_queue.push_back(post_of(waiting, psn + 24'd1000));
    waited = 0;
    while ((queued_posts(waiting) > 0 || u_scoreboard.outstanding(waiting) > 0) && waited < 1000) begin
      core_cycles(1);
      waited++;
    end
    $display("pair %0d pending behind two flushes: %0d cycles, %0d and %0d records left in the flushed pairs", waiting,
             waited, u_scoreboard.outstanding(busy[0]), u_scoreboard.outstanding(busy[1]));
    if (u_scoreboard.outstanding(waiting) > 0)
      fail($sformatf("pair %0d: its record waits %0d cycles behind the flushes of pairs %0d and %0d (%0d and %0d records left)",
                     waiting, waited, busy[0], busy[1], u_scoreboard.outstanding(busy[0]), u_scoreboard.outstanding(busy[1])));
    traffic_posts = 0;
    traffic_fixed.delete();
    wait_pair_done(busy[0], 4000);
    wait_pair_done(busy[1], 4000);
  endtask

  // Four failed pairs of slice 0 take a post in every doorbell cycle, and one of them (local 390) sits in the
  // 32-pair group of the READY pair (local 411) below it. The walker serves the pending pairs in turn, so once
  // the ACK is accepted the READY pair waits at most one turn of 64 records for each of the four others. With
  // the ACK latency of 10 cycles and one word per cycle on the lane for its own 20 records, its last completion
  // is due 10 + 4 * 64 + 20 = 286 cycles after the ACK.
  task automatic race_turn_behind_failed();
    logic [10:0] failed [4];
    logic [10:0] waiting;
    logic [23:0] psn;
    longint      accepted_edge;
    longint      waited;
    int          bound;

    failed = '{{9'd274, 2'd0}, {9'd322, 2'd0}, {9'd390, 2'd0}, {9'd473, 2'd0}};
    waiting = {9'd411, 2'd0};
    u_scoreboard.status_trace[waiting] = "";
    bound = 10 + 4 * 64 + 20;
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;
    foreach (failed[index]) evt_queue.push_back(force_of(failed[index]));
    wait_events_accepted();

    psn = 24'($urandom);
    post_list(waiting, psn + 24'd1, 20);
    traffic_fixed = '{int'(failed[0]), int'(failed[1]), int'(failed[2]), int'(failed[3])};
    traffic_posts = 1;
    core_cycles(400);
    send_timed(ack_of(waiting, psn + 24'd20), accepted_edge);

    waited = 0;
    while ((queued_posts(waiting) > 0 || u_scoreboard.outstanding(waiting) > 0) && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (u_scoreboard.outstanding(waiting) == 0) waited = u_scoreboard.pair_last_edge[waiting] - accepted_edge;
    $display("pair %0d behind four failed pairs of its slice: last of %0d completions %0d cycles after the ACK, %0d records open",
             waiting, u_scoreboard.status_trace[waiting].len(), waited, u_scoreboard.outstanding(waiting));
    if (u_scoreboard.outstanding(waiting) > 0 || waited > bound)
      fail($sformatf("pair %0d: %0d of 20 records open, last completion %0d cycles after its ACK, over the %0d of one turn for each failed pair",
                     waiting, u_scoreboard.outstanding(waiting), waited, bound));

    traffic_posts = 0;
    traffic_fixed.delete();
    foreach (failed[index]) wait_pair_done(failed[index], 4000);
    wait_pair_done(waiting, 4000);
    expect_statuses(waiting, letters("S", 20), "READY pair behind failed pairs of its slice");
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // Five READY pairs of one slice take a random post in every doorbell cycle and the ACK stream, so they reach the
  // walker from their ACKs and, when an ACK names posts still in the FIFO, through the pending map. From 300 cycles
  // into the streams, failed pairs with empty lists take one post each, one after the other. From the moment such a
  // post leaves the FIFO its record may wait one turn of at most 64 records for each of the five and one turn already
  // running, 384 completions in all. The failed pairs lie below, between, inside and above the groups of the READY
  // pairs, so that the round-robin pointer reaches them from every side.
  task automatic walker_turns_against_events(int slice, output int worst_count, output longint worst_wait);
    int          ready_locals [5] = '{200, 264, 328, 392, 456};
    int          failed_locals [6] = '{500, 196, 300, 216, 420, 240};
    logic [10:0] ready [5];
    logic [10:0] failed [6];
    int          count;
    longint      waited;

    foreach (ready[index]) begin
      ready[index] = {9'(ready_locals[index]), 2'(slice)};
      u_scoreboard.status_trace[ready[index]] = "";
    end
    foreach (failed[index]) begin
      failed[index] = {9'(failed_locals[index]), 2'(slice)};
      u_scoreboard.status_trace[failed[index]] = "";
      evt_queue.push_back(force_of(failed[index]));
    end
    wait_events_accepted();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;

    // four posts to each READY pair, then both streams
    for (int round = 0; round < 4; round++) foreach (ready[index]) post_queue.push_back(rising_post(ready[index]));
    while (post_queue.size() > 0) db_cycles(1);
    traffic_fixed.delete();
    foreach (ready[index]) traffic_fixed.push_back(int'(ready[index]));
    traffic_posts = 1;
    ack_stream = 1;
    core_cycles(300);

    worst_count = 0;
    worst_wait = 0;
    foreach (failed[index]) begin
      failed_post_window(failed[index], ready, count, waited);
      if (count > worst_count) worst_count = count;
      if (waited > worst_wait) worst_wait = waited;
    end

    traffic_posts = 0;
    ack_stream = 0;
    wait_events_accepted();
    wait_posts_landed();
    foreach (ready[index]) evt_queue.push_back(ack_of(ready[index], u_scoreboard.last_psn(ready[index])));
    foreach (ready[index]) wait_pair_done(ready[index], 2000);
    foreach (failed[index]) expect_statuses(failed[index], "F", "post to a failed pair against ACKs to other pairs");
    traffic_fixed.delete();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // The window opens at the doorbell credit for the post's entry, which follows the read by the crossing of the read
  // pointer, so it starts a few cycles late.
  task automatic failed_post_window(logic [10:0] failed, logic [10:0] ready [5], output int count, output longint waited);
    longint start_edge;
    int     completed_before;
    bit     started;

    post_queue.push_back(post_of(failed, 24'($urandom)));
    while (u_scoreboard.outstanding(failed) == 0) core_cycles(1);

    started = 0;
    start_edge = u_scoreboard.core_edge;
    completed_before = 0;
    waited = 0;
    while (u_scoreboard.outstanding(failed) > 0 && waited < 5000) begin
      if (!started && u_scoreboard.newest_delivered(int'(failed)) >= 0) begin
        started = 1;
        start_edge = u_scoreboard.core_edge;
        foreach (ready[index]) completed_before += u_scoreboard.status_trace[ready[index]].len();
      end
      core_cycles(1);
      waited = u_scoreboard.core_edge - start_edge;
    end

    // A record that completes before its credit is seen closes an empty window.
    if (!started) begin
      foreach (ready[index]) completed_before += u_scoreboard.status_trace[ready[index]].len();
      start_edge = u_scoreboard.pair_last_edge[failed];
    end
    count = -completed_before;
    foreach (ready[index]) count += u_scoreboard.status_trace[ready[index]].len();
    if (u_scoreboard.outstanding(failed) == 0) waited = u_scoreboard.pair_last_edge[failed] - start_edge;
    $display("failed pair %0d against five READY pairs of slice %0d: its record completes %0d cycles after its post leaves the FIFO, behind %0d completions of the others",
             failed, failed[1:0], waited, count);
    if (u_scoreboard.outstanding(failed) > 0)
      fail($sformatf("pair %0d: its record is still open %0d cycles after its post left the FIFO, with ACKs to five pairs of its slice",
                     failed, waited));
    else if (count > 384)
      fail($sformatf("pair %0d: its record waits behind %0d completions of five READY pairs fed by ACKs, over the 384 of one turn for each and one running",
                     failed, count));
  endtask

  task automatic race_walker_fairness();
    int     slices [3] = '{0, 2, 3};
    int     count;
    int     worst_count;
    longint waited;
    longint worst_wait;

    worst_count = 0;
    worst_wait = 0;
    foreach (slices[index]) begin
      walker_turns_against_events(slices[index], count, waited);
      if (count > worst_count) worst_count = count;
      if (waited > worst_wait) worst_wait = waited;
    end
    $display("FIGURE walker_turn_completions %0d", worst_count);
    $display("FIGURE walker_turn_wait_cycles %0d", worst_wait);
  endtask

  // A READY pair is acknowledged while the walker runs a pair of 24 records and two pairs of one record hold both
  // next slots, so the walker refuses it and sets it pending. ACKs to three pairs of 64 records follow in the next
  // cycles. No other pair is pending, so the refused record may wait for one event pair's turn of at most 64 records
  // beside the turns already in the walker. A post at the acknowledged PSN of the marker pair, just below the
  // refused one, first parks the round-robin pointer there, so that the later pairs come after it when they are
  // refused in turn.
  task automatic refused_pair_case(logic [10:0] pairs [8], int gap, output int count);
    int          lengths [8] = '{0, 1, 24, 1, 1, 64, 64, 64};
    logic [23:0] first [8];
    logic [10:0] marker;
    logic [10:0] refused;
    int          waited;

    marker = pairs[0];
    refused = pairs[1];
    foreach (pairs[index]) begin
      first[index] = u_scoreboard.ack_psn[pairs[index]] + 24'd1;
      u_scoreboard.status_trace[pairs[index]] = "";
    end
    post_queue.push_back(post_of(marker, u_scoreboard.ack_psn[marker]));
    for (int index = 1; index < 8; index++) post_list(pairs[index], first[index], lengths[index]);
    wait_posts_landed();
    wait_pair_done(marker, 200);
    core_cycles(20);

    // running pair and both next slots, then the refused pair and the later pairs
    for (int index = 2; index < 5; index++) evt_queue.push_back(ack_of(pairs[index], first[index] + 24'(lengths[index] - 1)));
    idle_cycles(gap);
    evt_queue.push_back(ack_of(refused, first[1]));
    for (int index = 5; index < 8; index++) evt_queue.push_back(ack_of(pairs[index], first[index] + 24'd63));

    waited = 0;
    while (u_scoreboard.outstanding(refused) > 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    count = 0;
    for (int index = 5; index < 8; index++) count += u_scoreboard.status_trace[pairs[index]].len();
    if (u_scoreboard.outstanding(refused) > 0)
      fail($sformatf("pair %0d: its record is still open %0d cycles after its ACK, refused beside two full next slots",
                     refused, waited));
    for (int index = 2; index < 8; index++) wait_pair_done(pairs[index], 2000);
  endtask

  // The refused pair's ACK is swept over the cycles in which the running pair ends. The gaps that meet the window
  // move by a cycle or two from slice to slice, so the sweep is wider than the two or three that hit.
  task automatic race_refused_pair();
    int          locals [8] = '{333, 338, 342, 344, 346, 432, 459, 476};
    logic [10:0] pairs [8];
    int          count;
    int          worst;
    int          slice_worst;
    int          worst_gap;

    wait_drained();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (pairs[index]) begin
        pairs[index] = {9'(locals[index]), 2'(slice)};
        if (u_scoreboard.pair_error[pairs[index]] || u_scoreboard.outstanding(pairs[index]) > 0)
          fail($sformatf("pair %0d is not an idle READY pair", pairs[index]));
        if (!u_scoreboard.ack_valid[pairs[index]]) evt_queue.push_back(ack_of(pairs[index], 24'($urandom)));
      end
      wait_events_accepted();

      slice_worst = 0;
      worst_gap = 0;
      for (int gap = 17; gap <= 24; gap++) begin
        refused_pair_case(pairs, gap, count);
        if (count > slice_worst) begin
          slice_worst = count;
          worst_gap = gap;
        end
      end
      $display("pair %0d of slice %0d, refused beside two full next slots: its record completes behind at most %0d records of the three pairs acknowledged after it (gap %0d)",
               pairs[1], slice, slice_worst, worst_gap);
      if (slice_worst > 64)
        fail($sformatf("pair %0d: its record waits behind %0d records of pairs acknowledged after it, over the 64 of one event pair's turn",
                       pairs[1], slice_worst));
      if (slice_worst > worst) worst = slice_worst;
    end
    $display("FIGURE walker_refused_wait_records %0d", worst);
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // The busy pair takes a post in every doorbell cycle and an ACK at its newest post in every cycle, so the walker
  // holds it while its own events keep setting it pending. The failed pair, with an empty list in a later group,
  // then takes one post. From the doorbell credit that returns that post's entry, its record may wait for the busy
  // pair's turns in the walker and both next slots, one pick of the busy pair from the map, and one event's turn
  // beside that pick and beside its own, each of at most 64 records, 384 in all. A post at the acknowledged PSN of
  // the marker pair first parks the round-robin pointer in group 0, so that the busy pair's group comes first on
  // every pick.
  task automatic busy_pair_case(logic [10:0] marker, logic [10:0] busy, logic [10:0] failed, output int count);
    longint start_edge;
    longint waited;
    int     completed_before;
    bit     started;

    if (u_scoreboard.pair_error[marker] || u_scoreboard.outstanding(marker) > 0)
      fail($sformatf("pair %0d is not an idle READY pair", marker));
    if (u_scoreboard.pair_error[busy] || u_scoreboard.outstanding(busy) > 0)
      fail($sformatf("pair %0d is not an idle READY pair", busy));
    if (u_scoreboard.pair_error[failed] || u_scoreboard.outstanding(failed) > 0)
      fail($sformatf("pair %0d is not an idle READY pair", failed));
    u_scoreboard.status_trace[busy] = "";
    u_scoreboard.status_trace[failed] = "";
    if (!u_scoreboard.ack_valid[marker]) evt_queue.push_back(ack_of(marker, 24'($urandom)));
    if (!u_scoreboard.ack_valid[busy]) evt_queue.push_back(ack_of(busy, 24'($urandom)));
    evt_queue.push_back(force_of(failed));
    wait_events_accepted();

    post_queue.push_back(post_of(marker, u_scoreboard.ack_psn[marker]));
    wait_posts_landed();
    wait_pair_done(marker, 200);

    // busy streams, then the failed pair's post
    traffic_psn[busy] = u_scoreboard.ack_psn[busy];
    traffic_fixed = '{int'(busy)};
    traffic_posts = 1;
    ack_newest = 1;
    ack_stream = 1;
    core_cycles(300);
    post_queue.push_back(post_of(failed, 24'($urandom)));
    while (u_scoreboard.outstanding(failed) == 0) core_cycles(1);

    started = 0;
    start_edge = u_scoreboard.core_edge;
    completed_before = 0;
    waited = 0;
    while (u_scoreboard.outstanding(failed) > 0 && waited < 3000) begin
      if (!started && u_scoreboard.newest_delivered(int'(failed)) >= 0) begin
        started = 1;
        start_edge = u_scoreboard.core_edge;
        completed_before = u_scoreboard.status_trace[busy].len();
      end
      core_cycles(1);
      waited = u_scoreboard.core_edge - start_edge;
    end

    if (!started) begin
      completed_before = u_scoreboard.status_trace[busy].len();
      start_edge = u_scoreboard.pair_last_edge[failed];
    end
    count = u_scoreboard.status_trace[busy].len() - completed_before;
    if (u_scoreboard.outstanding(failed) == 0) waited = u_scoreboard.pair_last_edge[failed] - start_edge;
    $display("failed pair %0d beside busy pair %0d of slice %0d: its record completes %0d cycles after its post leaves the FIFO, behind %0d completions of the busy pair",
             failed, busy, busy[1:0], waited, count);
    if (u_scoreboard.outstanding(failed) > 0 && !started)
      fail($sformatf("pair %0d: its post has not left the FIFO %0d cycles after it was written, beside busy pair %0d",
                     failed, waited, busy));
    else if (u_scoreboard.outstanding(failed) > 0)
      fail($sformatf("pair %0d: its record is still open %0d cycles after its post left the FIFO, behind %0d completions of busy pair %0d",
                     failed, waited, count, busy));
    else if (count > 384)
      fail($sformatf("pair %0d: its record waits behind %0d completions of busy pair %0d, over the 384 of the turns in the walker and one pick",
                     failed, count, busy));

    traffic_posts = 0;
    ack_stream = 0;
    ack_newest = 0;
    wait_events_accepted();
    wait_posts_landed();
    if (u_scoreboard.outstanding(busy) > 0) evt_queue.push_back(ack_of(busy, u_scoreboard.last_psn(busy)));
    wait_pair_done(busy, 2000);
    wait_pair_done(failed, 4000);
    expect_statuses(failed, "F", "post to a failed pair beside a busy pair");
    traffic_fixed.delete();
  endtask

  // The marker pair sits in group 0 and the busy pairs in group 1. The failed pairs are five groups above the busy
  // pair, and in the last group.
  task automatic race_busy_pair();
    int busy_locals [2] = '{40, 59};
    int failed_locals [2] = '{210, 508};
    int count;
    int worst;

    wait_drained();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (busy_locals[placement]) begin
        busy_pair_case({9'd20, 2'(slice)}, {9'(busy_locals[placement]), 2'(slice)},
                       {9'(failed_locals[placement]), 2'(slice)}, count);
        if (count > worst) worst = count;
      end
    end
    $display("FIGURE walker_busy_pair_wait_records %0d", worst);
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // Four failed pairs in the top two groups of slice 2 hold 100 records each and take a post in every doorbell cycle,
  // so the walker holds three of them and the fourth is always pending. A READY pair of group 0 is acknowledged inside
  // a turn, while both next slots are full, so it is set pending and is picked only once the round-robin pointer wraps
  // past group 15. Its records may wait for the three turns already in the walker and one turn of each failed pair,
  // 448 records in all.
  task automatic race_wrap_behind_failed();
    int          failed_locals [4] = '{452, 470, 486, 503};
    logic [10:0] failed [4];
    logic [10:0] waiting;
    logic [23:0] first;
    int          seen [4];
    int          last_index;
    bit          switched;
    int          completed_before;
    int          count;
    int          waited;
    longint      accepted_edge;

    wait_drained();
    waiting = {9'd20, 2'd2};
    if (u_scoreboard.pair_error[waiting] || u_scoreboard.outstanding(waiting) > 0)
      fail($sformatf("pair %0d is not an idle READY pair", waiting));
    foreach (failed[index]) begin
      failed[index] = {9'(failed_locals[index]), 2'd2};
      if (u_scoreboard.pair_error[failed[index]] || u_scoreboard.outstanding(failed[index]) > 0)
        fail($sformatf("pair %0d is not an idle READY pair", failed[index]));
      u_scoreboard.status_trace[failed[index]] = "";
    end
    u_scoreboard.status_trace[waiting] = "";
    if (!u_scoreboard.ack_valid[waiting]) evt_queue.push_back(ack_of(waiting, 24'($urandom)));
    wait_events_accepted();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 0;

    // lists above the acknowledged PSNs, then the failures
    first = u_scoreboard.ack_psn[waiting] + 24'd1;
    post_list(waiting, first, 20);
    foreach (failed[index]) begin
      traffic_psn[failed[index]] = u_scoreboard.ack_psn[failed[index]] + 24'd100;
      post_list(failed[index], u_scoreboard.ack_psn[failed[index]] + 24'd1, 100);
    end
    wait_posts_landed();
    foreach (failed[index]) evt_queue.push_back(force_of(failed[index]));
    wait_events_accepted();
    traffic_fixed = '{int'(failed[0]), int'(failed[1]), int'(failed[2]), int'(failed[3])};
    traffic_posts = 1;
    core_cycles(100);

    // The ACK goes out 20 cycles after the lane changes from one failed pair to another, so that it lands in the
    // middle of a turn of 64 records. Near the end of a turn the walker may take the pair straight into a free next
    // slot, which would pass over the pending map.
    foreach (failed[index]) seen[index] = u_scoreboard.status_trace[failed[index]].len();
    last_index = -1;
    switched = 0;
    waited = 0;
    while (!switched && waited < 1000) begin
      core_cycles(1);
      waited++;
      foreach (failed[index]) begin
        if (u_scoreboard.status_trace[failed[index]].len() > seen[index]) begin
          switched = switched || (last_index >= 0 && last_index != index);
          last_index = index;
          seen[index] = u_scoreboard.status_trace[failed[index]].len();
        end
      end
    end
    if (!switched) fail("the walker does not pass between the four failed pairs of slice 2");
    core_cycles(20);
    send_timed(ack_of(waiting, first + 24'd19), accepted_edge);

    completed_before = 0;
    foreach (failed[index]) completed_before += u_scoreboard.status_trace[failed[index]].len();
    count = 0;
    waited = 0;
    while (u_scoreboard.outstanding(waiting) > 0 && count <= 448 && waited < 3000) begin
      core_cycles(1);
      waited++;
      count = -completed_before;
      foreach (failed[index]) count += u_scoreboard.status_trace[failed[index]].len();
    end
    if (u_scoreboard.outstanding(waiting) == 0) waited = int'(u_scoreboard.pair_last_edge[waiting] - accepted_edge);
    $display("pair %0d of group 0 behind four failed pairs of groups 14 and 15: %0d of 20 records done %0d cycles after the ACK, behind %0d completions of the failed pairs",
             waiting, u_scoreboard.status_trace[waiting].len(), waited, count);
    if (u_scoreboard.outstanding(waiting) > 0 && count <= 448)
      fail($sformatf("pair %0d: %0d of 20 records still open %0d cycles after its ACK, behind four failed pairs of its slice",
                     waiting, u_scoreboard.outstanding(waiting), waited));
    else if (count > 448)
      fail($sformatf("pair %0d: its records wait behind %0d completions of four failed pairs, over the 448 of the turns in the walker and one turn of each",
                     waiting, count));
    $display("FIGURE walker_wrap_wait_records %0d", count);

    traffic_posts = 0;
    traffic_fixed.delete();
    foreach (failed[index]) wait_pair_done(failed[index], 4000);
    wait_pair_done(waiting, 4000);
    expect_statuses(waiting, letters("S", 20), "READY pair of group 0 behind failed pairs of groups 14 and 15");
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // Every pair of slice 1 is made pending at once. Each gets one record at its acknowledged PSN while lane 1 has no
  // credits, so the walker must take all 512 pairs from the pending bitmap, and every record completes without a
  // further event. The case touches every pair of slice 1, so it runs last.
  task automatic race_every_pair_pending();
    logic [10:0] pair;
    logic [23:0] psn;
    int          waited;

    wait_drained();
    psn = 24'($urandom);
    for (int local_pair = 0; local_pair < 512; local_pair++) begin
      pair = {9'(local_pair), 2'd1};
      evt_queue.push_back(ack_of(pair, psn));
    end
    wait_events_accepted();

    u_writer.hold[1] = 1;
    core_cycles(100);
    for (int local_pair = 0; local_pair < 512; local_pair++) begin
      pair = {9'(local_pair), 2'd1};
      post_queue.push_back(post_of(pair, u_scoreboard.ack_psn[pair]));
    end
    wait_posts_landed();
    core_cycles(200);
    u_writer.hold[1] = 0;

    waited = 0;
    while (u_scoreboard.slice_records(1) > 0 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    for (int local_pair = 0; local_pair < 512; local_pair++) begin
      pair = {9'(local_pair), 2'd1};
      if (u_scoreboard.outstanding(pair) > 0)
        fail($sformatf("512 pending pairs of slice 1: pair %0d still holds its record %0d cycles after the credits return",
                       pair, waited));
    end
  endtask

  task automatic run_races_order();
    race_post_nak();
    race_flush_with_posts();
    race_double_ack();
    race_late_posts();
    race_ack_then_nak();
    race_turns();
    race_ack_after_error();
    race_pick_and_ack();
    race_pending_behind_flushes();
    race_turn_behind_failed();
    race_walker_fairness();
    race_refused_pair();
    race_busy_pair();
    race_wrap_behind_failed();
    race_every_pair_pending();
    read_counters();
  endtask

  // RACES ON EVENTS AND RECORDS
  task automatic race_retry_limits();
    logic [10:0] pair;
    logic [23:0] psn;

    // limit 0 fails on the first RETRY
    pair = new_pair(0);
    psn = 24'($urandom);
    post_list(pair, psn + 24'd10, 2, 10);
    wait_posts_landed();
    evt_queue.push_back(limit_of(3'd0));
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    evt_queue.push_back(limit_of(3'd7));
    wait_pair_done(pair);
    expect_statuses(pair, "RF", "retry limit 0");
    expect_record(pair, 1, CAUSE_RETRY, 4'd1, 8'd0, psn + 24'd10, "retry limit 0");

    // limit 7 fails on the eighth, and the count reaches 8
    pair = new_pair(1);
    post_list(pair, psn + 24'd10, 2, 10);
    wait_posts_landed();
    repeat (7) evt_queue.push_back(retry_of(pair, psn + 24'd10));
    expect_record(pair, 0, CAUSE_NONE, 4'd0, 8'd0, 24'd0, "retry limit 7 after seven RETRYs");
    evt_queue.push_back(retry_of(pair, psn + 24'd11));
    wait_pair_done(pair);
    expect_statuses(pair, "RF", "retry limit 7");
    expect_record(pair, 1, CAUSE_RETRY, 4'd8, 8'd0, psn + 24'd11, "retry limit 7");

    // the record names the last RETRY
    pair = new_pair(2);
    post_list(pair, psn + 24'd10, 3, 10);
    wait_posts_landed();
    evt_queue.push_back(limit_of(3'd2));
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    evt_queue.push_back(retry_of(pair, psn + 24'd11));
    evt_queue.push_back(retry_of(pair, psn + 24'd12));
    evt_queue.push_back(limit_of(3'd7));
    wait_pair_done(pair);
    expect_statuses(pair, "RFF", "retry exhaustion at limit 2");
    expect_record(pair, 1, CAUSE_RETRY, 4'd3, 8'd0, psn + 24'd12, "retry exhaustion at limit 2");

    // an advancing ACK clears the count, a repeated one does not
    pair = new_pair(3);
    post_list(pair, psn + 24'd10, 2, 10);
    wait_posts_landed();
    evt_queue.push_back(limit_of(3'd1));
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    evt_queue.push_back(ack_of(pair, psn + 24'd10));
    evt_queue.push_back(retry_of(pair, psn + 24'd20));
    evt_queue.push_back(ack_of(pair, psn + 24'd10));
    evt_queue.push_back(retry_of(pair, psn + 24'd20));
    evt_queue.push_back(limit_of(3'd7));
    wait_pair_done(pair);
    expect_statuses(pair, "SR", "retry count and ACKs");
    expect_record(pair, 1, CAUSE_RETRY, 4'd2, 8'd0, psn + 24'd20, "retry count and ACKs");
  endtask

  // A RETRY accepted before CFG_RETRY_LIMIT keeps the old limit, even when it waits behind a burst.
  task automatic race_limit_stamp();
    logic [10:0] pair;
    logic [10:0] other;
    logic [10:0] busy [4];
    logic [23:0] psn;

    psn = 24'($urandom);
    pair = new_pair(1);
    other = new_pair(1);
    post_list(pair, psn + 24'd10, 2, 10);
    post_list(other, psn + 24'd10, 2, 10);
    foreach (busy[index]) begin
      busy[index] = new_pair(1);
      post_list(busy[index], psn, 4);
    end
    wait_posts_landed();
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    for (int index = 0; index < 12; index++) evt_queue.push_back(ack_of(busy[index % 4], psn + 24'(index / 4)));
    evt_queue.push_back(retry_of(pair, psn + 24'd10));
    evt_queue.push_back(limit_of(3'd0));
    evt_queue.push_back(retry_of(other, psn + 24'd10));
    expect_record(pair, 0, CAUSE_NONE, 4'd0, 8'd0, 24'd0, "RETRY ahead of a new limit");
    evt_queue.push_back(retry_of(pair, psn + 24'd12));
    evt_queue.push_back(limit_of(3'd7));
    foreach (busy[index]) evt_queue.push_back(ack_of(busy[index], psn + 24'd3));
    wait_pair_done(pair);
    wait_pair_done(other);
    expect_statuses(pair, "RF", "RETRY ahead of a new limit");
    expect_statuses(other, "RF", "RETRY behind a new limit");
    expect_record(pair, 1, CAUSE_RETRY, 4'd3, 8'd0, psn + 24'd12, "RETRY ahead of a new limit");
    expect_record(other, 1, CAUSE_RETRY, 4'd1, 8'd0, psn + 24'd10, "RETRY behind a new limit");
  endtask

  // Late events to a failed pair, in every slice so that each drop counter is read back
  task automatic race_second_failure();
    logic [10:0] pair;
    logic [23:0] psn;
    psn = 24'($urandom);
    for (int slice = 0; slice < 4; slice++) begin
      pair = new_pair(slice);
      post_list(pair, psn + 24'd10, 2, 10);
      wait_posts_landed();
      evt_queue.push_back(nak_of(pair, psn + 24'd10, 8'h5a));
      evt_queue.push_back(retry_of(pair, psn + 24'd10));
      evt_queue.push_back(force_of(pair));
      evt_queue.push_back(nak_of(pair, psn + 24'd20, 8'h33));
      evt_queue.push_back(ack_of(pair, psn + 24'd20));
      evt_queue.push_back(read_error_of(pair));
      wait_pair_done(pair);
      expect_statuses(pair, "NF", "second failure");
      expect_record(pair, 1, CAUSE_NAK, 4'd0, 8'h5a, psn + 24'd10, "second failure");
    end
    read_counters();
  endtask

  task automatic race_psn_wrap();
    logic [10:0] pair;

    pair = new_pair(3);
    for (int index = 0; index < 5; index++) post_queue.push_back(post_of(pair, 24'hfffffe + 24'(index)));
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, 24'hfffff0));
    evt_queue.push_back(ack_of(pair, 24'hffffff));
    wait_statuses(pair, 2);
    expect_statuses(pair, "SS", "ACK before the PSN wrap");
    evt_queue.push_back(ack_of(pair, 24'h000001));
    wait_statuses(pair, 4);
    expect_statuses(pair, "SSSS", "ACK across the PSN wrap");
    evt_queue.push_back(ack_of(pair, 24'hfffffa));
    evt_queue.push_back(ack_of(pair, 24'h000002));
    wait_pair_done(pair);
    expect_statuses(pair, "SSSSS", "ACK across the PSN wrap");

    // the first ACK advances whatever its PSN, here one that is not after zero
    pair = new_pair(3);
    post_queue.push_back(post_of(pair, 24'h900000));
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, 24'h900000));
    wait_pair_done(pair);
    expect_statuses(pair, "S", "first ACK of a pair");

    // NAK at PSN 0 moves the acknowledged PSN across the wrap
    pair = new_pair(3);
    post_queue.push_back(post_of(pair, 24'hfffff5));
    post_queue.push_back(post_of(pair, 24'h000005));
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, 24'hfffff0));
    evt_queue.push_back(nak_of(pair, 24'h000000, 8'h77));
    wait_pair_done(pair);
    expect_statuses(pair, "SN", "NAK at PSN 0");
    expect_record(pair, 1, CAUSE_NAK, 4'd0, 8'h77, 24'h000000, "NAK at PSN 0");

    // forced error with the acknowledged PSN at the top of the range
    pair = new_pair(3);
    post_queue.push_back(post_of(pair, 24'hffffff));
    post_queue.push_back(post_of(pair, 24'h000003));
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, 24'hffffff));
    evt_queue.push_back(force_of(pair));
    wait_pair_done(pair);
    expect_statuses(pair, "SF", "forced error at the PSN wrap");
    expect_record(pair, 1, CAUSE_FORCED, 4'd0, 8'd0, 24'h000000, "forced error at the PSN wrap");
  endtask

  // PSNs on either side of a carry into each bit below 23
  task automatic race_psn_carries();
    logic [10:0] pairs [23];
    logic [23:0] upper [23];

    for (int k = 0; k < 23; k++) begin
      pairs[k] = new_pair(k % 4);
      upper[k] = (24'($urandom) >> (k + 1) << (k + 1)) | (24'd1 << k);
      post_queue.push_back(post_of(pairs[k], upper[k] - 24'd1));
      post_queue.push_back(post_of(pairs[k], upper[k]));
    end
    wait_posts_landed();

    foreach (pairs[k]) evt_queue.push_back(ack_of(pairs[k], upper[k] - 24'd1));
    wait_events_accepted();
    foreach (pairs[k]) wait_statuses(pairs[k], 1, 200);
    core_cycles(40);
    foreach (pairs[k]) expect_statuses(pairs[k], "S", $sformatf("ACK just below a carry into PSN bit %0d", k));

    foreach (pairs[k]) evt_queue.push_back(ack_of(pairs[k], upper[k]));
    wait_events_accepted();
    foreach (pairs[k]) begin
      wait_pair_done(pairs[k], 200);
      expect_statuses(pairs[k], "SS", $sformatf("ACK just above a carry into PSN bit %0d", k));
    end

    // the same PSNs with the ACK at the upper one first, and NAK on the next PSN
    for (int k = 0; k < 23; k++) begin
      pairs[k] = new_pair(k % 4);
      post_queue.push_back(post_of(pairs[k], upper[k] - 24'd1));
      post_queue.push_back(post_of(pairs[k], upper[k]));
      post_queue.push_back(post_of(pairs[k], upper[k] + 24'd1));
    end
    wait_posts_landed();
    foreach (pairs[k]) begin
      evt_queue.push_back(ack_of(pairs[k], upper[k]));
      evt_queue.push_back(nak_of(pairs[k], upper[k] + 24'd1, 8'(k)));
    end
    wait_events_accepted();
    foreach (pairs[k]) begin
      wait_pair_done(pairs[k], 200);
      expect_statuses(pairs[k], "SSN", $sformatf("NAK above a carry into PSN bit %0d", k));
    end
  endtask

  task automatic race_forced();
    logic [10:0] pair;
    logic [23:0] psn;
    psn = 24'($urandom);

    pair = new_pair(0);
    post_list(pair, psn + 24'd10, 3, 10);
    wait_posts_landed();
    evt_queue.push_back(ack_of(pair, psn + 24'd20));
    evt_queue.push_back(retry_of(pair, psn + 24'd21));
    evt_queue.push_back(retry_of(pair, psn + 24'd21));
    evt_queue.push_back(force_of(pair));
    evt_queue.push_back(read_error_of(pair));
    wait_pair_done(pair);
    expect_statuses(pair, "SSF", "forced error");
    expect_record(pair, 1, CAUSE_FORCED, 4'd2, 8'd0, psn + 24'd21, "forced error");

    pair = new_pair(1);
    post_list(pair, psn + 24'd10, 2, 10);
    wait_posts_landed();
    evt_queue.push_back(force_of(pair));
    evt_queue.push_back(read_error_of(pair));
    wait_pair_done(pair);
    expect_statuses(pair, "FF", "forced error without an ACK");
    expect_record(pair, 1, CAUSE_FORCED, 4'd0, 8'd0, 24'd0, "forced error without an ACK");
  endtask

  // Reads in the cycle after each kind of failure, and reads of one slice that must keep their order
  task automatic race_read_after_error();
    logic [10:0] pairs [6];
    logic [23:0] psn;
    psn = 24'($urandom);
    foreach (pairs[index]) begin
      pairs[index] = new_pair(index % 2);
      post_list(pairs[index], psn + 24'd10, 2, 10);
    end
    wait_posts_landed();
    evt_queue.push_back(nak_of(pairs[0], psn + 24'd10, 8'hc3));
    evt_queue.push_back(read_error_of(pairs[0]));
    evt_queue.push_back(force_of(pairs[1]));
    evt_queue.push_back(read_error_of(pairs[1]));
    evt_queue.push_back(limit_of(3'd0));
    evt_queue.push_back(retry_of(pairs[2], psn + 24'd10));
    evt_queue.push_back(read_error_of(pairs[2]));
    evt_queue.push_back(limit_of(3'd7));
    evt_queue.push_back(read_error_of(pairs[4]));
    evt_queue.push_back(read_error_of(pairs[0]));
    evt_queue.push_back(nak_of(pairs[4], psn + 24'd20, 8'hc4));
    evt_queue.push_back(read_error_of(pairs[4]));
    evt_queue.push_back(read_error_of(pairs[3]));
    evt_queue.push_back(ack_of(pairs[3], psn + 24'd20));
    evt_queue.push_back(ack_of(pairs[5], psn + 24'd20));
    foreach (pairs[index]) wait_pair_done(pairs[index]);
    expect_statuses(pairs[0], "NF", "read after NAK");
    expect_statuses(pairs[1], "FF", "read after forced error");
    expect_statuses(pairs[2], "RF", "read after retry exhaustion");
    expect_statuses(pairs[4], "SN", "read before and after NAK");
  endtask

  // Lane 0 is held so that responses pile up. Error reads travel through the slices while counter reads are
  // answered at once, so the counter reads are spaced to land deep in the queue and in the cycle of a record.
  task automatic response_backlog();
    logic [10:0] pairs [8];
    logic [10:0] filler;
    logic [23:0] psn;

    psn = 24'($urandom);
    filler = new_pair(0);
    foreach (pairs[index]) pairs[index] = new_pair(index % 4);
    post_list(filler, psn, LANE_CREDIT_MAX + 8);
    wait_posts_landed();
    read_counters();
    u_writer.hold[0] = 1;
    evt_queue.push_back(ack_of(filler, psn + 24'(LANE_CREDIT_MAX + 7)));
    core_cycles(200);
    for (int index = 0; index < 4; index++) evt_queue.push_back(read_error_of(pairs[index]));
    idle_cycles(40);
    evt_queue.push_back(read_counters_of());
    for (int index = 4; index < 7; index++) evt_queue.push_back(read_error_of(pairs[index]));
    idle_cycles(40);
    evt_queue.push_back(read_counters_of());
    core_cycles(300);
    u_writer.hold[0] = 0;
    wait_events_accepted();
    wait_drained(2000);

    for (int gap = 0; gap < 10; gap++) begin
      evt_queue.push_back(read_error_of(pairs[gap % 8]));
      idle_cycles(gap);
      evt_queue.push_back(read_counters_of());
    end
    wait_events_accepted();
    wait_drained(2000);
  endtask

  // Lane 0 is held until its 63 credits are spent, so responses back up into the queue while record and counter
  // pushes meet in every order. Unknown types between the counter reads make every counter word different.
  task automatic response_mix();
    logic [10:0] pairs [8];
    int          roll;

    foreach (pairs[index]) pairs[index] = new_pair(index % 4);
    evt_queue.push_back(nak_of(pairs[0], 24'($urandom), 8'h6e));
    evt_queue.push_back(force_of(pairs[1]));
    evt_queue.push_back(limit_of(3'd0));
    evt_queue.push_back(retry_of(pairs[2], 24'($urandom)));
    evt_queue.push_back(limit_of(3'd7));
    read_counters();

    for (int round = 0; round < 4; round++) begin
      u_writer.hold[0] = 1;
      for (int index = 0; index < 100; index++) begin
        roll = $urandom_range(0, 9);
        if (roll < 4) evt_queue.push_back(read_error_of(pairs[$urandom_range(0, 7)]));
        else if (roll < 7) evt_queue.push_back(read_counters_of());
        else if (roll < 9) evt_queue.push_back(event_word(4'($urandom_range(7, 15)), 11'($urandom), 24'($urandom)));
        else idle_cycles($urandom_range(1, 3));
      end
      core_cycles(250);
      u_writer.hold[0] = 0;
      wait_events_accepted();
    end
    wait_drained(3000);
  endtask

  // Lane 0 announces a few slots and returns each 0 to 3 cycles after its word, while CFG_READ_COUNTERS is offered
  // in every cycle from the ACK on, so completions and responses must take turns at those credits. The writer
  // frees a slot within 3 cycles and pulses at the next edge. A returned credit crosses less of the block than
  // an ACK, so it is given the ACK's 10 cycles to the next word, 14 cycles a word in all. Each of the 20
  // completions may follow one response, so the last is due 10 + 2 * 20 * 14 = 570 cycles after the ACK, and
  // the responses alone must keep to one every 14 cycles.
  // While the slice holds completions, a response must be followed by a completion before the next response.
  // Between the first and the last of the 20 the lane always holds some, so two responses never leave back to back.
  task automatic response_shared_credit(int credits);
    logic [10:0] pair;
    logic [23:0] psn;
    longint      responses_before;
    longint      responses_during;
    longint      repeats_first;
    longint      repeats_last;
    int          waited;
    int          bound;

    pair = new_pair(0);
    bound = 10 + 2 * 20 * 14;
    wait_drained(2000);
    u_writer.capacity[0] = credits;
    apply_resets(1, 0);
    wait_clear_done();

    psn = 24'($urandom);
    post_list(pair, psn + 24'd1, 20);
    wait_posts_landed();
    responses_before = u_scoreboard.responses;
    watched_event = ack_of(pair, psn + 24'd20);
    watching_event = 1;
    evt_queue.push_back(watched_event);
    counter_stream = 1;
    while (watching_event) core_cycles(1);

    waited = 0;
    repeats_first = -1;
    while (u_scoreboard.outstanding(pair) > 0 && waited < 5000) begin
      core_cycles(1);
      waited++;
      if (repeats_first < 0 && u_scoreboard.outstanding(pair) < 20) repeats_first = u_scoreboard.lane0_response_repeats;
    end
    repeats_last = u_scoreboard.lane0_response_repeats;
    responses_during = u_scoreboard.responses - responses_before;
    if (u_scoreboard.outstanding(pair) == 0) waited = int'(u_scoreboard.pair_last_edge[pair] - watched_edge);
    core_cycles(200);
    $display("lane 0 at %0d credits: %0d of 20 completions, the last %0d cycles after the ACK, %0d responses meanwhile (%0d right behind another) and %0d in the 200 cycles after",
             credits, 20 - u_scoreboard.outstanding(pair), waited, responses_during, repeats_last - repeats_first,
             u_scoreboard.responses - responses_before - responses_during);
    if (u_scoreboard.outstanding(pair) > 0 || waited > bound)
      fail($sformatf("lane 0 at %0d credits: %0d of 20 completions open, the last %0d cycles after the ACK, over %0d, while counter reads keep coming",
                     credits, u_scoreboard.outstanding(pair), waited, bound));
    if (repeats_first >= 0 && repeats_last != repeats_first)
      fail($sformatf("lane 0 at %0d credits: %0d responses leave right behind another while completions wait",
                     credits, repeats_last - repeats_first));
    if (responses_during < 10)
      fail($sformatf("lane 0 at %0d credits: only %0d responses while 20 completions went out, under one for every two",
                     credits, responses_during));
    if (u_scoreboard.responses - responses_before - responses_during < 200 / 14)
      fail($sformatf("lane 0 at %0d credits: %0d responses in 200 cycles after the completions",
                     credits, u_scoreboard.responses - responses_before - responses_during));

    counter_stream = 0;
    wait_events_accepted();
    wait_drained(5000);
    expect_statuses(pair, letters("S", 20), "completions sharing lane credits with responses");
    u_writer.capacity[0] = LANE_CREDIT_MAX;
    apply_resets(1, 0);
    wait_clear_done();
  endtask

  task automatic race_unknown_types();
    logic [15:0] unknown_before;
    read_counters();
    unknown_before = u_scoreboard.unknown_count;
    for (int kind = 7; kind < 16; kind++) evt_queue.push_back(event_word(4'(kind), 11'($urandom), 24'($urandom)));
    repeat (5) evt_queue.push_back(event_word(4'($urandom_range(7, 15)), 11'($urandom), 24'($urandom)));
    read_counters();
    if (u_scoreboard.unknown_count - unknown_before != 16'd14)
      fail($sformatf("the model counts %0d more unknown events, 14 were sent", u_scoreboard.unknown_count - unknown_before));
  endtask

  task automatic run_races_events();
    race_retry_limits();
    race_limit_stamp();
    race_second_failure();
    race_psn_wrap();
    race_psn_carries();
    race_forced();
    race_read_after_error();
    response_backlog();
    response_mix();
    response_shared_credit(1);
    response_shared_credit(2);
    response_shared_credit(4);
    race_unknown_types();
  endtask

  // FLOW CONTROL
  task automatic pool_exhaustion();
    logic [10:0] pairs [8];
    logic [10:0] others [3];
    logic [23:0] psn;
    longint      done_before;

    psn = 24'($urandom);
    foreach (pairs[index]) pairs[index] = new_pair(0);
    foreach (others[index]) others[index] = new_pair(index + 1);
    for (int index = 0; index < RECORDS + 96; index++) post_queue.push_back(post_of(pairs[index % 8], psn + 24'(index)));
    for (int index = 0; index < 30; index++) post_queue.push_back(post_of(others[index % 3], psn + 24'(index)));
    done_before = u_scoreboard.completions;
    core_cycles(3000);
    if (u_scoreboard.db_credits > FIFO_ENTRIES - 96)
      fail($sformatf("with the pool of slice 0 full the host holds %0d credits", u_scoreboard.db_credits));
    if (u_scoreboard.completions != done_before) fail("records complete while no ACK was sent");
    foreach (others[index]) evt_queue.push_back(ack_of(others[index], psn + 24'd40));
    foreach (pairs[index]) evt_queue.push_back(ack_of(pairs[index], psn + 24'(RECORDS + 96)));
    wait_posts_landed();
    foreach (pairs[index]) wait_pair_done(pairs[index], 4000);
    foreach (others[index]) wait_pair_done(others[index], 4000);
  endtask

  task automatic withheld_credits();
    longint words_before;
    longint words_held;

    quiet_traffic();
    traffic_slices = 4'b0100;
    traffic(1);
    core_cycles(300);
    u_writer.hold[2] = 1;
    core_cycles(100);
    words_before = u_scoreboard.lane_words[2];
    core_cycles(1500);
    words_held = u_scoreboard.lane_words[2] - words_before;
    $display("lane 2 sent %0d words in 1500 cycles without credit return, %0d records open in slice 2", words_held,
             u_scoreboard.slice_records(2));
    u_writer.hold[2] = 0;
    core_cycles(1000);
    traffic(0);
    traffic_slices = 4'hf;
  endtask

  task automatic slow_writer();
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 40;
    quiet_traffic();
    read_rate = 20;
    traffic(1);
    core_cycles(3000);
    traffic(0);
    for (int lane = 0; lane < 4; lane++) u_writer.release_delay[lane] = 3;
  endtask

  // MODEL COUNTEREXAMPLES
  // The cases of tests/cases, each on fresh pairs of the same slice and bank as in the file, with the timing
  // that the case names swept over a few cycles.
  function automatic logic [10:0] bank0_pair(int slice);
    logic [10:0] pair;
    pair = new_pair(slice);
    if (pair[2]) pair = new_pair(slice);
    return pair;
  endfunction

  task automatic case_nak_below_ack();
    logic [10:0] pair;
    for (int gap = 0; gap < 4; gap++) begin
      pair = new_pair(1);
      post_queue.push_back(post_of(pair, 24'd20));
      wait_posts_landed();
      evt_queue.push_back(ack_of(pair, 24'd20));
      idle_cycles(gap);
      evt_queue.push_back(nak_of(pair, 24'd20, 8'h21));
      wait_pair_done(pair);
      expect_statuses(pair, "S", "case c1_nak_below_ack");
      expect_record(pair, 1, CAUSE_NAK, 4'd0, 8'h21, 24'd20, "case c1_nak_below_ack");
    end
  endtask

  task automatic case_failure_status_twice();
    logic [10:0] pair;
    pair = bank0_pair(0);
    post_queue.push_back(post_of(pair, 24'd100));
    post_queue.push_back(post_of(pair, 24'd101));
    wait_posts_landed();
    evt_queue.push_back(nak_of(pair, 24'd100, 8'h05));
    wait_pair_done(pair);
    expect_statuses(pair, "NF", "case c2_failure_status_twice");
  endtask

  task automatic case_ack_during_walk();
    logic [10:0] pair;
    for (int gap = 0; gap <= 6; gap++) begin
      pair = bank0_pair(0);
      post_queue.push_back(post_of(pair, 24'd1));
      post_queue.push_back(post_of(pair, 24'd2));
      wait_posts_landed();
      evt_queue.push_back(ack_of(pair, 24'd1));
      idle_cycles(gap);
      evt_queue.push_back(ack_of(pair, 24'd2));
      wait_pair_done(pair);
      expect_statuses(pair, "SS", "case c3_ack_during_walk");
    end
  endtask

  task automatic case_stalled_walker();
    logic [10:0] pair;
    logic [10:0] other;
    for (int offset = 0; offset < 12; offset++) begin
      pair = bank0_pair(0);
      other = bank0_pair(0);
      post_pause = 1;
      post_queue.push_back(post_of(pair, 24'd1));
      post_queue.push_back(post_of(other, 24'd1));
      post_now(pair, 24'd2);
      #(core_period * real'(offset));
      evt_queue.push_back(nak_of(pair, 24'd1, 8'h07));
      evt_queue.push_back(ack_of(other, 24'd1));
      post_pause = 0;
      wait_pair_done(pair);
      wait_pair_done(other);
      expect_statuses(pair, "NF", "case c4_stalled_walker_old_tail");
      expect_statuses(other, "S", "case c4_stalled_walker_old_tail");
    end
  endtask

  task automatic run_races_flow();
    case_nak_below_ack();
    case_failure_status_twice();
    case_ack_during_walk();
    case_stalled_walker();
    pool_exhaustion();
    withheld_credits();
    slow_writer();
  endtask

  // POOL
  // In every slice one pair takes 1,023 records and a second pair the last one. The second pair's record must be
  // in the pool, so it completes on its ACK while the first pair keeps all the others. The second round runs after
  // every record has been freed once. Posts behind a walk of a full bank follow, then posts that meet a flush in a
  // busy bank or a retire of their pair's last record.
  task automatic run_pool();
    logic [10:0] holders [4];
    logic [10:0] lasts [4];
    logic [23:0] psn;
    longint      done_before;
    int          waited;

    quiet_traffic();
    for (int round = 0; round < 2; round++) begin
      psn = 24'($urandom);
      for (int slice = 0; slice < 4; slice++) begin
        holders[slice] = new_pair(slice);
        lasts[slice] = new_pair(slice);
      end
      for (int index = 0; index < RECORDS - 1; index++)
        for (int slice = 0; slice < 4; slice++) post_queue.push_back(post_of(holders[slice], psn + 24'(index)));
      for (int slice = 0; slice < 4; slice++) post_queue.push_back(post_of(lasts[slice], psn));
      done_before = u_scoreboard.completions;

      // 4,096 posts at one per doorbell cycle, with some margin for the crossing
      waited = 0;
      while ((post_queue.size() > 0 || u_scoreboard.db_credits < FIFO_ENTRIES) && waited < 4 * RECORDS + 400) begin
        db_cycles(1);
        waited++;
      end
      if (waited >= 4 * RECORDS + 400)
        fail($sformatf("round %0d: the pools do not take 1024 records each, %0d posts still queued, %0d credits", round,
                       post_queue.size(), u_scoreboard.db_credits));
      core_cycles(48);
      if (u_scoreboard.completions != done_before) fail("records complete while no ACK was sent");

      foreach (lasts[slice]) evt_queue.push_back(ack_of(lasts[slice], psn));
      foreach (lasts[slice]) wait_pair_done(lasts[slice], 200);
      foreach (holders[slice]) evt_queue.push_back(ack_of(holders[slice], psn + 24'(RECORDS)));
      foreach (holders[slice]) wait_pair_done(holders[slice], 3000);
    end

    for (int repetition = 0; repetition < 24; repetition++) walked_bank_posts(repetition % 4, 4 + repetition);
    for (int slice = 0; slice < 4; slice++) one_bank_posts(slice);
    for (int gap = 4; gap < 7; gap++) link_pending_posts(gap % 4, gap);
    for (int offset = 8; offset < 11; offset++) for (int slice = 0; slice < 4; slice++) retired_tail_posts(slice, offset);
  endtask

  // A record written while the walker holds its link bank must still return its own PSN and opcode after the next
  // post to its pair links behind it. Each repetition starts from a core reset, so that each list of the fill sits
  // in one record bank and the first post to pairs[0] takes in-flight slot 0. The race is a few cycles wide, so the
  // caller steps the gap after the post behind the walked tail by one doorbell cycle per repetition.
  task automatic walked_bank_posts(int slice, int gap);
    logic [10:0] fill [4];
    logic [10:0] pad;
    logic [10:0] pairs [4];
    logic [23:0] psn;
    logic [23:0] later;

    apply_resets(1, 0);
    wait_clear_done();
    psn = 24'($urandom);
    later = psn + 24'(2 * RECORDS);
    foreach (fill[index]) fill[index] = new_pair(slice);
    pad = new_pair(slice);
    foreach (pairs[index]) pairs[index] = new_pair(slice);

    // four lists of 256 records in turn, then one list freed
    for (int index = 0; index < RECORDS / 4; index++)
      foreach (fill[list]) post_queue.push_back(post_of(fill[list], psn + 24'(index)));
    wait_posts_landed();
    evt_queue.push_back(ack_of(fill[1], psn + 24'(RECORDS / 4 - 1)));
    wait_pair_done(fill[1], 1000);

    // walk of one list, then a post behind its tail and the burst
    evt_queue.push_back(ack_of(fill[2], psn + 24'(RECORDS / 4 - 1)));
    post_queue.push_back(post_of(fill[2], psn + 24'(RECORDS)));
    db_cycles(gap);
    for (int index = 0; index < 2; index++) begin
      post_queue.push_back(post_of(pad, psn + 24'(index)));
      db_cycles(2);
    end
    post_queue.push_back(post_of(pairs[1], later));
    post_queue.push_back(post_of(pairs[0], later));
    for (int index = 2; index < 4; index++) begin
      db_cycles(2);
      post_queue.push_back(post_of(pairs[index], later));
    end
    db_cycles(2);
    post_queue.push_back(post_of(pairs[0], later + 24'd1));
    wait_posts_landed();

    foreach (fill[list]) if (list != 1) evt_queue.push_back(ack_of(fill[list], u_scoreboard.last_psn(fill[list])));
    evt_queue.push_back(ack_of(pad, psn + 24'd1));
    foreach (pairs[index]) evt_queue.push_back(ack_of(pairs[index], later + 24'd1));
    foreach (fill[list]) wait_pair_done(fill[list], 2000);
    foreach (pairs[index]) wait_pair_done(pairs[index], 200);
  endtask

  // Posts to nine pairs of one slice in turn while only one record bank has free records. A pair's previous post is
  // then never among the eight kept link words, so every post reads its old tail in the bank that takes every new
  // record, and the old-tail reads meet a full link write buffer. The freed list is the one in bank N of slice N, so
  // the four calls cover every bank.
  task automatic one_bank_posts(int slice);
    logic [10:0] fill [4];
    logic [10:0] pairs [9];
    logic [23:0] psn;

    apply_resets(1, 0);
    wait_clear_done();
    psn = 24'($urandom);
    foreach (fill[index]) fill[index] = new_pair(slice);
    foreach (pairs[index]) pairs[index] = new_pair(slice);

    // Four lists of 256 records in turn, then one list freed. The posts are spaced so that every bank is quiet at
    // each allocation, which keeps each list in one bank.
    for (int index = 0; index < RECORDS / 4; index++) begin
      foreach (fill[list]) begin
        post_queue.push_back(post_of(fill[list], psn + 24'(index)));
        db_cycles(3);
      end
    end
    wait_posts_landed();
    evt_queue.push_back(ack_of(fill[slice], psn + 24'(RECORDS / 4 - 1)));
    wait_pair_done(fill[slice], 1000);

    // nine pairs in turn fill the freed bank
    for (int index = 0; index < 24; index++)
      foreach (pairs[turn]) post_queue.push_back(post_of(pairs[turn], psn + 24'(index)));
    wait_posts_landed();

    foreach (fill[list]) if (list != slice) evt_queue.push_back(ack_of(fill[list], psn + 24'(RECORDS / 4 - 1)));
    foreach (pairs[turn]) evt_queue.push_back(ack_of(pairs[turn], psn + 24'd23));
    foreach (fill[list]) wait_pair_done(fill[list], 2000);
    foreach (pairs[turn]) begin
      wait_pair_done(pairs[turn], 500);
      expect_statuses(pairs[turn], letters("S", 24), "posts to nine pairs in one free bank");
    end
  endtask

  // A record allocated in a bank that the walker reads in every cycle can have its wr_id word written before its link
  // word, when an old-tail update waits ahead of it in the link buffer and fills it. Link words of other slots that
  // land in bank 1 meanwhile must not mark it as written, or it is published with its link word still queued, and
  // a flush that reaches it first returns the PSN and opcode of the record's previous use. The post behind the
  // flushed list of bank 2 queues that old-tail update, and the post to the failed pair follows it into bank 2 in
  // in-flight slot 0. The caller steps the gap, since the bank 2 allocation needs two posts in adjacent cycles.
  task automatic link_pending_posts(int slice, int gap);
    logic [10:0] fill [4];
    logic [10:0] pad;
    logic [10:0] other;
    logic [10:0] failed;
    logic [23:0] psn;
    logic [23:0] later;

    apply_resets(1, 0);
    wait_clear_done();
    psn = 24'($urandom);
    later = psn + 24'(2 * RECORDS);
    foreach (fill[index]) fill[index] = new_pair(slice);
    pad = new_pair(slice);
    other = new_pair(slice);
    failed = new_pair(slice);

    // four lists of 256 records, one per bank, then bank 1 freed
    for (int index = 0; index < RECORDS / 4; index++) begin
      foreach (fill[list]) begin
        post_queue.push_back(post_of(fill[list], psn + 24'(index)));
        db_cycles(3);
      end
    end
    wait_posts_landed();
    evt_queue.push_back(ack_of(fill[1], psn + 24'(RECORDS / 4 - 1)));
    wait_pair_done(fill[1], 1000);
    evt_queue.push_back(force_of(failed));
    post_queue.push_back(post_of(pad, later));
    post_queue.push_back(post_of(pad, later + 24'd1));
    wait_posts_landed();

    // post behind the tail of bank 2's list, its flush, then three posts in a row
    post_now(fill[2], psn + 24'(RECORDS));
    post_pause = 0;
    evt_queue.push_back(nak_of(fill[2], psn, 8'h11));
    db_cycles(gap);
    post_queue.push_back(post_of(other, later));
    post_queue.push_back(post_of(failed, later));
    post_queue.push_back(post_of(other, later + 24'd1));
    wait_posts_landed();

    foreach (fill[list]) if (list != 1 && list != 2) evt_queue.push_back(ack_of(fill[list], psn + 24'(RECORDS / 4 - 1)));
    evt_queue.push_back(ack_of(pad, later + 24'd1));
    evt_queue.push_back(ack_of(other, later + 24'd1));
    foreach (fill[list]) wait_pair_done(fill[list], 2000);
    wait_pair_done(pad, 200);
    wait_pair_done(other, 200);
    wait_pair_done(failed, 200);
    expect_statuses(failed, "F", "post to a failed pair behind a pending link word");
  endtask

  // A post that publishes in the cycle in which the walker retires its pair's last record starts a new list, and
  // the freed record must not be linked. Here the pool is full but for that record, so the next post takes it two
  // cycles later, while three old-tail reads hold the tail queue. A link write to the freed record would then land
  // after the new owner's own word and return the old PSN and opcode. Retire and publish meet in one cycle only, so
  // the caller steps the ACK by one cycle at a time.
  task automatic retired_tail_posts(int slice, int offset);
    logic [10:0] holders [9];
    logic [10:0] donor;
    logic [10:0] pair;
    logic [10:0] other;
    logic [23:0] psn;
    int          turn;

    apply_resets(1, 0);
    wait_clear_done();
    psn = 24'($urandom);

    // The pairs are numbered from 0 again, because their context banks and cache ways set the cycle of the race.
    next_local[slice] = 0;
    foreach (holders[index]) holders[index] = new_pair(slice);
    donor = new_pair(slice);
    pair = new_pair(slice);
    other = new_pair(slice);

    // nine holders in turn, one record of the pair and four of the donor fill the pool
    turn = 0;
    for (int index = 0; index < RECORDS - 5; index++) begin
      post_queue.push_back(post_of(holders[turn], psn + 24'(index)));
      turn = (turn + 1) % 9;
    end
    post_queue.push_back(post_of(pair, psn));
    for (int index = 0; index < 4; index++) post_queue.push_back(post_of(donor, psn + 24'(index)));
    wait_posts_landed();

    // Three holder posts and the pair's second post wait for the donor's records. The holders' old tails are
    // not among the last eight published, so each is read.
    for (int index = 0; index < 3; index++) begin
      post_queue.push_back(post_of(holders[turn], psn + 24'(RECORDS + index)));
      turn = (turn + 1) % 9;
    end
    post_queue.push_back(post_of(pair, psn + 24'd1));
    post_queue.push_back(post_of(other, psn));
    db_cycles(12);
    evt_queue.push_back(ack_of(donor, psn + 24'd3));
    idle_cycles(offset);
    evt_queue.push_back(ack_of(pair, psn));
    wait_posts_landed();

    foreach (holders[index]) evt_queue.push_back(ack_of(holders[index], psn + 24'(RECORDS + 2)));
    evt_queue.push_back(ack_of(pair, psn + 24'd1));
    evt_queue.push_back(ack_of(other, psn));
    foreach (holders[index]) wait_pair_done(holders[index], 3000);
    wait_pair_done(donor, 200);
    wait_pair_done(pair, 200);
    wait_pair_done(other, 200);
    expect_statuses(pair, "SS", "post published as its pair's last record retires");
    expect_statuses(other, "S", "post that reuses a record retired under a publish");
  endtask

  // COUNTER SATURATION
  // Only the unknown-type counter is driven to 65,535, since a slice drop counter would double the run. The queue is
  // fed in small batches because the driver searches it on every accepted event.
  task automatic run_counters();
    int sent;

    read_counters();
    sent = 0;
    while (sent < 65536 + 4) begin
      while (evt_queue.size() < 32) begin
        evt_queue.push_back(event_word(4'($urandom_range(7, 15)), 11'($urandom), 24'($urandom)));
        sent++;
      end
      core_cycles(16);
      if (sent >= 65500 && u_scoreboard.counter_reads.size() == 0 && u_scoreboard.unknown_count < 16'hffff)
        evt_queue.push_back(read_counters_of());
    end
    read_counters();
    if (u_scoreboard.unknown_count != 16'hffff)
      fail($sformatf("the model counts %0d unknown events, it should saturate at 65535", u_scoreboard.unknown_count));
  endtask

  // RESETS
  task automatic check_first(logic [10:0] pair, string what);
    wait_pair_done(pair, 4000);
    expect_statuses(pair, "S", what);
  endtask

  task automatic run_reset_core();
    logic [10:0] failed [2];
    logic [10:0] first;
    logic [10:0] lane_pairs [4];
    logic [23:0] psn;
    longint      words_before [4];

    traffic(1);
    core_cycles(1500);
    psn = 24'($urandom);
    foreach (failed[index]) begin
      failed[index] = new_pair(index);
      evt_queue.push_back(nak_of(failed[index], psn, 8'h99));
    end
    core_cycles(500);

    // core reset alone with traffic running; lane 1 sees credit pulses that must be ignored
    traffic_events = 0;
    u_writer.pulse_in_reset[1] = 1;
    for (int lane = 0; lane < 3; lane++) u_writer.budget[lane] = 2;
    u_writer.budget[3] = 1;
    apply_resets(1, 0);
    for (int lane = 0; lane < 4; lane++) words_before[lane] = u_scoreboard.lane_words[lane];
    u_writer.pulse_in_reset[1] = 0;
    first_after_reset(1, first);
    wait_clear_done();
    for (int lane = 0; lane < 4; lane++) begin
      lane_pairs[lane] = new_pair(lane);
      post_list(lane_pairs[lane], psn, 6);
      evt_queue.push_back(ack_of(lane_pairs[lane], psn + 24'd5));
    end
    foreach (failed[index]) evt_queue.push_back(read_error_of(failed[index]));
    traffic_events = 1;
    core_cycles(600);
    for (int lane = 0; lane < 4; lane++) begin
      if (u_scoreboard.lane_words[lane] - words_before[lane] != (lane == 3 ? 1 : 2))
        fail($sformatf("lane %0d sent %0d words for %0d credits after the core reset", lane,
                       u_scoreboard.lane_words[lane] - words_before[lane], lane == 3 ? 1 : 2));
      u_writer.budget[lane] = -1;
    end
    check_first(first, "first event and post after a core reset");
    core_cycles(400);

    // sweep the reset over the crossing of one post
    for (int step = 0; step < 3; step++) begin
      logic [10:0] pair;
      traffic(0);
      wait_events_accepted();
      pair = new_pair(step);
      evt_queue.push_back(ack_of(pair, psn));
      wait_events_accepted();
      post_now(pair, psn);
      #(core_period * real'(step * 2 + step / 2) + real'($urandom_range(0, 999)) / 1000.0);
      post_pause = 0;
      traffic_posts = 1;
      apply_resets(1, 0);
      first_after_reset(1, first);
      wait_clear_done();
      check_first(first, "first event and post after a core reset");
      traffic(1);
      core_cycles(200);
    end

    // reset while posts to eight pairs are inside the slices, then posts to the same pairs
    for (int step = 0; step < 3; step++) begin
      logic [10:0] busy [8];
      traffic(0);
      wait_events_accepted();
      wait_posts_landed();
      foreach (busy[index]) busy[index] = new_pair(index % 4);
      for (int index = 0; index < 48; index++) post_queue.push_back(post_of(busy[index % 8], psn + 24'(index)));
      db_cycles(12 + 5 * step);
      apply_resets(1, 0);
      wait_clear_done();
      foreach (busy[index]) post_list(busy[index], psn + 24'd100, 4);
      wait_posts_landed();
      foreach (busy[index]) evt_queue.push_back(ack_of(busy[index], psn + 24'd103));
      foreach (busy[index]) wait_pair_done(busy[index], 2000);
    end
  endtask

  task automatic run_reset_db();
    logic [10:0] first;
    logic [23:0] psn;
    longint      accepted_before;

    traffic(1);
    core_cycles(1500);
    post_pause = 1;
    db_cycles(1);
    accepted_before = u_scoreboard.events_accepted;
    apply_resets(0, 1);
    post_pause = 0;
    if (u_scoreboard.events_accepted - accepted_before < 6)
      fail("events stop during a doorbell reset alone");
    first_after_reset(0, first);
    check_first(first, "first post after a doorbell reset");
    core_cycles(1000);

    // sweep the reset over the crossing of one post, which is delivered or discarded as a whole
    psn = 24'($urandom);
    for (int step = 0; step < 12; step++) begin
      logic [10:0] pair;
      traffic(0);
      wait_events_accepted();
      wait_posts_landed();
      pair = new_pair(step % 4);
      evt_queue.push_back(ack_of(pair, psn));
      wait_events_accepted();
      post_now(pair, psn);
      #(core_period * real'(step) + real'($urandom_range(0, 999)) / 1000.0);
      apply_resets(0, 1);
      post_pause = 0;
      first_after_reset(0, first);
      check_first(first, "first post after a doorbell reset");
    end
  endtask

  task automatic run_reset_both();
    logic [10:0] first;
    logic [23:0] psn;

    psn = 24'($urandom);
    for (int step = 0; step < 10; step++) begin
      logic [10:0] pair;
      traffic(1);
      core_cycles(200);
      traffic(0);
      wait_events_accepted();
      pair = new_pair(step % 4);
      evt_queue.push_back(ack_of(pair, psn));
      wait_events_accepted();
      post_now(pair, psn);
      #(core_period * real'(step) + real'($urandom_range(0, 999)) / 1000.0);
      apply_resets(1, 1);
      post_pause = 0;
      first_after_reset(1, first);
      wait_clear_done();
      check_first(first, "first event and post after both resets");
    end
  endtask

  // RUNS
  initial begin
    $assertoff;
    #(DRIVE_DELAY);
    power_up();
    case (test_name)
      "workload": run_workload();        // sustained spread traffic, rates and power window
      "rates": run_rates();              // one pair, two pairs of one bank per slice, bank misses
      "rates_walker": run_rates_walker(); // bank misses while the walker works through a backlog, then with write-backs
      "rates_writeback": run_rates_writeback(); // the same misses with a write-back each, walker idle
      "latency": run_latency();          // uncontended ACK to completion
      "flush": run_flush();              // full pool and 512 short lists
      "races_order": run_races_order();  // order and status races, walker pick against ACK
      "races_events": run_races_events(); // limits, error records, response queue backlog
      "races_flow": run_races_flow();    // model cases, credits, slow writer
      "pool": run_pool();                // every record of every slice in use, twice, then posts behind a walk and a retire
      "counters": run_counters();        // unknown-type counter saturation
      "reset_core": run_reset_core();    // core reset in traffic and in post ingress
      "reset_db": run_reset_db();        // doorbell reset over the crossing
      "reset_both": run_reset_both();    // both resets over the crossing
      "reset_db_both": begin             // the two above in one run
        run_reset_db();
        run_reset_both();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
