// Index of the lowest set bit of a short vector.
module qpe_first_one #(
  parameter int WIDTH = 16,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = INDEX_BITS'(i);
      end
    end
  end

  assign found = (bits != '0);

endmodule
