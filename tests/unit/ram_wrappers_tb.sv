// RAM wrapper unit bench

`timescale 1ns / 1ps

module ram_wrappers_tb;

  localparam int OPERATIONS = 3000;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.3545 clk = ~clk;

  // Two-port wrapper signals
  logic        rf128_rd_en;
  logic [6:0]  rf128_rd_addr;
  logic [63:0] rf128_rd_data;
  logic        rf128_wr_en;
  logic [6:0]  rf128_wr_addr;
  logic [63:0] rf128_wr_data;
  logic [63:0] rf128_wr_mask;
  logic        rf128_bist_fail;

  logic        rf64_rd_en;
  logic [5:0]  rf64_rd_addr;
  logic [63:0] rf64_rd_data;
  logic        rf64_wr_en;
  logic [5:0]  rf64_wr_addr;
  logic [63:0] rf64_wr_data;
  logic [63:0] rf64_wr_mask;
  logic        rf64_bist_fail;

  // Single-port wrapper signals
  logic         sp128_en;
  logic         sp128_we;
  logic [7:0]   sp128_addr;
  logic [127:0] sp128_wr_data;
  logic [127:0] sp128_rd_data;
  logic         sp128_bist_fail;

  logic         sp256_en;
  logic         sp256_we;
  logic [7:0]   sp256_addr;
  logic [255:0] sp256_wr_data;
  logic [255:0] sp256_rd_data;
  logic         sp256_bist_fail;

  // Shared test bus
  logic       bist_sel = 1'b0;
  logic       bist_rd_en = 1'b0;
  logic       bist_wr_en = 1'b0;
  logic [7:0] bist_addr = 8'd0;
  logic       bist_data = 1'b0;
  logic       bist_cmp = 1'b0;
  logic       bist_expect = 1'b0;

  ram_2p_128x64 u_rf128 (
    .clk         (clk),
    .rd_en       (rf128_rd_en),
    .rd_addr     (rf128_rd_addr),
    .rd_data     (rf128_rd_data),
    .wr_en       (rf128_wr_en),
    .wr_addr     (rf128_wr_addr),
    .wr_data     (rf128_wr_data),
    .wr_mask     (rf128_wr_mask),
    .bist_sel    (bist_sel),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr[6:0]),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (rf128_bist_fail)
  );

  ram_2p_64x64 u_rf64 (
    .clk         (clk),
    .rd_en       (rf64_rd_en),
    .rd_addr     (rf64_rd_addr),
    .rd_data     (rf64_rd_data),
    .wr_en       (rf64_wr_en),
    .wr_addr     (rf64_wr_addr),
    .wr_data     (rf64_wr_data),
    .wr_mask     (rf64_wr_mask),
    .bist_sel    (bist_sel),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr[5:0]),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (rf64_bist_fail)
  );

  ram_1p_256x128 u_sp128 (
    .clk         (clk),
    .en          (sp128_en),
    .we          (sp128_we),
    .addr        (sp128_addr),
    .wr_data     (sp128_wr_data),
    .rd_data     (sp128_rd_data),
    .bist_sel    (bist_sel),
    .bist_en     (bist_rd_en | bist_wr_en),
    .bist_we     (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (sp128_bist_fail)
  );

  ram_1p_256x256 u_sp256 (
    .clk         (clk),
    .en          (sp256_en),
    .we          (sp256_we),
    .addr        (sp256_addr),
    .wr_data     (sp256_wr_data),
    .rd_data     (sp256_rd_data),
    .bist_sel    (bist_sel),
    .bist_en     (bist_rd_en | bist_wr_en),
    .bist_we     (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_fail   (sp256_bist_fail)
  );

  // Reference contents
  logic [63:0]  rf128_model [0:127];
  logic [63:0]  rf64_model [0:63];
  logic [127:0] sp128_model [0:255];
  logic [255:0] sp256_model [0:255];

  // Expected read data, indexed by the cycle in which it is due
  logic [255:0] due_data [0:3][0:3];
  logic         due_valid [0:3][0:3];
  int           cycle = 0;

  task automatic expect_at(int port, int offset, logic [255:0] value);
    due_data[port][(cycle + offset) % 4] = value;
    due_valid[port][(cycle + offset) % 4] = 1'b1;
  endtask

  task automatic check(string name, logic [255:0] seen, logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %s at cycle %0d: read %h, expected %h", name, cycle, seen, wanted);
      end
    end
  endtask

  // Check read data in exactly its due cycle
  always @(negedge clk) begin
    if (due_valid[0][cycle % 4]) begin
      check("ram_2p_128x64", {192'd0, rf128_rd_data}, due_data[0][cycle % 4]);
    end
    if (due_valid[1][cycle % 4]) begin
      check("ram_2p_64x64", {192'd0, rf64_rd_data}, due_data[1][cycle % 4]);
    end
    if (due_valid[2][cycle % 4]) begin
      check("ram_1p_256x128", {128'd0, sp128_rd_data}, due_data[2][cycle % 4]);
    end
    if (due_valid[3][cycle % 4]) begin
      check("ram_1p_256x256", sp256_rd_data, due_data[3][cycle % 4]);
    end
    for (int port = 0; port < 4; port++) begin
      due_valid[port][cycle % 4] = 1'b0;
    end
  end

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive one random cycle of functional traffic
  task automatic functional_cycle(bit hot_address);
    logic [63:0] old_word;
    rf128_rd_en = $urandom_range(0, 1);
    rf128_wr_en = $urandom_range(0, 1);
    rf128_rd_addr = hot_address ? 7'd5 : 7'($urandom);
    rf128_wr_addr = hot_address ? 7'd5 : 7'($urandom);
    rf128_wr_data = random_word();
    rf128_wr_mask = random_word();
    rf64_rd_en = $urandom_range(0, 1);
    rf64_wr_en = $urandom_range(0, 1);
    rf64_rd_addr = hot_address ? 6'd9 : 6'($urandom);
    rf64_wr_addr = hot_address ? 6'd9 : 6'($urandom);
    rf64_wr_data = random_word();
    rf64_wr_mask = random_word();
    sp128_en = $urandom_range(0, 3) != 0;
    sp128_we = $urandom_range(0, 1);
    sp128_addr = hot_address ? 8'd200 : 8'($urandom);
    sp128_wr_data = random_word();
    sp256_en = $urandom_range(0, 3) != 0;
    sp256_we = $urandom_range(0, 1);
    sp256_addr = hot_address ? 8'd17 : 8'($urandom);
    sp256_wr_data = random_word();

    if (rf128_rd_en) begin
      expect_at(0, 2, {192'd0, rf128_model[rf128_rd_addr]});
    end
    if (rf128_wr_en) begin
      old_word = rf128_model[rf128_wr_addr];
      rf128_model[rf128_wr_addr] = (old_word & ~rf128_wr_mask) | (rf128_wr_data & rf128_wr_mask);
    end
    if (rf64_rd_en) begin
      expect_at(1, 2, {192'd0, rf64_model[rf64_rd_addr]});
    end
    if (rf64_wr_en) begin
      old_word = rf64_model[rf64_wr_addr];
      rf64_model[rf64_wr_addr] = (old_word & ~rf64_wr_mask) | (rf64_wr_data & rf64_wr_mask);
    end
    if (sp128_en && sp128_we) begin
      sp128_model[sp128_addr] = sp128_wr_data;
    end else if (sp128_en) begin
      expect_at(2, 2, {128'd0, sp128_model[sp128_addr]});
    end
    if (sp256_en && sp256_we) begin
      sp256_model[sp256_addr] = sp256_wr_data;
    end else if (sp256_en) begin
      expect_at(3, 2, sp256_model[sp256_addr]);
    end
  endtask

  task automatic idle_functional();
    rf128_rd_en = 1'b0;
    rf128_wr_en = 1'b0;
    rf64_rd_en = 1'b0;
    rf64_wr_en = 1'b0;
    sp128_en = 1'b0;
    sp256_en = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #0.05;
    cycle++;
  endtask

  // Fill every word through the functional ports
  task automatic fill();
    idle_functional();
    for (int address = 0; address < 256; address++) begin
      rf128_wr_en = address < 128;
      rf128_wr_addr = 7'(address);
      rf128_wr_data = random_word();
      rf128_wr_mask = '1;
      rf64_wr_en = address < 64;
      rf64_wr_addr = 6'(address);
      rf64_wr_data = random_word();
      rf64_wr_mask = '1;
      sp128_en = 1'b1;
      sp128_we = 1'b1;
      sp128_addr = 8'(address);
      sp128_wr_data = random_word();
      sp256_en = 1'b1;
      sp256_we = 1'b1;
      sp256_addr = 8'(address);
      sp256_wr_data = random_word();
      if (address < 128) begin
        rf128_model[address] = rf128_wr_data;
      end
      if (address < 64) begin
        rf64_model[address] = rf64_wr_data;
      end
      sp128_model[address] = sp128_wr_data;
      sp256_model[address] = sp256_wr_data;
      step();
    end
    idle_functional();
  endtask

  // Write a background, then read it back with compares
  task automatic bist_pass(logic background, logic expected, logic [7:0] address);
    bist_wr_en = 1'b1;
    bist_addr = address;
    bist_data = background;
    step();
    bist_wr_en = 1'b0;
    bist_rd_en = 1'b1;
    step();
    bist_rd_en = 1'b0;
    bist_cmp = 1'b1;
    bist_expect = expected;
    step();
    bist_cmp = 1'b0;
    step();
    check("bist_fail ram_2p_128x64", 256'(rf128_bist_fail), 256'(background != expected));
    check("bist_fail ram_2p_64x64", 256'(rf64_bist_fail), 256'(background != expected));
    check("bist_fail ram_1p_256x128", 256'(sp128_bist_fail), 256'(background != expected));
    check("bist_fail ram_1p_256x256", 256'(sp256_bist_fail), 256'(background != expected));
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < 4; slot++) begin
        due_valid[port][slot] = 1'b0;
      end
    end
    idle_functional();
    repeat (3) step();

    $display("ram_wrappers_tb: fill");
    fill();

    $display("ram_wrappers_tb: random traffic, %0d cycles", OPERATIONS);
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      functional_cycle(operation % 8 == 0);
      step();
    end
    idle_functional();
    repeat (3) step();

    $display("ram_wrappers_tb: test port, functional port busy");
    bist_sel = 1'b1;
    fork
      begin
        bist_pass(1'b1, 1'b1, 8'd9);
        bist_pass(1'b0, 1'b0, 8'd9);
        bist_pass(1'b1, 1'b0, 8'd33);
        bist_pass(1'b0, 1'b1, 8'd33);
      end
      begin
        repeat (16) begin
          rf128_rd_en = 1'b1;
          rf128_wr_en = 1'b1;
          rf128_wr_addr = 7'd9;
          rf128_wr_mask = '1;
          rf64_wr_en = 1'b1;
          rf64_wr_addr = 6'd33;
          rf64_wr_mask = '1;
          sp128_en = 1'b1;
          sp128_we = 1'b1;
          sp128_addr = 8'd9;
          sp256_en = 1'b1;
          sp256_we = 1'b1;
          sp256_addr = 8'd33;
          @(posedge clk);
        end
      end
    join
    idle_functional();
    bist_sel = 1'b0;

    $display("ram_wrappers_tb: test writes reach the functional read ports");
    rf128_rd_en = 1'b1;
    rf128_rd_addr = 7'd9;
    expect_at(0, 2, '0);
    rf64_rd_en = 1'b1;
    rf64_rd_addr = 6'd33;
    expect_at(1, 2, '0);
    sp128_en = 1'b1;
    sp128_we = 1'b0;
    sp128_addr = 8'd9;
    expect_at(2, 2, '0);
    sp256_en = 1'b1;
    sp256_we = 1'b0;
    sp256_addr = 8'd33;
    expect_at(3, 2, '0);
    step();
    idle_functional();
    repeat (3) step();

    $display("ram_wrappers_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
