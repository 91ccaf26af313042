// Memory BIST controller

module mbist #(
  parameter int ENGINES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      start,
  output logic                      hold,
  input  logic                      idle,
  output logic                      sweep,
  input  logic                      sweep_done,

  output logic                      a_sel,
  output logic                      a_en,
  output logic                      a_we,
  output logic [7:0]                a_addr,
  output logic                      a_data,
  output logic                      a_cmp,
  output logic                      a_expect,

  output logic                      b_sel,
  output logic                      b_en,
  output logic                      b_we,
  output logic [7:0]                b_addr,
  output logic                      b_data,
  output logic                      b_cmp,
  output logic                      b_expect,

  output logic                      c_sel,
  output logic                      c_rd_en,
  output logic                      c_wr_en,
  output logic [6:0]                c_addr,
  output logic                      c_data,
  output logic                      c_cmp,
  output logic                      c_expect,
  output logic                      c_half_rd_en,
  output logic                      c_half_wr_en,
  output logic                      c_half_cmp,

  input  logic [27 + 2 * ENGINES:0] macro_fail,
  output logic [27 + 2 * ENGINES:0] pass,
  output logic                      done,
  output logic                      busy,
  output logic [2:0]                state,
  output logic [7:0]                fail_addr_a,
  output logic [7:0]                fail_addr_b,
  output logic [7:0]                fail_addr_c
);

  localparam int INGRESS_LANE_FIRST = 0;
  localparam int FLOW_CONTEXT_FIRST = 8;
  localparam int PENDING_WAY_FIRST = 12;
  localparam int PATH_WAY0_LOW = 20;
  localparam int PATH_WAY0_HIGH = 21;
  localparam int PATH_WAY1_LOW = 22;
  localparam int PATH_WAY1_HIGH = 23;
  localparam int EGRESS_BANK_FIRST = 24;
  localparam int ENGINE_LOW_FIRST = 28;
  localparam int ENGINE_HIGH_FIRST = 29;
  localparam int MACROS = 28 + 2 * ENGINES;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_MARCH_A = 3'd2;
  localparam logic [2:0] STATE_MARCH_B = 3'd3;
  localparam logic [2:0] STATE_MARCH_C = 3'd4;
  localparam logic [2:0] STATE_SWEEP = 3'd5;

  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;
  localparam logic [2:0] ELEMENT_TAIL = 3'd6;

  localparam logic [2:0] QUIET_CYCLES_LAST = 3'd7;
  localparam logic [7:0] TAIL_CYCLES_LAST = 8'd3;

  function automatic logic [MACROS-1:0] span(int first, int count);
    span = '0;
    for (int index = 0; index < count; index++) begin
      span[first + index] = 1'b1;
    end
  endfunction

  function automatic logic [MACROS-1:0] engine_buffers();
    engine_buffers = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_buffers[ENGINE_LOW_FIRST + 2 * engine] = 1'b1;
      engine_buffers[ENGINE_HIGH_FIRST + 2 * engine] = 1'b1;
    end
  endfunction

  localparam logic [MACROS-1:0] PATH_TABLE = span(PATH_WAY0_LOW, 1) | span(PATH_WAY0_HIGH, 1) | span(PATH_WAY1_LOW, 1) | span(PATH_WAY1_HIGH, 1);
  localparam logic [MACROS-1:0] GROUP_A = PATH_TABLE | span(PENDING_WAY_FIRST, 4);
  localparam logic [MACROS-1:0] GROUP_B = span(PENDING_WAY_FIRST + 4, 4) | span(FLOW_CONTEXT_FIRST, 4);
  localparam logic [MACROS-1:0] GROUP_C = span(INGRESS_LANE_FIRST, 8) | span(EGRESS_BANK_FIRST, 4) | engine_buffers();

  logic              controller_clk;
  logic              clock_enable;

  logic [2:0]        state_q;
  logic [2:0]        state_d;
  logic [2:0]        element_q;
  logic [2:0]        element_d;
  logic              second_q;
  logic              second_d;
  logic [7:0]        address_q;
  logic [7:0]        address_d;
  logic [2:0]        quiet_q;
  logic [2:0]        quiet_d;

  logic              marching;
  logic              two_ops;
  logic              descending;
  logic              op_read;
  logic              op_write;
  logic              op_value;
  logic              last_op_here;
  logic [7:0]        last_address;
  logic              address_end;
  logic [2:0]        next_group;
  logic              clear;

  logic              sel_a_q;
  logic              sel_b_q;
  logic              sel_c_q;
  logic [7:0]        address_delay_q [0:3];
  logic [MACROS-1:0] fail_q;
  logic              done_q;
  logic              sweep_armed_q;
  logic              idle_q;
  logic              sweep_done_q;
  logic              busy_q;
  logic              sweep_q;

  // Run the controller only while it has work
  assign clock_enable = rst | start | busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (controller_clk)
  );

  // Decode the current operation
  assign marching = (state_q == STATE_MARCH_A) || (state_q == STATE_MARCH_B) || (state_q == STATE_MARCH_C);
  assign two_ops = (element_q != ELEMENT_W0) && (element_q != ELEMENT_R0) && (element_q != ELEMENT_TAIL);
  assign descending = (element_q == ELEMENT_R0W1_DOWN) || (element_q == ELEMENT_R1W0_DOWN);
  assign op_read = marching && ((element_q == ELEMENT_R0) || (two_ops && !second_q));
  assign op_write = marching && ((element_q == ELEMENT_W0) || (two_ops && second_q));
  assign last_op_here = !two_ops || second_q;
  assign last_address = (state_q == STATE_MARCH_C) ? 8'd127 : 8'd255;
  assign address_end = descending ? (address_q == 8'd0) : (address_q == last_address);
  assign next_group = (state_q == STATE_MARCH_A) ? STATE_MARCH_B : (state_q == STATE_MARCH_B) ? STATE_MARCH_C : STATE_SWEEP;

  // Pick the background bit
  always_comb begin
    case (element_q)
      ELEMENT_R0W1_UP: op_value = second_q;
      ELEMENT_R1W0_UP: op_value = !second_q;
      ELEMENT_R0W1_DOWN: op_value = second_q;
      ELEMENT_R1W0_DOWN: op_value = !second_q;
      default: op_value = 1'b0;
    endcase
  end

  // Step the sequence
  always_comb begin
    state_d = state_q;
    element_d = element_q;
    second_d = second_q;
    address_d = address_q;
    quiet_d = quiet_q;
    case (state_q)
      STATE_IDLE: begin
        if (start) begin
          state_d = STATE_DRAIN;
          quiet_d = 3'd0;
        end
      end
      STATE_DRAIN: begin
        if (!idle_q) begin
          quiet_d = 3'd0;
        end else if (quiet_q == QUIET_CYCLES_LAST) begin
          state_d = STATE_MARCH_A;
          element_d = ELEMENT_W0;
          second_d = 1'b0;
          address_d = 8'd0;
        end else begin
          quiet_d = quiet_q + 3'd1;
        end
      end
      STATE_MARCH_A, STATE_MARCH_B, STATE_MARCH_C: begin
        if (element_q == ELEMENT_TAIL) begin
          if (address_q == 8'd0) begin
            state_d = next_group;
            element_d = ELEMENT_W0;
          end else begin
            address_d = address_q - 8'd1;
          end
        end else if (!last_op_here) begin
          second_d = 1'b1;
        end else begin
          second_d = 1'b0;
          if (!address_end) begin
            address_d = descending ? address_q - 8'd1 : address_q + 8'd1;
          end else begin
            element_d = element_q + 3'd1;
            case (element_d)
              ELEMENT_R0W1_DOWN: address_d = last_address;
              ELEMENT_R1W0_DOWN: address_d = last_address;
              ELEMENT_TAIL: address_d = TAIL_CYCLES_LAST;
              default: address_d = 8'd0;
            endcase
          end
        end
      end
      STATE_SWEEP: begin
        if (sweep_done_q && sweep_armed_q) begin
          state_d = STATE_IDLE;
        end
      end
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge controller_clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      element_q <= ELEMENT_W0;
      second_q <= 1'b0;
      address_q <= 8'd0;
      quiet_q <= 3'd0;
    end else begin
      state_q <= state_d;
      element_q <= element_d;
      second_q <= second_d;
      address_q <= address_d;
      quiet_q <= quiet_d;
    end
  end

  // Register the idle, sweep and state flags
  // The idle and sweep-done flags come from every unit and the hold and sweep flags go back to
  // every unit across the die, so each gets a flop of its own here. busy_q and
  // sweep_q follow state_q exactly. idle_q and sweep_done_q add a cycle to the
  // drain and to the sweep.
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      idle_q <= 1'b0;
      sweep_done_q <= 1'b0;
      busy_q <= 1'b0;
      sweep_q <= 1'b0;
    end else begin
      idle_q <= idle;
      sweep_done_q <= sweep_done;
      busy_q <= state_d != STATE_IDLE;
      sweep_q <= state_d == STATE_SWEEP;
    end
  end

  // Register the group selects
  // A select changes only while its group has no access in flight, because the
  // select path into the macros is held constant in every timing mode.
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      sel_a_q <= 1'b0;
      sel_b_q <= 1'b0;
      sel_c_q <= 1'b0;
    end else begin
      sel_a_q <= state_d == STATE_MARCH_A;
      sel_b_q <= state_d == STATE_MARCH_B;
      sel_c_q <= state_d == STATE_MARCH_C;
    end
  end

  BUFx4_ASAP7_75t_R u_sel_buffer_a (
    .A (sel_a_q),
    .Y (a_sel)
  );

  BUFx4_ASAP7_75t_R u_sel_buffer_b (
    .A (sel_b_q),
    .Y (b_sel)
  );

  BUFx4_ASAP7_75t_R u_sel_buffer_c (
    .A (sel_c_q),
    .Y (c_sel)
  );

  // Drive group A
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      a_en <= 1'b0;
      a_we <= 1'b0;
      a_addr <= 8'd0;
      a_data <= 1'b0;
    end else begin
      a_en <= (state_q == STATE_MARCH_A) && (op_read || op_write);
      a_we <= (state_q == STATE_MARCH_A) && op_write;
      if (state_q == STATE_MARCH_A) begin
        a_addr <= address_q;
        a_data <= op_value;
      end
    end
  end

  // Drive group B
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      b_en <= 1'b0;
      b_we <= 1'b0;
      b_addr <= 8'd0;
      b_data <= 1'b0;
    end else begin
      b_en <= (state_q == STATE_MARCH_B) && (op_read || op_write);
      b_we <= (state_q == STATE_MARCH_B) && op_write;
      if (state_q == STATE_MARCH_B) begin
        b_addr <= address_q;
        b_data <= op_value;
      end
    end
  end

  // Drive group C
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      c_rd_en <= 1'b0;
      c_wr_en <= 1'b0;
      c_half_rd_en <= 1'b0;
      c_half_wr_en <= 1'b0;
      c_addr <= 7'd0;
      c_data <= 1'b0;
    end else begin
      c_rd_en <= (state_q == STATE_MARCH_C) && op_read;
      c_wr_en <= (state_q == STATE_MARCH_C) && op_write;
      c_half_rd_en <= (state_q == STATE_MARCH_C) && op_read && !address_q[6];
      c_half_wr_en <= (state_q == STATE_MARCH_C) && op_write && !address_q[6];
      if (state_q == STATE_MARCH_C) begin
        c_addr <= address_q[6:0];
        c_data <= op_value;
      end
    end
  end

  // Time the compares to the registered read data
  // Each wrapper registers the compare once more beside its macro, so the
  // compare leaves here one cycle before the read data are registered.
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      a_cmp <= 1'b0;
      a_expect <= 1'b0;
      b_cmp <= 1'b0;
      b_expect <= 1'b0;
      c_cmp <= 1'b0;
      c_half_cmp <= 1'b0;
      c_expect <= 1'b0;
    end else begin
      a_cmp <= a_en && !a_we;
      a_expect <= a_data;
      b_cmp <= b_en && !b_we;
      b_expect <= b_data;
      c_cmp <= c_rd_en;
      c_half_cmp <= c_half_rd_en;
      c_expect <= c_data;
    end
  end

  // Delay the address to the fail bits
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        address_delay_q[stage] <= 8'd0;
      end
    end else begin
      address_delay_q[0] <= address_q;
      for (int stage = 1; stage < 4; stage++) begin
        address_delay_q[stage] <= address_delay_q[stage - 1];
      end
    end
  end

  // Wait for a low sweep_done
  // A done level left over from the reset sweep must not end this sweep, so the
  // controller takes sweep_done only after it has seen it low.
  always_ff @(posedge controller_clk) begin
    if (rst) begin
      sweep_armed_q <= 1'b0;
    end else if (state_q != STATE_SWEEP) begin
      sweep_armed_q <= 1'b0;
    end else if (!sweep_done_q) begin
      sweep_armed_q <= 1'b1;
    end
  end

  // Collect results
  assign clear = (state_q == STATE_IDLE) && start;

  always_ff @(posedge controller_clk) begin
    if (rst || clear) begin
      fail_q <= '0;
      fail_addr_a <= 8'd0;
      fail_addr_b <= 8'd0;
      fail_addr_c <= 8'd0;
      done_q <= 1'b0;
    end else begin
      fail_q <= fail_q | macro_fail;
      if (|(macro_fail & GROUP_A) && !(|(fail_q & GROUP_A))) begin
        fail_addr_a <= address_delay_q[3];
      end
      if (|(macro_fail & GROUP_B) && !(|(fail_q & GROUP_B))) begin
        fail_addr_b <= address_delay_q[3];
      end
      if (|(macro_fail & GROUP_C) && !(|(fail_q & GROUP_C))) begin
        fail_addr_c <= address_delay_q[3];
      end
      if ((state_q == STATE_SWEEP) && sweep_done_q && sweep_armed_q) begin
        done_q <= 1'b1;
      end
    end
  end

  // Report
  assign busy = busy_q;
  assign hold = busy_q;
  assign sweep = sweep_q;
  assign state = state_q;
  assign done = done_q;
  assign pass = {MACROS{done_q}} & ~fail_q;

endmodule
