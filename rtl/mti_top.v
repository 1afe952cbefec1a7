module mti_top #(
  parameter NUM_TILES = 16
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  input  wire         ray_valid,
  output wire         ray_ready,
  input  wire [191:0] ray_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [95:0]  res_data,

  output wire         fetch_req_valid,
  input  wire         fetch_req_ready,
  output wire [47:0]  fetch_req_addr,

  input  wire         fetch_ret_valid,
  output wire         fetch_ret_ready,
  input  wire [511:0] fetch_ret_data,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [32:0]  scan_in,
  output wire [32:0]  scan_out
);

  // resets
  wire rst_n;
  wire fabric_rst_active_n = fabric_rst_n | test_mode;

  mti_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  // configuration, counters and the AHB-Lite slave
  wire        core_idle;
  wire        fetch_idle;
  wire        fabric_rst_sync_n;
  wire        cfg_valid;
  wire        cfg_hold;
  wire        cfg_clear;
  wire [47:0] cfg_base;
  wire [15:0] cfg_timeout;
  wire        ev_ray;
  wire        ev_result;
  wire        ev_leaf_hit;
  wire        ev_leaf_fill;
  wire        ev_fetch;
  wire        ev_dropped;
  wire        ev_timeout;
  wire        ev_leaf_lat_valid;
  wire [5:0]  ev_leaf_lat;

  mti_ahb u_ahb (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_active_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .fabric_rst_raw_n  (fabric_rst_active_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .core_idle         (core_idle),
    .fetch_idle        (fetch_idle),
    .cfg_valid         (cfg_valid),
    .cfg_hold          (cfg_hold),
    .cfg_clear         (cfg_clear),
    .cfg_base          (cfg_base),
    .cfg_timeout       (cfg_timeout),
    .ev_ray            (ev_ray),
    .ev_result         (ev_result),
    .ev_leaf_hit       (ev_leaf_hit),
    .ev_leaf_fill      (ev_leaf_fill),
    .ev_fetch          (ev_fetch),
    .ev_dropped        (ev_dropped),
    .ev_timeout        (ev_timeout),
    .ev_leaf_lat_valid (ev_leaf_lat_valid),
    .ev_leaf_lat       (ev_leaf_lat)
  );

  // ray input and records
  wire         ray_ready_core;
  wire         release_valid;
  wire [4:0]   release_slot;
  wire         record_write;
  wire [4:0]   record_write_slot;
  wire [167:0] record_write_data;
  wire         start_valid;
  wire [4:0]   start_slot;
  wire [23:0]  start_tmax;
  wire [1:0]   start_depth;

  mti_ray_in u_ray_in (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready_core),
    .ray_data      (ray_data),
    .cfg_valid     (cfg_valid),
    .cfg_hold      (cfg_hold),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .record_write  (record_write),
    .record_slot   (record_write_slot),
    .record_data   (record_write_data),
    .start_valid   (start_valid),
    .start_slot    (start_slot),
    .start_tmax    (start_tmax),
    .start_depth   (start_depth),
    .core_idle     (core_idle),
    .ev_ray        (ev_ray)
  );

  wire         record_read;
  wire [4:0]   record_read_slot;
  wire [167:0] record_read_data;

  mti_ray_store u_ray_store (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .read_enable  (record_read),
    .read_slot    (record_read_slot),
    .read_data    (record_read_data),
    .write_enable (record_write),
    .write_slot   (record_write_slot),
    .write_data   (record_write_data)
  );

  // traversal
  wire         fill_read_valid;
  wire [4:0]   fill_read_slot;
  wire         fill_transform_valid;
  wire [65:0]  record_transform;
  wire [1:0]   record_depth;
  wire [133:0] record_const;
  wire [7:0]   lookup_index;
  wire         lookup_valid;
  wire         alloc_ready;
  wire [2:0]   alloc_id;
  wire         alloc_valid;
  wire         alloc_miss;
  wire [25:0]  alloc_key;
  wire [4:0]   alloc_slot;
  wire         queue_free;
  wire         queue_push;
  wire [25:0]  push_key;
  wire [2:0]   push_entry;
  wire [4:0]   push_slot;
  wire [1:0]   push_depth;
  wire [5:0]   push_stamp;
  wire         fetched_valid;
  wire [4:0]   fetched_slot;
  wire         timeout_valid;
  wire [4:0]   timeout_slot;
  wire [4:0]   next_slot;
  wire         update_valid;
  wire [4:0]   update_slot;
  wire         update_hit;
  wire [23:0]  update_t;
  wire [5:0]   update_leaf;
  wire [5:0]   update_micro;
  wire [13:0]  update_b1;
  wire [13:0]  update_b2;
  wire         update_cached;
  wire [5:0]   update_stamp;
  wire [2:0]   result_count;
  wire         result_push;
  wire [95:0]  result_record;

  mti_trav u_trav (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .start_valid          (start_valid),
    .start_slot           (start_slot),
    .start_tmax           (start_tmax),
    .start_depth          (start_depth),
    .record_read          (record_read),
    .record_slot          (record_read_slot),
    .record_data          (record_read_data),
    .fill_read_valid      (fill_read_valid),
    .fill_read_slot       (fill_read_slot),
    .fill_transform_valid (fill_transform_valid),
    .transform            (record_transform),
    .transform_depth      (record_depth),
    .transform_const      (record_const),
    .lookup_index         (lookup_index),
    .lookup_valid         (lookup_valid),
    .alloc_ready          (alloc_ready),
    .alloc_id             (alloc_id),
    .alloc_valid          (alloc_valid),
    .alloc_miss           (alloc_miss),
    .alloc_key            (alloc_key),
    .alloc_slot           (alloc_slot),
    .queue_free           (queue_free),
    .queue_push           (queue_push),
    .queue_key            (push_key),
    .queue_entry          (push_entry),
    .queue_slot           (push_slot),
    .queue_depth          (push_depth),
    .queue_stamp          (push_stamp),
    .fetched_valid        (fetched_valid),
    .fetched_slot         (fetched_slot),
    .timeout_valid        (timeout_valid),
    .timeout_slot         (timeout_slot),
    .next_slot            (next_slot),
    .update_valid         (update_valid),
    .update_slot          (update_slot),
    .update_hit           (update_hit),
    .update_t             (update_t),
    .update_leaf          (update_leaf),
    .update_micro         (update_micro),
    .update_b1            (update_b1),
    .update_b2            (update_b2),
    .update_cached        (update_cached),
    .update_stamp         (update_stamp),
    .result_count         (result_count),
    .result_push          (result_push),
    .result_record        (result_record),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .ev_leaf_lat_valid    (ev_leaf_lat_valid),
    .ev_leaf_lat          (ev_leaf_lat)
  );

  // cached leaf jobs
  wire         queue_grant;
  wire         queue_valid;
  wire [25:0]  queue_key;
  wire [2:0]   queue_entry;
  wire [4:0]   queue_slot;
  wire [1:0]   queue_depth;
  wire [5:0]   queue_stamp;
  wire [65:0]  queue_transform;
  wire [133:0] queue_const;

  mti_leaf_queue u_leaf_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .push           (queue_push),
    .push_key       (push_key),
    .push_entry     (push_entry),
    .push_slot      (push_slot),
    .push_depth     (push_depth),
    .push_stamp     (push_stamp),
    .push_transform (record_transform),
    .push_const     (record_const),
    .grant          (queue_grant),
    .free           (queue_free),
    .valid          (queue_valid),
    .key            (queue_key),
    .entry          (queue_entry),
    .slot           (queue_slot),
    .depth          (queue_depth),
    .stamp          (queue_stamp),
    .transform      (queue_transform),
    .constants      (queue_const)
  );

  // misses and fills
  wire         resolve_valid;
  wire [2:0]   resolve_id;
  wire         resolve_miss;
  wire         fill_start_valid;
  wire [2:0]   fill_start_id;
  wire         fetch_req_valid_core;
  wire         fetch_ret_ready_core;
  wire         match_valid;
  wire [25:0]  match_key;
  wire         match_found;
  wire [2:0]   match_id;
  wire [4:0]   match_slot;

  mti_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .test_mode        (test_mode),
    .cfg_base         (cfg_base),
    .cfg_timeout      (cfg_timeout),
    .alloc_ready      (alloc_ready),
    .alloc_id         (alloc_id),
    .alloc_valid      (alloc_valid),
    .alloc_miss       (alloc_miss),
    .alloc_key        (alloc_key),
    .alloc_slot       (alloc_slot),
    .resolve_valid    (resolve_valid),
    .resolve_id       (resolve_id),
    .resolve_miss     (resolve_miss),
    .fill_start_valid (fill_start_valid),
    .fill_start_id    (fill_start_id),
    .fetch_req_valid  (fetch_req_valid_core),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_addr   (fetch_req_addr),
    .match_valid      (match_valid),
    .match_key        (match_key),
    .match_found      (match_found),
    .match_id         (match_id),
    .match_slot       (match_slot),
    .fetched_valid    (fetched_valid),
    .fetched_slot     (fetched_slot),
    .timeout_valid    (timeout_valid),
    .timeout_slot     (timeout_slot),
    .fetch_idle       (fetch_idle),
    .ev_fetch         (ev_fetch),
    .ev_dropped       (ev_dropped),
    .ev_timeout       (ev_timeout)
  );

  wire         fill_valid;
  wire [25:0]  fill_key;
  wire [2:0]   fill_entry;
  wire [4:0]   fill_slot;
  wire [1:0]   fill_depth;
  wire [65:0]  fill_transform;
  wire [133:0] fill_const;
  wire [494:0] fill_line;
  wire         fill_grant;
  wire         fill_done;

  mti_decoder u_decoder (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .fetch_ret_valid      (fetch_ret_valid),
    .fetch_ret_ready      (fetch_ret_ready_core),
    .fetch_ret_data       (fetch_ret_data),
    .match_valid          (match_valid),
    .match_key            (match_key),
    .match_found          (match_found),
    .match_id             (match_id),
    .match_slot           (match_slot),
    .fill_read_valid      (fill_read_valid),
    .fill_read_slot       (fill_read_slot),
    .fill_transform_valid (fill_transform_valid),
    .transform            (record_transform),
    .transform_depth      (record_depth),
    .transform_const      (record_const),
    .fill_valid           (fill_valid),
    .fill_key             (fill_key),
    .fill_entry           (fill_entry),
    .fill_slot            (fill_slot),
    .fill_depth           (fill_depth),
    .fill_transform       (fill_transform),
    .fill_const           (fill_const),
    .fill_line            (fill_line),
    .fill_grant           (fill_grant),
    .fill_done            (fill_done)
  );

  // cache
  wire         cache_enable;
  wire         cache_write;
  wire [7:0]   cache_read_index;
  wire [17:0]  cache_read_tag;
  wire [7:0]   cache_write_index;
  wire [17:0]  cache_write_tag;
  wire         cache_tag_equal;
  wire [494:0] cache_read_line;
  wire [494:0] cache_write_line;

  mti_cache u_cache (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .cfg_clear    (cfg_clear),
    .lookup_index (lookup_index),
    .lookup_valid (lookup_valid),
    .enable       (cache_enable),
    .write_enable (cache_write),
    .read_index   (cache_read_index),
    .read_tag     (cache_read_tag),
    .write_index  (cache_write_index),
    .write_tag    (cache_write_tag),
    .write_line   (cache_write_line),
    .tag_equal    (cache_tag_equal),
    .read_line    (cache_read_line)
  );

  // broadcast to the tiles
  wire         leaf_valid;
  wire [494:0] leaf_disp;
  wire [13:0]  leaf_corner;
  wire [9:0]   leaf_edge_b;
  wire [9:0]   leaf_edge_c;
  wire [1:0]   ray_kz;
  wire [3:0]   ray_shift;
  wire [19:0]  ray_sx;
  wire [19:0]  ray_sy;
  wire [19:0]  ray_sz;
  wire [44:0]  ray_kx_const;
  wire [44:0]  ray_ky_const;
  wire [43:0]  ray_kz_const;
  wire         window_valid;
  wire [4:0]   window_slot;
  wire [5:0]   window_leaf;
  wire         window_cached;
  wire [5:0]   window_stamp;

  mti_bcast u_bcast (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .queue_valid       (queue_valid),
    .queue_key         (queue_key),
    .queue_entry       (queue_entry),
    .queue_slot        (queue_slot),
    .queue_depth       (queue_depth),
    .queue_stamp       (queue_stamp),
    .queue_transform   (queue_transform),
    .queue_const       (queue_const),
    .queue_grant       (queue_grant),
    .fill_valid        (fill_valid),
    .fill_key          (fill_key),
    .fill_entry        (fill_entry),
    .fill_slot         (fill_slot),
    .fill_depth        (fill_depth),
    .fill_transform    (fill_transform),
    .fill_const        (fill_const),
    .fill_line         (fill_line),
    .fill_grant        (fill_grant),
    .fill_done         (fill_done),
    .cache_enable      (cache_enable),
    .cache_write       (cache_write),
    .cache_read_index  (cache_read_index),
    .cache_read_tag    (cache_read_tag),
    .cache_write_index (cache_write_index),
    .cache_write_tag   (cache_write_tag),
    .cache_tag_equal   (cache_tag_equal),
    .cache_read_line   (cache_read_line),
    .cache_write_line  (cache_write_line),
    .resolve_valid     (resolve_valid),
    .resolve_id        (resolve_id),
    .resolve_miss      (resolve_miss),
    .fill_start_valid  (fill_start_valid),
    .fill_start_id     (fill_start_id),
    .leaf_valid        (leaf_valid),
    .leaf_disp         (leaf_disp),
    .leaf_corner       (leaf_corner),
    .leaf_edge_b       (leaf_edge_b),
    .leaf_edge_c       (leaf_edge_c),
    .ray_kz            (ray_kz),
    .ray_shift         (ray_shift),
    .ray_sx            (ray_sx),
    .ray_sy            (ray_sy),
    .ray_sz            (ray_sz),
    .ray_kx_const      (ray_kx_const),
    .ray_ky_const      (ray_ky_const),
    .ray_kz_const      (ray_kz_const),
    .window_valid      (window_valid),
    .window_slot       (window_slot),
    .window_leaf       (window_leaf),
    .window_cached     (window_cached),
    .window_stamp      (window_stamp),
    .ev_leaf_hit       (ev_leaf_hit),
    .ev_leaf_fill      (ev_leaf_fill)
  );

  // tiles
  wire [15:0]  tile_hit;
  wire [383:0] tile_t;
  wire [223:0] tile_b1;
  wire [223:0] tile_b2;

  // the broadcast runs four windows a leaf and gives tile k micro-triangles 4k to 4k + 3 of it, so
  // only 16 tiles test every micro-triangle of a leaf, and elaboration stops on any other count
  generate
    if (NUM_TILES != 16) begin : g_num_tiles
      $fatal(1, "mti_top: NUM_TILES is %0d, but the macro takes 16 tiles only: tile k tests micro-triangles 4k to 4k + 3 of each leaf", NUM_TILES);
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_tile
      if (k < NUM_TILES) begin : g_present
        mti_tile u_tile (
          .core_clk     (core_clk),
          .tile_index   (k[3:0]),
          .leaf_valid   (leaf_valid),
          .leaf_disp    (leaf_disp),
          .leaf_corner  (leaf_corner),
          .leaf_edge_b  (leaf_edge_b),
          .leaf_edge_c  (leaf_edge_c),
          .ray_kz       (ray_kz),
          .ray_shift    (ray_shift),
          .ray_sx       (ray_sx),
          .ray_sy       (ray_sy),
          .ray_sz       (ray_sz),
          .ray_kx_const (ray_kx_const),
          .ray_ky_const (ray_ky_const),
          .ray_kz_const (ray_kz_const),
          .hit          (tile_hit[k]),
          .hit_t        (tile_t[24 * k +: 24]),
          .hit_b1       (tile_b1[14 * k +: 14]),
          .hit_b2       (tile_b2[14 * k +: 14]),
          .scan_en      (scan_en),
          .test_mode    (test_mode),
          .scan_in      (scan_in[2 * k +: 2]),
          .scan_out     (scan_out[2 * k +: 2])
        );
      end
    end
  endgenerate

  assign scan_out[32] = scan_in[32];

  // closest hit and results
  mti_hit_tree u_hit_tree (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .window_valid  (window_valid),
    .window_slot   (window_slot),
    .window_leaf   (window_leaf),
    .window_cached (window_cached),
    .window_stamp  (window_stamp),
    .tile_hit      (tile_hit),
    .tile_t        (tile_t),
    .tile_b1       (tile_b1),
    .tile_b2       (tile_b2),
    .next_slot     (next_slot),
    .update_valid  (update_valid),
    .update_slot   (update_slot),
    .update_hit    (update_hit),
    .update_t      (update_t),
    .update_leaf   (update_leaf),
    .update_micro  (update_micro),
    .update_b1     (update_b1),
    .update_b2     (update_b2),
    .update_cached (update_cached),
    .update_stamp  (update_stamp)
  );

  wire res_valid_core;

  mti_result u_result (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (result_push),
    .push_record (result_record),
    .count       (result_count),
    .res_valid   (res_valid_core),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .ev_result   (ev_result)
  );

  // no handshake completes while the core is in reset
  assign ray_ready = ray_ready_core & rst_n;
  assign res_valid = res_valid_core & rst_n;
  assign fetch_req_valid = fetch_req_valid_core & rst_n;
  assign fetch_ret_ready = fetch_ret_ready_core & rst_n;

endmodule
