// Synchronizer and clock gate unit bench

`timescale 1ns / 1ps

module sync_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.3545 clk = ~clk;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Two-flop synchronizer
  logic rst = 1'b1;
  logic d = 1'b0;
  logic q;

  sync_2ff u_sync (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q)
  );

  // Reset synchronizer
  logic rst_n_in = 1'b0;
  logic rst_n_out;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  // Clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  int start_count;

  task automatic count_edges(string name, int cycles, int expected);
    int first;
    first = gated_edges;
    step(cycles);
    if (gated_edges - first != expected) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", name, gated_edges - first, expected));
    end
  endtask

  initial begin
    $display("sync_tb: two-flop synchronizer");
    step(3);
    if (q !== 1'b0) fail("synchronizer not cleared by reset");
    rst = 1'b0;
    d = 1'b1;
    step(1);
    if (q !== 1'b0) fail("synchronizer passed a bit after one edge");
    step(1);
    if (q !== 1'b1) fail("synchronizer did not pass a bit after two edges");
    d = 1'b0;
    step(2);
    if (q !== 1'b0) fail("synchronizer did not follow a fall");
    d = 1'b1;
    step(1);
    rst = 1'b1;
    step(1);
    if (q !== 1'b0) fail("synchronizer reset did not clear the second stage");
    rst = 1'b0;
    step(1);
    if (q !== 1'b0) fail("synchronizer reset did not clear the first stage");

    $display("sync_tb: reset synchronizer");
    rst_n_in = 1'b1;
    #0.01;
    if (rst_n_out !== 1'b0) fail("reset released without a clock");
    step(1);
    if (rst_n_out !== 1'b0) fail("reset released after one edge");
    step(1);
    if (rst_n_out !== 1'b1) fail("reset not released after two edges");
    #0.1;
    rst_n_in = 1'b0;
    #0.01;
    if (rst_n_out !== 1'b0) fail("reset did not assert between edges");
    #0.1;
    rst_n_in = 1'b1;
    step(1);
    if (rst_n_out !== 1'b0) fail("short reset released after one edge");
    step(1);
    if (rst_n_out !== 1'b1) fail("short reset not released after two edges");

    $display("sync_tb: clock gate");
    count_edges("disabled", 5, 0);
    enable = 1'b1;
    count_edges("enabled", 5, 5);
    enable = 1'b0;
    count_edges("disabled again", 5, 0);
    test_enable = 1'b1;
    count_edges("test enable", 5, 5);
    test_enable = 1'b0;
    start_count = gated_edges;
    @(negedge clk);
    #0.05;
    enable = 1'b1;
    @(posedge clk);
    #0.05;
    enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1) fail("gated pulse cut short by enable falling in the high phase");
    step(3);
    if (gated_edges - start_count != 1) fail("enable held across one edge did not give one edge");
    @(posedge clk);
    #0.05;
    enable = 1'b1;
    #0.1;
    enable = 1'b0;
    count_edges("enable pulse in the high phase", 3, 0);

    $display("sync_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
