module mti_tile_booth #(
  parameter XW = 16,
  parameter X_SIGNED = 1,
  parameter DIGITS = 9,
  parameter WIDTH = 32
) (
  input  [XW-1:0]             x,
  input  [3*DIGITS-1:0]       digits,
  output [(DIGITS+1)*WIDTH-1:0] rows
);

  localparam FIELD = XW + 2;

  // every row is stored with its sign bit inverted less 2^(FIELD-1), and a negative row as
  // its complement with the missing one placed in the next row, below that row's own bits;
  // the digits must come from an unsigned multiplier, whose top digit is never negative
  function automatic [WIDTH-1:0] correction(input integer unused);
    integer index;
    reg [WIDTH-1:0] one;
    begin
      one = 1;
      correction = 0;
      for (index = 0; index < DIGITS; index = index + 1)
        correction = correction - (one << (FIELD - 1 + 2 * index));
    end
  endfunction

  wire [FIELD-1:0] single = X_SIGNED ? {{2{x[XW-1]}}, x} : {2'b00, x};
  wire [FIELD-1:0] double = {single[FIELD-2:0], 1'b0};

  genvar index;
  generate
    for (index = 0; index < DIGITS; index = index + 1) begin : term
      wire one = digits[3*index];
      wire two = digits[3*index + 1];
      wire negative = digits[3*index + 2];
      wire [FIELD-1:0] selected = ({FIELD{one}} & single) | ({FIELD{two}} & double);
      wire [FIELD-1:0] oriented = selected ^ {FIELD{negative}};
      wire [FIELD-1:0] biased = {~oriented[FIELD-1], oriented[FIELD-2:0]};
      wire [WIDTH+FIELD-1:0] placed = {{WIDTH{1'b0}}, biased} << (2 * index);

      if (index == 0) begin : first
        assign rows[0 +: WIDTH] = placed[WIDTH-1:0];
      end else begin : later
        wire [WIDTH+FIELD-1:0] carried = {{(WIDTH+FIELD-1){1'b0}}, digits[3*index - 1]} << (2 * index - 2);
        assign rows[index*WIDTH +: WIDTH] = placed[WIDTH-1:0] | carried[WIDTH-1:0];
      end
    end
  endgenerate

  assign rows[DIGITS*WIDTH +: WIDTH] = correction(0);

endmodule
