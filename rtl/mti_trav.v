module mti_trav (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         start_valid,
  input  wire [4:0]   start_slot,
  input  wire [23:0]  start_tmax,
  input  wire [1:0]   start_depth,

  output wire         record_read,
  output wire [4:0]   record_slot,
  input  wire [167:0] record_data,

  input  wire         fill_read_valid,
  input  wire [4:0]   fill_read_slot,
  output wire         fill_transform_valid,
  output wire [65:0]  transform,
  output wire [1:0]   transform_depth,
  output wire [133:0] transform_const,

  output wire [7:0]   lookup_index,
  input  wire         lookup_valid,

  input  wire         alloc_ready,
  input  wire [2:0]   alloc_id,
  output wire         alloc_valid,
  output wire         alloc_miss,
  output wire [25:0]  alloc_key,
  output wire [4:0]   alloc_slot,

  input  wire         queue_free,
  output wire         queue_push,
  output wire [25:0]  queue_key,
  output wire [2:0]   queue_entry,
  output wire [4:0]   queue_slot,
  output wire [1:0]   queue_depth,
  output wire [5:0]   queue_stamp,

  input  wire         fetched_valid,
  input  wire [4:0]   fetched_slot,
  input  wire         timeout_valid,
  input  wire [4:0]   timeout_slot,

  input  wire [4:0]   next_slot,
  input  wire         update_valid,
  input  wire [4:0]   update_slot,
  input  wire         update_hit,
  input  wire [23:0]  update_t,
  input  wire [5:0]   update_leaf,
  input  wire [5:0]   update_micro,
  input  wire [13:0]  update_b1,
  input  wire [13:0]  update_b2,
  input  wire         update_cached,
  input  wire [5:0]   update_stamp,

  input  wire [2:0]   result_count,
  output wire         result_push,
  output wire [95:0]  result_record,

  output wire         release_valid,
  output wire [4:0]   release_slot,

  output wire         ev_leaf_lat_valid,
  output wire [5:0]   ev_leaf_lat
);

  localparam [1:0] STEP_NODE = 2'd0;
  localparam [1:0] STEP_LEAF = 2'd1;
  localparam [1:0] STEP_DONE = 2'd2;

  // per-ray state, with stack entry 0 on top and each level held as l + 2
  reg  [31:0] active;
  reg  [31:0] busy;
  reg  [1:0]  depth       [0:31];
  reg  [2:0]  stack_size  [0:31];
  reg  [2:0]  top_level   [0:31];
  reg  [31:0] top_leaf;
  reg  [1:0]  entry_level [0:31][1:3];
  reg  [3:0]  entry_path  [0:31][0:3];
  reg  [3:0]  entry_mask  [0:31][0:3];
  wire [23:0] tmax        [0:31];
  reg         best_valid  [0:31];
  wire [5:0]  best_leaf   [0:31];
  wire [5:0]  best_micro  [0:31];
  wire [13:0] best_b1     [0:31];
  wire [13:0] best_b2     [0:31];
  reg  [31:0] lost_leaf;
  reg  [31:0] fetched_leaf;
  reg  [4:0]  leaf_count  [0:31];

  reg  [5:0]  cycle_stamp;
  reg  [31:0] after_grant;

  integer r;
  integer e;

  // ready classes
  reg [31:0] ready_leaf;
  reg [31:0] ready_node;
  reg [31:0] ready_done;
  always @(*) begin
    for (r = 0; r < 32; r = r + 1) begin
      ready_leaf[r] = active[r] & ~busy[r] & (stack_size[r] != 3'd0) & top_leaf[r];
      ready_node[r] = active[r] & ~busy[r] & (stack_size[r] != 3'd0) & ~top_leaf[r];
      ready_done[r] = active[r] & ~busy[r] & (stack_size[r] == 3'd0) & (leaf_count[r] == 5'd0);
    end
  end

  // pipeline valid and type
  reg        s1_valid;
  reg        s1_fill;
  reg [1:0]  s1_type;
  reg [4:0]  s1_ray;
  reg        s2_valid;
  reg        s2_fill;
  reg [1:0]  s2_type;
  reg [4:0]  s2_ray;
  reg        s3_valid;
  reg [4:0]  s3_ray;
  reg        s4_valid;
  reg [4:0]  s4_ray;
  reg        s5_valid;
  reg [4:0]  s5_ray;

  wire s1_leaf = s1_valid & (s1_type == STEP_LEAF);
  wire s2_leaf = s2_valid & (s2_type == STEP_LEAF);
  wire s1_done = s1_valid & (s1_type == STEP_DONE);
  wire s2_done = s2_valid & (s2_type == STEP_DONE);

  // scheduler
  wire       leaf_path_open = alloc_ready & ~s1_leaf & ~s2_leaf;
  wire [2:0] results_pending = result_count + {2'd0, s1_done} + {2'd0, s2_done};
  wire       result_open = results_pending < 3'd4;
  wire       prefer_leaf = leaf_path_open & (|ready_leaf);
  wire       prefer_node = ~prefer_leaf & (|ready_node);
  wire       prefer_done = ~prefer_leaf & ~prefer_node & result_open & (|ready_done);

  // round-robin pick in every class at once, so the class choice only steers the last mux
  function [4:0] round_robin;
    input [31:0] ready;
    input [31:0] after;
    reg   [31:0] later;
    reg   [4:0]  first_later;
    reg   [4:0]  first_any;
    integer k;
    begin
      later = ready & after;
      first_later = 5'd0;
      first_any = 5'd0;
      for (k = 31; k >= 0; k = k - 1) begin
        if (later[k])
          first_later = k[4:0];
        if (ready[k])
          first_any = k[4:0];
      end
      round_robin = (|later) ? first_later : first_any;
    end
  endfunction

  wire [4:0] leaf_pick = round_robin(ready_leaf, after_grant);
  wire [4:0] node_pick = round_robin(ready_node, after_grant);
  wire [4:0] done_pick = round_robin(ready_done, after_grant);

  wire       step_valid = ~fill_read_valid & (prefer_leaf | prefer_node | prefer_done);
  wire [4:0] step_ray = prefer_leaf ? leaf_pick : (prefer_node ? node_pick : done_pick);
  wire [1:0] step_type = prefer_leaf ? STEP_LEAF : (prefer_node ? STEP_NODE : STEP_DONE);

  assign record_read = step_valid | fill_read_valid;
  assign record_slot = fill_read_valid ? fill_read_slot : step_ray;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fill <= 1'b0;
      after_grant <= 32'd0;
    end else begin
      s1_valid <= step_valid;
      s1_fill <= fill_read_valid;
      if (step_valid)
        after_grant <= ~((32'd2 << step_ray) - 32'd1);
    end
    s1_type <= step_type;
    s1_ray <= record_slot;
  end

  // stage 1, record fields and stack top
  wire [7:0]  rec_tag = record_data[7:0];
  wire [19:0] rec_base = record_data[27:8];
  wire [1:0]  rec_depth = record_data[29:28];
  wire [1:0]  rec_kz = record_data[31:30];
  wire [23:0] rec_ou = record_data[55:32];
  wire [23:0] rec_ov = record_data[79:56];
  wire [23:0] rec_ow = record_data[103:80];
  wire [19:0] rec_sx = record_data[123:104];
  wire [19:0] rec_sy = record_data[143:124];
  wire [19:0] rec_sz = record_data[163:144];
  wire [3:0]  rec_shift = record_data[167:164];

  wire [1:0]  kz_axis = (rec_kz == 2'd3) ? 2'd2 : rec_kz;
  wire [23:0] o_kz = (kz_axis == 2'd0) ? rec_ou : ((kz_axis == 2'd1) ? rec_ov : rec_ow);
  wire [23:0] o_kx = (kz_axis == 2'd0) ? rec_ov : ((kz_axis == 2'd1) ? rec_ow : rec_ou);
  wire [23:0] o_ky = (kz_axis == 2'd0) ? rec_ow : ((kz_axis == 2'd1) ? rec_ou : rec_ov);

  // the level -2 entry at accept makes the first step test the base triangle as child 0 of a
  // virtual parent of twice its size
  wire [2:0] step_level = top_level[s1_ray];
  wire [3:0] top_path = entry_path[s1_ray][0];
  wire [3:0] top_mask = entry_mask[s1_ray][0];
  wire [1:0] child = top_mask[0] ? 2'd0 : (top_mask[1] ? 2'd1 : (top_mask[2] ? 2'd2 : 2'd3));
  wire       root_step = (step_level == 3'd0);
  wire [1:0] node_level = step_level[1:0] - 2'd1;
  wire [5:0] node_number = (step_level[2:1] == 2'd0) ? 6'd0 : {top_path, child};

  // corner A of a triangle from its child digits, in grid units, and the orientation flip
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

  wire [14:0] node_corner = corner_of(node_number, node_level);
  wire [3:0]  corner_i = node_corner[6:3];
  wire [3:0]  corner_j = node_corner[13:10];
  wire        node_flip = node_corner[14];
  wire [3:0]  half_step = root_step ? 4'd8 : (4'd4 >> node_level);

  // the six grid points of the node in units of 8: A, B, C, mAB, mBC, mCA
  // B and C of the virtual parent (16 units) wrap to A, which only spoils children 1 and 2,
  // and the root step keeps child 0 alone
  wire [3:0] step_signed = node_flip ? (4'd0 - half_step) : half_step;
  wire [3:0] point_i [0:5];
  wire [3:0] point_j [0:5];
  assign point_i[0] = corner_i;
  assign point_j[0] = corner_j;
  assign point_i[1] = corner_i + {step_signed[2:0], 1'b0};
  assign point_j[1] = corner_j;
  assign point_i[2] = corner_i;
  assign point_j[2] = corner_j + {step_signed[2:0], 1'b0};
  assign point_i[3] = corner_i + step_signed;
  assign point_j[3] = corner_j;
  assign point_i[4] = corner_i + step_signed;
  assign point_j[4] = corner_j + step_signed;
  assign point_i[5] = corner_i;
  assign point_j[5] = corner_j + step_signed;

  reg  [137:0] s2_transform;
  reg  [1:0]   s2_depth;
  reg  [25:0]  s2_key;
  reg  [1:0]   s2_child;
  reg  [3:0]   s2_number;
  reg  [2:0]   s2_level;
  reg          s2_root;
  reg  [3:0]   s2_kx_coord [0:5];
  reg  [3:0]   s2_ky_coord [0:5];
  reg  [3:0]   s2_kz_coord [0:5];
  reg  [23:0]  s2_tmax;
  reg  [7:0]   s2_tag;
  reg          s2_kz_three;

  integer p;
  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fill <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_fill <= s1_fill;
    end
    s2_type <= s1_type;
    s2_ray <= s1_ray;
    s2_transform <= {kz_axis, rec_shift, rec_sx, rec_sy, rec_sz, o_kz, o_kx, o_ky};
    s2_depth <= rec_depth;
    s2_key <= {rec_base, node_number};
    s2_child <= child;
    s2_number <= node_number[3:0];
    s2_level <= step_level;
    s2_root <= root_step;
    s2_tmax <= tmax[s1_ray];
    s2_tag <= rec_tag;
    s2_kz_three <= (rec_kz == 2'd3);
    for (p = 0; p < 6; p = p + 1) begin
      s2_kx_coord[p] <= (kz_axis == 2'd0) ? point_j[p] : ((kz_axis == 2'd1) ? 4'd0 : point_i[p]);
      s2_ky_coord[p] <= (kz_axis == 2'd0) ? 4'd0 : ((kz_axis == 2'd1) ? point_i[p] : point_j[p]);
      s2_kz_coord[p] <= (kz_axis == 2'd0) ? point_i[p] : ((kz_axis == 2'd1) ? point_j[p] : 4'd0);
    end
  end

  assign fill_transform_valid = s2_fill;
  assign transform = s2_transform[137:72];
  assign transform_depth = s2_depth;

  wire [1:0]  t_kz = s2_transform[137:136];
  wire [3:0]  t_shift = s2_transform[135:132];
  wire signed [19:0] t_sx = s2_transform[131:112];
  wire signed [19:0] t_sy = s2_transform[111:92];
  wire signed [19:0] t_sz = s2_transform[91:72];
  wire [23:0] t_okz = s2_transform[71:48];
  wire [23:0] t_okx = s2_transform[47:24];
  wire [23:0] t_oky = s2_transform[23:0];

  // a leaf pops when a miss entry is free and, for a valid line, the leaf queue can take the job
  wire leaf_step = s2_valid & ~s2_fill & (s2_type == STEP_LEAF);
  wire leaf_pop = leaf_step & alloc_ready & (~lookup_valid | queue_free);

  assign lookup_index = s2_key[7:0];
  assign alloc_valid = leaf_pop;
  assign alloc_miss = ~lookup_valid;
  assign alloc_key = s2_key;
  assign alloc_slot = s2_ray;
  assign queue_push = leaf_pop & lookup_valid;
  assign queue_key = s2_key;
  assign queue_entry = alloc_id;
  assign queue_slot = s2_ray;
  assign queue_depth = s2_depth;
  assign queue_stamp = cycle_stamp;

  // done step
  wire done_step = s2_valid & ~s2_fill & (s2_type == STEP_DONE);
  wire done_hit = best_valid[s2_ray];

  assign result_push = done_step;
  assign result_record = {s2_kz_three, fetched_leaf[s2_ray], lost_leaf[s2_ray],
                          done_hit ? best_b2[s2_ray] : 14'd0,
                          done_hit ? best_b1[s2_ray] : 14'd0,
                          done_hit ? best_micro[s2_ray] : 6'd0,
                          done_hit ? best_leaf[s2_ray] : 6'd0,
                          s2_key[25:6],
                          done_hit ? s2_tmax : 24'd0,
                          done_hit,
                          s2_tag};
  assign release_valid = done_step;
  assign release_slot = s2_ray;

  // stage 2, partial products and displacement span
  wire node_step = s2_valid & ~s2_fill & (s2_type == STEP_NODE);
  wire signed [6:0] okz_chunk0 = {1'b0, t_okz[5:0]};
  wire signed [6:0] okz_chunk1 = {1'b0, t_okz[11:6]};
  wire signed [6:0] okz_chunk2 = {1'b0, t_okz[17:12]};
  wire signed [6:0] okz_chunk3 = {t_okz[23], t_okz[23:18]};

  wire signed [21:0] pos_unit = 22'sd262144;
  wire signed [21:0] sx_wide = {{2{t_sx[19]}}, t_sx};
  wire signed [21:0] sy_wide = {{2{t_sy[19]}}, t_sy};
  wire signed [21:0] sz_wide = {{2{t_sz[19]}}, t_sz};
  wire signed [21:0] gw_x = (t_kz == 2'd1) ? pos_unit : ((t_kz == 2'd2) ? -sx_wide : 22'sd0);
  wire signed [21:0] gw_y = (t_kz == 2'd0) ? pos_unit : ((t_kz == 2'd2) ? -sy_wide : 22'sd0);
  wire signed [21:0] gw_z = (t_kz == 2'd2) ? sz_wide : 22'sd0;

  wire signed [32:0] gw_x_wide = {{11{gw_x[21]}}, gw_x};
  wire signed [32:0] gw_y_wide = {{11{gw_y[21]}}, gw_y};
  wire signed [32:0] gw_z_wide = {{11{gw_z[21]}}, gw_z};

  // displacement span 2047 << s of one axis, shifted here to keep stage 3 to the sums
  function signed [47:0] span_of;
    input signed [32:0] weight;
    input [3:0] shift;
    reg   signed [47:0] wide;
    begin
      wide = {{15{weight[32]}}, weight};
      span_of = ((wide <<< 11) - wide) <<< shift;
    end
  endfunction

  reg signed [26:0] s3_prod_x [0:3];
  reg signed [26:0] s3_prod_y [0:3];
  reg signed [26:0] s3_prod_z [0:3];
  reg signed [47:0] s3_span_x;
  reg signed [47:0] s3_span_y;
  reg signed [47:0] s3_span_z;
  reg signed [19:0] s3_sx;
  reg signed [19:0] s3_sy;
  reg signed [19:0] s3_sz;
  reg        [23:0] s3_okx;
  reg        [23:0] s3_oky;
  reg        [23:0] s3_tmax;
  reg        [3:0]  s3_kx_coord [0:5];
  reg        [3:0]  s3_ky_coord [0:5];
  reg        [3:0]  s3_kz_coord [0:5];
  reg        [1:0]  s3_child;
  reg        [3:0]  s3_number;
  reg        [2:0]  s3_level;
  reg               s3_root;

  always @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= node_step;
    s3_ray <= s2_ray;
    s3_prod_x[0] <= t_sx * okz_chunk0;
    s3_prod_x[1] <= t_sx * okz_chunk1;
    s3_prod_x[2] <= t_sx * okz_chunk2;
    s3_prod_x[3] <= t_sx * okz_chunk3;
    s3_prod_y[0] <= t_sy * okz_chunk0;
    s3_prod_y[1] <= t_sy * okz_chunk1;
    s3_prod_y[2] <= t_sy * okz_chunk2;
    s3_prod_y[3] <= t_sy * okz_chunk3;
    s3_prod_z[0] <= t_sz * okz_chunk0;
    s3_prod_z[1] <= t_sz * okz_chunk1;
    s3_prod_z[2] <= t_sz * okz_chunk2;
    s3_prod_z[3] <= t_sz * okz_chunk3;
    s3_span_x <= span_of(gw_x_wide, t_shift);
    s3_span_y <= span_of(gw_y_wide, t_shift);
    s3_span_z <= span_of(gw_z_wide, t_shift);
    s3_sx <= t_sx;
    s3_sy <= t_sy;
    s3_sz <= t_sz;
    s3_okx <= t_okx;
    s3_oky <= t_oky;
    s3_tmax <= s2_tmax;
    s3_child <= s2_child;
    s3_number <= s2_number;
    s3_level <= s2_level;
    s3_root <= s2_root;
    for (p = 0; p < 6; p = p + 1) begin
      s3_kx_coord[p] <= s2_kx_coord[p];
      s3_ky_coord[p] <= s2_ky_coord[p];
      s3_kz_coord[p] <= s2_kz_coord[p];
    end
  end

  // stage 3, per-ray constants with the span and test offsets folded in
  function signed [47:0] extend;
    input signed [26:0] product;
    begin
      extend = {{21{product[26]}}, product};
    end
  endfunction

  wire signed [47:0] sum_x = (extend(s3_prod_x[3]) <<< 18) + (extend(s3_prod_x[2]) <<< 12) + (extend(s3_prod_x[1]) <<< 6) + extend(s3_prod_x[0]);
  wire signed [47:0] sum_y = (extend(s3_prod_y[3]) <<< 18) + (extend(s3_prod_y[2]) <<< 12) + (extend(s3_prod_y[1]) <<< 6) + extend(s3_prod_y[0]);
  wire signed [47:0] sum_z = (extend(s3_prod_z[3]) <<< 18) + (extend(s3_prod_z[2]) <<< 12) + (extend(s3_prod_z[1]) <<< 6) + extend(s3_prod_z[0]);
  wire signed [47:0] okx_term = $signed({{6{s3_okx[23]}}, s3_okx, 18'd0});
  wire signed [47:0] oky_term = $signed({{6{s3_oky[23]}}, s3_oky, 18'd0});
  wire signed [47:0] span_x_hi = s3_span_x[47] ? 48'sd0 : s3_span_x;
  wire signed [47:0] span_x_lo = s3_span_x[47] ? s3_span_x : 48'sd0;
  wire signed [47:0] span_y_hi = s3_span_y[47] ? 48'sd0 : s3_span_y;
  wire signed [47:0] span_y_lo = s3_span_y[47] ? s3_span_y : 48'sd0;
  wire signed [47:0] span_z_hi = s3_span_z[47] ? 48'sd0 : s3_span_z;
  wire signed [47:0] span_z_lo = s3_span_z[47] ? s3_span_z : 48'sd0;
  wire signed [47:0] z_limit = $signed({10'd0, s3_tmax, 14'd0}) + 48'sd33570816;

  // the ray constants of a leaf step or fill read leave here for the leaf queue and the fill register
  wire signed [47:0] kx_value = sum_x - okx_term;
  wire signed [47:0] ky_value = sum_y - oky_term;
  wire signed [47:0] kz_value = -sum_z;

  assign transform_const = {kx_value[44:0], ky_value[44:0], kz_value[43:0]};

  wire signed [47:0] x_hi_const = kx_value + span_x_hi;
  wire signed [47:0] x_lo_const = kx_value + span_x_lo - 48'sd4194304;
  wire signed [47:0] y_hi_const = ky_value + span_y_hi;
  wire signed [47:0] y_lo_const = ky_value + span_y_lo - 48'sd4194304;
  wire signed [47:0] z_hi_const = span_z_hi + kz_value + 48'sd33554432;
  wire signed [47:0] z_lo_const = span_z_lo + kz_value - z_limit;

  // stage 3, grid terms of the six points in units of 2^13
  function signed [26:0] grid_term;
    input [3:0] along;
    input [3:0] across;
    input signed [19:0] shear;
    input       negate;
    reg signed [26:0] scaled;
    begin
      scaled = shear * $signed({1'b0, across});
      grid_term = $signed({5'd0, along, 18'd0}) + (negate ? -scaled : scaled);
    end
  endfunction

  reg signed [34:0] s4_x_hi;
  reg signed [34:0] s4_x_lo;
  reg signed [34:0] s4_y_hi;
  reg signed [34:0] s4_y_lo;
  reg signed [34:0] s4_z_hi;
  reg signed [34:0] s4_z_lo;
  reg signed [26:0] s4_grid_x [0:5];
  reg signed [26:0] s4_grid_y [0:5];
  reg signed [26:0] s4_grid_z [0:5];
  reg               s4_far_limit;
  reg        [1:0]  s4_child;
  reg        [3:0]  s4_number;
  reg        [2:0]  s4_level;
  reg               s4_root;

  always @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_ray <= s3_ray;
    s4_x_hi <= x_hi_const[47:13];
    s4_x_lo <= x_lo_const[47:13];
    s4_y_hi <= y_hi_const[47:13];
    s4_y_lo <= y_lo_const[47:13];
    s4_z_hi <= z_hi_const[47:13];
    s4_z_lo <= z_lo_const[47:13];
    s4_far_limit <= s3_tmax >= 24'd8386559;
    s4_child <= s3_child;
    s4_number <= s3_number;
    s4_level <= s3_level;
    s4_root <= s3_root;
    for (p = 0; p < 6; p = p + 1) begin
      s4_grid_x[p] <= grid_term(s3_kx_coord[p], s3_kz_coord[p], s3_sx, 1'b1);
      s4_grid_y[p] <= grid_term(s3_ky_coord[p], s3_kz_coord[p], s3_sy, 1'b1);
      s4_grid_z[p] <= grid_term(4'd0, s3_kz_coord[p], s3_sz, 1'b0);
    end
  end

  // stage 4, sign tests per point and bound
  function [27:0] clamp28;
    input signed [34:0] value;
    begin
      if (value > 35'sd134217727)
        clamp28 = 28'h7ff_ffff;
      else if (value < -35'sd134217728)
        clamp28 = 28'h800_0000;
      else
        clamp28 = value[27:0];
    end
  endfunction

  function negative_sum;
    input [27:0] offset;
    input signed [26:0] grid;
    reg signed [28:0] total;
    begin
      total = $signed({offset[27], offset}) + $signed({{2{grid[26]}}, grid});
      negative_sum = total[28];
    end
  endfunction

  wire [27:0] x_hi_offset = clamp28(s4_x_hi);
  wire [27:0] x_lo_offset = clamp28(s4_x_lo);
  wire [27:0] y_hi_offset = clamp28(s4_y_hi);
  wire [27:0] y_lo_offset = clamp28(s4_y_lo);
  wire [27:0] z_hi_offset = clamp28(s4_z_hi);
  wire [27:0] z_lo_offset = clamp28(s4_z_lo);

  reg [5:0] s5_x_above;
  reg [5:0] s5_x_below;
  reg [5:0] s5_y_above;
  reg [5:0] s5_y_below;
  reg [5:0] s5_z_near;
  reg [5:0] s5_z_far;
  reg       s5_far_limit;
  reg [1:0] s5_child;
  reg [3:0] s5_number;
  reg [2:0] s5_level;
  reg       s5_root;

  always @(posedge clk) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_ray <= s4_ray;
    s5_far_limit <= s4_far_limit;
    s5_child <= s4_child;
    s5_number <= s4_number;
    s5_level <= s4_level;
    s5_root <= s4_root;
    for (p = 0; p < 6; p = p + 1) begin
      s5_x_above[p] <= ~negative_sum(x_hi_offset, s4_grid_x[p]);
      s5_x_below[p] <= negative_sum(x_lo_offset, s4_grid_x[p]);
      s5_y_above[p] <= ~negative_sum(y_hi_offset, s4_grid_y[p]);
      s5_y_below[p] <= negative_sum(y_lo_offset, s4_grid_y[p]);
      s5_z_near[p] <= ~negative_sum(z_hi_offset, s4_grid_z[p]);
      s5_z_far[p] <= negative_sum(z_lo_offset, s4_grid_z[p]);
    end
  end

  // stage 5, child footprints
  function child_pass;
    input [5:0] x_above;
    input [5:0] x_below;
    input [5:0] y_above;
    input [5:0] y_below;
    input [5:0] z_near;
    input [5:0] z_far;
    input       far_limit;
    input [5:0] points;
    begin
      child_pass = (|(x_above & points)) & (|(x_below & points)) & (|(y_above & points)) & (|(y_below & points)) & (|(z_near & points)) & (far_limit | (|(z_far & points)));
    end
  endfunction

  wire [3:0] child_mask;
  assign child_mask[0] = child_pass(s5_x_above, s5_x_below, s5_y_above, s5_y_below, s5_z_near, s5_z_far, s5_far_limit, 6'b101001);
  assign child_mask[1] = ~s5_root & child_pass(s5_x_above, s5_x_below, s5_y_above, s5_y_below, s5_z_near, s5_z_far, s5_far_limit, 6'b011010);
  assign child_mask[2] = ~s5_root & child_pass(s5_x_above, s5_x_below, s5_y_above, s5_y_below, s5_z_near, s5_z_far, s5_far_limit, 6'b110100);
  assign child_mask[3] = ~s5_root & child_pass(s5_x_above, s5_x_below, s5_y_above, s5_y_below, s5_z_near, s5_z_far, s5_far_limit, 6'b111000);

  // stack updates
  wire       node_return = s5_valid;
  wire [3:0] node_top_mask = entry_mask[s5_ray][0] & ~(4'd1 << s5_child);
  wire       node_pop = (node_top_mask == 4'd0);
  wire       node_push = (child_mask != 4'd0);
  wire [3:0] leaf_top_mask = entry_mask[s2_ray][0] & ~(4'd1 << s2_child);
  wire       leaf_entry_pop = (leaf_top_mask == 4'd0);

  // leaf latency from the pop cycle to the cycle the ray's tmax holds the result
  wire [5:0] latency = cycle_stamp - update_stamp + 6'd1;
  assign ev_leaf_lat_valid = update_valid & update_cached;
  assign ev_leaf_lat = latency;

  wire [11:0] update_index = {update_leaf, update_micro};

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 32'd0;
      busy <= 32'd0;
      cycle_stamp <= 6'd0;
    end else begin
      cycle_stamp <= cycle_stamp + 6'd1;
      for (r = 0; r < 32; r = r + 1) begin
        if (start_valid && start_slot == r[4:0])
          active[r] <= 1'b1;
        if (done_step && s2_ray == r[4:0])
          active[r] <= 1'b0;
        if (step_valid && step_ray == r[4:0])
          busy[r] <= 1'b1;
        if ((s2_valid && !s2_fill && s2_type != STEP_NODE && s2_ray == r[4:0]) || (node_return && s5_ray == r[4:0]))
          busy[r] <= 1'b0;
      end
    end
  end

  // stack, tmax, best hit, status and leaf counts
  always @(posedge clk) begin
    for (r = 0; r < 32; r = r + 1) begin
      if (start_valid && start_slot == r[4:0]) begin
        depth[r] <= start_depth;
        stack_size[r] <= 3'd1;
        top_level[r] <= 3'd0;
        top_leaf[r] <= 1'b0;
        entry_path[r][0] <= 4'd0;
        entry_mask[r][0] <= 4'b0001;
      end else if (node_return && s5_ray == r[4:0]) begin
        if (node_pop && node_push) begin
          top_level[r] <= s5_level + 3'd1;
          top_leaf[r] <= (s5_level == {1'b0, depth[r]});
          entry_path[r][0] <= s5_number;
          entry_mask[r][0] <= child_mask;
        end else if (node_pop) begin
          stack_size[r] <= stack_size[r] - 3'd1;
          top_level[r] <= {1'b0, entry_level[r][1]};
          top_leaf[r] <= (entry_level[r][1] == depth[r] + 2'd1);
          for (e = 1; e < 3; e = e + 1)
            entry_level[r][e] <= entry_level[r][e + 1];
          for (e = 0; e < 3; e = e + 1) begin
            entry_path[r][e] <= entry_path[r][e + 1];
            entry_mask[r][e] <= entry_mask[r][e + 1];
          end
        end else if (node_push) begin
          stack_size[r] <= stack_size[r] + 3'd1;
          entry_level[r][1] <= top_level[r][1:0];
          for (e = 2; e < 4; e = e + 1)
            entry_level[r][e] <= entry_level[r][e - 1];
          for (e = 1; e < 4; e = e + 1) begin
            entry_path[r][e] <= entry_path[r][e - 1];
            entry_mask[r][e] <= entry_mask[r][e - 1];
          end
          entry_mask[r][1] <= node_top_mask;
          top_level[r] <= s5_level + 3'd1;
          top_leaf[r] <= (s5_level == {1'b0, depth[r]});
          entry_path[r][0] <= s5_number;
          entry_mask[r][0] <= child_mask;
        end else begin
          entry_mask[r][0] <= node_top_mask;
        end
      end else if (leaf_pop && s2_ray == r[4:0]) begin
        if (leaf_entry_pop) begin
          stack_size[r] <= stack_size[r] - 3'd1;
          top_level[r] <= {1'b0, entry_level[r][1]};
          top_leaf[r] <= (entry_level[r][1] == depth[r] + 2'd1);
          for (e = 1; e < 3; e = e + 1)
            entry_level[r][e] <= entry_level[r][e + 1];
          for (e = 0; e < 3; e = e + 1) begin
            entry_path[r][e] <= entry_path[r][e + 1];
            entry_mask[r][e] <= entry_mask[r][e + 1];
          end
        end else begin
          entry_mask[r][0] <= leaf_top_mask;
        end
      end
    end
  end

  // closest hit, with the ray's state fetched a cycle ahead to keep the compare short
  reg [23:0] current_tmax;
  reg        current_valid;
  reg [11:0] current_index;

  always @(posedge clk) begin
    current_tmax <= tmax[next_slot];
    current_valid <= best_valid[next_slot];
    current_index <= {best_leaf[next_slot], best_micro[next_slot]};
  end

  wire update_wins = update_hit & ((update_t < current_tmax) | ((update_t == current_tmax) & (~current_valid | (update_index < current_index))));

  always @(posedge clk) begin
    for (r = 0; r < 32; r = r + 1) begin
      if (start_valid && start_slot == r[4:0])
        best_valid[r] <= 1'b0;
      else if (update_valid && update_wins && update_slot == r[4:0])
        best_valid[r] <= 1'b1;
    end
  end

  // tmax and best hit behind one clock gate per ray; the best hit takes any value at the start,
  // which is never read while best_valid is clear
  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_ray
      wire starting = start_valid & (start_slot == g);
      wire winning = update_valid & update_wins & (update_slot == g);
      wire ray_clock;
      reg [23:0] ray_tmax;
      reg [39:0] ray_best;

      mti_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (starting | winning),
        .test_enable (test_mode),
        .gated_clock (ray_clock)
      );

      always @(posedge ray_clock) begin
        ray_tmax <= starting ? start_tmax : update_t;
        ray_best <= {update_leaf, update_micro, update_b1, update_b2};
      end

      assign tmax[g] = ray_tmax;
      assign {best_leaf[g], best_micro[g], best_b1[g], best_b2[g]} = ray_best;
    end
  endgenerate

  always @(posedge clk) begin
    for (r = 0; r < 32; r = r + 1) begin
      if (start_valid && start_slot == r[4:0]) begin
        lost_leaf[r] <= 1'b0;
        fetched_leaf[r] <= 1'b0;
        leaf_count[r] <= 5'd0;
      end else begin
        if (timeout_valid && timeout_slot == r[4:0])
          lost_leaf[r] <= 1'b1;
        if (fetched_valid && fetched_slot == r[4:0])
          fetched_leaf[r] <= 1'b1;
        leaf_count[r] <= leaf_count[r] + {4'd0, leaf_pop && s2_ray == r[4:0]} - {4'd0, update_valid && update_slot == r[4:0]} - {4'd0, timeout_valid && timeout_slot == r[4:0]};
      end
    end
  end

endmodule
