// Reset of one clock domain from RESET_N, PLL lock, a hold level and soft reset requests.
module reset_gen #(
  parameter int STAGES      = 3,
  parameter int SOFT_CYCLES = 16
) (
  input  logic clk,
  input  logic reset_n,        // RESET_N pin
  input  logic pll_locked,     // tie high in a domain without a PLL
  input  logic hold,           // any clock, kept in reset while high
  input  logic soft_toggle,    // ctrl domain, every change requests a soft reset
  output logic reset,
  output logic por_reset       // RESET_N only
);

  localparam int COUNT_BITS = $clog2(SOFT_CYCLES + 1);

  // POWER-ON RESET
  (* async_reg = "true" *) logic [STAGES-1:0] por_chain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      por_chain <= '1;
    else
      por_chain <= {por_chain[STAGES-2:0], 1'b0};
  end

  assign por_reset = por_chain[STAGES-1];

  // SOFT RESET
  // A new request reloads the count, so the pulse lasts SOFT_CYCLES from the last one.
  logic                  soft_seen, soft_last;
  logic [COUNT_BITS-1:0] soft_count;

  cdc_sync soft_sync (.clk(clk), .rst(por_reset), .d(soft_toggle), .q(soft_seen));

  always_ff @(posedge clk) begin
    if (por_reset) begin
      soft_last  <= 1'b0;
      soft_count <= '0;
    end else begin
      soft_last <= soft_seen;
      if (soft_seen != soft_last)
        soft_count <= COUNT_BITS'(SOFT_CYCLES);
      else if (soft_count != 0)
        soft_count <= soft_count - 1'b1;
    end
  end

  // DOMAIN RESET
  // RESET_N, a lost PLL lock and the hold level assert the reset without a clock.
  // Soft requests enter the chain as data, so the output is always a single flop.
  wire async_reset = !reset_n || !pll_locked || hold;

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], soft_count != 0};
  end

  assign reset = chain[STAGES-1];

endmodule
