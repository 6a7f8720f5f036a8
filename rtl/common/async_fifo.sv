// Dual-clock FIFO with Gray-coded pointers and a registered first-word-fall-through output.
module async_fifo #(
  parameter int WIDTH               = 32,
  parameter int DEPTH_LOG2          = 9,
  parameter int RESET_STAGES        = 2,
  parameter int POINTER_STAGES      = 4,
  parameter bit KEEP_ON_WRITE_RESET = 1'b0   // a write-side reset keeps the entries already written
) (
  // WRITE SIDE
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_LOG2:0] wr_used,     // entries not yet freed by the read side
  output logic                wr_active,   // both sides out of reset and the FIFO emptied

  // READ SIDE
  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_LOG2:0] rd_available,
  output logic                rd_active
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // A reset zeroes the pointers, and the Gray code of that jump is not safe to
  // sample. The pointers therefore cross through more flops than the resets,
  // so each side sees the other side's reset before the jump reaches it.
  if (POINTER_STAGES <= RESET_STAGES + 1) begin : g_stage_check
    $error("async_fifo needs POINTER_STAGES > RESET_STAGES + 1");
  end

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    for (int bit_index = DEPTH_LOG2; bit_index >= 0; bit_index--)
      gray_to_binary[bit_index] = ^(gray >> bit_index);
  endfunction

  logic [WIDTH-1:0] storage [0:DEPTH-1];

  // WRITE SIDE
  logic [DEPTH_LOG2:0] write_pointer = '0, write_gray = '0, read_pointer_seen = '0;
  logic [DEPTH_LOG2:0] read_gray_sync;
  logic                wr_peer_reset, wr_peer_clear, write_clear_flag, read_clear_flag;

  logic read_clear_request;

  cdc_sync #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) wr_peer_reset_sync (
    .clk(wr_clk), .rst(KEEP_ON_WRITE_RESET ? 1'b0 : wr_rst), .d(read_clear_request), .q(wr_peer_reset)
  );
  cdc_sync #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) wr_peer_clear_sync (
    .clk(wr_clk), .rst(wr_rst), .d(read_clear_flag), .q(wr_peer_clear)
  );

  // With KEEP_ON_WRITE_RESET only a read-side reset zeroes the write pointer, so
  // the pointer starts from its power-up value and has no asynchronous reset.
  wire write_pointer_clear = KEEP_ON_WRITE_RESET ? wr_peer_reset : (wr_rst || wr_peer_reset);

  // The full flag is registered. Both possible fills of the next cycle are
  // worked out from registers only, one of them from a copy of the write
  // pointer that runs one ahead, and the write of this cycle picks one.
  // The active flags are registered too, which delays them by one cycle after
  // a peer reset. A write in that cycle is undone by the pointer clear.
  logic                full = 1'b0;
  logic [DEPTH_LOG2:0] write_pointer_ahead = 1;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)
      wr_active <= 1'b0;
    else
      wr_active <= !wr_peer_reset && !wr_peer_clear;
  end

  assign wr_used   = write_pointer - read_pointer_seen;
  assign wr_ready  = wr_active && !full;

  wire write_enable = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (write_enable)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (write_pointer_clear) begin
      write_pointer       <= '0;
      write_gray          <= '0;
      read_pointer_seen   <= '0;
      write_pointer_ahead <= 1;
      full                <= 1'b0;
    end else begin
      full <= write_enable ? (write_pointer_ahead - read_pointer_seen == DEPTH[DEPTH_LOG2:0])
                           : (wr_used == DEPTH[DEPTH_LOG2:0]);
      if (write_enable) begin
        write_pointer       <= write_pointer_ahead;
        write_pointer_ahead <= write_pointer_ahead + 1'b1;
        write_gray          <= write_pointer_ahead ^ (write_pointer_ahead >> 1);
      end
      read_pointer_seen <= gray_to_binary(read_gray_sync);
    end
  end

  // READ SIDE
  logic [DEPTH_LOG2:0] read_pointer, read_gray, write_gray_sync, write_pointer_seen;
  logic                rd_peer_reset, rd_peer_clear;
  logic                ram_valid, out_valid;
  logic [WIDTH-1:0]    ram_data;

  cdc_sync #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) rd_peer_reset_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(rd_peer_reset)
  );
  cdc_sync #(.STAGES(RESET_STAGES), .RESET_VALUE(1'b1)) rd_peer_clear_sync (
    .clk(rd_clk), .rst(rd_rst), .d(write_clear_flag), .q(rd_peer_clear)
  );

  wire rd_write_reset = KEEP_ON_WRITE_RESET ? 1'b0 : rd_peer_reset;

  // After a read-side reset the read side stays inactive until the write side has
  // cleared its pointer and finished. Without this a write clock that is stopped
  // (CAM_PCLK) would leave the old write pointer in place, and the read side would
  // read the old entries again.
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      read_clear_request <= 1'b1;
    else if (rd_peer_clear)
      read_clear_request <= 1'b0;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      rd_active <= 1'b0;
    else
      rd_active <= !rd_write_reset && !rd_peer_clear && !read_clear_request;
  end

  wire read_pop     = rd_valid && rd_ready;
  wire output_load  = ram_valid && (!out_valid || read_pop);
  wire ram_has_data = write_pointer_seen != read_pointer;
  wire ram_load     = rd_active && ram_has_data && (!ram_valid || output_load);

  assign rd_valid     = rd_active && out_valid;
  assign rd_available = (write_pointer_seen - read_pointer) + ram_valid + out_valid;

  always_ff @(posedge rd_clk) begin
    if (ram_load)
      ram_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
    if (output_load)
      rd_data <= ram_data;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      ram_valid          <= 1'b0;
      out_valid          <= 1'b0;
    end else if (rd_write_reset) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      ram_valid          <= 1'b0;
      out_valid          <= 1'b0;
    end else begin
      if (ram_load) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      ram_valid          <= ram_load || (ram_valid && !output_load);
      out_valid          <= output_load || (out_valid && !read_pop);
      write_pointer_seen <= gray_to_binary(write_gray_sync);
    end
  end

  // CROSSINGS
  // Each clear is registered before it crosses, so the far side never samples a glitch.
  // With KEEP_ON_WRITE_RESET the write-side reset does not clear the pointer, and the
  // flag answers a read-side request also while the write side is in reset.
  if (KEEP_ON_WRITE_RESET) begin : g_clear_flag_kept
    always_ff @(posedge wr_clk)
      write_clear_flag <= write_pointer_clear;
  end else begin : g_clear_flag
    always_ff @(posedge wr_clk or posedge wr_rst) begin
      if (wr_rst)
        write_clear_flag <= 1'b1;
      else
        write_clear_flag <= write_pointer_clear;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst)
      read_clear_flag <= 1'b1;
    else
      read_clear_flag <= rd_write_reset;
  end

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(POINTER_STAGES)) write_pointer_sync (
    .clk(rd_clk), .rst(rd_rst), .d(write_gray), .q(write_gray_sync)
  );
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(POINTER_STAGES)) read_pointer_sync (
    .clk(wr_clk), .rst(KEEP_ON_WRITE_RESET ? 1'b0 : wr_rst), .d(read_gray), .q(read_gray_sync)
  );

endmodule
