// Message slot table

module front_slot_table #(
  parameter int ENGINES = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       sweep,
  input  logic [7:0] slot_age,
  output logic       age_epoch,

  // Allocation at an element start
  input  logic       allocate_valid,
  input  logic [5:0] allocate_slot,
  output logic       candidate_valid,
  output logic [5:0] candidate_slot,
  output logic       candidate_window,
  output logic       all_parked,
  input  logic       resume_possible,
  input  logic       channel_idle [ENGINES],
  input  logic       channel_space [ENGINES],

  // Releases from the engines
  input  logic       release_valid [ENGINES],
  input  logic [1:0] release_slot [ENGINES],

  // Cut elements waiting for the flow's next segment
  input  logic       park_valid,
  input  logic [5:0] park_slot,
  input  logic [9:0] park_flow,
  input  logic       resume_valid,
  input  logic [5:0] resume_slot,
  input  logic       unpark_valid,
  input  logic [5:0] unpark_slot,
  input  logic [5:0] query_slot,
  input  logic [9:0] query_flow,
  output logic       query_hit,

  // Waiting slots past their age
  output logic       expire_valid,
  output logic [5:0] expire_slot,
  input  logic       expire_take
);

  localparam int SLOTS = 4 * ENGINES;

  logic             busy [SLOTS];
  logic             waiting [SLOTS];
  logic [9:0]       owner [SLOTS];
  logic [1:0]       age [SLOTS];
  logic             expired [SLOTS];
  logic [9:0]       prescale;
  logic             tick;
  logic [7:0]       epoch_count;
  logic [3:0]       round_robin;
  logic             engine_window [ENGINES];
  logic             engine_queue [ENGINES];
  logic [1:0]       engine_free_slot [ENGINES];
  logic             pick_valid;
  logic             pick_window;
  logic [3:0]       pick_engine;
  logic [1:0]       pick_slot;

  // Expire a slot at its second epoch boundary, one epoch being slot_age x 1,024 cycles.
  // It has then waited at least one whole epoch.
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= 10'd0;
      epoch_count <= 8'd0;
      age_epoch <= 1'b0;
    end else begin
      prescale <= prescale + 10'd1;
      age_epoch <= 1'b0;
      if (tick) begin
        if (epoch_count + 8'd1 >= slot_age) begin
          epoch_count <= 8'd0;
          age_epoch <= slot_age != 8'd0;
        end else begin
          epoch_count <= epoch_count + 8'd1;
        end
      end
    end
  end

  assign tick = prescale == 10'd1023;

  // Register a park before it reaches the slot state, since it comes from the walker's late step
  // decision. A resume or drop of the slot in the next cycle wins over it, and the owner check sees
  // it through the bypass below.
  logic       park_q;
  logic [5:0] park_slot_q;
  logic [9:0] park_flow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_q <= 1'b0;
    end else begin
      park_q <= park_valid;
    end
  end

  always_ff @(posedge clk) begin
    park_slot_q <= park_slot;
    park_flow_q <= park_flow;
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        busy[s] <= 1'b0;
        waiting[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_valid && allocate_slot == 6'(s)) begin
          busy[s] <= 1'b1;
        end else if (release_valid[s/4] && release_slot[s/4] == 2'(s%4)) begin
          busy[s] <= 1'b0;
        end

        if ((resume_valid && resume_slot == 6'(s))
            || (unpark_valid && unpark_slot == 6'(s))
            || (expire_take && expire_slot == 6'(s))) begin
          waiting[s] <= 1'b0;
        end else if (park_q && park_slot_q == 6'(s)) begin
          waiting[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (park_q && park_slot_q == 6'(s)) begin
        owner[s] <= park_flow_q;
        age[s] <= 2'd0;
      end else if (age_epoch && waiting[s] && age[s] != 2'd2) begin
        age[s] <= age[s] + 2'd1;
      end
    end
  end

  // Owner check for a resumed copy
  always_comb begin
    query_hit = park_q & (park_slot_q == query_slot) & (park_flow_q == query_flow);
    for (int s = 0; s < SLOTS; s++) begin
      if (query_slot == 6'(s) && waiting[s] && owner[s] == query_flow) begin
        query_hit = 1'b1;
      end
    end
  end

  // Every slot held by a cut element that waits for its flow's next segment. The flag may rise a
  // cycle late but never falls late, so an element is never skipped while a slot can still come
  // free: any release, expiry or resume in this cycle clears it at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      all_parked <= 1'b0;
    end else begin
      logic parked;
      parked = ~expire_valid & ~resume_possible;
      for (int s = 0; s < SLOTS; s++) begin
        parked = parked & busy[s] & waiting[s];
      end
      for (int e = 0; e < ENGINES; e++) begin
        parked = parked & ~release_valid[e];
      end
      all_parked <= parked;
    end
  end

  // Oldest-numbered expired slot first
  always_comb begin
    expire_valid = 1'b0;
    expire_slot = 6'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      expired[s] = waiting[s] & (sweep | (age[s] == 2'd2));
      if (expired[s]) begin
        expire_valid = 1'b1;
        expire_slot = 6'(s);
      end
    end
  end

  // Prefer an engine whose copy channel is idle, so the first words can come from the window
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic any_free;
      any_free = 1'b0;
      engine_free_slot[e] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (!busy[4*e + k]) begin
          any_free = 1'b1;
          engine_free_slot[e] = 2'(k);
        end
      end
      engine_window[e] = any_free & channel_idle[e] & channel_space[e];
      engine_queue[e] = any_free & channel_space[e];
    end
  end

  // Take the first engine at or after the round-robin pointer, else the first engine. Each engine
  // compares its own index with the pointer instead of being read at an index formed from it, so no
  // pointer value can select past the engines.
  always_comb begin
    pick_valid = 1'b0;
    pick_window = 1'b0;
    pick_engine = 4'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_queue[e]) begin
        pick_valid = 1'b1;
        pick_engine = 4'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_queue[e] && 4'(e) >= round_robin) begin
        pick_engine = 4'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_window[e]) begin
        pick_window = 1'b1;
        pick_engine = 4'(e);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_window[e] && 4'(e) >= round_robin) begin
        pick_engine = 4'(e);
      end
    end
  end

  always_comb begin
    pick_slot = 2'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (pick_engine == 4'(e)) begin
        pick_slot = engine_free_slot[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin <= 4'd0;
      candidate_valid <= 1'b0;
      candidate_slot <= 6'd0;
      candidate_window <= 1'b0;
    end else begin
      if (allocate_valid) begin
        round_robin <= (allocate_slot[5:2] == 4'(ENGINES - 1)) ? 4'd0 : allocate_slot[5:2] + 4'd1;
      end
      candidate_valid <= pick_valid & ~allocate_valid;
      candidate_slot <= {pick_engine, pick_slot};
      candidate_window <= pick_window;
    end
  end

endmodule
