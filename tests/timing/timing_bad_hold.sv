// A register on a clock gated and delayed through fabric logic, fed straight from the out domain.
module timing_bad_hold (
  input  wire       OSC_48M,
  input  wire       CAM_PCLK,
  input  wire       RESET_N,
  input  wire [7:0] CAM_D,
  output wire [7:0] FLOW_D,
  output wire       FLOW_PCLK
);

  // OUT DOMAIN
  logic [7:0]            out_word;
  (* keep *) logic [3:0] enable;

  always_ff @(posedge OSC_48M) begin
    out_word <= CAM_D;
    enable   <= {enable[2:0], RESET_N};
  end

  // GATED CLOCK
  // Each stage has its own enable and is kept, so the clock passes several LUTs and fabric
  // routes before it reaches the global buffer of the capture register.
  (* keep *) wire [3:0] gated_clock;

  assign gated_clock[0] = OSC_48M & enable[0];
  assign gated_clock[1] = gated_clock[0] & enable[1];
  assign gated_clock[2] = gated_clock[1] & enable[2];
  assign gated_clock[3] = gated_clock[2] & enable[3];

  // BAD HOLD
  logic [7:0] late_word;

  always_ff @(posedge gated_clock[3])
    late_word <= out_word;

  assign FLOW_D    = late_word;
  assign FLOW_PCLK = CAM_PCLK;

endmodule
