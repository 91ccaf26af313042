// Recent beats for the dispatcher

module front_beat_ring (
  input  logic          clk,

  // Beat write
  input  logic          write_valid,
  input  logic [2:0]    write_index,
  input  logic [511:0]  write_data,

  // Four consecutive entries, each by its own registered position
  input  logic [2:0]    read_position [4],
  output logic [2047:0] entries
);

  logic [511:0] entry [8];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_index] <= write_data;
    end
  end

  // Each output has its own copy of the position, so no select drives more than one beat's width
  for (genvar k = 0; k < 4; k++) begin : g_read
    assign entries[512*k +: 512] = entry[read_position[k]];
  end

endmodule
