// Five clock domains joined by one crossing of each kind the specification allows.
module timing_good (
  input  wire       OSC_48M,
  input  wire       CAM_PCLK,
  input  wire       RESET_N,
  input  wire [7:0] CAM_D,
  output wire [7:0] FLOW_D,
  output wire       FLOW_PCLK
);

  // CLOCKS
  // Same PLL settings as flow_top, so the clock nets carry the product's names and constraints.
  wire core_clk, ctrl_clk, core_locked, mem_clk, mem_locked;
  wire out_clk = OSC_48M;
  wire cam_clk = CAM_PCLK;

  (* FREQUENCY_PIN_CLKI = "48", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "50" *)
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

  (* FREQUENCY_PIN_CLKI = "48", FREQUENCY_PIN_CLKOP = "133.333333" *)
  EHXPLLL #(
    .CLKI_DIV(9), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) mem_pll (
    .CLKI(OSC_48M), .CLKFB(mem_clk), .CLKOP(mem_clk), .LOCK(mem_locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .INTLOCK(), .REFCLK()
  );

  // RESETS
  logic cam_rst, mem_rst, core_rst, ctrl_rst, out_rst;

  reset_sync cam_reset  (.clk(cam_clk),  .async_reset(!RESET_N),                 .reset(cam_rst));
  reset_sync mem_reset  (.clk(mem_clk),  .async_reset(!RESET_N || !mem_locked),  .reset(mem_rst));
  reset_sync core_reset (.clk(core_clk), .async_reset(!RESET_N || !core_locked), .reset(core_rst));
  reset_sync ctrl_reset (.clk(ctrl_clk), .async_reset(!RESET_N || !core_locked), .reset(ctrl_rst));
  reset_sync out_reset  (.clk(out_clk),  .async_reset(!RESET_N),                 .reset(out_rst));

  // CAMERA PINS
  wire [6:0] cam_pins;

  for (genvar index = 0; index < 7; index++) begin : g_camera_pin
    IFS1P3DX register (.SCLK(cam_clk), .SP(1'b1), .CD(1'b0), .D(CAM_D[index]), .Q(cam_pins[index]));
  end

  wire [1:0] mem_pin_pair;
  IDDRX1F mem_pin (.SCLK(mem_clk), .RST(1'b0), .D(CAM_D[7]), .Q0(mem_pin_pair[0]), .Q1(mem_pin_pair[1]));

  // CAM TO MEM: small FIFO
  logic [7:0] cam_byte;

  always_ff @(posedge cam_clk)
    cam_byte <= {cam_byte[0] ^ cam_pins[6], cam_pins};

  logic       mem_valid;
  logic [7:0] mem_byte;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) cam_to_mem (
    .wr_clk(cam_clk), .wr_rst(cam_rst), .wr_valid(1'b1), .wr_ready(), .wr_data(cam_byte),
    .wr_used(), .wr_active(),
    .rd_clk(mem_clk), .rd_rst(mem_rst), .rd_valid(mem_valid), .rd_ready(1'b1), .rd_data(mem_byte),
    .rd_available(), .rd_active()
  );

  // MEM TO CORE: block-RAM FIFO
  logic [15:0] mem_word;

  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      mem_word <= '0;
    else if (mem_valid)
      mem_word <= {mem_word[7:0] ^ {6'd0, mem_pin_pair}, mem_byte};
  end

  logic        core_valid;
  logic [15:0] core_word;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(9)) mem_to_core (
    .wr_clk(mem_clk), .wr_rst(mem_rst), .wr_valid(1'b1), .wr_ready(), .wr_data(mem_word),
    .wr_used(), .wr_active(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(core_valid), .rd_ready(1'b1), .rd_data(core_word),
    .rd_available(), .rd_active()
  );

  // CTRL TO CORE: level synchronizer
  logic [7:0] ctrl_count;
  logic       core_enable;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      ctrl_count <= '0;
    else
      ctrl_count <= ctrl_count + 1'b1;
  end

  cdc_sync enable_sync (.clk(core_clk), .rst(core_rst), .d(ctrl_count[7]), .q(core_enable));

  // CORE TO OUT: handshake word
  logic [7:0] core_sum, out_word;
  logic [3:0] out_count, out_gray, core_gray_seen;
  logic       out_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_sum <= '0;
    else if (core_valid && core_enable)
      core_sum <= core_sum + core_word[15:8] + (core_word[7:0] ^ {4'd0, core_gray_seen});
  end

  cdc_handshake #(.WIDTH(8)) core_to_out (
    .src_clk(core_clk), .src_rst(core_rst), .src_valid(1'b1), .src_ready(), .src_data(core_sum),
    .dst_clk(out_clk), .dst_rst(out_rst), .dst_valid(out_valid), .dst_ready(1'b1), .dst_data(out_word)
  );

  // OUT TO CORE: Gray count

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      out_count <= '0;
      out_gray  <= '0;
    end else if (out_valid) begin
      out_count <= out_count + 1'b1;
      out_gray  <= (out_count + 1'b1) ^ ((out_count + 1'b1) >> 1);
    end
  end

  cdc_sync #(.WIDTH(4)) gray_sync (.clk(core_clk), .rst(core_rst), .d(out_gray), .q(core_gray_seen));

  // FLOW PINS
  logic [7:0] flow_word;

  always_ff @(posedge out_clk)
    flow_word <= out_word ^ {4'd0, out_gray};

  for (genvar index = 0; index < 8; index++) begin : g_flow_pin
    OFS1P3DX register (.SCLK(out_clk), .SP(1'b1), .CD(1'b0), .D(flow_word[index]), .Q(FLOW_D[index]));
  end

  ODDRX1F flow_clock (.SCLK(out_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(FLOW_PCLK));

endmodule
