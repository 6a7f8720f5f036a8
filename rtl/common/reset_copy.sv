// Register copy of a domain reset, asserted at once and released on a clock edge.
module reset_copy (
  input  logic clk,
  input  logic reset_in,   // asserts the copy without a clock
  input  logic request,    // asserts the copy at the next edge
  output logic reset
);

  // Kept apart from equal copies, so that each one is placed with its own loads.
  (* keep *) logic copy = 1'b1;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in)
      copy <= 1'b1;
    else
      copy <= request;
  end

  assign reset = copy;

endmodule
