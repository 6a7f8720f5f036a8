// Packs the stored vectors of every tile row and writes each row segment to the flow buffer.
module flow_writer #(
  parameter int TILES    = 4,
  parameter int R        = 2,
  parameter int MAX_OPEN = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // PASS SETUP
  input  logic                    start,
  input  logic [1:0]              level,
  input  logic [9:0]              rows,
  input  logic [23:0]             buffer_base,   // flow buffer of the current frame
  output logic                    finished,      // every segment of the pass reported done
  output logic                    overrun,       // pulse, a segment was lost and the pass gave up its flow

  // TILE RESULTS
  input  logic [TILES-1:0]        res_valid,
  input  logic [TILES-1:0][9:0]   res_row,
  input  logic [TILES-1:0][8:0]   res_col,
  input  logic [TILES-1:0][11:0]  res_stored,

  // DMA WRITE PORT
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [3:0]              desc_number,
  output logic [23:0]             desc_base,
  output logic [9:0]              desc_rows,
  output logic [9:0]              desc_words,
  output logic [11:0]             desc_pitch,
  output logic                    wr_valid,
  input  logic                    wr_ready,
  output logic [31:0]             wr_data,
  output logic [3:0]              wr_number,
  input  logic                    done_valid,
  input  logic [3:0]              done_number
);

  import core_pkg::*;

  localparam int TW = TILES > 1 ? $clog2(TILES) : 1;
  localparam int PW = R > 1 ? $clog2(R) : 1;
  localparam int OW = $clog2(MAX_OPEN + 1);
  localparam int AW = PW + 8;            // packer, half, word

  // PASS SETUP
  logic [1:0]  lvl;
  logic [8:0]  stripe;
  logic [6:0]  segment_words;            // 120 >> level
  logic [23:0] level_base;
  logic [19:0] segment_total;

  always_ff @(posedge clk) begin
    if (start) begin
      lvl           <= level;
      stripe        <= level_stripe(level);
      segment_words <= 7'(7'd120 >> level);
      level_base    <= buffer_base + level_offset(level);
      segment_total <= 20'(rows) << $clog2(TILES);
    end
  end

  assign desc_rows  = 10'd1;
  assign desc_pitch = row_pitch(lvl);

  // STREAMER SIGNALS
  typedef enum logic [1:0] {STREAM_IDLE, STREAM_ADDRESS, STREAM_DESC, STREAM_DATA} stream_state_t;

  stream_state_t                      stream_state;
  logic [TW-1:0]                      stream_tile;
  logic [PW-1:0]                      stream_packer;
  logic                               stream_half;
  logic [9:0]                         stream_row;
  logic [AW-1:0]                      read_address;
  logic                               read_enable;
  logic                               send;
  logic [6:0]                         sent_count;
  logic                               segment_release;

  logic [TILES-1:0][R-1:0][1:0]       full;
  logic [TILES-1:0][R-1:0][1:0][9:0]  segment_row;
  logic [TILES-1:0][R-1:0]            next_half;
  logic [TILES-1:0][31:0]             read_data;
  logic [TILES-1:0]                   overrun_tile;
  logic                               failed;

  // PACKERS
  // One packer per tile and interleaved row. Each has two segment halves, so a row
  // can stream out while the next row of the same packer fills.
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    logic [R-1:0][6:0][11:0]   vectors;
    logic [R-1:0]              write_half;
    logic [R-1:0][1:0]         full_q;
    logic [R-1:0][1:0][9:0]    row_q;
    logic [R-1:0]              next_half_q;

    logic                      group_active;
    logic [1:0]                group_step;
    logic [2:0][31:0]          group_data;
    logic [AW-1:0]             group_address;
    logic                      group_end;
    logic [PW-1:0]             group_packer;
    logic                      group_half;
    logic [9:0]                group_row;

    logic [PW-1:0]             packer;
    logic [2:0]                slot;
    logic                      half;
    logic                      release_here;

    assign packer       = PW'(res_row[t] % 10'(R));
    assign slot         = res_col[t][2:0];
    assign half         = write_half[packer];
    assign release_here = segment_release && stream_tile == TW'(t);

    always_ff @(posedge clk) begin
      if (res_valid[t] && slot != 3'd7)
        vectors[packer][slot] <= res_stored[t];
      if (res_valid[t] && slot == 3'd7) begin
        group_data    <= {res_stored[t], vectors[packer]};
        group_address <= AW'({packer, half, 7'({res_col[t][8:3], 1'b0}) + 7'(res_col[t][8:3])});
        group_end     <= res_col[t] == stripe - 9'd1;
        group_packer  <= packer;
        group_half    <= half;
        group_row     <= res_row[t];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        write_half   <= '0;
        next_half_q  <= '0;
        full_q       <= '0;
        group_active <= 1'b0;
        group_step   <= '0;
      end else begin
        if (res_valid[t] && slot == 3'd7) begin
          group_active <= 1'b1;
          group_step   <= '0;
          if (res_col[t] == stripe - 9'd1)
            write_half[packer] <= !half;
        end else if (group_active) begin
          group_step <= group_step + 1'b1;
          if (group_step == 2'd2) begin
            group_active <= 1'b0;
            if (group_end) begin
              full_q[group_packer][group_half] <= 1'b1;
              row_q[group_packer][group_half]  <= group_row;
            end
          end
        end
        if (release_here) begin
          full_q[stream_packer][stream_half] <= 1'b0;
          next_half_q[stream_packer]         <= !stream_half;
        end
      end
    end

    // segment RAM, two halves of 128 words per packer
    logic [31:0] segment [R * 256];

    always_ff @(posedge clk) begin
      if (group_active)
        segment[group_address + AW'(group_step)] <= group_data[group_step];
      if (read_enable && stream_tile == TW'(t))
        read_data[t] <= segment[read_address];
    end

    assign full[t]        = full_q;
    assign segment_row[t] = row_q;
    assign next_half[t]   = next_half_q;

    // The first group of a row is written into its half in the next three cycles. When that
    // half still holds a segment the port has not taken, and the streamer does not release
    // it in this cycle, the segment is lost.
    assign overrun_tile[t] = res_valid[t] && res_col[t] == 9'd7 && full_q[packer][half]
                          && !(release_here && stream_packer == packer && stream_half == half);

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!rst && res_valid[t] && slot == 3'd7 && group_active)
        $error("flow_writer: tile %0d groups closer than three cycles", t);
    end
`endif
  end

  // STREAMER
  logic [TW-1:0] scan_tile;
  logic [PW-1:0] scan_packer;
  logic          scan_half;
  logic [OW-1:0] open_count;
  logic [19:0]   issued_count;
  logic [19:0]   done_count;
  logic [6:0]    read_index;
  logic          read_pending;
  logic [1:0]    skid_count;
  logic [31:0]   skid [2];
  logic          found;
  logic [3:0]    number = '0;            // runs on across resets
  logic [3:0]    done_expected;          // number of the oldest open descriptor
  logic          done_taken;

  assign scan_half       = next_half[scan_tile][scan_packer];
  assign found           = full[scan_tile][scan_packer][scan_half];
  assign send            = wr_valid && wr_ready;
  assign wr_valid        = skid_count != 2'd0;
  assign wr_data         = skid[0];
  assign desc_number     = number;
  assign read_enable     = stream_state == STREAM_DATA && read_index < segment_words
                        && 7'(read_index - sent_count) < 7'd2;
  assign read_address    = AW'({stream_packer, stream_half, read_index});
  assign segment_release = stream_state == STREAM_DATA && send && sent_count == segment_words - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_state <= STREAM_IDLE;
      desc_valid   <= 1'b0;
      scan_tile    <= '0;
      scan_packer  <= '0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (found && open_count < OW'(MAX_OPEN) && !start && !failed) begin
            stream_state  <= STREAM_ADDRESS;
            stream_tile   <= scan_tile;
            stream_packer <= scan_packer;
            stream_half   <= scan_half;
            stream_row    <= segment_row[scan_tile][scan_packer][scan_half];
          end
          if (scan_packer == PW'(R - 1)) begin
            scan_packer <= '0;
            scan_tile   <= scan_tile == TW'(TILES - 1) ? '0 : scan_tile + 1'b1;
          end else begin
            scan_packer <= scan_packer + 1'b1;
          end
        end
        STREAM_ADDRESS: begin
          stream_state <= STREAM_DESC;
          desc_valid   <= 1'b1;
          desc_words   <= 10'(segment_words);
          desc_base    <= level_base + row_address(lvl, stream_row)
                        + ((24'({stream_tile, 7'd0}) - 24'({stream_tile, 3'd0})) >> lvl);
        end
        STREAM_DESC: begin
          if (desc_ready) begin
            desc_valid   <= 1'b0;
            wr_number    <= number;
            number       <= number + 1'b1;
            read_index   <= '0;
            sent_count   <= '0;
            stream_state <= STREAM_DATA;
          end
        end
        default: begin
          if (read_enable)
            read_index <= read_index + 1'b1;
          if (send)
            sent_count <= sent_count + 1'b1;
          if (segment_release)
            stream_state <= STREAM_IDLE;
        end
      endcase
    end
  end

  // The skid holds the RAM words while wr_ready is low. At most two reads are in flight.
  always_ff @(posedge clk) begin
    case ({read_pending, send})
      2'b10: skid[skid_count[0]] <= read_data[stream_tile];
      2'b01: skid[0] <= skid[1];
      2'b11: begin
        if (skid_count == 2'd1) begin
          skid[0] <= read_data[stream_tile];
        end else begin
          skid[0] <= skid[1];
          skid[1] <= read_data[stream_tile];
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      skid_count   <= '0;
      open_count   <= '0;
    end else begin
      read_pending <= read_enable;
      skid_count   <= skid_count + 2'(read_pending) - 2'(send);
      open_count   <= open_count + OW'(stream_state == STREAM_DESC && desc_ready) - OW'(done_taken);
    end
  end

  // The port sends done flags in descriptor order. A flag that is not that of the oldest
  // open descriptor is ignored, so that it cannot unbalance the count.
  assign done_taken = done_valid && open_count != '0 && done_number == done_expected;

  always_ff @(posedge clk) begin
    if (rst)
      done_expected <= number;
    else if (done_taken)
      done_expected <= done_expected + 1'b1;
  end

  // DONE FLAGS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      issued_count <= '0;
      done_count   <= '0;
    end else begin
      if (stream_state == STREAM_DESC && desc_ready)
        issued_count <= issued_count + 1'b1;
      if (done_taken)
        done_count <= done_count + 1'b1;
    end
  end

  // OVERRUN
  // After an overrun the pass writes no further segment. The segment in progress is still
  // sent, so that the port closes its descriptor, and the pass finishes when every issued
  // segment is done.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      failed  <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= !failed && |overrun_tile;
      if (|overrun_tile)
        failed <= 1'b1;
    end
  end

  assign finished = failed ? stream_state == STREAM_IDLE && done_count == issued_count
                           : done_count == segment_total && issued_count == segment_total;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && start && stream_state != STREAM_IDLE)
      $error("flow_writer: pass started while a segment is streaming");
  end
`endif

endmodule
