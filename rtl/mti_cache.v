module mti_cache (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         cfg_clear,

  input  wire [7:0]   lookup_index,
  output wire         lookup_valid,

  input  wire         enable,
  input  wire         write_enable,
  input  wire [7:0]   read_index,
  input  wire [17:0]  read_tag,
  input  wire [7:0]   write_index,
  input  wire [17:0]  write_tag,
  input  wire [494:0] write_line,
  output wire         tag_equal,
  output wire [494:0] read_line
);

  reg  [255:0] line_valid;
  reg  [17:0]  expected_tag;

  always @(posedge clk) begin
    if (!rst_n || cfg_clear)
      line_valid <= 256'd0;
    else if (enable && write_enable)
      line_valid[write_index] <= 1'b1;
  end

  assign lookup_valid = line_valid[lookup_index];

  // line of nine words with the tag above the displacements
  // write_enable is settled before enable, so the address does not wait for the grant
  wire [575:0] line_in = {63'd0, write_tag, write_line};
  wire [575:0] line_out;
  wire [7:0]   address = write_enable ? write_index : read_index;

  genvar w;
  generate
    for (w = 0; w < 9; w = w + 1) begin : g_word
      mti_sram_256x64 u_word (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (line_in[64*w+63:64*w]),
        .read_data    (line_out[64*w+63:64*w])
      );
    end
  endgenerate

  // tag compare in the cycle after the read
  always @(posedge clk) begin
    if (enable && !write_enable)
      expected_tag <= read_tag;
  end

  assign tag_equal = (line_out[512:495] == expected_tag);
  assign read_line = line_out[494:0];

endmodule
