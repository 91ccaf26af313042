// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SEARCH = 4096;
  localparam int WINDOW = 512;
  localparam int CYCLES = SEARCH + WINDOW;

  // Both clocks come from one 200 MHz source in phase, as the tester drives them
  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [CHAINS-1:0]     sent [CYCLES];
  logic [CHAINS-1:0]     seen [CYCLES];
  int                    stitched [CHAINS];
  int                    measured [CHAINS];
  bit                    inverted [CHAINS];
  int                    failures = 0;

  always #2.5 clk = ~clk;

  smb_extractor dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .rec_data      (),
    .rec_valid     (),
    .rec_ready     (1'b0),
    .fabric_clk    (clk),
    .fabric_rst_n  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1)
  );

  // Return whether a chain repeats its input after a delay, inverted or not
  function automatic bit delivers(int chain, int delay, bit inverted);
    for (int cycle = SEARCH; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int seed;
    int shortest;
    int longest;

    // Read the stitched lengths
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), stitched[chain])) begin
        $fatal(1, "SCAN FAIL: no stitched length for chain %0d", chain);
      end
    end
    void'($urandom(seed));
    $display("scan: shifting %0d cycles of 5 ns through %0d chains", CYCLES, CHAINS);

    // Shift a random pattern, one new bit a chain each cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Find the delay of each chain over the last cycles
    shortest = SEARCH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int delay = 1; delay < SEARCH && measured[chain] == 0; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (measured[chain] == 0 && delivers(chain, delay, polarity)) begin
            measured[chain] = delay;
            inverted[chain] = polarity;
          end
        end
      end

      // Every SDFH flop inverts, so an odd chain delivers the pattern inverted
      if (measured[chain] == 0) begin
        $display("FAIL chain %0d: the pattern does not come out within %0d cycles", chain, SEARCH);
        failures++;
      end else if (measured[chain] != stitched[chain]) begin
        $display("FAIL chain %0d: length %0d, stitched as %0d", chain, measured[chain], stitched[chain]);
        failures++;
      end else if (inverted[chain] != measured[chain] % 2) begin
        $display("FAIL chain %0d: length %0d, but the pattern comes out %s", chain, measured[chain],
                 inverted[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("PASS chain %0d: length %0d, %s at scan_out[%0d]", chain, measured[chain],
                 measured[chain] % 2 ? "inverted" : "true", chain);
      end
      if (measured[chain] != 0) begin
        shortest = measured[chain] < shortest ? measured[chain] : shortest;
        longest = measured[chain] > longest ? measured[chain] : longest;
      end
    end

    // Balance within 5%
    if (longest * 100 > shortest * 105) begin
      $display("FAIL balance: lengths %0d to %0d", shortest, longest);
      failures++;
    end
    $display("FIGURE scan_chain_length_min %0d", shortest);
    $display("FIGURE scan_chain_length_max %0d", longest);
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d of the checks failed", failures);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CYCLES * 5.0 + 1000.0);
    $fatal(1, "SCAN FAIL: time-out");
  end

endmodule
