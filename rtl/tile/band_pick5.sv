// Row select of the band window, a 5:1 mux per bit.
module band_pick5 #(
  parameter int WIDTH = 24
) (
  input  logic [5*WIDTH-1:0] data,
  input  logic [2:0]         select,     // 0 .. 4, and 4 for any value above
  output logic [WIDTH-1:0]   picked
);

  // Mapped by hand like band_pick9.
`ifdef SYNTHESIS
  for (genvar n = 0; n < WIDTH; n++) begin : g_bit
    logic [1:0] pair;
    logic       quad;

    for (genvar p = 0; p < 2; p++) begin : g_pair
      assign pair[p] = select[0] ? data[WIDTH * (2 * p + 1) + n] : data[WIDTH * (2 * p) + n];
    end

    PFUMX u_quad (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(quad));

    assign picked[n] = select[2] ? data[WIDTH * 4 + n] : quad;
  end
`else
  always_comb begin
    if (select[2])
      picked = data[WIDTH * 4 +: WIDTH];
    else
      picked = data[WIDTH * select[1:0] +: WIDTH];
  end
`endif

endmodule
