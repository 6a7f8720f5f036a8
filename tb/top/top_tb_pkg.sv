package top_tb_pkg;

  // SETUP
  import "DPI-C" function int tb_open(input string scenario, input string sequence_file, input string expect_dir,
                                      input int active_lines, input int output_delay,
                                      input int free_run_period, input int camera_lines);
  import "DPI-C" function int tb_setting(input string name);
  import "DPI-C" function longint tb_time_limit();
  import "DPI-C" function longint tb_tail_time(input longint now);

  // CAMERA
  import "DPI-C" function longint tb_camera_frame_begin(input int frame, input longint now, input longint lead);
  import "DPI-C" function int tb_camera_line(input int frame, input int line, input longint now,
                                             output int samples, output int line_samples,
                                             output int pass_low, output longint stop, output longint lock_low);
  import "DPI-C" function int tb_luma(input int frame, input int row, input int x);
  import "DPI-C" function void tb_camera_active_end(input int frame, input longint now);
  import "DPI-C" function void tb_camera_frame_end(input int frame, input longint now);
  import "DPI-C" function int tb_camera_lines(input int frame);

  // HOST
  import "DPI-C" function int tb_soft_reset(input int frame, input int line, output int domains,
                                            output longint delay);
  import "DPI-C" function longint tb_clock_stopped(input longint now);
  import "DPI-C" function void tb_watchdog_timeout(input longint now);
  import "DPI-C" function void tb_note_reset(input longint now, input int domains);
  import "DPI-C" function int tb_trigger_reset(input int frame, input int line, output longint lead);
  import "DPI-C" function void tb_trigger_reset_result(input int frame, input longint lead, input longint last_edge,
                                                       input longint out_at, input longint core_at,
                                                       input longint reset_from, input longint reset_to,
                                                       input int aborts_before, input int aborts_after, input int irq_status);
  import "DPI-C" function void tb_registers(input longint start, input int final_read, input int status,
                                            input int captured, input int aborted, input int valid,
                                            input int invalid, input int late, input int cycles2,
                                            input int cycles1, input int cycles0, input int cause,
                                            input int textured, input int ignored);
  import "DPI-C" function void tb_irq_read(input longint now, input int status, input int enable,
                                           input int pin_before, input int pin_after);
  import "DPI-C" function void tb_irq_cleared(input longint now, input int cleared, input int status,
                                              input int enable, input int pin_before, input int pin_after);
  import "DPI-C" function void tb_error_counters(input longint start, input int final_read, input int searches_aborted,
                                                 input int camera_losses, input int frames_dropped,
                                                 input int triggers_lost, input int last_valid_frame);
  import "DPI-C" function void tb_sweep_begin();
  import "DPI-C" function void tb_sdram_ready(input longint reset_time, input longint low_from,
                                              input longint high_at);

  // OUTPUT
  import "DPI-C" function int tb_sink_sample(input longint now, input int de, input int hsync, input int vsync,
                                             input int frame_valid, input int data);

  // SDRAM
  import "DPI-C" function void tb_sdram_command(input longint now, input int write, input int address);
  import "DPI-C" function int tb_compare_due(input longint now, input int mode, output int frame,
                                             output int buffer);
  import "DPI-C" function void tb_stored_word(input int frame, input int level, input int index,
                                              input int value);
  import "DPI-C" function void tb_stored_done(input int frame);
  import "DPI-C" function int tb_pyramid_buffer(input int frame);
  import "DPI-C" function void tb_pyramid_word(input int frame, input int level, input int row, input int word,
                                               input int value);
  import "DPI-C" function void tb_pyramid_done(input int frame, input int buffer);

  // SEARCH
  import "DPI-C" function void tb_level_start(input longint now, input int frame, input int level);
  import "DPI-C" function void tb_row_done(input longint now, input int frame, input int tile, input int row);
  import "DPI-C" function void tb_search_busy(input longint now, input int busy);

  // RESULTS
  import "DPI-C" function void tb_check(input int ok, input string text);
  import "DPI-C" function void tb_error(input string text);
  import "DPI-C" function void tb_fault(input string kind, input string text);
  import "DPI-C" function void tb_note(input string text);
  import "DPI-C" function int tb_finish(input longint now);

endpackage
