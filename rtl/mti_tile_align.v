module mti_tile_align (
  input  [34:0] leading,
  input  [34:0] value,
  output [15:0] aligned
);

  // bit j of the result is bit (p - 15 + j) of the value, where leading has bit p set
  genvar bit_index;
  genvar position;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : result_bit
      wire [34:0] terms;
      for (position = 0; position < 35; position = position + 1) begin : term
        if (position + bit_index >= 15) begin : source
          assign terms[position] = leading[position] & value[position + bit_index - 15];
        end else begin : below
          assign terms[position] = 1'b0;
        end
      end
      assign aligned[bit_index] = |terms;
    end
  endgenerate

endmodule
