// East column: completion lane output registers and credit input registers.
module qpe_lane_column (
  input  logic              clk,
  input  logic              core_rst_n,  // reset pin, asynchronous
  input  logic              scan_en,

  input  logic [3:0]        slice_cpl_valid,
  input  logic [3:0][127:0] slice_cpl_data,
  output logic [3:0]        slice_cpl_credit,

  output logic [3:0]        lane_valid,
  output logic [3:0][127:0] lane_data,
  input  logic [3:0]        lane_credit
);

  // RESET SYNCHRONIZER

  // The east column synchronizes the reset pin itself, so the lanes stop at the
  // same edge as the slices instead of one edge later. The two synchronizers can
  // resolve one edge apart, which only moves the first credit pulse that counts,
  // and a pulse sampled at the 4th edge after the pin rises still counts.
  logic reset_n;

  qpe_sync u_reset_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (reset_n)
  );

  // LANE OUTPUTS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= slice_cpl_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         data_clk;
    logic [127:0] data;

    qpe_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (slice_cpl_valid[lane]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= slice_cpl_data[lane];
    end

    // A slice knows only its local pair, so the lane number fills pair bits 1:0
    // (word bits 114:113), where the slice leaves zeros. The bits that are set
    // are constant outputs and skip the register. Lane 0 words pass unchanged.
    assign lane_data[lane] = data | (128'(lane) << 113);
  end

  // CREDIT INPUTS

  logic [3:0] credit_in;

  always_ff @(posedge clk) begin
    credit_in <= lane_credit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_cpl_credit <= '0;
    end else begin
      slice_cpl_credit <= credit_in;
    end
  end

endmodule
