// Record writer model

module record_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rec_data,
  input  logic         rec_valid,
  output logic         rec_ready
);

  timeunit 1ns;
  timeprecision 1ps;


  import smb_model_pkg::*;

  smb_model model;
  longint cycle = 0;
  int ready_percent = 100;
  bit hold_low = 0;
  bit hold_after_first = 0;
  bit forbid_offers = 0;
  bit powered = 0;
  bit have_first = 0;
  bit [255:0] first_beat = 0;
  longint first_cycle = 0;
  bit waiting = 0;
  bit [255:0] waiting_data = 0;
  int beats_taken = 0;
  int records_taken = 0;
  int second_dropped = 0;
  int first_dropped = 0;
  int protocol_errors = 0;
  realtime forbidden_offer_time = -1;

  initial rec_ready = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  // Choose ready for the next cycle
  always @(negedge clk) begin
    if (hold_low || (hold_after_first && have_first)) rec_ready = 1'b0;
    else if (ready_percent >= 100) rec_ready = 1'b1;
    else rec_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    // Check that an offered beat holds until taken
    if (waiting && rst_n && powered) begin
      if (!rec_valid) begin
        protocol_errors++;
        $display("ERROR: rec_valid fell before rec_ready took the beat (cycle %0d)", cycle);
      end else if (rec_data != waiting_data) begin
        protocol_errors++;
        $display("ERROR: rec_data changed while waiting for rec_ready (cycle %0d)", cycle);
      end
    end
    // The second beat of a record whose first beat was taken may still follow
    if (rec_valid && forbid_offers && !waiting && !(have_first && !rec_data[255]) && forbidden_offer_time < 0)
      forbidden_offer_time = $realtime;
    waiting = rec_valid && !rec_ready;
    waiting_data = rec_data;

    // Parse taken beats into records. Until the first reset has taken effect the block's registers hold their
    // power-up values, so beats offered then carry nothing and are dropped.
    if (rec_valid && rec_ready && powered) begin
      beats_taken++;
      if (rec_data[255]) begin
        if (have_first) first_dropped++;
        have_first = 1;
        first_beat = rec_data;
        first_cycle = cycle;
      end else if (have_first) begin
        have_first = 0;
        records_taken++;
        if (model != null) model.receive(first_beat, rec_data, first_cycle);
      end else begin
        second_dropped++;
      end
    end
  end

endmodule
