// Top level of the queue-pair error-state and flush unit.
module qpe_top (
  input  logic         core_clk,
  input  logic         db_clk,
  input  logic         core_rst_n,
  input  logic         db_rst_n,

  input  logic         evt_valid,
  input  logic [63:0]  evt_data,
  output logic         evt_ready,

  input  logic         db_valid,
  input  logic [127:0] db_data,
  output logic         db_credit,

  output logic         cpl0_valid,
  output logic [127:0] cpl0_data,
  input  logic         cpl0_credit,

  output logic         cpl1_valid,
  output logic [127:0] cpl1_data,
  input  logic         cpl1_credit,

  output logic         cpl2_valid,
  output logic [127:0] cpl2_data,
  input  logic         cpl2_credit,

  output logic         cpl3_valid,
  output logic [127:0] cpl3_data,
  input  logic         cpl3_credit,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,  // chains 16 and 17 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // RESET SYNCHRONIZERS

  logic core_reset_n;
  logic db_reset_db_n;
  logic db_reset_core_n;

  qpe_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_reset_n)
  );

  // Each slice takes the core reset from a register of its own, one edge after the top,
  // placed beside that slice's core_rst_n pin. The register that also resets the top's
  // logic cannot reach the slices' west edges within the cycle, and a single register for
  // all four drives one shared trunk, whose hold buffers for the nearest slice delay the
  // farthest past its setup window. The keep stops synthesis from merging the four.
  logic [3:0] slice_reset_n;

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    (* keep *) logic reset_n;

    (* keep *) always_ff @(posedge core_clk) begin
      reset_n <= core_reset_n;
    end

    assign slice_reset_n[s] = reset_n;
  end

  qpe_sync u_db_reset_db_sync (
    .clk      (db_clk),
    .async_in (db_rst_n),
    .sync_out (db_reset_db_n)
  );

  // The FIFO read pointer belongs to the doorbell reset, so it needs its own copy in core_clk.
  qpe_sync u_db_reset_core_sync (
    .clk      (core_clk),
    .async_in (db_rst_n),
    .sync_out (db_reset_core_n)
  );

  // SLICE CONNECTIONS

  logic [3:0]        slice_evt_valid;
  logic [47:0]       slice_evt_data;
  logic [3:0]        slice_evt_ready;
  logic [3:0]        slice_post_valid;
  logic [104:0]      slice_post_data;
  logic [3:0]        slice_post_ready;
  logic [3:0]        slice_err_valid;
  logic [3:0][47:0]  slice_err_data;
  logic [3:0]        slice_err_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        slice_rsp_ready;  // only slice 0 takes responses
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        slice_cpl_valid;
  logic [3:0][127:0] slice_cpl_data;
  logic [3:0]        slice_cpl_credit;
  logic [3:0][15:0]  slice_drop_count;

  // WEST COLUMN

  logic         clear_done;
  logic         response_room;
  logic         read_room;
  logic [1:0]   reads_in_flight;
  logic         counter_push;
  logic [79:0]  counter_word;
  logic         record_push;
  logic [10:0]  record_pair;
  logic [38:0]  record_word;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_ready;

  qpe_event_decoder u_event (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_ready        (evt_ready),
    .clear_done       (clear_done),
    .response_room    (response_room),
    .slice_evt_ready  (slice_evt_ready),
    .slice_drop_count (slice_drop_count),
    .slice_evt_valid  (slice_evt_valid),
    .slice_evt_data   (slice_evt_data),
    .counter_push     (counter_push),
    .counter_word     (counter_word)
  );

  qpe_doorbell_fifo u_doorbell (
    .core_clk         (core_clk),
    .db_clk           (db_clk),
    .core_rst_n       (core_reset_n),
    .db_rst_db_n      (db_reset_db_n),
    .db_rst_core_n    (db_reset_core_n),
    .scan_en          (scan_en),
    .db_valid         (db_valid),
    .db_data          (db_data),
    .db_credit        (db_credit),
    .clear_done       (clear_done),
    .slice_post_ready (slice_post_ready),
    .slice_post_valid (slice_post_valid),
    .slice_post_data  (slice_post_data)
  );

  qpe_error_record u_error (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .err_valid       (slice_err_valid),
    .err_data        (slice_err_data),
    .err_ready       (slice_err_ready),
    .room_for_read   (read_room),
    .reads_in_flight (reads_in_flight),
    .record_push     (record_push),
    .record_pair     (record_pair),
    .record_word     (record_word),
    .clear_done      (clear_done)
  );

  qpe_response_queue u_response (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .record_push     (record_push),
    .record_pair     (record_pair),
    .record_word     (record_word),
    .counter_push    (counter_push),
    .counter_word    (counter_word),
    .reads_in_flight (reads_in_flight),
    .evt_ready       (evt_ready),
    .room_for_read   (read_room),
    .room_for_events (response_room),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready)
  );

  assign rsp_ready = slice_rsp_ready[0];

  // SLICES

  qpe_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .evt_valid  (slice_evt_valid[0]),
    .evt_data   (slice_evt_data),
    .evt_ready  (slice_evt_ready[0]),
    .post_valid (slice_post_valid[0]),
    .post_data  (slice_post_data),
    .post_ready (slice_post_ready[0]),
    .err_valid  (slice_err_valid[0]),
    .err_data   (slice_err_data[0]),
    .err_ready  (slice_err_ready[0]),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (slice_rsp_ready[0]),
    .cpl_valid  (slice_cpl_valid[0]),
    .cpl_data   (slice_cpl_data[0]),
    .cpl_credit (slice_cpl_credit[0]),
    .drop_count (slice_drop_count[0])
  );

  qpe_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .evt_valid  (slice_evt_valid[1]),
    .evt_data   (slice_evt_data),
    .evt_ready  (slice_evt_ready[1]),
    .post_valid (slice_post_valid[1]),
    .post_data  (slice_post_data),
    .post_ready (slice_post_ready[1]),
    .err_valid  (slice_err_valid[1]),
    .err_data   (slice_err_data[1]),
    .err_ready  (slice_err_ready[1]),
    .rsp_valid  (1'b0),
    .rsp_data   ('0),
    .rsp_ready  (slice_rsp_ready[1]),
    .cpl_valid  (slice_cpl_valid[1]),
    .cpl_data   (slice_cpl_data[1]),
    .cpl_credit (slice_cpl_credit[1]),
    .drop_count (slice_drop_count[1])
  );

  qpe_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .evt_valid  (slice_evt_valid[2]),
    .evt_data   (slice_evt_data),
    .evt_ready  (slice_evt_ready[2]),
    .post_valid (slice_post_valid[2]),
    .post_data  (slice_post_data),
    .post_ready (slice_post_ready[2]),
    .err_valid  (slice_err_valid[2]),
    .err_data   (slice_err_data[2]),
    .err_ready  (slice_err_ready[2]),
    .rsp_valid  (1'b0),
    .rsp_data   ('0),
    .rsp_ready  (slice_rsp_ready[2]),
    .cpl_valid  (slice_cpl_valid[2]),
    .cpl_data   (slice_cpl_data[2]),
    .cpl_credit (slice_cpl_credit[2]),
    .drop_count (slice_drop_count[2])
  );

  qpe_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .evt_valid  (slice_evt_valid[3]),
    .evt_data   (slice_evt_data),
    .evt_ready  (slice_evt_ready[3]),
    .post_valid (slice_post_valid[3]),
    .post_data  (slice_post_data),
    .post_ready (slice_post_ready[3]),
    .err_valid  (slice_err_valid[3]),
    .err_data   (slice_err_data[3]),
    .err_ready  (slice_err_ready[3]),
    .rsp_valid  (1'b0),
    .rsp_data   ('0),
    .rsp_ready  (slice_rsp_ready[3]),
    .cpl_valid  (slice_cpl_valid[3]),
    .cpl_data   (slice_cpl_data[3]),
    .cpl_credit (slice_cpl_credit[3]),
    .drop_count (slice_drop_count[3])
  );

  assign scan_out[17:16] = '0;

  // EAST COLUMN

  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_data;

  qpe_lane_column u_lanes (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .slice_cpl_valid  (slice_cpl_valid),
    .slice_cpl_data   (slice_cpl_data),
    .slice_cpl_credit (slice_cpl_credit),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_credit      ({cpl3_credit, cpl2_credit, cpl1_credit, cpl0_credit})
  );

  assign cpl0_valid = lane_valid[0];
  assign cpl1_valid = lane_valid[1];
  assign cpl2_valid = lane_valid[2];
  assign cpl3_valid = lane_valid[3];
  assign cpl0_data  = lane_data[0];
  assign cpl1_data  = lane_data[1];
  assign cpl2_data  = lane_data[2];
  assign cpl3_data  = lane_data[3];

endmodule
