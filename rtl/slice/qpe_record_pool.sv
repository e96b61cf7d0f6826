// Record banks for wr_id and link words with a two-entry write buffer in front of every bank.
module qpe_record_pool #(
  parameter int RECORDS = 1024,
  localparam int BANKS = RECORDS / 256,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [BANKS-1:0]       walk_read,
  input  logic [7:0]             walk_addr,
  output logic [BANKS-1:0]       walk_block,
  input  logic                   walk_stall,
  input  logic [BANK_BITS-1:0]   walk_stall_bank,

  output logic [63:0]            link_rdata [BANKS],
  output logic [63:0]            wrid_rdata [BANKS],

  input  logic                   new_push,
  input  logic [BANK_BITS-1:0]   new_bank,
  input  logic [7:0]             new_addr,
  input  logic [63:0]            new_wrid,
  input  logic [63:0]            new_link,
  input  logic [1:0]             new_tag,

  input  logic                   tail_push,
  input  logic [BANK_BITS-1:0]   tail_bank,
  input  logic [7:0]             tail_addr,
  input  logic [63:0]            tail_link,

  input  logic                   tail_read,
  input  logic [BANK_BITS-1:0]   tail_read_bank,
  input  logic [7:0]             tail_read_addr,
  output logic                   tail_read_grant,

  output logic [BANKS-1:0]       link_room,
  output logic [BANKS-1:0]       wrid_room,
  output logic [BANKS-1:0]       bank_quiet,

  output logic [BANKS-1:0]       link_done,
  output logic [1:0]             link_done_tag [BANKS],
  output logic [BANKS-1:0]       wrid_done,
  output logic [1:0]             wrid_done_tag [BANKS],

  output logic [2*BANKS-1:0]     write_seen,
  output logic [2*BANKS*8-1:0]   write_seen_addr
);

  // Buffer entry: watch (1), tag (2), address (8), word (64).
  localparam int ENTRY = 75;

  logic [BANKS-1:0] grant_bits;
  logic [1:0]       tail_wait;
  logic             tail_urgent;

  // An old-tail read that has lost to the walker three times takes its bank next.
  // Requests come every other cycle, so the count holds between them.
  assign tail_urgent = tail_read && tail_wait[1] && tail_wait[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_wait <= '0;
    end else if (tail_read_grant) begin
      tail_wait <= '0;
    end else if (tail_read && !tail_urgent) begin
      tail_wait <= tail_wait + 2'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // WRITE BUFFERS
    logic             link_push;
    logic [ENTRY-1:0] link_push_data;
    logic             link_pop;
    logic             link_head_valid;
    logic [ENTRY-1:0] link_head;
    logic [1:0]       link_count;
    logic             wrid_push;
    logic             wrid_pop;
    logic             wrid_head_valid;
    logic [ENTRY-1:0] wrid_head;
    logic [1:0]       wrid_count;
    logic             tail_here;
    logic             new_here;

    assign tail_here = tail_push && (tail_bank == BANK_BITS'(b));
    assign new_here  = new_push && (new_bank == BANK_BITS'(b));

    // The old-tail update and a new record never push into one link buffer together.
    assign link_push      = tail_here || new_here;
    assign link_push_data = tail_here ? {1'b0, 2'b00, tail_addr, tail_link}
                                      : {1'b1, new_tag, new_addr, new_link};
    assign wrid_push      = new_here;

    qpe_fifo #(.WIDTH(ENTRY), .DEPTH(2)) u_link_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (link_push),
      .push_data  (link_push_data),
      .pop        (link_pop),
      .head_valid (link_head_valid),
      .head_data  (link_head),
      .count      (link_count)
    );

    qpe_fifo #(.WIDTH(ENTRY), .DEPTH(2)) u_wrid_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (wrid_push),
      .push_data  ({1'b1, new_tag, new_addr, new_wrid}),
      .pop        (wrid_pop),
      .head_valid (wrid_head_valid),
      .head_data  (wrid_head),
      .count      (wrid_count)
    );

    assign link_room[b]  = (link_count != 2'd2);
    assign wrid_room[b]  = (wrid_count != 2'd2);
    assign bank_quiet[b] = !link_head_valid && !wrid_head_valid;

    // BANK ARBITRATION
    // A full buffer, or the link write a stalled walker waits for, takes the bank
    // ahead of the walker. Both come from flops, so the walker loop sees them early.
    logic link_force;
    logic wrid_force;
    logic tail_read_here;
    logic link_other_ce;
    logic link_other_we;
    logic [7:0] link_other_addr;
    logic wrid_other_ce;
    logic link_ce;
    logic link_we;
    logic [7:0] link_addr;
    logic wrid_ce;
    logic wrid_we;
    logic [7:0] wrid_addr;

    assign link_force = (link_count == 2'd2) ||
                        (walk_stall && walk_stall_bank == BANK_BITS'(b) && link_head_valid);
    assign wrid_force = (wrid_count == 2'd2);
    assign tail_read_here = tail_read && (tail_read_bank == BANK_BITS'(b));
    assign walk_block[b]  = link_force || wrid_force || (tail_urgent && tail_read_here);

    always_comb begin
      link_other_ce   = 1'b0;
      link_other_we   = 1'b0;
      link_other_addr = link_head[71:64];
      if (link_force) begin
        link_other_ce = 1'b1;
        link_other_we = 1'b1;
      end else if (tail_read_here) begin
        link_other_ce   = 1'b1;
        link_other_addr = tail_read_addr;
      end else if (link_head_valid) begin
        link_other_ce = 1'b1;
        link_other_we = 1'b1;
      end
    end

    assign grant_bits[b] = tail_read_here && !link_force && !walk_read[b];

    // The walker read arrives late in the cycle, so it only steers the final mux.
    assign link_ce   = walk_read[b] || link_other_ce;
    assign link_we   = !walk_read[b] && link_other_we;
    assign link_addr = walk_read[b] ? walk_addr : link_other_addr;
    assign link_pop  = link_we;

    assign wrid_other_ce = wrid_head_valid;
    assign wrid_ce   = walk_read[b] || wrid_other_ce;
    assign wrid_we   = !walk_read[b] && wrid_other_ce;
    assign wrid_addr = walk_read[b] ? walk_addr : wrid_head[71:64];
    assign wrid_pop  = wrid_we;

    // MACROS
    qpe_sram_256x64 u_link (
      .clk   (clk),
      .ce    (link_ce),
      .we    (link_we),
      .addr  (link_addr),
      .wdata (link_head[63:0]),
      .rdata (link_rdata[b])
    );

    qpe_sram_256x64 u_wrid (
      .clk   (clk),
      .ce    (wrid_ce),
      .we    (wrid_we),
      .addr  (wrid_addr),
      .wdata (wrid_head[63:0]),
      .rdata (wrid_rdata[b])
    );

    // WRITE REPORTS
    // Reported one edge after the write, which keeps the walker's late chip enable out of
    // the post ingress state.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_done[b] <= 1'b0;
        wrid_done[b] <= 1'b0;
      end else begin
        link_done[b] <= link_we && link_head[74];
        wrid_done[b] <= wrid_we && wrid_head[74];
      end
    end

    always_ff @(posedge clk) begin
      link_done_tag[b] <= link_head[73:72];
      wrid_done_tag[b] <= wrid_head[73:72];
    end

    assign write_seen[b]                     = link_we;
    assign write_seen[BANKS+b]               = wrid_we;
    assign write_seen_addr[b*8 +: 8]         = link_head[71:64];
    assign write_seen_addr[(BANKS+b)*8 +: 8] = wrid_head[71:64];

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(walk_read[b] && walk_block[b]));
    assert property (@(posedge clk) disable iff (!rst_n) !(tail_here && new_here));
    assert property (@(posedge clk) disable iff (!rst_n) !(link_push && !link_pop && link_count == 2'd2));
    assert property (@(posedge clk) disable iff (!rst_n) !(wrid_push && !wrid_pop && wrid_count == 2'd2));
  end

  assign tail_read_grant = |grant_bits;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(walk_read));

endmodule
