module mti_tile_lattice #(
  parameter SLOT = 0
) (
  input  [3:0]   tile_index,
  input  [494:0] leaf_disp,
  output [3:0]   coord_a,
  output [3:0]   coord_b,
  output [10:0]  disp
);

  // lattice point (a, b) of vertex SLOT of level-2 sub-triangle TILE; slots are
  // P0, m01, m20, P1, m12, P2 of its corners P0, P1, P2 and edge midpoints
  function automatic [7:0] lattice_point(input integer tile, input integer slot);
    integer a0, b0, a1, b1, a2, b2;
    integer ab_a, ab_b, bc_a, bc_b, ca_a, ca_b;
    integer level, child;
    integer point_a, point_b;
    begin
      a0 = 0;
      b0 = 0;
      a1 = 8;
      b1 = 0;
      a2 = 0;
      b2 = 8;
      for (level = 0; level < 2; level = level + 1) begin
        child = (level == 0) ? tile / 4 : tile % 4;
        ab_a = (a0 + a1) / 2;
        ab_b = (b0 + b1) / 2;
        bc_a = (a1 + a2) / 2;
        bc_b = (b1 + b2) / 2;
        ca_a = (a2 + a0) / 2;
        ca_b = (b2 + b0) / 2;
        case (child)
          0: begin
            a1 = ab_a;
            b1 = ab_b;
            a2 = ca_a;
            b2 = ca_b;
          end
          1: begin
            a0 = ab_a;
            b0 = ab_b;
            a2 = bc_a;
            b2 = bc_b;
          end
          2: begin
            a0 = ca_a;
            b0 = ca_b;
            a1 = bc_a;
            b1 = bc_b;
          end
          default: begin
            a0 = bc_a;
            b0 = bc_b;
            a1 = ca_a;
            b1 = ca_b;
            a2 = ab_a;
            b2 = ab_b;
          end
        endcase
      end
      case (slot)
        0: begin
          point_a = a0;
          point_b = b0;
        end
        1: begin
          point_a = (a0 + a1) / 2;
          point_b = (b0 + b1) / 2;
        end
        2: begin
          point_a = (a2 + a0) / 2;
          point_b = (b2 + b0) / 2;
        end
        3: begin
          point_a = a1;
          point_b = b1;
        end
        4: begin
          point_a = (a1 + a2) / 2;
          point_b = (b1 + b2) / 2;
        end
        default: begin
          point_a = a2;
          point_b = b2;
        end
      endcase
      lattice_point = {point_a[3:0], point_b[3:0]};
    end
  endfunction

  wire [7:0]  point_table [0:15];
  wire [10:0] disp_table [0:15];

  genvar tile;
  generate
    for (tile = 0; tile < 16; tile = tile + 1) begin : entry
      localparam [7:0] POINT = lattice_point(tile, SLOT);
      localparam integer A = POINT[7:4];
      localparam integer B = POINT[3:0];
      localparam integer VERTEX = 9 * B - B * (B - 1) / 2 + A;
      assign point_table[tile] = POINT;
      assign disp_table[tile] = leaf_disp[11*VERTEX +: 11];
    end
  endgenerate

  assign coord_a = point_table[tile_index][7:4];
  assign coord_b = point_table[tile_index][3:0];
  assign disp = disp_table[tile_index];

endmodule
