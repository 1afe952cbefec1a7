module mti_leaf_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         push,
  input  wire [25:0]  push_key,
  input  wire [2:0]   push_entry,
  input  wire [4:0]   push_slot,
  input  wire [1:0]   push_depth,
  input  wire [5:0]   push_stamp,
  input  wire [137:0] push_transform,

  input  wire         grant,
  output wire         free,
  output reg          valid,
  output reg  [25:0]  key,
  output reg  [2:0]   entry,
  output reg  [4:0]   slot,
  output reg  [1:0]   depth,
  output reg  [5:0]   stamp,
  output reg  [137:0] transform
);

  assign free = ~valid | grant;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= push | (valid & ~grant);
  end

  wire job_clock;

  mti_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (job_clock)
  );

  always @(posedge job_clock) begin
    key <= push_key;
    entry <= push_entry;
    slot <= push_slot;
    depth <= push_depth;
    stamp <= push_stamp;
    transform <= push_transform;
  end

endmodule
