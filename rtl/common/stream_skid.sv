// Stream register stage whose valid and ready both come from registers.
module stream_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,      // empties the stage at the next edge

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A word that arrives while the output is held waits in the skid register, and in_ready
  // falls for as long as it is there. The reset clears both at once and holds in_ready low,
  // so no word is taken while it lasts.
  logic             skid_valid = 1'b0;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid && !rst && !flush;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register follows the input while it is empty, so that in_valid reaches only the
  // two valid registers and not the enables of the data registers.
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready)
      out_data <= skid_valid ? skid_data : in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

endmodule
