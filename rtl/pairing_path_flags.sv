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

  logic       valid_q [512];
  logic       parked_q [512];
  logic [3:0] generation_q [512];
  logic       lru_q [256];

  logic [1:0] scan_state_q;
  logic [5:0] window_q;
  logic [7:0] window_free_q;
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
  logic       clear_all;
  logic       write_valid;
  logic       write_parked;
  logic [3:0] write_generation;

  // Read the two ways of a set
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      snapshot_valid[way] <= valid_q[{way[0], snapshot_set}];
      snapshot_parked[way] <= parked_q[{way[0], snapshot_set}];
      snapshot_generation[way] <= generation_q[{way[0], snapshot_set}];
    end
    snapshot_lru <= lru_q[snapshot_set];
  end

  // Read one slot for the pipeline, or for the scanner when the pipeline leaves the port free
  assign read_slot = look_busy ? look_slot : {window_q, pick};

  always_ff @(posedge clk) begin
    look_valid <= valid_q[read_slot];
    look_parked <= parked_q[read_slot];
    look_generation <= generation_q[read_slot];
  end

  // Find a free slot in a window of eight
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      window_free_q[index] <= !valid_q[{window_q, index[2:0]}] && !parked_q[{window_q, index[2:0]}];
    end
  end

  always_comb begin
    pick = 3'd0;
    pick_found = 1'b0;
    for (int index = 7; index >= 0; index--) begin
      if (window_free_q[index]) begin
        pick = index[2:0];
        pick_found = 1'b1;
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

  // Write one slot a cycle through its own clock gate
  // The pipeline and the scanner share one write word, so the scanner waits
  // for a cycle in which the pipeline writes no flags.
  assign clear_all = rst || clear;
  assign write_valid = clear_all ? 1'b0 : (update_valid && !update_free);
  assign write_parked = !clear_all && !update_valid;
  assign write_generation = clear_all ? 4'd0 : (update_valid ? update_generation : look_generation + 4'd1);

  for (genvar slot = 0; slot < 512; slot++) begin : g_slot
    logic slot_clk;
    logic slot_write;

    assign slot_write = clear_all || (update_valid && (update_slot == 9'(slot))) || (scan_take && (probe_slot_q == 9'(slot)));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic       slot_valid_q;
    logic       slot_parked_q;
    logic [3:0] slot_generation_q;

    always_ff @(posedge slot_clk) begin
      slot_valid_q <= write_valid;
      slot_parked_q <= write_parked;
      slot_generation_q <= write_generation;
    end

    assign valid_q[slot] = slot_valid_q;
    assign parked_q[slot] = slot_parked_q;
    assign generation_q[slot] = slot_generation_q;
  end

  // Point each set's LRU bit at the way not used last
  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (rst || clear) begin
        lru_q[set] <= 1'b0;
      end else if (update_valid && !update_free && (update_slot[7:0] == 8'(set))) begin
        lru_q[set] <= !update_slot[8];
      end
    end
  end

endmodule
