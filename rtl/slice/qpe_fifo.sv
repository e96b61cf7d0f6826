// First-in first-out queue in flops with a registered count.
module qpe_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [WIDTH-1:0]    entry [DEPTH];

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;

    assign load = push && (write_ptr == PTR_BITS'(i));

    if (WIDTH >= 32) begin : g_gated
      qpe_gated_reg #(.WIDTH(WIDTH)) u_entry (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (push_data),
        .q       (entry[i])
      );
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));

endmodule
