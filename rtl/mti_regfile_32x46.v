module mti_regfile_32x46 (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        read_enable,
  input  wire [4:0]  read_address,
  output wire [45:0] read_data,
  input  wire        write_enable,
  input  wire [4:0]  write_address,
  input  wire [45:0] write_data,
  input  wire [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~test_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
