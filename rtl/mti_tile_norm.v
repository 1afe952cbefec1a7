module mti_tile_norm (
  input             core_clk,
  input      [34:0] edge_u,
  input      [34:0] edge_v,
  input      [34:0] edge_w,
  input      [34:0] det_abs,
  output reg [15:0] norm_v,
  output reg [15:0] norm_w,
  output reg [26:0] digits_u,
  output reg [26:0] digits_v,
  output reg [26:0] digits_w,
  output reg [6:0]  det_index,
  output reg [7:0]  det_low,
  output reg [21:0] seed_square
);

  // leading one of det, one-hot
  wire [34:0] higher;
  wire [34:0] leading = det_abs & ~higher;

  assign higher[34] = 1'b0;

  genvar position;
  generate
    for (position = 0; position < 34; position = position + 1) begin : prefix
      assign higher[position] = higher[position+1] | det_abs[position+1];
    end
  endgenerate

  wire [15:0] aligned_u;
  wire [15:0] aligned_v;
  wire [15:0] aligned_w;
  wire [15:0] aligned_det;

  mti_tile_align u_align_u (.leading(leading), .value(edge_u), .aligned(aligned_u));
  mti_tile_align u_align_v (.leading(leading), .value(edge_v), .aligned(aligned_v));
  mti_tile_align u_align_w (.leading(leading), .value(edge_w), .aligned(aligned_w));
  mti_tile_align u_align_det (.leading(leading), .value(det_abs), .aligned(aligned_det));

  // radix-4 digits of the weights for the depth products
  wire [26:0] recoded_u;
  wire [26:0] recoded_v;
  wire [26:0] recoded_w;

  mti_tile_recode #(.YW(16)) u_recode_u (.y(aligned_u), .digits(recoded_u));
  mti_tile_recode #(.YW(16)) u_recode_v (.y(aligned_v), .digits(recoded_v));
  mti_tile_recode #(.YW(16)) u_recode_w (.y(aligned_w), .digits(recoded_w));

  // the square of the seed feeds the multiplier first, its other table follows a stage later
  wire [37:0] unused_base;
  wire [21:0] square;

  mti_tile_seed u_seed (
    .index(aligned_det[14:8]),
    .base(unused_base),
    .square(square)
  );

  always @(posedge core_clk) begin
    norm_v <= aligned_v;
    norm_w <= aligned_w;
    digits_u <= recoded_u;
    digits_v <= recoded_v;
    digits_w <= recoded_w;
    det_index <= aligned_det[14:8];
    det_low <= aligned_det[7:0];
    seed_square <= square;
  end

endmodule
