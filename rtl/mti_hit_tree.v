module mti_hit_tree (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         window_valid,
  input  wire [4:0]   window_slot,
  input  wire [5:0]   window_leaf,
  input  wire         window_cached,
  input  wire [5:0]   window_stamp,

  input  wire [15:0]  tile_hit,
  input  wire [383:0] tile_t,
  input  wire [223:0] tile_b1,
  input  wire [223:0] tile_b2,

  output wire [4:0]   next_slot,
  output reg          update_valid,
  output reg  [4:0]   update_slot,
  output reg          update_hit,
  output reg  [23:0]  update_t,
  output reg  [5:0]   update_leaf,
  output reg  [5:0]   update_micro,
  output reg  [13:0]  update_b1,
  output reg  [13:0]  update_b2,
  output reg          update_cached,
  output reg  [5:0]   update_stamp
);

  // a window's sideband waits here from the broadcast register to the tmax write
  reg [17:1] delay;
  reg [17:0] sideband [0:7];
  reg [2:0]  push_pointer;
  reg [2:0]  pop_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      delay <= 17'd0;
      push_pointer <= 3'd0;
      pop_pointer <= 3'd0;
    end else begin
      delay <= {delay[16:1], window_valid};
      if (window_valid)
        push_pointer <= push_pointer + 3'd1;
      if (delay[17])
        pop_pointer <= pop_pointer + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (window_valid)
      sideband[push_pointer] <= {window_stamp, window_cached, window_leaf, window_slot};
  end

  // the head leaves one cycle before the tmax write, so the ray's tmax can be fetched ahead
  wire [17:0] head = sideband[pop_pointer];
  assign next_slot = head[4:0];

  always @(posedge clk) begin
    if (delay[17]) begin
      update_slot <= head[4:0];
      update_leaf <= head[10:5];
      update_cached <= head[11];
      update_stamp <= head[17:12];
    end
  end

  // quarter q of a window leaves the tiles 11 + q cycles after its sideband
  wire       capture = delay[11] | delay[12] | delay[13] | delay[14];
  wire [1:0] capture_quarter = delay[11] ? 2'd0 : (delay[12] ? 2'd1 : (delay[13] ? 2'd2 : 2'd3));

  reg         in_valid;
  reg [1:0]   in_quarter;
  reg [15:0]  in_hit;
  reg [23:0]  in_t  [0:15];
  reg [13:0]  in_b1 [0:15];
  reg [13:0]  in_b2 [0:15];

  integer k;
  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= capture;
    in_quarter <= capture_quarter;
  end

  wire capture_clock;

  mti_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clock (capture_clock)
  );

  always @(posedge capture_clock) begin
    for (k = 0; k < 16; k = k + 1) begin
      in_hit[k] <= tile_hit[k];
      in_t[k] <= tile_t[24 * k +: 24];
      in_b1[k] <= tile_b1[14 * k +: 14];
      in_b2[k] <= tile_b2[14 * k +: 14];
    end
  end

  // best of four in one level: every pair is compared at once and the winner is selected
  // one-hot, because two chained 2-way picks do not fit a cycle; on equal t the lower tile wins
  function [56:0] best_of_four;
    input [227:0] group;
    reg   [24:0]  rank [0:3];
    reg   [3:0]   win;
    reg           b01;
    reg           b02;
    reg           b03;
    reg           b12;
    reg           b13;
    reg           b23;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1)
        rank[i] = {~group[57 * i + 56], group[57 * i + 32 +: 24]};
      b01 = rank[0] <= rank[1];
      b02 = rank[0] <= rank[2];
      b03 = rank[0] <= rank[3];
      b12 = rank[1] <= rank[2];
      b13 = rank[1] <= rank[3];
      b23 = rank[2] <= rank[3];
      win[0] = b01 & b02 & b03;
      win[1] = ~b01 & b12 & b13;
      win[2] = ~b02 & ~b12 & b23;
      win[3] = ~b03 & ~b13 & ~b23;
      best_of_four = 57'd0;
      for (i = 0; i < 4; i = i + 1)
        best_of_four = best_of_four | ({57{win[i]}} & group[57 * i +: 57]);
    end
  endfunction

  wire [911:0] leaf_candidate;
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_candidate
      assign leaf_candidate[57 * g +: 57] = {in_hit[g], in_t[g], g[3:0], in_b1[g], in_b2[g]};
    end
  endgenerate

  // 16 to 4
  reg         l1_valid;
  reg [1:0]   l1_quarter;
  reg [227:0] l1_best;

  always @(posedge clk) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= in_valid;
    l1_quarter <= in_quarter;
    for (k = 0; k < 4; k = k + 1)
      l1_best[57 * k +: 57] <= best_of_four(leaf_candidate[228 * k +: 228]);
  end

  // 4 to 1
  reg         l2_valid;
  reg [1:0]   l2_quarter;
  reg [56:0]  l2_best;

  always @(posedge clk) begin
    if (!rst_n)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
    l2_quarter <= l1_quarter;
    l2_best <= best_of_four(l1_best);
  end

  // quarter merge on (t, m) with m = 4 * tile + quarter
  wire        quarter_hit = l2_best[56];
  wire [23:0] quarter_t = l2_best[55:32];
  wire [5:0]  quarter_micro = {l2_best[31:28], l2_quarter};
  wire        quarter_wins = quarter_hit & (~update_hit | (quarter_t < update_t) | ((quarter_t == update_t) & (quarter_micro < update_micro)));
  wire        take_quarter = (l2_quarter == 2'd0) | quarter_wins;

  always @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= l2_valid & (l2_quarter == 2'd3);
    if (l2_valid && take_quarter) begin
      update_hit <= quarter_hit;
      update_t <= quarter_t;
      update_micro <= quarter_micro;
      update_b1 <= l2_best[27:14];
      update_b2 <= l2_best[13:0];
    end
  end

endmodule
