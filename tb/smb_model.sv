// SMB extractor reference model

package smb_model_pkg;

  import smb_message_pkg::*;

  localparam int FLOWS = 1024;
  localparam int PENDING_SETS = 256;
  localparam int PENDING_WAYS = 8;

  typedef enum int {
    FRAME_HEADER,
    FRAME_ELEMENT,
    FRAME_SKIP
  } frame_state_e;

  // File-operation record, two 256-bit beats
  class smb_record;
    int command_code = 0;
    bit path_valid = 0;
    bit path_lost = 0;
    bit interim = 0;
    bit [31:0] status = 0;
    bit [9:0] flow = 0;
    bit [63:0] message_id = 0;
    int path_length = 0;
    byte unsigned path[48] = '{default: 0};
    bit [127:0] file_id = 0;
    bit [23:0] length = 0;
    bit [45:0] offset = 0;

    bit [127:0] named_file_id = 0;
    bit allow_degrade = 0;
    bit parked_path = 0;
    bit may_lack_slot = 0;
    longint start_cycle = 0;
    longint receive_cycle = 0;
    bit [255:0] raw_first = 0;
    bit [255:0] raw_second = 0;

    function void pack(output bit [255:0] first, output bit [255:0] second);
      first = '0;
      second = '0;
      first[255] = 1'b1;
      first[254:253] = command_code[1:0];
      first[252] = path_valid;
      first[251] = path_lost;
      first[250] = interim;
      first[247:216] = status;
      first[215:206] = flow;
      first[205:142] = message_id;
      first[141:136] = path_length[5:0];
      for (int i = 0; i < 17; i++) first[8*i +: 8] = path[i];
      if (path_valid) begin
        for (int i = 0; i < 31; i++) second[8*i +: 8] = path[17 + i];
      end else begin
        second[247:120] = file_id;
        second[119:96] = length;
        second[95:50] = offset;
      end
    endfunction

    static function smb_record unpack(bit [255:0] first, bit [255:0] second);
      smb_record record = new();
      record.raw_first = first;
      record.raw_second = second;
      record.command_code = int'(first[254:253]);
      record.path_valid = first[252];
      record.path_lost = first[251];
      record.interim = first[250];
      record.status = first[247:216];
      record.flow = first[215:206];
      record.message_id = first[205:142];
      record.path_length = int'(first[141:136]);
      for (int i = 0; i < 17; i++) record.path[i] = first[8*i +: 8];
      for (int i = 0; i < 31; i++) record.path[17 + i] = second[8*i +: 8];
      record.file_id = second[247:120];
      record.length = second[119:96];
      record.offset = second[95:50];
      return record;
    endfunction

    function string describe();
      string text;
      string names[4] = '{"CREATE", "CLOSE", "READ", "WRITE"};
      text = $sformatf("%s flow %0d msgid 0x%0h status 0x%08h%s%s%s", names[command_code], flow,
                       message_id, status, path_valid ? " path" : "", path_lost ? " lost" : "",
                       interim ? " interim" : "");
      if (path_valid) begin
        text = {text, $sformatf(" len %0d \"", path_length)};
        for (int i = 0; i < path_length && i < 48; i += 2) begin
          byte unsigned c = path[i];
          text = {text, (c >= 32 && c < 127) ? string'(c) : "?"};
        end
        text = {text, "\""};
      end else begin
        text = {text, $sformatf(" fid %032h length %0d offset %0d", file_id, length, offset)};
      end
      return text;
    endfunction
  endclass

  // Path-table slot as the record sees it
  class path_slot;
    bit has_path = 0;
    int path_length = 0;
    byte unsigned path[48] = '{default: 0};
    bit has_file_id = 0;
    bit [127:0] file_id = 0;
    bit alive = 1;
    bit moved = 0;
    bit kept = 0;
    int freed_allocation = 0;
    bit may_be_missing = 0;
  endclass

  // Path-table set of a FileId: the XOR of its 16 bytes
  function automatic int path_set(bit [127:0] file_id);
    bit [7:0] value = 0;
    for (int i = 0; i < 16; i++) value ^= file_id[8*i +: 8];
    return int'(value);
  endfunction

  class pending_entry;
    bit [8:0] connection = 0;
    int unsigned generation = 0;
    bit [18:0] message_id = 0;
    int command_code = 0;
    bit interim = 0;
    bit [23:0] length = 0;
    bit [45:0] offset = 0;
    path_slot slot;
    bit [127:0] named_file_id = 0;
    bit may_lack_slot = 0;
  endclass

  class flow_state;
    frame_state_e state = FRAME_HEADER;
    byte unsigned frame_header[4];
    int frame_count = 0;
    int unsigned message_left = 0;
    int unsigned skip_left = 0;
    bit first_element = 0;
    byte unsigned element[256];
    int unsigned element_position = 0;
    int unsigned element_length = 0;
    int unsigned element_available = 0;
    int command = 0;
    bit dropped = 0;
    int unsigned generation = 0;
    path_slot open_create;
    longint element_cycle = 0;
    bit create_close = 0;
    bit holds_slot = 0;
    bit holds_store = 0;
    bit store_refused = 0;
    path_slot move_slot;

    function void restart();
      state = FRAME_HEADER;
      frame_count = 0;
      message_left = 0;
      skip_left = 0;
      element_position = 0;
      open_create = null;
    endfunction
  endclass

  class smb_model;
    longint unsigned message_count = 0;
    longint unsigned record_count = 0;
    longint unsigned transform_count = 0;
    longint unsigned framing_errors = 0;
    longint unsigned slot_skips = 0;
    longint unsigned slot_timeouts = 0;
    longint unsigned evictions = 0;
    longint unsigned interim_count = 0;
    longint unsigned unpaired = 0;
    longint unsigned message_slack = 0;

    // Message slots and header stores held by elements whose copy is not complete
    int slots = 12;
    int held_slots = 0;
    int held_stores = 0;

    flow_state flows[FLOWS];
    pending_entry sets[PENDING_SETS][$];
    path_slot known[bit [127:0]];
    int resident = 0;
    int resident_peak = 0;
    int allocations = 0;

    // Upper bound on the generation steps of each path-table set since the last table sweep
    int set_steps[256];
    int create_requests = 0;

    // Where the header spacing is two cycles, a CREATE request that starts less than 8 cycles after
    // the previous one at the port may go on without a parked slot
    localparam int CREATE_SPACING = 8;
    longint last_create_cycle = -1000;

    smb_record expected[FLOWS][$];
    smb_record received[FLOWS][$];
    int errors = 0;
    int matched = 0;
    int degraded = 0;
    int lost_records = 0;
    int dropped_beats = 0;
    int latency_max = 0;
    longint latency_total = 0;
    int latency_count = 0;
    int latency_of[bit [73:0]];
    bit verbose = 0;

    // Parked CREATE paths are exact while set; sets of records that lost their slot
    bit strict_parked = 0;
    bit degraded_sets[int];

    function new();
      foreach (flows[i]) flows[i] = new();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20) $display("ERROR: %s", text);
    endfunction

    // BIST discards every table, counters stay
    function void clear_tables();
      foreach (flows[i]) begin
        flows[i].restart();
        flows[i].generation = 0;
        flows[i].holds_slot = 0;
        flows[i].holds_store = 0;
        flows[i].store_refused = 0;
      end
      held_slots = 0;
      held_stores = 0;
      foreach (sets[i]) sets[i].delete();
      known.delete();
      resident = 0;
      resident_peak = 0;
      foreach (set_steps[i]) set_steps[i] = 0;
      create_requests = 0;
    endfunction

    // Core reset clears tables and counters, and loses records in flight
    function void reset_core();
      clear_tables();
      drop_expected();
      clear_counters();
    endfunction

    function void clear_counters();
      message_count = 0;
      message_slack = 0;
      record_count = 0;
      transform_count = 0;
      framing_errors = 0;
      slot_skips = 0;
      slot_timeouts = 0;
      evictions = 0;
      interim_count = 0;
      unpaired = 0;
    endfunction

    // Forget records that have not come out, and flag ones that never had a match
    function void drop_expected();
      foreach (expected[f]) begin
        lost_records += expected[f].size();
        expected[f].delete();
        for (int i = 0; i < received[f].size(); i++) error($sformatf("record without a request: %s", received[f][i].describe()));
        received[f].delete();
      end
    endfunction

    function int outstanding();
      int count = 0;
      foreach (expected[f]) count += expected[f].size();
      return count;
    endfunction

    function int unmatched_received();
      int count = 0;
      foreach (received[f]) count += received[f].size();
      return count;
    endfunction

    // Report every record that has not come out
    function void check_drained();
      foreach (expected[f]) begin
        for (int i = 0; i < expected[f].size(); i++) error($sformatf("record missing: %s", expected[f][i].describe()));
        expected[f].delete();
      end
      foreach (received[f]) begin
        for (int i = 0; i < received[f].size(); i++) error($sformatf("record without a request: %s", received[f][i].describe()));
        received[f].delete();
      end
    endfunction

    function void allocate_slot();
      allocations++;
      resident++;
      if (resident > resident_peak) resident_peak = resident;
    endfunction

    function void free_slot(path_slot slot);
      if (slot != null && slot.alive) begin
        slot.alive = 0;
        slot.freed_allocation = allocations;
        resident--;
        if (slot.moved && known.exists(slot.file_id) && known[slot.file_id] == slot) known.delete(slot.file_id);
      end
    endfunction

    // Ingress beats in port order
    function void put_beat(int flow, bit flow_start, bit flow_end, bit first_beat, bit last_beat,
                           bit [511:0] data, int count, longint cycle);
      flow_state state = flows[flow];
      if (first_beat && flow_start) begin
        state.generation++;
        release_slot(state);
        release_store(state);
        state.restart();
      end
      for (int i = 0; i < count; i++) put_byte(flow, state, data[8*i +: 8], cycle);
      if (last_beat) end_segment(flow, state);
      if (last_beat && flow_end) end_flow(flow, state);
    endfunction

    function void end_flow(int flow, flow_state state);
      int unsigned copy_length;
      if (state.state == FRAME_ELEMENT && state.element_position >= 14 && is_decoded(state.command) && !state.dropped) begin
        copy_length = state.element_length > 0 && state.element_length < 256 ? state.element_length : 256;
        if (state.element_position < copy_length) begin
          slot_timeouts++;
          give_back_created(state);
          if (verbose) $display("  model: flow %0d ends inside an element at byte %0d", flow, state.element_position);
        end
      end
      release_slot(state);
      release_store(state);
      state.store_refused = 0;
      state.restart();
    endfunction

    // A cut element that waited past SLOT_AGE is dropped and counted
    function void drop_cut_element(int flow);
      flow_state state = flows[flow];
      int unsigned copy_length;
      if (state.state == FRAME_ELEMENT && state.element_position >= 14 && is_decoded(state.command)) begin
        copy_length = state.element_length > 0 && state.element_length < 256 ? state.element_length : 256;
        if (state.element_position < copy_length) begin
          slot_timeouts++;
          state.dropped = 1;
          release_slot(state);
          give_back_created(state);
        end
      end
    endfunction

    // A header store released by age leaves its element to be skipped once NextCommand is in
    function void release_store_by_age(int flow);
      flow_state state = flows[flow];
      if (!state.holds_store) return;
      release_store(state);
      state.store_refused = 1;
    endfunction

    function bit is_decoded(int command);
      return command == COMMAND_CREATE || command == COMMAND_CLOSE || command == COMMAND_READ ||
             command == COMMAND_WRITE;
    endfunction

    function bit is_response(flow_state state);
      return state.element[16][0];
    endfunction

    function void release_slot(flow_state state);
      if (state.holds_slot) held_slots--;
      state.holds_slot = 0;
    endfunction

    function void release_store(flow_state state);
      if (state.holds_store) held_stores--;
      state.holds_store = 0;
    endfunction

    // Take a slot once the header is complete. The element is skipped only when every slot is held
    // by a cut element of another flow, because an element that is being copied or decoded frees its
    // slot in time and the dispatcher waits for it.
    function void take_slot(int flow, flow_state state);
      if (state.store_refused || held_slots >= slots) begin
        slot_skips++;
        state.dropped = 1;
        if (verbose) $display("  model: flow %0d element skipped, %0d of %0d slots wait for cut elements%s", flow,
                              held_slots, slots, state.store_refused ? ", no header store" : "");
        return;
      end
      state.holds_slot = 1;
      held_slots++;
    endfunction

    // A segment that ends before an element's NextCommand needs a header store, and one with its copy
    // open keeps its slot
    function void end_segment(int flow, flow_state state);
      if (state.state != FRAME_ELEMENT || state.dropped) return;
      if (state.element_position > 0 && state.element_position < 24 && !state.holds_store &&
          !state.store_refused) begin
        if (held_stores >= 2) begin
          state.store_refused = 1;

          // Whether MESSAGE_COUNT counts an element that found no header store is left open
          message_slack++;
          if (verbose) $display("  model: flow %0d cut header at byte %0d finds both stores taken", flow,
                                state.element_position);
        end else begin
          state.holds_store = 1;
          held_stores++;
        end
      end
    endfunction

    function void put_byte(int flow, flow_state state, byte unsigned value, longint cycle);
      int unsigned length;
      case (state.state)
        FRAME_HEADER: begin
          state.frame_header[state.frame_count] = value;
          state.frame_count++;
          if (state.frame_count == 4) begin
            state.frame_count = 0;
            length = {state.frame_header[1], state.frame_header[2], state.frame_header[3]};

            // A type 0x00 message without bytes has no ProtocolId, so it counts as a framing error
            if (length == 0) begin
              if (state.frame_header[0] == 8'h00) begin
                framing_errors++;
                if (verbose) $display("  model: flow %0d empty NetBIOS message of type 0", flow);
              end
              return;
            end
            if (state.frame_header[0] != 8'h00) begin
              state.state = FRAME_SKIP;
              state.skip_left = length;
              return;
            end
            state.state = FRAME_ELEMENT;
            state.message_left = length;
            state.first_element = 1;
            begin_element(state);
          end
        end
        FRAME_SKIP: begin
          state.skip_left--;
          if (state.skip_left == 0) state.state = FRAME_HEADER;
        end
        FRAME_ELEMENT: element_byte(flow, state, value, cycle);
      endcase
    endfunction

    function void begin_element(flow_state state);
      state.element_position = 0;
      state.element_length = 0;
      state.element_available = state.message_left;
      state.command = -1;
      state.dropped = 0;
      state.store_refused = 0;
      state.move_slot = null;
    endfunction

    function void skip_rest(flow_state state);
      release_store(state);
      state.store_refused = 0;
      if (state.message_left == 0) begin
        state.state = FRAME_HEADER;
      end else begin
        state.state = FRAME_SKIP;
        state.skip_left = state.message_left;
      end
    endfunction

    function logic [127:0] field(flow_state state, int offset, int count);
      logic [127:0] value = '0;
      for (int i = 0; i < count; i++) value[8*i +: 8] = state.element[offset + i];
      return value;
    endfunction

    function void element_byte(int flow, flow_state state, byte unsigned value, longint cycle);
      int unsigned next_command;
      int unsigned copy_length;
      if (state.element_position == 0) state.element_cycle = cycle;
      if (state.element_position < 256) state.element[state.element_position] = value;
      state.element_position++;
      state.message_left--;

      // Check the ProtocolId of a message's first element
      if (state.first_element && state.element_position == 4) begin
        if (state.element[1] != "S" || state.element[2] != "M" || state.element[3] != "B" ||
            state.element[0] < 8'hFC || state.element[0] == 8'hFF) begin
          framing_errors++;
          if (verbose) $display("  model: flow %0d bad ProtocolId %02h%02h%02h%02h", flow, state.element[0],
                                state.element[1], state.element[2], state.element[3]);
          skip_rest(state);
          return;
        end
        if (state.element[0] != 8'hFE) begin
          transform_count++;
          skip_rest(state);
          return;
        end
      end

      // Take the element length from NextCommand
      if (state.element_position == 24) begin
        message_count++;
        next_command = field(state, 20, 4);
        if (next_command != 0 && (next_command < 64 || next_command % 8 != 0 ||
                                  next_command > state.element_available)) begin
          framing_errors++;

          // Whether the element that carries a bad NextCommand is counted as a message is left open
          message_slack++;
          if (verbose) $display("  model: flow %0d bad NextCommand %0d of %0d", flow, next_command,
                                state.element_available);
          finish_compound(flow, state);
          skip_rest(state);
          return;
        end
        state.element_length = next_command != 0 ? next_command : state.element_available;
        state.command = int'(field(state, 12, 2));

        // Measure the gap to the previous CREATE request at the port
        // A cut request is decoded only when its rest arrives, so the gap is taken from the header.
        // A header resumed from a store comes in after later starts, and its start is not kept.
        state.create_close = 0;
        if (state.command == COMMAND_CREATE && !is_response(state)) begin
          state.create_close = (16 + slots / 4 - 1) / (slots / 4) < 3
                               && state.element_cycle - last_create_cycle < CREATE_SPACING;
          if (state.element_cycle > last_create_cycle) last_create_cycle = state.element_cycle;
        end

        // Take a slot once NextCommand is in
        release_store(state);
        if (state.element_length >= 64 && is_decoded(state.command) && !state.dropped) take_slot(flow, state);
        state.store_refused = 0;
      end

      // Look a response up from its first 32 bytes, so a later cut leaves its record standing
      if (state.element_position == 32 && state.element_length >= 64 && is_decoded(state.command) &&
          !state.dropped && is_response(state)) begin
        decode_element(flow, state);
      end

      // Decode once the copied bytes are complete
      if (state.element_length >= 64) begin
        copy_length = state.element_length < 256 ? state.element_length : 256;
        if (state.element_position == copy_length && is_decoded(state.command) && !state.dropped) begin
          release_slot(state);
          if (is_response(state)) move_created(state);
          else decode_element(flow, state);
        end
      end

      // Move to the next element or message
      if (state.element_position == state.element_available ||
          (state.element_length > 0 && state.element_position == state.element_length)) begin
        release_store(state);
        release_slot(state);
        if (state.message_left == 0) begin
          finish_compound(flow, state);
          state.state = FRAME_HEADER;
        end else begin
          state.first_element = 0;
          begin_element(state);
        end
      end
    endfunction

    // A compound has ended, so later requests no longer name its CREATE's slot
    function void finish_compound(int flow, flow_state state);
      state.open_create = null;
    endfunction

    // A freed slot keeps its path until an allocation may have taken it again
    function bit slot_may_be_lost(path_slot slot);
      if (slot == null || slot.alive) return 0;
      return !slot.kept || allocations != slot.freed_allocation;
    endfunction

    function int command_code(int command);
      case (command)
        COMMAND_CREATE: return 0;
        COMMAND_CLOSE: return 1;
        COMMAND_READ: return 2;
        default: return 3;
      endcase
    endfunction

    function int set_index(bit [9:0] flow, bit [63:0] message_id);
      return int'(message_id[7:0] ^ flow[8:1]);
    endfunction

    function void decode_element(int flow, flow_state state);
      bit [31:0] status = field(state, 8, 4);
      bit [31:0] flags = field(state, 16, 4);
      bit [63:0] message_id = field(state, 24, 8);
      if (flags[0]) decode_response(flow, state, status, flags, message_id);
      else decode_request(flow, state, flags, message_id);
    endfunction

    function void decode_request(int flow, flow_state state, bit [31:0] flags, bit [63:0] message_id);
      pending_entry entry = new();
      bit [9:0] flow_id = flow;
      int set = set_index(flow_id, message_id);
      bit [127:0] file_id;
      entry.connection = flow_id[9:1];
      entry.generation = state.generation;
      entry.message_id = message_id[18:0];
      entry.command_code = command_code(state.command);
      if (state.command == COMMAND_CREATE) begin
        int name_offset = int'(field(state, 108, 2));
        int name_length = int'(field(state, 110, 2));
        path_slot slot = new();
        slot.has_path = 1;
        for (int i = 0; i < name_length && i < 48; i++) begin
          if (name_offset + i > 255 || name_offset + i >= state.element_length) break;
          slot.path[i] = state.element[name_offset + i];
        end

        // Count up to the last code unit that is not zero, because the table keeps no length
        slot.path_length = 0;
        for (int i = 0; i < 48; i += 2) if (slot.path[i] != 0 || slot.path[i + 1] != 0) slot.path_length = i + 2;
        allocate_slot();
        create_requests++;
        slot.may_be_missing = state.create_close;
        state.open_create = slot;
        entry.slot = slot;
      end else begin
        if (state.command == COMMAND_CLOSE) begin
          file_id = field(state, 72, 16);
        end else begin
          entry.length = field(state, 68, 4);
          entry.offset = field(state, 72, 8);
          file_id = field(state, 80, 16);
        end
        entry.named_file_id = file_id;
        if (flags[2] && file_id == FILE_ID_COMPOUND && state.open_create != null) begin
          entry.slot = state.open_create;
        end else if (known.exists(file_id) && known[file_id].alive) begin
          entry.slot = known[file_id];
          note_set_step(entry, file_id);
        end else begin
          path_slot slot = new();
          slot.has_file_id = 1;
          slot.file_id = file_id;
          slot.moved = 1;
          allocate_slot();
          known[file_id] = slot;
          entry.slot = slot;
          note_set_step(entry, file_id);
        end
      end

      // Enter the request, replacing the oldest way of a full set
      if (sets[set].size() >= PENDING_WAYS) begin
        void'(sets[set].pop_front());
        evictions++;
      end
      sets[set].push_back(entry);
    endfunction

    // A way is held at generation 7 or 15 only after it has crossed into the other half and
    // climbed to the end of it, which takes 15 steps after a table sweep. Every request that names
    // a FileId of the set, every move into it, and a park and a release of each CREATE slot
    // anywhere, can be such a step. Below that bound the request must get a slot.
    function void note_set_step(pending_entry entry, bit [127:0] file_id);
      int set = path_set(file_id);
      entry.may_lack_slot = set_steps[set] + 2 * create_requests >= 15;
      set_steps[set]++;
    endfunction

    function void decode_response(int flow, flow_state state, bit [31:0] status, bit [31:0] flags,
                                  bit [63:0] message_id);
      bit [9:0] flow_id = flow;
      int set = set_index(flow_id, message_id);
      int found = -1;
      pending_entry entry;
      smb_record record;
      path_slot slot;

      // Find the earliest entry with this key
      for (int i = 0; i < sets[set].size(); i++) begin
        if (found < 0 && sets[set][i].connection == flow_id[9:1] &&
            sets[set][i].generation == state.generation && sets[set][i].message_id == message_id[18:0])
          found = i;
      end
      if (found < 0) begin
        unpaired++;
        return;
      end
      entry = sets[set][found];

      // Interim response keeps the entry
      if (status == STATUS_PENDING && flags[1]) begin
        interim_count++;
        entry.interim = 1;
        return;
      end
      sets[set].delete(found);

      // Build the expected record
      record = new();
      record.command_code = entry.command_code;
      record.status = status;
      record.flow = flow_id;
      record.message_id = message_id;
      record.interim = entry.interim;
      record.named_file_id = entry.named_file_id;
      record.start_cycle = state.element_cycle;
      record.allow_degrade = resident_peak > 2 || slot_may_be_lost(entry.slot)
                             || (entry.slot != null && entry.slot.may_be_missing);

      // A parked slot is never free, so nothing can take it before the CREATE response
      record.parked_path = entry.slot != null && entry.slot.has_path && !entry.slot.moved && entry.slot.alive
                           && !entry.slot.may_be_missing;
      if (strict_parked && record.parked_path) record.allow_degrade = 0;
      record.may_lack_slot = entry.may_lack_slot || (entry.slot != null && entry.slot.may_be_missing);
      if (entry.command_code >= 2) begin
        record.length = entry.length;
        record.offset = entry.offset;
      end
      slot = entry.slot;
      if (slot != null && slot.has_path) begin
        record.path_valid = 1;
        record.path_length = slot.path_length;
        for (int i = 0; i < slot.path_length; i++) record.path[i] = slot.path[i];
      end else begin
        if (slot != null && slot.has_file_id) record.file_id = slot.file_id;
      end
      record_count++;
      expected[flow].push_back(record);
      match(flow);

      // A created file's slot moves once its FileId is in, and a failed CREATE frees it at once
      if (state.command == COMMAND_CREATE && slot != null) begin
        if (status == STATUS_SUCCESS) state.move_slot = slot;
        else free_slot(slot);

      // Free the closed slot and the FileId's own slot
      end else if (state.command == COMMAND_CLOSE && slot != null) begin
        bit [127:0] closed_id = slot.has_file_id ? slot.file_id : entry.named_file_id;
        free_slot(slot);
        if (known.exists(closed_id)) free_slot(known[closed_id]);
      end
    endfunction

    // Free the parked slot of a successful CREATE response that is dropped after its lookup. The
    // slot keeps its path until it is taken again, as after a move.
    function void give_back_created(flow_state state);
      path_slot slot = state.move_slot;
      if (slot == null) return;
      state.move_slot = null;
      free_slot(slot);
      slot.kept = 1;
    endfunction

    // Copy a created file's slot into its FileId's set and free the parked slot
    function void move_created(flow_state state);
      path_slot slot = state.move_slot;
      path_slot copy = new();
      if (slot == null) return;
      state.move_slot = null;
      slot.has_file_id = 1;
      slot.file_id = field(state, 128, 16);
      copy.has_path = slot.has_path;
      copy.path_length = slot.path_length;
      copy.path = slot.path;
      copy.has_file_id = 1;
      copy.file_id = slot.file_id;
      copy.moved = 1;
      copy.may_be_missing = slot.may_be_missing;
      if (known.exists(copy.file_id)) free_slot(known[copy.file_id]);
      set_steps[path_set(copy.file_id)]++;
      allocate_slot();
      known[copy.file_id] = copy;
      free_slot(slot);
      slot.kept = 1;
    endfunction

    // Record port: records of one flow may leave in any order, so pair them by MessageId
    function void receive(bit [255:0] first, bit [255:0] second, longint cycle);
      smb_record record = smb_record::unpack(first, second);
      record.receive_cycle = cycle;
      received[record.flow].push_back(record);
      match(record.flow);
    endfunction

    function void match(int flow);
      int index = 0;
      while (index < received[flow].size()) begin
        smb_record got = received[flow][index];
        int found = -1;
        for (int i = 0; i < expected[flow].size(); i++) begin
          if (expected[flow][i].message_id == got.message_id) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          index++;
          continue;
        end
        compare(expected[flow][found], got);
        expected[flow].delete(found);
        received[flow].delete(index);
      end
    endfunction

    function void compare(smb_record want, smb_record got);
      bit [255:0] first;
      bit [255:0] second;
      int latency;
      want.pack(first, second);
      latency = int'(got.receive_cycle - want.start_cycle);
      if (verbose) $display("  record %s, latency %0d", got.describe(), latency);
      if (first == got.raw_first && second == got.raw_second) begin
        matched++;
        note_latency(want, got, latency);
        return;
      end
      if (want.allow_degrade && degraded_form(want, got)) begin
        matched++;
        degraded++;
        degraded_sets[path_set(want.named_file_id)] = 1;
        note_latency(want, got, latency);
        return;
      end
      error($sformatf("record differs\n    expected %s\n    received %s", want.describe(), got.describe()));
    endfunction

    function void note_latency(smb_record want, smb_record got, int latency);
      if (latency > latency_max) latency_max = latency;
      latency_of[{want.flow, want.message_id}] = latency;
      latency_total += latency;
      latency_count++;
    endfunction

    // The path-table hash is not specified, so a record may lose its path to a set conflict
    function bit degraded_form(smb_record want, smb_record got);
      bit [255:0] first;
      bit [255:0] second;
      want.pack(first, second);
      if (got.raw_first[255:253] != first[255:253] || got.raw_first[252] != 1'b0) return 0;
      if (got.raw_first[250:142] != first[250:142]) return 0;
      if (got.raw_first[141:0] != '0) return 0;
      if (got.raw_second[255:248] != '0 || got.raw_second[49:0] != '0) return 0;
      if (want.command_code >= 2 && (got.length != want.length || got.offset != want.offset)) return 0;
      if (want.command_code < 2 && (got.length != 0 || got.offset != 0)) return 0;
      if (got.path_lost) return got.file_id == 0 || got.file_id == want.named_file_id;

      // A request that got no slot keeps no FileId, so its record shows none
      if (got.file_id == 0 && want.may_lack_slot) return 1;
      return got.file_id == want.named_file_id && want.named_file_id != 0;
    endfunction
  endclass

endpackage
