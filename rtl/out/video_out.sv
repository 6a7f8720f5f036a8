// Flow video timing: locked and free-running frames, line read-out and output statistics.
module video_out #(
  parameter int ACTIVE_LINES    = 800,
  parameter int OUTPUT_DELAY    = 384_000,    // trigger to first active line, out clocks
  parameter int FREE_RUN_PERIOD = 1_680_000,
  parameter int PIN_STAGES      = 0           // registers the top level adds after flow_*
) (
  input  logic        out_clk,
  input  logic        out_rst,
  input  logic        stats_rst,              // RESET_N only

  // CONTROL
  input  logic        trigger_valid,
  input  logic [15:0] trigger_frame,
  input  logic        enable,                 // CONTROL.ENABLE, synchronized

  // RESULT ROWS
  input  logic        rows_open,
  input  logic [15:0] rows_frame,
  input  logic [9:0]  rows_complete,
  output logic [9:0]  consume_to,
  output logic [1:0]  read_tile,
  output logic [3:0]  read_slot,
  output logic [8:0]  read_col,
  input  logic [17:0] read_entry,

  // VIDEO
  output logic [23:0] flow_d,
  output logic        flow_hsync,
  output logic        flow_vsync,
  output logic        flow_de,
  output logic        flow_frame_valid,

  // STATISTICS AND EVENTS
  output logic [31:0] stat_frames_valid,
  output logic [31:0] stat_frames_invalid,
  output logic [31:0] stat_late_lines,
  output logic [31:0] stat_textured_count,
  output logic [31:0] stat_triggers_ignored,
  output logic [15:0] stat_last_valid_frame,  // 0xFFFF before the first
  output logic        stat_changed,
  output logic        status_output_locked,
  output logic        irq_frame_valid_sent,
  output logic        irq_frame_invalid_sent,
  output logic        irq_trigger_ignored,

  // MOTION STATISTICS TAP
  output logic        tap_valid,              // read_entry goes to FLOW_D at the next clock
  output logic        tap_frame_start,        // locked frames only
  output logic        tap_valid_end,
  output logic        tap_other_end,
  output logic [15:0] tap_frame
);

  // LINE AND FRAME
  localparam int LINE_CLOCKS   = 1400;
  localparam int ACTIVE_CLOCKS = 1280;
  localparam int HSYNC_FIRST   = 1300;
  localparam int HSYNC_LAST    = 1339;
  localparam int LEAD_LINES    = 4;           // VSYNC lines and blank lines before the first active line
  localparam int VSYNC_LINES   = 2;
  localparam int STRIPE        = 320;
  localparam int FRAME_LINES   = ACTIVE_LINES + LEAD_LINES;
  localparam int FRAME_CLOCKS  = FRAME_LINES * LINE_CLOCKS;
  localparam int LAST_LINE     = FRAME_LINES - 1;

  // The timing runs ahead of the pins by the read latency and the output register.
  localparam int READ_LATENCY  = 2;
  localparam int PIPE          = READ_LATENCY + 1;
  localparam int LOCK_COUNT    = OUTPUT_DELAY - LEAD_LINES * LINE_CLOCKS - PIPE - PIN_STAGES - 1;
  localparam int BUSY_LIMIT    = LOCK_COUNT + 2;

  localparam int LOCK_WIDTH    = $clog2(LOCK_COUNT + 1);
  localparam int BUSY_WIDTH    = $clog2(LOCK_COUNT + 2 + FRAME_CLOCKS);
  localparam int TIMER_WIDTH   = $clog2(FREE_RUN_PERIOD);
  localparam int LINE_WIDTH    = $clog2(FRAME_LINES);

  if (LOCK_COUNT < 1) begin : g_check_delay
    $error("video_out: OUTPUT_DELAY must exceed the four lead lines");
  end
  if (FREE_RUN_PERIOD <= FRAME_CLOCKS) begin : g_check_period
    $error("video_out: FREE_RUN_PERIOD must exceed one frame");
  end
  if (ACTIVE_LINES > 1023) begin : g_check_lines
    $error("video_out: ACTIVE_LINES must fit the 10-bit row counts");
  end

  typedef enum logic [1:0] {IDLE, LOCKED, FREE} frame_kind_t;

  frame_kind_t            kind;
  logic [10:0]            h;
  logic [LINE_WIDTH-1:0]  line;
  logic [9:0]             row;
  logic [1:0]             tile;
  logic [8:0]             col;
  logic                   line_good, frame_good, enable_latched;
  logic                   hsync_blocked;
  logic [15:0]            active_frame, pending_frame;
  logic                   pending, cutting;
  logic                   pending_searched, active_searched;   // the frame's level-0 pass has opened
  logic [10:0]            cut_h;
  logic [LOCK_WIDTH-1:0]  lock_count;
  logic [BUSY_WIDTH-1:0]  busy_count;         // clocks until the last locked frame ends
  logic [TIMER_WIDTH-1:0] free_timer;         // clocks since the last frame start

  // EVENTS OF THIS CLOCK
  wire line_end   = h == 11'(LINE_CLOCKS - 1);
  wire [10:0] h_next = line_end ? 11'd0 : h + 11'd1;
  wire last_line  = line == LINE_WIDTH'(LAST_LINE);

  wire lock_due    = pending && lock_count == '0;
  wire cut_now     = lock_due && kind == FREE && h_next != 11'd0;
  wire switch_now  = cutting && line_end;
  wire start_lock  = (lock_due && !cut_now) || switch_now;
  wire start_free  = !lock_due && !cutting && kind == IDLE
                     && free_timer == TIMER_WIDTH'(FREE_RUN_PERIOD - 1);

  wire locked_end  = kind == LOCKED && line_end && last_line;
  wire free_end    = kind == FREE && line_end && (last_line || cutting || lock_due);

  wire [BUSY_WIDTH-1:0] busy_next = busy_count == '0 ? '0 : busy_count - 1'b1;
  wire trigger_ignored = trigger_valid && (pending || busy_count > BUSY_WIDTH'(BUSY_LIMIT));
  wire trigger_taken   = trigger_valid && !trigger_ignored;

  wire entering_active = kind == LOCKED && line_end && !last_line
                         && line >= LINE_WIDTH'(LEAD_LINES - 1);
  wire [9:0] next_row  = 10'(line - LINE_WIDTH'(LEAD_LINES - 1));
  wire rows_match      = rows_open && rows_frame == active_frame;
  wire row_ready       = rows_match && rows_complete > next_row;
  wire line_late       = entering_active && (rows_match || active_searched) && enable_latched && !row_ready;

  // LOCK AND SCHEDULE
  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      pending       <= 1'b0;
      pending_frame <= '0;
      lock_count    <= '0;
      busy_count    <= '0;
      free_timer    <= '0;
      cutting       <= 1'b0;
      cut_h         <= '0;
    end else begin
      busy_count <= busy_next;
      if (free_timer != TIMER_WIDTH'(FREE_RUN_PERIOD - 1))
        free_timer <= free_timer + 1'b1;
      if (lock_count != '0)
        lock_count <= lock_count - 1'b1;

      if (lock_due) begin
        pending    <= 1'b0;
        free_timer <= '0;
      end
      if (start_free)
        free_timer <= '0;

      if (cut_now) begin
        cutting <= 1'b1;
        cut_h   <= 11'(LINE_CLOCKS) - h_next;
      end else if (switch_now)
        cutting <= 1'b0;

      if (trigger_taken) begin
        pending       <= 1'b1;
        pending_frame <= trigger_frame;
        lock_count    <= LOCK_WIDTH'(LOCK_COUNT);
        busy_count    <= BUSY_WIDTH'(LOCK_COUNT + 1 + FRAME_CLOCKS);
      end
    end
  end

  // SEARCHED FRAMES
  // A frame stays searched after its pass is closed for the next frame's, so that the
  // rows its search never completed still count as late.
  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      pending_searched <= 1'b0;
      active_searched  <= 1'b0;
    end else begin
      if (trigger_taken)
        pending_searched <= 1'b0;
      else if (pending && rows_open && rows_frame == pending_frame)
        pending_searched <= 1'b1;

      if (lock_due)
        active_searched <= pending_searched || (rows_open && rows_frame == pending_frame);
      else if (rows_match)
        active_searched <= 1'b1;
    end
  end

  // LINE TIMING
  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      kind           <= IDLE;
      h              <= '0;
      line           <= '0;
      row            <= '0;
      tile           <= '0;
      col            <= '0;
      line_good      <= 1'b0;
      frame_good     <= 1'b0;
      enable_latched <= 1'b0;
      hsync_blocked  <= 1'b0;
      active_frame   <= '0;
    end else begin
      h <= h_next;
      if (line_end || col == 9'(STRIPE - 1)) begin
        col  <= '0;
        tile <= line_end ? 2'd0 : tile + 2'd1;
      end else
        col <= col + 9'd1;

      if (line_end) begin
        line_good     <= 1'b0;
        hsync_blocked <= 1'b0;
        if (kind != IDLE) begin
          if (last_line)
            kind <= IDLE;
          else
            line <= line + 1'b1;
        end
      end

      if (entering_active) begin
        row        <= next_row;
        line_good  <= frame_good && row_ready;
        frame_good <= frame_good && row_ready;
      end

      if (lock_due)
        active_frame <= pending_frame;

      if (start_lock) begin
        kind           <= LOCKED;
        h              <= switch_now ? cut_h : 11'd0;
        line           <= '0;
        row            <= '0;
        col            <= '0;
        tile           <= '0;
        line_good      <= 1'b0;
        frame_good     <= enable;
        enable_latched <= enable;
        hsync_blocked  <= switch_now && cut_h > 11'(HSYNC_FIRST);
      end else if (start_free) begin
        kind      <= FREE;
        h         <= '0;
        line      <= '0;
        col       <= '0;
        tile      <= '0;
        line_good <= 1'b0;
      end
    end
  end

  // ROW READ-OUT
  // Rows are held for the frame being sent or awaited, and every other row is
  // released as soon as it completes, so a search that will not be shown is
  // never held back by the output.
  wire paced   = rows_open && kind == LOCKED && rows_frame == active_frame && enable_latched;
  wire awaited = rows_open && ((pending && rows_frame == pending_frame)
                               || (cutting && rows_frame == active_frame));

  assign consume_to = paced ? row : awaited ? 10'd0 : rows_complete;
  assign read_tile  = tile;
  assign read_slot  = row[3:0];
  assign read_col   = col;

  // HSYNC
  // A blank line that a frame start will cut before clock 1339, and a line
  // joined after clock 1300, send no HSYNC at all, so that every pulse at the
  // pins is 40 clocks long.
  wire [10:0] pulse_left = 11'(HSYNC_LAST) - h;
  wire [TIMER_WIDTH-1:0] free_left = TIMER_WIDTH'(FREE_RUN_PERIOD - 1) - free_timer;
  wire lock_cuts = pending && 32'(lock_count) < 32'(pulse_left);
  wire free_cuts = 32'(free_left) < 32'(pulse_left);
  wire hsync_now = h >= 11'(HSYNC_FIRST) && h <= 11'(HSYNC_LAST) && !hsync_blocked
                   && !(kind == IDLE && (lock_cuts || free_cuts));

  // OUTPUT PIPELINE
  wire in_frame  = kind != IDLE;
  wire active    = in_frame && line >= LINE_WIDTH'(LEAD_LINES);
  wire de_now    = active && h < 11'(ACTIVE_CLOCKS);
  wire vsync_now = in_frame && line < LINE_WIDTH'(VSYNC_LINES);
  wire valid_now = kind == LOCKED && line >= LINE_WIDTH'(LEAD_LINES) && frame_good;
  wire data_now  = de_now && line_good;

  logic [READ_LATENCY-1:0][4:0] delayed;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      delayed          <= '0;
      flow_d           <= '0;
      flow_hsync       <= 1'b0;
      flow_vsync       <= 1'b0;
      flow_de          <= 1'b0;
      flow_frame_valid <= 1'b0;
    end else begin
      delayed <= {delayed[READ_LATENCY-2:0], {data_now, valid_now, de_now, vsync_now, hsync_now}};
      flow_d           <= delayed[READ_LATENCY-1][4] ? {6'd0, read_entry} : 24'd0;
      flow_frame_valid <= delayed[READ_LATENCY-1][3];
      flow_de          <= delayed[READ_LATENCY-1][2];
      flow_vsync       <= delayed[READ_LATENCY-1][1];
      flow_hsync       <= delayed[READ_LATENCY-1][0];
    end
  end

  // STATISTICS
  logic [19:0] textured_running;
  wire textured = delayed[READ_LATENCY-1][4] && read_entry[17:15] >= 3'd2;

  always_ff @(posedge out_clk) begin
    if (out_rst || start_lock)
      textured_running <= '0;
    else if (textured)
      textured_running <= textured_running + 20'd1;
  end

  wire valid_sent   = locked_end && frame_good;
  wire invalid_sent = (locked_end && !frame_good) || free_end;

  always_ff @(posedge out_clk) begin
    if (stats_rst) begin
      stat_frames_valid     <= '0;
      stat_frames_invalid   <= '0;
      stat_late_lines       <= '0;
      stat_textured_count   <= '0;
      stat_triggers_ignored <= '0;
      stat_last_valid_frame <= 16'hFFFF;
    end else if (!out_rst) begin
      if (valid_sent) begin
        stat_frames_valid     <= stat_frames_valid + 32'd1;
        stat_textured_count   <= 32'(textured_running);
        stat_last_valid_frame <= active_frame;
      end
      if (invalid_sent)
        stat_frames_invalid <= stat_frames_invalid + 32'd1;
      if (line_late)
        stat_late_lines <= stat_late_lines + 32'd1;
      if (trigger_ignored)
        stat_triggers_ignored <= stat_triggers_ignored + 32'd1;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      stat_changed           <= 1'b0;
      irq_frame_valid_sent   <= 1'b0;
      irq_frame_invalid_sent <= 1'b0;
      irq_trigger_ignored    <= 1'b0;
    end else begin
      stat_changed           <= valid_sent || invalid_sent || line_late || trigger_ignored;
      irq_frame_valid_sent   <= valid_sent;
      irq_frame_invalid_sent <= invalid_sent;
      irq_trigger_ignored    <= trigger_ignored;
    end
  end

  always_ff @(posedge out_clk) begin
    if (stats_rst)
      status_output_locked <= 1'b0;
    else if (!out_rst && start_lock)
      status_output_locked <= 1'b1;
    else if (!out_rst && start_free)
      status_output_locked <= 1'b0;
  end

  // MOTION STATISTICS TAP
  assign tap_valid       = delayed[READ_LATENCY-1][4];
  assign tap_frame_start = start_lock;
  assign tap_valid_end   = valid_sent;
  assign tap_other_end   = invalid_sent;
  assign tap_frame       = active_frame;

endmodule
