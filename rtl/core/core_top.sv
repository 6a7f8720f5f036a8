// Core unit: the four search tiles with their sequencer, reference census and SDRAM streams.
module core_top #(
  parameter int ACTIVE_LINES = 800,
  parameter int R            = 2
) (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              core_por_rst,

  // FRAME EVENTS
  input  logic              core_trigger_valid,
  input  logic [15:0]       core_trigger_frame,
  input  logic              core_mem_reset,
  input  logic              capture_aborted,      // pulse
  input  logic              camera_present,

  // CONFIGURATION
  input  logic              control_enable,
  input  logic              control_temporal,
  input  logic [12:0]       texture_threshold,

  // STATUS
  output logic              search_busy,
  output logic              search_aborted,       // pulse
  output logic [31:0]       searches_aborted,
  output logic [31:0]       search_cycles_l2,
  output logic [31:0]       search_cycles_l1,
  output logic [31:0]       search_cycles_l0,
  output logic [15:0]       search_frame,
  output logic              flow_overrun,         // pulse

  // CLIENT RESET OF THE FIVE SEARCH PORTS
  output logic              port_reset,

  // CURRENT READ
  output logic              cur_desc_valid,
  input  logic              cur_desc_ready,
  output logic [3:0]        cur_desc_number,
  output logic [23:0]       cur_desc_base,
  output logic [9:0]        cur_desc_rows,
  output logic [9:0]        cur_desc_words,
  output logic [11:0]       cur_desc_pitch,
  input  logic              cur_rd_valid,
  output logic              cur_rd_ready,
  input  logic [31:0]       cur_rd_data,
  input  logic [3:0]        cur_rd_number,
  input  logic              cur_rd_row_last,
  input  logic              cur_rd_last,

  // REFERENCE READ
  output logic              ref_desc_valid,
  input  logic              ref_desc_ready,
  output logic [3:0]        ref_desc_number,
  output logic [23:0]       ref_desc_base,
  output logic [9:0]        ref_desc_rows,
  output logic [9:0]        ref_desc_words,
  output logic [11:0]       ref_desc_pitch,
  input  logic              ref_rd_valid,
  output logic              ref_rd_ready,
  input  logic [31:0]       ref_rd_data,
  input  logic [3:0]        ref_rd_number,
  input  logic              ref_rd_row_last,
  input  logic              ref_rd_last,

  // FLOW WRITE
  output logic              flow_desc_valid,
  input  logic              flow_desc_ready,
  output logic [3:0]        flow_desc_number,
  output logic [23:0]       flow_desc_base,
  output logic [9:0]        flow_desc_rows,
  output logic [9:0]        flow_desc_words,
  output logic [11:0]       flow_desc_pitch,
  output logic              flow_wr_valid,
  input  logic              flow_wr_ready,
  output logic [31:0]       flow_wr_data,
  output logic [3:0]        flow_wr_number,
  input  logic              flow_done_valid,
  input  logic [3:0]        flow_done_number,

  // TEMPORAL READ
  output logic              tmp_desc_valid,
  input  logic              tmp_desc_ready,
  output logic [3:0]        tmp_desc_number,
  output logic [23:0]       tmp_desc_base,
  output logic [9:0]        tmp_desc_rows,
  output logic [9:0]        tmp_desc_words,
  output logic [11:0]       tmp_desc_pitch,
  input  logic              tmp_rd_valid,
  output logic              tmp_rd_ready,
  input  logic [31:0]       tmp_rd_data,
  input  logic [3:0]        tmp_rd_number,
  input  logic              tmp_rd_row_last,
  input  logic              tmp_rd_last,

  // COARSE READ
  output logic              crs_desc_valid,
  input  logic              crs_desc_ready,
  output logic [3:0]        crs_desc_number,
  output logic [23:0]       crs_desc_base,
  output logic [9:0]        crs_desc_rows,
  output logic [9:0]        crs_desc_words,
  output logic [11:0]       crs_desc_pitch,
  input  logic              crs_rd_valid,
  output logic              crs_rd_ready,
  input  logic [31:0]       crs_rd_data,
  input  logic [3:0]        crs_rd_number,
  input  logic              crs_rd_row_last,
  input  logic              crs_rd_last,

  // RESULT BUFFER
  output logic              result_start,
  output logic [1:0]        result_level,
  output logic [15:0]       result_frame,
  output logic [3:0]        result_valid,
  output logic [3:0][9:0]   result_row,
  output logic [3:0][8:0]   result_col,
  output logic [3:0][17:0]  result_entry,
  input  logic [9:0]        row_credit
);

  import core_pkg::*;

  // LOCAL RESET
  // The shared core logic takes the core reset from a register of its own, placed with it, so
  // that the domain's reset register drives no logic here.
  logic core_reset;

  reset_copy core_reset_copy (.clk(core_clk), .reset_in(core_rst), .request(1'b0), .reset(core_reset));

  // SEQUENCER
  logic        search_reset;
  logic        level_start;
  logic [1:0]  level;
  logic        temporal_use;
  logic [12:0] threshold;
  logic [1:0]  current_buffer, reference_buffer;
  logic        flow_buffer, temporal_buffer;
  logic        ports_ready;
  logic        pass_idle;

  // The sequencer reads the ports' readiness from a register. Each ready term comes from a
  // crossing of the memory unit that includes the core reset as logic, and on a placed netlist
  // this term led the slowest core paths, from the core reset into the sequencer's counters. The
  // sequencer reads it only in WAIT_PORTS, after the eight masked cycles that follow a port
  // reset, and no port takes a descriptor there, so a value one cycle old is the same.
  always_ff @(posedge core_clk)
    ports_ready <= cur_desc_ready && ref_desc_ready && flow_desc_ready && tmp_desc_ready
                && crs_desc_ready && flow_wr_ready;

  // The trigger's frame number comes straight from the hold register of the mem-domain crossing,
  // so it is registered before the sequencer's buffer arithmetic, which had made the crossing
  // path 13.9 ns long. The settings read at the trigger pass registers as well, so that the
  // sequencer still reads the values of the trigger's own cycle.
  logic        seq_trigger_valid;
  logic [15:0] seq_trigger_frame;
  logic        seq_control_enable, seq_control_temporal;
  logic [12:0] seq_texture_threshold;

  always_ff @(posedge core_clk) begin
    seq_trigger_valid     <= core_trigger_valid;
    seq_trigger_frame     <= core_trigger_frame;
    seq_control_enable    <= control_enable;
    seq_control_temporal  <= control_temporal;
    seq_texture_threshold <= texture_threshold;
  end

  // The buffer numbers of the trigger take two more register stages, loaded every cycle. The
  // crossing holds the frame number from at least two cycles before its valid, so these
  // registers are settled when the sequencer reads them with the trigger. The frame before
  // frame n is written to buffer (n + 2) mod 3, which also holds across the wrap from 65531 to 0.
  logic [3:0][1:0] trigger_nibble_mod3;
  logic [1:0]      seq_trigger_current, seq_trigger_reference;
  logic [3:0]      trigger_nibble_sum;

  always_comb
    trigger_nibble_sum = 4'(trigger_nibble_mod3[0]) + 4'(trigger_nibble_mod3[1])
                       + 4'(trigger_nibble_mod3[2]) + 4'(trigger_nibble_mod3[3]);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++)
      trigger_nibble_mod3[i] <= 2'(seq_trigger_frame[4*i +: 4] % 4'd3);   // 16 is 1 mod 3
    seq_trigger_current   <= 2'(trigger_nibble_sum % 4'd3);
    seq_trigger_reference <= 2'((trigger_nibble_sum + 4'd2) % 4'd3);
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (seq_trigger_valid && (seq_trigger_current !== frame_mod3(seq_trigger_frame)
                              || seq_trigger_reference !== 2'((3'(frame_mod3(seq_trigger_frame)) + 3'd2) % 3'd3)))
      $error("core_top: buffer numbers of trigger %0d not settled", seq_trigger_frame);
