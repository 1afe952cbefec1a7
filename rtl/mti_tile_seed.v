module mti_tile_seed (
  input  [6:0]  index,
  output [37:0] base,
  output [21:0] square
);

  // r0 * e = r0 * 2^27 - r0^2 * det_n, with det_n = 2^15 + 256 * index + low, so the
  // Newton step keeps a single product: r0 * e = base - square * low
  wire [37:0] base_table [0:127];
  wire [21:0] square_table [0:127];

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : rom
      localparam [63:0] LOWER = 64'd32768 + 64'd256 * entry;
      localparam [63:0] SEED = 64'd67108864 / (LOWER + 64'd128);
      localparam [63:0] SQUARE = SEED * SEED;
      localparam [63:0] BASE = (SEED << 27) - SQUARE * LOWER;
      assign base_table[entry] = BASE[37:0];
      assign square_table[entry] = SQUARE[21:0];
    end
  endgenerate

  assign base = base_table[index];
  assign square = square_table[index];

endmodule
