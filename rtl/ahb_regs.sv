// AHB-Lite register block

module ahb_regs #(
  parameter int ENGINES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      fabric_clk,
  input  logic                      fabric_rst,

  input  logic                      hsel,
  input  logic [15:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  input  logic                      sweep_done,
  output logic                      port_enable,
  output logic [7:0]                slot_age,

  input  logic                      count_message,
  input  logic                      count_record,
  input  logic                      count_transform,
  input  logic                      count_framing_error,
  input  logic                      count_slot_skip,
  input  logic                      count_slot_timeout,
  input  logic                      count_eviction,
  input  logic                      count_interim,
  input  logic                      count_unpaired,
  output logic                      counter_clear,
  input  logic [7:0]                dispatch_latency_worst,

  output logic                      bist_start,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic [2:0]                bist_state,
  input  logic [27 + 2 * ENGINES:0] bist_pass,
  input  logic [7:0]                bist_fail_addr_a,
  input  logic [7:0]                bist_fail_addr_b,
  input  logic [7:0]                bist_fail_addr_c
);

  localparam int MACROS = 28 + 2 * ENGINES;
  localparam int COUNTERS = 9;
  localparam logic [31:0] BLOCK_ID = 32'h534D_4201;
  localparam logic [31:0] HW_CONFIG = {16'd0, 8'(MACROS), 4'd0, 4'(ENGINES)};

  localparam logic [4:0] INDEX_CONTROL = 5'd0;
  localparam logic [4:0] INDEX_COUNTER_CLEAR = 5'd1;
  localparam logic [4:0] INDEX_COUNTER_FIRST = 5'd2;
  localparam logic [4:0] INDEX_BIST_CONTROL = 5'd11;
  localparam logic [4:0] INDEX_BIST_STATUS = 5'd12;
  localparam logic [4:0] INDEX_BIST_PASS_LOW = 5'd13;
  localparam logic [4:0] INDEX_BIST_PASS_HIGH = 5'd14;
  localparam logic [4:0] INDEX_BIST_FAIL_ADDRESS = 5'd15;
  localparam logic [4:0] INDEX_DISPATCH_LATENCY = 5'd16;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_ERROR_FIRST = 3'd1;
  localparam logic [2:0] PHASE_ERROR_SECOND = 3'd2;
  localparam logic [2:0] PHASE_CORE_WAIT = 3'd3;
  localparam logic [2:0] PHASE_CORE_REQUEST = 3'd4;
  localparam logic [2:0] PHASE_CORE_DONE = 3'd5;

  // A request cut by the fabric reset can still reach the core up to four
  // core_clk cycles later, and its acknowledge needs three fabric_clk cycles
  // to come back. Six fabric_clk cycles after the release cover both at the
  // specified clocks, so no new request is raised before then.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // Fabric side
  logic        accept;
  logic        address_known;
  logic        core_access;
  logic [4:0]  core_index;
  logic        legal;
  logic [31:0] fabric_read_data;
  logic [2:0]  phase_q;
  logic [2:0]  settle_q;
  logic        scratch_write_q;
  logic [31:0] scratch_q;
  logic [4:0]  access_index_q;
  logic        access_write_q;
  logic        raise;
  logic        request_q;
  logic [4:0]  index_q;
  logic        write_q;
  logic        write_bit_q;
  logic [7:0]  write_age_q;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [2:0]  bist_code_sync;
  logic        bist_busy_shown;
  logic        bist_done_shown;
  logic        bist_fail_shown;

  // Core side
  logic                request_sync;
  logic                serve;
  logic                acknowledge_q;
  logic [31:0]         read_data_q;
  logic [31:0]         core_read_data;
  logic                core_ready_q;
  logic [2:0]          bist_code_q;
  logic                clear_counters;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_event_q;
  logic [15:0]         count_low_q [0:COUNTERS-1];
  logic [15:0]         count_high_q [0:COUNTERS-1];
  logic [COUNTERS-1:0] carry_q;
  logic [63:0]         pass_wide;
  logic [31:0]         counter_read;

  // Decode the address phase
  assign accept = hsel && htrans[1] && hready;

  always_comb begin
    address_known = 1'b1;
    core_access = 1'b1;
    core_index = INDEX_CONTROL;
    case (haddr)
      16'h0000: core_access = 1'b0;
      16'h0004: core_access = 1'b0;
      16'h0008: core_access = 1'b0;
      16'h000C: core_access = 1'b0;
      16'h0010: core_index = INDEX_CONTROL;
      16'h0014: core_index = INDEX_COUNTER_CLEAR;
      16'h0020: core_index = INDEX_COUNTER_FIRST;
      16'h0024: core_index = INDEX_COUNTER_FIRST + 5'd1;
      16'h0028: core_index = INDEX_COUNTER_FIRST + 5'd2;
      16'h002C: core_index = INDEX_COUNTER_FIRST + 5'd3;
      16'h0030: core_index = INDEX_COUNTER_FIRST + 5'd4;
      16'h0034: core_index = INDEX_COUNTER_FIRST + 5'd5;
      16'h0038: core_index = INDEX_COUNTER_FIRST + 5'd6;
      16'h003C: core_index = INDEX_COUNTER_FIRST + 5'd7;
      16'h0040: core_index = INDEX_COUNTER_FIRST + 5'd8;
      16'h0044: core_index = INDEX_DISPATCH_LATENCY;
      16'h0100: core_index = INDEX_BIST_CONTROL;
      16'h0104: core_index = INDEX_BIST_STATUS;
      16'h0108: core_index = INDEX_BIST_PASS_LOW;
      16'h010C: core_index = INDEX_BIST_PASS_HIGH;
      16'h0110: core_index = INDEX_BIST_FAIL_ADDRESS;
      default: address_known = 1'b0;
    endcase
  end

  assign legal = address_known && (hsize == 3'd2);

  // Decode the BIST status code
  assign bist_busy_shown = bist_code_sync == 3'b001;
  assign bist_done_shown = bist_code_sync[1] | bist_code_sync[2];
  assign bist_fail_shown = bist_code_sync[2];

  // Read fabric registers
  // A SCRATCH write in its data phase is forwarded, so that a read right
  // behind it returns the new value.
  always_comb begin
    case (haddr[3:2])
      2'd0: fabric_read_data = BLOCK_ID;
      2'd1: fabric_read_data = {28'd0, bist_fail_shown, bist_done_shown, bist_busy_shown, !core_ready_sync};
      2'd2: fabric_read_data = scratch_write_q ? hwdata : scratch_q;
      default: fabric_read_data = HW_CONFIG;
    endcase
  end

  // Sequence the data phase
  assign raise = (phase_q == PHASE_CORE_WAIT) && !acknowledge_sync && (settle_q == 3'd0);

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      phase_q <= PHASE_IDLE;
      scratch_write_q <= 1'b0;
      access_index_q <= INDEX_CONTROL;
      access_write_q <= 1'b0;
      request_q <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      scratch_write_q <= 1'b0;
      case (phase_q)
        PHASE_ERROR_FIRST: begin
          phase_q <= PHASE_ERROR_SECOND;
        end
        PHASE_CORE_WAIT: begin
          if (raise) begin
            phase_q <= PHASE_CORE_REQUEST;
            request_q <= 1'b1;
          end
        end
        PHASE_CORE_REQUEST: begin
          if (acknowledge_sync) begin
            phase_q <= PHASE_CORE_DONE;
            request_q <= 1'b0;
            hrdata <= read_data_q;
          end else if (!core_ready_sync) begin
            phase_q <= PHASE_ERROR_FIRST;
            request_q <= 1'b0;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
          if (accept) begin
            if (!legal || (core_access && !core_ready_sync)) begin
              phase_q <= PHASE_ERROR_FIRST;
            end else if (core_access) begin
              phase_q <= PHASE_CORE_WAIT;
              access_index_q <= core_index;
              access_write_q <= hwrite;
            end else begin
              scratch_write_q <= hwrite && (haddr[3:2] == 2'd2);
              hrdata <= fabric_read_data;
            end
          end
        end
      endcase
    end
  end

  // Hold off new requests after a fabric reset
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  // Load the request data as the request rises
  // The core samples these registers whenever it sees a request, including
  // one that a fabric reset has just cut, so the reset leaves them alone and
  // they change only with the next request.
  always_ff @(posedge fabric_clk) begin
    if (raise && !fabric_rst) begin
      index_q <= access_index_q;
      write_q <= access_write_q;
      write_bit_q <= hwdata[0];
      write_age_q <= hwdata[15:8];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      scratch_q <= 32'd0;
    end else if (scratch_write_q) begin
      scratch_q <= hwdata;
    end
  end

  assign hreadyout = (phase_q == PHASE_IDLE) || (phase_q == PHASE_ERROR_SECOND) || (phase_q == PHASE_CORE_DONE);
  assign hresp = (phase_q == PHASE_ERROR_FIRST) || (phase_q == PHASE_ERROR_SECOND);

  // Synchronize core status into the fabric domain
  // These synchronizers ignore the fabric reset, because the core state that
  // they carry does not change with it and a transfer may follow the reset at once.
  sync_2ff u_acknowledge_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_ready_q),
    .q   (core_ready_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bist_code_sync
    sync_2ff u_sync (
      .clk (fabric_clk),
      .rst (1'b0),
      .d   (bist_code_q[bit_index]),
      .q   (bist_code_sync[bit_index])
    );
  end

  // Take requests into the core domain
  // The core reset leaves this synchronizer alone, so that its first stage
  // takes request_q straight from the fabric flop and stays out of the scan
  // chains. No request is served before the sweep has ended.
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request_q),
    .q   (request_sync)
  );

  assign serve = request_sync && !acknowledge_q && core_ready_q && !(|carry_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (serve) begin
      acknowledge_q <= 1'b1;
    end
  end

  // Report core status
  // The BIST status crosses as a code in which every change of state moves one
  // bit: 000 idle, 001 busy, 011 done and passed, 101 done and failed. Each
  // synchronizer then resolves the one bit that changes, and a STATUS read
  // shows the state before the change or after it. The controller lowers busy
  // on the edge that raises done, so bit 0 stays high from the start on.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q <= 1'b0;
      bist_code_q <= 3'b000;
    end else begin
      if (sweep_done) begin
        core_ready_q <= 1'b1;
      end
      bist_code_q[0] <= bist_busy || bist_done;
      bist_code_q[1] <= bist_done && (bist_pass == {MACROS{1'b1}});
      bist_code_q[2] <= bist_done && (bist_pass != {MACROS{1'b1}});
    end
  end

  // Write core registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b1;
      slot_age <= 8'd0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= serve && write_q && (index_q == INDEX_BIST_CONTROL) && write_bit_q;
      if (serve && write_q && (index_q == INDEX_CONTROL)) begin
        port_enable <= write_bit_q;
        slot_age <= write_age_q;
      end
    end
  end

  // Count events
  assign clear_counters = serve && write_q && (index_q == INDEX_COUNTER_CLEAR) && write_bit_q;
  assign count_event = {count_unpaired, count_interim, count_eviction, count_slot_timeout, count_slot_skip,
                        count_framing_error, count_transform, count_record, count_message};

  // Register the events first, because they come from units across the die.
  // The clear also drops the events of its own cycle, so that a count that
  // meets the clear still leaves the counter at 0.
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      count_event_q <= '0;
    end else begin
      count_event_q <= count_event;
    end
  end

  // Count in two halves with the carry registered between them
  // For one cycle after the low half wraps the high half is behind, so a
  // request is not served in that cycle and every read stays consistent.
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (rst || clear_counters) begin
        count_low_q[counter] <= 16'd0;
        count_high_q[counter] <= 16'd0;
        carry_q[counter] <= 1'b0;
      end else begin
        carry_q[counter] <= count_event_q[counter] && (count_low_q[counter] == 16'hFFFF);
        if (count_event_q[counter]) begin
          count_low_q[counter] <= count_low_q[counter] + 16'd1;
        end
        if (carry_q[counter]) begin
          count_high_q[counter] <= count_high_q[counter] + 16'd1;
        end
      end
    end
  end

  // Pass the clear to counters kept in other units
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= clear_counters;
    end
  end

  // Read core registers
  assign pass_wide = 64'(bist_pass);

  always_comb begin
    counter_read = 32'd0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (index_q == INDEX_COUNTER_FIRST + 5'(counter)) begin
        counter_read = {count_high_q[counter], count_low_q[counter]};
      end
    end
  end

  always_comb begin
    case (index_q)
      INDEX_CONTROL: core_read_data = {16'd0, slot_age, 7'd0, port_enable};
      INDEX_BIST_STATUS: core_read_data = {25'd0, bist_state, 2'd0, bist_done, bist_busy};
      INDEX_BIST_PASS_LOW: core_read_data = pass_wide[31:0];
      INDEX_BIST_PASS_HIGH: core_read_data = pass_wide[63:32];
      INDEX_BIST_FAIL_ADDRESS: core_read_data = {8'd0, bist_fail_addr_c, bist_fail_addr_b, bist_fail_addr_a};
      INDEX_COUNTER_CLEAR: core_read_data = 32'd0;
      INDEX_BIST_CONTROL: core_read_data = 32'd0;
      INDEX_DISPATCH_LATENCY: core_read_data = {24'd0, dispatch_latency_worst};
      default: core_read_data = counter_read;
    endcase
  end

  // Hold read data through a core reset
  // The fabric can still take an acknowledge that the reset cuts short, so the
  // data behind it must not change. Nothing reads this register before its first load.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data_q <= core_read_data;
    end
  end

endmodule
