// Result row buffers: level-0 rows written by the four tiles, read out line by line by the video output.
module result_buffer (
  // CORE
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_start,        // tile start pulse
  input  logic [1:0]       core_level,
  input  logic [15:0]      core_frame,        // frame number of the search
  input  logic [3:0]       core_res_valid,
  input  logic [3:0][9:0]  core_res_row,
  input  logic [3:0][8:0]  core_res_col,
  input  logic [3:0][17:0] core_res_entry,
  output logic [9:0]       core_row_credit,   // common to the four tiles

  // OUT
  input  logic             out_clk,
  input  logic             out_rst,
  output logic             out_open,          // a level-0 pass of out_frame is open
  output logic [15:0]      out_frame,
  output logic [9:0]       out_rows_complete, // rows below this are complete in every tile
  input  logic [9:0]       out_consume_to,    // rows below this may be overwritten
  input  logic [1:0]       out_read_tile,
  input  logic [3:0]       out_read_slot,
  input  logic [8:0]       out_read_col,
  output logic [17:0]      out_read_entry     // two out clocks after the address
);

  localparam int TILES        = 4;
  localparam int BANKS        = 5;            // 320 columns by 16 slots in 1024-entry banks
  localparam int SLOTS        = 16;
  localparam int COLUMNS      = 320;
  localparam int COUNT_STAGES = 4;
  localparam int RESET_STAGES = 2;
  localparam int SETTLE       = 8;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    for (int bit_index = 9; bit_index >= 0; bit_index--)
      from_gray[bit_index] = ^(gray >> bit_index);
  endfunction

  // PASS MESSAGES
  // A pass is announced in two steps. The close message stops the output from
  // using the completed-row counts before they jump back to zero, and the open
  // message names the new frame once the counts are stable at zero.
  typedef enum logic [2:0] {
    IDLE, CLOSE_SEND, CLOSE_WAIT, CLEAR, OPEN_SEND, OPEN_WAIT, SETTLING, OPEN
  } pass_state_t;

  pass_state_t pass_state;
  logic [15:0] pass_frame;
  logic [3:0]  clear_index;
  logic [3:0]  settle_count;
  logic        message_ready, message_valid;
  logic [16:0] message;

  cdc_handshake #(.WIDTH(17), .STAGES(RESET_STAGES)) pass_crossing (
    .src_clk(core_clk), .src_rst(core_rst),
    .src_valid((pass_state == CLOSE_SEND) || (pass_state == OPEN_SEND)), .src_ready(message_ready),
    .src_data({pass_state == OPEN_SEND, pass_frame}),
    .dst_clk(out_clk), .dst_rst(out_rst),
    .dst_valid(message_valid), .dst_ready(1'b1), .dst_data(message)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pass_state   <= IDLE;
      pass_frame   <= '0;
      clear_index  <= '0;
      settle_count <= '0;
    end else if (core_start) begin
      pass_state <= core_level == 2'd0 ? CLOSE_SEND : IDLE;
      pass_frame <= core_frame;
    end else begin
      case (pass_state)
        CLOSE_SEND: if (message_ready) pass_state <= CLOSE_WAIT;
        CLOSE_WAIT: if (message_ready) begin
          pass_state  <= CLEAR;
          clear_index <= '0;
        end
        CLEAR: begin
          clear_index <= clear_index + 4'd1;
          if (clear_index == 4'(SLOTS - 1))
            pass_state <= OPEN_SEND;
        end
        OPEN_SEND:  if (message_ready) pass_state <= OPEN_WAIT;
        OPEN_WAIT: if (message_ready) begin
          pass_state   <= SETTLING;
          settle_count <= '0;
        end
        SETTLING: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'(SETTLE - 1))
            pass_state <= OPEN;
        end
        default: ;
      endcase
    end
  end

  wire clearing = pass_state == CLEAR;
  wire accepting = pass_state == OPEN;

  // CONSUMED ROWS SEEN FROM CORE
  logic [9:0] consumed_gray_core;
  logic       out_reset_seen;

  cdc_sync #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) out_reset_sync (
    .clk(core_clk), .rst(core_rst), .d(out_rst), .q(out_reset_seen)
  );

  wire [9:0] consumed_core = from_gray(consumed_gray_core);

  // The credit is frozen while the output is in reset, because its consumed
  // count jumps back to zero and crosses more slowly than the reset.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_row_credit <= '0;
    else if (core_start)
      core_row_credit <= core_level == 2'd0 ? '0 : '1;
    else if (pass_state == IDLE)
      core_row_credit <= '1;
    else if (!accepting)
      core_row_credit <= '0;
    else if (!out_reset_seen)
      core_row_credit <= consumed_core + 10'(SLOTS);
  end

  // WRITE SIDE PER TILE
  logic [TILES-1:0][9:0]  completed_gray_core;
  logic [TILES-1:0][9:0]  completed_gray_out;
  logic [TILES-1:0][17:0] tile_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic        write_valid;
    logic [3:0]  write_slot;             // row mod 16
    logic [8:0]  write_col;
    logic [17:0] write_entry;

    always_ff @(posedge core_clk) begin
      write_valid <= !core_rst && core_res_valid[tile] && accepting;
      write_slot  <= core_res_row[tile][3:0];
      write_col   <= core_res_col[tile];
      write_entry <= core_res_entry[tile];
    end

    wire [9:0] bank_address = {write_col[5:0], write_slot};

    // ROW STORAGE
    logic [BANKS-1:0][17:0] bank_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [17:0] storage [0:1023];
      logic [17:0] read_data;

      always_ff @(posedge core_clk) begin
        if (write_valid && write_col[8:6] == 3'(bank))
          storage[bank_address] <= write_entry;
      end

      always_ff @(posedge out_clk)
        read_data <= storage[{out_read_col[5:0], out_read_slot}];

      assign bank_data[bank] = read_data;
    end

    // ROW COMPLETION
    // Each slot counts its entries, so rows of an interleaved group may finish
    // in any order. The count wraps to zero on the 320th entry.
    // A core reset keeps the counts, so that the rows a search has completed still go
    // out. Only the next level-0 pass clears them.
    logic [8:0]       entry_count [0:SLOTS-1];
    logic [SLOTS-1:0] row_done = '0;
    logic [9:0]       completed = '0;
    logic [9:0]       completed_gray = '0;

    wire [8:0] count_now = entry_count[write_slot];
    wire       row_ends  = write_valid && count_now == 9'(COLUMNS - 1);

    always_ff @(posedge core_clk) begin
      if (clearing)
        entry_count[clear_index] <= '0;
      else if (write_valid)
        entry_count[write_slot] <= row_ends ? 9'd0 : count_now + 9'd1;
    end

    always_ff @(posedge core_clk) begin
      if (clearing) begin
        row_done  <= '0;
        completed <= '0;
      end else begin
        if (row_done[completed[3:0]]) begin
          row_done[completed[3:0]] <= 1'b0;
          completed                <= completed + 10'd1;
        end
        if (row_ends)
          row_done[write_slot] <= 1'b1;
      end
      completed_gray <= to_gray(completed);
    end

    assign completed_gray_core[tile] = completed_gray;

    cdc_sync #(.WIDTH(10), .STAGES(COUNT_STAGES)) completed_sync (
      .clk(out_clk), .rst(out_rst), .d(completed_gray_core[tile]), .q(completed_gray_out[tile])
    );

    // READ MUX
    logic [2:0] read_bank;

    always_ff @(posedge out_clk)
      read_bank <= out_read_col[8:6];

    always_comb begin
      tile_data[tile] = bank_data[0];
      for (int bank = 1; bank < BANKS; bank++)
        if (read_bank == 3'(bank))
          tile_data[tile] = bank_data[bank];
    end
  end

  logic [1:0] read_tile;

  always_ff @(posedge out_clk) begin
    read_tile      <= out_read_tile;
    out_read_entry <= tile_data[read_tile];
  end

  // OUT SIDE STATE
  logic [9:0] rows_least;
  always_comb begin
    rows_least = from_gray(completed_gray_out[0]);
    for (int tile = 1; tile < TILES; tile++)
      if (from_gray(completed_gray_out[tile]) < rows_least)
        rows_least = from_gray(completed_gray_out[tile]);
  end

  logic [9:0] consumed;
  logic [9:0] consumed_gray;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      out_open          <= 1'b0;
      out_frame         <= '0;
      out_rows_complete <= '0;
      consumed          <= '0;
    end else begin
      out_rows_complete <= rows_least;
      if (message_valid) begin
        out_open  <= message[16];
        out_frame <= message[15:0];
        consumed  <= '0;
      end else if (consumed < out_consume_to) begin
        consumed <= consumed + 10'd1;
      end
    end
    consumed_gray <= out_rst ? '0 : to_gray(consumed);
  end

  cdc_sync #(.WIDTH(10), .STAGES(COUNT_STAGES)) consumed_sync (
    .clk(core_clk), .rst(core_rst), .d(consumed_gray), .q(consumed_gray_core)
  );

endmodule
