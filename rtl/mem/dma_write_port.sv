// DMA write port: descriptors and words in from the client domain, a done flag back.
module dma_write_port #(
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  // CLIENT
  input  logic        client_clk,
  input  logic        client_rst,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [3:0]  desc_number,
  input  logic [23:0] desc_base,
  input  logic [9:0]  desc_rows,
  input  logic [9:0]  desc_words,
  input  logic [11:0] desc_pitch,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_number,
  output logic        done_valid,
  output logic [3:0]  done_number,

  // MEM
  input  logic        mem_clk,
  input  logic        mem_rst,
  output logic        req_valid,
  input  logic        req_accept,
  output logic [23:0] req_address,
  output logic [9:0]  req_length,
  output logic [5:0]  req_tag,
  input  logic        take,
  input  logic        take_last,
  input  logic [5:0]  take_tag,
  output logic [31:0] take_data,
  output logic        take_present
);

  localparam int DONE_SLOTS = 4;

  // CROSSINGS
  logic [59:0] descriptor;
  logic        descriptor_valid, descriptor_take;
  logic        client_ready, client_active, mem_active;

  cdc_handshake #(.WIDTH(60)) descriptor_crossing (
    .src_clk(client_clk), .src_rst(client_rst),
    .src_valid(desc_valid && client_active), .src_ready(client_ready),
    .src_data({desc_number, desc_base, desc_rows, desc_words, desc_pitch}),
    .dst_clk(mem_clk), .dst_rst(mem_rst),
    .dst_valid(descriptor_valid), .dst_ready(descriptor_take), .dst_data(descriptor)
  );

  assign desc_ready = client_ready && client_active;

  logic                     fifo_ready, push;
  logic [35:0]              entry;
  logic                     entry_valid, entry_pop;
  logic [FIFO_DEPTH_LOG2:0] available;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) stream (
    .wr_clk(client_clk), .wr_rst(client_rst),
    .wr_valid(push), .wr_ready(fifo_ready), .wr_data({wr_number, wr_data}),
    .wr_used(), .wr_active(client_active),
    .rd_clk(mem_clk), .rd_rst(mem_rst),
    .rd_valid(entry_valid), .rd_ready(entry_pop), .rd_data(entry),
    .rd_available(available), .rd_active(mem_active)
  );

  logic       done_send, done_sent;
  logic [3:0] done_head;

  cdc_handshake #(.WIDTH(4)) done_crossing (
    .src_clk(mem_clk), .src_rst(mem_rst),
    .src_valid(done_send), .src_ready(done_sent), .src_data(done_head),
    .dst_clk(client_clk), .dst_rst(client_rst),
    .dst_valid(done_valid), .dst_ready(1'b1), .dst_data(done_number)
  );

  // MEM SIDE
  logic        walker_busy, burst_ready;
  logic [23:0] burst_address;
  logic [9:0]  burst_length;
  logic [5:0]  burst_tag;
  logic [3:0]  outstanding, stale;
  logic [10:0] reserved;
  logic [2:0]  pending_done;

  wire cancel = !mem_active;

  // A grant reaches the port two cycles after the arbiter took the request, so a
  // grant in the cancel or in the two cycles after it belongs to a cancelled
  // descriptor. Such a burst is counted as stale and never moves the walker.
  logic [1:0] cancel_history;
  wire        withdrawn = cancel || |cancel_history;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst)
      cancel_history <= '1;
    else
      cancel_history <= {cancel_history[0], cancel};
  end

  // Takes are registered here first, to keep the path from the controller short.
  logic       word_take, word_last;
  logic [5:0] word_tag;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      word_take <= 1'b0;
      word_last <= 1'b0;
      word_tag  <= '0;
    end else begin
      word_take <= take;
      word_last <= take_last;
      word_tag  <= take_tag;
    end
  end

  wire taken    = req_accept;
  wire advance  = taken && !withdrawn;
  wire ending   = word_take && word_last;
  wire live     = word_take && stale == 0;
  wire finished = ending && stale == 0 && word_tag[0];
  wire handed   = done_send && done_sent;

  // The descriptor is loaded one cycle after the handshake takes it. The source
  // holds it until the acknowledge has crossed back, so it is still stable.
  // A descriptor is taken only when its done flag is sure to find a slot.
  logic loaded;

  assign descriptor_take = !walker_busy && !loaded && mem_active && pending_done < 3'(DONE_SLOTS);

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst)
      loaded <= 1'b0;
    else
      loaded <= descriptor_valid && descriptor_take;
  end

  dma_bursts walker (
    .clk(mem_clk), .rst(mem_rst), .cancel(cancel),
    .load(loaded),
    .number(descriptor[59:56]), .base(descriptor[55:32]), .rows(descriptor[31:22]),
    .words(descriptor[21:12]), .pitch(descriptor[11:0]), .busy(walker_busy),
    .burst_ready(burst_ready), .burst_address(burst_address), .burst_length(burst_length),
    .burst_tag(burst_tag), .burst_taken(advance)
  );

  assign req_address = burst_address;
  assign req_length  = burst_length;
  assign req_tag     = burst_tag;

  // A word with another number than its burst is popped but masked, which keeps
  // the FIFO in step with the granted bursts.
  assign entry_pop = live && entry_valid;

  always_ff @(posedge mem_clk) begin
    take_data    <= entry[31:0];
    take_present <= live && entry_valid && entry[35:32] == word_tag[5:2];
  end

  // Words in the FIFO not yet claimed by a granted burst, registered like the
  // free space of the read port.
  logic [FIFO_DEPTH_LOG2:0] available_seen;
  logic [10:0]              reserved_seen;
  logic [11:0]              unclaimed;

  logic [3:0] outstanding_next;

  always_comb outstanding_next = outstanding + 4'(taken) - 4'(ending);

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      available_seen <= '0;
      reserved_seen  <= '0;
      unclaimed      <= '0;
      req_valid      <= 1'b0;
      outstanding    <= '0;
      stale          <= '0;
      reserved       <= '0;
    end else begin
      available_seen <= available;
      reserved_seen  <= reserved;
      unclaimed      <= 12'(available_seen) - 12'(reserved_seen);
      req_valid      <= burst_ready && !taken && !withdrawn && !unclaimed[11]
                        && unclaimed >= 12'(burst_length);
      outstanding    <= outstanding_next;
      if (withdrawn) begin
        stale    <= outstanding_next;
        reserved <= '0;
      end else begin
        if (ending && stale != 0)
          stale <= stale - 4'd1;
        reserved <= reserved + (taken ? 11'(burst_length) : 11'd0) - 11'(live);
      end
    end
  end

  // done flags
  logic [DONE_SLOTS-1:0][3:0] done_queue;
  logic [2:0]                 done_count;

  assign done_send = done_count != 0;
  assign done_head = done_queue[0];

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      done_queue   <= '0;
      done_count   <= '0;
      pending_done <= '0;
    end else if (cancel) begin
      done_count   <= '0;
      pending_done <= '0;
    end else begin
      if (handed) begin
        for (int slot = 0; slot < DONE_SLOTS - 1; slot++)
          done_queue[slot] <= done_queue[slot + 1];
      end
      if (finished)
        done_queue[done_count - 3'(handed)] <= word_tag[5:2];
      done_count   <= done_count + 3'(finished) - 3'(handed);
      pending_done <= pending_done + 3'(loaded) - 3'(handed);
    end
  end

  // CLIENT SIDE
  logic [15:0] open;

  wire word_open = open[wr_number];

  assign push     = wr_valid && word_open && fifo_ready;
  assign wr_ready = client_active && (fifo_ready || !word_open);

  always_ff @(posedge client_clk or posedge client_rst) begin
    if (client_rst) begin
      open <= '0;
    end else if (!client_active) begin
      open <= '0;
    end else begin
      if (done_valid)
        open[done_number] <= 1'b0;
      if (desc_valid && desc_ready)
        open[desc_number] <= 1'b1;
    end
  end

endmodule
