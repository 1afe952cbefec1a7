module mti_tile_pp #(
  parameter XW = 16,
  parameter YW = 16,
  parameter X_SIGNED = 1,
  parameter Y_SIGNED = 1,
  parameter NEGATE = 0,
  parameter WIDTH = 32
) (
  input  [XW-1:0]           x,
  input  [YW-1:0]           y,
  output [(YW+1)*WIDTH-1:0] rows
);

  function automatic inverted(input integer bit_index);
    inverted = (NEGATE != 0) ^ ((Y_SIGNED != 0) && (bit_index == YW - 1));
  endfunction

  // a negated row is stored as its complement plus one, and a signed row with its sign bit
  // inverted less 2^(XW-1), so every row is a plain unsigned vector and all offsets meet in
  // one constant row
  function automatic [WIDTH-1:0] correction(input integer unused);
    integer bit_index;
    reg [WIDTH-1:0] one;
    begin
      one = 1;
      correction = 0;
      for (bit_index = 0; bit_index < YW; bit_index = bit_index + 1) begin
        if (inverted(bit_index))
          correction = correction + (one << bit_index);
        if (X_SIGNED != 0)
          correction = correction - (one << (XW - 1 + bit_index));
        else if (inverted(bit_index))
          correction = correction - (one << (XW + bit_index));
      end
    end
  endfunction

  genvar row;
  generate
    for (row = 0; row < YW; row = row + 1) begin : term
      wire [XW-1:0] selected = {XW{y[row]}} & x;
      wire [XW-1:0] oriented = inverted(row) ? ~selected : selected;
      wire [XW-1:0] biased;
      wire [WIDTH-1:0] widened;

      if (X_SIGNED != 0) begin : signed_row
        assign biased = {~oriented[XW-1], oriented[XW-2:0]};
      end else begin : unsigned_row
        assign biased = oriented;
      end

      assign widened = {{(WIDTH-XW){1'b0}}, biased};
      assign rows[row*WIDTH +: WIDTH] = widened << row;
    end
  endgenerate

  assign rows[YW*WIDTH +: WIDTH] = correction(0);

endmodule
