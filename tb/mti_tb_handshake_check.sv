module mti_tb_handshake_check #(
  parameter int WIDTH = 1,
  parameter bit DUT_IS_SOURCE = 1'b1,
  parameter string NAME = "port"
) (
  input clk,
  input enable,
  input in_reset,
  input near_reset,
  input valid,
  input ready,
  input [WIDTH-1:0] data
);

  wire dut_side = DUT_IS_SOURCE ? valid : ready;

  // valid and data held until ready
  assert property (@(posedge clk) (enable && !near_reset && valid && !ready) |=> (valid || near_reset))
    else $error("%s: valid fell before ready", NAME);

  assert property (@(posedge clk) (enable && !near_reset && valid && !ready) |=> ($stable(data) || near_reset))
    else $error("%s: data changed while valid waited for ready", NAME);

  // the side behind the port stays quiet in reset
  assert property (@(posedge clk) (enable && in_reset) |-> (dut_side === 1'b0))
    else $error("%s: %s high while the core is in reset", NAME, DUT_IS_SOURCE ? "valid" : "ready");

  // no unknown handshake or transferred data after reset has acted
  assert property (@(posedge clk) enable |-> !$isunknown(dut_side))
    else $error("%s: unknown handshake output", NAME);

  assert property (@(posedge clk) (enable && valid && ready) |-> !$isunknown(data))
    else $error("%s: unknown data transferred", NAME);

endmodule
