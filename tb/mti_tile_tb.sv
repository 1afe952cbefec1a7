`timescale 1ns/1ps

module mti_tile_tb;

  localparam int MAX_VECTORS = 4096;
  localparam int VECTOR_BITS = 1236;
  localparam int E_BOUND = 2048;

  real core_period = 1.0;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  logic [3:0] tile_index = '0;
  logic leaf_valid = 1'b0;
  logic [494:0] leaf_disp = '0;
  logic [13:0] leaf_corner = '0;
  logic [9:0] leaf_edge_b = '0;
  logic [9:0] leaf_edge_c = '0;
  logic [1:0] ray_kz = '0;
  logic [3:0] ray_shift = '0;
  logic [19:0] ray_sx = '0;
  logic [19:0] ray_sy = '0;
  logic [19:0] ray_sz = '0;
  logic [44:0] ray_kx_const = '0;
  logic [44:0] ray_ky_const = '0;
  logic [43:0] ray_kz_const = '0;
  wire hit;
  wire [23:0] hit_t;
  wire [13:0] hit_b1;
  wire [13:0] hit_b2;
  wire [1:0] scan_out;

  mti_tile dut (
    .core_clk(core_clk),
    .tile_index(tile_index),
    .leaf_valid(leaf_valid),
    .leaf_disp(leaf_disp),
    .leaf_corner(leaf_corner),
    .leaf_edge_b(leaf_edge_b),
    .leaf_edge_c(leaf_edge_c),
    .ray_kz(ray_kz),
    .ray_shift(ray_shift),
    .ray_sx(ray_sx),
    .ray_sy(ray_sy),
    .ray_sz(ray_sz),
    .ray_kx_const(ray_kx_const),
    .ray_ky_const(ray_ky_const),
    .ray_kz_const(ray_kz_const),
    .hit(hit),
    .hit_t(hit_t),
    .hit_b1(hit_b1),
    .hit_b2(hit_b2),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
  endfunction

  initial begin
    wait (errors >= 10);
    $error("BENCH FAIL: too many errors, stopping");
    $finish;
  end

  // vectors
  logic [VECTOR_BITS-1:0] vectors [0:MAX_VECTORS-1];
  string vector_file = "tests/cases/tile/vectors.hex";
  int vector_count = 0;

  task automatic load_vectors();
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = {1'b1, {(VECTOR_BITS-1){1'b0}}};
    $readmemh(vector_file, vectors);
    while (vector_count < MAX_VECTORS && vectors[vector_count][VECTOR_BITS-1] == 1'b0) vector_count++;
    if (vector_count == 0) fail($sformatf("no vectors read from %s", vector_file));
  endtask

  // cycle count and scheduled checks
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int scheduled_vector [0:15];
  int scheduled_quarter [0:15];
  longint scheduled_cycle [0:15];
  int quarters_checked = 0;
  int hits_checked = 0;

  initial for (int i = 0; i < 16; i++) scheduled_cycle[i] = -1;

  function automatic longint signed_z(logic [23:0] z);
    return longint'($signed(z));
  endfunction

  always @(negedge core_clk) begin
    int slot;
    slot = int'(cycle % 16);
    if (scheduled_cycle[slot] == cycle) begin
      logic [VECTOR_BITS-1:0] vector;
      int q;
      int base;
      int zbase;
      logic expect_hit;
      longint z_min;
      longint z_max;
      longint z;
      vector = vectors[scheduled_vector[slot]];
      q = scheduled_quarter[slot];
      base = 733 + 53 * q;
      zbase = 945 + 72 * q;
      expect_hit = vector[base];
      quarters_checked++;
      if (hit !== expect_hit) begin
        fail($sformatf("vector %0d quarter %0d: hit %b, expected %b", scheduled_vector[slot], q, hit, expect_hit));
      end else if (expect_hit) begin
        hits_checked++;
        if (hit_t !== vector[base+1 +: 24])
          fail($sformatf("vector %0d quarter %0d: t %0d, expected %0d", scheduled_vector[slot], q, hit_t, vector[base+1 +: 24]));
        if (hit_b1 !== vector[base+25 +: 14])
          fail($sformatf("vector %0d quarter %0d: b1 %0d, expected %0d", scheduled_vector[slot], q, hit_b1, vector[base+25 +: 14]));
        if (hit_b2 !== vector[base+39 +: 14])
          fail($sformatf("vector %0d quarter %0d: b2 %0d, expected %0d", scheduled_vector[slot], q, hit_b2, vector[base+39 +: 14]));
      end

      // t bound on every hit
      if (hit === 1'b1) begin
        z_min = signed_z(vector[zbase +: 24]);
        z_max = z_min;
        for (int c = 1; c < 3; c++) begin
          z = signed_z(vector[zbase + 24 * c +: 24]);
          if (z < z_min) z_min = z;
          if (z > z_max) z_max = z;
        end
        if (longint'(hit_t) < z_min - E_BOUND || longint'(hit_t) > z_max + E_BOUND)
          fail($sformatf("vector %0d quarter %0d: t %0d outside [%0d, %0d]", scheduled_vector[slot], q, hit_t, z_min - E_BOUND, z_max + E_BOUND));
      end
      scheduled_cycle[slot] = -1;
    end
  end

  // drive one leaf for one cycle
  task automatic apply_leaf(int index);
    logic [VECTOR_BITS-1:0] vector;
    vector = vectors[index];
    tile_index = vector[3:0];
    leaf_disp = vector[4 +: 495];
    leaf_corner = vector[499 +: 14];
    leaf_edge_b = vector[513 +: 10];
    leaf_edge_c = vector[523 +: 10];
    ray_kz = vector[533 +: 2];
    ray_shift = vector[535 +: 4];
    ray_sx = vector[539 +: 20];
    ray_sy = vector[559 +: 20];
    ray_sz = vector[579 +: 20];
    ray_kx_const = vector[599 +: 45];
    ray_ky_const = vector[644 +: 45];
    ray_kz_const = vector[689 +: 44];
    leaf_valid = 1'b1;
    for (int q = 0; q < 4; q++) begin
      int slot;
      slot = int'((cycle + 10 + q) % 16);
      if (scheduled_cycle[slot] != -1) fail("check schedule overrun");
      scheduled_vector[slot] = index;
      scheduled_quarter[slot] = q;
      scheduled_cycle[slot] = cycle + 10 + q;
    end
    @(negedge core_clk);
    leaf_valid = 1'b0;
    scramble_inputs();
  endtask

  // inputs carry noise between leaves, so the tile must take them only with leaf_valid
  logic [31:0] random_state = 32'h1f2e3d4c;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void scramble_inputs();
    for (int i = 0; i < 495; i += 32) leaf_disp[i +: 32] = random_word();
    leaf_corner = random_word();
    ray_sx = random_word();
    ray_kz_const = {random_word(), random_word()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // test sequence
  string test_name = "stream";
  int leaves_applied = 0;

  initial begin
    longint start_cycle;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_file));
    if (test_name != "stream" && test_name != "gaps") begin
      $error("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    load_vectors();
    wait_cycles(4);
    start_cycle = cycle;

    // tile_index is tied off in the top, so it changes only with the pipeline empty
    for (int k = 0; k < 16; k++) begin
      bit first;
      first = 1'b1;
      for (int i = 0; i < vector_count; i++) begin
        if (vectors[i][3:0] != k) continue;
        if (!first) begin
          if (test_name == "stream") wait_cycles(3);
          else if (random_word() % 16 == 0) wait_cycles(3 + random_word() % 24);
          else wait_cycles(3 + random_word() % 3);
        end
        apply_leaf(i);
        leaves_applied++;
        first = 1'b0;
      end
      wait_cycles(16);
    end

    if (leaves_applied != vector_count) fail("not every vector was applied");
    for (int i = 0; i < 16; i++) if (scheduled_cycle[i] != -1) fail("a scheduled check did not run");
    $display("tile %s: %0d leaves in %0d cycles, %0d quarters checked, %0d hits", test_name, leaves_applied, cycle - start_cycle, quarters_checked, hits_checked);
    if (quarters_checked != 4 * vector_count) fail("quarter count mismatch");
    if (errors != 0) $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $error("BENCH FAIL: watchdog, test %s still running", test_name);
    $finish;
  end

endmodule
