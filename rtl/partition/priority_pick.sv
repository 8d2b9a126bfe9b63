// Lowest set bit of a vector, as a one-hot and as an index, with OR trees
// of constant masks so that the depth grows with log2 of the width.

module priority_pick #(
  parameter int unsigned WIDTH = 16,
  parameter int unsigned INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  function automatic logic [WIDTH-1:0] index_bit_mask(int unsigned index_bit);
    logic [WIDTH-1:0] mask;
    for (int unsigned i = 0; i < WIDTH; i++) begin
      mask[i] = ((i >> index_bit) & 1) == 1;
    end
    return mask;
  endfunction

  always_comb begin
    for (int unsigned i = 0; i < WIDTH; i++) begin
      onehot[i] = request[i] & ~|(request & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  always_comb begin
    for (int unsigned b = 0; b < INDEX_BITS; b++) begin
      index[b] = |(onehot & index_bit_mask(b));
    end
  end

endmodule
