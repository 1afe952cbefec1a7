module mti_ahb_core (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_rst_raw_n,
  output wire         fabric_rst_sync_n,

  input  wire         cfg_req,
  input  wire [47:0]  cfg_held_base,
  input  wire [15:0]  cfg_held_timeout,
  input  wire         cfg_held_flush,
  input  wire         cfg_held_commit,
  output reg          cfg_ack,

  input  wire         snap_req,
  output reg          snap_ack,
  output wire [287:0] snap_counters,

  output reg          core_reset_flag,
  output reg          core_idle_flag,

  input  wire         core_idle,
  input  wire         fetch_idle,
  output reg          cfg_valid,
  output reg          cfg_hold,
  output reg          cfg_clear,
  output reg  [47:0]  cfg_base,
  output reg  [15:0]  cfg_timeout,

  input  wire         ev_ray,
  input  wire         ev_result,
  input  wire         ev_leaf_hit,
  input  wire         ev_leaf_fill,
  input  wire         ev_fetch,
  input  wire         ev_dropped,
  input  wire         ev_timeout,
  input  wire         ev_leaf_lat_valid,
  input  wire [5:0]   ev_leaf_lat
);

  localparam [15:0] TIMEOUT_RESET = 16'd4096;

  // synchronizers from the fabric domain
  wire cfg_req_sync;
  wire snap_req_sync;

  // not cleared by the core reset, so that the fetch unit can tell a power-up reset, with both
  // resets seen together, from a core reset alone
  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_fabric_rst_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_raw_n),
    .q     (fabric_rst_sync_n)
  );

  // one stage more than the fabric reset status, so the request change caused
  // by a fabric reset always arrives after the reset is seen
  mti_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  wire fabric_in_reset = ~fabric_rst_sync_n;

  // status sources
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
      core_idle_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
      core_idle_flag <= core_idle;
    end
  end

  // load capture
  reg         pending_valid;
  reg  [47:0] pending_base;
  reg  [15:0] pending_timeout;
  reg         pending_flush;
  reg         pending_commit;

  wire load_seen = ~fabric_in_reset & (cfg_req_sync ^ cfg_ack) & ~pending_valid;

  // while the fabric reset is seen the acknowledge takes the value the reset
  // gives the request, so both sides restart equal and no load is taken
  always @(posedge core_clk) begin
    if (!core_rst_n)
      cfg_ack <= 1'b0;
    else if (fabric_in_reset)
      cfg_ack <= 1'b0;
    else if (load_seen)
      cfg_ack <= cfg_req_sync;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_base <= 48'd0;
      pending_timeout <= TIMEOUT_RESET;
      pending_flush <= 1'b0;
      pending_commit <= 1'b0;
    end else if (load_seen) begin
      pending_base <= cfg_held_base;
      pending_timeout <= cfg_held_timeout;
      pending_flush <= cfg_held_flush;
      pending_commit <= cfg_held_commit;
    end
  end

  // apply
  // the first load after a core reset waits like a base change, because fetch requests made
  // before the reset can still be answered
  wire needs_idle = pending_flush | (pending_commit & (pending_base != cfg_base)) | ~cfg_valid;
  wire apply_now = pending_valid & ~cfg_hold & ~needs_idle;
  wire apply = apply_now | cfg_clear;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      pending_valid <= 1'b0;
    else if (load_seen)
      pending_valid <= 1'b1;
    else if (apply)
      pending_valid <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      cfg_hold <= 1'b0;
    else if (cfg_clear)
      cfg_hold <= 1'b0;
    else if (pending_valid && needs_idle)
      cfg_hold <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      cfg_clear <= 1'b0;
    else
      cfg_clear <= cfg_hold & ~cfg_clear & core_idle & fetch_idle;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_base <= 48'd0;
      cfg_timeout <= TIMEOUT_RESET;
      cfg_valid <= 1'b0;
    end else if (apply) begin
      if (pending_commit)
        cfg_base <= pending_base;
      cfg_timeout <= pending_timeout;
      cfg_valid <= 1'b1;
    end
  end

  // event counters
  reg [6:0] event_q;
  reg       leaf_lat_valid_q;
  reg [5:0] leaf_lat_q;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_q <= 7'd0;
      leaf_lat_valid_q <= 1'b0;
      leaf_lat_q <= 6'd0;
    end else begin
      event_q <= {ev_timeout, ev_dropped, ev_fetch, ev_leaf_fill, ev_leaf_hit, ev_result, ev_ray};
      leaf_lat_valid_q <= ev_leaf_lat_valid;
      leaf_lat_q <= ev_leaf_lat;
    end
  end

  // snapshot
  wire snap_seen = ~fabric_in_reset & (snap_req_sync ^ snap_ack);

  always @(posedge core_clk) begin
    if (!core_rst_n)
      snap_ack <= 1'b0;
    else if (fabric_in_reset)
      snap_ack <= 1'b0;
    else if (snap_seen)
      snap_ack <= snap_req_sync;
  end

  // counters RAYS to TIMEOUTS, then CYCLES
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_counter
      reg [31:0] count;
      reg [31:0] snapshot;
      wire count_enable;

      if (i < 7) begin : g_event
        assign count_enable = event_q[i];
      end else begin : g_cycles
        assign count_enable = 1'b1;
      end

      always @(posedge core_clk) begin
        if (!core_rst_n)
          count <= 32'd0;
        else if (count_enable)
          count <= count + 32'd1;
      end

      // no reset: a core reset must not move a snapshot that a fabric read may be taking, and the
      // slave reads zero until the first capture after the reset
      always @(posedge core_clk) begin
        if (snap_seen)
          snapshot <= count;
      end

      assign snap_counters[32 * i +: 32] = snapshot;
    end
  endgenerate

  // longest cached leaf update
  reg [5:0] leaf_lat_max;
  reg [5:0] leaf_lat_max_snapshot;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      leaf_lat_max <= 6'd0;
    else if (leaf_lat_valid_q && leaf_lat_q > leaf_lat_max)
      leaf_lat_max <= leaf_lat_q;
  end

  always @(posedge core_clk) begin
    if (snap_seen)
      leaf_lat_max_snapshot <= leaf_lat_max;
  end

  assign snap_counters[287:256] = {26'd0, leaf_lat_max_snapshot};

  // the held words must not move from a request toggle until the core has taken the load or let it
  // go, a fabric reset included. $past follows the raw request through the three synchronizer flops
  assert property (@(posedge core_clk)
    !((core_rst_n === 1'b1) && ($past(core_rst_n) === 1'b1)
      && (($past(cfg_req) !== $past(cfg_ack)) || ($past(cfg_req, 2) !== $past(cfg_ack))
          || ($past(cfg_req, 3) !== $past(cfg_ack)) || ($past(cfg_req, 4) !== $past(cfg_ack)))
      && ({cfg_held_base, cfg_held_timeout, cfg_held_flush, cfg_held_commit}
          !== $past({cfg_held_base, cfg_held_timeout, cfg_held_flush, cfg_held_commit}))))
    else $error("held configuration changed while the core could be loading it");

endmodule
