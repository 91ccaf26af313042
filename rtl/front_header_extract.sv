// Header byte extractor

module front_header_extract #(
  parameter int BYTES = 36,
  parameter int CANDIDATES = 3,
  parameter int COPIES = 8
) (
  input  logic [512*(CANDIDATES+1)-1:0] entries,
  input  logic [5:0]                    offset [COPIES],
  output logic [8*BYTES-1:0]            header [CANDIDATES]
);

  localparam int WIDTH0 = 64 * (CANDIDATES - 1) + BYTES + 63;
  localparam int WIDTH1 = WIDTH0 - 1;
  localparam int WIDTH2 = WIDTH1 - 2;
  localparam int WIDTH3 = WIDTH2 - 4;
  localparam int WIDTH4 = WIDTH3 - 8;
  localparam int WIDTH5 = WIDTH4 - 16;
  localparam int WIDTH6 = WIDTH5 - 32;

  logic [8*WIDTH0-1:0] stage0;
  logic [8*WIDTH1-1:0] stage1;
  logic [8*WIDTH2-1:0] stage2;
  logic [8*WIDTH3-1:0] stage3;
  logic [8*WIDTH4-1:0] stage4;
  logic [8*WIDTH5-1:0] stage5;
  logic [8*WIDTH6-1:0] stage6;

  assign stage0 = entries[8*WIDTH0-1:0];

  // Shift every candidate at once by the low offset bits first, which settle earliest. Byte i of a
  // stage takes its select from the copy for its part of the stage.
  for (genvar i = 0; i < WIDTH1; i++) begin : g_shift1
    assign stage1[8*i +: 8] = offset[i * COPIES / WIDTH1][0] ? stage0[8*(i+1) +: 8] : stage0[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH2; i++) begin : g_shift2
    assign stage2[8*i +: 8] = offset[i * COPIES / WIDTH2][1] ? stage1[8*(i+2) +: 8] : stage1[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH3; i++) begin : g_shift4
    assign stage3[8*i +: 8] = offset[i * COPIES / WIDTH3][2] ? stage2[8*(i+4) +: 8] : stage2[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH4; i++) begin : g_shift8
    assign stage4[8*i +: 8] = offset[i * COPIES / WIDTH4][3] ? stage3[8*(i+8) +: 8] : stage3[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH5; i++) begin : g_shift16
    assign stage5[8*i +: 8] = offset[i * COPIES / WIDTH5][4] ? stage4[8*(i+16) +: 8] : stage4[8*i +: 8];
  end

  for (genvar i = 0; i < WIDTH6; i++) begin : g_shift32
    assign stage6[8*i +: 8] = offset[i * COPIES / WIDTH6][5] ? stage5[8*(i+32) +: 8] : stage5[8*i +: 8];
  end

  // Candidate k starts k beats after the first entry
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    assign header[k] = stage6[512*k +: 8*BYTES];
  end

endmodule
