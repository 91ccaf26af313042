// SMB2 traffic generator

package smb_traffic_pkg;

  import smb_message_pkg::*;

  localparam int SEGMENT_BYTES = 1448;
  localparam int RIPE_BEATS = 100;

  // Segment sizes at which the specification holds the ingress rate
  localparam int SEGMENT_LEAST = 384;
  localparam int SEGMENT_MOST = 9000;

  function automatic int random_segment_bytes();
    return $urandom_range(SEGMENT_MOST, SEGMENT_LEAST);
  endfunction

  function automatic bit [127:0] random_file_id();
    bit [127:0] value = 0;
    do value = {$urandom(), $urandom(), $urandom(), $urandom()};
    while (value == '0 || value == FILE_ID_COMPOUND);
    return value;
  endfunction

  function automatic string random_name(int index);
    string folders[4] = '{"projects", "home\\share", "data", "finance\\2024\\q3"};
    string name = $sformatf("%s\\file_%0d", folders[$urandom_range(3)], index);
    int extra = $urandom_range(12);
    for (int i = 0; i < extra; i++) name = {name, string'(8'h61 + $urandom_range(25))};
    return {name, ".dat"};
  endfunction

  // Element shorthands for directed tests
  function automatic smb_element create_request(bit [63:0] message_id, string name, int size = 0);
    smb_element element = new();
    element.command = COMMAND_CREATE;
    element.message_id = message_id;
    element.name = utf16(name);
    element.size = size;
    return element;
  endfunction

  function automatic smb_element create_response(bit [63:0] message_id, bit [127:0] file_id,
                                                 bit [31:0] status = STATUS_SUCCESS, int size = 0);
    smb_element element = new();
    element.command = COMMAND_CREATE;
    element.response = 1;
    element.message_id = message_id;
    element.file_id = file_id;
    element.status = status;
    element.size = size;
    return element;
  endfunction

  function automatic smb_element read_request(bit [63:0] message_id, bit [127:0] file_id,
                                              bit [31:0] length, bit [63:0] offset, int size = 0);
    smb_element element = new();
    element.command = COMMAND_READ;
    element.message_id = message_id;
    element.file_id = file_id;
    element.length = length;
    element.offset = offset;
    element.size = size;
    return element;
  endfunction

  function automatic smb_element write_request(bit [63:0] message_id, bit [127:0] file_id,
                                               int data_length, bit [63:0] offset, int size = 0);
    smb_element element = new();
    element.command = COMMAND_WRITE;
    element.message_id = message_id;
    element.file_id = file_id;
    element.length = data_length;
    element.data_length = data_length;
    element.offset = offset;
    element.size = size;
    return element;
  endfunction

  function automatic smb_element close_request(bit [63:0] message_id, bit [127:0] file_id, int size = 0);
    smb_element element = new();
    element.command = COMMAND_CLOSE;
    element.message_id = message_id;
    element.file_id = file_id;
    element.size = size;
    return element;
  endfunction

  function automatic smb_element simple_response(int command, bit [63:0] message_id, int size = 0,
                                                 bit [31:0] status = STATUS_SUCCESS);
    smb_element element = new();
    element.command = command;
    element.response = 1;
    element.message_id = message_id;
    element.status = status;
    element.size = size;
    if (command == COMMAND_READ) element.data_length = size > 80 ? size - 80 : 16;
    if (command == COMMAND_WRITE) element.length = 512;
    return element;
  endfunction

  function automatic smb_element interim_response(int command, bit [63:0] message_id, bit [63:0] async_id);
    smb_element element = new();
    element.command = command;
    element.response = 1;
    element.async_header = 1;
    element.async_id = async_id;
    element.message_id = message_id;
    element.status = STATUS_PENDING;
    element.size = 128;
    return element;
  endfunction

  function automatic smb_element other_element(int command, bit response, bit [63:0] message_id, int size = 0);
    smb_element element = new();
    element.command = command;
    element.response = response;
    element.message_id = message_id;
    element.size = size;
    element.data_length = 24;
    return element;
  endfunction

  // Wrap one element or a compound in a NetBIOS message
  function automatic byte_queue message(input smb_element elements[$]);
    return netbios(compound(elements));
  endfunction

  function automatic byte_queue single(input smb_element element);
    smb_element elements[$];
    elements.push_back(element);
    return netbios(compound(elements));
  endfunction

  class file_info;
    bit [127:0] file_id = 0;
    longint ready_beat = 0;
    int busy = 0;
    bit closing = 0;
  endclass

  class request_info;
    int command = 0;
    bit compound_create = 0;
    bit [63:0] message_ids[3];
    file_info file;
    longint ripe_beat = 64'h7FFF_FFFF_FFFF_FFFF;
    bit interim_sent = 0;
    bit [63:0] async_id = 0;
  endclass

  // Bytes of one direction that are built but not yet sent
  class flow_stream;
    byte_queue pending;
    int element_starts[$];
    request_info requests_ending[$];
    file_info files_ending[$];
    bit started = 0;
    bit ended = 0;
  endclass

  class connection;
    int number = 0;
    bit [63:0] next_message_id = 0;
    flow_stream client = new();
    flow_stream server = new();
    file_info files[$];
    request_info outstanding[$];
    int client_segments_left = 0;
    int creates_outstanding = 0;
  endclass

  // Sustained traffic of many connections, every segment at most 1,448 bytes
  class workload_generator;
    int active_target = 6;
    int header_spacing = 2;
    longint target_beats = 6000;
    longint beat = 0;
    longint last_header_beat = -10;
    int spacers = 0;
    int connections = 0;
    int segments = 0;
    int messages = 0;
    int names = 0;
    bit used[512];
    int first_connection = 0;
    int last_connection = 511;
    connection active[$];
    segment output_queue[$];

    function connection open_connection();
      connection c = new();
      int number;
      do number = $urandom_range(last_connection, first_connection);
      while (used[number]);
      used[number] = 1;
      connections++;
      c.number = number;
      c.next_message_id = {32'h0, $urandom()} & 64'h0000_0000_00FF_FFFF;
      c.client_segments_left = $urandom_range(4, 2);

      // Mark the connection start on the response direction
      begin
        segment marker = new(2 * number + 1, 1, 0);
        c.server.started = 1;
        emit(marker);
      end
      return c;
    endfunction

    function void emit(segment s);
      output_queue.push_back(s);
      beat += s.beats();
      segments++;
    endfunction

    function longint header_offset(flow_stream stream);
      if (stream.element_starts.size() > 0) return stream.element_starts[0];
      return stream.pending.size() + 4;
    endfunction

    // Append a message to a stream, noting where its elements start
    function void add_message(flow_stream stream, byte_queue bytes, int starts[$]);
      int base = stream.pending.size();
      foreach (starts[i]) stream.element_starts.push_back(base + starts[i]);
      append(stream.pending, bytes);
      messages++;
    endfunction

    function int message_size();
      return $urandom_range(300, 124);
    endfunction

    function smb_element pad(smb_element element, int size);
      element.size = size - 4;
      return element;
    endfunction

    // Pad elements so that headers in one stream are at least the header spacing apart
    function void widen(smb_element elements[$]);
      int least = 64 * header_spacing;
      foreach (elements[i]) begin
        int want = i + 1 < elements.size() ? least : least - 4;
        if (elements[i].total_size() < want) elements[i].size = want;
      end
    endfunction

    // Choose the client's next request; returns 0 when it has nothing to send
    function bit next_request(connection c, bit winding_down, int room);
      smb_element elements[$];
      int starts[$];
      request_info request = new();
      file_info ready[$];
      file_info idle[$];
      int choice = $urandom_range(99);
      foreach (c.files[i]) begin
        if (!c.files[i].closing && c.files[i].ready_beat <= beat) begin
          ready.push_back(c.files[i]);
          if (c.files[i].busy == 0) idle.push_back(c.files[i]);
        end
      end
      if (room < 300) return 0;

      if (winding_down) begin
        if (idle.size() == 0) return 0;
        choice = 200;
      end else if (c.files.size() + c.creates_outstanding < 3 && (choice < 35 || ready.size() == 0)) begin
        choice = choice < 8 ? 100 : 101;
      end

      if (choice == 100) begin
        // Compound CREATE, READ and CLOSE
        request.command = COMMAND_CREATE;
        request.compound_create = 1;
        for (int i = 0; i < 3; i++) request.message_ids[i] = c.next_message_id++;
        elements.push_back(create_request(request.message_ids[0], random_name(names++), 128));
        elements[0].size = (elements[0].total_size() + 7) / 8 * 8;
        elements.push_back(read_request(request.message_ids[1], FILE_ID_COMPOUND, 4096, 0, 128));
        elements[1].related = 1;
        elements.push_back(close_request(request.message_ids[2], FILE_ID_COMPOUND, 124));
        elements[2].related = 1;
        c.creates_outstanding++;
      end else if (choice == 101) begin
        request.command = COMMAND_CREATE;
        request.message_ids[0] = c.next_message_id++;
        elements.push_back(create_request(request.message_ids[0], random_name(names++), message_size() - 4));
        c.creates_outstanding++;
      end else if (choice == 200 || (choice >= 85 && idle.size() > 0)) begin
        file_info file = idle[$urandom_range(idle.size() - 1)];
        request.command = COMMAND_CLOSE;
        request.file = file;
        file.closing = 1;
        request.message_ids[0] = c.next_message_id++;
        elements.push_back(close_request(request.message_ids[0], file.file_id, message_size() - 4));
      end else if (ready.size() > 0 && choice < 85) begin
        file_info file = ready[$urandom_range(ready.size() - 1)];
        request.file = file;
        file.busy++;
        request.message_ids[0] = c.next_message_id++;
        if (choice < 60) begin
          request.command = COMMAND_READ;
          elements.push_back(read_request(request.message_ids[0], file.file_id, 1024 * $urandom_range(64, 1),
                                          64'(4096) * $urandom_range(100000), message_size() - 4));
        end else begin
          request.command = COMMAND_WRITE;
          elements.push_back(write_request(request.message_ids[0], file.file_id, $urandom_range(180, 8),
                                           64'(512) * $urandom_range(100000)));
          if (elements[0].total_size() < 124) elements[0].size = 124;
        end
      end else begin
        request.command = COMMAND_QUERY_INFO;
        request.message_ids[0] = c.next_message_id++;
        elements.push_back(other_element(COMMAND_QUERY_INFO, 0, request.message_ids[0], message_size() - 4));
      end

      widen(elements);
      begin
        int position = 4;
        foreach (elements[i]) begin
          starts.push_back(position);
          position += (i + 1 < elements.size()) ? (elements[i].total_size() + 7) / 8 * 8 : elements[i].total_size();
        end
      end
      add_message(c.client, message(elements), starts);
      c.client.requests_ending.push_back(request);
      c.outstanding.push_back(request);
      return 1;
    endfunction

    // Answer one ripe request; returns 0 when none is ripe
    function bit next_response(connection c, int room);
      request_info ripe[$];
      request_info request;
      smb_element elements[$];
      int starts[$];
      file_info new_file;
      if (room < 300) return 0;
      foreach (c.outstanding[i]) if (c.outstanding[i].ripe_beat <= beat) ripe.push_back(c.outstanding[i]);
      if (ripe.size() == 0) return 0;
      request = ripe[$urandom_range(ripe.size() - 1)];

      if (request.compound_create) begin
        elements.push_back(create_response(request.message_ids[0], random_file_id()));
        elements[0].size = 152;
        elements.push_back(simple_response(COMMAND_READ, request.message_ids[1], 128));
        elements[1].related = 1;
        elements.push_back(simple_response(COMMAND_CLOSE, request.message_ids[2], 124));
        elements[2].related = 1;
        c.creates_outstanding--;
      end else begin
        case (request.command)
          COMMAND_CREATE: begin
            if ($urandom_range(9) == 0) begin
              elements.push_back(create_response(request.message_ids[0], 0, STATUS_NOT_FOUND, 124));
            end else begin
              new_file = new();
              new_file.file_id = random_file_id();
              new_file.ready_beat = 64'h7FFF_FFFF_FFFF_FFFF;
              c.files.push_back(new_file);
              elements.push_back(create_response(request.message_ids[0], new_file.file_id, STATUS_SUCCESS,
                                                 $urandom_range(296, 152)));
            end
            c.creates_outstanding--;
          end
          COMMAND_READ: begin
            if (!request.interim_sent && $urandom_range(4) == 0) begin
              request.interim_sent = 1;
              request.async_id = {$urandom(), $urandom()};
              elements.push_back(interim_response(COMMAND_READ, request.message_ids[0], request.async_id));
              elements[0].size = $urandom_range(200, 124);
            end else begin
              elements.push_back(simple_response(COMMAND_READ, request.message_ids[0], message_size() - 4));
              if (request.interim_sent) begin
                elements[0].async_header = 1;
                elements[0].async_id = request.async_id;
              end
              request.file.busy--;
            end
          end
          COMMAND_WRITE: begin
            elements.push_back(simple_response(COMMAND_WRITE, request.message_ids[0], message_size() - 4));
            request.file.busy--;
          end
          COMMAND_CLOSE: begin
            elements.push_back(simple_response(COMMAND_CLOSE, request.message_ids[0], message_size() - 4));
            foreach (c.files[i]) if (c.files[i] == request.file) begin
              c.files.delete(i);
              break;
            end
          end
          default: begin
            elements.push_back(other_element(COMMAND_QUERY_INFO, 1, request.message_ids[0], message_size() - 4));
          end
        endcase
      end
      if (!(request.command == COMMAND_READ && request.interim_sent && elements[0].status == STATUS_PENDING)) begin
        foreach (c.outstanding[i]) if (c.outstanding[i] == request) begin
          c.outstanding.delete(i);
          break;
        end
      end

      widen(elements);
      begin
        int position = 4;
        foreach (elements[i]) begin
          starts.push_back(position);
          position += (i + 1 < elements.size()) ? (elements[i].total_size() + 7) / 8 * 8 : elements[i].total_size();
        end
      end
      add_message(c.server, message(elements), starts);
      if (new_file != null) c.server.files_ending.push_back(new_file);
      return 1;
    endfunction

    // Build one segment of a stream; final segments end on a message boundary
    function segment fill(connection c, bit server);
      flow_stream stream = server ? c.server : c.client;
      bit first_segment = 1;
      segment s;
      longint first_beat = beat;
      bit final_segment = 0;

      // Pass the flag as a plain variable: an expression in a constructor argument is not masked
      if (stream.started) first_segment = 0;
      s = new(2 * c.number + server, first_segment, 0);
      stream.started = 1;

      // Add messages while the segment has room
      forever begin
        int room = SEGMENT_BYTES - stream.pending.size();
        bit added;
        if (server) added = next_response(c, room);
        else added = next_request(c, c.client_segments_left == 0, room);
        if (!added) break;
      end
      if (!server && c.client_segments_left > 0) c.client_segments_left--;
      else if (!server) final_segment = 1;
      if (server && c.client.ended && c.outstanding.size() == 0) final_segment = 1;
      if (stream.pending.size() > SEGMENT_BYTES) final_segment = 0;

      // Close a side once nothing is left to send on it
      if (final_segment) begin
        if (server) s.end_flag = 1;
        else s.end_flag = c.files.size() == 0 && c.creates_outstanding == 0;
      end

      // Cut the segment, keeping the rest for the flow's next segment
      begin
        int take = stream.pending.size();
        if (!final_segment && take > SEGMENT_BYTES) take = SEGMENT_BYTES;
        if (!final_segment && take == stream.pending.size() && take > 600) take = take - $urandom_range(200, 20);
        for (int i = 0; i < take; i++) s.data.push_back(stream.pending.pop_front());
        while (stream.element_starts.size() > 0 && stream.element_starts[0] < take) begin
          last_header_beat = first_beat + stream.element_starts[0] / 64;
          void'(stream.element_starts.pop_front());
        end
        foreach (stream.element_starts[i]) stream.element_starts[i] -= take;
      end

      // Requests and files whose last byte went out now become usable later
      if (stream.pending.size() == 0) begin
        longint last_beat = first_beat + s.beats();
        foreach (stream.requests_ending[i]) stream.requests_ending[i].ripe_beat = last_beat + RIPE_BEATS;
        foreach (stream.files_ending[i]) stream.files_ending[i].ready_beat = last_beat + RIPE_BEATS;
        stream.requests_ending.delete();
        stream.files_ending.delete();
      end
      if (s.end_flag) stream.ended = 1;
      emit(s);
      return s;
    endfunction

    // Check the header spacing rule for a stream's next segment
    function bit spacing_ok(flow_stream stream);
      return beat + header_offset(stream) / 64 >= last_header_beat + header_spacing;
    endfunction

    function bit can_send(connection c, bit server);
      if (server) begin
        if (c.server.ended) return 0;
        if (c.server.pending.size() > 0) return 1;
        if (c.client.ended && c.outstanding.size() == 0) return 1;
        begin
          int ripe = 0;
          foreach (c.outstanding[i]) if (c.outstanding[i].ripe_beat <= beat) ripe++;
          return ripe >= 6 || (ripe > 0 && c.client_segments_left == 0);
        end
      end
      if (c.client.ended) return 0;
      if (c.client.pending.size() > 0 || c.client_segments_left > 0) return 1;
      foreach (c.files[i]) if (!c.files[i].closing && c.files[i].busy == 0 && c.files[i].ready_beat <= beat) return 1;
      return c.files.size() == 0 && c.creates_outstanding == 0;
    endfunction

    // Build segments until target_beats, then wind every connection down
    function void run();
      while (beat < target_beats || active.size() > 0) begin
        connection choices[$];
        bit sides[$];
        if (beat < target_beats) while (active.size() < active_target) active.push_back(open_connection());
        foreach (active[i]) begin
          if (beat >= target_beats) active[i].client_segments_left = 0;
          for (int side = 0; side < 2; side++) begin
            if (can_send(active[i], side[0]) && spacing_ok(side ? active[i].server : active[i].client)) begin
              choices.push_back(active[i]);
              sides.push_back(side[0]);
            end
          end
        end
        if (choices.size() == 0) begin
          segment spacer = new(0, 0, 0);
          spacers++;
          emit(spacer);
        end else begin
          int pick = $urandom_range(choices.size() - 1);
          void'(fill(choices[pick], sides[pick]));
        end
        foreach (active[i]) begin
          if (active[i].client.ended && active[i].server.ended) begin
            active.delete(i);
            break;
          end
        end
      end
    endfunction
  endclass

endpackage
