`timescale 1ns/1ps

module ctrl_tb;

  import "DPI-C" function void tb_exit(input int code);

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $realtime, what);
    end
  endfunction

  // CLOCKS
  real ctrl_half = 10.0;
  real cam_half  = 10.4167;
  real mem_half  = 3.75;
  real core_half = 5.5556;
  real out_half  = 10.4167;
  bit  cam_run   = 1;

  bit ctrl_clk, cam_clk, mem_clk, core_clk, out_clk;

  always begin #(ctrl_half); ctrl_clk = !ctrl_clk; end
  always begin #(mem_half);  mem_clk  = !mem_clk;  end
  always begin #(core_half); core_clk = !core_clk; end
  always begin #(out_half);  out_clk  = !out_clk;  end
  always begin #(cam_half);  if (cam_run || cam_clk) cam_clk = !cam_clk; end

  // CAMERA HEARTBEAT
  bit      heartbeat;
  int      heartbeat_count;
  realtime last_toggle;

  always @(posedge cam_clk) begin
    heartbeat_count <= (heartbeat_count + 1) % 128;
    if (heartbeat_count == 127) begin
      heartbeat   <= !heartbeat;
      last_toggle = $realtime;
    end
  end

  // DUT
  bit        reset_n = 0;
  bit        mem_pll_locked = 0;
  bit        core_pll_locked = 0;
  bit        sclk_pin = 0, cs_n_pin = 1, mosi_pin = 0;
  bit        cam_lock_pin = 0;
  bit        cam_capture_open = 0;
  bit [31:0] cam_frames_aborted = 0;
  bit [5:0]  cam_abort_cause = 0;
  bit        mem_sdram_ready = 0;
  bit        mem_frame_dropped = 0, mem_trigger_lost = 0;
  bit [31:0] mem_frames_captured = 0;   // counted in core
  bit [15:0] mem_frame_number = 0;
  bit        core_search_active = 0, core_search_busy = 0, core_search_aborted = 0, core_flow_overrun = 0;
  bit [31:0] core_search_cycles_l2 = 0, core_search_cycles_l1 = 0, core_search_cycles_l0 = 0;
  bit [31:0] core_textured_count = 0;
  bit        out_output_locked = 0;
  bit [31:0] out_frames_valid = 0, out_frames_invalid = 0, out_late_lines = 0, out_triggers_ignored = 0;
  bit [15:0] out_last_valid_frame = 16'hFFFF;
  bit        out_stats_valid = 0;
  bit [40:0] out_stats_word = 0;

  logic cam_rst, cam_por_rst, mem_rst, mem_por_rst, core_rst, core_por_rst, out_rst, out_por_rst;
  logic spi_miso, host_irq_n, cam_abort_taken;
  logic core_enable, core_temporal, out_enable, core_camera_present, out_camera_present;
  logic [12:0] core_texture_threshold;
  logic        out_stats_ready;
  logic [2:0]  out_stats_threshold;

  // I/O cell registers of the top level
  logic sclk_reg, cs_n_reg, mosi_reg, miso_pin, irq_pin;

  always @(posedge ctrl_clk) begin
    sclk_reg <= sclk_pin;
    cs_n_reg <= cs_n_pin;
    mosi_reg <= mosi_pin;
    miso_pin <= spi_miso;
    irq_pin  <= host_irq_n;
  end

  // The abort count sits beside the sequencer in core, and SEARCHES_ABORTED reaches ctrl as its count.
  logic [31:0] core_searches_aborted;

  search_abort_count abort_count (
    .clk(core_clk), .por_rst(core_por_rst), .core_rst(core_rst),
    .search_active(core_search_active), .search_aborted(core_search_aborted), .count(core_searches_aborted)
  );

  ctrl_top dut (
    .ctrl_clk(ctrl_clk), .cam_clk(cam_clk), .mem_clk(mem_clk), .core_clk(core_clk), .out_clk(out_clk),
    .reset_n(reset_n), .mem_pll_locked(mem_pll_locked), .core_pll_locked(core_pll_locked),
    .cam_rst(cam_rst), .cam_por_rst(cam_por_rst), .mem_rst(mem_rst), .mem_por_rst(mem_por_rst),
    .core_rst(core_rst), .core_por_rst(core_por_rst), .out_rst(out_rst), .out_por_rst(out_por_rst),
    .spi_sclk(sclk_reg), .spi_cs_n(cs_n_reg), .spi_mosi(mosi_reg), .spi_miso(spi_miso), .host_irq_n(host_irq_n),
    .cam_lock(cam_lock_pin), .cam_heartbeat(heartbeat), .cam_capture_open(cam_capture_open),
    .cam_frames_aborted(cam_frames_aborted), .cam_abort_cause(cam_abort_cause), .cam_abort_taken(cam_abort_taken),
    .mem_sdram_ready(mem_sdram_ready), .mem_frame_dropped(mem_frame_dropped), .mem_trigger_lost(mem_trigger_lost),
    .core_frames_captured(mem_frames_captured), .core_frame_number(mem_frame_number),
    .core_search_busy(core_search_busy), .core_searches_aborted(core_searches_aborted),
    .core_flow_overrun(core_flow_overrun),
    .core_search_cycles_l2(core_search_cycles_l2), .core_search_cycles_l1(core_search_cycles_l1),
    .core_search_cycles_l0(core_search_cycles_l0),
    .core_enable(core_enable), .core_temporal(core_temporal), .core_texture_threshold(core_texture_threshold),
    .core_camera_present(core_camera_present),
    .out_output_locked(out_output_locked), .out_frames_valid(out_frames_valid),
    .out_frames_invalid(out_frames_invalid), .out_late_lines(out_late_lines),
    .out_triggers_ignored(out_triggers_ignored), .out_textured_count(core_textured_count),
    .out_last_valid_frame(out_last_valid_frame), .out_enable(out_enable), .out_camera_present(out_camera_present),
    .out_stats_valid(out_stats_valid), .out_stats_ready(out_stats_ready), .out_stats_word(out_stats_word),
    .out_stats_threshold(out_stats_threshold)
  );

  // SPI MASTER
  // 4 MHz, mode 0. MISO is sampled on the rising edge and must be low outside read data.
  real sclk_half = 125.0;
  int  miso_errors = 0;
  realtime last_edge40;

  task automatic spi_frame(input bit [7:0] command, input bit [31:0] data, input int bits,
                           output bit [31:0] received);
    bit [47:0] out_bits;
    received = '0;
    out_bits = command[7] ? {command, 40'h0} : {command, data, 8'h00};
    cs_n_pin = 0;
    #(sclk_half);
    for (int index = 0; index < bits; index++) begin
      mosi_pin = out_bits[47 - index];
      #(sclk_half);
      sclk_pin = 1;
      if (index == 39)
        last_edge40 = $realtime;
      if (command[7] && index >= 16 && index < 48)
        received = {received[30:0], miso_pin};
      else if (miso_pin !== 1'b0)
        miso_errors++;
      #(sclk_half);
      sclk_pin = 0;
    end
    #(sclk_half);
    cs_n_pin = 1;
    mosi_pin = 0;
    #(250);
    if (miso_pin !== 1'b0)
      miso_errors++;
  endtask

  task automatic write_register(input bit [6:0] address, input bit [31:0] value);
    bit [31:0] unused;
    spi_frame({1'b0, address}, value, 40, unused);
  endtask

  task automatic read_register(input bit [6:0] address, output bit [31:0] value);
    spi_frame({1'b1, address}, 32'h0, 48, value);
  endtask

  task automatic expect_register(input bit [6:0] address, input bit [31:0] value, input string what);
    bit [31:0] got;
    read_register(address, got);
    check(got === value, $sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, got, value));
  endtask

  localparam bit [6:0] ID = 7'h00, VERSION = 7'h01, CONTROL = 7'h02, SOFT_RESET = 7'h03, STATUS = 7'h04;
  localparam bit [6:0] IRQ_STATUS = 7'h05, IRQ_ENABLE = 7'h06, TEXTURE_THRESHOLD = 7'h07;
  localparam bit [6:0] FRAMES_CAPTURED = 7'h08, FRAMES_ABORTED = 7'h09, FRAMES_VALID = 7'h0A;
  localparam bit [6:0] FRAMES_INVALID = 7'h0B, LATE_LINES = 7'h0C, SEARCH_CYCLES_L2 = 7'h0D;
  localparam bit [6:0] SEARCH_CYCLES_L1 = 7'h0E, SEARCH_CYCLES_L0 = 7'h0F, ABORT_CAUSE = 7'h10;
  localparam bit [6:0] TEXTURED_COUNT = 7'h11, TRIGGERS_IGNORED = 7'h12, FLOW_WRITE_OVERRUNS = 7'h13;
  localparam bit [6:0] SEARCHES_ABORTED = 7'h14, CAMERA_LOSSES = 7'h15, FRAMES_DROPPED = 7'h16;
  localparam bit [6:0] TRIGGERS_LOST = 7'h17, LAST_VALID_FRAME = 7'h18;
  localparam bit [6:0] STATS_CONTROL = 7'h20, STATS_TAG = 7'h21, STATS_LAST = 7'h3D;
  localparam bit [31:0] IRQ_USED = 32'h1FFF;
  localparam int IRQ_SOURCES[13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};

  function automatic bit defined_address(input bit [6:0] address);
    return address <= FLOW_WRITE_OVERRUNS || (address >= SEARCHES_ABORTED && address <= LAST_VALID_FRAME)
           || (address >= STATS_CONTROL && address <= STATS_LAST);
  endfunction

  // STATISTICS SNAPSHOTS
  // One block of 29 words as motion_stats sends it, word 0 carrying the frame number.
  task automatic send_snapshot(input bit [15:0] frame);
    for (int index = 0; index < 29; index++) begin
      @(posedge out_clk) begin
        out_stats_valid <= 1;
        out_stats_word  <= {1'b0, 8'(index), index == 0 ? {16'd0, frame} : 32'h100 + 32'(index)};
      end
      do @(posedge out_clk); while (!out_stats_ready);
      out_stats_valid <= 0;
    end
  endtask

  // MEM PULSES
  task automatic pulse_dropped();
    @(posedge mem_clk) mem_frame_dropped <= 1;
    @(posedge mem_clk) mem_frame_dropped <= 0;
  endtask

  task automatic pulse_lost();
    @(posedge mem_clk) mem_trigger_lost <= 1;
    @(posedge mem_clk) mem_trigger_lost <= 0;
  endtask

  // CORE SEARCH LEVELS
  // core_search_busy follows core_search_active one core cycle later, and the core reset clears
  // both, as it clears the sequencer.
  always @(posedge core_clk) begin
    if (core_rst)
      core_search_active <= 0;
    core_search_busy <= core_search_active && !core_rst;
  end

  // The level changes 10 ps after a core edge, as a register output would. A change made on
  // the edge itself was taken by the busy register in the same edge.
  task automatic set_search(input bit active);
    @(posedge core_clk);
    #0.01;
    core_search_active = active;
  endtask

  task automatic pulse_search_aborted();
    @(posedge core_clk) core_search_aborted <= 1;
    @(posedge core_clk) core_search_aborted <= 0;
  endtask

  task automatic pulse_overrun();
    @(posedge core_clk) core_flow_overrun <= 1;
    @(posedge core_clk) core_flow_overrun <= 0;
  endtask

  // CAMERA LOSSES
  int losses_seen = 0;

  always @(negedge core_camera_present) if (reset_n) losses_seen++;

  // RESET PULSE MEASUREMENT
  int cam_pulse, mem_pulse, core_pulse, out_pulse;
  int cam_pulses, mem_pulses, core_pulses, out_pulses;
  int cam_length, mem_length, core_length, out_length;
  realtime out_fall;

  always @(posedge cam_clk)  if (cam_rst)  cam_pulse++;  else if (cam_pulse != 0)  begin cam_pulses++;  cam_length = cam_pulse;  cam_pulse = 0; end
  always @(posedge mem_clk)  if (mem_rst)  mem_pulse++;  else if (mem_pulse != 0)  begin mem_pulses++;  mem_length = mem_pulse;  mem_pulse = 0; end
  always @(posedge core_clk) if (core_rst) core_pulse++; else if (core_pulse != 0) begin core_pulses++; core_length = core_pulse; core_pulse = 0; end
  always @(posedge out_clk)  if (out_rst)  out_pulse++;  else if (out_pulse != 0)  begin out_pulses++;  out_length = out_pulse;  out_pulse = 0; end
  always @(negedge out_rst) out_fall = $realtime;

  // RESPONSE TIMES
  // Measured from the write strobe of the SPI slave, the moment a write takes effect in ctrl.
  realtime strobe_time, irq_change, cam_rise, mem_rise, core_rise, out_rise;

  always @(posedge dut.write_strobe) strobe_time = $realtime;
  always @(posedge irq_pin or negedge irq_pin) irq_change = $realtime;
  always @(posedge cam_rst)  cam_rise = $realtime;
  always @(posedge mem_rst)  mem_rise = $realtime;
  always @(posedge core_rst) core_rise = $realtime;
  always @(posedge out_rst)  out_rise = $realtime;

  function automatic bit soon_after(input realtime event_time, input realtime limit);
    return event_time > strobe_time && event_time - strobe_time <= limit;
  endfunction

  // WATCHDOG OBSERVATION
  realtime present_rise, present_fall;

  int returns_seen = 0;

  always @(posedge core_camera_present) begin
    present_rise = $realtime;
    returns_seen++;
  end
  always @(negedge core_camera_present) present_fall = $realtime;

  task automatic chatter_lock(input int count, input realtime high);
    repeat (count) begin
      cam_lock_pin = 0;
      #(5000);
      cam_lock_pin = 1;
      #(high);
    end
  endtask

  task automatic wait_present(input bit level, input realtime limit);
    realtime start = $realtime;
    while (core_camera_present !== level && $realtime - start < limit)
      #(100);
  endtask

  // DIRECT REGISTER FILE
  // A second register file, driven cycle by cycle, for the same-cycle clear and set.
  bit        direct_rst = 1, direct_write = 0, direct_lost = 0;
  bit [6:0]  direct_address = 0;
  bit [31:0] direct_data = 0, direct_valid = 0, direct_invalid = 0, direct_ignored = 0, direct_aborted = 0;
  bit [31:0] direct_captured = 0, direct_late = 0, direct_dropped = 0, direct_lost_triggers = 0;
  bit [31:0] direct_searches = 0, direct_overruns = 0;
  bit        direct_returned = 0, direct_watchdog = 0, direct_published = 0;
  logic [31:0] direct_read;
  logic [3:0]  direct_soft;
  logic        direct_irq_n, direct_enable, direct_temporal;
  logic [12:0] direct_threshold;

  registers direct (
    .clk(ctrl_clk), .rst(direct_rst),
    .address(direct_address), .write_strobe(direct_write), .write_data(direct_data), .read_data(direct_read),
    .control_enable(direct_enable), .control_temporal(direct_temporal), .texture_threshold(direct_threshold),
    .soft_reset_toggle(direct_soft), .host_irq_n(direct_irq_n),
    .sdram_ready(1'b0), .camera_present(1'b0), .cam_lock(1'b0), .search_busy(1'b0), .output_locked(1'b0),
    .pll_mem_lock(1'b0), .pll_core_lock(1'b0), .frame_number(16'd0),
    .frames_captured(direct_captured), .cam_frames_aborted(direct_aborted), .cam_abort_cause(6'd1),
    .frames_valid(direct_valid), .frames_invalid(direct_invalid), .late_lines(direct_late),
    .search_cycles_l2(32'd0), .search_cycles_l1(32'd0), .search_cycles_l0(32'd0), .textured_count(32'd0),
    .triggers_ignored(direct_ignored), .core_searches_aborted(direct_searches), .frames_dropped(direct_dropped),
    .triggers_lost(direct_lost_triggers), .last_valid_frame(16'd0), .flow_write_overruns(direct_overruns),
    .watchdog_abort(direct_watchdog), .watchdog_abort_cause(6'd4),
    .camera_lost_event(direct_lost), .camera_returned_event(direct_returned),
    .stats_read_data(32'd0), .stats_valid(1'b0), .stats_published(direct_published), .frame_ended()
  );

  task automatic direct_event(input int irq_bit, input bit value);
    case (irq_bit)
      0: if (value) direct_valid++;
      1: if (value) direct_invalid++;
      2: direct_lost = value;
      3: direct_returned = value;
      4: if (value) direct_aborted++;
      5: if (value) direct_searches++;
      6: if (value) direct_ignored++;
      7: direct_published = value;
      8: if (value) direct_overruns++;
      9: if (value) direct_captured++;
      10: if (value) direct_late++;
      11: if (value) direct_dropped++;
      12: if (value) direct_lost_triggers++;
      default: ;
    endcase
  endtask

  // SEQUENCE
  bit [6:0]  read_only[12] = '{ID, VERSION, STATUS, FRAMES_CAPTURED, ABORT_CAUSE, TRIGGERS_IGNORED,
                               FLOW_WRITE_OVERRUNS, SEARCHES_ABORTED, CAMERA_LOSSES, FRAMES_DROPPED,
                               TRIGGERS_LOST, LAST_VALID_FRAME};
  bit [31:0] value, previous;
  int        lost_before, pulses_before;

  initial begin
    // RESET
    #(100);
    check(cam_rst && mem_rst && core_rst && out_rst && cam_por_rst && out_por_rst, "every domain in reset under RESET_N");
    reset_n = 1;
    #(500);
    check(out_rst === 1'b0 && out_por_rst === 1'b0, "out leaves reset without a PLL");
    check(mem_rst === 1'b1 && core_rst === 1'b1, "PLL domains held until lock");
    mem_pll_locked = 1;
    #(300);
    check(mem_rst === 1'b0 && core_rst === 1'b1, "mem released on PLL A lock, core still held");
    core_pll_locked = 1;
    #(300);
    check(core_rst === 1'b0, "core released on PLL B lock");
    check(cam_rst === 1'b1, "cam held while the camera has not returned");
    #(1000);

    // DEFAULTS AND IDENTIFICATION
    pulses_before = 1;
    check(mem_pulses == 1 && core_pulses == 1 && out_pulses == 1, "one reset pulse per domain at power-up");
    expect_register(ID, 32'h464C4F57, "ID");
    expect_register(VERSION, 32'h00010000, "VERSION");
    expect_register(CONTROL, 32'h3, "CONTROL reset");
    expect_register(SOFT_RESET, 32'h0, "SOFT_RESET reads zero");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_register(TEXTURE_THRESHOLD, 32'd160, "TEXTURE_THRESHOLD reset");
    expect_register(ABORT_CAUSE, 32'h0, "ABORT_CAUSE reset");
    for (int address = 8'h08; address <= 8'h17; address++)
      if (address != 8'h10 && defined_address(7'(address)))
        expect_register(7'(address), 32'h0, "counter reset");
    expect_register(LAST_VALID_FRAME, 32'hFFFF, "LAST_VALID_FRAME reset");
    expect_register(STATS_CONTROL, 32'h4, "STATS_CONTROL reset");
    for (int address = STATS_TAG; address <= STATS_LAST; address++)
      expect_register(7'(address), 32'h0, "statistics window before the first snapshot");
    for (int address = 0; address < 128; address++)
      if (!defined_address(7'(address)))
        expect_register(7'(address), 32'h0, "unused address");
    check(core_enable && core_temporal && core_texture_threshold == 13'd160 && out_enable,
          "configuration copies start at the reset values");
    check(irq_pin === 1'b1, "HOST_IRQ_N high after reset");

    // READ-WRITE REGISTERS
    write_register(CONTROL, 32'hFFFFFFFC);
    expect_register(CONTROL, 32'h0, "CONTROL keeps bits 1:0 only");
    check(core_enable === 1'b0 && core_temporal === 1'b0 && out_enable === 1'b0, "CONTROL copied to core and out");
    write_register(CONTROL, 32'h2);
    expect_register(CONTROL, 32'h2, "CONTROL TEMPORAL only");
    check(core_enable === 1'b0 && core_temporal === 1'b1, "CONTROL copy after second write");
    write_register(TEXTURE_THRESHOLD, 32'hFFFFFFFF);
    expect_register(TEXTURE_THRESHOLD, 32'h1FFF, "TEXTURE_THRESHOLD 13 bits");
    check(core_texture_threshold === 13'h1FFF, "threshold copied to core");
    write_register(TEXTURE_THRESHOLD, 32'd160);
    write_register(CONTROL, 32'h3);
    write_register(IRQ_ENABLE, 32'hFFFFFFFF);
    expect_register(IRQ_ENABLE, IRQ_USED, "IRQ_ENABLE bits 12:0");
    write_register(IRQ_ENABLE, 32'h0);
    foreach (read_only[index])
      write_register(read_only[index], 32'h5A5A5A5A);
    expect_register(ID, 32'h464C4F57, "write to ID ignored");
    expect_register(VERSION, 32'h00010000, "write to VERSION ignored");
    expect_register(FRAMES_CAPTURED, 32'h0, "write to a counter ignored");
    expect_register(ABORT_CAUSE, 32'h0, "write to ABORT_CAUSE ignored");
    expect_register(SEARCHES_ABORTED, 32'h0, "write to SEARCHES_ABORTED ignored");
    expect_register(LAST_VALID_FRAME, 32'hFFFF, "write to LAST_VALID_FRAME ignored");
    for (int address = 0; address < 128; address++)
      if (!defined_address(7'(address)))
        write_register(7'(address), 32'hFFFFFFFF);
    expect_register(CONTROL, 32'h3, "CONTROL after writes to every unused address");
    expect_register(TEXTURE_THRESHOLD, 32'd160, "TEXTURE_THRESHOLD after writes to every unused address");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to every unused address");
    expect_register(7'h19, 32'h0, "unused address 0x19 after a write");
    expect_register(7'h7F, 32'h0, "unused address 0x7F after a write");
    check(mem_pulses == pulses_before && core_pulses == pulses_before && out_pulses == pulses_before,
          "no soft reset from other writes");

    // SHORT FRAMES
    begin
      bit [31:0] unused;
      spi_frame({1'b0, CONTROL}, 32'h0, 39, unused);
      expect_register(CONTROL, 32'h3, "write cut after 39 bits is discarded");
      spi_frame({1'b0, TEXTURE_THRESHOLD}, 32'h7, 20, unused);
      expect_register(TEXTURE_THRESHOLD, 32'd160, "write cut after 20 bits is discarded");
      spi_frame({1'b0, TEXTURE_THRESHOLD}, 32'd99, 44, unused);
      expect_register(TEXTURE_THRESHOLD, 32'd99, "bits after the 40th are ignored");
      write_register(TEXTURE_THRESHOLD, 32'd160);
    end

    // STATUS AND COUNTER COPIES
    mem_sdram_ready = 1;
    set_search(1);
    out_output_locked = 1;
    mem_frame_number = 16'hBEEF;
    mem_frames_captured = 32'h01020304;
    cam_frames_aborted = 32'h00000011;
    cam_abort_cause = 6'h08;
    out_frames_valid = 32'h10000001;
    out_frames_invalid = 32'h20000002;
    out_late_lines = 32'h30000003;
    out_triggers_ignored = 32'h40000004;
    core_search_cycles_l2 = 32'h50000005;
    core_search_cycles_l1 = 32'h60000006;
    core_search_cycles_l0 = 32'h70000007;
    core_textured_count = 32'h80000008;
    out_last_valid_frame = 16'h1234;
    pulse_search_aborted();
    repeat (3) pulse_dropped();
    repeat (2) pulse_lost();
    #(2000);
    expect_register(STATUS, 32'hBEEF_0079, "STATUS with lock low and camera absent");
    expect_register(FRAMES_CAPTURED, 32'h01020304, "FRAMES_CAPTURED copy");
    expect_register(FRAMES_ABORTED, 32'h00000011, "FRAMES_ABORTED copy");
    expect_register(ABORT_CAUSE, 32'h08, "ABORT_CAUSE from cam");
    expect_register(FRAMES_VALID, 32'h10000001, "FRAMES_VALID copy");
    expect_register(FRAMES_INVALID, 32'h20000002, "FRAMES_INVALID copy");
    expect_register(LATE_LINES, 32'h30000003, "LATE_LINES copy");
    expect_register(SEARCH_CYCLES_L2, 32'h50000005, "SEARCH_CYCLES_L2 copy");
    expect_register(SEARCH_CYCLES_L1, 32'h60000006, "SEARCH_CYCLES_L1 copy");
    expect_register(SEARCH_CYCLES_L0, 32'h70000007, "SEARCH_CYCLES_L0 copy");
    expect_register(TEXTURED_COUNT, 32'h80000008, "TEXTURED_COUNT copy");
    expect_register(TRIGGERS_IGNORED, 32'h40000004, "TRIGGERS_IGNORED copy");
    expect_register(SEARCHES_ABORTED, 32'h1, "SEARCHES_ABORTED counts the core pulse");
    expect_register(FRAMES_DROPPED, 32'h3, "FRAMES_DROPPED counts three pulses");
    expect_register(TRIGGERS_LOST, 32'h2, "TRIGGERS_LOST counts two pulses");
    expect_register(LAST_VALID_FRAME, 32'h1234, "LAST_VALID_FRAME copy");
    mem_sdram_ready = 0;
    set_search(0);
    out_output_locked = 0;
    #(200);
    expect_register(STATUS, 32'hBEEF_0060, "STATUS levels low");
    expect_register(IRQ_STATUS, 32'h1E73, "counter changes raise their IRQ bits");
    write_register(IRQ_STATUS, 32'hFFFFFFFF);

    // A read returns the content at the end of its command byte.
    begin
      bit [31:0] got;
      fork
        read_register(STATUS, got);
        begin
          #(8 * 250.0 + 400.0);
          mem_sdram_ready = 1;
        end
      join
      check(got == 32'hBEEF_0060, $sformatf("read latched at the command byte (0x%08h)", got));
      expect_register(STATUS, 32'hBEEF_0061, "SDRAM_READY seen by the next read");
    end

    // A copy is never a mix of two updates: both halves of the word always match.
    begin
      bit stop = 0;
      int mixes = 0;
      fork
        begin
          for (int count = 0; !stop; count++) begin
            @(posedge out_clk);
            core_textured_count <= {16'(count), 16'(count)};
          end
        end
        begin
          for (int read = 0; read < 24; read++) begin
            read_register(TEXTURED_COUNT, value);
            if (value[31:16] != value[15:0] || (read > 0 && value[15:0] == previous[15:0]))
              mixes++;
            previous = value;
          end
          stop = 1;
        end
      join
      check(mixes == 0, $sformatf("24 reads of a counter changing every core cycle, %0d mixed or stale", mixes));
    end

    // WATCHDOG: FIRST RETURN
    cam_lock_pin = 1;
    begin
      realtime lock_rise;
      lock_rise = $realtime;
      #(4000);
      expect_register(STATUS, 32'hBEEF_0065, "CAM_LOCK seen, camera not yet present");
      wait_present(1, 20000);
      check(core_camera_present === 1'b1, "camera returns after lock and heartbeat");
      check(present_rise - lock_rise >= 10000 && present_rise - lock_rise < 10000 + 200,
            $sformatf("camera returned %0.1f ns after CAM_LOCK rose, expected 10 us", present_rise - lock_rise));
    end
    #(200);
    check(cam_rst === 1'b0, "cam released when the camera returned");
    expect_register(STATUS, 32'hBEEF_0067, "CAMERA_PRESENT set");
    expect_register(IRQ_STATUS, 32'h08, "CAMERA_RETURNED raised, nothing else");

    // WATCHDOG: STOPPED CLOCK
    cam_run = 0;
    wait_present(0, 80000);
    check(core_camera_present === 1'b0, "camera lost when CAM_PCLK stops");
    check(present_fall - last_toggle >= 64000 && present_fall - last_toggle < 64200,
          $sformatf("camera lost %0.1f ns after the last heartbeat toggle, expected 64 us", present_fall - last_toggle));
    check(cam_rst === 1'b1, "cam reset asserted without a cam clock");
    expect_register(IRQ_STATUS, 32'h0C, "CAMERA_LOST raised");
    expect_register(FRAMES_ABORTED, 32'h11, "no watchdog abort without an open capture");
    #(20000);
    cam_run = 1;
    begin
      realtime restart;
      restart = $realtime;
      wait_present(1, 20000);
      check(core_camera_present === 1'b1, "camera returns after the clock restarts");
      check(present_rise - restart >= 10000 && present_rise - restart < 12900,
            $sformatf("camera returned %0.1f ns after the clock restarted, expected 10 to 12.9 us",
                      present_rise - restart));
    end

    // WATCHDOG: LOCK DROP
    write_register(IRQ_STATUS, 32'hFFFFFFFF);
    #(1000);
    cam_lock_pin = 0;
    #(150);
    check(core_camera_present === 1'b0, "camera lost within 150 ns of CAM_LOCK low");
    #(3850);
    cam_lock_pin = 1;
    begin
      realtime lock_rise;
      #(5000);
      cam_lock_pin = 0;
      #(100);
      cam_lock_pin = 1;
      lock_rise = $realtime;
      #(9000);
      check(core_camera_present === 1'b0, "a lock glitch during the return restarts the 10 us");
      wait_present(1, 5000);
      check(present_rise - lock_rise >= 10000 && present_rise - lock_rise < 10000 + 200,
            $sformatf("camera returned %0.1f ns after the last lock rise", present_rise - lock_rise));
    end

    // WATCHDOG: TOGGLE AFTER THE LOSS
    // A lock drop shorter than a heartbeat period, right after a toggle, returns the camera only
    // 10 us after the next toggle.
    begin
      realtime lock_rise, toggle;
      @(heartbeat);
      #(200);
      cam_lock_pin = 0;
      #(200);
      cam_lock_pin = 1;
      lock_rise = $realtime;
      @(heartbeat);
      toggle = $realtime;
      wait_present(1, 20000);
      check(present_rise - toggle >= 10000 && present_rise - lock_rise < 12900,
            $sformatf("camera returned %0.1f ns after CAM_LOCK rose and %0.1f ns after the first heartbeat toggle since the loss",
                      present_rise - lock_rise, present_rise - toggle));
    end

    // WATCHDOG: CLOCK STOP AND LOCK DROP TOGETHER
    // CAM_LOCK is back 20 us into the stop, well inside the watchdog time, but the heartbeat has
    // not toggled since the loss, so the camera stays lost until the clock runs again.
    begin
      realtime restart;
      int returns_before;
      @(heartbeat);
      #(100);
      cam_run = 0;
      cam_lock_pin = 0;
      #(20000);
      cam_lock_pin = 1;
      returns_before = returns_seen;
      #(80000);
      check(returns_seen == returns_before && core_camera_present === 1'b0,
            "no return with CAM_LOCK back and CAM_PCLK still stopped");
      cam_run = 1;
      restart = $realtime;
      wait_present(1, 20000);
      check(present_rise - restart >= 10000 && present_rise - restart < 12900,
            $sformatf("camera returned %0.1f ns after the clock restarted, expected 10 to 12.9 us",
                      present_rise - restart));
    end

    // WATCHDOG: LOCK CHATTER
    // High times of 9 us never return the camera. Each of 15 us returns it, and the next low
    // loses it again.
    begin
      int losses_before, returns_before;
      losses_before  = losses_seen;
      returns_before = returns_seen;
      chatter_lock(20, 9000);
      check(returns_seen == returns_before && losses_seen == losses_before + 1,
            $sformatf("20 high times of 9 us: %0d losses and %0d returns, expected 1 and 0",
                      losses_seen - losses_before, returns_seen - returns_before));
      chatter_lock(3, 15000);
      check(returns_seen == returns_before + 3 && losses_seen == losses_before + 3,
            $sformatf("then 3 high times of 15 us: %0d losses and %0d returns in all, expected 3 and 3",
                      losses_seen - losses_before, returns_seen - returns_before));
      check(core_camera_present === 1'b1, "camera present after the chatter");
    end

    // WATCHDOG: WORST-CASE SETTLE
    // CAM_PCLK stops just after a heartbeat toggle, so the first toggle after the restart comes
    // 128 samples late. The camera and the cam domain must be back within 12.9 us.
    begin
      realtime restart, released;
      @(heartbeat);
      #(30);
      cam_run = 0;
      wait_present(0, 80000);
      #(10000);
      cam_run = 1;
      restart = $realtime;
      released = -1.0;
      while (released < 0 && $realtime - restart < 20000) begin
        #(10);
        if (cam_rst === 1'b0)
          released = $realtime;
      end
      check(present_rise - restart >= 12600 && present_rise - restart <= 12900,
            $sformatf("camera returned %0.1f ns after a restart that meets the heartbeat late, expected 12.6 to 12.9 us",
                      present_rise - restart));
      check(released >= 0 && released - restart <= 12900,
            $sformatf("cam reset released %0.1f ns after the restart, at most 12.9 us", released - restart));
    end

    // WATCHDOG: DRIFTING AND SLOW CLOCK
    lost_before = 0;
    fork
      begin
        for (int step = 0; step < 3000; step++) begin
          cam_half = 10.4167 * (1.0 + 0.05 * $sin(step * 0.01));
          #(1000);
          if (core_camera_present !== 1'b1)
            lost_before++;
        end
      end
    join
    check(lost_before == 0, "camera kept through 3 ms of a clock drifting by 5%");
    cam_half = 232.0;       // toggles 59.4 us apart
    #(400000);
    check(core_camera_present === 1'b1, "heartbeat toggles 59.4 us apart keep the camera");
    // Toggles 68.2 us apart lose the camera 64 us after each toggle, and each next toggle
    // returns it 10 us later.
    begin
      int losses_before;
      cam_half = 266.4;
      #(100000);
      losses_before = losses_seen;
      #(682000);
      check(losses_seen - losses_before >= 9 && losses_seen - losses_before <= 11,
            $sformatf("heartbeat toggles 68.2 us apart lose the camera %0d times in 682 us, expected 10",
                      losses_seen - losses_before));
    end
    cam_half = 10.4167;
    wait_present(1, 100000);
    check(core_camera_present === 1'b1, "camera back at the nominal clock");

    // WATCHDOG ABORT ACCOUNTING
    write_register(IRQ_STATUS, 32'hFFFFFFFF);
    @(posedge cam_clk) cam_capture_open <= 1;
    #(1000);
    cam_run = 0;
    wait_present(0, 80000);
    #(500);
    check(cam_abort_taken === 1'b1, "open capture taken as a watchdog abort");
    expect_register(FRAMES_ABORTED, 32'h12, "watchdog abort added to the cam count");
    expect_register(ABORT_CAUSE, 32'h04, "ABORT_CAUSE watchdog");
    expect_register(IRQ_STATUS, 32'h14, "CAPTURE_ABORTED and CAMERA_LOST raised");
    cam_lock_pin = 0;
    cam_run = 1;
    #(5000);
    @(posedge cam_clk) cam_capture_open <= 0;
    cam_lock_pin = 1;
    wait_present(1, 1.2e6);
    #(200);
    check(cam_abort_taken === 1'b0, "abort flag cleared when the camera returns");

    // lock low and then the clock stops with the frame still open
    @(posedge cam_clk) cam_capture_open <= 1;
    #(1000);
    cam_run = 0;
    cam_lock_pin = 0;
    #(70000);
    expect_register(FRAMES_ABORTED, 32'h13, "second watchdog abort");
    expect_register(ABORT_CAUSE, 32'h05, "ABORT_CAUSE watchdog and CAM_LOCK");
    cam_run = 1;
    #(5000);
    @(posedge cam_clk) cam_capture_open <= 0;
    cam_lock_pin = 1;
    wait_present(1, 1.2e6);

    // cam count changes
    write_register(IRQ_STATUS, 32'hFFFFFFFF);
    @(posedge cam_clk) begin
      cam_frames_aborted <= 32'h15;
      cam_abort_cause    <= 6'h22;
    end
    #(1000);
    expect_register(FRAMES_ABORTED, 32'h17, "cam and watchdog counts added");
    expect_register(ABORT_CAUSE, 32'h22, "ABORT_CAUSE follows the last abort");
    expect_register(IRQ_STATUS, 32'h10, "CAPTURE_ABORTED from a cam count change");

    // INTERRUPTS
    write_register(IRQ_STATUS, 32'hFFFFFFFF);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    foreach (IRQ_SOURCES[index]) begin
      int irq_bit;
      irq_bit = IRQ_SOURCES[index];
      write_register(IRQ_ENABLE, IRQ_USED ^ (32'h1 << irq_bit));
      case (irq_bit)
        0: out_frames_valid++;
        1: out_frames_invalid++;
        2: cam_lock_pin = 0;
        3: begin cam_lock_pin = 1; wait_present(1, 1.2e6); end
        4: @(posedge cam_clk) cam_frames_aborted <= cam_frames_aborted + 1;
        5: pulse_search_aborted();
        6: out_triggers_ignored++;
        7: send_snapshot(16'h0123);
        8: pulse_overrun();
        9: @(posedge core_clk) mem_frames_captured <= mem_frames_captured + 1;
        10: @(posedge out_clk) out_late_lines <= out_late_lines + 1;
        11: pulse_dropped();
        12: pulse_lost();
        default: ;
      endcase
      #(1000);
      expect_register(IRQ_STATUS, 32'h1 << irq_bit, $sformatf("IRQ bit %0d set by its event alone", irq_bit));
      check(irq_pin === 1'b1, $sformatf("HOST_IRQ_N stays high with IRQ bit %0d disabled", irq_bit));
      write_register(IRQ_ENABLE, 32'h1 << irq_bit);
      #(100);
      check(irq_pin === 1'b0, $sformatf("HOST_IRQ_N low with IRQ bit %0d enabled", irq_bit));
      check(soon_after(irq_change, 3 * 2 * ctrl_half),
            $sformatf("HOST_IRQ_N fell %0.1f ns after the IRQ_ENABLE write, at most 3 ctrl cycles",
                      irq_change - strobe_time));
      write_register(IRQ_STATUS, 32'hFFFFFFFF ^ (32'h1 << irq_bit));
      expect_register(IRQ_STATUS, 32'h1 << irq_bit, "writing zero leaves the bit");
      write_register(IRQ_STATUS, 32'h1 << irq_bit);
      check(soon_after(irq_change, 3 * 2 * ctrl_half),
            $sformatf("HOST_IRQ_N rose %0.1f ns after the IRQ_STATUS clear, at most 3 ctrl cycles",
                      irq_change - strobe_time));
      expect_register(IRQ_STATUS, 32'h0, "writing one clears the bit");
      #(100);
      check(irq_pin === 1'b1, $sformatf("HOST_IRQ_N high after IRQ bit %0d is cleared", irq_bit));
    end
    write_register(IRQ_ENABLE, 32'h0);

    // STATISTICS WINDOW
    read_register(STATUS, value);
    check(value[7] === 1'b1, "STATS_VALID set by the published snapshot");
    expect_register(STATS_TAG, 32'h0001_0123, "STATS_TAG after the first snapshot");
    expect_register(7'h22, 32'h101, "first snapshot word");
    expect_register(STATS_LAST, 32'h100 + 32'd28, "last snapshot word");
    expect_register(7'h3E, 32'h0, "reserved address 0x3E");
    expect_register(7'h3F, 32'h0, "reserved address 0x3F");
    write_register(STATS_CONTROL, 32'hFFFFFFFF);
    expect_register(STATS_CONTROL, 32'h7, "STATS_CONTROL 3 bits");
    #(1000);
    check(out_stats_threshold === 3'd7, "threshold copied to out");
    write_register(STATS_CONTROL, 32'h4);
    out_frames_valid++;
    #(1000);
    read_register(STATUS, value);
    check(value[7] === 1'b0, "STATS_VALID cleared at the next frame end");
    write_register(IRQ_STATUS, 32'hFFFFFFFF);

    // FLOW WRITE OVERRUNS
    // Pulses two core cycles apart are each counted, and the count survives a core soft reset.
    repeat (3)
      pulse_overrun();
    #(1000);
    expect_register(FLOW_WRITE_OVERRUNS, 32'd4, "FLOW_WRITE_OVERRUNS counts every pulse");
    expect_register(IRQ_STATUS, 32'h100, "FLOW_WRITE_OVERRUN raised by the count change");
    write_register(IRQ_STATUS, 32'hFFFFFFFF);
    write_register(SOFT_RESET, 32'h4);
    #(2000);
    expect_register(FLOW_WRITE_OVERRUNS, 32'd4, "FLOW_WRITE_OVERRUNS kept through a core soft reset");

    // SET WINS OVER CLEAR
    repeat (3) @(negedge ctrl_clk);
    direct_rst = 0;
    // Inputs change on the falling edge, well away from the sampling edge.
    foreach (IRQ_SOURCES[index]) begin
      int irq_bit;
      irq_bit = IRQ_SOURCES[index];
      @(negedge ctrl_clk);
      direct_event(irq_bit, 1);
      @(negedge ctrl_clk);
      direct_event(irq_bit, 0);
      direct_address = 7'h05;
      direct_data    = 32'hFFFFFFFF;
      direct_write   = 1;
      direct_event(irq_bit, 1);
      @(negedge ctrl_clk);
      direct_event(irq_bit, 0);
      direct_write = 0;
      @(negedge ctrl_clk);
      check(direct_read == 32'(1 << irq_bit),
            $sformatf("IRQ bit %0d set in the cycle of its clear stays set (0x%04h)", irq_bit, direct_read));
      direct_write = 1;
      @(negedge ctrl_clk);
      direct_write = 0;
      @(negedge ctrl_clk);
      check(direct_read == 32'h0, $sformatf("IRQ bit %0d cleared without an event", irq_bit));
    end

    // SOFT RESETS
    #(2000);
    begin
      int cam_before, mem_before, core_before, out_before;
      cam_before = cam_pulses;
      mem_before = mem_pulses;
      core_before = core_pulses;
      out_before = out_pulses;
      write_register(SOFT_RESET, 32'h1);
      #(2000);
      check(cam_pulses == cam_before + 1 && cam_length >= 16,
            $sformatf("cam soft reset lasts %0d cam cycles", cam_length));
      check(soon_after(cam_rise, 2 * ctrl_half + 7 * 2 * cam_half),
            $sformatf("cam reset %0.1f ns after the write, at most 7 cam cycles", cam_rise - strobe_time));
      write_register(SOFT_RESET, 32'h2);
      #(2000);
      check(mem_pulses == mem_before + 1 && mem_length >= 16,
            $sformatf("mem soft reset lasts %0d mem cycles", mem_length));
      check(soon_after(mem_rise, 2 * ctrl_half + 7 * 2 * mem_half),
            $sformatf("mem reset %0.1f ns after the write, at most 7 mem cycles", mem_rise - strobe_time));
      write_register(SOFT_RESET, 32'h4);
      #(2000);
      check(core_pulses == core_before + 1 && core_length >= 16,
            $sformatf("core soft reset lasts %0d core cycles", core_length));
      check(soon_after(core_rise, 2 * ctrl_half + 7 * 2 * core_half),
            $sformatf("core reset %0.1f ns after the write, at most 7 core cycles", core_rise - strobe_time));
      write_register(SOFT_RESET, 32'h8);
      #(2000);
      check(out_pulses == out_before + 1 && out_length >= 16,
            $sformatf("out soft reset lasts %0d out cycles", out_length));
      check(soon_after(out_rise, 2 * ctrl_half + 7 * 2 * out_half),
            $sformatf("out reset %0.1f ns after the write, at most 7 out cycles", out_rise - strobe_time));
      check(cam_pulses == cam_before + 1 && mem_pulses == mem_before + 1 && core_pulses == core_before + 1,
            "each soft reset reaches its own domain only");
      write_register(SOFT_RESET, 32'hF);
      #(2000);
      check(cam_pulses == cam_before + 2 && mem_pulses == mem_before + 2 && core_pulses == core_before + 2
            && out_pulses == out_before + 2, "one write resets all four domains");
      check(cam_por_rst === 1'b0 && mem_por_rst === 1'b0 && core_por_rst === 1'b0 && out_por_rst === 1'b0,
            "power-on resets untouched by soft resets");
      expect_register(CONTROL, 32'h3, "ctrl registers untouched by soft resets");
    end

    // SEARCHES ABORTED BY A CORE SOFT RESET
    // A search still active when the core reset takes effect counts once, as the reset ends.
    begin
      bit [31:0] aborts_before;
      realtime   changed;
      read_register(SEARCHES_ABORTED, aborts_before);
      write_register(IRQ_STATUS, 32'hFFFFFFFF);
      set_search(1);
      #(500);
      write_register(SOFT_RESET, 32'h4);
      #(2000);
      check(core_search_active === 1'b0, "search ended by the core soft reset");
      expect_register(SEARCHES_ABORTED, aborts_before + 1, "core soft reset during a search counted");
      expect_register(IRQ_STATUS, 32'h20, "SEARCH_ABORTED raised by the core soft reset");
      write_register(IRQ_STATUS, 32'hFFFFFFFF);
      write_register(SOFT_RESET, 32'h4);
      #(2000);
      expect_register(SEARCHES_ABORTED, aborts_before + 1, "core soft reset outside a search not counted");
      expect_register(IRQ_STATUS, 32'h0, "no SEARCH_ABORTED from a core soft reset outside a search");

      // Search started between the write and the core reset
      read_register(SEARCHES_ABORTED, aborts_before);
      fork
        write_register(SOFT_RESET, 32'h4);
        begin
          @(posedge dut.write_strobe);
          set_search(1);
          changed = $realtime;
        end
      join
      check(core_rise > changed && core_rise - changed < 200.0,
            $sformatf("search active %0.1f ns before the core reset, at the first core edge after the write",
                      core_rise - changed));
      #(2000);
      expect_register(SEARCHES_ABORTED, aborts_before + 1, "search that starts after the SOFT_RESET write counted");
      expect_register(IRQ_STATUS, 32'h20, "SEARCH_ABORTED raised for the search that starts after the write");
      write_register(IRQ_STATUS, 32'hFFFFFFFF);

      // Search ended after the last core edge before the write, so that ctrl's synchronized
      // SEARCH_BUSY is still set at the write. The strobe comes one ctrl cycle after the
      // slave's second SCLK stage has risen for the last bit.
      set_search(1);
      #(500);
      read_register(SEARCHES_ABORTED, aborts_before);
      fork
        write_register(SOFT_RESET, 32'h4);
        begin
          realtime last_sclk;
          wait (dut.spi.bit_count == 6'd39);
          @(posedge dut.spi.sclk);
          last_sclk = $realtime;
          do
            @(posedge core_clk);
          while ($realtime + 2 * core_half < last_sclk + 2 * ctrl_half);
          #0.01;
          core_search_active = 0;
          changed = $realtime;
        end
      join
      check(changed < strobe_time && strobe_time - changed <= 2 * core_half,
            $sformatf("search ended %0.3f ns before the SOFT_RESET write, within one core cycle",
                      strobe_time - changed));
      #(2000);
      expect_register(SEARCHES_ABORTED, aborts_before, "search that ended before the SOFT_RESET write not counted");
      expect_register(IRQ_STATUS, 32'h0, "no SEARCH_ABORTED for the search that ended before the write");
    end
    expect_register(CAMERA_LOSSES, losses_seen, $sformatf("CAMERA_LOSSES counts the %0d losses", losses_seen));

    // A second write while the domain is still in reset restarts the 16 cycles.
    out_half = 500.0;
    #(5000);
    begin
      int out_before;
      realtime second_write;
      out_before = out_pulses;
      write_register(SOFT_RESET, 32'h8);
      write_register(SOFT_RESET, 32'h8);
      second_write = last_edge40;
      check(out_rst === 1'b1, "slow out domain in reset when the second write lands");
      #(40000);
      check(out_pulses == out_before + 1, "two overlapping writes give one reset pulse");
      check(out_fall - second_write >= 16 * 1000.0,
            $sformatf("reset ends %0.1f ns after the second write, at least 16 out cycles", out_fall - second_write));
    end
    out_half = 10.4167;

    // PLL A LOSES LOCK
    // mem is held in reset while PLL A is unlocked, and nothing else is reset.
    begin
      int cam_before, core_before, out_before, mem_before;
      cam_before  = cam_pulses;
      mem_before  = mem_pulses;
      core_before = core_pulses;
      out_before  = out_pulses;
      mem_pll_locked = 0;
      #(50);
      check(mem_rst === 1'b1, "mem reset asserted when PLL A loses lock");
      read_register(STATUS, value);
      check(value[5] === 1'b0 && mem_rst === 1'b1, $sformatf("STATUS 0x%08h shows PLL A unlocked, mem held", value));
      mem_pll_locked = 1;
      #(300);
      check(mem_rst === 1'b0 && mem_pulses == mem_before + 1, "mem released once PLL A locks again");
      check(cam_pulses == cam_before && core_pulses == core_before && out_pulses == out_before,
            "PLL A lock loss resets mem alone");
      expect_register(TEXTURE_THRESHOLD, 32'd160, "registers kept through the PLL A lock loss");
    end

    // RESET_N IN AN SPI FRAME
    // The write was cut by RESET_N, and its last bits after the release must not be taken.
    write_register(TEXTURE_THRESHOLD, 32'd99);
    fork
      write_register(TEXTURE_THRESHOLD, 32'd77);
      begin
        #(125.0 + 20 * 250.0);
        reset_n = 0;
        #(1000);
        reset_n = 1;
      end
    join
    expect_register(TEXTURE_THRESHOLD, 32'd160, "write cut by RESET_N is not taken");

    // A VERSION read whose first SCLK pulse falls in RESET_N. Taken from its second
    // edge on, its bits would form a write of zero to CONTROL.
    fork
      read_register(VERSION, value);
      begin
        #(100);
        reset_n = 0;
        #(320);
        reset_n = 1;
      end
    join
    expect_register(CONTROL, 32'h3, "CONTROL kept after a read across the release of RESET_N");

    // A frame that starts in the first ctrl cycle after the release
    reset_n = 0;
    #(200);
    reset_n = 1;
    @(negedge dut.ctrl_rst);
    expect_register(ID, 32'h464C4F57, "ID read in the first ctrl cycle after RESET_N");

    // SETTINGS_RESET
    // Set by every ctrl reset and cleared by a CONTROL write alone.
    read_register(STATUS, value);
    check(value[8] === 1'b1, $sformatf("STATUS 0x%08h, SETTINGS_RESET set after RESET_N", value));
    write_register(TEXTURE_THRESHOLD, 32'd99);
    write_register(IRQ_ENABLE, 32'h1);
    write_register(STATS_CONTROL, 32'h2);
    read_register(STATUS, value);
    check(value[8] === 1'b1, "SETTINGS_RESET kept by writes to other registers");
    write_register(CONTROL, 32'h1);
    read_register(STATUS, value);
    check(value[8] === 1'b0, "SETTINGS_RESET cleared by a CONTROL write");
    write_register(CONTROL, 32'h0);
    read_register(STATUS, value);
    check(value[8] === 1'b0, "SETTINGS_RESET stays clear after a second CONTROL write");

    // PLL B LOSES LOCK
    // core and ctrl are held in reset while PLL B is unlocked. The host settings, IRQ_STATUS
    // and the statistics window return to their reset values, the counters keep their counts,
    // and the counter events of the loss are raised after it.
    begin
      localparam int COUNTERS = 6;
      bit [6:0]  counter [COUNTERS] = '{FRAMES_VALID, FRAMES_ABORTED, FRAMES_DROPPED, SEARCHES_ABORTED,
                                       CAMERA_LOSSES, TRIGGERS_LOST};
      bit [31:0] added [COUNTERS] = '{1, 1, 1, 0, 0, 0};
      bit [31:0] counted [COUNTERS];
      bit [12:0] raised;
      int        mem_before, out_before;
      bit        held, pin_in_loss;

      write_register(IRQ_ENABLE, IRQ_USED);
      send_snapshot(16'h0456);
      out_frames_valid++;
      pulse_dropped();
      pulse_search_aborted();
      set_search(1);
      #(500);
      write_register(SOFT_RESET, 32'h4);
      cam_lock_pin = 0;
      #(1000);
      cam_lock_pin = 1;
      wait_present(1, 1.2e6);
      #(2000);
      write_register(IRQ_STATUS, 32'hFFFFFFFF);
      out_triggers_ignored++;
      #(1000);
      foreach (counter[index])
        read_register(counter[index], counted[index]);
      check(counted[0] != 0 && counted[2] != 0 && counted[3] == 2 && counted[4] != 0,
            $sformatf("counters before the loss of PLL B: FRAMES_VALID %0d, FRAMES_DROPPED %0d, SEARCHES_ABORTED %0d, CAMERA_LOSSES %0d",
                      counted[0], counted[2], counted[3], counted[4]));
      read_register(STATS_TAG, value);
      check(value[15:0] == 16'h0456 && value[31:16] != 0, $sformatf("STATS_TAG 0x%08h before the loss of PLL B", value));
      check(irq_pin === 1'b0, "HOST_IRQ_N low for TRIGGER_IGNORED before the loss of PLL B");

      mem_before = mem_pulses;
      out_before = out_pulses;
      core_pll_locked = 0;
      #(200);
      held = core_rst === 1'b1 && dut.ctrl_rst === 1'b1 && cam_rst === 1'b1 && mem_rst === 1'b0 && out_rst === 1'b0;
      pin_in_loss = irq_pin;
      check(held && pin_in_loss === 1'b1,
            $sformatf("PLL B unlocked: core %0b, ctrl %0b and cam %0b held, mem %0b and out %0b not, HOST_IRQ_N %0b",
                      core_rst, dut.ctrl_rst, cam_rst, mem_rst, out_rst, pin_in_loss));
      out_frames_valid++;
      @(posedge cam_clk) cam_frames_aborted <= cam_frames_aborted + 1;
      pulse_dropped();
      read_register(ID, value);
      check(value == 32'h0, $sformatf("a read during the loss of PLL B returns 0x%08h, SPI_MISO low", value));
      core_pll_locked = 1;
      @(negedge dut.ctrl_rst);
      check(mem_pulses == mem_before && out_pulses == out_before, "mem and out not reset by the loss of PLL B");
      #(1000);
      raised = dut.register_file.irq_status;
      check(raised == 13'h0811,
            $sformatf("IRQ_STATUS 0x%04h 1 us after the loss of PLL B, expected 0x0811 (the three events of the loss)",
                      raised));
      check(irq_pin === 1'b1, "HOST_IRQ_N high after the loss of PLL B with IRQ_ENABLE at zero");
      read_register(STATUS, value);
      check(value[8] === 1'b1, $sformatf("STATUS 0x%08h, SETTINGS_RESET set by the loss of PLL B", value));
      expect_register(CONTROL, 32'h3, "CONTROL reset by the loss of PLL B");
      expect_register(TEXTURE_THRESHOLD, 32'd160, "TEXTURE_THRESHOLD reset by the loss of PLL B");
      expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset by the loss of PLL B");
      expect_register(STATS_CONTROL, 32'h4, "STATS_CONTROL reset by the loss of PLL B");
      expect_register(STATS_TAG, 32'h0, "STATS_TAG zero after the loss of PLL B");
      expect_register(7'h22, 32'h0, "statistics window zero after the loss of PLL B");
      foreach (counter[index])
        expect_register(counter[index], counted[index] + added[index], "counter kept through the loss of PLL B");
      write_register(IRQ_ENABLE, 32'h1);
      #(100);
      check(irq_pin === 1'b0, "HOST_IRQ_N low once the host enables FRAME_VALID_SENT again");
      write_register(CONTROL, 32'h3);
      read_register(STATUS, value);
      check(value[8] === 1'b0, "SETTINGS_RESET cleared by the CONTROL write after the loss of PLL B");
      write_register(IRQ_ENABLE, 32'h0);

      // PLL B lost during a search. The abort is counted once, as the core reset ends.
      begin
        bit [31:0] aborts_before;
        read_register(SEARCHES_ABORTED, aborts_before);
        set_search(1);
        #(500);
        core_pll_locked = 0;
        #(2000);
        core_pll_locked = 1;
        @(negedge dut.ctrl_rst);
        #(1000);
        raised = dut.register_file.irq_status;
        check(raised == 13'h0020,
              $sformatf("IRQ_STATUS 0x%04h 1 us after the loss of PLL B during a search, expected 0x0020 (SEARCH_ABORTED)",
                        raised));
        check(core_search_active === 1'b0, "search ended by the loss of PLL B");
        expect_register(SEARCHES_ABORTED, aborts_before + 1, "loss of PLL B during a search counted");
        #(5000);
        expect_register(SEARCHES_ABORTED, aborts_before + 1, "loss of PLL B during a search counted once");
        write_register(CONTROL, 32'h3);
      end

      // RESET_N clears the counts that a loss of lock keeps.
      reset_n = 0;
      #(200);
      reset_n = 1;
      @(negedge dut.ctrl_rst);
      expect_register(FRAMES_DROPPED, 32'h0, "FRAMES_DROPPED cleared by RESET_N");
      expect_register(SEARCHES_ABORTED, 32'h0, "SEARCHES_ABORTED cleared by RESET_N");
    end

    check(miso_errors == 0, $sformatf("SPI_MISO low outside read data (%0d errors)", miso_errors));

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(failed == 0 ? 0 : 1);
  end

  initial begin
    #(40e6);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    tb_exit(1);
  end

endmodule
