// =============================================================================
// listowel_tre_bounds.sv    Index range assertions bound into the RTL
// =============================================================================

// The indexes below are wider than the arrays that they read, and a netlist
// may return any entry for a value past the end. Nothing is judged before
// the first reset, since the flops start unknown or random.
//
// The sign-off bench may not reach inside the design, so this file stays out
// of the design descriptions. make bound-checks runs the bench with it.

// -----------------------------------------------------------------------------
// Egress read-ahead FIFO
// -----------------------------------------------------------------------------
module listowel_tre_egress_bounds #(
  parameter int FIFO_DEPTH = 5
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] read_pointer,
  input logic [2:0] write_pointer
);

  logic reset_seen = 1'b0;

  initial
    $display("BOUNDS egress FIFO of %0d entries checked in %m", FIFO_DEPTH);

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  fifo_read_in_range: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
      read_pointer < 3'(FIFO_DEPTH))
    else $error("%m: FIFO read pointer %0d is past the last entry %0d", $sampled(read_pointer), FIFO_DEPTH - 1);

  fifo_write_in_range: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
      write_pointer < 3'(FIFO_DEPTH))
    else $error("%m: FIFO write pointer %0d is past the last entry %0d", $sampled(write_pointer), FIFO_DEPTH - 1);

endmodule

// -----------------------------------------------------------------------------
// Update unit lane select
// -----------------------------------------------------------------------------
// At eight lanes the index covers the lanes exactly and the check always
// holds. Below eight it guards the read of lane_result.
module listowel_tre_lane_bounds #(
  parameter int LANES = 8
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [$clog2(LANES)-1:0] lane
);

  logic reset_seen = 1'b0;

  initial
    $display("BOUNDS lane select of %0d lanes checked in %m", LANES);

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  lane_result_in_range: assert property (
    @(posedge clk) disable iff (!reset_seen || !rst_n)
      32'(lane) < LANES)
    else $error("%m: lane index %0d is past the last lane %0d", $sampled(lane), LANES - 1);

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------
bind tre_egress listowel_tre_egress_bounds #(
  .FIFO_DEPTH (FIFO_DEPTH)
) u_bounds (
  .clk           (clk),
  .rst_n         (rst_n),
  .read_pointer  (fifo_read_pointer),
  .write_pointer (fifo_write_pointer)
);

bind tre_update listowel_tre_lane_bounds #(
  .LANES (LANES)
) u_bounds (
  .clk   (clk),
  .rst_n (rst_n),
  .lane  (stream_far.lane)
);
