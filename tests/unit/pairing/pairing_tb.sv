// Pairing unit bench

`timescale 1ns / 1ps

module pairing_tb;

  localparam int ENGINES = 4;

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FILEID = 3'd1;
  localparam logic [2:0] KIND_REQUEST = 3'd2;
  localparam logic [2:0] KIND_CREATE = 3'd3;
  localparam logic [2:0] KIND_PATH = 3'd4;
  localparam logic [2:0] KIND_RELEASE = 3'd5;

  localparam logic [1:0] CREATE = 2'd0;
  localparam logic [1:0] CLOSE = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   checks = 0;
  int   cycle = 0;

  always #0.3545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         command_valid [ENGINES];
  logic         command_ready [ENGINES];
  logic [2:0]   command_kind [ENGINES];
  logic [5:0]   command_tag [ENGINES];
  logic [255:0] command_data [ENGINES];
  logic [9:0]   command_stamp [ENGINES];
  logic [9:0]   order_stamp;
  logic         order_hold;

  logic         free_path_valid;
  logic [8:0]   free_path_slot;
  logic [3:0]   free_path_generation;
  logic         free_path_take = 1'b0;
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_first;
  logic         record_space = 1'b1;
  logic         sweep = 1'b0;
  logic         sweep_done;
  logic         pending_idle;
  logic         count_eviction;
  logic         count_interim;
  logic         count_unpaired;
  logic [7:0]   bist_pending_fail;
  logic [3:0]   bist_path_fail;
  wire          scrub_pass_end;
  logic         step_valid = 1'b0;
  logic [8:0]   step_connection = 9'd0;
  logic         step_half = 1'b0;

  pairing #(
    .ENGINES (ENGINES)
  ) u_dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_kind         (command_kind),
    .command_tag          (command_tag),
    .command_data         (command_data),
    .command_stamp        (command_stamp),
    .copy_event           ('0),
    .order_stamp          (order_stamp),
    .order_hold           (order_hold),
    .free_path_valid      (free_path_valid),
    .free_path_slot       (free_path_slot),
    .free_path_generation (free_path_generation),
    .free_path_take       (free_path_take),
    .step_valid        (step_valid),
    .step_connection   (step_connection),
    .step_half         (step_half),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .record_first         (record_first),
    .record_space         (record_space),
    .sweep                (sweep),
    .sweep_done           (sweep_done),
    .pending_idle         (pending_idle),
    .count_eviction       (count_eviction),
    .count_interim        (count_interim),
    .count_unpaired       (count_unpaired),
    .bist_a_sel           (1'b0),
    .bist_a_en            (1'b0),
    .bist_a_we            (1'b0),
    .bist_a_addr          (8'd0),
    .bist_a_data          (1'b0),
    .bist_a_cmp           (1'b0),
    .bist_a_expect        (1'b0),
    .bist_b_sel           (1'b0),
    .bist_b_en            (1'b0),
    .bist_b_we            (1'b0),
    .bist_b_addr          (8'd0),
    .bist_b_data          (1'b0),
    .bist_b_cmp           (1'b0),
    .bist_b_expect        (1'b0),
    .bist_pending_fail    (bist_pending_fail),
    .bist_path_fail       (bist_path_fail)
  );

  // Collect record beats and counter pulses
  logic [255:0] beats [$];
  int           beat_cycles [$];
  int           records = 0;
  int           evictions = 0;
  int           interims = 0;
  int           unpaired = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (record_valid) begin
        beats.push_back(record_data);
        beat_cycles.push_back(cycle);
        if (record_first != record_data[255]) begin
          $display("ERROR: record_first %0b against bit 255 %0b", record_first, record_data[255]);
          errors++;
        end
      end
      records += int'(record_valid && record_first);
      evictions += int'(count_eviction);
      interims += int'(count_interim);
      unpaired += int'(count_unpaired);
    end
  end

  // Command layouts
  function automatic logic [255:0] lookup_data(logic [63:0] message_id, logic [31:0] status, logic [9:0] flow,
                                               logic [5:0] generation, logic [1:0] command, logic async_flag);
    lookup_data = '0;
    lookup_data[63:0] = message_id;
    lookup_data[95:64] = status;
    lookup_data[105:96] = flow;
    lookup_data[109:106] = generation[3:0];
    lookup_data[116:115] = generation[5:4];
    lookup_data[111:110] = command;
    lookup_data[112] = async_flag;
    lookup_data[113] = 1'b1;
  endfunction

  function automatic logic [255:0] request_data(logic [18:0] message_id, logic [9:0] flow, logic [5:0] generation,
                                                logic [1:0] command, logic [23:0] length, logic [45:0] offset,
                                                logic [127:0] fileid, logic compound, logic slot_valid,
                                                logic [8:0] slot, logic [3:0] slot_generation);
    request_data = '0;
    request_data[18:0] = message_id;
    request_data[20:19] = generation[5:4];
    request_data[36:27] = flow;
    request_data[40:37] = generation[3:0];
    request_data[42:41] = command;
    request_data[66:43] = length;
    request_data[112:67] = offset;
    request_data[240:113] = fileid;
    request_data[241] = compound;
    request_data[242] = slot_valid;
    request_data[251:243] = slot;
    request_data[255:252] = slot_generation;
  endfunction

  function automatic logic [255:0] release_data(logic [8:0] slot, logic [3:0] slot_generation);
    release_data = '0;
    release_data[242] = 1'b1;
    release_data[251:243] = slot;
    release_data[255:252] = slot_generation;
  endfunction

  // Expected record beats
  function automatic logic [255:0] first_beat(logic [1:0] command, logic path_valid, logic path_lost, logic interim,
                                              logic [31:0] status, logic [9:0] flow, logic [63:0] message_id,
                                              logic [5:0] length, logic [383:0] path);
    first_beat = {1'b1, command, path_valid, path_lost, interim, 2'd0, status, flow, message_id, length, path[135:0]};
  endfunction

  function automatic logic [255:0] second_path(logic [383:0] path);
    second_path = {8'd0, path[383:136]};
  endfunction

  function automatic logic [255:0] second_fileid(logic [127:0] fileid, logic [23:0] length, logic [45:0] offset);
    second_fileid = {8'd0, fileid, length, offset, 50'd0};
  endfunction

  // Send one command on an engine link
  task automatic send(int engine, logic [2:0] kind, logic [5:0] tag, logic [255:0] data);
    command_valid[engine] = 1'b1;
    command_kind[engine] = kind;
    command_tag[engine] = tag;
    command_data[engine] = data;
    command_stamp[engine] = 10'(cycle);
    @(posedge clk);
    while (!command_ready[engine]) begin
      @(posedge clk);
    end
    #0.1;
    command_valid[engine] = 1'b0;
  endtask

  // Take a path slot from the queue
  task automatic take_path_slot(output logic [8:0] slot, output logic [3:0] generation);
    while (!free_path_valid) begin
      @(posedge clk);
      #0.1;
    end
    slot = free_path_slot;
    generation = free_path_generation;
    free_path_take = 1'b1;
    @(posedge clk);
    #0.1;
    free_path_take = 1'b0;
  endtask

  // Count the scrub pass ends since the last step into a generation half
  assign scrub_pass_end = u_dut.scrub_pass_end;

  int pass_ends = 0;
  int step_pass_ends = 0;

  always @(posedge clk) begin
    if (scrub_pass_end) begin
      pass_ends <= pass_ends + 1;
    end
  end

  // Start a connection at a generation, with the front end's steps of both flows into a half
  task automatic start_connection(logic [8:0] connection, logic [5:0] generation);
    if (generation[4:0] != 5'd0) begin
      return;
    end
    step_pass_ends = pass_ends;
    for (int side = 0; side < 2; side++) begin
      step_valid = 1'b1;
      step_connection = connection;
      step_half = generation[5];
      @(posedge clk);
      #0.1;
      step_valid = 1'b0;
      repeat (3) @(posedge clk);
      #0.1;
    end
  endtask

  // Wait until pairing is idle and the last record has left
  task automatic settle();
    int waited;
    waited = 0;
    repeat (8) @(posedge clk);
    while ((!pending_idle || record_valid) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    #0.1;
  endtask

  // Compare the next record with the expected beats
  task automatic expect_record(string name, logic [255:0] first, logic [255:0] second);
    checks++;
    if (beats.size() < 2) begin
      $display("ERROR: %s: %0d beats collected, 2 expected", name, beats.size());
      errors++;
      return;
    end
    if (beats[0] !== first) begin
      $display("ERROR: %s: first beat\n  got  %h\n  want %h", name, beats[0], first);
      errors++;
    end
    if (beats[1] !== second) begin
      $display("ERROR: %s: second beat\n  got  %h\n  want %h", name, beats[1], second);
      errors++;
    end
    if (beat_cycles[1] != beat_cycles[0] + 1) begin
      $display("ERROR: %s: beats %0d cycles apart", name, beat_cycles[1] - beat_cycles[0]);
      errors++;
    end
    void'(beats.pop_front());
    void'(beats.pop_front());
    void'(beat_cycles.pop_front());
    void'(beat_cycles.pop_front());
  endtask

  task automatic expect_no_beats(string name);
    checks++;
    if (beats.size() != 0) begin
      $display("ERROR: %s: %0d unexpected beats", name, beats.size());
      errors++;
      beats.delete();
      beat_cycles.delete();
    end
  endtask

  task automatic expect_count(string name, int got, int want);
    checks++;
    if (got != want) begin
      $display("ERROR: %s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // Build a UTF-16 path of the given characters
  function automatic logic [383:0] utf16_path(int characters, int seed);
    utf16_path = '0;
    for (int index = 0; index < characters && index < 24; index++) begin
      utf16_path[16 * index +: 8] = 8'(8'h41 + ((index + seed) % 26));
    end
  endfunction

  // Sustained traffic items
  // Items 100 apart share a pending set, and FileIds repeat in runs of three
  // so that neighbouring requests meet on one path-table set.
  localparam int TRAFFIC = 200;

  int traffic_order [TRAFFIC];
  logic space_toggle = 1'b0;

  function automatic logic [18:0] traffic_message(int index);
    traffic_message = 19'(5000 + (index % 100) + 256 * (index / 100));
  endfunction

  function automatic logic [1:0] traffic_command(int index);
    traffic_command = (index % 2 == 0) ? READ : WRITE;
  endfunction

  function automatic logic [127:0] traffic_fileid(int index);
    traffic_fileid = {120'h77_0000_0000_0000_0000_0000_0000_00, 8'(8'h80 + (index / 3) % 40)};
  endfunction

  // Withdraw record space now and then
  always @(posedge clk) begin
    if (space_toggle) begin
      #0.1;
      record_space = ($urandom_range(3) != 0);
    end
  end

  logic [127:0] fileid_a = 128'h0011_2233_4455_6677_8899_aabb_ccdd_eeff;
  logic [127:0] fileid_b = 128'hfeed_0000_1111_2222_3333_4444_5555_6666;
  logic [8:0]   slot;
  logic [3:0]   slot_generation;
  logic [383:0] path;
  logic [8:0]   compound_slot [3];
  logic [3:0]   compound_generation [3];
  logic [383:0] compound_path [3];
  logic [127:0] compound_fileid [3];
  logic [8:0]   parked_slots [$];
  logic [3:0]   parked_generations [$];
  logic [8:0]   offered_slot;
  logic [3:0]   offered_generation;
  int           idle_cycles;
  int           returned;
  int           start_cycle;
  int           latency;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      command_valid[e] = 1'b0;
      command_kind[e] = 3'd0;
      command_tag[e] = 6'd0;
      command_data[e] = '0;
      command_stamp[e] = '0;
    end

    // Reset, then sweep the pending table
    $display("pairing_tb: reset and sweep");
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    sweep = 1'b1;
    while (!sweep_done) begin
      @(posedge clk);
      #0.1;
    end
    sweep = 1'b0;
    @(posedge clk);
    #0.1;
    checks++;
    if (!pending_idle) begin
      $display("ERROR: not idle after the sweep");
      errors++;
    end

    // READ request on a FileId, then its response
    $display("pairing_tb: READ request and response");
    send(0, KIND_REQUEST, 6'd0, request_data(19'd10, 10'd4, 4'd1, READ, 24'h010000, 46'h100000, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    expect_no_beats("READ request");
    start_cycle = cycle;
    send(1, KIND_LOOKUP, 6'd4, lookup_data(64'd10, 32'd0, 10'd5, 4'd1, READ, 1'b0));
    settle();
    checks++;
    if (beat_cycles.size() > 0) begin
      latency = beat_cycles[0] - start_cycle;
      $display("pairing_tb: lookup to first beat %0d cycles", latency);
      if (latency > 9) begin
        $display("ERROR: lookup latency %0d cycles", latency);
        errors++;
      end
    end
    expect_record("READ response", first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd5, 64'd10, 6'd0, '0),
                  second_fileid(fileid_a, 24'h010000, 46'h100000));
    expect_count("records", records, 1);

    // A second response finds no entry
    $display("pairing_tb: unpaired response");
    send(1, KIND_LOOKUP, 6'd4, lookup_data(64'd10, 32'd0, 10'd5, 4'd1, READ, 1'b0));
    settle();
    expect_no_beats("unpaired response");
    expect_count("unpaired", unpaired, 1);

    // Interim response keeps the entry
    $display("pairing_tb: interim then final WRITE response");
    send(2, KIND_REQUEST, 6'd8, request_data(19'd77, 10'd6, 4'd2, WRITE, 24'd4096, 46'd8192, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    send(3, KIND_LOOKUP, 6'd12, lookup_data(64'd77, 32'h0000_0103, 10'd7, 4'd2, WRITE, 1'b1));
    settle();
    expect_no_beats("interim response");
    expect_count("interim", interims, 1);
    send(3, KIND_LOOKUP, 6'd13, lookup_data(64'd77, 32'hc000_0022, 10'd7, 4'd2, WRITE, 1'b1));
    settle();
    expect_record("final WRITE response", first_beat(WRITE, 1'b0, 1'b0, 1'b1, 32'hc000_0022, 10'd7, 64'd77, 6'd0, '0),
                  second_fileid(fileid_a, 24'd4096, 46'd8192));

    // CREATE request with a path, its response, FileId and a later READ
    $display("pairing_tb: CREATE with a 24-character path");
    take_path_slot(slot, slot_generation);
    path = utf16_path(24, 0);
    send(0, KIND_CREATE, 6'd1, request_data(19'd200, 10'd8, 4'd3, CREATE, 24'd48, 46'd0, '0, 1'b0, 1'b1, slot, slot_generation));
    send(0, KIND_PATH, 6'd1, path[255:0]);
    send(0, KIND_PATH, 6'd1, {128'd0, path[383:256]});
    settle();
    send(1, KIND_LOOKUP, 6'd5, lookup_data(64'd200, 32'd0, 10'd9, 4'd3, CREATE, 1'b0));
    settle();
    expect_record("CREATE response", first_beat(CREATE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd9, 64'd200, 6'd48, path), second_path(path));
    send(1, KIND_FILEID, 6'd5, {128'd0, fileid_b});
    settle();
    send(2, KIND_REQUEST, 6'd9, request_data(19'd201, 10'd8, 4'd3, READ, 24'd512, 46'd1024, fileid_b, 1'b0, 1'b0, 9'd0, 4'd0));
    send(3, KIND_LOOKUP, 6'd14, lookup_data(64'd201, 32'd0, 10'd9, 4'd3, READ, 1'b0));
    settle();
    expect_record("READ after the move", first_beat(READ, 1'b1, 1'b0, 1'b0, 32'd0, 10'd9, 64'd201, 6'd48, path), second_path(path));

    // CLOSE frees the FileId, so a later READ on it has no path
    $display("pairing_tb: CLOSE then READ on the closed FileId");
    send(2, KIND_REQUEST, 6'd10, request_data(19'd202, 10'd8, 4'd3, CLOSE, 24'd0, 46'd0, fileid_b, 1'b0, 1'b0, 9'd0, 4'd0));
    send(3, KIND_LOOKUP, 6'd15, lookup_data(64'd202, 32'd0, 10'd9, 4'd3, CLOSE, 1'b0));
    settle();
    expect_record("CLOSE response", first_beat(CLOSE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd9, 64'd202, 6'd48, path), second_path(path));
    send(2, KIND_REQUEST, 6'd11, request_data(19'd203, 10'd8, 4'd3, READ, 24'd1, 46'd2, fileid_b, 1'b0, 1'b0, 9'd0, 4'd0));
    send(3, KIND_LOOKUP, 6'd12, lookup_data(64'd203, 32'd0, 10'd9, 4'd3, READ, 1'b0));
    settle();
    expect_record("READ after CLOSE", first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd9, 64'd203, 6'd0, '0),
                  second_fileid(fileid_b, 24'd1, 46'd2));

    // Compound CREATE, related READ and CLOSE
    $display("pairing_tb: compound CREATE, READ, CLOSE");
    take_path_slot(slot, slot_generation);
    path = utf16_path(5, 3);
    send(0, KIND_CREATE, 6'd2, request_data(19'd300, 10'd20, 4'd5, CREATE, 24'd10, 46'd0, '0, 1'b0, 1'b1, slot, slot_generation));
    send(0, KIND_PATH, 6'd2, path[255:0]);
    send(0, KIND_PATH, 6'd2, {128'd0, path[383:256]});
    send(1, KIND_REQUEST, 6'd6, request_data(19'd301, 10'd20, 4'd5, READ, 24'd100, 46'd0, '1, 1'b1, 1'b1, slot, slot_generation));
    send(2, KIND_REQUEST, 6'd10, request_data(19'd302, 10'd20, 4'd5, CLOSE, 24'd0, 46'd0, '1, 1'b1, 1'b1, slot, slot_generation));
    settle();
    send(0, KIND_LOOKUP, 6'd3, lookup_data(64'd300, 32'd0, 10'd21, 4'd5, CREATE, 1'b0));
    send(1, KIND_LOOKUP, 6'd7, lookup_data(64'd301, 32'd0, 10'd21, 4'd5, READ, 1'b0));
    send(0, KIND_FILEID, 6'd3, {128'd0, fileid_a ^ 128'h5});
    send(2, KIND_LOOKUP, 6'd11, lookup_data(64'd302, 32'd0, 10'd21, 4'd5, CLOSE, 1'b0));
    settle();
    expect_record("compound CREATE", first_beat(CREATE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd21, 64'd300, 6'd10, path), second_path(path));
    expect_record("compound READ", first_beat(READ, 1'b1, 1'b0, 1'b0, 32'd0, 10'd21, 64'd301, 6'd10, path), second_path(path));
    expect_record("compound CLOSE", first_beat(CLOSE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd21, 64'd302, 6'd10, path), second_path(path));
    send(2, KIND_REQUEST, 6'd11, request_data(19'd303, 10'd20, 4'd5, READ, 24'd7, 46'd9, fileid_a ^ 128'h5, 1'b0, 1'b0, 9'd0, 4'd0));
    send(3, KIND_LOOKUP, 6'd12, lookup_data(64'd303, 32'd0, 10'd21, 4'd5, READ, 1'b0));
    settle();
    expect_record("READ after compound CLOSE", first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd21, 64'd303, 6'd0, '0),
                  second_fileid(fileid_a ^ 128'h5, 24'd7, 46'd9));

    // Nine requests in one set replace the oldest
    $display("pairing_tb: nine requests in one pending set");
    for (int index = 0; index < 9; index++) begin
      send(index % ENGINES, KIND_REQUEST, 6'(index),
           request_data(19'(1000 + 256 * index), 10'd40, 4'd1, WRITE, 24'(index), 46'(index), fileid_a + 128'(index), 1'b0, 1'b0, 9'd0, 4'd0));
    end
    settle();
    expect_count("evictions", evictions, 1);
    unpaired = 0;
    for (int index = 0; index < 9; index++) begin
      send((index + 1) % ENGINES, KIND_LOOKUP, 6'(index),
           lookup_data(64'(1000 + 256 * index), 32'd0, 10'd41, 4'd1, WRITE, 1'b0));
    end
    settle();
    expect_count("unpaired after nine", unpaired, 1);
    for (int index = 1; index < 9; index++) begin
      expect_record($sformatf("set record %0d", index),
                    first_beat(WRITE, 1'b0, 1'b0, 1'b0, 32'd0, 10'd41, 64'(1000 + 256 * index), 6'd0, '0),
                    second_fileid(fileid_a + 128'(index), 24'(index), 46'(index)));
    end

    // Three FileIds in one path set take the slot of the first
    $display("pairing_tb: path lost after the slot is taken again");
    send(0, KIND_REQUEST, 6'd0, request_data(19'd500, 10'd60, 4'd0, READ, 24'd1, 46'd1, {120'd0, 8'h31}, 1'b0, 1'b0, 9'd0, 4'd0));
    send(1, KIND_REQUEST, 6'd4, request_data(19'd501, 10'd60, 4'd0, READ, 24'd1, 46'd1, {112'd0, 16'h0130}, 1'b0, 1'b0, 9'd0, 4'd0));
    send(2, KIND_REQUEST, 6'd8, request_data(19'd502, 10'd60, 4'd0, READ, 24'd1, 46'd1, {112'd0, 16'h0233}, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    send(3, KIND_LOOKUP, 6'd12, lookup_data(64'd500, 32'd0, 10'd61, 4'd0, READ, 1'b0));
    settle();
    expect_record("path lost", first_beat(READ, 1'b0, 1'b1, 1'b0, 32'd0, 10'd61, 64'd500, 6'd0, '0),
                  second_fileid(128'd0, 24'd1, 46'd1));

    // Lookups from all engines at once
    $display("pairing_tb: simultaneous responses");
    for (int index = 0; index < ENGINES; index++) begin
      send(index, KIND_REQUEST, 6'(4 * index), request_data(19'(600 + index), 10'd70, 4'd0, READ, 24'(index), 46'(index), fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    end
    settle();
    fork
      send(0, KIND_LOOKUP, 6'd0, lookup_data(64'd600, 32'd0, 10'd71, 4'd0, READ, 1'b0));
      send(1, KIND_LOOKUP, 6'd4, lookup_data(64'd601, 32'd0, 10'd71, 4'd0, READ, 1'b0));
      send(2, KIND_LOOKUP, 6'd8, lookup_data(64'd602, 32'd0, 10'd71, 4'd0, READ, 1'b0));
      send(3, KIND_LOOKUP, 6'd12, lookup_data(64'd603, 32'd0, 10'd71, 4'd0, READ, 1'b0));
    join
    settle();
    checks++;
    if (beats.size() != 8) begin
      $display("ERROR: %0d beats from four responses", beats.size());
      errors++;
    end
    for (int index = 0; index < 4 && beats.size() >= 2; index++) begin
      logic [63:0] message_id;
      message_id = beats[0][205:142];
      expect_record($sformatf("simultaneous %0d", index),
                    first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd71, message_id, 6'd0, '0),
                    second_fileid(fileid_a, 24'(message_id - 600), 46'(message_id - 600)));
    end

    // Sustained traffic from every engine, responses in shuffled order
    $display("pairing_tb: %0d requests and responses from all engines", TRAFFIC);
    for (int index = 0; index < TRAFFIC; index++) begin
      traffic_order[index] = index;
    end
    fork
      for (int engine = 0; engine < ENGINES; engine++) begin
        automatic int link = engine;
        begin
          for (int index = link; index < TRAFFIC; index += ENGINES) begin
            send(link, KIND_REQUEST, 6'(4 * link), request_data(traffic_message(index), 10'd100, 4'd2, traffic_command(index),
                 24'(index), 46'(3 * index), traffic_fileid(index), 1'b0, 1'b0, 9'd0, 4'd0));
          end
        end
      end
    join
    settle();
    traffic_order.shuffle();
    space_toggle = 1'b1;
    fork
      for (int engine = 0; engine < ENGINES; engine++) begin
        automatic int link = engine;
        begin
          for (int index = link; index < TRAFFIC; index += ENGINES) begin
            send(link, KIND_LOOKUP, 6'(4 * link + 1), lookup_data(64'(traffic_message(traffic_order[index])), 32'd0, 10'd101, 4'd2,
                 traffic_command(traffic_order[index]), 1'b0));
          end
        end
      end
    join
    repeat (200) @(posedge clk);
    #0.1;
    space_toggle = 1'b0;
    record_space = 1'b1;
    settle();
    checks++;
    if (beats.size() != 2 * TRAFFIC) begin
      $display("ERROR: %0d beats from %0d responses", beats.size(), TRAFFIC);
      errors++;
    end
    for (int count = 0; count < TRAFFIC && beats.size() >= 2; count++) begin
      int index;
      index = int'(beats[0][205:142]) - 5000;
      index = (index % 256) + 100 * (index / 256);
      expect_record($sformatf("traffic %0d", index),
                    first_beat(traffic_command(index), 1'b0, 1'b0, 1'b0, 32'd0, 10'd101, 64'(traffic_message(index)), 6'd0, '0),
                    second_fileid(traffic_fileid(index), 24'(index), 46'(3 * index)));
    end

    // Two related CLOSE responses close together, with a FileId command between them
    // Each CLOSE queues the free of its moved copy. The second queues while the
    // first still waits behind the move, and a READ afterwards must find no copy.
    $display("pairing_tb: two related CLOSE responses free both moved copies");
    for (int index = 0; index < 3; index++) begin
      compound_fileid[index] = {120'h3c3c_0000_0000_0000_0000_0000_0000_00, 8'(8'h11 * (index + 1))};
      compound_path[index] = utf16_path(6 + index, 7 * index);
      take_path_slot(compound_slot[index], compound_generation[index]);
      send(0, KIND_CREATE, 6'd0, request_data(19'(700 + 4 * index), 10'd80, 4'd1, CREATE, 24'd0, 46'd0, '0, 1'b0, 1'b1,
                                               compound_slot[index], compound_generation[index]));
      send(0, KIND_PATH, 6'd0, compound_path[index][255:0]);
      send(0, KIND_PATH, 6'd0, {128'd0, compound_path[index][383:256]});
      send(1, KIND_REQUEST, 6'd4, request_data(19'(701 + 4 * index), 10'd80, 4'd1, CLOSE, 24'd0, 46'd0, '1, 1'b1, 1'b1,
                                               compound_slot[index], compound_generation[index]));
    end
    settle();
    for (int index = 0; index < 3; index++) begin
      send((index < 2) ? 2 : 3, KIND_LOOKUP, (index < 2) ? 6'(8 + index) : 6'd12,
           lookup_data(64'(700 + 4 * index), 32'd0, 10'd81, 4'd1, CREATE, 1'b0));
      settle();
      expect_record($sformatf("compound %0d CREATE", index),
                    first_beat(CREATE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd81, 64'(700 + 4 * index), 6'(12 + 2 * index), compound_path[index]),
                    second_path(compound_path[index]));
    end
    for (int index = 0; index < 2; index++) begin
      send(2, KIND_FILEID, 6'(8 + index), {128'd0, compound_fileid[index]});
    end
    settle();

    // Start the four commands together from engine 0 on, so the CLOSE
    // responses issue first and the FileId command of the third compound last.
    send(3, KIND_LOOKUP, 6'd13, lookup_data(64'd990, 32'd0, 10'd81, 4'd1, READ, 1'b0));
    settle();
    fork
      send(0, KIND_LOOKUP, 6'd0, lookup_data(64'd701, 32'd0, 10'd81, 4'd1, CLOSE, 1'b0));
      send(1, KIND_LOOKUP, 6'd4, lookup_data(64'd705, 32'd0, 10'd81, 4'd1, CLOSE, 1'b0));
      send(2, KIND_LOOKUP, 6'd10, lookup_data(64'd991, 32'd0, 10'd81, 4'd1, READ, 1'b0));
      send(3, KIND_FILEID, 6'd12, {128'd0, compound_fileid[2]});
    join
    settle();
    for (int index = 0; index < 2; index++) begin
      expect_record($sformatf("compound %0d related CLOSE", index),
                    first_beat(CLOSE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd81, 64'(701 + 4 * index), 6'(12 + 2 * index), compound_path[index]),
                    second_path(compound_path[index]));
    end
    for (int index = 0; index < 3; index++) begin
      send(1, KIND_REQUEST, 6'd5, request_data(19'(720 + index), 10'd80, 4'd1, READ, 24'd16, 46'd32, compound_fileid[index], 1'b0, 1'b0, 9'd0, 4'd0));
      send(2, KIND_LOOKUP, 6'd11, lookup_data(64'(720 + index), 32'd0, 10'd81, 4'd1, READ, 1'b0));
      settle();
      if (index < 2) begin
        expect_record($sformatf("READ after compound %0d closed", index),
                      first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd81, 64'(720 + index), 6'd0, '0),
                      second_fileid(compound_fileid[index], 24'd16, 46'd32));
      end else begin
        expect_record("READ on the open compound",
                      first_beat(READ, 1'b1, 1'b0, 1'b0, 32'd0, 10'd81, 64'(720 + index), 6'(12 + 2 * index), compound_path[index]),
                      second_path(compound_path[index]));
      end
    end

    // A dropped CREATE request returns its parked slot
    // Take every free slot, return three, and send a fourth back with an old
    // generation. Exactly the three must be offered again.
    $display("pairing_tb: path slots returned by dropped CREATE requests");
    idle_cycles = 0;
    while (idle_cycles < 200) begin
      if (free_path_valid) begin
        take_path_slot(offered_slot, offered_generation);
        parked_slots.push_back(offered_slot);
        parked_generations.push_back(offered_generation);
        idle_cycles = 0;
      end else begin
        @(posedge clk);
        #0.1;
        idle_cycles++;
      end
    end
    $display("pairing_tb: %0d free slots taken", parked_slots.size());
    checks++;
    if (parked_slots.size() < 4) begin
      $display("ERROR: only %0d free slots", parked_slots.size());
      errors++;
    end else begin
      for (int index = 0; index < 3; index++) begin
        send(index, KIND_RELEASE, 6'(4 * index), release_data(parked_slots[index], parked_generations[index]));
      end
      send(3, KIND_RELEASE, 6'd12, release_data(parked_slots[3], parked_generations[3] - 4'd1));
      settle();
      returned = 0;
      idle_cycles = 0;
      while (idle_cycles < 200) begin
        if (free_path_valid) begin
          take_path_slot(offered_slot, offered_generation);
          returned++;
          checks++;
          if (offered_slot != parked_slots[0] && offered_slot != parked_slots[1] && offered_slot != parked_slots[2]) begin
            $display("ERROR: slot %0d offered, which was not returned", offered_slot);
            errors++;
          end
          for (int index = 0; index < 3; index++) begin
            if (offered_slot == parked_slots[index] && offered_generation != parked_generations[index] + 4'd2) begin
              $display("ERROR: slot %0d offered at generation %0d, expected %0d", offered_slot, offered_generation,
                       parked_generations[index] + 4'd2);
              errors++;
            end
          end
          idle_cycles = 0;
        end else begin
          @(posedge clk);
          #0.1;
          idle_cycles++;
        end
      end
      expect_count("returned slots offered again", returned, 3);

      // A dropped CREATE response returns the slot that its lookup noted
      // The release follows the lookup on the same link at once, so it must
      // wait for the note. The slot keeps its generation, and a release on a
      // tag whose lookup paired no CREATE returns nothing.
      $display("pairing_tb: path slot returned by a dropped CREATE response");
      path = utf16_path(7, 11);
      send(0, KIND_CREATE, 6'd1, request_data(19'd900, 10'd90, 4'd2, CREATE, 24'd14, 46'd0, '0, 1'b0, 1'b1, parked_slots[4], parked_generations[4]));
      send(0, KIND_PATH, 6'd1, path[255:0]);
      send(0, KIND_PATH, 6'd1, {128'd0, path[383:256]});
      settle();
      send(2, KIND_LOOKUP, 6'd9, lookup_data(64'd901, 32'd0, 10'd91, 4'd2, CREATE, 1'b0));
      send(1, KIND_LOOKUP, 6'd5, lookup_data(64'd900, 32'd0, 10'd91, 4'd2, CREATE, 1'b0));
      send(1, KIND_RELEASE, 6'd5, '0);
      send(2, KIND_RELEASE, 6'd9, '0);
      settle();
      expect_record("dropped CREATE response", first_beat(CREATE, 1'b1, 1'b0, 1'b0, 32'd0, 10'd91, 64'd900, 6'd14, path), second_path(path));
      returned = 0;
      idle_cycles = 0;
      while (idle_cycles < 200) begin
        if (free_path_valid) begin
          take_path_slot(offered_slot, offered_generation);
          returned++;
          checks++;
          if (offered_slot != parked_slots[4] || offered_generation != parked_generations[4] + 4'd1) begin
            $display("ERROR: slot %0d offered at generation %0d, expected slot %0d at %0d", offered_slot,
                     offered_generation, parked_slots[4], parked_generations[4] + 4'd1);
            errors++;
          end
          idle_cycles = 0;
        end else begin
          @(posedge clk);
          #0.1;
          idle_cycles++;
        end
      end
      expect_count("slots offered after the dropped response", returned, 1);
    end

    // A connection ID reused past the 6-bit flow generation with the first connection's READ still open
    // The bench waits two scrub passes after the step into half 1 before it steps into half 0, so
    // that step is taken and the connection stays open.
    $display("pairing_tb: flow generation round with an open READ of the first connection");
    unpaired = 0;
    records = 0;
    send(0, KIND_REQUEST, 6'd0, request_data(19'd5, 10'd40, 6'd0, READ, 24'd1111, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    for (int generation = 1; generation < 64; generation++) begin
      start_connection(9'd20, 6'(generation));
    end
    send(1, KIND_REQUEST, 6'd4, request_data(19'd6, 10'd40, 6'd63, READ, 24'd3333, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    start_cycle = cycle;
    while (pass_ends < step_pass_ends + 2) begin
      @(posedge clk);
      #0.1;
    end
    $display("pairing_tb: two scrub passes ended %0d cycles after the 64th connection was due", cycle - start_cycle);
    send(2, KIND_LOOKUP, 6'd8, lookup_data(64'd6, 32'd0, 10'd41, 6'd63, READ, 1'b0));
    settle();
    expect_record("READ of the live half after two scrub passes",
                  first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd41, 64'd6, 6'd0, '0), second_fileid(fileid_a, 24'd3333, 46'd0));
    start_connection(9'd20, 6'd0);
    send(2, KIND_LOOKUP, 6'd9, lookup_data(64'd5, 32'd0, 10'd41, 6'd0, READ, 1'b0));
    settle();
    expect_no_beats("response of the 65th connection to the first one's MessageId");
    expect_count("unpaired after the generation round", unpaired, 1);
    send(3, KIND_REQUEST, 6'd12, request_data(19'd5, 10'd40, 6'd0, READ, 24'd2222, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    send(2, KIND_LOOKUP, 6'd10, lookup_data(64'd5, 32'd0, 10'd41, 6'd0, READ, 1'b0));
    settle();
    expect_record("READ of the 65th connection",
                  first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd41, 64'd5, 6'd0, '0), second_fileid(fileid_a, 24'd2222, 46'd0));
    expect_count("records after the generation round", records, 2);

    // A connection that steps into half 0 one pass after its step into half 1
    // The step is refused, so the connection is blocked for two passes. Its new request enters
    // closed, and the scrub closes the request left in half 1, which must not pair when the
    // connection comes back to half 1 after the block.
    $display("pairing_tb: a step back into half 0 before two scrub passes");
    unpaired = 0;
    records = 0;
    start_connection(9'd30, 6'd32);
    send(0, KIND_REQUEST, 6'd0, request_data(19'd7, 10'd60, 6'd32, READ, 24'd4444, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    while (pass_ends < step_pass_ends + 1) begin
      @(posedge clk);
      #0.1;
    end
    start_connection(9'd30, 6'd0);
    send(1, KIND_REQUEST, 6'd4, request_data(19'd8, 10'd60, 6'd0, READ, 24'd5555, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    settle();
    send(2, KIND_LOOKUP, 6'd8, lookup_data(64'd8, 32'd0, 10'd61, 6'd0, READ, 1'b0));
    settle();
    expect_no_beats("response of a blocked connection");
    expect_count("unpaired in the block", unpaired, 1);
    while (pass_ends < step_pass_ends + 2) begin
      @(posedge clk);
      #0.1;
    end
    repeat (4) @(posedge clk);
    #0.1;
    start_connection(9'd30, 6'd32);
    send(2, KIND_LOOKUP, 6'd9, lookup_data(64'd7, 32'd0, 10'd61, 6'd32, READ, 1'b0));
    settle();
    expect_no_beats("response to the request left in half 1 before the block");
    expect_count("unpaired after the block", unpaired, 2);
    send(3, KIND_REQUEST, 6'd12, request_data(19'd9, 10'd60, 6'd32, READ, 24'd6666, 46'd0, fileid_a, 1'b0, 1'b0, 9'd0, 4'd0));
    send(2, KIND_LOOKUP, 6'd10, lookup_data(64'd9, 32'd0, 10'd61, 6'd32, READ, 1'b0));
    settle();
    expect_record("READ after the block",
                  first_beat(READ, 1'b0, 1'b0, 1'b0, 32'd0, 10'd61, 64'd9, 6'd0, '0), second_fileid(fileid_a, 24'd6666, 46'd0));
    expect_count("records after the block", records, 1);

    // Idle at the end
    settle();
    checks++;
    if (!pending_idle) begin
      $display("ERROR: not idle at the end");
      errors++;
    end
    expect_no_beats("end");

    $display("pairing_tb: %0d checks, %0d errors", checks, errors);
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
