// Completion lane driver with a four-entry queue, lane credits and the response merge.
module qpe_completion_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_room,

  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_ready,

  output logic         cpl_valid,
  output logic [127:0] cpl_data,
  input  logic         cpl_credit
);

  localparam int DEPTH = 4;

  logic         queue_valid;
  logic [127:0] queue_data;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [5:0]   credit;
  logic         credit_ok;
  logic         have_completion;
  logic         send_response;
  logic         send_completion;
  logic         send;

  qpe_fifo #(.WIDTH(128), .DEPTH(DEPTH)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (in_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .count      (queue_count)
  );

  // A completion decided now reaches the queue two edges later, and the one already
  // registered lands first, so both must fit without counting on a send.
  assign in_room = (3'(queue_count) + 3'(in_valid)) <= 3'(DEPTH - 1);

  // LANE ARBITRATION
  assign credit_ok       = rst_n && (credit != 6'd0);
  assign have_completion = queue_valid || in_valid;
  assign send_response   = rsp_valid && rsp_ready;
  assign send_completion = credit_ok && have_completion && !send_response;
  assign send            = send_response || send_completion;

  // rsp_ready is a register, because the response queue sits in the top's west column
  // and a combinational ready would cross the slice twice in one cycle. It promises a
  // credit for the next cycle. After a response it stays low while completions wait,
  // until one of them has been sent, so that the two alternate at any credit count.
  logic [5:0] credit_next;
  logic       rsp_wait;
  logic       rsp_wait_next;
  logic       rsp_ready_next;

  assign credit_next    = credit + 6'(cpl_credit) - 6'(send);
  assign rsp_wait_next  = have_completion && (send_response || (rsp_wait && !send_completion));
  assign rsp_ready_next = (credit_next != 6'd0) && !rsp_wait_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
      rsp_wait  <= 1'b0;
    end else begin
      rsp_ready <= rsp_ready_next;
      rsp_wait  <= rsp_wait_next;
    end
  end

  // Bypass when the queue is empty
  assign queue_pop  = send_completion && queue_valid;
  assign queue_push = in_valid && !(send_completion && !queue_valid);

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= send;
    end
  end

  qpe_gated_reg #(.WIDTH(128)) u_lane (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (send),
    .d       (send_response ? rsp_data : (queue_valid ? queue_data : in_data)),
    .q       (cpl_data)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(cpl_credit && !send && credit == 6'd63));
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && queue_count == 3'(DEPTH)));

endmodule
