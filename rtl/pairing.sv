// Request and response pairing

module pairing #(
  parameter int ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_valid [ENGINES],
  output logic         command_ready [ENGINES],
  input  logic [2:0]   command_kind [ENGINES],
  input  logic [5:0]   command_tag [ENGINES],
  input  logic [255:0] command_data [ENGINES],

  output logic         free_path_valid,
  output logic [8:0]   free_path_slot,
  output logic [3:0]   free_path_generation,
  input  logic         free_path_take,

  output logic         record_valid,
  output logic [255:0] record_data,
  output logic         record_first,
  input  logic         record_space,

  input  logic         sweep,
  output logic         sweep_done,
  output logic         pending_idle,

  output logic         count_record,
  output logic         count_eviction,
  output logic         count_interim,
  output logic         count_unpaired,

  input  logic         bist_a_sel,
  input  logic         bist_a_en,
  input  logic         bist_a_we,
  input  logic [7:0]   bist_a_addr,
  input  logic         bist_a_data,
  input  logic         bist_a_cmp,
  input  logic         bist_a_expect,
  input  logic         bist_b_sel,
  input  logic         bist_b_en,
  input  logic         bist_b_we,
  input  logic [7:0]   bist_b_addr,
  input  logic         bist_b_data,
  input  logic         bist_b_cmp,
  input  logic         bist_b_expect,
  output logic [7:0]   bist_pending_fail,
  output logic [3:0]   bist_path_fail
);

  localparam int TAGS = 4 * ENGINES;

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FILEID = 3'd1;
  localparam logic [2:0] KIND_REQUEST = 3'd2;
  localparam logic [2:0] KIND_CREATE = 3'd3;
  localparam logic [2:0] KIND_PATH = 3'd4;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REQUEST = 3'd1;
  localparam logic [2:0] OP_CREATE = 3'd2;
  localparam logic [2:0] OP_PATH = 3'd3;
  localparam logic [2:0] OP_MOVE_READ = 3'd4;
  localparam logic [2:0] OP_MOVE_WRITE = 3'd5;
  localparam logic [2:0] OP_CLOSE_FREE = 3'd6;

  localparam logic [1:0] COMMAND_CREATE = 2'd0;
  localparam logic [1:0] COMMAND_CLOSE = 2'd1;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0103;

  // Entry fields
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_INTERIM = 92;
  localparam int ENTRY_HAS_SLOT = 13;

  // Command links
  logic [ENGINES-1:0] held;
  logic [ENGINES-1:0] winner;
  logic [2:0]         held_kind [ENGINES];
  logic [5:0]         held_tag [ENGINES];
  logic [255:0]       held_data [ENGINES];
  logic [7:0]         held_pending_set [ENGINES];
  logic [7:0]         held_path_set [ENGINES];
  logic               create_open;
  logic               create_last_beat;
  logic [ENGINES-1:0] take;
  logic [ENGINES-1:0] allowed;
  logic [ENGINES-1:0] absorb;

  // Table macros
  logic         pending_en [8];
  logic         pending_we [8];
  logic [7:0]   pending_addr;
  logic [127:0] pending_wr_data;
  logic [127:0] pending_rd_data [8];
  logic         path_en [4];
  logic         path_we [4];
  logic [7:0]   path_addr;
  logic [255:0] path_wr_low;
  logic [255:0] path_wr_high;
  logic [255:0] path_rd_data [4];

  // Path flags
  logic [7:0]   snapshot_set;
  logic [1:0]   snapshot_valid;
  logic [1:0]   snapshot_parked;
  logic [3:0]   snapshot_generation [2];
  logic         snapshot_lru;
  logic [8:0]   look_slot;
  logic         look_valid;
  logic         look_parked;
  logic [3:0]   look_generation;
  logic         update_valid;
  logic [8:0]   update_slot;
  logic         update_free;
  logic [3:0]   update_generation;
  logic         look_busy;
  logic [7:0]   busy_set [3];
  logic [2:0]   busy_valid;

  // Issue
  logic               a_first;
  logic               a_last;
  logic               b_first;
  logic               b_last;
  logic               c_first;
  logic               c_last;
  logic               sweep_busy;
  logic               slot_open;
  logic               move_next;
  logic               move_busy;
  logic               close_conflict;
  logic               close_issue;
  logic               engine_slot;
  logic               engine_issue;
  logic               absorb_take;
  logic [2:0]         taken_kind;
  logic [5:0]         taken_tag;
  logic [255:0]       taken_data;
  logic [7:0]         taken_pending_set;
  logic [7:0]         taken_path_set;

  // Stage A
  logic         a_valid_q;
  logic         a_second_q;
  logic [2:0]   a_op_q;
  logic [127:0] a_data_q;
  logic [14:0]  a_slot_field_q;
  logic [127:0] a_fileid_q;
  logic [5:0]   a_tag_q;
  logic [7:0]   a_pending_set_q;
  logic         a_pending_use_q;
  logic [7:0]   a_path_set_q;
  logic         a_path_use_q;
  logic         a_slot_valid_q;
  logic [8:0]   a_slot_q;
  logic [3:0]   a_slot_generation_q;
  logic [32:0]  a_key;
  logic         a_interim;

  // Stage B
  logic         b_valid_q;
  logic         b_second_q;
  logic [2:0]   b_op_q;
  logic [6:0]   b_is_q;
  logic [127:0] b_data_q;
  logic [14:0]  b_slot_field_q;
  logic [127:0] b_fileid_q;
  logic [5:0]   b_tag_q;
  logic [7:0]   b_pending_set_q;
  logic [7:0]   b_path_set_q;
  logic         b_path_use_q;
  logic         b_slot_valid_q;
  logic [8:0]   b_slot_q;
  logic [3:0]   b_slot_generation_q;
  logic [32:0]  b_key_q;
  logic         b_interim_q;

  logic [7:0]   entry_match;
  logic [7:0]   entry_invalid;
  logic [7:0]   entry_older [8];
  logic [7:0]   oldest_match;
  logic [7:0]   oldest_any;
  logic [7:0]   first_invalid;
  logic [7:0]   chosen_way;
  logic [127:0] chosen_entry;
  logic [1:0]   fileid_match;
  logic [1:0]   fileid_hit;
  logic [1:0]   way_free;
  logic         dest_ok;
  logic         dest_hit;
  logic         dest_way;
  logic [3:0]   dest_generation;

  logic [7:0]   b_way_q;
  logic [127:0] b_entry_q;
  logic         b_hit_q;
  logic         b_evict_q;
  logic         b_dest_ok_q;
  logic         b_dest_hit_q;
  logic         b_dest_way_q;
  logic [3:0]   b_dest_generation_q;
  logic         parked_ok;
  logic         pending_write;
  logic [127:0] new_entry;
  logic         new_has_slot;
  logic [8:0]   new_slot;
  logic [3:0]   new_slot_generation;
  logic [7:0]   stamp_q;

  // Stage C
  logic         c_valid_q;
  logic         c_second_q;
  logic [2:0]   c_op_q;
  logic [1:0]   c_command_q;
  logic [9:0]   c_flow_q;
  logic [31:0]  c_status_q;
  logic [63:0]  c_message_id_q;
  logic [127:0] c_entry_q;
  logic [5:0]   c_tag_q;
  logic         c_hit_q;
  logic         c_interim_q;
  logic         c_evict_q;
  logic         c_parked_ok_q;
  logic         c_dest_hit_q;
  logic         c_path_use_q;
  logic [7:0]   c_path_set_q;
  logic [8:0]   c_free_slot_q;
  logic         c_generation_ok_q;
  logic         c_close_parked_q;
  logic         generation_ok;
  logic         lookup_final;
  logic [1:0]   response_command;
  logic [31:0]  response_status;

  // Record build
  logic [255:0] record_low;
  logic [255:0] record_high;
  logic [383:0] path_bytes;
  logic [23:0]  unit_used;
  logic [5:0]   path_length;
  logic         path_valid;
  logic         path_lost;
  logic [127:0] record_fileid;
  logic [23:0]  record_length;
  logic [45:0]  record_offset;
  logic [5:0]   beat_head;
  logic [247:0] beat_first;
  logic [247:0] beat_second;
  logic         record_build;
  logic         second_valid_q;
  logic [247:0] second_body_q;

  // Tag memory, path buffer, pending frees
  logic         tag_valid_q [TAGS];
  logic [8:0]   tag_slot_q [TAGS];
  logic [3:0]   tag_generation_q [TAGS];
  logic         tag_valid;
  logic [8:0]   tag_slot;
  logic [3:0]   tag_generation;
  logic [383:0] path_buffer;
  logic [255:0] path_low_q;
  logic [127:0] path_high_q;
  logic         create_slot_valid_q;
  logic [8:0]   create_slot_q;
  logic         close_pending_q;
  logic [127:0] close_fileid_q;
  logic [7:0]   close_set_q;
  logic         close_request;
  logic [7:0]   close_fold;
  logic         sweep_done_q;
  logic [7:0]   sweep_address_q;

  // Gated clocks of the wide registers
  logic         command_clk;
  logic         stage_b_clk;
  logic         result_clk;
  logic         stage_c_clk;
  logic         second_clk;
  logic         buffer_low_clk;
  logic         buffer_high_clk;
  logic         close_clk;
  logic         move_capture;
  logic         close_load;
  logic [3:0]   c_free_generation_q;

  // Fold a FileId into its path-table set
  function automatic logic [7:0] fold(input logic [127:0] fileid);
    fold = 8'd0;
    for (int b = 0; b < 16; b++) begin
      fold = fold ^ fileid[8 * b +: 8];
    end
  endfunction

  pairing_arbiter #(
    .ENGINES (ENGINES)
  ) u_arbiter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_kind     (command_kind),
    .command_tag      (command_tag),
    .command_data     (command_data),
    .held             (held),
    .winner           (winner),
    .held_kind        (held_kind),
    .held_tag         (held_tag),
    .held_data        (held_data),
    .held_pending_set (held_pending_set),
    .held_path_set    (held_path_set),
    .create_open      (create_open),
    .create_last_beat (create_last_beat),
    .take             (take)
  );

  // Stage phases
  // Every operation spends two cycles in each of stages A, B and C. Issue
  // never follows an issue one or three cycles earlier, so reads (A0, B1)
  // and writes (B1) of the single-port macros never meet.
  assign a_first = a_valid_q && !a_second_q;
  assign a_last = a_valid_q && a_second_q;
  assign b_first = b_valid_q && !b_second_q;
  assign b_last = b_valid_q && b_second_q;
  assign c_first = c_valid_q && !c_second_q;
  assign c_last = c_valid_q && c_second_q;

  assign sweep_busy = sweep && !sweep_done_q;
  assign slot_open = !a_first && !b_first && !sweep_busy;
  assign move_next = a_last && (a_op_q == OP_MOVE_READ) && a_slot_valid_q;
  assign move_busy = (a_valid_q && ((a_op_q == OP_MOVE_READ) || (a_op_q == OP_MOVE_WRITE))) || (b_valid_q && (b_is_q[OP_MOVE_READ] || b_is_q[OP_MOVE_WRITE]));
  assign close_conflict = a_last && a_path_use_q && (a_path_set_q == close_set_q);
  assign close_issue = slot_open && !move_next && close_pending_q && !close_conflict;
  assign engine_slot = slot_open && !move_next && !close_pending_q;

  // Decide which held commands may go
  // A command waits while the operation ahead of it still has to write the
  // pending set or path set that it reads.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic pending_conflict;
      logic path_conflict;
      logic tag_conflict;
      pending_conflict = a_last && a_pending_use_q && (held_pending_set[e] == a_pending_set_q);
      path_conflict = a_last && a_path_use_q && (held_path_set[e] == a_path_set_q);
      tag_conflict = (a_last && (a_op_q == OP_LOOKUP) && (a_tag_q == held_tag[e])) || (b_last && b_is_q[OP_LOOKUP] && (b_tag_q == held_tag[e]));
      absorb[e] = (held_kind[e] == KIND_PATH) && create_open && !create_last_beat;
      case (held_kind[e])
        KIND_LOOKUP: allowed[e] = engine_slot && record_space && !pending_conflict;
        KIND_FILEID: allowed[e] = engine_slot && !tag_conflict;
        KIND_REQUEST: allowed[e] = engine_slot && !pending_conflict && (held_data[e][241] || !path_conflict);
        KIND_CREATE: allowed[e] = engine_slot && !pending_conflict && !move_busy;
        KIND_PATH: allowed[e] = absorb[e] || (engine_slot && create_last_beat) || !create_open;
        default: allowed[e] = 1'b1;
      endcase
    end
  end

  assign take = winner & allowed;

  // Select the taken command
  always_comb begin
    taken_kind = 3'd0;
    taken_tag = 6'd0;
    taken_data = 256'd0;
    taken_pending_set = 8'd0;
    taken_path_set = 8'd0;
    absorb_take = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (take[e]) begin
        taken_kind = held_kind[e];
        taken_tag = held_tag[e];
        taken_data = held_data[e];
        taken_pending_set = held_pending_set[e];
        taken_path_set = held_path_set[e];
        absorb_take = absorb[e];
      end
    end
  end

  assign engine_issue = (|take) && !absorb_take && (taken_kind <= KIND_PATH) && ((taken_kind != KIND_PATH) || create_open);

  // Load stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      a_second_q <= 1'b0;
    end else begin
      a_valid_q <= move_next || close_issue || engine_issue || a_first;
      a_second_q <= a_first;
    end
  end

  always_ff @(posedge clk) begin
    if (move_next) begin
      a_op_q <= OP_MOVE_WRITE;
      a_pending_use_q <= 1'b0;
      a_path_use_q <= 1'b1;
    end else if (close_issue) begin
      a_op_q <= OP_CLOSE_FREE;
      a_pending_use_q <= 1'b0;
      a_path_set_q <= close_set_q;
      a_path_use_q <= 1'b1;
    end else if (engine_issue) begin
      a_tag_q <= taken_tag;
      a_pending_set_q <= taken_pending_set;
      a_path_set_q <= taken_path_set;
      a_slot_valid_q <= create_slot_valid_q;
      a_slot_q <= create_slot_q;
      case (taken_kind)
        KIND_LOOKUP: begin
          a_op_q <= OP_LOOKUP;
          a_pending_use_q <= 1'b1;
          a_path_use_q <= 1'b0;
        end
        KIND_FILEID: begin
          a_op_q <= OP_MOVE_READ;
          a_pending_use_q <= 1'b0;
          a_path_use_q <= 1'b0;
        end
        KIND_REQUEST: begin
          a_op_q <= OP_REQUEST;
          a_pending_use_q <= 1'b1;
          a_path_use_q <= !taken_data[241];
        end
        KIND_CREATE: begin
          a_op_q <= OP_CREATE;
          a_pending_use_q <= 1'b1;
          a_path_use_q <= 1'b0;
        end
        default: begin
          a_op_q <= OP_PATH;
          a_pending_use_q <= 1'b0;
          a_path_use_q <= 1'b0;
        end
      endcase
    end else if (a_first && (a_op_q == OP_MOVE_READ)) begin
      a_slot_valid_q <= tag_valid;
      a_slot_q <= tag_slot;
      a_slot_generation_q <= tag_generation;
      a_path_set_q <= fold(a_fileid_q);
    end
  end

  // Load the command fields of stage A
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (engine_issue || close_issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    a_data_q <= taken_data[127:0];
    a_slot_field_q <= taken_data[255:241];
    if (close_issue) begin
      a_fileid_q <= close_fileid_q;
    end else if (taken_kind == KIND_FILEID) begin
      a_fileid_q <= taken_data[127:0];
    end else begin
      a_fileid_q <= taken_data[240:113];
    end
  end

  // Remember the path slot of an open CREATE request
  always_ff @(posedge clk) begin
    if (rst) begin
      create_slot_valid_q <= 1'b0;
      create_slot_q <= 9'd0;
    end else if (engine_issue && (taken_kind == KIND_CREATE)) begin
      create_slot_valid_q <= taken_data[242];
      create_slot_q <= taken_data[251:243];
    end
  end

  // Read the tag memory for a FileId command
  always_comb begin
    tag_valid = 1'b0;
    tag_slot = 9'd0;
    tag_generation = 4'd0;
    for (int t = 0; t < TAGS; t++) begin
      if (a_tag_q == 6'(t)) begin
        tag_valid = tag_valid_q[t];
        tag_slot = tag_slot_q[t];
        tag_generation = tag_generation_q[t];
      end
    end
  end

  // Build the pending key and interim flag
  always_comb begin
    if (a_op_q == OP_LOOKUP) begin
      a_key = {1'b1, a_data_q[105:97], a_data_q[109:106], a_data_q[18:0]};
    end else begin
      a_key = {1'b1, a_data_q[36:28], a_data_q[40:37], a_data_q[18:0]};
    end
    a_interim = (a_data_q[95:64] == STATUS_PENDING) && a_data_q[112];
  end

  // Load stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      b_second_q <= 1'b0;
    end else begin
      b_valid_q <= a_last || b_first;
      b_second_q <= b_first;
    end
  end

  clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (a_last),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_op_q <= a_op_q;
    b_is_q <= 7'd1 << a_op_q;
    b_data_q <= a_data_q;
    b_slot_field_q <= a_slot_field_q;
    b_fileid_q <= a_fileid_q;
    b_tag_q <= a_tag_q;
    b_pending_set_q <= a_pending_set_q;
    b_path_set_q <= a_path_set_q;
    b_path_use_q <= a_path_use_q;
    b_slot_valid_q <= a_slot_valid_q;
    b_slot_q <= a_slot_q;
    b_slot_generation_q <= a_slot_generation_q;
    b_key_q <= a_key;
    b_interim_q <= a_interim && (a_op_q == OP_LOOKUP);
  end

  // Compare the eight ways
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      entry_match[way] = pending_rd_data[way][127:95] == b_key_q;
      entry_invalid[way] = !pending_rd_data[way][ENTRY_VALID];
    end
  end

  // Order the ways by their insertion stamps
  // Stamps wrap, so a way is older when the other stamp lies less than half
  // the range ahead of its own.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_older[i] = 8'd0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        logic [7:0] ahead;
        ahead = pending_rd_data[j][91:84] - pending_rd_data[i][91:84];
        entry_older[i][j] = ahead < 8'd128;
        entry_older[j][i] = ahead >= 8'd128;
      end
    end
  end

  // Pick the oldest matching way and the way to replace
  // Three stamps spread over more than half the range can order in a ring,
  // and the lowest candidate is taken then.
  always_comb begin
    logic [7:0] best_match;
    logic [7:0] best_any;
    logic [7:0] lowest_match;
    for (int i = 0; i < 8; i++) begin
      best_match[i] = entry_match[i];
      best_any[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if ((j != i) && !entry_older[i][j]) begin
          if (entry_match[j]) begin
            best_match[i] = 1'b0;
          end
          best_any[i] = 1'b0;
        end
      end
    end
    lowest_match = 8'd0;
    first_invalid = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (entry_match[i]) begin
        lowest_match = 8'd1 << i;
      end
      if (entry_invalid[i]) begin
        first_invalid = 8'd1 << i;
      end
    end
    oldest_match = (|best_match) ? best_match : lowest_match;
    oldest_any = (|best_any) ? best_any : 8'd1;
  end

  always_comb begin
    if (b_is_q[OP_LOOKUP]) begin
      chosen_way = oldest_match;
    end else if (|entry_invalid) begin
      chosen_way = first_invalid;
    end else begin
      chosen_way = oldest_any;
    end
    chosen_entry = 128'd0;
    for (int way = 0; way < 8; way++) begin
      if (chosen_way[way]) begin
        chosen_entry = chosen_entry | pending_rd_data[way];
      end
    end
  end

  // Find the FileId in its set or take a way for it
  // A parked way belongs to an open CREATE and is never taken here.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fileid_match[way] = path_rd_data[2 * way][127:0] == b_fileid_q;
      fileid_hit[way] = fileid_match[way] && snapshot_valid[way];
      way_free[way] = !snapshot_valid[way] && !snapshot_parked[way];
    end
    dest_hit = |fileid_hit;
    dest_ok = 1'b1;
    if (dest_hit) begin
      dest_way = !fileid_hit[0];
    end else if (|way_free) begin
      dest_way = !way_free[0];
    end else if (!snapshot_parked[snapshot_lru]) begin
      dest_way = snapshot_lru;
    end else begin
      dest_way = !snapshot_lru;
      dest_ok = !snapshot_parked[!snapshot_lru];
    end
    dest_generation = snapshot_generation[dest_way] + {3'd0, !dest_hit};
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (b_first),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    b_way_q <= chosen_way;
    b_entry_q <= chosen_entry;
    b_hit_q <= |entry_match;
    b_evict_q <= !b_is_q[OP_LOOKUP] && !(|entry_invalid);
    b_dest_ok_q <= dest_ok;
    b_dest_hit_q <= dest_hit;
    b_dest_way_q <= dest_way;
    b_dest_generation_q <= dest_generation;
  end

  // Check that the parked slot is still the one named
  assign parked_ok = b_slot_valid_q && look_parked && (look_generation == b_slot_generation_q);

  // Build the pending entry of a request
  always_comb begin
    if (b_is_q[OP_CREATE] || b_slot_field_q[0]) begin
      new_has_slot = b_slot_field_q[1];
      new_slot = b_slot_field_q[10:2];
      new_slot_generation = b_slot_field_q[14:11];
    end else begin
      new_has_slot = b_dest_ok_q;
      new_slot = {b_dest_way_q, b_path_set_q};
      new_slot_generation = b_dest_generation_q;
    end
    new_entry = {b_key_q, b_data_q[42:41], 1'b0, stamp_q, 70'd0, new_has_slot, new_slot, new_slot_generation};
    if (b_is_q[OP_REQUEST]) begin
      new_entry[83:60] = b_data_q[66:43];
      new_entry[59:14] = b_data_q[112:67];
    end
  end

  always_comb begin
    pending_write = 1'b0;
    if (b_is_q[OP_LOOKUP]) begin
      pending_write = b_hit_q;
    end else if (b_is_q[OP_REQUEST] || b_is_q[OP_CREATE]) begin
      pending_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_q <= 8'd0;
    end else if (b_last && (b_is_q[OP_REQUEST] || b_is_q[OP_CREATE])) begin
      stamp_q <= stamp_q + 8'd1;
    end
  end

  // Drive the pending ways
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      pending_en[way] = sweep_busy || (a_first && a_pending_use_q) || (b_last && pending_write && b_way_q[way]);
      pending_we[way] = sweep_busy || (b_last && pending_write && b_way_q[way]);
    end
    if (sweep_busy) begin
      pending_addr = sweep_address_q;
    end else if (a_first) begin
      pending_addr = a_pending_set_q;
    end else begin
      pending_addr = b_pending_set_q;
    end
    if (sweep_busy) begin
      pending_wr_data = 128'd0;
    end else if (b_is_q[OP_LOOKUP]) begin
      pending_wr_data = b_interim_q ? (b_entry_q | (128'd1 << ENTRY_INTERIM)) : 128'd0;
    end else begin
      pending_wr_data = new_entry;
    end
  end

  // Drive the path table
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      path_en[macro] = 1'b0;
      path_we[macro] = 1'b0;
    end
    path_addr = b_slot_q[7:0];
    path_wr_low = {path_buffer[127:0], b_fileid_q};
    path_wr_high = path_buffer[383:128];

    // Issue the table reads of stage A
    if (a_first) begin
      if (a_path_use_q) begin
        path_addr = a_path_set_q;
        path_en[0] = 1'b1;
        path_en[2] = 1'b1;
      end else if (a_op_q == OP_MOVE_READ) begin
        path_addr = tag_slot[7:0];
        path_en[2 * tag_slot[8]] = tag_valid;
        path_en[2 * tag_slot[8] + 1] = tag_valid;
      end
    end

    // Issue the reads and writes of stage B
    if (b_last) begin
      if (b_is_q[OP_LOOKUP]) begin
        path_addr = b_entry_q[11:4];
        path_en[2 * b_entry_q[12]] = b_hit_q && !b_interim_q && b_entry_q[ENTRY_HAS_SLOT];
        path_en[2 * b_entry_q[12] + 1] = b_hit_q && !b_interim_q && b_entry_q[ENTRY_HAS_SLOT];
      end else if (b_is_q[OP_REQUEST]) begin
        path_addr = b_path_set_q;
        path_wr_low = {128'd0, b_fileid_q};
        path_wr_high = 256'd0;
        path_en[2 * b_dest_way_q] = b_path_use_q && b_dest_ok_q && !b_dest_hit_q;
        path_en[2 * b_dest_way_q + 1] = b_path_use_q && b_dest_ok_q && !b_dest_hit_q;
        path_we[2 * b_dest_way_q] = 1'b1;
        path_we[2 * b_dest_way_q + 1] = 1'b1;
      end else if (b_is_q[OP_PATH]) begin
        path_addr = b_slot_q[7:0];
        path_wr_low = {path_buffer[127:0], 128'd0};
        path_wr_high = {b_data_q[127:0], path_buffer[255:128]};
        path_en[2 * b_slot_q[8]] = b_slot_valid_q;
        path_en[2 * b_slot_q[8] + 1] = b_slot_valid_q;
        path_we[2 * b_slot_q[8]] = 1'b1;
        path_we[2 * b_slot_q[8] + 1] = 1'b1;
      end else if (b_is_q[OP_MOVE_READ]) begin
        path_addr = b_slot_q[7:0];
        path_en[2 * b_slot_q[8]] = parked_ok;
        path_we[2 * b_slot_q[8]] = 1'b1;
      end else if (b_is_q[OP_MOVE_WRITE]) begin
        path_addr = b_path_set_q;
        path_en[2 * b_dest_way_q] = parked_ok && b_dest_ok_q;
        path_en[2 * b_dest_way_q + 1] = parked_ok && b_dest_ok_q;
        path_we[2 * b_dest_way_q] = 1'b1;
        path_we[2 * b_dest_way_q + 1] = 1'b1;
      end
    end
  end

  // Keep path bytes for a CREATE request or a move
  assign move_capture = b_first && b_is_q[OP_MOVE_READ];

  clock_gate u_buffer_low_gate (
    .clk         (clk),
    .enable      (absorb_take || move_capture),
    .test_enable (scan_en),
    .gated_clk   (buffer_low_clk)
  );

  clock_gate u_buffer_high_gate (
    .clk         (clk),
    .enable      (move_capture),
    .test_enable (scan_en),
    .gated_clk   (buffer_high_clk)
  );

  always_ff @(posedge buffer_low_clk) begin
    if (move_capture) begin
      path_low_q <= {path_rd_data[2 * b_slot_q[8] + 1][127:0], path_rd_data[2 * b_slot_q[8]][255:128]};
    end else begin
      path_low_q <= taken_data;
    end
  end

  always_ff @(posedge buffer_high_clk) begin
    path_high_q <= path_rd_data[2 * b_slot_q[8] + 1][255:128];
  end

  assign path_buffer = {path_high_q, path_low_q};

  // Look up the slot flags
  assign snapshot_set = a_path_set_q;
  assign look_slot = b_last ? b_entry_q[12:4] : b_slot_q;

  // Claim the flag read port a cycle ahead
  // The claim is registered so that the slot mux select comes straight from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      look_busy <= 1'b0;
    end else begin
      look_busy <= (a_last && ((a_op_q == OP_MOVE_READ) || (a_op_q == OP_MOVE_WRITE))) || (b_first && (b_is_q[OP_LOOKUP] || b_is_q[OP_REQUEST] || b_is_q[OP_CREATE]));
    end
  end

  // Take a slot in stage B and free one in stage C
  always_comb begin
    update_valid = 1'b0;
    update_slot = {b_dest_way_q, b_path_set_q};
    update_free = 1'b0;
    update_generation = b_dest_generation_q;
    if (b_last) begin
      if (b_is_q[OP_REQUEST]) begin
        update_valid = b_path_use_q && b_dest_ok_q;
      end else if (b_is_q[OP_MOVE_WRITE]) begin
        update_valid = parked_ok && b_dest_ok_q;
      end
    end else if (c_first) begin
      update_slot = c_free_slot_q;
      update_free = 1'b1;
      update_generation = c_free_generation_q;
      case (c_op_q)
        OP_LOOKUP: begin
          if (c_hit_q && !c_interim_q && c_entry_q[ENTRY_HAS_SLOT] && generation_ok) begin
            if (response_command == COMMAND_CLOSE) begin
              update_valid = look_valid || look_parked;
            end else if (response_command == COMMAND_CREATE) begin
              update_valid = look_parked && (response_status != 32'd0);
            end
          end
        end
        OP_REQUEST, OP_CREATE: begin
          update_valid = c_evict_q && (c_entry_q[94:93] == COMMAND_CREATE) && c_entry_q[ENTRY_HAS_SLOT] && generation_ok && look_parked;
        end
        OP_MOVE_WRITE: begin
          update_valid = c_parked_ok_q;
        end
        OP_CLOSE_FREE: begin
          update_valid = c_dest_hit_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the scanner out of sets in flight
  always_comb begin
    busy_set[0] = a_path_set_q;
    busy_set[1] = b_path_set_q;
    busy_set[2] = c_path_set_q;
    busy_valid[0] = a_valid_q && a_path_use_q;
    busy_valid[1] = b_valid_q && b_path_use_q;
    busy_valid[2] = c_valid_q && c_path_use_q;
  end

  pairing_path_flags u_path_flags (
    .clk                  (clk),
    .rst                  (rst),
    .clear                (sweep),
    .scan_en              (scan_en),
    .snapshot_set         (snapshot_set),
    .snapshot_valid       (snapshot_valid),
    .snapshot_parked      (snapshot_parked),
    .snapshot_generation  (snapshot_generation),
    .snapshot_lru         (snapshot_lru),
    .look_busy            (look_busy),
    .look_slot            (look_slot),
    .look_valid           (look_valid),
    .look_parked          (look_parked),
    .look_generation      (look_generation),
    .update_valid         (update_valid),
    .update_slot          (update_slot),
    .update_free          (update_free),
    .update_generation    (update_generation),
    .busy_set             (busy_set),
    .busy_valid           (busy_valid),
    .free_path_valid      (free_path_valid),
    .free_path_slot       (free_path_slot),
    .free_path_generation (free_path_generation),
    .free_path_take       (free_path_take)
  );

  // Load stage C
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
      c_second_q <= 1'b0;
    end else begin
      c_valid_q <= b_last || c_first;
      c_second_q <= c_first;
    end
  end

  clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (b_last),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    c_op_q <= b_op_q;
    c_command_q <= b_data_q[111:110];
    c_flow_q <= b_data_q[105:96];
    c_status_q <= b_data_q[95:64];
    c_message_id_q <= b_data_q[63:0];
    c_entry_q <= b_entry_q;
    c_tag_q <= b_tag_q;
    c_hit_q <= b_hit_q;
    c_interim_q <= b_interim_q;
    c_evict_q <= b_evict_q;
    c_parked_ok_q <= parked_ok;
    c_dest_hit_q <= b_dest_hit_q;
    c_path_use_q <= b_path_use_q;
    c_path_set_q <= b_path_set_q;
    case (b_op_q)
      OP_MOVE_WRITE: begin
        c_free_slot_q <= b_slot_q;
        c_free_generation_q <= b_slot_generation_q;
      end
      OP_CLOSE_FREE: begin
        c_free_slot_q <= {b_dest_way_q, b_path_set_q};
        c_free_generation_q <= b_dest_generation_q;
      end
      default: begin
        c_free_slot_q <= b_entry_q[12:4];
        c_free_generation_q <= b_entry_q[3:0];
      end
    endcase
  end

  // Check the slot generation named by the entry
  assign generation_ok = look_generation == c_entry_q[3:0];
  assign lookup_final = c_hit_q && !c_interim_q;
  assign response_command = c_command_q;
  assign response_status = c_status_q;

  always_ff @(posedge clk) begin
    if (c_first) begin
      c_generation_ok_q <= generation_ok;
      c_close_parked_q <= !look_valid;
    end
  end

  // Note the parked slot of a successful CREATE for its FileId command
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || sweep) begin
        tag_valid_q[t] <= 1'b0;
        tag_slot_q[t] <= 9'd0;
        tag_generation_q[t] <= 4'd0;
      end else if (c_first && (c_op_q == OP_LOOKUP) && (c_tag_q == 6'(t))) begin
        tag_valid_q[t] <= lookup_final && (response_command == COMMAND_CREATE) && (response_status == 32'd0) && c_entry_q[ENTRY_HAS_SLOT] && generation_ok && look_parked;
        tag_slot_q[t] <= c_entry_q[12:4];
        tag_generation_q[t] <= c_entry_q[3:0];
      end else if (a_first && (a_op_q == OP_MOVE_READ) && (a_tag_q == 6'(t))) begin
        tag_valid_q[t] <= 1'b0;
      end
    end
  end

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_eviction <= 1'b0;
      count_interim <= 1'b0;
      count_unpaired <= 1'b0;
    end else begin
      count_eviction <= c_first && c_evict_q;
      count_interim <= c_first && (c_op_q == OP_LOOKUP) && c_hit_q && c_interim_q;
      count_unpaired <= c_first && (c_op_q == OP_LOOKUP) && !c_hit_q;
    end
  end

  // Select the way named by the entry
  assign record_low = path_rd_data[2 * c_entry_q[12]];
  assign record_high = path_rd_data[2 * c_entry_q[12] + 1];
  assign path_bytes = {record_high, record_low[255:128]};

  // Measure the path from its last non-zero UTF-16 unit
  // The table keeps no length, because the path and FileId fill both macros
  // of a way, and path bytes beyond the length are always written as zero.
  always_comb begin
    path_length = 6'd0;
    for (int unit = 0; unit < 24; unit++) begin
      unit_used[unit] = |path_bytes[16 * unit +: 16];
      if (unit_used[unit]) begin
        path_length = 6'(2 * unit + 2);
      end
    end
  end

  // Build the two record beats
  always_comb begin
    path_lost = c_entry_q[ENTRY_HAS_SLOT] && !c_generation_ok_q;
    path_valid = c_entry_q[ENTRY_HAS_SLOT] && c_generation_ok_q && (path_length != 6'd0);
    record_fileid = (c_entry_q[ENTRY_HAS_SLOT] && c_generation_ok_q) ? record_low[127:0] : 128'd0;
    if (response_command[1]) begin
      record_length = c_entry_q[83:60];
      record_offset = c_entry_q[59:14];
    end else begin
      record_length = 24'd0;
      record_offset = 46'd0;
    end
    beat_head = {1'b1, response_command, path_valid, path_lost, c_entry_q[ENTRY_INTERIM]};
    beat_first = {response_status, c_flow_q, c_message_id_q, 6'd0, 136'd0};
    if (path_valid) begin
      beat_first[141:136] = path_length;
      beat_first[135:0] = path_bytes[135:0];
      beat_second = path_bytes[383:136];
    end else begin
      beat_second = {record_fileid, record_length, record_offset, 50'd0};
    end
  end

  // Decide the record a cycle ahead so that it drives the output gates from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      record_build <= 1'b0;
    end else begin
      record_build <= c_first && (c_op_q == OP_LOOKUP) && lookup_final;
    end
  end

  // Send the record to egress
  // The first beat goes to egress straight from the path-table read register,
  // which saves the cycle of a separate output register on the pairing path.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_q <= 1'b0;
      count_record <= 1'b0;
    end else begin
      second_valid_q <= record_build;
      count_record <= record_build;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (record_build),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_body_q <= beat_second;
  end

  assign record_valid = record_build || second_valid_q;
  assign record_first = record_build;
  assign record_data = record_build ? {beat_head, 2'd0, beat_first} : {8'd0, second_body_q};

  // Queue the free of a moved copy after a related CLOSE
  assign close_fold = fold(record_low[127:0]);
  assign close_request = c_last && (c_op_q == OP_LOOKUP) && lookup_final && (response_command == COMMAND_CLOSE) && c_entry_q[ENTRY_HAS_SLOT] && c_generation_ok_q && c_close_parked_q && (|record_low[127:0]);

  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      close_pending_q <= 1'b0;
    end else if (close_request) begin
      close_pending_q <= 1'b1;
    end else if (close_issue) begin
      close_pending_q <= 1'b0;
    end
  end

  assign close_load = close_request && (!close_pending_q || close_issue);

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_fileid_q <= record_low[127:0];
    close_set_q <= close_fold;
  end

  // Sweep the pending ways
  always_ff @(posedge clk) begin
    if (rst || !sweep) begin
      sweep_address_q <= 8'd0;
      sweep_done_q <= 1'b0;
    end else if (sweep_busy) begin
      sweep_address_q <= sweep_address_q + 8'd1;
      sweep_done_q <= sweep_address_q == 8'd255;
    end
  end

  assign sweep_done = sweep_done_q;
  assign pending_idle = !(|held) && !a_valid_q && !b_valid_q && !c_valid_q && !record_build && !second_valid_q && !close_pending_q && !create_open;

  // Pending table, one way per macro
  for (genvar way = 0; way < 8; way++) begin : g_way
    ram_1p_256x128 u_pending (
      .clk         (clk),
      .en          (pending_en[way]),
      .we          (pending_we[way]),
      .addr        (pending_addr),
      .wr_data     (pending_wr_data),
      .rd_data     (pending_rd_data[way]),
      .bist_sel    ((way < 4) ? bist_a_sel : bist_b_sel),
      .bist_en     ((way < 4) ? bist_a_en : bist_b_en),
      .bist_we     ((way < 4) ? bist_a_we : bist_b_we),
      .bist_addr   ((way < 4) ? bist_a_addr : bist_b_addr),
      .bist_data   ((way < 4) ? bist_a_data : bist_b_data),
      .bist_cmp    ((way < 4) ? bist_a_cmp : bist_b_cmp),
      .bist_expect ((way < 4) ? bist_a_expect : bist_b_expect),
      .bist_fail   (bist_pending_fail[way])
    );
  end

  // Path table, two macros per way
  for (genvar macro = 0; macro < 4; macro++) begin : g_path
    ram_1p_256x256 u_path (
      .clk         (clk),
      .en          (path_en[macro]),
      .we          (path_we[macro]),
      .addr        (path_addr),
      .wr_data     ((macro % 2 == 0) ? path_wr_low : path_wr_high),
      .rd_data     (path_rd_data[macro]),
      .bist_sel    (bist_a_sel),
      .bist_en     (bist_a_en),
      .bist_we     (bist_a_we),
      .bist_addr   (bist_a_addr),
      .bist_data   (bist_a_data),
      .bist_cmp    (bist_a_cmp),
      .bist_expect (bist_a_expect),
      .bist_fail   (bist_path_fail[macro])
    );
  end

endmodule
