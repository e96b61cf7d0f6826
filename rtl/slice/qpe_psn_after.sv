// Serial-number compare of two 24-bit PSNs with a window of 2^23.
module qpe_psn_after (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        after
);

  // a is after b when a - b is nonzero and its top bit is clear. The top bit is
  // a[23] ^ b[23] ^ (a[22:0] < b[22:0]), and the compare below is a tree rather
  // than a borrow chain to keep it inside the record-read cycle.
  localparam int LOW = 23;
  localparam int LEVELS = 5;
  localparam int SPAN = 32;

  logic [SPAN-1:0] less [LEVELS+1];
  logic [SPAN-1:0] same [LEVELS+1];

  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    if (i < LOW) begin : g_bit
      assign less[0][i] = !a[i] && b[i];
      assign same[0][i] = (a[i] == b[i]);
    end else begin : g_pad
      assign less[0][i] = 1'b0;
      assign same[0][i] = 1'b1;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < (SPAN >> (level + 1)); i++) begin : g_node
      assign less[level+1][i] = less[level][2*i+1] || (same[level][2*i+1] && less[level][2*i]);
      assign same[level+1][i] = same[level][2*i+1] && same[level][2*i];
    end
    for (genvar i = (SPAN >> (level + 1)); i < SPAN; i++) begin : g_unused
      assign less[level+1][i] = 1'b0;
      assign same[level+1][i] = 1'b1;
    end
  end

  assign after = !(same[LEVELS][0] && (a[23] == b[23])) && !(a[23] ^ b[23] ^ less[LEVELS][0]);

endmodule
