`timescale 1ns / 1ps

module qpe_tb_writer
  import qpe_tb_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] cpl_valid,
  output logic [3:0] cpl_credit
);

  localparam real DRIVE_DELAY = 0.1;

  // CONTROLS
  int capacity [4];         // slots of the completion writer, at most 63
  int release_delay [4];    // a slot is freed 0 to this many cycles after its word
  bit hold [4];             // credits are withheld while set
  int budget [4];           // pulses still allowed, or -1 for no limit
  bit pulse_in_reset [4];   // pulses during the core reset, which the block must ignore

  int     to_announce [4];
  longint releases [4][$];
  longint now = 0;
  int     low_edges = 0;
  int     high_edges = 0;
  bit     started = 0;

  initial begin
    cpl_credit = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      capacity[lane] = LANE_CREDIT_MAX;
      release_delay[lane] = 3;
      hold[lane] = 0;
      budget[lane] = -1;
      pulse_in_reset[lane] = 0;
      to_announce[lane] = 0;
    end
  end

  always @(posedge core_clk) begin
    now++;
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (low_edges == 3) begin
        to_announce[lane] = capacity[lane];
        releases[lane].delete();
      end else if (started && cpl_valid[lane] && low_edges == 0) begin
        releases[lane].push_back(now + longint'($urandom_range(0, release_delay[lane])));
      end

      for (int index = releases[lane].size() - 1; index >= 0; index--) begin
        if (releases[lane][index] <= now) begin
          releases[lane].delete(index);
          to_announce[lane]++;
        end
      end
    end
    if (low_edges == 3) started = 1;

    // Pulses go out after the 3rd edge, so the first is sampled at the 4th edge after the reset rises.
    #(DRIVE_DELAY);
    for (int lane = 0; lane < 4; lane++) begin
      if (core_rst_n && high_edges >= 3 && started && !hold[lane] && to_announce[lane] > 0 && budget[lane] != 0) begin
        cpl_credit[lane] = 1'b1;
        to_announce[lane]--;
        if (budget[lane] > 0) budget[lane]--;
      end else begin
        cpl_credit[lane] = pulse_in_reset[lane] && low_edges >= 4;
      end
    end
  end

  function automatic int slots_outstanding(int lane);
    return capacity[lane] - to_announce[lane] - releases[lane].size();
  endfunction

endmodule
