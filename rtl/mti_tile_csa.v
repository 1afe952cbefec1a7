module mti_tile_csa #(
  parameter ROWS = 3,
  parameter WIDTH = 8
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function automatic integer rows_at(input integer level);
    integer count;
    integer step;
    begin
      count = ROWS;
      for (step = 0; step < level; step = step + 1)
        count = count - count / 3;
      rows_at = count;
    end
  endfunction

  function automatic integer level_count(input integer unused);
    integer count;
    begin
      count = ROWS;
      level_count = 0;
      while (count > 2) begin
        count = count - count / 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(0);
  localparam SPAN = ROWS * WIDTH;

  wire [(LEVELS+1)*SPAN-1:0] tree;

  assign tree[SPAN-1:0] = rows;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT = rows_at(level);
      localparam GROUPS = COUNT / 3;
      localparam NEXT = COUNT - GROUPS;
      localparam IN = level * SPAN;
      localparam OUT = (level + 1) * SPAN;

      // 3:2 counters, carries shifted up one column
      for (group = 0; group < GROUPS; group = group + 1) begin : counter
        wire [WIDTH-1:0] a = tree[IN + (3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = tree[IN + (3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = tree[IN + (3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
        assign tree[OUT + (2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign tree[OUT + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (group = 3 * GROUPS; group < COUNT; group = group + 1) begin : pass
        assign tree[OUT + (group-GROUPS)*WIDTH +: WIDTH] = tree[IN + group*WIDTH +: WIDTH];
      end

      if (NEXT < ROWS) begin : unused
        assign tree[OUT + NEXT*WIDTH +: (ROWS-NEXT)*WIDTH] = {(ROWS-NEXT)*WIDTH{1'b0}};
      end
    end
  endgenerate

  assign sum = tree[LEVELS*SPAN +: WIDTH];
  assign carry = tree[LEVELS*SPAN + WIDTH +: WIDTH];

endmodule
