// Register copy of a domain reset, asserted at once and released on a clock edge.
module reset_copy (
  input  logic clk,
  input  logic reset_in,   // asserts the copy without a clock
  input  logic request,    // asserts the copy at the next edge
  output logic reset
);

  // The keep on the process, not on the variable, stops synthesis from merging equal copies,
  // so that each one is placed with its own loads.
  logic copy = 1'b1;

  (* keep *) always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in)
      copy <= 1'b1;
    else
      copy <= request;
  end

  assign reset = copy;

endmodule
