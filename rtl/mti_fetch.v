module mti_fetch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fabric_rst_sync_n,
  input  wire         test_mode,

  input  wire [47:0]  cfg_base,
  input  wire [15:0]  cfg_timeout,

  output wire         alloc_ready,
  output wire [2:0]   alloc_id,
  input  wire         alloc_valid,
  input  wire         alloc_miss,
  input  wire [25:0]  alloc_key,
  input  wire [4:0]   alloc_slot,

  input  wire         resolve_valid,
  input  wire [2:0]   resolve_id,
  input  wire         resolve_miss,

  input  wire         fill_start_valid,
  input  wire [2:0]   fill_start_id,

  output reg          fetch_req_valid,
  input  wire         fetch_req_ready,
  output reg  [47:0]  fetch_req_addr,

  input  wire         match_valid,
  input  wire [25:0]  match_key,
  output wire         match_found,
  output wire [2:0]   match_id,
  output wire [4:0]   match_slot,

  output wire         fetched_valid,
  output wire [4:0]   fetched_slot,
  output wire         timeout_valid,
  output wire [4:0]   timeout_slot,

  output wire         fetch_idle,

  output wire         ev_fetch,
  output wire         ev_dropped,
  output wire         ev_timeout
);

  localparam [2:0] FREE        = 3'd0;
  localparam [2:0] RESERVED    = 3'd1;
  localparam [2:0] WAITING     = 3'd2;
  localparam [2:0] ISSUED      = 3'd3;
  localparam [2:0] OUTSTANDING = 3'd4;
  localparam [2:0] FILLING     = 3'd5;

  reg [2:0]  state     [0:7];
  wire [25:0] entry_key [0:7];
  wire [4:0]  entry_slot[0:7];
  reg [15:0] wait_count[0:7];
  reg [7:0]  ahead     [0:7];
  reg [2:0]  request_id;

  integer i;
  integer j;

  reg [7:0] is_free;
  reg [7:0] is_waiting;
  reg [7:0] is_outstanding;
  reg [7:0] in_order;
  reg [7:0] expired;
  reg [7:0] key_match;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      is_free[i] = (state[i] == FREE);
      is_waiting[i] = (state[i] == WAITING);
      is_outstanding[i] = (state[i] == OUTSTANDING);
      in_order[i] = (state[i] == WAITING) | (state[i] == ISSUED) | (state[i] == OUTSTANDING);
      expired[i] = is_outstanding[i] & (cfg_timeout != 16'd0) & (wait_count[i] >= cfg_timeout);
      key_match[i] = is_outstanding[i] & (entry_key[i] == match_key);
    end
  end

  // lowest free entry, lowest expired entry
  reg [2:0] lowest_free;
  reg [2:0] lowest_expired;
  always @(*) begin
    lowest_free = 3'd0;
    lowest_expired = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (is_free[i])
        lowest_free = i[2:0];
      if (expired[i])
        lowest_expired = i[2:0];
    end
  end

  assign alloc_ready = |is_free;
  assign alloc_id = lowest_free;

  wire       timing_out = |expired;
  wire [7:0] expiring = timing_out ? (8'd1 << lowest_expired) : 8'd0;

  // oldest waiting entry and oldest outstanding entry with the returned key
  wire [7:0] candidates = key_match & ~expiring;
  reg  [7:0] oldest_waiting;
  reg  [7:0] oldest_match;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      oldest_waiting[i] = is_waiting[i] & ~|(ahead[i] & is_waiting);
      oldest_match[i] = candidates[i] & ~|(ahead[i] & candidates);
    end
  end

  reg [2:0] waiting_id;
  reg [2:0] found_id;
  always @(*) begin
    waiting_id = 3'd0;
    found_id = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (oldest_waiting[i])
        waiting_id = i[2:0];
      if (oldest_match[i])
        found_id = i[2:0];
    end
  end

  // requests accepted at the port and not yet answered by any return. no new request is loaded
  // from 254 on, so the one already in the request register still fits
  reg  [7:0] open_requests;
  wire       open_full = &open_requests[7:1];
  wire       request_due = (|is_waiting) & ~open_full;

  wire accepted = fetch_req_valid & fetch_req_ready;
  wire load_request = (~fetch_req_valid | fetch_req_ready) & request_due;
  wire take_return = match_valid & (|candidates);

  assign match_found = |candidates;
  assign match_id = found_id;
  assign match_slot = entry_slot[found_id];

  // one miss times out per cycle, and the expiring entry takes no return in that cycle
  assign timeout_valid = timing_out;
  assign timeout_slot = entry_slot[lowest_expired];
  assign fetched_valid = accepted;
  assign fetched_slot = entry_slot[request_id];

  assign ev_fetch = accepted;
  assign ev_dropped = match_valid & ~(|candidates);
  assign ev_timeout = timing_out;

  // a failed tag compare joins the miss order ahead of a pop in the same cycle
  wire       join_resolve = resolve_valid & resolve_miss;
  wire       join_alloc = alloc_valid & alloc_miss;
  wire [7:0] join_resolve_bit = join_resolve ? (8'd1 << resolve_id) : 8'd0;
  wire [7:0] join_alloc_bit = join_alloc ? (8'd1 << alloc_id) : 8'd0;

  // entry states for both values of fetch_req_ready, which arrives late in the cycle
  function [2:0] next_state;
    input [2:0] current;
    input [2:0] id;
    input       load;
    input       accept;
    begin
      if (alloc_valid && alloc_id == id)
        next_state = alloc_miss ? WAITING : RESERVED;
      else if (resolve_valid && resolve_id == id)
        next_state = resolve_miss ? WAITING : FREE;
      else if (fill_start_valid && fill_start_id == id)
        next_state = FREE;
      else if (expiring[id])
        next_state = FREE;
      else if (take_return && found_id == id)
        next_state = FILLING;
      else if (load && waiting_id == id)
        next_state = ISSUED;
      else if (accept && request_id == id)
        next_state = OUTSTANDING;
      else
        next_state = current;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (i = 0; i < 8; i = i + 1)
        state[i] <= FREE;
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_req_valid <= fetch_req_ready ? request_due : (fetch_req_valid | request_due);
      for (i = 0; i < 8; i = i + 1) begin
        if (fetch_req_ready)
          state[i] <= next_state(state[i], i[2:0], request_due, fetch_req_valid);
        else
          state[i] <= next_state(state[i], i[2:0], ~fetch_req_valid & request_due, 1'b0);
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (!is_outstanding[i])
        wait_count[i] <= 16'd0;
      else if (wait_count[i] != 16'hffff)
        wait_count[i] <= wait_count[i] + 16'd1;
      for (j = 0; j < 8; j = j + 1) begin
        if (join_resolve_bit[i])
          ahead[i][j] <= in_order[j];
        else if (join_alloc_bit[i])
          ahead[i][j] <= in_order[j] | join_resolve_bit[j];
        else if (join_resolve_bit[j] || join_alloc_bit[j])
          ahead[i][j] <= 1'b0;
      end
    end
  end

  // the count survives a core reset alone, so that the reload after it waits for the returns of
  // requests made before it. only both resets together, as at power-up, clear it, and a return
  // with nothing counted, which the integration rules forbid, leaves it at zero
  wire request_sent = accepted & rst_n;
  wire request_answered = match_valid & (open_requests != 8'd0);

  always @(posedge clk) begin
    if (!rst_n && !fabric_rst_sync_n)
      open_requests <= 8'd0;
    else if (request_sent && !request_answered)
      open_requests <= open_requests + 8'd1;
    else if (request_answered && !request_sent)
      open_requests <= open_requests - 8'd1;
  end

  assign fetch_idle = (open_requests == 8'd0);

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_entry
      wire entry_clock;
      reg [25:0] key_held;
      reg [4:0]  slot_held;

      mti_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (alloc_valid & (alloc_id == g)),
        .test_enable (test_mode),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        key_held <= alloc_key;
        slot_held <= alloc_slot;
      end

      assign entry_key[g] = key_held;
      assign entry_slot[g] = slot_held;
    end
  endgenerate

  // request register
  always @(posedge clk) begin
    if (load_request) begin
      request_id <= waiting_id;
      fetch_req_addr <= cfg_base + {16'd0, entry_key[waiting_id], 6'd0};
    end
  end

endmodule
