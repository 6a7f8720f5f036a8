`timescale 1ps/1ps

// Drives the SDRAM model with one legal sequence and one bad sequence per check.
module sdram_model_selftest;

  parameter bit STOP_ON_ERROR = 1'b0;

  localparam int CHECK_POWER_UP   = 1;
  localparam int CHECK_INIT_ORDER = 2;
  localparam int CHECK_MODE       = 3;
  localparam int CHECK_TRCD       = 4;
  localparam int CHECK_TRP        = 5;
  localparam int CHECK_TRAS       = 6;
  localparam int CHECK_TRC        = 7;
  localparam int CHECK_TRFC       = 8;
  localparam int CHECK_TWR        = 9;
  localparam int CHECK_TMRD       = 10;
  localparam int CHECK_TRRD       = 11;
  localparam int CHECK_REFRESH    = 12;
  localparam int CHECK_BANK_STATE = 13;
  localparam int CHECK_BURST      = 14;
  localparam int CHECK_BUS        = 15;
  localparam int CHECK_ADDRESS    = 16;
  localparam int CHECK_COMMAND    = 17;

  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;
  localparam logic [3:0] TERMINATE = 4'b0110;

  // DEVICE
  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic [3:0]  pins = 4'b1111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_drive = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;
  logic [31:0] error_count, last_error;

  always #3750 clk = !clk;

  assign dq = dq_enable ? dq_drive : 32'hzzzzzzzz;

  sdram_model #(.ROW_BITS(4), .STOP_ON_ERROR(STOP_ON_ERROR)) model (
    .clk(clk), .cke(cke), .cs_n(pins[3]), .ras_n(pins[2]), .cas_n(pins[1]), .we_n(pins[0]),
    .ba(ba), .a(a), .dqm(dqm), .dq(dq), .error_count(error_count), .last_error(last_error)
  );

  // COMMANDS
  // Pins change on the falling edge, so the model samples them half a cycle later.
  task automatic issue(input logic [3:0] command, input logic [1:0] bank = 2'd0,
                       input logic [12:0] address = 13'd0);
    @(negedge clk);
    pins = command;
    ba   = bank;
    a    = address;
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++)
      issue(NOP);
  endtask

  task automatic power_up(input int wait_cycles = 26667);
    @(negedge clk);
    cke = 1'b0;
    idle(2);
    @(negedge clk);
    cke = 1'b1;
    idle(wait_cycles - 1);
  endtask

  task automatic initialize();
    power_up();
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    for (int count = 0; count < 8; count++) begin
      issue(REFRESH);
      idle(9);
    end
    issue(MODE, 2'd0, 13'h033);
    idle(1);
  endtask

  // RESULTS
  int passed = 0, failed = 0;
  int hits_before [32];

  task automatic start_case();
    for (int check = 0; check < 32; check++)
      hits_before[check] = model.hits[check];
  endtask

  task automatic expect_check(input string name, input int check);
    idle(2);
    if (model.hits[check] > hits_before[check]) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s: the check did not fire", name);
    end
  endtask

  task automatic expect_clean(input string name);
    int total;
    idle(2);
    total = 0;
    for (int check = 0; check < 32; check++)
      total += model.hits[check] - hits_before[check];
    if (total == 0) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %0d violations on a legal sequence", name, total);
    end
  endtask

  // Writes one burst with the word pattern given and reads it back at CL3. The
  // word is checked at the sampling edge and must be wrong 3 ns before it, where
  // the model shows the invalid window.
  task automatic write_read_burst(input logic [1:0] bank, input logic [12:0] row,
                                  input logic [31:0] seed, output int wrong);
    logic [31:0] sampled;
    wrong = 0;
    issue(ACTIVE, bank, row);
    idle(1);
    issue(WRITE, bank, 13'h010);
    dq_enable = 1'b1;
    dq_drive  = seed;
    for (int word = 1; word < 8; word++) begin
      issue(NOP);
      dq_drive = seed + word;
    end
    issue(NOP);
    dq_enable = 1'b0;
    idle(3);
    issue(READ, bank, 13'h010);
    issue(NOP);
    for (int word = 0; word < 8; word++) begin
      // word n is due at the edge CL + n after the READ edge
      if (word == 0)
        @(posedge clk);
      @(posedge clk);
      #3000;
      if (dq === seed + word)
        wrong++;
      #4000;
      sampled = dq;
      if (sampled !== seed + word)
        wrong++;
    end
    @(posedge clk);
  endtask

  initial begin
    int wrong;

    // LEGAL SEQUENCE
    start_case();
    initialize();
    write_read_burst(2'd1, 13'd3, 32'h1234_5670, wrong);
    issue(PRECHARGE, 2'd1);
    idle(2);
    for (int count = 0; count < 3; count++) begin
      idle(900);
      issue(REFRESH);
    end
    idle(10);
    expect_clean("legal sequence");
    if (wrong != 0) begin
      failed++;
      $display("FAIL CL3 read data: %0d wrong samples", wrong);
    end else begin
      passed++;
      $display("pass CL3 read data inside the tAC/tOH window only");
    end

    // BAD SEQUENCES
    start_case();
    power_up(26666);
    issue(PRECHARGE, 2'd0, 13'h0400);
    expect_check("command before the 200 us power-up wait", CHECK_POWER_UP);

    start_case();
    power_up();
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(2);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_check("ACTIVE before refresh and mode register", CHECK_INIT_ORDER);

    start_case();
    power_up();
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    for (int count = 0; count < 7; count++) begin
      issue(REFRESH);
      idle(9);
    end
    issue(MODE, 2'd0, 13'h033);
    expect_check("mode register after 7 of 8 refreshes", CHECK_INIT_ORDER);

    start_case();
    power_up();
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    for (int count = 0; count < 8; count++) begin
      issue(REFRESH);
      idle(9);
    end
    issue(MODE, 2'd0, 13'h023);
    expect_check("mode register with CAS latency 2", CHECK_MODE);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    issue(READ, 2'd0, 13'd0);
    expect_check("READ 1 cycle after ACTIVE", CHECK_TRCD);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(6);
    issue(PRECHARGE, 2'd0);
    issue(ACTIVE, 2'd0, 13'd2);
    expect_check("ACTIVE 1 cycle after PRECHARGE", CHECK_TRP);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(4);
    issue(PRECHARGE, 2'd0);
    expect_check("PRECHARGE 5 cycles after ACTIVE", CHECK_TRAS);

    // tRC is tRAS plus tRP here, so it cannot be broken alone and tRP fires as well
    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(5);
    issue(PRECHARGE, 2'd0);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_check("ACTIVE 7 cycles after ACTIVE to the same bank", CHECK_TRC);

    start_case();
    initialize();
    issue(REFRESH);
    idle(4);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_check("ACTIVE 5 cycles after AUTO REFRESH", CHECK_TRFC);

    start_case();
    initialize();
    issue(ACTIVE, 2'd2, 13'd1);
    idle(1);
    issue(WRITE, 2'd2, 13'd0);
    dq_enable = 1'b1;
    idle(7);
    issue(PRECHARGE, 2'd2);
    dq_enable = 1'b0;
    expect_check("PRECHARGE 1 cycle after the last write data", CHECK_TWR);

    start_case();
    power_up();
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(1);
    for (int count = 0; count < 8; count++) begin
      issue(REFRESH);
      idle(9);
    end
    issue(MODE, 2'd0, 13'h033);
    issue(ACTIVE, 2'd0, 13'd1);
    expect_check("ACTIVE 1 cycle after LOAD MODE REGISTER", CHECK_TMRD);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    issue(ACTIVE, 2'd1, 13'd1);
    expect_check("ACTIVE to another bank 1 cycle later", CHECK_TRRD);

    start_case();
    initialize();
    idle(1045);
    expect_check("no AUTO REFRESH for 1045 cycles", CHECK_REFRESH);

    start_case();
    initialize();
    issue(READ, 2'd3, 13'd0);
    expect_check("READ to a closed bank", CHECK_BANK_STATE);

    start_case();
    initialize();
    issue(ACTIVE, 2'd3, 13'd1);
    idle(7);
    issue(ACTIVE, 2'd3, 13'd2);
    expect_check("ACTIVE to an open bank", CHECK_BANK_STATE);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(1);
    issue(READ, 2'd0, 13'd0);
    idle(3);
    issue(READ, 2'd0, 13'd8);
    expect_check("READ 4 cycles into a read burst", CHECK_BURST);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(4);
    issue(READ, 2'd0, 13'd0);
    idle(5);
    issue(PRECHARGE, 2'd0);
    expect_check("PRECHARGE 6 cycles into a read burst", CHECK_BURST);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(1);
    issue(READ, 2'd0, 13'd0);
    idle(10);
    issue(WRITE, 2'd0, 13'd8);
    dq_enable = 1'b1;
    idle(8);
    dq_enable = 1'b0;
    expect_check("WRITE 11 cycles after READ", CHECK_BUS);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd16);
    expect_check("row outside the model", CHECK_ADDRESS);

    start_case();
    initialize();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(1);
    issue(READ, 2'd0, 13'h0400);
    expect_check("READ with auto precharge", CHECK_COMMAND);

    start_case();
    initialize();
    issue(TERMINATE);
    expect_check("BURST TERMINATE", CHECK_COMMAND);

    idle(4);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sdram model self-test failed");
    $finish;
  end

endmodule
