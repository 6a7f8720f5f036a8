// Splits packed flow words, three per eight 12-bit vectors, into single vectors.
module vector_unpacker (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_data,
  output logic        idle
);

  logic [95:0] group;
  logic [1:0]  group_words;
  logic [95:0] vectors;
  logic [3:0]  vector_count;
  logic [2:0]  vector_index;          // next vector of the group to leave
  logic        pop, transfer;

  assign in_ready  = group_words != 2'd3;
  assign out_valid = vector_count != 4'd0;
  assign out_data  = vectors[12*vector_index +: 12];
  assign idle      = group_words == 2'd0 && vector_count == 4'd0;
  assign pop       = out_valid && out_ready;
  assign transfer  = group_words == 2'd3 && (vector_count == 4'd0 || (vector_count == 4'd1 && pop));

  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++)
      if (in_valid && in_ready && group_words == 2'(w))
        group[32*w +: 32] <= in_data;
    if (transfer)
      vectors <= group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_words  <= '0;
      vector_count <= '0;
      vector_index <= '0;
    end else begin
      if (transfer)
        group_words <= '0;
      else if (in_valid && in_ready)
        group_words <= group_words + 1'b1;
      if (transfer) begin
        vector_count <= 4'd8;
        vector_index <= '0;
      end else if (pop) begin
        vector_count <= vector_count - 1'b1;
        vector_index <= vector_index + 1'b1;
      end
    end
  end

endmodule
