module mti_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clock
);

  reg enable_latched;

  always @*
    if (!clk)
      enable_latched = enable | test_enable;

  assign gated_clock = clk & enable_latched;

endmodule
