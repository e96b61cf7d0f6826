// Doorbell FIFO from db_clk to core_clk, 128 posts of 128 bits, with post steering.
module qpe_doorbell_fifo (
  input  logic         core_clk,
  input  logic         db_clk,
  input  logic         core_rst_n,
  input  logic         db_rst_db_n,    // doorbell reset in db_clk
  input  logic         db_rst_core_n,  // doorbell reset in core_clk
  input  logic         scan_en,

  input  logic         db_valid,
  input  logic [127:0] db_data,
  output logic         db_credit,

  input  logic         clear_done,
  input  logic [3:0]   slice_post_ready,
  output logic [3:0]   slice_post_valid,
  output logic [104:0] slice_post_data
);

  // POINTER CROSSINGS

  logic [7:0] write_gray;
  logic [7:0] write_gray_sync;
  logic [7:0] read_gray;
  logic [7:0] read_gray_sync;

  qpe_sync #(.WIDTH(8)) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  qpe_sync #(.WIDTH(8)) u_read_sync (
    .clk      (db_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // WRITE SIDE

  logic         write_enable;
  logic [6:0]   write_addr;
  logic [106:0] write_data;

  qpe_doorbell_write u_write (
    .clk            (db_clk),
    .rst_n          (db_rst_db_n),
    .db_valid       (db_valid),
    .db_data        (db_data),
    .db_credit      (db_credit),
    .read_gray_sync (read_gray_sync),
    .write_gray     (write_gray),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // MEMORIES

  // The low memory holds wr_id and the high one pair, PSN and opcode in its 43 low bits.
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  qpe_sram_2p_128x64 u_fifo_low (
    .wclk  (db_clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata (write_data[63:0]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_low)
  );

  qpe_sram_2p_128x64 u_fifo_high (
    .wclk  (db_clk),
    .wen   (write_enable),
    .waddr (write_addr),
    .wdata ({21'd0, write_data[106:64]}),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_addr),
    .rdata (read_high)
  );

  // READ SIDE

  qpe_doorbell_read u_read (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .db_rst_n         (db_rst_core_n),
    .scan_en          (scan_en),
    .clear_done       (clear_done),
    .write_gray_sync  (write_gray_sync),
    .read_gray        (read_gray),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_data        ({read_high[42:0], read_low}),
    .slice_post_ready (slice_post_ready),
    .slice_post_valid (slice_post_valid),
    .slice_post_data  (slice_post_data)
  );

endmodule
