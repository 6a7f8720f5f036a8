// Motion statistics window: snapshot receiver, two banks and STATS_CONTROL.
module stats_registers (
  input  logic        clk,
  input  logic        rst,

  // SNAPSHOT WORDS FROM OUT
  input  logic        word_valid,
  input  logic [40:0] word_data,

  // BUS
  input  logic [6:0]  address,
  input  logic        write_strobe,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,              // one cycle after the address for the RAM words

  // STATUS
  input  logic        frame_ended,            // FRAMES_VALID or FRAMES_INVALID copy changed
  output logic [2:0]  threshold,
  output logic        stats_valid,
  output logic        published_event
);

  localparam logic [6:0] ADDR_STATS_CONTROL = 7'h20;
  localparam logic [6:0] ADDR_STATS_TAG     = 7'h21;
  localparam logic [4:0] FIRST_RAM_WORD     = 5'h02;   // STATS_COUNT
  localparam logic [4:0] LAST_RAM_WORD      = 5'h1D;   // STATS_BIN_24
  localparam int         LAST_INDEX         = 28;

  // RECEIVER
  // A block opens only with word 0 and takes only the next index after that, so a word
  // lost to a reset on either side drops the block instead of publishing a mix.
  wire        word_none  = word_data[40];
  wire [7:0]  word_index = word_data[39:32];
  wire [31:0] word_value = word_data[31:0];

  logic [4:0]  expected;                      // next index of the open block, 0 when none is open
  logic [15:0] block_frame;

  wire opens    = word_valid && !word_none && word_index == 8'd0;
  wire takes    = word_valid && !word_none && word_index != 8'd0 && word_index == {3'd0, expected};
  wire finishes = takes && expected == 5'(LAST_INDEX);

  // The publication count has only its power-up value, so no tag repeats across a ctrl
  // reset. It skips zero, which the tag reads before the first snapshot.
  logic        bank, published;
  logic [15:0] tag_frame;
  logic [15:0] publication_count = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected    <= '0;
      bank        <= 1'b0;
      published   <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      if (opens) begin
        expected    <= 5'd1;
        block_frame <= word_value[15:0];
      end else if (finishes)
        expected <= '0;
      else if (takes)
        expected <= expected + 5'd1;
      else if (word_valid)
        expected <= '0;

      if (finishes) begin
        bank              <= !bank;
        published         <= 1'b1;
        tag_frame         <= block_frame;
        publication_count <= publication_count + (publication_count == 16'hFFFF ? 16'd2 : 16'd1);
      end

      if (finishes)
        stats_valid <= 1'b1;
      else if (frame_ended || (word_valid && word_none))
        stats_valid <= 1'b0;
    end
  end

  assign published_event = finishes;

  // SNAPSHOT RAM
  // Word k of a block lands at the register 0x21 + k of the idle bank. The bank of a
  // read is taken with its address, so a read never mixes two banks.
  (* ram_style = "block" *) logic [31:0] snapshot [0:63];
  logic [31:0] snapshot_out;
  logic        snapshot_shown;                // published when snapshot_out was read

  always_ff @(posedge clk) begin
    if (takes)
      snapshot[{!bank, 5'(word_index) + 5'd1}] <= word_value;
    snapshot_out   <= snapshot[{bank, address[4:0]}];
    snapshot_shown <= published;
  end

  // STATS_CONTROL
  always_ff @(posedge clk) begin
    if (rst)
      threshold <= 3'd4;
    else if (write_strobe && address == ADDR_STATS_CONTROL)
      threshold <= write_data[2:0];
  end

  // READ
  wire in_snapshot = address[4:0] >= FIRST_RAM_WORD && address[4:0] <= LAST_RAM_WORD;

  always_comb begin
    if (address == ADDR_STATS_CONTROL)
      read_data = {29'd0, threshold};
    else if (address == ADDR_STATS_TAG)
      read_data = published ? {publication_count, tag_frame} : 32'd0;
    else if (snapshot_shown && in_snapshot)
      read_data = snapshot_out;
    else
      read_data = '0;
  end

endmodule
