// Header byte extractor

module front_header_extract #(
  parameter int BYTES = 36
) (
  input  logic [1023:0]      window,
  input  logic [5:0]         offset,
  output logic [8*BYTES-1:0] header
);

  localparam int WIDTH0 = BYTES + 63;
  localparam int WIDTH1 = BYTES + 62;
  localparam int WIDTH2 = BYTES + 60;
  localparam int WIDTH3 = BYTES + 56;
  localparam int WIDTH4 = BYTES + 48;
  localparam int WIDTH5 = BYTES + 32;

  logic [8*WIDTH0-1:0] stage0;
  logic [8*WIDTH1-1:0] stage1;
  logic [8*WIDTH2-1:0] stage2;
  logic [8*WIDTH3-1:0] stage3;
  logic [8*WIDTH4-1:0] stage4;
  logic [8*WIDTH5-1:0] stage5;

  assign stage0 = window[8*WIDTH0-1:0];

  // Shift by the low offset bits first, which settle earliest
  for (genvar i = 0; i < WIDTH1; i++) begin : g_shift1
    assign stage1[8*i +: 8] = offset[0] ? stage0[8*(i+1) +: 8] : stage0[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH2; i++) begin : g_shift2
    assign stage2[8*i +: 8] = offset[1] ? stage1[8*(i+2) +: 8] : stage1[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH3; i++) begin : g_shift4
    assign stage3[8*i +: 8] = offset[2] ? stage2[8*(i+4) +: 8] : stage2[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH4; i++) begin : g_shift8
    assign stage4[8*i +: 8] = offset[3] ? stage3[8*(i+8) +: 8] : stage3[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH5; i++) begin : g_shift16
    assign stage5[8*i +: 8] = offset[4] ? stage4[8*(i+16) +: 8] : stage4[8*i +: 8];
  end

  for (genvar i = 0; i < BYTES; i++) begin : g_shift32
    assign header[8*i +: 8] = offset[5] ? stage5[8*(i+32) +: 8] : stage5[8*i +: 8];
  end

endmodule
