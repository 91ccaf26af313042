// Copy channel of one engine

module front_copy_channel #(
  parameter int QUEUE_JOBS = 2
) (
  input  logic         clk,
  input  logic         rst,

  // Jobs in element order, in element bytes start to end
  input  logic         job_valid,
  input  logic         job_drop,
  input  logic [1:0]   job_slot,
  input  logic [12:0]  job_source,
  input  logic [7:0]   job_start,
  input  logic [8:0]   job_end,
  input  logic         job_header_valid,
  input  logic [4:0]   job_header_byte,
  input  logic         job_final,
  input  logic         job_window,
  input  logic         job_window_two,
  input  logic         job_window_resume,
  output logic         job_space,
  output logic         job_vacant,
  output logic         job_pair_space,
  output logic         window_ok,
  output logic         empty,
  output logic         job_begin,

  // Segment end: the newest job of the slot stops at cut_end
  input  logic         cut_valid,
  input  logic [1:0]   cut_slot,
  input  logic [8:0]   cut_end,

  // Beats before the frontier are final
  input  logic [6:0]   frontier,
  output logic         hold_valid,
  output logic [6:0]   hold_beat,

  // Lane reads
  output logic         request,
  output logic [7:0]   request_lanes,
  output logic [55:0]  request_beat,
  output logic         extra_request,
  output logic [7:0]   extra_lanes,
  input  logic         grant,
  input  logic         extra_grant,
  input  logic [63:0]  lane_data [8],

  // Buffer writes
  output logic         write_valid,
  output logic [1:0]   write_slot,
  output logic [3:0]   write_word,
  output logic [127:0] write_data,
  output logic [15:0]  write_mask,
  output logic         write_header,
  output logic         write_done,
  output logic [1:0]   write_window,
  output logic         write_resume,
  output logic         drop_valid,
  output logic [1:0]   drop_slot
);

  typedef struct packed {
    logic        drop;
    logic [1:0]  slot;
    logic [12:0] source;
    logic [7:0]  start;
    logic [8:0]  stop;
    logic        final_write;
    logic        header_valid;
    logic [4:0]  header_byte;
    logic        window;
    logic        window_two;
    logic        window_resume;
  } job_t;

  typedef struct packed {
    logic        drop;
    logic        single;
    logic        triple;
    logic        preload;
    logic [2:0]  preload_lane;
    logic        write;
    logic [1:0]  window;
    logic        resume;
    logic [1:0]  slot;
    logic [2:0]  lane;
    logic [2:0]  rotate;
    logic [3:0]  word;
    logic [15:0] mask;
    logic        header;
    logic        done;
  } step_t;

  typedef struct packed {
    logic [5:0]  first_needed;
    logic [5:0]  last_needed;
    logic [4:0]  last_step;
    logic        empty;
  } shape_t;

  job_t        incoming;
  shape_t      incoming_shape;
  job_t        queue [QUEUE_JOBS];
  shape_t      queue_shape [QUEUE_JOBS];
  logic [9:0]  queue_first [QUEUE_JOBS];
  logic        queue_valid [QUEUE_JOBS];
  job_t        active;
  logic        active_valid;
  logic [4:0]  step;
  logic [1:0]  window_left;

  logic [12:0] base;
  logic [3:0]  first_word;
  logic [4:0]  last_step;
  logic        need_a;
  logic        need_b;
  logic [9:0]  lane_a;
  logic [9:0]  lane_b;
  logic [9:0]  lane_c;
  logic        extra_b;
  logic        extra_c;
  logic        window_step;
  logic        step_ready;
  logic        issue;
  logic        finish;
  logic        final_step;
  logic        load;
  logic        empty_job;
  logic [4:0]  step_write;
  logic [3:0]  step_word;
  logic [15:0] step_mask;
  step_t       issued;
  step_t       stage1;
  step_t       stage2;
  step_t       stage3;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [63:0] carry;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic [191:0] joined;
  logic        cut_queue [QUEUE_JOBS];
  logic        cut_active;

  shape_t      active_shape;

  // Lanes and steps of a job that stops at stop, with the lanes counted from the first word's lane
  function automatic shape_t job_shape(input job_t job, input logic [8:0] stop);
    shape_t     result;
    logic [2:0] base_lane;
    logic [8:0] last_offset;
    logic [3:0] last_word;
    base_lane = job.source[2:0] - job.start[2:0];
    last_offset = {6'd0, base_lane} + stop - 9'd1 - {1'b0, job.start[7:4], 4'd0};
    last_word = 4'((stop - 9'd1) >> 4);
    result.first_needed = 6'(({3'd0, base_lane} + {2'd0, job.start[3:0]}) >> 3);
    result.last_needed = last_offset[8:3];
    result.last_step = {1'b0, last_word} - {1'b0, job.start[7:4]} + 5'd1;
    result.empty = stop <= {1'b0, job.start};
    return result;
  endfunction

  // Shape after a cut. A job cut before its start is empty, and its lanes are then never read.
  function automatic shape_t clamp_shape(input job_t job, input shape_t shape, input logic [8:0] limit);
    return (job.stop > limit) ? job_shape(job, limit) : shape;
  endfunction

  function automatic job_t clamp(input job_t job, input logic [8:0] limit);
    job_t result;
    result = job;
    if (job.stop > limit) begin
      result.stop = ({1'b0, job.start} > limit) ? {1'b0, job.start} : limit;
      result.final_write = 1'b0;
    end
    return result;
  endfunction

  // Apply a cut to the newest job of its slot
  always_comb begin
    incoming.drop = job_drop;
    incoming.slot = job_slot;
    incoming.source = job_source;
    incoming.start = job_start;
    incoming.stop = job_end;
    incoming.final_write = job_final;
    incoming.header_valid = job_header_valid;
    incoming.header_byte = job_header_byte;
    incoming.window = job_window;
    incoming.window_two = job_window_two;
    incoming.window_resume = job_window_resume;
    for (int k = 0; k < QUEUE_JOBS; k++) begin
      cut_queue[k] = 1'b0;
    end
    cut_active = 1'b0;
    if (cut_valid && job_valid && !job_drop && job_slot == cut_slot) begin
      incoming = clamp(incoming, cut_end);
    end else if (QUEUE_JOBS > 2 && cut_valid && queue_valid[QUEUE_JOBS - 1] && !queue[QUEUE_JOBS - 1].drop
                 && queue[QUEUE_JOBS - 1].slot == cut_slot) begin
      cut_queue[QUEUE_JOBS - 1] = 1'b1;
    end else if (cut_valid && queue_valid[1] && !queue[1].drop && queue[1].slot == cut_slot) begin
      cut_queue[1] = 1'b1;
    end else if (cut_valid && queue_valid[0] && !queue[0].drop && queue[0].slot == cut_slot) begin
      cut_queue[0] = 1'b1;
    end else if (cut_valid && active_valid && !active.drop && active.slot == cut_slot) begin
      cut_active = 1'b1;
    end
  end

  // Each queued job carries its shape and first lane, so a load only selects them
  assign incoming_shape = job_shape(incoming, incoming.stop);

  // Active job geometry, with base the source of the first word's byte 0
  assign base = active.source - {9'd0, active.start[3:0]};
  assign first_word = active.start[7:4];
  assign last_step = active_shape.last_step;
  assign empty_job = active_shape.empty;

  // Lanes of the step, one lane first, then two a cycle, prepared a cycle ahead for each case
  // (hold, next step, step after a first word, queued job at its first or second step) so that
  // the grants only select among them
  typedef struct packed {
    logic [9:0] lane_a;
    logic [5:0] offset_a;
    logic       need_a;
    logic       need_b;
    logic       ready;
    logic       extra_b;
    logic       extra_c;
    logic       extra_ready;
  } plan_t;

  logic [5:0]  offset_a_q;
  logic [9:0]  lane_a_q;
  logic        need_a_q;
  logic        need_b_q;
  logic        ready_q;
  logic        extra_b_q;
  logic        extra_c_q;
  logic        extra_ready_q;
  plan_t       plan_hold;
  plan_t       plan_step;
  plan_t       plan_skip;
  plan_t       plan_load;
  plan_t       plan_carried;
  plan_t       plan_queued;
  plan_t       plan_extra;
  plan_t       plan_next;

  function automatic plan_t make_plan(input logic [9:0] first, input logic [5:0] offset_a, input logic single,
                                      input logic [5:0] first_needed, input logic [5:0] last_needed,
                                      input logic [6:0] mark);
    plan_t plan;
    logic [6:0] distance;
    plan.lane_a = first;
    plan.offset_a = offset_a;
    plan.need_a = (offset_a >= first_needed) & (offset_a <= last_needed);
    plan.need_b = ~single & (offset_a + 6'd1 >= first_needed) & (offset_a + 6'd1 <= last_needed);
    plan.extra_b = single & (offset_a + 6'd1 >= first_needed) & (offset_a + 6'd1 <= last_needed);
    plan.extra_c = single & (offset_a + 6'd2 >= first_needed) & (offset_a + 6'd2 <= last_needed);
    // Take lanes up to 125 beats behind the frontier. A lane that lies one or two beats ahead wraps to
    // 126 or 127 and must not be read, and the port's limit keeps every held lane within 125.
    distance = mark - first[9:3];
    plan.ready = (distance != 7'd0) & (distance <= 7'd125)
               & (~plan.need_b | (first[2:0] != 3'd7) | (distance != 7'd1));
    plan.extra_ready = (distance != 7'd0) & (distance <= 7'd125)
                     & (~plan.extra_b | (first[2:0] != 3'd7) | (distance != 7'd1))
                     & (~plan.extra_c | (first[2:1] != 2'd3) | (distance != 7'd1));
    return plan;
  endfunction

  assign plan_hold = make_plan(lane_a_q, offset_a_q, step == 5'd0, active_shape.first_needed,
                               active_shape.last_needed, frontier);
  assign plan_step = make_plan(lane_a_q + ((step == 5'd0) ? 10'd1 : 10'd2),
                               offset_a_q + ((step == 5'd0) ? 6'd1 : 6'd2), 1'b0,
                               active_shape.first_needed, active_shape.last_needed, frontier);
  assign plan_skip = make_plan(lane_a_q + 10'd3, offset_a_q + 6'd3, 1'b0, active_shape.first_needed,
                               active_shape.last_needed, frontier);
  assign plan_load = make_plan(queue_first[0], 6'd0, 1'b1, queue_shape[0].first_needed, queue_shape[0].last_needed,
                               frontier);
  assign plan_carried = make_plan(queue_first[0] + 10'd1, 6'd1, 1'b0, queue_shape[0].first_needed,
                                  queue_shape[0].last_needed, frontier);

  // The first step of a job reads only the carry, the lane that holds the first bytes of its
  // first word, and writes nothing. A job whose carry lane holds none of its bytes skips it. For
  // the others the step before asks for the carry lane as an extra: the last step of the job
  // ahead in the queue, or a window word of the job itself. With the grant the job
  // starts at its second step.
  typedef enum logic [1:0] {
    EXTRA_NONE,
    EXTRA_FIRST_WORD,
    EXTRA_OWN_CARRY,
    EXTRA_NEXT_CARRY
  } extra_t;

  logic   queue_carry_free;
  logic   next_carry_ok;
  extra_t extra_use;

  assign queue_carry_free = |queue_shape[0].first_needed;
  assign plan_queued = queue_carry_free ? plan_carried : plan_load;

  // Resolve the plan for both grant outcomes, then let the grant pick
  logic  issue_free;
  logic  finish_granted;
  logic  finish_refused;
  plan_t plan_granted;
  plan_t plan_refused;

  // The words of a deferred window go first, one a step, and read no lane
  assign window_step = active_valid & ~active.drop & (window_left != 2'd0);
  assign final_step = window_step ? ((window_left == 2'd1) & empty_job) : (step == last_step);
  assign issue_free = (step_ready & ~(need_a | need_b)) | (active_valid & active.drop) | window_step;
  assign finish_granted = active_valid & (active.drop | ((window_left == 2'd0) & empty_job) | final_step);
  assign finish_refused = active_valid & (active.drop | ((window_left == 2'd0) & empty_job)
                                          | (issue_free & final_step));

  always_comb begin
    if (queue_valid[0] && (!active_valid || finish_granted)) begin
      plan_granted = plan_queued;
    end else if (!finish_granted) begin
      plan_granted = plan_step;
    end else begin
      plan_granted = plan_hold;
    end
    if (queue_valid[0] && (!active_valid || finish_refused)) begin
      plan_refused = plan_queued;
    end else if (issue_free && !finish_refused && !window_step) begin
      plan_refused = plan_step;
    end else begin
      plan_refused = plan_hold;
    end
    case (extra_use)
      EXTRA_FIRST_WORD: plan_extra = plan_skip;
      EXTRA_OWN_CARRY: plan_extra = plan_step;
      default: plan_extra = plan_carried;
    endcase
    if (extra_grant) begin
      plan_next = plan_extra;
    end else if (request && grant) begin
      plan_next = plan_granted;
    end else begin
      plan_next = plan_refused;
    end
  end

  always_ff @(posedge clk) begin
    offset_a_q <= plan_next.offset_a;
    lane_a_q <= plan_next.lane_a;
    need_a_q <= plan_next.need_a;
    need_b_q <= plan_next.need_b;
    ready_q <= plan_next.ready;
    extra_b_q <= plan_next.extra_b;
    extra_c_q <= plan_next.extra_c;
    extra_ready_q <= plan_next.extra_ready;
  end

  assign lane_a = lane_a_q;
  assign lane_b = lane_a_q + 10'd1;
  assign lane_c = lane_a_q + 10'd2;
  assign extra_b = extra_b_q;
  assign extra_c = extra_c_q;
  assign need_a = need_a_q;
  assign need_b = need_b_q;
  assign step_ready = active_valid & ~active.drop & ~empty_job & ~window_step & (~(need_a | need_b) | ready_q);

  // Choose what the extra request carries. A first step asks for its own next two lanes only
  // while both are final, and a job of one word never does, so that no extra grant ends a job.
  assign next_carry_ok = queue_valid[0] & ~queue[0].drop & ~queue_shape[0].empty & ~queue_carry_free
                       & plan_load.need_a & plan_load.ready
                       & ~(need_a & (lane_a[2:0] == queue_first[0][2:0]))
                       & ~(need_b & (lane_b[2:0] == queue_first[0][2:0]));

  always_comb begin
    extra_use = EXTRA_NONE;
    if (step_ready && step == 5'd0 && last_step != 5'd1 && (extra_b || extra_c) && extra_ready_q) begin
      extra_use = EXTRA_FIRST_WORD;
    end else if (window_step && !empty_job && step == 5'd0 && need_a && ready_q) begin
      extra_use = EXTRA_OWN_CARRY;
    end else if (((step_ready && step != 5'd0) || window_step) && final_step && next_carry_ok) begin
      extra_use = EXTRA_NEXT_CARRY;
    end
  end

  assign extra_request = extra_use != EXTRA_NONE;

  // Build the lane requests lane by lane
  // Each field of request_beat is chosen with a constant base. A part-select
  // with a variable base on the left-hand side is read differently by
  // different tools once its base can pass the end of the vector.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      request_lanes[lane] = ~window_step
                          & ((need_a && (lane_a[2:0] == 3'(lane))) || (need_b && (lane_b[2:0] == 3'(lane))));
      case (extra_use)
        EXTRA_FIRST_WORD: extra_lanes[lane] = (extra_b && (lane_b[2:0] == 3'(lane)))
                                            || (extra_c && (lane_c[2:0] == 3'(lane)));
        EXTRA_OWN_CARRY: extra_lanes[lane] = lane_a[2:0] == 3'(lane);
        EXTRA_NEXT_CARRY: extra_lanes[lane] = queue_first[0][2:0] == 3'(lane);
        default: extra_lanes[lane] = 1'b0;
      endcase
      if (extra_use == EXTRA_NEXT_CARRY && queue_first[0][2:0] == 3'(lane)) begin
        request_beat[7*lane +: 7] = queue_first[0][9:3];
      end else if (extra_c && (lane_c[2:0] == 3'(lane))) begin
        request_beat[7*lane +: 7] = lane_c[9:3];
      end else if ((need_b || extra_b) && (lane_b[2:0] == 3'(lane))) begin
        request_beat[7*lane +: 7] = lane_b[9:3];
      end else begin
        request_beat[7*lane +: 7] = lane_a[9:3];
      end
    end
  end

  assign request = step_ready & (need_a | need_b);
  assign issue = issue_free | (request & grant);
  assign finish = active_valid & (active.drop | ((window_left == 2'd0) & empty_job) | (issue & final_step));

  // Byte mask of the step's word, where a first step with the extra writes the first word
  assign step_write = (step == 5'd0) ? 5'd1 : step;
  assign step_word = first_word + step_write[3:0] - 4'd1;

  always_comb begin
    logic [3:0] low;
    logic [3:0] high;
    low = (step_write == 5'd1) ? active.start[3:0] : 4'd0;
    high = (step_write == last_step) ? 4'(active.stop - 9'd1) : 4'd15;
    for (int j = 0; j < 16; j++) begin
      step_mask[j] = (4'(j) >= low) && (4'(j) <= high);
    end
  end

  always_comb begin
    issued.drop = active.drop;
    issued.single = (step == 5'd0) & ~window_step & ~extra_grant;
    issued.triple = extra_grant & (extra_use == EXTRA_FIRST_WORD);
    issued.preload = extra_grant & ((extra_use == EXTRA_OWN_CARRY) | (extra_use == EXTRA_NEXT_CARRY));
    issued.preload_lane = (extra_use == EXTRA_NEXT_CARRY) ? queue_first[0][2:0] : lane_a[2:0];
    issued.write = ~active.drop & (window_step | (step != 5'd0) | extra_grant);
    issued.window[0] = window_step & ((window_left == 2'd2) | ~active.window_two);
    issued.window[1] = window_step & (window_left == 2'd1) & active.window_two;
    issued.resume = active.window_resume;
    issued.slot = active.slot;
    issued.lane = lane_a[2:0];
    issued.rotate = base[2:0];
    issued.word = step_word;
    issued.mask = step_mask;
    issued.header = issued.write & ~window_step & active.header_valid
                  & (step_word == {3'd0, active.header_byte[4]}) & step_mask[active.header_byte[3:0]];
    issued.done = issued.write & ~window_step & active.final_write & (step_write == last_step);
  end

  // Job queue
  assign job_space = ~queue_valid[QUEUE_JOBS - 1];
  assign job_vacant = ~queue_valid[0];
  assign job_pair_space = ~queue_valid[QUEUE_JOBS - 2];
  assign load = queue_valid[0] & (~active_valid | finish);
  assign job_begin = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < QUEUE_JOBS; k++) begin
        queue_valid[k] <= 1'b0;
      end
      active_valid <= 1'b0;
      step <= 5'd0;
      window_left <= 2'd0;
    end else begin
      if (load) begin
        for (int k = 0; k < QUEUE_JOBS - 1; k++) begin
          queue_valid[k] <= queue_valid[k + 1] | (job_valid & (k == 0 || queue_valid[k]));
        end
        queue_valid[QUEUE_JOBS - 1] <= queue_valid[QUEUE_JOBS - 1] & job_valid;
      end else if (job_valid) begin
        if (!queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
        end else if (QUEUE_JOBS == 2 || !queue_valid[1]) begin
          queue_valid[1] <= 1'b1;
        end else begin
          queue_valid[QUEUE_JOBS - 1] <= 1'b1;
        end
      end

      if (load) begin
        active_valid <= 1'b1;
        step <= (queue_carry_free | (extra_grant & (extra_use == EXTRA_NEXT_CARRY))) ? 5'd1 : 5'd0;
        window_left <= queue[0].window ? (queue[0].window_two ? 2'd2 : 2'd1) : 2'd0;
      end else if (finish) begin
        active_valid <= 1'b0;
        step <= 5'd0;
        window_left <= 2'd0;
      end else if (issue && window_step) begin
        window_left <= window_left - 2'd1;
        if (extra_grant) begin
          step <= 5'd1;
        end
      end else if (issue) begin
        step <= step + (extra_grant ? 5'd2 : 5'd1);
      end
    end
  end

  function automatic logic [9:0] first_lane(input job_t job);
    logic [12:0] base_byte;
    base_byte = job.source - {9'd0, job.start[3:0]};
    return base_byte[12:3];
  endfunction

  // A third queued job from 8 engines, where cut elements in short segments bring two jobs each
  if (QUEUE_JOBS == 2) begin : g_two_jobs
    always_ff @(posedge clk) begin
      if (load) begin
        active <= cut_queue[0] ? clamp(queue[0], cut_end) : queue[0];
        active_shape <= cut_queue[0] ? clamp_shape(queue[0], queue_shape[0], cut_end) : queue_shape[0];
        if (queue_valid[1]) begin
          queue[0] <= cut_queue[1] ? clamp(queue[1], cut_end) : queue[1];
          queue_shape[0] <= cut_queue[1] ? clamp_shape(queue[1], queue_shape[1], cut_end) : queue_shape[1];
          queue_first[0] <= queue_first[1];
          queue[1] <= incoming;
          queue_shape[1] <= incoming_shape;
          queue_first[1] <= first_lane(incoming);
        end else begin
          queue[0] <= incoming;
          queue_shape[0] <= incoming_shape;
          queue_first[0] <= first_lane(incoming);
        end
      end else begin
        if (cut_active) begin
          active <= clamp(active, cut_end);
          active_shape <= clamp_shape(active, active_shape, cut_end);
        end
        if (cut_queue[0]) begin
          queue[0] <= clamp(queue[0], cut_end);
          queue_shape[0] <= clamp_shape(queue[0], queue_shape[0], cut_end);
        end
        if (cut_queue[1]) begin
          queue[1] <= clamp(queue[1], cut_end);
          queue_shape[1] <= clamp_shape(queue[1], queue_shape[1], cut_end);
        end
        if (job_valid && !queue_valid[0]) begin
          queue[0] <= incoming;
          queue_shape[0] <= incoming_shape;
          queue_first[0] <= first_lane(incoming);
        end else if (job_valid && !queue_valid[1]) begin
          queue[1] <= incoming;
          queue_shape[1] <= incoming_shape;
          queue_first[1] <= first_lane(incoming);
        end
      end
    end
  end else begin : g_three_jobs
    always_ff @(posedge clk) begin
      if (load) begin
        active <= cut_queue[0] ? clamp(queue[0], cut_end) : queue[0];
        active_shape <= cut_queue[0] ? clamp_shape(queue[0], queue_shape[0], cut_end) : queue_shape[0];
        for (int k = 0; k < QUEUE_JOBS - 1; k++) begin
          if (queue_valid[k + 1]) begin
            queue[k] <= cut_queue[k + 1] ? clamp(queue[k + 1], cut_end) : queue[k + 1];
            queue_shape[k] <= cut_queue[k + 1] ? clamp_shape(queue[k + 1], queue_shape[k + 1], cut_end)
                                               : queue_shape[k + 1];
            queue_first[k] <= queue_first[k + 1];
          end else begin
            queue[k] <= incoming;
            queue_shape[k] <= incoming_shape;
            queue_first[k] <= first_lane(incoming);
          end
        end
        queue[QUEUE_JOBS - 1] <= incoming;
        queue_shape[QUEUE_JOBS - 1] <= incoming_shape;
        queue_first[QUEUE_JOBS - 1] <= first_lane(incoming);
      end else begin
        if (cut_active) begin
          active <= clamp(active, cut_end);
          active_shape <= clamp_shape(active, active_shape, cut_end);
        end
        for (int k = 0; k < QUEUE_JOBS; k++) begin
          if (cut_queue[k]) begin
            queue[k] <= clamp(queue[k], cut_end);
            queue_shape[k] <= clamp_shape(queue[k], queue_shape[k], cut_end);
          end
        end
        if (job_valid && !queue_valid[0]) begin
          queue[0] <= incoming;
          queue_shape[0] <= incoming_shape;
          queue_first[0] <= first_lane(incoming);
        end else if (job_valid && !queue_valid[1]) begin
          queue[1] <= incoming;
          queue_shape[1] <= incoming_shape;
          queue_first[1] <= first_lane(incoming);
        end else if (job_valid) begin
          queue[QUEUE_JOBS - 1] <= incoming;
          queue_shape[QUEUE_JOBS - 1] <= incoming_shape;
          queue_first[QUEUE_JOBS - 1] <= first_lane(incoming);
        end
      end
    end
  end

  // Read pipeline, lane data returns in the third cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & active_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= issued;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Join the carry with the two new lanes, or a first step's three lanes, and rotate to the word
  logic [63:0] data_c;
  logic [2:0]  lane_select_b;
  logic [2:0]  lane_select_c;

  assign lane_select_b = stage3.triple ? stage3.lane + 3'd1 : stage3.lane;
  assign lane_select_c = stage3.triple ? stage3.lane + 3'd2 : stage3.lane + 3'd1;
  assign data_a = stage3.triple ? lane_data[stage3.lane] : carry;
  assign data_b = lane_data[lane_select_b];
  assign data_c = lane_data[lane_select_c];
  assign joined = {data_c, data_b, data_a};

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      // A window word leaves the carry alone, since the step before may have read it already
      if (stage3.preload) begin
        carry <= lane_data[stage3.preload_lane];
      end else if (stage3.window == 2'd0) begin
        carry <= stage3.single ? data_b : data_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      write_valid <= stage3_valid & stage3.write & ((|stage3.mask) | (|stage3.window));
      drop_valid <= stage3_valid & stage3.drop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      write_slot <= stage3.slot;
      write_word <= stage3.word;
      write_data <= 128'(joined >> {stage3.rotate, 3'd0});
      write_mask <= stage3.mask;
      write_header <= stage3.header;
      write_done <= stage3.done;
      write_window <= stage3.window;
      write_resume <= stage3.resume;
      drop_slot <= stage3.slot;
    end
  end

  // Status
  assign window_ok = ~stage1_valid & ~stage2_valid;
  assign empty = ~active_valid & ~queue_valid[0] & ~stage1_valid & ~stage2_valid & ~stage3_valid;

  // Later jobs start at later beats, so the active job's first beat is the oldest held. A queued job
  // holds the beat of its first lane, which can lie a beat before its source.
  assign hold_valid = active_valid | queue_valid[0];
  assign hold_beat = active_valid ? base[12:6] : queue_first[0][9:3];

endmodule
