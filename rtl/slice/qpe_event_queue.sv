// Sixteen-entry event queue whose oldest entry sits in a head register.
module qpe_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,
  output logic        head_valid,
  output logic [47:0] head_data,
  input  logic        head_pop,
  output logic        next_valid,
  output logic [11:0] next_fields
);

  // The head register is the sixteenth entry, so the ring behind it holds 15.
  localparam int RING = 15;
  localparam int MIN_FREE = 8;
  localparam logic [3:0] LAST = 4'(RING - 1);

  logic [47:0] entry [RING];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  count;
  logic        ring_valid;
  logic        head_free;
  logic        ring_push;
  logic        ring_pop;
  logic [3:0]  read_next;
  logic [3:0]  count_next;
  logic        head_valid_next;

  assign ring_valid = (count != 4'd0);
  assign head_free  = head_pop || !head_valid;
  assign ring_pop   = head_free && ring_valid;
  assign ring_push  = in_valid && !(head_free && !ring_valid);
  assign read_next  = ring_pop ? ((read_ptr == LAST) ? 4'd0 : read_ptr + 4'd1) : read_ptr;
  assign count_next = count + 4'(ring_push) - 4'(ring_pop);

  // RING
  for (genvar i = 0; i < RING; i++) begin : g_entry
    qpe_gated_reg #(.WIDTH(48)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (ring_push && write_ptr == 4'(i)),
      .d       (in_data),
      .q       (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (ring_push) begin
        write_ptr <= (write_ptr == LAST) ? 4'd0 : write_ptr + 4'd1;
      end
      read_ptr <= read_next;
      count    <= count_next;
    end
  end

  // HEAD REGISTER
  qpe_gated_reg #(.WIDTH(48)) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_free && (ring_valid || in_valid)),
    .d       (ring_valid ? entry[read_ptr] : in_data),
    .q       (head_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // ENTRY BEHIND THE HEAD
  // Entry behind the head
  logic ring_empty_after_pop;

  assign ring_empty_after_pop = (count == 4'(ring_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= (count_next != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    next_fields <= ring_empty_after_pop ? in_data[47:36] : entry[read_next][47:36];
  end

  // READY
  logic [4:0] used_next;

  assign head_valid_next = head_free ? (ring_valid || in_valid) : head_valid;
  assign used_next       = 5'(count_next) + 5'(head_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= clear_done && (used_next <= 5'(RING + 1 - MIN_FREE));
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(head_pop && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(ring_push && !ring_pop && count == 4'(RING)));

endmodule
