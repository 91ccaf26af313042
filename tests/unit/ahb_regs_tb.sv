// AHB register block unit bench

`timescale 1ns / 1ps

module ahb_regs_tb;

  localparam int ENGINES = 8;
  localparam int MACROS = 28 + 2 * ENGINES;
  localparam int SWEEP_CYCLES = 256;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst = 1'b1;
  logic fabric_rst = 1'b1;
  int   errors = 0;
  int   most_waits = 0;

  always #0.3545 clk = ~clk;
  always #0.625 fabric_clk = ~fabric_clk;

  logic              hsel = 1'b0;
  logic [15:0]       haddr = 16'd0;
  logic [1:0]        htrans = 2'd0;
  logic              hwrite = 1'b0;
  logic [2:0]        hsize = 3'd2;
  logic [31:0]       hwdata = 32'd0;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              sweep_done = 1'b0;
  logic              port_enable;
  logic [7:0]        slot_age;
  logic [8:0]        count_event = 9'd0;
  logic              counter_clear;
  logic [7:0]        dispatch_latency_worst = 8'd0;
  logic              bist_start;
  logic              bist_busy = 1'b0;
  logic              bist_done = 1'b0;
  logic [2:0]        bist_state = 3'd0;
  logic [MACROS-1:0] bist_pass = '0;
  logic [7:0]        bist_fail_addr_a = 8'd0;
  logic [7:0]        bist_fail_addr_b = 8'd0;
  logic [7:0]        bist_fail_addr_c = 8'd0;

  ahb_regs #(
    .ENGINES (ENGINES)
  ) u_ahb_regs (
    .clk                 (clk),
    .rst                 (rst),
    .fabric_clk          (fabric_clk),
    .fabric_rst          (fabric_rst),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .sweep_done          (sweep_done),
    .port_enable         (port_enable),
    .slot_age            (slot_age),
    .count_message       (count_event[0]),
    .count_record        (count_event[1]),
    .count_transform     (count_event[2]),
    .count_framing_error (count_event[3]),
    .count_slot_skip     (count_event[4]),
    .count_slot_timeout  (count_event[5]),
    .count_eviction      (count_event[6]),
    .count_interim       (count_event[7]),
    .count_unpaired      (count_event[8]),
    .counter_clear       (counter_clear),
    .dispatch_latency_worst (dispatch_latency_worst),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_state          (bist_state),
    .bist_pass           (bist_pass),
    .bist_fail_addr_a    (bist_fail_addr_a),
    .bist_fail_addr_b    (bist_fail_addr_b),
    .bist_fail_addr_c    (bist_fail_addr_c)
  );

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t ns: %s", $time, message);
    end
  endtask

  // Model the table sweep after each core reset
  int sweep_count = 0;

  always @(posedge clk) begin
    if (rst) begin
      sweep_count <= 0;
      sweep_done <= 1'b0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
    end else begin
      sweep_done <= 1'b1;
    end
  end

  // Count events and start pulses
  int event_total [0:8];
  int start_pulses = 0;
  int clear_pulses = 0;
  bit random_events = 1'b0;

  always @(posedge clk) begin
    if (u_ahb_regs.clear_counters || rst) begin
      for (int counter = 0; counter < 9; counter++) begin
        event_total[counter] = 0;
      end
    end else begin
      for (int counter = 0; counter < 9; counter++) begin
        event_total[counter] += count_event[counter];
      end
    end
    if (counter_clear && !rst) begin
      clear_pulses++;
    end
    if (bist_start && !rst) begin
      start_pulses++;
    end
    #0.05;
    if (random_events) begin
      count_event = 9'($urandom) & 9'($urandom);
    end
  end

  // Check that the request data hold still while the core can serve them
  logic [14:0] request_fields;
  logic [14:0] raised_fields;
  logic        request_before = 1'b0;

  assign request_fields = {u_ahb_regs.index_q, u_ahb_regs.write_q, u_ahb_regs.write_bit_q, u_ahb_regs.write_age_q};

  always @(posedge fabric_clk) begin
    #0.01;
    if (u_ahb_regs.request_q && !request_before) begin
      raised_fields = request_fields;
    end
    request_before = u_ahb_regs.request_q;
  end

  always @(posedge clk) begin
    if (u_ahb_regs.serve && (request_fields !== raised_fields)) begin
      fail($sformatf("core served request data 0x%04h, raised with 0x%04h", request_fields, raised_fields));
    end
  end

  // Count pulses that follow a core reset
  bit watch_core_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  int pulses_after_reset = 0;
  int late_pulses = 0;
  int writes_taken = 0;

  always @(posedge clk) begin
    if (!watch_core_reset) begin
      core_reset_seen = 1'b0;
    end else if (rst) begin
      core_reset_seen = 1'b1;
    end else if (core_reset_seen && (bist_start || counter_clear)) begin
      pulses_after_reset++;
    end
  end

  task automatic fabric_step(int cycles = 1);
    repeat (cycles) @(posedge fabric_clk);
    #0.1;
  endtask

  // Run one AHB transfer and check its response
  task automatic transfer(logic write, logic [15:0] address, logic [2:0] size, logic [31:0] data,
                          logic response, output logic [31:0] read_data);
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout) fabric_step();
    fabric_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      fabric_step();
    end
    read_data = hrdata;
    if (hresp !== response) begin
      fail($sformatf("%s 0x%04h: response %b, expected %b", write ? "write" : "read", address, hresp, response));
    end
    if (waits > most_waits) begin
      most_waits = waits;
    end
    fabric_step();
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, logic response = OKAY);
    logic [31:0] ignored;
    transfer(1'b1, address, 3'd2, data, response, ignored);
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, logic response = OKAY);
    logic [31:0] data;
    transfer(1'b0, address, 3'd2, 32'd0, response, data);
    if (response == OKAY && data !== expected) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic wait_core_ready();
    while (!sweep_done) @(posedge clk);
    fabric_step(4);
  endtask

  task automatic reset_fabric(int cycles);
    fabric_rst = 1'b1;
    fabric_step(cycles);
    fabric_rst = 1'b0;
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst = 1'b0;
  endtask

  // Let every synchronizer take a change one cycle late at random
  bind sync_2ff sync_resolution u_resolution (
    .clk    (clk),
    .d      (d),
    .stage1 (stage1_q)
  );

  // Read STATUS in every fabric cycle while BIST runs start and end at many
  // phases, and check that each read shows one state of the run
  bit status_reading = 1'b0;
  bit status_fail_last = 1'b0;
  int status_reads = 0;
  int status_faults = 0;

  task automatic read_status_continuously();
    logic [3:1] shown;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0004;
    hwrite = 1'b0;
    hsize = 3'd2;
    fabric_step();
    while (status_reading) begin
      fabric_step();
      shown = hrdata[3:1];
      status_reads++;
      if (shown[2:1] == 2'b00 || shown[2:1] == 2'b11 || (shown[2] && shown[3] != status_fail_last)
          || (!shown[2] && shown[3])) begin
        status_faults++;
        fail($sformatf("STATUS reads busy %b, done %b, fail %b, last run ended with fail %b", shown[1], shown[2],
                       shown[3], status_fail_last));
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    fabric_step();
  endtask

  task automatic run_bist_phases(int runs);
    for (int run = 0; run < runs; run++) begin
      bit fails = ($urandom_range(1) == 1);
      @(posedge fabric_clk);
      #((run % 25) * 0.05);
      @(posedge clk);
      #0.05;
      bist_busy = 1'b1;
      bist_done = 1'b0;
      bist_pass = '0;
      fabric_step($urandom_range(12, 4));
      @(posedge fabric_clk);
      #((run % 25) * 0.05);
      @(posedge clk);
      #0.05;
      status_fail_last = fails;
      bist_busy = 1'b0;
      bist_done = 1'b1;
      bist_pass = {MACROS{1'b1}};
      if (fails) bist_pass[$urandom_range(MACROS - 1)] = 1'b0;
      fabric_step($urandom_range(12, 4));
    end
  endtask

  task automatic status_across_run_ends(int runs);
    status_fail_last = (bist_pass != {MACROS{1'b1}});
    status_reads = 0;
    status_faults = 0;
    sync_resolution_pkg::enable = 1'b1;
    status_reading = 1'b1;
    fork
      read_status_continuously();
      begin
        run_bist_phases(runs);
        status_reading = 1'b0;
      end
    join
    sync_resolution_pkg::enable = 1'b0;
    $display("ahb_regs_tb: %0d STATUS reads over %0d runs, %0d incoherent", status_reads, runs, status_faults);
  endtask

  logic [31:0] data;

  initial begin
    for (int counter = 0; counter < 9; counter++) begin
      event_total[counter] = 0;
    end

    $display("ahb_regs_tb: reset");
    fabric_step(4);
    if ($isunknown({hreadyout, hresp})) fail("unknown AHB control during reset");
    fabric_rst = 1'b0;
    repeat (6) @(posedge clk);
    rst = 1'b0;
    if ($isunknown({port_enable, slot_age, bist_start, hrdata})) fail("unknown output after reset");

    $display("ahb_regs_tb: core registers during the sweep");
    check_read(16'h0000, 32'h534D_4201);
    check_read(16'h0004, 32'h0000_0001);
    check_read(16'h0010, 32'd0, ERROR);
    write(16'h0010, 32'd0, ERROR);
    if (port_enable !== 1'b1) fail("port enable changed by a refused write");
    wait_core_ready();
    check_read(16'h0004, 32'h0000_0000);

    $display("ahb_regs_tb: fabric registers");
    check_read(16'h0008, 32'd0);
    write(16'h0008, 32'hDEAD_BEEF);
    check_read(16'h0008, 32'hDEAD_BEEF);
    write(16'h0000, 32'h1234_5678);
    check_read(16'h0000, 32'h534D_4201);

    $display("ahb_regs_tb: write then read in back-to-back cycles");
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 16'h0008;
    hwrite = 1'b1;
    fabric_step();
    hwdata = 32'h0BAD_F00D;
    hwrite = 1'b0;
    fabric_step();
    hsel = 1'b0;
    htrans = 2'b00;
    if (!hreadyout || hresp || hrdata !== 32'h0BAD_F00D) fail($sformatf("forwarded read gave 0x%08h", hrdata));
    fabric_step();

    $display("ahb_regs_tb: refused accesses");
    transfer(1'b0, 16'h0000, 3'd0, 32'd0, ERROR, data);
    transfer(1'b1, 16'h0008, 3'd1, 32'd0, ERROR, data);
    transfer(1'b0, 16'h0010, 3'd1, 32'd0, ERROR, data);
    check_read(16'h0012, 32'd0, ERROR);
    check_read(16'h0048, 32'd0, ERROR);
    check_read(16'h0114, 32'd0, ERROR);
    check_read(16'h8010, 32'd0, ERROR);
    check_read(16'h0008, 32'h0BAD_F00D);

    $display("ahb_regs_tb: hardware configuration and dispatch latency");
    check_read(16'h000C, {16'd0, 8'(MACROS), 4'd0, 4'(ENGINES)});
    write(16'h000C, 32'hFFFF_FFFF);
    check_read(16'h000C, {16'd0, 8'(MACROS), 4'd0, 4'(ENGINES)});
    dispatch_latency_worst = 8'd6;
    check_read(16'h0044, 32'd6);
    dispatch_latency_worst = 8'hA5;
    check_read(16'h0044, 32'h0000_00A5);

    $display("ahb_regs_tb: configuration");
    check_read(16'h0010, 32'h0000_0001);
    write(16'h0010, 32'hFFFF_2A00);
    if (port_enable !== 1'b0 || slot_age !== 8'h2A) fail("configuration outputs wrong");
    check_read(16'h0010, 32'h0000_2A00);
    write(16'h0010, 32'h0000_0001);
    check_read(16'h0010, 32'h0000_0001);

    $display("ahb_regs_tb: core write and read back to back");
    for (int value = 1; value < 9; value++) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = 16'h0010;
      hwrite = 1'b1;
      fabric_step();
      hwdata = 32'h0000_0100 * value;
      hwrite = 1'b0;
      while (!hreadyout) fabric_step();
      fabric_step();
      hsel = 1'b0;
      htrans = 2'b00;
      while (!hreadyout) fabric_step();
      if (hresp || hrdata !== 32'h0000_0100 * value) fail($sformatf("back-to-back read gave 0x%08h", hrdata));
      fabric_step();
    end
    write(16'h0010, 32'h0000_0001);

    $display("ahb_regs_tb: counters");
    random_events = 1'b1;
    repeat (500) @(posedge clk);
    random_events = 1'b0;
    #0.2;
    count_event = 9'd0;
    repeat (4) @(posedge clk);
    for (int counter = 0; counter < 9; counter++) begin
      check_read(16'h0020 + 16'(4 * counter), 32'(event_total[counter]));
    end
    count_event = 9'h1FF;
    write(16'h0014, 32'h0000_0001);
    count_event = 9'd0;
    repeat (4) @(posedge clk);
    for (int counter = 0; counter < 9; counter++) begin
      check_read(16'h0020 + 16'(4 * counter), 32'(event_total[counter]));
    end
    write(16'h0014, 32'h0000_0000);
    check_read(16'h0014, 32'd0);
    if (clear_pulses != 1) fail($sformatf("%0d counter clear pulses, expected 1", clear_pulses));

    $display("ahb_regs_tb: counter reads across the carry between its halves");
    write(16'h0014, 32'h0000_0001);
    count_event = 9'h001;
    repeat (65400) @(posedge clk);
    while (event_total[0] < 65536 + 400) begin
      int count_before;
      logic [31:0] value;
      count_before = event_total[0];
      transfer(1'b0, 16'h0020, 3'd2, 32'd0, OKAY, value);
      if (value + 2 < count_before || value > event_total[0]) begin
        fail($sformatf("MESSAGE_COUNT read 0x%08h while the count went from 0x%08h to 0x%08h", value, count_before, event_total[0]));
      end
    end
    count_event = 9'd0;
    repeat (4) @(posedge clk);
    check_read(16'h0020, 32'(event_total[0]));
    write(16'h0014, 32'h0000_0001);

    $display("ahb_regs_tb: BIST control and results");
    write(16'h0100, 32'h0000_0000);
    write(16'h0100, 32'h0000_0001);
    repeat (4) @(posedge clk);
    if (start_pulses != 1) fail($sformatf("%0d BIST start pulses, expected 1", start_pulses));
    bist_busy = 1'b1;
    bist_state = 3'd3;
    fabric_step(6);
    check_read(16'h0004, 32'h0000_0002);
    check_read(16'h0104, 32'h0000_0031);
    bist_busy = 1'b0;
    bist_state = 3'd0;
    bist_done = 1'b1;
    bist_pass = {MACROS{1'b1}};
    bist_pass[5] = 1'b0;
    bist_pass[40] = 1'b0;
    bist_fail_addr_a = 8'd37;
    bist_fail_addr_b = 8'd0;
    bist_fail_addr_c = 8'd100;
    fabric_step(6);
    check_read(16'h0004, 32'h0000_000C);
    check_read(16'h0104, 32'h0000_0002);
    check_read(16'h0108, 32'hFFFF_FFDF);
    check_read(16'h010C, 32'h0000_0EFF);
    check_read(16'h0110, 32'h0064_0025);
    bist_pass = {MACROS{1'b1}};
    fabric_step(6);
    check_read(16'h0004, 32'h0000_0004);

    $display("ahb_regs_tb: fabric reset at each cycle of a core access");
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          transfer(1'b1, 16'h0010, 3'd2, 32'h0000_0100 * offset, OKAY, data);
        end
        begin
          fabric_step(offset + 1);
          fabric_rst = 1'b1;
          fabric_step(4);
          fabric_rst = 1'b0;
        end
      join_any
      disable fork;
      fabric_rst = 1'b0;
      hsel = 1'b0;
      htrans = 2'b00;
      fabric_step(5);
      write(16'h0010, 32'h0000_0001 | (32'h0000_0100 * offset));
      check_read(16'h0010, 32'h0000_0001 | (32'h0000_0100 * offset));
    end

    $display("ahb_regs_tb: access in the first cycle after a fabric reset");
    fabric_rst = 1'b1;
    fabric_step(4);
    fabric_rst = 1'b0;
    write(16'h0010, 32'h0000_0701);
    check_read(16'h0010, 32'h0000_0701);
    fabric_rst = 1'b1;
    fabric_step(4);
    fabric_rst = 1'b0;
    write(16'h0008, 32'h0000_5555);
    check_read(16'h0008, 32'h0000_5555);

    $display("ahb_regs_tb: core reset at each cycle of a core access");
    for (int offset = 0; offset < 12; offset++) begin
      logic response;
      logic [31:0] read_data;
      fork
        begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = 16'h0010;
          hwrite = 1'b0;
          hsize = 3'd2;
          fabric_step();
          hsel = 1'b0;
          htrans = 2'b00;
          while (!hreadyout) fabric_step();
          response = hresp;
          read_data = hrdata;
          fabric_step();
        end
        begin
          repeat (offset + 1) @(posedge clk);
          rst = 1'b1;
          repeat (4) @(posedge clk);
          rst = 1'b0;
        end
      join
      if (response == OKAY && read_data !== 32'h0000_0701) fail($sformatf("read across a core reset gave 0x%08h", read_data));
      check_read(16'h0010, 32'd0, ERROR);
      check_read(16'h0004, 32'h0000_0005);
      wait_core_ready();
      check_read(16'h0010, 32'h0000_0001);
      write(16'h0010, 32'h0000_0701);
    end

    $display("ahb_regs_tb: BIST start, then each reset alone");
    start_pulses = 0;
    clear_pulses = 0;
    write(16'h0010, 32'h0000_2A01);
    write(16'h0100, 32'h0000_0001);
    repeat (4) @(posedge clk);
    if (start_pulses != 1) fail($sformatf("%0d BIST start pulses after one start, expected 1", start_pulses));
    reset_fabric(4);
    repeat (40) @(posedge clk);
    if (start_pulses != 1) fail("BIST started by a fabric reset alone");
    reset_core(4);
    repeat (40) @(posedge clk);
    if (start_pulses != 1) fail("BIST started by a core reset alone");
    wait_core_ready();
    repeat (40) @(posedge clk);
    if (start_pulses != 1) fail("BIST started after the core reset ended");
    if (clear_pulses != 0) fail("counters cleared by a reset alone");
    check_read(16'h0010, 32'h0000_0001);

    $display("ahb_regs_tb: fabric reset in each cycle of a BIST start or counter clear");
    write(16'h0010, 32'h0000_2A01);
    for (int offset = 0; offset < 24; offset++) begin
      start_pulses = 0;
      clear_pulses = 0;
      fork
        begin
          transfer(1'b1, offset[0] ? 16'h0014 : 16'h0100, 3'd2, 32'h0000_0001, OKAY, data);
        end
        begin
          fabric_step(offset / 2 + 1);
          reset_fabric(4);
        end
      join
      late_pulses = start_pulses + clear_pulses;
      writes_taken += late_pulses;
      if (late_pulses > 1) fail($sformatf("one write in flight gave %0d pulses", late_pulses));
      write(16'h0008, 32'h0000_0000);
      repeat (20) @(posedge clk);
      if (start_pulses + clear_pulses != late_pulses) fail("pulse after the fabric reset had ended");
      check_read(16'h0010, 32'h0000_2A01);
    end
    $display("ahb_regs_tb: %0d of 24 writes cut by the fabric reset took effect", writes_taken);
    write(16'h0010, 32'h0000_0001);

    $display("ahb_regs_tb: core reset in each cycle of a BIST start or counter clear");
    for (int offset = 0; offset < 24; offset++) begin
      logic response;
      pulses_after_reset = 0;
      watch_core_reset = 1'b1;
      fork
        begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = offset[0] ? 16'h0014 : 16'h0100;
          hwrite = 1'b1;
          hsize = 3'd2;
          fabric_step();
          hsel = 1'b0;
          htrans = 2'b00;
          hwdata = 32'h0000_0001;
          while (!hreadyout) fabric_step();
          response = hresp;
          fabric_step();
        end
        begin
          repeat (offset / 2 + 1) @(posedge clk);
          reset_core(4);
        end
      join
      wait_core_ready();
      repeat (40) @(posedge clk);
      watch_core_reset = 1'b0;
      if (pulses_after_reset != 0) fail($sformatf("%0d pulses after a core reset at offset %0d", pulses_after_reset, offset));
      check_read(16'h0010, 32'h0000_0001);
    end

    $display("ahb_regs_tb: STATUS read in every fabric cycle as BIST runs start and end");
    status_across_run_ends(400);
    check_read(16'h0004, {28'd0, status_fail_last, 3'b100});

    $display("ahb_regs_tb: most wait states %0d", most_waits);
    if (most_waits > 16) fail("more than 16 wait states");
    $display("ahb_regs_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #150000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
