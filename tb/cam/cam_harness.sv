module cam_harness #(
  parameter int ACTIVE_LINES = 16,
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic        cam_clk,
  input  logic        ctrl_clk,
  input  logic        mem_clk,
  input  logic        reset_n,
  input  logic        core_pll_locked,   // PLL B, resets ctrl while low

  // CAMERA PINS
  input  logic        pin_vsync,
  input  logic        pin_de,
  input  logic [7:0]  pin_d,
  input  logic        pin_lock,
  input  logic        pin_pass,

  // HOST PINS
  input  logic        pin_sclk,
  input  logic        pin_cs_n,
  input  logic        pin_mosi,
  output logic        pin_miso,

  // MEMORY SIDE
  input  logic        tb_mem_reset,     // mem clock
  input  logic        tb_sdram_ready,   // mem clock
  output logic        mem_reset,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [33:0] fifo_data,
  output logic        fifo_active,

  // OBSERVATION
  output logic        pyr_valid,
  output logic        pyr_ready,
  output logic [1:0]  pyr_tag,
  output logic        heartbeat,
  output logic        cam_rst,
  output logic        capture_open,
  output logic        frame_done,
  output logic        frame_aborted,
  output logic [15:0] frame_number
);

  // I/O CELL REGISTERS
  logic       cam_vsync, cam_de, cam_lock, cam_pass;
  logic [7:0] cam_d;
  logic       spi_sclk, spi_cs_n, spi_mosi, spi_miso;

  always_ff @(posedge cam_clk) begin
    {cam_vsync, cam_de, cam_d, cam_lock, cam_pass} <= {pin_vsync, pin_de, pin_d, pin_lock, pin_pass};
  end

  always_ff @(posedge ctrl_clk) begin
    {spi_sclk, spi_cs_n, spi_mosi} <= {pin_sclk, pin_cs_n, pin_mosi};
    pin_miso <= spi_miso;
  end

  // CONTROL UNIT
  logic        cam_por_rst, mem_rst, mem_por_rst, abort_taken;
  logic [31:0] frames_aborted;
  logic [31:0] pyr_data;
  logic [5:0]  abort_cause;

  ctrl_top control (
    .ctrl_clk(ctrl_clk), .cam_clk(cam_clk), .mem_clk(mem_clk), .core_clk(mem_clk), .out_clk(ctrl_clk),
    .reset_n(reset_n), .mem_pll_locked(1'b1), .core_pll_locked(core_pll_locked),
    .cam_rst(cam_rst), .cam_por_rst(cam_por_rst), .mem_rst(mem_rst), .mem_por_rst(mem_por_rst),
    .core_rst(), .core_por_rst(), .out_rst(), .out_por_rst(),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .host_irq_n(),
    .cam_lock(cam_lock), .cam_heartbeat(heartbeat), .cam_capture_open(capture_open),
    .cam_frames_aborted(frames_aborted), .cam_abort_cause(abort_cause), .cam_abort_taken(abort_taken),
    .mem_sdram_ready(tb_sdram_ready),
    .core_search_busy(1'b0), .core_searches_aborted('0),
    .core_search_cycles_l2(32'd0), .core_search_cycles_l1(32'd0), .core_search_cycles_l0(32'd0),
    .core_frames_captured(32'd0), .core_frame_number(16'd0), .core_enable(), .core_temporal(), .core_texture_threshold(),
    .core_camera_present(),
    .out_output_locked(1'b0), .out_frames_valid(32'd0), .out_frames_invalid(32'd0), .out_late_lines(32'd0),
    .out_triggers_ignored(32'd0), .out_textured_count(32'd0), .out_enable(), .out_camera_present()
  );

  // PYRAMID PORT STAND-IN
  logic mem_reset_all, cam_mem_reset, cam_sdram_ready;

  always_ff @(posedge mem_clk) mem_reset_all <= mem_rst || tb_mem_reset;

  assign mem_reset = mem_reset_all;

  // Both synchronizers are cleared by the cam power-on reset alone, as in mem_top.
  cdc_sync #(.STAGES(3), .RESET_VALUE(1'b1)) mem_reset_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(mem_reset_all), .q(cam_mem_reset)
  );
  cdc_sync sdram_ready_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(tb_sdram_ready && !mem_reset_all), .q(cam_sdram_ready)
  );

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) pyramid_fifo (
    .wr_clk(cam_clk), .wr_rst(cam_rst), .wr_valid(pyr_valid), .wr_ready(pyr_ready),
    .wr_data({pyr_tag, pyr_data}), .wr_used(), .wr_active(),
    .rd_clk(mem_clk), .rd_rst(mem_reset_all), .rd_valid(fifo_valid), .rd_ready(fifo_ready),
    .rd_data(fifo_data), .rd_available(), .rd_active(fifo_active)
  );

  // CAPTURE
  capture #(.ACTIVE_LINES(ACTIVE_LINES)) dut (
    .cam_clk(cam_clk), .cam_rst(cam_rst), .cam_por_rst(cam_por_rst),
    .cam_vsync(cam_vsync), .cam_de(cam_de), .cam_d(cam_d), .cam_lock(cam_lock), .cam_pass(cam_pass),
    .sdram_ready(cam_sdram_ready), .mem_reset(cam_mem_reset),
    .pyr_valid(pyr_valid), .pyr_ready(pyr_ready), .pyr_tag(pyr_tag), .pyr_data(pyr_data),
    .abort_taken(abort_taken), .heartbeat(heartbeat), .capture_open(capture_open),
    .frames_aborted(frames_aborted), .abort_cause(abort_cause), .frame_number(frame_number),
    .frame_done(frame_done), .frame_aborted(frame_aborted)
  );

endmodule
