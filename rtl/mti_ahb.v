module mti_ahb (
  input  wire        fabric_clk,
  input  wire        fabric_rst_n,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        fabric_rst_raw_n,
  output wire        fabric_rst_sync_n,

  input  wire        core_idle,
  input  wire        fetch_idle,
  output wire        cfg_valid,
  output wire        cfg_hold,
  output wire        cfg_clear,
  output wire [47:0] cfg_base,
  output wire [15:0] cfg_timeout,

  input  wire        ev_ray,
  input  wire        ev_result,
  input  wire        ev_leaf_hit,
  input  wire        ev_leaf_fill,
  input  wire        ev_fetch,
  input  wire        ev_dropped,
  input  wire        ev_timeout,
  input  wire        ev_leaf_lat_valid,
  input  wire [5:0]  ev_leaf_lat
);

  // fabric to core
  wire         cfg_req;
  wire [47:0]  cfg_held_base;
  wire [15:0]  cfg_held_timeout;
  wire         cfg_held_flush;
  wire         cfg_held_commit;
  wire         snap_req;

  // core to fabric
  wire         cfg_ack;
  wire         snap_ack;
  wire [287:0] snap_counters;
  wire         core_reset_flag;
  wire         core_idle_flag;

  mti_ahb_slave u_slave (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .cfg_req          (cfg_req),
    .cfg_held_base    (cfg_held_base),
    .cfg_held_timeout (cfg_held_timeout),
    .cfg_held_flush   (cfg_held_flush),
    .cfg_held_commit  (cfg_held_commit),
    .cfg_ack          (cfg_ack),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_counters    (snap_counters),
    .core_reset_flag  (core_reset_flag),
    .core_idle_flag   (core_idle_flag),
    .core_cfg_valid   (cfg_valid)
  );

  mti_ahb_core u_core (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_raw_n  (fabric_rst_raw_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .cfg_req           (cfg_req),
    .cfg_held_base     (cfg_held_base),
    .cfg_held_timeout  (cfg_held_timeout),
    .cfg_held_flush    (cfg_held_flush),
    .cfg_held_commit   (cfg_held_commit),
    .cfg_ack           (cfg_ack),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_counters     (snap_counters),
    .core_reset_flag   (core_reset_flag),
    .core_idle_flag    (core_idle_flag),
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

endmodule
