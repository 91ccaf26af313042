// Control outputs after reset

`timescale 1ns/100fs

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire  s_axis_tready;
  wire  rec_valid;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  int   core_unknown = 0;
  int   fabric_unknown = 0;
  int   tready_rise = -1;
  int   core_cycle = 0;
  bit   core_released = 0;
  bit   fabric_released = 0;

  // Clocks at the functional periods
  always #0.3545 core_clk = ~core_clk;
  initial begin
    #0.2;
    forever #0.625 fabric_clk = ~fabric_clk;
  end

  smb_extractor dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .rec_data      (),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_in       ('0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // Hold each reset for its minimum length. With +in_flight the core reset lasts 8 core_clk cycles, which
  // covers 4 fabric_clk cycles, the minimum when a register access is in flight. An unknown start state may
  // hold such an access.
  initial begin
    int core_hold;
    int fabric_hold;

    core_hold = RESET_CYCLES;
    fabric_hold = RESET_CYCLES;
    if ($test$plusargs("in_flight")) begin
      core_hold = RESET_CYCLES * 2;
    end
    $display("reset: core_rst_n for %0d core_clk cycles, fabric_rst_n for %0d fabric_clk cycles",
             core_hold, fabric_hold);
    fork
      begin
        repeat (core_hold) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("reset: core_rst_n released at %0.3f ns", $realtime);
        @(posedge core_clk);
        core_released = 1;
      end
      begin
        repeat (fabric_hold) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        $display("reset: fabric_rst_n released at %0.3f ns", $realtime);
        @(posedge fabric_clk);
        fabric_released = 1;
      end
    join
  end

  // Check the core outputs in every core cycle from the first edge after the release
  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycle++;
      if ($isunknown({s_axis_tready, rec_valid})) begin
        if (core_unknown < 5) begin
          $display("FAIL core cycle %0d after reset: s_axis_tready %b, rec_valid %b", core_cycle, s_axis_tready,
                   rec_valid);
        end
        core_unknown++;
      end
      if (s_axis_tready === 1'b1 && tready_rise < 0) begin
        tready_rise = core_cycle;
      end
    end
  end

  // Check the AHB outputs in every fabric cycle from the first edge after the release
  always @(negedge fabric_clk) begin
    if (fabric_released && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (fabric_unknown < 5) begin
        $display("FAIL fabric cycle after reset at %0.3f ns: ahb_hreadyout %b, ahb_hresp %b", $realtime,
                 ahb_hreadyout, ahb_hresp);
      end
      fabric_unknown++;
    end
  end

  // Run the clocks past the table sweep and judge
  initial begin
    wait (core_released && fabric_released);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 0) begin
        $display("reset: core cycle %0d after release", cycle);
      end
    end
    if (tready_rise > 0) begin
      $display("reset: s_axis_tready rises %0d core cycles after the release", tready_rise);
    end else begin
      $display("reset: s_axis_tready stays low");
    end
    $display("FIGURE reset_unknown_core_cycles %0d", core_unknown);
    $display("FIGURE reset_unknown_fabric_cycles %0d", fabric_unknown);
    if (core_unknown > 0 || fabric_unknown > 0) begin
      $fatal(1, "RESET FAIL: a control output is unknown after reset");
    end
    $display("RESET PASS: no control output unknown in %0d core cycles after reset", RUN_CYCLES);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RUN_CYCLES * 2.0 + 100.0);
    $fatal(1, "RESET FAIL: time-out");
  end

endmodule
