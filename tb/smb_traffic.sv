// SMB2 traffic generator

package smb_traffic_pkg;

  import smb_message_pkg::*;

  localparam int SEGMENT_BYTES = 1448;
  localparam int RIPE_BEATS = 100;
  localparam int HOLD_BEATS = 500;

  // Segment sizes at which the specification holds the ingress rate
  localparam int SEGMENT_LEAST = 384;
  localparam int SEGMENT_MOST = 9000;

  // Shortest segment spacing of a 400GbE port, in hundredths of a core cycle
  localparam int LINE_SEGMENT_INTERVAL = 237;

  // Size mix of the workload: short segments, the Ethernet MSS with and without TCP timestamps, and jumbo
  localparam int SHORT_MOST = 127;
  localparam int MSS_LEAST = 1448;
  localparam int MSS_MOST = 1460;
  localparam int SIZE_BINS[6] = '{1, 128, 384, 1448, 1461, 9000};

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
    int operations[$];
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

  // Bytes of one direction that are written but not yet sent
  class flow_stream;
    byte_queue pending;
    int element_starts[$];
    int request_ends[$];
    request_info requests_ending[$];
    int file_ends[$];
    file_info files_ending[$];
    int segment_bytes = 0;
    longint held_since = 0;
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
    int files_left = 0;
    int creates_outstanding = 0;
    longint next_request_beat = 0;
  endclass

  // Sustained traffic of many connections. Each client works through its files at its own pace and
  // each server answers what has ripened, and only then is each stream cut into segments of drawn
  // sizes, so the message mix does not depend on the segment sizes.
  class workload_generator;
    int active_target = 8;
    int header_spacing = 2;
    longint target_beats = 6000;
    int segment_least = SEGMENT_LEAST;
    int segment_most = SEGMENT_MOST;
    int short_percent = 0;
    int mss_percent = 0;
    int jumbo_percent = 0;
    int segment_interval = 0;
    int arrival = -100;
    int rate_cycles = 0;
    int files_open_most = 12;
    int files_least = 7;
    int files_most = 13;
    int operations_least = 1;
    int operations_most = 5;
    int read_percent = 20;
    int write_percent = 8;
    int credits = 32;
    int request_gap_least = 2;
    int request_gap_most = 8;
    longint beat = 0;
    longint last_header_beat = -10;
    int spacers = 0;
    int connections = 0;
    int segments = 0;
    int short_segments = 0;
    int messages = 0;
    int names = 0;
    bit used[512];
    int first_connection = 0;
    int last_connection = 511;
    connection active[$];
    segment output_queue[$];
    int size_counts[int];

    // With no mix set every size is drawn evenly, and no extra draw changes the other runs' traffic
    function int draw_segment_bytes();
      int choice;
      if (short_percent + mss_percent + jumbo_percent == 0) return $urandom_range(segment_most, segment_least);
      choice = $urandom_range(99);
      if (choice < short_percent) return $urandom_range(SHORT_MOST, segment_least);
      choice -= short_percent;
      if (choice < mss_percent) return $urandom_range(MSS_MOST, MSS_LEAST);
      choice -= mss_percent;
      if (choice < jumbo_percent) return segment_most;
      return $urandom_range(segment_most - 1, SHORT_MOST + 1);
    endfunction

    // Hold a segment back to the port's segment rate. Arrivals are kept in hundredths of a cycle, and a
    // segment that starts at a beat may have arrived up to one cycle before it.
    function void hold_rate(segment s);
      int start;
      if (segment_interval == 0) return;
      start = 100 * int'(beat);
      if (arrival < start - 99) arrival = start - 99;
      if (arrival > start) begin
        s.gap_before = (arrival - start + 99) / 100;
        beat += s.gap_before;
        rate_cycles += s.gap_before;
      end
      arrival += segment_interval;
    endfunction

    function connection open_connection();
      connection c = new();
      int number;
      do number = $urandom_range(last_connection, first_connection);
      while (used[number]);
      used[number] = 1;
      connections++;
      c.number = number;
      c.next_message_id = {32'h0, $urandom()} & 64'h0000_0000_00FF_FFFF;
      c.files_left = $urandom_range(files_most, files_least);
      c.next_request_beat = beat;
      c.client.segment_bytes = draw_segment_bytes();
      c.server.segment_bytes = draw_segment_bytes();

      // Mark the connection start on the response direction
      begin
        segment marker = new(2 * number + 1, 1, 0);
        c.server.started = 1;
        hold_rate(marker);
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
      if (base == 0) stream.held_since = beat;
      foreach (starts[i]) stream.element_starts.push_back(base + starts[i]);
      append(stream.pending, bytes);
      messages++;
    endfunction

    function int message_size();
      return $urandom_range(300, 124);
    endfunction

    // Pad elements so that headers in one stream are at least the header spacing apart
    function void widen(smb_element elements[$]);
      int least = 64 * header_spacing;
      foreach (elements[i]) begin
        int want = i + 1 < elements.size() ? least : least - 4;
        if (elements[i].total_size() < want) elements[i].size = want;
      end
    endfunction

    function void write(flow_stream stream, smb_element elements[$]);
      int starts[$];
      int position = 4;
      widen(elements);
      foreach (elements[i]) begin
        starts.push_back(position);
        position += (i + 1 < elements.size()) ? (elements[i].total_size() + 7) / 8 * 8 : elements[i].total_size();
      end
      add_message(stream, message(elements), starts);
    endfunction

    // Draw the requests that a new file gets between its CREATE and its CLOSE
    function void plan_file(file_info file);
      int count = $urandom_range(operations_most, operations_least);
      repeat (count) begin
        int choice = $urandom_range(99);
        if (choice < read_percent) file.operations.push_back(COMMAND_READ);
        else if (choice < read_percent + write_percent) file.operations.push_back(COMMAND_WRITE);
        else file.operations.push_back(COMMAND_QUERY_INFO);
      end
    endfunction

    // Write the client's next request; returns 0 when it must wait for a response
    function bit next_request(connection c);
      smb_element elements[$];
      request_info request = new();
      file_info ready[$];
      foreach (c.files[i]) if (!c.files[i].closing && c.files[i].ready_beat <= beat) ready.push_back(c.files[i]);

      // Stay within the connection's credits, counting the QUERY_INFO that follows a CREATE
      if (c.outstanding.size() + 2 > credits) return 0;

      if (c.files_left > 0 && c.files.size() + c.creates_outstanding < files_open_most &&
          (ready.size() == 0 || $urandom_range(3) == 0)) begin
        request.command = COMMAND_CREATE;
        c.files_left--;
        c.creates_outstanding++;
        if ($urandom_range(99) < 8) begin
          // Compound CREATE, READ and CLOSE
          request.compound_create = 1;
          for (int i = 0; i < 3; i++) request.message_ids[i] = c.next_message_id++;
          elements.push_back(create_request(request.message_ids[0], random_name(names++), 128));
          elements[0].size = (elements[0].total_size() + 7) / 8 * 8;
          elements.push_back(read_request(request.message_ids[1], FILE_ID_COMPOUND, 4096, 0, 128));
          elements[1].related = 1;
          elements.push_back(close_request(request.message_ids[2], FILE_ID_COMPOUND, 124));
          elements[2].related = 1;
        end else begin
          request.message_ids[0] = c.next_message_id++;
          elements.push_back(create_request(request.message_ids[0], random_name(names++), message_size() - 4));
        end
      end else if (ready.size() > 0) begin
        file_info file = ready[$urandom_range(ready.size() - 1)];
        request.file = file;
        request.message_ids[0] = c.next_message_id++;
        if (file.operations.size() == 0) begin
          request.command = COMMAND_CLOSE;
          file.closing = 1;
          elements.push_back(close_request(request.message_ids[0], file.file_id, message_size() - 4));
        end else begin
          request.command = file.operations.pop_front();
          file.busy++;
          case (request.command)
            COMMAND_READ: elements.push_back(read_request(request.message_ids[0], file.file_id,
                                                          1024 * $urandom_range(64, 1),
                                                          64'(4096) * $urandom_range(100000), message_size() - 4));
            COMMAND_WRITE: begin
              elements.push_back(write_request(request.message_ids[0], file.file_id, $urandom_range(180, 8),
                                               64'(512) * $urandom_range(100000)));
              if (elements[0].total_size() < 124) elements[0].size = 124;
            end
            default: elements.push_back(other_element(COMMAND_QUERY_INFO, 0, request.message_ids[0],
                                                      message_size() - 4));
          endcase
        end
      end else begin
        return 0;
      end

      write(c.client, elements);
      c.client.request_ends.push_back(c.client.pending.size());
      c.client.requests_ending.push_back(request);
      c.outstanding.push_back(request);

      // Keep CREATE requests of one client apart, so that a parked path slot is ready for each
      if (request.command == COMMAND_CREATE && !request.compound_create) begin
        elements.delete();
        request = new();
        request.command = COMMAND_QUERY_INFO;
        request.message_ids[0] = c.next_message_id++;
        elements.push_back(other_element(COMMAND_QUERY_INFO, 0, request.message_ids[0], message_size() - 4));
        write(c.client, elements);
        c.client.request_ends.push_back(c.client.pending.size());
        c.client.requests_ending.push_back(request);
        c.outstanding.push_back(request);
      end
      return 1;
    endfunction

    // Answer one ripe request; returns 0 when none is ripe. A CLOSE waits for the other answers on its file.
    function bit next_response(connection c);
      request_info ripe[$];
      request_info request;
      smb_element elements[$];
      file_info new_file;
      foreach (c.outstanding[i]) begin
        request_info waiting = c.outstanding[i];
        if (waiting.ripe_beat <= beat && !(waiting.command == COMMAND_CLOSE && waiting.file.busy > 0))
          ripe.push_back(waiting);
      end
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
              plan_file(new_file);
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
            if (request.file != null) request.file.busy--;
          end
        endcase
      end
      if (!(request.command == COMMAND_READ && request.interim_sent && elements[0].status == STATUS_PENDING)) begin
        foreach (c.outstanding[i]) if (c.outstanding[i] == request) begin
          c.outstanding.delete(i);
          break;
        end
      end

      write(c.server, elements);
      if (new_file != null) begin
        c.server.file_ends.push_back(c.server.pending.size());
        c.server.files_ending.push_back(new_file);
      end
      return 1;
    endfunction

    // Write requests at the client's pace while its next segment has room
    function void write_requests(connection c);
      while (c.next_request_beat <= beat && c.client.pending.size() < c.client.segment_bytes) begin
        if (!next_request(c)) begin
          c.next_request_beat = beat;
          break;
        end
        c.next_request_beat += $urandom_range(request_gap_most, request_gap_least);
      end
    endfunction

    // Write every ripe answer while the server's next segment has room
    function void write_responses(connection c);
      while (c.server.pending.size() < c.server.segment_bytes) begin
        if (!next_response(c)) break;
      end
    endfunction

    // A side is finished once it will write nothing more
    function bit finished(connection c, bit server);
      if (server) return c.client.ended && c.outstanding.size() == 0;
      return c.files_left == 0 && c.files.size() == 0 && c.creates_outstanding == 0;
    endfunction

    function bit can_send(connection c, bit server);
      flow_stream stream = server ? c.server : c.client;
      if (stream.ended) return 0;
      return stream.pending.size() > 0 || finished(c, server);
    endfunction

    // Cut the next segment of a stream, at most its drawn size
    function void send(connection c, bit server);
      flow_stream stream = server ? c.server : c.client;
      bit first_segment = 1;
      segment s;
      longint first_beat;
      int take = stream.pending.size();
      longint last_beat;

      // Pass the flag as a plain variable: an expression in a constructor argument is not masked
      if (stream.started) first_segment = 0;
      s = new(2 * c.number + server, first_segment, 0);
      stream.started = 1;
      hold_rate(s);
      first_beat = beat;

      // Take the drawn size, or all that is written when that is less. Never leave less than the
      // least size behind, because that rest may have to go out alone.
      if (take > stream.segment_bytes) begin
        take = stream.segment_bytes;
        if (stream.pending.size() - take < segment_least) begin
          if (stream.pending.size() <= segment_most) take = stream.pending.size();
          else take = stream.pending.size() - segment_least;
        end
      end else if (take < stream.segment_bytes && take > 0) begin
        short_segments++;
      end
      for (int i = 0; i < take; i++) s.data.push_back(stream.pending.pop_front());
      while (stream.element_starts.size() > 0 && stream.element_starts[0] < take) begin
        last_header_beat = first_beat + stream.element_starts[0] / 64;
        void'(stream.element_starts.pop_front());
      end
      foreach (stream.element_starts[i]) stream.element_starts[i] -= take;
      if (take > 0) begin
        count_size(take);
        stream.segment_bytes = draw_segment_bytes();
        stream.held_since = beat;
      end

      // Requests and files whose last byte went out become usable later
      last_beat = first_beat + s.beats();
      while (stream.request_ends.size() > 0 && stream.request_ends[0] <= take) begin
        stream.requests_ending.pop_front().ripe_beat = last_beat + RIPE_BEATS;
        void'(stream.request_ends.pop_front());
      end
      foreach (stream.request_ends[i]) stream.request_ends[i] -= take;
      while (stream.file_ends.size() > 0 && stream.file_ends[0] <= take) begin
        stream.files_ending.pop_front().ready_beat = last_beat + RIPE_BEATS;
        void'(stream.file_ends.pop_front());
      end
      foreach (stream.file_ends[i]) stream.file_ends[i] -= take;

      // Close a side once nothing is left to send on it
      if (stream.pending.size() == 0 && finished(c, server)) begin
        s.end_flag = 1;
        stream.ended = 1;
      end
      emit(s);
    endfunction

    // Check the header spacing rule for a stream's next segment
    function bit spacing_ok(flow_stream stream);
      return beat + header_offset(stream) / 64 >= last_header_beat + header_spacing;
    endfunction

    // Segment sizes in the bins of the mix
    function void count_size(int bytes);
      int bin = 0;
      while (bin + 1 < $size(SIZE_BINS) && bytes >= SIZE_BINS[bin + 1]) bin++;
      size_counts[bin]++;
    endfunction

    function string size_histogram();
      string text = "";
      foreach (SIZE_BINS[bin]) begin
        int last = bin + 1 < $size(SIZE_BINS) ? SIZE_BINS[bin + 1] - 1 : SEGMENT_MOST;
        int count = size_counts.exists(bin) ? size_counts[bin] : 0;
        text = {text, $sformatf(" %0d-%0d:%0d", SIZE_BINS[bin], last, count)};
      end
      return text;
    endfunction

    // A stream sends its drawn size once it holds that much, and what it holds once that has waited
    // HOLD_BEATS or the run winds down. The drawn size alone would starve a stream that waits for its
    // own answers.
    function bit due(flow_stream stream);
      if (beat >= target_beats) return 1;
      return stream.pending.size() >= stream.segment_bytes || beat - stream.held_since >= HOLD_BEATS;
    endfunction

    // Build segments until target_beats, then wind every connection down. When no stream is due, the
    // one chosen sends what it holds rather than leave the port idle.
    function void run();
      while (beat < target_beats || active.size() > 0) begin
        connection choices[$];
        bit sides[$];
        connection shorter[$];
        bit shorter_sides[$];
        if (beat < target_beats) while (active.size() < active_target) active.push_back(open_connection());

        // Write what each side can
        foreach (active[i]) begin
          if (beat >= target_beats) begin
            active[i].files_left = 0;
            foreach (active[i].files[j]) active[i].files[j].operations.delete();
          end
          write_requests(active[i]);
          write_responses(active[i]);
        end

        // Pick a stream to send
        foreach (active[i]) begin
          for (int side = 0; side < 2; side++) begin
            flow_stream stream = side ? active[i].server : active[i].client;
            if (can_send(active[i], side[0]) && spacing_ok(stream)) begin
              if (due(stream)) begin
                choices.push_back(active[i]);
                sides.push_back(side[0]);
              end else begin
                shorter.push_back(active[i]);
                shorter_sides.push_back(side[0]);
              end
            end
          end
        end
        if (choices.size() == 0) begin
          choices = shorter;
          sides = shorter_sides;
        end
        if (choices.size() == 0) begin
          segment spacer = new(0, 0, 0);
          spacers++;
          hold_rate(spacer);
          emit(spacer);
        end else begin
          int pick = $urandom_range(choices.size() - 1);
          send(choices[pick], sides[pick]);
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
