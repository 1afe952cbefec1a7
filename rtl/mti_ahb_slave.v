module mti_ahb_slave (
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hreadyout,
  output reg          ahb_hresp,

  output reg          cfg_req,
  output reg  [47:0]  cfg_held_base,
  output reg  [15:0]  cfg_held_timeout,
  output reg          cfg_held_flush,
  output reg          cfg_held_commit,
  input  wire         cfg_ack,

  output reg          snap_req,
  input  wire         snap_ack,
  input  wire [287:0] snap_counters,

  input  wire         core_reset_flag,
  input  wire         core_idle_flag,
  input  wire         core_cfg_valid
);

  localparam [4:0] REG_ID       = 5'd0;
  localparam [4:0] REG_CTRL     = 5'd1;
  localparam [4:0] REG_BASE_LO  = 5'd2;
  localparam [4:0] REG_BASE_HI  = 5'd3;
  localparam [4:0] REG_TIMEOUT  = 5'd4;
  localparam [4:0] REG_STATUS   = 5'd5;
  localparam [4:0] REG_SNAPSHOT = 5'd6;

  localparam [31:0] ID_VALUE = 32'h4D544931;
  localparam [15:0] TIMEOUT_RESET = 16'd4096;

  localparam [2:0] S_IDLE        = 3'd0;
  localparam [2:0] S_DONE        = 3'd1;
  localparam [2:0] S_WAIT        = 3'd2;
  localparam [2:0] S_ERROR_FIRST = 3'd3;
  localparam [2:0] S_ERROR_LAST  = 3'd4;

  // status from the core domain
  wire cfg_ack_sync;
  wire snap_ack_sync;
  wire core_in_reset;
  wire core_idle_sync;
  wire core_cfg_valid_sync;

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_cfg_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_snap_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_flag),
    .q     (core_in_reset)
  );

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_idle_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_idle_flag),
    .q     (core_idle_sync)
  );

  mti_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_cfg_valid_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_cfg_valid),
    .q     (core_cfg_valid_sync)
  );

  // address phase decode
  wire [9:0] word = ahb_haddr[11:2];
  wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire mapped = (ahb_haddr[1:0] == 2'b00) & (word <= 10'd16) & (word != 10'd7);
  wire read_only = (word == 10'd0) | (word == 10'd5) | (word >= 10'd8);
  wire access_error = (ahb_hsize != 3'b010) | ~mapped | (ahb_hwrite & read_only);
  wire cfg_address = (word == 10'd1) | (word == 10'd3) | (word == 10'd4);
  wire snap_address = (word == 10'd6);

  // data phase
  reg [2:0] state;
  reg       dp_write;
  reg [4:0] dp_index;

  wire dp_cfg_write = dp_write & ((dp_index == REG_CTRL) | (dp_index == REG_BASE_HI) | (dp_index == REG_TIMEOUT));
  wire dp_snap_write = dp_write & (dp_index == REG_SNAPSHOT);
  wire dp_counter_read = ~dp_write & (dp_index[4] | dp_index[3]);
  wire write_done = (state == S_DONE) & dp_write;

  // configuration and snapshot handshakes
  reg reload_armed;
  reg snapshot_taken;
  reg [31:0] base_lo;
  reg [47:0] committed_base;
  reg [15:0] timeout_value;

  wire cfg_pending = cfg_req ^ cfg_ack_sync;
  wire snap_pending = snap_req ^ snap_ack_sync;
  wire reload_due = reload_armed & ~core_in_reset & ~core_cfg_valid_sync;
  wire cfg_absorb = core_in_reset | reload_due;
  wire cfg_sends_load = (dp_index != REG_CTRL) | ahb_hwdata[0];
  wire cfg_send = write_done & dp_cfg_write & ~cfg_absorb & cfg_sends_load;
  wire reload_send = reload_due & ~cfg_pending & ~((state == S_DONE) & dp_cfg_write);
  wire snap_send = write_done & dp_snap_write & ~core_in_reset;
  wire cfg_busy_next = cfg_pending | cfg_send | reload_send;
  wire snap_busy_next = snap_pending | snap_send;
  wire read_capture = (state == S_WAIT) & ~dp_write & ~(dp_counter_read & snap_pending);

  // next data phase state
  wire ready_state = (state == S_IDLE) | (state == S_DONE) | (state == S_ERROR_LAST);
  reg [2:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      S_IDLE, S_DONE, S_ERROR_LAST: begin
        if (!transfer)
          state_next = S_IDLE;
        else if (access_error)
          state_next = S_ERROR_FIRST;
        else if (!ahb_hwrite)
          state_next = S_WAIT;
        else if (cfg_address & cfg_busy_next)
          state_next = S_WAIT;
        else if (snap_address & snap_busy_next)
          state_next = S_WAIT;
        else
          state_next = S_DONE;
      end
      S_WAIT: begin
        if (!dp_write && read_capture)
          state_next = S_DONE;
        else if (dp_cfg_write && !cfg_busy_next)
          state_next = S_DONE;
        else if (dp_snap_write && !snap_pending)
          state_next = S_DONE;
      end
      S_ERROR_FIRST: begin
        state_next = S_ERROR_LAST;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE) | (state_next == S_DONE) | (state_next == S_ERROR_LAST);
      ahb_hresp <= (state_next == S_ERROR_FIRST) | (state_next == S_ERROR_LAST);
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      dp_write <= 1'b0;
      dp_index <= 5'd0;
    end else if (ready_state && transfer) begin
      dp_write <= ahb_hwrite;
      dp_index <= word[4:0];
    end
  end

  // a counter read takes the snapshot at the end of its wait state, so the words must not move in it
  assert property (@(posedge fabric_clk)
    !((fabric_rst_n === 1'b1) && (read_capture === 1'b1) && (dp_counter_read === 1'b1)
      && (snap_counters !== $past(snap_counters))))
    else $error("counter snapshot changed while a read was taking it");

  // read data
  wire [3:0] counter_select = dp_index[3:0] - 4'd8;
  wire [31:0] counter_value = snap_counters[32 * counter_select +: 32];
  wire [3:0] status_value = {snap_pending, cfg_pending | reload_due, core_idle_sync, core_in_reset};
  reg [31:0] read_value;

  always @(*) begin
    case (dp_index)
      REG_ID:      read_value = ID_VALUE;
      REG_BASE_LO: read_value = base_lo;
      REG_BASE_HI: read_value = {16'd0, committed_base[47:32]};
      REG_TIMEOUT: read_value = {16'd0, timeout_value};
      REG_STATUS:  read_value = {28'd0, status_value};
      default:     read_value = (dp_counter_read & snapshot_taken) ? counter_value : 32'd0;
    endcase
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      ahb_hrdata <= 32'd0;
    else if (read_capture)
      ahb_hrdata <= read_value;
  end

  // register writes
  wire base_write = write_done & (dp_index == REG_BASE_HI);
  wire timeout_write = write_done & (dp_index == REG_TIMEOUT);
  wire [47:0] base_next = base_write ? {ahb_hwdata[15:0], base_lo} : committed_base;
  wire [15:0] timeout_next = timeout_write ? ahb_hwdata[15:0] : timeout_value;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      base_lo <= 32'd0;
      committed_base <= 48'd0;
      timeout_value <= TIMEOUT_RESET;
    end else begin
      if (write_done && dp_index == REG_BASE_LO)
        base_lo <= ahb_hwdata;
      committed_base <= base_next;
      timeout_value <= timeout_next;
    end
  end

  // the held copy is written only together with a request toggle and has no reset, so a load that
  // the core is taking never sees it move, a fabric reset included
  always @(posedge fabric_clk) begin
    if (fabric_rst_n && (cfg_send || reload_send)) begin
      cfg_held_base <= base_next;
      cfg_held_timeout <= timeout_next;
      cfg_held_flush <= cfg_send & (dp_index == REG_CTRL);
      cfg_held_commit <= reload_send | (dp_index == REG_BASE_HI);
    end
  end

  // counters read zero until the first snapshot after a reset of either domain
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      snapshot_taken <= 1'b0;
    else if (core_in_reset)
      snapshot_taken <= 1'b0;
    else if (snap_send)
      snapshot_taken <= 1'b1;
  end

  // request flops
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      cfg_req <= 1'b0;
    else if (core_in_reset)
      cfg_req <= 1'b0;
    else if (cfg_send || reload_send)
      cfg_req <= ~cfg_req;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      snap_req <= 1'b0;
    else if (core_in_reset)
      snap_req <= 1'b0;
    else if (snap_send)
      snap_req <= ~snap_req;
  end

  // reload after a core reset
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      reload_armed <= 1'b1;
    else if (core_in_reset)
      reload_armed <= 1'b1;
    else if (reload_send)
      reload_armed <= 1'b0;
  end

endmodule
