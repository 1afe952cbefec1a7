module mti_bcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         queue_valid,
  input  wire [25:0]  queue_key,
  input  wire [2:0]   queue_entry,
  input  wire [4:0]   queue_slot,
  input  wire [1:0]   queue_depth,
  input  wire [5:0]   queue_stamp,
  input  wire [65:0]  queue_transform,
  input  wire [133:0] queue_const,
  output wire         queue_grant,

  input  wire         fill_valid,
  input  wire [25:0]  fill_key,
  input  wire [2:0]   fill_entry,
  input  wire [4:0]   fill_slot,
  input  wire [1:0]   fill_depth,
  input  wire [65:0]  fill_transform,
  input  wire [133:0] fill_const,
  input  wire [494:0] fill_line,
  output wire         fill_grant,
  output wire         fill_done,

  output wire         cache_enable,
  output wire         cache_write,
  output wire [7:0]   cache_read_index,
  output wire [17:0]  cache_read_tag,
  output wire [7:0]   cache_write_index,
  output wire [17:0]  cache_write_tag,
  input  wire         cache_tag_equal,
  input  wire [494:0] cache_read_line,
  output wire [494:0] cache_write_line,

  output wire         resolve_valid,
  output wire [2:0]   resolve_id,
  output wire         resolve_miss,
  output wire         fill_start_valid,
  output wire [2:0]   fill_start_id,

  output reg          leaf_valid,
  output reg  [494:0] leaf_disp,
  output reg  [13:0]  leaf_corner,
  output reg  [9:0]   leaf_edge_b,
  output reg  [9:0]   leaf_edge_c,
  output reg  [1:0]   ray_kz,
  output reg  [3:0]   ray_shift,
  output reg  [19:0]  ray_sx,
  output reg  [19:0]  ray_sy,
  output reg  [19:0]  ray_sz,
  output reg  [44:0]  ray_kx_const,
  output reg  [44:0]  ray_ky_const,
  output reg  [43:0]  ray_kz_const,

  output reg          window_valid,
  output reg  [4:0]   window_slot,
  output reg  [5:0]   window_leaf,
  output reg          window_cached,
  output reg  [5:0]   window_stamp,

  output wire         ev_leaf_hit,
  output wire         ev_leaf_fill
);

  // window slot, four cycles, oldest job first
  reg       active;
  reg [1:0] phase;
  reg       fill_older;

  // the source is chosen without the slot state, so the SRAM address and the job registers
  // do not wait for the grant
  wire pick_fill = fill_valid & (~queue_valid | fill_older);
  wire slot_free = ~active | (phase == 2'd3);
  assign queue_grant = slot_free & queue_valid & ~pick_fill;
  assign fill_grant = slot_free & pick_fill;
  wire window_start = queue_grant | fill_grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      fill_older <= 1'b0;
    end else begin
      if (window_start) begin
        active <= 1'b1;
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
        if (phase == 2'd3)
          active <= 1'b0;
      end
      if (queue_grant)
        fill_older <= fill_valid;
      else if (fill_grant)
        fill_older <= 1'b0;
      else if (fill_valid && !queue_valid)
        fill_older <= 1'b1;
      else if (queue_valid && !fill_valid)
        fill_older <= 1'b0;
    end
  end

  // window cycle 0
  assign cache_enable = window_start;
  assign cache_write = pick_fill;
  assign cache_read_index = queue_key[7:0];
  assign cache_read_tag = queue_key[25:8];
  assign cache_write_index = fill_key[7:0];
  assign cache_write_tag = fill_key[25:8];
  assign cache_write_line = fill_line;
  assign fill_start_valid = fill_grant;
  assign fill_start_id = fill_entry;

  wire [65:0] job_transform = pick_fill ? fill_transform : queue_transform;

  reg         a_valid;
  reg         a_fill;
  reg  [25:0] a_key;
  reg  [2:0]  a_entry;
  reg  [4:0]  a_slot;
  reg  [1:0]  a_depth;
  reg  [5:0]  a_stamp;
  reg  [65:0] a_transform;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_fill <= 1'b0;
    end else begin
      a_valid <= window_start;
      a_fill <= fill_grant;
    end
  end

  wire job_clock;

  mti_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (window_start | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (job_clock)
  );

  always @(posedge job_clock) begin
    a_key <= pick_fill ? fill_key : queue_key;
    a_entry <= queue_entry;
    a_slot <= pick_fill ? fill_slot : queue_slot;
    a_depth <= pick_fill ? fill_depth : queue_depth;
    a_stamp <= queue_stamp;
    a_transform <= job_transform;
  end

  // window cycle 1
  wire carries_leaf = a_valid & (a_fill | cache_tag_equal);

  assign resolve_valid = a_valid & ~a_fill;
  assign resolve_id = a_entry;
  assign resolve_miss = ~cache_tag_equal;
  assign fill_done = a_valid & a_fill;
  assign ev_leaf_hit = a_valid & ~a_fill & cache_tag_equal;
  assign ev_leaf_fill = a_valid & a_fill;

  wire [133:0] job_const = a_fill ? fill_const : queue_const;

  function [14:0] corner_of;
    input [5:0] number;
    input [1:0] level;
    reg   [7:0] ai;
    reg   [7:0] aj;
    reg         flip;
    reg   [5:0] shifted;
    reg   [7:0] half;
    integer k;
    begin
      ai = 8'd0;
      aj = 8'd0;
      flip = 1'b0;
      for (k = 1; k <= 3; k = k + 1) begin
        if (k <= level) begin
          shifted = number >> (2 * ({30'd0, level} - k));
          half = 8'd64 >> k;
          if (shifted[0])
            ai = flip ? ai - half : ai + half;
          if (shifted[1])
            aj = flip ? aj - half : aj + half;
          if (shifted[1:0] == 2'd3)
            flip = ~flip;
        end
      end
      corner_of = {flip, aj[6:0], ai[6:0]};
    end
  endfunction

  wire [14:0] corner = corner_of(a_key[5:0], a_depth);
  wire [4:0]  edge_length = 5'd8 >> a_depth;
  wire [4:0]  edge_signed = corner[14] ? (5'd0 - edge_length) : edge_length;
  wire [494:0] line = a_fill ? fill_line : cache_read_line;

  // broadcast register
  reg         held_valid;
  reg [494:0] held_disp;
  reg [13:0]  held_corner;
  reg [9:0]   held_edge_b;
  reg [9:0]   held_edge_c;
  reg [65:0]  held_transform;
  reg [133:0] held_const;

  wire held_clock;
  wire repeat_clock;

  mti_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (carries_leaf | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (held_clock)
  );

  mti_clock_gate u_repeat_gate (
    .clk         (clk),
    .enable      (held_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (repeat_clock)
  );

  always @(posedge held_clock) begin
    held_disp <= line;
    held_corner <= corner[13:0];
    held_edge_b <= {5'd0, edge_signed};
    held_edge_c <= {edge_signed, 5'd0};
    held_transform <= a_transform;
    held_const <= job_const;
  end

  // repeater stage at the tile inputs
  always @(posedge repeat_clock) begin
    leaf_disp <= held_disp;
    leaf_corner <= held_corner;
    leaf_edge_b <= held_edge_b;
    leaf_edge_c <= held_edge_c;
    {ray_kz, ray_shift, ray_sx, ray_sy, ray_sz} <= held_transform;
    {ray_kx_const, ray_ky_const, ray_kz_const} <= held_const;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      leaf_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      held_valid <= carries_leaf;
      leaf_valid <= held_valid;
      window_valid <= carries_leaf;
    end
    window_slot <= a_slot;
    window_leaf <= a_key[5:0];
    window_cached <= ~a_fill;
    window_stamp <= a_stamp;
  end

endmodule
