// Output unit: result row buffers and flow video timing.
module out_top #(
  parameter int ACTIVE_LINES    = 800,
  parameter int OUTPUT_DELAY    = 384_000,
  parameter int FREE_RUN_PERIOD = 1_680_000,
  parameter int PIN_STAGES      = 0
) (
  // CORE
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_start,
  input  logic [1:0]       core_level,
  input  logic [15:0]      core_frame,
  input  logic [3:0]       core_res_valid,
  input  logic [3:0][9:0]  core_res_row,
  input  logic [3:0][8:0]  core_res_col,
  input  logic [3:0][17:0] core_res_entry,
  output logic [9:0]       core_row_credit,

  // OUT
  input  logic             out_clk,
  input  logic             out_rst,
  input  logic             out_stats_rst,
  input  logic             out_trigger_valid,
  input  logic [15:0]      out_trigger_frame,
  input  logic             out_enable,
  input  logic [2:0]       out_stats_threshold,
  output logic             out_stats_valid,
  input  logic             out_stats_ready,
  output logic [40:0]      out_stats_word,

  // FLOW VIDEO
  output logic [23:0]      flow_d,
  output logic             flow_hsync,
  output logic             flow_vsync,
  output logic             flow_de,
  output logic             flow_frame_valid,

  // STATISTICS
  output logic [31:0]      stat_frames_valid,
  output logic [31:0]      stat_frames_invalid,
  output logic [31:0]      stat_late_lines,
  output logic [31:0]      stat_textured_count,
  output logic [31:0]      stat_triggers_ignored,
  output logic [15:0]      stat_last_valid_frame,
  output logic             stat_changed,
  output logic             status_output_locked,
  output logic             irq_frame_valid_sent,
  output logic             irq_frame_invalid_sent,
  output logic             irq_trigger_ignored
);

  logic        rows_open;
  logic [15:0] rows_frame;
  logic [9:0]  rows_complete, consume_to;
  logic [1:0]  read_tile;
  logic [3:0]  read_slot;
  logic [8:0]  read_col;
  logic [17:0] read_entry;
  logic        tap_valid, tap_frame_start, tap_valid_end, tap_other_end;
  logic [15:0] tap_frame;

  result_buffer buffer (
    .core_clk, .core_rst, .core_start, .core_level, .core_frame,
    .core_res_valid, .core_res_row, .core_res_col, .core_res_entry, .core_row_credit,
    .out_clk, .out_rst,
    .out_open(rows_open), .out_frame(rows_frame), .out_rows_complete(rows_complete),
    .out_consume_to(consume_to),
    .out_read_tile(read_tile), .out_read_slot(read_slot), .out_read_col(read_col),
    .out_read_entry(read_entry)
  );

  video_out #(
    .ACTIVE_LINES(ACTIVE_LINES), .OUTPUT_DELAY(OUTPUT_DELAY),
    .FREE_RUN_PERIOD(FREE_RUN_PERIOD), .PIN_STAGES(PIN_STAGES)
  ) video (
    .out_clk, .out_rst, .stats_rst(out_stats_rst),
    .trigger_valid(out_trigger_valid), .trigger_frame(out_trigger_frame), .enable(out_enable),
    .rows_open, .rows_frame, .rows_complete, .consume_to,
    .read_tile, .read_slot, .read_col, .read_entry,
    .flow_d, .flow_hsync, .flow_vsync, .flow_de, .flow_frame_valid,
    .stat_frames_valid, .stat_frames_invalid, .stat_late_lines, .stat_textured_count,
    .stat_triggers_ignored, .stat_last_valid_frame, .stat_changed, .status_output_locked,
    .irq_frame_valid_sent, .irq_frame_invalid_sent, .irq_trigger_ignored,
    .tap_valid, .tap_frame_start, .tap_valid_end, .tap_other_end, .tap_frame
  );

  // MOTION STATISTICS
  motion_stats #(.ACTIVE_LINES(ACTIVE_LINES)) statistics (
    .out_clk, .out_rst,
    .frame_start(tap_frame_start), .frame_valid_end(tap_valid_end), .frame_other_end(tap_other_end),
    .frame_number(tap_frame), .threshold(out_stats_threshold),
    .entry_valid(tap_valid), .entry(read_entry),
    .word_valid(out_stats_valid), .word_ready(out_stats_ready), .word_data(out_stats_word)
  );

endmodule
