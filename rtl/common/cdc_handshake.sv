// Toggle handshake that carries one word at a time between two clock domains.
module cdc_handshake #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  // SOURCE
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  // DESTINATION
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  // The toggles have no reset, only their power-up value. A reset never flips
  // them, so a reset on either side cannot create an event. A word that was in
  // flight is taken and dropped by the destination while the source is in reset.
  logic             request     = 1'b0;
  logic             acknowledge = 1'b0;
  logic [WIDTH-1:0] hold;

  // Both start low, so that a toggle never takes an unknown enable before the first reset edge.
  logic source_ready = 1'b0, destination_valid = 1'b0;

  assign src_ready = source_ready;
  assign dst_valid = destination_valid;

  // SOURCE
  // src_ready and dst_valid come straight from registers, so that no reset or toggle term
  // reaches the logic of another unit in the same cycle. Each follows its toggles one cycle
  // late, and a reset of its own side clears it at once, so nothing is sent or taken while
  // that side is in reset.
  logic src_peer_reset, src_acknowledge;

  cdc_sync #(.STAGES(STAGES), .RESET_VALUE(1'b1)) src_peer_sync (
    .clk(src_clk), .rst(src_rst), .d(dst_rst), .q(src_peer_reset)
  );
  cdc_sync #(.STAGES(STAGES)) src_acknowledge_sync (
    .clk(src_clk), .rst(1'b0), .d(acknowledge), .q(src_acknowledge)
  );

  wire src_send = src_valid && src_ready;

  always_ff @(posedge src_clk) begin
    if (src_send) begin
      hold    <= src_data;
      request <= !request;
    end
  end

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)
      source_ready <= 1'b0;
    else
      source_ready <= !src_peer_reset && (request ^ src_send) == src_acknowledge;
  end

  // DESTINATION
  logic dst_peer_reset, dst_request;

  cdc_sync #(.STAGES(STAGES), .RESET_VALUE(1'b1)) dst_peer_sync (
    .clk(dst_clk), .rst(dst_rst), .d(src_rst), .q(dst_peer_reset)
  );
  cdc_sync #(.STAGES(STAGES)) dst_request_sync (
    .clk(dst_clk), .rst(1'b0), .d(request), .q(dst_request)
  );

  wire dst_clear = dst_rst || dst_peer_reset;
  wire dst_take  = dst_valid && dst_ready;

  assign dst_data = hold;

  always_ff @(posedge dst_clk) begin
    if (dst_clear || dst_take)
      acknowledge <= dst_request;
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst)
      destination_valid <= 1'b0;
    else
      destination_valid <= !dst_peer_reset && !dst_take && dst_request != acknowledge;
  end

endmodule
