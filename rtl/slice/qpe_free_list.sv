// Free-record bitmap with two ready indices per bank.
module qpe_free_list #(
  parameter int RECORDS = 1024,
  localparam int BANKS = RECORDS / 256,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int REC_BITS = $clog2(RECORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0]        bank_room,
  input  logic [BANKS-1:0]        bank_quiet,
  output logic                    alloc_valid,
  output logic [REC_BITS-1:0]     alloc_record,
  input  logic                    alloc_take,

  input  logic                    release_valid,
  input  logic [REC_BITS-1:0]     release_record,

  input  logic                    check_valid,
  input  logic [REC_BITS-1:0]     check_record,
  input  logic [2*BANKS-1:0]      check_write,
  input  logic [2*BANKS*8-1:0]    check_write_addr
);

  logic [255:0]        free_bits  [BANKS];
  logic [1:0]          slot_valid [BANKS];
  logic [7:0]          slot_index [BANKS][2];
  logic [BANKS-1:0]    candidate_quiet;
  logic [BANKS-1:0]    candidate_room;
  logic [BANKS-1:0]    candidate;
  logic [BANK_BITS-1:0] pointer;
  logic [BANK_BITS-1:0] chosen;
  logic                 found;

  // BANK CHOICE
  for (genvar b = 0; b < BANKS; b++) begin : g_candidate
    assign candidate_quiet[b] = slot_valid[b][0] && bank_quiet[b];
    assign candidate_room[b]  = slot_valid[b][0] && bank_room[b];
  end

  assign candidate = (candidate_quiet != '0) ? candidate_quiet : candidate_room;

  always_comb begin
    chosen = pointer;
    found  = 1'b0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (candidate[BANK_BITS'(int'(pointer) + step)]) begin
        chosen = BANK_BITS'(int'(pointer) + step);
        found  = 1'b1;
      end
    end
  end

  assign alloc_valid  = found;
  assign alloc_record = {slot_index[chosen][0], chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (alloc_take) begin
      pointer <= chosen + 1'b1;
    end
  end

  // BITMAP AND READY SLOTS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       take;
    logic       refill;
    logic [7:0] first_free;
    logic       any_free;
    logic [1:0] valid_after_take;

    assign take = alloc_take && (chosen == BANK_BITS'(b));

    // Two-level find-first
    // The first group and the first bit in it are found as one-hot vectors, which clear the
    // bitmap without a decode, and the index is encoded beside them.
    logic [15:0] group_any;
    logic [15:0] group_below [5];
    logic [15:0] group_first;
    logic [15:0] group_bits;
    logic [15:0] bit_below [5];
    logic [15:0] bit_first;
    logic [3:0]  group_index;
    logic [3:0]  bit_index;
    logic        bit_found;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_any[g] = (free_bits[b][g*16 +: 16] != '0);
    end

    assign group_below[0] = {group_any[14:0], 1'b0};
    assign bit_below[0]   = {group_bits[14:0], 1'b0};

    for (genvar level = 0; level < 4; level++) begin : g_prefix
      assign group_below[level+1] = group_below[level] | (group_below[level] << (1 << level));
      assign bit_below[level+1]   = bit_below[level] | (bit_below[level] << (1 << level));
    end

    assign group_first = group_any & ~group_below[4];
    assign bit_first   = group_bits & ~bit_below[4];

    always_comb begin
      group_bits = '0;
      for (int g = 0; g < 16; g++) begin
        group_bits = group_bits | (free_bits[b][g*16 +: 16] & {16{group_first[g]}});
      end
    end

    qpe_first_one #(.WIDTH(16)) u_group (
      .bits  (group_any),
      .found (any_free),
      .index (group_index)
    );

    qpe_first_one #(.WIDTH(16)) u_bit (
      .bits  (group_bits),
      .found (bit_found),
      .index (bit_index)
    );

    assign first_free = {group_index, bit_index};
    logic unused_found;

    assign unused_found = bit_found;
    // The refill looks only at flops, so the late allocation handshake stays out of the
    // bitmap. A bank that gives a record every cycle still keeps one index ready.
    assign valid_after_take = take ? {1'b0, slot_valid[b][1]} : slot_valid[b];
    assign refill = any_free && !slot_valid[b][1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_bits[b]  <= '1;
        slot_valid[b] <= 2'b00;
      end else begin
        if (refill) begin
          for (int g = 0; g < 16; g++) begin
            if (group_first[g]) begin
              free_bits[b][g*16 +: 16] <= free_bits[b][g*16 +: 16] & ~bit_first;
            end
          end
        end
        if (release_valid && release_record[BANK_BITS-1:0] == BANK_BITS'(b)) begin
          free_bits[b][release_record[REC_BITS-1:BANK_BITS]] <= 1'b1;
        end
        if (refill) begin
          slot_valid[b] <= valid_after_take[0] ? 2'b11 : 2'b01;
        end else begin
          slot_valid[b] <= valid_after_take;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        slot_index[b][0] <= slot_index[b][1];
      end
      if (refill) begin
        if (valid_after_take[0]) begin
          slot_index[b][1] <= first_free;
        end else begin
          slot_index[b][0] <= first_free;
        end
      end
    end

    // A record must be allocated when a write reaches its bank.
    for (genvar kind = 0; kind < 2; kind++) begin : g_write_check
      logic [7:0] write_addr;

      assign write_addr = check_write_addr[(kind*BANKS+b)*8 +: 8];

      assert property (@(posedge clk) disable iff (!rst_n)
        check_write[kind*BANKS+b] |-> !free_bits[b][write_addr] &&
                                      !(slot_valid[b][0] && slot_index[b][0] == write_addr) &&
                                      !(slot_valid[b][1] && slot_index[b][1] == write_addr));
    end
  end

  // CHECKS
  logic [BANK_BITS-1:0] release_bank;
  logic [7:0]           release_addr;
  logic [BANK_BITS-1:0] check_bank;
  logic [7:0]           check_addr;

  assign release_bank = release_record[BANK_BITS-1:0];
  assign release_addr = release_record[REC_BITS-1:BANK_BITS];
  assign check_bank   = check_record[BANK_BITS-1:0];
  assign check_addr   = check_record[REC_BITS-1:BANK_BITS];

  // A completed or released record must still be allocated, which also rules out completing it twice.
  assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> !free_bits[release_bank][release_addr]);
  assert property (@(posedge clk) disable iff (!rst_n)
    check_valid |-> !free_bits[check_bank][check_addr]);
  assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);

endmodule
