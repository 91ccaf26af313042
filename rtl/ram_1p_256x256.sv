// 256x256 single-port RAM wrapper

module ram_1p_256x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data,
  input  logic         bist_sel,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_en;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wr_data;
  logic [255:0] macro_rd_data;
  logic         all_ones;
  logic         any_one;
  logic         cmp_q;
  logic         expect_q;

  // Select test inputs
  assign macro_en = bist_sel ? bist_en : en;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wr_data = bist_sel ? {256{bist_data}} : wr_data;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_en),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wr_data),
    .rd_out  (macro_rd_data)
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
