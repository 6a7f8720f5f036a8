// Reference census: reads the reference rows of a level and broadcasts their descriptors to the tiles.
module ref_census #(
  parameter int ACTIVE_LINES = 800
) (
  input  logic        clk,
  input  logic        rst,

  // PASS SETUP
  input  logic        start,
  input  logic [1:0]  level,
  input  logic [23:0] buffer_base,     // pyramid buffer of the reference frame
  output logic        idle,

  // DMA READ PORT
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [3:0]  desc_number,
  output logic [23:0] desc_base,
  output logic [9:0]  desc_rows,
  output logic [9:0]  desc_words,
  output logic [11:0] desc_pitch,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic [3:0]  rd_number,
  input  logic        rd_row_last,
  input  logic        rd_last,

  // BROADCAST
  output logic        ref_valid,
  input  logic [3:0]  ref_ready,
  output logic [9:0]  ref_row,
  output logic [8:0]  ref_word,
  output logic [71:0] ref_data
);

  import core_pkg::*;

  localparam int OUT_LOG2 = 4;

  // PASS SETUP
  logic [9:0]  height;
  logic [8:0]  row_words;
  logic [10:0] last_column;
  logic [3:0]  number = '0;            // runs on across resets

  always_ff @(posedge clk) begin
    if (start) begin
      height      <= 10'(ACTIVE_LINES >> level);
      row_words   <= 9'(level_width(level) >> 2);
      last_column <= level_width(level) - 11'd1;
    end
  end

  assign desc_number = number;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (start) begin
      desc_valid <= 1'b1;
      desc_base  <= buffer_base + level_offset(level);
      desc_rows  <= 10'(ACTIVE_LINES >> level);
      desc_words <= 10'(level_width(level) >> 2);
      desc_pitch <= row_pitch(level);
    end else if (desc_valid && desc_ready) begin
      desc_valid <= 1'b0;
      number     <= number + 1'b1;
    end
  end

  // LOADER
  // Rows 0 and 1 are only stored. Census row r then reads rows r-2 .. r+1 from the
  // four slot RAMs and takes row r+2 from the stream, which replaces row r-2.
  typedef enum logic [1:0] {LOAD_IDLE, LOAD_PREFILL, LOAD_CENSUS} load_state_t;

  load_state_t load_state;
  logic [9:0]  load_row;
  logic [8:0]  load_word;
  logic        load_word_last;
  logic        load_row_last;
  logic        needs_stream;            // census row load_row takes row load_row+2 from the stream
  logic [1:0]  group_credit;
  logic        load_step;
  logic        group_pop;

  assign load_step = load_state == LOAD_PREFILL ? rd_valid
                   : load_state == LOAD_CENSUS  ? group_credit != 2'd0 && (!needs_stream || rd_valid)
                   : 1'b0;
  assign rd_ready  = load_step && (load_state == LOAD_PREFILL || needs_stream);

  // The end-of-row and end-of-level flags are registered ahead, so no compare sits in
  // the path from the stream to the RAM enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
    end else if (start) begin
      load_state     <= LOAD_PREFILL;
      load_row       <= '0;
      load_word      <= '0;
      load_word_last <= 1'b0;
      load_row_last  <= 1'b0;
      needs_stream   <= 1'b1;
    end else if (load_step) begin
      load_word      <= load_word_last ? '0 : load_word + 1'b1;
      load_word_last <= !load_word_last && load_word + 9'd2 == row_words;
      if (load_word_last) begin
        if (load_state == LOAD_PREFILL) begin
          load_row <= load_row == 10'd1 ? '0 : 10'd1;
          if (load_row == 10'd1)
            load_state <= LOAD_CENSUS;
        end else if (load_row_last) begin
          load_state <= LOAD_IDLE;
        end else begin
          load_row      <= load_row + 1'b1;
          load_row_last <= load_row + 10'd2 == height;
          needs_stream  <= load_row + 10'd3 < height;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      group_credit <= 2'd2;
    else
      group_credit <= group_credit - 2'(load_step && load_state == LOAD_CENSUS) + 2'(group_pop);
  end

  // SLOT RAMS
  logic        write_enable;
  logic [1:0]  write_slot;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] slot_data [4];

  // The stream word is written a cycle after the read of the same address, so the
  // read never collides with it.
  always_ff @(posedge clk) begin
    write_enable  <= !rst && rd_valid && rd_ready;
    write_slot    <= load_state == LOAD_PREFILL ? load_row[1:0] : load_row[1:0] + 2'd2;
    write_address <= load_word;
    write_data    <= rd_data;
  end

  for (genvar s = 0; s < 4; s++) begin : gen_slot
    logic [31:0] line [320];
    always_ff @(posedge clk) begin
      if (write_enable && write_slot == 2'(s))
        line[write_address] <= write_data;
      if (load_step && load_state == LOAD_CENSUS)
        slot_data[s] <= line[load_word];
    end
  end

  // GROUP ASSEMBLY
  // The slot of every window row is chosen from load_row in the load cycle, so the
  // clamp to the image never sits in front of the group FIFO.
  logic                  g1_valid;
  logic                  g1_stream;
  logic [31:0]           g1_stream_word;
  logic [4:0][1:0]       g1_slot;
  logic [4:0][31:0]      g1_group;

  always_ff @(posedge clk) begin
    g1_valid       <= !rst && load_step && load_state == LOAD_CENSUS;
    g1_stream      <= needs_stream;
    g1_stream_word <= rd_data;
    for (int i = 0; i < 5; i++) begin
      logic [10:0] y;
      y = 11'(load_row) + 11'(i) - 11'd2;
      if (y[10])
        y = '0;
      else if (y >= 11'(height))
        y = 11'(height) - 11'd1;
      g1_slot[i] <= y[1:0];
    end
  end

  always_comb
    for (int i = 0; i < 5; i++)
      g1_group[i] = i == 4 && g1_stream ? g1_stream_word : slot_data[g1_slot[i]];

  logic                  group_valid;
  logic [4:0][3:0][7:0]  group;        // [row][byte]

  core_fifo #(.WIDTH(160), .DEPTH_LOG2(1)) u_groups (
    .clk,
    .rst      (rst || start),
    .in_valid (g1_valid),
    .in_ready (),
    .in_data  (g1_group),
    .out_valid(group_valid),
    .out_ready(group_pop),
    .out_data (group),
    .count    (),
    .out_fresh()
  );

  // COLUMN SHIFTER
  // Virtual column v runs 0 .. W+3 and feeds image column v-2 clamped to the row,
  // so the window center of v is column v-4.
  logic [10:0]          virtual_column;
  logic [10:0]          feed_column;
  logic                 feed_last;       // feed_column is the last column
  logic                 row_tail;        // v is W+3
  logic [9:0]           shift_row;
  logic                 shift;
  logic                 out_room;
  logic [4:0][7:0]      feed;
  logic [4:0][4:0][7:0] window;          // [column][row]

  always_comb
    for (int i = 0; i < 5; i++)
      feed[i] = group[i][feed_column[1:0]];

  assign shift     = group_valid && out_room;
  assign group_pop = shift && (row_tail || (feed_column[1:0] == 2'd3 && !feed_last));

  logic        w_valid;
  logic        w_last;
  logic [9:0]  w_row;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      virtual_column <= '0;
      feed_column    <= '0;
      feed_last      <= 1'b0;
      row_tail       <= 1'b0;
      shift_row      <= '0;
      w_valid        <= 1'b0;
    end else begin
      w_valid <= shift && virtual_column >= 11'd4;
      if (shift) begin
        window <= {feed, window[4:1]};
        w_last <= row_tail;
        w_row  <= shift_row;
        if (row_tail) begin
          virtual_column <= '0;
          feed_column    <= '0;
          feed_last      <= 1'b0;
          row_tail       <= 1'b0;
          shift_row      <= shift_row + 1'b1;
        end else begin
          virtual_column <= virtual_column + 1'b1;
          row_tail       <= virtual_column + 11'd1 == last_column + 11'd4;
          if (virtual_column >= 11'd2 && !feed_last) begin
            feed_column <= feed_column + 1'b1;
            feed_last   <= feed_column + 11'd1 == last_column;
          end
        end
      end
    end
  end

  // CENSUS
  logic        d_valid;
  logic        d_last;
  logic [9:0]  d_row;
  logic [23:0] descriptor;

  always_ff @(posedge clk) begin
    logic [23:0] bits;
    int k;
    k = 0;
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++)
        if (dx != 0 || dy != 0) begin
          bits[k] = window[2+dx][2+dy] < window[2][2];
          k++;
        end
    d_valid    <= !rst && !start && w_valid;
    d_last     <= w_last;
    d_row      <= w_row;
    descriptor <= bits;
  end

  // WORD ASSEMBLY
  // Positions past the last column repeat the last descriptor.
  logic [1:0]  position;
  logic [8:0]  word_index;
  logic [23:0] held [2];
  logic        emit;
  logic [71:0] emit_data;

  assign emit = d_valid && (position == 2'd2 || d_last);

  always_comb begin
    case (position)
      2'd0:    emit_data = {descriptor, descriptor, descriptor};
      2'd1:    emit_data = {descriptor, descriptor, held[0]};
      default: emit_data = {descriptor, held[1], held[0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position   <= '0;
      word_index <= '0;
    end else if (d_valid) begin
      held[position[0]] <= descriptor;
      position          <= emit ? 2'd0 : position + 1'b1;
      if (emit)
        word_index <= d_last ? '0 : word_index + 1'b1;
    end
  end

  logic [OUT_LOG2:0] out_count;
  logic              out_valid;
  logic              out_in_ready;

  assign out_room = out_count <= (OUT_LOG2 + 1)'((1 << OUT_LOG2) - 4);

  logic out_fresh;
  logic ref_first;                       // the word at the output is the first of its row

  core_fifo #(.WIDTH(92), .DEPTH_LOG2(OUT_LOG2)) u_words (
    .clk,
    .rst      (rst || start),
    .in_valid (emit),
    .in_ready (out_in_ready),
    .in_data  ({d_row, word_index, emit_data, word_index == 9'd0}),
    .out_valid(out_valid),
    .out_ready(ref_valid),
    .out_data ({ref_row, ref_word, ref_data, ref_first}),
    .count    (out_count),
    .out_fresh(out_fresh)
  );

  // Valid waits for every tile, so no tile takes a word twice. The ready of a tile
  // depends on the row only and stays high once its ring has room for that row, so it
  // is taken from the previous cycle when the row has not changed. The row has changed
  // only when the output register took the first word of a row at the last edge, since
  // the words leave in order, so valid comes from four registers and the tiles' ring
  // compare and the row compare stay out of the FIFO pop path.
  logic ready_seen;

  always_ff @(posedge clk)
    ready_seen <= !rst && !start && &ref_ready;

  assign ref_valid = out_valid && ready_seen && !(out_fresh && ref_first);

  assign idle = !desc_valid && load_state == LOAD_IDLE && !g1_valid && !group_valid
             && !w_valid && !d_valid && out_count == '0;

`ifndef SYNTHESIS
  // The readiness seen in the last cycle belongs to the row of the word sent.
  logic [9:0] row_seen;

  always_ff @(posedge clk) begin
    row_seen <= ref_row;
    if (!rst && ref_valid && ref_row != row_seen)
      $error("ref_census: row %0d sent on the readiness of row %0d", ref_row, row_seen);
  end

  always_ff @(posedge clk) begin
    if (!rst && rd_valid && rd_ready && rd_number != number - 4'd1)
      $error("ref_census: word of descriptor %0d, expected %0d", rd_number, number - 4'd1);
    if (!rst && rd_valid && rd_ready && rd_row_last != (load_word == row_words - 9'd1))
      $error("ref_census: row end of the stream at word %0d", load_word);
    if (!rst && emit && !out_in_ready)
      $error("ref_census: output FIFO overflow");
    if (!rst && ref_valid && !(&ref_ready))
      $error("ref_census: row %0d sent to a tile that is not ready", ref_row);
  end
`endif

endmodule
