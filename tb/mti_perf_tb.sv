`timescale 1ns/1ps

module mti_perf_tb;

  // the top testbench drives the macro, and this one watches inside it
  mti_tb bench ();

  wire core_clk = bench.core_clk;

  // probes, which hold on the RTL alone
  logic [15:0] tile_testing;

  // a tile tests quarter q of a leaf in cycle 4 + q after its leaf_valid
  for (genvar k = 0; k < 16; k++) begin : g_tile_probe
    assign tile_testing[k] = |bench.dut.g_tile[k].g_present.u_tile.live[7:4];
  end

  wire [31:0] cycles_count = bench.dut.u_ahb.u_core.g_counter[7].count;
  wire cached_pop = bench.dut.u_trav.queue_push;
  wire [4:0] cached_pop_slot = bench.dut.u_trav.queue_slot;
  wire cached_update = bench.dut.u_trav.update_valid && bench.dut.u_trav.update_cached;
  wire [4:0] cached_update_slot = bench.dut.u_trav.update_slot;
  wire window_job = bench.dut.u_bcast.a_valid;
  wire window_fill = bench.dut.u_bcast.a_fill;
  wire window_tag_equal = bench.dut.u_bcast.cache_tag_equal;
  wire [4:0] window_job_slot = bench.dut.u_bcast.a_slot;

  // failure reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("PERF FAIL: %s (at %0t)", message, $realtime);
  endfunction

  // cached leaf latency, from the pop cycle to the first cycle in which the tmax register holds
  // the result, which is the cycle after the hit tree's compare and write
  longint leaf_pop_cycles [0:31][$];
  int leaf_latency_max = 0;
  int leaf_latency_worst = 0;
  int leaf_latency_count = 0;

  always @(posedge core_clk) begin
    if (bench.core_in_reset) begin
      foreach (leaf_pop_cycles[s]) leaf_pop_cycles[s].delete();
      leaf_latency_max = 0;
    end else if (bench.core_checks_on) begin
      if (cached_update === 1'b1) begin
        if (leaf_pop_cycles[cached_update_slot].size() == 0) begin
          fail($sformatf("tmax update of a cached leaf of slot %0d, which popped none", cached_update_slot));
        end else begin
          int latency;
          latency = int'(bench.core_cycle + 1 - leaf_pop_cycles[cached_update_slot].pop_front());
          leaf_latency_count++;
          if (latency > leaf_latency_max) leaf_latency_max = latency;
          if (latency > leaf_latency_worst) leaf_latency_worst = latency;
          if (latency > 32) fail($sformatf("cached leaf of slot %0d took %0d cycles from pop to tmax, above 32",
            cached_update_slot, latency));
        end
      end

      // a cached job whose line was replaced since its pop becomes a miss
      if (window_job === 1'b1 && window_fill === 1'b0 && window_tag_equal === 1'b0) begin
        if (leaf_pop_cycles[window_job_slot].size() == 0)
          fail($sformatf("cached window for slot %0d, which popped no cached leaf", window_job_slot));
        else
          void'(leaf_pop_cycles[window_job_slot].pop_front());
      end

      if (cached_pop === 1'b1) leaf_pop_cycles[cached_pop_slot].push_back(bench.core_cycle);
    end
  end

  // LEAF_LAT_MAX keeps the largest update cycle + 1 - pop cycle since the core reset, from a 6-bit
  // cycle stamp taken at the pop. The testbench reads it after a snapshot with no ray in flight,
  // so it must equal the longest latency measured here since the core reset, limited to the 63 at
  // which the register saturates.
  int latency_checks = 0;
  int latency_mismatches = 0;

  function automatic void check_latency_register();
    int waiting;
    int expected;
    waiting = 0;
    foreach (leaf_pop_cycles[s]) waiting += leaf_pop_cycles[s].size();
    if (waiting != 0) fail($sformatf("%0d cached leaves popped and never reached tmax", waiting));
    expected = (leaf_latency_max > 63) ? 63 : leaf_latency_max;
    if (bench.leaf_latency_read !== expected) begin
      fail($sformatf("LEAF_LAT_MAX reads %0d, the longest cached leaf since the core reset took %0d cycles",
        bench.leaf_latency_read, leaf_latency_max));
      latency_mismatches++;
    end
    latency_checks++;
  endfunction

  // the last read can end the run in its own time step, so the final block takes it
  always @(bench.leaf_latency_reads) if (latency_checks < bench.leaf_latency_reads) check_latency_register();

  // tile tests in each cycle of the window phase, by the value of the CYCLES counter
  logic [15:0] tile_history [longint];

  always @(posedge core_clk) begin
    if (bench.core_checks_on && bench.window_open) tile_history[cycles_count] = tile_testing;
  end

  // every tile must test in every cycle of the testbench's throughput window
  function automatic string tile_figures();
    longint cycles;
    longint seen;
    longint tests;
    longint tile_tests [0:15];
    real tests_per_cycle;
    cycles = bench.window_last_cycles - bench.window_first_cycles;
    if (bench.window_first_cycles < 0 || cycles <= 0) begin
      fail("the testbench found no throughput window");
      return "no window";
    end
    seen = 0;
    tests = 0;
    foreach (tile_tests[k]) tile_tests[k] = 0;
    for (longint c = bench.window_first_cycles; c < bench.window_last_cycles; c++) begin
      if (!tile_history.exists(c)) continue;
      seen++;
      for (int k = 0; k < 16; k++) begin
        tile_tests[k] += tile_history[c][k];
        tests += tile_history[c][k];
      end
    end
    if (seen != cycles) fail($sformatf("CYCLES %0d to %0d span %0d cycles, %0d were seen", bench.window_first_cycles,
      bench.window_last_cycles, cycles, seen));
    for (int k = 0; k < 16; k++)
      if (tile_tests[k] != cycles)
        fail($sformatf("tile %0d tested in %0d of the window's %0d cycles", k, tile_tests[k], cycles));
    tests_per_cycle = real'(tests) / real'(cycles);
    $display("perf: window CYCLES %0d to %0d, %0d tile tests in %0d cycles, %0.2f tests per cycle",
      bench.window_first_cycles, bench.window_last_cycles, tests, cycles, tests_per_cycle);
    if (tests_per_cycle < 16.0) fail($sformatf("%0.2f tile tests per cycle, below 16", tests_per_cycle));
    return $sformatf("%0.2f tile tests per cycle (%0d in %0d cycles), ", tests_per_cycle, tests, cycles);
  endfunction

  final begin
    string figures;
    figures = "";
    if (latency_checks < bench.leaf_latency_reads) check_latency_register();
    if (bench.test_name == "workload") figures = tile_figures();
    if (bench.errors != 0) fail($sformatf("the testbench failed with %0d errors", bench.errors));
    if (leaf_latency_count == 0) fail("no cached leaf reached tmax");
    if (latency_checks == 0) fail("LEAF_LAT_MAX never read");
    figures = {figures, $sformatf("longest of %0d cached leaves %0d cycles, LEAF_LAT_MAX agreed at %0d of %0d checks",
      leaf_latency_count, leaf_latency_worst, latency_checks - latency_mismatches, latency_checks)};
    $display("%s throughput: %s", errors == 0 ? "PASS" : "FAIL", figures);
  end

endmodule