`endif

  logic search_active;

  core_sequencer u_sequencer (
    .clk              (core_clk),
    .rst              (core_reset),
    .trigger_valid    (seq_trigger_valid),
    .trigger_frame    (seq_trigger_frame),
    .trigger_current  (seq_trigger_current),
    .trigger_reference(seq_trigger_reference),
    .mem_reset        (core_mem_reset),
    .capture_aborted  (capture_aborted),
    .camera_lost      (!camera_present),
    .flow_overrun     (flow_overrun),
    .control_enable   (seq_control_enable),
    .control_temporal (seq_control_temporal),
    .texture_threshold(seq_texture_threshold),
    .ports_ready      (ports_ready),
    .pass_idle        (pass_idle),
    .search_reset     (search_reset),
    .level_start      (level_start),
    .level            (level),
    .temporal_use     (temporal_use),
    .threshold        (threshold),
    .current_buffer   (current_buffer),
    .reference_buffer (reference_buffer),
    .flow_buffer      (flow_buffer),
    .temporal_buffer  (temporal_buffer),
    .frame            (search_frame),
    .search_busy      (search_busy),
    .search_active    (search_active),
    .search_aborted   (search_aborted),
    .cycles_l2        (search_cycles_l2),
    .cycles_l1        (search_cycles_l1),
    .cycles_l0        (search_cycles_l0),
    .reference_valid  (),
    .flow_complete    ()
  );

  // Counted here beside the sequencer, because search_active is a core-domain level from its logic.
  search_abort_count abort_count (
    .clk(core_clk), .por_rst(core_por_rst), .core_rst(core_rst),
    .search_active(search_active), .search_aborted(search_aborted), .count(searches_aborted)
  );

  // RESETS
  // The search reset clears the tiles and the stream units, and as a client reset
  // it cancels and drains every descriptor of the five ports. unit_rst starts at 1,
  // because the descriptor numbers, which run on across resets, would otherwise load
  // an unknown at the first clock edge. It follows port_reset, so that the stream units
  // enter and leave reset on the same edges as the ports' own reset copy (search_port_rst
  // in flow_top) and never trade with a port while only one side is in reset.
  logic unit_rst = 1'b1;

  always_ff @(posedge core_clk)
    unit_rst <= core_reset || port_reset;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      port_reset <= 1'b1;
    else
      port_reset <= search_reset;
  end

  // PASS GEOMETRY
  // Two register stages from the sequencer outputs, which hold still for two cycles
  // before level_start.
  logic [9:0]              height;
  logic [9:0]              coarse_rows;
  logic [11:0]             pitch, coarse_pitch;
  logic [TILES-1:0][23:0]  cur_base, tmp_base, crs_base;
  logic [TILES-1:0][9:0]   cur_words, tmp_words, crs_words;
  logic [TILES-1:0][8:0]   cur_first, cur_last;
  logic [23:0]             ref_buffer_base, flow_buffer_base;
  logic [1:0]              geometry_level;
  logic [8:0]              row_words;
  logic [23:0]             current_level, temporal_level, coarse_level;

  always_ff @(posedge core_clk) begin
    geometry_level   <= level;
    row_words        <= 9'(level_width(level) >> 2);
    current_level    <= pyramid_base(current_buffer) + level_offset(level);
    temporal_level   <= flow_base(temporal_buffer) + level_offset(level);
    coarse_level     <= flow_base(flow_buffer) + level_offset(level + 2'd1);
    height           <= 10'(ACTIVE_LINES >> level);
    coarse_rows      <= 10'(ACTIVE_LINES >> (level + 2'd1));
    pitch            <= row_pitch(level);
    coarse_pitch     <= row_pitch(level + 2'd1);
    ref_buffer_base  <= pyramid_base(reference_buffer);
    flow_buffer_base <= flow_base(flow_buffer);
  end

  // stripe t starts at word 80t >> level of a luma row and 120t >> level of a flow row
  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TILES; t++) begin
      logic [8:0] first, last;
      first = t == 0 ? 9'd0 : (9'(80 * t) >> geometry_level) - 9'd1;
      last  = t == TILES - 1 ? row_words - 9'd1 : 9'(80 * (t + 1)) >> geometry_level;
      cur_first[t] <= first;
      cur_last[t]  <= last;
      cur_words[t] <= 10'(last - first) + 10'd1;
      cur_base[t]  <= current_level + 24'(first);
      tmp_words[t] <= 10'(10'd120 >> geometry_level);
      tmp_base[t]  <= temporal_level + (24'(120 * t) >> geometry_level);
      crs_words[t] <= 10'(10'd60 >> geometry_level);
      crs_base[t]  <= coarse_level + (24'(60 * t) >> geometry_level);
    end
  end

  // TILE STREAMS
  logic [TILES-1:0]        cur_valid, cur_ready;
  logic [TILES-1:0][9:0]   cur_row;
  logic [TILES-1:0][8:0]   cur_word;
  logic [TILES-1:0][31:0]  cur_data;
  logic [TILES-1:0]        tmp_valid, tmp_ready;
  logic [TILES-1:0][11:0]  tmp_data;
  logic [TILES-1:0]        crs_valid, crs_ready;
  logic [TILES-1:0][11:0]  crs_data;

  logic [TILES-1:0]        tmp_word_valid, tmp_word_ready;
  logic [TILES-1:0][31:0]  tmp_word;
  logic [TILES-1:0]        crs_word_valid, crs_word_ready;
  logic [TILES-1:0][31:0]  crs_word;
  logic [TILES-1:0]        tmp_unpack_idle, crs_unpack_idle;
  logic                    cur_idle, tmp_idle, crs_idle, census_idle, flow_finished;

  segment_reader u_current (
    .clk        (core_clk),
    .rst        (unit_rst),
    .start      (level_start),
    .enable     (1'b1),
    .rows       (height),
    .pitch      (pitch),
    .base       (cur_base),
    .words      (cur_words),
    .idle       (cur_idle),
    .desc_valid (cur_desc_valid),
    .desc_ready (cur_desc_ready),
    .desc_number(cur_desc_number),
    .desc_base  (cur_desc_base),
    .desc_rows  (cur_desc_rows),
    .desc_words (cur_desc_words),
    .desc_pitch (cur_desc_pitch),
    .rd_valid   (cur_rd_valid),
    .rd_ready   (cur_rd_ready),
    .rd_data    (cur_rd_data),
    .rd_number  (cur_rd_number),
    .rd_row_last(cur_rd_row_last),
    .rd_last    (cur_rd_last),
    .out_valid  (cur_valid),
    .out_ready  (cur_ready),
    .out_data   (cur_data)
  );

  segment_reader u_temporal (
    .clk        (core_clk),
    .rst        (unit_rst),
    .start      (level_start),
    .enable     (temporal_use),
    .rows       (height),
    .pitch      (pitch),
    .base       (tmp_base),
    .words      (tmp_words),
    .idle       (tmp_idle),
    .desc_valid (tmp_desc_valid),
    .desc_ready (tmp_desc_ready),
    .desc_number(tmp_desc_number),
    .desc_base  (tmp_desc_base),
    .desc_rows  (tmp_desc_rows),
    .desc_words (tmp_desc_words),
    .desc_pitch (tmp_desc_pitch),
    .rd_valid   (tmp_rd_valid),
    .rd_ready   (tmp_rd_ready),
    .rd_data    (tmp_rd_data),
    .rd_number  (tmp_rd_number),
    .rd_row_last(tmp_rd_row_last),
    .rd_last    (tmp_rd_last),
    .out_valid  (tmp_word_valid),
    .out_ready  (tmp_word_ready),
    .out_data   (tmp_word)
  );

  segment_reader u_coarse (
    .clk        (core_clk),
    .rst        (unit_rst),
    .start      (level_start),
    .enable     (level != 2'd2),
    .rows       (coarse_rows),
    .pitch      (coarse_pitch),
    .base       (crs_base),
    .words      (crs_words),
    .idle       (crs_idle),
    .desc_valid (crs_desc_valid),
    .desc_ready (crs_desc_ready),
    .desc_number(crs_desc_number),
    .desc_base  (crs_desc_base),
    .desc_rows  (crs_desc_rows),
    .desc_words (crs_desc_words),
    .desc_pitch (crs_desc_pitch),
    .rd_valid   (crs_rd_valid),
    .rd_ready   (crs_rd_ready),
    .rd_data    (crs_rd_data),
    .rd_number  (crs_rd_number),
    .rd_row_last(crs_rd_row_last),
    .rd_last    (crs_rd_last),
    .out_valid  (crs_word_valid),
    .out_ready  (crs_word_ready),
    .out_data   (crs_word)
  );

  for (genvar t = 0; t < TILES; t++) begin : gen_stream
    // luma words carry their row and absolute word index
    always_ff @(posedge core_clk) begin
      if (unit_rst || level_start) begin
        cur_row[t]  <= '0;
        cur_word[t] <= cur_first[t];
      end else if (cur_valid[t] && cur_ready[t]) begin
        cur_word[t] <= cur_word[t] == cur_last[t] ? cur_first[t] : cur_word[t] + 1'b1;
        if (cur_word[t] == cur_last[t])
          cur_row[t] <= cur_row[t] + 1'b1;
      end
    end

    // Each unpacker hands its vectors to the tile through a register stage, so that the tile's
    // ready, a compare of its own store fill, meets the unpacker's pop only at a register.
    logic        tmp_unpacked_valid, tmp_unpacked_ready, tmp_unpacker_idle;
    logic [11:0] tmp_unpacked;
    logic        crs_unpacked_valid, crs_unpacked_ready, crs_unpacker_idle;
    logic [11:0] crs_unpacked;

    vector_unpacker u_tmp_unpack (
      .clk      (core_clk),
      .rst      (unit_rst || level_start),
      .in_valid (tmp_word_valid[t]),
      .in_ready (tmp_word_ready[t]),
      .in_data  (tmp_word[t]),
      .out_valid(tmp_unpacked_valid),
      .out_ready(tmp_unpacked_ready),
      .out_data (tmp_unpacked),
      .idle     (tmp_unpacker_idle)
    );

    stream_skid #(.WIDTH(12)) u_tmp_stage (
      .clk      (core_clk),
      .rst      (unit_rst),
      .flush    (level_start),
      .in_valid (tmp_unpacked_valid),
      .in_ready (tmp_unpacked_ready),
      .in_data  (tmp_unpacked),
      .out_valid(tmp_valid[t]),
      .out_ready(tmp_ready[t]),
      .out_data (tmp_data[t])
    );

    assign tmp_unpack_idle[t] = tmp_unpacker_idle && !tmp_valid[t];

    vector_unpacker u_crs_unpack (
      .clk      (core_clk),
      .rst      (unit_rst || level_start),
      .in_valid (crs_word_valid[t]),
      .in_ready (crs_word_ready[t]),
      .in_data  (crs_word[t]),
      .out_valid(crs_unpacked_valid),
      .out_ready(crs_unpacked_ready),
      .out_data (crs_unpacked),
      .idle     (crs_unpacker_idle)
    );

    stream_skid #(.WIDTH(12)) u_crs_stage (
      .clk      (core_clk),
      .rst      (unit_rst),
      .flush    (level_start),
      .in_valid (crs_unpacked_valid),
      .in_ready (crs_unpacked_ready),
      .in_data  (crs_unpacked),
      .out_valid(crs_valid[t]),
      .out_ready(crs_ready[t]),
      .out_data (crs_data[t])
    );

    assign crs_unpack_idle[t] = crs_unpacker_idle && !crs_valid[t];
  end

  // REFERENCE CENSUS
  logic              ref_valid;
  logic [TILES-1:0]  ref_ready;
  logic [9:0]        ref_row;
  logic [8:0]        ref_word;
  logic [71:0]       ref_data;

  ref_census #(.ACTIVE_LINES(ACTIVE_LINES)) u_census (
    .clk        (core_clk),
    .rst        (unit_rst),
    .start      (level_start),
    .level      (level),
    .buffer_base(ref_buffer_base),
    .idle       (census_idle),
    .desc_valid (ref_desc_valid),
    .desc_ready (ref_desc_ready),
    .desc_number(ref_desc_number),
    .desc_base  (ref_desc_base),
    .desc_rows  (ref_desc_rows),
    .desc_words (ref_desc_words),
    .desc_pitch (ref_desc_pitch),
    .rd_valid   (ref_rd_valid),
    .rd_ready   (ref_rd_ready),
    .rd_data    (ref_rd_data),
    .rd_number  (ref_rd_number),
    .rd_row_last(ref_rd_row_last),
    .rd_last    (ref_rd_last),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_row    (ref_row),
    .ref_word   (ref_word),
    .ref_data   (ref_data)
  );

  // TILES
  logic [TILES-1:0]        tile_busy;
  logic [TILES-1:0]        left_valid;
  logic [TILES-1:0][9:0]   left_row;
  logic [TILES-1:0][10:0]  left_vec;
  logic [TILES-1:0]        res_valid;
  logic [TILES-1:0][9:0]   res_row;
  logic [TILES-1:0][8:0]   res_col;
  logic [TILES-1:0][17:0]  res_entry;
  logic [TILES-1:0][11:0]  res_stored;
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    logic        left_in_valid;
    logic [9:0]  left_in_row;
    logic [10:0] left_in_vec;

    // the left seed of column 0 of the image is (0, 0)
    if (k == 0) begin : gen_first
      assign left_in_valid = 1'b0;
      assign left_in_row   = '0;
      assign left_in_vec   = '0;
    end else begin : gen_chain
      assign left_in_valid = left_valid[k-1];
      assign left_in_row   = left_row[k-1];
      assign left_in_vec   = left_vec[k-1];
    end

    // Each tile takes the search reset and the level start from its own copies of their registers,
    // kept apart by the keep attribute so that synthesis does not merge them, and placed in the
    // tile's region. Shared, each drove about 3,000 loads across the whole die. The keep also makes
    // the tile's inputs differ, so that synthesis no longer merges equal registers of two tiles.
    logic tile_rst = 1'b1;
    logic tile_start;

    // The copies follow unit_rst and level_start one cycle late, so that each is a single route
    // from a register near the sequencer, and the tiles start one cycle after the stream units.
    (* keep *) always_ff @(posedge core_clk)
      tile_rst <= unit_rst;

    (* keep *) always_ff @(posedge core_clk)
      tile_start <= level_start;

    // The pass settings change at least two cycles before level_start, so copies one cycle late
    // are settled when the tile starts.
    logic [1:0]  tile_level;
    logic        tile_temporal;
    logic [12:0] tile_threshold;

    (* keep *) always_ff @(posedge core_clk) begin
      tile_level     <= level;
      tile_temporal  <= temporal_use;
      tile_threshold <= threshold;
    end

    // Outside level 0 the tiles need no result credit. The choice is made from the tile's own
    // level copy, which holds the pass's level whenever the tile runs, so that the shared level
    // register drives no tile logic.
    logic [9:0] tile_credit;

    assign tile_credit = tile_level == 2'd0 ? row_credit : 10'h3FF;

`ifndef SYNTHESIS
    // Each copy holds the value of its source one cycle before.
    bit   copies_loaded = 1'b0;
    logic unit_rst_last, level_start_last;

    always_ff @(posedge core_clk) begin
      copies_loaded    <= 1'b1;
      unit_rst_last    <= unit_rst;
      level_start_last <= level_start;
      if (copies_loaded && (tile_rst !== unit_rst_last || tile_start !== level_start_last))
        $error("core_top: the copies of tile %0d differ from unit_rst and level_start", k);
      if (copies_loaded && !core_reset && !tile_rst && level_start_last
          && (tile_level !== level || tile_temporal !== temporal_use || tile_threshold !== threshold))
        $error("core_top: the pass settings of tile %0d are not settled at its start", k);
    end
