// DMA read port: descriptors in from the client domain, words back through a stream FIFO.
module dma_read_port #(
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
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic [3:0]  rd_number,
  output logic        rd_row_last,
  output logic        rd_last,

  // MEM
  input  logic        mem_clk,
  input  logic        mem_rst,
  output logic        req_valid,
  input  logic        req_accept,
  output logic [23:0] req_address,
  output logic [9:0]  req_length,
  output logic [5:0]  req_tag,
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [5:0]  word_tag,
  input  logic [31:0] word_data
);

  localparam int DEPTH = 1 << FIFO_DEPTH_LOG2;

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

  logic [FIFO_DEPTH_LOG2:0] fifo_used;
  logic                     returned, returned_last;
  logic [5:0]               returned_tag;
  logic [31:0]              returned_data;
  logic                     push;
  logic [37:0]              fifo_entry, entry;
  logic                     fifo_entry_valid, stage_ready, stage_valid, entry_valid, entry_pop;

  async_fifo #(.WIDTH(38), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) stream (
    .wr_clk(mem_clk), .wr_rst(mem_rst),
    .wr_valid(push), .wr_ready(),
    .wr_data({returned_data, returned_tag[5:2], returned_tag[1] && returned_last,
              returned_tag[0] && returned_last}),
    .wr_used(fifo_used), .wr_active(mem_active),
    .rd_clk(client_clk), .rd_rst(client_rst),
    .rd_valid(fifo_entry_valid), .rd_ready(stage_ready), .rd_data(fifo_entry),
    .rd_available(), .rd_active(client_active)
  );

  // The entries pass a register stage before the client logic, because the pop depends on the
  // entry's own descriptor number and would otherwise reach back to the FIFO's output register
  // within one cycle. The stage is emptied whenever the read side is inactive, and its output
  // is held off in that cycle, as the FIFO's own is.
  stream_skid #(.WIDTH(38)) entry_stage (
    .clk(client_clk), .rst(client_rst), .flush(!client_active),
    .in_valid(fifo_entry_valid), .in_ready(stage_ready), .in_data(fifo_entry),
    .out_valid(stage_valid), .out_ready(entry_pop), .out_data(entry)
  );

  assign entry_valid = stage_valid && client_active;

  // MEM SIDE
  logic        walker_busy, burst_ready;
  logic [23:0] burst_address;
  logic [9:0]  burst_length;
  logic [5:0]  burst_tag;
  logic [3:0]  outstanding, stale;
  logic [10:0] reserved;

  // Returned words are registered here first, to keep the path from the controller short.
  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      returned      <= 1'b0;
      returned_last <= 1'b0;
    end else begin
      returned      <= word_valid;
      returned_last <= word_last;
    end
  end

  always_ff @(posedge mem_clk) begin
    returned_tag  <= word_tag;
    returned_data <= word_data;
  end

  wire cancel = !mem_active;
  wire taken  = req_accept;
  wire ending = returned && returned_last;

  // As in the write port, a grant in the cancel or in the two cycles after it is stale.
  logic [1:0] cancel_history;
  wire        withdrawn = cancel || |cancel_history;
  wire        advance   = taken && !withdrawn;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst)
      cancel_history <= '1;
    else
      cancel_history <= {cancel_history[0], cancel};
  end

  // The descriptor is loaded one cycle after the handshake takes it. The source
  // holds it until the acknowledge has crossed back, so it is still stable.
  logic loaded;

  assign descriptor_take = !walker_busy && !loaded && mem_active;

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst)
      loaded <= 1'b0;
    else
      loaded <= descriptor_valid && descriptor_take;
  end

  assign push = returned && stale == 0 && mem_active;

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

  // A burst is requested only when its words fit in the FIFO next to the words
  // of the bursts already granted. The fill and the reserved count are
  // registered together, so a push, which moves a word from one to the other,
  // never shows in one without the other. The free space only shrinks when a
  // burst is granted, and the walker settles for two cycles after each grant.
  logic [FIFO_DEPTH_LOG2:0] used_seen;
  logic [10:0]              reserved_seen;
  logic [11:0]              free;

  logic [3:0] outstanding_next;

  always_comb outstanding_next = outstanding + 4'(taken) - 4'(ending);

  always_ff @(posedge mem_clk or posedge mem_rst) begin
    if (mem_rst) begin
      used_seen     <= '0;
      reserved_seen <= '0;
      free          <= '0;
      req_valid     <= 1'b0;
      outstanding   <= '0;
      stale         <= '0;
      reserved      <= '0;
    end else begin
      used_seen     <= fifo_used;
      reserved_seen <= reserved;
      free          <= 12'(DEPTH) - 12'(used_seen) - 12'(reserved_seen);
      req_valid     <= burst_ready && !taken && !withdrawn && free >= 12'(burst_length);
      outstanding   <= outstanding_next;
      if (withdrawn) begin
        stale    <= outstanding_next;
        reserved <= '0;
      end else begin
        if (ending && stale != 0)
          stale <= stale - 4'd1;
        reserved <= reserved + (taken ? 11'(burst_length) : 11'd0) - 11'(push);
      end
    end
  end

  // CLIENT SIDE
  logic [15:0] open;

  wire [3:0] entry_number = entry[5:2];
  wire       entry_open   = open[entry_number];

  assign rd_valid    = entry_valid && entry_open;
  assign rd_data     = entry[37:6];
  assign rd_number   = entry_number;
  assign rd_row_last = entry[1];
  assign rd_last     = entry[0];
  assign entry_pop   = entry_valid && (rd_ready || !entry_open);

  always_ff @(posedge client_clk or posedge client_rst) begin
    if (client_rst) begin
      open <= '0;
    end else if (!client_active) begin
      open <= '0;
    end else begin
      if (rd_valid && rd_ready && rd_last)
        open[entry_number] <= 1'b0;
      if (desc_valid && desc_ready)
        open[desc_number] <= 1'b1;
    end
  end

endmodule
