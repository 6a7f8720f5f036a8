`timescale 1ns/1ps

// Four-state run of core_top with stand-in tiles, checking that no control output is unknown after reset.
module core_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES   = 4000;

  // CLOCK AND STIMULUS
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic core_trigger_valid = 1'b0;
  logic [15:0] core_trigger_frame = '0;

  always #5.556 core_clk = !core_clk;

  // Every port takes descriptors and write data at once and returns no read data.
  logic [3:0]  ready = 4'hF;
  logic [31:0] zero = '0;

  // OUTPUTS
  logic        search_busy, search_aborted, port_reset, result_start;
  logic [31:0] search_cycles_l2, search_cycles_l1, search_cycles_l0;
  logic [15:0] search_frame, result_frame;
  logic [1:0]  result_level;
  logic [3:0]  result_valid;
  logic [39:0] result_row;
  logic [35:0] result_col;
  logic [71:0] result_entry;

  logic        cur_desc_valid, ref_desc_valid, flow_desc_valid, tmp_desc_valid, crs_desc_valid;
  logic [3:0]  cur_desc_number, ref_desc_number, flow_desc_number, tmp_desc_number, crs_desc_number;
  logic [23:0] cur_desc_base, ref_desc_base, flow_desc_base, tmp_desc_base, crs_desc_base;
  logic [9:0]  cur_desc_rows, ref_desc_rows, flow_desc_rows, tmp_desc_rows, crs_desc_rows;
  logic [9:0]  cur_desc_words, ref_desc_words, flow_desc_words, tmp_desc_words, crs_desc_words;
  logic [11:0] cur_desc_pitch, ref_desc_pitch, flow_desc_pitch, tmp_desc_pitch, crs_desc_pitch;
  logic        cur_rd_ready, ref_rd_ready, tmp_rd_ready, crs_rd_ready;
  logic        flow_wr_valid;
  logic [31:0] flow_wr_data;
  logic [3:0]  flow_wr_number;

  core_top dut (
    .core_clk(core_clk), .core_rst(core_rst), .core_por_rst(core_rst),
    .core_trigger_valid(core_trigger_valid), .core_trigger_frame(core_trigger_frame),
    .core_mem_reset(1'b0), .capture_aborted(1'b0), .camera_present(1'b1),
    .control_enable(1'b1), .control_temporal(1'b1), .texture_threshold(13'd160),
    .search_busy(search_busy), .search_aborted(search_aborted), .searches_aborted(),
    .search_cycles_l2(search_cycles_l2), .search_cycles_l1(search_cycles_l1),
    .search_cycles_l0(search_cycles_l0), .search_frame(search_frame),
    .port_reset(port_reset),
    .cur_desc_valid(cur_desc_valid), .cur_desc_ready(ready[0]), .cur_desc_number(cur_desc_number),
    .cur_desc_base(cur_desc_base), .cur_desc_rows(cur_desc_rows), .cur_desc_words(cur_desc_words),
    .cur_desc_pitch(cur_desc_pitch), .cur_rd_valid(1'b0), .cur_rd_ready(cur_rd_ready),
    .cur_rd_data(zero), .cur_rd_number(4'd0), .cur_rd_row_last(1'b0), .cur_rd_last(1'b0),
    .ref_desc_valid(ref_desc_valid), .ref_desc_ready(ready[1]), .ref_desc_number(ref_desc_number),
    .ref_desc_base(ref_desc_base), .ref_desc_rows(ref_desc_rows), .ref_desc_words(ref_desc_words),
    .ref_desc_pitch(ref_desc_pitch), .ref_rd_valid(1'b0), .ref_rd_ready(ref_rd_ready),
    .ref_rd_data(zero), .ref_rd_number(4'd0), .ref_rd_row_last(1'b0), .ref_rd_last(1'b0),
    .flow_desc_valid(flow_desc_valid), .flow_desc_ready(1'b1), .flow_desc_number(flow_desc_number),
    .flow_desc_base(flow_desc_base), .flow_desc_rows(flow_desc_rows), .flow_desc_words(flow_desc_words),
    .flow_desc_pitch(flow_desc_pitch), .flow_wr_valid(flow_wr_valid), .flow_wr_ready(1'b1),
    .flow_wr_data(flow_wr_data), .flow_wr_number(flow_wr_number),
    .flow_done_valid(1'b0), .flow_done_number(4'd0),
    .tmp_desc_valid(tmp_desc_valid), .tmp_desc_ready(ready[2]), .tmp_desc_number(tmp_desc_number),
    .tmp_desc_base(tmp_desc_base), .tmp_desc_rows(tmp_desc_rows), .tmp_desc_words(tmp_desc_words),
    .tmp_desc_pitch(tmp_desc_pitch), .tmp_rd_valid(1'b0), .tmp_rd_ready(tmp_rd_ready),
    .tmp_rd_data(zero), .tmp_rd_number(4'd0), .tmp_rd_row_last(1'b0), .tmp_rd_last(1'b0),
    .crs_desc_valid(crs_desc_valid), .crs_desc_ready(ready[3]), .crs_desc_number(crs_desc_number),
    .crs_desc_base(crs_desc_base), .crs_desc_rows(crs_desc_rows), .crs_desc_words(crs_desc_words),
    .crs_desc_pitch(crs_desc_pitch), .crs_rd_valid(1'b0), .crs_rd_ready(crs_rd_ready),
    .crs_rd_data(zero), .crs_rd_number(4'd0), .crs_rd_row_last(1'b0), .crs_rd_last(1'b0),
    .result_start(result_start), .result_level(result_level), .result_frame(result_frame),
    .result_valid(result_valid), .result_row(result_row), .result_col(result_col),
    .result_entry(result_entry), .row_credit(10'h3FF)
  );

  // CHECKS
  // Control outputs are checked in every cycle after reset, and the fields of a descriptor
  // or write word whenever its valid is high.
  localparam int SIGNALS = 7;

  logic [SIGNALS-1:0] unknown, reported = '0;
  string              names [SIGNALS] = '{"control outputs", "current descriptor", "reference descriptor",
                                          "flow descriptor", "temporal descriptor", "coarse descriptor",
                                          "flow write word"};
  int                 descriptors [SIGNALS];
  int                 cycle = 0, failures = 0;
  bit                 checking = 1'b0;

  function automatic bit fields_unknown(input logic valid, input logic [59:0] fields);
    return valid === 1'b1 && $isunknown(fields);
  endfunction

  always_comb begin
    unknown[0] = $isunknown({search_busy, search_aborted, port_reset, result_start, result_valid,
                             cur_desc_valid, ref_desc_valid, flow_desc_valid, tmp_desc_valid, crs_desc_valid,
                             cur_rd_ready, ref_rd_ready, tmp_rd_ready, crs_rd_ready, flow_wr_valid});
    unknown[1] = fields_unknown(cur_desc_valid, {cur_desc_number, cur_desc_base, cur_desc_rows, cur_desc_words, cur_desc_pitch});
    unknown[2] = fields_unknown(ref_desc_valid, {ref_desc_number, ref_desc_base, ref_desc_rows, ref_desc_words, ref_desc_pitch});
    unknown[3] = fields_unknown(flow_desc_valid, {flow_desc_number, flow_desc_base, flow_desc_rows, flow_desc_words, flow_desc_pitch});
    unknown[4] = fields_unknown(tmp_desc_valid, {tmp_desc_number, tmp_desc_base, tmp_desc_rows, tmp_desc_words, tmp_desc_pitch});
    unknown[5] = fields_unknown(crs_desc_valid, {crs_desc_number, crs_desc_base, crs_desc_rows, crs_desc_words, crs_desc_pitch});
    unknown[6] = flow_wr_valid === 1'b1 && $isunknown(flow_wr_number);
  end

  always @(posedge core_clk) begin
    cycle++;
    if (checking) begin
      for (int index = 0; index < SIGNALS; index++)
        if (unknown[index] && !reported[index]) begin
          reported[index] = 1'b1;
          failures++;
          $display("FAIL %s unknown in cycle %0d, %0d cycles after reset", names[index], cycle, cycle - RESET_CYCLES);
          if (index == 0)
            $display("     busy %b aborted %b port_reset %b start %b result_valid %b desc_valid %b rd_ready %b wr_valid %b",
                     search_busy, search_aborted, port_reset, result_start, result_valid,
                     {cur_desc_valid, ref_desc_valid, flow_desc_valid, tmp_desc_valid, crs_desc_valid},
                     {cur_rd_ready, ref_rd_ready, tmp_rd_ready, crs_rd_ready}, flow_wr_valid);
        end
      descriptors[1] += cur_desc_valid === 1'b1 && ready[0];
      descriptors[2] += ref_desc_valid === 1'b1 && ready[1];
      descriptors[3] += flow_desc_valid === 1'b1;
      descriptors[4] += tmp_desc_valid === 1'b1 && ready[2];
      descriptors[5] += crs_desc_valid === 1'b1 && ready[3];
    end
  end

  // RUN
  // Frame 0 sets reference valid and frame 1 is searched. The frame number is held two cycles
  // before the valid, as the crossing does.
  task automatic trigger(input logic [15:0] frame);
    @(negedge core_clk);
    core_trigger_frame = frame;
    repeat (2) @(negedge core_clk);
    core_trigger_valid = 1'b1;
    @(negedge core_clk);
    core_trigger_valid = 1'b0;
  endtask

  initial begin
    foreach (descriptors[index])
      descriptors[index] = 0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst = 1'b0;
    checking = 1'b1;
    repeat (60) @(negedge core_clk);
    trigger(16'd0);
    repeat (60) @(negedge core_clk);
    trigger(16'd1);
    repeat (RUN_CYCLES) @(negedge core_clk);

    $display("descriptors taken: current %0d, reference %0d, flow %0d, temporal %0d, coarse %0d",
             descriptors[1], descriptors[2], descriptors[3], descriptors[4], descriptors[5]);
    if (descriptors[1] == 0 || descriptors[2] == 0) begin
      $display("FAIL no search started, so the descriptor fields were not checked");
      failures++;
    end
    if (failures == 0)
      $display("core four-state: PASS, no X or Z on the control outputs in %0d cycles after reset", cycle - RESET_CYCLES);
    else
      $display("core four-state: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
