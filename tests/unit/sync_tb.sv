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

  // Reset synchronizer and the two port gates, wired as the top level wires them
  logic       rst_n_in = 1'b0;
  logic [2:0] rst_n_out;
  logic       core_rst;

  reset_sync #(
    .COPIES (3)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  assign core_rst = ~rst_n_out[0];

  logic        sweep = 1'b0;
  logic        tvalid = 1'b0;
  logic        tready;
  logic        record_valid = 1'b0;
  logic        record_space;
  logic        rec_valid;
  logic [63:0] lane_rd_data [8];
  logic        lane_rd_en [8];
  logic [6:0]  lane_rd_addr [8];
  logic [7:0]  ingress_fail;
  logic [3:0]  egress_fail;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_rd_en[lane] = 1'b0;
      lane_rd_addr[lane] = 7'd0;
    end
  end

  ingress u_ingress (
    .clk             (clk),
    .rst             (core_rst),
    .port_reset_n    (rst_n_out[1]),
    .sweep           (sweep),
    .bist_hold       (1'b0),
    .port_enable     (1'b1),
    .s_axis_tdata    ('0),
    .s_axis_tkeep    ({64{1'b1}}),
    .s_axis_tlast    (1'b1),
    .s_axis_tuser    (16'd5),
    .s_axis_tvalid   (tvalid),
    .s_axis_tready   (tready),
    .beat_valid      (),
    .beat_data       (),
    .beat_bytes      (),
    .beat_first      (),
    .beat_last       (),
    .beat_flow       (),
    .beat_flow_start (),
    .beat_flow_end   (),
    .beat_address    (),
    .beat_stamp      (),
    .cycle_stamp     (),
    .held_beats      (8'd0),
    .window_beats    (4'd0),
    .ingress_empty   (),
    .lane_rd_en      (lane_rd_en),
    .lane_rd_addr    (lane_rd_addr),
    .lane_rd_data    (lane_rd_data),
    .bist_sel        (1'b0),
    .bist_rd_en      (1'b0),
    .bist_wr_en      (1'b0),
    .bist_addr       (7'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_expect     (1'b0),
    .bist_fail       (ingress_fail)
  );

  egress u_egress (
    .clk           (clk),
    .rst           (core_rst),
    .port_reset_n  (rst_n_out[2]),
    .hold          (1'b0),
    .record_valid  (record_valid),
    .record_data   ({1'b1, 255'd77}),
    .record_first  (1'b1),
    .record_space  (record_space),
    .rec_data      (),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .egress_idle   (),
    .bist_sel      (1'b0),
    .bist_rd_en    (1'b0),
    .bist_wr_en    (1'b0),
    .bist_addr     (6'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_expect   (1'b0),
    .bist_fail     (egress_fail)
  );

  // Flag any port change away from a rising edge
  realtime last_edge = 0;
  bit      watch_ports = 1'b0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(tready or rec_valid) begin
    if (watch_ports && ($realtime != last_edge)) begin
      fail($sformatf("port changed %0.3f ns after a rising edge (tready %b, rec_valid %b)", $realtime - last_edge,
                     tready, rec_valid));
    end
  end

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
    step(2);
    if (rst_n_out !== 3'b000) fail("reset not asserted after three edges");
    #0.1;
    rst_n_in = 1'b1;
    #0.01;
    if (rst_n_out !== 3'b000) fail("reset released without a clock");
    step(1);
    if (rst_n_out !== 3'b000) fail("reset released after one edge");
    step(1);
    if (rst_n_out !== 3'b000) fail("reset released after two edges");
    step(1);
    if (rst_n_out !== 3'b111) fail("reset not released after three edges");
    #0.1;
    rst_n_in = 1'b0;
    #0.01;
    if (rst_n_out !== 3'b111) fail("reset asserted between edges");
    step(1);
    if (rst_n_out !== 3'b111) fail("reset asserted after one edge");
    step(1);
    if (rst_n_out !== 3'b111) fail("reset asserted after two edges");
    step(1);
    if (rst_n_out !== 3'b000) fail("reset not asserted after three edges");
    #0.1;
    rst_n_in = 1'b1;
    step(3);
    if (rst_n_out !== 3'b111) fail("short reset not released after three edges");

    $display("sync_tb: port gates when core_rst_n falls between edges");
    watch_ports = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      real fall_at;
      fall_at = (offset + 0.5) * 0.709 / 8.0;

      // Open both ports
      tvalid = 1'b1;
      record_valid = 1'b1;
      @(posedge clk);
      #0.05;
      record_valid = 1'b0;
      step(3);
      if (tready !== 1'b1 || rec_valid !== 1'b1) fail($sformatf("ports not open before the reset (%b %b)", tready, rec_valid));

      // Lower the reset inside a cycle
      @(posedge clk);
      #(fall_at);
      rst_n_in = 1'b0;
      for (int edge_count = 1; edge_count < 3; edge_count++) begin
        @(posedge clk);
        #0.01;
        if (tready !== 1'b1 || rec_valid !== 1'b1 || core_rst)
          fail($sformatf("offset %0d: reset took effect at edge %0d", offset, edge_count));
      end
      @(posedge clk);
      #0.01;
      if (tready !== 1'b0 || rec_valid !== 1'b0) fail($sformatf("offset %0d: ports high after the third edge", offset));
      if (!core_rst) fail($sformatf("offset %0d: core not in reset at the third edge", offset));

      // Release with the sweep running, then end the sweep
      sweep = 1'b1;
      step(2);
      #(fall_at);
      rst_n_in = 1'b1;
      step(2);
      if (!core_rst) fail($sformatf("offset %0d: reset released by the second edge", offset));
      step(1);
      if (core_rst) fail($sformatf("offset %0d: reset not released at the third edge", offset));
      step(8);
      if (tready !== 1'b0) fail($sformatf("offset %0d: s_axis_tready rose during the sweep", offset));
      if (rec_valid !== 1'b0) fail($sformatf("offset %0d: rec_valid rose with no record", offset));
      sweep = 1'b0;
      step(2);
      if (tready !== 1'b1) fail($sformatf("offset %0d: s_axis_tready did not rise after the sweep", offset));
    end
    watch_ports = 1'b0;
    tvalid = 1'b0;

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
