// Memory BIST unit bench

`timescale 1ns / 1ps

module mbist_tb #(
  parameter int ENGINES = 8
);

  localparam int MACROS = 28 + 2 * ENGINES;
  localparam int BUSY_CYCLES = 40;
  localparam int SWEEP_CYCLES = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic idle = 1'b0;
  logic sweep_done = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  always #0.3545 clk = ~clk;

  logic              hold;
  logic              sweep;
  logic              a_sel;
  logic              a_en;
  logic              a_we;
  logic [7:0]        a_addr;
  logic              a_data;
  logic              a_cmp;
  logic              a_expect;
  logic              b_sel;
  logic              b_en;
  logic              b_we;
  logic [7:0]        b_addr;
  logic              b_data;
  logic              b_cmp;
  logic              b_expect;
  logic              c_sel;
  logic              c_rd_en;
  logic              c_wr_en;
  logic [6:0]        c_addr;
  logic              c_data;
  logic              c_cmp;
  logic              c_expect;
  logic              c_half_rd_en;
  logic              c_half_wr_en;
  logic              c_half_cmp;
  logic [MACROS-1:0] macro_fail;
  logic [MACROS-1:0] pass;
  logic              done;
  logic              busy;
  logic [2:0]        state;
  logic [7:0]        fail_addr_a;
  logic [7:0]        fail_addr_b;
  logic [7:0]        fail_addr_c;

  mbist #(
    .ENGINES (ENGINES)
  ) u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .hold         (hold),
    .idle         (idle),
    .sweep        (sweep),
    .sweep_done   (sweep_done),
    .a_sel        (a_sel),
    .a_en         (a_en),
    .a_we         (a_we),
    .a_addr       (a_addr),
    .a_data       (a_data),
    .a_cmp        (a_cmp),
    .a_expect     (a_expect),
    .b_sel        (b_sel),
    .b_en         (b_en),
    .b_we         (b_we),
    .b_addr       (b_addr),
    .b_data       (b_data),
    .b_cmp        (b_cmp),
    .b_expect     (b_expect),
    .c_sel        (c_sel),
    .c_rd_en      (c_rd_en),
    .c_wr_en      (c_wr_en),
    .c_addr       (c_addr),
    .c_data       (c_data),
    .c_cmp        (c_cmp),
    .c_expect     (c_expect),
    .c_half_rd_en (c_half_rd_en),
    .c_half_wr_en (c_half_wr_en),
    .c_half_cmp   (c_half_cmp),
    .macro_fail   (macro_fail),
    .pass         (pass),
    .done         (done),
    .busy         (busy),
    .state        (state),
    .fail_addr_a  (fail_addr_a),
    .fail_addr_b  (fail_addr_b),
    .fail_addr_c  (fail_addr_c)
  );

  // Ingress lanes, group C
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ram_2p_128x64 u_ram (
      .clk         (clk),
      .rd_en       (1'b0),
      .rd_addr     (7'd0),
      .rd_data     (),
      .wr_en       (1'b0),
      .wr_addr     (7'd0),
      .wr_data     (64'd0),
      .wr_mask     (64'd0),
      .bist_sel    (c_sel),
      .bist_rd_en  (c_rd_en),
      .bist_wr_en  (c_wr_en),
      .bist_addr   (c_addr),
      .bist_data   (c_data),
      .bist_cmp    (c_cmp),
      .bist_expect (c_expect),
      .bist_fail   (macro_fail[lane])
    );
  end

  // Flow-context banks, group B
  for (genvar bank = 0; bank < 4; bank++) begin : g_context
    ram_1p_256x128 u_ram (
      .clk         (clk),
      .en          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wr_data     (128'd0),
      .rd_data     (),
      .bist_sel    (b_sel),
      .bist_en     (b_en),
      .bist_we     (b_we),
      .bist_addr   (b_addr),
      .bist_data   (b_data),
      .bist_cmp    (b_cmp),
      .bist_expect (b_expect),
      .bist_fail   (macro_fail[8 + bank])
    );
  end

  // Pending ways, groups A and B
  for (genvar way = 0; way < 8; way++) begin : g_pending
    ram_1p_256x128 u_ram (
      .clk         (clk),
      .en          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wr_data     (128'd0),
      .rd_data     (),
      .bist_sel    (way < 4 ? a_sel : b_sel),
      .bist_en     (way < 4 ? a_en : b_en),
      .bist_we     (way < 4 ? a_we : b_we),
      .bist_addr   (way < 4 ? a_addr : b_addr),
      .bist_data   (way < 4 ? a_data : b_data),
      .bist_cmp    (way < 4 ? a_cmp : b_cmp),
      .bist_expect (way < 4 ? a_expect : b_expect),
      .bist_fail   (macro_fail[12 + way])
    );
  end

  // Path table, group A
  for (genvar half = 0; half < 4; half++) begin : g_path
    ram_1p_256x256 u_ram (
      .clk         (clk),
      .en          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wr_data     (256'd0),
      .rd_data     (),
      .bist_sel    (a_sel),
      .bist_en     (a_en),
      .bist_we     (a_we),
      .bist_addr   (a_addr),
      .bist_data   (a_data),
      .bist_cmp    (a_cmp),
      .bist_expect (a_expect),
      .bist_fail   (macro_fail[20 + half])
    );
  end

  // Egress banks and engine buffers, group C below address 64
  for (genvar index = 0; index < 4 + 2 * ENGINES; index++) begin : g_short
    ram_2p_64x64 u_ram (
      .clk         (clk),
      .rd_en       (1'b0),
      .rd_addr     (6'd0),
      .rd_data     (),
      .wr_en       (1'b0),
      .wr_addr     (6'd0),
      .wr_data     (64'd0),
      .wr_mask     (64'd0),
      .bist_sel    (c_sel),
      .bist_rd_en  (c_half_rd_en),
      .bist_wr_en  (c_half_wr_en),
      .bist_addr   (c_addr[5:0]),
      .bist_data   (c_data),
      .bist_cmp    (c_half_cmp),
      .bist_expect (c_expect),
      .bist_fail   (macro_fail[24 + index])
    );
  end

  // Plant stuck bits between edges
  logic plant = 1'b0;

  always @(negedge clk) begin
    if (plant) begin
      g_path[3].u_ram.u_macro.mem[37][200] = 1'b1;
      g_lane[5].u_ram.u_macro.mem[100][9] = 1'b0;
    end
  end

  // Model the units: busy for a while after hold, with one false idle cycle,
  // and a sweep_done level that falls only a cycle after sweep rises
  int hold_cycles = 0;
  int sweep_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!hold) begin
      hold_cycles <= 0;
      idle <= 1'b0;
    end else begin
      hold_cycles <= hold_cycles + 1;
      idle <= (hold_cycles == 10) || (hold_cycles >= BUSY_CYCLES);
    end
    if (!sweep) begin
      sweep_cycles <= 0;
    end else begin
      sweep_cycles <= sweep_cycles + 1;
      sweep_done <= sweep_cycles >= SWEEP_CYCLES - 1;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Check the test bus protocol
  logic       a_busy_q = 1'b0;
  logic       b_busy_q = 1'b0;
  logic       c_busy_q = 1'b0;
  logic       a_sel_q = 1'b0;
  logic       b_sel_q = 1'b0;
  logic       c_sel_q = 1'b0;
  int         idle_run = 0;
  int         march_entry = -1;
  logic [2:0] state_q = 3'd0;
  logic       sweep_q = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if ((a_en || a_cmp) && !a_sel) fail("group A access without its select");
      if ((b_en || b_cmp) && !b_sel) fail("group B access without its select");
      if ((c_rd_en || c_wr_en || c_cmp || c_half_cmp) && !c_sel) fail("group C access without its select");
      if ((a_sel != a_sel_q) && (a_en || a_busy_q)) fail("group A select moved under an access");
      if ((b_sel != b_sel_q) && (b_en || b_busy_q)) fail("group B select moved under an access");
      if ((c_sel != c_sel_q) && (c_rd_en || c_wr_en || c_busy_q)) fail("group C select moved under an access");
      if ((a_sel + b_sel + c_sel) > 1) fail("two groups selected");
      if ((c_half_rd_en || c_half_wr_en) && c_addr[6]) fail("64-word macro accessed above address 63");
      if (c_rd_en && !c_addr[6] && !c_half_rd_en) fail("64-word macro read skipped");
      if (a_en && b_en) fail("groups A and B overlap");
      if (busy != hold) fail("busy and hold differ");
      if (sweep && (a_sel || b_sel || c_sel)) fail("sweep with a select raised");
      if ((state != state_q) && !(state == 3'd0 || state == state_q + 3'd1)) begin
        fail($sformatf("state %0d follows %0d", state, state_q));
      end
      if ((state_q == 3'd1) && (state == 3'd2) && (idle_run < 8)) fail("march began after a short idle run");
      if (!sweep && sweep_q && (sweep_cycles < SWEEP_CYCLES)) fail($sformatf("sweep lasted %0d cycles", sweep_cycles));
    end
    a_busy_q <= a_en || a_cmp;
    b_busy_q <= b_en || b_cmp;
    c_busy_q <= c_rd_en || c_wr_en || c_cmp || c_half_cmp;
    a_sel_q <= a_sel;
    b_sel_q <= b_sel;
    c_sel_q <= c_sel;
    state_q <= state;
    sweep_q <= sweep;
    idle_run <= idle ? idle_run + 1 : 0;
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic pulse_start();
    start = 1'b1;
    step(1);
    start = 1'b0;
  endtask

  // Run BIST to done and check its results
  task automatic run_bist(string name, logic [MACROS-1:0] expect_pass, logic [7:0] expect_a, logic [7:0] expect_b, logic [7:0] expect_c);
    int begin_cycle;
    int length;
    $display("mbist_tb: %s", name);
    begin_cycle = cycle;
    pulse_start();
    if (!hold || !busy || done) fail("hold, busy or done wrong after start");
    if (pass != '0) fail("pass bits not cleared by start");
    while (!done && cycle - begin_cycle < 20000) begin
      step(1);
      if (state == 3'd2 && cycle - begin_cycle == 100) begin
        pulse_start();
      end
    end
    length = cycle - begin_cycle;
    $display("mbist_tb: %s done after %0d cycles", name, length);
    if (!done) fail("BIST did not finish");
    if (length > 8000) fail($sformatf("BIST took %0d cycles", length));
    if (hold || busy || state != 3'd0) fail("hold, busy or state wrong after done");
    if (pass !== expect_pass) fail($sformatf("pass %h, expected %h", pass, expect_pass));
    if (fail_addr_a !== expect_a) fail($sformatf("group A fail address %0d, expected %0d", fail_addr_a, expect_a));
    if (fail_addr_b !== expect_b) fail($sformatf("group B fail address %0d, expected %0d", fail_addr_b, expect_b));
    if (fail_addr_c !== expect_c) fail($sformatf("group C fail address %0d, expected %0d", fail_addr_c, expect_c));
    step(20);
    if (!done || pass !== expect_pass) fail("results not held");
  endtask

  logic [MACROS-1:0] all_pass;
  logic [MACROS-1:0] planted_pass;

  initial begin
    all_pass = '1;
    planted_pass = '1;
    planted_pass[23] = 1'b0;
    planted_pass[5] = 1'b0;

    $display("mbist_tb: reset, %0d macros", MACROS);
    step(4);
    rst = 1'b0;
    step(4);
    if ($isunknown({hold, busy, done, sweep, state, pass, fail_addr_a, fail_addr_b, fail_addr_c})) fail("unknown result after reset");
    if ($isunknown({a_sel, a_en, a_we, a_cmp, b_sel, b_en, b_we, b_cmp})) fail("unknown group A or B control after reset");
    if ($isunknown({c_sel, c_rd_en, c_wr_en, c_cmp, c_half_rd_en, c_half_wr_en, c_half_cmp, macro_fail})) fail("unknown group C control after reset");
    if (hold || busy || done || sweep || a_sel || b_sel || c_sel || pass != '0) fail("outputs wrong after reset");

    run_bist("clean run", all_pass, 8'd0, 8'd0, 8'd0);

    plant = 1'b1;
    run_bist("planted stuck bits in macros 5 and 23", planted_pass, 8'd37, 8'd0, 8'd100);
    plant = 1'b0;

    $display("mbist_tb: reset during march B");
    pulse_start();
    while (state != 3'd3) step(1);
    step(300);
    rst = 1'b1;
    step(2);
    rst = 1'b0;
    step(1);
    if (hold || busy || done || a_sel || b_sel || c_sel || state != 3'd0) fail("outputs wrong after reset in march");

    run_bist("clean run after reset", all_pass, 8'd0, 8'd0, 8'd0);

    $display("mbist_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
