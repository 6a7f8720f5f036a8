// Synthesized netlist of flow_top behind the parameter list of the RTL.
module flow_top #(
  parameter int ACTIVE_LINES    = gate_pkg::ACTIVE_LINES,
  parameter int OUTPUT_DELAY    = gate_pkg::OUTPUT_DELAY,
  parameter int FREE_RUN_PERIOD = gate_pkg::FREE_RUN_PERIOD,
  parameter int R               = gate_pkg::R
) (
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
  input  wire        CAM_PCLK,
  input  wire [15:0] CAM_D,
  input  wire        CAM_HSYNC,
  input  wire        CAM_VSYNC,
  input  wire        CAM_DE,
  input  wire        CAM_LOCK,
  input  wire        CAM_PASS,
  output wire        FLOW_PCLK,
  output wire [23:0] FLOW_D,
  output wire        FLOW_HSYNC,
  output wire        FLOW_VSYNC,
  output wire        FLOW_DE,
  output wire        FLOW_FRAME_VALID,
  input  wire        SPI_SCLK,
  input  wire        SPI_CS_N,
  input  wire        SPI_MOSI,
  output wire        SPI_MISO,
  output wire        HOST_IRQ_N,
  input  wire        OSC_48M,
  input  wire        RESET_N
);

  // The parameters are fixed in the netlist, so a testbench built with others must stop here.
  if (ACTIVE_LINES != gate_pkg::ACTIVE_LINES || OUTPUT_DELAY != gate_pkg::OUTPUT_DELAY
      || FREE_RUN_PERIOD != gate_pkg::FREE_RUN_PERIOD || R != gate_pkg::R) begin : g_parameter_check
    $error("flow_top netlist: synthesized with other parameters");
  end

  flow_top_netlist netlist (.*);

endmodule
