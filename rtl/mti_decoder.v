module mti_decoder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         fetch_ret_valid,
  output wire         fetch_ret_ready,
  input  wire [511:0] fetch_ret_data,

  output wire         match_valid,
  output wire [25:0]  match_key,
  input  wire         match_found,
  input  wire [2:0]   match_id,
  input  wire [4:0]   match_slot,

  output reg          fill_read_valid,
  output wire [4:0]   fill_read_slot,
  input  wire         fill_transform_valid,
  input  wire [137:0] transform,
  input  wire [1:0]   transform_depth,

  output wire         fill_valid,
  output wire [25:0]  fill_key,
  output wire [2:0]   fill_entry,
  output wire [4:0]   fill_slot,
  output reg  [1:0]   fill_depth,
  output reg  [137:0] fill_transform,
  output wire [494:0] fill_line,
  input  wire         fill_grant,
  input  wire         fill_done
);

  // vertex position in a lattice of n steps per edge, rows of b then a
  function integer vertex_of;
    input integer a;
    input integer b;
    input integer n;
    begin
      vertex_of = (n + 1) * b - (b * (b - 1)) / 2 + a;
    end
  endfunction

  function integer level_of;
    input integer a;
    input integer b;
    begin
      if (a % 8 == 0 && b % 8 == 0)
        level_of = 0;
      else if (a % 4 == 0 && b % 4 == 0)
        level_of = 1;
      else if (a % 2 == 0 && b % 2 == 0)
        level_of = 2;
      else
        level_of = 3;
    end
  endfunction

  // position of a vertex among the corrections of its level, in increasing vertex index
  function integer rank_of;
    input integer a;
    input integer b;
    integer a2;
    integer b2;
    begin
      rank_of = 0;
      for (b2 = 0; b2 <= 8; b2 = b2 + 1)
        for (a2 = 0; a2 <= 8 - b2; a2 = a2 + 1)
          if (vertex_of(a2, b2, 8) < vertex_of(a, b, 8) && level_of(a2, b2) == level_of(a, b))
            rank_of = rank_of + 1;
    end
  endfunction

  // edge parents of a vertex of half step h
  function integer parent_a;
    input integer a;
    input integer b;
    input integer h;
    input integer which;
    begin
      if (a % (2 * h) != 0 && b % (2 * h) == 0)
        parent_a = (which != 0) ? a + h : a - h;
      else if (a % (2 * h) == 0 && b % (2 * h) != 0)
        parent_a = a;
      else
        parent_a = (which != 0) ? a + h : a - h;
    end
  endfunction

  function integer parent_b;
    input integer a;
    input integer b;
    input integer h;
    input integer which;
    begin
      if (a % (2 * h) != 0 && b % (2 * h) == 0)
        parent_b = b;
      else if (a % (2 * h) == 0 && b % (2 * h) != 0)
        parent_b = (which != 0) ? b + h : b - h;
      else
        parent_b = (which != 0) ? b - h : b + h;
    end
  endfunction

  function [10:0] decode;
    input [10:0] first;
    input [10:0] second;
    input [9:0]  correction;
    input [2:0]  shift;
    reg   [11:0] total;
    reg   [10:0] offset;
    begin
      total = {1'b0, first} + {1'b0, second};
      offset = {correction[9], correction} << shift;
      decode = total[11:1] + offset;
    end
  endfunction

  reg          s0_valid;
  reg  [487:0] s0_block;
  reg          s1_valid;
  reg  [65:0]  s1_disp;
  reg  [389:0] s1_corrections;
  reg  [5:0]   s1_shifts;
  reg  [25:0]  s1_key;
  reg  [2:0]   s1_entry;
  reg  [4:0]   s1_slot;
  reg          s2_valid;
  reg  [164:0] s2_disp;
  reg  [299:0] s2_corrections;
  reg  [2:0]   s2_shift;
  reg  [25:0]  s2_key;
  reg  [2:0]   s2_entry;
  reg  [4:0]   s2_slot;
  reg          s3_valid;
  reg          s3_loaded;
  reg          s3_granted;
  reg  [494:0] s3_disp;
  reg  [25:0]  s3_key;
  reg  [2:0]   s3_entry;
  reg  [4:0]   s3_slot;

  // only the fill register waits, for its broadcast window
  wire s3_leaving = s3_valid & fill_done;
  wire s2_move = s2_valid & (~s3_valid | s3_leaving);
  wire s1_move = s1_valid & (~s2_valid | s2_move);
  wire s0_move = s0_valid & (~s1_valid | s1_move);
  wire accept = fetch_ret_valid & fetch_ret_ready;

  assign fetch_ret_ready = ~s0_valid;
  assign match_valid = s0_move;
  assign match_key = s0_block[25:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_loaded <= 1'b0;
      s3_granted <= 1'b0;
      fill_read_valid <= 1'b0;
    end else begin
      s0_valid <= accept | (s0_valid & ~s0_move);
      s1_valid <= (s0_move & match_found) | (s1_valid & ~s1_move);
      s2_valid <= s1_move | (s2_valid & ~s2_move);
      s3_valid <= s2_move | (s3_valid & ~s3_leaving);
      fill_read_valid <= s2_move;
      if (s2_move || s3_leaving)
        s3_loaded <= 1'b0;
      else if (fill_transform_valid)
        s3_loaded <= 1'b1;
      if (s2_move || s3_leaving)
        s3_granted <= 1'b0;
      else if (fill_grant)
        s3_granted <= 1'b1;
    end
  end

  // gated stage registers
  wire s0_clock;
  wire s1_clock;
  wire s2_clock;
  wire s3_clock;
  wire transform_clock;

  mti_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (s0_clock)
  );

  mti_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_move | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (s1_clock)
  );

  mti_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (s2_clock)
  );

  mti_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_move | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (s3_clock)
  );

  mti_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (fill_transform_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (transform_clock)
  );

  always @(posedge s0_clock) begin
    s0_block <= fetch_ret_data[487:0];
  end

  // level 1 from the corners
  wire [65:0] level1;
  wire [10:0] corner_d [0:2];
  assign corner_d[0] = s0_block[36:26];
  assign corner_d[1] = s0_block[47:37];
  assign corner_d[2] = s0_block[58:48];

  genvar a;
  genvar b;
  generate
    for (b = 0; b <= 2; b = b + 1) begin : g_l1_row
      for (a = 0; a <= 2 - b; a = a + 1) begin : g_l1
        if (level_of(4 * a, 4 * b) == 0) begin : g_corner
          assign level1[11 * vertex_of(a, b, 2) +: 11] = corner_d[(a == 0 && b == 0) ? 0 : ((b == 0) ? 1 : 2)];
        end else begin : g_decode
          localparam integer P1A = parent_a(4 * a, 4 * b, 4, 0) / 4;
          localparam integer P1B = parent_b(4 * a, 4 * b, 4, 0) / 4;
          localparam integer P2A = parent_a(4 * a, 4 * b, 4, 1) / 4;
          localparam integer P2B = parent_b(4 * a, 4 * b, 4, 1) / 4;
          localparam integer RANK = rank_of(4 * a, 4 * b);
          wire [10:0] first = corner_d[(P1A == 0 && P1B == 0) ? 0 : ((P1B == 0) ? 1 : 2)];
          wire [10:0] second = corner_d[(P2A == 0 && P2B == 0) ? 0 : ((P2B == 0) ? 1 : 2)];
          assign level1[11 * vertex_of(a, b, 2) +: 11] = decode(first, second, s0_block[68 + 10 * RANK +: 10], s0_block[61:59]);
        end
      end
    end
  endgenerate

  always @(posedge s1_clock) begin
    s1_disp <= level1;
    s1_corrections <= s0_block[487:98];
    s1_shifts <= s0_block[67:62];
    s1_key <= s0_block[25:0];
    s1_entry <= match_id;
    s1_slot <= match_slot;
  end

  // level 2
  wire [164:0] level2;
  generate
    for (b = 0; b <= 4; b = b + 1) begin : g_l2_row
      for (a = 0; a <= 4 - b; a = a + 1) begin : g_l2
        if (level_of(2 * a, 2 * b) < 2) begin : g_copy
          assign level2[11 * vertex_of(a, b, 4) +: 11] = s1_disp[11 * vertex_of(a / 2, b / 2, 2) +: 11];
        end else begin : g_decode
          localparam integer P1A = parent_a(2 * a, 2 * b, 2, 0) / 4;
          localparam integer P1B = parent_b(2 * a, 2 * b, 2, 0) / 4;
          localparam integer P2A = parent_a(2 * a, 2 * b, 2, 1) / 4;
          localparam integer P2B = parent_b(2 * a, 2 * b, 2, 1) / 4;
          localparam integer RANK = rank_of(2 * a, 2 * b);
          assign level2[11 * vertex_of(a, b, 4) +: 11] = decode(s1_disp[11 * vertex_of(P1A, P1B, 2) +: 11], s1_disp[11 * vertex_of(P2A, P2B, 2) +: 11], s1_corrections[10 * RANK +: 10], s1_shifts[2:0]);
        end
      end
    end
  endgenerate

  always @(posedge s2_clock) begin
    s2_disp <= level2;
    s2_corrections <= s1_corrections[389:90];
    s2_shift <= s1_shifts[5:3];
    s2_key <= s1_key;
    s2_entry <= s1_entry;
    s2_slot <= s1_slot;
  end

  // level 3
  wire [494:0] level3;
  generate
    for (b = 0; b <= 8; b = b + 1) begin : g_l3_row
      for (a = 0; a <= 8 - b; a = a + 1) begin : g_l3
        if (level_of(a, b) < 3) begin : g_copy
          assign level3[11 * vertex_of(a, b, 8) +: 11] = s2_disp[11 * vertex_of(a / 2, b / 2, 4) +: 11];
        end else begin : g_decode
          localparam integer P1A = parent_a(a, b, 1, 0) / 2;
          localparam integer P1B = parent_b(a, b, 1, 0) / 2;
          localparam integer P2A = parent_a(a, b, 1, 1) / 2;
          localparam integer P2B = parent_b(a, b, 1, 1) / 2;
          localparam integer RANK = rank_of(a, b);
          assign level3[11 * vertex_of(a, b, 8) +: 11] = decode(s2_disp[11 * vertex_of(P1A, P1B, 4) +: 11], s2_disp[11 * vertex_of(P2A, P2B, 4) +: 11], s2_corrections[10 * RANK +: 10], s2_shift);
        end
      end
    end
  endgenerate

  always @(posedge s3_clock) begin
    s3_disp <= level3;
    s3_key <= s2_key;
    s3_entry <= s2_entry;
    s3_slot <= s2_slot;
  end

  always @(posedge transform_clock) begin
    fill_transform <= transform;
    fill_depth <= transform_depth;
  end

  // the fill reads its ray's record once, then waits for the broadcast slot
  assign fill_read_slot = s3_slot;
  assign fill_valid = s3_valid & s3_loaded & ~s3_granted;
  assign fill_key = s3_key;
  assign fill_entry = s3_entry;
  assign fill_slot = s3_slot;
  assign fill_line = s3_disp;

endmodule
