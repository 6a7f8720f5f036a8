// Camera capture and three-level pyramid builder in front of the pyramid write port.
module capture #(
  parameter int ACTIVE_LINES = 800
) (
  input  logic        cam_clk,
  input  logic        cam_rst,
  input  logic        cam_por_rst,

  // CAMERA, REGISTERED IN THE I/O CELLS
  input  logic        cam_vsync,
  input  logic        cam_de,
  input  logic [7:0]  cam_d,
  input  logic        cam_lock,
  input  logic        cam_pass,

  // PYRAMID WRITE PORT
  input  logic        sdram_ready,
  input  logic        mem_reset,
  output logic        pyr_valid,
  input  logic        pyr_ready,
  output logic [1:0]  pyr_tag,
  output logic [31:0] pyr_data,

  // CONTROL UNIT
  input  logic        abort_taken,      // ctrl level, counted the open frame as a watchdog abort
  output logic        heartbeat,
  output logic        capture_open,
  output logic [31:0] frames_aborted,
  output logic [5:0]  abort_cause,
  output logic [15:0] frame_number,
  output logic        frame_done,
  output logic        frame_aborted
);

  // The wrap keeps n mod 3 and n mod 2 in sequence, because 65532 is a multiple of 6
  localparam logic [15:0] FRAME_NUMBER_LAST = 16'd65531;


  localparam int WIDTH  = 1280;
  localparam int WORDS0 = WIDTH / 4;
  localparam int WORDS1 = WIDTH / 8;
  localparam int WORDS2 = WIDTH / 16;
  localparam int LINES1 = ACTIVE_LINES / 2;
  localparam int LINES2 = ACTIVE_LINES / 4;

  localparam logic [1:0] TAG_DATA   = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_END    = 2'd2;
  localparam logic [1:0] TAG_ABORT  = 2'd3;

  // Row store layout: level-0 ring at 0, level-2 row at 128, level-1 row at 256
  localparam logic [8:0] BASE_LEVEL2 = 9'd128;
  localparam logic [8:0] BASE_LEVEL1 = 9'd256;

  if (ACTIVE_LINES % 4 != 0 || ACTIVE_LINES < 4 || ACTIVE_LINES > 1020) begin : g_lines_check
    $error("capture needs ACTIVE_LINES to be a multiple of 4 in 4..1020");
  end

  // HEARTBEAT
  logic [6:0] heartbeat_count;

  always_ff @(posedge cam_clk) begin
    if (cam_por_rst) begin
      heartbeat_count <= '0;
      heartbeat       <= 1'b0;
    end else begin
      heartbeat_count <= heartbeat_count + 7'd1;
      if (heartbeat_count == 7'd127)
        heartbeat <= !heartbeat;
    end
  end

  // INPUT EDGES
  logic vsync_last, de_last;

  // vsync_last follows the pin through a reset, so an edge in the first cycle after it
  // starts a frame and an edge inside it does not.
  always_ff @(posedge cam_clk) begin
    vsync_last <= cam_vsync;
    if (cam_rst)
      de_last <= 1'b0;
    else
      de_last <= cam_de;
  end

  wire vsync_rise = cam_vsync && !vsync_last;
  wire line_end   = de_last && !cam_de;

  // ARMING
  // SDRAM ready and the mem reset flag come through synchronizers that a cam reset clears,
  // so a VSYNC edge in the first three cycles after a reset is held until they have filled.
  // The frame then starts up to three cycles late, long before its first active line.
  logic [1:0] settle_count;
  logic       vsync_held;

  always_ff @(posedge cam_clk) begin
    if (cam_rst) begin
      settle_count <= '0;
      vsync_held   <= 1'b0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
      if (vsync_rise)
        vsync_held <= 1'b1;
    end else begin
      vsync_held <= 1'b0;
    end
  end

  wire vsync_start = settle_count == 2'd3 && (vsync_rise || vsync_held);

  // FRAME STATE
  logic        frame_active;    // from the VSYNC edge until the frame end entry is taken
  logic        lines_done;
  logic [10:0] sample_count;
  logic [9:0]  line_count;
  logic        entries_sent;
  logic        abort_pending;
  logic        end_issued;

  logic        entry_valid;
  logic [1:0]  entry_tag;

  wire entry_taken  = entry_valid && !abort_pending && pyr_ready;
  wire end_accepted = entry_taken && entry_tag == TAG_END;

  // ABORT CAUSES
  logic [5:0] cause_now;

  always_comb begin
    cause_now = '0;
    if (frame_active) begin
      cause_now[0] = !cam_lock;
      cause_now[1] = !lines_done && cam_de && !cam_pass;
      cause_now[3] = !lines_done && (vsync_rise
                                     || (cam_de && sample_count == 11'(WIDTH))
                                     || (line_end && sample_count != 11'(WIDTH)));
      cause_now[4] = entry_valid && !pyr_ready;   // the port is not ready for a few cycles after a reset
      cause_now[5] = mem_reset || !sdram_ready;
    end
  end

  // A frame whose end entry is taken in this cycle is complete whatever else happens.
  wire abort_now = |cause_now && !end_accepted;

  // An early VSYNC both ends the short frame and starts the next one. A VSYNC edge
  // while the last rows of a complete frame are still going out cannot start a frame,
  // so that frame is counted as aborted.
  wire start_now  = vsync_start && !cam_rst && (!frame_active || (abort_now && !lines_done));
  wire refuse_now = vsync_start && !cam_rst && frame_active && lines_done;
  wire clear_now  = abort_now || !frame_active;

  wire take = frame_active && !lines_done && cam_de && sample_count != 11'(WIDTH);

  always_ff @(posedge cam_clk) begin
    if (cam_rst) begin
      frame_active <= 1'b0;
      lines_done   <= 1'b0;
      sample_count <= '0;
      line_count   <= '0;
      entries_sent <= 1'b0;
    end else if (clear_now) begin
      frame_active <= start_now;
      lines_done   <= 1'b0;
      sample_count <= '0;
      line_count   <= '0;
      entries_sent <= 1'b0;
    end else begin
      if (end_accepted)
        frame_active <= 1'b0;
      if (entry_taken)
        entries_sent <= 1'b1;
      if (take)
        sample_count <= sample_count + 11'd1;
      if (line_end && !lines_done) begin
        sample_count <= '0;
        line_count   <= line_count + 10'd1;
        if (line_count == 10'(ACTIVE_LINES - 1))
          lines_done <= 1'b1;
      end
    end
  end

  // The abort entry waits for ready. A mem reset clears the port, so it is dropped then.
  always_ff @(posedge cam_clk) begin
    if (cam_rst || mem_reset)
      abort_pending <= 1'b0;
    else if (abort_now && (entries_sent || entry_taken))
      abort_pending <= 1'b1;
    else if (abort_pending && pyr_ready)
      abort_pending <= 1'b0;
  end

  // LEVEL 0
  wire [10:0] sample = sample_count;
  logic [31:0] shift0;
  logic        write0_valid;
  logic [31:0] write0_data;
  logic [7:0]  pixel_even;

  always_ff @(posedge cam_clk) begin
    write0_valid <= 1'b0;
    if (take) begin
      shift0 <= {cam_d, shift0[31:8]};
      if (!sample[0])
        pixel_even <= cam_d;
      if (sample[1:0] == 2'd3) begin
        write0_valid <= 1'b1;
        write0_data  <= {cam_d, shift0[31:8]};
      end
    end
    if (cam_rst || clear_now)
      write0_valid <= 1'b0;
  end

  // LEVEL 1
  // Even lines store horizontal pair sums, odd lines add their own pairs to them.
  logic [8:0] pair_line0 [0:WIDTH/2-1];
  logic [8:0] pair_above0;

  wire [8:0] pair0       = {1'b0, pixel_even} + {1'b0, cam_d};
  wire [9:0] sum1        = {1'b0, pair_above0} + {1'b0, pair0} + 10'd2;
  wire [7:0] pixel1      = sum1[9:2];
  wire       odd_line    = line_count[0];
  wire       pixel1_take = take && sample[0] && odd_line;

  always_ff @(posedge cam_clk) begin
    pair_above0 <= pair_line0[sample[10:1]];
    if (take && sample[0] && !odd_line)
      pair_line0[sample[10:1]] <= pair0;
  end

  logic [31:0] shift1;
  logic        full1, write1_valid;
  logic [31:0] write1_data;
  logic [7:0]  pixel1_even;

  always_ff @(posedge cam_clk) begin
    full1        <= 1'b0;
    write1_valid <= full1;
    write1_data  <= shift1;
    if (pixel1_take) begin
      shift1 <= {pixel1, shift1[31:8]};
      if (!sample[1])
        pixel1_even <= pixel1;
      full1 <= sample[2:1] == 2'd3;
    end
    if (cam_rst || clear_now) begin
      full1        <= 1'b0;
      write1_valid <= 1'b0;
    end
  end

  // LEVEL 2
  logic [8:0] pair_line1 [0:WIDTH/4-1];
  logic [8:0] pair_above1;

  wire [8:0] pair1       = {1'b0, pixel1_even} + {1'b0, pixel1};
  wire [9:0] sum2        = {1'b0, pair_above1} + {1'b0, pair1} + 10'd2;
  wire [7:0] pixel2      = sum2[9:2];
  wire       pair1_take  = pixel1_take && sample[1];
  wire       odd_line1   = line_count[1];

  always_ff @(posedge cam_clk) begin
    pair_above1 <= pair_line1[sample[10:2]];
    if (pair1_take && !odd_line1)
      pair_line1[sample[10:2]] <= pair1;
  end

  logic [31:0] shift2, stage2;
  logic        full2, stage2_valid, write2_valid;
  logic [31:0] write2_data;

  always_ff @(posedge cam_clk) begin
    full2        <= 1'b0;
    stage2_valid <= full2;
    stage2       <= shift2;
    write2_valid <= stage2_valid;
    write2_data  <= stage2;
    if (pair1_take && odd_line1) begin
      shift2 <= {pixel2, shift2[31:8]};
      full2  <= sample[3:2] == 2'd3;
    end
    if (cam_rst || clear_now) begin
      full2        <= 1'b0;
      stage2_valid <= 1'b0;
      write2_valid <= 1'b0;
    end
  end

  // ROW STORE
  // The three writers land on different cycles: level 0 one cycle after its fourth
  // sample, level 1 two cycles and level 2 three cycles after the same sample.
  logic [31:0] row_store [0:511];
  logic [6:0]  write_pointer, read_pointer;
  logic [7:0]  words1;
  logic [6:0]  words2;
  logic        pending1, pending2;

  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_comb begin
    write_address = {2'b00, write_pointer};
    write_data    = write0_data;
    if (write1_valid) begin
      write_address = BASE_LEVEL1 + 9'(words1);
      write_data    = write1_data;
    end else if (write2_valid) begin
      write_address = BASE_LEVEL2 + 9'(words2);
      write_data    = write2_data;
    end
  end

  always_ff @(posedge cam_clk) begin
    if (write0_valid || write1_valid || write2_valid)
      row_store[write_address] <= write_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge cam_clk) begin
    if (!cam_rst && (32'(write0_valid) + 32'(write1_valid) + 32'(write2_valid) > 1))
      $error("capture: row store write collision");
    if (!cam_rst && write1_valid && words1 == 8'(WORDS1 - 1) && pending1)
      $error("capture: level-1 row overrun");
    if (!cam_rst && write2_valid && words2 == 7'(WORDS2 - 1) && pending2)
      $error("capture: level-2 row overrun");
    if (!cam_rst && write0_valid && 7'(write_pointer + 7'd1) == read_pointer)
      $error("capture: level-0 ring overrun");
  end
`endif

  // EMITTER
  typedef enum logic [1:0] {EMIT_IDLE, EMIT_LEVEL0, EMIT_LEVEL1, EMIT_LEVEL2} emit_t;

  emit_t       emit_state;
  logic [8:0]  emit_index;
  logic [9:0]  rows0_sent;
  logic [8:0]  rows1_sent;
  logic [7:0]  rows2_sent;
  logic [1:0]  buffer_index;

  logic        issue_valid, issue_ram;
  logic [1:0]  issue_tag;
  logic [31:0] issue_payload;
  logic [8:0]  read_address;

  logic        entry_ram;
  logic [31:0] entry_payload;
  logic [31:0] read_data;

  wire ring_ready = read_pointer != write_pointer;
  wire end_due    = lines_done && !end_issued && rows0_sent == 10'(ACTIVE_LINES)
                    && rows1_sent == 9'(LINES1) && rows2_sent == 8'(LINES2);

  function automatic logic [31:0] header(input logic [9:0] row, input logic [1:0] level,
                                         input logic [1:0] buffer);
    return {18'd0, buffer, level, row};
  endfunction

  always_comb begin
    issue_valid   = 1'b0;
    issue_ram     = 1'b0;
    issue_tag     = TAG_DATA;
    issue_payload = '0;
    read_address  = {2'b00, read_pointer};
    case (emit_state)
      EMIT_IDLE:
        if (frame_active && !abort_pending) begin
          if (pending1) begin
            issue_valid   = 1'b1;
            issue_tag     = TAG_HEADER;
            issue_payload = header(10'(rows1_sent), 2'd1, buffer_index);
          end else if (pending2) begin
            issue_valid   = 1'b1;
            issue_tag     = TAG_HEADER;
            issue_payload = header(10'(rows2_sent), 2'd2, buffer_index);
          end else if (end_due) begin
            issue_valid   = 1'b1;
            issue_tag     = TAG_END;
            issue_payload = {16'd0, frame_number};
          end else if (ring_ready) begin
            issue_valid   = 1'b1;
            issue_tag     = TAG_HEADER;
            issue_payload = header(rows0_sent, 2'd0, buffer_index);
          end
        end
      EMIT_LEVEL0: begin
        issue_valid = ring_ready;
        issue_ram   = 1'b1;
      end
      EMIT_LEVEL1: begin
        issue_valid  = 1'b1;
        issue_ram    = 1'b1;
        read_address = BASE_LEVEL1 + emit_index;
      end
      EMIT_LEVEL2: begin
        issue_valid  = 1'b1;
        issue_ram    = 1'b1;
        read_address = BASE_LEVEL2 + emit_index;
      end
    endcase
  end

  always_ff @(posedge cam_clk) begin
    read_data <= row_store[read_address];
  end

  always_ff @(posedge cam_clk) begin
    if (cam_rst || clear_now) begin
      emit_state    <= EMIT_IDLE;
      emit_index    <= '0;
      rows0_sent    <= '0;
      rows1_sent    <= '0;
      rows2_sent    <= '0;
      end_issued    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      words1        <= '0;
      words2        <= '0;
      pending1      <= 1'b0;
      pending2      <= 1'b0;
      entry_valid   <= 1'b0;
    end else begin
      entry_valid   <= issue_valid;
      entry_tag     <= issue_tag;
      entry_ram     <= issue_ram;
      entry_payload <= issue_payload;

      // producers
      if (write0_valid)
        write_pointer <= write_pointer + 7'd1;
      if (write1_valid) begin
        words1 <= (words1 == 8'(WORDS1 - 1)) ? 8'd0 : words1 + 8'd1;
        if (words1 == 8'(WORDS1 - 1))
          pending1 <= 1'b1;
      end
      if (write2_valid) begin
        words2 <= (words2 == 7'(WORDS2 - 1)) ? 7'd0 : words2 + 7'd1;
        if (words2 == 7'(WORDS2 - 1))
          pending2 <= 1'b1;
      end

      // consumer
      case (emit_state)
        EMIT_IDLE:
          if (issue_valid) begin
            if (issue_tag == TAG_END)
              end_issued <= 1'b1;
            else if (pending1)
              emit_state <= EMIT_LEVEL1;
            else if (pending2)
              emit_state <= EMIT_LEVEL2;
            else
              emit_state <= EMIT_LEVEL0;
          end
        EMIT_LEVEL0:
          if (ring_ready) begin
            read_pointer <= read_pointer + 7'd1;
            emit_index   <= emit_index + 9'd1;
            if (emit_index == 9'(WORDS0 - 1)) begin
              emit_index <= '0;
              emit_state <= EMIT_IDLE;
              rows0_sent <= rows0_sent + 10'd1;
            end
          end
        EMIT_LEVEL1: begin
          emit_index <= emit_index + 9'd1;
          if (emit_index == 9'(WORDS1 - 1)) begin
            emit_index <= '0;
            emit_state <= EMIT_IDLE;
            rows1_sent <= rows1_sent + 9'd1;
            pending1   <= 1'b0;
          end
        end
        EMIT_LEVEL2: begin
          emit_index <= emit_index + 9'd1;
          if (emit_index == 9'(WORDS2 - 1)) begin
            emit_index <= '0;
            emit_state <= EMIT_IDLE;
            rows2_sent <= rows2_sent + 8'd1;
            pending2   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign pyr_valid = abort_pending || entry_valid;
  assign pyr_tag   = abort_pending ? TAG_ABORT : entry_tag;
  assign pyr_data  = abort_pending ? 32'd0 : (entry_ram ? read_data : entry_payload);

  // FRAME NUMBER AND STATISTICS
  // These survive every reset but RESET_N. A cam reset that hits an open frame is
  // counted here, unless ctrl has already counted it as a watchdog abort.
  logic reset_seen, taken_seen;

  // ctrl raises abort_taken one ctrl cycle after it holds cam in reset. The reset is
  // seen through six stages and the flag through two, so the flag is always seen
  // first and the frame is not counted twice.
  cdc_sync #(.STAGES(6), .RESET_VALUE(1'b1)) reset_seen_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(cam_rst), .q(reset_seen)
  );
  cdc_sync abort_taken_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(abort_taken), .q(taken_seen)
  );

  // reset_seen lags the release by six cycles, in which a frame may already have started.
  logic opened_after_reset;

  wire abort_counted = !cam_rst && frame_active && abort_now;
  wire reset_abort   = reset_seen && capture_open && !start_now && !opened_after_reset;
  wire reset_counted = reset_abort && !taken_seen;

  logic [5:0] reset_cause;

  always_comb begin
    reset_cause    = '0;
    reset_cause[0] = !cam_lock;
    reset_cause[5] = mem_reset || !sdram_ready;
  end

  always_ff @(posedge cam_clk) begin
    if (cam_por_rst || cam_rst)
      opened_after_reset <= 1'b0;
    else if (start_now)
      opened_after_reset <= 1'b1;
  end

  always_ff @(posedge cam_clk) begin
    if (cam_por_rst) begin
      frame_number   <= '0;
      buffer_index   <= '0;
      capture_open   <= 1'b0;
      frames_aborted <= '0;
      abort_cause    <= '0;
      frame_done     <= 1'b0;
      frame_aborted  <= 1'b0;
    end else begin
      frame_done    <= 1'b0;
      frame_aborted <= 1'b0;

      if (!cam_rst && end_accepted) begin
        frame_number <= (frame_number == FRAME_NUMBER_LAST) ? 16'd0 : frame_number + 16'd1;
        buffer_index <= (buffer_index == 2'd2) ? 2'd0 : buffer_index + 2'd1;
        frame_done   <= 1'b1;
      end

      if (start_now)
        capture_open <= 1'b1;
      else if (!cam_rst && (end_accepted || abort_counted))
        capture_open <= 1'b0;
      else if (reset_abort)
        capture_open <= 1'b0;

      if (abort_counted || refuse_now || reset_counted) begin
        frames_aborted <= frames_aborted + 32'(abort_counted) + 32'(refuse_now) + 32'(reset_counted);
        abort_cause    <= (abort_counted ? cause_now : 6'd0)
                          | (refuse_now ? 6'b001000 : 6'd0)
                          | (reset_counted ? reset_cause : 6'd0);
        frame_aborted  <= 1'b1;
      end
    end
  end

endmodule
