// 64x64 two-port RAM wrapper

module ram_2p_64x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_sel,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        macro_rd_en;
  logic [5:0]  macro_rd_addr;
  logic [63:0] macro_rd_data;
  logic        macro_wr_en;
  logic [5:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_wr_mask;
  logic        all_ones;
  logic        any_one;
  logic        cmp_q;
  logic        expect_q;

  // Select test inputs
  assign macro_rd_en = bist_sel ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_sel ? bist_addr : rd_addr;
  assign macro_wr_en = bist_sel ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_sel ? bist_addr : wr_addr;
  assign macro_wr_data = bist_sel ? {64{bist_data}} : wr_data;
  assign macro_wr_mask = bist_sel ? {64{1'b1}} : wr_mask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_rd_en),
    .raddr_in  (macro_rd_addr),
    .rdata_out (macro_rd_data),
    .wclk      (clk),
    .wen_in    (macro_wr_en),
    .waddr_in  (macro_wr_addr),
    .wdata_in  (macro_wr_data),
    .wmask_in  (macro_wr_mask)
  );

  // Register read data
  always_ff @(posedge clk) begin
    rd_data <= macro_rd_data;
  end

  // Compare with solid background
  // The controller sends the compare one cycle ahead and it is registered here,
  // because its wire from the west strip and its fanout into the compare do
  // not fit in the cycle with the reduction of the read data.
  always_ff @(posedge clk) begin
    cmp_q <= bist_cmp;
    expect_q <= bist_expect;
  end

  assign all_ones = &rd_data;
  assign any_one = |rd_data;

  always_ff @(posedge clk) begin
    bist_fail <= cmp_q & (expect_q ? ~all_ones : any_one);
  end

endmodule
