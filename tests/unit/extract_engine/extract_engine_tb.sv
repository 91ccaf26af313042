// Extractor engine unit bench

`timescale 1ns / 1ps

module extract_engine_tb;

  localparam int ENGINE_INDEX = 5;
  localparam int RANDOM_ELEMENTS = 1500;
  localparam int PACED_ELEMENTS = 200;
  localparam int PACE_CYCLES = 16;
  localparam int CONTENTION_ELEMENTS = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Engine ports
  logic         start_valid = 1'b0;
  logic [1:0]   start_slot = '0;
  logic [9:0]   start_flow = '0;
  logic [5:0]   start_generation = '0;
  logic [1:0]   start_command = '0;
  logic         start_response = 1'b0;
  logic         start_related = 1'b0;
  logic         start_last = 1'b0;
  logic [8:0]   start_length = '0;
  logic         start_path_valid = 1'b0;
  logic [8:0]   start_path_slot = '0;
  logic [3:0]   start_path_generation = '0;
  logic         copy_valid = 1'b0;
  logic [1:0]   copy_slot = '0;
  logic [3:0]   copy_word = '0;
  logic [127:0] copy_data = '0;
  logic [15:0]  copy_mask = '0;
  logic         copy_header = 1'b0;
  logic         copy_done = 1'b0;
  logic         drop_valid = 1'b0;
  logic [1:0]   drop_slot = '0;
  logic         release_valid;
  logic [1:0]   release_slot;
  logic         command_valid;
  logic         command_ready = 1'b1;
  logic [2:0]   command_kind;
  logic [5:0]   command_tag;
  logic [255:0] command_data;
  logic [9:0]   command_stamp;
  logic [9:0]   order_stamp = '0;

  always @(posedge clk) order_stamp <= order_stamp + 10'd1;
  logic         engine_idle;
  logic [1:0]   bist_fail;

  extract_engine #(
    .ENGINE_INDEX (ENGINE_INDEX)
  ) u_engine (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .start_valid           (start_valid),
    .start_slot            (start_slot),
    .start_flow            (start_flow),
    .start_generation      (start_generation),
    .start_command         (start_command),
    .start_response        (start_response),
    .start_related         (start_related),
    .start_last            (start_last),
    .start_length          (start_length),
    .start_path_valid      (start_path_valid),
    .start_path_slot       (start_path_slot),
    .start_path_generation (start_path_generation),
    .copy_valid            (copy_valid),
    .copy_slot             (copy_slot),
    .copy_word             (copy_word),
    .copy_data             (copy_data),
    .copy_mask             (copy_mask),
    .copy_header           (copy_header),
    .copy_done             (copy_done),
    .park_valid            (1'b0),
    .park_slot             (2'd0),
    .resume_valid          (1'b0),
    .resume_slot           (2'd0),
    .drop_valid            (drop_valid),
    .drop_slot             (drop_slot),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .order_stamp           (order_stamp),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_kind          (command_kind),
    .command_tag           (command_tag),
    .command_data          (command_data),
    .command_stamp         (command_stamp),
    .engine_idle           (engine_idle),
    .bist_sel              (1'b0),
    .bist_rd_en            (1'b0),
    .bist_wr_en            (1'b0),
    .bist_addr             (6'd0),
    .bist_data             (1'b0),
    .bist_cmp              (1'b0),
    .bist_expect           (1'b0),
    .bist_fail             (bist_fail)
  );

  // Scoreboard
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int released = 0;
  int started = 0;
  int lookups_seen = 0;
  int requests_seen = 0;
  int worst_lookup_latency = 0;
  int slot_waits = 0;

  logic [7:0]   element [4][256];
  int           element_length [4];
  bit           slot_used [4];
  bit           slot_started [4];
  bit           slot_drop_planned [4];
  bit           slot_dropped [4];
  int           slot_position [4];
  int           slot_pause [4];
  int           slot_drop_at [4];
  bit           slot_header_written [4];
  bit           slot_response [4];
  int           slot_header_cycle [4];
  int           slot_start_order [4];
  logic [258:0] expected [4][$];
  int           lookup_order [$];
  int           create_beats_left = 0;
  int           create_tag = 0;
  logic [34:0]  expected_fields [4];
  bit           pacing = 1'b0;
  bit           hold_headers = 1'b0;
  int           header_hold [4];
  int           lookups_at_three = 0;
  int           lookups_behind_older = 0;
  bit           slot_behind_older [4];
  int           paths_empty = 0;
  int           paths_cut = 0;
  int           paths_full = 0;
  int           related_all_ones = 0;
  int           lengths_saturated = 0;
  int           path_returns = 0;
  int           response_returns = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] element_bytes(int slot, int first, int count);
    logic [63:0] value = '0;
    for (int i = 0; i < count; i++) begin
      value[8*i +: 8] = element[slot][first + i];
    end
    return value;
  endfunction

  // Build the expected commands of one element from its bytes
  task automatic expect_commands(int slot, logic [1:0] command, bit response, bit related, bit last,
                                 logic [9:0] flow, logic [5:0] generation, logic [13:0] path_info,
                                 bit header_part);
    logic [255:0] beat;
    logic [63:0]  message_id;
    logic [31:0]  status;
    logic [31:0]  length;
    logic [63:0]  offset;
    logic [127:0] file_id;
    int           name_offset;
    int           name_length;
    int           path_length;

    message_id = element_bytes(slot, 24, 8);
    status = 32'(element_bytes(slot, 8, 4));

    if (response) begin
      if (header_part) begin
        beat = '0;
        beat[63:0] = message_id;
        beat[95:64] = status;
        beat[105:96] = flow;
        beat[109:106] = generation[3:0];
        beat[116:115] = generation[5:4];
        beat[111:110] = command;
        beat[112] = element[slot][16][1];
        beat[113] = last;
        beat[114] = related;
        expected[slot].push_back({3'd0, beat});
      end
      if (!header_part && command == 2'd0 && status == 32'd0) begin
        beat = '0;
        beat[63:0] = element_bytes(slot, 128, 8);
        beat[127:64] = element_bytes(slot, 136, 8);
        expected[slot].push_back({3'd1, beat});
      end
      return;
    end

    if (header_part) begin
      return;
    end

    beat = '0;
    beat[18:0] = message_id[18:0];
    beat[20:19] = generation[5:4];
    beat[36:27] = flow;
    beat[40:37] = generation[3:0];
    beat[42:41] = command;
    beat[255:242] = {path_info[3:0], path_info[12:4], path_info[13]};

    if (command == 2'd0) begin
      name_offset = int'(element_bytes(slot, 108, 2));
      name_length = int'(element_bytes(slot, 110, 2));
      path_length = (name_length > 48) ? 48 : name_length;
      if (name_offset >= element_length[slot]) begin
        path_length = 0;
      end else if (element_length[slot] - name_offset < path_length) begin
        path_length = element_length[slot] - name_offset;
      end
      beat[48:43] = 6'(path_length);
      if (path_length == 0) begin
        paths_empty++;
      end else if (path_length == 48) begin
        paths_full++;
      end else if (path_length < name_length) begin
        paths_cut++;
      end
      expected[slot].push_back({3'd3, beat});
      beat = '0;
      for (int i = 0; i < 32; i++) begin
        if (i < path_length) begin
          beat[8*i +: 8] = element[slot][name_offset + i];
        end
      end
      expected[slot].push_back({3'd4, beat});
      beat = '0;
      for (int i = 32; i < 48; i++) begin
        if (i < path_length) begin
          beat[8*(i-32) +: 8] = element[slot][name_offset + i];
        end
      end
      expected[slot].push_back({3'd4, beat});
      return;
    end

    if (command == 2'd1) begin
      file_id = {element_bytes(slot, 80, 8), element_bytes(slot, 72, 8)};
    end else begin
      length = 32'(element_bytes(slot, 68, 4));
      offset = element_bytes(slot, 72, 8);
      file_id = {element_bytes(slot, 88, 8), element_bytes(slot, 80, 8)};
      beat[66:43] = (length > 32'hFFFFFF) ? 24'hFFFFFF : length[23:0];
      beat[112:67] = offset[45:0];
    end
    beat[240:113] = file_id;
    beat[241] = related & (file_id == '1);
    if (beat[241]) begin
      related_all_ones++;
    end
    if (beat[66:43] == 24'hFFFFFF) begin
      lengths_saturated++;
    end
    expected[slot].push_back({3'd2, beat});
  endtask

  // Fill a new element with random bytes and chosen fields
  task automatic make_element(int slot, logic [1:0] command, bit response, int length);
    int name_offset;
    int name_length;
    for (int i = 0; i < 256; i++) begin
      element[slot][i] = (i < length) ? 8'($urandom) : 8'd0;
    end
    element_length[slot] = length;

    // Status zero for most CREATE responses
    if (response && $urandom_range(0, 3) != 0) begin
      for (int i = 8; i < 12; i++) begin
        element[slot][i] = 8'd0;
      end
    end

    // FileId of all ones now and then
    if ($urandom_range(0, 3) == 0) begin
      for (int i = 72; i < 96; i++) begin
        element[slot][i] = (i < length) ? 8'hFF : 8'd0;
      end
    end

    // Length above the saturation limit now and then
    if ($urandom_range(0, 1) == 0 && length > 71) begin
      element[slot][71] = 8'd0;
    end

    // Name inside, across or outside the copied bytes
    if (!response && command == 2'd0) begin
      case ($urandom_range(0, 5))
        0: name_offset = 120;
        1: name_offset = $urandom_range(0, 300);
        2: name_offset = $urandom_range(0, 65535);
        default: name_offset = $urandom_range(112, 250);
      endcase
      case ($urandom_range(0, 3))
        0: name_length = $urandom_range(0, 48);
        1: name_length = $urandom_range(0, 65535);
        default: name_length = $urandom_range(0, 100);
      endcase
      if (length > 108) begin
        element[slot][108] = 8'(name_offset);
      end
      if (length > 109) begin
        element[slot][109] = 8'(name_offset >> 8);
      end
      if (length > 110) begin
        element[slot][110] = 8'(name_length);
      end
      if (length > 111) begin
        element[slot][111] = 8'(name_length >> 8);
      end
    end
  endtask

  // Drive one start and plan its copy
  task automatic start_element(int slot, bit paced);
    logic [1:0]  command;
    bit          response;
    bit          related;
    bit          last;
    logic [9:0]  flow;
    logic [5:0]  generation;
    logic [13:0] path_info;
    int          length;

    command = 2'($urandom);
    response = 1'($urandom);
    if (paced && !response) begin
      command = 2'd0;
    end
    related = 1'($urandom);
    last = 1'($urandom);
    flow = 10'($urandom);
    generation = 6'($urandom);
    path_info = 14'($urandom);
    case ($urandom_range(0, 7))
      0: length = $urandom_range(1, 95);
      1: length = 256;
      default: length = $urandom_range(96, 256);
    endcase
    if (paced) begin
      length = $urandom_range(112, 160);
    end

    make_element(slot, command, response, length);

    slot_used[slot] = 1'b1;
    slot_started[slot] = 1'b1;
    slot_dropped[slot] = 1'b0;
    slot_position[slot] = 0;
    slot_pause[slot] = 0;
    slot_header_written[slot] = 1'b0;
    header_hold[slot] = 0;
    slot_response[slot] = response;
    slot_start_order[slot] = started;
    if (response) begin
      lookup_order.push_back(slot);
    end
    slot_drop_planned[slot] = !paced && ($urandom_range(0, 15) == 0);
    slot_drop_at[slot] = $urandom_range(0, length - 1);
    started++;

    start_valid = 1'b1;
    start_slot = 2'(slot);
    start_flow = flow;
    start_generation = generation;
    start_command = command;
    start_response = response;
    start_related = related;
    start_last = last;
    start_length = 9'(length);
    start_path_valid = path_info[13];
    start_path_slot = path_info[12:4];
    start_path_generation = path_info[3:0];

    // Expectations that depend on the drop point are built when the element ends
    expected_fields[slot] = {command, response, related, last, flow, generation, path_info};
  endtask


  task automatic expect_element(int slot, bit header_part);
    logic [1:0]  command;
    bit          response;
    bit          related;
    bit          last;
    logic [9:0]  flow;
    logic [5:0]  generation;
    logic [13:0] path_info;
    {command, response, related, last, flow, generation, path_info} = expected_fields[slot];
    expect_commands(slot, command, response, related, last, flow, generation, path_info,
                    header_part);
  endtask

  // A dropped CREATE hands its path slot back to pairing: a request names the
  // slot, and a response leaves bit 242 clear for pairing to take its own note
  task automatic expect_path_return(int slot);
    logic [1:0]  command;
    bit          response;
    bit          related;
    bit          last;
    logic [9:0]  flow;
    logic [5:0]  generation;
    logic [13:0] path_info;
    {command, response, related, last, flow, generation, path_info} = expected_fields[slot];
    if (command == 2'd0 && !response && path_info[13]) begin
      expected[slot].push_back({3'd5, path_info[3:0], path_info[12:4], 1'b1, 242'd0});
      path_returns++;
    end
    if (command == 2'd0 && response) begin
      expected[slot].push_back({3'd5, path_info[3:0], path_info[12:4], 1'b0, 242'd0});
      response_returns++;
    end
  endtask

  // Drive one copy write of a slot
  task automatic copy_next(int slot);
    int first;
    int stop;
    int header_end;
    first = slot_position[slot];
    stop = (first / 16) * 16 + 16;
    if (stop > element_length[slot]) begin
      stop = element_length[slot];
    end
    if (!pacing && $urandom_range(0, 3) == 0 && stop - first > 1) begin
      stop = $urandom_range(first + 1, stop - 1);
    end
    if (slot_drop_planned[slot] && stop > slot_drop_at[slot] && first < slot_drop_at[slot]) begin
      stop = slot_drop_at[slot];
    end

    copy_valid = 1'b1;
    copy_slot = 2'(slot);
    copy_word = 4'(first / 16);
    copy_mask = '0;
    copy_data = 128'($urandom);
    for (int i = first; i < stop; i++) begin
      copy_mask[i % 16] = 1'b1;
      copy_data[8*(i % 16) +: 8] = element[slot][i];
    end
    header_end = (element_length[slot] < 32) ? element_length[slot] : 32;
    copy_header = (first < header_end) && (stop >= header_end);
    copy_done = (stop == element_length[slot]);
    slot_position[slot] = stop;
    if (copy_header) begin
      slot_header_written[slot] = 1'b1;
      slot_header_cycle[slot] = cycle;
      slot_behind_older[slot] = turns_ahead(slot);
      if (slot_response[slot]) begin
        expect_element(slot, 1'b1);
      end
    end
    if (copy_done) begin
      expect_element(slot, 1'b0);
    end
    if (!pacing && $urandom_range(0, 7) == 0) begin
      slot_pause[slot] = $urandom_range(1, 30);
    end
  endtask

  // Note whether another element holds a turn in the engine ahead of a lookup
  // Every element takes its turn at its start. A request keeps it until its
  // decode leaves, and a response until its lookup leaves, with a second turn
  // for the FileId of a CREATE response from its last copy write. A lookup
  // waits behind every turn taken before its start, so only a lookup with none
  // ahead is held to the three-cycle bound.
  function automatic bit turns_ahead(int slot);
    for (int k = 0; k < 4; k++) begin
      if (k != slot && slot_used[k] && !slot_dropped[k]) begin
        if (!slot_response[k] && slot_position[k] < element_length[k]) return 1'b1;
        if (slot_response[k] && !slot_header_written[k] && slot_start_order[k] < slot_start_order[slot]) return 1'b1;
        foreach (expected[k][i]) begin
          if (expected[k][i][258:256] != 3'd5) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Check every command taken
  always @(posedge clk) begin
    int           slot;
    logic [258:0] head;
    int           latency;
    if (!rst && command_valid && command_ready) begin
      slot = int'(command_tag[1:0]);
      checks++;
      if (command_tag[5:2] != 4'(ENGINE_INDEX)) begin
        $error("tag %0d does not name engine %0d", command_tag, ENGINE_INDEX);
        errors++;
      end
      if (create_beats_left > 0) begin
        if (command_kind != 3'd4 || int'(command_tag) != create_tag) begin
          $error("CREATE beats of tag %0d were split by kind %0d tag %0d", create_tag, command_kind, command_tag);
          errors++;
        end
        create_beats_left--;
      end
      if (command_kind == 3'd3) begin
        create_beats_left = 2;
        create_tag = int'(command_tag);
      end
      if (expected[slot].size() == 0) begin
        $error("slot %0d sent kind %0d with nothing expected", slot, command_kind);
        errors++;
      end else begin
        head = expected[slot].pop_front();
        if (head[258:256] != command_kind || head[255:0] != command_data) begin
          $error("slot %0d kind %0d data %h, expected kind %0d data %h",
                 slot, command_kind, command_data, head[258:256], head[255:0]);
          errors++;
        end
      end
      if (command_kind == 3'd0) begin
        lookups_seen++;
        latency = cycle - slot_header_cycle[slot];
        if (slot_behind_older[slot]) begin
          lookups_behind_older++;
        end else begin
          if (latency == 3) begin
            lookups_at_three++;
          end
          if (latency > worst_lookup_latency) begin
            worst_lookup_latency = latency;
          end
        end
        if (lookup_order.size() == 0 || lookup_order[0] != slot) begin
          $error("lookup of slot %0d left out of start order", slot);
          errors++;
        end else begin
          void'(lookup_order.pop_front());
        end
      end else begin
        requests_seen++;
      end
    end
  end

  // Check releases
  always @(posedge clk) begin
    int slot;
    if (!rst && release_valid) begin
      slot = int'(release_slot);
      checks++;
      if (!slot_used[slot]) begin
        $error("slot %0d released while free", slot);
        errors++;
      end else if (expected[slot].size() != 0) begin
        $error("slot %0d released with %0d commands still expected", slot, expected[slot].size());
        errors++;
      end else if (!slot_dropped[slot] && slot_position[slot] != element_length[slot]) begin
        $error("slot %0d released before its copy ended", slot);
        errors++;
      end
      slot_used[slot] <= 1'b0;
      released++;
    end
  end

  // Hold a response header until a CREATE request's first beat is on the link
  function automatic bit header_held(int slot);
    int header_end;
    int word_end;
    if (!hold_headers || !slot_response[slot] || slot_header_written[slot]) begin
      return 1'b0;
    end
    header_end = (element_length[slot] < 32) ? element_length[slot] : 32;
    word_end = (slot_position[slot] / 16) * 16 + 16;
    if (word_end < header_end || (command_valid && command_kind == 3'd3) || header_hold[slot] >= 40) begin
      return 1'b0;
    end
    header_hold[slot]++;
    return 1'b1;
  endfunction

  // Drive copies of the open slots, one write a cycle
  task automatic drive_cycle(bit allow_start, bit paced, output bit did_start);
    int candidates [$];
    int pick;
    int free_slot;
    did_start = 1'b0;
    start_valid = 1'b0;
    copy_valid = 1'b0;
    copy_header = 1'b0;
    copy_done = 1'b0;
    drop_valid = 1'b0;

    for (int k = 0; k < 4; k++) begin
      if (slot_pause[k] > 0) begin
        slot_pause[k]--;
      end
    end

    // Drop a slot that has stopped at its drop point
    for (int k = 0; k < 4; k++) begin
      if (slot_used[k] && slot_started[k] && slot_drop_planned[k] && !slot_dropped[k]
          && slot_position[k] == slot_drop_at[k] && slot_pause[k] == 0 && !drop_valid) begin
        drop_valid = 1'b1;
        drop_slot = 2'(k);
        slot_dropped[k] = 1'b1;
        slot_started[k] = 1'b0;
        expect_path_return(k);
        if (slot_response[k] && !slot_header_written[k]) begin
          foreach (lookup_order[i]) begin
            if (lookup_order[i] == k) begin
              lookup_order.delete(i);
              break;
            end
          end
        end
      end
    end

    // Start a new element
    free_slot = -1;
    for (int k = 0; k < 4; k++) begin
      if (!slot_used[k] && free_slot < 0) begin
        free_slot = k;
      end
    end
    if (allow_start && free_slot >= 0) begin
      start_element(free_slot, paced);
      did_start = 1'b1;
    end

    // Copy one word of an open element
    for (int k = 0; k < 4; k++) begin
      if (slot_used[k] && slot_started[k] && slot_pause[k] == 0 && !(drop_valid && drop_slot == 2'(k))
          && slot_position[k] < element_length[k]
          && !(slot_drop_planned[k] && slot_position[k] == slot_drop_at[k])
          && !header_held(k)) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() > 0 && (paced || $urandom_range(0, 4) != 0)) begin
      pick = candidates[$urandom_range(0, candidates.size() - 1)];
      copy_next(pick);
      if (slot_position[pick] == element_length[pick]) begin
        slot_started[pick] = 1'b0;
      end
    end
  endtask

  initial begin
    bit did_start;
    int since_start;

    // Reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (engine_idle !== 1'b1) begin
      $error("engine not idle after reset");
      errors++;
    end
    if ($isunknown({command_valid, command_kind, command_tag, release_valid, release_slot, bist_fail})) begin
      $error("control outputs unknown after reset");
      errors++;
    end

    // Random traffic with random back-pressure
    $display("extract_engine_tb: %0d random elements", RANDOM_ELEMENTS);
    while (started < RANDOM_ELEMENTS) begin
      @(negedge clk);
      command_ready = ($urandom_range(0, 3) != 0);
      drive_cycle($urandom_range(0, 5) == 0, 1'b0, did_start);
    end
    while (slot_used[0] || slot_used[1] || slot_used[2] || slot_used[3]) begin
      @(negedge clk);
      command_ready = ($urandom_range(0, 3) != 0);
      drive_cycle(1'b0, 1'b0, did_start);
    end
    $display("extract_engine_tb: random phase done, %0d commands checked, %0d releases", checks, released);

    // Responses and CREATE requests every 16 cycles with the link always ready
    $display("extract_engine_tb: %0d paced elements, one every %0d cycles", PACED_ELEMENTS, PACE_CYCLES);
    command_ready = 1'b1;
    pacing = 1'b1;
    worst_lookup_latency = 0;
    since_start = PACE_CYCLES;
    while (started < RANDOM_ELEMENTS + PACED_ELEMENTS) begin
      @(negedge clk);
      drive_cycle(since_start >= PACE_CYCLES, 1'b1, did_start);
      if (since_start >= PACE_CYCLES && !did_start) begin
        slot_waits++;
      end
      since_start = did_start ? 1 : since_start + 1;
    end
    while (slot_used[0] || slot_used[1] || slot_used[2] || slot_used[3]) begin
      @(negedge clk);
      drive_cycle(1'b0, 1'b1, did_start);
    end
    if (slot_waits != 0) begin
      $error("a paced element waited %0d cycles for a free slot", slot_waits);
      errors++;
    end

    if (worst_lookup_latency > 3) begin
      $error("lookup left %0d cycles after its header write", worst_lookup_latency);
      errors++;
    end
    $display("extract_engine_tb: worst paced lookup latency %0d cycles", worst_lookup_latency);

    // Response headers that meet a CREATE request's three beats
    $display("extract_engine_tb: %0d elements with headers held for CREATE beats", CONTENTION_ELEMENTS);
    hold_headers = 1'b1;
    worst_lookup_latency = 0;
    while (started < RANDOM_ELEMENTS + PACED_ELEMENTS + CONTENTION_ELEMENTS) begin
      @(negedge clk);
      drive_cycle($urandom_range(0, 3) == 0, 1'b1, did_start);
    end
    while (slot_used[0] || slot_used[1] || slot_used[2] || slot_used[3]) begin
      @(negedge clk);
      drive_cycle(1'b0, 1'b1, did_start);
    end
    if (worst_lookup_latency > 3) begin
      $error("lookup left %0d cycles after its header write", worst_lookup_latency);
      errors++;
    end
    if (lookups_behind_older == 0) begin
      $error("no lookup waited behind the turn of another element");
      errors++;
    end
    $display("extract_engine_tb: worst held lookup latency %0d cycles, %0d lookups at 3 cycles, %0d behind other turns",
             worst_lookup_latency, lookups_at_three, lookups_behind_older);

    repeat (4) @(negedge clk);
    if (engine_idle !== 1'b1) begin
      $error("engine not idle at the end");
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        $error("slot %0d still expects %0d commands", k, expected[k].size());
        errors++;
      end
    end

    $display("extract_engine_tb: %0d elements, %0d lookups, %0d other commands, %0d releases",
             started, lookups_seen, requests_seen, released);
    $display("extract_engine_tb: paths empty %0d, cut %0d, full %0d; related all-ones FileIds %0d; saturated lengths %0d",
             paths_empty, paths_cut, paths_full, related_all_ones, lengths_saturated);
    $display("extract_engine_tb: %0d path slots of dropped CREATE requests and %0d of responses returned",
             path_returns, response_returns);
    if (path_returns == 0 || response_returns == 0) begin
      $error("no dropped CREATE request held a path slot or no CREATE response was dropped, so a return is untested");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS extract_engine_tb (%0d checks)", checks);
    end else begin
      $display("FAIL extract_engine_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
