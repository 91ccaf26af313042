// Message dispatcher

module dispatcher #(
  parameter int ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sweep,
  input  logic [7:0]   slot_age,

  // Beats from the ingress
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [9:0]   beat_flow,
  input  logic         beat_flow_start,
  input  logic         beat_flow_end,
  input  logic [6:0]   beat_address,
  input  logic [7:0]   beat_stamp,
  input  logic [7:0]   cycle_stamp,
  output logic [7:0]   held_beats,
  output logic [3:0]   window_beats,

  // Lane reads of the ingress buffer
  output logic         lane_rd_en [8],
  output logic [6:0]   lane_rd_addr [8],
  input  logic [63:0]  lane_rd_data [8],

  // Flow contexts
  input  logic         context_valid,
  input  logic [9:0]   context_flow,
  input  logic [127:0] context_data,
  input  logic         context_flow_start,
  input  logic         context_short_end,
  input  logic [6:0]   context_hint,
  output logic         context_take,
  output logic         writeback_valid,
  output logic [9:0]   writeback_flow,
  output logic [127:0] writeback_data,
  input  logic         writeback_ready,

  input  logic         ingress_empty,
  input  logic         framer_idle,
  output logic         front_idle,

  // Element starts
  output logic         start_valid [ENGINES],
  output logic [1:0]   start_slot [ENGINES],
  output logic [9:0]   start_flow [ENGINES],
  output logic [5:0]   start_generation [ENGINES],
  output logic [1:0]   start_command [ENGINES],
  output logic         start_response [ENGINES],
  output logic         start_related [ENGINES],
  output logic         start_last [ENGINES],
  output logic [8:0]   start_length [ENGINES],
  output logic         start_path_valid [ENGINES],
  output logic [8:0]   start_path_slot [ENGINES],
  output logic [3:0]   start_path_generation [ENGINES],

  // Copies into the engine buffers
  output logic         copy_valid [ENGINES],
  output logic [1:0]   copy_slot [ENGINES],
  output logic [3:0]   copy_word [ENGINES],
  output logic [127:0] copy_data [ENGINES],
  output logic [15:0]  copy_mask [ENGINES],
  output logic         copy_header [ENGINES],
  output logic         copy_done [ENGINES],

  // Cut elements parked at a segment end and resumed by a later one
  output logic         cut_park_valid [ENGINES],
  output logic [1:0]   cut_park_slot [ENGINES],
  output logic         cut_resume_valid [ENGINES],
  output logic [1:0]   cut_resume_slot [ENGINES],

  // Walker hold while a command waits far behind the order count
  input  logic         order_hold,

  // Slot drops and releases
  output logic         drop_valid [ENGINES],
  output logic [1:0]   drop_slot [ENGINES],
  input  logic         release_valid [ENGINES],
  input  logic [1:0]   release_slot [ENGINES],

  // Path slots for CREATE requests
  input  logic         free_path_valid,
  input  logic [8:0]   free_path_slot,
  input  logic [3:0]   free_path_generation,
  output logic         free_path_take,

  // Generation steps to pairing
  output logic         step_valid,
  output logic [8:0]   step_connection,
  output logic         step_half,

  // Counter events
  output logic         count_message,
  output logic         count_transform,
  output logic         count_framing_error,
  output logic         count_slot_skip,
  output logic         count_slot_timeout,

  // Dispatch latency monitor
  input  logic         counter_clear,
  output logic [7:0]   dispatch_latency_worst
);

  typedef struct packed {
    logic        copy_store;
    logic [3:0]  open_generation;
    logic [8:0]  open_slot;
    logic        open_valid;
    logic [7:0]  copy_count;
    logic [5:0]  copy_slot;
    logic        copy_valid;
    logic [35:0] saved;
    logic [4:0]  seen;
    logic [24:0] nb_end;
    logic [24:0] distance;
    logic        kind;
    logic [5:0]  generation;
  } context_t;

  typedef struct packed {
    logic [7:0] stamp;
    logic [6:0] bytes;
    logic       first;
    logic       last;
    logic [9:0] flow;
    logic       flow_start;
    logic       flow_end;
  } meta_t;

  typedef enum logic {
    PHASE_WALK,
    PHASE_EVENT
  } phase_t;

  localparam int STORES = 2;

  // Complete cut headers only where the header spacing leaves the walker no cycle to spare
  localparam int HEADER_SPACING = (16 + ENGINES - 1) / ENGINES;
  localparam bit COMPLETE_CUTS = HEADER_SPACING < 3;
  localparam int RING_READS = COMPLETE_CUTS ? 5 : 4;
  localparam int WALKER_REACH = COMPLETE_CUTS ? 3 : 2;

  // Walker state
  phase_t       phase;
  logic [6:0]   walker_beat;
  logic [6:0]   walker_plus_one;
  logic [6:0]   walker_plus_two;
  logic [6:0]   newest;
  logic         at_start;
  logic [5:0]   vstart_offset;
  logic         vstart_previous;
  logic         continuation;
  context_t     state;
  logic         generation_crossing;
  logic [10:0]  element;
  logic [8:0]   copy_length;
  logic [9:0]   flow;

  // Ring of recent beats
  meta_t        meta [8];
  meta_t        meta_beat;
  meta_t        meta_next;
  meta_t        meta_after;
  logic [2:0]   ring_position [RING_READS][4];
  logic [512*RING_READS-1:0] ring_entries;
  logic [287:0] candidates [3];
  logic [287:0] extract;

  // Event pipeline registers
  logic [7:0]   header [36];
  logic [7:0]   event_vstart;
  logic [5:0]   event_available;
  logic [24:0]  event_room;

  // Cut header store
  logic         store_valid [STORES];
  logic [9:0]   store_owner [STORES];
  logic [1:0]   store_age [STORES];
  logic         age_epoch;
  logic [191:0] store_bytes [STORES];

  // Slot table and channels
  logic         candidate_valid;
  logic [5:0]   candidate_slot;
  logic         candidate_window;
  logic         all_parked;
  logic         query_hit;
  logic         expire_valid;
  logic [5:0]   expire_slot;
  logic         expire_take;
  logic         channel_space [ENGINES];
  logic         channel_room [ENGINES];
  logic         channel_vacant [ENGINES];
  logic         channel_pair_space [ENGINES];
  logic         channel_window [ENGINES];
  logic         channel_empty [ENGINES];
  logic         channel_begin [ENGINES];
  logic         channel_hold_valid [ENGINES];
  logic [6:0]   channel_hold [ENGINES];
  logic         channel_request [ENGINES];
  logic [7:0]   channel_lanes [ENGINES];
  logic [55:0]  channel_beat [ENGINES];
  logic         channel_grant [ENGINES];
  logic         channel_extra [ENGINES];
  logic [7:0]   channel_extra_lanes [ENGINES];
  logic         channel_extra_grant [ENGINES];
  logic         channel_write_valid [ENGINES];
  logic [1:0]   channel_write_slot [ENGINES];
  logic [3:0]   channel_write_word [ENGINES];
  logic [127:0] channel_write_data [ENGINES];
  logic [15:0]  channel_write_mask [ENGINES];
  logic         channel_write_header [ENGINES];
  logic         channel_write_done [ENGINES];
  logic [1:0]   channel_write_window [ENGINES];
  logic         channel_write_resume [ENGINES];
  logic         channel_idle [ENGINES];
  logic         window_free [ENGINES];

  // Job and cut requests of this cycle
  logic         job_valid;
  logic         job_drop;
  logic [5:0]   job_slot;
  logic [12:0]  job_source;
  logic [7:0]   job_start;
  logic [8:0]   job_end;
  logic         job_header_valid;
  logic         job_final;
  logic         job_window;
  logic         job_window_two;
  logic         job_window_resume;
  logic [4:0]   job_header_byte;
  logic         cut_valid;
  logic [5:0]   cut_slot;
  logic [8:0]   cut_end;

  logic         park_valid;
  logic         resume_valid;
  logic         unpark_valid;
  logic         allocate_valid;

  // Helpers
  function automatic context_t reset_framing(input context_t value);
    context_t result;
    result = '0;
    result.generation = value.generation;
    return result;
  endfunction

  function automatic logic [24:0] less_beats(input logic [24:0] value, input logic [1:0] beats);
    return value - {17'd0, beats, 6'd0};
  endfunction

  function automatic logic [10:0] element_less(input logic [10:0] value, input logic [7:0] amount);
    logic [10:0] result;
    result = value - {3'd0, amount};
    if (result[10] && result[9:8] != 2'b11) begin
      result = 11'h600;
    end
    return result;
  endfunction

  function automatic logic [7:0] class_byte(input logic [1:0] code);
    case (code)
      2'd1: return 8'hFE;
      2'd2: return 8'hFD;
      2'd3: return 8'hFC;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] command_byte(input logic [1:0] code);
    case (code)
      2'd0: return 8'd5;
      2'd1: return 8'd6;
      2'd2: return 8'd8;
      default: return 8'd9;
    endcase
  endfunction

  // Beat ring

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      meta[beat_address[2:0]] <= '{stamp: beat_stamp, bytes: beat_bytes, first: beat_first, last: beat_last,
                                   flow: beat_flow, flow_start: beat_flow_start, flow_end: beat_flow_end};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      newest <= 7'd0;
    end else if (beat_valid) begin
      newest <= beat_address + 7'd1;
    end
  end

  front_beat_ring #(
    .PARTS (4),
    .READS (RING_READS)
  ) u_ring (
    .clk           (clk),
    .write_valid   (beat_valid),
    .write_index   (beat_address[2:0]),
    .write_data    (beat_data),
    .read_position (ring_position),
    .entries       (ring_entries)
  );

  // Walk: load, skip, segment end and header extract

  logic         present_beat;
  logic         present_next;
  logic         need_load;
  logic         drop_at_load;
  logic         load_go;
  context_t     head;
  context_t     base_state;
  context_t     walk_state;
  logic         base_copy_slot;
  logic         base_copy_store;
  logic         store_hit;
  logic [25:0]  walk_vstart;
  logic         present_after;
  logic         skip;
  context_t     probe_state;
  meta_t        probe_meta;
  meta_t        probe_next;
  logic         probe_present_next;
  logic         walk_previous;
  logic         walk_event;
  logic         walk_need_next;
  logic         walk_blocked;
  logic [7:0]   walk_available_end;
  logic [8:0]   walk_available;
  logic [10:0]  walk_element;
  logic [8:0]   walk_copy_length;
  logic [8:0]   resume_count;
  logic         short_resume_fits;
  logic         resume_job;
  logic         load_drop;
  logic [3:0]   walk_engine;
  logic         walk_space;
  logic         walk_go;
  logic         end_step;
  logic         end_copy_active;
  logic         end_copy_cut;
  logic         end_drop;
  context_t     end_state;
  logic         advance_two;
  context_t     advance_state;
  logic         free_store_walk;
  logic [7:0]   end_state_copy_count;
  logic [9:0]   walk_flow;

  assign walker_plus_one = walker_beat + 7'd1;
  assign walker_plus_two = walker_beat + 7'd2;
  assign meta_beat = meta[walker_beat[2:0]];
  assign meta_next = meta[3'(walker_beat[2:0] + 3'd1)];
  assign meta_after = meta[3'(walker_beat[2:0] + 3'd2)];
  assign present_beat = walker_beat != newest;
  assign present_next = present_beat & (7'(walker_beat + 7'd1) != newest);
  assign need_load = at_start;
  assign head = context_t'(context_data);

  // A segment of the flow just ended continues from the walker's own state
  assign base_state = continuation ? state : head;
  assign base_copy_slot = base_state.copy_valid & ~base_state.copy_store;
  assign base_copy_store = base_state.copy_valid & base_state.copy_store;

  always_comb begin
    store_hit = 1'b0;
    for (int i = 0; i < STORES; i++) begin
      if (base_state.copy_slot[1:0] == 2'(i)) begin
        store_hit = store_valid[i] & (store_owner[i] == context_flow);
      end
    end
  end

  always_comb begin
    walk_state = state;
    if (need_load) begin
      if (context_flow_start) begin
        walk_state = reset_framing(base_state);
        walk_state.generation = base_state.generation + 6'd1;
      end else begin
        walk_state = base_state;
        if (base_copy_slot && (!query_hit || drop_at_load)) begin
          walk_state.copy_valid = 1'b0;
        end
        if (base_copy_store && !store_hit) begin
          walk_state.copy_valid = 1'b0;
        end
      end
    end
  end

  // Copy resumed at the segment start
  assign resume_count = {1'b0, 8'd255 - walk_state.copy_count} + 9'd1;
  // A flow that starts again drops its waiting copy at the load. So does a flow that ends in a
  // one-beat segment, unless that beat completes the copy.

  assign short_resume_fits = ({1'b0, 8'd255 - base_state.copy_count} + 9'd1 <= {2'd0, meta_beat.bytes})
                           | (base_state.distance <= {18'd0, meta_beat.bytes});
  assign drop_at_load = context_flow_start | (context_short_end & ~short_resume_fits);
  assign resume_job = need_load & ~drop_at_load & base_copy_slot & query_hit;
  assign load_drop = need_load & drop_at_load & base_copy_slot & query_hit;
  // The resumed copy ends at the element's end when that comes first, else at the slot's end. Form
  // the sum beside the compare instead of after it.
  logic       resume_short;
  logic [8:0] resume_end;

  assign resume_short = {16'd0, resume_count} > walk_state.distance;
  assign resume_end = {1'b0, walk_state.copy_count} + 9'(walk_state.distance);

  always_comb begin
    walk_element = element;
    walk_copy_length = copy_length;
    if (need_load) begin
      if (!walk_state.copy_store) begin
        walk_element = -{3'd0, walk_state.copy_count};
        walk_copy_length = resume_short ? resume_end : 9'd256;
      end else begin
        walk_element = 11'd4 - {6'd0, walk_state.seen};
        walk_copy_length = 9'd0;
      end
    end
  end

  // Look for the boundary in the next beat at once when it lies there, so that a header three
  // beats after the last costs no cycle of its own. A load tests the framer's head or the walker's
  // own state directly, because both are registers, so the second beat of a segment costs no cycle
  // either.
  logic state_skip;
  logic head_skip;

  assign present_after = present_next & (7'(walker_beat + 7'd2) != newest);
  assign state_skip = (state.distance[24:7] == 18'd0) & state.distance[6];
  assign head_skip = (head.distance[24:7] == 18'd0) & head.distance[6];
  assign skip = ~meta_beat.last & present_next
              & (need_load ? ~context_flow_start & (continuation ? state_skip : head_skip) : state_skip);

  always_comb begin
    probe_state = walk_state;
    probe_meta = meta_beat;
    probe_next = meta_next;
    probe_present_next = present_next;
    if (skip) begin
      probe_state.distance = less_beats(walk_state.distance, 2'd1);
      probe_state.nb_end = less_beats(walk_state.nb_end, 2'd1);
      probe_meta = meta_next;
      probe_next = meta_after;
      probe_present_next = present_after;
    end
  end

  assign walk_vstart = {1'b0, probe_state.distance} - {21'd0, probe_state.seen};
  assign walk_previous = walk_vstart[25];
  assign walk_event = (probe_state.distance < {18'd0, probe_meta.bytes});
  assign walk_need_next = ~probe_meta.last & ~walk_previous & (walk_vstart[6:0] > 7'd28);
  assign walk_blocked = walk_event & walk_need_next & ~probe_present_next;

  // Bytes of the segment from the start of this beat
  always_comb begin
    if (probe_meta.last) begin
      walk_available_end = {1'b0, probe_meta.bytes};
    end else if (probe_present_next && probe_next.last) begin
      walk_available_end = 8'd64 + {1'b0, probe_next.bytes};
    end else begin
      walk_available_end = 8'd128;
    end
    walk_available = {1'b0, walk_available_end} - {walk_vstart[7], walk_vstart[7:0]};
  end

  // Complete a header that the segment end cuts, from the first beat of the flow's next segment
  // when that beat is already in the ring. The header then takes one event instead of a cut event
  // here and a second one in the next segment. It needs its NetBIOS length and no saved bytes.
  logic         splice_take;
  logic         splice_defer;
  logic [5:0]   splice_at;
  logic [287:0] splice_bytes;
  logic         length_cut;
  logic [6:0]   length_cut_beat;
  logic         length_cut_continuation;
  logic [23:0]  length_cut_bytes;
  logic         present_third;
  meta_t        meta_third;
  logic         splice_waiting;
  logic         splice_fill;
  logic [287:0] fill_bytes;

  assign splice_at = (walk_available > 9'd36) ? 6'd36 : 6'(walk_available);

  if (COMPLETE_CUTS) begin : g_splice
    logic         splice_end_here;
    logic         splice_end_next;
    meta_t        splice_meta;
    logic         splice_present;
    logic [255:0] splice_source;
    logic         splice_end_flow;
    logic         splice_candidate;

    assign present_third = present_after & (7'(walker_beat + 7'd3) != newest);
    assign meta_third = meta[3'(walker_beat[2:0] + 3'd3)];
    assign splice_end_here = probe_meta.last;
    assign splice_end_next = ~probe_meta.last & probe_present_next & probe_next.last;
    assign splice_end_flow = probe_meta.last ? probe_meta.flow_end : probe_next.flow_end;

    // Pick the beat after the segment's last one, one to three beats after the walker's
    always_comb begin
      case ({skip, splice_end_here})
        2'b01: begin
          splice_meta = meta_next;
          splice_present = present_next;
          splice_source = ring_entries[1024 +: 256];
        end
        2'b00, 2'b11: begin
          splice_meta = meta_after;
          splice_present = present_after;
          splice_source = ring_entries[1536 +: 256];
        end
        default: begin
          splice_meta = meta_third;
          splice_present = present_third;
          splice_source = ring_entries[2048 +: 256];
        end
      endcase
    end

    assign splice_candidate = walk_event
                            & (splice_end_here | splice_end_next)
                            & ~splice_end_flow
                            & (walk_available >= 9'd4)
                            & (walk_available < 9'd28)
                            & ((probe_state.seen == 5'd0) | (probe_state.seen == 5'd4));
    assign splice_take = splice_candidate
                       & splice_present
                       & (splice_meta.flow == probe_meta.flow)
                       & ~splice_meta.flow_start
                       & (~splice_meta.last | (splice_meta.bytes >= 7'd32));

    // Leave a beat that has not arrived yet to the event's wait
    assign splice_defer = splice_candidate & ~splice_present;

    // A header with fewer than four bytes before the segment's end has none of its element there.
    // The step that finds it saves those bytes and ends the segment, as a cut event would, so that
    // the header takes one event, in the next segment.
    assign length_cut = walk_event
                      & (walk_available < 9'd4)
                      & (probe_state.seen == 5'd0)
                      & (splice_end_here | splice_end_next)
                      & ~splice_end_flow
                      & (~writeback_valid | writeback_ready);
    assign length_cut_beat = walker_beat + {6'd0, skip} + (splice_end_here ? 7'd1 : 7'd2);
    assign length_cut_continuation = splice_present & (splice_meta.flow == probe_meta.flow);

    // Bytes past the segment's end are never read from an extract that is not spliced, so they are
    // replaced whether or not the splice is taken, and only the flag waits for the decision
    assign splice_bytes = 288'(splice_source) << {splice_at, 3'd0};
  end else begin : g_no_splice
    assign present_third = 1'b0;
    assign meta_third = '0;
    assign splice_take = 1'b0;
    assign splice_defer = 1'b0;
    assign length_cut = 1'b0;
    assign length_cut_beat = 7'd0;
    assign length_cut_continuation = 1'b0;
    assign splice_bytes = '0;
  end

  // Take the extract position from registers, or from the framer's hint for a loaded context
  logic [5:0] extract_offset;
  logic       extract_previous;

  always_comb begin
    extract_offset = vstart_offset;
    extract_previous = skip ? (state.distance[5:0] < {1'b0, state.seen}) : vstart_previous;
    if (need_load && context_flow_start) begin
      extract_offset = 6'd0;
      extract_previous = 1'b0;
    end else if (need_load && !continuation) begin
      extract_offset = context_hint[5:0];
      extract_previous = skip ? (head.distance[5:0] < {1'b0, head.seen}) : context_hint[6];
    end
  end

  // Give each part of the shifter its own copy of the position and its own select, so that no
  // select fans out to the whole shifter. The copies follow the same next value as vstart_offset.
  localparam int OFFSET_COPIES = 8;

  logic [5:0] offset_next;
  logic [5:0] offset_copy [OFFSET_COPIES];
  logic [5:0] shift_offset [OFFSET_COPIES];
  logic       fresh_select;
  logic [5:0] fresh_offset;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OFFSET_COPIES; i++) begin
      if (rst) begin
        offset_copy[i] <= 6'd0;
      end else if (!sweep) begin
        offset_copy[i] <= offset_next;
      end
    end
  end

  assign fresh_select = need_load & (context_flow_start | ~continuation);
  assign fresh_offset = context_flow_start ? 6'd0 : context_hint[5:0];

  always_comb begin
    for (int i = 0; i < OFFSET_COPIES; i++) begin
      shift_offset[i] = fresh_select ? fresh_offset : offset_copy[i];
    end
  end

  // Extract the header at the three beats it can start in, one before the walker's beat up to one
  // after it. The skip and the previous-beat flag settle late, so they only pick the candidate.
  front_header_extract #(
    .BYTES      (36),
    .CANDIDATES (3),
    .COPIES     (OFFSET_COPIES)
  ) u_extract (
    .entries (ring_entries[2047:0]),
    .offset  (shift_offset),
    .header  (candidates)
  );

  always_comb begin
    case ({skip, extract_previous})
      2'b01: extract = candidates[0];
      2'b10: extract = candidates[2];
      default: extract = candidates[1];
    endcase
  end

  // Segment end
  assign end_step = ~walk_event & meta_beat.last & ~skip;
  assign end_copy_active = walk_state.copy_valid & ~walk_state.copy_store;
  // At a load the copy ends where the resumed part ends, which is the nearer of the slot's end and
  // the element's end, so compare each with the beat directly instead of adding up the position
  logic load_cut;

  assign load_cut = ({1'b0, 8'd255 - walk_state.copy_count} + 9'd1 > {2'd0, meta_beat.bytes})
                  & (walk_state.distance > {18'd0, meta_beat.bytes});
  assign end_copy_cut = end_copy_active
                      & (need_load ? load_cut
                                   : ($signed({element[10], element} + {3'd0, copy_length})
                                      > $signed({5'd0, meta_beat.bytes})));
  assign end_drop = end_copy_cut & meta_beat.flow_end;

  assign end_state_copy_count = 8'({1'b0, meta_beat.bytes} - walk_element[7:0]);

  always_comb begin
    end_state = walk_state;
    end_state.distance = walk_state.distance - {18'd0, meta_beat.bytes};
    end_state.nb_end = walk_state.nb_end - {18'd0, meta_beat.bytes};
    if (end_copy_active) begin
      end_state.copy_valid = end_copy_cut;
      end_state.copy_count = end_state_copy_count;
    end
    if (meta_beat.flow_end) begin
      end_state = reset_framing(walk_state);
    end
    if (COMPLETE_CUTS && length_cut) begin
      end_state = probe_state;
      end_state.distance = 25'd0;
      end_state.nb_end = 25'd0;
      end_state.seen = 5'(walk_available);
      end_state.saved = {12'd0, length_cut_bytes};
      end_state.copy_valid = 1'b0;
      end_state.copy_store = 1'b0;
    end
  end

  assign free_store_walk = end_step & meta_beat.flow_end & walk_state.copy_valid & walk_state.copy_store;

  // A one-beat segment loads and ends in the same step, before the flow register follows
  assign walk_flow = need_load ? context_flow : flow;

  // Skip one or two beats with no boundary
  assign advance_two = present_next & ~meta_next.last & (walk_state.distance >= 25'd128);

  always_comb begin
    advance_state = walk_state;
    advance_state.distance = less_beats(walk_state.distance, advance_two ? 2'd2 : 2'd1);
    advance_state.nb_end = less_beats(walk_state.nb_end, advance_two ? 2'd2 : 2'd1);
  end

  // Resources that the step needs
  assign walk_engine = (resume_job | load_drop) ? base_state.copy_slot[5:2] : walk_state.copy_slot[5:2];

  always_comb begin
    walk_space = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (walk_engine == 4'(e)) begin
        walk_space = channel_space[e];
      end
    end
  end

  // Space for a drop at the segment end. Its slot is the walker's own, also at a load, because a
  // flow start clears the copy and so never drops here.
  logic drop_space;

  always_comb begin
    drop_space = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (walk_state.copy_slot[5:2] == 4'(e)) begin
        drop_space = channel_space[e];
      end
    end
  end

  // A resumed copy whose channel is full waits in one pending register, so the walker goes on
  logic         pending_valid;
  logic [5:0]   pending_slot;
  logic [12:0]  pending_source;
  logic [7:0]   pending_start;
  logic [8:0]   pending_end;
  logic         pending_header_valid;
  logic         pending_cut;
  logic         park_cut;
  logic [4:0]   pending_header_byte;
  logic         pending_space;
  logic         pending_push;
  logic         pending_hit_load;
  logic         pending_hit_end;
  logic         resume_direct;
  logic         resume_park;
  logic         end_cut_pending;

  assign pending_hit_load = pending_valid & (pending_slot == base_state.copy_slot);
  assign pending_hit_end = pending_valid & (pending_slot == walk_state.copy_slot);
  assign resume_direct = resume_job & walk_space & ~pending_hit_load;
  assign resume_park = resume_job & ~resume_direct & ~pending_valid;

  // A second pending register at ten engines, so that a resumed copy whose channel is full does not
  // hold the load while the first register waits on another channel. At eight engines it added
  // stalls to runs of the header spacing that pass without it, so it is built only at ten.
  localparam bit SECOND_PENDING = ENGINES > 9;

  logic         second_valid;
  logic [5:0]   second_slot;
  logic [12:0]  second_source;
  logic [7:0]   second_start;
  logic [8:0]   second_end;
  logic         second_header_valid;
  logic         second_cut;
  logic [4:0]   second_header_byte;
  logic         second_park;
  logic         second_room;
  logic         second_push;
  logic         second_hit_load;
  logic         second_hit_end;
  logic [7:0]   second_age;

  // Stop the walker while pairing reports a command far behind the order count
  // Every element start, resume and copy write steps the count. With the walker
  // stopped, only copies that it has already issued can step it further.
  logic order_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_hold_q <= 1'b0;
    end else begin
      order_hold_q <= order_hold;
    end
  end

  assign walk_go = (phase == PHASE_WALK)
                 & ~order_hold_q
                 & present_beat
                 & (~need_load | load_go)
                 & ~walk_blocked
                 & (~(end_step & end_drop) | (drop_space & ~pending_hit_end & ~second_hit_end))
                 & (~end_step | ~writeback_valid | writeback_ready);

  // A load commits on its own, so that the framer's queue sees a short path. It waits while a copy
  // that the context names might need a channel or the pending register that is not free, which
  // covers every resume or drop that could not go on. The owner check and the drop decision stay
  // off this path.
  logic load_block;
  logic load_space;

  always_comb begin
    load_space = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (base_state.copy_slot[5:2] == 4'(e)) begin
        load_space = channel_space[e];
      end
    end
  end

  assign load_block = base_copy_slot
                    & ((pending_valid & (~load_space | pending_hit_load) & ~second_room)
                       | (second_valid & (second_hit_load | (pending_valid & ~load_space)))
                       | (~load_space & (context_flow_start | context_short_end)));
  assign load_go = (phase == PHASE_WALK) & ~order_hold_q & need_load & present_beat & context_valid & ~load_block;
  assign context_take = load_go;

  // Merge the bytes seen before a cut into the extract

  logic [7:0]   merged [36];
  logic [1:0]   saved_class;
  logic         saved_match;
  logic [1:0]   saved_command;
  logic         saved_decodable;
  logic         saved_high_zero;
  logic         saved_response;
  logic         saved_related;
  logic [191:0] store_read;

  assign saved_class = walk_state.saved[26:25];
  assign saved_match = walk_state.saved[27];
  assign saved_command = walk_state.saved[29:28];
  assign saved_decodable = walk_state.saved[30];
  assign saved_high_zero = walk_state.saved[31];
  assign saved_response = walk_state.saved[32];
  assign saved_related = walk_state.saved[33];

  always_comb begin
    store_read = store_bytes[0];
    for (int i = 0; i < STORES; i++) begin
      if (walk_state.copy_slot[1:0] == 2'(i)) begin
        store_read = store_bytes[i];
      end
    end
  end

  always_comb begin
    logic [7:0] rebuilt [36];
    for (int k = 0; k < 36; k++) begin
      rebuilt[k] = extract[8*k +: 8];
    end
    if (walk_state.seen < 5'd4) begin
      rebuilt[0] = walk_state.saved[7:0];
      rebuilt[1] = walk_state.saved[15:8];
      rebuilt[2] = walk_state.saved[23:16];
    end else if (walk_state.copy_valid && walk_state.copy_store) begin
      for (int j = 0; j < 24; j++) begin
        rebuilt[4 + j] = store_read[8*j +: 8];
      end
    end else begin
      rebuilt[4] = class_byte(saved_class);
      rebuilt[5] = saved_match ? 8'h53 : 8'h00;
      rebuilt[6] = saved_match ? 8'h4D : 8'h00;
      rebuilt[7] = saved_match ? 8'h42 : 8'h00;
      rebuilt[16] = saved_decodable ? command_byte(saved_command) : 8'hFF;
      rebuilt[17] = saved_high_zero ? 8'h00 : 8'h01;
      rebuilt[20] = {5'd0, saved_related, 1'b0, saved_response};
      rebuilt[24] = walk_state.saved[7:0];
      rebuilt[25] = walk_state.saved[15:8];
      rebuilt[26] = walk_state.saved[23:16];
      rebuilt[27] = {7'd0, walk_state.saved[24]};
    end
    for (int k = 0; k < 36; k++) begin
      if (5'(k) < walk_state.seen) begin
        merged[k] = rebuilt[k];
      end else if (COMPLETE_CUTS && 6'(k) >= splice_at) begin
        merged[k] = splice_bytes[8*k +: 8];
      end else begin
        merged[k] = extract[8*k +: 8];
      end
    end
  end

  if (COMPLETE_CUTS) begin : g_length_bytes
    assign length_cut_bytes = {merged[2], merged[1], merged[0]};
  end else begin : g_no_length_bytes
    assign length_cut_bytes = 24'd0;
  end

  // Event: header checks, next boundary, slot and copy

  logic         nb_phase;
  logic [7:0]   event_element;
  logic [23:0]  nb_length;
  logic [24:0]  room;
  logic         have_nb;
  logic         have_protocol;
  logic         have_command;
  logic         have_next;
  logic [1:0]   protocol_class;
  logic         protocol_match;
  logic         is_smb2;
  logic         is_transform;
  logic         decodable;
  logic [1:0]   command_code;
  logic         response;
  logic         related;
  logic [23:0]  next_command;
  logic         next_over;
  logic         next_zero;
  logic         next_ok;
  logic         too_short;
  logic         cut_nb;
  logic         skip_type;
  logic         short_error;
  logic         cut_protocol;
  logic         not_smb2;
  logic         cut_header;
  logic         element_ok;
  logic         next_error;
  logic         cut_any;
  logic         skip_to_end;
  logic [25:0]  event_element_wide;
  logic [25:0]  boundary;
  logic         boundary_kind;
  logic [4:0]   boundary_seen;
  logic [25:0]  message_end;
  logic [8:0]   copy_total;
  logic         store_resume;
  logic         has_bytes;
  logic         slot_ok;
  logic         slot_wait;
  logic         need_window;
  logic         use_window;
  logic [5:0]   window_limit;
  logic [4:0]   header_byte;
  logic         window_job;
  logic         window_deferred;
  logic         window_held;
  logic         window_resume;
  logic         resume_free;
  logic         window_any;
  logic [15:0]  first_mask;
  logic [15:0]  second_mask;
  logic         candidate_idle;
  logic         candidate_window_free;
  logic         direct_job;
  logic         event_job;
  logic         event_space;
  logic         event_go;
  logic         create_request;
  logic         take_path;
  logic         possibly_decoded;
  logic         keep_store;
  logic         new_store;
  logic [1:0]   store_free_index;
  logic         store_free_any;
  logic [35:0]  cut_saved;
  context_t     event_state;
  logic         event_advance_one;
  logic         event_advance_two;
  logic [10:0]  event_element_next;

  assign nb_phase = state.seen < 5'd4;
  assign event_element = event_vstart + 8'd4;
  assign event_element_wide = {{18{event_element[7]}}, event_element};
  assign nb_length = {header[1], header[2], header[3]};
  assign room = nb_phase ? {1'b0, nb_length} : event_room;

  // A spliced header is whole, though the segment holds only event_available of its bytes
  logic [5:0] header_bytes;

  if (COMPLETE_CUTS) begin : g_spliced
    logic event_spliced;

    always_ff @(posedge clk) begin
      if (phase == PHASE_WALK) begin
        event_spliced <= splice_take;
      end else if (splice_fill) begin
        event_spliced <= 1'b1;
      end
    end

    assign header_bytes = event_spliced ? 6'd36 : event_available;
  end else begin : g_not_spliced
    assign header_bytes = event_available;
  end
  assign have_nb = header_bytes >= 6'd4;
  assign have_protocol = header_bytes >= 6'd8;
  assign have_command = header_bytes >= 6'd18;
  assign have_next = header_bytes >= 6'd28;

  always_comb begin
    case (header[4])
      8'hFE: protocol_class = 2'd1;
      8'hFD: protocol_class = 2'd2;
      8'hFC: protocol_class = 2'd3;
      default: protocol_class = 2'd0;
    endcase
    protocol_match = 1'b1;
    if (have_protocol || header_bytes > 6'd5) begin
      protocol_match = protocol_match & (header[5] == 8'h53);
    end
    if (have_protocol || header_bytes > 6'd6) begin
      protocol_match = protocol_match & (header[6] == 8'h4D);
    end
    if (have_protocol) begin
      protocol_match = protocol_match & (header[7] == 8'h42);
    end
  end

  assign is_smb2 = (protocol_class == 2'd1) & protocol_match;
  assign is_transform = ((protocol_class == 2'd2) | (protocol_class == 2'd3)) & protocol_match;

  always_comb begin
    decodable = header[17] == 8'h00;
    case (header[16])
      8'd5: command_code = 2'd0;
      8'd6: command_code = 2'd1;
      8'd8: command_code = 2'd2;
      8'd9: command_code = 2'd3;
      default: begin
        command_code = 2'd0;
        decodable = 1'b0;
      end
    endcase
  end

  assign response = header[20][0];
  assign related = header[20][2];
  assign next_command = {header[26], header[25], header[24]};
  assign next_over = header[27] != 8'h00;
  assign next_zero = (next_command == 24'd0) & ~next_over;
  assign next_ok = ~next_over
                 & (next_command >= 24'd64)
                 & (next_command[2:0] == 3'd0)
                 & ({1'b0, next_command} < room);
  assign too_short = room < 25'd64;

  // Outcome of the event
  assign cut_nb = nb_phase & ~have_nb;
  assign skip_type = nb_phase & have_nb & (header[0] != 8'h00);
  assign short_error = ~cut_nb & ~skip_type & too_short;
  assign cut_protocol = ~cut_nb & ~skip_type & ~too_short & ~have_protocol;
  assign not_smb2 = ~cut_nb & ~skip_type & ~too_short & have_protocol & ~is_smb2;
  assign cut_header = ~cut_nb & ~skip_type & ~too_short & is_smb2 & ~have_next;
  assign element_ok = ~cut_nb & ~skip_type & ~too_short & is_smb2 & have_next & (next_zero | next_ok);
  assign next_error = ~cut_nb & ~skip_type & ~too_short & is_smb2 & have_next & ~(next_zero | next_ok);
  assign cut_any = cut_nb | cut_protocol | cut_header;
  assign skip_to_end = short_error | not_smb2 | next_error;

  assign message_end = event_element_wide + {1'b0, room};

  always_comb begin
    boundary_kind = 1'b0;
    boundary_seen = 5'd0;
    if (cut_any) begin
      boundary = {{18{event_vstart[7]}}, event_vstart} + {20'd0, event_available};
      boundary_kind = state.kind;
      boundary_seen = 5'(event_available);
    end else if (skip_type) begin
      boundary = event_element_wide + {2'd0, nb_length};
    end else if (element_ok && !next_zero) begin
      boundary = event_element_wide + {2'd0, next_command};
      boundary_kind = 1'b1;
      boundary_seen = 5'd4;
    end else begin
      boundary = message_end;
    end
  end

  // Slot and copy for a decoded element
  assign copy_total = (room > 25'd255 && next_zero) || (!next_zero && next_command > 24'd255)
                    ? 9'd256 : (next_zero ? 9'(room) : 9'(next_command));
  assign store_resume = state.seen > 5'd4;
  assign has_bytes = ~store_resume | (state.copy_valid & state.copy_store);
  assign slot_ok = element_ok & decodable & has_bytes & candidate_valid;

  // Wait for a slot while one is still being copied or decoded, and skip only when every slot waits
  // for a later segment
  assign slot_wait = element_ok & decodable & has_bytes & ~candidate_valid & ~all_parked;
  assign need_window = store_resume;

  // The slot table offers engines whose window registers are free. The window is written at
  // once only if the channel was also idle when the offer was registered.
  logic channel_window_q [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      channel_window_q[e] <= channel_window[e];
    end
  end

  always_comb begin
    candidate_idle = 1'b0;
    candidate_window_free = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (candidate_slot[5:2] == 4'(e)) begin
        candidate_idle = channel_window_q[e];
        candidate_window_free = window_free[e];
      end
    end
  end

  assign use_window = candidate_window & candidate_idle;

  // On a busy channel the window is deferred: its words wait in the engine's window registers
  // and the channel writes them ahead of the element's job. A resumed cut header that finds those
  // registers taken uses the resume window registers instead, so it never waits for another
  // element's window to be written.
  assign window_held = ~use_window & candidate_window_free;
  assign window_resume = ~use_window & ~candidate_window_free & need_window & resume_free;
  assign window_deferred = window_held | window_resume;
  assign window_any = use_window | window_deferred;
  assign window_limit = (copy_total < 9'(event_available - 6'd4)) ? 6'(copy_total)
                      : 6'(event_available - 6'd4);
  assign header_byte = (copy_total > 9'd31) ? 5'd31 : 5'(copy_total - 9'd1);
  assign window_job = window_any & (copy_total > 9'd32) & (event_available == 6'd36);
  assign direct_job = ~window_any;
  assign event_job = slot_ok & (window_job | direct_job | window_deferred);

  always_comb begin
    event_space = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (candidate_slot[5:2] == 4'(e)) begin
        event_space = channel_space[e];
      end
    end
  end

  // A CREATE request waits for pairing's next free path slot for 7 cycles, and for as long as the
  // last take is younger than PATH_REFILL cycles, because pairing parks a slot within that time of a
  // take whenever the table has a free one. Past both limits it goes on without a path, so the walker
  // never hangs.
  localparam int PATH_REFILL = 54;

  logic [2:0] path_wait;
  logic [5:0] path_since;
  logic       path_recent;
  logic       path_hold;
  logic       create_hurried;
  logic       create_unparked;

  assign path_hold = slot_ok & create_request & ~free_path_valid & ~create_hurried & ((path_wait != 3'd7) | path_recent);

  // Where the header spacing is two cycles, a run of CREATE requests outpaces the refill and pairing
  // spends three command beats on each one that holds a slot. A CREATE request that starts less than
  // 8 cycles after the previous one at the port therefore waits only while the walker lags the port
  // by fewer than CREATE_LAG beats, because the port closes at a lag of 6, and it takes no slot once
  // CREATE_RUN close requests have gone before it. The gap is measured between the port stamps of
  // the beats in which the SMB2 headers start. A start that the ring cannot place is not kept, so a
  // gap can only come out too long.
  localparam bit CLOSE_CREATES = HEADER_SPACING < 3;
  localparam int CREATE_SPACING = 8;
  localparam int CREATE_LAG = 3;
  localparam int CREATE_RUN = 7;

  if (CLOSE_CREATES) begin : g_close_creates
    logic [7:0] event_stamp;
    logic [7:0] event_next_stamp;
    logic       event_last;
    logic       start_later;
    logic       start_exact;
    logic [7:0] start_stamp;
    logic [7:0] create_stamp;
    logic       create_known;
    logic       create_close;
    logic [2:0] create_run;
    logic [7:0] create_gap;
    logic       create_old;

    // Note the port stamps of the event's beat and the one after it
    always_ff @(posedge clk) begin
      if (phase == PHASE_WALK) begin
        event_stamp <= probe_meta.stamp;
        event_next_stamp <= probe_next.stamp;
        event_last <= probe_meta.last;
      end
    end

    // Find the beat in which the SMB2 header starts
    // A header that starts past the end of a segment's last beat starts in a later segment, which
    // the ring does not place, so such a request is never taken as close.
    assign start_later = event_element[7:6] == 2'b01;
    assign start_exact = ~store_resume & ~event_element[7] & ~(start_later & event_last);
    assign start_stamp = start_later ? event_next_stamp : event_stamp;

    assign create_gap = start_stamp - create_stamp;
    assign create_old = 8'(cycle_stamp - create_stamp) >= 8'd128;
    assign create_close = create_known & ~(start_later & event_last) & (create_gap < 8'(CREATE_SPACING));
    assign create_hurried = create_close & ((window_beats >= 4'(CREATE_LAG)) | (create_run == 3'(CREATE_RUN)));
    assign create_unparked = create_close & (create_run == 3'(CREATE_RUN));

    // Keep the start of the last CREATE request
    // The stamps wrap at 256 cycles, so a start is forgotten once it is 128 cycles old.
    always_ff @(posedge clk) begin
      if (rst) begin
        create_known <= 1'b0;
        create_run <= 3'd0;
        create_stamp <= 8'd0;
      end else if (event_go & slot_ok & create_request) begin
        create_known <= start_exact | (create_known & ~create_old);
        if (!create_close) begin
          create_run <= 3'd0;
        end else if (create_run != 3'(CREATE_RUN)) begin
          create_run <= create_run + 3'd1;
        end
        if (start_exact) begin
          create_stamp <= start_stamp;
        end
      end else if (create_old) begin
        create_known <= 1'b0;
      end
    end
  end else begin : g_spaced_creates
    assign create_hurried = 1'b0;
    assign create_unparked = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_since <= 6'd0;
      path_recent <= 1'b0;
    end else if (free_path_take) begin
      path_since <= 6'd0;
      path_recent <= 1'b1;
    end else if (path_recent) begin
      path_since <= path_since + 6'd1;
      path_recent <= path_since != 6'(PATH_REFILL - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_EVENT) begin
      path_wait <= 3'd0;
    end else if (path_hold) begin
      path_wait <= path_wait + 3'd1;
    end
  end

  // Wait a few cycles in the event for the beat that completes a cut header, and then fill the
  // header registers from it. The walker has caught up with the port when that beat is missing,
  // so the wait costs no throughput. Past the limit, or when the beat belongs to another flow or
  // starts one, the header is cut.
  if (COMPLETE_CUTS) begin : g_splice_wait
    localparam logic [1:0] SPLICE_WAIT_MOST = 2'd3;

    logic [1:0]   splice_wait_count;
    meta_t        fill_meta;
    logic         fill_present;
    logic [255:0] fill_source;
    logic         fill_ok;
    logic         splice_give_up;

    always_comb begin
      if (meta_beat.last) begin
        fill_meta = meta_next;
        fill_present = present_next;
        fill_source = ring_entries[1024 +: 256];
      end else begin
        fill_meta = meta_after;
        fill_present = present_after;
        fill_source = ring_entries[1536 +: 256];
      end
    end

    assign fill_bytes = 288'(fill_source) << {event_available, 3'd0};
    assign fill_ok = (fill_meta.flow == meta_beat.flow) & ~fill_meta.flow_start
                   & (~fill_meta.last | (fill_meta.bytes >= 7'd32));
    assign splice_fill = (phase == PHASE_EVENT) & splice_waiting & fill_present & fill_ok;
    assign splice_give_up = (fill_present & ~fill_ok) | (splice_wait_count == SPLICE_WAIT_MOST);

    always_ff @(posedge clk) begin
      if (rst) begin
        splice_waiting <= 1'b0;
        splice_wait_count <= 2'd0;
      end else if (phase == PHASE_WALK) begin
        splice_waiting <= splice_defer;
        splice_wait_count <= 2'd0;
      end else if (splice_waiting) begin
        splice_waiting <= ~splice_fill & ~splice_give_up;
        splice_wait_count <= splice_wait_count + 2'd1;
      end
    end
  end else begin : g_no_splice_wait
    assign splice_waiting = 1'b0;
    assign splice_fill = 1'b0;
    assign fill_bytes = '0;
  end

  assign event_go = (phase == PHASE_EVENT)
                  & ~order_hold_q
                  & ~(COMPLETE_CUTS & splice_waiting)
                  & (~event_job | event_space)
                  & ~(slot_ok & need_window & ~window_any)
                  & ~slot_wait
                  & ~path_hold;

  // Path slot of the compound
  assign create_request = decodable & (command_code == 2'd0) & ~response;
  assign take_path = event_go & slot_ok & create_request & free_path_valid & ~create_unparked;

  // Cut header bookkeeping
  assign possibly_decoded = (~have_protocol | is_smb2) & (~have_command | decodable);
  assign keep_store = (cut_protocol | cut_header) & possibly_decoded & store_resume
                    & state.copy_valid & state.copy_store;

  always_comb begin
    store_free_any = 1'b0;
    store_free_index = 2'd0;
    for (int i = STORES - 1; i >= 0; i--) begin
      if (!store_valid[i]) begin
        store_free_any = 1'b1;
        store_free_index = 2'(i);
      end
    end
  end

  // Give no store to a header that resumes without its own, after a release by age or a refusal.
  // Its first bytes are gone, and a new store would hold rebuilt bytes in their place.
  assign new_store = (cut_protocol | cut_header) & possibly_decoded & ~keep_store & ~store_resume
                   & (event_available > 6'd4) & store_free_any;

  always_comb begin
    cut_saved = '0;
    if (cut_nb) begin
      cut_saved[23:0] = {header[2], header[1], header[0]};
    end else begin
      cut_saved[23:0] = {header[26], header[25], header[24]};
      cut_saved[24] = next_over;
      cut_saved[26:25] = protocol_class;
      cut_saved[27] = protocol_match;
      cut_saved[29:28] = command_code;
      cut_saved[30] = (header[16] == 8'd5) | (header[16] == 8'd6) | (header[16] == 8'd8) | (header[16] == 8'd9);
      cut_saved[31] = header[17] == 8'h00;
      cut_saved[32] = response;
      cut_saved[33] = related;
    end
  end

  // State after the event
  always_comb begin
    event_state = state;
    event_state.distance = boundary[24:0];
    event_state.kind = boundary_kind;
    event_state.seen = boundary_seen;
    event_state.nb_end = cut_nb ? boundary[24:0] : (skip_type ? boundary[24:0] : message_end[24:0]);
    event_state.saved = cut_any ? cut_saved : '0;
    event_state.copy_valid = 1'b0;
    event_state.copy_store = 1'b0;
    if (cut_protocol || cut_header) begin
      event_state.copy_valid = keep_store | new_store;
      event_state.copy_store = 1'b1;
      event_state.copy_slot = keep_store ? state.copy_slot : {4'd0, store_free_index};
      event_state.copy_count = 8'(event_available - 6'd4);
    end else if (cut_nb) begin
      event_state.copy_valid = 1'b0;
    end else if (element_ok) begin
      event_state.copy_valid = slot_ok;
      event_state.copy_slot = candidate_slot;
    end
    if (element_ok && create_request) begin
      event_state.open_valid = take_path;
      event_state.open_slot = free_path_slot;
      event_state.open_generation = free_path_generation;
    end
    if ((element_ok && next_zero) || skip_to_end || skip_type) begin
      event_state.open_valid = 1'b0;
    end
  end

  assign event_element_next = {{3{event_element[7]}}, event_element};

  // Settle each possible boundary on its own: the beats to advance, the distance left and the next
  // extract position. The header checks then only select one, instead of feeding a compare and a
  // subtract after the select.
  typedef struct packed {
    logic        one;
    logic        two;
    logic [24:0] distance;
    logic [5:0]  offset;
    logic        previous;
    logic        finish;
    logic [24:0] end_distance;
    logic [5:0]  end_offset;
    logic        end_previous;
  } settle_t;

  // A boundary at or past the segment's end, when this beat or the next one ends the segment, also
  // finishes the segment, so the event does the segment end as well
  function automatic settle_t settle(input logic [25:0] position, input logic [4:0] seen,
                                     input logic beat_last, input logic next_open, input logic finish_ok,
                                     input logic [7:0] end_bytes);
    settle_t result;
    result.one = ~beat_last & ~position[25] & (position[24:0] >= 25'd64);
    result.two = result.one & next_open & (position[24:0] >= 25'd128);
    result.distance = less_beats(position[24:0], result.two ? 2'd2 : {1'b0, result.one});
    result.offset = position[5:0] - {1'b0, seen};
    result.previous = result.distance < {20'd0, seen};
    result.finish = finish_ok & ~position[25] & (position[24:0] >= {17'd0, end_bytes});
    result.end_distance = position[24:0] - {17'd0, end_bytes};
    result.end_offset = result.end_distance[5:0] - {1'b0, seen};
    result.end_previous = result.end_distance < {20'd0, seen};
    return result;
  endfunction

  settle_t     settle_cut;
  settle_t     settle_type;
  settle_t     settle_next;
  settle_t     settle_end;
  settle_t     event_settle;
  logic        next_open;
  logic        next_last;
  logic [24:0] event_nb_end;

  // Segment end as the event's beat sees it: the end of this beat when it is the segment's last,
  // else the end of the next beat, or of the one after where cut headers are completed. A flow end
  // still takes the ordinary segment end, which handles drops and store frees.
  logic [7:0]  end_bytes;
  logic        end_flow_end;
  logic        end_continuation;
  logic        finish_ok;

  assign next_open = present_next & ~meta_next.last;
  assign next_last = present_next & meta_next.last;

  if (COMPLETE_CUTS) begin : g_end_third
    logic after_last;

    assign after_last = ~meta_beat.last & next_open & present_after & meta_after.last;

    always_comb begin
      if (meta_beat.last) begin
        end_bytes = {1'b0, meta_beat.bytes};
        end_flow_end = meta_beat.flow_end;
        end_continuation = present_next & (meta_next.flow == meta_beat.flow);
      end else if (next_last) begin
        end_bytes = 8'd64 + {1'b0, meta_next.bytes};
        end_flow_end = meta_next.flow_end;
        end_continuation = present_after & (meta_after.flow == meta_next.flow);
      end else begin
        end_bytes = 8'd128 + {1'b0, meta_after.bytes};
        end_flow_end = meta_after.flow_end;
        end_continuation = present_third & (meta_third.flow == meta_after.flow);
      end
    end

    assign finish_ok = (meta_beat.last | next_last | after_last) & ~end_flow_end
                     & (~writeback_valid | writeback_ready);
  end else begin : g_end_next
    assign end_bytes = meta_beat.last ? {1'b0, meta_beat.bytes} : 8'd64 + {1'b0, meta_next.bytes};
    assign end_flow_end = meta_beat.last ? meta_beat.flow_end : meta_next.flow_end;
    assign end_continuation = meta_beat.last ? present_next & (meta_next.flow == meta_beat.flow)
                                             : present_after & (meta_after.flow == meta_next.flow);
    assign finish_ok = (meta_beat.last | next_last) & ~end_flow_end & (~writeback_valid | writeback_ready);
  end

  assign settle_cut = settle({{18{event_vstart[7]}}, event_vstart} + {20'd0, event_available},
                             5'(event_available), meta_beat.last, next_open, finish_ok, end_bytes);
  assign settle_type = settle(event_element_wide + {2'd0, nb_length}, 5'd0, meta_beat.last, next_open, finish_ok,
                              end_bytes);
  assign settle_next = settle(event_element_wide + {2'd0, next_command}, 5'd4, meta_beat.last, next_open,
                              finish_ok, end_bytes);
  assign settle_end = settle(message_end, 5'd0, meta_beat.last, next_open, finish_ok, end_bytes);

  always_comb begin
    if (cut_any) begin
      event_settle = settle_cut;
    end else if (skip_type) begin
      event_settle = settle_type;
    end else if (element_ok && !next_zero) begin
      event_settle = settle_next;
    end else begin
      event_settle = settle_end;
    end
  end

  assign event_advance_one = event_settle.one;
  assign event_advance_two = event_settle.two;

  // Finish the segment in the event also when the next NetBIOS header starts in its last three
  // bytes, and save those bytes as a step that finds such a header does. Without this, a stream
  // whose segments each end just after a header start spends a walk step on every segment end,
  // which at a header spacing of two cycles is a cycle that the walker never wins back.
  logic        near_finish;
  logic [1:0]  near_seen;
  logic [23:0] near_saved;

  if (COMPLETE_CUTS) begin : g_near_end
    logic [23:0] tail [8];
    logic [535:0] tail_source;
    logic [23:0] last_tail;
    logic [6:0]  last_bytes;
    logic [24:0] gap;
    logic        end_selected;

    // Keep the last three bytes of every beat
    assign tail_source = {beat_data, 24'd0};

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        tail[beat_address[2:0]] <= tail_source[{beat_bytes, 3'd0} +: 24];
      end
    end

    always_comb begin
      if (meta_beat.last) begin
        last_tail = tail[walker_beat[2:0]];
        last_bytes = meta_beat.bytes;
      end else if (next_last) begin
        last_tail = tail[3'(walker_beat[2:0] + 3'd1)];
        last_bytes = meta_next.bytes;
      end else begin
        last_tail = tail[3'(walker_beat[2:0] + 3'd2)];
        last_bytes = meta_after.bytes;
      end
    end

    // Take only a header that lies in the last beat, with one to three bytes before the end
    assign gap = settle_end.end_distance;
    assign end_selected = ~cut_any & ~skip_type & ~(element_ok & ~next_zero);
    assign near_finish = end_selected & finish_ok & ~message_end[25]
                       & (&gap[24:2]) & (|gap[1:0])
                       & ((|last_bytes[6:2]) | (&last_bytes[1:0]));
    assign near_seen = 2'd0 - gap[1:0];
    assign near_saved = last_tail >> {2'd3 - near_seen, 3'd0};
  end else begin : g_no_near_end
    assign near_finish = 1'b0;
    assign near_seen = 2'd0;
    assign near_saved = 24'd0;
  end

  // Finish the segment in the event when the next boundary lies at or past the segment's end, so
  // that an event costs no segment end step of its own. An element copy that runs past the end is
  // cut and parked in the same cycle. Compare the copy's source length with the element's bytes in
  // the segment, which come from registers, instead of comparing after the copy length is formed.
  logic     event_finish;
  logic [8:0] element_to_end;
  logic     finish_cut;
  logic     event_park;
  context_t finish_state;

  assign event_finish = (phase == PHASE_EVENT) & (event_settle.finish | (COMPLETE_CUTS & near_finish));
  assign element_to_end = {1'b0, end_bytes} - {event_element[7], event_element};
  assign finish_cut = next_zero ? (room > {16'd0, element_to_end}) : ({1'b0, next_command} > {16'd0, element_to_end});
  assign event_park = event_go & event_finish & slot_ok & finish_cut;

  always_comb begin
    finish_state = event_state;
    finish_state.distance = event_settle.end_distance;
    finish_state.nb_end = (cut_nb || skip_type) ? event_settle.end_distance : room - {16'd0, element_to_end};
    if (element_ok) begin
      finish_state.copy_valid = slot_ok & finish_cut;
      finish_state.copy_count = element_to_end[7:0];
    end
    if (COMPLETE_CUTS && near_finish) begin
      finish_state.distance = 25'd0;
      finish_state.nb_end = 25'd0;
      finish_state.seen = {3'd0, near_seen};
      finish_state.saved = {12'd0, near_saved};
    end
  end

  // The message end moves with the walker like the distance
  always_comb begin
    if (cut_nb || skip_type) begin
      event_nb_end = event_settle.distance;
    end else if (event_settle.two) begin
      event_nb_end = less_beats(message_end[24:0], 2'd2);
    end else if (event_settle.one) begin
      event_nb_end = less_beats(message_end[24:0], 2'd1);
    end else begin
      event_nb_end = message_end[24:0];
    end
  end

  // Jobs, cuts and slot table requests

  // Form both source addresses of an event's job from registers, so that the late window choice
  // only selects between two sums
  logic [12:0] event_source;
  logic [12:0] event_source_window;

  assign event_source = {walker_beat, 6'd0} + 13'(event_element_wide);
  assign event_source_window = {walker_beat, 6'd0} + 13'(event_element_wide) + 13'd32;

  always_comb begin
    job_valid = 1'b0;
    job_drop = 1'b0;
    job_slot = candidate_slot;
    job_source = window_job ? event_source_window : event_source;
    job_start = window_any ? 8'd32 : 8'd0;
    job_end = (window_deferred && !window_job) ? 9'd32 : copy_total;
    job_header_valid = ~window_any;
    job_final = 1'b1;
    job_window = 1'b0;
    job_window_two = |second_mask;
    job_window_resume = window_resume;
    job_header_byte = header_byte;
    if (phase == PHASE_EVENT && event_go && event_job) begin
      job_valid = 1'b1;
      job_window = window_deferred;
    end else if (load_go && (resume_direct || load_drop)) begin
      job_valid = 1'b1;
      job_drop = load_drop;
      job_slot = base_state.copy_slot;
      job_source = {walker_beat, 6'd0};
      job_start = walk_state.copy_count;
      job_end = walk_copy_length;
      job_header_valid = (walk_copy_length > 9'd31) ? (walk_state.copy_count <= 8'd31)
                                                     : 1'b1;
      job_header_byte = (walk_copy_length > 9'd31) ? 5'd31 : 5'(walk_copy_length - 9'd1);
    end else if (walk_go && end_step && end_drop) begin
      job_valid = 1'b1;
      job_drop = 1'b1;
      job_slot = walk_state.copy_slot;
    end else if (pending_push) begin
      job_valid = 1'b1;
      job_slot = pending_slot;
      job_source = pending_source;
      job_start = pending_start;
      job_end = pending_end;
      job_header_valid = pending_header_valid;
      job_final = ~pending_cut;
      job_header_byte = pending_header_byte;
    end else if (second_push) begin
      job_valid = 1'b1;
      job_slot = second_slot;
      job_source = second_source;
      job_start = second_start;
      job_end = second_end;
      job_header_valid = second_header_valid;
      job_final = ~second_cut;
      job_header_byte = second_header_byte;
    end else if (expire_take) begin
      job_valid = 1'b1;
      job_drop = 1'b1;
      job_slot = expire_slot;
    end
  end

  always_comb begin
    pending_space = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (pending_slot[5:2] == 4'(e)) begin
        pending_space = channel_space[e];
      end
    end
  end

  assign pending_push = pending_valid & pending_space
                      & ~((phase == PHASE_EVENT) & event_go & event_job)
                      & ~(load_go & (resume_direct | load_drop))
                      & ~(walk_go & end_step & end_drop);
  assign end_cut_pending = walk_go & end_step & end_copy_cut & pending_hit_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (load_go && resume_park) begin
      pending_valid <= 1'b1;
    end else if (pending_push) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_go && resume_park) begin
      pending_slot <= base_state.copy_slot;
      pending_source <= {walker_beat, 6'd0};
      pending_start <= walk_state.copy_count;
      pending_end <= park_cut ? {1'b0, end_state_copy_count} : walk_copy_length;
      pending_header_valid <= (walk_copy_length > 9'd31) ? (walk_state.copy_count <= 8'd31) : 1'b1;
      pending_header_byte <= (walk_copy_length > 9'd31) ? 5'd31 : 5'(walk_copy_length - 9'd1);
      pending_cut <= park_cut;
    end else if (end_cut_pending && !pending_push && pending_end > {1'b0, end_state_copy_count}) begin
      pending_end <= {1'b0, end_state_copy_count};
      pending_cut <= 1'b1;
    end
  end

  // Second pending register, filled only while the first is taken, and drained after it
  if (SECOND_PENDING) begin : g_second_pending
    logic second_space;
    logic second_end_cut;

    always_comb begin
      second_space = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (second_slot[5:2] == 4'(e)) begin
          second_space = channel_space[e];
        end
      end
    end

    assign second_hit_load = second_valid & (second_slot == base_state.copy_slot);
    assign second_hit_end = second_valid & (second_slot == walk_state.copy_slot);
    assign second_room = ~second_valid & ~pending_hit_load;
    assign second_park = resume_job & ~resume_direct & pending_valid & second_room;
    assign second_push = second_valid & second_space & ~pending_push
                       & ~((phase == PHASE_EVENT) & event_go & event_job)
                       & ~(load_go & (resume_direct | load_drop))
                       & ~(walk_go & end_step & end_drop);
    assign second_end_cut = walk_go & end_step & end_copy_cut & second_hit_end;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
      end else if (load_go && second_park) begin
        second_valid <= 1'b1;
      end else if (second_push) begin
        second_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_go && second_park) begin
        second_slot <= base_state.copy_slot;
        second_source <= {walker_beat, 6'd0};
        second_start <= walk_state.copy_count;
        second_end <= park_cut ? {1'b0, end_state_copy_count} : walk_copy_length;
        second_header_valid <= (walk_copy_length > 9'd31) ? (walk_state.copy_count <= 8'd31) : 1'b1;
        second_header_byte <= (walk_copy_length > 9'd31) ? 5'd31 : 5'(walk_copy_length - 9'd1);
        second_cut <= park_cut;
      end else if (second_end_cut && !second_push && second_end > {1'b0, end_state_copy_count}) begin
        second_end <= {1'b0, end_state_copy_count};
        second_cut <= 1'b1;
      end
    end

    // Age the held source like the first register's
    always_ff @(posedge clk) begin
      second_age <= second_valid ? {1'b0, 7'(newest - second_source[12:6])} + 8'd1 : 8'd0;
    end
  end else begin : g_one_pending
    assign second_valid = 1'b0;
    assign second_slot = 6'd0;
    assign second_source = 13'd0;
    assign second_start = 8'd0;
    assign second_end = 9'd0;
    assign second_header_valid = 1'b0;
    assign second_cut = 1'b0;
    assign second_header_byte = 5'd0;
    assign second_park = 1'b0;
    assign second_room = 1'b0;
    assign second_push = 1'b0;
    assign second_hit_load = 1'b0;
    assign second_hit_end = 1'b0;
    assign second_age = 8'd0;
  end

  // Expired slots go out when the walker leaves the channels alone
  always_comb begin
    logic space;
    space = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (expire_slot[5:2] == 4'(e)) begin
        space = channel_space[e];
      end
    end
    expire_take = expire_valid & space
                & ~((phase == PHASE_EVENT) & event_go & event_job)
                & ~(load_go & (resume_direct | load_drop))
                & ~(walk_go & end_step & end_drop)
                & ~pending_push
                & ~second_push
                & ~(load_go & base_copy_slot & (base_state.copy_slot == expire_slot));
  end

  // A cut of the pending job stays out of the channel, which may still hold the slot's earlier job.
  // So does the cut of a one-beat segment that parks its resumed copy in the same cycle. A cut
  // pending job does not end its element's copy.
  assign park_cut = load_go & (resume_park | second_park) & walk_go & end_step & end_copy_cut;
  // An event that finishes its segment cuts and parks the slot that it has just taken
  logic [5:0] end_slot;

  assign end_slot = (phase == PHASE_EVENT) ? candidate_slot : walk_state.copy_slot;
  assign cut_valid = (walk_go & end_step & end_copy_cut & (~pending_hit_end | pending_push)
                      & (~second_hit_end | second_push) & ~park_cut) | event_park;
  assign cut_slot = end_slot;
  assign cut_end = (phase == PHASE_EVENT) ? element_to_end : {1'b0, end_state_copy_count};

  assign park_valid = (walk_go & end_step & end_copy_cut & ~meta_beat.flow_end) | event_park;
  assign resume_valid = load_go & resume_job;
  assign unpark_valid = load_go & load_drop;
  assign allocate_valid = event_go & slot_ok;

  front_slot_table #(
    .ENGINES (ENGINES)
  ) u_slot_table (
    .clk              (clk),
    .rst              (rst),
    .sweep            (sweep),
    .slot_age         (slot_age),
    .age_epoch        (age_epoch),
    .allocate_valid   (allocate_valid),
    .allocate_slot    (candidate_slot),
    .candidate_valid  (candidate_valid),
    .candidate_slot   (candidate_slot),
    .candidate_window (candidate_window),
    .all_parked       (all_parked),
    .resume_possible  (need_load),
    .channel_idle     (channel_idle),
    .channel_space    (channel_space),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .park_valid       (park_valid),
    .park_slot        (end_slot),
    .park_flow        (walk_flow),
    .resume_valid     (resume_valid),
    .resume_slot      (base_state.copy_slot),
    .unpark_valid     (unpark_valid),
    .unpark_slot      (base_state.copy_slot),
    .query_slot       (base_state.copy_slot),
    .query_flow       (context_flow),
    .query_hit        (query_hit),
    .expire_valid     (expire_valid),
    .expire_slot      (expire_slot),
    .expire_take      (expire_take)
  );

  // Next extract position, which the shifter's copies follow
  always_comb begin
    offset_next = vstart_offset;
    if (phase == PHASE_WALK) begin
      if (load_go) begin
        offset_next = extract_offset;
      end
      if (walk_go && ((!walk_event && end_step) || (COMPLETE_CUTS && length_cut))) begin
        offset_next = end_state.distance[5:0] - {1'b0, end_state.seen};
      end else if (walk_go) begin
        offset_next = extract_offset;
      end
    end else if (event_go) begin
      offset_next = event_finish ? event_settle.end_offset : event_settle.offset;
    end
  end

  // Walker registers

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_WALK;
      walker_beat <= 7'd0;
      at_start <= 1'b1;
      vstart_offset <= 6'd0;
      vstart_previous <= 1'b0;
      continuation <= 1'b0;
      state <= '0;
      element <= 11'h600;
      copy_length <= 9'd0;
      flow <= 10'd0;
    end else if (sweep) begin
      continuation <= 1'b0;
    end else begin
      case (phase)
        PHASE_WALK: begin
          if (load_go && !walk_go) begin
            at_start <= 1'b0;
            flow <= context_flow;
            continuation <= 1'b0;
            state <= walk_state;
            element <= walk_element;
            copy_length <= walk_copy_length;
            vstart_offset <= extract_offset;
            vstart_previous <= extract_previous;
          end
          if (walk_go) begin
            if (need_load) begin
              at_start <= 1'b0;
              flow <= context_flow;
                continuation <= 1'b0;
            end
            if (COMPLETE_CUTS && length_cut) begin
              state <= end_state;
              element <= 11'h600;
              copy_length <= walk_copy_length;
              walker_beat <= length_cut_beat;
              at_start <= 1'b1;
              vstart_offset <= end_state.distance[5:0] - {1'b0, end_state.seen};
              vstart_previous <= 1'b1;
              continuation <= length_cut_continuation;
            end else if (walk_event) begin
              state <= probe_state;
              element <= skip ? element_less(walk_element, 8'd64) : walk_element;
              walker_beat <= skip ? walker_plus_one : walker_beat;
              copy_length <= walk_copy_length;
              phase <= PHASE_EVENT;
              vstart_offset <= extract_offset;
              vstart_previous <= extract_previous;
            end else if (end_step) begin
              state <= end_state;
              element <= 11'h600;
              copy_length <= walk_copy_length;
              walker_beat <= walker_plus_one;
              at_start <= 1'b1;
              vstart_offset <= end_state.distance[5:0] - {1'b0, end_state.seen};
              vstart_previous <= end_state.distance < {20'd0, end_state.seen};
              continuation <= present_next & (meta_next.flow == meta_beat.flow);
            end else begin
              state <= advance_state;
              element <= element_less(walk_element, advance_two ? 8'd128 : 8'd64);
              copy_length <= walk_copy_length;
              walker_beat <= advance_two ? walker_plus_two : walker_plus_one;
              vstart_offset <= extract_offset;
              vstart_previous <= advance_state.distance < {20'd0, advance_state.seen};
            end
          end
        end
        default: begin
          if (event_go) begin
            phase <= PHASE_WALK;
            state <= event_state;
            state.distance <= event_settle.distance;
            state.nb_end <= event_nb_end;
            vstart_offset <= event_settle.offset;
            vstart_previous <= event_settle.previous;
            if (event_advance_two) begin
              walker_beat <= walker_plus_two;
            end else if (event_advance_one) begin
              walker_beat <= walker_plus_one;
            end
            if (element_ok) begin
              element <= element_less(event_element_next,
                                      event_advance_two ? 8'd128 : (event_advance_one ? 8'd64 : 8'd0));
              copy_length <= copy_total;
            end
            if (event_finish) begin
              state <= finish_state;
              element <= 11'h600;
              walker_beat <= meta_beat.last ? walker_plus_one
                                            : ((next_last || !COMPLETE_CUTS) ? walker_plus_two : walker_beat + 7'd3);
              at_start <= 1'b1;
              vstart_offset <= event_settle.end_offset;
              vstart_previous <= event_settle.end_previous | (COMPLETE_CUTS & near_finish);
              continuation <= end_continuation;
            end
          end
        end
      endcase
    end
  end

  // Follow the walker with the ring's own copies of its beat, from one before it to the walker's reach
  logic [1:0] walker_advance;

  always_comb begin
    walker_advance = 2'd0;
    if (COMPLETE_CUTS && phase == PHASE_WALK && walk_go && length_cut) begin
      walker_advance = 2'(length_cut_beat - walker_beat);
    end else if (phase == PHASE_WALK && walk_go && walk_event) begin
      walker_advance = {1'b0, skip};
    end else if (phase == PHASE_WALK && walk_go && !walk_event) begin
      walker_advance = (end_step || !advance_two) ? 2'd1 : 2'd2;
    end else if (phase == PHASE_EVENT && event_go) begin
      if (event_finish) begin
        walker_advance = meta_beat.last ? 2'd1 : ((next_last || !COMPLETE_CUTS) ? 2'd2 : 2'd3);
      end else begin
        walker_advance = event_advance_two ? 2'd2 : {1'b0, event_advance_one};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < RING_READS; k++) begin
        for (int part = 0; part < 4; part++) begin
          ring_position[k][part] <= 3'(k - 1);
        end
      end
    end else if (!sweep) begin
      for (int k = 0; k < RING_READS; k++) begin
        for (int part = 0; part < 4; part++) begin
          case (walker_advance)
            2'd1: ring_position[k][part] <= ring_position[k][part] + 3'd1;
            2'd2: ring_position[k][part] <= ring_position[k][part] + 3'd2;
            2'd3: ring_position[k][part] <= ring_position[k][part] + (COMPLETE_CUTS ? 3'd3 : 3'd0);
            default: ring_position[k][part] <= ring_position[k][part];
          endcase
        end
      end
    end
  end

  // Room left in the NetBIOS message, formed for the walker's own state and for the framer's head
  // at once, so that the load only selects
  function automatic logic [24:0] room_left(input context_t value);
    return value.nb_end - value.distance + {20'd0, value.seen} - 25'd4;
  endfunction

  logic [24:0] event_room_next;

  always_comb begin
    if (need_load && context_flow_start) begin
      event_room_next = -25'd4;
    end else if (need_load && !continuation) begin
      event_room_next = room_left(head);
    end else begin
      event_room_next = room_left(state);
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (phase == PHASE_WALK) begin
      for (int k = 0; k < 36; k++) begin
        header[k] <= merged[k];
      end
      event_vstart <= walk_vstart[7:0];
      event_available <= splice_at;
      event_room <= event_room_next;
    end else if (COMPLETE_CUTS && splice_fill) begin
      for (int k = 0; k < 36; k++) begin
        if (6'(k) >= event_available) begin
          header[k] <= fill_bytes[8*k +: 8];
        end
      end
    end
  end

  // Cut header store
  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      for (int i = 0; i < STORES; i++) begin
        store_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < STORES; i++) begin
        if (event_go && (keep_store || new_store) && event_state.copy_slot[1:0] == 2'(i)) begin
          store_valid[i] <= 1'b1;
        end else if (event_go && store_resume && state.copy_valid && state.copy_store
                     && state.copy_slot[1:0] == 2'(i)) begin
          store_valid[i] <= 1'b0;
        end else if (load_go && base_copy_store && base_state.copy_slot[1:0] == 2'(i)
                     && (context_flow_start || !store_hit)) begin
          store_valid[i] <= 1'b0;
        end else if (walk_go && free_store_walk && walk_state.copy_slot[1:0] == 2'(i)) begin
          store_valid[i] <= 1'b0;
        end else if (store_valid[i] && store_age[i] == 2'd2) begin
          store_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORES; i++) begin
      if (event_go && (keep_store || new_store) && event_state.copy_slot[1:0] == 2'(i)) begin
        store_owner[i] <= flow;
        store_age[i] <= 2'd0;
        for (int j = 0; j < 24; j++) begin
          store_bytes[i][8*j +: 8] <= header[4 + j];
        end
      end else if (age_epoch && store_age[i] != 2'd2) begin
        store_age[i] <= store_age[i] + 2'd1;
      end
    end
  end

  // Tell pairing of every step into a half, with the connection and the new half
  assign generation_crossing = base_state.generation[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= load_go & context_flow_start & generation_crossing;
    end
    step_connection <= context_flow[9:1];
    step_half <= walk_state.generation[5];
  end

  // Write-back of the state at a segment end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else if ((walk_go && (end_step || (COMPLETE_CUTS && length_cut))) || (event_go && event_finish)) begin
      writeback_valid <= 1'b1;
    end else if (writeback_ready) begin
      writeback_valid <= 1'b0;
    end
  end

  // Load the write-back register in every cycle in which it is free, so that only the phase picks its
  // source and the step decision stays off its enable
  always_ff @(posedge clk) begin
    if (!writeback_valid || writeback_ready) begin
      writeback_flow <= walk_flow;
      writeback_data <= (phase == PHASE_EVENT) ? finish_state : end_state;
    end
  end

  // Tell the engines of parks and resumes in step with the element starts
  logic       park_pulse [ENGINES];
  logic       resume_pulse [ENGINES];
  logic [1:0] park_slot_q;
  logic [1:0] resume_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        park_pulse[e] <= 1'b0;
        resume_pulse[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        park_pulse[e] <= park_valid & (end_slot[5:2] == 4'(e));
        resume_pulse[e] <= resume_valid & (base_state.copy_slot[5:2] == 4'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    park_slot_q <= end_slot[1:0];
    resume_slot_q <= base_state.copy_slot[1:0];
  end

  // Start descriptors and window writes

  logic         start_pulse [ENGINES];
  logic [1:0]   start_slot_q;
  logic [9:0]   start_flow_q;
  logic [5:0]   start_generation_q;
  logic [1:0]   start_command_q;
  logic         start_response_q;
  logic         start_related_q;
  logic         start_last_q;
  logic [8:0]   start_length_q;
  logic         start_path_valid_q;
  logic [8:0]   start_path_slot_q;
  logic [3:0]   start_path_generation_q;

  logic         window_first_valid;
  logic         window_second_valid;
  logic         window_second_pending;
  logic         window_first_hit [ENGINES];
  logic         window_second_hit [ENGINES];
  logic [1:0]   window_slot;
  logic [127:0] window_first_data;
  logic [127:0] window_second_data;
  logic [15:0]  window_first_mask;
  logic [15:0]  window_second_mask;
  logic         window_first_header;
  logic         window_first_done;
  logic         window_second_header;
  logic         window_second_done;
  logic         held_load [ENGINES];
  logic [1:0]   held_slot [ENGINES];
  logic [127:0] held_first_data [ENGINES];
  logic [127:0] held_second_data [ENGINES];
  logic [15:0]  held_first_mask [ENGINES];
  logic [15:0]  held_second_mask [ENGINES];
  logic         held_first_header [ENGINES];
  logic         held_first_done [ENGINES];
  logic         held_second_header [ENGINES];
  logic         held_second_done [ENGINES];
  logic         held_two [ENGINES];
  logic         resume_load;
  logic [1:0]   resume_slot;
  logic [127:0] resume_first_data;
  logic [127:0] resume_second_data;
  logic [15:0]  resume_first_mask;
  logic [15:0]  resume_second_mask;
  logic         resume_first_header;
  logic         resume_first_done;
  logic         resume_second_header;
  logic         resume_second_done;
  logic         resume_two;
  logic         resume_written;
  logic         window_now;
  logic         window_take;
  logic         window_second_engine [ENGINES];

  assign window_now = event_go & slot_ok & use_window;
  assign window_take = event_go & slot_ok & window_any;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      first_mask[j] = 6'(j) < window_limit;
      second_mask[j] = 6'(16 + j) < window_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        start_pulse[e] <= 1'b0;
        window_first_hit[e] <= 1'b0;
        window_second_hit[e] <= 1'b0;
        window_second_engine[e] <= 1'b0;
      end
      window_first_valid <= 1'b0;
      window_second_valid <= 1'b0;
      window_second_pending <= 1'b0;
      free_path_take <= 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        window_free[e] <= 1'b1;
        held_load[e] <= 1'b0;
      end
      resume_free <= 1'b1;
      resume_load <= 1'b0;
    end else begin
      // Hold an engine's window registers from a deferred take until its channel writes the last word
      for (int e = 0; e < ENGINES; e++) begin
        held_load[e] <= window_take & window_held & (candidate_slot[5:2] == 4'(e));
        if (window_take && window_held && candidate_slot[5:2] == 4'(e)) begin
          window_free[e] <= 1'b0;
        end else if (channel_write_valid[e] && !channel_write_resume[e]
                     && (channel_write_window[e][1] || (channel_write_window[e][0] && !held_two[e]))) begin
          window_free[e] <= 1'b1;
        end
      end

      // Hold the resume window registers the same way, whichever channel writes them
      resume_load <= window_take & window_resume;
      if (window_take && window_resume) begin
        resume_free <= 1'b0;
      end else if (resume_written) begin
        resume_free <= 1'b1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        start_pulse[e] <= event_go & slot_ok & (candidate_slot[5:2] == 4'(e));
      end
      window_first_valid <= window_now & (|first_mask);
      window_second_pending <= window_now & (|second_mask);
      window_second_valid <= window_second_pending;
      for (int e = 0; e < ENGINES; e++) begin
        window_first_hit[e] <= window_now & (|first_mask) & (candidate_slot[5:2] == 4'(e));
        window_second_hit[e] <= window_second_pending & window_second_engine[e];
      end
      free_path_take <= take_path;
      for (int e = 0; e < ENGINES; e++) begin
        window_second_engine[e] <= window_now & (candidate_slot[5:2] == 4'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_go && slot_ok) begin
      start_slot_q <= candidate_slot[1:0];
      start_flow_q <= flow;
      start_generation_q <= state.generation;
      start_command_q <= command_code;
      start_response_q <= response;
      start_related_q <= related;
      start_last_q <= next_zero;
      start_length_q <= copy_total;
      start_path_valid_q <= create_request ? take_path : (related & ~response & state.open_valid);
      start_path_slot_q <= create_request ? free_path_slot : state.open_slot;
      start_path_generation_q <= create_request ? free_path_generation : state.open_generation;
    end
    if (window_take) begin
      window_slot <= candidate_slot[1:0];
      for (int j = 0; j < 16; j++) begin
        window_first_data[8*j +: 8] <= header[4 + j];
        window_second_data[8*j +: 8] <= header[20 + j];
      end
      window_first_mask <= first_mask;
      window_second_mask <= second_mask;
      window_first_header <= ({1'b0, header_byte} < 6'd16) & ({1'b0, header_byte} < window_limit);
      window_first_done <= (copy_total <= 9'd16) & (9'(window_limit) == copy_total);
      window_second_header <= ({1'b0, header_byte} >= 6'd16) & ({1'b0, header_byte} < window_limit);
      window_second_done <= (copy_total > 9'd16) & (9'(window_limit) == copy_total);
    end
  end

  // Copy a deferred window into its engine's registers a cycle later, so that the header registers
  // drive one set only. The channel writes the first word at least four cycles after the take.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (held_load[e]) begin
        held_slot[e] <= window_slot;
        held_first_data[e] <= window_first_data;
        held_second_data[e] <= window_second_data;
        held_first_mask[e] <= window_first_mask;
        held_second_mask[e] <= window_second_mask;
        held_first_header[e] <= window_first_header;
        held_first_done[e] <= window_first_done;
        held_second_header[e] <= window_second_header;
        held_second_done[e] <= window_second_done;
        held_two[e] <= |window_second_mask;
      end
    end
    if (resume_load) begin
      resume_slot <= window_slot;
      resume_first_data <= window_first_data;
      resume_second_data <= window_second_data;
      resume_first_mask <= window_first_mask;
      resume_second_mask <= window_second_mask;
      resume_first_header <= window_first_header;
      resume_first_done <= window_first_done;
      resume_second_header <= window_second_header;
      resume_second_done <= window_second_done;
      resume_two <= |window_second_mask;
    end
  end

  always_comb begin
    resume_written = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (channel_write_valid[e] && channel_write_resume[e]
          && (channel_write_window[e][1] || (channel_write_window[e][0] && !resume_two))) begin
        resume_written = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_port
    logic first_hit;
    logic second_hit;

    assign start_valid[e] = start_pulse[e];
    assign cut_park_valid[e] = park_pulse[e];
    assign cut_park_slot[e] = park_slot_q;
    assign cut_resume_valid[e] = resume_pulse[e];
    assign cut_resume_slot[e] = resume_slot_q;
    assign start_slot[e] = start_slot_q;
    assign start_flow[e] = start_flow_q;
    assign start_generation[e] = start_generation_q;
    assign start_command[e] = start_command_q;
    assign start_response[e] = start_response_q;
    assign start_related[e] = start_related_q;
    assign start_last[e] = start_last_q;
    assign start_length[e] = start_length_q;
    assign start_path_valid[e] = start_path_valid_q;
    assign start_path_slot[e] = start_path_slot_q;
    assign start_path_generation[e] = start_path_generation_q;

    // Window words written at once and channel writes never meet on one engine. The words of a
    // deferred window come through the channel's own writes, from the engine's held registers.
    logic held_first;
    logic held_second;
    logic from_resume;

    assign first_hit = window_first_hit[e];
    assign second_hit = window_second_hit[e];
    assign held_first = channel_write_valid[e] & channel_write_window[e][0];
    assign held_second = channel_write_valid[e] & channel_write_window[e][1];
    assign from_resume = channel_write_resume[e];

    always_comb begin
      copy_valid[e] = first_hit | second_hit | channel_write_valid[e];
      copy_slot[e] = channel_write_slot[e];
      copy_word[e] = channel_write_word[e];
      copy_data[e] = channel_write_data[e];
      copy_mask[e] = channel_write_mask[e];
      copy_header[e] = channel_write_header[e];
      copy_done[e] = channel_write_done[e];
      if (first_hit) begin
        copy_slot[e] = window_slot;
        copy_word[e] = 4'd0;
        copy_data[e] = window_first_data;
        copy_mask[e] = window_first_mask;
        copy_header[e] = window_first_header;
        copy_done[e] = window_first_done;
      end else if (second_hit) begin
        copy_slot[e] = window_slot;
        copy_word[e] = 4'd1;
        copy_data[e] = window_second_data;
        copy_mask[e] = window_second_mask;
        copy_header[e] = window_second_header;
        copy_done[e] = window_second_done;
      end else if (held_first && from_resume) begin
        copy_slot[e] = resume_slot;
        copy_word[e] = 4'd0;
        copy_data[e] = resume_first_data;
        copy_mask[e] = resume_first_mask;
        copy_header[e] = resume_first_header;
        copy_done[e] = resume_first_done;
      end else if (held_second && from_resume) begin
        copy_slot[e] = resume_slot;
        copy_word[e] = 4'd1;
        copy_data[e] = resume_second_data;
        copy_mask[e] = resume_second_mask;
        copy_header[e] = resume_second_header;
        copy_done[e] = resume_second_done;
      end else if (held_first) begin
        copy_slot[e] = held_slot[e];
        copy_word[e] = 4'd0;
        copy_data[e] = held_first_data[e];
        copy_mask[e] = held_first_mask[e];
        copy_header[e] = held_first_header[e];
        copy_done[e] = held_first_done[e];
      end else if (held_second) begin
        copy_slot[e] = held_slot[e];
        copy_word[e] = 4'd1;
        copy_data[e] = held_second_data[e];
        copy_mask[e] = held_second_mask[e];
        copy_header[e] = held_second_header[e];
        copy_done[e] = held_second_done[e];
      end
    end

    assign channel_idle[e] = window_free[e];
  end

  // Copy channels

  // While the walker holds an element start, every job already issued ends at or before it, so the
  // walker's own beat is final for them. The element before can then finish its copy and free its
  // slot while the walker waits for one.
  logic [6:0] copy_frontier;

  assign copy_frontier = walker_beat + {6'd0, phase == PHASE_EVENT};

  // Register jobs, cuts and the frontier before the channels, which stand beside their engines. The
  // channels then run one cycle behind the walker, and all three keep their order.
  logic         channel_job [ENGINES];
  logic         channel_cut [ENGINES];
  logic [6:0]   channel_frontier [ENGINES];
  logic         job_q_drop;
  logic [1:0]   job_q_slot;
  logic [12:0]  job_q_source;
  logic [7:0]   job_q_start;
  logic [8:0]   job_q_end;
  logic         job_q_header_valid;
  logic         job_q_final;
  logic         job_q_window;
  logic         job_q_window_two;
  logic         job_q_window_resume;
  logic [4:0]   job_q_header_byte;
  logic [1:0]   cut_q_slot;
  logic [8:0]   cut_q_end;
  logic         job_q_any;
  logic         cut_q_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        channel_job[e] <= 1'b0;
        channel_cut[e] <= 1'b0;
      end
      job_q_any <= 1'b0;
      cut_q_any <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        channel_job[e] <= job_valid & (job_slot[5:2] == 4'(e));
        channel_cut[e] <= cut_valid & (cut_slot[5:2] == 4'(e));
      end
      job_q_any <= job_valid;
      cut_q_any <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_q_drop <= job_drop;
    job_q_slot <= job_slot[1:0];
    job_q_source <= job_source;
    job_q_start <= job_start;
    job_q_end <= job_end;
    job_q_header_valid <= job_header_valid;
    job_q_final <= job_final;
    job_q_window <= job_window;
    job_q_window_two <= job_window_two;
    job_q_window_resume <= job_window_resume;
    job_q_header_byte <= job_header_byte;
    cut_q_slot <= cut_slot[1:0];
    cut_q_end <= cut_end;
    for (int e = 0; e < ENGINES; e++) begin
      channel_frontier[e] <= copy_frontier;
    end
  end

  // A job in the register takes one more place in its channel's queue
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      channel_space[e] = channel_job[e] ? channel_pair_space[e] : channel_room[e];
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_channel
    front_copy_channel #(
      .QUEUE_JOBS (COMPLETE_CUTS ? 3 : 2)
    ) u_channel (
      .clk              (clk),
      .rst              (rst),
      .job_valid        (channel_job[e]),
      .job_drop         (job_q_drop),
      .job_slot         (job_q_slot),
      .job_source       (job_q_source),
      .job_start        (job_q_start),
      .job_end          (job_q_end),
      .job_header_valid (job_q_header_valid),
      .job_header_byte  (job_q_header_byte),
      .job_final        (job_q_final),
      .job_window       (job_q_window),
      .job_window_two   (job_q_window_two),
      .job_window_resume (job_q_window_resume),
      .job_space        (channel_room[e]),
      .job_vacant       (channel_vacant[e]),
      .job_pair_space   (channel_pair_space[e]),
      .window_ok        (channel_window[e]),
      .empty            (channel_empty[e]),
      .job_begin        (channel_begin[e]),
      .cut_valid        (channel_cut[e]),
      .cut_slot         (cut_q_slot),
      .cut_end          (cut_q_end),
      .frontier         (channel_frontier[e]),
      .hold_valid       (channel_hold_valid[e]),
      .hold_beat        (channel_hold[e]),
      .request          (channel_request[e]),
      .request_lanes    (channel_lanes[e]),
      .request_beat     (channel_beat[e]),
      .extra_request    (channel_extra[e]),
      .extra_lanes      (channel_extra_lanes[e]),
      .grant            (channel_grant[e]),
      .extra_grant      (channel_extra_grant[e]),
      .lane_data        (lane_rd_data),
      .write_valid      (channel_write_valid[e]),
      .write_slot       (channel_write_slot[e]),
      .write_word       (channel_write_word[e]),
      .write_data       (channel_write_data[e]),
      .write_mask       (channel_write_mask[e]),
      .write_header     (channel_write_header[e]),
      .write_done       (channel_write_done[e]),
      .write_window     (channel_write_window[e]),
      .write_resume     (channel_write_resume[e]),
      .drop_valid       (drop_valid[e]),
      .drop_slot        (drop_slot[e])
    );
  end

  front_lane_arbiter #(
    .ENGINES (ENGINES)
  ) u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .request       (channel_request),
    .request_lanes (channel_lanes),
    .request_beat  (channel_beat),
    .extra_request (channel_extra),
    .extra_lanes   (channel_extra_lanes),
    .job_begin     (channel_begin),
    .job_vacant    (channel_vacant),
    .job_space     (channel_room),
    .grant         (channel_grant),
    .extra_grant   (channel_extra_grant),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_addr  (lane_rd_addr)
  );

  // Dispatch latency monitor

  logic         monitor_armed;
  logic [6:0]   monitor_beat;
  logic [7:0]   monitor_stamp;
  logic         monitor_first_beat;
  logic         measure_valid;
  logic [7:0]   measure_stamp;
  logic         latency_valid;
  logic [7:0]   latency;

  // The first element counts only when it starts in the segment's first beat
  assign monitor_first_beat = ((walker_beat == monitor_beat) & ~event_element[7] & ~event_element[6])
                            | ((walker_beat == 7'(monitor_beat + 7'd1)) & (event_element[7:6] == 2'b11));

  always_ff @(posedge clk) begin
    if (rst) begin
      monitor_armed <= 1'b0;
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= 1'b0;
      if (load_go) begin
        monitor_armed <= 1'b1;
      end else if (phase == PHASE_EVENT && event_go && element_ok) begin
        monitor_armed <= 1'b0;
        measure_valid <= monitor_armed & monitor_first_beat & slot_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_go) begin
      monitor_beat <= walker_beat;
      monitor_stamp <= meta_beat.stamp;
    end
    if (phase == PHASE_EVENT && event_go) begin
      measure_stamp <= monitor_stamp;
    end
  end

  // Cycle 0 is the beat's acceptance at the port, so the count ends with start_valid. Register the
  // count before the compare, because the cycle stamp comes from the ingress.
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= measure_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (measure_valid) begin
      latency <= cycle_stamp - measure_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || counter_clear) begin
      dispatch_latency_worst <= 8'd0;
    end else if (latency_valid && latency > dispatch_latency_worst) begin
      dispatch_latency_worst <= latency;
    end
  end

  // Counters, occupancy and idle

  always_ff @(posedge clk) begin
    if (rst) begin
      count_message <= 1'b0;
      count_transform <= 1'b0;
      count_framing_error <= 1'b0;
      count_slot_skip <= 1'b0;
      count_slot_timeout <= 1'b0;
    end else begin
      count_message <= event_go & element_ok;
      count_transform <= event_go & not_smb2 & is_transform;
      count_framing_error <= event_go & (short_error | (not_smb2 & ~is_transform) | next_error);
      count_slot_skip <= event_go & element_ok & decodable & ~slot_ok;
      count_slot_timeout <= expire_take | (load_go & load_drop) | (walk_go & end_step & end_drop);
    end
  end

  logic [7:0] hold_max;
  logic       channels_empty;

  // Form the ring occupancy for each step that the walker can take, so that its late step decision
  // only selects one
  logic [6:0] window_span;
  logic [3:0] window_step [WALKER_REACH + 1];

  assign window_span = (beat_valid ? beat_address + 7'd1 : newest) - walker_beat;

  always_comb begin
    for (int step = 0; step <= WALKER_REACH; step++) begin
      logic [6:0] span;
      span = window_span - 7'(step);
      window_step[step] = (span > 7'd15) ? 4'd15 : 4'(span);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_beats <= 4'd0;
    end else begin
      window_beats <= window_step[walker_advance];
    end
  end

  // Register each channel's age first, since the port needs the figure only for its limit. Ages of
  // 126 and 127 are holds up to two beats ahead of the newest beat and count as 0, and the port's
  // limit keeps every real age at 125 or less.
  logic [6:0] hold_age [ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (channel_hold_valid[e] && 7'(newest - channel_hold[e]) <= 7'd125) begin
        hold_age[e] <= 7'(newest - channel_hold[e]);
      end else begin
        hold_age[e] <= 7'd0;
      end
    end
  end

  // Register the walker's, the pending job's and the job register's ages like the channels' ages,
  // one beat older to cover the cycle
  logic [7:0] own_age [3];

  always_ff @(posedge clk) begin
    own_age[0] <= {1'b0, 7'(newest - walker_beat)} + 8'd1;
    own_age[1] <= pending_valid ? {1'b0, 7'(newest - pending_source[12:6])} + 8'd1 : 8'd0;
    own_age[2] <= (job_q_any && !job_q_drop) ? {1'b0, 7'(newest - job_q_source[12:6])} + 8'd1 : 8'd0;
  end

  // Halve the candidates twice, register the four that are left two beats older, and take the
  // oldest of those in the next cycle. Both beats are added here, which keeps the incrementer off
  // the last cycle's compare.
  logic [7:0] age_quarter [4];

  always_ff @(posedge clk) begin
    logic [7:0] age [16];
    for (int i = 0; i < 16; i++) begin
      age[i] = 8'd0;
    end
    for (int i = 0; i < 3; i++) begin
      age[i] = own_age[i];
    end
    for (int e = 0; e < ENGINES; e++) begin
      age[3 + e] = {1'b0, hold_age[e]};
    end
    if (SECOND_PENDING) begin
      age[3 + ENGINES] = second_age;
    end
    for (int width = 8; width >= 4; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        age[i] = (age[2*i + 1] > age[2*i]) ? age[2*i + 1] : age[2*i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      age_quarter[i] <= age[i] + 8'd2;
    end
  end

  always_comb begin
    logic [7:0] half [2];
    half[0] = (age_quarter[1] > age_quarter[0]) ? age_quarter[1] : age_quarter[0];
    half[1] = (age_quarter[3] > age_quarter[2]) ? age_quarter[3] : age_quarter[2];
    hold_max = (half[1] > half[0]) ? half[1] : half[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_beats <= 8'd0;
      front_idle <= 1'b0;
    end else begin
      held_beats <= hold_max;
      front_idle <= ingress_empty & framer_idle & (walker_beat == newest) & (phase == PHASE_WALK)
                  & ~writeback_valid & ~pending_valid & ~second_valid & ~job_q_any & ~cut_q_any
                  & ~window_first_valid & ~window_second_pending & ~window_second_valid
                  & channels_empty;
    end
  end

  always_comb begin
    channels_empty = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      channels_empty = channels_empty & channel_empty[e] & ~channel_write_valid[e] & ~drop_valid[e];
    end
  end


endmodule
