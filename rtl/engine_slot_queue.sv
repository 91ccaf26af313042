// Engine slot queue

module engine_slot_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  logic [1:0] push_slot,
  input  logic       pop,
  output logic       empty,
  output logic [1:0] head_slot
);

  logic [1:0] entry [4];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;

  assign empty = (count == 3'd0);
  assign head_slot = entry[read_pointer];

  // Store pushed slots
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_slot;
    end
  end

  // Move pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
