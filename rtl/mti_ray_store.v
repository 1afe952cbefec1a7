module mti_ray_store (
  input  wire         clk,
  input  wire         test_mode,

  input  wire         read_enable,
  input  wire [4:0]   read_slot,
  output wire [167:0] read_data,

  input  wire         write_enable,
  input  wire [4:0]   write_slot,
  input  wire [167:0] write_data
);

  wire [183:0] padded = {16'd0, write_data};
  wire [183:0] raw;

  // the top 16 bits of the last file are never written
  genvar f;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_file
      mti_regfile_32x46 u_file (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_enable),
        .read_address  (read_slot),
        .read_data     (raw[46*f+45:46*f]),
        .write_enable  (write_enable),
        .write_address (write_slot),
        .write_data    (padded[46*f+45:46*f]),
        .write_mask    ((f == 3) ? {16'd0, 30'h3fff_ffff} : {46{1'b1}})
      );
    end
  endgenerate

  assign read_data = raw[167:0];

endmodule
