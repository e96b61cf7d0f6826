// Two-entry queue on one slice's err_ channel, with a registered ready.
module qpe_error_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_take
);

  logic        second_valid;
  logic [47:0] second_data;
  logic        arrive;
  logic        head_free;
  logic        head_clk;
  logic        second_clk;

  assign arrive    = in_valid & in_ready;
  assign head_free = !out_valid | out_take;

  // VALID AND READY

  // in_ready is high only while the second entry is empty, so a word that
  // arrives at the next edge always finds a place.
  logic second_next;

  assign second_next = (second_valid & !out_take) | (arrive & !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      out_valid    <= (out_valid & !out_take) | second_valid | arrive;
      second_valid <= second_next;
      in_ready     <= !second_next;
    end
  end

  // DATA

  qpe_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_free & (second_valid | arrive)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= second_valid ? second_data : in_data;
  end

  qpe_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (arrive & !head_free),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

  // ASSERTIONS

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !arrive || !second_valid)
    else $error("error queue overflow");

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !out_take || out_valid)
    else $error("error queue read while empty");

endmodule
