module mti_tile_recip (
  input             core_clk,
  input      [6:0]  det_index,
  input      [7:0]  det_low,
  input      [21:0] seed_square,
  output reg [17:0] recip
);

  wire [37:0] seed_base;
  wire [21:0] unused_square;

  mti_tile_seed u_seed (
    .index(det_index),
    .base(seed_base),
    .square(unused_square)
  );

  wire [37:0] refined = seed_base - seed_square * det_low;

  always @(posedge core_clk)
    recip <= refined[37:20];

endmodule
