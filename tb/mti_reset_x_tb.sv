`timescale 1ns/1ps

module mti_reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.37;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int AFTER_CYCLES = 300;
  localparam int OUTPUTS = 6;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // idle inputs
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire ray_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire fetch_req_valid;
  wire [47:0] fetch_req_addr;
  wire fetch_ret_ready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [32:0] scan_out;

  mti_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ray_valid(1'b0),
    .ray_ready(ray_ready),
    .ray_data(192'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(1'b1),
    .fetch_req_addr(fetch_req_addr),
    .fetch_ret_valid(1'b0),
    .fetch_ret_ready(fetch_ret_ready),
    .fetch_ret_data(512'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(33'd0),
    .scan_out(scan_out)
  );

  // sampling
  wire [OUTPUTS-1:0] controls = {ray_ready, res_valid, fetch_req_valid, fetch_ret_ready, ahb_hreadyout, ahb_hresp};
  string names [OUTPUTS] = '{"ray_ready", "res_valid", "fetch_req_valid", "fetch_ret_ready", "ahb_hreadyout", "ahb_hresp"};
  string phase = "";
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int phase_unknown = 0;

  always @(negedge core_clk or negedge fabric_clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        if ($isunknown(controls[OUTPUTS-1-bit_index])) begin
          unknown++;
          phase_unknown++;
          if (phase_unknown <= 5) begin
            $display("unknown %s after %s at %0t", names[bit_index], phase, $realtime);
          end
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // outputs are sampled from the point where the reset has been held long enough to take effect
  // until well after its release, which covers the reload of the configuration after a core reset
  task automatic watch(string name);
    phase = name;
    phase_unknown = 0;
    checking = 1'b1;
  endtask

  task automatic report_phase();
    $display("%s: %0d unknown samples", phase, phase_unknown);
    checking = 1'b0;
  endtask

  initial begin
    // power-up with both resets
    fabric_cycles(RESET_CYCLES - SETTLE_CYCLES);
    watch("power-up");
    fabric_cycles(SETTLE_CYCLES);
    #(0.2) core_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    core_cycles(AFTER_CYCLES);
    report_phase();

    // core reset alone, asynchronous at the pin
    #(0.3) core_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES - SETTLE_CYCLES);
    watch("core reset");
    fabric_cycles(SETTLE_CYCLES);
    #(0.45) core_rst_n = 1'b1;
    core_cycles(AFTER_CYCLES);
    report_phase();

    // fabric reset alone, on a fabric edge
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    fabric_cycles(RESET_CYCLES - SETTLE_CYCLES);
    watch("fabric reset");
    fabric_cycles(SETTLE_CYCLES);
    fabric_rst_n <= 1'b1;
    core_cycles(AFTER_CYCLES);
    report_phase();

    if (unknown == 0) begin
      $display("PASS reset_x: 0 unknown of %0d samples of %0d control outputs after 3 resets", samples * OUTPUTS, OUTPUTS);
    end else begin
      $display("FAIL reset_x: %0d unknown of %0d samples of %0d control outputs after 3 resets", unknown, samples * OUTPUTS, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
