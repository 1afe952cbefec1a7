module mti_ray_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         ray_valid,
  output wire         ray_ready,
  input  wire [191:0] ray_data,

  input  wire         cfg_valid,
  input  wire         cfg_hold,

  input  wire         release_valid,
  input  wire [4:0]   release_slot,

  output wire         record_write,
  output wire [4:0]   record_slot,
  output wire [167:0] record_data,

  output wire         start_valid,
  output wire [4:0]   start_slot,
  output wire [23:0]  start_tmax,
  output wire [1:0]   start_depth,

  output wire         core_idle,
  output wire         ev_ray
);

  reg  [31:0]  free_slots;
  reg          slot_available;
  reg  [4:0]   next_slot;
  reg          held_valid;
  reg  [4:0]   held_slot;
  reg  [191:0] held_ray;

  wire accept = ray_valid & ray_ready & rst_n;

  assign ray_ready = slot_available & cfg_valid & ~cfg_hold;

  // free list, with the next slot found for both outcomes of the handshake, because ray_valid
  // arrives late in the cycle
  wire [31:0] returned = release_valid ? (32'd1 << release_slot) : 32'd0;
  wire [31:0] free_kept = free_slots | returned;
  wire [31:0] free_taken = (free_slots & ~(32'd1 << next_slot)) | returned;

  function [4:0] lowest;
    input [31:0] slots;
    integer k;
    begin
      lowest = 5'd0;
      for (k = 31; k >= 0; k = k - 1) begin
        if (slots[k])
          lowest = k[4:0];
      end
    end
  endfunction

  wire [4:0] lowest_kept = lowest(free_kept);
  wire [4:0] lowest_taken = lowest(free_taken);

  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 32'hffff_ffff;
      slot_available <= 1'b0;
      next_slot <= 5'd0;
      held_valid <= 1'b0;
    end else begin
      free_slots <= accept ? free_taken : free_kept;
      slot_available <= accept ? (|free_taken) : (|free_kept);
      next_slot <= accept ? lowest_taken : lowest_kept;
      held_valid <= accept;
    end
  end

  // input register
  wire held_clock;

  mti_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clock (held_clock)
  );

  always @(posedge held_clock) begin
    held_slot <= next_slot;
    held_ray <= ray_data;
  end

  // the record holds every field of the ray word except tmax
  assign record_write = held_valid;
  assign record_slot = held_slot;
  assign record_data = {held_ray[191:56], held_ray[31:0]};

  assign start_valid = held_valid;
  assign start_slot = held_slot;
  assign start_tmax = held_ray[55:32];
  assign start_depth = held_ray[29:28];

  assign core_idle = &free_slots;
  assign ev_ray = held_valid;

endmodule
