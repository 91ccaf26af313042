// SMB2 message builder

package smb_message_pkg;

  typedef byte unsigned byte_queue[$];

  localparam int COMMAND_CREATE = 5;
  localparam int COMMAND_CLOSE = 6;
  localparam int COMMAND_READ = 8;
  localparam int COMMAND_WRITE = 9;
  localparam int COMMAND_ECHO = 13;
  localparam int COMMAND_QUERY_INFO = 16;

  localparam bit [31:0] STATUS_SUCCESS = 32'h0000_0000;
  localparam bit [31:0] STATUS_PENDING = 32'h0000_0103;
  localparam bit [31:0] STATUS_NOT_FOUND = 32'hC000_0034;

  localparam bit [31:0] FLAG_RESPONSE = 32'h0000_0001;
  localparam bit [31:0] FLAG_ASYNC = 32'h0000_0002;
  localparam bit [31:0] FLAG_RELATED = 32'h0000_0004;

  localparam bit [127:0] FILE_ID_COMPOUND = {128{1'b1}};

  // Write a little-endian field, growing the buffer as needed
  function automatic void put_le(ref byte_queue data, input int offset, input int count,
                                 input logic [127:0] value);
    while (data.size() < offset + count) data.push_back(8'h00);
    for (int i = 0; i < count; i++) data[offset + i] = value[8*i +: 8];
  endfunction

  function automatic void append(ref byte_queue data, input byte_queue more);
    foreach (more[i]) data.push_back(more[i]);
  endfunction

  // Encode an ASCII name as UTF-16LE
  function automatic byte_queue utf16(input string name);
    byte_queue result;
    for (int i = 0; i < name.len(); i++) begin
      result.push_back(name[i]);
      result.push_back(8'h00);
    end
    return result;
  endfunction

  // One element of an SMB2 message or compound
  class smb_element;
    int command = 0;
    bit response = 0;
    bit related = 0;
    bit async_header = 0;
    bit [31:0] status = 0;
    bit [63:0] message_id = 0;
    bit [63:0] async_id = 0;
    bit [63:0] session_id = 64'h0000_4400_0000_0021;
    bit [127:0] file_id = 0;
    bit [31:0] length = 0;
    bit [63:0] offset = 0;
    byte_queue name;
    int data_length = 0;
    int size = 0;

    function int natural_size();
      bit error_body = response && status != STATUS_SUCCESS;
      if (error_body) return 73;
      case (command)
        COMMAND_CREATE: return response ? 152 : 120 + name.size();
        COMMAND_CLOSE: return response ? 124 : 88;
        COMMAND_READ: return response ? 80 + data_length : 113;
        COMMAND_WRITE: return response ? 80 : 112 + data_length;
        COMMAND_QUERY_INFO: return response ? 72 + data_length : 104;
        default: return 68;
      endcase
    endfunction

    function int total_size();
      int natural = natural_size();
      return size > natural ? size : natural;
    endfunction

    // Build the header and body, padded to total_size()
    function byte_queue build(int next_command);
      byte_queue data;
      bit [31:0] flags = 0;
      bit error_body = response && status != STATUS_SUCCESS;
      if (response) flags |= FLAG_RESPONSE;
      if (async_header) flags |= FLAG_ASYNC;
      if (related) flags |= FLAG_RELATED;

      // Fill the 64-byte header
      put_le(data, 0, 4, 32'h424D_53FE);
      put_le(data, 4, 2, 64);
      put_le(data, 6, 2, 1);
      put_le(data, 8, 4, status);
      put_le(data, 12, 2, command);
      put_le(data, 14, 2, response ? 32 : 1);
      put_le(data, 16, 4, flags);
      put_le(data, 20, 4, next_command);
      put_le(data, 24, 8, message_id);
      if (async_header) begin
        put_le(data, 32, 8, async_id);
      end else begin
        put_le(data, 32, 4, 32'h0000_FEFF);
        put_le(data, 36, 4, 32'h0000_0005);
      end
      put_le(data, 40, 8, session_id);
      for (int i = 48; i < 64; i++) put_le(data, i, 1, message_id[7:0] ^ i[7:0]);

      // Fill the body
      if (error_body) begin
        put_le(data, 64, 2, 9);
        put_le(data, 72, 1, 0);
      end else begin
        case (command)
          COMMAND_CREATE: begin
            if (response) begin
              put_le(data, 64, 2, 89);
              put_le(data, 68, 4, 1);
              put_le(data, 72, 8, 64'h01D9_8765_4321_0000);
              put_le(data, 104, 8, 4096);
              put_le(data, 112, 8, 1000);
              put_le(data, 120, 4, 32'h20);
              put_le(data, 128, 16, file_id);
              put_le(data, 144, 8, 0);
            end else begin
              put_le(data, 64, 2, 57);
              put_le(data, 68, 4, 2);
              put_le(data, 88, 4, 32'h0012_0089);
              put_le(data, 92, 4, 32'h80);
              put_le(data, 96, 4, 7);
              put_le(data, 100, 4, 1);
              put_le(data, 104, 4, 32'h40);
              put_le(data, 108, 2, 120);
              put_le(data, 110, 2, name.size());
              put_le(data, 112, 8, 0);
              foreach (name[i]) put_le(data, 120 + i, 1, name[i]);
            end
          end
          COMMAND_CLOSE: begin
            if (response) begin
              put_le(data, 64, 2, 60);
              put_le(data, 68, 4, 0);
              put_le(data, 72, 8, 64'h01D9_8765_4321_0000);
              put_le(data, 123, 1, 0);
            end else begin
              put_le(data, 64, 2, 24);
              put_le(data, 72, 16, file_id);
            end
          end
          COMMAND_READ: begin
            if (response) begin
              put_le(data, 64, 2, 17);
              put_le(data, 66, 1, 80);
              put_le(data, 68, 4, data_length);
              for (int i = 0; i < data_length; i++) put_le(data, 80 + i, 1, 8'h41 + (i % 26));
            end else begin
              put_le(data, 64, 2, 49);
              put_le(data, 68, 4, length);
              put_le(data, 72, 8, offset);
              put_le(data, 80, 16, file_id);
              put_le(data, 96, 4, 1);
              put_le(data, 112, 1, 0);
            end
          end
          COMMAND_WRITE: begin
            if (response) begin
              put_le(data, 64, 2, 17);
              put_le(data, 68, 4, length);
              put_le(data, 79, 1, 0);
            end else begin
              put_le(data, 64, 2, 49);
              put_le(data, 66, 2, 112);
              put_le(data, 68, 4, length);
              put_le(data, 72, 8, offset);
              put_le(data, 80, 16, file_id);
              for (int i = 0; i < data_length; i++) put_le(data, 112 + i, 1, 8'h61 + (i % 26));
            end
          end
          COMMAND_QUERY_INFO: begin
            if (response) begin
              put_le(data, 64, 2, 9);
              put_le(data, 66, 2, 72);
              put_le(data, 68, 4, data_length);
              for (int i = 0; i < data_length; i++) put_le(data, 72 + i, 1, i[7:0]);
            end else begin
              put_le(data, 64, 2, 41);
              put_le(data, 66, 1, 1);
              put_le(data, 67, 1, 5);
              put_le(data, 68, 4, 4096);
              put_le(data, 88, 16, file_id);
            end
          end
          default: begin
            put_le(data, 64, 2, 4);
          end
        endcase
      end

      // Pad to the element size
      while (data.size() < total_size()) data.push_back(8'h00);
      return data;
    endfunction
  endclass

  // Chain elements into one compound (NextCommand at each 8-byte aligned boundary)
  function automatic byte_queue compound(input smb_element elements[$]);
    byte_queue result;
    foreach (elements[i]) begin
      int size = elements[i].total_size();
      if (i + 1 < elements.size()) begin
        size = (size + 7) / 8 * 8;
        elements[i].size = size;
        append(result, elements[i].build(size));
      end else begin
        append(result, elements[i].build(0));
      end
    end
    return result;
  endfunction

  // Wrap a payload in a NetBIOS session header
  function automatic byte_queue netbios(input byte_queue payload, input byte unsigned kind = 8'h00);
    byte_queue result;
    int unsigned length = payload.size();
    result.push_back(kind);
    result.push_back(length[23:16]);
    result.push_back(length[15:8]);
    result.push_back(length[7:0]);
    append(result, payload);
    return result;
  endfunction

  // Build a transform header message (FD encrypted, FC compressed)
  function automatic byte_queue transform(input byte unsigned marker, input int size);
    byte_queue result;
    result.push_back(marker);
    result.push_back("S");
    result.push_back("M");
    result.push_back("B");
    for (int i = 4; i < size; i++) result.push_back(8'(i * 37 + 11));
    return result;
  endfunction

  // One segment as the reassembly block sends it
  class segment;
    int flow = 0;
    bit start_flag = 0;
    bit end_flag = 0;
    byte_queue data;
    int gap_before = 0;
    int header_beats[$];

    function new(int flow_id = 0, bit start = 0, bit finish = 0);
      flow = flow_id;
      start_flag = start;
      end_flag = finish;
    endfunction

    function int beats();
      return data.size() == 0 ? 1 : (data.size() + 63) / 64;
    endfunction

    function bit has_header(int beat);
      foreach (header_beats[i]) if (header_beats[i] == beat) return 1;
      return 0;
    endfunction
  endclass

  // Element starts in one flow's byte stream, found ahead of the port to pace headers.
  // A bad NextCommand is taken as running to the message end, which can only add pacing.
  class header_finder;
    int state = 0;
    int count = 0;
    byte unsigned netbios[4];
    int unsigned message_left = 0;
    int unsigned element_position = 0;
    int unsigned element_length = 0;
    byte unsigned next_command[4];

    function void restart();
      state = 0;
      count = 0;
    endfunction

    // Take one byte; returns 1 when it is the first byte of an element, and with other_types
    // also when it starts the NetBIOS header of a message of another type
    function bit take(byte unsigned value, bit other_types = 0);
      bit start = 0;
      case (state)
        0: begin
          start = other_types && count == 0 && value != 8'h00;
          netbios[count] = value;
          count++;
          if (count == 4) begin
            count = 0;
            message_left = {netbios[1], netbios[2], netbios[3]};
            element_position = 0;
            element_length = message_left;
            if (message_left != 0) state = netbios[0] == 8'h00 ? 1 : 2;
          end
        end
        1: begin
          int unsigned next;
          start = element_position == 0;
          if (element_position >= 20 && element_position < 24) next_command[element_position - 20] = value;
          element_position++;
          message_left--;
          if (element_position == 24) begin
            next = {next_command[3], next_command[2], next_command[1], next_command[0]};
            if (next >= 64 && next % 8 == 0 && next <= element_length) element_length = next;
          end
          if (message_left == 0) begin
            state = 0;
          end else if (element_position == element_length) begin
            element_position = 0;
            element_length = message_left;
          end
        end
        default: begin
          message_left--;
          if (message_left == 0) state = 0;
        end
      endcase
      return start;
    endfunction
  endclass

endpackage
