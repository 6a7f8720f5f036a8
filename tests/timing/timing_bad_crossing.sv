// A mem-to-core crossing with no synchronizer and a long adder chain in between.
module timing_bad_crossing (
  input  wire       OSC_48M,
  input  wire       CAM_PCLK,
  input  wire       RESET_N,
  input  wire [7:0] CAM_D,
  output wire [7:0] FLOW_D,
  output wire       FLOW_PCLK
);

  // CLOCKS
  wire core_clk, ctrl_clk, core_locked, mem_clk, mem_locked;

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

  // MEM WORDS
  logic [31:0] mem_words [0:5];

  always_ff @(posedge mem_clk) begin
    mem_words[0] <= {mem_words[0][23:0], CAM_D};
    for (int index = 1; index < 6; index++)
      mem_words[index] <= mem_words[index - 1] ^ {mem_words[index][30:0], mem_locked};
  end

  // BAD CROSSING
  // Six dependent additions of mem registers straight into a core register, far beyond the
  // 7.5 ns mem period. Each sum is rotated by half a word, so every carry chain waits for the
  // top bits of the one before.
  function automatic logic [31:0] rotate(input logic [31:0] word);
    return {word[15:0], word[31:16]};
  endfunction

  wire [31:0] chain = rotate(rotate(rotate(rotate(rotate(mem_words[0] + mem_words[1]) + mem_words[2])
                      + mem_words[3]) + mem_words[4]) + mem_words[5]) + mem_words[0];

  logic [31:0] core_word;

  always_ff @(posedge core_clk)
    core_word <= chain;

  // OUTPUTS
  logic [7:0] core_byte;

  always_ff @(posedge core_clk)
    core_byte <= core_word[31:24] ^ core_word[23:16] ^ core_word[15:8] ^ core_word[7:0] ^ {7'd0, core_locked};

  assign FLOW_D    = core_byte;
  assign FLOW_PCLK = ctrl_clk;

endmodule
