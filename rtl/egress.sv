// Record egress buffer

module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_reset_n,
  input  logic         hold,

  input  logic         record_valid,
  input  logic [255:0] record_data,
  input  logic         record_first,
  output logic         record_space,

  output logic [255:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,

  output logic         egress_idle,
  output logic         count_record,

  input  logic         bist_sel,
  input  logic         bist_rd_en,
  input  logic         bist_wr_en,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic [3:0]   bist_fail
);

  localparam int DEPTH = 64;
  localparam int STAGE_ENTRIES = 4;

  // Pairing decides on record_space up to five operations ahead of the beats
  // it sends, so the flag reserves ten beats rather than the two of one record.
  localparam int RECORD_RESERVE = 10;

  logic [255:0] beat;
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   stored_q;
  logic [6:0]   stored_next;
  logic [1:0]   reading_q;
  logic [1:0]   in_flight;
  logic [255:0] read_data;
  logic [255:0] stage_q [STAGE_ENTRIES];
  logic [255:0] stage_stay [STAGE_ENTRIES];
  logic [255:0] stage_shift [STAGE_ENTRIES];
  logic [2:0]   stage_count_q;
  logic [2:0]   stage_count_next;
  logic         out_valid_q;
  logic         space_q;
  logic         pop;
  logic         bypass;
  logic         write;
  logic         read;
  logic         land;
  logic         push;
  logic [255:0] push_data;
  logic         queue_empty_q;
  logic         open_q;
  logic         flush;
  logic         head_first;
  logic [2:0]   count_if_pop;
  logic [2:0]   count_if_stay;

  assign beat = {record_first, record_data[254:0]};

  // Empty the buffer while BIST holds the block
  // A record whose first beat has been offered is finished first, so the
  // buffer runs on while a beat is on the port or a record is half taken.
  // Once the second beat is taken, or no record was started, every other
  // beat is dropped.
  assign head_first = stage_q[0][255];
  assign flush = hold && !out_valid_q && !open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
    end else if (pop) begin
      open_q <= head_first;
    end
  end

  // Route each beat past the buffer when nothing is queued
  assign in_flight = 2'(reading_q[0]) + 2'(reading_q[1]);
  assign pop = out_valid_q && rec_ready;
  assign bypass = record_valid && !flush && queue_empty_q && (stage_count_q != 3'(STAGE_ENTRIES));
  assign write = record_valid && !flush && !bypass;

  // Read ahead while the output stage has room for the data
  // The stage has one entry more than the two reads in flight and the beat on
  // the port need, so the read is decided from registers alone and rec_ready
  // stays off the SRAM read enable.
  assign read = !flush && (stored_q != 7'd0) && ((stage_count_q + 3'(in_flight)) < 3'(STAGE_ENTRIES));
  assign land = reading_q[1] && !flush;
  assign push = land || bypass;
  assign push_data = land ? read_data : beat;

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      stored_q <= 7'd0;
      reading_q <= 2'd0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      stored_q <= stored_next;
      reading_q <= {reading_q[0], read};
    end
  end

  assign stored_next = stored_q + 7'(write) - 7'(read);

  // Note an empty buffer a cycle ahead, to keep the bypass decision short
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_empty_q <= 1'b1;
    end else begin
      queue_empty_q <= (stored_next == 7'd0) && !reading_q[0] && !read;
    end
  end

  // Advance the output stage
  // Under BIST the stage empties as the second beat of the last record leaves.
  assign count_if_pop = (hold && !head_first) ? 3'd0 : (stage_count_q - 3'd1 + 3'(push));
  assign count_if_stay = stage_count_q + 3'(push);
  assign stage_count_next = pop ? count_if_pop : count_if_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q <= 3'd0;
      out_valid_q <= 1'b0;
    end else begin
      stage_count_q <= stage_count_next;
      out_valid_q <= stage_count_next != 3'd0;
    end
  end

  // Build each entry's next value for a pop and for no pop from registers
  // alone, so that rec_ready steers only the last multiplexer before the flops.
  always_comb begin
    for (int entry = 0; entry < STAGE_ENTRIES; entry++) begin
      stage_stay[entry] = (push && (stage_count_q == 3'(entry))) ? push_data : stage_q[entry];
      if (push && (stage_count_q == 3'(entry + 1))) begin
        stage_shift[entry] = push_data;
      end else if (entry < STAGE_ENTRIES - 1) begin
        stage_shift[entry] = stage_q[entry + 1];
      end else begin
        stage_shift[entry] = stage_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STAGE_ENTRIES; entry++) begin
      stage_q[entry] <= pop ? stage_shift[entry] : stage_stay[entry];
    end
  end

  // Drive the record port
  // port_reset_n is a register of its own beside this port. It falls on the
  // edge where the core enters reset, a cycle before out_valid_q is cleared.
  assign rec_data = stage_q[0];
  assign rec_valid = out_valid_q && port_reset_n;

  // Tell pairing whether a record can start
  // The count leaves out this cycle's read, which follows rec_ready, to keep
  // the port input off this path. The flag can fall a beat early, never late.
  always_ff @(posedge clk) begin
    if (rst) begin
      space_q <= 1'b0;
    end else begin
      space_q <= (stored_q + 7'(write)) <= 7'(DEPTH - RECORD_RESERVE);
    end
  end

  assign record_space = space_q;

  // Count each record as its first beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      count_record <= 1'b0;
    end else begin
      count_record <= rec_valid && rec_ready && head_first;
    end
  end

  assign egress_idle = (stored_q == 7'd0) && (reading_q == 2'd0) && (stage_count_q == 3'd0) && !record_valid;

  // Record buffer, 64 bits per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ram_2p_64x64 u_buffer (
      .clk         (clk),
      .rd_en       (read),
      .rd_addr     (read_pointer_q),
      .rd_data     (read_data[64 * bank +: 64]),
      .wr_en       (write),
      .wr_addr     (write_pointer_q),
      .wr_data     (beat[64 * bank +: 64]),
      .wr_mask     ({64{1'b1}}),
      .bist_sel    (bist_sel),
      .bist_rd_en  (bist_rd_en),
      .bist_wr_en  (bist_wr_en),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[bank])
    );
  end

endmodule
