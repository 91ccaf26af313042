// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic              stage1_q;
  logic [COPIES-1:0] stage2_q;

  // Take both edges through two flops
  // Each copy of the second stage serves one group of loads, so that a port
  // gate sees its own flop beside it instead of the core's reset tree. The
  // copies sample the same first stage and so change on the same edge.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= {COPIES{stage1_q}};
  end

  assign rst_n_out = stage2_q;

endmodule
