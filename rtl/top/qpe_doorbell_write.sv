// Doorbell FIFO write side and credit issue, on db_clk.
module qpe_doorbell_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         db_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] db_data,  // bits 127:107 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         db_credit,

  input  logic [7:0]   read_gray_sync,
  output logic [7:0]   write_gray,

  output logic         write_enable,
  output logic [6:0]   write_addr,
  output logic [106:0] write_data
);

  // INPUT REGISTERS

  logic         in_valid;
  logic [106:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= db_valid;
    in_data  <= db_data[106:0];
  end

  // READ POINTER

  logic [7:0] read_bin;

  qpe_gray_to_binary #(.WIDTH(8)) u_read_bin (
    .gray   (read_gray_sync),
    .binary (read_bin)
  );

  // WRITE POINTER

  logic [7:0] write_bin;
  logic [7:0] write_next;
  logic       full;

  // A post sent without a credit is dropped when the FIFO is full.
  assign full         = (write_bin[6:0] == read_bin[6:0]) && (write_bin[7] != read_bin[7]);
  assign write_enable = in_valid & !full & rst_n;
  assign write_addr   = write_bin[6:0];
  assign write_data   = in_data;
  assign write_next   = write_bin + {7'd0, write_enable};

  // The Gray pointer is registered at the same edge as the memory write, so the
  // word is in the memory long before the pointer passes the synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // CREDITS

  // credit_ptr counts every credit issued. Issue continues until it is 128
  // ahead of the committed read pointer, which gives 128 pulses after reset
  // and then one per entry freed.
  logic [7:0] credit_ptr;
  logic       credit_due;

  assign credit_due = !((credit_ptr[6:0] == read_bin[6:0]) && (credit_ptr[7] != read_bin[7]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ptr <= '0;
      db_credit  <= 1'b0;
    end else begin
      credit_ptr <= credit_ptr + {7'd0, credit_due};
      db_credit  <= credit_due;
    end
  end

  // ASSERTIONS

  // Checked one edge late, as on the read side, against the count it encodes
  a_write_gray: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 ##1 write_gray == (write_bin ^ (write_bin >> 1)))
    else $error("write pointer Gray code does not match its count");

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    8'(write_bin - read_bin) <= 8'd128)
    else $error("doorbell FIFO overflow");

  a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    8'(credit_ptr - read_bin) <= 8'd128)
    else $error("more than 128 doorbell credits outstanding");

endmodule
