// Synchronizer resolution model

package sync_resolution_pkg;
  bit enable = 1'b0;
endpackage

// Bound into every sync_2ff. While enabled, a change that the first stage takes
// is undone at random right after the edge, so that the stage takes it one
// clk cycle later, as a flop that resolves a late change can. Each instance
// draws on its own, and no change is put off twice.
module sync_resolution (
  input logic clk,
  input logic d,
  input logic stage1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic previous;
  bit   late;
  bit   put_off = 1'b0;

  always @(posedge clk) begin
    previous = stage1;
    late = sync_resolution_pkg::enable && !put_off && (d !== stage1) && ($urandom_range(1) == 1);
    #0.001;
    if (late) begin
      sync_2ff.stage1_q = previous;
    end
    put_off = late;
  end

endmodule
