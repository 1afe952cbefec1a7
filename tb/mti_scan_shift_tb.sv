`timescale 1ns/1ps

module mti_scan_shift_tb;

  parameter string LEVEL = "mti_top";
  localparam int CHAINS = LEVEL == "mti_tile" ? 2 : 33;
  localparam real PERIOD = 10.0;
  localparam int WINDOW = 256;
  localparam int MAX_LENGTH = 8192;

  // both clocks run at the shift rate, in phase
  logic clk = 1'b0;

  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  if (LEVEL == "mti_tile") begin : g_tile
    mti_tile dut (
      .core_clk(clk),
      .tile_index(4'd0),
      .leaf_valid(1'b0),
      .leaf_disp(495'd0),
      .leaf_corner(14'd0),
      .leaf_edge_b(10'd0),
      .leaf_edge_c(10'd0),
      .ray_kz(2'd0),
      .ray_shift(4'd0),
      .ray_sx(20'd0),
      .ray_sy(20'd0),
      .ray_sz(20'd0),
      .ray_kx_const(45'd0),
      .ray_ky_const(45'd0),
      .ray_kz_const(44'd0),
      .hit(),
      .hit_t(),
      .hit_b1(),
      .hit_b2(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_top
    mti_top dut (
      .core_clk(clk),
      .core_rst_n(1'b1),
      .fabric_clk(clk),
      .fabric_rst_n(1'b1),
      .ray_valid(1'b0),
      .ray_ready(),
      .ray_data(192'd0),
      .res_valid(),
      .res_ready(1'b0),
      .res_data(),
      .fetch_req_valid(),
      .fetch_req_ready(1'b0),
      .fetch_req_addr(),
      .fetch_ret_valid(1'b0),
      .fetch_ret_ready(),
      .fetch_ret_data(512'd0),
      .ahb_hsel(1'b0),
      .ahb_haddr(12'd0),
      .ahb_htrans(2'b00),
      .ahb_hwrite(1'b0),
      .ahb_hsize(3'b010),
      .ahb_hwdata(32'd0),
      .ahb_hready(1'b1),
      .ahb_hrdata(),
      .ahb_hreadyout(),
      .ahb_hresp(),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  // traced chains: inversion parity in bit 31, length in flops below
  logic [31:0] traced [CHAINS];
  string chain_file;
  int longest = 0;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan_shift: no +chains= file of traced chains");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) traced[chain] = 'x;
    $readmemh(chain_file, traced);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(traced[chain]) || traced[chain][30:0] == 0 || traced[chain][30:0] > MAX_LENGTH) begin
        $display("FAIL scan_shift: %s: no usable length for chain %0d in %s", LEVEL, chain, chain_file);
        $fatal(1);
      end
      if (traced[chain][30:0] > longest) longest = traced[chain][30:0];
    end
  end

  // shift
  bit shifted_in [CHAINS][MAX_LENGTH + WINDOW];
  logic shifted_out [CHAINS][MAX_LENGTH + WINDOW];
  logic [31:0] random_state = 32'h2545f491;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // a chain of length L and parity P shows at cycle c the bit shifted in at c - L, inverted when P is set
  function automatic bit shows_pattern(int chain, int length, bit parity);
    for (int cycle = length; cycle < length + WINDOW; cycle++) begin
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ parity)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int cycles;
  int failures = 0;
  int shortest = MAX_LENGTH;

  initial begin
    #1;
    cycles = longest + WINDOW;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = random_bit();
        scan_in[chain] = shifted_in[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = traced[chain][30:0];
      automatic bit parity = traced[chain][31];
      if (length < shortest) shortest = length;
      if (!shows_pattern(chain, length, parity)) begin
        automatic int found = -1;
        automatic bit found_parity = 1'b0;
        failures++;
        for (int delay = 0; delay <= cycles - WINDOW && found < 0; delay++) begin
          if (shows_pattern(chain, delay, 1'b0)) found = delay;
          else if (shows_pattern(chain, delay, 1'b1)) begin
            found = delay;
            found_parity = 1'b1;
          end
        end
        if (found < 0) begin
          $display("chain %0d: the pattern does not come out (traced %0d flops, parity %0d)", chain, length, parity);
        end else begin
          $display("chain %0d: the pattern comes out after %0d cycles with parity %0d, traced %0d flops with parity %0d",
            chain, found, found_parity, length, parity);
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift: %s: %0d of %0d chains (%0d to %0d flops) shift at 100 MHz with their traced length and inversion",
        LEVEL, CHAINS, CHAINS, shortest, longest);
    end else begin
      $display("FAIL scan_shift: %s: %0d of %0d chains differ from their traced length or inversion", LEVEL, failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
