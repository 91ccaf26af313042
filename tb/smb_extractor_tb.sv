// smb_extractor testbench

module smb_extractor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import smb_message_pkg::*;
  import smb_model_pkg::*;
  import smb_traffic_pkg::*;

  localparam int ENGINES_LEAST = 3;
  localparam int ENGINES_MOST = 10;

  // Minimum core_rst_n length in core cycles, two of them for the reset synchronizer
  localparam int CORE_RESET_CYCLES = 7;
  localparam int SWEEP_CYCLES = 256;

  // Latency bounds without contention, counted from the cycle in which the first beat is accepted
  localparam int DISPATCH_LATENCY_MOST = 6;
  localparam int PAIRING_LATENCY_MOST = 19;

  // Scrub pass of the 2,048 pending entries with pairing idle, 9 cycles a scrub
  localparam int SCRUB_PASS_IDLE = 2048 * 9;

  // March C- on every group: 10 operations an address over 256, 256 and 128 addresses
  localparam int MARCH_CYCLES = 6400;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_HW_CONFIG = 16'h000C;
  localparam logic [15:0] REG_CONTROL = 16'h0010;
  localparam logic [15:0] REG_COUNTER_CLEAR = 16'h0014;
  localparam logic [15:0] REG_MESSAGE_COUNT = 16'h0020;
  localparam logic [15:0] REG_RECORD_COUNT = 16'h0024;
  localparam logic [15:0] REG_SLOT_SKIPS = 16'h0030;
  localparam logic [15:0] REG_SLOT_TIMEOUTS = 16'h0034;
  localparam logic [15:0] REG_PENDING_EVICTIONS = 16'h0038;
  localparam logic [15:0] REG_INTERIM_COUNT = 16'h003C;
  localparam logic [15:0] REG_UNPAIRED_RESPONSES = 16'h0040;
  localparam logic [15:0] REG_DISPATCH_LATENCY = 16'h0044;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0100;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0104;
  localparam logic [15:0] REG_BIST_PASS_LOW = 16'h0108;
  localparam logic [15:0] REG_BIST_PASS_HIGH = 16'h010C;

  // Clocks and resets
  real core_period_ns = 0.709;
  real fabric_period_ns = 1.25;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Ports
  wire [511:0] s_axis_tdata;
  wire [63:0]  s_axis_tkeep;
  wire         s_axis_tlast;
  wire [15:0]  s_axis_tuser;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire [255:0] rec_data;
  wire         rec_valid;
  wire         rec_ready;
  wire         ahb_hsel;
  wire [15:0]  ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [2:0]   ahb_hsize;
  wire [2:0]   ahb_hburst;
  wire [3:0]   ahb_hprot;
  wire [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  logic [15:0]  scan_in = '0;
  wire [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  smb_extractor dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  axis_driver u_driver (
    .clk    (core_clk),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  record_writer u_writer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready)
  );

  ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Block size, read from HW_CONFIG after reset
  logic [31:0] hw_config = '0;
  int engines = ENGINES_LEAST;
  int slots = 4 * ENGINES_LEAST;
  int macros = 28 + 2 * ENGINES_LEAST;
  int header_spacing = (16 + ENGINES_LEAST - 1) / ENGINES_LEAST;

  smb_model model;
  header_finder finders[1024];
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  string first_error;
  longint cycle = 0;

  // Generate both clocks with exact periods at 1 ps resolution
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    real high;
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    high = $floor(fabric_period_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      #(fabric_period_ns - high) fabric_clk = 1'b1;
      #(high) fabric_clk = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 30) $display("ERROR: [%0d] %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Ingress monitor and reset checker
  bit in_segment = 0;
  bit forbid_beats = 0;
  realtime forbidden_beat_time = -1;
  bit measuring = 0;
  longint beats_accepted = 0;
  longint valid_cycles = 0;
  longint stall_cycles = 0;
  longint stall_cycles_total = 0;
  longint last_beat_cycle = 0;
  longint first_ready_cycle = 0;
  longint first_beat_after_reset = 0;
  bit watch_first_beat = 0;

  // Core reset as the synchronizer gives it: in from the third rising edge after core_rst_n falls,
  // out at the third rising edge after it rises, then the table sweep
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_held = 0;
  int sweep_left = 0;
  bit timing_armed = 0;
  longint window_beats = 0;
  longint window_records = 0;
  longint stall_run = 0;
  longint stall_run_most = 0;

  realtime core_edge_time = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
    if (core_held && ((s_axis_tvalid && s_axis_tready) || (rec_valid && rec_ready)))
      fail("handshake while the core is in reset");
    if (!core_rst_n && !core_held && s_axis_tvalid && s_axis_tready) window_beats++;
    if (!core_rst_n && !core_held && rec_valid && rec_ready) window_records++;
    if (s_axis_tvalid && !s_axis_tready && !core_held && sweep_left == 0) begin
      stall_run++;
      if (stall_run > stall_run_most) stall_run_most = stall_run;
    end else begin
      stall_run = 0;
    end
    if (measuring && s_axis_tvalid) begin
      valid_cycles++;
      if (!s_axis_tready) stall_cycles++;
    end
    if (s_axis_tvalid && !s_axis_tready && core_rst_n) stall_cycles_total++;
    if (watch_first_beat && s_axis_tready && first_ready_cycle < 0) first_ready_cycle = cycle;
    if (s_axis_tvalid && s_axis_tready) begin
      // The segment in progress at the BIST start is allowed to finish
      if (forbid_beats && !in_segment && forbidden_beat_time < 0) forbidden_beat_time = $realtime;
      if (watch_first_beat && first_beat_after_reset < 0) first_beat_after_reset = cycle;
      if (measuring) beats_accepted++;
      last_beat_cycle = cycle;
      model.put_beat(int'(s_axis_tuser[9:0]), s_axis_tuser[10], s_axis_tuser[11], in_segment ? 1'b0 : 1'b1, s_axis_tlast,
                     s_axis_tdata, $countones(s_axis_tkeep), cycle);
      in_segment = s_axis_tlast ? 1'b0 : 1'b1;
    end
  end

  // Sample s_axis_tready and rec_valid 1 ps after each rising edge and 1 ps before the next one.
  // The reset is tracked in the same step, after every process of the edge has run, so that the
  // model forgets beats and records taken on the reset edge itself.
  initial begin
    logic ready_after;
    logic valid_after;
    forever begin
      @(posedge core_clk);
      #0.001;
      if (core_rst_n === 1'b0) begin
        core_high_edges = 0;
        core_low_edges++;
        if (core_low_edges == 3 && !core_held) begin
          core_held = 1;
          u_writer.powered = 1;
          timing_armed = 1;
          model.reset_core();
        end
      end else begin
        core_low_edges = 0;
        if (core_held) begin
          core_high_edges++;
          if (core_high_edges == 3) begin
            core_held = 0;
            sweep_left = SWEEP_CYCLES;
          end
        end
      end

      // Both outputs stay low in reset, and s_axis_tready through the sweep
      if (core_held || sweep_left > 0) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b %s", s_axis_tready, core_held ? "in core reset" : "during the table sweep"));
        if (rec_valid !== 1'b0)
          fail($sformatf("rec_valid is %b %s", rec_valid, core_held ? "in core reset" : "during the table sweep"));
        if (!core_held) sweep_left--;
      end
      ready_after = s_axis_tready;
      valid_after = rec_valid;

      #(core_period_ns - 0.002);
      if (timing_armed && s_axis_tready !== ready_after)
        fail($sformatf("s_axis_tready changed from %b to %b between rising edges", ready_after, s_axis_tready));
      if (timing_armed && rec_valid !== valid_after)
        fail($sformatf("rec_valid changed from %b to %b between rising edges", valid_after, rec_valid));
    end
  end

  // Small helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Queue a segment, marking the beats that start an element so the driver can pace them
  function automatic void send(segment s);
    header_finder finder = finders[s.flow];
    if (s.start_flag) finder.restart();
    foreach (s.data[i]) begin
      if (finder.take(s.data[i]) && !s.has_header(i / 64)) s.header_beats.push_back(i / 64);
    end
    u_driver.queue.push_back(s);
  endfunction

  function automatic void drop_queued();
    u_driver.clear_queue();
    foreach (finders[i]) finders[i].restart();
  endfunction

  // Set the header spacing on generated traffic
  function automatic workload_generator new_generator(longint beats, int first_connection = 0,
                                                      int last_connection = 511);
    workload_generator generator = new();
    generator.header_spacing = header_spacing;
    generator.target_beats = beats;
    generator.first_connection = first_connection;
    generator.last_connection = last_connection;
    return generator;
  endfunction

  function automatic void send_bytes(int flow, byte_queue data, bit flow_start = 0, bit flow_end = 0,
                                     int gap = 0);
    segment s = new(flow, flow_start, flow_end);
    s.data = data;
    s.gap_before = gap;
    send(s);
  endfunction

  // Send a byte stream as segments of at most segment_bytes
  function automatic void send_stream(int flow, byte_queue data, int segment_bytes = SEGMENT_BYTES);
    for (int position = 0; position < data.size(); position += segment_bytes) begin
      segment s = new(flow, 0, 0);
      for (int i = position; i < position + segment_bytes && i < data.size(); i++) s.data.push_back(data[i]);
      send(s);
    end
  endfunction

  function automatic void send_markers(int connection, bit flow_start, bit flow_end);
    segment request_side = new(2 * connection, flow_start, flow_end);
    segment response_side = new(2 * connection + 1, flow_start, flow_end);
    send(request_side);
    send(response_side);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (!u_driver.idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("ingress did not take every segment");
    core_cycles(2);
  endtask

  // Let every queued request go out and enter the pending table
  task automatic ripen(int cycles = RIPE_BEATS + 20);
    wait_sent();
    core_cycles(cycles);
  endtask

  // Wait for the records that the model expects, then a quiet time
  task automatic settle(int quiet = 60, int limit = 3000);
    int waited = 0;
    wait_sent();
    while (model.outstanding() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(quiet);
  endtask

  // Wait until no record beat has been taken for a while
  task automatic wait_quiet(int quiet = 500, int limit = 20000);
    int last_count = -1;
    int still = 0;
    wait_sent();
    for (int waited = 0; waited < limit && still < quiet; waited++) begin
      @(posedge core_clk);
      if (u_writer.beats_taken == last_count) still++;
      else still = 0;
      last_count = u_writer.beats_taken;
    end
  endtask

  // Register access
  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    bit error;
    u_ahb.write(address, data, error);
    if (error != expect_error)
      fail($sformatf("AHB write to 0x%04h gave %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    u_ahb.read(address, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read of 0x%04h gave %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // Compare every counter with the model
  int record_count_low = -1;

  task automatic check_counters();
    string names[9] = '{"MESSAGE_COUNT", "RECORD_COUNT", "TRANSFORM_COUNT", "FRAMING_ERRORS", "SLOT_SKIPS",
                        "SLOT_TIMEOUTS", "PENDING_EVICTIONS", "INTERIM_COUNT", "UNPAIRED_RESPONSES"};
    longint unsigned want[9];
    logic [31:0] data;
    want = '{model.message_count, model.record_count, model.transform_count, model.framing_errors,
             model.slot_skips, model.slot_timeouts, model.evictions, model.interim_count, model.unpaired};
    for (int i = 0; i < 9; i++) begin
      reg_read(REG_MESSAGE_COUNT + 16'(4 * i), data);
      if (i == 0 && model.message_slack > 0) begin
        if (data > want[i][31:0] || data < want[i][31:0] - model.message_slack)
          fail($sformatf("MESSAGE_COUNT reads %0d, expected %0d to %0d", data, want[i] - model.message_slack, want[i]));
      end else if (i == 1 && record_count_low >= 0) begin
        if (data < record_count_low || data > want[i][31:0])
          fail($sformatf("RECORD_COUNT reads %0d, expected %0d to %0d", data, record_count_low, want[i]));
      end else if (data !== want[i][31:0]) begin
        fail($sformatf("%s reads %0d, expected %0d", names[i], data, want[i]));
      end
    end
    note($sformatf("counters: messages %0d, records %0d, transforms %0d, framing %0d, skips %0d, timeouts %0d, evictions %0d, interim %0d, unpaired %0d",
                   want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7], want[8]));
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (!(s_axis_tready === 1'b1) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("s_axis_tready did not rise after reset");

    // Wait for the core-side state to reach the register block
    begin
      logic [31:0] status;
      bit error;
      waited = 0;
      do begin
        u_ahb.read(REG_STATUS, status, error);
        waited++;
      end while (status[0] && waited < 50);
      if (status[0]) fail("STATUS bit 0 stayed high after the sweep");
    end
  endtask

  // Both resets at their minimum lengths, then wait for the table sweep
  task automatic start_up();
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    core_cycles(1);
    #(core_period_ns / 3.0);
    core_rst_n = 1'b1;
    wait_ready();
    note("out of reset");
  endtask

  // Derive the slot count, macro count and header spacing from HW_CONFIG
  task automatic read_hw_config();
    bit error;
    int macro_field;
    u_ahb.read(REG_HW_CONFIG, hw_config, error);
    macro_field = int'(hw_config[15:8]);
    if (error) begin
      fail("HW_CONFIG read gave ERROR");
    end else if (hw_config[3:0] < ENGINES_LEAST || hw_config[3:0] > ENGINES_MOST) begin
      fail($sformatf("HW_CONFIG reads 0x%08h, ENGINES outside %0d to %0d", hw_config, ENGINES_LEAST, ENGINES_MOST));
    end else begin
      engines = int'(hw_config[3:0]);
      if (macro_field != 28 + 2 * engines)
        fail($sformatf("HW_CONFIG gives %0d macros, expected %0d for %0d engines", macro_field, 28 + 2 * engines,
                       engines));
    end

    // Fall back to the smallest accepted size after a failure, because it has the widest spacing
    slots = 4 * engines;
    macros = 28 + 2 * engines;
    header_spacing = (16 + engines - 1) / engines;
    u_driver.header_spacing = header_spacing;
    model.slots = slots;
    note($sformatf("HW_CONFIG 0x%08h: %0d engines, %0d slots, %0d macros, header spacing %0d cycles", hw_config,
                   engines, slots, macros, header_spacing));
  endtask

  // One CREATE, READ and CLOSE on a fresh connection, every record checked
  task automatic exchange(int connection, bit [63:0] first_message_id = 64'h40, bit [127:0] chosen_file_id = '0);
    bit [127:0] file_id;
    int client = 2 * connection;
    int server = client + 1;
    file_id = chosen_file_id != '0 ? chosen_file_id : random_file_id();
    send_markers(connection, 1, 0);
    send_bytes(client, single(create_request(first_message_id, $sformatf("exchange\\c%0d.txt", connection))));
    ripen(RIPE_BEATS);
    send_bytes(server, single(create_response(first_message_id, file_id)));
    ripen(RIPE_BEATS);
    send_bytes(client, single(read_request(first_message_id + 1, file_id, 8192, 65536, 124)));
    ripen(RIPE_BEATS);
    send_bytes(server, single(simple_response(COMMAND_READ, first_message_id + 1, 200)));
    send_bytes(client, single(close_request(first_message_id + 2, file_id, 124)));
    ripen(RIPE_BEATS);
    send_bytes(server, single(simple_response(COMMAND_CLOSE, first_message_id + 2, 124)));
    settle();
    model.check_drained();
  endtask

  // A run at the specification's rate must never need the driver's pacing
  function automatic void check_unpaced(longint paced_before, string run);
    if (u_driver.pace_cycles != paced_before)
      fail($sformatf("the %s traffic needed %0d idle cycles to keep the header spacing", run,
                     u_driver.pace_cycles - paced_before));
  endfunction

  // Sustained workload
  task automatic test_workload();
    workload_generator generator = new_generator(4000);
    longint start_cycle;
    longint paced_before;
    real figure;

    // Draw sizes from 1 to 9,000 bytes at no more than the port's segment rate
    generator.segment_least = 1;
    generator.short_percent = 30;
    generator.mss_percent = 30;
    generator.jumbo_percent = 10;
    generator.segment_interval = LINE_SEGMENT_INTERVAL;
    generator.run();
    note($sformatf("%0d connections, %0d segments, %0d messages, %0d beats planned, %0d spacers, header spacing %0d cycles",
                   generator.connections, generator.segments, generator.messages, generator.beat, generator.spacers,
                   header_spacing));
    note($sformatf("segment bytes:%s, %0d sent short of their drawn size, %0d idle cycles for the segment rate",
                   generator.size_histogram(), generator.short_segments, generator.rate_cycles));
    u_writer.ready_percent = 97;
    measuring = 1;
    start_cycle = cycle;
    paced_before = u_driver.pace_cycles;
    foreach (generator.output_queue[i]) send(generator.output_queue[i]);
    wait_sent(30000);
    measuring = 0;
    note($sformatf("traffic took %0d cycles, %0d beats in %0d valid cycles, %0d stall cycles",
                   cycle - start_cycle, beats_accepted, valid_cycles, stall_cycles));
    check_unpaced(paced_before, "workload");
    settle(100);
    u_writer.ready_percent = 100;
    figure = valid_cycles > 0 ? 64.0 * beats_accepted / valid_cycles : 0.0;
    if (stall_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of the workload", stall_cycles));
    if (model.degraded * 20 > model.matched)
      fail($sformatf("%0d of %0d records lost their path", model.degraded, model.matched));
    note($sformatf("%0d records matched, %0d without their path, worst pairing latency %0d", model.matched,
                   model.degraded, model.latency_max));
    $display("FIGURE ingress_bytes_per_cycle %0.2f", figure);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // A response into the one slot that cut READ requests leave free. A waiting element contends for
  // nothing, so the pairing bound still holds. The request of each round takes a slot ahead of the
  // holders, so that the free slot lies on another engine from round to round.
  task automatic response_beside_held_slots(int client, int first_holder, bit [63:0] first_id);
    for (int round = 0; round < engines; round++) begin
      byte_queue holders[$];
      byte_queue data;
      bit [63:0] id = first_id + 64'(16 * round);
      send_bytes(client, single(read_request(id, random_file_id(), 2048, 64'(round) << 12, 124)));
      ripen();
      for (int h = 0; h < slots - 1; h++) begin
        segment head = new(2 * (first_holder + h), 1, 0);
        holders.push_back(single(read_request(id + 64'(h + 1), random_file_id(), 512, 0, 160)));
        for (int i = 0; i < 60; i++) head.data.push_back(holders[h][i]);
        send(head);
      end
      wait_sent();
      core_cycles(40);
      data = single(other_element(COMMAND_ECHO, 1, id + 64'h100, 52));
      append(data, single(simple_response(COMMAND_READ, id, 160)));
      send_bytes(client + 1, data);
      settle();
      foreach (holders[h]) end_holder(2 * (first_holder + h), holders[h], 60, 0);
      settle();
    end
  endtask

  // Directed latency cases without contention
  task automatic test_latency();
    bit [127:0] file_id = random_file_id();
    bit [127:0] other_id = random_file_id();
    smb_element elements[$];
    byte_queue data;
    int client = 10;
    int server = 11;
    logic [31:0] dispatch_latency;
    int message_bytes = 64 * header_spacing;
    model.verbose = 1;

    note("clear the counters and the dispatch latency");
    reg_write(REG_COUNTER_CLEAR, 1);
    model.clear_counters();

    note("single CREATE, READ, WRITE and CLOSE");
    send_bytes(client, single(create_request(100, "latency\\first.bin")));
    ripen();
    send_bytes(server, single(create_response(100, file_id)));
    settle(RIPE_BEATS);
    send_bytes(client, single(read_request(101, file_id, 4096, 0, 124)));
    ripen();
    send_bytes(server, single(simple_response(COMMAND_READ, 101, 300)));
    settle();
    send_bytes(client, single(write_request(102, file_id, 64, 4096)));
    ripen();
    send_bytes(server, single(simple_response(COMMAND_WRITE, 102, 124)));
    settle();

    // Size each message to the header spacing, so the segments stay back to back
    note("back-to-back segments of one flow");
    send_bytes(client, single(read_request(103, other_id, 1024, 8192, message_bytes - 4)));
    send_bytes(client, single(read_request(104, other_id, 2048, 16384, message_bytes - 4)));
    ripen();
    send_bytes(server, single(simple_response(COMMAND_READ, 103, message_bytes - 4)));
    send_bytes(server, single(simple_response(COMMAND_READ, 104, message_bytes - 4)));
    settle();
    send_bytes(client, single(read_request(105, other_id, 1024, 0, message_bytes - 4)));
    send_bytes(client, single(read_request(106, other_id, 1024, 0, message_bytes - 4)));
    ripen();
    send_bytes(server, single(simple_response(COMMAND_READ, 105, message_bytes + 172)));
    send_bytes(server, single(simple_response(COMMAND_READ, 106, message_bytes + 172)));
    settle();

    note("response starting late in a beat");
    send_bytes(client, single(read_request(107, other_id, 512, 0, 124)));
    ripen();
    data = single(other_element(COMMAND_ECHO, 1, 99, 52));
    append(data, single(simple_response(COMMAND_READ, 107, 160)));
    send_bytes(server, data);
    settle();

    note("compound CREATE, READ and CLOSE");
    elements.push_back(create_request(110, "latency\\compound.txt"));
    elements.push_back(read_request(111, FILE_ID_COMPOUND, 4096, 0, 128));
    elements[1].related = 1;
    elements.push_back(close_request(112, FILE_ID_COMPOUND, 124));
    elements[2].related = 1;
    send_bytes(client, message(elements));
    ripen();
    elements.delete();
    elements.push_back(create_response(110, random_file_id()));
    elements.push_back(simple_response(COMMAND_READ, 111, 128));
    elements[1].related = 1;
    elements.push_back(simple_response(COMMAND_CLOSE, 112, 124));
    elements[2].related = 1;
    send_bytes(server, message(elements));
    settle();

    send_bytes(client, single(close_request(113, file_id, 124)));
    ripen();
    send_bytes(server, single(simple_response(COMMAND_CLOSE, 113, 124)));
    settle();

    note($sformatf("READ responses into the one slot that %0d cut requests leave free", slots - 1));
    response_beside_held_slots(client, 30, 120);

    // Zero means that the monitor saw no segment, so the figure would be empty
    reg_read(REG_DISPATCH_LATENCY, dispatch_latency);
    if (dispatch_latency < 1) fail($sformatf("DISPATCH_LATENCY reads %0d after the directed cases", dispatch_latency));
    if (dispatch_latency > DISPATCH_LATENCY_MOST)
      fail($sformatf("DISPATCH_LATENCY reads %0d, over the bound of %0d", dispatch_latency, DISPATCH_LATENCY_MOST));
    if (model.latency_max > PAIRING_LATENCY_MOST)
      fail($sformatf("a record came %0d cycles after its response, over the bound of %0d", model.latency_max,
                     PAIRING_LATENCY_MOST));
    note($sformatf("DISPATCH_LATENCY reads %0d, worst record latency %0d", dispatch_latency, model.latency_max));
    $display("FIGURE dispatch_latency_cycles %0d", dispatch_latency);
    $display("FIGURE pairing_latency_cycles %0d", model.latency_max);
  endtask

  // Start BIST and poll for done; returns the core cycles taken
  task automatic run_bist(output int cycles_taken, input int limit = 25000);
    logic [31:0] status;
    realtime started;
    realtime last_busy_read = 0;
    realtime read_start;
    bit cut_segment;
    reg_write(REG_BIST_CONTROL, 1);
    cut_segment = in_segment;
    started = u_ahb.data_phase_time;
    forbidden_beat_time = -1;
    u_writer.forbidden_offer_time = -1;
    forbid_beats = 1;
    u_writer.forbid_offers = 1;

    // The segment in progress at the start is still framed with the old state
    wait (!in_segment);
    model.clear_tables();

    // The march starts only after that segment has ended
    if (cut_segment) begin
      reg_read(REG_BIST_STATUS, status);
      if (status[1]) fail("the segment in progress at the BIST start ended only after BIST was done");
    end
    do begin
      read_start = $realtime;
      reg_read(REG_BIST_STATUS, status);
      if (!status[1]) last_busy_read = read_start;
    end while (!status[1] && ($realtime - started) < limit * core_period_ns);
    cycles_taken = int'(($realtime - started) / core_period_ns);
    forbid_beats = 0;
    u_writer.forbid_offers = 0;
    if (!status[1]) fail("BIST done bit did not rise");
    if (status[0]) fail("BIST busy bit still set at done");

    // The port may reopen while the done bit crosses, so only a handshake before a busy read counts
    if (forbidden_beat_time >= 0 && forbidden_beat_time < last_busy_read)
      fail($sformatf("beat accepted %0.1f ns after the BIST start while BIST was busy", forbidden_beat_time - started));
    if (u_writer.forbidden_offer_time >= 0 && u_writer.forbidden_offer_time < last_busy_read)
      fail($sformatf("record beat offered %0.1f ns after the BIST start while BIST was busy",
                     u_writer.forbidden_offer_time - started));
  endtask

  task automatic check_bist_results();
    logic [31:0] data;
    logic [63:0] pass = (64'(1) << macros) - 64'(1);
    reg_expect(REG_BIST_PASS_LOW, pass[31:0], "BIST_PASS_LOW");
    reg_expect(REG_BIST_PASS_HIGH, pass[63:32], "BIST_PASS_HIGH");
    reg_read(REG_STATUS, data);
    if (data[3:1] !== 3'b010) fail($sformatf("STATUS reads 0x%08h after BIST, expected done and no fail", data));
  endtask

  // Count the first beats that the record port hands over
  int first_beats_taken = 0;

  always @(posedge core_clk) begin
    if (rec_valid && rec_ready && rec_data[255] && u_writer.powered) first_beats_taken++;
  end

  task automatic wait_offer(int limit = 2000);
    int waited = 0;
    while (!(rec_valid === 1'b1) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("no record beat was offered");
  endtask

  // Hold rec_ready low until some cycles after the BIST_CONTROL write has completed
  task automatic bist_with_ready_after(int ready_cycles);
    int cycles_taken;
    fork
      run_bist(cycles_taken);
      begin
        wait (forbid_beats);
        core_cycles(ready_cycles);
        u_writer.hold_low = 0;
      end
    join
    check_bist_results();
    wait_ready();
  endtask

  // A record whose first beat waits at the port as BIST starts must arrive whole
  task automatic bist_beside_offered_record(int connection);
    bit [63:0] id = 64'h500;
    int records_before = u_writer.records_taken;
    note("BIST while the first beat of a record waits at the port");
    send_markers(connection, 1, 0);
    send_bytes(2 * connection, single(read_request(id, random_file_id(), 4096, 64'h3000, 124)));
    ripen(120);
    u_writer.hold_low = 1;
    send_bytes(2 * connection + 1, single(simple_response(COMMAND_READ, id, 124)));
    wait_offer();
    core_cycles(20);
    bist_with_ready_after(200);
    if (u_writer.have_first) fail("the record on the port at the BIST start lost its second beat");
    if (u_writer.records_taken != records_before + 1)
      fail($sformatf("%0d records arrived across BIST, expected the one on the port",
                     u_writer.records_taken - records_before));
    if (model.outstanding() != 0) begin
      fail("the record on the port at the BIST start never arrived whole");
      model.drop_expected();
    end
    u_writer.have_first = 0;
    exchange(connection + 1);
  endtask

  // RECORD_COUNT counts only records whose first beat left the port
  task automatic bist_beside_held_records(int connection);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int firsts_before;
    note("BIST with ten records held behind rec_ready");
    send_markers(connection, 1, 0);
    send_requests(connection, 64'h600, 10);
    ripen();
    reg_read(REG_RECORD_COUNT, count_before);
    firsts_before = first_beats_taken;
    u_writer.hold_low = 1;
    send_responses(connection, 64'h600, 10);
    wait_sent();
    core_cycles(100);
    bist_with_ready_after(300);
    model.drop_expected();
    reg_read(REG_RECORD_COUNT, count_after);
    note($sformatf("RECORD_COUNT rose by %0d, %0d first beats taken", count_after - count_before,
                   first_beats_taken - firsts_before));
    if (count_after - count_before != 32'(first_beats_taken - firsts_before))
      fail($sformatf("RECORD_COUNT rose by %0d across BIST, while %0d first beats left the port",
                     count_after - count_before, first_beats_taken - firsts_before));
    if (first_beats_taken - firsts_before != 1)
      fail($sformatf("%0d records left the port across BIST, expected the one on the port",
                     first_beats_taken - firsts_before));
    exchange(connection + 1);
  endtask

  // BIST started inside a segment must not march before that segment's last beat
  task automatic bist_inside_open_segment(int connection, int pause);
    segment open_segment = new(2 * connection, 0, 0);
    byte_queue data;
    bit [63:0] id = 64'h700;
    logic [31:0] status;
    realtime started;
    realtime last_busy_read = 0;
    realtime read_start;
    longint released;
    longint segment_end;
    bit marched = 0;
    note($sformatf("BIST inside an open segment, tvalid low for %0d cycles", pause));

    // Build a segment of about 3,900 bytes
    append(data, single(write_request(id, random_file_id(), 1024, 64'h2000)));
    for (int i = 0; i < 12; i++) append(data, single(other_element(COMMAND_ECHO, 0, id + 1 + i, 68)));
    append(data, netbios(transform(8'hFD, 200)));
    for (int i = 0; i < 6; i++) append(data, single(simple_response(COMMAND_READ, id + 20 + i, 300)));
    open_segment.data = data;
    send_markers(connection, 1, 0);
    wait_sent();
    send(open_segment);

    // Stop the driver after the twelfth beat
    while (!(u_driver.current == open_segment && u_driver.position >= 12 * 64)) @(posedge core_clk);
    u_driver.beat_gap = 1 << 30;
    core_cycles(20);
    if (!in_segment) fail("the segment was not open at the BIST start");

    reg_write(REG_BIST_CONTROL, 1);
    started = u_ahb.data_phase_time;
    forbidden_beat_time = -1;
    u_writer.forbidden_offer_time = -1;
    forbid_beats = 1;
    u_writer.forbid_offers = 1;

    // Poll through the pause and until the last beat is taken
    released = cycle + pause;
    while (in_segment && cycle < released + 5000) begin
      if (cycle >= released) u_driver.beat_gap = 0;
      reg_read(REG_BIST_STATUS, status);
      if (in_segment && !marched && (status[1] || status[6:4] > 3'd1)) begin
        fail($sformatf("BIST_STATUS reads 0x%08h %0d cycles after the start, with the segment still open", status,
                       int'(($realtime - started) / core_period_ns)));
        marched = 1;
      end
    end
    if (in_segment) fail("the rest of the open segment was not taken");
    segment_end = last_beat_cycle;
    model.clear_tables();

    do begin
      read_start = $realtime;
      reg_read(REG_BIST_STATUS, status);
      if (!status[1]) last_busy_read = read_start;
    end while (!status[1] && cycle < segment_end + 25000);
    forbid_beats = 0;
    u_writer.forbid_offers = 0;
    if (!status[1]) fail("BIST done bit did not rise");
    if (cycle - segment_end < MARCH_CYCLES)
      fail($sformatf("BIST was done %0d cycles after the segment's last beat, less than the march alone",
                     cycle - segment_end));
    if (forbidden_beat_time >= 0 && forbidden_beat_time < last_busy_read)
      fail($sformatf("beat accepted %0.1f ns after the BIST start while BIST was busy", forbidden_beat_time - started));
    if (u_writer.forbidden_offer_time >= 0 && u_writer.forbidden_offer_time < last_busy_read)
      fail($sformatf("record beat offered %0.1f ns after the BIST start while BIST was busy",
                     u_writer.forbidden_offer_time - started));
    note($sformatf("BIST done %0d cycles after the start, %0d after the segment's last beat",
                   int'(($realtime - started) / core_period_ns), cycle - segment_end));
    check_bist_results();
    wait_ready();
    settle(100);
  endtask

  // BIST against a record on the port and a segment left open, one case alone with +case=NAME
  task automatic test_bist_cases();
    string chosen = "";
    int pauses[] = '{100, 3000, 6000};
    void'($value$plusargs("case=%s", chosen));
    if (chosen == "" || chosen == "offered_record") bist_beside_offered_record(400);
    if (chosen == "" || chosen == "held_records") bist_beside_held_records(402);
    foreach (pauses[i]) begin
      if (chosen == "" || chosen == "open_segment") bist_inside_open_segment(404 + i, pauses[i]);
    end
    if (chosen == "" || chosen == "open_segment") exchange(408);
  endtask

  task automatic test_bist();
    int cycles_taken;
    workload_generator earlier = new_generator(1500, 0, 255);
    workload_generator later = new_generator(1500, 256, 511);

    note("BIST on an idle block");
    run_bist(cycles_taken);
    check_bist_results();
    if (cycles_taken < MARCH_CYCLES)
      fail($sformatf("BIST took %0d cycles, fewer than the %0d of the march alone", cycles_taken, MARCH_CYCLES));
    $display("FIGURE bist_cycles %0d", cycles_taken);
    note($sformatf("BIST took %0d core cycles", cycles_taken));
    wait_ready();
    exchange(300);

    // Idle cycles between beats leave the port open with no beat, which must not end the segment
    note("BIST in the middle of traffic with gaps inside segments, rec_ready low for part of it");
    u_driver.beat_gap_most = 2;
    earlier.run();
    foreach (earlier.output_queue[i]) send(earlier.output_queue[i]);
    core_cycles(900);
    u_writer.hold_low = 1;
    core_cycles(40);
    fork
      run_bist(cycles_taken);
      begin
        core_cycles(300);
        u_writer.hold_low = 0;
      end
    join
    drop_queued();
    u_driver.beat_gap_most = 0;
    model.drop_expected();
    record_count_low = u_writer.records_taken;
    check_bist_results();
    note($sformatf("BIST under traffic took %0d core cycles, %0d records lost", cycles_taken, model.lost_records));

    note("new connections after BIST");
    later.run();
    foreach (later.output_queue[i]) send(later.output_queue[i]);
    settle(100);
    exchange(200);
    test_bist_cases();

    // Records lost to BIST were never sent, so only the ones taken bound RECORD_COUNT from below
    record_count_low = u_writer.records_taken;
  endtask

  // READ requests on one connection, and their responses later
  function automatic void send_requests(int connection, bit [63:0] first_id, int count);
    byte_queue data;
    for (int i = 0; i < count; i++)
      append(data, single(read_request(first_id + i, random_file_id(), 4096 * (i + 1), 64'(i) << 16, 124)));
    send_stream(2 * connection, data);
  endfunction

  function automatic void send_responses(int connection, bit [63:0] first_id, int count);
    byte_queue data;
    for (int i = 0; i < count; i++) append(data, single(simple_response(COMMAND_READ, first_id + i, 124)));
    send_stream(2 * connection + 1, data);
  endfunction

  // Poll both status registers; a BIST that started would hold busy for thousands of cycles
  task automatic expect_no_bist(string after, int reads = 8);
    logic [31:0] bist_status;
    logic [31:0] status;
    for (int k = 0; k < reads; k++) begin
      reg_read(REG_BIST_STATUS, bist_status);
      reg_read(REG_STATUS, status);
      if (bist_status[0] || bist_status[6:4] != 3'd0 || status[1]) begin
        fail($sformatf("BIST started after %s: BIST_STATUS 0x%08h, STATUS 0x%08h", after, bist_status, status));
        break;
      end
      core_cycles(20);
    end
  endtask

  // Allow the extra cycles of beats with many element starts, far short of a BIST drain and march
  task automatic expect_flowing(string during);
    if (stall_run_most > 1000)
      fail($sformatf("s_axis_tready stayed low for %0d cycles %s", stall_run_most, during));
    stall_run_most = 0;
  endtask

  // Resets after a finished BIST must never start another one
  task automatic test_bist_resets();
    int cycles_taken;
    bit error;
    logic [31:0] control_before;

    note("BIST on an idle block");
    run_bist(cycles_taken);
    check_bist_results();
    wait_ready();
    expect_no_bist("the BIST run", 2);
    send_markers(20, 1, 0);
    send_markers(21, 1, 0);
    send_markers(22, 1, 0);
    send_markers(23, 1, 0);

    note("fabric reset alone in mid-traffic, pending requests kept");
    send_requests(20, 64'h100, 12);
    ripen();
    start_traffic(800, 100, 199);
    core_cycles(300);
    stall_run_most = 0;
    fabric_reset();
    expect_no_bist("the fabric reset");
    send_responses(20, 64'h100, 12);
    settle(100, 6000);
    expect_flowing("after the fabric reset");
    check_counters();

    note("core reset alone in mid-traffic");
    start_traffic(800, 200, 299);
    core_cycles(300);
    assert_core_reset(random_offset());
    release_core_reset();
    wait_ready();
    stall_run_most = 0;
    send_markers(21, 1, 0);
    send_requests(21, 64'h200, 12);
    ripen();
    expect_no_bist("the core reset");
    send_responses(21, 64'h200, 12);
    settle(100, 6000);
    expect_flowing("after the core reset");
    check_counters();

    // Lower fabric_rst_n at the falling edge before the write's data phase is sampled,
    // so the write never reaches the core
    note("BIST_CONTROL write whose data phase meets the fabric reset");
    send_requests(22, 64'h300, 12);
    ripen();
    fork
      u_ahb.write(REG_BIST_CONTROL, 1, error);
      begin
        wait (u_ahb.busy);
        @(negedge fabric_clk);
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (4) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    if (!error) fail("BIST_CONTROL write cut by the fabric reset ended OKAY");
    stall_run_most = 0;
    expect_no_bist("a BIST_CONTROL write cut by the fabric reset");
    send_responses(22, 64'h300, 12);
    settle(100, 6000);
    expect_flowing("after a BIST_CONTROL write cut by the fabric reset");
    check_counters();

    // A request that the reset cuts later may still be served, but only as it was written;
    // served at another address it could start BIST or clear the counters
    note("CONTROL write cut by the fabric reset in each of its first twelve fabric cycles");
    control_before = 1;
    for (int k = 0; k < 12; k++) begin
      logic [31:0] control_written = k[0] ? 32'h0000_0001 : 32'h0000_0301;
      logic [31:0] control_read;
      fork
        u_ahb.write(REG_CONTROL, control_written, error);
        begin
          wait (u_ahb.busy);
          @(negedge fabric_clk);
          repeat (k + 1) @(negedge fabric_clk);
          fabric_rst_n = 1'b0;
          repeat (4) @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
        end
      join
      expect_no_bist($sformatf("a CONTROL write cut in its fabric cycle %0d", k), 1);
      reg_read(REG_CONTROL, control_read);
      if (control_read !== control_before && control_read !== control_written)
        fail($sformatf("CONTROL reads 0x%08h after a write of 0x%08h cut in its fabric cycle %0d, before 0x%08h",
                       control_read, control_written, k, control_before));
      control_before = control_read;
    end
    reg_write(REG_CONTROL, 1);
    check_counters();

    // Either response to the write is allowed; a BIST that it started is ended by the reset
    note("BIST_CONTROL write as the core reset hits");
    fork
      u_ahb.write(REG_BIST_CONTROL, 1, error);
      begin
        wait (u_ahb.busy);
        @(negedge fabric_clk);
        @(posedge fabric_clk);
        #(random_offset());
        drive_core_reset(1'b0);
        core_reset_fall = $realtime;
        drop_queued();
        record_count_low = -1;
      end
    join
    wait (core_held);
    release_core_reset();
    wait_ready();
    stall_run_most = 0;
    send_markers(23, 1, 0);
    send_requests(23, 64'h400, 12);
    ripen();
    expect_no_bist("a BIST_CONTROL write met by the core reset");
    send_responses(23, 64'h400, 12);
    settle(100, 6000);
    expect_flowing("after a BIST_CONTROL write met by the core reset");
  endtask

  // Queue generated traffic without waiting for it
  function automatic void start_traffic(int beats, int first_connection, int last_connection);
    workload_generator generator = new_generator(beats, first_connection, last_connection);
    generator.run();
    foreach (generator.output_queue[i]) send(generator.output_queue[i]);
  endfunction

  // Pick a point inside the core period, clear of both edges
  function automatic real random_offset();
    int period_ps = int'(core_period_ns * 1000.0);
    return $urandom_range(period_ps - 3, 3) / 1000.0;
  endfunction

  // Change core_rst_n, moved 5 ps off a rising core_clk edge so that the monitor and the
  // synchronizer see the same edge
  task automatic drive_core_reset(logic value);
    realtime since_edge = $realtime - core_edge_time;
    if (since_edge < 0.003 || since_edge > core_period_ns - 0.003) #0.005;
    core_rst_n = value;
  endtask

  // Lower core_rst_n at an offset into a core cycle and return once the reset has taken effect.
  // The monitor resets the model at that edge.
  realtime core_reset_fall = 0;

  task automatic assert_core_reset(real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    drive_core_reset(1'b0);
    core_reset_fall = $realtime;
    drop_queued();
    record_count_low = -1;
    wait (core_held);
  endtask

  // Raise core_rst_n a whole number of core cycles after it fell
  task automatic release_core_reset(int cycles = CORE_RESET_CYCLES);
    realtime release_time = core_reset_fall + cycles * core_period_ns;
    if ($realtime < release_time) #(release_time - $realtime);
    drive_core_reset(1'b1);
  endtask

  task automatic fabric_reset(int cycles = 4);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // Check that a held beat is taken in the first cycle that the core is ready
  task automatic release_and_check_first_beat(int connection);
    logic [31:0] data;
    send_markers(connection, 1, 0);
    first_ready_cycle = -1;
    first_beat_after_reset = -1;
    watch_first_beat = 1;
    release_core_reset();
    core_cycles(8);
    reg_read(REG_MESSAGE_COUNT, data, 1);
    wait_ready();
    core_cycles(3);
    watch_first_beat = 0;
    if (first_beat_after_reset != first_ready_cycle)
      fail($sformatf("first beat after reset taken in cycle %0d, port ready in cycle %0d", first_beat_after_reset,
                     first_ready_cycle));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;

    note("core reset alone in mid-traffic");
    start_traffic(1200, 0, 127);
    core_cycles(700);
    assert_core_reset(core_period_ns * 0.3);
    reg_read(REG_MESSAGE_COUNT, data, 1);
    reg_expect(REG_HW_CONFIG, hw_config, "HW_CONFIG during core reset");
    reg_write(REG_SCRATCH, 32'hA5A5_0001);
    reg_expect(REG_SCRATCH, 32'hA5A5_0001, "SCRATCH during core reset");
    reg_read(REG_STATUS, data);
    if (!data[0]) fail("STATUS bit 0 low during core reset");
    release_and_check_first_beat(130);
    exchange(131);
    check_counters();

    note("fabric reset alone in mid-traffic, accesses in the first three cycles after it");
    start_traffic(1500, 140, 255);
    for (int k = 0; k < 3; k++) begin
      fabric_cycles(40);
      fabric_reset();
      repeat (k) @(negedge fabric_clk);
      u_ahb.transfer(1, REG_SCRATCH, 32'h5C00_0000 + k, data, error, 3'd2, 1);
      if (error) fail($sformatf("SCRATCH write %0d cycles after the fabric reset gave ERROR", k));
      reg_expect(REG_SCRATCH, 32'h5C00_0000 + k, "SCRATCH after fabric reset");
      fabric_reset();
      repeat (k) @(negedge fabric_clk);
      u_ahb.transfer(1, REG_CONTROL, 32'h0000_FF01 - 32'(k << 8), data, error, 3'd2, 1);
      if (error) fail($sformatf("CONTROL write %0d cycles after the fabric reset gave ERROR", k));
      reg_expect(REG_CONTROL, 32'h0000_FF01 - 32'(k << 8), "CONTROL after fabric reset");
    end
    fabric_reset();
    reg_expect(REG_SCRATCH, 0, "SCRATCH after fabric reset");
    reg_write(REG_CONTROL, 1);
    settle(100);
    check_counters();

    // One random point in each eighth of the period
    note("core reset at a random point in each eighth of a core cycle, traffic present");
    for (int k = 0; k < 8; k++) begin
      real offset = (k + $urandom_range(999, 1) / 1000.0) * core_period_ns / 8.0;
      longint beats_before = window_beats;
      start_traffic(300, 260 + 16 * k, 275 + 16 * k);
      core_cycles(150);
      assert_core_reset(offset);
      note($sformatf("core_rst_n fell %0.3f ns after the edge, %0d beats taken before the reset edge", offset,
                     window_beats - beats_before));
      release_core_reset();
      wait_ready();
    end
    exchange(400);
    check_counters();

    note("core reset in each cycle of a record with rec_ready low between its beats");
    for (int k = 0; k < 5; k++) begin
      int waited = 0;
      int connection = 410 + 2 * k;
      send_markers(connection, 1, 0);
      send_bytes(2 * connection, single(create_request(1, "reset\\record.txt")));
      ripen();
      if (k == 0) u_writer.hold_low = 1;
      else u_writer.hold_after_first = 1;
      send_bytes(2 * connection + 1, single(create_response(1, random_file_id())));
      while (!(k == 0 ? rec_valid : u_writer.have_first) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) fail("record did not start");
      core_cycles(k);
      assert_core_reset(random_offset());
      release_core_reset();
      u_writer.hold_low = 0;
      u_writer.hold_after_first = 0;
      wait_ready();
      exchange(connection + 1);
    end
    note($sformatf("record writer dropped %0d first beats and %0d second beats, %0d record beats taken before a reset edge",
                   u_writer.first_dropped, u_writer.second_dropped, window_records));
    check_counters();
  endtask

  // Resets at their minimum lengths, alone, together and across register accesses
  task automatic test_reset_lengths();
    logic [31:0] data;
    bit error;

    note("core reset alone at its minimum length");
    start_traffic(400, 0, 63);
    core_cycles(200);
    assert_core_reset(core_period_ns * 0.5);
    release_core_reset();
    wait_ready();
    exchange(70);

    note("fabric reset alone at its minimum length");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    fabric_reset(4);
    reg_expect(REG_SCRATCH, 0, "SCRATCH after fabric reset");
    reg_expect(REG_ID, 32'h534D_4201, "ID");

    note("both resets together, in both orders");
    for (int order = 0; order < 2; order++) begin
      start_traffic(300, 80 + 20 * order, 99 + 20 * order);
      core_cycles(150);
      if (order == 0) begin
        assert_core_reset(0.1);
        fabric_reset(4);
        release_core_reset();
      end else begin
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        assert_core_reset(0.2);
        fabric_cycles(4);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        release_core_reset();
      end
      wait_ready();
      reg_expect(REG_CONTROL, 1, "CONTROL after both resets");
      exchange(130 + order);
    end

    note("core reset in each fabric cycle of a core register access");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          u_ahb.read(REG_CONTROL, data, error);
        end
        begin
          @(negedge fabric_clk);
          repeat (k) @(posedge fabric_clk);
          #0.05;
          drive_core_reset(1'b0);
          fabric_cycles(4);
          #0.1;
          drive_core_reset(1'b1);
        end
      join
      wait_ready();
      reg_expect(REG_CONTROL, 1, "CONTROL after a core reset during an access");
    end

    note("fabric reset in each fabric cycle of a core register access");
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          u_ahb.read(REG_CONTROL, data, error);
        end
        begin
          @(negedge fabric_clk);
          repeat (k) @(negedge fabric_clk);
          fabric_rst_n = 1'b0;
          repeat (4) @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
        end
      join
      reg_expect(REG_CONTROL, 1, "CONTROL after a fabric reset during an access");
    end
    exchange(140);
    check_counters();
  endtask

  // Message slots: cut elements, exhaustion and timeouts
  function automatic void send_cut(int flow, byte_queue data, int first_bytes, bit flow_end = 0);
    byte_queue head;
    for (int i = 0; i < first_bytes; i++) head.push_back(data[i]);
    send_bytes(flow, head, 0, flow_end);
  endfunction

  function automatic void send_rest(int flow, byte_queue data, int first_bytes);
    byte_queue tail;
    for (int i = first_bytes; i < data.size(); i++) tail.push_back(data[i]);
    send_bytes(flow, tail);
  endfunction

  // Give flow i the MessageId that selects pending set i, so no set overflows
  function automatic bit [63:0] cut_message_id(int connection, int index);
    return {56'h1, 8'(connection) ^ 8'(index)};
  endfunction

  // Cut a CREATE 100 bytes in on each of count connections, so that each holds a waiting slot
  function automatic void cut_heads(int first_connection, int count, ref byte_queue messages[$]);
    messages.delete();
    for (int i = 0; i < count; i++) begin
      messages.push_back(single(create_request(cut_message_id(first_connection + i, i),
                                               $sformatf("slots\\cut_%0d.txt", i), 200)));
      send_cut(2 * (first_connection + i), messages[i], 104);
    end
  endfunction

  // Send the rest of each cut CREATE, then its response
  task automatic cut_rests(int first_connection, byte_queue messages[$]);
    foreach (messages[i]) send_rest(2 * (first_connection + i), messages[i], 104);
    ripen(RIPE_BEATS + 40);
    foreach (messages[i])
      send_bytes(2 * (first_connection + i) + 1, single(create_response(cut_message_id(first_connection + i, i),
                                                                        random_file_id())));
  endtask

  task automatic cut_creates(int first_connection, int count);
    byte_queue messages[$];
    cut_heads(first_connection, count, messages);
    core_cycles(40);
    cut_rests(first_connection, messages);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  // Send responses at one every two cycles with rec_ready low for hold cycles; nothing may be skipped
  task automatic hold_records(int connection, int first_id, int count, int hold, bit expect_stall);
    int client = 2 * connection;
    byte_queue data;
    longint stalls_before;
    longint stalled;
    logic [31:0] skips;
    // Eight FileIds are enough, and leave the path table to the other tests
    for (int i = 0; i < count; i++)
      append(data, single(read_request(first_id + i, 128'(first_id + i % 8), 4096, 64'(i) << 12, 124)));
    send_stream(client, data, 1408);
    ripen();
    data.delete();
    for (int i = 0; i < count; i++) append(data, single(simple_response(COMMAND_READ, first_id + i, 124)));
    u_writer.hold_low = 1;
    u_driver.header_spacing = 2;
    stalls_before = stall_cycles_total;
    send_stream(client + 1, data, 1408);

    // Read SLOT_SKIPS while slots wait for the record port or the one free slot
    for (int k = 0; k < 4; k++) begin
      core_cycles(hold / 4);
      reg_read(REG_SLOT_SKIPS, skips);
      if (skips != model.slot_skips)
        fail($sformatf("SLOT_SKIPS reads %0d with rec_ready low for %0d cycles, expected %0d", skips, (k + 1) * hold / 4,
                       model.slot_skips));
    end
    stalled = stall_cycles_total - stalls_before;
    note($sformatf("s_axis_tready low in %0d of %0d cycles, %0d records waiting", stalled, hold,
                   model.outstanding()));
    if (expect_stall && (s_axis_tready !== 1'b0 || stalled == 0))
      fail($sformatf("s_axis_tready did not fall with rec_ready low for %0d cycles", hold));
    u_writer.hold_low = 0;
    u_driver.header_spacing = header_spacing;
    settle(60, 8000);
    if (model.outstanding() > 0) fail($sformatf("%0d records missing after rec_ready rose", model.outstanding()));
  endtask

  task automatic test_slots();
    byte_queue data;
    byte_queue messages[$];
    byte_queue others[$];
    logic [31:0] skips;
    int flows;
    int flow_a = 84;

    note("nine flows each cut a CREATE 100 bytes in");
    cut_creates(20, 9);
    settle();

    note("a cut element dropped at flow end");
    data = single(create_request(64'h300, "slots\\ended.txt", 200));
    send_cut(82, data, 104, 1);
    core_cycles(40);
    exchange(41);
    check_counters();

    note("rec_ready low for 4,000 cycles under responses every two cycles");
    hold_records(240, 64'h1000, 300, 4000, 1);
    check_counters();

    note($sformatf("%0d slots wait for cut elements, the last one is decoding", slots - 1));
    cut_heads(160, slots - 1, messages);
    core_cycles(40);
    hold_records(244, 64'h2000, 100, 2000, 0);
    cut_rests(160, messages);
    settle();
    check_counters();

    // Flow A's slot ages out, every slot is then taken by READs that are cut where
    // A's rest would land, and A's rest must not reach any of them
    note("slot of a cut element released by SLOT_AGE and taken by other flows");
    reg_write(REG_CONTROL, 32'h0000_0101);
    data = single(create_request(64'h400, "slots\\aged.txt", 200));
    send_cut(flow_a, data, 44);
    core_cycles(2600);
    model.drop_cut_element(flow_a);
    expect_register(REG_SLOT_TIMEOUTS, model.slot_timeouts, "SLOT_TIMEOUTS after the age limit");
    reg_write(REG_CONTROL, 1);
    others.delete();
    for (int i = 0; i < slots; i++) begin
      others.push_back(single(read_request(64'h410 + i, random_file_id(), 1000 + i, 64'(i + 1) << 20, 196)));
      send_cut(2 * (200 + i), others[i], 104);
    end
    wait_sent();
    core_cycles(60);
    expect_register(REG_SLOT_SKIPS, model.slot_skips, "SLOT_SKIPS once every slot is taken again");
    send_rest(flow_a, data, 44);
    core_cycles(60);
    foreach (others[i]) send_rest(2 * (200 + i), others[i], 104);
    send_bytes(flow_a, single(read_request(64'h401, random_file_id(), 512, 0, 124)));
    ripen();
    foreach (others[i]) send_bytes(2 * (200 + i) + 1, single(simple_response(COMMAND_READ, 64'h410 + i, 124)));
    send_bytes(flow_a + 1, single(create_response(64'h400, random_file_id())));
    send_bytes(flow_a + 1, single(simple_response(COMMAND_READ, 64'h401, 124)));
    settle();
    expect_register(REG_UNPAIRED_RESPONSES, model.unpaired, "UNPAIRED_RESPONSES after the dropped CREATE");
    check_counters();

    // Cut eight more elements than there are slots, so exactly eight find every slot waiting
    flows = slots + 8;
    note($sformatf("%0d flows exhaust the %0d slots", flows, slots));
    cut_heads(100, flows, messages);
    wait_sent();
    core_cycles(60);
    reg_read(REG_SLOT_SKIPS, skips);
    note($sformatf("SLOT_SKIPS reads %0d with every slot held by a cut element", skips));
    if (skips != model.slot_skips) fail($sformatf("SLOT_SKIPS reads %0d, expected %0d", skips, model.slot_skips));
    cut_rests(100, messages);
    wait_quiet();
    check_counters();
    exchange(150);

    note("READ responses cut inside their copies, then their flows end");
    test_dropped_responses();

    note("flow ends that drop a waiting element behind two copies on its engine");
    drop_behind_copies(420, 428, 4, engines, 64'hD000);

    // Move the second copy's first lane through the other seven lanes. These use connections of their
    // own, because more flow starts on the first ones would step their generation into the other half
    // and wait for a scrub pass.
    note("the same drops with the second response starting in each other lane");
    for (int shift = -3; shift <= 4; shift++) begin
      if (shift != 0) drop_behind_copies(440, 428 + 8 * shift, 0, 1, 64'hE000 + 64'(shift + 3) * 64'h400);
    end
  endtask

  // A flow end drops a waiting element on an engine whose channel is still copying two READ responses,
  // so the drop job queues behind both copies and must not delay their records. Every slot of the other
  // engines holds a cut request, a cut header keeps the second response off a deferred window, and the
  // rest of one cut request competes for the lanes from 0 to 4 cycles later. Each case runs once with the
  // drop and once with an empty segment of an idle flow in its place, and the records must take the same
  // cycles. The first response is first_bytes long, which sets the lane that the second copy starts in.
  task automatic drop_behind_copies(int first_connection, int first_bytes, int last_delay, int turns,
                                    bit [63:0] first_id);
    int holder_bytes = 60;
    int client = 2 * (first_connection + slots);
    int server = client + 1;
    int header_flow = client + 2;
    int idle_flow = client + 4;
    int pause_flow = client + 6;
    bit [63:0] id = first_id;
    int cases = 0;

    send_markers(first_connection + slots, 1, 0);
    for (int delay = 0; delay <= last_delay; delay++) begin
      for (int turn = 0; turn < turns; turn++) begin
        int latency[2][2];
        for (int drop = 0; drop < 2; drop++) begin
          byte_queue holders[$];
          byte_queue header;
          byte_queue data;
          segment finish;
          segment pause;

          // Hold every slot. Holders take the engines in turn from one past the engine of the last pass, so
          // class 0 lands on the next engine and the last class on the same engine again.
          int freed = drop ? engines - 1 : 0;
          int victim = freed + slots - engines;
          int rest = (freed + 1) % engines;
          for (int h = 0; h < slots; h++) begin
            segment head = new(2 * (first_connection + h), 1, 0);
            holders.push_back(single(read_request(id + 64'h10 + 64'(h), random_file_id(), 512, 0, 296)));
            for (int i = 0; i < holder_bytes; i++) head.data.push_back(holders[h][i]);
            send(head);
          end
          header = single(read_request(id + 64'hF, random_file_id(), 512, 0, 124));
          send_cut(header_flow, header, 14);
          wait_sent();
          core_cycles(40);

          // Free all slots of one engine but the victim's
          for (int h = freed; h < victim; h += engines) end_holder(2 * (first_connection + h), holders[h], holder_bytes, 0);
          settle();

          // Two responses in one segment, then the drop and the competing rest
          send_bytes(client, single(read_request(id, random_file_id(), 4096, 0, 124)));
          send_bytes(client, single(read_request(id + 1, random_file_id(), 4096, 0, 124)));
          ripen();
          data = single(simple_response(COMMAND_READ, id, first_bytes));
          append(data, single(simple_response(COMMAND_READ, id + 1, 124)));
          send_bytes(server, data);
          if (drop) begin
            end_holder(2 * (first_connection + victim), holders[victim], holder_bytes, 0);
          end else begin
            finish = new(idle_flow, 0, 1);
            send(finish);
          end
          pause = new(pause_flow, 0, 0);
          pause.gap_before = delay;
          send(pause);
          send_rest(2 * (first_connection + rest), holders[rest], holder_bytes);
          settle();
          latency[drop][0] = record_latency(server, id);
          latency[drop][1] = record_latency(server, id + 1);

          // End every flow still holding a slot or a header store
          for (int h = 0; h < slots; h++) begin
            if ((h % engines == freed && h < victim) || (drop && h == victim) || h == rest) continue;
            end_holder(2 * (first_connection + h), holders[h], holder_bytes, 0);
          end
          finish = new(header_flow, 0, 1);
          send(finish);
          settle();
          id += 64'h20;
        end
        if (latency[1] != latency[0])
          fail($sformatf("a drop behind two copies moved their records from %0d and %0d to %0d and %0d cycles (first response %0d bytes, rest %0d cycles later, case %0d)",
                         latency[0][0], latency[0][1], latency[1][0], latency[1][1], first_bytes, delay, cases));
        cases++;
      end
    end
    note($sformatf("%0d cases of a drop behind two copies compared, first response %0d bytes", cases, first_bytes));
    check_counters();
  endtask

  // Compounds in one segment and split across segments
  function automatic byte_queue compound_request(bit [63:0] first_id, string name);
    smb_element elements[$];
    elements.push_back(create_request(first_id, name));
    elements.push_back(read_request(first_id + 1, FILE_ID_COMPOUND, 4096, 0, 128));
    elements[1].related = 1;
    elements.push_back(close_request(first_id + 2, FILE_ID_COMPOUND, 124));
    elements[2].related = 1;
    return message(elements);
  endfunction

  function automatic byte_queue compound_response(bit [63:0] first_id, bit [127:0] file_id);
    smb_element elements[$];
    elements.push_back(create_response(first_id, file_id));
    elements.push_back(simple_response(COMMAND_READ, first_id + 1, 128));
    elements[1].related = 1;
    elements.push_back(simple_response(COMMAND_CLOSE, first_id + 2, 124));
    elements[2].related = 1;
    return message(elements);
  endfunction

  task automatic test_compound();
    bit [127:0] file_id = random_file_id();
    bit [127:0] split_id = random_file_id();
    byte_queue data;
    model.verbose = 1;

    note("compound request and response in one segment each");
    send_bytes(60, compound_request(10, "compound\\one.txt"));
    ripen();
    send_bytes(61, compound_response(10, file_id));
    settle();
    note("no entry remains for the FileId after the related CLOSE");
    send_bytes(60, single(read_request(13, file_id, 777, 4096, 124)));
    ripen();
    send_bytes(61, single(simple_response(COMMAND_READ, 13, 124)));
    settle();

    note("compound request and response split with another flow between");
    data = compound_request(20, "compound\\split.txt");
    send_cut(62, data, 170);
    send_bytes(64, single(other_element(COMMAND_QUERY_INFO, 0, 5, 150)));
    send_rest(62, data, 170);
    ripen();
    data = compound_response(20, split_id);
    send_cut(63, data, 250);
    send_bytes(65, single(other_element(COMMAND_QUERY_INFO, 1, 5, 150)));
    send_rest(63, data, 250);
    settle();
    send_bytes(62, single(read_request(23, split_id, 888, 8192, 124)));
    ripen();
    send_bytes(63, single(simple_response(COMMAND_READ, 23, 124)));
    settle();
    if (model.latency_max > 19) fail($sformatf("pairing latency %0d in the compound cases", model.latency_max));
    compound_on_idle_engines(36);
    compound_on_busy_engine(35);
    test_sibling_flows(90);
    creates_under_path_load(350);
  endtask

  // CREATE requests under pairing load
  // Each round sends a burst of CREATE responses (moves), READ requests and CLOSE responses on other
  // connections, so that pairing claims the path-flag write in most cycles, and then one segment with
  // CREATE requests at beats 0, 3 and 11. The second takes the other parked slot, and the third starts 8
  // cycles after it, so it must find a slot that pairing parked under that load. Every CREATE record
  // must carry its path.
  localparam int LOAD_ROUNDS = 24;
  localparam int LOAD_BURST = 6;
  localparam int LOAD_KNOWN = 240;

  task automatic creates_under_path_load(int first_connection);
    int client = 2 * first_connection;
    int server = client + 1;
    int mover = 2 * (first_connection + 1) + 1;
    int closer = 2 * (first_connection + 2);
    int rounds = LOAD_ROUNDS;
    int burst = LOAD_BURST;
    bit [127:0] known[$];
    longint beat_cycles[$];
    int missing = 0;
    int protected_missing = 0;
    byte_queue data;

    void'($value$plusargs("load_rounds=%d", rounds));
    void'($value$plusargs("load_burst=%d", burst));
    note($sformatf("%0d READs on new FileIds fill about half the path table", LOAD_KNOWN));
    send_markers(first_connection, 1, 0);
    send_markers(first_connection + 1, 1, 0);
    send_markers(first_connection + 2, 1, 0);
    data.delete();
    for (int i = 0; i < LOAD_KNOWN; i++) begin
      known.push_back(random_file_id());
      append(data, single(read_request(64'h5000 + 64'(i), known[i], 512, 0, 124)));
    end
    send_stream(closer, data);
    ripen();
    data.delete();
    for (int i = 0; i < LOAD_KNOWN; i++) append(data, single(simple_response(COMMAND_READ, 64'h5000 + 64'(i), 124)));
    send_stream(closer + 1, data);
    settle();

    // Open the files whose responses load pairing, 16 cycles apart so that each parks a slot, and send
    // the CLOSE requests whose responses free slots
    note($sformatf("%0d CREATE requests on flow %0d and %0d CLOSE requests on flow %0d", rounds * burst, mover - 1,
                   rounds * burst, closer));
    for (int i = 0; i < rounds * burst; i++)
      send_bytes(mover - 1, single(create_request(64'h6000 + 64'(i), $sformatf("load\\m%0d", i), 188)), 0, 0, 16);
    data.delete();
    for (int i = 0; i < rounds * burst; i++)
      append(data, single(close_request(64'h8000 + 64'(i), known[i % LOAD_KNOWN], 124)));
    send_stream(closer, data);
    ripen();

    note($sformatf("%0d rounds of three CREATE requests on flow %0d behind %0d moves, READs and CLOSEs each",
                   rounds, client, burst));
    fork
      watch_flow_beats(client, 14 * rounds, beat_cycles);
      for (int round = 0; round < rounds; round++) begin
        data.delete();
        for (int i = burst * round; i < burst * (round + 1); i++)
          append(data, single(create_response(64'h6000 + 64'(i), random_file_id(), STATUS_SUCCESS, 188)));
        send_bytes(mover, data);
        data.delete();
        for (int i = burst * round; i < burst * (round + 1); i++)
          append(data, single(read_request(64'h9000 + 64'(i), known[(7 * i + 3) % LOAD_KNOWN], 4096, 0, 124)));
        send_bytes(closer, data);
        data.delete();
        for (int i = burst * round; i < burst * (round + 1); i++)
          append(data, single(simple_response(COMMAND_CLOSE, 64'h8000 + 64'(i), 124)));
        send_bytes(closer + 1, data);
        data.delete();
        append(data, single(create_request(64'h7000 + 64'(3 * round), $sformatf("load\\a%0d", round), 188)));
        append(data, single(create_request(64'h7001 + 64'(3 * round), $sformatf("load\\b%0d", round), 188)));
        append(data, keepalive(320));
        append(data, single(create_request(64'h7002 + 64'(3 * round), $sformatf("load\\c%0d", round), 188)));
        send_bytes(client, data, 0, 0, round % 8);
        wait_sent();
        core_cycles(150);
      end
    join
    for (int round = 0; round < rounds; round++) begin
      int spacing = int'(beat_cycles[14 * round + 11] - beat_cycles[14 * round + 3]);
      if (spacing < 8) fail($sformatf("round %0d: the third CREATE request started only %0d cycles after the second",
                                     round, spacing));
    end

    // Answer every CREATE request; each record must carry the request's path
    model.strict_parked = 1;
    fork
      watch_create_paths(server, 3 * rounds, missing, protected_missing);
      begin
        data.delete();
        for (int i = 0; i < 3 * rounds; i++) append(data, single(create_response(64'h7000 + 64'(i), random_file_id())));
        send_stream(server, data);
        settle();
      end
    join
    model.strict_parked = 0;
    note($sformatf("%0d of %0d CREATE records under pairing load have no path, %0d of them 8 or more cycles apart",
                   missing, 3 * rounds, protected_missing));
    if (protected_missing > 0)
      fail($sformatf("%0d CREATE requests that started 8 cycles after the previous one got no parked path slot",
                     protected_missing));
    check_counters();
  endtask

  // Collect the port cycle of each beat of one flow, until count of them are seen
  task automatic watch_flow_beats(int flow, int count, ref longint cycles[$]);
    while (cycles.size() < count) begin
      @(posedge core_clk);
      if (s_axis_tvalid && s_axis_tready && int'(s_axis_tuser[9:0]) == flow) cycles.push_back(cycle);
    end
  endtask

  // Count the CREATE records of one flow that leave without a path, until count of them are seen. Only
  // the second request of each round (MessageId 1 modulo 3) follows the previous one by fewer than 8 cycles.
  task automatic watch_create_paths(int flow, int count, ref int missing, ref int protected_missing);
    int seen = 0;
    for (int waited = 0; seen < count && waited < 20000; waited++) begin
      @(posedge core_clk);
      if (rec_valid && rec_ready && rec_data[255] && rec_data[254:253] == 2'd0 && int'(rec_data[215:206]) == flow) begin
        seen++;
        if (!rec_data[252]) begin
          missing++;
          if ((rec_data[205:142] - 64'h7000) % 3 != 1) protected_missing++;
          note($sformatf("CREATE record of MessageId 0x%0h has Path valid 0", rec_data[205:142]));
        end
      end
    end
    if (seen < count) fail($sformatf("only %0d of %0d CREATE records on flow %0d", seen, count, flow));
  endtask

  // Latency of one checked record, from the beat that holds its element's first byte
  function automatic int record_latency(int flow, bit [63:0] message_id);
    if (!model.latency_of.exists({10'(flow), message_id})) begin
      fail($sformatf("no record of MessageId 0x%0h on flow %0d", message_id, flow));
      return -1;
    end
    return model.latency_of[{10'(flow), message_id}];
  endfunction

  // Send READ responses ahead of a compound response in one segment, and read each element's latency
  task automatic compound_behind_reads(int connection, int reads, int response_bytes, bit [63:0] base,
                                       string path, output int latency[3]);
    int client = 2 * connection;
    int server = client + 1;
    bit [127:0] file_id = random_file_id();
    byte_queue data;

    send_markers(connection, 1, 0);
    for (int i = 0; i < reads; i++)
      send_bytes(client, single(read_request(base + 64'(i), random_file_id(), 4096, 64'(i) << 12, 124)));
    send_bytes(client, compound_request(base + 64'h10, path));
    ripen();
    for (int i = 0; i < reads; i++)
      append(data, single(simple_response(COMMAND_READ, base + 64'(i), response_bytes)));
    append(data, compound_response(base + 64'h10, file_id));
    send_bytes(server, data);
    settle();
    foreach (latency[i]) latency[i] = record_latency(server, base + 64'h10 + 64'(i));
  endtask

  // A short READ response goes ahead of the compound in its segment. Its engine is still copying when the
  // compound's first element arrives, but every engine has a free slot and free window registers, so all
  // tie. The rotation gives each element the next engine, wrapping past the last, and no element waits
  // behind a copy, so every record must meet the pairing bound.
  task automatic compound_on_idle_engines(int connection);
    int latency[3];

    note("compound response behind a short READ response, ties taken in turn");
    compound_behind_reads(connection, 1, 124, 64'h300, "compound\\idle.txt", latency);
    foreach (latency[i])
      if (latency[i] > PAIRING_LATENCY_MOST)
        fail($sformatf("element %0d of a compound on idle engines took %0d cycles, over the bound of %0d", i + 1,
                       latency[i], PAIRING_LATENCY_MOST));
    note($sformatf("compound on idle engines: first beat to record %0d, %0d and %0d cycles for elements 1 to 3",
                   latency[0], latency[1], latency[2]));
  endtask

  // READ responses of 384 bytes at the header spacing occupy every engine but one. The compound's first
  // element takes the idle engine, and its second takes the engine that is still copying the first
  // response, so its window is deferred behind that copy. The pairing bound holds only without contention,
  // so only the first element is judged and the others are reported.
  task automatic compound_on_busy_engine(int connection);
    int latency[3];

    note("compound response behind READ responses, its second element on a busy engine");
    compound_behind_reads(connection, engines - 1, 380, 64'h400, "compound\\busy.txt", latency);
    if (latency[0] > PAIRING_LATENCY_MOST)
      fail($sformatf("the compound's first element took %0d cycles on an idle engine, over the bound of %0d",
                     latency[0], PAIRING_LATENCY_MOST));
    note($sformatf("compound on a busy engine: first beat to record %0d, %0d and %0d cycles for elements 1 to 3",
                   latency[0], latency[1], latency[2]));
  endtask

  // Both directions of one connection: framed apart, paired together
  task automatic test_sibling_flows(int connection);
    int client = 2 * connection;
    int server = client + 1;
    bit [127:0] server_file = random_file_id();
    byte_queue write_message;
    byte_queue response_message;
    byte_queue data;
    int write_head;
    int response_head = 150;

    note($sformatf("flows %0d and %0d: a WRITE cut with 1,000 bytes to come, the sibling flow between", client,
                   server));
    send_markers(connection, 1, 0);
    send_bytes(client, single(read_request(31, random_file_id(), 8192, 4096, 124)));
    send_bytes(client, single(read_request(32, random_file_id(), 2048, 0, 124)));
    ripen();

    // Client segment ends 212 bytes into the WRITE, inside its copy
    write_message = single(write_request(33, random_file_id(), 1100, 64'h10_0000));
    write_head = write_message.size() - 1000;
    data = single(read_request(34, random_file_id(), 512, 64'h2000, 124));
    for (int i = 0; i < write_head; i++) data.push_back(write_message[i]);
    send_bytes(client, data);
    ripen();

    // Server segment: two responses, a request of its own and the start of a third response
    data = single(simple_response(COMMAND_READ, 31, 124));
    append(data, single(simple_response(COMMAND_READ, 32, 200)));
    append(data, single(create_request(40, "server\\side.txt")));
    response_message = single(simple_response(COMMAND_READ, 34, 296));
    for (int i = 0; i < response_head; i++) data.push_back(response_message[i]);
    send_bytes(server, data);
    ripen();

    // Rest of the WRITE, then the response to the server's CREATE on the client's flow
    data.delete();
    for (int i = write_head; i < write_message.size(); i++) data.push_back(write_message[i]);
    append(data, single(create_response(40, server_file)));
    send_bytes(client, data);
    ripen();

    data.delete();
    for (int i = response_head; i < response_message.size(); i++) data.push_back(response_message[i]);
    append(data, single(simple_response(COMMAND_WRITE, 33, 124)));
    send_bytes(server, data);
    settle();

    note("request on the server's flow, response on the client's");
    send_bytes(server, single(read_request(41, server_file, 16384, 64'h4000, 124)));
    ripen();
    send_bytes(client, single(simple_response(COMMAND_READ, 41, 124)));
    settle();
    if (model.framing_errors != 0 || model.unpaired != 0)
      fail($sformatf("model saw %0d framing errors and %0d unpaired responses on flows %0d and %0d",
                     model.framing_errors, model.unpaired, client, server));
    expect_register(REG_UNPAIRED_RESPONSES, 0, "UNPAIRED_RESPONSES after the sibling flows");
    check_counters();
  endtask

  // Commands under record back-pressure
  // With rec_ready low the egress fills, and every lookup then waits for record space. The requests, CREATE
  // paths, FileIds and lookups of elements that arrive meanwhile must still take effect in arrival order
  // once rec_ready rises, on whichever engines they land.
  string order_case = "";
  int order_fillers = 34;
  int order_variants = 6;
  bit [127:0] filler_file_ids[8];

  function automatic bit order_case_runs(string name);
    return order_case == "" || order_case == name;
  endfunction

  // Enter READ requests whose responses fill the record port later
  // Eight FileIds in sets of their own keep the fillers from taking the path slots of the case.
  task automatic enter_fillers(int connection, bit [63:0] first_id, int count);
    byte_queue data;
    send_markers(connection, 1, 0);
    for (int i = 0; i < count; i++)
      append(data, single(read_request(first_id + 64'(i), filler_file_ids[i % 8], 512, 64'(i) << 12, 124)));
    send_stream(2 * connection, data, 1408);
    ripen();
  endtask

  // Send the filler responses one segment each, so that their lookups spread over the engines
  function automatic void send_fillers(int connection, bit [63:0] first_id, int count);
    for (int i = 0; i < count; i++)
      send_bytes(2 * connection + 1, single(simple_response(COMMAND_READ, first_id + 64'(i), 124)), 0, 0, 1);
  endfunction

  // Let the held records go and wait for every record that the model expects
  task automatic release_records(int held_cycles);
    core_cycles(held_cycles);
    u_writer.hold_low = 0;
    settle(100, 3000);
  endtask

  // Count the records of a case that came out without the path that the model gave them
  function automatic void check_paths_kept(int degraded_before, string what);
    if (model.degraded != degraded_before)
      fail($sformatf("%s: %0d records reported no path or a lost path where the model kept it", what,
                     model.degraded - degraded_before));
  endfunction

  // READ requests of one connection, each followed 80 cycles later by its response, amid a long run of held records
  task automatic requests_behind_held_records();
    bit [127:0] file_ids[8];
    logic [31:0] unpaired_before;
    logic [31:0] unpaired_after;
    int degraded_before = model.degraded;

    note("80 READ responses with rec_ready low for 6,000 cycles, 20 requests and responses of another connection among them");
    foreach (file_ids[i]) file_ids[i] = file_id_in_set(8 + i);
    send_markers(180, 1, 0);
    send_markers(181, 1, 0);
    for (int i = 0; i < 80; i++)
      send_bytes(360, single(read_request(64'h5000 + 64'(i), file_ids[i % 8], 4096, 64'(i) << 12, 124)), 0, 0, 3);
    wait_sent();
    core_cycles(150);
    reg_read(REG_UNPAIRED_RESPONSES, unpaired_before);

    u_writer.hold_low = 1;
    for (int i = 0; i < 80; i++) begin
      send_bytes(361, single(simple_response(COMMAND_READ, 64'h5000 + 64'(i), 124)), 0, 0, 1);
      if (i % 4 == 3) begin
        bit [63:0] id = 64'h6000 + 64'(i / 4);
        send_bytes(362, single(read_request(id, file_ids[i % 8], 8192, 64'(i) << 16, 124)));
        send_bytes(363, single(simple_response(COMMAND_READ, id, 124)), 0, 0, 80);
      end
    end
    release_records(6000);

    reg_read(REG_UNPAIRED_RESPONSES, unpaired_after);
    note($sformatf("%0d of the 20 responses of connection 181 found no request", unpaired_after - unpaired_before));
    if (unpaired_after != unpaired_before)
      fail($sformatf("%0d responses of connection 181 found no request after rec_ready was held low",
                     unpaired_after - unpaired_before));
    check_paths_kept(degraded_before, "READs amid held records");
    model.check_drained();
    check_counters();
  endtask

  // A compound CREATE, related WRITE and related CLOSE entered while lookups wait for record space, their
  // responses behind them. The WRITE's record must carry the CREATE's path, never the slot's earlier bytes.
  task automatic compound_behind_held_records(int connection, int extra);
    int client = 2 * connection;
    bit [63:0] filler_id = 64'h7000 + 64'(extra) * 64'h100;
    bit [63:0] id = 64'h7080 + 64'(extra) * 64'h100;
    int fillers = order_fillers + extra;
    smb_element elements[$];
    int degraded_before;

    note($sformatf("compound behind %0d held READ responses", fillers));
    enter_fillers(connection, filler_id, fillers);
    send_markers(connection + 1, 1, 0);
    degraded_before = model.degraded;
    u_writer.hold_low = 1;
    send_fillers(connection, filler_id, fillers);

    elements.push_back(create_request(id, "dir\\ab"));
    elements.push_back(write_request(id + 1, FILE_ID_COMPOUND, 64, 64'h2000));
    elements[1].related = 1;
    elements.push_back(close_request(id + 2, FILE_ID_COMPOUND, 124));
    elements[2].related = 1;
    send_bytes(client + 2, message(elements));

    elements.delete();
    elements.push_back(create_response(id, file_id_in_set(120 + extra)));
    elements.push_back(simple_response(COMMAND_WRITE, id + 1, 124));
    elements[1].related = 1;
    elements.push_back(simple_response(COMMAND_CLOSE, id + 2, 124));
    elements[2].related = 1;
    send_bytes(client + 3, message(elements), 0, 0, 150);

    model.strict_parked = 1;
    release_records(600);
    model.strict_parked = 0;
    check_paths_kept(degraded_before, $sformatf("compound behind %0d held READ responses", fillers));
    model.check_drained();
  endtask

  // Interim and final responses of 20 READs amid a long run of held records, each request sent 80 cycles
  // before its interim response. Each final record must carry Interim seen, and no interim response may go
  // unpaired.
  task automatic interims_behind_held_records();
    byte_queue data;
    int degraded_before = model.degraded;

    note("80 READ responses with rec_ready low for 3,000 cycles, 20 requests with interim and final responses among them");
    send_markers(174, 1, 0);
    send_markers(175, 1, 0);
    for (int i = 0; i < 80; i++)
      append(data, single(read_request(64'hA000 + 64'(i), filler_file_ids[i % 8], 4096, 64'(i) << 12, 124)));
    send_stream(348, data, 1408);
    ripen();

    u_writer.hold_low = 1;
    for (int i = 0; i < 80; i++) begin
      send_bytes(349, single(simple_response(COMMAND_READ, 64'hA000 + 64'(i), 124)), 0, 0, 1);
      if (i % 4 == 3) begin
        bit [63:0] id = 64'hA100 + 64'(i / 4);
        send_bytes(350, single(read_request(id, filler_file_ids[i % 8], 65536, 64'(i) << 16, 124)));
        send_bytes(351, single(interim_response(COMMAND_READ, id, 64'hAA00 + 64'(i / 4))), 0, 0, 80);
        send_bytes(351, single(simple_response(COMMAND_READ, id, 124)), 0, 0, 2);
      end
    end
    release_records(3000);
    check_paths_kept(degraded_before, "interim responses amid held records");
    model.check_drained();
    check_counters();
  endtask

  // A READ sent after a successful CREATE response and its response, all behind held records: the READ must
  // find the path
  task automatic read_after_create_behind_held_records(int connection, int extra);
    int client = 2 * connection + 2;
    bit [63:0] filler_id = 64'h9000 + 64'(extra) * 64'h100;
    bit [63:0] id = 64'h9080 + 64'(extra) * 64'h100;
    bit [127:0] file_id = file_id_in_set(140 + extra);
    int fillers = order_fillers + extra;
    int degraded_before;

    note($sformatf("READ after a CREATE response behind %0d held READ responses", fillers));
    enter_fillers(connection, filler_id, fillers);
    send_markers(connection + 1, 1, 0);
    send_bytes(client, single(create_request(id, $sformatf("held\\create_%0d.txt", extra))));
    ripen();
    degraded_before = model.degraded;
    u_writer.hold_low = 1;
    send_fillers(connection, filler_id, fillers);
    send_bytes(client + 1, single(create_response(id, file_id)));
    send_bytes(client, single(read_request(id + 1, file_id, 4096, 0, 124)), 0, 0, 20);
    send_bytes(client + 1, single(simple_response(COMMAND_READ, id + 1, 124)), 0, 0, 80);
    release_records(600);
    check_paths_kept(degraded_before, $sformatf("READ after a CREATE response behind %0d held READ responses", fillers));
    model.check_drained();
  endtask

  // Run the cases, or only the one that +case names; returns 1 when a single case was asked for
  task automatic order_under_back_pressure(output bit only_one);
    foreach (filler_file_ids[i]) filler_file_ids[i] = file_id_in_set(16 + i);
    void'($value$plusargs("case=%s", order_case));
    void'($value$plusargs("order_fillers=%d", order_fillers));
    void'($value$plusargs("order_variants=%d", order_variants));
    only_one = order_case != "";
    if (order_case_runs("held_requests")) requests_behind_held_records();
    if (order_case_runs("held_compound")) begin
      note("compound CREATE, WRITE and CLOSE behind held READ responses, 34 to 39 of them");
      for (int extra = 0; extra < order_variants; extra++) compound_behind_held_records(184 + 4 * extra, extra);
      check_counters();
    end
    if (order_case_runs("held_interim")) interims_behind_held_records();
    if (order_case_runs("held_create")) begin
      note("READ after a CREATE response behind held READ responses, 34 to 39 of them");
      for (int extra = 0; extra < order_variants; extra++) read_after_create_behind_held_records(300 + 4 * extra, extra);
      check_counters();
    end
  endtask

  // Path table: unknown FileIds, long paths, reverse order and more than 512 FileIds
  task automatic test_paths();
    bit [127:0] file_ids[$];
    byte_queue data;
    int valid;
    bit only_one;

    order_under_back_pressure(only_one);
    if (only_one) return;

    note("READ on an unknown FileId");
    send_bytes(40, single(read_request(1, random_file_id(), 65536, 64'd1048576, 124)));
    ripen();
    send_bytes(41, single(simple_response(COMMAND_READ, 1, 200)));
    settle();

    note("CREATE with a 24-character path and with a longer one");
    send_bytes(40, single(create_request(2, "abcdefghij\\klmnopqrs.txt")));
    send_bytes(40, single(create_request(3, "very\\long\\folder\\name\\beyond\\the\\prefix.txt")), 0, 0, 20);
    ripen();
    send_bytes(41, single(create_response(2, random_file_id())));
    send_bytes(41, single(create_response(3, random_file_id())), 0, 0, 20);
    settle();

    note("24 READs on distinct FileIds answered in reverse order");
    data.delete();
    for (int i = 0; i < 24; i++) begin
      file_ids.push_back(random_file_id());
      append(data, single(read_request(100 + i, file_ids[i], 4096 * (i + 1), 64'(i) << 20, 124)));
    end
    send_stream(42, data);
    ripen();
    data.delete();
    for (int i = 23; i >= 0; i--) append(data, single(simple_response(COMMAND_READ, 100 + i, 124)));
    send_stream(43, data);
    settle();

    // Open more FileIds than the path table holds, then READ every fourth one
    note("520 open FileIds in two batches, then a READ on every fourth");
    file_ids.delete();
    for (int batch = 0; batch < 2; batch++) begin
      data.delete();
      for (int i = 0; i < 260; i++)
        append(data, single(create_request(1000 + 260 * batch + i, $sformatf("many\\f%0d", 260 * batch + i))));
      send_stream(44, data);
      ripen();
      data.delete();
      for (int i = 0; i < 260; i++) begin
        file_ids.push_back(random_file_id());
        append(data, single(create_response(1000 + 260 * batch + i, file_ids[260 * batch + i])));
      end
      send_stream(45, data);
      settle();
    end
    core_cycles(RIPE_BEATS);
    data.delete();
    for (int i = 0; i < 520; i += 4) append(data, single(read_request(2000 + i, file_ids[i], 512, 0, 124)));
    send_stream(44, data);
    ripen();
    data.delete();
    for (int i = 0; i < 520; i += 4) append(data, single(simple_response(COMMAND_READ, 2000 + i, 124)));
    send_stream(45, data);
    settle(200);
    valid = model.matched - model.degraded;
    note($sformatf("%0d records, %0d kept their path, %0d reported it lost or unknown", model.matched, valid,
                   model.degraded));
  endtask

  // Filler that the framer skips (NetBIOS keepalive type)
  function automatic byte_queue keepalive(int bytes);
    byte_queue filler;
    for (int i = 0; i < bytes - 4; i++) filler.push_back(8'h00);
    return netbios(filler, 8'h85);
  endfunction

  localparam int SIZED_READS = 160;
  localparam int SIZED_FILES = 12;
  longint stall_cycles_sized = 0;

  // Send a byte stream in back-to-back segments of one size, or with size 0 of sizes drawn at random
  // from the specified range
  function automatic void send_sized(int flow, byte_queue data, int size);
    int position = 0;
    while (position < data.size()) begin
      segment s = new(flow, 0, 0);
      int bytes = size > 0 ? size : random_segment_bytes();
      for (int i = position; i < position + bytes && i < data.size(); i++) s.data.push_back(data[i]);
      position += bytes;
      send(s);
    end
  endfunction

  // Send a stream with the port measured; any cycle with s_axis_tready low fails
  task automatic measure_stream(int flow, byte_queue data, int size, string what);
    longint paced_before = u_driver.pace_cycles;
    stall_cycles = 0;
    measuring = 1;
    send_sized(flow, data, size);
    wait_sent();
    measuring = 0;
    check_unpaced(paced_before, what);
    if (stall_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of %s", stall_cycles, what));
    stall_cycles_sized += stall_cycles;
  endtask

  // Sustained READ responses, then CREATE, READ, WRITE and CLOSE exchanges, every element one
  // header spacing long and every stream sent back to back in segments of the given size
  task automatic sized_traffic(int connection, int size, bit [63:0] first_id);
    int client = 2 * connection;
    int server = client + 1;
    int message_bytes = 64 * header_spacing;
    string label = size > 0 ? $sformatf("%0d-byte segments", size) : "segments of random size";
    byte_queue data;
    bit [127:0] read_ids[SIZED_FILES];
    bit [127:0] file_ids[SIZED_FILES];
    longint stalls_before = stall_cycles_sized;

    foreach (file_ids[i]) begin
      read_ids[i] = random_file_id();
      file_ids[i] = random_file_id();
    end
    for (int i = 0; i < SIZED_READS; i++)
      append(data, single(read_request(first_id + i, read_ids[i % SIZED_FILES], 2048, 64'(4096) * i, message_bytes - 4)));
    measure_stream(client, data, size, {"READ requests in ", label});
    ripen();
    data.delete();
    for (int i = 0; i < SIZED_READS; i++)
      append(data, single(simple_response(COMMAND_READ, first_id + i, message_bytes - 4)));
    measure_stream(server, data, size, {"READ responses in ", label});
    settle();

    // Open the files, then read, write and close each
    data.delete();
    for (int i = 0; i < SIZED_FILES; i++)
      append(data, single(create_request(first_id + 100 + i, $sformatf("sized\\c%0d\\file_%0d.bin", connection, i),
                                         message_bytes - 4)));
    measure_stream(client, data, size, {"CREATE requests in ", label});
    ripen();
    data.delete();
    for (int i = 0; i < SIZED_FILES; i++)
      append(data, single(create_response(first_id + 100 + i, file_ids[i], STATUS_SUCCESS, message_bytes - 4)));
    measure_stream(server, data, size, {"CREATE responses in ", label});
    ripen();
    data.delete();
    for (int i = 0; i < SIZED_FILES; i++) begin
      append(data, single(read_request(first_id + 200 + i, file_ids[i], 8192, 64'(65536) * i, message_bytes - 4)));
      append(data, single(write_request(first_id + 300 + i, file_ids[i], 64, 64'(512) * i, message_bytes - 4)));
    end
    for (int i = 0; i < SIZED_FILES; i++)
      append(data, single(close_request(first_id + 400 + i, file_ids[i], message_bytes - 4)));
    measure_stream(client, data, size, {"READ, WRITE and CLOSE requests in ", label});
    ripen();
    data.delete();
    for (int i = 0; i < SIZED_FILES; i++) begin
      append(data, single(simple_response(COMMAND_READ, first_id + 200 + i, message_bytes - 4)));
      append(data, single(simple_response(COMMAND_WRITE, first_id + 300 + i, message_bytes - 4)));
    end
    for (int i = 0; i < SIZED_FILES; i++)
      append(data, single(simple_response(COMMAND_CLOSE, first_id + 400 + i, message_bytes - 4)));
    measure_stream(server, data, size, {"READ, WRITE and CLOSE responses in ", label});
    settle();
    note($sformatf("%s: %0d stall cycles", label, stall_cycles_sized - stalls_before));
  endtask

  // A 400GbE port carries at most one segment every 2.37 core cycles (the 84 byte times of the
  // shortest frame), counted here in hundredths of a cycle
  localparam int SEGMENT_PERIOD_HUNDREDTHS = 237;

  // Short segments are drawn from below the first header spacing as often as from the whole range
  localparam int SEGMENT_SHORT_MOST = 383;

  bit ready_watch = 0;
  longint ready_low_cycles = 0;

  always @(posedge core_clk) begin
    if (ready_watch && s_axis_tready !== 1'b1) ready_low_cycles++;
  end

  function automatic int any_segment_bytes();
    return $urandom_range(1) ? $urandom_range(SEGMENT_SHORT_MOST, 1) : $urandom_range(SEGMENT_MOST, 1);
  endfunction

  // READ, WRITE and CLOSE requests in turn, or their responses, each message_bytes long
  function automatic byte_queue mixed_stream(bit response, bit [63:0] first_id, int count, int message_bytes);
    byte_queue data;
    for (int i = 0; i < count; i++) begin
      bit [63:0] id = first_id + 64'(i);
      int command = i % 3 == 0 ? COMMAND_READ : (i % 3 == 1 ? COMMAND_WRITE : COMMAND_CLOSE);
      if (response) append(data, single(simple_response(command, id, message_bytes - 4)));
      else if (command == COMMAND_READ) append(data, single(read_request(id, random_file_id(), 4096, 64'(8192) * i, message_bytes - 4)));
      else if (command == COMMAND_WRITE) append(data, single(write_request(id, random_file_id(), 8, 64'(512) * i, message_bytes - 4)));
      else append(data, single(close_request(id, random_file_id(), message_bytes - 4)));
    end
    return data;
  endfunction

  // Queue the streams as segments of the flows in turn, each of at most size bytes, or with size 0
  // of random size. A segment starts no sooner than the port's segment bound allows after the one
  // before, and later where its first element start would come within the header spacing.
  function automatic void send_at_segment_rate(int flows[$], byte_queue streams[$], int size,
                                               output int segments);
    int position[$];
    longint line_time = -SEGMENT_PERIOD_HUNDREDTHS;
    longint free_at = 0;
    longint last_header = -1000;
    bit left = 1;
    segments = 0;
    foreach (flows[i]) position.push_back(0);
    while (left) begin
      left = 0;
      foreach (flows[i]) begin
        segment s;
        int bytes = size > 0 ? size : any_segment_bytes();
        if (position[i] >= streams[i].size()) continue;
        s = new(flows[i], 0, 0);
        for (int j = position[i]; j < position[i] + bytes && j < streams[i].size(); j++) s.data.push_back(streams[i][j]);
        position[i] += s.data.size();
        pace_segment(s, line_time, free_at, last_header);
        segments++;
        left = 1;
      end
    end
  endfunction

  // Queue one segment after the one before, at the segment bound and the header spacing. A
  // keepalive's header counts against the spacing like an element's.
  function automatic void pace_segment(segment s, inout longint line_time, inout longint free_at,
                                       inout longint last_header);
    header_finder finder = finders[s.flow];
    longint start;
    if (s.start_flag) finder.restart();
    foreach (s.data[j]) begin
      if (finder.take(s.data[j], 1) && !s.has_header(j / 64)) s.header_beats.push_back(j / 64);
    end

    line_time += SEGMENT_PERIOD_HUNDREDTHS;
    start = (line_time + 99) / 100;
    if (start < free_at) start = free_at;
    if (s.header_beats.size() > 0 && start + s.header_beats[0] < last_header + header_spacing)
      start = last_header + header_spacing - s.header_beats[0];
    if (start > (line_time + 99) / 100) line_time = 100 * start;
    if (s.header_beats.size() > 0) last_header = start + s.header_beats[$];
    s.gap_before = int'(start - free_at);
    free_at = start + s.beats();
    u_driver.queue.push_back(s);
  endfunction

  // Queue a flow_end and then a flow_start segment on both flows of a connection
  function automatic void pace_restart(int connection, inout longint line_time, inout longint free_at,
                                       inout longint last_header);
    segment request_end = new(2 * connection, 0, 1);
    segment response_end = new(2 * connection + 1, 0, 1);
    segment request_start = new(2 * connection, 1, 0);
    segment response_start = new(2 * connection + 1, 1, 0);
    pace_segment(request_end, line_time, free_at, last_header);
    pace_segment(response_end, line_time, free_at, last_header);
    pace_segment(request_start, line_time, free_at, last_header);
    pace_segment(response_start, line_time, free_at, last_header);
  endfunction

  // Segments of one size at the port's segment bound, from two flows of requests and two of
  // responses in all four context banks, or from two flows of responses in one bank. In four banks
  // each flow after the first opens with a keepalive a quarter message longer than the flow before,
  // so that element starts are spread out. The keepalive is at least a message long, so that its
  // header keeps the header spacing from the flow's first element. In one bank both flows start
  // their elements together, and their cut headers take both header stores.
  task automatic segment_rate_case(int size, bit one_bank, int connection, bit [63:0] first_id);
    int message_bytes = (size == 0 || size > 64) ? 64 * header_spacing : (size > 6 ? 192 : 128);
    int count = size == 0 ? 40 : (size == 1 ? 1 : (size <= 6 ? 2 : 6));
    int flow_count = one_bank ? 2 : 4;
    string sizes = size > 0 ? $sformatf("%0d-byte segments", size) : "segments of random size";
    string banks = one_bank ? "one context bank" : "four context banks";
    string label = {sizes, " in ", banks};
    int flows[$];
    byte_queue streams[$];
    int answered[$];
    int segments;
    longint paced_before;
    longint start_cycle;
    longint skips_before = model.slot_skips;

    // Send ahead the requests that the responses answer, in full-size segments
    for (int k = 0; k < flow_count; k++) begin
      int pair = one_bank ? connection + 2 * k : connection + k;
      bit [63:0] id = first_id + 64'(64 * k);
      byte_queue data;
      if (!one_bank && k > 0) data = keepalive(message_bytes + ((k * message_bytes / 4) & ~7));
      if (one_bank || k >= 2) begin
        send_stream(2 * pair, mixed_stream(0, id, count, message_bytes));
        append(data, mixed_stream(1, id, count, message_bytes));
        flows.push_back(2 * pair + 1);
      end else begin
        append(data, mixed_stream(0, id, count, message_bytes));
        flows.push_back(2 * pair);
        answered.push_back(k);
      end
      streams.push_back(data);
    end
    ripen();

    ready_low_cycles = 0;
    paced_before = u_driver.pace_cycles;
    start_cycle = cycle;
    ready_watch = 1;
    send_at_segment_rate(flows, streams, size, segments);
    wait_sent();
    ready_watch = 0;
    check_unpaced(paced_before, label);
    note($sformatf("%s: %0d segments in %0d cycles, s_axis_tready low in %0d cycles", label, segments,
                   cycle - start_cycle, ready_low_cycles));
    if (ready_low_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of %s", ready_low_cycles, label));

    // Answer the requests of the case
    if (answered.size() > 0) begin
      ripen();
      foreach (answered[i]) begin
        int k = answered[i];
        send_stream(2 * (connection + k) + 1, mixed_stream(1, first_id + 64'(64 * k), count, message_bytes));
      end
    end
    settle();
    model.check_drained();
    if (model.slot_skips != skips_before)
      fail($sformatf("%0d elements skipped in %s", model.slot_skips - skips_before, label));
  endtask

  // Bursts at the header rate and above it
  task automatic test_bursts();
    bit [127:0] file_ids[$];
    byte_queue data;
    byte_queue streams[8];
    int position[8];
    int message_bytes = 64 * header_spacing;
    longint paced_before;
    string case_name = "";

    // Run one case when it is named, else all of them
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "header_spacing") begin
      header_spacing_case();
      return;
    end else if (case_name == "read_spacing") begin
      read_spacing_case();
      return;
    end else if (case_name != "") begin
      fail($sformatf("unknown case %s", case_name));
      return;
    end

    note($sformatf("header spacing %0d cycles, so the sustained runs use %0d-byte messages", header_spacing,
                   message_bytes));

    note("100 CLOSE responses back to back");
    for (int i = 0; i < 100; i++) append(data, single(close_request(3000 + i, random_file_id(), 124)));
    send_stream(140, data, 1408);
    ripen();
    data.delete();
    for (int i = 0; i < 100; i++) append(data, single(simple_response(COMMAND_CLOSE, 3000 + i, message_bytes - 4)));
    stall_cycles = 0;
    paced_before = u_driver.pace_cycles;
    measuring = 1;
    send_stream(141, data, 1408);
    wait_sent();
    measuring = 0;
    check_unpaced(paced_before, "CLOSE burst");
    if (stall_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of the CLOSE burst", stall_cycles));
    settle();

    note("sustained READ responses on known paths");
    for (int i = 0; i < 16; i++) begin
      file_ids.push_back(random_file_id());
      send_bytes(142, single(create_request(4000 + i, $sformatf("burst\\file_%0d.bin", i))), 0, 0, 30);
    end
    ripen();
    for (int i = 0; i < 16; i++) send_bytes(143, single(create_response(4000 + i, file_ids[i])), 0, 0, 30);
    settle(RIPE_BEATS);
    data.delete();
    for (int i = 0; i < 160; i++) append(data, single(read_request(5000 + i, file_ids[i % 16], 1024, 0, 124)));
    send_stream(142, data, 1408);
    ripen();
    data.delete();
    for (int i = 0; i < 160; i++) append(data, single(simple_response(COMMAND_READ, 5000 + i, message_bytes - 4)));
    stall_cycles = 0;
    paced_before = u_driver.pace_cycles;
    measuring = 1;
    send_stream(143, data, 1408);
    wait_sent();
    measuring = 0;
    check_unpaced(paced_before, "READ response");
    if (stall_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of the READ response run", stall_cycles));
    settle();

    // Every segment size that the specification allows
    begin
      int sizes[6] = '{1000, 1460, 512, 1448, 4000, 9000};
      foreach (sizes[i]) sized_traffic(100 + i, sizes[i], 64'h1_0000 + 64'(i) * 64'h1000);
      for (int i = 0; i < 2; i++) sized_traffic(106 + i, 0, 64'h1_6000 + 64'(i) * 64'h1000);
      note($sformatf("%0d stall cycles in sustained traffic over all segment sizes", stall_cycles_sized));
    end

    // Two-beat segments back to back; a segment carries a message only where the spacing allows,
    // and a keepalive otherwise, so that the context bank sees line rate within the header rate
    note("eight flows of one context bank round-robin at line rate");
    for (int side = 0; side < 2; side++) begin
      int time_cycles = 0;
      int last_header = -1000;
      stall_cycles = 0;
      paced_before = u_driver.pace_cycles;
      measuring = 1;
      for (int round = 0; round < 40; round++) begin
        for (int i = 0; i < 8; i++) begin
          int flow = 4 * (8 + i) + side;
          segment s = new(flow, 0, 0);
          s.gap_before = (i == 0) ? 3 : 0;
          time_cycles += s.gap_before;
          if (time_cycles - last_header >= header_spacing) begin
            last_header = time_cycles;
            if (side == 0) s.data = single(read_request(6000 + round, 128'(1000 + i), 4096, 0, 124));
            else s.data = single(simple_response(COMMAND_READ, 6000 + round, 124));
          end else begin
            s.data = keepalive(128);
          end
          time_cycles += 2;
          send(s);
        end
      end
      wait_sent();
      measuring = 0;
      check_unpaced(paced_before, "line-rate");
      if (stall_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles at line rate", stall_cycles));
      ripen();
    end
    settle();

    // One-beat segments; messages of an odd number of beats with a keepalive lead per flow
    // put the element starts of the eight flows exactly that many cycles apart
    note("one segment a cycle from eight flows of one bank");
    begin
      int beats_per_message = header_spacing > 5 ? header_spacing | 1 : 5;
      int lead[8];
      int lead_most = 0;
      for (int i = 0; i < 8; i++) begin
        lead[i] = ((i * beats_per_message) % 8 * beats_per_message - i) / 8;
        if (lead[i] > lead_most) lead_most = lead[i];
      end
      note($sformatf("%0d-beat messages, element starts %0d cycles apart", beats_per_message, beats_per_message));
      for (int side = 0; side < 2; side++) begin
        longint stalls_before = stall_cycles_total;
        int chunks = 0;
        for (int i = 0; i < 8; i++) begin
          streams[i].delete();
          position[i] = 0;
          if (lead[i] > 0) append(streams[i], keepalive(64 * lead[i]));
          for (int m = 0; m < 8; m++) begin
            int id = 7000 + 16 * i + m;
            if (side == 0) append(streams[i], single(read_request(id, 128'(2000 + i), 2048, 0, 64 * beats_per_message - 4)));
            else append(streams[i], single(simple_response(COMMAND_READ, id, 64 * beats_per_message - 4)));
          end
          if (lead[i] < lead_most) append(streams[i], keepalive(64 * (lead_most - lead[i])));
          chunks = streams[i].size() / 64;
        end
        for (int chunk = 0; chunk < chunks; chunk++) begin
          for (int i = 0; i < 8; i++) begin
            segment s = new(4 * (16 + i) + 2 + side, 0, 0);
            for (int j = 0; j < 64; j++) s.data.push_back(streams[i][position[i]++]);
            send(s);
          end
        end
        wait_sent();
        note($sformatf("%0d stall cycles in the burst", stall_cycles_total - stalls_before));
        ripen();
      end
    end
    settle();

    // Segments shorter than the header spacing, and of random size, at the port's segment bound
    begin
      int sizes[12] = '{1, 6, 63, 64, 65, 128, 191, 255, 256, 320, 383, 0};
      for (int bank = 0; bank < 2; bank++) begin
        foreach (sizes[i]) segment_rate_case(sizes[i], bank == 1, 200 + 8 * (12 * bank + i),
                                             64'h4_0000 + 64'h400 * (12 * bank + i));
      end
    end

    quiet_store_offsets(150, 151);
    carry_lane_offset(152);
    header_spacing_case();
  endtask

  // READ requests or responses in one stream, each element starting at the given offset of its
  // 384-byte segment for per_offset elements in turn. A keepalive of one segment leads, so that its
  // header stays a header spacing ahead of the first element. The last element at an offset is longer
  // by the step to the next one, so the stream runs on without a gap.
  function automatic byte_queue offset_stream(int offsets[$], int per_offset, bit response, bit [63:0] first_id);
    byte_queue data = keepalive(SEGMENT_LEAST + offsets[0] - 4);
    bit [63:0] id = first_id;
    foreach (offsets[k]) begin
      for (int i = 0; i < per_offset; i++) begin
        int bytes = SEGMENT_LEAST - 4;
        if (i == per_offset - 1 && k + 1 < offsets.size()) bytes += offsets[k + 1] - offsets[k];
        if (response) append(data, single(simple_response(COMMAND_READ, id, bytes)));
        else append(data, single(read_request(id, 128'(id) << 32, 4096, 64'(id) << 12, bytes)));
        id++;
      end
    end
    return data;
  endfunction

  // Requests, then their responses, at the given element offsets in back-to-back 384-byte segments
  task automatic offset_traffic(int connection, int offsets[$], int per_offset, bit [63:0] first_id, string label);
    measure_stream(2 * connection, offset_stream(offsets, per_offset, 0, first_id), SEGMENT_LEAST,
                   {"READ requests ", label});
    ripen();
    measure_stream(2 * connection + 1, offset_stream(offsets, per_offset, 1, first_id), SEGMENT_LEAST,
                   {"READ responses ", label});
    settle();
  endtask

  // A cut header held in a header store by a quiet flow, while other elements start one header
  // spacing apart at unaligned offsets of their segments
  task automatic quiet_store_offsets(int quiet_connection, int connection);
    int ranges[4][2] = '{'{33, 63}, '{97, 151}, '{161, 191}, '{313, 319}};
    int offsets[$];
    byte_queue holder = single(create_request(64'h2_F000, "bursts\\quiet.txt"));
    longint stalls_before = stall_cycles_sized;

    foreach (ranges[r]) for (int offset = ranges[r][0]; offset <= ranges[r][1]; offset++) offsets.push_back(offset);
    note($sformatf("a quiet flow holds a cut header, %0d element offsets from 33 to 319", offsets.size()));
    send_markers(quiet_connection, 1, 0);
    send_cut(2 * quiet_connection, holder, 4 + 12);
    wait_sent();
    offset_traffic(connection, offsets, 4, 64'h2_0000, "beside a held header store");
    note($sformatf("%0d stall cycles beside the held header store", stall_cycles_sized - stalls_before));

    // End the quiet flow's element, which must still pair
    send_rest(2 * quiet_connection, holder, 4 + 12);
    ripen();
    send_bytes(2 * quiet_connection + 1, single(create_response(64'h2_F000, '0, STATUS_NOT_FOUND, 124)));
    settle();
  endtask

  // Elements 344 bytes into their segments: a one-word job in the first segment, then a 14-word
  // job from lane 0 of the next
  task automatic carry_lane_offset(int connection);
    int offsets[$] = '{344};
    longint stalls_before = stall_cycles_sized;
    note("300 requests and 300 responses at element offset 344");
    offset_traffic(connection, offsets, 300, 64'h3_0000, "at offset 344");
    note($sformatf("%0d stall cycles at offset 344", stall_cycles_sized - stalls_before));
  endtask

  // Queue one flow's stream in segments of the listed sizes, each repeated, and then of the last
  // size to the end. Segments follow each other at the port's segment bound, and later only where
  // an element start would come within the header spacing.
  function automatic void send_sizes_at_bound(int flow, byte_queue data, int sizes[$], int repeats,
                                              output int segments);
    longint line_time = -SEGMENT_PERIOD_HUNDREDTHS;
    longint free_at = 0;
    longint last_header = -1000;
    int position = 0;
    segments = 0;
    while (position < data.size()) begin
      segment s = new(flow, 0, 0);
      int index = segments / repeats;
      int bytes = sizes[index < sizes.size() ? index : sizes.size() - 1];
      for (int j = position; j < position + bytes && j < data.size(); j++) s.data.push_back(data[j]);
      position += s.data.size();
      pace_segment(s, line_time, free_at, last_header);
      segments++;
    end
  endfunction

  // READ requests of one header spacing each, then their responses in segments of the listed sizes
  // at the port's segment bound, with s_axis_tready watched through the responses
  task automatic spacing_run(int connection, int sizes[$], int repeats, int beats, bit [63:0] first_id,
                             string label);
    int message_bytes = 64 * header_spacing;
    int count = (64 * beats + message_bytes - 1) / message_bytes;
    byte_queue data;
    int segments;
    longint paced_before;
    longint start_cycle;

    if (count == 0) begin
      foreach (sizes[i]) count += repeats * sizes[i];
      count = (count + message_bytes - 1) / message_bytes;
    end
    for (int i = 0; i < count; i++)
      append(data, single(read_request(first_id + 64'(i), random_file_id(), 4096, 64'(4096) * i, message_bytes - 4)));
    send_stream(2 * connection, data);
    ripen();

    data.delete();
    for (int i = 0; i < count; i++) append(data, single(simple_response(COMMAND_READ, first_id + 64'(i), message_bytes - 4)));
    ready_low_cycles = 0;
    paced_before = u_driver.pace_cycles;
    start_cycle = cycle;
    ready_watch = 1;
    send_sizes_at_bound(2 * connection + 1, data, sizes, repeats, segments);
    wait_sent();
    ready_watch = 0;
    check_unpaced(paced_before, label);
    note($sformatf("%0d READ responses in %s: %0d segments in %0d cycles, s_axis_tready low in %0d cycles", count,
                   label, segments, cycle - start_cycle, ready_low_cycles));
    if (ready_low_cycles > 0)
      fail($sformatf("s_axis_tready fell in %0d cycles of READ responses in %s", ready_low_cycles, label));
    settle();
    model.check_drained();
  endtask

  // One flow of READ responses, one header spacing long each, in segments of one byte more than a
  // message, then in every size from 117 to 400 bytes and in four longer sizes. Sizes below 384
  // bytes are left out where the header spacing is over two cycles, because the copy channels set
  // the bound there.
  task automatic header_spacing_case();
    int message_bytes = 64 * header_spacing;
    int sweep[$];
    int longer[4] = '{385, 500, 1000, 1500};
    int lowest = header_spacing > 2 ? SEGMENT_LEAST : 117;
    int end_bytes = message_bytes >= SEGMENT_LEAST ? message_bytes : 2 * message_bytes;

    note($sformatf("%0d-byte READ responses, one header every %0d cycles, in segments near the message length",
                   message_bytes, header_spacing));
    spacing_run(400, '{message_bytes + 1}, 1, 400, 64'h5_0000, $sformatf("%0d-byte segments", message_bytes + 1));

    // Sweep in four runs, so that no run holds more requests than the pending table
    for (int part = 0; part < 4; part++) begin
      int first = lowest + part * (401 - lowest) / 4;
      int last = lowest + (part + 1) * (401 - lowest) / 4 - 1;
      sweep.delete();
      for (int size = first; size <= last; size++) sweep.push_back(size);
      spacing_run(401 + part, sweep, 3, 0, 64'h5_1000 + 64'(part) * 64'h1000,
                  $sformatf("segments of %0d to %0d bytes, three of each size", first, last));
    end

    foreach (longer[i])
      spacing_run(405 + i, '{longer[i]}, 1, 820, 64'h5_5000 + 64'(i) * 64'h1000,
                  $sformatf("%0d-byte segments", longer[i]));

    // Segments of a multiple of 64 bytes that each end 1, 2 or 3 bytes into a header, where the walker
    // gains no cycle from a short last beat
    for (int ahead = 1; ahead <= 3; ahead++) begin
      string into = ahead > 1 ? $sformatf("%0d bytes", ahead) : "1 byte";
      spacing_run(409 + ahead - 1, '{end_bytes + ahead, end_bytes}, 1, 400, 64'h5_9000 + 64'(ahead) * 64'h1000,
                  $sformatf("%0d-byte segments that end %s into a header", end_bytes, into));
    end
  endtask

  // READ requests of one header spacing each, then each followed at once by its response on the
  // other flow of the connection, one message a segment, at the port's segment bound
  task automatic paired_spacing_run(int connection, int count, bit [63:0] first_id);
    int message_bytes = 64 * header_spacing;
    int flows[$] = '{2 * connection, 2 * connection + 1};
    byte_queue requests;
    byte_queue responses;
    byte_queue streams[$];
    int segments;
    longint paced_before;
    longint start_cycle;
    string label = $sformatf("%0d READ requests each followed by its response", count);

    for (int i = 0; i < count; i++) begin
      append(requests, single(read_request(first_id + 64'(i), random_file_id(), 4096, 64'(4096) * i, message_bytes - 4)));
      append(responses, single(simple_response(COMMAND_READ, first_id + 64'(i), message_bytes - 4)));
    end
    streams.push_back(requests);
    streams.push_back(responses);

    ready_low_cycles = 0;
    paced_before = u_driver.pace_cycles;
    start_cycle = cycle;
    ready_watch = 1;
    send_at_segment_rate(flows, streams, message_bytes, segments);
    wait_sent();
    ready_watch = 0;
    check_unpaced(paced_before, label);
    note($sformatf("%s: %0d segments in %0d cycles, s_axis_tready low in %0d cycles", label, segments,
                   cycle - start_cycle, ready_low_cycles));
    if (ready_low_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of %s", ready_low_cycles, label));
    settle();
    model.check_drained();
  endtask

  // READ responses, one header spacing long each, in back-to-back segments at the port's segment bound.
  // Unpaired responses come first, and the 1,460-byte run is repeated with a connection restarted
  // after each of its first 71 segments.
  task automatic read_spacing_case();
    int message_bytes = 64 * header_spacing;
    int sizes[$] = '{190, 191, 255, 383, 1460};
    int counts[$] = '{200, 200, 200, 400, 1200};
    int restarts = 71;
    int long_sizes[$];
    longint stalls_total = 0;

    note($sformatf("%0d-byte READ responses, one header every %0d cycles", message_bytes, header_spacing));

    // Send unpaired responses
    for (int run = 0; run <= sizes.size(); run++) begin
      int flow = 2 * (440 + run) + 1;
      int size = run < sizes.size() ? sizes[run] : 1460;
      int count = run < sizes.size() ? counts[run] : 1200;
      int restarted = 450;
      bit [63:0] first_id = 64'h7_0000 + 64'(run) * 64'h1000;
      string label = run < sizes.size() ? $sformatf("%0d unpaired responses in %0d-byte segments", count, size)
                                        : $sformatf("%0d unpaired responses in %0d-byte segments, %0d restarts",
                                                    count, size, restarts);
      byte_queue data;
      longint line_time = -SEGMENT_PERIOD_HUNDREDTHS;
      longint free_at = 0;
      longint last_header = -1000;
      longint paced_before;
      longint start_cycle;
      int segments = 0;

      for (int i = 0; i < count; i++)
        append(data, single(simple_response(COMMAND_READ, first_id + 64'(i), message_bytes - 4)));
      for (int position = 0; position < data.size(); position += size) begin
        segment s = new(flow, 0, 0);
        for (int j = position; j < position + size && j < data.size(); j++) s.data.push_back(data[j]);
        pace_segment(s, line_time, free_at, last_header);
        segments++;
        if (run == sizes.size() && segments <= restarts) pace_restart(restarted, line_time, free_at, last_header);
      end

      ready_low_cycles = 0;
      paced_before = u_driver.pace_cycles;
      start_cycle = cycle;
      ready_watch = 1;
      wait_sent(200000);
      ready_watch = 0;
      check_unpaced(paced_before, label);
      note($sformatf("%s: %0d segments in %0d cycles, s_axis_tready low in %0d cycles", label, segments,
                     cycle - start_cycle, ready_low_cycles));
      if (ready_low_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of %s", ready_low_cycles, label));
      stalls_total += ready_low_cycles;
      settle();
      model.check_drained();
    end

    // Answer 1,200 requests in segments of 1,024 to 9,000 bytes
    for (int size = 1024; size < 9000; size += 499) long_sizes.push_back(size);
    long_sizes.push_back(9000);
    ready_low_cycles = 0;
    spacing_run(448, long_sizes, 1, 1200 * header_spacing, 64'h7_8000, "segments of 1,024 to 9,000 bytes");
    stalls_total += ready_low_cycles;

    // Pair each request with its response at once
    ready_low_cycles = 0;
    paired_spacing_run(449, 200, 64'h7_C000);
    stalls_total += ready_low_cycles;
    note($sformatf("read_spacing: s_axis_tready low in %0d cycles in all", stalls_total));
  endtask

  // Framing errors, transforms, pairing corner cases and registers
  task automatic test_errors();
    smb_element element;
    byte_queue data;
    byte_queue payload;
    logic [31:0] value;
    bit error;

    note("registers");
    reg_expect(REG_ID, 32'h534D_4201, "ID");
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(REG_SCRATCH, 32'hDEAD_BEEF);
    reg_expect(REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    u_ahb.transfer(0, REG_ID, 0, value, error, 3'd0);
    if (!error) fail("byte read did not give ERROR");
    u_ahb.transfer(1, REG_SCRATCH, 1, value, error, 3'd1);
    if (!error) fail("halfword write did not give ERROR");
    reg_read(16'h0050, value, 1);
    reg_read(16'h0002, value, 1);

    note("transform headers and a bad ProtocolId");
    send_bytes(200, netbios(transform(8'hFD, 180)));
    send_bytes(200, netbios(transform(8'hFC, 120)));
    payload = transform(8'hFE, 100);
    payload[0] = "X";
    send_bytes(200, netbios(payload));

    note("bad NextCommand values");
    for (int i = 0; i < 3; i++) begin
      int next_values[3] = '{60, 132, 1000};
      element = other_element(COMMAND_ECHO, 0, 50 + i, 136);
      payload = element.build(next_values[i]);
      element = other_element(COMMAND_ECHO, 0, 60 + i, 96);
      append(payload, element.build(0));
      send_bytes(200, netbios(payload));
    end

    note("other NetBIOS message types");
    data.delete();
    send_bytes(200, netbios(data, 8'h85));
    payload = transform(8'hFE, 68);
    send_bytes(200, netbios(payload, 8'h81));
    send_bytes(200, single(create_request(70, "errors\\after.txt")));
    ripen();
    send_bytes(201, single(create_response(70, random_file_id())));
    settle();
    check_counters();

    note("counter clear");
    reg_write(REG_COUNTER_CLEAR, 1);
    model.clear_counters();
    check_counters();

    note("reused flow ID");
    send_bytes(210, single(read_request(77, random_file_id(), 100, 0, 124)));
    ripen();
    send_markers(105, 1, 0);
    send_bytes(211, single(simple_response(COMMAND_READ, 77, 124)));
    send_bytes(210, single(read_request(78, random_file_id(), 200, 0, 124)));
    ripen();
    send_bytes(211, single(simple_response(COMMAND_READ, 78, 124)));
    settle();

    note("nine requests in one pending set");
    data.delete();
    for (int k = 0; k < 9; k++) append(data, single(read_request(64'h1_0005 + 256 * k, 128'(5), 100 + k, 0, 124)));
    send_stream(212, data);
    ripen();
    data.delete();
    for (int k = 0; k < 9; k++) append(data, single(simple_response(COMMAND_READ, 64'h1_0005 + 256 * k, 124)));
    send_stream(213, data);
    settle();

    note("two requests with one key");
    send_bytes(214, single(read_request(500, 128'(6), 1000, 0, 124)));
    send_bytes(214, single(read_request(500, 128'(6), 2000, 0, 124)));
    ripen();
    send_bytes(215, single(simple_response(COMMAND_READ, 500, 124)));
    send_bytes(215, single(simple_response(COMMAND_READ, 500, 124)), 0, 0, 10);
    settle();

    note("interim response, then the final one");
    send_bytes(216, single(read_request(600, 128'(7), 4096, 0, 124)));
    ripen();
    send_bytes(217, single(interim_response(COMMAND_READ, 600, 64'h77)));
    core_cycles(50);
    element = simple_response(COMMAND_READ, 600, 200);
    element.async_header = 1;
    element.async_id = 64'h77;
    send_bytes(217, single(element));
    settle();

    note("unpaired response and failed CREATE");
    send_bytes(219, single(simple_response(COMMAND_WRITE, 999, 124)));
    send_bytes(218, single(create_request(601, "errors\\missing.txt")));
    ripen();
    send_bytes(219, single(create_response(601, 0, STATUS_NOT_FOUND, 124)));
    settle();
  endtask

  // A FileId that falls in a chosen path-table set
  function automatic bit [127:0] file_id_in_set(int set);
    bit [127:0] value;
    do begin
      value = random_file_id();
      value[127:120] = 8'h00;
      value[127:120] = 8'(path_set(value) ^ set);
    end while (value == '0 || value == FILE_ID_COMPOUND);
    return value;
  endfunction

  // CREATE request whose name bytes are all non-zero and run on past NameLength
  function automatic byte_queue create_with_length(bit [63:0] message_id, int name_length, int seed_value, int size);
    smb_element element = create_request(message_id, "", size);
    byte_queue data;
    for (int i = 0; i < 56; i++)
      element.name.push_back(i[0] ? 8'(8'h4E + (i + seed_value) % 5) : 8'(8'h41 + (i / 2 + seed_value) % 26));
    data = single(element);
    data[4 + 110] = 8'(name_length);
    data[4 + 111] = 8'h00;
    return data;
  endfunction

  // Related READ and CLOSE whose FileId is all ones in one half only, so each names its own FileId
  task automatic half_ones_compounds(int connection, int rounds);
    int client = 2 * connection;
    int server = client + 1;
    byte_queue requests[$];
    bit [127:0] created[$];
    for (int r = 0; r < rounds; r++) begin
      smb_element elements[$];
      bit [63:0] id = 64'h5000 + 16 * r;
      bit [127:0] read_id = random_file_id();
      bit [127:0] close_id = random_file_id();
      if (r[0]) begin
        read_id[63:0] = '1;
        close_id[127:64] = '1;
      end else begin
        read_id[127:64] = '1;
        close_id[63:0] = '1;
      end
      elements.push_back(create_request(id, $sformatf("corners\\half_%0d.txt", r)));
      for (int k = 0; k < r % 3; k++) begin
        elements.push_back(read_request(id + 1 + k, FILE_ID_COMPOUND, 4096, 0, 128));
        elements[$].related = 1;
      end
      elements.push_back(read_request(id + 4, read_id, 2048 + r, 64'(r) << 12, 128));
      elements[$].related = 1;
      elements.push_back(close_request(id + 5, close_id, 124));
      elements[$].related = 1;
      requests.push_back(message(elements));
      created.push_back(random_file_id());
    end
    foreach (requests[r]) send_bytes(client, requests[r]);
    ripen();

    // Answer the READ and CLOSE on their own FileIds before the CREATE, while its slot is parked
    for (int r = 0; r < rounds; r++) begin
      smb_element elements[$];
      bit [63:0] id = 64'h5000 + 16 * r;
      send_bytes(server, single(simple_response(COMMAND_READ, id + 4, 124)));
      send_bytes(server, single(simple_response(COMMAND_CLOSE, id + 5, 124)));
      elements.push_back(create_response(id, created[r]));
      for (int k = 0; k < r % 3; k++) begin
        elements.push_back(simple_response(COMMAND_READ, id + 1 + k, 128));
        elements[$].related = 1;
      end
      send_bytes(server, message(elements));
    end
    settle();
  endtask

  // CREATE requests far enough apart to find a parked slot each, with every path length on every
  // engine, answered by failed responses so that the slots walk the whole path table
  task automatic path_length_walk(int connection, int rounds);
    int client = 2 * connection;
    int server = client + 1;
    int per_round = 49;
    byte_queue data;
    for (int r = 0; r < rounds; r++) begin
      for (int k = 0; k < per_round; k++) begin
        bit [63:0] id = 64'h8000 + 64 * r + k;
        send_bytes(client, create_with_length(id, k % 48 + 1, r + k, 508));
      end
      ripen();
      data.delete();
      for (int k = 0; k < per_round; k++)
        append(data, single(create_response(64'h8000 + 64 * r + k, '0, STATUS_NOT_FOUND, 124)));
      send_stream(server, data);
      settle();
    end
  endtask

  // Two FileIds in every path-table set, opened by READs, each record checked for its FileId
  task automatic fill_path_sets(int connection);
    int client = 2 * connection;
    int server = client + 1;
    byte_queue data;
    int degraded_before = model.degraded;
    int crowded = 0;
    int lost_sets = 0;
    int live[256];
    bit [127:0] file_ids[512];
    model.degraded_sets.delete();
    for (int k = 0; k < 512; k++) begin
      file_ids[k] = file_id_in_set(k % 256);
      append(data, single(read_request(64'h3000 + k, file_ids[k], 512 + k, 64'(k) << 9, 124)));
    end

    // Name both FileIds of every fourth set again, which must find them in either way
    for (int k = 0; k < 512; k += 4)
      append(data, single(read_request(64'h3200 + k, file_ids[k], 256, 64'(k) << 9, 124)));
    send_stream(client, data, 1408);
    ripen();
    data.delete();
    for (int k = 0; k < 512; k++) append(data, single(simple_response(COMMAND_READ, 64'h3000 + k, 124)));
    for (int k = 0; k < 512; k += 4) append(data, single(simple_response(COMMAND_READ, 64'h3200 + k, 124)));
    send_stream(server, data, 1408);
    settle(100, 6000);

    // Only the two slots held parked for CREATE requests may cost a set one of its FileIds
    foreach (live[s]) live[s] = 0;
    foreach (model.known[file_id]) if (model.known[file_id].alive) live[path_set(file_id)]++;
    foreach (model.degraded_sets[s]) begin
      if (live[s] > 2) crowded++;
      else lost_sets++;
    end
    note($sformatf("%0d of 640 READ records lost their FileId, in %0d sets of two and %0d fuller sets",
                   model.degraded - degraded_before, lost_sets, crowded));
    if (lost_sets > 2)
      fail($sformatf("FileIds lost in %0d path-table sets that held only two, at most 2 expected", lost_sets));
  endtask

  // Element starts, cut points and skipped message types at every byte offset of a beat
  task automatic alignment_sweep(int first_flow, int flows, int messages);
    for (int f = 0; f < flows; f++) begin
      byte_queue stream;
      int position = 0;
      for (int m = 0; m < messages; m++) begin
        smb_element element = other_element(COMMAND_ECHO, 0, 64'h9000 + 64 * f + m, $urandom_range(160, 64));
        byte_queue payload = element.build(0);
        if ($urandom_range(2) == 0) append(stream, netbios(payload, 8'h20));
        else append(stream, netbios(payload));
      end
      while (position < stream.size()) begin
        segment s = new(first_flow + f, 0, 0);
        int take = $urandom_range(250, 1);
        for (int i = position; i < position + take && i < stream.size(); i++) s.data.push_back(stream[i]);
        position += take;
        send(s);
      end
    end
  endtask

  // READ requests with a bad ProtocolId byte, their first segment ending 5 to 8 bytes into the
  // NetBIOS message while cut CREATE headers hold both header stores
  task automatic cut_protocol_ids(int first_connection);
    byte_queue holders[$];
    byte_queue streams[$];
    int cuts[$];
    for (int k = 0; k < 2; k++) begin
      holders.push_back(single(create_request(64'hA180 + k, $sformatf("corners\\store_%0d.txt", k))));
      send_cut(2 * (first_connection + k), holders[k], 4 + 12);
    end
    wait_sent();
    for (int bad = 1; bad < 4; bad++) begin
      for (int cut = 5; cut < 9; cut++) begin
        smb_element elements[$];
        byte_queue data;
        elements.push_back(read_request(64'hA100 + 16 * bad + cut, random_file_id(), 4096, 0, 124));
        data = netbios(compound(elements));
        data[4 + bad] = 8'(data[4 + bad] ^ 8'h20);
        streams.push_back(data);
        cuts.push_back(cut);
        send_cut(2 * (first_connection + 1 + streams.size()), data, cut);
      end
    end
    wait_sent();
    core_cycles(20);
    foreach (streams[i]) send_rest(2 * (first_connection + 2 + i), streams[i], cuts[i]);
    for (int k = 0; k < 2; k++) send_rest(2 * (first_connection + k), holders[k], 4 + 12);
    ripen();

    // A request taken for SMB2 would pair with its response and give a record
    for (int bad = 1; bad < 4; bad++)
      for (int cut = 5; cut < 9; cut++)
        send_bytes(2 * (first_connection + 2 + 4 * (bad - 1) + cut - 5) + 1,
                   single(simple_response(COMMAND_READ, 64'hA100 + 16 * bad + cut, 124)));
    for (int k = 0; k < 2; k++)
      send_bytes(2 * (first_connection + k) + 1, single(create_response(64'hA180 + k, '0, STATUS_NOT_FOUND, 124)));
    settle();
  endtask

  // Segment that closes a flow whose element waits in a slot, a marker or one beat that leaves
  // the element cut
  function automatic void end_holder(int flow, byte_queue data, int first_bytes, bit with_bytes);
    segment finish = new(flow, 0, 1);
    int last = with_bytes ? first_bytes + 24 : first_bytes;
    for (int i = first_bytes; i < last; i++) finish.data.push_back(data[i]);
    send(finish);
  endfunction

  // CREATE exchanges with 0 to slots - 3 slots held by cut READ requests, so that the CREATE
  // response takes every message slot in turn; each holder's flow then ends in one beat
  task automatic exchanges_beside_held_slots(int first_holder, int first_connection);
    for (int held = 0; held <= slots - 3; held++) begin
      byte_queue holders[$];
      int cut_at[$];
      for (int h = 0; h < held; h++) begin
        segment head = new(2 * (first_holder + h), 1, 0);
        holders.push_back(single(read_request(64'hA800 + 32 * held + h, random_file_id(), 512, 0, 160 + 8 * (h % 4))));
        cut_at.push_back(60 + 4 * h);
        for (int i = 0; i < cut_at[h]; i++) head.data.push_back(holders[h][i]);
        send(head);
      end
      wait_sent();
      exchange(first_connection + held, 64'hB000 + 16 * held);
      for (int h = 0; h < held; h++) end_holder(2 * (first_holder + h), holders[h], cut_at[h], h % 2);
      settle();
    end
    check_counters();
  endtask

  // Decoded elements on many flows, cut at, just before and just after their ends, inside and at
  // the end of their copy, with the segments of all flows interleaved
  task automatic cut_at_element_ends(int first_connection, int flows, int per_flow);
    byte_queue streams[$];
    int ends[$][$];
    int positions[$];
    bit busy;
    for (int f = 0; f < flows; f++) begin
      byte_queue stream;
      int stops[$];
      for (int k = 0; k < per_flow; k++) begin
        bit [63:0] id = 64'hC000 + 64 * f + k;
        append(stream, single(read_request(id, random_file_id(), 1024 + k, 64'(f) << 16, $urandom_range(600, 100))));
        stops.push_back(stream.size());
      end
      streams.push_back(stream);
      ends.push_back(stops);
      positions.push_back(0);
    end

    // Choose each segment end near an element end or 256 bytes into an element
    do begin
      busy = 0;
      for (int f = 0; f < flows; f++) begin
        int stop = streams[f].size();
        int choice = $urandom_range(7);
        segment s;
        if (positions[f] >= streams[f].size()) continue;
        busy = 1;
        foreach (ends[f][k]) begin
          if (ends[f][k] > positions[f]) begin
            int start = k == 0 ? 0 : ends[f][k - 1];
            case (choice)
              0, 1: stop = ends[f][k];
              2: stop = ends[f][k] - 1;
              3: stop = ends[f][k] + 1;
              4: stop = start + 4 + 256;
              5, 6: stop = start + 4 + $urandom_range(255, 8);
              default: stop = positions[f] + $urandom_range(300, 1);
            endcase
            break;
          end
        end
        if (stop <= positions[f]) stop = positions[f] + 1;
        if (stop > streams[f].size()) stop = streams[f].size();
        s = new(2 * (first_connection + f), 0, 0);
        for (int i = positions[f]; i < stop; i++) s.data.push_back(streams[f][i]);
        positions[f] = stop;
        send(s);
      end
    end while (busy);
    ripen();
    for (int f = 0; f < flows; f++) begin
      byte_queue data;
      for (int k = 0; k < per_flow; k++)
        append(data, single(simple_response(COMMAND_READ, 64'hC000 + 64 * f + k, 124)));
      send_stream(2 * (first_connection + f) + 1, data, 1408);
    end
    settle(100, 6000);
    check_counters();
  endtask

  // Cut READ requests in every slot, resumed in bursts of one flow per engine step, so that
  // resumed copies meet a full copy channel while other channels are idle
  task automatic resume_bursts(int first_connection, int rounds);
    for (int r = 0; r < rounds; r++) begin
      byte_queue streams[$];
      int flows = slots;
      for (int f = 0; f < flows; f++) begin
        streams.push_back(single(read_request(64'hD000 + 64 * r + f, random_file_id(), 2048 + f, 64'(f) << 20, 600)));
        send_cut(2 * (first_connection + f), streams[f], 40);
      end
      wait_sent();
      core_cycles(20);
      for (int g = 0; g < engines; g++) begin
        for (int f = 0; f < flows; f++) begin
          if ((f + r) % engines == g) begin
            segment s = new(2 * (first_connection + f), 0, 0);
            for (int i = 40; i < 240 - 8 * (f % 4); i++) s.data.push_back(streams[f][i]);
            send(s);
          end
        end
      end
      wait_sent();
      foreach (streams[f]) send_rest(2 * (first_connection + f), streams[f], 240 - 8 * (f % 4));
      ripen();
      for (int f = 0; f < flows; f++)
        send_bytes(2 * (first_connection + f) + 1, single(simple_response(COMMAND_READ, 64'hD000 + 64 * r + f, 124)));
      settle();
    end
    check_counters();
  endtask

  // Watch the record port for the first beat of one flow and MessageId, until told to stop
  bit watch_stop = 0;

  task automatic watch_record(int flow, bit [63:0] message_id, int limit, output bit seen, output bit [255:0] beat);
    seen = 0;
    beat = '0;
    for (int waited = 0; waited < limit && !seen && !watch_stop; waited++) begin
      @(posedge core_clk);
      if (rec_valid && rec_ready && rec_data[255] && rec_data[215:206] == 10'(flow) && rec_data[205:142] == message_id) begin
        seen = 1;
        beat = rec_data;
      end
    end
  endtask

  // Collect both beats of every record of one flow, until told to stop
  bit [255:0] collected_first [bit [63:0]];
  bit [255:0] collected_second [bit [63:0]];

  task automatic collect_records(int flow);
    bit [63:0] message_id;
    bit ours = 0;
    collected_first.delete();
    collected_second.delete();
    while (!watch_stop) begin
      @(posedge core_clk);
      if (rec_valid && rec_ready) begin
        if (rec_data[255]) begin
          ours = rec_data[215:206] == 10'(flow);
          message_id = rec_data[205:142];
          if (ours) collected_first[message_id] = rec_data;
        end else if (ours) begin
          collected_second[message_id] = rec_data;
          ours = 0;
        end
      end
    end
  endtask

  // Both beats of a collected record, or a failure that names it
  function automatic bit collected(bit [63:0] message_id, string what,
                                   output bit [255:0] first_beat, output bit [255:0] second_beat);
    first_beat = '0;
    second_beat = '0;
    if (!collected_first.exists(message_id) || !collected_second.exists(message_id)) begin
      fail($sformatf("%s gave no record", what));
      return 0;
    end
    first_beat = collected_first[message_id];
    second_beat = collected_second[message_id];
    return 1;
  endfunction

  // Check that a collected record carries its own FileId with Path valid 0 and Path lost 0, and
  // report the first four that do not
  function automatic void expect_own_fileid(bit [63:0] message_id, string what, bit [127:0] file_id, ref int wrong);
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    if (!collected(message_id, what, first_beat, second_beat)) return;
    if (second_beat[247:120] != file_id || first_beat[252] || first_beat[251]) begin
      if (wrong < 4)
        fail($sformatf("%s has FileId %h, Path valid %0d and Path lost %0d, expected %h, 0 and 0",
                       what, second_beat[247:120], first_beat[252], first_beat[251], file_id));
      wrong++;
    end
  endfunction

  // A flow ID reused by 16 more connections with the first one's READ left open
  task automatic flow_generation_wrap(int connection);
    int client = 2 * connection;
    int server = client + 1;
    bit [63:0] message_id = 64'd5;
    logic [31:0] unpaired;
    logic [31:0] records;
    bit seen;
    bit [255:0] beat;

    note($sformatf("flow generation: a READ request left open on flow %0d, then 16 more connections", client));
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    reg_read(REG_MESSAGE_COUNT + 16'd4, records);
    send_markers(connection, 1, 0);
    send_bytes(client, single(read_request(message_id, random_file_id(), 1111, 0, 124)));
    ripen();
    send_markers(connection, 0, 1);
    for (int k = 0; k < 16; k++) begin
      send_markers(connection, 1, 0);
      if (k < 15) send_markers(connection, 0, 1);
    end

    wait_sent();

    note("flow generation: a READ response with the old MessageId on the 17th connection");
    watch_stop = 0;
    fork
      watch_record(server, message_id, 100000, seen, beat);
      begin
        logic [31:0] unpaired_now;
        logic [31:0] records_now;
        send_bytes(server, single(simple_response(COMMAND_READ, message_id, 124)));

        // The second step into a half may wait two scrub passes of the pending table
        wait_sent(80000);
        for (int polls = 0; polls < 400; polls++) begin
          reg_read(REG_UNPAIRED_RESPONSES, unpaired_now);
          reg_read(REG_MESSAGE_COUNT + 16'd4, records_now);
          if (unpaired_now != unpaired || records_now != records) break;
          core_cycles(200);
        end
        settle();
        watch_stop = 1;
      end
    join
    if (seen) fail("the 17th connection's response paired with the first one's request");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 1, "UNPAIRED_RESPONSES after the reused flow's response");
    expect_register(REG_MESSAGE_COUNT + 16'd4, records, "RECORD_COUNT after the reused flow's response");
  endtask

  // A flow ID reused by 64 more connections, past the 6-bit generation, with the first one's READ open
  // The 64th connection's flow_start steps the generation into half 0 again within a pass of the
  // step into half 1. It must not wait, and the connection is blocked instead.
  task automatic flow_generation_round(int connection);
    int client = 2 * connection;
    int server = client + 1;
    bit [63:0] message_id = 64'd5;
    logic [31:0] unpaired;
    logic [31:0] records;
    logic [31:0] unpaired_now;
    logic [31:0] records_now;
    longint sent_cycle;
    longint waited;
    bit seen;
    bit [255:0] beat;

    note($sformatf("flow generation round: a READ request left open on flow %0d, then 64 more connections", client));
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    reg_read(REG_MESSAGE_COUNT + 16'd4, records);
    send_markers(connection, 1, 0);
    send_bytes(client, single(read_request(message_id, random_file_id(), 1111, 0, 124)));
    ripen();
    send_markers(connection, 0, 1);
    ready_low_cycles = 0;
    ready_watch = 1;
    for (int k = 0; k < 64; k++) begin
      send_markers(connection, 1, 0);
      if (k < 63) send_markers(connection, 0, 1);
    end
    wait_sent();
    ready_watch = 0;
    if (ready_low_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of the 64 connections", ready_low_cycles));

    note("flow generation round: a READ response with the old MessageId on the 65th connection");
    watch_stop = 0;
    fork
      watch_record(server, message_id, 200000, seen, beat);
      begin
        send_bytes(server, single(simple_response(COMMAND_READ, message_id, 124)));
        sent_cycle = cycle;
        wait_sent(80000);
        for (int polls = 0; polls < 400; polls++) begin
          reg_read(REG_UNPAIRED_RESPONSES, unpaired_now);
          reg_read(REG_MESSAGE_COUNT + 16'd4, records_now);
          if (unpaired_now != unpaired || records_now != records) break;
          core_cycles(200);
        end
        waited = cycle - sent_cycle;
        settle();
        watch_stop = 1;
      end
    join
    note($sformatf("flow generation round: the response was counted %0d cycles after it was queued", waited));
    if (seen) fail("the 65th connection's response paired with the first one's request");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 1, "UNPAIRED_RESPONSES after the response of the 65th connection");
    expect_register(REG_MESSAGE_COUNT + 16'd4, records, "RECORD_COUNT after the response of the 65th connection");
  endtask

  // READ responses in full-size segments at the segment bound, with a restart of another connection
  // after each of the first 70 segments. The restarts step that connection's generation into a half
  // twice within one scrub pass, and the port must not stall for it.
  localparam int RESTARTS = 70;
  localparam int RESTART_SEGMENT_BYTES = 1460;
  localparam int RESTART_FILES = 8;

  task automatic restart_stall(int connection, int restarted);
    int client = 2 * connection;
    int server = client + 1;
    int message_bytes = 64 * header_spacing;
    int count = (RESTARTS + 8) * RESTART_SEGMENT_BYTES / message_bytes;
    bit [63:0] first_id = 64'h5000;
    bit [127:0] file_ids[RESTART_FILES];
    byte_queue data;
    longint line_time = -SEGMENT_PERIOD_HUNDREDTHS;
    longint free_at = 0;
    longint last_header = -1000;
    longint start_cycle;
    longint paced_before;
    int segments = 0;

    note($sformatf("restart stall: %0d READ requests on flow %0d", count, client));
    foreach (file_ids[i]) file_ids[i] = random_file_id();
    for (int i = 0; i < count; i++)
      append(data, single(read_request(first_id + i, file_ids[i % RESTART_FILES], 4096, 64'(8192) * i, message_bytes - 4)));
    send_stream(client, data);
    ripen();

    // Build the responses, each segment followed by a restart of the other connection while they last
    data.delete();
    for (int i = 0; i < count; i++)
      append(data, single(simple_response(COMMAND_READ, first_id + i, message_bytes - 4)));
    for (int position = 0; position < data.size(); position += RESTART_SEGMENT_BYTES) begin
      segment s = new(server, 0, 0);
      for (int j = position; j < position + RESTART_SEGMENT_BYTES && j < data.size(); j++) s.data.push_back(data[j]);
      pace_segment(s, line_time, free_at, last_header);
      segments++;
      if (segments <= RESTARTS) pace_restart(restarted, line_time, free_at, last_header);
    end

    note($sformatf("restart stall: %0d response segments, %0d restarts of connection %0d", segments, RESTARTS,
                   restarted));
    ready_low_cycles = 0;
    paced_before = u_driver.pace_cycles;
    start_cycle = cycle;
    ready_watch = 1;
    wait_sent(200000);
    ready_watch = 0;
    check_unpaced(paced_before, "restart stall");
    note($sformatf("restart stall: traffic took %0d cycles, s_axis_tready low in %0d cycles", cycle - start_cycle,
                   ready_low_cycles));
    if (ready_low_cycles > 0)
      fail($sformatf("s_axis_tready fell in %0d cycles while connection %0d restarted", ready_low_cycles, restarted));
    settle();
    model.check_drained();
  endtask

  // Eight connections step into a half within one scrub pass, and a READ of the new generation
  // on each must pair. A core reset clears the connections' steps of the earlier cases first.
  localparam int LISTED_CONNECTIONS = 8;

  // Step both flows of each connection from generation 0 to 32
  function automatic void step_into_half(int first_connection, int count);
    for (int k = 0; k < count; k++) begin
      int connection = first_connection + k;
      send_markers(connection, 1, 0);
      for (int step = 1; step < 32; step++) begin
        send_markers(connection, 0, 1);
        send_markers(connection, 1, 0);
      end
    end
  endfunction

  task automatic eight_listed(int first_connection);
    bit [63:0] first_id = 64'h6A0;

    note($sformatf("eight listed: core reset, then connections %0d to %0d step into half 1", first_connection,
                   first_connection + LISTED_CONNECTIONS - 1));
    fresh_core();

    step_into_half(first_connection, LISTED_CONNECTIONS);
    wait_sent();

    // Pair a READ of the new generation on each connection
    note("eight listed: a READ exchange on each connection, all of which must pair");
    for (int k = 0; k < LISTED_CONNECTIONS; k++)
      send_bytes(2 * (first_connection + k), single(read_request(first_id + 64'(k), random_file_id(), 4096, 0, 124)));
    ripen();
    for (int k = 0; k < LISTED_CONNECTIONS; k++)
      send_bytes(2 * (first_connection + k) + 1, single(simple_response(COMMAND_READ, first_id + 64'(k), 124)));
    settle();
    model.check_drained();
  endtask

  // Restarts of one connection beside others of the same connection[5:0], and steps into a half
  // on nine connections within two scrub passes. None of the responses can meet a request of an
  // earlier connection, so all five must pair, and the port must not stall.
  localparam int RESTARTED_CONNECTIONS = 9;

  // Restart a connection, each time a flow_end marker on both flows and then a flow_start marker
  function automatic void restart_connection(int connection, int count);
    for (int k = 0; k < count; k++) begin
      send_markers(connection, 0, 1);
      send_markers(connection, 1, 0);
    end
  endfunction

  // Answer a READ request after 120 idle cycles
  // Close a file and answer the CLOSE 100 cycles later
  task automatic close_exchange(int client, int server, bit [63:0] message_id, bit [127:0] file_id);
    send_bytes(client, single(close_request(message_id, file_id)));
    wait_sent();
    core_cycles(100);
    send_bytes(server, single(simple_response(COMMAND_CLOSE, message_id)));
    wait_sent();
  endtask

  task automatic read_pair(int connection, bit [63:0] message_id);
    send_bytes(2 * connection, single(read_request(message_id, random_file_id(), 4096, 0, 124)));
    wait_sent();
    core_cycles(120);
    send_bytes(2 * connection + 1, single(simple_response(COMMAND_READ, message_id, 124)));
    wait_sent();
  endtask

  task automatic restart_groups();
    logic [31:0] unpaired;

    note("restart groups: core reset, a READ open on connection 24, 64 restarts of connection 88");
    fresh_core();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    ready_low_cycles = 0;
    ready_watch = 1;

    // Open a READ on connection 24, restart connection 88 of the same group, then answer it
    send_markers(24, 1, 0);
    send_markers(88, 1, 0);
    send_bytes(48, single(read_request(64'h10, random_file_id(), 4096, 0, 124)));
    wait_sent();
    core_cycles(120);
    restart_connection(88, 64);
    wait_sent();
    core_cycles(50);
    send_bytes(49, single(simple_response(COMMAND_READ, 64'h10, 124)));
    wait_sent();

    // Pair a READ on the restarted connection and on a new one of the group
    read_pair(88, 64'h11);
    send_markers(152, 1, 0);
    read_pair(152, 64'h12);
    settle();

    note($sformatf("restart groups: 45,000 idle cycles, a READ open on connection 16, connections 200 to %0d restarted 32 times",
                   200 + RESTARTED_CONNECTIONS - 1));
    core_cycles(45000);
    send_markers(16, 1, 0);
    send_bytes(32, single(read_request(64'h20, random_file_id(), 4096, 0, 124)));
    wait_sent();
    for (int k = 0; k < RESTARTED_CONNECTIONS; k++) begin
      send_markers(200 + k, 1, 0);
      restart_connection(200 + k, 32);
    end
    wait_sent();
    send_bytes(33, single(simple_response(COMMAND_READ, 64'h20, 124)));
    wait_sent();
    read_pair(200 + RESTARTED_CONNECTIONS - 1, 64'h21);
    settle();
    ready_watch = 0;

    if (ready_low_cycles > 0) fail($sformatf("restart groups: s_axis_tready fell in %0d cycles", ready_low_cycles));
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the restarts");
    model.check_drained();
    check_counters();
  endtask

  // After a core reset, READ exchanges fill every path slot but the two parked ones, a CLOSE
  // frees a third, and CREATE exchanges follow one at a time. No pending entry names any of the
  // three slots that hold no FileId while they are parked in turn, so they keep their generation
  // and every CREATE record must have its path. A READ of a new FileId in set 0 comes last.
  task automatic unnamed_parks(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int creates = 30;
    bit [63:0] read_base = 64'h1000;
    bit [63:0] close_id = 64'h1300;
    bit [63:0] create_base = 64'h1310;
    bit [63:0] last_id = 64'h1340;
    bit [127:0] file_ids[$];
    bit [127:0] last_file = file_id_in_set(0);
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    byte_queue data;
    string what;
    int wrong = 0;
    int pathless = 0;

    note("unnamed parks: core reset, then 510 READ exchanges that fill every path slot but the parked two");
    fresh_core();
    send_markers(connection, 1, 0);

    // Draw one FileId of set 0, one of set 1 and two of every other set
    file_ids.push_back(file_id_in_set(0));
    file_ids.push_back(file_id_in_set(1));
    for (int set = 2; set < 256; set++) begin
      file_ids.push_back(file_id_in_set(set));
      file_ids.push_back(file_id_in_set(set));
    end

    watch_stop = 0;
    fork
      collect_records(server);
      begin
        // Send the READs in batches of 32, each after the records of the one before
        for (int first = 0; first < file_ids.size(); first += 32) begin
          data.delete();
          for (int k = first; k < first + 32 && k < file_ids.size(); k++)
            append(data, single(read_request(read_base + 64'(k), file_ids[k], 4096, 0, 124)));
          send_stream(client, data, 1408);
          wait_sent();
          core_cycles(100);
          data.delete();
          for (int k = first; k < first + 32 && k < file_ids.size(); k++)
            append(data, single(simple_response(COMMAND_READ, read_base + 64'(k), 124)));
          send_stream(server, data, 1408);
          settle();
        end

        // Close the FileId of set 0, which frees way 1 of that set
        note("unnamed parks: a CLOSE of the set-0 FileId, then CREATE exchanges one at a time");
        send_bytes(client, single(close_request(close_id, file_ids[0])));
        ripen(RIPE_BEATS);
        send_bytes(server, single(simple_response(COMMAND_CLOSE, close_id)));
        settle();

        for (int k = 0; k < creates; k++) begin
          send_bytes(client, single(create_request(create_base + 64'(k), $sformatf("corners\\new_%02d", k))));
          wait_sent();
          core_cycles(100);
          send_bytes(server, single(create_response(create_base + 64'(k), file_id_in_set(2 + k))));
          settle(100);
          if (k % 10 == 9) note($sformatf("unnamed parks: %0d CREATE exchanges sent", k + 1));
        end

        // Read a new FileId of set 0
        send_bytes(client, single(read_request(last_id, last_file, 4096, 0, 124)));
        ripen(RIPE_BEATS);
        send_bytes(server, single(simple_response(COMMAND_READ, last_id, 124)));
        settle();
        watch_stop = 1;
      end
    join

    // Check the READ records, the CREATE paths and the last READ
    for (int k = 0; k < file_ids.size(); k++)
      expect_own_fileid(read_base + 64'(k), $sformatf("unnamed parks: READ %0d (MessageId 0x%0h)", k, read_base + 64'(k)),
                        file_ids[k], wrong);
    note($sformatf("unnamed parks: %0d of %0d READ records lack their own FileId", wrong, file_ids.size()));
    for (int k = 0; k < creates; k++) begin
      what = $sformatf("unnamed parks: CREATE %0d (MessageId 0x%0h)", k, create_base + 64'(k));
      if (!collected(create_base + 64'(k), what, first_beat, second_beat)) continue;
      if (!first_beat[252] || first_beat[251]) begin
        if (pathless < 4)
          fail($sformatf("%s has Path valid %0d and Path lost %0d, expected 1 and 0", what, first_beat[252], first_beat[251]));
        pathless++;
      end
    end
    note($sformatf("unnamed parks: %0d of %0d CREATE records lack their path", pathless, creates));
    wrong = 0;
    expect_own_fileid(last_id, $sformatf("unnamed parks: the READ of a new FileId in set 0 (MessageId 0x%0h)", last_id),
                      last_file, wrong);
    model.check_drained();

    // Empty the path table again, because the cases after this one need free slots
    note("unnamed parks: core reset to empty the path table");
    fresh_core();
  endtask

  // New FileIds in one path-table set, one file after the other, each named by up to 15 READs
  // that are pending together and then closed. No pending entry names a slot when the next FileId
  // comes, so every record must carry its own FileId.
  task automatic read_burst_files(int connection, int reads, int files, int set, string label);
    int client = 2 * connection;
    int server = client + 1;
    bit [127:0] file_ids[$];
    bit [63:0] message_id;
    byte_queue data;
    string what;
    int wrong = 0;

    note($sformatf("%s: %0d files in path-table set %0d, each read %0d times at once and closed", label, files, set, reads));
    send_markers(connection, 1, 0);
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int k = 0; k < files; k++) begin
          message_id = 64'h40 + 64'(16 * k);
          file_ids.push_back(file_id_in_set(set));

          // Send the READs in one segment, then their responses
          data.delete();
          for (int n = 0; n < reads; n++)
            append(data, single(read_request(message_id + 64'(n), file_ids[k], 4096, 64'(n) * 64'd4096, 124)));
          send_bytes(client, data);
          wait_sent();
          core_cycles(100);
          data.delete();
          for (int n = 0; n < reads; n++) append(data, single(simple_response(COMMAND_READ, message_id + 64'(n), 124)));
          send_bytes(server, data);
          wait_sent();

          // Close the file
          close_exchange(client, server, message_id + 64'd15, file_ids[k]);
          if (k % 10 == 9) note($sformatf("%s: %0d files sent", label, k + 1));
        end
        settle();
        watch_stop = 1;
      end
    join

    // Check that every record carries its own FileId and no path
    for (int k = 0; k < files; k++) begin
      for (int n = 0; n <= reads; n++) begin
        message_id = 64'h40 + 64'(16 * k) + ((n == reads) ? 64'd15 : 64'(n));
        what = $sformatf("%s: file %0d, %s (MessageId 0x%0h)", label, k, (n == reads) ? "CLOSE" : "READ", message_id);
        expect_own_fileid(message_id, what, file_ids[k], wrong);
      end
    end
    note($sformatf("%s: %0d of %0d records lack their own FileId", label, wrong, (reads + 1) * files));
  endtask

  // A READ left open while its connection restarts 512 times, so that the generation and the
  // 4-bit epoch both come round to the READ's. The 13th step into a half within the scrub passes
  // bars the connection, so the READ's response on the 513th connection must not pair, and once
  // two scrub passes have followed the last step a new READ exchange pairs again, unless only
  // the bar is checked.
  localparam int BAR_RESTARTS = 512;

  task automatic bar_round(int connection, bit after_bar = 1);
    int client = 2 * connection;
    bit [63:0] message_id = 64'h7C5;
    logic [31:0] unpaired;
    bit seen;
    bit [255:0] beat;

    note($sformatf("bar round: a READ left open on flow %0d, then %0d more connections", client, BAR_RESTARTS));
    send_markers(connection, 1, 0);
    send_bytes(client, single(read_request(message_id, random_file_id(), 4096, 0, 124)));
    ripen();
    ready_low_cycles = 0;
    ready_watch = 1;
    restart_connection(connection, BAR_RESTARTS);
    wait_sent(40000);
    ready_watch = 0;
    if (ready_low_cycles > 0) fail($sformatf("bar round: s_axis_tready fell in %0d cycles", ready_low_cycles));
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);

    note($sformatf("bar round: the READ response with the old MessageId on the connection after %0d restarts",
                   BAR_RESTARTS));
    watch_stop = 0;
    fork
      watch_record(client + 1, message_id, 5000, seen, beat);
      begin
        send_bytes(client + 1, single(simple_response(COMMAND_READ, message_id, 124)));
        settle(200);
        watch_stop = 1;
      end
    join
    if (seen) fail("bar round: the last connection's response paired with the first one's request");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 1, "UNPAIRED_RESPONSES after the last connection's response");

    if (!after_bar) return;
    note("bar round: 40,000 idle cycles, then a READ exchange on the same connection");
    core_cycles(40000);
    read_pair(connection, 64'h7C6);
    settle();
    model.check_drained();
  endtask

  // Reset the core and check the counters first
  task automatic fresh_core();
    check_counters();
    assert_core_reset(core_period_ns * 0.4);
    release_core_reset();
    wait_ready();
  endtask

  // A READ exchange after 100 restarts of its connection with nothing open
  // The restarts step into a half three times within one scrub pass, which
  // must cost the new connection no record and never lower s_axis_tready.
  task automatic restarted_read(int connection);
    logic [31:0] unpaired;

    note($sformatf("restarted read: core reset, 100 restarts of connection %0d, then a READ exchange", connection));
    fresh_core();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    ready_low_cycles = 0;
    ready_watch = 1;
    send_markers(connection, 1, 0);
    restart_connection(connection, 100);
    wait_sent();
    core_cycles(50);
    read_pair(connection, 64'h20);
    settle();
    ready_watch = 0;

    if (ready_low_cycles > 0) fail($sformatf("restarted read: s_axis_tready fell in %0d cycles", ready_low_cycles));
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the restarted connection's READ");
    model.check_drained();
    check_counters();
  endtask

  // A READ held back in its engine by rec_ready while its connection restarts 64 times
  // The response with the same MessageId on the 65th connection meets the
  // same generation, and it must not pair with the first connection's READ.
  // With answered set, the READ's own response follows it before the
  // restarts, and the two must still pair.
  localparam int HELD_FILLERS = 36;

  task automatic held_request_key(int filler_connection, int connection, bit answered = 0);
    int client = 2 * connection;
    bit [63:0] message_id = 64'd5;
    logic [31:0] unpaired;
    int closed = 0;
    bit seen;
    bit [255:0] beat;

    note($sformatf("held request key: core reset, rec_ready low, %0d READ exchanges on connection %0d", HELD_FILLERS,
                   filler_connection));
    fresh_core();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    u_writer.hold_low = 1;
    send_markers(filler_connection, 1, 0);
    send_markers(connection, 1, 0);
    for (int i = 0; i < HELD_FILLERS; i++)
      send_bytes(2 * filler_connection, single(read_request(64'h1000 + 64'(i), random_file_id(), 4096, 64'(i) << 12, 124)));
    for (int i = 0; i < HELD_FILLERS; i++)
      send_bytes(2 * filler_connection + 1, single(simple_response(COMMAND_READ, 64'h1000 + 64'(i), 124)), 0, 0,
                 (i == 0) ? 100 : 0);

    // Send the READ, the restarts and the response of the 65th connection
    send_bytes(client, single(read_request(message_id, random_file_id(), 1111, 64'h5000, 124)), 0, 0, 200);
    if (answered) send_bytes(client + 1, single(simple_response(COMMAND_READ, message_id, 124)));
    for (int k = 0; k < 64; k++) begin
      segment request_end = new(client, 0, 1);
      segment response_end = new(client + 1, 0, 1);
      if (k == 0) request_end.gap_before = 50;
      send(request_end);
      send(response_end);
      send_markers(connection, 1, 0);
    end
    send_bytes(client + 1, single(simple_response(COMMAND_READ, message_id, 124)), 0, 0, 50);

    // Release the records once the port has taken everything or stayed closed
    while (!u_driver.idle() && closed < 2000) begin
      @(posedge core_clk);
      closed = s_axis_tready ? 0 : closed + 1;
    end
    note($sformatf("held request key: port %s, rec_ready high in 200 cycles", u_driver.idle() ? "drained" : "closed"));
    core_cycles(200);
    watch_stop = 0;
    fork
      watch_record(client + 1, message_id, 20000, seen, beat);
      begin
        u_writer.hold_low = 0;
        wait_sent();
        settle(100, 5000);
        watch_stop = 1;
      end
    join
    if (seen && !answered) fail("held request key: the 65th connection's response paired with the first connection's READ");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 1, "UNPAIRED_RESPONSES after the 65th connection's response");
    model.check_drained();
    check_counters();
  endtask

  // A READ whose path slot is taken 16 more times before its response, which brings a 4-bit slot
  // generation back to the one that the pending entry holds
  // With second_way set, a core reset empties the table and another file takes way 0 of the set
  // first, so file-a and its READ hold way 1.
  task automatic path_generation_wrap(int connection, int set = 77, bit second_way = 0);
    int client = 2 * connection;
    int server = client + 1;
    bit [127:0] file_a = file_id_in_set(set);
    bit [63:0] read_id = 64'h901;
    bit seen;
    bit [255:0] beat;

    if (second_way) begin
      note($sformatf("path slot generation: core reset, then file-b in way 0 of path-table set %0d", set));
      check_counters();
      assert_core_reset(core_period_ns * 0.4);
      release_core_reset();
      wait_ready();
      send_markers(connection, 1, 0);
      send_bytes(client, single(create_request(64'h8F0, "corners\\file-b")));
      ripen(RIPE_BEATS);
      send_bytes(server, single(create_response(64'h8F0, file_id_in_set(set))));
      ripen(RIPE_BEATS);
    end
    note($sformatf("path slot generation: file-a in path-table set %0d and a READ of it left open", set));
    if (!second_way) send_markers(connection, 1, 0);
    send_bytes(client, single(create_request(64'h900, "corners\\file-a")));
    ripen(RIPE_BEATS);
    send_bytes(server, single(create_response(64'h900, file_a)));
    ripen(RIPE_BEATS);
    send_bytes(client, single(read_request(read_id, file_a, 4096, 0, 124)));
    ripen(RIPE_BEATS);

    note($sformatf("path slot generation: 32 CREATE exchanges of other FileIds in set %0d", set));
    for (int k = 0; k < 32; k++) begin
      send_bytes(client, single(create_request(64'h910 + 64'(k), $sformatf("corners\\other_%0d", k))));
      ripen(RIPE_BEATS);
      send_bytes(server, single(create_response(64'h910 + 64'(k), file_id_in_set(set))));
      ripen(RIPE_BEATS);
    end
    settle();

    note("path slot generation: the READ's response");
    watch_stop = 0;
    fork
      watch_record(server, read_id, 100000, seen, beat);
      begin
        send_bytes(server, single(simple_response(COMMAND_READ, read_id, 124)));
        settle();
        watch_stop = 1;
      end
    join
    if (!seen) fail("the READ response gave no record");
    else if (beat[252] || !beat[251])
      fail($sformatf("the READ's record has Path valid %0d and Path lost %0d after its slot was taken 16 times, expected 0 and 1",
                     beat[252], beat[251]));
  endtask

  // After a core reset, a file in way 0 of a path-table set with a READ of it left open, while
  // new FileIds in that set are each read and closed one after the other. Way 1 is free at each
  // of their takes and no pending entry names it, so it keeps its generation and is never held,
  // and no take may replace way 0 while way 1 is free. Every record must carry its own FileId,
  // and the open READ's record must carry the file's path.
  task automatic unnamed_slot_takes(int connection, int set = 89);
    int client = 2 * connection;
    int server = client + 1;
    int files = 24;
    bit [127:0] file_b = file_id_in_set(set);
    bit [63:0] open_id = 64'hB01;
    bit [63:0] first_id = 64'hB10;
    bit [63:0] message_id;
    bit [127:0] file_ids[$];
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    string what;
    int wrong = 0;

    note($sformatf("unnamed slot takes: core reset, then file-b in way 0 of path-table set %0d and a READ of it left open", set));
    fresh_core();
    send_markers(connection, 1, 0);
    send_bytes(client, single(create_request(64'hB00, "corners\\file-b")));
    ripen(RIPE_BEATS);
    send_bytes(server, single(create_response(64'hB00, file_b)));
    ripen(RIPE_BEATS);
    send_bytes(client, single(read_request(open_id, file_b, 4096, 0, 124)));
    ripen(RIPE_BEATS);

    note($sformatf("unnamed slot takes: %0d new FileIds in set %0d, each read and closed", files, set));
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int k = 0; k < files; k++) begin
          message_id = first_id + 64'(2 * k);
          file_ids.push_back(file_id_in_set(set));
          send_bytes(client, single(read_request(message_id, file_ids[k], 4096, 0, 124)));
          ripen(RIPE_BEATS);
          send_bytes(server, single(simple_response(COMMAND_READ, message_id, 124)));
          wait_sent();
          send_bytes(client, single(close_request(message_id + 64'd1, file_ids[k])));
          ripen(RIPE_BEATS);
          send_bytes(server, single(simple_response(COMMAND_CLOSE, message_id + 64'd1)));
          wait_sent();
          core_cycles(100);
        end
        send_bytes(server, single(simple_response(COMMAND_READ, open_id, 124)));
        settle();
        watch_stop = 1;
      end
    join

    // Check that every record carries its own FileId, and the open READ its path
    for (int k = 0; k < files; k++) begin
      for (int n = 0; n < 2; n++) begin
        message_id = first_id + 64'(2 * k + n);
        what = $sformatf("unnamed slot takes: file %0d, %s (MessageId 0x%0h)", k, n == 0 ? "READ" : "CLOSE", message_id);
        expect_own_fileid(message_id, what, file_ids[k], wrong);
      end
    end
    note($sformatf("unnamed slot takes: %0d of %0d records lack their own FileId", wrong, 2 * files));
    // The path corners\file-b is 14 UTF-16 code units, 28 bytes
    if (collected(open_id, "unnamed slot takes: the open READ of file-b", first_beat, second_beat)) begin
      if (!first_beat[252] || first_beat[251] || first_beat[141:136] != 6'd28)
        fail($sformatf("unnamed slot takes: the open READ of file-b has Path valid %0d, Path lost %0d and path length %0d, expected 1, 0 and 28",
                       first_beat[252], first_beat[251], first_beat[141:136]));
    end
  endtask

  // READs of new FileIds in one path-table set sent together, as one compound or as messages of
  // one segment, so that each take after the first replaces a way that a pending entry of this
  // burst names. Right after a core reset, way 0 of set 1 holds one of the two slots parked ahead
  // of the next CREATE requests (the flag scanner parks the first free slots, 0 and 1), so every
  // READ of a burst in set 1 after the first replaces the way that the READ before it took, in
  // the cycle after that take. The same bursts then go to set 150, whose ways are both open.
  // Each record must carry its own FileId with Path lost 0, or a FileId of all zeros with Path
  // lost 1, and never another file's FileId. The last READ's record keeps its own.
  task automatic new_fileid_burst(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int counts[3] = '{4, 4, 6};
    int sets[2] = '{1, 150};
    bit [63:0] message_id = 64'hD00;
    bit [127:0] file_ids[$];
    bit [63:0] first_ids[$];
    smb_element elements[$];
    byte_queue data;
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    string what;
    int kept;
    int index = 0;

    note("new FileId burst: core reset, then READs of new FileIds in path-table sets 1 and 150 sent together");
    fresh_core();
    send_markers(connection, 1, 0);
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int shape = 0; shape < 6; shape++) begin
          first_ids.push_back(message_id);
          elements.delete();
          data.delete();
          for (int k = 0; k < counts[shape % 3]; k++) begin
            file_ids.push_back(file_id_in_set(sets[shape / 3]));
            if (shape % 3 == 1) append(data, single(read_request(message_id + 64'(k), file_ids[$], 4096, 0, 124)));
            else elements.push_back(read_request(message_id + 64'(k), file_ids[$], 4096, 64'(k) * 64'd4096));
          end
          if (shape % 3 != 1) data = message(elements);
          send_bytes(client, data);
          ripen(RIPE_BEATS);
          for (int k = 0; k < counts[shape % 3]; k++)
            send_bytes(server, single(simple_response(COMMAND_READ, message_id + 64'(k), 124)));
          ripen(RIPE_BEATS);
          message_id += 64'h10;
        end
        settle();
        watch_stop = 1;
      end
    join

    // Check each record's FileId
    for (int shape = 0; shape < 6; shape++) begin
      kept = 0;
      for (int k = 0; k < counts[shape % 3]; k++) begin
        message_id = first_ids[shape] + 64'(k);
        what = $sformatf("new FileId burst: set %0d, shape %0d, READ %0d (MessageId 0x%0h)", sets[shape / 3], shape % 3, k, message_id);
        if (!collected(message_id, what, first_beat, second_beat)) continue;
        if (first_beat[252])
          fail($sformatf("%s has Path valid 1, expected 0 for a FileId without a path", what));
        if (second_beat[247:120] == file_ids[index + k] && !first_beat[251]) begin
          kept++;
        end else if (second_beat[247:120] != '0 || !first_beat[251]) begin
          fail($sformatf("%s has FileId %h and Path lost %0d, expected its own FileId %h with Path lost 0 or zeros with Path lost 1",
                         what, second_beat[247:120], first_beat[251], file_ids[index + k]));
        end else if (k == counts[shape % 3] - 1) begin
          fail($sformatf("%s, the last of its burst, reports its path as lost", what));
        end
      end
      index += counts[shape % 3];
      note($sformatf("new FileId burst: set %0d, shape %0d, %0d of %0d READs kept their own FileId",
                     sets[shape / 3], shape % 3, kept, counts[shape % 3]));

      // Check that way 0 of set 1 holds a parked slot since the reset, so only the last READ keeps its way
      if (sets[shape / 3] == 1 && kept != 1)
        fail($sformatf("new FileId burst: set 1, shape %0d, %0d of %0d READs kept their own FileId, expected 1 beside the parked way 0",
                       shape % 3, kept, counts[shape % 3]));
    end
    settle();
    model.check_drained();
  endtask

  // READs of new FileIds in a spread of path-table sets, interleaved across the sets.
  // All READs of a round are pending together, so every replacement steps its way. The first
  // round runs each way to the end of the half that it stepped into, where it is held, so the
  // last READ of each set finds no slot. Its responses leave no entry naming either way. After two
  // scrub passes the first READ on each way takes it at its own generation, and the way then steps
  // into the other half once more and climbs to its end, so exactly 18 READs of the second round in
  // each set get a slot.
  task automatic path_slot_hold(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int sets[$] = '{20, 57, 99, 111, 140, 177, 205, 240};
    int first_round = 34;
    int second_round = 24;
    bit [63:0] first_id = 64'hA00;
    bit [63:0] second_id = first_id + 64'(first_round * sets.size());
    bit [63:0] message_id;
    bit [127:0] file_ids [bit [63:0]];
    byte_queue requests;
    byte_queue responses;
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    bit had_slot;
    int slotted;

    note($sformatf("path slot hold: %0d READs of new FileIds in each of path-table sets %p", first_round, sets));
    send_markers(connection, 1, 0);
    for (int k = 0; k < first_round; k++) begin
      foreach (sets[s]) begin
        message_id = first_id + 64'(k * sets.size() + s);
        file_ids[message_id] = file_id_in_set(sets[s]);
        append(requests, single(read_request(message_id, file_ids[message_id], 4096, 0, 124)));
        append(responses, single(simple_response(COMMAND_READ, message_id, 124)));
      end
    end
    send_stream(client, requests, 1408);
    ripen(RIPE_BEATS);

    note("path slot hold: the first round's READ responses");
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        send_stream(server, responses, 1408);
        settle();
        watch_stop = 1;
      end
    join
    foreach (sets[s]) begin
      message_id = first_id + 64'((first_round - 1) * sets.size() + s);
      if (!collected(message_id, $sformatf("set %0d: the last READ of the first round", sets[s]), first_beat, second_beat)) continue;
      if (first_beat[252] || first_beat[251] || second_beat[247:120] != '0)
        fail($sformatf("set %0d: the last READ of the first round has Path valid %0d, Path lost %0d and FileId %h with both ways held, expected 0, 0 and 0",
                       sets[s], first_beat[252], first_beat[251], second_beat[247:120]));
    end

    // Wait for two scrub passes to end after the last step into a half
    note("path slot hold: two scrub passes");
    core_cycles(2 * SCRUB_PASS_IDLE + 2048);

    note($sformatf("path slot hold: %0d more READs of new FileIds in each set", second_round));
    requests.delete();
    responses.delete();
    for (int k = 0; k < second_round; k++) begin
      foreach (sets[s]) begin
        message_id = second_id + 64'(k * sets.size() + s);
        file_ids[message_id] = file_id_in_set(sets[s]);
        append(requests, single(read_request(message_id, file_ids[message_id], 4096, 0, 124)));
        append(responses, single(simple_response(COMMAND_READ, message_id, 124)));
      end
    end
    send_stream(client, requests, 1408);
    ripen(RIPE_BEATS);
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        send_stream(server, responses, 1408);
        settle();
        watch_stop = 1;
      end
    join

    // A READ had a slot if its record keeps the FileId or reports the path as lost
    foreach (sets[s]) begin
      slotted = 0;
      for (int k = 0; k < second_round; k++) begin
        message_id = second_id + 64'(k * sets.size() + s);
        if (!collected(message_id, $sformatf("set %0d: READ %0d of the second round", sets[s], k), first_beat, second_beat)) continue;
        had_slot = first_beat[251] || second_beat[247:120] == file_ids[message_id];
        if (!had_slot && (first_beat[252] || second_beat[247:120] != '0))
          fail($sformatf("set %0d: READ %0d of the second round has Path valid %0d and FileId %h without a slot",
                         sets[s], k, first_beat[252], second_beat[247:120]));
        if (had_slot && k >= 18)
          fail($sformatf("set %0d: READ %0d of the second round got a slot, expected none", sets[s], k));
        if (!had_slot && k < 18)
          fail($sformatf("set %0d: READ %0d of the second round found no slot, expected one", sets[s], k));
        slotted += int'(had_slot);
      end
      note($sformatf("path slot hold: set %0d gave a slot to %0d READs of the second round", sets[s], slotted));
    end
  endtask

  // Pending sets, two in each group of 32 and set 200, whose first entries are 150 insertions
  // older than the next seven. E9 to E12 must replace E1 to E4 in the order of entry.
  task automatic pending_order_wrap(int connection);
    int client = 2 * connection;
    int server = client + 1;
    bit [7:0] sets[$] = '{200};
    bit [7:0] lows[$];
    bit [7:0] other = 8'd0;
    bit [127:0] file_id = random_file_id();
    byte_queue data;
    logic [31:0] evictions;
    logic [31:0] unpaired;
    int fillers = 0;

    for (int set = 3; set < 256; set += 16) sets.push_back(8'(set));
    foreach (sets[s]) lows.push_back(sets[s] ^ 8'(connection));

    note($sformatf("entry order: E1 into each of pending sets %p, 150 requests into other sets, then E2 to E12", sets));
    reg_read(REG_PENDING_EVICTIONS, evictions);
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    send_markers(connection, 1, 0);
    foreach (lows[s]) append(data, single(read_request({48'h0, 8'd1, lows[s]}, file_id, 1001, 0, 124)));
    send_stream(client, data, 1408);
    ripen(RIPE_BEATS);

    data.delete();
    while (fillers < 150) begin
      other++;
      if (other inside {lows}) continue;
      append(data, single(read_request({48'h0, 8'h40, other}, file_id, 2000 + fillers, 0, 124)));
      fillers++;
    end
    send_stream(client, data, 1408);
    ripen(RIPE_BEATS);

    data.delete();
    for (int k = 2; k <= 8; k++)
      foreach (lows[s]) append(data, single(read_request({48'h0, 8'(k), lows[s]}, file_id, 1000 + k, 0, 124)));
    send_stream(client, data, 1408);
    ripen(RIPE_BEATS);
    data.delete();
    for (int k = 9; k <= 12; k++)
      foreach (lows[s]) append(data, single(read_request({48'h0, 8'(k), lows[s]}, file_id, 1000 + k, 0, 124)));
    send_stream(client, data, 1408);
    ripen(RIPE_BEATS);

    note("entry order: responses to E1 to E12 of every set");
    data.delete();
    for (int k = 1; k <= 12; k++)
      foreach (lows[s]) append(data, single(simple_response(COMMAND_READ, {48'h0, 8'(k), lows[s]}, 124)));
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        send_stream(server, data, 1408);
        settle();
        watch_stop = 1;
      end
    join
    foreach (lows[s]) begin
      for (int k = 1; k <= 4; k++)
        if (collected_first.exists({48'h0, 8'(k), lows[s]}))
          fail($sformatf("set %0d: E%0d's response gave a record, so a newer entry of its full set was replaced instead", sets[s], k));
      for (int k = 5; k <= 12; k++)
        if (!collected_first.exists({48'h0, 8'(k), lows[s]}))
          fail($sformatf("set %0d: E%0d's response gave no record", sets[s], k));
    end
    expect_register(REG_PENDING_EVICTIONS, evictions + 4 * sets.size(), "PENDING_EVICTIONS after E9 to E12 of every set");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 4 * sets.size(), "UNPAIRED_RESPONSES after the responses to E1 to E12");
  endtask

  // Wait for the record of one case and forget it when it does not come
  task automatic expect_case_record(string what, int limit = 400);
    int waited = 0;
    wait_sent();
    while (model.outstanding() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.outstanding() > 0) begin
      fail($sformatf("%s: the response gave no record", what));
      model.drop_expected();
    end
  endtask

  // The request of one order case, a CREATE of the named file or a READ at an offset of the gap, and its
  // failed or plain response
  function automatic void order_exchange(bit create, bit [63:0] id, string name, int gap,
                                         output byte_queue data, output byte_queue answer);
    if (create) begin
      data = single(create_request(id, name));
      answer = single(create_response(id, '0, STATUS_NOT_FOUND, 124));
    end else begin
      data = single(read_request(id, random_file_id(), 4096, 64'(gap) << 12));
      answer = single(simple_response(COMMAND_READ, id, 124));
    end
  endfunction

  // Wait for an order case's record, count the case and whether it missed, and leave 8 idle cycles
  task automatic count_case(string what, int errors_before, inout int missed, inout int cases);
    expect_case_record(what);
    if (errors != errors_before) missed++;
    cases++;
    core_cycles(8);
  endtask

  // A READ request whose last 1 to 8 bytes come 0 to 50 idle cycles after the rest, then its response
  task automatic cut_turn_stale(int connection);
    int client = 2 * connection;
    int missed = 0;
    logic [31:0] unpaired;
    note("cut READ requests resumed 0 to 50 idle cycles later, each answered 30 cycles after its last bytes");
    send_markers(connection, 1, 0);
    wait_sent();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    for (int rest = 1; rest <= 8; rest++) begin
      for (int gap = 0; gap <= 50; gap++) begin
        bit [63:0] id = 64'h9000 + 64'(64 * rest + gap);
        byte_queue data = single(read_request(id, random_file_id(), 4096, 64'(gap) << 12));
        byte_queue tail;
        int errors_before = errors;
        send_cut(client, data, data.size() - rest);
        for (int i = data.size() - rest; i < data.size(); i++) tail.push_back(data[i]);
        send_bytes(client, tail, 0, 0, gap);
        send_bytes(client + 1, single(simple_response(COMMAND_READ, id, 124)), 0, 0, 30);
        expect_case_record($sformatf("rest of %0d bytes after %0d idle cycles", rest, gap));
        if (errors != errors_before) missed++;
        core_cycles(8);
      end
    end
    note($sformatf("%0d of 408 cut requests lost their record", missed));
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the cut requests");
  endtask

  // A cut READ or CREATE request whose rest comes 40 to 60 idle cycles later, answered 0 to 8 cycles
  // after the rest, alone and with six responses of another flow between the parts
  task automatic cut_rest_response(int connection, int other);
    int client = 2 * connection;
    int rest_gaps[3] = '{40, 50, 60};
    int missed = 0;
    int cases = 0;
    logic [31:0] unpaired;
    foreach (filler_file_ids[i]) filler_file_ids[i] = file_id_in_set(16 + i);
    send_markers(connection, 1, 0);
    send_markers(other, 1, 0);
    wait_sent();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    for (int traffic_index = 0; traffic_index < 2; traffic_index++) begin
      for (int create_index = 0; create_index < 2; create_index++) begin
        bit traffic = traffic_index == 1;
        bit create = create_index == 1;
        string command_name = "READ";
        string between_parts = "";
        if (create) command_name = "CREATE";
        if (traffic) between_parts = " with six READ responses between the parts";
        note($sformatf("%s requests cut after 80 bytes%s, answered 0 to 8 cycles after the rest", command_name,
                       between_parts));
        foreach (rest_gaps[r]) begin
          for (int gap = 0; gap <= 8; gap++) begin
            bit [63:0] id = 64'hA000 + 64'(256 * traffic_index + 128 * create_index + 16 * r + gap);
            bit [63:0] other_id = 64'hB000 + 64'(8 * cases);
            byte_queue data;
            byte_queue answer;
            byte_queue between;
            byte_queue tail;
            int errors_before = errors;
            if (traffic) begin
              for (int i = 0; i < 6; i++)
                append(between, single(read_request(other_id + 64'(i), filler_file_ids[i], 512, 64'(i) << 12, 124)));
              send_bytes(2 * other, between);
              ripen(40);
              between.delete();
              for (int i = 0; i < 6; i++) append(between, single(simple_response(COMMAND_READ, other_id + 64'(i), 124)));
            end
            order_exchange(create, id, $sformatf("order\\cut_%0d.txt", gap), gap, data, answer);
            send_cut(client, data, 80);
            if (traffic) send_bytes(2 * other + 1, between);
            for (int i = 80; i < data.size(); i++) tail.push_back(data[i]);
            send_bytes(client, tail, 0, 0, rest_gaps[r]);
            send_bytes(client + 1, answer, 0, 0, gap);
            count_case($sformatf("%s rest after %0d idle cycles, response %0d cycles later%s", command_name,
                                 rest_gaps[r], gap, between_parts), errors_before, missed, cases);
          end
        end
      end
    end
    note($sformatf("%0d of %0d responses after the rest of a cut request gave no record", missed, cases));
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the cut requests");
  endtask

  // A READ or CREATE request whose segment pauses 40, 50 or 60 cycles after its first beat, answered
  // 0 to 8 idle cycles after the segment's last beat
  task automatic paused_request(int connection);
    int client = 2 * connection;
    int pauses[3] = '{40, 50, 60};
    int missed = 0;
    int cases = 0;
    logic [31:0] unpaired;
    send_markers(connection, 1, 0);
    wait_sent();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    for (int create_index = 0; create_index < 2; create_index++) begin
      bit create = create_index == 1;
      string command_name = "READ";
      if (create) command_name = "CREATE";
      note($sformatf("%s requests whose segment pauses after its first beat, answered 0 to 8 cycles after its end",
                     command_name));
      foreach (pauses[p]) begin
        for (int gap = 0; gap <= 8; gap++) begin
          bit [63:0] id = 64'hA800 + 64'(128 * create_index + 16 * p + gap);
          byte_queue data;
          byte_queue answer;
          int errors_before = errors;
          order_exchange(create, id, $sformatf("order\\paused_%0d.txt", gap), gap, data, answer);

          // Pause the segment after its first beat, which the idle driver takes first
          wait_sent();
          u_driver.beat_gap = pauses[p];
          send_bytes(client, data);
          send_bytes(client + 1, answer, 0, 0, gap);
          count_case($sformatf("%s paused for %0d cycles, response %0d cycles after its end", command_name,
                               pauses[p], gap), errors_before, missed, cases);
        end
      end
    end
    note($sformatf("%0d of %0d responses after a paused request gave no record", missed, cases));
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the paused requests");
  endtask

  // A READ request that waits behind held records while dropped cut requests step the order count
  task automatic order_wrap(int filler_connection, int connection);
    int client = 2 * connection;
    int counts[2] = '{150, 250};
    foreach (filler_file_ids[i]) filler_file_ids[i] = file_id_in_set(16 + i);
    foreach (counts[n]) begin
      bit [63:0] first_id = 64'hE000 + 64'(64 * n);
      bit [63:0] id = 64'hE800 + 64'(n);
      byte_queue data;
      bit seen;
      bit [255:0] beat;
      note($sformatf("READ request behind 36 held records, then %0d dropped cut requests, then its response",
                     counts[n]));
      u_writer.hold_low = 1;
      send_markers(filler_connection, n == 0, 0);
      send_markers(connection, n == 0, 0);
      for (int i = 0; i < 36; i++)
        append(data, single(read_request(first_id + 64'(i), filler_file_ids[i % 8], 512, 64'(i) << 12, 124)));
      send_stream(2 * filler_connection, data, 1408);
      ripen();
      data.delete();
      for (int i = 0; i < 36; i++) append(data, single(simple_response(COMMAND_READ, first_id + 64'(i), 124)));
      send_stream(2 * filler_connection + 1, data, 1408);
      ripen();
      send_bytes(client, single(read_request(id, random_file_id(), 8192, 0)));
      for (int f = 0; f < counts[n]; f++) begin
        segment finish = new(2 * (100 + f), 0, 1);
        send_cut(2 * (100 + f), single(read_request(64'hF000 + 64'(f), random_file_id(), 512, 0)), 70);
        send(finish);
      end
      send_bytes(client + 1, single(simple_response(COMMAND_READ, id, 124)));

      // Let rec_ready rise once the port has taken everything or has stalled for long
      for (int waited = 0; waited < 6000 && !u_driver.idle(); waited++) @(posedge core_clk);
      core_cycles(100);
      watch_stop = 0;
      fork
        watch_record(client + 1, id, 8000, seen, beat);
        begin
          core_cycles(2);
          u_writer.hold_low = 0;
        end
      join
      if (!seen) fail($sformatf("the response behind %0d dropped requests gave no record", counts[n]));
      settle(100, 4000);
      if (model.outstanding() > 0) begin
        fail($sformatf("%0d records missing after rec_ready rose", model.outstanding()));
        model.drop_expected();
      end
    end
  endtask

  // A READ request whose interim response is cut after 32 bytes, its rest coming 100 cycles later with
  // the final response 0 to 4 idle cycles behind it, and 0 to 6 READ responses of another flow just
  // before the rest
  task automatic interim_rest_order(int connection, int other);
    int client = 2 * connection;
    int missed = 0;
    int cases = 0;
    logic [31:0] unpaired;
    logic [31:0] interims;
    foreach (filler_file_ids[i]) filler_file_ids[i] = file_id_in_set(16 + i);
    send_markers(connection, 1, 0);
    send_markers(other, 1, 0);
    wait_sent();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);
    reg_read(REG_INTERIM_COUNT, interims);
    note("interim responses cut after 32 bytes, the final response 0 to 4 cycles after the rest");
    for (int fillers = -1; fillers <= 6; fillers++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        bit directed = fillers < 0;
        bit [63:0] id = directed ? 64'h900 : 64'h901 + 64'(cases);
        bit [63:0] other_id = 64'hC000 + 64'(8 * cases);
        bit [63:0] async_id = 64'h5000 + id;
        smb_element interim = interim_response(COMMAND_READ, id, async_id);
        smb_element final_response = simple_response(COMMAND_READ, id, 124);
        byte_queue data;
        byte_queue head;
        byte_queue tail;
        byte_queue between;
        int rest_gap = 100;
        int errors_before = errors;
        int model_errors_before = model.errors;
        string what;
        if (directed && gap > 0) continue;

        // Enter the other flow's requests first
        if (fillers > 0) begin
          for (int i = 0; i < fillers; i++)
            append(between, single(read_request(other_id + 64'(i), filler_file_ids[i], 512, 64'(i) << 12, 124)));
          send_bytes(2 * other, between);
          ripen(40);
          between.delete();
          for (int i = 0; i < fillers; i++)
            append(between, single(simple_response(COMMAND_READ, other_id + 64'(i), 320)));
        end

        // Send the request, the interim head 120 cycles later and its last 45 bytes 100 cycles after that
        interim.size = 0;
        data = single(interim);
        for (int i = 0; i < 32; i++) head.push_back(data[i]);
        for (int i = 32; i < data.size(); i++) tail.push_back(data[i]);
        final_response.async_header = 1;
        final_response.async_id = async_id;
        send_bytes(client, single(read_request(id, random_file_id(), 4096, 0, 124)));
        send_bytes(client + 1, head, 0, 0, 120);
        if (fillers > 0) begin
          send_bytes(2 * other + 1, between, 0, 0, rest_gap);
          rest_gap = 0;
        end
        send_bytes(client + 1, tail, 0, 0, rest_gap);
        send_bytes(client + 1, single(final_response), 0, 0, gap);
        if (directed) what = "interim cut after 32 bytes, final response right behind its rest";
        else what = $sformatf("final %0d cycles after the rest, %0d READ responses before the rest", gap,
                              fillers);
        count_case(what, errors_before, missed, cases);
        if (model.errors != model_errors_before && errors == errors_before) missed++;
      end
    end
    note($sformatf("%0d of %0d final responses after a cut interim response went wrong", missed, cases));
    expect_register(REG_INTERIM_COUNT, interims + 32'(cases), "INTERIM_COUNT after the cut interim responses");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired, "UNPAIRED_RESPONSES after the cut interim responses");
  endtask

  // READ exchanges of 40 new FileIds in one path-table set, one after the other, so that each way
  // is taken again more often than two scrub passes allow it to step into the other half. Then a
  // CLOSE of each and a CREATE whose FileId falls in the same set.
  task automatic held_slot_fileids(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int set = 77;
    int exchanges = 40;
    bit [63:0] first_id = 64'h40;
    bit [63:0] close_id = 64'h100;
    bit [63:0] create_id = 64'h200;
    bit [63:0] read_id = 64'h201;
    bit [127:0] file_ids[$];
    bit [127:0] created = file_id_in_set(set);
    bit [63:0] message_id;
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    bit seen_read;
    int wrong = 0;

    // Send the READ exchanges with the records collected
    note($sformatf("held slot FileIds: %0d READ exchanges of new FileIds in path-table set %0d", exchanges, set));
    send_markers(connection, 1, 0);
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int k = 0; k < exchanges; k++) begin
          file_ids.push_back(file_id_in_set(set));
          send_bytes(client, single(read_request(first_id + 64'(k), file_ids[k], 4096, 0, 124)));
          wait_sent();
          core_cycles(100);
          send_bytes(server, single(simple_response(COMMAND_READ, first_id + 64'(k), 124)));
          wait_sent();
          core_cycles(100);
        end
        settle();
        watch_stop = 1;
      end
    join

    // Check that every record carries its own FileId
    for (int k = 0; k < exchanges; k++) begin
      message_id = first_id + 64'(k);
      if (!collected(message_id, $sformatf("held slot FileIds: READ %0d (MessageId 0x%0h)", k, message_id), first_beat, second_beat)) continue;
      if (second_beat[247:120] != file_ids[k] || first_beat[251]) begin
        if (wrong < 4)
          fail($sformatf("held slot FileIds: READ %0d (MessageId 0x%0h) has FileId %h and Path lost %0d, expected %h and 0",
                         k, message_id, second_beat[247:120], first_beat[251], file_ids[k]));
        wrong++;
      end
    end
    note($sformatf("held slot FileIds: %0d of %0d READ records lack their own FileId", wrong, exchanges));

    // Close every file, then CREATE a file of the same set and READ it
    note("held slot FileIds: a CLOSE exchange of each file, then a CREATE and a READ in the same set");
    for (int k = 0; k < exchanges; k++) begin
      send_bytes(client, single(close_request(close_id + 64'(k), file_ids[k])));
      ripen(RIPE_BEATS);
      send_bytes(server, single(simple_response(COMMAND_CLOSE, close_id + 64'(k))));
      ripen(RIPE_BEATS);
    end
    send_bytes(client, single(create_request(create_id, "corners\\hot")));
    ripen(RIPE_BEATS);
    send_bytes(server, single(create_response(create_id, created)));
    ripen(RIPE_BEATS);
    send_bytes(client, single(read_request(read_id, created, 4096, 0, 124)));
    ripen(RIPE_BEATS);
    watch_stop = 0;
    fork
      watch_record(server, read_id, 100000, seen_read, first_beat);
      begin
        send_bytes(server, single(simple_response(COMMAND_READ, read_id, 124)));
        settle();
        watch_stop = 1;
      end
    join
    if (!seen_read) fail("held slot FileIds: the READ of the created file gave no record");
    else if (!first_beat[252] || first_beat[251])
      fail($sformatf("held slot FileIds: the READ of the created file has Path valid %0d and Path lost %0d, expected 1 and 0",
                     first_beat[252], first_beat[251]));
  endtask

  // Exchanges of 40 new FileIds in one path-table set, one file after the other. Each file is
  // named by two READs that are pending together and then closed, so no pending entry names a
  // slot when the next FileId comes, and every file must keep its FileId in its records.
  task automatic named_slot_return(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int set = 77;
    int files = 40;
    bit [63:0] first_id = 64'h60;
    bit [127:0] file_ids[$];
    bit [63:0] message_id;
    bit [255:0] first_beat;
    bit [255:0] second_beat;
    byte_queue reads;
    string kind;
    string what;
    int wrong = 0;

    note($sformatf("named slot return: %0d files in path-table set %0d, each read twice at once and closed", files, set));
    send_markers(connection, 1, 0);
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int k = 0; k < files; k++) begin
          message_id = first_id + 64'(3 * k);
          file_ids.push_back(file_id_in_set(set));

          // Send both READs in one segment, then their responses
          reads.delete();
          append(reads, single(read_request(message_id, file_ids[k], 4096, 0, 124)));
          append(reads, single(read_request(message_id + 64'd1, file_ids[k], 4096, 4096, 124)));
          send_bytes(client, reads);
          wait_sent();
          core_cycles(100);
          send_bytes(server, single(simple_response(COMMAND_READ, message_id, 124)));
          send_bytes(server, single(simple_response(COMMAND_READ, message_id + 64'd1, 124)));
          wait_sent();

          // Close the file
          close_exchange(client, server, message_id + 64'd2, file_ids[k]);
          core_cycles(100);
          if (k % 10 == 9) note($sformatf("named slot return: %0d files sent", k + 1));
        end
        settle();
        watch_stop = 1;
      end
    join

    // Check that every record carries its own FileId and no path
    for (int k = 0; k < files; k++) begin
      for (int n = 0; n < 3; n++) begin
        message_id = first_id + 64'(3 * k + n);
        kind = "READ";
        if (n == 2) kind = "CLOSE";
        what = $sformatf("named slot return: file %0d, %s (MessageId 0x%0h)", k, kind, message_id);
        expect_own_fileid(message_id, what, file_ids[k], wrong);
      end
    end
    note($sformatf("named slot return: %0d of %0d records lack their own FileId", wrong, 3 * files));
  endtask

  // CREATE requests one header spacing long, back to back in 1,460-byte segments at the port's
  // segment bound. It stalls only where the header spacing is two cycles, so the ten-engine unit
  // run holds it too.
  task automatic create_run_stall(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int count = 200;
    int message_bytes = 64 * header_spacing;
    bit [63:0] first_id = 64'h300;
    byte_queue data;
    int segments;
    longint paced_before;
    longint start_cycle;

    // Send the CREATE requests with the port watched
    note($sformatf("CREATE run: %0d CREATE requests of %0d bytes in 1,460-byte segments", count, message_bytes));
    send_markers(connection, 1, 0);
    wait_sent();
    for (int k = 0; k < count; k++) append(data, single(create_request(first_id + 64'(k), "ab", message_bytes)));
    ready_low_cycles = 0;
    paced_before = u_driver.pace_cycles;
    start_cycle = cycle;
    ready_watch = 1;
    send_sizes_at_bound(client, data, '{1460}, 1, segments);
    wait_sent();
    ready_watch = 0;
    check_unpaced(paced_before, "the CREATE run");
    note($sformatf("CREATE run: %0d segments in %0d cycles, s_axis_tready low in %0d cycles", segments,
                   cycle - start_cycle, ready_low_cycles));
    if (ready_low_cycles > 0) fail($sformatf("s_axis_tready fell in %0d cycles of the CREATE run", ready_low_cycles));

    // Fail every CREATE, which frees its parked slot
    data.delete();
    for (int k = 0; k < count; k++) append(data, single(create_response(first_id + 64'(k), '0, STATUS_NOT_FOUND)));
    send_stream(server, data, 1460);
    settle();
  endtask

  // READ responses cut 4, 10 or 16 bytes into their SMB2 header and left until SLOT_AGE 1 has
  // released their header store. The next segment still ends before byte 24, so the element must
  // be skipped and counted, and the request must pair with a later response. Two connections take
  // both stores in each age period, and the second cuts spread from 2 bytes after the first to 23.
  task automatic aged_header_store(int first_connection);
    int first_cuts[3] = '{4, 10, 16};
    int second_cuts[2];
    bit [127:0] file_id = random_file_id();
    bit [63:0] message_ids[2];
    byte_queue responses[2];
    byte_queue middle;
    logic [31:0] messages_before;
    logic [31:0] skips_before;
    bit seen[2];
    bit [255:0] beats[2];
    int pairs = 0;
    int misses = 0;

    watch_stop = 0;
    reg_write(REG_CONTROL, 32'h0000_0101);
    for (int k = 0; k < 2; k++) send_markers(first_connection + k, 1, 0);
    foreach (first_cuts[c]) begin
      for (int pair = 0; pair < 2; pair++) begin
        int errors_before = errors;

        for (int k = 0; k < 2; k++) begin
          second_cuts[k] = first_cuts[c] + 2 + (2 * pair + k) * (21 - first_cuts[c]) / 3;
          message_ids[k] = 64'hB40 + 64'(4 * c + 2 * pair + k);
          send_bytes(2 * (first_connection + k), single(read_request(message_ids[k], file_id, 4096, 0, 124)));
        end
        note($sformatf("aged header store: READ responses cut at header bytes %0d, then %0d and %0d",
                       first_cuts[c], second_cuts[0], second_cuts[1]));
        wait_sent();
        core_cycles(120);
        reg_read(REG_MESSAGE_COUNT, messages_before);
        reg_read(REG_SLOT_SKIPS, skips_before);

        // Cut both responses, then let their header stores age out
        for (int k = 0; k < 2; k++) begin
          responses[k] = single(simple_response(COMMAND_READ, message_ids[k], 124, 32'h8000_0005));
          send_cut(2 * (first_connection + k) + 1, responses[k], 4 + first_cuts[c]);
        end
        wait_sent();
        core_cycles(2248);
        for (int k = 0; k < 2; k++) model.release_store_by_age(2 * (first_connection + k) + 1);

        // Send bytes up to the second cuts, then the rest
        for (int k = 0; k < 2; k++) begin
          middle.delete();
          for (int i = 4 + first_cuts[c]; i < 4 + second_cuts[k]; i++) middle.push_back(responses[k][i]);
          send_bytes(2 * (first_connection + k) + 1, middle);
        end
        wait_sent();
        core_cycles(20);
        fork
          watch_record(2 * first_connection + 1, message_ids[0], 400, seen[0], beats[0]);
          watch_record(2 * first_connection + 3, message_ids[1], 400, seen[1], beats[1]);
          for (int k = 0; k < 2; k++) send_rest(2 * (first_connection + k) + 1, responses[k], 4 + second_cuts[k]);
        join
        for (int k = 0; k < 2; k++)
          if (seen[k])
            fail($sformatf("cut at %0d and %0d: the response gave a record with Status 0x%08h, expected none",
                           first_cuts[c], second_cuts[k], beats[k][247:216]));
        expect_register(REG_MESSAGE_COUNT, messages_before + 2, "MESSAGE_COUNT after the aged responses");
        expect_register(REG_SLOT_SKIPS, skips_before + 2, "SLOT_SKIPS after the aged responses");

        // Pair each request with a whole response
        fork
          watch_record(2 * first_connection + 1, message_ids[0], 400, seen[0], beats[0]);
          watch_record(2 * first_connection + 3, message_ids[1], 400, seen[1], beats[1]);
          for (int k = 0; k < 2; k++)
            send_bytes(2 * (first_connection + k) + 1, single(simple_response(COMMAND_READ, message_ids[k], 124)));
        join
        for (int k = 0; k < 2; k++) begin
          if (!seen[k])
            fail($sformatf("cut at %0d and %0d: the request did not pair with its later response",
                           first_cuts[c], second_cuts[k]));
          else if (beats[k][247:216] != 32'h0)
            fail($sformatf("cut at %0d and %0d: the later response's record has Status 0x%08h, expected 0",
                           first_cuts[c], second_cuts[k], beats[k][247:216]));
        end
        settle();
        pairs++;
        misses += int'(errors != errors_before);
      end
    end
    reg_write(REG_CONTROL, 32'h0000_0001);
    note($sformatf("aged header store: %0d of %0d pairs failed", misses, pairs));
  endtask

  // READ responses cut while two other flows hold both header stores, then continued by a segment
  // that still ends before byte 24 after one store is free again. The element must still be skipped.
  task automatic refused_header_store(int connection, int first_holder);
    int client = 2 * connection;
    int server = client + 1;
    int first_cuts[3] = '{4, 10, 16};
    bit [127:0] file_id = random_file_id();
    bit [63:0] message_id = 64'hC40;
    bit [63:0] holder_id = 64'hC80;
    byte_queue response;
    byte_queue middle;
    byte_queue holders[2];
    logic [31:0] skips_before;
    bit seen;
    bit [255:0] beat;
    int cases = 0;
    int misses = 0;

    watch_stop = 0;
    send_markers(connection, 1, 0);
    for (int h = 0; h < 2; h++) send_markers(first_holder + h, 1, 0);
    foreach (first_cuts[c]) begin
      for (int n = 0; n < 2; n++) begin
        int second_cut = n == 0 ? first_cuts[c] + 2 : 23;
        int errors_before = errors;

        note($sformatf("refused header store: READ response cut at header bytes %0d and %0d", first_cuts[c], second_cut));
        message_id++;
        send_bytes(client, single(read_request(message_id, file_id, 4096, 0, 124)));
        ripen();
        reg_read(REG_SLOT_SKIPS, skips_before);

        // Take both stores with cut CREATE headers of other flows
        for (int h = 0; h < 2; h++) begin
          holders[h] = single(create_request(holder_id + 64'(h), $sformatf("corners\\holder_%0d.txt", h)));
          send_cut(2 * (first_holder + h), holders[h], 4 + 10);
        end
        wait_sent();
        core_cycles(20);

        // Cut the response while no store is free, then free one
        response = single(simple_response(COMMAND_READ, message_id, 124, 32'h8000_0005));
        send_cut(server, response, 4 + first_cuts[c]);
        wait_sent();
        core_cycles(20);
        send_rest(2 * first_holder, holders[0], 4 + 10);
        wait_sent();
        core_cycles(20);

        // Send bytes up to the second cut, then the rest
        middle.delete();
        for (int i = 4 + first_cuts[c]; i < 4 + second_cut; i++) middle.push_back(response[i]);
        send_bytes(server, middle);
        wait_sent();
        core_cycles(20);
        fork
          watch_record(server, message_id, 400, seen, beat);
          send_rest(server, response, 4 + second_cut);
        join
        if (seen)
          fail($sformatf("cut at %0d and %0d: the response gave a record with Status 0x%08h, expected none",
                         first_cuts[c], second_cut, beat[247:216]));
        expect_register(REG_SLOT_SKIPS, skips_before + 1, "SLOT_SKIPS after the refused response");

        // Close the holders' CREATEs and pair the READ with a whole response
        send_rest(2 * (first_holder + 1), holders[1], 4 + 10);
        ripen();
        for (int h = 0; h < 2; h++)
          send_bytes(2 * (first_holder + h) + 1, single(create_response(holder_id + 64'(h), '0, STATUS_NOT_FOUND, 124)));
        fork
          watch_record(server, message_id, 400, seen, beat);
          send_bytes(server, single(simple_response(COMMAND_READ, message_id, 124)));
        join
        if (!seen)
          fail($sformatf("cut at %0d and %0d: the request did not pair with its later response",
                         first_cuts[c], second_cut));
        else if (beat[247:216] != 32'h0)
          fail($sformatf("cut at %0d and %0d: the later response's record has Status 0x%08h, expected 0",
                         first_cuts[c], second_cut, beat[247:216]));
        settle();
        holder_id += 2;
        cases++;
        misses += int'(errors != errors_before);
      end
    end
    note($sformatf("refused header store: %0d of %0d cases failed", misses, cases));
  endtask

  // A compound of READs that name one new FileId, so that each request counts itself on the slot
  // right behind the previous one. The first READ's response leaves the others pending, and the
  // slot must step its generation when new FileIds of the set take it again.
  task automatic compound_shared_slot(int connection);
    int client = 2 * connection;
    int server = client + 1;
    int set = 166;
    int reads = 4;
    int others = 3;
    bit [63:0] first_id = 64'hC00;
    bit [63:0] other_id = 64'hC10;
    bit [127:0] shared = file_id_in_set(set);
    smb_element elements[$];
    bit [63:0] message_id;
    bit [255:0] first_beat;
    bit [255:0] second_beat;

    // Send the READs in one compound
    note($sformatf("compound shared slot: %0d READs of one new FileId in path-table set %0d in one compound", reads, set));
    send_markers(connection, 1, 0);
    for (int k = 0; k < reads; k++)
      elements.push_back(read_request(first_id + 64'(k), shared, 4096, 64'(k) * 64'd4096));
    send_bytes(client, message(elements));
    ripen(RIPE_BEATS);

    // Answer the first READ alone
    send_bytes(server, single(simple_response(COMMAND_READ, first_id, 124)));
    ripen(RIPE_BEATS);

    // Take both ways of the set with new FileIds
    note($sformatf("compound shared slot: %0d READ exchanges of new FileIds in set %0d", others, set));
    for (int k = 0; k < others; k++) begin
      send_bytes(client, single(read_request(other_id + 64'(k), file_id_in_set(set), 4096, 0, 124)));
      ripen(RIPE_BEATS);
      send_bytes(server, single(simple_response(COMMAND_READ, other_id + 64'(k), 124)));
      ripen(RIPE_BEATS);
    end

    // Answer the pending READs
    note("compound shared slot: the other READs' responses");
    watch_stop = 0;
    fork
      collect_records(server);
      begin
        for (int k = 1; k < reads; k++)
          send_bytes(server, single(simple_response(COMMAND_READ, first_id + 64'(k), 124)));
        settle();
        watch_stop = 1;
      end
    join

    // Check that each reports its path as lost
    for (int k = 1; k < reads; k++) begin
      message_id = first_id + 64'(k);
      if (!collected(message_id, $sformatf("compound shared slot: READ %0d (MessageId 0x%0h)", k, message_id), first_beat, second_beat)) continue;
      if (first_beat[252] || !first_beat[251] || second_beat[247:120] != '0)
        fail($sformatf("compound shared slot: READ %0d has Path valid %0d, Path lost %0d and FileId %h after its slot was taken again, expected 0, 1 and 0",
                       k, first_beat[252], first_beat[251], second_beat[247:120]));
    end
    settle();
    model.check_drained();
  endtask

  // A READ left open on a ninth connection while eight others step into half 1. Its 65th
  // connection comes round to the READ's generation two epochs later, so its response with the
  // READ's MessageId must not pair.
  task automatic ninth_blocked(int first_connection);
    int ninth = first_connection + LISTED_CONNECTIONS;
    bit [63:0] message_id = 64'h7B1;
    logic [31:0] unpaired;
    bit seen;
    bit [255:0] beat;

    note($sformatf("ninth blocked: core reset, then a READ left open on connection %0d", ninth));
    fresh_core();

    // Open the READ at generation 1
    send_markers(ninth, 1, 0);
    send_bytes(2 * ninth, single(read_request(message_id, random_file_id(), 4096, 0, 124)));
    ripen();

    note($sformatf("ninth blocked: connections %0d to %0d step into half 1, then 64 more connections on %0d",
                   first_connection, ninth - 1, ninth));
    step_into_half(first_connection, LISTED_CONNECTIONS);

    // Step the ninth through half 1 and round to generation 1
    for (int step = 0; step < 64; step++) begin
      send_markers(ninth, 0, 1);
      send_markers(ninth, 1, 0);
    end
    wait_sent();
    reg_read(REG_UNPAIRED_RESPONSES, unpaired);

    note("ninth blocked: the READ response on the 65th connection");
    watch_stop = 0;
    fork
      watch_record(2 * ninth + 1, message_id, 5000, seen, beat);
      begin
        send_bytes(2 * ninth + 1, single(simple_response(COMMAND_READ, message_id, 124)));
        settle(200);
        watch_stop = 1;
      end
    join
    if (seen) fail("ninth blocked: the 65th connection's response paired with the first one's request");
    expect_register(REG_UNPAIRED_RESPONSES, unpaired + 1, "UNPAIRED_RESPONSES after the ninth connection's response");
  endtask

  // READ requests cut 48 bytes into their element, each with an empty segment of its flow before
  // the rest, two for each engine. The empty segment copies nothing, so every record must still
  // carry the FileId, Length and Offset of its request.
  task automatic empty_segment_resume(int first_connection);
    bit [63:0] first_id = 64'h7C0;
    byte_queue data;
    byte_queue none;

    note($sformatf("empty segment resume: %0d READ requests cut 48 bytes in, an empty segment, then the rest", 2 * engines));
    // Send each request as head, empty segment and rest
    for (int k = 0; k < 2 * engines; k++) begin
      int client = 2 * (first_connection + k);
      data = single(read_request(first_id + 64'(k), random_file_id(), 3000 + k, 64'(k + 1) << 20, 160));
      send_markers(first_connection + k, 1, 0);
      send_cut(client, data, 52);
      send_bytes(client, none);
      send_rest(client, data, 52);
    end
    ripen();

    // Answer every request
    for (int k = 0; k < 2 * engines; k++)
      send_bytes(2 * (first_connection + k) + 1, single(simple_response(COMMAND_READ, first_id + 64'(k), 124)));
    settle();
    model.check_drained();
  endtask

  // Generation and order fields brought round to a value that they held before
  task automatic wrapping_fields();
    string only = "";
    void'($value$plusargs("case=%s", only));
    if (only == "" || only == "flow_generation") flow_generation_wrap(41);
    if (only == "" || only == "path_generation") path_generation_wrap(42);
    if (only == "" || only == "path_slot_hold") path_slot_hold(45);
    if (only == "" || only == "entry_order") pending_order_wrap(43);
    if (only == "" || only == "held_slot_fileids") held_slot_fileids(52);
    if (only == "" || only == "named_slot_return") named_slot_return(78);
    if (only == "" || only == "unnamed_parks") unnamed_parks(176);
    if (only == "" || only == "five_read_files") read_burst_files(177, 5, 40, 77, "five read files");
    if (only == "" || only == "twelve_read_files") read_burst_files(178, 12, 36, 78, "twelve read files");
    if (only == "" || only == "create_run_stall") create_run_stall(53);
    if (only == "" || only == "aged_header_store") aged_header_store(54);
    if (only == "" || only == "refused_header_store") refused_header_store(56, 57);
    if (only == "flow_generation_round") flow_generation_round(44);
    if (only == "" || only == "cut_turn_stale") cut_turn_stale(46);
    if (only == "" || only == "cut_rest_response") cut_rest_response(47, 48);
    if (only == "" || only == "paused_request") paused_request(51);
    if (only == "" || only == "order_wrap") order_wrap(49, 50);
    if (only == "" || only == "interim_rest_order") interim_rest_order(60, 61);
    if (only == "" || only == "restart_stall") restart_stall(482, 483);
    if (only == "" || only == "compound_shared_slot") compound_shared_slot(58);
    if (only == "" || only == "empty_segment_resume") empty_segment_resume(490);
    if (only == "" || only == "ninth_blocked") ninth_blocked(226);
    if (only == "" || only == "eight_listed") eight_listed(218);
    if (only == "" || only == "restart_groups") restart_groups();
    if (only == "bar_round") bar_round(228);
    if (only == "") bar_round(230, 0);
    if (only == "") bar_round(299);
    if (only == "" || only == "restarted_read") restarted_read(88);
    if (only == "" || only == "held_request_key") held_request_key(40, 45);
    if (only == "" || only == "held_exchange_key") held_request_key(40, 45, 1);
    if (only == "" || only == "path_generation_way1") path_generation_wrap(59, 89, 1);
    if (only == "" || only == "unnamed_slot_takes") unnamed_slot_takes(93);
    if (only == "" || only == "new_fileid_burst") new_fileid_burst(94);
    check_counters();
  endtask

  // Directed corners of framing, slots, FileIds, paths and the slot age
  task automatic test_corners();
    bit [127:0] file_id;
    byte_queue data;
    byte_queue aged;
    byte_queue kept;
    byte_queue messages[$];
    longint aged_cycle;
    int aged_flow = 2 * 300;
    int kept_flow = 2 * 301;

    if ($test$plusargs("case=")) begin
      wrapping_fields();
      return;
    end

    // A FileId found in its set by a compare of all 128 bits
    note("CREATE, READ and CLOSE on a FileId with single bits clear");
    file_id = random_file_id();
    file_id[24] = 1'b0;
    file_id[0] = 1'b0;
    file_id[127] = 1'b0;
    exchange(250, 64'h60, file_id);

    note("two FileIds in each of the 256 path-table sets");
    fill_path_sets(251);
    check_counters();

    note("core reset to empty the path table");
    assert_core_reset(core_period_ns * 0.4);
    release_core_reset();
    wait_ready();

    note("related READ and CLOSE on FileIds with one half all ones, through every engine");
    send_markers(252, 1, 0);
    half_ones_compounds(252, 2 * engines + 3);

    // SLOT_AGE 2: a slot expires after 2,048 to 4,096 cycles of waiting
    note("SLOT_AGE 2: one cut element resumed after about 1,500 cycles, one left past 4,096");
    reg_write(REG_CONTROL, 32'h0000_0201);
    send_markers(300, 1, 0);
    send_markers(301, 1, 0);
    aged = single(create_request(64'h700, "corners\\aged.txt", 200));
    kept = single(create_request(64'h701, "corners\\kept.txt", 200));
    send_cut(aged_flow, aged, 104);
    send_cut(kept_flow, kept, 104);
    wait_sent();
    aged_cycle = cycle;

    note("CREATE paths of every length from 1 to 48 bytes through every engine, the slots walking the table");
    model.strict_parked = 1;
    fork
      path_length_walk(253, 8);
      begin
        core_cycles(1200);
        send_rest(kept_flow, kept, 104);
      end
    join
    model.strict_parked = 0;

    while (cycle < aged_cycle + 4200) @(posedge core_clk);
    model.drop_cut_element(aged_flow);
    expect_register(REG_SLOT_TIMEOUTS, model.slot_timeouts, "SLOT_TIMEOUTS after twice the age limit");
    reg_write(REG_CONTROL, 1);
    send_rest(aged_flow, aged, 104);
    ripen();
    send_bytes(aged_flow + 1, single(create_response(64'h700, random_file_id())));
    send_bytes(kept_flow + 1, single(create_response(64'h701, random_file_id())));
    settle();
    check_counters();

    note("segments that end 1 to 3 bytes into a NetBIOS header");
    messages.delete();
    for (int cut = 1; cut < 4; cut++) begin
      int flow = 2 * (310 + cut);
      data = single(other_element(COMMAND_ECHO, 0, 64'h720 + cut, 60 + 8 * cut));
      append(data, single(create_request(64'h730 + cut, $sformatf("corners\\nb_%0d.txt", cut))));
      messages.push_back(data);
      send_cut(flow, data, 64 + 8 * cut + cut);
    end
    send_bytes(2 * 320, single(other_element(COMMAND_ECHO, 0, 64'h740, 100)));
    for (int cut = 1; cut < 4; cut++) send_rest(2 * (310 + cut), messages[cut - 1], 64 + 8 * cut + cut);
    ripen();
    for (int cut = 1; cut < 4; cut++)
      send_bytes(2 * (310 + cut) + 1, single(create_response(64'h730 + cut, '0, STATUS_NOT_FOUND, 124)));
    settle();

    // A flow that ends with its header in a store must give the store back
    note("flows that end while a cut header holds a header store, then two new cut headers");
    for (int k = 0; k < 2; k++) begin
      segment finish;
      data = single(create_request(64'h750 + k, "corners\\ended.txt"));
      send_cut(2 * (330 + k), data, 4 + 10);
      finish = new(2 * (330 + k), 0, 1);
      if (k == 1) for (int i = 14; i < 22; i++) finish.data.push_back(data[i]);
      send(finish);
    end
    wait_sent();
    messages.delete();
    for (int k = 0; k < 2; k++) begin
      messages.push_back(single(create_request(64'h760 + k, $sformatf("corners\\stored_%0d.txt", k))));
      send_cut(2 * (340 + k), messages[k], 4 + 12 + 6 * k);
    end
    send_bytes(2 * 320, single(other_element(COMMAND_ECHO, 0, 64'h741, 100)));
    for (int k = 0; k < 2; k++) send_rest(2 * (340 + k), messages[k], 4 + 12 + 6 * k);
    ripen();
    for (int k = 0; k < 2; k++)
      send_bytes(2 * (340 + k) + 1, single(create_response(64'h760 + k, '0, STATUS_NOT_FOUND, 124)));
    settle();
    check_counters();

    note("messages of type 0x20 and type 0 cut at random points");
    alignment_sweep(2 * 350, 6, 24);
    settle();

    note("bad ProtocolIds cut 5 to 8 bytes into their message");
    cut_protocol_ids(360);
    check_counters();

    note("READ requests on 16 flows cut at and around their ends and inside their copies");
    cut_at_element_ends(380, 16, 10);

    note("cut READ requests in every slot, resumed in bursts on one engine at a time");
    resume_bursts(440, 3);

    // Every exchange is checked exactly, so the path table starts empty
    note("core reset, then CREATE exchanges beside held slots whose flows end in one beat");
    assert_core_reset(core_period_ns * 0.4);
    release_core_reset();
    wait_ready();
    exchanges_beside_held_slots(400, 420);

    note("generation and order fields brought round by the traffic between a request and its response");
    wrapping_fields();
  endtask

  // Responses whose flows end inside their copies. A response is looked up from its first 32 bytes,
  // so it keeps its record when the cut comes later and has none when it comes earlier. A slot is
  // taken from byte 24 on, so only a cut from there on counts in SLOT_TIMEOUTS.
  task automatic test_dropped_responses();
    int heads[11] = '{56, 72, 88, 104, 20, 28, 31, 12, 24, 32, 16};
    int tails[11] = '{0, 24, 0, 24, 0, 0, 0, 8, 7, 0, 16};
    bit [127:0] file_id = random_file_id();
    byte_queue response;
    segment finish;

    foreach (heads[k]) begin
      int connection = 470 + k;
      int received = heads[k] + tails[k];
      longint records = model.record_count + (received >= 32 ? 1 : 0);
      longint timeouts = model.slot_timeouts + (received >= 24 ? 1 : 0);
      send_markers(connection, 1, 0);
      send_bytes(2 * connection, single(read_request(64'hE000 + 64'(k), random_file_id(), 4096, 0, 124)));
      ripen();
      response = single(simple_response(COMMAND_READ, 64'hE000 + 64'(k), 200));
      send_cut(2 * connection + 1, response, 4 + heads[k]);
      wait_sent();
      core_cycles(100);

      // End the flow with the next tails[k] bytes of the response
      finish = new(2 * connection + 1, 0, 1);
      for (int i = 0; i < tails[k]; i++) finish.data.push_back(response[4 + heads[k] + i]);
      send(finish);
      settle();
      note($sformatf("READ response ended after %0d of its bytes", received));
      if (model.record_count != records || model.slot_timeouts != timeouts)
        fail($sformatf("the model gives %0d records and %0d timeouts for a response ended after %0d bytes, expected %0d and %0d",
                       model.record_count, model.slot_timeouts, received, records, timeouts));
      expect_register(REG_MESSAGE_COUNT + 16'd4, 32'(records), $sformatf("RECORD_COUNT with a response ended after %0d bytes", received));
      expect_register(REG_SLOT_TIMEOUTS, 32'(timeouts), $sformatf("SLOT_TIMEOUTS with a response ended after %0d bytes", received));
      check_counters();
    end

    // A CREATE response ended after its FileId but before its copy ends keeps its record, but its
    // FileId is never taken, so a later READ on that FileId has no path
    note("CREATE response ended 4 bytes before its end");
    send_markers(482, 1, 0);
    send_bytes(964, single(create_request(64'hE100, "dropped\\created.txt")));
    ripen();
    response = single(create_response(64'hE100, file_id));
    send_cut(965, response, response.size() - 4);
    wait_sent();
    core_cycles(100);
    send_markers(482, 0, 1);
    settle();
    send_markers(483, 1, 0);
    send_bytes(966, single(read_request(64'hE200, file_id, 4096, 0, 124)));
    ripen();
    send_bytes(967, single(simple_response(COMMAND_READ, 64'hE200, 124)));
    settle();
    check_counters();

    note("520 successful CREATE responses ended between their lookup and their FileId");
    dropped_creates(300, 5, 104);
  endtask

  // Open a connection with a CREATE request, then end it with the first 96 bytes of a successful
  // response. Every such response gives its parked path slot back, so with more of them than the
  // path table has slots each later CREATE request must still find one and keep its path.
  task automatic dropped_creates(int first_connection, int rounds, int per_round);
    byte_queue response;
    segment opening;
    longint timeouts;
    model.strict_parked = 1;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < per_round; i++) begin
        int connection = first_connection + i;
        opening = new(2 * connection + 1, 1, 0);
        send(opening);
        send_bytes(2 * connection, single(create_request({48'hF0, 8'(r), 8'(connection) ^ 8'(i)},
                                                         $sformatf("dropped\\r%0d\\c%0d.txt", r, i))), 1, 0, 4);
      end
      ripen();
      timeouts = model.slot_timeouts + per_round;
      for (int i = 0; i < per_round; i++) begin
        int connection = first_connection + i;
        response = single(create_response({48'hF0, 8'(r), 8'(connection) ^ 8'(i)}, random_file_id()));
        send_cut(2 * connection + 1, response, 4 + 96, 1);
      end
      settle();
      note($sformatf("round %0d: %0d CREATE responses dropped after byte 96", r, per_round));
      if (model.slot_timeouts != timeouts)
        fail($sformatf("the model counts %0d timeouts, expected %0d", model.slot_timeouts, timeouts));
      check_counters();
    end
    exchange(first_connection + per_round);
    exchange(first_connection + per_round + 1);
    model.strict_parked = 0;
  endtask

  // Test selection
  initial begin
    int watchdog_ns;
    watchdog_ns = 40000;
    model = new();
    u_writer.model = model;
    foreach (finders[i]) finders[i] = new();
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "bursts") watchdog_ns = 80000;
    if (test_name == "corners") watchdog_ns = 320000;
    if (test_name == "bist") watchdog_ns = 80000;
    if (test_name == "slots") watchdog_ns = 90000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($urandom(seed));
    if ($test$plusargs("trace")) model.verbose = 1;
    first_ready_cycle = -1;
    first_beat_after_reset = -1;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL watchdog expired in test %s at cycle %0d", test_name, cycle);
        $finish;
      end
    join_none

    start_up();
    read_hw_config();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "bist_resets": test_bist_resets();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "slots": test_slots();
      "compound": test_compound();
      "paths": test_paths();
      "bursts": test_bursts();
      "errors": test_errors();
      "corners": test_corners();
      "dropped_responses": test_dropped_responses();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Final checks
    settle(100);
    model.check_drained();
    check_counters();
    if (u_writer.second_dropped > 0 && test_name != "resets" && test_name != "reset_lengths")
      fail($sformatf("%0d second beats had no first beat", u_writer.second_dropped));
    errors += model.errors + u_writer.protocol_errors + u_ahb.timeouts;
    if (first_error == "" && model.errors > 0) first_error = "record mismatch";
    if (first_error == "" && errors > 0) first_error = "record port or AHB protocol";
    note($sformatf("%0d records checked, %0d beats taken, %0d cycles", model.matched, u_writer.beats_taken, cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
