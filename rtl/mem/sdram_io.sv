// SDRAM pad registers, all in the I/O cells and all clocked by mem_clk.
module sdram_io #(
  parameter bit PAD_CELLS = 1'b1   // 0 puts the pad registers in the fabric, for out-of-context runs only
) (
  input  logic        mem_clk,
  input  logic        sdram_clk,   // PLL copy of mem_clk with the board phase

  // CONTROLLER
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output wire  [31:0] dq_in,

  // PINS
  output wire         SDRAM_CLK,
  output wire         SDRAM_CKE,
  output wire         SDRAM_CS_N,
  output wire         SDRAM_RAS_N,
  output wire         SDRAM_CAS_N,
  output wire         SDRAM_WE_N,
  output wire  [1:0]  SDRAM_BA,
  output wire  [12:0] SDRAM_A,
  output wire  [3:0]  SDRAM_DQM,
  inout  wire  [31:0] SDRAM_DQ
);

  // The pad registers have no reset. The controller drives CKE low and COMMAND
  // INHIBIT while it is in reset, and these registers pass that on one edge
  // later. A reset of the output cells would put CS_N low with the other
  // command pins, which reads as LOAD MODE REGISTER.
  wire [23:0] command = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  wire [23:0] command_pins;

  assign {SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N,
          SDRAM_BA, SDRAM_A, SDRAM_DQM} = command_pins;

  if (PAD_CELLS) begin : g_pads
    ODDRX1F clock_forward (.SCLK(sdram_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(SDRAM_CLK));

    // COMMAND, ADDRESS, MASK
    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_command
      ODDRX1F command_register (
        .SCLK(mem_clk), .RST(1'b0),
        .D0(command[bit_index]), .D1(command[bit_index]), .Q(command_pins[bit_index])
      );
    end

    // DATA
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
      wire pad_out, pad_in, pad_release;

      ODDRX1F data_register (
        .SCLK(mem_clk), .RST(1'b0),
        .D0(dq_out[bit_index]), .D1(dq_out[bit_index]), .Q(pad_out)
      );
      OFS1P3BX release_register (.SCLK(mem_clk), .SP(1'b1), .PD(1'b0), .D(!dq_oe), .Q(pad_release));
      BB pad (.I(pad_out), .T(pad_release), .O(pad_in), .B(SDRAM_DQ[bit_index]));
      IDDRX1F capture_register (
        .SCLK(mem_clk), .RST(1'b0),
        .D(pad_in), .Q0(dq_in[bit_index]), .Q1()
      );
    end
  end else begin : g_fabric
    // same register stages as the I/O cells
    logic [23:0] command_register;
    logic [31:0] data_register, capture_register, capture_output;
    logic        release_register;

    always_ff @(posedge mem_clk) begin
      command_register <= command;
      data_register    <= dq_out;
      release_register <= !dq_oe;
      capture_register <= SDRAM_DQ;
      capture_output   <= capture_register;
    end

    // There is no tristate buffer without a pad, so the release only masks the data.
    assign SDRAM_CLK    = sdram_clk;
    assign command_pins = command_register;
    assign SDRAM_DQ     = data_register & {32{!release_register}};
    assign dq_in        = capture_output;
  end

endmodule
