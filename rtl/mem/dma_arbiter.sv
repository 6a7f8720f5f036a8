// Burst arbiter: port 0 first, the other ports in round robin, two register stages deep.
module dma_arbiter #(
  parameter int              PORTS       = 6,
  parameter int              TAG_WIDTH   = 6,
  parameter logic [PORTS-1:0] WRITE_PORTS = '0
) (
  input  logic                              clk,
  input  logic                              rst,

  // PORTS
  input  logic [PORTS-1:0]                  req_valid,
  input  logic [PORTS-1:0][23:0]            req_address,
  input  logic [PORTS-1:0][9:0]             req_length,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]   req_tag,
  output logic [PORTS-1:0]                  req_accept,   // the request was taken two cycles ago

  // CONTROLLER
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_write,
  output logic [$clog2(PORTS)-1:0]          out_port,
  output logic [23:0]                       out_address,
  output logic [9:0]                        out_length,
  output logic [TAG_WIDTH-1:0]              out_tag
);

  localparam int PORT_WIDTH = $clog2(PORTS);

  // The requests are registered before the choice. A port keeps its request
  // until it sees req_accept, so a chosen port is left out until then. The
  // chosen port and the ports above the one served last are kept one-hot, so
  // the choice is a few LUT levels from registers.
  logic [PORT_WIDTH-1:0] chosen_port;
  logic                  chosen;
  logic [PORTS-1:0]      requesting, offered, chosen_mask, above_last;
  logic [PORTS-1:0]      eligible, others, upper, grant, next_above;
  logic [PORT_WIDTH-1:0] grant_port;
  logic                  any_upper, serve_other;

  // A port withdraws its request when it cancels its descriptors. A chosen request
  // that is no longer offered is dropped, because a grant after the cancel would
  // run a burst of a cancelled descriptor.
  wire still_offered = |(offered & chosen_mask);
  wire take_chosen   = chosen && still_offered && (!out_valid || out_ready);
  wire choose        = !chosen || take_chosen || !still_offered;

  // Written as a prefix OR, which synthesis would otherwise map to a carry chain
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] ports);
    logic below;
    below = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      lowest[port] = ports[port] && !below;
      below        = below || ports[port];
    end
  endfunction

  function automatic logic [PORTS-1:0] any_below(input logic [PORTS-1:0] ports);
    any_below[0] = 1'b0;
    for (int port = 1; port < PORTS; port++)
      any_below[port] = any_below[port - 1] || ports[port - 1];
  endfunction

  function automatic logic [PORT_WIDTH-1:0] lowest_number(input logic [PORTS-1:0] ports);
    lowest_number = '0;
    for (int port = PORTS - 1; port >= 0; port--)
      if (ports[port])
        lowest_number = PORT_WIDTH'(port);
  endfunction

  // Round robin over ports 1 and up: the lowest eligible port above the one
  // served last, or else the lowest eligible port.
  //
  // The port number, the ports above it and the enable of above_last are taken
  // from the request vectors beside grant, not from grant, to keep them a few LUT
  // levels from the registers. The ports below a lowest-one grant are exactly
  // those below the lowest request.
  always_comb begin
    eligible    = requesting & ~chosen_mask;
    others      = eligible & ~PORTS'(1);
    upper       = others & above_last;
    any_upper   = upper != 0;
    serve_other = !eligible[0] && others != 0;

    if (eligible[0])
      grant = PORTS'(1);
    else if (any_upper)
      grant = lowest(upper);
    else
      grant = lowest(others);

    if (eligible[0])
      grant_port = '0;
    else if (any_upper)
      grant_port = lowest_number(upper);
    else
      grant_port = lowest_number(others);

    next_above = any_upper ? any_below(upper) : any_below(others);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      requesting  <= '0;
      offered     <= '0;
      above_last  <= '0;
      chosen      <= 1'b0;
      chosen_mask <= '0;
      chosen_port <= '0;
      req_accept  <= '0;
      out_valid   <= 1'b0;
      out_write   <= 1'b0;
      out_port    <= '0;
      out_address <= '0;
      out_length  <= '0;
      out_tag     <= '0;
    end else begin
      requesting <= req_valid & ~chosen_mask & ~req_accept;
      offered    <= req_valid;

      // choice
      if (choose) begin
        chosen      <= eligible != 0;
        chosen_mask <= grant;
        chosen_port <= grant_port;
        if (serve_other)
          above_last <= next_above;
      end

      // hand-over to the controller
      req_accept <= '0;
      if (out_valid && out_ready)
        out_valid <= 1'b0;
      if (take_chosen) begin
        out_valid               <= 1'b1;
        out_port                <= chosen_port;
        out_write               <= WRITE_PORTS[chosen_port];
        out_address             <= req_address[chosen_port];
        out_length              <= req_length[chosen_port];
        out_tag                 <= req_tag[chosen_port];
        req_accept[chosen_port] <= 1'b1;
      end
    end
  end

endmodule
