  // MOTION STATISTICS
  localparam bit [6:0] STATS_CONTROL = 7'h20;
  localparam bit [6:0] STATS_TAG     = 7'h21;
  localparam bit [6:0] STATS_COUNT   = 7'h22;
  localparam int       STATS_WORDS   = 28;     // count, two sums and 25 bins
  localparam int       STATS_TRIES   = 4;

  import "DPI-C" function int tb_stats_setting(input string name);
  import "DPI-C" function void tb_stats_camera(input int frame, input int line);
  import "DPI-C" function int tb_stats_action(input longint now, output longint at, output int value);
  import "DPI-C" function void tb_stats_control_written(input longint now, input int value);
  import "DPI-C" function void tb_stats_word(input int index, input int value);
  import "DPI-C" function void tb_stats_read(input longint start, input longint attempt_start, input longint finish,
                                             input int mode, input int attempts, input int first_tag,
                                             input int first_tag_again, input int tag, input int status,
                                             input int control);
  import "DPI-C" function void tb_stats_reset_n(input int tag_before, input int tag_after);

  // The host rule of the interface document: STATS_TAG first and last, and the whole
  // window again when the two differ.
  task automatic read_statistics(input int mode);
    bit [31:0] first_tag, last_tag, status, control, value;
    bit [31:0] first_attempt [2];
    longint    start, attempt_start;
    int        attempts = 0;
    start = $time;
    do begin
      attempt_start = $time;
      attempts++;
      spi_read(STATS_TAG, first_tag);
      spi_read(STATUS, status);
      spi_read(STATS_CONTROL, control);
      for (int word = 0; word < STATS_WORDS; word++) begin
        spi_read(7'(STATS_COUNT + word), value);
        tb_stats_word(word, value);
      end
      spi_read(STATS_TAG, last_tag);
      if (attempts == 1)
        first_attempt = '{first_tag, last_tag};
    end while (first_tag != last_tag && attempts < STATS_TRIES);
    tb_stats_read(start, attempt_start, $time, mode, attempts, first_attempt[0], first_attempt[1], last_tag,
                  status, control);
  endtask

  task automatic write_stats_threshold(input int value);
    spi_write(STATS_CONTROL, value);
    tb_stats_control_written($time, value);
  endtask

  // Power-up values of the window, then the scenario's threshold
  task automatic setup_statistics();
    read_statistics(3);
    expect_register(7'h3E, 32'h0, "reserved address 0x3E");
    expect_register(7'h3F, 32'h0, "reserved address 0x3F");
    if (tb_stats_setting("threshold") != 4)
      write_stats_threshold(tb_stats_setting("threshold"));
  endtask

  always @(camera_strobe)
    tb_stats_camera(camera_frame, camera_line);

  // DIRECTED CASES
  // The action is announced up to 1.2 ms early, so that no other SPI traffic is in the
  // way when it is due.
  longint stats_action_at;
  int     stats_action, stats_action_value;

  function automatic bit statistics_action_due();
    stats_action = tb_stats_action($time, stats_action_at, stats_action_value);
    return stats_action != 0;
  endfunction

  task automatic statistics_action();
    if (stats_action_at > $time)
      #(stats_action_at - $time);
    case (stats_action)
      1: read_statistics(2);
      2: soft_reset(8);
      3: write_stats_threshold(stats_action_value);
      default: ;
    endcase
  endtask

  // RESET_N between two reads of STATS_TAG, after every other check of the run. The sink
  // is stopped first, because the output restarts from reset.
  task automatic statistics_reset_n();
    bit [31:0] tag_before, tag_after;
    spi_read(STATS_TAG, tag_before);
    sink_on = 1'b0;
    RESET_N = 1'b0;
    #(2_000_000);
    RESET_N = 1'b1;
    tb_note_reset($time, 'h10);
    #(50_000_000);
    spi_read(STATS_TAG, tag_after);
    tb_stats_reset_n(tag_before, tag_after);
    read_statistics(4);
  endtask
