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
  input  wire [65:0]  transform,
  input  wire [1:0]   transform_depth,
  input  wire [133:0] transform_const,

  output wire         fill_valid,
  output wire [25:0]  fill_key,
  output wire [2:0]   fill_entry,
  output wire [4:0]   fill_slot,
  output reg  [1:0]   fill_depth,
  output reg  [65:0]  fill_transform,
  output reg  [133:0] fill_const,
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
    input [10:0] correction;
    input [2:0]  shift;
    reg   [11:0] total;
    begin
      total = {1'b0, first} + {1'b0, second};
      decode = total[11:1] + (correction << shift);
    end
  endfunction

  // one register set holds the block from the return to the end of its fill: each vertex slot
  // takes its correction at the load and its displacement when its level is decoded
  reg          busy;
  reg  [1:0]   step;
  reg          matched;
  reg          loaded;
  reg          granted;
  reg          const_load;
  wire [494:0] disp;
  reg  [8:0]   shifts;
  reg  [25:0]  key;
  reg  [2:0]   entry;
  reg  [4:0]   slot;

  wire accept = fetch_ret_valid & ~busy;
  wire leaving = busy & fill_done;
  wire matching = busy & (step == 2'd0);

  assign fetch_ret_ready = ~busy;
  assign match_valid = matching;
  assign match_key = key;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 2'd0;
      matched <= 1'b0;
      loaded <= 1'b0;
      granted <= 1'b0;
      fill_read_valid <= 1'b0;
      const_load <= 1'b0;
    end else begin
      if (accept)
        busy <= 1'b1;
      else if ((matching && !match_found) || leaving)
        busy <= 1'b0;
      if (accept)
        step <= 2'd0;
      else if (step != 2'd3)
        step <= step + 2'd1;
      if (accept)
        matched <= 1'b0;
      else if (matching)
        matched <= match_found;
      if (accept)
        loaded <= 1'b0;
      else if (fill_transform_valid)
        loaded <= 1'b1;
      if (accept)
        granted <= 1'b0;
      else if (fill_grant)
        granted <= 1'b1;
      fill_read_valid <= matching & match_found;
      const_load <= fill_transform_valid;
    end
  end

  // gated register groups: corners and key while idle, each level while idle and at its step.
  // the gates open on ~busy rather than on the accept, because their clock runs one gated tree
  // ahead of the registers and the fetch_ret_valid port cannot reach them in time. what the
  // registers take while idle is never used.
  wire load_clock;
  wire level1_clock;
  wire level2_clock;
  wire level3_clock;
  wire match_clock;
  wire transform_clock;
  wire const_clock;

  mti_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (~busy | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (load_clock)
  );

  mti_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (~busy | (step == 2'd0) | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (level1_clock)
  );

  mti_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (~busy | (step == 2'd1) | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (level2_clock)
  );

  mti_clock_gate u_level3_gate (
    .clk         (clk),
    .enable      (~busy | (step == 2'd2) | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (level3_clock)
  );

  mti_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (matching | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (match_clock)
  );

  mti_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (fill_transform_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (transform_clock)
  );

  mti_clock_gate u_const_gate (
    .clk         (clk),
    .enable      (const_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (const_clock)
  );

  always @(posedge load_clock) begin
    key <= fetch_ret_data[25:0];
    shifts <= fetch_ret_data[67:59];
  end

  // vertex slots
  genvar a;
  genvar b;
  generate
    for (b = 0; b <= 8; b = b + 1) begin : g_row
      for (a = 0; a <= 8 - b; a = a + 1) begin : g_vertex
        localparam integer LEVEL = level_of(a, b);
        localparam integer K = vertex_of(a, b, 8);
        localparam integer HALF = 8 >> LEVEL;
        localparam integer RANK = rank_of(a, b);
        localparam integer FIELD = (LEVEL == 1) ? 68 : ((LEVEL == 2) ? 98 : 188);
        reg [10:0] held;
        assign disp[11 * K +: 11] = held;
        if (LEVEL == 0) begin : g_corner
          always @(posedge load_clock)
            held <= fetch_ret_data[26 + 11 * ((a == 0 && b == 0) ? 0 : ((b == 0) ? 1 : 2)) +: 11];
        end else begin : g_decode
          localparam integer P1 = vertex_of(parent_a(a, b, HALF, 0), parent_b(a, b, HALF, 0), 8);
          localparam integer P2 = vertex_of(parent_a(a, b, HALF, 1), parent_b(a, b, HALF, 1), 8);
          wire [9:0]  correction = fetch_ret_data[FIELD + 10 * RANK +: 10];
          wire [10:0] value = busy ? decode(disp[11 * P1 +: 11], disp[11 * P2 +: 11], disp[11 * K +: 11], shifts[3 * LEVEL - 3 +: 3]) : {correction[9], correction};
          if (LEVEL == 1) begin : g_level1
            always @(posedge level1_clock)
              held <= value;
          end else if (LEVEL == 2) begin : g_level2
            always @(posedge level2_clock)
              held <= value;
          end else begin : g_level3
            always @(posedge level3_clock)
              held <= value;
          end
        end
      end
    end
  endgenerate

  always @(posedge match_clock) begin
    entry <= match_id;
    slot <= match_slot;
  end

  always @(posedge transform_clock) begin
    fill_transform <= transform;
    fill_depth <= transform_depth;
  end

  // the ray constants follow the transform by one cycle, before window cycle 1 reads them
  always @(posedge const_clock) begin
    fill_const <= transform_const;
  end

  // levels are decoded in steps 0 to 2, ahead of the transform, which returns in step 3
  assign fill_read_slot = slot;
  assign fill_valid = busy & matched & loaded & ~granted;
  assign fill_key = key;
  assign fill_entry = entry;
  assign fill_slot = slot;
  assign fill_line = disp;

endmodule
