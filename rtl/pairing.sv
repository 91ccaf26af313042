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
  input  logic [9:0]   command_stamp [ENGINES],
  input  logic [1:0]   command_steps [ENGINES],
  input  logic         order_wait [ENGINES],
  input  logic [9:0]   order_wait_stamp [ENGINES],

  input  logic [ENGINES-1:0] copy_event,
  output logic [9:0]   order_stamp,
  output logic         order_hold,

  output logic         free_path_valid,
  output logic [8:0]   free_path_slot,
  output logic [3:0]   free_path_generation,
  input  logic         free_path_take,

  input  logic         step_valid,
  input  logic [8:0]   step_connection,
  input  logic         step_half,
  output logic         cross_valid,
  output logic [8:0]   cross_connection,
  output logic         cross_half,

  output logic         record_valid,
  output logic [255:0] record_data,
  output logic         record_first,
  input  logic         record_space,

  input  logic         sweep,
  output logic         sweep_done,
  output logic         pending_idle,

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
  localparam int CONNECTIONS = 512;

  // A related CLOSE can queue at most one free for itself and one for each
  // lookup behind it in stages A to C, because no lookup issues while frees wait.
  localparam int CLOSE_DEPTH = 4;

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FILEID = 3'd1;
  localparam logic [2:0] KIND_REQUEST = 3'd2;
  localparam logic [2:0] KIND_CREATE = 3'd3;
  localparam logic [2:0] KIND_PATH = 3'd4;
  localparam logic [2:0] KIND_RELEASE = 3'd5;

  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_REQUEST = 4'd1;
  localparam logic [3:0] OP_CREATE = 4'd2;
  localparam logic [3:0] OP_PATH = 4'd3;
  localparam logic [3:0] OP_MOVE_READ = 4'd4;
  localparam logic [3:0] OP_MOVE_WRITE = 4'd5;
  localparam logic [3:0] OP_CLOSE_FREE = 4'd6;
  localparam logic [3:0] OP_RELEASE = 4'd7;
  localparam logic [3:0] OP_SCRUB = 4'd8;

  // A scrub of one pending way falls due SCRUB_INTERVAL cycles after the last
  // one issued. It takes a cycle in which no engine command is held, or goes
  // first once it has waited SCRUB_PATIENCE cycles.
  localparam int SCRUB_INTERVAL = 8;
  localparam int SCRUB_PATIENCE = 256;

  localparam logic [1:0] COMMAND_CREATE = 2'd0;
  localparam logic [1:0] COMMAND_CLOSE = 2'd1;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0103;

  // Entry fields
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_INTERIM = 92;
  localparam int ENTRY_LOST = 91;
  localparam int ENTRY_CLOSED = 90;
  localparam int ENTRY_EPOCH = 85;
  localparam int ENTRY_COUNTED = 84;
  localparam int ENTRY_HAS_SLOT = 13;

  // Changes to the count of pending entries that name a path slot
  localparam logic [2:0] COUNT_KEEP = 3'd0;
  localparam logic [2:0] COUNT_ADD = 3'd1;
  localparam logic [2:0] COUNT_SUB = 3'd2;
  localparam logic [2:0] COUNT_ONE = 3'd3;
  localparam logic [2:0] COUNT_ZERO = 3'd4;
  localparam logic [2:0] COUNT_FOUND = 3'd5;
  localparam logic [2:0] COUNT_JOIN = 3'd6;

  // Command links
  logic [ENGINES-1:0] held;
  logic [ENGINES-1:0] winner;
  logic [2:0]         held_kind [ENGINES];
  logic [5:0]         held_tag [ENGINES];
  logic [255:0]       held_data [ENGINES];
  logic [1:0]         held_steps [ENGINES];
  logic [7:0]         held_pending_set [ENGINES];
  logic [7:0]         held_path_set [ENGINES];
  logic               held_tag_valid [ENGINES];
  logic [8:0]         held_tag_slot [ENGINES];
  logic [3:0]         held_tag_generation [ENGINES];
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
  logic [1:0]   snapshot_blocked;
  logic [1:0]   snapshot_named;
  logic         snapshot_lru;
  logic         look_load;
  logic [8:0]   look_slot;
  logic         look_valid;
  logic         look_parked;
  logic [3:0]   look_generation;
  logic [3:0]   look_generation_early;
  logic         update_valid;
  logic [8:0]   update_slot;
  logic         update_free;
  logic [3:0]   update_generation;
  logic         update_step;
  logic [2:0]   update_count;
  logic         update_count_only;
  logic         update_claim;
  logic         scan_hold;
  logic [7:0]   busy_set [4];
  logic [3:0]   busy_valid;

  // Issue
  logic               a_first;
  logic               a_last;
  logic               b_first;
  logic               b_last;
  logic               c_first;
  logic               c_last;
  logic               d_first;
  logic               d_last;
  logic               sweep_busy;
  logic               slot_open;
  logic               move_ready;
  logic               move_next;
  logic               move_waiting_q;
  logic [127:0]       move_fileid_q;
  logic [7:0]         move_set_q;
  logic [8:0]         move_slot_q;
  logic [3:0]         move_generation_q;
  logic               move_clk;
  logic               lookup_slot;
  logic               lookup_take;
  logic               fileid_held;
  logic               move_priority;
  logic               move_busy;
  logic               path_busy;
  logic               spare_busy;
  logic               move_early;
  logic               close_pending;
  logic               close_conflict;
  logic               close_issue;
  logic               scrub_due_q;
  logic               scrub_force_q;
  logic               scrub_locked_q;
  logic               scrub_first;
  logic               scrub_abort;
  logic               slot_clear;
  logic               scrub_busy_q;
  logic [2:0]         scrub_timer_q;
  logic [7:0]         scrub_wait_q;
  logic [7:0]         scrub_set_q;
  logic [2:0]         scrub_way_q;
  logic               scrub_conflict;
  logic               scrub_issue;
  logic               scrub_stale_q;
  logic               scrub_closed_q;
  logic               scrub_named_q;
  logic               scrub_cancel_q;
  logic               scrub_done;
  logic               scrub_last;
  logic               scrub_pass_end;
  logic [CONNECTIONS-1:0][3:0] epoch_q;
  logic [CONNECTIONS-1:0] crossed_current_q;
  logic [CONNECTIONS-1:0][3:0] step_count_q;
  logic [CONNECTIONS-1:0] barred;
  logic [3:0]         a_epoch;
  logic [2:0]         a_epoch_live;
  logic [1:0]         taken_steps;
  logic [1:0]         a_steps_q;
  logic [1:0]         a_steps;
  logic               a_stepped;
  logic               a_element_barred;
  logic               a_barred;
  logic [2:0]         b_epoch_live_q;
  logic               b_barred_q;
  logic [2:0]         c_epoch_live_q;
  logic               c_barred_q;
  logic [8:0]         c_entry_connection;
  logic [3:0]         c_entry_epoch;
  logic [2:0]         c_entry_epoch_next;
  logic [2:0]         c_entry_epoch_after;
  logic               c_entry_live;
  logic               c_entry_barred;
  logic [8:0]         scrub_slot;
  logic               engine_slot;
  logic               engine_issue;
  logic               absorb_take;
  logic [2:0]         taken_kind;
  logic [5:0]         taken_tag;
  logic [255:0]       taken_data;
  logic [7:0]         taken_pending_set;
  logic [7:0]         taken_path_set;
  logic               taken_tag_valid;
  logic [8:0]         taken_tag_slot;
  logic [3:0]         taken_tag_generation;

  // Stage A: table reads
  logic         a_valid_q;
  logic         a_second_q;
  logic [3:0]   a_op_q;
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
  logic [34:0]  a_key;
  logic         a_interim;

  // Stage B: compare and way choice
  logic         b_valid_q;
  logic         b_second_q;
  logic [3:0]   b_op_q;
  logic [8:0]   b_is_q;
  logic [127:0] b_data_q;
  logic [14:0]  b_slot_field_q;
  logic [127:0] b_fileid_q;
  logic [5:0]   b_tag_q;
  logic [7:0]   b_pending_set_q;
  logic         b_pending_use_q;
  logic [7:0]   b_path_set_q;
  logic         b_path_use_q;
  logic         b_slot_valid_q;
  logic [8:0]   b_slot_q;
  logic [3:0]   b_slot_generation_q;
  logic [34:0]  b_key_q;
  logic [34:0]  b_way_key_q [8];
  logic [2:0]   b_way_epoch_live_q [8];
  logic         b_way_barred_q [8];
  logic         b_interim_q;

  logic [2:0]   way_rank [8];
  logic [2:0]   b_rank_q [8];
  logic [7:0]   entry_match;
  logic [7:0]   entry_invalid;
  logic [7:0]   entry_older [8];
  logic [7:0]   best_match_way;
  logic [7:0]   best_any_way;
  logic [7:0]   first_invalid;
  logic [7:0]   preferred_way;
  logic [7:0]   chosen_way;
  logic [127:0] chosen_entry;
  logic [1:0]   fileid_match;
  logic [1:0]   fileid_hit;
  logic [1:0]   way_free;
  logic         dest_ok;
  logic         dest_hit;
  logic         dest_way;
  logic         dest_step;
  logic [3:0]   dest_generation;

  logic         b_hit_q;
  logic         b_evict_q;
  logic         b_dest_ok_q;
  logic         b_dest_hit_q;
  logic         b_dest_way_q;
  logic         b_dest_step_q;
  logic [3:0]   b_dest_generation_q;

  // Stage C: table writes
  logic         c_valid_q;
  logic         c_second_q;
  logic [3:0]   c_op_q;
  logic [8:0]   c_is_q;
  logic [127:0] c_data_q;
  logic [14:0]  c_slot_field_q;
  logic [127:0] c_fileid_q;
  logic [5:0]   c_tag_q;
  logic [7:0]   c_pending_set_q;
  logic [7:0]   c_path_set_q;
  logic         c_path_use_q;
  logic         c_slot_valid_q;
  logic [8:0]   c_slot_q;
  logic [3:0]   c_slot_generation_q;
  logic [34:0]  c_key_q;
  logic         c_interim_q;
  logic [2:0]   c_rank_q [8];
  logic [7:0]   c_way_q;
  logic [127:0] c_entry_q;
  logic         c_hit_q;
  logic         c_evict_q;
  logic         c_dest_ok_q;
  logic         c_dest_hit_q;
  logic         c_dest_way_q;
  logic         c_dest_step_q;
  logic         c_counted;
  logic         c_joined;
  logic [2:0]   c_take_count;
  logic [3:0]   c_dest_generation_q;
  logic         parked_ok;
  logic         pending_write;
  logic [127:0] new_entry;
  logic         new_has_slot;
  logic [8:0]   new_slot;
  logic [3:0]   new_slot_generation;

  // Stage D: flag results and record
  logic         d_valid_q;
  logic         d_second_q;
  logic [3:0]   d_op_q;
  logic [1:0]   d_command_q;
  logic [9:0]   d_flow_q;
  logic [31:0]  d_status_q;
  logic [63:0]  d_message_id_q;
  logic [127:0] d_entry_q;
  logic         d_hit_q;
  logic         d_interim_q;
  logic         d_evict_q;
  logic         d_parked_ok_q;
  logic         d_may_free_q;
  logic         d_may_count_q;
  logic         d_count_lookup_q;
  logic         d_count_evict_q;
  logic         d_dest_hit_q;
  logic         d_path_use_q;
  logic [7:0]   d_path_set_q;
  logic [8:0]   d_free_slot_q;
  logic [3:0]   d_free_generation_q;
  logic         d_free_step_q;
  logic         d_generation_ok_q;
  logic         close_expected_q;
  logic         generation_ok;
  logic         lookup_final;
  logic [1:0]   response_command;
  logic [31:0]  response_status;

  // Record build
  logic [255:0] record_low;
  logic [383:0] way_bytes [2];
  logic [5:0]   way_length [2];
  logic [383:0] path_bytes;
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

  // Tag memory, path buffer, close frees
  logic         tag_valid_q [TAGS];
  logic [8:0]   tag_slot_q [TAGS];
  logic [3:0]   tag_generation_q [TAGS];
  logic [383:0] path_buffer;
  logic [255:0] path_low_q;
  logic [127:0] path_high_q;
  logic [255:0] path_spare_q;
  logic [255:0] create_low;
  logic         create_spare_q;
  logic         spare_next_q;
  logic         spare_absorb;
  logic         spare_clk;
  logic         a_spare_q;
  logic         b_spare_q;
  logic         c_spare_q;
  logic         create_slot_valid_q;
  logic [8:0]   create_slot_q;
  logic         close_request;
  logic [7:0]   close_fold;
  logic [127:0] close_fileid_q [CLOSE_DEPTH];
  logic [7:0]   close_set_q [CLOSE_DEPTH];
  logic [1:0]   close_write_q;
  logic [1:0]   close_read_q;
  logic [2:0]   close_count_q;
  logic [127:0] close_head_fileid;
  logic [7:0]   close_head_set;
  logic         sweep_done_q;
  logic [7:0]   sweep_address_q;

  // Gated clocks of the wide registers
  logic         command_clk;
  logic         stage_b_clk;
  logic         result_clk;
  logic         stage_c_clk;
  logic         stage_d_clk;
  logic         second_clk;
  logic         buffer_low_clk;
  logic         buffer_high_clk;
  logic         move_capture;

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
    .command_stamp    (command_stamp),
    .command_steps    (command_steps),
    .cross_valid      (cross_valid),
    .cross_connection (cross_connection),
    .cross_half       (cross_half),
    .order_wait       (order_wait),
    .order_wait_stamp (order_wait_stamp),
    .copy_event       (copy_event),
    .order_stamp      (order_stamp),
    .order_hold       (order_hold),
    .held             (held),
    .winner           (winner),
    .held_kind        (held_kind),
    .held_tag         (held_tag),
    .held_data        (held_data),
    .held_steps       (held_steps),
    .held_pending_set (held_pending_set),
    .held_path_set    (held_path_set),
    .create_open      (create_open),
    .create_last_beat (create_last_beat),
    .take             (take)
  );

  // Stage phases
  // Every operation spends two cycles in each of stages A, B, C and D. The
  // macros are read in the first cycle of A and written in the last of C, so
  // issue never follows an issue one, three or five cycles earlier.
  assign a_first = a_valid_q && !a_second_q;
  assign a_last = a_valid_q && a_second_q;
  assign b_first = b_valid_q && !b_second_q;
  assign b_last = b_valid_q && b_second_q;
  assign c_first = c_valid_q && !c_second_q;
  assign c_last = c_valid_q && c_second_q;
  assign d_first = d_valid_q && !d_second_q;
  assign d_last = d_valid_q && d_second_q;

  assign sweep_busy = sweep && !sweep_done_q;
  assign slot_clear = !a_first && !b_first && !c_first && !sweep_busy;

  // Let any other operation issue over a scrub in the first cycle of a stage
  // The scrub is then dropped and visits its way again, so a scrub never
  // delays a lookup. A scrub that has waited too long cannot be dropped.
  assign scrub_first = (a_first && (a_op_q == OP_SCRUB)) || (b_first && b_is_q[OP_SCRUB]) || (c_first && c_is_q[OP_SCRUB]);
  assign slot_open = !sweep_busy && !scan_hold
                   && !(a_first && ((a_op_q != OP_SCRUB) || scrub_locked_q))
                   && !(b_first && (!b_is_q[OP_SCRUB] || scrub_locked_q))
                   && !(c_first && (!c_is_q[OP_SCRUB] || scrub_locked_q));
  assign scrub_abort = scrub_first && !scrub_locked_q && (move_next || close_issue || engine_issue);
  assign move_ready = (a_last && (a_op_q == OP_MOVE_READ) && a_slot_valid_q) || move_waiting_q;
  assign move_next = move_ready && slot_open && !lookup_take;
  assign move_busy = move_waiting_q
                   || (a_valid_q && ((a_op_q == OP_MOVE_READ) || (a_op_q == OP_MOVE_WRITE)))
                   || (b_valid_q && (b_is_q[OP_MOVE_READ] || b_is_q[OP_MOVE_WRITE]))
                   || (c_valid_q && (c_is_q[OP_MOVE_READ] || c_is_q[OP_MOVE_WRITE]));
  assign move_early = move_waiting_q || (a_valid_q && ((a_op_q == OP_MOVE_READ) || (a_op_q == OP_MOVE_WRITE)));
  assign path_busy = (a_valid_q && (a_op_q == OP_PATH)) || (b_valid_q && b_is_q[OP_PATH]);
  assign spare_busy = (a_valid_q && (a_op_q == OP_PATH) && (a_spare_q == spare_next_q))
                    || (b_valid_q && b_is_q[OP_PATH] && (b_spare_q == spare_next_q));
  assign close_pending = close_count_q != 3'd0;
  assign close_conflict = (a_valid_q && a_path_use_q && (a_path_set_q == close_head_set))
                        || (b_valid_q && b_path_use_q && (b_path_set_q == close_head_set));
  assign close_issue = slot_open && !move_next && close_pending && !close_conflict;
  assign scrub_conflict = (a_valid_q && a_pending_use_q && (a_pending_set_q == scrub_set_q))
                        || (b_valid_q && b_pending_use_q && (b_pending_set_q == scrub_set_q));
  // A scrub can write a named count, so it also waits while the scanner holds
  // issue, which keeps the refill bound of a parked slot.
  assign scrub_issue = slot_clear && !move_next && !close_issue && scrub_due_q && !scrub_conflict && !scan_hold
                     && (scrub_force_q || !(|held));
  assign lookup_slot = slot_open && !close_pending && !close_expected_q && !(scrub_force_q && scrub_due_q);
  assign engine_slot = lookup_slot && !move_ready;
  assign move_priority = move_ready && fileid_held;

  // Read the tag memory of each held command
  // A tag is 4e + k, so each engine reads only its own four entries.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      held_tag_valid[e] = tag_valid_q[4 * e + int'(held_tag[e][1:0])];
      held_tag_slot[e] = tag_slot_q[4 * e + int'(held_tag[e][1:0])];
      held_tag_generation[e] = tag_generation_q[4 * e + int'(held_tag[e][1:0])];
    end
  end

  // Decide which held commands may go
  // A command waits while an operation in stage A or B still has to write
  // the pending set or path set that it reads. The path bytes of a CREATE
  // request and of a move share one buffer, which is written in the last
  // cycle of stage C, so CREATE requests and FileId commands also wait for
  // the operations that still read it.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic pending_conflict;
      logic path_conflict;
      logic tag_conflict;
      pending_conflict = (a_valid_q && a_pending_use_q && (a_op_q != OP_SCRUB) && (held_pending_set[e] == a_pending_set_q))
                       || (b_valid_q && b_pending_use_q && !b_is_q[OP_SCRUB] && (held_pending_set[e] == b_pending_set_q));
      path_conflict = (a_valid_q && a_path_use_q && (held_path_set[e] == a_path_set_q))
                    || (b_valid_q && b_path_use_q && (held_path_set[e] == b_path_set_q));
      tag_conflict = (a_valid_q && (a_op_q == OP_LOOKUP) && (a_tag_q == held_tag[e]))
                   || (b_valid_q && b_is_q[OP_LOOKUP] && (b_tag_q == held_tag[e]));
      absorb[e] = (held_kind[e] == KIND_PATH) && create_open && !create_last_beat;
      case (held_kind[e])
        KIND_LOOKUP: allowed[e] = lookup_slot && !move_priority && record_space && !pending_conflict;
        KIND_FILEID: allowed[e] = engine_slot && !tag_conflict && !path_busy && !move_early;
        KIND_REQUEST: allowed[e] = engine_slot && !pending_conflict && (held_data[e][241] || !path_conflict);
        KIND_CREATE: allowed[e] = engine_slot && !pending_conflict && !move_busy && !spare_busy;
        KIND_PATH: allowed[e] = absorb[e] || (engine_slot && create_last_beat) || !create_open;
        KIND_RELEASE: allowed[e] = engine_slot && !tag_conflict;
        default: allowed[e] = 1'b1;
      endcase
    end
  end

  assign take = winner & allowed;

  // Let a lookup go ahead of the second half of a move
  // The move waits with its own copy of the stage A fields, so that a lookup
  // held behind a FileId command loses two cycles fewer. While further FileId
  // commands are held the move goes first, because a waiting move holds them
  // back and a stream of CREATE responses would lose two cycles each.
  always_comb begin
    lookup_take = 1'b0;
    fileid_held = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (take[e] && (held_kind[e] == KIND_LOOKUP)) begin
        lookup_take = 1'b1;
      end
      if (held[e] && (held_kind[e] == KIND_FILEID)) begin
        fileid_held = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      move_waiting_q <= 1'b0;
    end else begin
      move_waiting_q <= move_ready && !move_next;
    end
  end

  // Scrub one pending way at a time
  // A scrub that has waited too long goes ahead of engine commands, so a pass
  // of the table is bounded whatever the traffic. The next way is taken when
  // the scrub leaves stage C.
  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      scrub_due_q <= 1'b0;
      scrub_force_q <= 1'b0;
      scrub_locked_q <= 1'b0;
      scrub_busy_q <= 1'b0;
      scrub_timer_q <= 3'd0;
      scrub_wait_q <= 8'd0;
      scrub_set_q <= 8'd0;
      scrub_way_q <= 3'd0;
    end else begin
      if (scrub_issue) begin
        scrub_timer_q <= 3'd0;
      end else if (scrub_timer_q != 3'(SCRUB_INTERVAL - 1)) begin
        scrub_timer_q <= scrub_timer_q + 3'd1;
      end
      if (scrub_issue) begin
        scrub_due_q <= 1'b0;
      end else if (scrub_abort || ((scrub_timer_q == 3'(SCRUB_INTERVAL - 1)) && !scrub_busy_q)) begin
        scrub_due_q <= 1'b1;
      end

      // Count the wait from the due cycle to the end of the scrub, over drops
      if (scrub_done || (!scrub_due_q && !scrub_busy_q)) begin
        scrub_wait_q <= 8'd0;
        scrub_force_q <= 1'b0;
      end else if (!scrub_force_q) begin
        scrub_wait_q <= scrub_wait_q + 8'd1;
        scrub_force_q <= scrub_wait_q == 8'(SCRUB_PATIENCE - 2);
      end
      if (scrub_issue) begin
        scrub_locked_q <= scrub_force_q;
      end else if (scrub_done) begin
        scrub_locked_q <= 1'b0;
      end
      if (scrub_issue) begin
        scrub_busy_q <= 1'b1;
      end else if (scrub_abort || (c_last && c_is_q[OP_SCRUB])) begin
        scrub_busy_q <= 1'b0;
      end
      if (scrub_done) begin
        {scrub_set_q, scrub_way_q} <= {scrub_set_q, scrub_way_q} + 11'd1;
      end
    end
  end

  // Give way to an operation that enters the scrubbed set behind the scrub
  // The scrub then writes nothing and visits the same way again, so a lookup
  // never waits for a scrub of its set.
  always_ff @(posedge clk) begin
    if (rst || scrub_issue) begin
      scrub_cancel_q <= 1'b0;
    end else if (engine_issue && (taken_kind <= KIND_CREATE) && (taken_kind != KIND_FILEID) && (taken_pending_set == scrub_set_q)
                 && ((a_valid_q && (a_op_q == OP_SCRUB)) || (b_valid_q && b_is_q[OP_SCRUB]))) begin
      scrub_cancel_q <= 1'b1;
    end
  end

  assign scrub_done = c_last && c_is_q[OP_SCRUB] && !scrub_cancel_q;
  assign scrub_last = scrub_done && (&{scrub_set_q, scrub_way_q});

  // Tell the slot flags and the lists below that a scrub pass has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pass_end <= 1'b0;
    end else begin
      scrub_pass_end <= scrub_last;
    end
  end

  // Keep an epoch for each connection that counts its steps into a half
  // An entry holds bits 3:1 of its epoch, and bit 0 is its generation's half. An entry stays
  // open while its epoch is the live one of its half or the one before, so the count of steps
  // since the last scrub pass that had none bounds every open entry of the connection to the
  // count + 4 epochs up to the current one. A step at a count of 12 would bring back the
  // oldest of them, so it bars the connection instead (count 15) until a whole pass has none.
  always_ff @(posedge clk) begin
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      logic crossing;
      crossing = step_valid && (step_connection == 9'(connection)) && (epoch_q[connection][0] != step_half);
      if (rst || sweep) begin
        epoch_q[connection] <= 4'd0;
        crossed_current_q[connection] <= 1'b0;
        step_count_q[connection] <= 4'd0;
      end else if (crossing) begin
        epoch_q[connection] <= epoch_q[connection] + 4'd1;
        crossed_current_q[connection] <= 1'b1;
        if (step_count_q[connection] >= 4'd12) begin
          step_count_q[connection] <= 4'd15;
        end else begin
          step_count_q[connection] <= step_count_q[connection] + 4'd1;
        end
      end else if (scrub_pass_end) begin
        crossed_current_q[connection] <= 1'b0;
        if (!crossed_current_q[connection]) step_count_q[connection] <= 4'd0;
      end
    end
  end

  // Mark the barred connections
  // The stage A and scrub reads then take one bit through the connection mux instead of the count.
  always_comb begin
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      barred[connection] = &step_count_q[connection];
    end
  end

  // Tell the engines and the command links of each step that changes an epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= step_valid && (epoch_q[step_connection][0] != step_half);
    end
    cross_connection <= step_connection;
    cross_half <= step_half;
  end

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (a_last && (a_op_q == OP_MOVE_READ)),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    move_fileid_q <= a_fileid_q;
    move_set_q <= a_path_set_q;
    move_slot_q <= a_slot_q;
    move_generation_q <= a_slot_generation_q;
  end

  // Select the command of the winning engine
  // The fields follow the arbiter's winner alone, so that the conflict checks
  // reach only the load enables of stage A and not its 256-bit data select.
  always_comb begin
    taken_kind = 3'd0;
    taken_tag = 6'd0;
    taken_data = 256'd0;
    taken_pending_set = 8'd0;
    taken_path_set = 8'd0;
    taken_tag_valid = 1'b0;
    taken_tag_slot = 9'd0;
    taken_tag_generation = 4'd0;
    taken_steps = 2'd0;
    absorb_take = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (winner[e]) begin
        taken_kind = held_kind[e];
        taken_tag = held_tag[e];
        taken_data = held_data[e];
        taken_pending_set = held_pending_set[e];
        taken_path_set = held_path_set[e];
        taken_tag_valid = held_tag_valid[e];
        taken_tag_slot = held_tag_slot[e];
        taken_tag_generation = held_tag_generation[e];
        taken_steps = held_steps[e];
        absorb_take = absorb[e] && allowed[e];
      end
    end
  end

  assign engine_issue = (|take) && !absorb_take && (taken_kind <= KIND_RELEASE) && ((taken_kind != KIND_PATH) || create_open);

  // Load stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      a_second_q <= 1'b0;
    end else begin
      a_valid_q <= move_next || close_issue || engine_issue || scrub_issue || (a_first && !(scrub_abort && (a_op_q == OP_SCRUB)));
      a_second_q <= a_first && !(scrub_abort && (a_op_q == OP_SCRUB));
    end
  end

  always_ff @(posedge clk) begin
    if (move_next) begin
      a_op_q <= OP_MOVE_WRITE;
      a_pending_use_q <= 1'b0;
      a_path_use_q <= 1'b1;
      if (move_waiting_q) begin
        a_path_set_q <= move_set_q;
        a_slot_valid_q <= 1'b1;
        a_slot_q <= move_slot_q;
        a_slot_generation_q <= move_generation_q;
      end
    end else if (close_issue) begin
      a_op_q <= OP_CLOSE_FREE;
      a_pending_use_q <= 1'b0;
      a_path_set_q <= close_head_set;
      a_path_use_q <= 1'b1;
    end else if (scrub_issue) begin
      a_op_q <= OP_SCRUB;
      a_pending_set_q <= scrub_set_q;
      a_pending_use_q <= 1'b1;
      a_path_use_q <= 1'b0;
      a_slot_valid_q <= 1'b0;
    end else if (engine_issue) begin
      a_tag_q <= taken_tag;
      a_spare_q <= create_spare_q;
      a_pending_set_q <= taken_pending_set;
      a_path_set_q <= taken_path_set;
      case (taken_kind)
        KIND_FILEID: begin
          a_slot_valid_q <= taken_tag_valid;
          a_slot_q <= taken_tag_slot;
          a_slot_generation_q <= taken_tag_generation;
        end
        KIND_RELEASE: begin
          if (taken_data[242]) begin
            a_slot_valid_q <= 1'b1;
            a_slot_q <= taken_data[251:243];
            a_slot_generation_q <= taken_data[255:252];
          end else begin
            a_slot_valid_q <= taken_tag_valid;
            a_slot_q <= taken_tag_slot;
            a_slot_generation_q <= taken_tag_generation;
          end
        end
        default: begin
          a_slot_valid_q <= create_slot_valid_q;
          a_slot_q <= create_slot_q;
        end
      endcase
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
        KIND_RELEASE: begin
          a_op_q <= OP_RELEASE;
          a_pending_use_q <= 1'b0;
          a_path_use_q <= 1'b0;
        end
        default: begin
          a_op_q <= OP_PATH;
          a_pending_use_q <= 1'b0;
          a_path_use_q <= 1'b0;
        end
      endcase
    end else if (a_first && (a_op_q == OP_MOVE_READ)) begin
      a_path_set_q <= fold(a_fileid_q);
    end
  end

  // Load the command fields of stage A
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (engine_issue || close_issue || (move_next && move_waiting_q)),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    a_data_q <= taken_data[127:0];
    a_slot_field_q <= taken_data[255:241];
    if (close_issue) begin
      a_fileid_q <= close_head_fileid;
    end else if (move_waiting_q) begin
      a_fileid_q <= move_fileid_q;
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

  // Build the pending key and interim flag
  always_comb begin
    if (a_op_q == OP_LOOKUP) begin
      a_key = {1'b1, a_data_q[105:97], a_data_q[109:106], a_data_q[18:0], a_data_q[116:115]};
    end else begin
      a_key = {1'b1, a_data_q[36:28], a_data_q[40:37], a_data_q[18:0], a_data_q[20:19]};
    end
    a_interim = (a_data_q[95:64] == STATUS_PENDING) && a_data_q[112];
  end

  // Load stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      b_second_q <= 1'b0;
    end else begin
      b_valid_q <= a_last || (b_first && !(scrub_abort && b_is_q[OP_SCRUB]));
      b_second_q <= b_first && !(scrub_abort && b_is_q[OP_SCRUB]);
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
    b_spare_q <= a_spare_q;
    b_is_q <= 9'd1 << a_op_q;
    b_data_q <= a_data_q;
    b_slot_field_q <= a_slot_field_q;
    b_fileid_q <= a_fileid_q;
    b_tag_q <= a_tag_q;
    b_pending_set_q <= a_pending_set_q;
    b_pending_use_q <= a_pending_use_q;
    b_path_set_q <= a_path_set_q;
    b_path_use_q <= a_path_use_q;
    b_slot_valid_q <= a_slot_valid_q;
    b_slot_q <= a_slot_q;
    b_slot_generation_q <= a_slot_generation_q;
    b_key_q <= a_key;
    b_interim_q <= a_interim && (a_op_q == OP_LOOKUP);
  end

  // Take the step count of an engine command's element with the command
  always_ff @(posedge clk) begin
    if (engine_issue) begin
      a_steps_q <= taken_steps;
    end
  end

  // Read the flags of the key's connection in the first cycle of stage A
  // The step of this cycle is added to the element's count, because the
  // epoch read here already holds it.
  assign a_stepped = cross_valid && (cross_connection == a_key[33:25]) && (cross_half == a_key[1]) && (a_steps_q != 2'd2);

  always_ff @(posedge clk) begin
    if (a_first) begin
      a_epoch <= epoch_q[a_key[33:25]];
      a_barred <= barred[a_key[33:25]];
      a_steps <= a_stepped ? (a_steps_q + 2'd1) : a_steps_q;
    end
  end

  // Find the epoch of the key's element
  // The live epoch of a half is the connection's epoch for the half that it
  // stepped into last, and the one before it for the other half. An element
  // whose connection has stepped into its half once since it arrived takes
  // the epoch before the live one, and after two steps it is treated as
  // barred.
  always_comb begin
    logic engine_op;
    engine_op = (a_op_q == OP_LOOKUP) || (a_op_q == OP_REQUEST) || (a_op_q == OP_CREATE);
    a_epoch_live = a_epoch[3:1] - {2'd0, a_key[1] & !a_epoch[0]} - {2'd0, engine_op && (a_steps == 2'd1)};
    a_element_barred = a_barred || (engine_op && (a_steps == 2'd2));
  end

  always_ff @(posedge stage_b_clk) begin
    b_epoch_live_q <= a_epoch_live;
    b_barred_q <= a_element_barred;
  end

  // Copy the key for each way
  // Each copy is placed beside the read register of its way, which keeps the
  // key's wire out of the compare cycle.
  for (genvar way = 0; way < 8; way++) begin : g_key
    logic [34:0] way_key_q;
    logic [2:0]  way_epoch_live_q;
    logic        way_barred_q;

    always_ff @(posedge stage_b_clk) begin
      way_key_q <= a_key;
      way_epoch_live_q <= a_epoch_live;
      way_barred_q <= a_element_barred;
    end

    assign b_way_key_q[way] = way_key_q;
    assign b_way_epoch_live_q[way] = way_epoch_live_q;
    assign b_way_barred_q[way] = way_barred_q;
  end

  // Compare the eight ways
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      entry_match[way] = ({pending_rd_data[way][127:95], pending_rd_data[way][89:88]} == b_way_key_q[way])
                         && (pending_rd_data[way][ENTRY_EPOCH +: 3] == b_way_epoch_live_q[way])
                         && !pending_rd_data[way][ENTRY_CLOSED] && !b_way_barred_q[way];
      entry_invalid[way] = !pending_rd_data[way][ENTRY_VALID];
    end
  end

  // Keep the entry order of every pending set
  // The ranks of the set read in stage A arrive in the first cycle of stage
  // B, and the ranks of an entered request's set change with its write.
  pairing_order u_order (
    .clk            (clk),
    .clear          (sweep),
    .read_set       (a_pending_set_q),
    .read_rank      (way_rank),
    .write_load     (c_first && (c_is_q[OP_REQUEST] || c_is_q[OP_CREATE])),
    .write_set      (c_pending_set_q),
    .write_way      (c_way_q),
    .write_old_rank (c_rank_q)
  );

  // Order the ways by their ranks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        entry_older[i][j] = way_rank[i] < way_rank[j];
      end
    end
  end

  // Pick the oldest matching way and the way to replace
  always_comb begin
    logic [7:0] best_match;
    logic [7:0] best_any;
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
    first_invalid = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (entry_invalid[i]) begin
        first_invalid = 8'd1 << i;
      end
    end
    best_match_way = best_match;
    best_any_way = best_any;
  end

  // Choose the way in the first cycle of stage B
  always_comb begin
    if (b_is_q[OP_LOOKUP]) begin
      preferred_way = best_match_way;
    end else if (b_is_q[OP_SCRUB]) begin
      preferred_way = 8'd1 << scrub_way_q;
    end else if (|entry_invalid) begin
      preferred_way = first_invalid;
    end else begin
      preferred_way = best_any_way;
    end
  end

  // Find the FileId in its set or take a way for it
  // A parked way belongs to an open CREATE and is never taken here.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      fileid_match[way] = path_rd_data[2 * way][127:0] == b_fileid_q;
      fileid_hit[way] = fileid_match[way] && snapshot_valid[way];
      way_free[way] = !snapshot_valid[way] && !snapshot_parked[way] && !snapshot_blocked[way];
    end
    dest_hit = |fileid_hit;
    dest_ok = 1'b1;
    if (dest_hit) begin
      dest_way = !fileid_hit[0];
    end else if (|way_free) begin
      dest_way = !way_free[0];
    end else if (!snapshot_parked[snapshot_lru] && !snapshot_blocked[snapshot_lru]) begin
      dest_way = snapshot_lru;
    end else begin
      dest_way = !snapshot_lru;
      dest_ok = !snapshot_parked[!snapshot_lru] && !snapshot_blocked[!snapshot_lru];
    end

    // Step the generation only when a pending entry may still name the way
    dest_step = !dest_hit && snapshot_named[dest_way];
    dest_generation = snapshot_generation[dest_way] + {3'd0, dest_step};
  end

  // Register the way choice
  // The compare takes the first cycle of stage B on its own. The pending read
  // data stays in the wrapper registers through the second cycle, which
  // selects the chosen entry, because the next read issues two cycles later
  // and a write leaves the macro output as it is.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (b_first),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    chosen_way <= preferred_way;
    b_rank_q <= way_rank;
    b_hit_q <= |entry_match;
    b_evict_q <= (b_is_q[OP_REQUEST] || b_is_q[OP_CREATE]) && !(|entry_invalid);
    b_dest_ok_q <= dest_ok;
    b_dest_hit_q <= dest_hit;
    b_dest_way_q <= dest_way;
    b_dest_step_q <= dest_step;
    b_dest_generation_q <= dest_generation;
  end

  // Select the chosen entry
  always_comb begin
    chosen_entry = 128'd0;
    for (int way = 0; way < 8; way++) begin
      if (chosen_way[way]) begin
        chosen_entry = chosen_entry | pending_rd_data[way];
      end
    end
  end

  // Load stage C
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
      c_second_q <= 1'b0;
    end else begin
      c_valid_q <= b_last || (c_first && !(scrub_abort && c_is_q[OP_SCRUB]));
      c_second_q <= c_first && !(scrub_abort && c_is_q[OP_SCRUB]);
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
    c_spare_q <= b_spare_q;
    c_is_q <= b_is_q;
    c_data_q <= b_data_q;
    c_slot_field_q <= b_slot_field_q;
    c_fileid_q <= b_fileid_q;
    c_tag_q <= b_tag_q;
    c_pending_set_q <= b_pending_set_q;
    c_path_set_q <= b_path_set_q;
    c_path_use_q <= b_path_use_q;
    c_slot_valid_q <= b_slot_valid_q;
    c_slot_q <= b_slot_q;
    c_slot_generation_q <= b_slot_generation_q;
    c_key_q <= b_key_q;
    c_interim_q <= b_interim_q;
    c_epoch_live_q <= b_epoch_live_q;
    c_barred_q <= b_barred_q;
    c_rank_q <= b_rank_q;
    c_way_q <= chosen_way;
    c_entry_q <= chosen_entry;
    c_hit_q <= b_hit_q;
    c_evict_q <= b_evict_q;
    c_dest_ok_q <= b_dest_ok_q;
    c_dest_hit_q <= b_dest_hit_q;
    c_dest_way_q <= b_dest_way_q;
    c_dest_step_q <= b_dest_step_q;
    c_dest_generation_q <= b_dest_generation_q;
  end

  // Check that the parked slot is still the one named
  assign parked_ok = c_slot_valid_q && look_parked && (look_generation == c_slot_generation_q);

  // Check the scrubbed entry's epoch against the live ones of its connection
  assign c_entry_connection = c_entry_q[126:118];
  // An entry stays open while its epoch is the live one of its half or the one before.
  // The sums are formed from the entry alone, so no subtraction follows the wide read.
  assign c_entry_epoch = epoch_q[c_entry_connection];
  assign c_entry_epoch_next = c_entry_q[ENTRY_EPOCH +: 3] + 3'd1;
  assign c_entry_epoch_after = c_entry_q[ENTRY_EPOCH +: 3] + 3'd2;
  assign c_entry_live = (c_entry_q[89] && !c_entry_epoch[0])
                      ? ((c_entry_epoch_next == c_entry_epoch[3:1]) || (c_entry_epoch_after == c_entry_epoch[3:1]))
                      : ((c_entry_q[ENTRY_EPOCH +: 3] == c_entry_epoch[3:1]) || (c_entry_epoch_next == c_entry_epoch[3:1]));
  assign c_entry_barred = barred[c_entry_connection];

  // Mark a scrubbed entry lost once its slot has been taken again, and closed
  // once its epoch is no longer live or its connection is barred
  // The early look result of the first cycle of stage C is registered, so the
  // pending write of the last cycle starts from a flop. A closed entry keeps
  // its way until it is replaced, so a parked slot that it holds is freed as
  // for any replaced CREATE request.
  always_ff @(posedge clk) begin
    scrub_stale_q <= c_first && c_is_q[OP_SCRUB] && c_entry_q[ENTRY_VALID] && c_entry_q[ENTRY_HAS_SLOT]
                     && !c_entry_q[ENTRY_LOST] && (look_generation_early != c_entry_q[3:0]);
    scrub_closed_q <= c_first && c_is_q[OP_SCRUB] && c_entry_q[ENTRY_VALID] && !c_entry_q[ENTRY_CLOSED]
                      && (!c_entry_live || c_entry_barred);
    scrub_named_q <= c_first && c_is_q[OP_SCRUB] && c_entry_q[ENTRY_VALID] && c_entry_q[ENTRY_HAS_SLOT] && c_entry_q[ENTRY_COUNTED]
                     && !c_entry_q[ENTRY_LOST] && !c_entry_q[ENTRY_CLOSED] && (look_generation_early == c_entry_q[3:0]);
  end

  // Count a request that takes a slot of its FileId's set
  // A request entered closed never pairs, so its take leaves the count as it
  // is, and a take that steps the generation starts the count again.
  assign c_joined = (c_is_q[OP_CREATE] || (c_is_q[OP_REQUEST] && !c_path_use_q)) && c_slot_field_q[1] && !c_barred_q;
  assign c_counted = (c_is_q[OP_REQUEST] && c_path_use_q && c_dest_ok_q && !c_barred_q) || c_joined;

  always_comb begin
    if (c_dest_step_q) begin
      c_take_count = c_counted ? COUNT_ONE : COUNT_ZERO;
    end else begin
      c_take_count = c_counted ? COUNT_ADD : COUNT_KEEP;
    end
  end

  // Build the pending entry of a request
  always_comb begin
    if (c_is_q[OP_CREATE] || c_slot_field_q[0]) begin
      new_has_slot = c_slot_field_q[1];
      new_slot = c_slot_field_q[10:2];
      new_slot_generation = c_slot_field_q[14:11];
    end else begin
      new_has_slot = c_dest_ok_q;
      new_slot = {c_dest_way_q, c_path_set_q};
      new_slot_generation = c_dest_generation_q;
    end
    new_entry = {c_key_q[34:2], c_data_q[42:41], 2'd0, c_barred_q, c_key_q[1:0], c_epoch_live_q, c_counted, 70'd0, new_has_slot,
                 new_slot, new_slot_generation};
    if (c_is_q[OP_REQUEST]) begin
      new_entry[83:60] = c_data_q[66:43];
      new_entry[59:14] = c_data_q[112:67];
    end
  end

  always_comb begin
    pending_write = 1'b0;
    if (c_is_q[OP_LOOKUP]) begin
      pending_write = c_hit_q;
    end else if (c_is_q[OP_REQUEST] || c_is_q[OP_CREATE]) begin
      pending_write = 1'b1;
    end else if (c_is_q[OP_SCRUB]) begin
      pending_write = (scrub_stale_q || scrub_closed_q) && !scrub_cancel_q;
    end
  end

  // Drive the pending ways
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      pending_en[way] = sweep_busy || (a_first && a_pending_use_q) || (c_last && pending_write && c_way_q[way]);
      pending_we[way] = sweep_busy || (c_last && pending_write && c_way_q[way]);
    end
    if (sweep_busy) begin
      pending_addr = sweep_address_q;
    end else if (a_first) begin
      pending_addr = a_pending_set_q;
    end else begin
      pending_addr = c_pending_set_q;
    end
    if (sweep_busy) begin
      pending_wr_data = 128'd0;
    end else if (c_is_q[OP_LOOKUP]) begin
      pending_wr_data = c_interim_q ? (c_entry_q | (128'd1 << ENTRY_INTERIM)) : 128'd0;
    end else if (c_is_q[OP_SCRUB]) begin
      pending_wr_data = c_entry_q | ({127'd0, scrub_stale_q} << ENTRY_LOST) | ({127'd0, scrub_closed_q} << ENTRY_CLOSED);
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
    path_addr = c_slot_q[7:0];
    path_wr_low = {path_buffer[127:0], c_fileid_q};
    path_wr_high = path_buffer[383:128];

    // Issue the table reads of stage A
    if (a_first) begin
      if (a_path_use_q) begin
        path_addr = a_path_set_q;
        path_en[0] = 1'b1;
        path_en[2] = 1'b1;
      end else if (a_op_q == OP_MOVE_READ) begin
        path_addr = a_slot_q[7:0];
        path_en[2 * a_slot_q[8]] = a_slot_valid_q;
        path_en[2 * a_slot_q[8] + 1] = a_slot_valid_q;
      end
    end

    // Issue the reads and writes of stage C
    if (c_last) begin
      if (c_is_q[OP_LOOKUP]) begin
        path_addr = c_entry_q[11:4];
        path_en[2 * c_entry_q[12]] = c_hit_q && !c_interim_q && c_entry_q[ENTRY_HAS_SLOT];
        path_en[2 * c_entry_q[12] + 1] = c_hit_q && !c_interim_q && c_entry_q[ENTRY_HAS_SLOT];
      end else if (c_is_q[OP_REQUEST]) begin
        path_addr = c_path_set_q;
        path_wr_low = {128'd0, c_fileid_q};
        path_wr_high = 256'd0;
        path_en[2 * c_dest_way_q] = c_path_use_q && c_dest_ok_q && !c_dest_hit_q;
        path_en[2 * c_dest_way_q + 1] = c_path_use_q && c_dest_ok_q && !c_dest_hit_q;
        path_we[2 * c_dest_way_q] = 1'b1;
        path_we[2 * c_dest_way_q + 1] = 1'b1;
      end else if (c_is_q[OP_PATH]) begin
        path_addr = c_slot_q[7:0];
        path_wr_low = {create_low[127:0], 128'd0};
        path_wr_high = {c_data_q[127:0], create_low[255:128]};
        path_en[2 * c_slot_q[8]] = c_slot_valid_q;
        path_en[2 * c_slot_q[8] + 1] = c_slot_valid_q;
        path_we[2 * c_slot_q[8]] = 1'b1;
        path_we[2 * c_slot_q[8] + 1] = 1'b1;
      end else if (c_is_q[OP_MOVE_READ]) begin
        path_addr = c_slot_q[7:0];
        path_en[2 * c_slot_q[8]] = parked_ok;
        path_we[2 * c_slot_q[8]] = 1'b1;
      end else if (c_is_q[OP_MOVE_WRITE]) begin
        path_addr = c_path_set_q;
        path_en[2 * c_dest_way_q] = parked_ok && c_dest_ok_q;
        path_en[2 * c_dest_way_q + 1] = parked_ok && c_dest_ok_q;
        path_we[2 * c_dest_way_q] = 1'b1;
        path_we[2 * c_dest_way_q + 1] = 1'b1;
      end
    end
  end

  // Keep path bytes for a CREATE request or a move
  assign move_capture = b_first && b_is_q[OP_MOVE_READ];

  clock_gate u_buffer_low_gate (
    .clk         (clk),
    .enable      ((absorb_take && !create_spare_q) || move_capture),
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

  // Keep the first path beat of every second CREATE request apart
  // A CREATE request writes its path in the last cycle of stage C, six cycles
  // after its second beat issues. The next request's first beat can arrive
  // before that, so requests alternate between the move buffer and a spare.
  assign spare_absorb = absorb_take && create_spare_q;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_absorb),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    path_spare_q <= taken_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      create_spare_q <= 1'b0;
      spare_next_q <= 1'b0;
    end else if (engine_issue && (taken_kind == KIND_CREATE)) begin
      create_spare_q <= spare_next_q;
      spare_next_q <= !spare_next_q;
    end
  end

  assign create_low = c_spare_q ? path_spare_q : path_low_q;

  // Look up the slot flags
  // A move or release reads its parked slot from the first cycle of stage B,
  // with the result in the last cycle of C. Lookups and requests read the
  // slot of the chosen entry from the last cycle of B, with the result in the
  // first cycle of D.
  assign snapshot_set = a_path_set_q;
  assign look_load = (b_first && (b_is_q[OP_MOVE_READ] || b_is_q[OP_MOVE_WRITE] || b_is_q[OP_RELEASE] || b_is_q[OP_SCRUB]))
                   || (b_last && (b_is_q[OP_LOOKUP] || b_is_q[OP_REQUEST] || b_is_q[OP_CREATE]));
  assign scrub_slot = pending_rd_data[scrub_way_q][12:4];
  assign look_slot = b_second_q ? chosen_entry[12:4] : (b_is_q[OP_SCRUB] ? scrub_slot : b_slot_q);

  // Take a slot in stage C and free one in stage D
  always_comb begin
    update_valid = 1'b0;
    update_slot = {c_dest_way_q, c_path_set_q};
    update_free = 1'b0;
    update_generation = c_dest_generation_q;
    update_step = c_dest_step_q;
    update_count = COUNT_KEEP;
    update_count_only = 1'b0;
    if (c_last) begin
      if (c_is_q[OP_REQUEST] && c_path_use_q) begin
        update_valid = c_dest_ok_q;
        update_count = c_take_count;
      end else if (c_is_q[OP_REQUEST] || c_is_q[OP_CREATE]) begin
        // Count a CREATE request or a related request on the CREATE slot
        // The count is added only while the slot is still at the entry's
        // generation, because every later subtraction checks it too.
        update_slot = c_slot_field_q[10:2];
        update_generation = c_slot_field_q[14:11];
        update_valid = c_joined;
        update_count = COUNT_JOIN;
        update_count_only = 1'b1;
      end else if (c_is_q[OP_MOVE_WRITE]) begin
        update_valid = parked_ok && c_dest_ok_q;
        update_count = c_dest_step_q ? COUNT_ZERO : COUNT_KEEP;
      end else if (c_is_q[OP_SCRUB]) begin
        // Count off an entry that the scrub closes, and note one that it finds named
        update_slot = c_entry_q[12:4];
        update_valid = scrub_named_q && !scrub_cancel_q;
        update_count = scrub_closed_q ? COUNT_SUB : COUNT_FOUND;
        update_count_only = 1'b1;
      end
    end else if (d_first) begin
      update_slot = d_free_slot_q;
      update_free = 1'b1;
      update_generation = d_free_generation_q;
      update_step = d_free_step_q;
      case (d_op_q)
        // Count off the entry that the final response removes
        OP_LOOKUP: begin
          if (d_hit_q && !d_interim_q && d_entry_q[ENTRY_HAS_SLOT] && generation_ok) begin
            if (response_command == COMMAND_CLOSE) begin
              update_valid = look_valid || look_parked;
            end else if (response_command == COMMAND_CREATE) begin
              update_valid = look_parked && (response_status != 32'd0);
            end
            if (d_count_lookup_q) begin
              update_count = COUNT_SUB;
              update_count_only = !update_valid;
              update_valid = 1'b1;
            end
          end
        end
        // Count off a replaced entry, unless this request's own take stepped its slot
        OP_REQUEST, OP_CREATE: begin
          update_valid = d_evict_q && (d_entry_q[94:93] == COMMAND_CREATE) && d_entry_q[ENTRY_HAS_SLOT] && generation_ok && look_parked;
          if (d_count_evict_q && generation_ok) begin
            update_count = COUNT_SUB;
            update_count_only = !update_valid;
            update_valid = 1'b1;
          end
        end
        OP_MOVE_WRITE, OP_RELEASE: begin
          update_valid = d_parked_ok_q;
          update_count = d_free_step_q ? COUNT_ZERO : COUNT_KEEP;
        end
        OP_CLOSE_FREE: begin
          update_valid = d_dest_hit_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Tell the scanner which cycles the pipeline may write the flags in
  assign update_claim = (c_last && ((c_is_q[OP_REQUEST] && c_path_use_q && c_dest_ok_q) || c_is_q[OP_MOVE_WRITE] || c_joined
                                    || (c_is_q[OP_SCRUB] && scrub_named_q && !scrub_cancel_q)))
                      || (d_first && (d_may_free_q || d_may_count_q));

  // Keep the scanner out of sets in flight
  always_comb begin
    busy_set[0] = a_path_set_q;
    busy_set[1] = b_path_set_q;
    busy_set[2] = c_path_set_q;
    busy_set[3] = d_path_set_q;
    busy_valid[0] = a_valid_q && a_path_use_q;
    busy_valid[1] = b_valid_q && b_path_use_q;
    busy_valid[2] = c_valid_q && c_path_use_q;
    busy_valid[3] = d_valid_q && d_path_use_q;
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
    .snapshot_blocked     (snapshot_blocked),
    .snapshot_named       (snapshot_named),
    .snapshot_lru         (snapshot_lru),
    .look_load            (look_load),
    .look_slot            (look_slot),
    .look_valid           (look_valid),
    .look_parked          (look_parked),
    .look_generation      (look_generation),
    .look_generation_early (look_generation_early),
    .update_valid         (update_valid),
    .update_slot          (update_slot),
    .update_free          (update_free),
    .update_generation    (update_generation),
    .update_step          (update_step),
    .update_count         (update_count),
    .update_count_only    (update_count_only),
    .update_claim         (update_claim),
    .pass_end             (scrub_pass_end),
    .busy_set             (busy_set),
    .busy_valid           (busy_valid),
    .free_path_valid      (free_path_valid),
    .free_path_slot       (free_path_slot),
    .free_path_generation (free_path_generation),
    .free_path_take       (free_path_take),
    .scan_hold            (scan_hold)
  );

  // Load stage D
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid_q <= 1'b0;
      d_second_q <= 1'b0;
    end else begin
      d_valid_q <= c_last || d_first;
      d_second_q <= d_first;
    end
  end

  clock_gate u_stage_d_gate (
    .clk         (clk),
    .enable      (c_last),
    .test_enable (scan_en),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    d_op_q <= c_op_q;
    d_command_q <= c_data_q[111:110];
    d_flow_q <= c_data_q[105:96];
    d_status_q <= c_data_q[95:64];
    d_message_id_q <= c_data_q[63:0];
    d_entry_q <= c_entry_q;
    d_hit_q <= c_hit_q;
    d_interim_q <= c_interim_q;
    d_evict_q <= c_evict_q;
    d_parked_ok_q <= parked_ok;
    d_may_free_q <= (c_is_q[OP_LOOKUP] && c_hit_q && !c_interim_q && c_entry_q[ENTRY_HAS_SLOT]
                     && ((c_data_q[111:110] == COMMAND_CLOSE) || ((c_data_q[111:110] == COMMAND_CREATE) && (c_data_q[95:64] != 32'd0))))
                  || ((c_is_q[OP_REQUEST] || c_is_q[OP_CREATE]) && c_evict_q && c_entry_q[ENTRY_HAS_SLOT])
                  || c_is_q[OP_MOVE_WRITE] || c_is_q[OP_RELEASE] || (c_is_q[OP_CLOSE_FREE] && c_dest_hit_q);
    d_count_lookup_q <= c_is_q[OP_LOOKUP] && c_hit_q && !c_interim_q && c_entry_q[ENTRY_HAS_SLOT] && c_entry_q[ENTRY_COUNTED];
    d_count_evict_q <= (c_is_q[OP_REQUEST] || c_is_q[OP_CREATE]) && c_evict_q && c_entry_q[ENTRY_HAS_SLOT] && c_entry_q[ENTRY_COUNTED]
                       && !c_entry_q[ENTRY_CLOSED]
                       && !(c_is_q[OP_REQUEST] && c_path_use_q && c_dest_ok_q && c_dest_step_q && ({c_dest_way_q, c_path_set_q} == c_entry_q[12:4]));
    d_may_count_q <= ((c_is_q[OP_LOOKUP] && c_hit_q && !c_interim_q) || ((c_is_q[OP_REQUEST] || c_is_q[OP_CREATE]) && c_evict_q))
                     && c_entry_q[ENTRY_HAS_SLOT] && c_entry_q[ENTRY_COUNTED];
    d_dest_hit_q <= c_dest_hit_q;
    d_path_use_q <= c_path_use_q;
    d_path_set_q <= c_path_set_q;
    d_free_step_q <= c_is_q[OP_RELEASE] && c_slot_field_q[1];
    case (c_op_q)
      OP_MOVE_WRITE: begin
        d_free_slot_q <= c_slot_q;
        d_free_generation_q <= c_slot_generation_q;
      end
      // Step the generation of a dropped request's slot, whose path was never
      // written. A dropped response's slot keeps its path, as after a move.
      OP_RELEASE: begin
        d_free_slot_q <= c_slot_q;
        d_free_generation_q <= c_slot_generation_q + {3'd0, c_slot_field_q[1]};
      end
      OP_CLOSE_FREE: begin
        d_free_slot_q <= {c_dest_way_q, c_path_set_q};
        d_free_generation_q <= c_dest_generation_q;
      end
      default: begin
        d_free_slot_q <= c_entry_q[12:4];
        d_free_generation_q <= c_entry_q[3:0];
      end
    endcase
  end

  // Check the slot generation named by the entry
  assign generation_ok = (look_generation == d_entry_q[3:0]) && !d_entry_q[ENTRY_LOST];
  assign lookup_final = d_hit_q && !d_interim_q;
  assign response_command = d_command_q;
  assign response_status = d_status_q;

  // Expect a free of the moved copy after a related CLOSE
  // Lookups wait while the free may still be queued, which bounds the queue.
  always_ff @(posedge clk) begin
    if (d_first) begin
      d_generation_ok_q <= generation_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_expected_q <= 1'b0;
    end else begin
      close_expected_q <= d_first && (d_op_q == OP_LOOKUP) && lookup_final && (response_command == COMMAND_CLOSE)
                        && d_entry_q[ENTRY_HAS_SLOT] && generation_ok && !look_valid;
    end
  end

  // Note the slot of a successful CREATE for its FileId or release command
  // The note is made in stage C, before the flags of the slot are known,
  // because the move or release checks again that the slot is parked at this
  // generation. Either command clears the note as it reads it.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || sweep) begin
        tag_valid_q[t] <= 1'b0;
        tag_slot_q[t] <= 9'd0;
        tag_generation_q[t] <= 4'd0;
      end else if (c_first && c_is_q[OP_LOOKUP] && (c_tag_q == 6'(t))) begin
        tag_valid_q[t] <= c_hit_q && !c_interim_q && (c_data_q[111:110] == COMMAND_CREATE) && (c_data_q[95:64] == 32'd0)
                          && c_entry_q[ENTRY_HAS_SLOT];
        tag_slot_q[t] <= c_entry_q[12:4];
        tag_generation_q[t] <= c_entry_q[3:0];
      end else if (a_first && ((a_op_q == OP_MOVE_READ) || (a_op_q == OP_RELEASE)) && (a_tag_q == 6'(t))) begin
        tag_valid_q[t] <= 1'b0;
      end
    end
  end

  // Pulse the counters
  // The pulses need no reset of their own, because stage D is empty from the
  // first cycle of a reset on.
  always_ff @(posedge clk) begin
    count_eviction <= d_first && d_evict_q;
    count_interim <= d_first && (d_op_q == OP_LOOKUP) && d_hit_q && d_interim_q;
    count_unpaired <= d_first && (d_op_q == OP_LOOKUP) && !d_hit_q;
  end

  // Measure the path of each way from its last non-zero UTF-16 unit
  // The table keeps no length, because the path and FileId fill both macros
  // of a way, and path bytes beyond the length are always written as zero.
  // Both ways are measured before the way named by the entry is selected.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_bytes[way] = {path_rd_data[2 * way + 1], path_rd_data[2 * way][255:128]};
      way_length[way] = 6'd0;
      for (int unit = 0; unit < 24; unit++) begin
        if (|way_bytes[way][16 * unit +: 16]) begin
          way_length[way] = 6'(2 * unit + 2);
        end
      end
    end
  end

  // Select the way named by the entry
  assign record_low = path_rd_data[2 * d_entry_q[12]];
  assign path_bytes = way_bytes[d_entry_q[12]];
  assign path_length = way_length[d_entry_q[12]];

  // Build the two record beats
  always_comb begin
    path_lost = d_entry_q[ENTRY_HAS_SLOT] && !d_generation_ok_q;
    path_valid = d_entry_q[ENTRY_HAS_SLOT] && d_generation_ok_q && (path_length != 6'd0);
    record_fileid = (d_entry_q[ENTRY_HAS_SLOT] && d_generation_ok_q) ? record_low[127:0] : 128'd0;
    if (response_command[1]) begin
      record_length = d_entry_q[83:60];
      record_offset = d_entry_q[59:14];
    end else begin
      record_length = 24'd0;
      record_offset = 46'd0;
    end
    beat_head = {1'b1, response_command, path_valid, path_lost, d_entry_q[ENTRY_INTERIM]};
    beat_first = {response_status, d_flow_q, d_message_id_q, 6'd0, 136'd0};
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
      record_build <= d_first && (d_op_q == OP_LOOKUP) && lookup_final;
    end
  end

  // Send the record to egress
  // The first beat goes to egress straight from the path-table read register,
  // which saves the cycle of a separate output register on the pairing path.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= record_build;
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
  assign close_request = d_last && close_expected_q && (|record_low[127:0]);
  assign close_head_fileid = close_fileid_q[close_read_q];
  assign close_head_set = close_set_q[close_read_q];

  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      close_write_q <= 2'd0;
      close_read_q <= 2'd0;
      close_count_q <= 3'd0;
    end else begin
      if (close_request) begin
        close_write_q <= close_write_q + 2'd1;
      end
      if (close_issue) begin
        close_read_q <= close_read_q + 2'd1;
      end
      close_count_q <= close_count_q + 3'(close_request) - 3'(close_issue);
    end
  end

  for (genvar entry = 0; entry < CLOSE_DEPTH; entry++) begin : g_close
    logic         close_clk;
    logic [127:0] entry_fileid_q;
    logic [7:0]   entry_set_q;

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_request && (close_write_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
      entry_fileid_q <= record_low[127:0];
      entry_set_q <= close_fold;
    end

    assign close_fileid_q[entry] = entry_fileid_q;
    assign close_set_q[entry] = entry_set_q;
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
  // Leave scrubs out of the idle flag, because BIST takes the macros through
  // the wrappers' test inputs, which a scrub's write cannot reach.
  assign pending_idle = !(|held) && !move_waiting_q && !(a_valid_q && (a_op_q != OP_SCRUB)) && !(b_valid_q && !b_is_q[OP_SCRUB])
                      && !(c_valid_q && !c_is_q[OP_SCRUB]) && !(d_valid_q && (d_op_q != OP_SCRUB)) && !record_build
                      && !second_valid_q && !close_pending && !close_expected_q && !create_open;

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
