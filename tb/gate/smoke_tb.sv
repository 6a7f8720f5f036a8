`timescale 1ps/1ps

module smoke_tb;

  localparam int ACTIVE_LINES    = gate_pkg::ACTIVE_LINES;
  localparam int FREE_RUN_PERIOD = gate_pkg::FREE_RUN_PERIOD;
  localparam int LINE_CLOCKS     = 1400;
  localparam int FRAME_LINES     = ACTIVE_LINES + 4;

  // PINS
  logic        OSC_48M = 1'b0, RESET_N = 1'b0, CAM_PCLK = 1'b0;
  logic        SPI_SCLK = 1'b0, SPI_CS_N = 1'b1, SPI_MOSI = 1'b0;

  wire         SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
  wire  [1:0]  SDRAM_BA;
  wire  [12:0] SDRAM_A;
  wire  [3:0]  SDRAM_DQM;
  wire  [31:0] SDRAM_DQ;
  wire         FLOW_PCLK, FLOW_HSYNC, FLOW_VSYNC, FLOW_DE, FLOW_FRAME_VALID;
  wire  [23:0] FLOW_D;
  wire         SPI_MISO, HOST_IRQ_N;

  // CLOCKS
  // OSC_48M repeats half periods of 10417, 10417 and 10416 ps, exactly 48 MHz on average.
  initial
    forever begin
      #10417 OSC_48M = 1'b1;
      #10417 OSC_48M = 1'b0;
      #10416 OSC_48M = 1'b1;
      #10417 OSC_48M = 1'b0;
      #10417 OSC_48M = 1'b1;
      #10416 OSC_48M = 1'b0;
    end

  initial begin
    #3100;
    forever begin
      #10417 CAM_PCLK = 1'b1;
      #10416 CAM_PCLK = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // The camera link is locked and sends no frame, so the output runs free.
  flow_top #(
    .ACTIVE_LINES(gate_pkg::ACTIVE_LINES), .OUTPUT_DELAY(gate_pkg::OUTPUT_DELAY),
    .FREE_RUN_PERIOD(gate_pkg::FREE_RUN_PERIOD), .R(gate_pkg::R)
  ) dut (
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N), .SDRAM_RAS_N(SDRAM_RAS_N),
    .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N), .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A),
    .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ),
    .CAM_PCLK(CAM_PCLK), .CAM_D(16'h0000), .CAM_HSYNC(1'b0), .CAM_VSYNC(1'b0), .CAM_DE(1'b0),
    .CAM_LOCK(1'b1), .CAM_PASS(1'b1),
    .FLOW_PCLK(FLOW_PCLK), .FLOW_D(FLOW_D), .FLOW_HSYNC(FLOW_HSYNC), .FLOW_VSYNC(FLOW_VSYNC),
    .FLOW_DE(FLOW_DE), .FLOW_FRAME_VALID(FLOW_FRAME_VALID),
    .SPI_SCLK(SPI_SCLK), .SPI_CS_N(SPI_CS_N), .SPI_MOSI(SPI_MOSI), .SPI_MISO(SPI_MISO),
    .HOST_IRQ_N(HOST_IRQ_N),
    .OSC_48M(OSC_48M), .RESET_N(RESET_N)
  );

  // SDRAM
  // The part sits on the pins without board delays. It checks the command timing, and
  // no read is expected without camera frames.
  logic [31:0] sdram_errors;

  sdram_model #(.STOP_ON_ERROR(1'b0)) part (
    .clk(SDRAM_CLK), .cke(SDRAM_CKE), .cs_n(SDRAM_CS_N), .ras_n(SDRAM_RAS_N), .cas_n(SDRAM_CAS_N),
    .we_n(SDRAM_WE_N), .ba(SDRAM_BA), .a(SDRAM_A), .dqm(SDRAM_DQM), .dq(SDRAM_DQ),
    .error_count(sdram_errors), .last_error()
  );

  // RESULTS
  int checks = 0;

  // A failed check ends the run at once, so that a broken netlist fails in minutes.
  function automatic void check(input bit good, input string text);
    checks++;
    if (good)
      $display("PASS %s", text);
    else begin
      $display("FAIL %s", text);
      $display("gate smoke: FAIL at check %0d, %0.3f ms simulated", checks, $realtime / 1.0e9);
      $finish;
    end
  endfunction

  // VIDEO TIMING
  // Every clock of a frame is compared with the line and frame layout of the interface,
  // from the rising edge of FLOW_VSYNC. Outside frames FLOW_DE and FLOW_VSYNC must stay
  // low, and a free-running frame carries zero words with FLOW_FRAME_VALID low.
  longint clock = 0, frame_start = -1, first_start = -1;
  longint reset_clock = -1;
  int     frames_checked = 0, timing_errors = 0, hsync_pulses = 0, de_lines = 0;
  int     hsync_length = 0;
  logic   vsync_last = 1'b0, hsync_last = 1'b0, de_last = 1'b0;

  function automatic void timing_error(input string text);
    if (timing_errors++ < 10)
      $display("timing: %s at clock %0d, %0.3f ms", text, clock, $realtime / 1.0e9);
  endfunction

  // The pins are watched from 10 clocks after RESET_N, once the out reset has reached them.
  logic armed = 1'b0;

  always @(posedge FLOW_PCLK) begin
    longint offset;
    int     line, h;
    clock++;
    if (RESET_N && reset_clock < 0)
      reset_clock = clock;
    armed = reset_clock >= 0 && clock > reset_clock + 10;

    if (armed && FLOW_VSYNC && !vsync_last) begin
      if (frame_start >= 0 && clock - frame_start < FRAME_LINES * LINE_CLOCKS)
        timing_error("FLOW_VSYNC rose inside a frame");
      if (frame_start >= 0 && (clock - frame_start > FREE_RUN_PERIOD + 2 || clock - frame_start < FREE_RUN_PERIOD - 2))
        timing_error($sformatf("frame started %0d clocks after the one before", clock - frame_start));
      frame_start = clock;
      if (first_start < 0)
        first_start = clock;
    end

    offset = frame_start < 0 ? -1 : clock - frame_start;
    if (offset >= 0 && offset < FRAME_LINES * LINE_CLOCKS) begin
      line = int'(offset / LINE_CLOCKS);
      h    = int'(offset % LINE_CLOCKS);
      if (FLOW_VSYNC !== (line < 2))
        timing_error($sformatf("FLOW_VSYNC %b in line %0d", FLOW_VSYNC, line));
      if (FLOW_DE !== (line >= 4 && h < 1280))
        timing_error($sformatf("FLOW_DE %b in line %0d clock %0d", FLOW_DE, line, h));
      if (FLOW_HSYNC !== (h >= 1300 && h <= 1339))
        timing_error($sformatf("FLOW_HSYNC %b in line %0d clock %0d", FLOW_HSYNC, line, h));
      if (offset == FRAME_LINES * LINE_CLOCKS - 1)
        frames_checked++;
    end else if (armed && (FLOW_DE !== 1'b0 || FLOW_VSYNC !== 1'b0))
      timing_error($sformatf("FLOW_DE %b FLOW_VSYNC %b outside a frame", FLOW_DE, FLOW_VSYNC));

    if (armed && (FLOW_D !== 24'd0 || FLOW_FRAME_VALID !== 1'b0))
      timing_error($sformatf("FLOW_D %h FLOW_FRAME_VALID %b in a free-running frame", FLOW_D, FLOW_FRAME_VALID));

    // every HSYNC pulse is 40 clocks, also between frames
    if (!armed)
      hsync_length = 0;
    else if (FLOW_HSYNC)
      hsync_length++;
    else if (hsync_last) begin
      hsync_pulses++;
      if (hsync_length != 40)
        timing_error($sformatf("FLOW_HSYNC pulse of %0d clocks", hsync_length));
      hsync_length = 0;
    end
    if (armed && FLOW_DE && !de_last)
      de_lines++;

    vsync_last = FLOW_VSYNC;
    hsync_last = FLOW_HSYNC;
    de_last    = FLOW_DE;
  end

  // SPI HOST
  // Mode 0 at 4 MHz. A read frame is a command byte, eight turnaround bits and 32 data bits.
  task automatic spi_read(input bit [6:0] address, output logic [31:0] value);
    logic [47:0] bits;
    bits  = {1'b1, address, 40'd0};
    value = '0;
    SPI_CS_N = 1'b0;
    for (int index = 0; index < 48; index++) begin
      SPI_MOSI = bits[47 - index];
      #125000;
      SPI_SCLK = 1'b1;
      if (index >= 16)
        value = {value[30:0], SPI_MISO};
      #125000;
      SPI_SCLK = 1'b0;
    end
    #125000;
    SPI_MOSI = 1'b0;
    SPI_CS_N = 1'b1;
    #250000;
  endtask

  // RUN
  logic [31:0] value;
  realtime     ready_time;

  initial begin
    #2_000_000;
    RESET_N = 1'b1;
    #50_000_000;

    spi_read(7'h00, value);
    check(value == 32'h464C_4F57, $sformatf("ID reads %h, expected 464c4f57", value));
    spi_read(7'h01, value);
    check(value == 32'h0001_0000, $sformatf("VERSION reads %h, expected 00010000", value));
    spi_read(7'h02, value);
    check(value == 32'h0000_0003, $sformatf("CONTROL reads %h after reset, expected 00000003", value));
    check(HOST_IRQ_N === 1'b1, "HOST_IRQ_N high with IRQ_ENABLE zero");

    // STATUS.SDRAM_READY once the 200 us power-up wait and the initialization have passed
    ready_time = -1.0;
    while ($realtime < 1.0e9 && ready_time < 0) begin
      spi_read(7'h04, value);
      if (value[0])
        ready_time = $realtime;
    end
    check(ready_time > 0, $sformatf("STATUS.SDRAM_READY set %0.1f us after RESET_N", (ready_time - 2.0e6) / 1.0e6));
    check(value[6:5] == 2'b11, $sformatf("STATUS %h shows both PLLs locked", value));

    wait (frames_checked == 1);
    #(50_000_000);

    // The out domain leaves reset 3 clocks after RESET_N and the pins add 4 clocks.
    check(first_start - reset_clock >= FREE_RUN_PERIOD && first_start - reset_clock <= FREE_RUN_PERIOD + 10,
          $sformatf("first free-running frame %0d clocks after RESET_N, expected %0d to %0d",
                    first_start - reset_clock, FREE_RUN_PERIOD, FREE_RUN_PERIOD + 10));
    check(timing_errors == 0 && frames_checked == 1,
          $sformatf("%0d frame of %0d lines with %0d active lines checked clock by clock, %0d faults",
                    frames_checked, FRAME_LINES, ACTIVE_LINES, timing_errors));
    check(de_lines == ACTIVE_LINES, $sformatf("%0d active lines, expected %0d", de_lines, ACTIVE_LINES));
    check(hsync_pulses >= first_start / LINE_CLOCKS + FRAME_LINES - 2,
          $sformatf("%0d FLOW_HSYNC pulses of 40 clocks, one in every line", hsync_pulses));
    spi_read(7'h0B, value);
    check(value == 1, $sformatf("FRAMES_INVALID reads %0d, expected 1", value));
    check(sdram_errors == 0, $sformatf("%0d violations reported by the SDRAM model", sdram_errors));

    $display("gate smoke: PASS, %0d checks, %0.3f ms simulated", checks, $realtime / 1.0e9);
    $finish;
  end

  // A run that hangs ends with a failure.
  initial begin
    #(10.0e9);
    $display("gate smoke: FAIL, time limit of 10 ms reached with %0d frames checked", frames_checked);
    $finish;
  end

endmodule
