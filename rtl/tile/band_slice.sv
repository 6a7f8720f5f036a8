// Reference census store of one search tile, returning a 5x5 descriptor window per fetch.
/* verilator lint_off UNUSEDPARAM */
module band_slice #(
  parameter  int TILE         = 0,
  parameter  int HEIGHT0      = 800,  // level-0 rows, a multiple of 20
  localparam int BAND_LATENCY = 5     // fetch_valid to window_valid, core_clk cycles
) (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic [1:0]    level,
  input  logic          start,

  // reference broadcast
  input  logic          ref_valid,
  output logic          ref_ready,
  input  logic [9:0]    ref_row,
  input  logic [8:0]    ref_word,
  input  logic [71:0]   ref_data,

  // window fetch
  input  logic          fetch_valid,
  input  logic [9:0]    fetch_row,
  input  logic [10:0]   fetch_col,
  output logic          window_valid,
  output logic [599:0]  window,

  // ring occupancy
  input  logic [9:0]    release_row,
  output logic [10:0]   ring_top_row
);
/* verilator lint_on UNUSEDPARAM */

  localparam int RING_ROWS     = 55;
  localparam int APRON_COLUMNS = 34;

  // LEVEL GEOMETRY
  typedef struct packed {
    logic [10:0] width_m1;
    logic [10:0] width_m2;
    logic [9:0]  height_m1;
    logic [9:0]  height_m2;
    logic [8:0]  word_first;
    logic [8:0]  word_last;
    logic [3:0]  edge_slot;   // (width - 1) mod 9
  } geometry_t;

  function automatic int first_column(int lvl);
    int first = (320 >> lvl) * TILE - APRON_COLUMNS;
    return first < 0 ? 0 : first;
  endfunction

  function automatic geometry_t geometry(int lvl);
    int width  = 1280 >> lvl;
    int height = HEIGHT0 >> lvl;
    int stripe = 320 >> lvl;
    int first  = first_column(lvl);
    int last   = stripe * TILE + stripe - 1 + APRON_COLUMNS;
    geometry_t g;
    if (last > width - 1) last = width - 1;
    g.width_m1   = 11'(width - 1);
    g.width_m2   = 11'(width - 2);
    g.height_m1  = 10'(height - 1);
    g.height_m2  = 10'(height - 2);
    g.word_first = 9'(first / 3);
    g.word_last  = 9'(last / 3);
    g.edge_slot  = 4'((width - 1) % 9);
    return g;
  endfunction

  geometry_t geo;

  // The keep attribute on this block and on the first stage of the write stream keeps one copy of
  // these registers in each tile. Their inputs are common to the four tiles, and merged they would
  // drive the block RAM writes of all four across the die.
  (* keep *) always_ff @(posedge core_clk) begin
    case (level)
      2'd0:    geo <= geometry(0);
      2'd1:    geo <= geometry(1);
      default: geo <= geometry(2);
    endcase
  end

  logic [1:0]    level_index;       // level 3 is treated as level 2

  always_ff @(posedge core_clk)
    level_index <= (level == 2'd3) ? 2'd2 : level;

  // LOOKUP TABLES
  // Division by 3, 5, 9 and 55 splits a value as 64 h + l, adds an h-term to l and looks
  // the 7-bit sum up. The tables are packed constants because the same functions written
  // as arithmetic are mapped to chains of carry cells about 25 ns long.
  function automatic int ring_row_of(int sum);
    return sum % RING_ROWS;
  endfunction

  function automatic logic [16*7-1:0] row_high_table();
    for (int h = 0; h < 16; h++)
      row_high_table[7 * h +: 7] = 7'((64 * h) % RING_ROWS);
  endfunction

  function automatic logic [128*3-1:0] row_phase_table();
    for (int sum = 0; sum < 128; sum++)
      row_phase_table[3 * sum +: 3] = 3'(ring_row_of(sum) % 5);
  endfunction

  // Ring row r lies in slot r / 5 of its row bank, which starts at address 44 times the slot.
  function automatic logic [128*4-1:0] row_slot_table();
    for (int sum = 0; sum < 128; sum++)
      row_slot_table[4 * sum +: 4] = 4'(ring_row_of(sum) / 5);
  endfunction

  // Bank b holds the slot below the center row when b > phase + 2, and the slot above when
  // b < phase - 2.
  function automatic logic [128*5-1:0] row_wrap_table(int step);
    for (int sum = 0; sum < 128; sum++)
      for (int b = 0; b < 5; b++) begin
        int phase = ring_row_of(sum) % 5;
        row_wrap_table[5 * sum + b] = step < 0 ? b > phase + 2 : b + 2 < phase;
      end
  endfunction

  function automatic logic [16*9-1:0] slot_base_table(int step);
    for (int slot = 0; slot < 16; slot++)
      slot_base_table[9 * slot +: 9] = 9'((slot + step + RING_ROWS / 5) % (RING_ROWS / 5) * 44);
  endfunction

  function automatic logic [128*9-1:0] column_part_table(int k);
    for (int sum = 0; sum < 128; sum++) begin
      int part = sum / 9;
      int m    = (sum % 9) / 3;
      if (k == 0 && m == 2)
        part = part + 1;
      if (k == 2 && m == 0)
        part = part - 1;
      column_part_table[9 * sum +: 9] = 9'(part);
    end
  endfunction

  function automatic logic [8*3-1:0] row_select_table(int i);
    for (int phase = 0; phase < 8; phase++)
      row_select_table[3 * phase +: 3] = 3'((phase + i + 3) % 5);
  endfunction

  function automatic logic [16*4-1:0] column_select_table(int j);
    for (int phase = 0; phase < 16; phase++)
      column_select_table[4 * phase +: 4] = 4'((phase + j + 7) % 9);
  endfunction

  function automatic logic [128*4-1:0] column_phase_table();
    for (int sum = 0; sum < 128; sum++)
      column_phase_table[4 * sum +: 4] = 4'(sum % 9);
  endfunction

  // Indexed by {level, h} with col = 64 h + l, giving 7 h - word_first / 3.
  function automatic logic [128*9-1:0] column_high_table();
    for (int index = 0; index < 128; index++) begin
      int lvl = index >= 64 ? 2 : index / 32;
      column_high_table[9 * index +: 9] = 9'(7 * (index % 32) - first_column(lvl) / 9);
    end
  endfunction

  // Indexed by {level, h} with word = 64 h + l, giving 21 h - word_first / 3.
  function automatic logic [32*9-1:0] word_high_table();
    for (int index = 0; index < 32; index++) begin
      int lvl = index >= 16 ? 2 : index / 8;
      word_high_table[9 * index +: 9] = 9'(21 * (index % 8) - first_column(lvl) / 9);
    end
  endfunction

  function automatic logic [128*7-1:0] word_part_table();
    for (int sum = 0; sum < 128; sum++)
      word_part_table[7 * sum +: 7] = {2'(sum % 3), 5'(sum / 3)};
  endfunction

  localparam logic [16*7-1:0]  ROW_HIGH      = row_high_table();
  localparam logic [128*3-1:0] ROW_PHASE     = row_phase_table();
  localparam logic [128*4-1:0] ROW_SLOT      = row_slot_table();
  localparam logic [128*5-1:0] ROW_BELOW     = row_wrap_table(-1);
  localparam logic [128*5-1:0] ROW_ABOVE     = row_wrap_table(1);
  localparam logic [16*9-1:0]  SLOT_BASE     = slot_base_table(0);
  localparam logic [16*9-1:0]  SLOT_BELOW    = slot_base_table(-1);
  localparam logic [16*9-1:0]  SLOT_ABOVE    = slot_base_table(1);
  localparam logic [128*9-1:0] COLUMN_HIGH   = column_high_table();
  localparam logic [128*4-1:0] COLUMN_PHASE  = column_phase_table();
  localparam logic [32*9-1:0]  WORD_HIGH     = word_high_table();
  localparam logic [128*7-1:0] WORD_PART     = word_part_table();

  // WRITE SIDE
  logic          accept;
  logic          in_range;

  assign ref_ready = !core_rst && !start && ({1'b0, ref_row} < {1'b0, release_row} + 11'(RING_ROWS));
  assign accept    = ref_valid && ref_ready;
  assign in_range  = ref_word >= geo.word_first && ref_word <= geo.word_last;

  logic          w1_valid;
  logic          w1_last;
  logic [9:0]    w1_row;
  logic [8:0]    w1_word;
  logic [71:0]   w1_data;

  (* keep *) always_ff @(posedge core_clk) begin
    w1_valid <= !core_rst && !start && accept && in_range;
    w1_last  <= ref_word == geo.word_last;
    w1_row   <= ref_row;
    w1_word  <= ref_word;
    w1_data  <= ref_data;
  end

  logic [6:0]    w1_row_sum;
  logic [6:0]    w1_word_sum;
  logic [6:0]    w1_word_part;
  logic [8:0]    w1_column;

  always_comb begin
    w1_row_sum   = ROW_HIGH[7 * w1_row[9:6] +: 7] + 7'(w1_row[5:0]);
    w1_word_sum  = 7'(w1_word[8:6]) + 7'(w1_word[5:0]);
    w1_word_part = WORD_PART[7 * w1_word_sum +: 7];
    w1_column    = WORD_HIGH[9 * {level_index, w1_word[8:6]} +: 9] + 9'(w1_word_part[4:0]);
  end

  logic          w2_valid;
  logic          w2_last;
  logic [9:0]    w2_row;
  logic [3:0]    w2_slot;
  logic [8:0]    w2_column;
  logic [2:0]    w2_row_bank;
  logic [1:0]    w2_column_bank;
  logic [71:0]   w2_data;

  always_ff @(posedge core_clk) begin
    w2_valid       <= !core_rst && !start && w1_valid;
    w2_last        <= w1_last;
    w2_row         <= w1_row;
    w2_slot        <= ROW_SLOT[4 * w1_row_sum +: 4];
    w2_column      <= w1_column;
    w2_row_bank    <= ROW_PHASE[3 * w1_row_sum +: 3];
    w2_column_bank <= w1_word_part[6:5];
    w2_data        <= w1_data;
  end

  // Writes land one edge after a fetch issued in the same cycle reads the RAM, so
  // release_row may pass a row in the cycle of its last fetch.
  logic          w3_last;
  logic [9:0]    w3_row;
  logic [8:0]    w3_address;
  logic [14:0]   w3_enable;
  logic [71:0]   w3_data;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 5; b++)
      for (int k = 0; k < 3; k++)
        w3_enable[3 * b + k] <= !core_rst && !start && w2_valid &&
                                w2_row_bank == 3'(b) && w2_column_bank == 2'(k);
    w3_last    <= !core_rst && !start && w2_valid && w2_last;
    w3_row     <= w2_row;
    w3_address <= SLOT_BASE[9 * w2_slot +: 9] + w2_column;
    w3_data    <= w2_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || start)
      ring_top_row <= '0;
    else if (w3_last)
      ring_top_row <= {1'b0, w3_row} + 11'd1;
  end

  // FETCH STAGE 1, SPLIT ROW AND COLUMN
  // The ring slot and phase of the row and the descriptor slot of the column are looked up ahead
  // of the input register, so that each bank address and select of stage 1 depends on a few
  // register bits.
  logic [6:0]    fetch_row_sum;
  logic [6:0]    fetch_col_sum;

  always_comb begin
    fetch_row_sum = ROW_HIGH[7 * fetch_row[9:6] +: 7] + 7'(fetch_row[5:0]);
    fetch_col_sum = 7'(fetch_col[10:6]) + 7'(fetch_col[5:0]);
  end

  logic          f1_valid;
  logic [9:0]    f1_row;
  logic [10:0]   f1_col;
  logic [3:0]    f1_row_slot;
  logic [2:0]    f1_row_phase;
  logic [4:0]    f1_slot_below;       // row bank b reads the slot below the center row
  logic [4:0]    f1_slot_above;
  logic [6:0]    f1_col_sum;
  logic [3:0]    f1_col_phase;        // column mod 9

  always_ff @(posedge core_clk) begin
    f1_valid      <= !core_rst && fetch_valid;
    f1_row        <= fetch_row;
    f1_col        <= fetch_col;
    f1_row_slot   <= ROW_SLOT[4 * fetch_row_sum +: 4];
    f1_row_phase  <= ROW_PHASE[3 * fetch_row_sum +: 3];
    f1_slot_below <= ROW_BELOW[5 * fetch_row_sum +: 5];
    f1_slot_above <= ROW_ABOVE[5 * fetch_row_sum +: 5];
    f1_col_sum    <= fetch_col_sum;
    f1_col_phase  <= COLUMN_PHASE[4 * fetch_col_sum +: 4];
  end

  logic [8:0]    f1_high;
  logic          top0, top1, bottom0, bottom1;
  logic          left0, left1, right0, right1;

  always_comb begin
    f1_high    = COLUMN_HIGH[9 * {level_index, f1_col[10:6]} +: 9];

    top0    = f1_row == 10'd0;
    top1    = f1_row == 10'd1;
    bottom0 = f1_row == geo.height_m1;
    bottom1 = f1_row == geo.height_m2;
    left0   = f1_col == 11'd0;
    left1   = f1_col == 11'd1;
    right0  = f1_col == geo.width_m1;
    right1  = f1_col == geo.width_m2;
  end

  logic          s2_valid;
  logic [8:0]    s2_base [5];
  logic [8:0]    s2_column [3];
  logic [2:0]    s2_row_select [5];
  logic [3:0]    s2_column_select [5];

  always_ff @(posedge core_clk)
    s2_valid <= !core_rst && f1_valid;

  // Row bank b reads the one of rows row-2 .. row+2 that lies in it. That row is in the slot of
  // the center row, or in the slot below or above it when the bank number wraps past the phase.
  for (genvar b = 0; b < 5; b++) begin : g_row_base
    always_ff @(posedge core_clk) begin
      if (f1_slot_below[b])
        s2_base[b] <= SLOT_BELOW[9 * f1_row_slot +: 9];
      else if (f1_slot_above[b])
        s2_base[b] <= SLOT_ABOVE[9 * f1_row_slot +: 9];
      else
        s2_base[b] <= SLOT_BASE[9 * f1_row_slot +: 9];
    end
  end

  // A bank that no clamped window row uses is not read. Near the top of the image those
  // banks hold the ring rows that are still being written early in a pass.
  logic [4:0] s2_bank_read;

  always_ff @(posedge core_clk) begin
    s2_bank_read <= 5'b11111;
    if (top0)    s2_bank_read[4:3] <= 2'b00;
    if (top1)    s2_bank_read[4]   <= 1'b0;
    if (bottom0) s2_bank_read[1:0] <= 2'b00;
    if (bottom1) s2_bank_read[0]   <= 1'b0;
  end

  // Window row i takes row bank (row + i - 2) mod 5. A clamped window row takes row 0
  // (bank 0) or row height-1, which is in bank 4 at every level because HEIGHT0 is a
  // multiple of 20.
  if (HEIGHT0 % 20 != 0) begin : g_height_check
    $error("band_slice: HEIGHT0 must be a multiple of 20");
  end

  for (genvar i = 0; i < 5; i++) begin : g_row_select
    localparam logic [8*3-1:0] SELECT = row_select_table(i);
    always_ff @(posedge core_clk) begin
      if ((i == 0 && (top0 || top1)) || (i == 1 && top0))
        s2_row_select[i] <= 3'd0;
      else if ((i == 4 && (bottom0 || bottom1)) || (i == 3 && bottom0))
        s2_row_select[i] <= 3'd4;
      else
        s2_row_select[i] <= SELECT[3 * f1_row_phase +: 3];
    end
  end

  // Column bank k reads the one of words col/3-1 .. col/3+1 that lies in it.
  for (genvar k = 0; k < 3; k++) begin : g_column_part
    localparam logic [128*9-1:0] PART = column_part_table(k);
    always_ff @(posedge core_clk)
      s2_column[k] <= f1_high + PART[9 * f1_col_sum +: 9];
  end

  // Window column j takes descriptor slot (col + j - 2) mod 9 of the row, clamped.
  for (genvar j = 0; j < 5; j++) begin : g_column_select
    localparam logic [16*4-1:0] SELECT = column_select_table(j);
    always_ff @(posedge core_clk) begin
      if ((j == 0 && (left0 || left1)) || (j == 1 && left0))
        s2_column_select[j] <= 4'd0;
      else if ((j == 4 && (right0 || right1)) || (j == 3 && right0))
        s2_column_select[j] <= geo.edge_slot;
      else
        s2_column_select[j] <= SELECT[4 * f1_col_phase +: 4];
    end
  end

  // FETCH STAGES 2 AND 3, RAM READ
  logic [71:0]   read_data [15];
  logic          s3_valid;
  logic [2:0]    s3_row_select [5];
  logic [3:0]    s3_column_select [5];

  for (genvar b = 0; b < 5; b++) begin : g_row_bank
    for (genvar k = 0; k < 3; k++) begin : g_column_bank
      band_ram u_ram (
        .clk           (core_clk),
        .write_enable  (w3_enable[3 * b + k]),
        .write_address (w3_address),
        .write_data    (w3_data),
        .read_enable   (s2_valid && s2_bank_read[b]),
        .read_address  (s2_base[b] + s2_column[k]),
        .read_data     (read_data[3 * b + k])
      );
    end
  end

  always_ff @(posedge core_clk) begin
    s3_valid         <= !core_rst && s2_valid;
    s3_row_select    <= s2_row_select;
    s3_column_select <= s2_column_select;
  end

  // FETCH STAGE 4, RAM OUTPUT REGISTER
  logic          s4_valid;
  logic [215:0]  s4_slots [5];        // descriptor slot 3k+p of row bank b
  logic [4:0][4:0][2:0] s4_row_select;      // [window row][window column]
  logic [4:0][4:0][3:0] s4_column_select;   // [row bank][window column]

  always_ff @(posedge core_clk) begin
    s4_valid <= !core_rst && s3_valid;
    for (int b = 0; b < 5; b++)
      s4_slots[b] <= {read_data[3 * b + 2], read_data[3 * b + 1], read_data[3 * b]};
  end

  // Each select is registered in five copies that drive 24 mux bits each instead of 120,
  // which takes most of the routing out of stage 4. The keep stops synthesis from
  // merging the copies back into one register.
  for (genvar n = 0; n < 5; n++) begin : g_select_copy
    for (genvar j = 0; j < 5; j++) begin : g_column
      (* keep *)
      always_ff @(posedge core_clk) begin
        s4_row_select[n][j]    <= s3_row_select[n];
        s4_column_select[n][j] <= s3_column_select[j];
      end
    end
  end

  // WINDOW ROTATORS
  logic [599:0]  window_next;
  logic [23:0]   column_pick [5][5];  // [row bank][window column]

  for (genvar b = 0; b < 5; b++) begin : g_column_pick
    for (genvar j = 0; j < 5; j++) begin : g_column
      band_pick9 u_pick (
        .data   (s4_slots[b]),
        .select (s4_column_select[b][j]),
        .picked (column_pick[b][j])
      );
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_row_pick
    for (genvar j = 0; j < 5; j++) begin : g_column
      band_pick5 u_pick (
        .data   ({column_pick[4][j], column_pick[3][j], column_pick[2][j], column_pick[1][j],
                  column_pick[0][j]}),
        .select (s4_row_select[i][j]),
        .picked (window_next[24 * (5 * i + j) +: 24])
      );
    end
  end

  always_ff @(posedge core_clk) begin
    window_valid <= !core_rst && s4_valid;
    window       <= window_next;
  end

endmodule
