`timescale 1ns/1ps

module mti_tb;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.83;
  localparam int MAX_RAYS = 256;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_PARAMS = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h018;
  localparam logic [11:0] ADDR_RAYS = 12'h020;
  localparam logic [11:0] ADDR_RESULTS = 12'h024;
  localparam logic [11:0] ADDR_LEAF_HITS = 12'h028;
  localparam logic [11:0] ADDR_LEAF_FILLS = 12'h02C;
  localparam logic [11:0] ADDR_FETCHES = 12'h030;
  localparam logic [11:0] ADDR_DROPPED = 12'h034;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h038;
  localparam logic [11:0] ADDR_CYCLES = 12'h03C;
  localparam logic [11:0] ADDR_LEAF_LAT_MAX = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4D544931;

  localparam int FLAG_SERIAL = 1;
  localparam int FLAG_BASE_ONE = 2;
  localparam int FLAG_DURING_CHANGE = 4;
  localparam int FLAG_WINDOW = 8;

  localparam int STATUS_FETCHED = 94;
  localparam int STATUS_TIMED_OUT = 93;

  // clocks
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // design ports
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ray_valid = 1'b0;
  wire ray_ready;
  logic [191:0] ray_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [95:0] res_data;
  wire fetch_req_valid;
  logic fetch_req_ready = 1'b0;
  wire [47:0] fetch_req_addr;
  logic fetch_ret_valid = 1'b0;
  wire fetch_ret_ready;
  logic [511:0] fetch_ret_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [32:0] scan_in = '0;
  wire [32:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mti_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_ret_valid(fetch_ret_valid),
    .fetch_ret_ready(fetch_ret_ready),
    .fetch_ret_data(fetch_ret_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure reporting
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
  endfunction

  initial begin
    wait (errors >= 10);
    $error("BENCH FAIL: too many errors, stopping");
    $finish;
  end

  // random numbers, own generator so both simulators see one sequence
  logic [31:0] random_state = 32'h6b43a9b5;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // cycle counts and reset history
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  logic [3:0] core_pin_history = 4'b0000;
  logic core_checks_on = 1'b0;
  logic fabric_checks_on = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_pin_history <= {core_pin_history[2:0], core_rst_n};
  end

  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // the pin passes a two-flop synchronizer, so count the core in reset only
  // once the pin has been low for three edges, and near reset from the pin
  // falling until four edges after it rises
  wire core_in_reset = (core_pin_history[2:0] == 3'b000);
  wire core_near_reset = (core_pin_history != 4'b1111) || !core_rst_n;

  // port checks
  mti_tb_handshake_check #(.WIDTH(192), .DUT_IS_SOURCE(1'b0), .NAME("ray")) ray_check (
    .clk(core_clk), .enable(core_checks_on), .in_reset(core_in_reset), .near_reset(core_near_reset),
    .valid(ray_valid), .ready(ray_ready), .data(ray_data));

  mti_tb_handshake_check #(.WIDTH(96), .DUT_IS_SOURCE(1'b1), .NAME("result")) result_check (
    .clk(core_clk), .enable(core_checks_on), .in_reset(core_in_reset), .near_reset(core_near_reset),
    .valid(res_valid), .ready(res_ready), .data(res_data));

  mti_tb_handshake_check #(.WIDTH(48), .DUT_IS_SOURCE(1'b1), .NAME("fetch request")) request_check (
    .clk(core_clk), .enable(core_checks_on), .in_reset(core_in_reset), .near_reset(core_near_reset),
    .valid(fetch_req_valid), .ready(fetch_req_ready), .data(fetch_req_addr));

  mti_tb_handshake_check #(.WIDTH(512), .DUT_IS_SOURCE(1'b0), .NAME("fetch return")) return_check (
    .clk(core_clk), .enable(core_checks_on), .in_reset(core_in_reset), .near_reset(core_near_reset),
    .valid(fetch_ret_valid), .ready(fetch_ret_ready), .data(fetch_ret_data));

  // sampled port events
  logic ray_fire = 1'b0;
  logic [191:0] ray_fire_data = '0;
  logic [95:0] offer_value = '0;
  logic [95:0] offer_mask = '0;
  int offer_index = 0;
  logic [95:0] ray_fire_value = '0;
  logic [95:0] ray_fire_mask = '0;
  int ray_fire_index = 0;
  logic res_fire = 1'b0;
  logic [95:0] res_fire_data = '0;
  logic req_fire = 1'b0;
  logic [47:0] req_fire_addr = '0;
  logic ret_fire = 1'b0;
  logic ray_ready_sampled = 1'b0;

  // transfers count once the first reset has acted, since the ports are unknown or random before it
  always @(posedge core_clk) begin
    ray_fire <= core_checks_on && (ray_valid && ray_ready) === 1'b1;
    ray_fire_data <= ray_data;
    ray_fire_value <= offer_value;
    ray_fire_mask <= offer_mask;
    ray_fire_index <= offer_index;
    res_fire <= core_checks_on && (res_valid && res_ready) === 1'b1;
    res_fire_data <= res_data;
    req_fire <= core_checks_on && (fetch_req_valid && fetch_req_ready) === 1'b1;
    req_fire_addr <= fetch_req_addr;
    ret_fire <= core_checks_on && (fetch_ret_valid && fetch_ret_ready) === 1'b1;
    ray_ready_sampled <= ray_ready === 1'b1;
  end

  // test case files
  logic [192:0] case_rays [0:MAX_RAYS-1];
  logic [96:0] case_expect [0:MAX_RAYS-1];
  logic [8:0] case_steps [0:MAX_RAYS-1];
  logic [26:0] case_keys [0:MAX_BLOCKS-1];
  logic [512:0] case_blocks [0:MAX_BLOCKS-1];
  logic [32:0] case_params [0:MAX_PARAMS-1];
  int ray_count = 0;
  int block_count = 0;
  int phase_count = 0;
  logic [47:0] case_base [0:1];
  int case_timeout = 4096;
  int group_first [0:3];
  int group_size [0:3];
  int phase_first [0:15];
  int phase_size [0:15];
  int phase_flags [0:15];
  int expected_timeouts = 0;

  string case_root = "tests/cases";

  task automatic load_case(string name);
    string folder;
    int position;
    void'($value$plusargs("cases=%s", case_root));
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < MAX_RAYS; i++) begin
      case_rays[i] = {1'b1, 192'b0};
      case_expect[i] = {1'b1, 96'b0};
      case_steps[i] = {1'b1, 8'b0};
    end
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      case_keys[i] = {1'b1, 26'b0};
      case_blocks[i] = {1'b1, 512'b0};
    end
    for (int i = 0; i < MAX_PARAMS; i++) case_params[i] = {1'b1, 32'b0};
    $readmemh({folder, "rays.hex"}, case_rays);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "steps.hex"}, case_steps);
    $readmemh({folder, "leaf_keys.hex"}, case_keys);
    $readmemh({folder, "leaf_blocks.hex"}, case_blocks);
    $readmemh({folder, "params.hex"}, case_params);

    ray_count = 0;
    while (ray_count < MAX_RAYS && !case_rays[ray_count][192]) ray_count++;
    block_count = 0;
    while (block_count < MAX_BLOCKS && !case_keys[block_count][26]) block_count++;
    if (case_params[11][32]) fail($sformatf("case %s: params.hex is missing or short", name));
    if (case_params[0][31:0] != ray_count || ray_count == 0)
      fail($sformatf("case %s: %0d rays read, params say %0d", name, ray_count, case_params[0][31:0]));
    for (int i = 0; i < ray_count; i++) begin
      if (case_expect[i][96] || case_steps[i][8]) fail($sformatf("case %s: expect.hex or steps.hex is short", name));
      if (case_rays[i][7:0] != case_expect[i][7:0]) fail($sformatf("case %s: ray %0d and its record differ in tag", name, i));
    end

    phase_count = case_params[1][31:0];
    case_base[0] = {case_params[3][15:0], case_params[2][31:0]};
    case_base[1] = {case_params[5][15:0], case_params[4][31:0]};
    case_timeout = case_params[6][31:0];
    position = 0;
    for (int g = 0; g < 4; g++) begin
      group_first[g] = position;
      group_size[g] = case_params[7 + g][31:0];
      position += group_size[g];
    end
    if (position != block_count)
      fail($sformatf("case %s: %0d blocks read, params say %0d", name, block_count, position));
    for (int i = 0; i < block_count; i++)
      if (case_blocks[i][512] || case_blocks[i][25:0] != case_keys[i][25:0])
        fail($sformatf("case %s: block %0d does not carry its key", name, i));
    expected_timeouts = case_params[11][31:0];
    position = 0;
    for (int p = 0; p < phase_count; p++) begin
      phase_first[p] = position;
      phase_size[p] = case_params[12 + 2 * p][31:0];
      phase_flags[p] = case_params[13 + 2 * p][31:0];
      position += phase_size[p];
    end
    if (position != ray_count) fail($sformatf("case %s: phases hold %0d rays, not %0d", name, position, ray_count));
    $display("case %s: %0d rays in %0d phases, %0d blocks", name, ray_count, phase_count, block_count);
  endtask

  // fetch side: the L1 as memory, answering by address
  typedef struct packed {
    logic [63:0] due;
    logic [47:0] addr;
    logic [511:0] data;
    logic bogus;
  } fetch_return_t;

  logic [511:0] l1_memory [longint];
  bit l1_withheld [longint];
  fetch_return_t l1_queue [$];
  longint withheld_request_cycle [$];
  longint withheld_request_address [$];
  int l1_latency_min = 8;
  int l1_latency_max = 24;
  bit l1_reorder = 1'b0;
  bit l1_hold = 1'b0;
  int l1_corrupt_next = 0;
  int request_ready_percent = 100;
  int result_ready_percent = 100;
  bit return_busy = 1'b0;
  bit return_is_bogus = 1'b0;

  // counts since the last core reset, for the counter registers
  int rays_accepted = 0;
  int results_taken = 0;
  int fetches_accepted = 0;
  int returns_taken = 0;
  int bogus_taken = 0;
  int withheld_requests = 0;

  function automatic void l1_map(logic [47:0] base, int first, int count, bit withhold);
    for (int i = first; i < first + count; i++) begin
      logic [47:0] address;
      address = base + {case_keys[i][25:0], 6'b0};
      l1_memory[longint'(address)] = case_blocks[i][511:0];
      if (withhold) l1_withheld[longint'(address)] = 1'b1;
    end
  endfunction

  // a key that no ray of the case can request
  function automatic logic [25:0] unused_key(logic [25:0] key);
    logic [25:0] candidate;
    bit used;
    candidate = key;
    do begin
      candidate = candidate ^ {random_word()[19:0], 6'b0};
      used = 1'b0;
      for (int i = 0; i < block_count; i++) if (case_keys[i][25:0] == candidate) used = 1'b1;
    end while (used);
    return candidate;
  endfunction

  function automatic void l1_push(logic [47:0] addr, logic [511:0] data, longint delay, bit bogus);
    fetch_return_t entry;
    entry.due = core_cycle + delay;
    entry.addr = addr;
    entry.data = data;
    entry.bogus = bogus;
    l1_queue.push_back(entry);
  endfunction

  // answers every withheld request at once, ahead of the returns already queued
  function automatic int l1_answer_withheld();
    int count;
    count = withheld_request_address.size();
    while (withheld_request_address.size() > 0) begin
      fetch_return_t entry;
      entry.due = core_cycle;
      entry.addr = withheld_request_address[$];
      entry.data = l1_memory[withheld_request_address.pop_back()];
      entry.bogus = 1'b1;
      l1_queue.push_front(entry);
    end
    return count;
  endfunction

  // hit records by tag
  typedef struct packed {
    logic [95:0] value;
    logic [95:0] mask;
    logic [63:0] accept_cycle;
    logic [31:0] index;
  } pending_t;

  pending_t pending [0:255][$];
  int pending_count = 0;
  bit flush_pending = 1'b0;
  longint result_latency [0:MAX_RAYS-1];
  longint result_cycle [0:MAX_RAYS-1];
  bit window_open = 1'b0;
  longint timed_out_results = 0;

  function automatic string record_text(logic [95:0] record);
    return $sformatf("tag %0d hit %0d t %0d base %05h leaf %0d micro %0d b1 %0d b2 %0d status %03b",
      record[7:0], record[8], record[32:9], record[52:33], record[58:53], record[64:59],
      record[78:65], record[92:79], record[95:93]);
  endfunction

  bit trace = 1'b0;

  always @(negedge core_clk) begin
    if (trace) begin
      if (ray_fire) $display("%0t ray %0d tag %0d accepted", $realtime, ray_fire_index, ray_fire_data[7:0]);
      if (res_fire) $display("%0t record %s", $realtime, record_text(res_fire_data));
      if (req_fire) $display("%0t fetch request %012h", $realtime, req_fire_addr);
      if (ret_fire) $display("%0t fetch return key %07h", $realtime, fetch_ret_data[25:0]);
      if (core_cycle % 500 == 0)
        $display("%0t state: %0d rays pending, %0d returns queued, return offered %0d, fetch_ret_ready %b",
          $realtime, pending_count, l1_queue.size(), return_busy, fetch_ret_ready);
    end
    // ray accepted
    if (ray_fire) begin
      pending_t entry;
      entry.value = ray_fire_value;
      entry.mask = ray_fire_mask;
      entry.accept_cycle = core_cycle;
      entry.index = ray_fire_index;
      pending[ray_fire_data[7:0]].push_back(entry);
      pending_count++;
      rays_accepted++;
    end

    // hit record returned
    if (res_fire) begin
      int tag;
      int found;
      tag = res_fire_data[7:0];
      found = -1;
      for (int i = 0; i < pending[tag].size(); i++)
        if (found < 0 && ((res_fire_data ^ pending[tag][i].value) & pending[tag][i].mask) == '0) found = i;
      if (pending[tag].size() == 0) begin
        fail($sformatf("record for a ray not in flight: %s", record_text(res_fire_data)));
      end else if (found < 0) begin
        fail($sformatf("record mismatch for ray %0d\n  got      %s\n  expected %s", pending[tag][0].index,
          record_text(res_fire_data), record_text(pending[tag][0].value)));
        void'(pending[tag].pop_front());
        pending_count--;
      end else begin
        int index;
        index = pending[tag][found].index;
        result_latency[index] = core_cycle - longint'(pending[tag][found].accept_cycle);
        result_cycle[index] = core_cycle;
        pending[tag].delete(found);
        pending_count--;
      end
      if (res_fire_data[STATUS_TIMED_OUT]) timed_out_results++;
      results_taken++;
    end

    // fetch request accepted
    if (req_fire) begin
      longint address;
      address = longint'(req_fire_addr);
      fetches_accepted++;
      if (req_fire_addr[5:0] != 6'b0) begin
        fail($sformatf("fetch address %012h is not block aligned", req_fire_addr));
      end else if (!l1_memory.exists(address)) begin
        fail($sformatf("fetch of address %012h, which holds no leaf of this mesh", req_fire_addr));
      end else if (l1_withheld.exists(address)) begin
        withheld_requests++;
        withheld_request_cycle.push_back(core_cycle);
        withheld_request_address.push_back(address);
      end else begin
        if (l1_corrupt_next > 0) begin
          logic [511:0] bad;
          bad = l1_memory[address];
          bad[25:0] = unused_key(bad[25:0]);
          l1_push(req_fire_addr, bad, 1, 1'b1);
          l1_corrupt_next--;
        end
        l1_push(req_fire_addr, l1_memory[address], random_range(l1_latency_min, l1_latency_max), 1'b0);
      end
    end

    // fetch return taken
    if (ret_fire) begin
      if (!return_busy) fail("fetch return taken while none was offered");
      return_busy = 1'b0;
      returns_taken++;
      if (return_is_bogus) bogus_taken++;
    end

    // core reset drops every ray in flight
    if (flush_pending) begin
      for (int t = 0; t < 256; t++) pending[t].delete();
      pending_count = 0;
      flush_pending = 1'b0;
      clear_counts();
    end

    // offer the next return
    if (!return_busy && !l1_hold) begin
      int pick;
      pick = -1;
      for (int i = 0; i < l1_queue.size(); i++) begin
        if (l1_queue[i].due <= core_cycle) begin
          if (pick < 0) pick = i;
          else if (l1_reorder && random_word()[0]) pick = i;
        end
        if (!l1_reorder && pick >= 0) break;
      end
      if (pick >= 0) begin
        fetch_ret_data = l1_queue[pick].data;
        fetch_ret_valid = 1'b1;
        return_is_bogus = l1_queue[pick].bogus;
        return_busy = 1'b1;
        l1_queue.delete(pick);
      end
    end
    if (!return_busy) begin
      fetch_ret_valid = 1'b0;
      for (int i = 0; i < 512; i += 32) fetch_ret_data[i +: 32] = random_word();
    end

    // ready patterns
    fetch_req_ready = random_range(0, 99) < request_ready_percent;
    res_ready = random_range(0, 99) < result_ready_percent;
  end

  // control outputs never unknown once reset has acted
  always @(posedge core_clk) begin
    if (core_checks_on && !core_near_reset && $isunknown({ray_ready, res_valid, fetch_req_valid, fetch_ret_ready}))
      fail("unknown handshake output");
  end

  // AHB-Lite master
  logic hready_sampled = 1'b1;
  logic hresp_sampled = 1'b0;
  logic [31:0] hrdata_sampled = '0;

  always @(posedge fabric_clk) begin
    hready_sampled <= ahb_hreadyout;
    hresp_sampled <= ahb_hresp;
    hrdata_sampled <= ahb_hrdata;
  end

  logic bus_write [0:15];
  logic [11:0] bus_addr [0:15];
  logic [31:0] bus_wdata [0:15];
  logic [2:0] bus_size [0:15];
  logic [31:0] bus_rdata [0:15];
  logic bus_error [0:15];
  int bus_waits [0:15];

  function automatic void bus_set(int i, logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'b010);
    bus_write[i] = write;
    bus_addr[i] = addr;
    bus_wdata[i] = wdata;
    bus_size[i] = size;
  endfunction

  function automatic void bus_address_phase(int i);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = bus_addr[i];
    ahb_hwrite = bus_write[i];
    ahb_hsize = bus_size[i];
  endfunction

  function automatic void bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = random_word();
    ahb_hwrite = random_word()[0];
  endfunction

  // transfers 0 .. count-1 back to back, address phase of one beside the data phase of the last
  task automatic bus_run(int count, bit first_now = 1'b0);
    int next;
    int data;
    int stall;
    next = 0;
    data = -1;
    stall = 0;
    for (int i = 0; i < count; i++) bus_waits[i] = 0;
    if (!first_now) @(negedge fabric_clk);
    bus_address_phase(0);
    forever begin
      @(negedge fabric_clk);
      if (hready_sampled === 1'b1) begin
        if (data >= 0) begin
          bus_rdata[data] = hrdata_sampled;
          bus_error[data] = hresp_sampled;
        end
        data = (next < count) ? next : -1;
        if (next < count) next++;
        if (data < 0) begin
          bus_idle();
          break;
        end
        ahb_hwdata = bus_write[data] ? bus_wdata[data] : random_word();
        if (next < count) bus_address_phase(next);
        else bus_idle();
        stall = 0;
      end else begin
        if (data >= 0) bus_waits[data]++;
        stall++;
        if (stall > 20000) begin
          fail($sformatf("AHB transfer to %03h never completed", bus_addr[data < 0 ? next : data]));
          bus_idle();
          break;
        end
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] value);
    bus_set(0, 1'b1, addr, value);
    bus_run(1);
    if (bus_error[0]) fail($sformatf("AHB write of %03h got ERROR", addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] value);
    bus_set(0, 1'b0, addr, 0);
    bus_run(1);
    if (bus_error[0]) fail($sformatf("AHB read of %03h got ERROR", addr));
    value = bus_rdata[0];
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic ahb_expect_error(logic write, logic [11:0] addr, logic [2:0] size, string what);
    bus_set(0, write, addr, random_word(), size);
    bus_run(1);
    if (bus_error[0] !== 1'b1) fail($sformatf("%s: %s of %03h with size %0d got OKAY, expected ERROR",
      what, write ? "write" : "read", addr, size));
  endtask

  // AHB response rules
  logic bus_data_phase = 1'b0;
  logic bus_error_first = 1'b0;
  logic fabric_reset_before = 1'b1;

  always @(posedge fabric_clk) begin
    if (fabric_checks_on) begin
      if (fabric_rst_n !== 1'b1) begin
        if (fabric_reset_before && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("AHB slave not OKAY and ready while in reset");
      end else begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("AHB response unknown");
        if (!bus_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("AHB wait or ERROR with no transfer in its data phase");
        if (bus_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail("AHB ERROR response did not take its second cycle");
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !bus_error_first)
          fail("AHB ERROR response without its first cycle");
      end
    end
    bus_error_first <= (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0) && fabric_rst_n;
    fabric_reset_before <= fabric_rst_n !== 1'b1;
    if (fabric_rst_n !== 1'b1) bus_data_phase <= 1'b0;
    else if (ahb_hreadyout === 1'b1) bus_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // configuration helpers
  task automatic wait_config_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 400);
    if (status[2] !== 1'b0) fail("configuration transfer still pending after 400 polls");
  endtask

  task automatic program_config(logic [47:0] base, int timeout);
    ahb_write(ADDR_BASE_LO, base[31:0]);
    ahb_write(ADDR_BASE_HI, {16'b0, base[47:32]});
    ahb_write(ADDR_TIMEOUT, timeout);
    wait_config_done();
  endtask

  task automatic snapshot();
    ahb_write(ADDR_SNAPSHOT, 32'h1);
  endtask

  task automatic read_counter(logic [11:0] addr, output logic [31:0] value);
    ahb_read(addr, value);
  endtask

  task automatic expect_counter(logic [11:0] addr, longint expected, string name);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected[31:0]) fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // resets
  longint release_cycle = 0;

  task automatic reset_both();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(negedge fabric_clk);
    core_checks_on = 1'b1;
    fabric_checks_on = 1'b1;
    fabric_rst_n = 1'b1;
    #(0.37);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    clear_counts();
  endtask

  // both resets, then one released well before the other
  task automatic power_up(bit core_first, int gap_ns);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(negedge fabric_clk);
    core_checks_on = 1'b1;
    fabric_checks_on = 1'b1;
    if (core_first) begin
      #(0.37);
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      clear_counts();
      #(gap_ns);
      @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      #(gap_ns + 0.37);
      core_rst_n = 1'b1;
      release_cycle = core_cycle;
      clear_counts();
    end
    wait_ray_ready(200, core_first ? "power-up with the core released first" : "power-up with the fabric released first");
  endtask

  // the pin has just fallen: drop the rays in flight once the reset acts, then release
  task automatic hold_core_reset(int cycles);
    wait_core_cycles(4);
    flush_pending = 1'b1;
    wait_core_cycles(cycles - 4);
    #(0.41);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  // ray_ready rises on its own after a reset
  task automatic wait_ray_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!ray_ready_sampled && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!ray_ready_sampled) fail($sformatf("ray_ready still low %0d cycles after %s", limit, what));
  endtask

  function automatic void clear_counts();
    rays_accepted = 0;
    results_taken = 0;
    fetches_accepted = 0;
    returns_taken = 0;
    bogus_taken = 0;
    withheld_requests = 0;
    timed_out_results = 0;
  endfunction

  // rays
  bit stop_offers = 1'b0;

  task automatic offer_ray(int index, logic [95:0] value, logic [95:0] mask, int limit = 50000, bit stoppable = 1'b0);
    int waited;
    ray_data = case_rays[index][191:0];
    offer_value = value;
    offer_mask = mask;
    offer_index = index;
    ray_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!ray_fire && waited < limit && !(stoppable && stop_offers));
    if (!ray_fire && !(stoppable && stop_offers)) fail($sformatf("ray %0d not accepted within %0d cycles", index, limit));
    ray_valid = 1'b0;
    ray_data = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  endtask

  task automatic offer_case_ray(int index);
    offer_ray(index, case_expect[index][95:0], '1);
  endtask

  task automatic wait_results(int limit = 50000);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (pending_count > 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (pending_count > 0) fail($sformatf("%0d rays still without a record after %0d cycles", pending_count, limit));
  endtask

  task automatic wait_for_fetches(int count, string what);
    int waited;
    waited = 0;
    while (fetches_accepted < count && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (fetches_accepted < count) fail($sformatf("no fetch request %s", what));
  endtask

  task automatic run_phase(int p, int gap_percent = 0);
    for (int i = phase_first[p]; i < phase_first[p] + phase_size[p]; i++) begin
      offer_case_ray(i);
      if ((phase_flags[p] & FLAG_SERIAL) != 0) wait_results();
      else if (gap_percent > 0 && random_range(0, 99) < gap_percent) wait_core_cycles(random_range(1, 12));
    end
    wait_results();
  endtask

  task automatic run_case();
    for (int p = 0; p < phase_count; p++) run_phase(p);
  endtask

  // LEAF_LAT_MAX at the counter checks
  logic [31:0] leaf_latency_read = '0;
  int leaf_latency_reads = 0;
  int leaf_latency_worst = 0;

  task automatic check_traffic_counters(int expected_dropped, int expected_timeouts_now);
    snapshot();
    expect_counter(ADDR_RAYS, rays_accepted, "RAYS");
    expect_counter(ADDR_RESULTS, results_taken, "RESULTS");
    expect_counter(ADDR_FETCHES, fetches_accepted, "FETCHES");
    expect_counter(ADDR_DROPPED, expected_dropped, "DROPPED");
    expect_counter(ADDR_TIMEOUTS, expected_timeouts_now, "TIMEOUTS");
    expect_counter(ADDR_LEAF_FILLS, returns_taken - expected_dropped, "LEAF_FILLS");
    read_counter(ADDR_LEAF_LAT_MAX, leaf_latency_read);
    leaf_latency_reads++;
    if (leaf_latency_read > leaf_latency_worst) leaf_latency_worst = leaf_latency_read;
    if (leaf_latency_read > 32) fail($sformatf("LEAF_LAT_MAX reads %0d, above 32", leaf_latency_read));
  endtask

  // CYCLES, LEAF_HITS and LEAF_FILLS from one snapshot
  longint sample_cycles [$];
  longint sample_hits [$];
  longint sample_fills [$];

  task automatic sample_counters();
    bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
    bus_set(1, 1'b0, ADDR_CYCLES, 0);
    bus_set(2, 1'b0, ADDR_LEAF_HITS, 0);
    bus_set(3, 1'b0, ADDR_LEAF_FILLS, 0);
    bus_run(4);
    for (int i = 0; i < 4; i++) if (bus_error[i]) fail($sformatf("counter sample: transfer to %03h got ERROR", bus_addr[i]));
    sample_cycles.push_back(bus_rdata[1]);
    sample_hits.push_back(bus_rdata[2]);
    sample_fills.push_back(bus_rdata[3]);
  endtask

  task automatic start(logic [47:0] base, int timeout);
    reset_both();
    program_config(base, timeout);
  endtask

  // tests

  // The throughput window lies between two counter samples of the window phase. Samples within
  // the phase's first and last RAMP_LEAVES leaves, where the rays in flight build up and drain,
  // are left out.
  localparam int RAMP_LEAVES = 16;

  longint window_first_cycles = -1;
  longint window_last_cycles = -1;

  task automatic test_workload();
    real tests_per_cycle;
    longint window_start_ns;
    longint window_end_ns;
    int window_leaves;
    bit phase_done;
    int first;
    int last;
    load_case("sustained");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    start(case_base[0], case_timeout);
    for (int p = 0; p < phase_count; p++) begin
      if ((phase_flags[p] & FLAG_WINDOW) != 0) begin
        window_leaves = phase_size[p];
        sample_counters();
        window_open = 1'b1;
        window_start_ns = longint'($realtime);
        phase_done = 1'b0;
        fork
          begin
            run_phase(p);
            phase_done = 1'b1;
          end
          while (!phase_done) sample_counters();
        join
        window_end_ns = longint'($realtime);
        window_open = 1'b0;
      end else begin
        run_phase(p);
      end
    end

    // A window starts at most every fourth cycle and LEAF_HITS counts a cached leaf in its
    // cycle 1, so 4n cycles hold at most n leaves of 64 tests and the figure cannot exceed 16.
    // A span that is not a whole number of windows can hold one leaf more, so it is not used.
    first = -1;
    last = -1;
    for (int i = 1; i < sample_cycles.size(); i++) begin
      if (sample_hits[i] - sample_hits[0] < RAMP_LEAVES || sample_hits[i] - sample_hits[0] > window_leaves - RAMP_LEAVES)
        continue;
      for (int j = i + 1; j < sample_cycles.size(); j++) begin
        if (sample_hits[j] - sample_hits[0] > window_leaves - RAMP_LEAVES) break;
        if ((sample_cycles[j] - sample_cycles[i]) % 4 == 0
            && (first < 0 || sample_cycles[j] - sample_cycles[i] > sample_cycles[last] - sample_cycles[first])) begin
          first = i;
          last = j;
        end
      end
    end

    if (first < 0) begin
      fail($sformatf("no two of %0d counter samples in the steady state lie a whole number of windows apart",
        sample_cycles.size()));
      tests_per_cycle = 0.0;
    end else begin
      longint cycles;
      longint leaves;
      cycles = sample_cycles[last] - sample_cycles[first];
      leaves = sample_hits[last] - sample_hits[first];
      tests_per_cycle = 64.0 * leaves / real'(cycles);
      window_first_cycles = sample_cycles[first];
      window_last_cycles = sample_cycles[last];
      $display("throughput window: CYCLES %0d to %0d (%0d cycles), leaves %0d to %0d of %0d (%0d), samples %0d and %0d of %0d",
        sample_cycles[first], sample_cycles[last], cycles, sample_hits[first] - sample_hits[0],
        sample_hits[last] - sample_hits[0], window_leaves, leaves, first, last, sample_cycles.size());
      if (sample_fills[last] != sample_fills[first])
        fail($sformatf("%0d fills in the throughput window", sample_fills[last] - sample_fills[first]));
      if (4 * leaves > cycles) fail($sformatf("%0d cached leaves in %0d cycles, more than one per window", leaves, cycles));
    end
    $display("FIGURE tests_per_cycle %0.2f", tests_per_cycle);
    $display("FIGURE window_start_ns %0d", window_start_ns);
    $display("FIGURE window_end_ns %0d", window_end_ns);
    if (tests_per_cycle < 16.0) fail($sformatf("%0.2f tests per cycle, below 16", tests_per_cycle));

    check_traffic_counters(0, 0);
    if (leaf_latency_read == 0) fail("LEAF_LAT_MAX is zero after cached leaves");
    expect_counter(ADDR_LEAF_HITS, phase_size[phase_count - 1], "LEAF_HITS");
  endtask

  task automatic test_mixed();
    load_case("mixed");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    l1_latency_min = 6;
    l1_latency_max = 40;
    start(case_base[0], case_timeout);
    for (int p = 0; p < phase_count; p++) run_phase(p, 20);
    check_traffic_counters(0, 0);
  endtask

  task automatic test_backpressure();
    load_case("mixed");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    l1_latency_min = 2;
    l1_latency_max = 150;
    l1_reorder = 1'b1;
    start(case_base[0], case_timeout);
    request_ready_percent = 40;
    result_ready_percent = 30;
    for (int p = 0; p < phase_count; p++) run_phase(p, 10);
    request_ready_percent = 100;
    result_ready_percent = 100;
    check_traffic_counters(0, 0);
  endtask

  task automatic test_fetch();
    int spurious_sent;
    int late_sent;
    int corrupted;
    load_case("timeout");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    l1_map(case_base[0], group_first[2], group_size[2], 1'b1);
    l1_latency_min = 3;
    l1_latency_max = 60;
    l1_reorder = 1'b1;
    start(case_base[0], case_timeout);
    l1_corrupt_next = 2;
    spurious_sent = 0;
    fork
      run_case();
      begin
        // unrequested blocks while the rays run
        for (int i = 0; i < group_size[3]; i++) begin
          wait_core_cycles(random_range(10, 60));
          l1_push(case_base[0] + {case_keys[group_first[3] + i][25:0], 6'b0},
            case_blocks[group_first[3] + i][511:0], 0, 1'b1);
          spurious_sent++;
        end
      end
    join
    wait_core_cycles(20);
    while (l1_queue.size() > 0 || return_busy) @(negedge core_clk);
    corrupted = 2 - l1_corrupt_next;
    if (corrupted != 2) fail("fewer requests than corrupted returns planned");
    if (withheld_requests != expected_timeouts)
      fail($sformatf("%0d requests for withheld blocks, expected %0d", withheld_requests, expected_timeouts));
    if (timed_out_results == 0) fail("no record with the time-out status");
    for (int i = 0; i < ray_count; i++)
      if (case_expect[i][STATUS_TIMED_OUT] && withheld_request_cycle.size() > 0
          && result_cycle[i] < withheld_request_cycle[0] + case_timeout)
        fail($sformatf("ray %0d timed out %0d cycles after the first withheld request, TIMEOUT is %0d",
          i, result_cycle[i] - withheld_request_cycle[0], case_timeout));
    $display("fetch: %0d requests, %0d withheld, %0d spurious and %0d corrupted returns, %0d records timed out",
      fetches_accepted, withheld_requests, spurious_sent, corrupted, timed_out_results);
    check_traffic_counters(spurious_sent + corrupted, expected_timeouts);

    // withheld blocks arriving late match nothing
    late_sent = 0;
    for (int i = 0; i < group_size[2]; i++) begin
      l1_push(case_base[0] + {case_keys[group_first[2] + i][25:0], 6'b0},
        case_blocks[group_first[2] + i][511:0], 0, 1'b1);
      late_sent++;
    end
    while (l1_queue.size() > 0 || return_busy) @(negedge core_clk);
    wait_core_cycles(10);
    check_traffic_counters(spurious_sent + corrupted + late_sent, expected_timeouts);
  endtask

  task automatic test_tmax();
    load_case("tmax_edge");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    start(case_base[0], case_timeout);
    run_case();
    check_traffic_counters(0, 0);

    // corners just off a step of x or y, at another base with a clear cache
    load_case("rounding");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    program_config(case_base[0], case_timeout);
    flush_cache();
    run_case();
    check_traffic_counters(0, 0);
  endtask

  task automatic test_steps();
    longint offset;
    int lone;
    int distinct;
    int first_steps;
    load_case("step_spacing");
    start(case_base[0], case_timeout);
    lone = 0;
    distinct = 0;
    for (int i = 0; i < ray_count; i++) begin
      offer_case_ray(i);
      wait_results();
      wait_core_cycles(20);
    end
    if (fetches_accepted != 0) fail($sformatf("%0d fetches for rays that pop no leaf", fetches_accepted));
    for (int i = 0; i < ray_count; i++) begin
      longint here;
      here = result_latency[i] - 6 * longint'(case_steps[i][7:0]);
      $display("steps: ray %0d, %0d node steps, latency %0d cycles", i, case_steps[i][7:0], result_latency[i]);
      if (i == 0) begin
        offset = here;
        first_steps = case_steps[i][7:0];
      end else if (here != offset) begin
        fail($sformatf("ray %0d: latency %0d with %0d node steps; ray 0 took %0d with %0d, so 6 cycles a step is broken",
          i, result_latency[i], case_steps[i][7:0], result_latency[0], case_steps[0][7:0]));
      end
      if (case_steps[i][7:0] != first_steps) distinct++;
    end
    if (ray_count < 2 || distinct == 0) fail("step_spacing case has no two rays with different step counts");
    check_traffic_counters(0, 0);
  endtask

  // control of the depth-0 status bit, which the bench knows for its own sequences
  function automatic logic [95:0] with_fetched(int index, bit fetched);
    logic [95:0] record;
    record = case_expect[index][95:0];
    record[STATUS_FETCHED] = fetched;
    return record;
  endfunction

  function automatic logic [95:0] fetched_unknown();
    logic [95:0] mask;
    mask = '1;
    mask[STATUS_FETCHED] = 1'b0;
    return mask;
  endfunction

  // a depth-0 ray whose only leaf timed out
  function automatic logic [95:0] leaf_lost(int index);
    logic [95:0] record;
    record = '0;
    record[7:0] = case_expect[index][7:0];
    record[52:33] = case_expect[index][52:33];
    record[STATUS_TIMED_OUT] = 1'b1;
    record[STATUS_FETCHED] = 1'b1;
    record[95] = case_expect[index][95];
    return record;
  endfunction

  // a hit proves that the ray popped its leaf
  function automatic int find_ray(int depth, logic [19:0] base, int skip = -1);
    for (int i = 0; i < ray_count; i++)
      if (case_rays[i][29:28] == depth && case_rays[i][27:8] == base && case_expect[i][8] && i != skip) return i;
    return -1;
  endfunction

  task automatic flush_cache();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_config_done();
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    longint write_cycle;
    int probe;
    int fetches_before;
    load_case("mixed");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    reset_both();

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, "reset");
    ahb_expect(ADDR_CTRL, 0, "reset");
    ahb_expect(ADDR_BASE_LO, 0, "reset");
    ahb_expect(ADDR_BASE_HI, 0, "reset");
    ahb_expect(ADDR_TIMEOUT, 4096, "reset");
    for (logic [11:0] a = ADDR_RAYS; a <= ADDR_LEAF_LAT_MAX; a += 4) ahb_expect(a, 0, "reset");
    wait_config_done();
    ahb_expect(ADDR_STATUS, 32'h2, "after the first load");

    // ERROR responses
    ahb_expect_error(1'b0, 12'h01C, 3'b010, "unmapped");
    ahb_expect_error(1'b1, 12'h01C, 3'b010, "unmapped");
    ahb_expect_error(1'b0, 12'h044, 3'b010, "unmapped");
    ahb_expect_error(1'b0, 12'hFFC, 3'b010, "unmapped");
    ahb_expect_error(1'b0, 12'h00A, 3'b010, "unaligned");
    ahb_expect_error(1'b1, ADDR_ID, 3'b010, "read-only");
    ahb_expect_error(1'b1, ADDR_STATUS, 3'b010, "read-only");
    for (logic [11:0] a = ADDR_RAYS; a <= ADDR_LEAF_LAT_MAX; a += 4) ahb_expect_error(1'b1, a, 3'b010, "read-only");
    ahb_expect_error(1'b1, ADDR_BASE_LO, 3'b000, "byte size");
    ahb_expect_error(1'b1, ADDR_BASE_LO, 3'b001, "halfword size");
    ahb_expect_error(1'b0, ADDR_ID, 3'b001, "halfword size");
    ahb_expect_error(1'b0, ADDR_ID, 3'b011, "doubleword size");
    ahb_expect(ADDR_BASE_LO, 0, "after refused writes");

    // an ERROR transfer followed back to back by a good one
    bus_set(0, 1'b0, 12'h01C, 0);
    bus_set(1, 1'b0, ADDR_ID, 0);
    bus_run(2);
    if (bus_error[0] !== 1'b1 || bus_error[1] !== 1'b0 || bus_rdata[1] !== ID_VALUE)
      fail("transfer after an ERROR response went wrong");

    // writable registers
    ahb_write(ADDR_BASE_LO, 32'hA5A55A40);
    ahb_expect(ADDR_BASE_LO, 32'hA5A55A40, "BASE_LO");
    ahb_write(ADDR_BASE_LO, case_base[0][31:0]);
    ahb_expect(ADDR_BASE_LO, case_base[0][31:0], "BASE_LO");
    ahb_write(ADDR_TIMEOUT, 32'h0000BEEF);
    ahb_expect(ADDR_TIMEOUT, 32'h0000BEEF, "TIMEOUT");
    wait_config_done();

    // a configuration write while the previous one is unacknowledged waits
    bus_set(0, 1'b1, ADDR_TIMEOUT, case_timeout);
    bus_set(1, 1'b1, ADDR_BASE_HI, {16'b0, case_base[0][47:32]});
    bus_set(2, 1'b0, ADDR_STATUS, 0);
    bus_run(3);
    if (bus_error[0] || bus_error[1] || bus_error[2]) fail("back-to-back configuration writes got ERROR");
    if (bus_waits[0] != 0) fail("the first configuration write waited");
    if (bus_waits[1] == 0) fail("the second configuration write did not wait for the acknowledge");
    if (bus_rdata[2][2] !== 1'b1) fail("STATUS shows no transfer pending right after a configuration write");
    wait_config_done();
    ahb_expect(ADDR_BASE_HI, {16'b0, case_base[0][47:32]}, "BASE_HI");
    ahb_expect(ADDR_TIMEOUT, case_timeout, "TIMEOUT");

    // traffic, then the counters
    run_phase(0);
    write_cycle = core_cycle;
    snapshot();
    expect_counter(ADDR_RAYS, rays_accepted, "RAYS");
    expect_counter(ADDR_RESULTS, results_taken, "RESULTS");
    expect_counter(ADDR_FETCHES, fetches_accepted, "FETCHES");
    expect_counter(ADDR_LEAF_FILLS, returns_taken, "LEAF_FILLS");
    expect_counter(ADDR_DROPPED, 0, "DROPPED");
    expect_counter(ADDR_TIMEOUTS, 0, "TIMEOUTS");
    ahb_read(ADDR_CYCLES, value);
    if (value < write_cycle - release_cycle - 4 || value > core_cycle - release_cycle)
      fail($sformatf("CYCLES reads %0d, expected between %0d and %0d", value, write_cycle - release_cycle - 4, core_cycle - release_cycle));

    // counters hold the last snapshot
    probe = -1;
    for (int i = 0; i < ray_count && probe < 0; i++) if (case_rays[i][29:28] == 0) probe = find_ray(0, case_rays[i][27:8]);
    if (probe < 0) fail("mixed case has no depth-0 ray with a hit");
    offer_ray(probe, case_expect[probe][95:0], fetched_unknown());
    wait_results();
    snapshot();
    ahb_read(ADDR_LEAF_HITS, hits_before);
    offer_ray(probe, with_fetched(probe, 1'b0), '1);
    wait_results();
    expect_counter(ADDR_RAYS, rays_accepted - 1, "RAYS before a new snapshot");

    // a counter read waits for the snapshot it follows
    bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
    bus_set(1, 1'b0, ADDR_RAYS, 0);
    bus_run(2);
    if (bus_waits[1] == 0) fail("counter read right after SNAPSHOT did not wait");
    if (bus_rdata[1] !== rays_accepted) fail($sformatf("RAYS after SNAPSHOT reads %0d, expected %0d", bus_rdata[1], rays_accepted));
    ahb_read(ADDR_LEAF_HITS, hits_after);
    if (hits_after != hits_before + 1) fail($sformatf("LEAF_HITS went from %0d to %0d over one cached leaf", hits_before, hits_after));
    bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
    bus_set(1, 1'b0, ADDR_STATUS, 0);
    bus_run(2);
    if (bus_rdata[1][3] !== 1'b1) fail("STATUS shows no snapshot pending right after SNAPSHOT");

    // busy status while a fetch is withheld
    flush_cache();
    l1_hold = 1'b1;
    fetches_before = fetches_accepted;
    fork
      offer_ray(probe, with_fetched(probe, 1'b1), '1);
      begin
        wait_for_fetches(fetches_before + 1, "after FLUSH for a leaf that was cached");
        wait_core_cycles(10);
        ahb_read(ADDR_STATUS, value);
        if (value[1] !== 1'b0) fail("STATUS shows the core idle with a ray in flight");
        l1_hold = 1'b0;
      end
    join
    wait_results();
    wait_core_cycles(10);
    ahb_expect(ADDR_STATUS, 32'h2, "idle again");
    check_traffic_counters(0, 0);
  endtask

  task automatic test_base();
    longint write_cycle;
    int first_new;
    longint first_high;
    longint last_old;
    load_case("two_bases");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    l1_map(case_base[1], group_first[1], group_size[1], 1'b0);
    if (phase_count != 2 || (phase_flags[1] & FLAG_BASE_ONE) == 0 || (phase_flags[1] & FLAG_DURING_CHANGE) == 0)
      fail("two_bases case is not a base change");
    start(case_base[0], case_timeout);

    // old mesh in flight, returns held so the rays stay there
    l1_hold = 1'b1;
    for (int i = phase_first[0]; i < phase_first[0] + phase_size[0]; i++) offer_case_ray(i);
    ahb_write(ADDR_BASE_LO, case_base[1][31:0]);
    ahb_write(ADDR_BASE_HI, {16'b0, case_base[1][47:32]});
    write_cycle = core_cycle;
    wait_core_cycles(12);
    if (results_taken >= phase_size[0]) fail("old-mesh rays finished before the base change was seen");

    // the first ray of the new mesh waits for idle; records may still sit in
    // the four-entry result queue once the core is idle
    first_new = phase_first[1];
    first_high = -1;
    fork
      offer_case_ray(first_new);
      begin
        wait_core_cycles(40);
        l1_hold = 1'b0;
      end
      begin
        while (results_taken < phase_size[0]) begin
          @(negedge core_clk);
          if (ray_ready_sampled && first_high < 0) first_high = core_cycle;
        end
      end
    join
    last_old = 0;
    for (int i = phase_first[0]; i < phase_first[0] + phase_size[0]; i++)
      if (result_cycle[i] > last_old) last_old = result_cycle[i];
    if (first_high >= 0 && first_high < last_old - 4)
      fail($sformatf("ray_ready rose at cycle %0d, old-mesh rays ran until %0d", first_high, last_old));
    wait_results();
    for (int i = first_new + 1; i < phase_first[1] + phase_size[1]; i++) offer_case_ray(i);
    wait_results();
    ahb_expect(ADDR_BASE_LO, case_base[1][31:0], "after the base change");
    ahb_expect(ADDR_BASE_HI, {16'b0, case_base[1][47:32]}, "after the base change");
    check_traffic_counters(0, 0);

    late_return(1'b0, case_base[1]);
  endtask

  // a block of the old mesh that comes back after the base has changed, its miss either timed out
  // or dropped by a core reset, must not fill the new mesh's miss of the same key
  task automatic late_return(bit across_reset, logic [47:0] new_base);
    int old_ray;
    int new_ray;
    int late;
    int fetches_before;
    logic [47:0] old_base;
    old_ray = -1;
    new_ray = -1;
    for (int i = phase_first[0]; i < phase_first[0] + phase_size[0] && new_ray < 0; i++)
      if (case_rays[i][29:28] == 1 && case_expect[i][8])
        for (int j = phase_first[1]; j < phase_first[1] + phase_size[1]; j++)
          if (case_rays[j][191:8] == case_rays[i][191:8] && case_expect[j][8]
              && case_expect[j][92:9] != case_expect[i][92:9]) begin
            old_ray = i;
            new_ray = j;
          end
    if (new_ray < 0) fail("two_bases case has no depth-1 ray that hits both meshes differently");
    old_base = case_base[0];
    l1_memory.delete();
    l1_withheld.delete();
    withheld_request_address.delete();
    l1_map(old_base, group_first[0], group_size[0], 1'b0);
    l1_map(new_base, group_first[1], group_size[1], 1'b0);
    for (int i = group_first[0]; i < group_first[0] + group_size[0]; i++)
      if (case_keys[i][25:6] == case_rays[old_ray][27:8])
        l1_withheld[longint'(old_base + {case_keys[i][25:0], 6'b0})] = 1'b1;
    start(old_base, across_reset ? case_timeout : 300);

    // the old mesh's leaves are withheld
    if (across_reset) begin
      offer_ray(old_ray, leaf_lost(old_ray), '1);
      wait_core_cycles(60);
      core_rst_n = 1'b0;
      wait_core_cycles(16);
      ahb_write(ADDR_BASE_LO, new_base[31:0]);
      ahb_write(ADDR_BASE_HI, {16'b0, new_base[47:32]});
      hold_core_reset(40);
    end else begin
      offer_ray(old_ray, leaf_lost(old_ray), '1);
      wait_results();
      ahb_write(ADDR_BASE_LO, new_base[31:0]);
      ahb_write(ADDR_BASE_HI, {16'b0, new_base[47:32]});
      wait_config_done();
    end
    if (withheld_request_address.size() == 0) fail("bench: no request of the old mesh was withheld");

    // the new mesh's returns wait behind the late ones
    l1_hold = 1'b1;
    fetches_before = fetches_accepted;
    fork
      offer_ray(new_ray, with_fetched(new_ray, 1'b1), '1);
      begin
        int waited;
        waited = 0;
        while (fetches_accepted == fetches_before && waited < 200) begin
          @(negedge core_clk);
          waited++;
        end
        wait_core_cycles(20);
        late = l1_answer_withheld();
        l1_hold = 1'b0;
      end
    join
    wait_results();
    while (l1_queue.size() > 0 || return_busy) @(negedge core_clk);
    wait_core_cycles(10);
    l1_withheld.delete();
    $display("late returns: %0d blocks of the old mesh, %0s, new base %012h", late,
      across_reset ? "across a core reset" : "after their time-out", new_base);
    check_traffic_counters(late, across_reset ? 0 : late);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int stale;
    int full_cycles;
    load_case("mixed");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    l1_latency_min = 10;
    l1_latency_max = 40;
    power_up(1'b0, 200);
    program_config(case_base[0], case_timeout);
    run_phase(0);

    // reset in mid-traffic with every slot full: returns are held, so the deep rays stall at a
    // leaf with their stacks as far down as their traversal took them
    l1_hold = 1'b1;
    fork
      begin
        for (int i = phase_first[1]; i < phase_first[1] + phase_size[1] && !stop_offers; i++)
          if (case_rays[i][29:28] >= 2 && case_expect[i][8])
            offer_ray(i, case_expect[i][95:0], '1, 50000, 1'b1);
        if (!stop_offers) fail("bench: deep rays of the mixed case never filled every slot");
      end
      begin
        full_cycles = 0;
        while (full_cycles < 400 || l1_queue.size() == 0) begin
          @(negedge core_clk);
          full_cycles = (ray_valid && !ray_ready_sampled) ? full_cycles + 1 : 0;
        end
        #(0.29);
        core_rst_n = 1'b0;
        stop_offers = 1'b1;
      end
    join
    wait_core_cycles(4);
    if (!core_in_reset) fail("bench: core not seen in reset");
    flush_pending = 1'b1;
    l1_hold = 1'b0;
    foreach (l1_queue[i]) begin
      l1_queue[i].due = core_cycle;
      l1_queue[i].bogus = 1'b1;
    end
    stale = l1_queue.size() + (return_busy ? 1 : 0);
    if (return_busy) return_is_bogus = 1'b1;
    $display("core reset with %0d rays in flight and %0d fetch returns queued", pending_count, stale);
    @(negedge core_clk);
    stop_offers = 1'b0;

    // status and counter reads while the core is in reset and as it leaves it
    fork
      offer_case_ray(0);
      begin
        repeat (3) @(negedge fabric_clk);
        ahb_read(ADDR_STATUS, value);
        if (value[0] !== 1'b1) fail("STATUS does not show the core in reset");
        bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
        bus_set(1, 1'b0, ADDR_RAYS, 0);
        bus_run(2);
        if (bus_error[1] || bus_rdata[1] !== 0) fail($sformatf("RAYS read in reset gives %0d", bus_rdata[1]));
        wait (core_rst_n === 1'b1);
        bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
        bus_set(1, 1'b0, ADDR_RAYS, 0);
        bus_set(2, 1'b0, ADDR_CYCLES, 0);
        bus_run(3);
        if (bus_error[1] || bus_rdata[1] !== 0) fail($sformatf("RAYS read as the reset ends gives %0d", bus_rdata[1]));
        if (bus_error[2] || bus_rdata[2] > 100) fail($sformatf("CYCLES read as the reset ends gives %0d", bus_rdata[2]));
      end
      begin
        wait_core_cycles(30);
        #(0.41);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
      end
    join
    while (bogus_taken < stale && fetches_accepted == 0) @(negedge core_clk);
    if (bogus_taken != stale) fail($sformatf("%0d of %0d stale returns taken before the first new fetch request", bogus_taken, stale));

    // the rest after the reset, against a cold cache
    for (int i = 1; i < phase_size[0]; i++) begin
      offer_case_ray(i);
      wait_results();
    end
    run_phase(1, 10);
    check_traffic_counters(bogus_taken, 0);

    core_reset_during_read();
    bus_while_core_in_reset();
    run_phase(0);
    check_traffic_counters(0, 0);
    core_reset_with_load_waiting();

    load_case("two_bases");
    late_return(1'b1, case_base[1]);
    late_return(1'b1, 48'h0);
  endtask

  // a core reset while a base change waits for idle: the reload after it must carry the new base
  task automatic core_reset_with_load_waiting();
    int probe;
    int stale;
    logic [47:0] new_base;
    probe = -1;
    for (int i = 0; i < ray_count && probe < 0; i++) if (case_rays[i][29:28] == 0) probe = find_ray(0, case_rays[i][27:8]);
    if (probe < 0) fail("mixed case has no depth-0 ray with a hit");
    new_base = case_base[0] + 48'h0000_4000_0000;
    l1_map(new_base, group_first[0], group_size[0], 1'b0);

    // a ray in flight on a held fetch, and the base change behind it
    flush_cache();
    l1_hold = 1'b1;
    offer_ray(probe, with_fetched(probe, 1'b1), '1);
    ahb_write(ADDR_BASE_LO, new_base[31:0]);
    ahb_write(ADDR_BASE_HI, {16'b0, new_base[47:32]});
    wait_config_done();
    core_rst_n = 1'b0;
    wait_core_cycles(8);
    l1_hold = 1'b0;
    foreach (l1_queue[i]) begin
      l1_queue[i].due = core_cycle;
      l1_queue[i].bogus = 1'b1;
    end
    stale = l1_queue.size();
    if (stale == 0) fail("bench: no fetch held at the core reset");
    hold_core_reset(40);

    // the first ray after the reset fetches from the new base, or the L1 fails it
    offer_ray(probe, with_fetched(probe, 1'b1), '1);
    wait_results();
    while (l1_queue.size() > 0 || return_busy) @(negedge core_clk);
    wait_core_cycles(10);
    check_traffic_counters(stale, 0);
  endtask

  // a core reset that acts in the wait state of a counter read
  task automatic core_reset_during_read();
    logic [31:0] last_snapshot;
    snapshot();
    ahb_read(ADDR_RAYS, last_snapshot);
    if (last_snapshot == 0) fail("bench: no ray counted before the read that meets the core reset");

    // the synchronized reset acts at the third core edge after the pin falls, inside the wait state
    @(negedge fabric_clk);
    core_rst_n = 1'b0;
    bus_set(0, 1'b0, ADDR_RAYS, 0);
    bus_run(1, 1'b1);
    if (bus_error[0] || (bus_rdata[0] !== last_snapshot && bus_rdata[0] !== 0))
      fail($sformatf("RAYS read as the core reset acts gives %08h, neither the snapshot %08h nor zero",
        bus_rdata[0], last_snapshot));
    $display("core reset during a counter read: RAYS reads %0d, the snapshot held %0d", bus_rdata[0], last_snapshot);
    hold_core_reset(30);
    wait_ray_ready(200, "a core reset during a counter read");
  endtask

  function automatic void check_bus_waits(int count, string what);
    int longest;
    longest = 0;
    for (int i = 0; i < count; i++) begin
      if (bus_error[i]) fail($sformatf("%s: transfer %0d to %03h got ERROR", what, i, bus_addr[i]));
      if (bus_waits[i] > 8)
        fail($sformatf("%s: transfer %0d to %03h waited %0d cycles", what, i, bus_addr[i], bus_waits[i]));
      if (bus_waits[i] > longest) longest = bus_waits[i];
    end
    $display("%s: %0d transfers, the longest waited %0d cycles", what, count, longest);
  endfunction

  // the pin falls just after the first transfer is taken, before the core can acknowledge it
  task automatic run_into_core_reset(int count, string what);
    @(negedge fabric_clk);
    fork
      bus_run(count, 1'b1);
      begin
        @(posedge fabric_clk);
        #(0.2);
        core_rst_n = 1'b0;
      end
    join
    check_bus_waits(count, what);
    hold_core_reset(40);
    wait_ray_ready(200, what);
  endtask

  // the bus never waits long on a core in reset
  task automatic bus_while_core_in_reset();
    bus_set(0, 1'b1, ADDR_SNAPSHOT, 1);
    bus_set(1, 1'b0, ADDR_RAYS, 0);
    run_into_core_reset(2, "a counter read as the core reset falls");
    if (bus_rdata[1] !== 0) fail($sformatf("RAYS read behind a SNAPSHOT cut by the core reset gives %0d", bus_rdata[1]));
    bus_set(0, 1'b1, ADDR_TIMEOUT, case_timeout);
    bus_set(1, 1'b1, ADDR_BASE_HI, {16'b0, case_base[0][47:32]});
    run_into_core_reset(2, "a configuration write as the core reset falls");

    // every kind of transfer while the core is held in reset
    core_rst_n = 1'b0;
    wait_core_cycles(40);
    bus_set(0, 1'b1, ADDR_TIMEOUT, 777);
    bus_set(1, 1'b1, ADDR_BASE_HI, {16'b0, case_base[0][47:32]});
    bus_set(2, 1'b1, ADDR_SNAPSHOT, 1);
    bus_set(3, 1'b0, ADDR_RAYS, 0);
    bus_run(4);
    check_bus_waits(4, "transfers with the core held in reset");
    if (bus_rdata[3] !== 0) fail($sformatf("RAYS read with the core held in reset gives %0d", bus_rdata[3]));
    hold_core_reset(500);
    wait_ray_ready(200, "a long core reset");
    ahb_expect(ADDR_TIMEOUT, 777, "after a write with the core held in reset");
    ahb_write(ADDR_TIMEOUT, case_timeout);
    wait_config_done();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int in_flight;
    int kept;
    int lost;
    int requests_before;
    logic [47:0] lost_address;
    load_case("mixed");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    power_up(1'b1, 200);
    program_config(case_base[0], 1000);
    run_phase(0);
    fork
      run_phase(1, 10);
      begin
        while (rays_accepted < phase_first[1] + 30) @(negedge core_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        in_flight = pending_count;
        $display("fabric reset with %0d rays in flight", in_flight);
        repeat (10) @(negedge fabric_clk);

        // first transfer in the first cycle after the release
        fabric_rst_n = 1'b1;
        bus_set(0, 1'b0, ADDR_BASE_LO, 0);
        bus_set(1, 1'b0, ADDR_TIMEOUT, 0);
        bus_set(2, 1'b0, ADDR_ID, 0);
        bus_run(3, 1'b1);
        if (bus_error[0] || bus_rdata[0] !== 0) fail($sformatf("BASE_LO after fabric reset reads %08h", bus_rdata[0]));
        if (bus_error[1] || bus_rdata[1] !== 4096) fail($sformatf("TIMEOUT after fabric reset reads %0d", bus_rdata[1]));
        if (bus_error[2] || bus_rdata[2] !== ID_VALUE) fail("ID after fabric reset reads wrong");
        if (in_flight == 0) fail("bench: fabric reset with no ray in flight");
      end
    join
    check_traffic_counters(0, 0);

    // the core kept its copy: a lost leaf still times out after 1000 cycles
    kept = -1;
    lost = -1;
    for (int i = 0; i < ray_count && lost < 0; i++) begin
      if (case_rays[i][29:28] != 0 || !case_expect[i][8]) continue;
      for (int j = 0; j < ray_count && lost < 0; j++)
        if (case_rays[j][29:28] == 0 && case_expect[j][8] && case_rays[j][9:8] == case_rays[i][9:8]
            && case_rays[j][27:8] != case_rays[i][27:8]) begin
          kept = i;
          lost = j;
        end
    end
    if (lost < 0) fail("mixed case has no two depth-0 hits on one cache index");
    offer_ray(kept, case_expect[kept][95:0], fetched_unknown());
    wait_results();
    lost_address = case_base[0] + {case_rays[lost][27:8], 12'b0};
    l1_withheld[longint'(lost_address)] = 1'b1;
    requests_before = withheld_requests;
    offer_ray(lost, leaf_lost(lost), '1);
    wait_results();
    if (withheld_requests != requests_before + 1)
      fail($sformatf("%0d requests for the withheld leaf, expected one", withheld_requests - requests_before));
    else if (result_cycle[lost] - withheld_request_cycle[$] < 1000
             || result_cycle[lost] - withheld_request_cycle[$] > 1040)
      fail($sformatf("withheld leaf timed out %0d cycles after its request, TIMEOUT was 1000 before the fabric reset",
        result_cycle[lost] - withheld_request_cycle[$]));
    l1_withheld.delete(longint'(lost_address));

    // a TIMEOUT write carries the reset base without a commit, so the cache stays
    ahb_write(ADDR_TIMEOUT, 1000);
    wait_config_done();
    offer_ray(kept, with_fetched(kept, 1'b0), '1);
    wait_results();
    check_traffic_counters(0, 1);

    // the fabric registers can still load the core
    program_config(case_base[0], case_timeout);
    offer_ray(phase_first[1], case_expect[phase_first[1]][95:0], fetched_unknown());
    wait_results();

    // the withheld block comes back at last and is dropped
    if (l1_answer_withheld() != 1) fail("bench: not one withheld request in the fabric reset run");
    while (l1_queue.size() > 0 || return_busy) @(negedge core_clk);
    wait_core_cycles(10);
    check_traffic_counters(1, 1);

    fabric_reset_during_reload();
    fabric_reset_after_base_write();
  endtask

  // a fabric reset while the core waits for its reload after a core reset
  task automatic fabric_reset_during_reload();
    for (int delay = 0; delay <= 18; delay += 3) begin
      core_rst_n = 1'b0;
      hold_core_reset(30);
      wait_core_cycles(delay);
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (10) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      wait_ray_ready(200, $sformatf("a fabric reset %0d cycles into the reload", delay));
    end
  endtask

  // fabric resets right after a base write: the core keeps its base or takes the new one
  task automatic fabric_reset_after_base_write();
    logic [47:0] bases [0:1];
    int probe;
    bases[0] = case_base[0];
    bases[1] = case_base[0] + 48'h0000_4000_0000;
    l1_map(bases[1], group_first[0], group_size[0], 1'b0);
    program_config(bases[0], case_timeout);
    for (int step = 0; step < 9; step++) begin
      logic [47:0] base;
      base = bases[(step + 1) % 2];
      ahb_write(ADDR_BASE_LO, base[31:0]);
      bus_set(0, 1'b1, ADDR_BASE_HI, {16'b0, base[47:32]});
      @(negedge fabric_clk);
      fork
        bus_run(1, 1'b1);
        begin
          repeat (2 + step / 3) @(posedge fabric_clk);
          #(0.1 + 0.4 * (step % 3));
          fabric_rst_n = 1'b0;
        end
      join
      repeat (10) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      wait_core_cycles(20);
    end

    // a leaf fetched after a flush comes from one of the two bases
    flush_cache();
    probe = -1;
    for (int i = 0; i < ray_count && probe < 0; i++) if (case_rays[i][29:28] == 0) probe = find_ray(0, case_rays[i][27:8]);
    if (probe < 0) fail("mixed case has no depth-0 ray with a hit");
    offer_ray(probe, with_fetched(probe, 1'b1), '1);
    wait_results();
  endtask

  task automatic test_slot();
    int warm [0:1];
    int cold [0:1];
    int again [0:1];
    int fetches_before;
    load_case("sustained");
    l1_map(case_base[0], group_first[0], group_size[0], 1'b0);
    start(case_base[0], case_timeout);
    for (int k = 0; k < 2; k++) begin
      warm[k] = find_ray(0, 20'(k));
      cold[k] = find_ray(0, 20'(k + 2));
      again[k] = find_ray(0, 20'(k), warm[k]);
      if (warm[k] < 0 || cold[k] < 0 || again[k] < 0) fail("sustained case lacks rays on bases 0 to 3");
    end

    for (int offset = -6; offset <= 17; offset++) begin
      flush_cache();
      for (int k = 0; k < 2; k++) offer_ray(warm[k], with_fetched(warm[k], 1'b1), '1);
      wait_results();

      // two fills held back, then let go together
      l1_hold = 1'b1;
      fetches_before = fetches_accepted;
      for (int k = 0; k < 2; k++) offer_ray(cold[k], with_fetched(cold[k], 1'b1), '1);
      wait_for_fetches(fetches_before + 2, "for two cold leaves");
      wait_core_cycles(l1_latency_max + 2);
      fork
        begin
          if (offset < 0) wait_core_cycles(-offset);
          l1_hold = 1'b0;
        end
        begin
          if (offset > 0) wait_core_cycles(offset);
          for (int k = 0; k < 2; k++) offer_ray(again[k], with_fetched(again[k], 1'b0), '1);
        end
      join
      wait_results();
    end

    check_traffic_counters(0, 0);
    $display("slot: longest cached leaf pop to tmax update %0d cycles", leaf_latency_read);
    if (leaf_latency_read == 0) fail("LEAF_LAT_MAX is zero after cached leaves");
  endtask

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "fetch": test_fetch();
      "tmax": test_tmax();
      "base": test_base();
      "config": test_config();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "steps": test_steps();
      "slot": test_slot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pending_count != 0) fail($sformatf("%0d rays without a record at the end", pending_count));
    $display("FIGURE cycles %0d", core_cycle);
    if (leaf_latency_worst > 0) $display("FIGURE leaf_update_cycles_max %0d", leaf_latency_worst);
    if (errors != 0) $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  end

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog, test %s still running", test_name));
    $finish;
  end

endmodule
