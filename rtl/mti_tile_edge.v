module mti_tile_edge (
  input                core_clk,
  input  signed [15:0] a_x,
  input  signed [15:0] a_y,
  input  signed [15:0] b_x,
  input  signed [15:0] b_y,
  input  signed [15:0] c_x,
  input  signed [15:0] c_y,
  output reg [34:0]    edge_u,
  output reg [34:0]    edge_v,
  output reg [34:0]    edge_w,
  output reg [34:0]    det_abs,
  output reg           in_triangle
);

  // edge functions in carry-save form, 35 bits so that their sum is det
  wire [34*35-1:0] rows_u;
  wire [34*35-1:0] rows_v;
  wire [34*35-1:0] rows_w;

  mti_tile_pp #(.XW(16), .YW(16), .WIDTH(35)) u_pp_u_plus (.x(c_x), .y(b_y), .rows(rows_u[0 +: 17*35]));
  mti_tile_pp #(.XW(16), .YW(16), .NEGATE(1), .WIDTH(35)) u_pp_u_minus (.x(c_y), .y(b_x), .rows(rows_u[17*35 +: 17*35]));
  mti_tile_pp #(.XW(16), .YW(16), .WIDTH(35)) u_pp_v_plus (.x(a_x), .y(c_y), .rows(rows_v[0 +: 17*35]));
  mti_tile_pp #(.XW(16), .YW(16), .NEGATE(1), .WIDTH(35)) u_pp_v_minus (.x(a_y), .y(c_x), .rows(rows_v[17*35 +: 17*35]));
  mti_tile_pp #(.XW(16), .YW(16), .WIDTH(35)) u_pp_w_plus (.x(b_x), .y(a_y), .rows(rows_w[0 +: 17*35]));
  mti_tile_pp #(.XW(16), .YW(16), .NEGATE(1), .WIDTH(35)) u_pp_w_minus (.x(b_y), .y(a_x), .rows(rows_w[17*35 +: 17*35]));

  wire [34:0] sum_u;
  wire [34:0] carry_u;
  wire [34:0] sum_v;
  wire [34:0] carry_v;
  wire [34:0] sum_w;
  wire [34:0] carry_w;

  mti_tile_csa #(.ROWS(34), .WIDTH(35)) u_csa_u (.rows(rows_u[34*35-1:0]), .sum(sum_u), .carry(carry_u));
  mti_tile_csa #(.ROWS(34), .WIDTH(35)) u_csa_v (.rows(rows_v[34*35-1:0]), .sum(sum_v), .carry(carry_v));
  mti_tile_csa #(.ROWS(34), .WIDTH(35)) u_csa_w (.rows(rows_w[34*35-1:0]), .sum(sum_w), .carry(carry_w));

  // top-left rule, e.y > 0 or e.y == 0 with e.x < 0
  wire owner_u = (c_y > b_y) | ((c_y == b_y) & (c_x < b_x));
  wire owner_v = (a_y > c_y) | ((a_y == c_y) & (a_x < c_x));
  wire owner_w = (b_y > a_y) | ((b_y == a_y) & (b_x < a_x));

  reg [34:0] sum_u_b;
  reg [34:0] carry_u_b;
  reg [34:0] sum_v_b;
  reg [34:0] carry_v_b;
  reg [34:0] sum_w_b;
  reg [34:0] carry_w_b;
  reg        owner_u_b;
  reg        owner_v_b;
  reg        owner_w_b;

  always @(posedge core_clk) begin
    sum_u_b <= sum_u;
    carry_u_b <= carry_u;
    sum_v_b <= sum_v;
    carry_v_b <= carry_v;
    sum_w_b <= sum_w;
    carry_w_b <= carry_w;
    owner_u_b <= owner_u;
    owner_v_b <= owner_v;
    owner_w_b <= owner_w;
  end

  // both signs of every sum, so that the sign selection follows the adders directly
  wire [34:0] value_u = sum_u_b + carry_u_b;
  wire [34:0] value_v = sum_v_b + carry_v_b;
  wire [34:0] value_w = sum_w_b + carry_w_b;
  wire [34:0] negated_u = ~sum_u_b + ~carry_u_b + 35'd2;
  wire [34:0] negated_v = ~sum_v_b + ~carry_v_b + 35'd2;
  wire [34:0] negated_w = ~sum_w_b + ~carry_w_b + 35'd2;
  wire [34:0] det = sum_u_b + carry_u_b + sum_v_b + carry_v_b + sum_w_b + carry_w_b;
  wire [34:0] negated_det = ~sum_u_b + ~carry_u_b + ~sum_v_b + ~carry_v_b + ~sum_w_b + ~carry_w_b + 35'd6;

  wire negative = det[34];

  // zero tests on the carry-save pairs, beside the adders: s + c is zero exactly when
  // every bit of s ^ c equals the carry (s | c) from the bit below
  wire [34:0] det_sum;
  wire [34:0] det_carry;

  mti_tile_csa #(.ROWS(6), .WIDTH(35)) u_csa_det (
    .rows({carry_w_b, sum_w_b, carry_v_b, sum_v_b, carry_u_b, sum_u_b}),
    .sum(det_sum),
    .carry(det_carry)
  );

  wire det_zero = (det_sum ^ det_carry) == {det_sum[33:0] | det_carry[33:0], 1'b0};
  wire zero_u = (sum_u_b ^ carry_u_b) == {sum_u_b[33:0] | carry_u_b[33:0], 1'b0};
  wire zero_v = (sum_v_b ^ carry_v_b) == {sum_v_b[33:0] | carry_v_b[33:0], 1'b0};
  wire zero_w = (sum_w_b ^ carry_w_b) == {sum_w_b[33:0] | carry_w_b[33:0], 1'b0};

  // an edge function of the sign of det passes, a zero one passes only on an owned edge
  wire pass_u = zero_u ? owner_u_b : (value_u[34] == negative);
  wire pass_v = zero_v ? owner_v_b : (value_v[34] == negative);
  wire pass_w = zero_w ? owner_w_b : (value_w[34] == negative);

  always @(posedge core_clk) begin
    edge_u <= negative ? negated_u : value_u;
    edge_v <= negative ? negated_v : value_v;
    edge_w <= negative ? negated_w : value_w;
    det_abs <= negative ? negated_det : det;
    in_triangle <= ~det_zero & pass_u & pass_v & pass_w;
  end

endmodule
