// Host register map, interrupt logic and soft reset requests.
module registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        por_rst,             // RESET_N only

  // BUS
  input  logic [6:0]  address,
  input  logic        write_strobe,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // CONFIGURATION
  output logic        control_enable,
  output logic        control_temporal,
  output logic [12:0] texture_threshold,
  output logic [3:0]  soft_reset_toggle,   // cam, mem, core, out
  output logic        host_irq_n,

  // STATUS
  input  logic        sdram_ready,
  input  logic        camera_present,
  input  logic        cam_lock,
  input  logic        search_busy,
  input  logic        output_locked,
  input  logic        pll_mem_lock,
  input  logic        pll_core_lock,
  input  logic [15:0] frame_number,

  // COUNTER COPIES
  input  logic [31:0] frames_captured,
  input  logic [31:0] cam_frames_aborted,
  input  logic [5:0]  cam_abort_cause,
  input  logic [31:0] frames_valid,
  input  logic [31:0] frames_invalid,
  input  logic [31:0] late_lines,
  input  logic [31:0] search_cycles_l2,
  input  logic [31:0] search_cycles_l1,
  input  logic [31:0] search_cycles_l0,
  input  logic [31:0] textured_count,
  input  logic [31:0] triggers_ignored,
  input  logic [31:0] core_searches_aborted,
  input  logic [31:0] frames_dropped,
  input  logic [31:0] triggers_lost,
  input  logic [15:0] last_valid_frame,
  input  logic [31:0] flow_write_overruns,

  // EVENTS
  input  logic        watchdog_abort,
  input  logic [5:0]  watchdog_abort_cause,
  input  logic        camera_lost_event,
  input  logic        camera_returned_event,

  // MOTION STATISTICS WINDOW
  input  logic [31:0] stats_read_data,
  input  logic        stats_valid,
  input  logic        stats_published,
  output logic        frame_ended
);

  localparam logic [6:0] ADDR_ID                = 7'h00;
  localparam logic [6:0] ADDR_VERSION           = 7'h01;
  localparam logic [6:0] ADDR_CONTROL           = 7'h02;
  localparam logic [6:0] ADDR_SOFT_RESET        = 7'h03;
  localparam logic [6:0] ADDR_STATUS            = 7'h04;
  localparam logic [6:0] ADDR_IRQ_STATUS        = 7'h05;
  localparam logic [6:0] ADDR_IRQ_ENABLE        = 7'h06;
  localparam logic [6:0] ADDR_TEXTURE_THRESHOLD = 7'h07;
  localparam logic [6:0] ADDR_FRAMES_CAPTURED   = 7'h08;
  localparam logic [6:0] ADDR_FRAMES_ABORTED    = 7'h09;
  localparam logic [6:0] ADDR_FRAMES_VALID      = 7'h0A;
  localparam logic [6:0] ADDR_FRAMES_INVALID    = 7'h0B;
  localparam logic [6:0] ADDR_LATE_LINES        = 7'h0C;
  localparam logic [6:0] ADDR_SEARCH_CYCLES_L2  = 7'h0D;
  localparam logic [6:0] ADDR_SEARCH_CYCLES_L1  = 7'h0E;
  localparam logic [6:0] ADDR_SEARCH_CYCLES_L0  = 7'h0F;
  localparam logic [6:0] ADDR_ABORT_CAUSE       = 7'h10;
  localparam logic [6:0] ADDR_TEXTURED_COUNT    = 7'h11;
  localparam logic [6:0] ADDR_TRIGGERS_IGNORED  = 7'h12;
  localparam logic [6:0] ADDR_FLOW_WRITE_OVERRUNS = 7'h13;
  localparam logic [6:0] ADDR_SEARCHES_ABORTED  = 7'h14;
  localparam logic [6:0] ADDR_CAMERA_LOSSES     = 7'h15;
  localparam logic [6:0] ADDR_FRAMES_DROPPED    = 7'h16;
  localparam logic [6:0] ADDR_TRIGGERS_LOST     = 7'h17;
  localparam logic [6:0] ADDR_LAST_VALID_FRAME  = 7'h18;

  localparam logic [31:0] DEVICE_ID      = 32'h464C4F57;
  localparam logic [31:0] DEVICE_VERSION = 32'h00010000;

  // IRQ bit positions
  localparam int IRQ_FRAME_VALID_SENT   = 0;
  localparam int IRQ_FRAME_INVALID_SENT = 1;
  localparam int IRQ_CAMERA_LOST        = 2;
  localparam int IRQ_CAMERA_RETURNED    = 3;
  localparam int IRQ_CAPTURE_ABORTED    = 4;
  localparam int IRQ_SEARCH_ABORTED     = 5;
  localparam int IRQ_TRIGGER_IGNORED    = 6;
  localparam int IRQ_STATISTICS_READY   = 7;
  localparam int IRQ_FLOW_WRITE_OVERRUN = 8;
  localparam int IRQ_FRAME_CAPTURED     = 9;
  localparam int IRQ_LINE_LATE          = 10;
  localparam int IRQ_FRAME_DROPPED      = 11;
  localparam int IRQ_TRIGGER_LOST       = 12;

  localparam int                  IRQ_BITS = 13;
  localparam logic [IRQ_BITS-1:0] IRQ_USED = 13'h1FFF;

  wire write_control   = write_strobe && address == ADDR_CONTROL;
  wire write_soft      = write_strobe && address == ADDR_SOFT_RESET;
  wire write_irq_clear = write_strobe && address == ADDR_IRQ_STATUS;
  wire write_enable    = write_strobe && address == ADDR_IRQ_ENABLE;
  wire write_threshold = write_strobe && address == ADDR_TEXTURE_THRESHOLD;

  // CONFIGURATION
  logic settings_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable    <= 1'b1;
      control_temporal  <= 1'b1;
      texture_threshold <= 13'd160;
      settings_reset    <= 1'b1;
    end else begin
      if (write_control) begin
        {control_temporal, control_enable} <= write_data[1:0];
        settings_reset                     <= 1'b0;
      end
      if (write_threshold)
        texture_threshold <= write_data[12:0];
    end
  end

  // The domains take every change of a toggle as a request, and their synchronizers are
  // cleared by RESET_N only, so the toggles must keep their value through a ctrl reset.
  always_ff @(posedge clk) begin
    if (por_rst)
      soft_reset_toggle <= '0;
    else if (!rst && write_soft)
      soft_reset_toggle <= soft_reset_toggle ^ write_data[3:0];
  end

  // CAPTURE ABORTS
  // Aborts counted in cam arrive as a changed copy. Frames cut off by a stopped camera
  // clock are counted here, because cam cannot count without its clock.
  logic [31:0] cam_aborted_seen, watchdog_aborts;
  logic [5:0]  abort_cause;

  wire cam_abort = cam_frames_aborted != cam_aborted_seen;

  // Counts and the last copies seen are cleared by RESET_N only, and held through a ctrl
  // reset, so that a loss of lock of PLL B neither clears a counter nor raises its event twice.
  always_ff @(posedge clk) begin
    if (por_rst) begin
      cam_aborted_seen <= '0;
      watchdog_aborts  <= '0;
      abort_cause      <= '0;
    end else if (!rst) begin
      cam_aborted_seen <= cam_frames_aborted;
      if (watchdog_abort)
        watchdog_aborts <= watchdog_aborts + 32'd1;
      if (cam_abort || watchdog_abort)
        abort_cause <= (cam_abort ? cam_abort_cause : 6'd0)
                       | (watchdog_abort ? watchdog_abort_cause : 6'd0);
    end
  end

  wire [31:0] frames_aborted = cam_frames_aborted + watchdog_aborts;

  // CTRL COUNTERS
  logic [31:0] camera_losses;

  always_ff @(posedge clk) begin
    if (por_rst)
      camera_losses <= '0;
    else if (!rst && camera_lost_event)
      camera_losses <= camera_losses + 32'd1;
  end

  // INTERRUPTS
  logic [31:0] valid_seen, invalid_seen, ignored_seen, searches_seen;
  logic [31:0] captured_seen, late_seen, dropped_seen, lost_seen, overruns_seen;
  logic [IRQ_BITS-1:0] irq_status, irq_enable, irq_events;

  always_comb begin
    irq_events                         = '0;
    irq_events[IRQ_FRAME_VALID_SENT]   = frames_valid != valid_seen;
    irq_events[IRQ_FRAME_INVALID_SENT] = frames_invalid != invalid_seen;
    irq_events[IRQ_CAMERA_LOST]        = camera_lost_event;
    irq_events[IRQ_CAMERA_RETURNED]    = camera_returned_event;
    irq_events[IRQ_CAPTURE_ABORTED]    = cam_abort || watchdog_abort;
    irq_events[IRQ_SEARCH_ABORTED]     = core_searches_aborted != searches_seen;
    irq_events[IRQ_TRIGGER_IGNORED]    = triggers_ignored != ignored_seen;
    irq_events[IRQ_STATISTICS_READY]   = stats_published;
    irq_events[IRQ_FLOW_WRITE_OVERRUN] = flow_write_overruns != overruns_seen;
    irq_events[IRQ_FRAME_CAPTURED]     = frames_captured != captured_seen;
    irq_events[IRQ_LINE_LATE]          = late_lines != late_seen;
    irq_events[IRQ_FRAME_DROPPED]      = frames_dropped != dropped_seen;
    irq_events[IRQ_TRIGGER_LOST]       = triggers_lost != lost_seen;
  end

  assign frame_ended = irq_events[IRQ_FRAME_VALID_SENT] || irq_events[IRQ_FRAME_INVALID_SENT];

  always_ff @(posedge clk) begin
    if (por_rst) begin
      valid_seen    <= '0;
      invalid_seen  <= '0;
      ignored_seen  <= '0;
      searches_seen <= '0;
      captured_seen <= '0;
      late_seen     <= '0;
      dropped_seen  <= '0;
      lost_seen     <= '0;
      overruns_seen <= '0;
    end else if (!rst) begin
      valid_seen    <= frames_valid;
      invalid_seen  <= frames_invalid;
      ignored_seen  <= triggers_ignored;
      searches_seen <= core_searches_aborted;
      captured_seen <= frames_captured;
      late_seen     <= late_lines;
      dropped_seen  <= frames_dropped;
      lost_seen     <= triggers_lost;
      overruns_seen <= flow_write_overruns;
    end
  end

  // A clear and a new event in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      host_irq_n <= 1'b1;
    end else begin
      irq_status    <= ((irq_status & ~(write_irq_clear ? write_data[IRQ_BITS-1:0] : '0)) | irq_events) & IRQ_USED;
      if (write_enable)
        irq_enable <= write_data[IRQ_BITS-1:0] & IRQ_USED;
      host_irq_n <= !(|(irq_status & irq_enable));
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ID:                read_data = DEVICE_ID;
      ADDR_VERSION:           read_data = DEVICE_VERSION;
      ADDR_CONTROL:           read_data = {30'd0, control_temporal, control_enable};
      ADDR_STATUS:            read_data = {frame_number, 7'd0, settings_reset, stats_valid, pll_core_lock, pll_mem_lock,
                                           output_locked, search_busy, cam_lock, camera_present, sdram_ready};
      ADDR_IRQ_STATUS:        read_data = 32'(irq_status);
      ADDR_IRQ_ENABLE:        read_data = 32'(irq_enable);
      ADDR_TEXTURE_THRESHOLD: read_data = {19'd0, texture_threshold};
      ADDR_FRAMES_CAPTURED:   read_data = frames_captured;
      ADDR_FRAMES_ABORTED:    read_data = frames_aborted;
      ADDR_FRAMES_VALID:      read_data = frames_valid;
      ADDR_FRAMES_INVALID:    read_data = frames_invalid;
      ADDR_LATE_LINES:        read_data = late_lines;
      ADDR_SEARCH_CYCLES_L2:  read_data = search_cycles_l2;
      ADDR_SEARCH_CYCLES_L1:  read_data = search_cycles_l1;
      ADDR_SEARCH_CYCLES_L0:  read_data = search_cycles_l0;
      ADDR_ABORT_CAUSE:       read_data = {26'd0, abort_cause};
      ADDR_TEXTURED_COUNT:    read_data = textured_count;
      ADDR_TRIGGERS_IGNORED:  read_data = triggers_ignored;
      ADDR_FLOW_WRITE_OVERRUNS: read_data = flow_write_overruns;
      ADDR_SEARCHES_ABORTED:  read_data = core_searches_aborted;
      ADDR_CAMERA_LOSSES:     read_data = camera_losses;
      ADDR_FRAMES_DROPPED:    read_data = frames_dropped;
      ADDR_TRIGGERS_LOST:     read_data = triggers_lost;
      ADDR_LAST_VALID_FRAME:  read_data = {16'd0, last_valid_frame};
      default:                read_data = address[6:5] == 2'b01 ? stats_read_data : '0;
    endcase
  end

endmodule
