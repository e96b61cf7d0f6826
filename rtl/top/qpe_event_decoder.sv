// West column event path: input registers, configuration decoder and steering into the slices.
module qpe_event_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             evt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      evt_data,     // bits 59 and 15:3 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             evt_ready,

  input  logic             clear_done,
  input  logic             response_room,
  input  logic [3:0]       slice_evt_ready,
  input  logic [3:0][15:0] slice_drop_count,

  output logic [3:0]       slice_evt_valid,
  output logic [47:0]      slice_evt_data,

  output logic             counter_push,
  output logic [79:0]      counter_word
);

  // INPUT REGISTERS

  logic        in_valid;
  logic        in_ready;  // evt_ready as it was at the sampling edge
  logic [3:0]  in_type;
  logic [10:0] in_pair;
  logic [23:0] in_psn;
  logic [7:0]  in_synd;
  logic [2:0]  in_limit;

  always_ff @(posedge clk) begin
    in_valid <= evt_valid;
    in_type  <= evt_data[63:60];
    in_pair  <= evt_data[58:48];
    in_psn   <= evt_data[47:24];
    in_synd  <= evt_data[23:16];
    in_limit <= evt_data[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= evt_ready;
    end
  end

  // DECODE

  logic accepted;
  logic to_slice;
  logic set_limit;
  logic read_counters;
  logic unknown_type;

  assign accepted = in_valid & in_ready;

  always_comb begin
    to_slice      = 1'b0;
    set_limit     = 1'b0;
    read_counters = 1'b0;
    unknown_type  = 1'b0;
    case (in_type)
      4'd0, 4'd1, 4'd2, 4'd4, 4'd5: to_slice      = 1'b1;
      4'd3:                         set_limit     = 1'b1;
      4'd6:                         read_counters = 1'b1;
      default:                      unknown_type  = 1'b1;
    endcase
  end

  // RETRY LIMIT

  logic [2:0] retry_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= 3'd7;
    end else if (accepted && set_limit) begin
      retry_limit <= in_limit;
    end
  end

  // SLICE EVENT REGISTERS

  logic        steer;
  logic        event_clk;
  logic [46:0] event_word;

  assign steer = accepted & to_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_evt_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_evt_valid[slice] <= steer && (in_pair[1:0] == 2'(slice));
      end
    end
  end

  qpe_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (steer),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_word <= {in_type[2:0], in_pair[10:2], in_psn, in_synd, retry_limit};
  end

  assign slice_evt_data = {event_word, 1'b0};

  // COUNTERS

  logic [15:0]      unknown_count;
  logic [3:0][15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_count <= '0;
    end else if (accepted && unknown_type && unknown_count != 16'hffff) begin
      unknown_count <= unknown_count + 16'd1;
    end
  end

  // The slice counters are registered here because their pins may sit at the far end of the slice.
  always_ff @(posedge clk) begin
    drop_count <= slice_drop_count;
  end

  assign counter_push = accepted & read_counters;
  assign counter_word = {drop_count[3], drop_count[2], drop_count[1], drop_count[0], unknown_count};

  // EVENT READY

  logic [3:0] slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      evt_ready   <= 1'b0;
    end else begin
      slice_ready <= slice_evt_ready;
      evt_ready   <= clear_done & (&slice_ready) & response_room;
    end
  end

  // ASSERTIONS

  // A slice gets an event only if its evt_ready was high four cycles before,
  // so it receives at most four events after evt_ready falls.
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    a_slice_skid: assert property (@(posedge clk) disable iff (!rst_n)
      !slice_evt_valid[slice] || $past(slice_evt_ready[slice], 4))
      else $error("event sent to slice %0d without room", slice);
  end

endmodule
