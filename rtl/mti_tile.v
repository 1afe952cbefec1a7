module mti_tile (
  input          core_clk,
  input  [3:0]   tile_index,
  input          leaf_valid,
  input  [494:0] leaf_disp,
  input  [13:0]  leaf_corner,
  input  [9:0]   leaf_edge_b,
  input  [9:0]   leaf_edge_c,
  input  [1:0]   ray_kz,
  input  [3:0]   ray_shift,
  input  [19:0]  ray_sx,
  input  [19:0]  ray_sy,
  input  [19:0]  ray_sz,
  input  [44:0]  ray_kx_const,
  input  [44:0]  ray_ky_const,
  input  [43:0]  ray_kz_const,
  output         hit,
  output [23:0]  hit_t,
  output [13:0]  hit_b1,
  output [13:0]  hit_b2,
  input          scan_en,
  input          test_mode,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

  assign scan_out = 2'b00;

  // live[n] is high n cycles after leaf_valid
  reg [7:1] live;

  always @(posedge core_clk)
    live <= {live[6:1], leaf_valid};

  // lattice points of the six vertices and their displacements
  wire [3:0]  coord_a [0:5];
  wire [3:0]  coord_b [0:5];
  wire [10:0] slot_disp [0:5];

  genvar slot;
  generate
    for (slot = 0; slot < 6; slot = slot + 1) begin : vertex_slot
      mti_tile_lattice #(.SLOT(slot)) u_lattice (
        .tile_index(tile_index),
        .leaf_disp(leaf_disp),
        .coord_a(coord_a[slot]),
        .coord_b(coord_b[slot]),
        .disp(slot_disp[slot])
      );
    end
  endgenerate

  // leaf and ray capture, lattice points included so that tile_index reaches only these registers
  wire capture_clock;

  mti_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(leaf_valid),
    .test_enable(test_mode),
    .gated_clock(capture_clock)
  );

  reg [3:0]  coord_a_held [0:5];
  reg [3:0]  coord_b_held [0:5];
  reg [10:0] disp_held [0:5];
  reg [13:0] corner_held;
  reg [9:0]  edge_b_held;
  reg [9:0]  edge_c_held;
  reg [1:0]  kz_held;
  reg [3:0]  shift_held;
  reg [19:0] sx_held;
  reg [19:0] sy_held;
  reg [19:0] sz_held;
  reg [44:0] kx_const_held;
  reg [44:0] ky_const_held;
  reg [43:0] kz_const_held;

  always @(posedge capture_clock) begin
    coord_a_held[0] <= coord_a[0];
    coord_a_held[1] <= coord_a[1];
    coord_a_held[2] <= coord_a[2];
    coord_a_held[3] <= coord_a[3];
    coord_a_held[4] <= coord_a[4];
    coord_a_held[5] <= coord_a[5];
    coord_b_held[0] <= coord_b[0];
    coord_b_held[1] <= coord_b[1];
    coord_b_held[2] <= coord_b[2];
    coord_b_held[3] <= coord_b[3];
    coord_b_held[4] <= coord_b[4];
    coord_b_held[5] <= coord_b[5];
    disp_held[0] <= slot_disp[0];
    disp_held[1] <= slot_disp[1];
    disp_held[2] <= slot_disp[2];
    disp_held[3] <= slot_disp[3];
    disp_held[4] <= slot_disp[4];
    disp_held[5] <= slot_disp[5];
    corner_held <= leaf_corner;
    edge_b_held <= leaf_edge_b;
    edge_c_held <= leaf_edge_c;
    kz_held <= ray_kz;
    shift_held <= ray_shift;
    sx_held <= ray_sx;
    sy_held <= ray_sy;
    sz_held <= ray_sz;
    kx_const_held <= ray_kx_const;
    ky_const_held <= ray_ky_const;
    kz_const_held <= ray_kz_const;
  end

  // three vertex units, slots 0 to 2 in the first cycle and 3 to 5 in the second
  wire [15:0] unit_x [0:2];
  wire [15:0] unit_y [0:2];
  wire [23:0] unit_z [0:2];

  genvar unit;
  generate
    for (unit = 0; unit < 3; unit = unit + 1) begin : vertex_unit
      mti_tile_vertex u_vertex (
        .core_clk(core_clk),
        .second(live[2]),
        .first_a(coord_a_held[unit]),
        .first_b(coord_b_held[unit]),
        .first_disp(disp_held[unit]),
        .second_a(coord_a_held[unit+3]),
        .second_b(coord_b_held[unit+3]),
        .second_disp(disp_held[unit+3]),
        .leaf_corner(corner_held),
        .leaf_edge_b(edge_b_held),
        .leaf_edge_c(edge_c_held),
        .ray_kz(kz_held),
        .ray_shift(shift_held),
        .ray_sx(sx_held),
        .ray_sy(sy_held),
        .ray_sz(sz_held),
        .ray_kx_const(kx_const_held),
        .ray_ky_const(ky_const_held),
        .ray_kz_const(kz_const_held),
        .vertex_x(unit_x[unit]),
        .vertex_y(unit_y[unit]),
        .vertex_z(unit_z[unit])
      );
    end
  endgenerate

  // shared vertices, while P0 and P1 serve one quarter each and go straight to the corner registers
  wire first_clock;
  wire second_clock;

  mti_clock_gate u_first_gate (
    .clk(core_clk),
    .enable(live[3]),
    .test_enable(test_mode),
    .gated_clock(first_clock)
  );

  mti_clock_gate u_second_gate (
    .clk(core_clk),
    .enable(live[4]),
    .test_enable(test_mode),
    .gated_clock(second_clock)
  );

  reg [55:0] vertex_m01;
  reg [55:0] vertex_m20;
  reg [55:0] vertex_m12;
  reg [55:0] vertex_p2;

  always @(posedge first_clock) begin
    vertex_m01 <= {unit_z[1], unit_y[1], unit_x[1]};
    vertex_m20 <= {unit_z[2], unit_y[2], unit_x[2]};
  end

  always @(posedge second_clock) begin
    vertex_m12 <= {unit_z[1], unit_y[1], unit_x[1]};
    vertex_p2 <= {unit_z[2], unit_y[2], unit_x[2]};
  end

  // corners of quarter q, loaded in the cycle before its test:
  // (P0, m01, m20), (m01, P1, m12), (m20, m12, P2), (m12, m20, m01)
  reg [55:0] corner_a;
  reg [55:0] corner_b;
  reg [55:0] corner_c;

  always @(posedge core_clk) begin
    if (live[3]) begin
      corner_a <= {unit_z[0], unit_y[0], unit_x[0]};
      corner_b <= {unit_z[1], unit_y[1], unit_x[1]};
      corner_c <= {unit_z[2], unit_y[2], unit_x[2]};
    end else if (live[4]) begin
      corner_a <= vertex_m01;
      corner_b <= {unit_z[0], unit_y[0], unit_x[0]};
      corner_c <= {unit_z[1], unit_y[1], unit_x[1]};
    end else if (live[5]) begin
      corner_a <= vertex_m20;
      corner_b <= vertex_m12;
      corner_c <= vertex_p2;
    end else begin
      corner_a <= vertex_m12;
      corner_b <= vertex_m20;
      corner_c <= vertex_m01;
    end
  end

  // micro-triangle test
  wire [34:0] edge_u;
  wire [34:0] edge_v;
  wire [34:0] edge_w;
  wire [34:0] det_abs;
  wire        in_triangle;

  mti_tile_edge u_edge (
    .core_clk(core_clk),
    .a_x(corner_a[15:0]),
    .a_y(corner_a[31:16]),
    .b_x(corner_b[15:0]),
    .b_y(corner_b[31:16]),
    .c_x(corner_c[15:0]),
    .c_y(corner_c[31:16]),
    .edge_u(edge_u),
    .edge_v(edge_v),
    .edge_w(edge_w),
    .det_abs(det_abs),
    .in_triangle(in_triangle)
  );

  wire [15:0] norm_v;
  wire [15:0] norm_w;
  wire [26:0] digits_u;
  wire [26:0] digits_v;
  wire [26:0] digits_w;
  wire [6:0]  det_index;
  wire [7:0]  det_low;
  wire [21:0] seed_square;

  mti_tile_norm u_norm (
    .core_clk(core_clk),
    .edge_u(edge_u),
    .edge_v(edge_v),
    .edge_w(edge_w),
    .det_abs(det_abs),
    .norm_v(norm_v),
    .norm_w(norm_w),
    .digits_u(digits_u),
    .digits_v(digits_v),
    .digits_w(digits_w),
    .det_index(det_index),
    .det_low(det_low),
    .seed_square(seed_square)
  );

  wire [17:0] recip;

  mti_tile_recip u_recip (
    .core_clk(core_clk),
    .det_index(det_index),
    .det_low(det_low),
    .seed_square(seed_square),
    .recip(recip)
  );

  // depths and the inside flag follow the quarter to the interpolation
  reg [23:0] z_a_b;
  reg [23:0] z_b_b;
  reg [23:0] z_c_b;
  reg [23:0] z_a_c;
  reg [23:0] z_b_c;
  reg [23:0] z_c_c;
  reg [23:0] z_a_d;
  reg [23:0] z_b_d;
  reg [23:0] z_c_d;
  reg        in_triangle_d;

  always @(posedge core_clk) begin
    z_a_b <= corner_a[55:32];
    z_b_b <= corner_b[55:32];
    z_c_b <= corner_c[55:32];
    z_a_c <= z_a_b;
    z_b_c <= z_b_b;
    z_c_c <= z_c_b;
    z_a_d <= z_a_c;
    z_b_d <= z_b_c;
    z_c_d <= z_c_c;
    in_triangle_d <= in_triangle;
  end

  mti_tile_interp u_interp (
    .core_clk(core_clk),
    .norm_v(norm_v),
    .norm_w(norm_w),
    .digits_u(digits_u),
    .digits_v(digits_v),
    .digits_w(digits_w),
    .z_a(z_a_d),
    .z_b(z_b_d),
    .z_c(z_c_d),
    .in_triangle(in_triangle_d),
    .recip(recip),
    .hit(hit),
    .hit_t(hit_t),
    .hit_b1(hit_b1),
    .hit_b2(hit_b2)
  );

endmodule
