// Pair-pending bitmap with a two-stage round-robin pick.
module qpe_pending_map (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [2:0] set_valid,
  input  logic [2:0][8:0] set_pair,

  input  logic       pick_enable,
  input  logic [3:0] hold_valid,
  input  logic [8:0] hold_pair [4],
  output logic       busy,
  output logic       picking,
  output logic       pick_valid,
  output logic [8:0] pick_pair
);

  logic [511:0] pending;
  logic [2:0]   set_valid_q;
  logic [2:0][8:0] set_pair_q;
  logic [3:0]   pointer_group;
  logic [31:0]  pointer_mask;  // pairs of the pointer group above the last pick
  logic         last_valid;
  logic [3:0]   last_group;
  logic [31:0]  last_chosen;
  logic [15:0]  skip_groups;   // groups whose last pick found only held pairs

  // Sets land one edge late, which keeps the event compare out of the bitmap decode.
  // A pick never needs them earlier, and a set always wins over a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q <= '0;
    end else begin
      set_valid_q <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_pair_q <= set_pair;
  end

  // STAGE 1: GROUP CHOICE
  logic [15:0] group_any;
  logic [15:0] group_open;
  logic [15:0] group_ahead;
  logic        ahead_found;
  logic [3:0]  ahead_index;
  logic        any_found;
  logic [3:0]  any_index;
  logic        pending_any;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = (pending[g*32 +: 32] != '0);
  end

  assign pending_any = (group_any != '0);

  // A group whose pick came up empty holds only pairs that the walker has, so it is passed
  // over until the next pair is picked. Otherwise a held pair that its own events keep
  // pending would take every pick, and the walker's turn would never end.
  assign group_open = group_any & ~skip_groups;

  // After the pointer's own pairs, the groups above it go first and the rest follow on
  // the wrap.
  assign group_ahead = group_open & (16'hfffe << pointer_group);

  qpe_first_one #(.WIDTH(16)) u_ahead (
    .bits  (group_ahead),
    .found (ahead_found),
    .index (ahead_index)
  );

  qpe_first_one #(.WIDTH(16)) u_any (
    .bits  (group_open),
    .found (any_found),
    .index (any_index)
  );

  // Pairs of the pointer group above the pointer come before the groups after it.
  logic [31:0] pointer_bits;
  logic        pointer_found;

  always_comb begin
    pointer_bits = pending[pointer_group*32 +: 32] & pointer_mask;
    for (int h = 0; h < 4; h++) begin
      if (hold_valid[h] && hold_pair[h][8:5] == pointer_group) begin
        pointer_bits[hold_pair[h][4:0]] = 1'b0;
      end
    end
  end

  assign pointer_found = (pointer_bits != '0);

  // Candidate groups without held pairs
  logic [31:0] ahead_bits;
  logic [31:0] any_bits;

  always_comb begin
    ahead_bits = pending[ahead_index*32 +: 32];
    any_bits   = pending[any_index*32 +: 32];
    if (last_valid && last_group == ahead_index) begin
      ahead_bits = ahead_bits & ~last_chosen;
    end
    if (last_valid && last_group == any_index) begin
      any_bits = any_bits & ~last_chosen;
    end
    for (int h = 0; h < 4; h++) begin
      if (hold_valid[h] && hold_pair[h][8:5] == ahead_index) begin
        ahead_bits[hold_pair[h][4:0]] = 1'b0;
      end
      if (hold_valid[h] && hold_pair[h][8:5] == any_index) begin
        any_bits[hold_pair[h][4:0]] = 1'b0;
      end
    end
  end

  logic        stage2_valid;
  logic [3:0]  stage2_group;
  logic [31:0] stage2_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= pick_enable && (pointer_found || any_found);
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_found) begin
      stage2_group <= pointer_group;
      stage2_bits  <= pointer_bits;
    end else begin
      stage2_group <= ahead_found ? ahead_index : any_index;
      stage2_bits  <= ahead_found ? ahead_bits : any_bits;
    end
  end

  // STAGE 2: PAIR CHOICE
  // The bits were copied a cycle ago, so the pair picked then is masked here. The chosen
  // pair is found as a one-hot vector, which clears the bitmap directly.
  logic [31:0] last_mask;
  logic [31:0] candidates;
  logic [31:0] below;
  logic [31:0] chosen;
  logic [31:0] prefix [6];
  logic        unused_index_found;
  logic [4:0]  bit_index;

  // Pairs that entered the walker straight from an event while the bits were copied are
  // masked again. The update stage holds only the former current pair, so it is skipped.
  logic [31:0] start_mask;

  always_comb begin
    start_mask = '0;
    for (int h = 0; h < 4; h++) begin
      if (h != 1 && hold_valid[h] && hold_pair[h][8:5] == stage2_group) begin
        start_mask[hold_pair[h][4:0]] = 1'b1;
      end
    end
  end

  assign last_mask  = ((last_valid && last_group == stage2_group) ? last_chosen : '0) | start_mask;
  assign candidates = stage2_bits & ~last_mask;

  // Prefix OR of lower bits
  assign prefix[0] = {candidates[30:0], 1'b0};

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign below  = prefix[5];
  assign chosen = candidates & ~below;

  qpe_first_one #(.WIDTH(32)) u_bit (
    .bits  (candidates),
    .found (unused_index_found),
    .index (bit_index)
  );

  // Any pending pair, seen one edge late. A set counts from the cycle it is offered, since
  // the bitmap shows it only two edges later and the walker's direct turns must see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pending_any || (set_valid_q != '0) || (set_valid != '0);
    end
  end

  assign picking    = stage2_valid;
  assign pick_valid = stage2_valid && (candidates != '0);
  assign pick_pair  = {stage2_group, bit_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_groups <= '0;
    end else if (pick_valid || !any_found) begin
      skip_groups <= '0;
    end else if (stage2_valid) begin
      skip_groups[stage2_group] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    last_group  <= stage2_group;
    last_chosen <= chosen;
  end

  // BITMAP AND POINTER
  // The picked pair is cleared one edge later from flops. Both stages mask it until then.
  logic [15:0] group_select;

  assign group_select = 16'(1) << last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= '0;
      pointer_group <= '0;
      pointer_mask  <= '1;
    end else begin
      if (last_valid) begin
        for (int g = 0; g < 16; g++) begin
          if (group_select[g]) begin
            pending[g*32 +: 32] <= pending[g*32 +: 32] & ~last_chosen;
          end
        end
      end
      if (pick_valid) begin
        pointer_group <= stage2_group;
        pointer_mask  <= below;
      end
      for (int s = 0; s < 3; s++) begin
        if (set_valid_q[s]) begin
          pending[set_pair_q[s]] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  for (genvar h = 0; h < 4; h++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(pick_valid && hold_valid[h] && hold_pair[h] == pick_pair));
  end

endmodule