`endif

    search_tile #(.TILE(k), .R(R), .HEIGHT0(ACTIVE_LINES)) u_tile (
      .core_clk,
      .core_rst         (tile_rst),
      .level            (tile_level),
      .temporal_use     (tile_temporal),
      .texture_threshold(tile_threshold),
      .start            (tile_start),
      .busy             (tile_busy[k]),
      .ref_valid,
      .ref_ready        (ref_ready[k]),
      .ref_row,
      .ref_word,
      .ref_data,
      .cur_valid        (cur_valid[k]),
      .cur_ready        (cur_ready[k]),
      .cur_row          (cur_row[k]),
      .cur_word         (cur_word[k]),
      .cur_data         (cur_data[k]),
      .tmp_valid        (tmp_valid[k]),
      .tmp_ready        (tmp_ready[k]),
      .tmp_data         (tmp_data[k]),
      .crs_valid        (crs_valid[k]),
      .crs_ready        (crs_ready[k]),
      .crs_data         (crs_data[k]),
      .left_in_valid,
      .left_in_row,
      .left_in_vec,
      .left_out_valid   (left_valid[k]),
      .left_out_row     (left_row[k]),
      .left_out_vec     (left_vec[k]),
      .row_credit       (tile_credit),
      .res_valid        (res_valid[k]),
      .res_row          (res_row[k]),
      .res_col          (res_col[k]),
      .res_entry        (res_entry[k]),
      .res_stored       (res_stored[k]),
      .trace_valid      (),
      .trace_row        (),
      .trace_col        (),
      .trace_slot       (),
      .trace_center     (),
      .trace_costs      ()
    );
  end

  // FLOW WRITER
  flow_writer #(.TILES(TILES), .R(R)) u_flow (
    .clk        (core_clk),
    .rst        (unit_rst),
    .start      (level_start),
    .level      (level),
    .rows       (height),
    .buffer_base(flow_buffer_base),
    .finished   (flow_finished),
    .overrun    (flow_overrun),
    .res_valid  (res_valid),
    .res_row    (res_row),
    .res_col    (res_col),
    .res_stored (res_stored),
    .desc_valid (flow_desc_valid),
    .desc_ready (flow_desc_ready),
    .desc_number(flow_desc_number),
    .desc_base  (flow_desc_base),
    .desc_rows  (flow_desc_rows),
    .desc_words (flow_desc_words),
    .desc_pitch (flow_desc_pitch),
    .wr_valid   (flow_wr_valid),
    .wr_ready   (flow_wr_ready),
    .wr_data    (flow_wr_data),
    .wr_number  (flow_wr_number),
    .done_valid (flow_done_valid),
    .done_number(flow_done_number)
  );

  always_ff @(posedge core_clk)
    pass_idle <= !(|tile_busy) && flow_finished && census_idle && cur_idle && tmp_idle && crs_idle
              && &tmp_unpack_idle && &crs_unpack_idle;

  // RESULT BUFFER
  assign result_start = level_start;
  assign result_level = level;
  assign result_frame = search_frame;
  assign result_valid = level == 2'd0 ? res_valid : '0;
  assign result_row   = res_row;
  assign result_col   = res_col;
  assign result_entry = res_entry;

endmodule
