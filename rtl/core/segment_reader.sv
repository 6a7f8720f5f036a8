// Tile-row segments on one shared DMA read port, each returned word routed by its descriptor number.
module segment_reader #(
  parameter int TILES      = 4,
  parameter int FIFO_LOG2  = 9,
  parameter int MAX_OPEN   = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // PASS SETUP
  input  logic                    start,
  input  logic                    enable,
  input  logic [9:0]              rows,
  input  logic [11:0]             pitch,
  input  logic [TILES-1:0][23:0]  base,         // first segment of each tile
  input  logic [TILES-1:0][9:0]   words,        // segment length of each tile
  output logic                    idle,

  // DMA READ PORT
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [3:0]              desc_number,
  output logic [23:0]             desc_base,
  output logic [9:0]              desc_rows,
  output logic [9:0]              desc_words,
  output logic [11:0]             desc_pitch,
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic [31:0]             rd_data,
  input  logic [3:0]              rd_number,
  input  logic                    rd_row_last,
  input  logic                    rd_last,

  // TILE STREAMS
  output logic [TILES-1:0]        out_valid,
  input  logic [TILES-1:0]        out_ready,
  output logic [TILES-1:0][31:0]  out_data
);

  localparam int TW = TILES > 1 ? $clog2(TILES) : 1;
  localparam int OW = $clog2(MAX_OPEN + 1);

  if (TILES < 2) begin : gen_check_tiles
    $error("segment_reader: the registered eligibility needs at least two tiles");
  end

  // PASS STATE
  logic                          active;
  logic [9:0]                    row_count;
  logic [TILES-1:0][9:0]         segment_words;
  logic [TILES-1:0][9:0]         next_row;
  logic [TILES-1:0][23:0]        next_address;
  logic [TILES-1:0][FIFO_LOG2:0] credit;        // FIFO words not yet promised
  logic [OW-1:0]                 open_count;
  logic [TW-1:0]                 scan;
  logic [TW-1:0]                 route [16];
  logic [TW-1:0]                 desc_tile;

  // Descriptor numbers run on across resets, so a cancelled number is never reused at once.
  logic [3:0] number = '0;

  logic             issue;
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] pop;
  logic             finished_word;

  assign pop           = out_valid & out_ready;
  assign finished_word = rd_valid && rd_ready && rd_last;
  assign issue         = !desc_valid && eligible[scan] && open_count < OW'(MAX_OPEN);

  // Eligibility is registered. It lags the credit by a cycle, which is safe because
  // the scan comes back to a tile only after four cycles.
  always_ff @(posedge clk)
    for (int t = 0; t < TILES; t++)
      eligible[t] <= !rst && !start && active && next_row[t] < row_count
                   && credit[t] >= (FIFO_LOG2 + 1)'(segment_words[t]) && !(issue && scan == TW'(t));

  assign desc_number = number;
  assign desc_rows   = 10'd1;

  // DESCRIPTOR ISSUE
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      desc_valid <= 1'b0;
      open_count <= '0;
      scan       <= '0;
    end else if (start) begin
      active        <= enable;
      row_count     <= rows;
      desc_pitch    <= pitch;
      segment_words <= words;
      next_address  <= base;
      scan          <= '0;
      for (int t = 0; t < TILES; t++)
        next_row[t] <= '0;
    end else begin
      scan <= scan == TW'(TILES - 1) ? '0 : scan + 1'b1;
      if (issue) begin
        desc_valid         <= 1'b1;
        desc_base          <= next_address[scan];
        desc_words         <= segment_words[scan];
        desc_tile          <= scan;
        next_row[scan]     <= next_row[scan] + 1'b1;
        next_address[scan] <= next_address[scan] + 24'(desc_pitch);
      end
      if (desc_valid && desc_ready) begin
        desc_valid           <= 1'b0;
        route[desc_number]   <= desc_tile;
        number               <= number + 1'b1;
      end
      open_count <= open_count + OW'(issue) - OW'(finished_word);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst || start)
        credit[t] <= (FIFO_LOG2 + 1)'(1 << FIFO_LOG2);
      else
        credit[t] <= credit[t] + (FIFO_LOG2 + 1)'(pop[t])
                   - (issue && scan == TW'(t) ? (FIFO_LOG2 + 1)'(segment_words[t]) : '0);
    end
  end

  // RETURN ROUTING
  // Every word has its FIFO place promised at issue, so the port is never held.
  assign rd_ready = 1'b1;

  logic [TILES-1:0]              fifo_ready;
  logic [TILES-1:0][FIFO_LOG2:0] fifo_count;
  logic [TW-1:0]                 word_tile;

  assign word_tile = route[rd_number];

  for (genvar t = 0; t < TILES; t++) begin : gen_fifo
    core_fifo #(.WIDTH(32), .DEPTH_LOG2(FIFO_LOG2)) u_fifo (
      .clk,
      .rst,
      .in_valid (rd_valid && word_tile == TW'(t)),
      .in_ready (fifo_ready[t]),
      .in_data  (rd_data),
      .out_valid(out_valid[t]),
      .out_ready(out_ready[t]),
      .out_data (out_data[t]),
      .count    (fifo_count[t]),
      .out_fresh()
    );
  end

  always_comb begin
    idle = !desc_valid && open_count == '0;
    for (int t = 0; t < TILES; t++)
      if (fifo_count[t] != '0 || (active && next_row[t] < row_count))
        idle = 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && rd_valid && !fifo_ready[word_tile])
      $error("segment_reader: word for tile %0d finds its FIFO full", word_tile);
    if (!rst && start && !idle)
      $error("segment_reader: pass started before the previous one drained");
  end
`endif

endmodule
