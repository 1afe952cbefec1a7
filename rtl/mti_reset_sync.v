module mti_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  // plain flops sample the pin, because no scan flop has an asynchronous reset
  reg [1:0] stage;

  always @(posedge clk) begin
    stage <= {stage[0], rst_async_n};
  end

  assign rst_sync_n = stage[1] | test_mode;

endmodule
