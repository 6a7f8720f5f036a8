// Flow co-processor on the ECP5-85F pinout.
module flow_top #(
  parameter int ACTIVE_LINES    = 800,
  parameter int OUTPUT_DELAY    = 384_000,
  parameter int FREE_RUN_PERIOD = 1_680_000,
  parameter int R               = 2
) (
  // SDRAM
  output wire        SDRAM_CLK,
  output wire        SDRAM_CKE,
  output wire        SDRAM_CS_N,
  output wire        SDRAM_RAS_N,
  output wire        SDRAM_CAS_N,
  output wire        SDRAM_WE_N,
  output wire [1:0]  SDRAM_BA,
  output wire [12:0] SDRAM_A,
  output wire [3:0]  SDRAM_DQM,
  inout  wire [31:0] SDRAM_DQ,

  // CAMERA
  input  wire        CAM_PCLK,
  input  wire [15:0] CAM_D,
  input  wire        CAM_HSYNC,
  input  wire        CAM_VSYNC,
  input  wire        CAM_DE,
  input  wire        CAM_LOCK,
  input  wire        CAM_PASS,

  // FLOW VIDEO
  output wire        FLOW_PCLK,
  output wire [23:0] FLOW_D,
  output wire        FLOW_HSYNC,
  output wire        FLOW_VSYNC,
  output wire        FLOW_DE,
  output wire        FLOW_FRAME_VALID,

  // HOST
  input  wire        SPI_SCLK,
  input  wire        SPI_CS_N,
  input  wire        SPI_MOSI,
  output wire        SPI_MISO,
  output wire        HOST_IRQ_N,

  // BOARD
  input  wire        OSC_48M,
  input  wire        RESET_N
);

  // CLOCKS
  wire core_clk, ctrl_clk, core_locked;
  wire mem_clk, mem_clk_shifted, sdram_clk, mem_locked;
  wire out_clk = OSC_48M;
  wire cam_clk = CAM_PCLK;

  // VCO 450 MHz: CLKOP 90 MHz, CLKOS 50 MHz
  (* FREQUENCY_PIN_CLKI = "48", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(8), .CLKFB_DIV(15), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(9), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
  ) core_pll (
    .CLKI(OSC_48M), .CLKFB(core_clk), .CLKOP(core_clk), .CLKOS(ctrl_clk), .LOCK(core_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .INTLOCK(), .REFCLK()
  );

  // VCO 533.33 MHz. CLKOS lags CLKOP by 157.5 degrees (3.28 ns), the SDRAM_CLK phase of the
  // interface budget.
  (* FREQUENCY_PIN_CLKI = "48", FREQUENCY_PIN_CLKOP = "133.333333", FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(9), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(6)
  ) mem_pll (
    .CLKI(OSC_48M), .CLKFB(mem_clk), .CLKOP(mem_clk), .CLKOS(mem_clk_shifted), .LOCK(mem_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .INTLOCK(), .REFCLK()
  );

  // The shifted clock drives a single I/O cell. A global buffer keeps its delay matched to mem_clk.
  DCCA sdram_clk_buffer (.CLKI(mem_clk_shifted), .CE(1'b1), .CLKO(sdram_clk));

  // RESETS
  logic cam_rst, cam_por_rst, mem_rst, mem_por_rst, core_rst, core_por_rst, out_rst, out_por_rst;

  // CAMERA PINS
  // CAM_HSYNC and the chroma byte CAM_D[15:8] are not used.
  wire [11:0] cam_pins = {CAM_D[7:0], CAM_VSYNC, CAM_DE, CAM_LOCK, CAM_PASS};
  wire [11:0] cam_registered;

  for (genvar index = 0; index < 12; index++) begin : g_camera_pin
    IFS1P3DX register (.SCLK(cam_clk), .SP(1'b1), .CD(1'b0), .D(cam_pins[index]), .Q(cam_registered[index]));
  end

  wire [7:0] cam_d    = cam_registered[11:4];
  wire       cam_vsync = cam_registered[3];
  wire       cam_de    = cam_registered[2];
  wire       cam_lock  = cam_registered[1];
  wire       cam_pass  = cam_registered[0];

  // HOST PINS
  wire [2:0] host_pins = {SPI_SCLK, SPI_CS_N, SPI_MOSI};
  wire [2:0] host_registered;
  logic      spi_miso, host_irq_n, host_pin_rst;

  for (genvar index = 0; index < 3; index++) begin : g_host_pin
    IFS1P3DX register (.SCLK(ctrl_clk), .SP(1'b1), .CD(1'b0), .D(host_pins[index]), .Q(host_registered[index]));
  end

  // The ctrl reset sets both pins at once, because it also comes from a loss of lock of
  // PLL B, whose clock may stop meanwhile.
  OFS1P3DX miso_register (.SCLK(ctrl_clk), .SP(1'b1), .CD(host_pin_rst), .D(spi_miso), .Q(SPI_MISO));
  OFS1P3BX irq_register (.SCLK(ctrl_clk), .SP(1'b1), .PD(host_pin_rst), .D(host_irq_n), .Q(HOST_IRQ_N));

  // CAPTURE
  logic        pyr_valid, pyr_ready;
  logic [1:0]  pyr_tag;
  logic [31:0] pyr_data;
  logic        cam_sdram_ready, cam_mem_reset;
  logic        cam_abort_taken, cam_heartbeat, cam_capture_open;
  logic [31:0] cam_frames_aborted;
  logic [5:0]  cam_abort_cause;
  logic [15:0] cam_frame_number;
  logic        cam_frame_done, cam_frame_aborted;

  capture #(.ACTIVE_LINES(ACTIVE_LINES)) capture (
    .cam_clk, .cam_rst, .cam_por_rst,
    .cam_vsync, .cam_de, .cam_d, .cam_lock, .cam_pass,
    .sdram_ready(cam_sdram_ready), .mem_reset(cam_mem_reset),
    .pyr_valid, .pyr_ready, .pyr_tag, .pyr_data,
    .abort_taken(cam_abort_taken), .heartbeat(cam_heartbeat), .capture_open(cam_capture_open),
    .frames_aborted(cam_frames_aborted), .abort_cause(cam_abort_cause),
    .frame_number(cam_frame_number), .frame_done(cam_frame_done), .frame_aborted(cam_frame_aborted)
  );

  // ABORTED CAPTURE TO CORE
  // A cam reset aborts the frame in capture while capture itself is held in reset and cannot
  // pulse frame_aborted, so the start of every cam reset also counts as an aborted capture.
  logic capture_aborted_pulse, cam_reset_core, cam_reset_core_last;

  cdc_handshake #(.WIDTH(1)) capture_aborted_link (
    .src_clk(cam_clk), .src_rst(cam_rst), .src_valid(cam_frame_aborted), .src_ready(), .src_data(1'b1),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(capture_aborted_pulse), .dst_ready(1'b1), .dst_data()
  );

  cdc_sync cam_reset_sync (.clk(core_clk), .rst(core_por_rst), .d(cam_rst), .q(cam_reset_core));

  always_ff @(posedge core_clk)
    cam_reset_core_last <= core_por_rst ? 1'b1 : cam_reset_core;

  wire capture_aborted_core = capture_aborted_pulse || (cam_reset_core && !cam_reset_core_last);

  // MEMORY
  logic        sdram_init_done, pyramid_frame_dropped, trigger_lost;
  logic        core_trigger_valid, core_mem_reset, out_trigger_valid;
  logic [15:0] core_trigger_frame, out_trigger_frame;
  logic        port_reset;

  `define FLOW_READ_PORT(name) \
    logic        name``_desc_valid, name``_desc_ready; \
    logic [3:0]  name``_desc_number; \
    logic [23:0] name``_desc_base; \
    logic [9:0]  name``_desc_rows, name``_desc_words; \
    logic [11:0] name``_desc_pitch; \
    logic        name``_rd_valid, name``_rd_ready, name``_rd_row_last, name``_rd_last; \
    logic [31:0] name``_rd_data; \
    logic [3:0]  name``_rd_number;

  `FLOW_READ_PORT(cur)
  `FLOW_READ_PORT(ref)
  `FLOW_READ_PORT(tmp)
  `FLOW_READ_PORT(crs)
  `undef FLOW_READ_PORT

  logic        flow_desc_valid, flow_desc_ready;
  logic [3:0]  flow_desc_number;
  logic [23:0] flow_desc_base;
  logic [9:0]  flow_desc_rows, flow_desc_words;
  logic [11:0] flow_desc_pitch;
  logic        flow_wr_valid, flow_wr_ready, flow_done_valid;
  logic [31:0] flow_wr_data;
  logic [3:0]  flow_wr_number, flow_done_number;

  // The search ports see an aborted search as a reset of their client side. Their reset is a
  // register of its own, placed with the ports, one cycle behind the search's port reset.
  logic search_port_rst;

  reset_copy search_port_reset (.clk(core_clk), .reset_in(core_rst), .request(port_reset), .reset(search_port_rst));

  // STREAM STAGES
  // The words of each search port pass a register stage on their way between the memory unit
  // and the core, so that neither valid nor ready crosses the die through logic.
  `define FLOW_READ_STAGE(name) \
    logic        name``_port_valid, name``_port_ready; \
    logic [37:0] name``_port_word; \
    stream_skid #(.WIDTH(38)) name``_stage ( \
      .clk(core_clk), .rst(search_port_rst), .flush(1'b0), \
      .in_valid(name``_port_valid), .in_ready(name``_port_ready), .in_data(name``_port_word), \
      .out_valid(name``_rd_valid), .out_ready(name``_rd_ready), \
      .out_data({name``_rd_data, name``_rd_number, name``_rd_row_last, name``_rd_last}) \
    );

  `FLOW_READ_STAGE(cur)
  `FLOW_READ_STAGE(ref)
  `FLOW_READ_STAGE(tmp)
  `FLOW_READ_STAGE(crs)
  `undef FLOW_READ_STAGE

  logic        flow_port_valid, flow_port_ready;
  logic [35:0] flow_port_word;

  stream_skid #(.WIDTH(36)) flow_stage (
    .clk(core_clk), .rst(search_port_rst), .flush(1'b0),
    .in_valid(flow_wr_valid), .in_ready(flow_wr_ready), .in_data({flow_wr_data, flow_wr_number}),
    .out_valid(flow_port_valid), .out_ready(flow_port_ready), .out_data(flow_port_word)
  );

  mem_top memory (
    .mem_clk, .mem_rst, .sdram_clk, .cam_clk, .cam_rst, .cam_por_rst, .core_clk, .core_rst, .core_port_rst(search_port_rst),
    .out_clk, .out_rst,
    .SDRAM_CLK, .SDRAM_CKE, .SDRAM_CS_N, .SDRAM_RAS_N, .SDRAM_CAS_N, .SDRAM_WE_N,
    .SDRAM_BA, .SDRAM_A, .SDRAM_DQM, .SDRAM_DQ,
    .sdram_init_done, .pyramid_frame_dropped, .trigger_lost,
    .pyr_valid, .pyr_ready, .pyr_tag, .pyr_data, .cam_sdram_ready, .cam_mem_reset,
    .cur_desc_valid, .cur_desc_ready, .cur_desc_number, .cur_desc_base, .cur_desc_rows, .cur_desc_words,
    .cur_desc_pitch, .cur_rd_valid(cur_port_valid), .cur_rd_ready(cur_port_ready),
    .cur_rd_data(cur_port_word[37:6]), .cur_rd_number(cur_port_word[5:2]), .cur_rd_row_last(cur_port_word[1]),
    .cur_rd_last(cur_port_word[0]),
    .ref_desc_valid, .ref_desc_ready, .ref_desc_number, .ref_desc_base, .ref_desc_rows, .ref_desc_words,
    .ref_desc_pitch, .ref_rd_valid(ref_port_valid), .ref_rd_ready(ref_port_ready),
    .ref_rd_data(ref_port_word[37:6]), .ref_rd_number(ref_port_word[5:2]), .ref_rd_row_last(ref_port_word[1]),
    .ref_rd_last(ref_port_word[0]),
    .flow_desc_valid, .flow_desc_ready, .flow_desc_number, .flow_desc_base, .flow_desc_rows, .flow_desc_words,
    .flow_desc_pitch, .flow_wr_valid(flow_port_valid), .flow_wr_ready(flow_port_ready),
    .flow_wr_data(flow_port_word[35:4]), .flow_wr_number(flow_port_word[3:0]),
    .flow_done_valid, .flow_done_number,
    .tmp_desc_valid, .tmp_desc_ready, .tmp_desc_number, .tmp_desc_base, .tmp_desc_rows, .tmp_desc_words,
    .tmp_desc_pitch, .tmp_rd_valid(tmp_port_valid), .tmp_rd_ready(tmp_port_ready),
    .tmp_rd_data(tmp_port_word[37:6]), .tmp_rd_number(tmp_port_word[5:2]), .tmp_rd_row_last(tmp_port_word[1]),
    .tmp_rd_last(tmp_port_word[0]),
    .crs_desc_valid, .crs_desc_ready, .crs_desc_number, .crs_desc_base, .crs_desc_rows, .crs_desc_words,
    .crs_desc_pitch, .crs_rd_valid(crs_port_valid), .crs_rd_ready(crs_port_ready),
    .crs_rd_data(crs_port_word[37:6]), .crs_rd_number(crs_port_word[5:2]), .crs_rd_row_last(crs_port_word[1]),
    .crs_rd_last(crs_port_word[0]),
    .core_trigger_valid, .core_trigger_frame, .core_mem_reset, .out_trigger_valid, .out_trigger_frame
  );

  // TRIGGER COUNT FOR THE STATISTICS
  logic [31:0] frames_captured;
  logic [15:0] last_frame_number;

  always_ff @(posedge core_clk) begin
    if (core_por_rst) begin
      frames_captured   <= '0;
      last_frame_number <= '0;
    end else if (core_trigger_valid) begin
      frames_captured   <= frames_captured + 32'd1;
      last_frame_number <= core_trigger_frame;
    end
  end

  // CORE
  logic        control_enable, control_temporal, camera_present_core;
  logic [12:0] texture_threshold;
  logic        search_busy, flow_overrun;
  logic [31:0] searches_aborted;
  logic [31:0] search_cycles_l2, search_cycles_l1, search_cycles_l0;
  logic [15:0] search_frame;
  logic        result_start;
  logic [1:0]  result_level;
  logic [15:0] result_frame;
  logic [3:0]  result_valid;
  logic [3:0][9:0]  result_row;
  logic [3:0][8:0]  result_col;
  logic [3:0][17:0] result_entry;
  logic [9:0]  row_credit;

  core_top #(.ACTIVE_LINES(ACTIVE_LINES), .R(R)) core (
    .core_clk, .core_rst, .core_por_rst,
    .core_trigger_valid, .core_trigger_frame, .core_mem_reset,
    .capture_aborted(capture_aborted_core), .camera_present(camera_present_core),
    .control_enable, .control_temporal, .texture_threshold,
    .search_busy, .search_aborted(), .searches_aborted, .search_cycles_l2, .search_cycles_l1, .search_cycles_l0, .search_frame,
    .flow_overrun,
    .port_reset,
    .cur_desc_valid, .cur_desc_ready, .cur_desc_number, .cur_desc_base, .cur_desc_rows, .cur_desc_words,
    .cur_desc_pitch, .cur_rd_valid, .cur_rd_ready, .cur_rd_data, .cur_rd_number, .cur_rd_row_last, .cur_rd_last,
    .ref_desc_valid, .ref_desc_ready, .ref_desc_number, .ref_desc_base, .ref_desc_rows, .ref_desc_words,
    .ref_desc_pitch, .ref_rd_valid, .ref_rd_ready, .ref_rd_data, .ref_rd_number, .ref_rd_row_last, .ref_rd_last,
    .flow_desc_valid, .flow_desc_ready, .flow_desc_number, .flow_desc_base, .flow_desc_rows, .flow_desc_words,
    .flow_desc_pitch, .flow_wr_valid, .flow_wr_ready, .flow_wr_data, .flow_wr_number,
    .flow_done_valid, .flow_done_number,
    .tmp_desc_valid, .tmp_desc_ready, .tmp_desc_number, .tmp_desc_base, .tmp_desc_rows, .tmp_desc_words,
    .tmp_desc_pitch, .tmp_rd_valid, .tmp_rd_ready, .tmp_rd_data, .tmp_rd_number, .tmp_rd_row_last, .tmp_rd_last,
    .crs_desc_valid, .crs_desc_ready, .crs_desc_number, .crs_desc_base, .crs_desc_rows, .crs_desc_words,
    .crs_desc_pitch, .crs_rd_valid, .crs_rd_ready, .crs_rd_data, .crs_rd_number, .crs_rd_row_last, .crs_rd_last,
    .result_start, .result_level, .result_frame, .result_valid, .result_row, .result_col, .result_entry,
    .row_credit
  );

  // OUTPUT
  logic [23:0] flow_d;
  logic        flow_hsync, flow_vsync, flow_de, flow_frame_valid;
  logic        out_enable, out_camera_present;
  logic [31:0] out_frames_valid, out_frames_invalid, out_late_lines, out_textured_count, out_triggers_ignored;
  logic [15:0] out_last_valid_frame;
  logic        out_stat_changed, out_output_locked;
  logic        irq_frame_valid_sent, irq_frame_invalid_sent, irq_trigger_ignored;
  logic        out_stats_valid, out_stats_ready;
  logic [40:0] out_stats_word;
  logic [2:0]  out_stats_threshold;

  out_top #(
    .ACTIVE_LINES(ACTIVE_LINES), .OUTPUT_DELAY(OUTPUT_DELAY), .FREE_RUN_PERIOD(FREE_RUN_PERIOD), .PIN_STAGES(1)
  ) output_unit (
    .core_clk, .core_rst,
    .core_start(result_start), .core_level(result_level), .core_frame(result_frame),
    .core_res_valid(result_valid), .core_res_row(result_row), .core_res_col(result_col),
    .core_res_entry(result_entry), .core_row_credit(row_credit),
    .out_clk, .out_rst, .out_stats_rst(out_por_rst),
    .out_trigger_valid, .out_trigger_frame, .out_enable,
    .out_stats_threshold, .out_stats_valid, .out_stats_ready, .out_stats_word,
    .flow_d, .flow_hsync, .flow_vsync, .flow_de, .flow_frame_valid,
    .stat_frames_valid(out_frames_valid), .stat_frames_invalid(out_frames_invalid),
    .stat_late_lines(out_late_lines), .stat_textured_count(out_textured_count),
    .stat_triggers_ignored(out_triggers_ignored), .stat_last_valid_frame(out_last_valid_frame),
    .stat_changed(out_stat_changed),
    .status_output_locked(out_output_locked),
    .irq_frame_valid_sent, .irq_frame_invalid_sent, .irq_trigger_ignored
  );

  // FLOW PINS
  wire [27:0] flow_pins_d = {flow_d, flow_hsync, flow_vsync, flow_de, flow_frame_valid};
  wire [27:0] flow_pins_q;

  for (genvar index = 0; index < 28; index++) begin : g_flow_pin
    OFS1P3DX register (.SCLK(out_clk), .SP(1'b1), .CD(1'b0), .D(flow_pins_d[index]), .Q(flow_pins_q[index]));
  end

  assign {FLOW_D, FLOW_HSYNC, FLOW_VSYNC, FLOW_DE, FLOW_FRAME_VALID} = flow_pins_q;

  // Forwarded inverted, so the SoC samples half a period after the outputs change.
  ODDRX1F flow_clock (.SCLK(out_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(FLOW_PCLK));

  // CONTROL
  ctrl_top control (
    .ctrl_clk, .cam_clk, .mem_clk, .core_clk, .out_clk,
    .reset_n(RESET_N), .mem_pll_locked(mem_locked), .core_pll_locked(core_locked),
    .cam_rst, .cam_por_rst, .mem_rst, .mem_por_rst, .core_rst, .core_por_rst, .out_rst, .out_por_rst,
    .spi_sclk(host_registered[2]), .spi_cs_n(host_registered[1]), .spi_mosi(host_registered[0]),
    .spi_miso, .host_irq_n, .pin_rst(host_pin_rst),
    .cam_lock(cam_lock), .cam_heartbeat, .cam_capture_open, .cam_frames_aborted, .cam_abort_cause,
    .cam_abort_taken,
    .mem_sdram_ready(sdram_init_done), .mem_frame_dropped(pyramid_frame_dropped), .mem_trigger_lost(trigger_lost),
    .core_search_busy(search_busy), .core_searches_aborted(searches_aborted), .core_flow_overrun(flow_overrun),
    .core_search_cycles_l2(search_cycles_l2), .core_search_cycles_l1(search_cycles_l1),
    .core_search_cycles_l0(search_cycles_l0), .core_frames_captured(frames_captured),
    .core_frame_number(last_frame_number),
    .core_enable(control_enable), .core_temporal(control_temporal),
    .core_texture_threshold(texture_threshold), .core_camera_present(camera_present_core),
    .out_output_locked, .out_frames_valid, .out_frames_invalid, .out_late_lines, .out_triggers_ignored,
    .out_textured_count, .out_last_valid_frame,
    .out_enable, .out_camera_present,
    .out_stats_valid, .out_stats_ready, .out_stats_word, .out_stats_threshold
  );

`ifndef SYNTHESIS
  // No search port trades a descriptor, a stream word or a done flag while its client units or
  // the port's own reset copy are in reset.
  wire search_port_traded =
      (cur_desc_valid && cur_desc_ready) || (ref_desc_valid && ref_desc_ready)
   || (tmp_desc_valid && tmp_desc_ready) || (crs_desc_valid && crs_desc_ready)
   || (flow_desc_valid && flow_desc_ready)
   || (cur_rd_valid && cur_rd_ready) || (ref_rd_valid && ref_rd_ready)
   || (tmp_rd_valid && tmp_rd_ready) || (crs_rd_valid && crs_rd_ready)
   || (flow_wr_valid && flow_wr_ready) || flow_done_valid;

  // The first two edges give the registers of both sides their reset values.
  int core_edges = 0;

  always_ff @(posedge core_clk) begin
    if (core_edges < 2)
      core_edges <= core_edges + 1;
    else if ((core.unit_rst || search_port_rst) && search_port_traded === 1'b1)
      $error("flow_top: a search port traded while unit_rst %b, search_port_rst %b", core.unit_rst, search_port_rst);
  end
`endif

endmodule
