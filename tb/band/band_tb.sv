// Self-checking testbench of the band slice, four tiles on one reference broadcast.
module band_tb;

  localparam int TILES      = 4;
  localparam int RING_ROWS  = 55;
  localparam int ROW_REACH  = 16;      // fetch rows y-16 .. y+15 while searching row y
  localparam int COL_REACH  = 32;      // fetch columns stripe-32 .. stripe+351
  localparam int TIMEOUT    = 200000;

  // DUT
  logic          clk;
  logic          rst;
  logic [1:0]    level;
  logic          start;
  logic          ref_valid;
  logic [9:0]    ref_row;
  logic [8:0]    ref_word;
  logic [71:0]   ref_data;
  logic [TILES-1:0] ref_ready;
  logic [TILES-1:0] fetch_valid;
  logic [9:0]    fetch_row [TILES];
  logic [10:0]   fetch_col [TILES];
  logic [TILES-1:0] window_valid;
  logic [599:0]  window [TILES];
  logic [9:0]    release_row;
  logic [10:0]   ring_top_row [TILES];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    band_slice #(.TILE(t)) u_band (
      .core_clk     (clk),
      .core_rst     (rst),
      .level        (level),
      .start        (start),
      .ref_valid    (ref_valid),
      .ref_ready    (ref_ready[t]),
      .ref_row      (ref_row),
      .ref_word     (ref_word),
      .ref_data     (ref_data),
      .fetch_valid  (fetch_valid[t]),
      .fetch_row    (fetch_row[t]),
      .fetch_col    (fetch_col[t]),
      .window_valid (window_valid[t]),
      .window       (window[t]),
      .release_row  (release_row),
      .ring_top_row (ring_top_row[t])
    );
  end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int reported = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 20)
        $display("FAIL %s", what);
      reported++;
    end
  endfunction

  // REFERENCE IMAGE
  int          pass_level;
  int unsigned pass_seed;
  int          width;
  int          height;

  function automatic logic [23:0] descriptor(int row, int col);
    int unsigned x;
    x = pass_seed ^ (pass_level * 32'h9e3779b9) ^ (row * 32'h85ebca6b) ^ (col * 32'hc2b2ae35);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[23:0];
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic logic [599:0] expected_window(int row, int col);
    logic [599:0] result;
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        result[24 * (5 * i + j) +: 24] = descriptor(clamp(row + i - 2, 0, height - 1),
                                                    clamp(col + j - 2, 0, width - 1));
    return result;
  endfunction

  // CYCLE COUNT AND EDGE SAMPLES
  // Inputs change on the falling edge only, so the values below are exactly what the
  // DUT saw on the rising edge.
  longint      cycle;
  logic        accepted;
  logic        blocked;
  int          blocked_cycles;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    accepted <= ref_valid && (&ref_ready);
    blocked  <= !rst && !start && ref_valid && !(&ref_ready);
    if (!rst && !start && ref_valid && !(&ref_ready))
      blocked_cycles <= blocked_cycles + 1;
  end

  // READY RULE
  int ready_errors [TILES];

  always @(posedge clk) begin
    if (!rst && !start && ref_valid)
      for (int t = 0; t < TILES; t++)
        if (ref_ready[t] !== (int'(ref_row) < int'(release_row) + RING_ROWS))
          ready_errors[t] <= ready_errors[t] + 1;
  end

  // BROADCAST
  int rows_limit;
  int rows_complete [TILES];       // rows whose last word in the tile range was accepted
  int ring_errors [TILES];

  function automatic int last_word(int t);
    int stripe = 320 >> pass_level;
    return clamp(stripe * t + stripe - 1 + 34, 0, width - 1) / 3;
  endfunction

  // ring_top_row may trail the broadcast by up to 8 cycles but never lead it.
  int complete_history [TILES][8];

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!rst && !start) begin
        if (int'(ring_top_row[t]) > rows_complete[t] || int'(ring_top_row[t]) < complete_history[t][7])
          ring_errors[t]++;
      end
      for (int n = 7; n > 0; n--)
        complete_history[t][n] = complete_history[t][n - 1];
      complete_history[t][0] = rows_complete[t];
    end
  end

  task automatic broadcast(int bubble_percent);
    int words = (width + 2) / 3;
    for (int row = 0; row < rows_limit; row++) begin
      for (int word = 0; word < words; word++) begin
        while ($urandom_range(99) < bubble_percent)
          @(negedge clk);
        ref_valid = 1'b1;
        ref_row   = 10'(row);
        ref_word  = 9'(word);
        for (int p = 0; p < 3; p++)
          ref_data[24 * p +: 24] = descriptor(row, clamp(3 * word + p, 0, width - 1));
        do
          @(negedge clk);
        while (!accepted);
        ref_valid = 1'b0;
        for (int t = 0; t < TILES; t++)
          if (word == last_word(t))
            rows_complete[t] = row + 1;
      end
    end
  endtask

  // FETCH AND WINDOW CHECK
  typedef struct {
    int          row;
    int          col;
    longint      issued;
  } fetch_t;

  fetch_t pending [TILES][$];
  int     coverage [8];     // rows 0, 1, H-2, H-1, columns 0, 1, W-2, W-1
  int     latency;

  initial latency = g_tile[0].u_band.BAND_LATENCY;

  always @(negedge clk) begin
    fetch_t       fetch;
    logic [599:0] want;
    for (int t = 0; t < TILES; t++) begin
      if (window_valid[t] === 1'b1) begin
        if (pending[t].size() == 0) begin
          check(0, $sformatf("tile %0d window without a fetch at cycle %0d", t, cycle));
        end else begin
          fetch = pending[t].pop_front();
          want  = expected_window(fetch.row, fetch.col);
          check(cycle - fetch.issued == longint'(latency) && window[t] === want,
                $sformatf("tile %0d level %0d fetch (%0d, %0d) issued %0d, seen %0d%s", t,
                          pass_level, fetch.row, fetch.col, fetch.issued, cycle,
                          window[t] === want ? "" : ", window differs"));
        end
      end
    end
  end

  function automatic int pick(int low, int high, int edge0, int edge1, int edge2, int edge3);
    int edges [4] = '{edge0, edge1, edge2, edge3};
    int choice = edges[$urandom_range(3)];
    if ($urandom_range(99) < 20 && choice >= low && choice <= high)
      return choice;
    return int'($urandom_range(high - low)) + low;
  endfunction

  task automatic search(int fetch_percent);
    int stripe = 320 >> pass_level;
    for (int y = 0; y < height; y++) begin
      int need   = clamp(y + ROW_REACH + 2, 0, height - 1) + 1;
      int count  = $urandom_range(12, 4);
      int waited = 0;

      // Wait for the rows of this step
      forever begin
        bit ready = 1;
        for (int t = 0; t < TILES; t++)
          if (int'(ring_top_row[t]) < need)
            ready = 0;
        if (ready)
          break;
        @(negedge clk);
        if (++waited == TIMEOUT) begin
          check(0, $sformatf("level %0d row %0d never became present", pass_level, y));
          return;
        end
      end

      for (int n = 0; n < count; n++) begin
        for (int t = 0; t < TILES; t++) begin
          fetch_valid[t] = $urandom_range(99) < fetch_percent;
          if (fetch_valid[t]) begin
            int row = pick(clamp(y - ROW_REACH, 0, height - 1), clamp(y + ROW_REACH - 1, 0, height - 1),
                           0, 1, height - 2, height - 1);
            int col = pick(clamp(stripe * t - COL_REACH, 0, width - 1),
                           clamp(stripe * t + stripe - 1 + COL_REACH, 0, width - 1),
                           0, 1, width - 2, width - 1);
            fetch_t f;
            f.row = row;
            f.col = col;
            f.issued = cycle;
            pending[t].push_back(f);
            fetch_row[t] = 10'(row);
            fetch_col[t] = 11'(col);
            coverage[0] += int'(row == 0);
            coverage[1] += int'(row == 1);
            coverage[2] += int'(row == height - 2);
            coverage[3] += int'(row == height - 1);
            coverage[4] += int'(col == 0);
            coverage[5] += int'(col == 1);
            coverage[6] += int'(col == width - 2);
            coverage[7] += int'(col == width - 1);
          end
        end
        // Rows below y+1-18 are released together with the last fetch of row y.
        if (n == count - 1)
          release_row = 10'(clamp(y + 1 - ROW_REACH - 2, 0, height));
        @(negedge clk);
      end
      fetch_valid = '0;

      // Now and then stop until the ring is full, so that ref_ready is exercised
      if (y % 97 == 20 && y + RING_ROWS < height) begin
        waited = 0;
        while (!blocked && waited < TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        check(blocked, $sformatf("level %0d ring never filled at row %0d", pass_level, y));
        repeat (50) @(negedge clk);
      end
    end
  endtask

  // PASS CONTROL
  task automatic begin_pass(int lvl, int unsigned seed);
    pass_level  = lvl;
    pass_seed   = seed;
    width       = 1280 >> lvl;
    height      = 800 >> lvl;
    level       = 2'(lvl);
    release_row = '0;
    @(negedge clk);
    start = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      rows_complete[t]    = 0;
      complete_history[t] = '{default: 0};
    end
    @(negedge clk);
    start = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      check(ring_top_row[t] == 11'd0, $sformatf("tile %0d ring not empty after start", t));
      ready_errors[t] = 0;
      ring_errors[t]  = 0;
    end
  endtask

  task automatic full_pass(int lvl, int unsigned seed, int bubble_percent, int fetch_percent);
    begin_pass(lvl, seed);
    coverage       = '{default: 0};
    blocked_cycles = 0;
    rows_limit     = height;
    fork
      broadcast(bubble_percent);
      search(fetch_percent);
    join
    repeat (latency + 2) @(negedge clk);

    for (int t = 0; t < TILES; t++) begin
      check(int'(ring_top_row[t]) == height,
            $sformatf("tile %0d level %0d ring_top_row %0d at pass end", t, lvl, ring_top_row[t]));
      check(ready_errors[t] == 0,
            $sformatf("tile %0d level %0d ref_ready wrong in %0d cycles", t, lvl, ready_errors[t]));
      check(ring_errors[t] == 0,
            $sformatf("tile %0d level %0d ring_top_row out of bounds in %0d cycles", t, lvl, ring_errors[t]));
      check(pending[t].size() == 0, $sformatf("tile %0d level %0d windows missing", t, lvl));
    end
    for (int e = 0; e < 8; e++)
      check(coverage[e] > 0, $sformatf("level %0d edge case %0d never fetched", lvl, e));
    check(blocked_cycles > 0, $sformatf("level %0d broadcast never held by a full ring", lvl));
    $display("level %0d pass done at cycle %0d, %0d passed, %0d failed", lvl, cycle, passed, failed);
  endtask

  // Broadcast part of a pass without searching, so that the ring holds stale rows.
  task automatic partial_pass(int lvl, int unsigned seed, int rows);
    begin_pass(lvl, seed);
    rows_limit  = rows;
    release_row = 10'(rows);
    broadcast(0);
    repeat (8) @(negedge clk);
    for (int t = 0; t < TILES; t++) begin
      check(int'(ring_top_row[t]) == rows, $sformatf("tile %0d partial pass ring_top_row %0d", t, ring_top_row[t]));
      check(ring_errors[t] == 0, $sformatf("tile %0d partial pass ring_top_row out of bounds", t));
    end
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst         = 1'b1;
    start       = 1'b0;
    level       = 2'd0;
    ref_valid   = 1'b0;
    ref_row     = '0;
    ref_word    = '0;
    ref_data    = '0;
    fetch_valid = '0;
    fetch_row   = '{default: '0};
    fetch_col   = '{default: '0};
    release_row = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Stale rows from unfinished passes and a reset before the first full pass
    partial_pass(1, seed + 100, 70);
    partial_pass(2, seed + 101, 30);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    full_pass(2, seed + 1, 10, 80);
    full_pass(1, seed + 2, 30, 60);
    full_pass(0, seed + 3, 5, 90);
    full_pass(2, seed + 4, 0, 100);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "band slice test failed");
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("timeout at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "band slice test timed out");
  end

endmodule
