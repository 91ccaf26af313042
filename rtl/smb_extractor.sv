// SMB2/3 compound splitter and file-operation extractor

module smb_extractor #(
  parameter int ENGINES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [255:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,

  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int MACROS = 28 + 2 * ENGINES;

  // Core reset
  logic [2:0] core_reset_n_sync;
  logic       core_reset_select;
  logic       core_reset_n;
  logic       ingress_reset_n;
  logic       egress_reset_n;
  logic       rst;
  logic       fabric_rst;

  // Copy 0 resets the core, copies 1 and 2 gate s_axis_tready and rec_valid
  reset_sync #(
    .COPIES (3)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n_sync)
  );

  // The tester drives the core reset directly in test mode, so that every
  // register that it clears stays controllable through the scan chains. The
  // port gates keep their synchronized copies in test mode as well.
  assign core_reset_select = test_mode ? core_rst_n : core_reset_n_sync[0];

  // Buffer the core reset with a kept cell
  // Synthesis merged the bypass into the logic that the reset drives, and the
  // timer then saw core_rst_n reach the core in functional mode. The kept
  // buffer leaves the bypass as a gate of its own, which test_mode blocks.
  BUFx4_ASAP7_75t_R u_core_reset_buffer (
    .A (core_reset_select),
    .Y (core_reset_n)
  );

  assign ingress_reset_n = core_reset_n_sync[1];
  assign egress_reset_n = core_reset_n_sync[2];
  assign rst = ~core_reset_n;
  assign fabric_rst = ~fabric_rst_n;

  // Table sweep after reset and after BIST
  logic reset_sweep_q;
  logic bist_sweep;
  logic sweep;
  logic framer_sweep_done;
  logic pairing_sweep_done;
  logic sweep_done;

  assign sweep_done = framer_sweep_done & pairing_sweep_done;
  assign sweep = reset_sweep_q | bist_sweep;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_sweep_q <= 1'b1;
    end else if (sweep_done) begin
      reset_sweep_q <= 1'b0;
    end
  end

  // Configuration and counter events
  logic       port_enable;
  logic [7:0] slot_age;
  logic       count_message;
  logic       count_transform;
  logic       count_framing_error;
  logic       count_slot_skip;
  logic       count_slot_timeout;
  logic       counter_clear;
  logic [7:0] dispatch_latency_worst;
  logic       count_record;
  logic       count_eviction;
  logic       count_interim;
  logic       count_unpaired;

  // Memory BIST buses
  logic              bist_start;
  logic              bist_hold;
  logic              bist_idle;
  logic              bist_busy;
  logic              bist_done;
  logic [2:0]        bist_state;
  logic [MACROS-1:0] bist_pass;
  logic [MACROS-1:0] macro_fail;
  logic [7:0]        bist_fail_addr_a;
  logic [7:0]        bist_fail_addr_b;
  logic [7:0]        bist_fail_addr_c;

  logic       a_sel;
  logic       a_en;
  logic       a_we;
  logic [7:0] a_addr;
  logic       a_data;
  logic       a_cmp;
  logic       a_expect;
  logic       b_sel;
  logic       b_en;
  logic       b_we;
  logic [7:0] b_addr;
  logic       b_data;
  logic       b_cmp;
  logic       b_expect;
  logic       c_sel;
  logic       c_rd_en;
  logic       c_wr_en;
  logic [6:0] c_addr;
  logic       c_data;
  logic       c_cmp;
  logic       c_expect;
  logic       c_half_rd_en;
  logic       c_half_wr_en;
  logic       c_half_cmp;

  logic [7:0] ingress_fail;
  logic [3:0] framer_fail;
  logic [7:0] pending_fail;
  logic [3:0] path_fail;
  logic [3:0] egress_fail;
  logic [1:0] engine_fail [ENGINES];

  // Ingress to dispatcher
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
  logic [7:0]   held_beats;
  logic [3:0]   window_beats;
  logic         ingress_empty;
  logic         segment_open;
  logic         lane_rd_en [8];
  logic [6:0]   lane_rd_addr [8];
  logic [63:0]  lane_rd_data [8];

  // Framer to dispatcher
  logic         read_valid;
  logic [9:0]   read_flow;
  logic         read_flow_start;
  logic         read_short_end;
  logic         context_flow_start;
  logic         context_short_end;
  logic [6:0]   context_hint;
  logic         context_valid;
  logic [9:0]   context_flow;
  logic [127:0] context_data;
  logic         context_take;
  logic         writeback_valid;
  logic [9:0]   writeback_flow;
  logic [127:0] writeback_data;
  logic         writeback_ready;
  logic         framer_idle;
  logic         front_idle;

  // Dispatcher to engines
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
  logic         cut_park_valid [ENGINES];
  logic [1:0]   cut_park_slot [ENGINES];
  logic         cut_resume_valid [ENGINES];
  logic [1:0]   cut_resume_slot [ENGINES];
  logic         drop_valid [ENGINES];
  logic [1:0]   drop_slot [ENGINES];
  logic         release_valid [ENGINES];
  logic [1:0]   release_slot [ENGINES];

  // Engines to pairing
  logic         command_valid [ENGINES];
  logic         command_ready [ENGINES];
  logic [2:0]   command_kind [ENGINES];
  logic [5:0]   command_tag [ENGINES];
  logic [255:0] command_data [ENGINES];
  logic [9:0]   command_stamp [ENGINES];
  logic [1:0]   command_steps [ENGINES];
  logic         order_wait [ENGINES];
  logic [9:0]   order_wait_stamp [ENGINES];
  logic [ENGINES-1:0] copy_event;
  logic [9:0]   order_stamp;
  logic         order_hold;
  logic         engine_idle [ENGINES];

  // Path slots for CREATE requests
  logic       free_path_valid;
  logic [8:0] free_path_slot;
  logic [3:0] free_path_generation;
  logic       step_valid;
  logic [8:0] step_connection;
  logic       step_half;
  logic       cross_valid;
  logic [8:0] cross_connection;
  logic       cross_half;
  logic       free_path_take;

  // Pairing to egress
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_first;
  logic         record_space;
  logic         pending_idle;
  logic         egress_idle;

  // Front end
  ingress u_ingress (
    .clk             (core_clk),
    .rst             (rst),
    .port_reset_n    (ingress_reset_n),
    .sweep           (sweep),
    .bist_hold       (bist_hold),
    .port_enable     (port_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_bytes      (beat_bytes),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_flow       (beat_flow),
    .beat_flow_start (beat_flow_start),
    .beat_flow_end   (beat_flow_end),
    .beat_address    (beat_address),
    .beat_stamp      (beat_stamp),
    .cycle_stamp     (cycle_stamp),
    .held_beats      (held_beats),
    .window_beats    (window_beats),
    .ingress_empty   (ingress_empty),
    .segment_open    (segment_open),
    .lane_rd_en      (lane_rd_en),
    .lane_rd_addr    (lane_rd_addr),
    .lane_rd_data    (lane_rd_data),
    .bist_sel        (c_sel),
    .bist_rd_en      (c_rd_en),
    .bist_wr_en      (c_wr_en),
    .bist_addr       (c_addr),
    .bist_data       (c_data),
    .bist_cmp        (c_cmp),
    .bist_expect     (c_expect),
    .bist_fail       (ingress_fail)
  );

  framer u_framer (
    .clk               (core_clk),
    .rst               (rst),
    .sweep             (sweep),
    .framer_sweep_done (framer_sweep_done),
    .read_valid        (read_valid),
    .read_flow         (read_flow),
    .read_flow_start   (read_flow_start),
    .read_short_end    (read_short_end),
    .context_valid     (context_valid),
    .context_flow      (context_flow),
    .context_data      (context_data),
    .context_flow_start (context_flow_start),
    .context_short_end (context_short_end),
    .context_hint      (context_hint),
    .context_take      (context_take),
    .writeback_valid   (writeback_valid),
    .writeback_flow    (writeback_flow),
    .writeback_data    (writeback_data),
    .writeback_ready   (writeback_ready),
    .framer_idle       (framer_idle),
    .bist_sel          (b_sel),
    .bist_en           (b_en),
    .bist_we           (b_we),
    .bist_addr         (b_addr),
    .bist_data         (b_data),
    .bist_cmp          (b_cmp),
    .bist_expect       (b_expect),
    .bist_fail         (framer_fail)
  );

  // The context read starts with a segment's first accepted beat
  assign read_valid = beat_valid & beat_first;
  assign read_flow = beat_flow;
  assign read_flow_start = beat_flow_start;
  assign read_short_end = beat_last & beat_flow_end;

  dispatcher #(
    .ENGINES (ENGINES)
  ) u_dispatcher (
    .clk                   (core_clk),
    .rst                   (rst),
    .sweep                 (sweep),
    .slot_age              (slot_age),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_bytes            (beat_bytes),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_flow             (beat_flow),
    .beat_flow_start       (beat_flow_start),
    .beat_flow_end         (beat_flow_end),
    .beat_address          (beat_address),
    .beat_stamp            (beat_stamp),
    .cycle_stamp           (cycle_stamp),
    .held_beats            (held_beats),
    .window_beats          (window_beats),
    .lane_rd_en            (lane_rd_en),
    .lane_rd_addr          (lane_rd_addr),
    .lane_rd_data          (lane_rd_data),
    .context_valid         (context_valid),
    .context_flow          (context_flow),
    .context_data          (context_data),
    .context_flow_start    (context_flow_start),
    .context_short_end     (context_short_end),
    .context_hint          (context_hint),
    .context_take          (context_take),
    .writeback_valid       (writeback_valid),
    .writeback_flow        (writeback_flow),
    .writeback_data        (writeback_data),
    .writeback_ready       (writeback_ready),
    .ingress_empty         (ingress_empty),
    .framer_idle           (framer_idle),
    .front_idle            (front_idle),
    .start_valid           (start_valid),
    .start_slot            (start_slot),
    .start_flow            (start_flow),
    .start_generation      (start_generation),
    .start_command         (start_command),
    .start_response        (start_response),
    .start_related         (start_related),
    .start_last            (start_last),
    .start_length          (start_length),
    .start_path_valid      (start_path_valid),
    .start_path_slot       (start_path_slot),
    .start_path_generation (start_path_generation),
    .copy_valid            (copy_valid),
    .copy_slot             (copy_slot),
    .copy_word             (copy_word),
    .copy_data             (copy_data),
    .copy_mask             (copy_mask),
    .copy_header           (copy_header),
    .copy_done             (copy_done),
    .cut_park_valid        (cut_park_valid),
    .cut_park_slot         (cut_park_slot),
    .cut_resume_valid      (cut_resume_valid),
    .cut_resume_slot       (cut_resume_slot),
    .order_hold            (order_hold),
    .drop_valid            (drop_valid),
    .drop_slot             (drop_slot),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .free_path_valid       (free_path_valid),
    .free_path_slot        (free_path_slot),
    .free_path_generation  (free_path_generation),
    .free_path_take        (free_path_take),
    .step_valid         (step_valid),
    .step_connection    (step_connection),
    .step_half          (step_half),
    .count_message         (count_message),
    .count_transform       (count_transform),
    .count_framing_error   (count_framing_error),
    .count_slot_skip       (count_slot_skip),
    .count_slot_timeout    (count_slot_timeout),
    .counter_clear         (counter_clear),
    .dispatch_latency_worst (dispatch_latency_worst)
  );

  // Extractor engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign copy_event[e] = start_valid[e] | cut_resume_valid[e] | (copy_valid[e] & (copy_header[e] | copy_done[e]));

    extract_engine #(
      .ENGINE_INDEX (e)
    ) u_engine (
      .clk                   (core_clk),
      .rst                   (rst),
      .scan_en               (scan_en),
      .start_valid           (start_valid[e]),
      .start_slot            (start_slot[e]),
      .start_flow            (start_flow[e]),
      .start_generation      (start_generation[e]),
      .start_command         (start_command[e]),
      .start_response        (start_response[e]),
      .start_related         (start_related[e]),
      .start_last            (start_last[e]),
      .start_length          (start_length[e]),
      .start_path_valid      (start_path_valid[e]),
      .start_path_slot       (start_path_slot[e]),
      .start_path_generation (start_path_generation[e]),
      .copy_valid            (copy_valid[e]),
      .copy_slot             (copy_slot[e]),
      .copy_word             (copy_word[e]),
      .copy_data             (copy_data[e]),
      .copy_mask             (copy_mask[e]),
      .copy_header           (copy_header[e]),
      .copy_done             (copy_done[e]),
      .park_valid            (cut_park_valid[e]),
      .park_slot             (cut_park_slot[e]),
      .resume_valid          (cut_resume_valid[e]),
      .resume_slot           (cut_resume_slot[e]),
      .drop_valid            (drop_valid[e]),
      .drop_slot             (drop_slot[e]),
      .release_valid         (release_valid[e]),
      .release_slot          (release_slot[e]),
      .order_stamp           (order_stamp),
      .cross_valid           (cross_valid),
      .cross_connection      (cross_connection),
      .cross_half            (cross_half),
      .command_valid         (command_valid[e]),
      .command_ready         (command_ready[e]),
      .command_kind          (command_kind[e]),
      .command_tag           (command_tag[e]),
      .command_data          (command_data[e]),
      .command_stamp         (command_stamp[e]),
      .command_steps         (command_steps[e]),
      .order_wait            (order_wait[e]),
      .order_wait_stamp      (order_wait_stamp[e]),
      .engine_idle           (engine_idle[e]),
      .bist_sel              (c_sel),
      .bist_rd_en            (c_half_rd_en),
      .bist_wr_en            (c_half_wr_en),
      .bist_addr             (c_addr[5:0]),
      .bist_data             (c_data),
      .bist_cmp              (c_half_cmp),
      .bist_expect           (c_expect),
      .bist_fail             (engine_fail[e])
    );
  end

  // Pairing
  pairing #(
    .ENGINES (ENGINES)
  ) u_pairing (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_kind         (command_kind),
    .command_tag          (command_tag),
    .command_data         (command_data),
    .command_stamp        (command_stamp),
    .command_steps        (command_steps),
    .order_wait           (order_wait),
    .order_wait_stamp     (order_wait_stamp),
    .copy_event           (copy_event),
    .order_stamp          (order_stamp),
    .order_hold           (order_hold),
    .free_path_valid      (free_path_valid),
    .free_path_slot       (free_path_slot),
    .free_path_generation (free_path_generation),
    .free_path_take       (free_path_take),
    .step_valid        (step_valid),
    .step_connection   (step_connection),
    .step_half         (step_half),
    .cross_valid       (cross_valid),
    .cross_connection  (cross_connection),
    .cross_half        (cross_half),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .record_first         (record_first),
    .record_space         (record_space),
    .sweep                (sweep),
    .sweep_done           (pairing_sweep_done),
    .pending_idle         (pending_idle),
    .count_eviction       (count_eviction),
    .count_interim        (count_interim),
    .count_unpaired       (count_unpaired),
    .bist_a_sel           (a_sel),
    .bist_a_en            (a_en),
    .bist_a_we            (a_we),
    .bist_a_addr          (a_addr),
    .bist_a_data          (a_data),
    .bist_a_cmp           (a_cmp),
    .bist_a_expect        (a_expect),
    .bist_b_sel           (b_sel),
    .bist_b_en            (b_en),
    .bist_b_we            (b_we),
    .bist_b_addr          (b_addr),
    .bist_b_data          (b_data),
    .bist_b_cmp           (b_cmp),
    .bist_b_expect        (b_expect),
    .bist_pending_fail    (pending_fail),
    .bist_path_fail       (path_fail)
  );

  // Egress
  egress u_egress (
    .clk           (core_clk),
    .rst           (rst),
    .port_reset_n  (egress_reset_n),
    .hold          (bist_hold),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_first  (record_first),
    .record_space  (record_space),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .egress_idle   (egress_idle),
    .count_record  (count_record),
    .bist_sel      (c_sel),
    .bist_rd_en    (c_half_rd_en),
    .bist_wr_en    (c_half_wr_en),
    .bist_addr     (c_addr[5:0]),
    .bist_data     (c_data),
    .bist_cmp      (c_half_cmp),
    .bist_expect   (c_expect),
    .bist_fail     (egress_fail)
  );

  // Registers
  ahb_regs #(
    .ENGINES (ENGINES)
  ) u_ahb_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .fabric_clk          (fabric_clk),
    .fabric_rst          (fabric_rst),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .hrdata              (ahb_hrdata),
    .sweep_done          (sweep_done),
    .port_enable         (port_enable),
    .slot_age            (slot_age),
    .count_message       (count_message),
    .count_record        (count_record),
    .count_transform     (count_transform),
    .count_framing_error (count_framing_error),
    .count_slot_skip     (count_slot_skip),
    .count_slot_timeout  (count_slot_timeout),
    .count_eviction      (count_eviction),
    .count_interim       (count_interim),
    .count_unpaired      (count_unpaired),
    .counter_clear       (counter_clear),
    .dispatch_latency_worst (dispatch_latency_worst),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_state          (bist_state),
    .bist_pass           (bist_pass),
    .bist_fail_addr_a    (bist_fail_addr_a),
    .bist_fail_addr_b    (bist_fail_addr_b),
    .bist_fail_addr_c    (bist_fail_addr_c)
  );

  // Memory BIST
  always_comb begin
    macro_fail = '0;
    macro_fail[7:0] = ingress_fail;
    macro_fail[11:8] = framer_fail;
    macro_fail[19:12] = pending_fail;
    macro_fail[23:20] = path_fail;
    macro_fail[27:24] = egress_fail;
    for (int e = 0; e < ENGINES; e++) begin
      macro_fail[28 + 2 * e +: 2] = engine_fail[e];
    end
  end

  // Count a segment that is still open at the port as work in hand, so that
  // the march waits for its last beat however long the sender pauses.
  always_comb begin
    bist_idle = front_idle & pending_idle & egress_idle & ~segment_open;
    for (int e = 0; e < ENGINES; e++) begin
      bist_idle = bist_idle & engine_idle[e];
    end
  end

  mbist #(
    .ENGINES (ENGINES)
  ) u_mbist (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (bist_start),
    .hold         (bist_hold),
    .idle         (bist_idle),
    .sweep        (bist_sweep),
    .sweep_done   (sweep_done),
    .a_sel        (a_sel),
    .a_en         (a_en),
    .a_we         (a_we),
    .a_addr       (a_addr),
    .a_data       (a_data),
    .a_cmp        (a_cmp),
    .a_expect     (a_expect),
    .b_sel        (b_sel),
    .b_en         (b_en),
    .b_we         (b_we),
    .b_addr       (b_addr),
    .b_data       (b_data),
    .b_cmp        (b_cmp),
    .b_expect     (b_expect),
    .c_sel        (c_sel),
    .c_rd_en      (c_rd_en),
    .c_wr_en      (c_wr_en),
    .c_addr       (c_addr),
    .c_data       (c_data),
    .c_cmp        (c_cmp),
    .c_expect     (c_expect),
    .c_half_rd_en (c_half_rd_en),
    .c_half_wr_en (c_half_wr_en),
    .c_half_cmp   (c_half_cmp),
    .macro_fail   (macro_fail),
    .pass         (bist_pass),
    .done         (bist_done),
    .busy         (bist_busy),
    .state        (bist_state),
    .fail_addr_a  (bist_fail_addr_a),
    .fail_addr_b  (bist_fail_addr_b),
    .fail_addr_c  (bist_fail_addr_c)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
