// Pyramid write port: tagged capture entries in, 80-word bursts out, a trigger per complete frame.
module pyramid_write_port #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  // CAM
  input  logic        cam_clk,
  input  logic        cam_rst,
  input  logic        pyr_valid,
  output logic        pyr_ready,
  input  logic [1:0]  pyr_tag,
  input  logic [31:0] pyr_data,

  // MEM
  input  logic        mem_clk,
  input  logic        mem_rst,
  output logic        req_valid,
  input  logic        req_accept,
  output logic [23:0] req_address,
  output logic [9:0]  req_length,
  input  logic        take,
  input  logic        take_last,
  output logic [31:0] take_data,
  output logic        take_present,
  output logic        trigger_valid,
  output logic [15:0] trigger_frame,
  output logic        frame_dropped
);

  localparam logic [1:0] TAG_DATA   = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_END    = 2'd2;
  localparam logic [1:0] TAG_ABORT  = 2'd3;

  localparam logic [9:0] BURST_WORDS = 10'd80;

  // CROSSING
  logic [33:0]              fifo_entry, entry;
  logic                     fifo_entry_valid, stage_ready, entry_valid, entry_pop, mem_active;
  logic [FIFO_DEPTH_LOG2:0] fifo_available, available;

  // A cam reset keeps the entries already written, so frames that are complete
  // still reach SDRAM. The frame cut by a cam or mem reset is closed by an abort
  // entry, which the port writes before it takes anything else from capture.
  logic abort_pending, fifo_ready, mem_reset_seen;

  cdc_sync #(.RESET_VALUE(1'b1)) mem_reset_sync (
    .clk(cam_clk), .rst(cam_rst), .d(mem_rst), .q(mem_reset_seen)
  );

  always_ff @(posedge cam_clk or posedge cam_rst) begin
    if (cam_rst)
      abort_pending <= 1'b1;
    else if (mem_reset_seen)
      abort_pending <= 1'b1;
    else if (fifo_ready)
      abort_pending <= 1'b0;
  end

  assign pyr_ready = fifo_ready && !abort_pending;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .KEEP_ON_WRITE_RESET(1'b1)) stream (
    .wr_clk(cam_clk), .wr_rst(cam_rst),
    .wr_valid(abort_pending || pyr_valid), .wr_ready(fifo_ready),
    .wr_data(abort_pending ? {TAG_ABORT, 32'd0} : {pyr_tag, pyr_data}),
    .wr_used(), .wr_active(),
    .rd_clk(mem_clk), .rd_rst(mem_rst),
    .rd_valid(fifo_entry_valid), .rd_ready(stage_ready), .rd_data(fifo_entry),
    .rd_available(fifo_available), .rd_active(mem_active)
  );

  // The entries pass a register stage of their own, so that the take and header logic beside
  // the controller never reaches back to the FIFO's output register within one cycle. The
  // stage is emptied by the mem reset, the only event that makes the FIFO's read side inactive.
  stream_skid #(.WIDTH(34)) entry_stage (
    .clk(mem_clk), .rst(mem_rst), .flush(1'b0),
    .in_valid(fifo_entry_valid), .in_ready(stage_ready), .in_data(fifo_entry),
    .out_valid(entry_valid), .out_ready(entry_pop), .out_data(entry)
  );

  // entries held in the stage
  wire [1:0] staged = 2'(entry_valid) + 2'(!stage_ready);

  assign available = fifo_available + (FIFO_DEPTH_LOG2 + 1)'(staged);

  wire [1:0]  entry_tag     = entry[33:32];
  wire [31:0] entry_payload = entry[31:0];

  // ROW HEADER
  wire [9:0] header_row    = entry_payload[9:0];
  wire [1:0] header_level  = entry_payload[11:10];
  wire [1:0] header_buffer = entry_payload[13:12];

  logic [23:0] header_address;
  logic        header_good;
  logic [2:0]  header_bursts;

  always_comb begin
    case (header_buffer)
      2'd0:    header_address = 24'h000000;
      2'd1:    header_address = 24'h090000;
      default: header_address = 24'h120000;
    endcase
    header_good = header_buffer != 2'd3;
    case (header_level)
      2'd0: begin
        header_address = header_address + {5'd0, header_row, 9'd0};
        header_bursts  = 3'd4;
        header_good    = header_good && header_row < 10'd800;
      end
      2'd1: begin
        header_address = header_address + 24'h064000 + {6'd0, header_row, 8'd0};
        header_bursts  = 3'd2;
        header_good    = header_good && header_row < 10'd400;
      end
      2'd2: begin
        header_address = header_address + 24'h07D000 + {7'd0, header_row, 7'd0};
        header_bursts  = 3'd1;
        header_good    = header_good && header_row < 10'd200;
      end
      default: begin
        header_bursts = 3'd0;
        header_good   = 1'b0;
      end
    endcase
  end

  // MEM SIDE
  logic [2:0]  bursts_left;
  logic        broken;
  logic [1:0]  settle;    // cycles after a grant until the unclaimed count has it
  logic [3:0]  outstanding, stale;
  logic [10:0] reserved;

  wire cancel  = !mem_active;

  // As in the DMA ports, a grant in the cancel or in the two cycles after it is stale.
  logic [1:0] cancel_history;
  wire        withdrawn = cancel || |cancel_history;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst)
      cancel_history <= '1;
    else
      cancel_history <= {cancel_history[0], cancel};
  end

  // Takes are registered here first, to keep the path from the controller short.
  logic word_take, word_last;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      word_take <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_take <= take;
      word_last <= take_last;
    end
  end

  wire taken   = req_accept;
  wire ending  = word_take && word_last;
  wire live    = word_take && stale == 0;
  wire is_data = entry_valid && entry_tag == TAG_DATA;

  // Entries other than data are read only between rows, when no burst is in flight.
  wire parse = mem_active && entry_valid && bursts_left == 0 && outstanding == 0;

  assign entry_pop = (live && is_data) || parse;

  always_ff @(posedge mem_clk) begin
    take_data    <= entry_payload;
    take_present <= live && is_data;
  end
  assign req_length   = BURST_WORDS;

  logic [FIFO_DEPTH_LOG2:0] available_seen;
  logic [10:0]              reserved_seen;
  logic [11:0]              unclaimed;   // registered, as in the write port

  logic [3:0] outstanding_next;

  always_comb outstanding_next = outstanding + 4'(taken) - 4'(ending);

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      available_seen <= '0;
      reserved_seen  <= '0;
      unclaimed     <= '0;
      settle        <= '0;
      req_valid     <= 1'b0;
      req_address   <= '0;
      bursts_left   <= '0;
      broken        <= 1'b0;
      outstanding   <= '0;
      stale         <= '0;
      reserved      <= '0;
      trigger_valid <= 1'b0;
      trigger_frame <= '0;
      frame_dropped <= 1'b0;
    end else begin
      trigger_valid <= 1'b0;
      frame_dropped <= 1'b0;
      settle        <= {settle[0], taken};
      outstanding   <= outstanding_next;
      available_seen <= available;
      reserved_seen  <= reserved;
      unclaimed      <= 12'(available_seen) - 12'(reserved_seen);
      req_valid     <= bursts_left != 0 && !taken && !withdrawn && settle == 0 && !unclaimed[11]
                       && unclaimed >= 12'(BURST_WORDS);

      if (withdrawn) begin
        stale    <= outstanding_next;
        reserved <= '0;
      end else begin
        if (ending && stale != 0)
          stale <= stale - 4'd1;
        reserved <= reserved + (taken ? 11'(BURST_WORDS) : 11'd0) - 11'(live);
      end

      if (cancel) begin
        bursts_left <= '0;
        broken      <= 1'b0;
        req_valid   <= 1'b0;
      end else begin
        if (taken && !withdrawn && bursts_left != 0) begin
          req_address <= req_address + 24'(BURST_WORDS);
          bursts_left <= bursts_left - 3'd1;
        end

        // A row cut short leaves a header or marker inside the burst. Its words
        // are masked and the rest of the row is not requested.
        if (live && !is_data) begin
          broken      <= 1'b1;
          bursts_left <= '0;
        end

        if (parse) begin
          case (entry_tag)
            TAG_DATA:
              broken <= 1'b1;
            TAG_HEADER: begin
              req_address <= header_address;
              if (header_good)
                bursts_left <= header_bursts;
              else
                broken <= 1'b1;
            end
            TAG_END: begin
              if (broken) begin
                frame_dropped <= 1'b1;
              end else begin
                trigger_valid <= 1'b1;
                trigger_frame <= entry_payload[15:0];
              end
              broken <= 1'b0;
            end
            TAG_ABORT:
              broken <= 1'b0;
          endcase
        end
      end
    end
  end

endmodule
