module mti_tile_vertex (
  input                    core_clk,
  input                    second,
  input      [3:0]         first_a,
  input      [3:0]         first_b,
  input      [10:0]        first_disp,
  input      [3:0]         second_a,
  input      [3:0]         second_b,
  input      [10:0]        second_disp,
  input      [13:0]        leaf_corner,
  input      [9:0]         leaf_edge_b,
  input      [9:0]         leaf_edge_c,
  input      [1:0]         ray_kz,
  input      [3:0]         ray_shift,
  input      [19:0]        ray_sx,
  input      [19:0]        ray_sy,
  input      [19:0]        ray_sz,
  input      [44:0]        ray_kx_const,
  input      [44:0]        ray_ky_const,
  input      [43:0]        ray_kz_const,
  output     [15:0]        vertex_x,
  output     [15:0]        vertex_y,
  output     [23:0]        vertex_z
);

  // grid position of the lattice point
  wire [3:0]  coord_a = second ? second_a : first_a;
  wire [3:0]  coord_b = second ? second_b : first_b;
  wire [10:0] disp = second ? second_disp : first_disp;

  wire signed [9:0] offset_i = $signed({1'b0, coord_a}) * $signed(leaf_edge_b[4:0]) + $signed({1'b0, coord_b}) * $signed(leaf_edge_c[4:0]);
  wire signed [9:0] offset_j = $signed({1'b0, coord_a}) * $signed(leaf_edge_b[9:5]) + $signed({1'b0, coord_b}) * $signed(leaf_edge_c[9:5]);
  wire [6:0] grid_i = leaf_corner[6:0] + offset_i[6:0];
  wire [6:0] grid_j = leaf_corner[13:7] + offset_j[6:0];

  wire [25:0] position_u = {9'd0, grid_i, 10'd0};
  wire [25:0] position_v = {9'd0, grid_j, 10'd0};
  wire [25:0] position_w = {15'd0, disp} << ray_shift;

  // axis permutation, kz = 3 acts as 2
  reg [10:0] operand;
  reg [3:0]  scale;
  reg [25:0] cross_x;
  reg [25:0] cross_y;

  always @* begin
    case (ray_kz)
      2'd0: begin
        operand = {4'd0, grid_i};
        scale = 4'd10;
        cross_x = position_v;
        cross_y = position_w;
      end
      2'd1: begin
        operand = {4'd0, grid_j};
        scale = 4'd10;
        cross_x = position_w;
        cross_y = position_u;
      end
      default: begin
        operand = disp;
        scale = ray_shift;
        cross_x = position_u;
        cross_y = position_v;
      end
    endcase
  end

  // the two low bits of the shift are applied ahead of the product, the rest after it
  wire [13:0] operand_shifted = {3'd0, operand} << scale[1:0];

  // one copy of the operand for each product, to keep its fan-out low
  reg [13:0] operand_x_1;
  reg [13:0] operand_y_1;
  reg [13:0] operand_z_1;
  reg [1:0]  scale_1;
  reg [25:0] cross_x_1;
  reg [25:0] cross_y_1;

  always @(posedge core_clk) begin
    operand_x_1 <= operand_shifted;
    operand_y_1 <= operand_shifted;
    operand_z_1 <= operand_shifted;
    scale_1 <= scale[3:2];
    cross_x_1 <= cross_x;
    cross_y_1 <= cross_y;
  end

  // products with the depth coordinate, before its shift
  wire signed [33:0] product_x = $signed(ray_sx) * $signed({1'b0, operand_x_1});
  wire signed [33:0] product_y = $signed(ray_sy) * $signed({1'b0, operand_y_1});
  wire signed [33:0] product_z = $signed(ray_sz) * $signed({1'b0, operand_z_1});
  wire signed [47:0] base_x = $signed({{3{ray_kx_const[44]}}, ray_kx_const}) + $signed({4'd0, cross_x_1, 18'd0});
  wire signed [47:0] base_y = $signed({{3{ray_ky_const[44]}}, ray_ky_const}) + $signed({4'd0, cross_y_1, 18'd0});

  reg signed [33:0] product_x_2;
  reg signed [33:0] product_y_2;
  reg signed [33:0] product_z_2;
  reg signed [47:0] base_x_2;
  reg signed [47:0] base_y_2;
  reg [1:0]         scale_2;

  always @(posedge core_clk) begin
    product_x_2 <= product_x;
    product_y_2 <= product_y;
    product_z_2 <= product_z;
    base_x_2 <= base_x;
    base_y_2 <= base_y;
    scale_2 <= scale_1;
  end

  // sheared position and clamp
  wire signed [47:0] shifted_x = {{14{product_x_2[33]}}, product_x_2} <<< {scale_2, 2'd0};
  wire signed [47:0] shifted_y = {{14{product_y_2[33]}}, product_y_2} <<< {scale_2, 2'd0};
  wire signed [47:0] shifted_z = {{14{product_z_2[33]}}, product_z_2} <<< {scale_2, 2'd0};
  wire signed [47:0] sheared_x = base_x_2 - shifted_x;
  wire signed [47:0] sheared_y = base_y_2 - shifted_y;
  wire signed [47:0] sheared_z = $signed({{4{ray_kz_const[43]}}, ray_kz_const}) + shifted_z;

  wire [25:0] coarse_x = sheared_x[47:22];
  wire [25:0] coarse_y = sheared_y[47:22];
  wire [33:0] coarse_z = sheared_z[47:14];

  wire fits_x = &coarse_x[25:15] | ~|coarse_x[25:15];
  wire fits_y = &coarse_y[25:15] | ~|coarse_y[25:15];
  wire fits_z = &coarse_z[33:23] | ~|coarse_z[33:23];

  assign vertex_x = fits_x ? coarse_x[15:0] : {coarse_x[25], {15{~coarse_x[25]}}};
  assign vertex_y = fits_y ? coarse_y[15:0] : {coarse_y[25], {15{~coarse_y[25]}}};
  assign vertex_z = fits_z ? coarse_z[23:0] : {coarse_z[33], {23{~coarse_z[33]}}};

endmodule
