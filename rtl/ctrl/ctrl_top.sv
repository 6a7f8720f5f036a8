// Control unit: SPI registers, camera watchdog, domain resets and the status crossings.
module ctrl_top #(
  parameter int TIMEOUT_CYCLES    = 3200,
  parameter int RETURN_CYCLES     = 500,
  parameter int SOFT_RESET_CYCLES = 16
) (
  // CLOCKS AND RESETS
  input  logic        ctrl_clk,
  input  logic        cam_clk,
  input  logic        mem_clk,
  input  logic        core_clk,
  input  logic        out_clk,
  input  logic        reset_n,
  input  logic        mem_pll_locked,
  input  logic        core_pll_locked,
  output logic        cam_rst,
  output logic        cam_por_rst,
  output logic        mem_rst,
  output logic        mem_por_rst,
  output logic        core_rst,
  output logic        core_por_rst,
  output logic        out_rst,
  output logic        out_por_rst,

  // HOST, REGISTERED IN THE I/O CELLS ON ctrl_clk
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n,
  output logic        pin_rst,                 // ctrl reset for the host pin registers

  // CAMERA
  input  logic        cam_lock,                // asynchronous
  input  logic        cam_heartbeat,
  input  logic        cam_capture_open,
  input  logic [31:0] cam_frames_aborted,
  input  logic [5:0]  cam_abort_cause,
  output logic        cam_abort_taken,         // ctrl domain level

  // MEM
  input  logic        mem_sdram_ready,
  input  logic        mem_frame_dropped,       // one-cycle pulse
  input  logic        mem_trigger_lost,        // one-cycle pulse

  // CORE
  input  logic        core_search_busy,
  input  logic [31:0] core_searches_aborted,   // core domain
  input  logic        core_flow_overrun,       // one-cycle pulse
  input  logic [31:0] core_search_cycles_l2,
  input  logic [31:0] core_search_cycles_l1,
  input  logic [31:0] core_search_cycles_l0,
  input  logic [31:0] core_frames_captured,
  input  logic [15:0] core_frame_number,
  output logic        core_enable,
  output logic        core_temporal,
  output logic [12:0] core_texture_threshold,
  output logic        core_camera_present,

  // OUT
  input  logic        out_output_locked,
  input  logic [31:0] out_frames_valid,
  input  logic [31:0] out_frames_invalid,
  input  logic [31:0] out_late_lines,
  input  logic [31:0] out_triggers_ignored,
  input  logic [31:0] out_textured_count,
  input  logic [15:0] out_last_valid_frame,
  output logic        out_enable,
  output logic        out_camera_present,
  input  logic        out_stats_valid,
  output logic        out_stats_ready,
  input  logic [40:0] out_stats_word,
  output logic [2:0]  out_stats_threshold
);

  // RESETS
  logic       ctrl_rst, ctrl_por_rst;
  logic [3:0] soft_reset_toggle;
  logic       camera_present;

  reset_gen #(.SOFT_CYCLES(SOFT_RESET_CYCLES)) ctrl_reset (
    .clk(ctrl_clk), .reset_n(reset_n), .pll_locked(core_pll_locked), .hold(1'b0), .soft_toggle(1'b0),
    .reset(ctrl_rst), .por_reset(ctrl_por_rst)
  );
  reset_gen #(.SOFT_CYCLES(SOFT_RESET_CYCLES)) cam_reset (
    .clk(cam_clk), .reset_n(reset_n), .pll_locked(1'b1), .hold(!camera_present),
    .soft_toggle(soft_reset_toggle[0]), .reset(cam_rst), .por_reset(cam_por_rst)
  );
  reset_gen #(.SOFT_CYCLES(SOFT_RESET_CYCLES)) mem_reset (
    .clk(mem_clk), .reset_n(reset_n), .pll_locked(mem_pll_locked), .hold(1'b0),
    .soft_toggle(soft_reset_toggle[1]), .reset(mem_rst), .por_reset(mem_por_rst)
  );
  reset_gen #(.SOFT_CYCLES(SOFT_RESET_CYCLES)) core_reset (
    .clk(core_clk), .reset_n(reset_n), .pll_locked(core_pll_locked), .hold(1'b0),
    .soft_toggle(soft_reset_toggle[2]), .reset(core_rst), .por_reset(core_por_rst)
  );
  reset_gen #(.SOFT_CYCLES(SOFT_RESET_CYCLES)) out_reset (
    .clk(out_clk), .reset_n(reset_n), .pll_locked(1'b1), .hold(1'b0),
    .soft_toggle(soft_reset_toggle[3]), .reset(out_rst), .por_reset(out_por_rst)
  );

  assign pin_rst = ctrl_rst;

  // STATUS LEVELS
  logic sdram_ready, search_busy, output_locked, pll_mem_lock, pll_core_lock;

  cdc_sync #(.WIDTH(5)) level_sync (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .d({mem_sdram_ready, core_search_busy, out_output_locked, mem_pll_locked, core_pll_locked}),
    .q({sdram_ready, search_busy, output_locked, pll_mem_lock, pll_core_lock})
  );

  // WATCHDOG
  logic lock_seen, timeout_event, lost_event, returned_event;
  logic capture_open;

  watchdog #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES), .RETURN_CYCLES(RETURN_CYCLES)) camera_watchdog (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst(ctrl_por_rst), .heartbeat(cam_heartbeat), .cam_lock(cam_lock),
    .lock_seen(lock_seen), .camera_present(camera_present),
    .timeout_event(timeout_event), .lost_event(lost_event), .returned_event(returned_event)
  );

  cdc_sync capture_open_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(cam_capture_open), .q(capture_open));

  // A frame still open when the heartbeat stops is counted here, and cam is told so
  // that it does not count the same frame when its clock comes back.
  wire       watchdog_abort       = timeout_event && capture_open;
  wire [5:0] watchdog_abort_cause = {3'b000, 1'b1, 1'b0, !lock_seen};

  // Kept through a ctrl reset, so that capture does not count again a frame counted here.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_por_rst)
      cam_abort_taken <= 1'b0;
    else if (watchdog_abort)
      cam_abort_taken <= 1'b1;
    else if (returned_event)
      cam_abort_taken <= 1'b0;
  end

  // MEM COUNTERS
  logic [31:0] mem_frames_dropped_count, mem_triggers_lost_count;

  always_ff @(posedge mem_clk) begin
    if (mem_por_rst) begin
      mem_frames_dropped_count <= '0;
      mem_triggers_lost_count  <= '0;
    end else begin
      if (mem_frame_dropped)
        mem_frames_dropped_count <= mem_frames_dropped_count + 32'd1;
      if (mem_trigger_lost)
        mem_triggers_lost_count <= mem_triggers_lost_count + 32'd1;
    end
  end

  // FLOW WRITE OVERRUNS
  logic [31:0] core_flow_overruns, flow_overruns;

  always_ff @(posedge core_clk) begin
    if (core_por_rst)
      core_flow_overruns <= '0;
    else if (core_flow_overrun)
      core_flow_overruns <= core_flow_overruns + 32'd1;
  end

  snapshot_link #(.WIDTH(32)) overrun_link (
    .src_clk(core_clk), .src_rst(core_por_rst), .src_word(core_flow_overruns),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_por_rst(ctrl_por_rst), .dst_word(flow_overruns)
  );

  // STATISTICS COPIES
  logic [31:0] cam_aborted_copy;
  logic [5:0]  cam_cause_copy;
  logic [31:0] frames_captured;
  logic [15:0] frame_number;
  logic [31:0] search_cycles_l2, search_cycles_l1, search_cycles_l0, textured_count;
  logic [31:0] frames_valid, frames_invalid, late_lines, triggers_ignored;
  logic [31:0] searches_aborted_copy, frames_dropped, triggers_lost;
  logic [15:0] last_valid_frame;

  snapshot_link #(.WIDTH(38)) cam_link (
    .src_clk(cam_clk), .src_rst(cam_por_rst), .src_word({cam_abort_cause, cam_frames_aborted}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_por_rst(ctrl_por_rst), .dst_word({cam_cause_copy, cam_aborted_copy})
  );
  snapshot_link #(.WIDTH(176)) core_link (
    .src_clk(core_clk), .src_rst(core_por_rst),
    .src_word({core_searches_aborted, core_frame_number, core_frames_captured,
               core_search_cycles_l0, core_search_cycles_l1, core_search_cycles_l2}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_por_rst(ctrl_por_rst),
    .dst_word({searches_aborted_copy, frame_number, frames_captured,
               search_cycles_l0, search_cycles_l1, search_cycles_l2})
  );
  snapshot_link #(.WIDTH(64)) mem_link (
    .src_clk(mem_clk), .src_rst(mem_por_rst), .src_word({mem_triggers_lost_count, mem_frames_dropped_count}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_por_rst(ctrl_por_rst), .dst_word({triggers_lost, frames_dropped})
  );
  // LAST_VALID_FRAME resets to 0xFFFF, a number that no frame takes.
  snapshot_link #(.WIDTH(176), .RESET_VALUE({16'hFFFF, 160'd0})) out_link (
    .src_clk(out_clk), .src_rst(out_por_rst),
    .src_word({out_last_valid_frame, out_textured_count, out_triggers_ignored, out_late_lines,
               out_frames_invalid, out_frames_valid}),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_por_rst(ctrl_por_rst),
    .dst_word({last_valid_frame, textured_count, triggers_ignored, late_lines, frames_invalid, frames_valid})
  );

  // REGISTERS
  logic [6:0]  address;
  logic        write_strobe;
  logic [31:0] write_data, read_data;
  logic        control_enable, control_temporal;
  logic [12:0] texture_threshold;
  logic [31:0] stats_read_data;
  logic [2:0]  stats_threshold;
  logic        stats_valid, stats_published, frame_ended;

  spi_slave spi (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .address(address), .write_strobe(write_strobe), .write_data(write_data), .read_data(read_data)
  );

  registers register_file (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst(ctrl_por_rst),
    .address(address), .write_strobe(write_strobe), .write_data(write_data), .read_data(read_data),
    .control_enable(control_enable), .control_temporal(control_temporal),
    .texture_threshold(texture_threshold), .soft_reset_toggle(soft_reset_toggle), .host_irq_n(host_irq_n),
    .sdram_ready(sdram_ready), .camera_present(camera_present), .cam_lock(lock_seen),
    .search_busy(search_busy), .output_locked(output_locked),
    .pll_mem_lock(pll_mem_lock), .pll_core_lock(pll_core_lock), .frame_number(frame_number),
    .frames_captured(frames_captured), .cam_frames_aborted(cam_aborted_copy), .cam_abort_cause(cam_cause_copy),
    .frames_valid(frames_valid), .frames_invalid(frames_invalid), .late_lines(late_lines),
    .search_cycles_l2(search_cycles_l2), .search_cycles_l1(search_cycles_l1),
    .search_cycles_l0(search_cycles_l0), .textured_count(textured_count),
    .triggers_ignored(triggers_ignored), .core_searches_aborted(searches_aborted_copy),
    .frames_dropped(frames_dropped), .triggers_lost(triggers_lost), .last_valid_frame(last_valid_frame),
    .flow_write_overruns(flow_overruns),
    .watchdog_abort(watchdog_abort), .watchdog_abort_cause(watchdog_abort_cause),
    .camera_lost_event(lost_event), .camera_returned_event(returned_event),
    .stats_read_data(stats_read_data), .stats_valid(stats_valid), .stats_published(stats_published),
    .frame_ended(frame_ended)
  );

  // MOTION STATISTICS
  logic        stats_word_valid;
  logic [40:0] stats_word;

  cdc_handshake #(.WIDTH(41)) stats_handshake (
    .src_clk(out_clk), .src_rst(out_rst), .src_valid(out_stats_valid), .src_ready(out_stats_ready),
    .src_data(out_stats_word),
    .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_valid(stats_word_valid), .dst_ready(1'b1), .dst_data(stats_word)
  );

  stats_registers statistics (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .word_valid(stats_word_valid), .word_data(stats_word),
    .address(address), .write_strobe(write_strobe), .write_data(write_data), .read_data(stats_read_data),
    .frame_ended(frame_ended), .threshold(stats_threshold), .stats_valid(stats_valid),
    .published_event(stats_published)
  );

  // CONFIGURATION TO CORE AND OUT
  snapshot_link #(.WIDTH(15), .RESET_VALUE({13'd160, 1'b1, 1'b1})) core_config_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_word({texture_threshold, control_temporal, control_enable}),
    .dst_clk(core_clk), .dst_rst(core_por_rst), .dst_por_rst(core_por_rst), .dst_word({core_texture_threshold, core_temporal, core_enable})
  );
  snapshot_link #(.WIDTH(1), .RESET_VALUE(1'b1)) out_config_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_word(control_enable),
    .dst_clk(out_clk), .dst_rst(out_por_rst), .dst_por_rst(out_por_rst), .dst_word(out_enable)
  );

  snapshot_link #(.WIDTH(3), .RESET_VALUE(3'd4)) out_stats_link (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_word(stats_threshold),
    .dst_clk(out_clk), .dst_rst(out_por_rst), .dst_por_rst(out_por_rst), .dst_word(out_stats_threshold)
  );

  cdc_sync core_camera_sync (.clk(core_clk), .rst(core_por_rst), .d(camera_present), .q(core_camera_present));
  cdc_sync out_camera_sync  (.clk(out_clk),  .rst(out_por_rst),  .d(camera_present), .q(out_camera_present));

endmodule
