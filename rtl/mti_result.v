module mti_result (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        push,
  input  wire [95:0] push_record,
  output reg  [2:0]  count,

  output reg         res_valid,
  input  wire        res_ready,
  output wire [95:0] res_data,

  output wire        ev_result
);

  wire [95:0] records [0:3];
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;

  wire pop = res_valid & res_ready;
  wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      res_valid <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      count <= count_next;
      res_valid <= (count_next != 3'd0);
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_entry
      wire entry_clock;
      reg [95:0] record_held;

      mti_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == g)),
        .test_enable (test_mode),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock)
        record_held <= push_record;

      assign records[g] = record_held;
    end
  endgenerate

  assign res_data = records[read_pointer];
  assign ev_result = pop;

endmodule
