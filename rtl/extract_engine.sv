// SMB2 extractor engine

module extract_engine #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Element start
  input  logic         start_valid,
  input  logic [1:0]   start_slot,
  input  logic [9:0]   start_flow,
  input  logic [5:0]   start_generation,
  input  logic [1:0]   start_command,
  input  logic         start_response,
  input  logic         start_related,
  input  logic         start_last,
  input  logic [8:0]   start_length,
  input  logic         start_path_valid,
  input  logic [8:0]   start_path_slot,
  input  logic [3:0]   start_path_generation,

  // Copy writes
  input  logic         copy_valid,
  input  logic [1:0]   copy_slot,
  input  logic [3:0]   copy_word,
  input  logic [127:0] copy_data,
  input  logic [15:0]  copy_mask,
  input  logic         copy_header,
  input  logic         copy_done,

  // Cut elements parked at a segment end and resumed by a later segment
  input  logic         park_valid,
  input  logic [1:0]   park_slot,
  input  logic         resume_valid,
  input  logic [1:0]   resume_slot,

  // Drops and releases
  input  logic         drop_valid,
  input  logic [1:0]   drop_slot,
  output logic         release_valid,
  output logic [1:0]   release_slot,

  // Arrival count and epoch steps from pairing
  input  logic [9:0]   order_stamp,
  input  logic         cross_valid,
  input  logic [8:0]   cross_connection,
  input  logic         cross_half,

  // Command link
  output logic         command_valid,
  input  logic         command_ready,
  output logic [2:0]   command_kind,
  output logic [5:0]   command_tag,
  output logic [255:0] command_data,
  output logic [9:0]   command_stamp,
  output logic [1:0]   command_steps,
  output logic         order_wait,
  output logic [9:0]   order_wait_stamp,

  output logic         engine_idle,

  // Buffer BIST
  input  logic         bist_sel,
  input  logic         bist_rd_en,
  input  logic         bist_wr_en,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  localparam logic [3:0] ENGINE_TAG = 4'(ENGINE_INDEX);

  localparam logic [1:0] COMMAND_CREATE = 2'd0;
  localparam logic [1:0] COMMAND_CLOSE = 2'd1;

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_FILE_ID = 3'd1;
  localparam logic [2:0] KIND_REQUEST = 3'd2;
  localparam logic [2:0] KIND_CREATE_FIRST = 3'd3;
  localparam logic [2:0] KIND_CREATE_PATH = 3'd4;
  localparam logic [2:0] KIND_RELEASE = 3'd5;

  localparam logic [4:0] WORD_REQUEST = 5'd4;
  localparam logic [4:0] WORD_NAME = 5'd6;
  localparam logic [4:0] WORD_FILE_ID = 5'd8;

  // Slot state
  logic [3:0]   slot_busy;
  logic [3:0]   slot_done;
  logic [3:0]   slot_dropped;
  logic [3:0]   lookup_waiting;
  logic [3:0]   decode_waiting;
  logic [3:0]   path_waiting;
  logic [3:0]   slot_releasable;
  logic [1:0]   release_pick;

  // Slot descriptors
  logic [3:0]   slot_response;
  logic [3:0]   slot_related;
  logic [3:0]   slot_last;
  logic [3:0]   slot_path_valid;
  logic [1:0]   slot_command [4];
  logic [9:0]   slot_flow [4];
  logic [5:0]   slot_generation [4];
  logic [8:0]   slot_length [4];
  logic [8:0]   slot_path_slot [4];
  logic [3:0]   slot_path_generation [4];

  // Header fields taken from the copy port
  logic [31:0]  slot_status [4];
  logic [63:0]  slot_message_id [4];
  logic [3:0]   slot_async;
  logic [1:0]   slot_steps [4];

  // Copy port decode
  logic         copy_start_hit;
  logic         copy_response;
  logic [1:0]   copy_command;
  logic         copy_lookup;
  logic         copy_decode;

  // Lookups
  logic         lookup_head;
  logic         lookup_bypass;
  logic         lookup_available;
  logic [1:0]   lookup_slot;
  logic [31:0]  lookup_status;
  logic [63:0]  lookup_message_id;
  logic         lookup_async;
  logic [255:0] lookup_data;

  // Decode queue
  logic         decode_push;
  logic         decode_pop;
  logic [1:0]   decode_head;
  logic         decode_skip;
  logic [3:0]   slot_failed;
  logic [4:0]   slot_first_word [4];
  logic [1:0]   slot_first_left [4];
  logic [3:0]   slot_first_name;

  // Decoder
  logic         decode_active;
  logic [1:0]   decode_slot;
  logic [1:0]   decode_beat;
  logic         decode_ready;
  logic         decode_create;
  logic         decode_file_id;
  logic         decode_close;
  logic         decode_last_beat;
  logic [2:0]   decode_kind;
  logic [255:0] decode_data;
  logic [8:0]   decode_length;

  // Buffer reads
  logic         read_active;
  logic [4:0]   read_word;
  logic [1:0]   read_left;
  logic [1:0]   read_index;
  logic         read_name;
  logic         return1_valid;
  logic [4:0]   return1_word;
  logic [1:0]   return1_index;
  logic         return1_name;
  logic         return2_valid;
  logic [1:0]   return2_index;
  logic         return2_name;
  logic [63:0]  buffer_rd_data_low;
  logic [63:0]  buffer_rd_data_high;
  logic [127:0] return_data;
  logic [15:0]  return1_byte_valid;
  logic [15:0]  return2_byte_valid;
  logic [127:0] return_masked;
  logic [127:0] return_rotated;
  logic [3:0]   rotation;
  logic [127:0] rotate_stage [5];

  // Decoded fields
  logic [127:0] chunk [3];
  logic [2:0]   file_id_ones;
  logic [15:0]  name_offset;
  logic [15:0]  name_length;
  logic         name_outside;
  logic [8:0]   name_available;
  logic [5:0]   name_clip;
  logic [5:0]   path_length;
  logic [47:0]  path_byte_valid;
  logic [383:0] path_bytes;
  logic [23:0]  request_length;
  logic [45:0]  request_offset;
  logic [127:0] request_file_id;
  logic         request_file_id_ones;

  // Path slot release
  logic [3:0]   drop_path;
  logic [1:0]   path_pick;
  logic [255:0] release_data;
  logic [2:0]   queued_kind;
  logic [1:0]   queued_slot;
  logic [255:0] queued_data;

  // Turns in arrival order
  logic [9:0]   start_stamp [4];
  logic [9:0]   slot_stamp [4];
  logic         stamp_fresh;
  logic [9:0]   copy_stamp;
  logic [3:0]   slot_parked;
  logic [3:0]   slot_repush;
  logic [3:0]   lookup_repush;
  logic [1:0]   slot_turns [4];
  logic         turn_push_copy;
  logic         turn_copy_lookup;
  logic         turn_copy_decode;
  logic         turn_push_start;
  logic         turn_push_resume;
  logic         turn_push_arrival;
  logic [1:0]   arrival_slot;
  logic         arrival_decode;
  logic         turn_pop;
  logic         turn_stale;
  logic         turn_gone;
  logic         turn_touched;
  logic         turn_waiting;
  logic         turn_ended;
  logic [2:0]   turn_entry [8];
  logic [2:0]   turn_read;
  logic [2:0]   turn_write;
  logic [3:0]   turn_count;
  logic         turn_empty;
  logic         turn_decode;
  logic [1:0]   turn_slot;
  logic         decode_turn;

  // Command register
  logic         command_free;
  logic         load_continue;
  logic         load_lookup;
  logic         load_decode;
  logic         load_release;
  logic         command_load;
  logic         command_valid_next;
  logic         engine_work;

  // Gated data clock
  logic         data_enable;
  logic         data_clk;
  logic         command_clk;

  // Buffer write masks
  logic [63:0]  copy_bit_mask_low;
  logic [63:0]  copy_bit_mask_high;
  logic         copy_write_low;
  logic         copy_write_high;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      copy_bit_mask_low[8*j +: 8] = {8{copy_mask[j]}};
      copy_bit_mask_high[8*j +: 8] = {8{copy_mask[8+j]}};
    end
  end

  assign copy_write_low = copy_valid & (|copy_mask[7:0]);
  assign copy_write_high = copy_valid & (|copy_mask[15:8]);

  // Message buffer, bytes 0 to 7 and 8 to 15 of each word
  ram_2p_64x64 u_buffer_lo (
    .clk         (clk),
    .rd_en       (read_active),
    .rd_addr     ({decode_slot, read_word[3:0]}),
    .rd_data     (buffer_rd_data_low),
    .wr_en       (copy_write_low),
    .wr_addr     ({copy_slot, copy_word}),
    .wr_data     (copy_data[63:0]),
    .wr_mask     (copy_bit_mask_low),
    .bist_sel    (bist_sel),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  ram_2p_64x64 u_buffer_hi (
    .clk         (clk),
    .rd_en       (read_active),
    .rd_addr     ({decode_slot, read_word[3:0]}),
    .rd_data     (buffer_rd_data_high),
    .wr_en       (copy_write_high),
    .wr_addr     ({copy_slot, copy_word}),
    .wr_data     (copy_data[127:64]),
    .wr_mask     (copy_bit_mask_high),
    .bist_sel    (bist_sel),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // Gate the data registers while no slot is in use
  assign data_enable = (|slot_busy) | start_valid;

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Resolve a start in the same cycle as the copy write
  assign copy_start_hit = start_valid & (start_slot == copy_slot);
  assign copy_response = copy_start_hit ? start_response : slot_response[copy_slot];
  assign copy_command = copy_start_hit ? start_command : slot_command[copy_slot];

  assign copy_lookup = copy_valid & copy_header & copy_response;
  assign copy_decode = copy_valid & copy_done & (~copy_response | (copy_command == COMMAND_CREATE));

  // Load descriptors on their own slot clocks
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [43:0] descriptor;

    clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (start_valid && start_slot == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      descriptor <= {start_response, start_related, start_last, start_command, start_flow, start_generation,
                     start_length, start_path_valid, start_path_slot, start_path_generation};
    end

    assign slot_response[k] = descriptor[43];
    assign slot_related[k] = descriptor[42];
    assign slot_last[k] = descriptor[41];
    assign slot_command[k] = descriptor[40:39];
    assign slot_flow[k] = descriptor[38:29];
    assign slot_generation[k] = descriptor[28:23];
    assign slot_length[k] = descriptor[22:14];
    assign slot_path_valid[k] = descriptor[13];
    assign slot_path_slot[k] = descriptor[12:4];
    assign slot_path_generation[k] = descriptor[3:0];
  end

  // Capture header fields
  always_ff @(posedge data_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (copy_valid && copy_slot == 2'(k) && copy_word == 4'd0 && copy_mask[8+j]) begin
          slot_status[k][8*j +: 8] <= copy_data[64+8*j +: 8];
        end else if (start_valid && start_slot == 2'(k)) begin
          slot_status[k][8*j +: 8] <= 8'd0;
        end
      end

      for (int j = 0; j < 8; j++) begin
        if (copy_valid && copy_slot == 2'(k) && copy_word == 4'd1 && copy_mask[8+j]) begin
          slot_message_id[k][8*j +: 8] <= copy_data[64+8*j +: 8];
        end else if (start_valid && start_slot == 2'(k)) begin
          slot_message_id[k][8*j +: 8] <= 8'd0;
        end
      end

      if (copy_valid && copy_slot == 2'(k) && copy_word == 4'd1 && copy_mask[0]) begin
        slot_async[k] <= copy_data[1];
      end else if (start_valid && start_slot == 2'(k)) begin
        slot_async[k] <= 1'b0;
      end
    end
  end

  // Count the steps of the slot's connection into its generation's half
  // The count stops at 2. A step reaches the engines two cycles after the
  // walker loaded the flow_start segment, and an element of that segment
  // starts two or more cycles after the load, so the start's clear wins over
  // its own segment's step. Every element of an earlier segment started by
  // the load, so the step counts for it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst || (start_valid && start_slot == 2'(k))) begin
        slot_steps[k] <= 2'd0;
      end else if (cross_valid && (cross_connection == slot_flow[k][9:1]) && (cross_half == slot_generation[k][5])
                   && (slot_steps[k] != 2'd2)) begin
        slot_steps[k] <= slot_steps[k] + 2'd1;
      end
    end
  end

  // Send the lookup whose turn is next, once its header is written
  // A header write for the slot at the head goes straight to the command
  // register.
  assign lookup_head = ~turn_empty & ~turn_decode;
  assign lookup_bypass = copy_lookup & ~copy_start_hit & (copy_slot == turn_slot);
  assign lookup_available = lookup_head & (lookup_waiting[turn_slot] | lookup_bypass);
  assign lookup_slot = turn_slot;

  // Merge header bytes written in this cycle
  always_comb begin
    lookup_status = slot_status[lookup_slot];
    lookup_message_id = slot_message_id[lookup_slot];
    lookup_async = slot_async[lookup_slot];
    if (copy_valid && copy_slot == lookup_slot && copy_word == 4'd0) begin
      for (int j = 0; j < 4; j++) begin
        if (copy_mask[8+j]) begin
          lookup_status[8*j +: 8] = copy_data[64+8*j +: 8];
        end
      end
    end
    if (copy_valid && copy_slot == lookup_slot && copy_word == 4'd1) begin
      for (int j = 0; j < 8; j++) begin
        if (copy_mask[8+j]) begin
          lookup_message_id[8*j +: 8] = copy_data[64+8*j +: 8];
        end
      end
      if (copy_mask[0]) begin
        lookup_async = copy_data[1];
      end
    end
  end

  // Build the lookup beat
  always_comb begin
    lookup_data = '0;
    lookup_data[63:0] = lookup_message_id;
    lookup_data[95:64] = lookup_status;
    lookup_data[105:96] = slot_flow[lookup_slot];
    lookup_data[109:106] = slot_generation[lookup_slot][3:0];
    lookup_data[116:115] = slot_generation[lookup_slot][5:4];
    lookup_data[111:110] = slot_command[lookup_slot];
    lookup_data[112] = lookup_async;
    lookup_data[113] = slot_last[lookup_slot];
    lookup_data[114] = slot_related[lookup_slot];
  end

  // Decode the slot whose turn is next, once its copy is in
  assign decode_push = copy_decode;
  assign decode_head = turn_slot;
  assign decode_pop = ~decode_active & decode_turn & decode_waiting[turn_slot];

  // Prepare the first read of every slot
  // Each slot decides its own skip and first word, so that the queue head
  // selects finished values instead of a status compare.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_failed[k] = slot_response[k] & (slot_status[k] != 32'd0);
      if (slot_response[k]) begin
        slot_first_word[k] = WORD_FILE_ID;
        slot_first_left[k] = 2'd0;
        slot_first_name[k] = 1'b0;
      end else if (slot_command[k] == COMMAND_CREATE) begin
        slot_first_word[k] = WORD_NAME;
        slot_first_left[k] = 2'd0;
        slot_first_name[k] = 1'b1;
      end else begin
        slot_first_word[k] = WORD_REQUEST;
        slot_first_left[k] = 2'd1;
        slot_first_name[k] = 1'b0;
      end
    end
  end

  // Skip a failed CREATE response
  assign decode_skip = slot_failed[decode_head];

  // Decoder state
  assign decode_create = ~slot_response[decode_slot] & (slot_command[decode_slot] == COMMAND_CREATE);
  assign decode_file_id = slot_response[decode_slot];
  assign decode_close = slot_command[decode_slot] == COMMAND_CLOSE;
  assign decode_length = slot_length[decode_slot];
  assign decode_ready = decode_active & ~read_active & ~return1_valid & ~return2_valid;
  assign decode_last_beat = ~decode_create | (decode_beat == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_active <= 1'b0;
      decode_slot <= 2'd0;
      decode_beat <= 2'd0;
    end else if (decode_pop) begin
      decode_active <= ~decode_skip;
      decode_slot <= decode_head;
      decode_beat <= 2'd0;
    end else if (load_continue || load_decode) begin
      decode_beat <= decode_beat + 2'd1;
      if (decode_last_beat) begin
        decode_active <= 1'b0;
      end
    end
  end

  // Issue buffer reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_word <= 5'd0;
      read_left <= 2'd0;
      read_index <= 2'd0;
      read_name <= 1'b0;
    end else if (decode_pop && !decode_skip) begin
      read_active <= 1'b1;
      read_index <= 2'd0;
      read_word <= slot_first_word[decode_head];
      read_left <= slot_first_left[decode_head];
      read_name <= slot_first_name[decode_head];
    end else if (return2_valid && return2_name) begin
      read_active <= 1'b1;
      read_word <= {1'b0, return_masked[103:100]};
      read_left <= 2'd3;
      read_index <= 2'd0;
      read_name <= 1'b0;
    end else if (read_active) begin
      if (read_left == 2'd0) begin
        read_active <= 1'b0;
      end
      read_word <= read_word + 5'd1;
      read_left <= read_left - 2'd1;
      read_index <= read_index + 2'd1;
    end
  end

  // Follow reads to their data
  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= read_active;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_word <= read_word;
    return1_index <= read_index;
    return1_name <= read_name;
    return2_index <= return1_index;
    return2_name <= return1_name;
  end

  // Mark bytes past the copied length a cycle ahead of the data
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      return1_byte_valid[j] = (return1_word < decode_length[8:4])
                            | ((return1_word == decode_length[8:4]) & (4'(j) < decode_length[3:0]));
    end
  end

  always_ff @(posedge clk) begin
    return2_byte_valid <= return1_byte_valid;
  end

  // Clear bytes past the copied length
  assign return_data = {buffer_rd_data_high, buffer_rd_data_low};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      return_masked[8*j +: 8] = return_data[8*j +: 8] & {8{return2_byte_valid[j]}};
    end
  end

  // Align path bytes to the name offset
  assign rotate_stage[0] = return_masked;
  assign rotate_stage[1] = rotation[0] ? {rotate_stage[0][7:0], rotate_stage[0][127:8]} : rotate_stage[0];
  assign rotate_stage[2] = rotation[1] ? {rotate_stage[1][15:0], rotate_stage[1][127:16]} : rotate_stage[1];
  assign rotate_stage[3] = rotation[2] ? {rotate_stage[2][31:0], rotate_stage[2][127:32]} : rotate_stage[2];
  assign rotate_stage[4] = rotation[3] ? {rotate_stage[3][63:0], rotate_stage[3][127:64]} : rotate_stage[3];
  assign return_rotated = rotate_stage[4];

  // Assemble decoded words
  always_ff @(posedge data_clk) begin
    if (decode_pop) begin
      rotation <= 4'd0;
    end else if (return2_valid && return2_name) begin
      rotation <= return_masked[99:96];
    end

    if (return2_valid && return2_name) begin
      name_offset <= return_masked[111:96];
      name_length <= return_masked[127:112];
    end

    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 16; j++) begin
        if (return2_valid && !return2_name
            && (return2_index == 2'(c)
                || (return2_index == 2'(c + 1) && (5'(j) + {1'b0, rotation}) >= 5'd16))) begin
          chunk[c][8*j +: 8] <= return_rotated[8*j +: 8];
        end
      end
    end

    if (return2_valid && !return2_name && return2_index == 2'd0) begin
      file_id_ones[0] <= &return_masked[127:64];
    end
    if (return2_valid && !return2_name && return2_index == 2'd1) begin
      file_id_ones[1] <= &return_masked[63:0];
      file_id_ones[2] <= &return_masked[127:64];
    end
  end

  // Clip the path to the name and the copied bytes
  always_ff @(posedge data_clk) begin
    name_outside <= (name_offset[15:8] != 8'd0) | ({1'b0, name_offset[7:0]} >= decode_length);
    name_available <= decode_length - {1'b0, name_offset[7:0]};
    name_clip <= (name_length > 16'd48) ? 6'd48 : name_length[5:0];
    if (name_outside) begin
      path_length <= 6'd0;
    end else if (name_available < {3'd0, name_clip}) begin
      path_length <= name_available[5:0];
    end else begin
      path_length <= name_clip;
    end
  end

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      path_byte_valid[i] = 6'(i) < path_length;
      path_bytes[8*i +: 8] = chunk[i / 16][8*(i % 16) +: 8] & {8{path_byte_valid[i]}};
    end
  end

  // Request fields
  always_comb begin
    if (decode_close) begin
      request_length = 24'd0;
      request_offset = 46'd0;
      request_file_id = {chunk[1][63:0], chunk[0][127:64]};
      request_file_id_ones = file_id_ones[0] & file_id_ones[1];
    end else begin
      request_length = (chunk[0][63:56] != 8'd0) ? 24'hFFFFFF : chunk[0][55:32];
      request_offset = chunk[0][109:64];
      request_file_id = chunk[1];
      request_file_id_ones = file_id_ones[1] & file_id_ones[2];
    end
  end

  // Build the decoder beat
  always_comb begin
    decode_data = '0;
    decode_kind = KIND_REQUEST;
    if (decode_file_id) begin
      decode_kind = KIND_FILE_ID;
      decode_data[127:0] = chunk[0];
    end else if (decode_create && decode_beat == 2'd1) begin
      decode_kind = KIND_CREATE_PATH;
      decode_data = path_bytes[255:0];
    end else if (decode_create && decode_beat == 2'd2) begin
      decode_kind = KIND_CREATE_PATH;
      decode_data[127:0] = path_bytes[383:256];
    end else begin
      decode_data[18:0] = slot_message_id[decode_slot][18:0];
      decode_data[20:19] = slot_generation[decode_slot][5:4];
      decode_data[36:27] = slot_flow[decode_slot];
      decode_data[40:37] = slot_generation[decode_slot][3:0];
      decode_data[42:41] = slot_command[decode_slot];
      decode_data[242] = slot_path_valid[decode_slot];
      decode_data[251:243] = slot_path_slot[decode_slot];
      decode_data[255:252] = slot_path_generation[decode_slot];
      if (decode_create) begin
        decode_kind = KIND_CREATE_FIRST;
        decode_data[48:43] = path_length;
      end else begin
        decode_data[66:43] = request_length;
        decode_data[112:67] = request_offset;
        decode_data[240:113] = request_file_id;
        decode_data[241] = request_file_id_ones & slot_related[decode_slot];
      end
    end
  end

  // Return the path slot of a dropped CREATE
  // The front end took the slot for the request, and only the FileId of a
  // successful response would free it, so the engine sends it back to pairing
  // when either element is dropped. A response names no slot, and pairing
  // takes the one that its lookup noted for the tag.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      drop_path[k] = drop_valid && (drop_slot == 2'(k)) && slot_busy[k] && !slot_done[k]
                   && (slot_command[k] == COMMAND_CREATE) && (slot_response[k] || slot_path_valid[k]);
    end
  end

  always_comb begin
    path_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (path_waiting[k]) begin
        path_pick = 2'(k);
      end
    end
  end

  always_comb begin
    release_data = '0;
    release_data[242] = !slot_response[path_pick];
    release_data[251:243] = slot_path_slot[path_pick];
    release_data[255:252] = slot_path_generation[path_pick];
  end

  // Prepare the decoder's beat or, when the decoder has none, a release
  // The choice depends on registers only, so a lookup from the copy port
  // meets a single select at the command register.
  always_comb begin
    if (decode_ready) begin
      queued_kind = decode_kind;
      queued_slot = decode_slot;
      queued_data = decode_data;
    end else begin
      queued_kind = KIND_RELEASE;
      queued_slot = path_pick;
      queued_data = release_data;
    end
  end

  // Stamp each element with its arrival at the walker
  // A cut element arrives again when a later segment resumes it, so any new
  // turn takes the count of the resume, not that of copy writes, which trail
  // the walker. A turn pushed long after the arrival takes the count of its
  // own write, so that no stamp falls far behind. A slot whose turn is still
  // queued keeps its stamp, because turns behind it may carry earlier ones.
  assign stamp_fresh = ~copy_start_hit & ((order_stamp - start_stamp[copy_slot]) < 10'd64);
  assign copy_stamp = stamp_fresh ? start_stamp[copy_slot] : order_stamp;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if ((start_valid && start_slot == 2'(k)) || (resume_valid && resume_slot == 2'(k))) begin
        start_stamp[k] <= order_stamp;
      end
      if ((start_valid && start_slot == 2'(k)) || (turn_push_resume && resume_slot == 2'(k))) begin
        slot_stamp[k] <= order_stamp;
      end else if (turn_push_copy && copy_slot == 2'(k) && slot_turns[k] == 2'd0) begin
        slot_stamp[k] <= copy_stamp;
      end
    end
  end

  // Note the slots parked at a segment end
  // A one-beat segment can resume a slot and park it again in one cycle, so
  // the park wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_parked <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (park_valid && park_slot == 2'(k)) begin
          slot_parked[k] <= 1'b1;
        end else if ((start_valid && start_slot == 2'(k)) || (resume_valid && resume_slot == 2'(k))) begin
          slot_parked[k] <= 1'b0;
        end
      end
    end
  end

  // Push turns in arrival order
  // Every element takes its turn at its start, a request for its decode and a
  // response for its lookup, so that pairing holds later elements of other
  // engines back while the header write trails the walker. An element that
  // gave up its turn takes a new one when it is resumed, or at its header or
  // last copy write if that comes first. A CREATE response takes its FileId
  // turn at its last copy write. Copy-write turns go ahead of a start or
  // resume turn in the same cycle, whose element arrived later, except for a
  // write to the slot that starts. Starts and resumes come from different
  // walker steps, so they never share a cycle.
  assign turn_push_start = start_valid;
  assign turn_push_resume = resume_valid & (slot_repush[resume_slot] | lookup_repush[resume_slot]);
  assign turn_push_arrival = turn_push_start | turn_push_resume;
  assign arrival_slot = start_valid ? start_slot : resume_slot;
  assign arrival_decode = start_valid ? ~start_response : ~lookup_repush[resume_slot];
  assign turn_copy_lookup = copy_lookup & lookup_repush[copy_slot] & ~(resume_valid & (resume_slot == copy_slot));
  assign turn_copy_decode = copy_decode & (copy_response | (slot_repush[copy_slot] & ~(resume_valid & (resume_slot == copy_slot))));
  assign turn_push_copy = turn_copy_lookup | turn_copy_decode;
  assign turn_empty = turn_count == 4'd0;
  assign turn_decode = turn_entry[turn_read][2];
  assign turn_slot = turn_entry[turn_read][1:0];

  always_ff @(posedge clk) begin
    if (turn_copy_lookup) begin
      turn_entry[turn_write] <= {1'b0, copy_slot};
    end
    if (turn_copy_decode) begin
      turn_entry[turn_write + 3'(turn_copy_lookup) + 3'(copy_start_hit)] <= {1'b1, copy_slot};
    end
    if (turn_push_arrival) begin
      turn_entry[turn_write + 3'(turn_copy_lookup) + 3'(turn_copy_decode && !copy_start_hit)] <= {arrival_decode, arrival_slot};
    end
  end

  // Drop the turn of an element that will not be served soon
  // An element that was dropped before its header or last copy write gives up
  // its turn, and so does a response whose copy ended before a whole header.
  // One that is parked waits for a later segment, so it gives up its
  // turn and takes a new one when it is resumed, instead of holding back every
  // later element until then. A slot with a copy write or resume in this cycle
  // keeps its turn, because the write may be its last and the resume must see
  // the turn given up.
  assign turn_gone = ~slot_busy[turn_slot] | slot_dropped[turn_slot];
  assign turn_touched = (copy_valid & (copy_slot == turn_slot)) | (resume_valid & (resume_slot == turn_slot));
  assign turn_waiting = turn_decode ? (~decode_waiting[turn_slot] & ~slot_done[turn_slot]
                                       & ~(decode_active & (decode_slot == turn_slot)))
                                    : ~lookup_waiting[turn_slot];
  assign turn_ended = turn_gone | slot_parked[turn_slot] | (~turn_decode & slot_done[turn_slot]);
  assign turn_stale = ~turn_empty & turn_waiting & ~turn_touched & turn_ended;
  assign turn_pop = load_lookup | load_decode | (decode_pop & decode_skip) | turn_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_read <= 3'd0;
      turn_write <= 3'd0;
      turn_count <= 4'd0;
    end else begin
      turn_write <= turn_write + 3'(turn_copy_lookup) + 3'(turn_copy_decode) + 3'(turn_push_arrival);
      turn_read <= turn_read + 3'(turn_pop);
      turn_count <= turn_count + 4'(turn_copy_lookup) + 4'(turn_copy_decode) + 4'(turn_push_arrival) - 4'(turn_pop);
    end
  end

  // Track the turns of each slot and the elements that gave theirs up
  // A response that gave up its lookup turn takes a new one at its header
  // write if no resume comes first. Both flags clear when the slot is
  // released, so a copy write in the cycle of a start never sees them.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_repush <= 4'd0;
      lookup_repush <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        slot_turns[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        slot_turns[k] <= slot_turns[k] + 2'(turn_copy_lookup && copy_slot == 2'(k)) + 2'(turn_copy_decode && copy_slot == 2'(k))
                       + 2'(turn_push_arrival && arrival_slot == 2'(k)) - 2'(turn_pop && turn_slot == 2'(k));
        if ((|slot_releasable) && release_pick == 2'(k)) begin
          slot_repush[k] <= 1'b0;
        end else if (turn_stale && turn_decode && !turn_gone && turn_slot == 2'(k)) begin
          slot_repush[k] <= 1'b1;
        end else if ((turn_push_resume && resume_slot == 2'(k)) || (turn_copy_decode && copy_slot == 2'(k))) begin
          slot_repush[k] <= 1'b0;
        end

        if ((|slot_releasable) && release_pick == 2'(k)) begin
          lookup_repush[k] <= 1'b0;
        end else if (turn_stale && !turn_decode && turn_slot == 2'(k)) begin
          lookup_repush[k] <= 1'b1;
        end else if ((turn_push_resume && resume_slot == 2'(k)) || (turn_copy_lookup && copy_slot == 2'(k))) begin
          lookup_repush[k] <= 1'b0;
        end
      end
    end
  end

  assign decode_turn = ~turn_empty & turn_decode;

  // Tell pairing the stamp of the next turn
  // An element may still be copied or decoded, and any command takes two
  // cycles to reach pairing's input register, so pairing keeps the turn's
  // place among the held commands meanwhile.
  assign order_wait = ~turn_empty;
  assign order_wait_stamp = slot_stamp[turn_slot];

  // Choose the next command: CREATE beats stay together, then lookups and decodes in turn, then releases
  assign command_free = ~command_valid | command_ready;
  assign load_continue = command_free & decode_ready & decode_create & (decode_beat != 2'd0);
  assign load_lookup = command_free & ~load_continue & lookup_available;
  assign load_decode = command_free & ~load_continue & decode_ready & decode_turn;
  assign load_release = command_free & ~load_continue & ~lookup_available & ~(|lookup_waiting) & ~decode_ready & (|path_waiting);
  assign command_load = load_continue | load_lookup | load_decode | load_release;
  assign command_valid_next = command_load | (command_valid & ~command_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_kind <= 3'd0;
      command_tag <= 6'd0;
    end else begin
      command_valid <= command_valid_next;
      if (load_lookup) begin
        command_kind <= KIND_LOOKUP;
        command_tag <= {ENGINE_TAG, lookup_slot};
      end else if (command_load) begin
        command_kind <= queued_kind;
        command_tag <= {ENGINE_TAG, queued_slot};
      end
    end
  end

  clock_gate u_command_clock_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (load_lookup) begin
      command_data <= lookup_data;
    end else begin
      command_data <= queued_data;
    end
  end

  // Stamp the command with the arrival of its element
  // A release takes the current count, because no later command reads it.
  always_ff @(posedge command_clk) begin
    if (load_lookup) begin
      command_stamp <= slot_stamp[turn_slot];
    end else if (load_release) begin
      command_stamp <= order_stamp;
    end else begin
      command_stamp <= slot_stamp[decode_slot];
    end
  end

  // Pass on the step count of the waiting command's slot
  // The slot is not freed while its command waits here, so the count stays live.
  assign command_steps = slot_steps[command_tag[1:0]];

  // Free a slot once nothing of it is left to send
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_releasable[k] = slot_busy[k]
                         & (slot_done[k] | slot_dropped[k])
                         & ~lookup_waiting[k]
                         & ~decode_waiting[k]
                         & ~path_waiting[k]
                         & (slot_turns[k] == 2'd0)
                         & ~(decode_active & (decode_slot == 2'(k)))
                         & ~(command_valid & ~command_ready & (command_tag[1:0] == 2'(k)));
    end
  end

  always_comb begin
    release_pick = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (slot_releasable[k]) begin
        release_pick = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_slot <= 2'd0;
    end else begin
      release_valid <= |slot_releasable;
      release_slot <= release_pick;
    end
  end

  // Track slot events
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 4'd0;
      slot_done <= 4'd0;
      slot_dropped <= 4'd0;
      lookup_waiting <= 4'd0;
      decode_waiting <= 4'd0;
      path_waiting <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if ((|slot_releasable) && release_pick == 2'(k)) begin
          slot_busy[k] <= 1'b0;
          slot_done[k] <= 1'b0;
          slot_dropped[k] <= 1'b0;
        end
        if (start_valid && start_slot == 2'(k)) begin
          slot_busy[k] <= 1'b1;
          slot_done[k] <= 1'b0;
          slot_dropped[k] <= 1'b0;
        end
        if (copy_valid && copy_done && copy_slot == 2'(k)) begin
          slot_done[k] <= 1'b1;
        end
        if (drop_valid && drop_slot == 2'(k)) begin
          slot_dropped[k] <= slot_busy[k];
        end

        if (load_lookup && lookup_slot == 2'(k)) begin
          lookup_waiting[k] <= 1'b0;
        end else if (copy_lookup && copy_slot == 2'(k)) begin
          lookup_waiting[k] <= 1'b1;
        end

        if (decode_push && copy_slot == 2'(k)) begin
          decode_waiting[k] <= 1'b1;
        end else if (decode_pop && decode_head == 2'(k)) begin
          decode_waiting[k] <= 1'b0;
        end

        if (drop_path[k]) begin
          path_waiting[k] <= 1'b1;
        end else if (load_release && path_pick == 2'(k)) begin
          path_waiting[k] <= 1'b0;
        end
      end
    end
  end

  // Report idle while no slot has work left in the engine
  // A slot that waits for the rest of a cut element is not work here: its copy
  // resumes only through the front end, which BIST holds, and the table sweep
  // after the march drops it.
  assign engine_work = (|(slot_busy & (slot_done | slot_dropped))) | (|lookup_waiting) | (|decode_waiting) | (|path_waiting) | ~turn_empty
                     | decode_active | read_active | return1_valid | return2_valid | command_valid
                     | start_valid | copy_valid | drop_valid | release_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= ~engine_work;
    end
  end

endmodule
