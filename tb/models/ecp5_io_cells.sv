// Simulation stand-ins for the ECP5 I/O cell primitives used by the SDRAM pads.
// ODDRX1F sends the D0 and D1 taken at a rising edge in the high and low half
// of the following cycle. IDDRX1F samples on both edges and presents both
// samples one rising edge later, so a word captured at edge n is at Q0 after
// edge n + 1.

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  logic first = 1'b0, second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;
endmodule

module IDDRX1F (
  input  wire  D,
  input  wire  SCLK,
  input  wire  RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;

  always @(negedge SCLK) fall <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end
  end
endmodule

module OFS1P3BX (
  input  wire  D,
  input  wire  SP,
  input  wire  SCLK,
  input  wire  PD,
  output logic Q
);
  always @(posedge SCLK or posedge PD) begin
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
  end
endmodule

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
