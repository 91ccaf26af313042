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
  output logic       snapshot_lru,

  input  logic       look_busy,
  input  logic [8:0] look_slot,
  output logic       look_valid,
  output logic       look_parked,
  output logic [3:0] look_generation,

  input  logic       update_valid,
  input  logic [8:0] update_slot,
  input  logic       update_free,
  input  logic [3:0] update_generation,

  input  logic [7:0] busy_set [3],
  input  logic [2:0] busy_valid,

  output logic       free_path_valid,
  output logic [8:0] free_path_slot,
  output logic [3:0] free_path_generation,
  input  logic       free_path_take
);

  localparam logic [1:0] SCAN_READ = 2'd0;
  localparam logic [1:0] SCAN_PICK = 2'd1;
  localparam logic [1:0] SCAN_CHECK = 2'd2;

  localparam int GROUPS = 16;
  localparam int GROUP_SLOTS = 512 / GROUPS;

  logic       valid_q [512];
  logic       parked_q [512];
  logic [3:0] generation_q [512];
  logic       lru_q [256];

  logic [1:0] scan_state_q;
  logic [5:0] window_q;
  logic [7:0] window_free;
  logic [2:0] pick;
  logic       pick_found;
  logic [8:0] probe_slot_q;
  logic [8:0] read_slot;
  logic       suppressed;
  logic       offer_open;
  logic       scan_take;
  logic       offer_q;
  logic [8:0] offer_slot_q;
  logic [3:0] offer_generation_q;
  logic       write_enable;
  logic       write_valid;
  logic       write_parked;
  logic [3:0] write_generation;
  logic [8:0] write_slot;
  logic       write_lru;

  logic       held_write_q;
  logic       held_clear_q;
  logic [8:0] held_slot_q;
  logic       held_valid_q;
  logic       held_parked_q;
  logic [3:0] held_generation_q;
  logic       held_lru_q;
  logic [1:0] snapshot_hit;
  logic       look_hit;
  logic [7:0] window_hit;

  // Forward the write that is still on its way into the flags
  // Flag writes land one cycle after they are issued, so every read port
  // takes the held write in place of the stored value of its slot.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      snapshot_hit[way] = held_write_q && (held_slot_q == {way[0], snapshot_set});
    end
    look_hit = held_write_q && (held_slot_q == read_slot);
    for (int index = 0; index < 8; index++) begin
      window_hit[index] = held_write_q && (held_slot_q == {window_q, index[2:0]});
    end
  end

  // Read the two ways of a set
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      snapshot_valid[way] <= snapshot_hit[way] ? held_valid_q : valid_q[{way[0], snapshot_set}];
      snapshot_parked[way] <= snapshot_hit[way] ? held_parked_q : parked_q[{way[0], snapshot_set}];
      snapshot_generation[way] <= snapshot_hit[way] ? held_generation_q : generation_q[{way[0], snapshot_set}];
    end
    if (held_lru_q && (held_slot_q[7:0] == snapshot_set)) begin
      snapshot_lru <= !held_slot_q[8];
    end else begin
      snapshot_lru <= lru_q[snapshot_set];
    end
  end

  // Read one slot for the pipeline, or for the scanner when the pipeline leaves the port free
  assign read_slot = look_busy ? look_slot : {window_q, pick};

  always_ff @(posedge clk) begin
    look_valid <= look_hit ? held_valid_q : valid_q[read_slot];
    look_parked <= look_hit ? held_parked_q : parked_q[read_slot];
    look_generation <= look_hit ? held_generation_q : generation_q[read_slot];
  end

  // Find a free slot in a window of eight
  // The pick is registered, so that the slot mux of the scanner's read starts at a flop.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (window_hit[index]) begin
        window_free[index] = !held_valid_q && !held_parked_q;
      end else begin
        window_free[index] = !valid_q[{window_q, index[2:0]}] && !parked_q[{window_q, index[2:0]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick <= 3'd0;
    pick_found <= 1'b0;
    for (int index = 7; index >= 0; index--) begin
      if (window_free[index]) begin
        pick <= index[2:0];
        pick_found <= 1'b1;
      end
    end
  end

  // Keep out of sets that the pipeline is deciding on
  // The pipeline chooses a way from a flag snapshot taken two cycles before it
  // writes, so the scanner must not park a slot of such a set in between.
  always_comb begin
    suppressed = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      if (busy_valid[stage] && (busy_set[stage] == probe_slot_q[7:0])) begin
        suppressed = 1'b1;
      end
    end
  end

  assign offer_open = !offer_q || free_path_take;
  assign scan_take = (scan_state_q == SCAN_CHECK) && !look_valid && !look_parked && !suppressed && !update_valid && offer_open && !clear;

  // Step the scanner
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      scan_state_q <= SCAN_READ;
      window_q <= 6'd0;
      probe_slot_q <= 9'd0;
    end else begin
      case (scan_state_q)
        SCAN_READ: begin
          if (offer_open) begin
            scan_state_q <= SCAN_PICK;
          end
        end
        SCAN_PICK: begin
          if (!pick_found) begin
            window_q <= window_q + 6'd1;
            scan_state_q <= SCAN_READ;
          end else if (!look_busy) begin
            probe_slot_q <= {window_q, pick};
            scan_state_q <= SCAN_CHECK;
          end
        end
        default: begin
          scan_state_q <= SCAN_READ;
        end
      endcase
    end
  end

  // Hold the offer until the front end takes it
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      offer_q <= 1'b0;
      offer_slot_q <= 9'd0;
      offer_generation_q <= 4'd0;
    end else if (scan_take) begin
      offer_q <= 1'b1;
      offer_slot_q <= probe_slot_q;
      offer_generation_q <= look_generation + 4'd1;
    end else if (free_path_take) begin
      offer_q <= 1'b0;
    end
  end

  assign free_path_valid = offer_q;
  assign free_path_slot = offer_slot_q;
  assign free_path_generation = offer_generation_q;

  // Choose the one flag write of this cycle
  // The pipeline and the scanner share one write word, so the scanner waits
  // for a cycle in which the pipeline writes no flags.
  assign write_enable = update_valid || scan_take;
  assign write_slot = update_valid ? update_slot : probe_slot_q;
  assign write_valid = update_valid && !update_free;
  assign write_parked = !update_valid;
  assign write_generation = update_valid ? update_generation : look_generation + 4'd1;
  assign write_lru = update_valid && !update_free;

  // Hold the write for forwarding and for the set order bits
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_write_q <= 1'b0;
      held_clear_q <= 1'b1;
      held_lru_q <= 1'b0;
    end else begin
      held_write_q <= write_enable;
      held_clear_q <= 1'b0;
      held_lru_q <= write_lru;
    end
  end

  always_ff @(posedge clk) begin
    held_slot_q <= write_slot;
    held_valid_q <= write_valid;
    held_parked_q <= write_parked;
    held_generation_q <= write_generation;
  end

  // Write the slots from a register copy of their own group
  // Each group of 32 slots has its own copy of the write and of the clear, so
  // that no net after the last register fans out to more than one group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       group_write_q;
    logic       group_clear_q;
    logic [4:0] group_index_q;
    logic       group_valid_q;
    logic       group_parked_q;
    logic [3:0] group_generation_q;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        group_write_q <= 1'b0;
        group_clear_q <= 1'b1;
      end else begin
        group_write_q <= write_enable && (write_slot[8:5] == 4'(group));
        group_clear_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      group_index_q <= write_slot[4:0];
      group_valid_q <= write_valid && !rst && !clear;
      group_parked_q <= write_parked && !rst && !clear;
      group_generation_q <= (rst || clear) ? 4'd0 : write_generation;
    end

    for (genvar member = 0; member < GROUP_SLOTS; member++) begin : g_slot
      logic       slot_clk;
      logic       slot_write;
      logic       slot_valid_q;
      logic       slot_parked_q;
      logic [3:0] slot_generation_q;

      assign slot_write = group_clear_q || (group_write_q && (group_index_q == 5'(member)));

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

      assign valid_q[GROUP_SLOTS * group + member] = slot_valid_q;
      assign parked_q[GROUP_SLOTS * group + member] = slot_parked_q;
      assign generation_q[GROUP_SLOTS * group + member] = slot_generation_q;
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
