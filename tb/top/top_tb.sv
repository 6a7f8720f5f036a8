`timescale 1ps/1ps

module top_tb;
  import top_tb_pkg::*;

  parameter int ACTIVE_LINES    = 64;
  parameter int OUTPUT_DELAY    = 57_600;
  parameter int FREE_RUN_PERIOD = 168_000;
  parameter int CAMERA_LINES    = 100;

  // REGISTERS
  localparam bit [6:0] ID                = 7'h00;
  localparam bit [6:0] VERSION           = 7'h01;
  localparam bit [6:0] CONTROL           = 7'h02;
  localparam bit [6:0] SOFT_RESET        = 7'h03;
  localparam bit [6:0] STATUS            = 7'h04;
  localparam bit [6:0] IRQ_STATUS        = 7'h05;
  localparam bit [6:0] IRQ_ENABLE        = 7'h06;
  localparam bit [6:0] TEXTURE_THRESHOLD = 7'h07;
  localparam bit [6:0] FRAMES_CAPTURED   = 7'h08;
  localparam bit [6:0] FRAMES_ABORTED    = 7'h09;
  localparam bit [6:0] FRAMES_VALID      = 7'h0A;
  localparam bit [6:0] FRAMES_INVALID    = 7'h0B;
  localparam bit [6:0] LATE_LINES        = 7'h0C;
  localparam bit [6:0] SEARCH_CYCLES_L2  = 7'h0D;
  localparam bit [6:0] SEARCH_CYCLES_L1  = 7'h0E;
  localparam bit [6:0] SEARCH_CYCLES_L0  = 7'h0F;
  localparam bit [6:0] ABORT_CAUSE       = 7'h10;
  localparam bit [6:0] TEXTURED_COUNT    = 7'h11;
  localparam bit [6:0] TRIGGERS_IGNORED  = 7'h12;
  localparam bit [6:0] FLOW_WRITE_OVERRUNS = 7'h13;
  localparam bit [6:0] SEARCHES_ABORTED  = 7'h14;
  localparam bit [6:0] CAMERA_LOSSES     = 7'h15;
  localparam bit [6:0] FRAMES_DROPPED    = 7'h16;
  localparam bit [6:0] TRIGGERS_LOST     = 7'h17;
  localparam bit [6:0] LAST_VALID_FRAME  = 7'h18;

  // PINS
  logic        OSC_48M = 1'b0;
  logic        RESET_N = 1'b0;

  wire         SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
  wire  [1:0]  SDRAM_BA;
  wire  [12:0] SDRAM_A;
  wire  [3:0]  SDRAM_DQM;
  wire  [31:0] SDRAM_DQ;

  logic        CAM_PCLK, CAM_HSYNC, CAM_VSYNC, CAM_DE, CAM_LOCK, CAM_PASS;
  logic [15:0] CAM_D;

  wire         FLOW_PCLK, FLOW_HSYNC, FLOW_VSYNC, FLOW_DE, FLOW_FRAME_VALID;
  wire  [23:0] FLOW_D;

  logic        SPI_SCLK = 1'b0, SPI_CS_N = 1'b1, SPI_MOSI = 1'b0;
  wire         SPI_MISO, HOST_IRQ_N;

  // BOARD CLOCK
  // Half periods of 10417, 10417 and 10416 ps repeat every three cycles, which is
  // exactly 48 MHz on average.
  initial
    forever begin
      #10417 OSC_48M = 1'b1;
      #10417 OSC_48M = 1'b0;
      #10416 OSC_48M = 1'b1;
      #10417 OSC_48M = 1'b0;
      #10417 OSC_48M = 1'b1;
      #10416 OSC_48M = 1'b0;
    end

  // DEVICE UNDER TEST
  flow_top #(
    .ACTIVE_LINES(ACTIVE_LINES), .OUTPUT_DELAY(OUTPUT_DELAY), .FREE_RUN_PERIOD(FREE_RUN_PERIOD)
  ) dut (
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N), .SDRAM_RAS_N(SDRAM_RAS_N),
    .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N), .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A),
    .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ),
    .CAM_PCLK(CAM_PCLK), .CAM_D(CAM_D), .CAM_HSYNC(CAM_HSYNC), .CAM_VSYNC(CAM_VSYNC), .CAM_DE(CAM_DE),
    .CAM_LOCK(CAM_LOCK), .CAM_PASS(CAM_PASS),
    .FLOW_PCLK(FLOW_PCLK), .FLOW_D(FLOW_D), .FLOW_HSYNC(FLOW_HSYNC), .FLOW_VSYNC(FLOW_VSYNC),
    .FLOW_DE(FLOW_DE), .FLOW_FRAME_VALID(FLOW_FRAME_VALID),
    .SPI_SCLK(SPI_SCLK), .SPI_CS_N(SPI_CS_N), .SPI_MOSI(SPI_MOSI), .SPI_MISO(SPI_MISO),
    .HOST_IRQ_N(HOST_IRQ_N),
    .OSC_48M(OSC_48M), .RESET_N(RESET_N)
  );

  // SDRAM
  int          sdram_pin_errors;
  logic [31:0] sdram_model_errors;

  sdram_board board (
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N), .SDRAM_RAS_N(SDRAM_RAS_N),
    .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N), .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A),
    .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ), .pin_errors(sdram_pin_errors),
    .model_errors(sdram_model_errors)
  );

  // CAMERA
  logic opened = 1'b0;
  int   frames = 0;
  int   camera_frame, camera_line;
  logic camera_strobe, camera_done;

  camera_source camera (
    .enable(opened && RESET_N), .frames(frames),
    .CAM_PCLK(CAM_PCLK), .CAM_D(CAM_D), .CAM_HSYNC(CAM_HSYNC), .CAM_VSYNC(CAM_VSYNC), .CAM_DE(CAM_DE),
    .CAM_LOCK(CAM_LOCK), .CAM_PASS(CAM_PASS),
    .frame_position(camera_frame), .line_position(camera_line), .line_strobe(camera_strobe),
    .done(camera_done)
  );

  // SEARCH PROGRESS
  // Level starts and the last pixel of level-0 rows 0 and 1 of each tile, for the frame schedule.
  // With +rows=FILE the level starts, the first and last pixel of every tile row and the pass
  // ends are also written to FILE in core cycles, in the format of the core testbench's --rows.
  int     rows_file = 0;
  longint core_cycle = 0;
  logic   pass_idle_before = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("rows=%s", path))
      rows_file = $fopen(path, "w");
  end

  final
    if (rows_file != 0)
      $fclose(rows_file);

  // The netlist keeps none of these names, so it logs no search progress.
`ifndef GATE_NETLIST
  always @(posedge dut.core_clk) begin
    if (dut.result_start)
      tb_level_start($time, int'(dut.result_frame), int'(dut.result_level));
    for (int k = 0; k < 4; k++)
      if (dut.result_valid[k] && dut.result_col[k] == 9'd319 && dut.result_row[k] < 10'd2)
        tb_row_done($time, int'(dut.result_frame), k, int'(dut.result_row[k]));

    core_cycle = core_cycle + 1;
    if (rows_file != 0) begin
      if (dut.result_start)
        $fwrite(rows_file, "start %0d %0d\n", dut.result_level, core_cycle);
      if (dut.core.pass_idle && !pass_idle_before)
        $fwrite(rows_file, "idle %0d %0d\n", dut.core.level, core_cycle);
      pass_idle_before = dut.core.pass_idle;
      for (int k = 0; k < 4; k++)
        if (dut.core.res_valid[k] && (dut.core.res_col[k] == 0 || dut.core.res_col[k] == (9'd320 >> dut.core.level) - 9'd1))
          $fwrite(rows_file, "%s %0d %0d %0d %0d\n", dut.core.res_col[k] == 0 ? "first" : "last", dut.core.level, k,
                  dut.core.res_row[k], core_cycle);
    end
  end
`endif

  // SEARCH BUSY
  // The core's busy level chooses the trigger bound T of each camera frame. The netlist keeps
  // no such name, so a gate-level run holds it low and takes the 10 us bound throughout.
  logic search_busy;
`ifndef GATE_NETLIST
  assign search_busy = dut.search_busy;
`else
  assign search_busy = 1'b0;
`endif

  always @(search_busy)
    tb_search_busy($time, int'(search_busy));

  // WATCHDOG
`ifndef GATE_NETLIST
  always @(posedge dut.control.camera_watchdog.timeout_event)
    tb_watchdog_timeout($time);
`endif

  // CAMERA LOSS
  camera_loss_check #(
    .ACTIVE_LINES(ACTIVE_LINES), .OUTPUT_DELAY(OUTPUT_DELAY), .FREE_RUN_PERIOD(FREE_RUN_PERIOD)
  ) camera_loss (
    .RESET_N(RESET_N), .CAM_PCLK(CAM_PCLK), .CAM_VSYNC(CAM_VSYNC), .CAM_DE(CAM_DE), .CAM_LOCK(CAM_LOCK),
    .CAM_PASS(CAM_PASS), .FLOW_PCLK(FLOW_PCLK), .FLOW_VSYNC(FLOW_VSYNC), .FLOW_DE(FLOW_DE),
    .FLOW_FRAME_VALID(FLOW_FRAME_VALID), .SPI_SCLK(SPI_SCLK), .SPI_CS_N(SPI_CS_N), .SPI_MOSI(SPI_MOSI),
    .search_busy(search_busy)
  );

  // FLOW SINK
  // The SoC samples on the rising edge of FLOW_PCLK. The outputs must keep its setup
  // and hold with the 1.5 ns output skew of the interface document charged to both.
  localparam realtime FLOW_SETUP = 3500.0;
  localparam realtime FLOW_HOLD  = 2500.0;

  logic    sink_on = 1'b0;
  logic    snapshot_due = 1'b0;    // registers are read 50 us after every output frame
  longint  snapshot_time = 0;
  realtime flow_changed = 0, flow_edge = -1.0e9;

  always @(FLOW_D or FLOW_DE or FLOW_HSYNC or FLOW_VSYNC or FLOW_FRAME_VALID) begin
    if (sink_on && $realtime - flow_edge < FLOW_HOLD)
      tb_fault("flow hold", $sformatf("flow outputs changed %0.2f ns after FLOW_PCLK rose at %0.3f us",
                         ($realtime - flow_edge) / 1000.0, $realtime / 1.0e6));
    flow_changed = $realtime;
  end

  always @(posedge FLOW_PCLK) begin
    if (sink_on) begin
      if ($realtime - flow_changed < FLOW_SETUP)
        tb_fault("flow setup", $sformatf("flow outputs changed %0.2f ns before FLOW_PCLK rose at %0.3f us",
                           ($realtime - flow_changed) / 1000.0, $realtime / 1.0e6));
      if (tb_sink_sample($time, int'(FLOW_DE), int'(FLOW_HSYNC), int'(FLOW_VSYNC), int'(FLOW_FRAME_VALID),
                         int'(FLOW_D)) != 0) begin
        snapshot_due  = 1'b1;
        snapshot_time = $time + 50_000_000;
      end
    end
    flow_edge = $realtime;
  end

  // STORED VECTORS
  // Flow buffer f of the specification's SDRAM map, read straight from the part's array
  function automatic void compare_flow_buffer(input int frame, input int buffer);
    int base, rows, words, pitch;
    for (int level = 0; level < 3; level++) begin
      base  = 'h1B0000 + buffer * 'h90000 + (level == 0 ? 0 : level == 1 ? 'h64000 : 'h7D000);
      rows  = ACTIVE_LINES >> level;
      words = (1280 >> level) / 8 * 3;
      pitch = 512 >> level;
      for (int row = 0; row < rows; row++)
        for (int word = 0; word < words; word++)
          tb_stored_word(frame, level, row * words + word, int'(board.part.storage[base + row * pitch + word]));
    end
    tb_stored_done(frame);
    compare_pyramid_buffer(frame);
  endfunction

  // Pyramid buffer b of the SDRAM map, 4 pixels a word
  function automatic void compare_pyramid_buffer(input int frame);
    int buffer, base;
    buffer = tb_pyramid_buffer(frame);
    for (int level = 0; level < 3; level++) begin
      base = buffer * 'h90000 + (level == 0 ? 0 : level == 1 ? 'h64000 : 'h7D000);
      for (int row = 0; row < ACTIVE_LINES >> level; row++)
        for (int word = 0; word < 320 >> level; word++)
          tb_pyramid_word(frame, level, row, word, int'(board.part.storage[base + row * (512 >> level) + word]));
    end
    tb_pyramid_done(frame, buffer);
  endfunction

  // mode 0 after every camera line, 1 before a mem reset, 2 at the end
  function automatic void compare_due(input int mode);
    int frame, buffer;
    while (tb_compare_due($time, mode, frame, buffer) != 0)
      compare_flow_buffer(frame, buffer);
  endfunction

  // SPI HOST
  localparam int SPI_HALF_PS = 125_000;     // 4 MHz
  localparam int SPI_GAP_PS  = 250_000;     // SPI_CS_N high between frames
  localparam int IRQ_LEAD_PS = 100_000;

  bit irq_before, irq_after;
  int irq_enable_shadow = 0;
  bit spi_hold_last = 1'b0;   // holds back the last rising SCLK edge of a frame

  task automatic spi_frame(input bit read, input bit [6:0] address, input bit [31:0] data,
                           output bit [31:0] result);
    bit [47:0] bits;
    int        count;
    count  = read ? 48 : 40;
    bits   = read ? {1'b1, address, 40'd0} : {1'b0, address, data, 8'd0};
    result = '0;
    SPI_CS_N = 1'b0;
    for (int index = 0; index < count; index++) begin
      SPI_MOSI = bits[47 - index];
      #(SPI_HALF_PS - IRQ_LEAD_PS);
      if (index == 7)
        irq_before = HOST_IRQ_N;
      #(IRQ_LEAD_PS);
      if (index == count - 1)
        wait (!spi_hold_last);
      SPI_SCLK = 1'b1;
      if (read && index >= 16)
        result = {result[30:0], SPI_MISO};
      else if (SPI_MISO !== 1'b0)
        tb_fault("miso in frame", $sformatf("SPI_MISO high outside read data, bit %0d of a %s of 0x%02h at %0.3f us",
                           index, read ? "read" : "write", address, $realtime / 1.0e6));
      #(SPI_HALF_PS);
      SPI_SCLK = 1'b0;
    end
    #(SPI_HALF_PS);
    SPI_MOSI = 1'b0;
    SPI_CS_N = 1'b1;
    irq_after = HOST_IRQ_N;
    #(SPI_GAP_PS);
  endtask

  task automatic spi_read(input bit [6:0] address, output bit [31:0] value);
    spi_frame(1'b1, address, '0, value);
  endtask

  // HOST_IRQ_N may follow a new IRQ_ENABLE before the frame ends, so the shadow holds the
  // bits of both values during the write.
  task automatic spi_write(input bit [6:0] address, input bit [31:0] value);
    bit [31:0] unused;
    if (address == IRQ_ENABLE)
      irq_enable_shadow |= value;
    spi_frame(1'b0, address, value, unused);
    if (address == IRQ_ENABLE)
      irq_enable_shadow = value;
  endtask

  task automatic expect_register(input bit [6:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    spi_read(address, value);
    if (value != expected)
      tb_error($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    else
      tb_note($sformatf("%s reads 0x%08h", name, value));
  endtask

  task automatic read_snapshot(input bit final_read);
    bit [31:0] value [25];
    longint    start;
    start = $time;
    foreach (value[address])
      value[address] = '0;
    for (int address = SEARCH_CYCLES_L2; address <= SEARCH_CYCLES_L0; address++)
      spi_read(7'(address), value[address]);
    spi_read(STATUS, value[STATUS]);
    for (int address = FRAMES_CAPTURED; address <= TRIGGERS_IGNORED; address++)
      if (address < SEARCH_CYCLES_L2 || address > SEARCH_CYCLES_L0)
        spi_read(7'(address), value[address]);
    tb_registers(start, int'(final_read), value[STATUS], value[FRAMES_CAPTURED], value[FRAMES_ABORTED],
                 value[FRAMES_VALID], value[FRAMES_INVALID], value[LATE_LINES], value[SEARCH_CYCLES_L2],
                 value[SEARCH_CYCLES_L1], value[SEARCH_CYCLES_L0], value[ABORT_CAUSE],
                 value[TEXTURED_COUNT], value[TRIGGERS_IGNORED]);
    for (int address = SEARCHES_ABORTED; address <= LAST_VALID_FRAME; address++)
      spi_read(7'(address), value[address]);
    tb_error_counters(start, int'(final_read), value[SEARCHES_ABORTED], value[CAMERA_LOSSES],
                      value[FRAMES_DROPPED], value[TRIGGERS_LOST], value[LAST_VALID_FRAME]);
  endtask

  // The clear is followed by a read, whose HOST_IRQ_N sample shows the release.
  task automatic service_irq(output bit [31:0] status);
    bit [31:0] remaining;
    longint    start;
    start = $time;
    spi_read(IRQ_STATUS, status);
    tb_irq_read(start, status, irq_enable_shadow, irq_before, irq_after);
    if (status != 0) begin
      spi_write(IRQ_STATUS, status);
      spi_read(IRQ_STATUS, remaining);
      tb_irq_cleared($time, status, remaining, irq_enable_shadow, irq_before, irq_after);
    end
  endtask

  // A mem reset restarts the SDRAM initialization, so STATUS.SDRAM_READY is polled until
  // it returns, and the time it was low is checked.
  task automatic watch_sdram_ready(input longint reset_time);
    bit [31:0] status;
    longint    low_from = -1;
    while ($time - reset_time < 1_000_000_000) begin
      spi_read(STATUS, status);
      if (!status[0] && low_from < 0)
        low_from = $time;
      if (status[0] && low_from >= 0)
        break;
    end
    tb_sdram_ready(reset_time, low_from, status[0] ? $time : -1);
  endtask

  // SOFT RESETS
  int     resets [$];        // domain bits of the resets still to be written
  longint reset_due [$];     // and the time from which each is written

  always @(camera_strobe) begin
    int     domains;
    longint delay;
    while (tb_soft_reset(camera_frame, camera_line, domains, delay) != 0) begin
      resets.push_back(domains);
      reset_due.push_back($time + delay);
    end
    compare_due(0);
  end

  // Every soft reset is followed at once by a read of STATUS, the earliest access that
  // SPI allows after the reset. One marked after_search (bit 8) is written only once
  // STATUS.SEARCH_BUSY reads 0.
  task automatic soft_reset(input int domains);
    bit [31:0] status;
    bit [31:0] held [3];
    longint    reset_time;
    bit        stopped;
    if (domains[8]) begin
      reset_time = $time;
      do
        spi_read(STATUS, status);
      while (status[3] && $time - reset_time < 1_000_000_000);
      tb_check(int'(!status[3]), $sformatf("STATUS 0x%08h at %0.3f ms, SEARCH_BUSY read 0 before the soft reset",
                                           status, $realtime / 1.0e9));
    end
    stopped = domains[1] && tb_clock_stopped($time) != 0;
    if (domains[1])
      compare_due(1);
    if (stopped)
      read_held(held);
    spi_write(SOFT_RESET, domains & 'hF);
    reset_time = $time;
    tb_note_reset(reset_time, domains);
    spi_read(STATUS, status);
    tb_note($sformatf("STATUS 0x%08h in the first access after the soft reset", status));
    if (domains[1])
      watch_sdram_ready(reset_time);
    if (stopped)
      check_held(held, reset_time);
  endtask

  // MEM RESET WITH CAM_PCLK STOPPED
  // Nothing can reach the pyramid port without the camera clock, so no frame may be captured,
  // numbered or dropped until it runs again. The registers are read again 0.4 ms after
  // SDRAM_READY has returned, when a stream left over from before the reset would have been
  // written.
  task automatic read_held(output bit [31:0] value [3]);
    spi_read(FRAMES_CAPTURED, value[0]);
    spi_read(STATUS, value[1]);
    spi_read(FRAMES_DROPPED, value[2]);
  endtask

  task automatic check_held(input bit [31:0] earlier [3], input longint reset_time);
    bit [31:0] later [3];
    bit        stopped;
    #(400_000_000);
    read_held(later);
    stopped = tb_clock_stopped($time) != 0;
    tb_check(int'(stopped && later[0] == earlier[0] && later[1][31:16] == earlier[1][31:16] && later[2] == 0),
             $sformatf("CAM_PCLK %s at %0.3f ms, mem reset at %0.3f ms: FRAMES_CAPTURED %0d then %0d, STATUS.FRAME_NUMBER %0d then %0d, FRAMES_DROPPED %0d then %0d",
                       stopped ? "still stopped" : "running again", $realtime / 1.0e9, real'(reset_time) / 1.0e9,
                       earlier[0], later[0], earlier[1][31:16], later[1][31:16], earlier[2], later[2]));
  endtask

  logic spi_enabled;

  // CORE SOFT RESETS AT A TRIGGER
  // A frame's trigger reaches out a fixed time after the last CAM_DE of the frame, to within
  // about 15 ns, so that time is measured on every frame and the last SCLK edge of the write is
  // placed from the frame before. The write is sent early and held before that edge.
  typedef struct {
    int     frame;
    longint lead;
  } trigger_reset_t;

  trigger_reset_t trigger_resets [$];
  int     active_end_frame = -1;
  longint active_end = -1, trigger_latency = -1;
  longint out_trigger [int], core_trigger [int];
  longint core_reset_from = -1, core_reset_to = -1;

  always @(camera_strobe) begin
    trigger_reset_t item;
    while (tb_trigger_reset(camera_frame, camera_line, item.lead) != 0) begin
      item.frame = camera_frame;
      trigger_resets.push_back(item);
    end
  end

  always @(negedge CAM_DE)
    if (camera_line == ACTIVE_LINES + 3) begin   // last active line
      active_end_frame = camera_frame;
      active_end = $time;
    end

`ifndef GATE_NETLIST
  always @(posedge dut.out_clk)
    if (dut.out_trigger_valid && active_end_frame >= 0 && !out_trigger.exists(active_end_frame)) begin
      out_trigger[active_end_frame] = $time;
      trigger_latency = $time - active_end;
    end

  always @(posedge dut.core_clk)
    if (dut.core_trigger_valid && active_end_frame >= 0 && !core_trigger.exists(active_end_frame))
      core_trigger[active_end_frame] = $time;

  always @(posedge dut.core_rst) core_reset_from = $time;
  always @(negedge dut.core_rst) core_reset_to = $time;
`endif

  task automatic trigger_reset(input trigger_reset_t item);
`ifdef GATE_NETLIST
    tb_error("a core soft reset at a trigger needs the trigger crossings, which the gate-level netlist does not keep");
`else
    bit [31:0] status, aborts_before, aborts_after, raised;
    longint    last_edge, target, reset_time;
    int        frame;
    frame = item.frame;
    if (spi_enabled && irq_enable_shadow != 0 && !HOST_IRQ_N)
      service_irq(raised);
    spi_read(SEARCHES_ABORTED, aborts_before);
    spi_hold_last = 1'b1;
    fork
      spi_write(SOFT_RESET, 32'h4);
      begin
        wait (active_end_frame == frame);
        target = active_end + trigger_latency - item.lead;
        if (trigger_latency < 0 || target < $time)
          tb_error($sformatf("core soft reset at the trigger of camera frame %0d: %s", frame,
                             trigger_latency < 0 ? "no trigger measured before" : "host taken too late"));
        else
          #(target - $time);
        last_edge = $time;
        spi_hold_last = 1'b0;
      end
    join
    reset_time = $time;
    tb_note_reset(reset_time, 4);
    spi_read(STATUS, status);
    tb_note($sformatf("STATUS 0x%08h in the first access after the soft reset", status));
    spi_read(SEARCHES_ABORTED, aborts_after);
    service_irq(raised);
    tb_trigger_reset_result(frame, item.lead, last_edge, out_trigger.exists(frame) ? out_trigger[frame] : -1,
                            core_trigger.exists(frame) ? core_trigger[frame] : -1, core_reset_from, core_reset_to,
                            aborts_before, aborts_after, raised);
`endif
  endtask

  `include "stats_host.svh"
  `include "register_checks.svh"

  // Setup 50 us after RESET_N. SETTINGS_RESET reads 1 until CONTROL is written.
  task automatic host_setup();
    bit [31:0] value;
    if (!HOST_IRQ_N)
      tb_error("HOST_IRQ_N low 50 us after RESET_N rose");
    if (!spi_enabled)
      return;
    check_reset_values();
    spi_write(ID, 32'hFFFF_FFFF);
    expect_register(ID, 32'h464C_4F57, "ID after a write");

    spi_write(CONTROL, tb_setting("control"));
    spi_write(TEXTURE_THRESHOLD, tb_setting("texture_threshold"));
    expect_register(CONTROL, tb_setting("control"), "CONTROL");
    expect_register(TEXTURE_THRESHOLD, tb_setting("texture_threshold"), "TEXTURE_THRESHOLD");
    spi_read(STATUS, value);
    tb_check(int'(!value[8]), $sformatf("STATUS 0x%08h after the first CONTROL write, SETTINGS_RESET clear", value));

    // Power-up events are cleared before the interrupt is enabled.
    if ($time < longint'(tb_setting("irq_arm_us")) * 1_000_000)
      #(longint'(tb_setting("irq_arm_us")) * 1_000_000 - $time);
    spi_read(IRQ_STATUS, value);
    tb_note($sformatf("IRQ_STATUS 0x%08h at power-up, cleared", value));
    spi_write(IRQ_STATUS, value);
    spi_write(IRQ_ENABLE, tb_setting("irq_enable"));
    setup_statistics();
  endtask

  `include "reset_host.svh"

  logic host_final = 1'b0, host_done = 1'b0;
  always @(negedge HOST_IRQ_N)
    if (sink_on && irq_enable_shadow == 0)
      tb_error($sformatf("HOST_IRQ_N fell at %0.3f us with IRQ_ENABLE zero", $realtime / 1.0e6));

  // Processes that depend on the scenario start 1 ps late, because with randomized
  // initial values the order of declaration initializers and initial blocks at time
  // zero is not fixed.
  initial begin : host
    bit [31:0] value;

    #1;
    wait (opened);
    spi_enabled = tb_setting("spi") != 0;

    // SPI AT THE RESET RELEASE
    // across: the first SCLK pulse of a VERSION read falls while ctrl is still in reset.
    // The rest of the frame must not be taken as a frame of its own, which would be a
    // write of zero to CONTROL. first: a frame starts in the first ctrl cycle after the
    // release.
    case (tb_setting("spi_release"))
      2: begin
        #(longint'(tb_setting("reset_us")) * 1_000_000 - 300_000);
        spi_read(VERSION, value);
        tb_note($sformatf("read across the release of RESET_N returned 0x%08h", value));
        expect_register(CONTROL, 32'h0000_0003, "CONTROL after a read across the release of RESET_N");
      end
      1: begin
        wait (RESET_N);
`ifdef GATE_NETLIST
        tb_error("spi_release first needs the ctrl reset, which the gate-level netlist does not keep");
`else
        @(negedge dut.control.ctrl_rst);
        expect_register(ID, 32'h464C_4F57, "ID read in the first ctrl cycle after the release of RESET_N");
`endif
      end
      default: ;
    endcase

    wait (RESET_N);
    #(50_000_000);
    host_setup();

    forever begin
      #(1_000_000);
      if (SPI_CS_N && SPI_MISO !== 1'b0)
        tb_fault("miso idle", $sformatf("SPI_MISO high while SPI_CS_N is high at %0.3f us", $realtime / 1.0e6));
      if (disturbances.size() > 0)
        disturb(disturbances.pop_front());
      else if (trigger_resets.size() > 0)
        trigger_reset(trigger_resets.pop_front());
      else if (resets.size() > 0 && $time >= reset_due[0]) begin
        void'(reset_due.pop_front());
        soft_reset(resets.pop_front());
      end else if (spi_enabled && statistics_action_due())
        statistics_action();
      else if (spi_enabled && irq_enable_shadow != 0 && !HOST_IRQ_N)
        service_irq(value);
      else if (spi_enabled && snapshot_due && $time >= snapshot_time) begin
        snapshot_due = 1'b0;
        read_snapshot(1'b0);
        read_statistics(0);
      end else if (host_final) begin
        read_snapshot(1'b1);
        read_statistics(1);
        service_irq(value);
        if (spi_enabled && tb_setting("register_sweep") != 0)
          register_sweep();
        host_done = 1'b1;
        break;
      end
    end
  end

  // FRAME COUNTER START
  // Testbench only: the device has no way to load its frame counter. The number is
  // deposited once the cam power-on reset has ended and before the first frame.
  initial begin : frame_counter_start
    int number;
    #1;
    wait (opened);
    number = tb_setting("first_number");
    if (number >= 0) begin
      wait (RESET_N);
`ifdef GATE_NETLIST
      tb_error("the frame counter cannot be deposited in the gate-level netlist");
`else
      wait (!dut.cam_por_rst);
      @(posedge CAM_PCLK);
      #1;
      dut.capture.frame_number = 16'(number);
      tb_note($sformatf("frame counter deposited at %0d, %0.3f us", number, $realtime / 1.0e6));
`endif
    end
  end

  // SCENARIO
  string scenario, sequence_file, expect_dir;

  initial begin : main
    if (!$value$plusargs("scenario=%s", scenario) || !$value$plusargs("seq=%s", sequence_file)
        || !$value$plusargs("expect=%s", expect_dir)) begin
      $display("usage: top_tb +scenario=FILE +seq=FILE.seq +expect=DIR");
      $finish;
    end
    if (tb_open(scenario, sequence_file, expect_dir, ACTIVE_LINES, OUTPUT_DELAY, FREE_RUN_PERIOD,
                CAMERA_LINES) != 0) begin
      void'(tb_finish($time));
      $finish;
    end
    frames = tb_setting("frames");
    opened = 1'b1;

    #(longint'(tb_setting("reset_us")) * 1_000_000);
    RESET_N = 1'b1;
    tb_note_reset($time, 'h10);
    sink_on = 1'b1;

    wait (camera_done);
    #(tb_tail_time($time) - $time);

    host_final = 1'b1;
    wait (host_done);
    compare_due(2);

    if (sdram_model_errors != 0)
      tb_error($sformatf("the SDRAM model reported %0d timing or protocol violations", sdram_model_errors));
    if (sdram_pin_errors != 0)
      tb_error($sformatf("%0d setup or hold violations at the SDRAM pins", sdram_pin_errors));
    camera_loss.report();
    if (tb_stats_setting("reset_n") != 0)
      statistics_reset_n();

    void'(tb_finish($time));
    $finish;
  end

  // A flood of SDRAM violations ends the run early.
  always @(sdram_model_errors)
    if (sdram_model_errors > 50) begin
      tb_error("more than 50 SDRAM model violations, run stopped");
      void'(tb_finish($time));
      $finish;
    end

  initial begin : time_limit
    #1;
    wait (opened);
    #(tb_time_limit());
    tb_error($sformatf("time limit of %0.1f ms reached", $realtime / 1.0e9));
    void'(tb_finish($time));
    $finish;
  end

endmodule
