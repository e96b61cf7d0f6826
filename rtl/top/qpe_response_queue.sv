// Response queue for configuration reads, feeding slice 0's rsp_ port.
module qpe_response_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_push,
  input  logic [10:0]  record_pair,
  input  logic [38:0]  record_word,

  input  logic         counter_push,
  input  logic [79:0]  counter_word,

  input  logic [1:0]   reads_in_flight,
  input  logic         evt_ready,
  output logic         room_for_read,
  output logic         room_for_events,

  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         rsp_ready
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 93;  // kind, pair and the 80 low bits of the lane word

  // ENTRIES

  // Entries shift toward entry 0, which drives rsp_data, and valid is kept as a thermometer code.
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic                        pop;
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            first_free;
  logic [DEPTH-1:0]            load_record;
  logic [DEPTH-1:0]            load_counter;
  logic [WIDTH-1:0]            record_entry;
  logic [WIDTH-1:0]            counter_entry;

  assign pop  = valid[0] & rsp_ready;
  assign kept = pop ? (valid >> 1) : valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !kept[i] && (i == 0 || kept[i-1]);
    end
  end

  // Both sources can push in one cycle, the error record first.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_record[i] = record_push & first_free[i];
      if (record_push) begin
        load_counter[i] = counter_push && i > 0 && first_free[i-1];
      end else begin
        load_counter[i] = counter_push & first_free[i];
      end
    end
  end

  assign record_entry  = {2'd1, record_pair, 41'd0, record_word};
  assign counter_entry = {2'd2, 11'd0, counter_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept | load_record | load_counter;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             shift;
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] data;

    if (i == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
      assign above = '0;
    end else begin : g_inner
      assign shift = pop & valid[i+1];
      assign above = entry[i+1];
    end

    qpe_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load_record[i] | load_counter[i] | shift),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_record[i]) begin
        data <= record_entry;
      end else if (load_counter[i]) begin
        data <= counter_entry;
      end else begin
        data <= above;
      end
    end

    assign entry[i] = data;
  end

  // OUTPUT

  assign rsp_valid = valid[0];
  assign rsp_data  = {entry[0][92:91], 2'd0, entry[0][90:80], 33'd0, entry[0][79:0]};

  // RESERVATION

  // Slots are claimed by reads already granted, by a counter read about to be
  // pushed and by one more event that evt_ready may still admit. evt_ready
  // stays high only with two free slots, so that the event after the next edge
  // also has its slot. room_for_read is registered to keep the arbiter off this
  // path. It therefore asks for three free slots one cycle early, which still
  // leaves one after a grant and a new event in between.
  logic [2:0] claimed;
  logic       read_room_next;

  assign claimed = {1'b0, reads_in_flight} + {2'd0, counter_push} + {2'd0, evt_ready};

  // With valid as a thermometer code, "at most k entries" is !valid[k].
  always_comb begin
    read_room_next  = 1'b0;
    room_for_events = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (int'(claimed) == DEPTH - 3 - k) begin
        read_room_next = !valid[k];
      end
      if (int'(claimed) == DEPTH - 2 - k) begin
        room_for_events = !valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_for_read <= 1'b0;
    end else begin
      room_for_read <= read_room_next;
    end
  end

  // ASSERTIONS

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    ($countones(valid) - int'(pop) + int'(record_push) + int'(counter_push)) <= DEPTH)
    else $error("response queue overflow");

  a_thermometer: assert property (@(posedge clk) disable iff (!rst_n)
    (valid & (valid + 1'b1)) == '0)
    else $error("response queue valid bits not contiguous");

endmodule
