// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic              stage1_q;
  logic              stage2_q;
  logic [COPIES-1:0] copy_q;

  // Take both edges through two flops, then fan out
  // The first two stages form the synchronizer, one flop each, so that the
  // first stage has a single load. Each copy of the third stage serves one
  // group of loads, so that a port gate sees its own flop beside it instead
  // of the core's reset tree.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    copy_q <= {COPIES{stage2_q}};
  end

  assign rst_n_out = copy_q;

endmodule
