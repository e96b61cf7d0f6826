// Per-pair error record with its slice arbiter and memory clear.
module qpe_error_record (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       err_valid,
  input  logic [3:0][47:0] err_data,
  output logic [3:0]       err_ready,

  input  logic             room_for_read,
  output logic [1:0]       reads_in_flight,
  output logic             record_push,
  output logic [10:0]      record_pair,
  output logic [38:0]      record_word,

  output logic             clear_done
);

  // SLICE QUEUES

  logic [3:0]       head_valid;
  logic [3:0][47:0] head_data;
  logic [3:0]       head_read;
  logic [3:0]       grant;

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    qpe_error_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (err_valid[slice]),
      .in_data   (err_data[slice]),
      .in_ready  (err_ready[slice]),
      .out_valid (head_valid[slice]),
      .out_data  (head_data[slice]),
      .out_take  (grant[slice])
    );

    assign head_read[slice] = head_data[slice][47];
  end

  // MEMORY CLEAR

  logic        clearing;
  logic [10:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'h7ff) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // ROUND-ROBIN ARBITER

  // A read request waits while the response queue has no slot for it. Reports
  // need no slot and pass it.
  logic [3:0] eligible;
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       granted;

  assign eligible = head_valid & ~(head_read & {4{!room_for_read}}) & {4{!clearing}};

  // Requests above the last grant go first, then the rest from slice 0 up.
  logic [3:0] above_last;
  logic [3:0] upper;
  logic [3:0] pick;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      above_last[slice] = 2'(slice) > last_grant;
    end
  end

  assign upper   = eligible & above_last;
  assign pick    = (upper != '0) ? upper : eligible;
  assign granted = pick != '0;
  assign grant   = pick & ~(pick - 4'd1);

  always_comb begin
    grant_index = 2'd0;
    for (int slice = 1; slice < 4; slice++) begin
      if (grant[slice]) begin
        grant_index = 2'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (granted) begin
      last_grant <= grant_index;
    end
  end

  // MEMORY REQUEST

  logic [47:0] chosen;
  logic        request_valid;
  logic        request_write;
  logic        request_clk;
  logic [10:0] request_addr;
  logic [38:0] request_wdata;

  assign chosen = head_data[grant_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= clearing | granted;
      request_write <= clearing | (granted & !chosen[47]);
    end
  end

  qpe_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (clearing | granted),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  // A report sets the valid bit of the record.
  always_ff @(posedge request_clk) begin
    if (clearing) begin
      request_addr  <= clear_addr;
      request_wdata <= '0;
    end else begin
      request_addr  <= {chosen[46:38], grant_index};
      request_wdata <= {1'b1, chosen[37:0]};
    end
  end

  // ERROR RECORD MEMORY

  logic [38:0] memory_rdata;

  qpe_sram_2048x39 u_record (
    .clk   (clk),
    .ce    (request_valid),
    .we    (request_write),
    .addr  (request_addr),
    .wdata (request_wdata),
    .rdata (memory_rdata)
  );

  // READ RETURN

  logic        memory_read;
  logic [10:0] memory_pair;
  logic        return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      record_push <= 1'b0;
    end else begin
      memory_read <= request_valid & !request_write;
      record_push <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    memory_pair <= request_addr;
  end

  qpe_clock_gate u_return_gate (
    .clk     (clk),
    .enable  (memory_read),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  // Read data is only valid in the cycle after the access, so it is captured here.
  always_ff @(posedge return_clk) begin
    record_word <= memory_rdata;
    record_pair <= memory_pair;
  end

  assign reads_in_flight = {1'b0, request_valid & !request_write} + {1'b0, memory_read} + {1'b0, record_push};

  // ASSERTIONS

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(grant) <= 1)
    else $error("more than one slice granted");

  a_no_grant_in_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !clearing || grant == '0)
    else $error("error record used during its clear");

endmodule
