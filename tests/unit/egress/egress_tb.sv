// Egress unit bench

`timescale 1ns / 1ps

module egress_tb;

  localparam int RECORDS = 2000;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] reset_n;
  logic rst;
  logic port_reset_n;
  logic hold = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   cycle = 0;

  always #0.3545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         record_valid = 1'b0;
  logic [255:0] record_data = '0;
  logic         record_first = 1'b0;
  logic         record_space;
  logic [255:0] rec_data;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic         egress_idle;
  logic         count_record;
  logic [3:0]   bist_fail;

  // Core reset as the top level builds it
  reset_sync #(
    .COPIES (2)
  ) u_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (reset_n)
  );

  assign rst = ~reset_n[0];
  assign port_reset_n = reset_n[1];

  egress u_dut (
    .clk           (clk),
    .rst           (rst),
    .port_reset_n  (port_reset_n),
    .hold          (hold),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_first  (record_first),
    .record_space  (record_space),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .egress_idle   (egress_idle),
    .count_record  (count_record),
    .bist_sel      (1'b0),
    .bist_rd_en    (1'b0),
    .bist_wr_en    (1'b0),
    .bist_addr     (6'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_expect   (1'b0),
    .bist_fail     (bist_fail)
  );

  // Expected beats in order
  logic [255:0] expected [$];
  logic [255:0] held_data;
  logic         waiting = 1'b0;
  int           received = 0;
  int           ready_percent = 100;

  // Check every beat taken and that a waiting beat holds still, once the first reset has acted
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (!rst && reset_seen) begin
      if (waiting && rec_valid && (rec_data !== held_data)) begin
        $display("ERROR: rec_data changed while waiting at cycle %0d", cycle);
        errors++;
      end
      if (rec_valid && rec_ready) begin
        checks++;
        received++;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected beat %h", rec_data);
          errors++;
        end else begin
          if (rec_data !== expected[0]) begin
            $display("ERROR: beat %0d\n  got  %h\n  want %h", received, rec_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
      waiting <= rec_valid && !rec_ready;
      held_data <= rec_data;
    end
  end

  // Check the port while BIST holds the block
  // A beat offered before the hold reached egress is finished, and so is the
  // second beat of a record whose first beat was taken. No record starts.
  bit hold_seen = 1'b0;
  bit half_taken = 1'b0;
  int first_beats = 0;
  int records_counted = 0;

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      if (hold_seen && rec_valid && !waiting && rec_data[255]) begin
        $display("ERROR: record started under hold at cycle %0d", cycle);
        errors++;
      end
      if (rec_valid && rec_ready) begin
        half_taken <= rec_data[255];
        first_beats += int'(rec_data[255]);
      end
      records_counted += int'(count_record);
    end
    hold_seen <= hold;
  end

  // Drive rec_ready at a chosen duty
  always @(posedge clk) begin
    #0.1;
    rec_ready = ($urandom_range(99) < ready_percent);
  end

  // Send one record of two beats once there is space
  task automatic send_record(int number);
    logic [255:0] beat;
    logic         first;
    while (!record_space) begin
      @(posedge clk);
      #0.1;
    end
    for (int index = 0; index < 2; index++) begin
      first = index == 0;
      beat = {first, 7'd0, 24'(number), 24'(index), {24{8'(number + index)}}, 8'h5a};
      record_valid = 1'b1;
      record_data = beat;
      record_first = first;
      expected.push_back(beat);
      @(posedge clk);
      #0.1;
    end
    record_valid = 1'b0;
    if ($urandom_range(3) == 0) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    ready_percent = 100;
    while ((expected.size() != 0 || !egress_idle) && limit < 2000) begin
      @(posedge clk);
      #0.1;
      limit++;
    end
  endtask

  int number = 0;

  // Raise the hold at a chosen cycle of steady traffic, let egress empty, then release it
  task automatic hold_in_traffic(int offset, int duty);
    int limit;
    ready_percent = duty;
    fork
      begin
        for (int index = 0; index < 12; index++) begin
          send_record(number++);
        end
      end
      begin
        repeat (offset + 2) @(posedge clk);
        #0.1;
        hold = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    #0.1;
    ready_percent = 60;
    limit = 0;
    while (!egress_idle && limit < 2000) begin
      @(posedge clk);
      #0.1;
      limit++;
    end
    checks++;
    if (!egress_idle || half_taken) begin
      $display("ERROR: hold at offset %0d left egress %s", offset, half_taken ? "with a record cut" : "busy");
      errors++;
    end
    expected.delete();
    hold = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
  endtask

  initial begin
    repeat (7) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;

    // Idle egress adds only its output register
    $display("egress_tb: bypass latency");
    for (int index = 0; index < 2; index++) begin
      record_valid = 1'b1;
      record_data = {index == 0 ? 1'b1 : 1'b0, 255'(index + 77)};
      record_first = index == 0;
      expected.push_back(record_data);
      @(posedge clk);
      #0.1;
      record_valid = 1'b0;
      checks++;
      if (!rec_valid || (rec_data !== expected[expected.size() - 1])) begin
        $display("ERROR: beat %0d not at the port one cycle after it arrived", index);
        errors++;
      end
    end
    drain();

    // Full rate with the port always ready
    $display("egress_tb: full rate");
    for (int index = 0; index < 200; index++) begin
      send_record(number++);
    end
    drain();

    // Back-pressure at several duties
    for (int duty = 10; duty < 100; duty += 40) begin
      $display("egress_tb: rec_ready %0d percent", duty);
      ready_percent = duty;
      for (int index = 0; index < RECORDS / 4; index++) begin
        send_record(number++);
      end
      drain();
    end

    // Stop the port until the buffer fills
    $display("egress_tb: buffer full");
    ready_percent = 0;
    repeat (2) @(posedge clk);
    #0.1;
    for (int index = 0; index < 40 && record_space; index++) begin
      send_record(number++);
      repeat (2) @(posedge clk);
      #0.1;
    end
    checks++;
    if (record_space) begin
      $display("ERROR: record_space high with %0d beats queued", expected.size());
      errors++;
    end
    $display("egress_tb: %0d beats held at the stop", expected.size());
    drain();

    // Core reset empties the buffer, and rec_valid falls at the edge where it takes effect
    $display("egress_tb: reset in traffic");
    ready_percent = 0;
    for (int index = 0; index < 4; index++) begin
      send_record(number++);
    end
    #0.2;
    core_rst_n = 1'b0;
    #0.01;
    checks++;
    if (!rec_valid) begin
      $display("ERROR: rec_valid fell between clock edges");
      errors++;
    end
    for (int edge_count = 1; edge_count < 3; edge_count++) begin
      @(posedge clk);
      #0.1;
      checks++;
      if (!rec_valid) begin
        $display("ERROR: rec_valid fell at edge %0d of the reset", edge_count);
        errors++;
      end
    end
    @(posedge clk);
    #0.01;
    checks++;
    if (rec_valid || !rst) begin
      $display("ERROR: rec_valid %b and rst %b after the third edge of the reset", rec_valid, rst);
      errors++;
    end
    expected.delete();
    repeat (4) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    checks++;
    if (rst) begin
      $display("ERROR: reset not released three edges after core_rst_n rose");
      errors++;
    end
    @(posedge clk);
    #0.1;
    checks++;
    if (rec_valid || !egress_idle) begin
      $display("ERROR: not empty after reset");
      errors++;
    end
    ready_percent = 70;
    for (int index = 0; index < 50; index++) begin
      send_record(number++);
    end
    drain();

    // BIST hold at every point of a record, with the port stalled or slow
    $display("egress_tb: BIST hold in traffic");
    for (int offset = 0; offset < 24; offset++) begin
      hold_in_traffic(offset, 0);
      hold_in_traffic(offset, 30);
      hold_in_traffic(offset, 100);
    end
    ready_percent = 70;
    for (int index = 0; index < 50; index++) begin
      send_record(number++);
    end
    drain();

    checks++;
    if (expected.size() != 0 || !egress_idle) begin
      $display("ERROR: %0d beats never left", expected.size());
      errors++;
    end
    checks++;
    if (records_counted != first_beats) begin
      $display("ERROR: %0d records counted, %0d first beats taken", records_counted, first_beats);
      errors++;
    end
    $display("egress_tb: %0d beats, %0d checks, %0d errors", received, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
