// Motion statistics of the level-0 entries as the output sends them, and the snapshot pass to ctrl.
module motion_stats #(
  parameter int ACTIVE_LINES = 800
) (
  input  logic        out_clk,
  input  logic        out_rst,

  // FRAMES
  input  logic        frame_start,            // locked frame start
  input  logic        frame_valid_end,
  input  logic        frame_other_end,        // any frame end without a snapshot
  input  logic [15:0] frame_number,
  input  logic [2:0]  threshold,              // STATS_CONTROL copy

  // ENTRIES, ONE CLOCK BEFORE FLOW_D
  input  logic        entry_valid,
  input  logic [17:0] entry,

  // SNAPSHOT WORDS TO CTRL
  output logic        word_valid,
  input  logic        word_ready,
  output logic [40:0] word_data               // none flag, index, value
);

  localparam int WORDS      = 32;
  localparam int LAST_WORD  = 28;
  localparam int FIRST_BIN  = 4;

  // The count and every bin are 20 bits, which 1280 x 819 entries would overflow.
  if (ACTIVE_LINES > 819) begin : g_check_lines
    $error("motion_stats: ACTIVE_LINES above 819 overflows the 20-bit count");
  end

  typedef enum logic [1:0] {IDLE, CLEAR, NONE, SEND} pass_state_t;

  pass_state_t state;
  logic [4:0]  step;                          // word being cleared or sent
  logic        none_after;                    // the clear ends with a "none" word

  // TAP
  logic        tap_valid;
  logic [17:0] tap_entry;
  logic [2:0]  frame_threshold = 3'd4;

  always_ff @(posedge out_clk) begin
    if (out_rst)
      tap_valid <= 1'b0;
    else
      tap_valid <= entry_valid && state == IDLE;
    tap_entry <= entry;
    if (frame_start)
      frame_threshold <= threshold;
  end

  // CLASSIFY
  wire [2:0] confidence = tap_entry[17:15];
  wire       x_negative = tap_entry[7];
  wire       y_negative = tap_entry[14];
  wire [7:0] ax = x_negative ? 8'(~tap_entry[7:0] + 8'd1) : tap_entry[7:0];
  wire [6:0] ay = y_negative ? 7'(~tap_entry[14:8] + 7'd1) : tap_entry[14:8];

  wire counted    = tap_valid && confidence >= 3'd2 && confidence >= frame_threshold;
  wire zero       = ax <= 8'd2 && ay <= 7'd2;
  wire fast       = |ax[7:5] || |ay[6:5];
  wire moderate     = |ax[7:3] || |ay[6:3];
  wire horizontal = ax > {ay, 1'b0};
  wire vertical   = {2'b00, ay} > {ax, 1'b0};

  logic [2:0] direction;

  always_comb begin
    if (horizontal)
      direction = x_negative ? 3'd4 : 3'd0;
    else if (vertical)
      direction = y_negative ? 3'd6 : 3'd2;
    else if (!x_negative)
      direction = y_negative ? 3'd7 : 3'd1;
    else
      direction = y_negative ? 3'd5 : 3'd3;
  end

  wire [1:0] magnitude = fast ? 2'd2 : moderate ? 2'd1 : 2'd0;
  wire [4:0] bin       = zero ? 5'd0 : {magnitude, direction} + 5'd1;

  // READ STAGE
  logic       read_counted;
  logic [4:0] read_bin;
  logic [7:0] read_vx;
  logic [6:0] read_vy;

  always_ff @(posedge out_clk) begin
    if (out_rst)
      read_counted <= 1'b0;
    else
      read_counted <= counted;
    read_bin <= bin;
    read_vx  <= tap_entry[7:0];
    read_vy  <= tap_entry[14:8];
  end

  // COUNT AND SUMS
  logic [19:0] count;
  logic [27:0] sum_x;
  logic [26:0] sum_y;

  always_ff @(posedge out_clk) begin
    if (state == CLEAR) begin
      count <= '0;
      sum_x <= '0;
      sum_y <= '0;
    end else if (read_counted) begin
      count <= count + 20'd1;
      sum_x <= sum_x + {{20{read_vx[7]}}, read_vx};
      sum_y <= sum_y + {{20{read_vy[6]}}, read_vy};
    end
  end

  // UPDATE STAGE
  // The bin read at the edge where the entry before writes the same bin is stale, so
  // that entry's word is taken instead. Entries two apart need nothing.
  logic        update_counted, last_written;
  logic [4:0]  update_bin, last_bin;
  logic [19:0] last_word, histogram_out;

  wire         forward  = last_written && last_bin == update_bin;
  wire [19:0]  bin_word = (forward ? last_word : histogram_out) + 20'd1;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      update_counted <= 1'b0;
      last_written   <= 1'b0;
    end else begin
      update_counted <= read_counted;
      last_written   <= update_counted;
    end
    update_bin <= read_bin;
    last_bin   <= update_bin;
    last_word  <= bin_word;
  end

  // HISTOGRAM RAM
  (* ram_style = "block" *) logic [19:0] histogram [0:WORDS-1];

  wire        ram_write         = state == CLEAR || update_counted;
  wire [4:0]  ram_write_address = state == CLEAR ? step : update_bin;
  wire [19:0] ram_write_data    = state == CLEAR ? 20'd0 : bin_word;
  wire [4:0]  ram_read_address  = state == SEND ? step - 5'(FIRST_BIN) : read_bin;

  always_ff @(posedge out_clk) begin
    if (ram_write)
      histogram[ram_write_address] <= ram_write_data;
    histogram_out <= histogram[ram_read_address];
  end

  // PASS
  // A frame end starts the pass. After a valid frame it sends the 29 words and then clears,
  // after any other it clears and sends "none". A pass still running at the next locked
  // frame start, which needs ctrl held in reset, only clears.
  logic [15:0] snapshot_frame;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      state      <= CLEAR;
      step       <= '0;
      none_after <= 1'b1;
    end else if (frame_valid_end) begin
      state <= SEND;
      step  <= '0;
    end else if (frame_other_end) begin
      state      <= CLEAR;
      step       <= '0;
      none_after <= 1'b1;
    end else if (frame_start && state != IDLE) begin
      state      <= CLEAR;
      step       <= '0;
      none_after <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          step <= step + 5'd1;
          if (step == 5'(WORDS - 1))
            state <= none_after ? NONE : IDLE;
        end
        NONE:
          if (word_ready)
            state <= IDLE;
        SEND:
          if (word_ready) begin
            step <= step + 5'd1;
            if (step == 5'(LAST_WORD)) begin
              state      <= CLEAR;
              step       <= '0;
              none_after <= 1'b0;
            end
          end
        default: ;
      endcase
    end

    if (frame_valid_end)
      snapshot_frame <= frame_number;
  end

  // SNAPSHOT WORD
  // A word is accepted at least four clocks after the one before, so the RAM word of a
  // new step has long been read when the handshake takes it.
  logic [31:0] value;

  always_comb begin
    case (step)
      5'd0:    value = {16'd0, snapshot_frame};
      5'd1:    value = {12'd0, count};
      5'd2:    value = {{4{sum_x[27]}}, sum_x};
      5'd3:    value = {{5{sum_y[26]}}, sum_y};
      default: value = {12'd0, histogram_out};
    endcase
  end

  assign word_valid = state == NONE || state == SEND;
  assign word_data  = state == NONE ? {1'b1, 40'd0} : {1'b0, 3'd0, step, value};

endmodule
