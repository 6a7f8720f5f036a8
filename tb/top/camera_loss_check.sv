`timescale 1ps/1ps

module camera_loss_check #(
  parameter int ACTIVE_LINES    = 64,
  parameter int OUTPUT_DELAY    = 57_600,
  parameter int FREE_RUN_PERIOD = 168_000
) (
  input logic RESET_N,
  input logic CAM_PCLK,
  input logic CAM_VSYNC,
  input logic CAM_DE,
  input logic CAM_LOCK,
  input logic CAM_PASS,
  input logic FLOW_PCLK,
  input logic FLOW_VSYNC,
  input logic FLOW_DE,
  input logic FLOW_FRAME_VALID,
  input logic SPI_SCLK,
  input logic SPI_CS_N,
  input logic SPI_MOSI,
  input logic search_busy     // core search busy, the one signal from inside the device
);
  import top_tb_pkg::*;

  localparam int       WIDTH       = 1280;
  localparam real      OUT_PERIOD  = 62500.0 / 3.0;    // ps
  localparam real      LINE_TIME   = 1400 * OUT_PERIOD;
  localparam longint   DELAY       = longint'(OUTPUT_DELAY * OUT_PERIOD);
  localparam longint   GAP_LIMIT   = longint'((FREE_RUN_PERIOD + 2) * OUT_PERIOD);
  localparam longint   FRAME_SENT  = longint'(ACTIVE_LINES * LINE_TIME);
  localparam longint   TRIGGER_LAG = 10_000_000;       // T while no search runs as the capture ends
  localparam longint   SEARCH_LAG  = 50_000_000;       // T while the search of the frame before runs
  localparam longint   CLOCK_PAUSE = 1_000_000;
  localparam bit [6:0] SOFT_RESET  = 7'h03;
  localparam bit [6:0] IRQ_STATUS  = 7'h05;

  // The heartbeat toggles every 128 rising CAM_PCLK edges, so a gap between two edges of more
  // than the 64 us of the watchdog less 127 sample periods leaves one heartbeat period longer
  // than 64 us.
  localparam longint   WATCHDOG    = 64_000_000 - longint'(127 * 62500.0 / 3.0);

  // Settling time of the deserializer, counted from the later of the CAM_LOCK rising edge
  // and the first CAM_PCLK edge after a pause. Only frames whose CAM_VSYNC comes this long
  // after it count, with no allowance for the watchdog inside.
  localparam longint   SETTLE      = 20_000_000;

  typedef struct packed {
    longint from;
    longint to;      // -1 while still open
    bit     lock;    // CAM_LOCK low, otherwise CAM_PCLK stopped
  } interval_t;

  typedef struct packed {
    longint vsync;
    longint active_end;   // end of the last active line, -1 if not reached
    bit     searching;    // search busy at active_end
    int     lines;
    bit     geometry_ok;
    bit     pass_ok;
  } camera_frame_t;

  typedef struct packed {
    longint vsync;
    longint first_active;
    longint active_end;
    int     lines;
    int     valid_clocks;   // FLOW_FRAME_VALID high, blanking included
    bit     all_valid;
  } output_frame_t;

  typedef struct packed {
    longint when;
    bit [6:0] address;
  } spi_write_t;

  logic watching = 1'b0;

  always @(posedge RESET_N)
    watching = 1'b1;

  // CAMERA PINS
  interval_t     losses [$];    // CAM_LOCK low, or a CAM_PCLK stop that the watchdog sees
  interval_t     breaks [$];    // losses and shorter CAM_PCLK pauses
  camera_frame_t cameras [$];
  camera_frame_t camera;
  logic          camera_open = 1'b0;
  longint        last_edge = -1, lock_from = -1;
  logic          cam_vsync_last = 1'b0, cam_de_last = 1'b0;
  int            samples = 0;

  always @(posedge CAM_PCLK) begin
    if (watching) begin
      if (last_edge >= 0 && $time - last_edge > CLOCK_PAUSE) begin
        breaks.push_back('{from: last_edge, to: $time, lock: 1'b0});
        if ($time - last_edge > WATCHDOG)
          losses.push_back('{from: last_edge, to: $time, lock: 1'b0});
      end
      last_edge = $time;

      if (CAM_VSYNC && !cam_vsync_last) begin
        if (camera_open)
          cameras.push_back(camera);
        camera = '{vsync: $time, active_end: -1, searching: 1'b0, lines: 0, geometry_ok: 1'b1, pass_ok: 1'b1};
        camera_open = 1'b1;
      end

      if (CAM_DE) begin
        samples++;
        if (!CAM_PASS && camera_open && camera.active_end < 0)
          camera.pass_ok = 1'b0;
      end else if (cam_de_last) begin
        if (camera_open && camera.active_end < 0) begin
          camera.lines++;
          if (samples != WIDTH)
            camera.geometry_ok = 1'b0;
          if (camera.lines == ACTIVE_LINES) begin
            camera.active_end = $time;
            camera.searching  = search_busy;
          end
        end
        samples = 0;
      end
      cam_vsync_last = CAM_VSYNC;
      cam_de_last    = CAM_DE;
    end
  end

  always @(CAM_LOCK)
    if (watching) begin
      if (!CAM_LOCK && lock_from < 0)
        lock_from = $time;
      else if (CAM_LOCK && lock_from >= 0) begin
        losses.push_back('{from: lock_from, to: $time, lock: 1'b1});
        breaks.push_back('{from: lock_from, to: $time, lock: 1'b1});
        lock_from = -1;
      end
    end

  // FLOW PINS
  // Sampled on the rising edge of FLOW_PCLK, as the SoC does.
  output_frame_t outputs [$];
  output_frame_t flow;
  logic          flow_open = 1'b0, flow_vsync_last = 1'b0, flow_de_last = 1'b0;

  always @(posedge FLOW_PCLK) begin
    if (watching) begin
      if (FLOW_VSYNC && !flow_vsync_last) begin
        if (flow_open)
          outputs.push_back(flow);
        flow = '{vsync: $time, first_active: -1, active_end: -1, lines: 0, valid_clocks: 0, all_valid: 1'b1};
        flow_open = 1'b1;
      end
      if (flow_open) begin
        if (FLOW_FRAME_VALID)
          flow.valid_clocks++;
        if (FLOW_DE && !flow_de_last) begin
          flow.lines++;
          if (flow.lines == 1)
            flow.first_active = $time;
        end
        if (FLOW_DE && !FLOW_FRAME_VALID && flow.lines <= ACTIVE_LINES)
          flow.all_valid = 1'b0;
        if (!FLOW_DE && flow_de_last && flow.lines == ACTIVE_LINES)
          flow.active_end = $time;
      end
      flow_vsync_last = FLOW_VSYNC;
      flow_de_last    = FLOW_DE;
    end
  end

  // SPI PINS
  spi_write_t writes [$];
  int         spi_bits = 0;
  logic [7:0] spi_head = '0;

  always @(negedge SPI_CS_N)
    spi_bits = 0;

  always @(posedge SPI_SCLK)
    if (!SPI_CS_N) begin
      if (spi_bits < 8)
        spi_head = {spi_head[6:0], SPI_MOSI};
      spi_bits++;
    end

  always @(posedge SPI_CS_N)
    if (watching && spi_bits >= 8 && !spi_head[7])
      writes.push_back('{when: $time, address: spi_head[6:0]});

  // JUDGEMENT
  function automatic string ms(input longint time_ps);
    return $sformatf("%0.3f ms", real'(time_ps) / 1.0e9);
  endfunction

  function automatic longint trigger_lag(input camera_frame_t frame);
    return frame.searching ? SEARCH_LAG : TRIGGER_LAG;
  endfunction

  function automatic bit output_valid(input output_frame_t frame);
    return frame.lines == ACTIVE_LINES && frame.active_end >= 0 && frame.all_valid;
  endfunction

  function automatic bit camera_complete(input camera_frame_t frame);
    if (frame.active_end < 0 || !frame.geometry_ok || !frame.pass_ok)
      return 1'b0;
    foreach (breaks[index])
      if (breaks[index].from <= frame.active_end + trigger_lag(frame) && (breaks[index].to < 0 || breaks[index].to >= frame.vsync))
        return 1'b0;
    return 1'b1;
  endfunction

  // camera frame whose trigger can start this output frame, -1 if none
  function automatic int locked_to(input output_frame_t frame);
    foreach (cameras[index])
      if (cameras[index].active_end >= 0 && frame.first_active >= cameras[index].active_end + DELAY - 1_000_000
          && frame.first_active <= cameras[index].active_end + DELAY + trigger_lag(cameras[index]))
        return index;
    return -1;
  endfunction

  function automatic void report();
    interval_t episodes [$];
    interval_t loss;
    longint    now = $time;
    int        returns = 0, expected;

    // Records still open at the end
    if (camera_open)
      cameras.push_back(camera);
    camera_open = 1'b0;
    if (flow_open)
      outputs.push_back(flow);
    flow_open = 1'b0;
    if (lock_from >= 0) begin
      losses.push_back('{from: lock_from, to: -1, lock: 1'b1});
      breaks.push_back('{from: lock_from, to: -1, lock: 1'b1});
    end
    if (last_edge >= 0 && now - last_edge > WATCHDOG) begin
      losses.push_back('{from: last_edge, to: -1, lock: 1'b0});
      breaks.push_back('{from: last_edge, to: -1, lock: 1'b0});
    end

    // A loss that starts before the camera has returned from the one before joins it.
    for (int index = 1; index < losses.size(); index++)
      for (int other = index; other > 0 && losses[other].from < losses[other - 1].from; other--) begin
        loss = losses[other];
        losses[other] = losses[other - 1];
        losses[other - 1] = loss;
      end
    foreach (losses[index]) begin
      loss = losses[index];
      if (episodes.size() > 0 && (episodes[$].to < 0 || loss.from < episodes[$].to + SETTLE)) begin
        if (loss.to < 0 || episodes[$].to < 0)
          episodes[$].to = -1;
        else if (loss.to > episodes[$].to)
          episodes[$].to = loss.to;
        episodes[$].lock = episodes[$].lock | loss.lock;
      end else
        episodes.push_back(loss);
    end

    // A shorter CAM_PCLK pause from the loss to the end of the settling time moves the return
    // to the first edge after it.
    foreach (episodes[number])
      foreach (breaks[index])
        if (episodes[number].to >= 0 && breaks[index].from >= episodes[number].from
            && breaks[index].from < episodes[number].to + SETTLE && breaks[index].to > episodes[number].to)
          episodes[number].to = breaks[index].to;

    foreach (episodes[number]) begin
      interval_t episode;
      string     name, detail, late;
      longint    counted_from, window_from, window_to, deadline, span_end, previous, widest, lag;
      int        first = -1, second = -1, resumed = -1, source, frames_gone = 0, valid_gone = 0;
      int        next = -1, locked = -1;
      bit        both = 1'b0;
      int        irq_writes = 0, reset_writes = 0, other_writes = 0;

      episode = episodes[number];
      name = $sformatf("camera loss %0d", number + 1);
      foreach (losses[index])
        if (episode.lock && !losses[index].lock && losses[index].from >= episode.from
            && (episode.to < 0 || losses[index].from <= episode.to))
          both = 1'b1;
      if (both)
        name = {name, " (CAM_LOCK low and CAM_PCLK stopped from ", ms(episode.from)};
      else if (episode.lock)
        name = {name, " (CAM_LOCK low from ", ms(episode.from)};
      else
        name = {name, " (CAM_PCLK stopped from ", ms(episode.from)};
      if (episode.to < 0) begin
        tb_check(0, {name, "): the camera has not returned at the end of the run, ", ms(now)});
        continue;
      end
      name = {name, " to ", ms(episode.to), ")"};
      counted_from = episode.to + SETTLE;

      // Frame of return and the complete frame after it
      foreach (cameras[index])
        if (first < 0 && cameras[index].vsync >= counted_from && camera_complete(cameras[index]))
          first = index;
      if (first >= 0 && first + 1 < cameras.size() && camera_complete(cameras[first + 1]))
        second = first + 1;
      if (second < 0) begin
        tb_check(0, {name, ": the run has no two complete camera frames with CAM_VSYNC from ", ms(counted_from),
                     " to judge it by"});
        continue;
      end
      deadline = cameras[second].active_end + trigger_lag(cameras[second]) + DELAY + FRAME_SENT;

      // First valid output frame of a camera frame from the frame of return on
      foreach (outputs[index])
        if (resumed < 0 && output_valid(outputs[index])
            && outputs[index].first_active >= cameras[first].active_end + DELAY - 1_000_000)
          resumed = index;
      span_end = resumed >= 0 && outputs[resumed].active_end <= deadline ? outputs[resumed].active_end : deadline;
      late = now >= span_end ? "" : ", the run ended first";

      // Frames keep coming
      previous = -1;
      widest = 0;
      foreach (outputs[index]) begin
        if (outputs[index].vsync <= episode.from)
          previous = outputs[index].vsync;
        else if (outputs[index].vsync <= span_end) begin
          if (previous >= 0 && outputs[index].vsync - previous > widest)
            widest = outputs[index].vsync - previous;
          previous = outputs[index].vsync;
        end
      end
      if (previous < 0)
        widest = span_end - episode.from;
      else if (span_end - previous > widest)
        widest = span_end - previous;
      tb_check(late == "" && widest <= GAP_LIMIT,
               $sformatf("%s: FLOW_VSYNC at most %0d clocks apart from the loss to %s, limit %0d%s", name,
                         longint'(real'(widest) / OUT_PERIOD), ms(span_end), FREE_RUN_PERIOD + 2, late));

      // No valid frame from T + D after the loss until the output of the frame of return, with
      // the T of the last camera frame that ended before the loss
      lag = TRIGGER_LAG;
      foreach (cameras[index])
        if (cameras[index].active_end >= 0 && cameras[index].active_end <= episode.from)
          lag = trigger_lag(cameras[index]);
      window_from = episode.from + lag + DELAY;
      window_to   = cameras[first].active_end + DELAY;
      detail = "";
      foreach (outputs[index]) begin
        longint start;
        start = outputs[index].first_active >= 0 ? outputs[index].first_active : outputs[index].vsync;
        if (start >= window_from && start < window_to) begin
          frames_gone++;
          if (outputs[index].valid_clocks > 0) begin
            valid_gone++;
            if (detail == "")
              detail = $sformatf(", the first from %s with %0d clocks of FLOW_FRAME_VALID", ms(outputs[index].vsync),
                                 outputs[index].valid_clocks);
          end
        end
      end
      tb_check(now >= window_to && valid_gone == 0,
               $sformatf("%s: FLOW_FRAME_VALID high in %0d of the %0d output frames that start from %s to %s%s", name,
                         valid_gone, frames_gone, ms(window_from), ms(window_to), detail));

      // Valid flow by the output of the second complete frame
      detail = $sformatf("%s: the frame of return is camera frame %0d (CAM_VSYNC at %s)", name, first,
                         ms(cameras[first].vsync));
      if (resumed >= 0 && outputs[resumed].active_end <= deadline) begin
        source = locked_to(outputs[resumed]);
        if (source >= 0)
          detail = {detail, $sformatf(", the first valid output frame is that of camera frame %0d,", source)};
        else
          detail = {detail, ", the first valid output frame locks to no camera frame,"};
        tb_check(1, {detail, $sformatf(" ends at %s, deadline %s from camera frame %0d",
                                       ms(outputs[resumed].active_end), ms(deadline), second)});
        returns++;
      end else
        tb_check(0, {detail, $sformatf(", no valid output frame ends by %s, the deadline from camera frame %0d%s",
                                       ms(deadline), second, late)});

      // Phase of the return against CAM_VSYNC
      foreach (cameras[index])
        if (next < 0 && cameras[index].vsync >= episode.to)
          next = index;
      foreach (outputs[index])
        if (locked < 0 && next >= 0 && locked_to(outputs[index]) >= next)
          locked = locked_to(outputs[index]);
      // The format is one literal, because Verilator prints a concatenated format as data.
      tb_note($sformatf("%s: return phase, CAM_VSYNC of camera frame %0d %0.1f us after the return, frames counted from camera frame %0d, first output locked to camera frame %0d, first valid output of camera frame %0d, required by camera frame %0d",
                        name, next, next >= 0 ? real'(cameras[next].vsync - episode.to) / 1.0e6 : -1.0, first,
                        locked, resumed >= 0 ? locked_to(outputs[resumed]) : -1, second));

      // Phase of the output of the frame of return
      foreach (outputs[index])
        if (index > 0 && locked_to(outputs[index]) == first)
          tb_note($sformatf("%s: the output frame of camera frame %0d starts %0d clocks after the frame before",
                            name, first, longint'(real'(outputs[index].vsync - outputs[index - 1].vsync) / OUT_PERIOD)));

      // No help from the host. A write to IRQ_STATUS only clears events, and a soft reset
      // written before the return is part of the disturbance.
      detail = "";
      foreach (writes[index])
        if (writes[index].when >= episode.from && writes[index].when <= span_end) begin
          if (writes[index].address == IRQ_STATUS)
            irq_writes++;
          else if (writes[index].address == SOFT_RESET && writes[index].when < episode.to)
            reset_writes++;
          else begin
            other_writes++;
            if (detail == "")
              detail = $sformatf(", the first to 0x%02h at %s", writes[index].address, ms(writes[index].when));
          end
        end
      tb_check(other_writes == 0, $sformatf("%s: %0d SPI writes from the loss to %s, %0d of them to IRQ_STATUS and %0d to SOFT_RESET before the return%s",
                                            name, irq_writes + reset_writes + other_writes, ms(span_end), irq_writes,
                                            reset_writes, detail));
    end

    expected = tb_setting("outages");
    tb_check(episodes.size() == expected && returns == expected,
             $sformatf("camera-loss check ran on %0d camera losses at the pins and %0d returns, the scenario has %0d",
                       episodes.size(), returns, expected));
  endfunction

endmodule
