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
  input  wire [65:0]  push_transform,
  input  wire [133:0] push_const,

  input  wire         grant,
  output wire         free,
  output reg          valid,
  output reg  [25:0]  key,
  output reg  [2:0]   entry,
  output reg  [4:0]   slot,
  output reg  [1:0]   depth,
  output reg  [5:0]   stamp,
  output reg  [65:0]  transform,
  output reg  [133:0] constants
);

  reg const_load;

  assign free = ~valid | grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      const_load <= 1'b0;
    end else begin
      valid <= push | (valid & ~grant);
      const_load <= push;
    end
  end

  wire job_clock;
  wire const_clock;

  mti_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (job_clock)
  );

  mti_clock_gate u_const_gate (
    .clk         (clk),
    .enable      (const_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clock (const_clock)
  );

  always @(posedge job_clock) begin
    key <= push_key;
    entry <= push_entry;
    slot <= push_slot;
    depth <= push_depth;
    stamp <= push_stamp;
    transform <= push_transform;
  end

  // the ray constants come one cycle after the job and are read in window cycle 1, which is
  // never earlier than that; the next job's constants land at the end of that cycle at the soonest
  always @(posedge const_clock) begin
    constants <= push_const;
  end

endmodule
