// Walks one descriptor and cuts its rows into bursts that stay inside an SDRAM row.
module dma_bursts (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  // DESCRIPTOR
  input  logic        load,
  input  logic [3:0]  number,
  input  logic [23:0] base,
  input  logic [9:0]  rows,
  input  logic [9:0]  words,
  input  logic [11:0] pitch,
  output logic        busy,

  // BURSTS
  output logic        burst_ready,
  output logic [23:0] burst_address,
  output logic [9:0]  burst_length,
  output logic [5:0]  burst_tag,     // number, last burst of a row, last burst of the descriptor
  input  logic        burst_taken
);

  logic [3:0]  descriptor_number;
  logic [23:0] row_address;
  logic [9:0]  rows_left, row_left, row_words;
  logic [11:0] row_pitch;
  logic [9:0]  space;            // words left in the SDRAM row
  logic        settling, settled;

  // After every change the space is registered in one cycle and the burst
  // length in the next, which keeps both carry chains in separate cycles.
  wire [9:0] span = (row_left < space) ? row_left : space;

  assign burst_ready = busy && settled;

  // A cancel clears only the state bits, so it does not gate the wide registers.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy     <= 1'b0;
      settling <= 1'b0;
      settled  <= 1'b0;
    end else if (cancel) begin
      busy     <= 1'b0;
      settling <= 1'b0;
      settled  <= 1'b0;
    end else if (load) begin
      busy     <= rows != 0 && words != 0;
      settling <= 1'b0;
      settled  <= 1'b0;
    end else if (burst_taken) begin
      settling <= 1'b0;
      settled  <= 1'b0;
      if (burst_tag[0])
        busy <= 1'b0;
    end else begin
      settling <= busy;
      settled  <= settling;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      descriptor_number <= number;
      row_address       <= base;
      burst_address     <= base;
      rows_left         <= rows;
      row_left          <= words;
      row_words         <= words;
      row_pitch         <= pitch;
    end else if (burst_taken) begin
      if (burst_tag[1]) begin
        rows_left     <= rows_left - 10'd1;
        row_address   <= row_address + 24'(row_pitch);
        burst_address <= row_address + 24'(row_pitch);
        row_left      <= row_words;
      end else begin
        burst_address <= burst_address + 24'(burst_length);
        row_left      <= row_left - burst_length;
      end
    end else begin
      space        <= 10'd512 - {1'b0, burst_address[8:0]};
      burst_length <= span;
      burst_tag    <= {descriptor_number, span == row_left, span == row_left && rows_left == 10'd1};
    end
  end

endmodule
