// Path-table slot flags

module pairing_path_flags (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       scan_en,

  input  logic [7:0] snapshot_set,
  output logic [1:0] snapshot_valid,
  output logic [1:0] snapshot_parked,
  output logic [3:0] snapshot_generation [2],
  output logic [1:0] snapshot_blocked,
  output logic [1:0] snapshot_named,
  output logic       snapshot_lru,

  input  logic       look_load,
  input  logic [8:0] look_slot,
  output logic       look_valid,
  output logic       look_parked,
  output logic [3:0] look_generation,
  output logic [3:0] look_generation_early,

  input  logic       update_valid,
  input  logic [8:0] update_slot,
  input  logic       update_free,
  input  logic [3:0] update_generation,
  input  logic       update_step,
  input  logic [2:0] update_count,
  input  logic       update_count_only,
  input  logic       update_claim,
  input  logic       pass_end,

  input  logic [7:0] busy_set [4],
  input  logic [3:0] busy_valid,

  output logic       free_path_valid,
  output logic [8:0] free_path_slot,
  output logic [3:0] free_path_generation,
  input  logic       free_path_take,

  output logic       scan_hold
);

  localparam logic [2:0] SCAN_READ = 3'd0;
  localparam logic [2:0] SCAN_PICK = 3'd1;
  localparam logic [2:0] SCAN_WAIT = 3'd2;
  localparam logic [2:0] SCAN_SETTLE = 3'd3;
  localparam logic [2:0] SCAN_CHECK = 3'd4;
  localparam logic [2:0] SCAN_TAKE = 3'd5;

  localparam int GROUPS = 16;
  localparam int GROUP_SLOTS = 512 / GROUPS;
  localparam int SPILLS = 4;

  localparam logic [2:0] COUNT_KEEP = 3'd0;
  localparam logic [2:0] COUNT_ADD = 3'd1;
  localparam logic [2:0] COUNT_SUB = 3'd2;
  localparam logic [2:0] COUNT_ONE = 3'd3;
  localparam logic [2:0] COUNT_ZERO = 3'd4;
  localparam logic [2:0] COUNT_FOUND = 3'd5;
  localparam logic [2:0] COUNT_JOIN = 3'd6;

  // Named counts 0 to 5 are exact, and FIVE with a spill entry adds the
  // entry's count. The pass end moves MANY to CHECK and CHECK to 0, and FOUND
  // or ADD moves CHECK back to MANY.
  localparam logic [2:0] NAMED_FIVE = 3'd5;
  localparam logic [2:0] NAMED_CHECK = 3'd6;
  localparam logic [2:0] NAMED_MANY = 3'd7;

  logic       lru_q [256];

  // Spill entries of slots named more than five times
  logic [SPILLS-1:0]       spill_valid_q;
  logic [SPILLS-1:0][8:0]  spill_slot_q;
  logic [SPILLS-1:0][10:0] spill_extra_q;
  logic [SPILLS-1:0]       spill_match;
  logic [SPILLS-1:0]       spill_first_free;
  logic                    spill_hit;
  logic                    spill_room;
  logic [GROUPS-1:0]       group_spill_add;
  logic [GROUPS-1:0]       group_spill_sub;
  logic [GROUPS-1:0]       group_spill_reset;
  logic [GROUPS-1:0]       group_spill_new;

  // Flag writes of the last two cycles
  logic       held_write_q;
  logic       held_clear_q;
  logic [8:0] held_slot_q;
  logic       held_valid_q;
  logic       held_parked_q;
  logic [3:0] held_generation_q;
  logic       held_count_q;
  logic       held_named_q;
  logic       held_cross_q;
  logic       held_lru_q;
  logic       older_write_q;
  logic [8:0] older_slot_q;
  logic       older_valid_q;
  logic       older_parked_q;
  logic [3:0] older_generation_q;
  logic       older_count_q;
  logic       older_named_q;
  logic       older_cross_q;
  logic       older_lru_q;

  // Two-step reads
  logic       snapshot_group_valid_q [GROUPS];
  logic       snapshot_group_parked_q [GROUPS];
  logic [3:0] snapshot_group_generation_q [GROUPS];
  logic       snapshot_group_named_q [GROUPS];
  logic       snapshot_group_recent_q [GROUPS];
  logic       snapshot_group_lru_q [8];
  logic [7:0] snapshot_set_q;
  logic [8:0] look_index_q;
  logic [8:0] look_late_q;
  logic       look_group_valid_q [GROUPS];
  logic       look_group_parked_q [GROUPS];
  logic [3:0] look_group_generation_q [GROUPS];
  logic       look_group_recent_q [GROUPS];
  logic       look_group_named_q [GROUPS];
  logic       look_read_valid;
  logic       look_read_parked;
  logic [3:0] look_read_generation;
  logic       look_read_recent;
  logic       look_read_named;
  logic       look_blocked;
  logic       look_named;

  // Scanner and offers
  logic [2:0]  scan_state_q;
  logic [3:0]  window_q;
  logic [31:0] window_free_q;
  logic [4:0]  pick;
  logic        pick_found;
  logic [8:0]  probe_slot_q;
  logic        scan_issue;
  logic        suppressed;
  logic        scan_take;
  logic        probe_stale_q;
  logic        take_waited_q;
  logic        offer_q;
  logic [8:0]  offer_slot_q;
  logic [3:0]  offer_generation_q;
  logic        spare_q;
  logic [8:0]  spare_slot_q;
  logic [3:0]  spare_generation_q;
  logic [3:0]  take_generation;
  logic        take_step;
  logic [31:0] group_free [GROUPS];

  // Flag write of this cycle
  logic       write_enable;
  logic       write_valid;
  logic       write_parked;
  logic [3:0] write_generation;
  logic       write_flags;
  logic [2:0] write_count;
  logic       write_counted;
  logic       write_named;
  logic [8:0] write_slot;
  logic       write_cross;
  logic       write_lru;

  // Read the first step of the snapshot and look ports
  // The first step selects within each group of 32 slots (in g_group below)
  // from the stored flags alone. A write lands two cycles after it is issued,
  // so the second step forwards the writes of the last two cycles.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      snapshot_group_lru_q[part] <= lru_q[GROUP_SLOTS * part + int'(snapshot_set[4:0])];
    end
    snapshot_set_q <= snapshot_set;
    look_late_q <= look_index_q;
  end

  // Finish the snapshot of the two ways of a set
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      logic [8:0] slot;
      logic [3:0] generation;
      logic       named;
      logic       recent;
      slot = {way[0], snapshot_set_q};
      recent = snapshot_group_recent_q[slot[8:5]];
      if (held_write_q && (held_slot_q == slot)) begin
        snapshot_valid[way] <= held_valid_q;
        snapshot_parked[way] <= held_parked_q;
        generation = held_generation_q;
        recent = recent || held_cross_q || (older_write_q && (older_slot_q == slot) && older_cross_q);
      end else if (older_write_q && (older_slot_q == slot)) begin
        snapshot_valid[way] <= older_valid_q;
        snapshot_parked[way] <= older_parked_q;
        generation = older_generation_q;
        recent = recent || older_cross_q;
      end else begin
        snapshot_valid[way] <= snapshot_group_valid_q[slot[8:5]];
        snapshot_parked[way] <= snapshot_group_parked_q[slot[8:5]];
        generation = snapshot_group_generation_q[slot[8:5]];
      end

      // Forward the named flag of a recent count write
      // A subtraction may or may not reach 0, so it is taken as still named.
      if (held_count_q && (held_slot_q == slot)) begin
        named = held_named_q;
      end else if (older_count_q && (older_slot_q == slot)) begin
        named = older_named_q;
      end else begin
        named = snapshot_group_named_q[slot[8:5]];
      end
      snapshot_generation[way] <= generation;
      snapshot_named[way] <= named;

      // A slot that no pending entry names is taken at its own generation, so
      // only a named slot is held at the end of its half.
      snapshot_blocked[way] <= recent && (generation[2:0] == 3'd7) && named;
    end
    if (held_lru_q && (held_slot_q[7:0] == snapshot_set_q)) begin
      snapshot_lru <= !held_slot_q[8];
    end else if (older_lru_q && (older_slot_q[7:0] == snapshot_set_q)) begin
      snapshot_lru <= !older_slot_q[8];
    end else begin
      snapshot_lru <= snapshot_group_lru_q[snapshot_set_q[7:5]];
    end
  end

  // Finish the look read
  always_comb begin
    look_read_recent = look_group_recent_q[look_late_q[8:5]];
    if (held_write_q && (held_slot_q == look_late_q)) begin
      look_read_valid = held_valid_q;
      look_read_parked = held_parked_q;
      look_read_generation = held_generation_q;
      look_read_recent = look_read_recent || held_cross_q || (older_write_q && (older_slot_q == look_late_q) && older_cross_q);
    end else if (older_write_q && (older_slot_q == look_late_q)) begin
      look_read_valid = older_valid_q;
      look_read_parked = older_parked_q;
      look_read_generation = older_generation_q;
      look_read_recent = look_read_recent || older_cross_q;
    end else begin
      look_read_valid = look_group_valid_q[look_late_q[8:5]];
      look_read_parked = look_group_parked_q[look_late_q[8:5]];
      look_read_generation = look_group_generation_q[look_late_q[8:5]];
    end
    if (held_count_q && (held_slot_q == look_late_q)) begin
      look_read_named = held_named_q;
    end else if (older_count_q && (older_slot_q == look_late_q)) begin
      look_read_named = older_named_q;
    end else begin
      look_read_named = look_group_named_q[look_late_q[8:5]];
    end
  end

  assign look_generation_early = look_read_generation;

  always_ff @(posedge clk) begin
    look_valid <= look_read_valid;
    look_parked <= look_read_parked;
    look_generation <= look_read_generation;
    look_blocked <= look_read_recent && (look_read_generation[2:0] >= 3'd6);
    look_named <= look_read_named;
  end

  // Load the look index a cycle ahead
  // The pipeline claims the port with look_load, and the scanner probes in
  // any other cycle, so the index reaches the slot multiplexers from a flop.
  assign scan_issue = (scan_state_q == SCAN_PICK) && pick_found && !look_load && !spare_q && !clear;

  always_ff @(posedge clk) begin
    if (look_load) begin
      look_index_q <= look_slot;
    end else begin
      look_index_q <= {window_q, pick};
    end
  end

  // Find a free slot in a group of 32
  // The group is read without forwarding, because the probe checks the slot
  // again through the look port before it is taken.
  always_comb begin
    pick = 5'd0;
    pick_found = 1'b0;
    for (int index = 31; index >= 0; index--) begin
      if (window_free_q[index]) begin
        pick = 5'(index);
        pick_found = 1'b1;
      end
    end
  end

  // Keep out of sets that the pipeline is deciding on
  // The pipeline chooses a way from a flag snapshot taken four cycles before
  // it writes, so the scanner must not park a slot of such a set in between.
  always_comb begin
    suppressed = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (busy_valid[stage] && (busy_set[stage] == probe_slot_q[7:0])) begin
        suppressed = 1'b1;
      end
    end
  end

  // Take the probed slot in a cycle that the pipeline leaves free
  // update_claim comes from stage registers alone, so the take does not wait
  // for the pipeline's own flag decision. A blocked take keeps its probe and
  // tries again in the next cycle, unless a claimed write may have named its
  // slot since the check read the flags.
  assign scan_take = (scan_state_q == SCAN_TAKE) && !suppressed && !update_claim && !clear;

  // Note a claimed write to the probed slot
  always_ff @(posedge clk) begin
    if (rst || clear || scan_issue) begin
      probe_stale_q <= 1'b0;
    end else if (update_claim && (update_slot == probe_slot_q)) begin
      probe_stale_q <= 1'b1;
    end
  end

  // Hold pipeline issue from the third blocked cycle of a take until a take
  // The operations in flight then leave stage D within eight cycles, after
  // which no claim or busy set can block the take. The hold ends when the
  // scanner reads a group again, so a table without a free slot never stops
  // the pipeline.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      take_waited_q <= 1'b0;
      scan_hold <= 1'b0;
    end else begin
      take_waited_q <= (scan_state_q == SCAN_TAKE) && !scan_take;
      if (scan_take || (scan_state_q == SCAN_READ)) begin
        scan_hold <= 1'b0;
      end else if ((scan_state_q == SCAN_TAKE) && take_waited_q) begin
        scan_hold <= 1'b1;
      end
    end
  end

  // Step the scanner
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      scan_state_q <= SCAN_READ;
      window_q <= 4'd0;
      window_free_q <= 32'd0;
      probe_slot_q <= 9'd0;
    end else begin
      case (scan_state_q)
        SCAN_READ: begin
          window_free_q <= group_free[window_q];
          scan_state_q <= SCAN_PICK;
        end
        SCAN_PICK: begin
          if (!pick_found) begin
            window_q <= window_q + 4'd1;
            scan_state_q <= SCAN_READ;
          end else if (scan_issue) begin
            probe_slot_q <= {window_q, pick};
            scan_state_q <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          scan_state_q <= SCAN_SETTLE;
        end
        SCAN_SETTLE: begin
          scan_state_q <= SCAN_CHECK;
        end
        SCAN_CHECK: begin
          take_generation <= look_generation + {3'd0, look_named};
          take_step <= look_named;
          if (!look_valid && !look_parked && !look_blocked) begin
            scan_state_q <= SCAN_TAKE;
          end else begin
            scan_state_q <= SCAN_READ;
          end
        end
        default: begin
          if (scan_take || probe_stale_q) begin
            window_free_q[probe_slot_q[4:0]] <= 1'b0;
            scan_state_q <= SCAN_PICK;
          end
        end
      endcase
    end
  end

  // Hold two offers, so that the next one is ready when the front end takes one
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      offer_q <= 1'b0;
      spare_q <= 1'b0;
    end else if (free_path_take) begin
      offer_q <= spare_q || scan_take;
      spare_q <= spare_q && scan_take;
    end else if (scan_take) begin
      offer_q <= 1'b1;
      spare_q <= offer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (free_path_take) begin
      if (spare_q) begin
        offer_slot_q <= spare_slot_q;
        offer_generation_q <= spare_generation_q;
      end else begin
        offer_slot_q <= probe_slot_q;
        offer_generation_q <= take_generation;
      end
    end else if (scan_take && !offer_q) begin
      offer_slot_q <= probe_slot_q;
      offer_generation_q <= take_generation;
    end
    if (scan_take) begin
      spare_slot_q <= probe_slot_q;
      spare_generation_q <= take_generation;
    end
  end

  assign free_path_valid = offer_q;
  assign free_path_slot = offer_slot_q;
  assign free_path_generation = offer_generation_q;

  // Choose the one flag write of this cycle
  // The pipeline and the scanner share one write word, so the scanner waits
  // for a cycle in which the pipeline writes no flags.
  assign write_enable = update_valid || scan_take;
  assign write_flags = write_enable && !(update_valid && update_count_only);
  assign write_slot = update_valid ? update_slot : probe_slot_q;
  assign write_valid = update_valid && !update_free;
  assign write_parked = !update_valid;
  assign write_generation = update_valid ? update_generation : take_generation;
  assign write_lru = update_valid && !update_free && !update_count_only;

  // Choose the count change
  // A park steps a named slot, so the count starts again at 0 in either case.
  assign write_count = update_valid ? update_count : COUNT_ZERO;
  assign write_counted = write_enable && (write_count != COUNT_KEEP) && (write_count != COUNT_FOUND);
  assign write_named = write_count != COUNT_ZERO;

  // Mark a step into the other half of the generations
  // A park counts the step that a release of the slot may add later, so that
  // the release never needs to wait.
  assign write_cross = update_valid ? (update_step && !update_count_only && (update_generation[2:0] == 3'd0))
                                    : ((take_step && (take_generation[2:0] == 3'd0)) || (take_generation[2:0] == 3'd7));

  // Hold the writes for forwarding and for the set order bits
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_write_q <= 1'b0;
      held_count_q <= 1'b0;
      held_clear_q <= 1'b1;
      held_lru_q <= 1'b0;
      older_write_q <= 1'b0;
      older_count_q <= 1'b0;
      older_lru_q <= 1'b0;
    end else begin
      held_write_q <= write_flags;
      held_count_q <= write_counted;
      held_clear_q <= 1'b0;
      held_lru_q <= write_lru;
      older_write_q <= held_write_q;
      older_count_q <= held_count_q;
      older_lru_q <= held_lru_q;
    end
  end

  always_ff @(posedge clk) begin
    held_slot_q <= write_slot;
    held_valid_q <= write_valid;
    held_parked_q <= write_parked;
    held_generation_q <= write_generation;
    held_named_q <= write_named;
    held_cross_q <= write_cross;
    older_slot_q <= held_slot_q;
    older_valid_q <= held_valid_q;
    older_parked_q <= held_parked_q;
    older_generation_q <= held_generation_q;
    older_named_q <= held_named_q;
    older_cross_q <= held_cross_q;
  end

  // Write the slots from a register copy of their own group
  // Each group of 32 slots has its own copy of the write and of the clear, so
  // that no net after the last register fans out to more than one group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       group_write_q;
    logic       group_count_q;
    logic       group_clear_q;
    logic       group_pass_end_q;
    logic [4:0] group_index_q;
    logic       group_valid_q;
    logic       group_parked_q;
    logic [3:0] group_generation_q;
    logic [2:0] group_change_q;
    logic       group_cross_q;
    logic [2:0] group_named;
    logic [2:0] group_named_next;
    logic       group_joined;
    logic       group_added;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        group_write_q <= 1'b0;
        group_count_q <= 1'b0;
        group_clear_q <= 1'b1;
        group_pass_end_q <= 1'b0;
      end else begin
        group_write_q <= write_flags && (write_slot[8:5] == 4'(group));
        group_count_q <= write_enable && (write_count != COUNT_KEEP) && (write_slot[8:5] == 4'(group));
        group_clear_q <= 1'b0;
        group_pass_end_q <= pass_end;
      end
    end

    always_ff @(posedge clk) begin
      group_index_q <= write_slot[4:0];
      group_valid_q <= write_valid && !rst && !clear;
      group_parked_q <= write_parked && !rst && !clear;
      group_generation_q <= (rst || clear) ? 4'd0 : write_generation;
      group_change_q <= (rst || clear) ? COUNT_ZERO : write_count;
      group_cross_q <= write_cross;
    end

    logic [31:0] member_valid;
    logic [31:0] member_parked;
    logic [31:0] member_recent;
    logic [31:0] member_blocked;
    logic [31:0] member_named;
    logic [3:0]  member_generation [GROUP_SLOTS];
    logic [2:0]  member_count [GROUP_SLOTS];
    logic        snapshot_valid_q;
    logic        snapshot_parked_q;
    logic [3:0]  snapshot_generation_q;
    logic        snapshot_named_q;
    logic        snapshot_recent_q;
    logic        look_valid_q;
    logic        look_parked_q;
    logic [3:0]  look_generation_q;
    logic        look_recent_q;
    logic        look_named_q;

    always_ff @(posedge clk) begin
      snapshot_valid_q <= member_valid[snapshot_set[4:0]];
      snapshot_parked_q <= member_parked[snapshot_set[4:0]];
      snapshot_generation_q <= member_generation[snapshot_set[4:0]];
      snapshot_named_q <= member_named[snapshot_set[4:0]];
      snapshot_recent_q <= member_recent[snapshot_set[4:0]];
      look_valid_q <= member_valid[look_index_q[4:0]];
      look_parked_q <= member_parked[look_index_q[4:0]];
      look_generation_q <= member_generation[look_index_q[4:0]];
      look_recent_q <= member_recent[look_index_q[4:0]];
      look_named_q <= member_named[look_index_q[4:0]];
    end

    assign snapshot_group_valid_q[group] = snapshot_valid_q;
    assign snapshot_group_parked_q[group] = snapshot_parked_q;
    assign snapshot_group_generation_q[group] = snapshot_generation_q;
    assign snapshot_group_named_q[group] = snapshot_named_q;
    assign snapshot_group_recent_q[group] = snapshot_recent_q;
    assign look_group_valid_q[group] = look_valid_q;
    assign look_group_parked_q[group] = look_parked_q;
    assign look_group_generation_q[group] = look_generation_q;
    assign look_group_recent_q[group] = look_recent_q;
    assign look_group_named_q[group] = look_named_q;
    assign group_free[group] = ~member_valid & ~member_parked & ~member_blocked;

    // Apply the count change to the stored count of the written slot
    // The group reads the slot's own count in the cycle of the write, so a
    // change never starts from a count that an earlier write has left stale.
    assign group_named = member_count[group_index_q];
    assign group_joined = member_generation[group_index_q] == group_generation_q;
    assign group_added = (group_change_q == COUNT_ADD) || ((group_change_q == COUNT_JOIN) && group_joined);

    always_comb begin
      group_named_next = group_named;
      case (group_change_q)
        COUNT_ADD, COUNT_JOIN: begin
          if (group_added) begin
            if (group_named < NAMED_FIVE) begin
              group_named_next = group_named + 3'd1;
            end else if (!((group_named == NAMED_FIVE) && (spill_hit || spill_room))) begin
              group_named_next = NAMED_MANY;
            end
          end
        end
        COUNT_SUB: begin
          if ((group_named != 3'd0) && (group_named < NAMED_FIVE)) begin
            group_named_next = group_named - 3'd1;
          end else if ((group_named == NAMED_FIVE) && !spill_hit) begin
            group_named_next = NAMED_FIVE - 3'd1;
          end
        end
        COUNT_ONE: group_named_next = 3'd1;
        COUNT_ZERO: group_named_next = 3'd0;
        COUNT_FOUND: begin
          if (group_named == NAMED_CHECK) begin
            group_named_next = NAMED_MANY;
          end
        end
        default: begin
        end
      endcase
    end

    // Report the written slot's change to the spill entries
    assign group_spill_add[group] = group_count_q && group_added;
    assign group_spill_sub[group] = group_count_q && (group_change_q == COUNT_SUB);
    assign group_spill_reset[group] = group_count_q && ((group_change_q == COUNT_ONE) || (group_change_q == COUNT_ZERO));
    assign group_spill_new[group] = group_count_q && group_added && (group_named == NAMED_FIVE);

    for (genvar member = 0; member < GROUP_SLOTS; member++) begin : g_slot
      logic       slot_clk;
      logic       count_clk;
      logic       slot_write;
      logic       count_write;
      logic       count_age;
      logic       slot_valid_q;
      logic       slot_parked_q;
      logic [3:0] slot_generation_q;
      logic [2:0] slot_count_q;
      logic       crossed_current_q;
      logic       crossed_previous_q;

      assign slot_write = group_clear_q || (group_write_q && (group_index_q == 5'(member)));
      assign count_write = group_clear_q || (group_count_q && (group_index_q == 5'(member)));

      // Note a step into the other half in this scrub pass and the one before
      // A slot that stepped there since the previous pass began may not step
      // back yet, because the pending entries that still name its old half are
      // marked lost only by a whole pass that starts after the step.
      always_ff @(posedge clk) begin
        if (group_clear_q) begin
          crossed_current_q <= 1'b0;
          crossed_previous_q <= 1'b0;
        end else begin
          if (group_pass_end_q) begin
            crossed_previous_q <= crossed_current_q;
          end
          if (slot_write && group_cross_q) begin
            crossed_current_q <= 1'b1;
          end else if (group_pass_end_q) begin
            crossed_current_q <= 1'b0;
          end
        end
      end

      assign member_recent[member] = crossed_current_q || crossed_previous_q;
      assign member_blocked[member] = member_recent[member] && (slot_generation_q[2:1] == 2'b11);

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_valid_q <= group_valid_q;
        slot_parked_q <= group_parked_q;
        slot_generation_q <= group_generation_q;
      end

      // Age a saturated count at the pass end
      // MANY (7) becomes CHECK (6) and CHECK becomes 0, which only bit 0 tells apart.
      assign count_age = group_pass_end_q && slot_count_q[2] && slot_count_q[1];

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_write || count_age),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (count_write) begin
          slot_count_q <= group_named_next;
        end else begin
          slot_count_q <= {slot_count_q[0], slot_count_q[0], 1'b0};
        end
      end

      assign member_valid[member] = slot_valid_q;
      assign member_parked[member] = slot_parked_q;
      assign member_generation[member] = slot_generation_q;
      assign member_count[member] = slot_count_q;
      assign member_named[member] = slot_count_q != 3'd0;
    end
  end

  // Find the spill entry of the written slot and a free one
  always_comb begin
    spill_first_free = '0;
    for (int entry = SPILLS - 1; entry >= 0; entry--) begin
      spill_match[entry] = spill_valid_q[entry] && (spill_slot_q[entry] == held_slot_q);
      if (!spill_valid_q[entry]) begin
        spill_first_free = SPILLS'(1) << entry;
      end
    end
  end

  assign spill_hit = |spill_match;
  assign spill_room = !(&spill_valid_q);

  // Count the entries of a slot beyond five
  // A slot holds a spill entry only while its stored count is FIVE, so a
  // restart of the count frees the entry. Without a free entry the slot goes
  // to MANY and waits for the scrub.
  always_ff @(posedge clk) begin
    if (held_clear_q) begin
      spill_valid_q <= '0;
    end else begin
      for (int entry = 0; entry < SPILLS; entry++) begin
        if (spill_match[entry]) begin
          if ((|group_spill_reset) || ((|group_spill_sub) && (spill_extra_q[entry] == 11'd1))) begin
            spill_valid_q[entry] <= 1'b0;
          end else if (|group_spill_add) begin
            spill_extra_q[entry] <= spill_extra_q[entry] + 11'd1;
          end else if (|group_spill_sub) begin
            spill_extra_q[entry] <= spill_extra_q[entry] - 11'd1;
          end
        end else if (spill_first_free[entry] && !spill_hit && (|group_spill_new)) begin
          spill_valid_q[entry] <= 1'b1;
          spill_slot_q[entry] <= held_slot_q;
          spill_extra_q[entry] <= 11'd1;
        end
      end
    end
  end

  // Point each set's LRU bit at the way not used last
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (held_clear_q) begin
        lru_q[set] <= 1'b0;
      end else if (held_lru_q && (held_slot_q[7:0] == 8'(set))) begin
        lru_q[set] <= !held_slot_q[8];
      end
    end
  end

endmodule
