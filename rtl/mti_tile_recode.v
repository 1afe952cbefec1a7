module mti_tile_recode #(
  parameter YW = 16
) (
  input  [YW-1:0]          y,
  output [3*(YW/2+1)-1:0]  digits
);

  // radix-4 digits of an unsigned multiplier, each as {negative, two, one}; the top
  // digit is never negative because the two bits above the multiplier are zero
  wire [YW+2:0] padded = {2'b00, y, 1'b0};

  genvar index;
  generate
    for (index = 0; index <= YW / 2; index = index + 1) begin : digit
      wire [2:0] group = padded[2*index +: 3];
      assign digits[3*index]     = group[1] ^ group[0];
      assign digits[3*index + 1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      assign digits[3*index + 2] = group[2] & ~(group[1] & group[0]);
    end
  endgenerate

endmodule
