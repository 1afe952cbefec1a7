module mti_tile_interp (
  input             core_clk,
  input      [15:0] norm_v,
  input      [15:0] norm_w,
  input      [26:0] digits_u,
  input      [26:0] digits_v,
  input      [26:0] digits_w,
  input      [23:0] z_a,
  input      [23:0] z_b,
  input      [23:0] z_c,
  input             in_triangle,
  input      [17:0] recip,
  output reg        hit,
  output reg [23:0] hit_t,
  output reg [13:0] hit_b1,
  output reg [13:0] hit_b2
);

  // weighted depth T_n from radix-4 digits of the weights, left in carry-save form
  wire [10*42-1:0] rows_a;
  wire [10*42-1:0] rows_b;
  wire [10*42-1:0] rows_c;

  mti_tile_booth #(.XW(24), .DIGITS(9), .WIDTH(42)) u_booth_depth_a (.x(z_a), .digits(digits_u), .rows(rows_a));
  mti_tile_booth #(.XW(24), .DIGITS(9), .WIDTH(42)) u_booth_depth_b (.x(z_b), .digits(digits_v), .rows(rows_b));
  mti_tile_booth #(.XW(24), .DIGITS(9), .WIDTH(42)) u_booth_depth_c (.x(z_c), .digits(digits_w), .rows(rows_c));

  // the three offset rows are constants and meet in one
  wire [41:0] depth_offset = rows_a[9*42 +: 42] + rows_b[9*42 +: 42] + rows_c[9*42 +: 42];
  wire [28*42-1:0] rows_depth = {depth_offset, rows_c[0 +: 9*42], rows_b[0 +: 9*42], rows_a[0 +: 9*42]};

  wire [41:0] depth_sum;
  wire [41:0] depth_carry;

  mti_tile_csa #(.ROWS(28), .WIDTH(42)) u_csa_depth (.rows(rows_depth), .sum(depth_sum), .carry(depth_carry));

  reg [41:0] depth_sum_e;
  reg [41:0] depth_carry_e;
  reg [15:0] norm_v_e;
  reg [15:0] norm_w_e;
  reg        in_triangle_e;

  always @(posedge core_clk) begin
    depth_sum_e <= depth_sum;
    depth_carry_e <= depth_carry;
    norm_v_e <= norm_v;
    norm_w_e <= norm_w;
    in_triangle_e <= in_triangle;
  end

  // T_n * r1 and the two weights, each left in carry-save form; the digits of r1 are ready
  // well before T_n leaves its adder
  wire [29:0] digits_r;

  mti_tile_recode #(.YW(18)) u_recode_r (.y(recip), .digits(digits_r));

  wire [41:0] depth = depth_sum_e + depth_carry_e;

  wire [11*60-1:0] rows_t;
  wire [11*34-1:0] rows_b1;
  wire [11*34-1:0] rows_b2;

  mti_tile_booth #(.XW(42), .DIGITS(10), .WIDTH(60)) u_booth_t (.x(depth), .digits(digits_r), .rows(rows_t));
  mti_tile_booth #(.XW(16), .X_SIGNED(0), .DIGITS(10), .WIDTH(34)) u_booth_b1 (.x(norm_v_e), .digits(digits_r), .rows(rows_b1));
  mti_tile_booth #(.XW(16), .X_SIGNED(0), .DIGITS(10), .WIDTH(34)) u_booth_b2 (.x(norm_w_e), .digits(digits_r), .rows(rows_b2));

  wire [59:0] t_sum;
  wire [59:0] t_carry;
  wire [33:0] b1_sum;
  wire [33:0] b1_carry;
  wire [33:0] b2_sum;
  wire [33:0] b2_carry;

  mti_tile_csa #(.ROWS(11), .WIDTH(60)) u_csa_t (.rows(rows_t), .sum(t_sum), .carry(t_carry));
  mti_tile_csa #(.ROWS(11), .WIDTH(34)) u_csa_b1 (.rows(rows_b1), .sum(b1_sum), .carry(b1_carry));
  mti_tile_csa #(.ROWS(11), .WIDTH(34)) u_csa_b2 (.rows(rows_b2), .sum(b2_sum), .carry(b2_carry));

  reg [59:0] t_sum_f;
  reg [59:0] t_carry_f;
  reg [33:0] b1_sum_f;
  reg [33:0] b1_carry_f;
  reg [33:0] b2_sum_f;
  reg [33:0] b2_carry_f;
  reg        in_triangle_f;

  always @(posedge core_clk) begin
    t_sum_f <= t_sum;
    t_carry_f <= t_carry;
    b1_sum_f <= b1_sum;
    b1_carry_f <= b1_carry;
    b2_sum_f <= b2_sum;
    b2_carry_f <= b2_carry;
    in_triangle_f <= in_triangle_e;
  end

  // t = (T_n * r1) >>> 32 must lie in [0, 2^24 - 1]
  wire [59:0] t_product = t_sum_f + t_carry_f;
  wire [33:0] b1_product = b1_sum_f + b1_carry_f;
  wire [33:0] b2_product = b2_sum_f + b2_carry_f;

  always @(posedge core_clk) begin
    hit <= in_triangle_f & ~|t_product[59:56];
    hit_t <= t_product[55:32];
    hit_b1 <= |b1_product[33:32] ? 14'h3fff : b1_product[31:18];
    hit_b2 <= |b2_product[33:32] ? 14'h3fff : b2_product[31:18];
  end

endmodule
