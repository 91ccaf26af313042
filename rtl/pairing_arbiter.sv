// Command link arbiter

module pairing_arbiter #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               command_valid [ENGINES],
  output logic               command_ready [ENGINES],
  input  logic [2:0]         command_kind [ENGINES],
  input  logic [5:0]         command_tag [ENGINES],
  input  logic [255:0]       command_data [ENGINES],
  input  logic [9:0]         command_stamp [ENGINES],
  input  logic [1:0]         command_steps [ENGINES],
  input  logic               order_wait [ENGINES],
  input  logic [9:0]         order_wait_stamp [ENGINES],

  input  logic [ENGINES-1:0] copy_event,
  input  logic               cross_valid,
  input  logic [8:0]         cross_connection,
  input  logic               cross_half,
  output logic [9:0]         order_stamp,
  output logic               order_hold,

  output logic [ENGINES-1:0] held,
  output logic [ENGINES-1:0] winner,
  output logic [2:0]         held_kind [ENGINES],
  output logic [5:0]         held_tag [ENGINES],
  output logic [255:0]       held_data [ENGINES],
  output logic [1:0]         held_steps [ENGINES],
  output logic [7:0]         held_pending_set [ENGINES],
  output logic [7:0]         held_path_set [ENGINES],
  output logic               create_open,
  output logic               create_last_beat,

  input  logic [ENGINES-1:0] take
);

  localparam int INDEX_BITS = $clog2(ENGINES);

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_CREATE = 3'd3;
  localparam logic [2:0] KIND_PATH = 3'd4;

  logic [ENGINES-1:0]    held_q;
  logic [ENGINES-1:0]    arrive;
  logic [ENGINES-1:0]    waited_q;
  logic [ENGINES-1:0]    older_q [ENGINES];
  logic [ENGINES-1:0]    place_q;
  logic [ENGINES-1:0]    place;
  logic [ENGINES-1:0]    enter;
  logic [9:0]            enter_stamp [ENGINES];
  logic [9:0]            stamp_q [ENGINES];
  logic [9:0]            other_stamp [ENGINES];
  logic [ENGINES-1:0]    far_q;
  logic [ENGINES-1:0]    earlier [ENGINES];
  logic [INDEX_BITS-1:0] pointer_q;
  logic [INDEX_BITS-1:0] distance [ENGINES];
  logic [ENGINES-1:0]    eligible;
  logic                  lock_q;
  logic [INDEX_BITS-1:0] lock_engine_q;
  logic                  lock_last_q;
  logic [INDEX_BITS-1:0] taken_index;
  logic [2:0]            taken_kind;
  logic [ENGINES-1:0]    discard;
  logic                  lock_start;

  // Accept into an empty input register
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      command_ready[e] = !held_q[e];
      arrive[e] = command_valid[e] && !held_q[e] && !discard[e];
    end
  end

  // Drop the path beats of a CREATE request without a slot as they arrive
  // At a header spacing of two cycles such requests come in runs, and three beats under the lock
  // would take three issue turns each. The lock is kept for a request with a slot, whose path the
  // table needs. A dropped beat counts as no command for the engine's place, so that younger
  // commands of other engines still wait behind its next turn.
  localparam bit DROP_PATHS = ((16 + ENGINES - 1) / ENGINES) < 3;

  if (DROP_PATHS) begin : g_drop_paths
    logic [1:0] drop_q [ENGINES];

    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        discard[e] = (drop_q[e] != 2'd0) && (command_kind[e] == KIND_PATH);
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (rst) begin
          drop_q[e] <= 2'd0;
        end else if (command_valid[e] && !held_q[e]) begin
          if (command_kind[e] == KIND_CREATE) begin
            drop_q[e] <= command_data[e][242] ? 2'd0 : 2'd2;
          end else if (discard[e]) begin
            drop_q[e] <= drop_q[e] - 2'd1;
          end
        end
      end
    end

    assign lock_start = held_data[taken_index][242];
  end else begin : g_keep_paths
    assign discard = '0;
    assign lock_start = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= (held_q & ~take) | arrive;
    end
  end

  // Hold a place for the next turn of an engine
  // A place never wins a take, but it keeps younger commands of other
  // engines waiting while a decode reads its buffer or a command is on its
  // way to the input register. It is taken a cycle after the input register
  // empties, which is early enough, because no command issues in the cycle
  // after a take.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      place[e] = order_wait[e] && (!command_valid[e] || discard[e]) && !held_q[e];
      enter[e] = arrive[e] || place[e];
      enter_stamp[e] = arrive[e] ? command_stamp[e] : order_wait_stamp[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_q <= '0;
    end else begin
      place_q <= place;
    end
  end

  // Count the cycles with an element start or resume, header write or last copy write
  // Every such event takes the count before it, so events of different
  // cycles get different stamps and events of one cycle share one.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_stamp <= 10'd0;
    end else if (|copy_event) begin
      order_stamp <= order_stamp + 10'd1;
    end
  end

  // Stop the walker while a waiting command lies 192 or more counts behind
  // Stamps compare correctly only while they lie within 512 counts of each
  // other, and records held back by rec_ready can make a command wait for
  // ever. The hold reaches the walker three cycles later, and the copies it
  // has already issued then add at most two counts a slot, so every waiting
  // stamp stays well inside that range.
  always_ff @(posedge clk) begin
    if (rst) begin
      far_q <= '0;
      order_hold <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic [9:0] behind;
        behind = order_stamp - stamp_q[e];
        far_q[e] <= (held_q[e] || place_q[e]) && (behind >= 10'd192);
      end
      order_hold <= |far_q;
    end
  end

  // Capture the command and its table sets
  // The FileId fold is done here, ahead of the register, so that the issue
  // stage compares sets without a 128-bit XOR tree in its path.
  for (genvar e = 0; e < ENGINES; e++) begin : g_input
    logic [2:0]   kind_q;
    logic [5:0]   tag_q;
    logic [255:0] data_q;
    logic [7:0]   pending_set_q;
    logic [7:0]   path_set_q;
    logic [9:0]   entry_stamp_q;
    logic [7:0]   lookup_set;
    logic [7:0]   request_set;
    logic [7:0]   request_fold;
    logic         input_clk;

    assign lookup_set = command_data[e][7:0] ^ command_data[e][104:97];
    assign request_set = command_data[e][7:0] ^ command_data[e][35:28];

    always_comb begin
      request_fold = 8'd0;
      for (int b = 0; b < 16; b++) begin
        request_fold = request_fold ^ command_data[e][113 + 8 * b +: 8];
      end
    end

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (arrive[e]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      kind_q <= command_kind[e];
      tag_q <= command_tag[e];
      data_q <= command_data[e];
      pending_set_q <= (command_kind[e] == KIND_LOOKUP) ? lookup_set : request_set;
      path_set_q <= request_fold;
    end

    always_ff @(posedge clk) begin
      if (enter[e]) begin
        entry_stamp_q <= enter_stamp[e];
      end
    end

    // Count the steps into the half of a waiting command's element
    // The held count takes in the step of its own cycle, so the epoch that
    // stage A reads after the take and the count agree.
    logic [1:0]   steps_q;
    logic [1:0]   arrive_steps;

    always_comb begin
      if (cross_valid && (command_kind[e] == KIND_LOOKUP) && (command_data[e][105:97] == cross_connection)
          && (command_data[e][116] == cross_half) && (command_steps[e] != 2'd2)) begin
        arrive_steps = command_steps[e] + 2'd1;
      end else if (cross_valid && (command_kind[e] != KIND_LOOKUP) && (command_data[e][36:28] == cross_connection)
                   && (command_data[e][20] == cross_half) && (command_steps[e] != 2'd2)) begin
        arrive_steps = command_steps[e] + 2'd1;
      end else begin
        arrive_steps = command_steps[e];
      end
      if (cross_valid && (kind_q == KIND_LOOKUP) && (data_q[105:97] == cross_connection)
          && (data_q[116] == cross_half) && (steps_q != 2'd2)) begin
        held_steps[e] = steps_q + 2'd1;
      end else if (cross_valid && (kind_q != KIND_LOOKUP) && (data_q[36:28] == cross_connection)
                   && (data_q[20] == cross_half) && (steps_q != 2'd2)) begin
        held_steps[e] = steps_q + 2'd1;
      end else begin
        held_steps[e] = steps_q;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[e]) begin
        steps_q <= arrive_steps;
      end else begin
        steps_q <= held_steps[e];
      end
    end

    assign held_kind[e] = kind_q;
    assign held_tag[e] = tag_q;
    assign held_data[e] = data_q;
    assign held_pending_set[e] = pending_set_q;
    assign held_path_set[e] = path_set_q;
    assign stamp_q[e] = entry_stamp_q;
  end

  assign held = held_q;

  // Rank engines that arrive together from the round-robin pointer
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (e >= int'(pointer_q)) begin
        distance[e] = INDEX_BITS'(e - int'(pointer_q));
      end else begin
        distance[e] = INDEX_BITS'(e + ENGINES - int'(pointer_q));
      end
    end
  end

  // Note commands that were offered while their input register was full
  always_ff @(posedge clk) begin
    if (rst) begin
      waited_q <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        waited_q[e] <= command_valid[e] && held_q[e];
      end
    end
  end

  // Compare each entering stamp with every other engine's
  // The other stamp is the held one, or the entering one when both enter
  // together. Stamps are 10 bits and wrap, so a stamp is earlier when the
  // other lies less than half the range ahead of it.
  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = 0; j < ENGINES; j++) begin
        logic [9:0] ahead;
        other_stamp[j] = enter[j] ? enter_stamp[j] : stamp_q[j];
        ahead = other_stamp[j] - enter_stamp[i];
        earlier[i][j] = (i != j) && (ahead != 10'd0) && !ahead[9];
      end
    end
  end

  // Keep the arrival order
  // older_q[i][j] is set when the command held by engine i, or the turn
  // whose place it holds, arrived at its engine before the one of engine j.
  // Rows of engines that hold nothing are masked, so the matrix needs no
  // reset. Of two commands with one stamp, the one held first goes first. Of
  // two such that arrive together, one that was offered earlier and had to
  // wait goes first, so that lookups of one flow keep their order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = i + 1; j < ENGINES; j++) begin
        logic tie_older;
        logic pair_older;
        if (waited_q[i] != waited_q[j]) begin
          tie_older = waited_q[i];
        end else begin
          tie_older = distance[i] < distance[j];
        end
        pair_older = older_q[i][j];
        if (enter[i] && enter[j]) begin
          pair_older = earlier[i][j] || (!earlier[j][i] && tie_older);
        end else if (enter[i]) begin
          pair_older = earlier[i][j];
        end else if (enter[j]) begin
          pair_older = !earlier[j][i];
        end
        older_q[i][j] <= pair_older;
        older_q[j][i] <= !pair_older;
      end
      older_q[i][i] <= 1'b0;
    end
  end

  // Pick the engine whose command arrived first
  // Beats of an open CREATE request come from its own engine only, so that
  // its path beats reach the table in order.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      eligible[e] = (held_q[e] || place_q[e]) && (!lock_q || (lock_engine_q == INDEX_BITS'(e)));
    end
    for (int i = 0; i < ENGINES; i++) begin
      winner[i] = eligible[i] && held_q[i];
      for (int j = 0; j < ENGINES; j++) begin
        if (eligible[j] && older_q[j][i]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // Decode the taken engine
  always_comb begin
    taken_index = '0;
    taken_kind = 3'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (take[e]) begin
        taken_index = INDEX_BITS'(e);
        taken_kind = held_kind[e];
      end
    end
  end

  // Step the pointer past each engine served
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else if (|take) begin
      if (int'(taken_index) == ENGINES - 1) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= taken_index + INDEX_BITS'(1);
      end
    end
  end

  // Hold the lock over the three beats of a CREATE request
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_q <= 1'b0;
      lock_engine_q <= '0;
      lock_last_q <= 1'b0;
    end else if (|take) begin
      if (taken_kind == KIND_CREATE) begin
        lock_q <= lock_start;
        lock_engine_q <= taken_index;
        lock_last_q <= 1'b0;
      end else if (taken_kind == KIND_PATH && lock_q) begin
        lock_q <= !lock_last_q;
        lock_last_q <= 1'b1;
      end
    end
  end

  assign create_open = lock_q;
  assign create_last_beat = lock_last_q;

endmodule
