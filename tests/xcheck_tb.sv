// Four-state check that no control output of qpe_top is unknown after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.5988;
  localparam real DB_HALF   = 0.8;
  localparam int  RESET_CYCLES = 16;         // 8 core and 6 db cycles are the minimum
  localparam int  CHAINS = 18;

  logic         core_clk = 1'b0;
  logic         db_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         db_rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic [63:0]  evt_data = '0;
  logic         evt_ready;
  logic         db_valid = 1'b0;
  logic [127:0] db_data = '0;
  logic         db_credit;
  logic         cpl0_valid;
  logic [127:0] cpl0_data;
  logic         cpl0_credit = 1'b0;
  logic         cpl1_valid;
  logic [127:0] cpl1_data;
  logic         cpl1_credit = 1'b0;
  logic         cpl2_valid;
  logic [127:0] cpl2_data;
  logic         cpl2_credit = 1'b0;
  logic         cpl3_valid;
  logic [127:0] cpl3_data;
  logic         cpl3_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(DB_HALF) db_clk = ~db_clk;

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
    .cpl0_valid  (cpl0_valid),
    .cpl0_data   (cpl0_data),
    .cpl0_credit (cpl0_credit),
    .cpl1_valid  (cpl1_valid),
    .cpl1_data   (cpl1_data),
    .cpl1_credit (cpl1_credit),
    .cpl2_valid  (cpl2_valid),
    .cpl2_data   (cpl2_data),
    .cpl2_credit (cpl2_credit),
    .cpl3_valid  (cpl3_valid),
    .cpl3_data   (cpl3_data),
    .cpl3_credit (cpl3_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // COUNTERS
  localparam int CONTROLS = 7;
  localparam int LANES = 4;

  int unsigned idle_cycles = 2400;
  int unsigned core_checked = 0;
  int unsigned db_checked = 0;
  int unsigned control_x [CONTROLS];
  real         control_first [CONTROLS];
  int unsigned data_idle_x [LANES];
  int unsigned data_valid_x [LANES];
  int unsigned ready_cycles = 0;
  int unsigned credit_pulses = 0;
  bit          checking = 1'b0;

  function automatic string control_name(input int index);
    case (index)
      0: return "evt_ready";
      1: return "db_credit";
      2: return "cpl0_valid";
      3: return "cpl1_valid";
      4: return "cpl2_valid";
      5: return "cpl3_valid";
      default: return "scan_out";
    endcase
  endfunction

  task automatic control(input int index, input logic [CHAINS-1:0] value);
    if ($isunknown(value)) begin
      if (control_x[index] == 0) begin
        control_first[index] = $realtime;
      end
      control_x[index] += 1;
    end
  endtask

  task automatic data(input int lane, input logic valid, input logic [127:0] value);
    if ($isunknown(value)) begin
      if (valid === 1'b1) begin
        data_valid_x[lane] += 1;
      end else begin
        data_idle_x[lane] += 1;
      end
    end
  endtask

  // CORE DOMAIN OUTPUTS
  always @(negedge core_clk) begin
    if (checking) begin
      core_checked += 1;
      control(0, evt_ready);
      control(2, cpl0_valid);
      control(3, cpl1_valid);
      control(4, cpl2_valid);
      control(5, cpl3_valid);
      control(6, scan_out);
      data(0, cpl0_valid, cpl0_data);
      data(1, cpl1_valid, cpl1_data);
      data(2, cpl2_valid, cpl2_data);
      data(3, cpl3_valid, cpl3_data);
      if (evt_ready === 1'b1) begin
        ready_cycles += 1;
      end
    end
  end

  // DB DOMAIN OUTPUTS
  always @(negedge db_clk) begin
    if (checking) begin
      db_checked += 1;
      control(1, db_credit);
      if (db_credit === 1'b1) begin
        credit_pulses += 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    int unsigned failures;
    void'($value$plusargs("cycles=%d", idle_cycles));

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    db_rst_n = 1'b1;
    checking = 1'b1;

    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_x[index] != 0) begin
        $display("XCHECK control %s unknown in %0d cycles, first at %0.3f ns", control_name(index),
                 control_x[index], control_first[index]);
        failures += 1;
      end else begin
        $display("XCHECK control %s known", control_name(index));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("XCHECK data cpl%0d_data unknown in %0d idle and %0d valid cycles", lane, data_idle_x[lane],
               data_valid_x[lane]);
      if (data_valid_x[lane] != 0) begin
        failures += 1;
      end
    end
    $display("XCHECK checked %0d core and %0d db cycles after reset, evt_ready high in %0d, %0d credit pulses",
             core_checked, db_checked, ready_cycles, credit_pulses);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d outputs", failures);
    end
    $finish;
  end

endmodule
