// Recent beats for the dispatcher

module front_beat_ring (
  input  logic          clk,

  // Beat write
  input  logic          write_valid,
  input  logic [2:0]    write_index,
  input  logic [511:0]  write_data,

  // Four consecutive entries, from the one before read_index up
  input  logic [2:0]    read_index,
  output logic [2047:0] entries
);

  logic [511:0] even_entry [4];
  logic [511:0] odd_entry [4];
  logic [1:0]   pair;
  logic [1:0]   odd_pair;
  logic [511:0] even_low;
  logic [511:0] even_high;
  logic [511:0] odd_low;
  logic [511:0] odd_high;

  // Even and odd entries in separate banks
  always_ff @(posedge clk) begin
    if (write_valid && !write_index[0]) begin
      even_entry[write_index[2:1]] <= write_data;
    end
    if (write_valid && write_index[0]) begin
      odd_entry[write_index[2:1]] <= write_data;
    end
  end

  // Read two entries from each bank, then order them
  assign pair = read_index[2:1];
  assign odd_pair = pair - {1'b0, ~read_index[0]};
  assign even_low = even_entry[pair];
  assign even_high = even_entry[pair + 2'd1];
  assign odd_low = odd_entry[odd_pair];
  assign odd_high = odd_entry[odd_pair + 2'd1];

  assign entries = read_index[0] ? {odd_high, even_high, odd_low, even_low}
                                 : {even_high, odd_high, even_low, odd_low};

endmodule
