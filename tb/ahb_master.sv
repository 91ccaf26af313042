// AHB-Lite master

module ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;


  int timeout_cycles = 64;
  int timeouts = 0;
  bit busy = 0;
  longint cycle = 0;
  longint data_phase_cycle = 0;
  realtime data_phase_time = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // One single transfer; the address phase is driven at the falling edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, input logic [2:0] size = 3'd2,
                          input bit from_edge = 0);
    int waited = 0;
    busy = 1;
    if (!from_edge) @(negedge clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    // Wait for the address phase to be taken
    do begin
      @(posedge clk);
      waited++;
    end while (!hreadyout && rst_n && waited < timeout_cycles);
    data_phase_cycle = cycle;
    data_phase_time = $realtime;
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;

    // Wait for the data phase to end
    do begin
      @(posedge clk);
      waited++;
    end while (!hreadyout && rst_n && waited < timeout_cycles);
    read_data = hrdata;
    error = hresp;
    if (!rst_n) begin
      hsel = 1'b0;
      htrans = 2'b00;
      error = 1;
    end
    if (waited >= timeout_cycles) begin
      timeouts++;
      $display("ERROR: AHB access to 0x%04h did not end within %0d cycles", address, timeout_cycles);
      error = 1;
    end
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1, address, data, unused, error);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, '0, data, error);
  endtask

endmodule
