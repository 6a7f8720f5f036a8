// Count of aborted searches, kept through core resets.
module search_abort_count (
  input  logic        clk,
  input  logic        por_rst,
  input  logic        core_rst,
  input  logic        search_active,     // from the sequencer, one cycle ahead of search_busy
  input  logic        search_aborted,    // one-cycle pulse
  output logic [31:0] count
);

  // A core reset (a core soft reset or a loss of lock of PLL B) aborts the search in
  // progress, which the sequencer cannot report while it is in reset. Whether a search was
  // active is kept through the reset, and the abort is counted as the reset ends.
  logic search_marked, core_reset_last;

  always_ff @(posedge clk) begin
    if (por_rst) begin
      search_marked   <= 1'b0;
      core_reset_last <= 1'b1;
    end else begin
      core_reset_last <= core_rst;
      if (!core_rst)
        search_marked <= search_active;
    end
  end

  wire reset_abort = core_reset_last && !core_rst && search_marked;

  always_ff @(posedge clk) begin
    if (por_rst)
      count <= '0;
    else if (search_aborted || reset_abort)
      count <= count + 32'd1;
  end

endmodule
