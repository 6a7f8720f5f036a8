// Column select of the band window, a 9:1 mux per bit.
module band_pick9 #(
  parameter int WIDTH = 24
) (
  input  logic [9*WIDTH-1:0] data,       // item n in bits WIDTH*n +: WIDTH
  input  logic [3:0]         select,     // 0 .. 8, and 8 for any value above
  output logic [WIDTH-1:0]   picked
);

  // The PFUMX and L6MUX21 stages are instantiated because generic mapping spends about
  // 12 LUT4 per bit here instead of 5. Simulators take the plain version, which the
  // out-of-context flow proves equal to this one.
`ifdef SYNTHESIS
  for (genvar n = 0; n < WIDTH; n++) begin : g_bit
    logic [3:0] pair;
    logic [1:0] quad;
    logic       eight;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair[p] = select[0] ? data[WIDTH * (2 * p + 1) + n] : data[WIDTH * (2 * p) + n];
    end

    PFUMX u_quad0 (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(quad[0]));
    PFUMX u_quad1 (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(quad[1]));
    L6MUX21 u_eight (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(eight));

    assign picked[n] = select[3] ? data[WIDTH * 8 + n] : eight;
  end
`else
  always_comb begin
    if (select[3])
      picked = data[WIDTH * 8 +: WIDTH];
    else
      picked = data[WIDTH * select[2:0] +: WIDTH];
  end
`endif

endmodule
