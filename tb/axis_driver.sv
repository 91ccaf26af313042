// AXI4-Stream segment driver

module axis_driver (
  input  logic         clk,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic [15:0]  tuser,
  output logic         tvalid,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;


  import smb_message_pkg::*;

  segment queue[$];
  segment current;
  int position = 0;
  int gap = 0;
  bit started = 0;
  bit taken = 0;
  bit fill_markers = 0;
  int marker_flow = 0;
  longint beats_offered = 0;
  int header_spacing = 1;
  longint cycle = 0;
  longint last_header_cycle = -1000;
  bit header_offered = 0;
  longint pace_cycles = 0;
  int beat_gap_most = 0;
  int beat_gap = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
    tvalid = 1'b0;
  end

  // Sample the handshake at the rising edge
  always @(posedge clk) begin
    cycle++;
    taken <= tvalid && tready;
    if (tvalid && tready && header_offered) last_header_cycle = cycle;
  end

  // Drive the next beat at the falling edge
  always @(negedge clk) begin
    if (!tvalid || taken) load_next();
  end

  function automatic bit idle();
    return queue.size() == 0 && (current == null || (started && position >= current.data.size())) &&
           (!tvalid || taken);
  endfunction

  task automatic load_next();
    int count;
    if (current == null || (started && position >= current.data.size())) begin
      current = null;
      if (queue.size() == 0) begin
        header_offered = 0;
        if (fill_markers) begin
          tuser = 16'(marker_flow);
          tkeep = '0;
          tdata = '0;
          tlast = 1'b1;
          tvalid = 1'b1;
        end else begin
          tvalid = 1'b0;
        end
        return;
      end
      current = queue.pop_front();
      position = 0;
      started = 0;
      gap = current.gap_before;
    end
    if (gap > 0) begin
      gap--;
      tvalid = 1'b0;
      header_offered = 0;
      return;
    end

    // Leave idle cycles between the beats of a segment
    if (started && beat_gap > 0) begin
      beat_gap--;
      tvalid = 1'b0;
      header_offered = 0;
      return;
    end

    // Hold a beat with an element start until the header spacing has passed
    header_offered = current.has_header(position / 64);
    if (header_offered && cycle + 1 - last_header_cycle < header_spacing) begin
      tvalid = 1'b0;
      header_offered = 0;
      pace_cycles++;
      return;
    end

    // Cut the next 64 bytes of the segment
    count = current.data.size() - position;
    if (count > 64) count = 64;
    tdata = '0;
    for (int i = 0; i < count; i++) tdata[8*i +: 8] = current.data[position + i];
    tkeep = count == 64 ? {64{1'b1}} : (64'(1) << count) - 64'(1);
    tlast = position + 64 >= current.data.size();
    tuser = {4'b0000, current.end_flag, current.start_flag, 10'(current.flow)};
    tvalid = 1'b1;
    position += 64;
    started = 1;
    if (!tlast && beat_gap_most > 0) beat_gap = $urandom_range(beat_gap_most);
    beats_offered++;
  endtask

  // Drop everything queued, leaving an offered beat in place
  function automatic void clear_queue();
    queue.delete();
  endfunction

endmodule
