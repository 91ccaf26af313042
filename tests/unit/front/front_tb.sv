// Front end unit testbench

`timescale 1ns/1ps

module front_tb;

  parameter int ENGINES = 8;
  localparam int FLOWS = 36;
  localparam int TRAFFIC_FLOWS = 4;
  localparam int SLOTS = 4 * ENGINES;
  localparam int STREAM_MAX = 262144;
  localparam int ELEMENTS_MAX = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reset_n_async = 1'b0;
  logic sweep = 1'b0;
  logic bist_hold = 1'b0;
  logic port_enable = 1'b1;
  logic [7:0] slot_age = 8'd0;
  logic       release_hold = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  always #1 clk = ~clk;

  // Units under test
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic         beat_first;
  logic         beat_last;
  logic [9:0]   beat_flow;
  logic         beat_flow_start;
  logic         beat_flow_end;
  logic [6:0]   beat_address;
  logic [7:0]   beat_stamp;
  logic [7:0]   cycle_stamp;
  logic         counter_clear = 1'b0;
  logic [7:0]   dispatch_latency_worst;
  logic [7:0]   held_beats;
  logic [3:0]   window_beats;
  logic         ingress_empty;
  logic         lane_rd_en [8];
  logic [6:0]   lane_rd_addr [8];
  logic [63:0]  lane_rd_data [8];
  logic         context_valid;
  logic [9:0]   context_flow;
  logic [127:0] context_data;
  logic         context_flow_start;
  logic         context_short_end;
  logic [6:0]   context_hint;
  logic         context_take;
  logic         writeback_valid;
  logic [9:0]   writeback_flow;
  logic [127:0] writeback_data;
  logic         writeback_ready;
  logic         framer_idle;
  logic         framer_sweep_done;
  logic         front_idle;
  logic [7:0]   ingress_fail;
  logic [3:0]   context_fail;

  logic         start_valid [ENGINES];
  logic [1:0]   start_slot [ENGINES];
  logic [9:0]   start_flow [ENGINES];
  logic [5:0]   start_generation [ENGINES];
  logic [1:0]   start_command [ENGINES];
  logic         start_response [ENGINES];
  logic         start_related [ENGINES];
  logic         start_last [ENGINES];
  logic [8:0]   start_length [ENGINES];
  logic         start_path_valid [ENGINES];
  logic [8:0]   start_path_slot [ENGINES];
  logic [3:0]   start_path_generation [ENGINES];
  logic         copy_valid [ENGINES];
  logic [1:0]   copy_slot [ENGINES];
  logic [3:0]   copy_word [ENGINES];
  logic [127:0] copy_data [ENGINES];
  logic [15:0]  copy_mask [ENGINES];
  logic         copy_header [ENGINES];
  logic         copy_done [ENGINES];
  logic         drop_valid [ENGINES];
  logic [1:0]   drop_slot [ENGINES];
  logic         release_valid [ENGINES];
  logic [1:0]   release_slot [ENGINES];

  logic         free_path_valid = 1'b1;
  logic [8:0]   free_path_slot = 9'd0;
  logic [3:0]   free_path_generation = 4'd0;
  logic         free_path_take;

  logic         step_valid;
  logic [8:0]   step_connection;
  logic         step_half;

  logic         count_message;
  logic         count_transform;
  logic         count_framing_error;
  logic         count_slot_skip;
  logic         count_slot_timeout;

  ingress u_ingress (
    .clk (clk), .rst (rst), .port_reset_n (reset_n_async), .sweep (sweep), .bist_hold (bist_hold),
    .port_enable (port_enable),
    .s_axis_tdata (s_axis_tdata), .s_axis_tkeep (s_axis_tkeep), .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser), .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_bytes (beat_bytes), .beat_first (beat_first),
    .beat_last (beat_last), .beat_flow (beat_flow), .beat_flow_start (beat_flow_start),
    .beat_flow_end (beat_flow_end), .beat_address (beat_address),
    .beat_stamp (beat_stamp), .cycle_stamp (cycle_stamp),
    .held_beats (held_beats), .window_beats (window_beats), .ingress_empty (ingress_empty),
    .lane_rd_en (lane_rd_en), .lane_rd_addr (lane_rd_addr), .lane_rd_data (lane_rd_data),
    .bist_sel (1'b0), .bist_rd_en (1'b0), .bist_wr_en (1'b0), .bist_addr (7'd0), .bist_data (1'b0),
    .bist_cmp (1'b0), .bist_expect (1'b0), .bist_fail (ingress_fail)
  );

  framer u_framer (
    .clk (clk), .rst (rst), .sweep (sweep), .framer_sweep_done (framer_sweep_done),
    .read_valid (beat_valid & beat_first), .read_flow (beat_flow), .read_flow_start (beat_flow_start),
    .read_short_end (beat_last & beat_flow_end),
    .context_valid (context_valid), .context_flow (context_flow), .context_data (context_data),
    .context_flow_start (context_flow_start), .context_short_end (context_short_end),
    .context_hint (context_hint), .context_take (context_take),
    .writeback_valid (writeback_valid), .writeback_flow (writeback_flow), .writeback_data (writeback_data),
    .writeback_ready (writeback_ready), .framer_idle (framer_idle),
    .bist_sel (1'b0), .bist_en (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0),
    .bist_cmp (1'b0), .bist_expect (1'b0), .bist_fail (context_fail)
  );

  dispatcher #(.ENGINES (ENGINES)) u_dispatcher (
    .clk (clk), .rst (rst), .sweep (sweep), .slot_age (slot_age),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_bytes (beat_bytes), .beat_first (beat_first),
    .beat_last (beat_last), .beat_flow (beat_flow), .beat_flow_start (beat_flow_start),
    .beat_flow_end (beat_flow_end), .beat_address (beat_address),
    .beat_stamp (beat_stamp), .cycle_stamp (cycle_stamp),
    .held_beats (held_beats), .window_beats (window_beats),
    .lane_rd_en (lane_rd_en), .lane_rd_addr (lane_rd_addr), .lane_rd_data (lane_rd_data),
    .context_valid (context_valid), .context_flow (context_flow), .context_data (context_data),
    .context_flow_start (context_flow_start), .context_short_end (context_short_end),
    .context_hint (context_hint), .context_take (context_take),
    .writeback_valid (writeback_valid), .writeback_flow (writeback_flow), .writeback_data (writeback_data),
    .writeback_ready (writeback_ready),
    .ingress_empty (ingress_empty), .framer_idle (framer_idle), .front_idle (front_idle),
    .start_valid (start_valid), .start_slot (start_slot), .start_flow (start_flow),
    .start_generation (start_generation), .start_command (start_command), .start_response (start_response),
    .start_related (start_related), .start_last (start_last), .start_length (start_length),
    .start_path_valid (start_path_valid), .start_path_slot (start_path_slot),
    .start_path_generation (start_path_generation),
    .copy_valid (copy_valid), .copy_slot (copy_slot), .copy_word (copy_word), .copy_data (copy_data),
    .copy_mask (copy_mask), .copy_header (copy_header), .copy_done (copy_done),
    .order_hold (1'b0),
    .drop_valid (drop_valid), .drop_slot (drop_slot), .release_valid (release_valid),
    .release_slot (release_slot),
    .free_path_valid (free_path_valid), .free_path_slot (free_path_slot),
    .free_path_generation (free_path_generation), .free_path_take (free_path_take),
    .step_valid (step_valid), .step_connection (step_connection),
    .step_half (step_half),
    .count_message (count_message), .count_transform (count_transform),
    .count_framing_error (count_framing_error), .count_slot_skip (count_slot_skip),
    .count_slot_timeout (count_slot_timeout),
    .counter_clear (counter_clear), .dispatch_latency_worst (dispatch_latency_worst)
  );

  // Reference streams and expected elements
  logic [7:0] stream [FLOWS][STREAM_MAX];
  int         stream_length [FLOWS];
  int         stream_sent [FLOWS];

  int         expected_offset [FLOWS][ELEMENTS_MAX];
  int         expected_length [FLOWS][ELEMENTS_MAX];
  int         expected_command [FLOWS][ELEMENTS_MAX];
  int         expected_flags [FLOWS][ELEMENTS_MAX];
  int         expected_last [FLOWS][ELEMENTS_MAX];
  int         expected_count [FLOWS];
  int         expected_started [FLOWS];

  int         messages_expected;
  int         transforms_expected;
  int         errors_expected;

  int         errors = 0;
  int         cycle = 0;
  int         completed = 0;
  int         messages_seen = 0;
  int         transforms_seen = 0;
  int         framing_seen = 0;
  int         skips_seen = 0;
  int         timeouts_seen = 0;
  int         stall_cycles = 0;
  int         valid_cycles = 0;
  int         first_copy_cycle = -1;
  int         first_start_cycle = -1;
  int         paths_taken = 0;
  logic [31:0] random_state = 32'h1234_5678;

  always @(posedge clk) cycle <= cycle + 1;

  // Note the first element start for the latency monitor
  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (start_valid[e] && first_start_cycle < 0) begin
        first_start_cycle = cycle;
      end
    end
  end

  function automatic logic [7:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7:0];
  endfunction

  // Element under construction
  logic [7:0] compound [8192];
  int         compound_length;
  int         compound_starts [16];
  int         compound_elements;

  task automatic begin_message();
    compound_length = 0;
    compound_elements = 0;
  endtask

  task automatic add_element(input int command, input int flags, input int body);
    int start;
    start = compound_length;
    // Pad the previous element to eight bytes
    while (compound_length % 8 != 0) begin
      compound[compound_length] = 8'h00;
      compound_length++;
    end
    start = compound_length;
    compound_starts[compound_elements] = start;
    compound_elements++;
    for (int i = 0; i < 64; i++) begin
      compound[start + i] = next_random();
    end
    compound[start + 0] = 8'hFE;
    compound[start + 1] = 8'h53;
    compound[start + 2] = 8'h4D;
    compound[start + 3] = 8'h42;
    compound[start + 4] = 8'd64;
    compound[start + 5] = 8'd0;
    compound[start + 12] = 8'(command);
    compound[start + 13] = 8'(command >> 8);
    compound[start + 16] = 8'(flags);
    compound[start + 17] = 8'd0;
    compound[start + 18] = 8'd0;
    compound[start + 19] = 8'd0;
    for (int i = 20; i < 24; i++) begin
      compound[start + i] = 8'd0;
    end
    compound_length = start + 64;
    for (int i = 0; i < body; i++) begin
      compound[compound_length] = next_random();
      compound_length++;
    end
  endtask

  task automatic end_message(input int flow);
    int base;
    int next_offset;
    int length;
    int element_end;
    // Link the compound
    for (int e = 0; e < compound_elements - 1; e++) begin
      next_offset = compound_starts[e + 1] - compound_starts[e];
      compound[compound_starts[e] + 20] = 8'(next_offset);
      compound[compound_starts[e] + 21] = 8'(next_offset >> 8);
    end
    base = stream_length[flow];
    stream[flow][base + 0] = 8'h00;
    stream[flow][base + 1] = 8'(compound_length >> 16);
    stream[flow][base + 2] = 8'(compound_length >> 8);
    stream[flow][base + 3] = 8'(compound_length);
    for (int i = 0; i < compound_length; i++) begin
      stream[flow][base + 4 + i] = compound[i];
    end
    stream_length[flow] = base + 4 + compound_length;
    messages_expected += compound_elements;
    for (int e = 0; e < compound_elements; e++) begin
      int command;
      element_end = (e == compound_elements - 1) ? compound_length : compound_starts[e + 1];
      length = element_end - compound_starts[e];
      command = compound[compound_starts[e] + 12];
      if (command == 5 || command == 6 || command == 8 || command == 9) begin
        int n;
        n = expected_count[flow];
        expected_offset[flow][n] = base + 4 + compound_starts[e];
        expected_length[flow][n] = (length > 256) ? 256 : length;
        expected_command[flow][n] = (command == 5) ? 0 : (command == 6) ? 1 : (command == 8) ? 2 : 3;
        expected_flags[flow][n] = compound[compound_starts[e] + 16];
        expected_last[flow][n] = (e == compound_elements - 1);
        expected_count[flow] = n + 1;
      end
    end
  endtask

  task automatic add_raw(input int flow, input int nb_type, input int length, input logic [7:0] first);
    int base;
    base = stream_length[flow];
    stream[flow][base + 0] = 8'(nb_type);
    stream[flow][base + 1] = 8'(length >> 16);
    stream[flow][base + 2] = 8'(length >> 8);
    stream[flow][base + 3] = 8'(length);
    for (int i = 0; i < length; i++) begin
      stream[flow][base + 4 + i] = next_random();
    end
    if (length > 0) begin
      stream[flow][base + 4] = first;
    end
    if (length > 3) begin
      stream[flow][base + 5] = 8'h53;
      stream[flow][base + 6] = 8'h4D;
      stream[flow][base + 7] = 8'h42;
    end
    stream_length[flow] = base + 4 + length;
  endtask

  bit back_to_back = 0;

  // A 400GbE port carries at most one segment every 2.37 cycles, here in hundredths of a cycle
  localparam int SEGMENT_PERIOD_HUNDREDTHS = 237;

  bit     port_bound = 0;
  longint line_time = 0;

  // Stream driver, changing inputs on the falling edge. Back to back, the next segment's first
  // beat follows the last one in the next cycle, or at the port's bound when that comes later.
  task automatic send_segment(input int flow, input int length, input logic flow_start, input logic flow_end);
    int sent;
    int beat_bytes_now;
    sent = 0;

    // Hold the segment until the line has delivered it, and restart the line when it idled
    if (port_bound) begin
      line_time += SEGMENT_PERIOD_HUNDREDTHS;
      if (cycle > (line_time + 99) / 100) begin
        line_time = 100 * cycle;
      end
      while (cycle < (line_time + 99) / 100) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        @(posedge clk);
      end
    end
    do begin
      @(negedge clk);
      beat_bytes_now = (length - sent > 64) ? 64 : length - sent;
      s_axis_tdata = '0;
      s_axis_tkeep = '0;
      for (int i = 0; i < beat_bytes_now; i++) begin
        s_axis_tdata[8*i +: 8] = stream[flow][stream_sent[flow] + sent + i];
        s_axis_tkeep[i] = 1'b1;
      end
      s_axis_tlast = (sent + beat_bytes_now >= length);
      s_axis_tuser = {4'd0, flow_end, flow_start, 10'(flow)};
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
      sent += beat_bytes_now;
    end while (sent < length);
    if (!back_to_back) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
    stream_sent[flow] += length;
  endtask

  // Engine models: slot contents, write order and releases
  logic [7:0] slot_bytes [ENGINES][4][256];
  int         slot_next [ENGINES][4];
  int         slot_flow [ENGINES][4];
  int         slot_index [ENGINES][4];
  logic       slot_busy [ENGINES][4];
  logic       slot_header [ENGINES][4];
  int         release_countdown [ENGINES][4];

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      release_valid[e] <= 1'b0;
      // Ignore the ports in reset, because their first cycle shows the units' random start state
      if (rst) begin
        continue;
      end
      // Hold every release while the engines are told to wait, as for a stalled record port
      for (int k = 0; k < 4 && !release_hold; k++) begin
        if (release_countdown[e][k] == 1) begin
          release_valid[e] <= 1'b1;
          release_slot[e] <= 2'(k);
          slot_busy[e][k] = 1'b0;
        end
        if (release_countdown[e][k] > 0) begin
          release_countdown[e][k]--;
        end
      end

      if (start_valid[e]) begin
        int flow;
        int n;
        flow = int'(start_flow[e]);
        n = expected_started[flow];
        if (slot_busy[e][start_slot[e]]) begin
          $display("ERROR start into busy slot %0d.%0d", e, start_slot[e]);
          errors++;
        end
        slot_busy[e][start_slot[e]] = 1'b1;
        slot_next[e][start_slot[e]] = 0;
        slot_flow[e][start_slot[e]] = flow;
        slot_index[e][start_slot[e]] = n;
        slot_header[e][start_slot[e]] = 1'b0;
        expected_started[flow] = n + 1;
        if (n >= expected_count[flow]) begin
          $display("ERROR unexpected start on flow %0d", flow);
          errors++;
        end else if (int'(start_length[e]) != expected_length[flow][n]
                     || int'(start_command[e]) != expected_command[flow][n]
                     || start_response[e] != expected_flags[flow][n][0]
                     || start_related[e] != expected_flags[flow][n][2]
                     || int'(start_last[e]) != expected_last[flow][n]) begin
          $display("ERROR start fields flow %0d element %0d: length %0d/%0d command %0d/%0d last %0d/%0d",
                   flow, n, start_length[e], expected_length[flow][n], start_command[e],
                   expected_command[flow][n], start_last[e], expected_last[flow][n]);
          errors++;
        end
      end

      if (copy_valid[e]) begin
        int k;
        int flow;
        int n;
        k = int'(copy_slot[e]);
        flow = slot_flow[e][k];
        n = slot_index[e][k];
        if (!slot_busy[e][k]) begin
          $display("ERROR copy into idle slot %0d.%0d", e, k);
          errors++;
        end
        if (first_copy_cycle < 0) begin
          first_copy_cycle = cycle;
        end
        for (int j = 0; j < 16; j++) begin
          if (copy_mask[e][j]) begin
            int position;
            position = 16 * int'(copy_word[e]) + j;
            if (position != slot_next[e][k]) begin
              $display("ERROR slot %0d.%0d byte %0d written out of order (next %0d)", e, k, position,
                       slot_next[e][k]);
              errors++;
            end
            slot_next[e][k] = position + 1;
            slot_bytes[e][k][position] = copy_data[e][8*j +: 8];
          end
        end
        if (copy_header[e]) begin
          if (slot_next[e][k] < ((expected_length[flow][n] < 32) ? expected_length[flow][n] : 32)) begin
            $display("ERROR header flag early on slot %0d.%0d", e, k);
            errors++;
          end
          slot_header[e][k] = 1'b1;
        end
        if (copy_done[e]) begin
          if (!slot_header[e][k]) begin
            $display("ERROR done before header on slot %0d.%0d", e, k);
            errors++;
          end
          if (slot_next[e][k] != expected_length[flow][n]) begin
            $display("ERROR slot %0d.%0d done at %0d of %0d bytes", e, k, slot_next[e][k],
                     expected_length[flow][n]);
            errors++;
          end
          for (int i = 0; i < expected_length[flow][n]; i++) begin
            if (slot_bytes[e][k][i] != stream[flow][expected_offset[flow][n] + i]) begin
              $display("ERROR flow %0d element %0d byte %0d: %02x, expected %02x", flow, n, i,
                       slot_bytes[e][k][i], stream[flow][expected_offset[flow][n] + i]);
              errors++;
              break;
            end
          end
          completed++;
          release_countdown[e][k] = 3;
        end
      end

      if (drop_valid[e]) begin
        release_countdown[e][drop_slot[e]] = 2;
      end
    end

    // Check the registered extract position against the state
    if (u_dispatcher.phase == 2'd0 && u_dispatcher.walk_go && u_dispatcher.walk_event
        && (u_dispatcher.extract_offset != u_dispatcher.walk_vstart[5:0]
            || u_dispatcher.extract_previous != u_dispatcher.walk_vstart[25])) begin
      $display("ERROR extract position %0d/%0d, state gives %0d/%0d", u_dispatcher.extract_offset,
               u_dispatcher.extract_previous, u_dispatcher.walk_vstart[5:0], u_dispatcher.walk_vstart[25]);
      errors++;
    end

    // Check the shifter's copies of the extract position
    for (int i = 0; i < 8; i++) begin
      if (!rst && u_dispatcher.offset_copy[i] != u_dispatcher.vstart_offset) begin
        $display("ERROR extract position copy %0d is %0d, not %0d", i, u_dispatcher.offset_copy[i],
                 u_dispatcher.vstart_offset);
        errors++;
      end
    end

    // Check the ring's copies of the walker's beat
    for (int k = 0; k < $size(u_dispatcher.ring_position, 1); k++) begin
      for (int part = 0; part < 4; part++) begin
        if (!rst && u_dispatcher.ring_position[k][part] != 3'(u_dispatcher.walker_beat[2:0] + 3'(k) - 3'd1)) begin
          $display("ERROR ring position %0d.%0d is %0d with the walker at beat %0d", k, part,
                   u_dispatcher.ring_position[k][part], u_dispatcher.walker_beat);
          errors++;
        end
      end
    end

    if (free_path_take && !rst) begin
      free_path_slot <= free_path_slot + 9'd1;
      paths_taken++;
    end
    messages_seen += int'(count_message);
    transforms_seen += int'(count_transform);
    framing_seen += int'(count_framing_error);
    skips_seen += int'(count_slot_skip);
    timeouts_seen += int'(count_slot_timeout);
    if (s_axis_tvalid) begin
      valid_cycles++;
      if (!s_axis_tready) begin
        stall_cycles++;
      end
    end
  end

  task automatic reset_block();
    @(negedge clk);
    rst = 1'b1;
    reset_n_async = 1'b0;
    repeat (4) @(negedge clk);
    reset_n_async = 1'b1;
    rst = 1'b0;
    sweep = 1'b1;
    wait (framer_sweep_done);
    @(negedge clk);
    sweep = 1'b0;
    @(negedge clk);
    for (int f = 0; f < FLOWS; f++) begin
      stream_length[f] = 0;
      stream_sent[f] = 0;
      expected_count[f] = 0;
      expected_started[f] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < 4; k++) begin
        slot_busy[e][k] = 1'b0;
        release_countdown[e][k] = 0;
      end
    end
    messages_expected = 0;
    transforms_expected = 0;
    errors_expected = 0;
    completed = 0;
    messages_seen = 0;
    transforms_seen = 0;
    framing_seen = 0;
    skips_seen = 0;
    timeouts_seen = 0;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = front_idle ? quiet + 1 : 0;
    end
  endtask

  task automatic check_counts(input string name, input int elements);
    int started;
    started = 0;
    for (int f = 0; f < FLOWS; f++) begin
      started += expected_started[f];
    end
    if (completed != elements || started != elements) begin
      $display("ERROR %s: %0d elements completed and %0d started of %0d", name, completed, started, elements);
      errors++;
    end
    if (skips_seen != 0 || timeouts_seen != 0) begin
      $display("front_tb: %s: %0d messages skipped for want of a slot, %0d slots dropped by age", name,
               skips_seen, timeouts_seen);
    end
    if (messages_seen != messages_expected) begin
      $display("ERROR %s: message count %0d, expected %0d", name, messages_seen, messages_expected);
      errors++;
    end
  endtask

  // Track the held-beat count for the lag run
  int held_peak = 0;

  always @(posedge clk) begin
    if (!rst && int'(held_beats) > held_peak) begin
      held_peak <= int'(held_beats);
    end
  end

  // Header spacing of the long and spacing runs, which +spacing=N widens
  int header_spacing = (16 + ENGINES - 1) / ENGINES;

  // One flow of READ responses at the header spacing in back-to-back segments of one size, or with
  // size 0 of sizes drawn from 384 to 9,000 bytes, no faster than the port's segment bound
  task automatic long_run(input int size, input int messages, input bit rate);
    int spacing;
    string label;
    spacing = header_spacing;
    label = (size > 0) ? $sformatf("%0d-byte", size) : "random-size";
    $display("front_tb: %0d sustained %0d-byte responses in back-to-back %s segments", messages, 64 * spacing,
             label);
    reset_block();
    for (int m = 0; m < messages; m++) begin
      begin_message();
      add_element(8, 1, 64 * spacing - 68);
      end_message(0);
    end
    stall_cycles = 0;
    valid_cycles = 0;
    back_to_back = 1;
    port_bound = 1;
    line_time = 100 * cycle;
    while (stream_sent[0] < stream_length[0]) begin
      int length;
      int limit;
      limit = (size > 0) ? size : 384 + int'({next_random(), next_random()}) % (9000 - 384 + 1);
      length = stream_length[0] - stream_sent[0];
      if (length > limit) begin
        length = limit;
      end
      send_segment(0, length, stream_sent[0] == 0, 1'b0);
    end
    back_to_back = 0;
    port_bound = 0;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    drain();
    check_counts($sformatf("long %s", label), messages);
    $display("front_tb: %s segments: %0d stall cycles in %0d valid cycles", label, stall_cycles, valid_cycles);
    if (rate && stall_cycles != 0) begin
      $display("ERROR the port stalled in %0d cycles at the specified rate", stall_cycles);
      errors++;
    end
  endtask

  // Steps into a generation half sent to pairing, by half
  int steps [2] = '{0, 0};
  int step_strangers = 0;
  int step_base [2];
  bit step_watch = 0;

  always @(posedge clk) begin
    if (!rst && step_valid) begin
      steps[step_half] <= steps[step_half] + 1;
      if (step_watch && (step_connection != 9'd10)) begin
        step_strangers <= step_strangers + 1;
      end
    end
  end

  task automatic expect_steps(input string name, input int low, input int high);
    int got_low;
    int got_high;
    got_low = steps[0] - step_base[0];
    got_high = steps[1] - step_base[1];
    if (got_low != low || got_high != high || step_strangers != 0) begin
      $display("ERROR %s: %0d steps into half 0 and %0d into half 1 (%0d of other connections), expected %0d and %0d",
               name, got_low, got_high, step_strangers, low, high);
      errors++;
    end
  endtask

  task automatic connection_start();
    send_segment(20, 0, 1'b1, 1'b0);
    send_segment(21, 0, 1'b1, 1'b0);
  endtask

  task automatic connection_end();
    send_segment(20, 0, 1'b0, 1'b1);
    send_segment(21, 0, 1'b0, 1'b1);
  endtask

  int total;
  int seed;
  int flow_rotate = 0;
  string only = "";

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      release_valid[e] = 1'b0;
      release_slot[e] = 2'd0;
    end

    // Take the random seed, the flow order and one test by name from the command line
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed == 0) ? 32'h1234_5678 : 32'(seed);
      flow_rotate = seed % TRAFFIC_FLOWS;
      $display("front_tb: seed %0d, flow order from %0d", seed, flow_rotate);
    end
    void'($value$plusargs("only=%s", only));
    if ($value$plusargs("spacing=%d", header_spacing)) begin
      $display("front_tb: header spacing of the long and spacing runs set to %0d cycles", header_spacing);
    end

    // Compound in one segment
    if (only == "" || only == "compound") begin
      $display("front_tb: compound in one segment");
      reset_block();
      begin_message();
      add_element(5, 0, 120);
      add_element(8, 4, 49);
      add_element(6, 4, 24);
      end_message(0);
      begin_message();
      add_element(8, 1, 300);
      end_message(0);
      first_copy_cycle = -1;
      first_start_cycle = -1;
      total = cycle;
      fork
        send_segment(0, stream_length[0], 1'b1, 1'b0);
        begin
          @(posedge clk iff (s_axis_tvalid && s_axis_tready));
          total = cycle;
        end
      join
      drain();
      check_counts("compound", 4);
      if (paths_taken != 1) begin
        $display("ERROR one path slot expected for the CREATE request, %0d taken", paths_taken);
        errors++;
      end
      $display("front_tb: first copy write %0d cycles after the first beat", first_copy_cycle - total);
      if (first_copy_cycle - total > 6) begin
        $display("ERROR dispatch latency %0d cycles", first_copy_cycle - total);
        errors++;
      end
      $display("front_tb: latency monitor reads %0d, first start %0d cycles after the first beat",
               dispatch_latency_worst, first_start_cycle - total);
      if (int'(dispatch_latency_worst) != first_start_cycle - total || dispatch_latency_worst > 8'd6) begin
        $display("ERROR latency monitor reads %0d", dispatch_latency_worst);
        errors++;
      end
      @(negedge clk);
      counter_clear = 1'b1;
      @(negedge clk);
      counter_clear = 1'b0;
      if (dispatch_latency_worst != 8'd0) begin
        $display("ERROR latency monitor not cleared");
        errors++;
      end
    end

    // Every split point of a stream, two flows interleaved
    if (only == "" || only == "cuts") begin
      $display("front_tb: segment cuts at every offset");
      for (int cut = 1; cut < 200; cut += 1) begin
        reset_block();
        for (int f = 0; f < 2; f++) begin
          begin_message();
          add_element(9, 0, 100);
          end_message(f);
          begin_message();
          add_element(5, 0, 40);
          add_element(8, 4, 16);
          end_message(f);
          begin_message();
          add_element(6, 1, 24);
          end_message(f);
        end
        send_segment(0, cut, 1'b1, 1'b0);
        send_segment(1, cut + 7, 1'b1, 1'b0);
        send_segment(0, stream_length[0] - cut, 1'b0, 1'b0);
        send_segment(1, stream_length[1] - cut - 7, 1'b0, 1'b0);
        drain();
        check_counts($sformatf("cut %0d", cut), 8);
        if (errors > 20) begin
          break;
        end
      end
    end

    // Transforms, other NetBIOS types and bad NextCommand
    if (only == "" || only == "skipped") begin
      $display("front_tb: skipped messages");
      reset_block();
      add_raw(0, 8'h85, 0, 8'h00);
      add_raw(0, 0, 90, 8'hFD);
      add_raw(0, 0, 70, 8'h12);
      begin_message();
      add_element(8, 0, 10);
      end_message(0);
      send_segment(0, stream_length[0], 1'b1, 1'b0);
      drain();
      check_counts("skipped", 1);
      if (transforms_seen != 1 || framing_seen != 1) begin
        $display("ERROR transform %0d and framing error %0d counts", transforms_seen, framing_seen);
        errors++;
      end
    end

    // Waiting copies dropped by age and by the flow's end
    if (only == "" || only == "drops") begin
      $display("front_tb: slot drops by age and flow end");
      reset_block();
      slot_age = 8'd1;
      begin_message();
      add_element(8, 0, 200);
      end_message(0);
      begin_message();
      add_element(9, 0, 40);
      end_message(0);
      begin_message();
      add_element(5, 0, 100);
      end_message(1);
      send_segment(0, 100, 1'b1, 1'b0);
      send_segment(1, 50, 1'b1, 1'b0);
      repeat (2200) @(posedge clk);
      if (timeouts_seen != 2) begin
        $display("ERROR %0d slots dropped by age, expected 2", timeouts_seen);
        errors++;
      end
      send_segment(0, stream_length[0] - 100, 1'b0, 1'b0);
      slot_age = 8'd0;
      begin_message();
      add_element(8, 0, 100);
      end_message(1);
      send_segment(1, 178, 1'b0, 1'b0);
      send_segment(1, 0, 1'b0, 1'b1);
      drain();
      if (timeouts_seen != 3 || completed != 1) begin
        $display("ERROR drops: %0d timeouts and %0d completed, expected 3 and 1", timeouts_seen, completed);
        errors++;
      end
    end

    // Sustained 128-byte READ responses at 64 bytes a cycle
    if (only == "" || only == "sustained") begin
      $display("front_tb: sustained 128-byte responses");
      reset_block();
      for (int f = 0; f < TRAFFIC_FLOWS; f++) begin
        for (int m = 0; m < 150; m++) begin
          begin_message();
          add_element(8, 1, 64);
          end_message(f);
        end
      end
      stall_cycles = 0;
      valid_cycles = 0;
      for (int round = 0; round < 15; round++) begin
        for (int f = 0; f < TRAFFIC_FLOWS; f++) begin
          int length;
          length = (round == 14) ? stream_length[f] - stream_sent[f] : 1320;
          send_segment(f, length, round == 0, 1'b0);
        end
      end
      drain();
      check_counts("sustained", 4 * 150);
      $display("front_tb: %0d stall cycles in %0d valid cycles", stall_cycles, valid_cycles);
      if (stall_cycles != 0) begin
        $display("ERROR the port stalled at the specified rate");
        errors++;
      end
    end

    // Mixed sizes, headers at least 128 bytes apart
    if (only == "" || only == "mixed") begin
      $display("front_tb: sustained mixed sizes");
      reset_block();
      for (int f = 0; f < TRAFFIC_FLOWS; f++) begin
        for (int m = 0; m < 100; m++) begin
          int body;
          body = 60 + int'(next_random()) % 177;
          begin_message();
          add_element((m % 3 == 0) ? 9 : 8, 1, body);
          end_message(f);
        end
      end
      stall_cycles = 0;
      valid_cycles = 0;
      while (stream_sent[0] < stream_length[0] || stream_sent[1] < stream_length[1]
             || stream_sent[2] < stream_length[2] || stream_sent[3] < stream_length[3]) begin
        for (int i = 0; i < TRAFFIC_FLOWS; i++) begin
          int f;
          int length;
          f = (i + flow_rotate) % TRAFFIC_FLOWS;
          length = stream_length[f] - stream_sent[f];
          if (length > 1448) begin
            length = 1448;
          end
          if (length > 0) begin
            send_segment(f, length, stream_sent[f] == 0, 1'b0);
          end
        end
      end
      drain();
      check_counts("mixed", 4 * 100);
      $display("front_tb: %0d stall cycles in %0d valid cycles", stall_cycles, valid_cycles);
      if (stall_cycles != 0) begin
        $display("ERROR the port stalled at the specified rate");
        errors++;
      end
    end

    // Sustained READ responses of one flow at the header spacing, one beat per cycle without a gap
    // between segments of three beats or more, so that every engine's copy channel runs at its
    // full rate. Shorter segments come at the port's segment bound. Run it with +only=long on the
    // block's own size (-GENGINES=3), where no size may stall the port, and with +only=sweep for
    // every size from 384 to 9,000 bytes. With eight engines the header spacing is two cycles,
    // which the walker meets only for segments of 384 bytes or more.
    if (only == "long") begin
      int sizes [7] = '{1000, 1460, 512, 1448, 4000, 9000, 0};
      foreach (sizes[i]) begin
        long_run(sizes[i], 600, 1'b1);
      end
      for (int size = 1; size < 384; size++) begin
        long_run(size, 8, 1'b1);
      end
    end

    if (only == "sweep") begin
      for (int size = 384; size <= 9000; size++) begin
        long_run(size, 4 + 2 * size / 384, 1'b1);
      end
    end

    // Segments of 185 to 191 bytes at the header spacing, which may stall the port because the
    // walker spends two steps on a segment; the stall cycles are reported, not judged
    if (only == "short") begin
      for (int size = 185; size <= 191; size++) begin
        long_run(size, 200, 1'b0);
      end
    end

    // Segments a little longer than one message, so that most segments hold a header and end
    // beside one, and a sweep of sizes near the message length. Sizes below 384 bytes are left out
    // where the header spacing is over two cycles, because the copy channels set the bound there.
    if (only == "spacing") begin
      int spacing;
      int sizes [4] = '{385, 500, 1000, 1500};
      spacing = header_spacing;
      $display("front_tb: header spacing %0d cycles at %0d engines", spacing, ENGINES);
      long_run(64 * spacing + 1, 200, 1'b1);
      for (int size = (spacing > 2) ? 384 : 117; size <= 400; size++) begin
        long_run(size, 64, 1'b1);
      end
      foreach (sizes[i]) begin
        long_run(sizes[i], 410, 1'b1);
      end
    end

    // Run 256-byte responses every four cycles in 500-byte segments, where a lane-starved channel
    // falls over 100 beats behind the newest beat at 8 engines. Its beats must not be overwritten,
    // and it must go on asking for lanes while its hold keeps the port closed. Stalls are allowed.
    if (only == "" || only == "lag") begin
      int spacing;
      spacing = header_spacing;
      header_spacing = 4;
      held_peak = 0;
      $display("front_tb: lagging copy channel at a header spacing of 4 cycles");
      long_run(500, 410, 1'b0);
      $display("front_tb: lag: at most %0d beats held", held_peak);
      header_spacing = spacing;
    end

    // Finish a cut element in a one-beat segment that ends the flow
    if (only == "" || only == "short_end") begin
      $display("front_tb: cut element completed by a one-beat flow end");
      reset_block();
      begin_message();
      add_element(8, 0, 120);
      end_message(2);
      send_segment(2, stream_length[2] - 40, 1'b1, 1'b0);
      repeat (20) @(posedge clk);
      send_segment(2, 40, 1'b0, 1'b1);
      drain();
      if (timeouts_seen != 0 || completed != 1) begin
        $display("ERROR one-beat flow end: %0d timeouts and %0d completed, expected 0 and 1", timeouts_seen,
                 completed);
        errors++;
      end
    end

    // One element more than there are slots while the engines hold every slot: it waits, not skipped
    if (only == "" || only == "slot_wait") begin
      $display("front_tb: element waits while the engines hold every slot");
      reset_block();
      for (int m = 0; m <= SLOTS; m++) begin
        begin_message();
        add_element(8, 1, 64);
        end_message(0);
      end
      release_hold = 1'b1;
      fork
        send_segment(0, stream_length[0], 1'b1, 1'b0);
        begin
          repeat (300) @(posedge clk);
          $display("front_tb: %0d elements started and %0d skipped with every slot held", expected_started[0],
                   skips_seen);
          if (expected_started[0] != SLOTS || skips_seen != 0) begin
            $display("ERROR slot wait: %0d started and %0d skipped, expected %0d and 0", expected_started[0],
                     skips_seen, SLOTS);
            errors++;
          end
          release_hold = 1'b0;
        end
      join
      drain();
      check_counts("slot wait", SLOTS + 1);
      if (skips_seen != 0) begin
        $display("ERROR slot wait: %0d elements skipped", skips_seen);
        errors++;
      end
    end

    // Every slot but one held by a cut element. The last slot goes to an element whose copy needs
    // the beat where the next element starts, and that element waits for it.
    if (only == "" || only == "slot_parked") begin
      $display("front_tb: cut elements in all slots but one, then every slot");
      reset_block();
      for (int f = 0; f < SLOTS; f++) begin
        begin_message();
        add_element(8, 0, 200);
        end_message(f);
      end
      for (int f = 0; f < SLOTS - 1; f++) begin
        send_segment(f, 100, 1'b1, 1'b0);
      end
      for (int m = 0; m < 2; m++) begin
        begin_message();
        add_element(9, 0, 36);
        end_message(SLOTS);
      end
      send_segment(SLOTS, stream_length[SLOTS], 1'b1, 1'b0);
      drain();
      $display("front_tb: %0d skipped with one slot free for two elements", skips_seen);
      if (skips_seen != 0 || expected_started[SLOTS] != 2) begin
        $display("ERROR slot parked: %0d skipped and %0d started on the last flow, expected 0 and 2", skips_seen,
                 expected_started[SLOTS]);
        errors++;
      end

      // Park the last free slot too, so the next element finds every slot waiting and is skipped
      send_segment(SLOTS - 1, 100, 1'b1, 1'b0);
      begin_message();
      add_element(5, 0, 40);
      end_message(SLOTS + 1);
      send_segment(SLOTS + 1, stream_length[SLOTS + 1], 1'b1, 1'b0);
      drain();
      $display("front_tb: %0d skipped with every slot waiting", skips_seen);
      if (skips_seen != 1 || expected_started[SLOTS + 1] != 0) begin
        $display("ERROR all parked: %0d skipped and %0d started, expected 1 and 0", skips_seen,
                 expected_started[SLOTS + 1]);
        errors++;
      end

      // Complete the cut elements
      for (int f = 0; f < SLOTS; f++) begin
        send_segment(f, stream_length[f] - stream_sent[f], 1'b0, 1'b0);
      end
      drain();
      if (completed != SLOTS + 2 || timeouts_seen != 0) begin
        $display("ERROR slot parked: %0d completed and %0d timeouts, expected %0d and 0", completed, timeouts_seen,
                 SLOTS + 2);
        errors++;
      end
    end

    // Reuse flows 20 and 21 past the 6-bit generation
    // Both flows step into half 1 at their 32nd flow_start and into half 0 at their 64th, and
    // each step goes to pairing at once.
    if (only == "" || only == "generation") begin
      $display("front_tb: 65 connections on flows 20 and 21");
      reset_block();
      step_base = steps;
      step_watch = 1;
      for (int connection = 1; connection < 64; connection++) begin
        connection_start();
        connection_end();
      end
      drain();
      expect_steps("63 connections", 0, 2);
      connection_start();
      repeat (40) @(posedge clk);
      expect_steps("64th connection", 2, 2);
      connection_end();
      connection_start();
      connection_end();
      drain();
      expect_steps("65 connections", 2, 2);
      step_watch = 0;
      $display("front_tb: generation: %0d steps into half 0 and %0d into half 1", steps[0] - step_base[0],
               steps[1] - step_base[1]);
    end

    if (errors == 0) begin
      $display("front_tb: PASS");
    end else begin
      $display("front_tb: FAIL, %0d errors", errors);
      $fatal(1, "front_tb failed");
    end
    $finish;
  end

  // Give the sweep over 8,617 sizes ten times as long as the other tests
  initial begin
    #4000000;
    if (only == "sweep") begin
      #36000000;
    end
    $fatal(1, "front_tb: timeout");
  end

endmodule
