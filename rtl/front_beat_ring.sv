// Recent beats for the dispatcher

module front_beat_ring (
  input  logic          clk,

  // Beat write
  input  logic          write_valid,
  input  logic [2:0]    write_index,
  input  logic [511:0]  write_data,

  // Two consecutive entries from read_index
  input  logic [2:0]    read_index,
  output logic [1023:0] window
);

  logic [511:0] even_entry [4];
  logic [511:0] odd_entry [4];
  logic [1:0]   pair;
  logic [511:0] even_first;
  logic [511:0] odd_first;
  logic [511:0] even_second;

  // Even and odd entries in separate banks
  always_ff @(posedge clk) begin
    if (write_valid && !write_index[0]) begin
      even_entry[write_index[2:1]] <= write_data;
    end
    if (write_valid && write_index[0]) begin
      odd_entry[write_index[2:1]] <= write_data;
    end
  end

  // Read one entry from each bank, then order them
  assign pair = read_index[2:1];
  assign even_first = even_entry[pair];
  assign odd_first = odd_entry[pair];
  assign even_second = even_entry[pair + 2'd1];

  assign window[511:0] = read_index[0] ? odd_first : even_first;
  assign window[1023:512] = read_index[0] ? even_second : odd_first;

endmodule
