`timescale 1ps/1ps

// DP16KD for the settings that the Yosys block RAM mapping writes: ports of 9, 18 or 36
// bits, NOREG outputs, chip selects tied low and decoded as 0b000. A 36-bit port writes
// on port A with byte enables on ADA[3:0] and reads on port B, and its read word leaves
// on DOB (35:18) and DOA (17:0). Any other setting stops elaboration.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // SETTINGS
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
      || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
      || (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
      || (!WIDE && !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18))))
  begin : g_unsupported
    $error("DP16KD model: unsupported setting");
  end

  // PINS
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;
  logic [17:0] read_a = '0, read_b = '0, read_wide = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_wide : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

  // ARRAY
  // 2048 bytes of 9 bits. An 18-bit word w is bytes 2w (bits 8:0) and 2w + 1 (bits 17:9), a
  // 36-bit word w is bytes 4w to 4w + 3, and each INITVAL holds sixteen 18-bit words in 20-bit fields.
  logic [8:0] storage [0:2047];

  localparam bit [20479:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  initial
    for (int word = 0; word < 1024; word++) begin
      storage[2 * word]     = INITIAL[20 * word +: 9];
      storage[2 * word + 1] = INITIAL[20 * word + 9 +: 9];
    end

  // First byte of a word and the bytes it spans
  function automatic int first_byte(input int width, input logic [13:0] address);
    return width == 36 ? {address[13:5], 2'b00} : width == 18 ? {address[13:4], 1'b0} : int'(address[13:3]);
  endfunction

  function automatic int byte_count(input int width);
    return width / 9;
  endfunction

  // Byte enables: ADA[3:0] for 36 bits, AD[1:0] for 18 bits, none for 9 bits
  function automatic logic [3:0] byte_enables(input int width, input logic [13:0] address);
    return width == 36 ? address[3:0] : width == 18 ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  // PORT A
  // RSTA and RSTB clear the outputs at the clock edge. The mapping ties them low.
  always @(posedge CLKA)
    if (CEA && select_a) begin
      if (RSTA)
        read_a <= '0;
      else if (!WIDE && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
        for (int index = 0; index < byte_count(DATA_WIDTH_A); index++)
          read_a[9 * index +: 9] <= storage[first_byte(DATA_WIDTH_A, address_a) + index];
      else if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
        for (int index = 0; index < byte_count(DATA_WIDTH_A); index++)
          read_a[9 * index +: 9] <= byte_enables(DATA_WIDTH_A, address_a)[index]
                                    ? data_a[9 * index +: 9]
                                    : storage[first_byte(DATA_WIDTH_A, address_a) + index];
      if (WEA)
        for (int index = 0; index < byte_count(DATA_WIDTH_A); index++)
          if (byte_enables(DATA_WIDTH_A, address_a)[index])
            storage[first_byte(DATA_WIDTH_A, address_a) + index]
              <= index < 2 ? data_a[9 * index +: 9] : data_b[9 * (index - 2) +: 9];
    end

  // PORT B
  always @(posedge CLKB)
    if (CEB && select_b) begin
      if (RSTB) begin
        read_b    <= '0;
        read_wide <= '0;
      end else if (WIDE) begin
        read_wide <= {storage[first_byte(36, address_b) + 1], storage[first_byte(36, address_b)]};
        read_b    <= {storage[first_byte(36, address_b) + 3], storage[first_byte(36, address_b) + 2]};
      end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        for (int index = 0; index < byte_count(DATA_WIDTH_B); index++)
          read_b[9 * index +: 9] <= storage[first_byte(DATA_WIDTH_B, address_b) + index];
      else if (WRITEMODE_B == "WRITETHROUGH")
        for (int index = 0; index < byte_count(DATA_WIDTH_B); index++)
          read_b[9 * index +: 9] <= byte_enables(DATA_WIDTH_B, address_b)[index]
                                    ? data_b[9 * index +: 9]
                                    : storage[first_byte(DATA_WIDTH_B, address_b) + index];
      if (WEB && !WIDE)
        for (int index = 0; index < byte_count(DATA_WIDTH_B); index++)
          if (byte_enables(DATA_WIDTH_B, address_b)[index])
            storage[first_byte(DATA_WIDTH_B, address_b) + index] <= data_b[9 * index +: 9];
    end

endmodule

// TRELLIS_IO with the pad driven from I while T is low, as the BB cell of the testbench
// models. The Yosys model tests T against Z, which Verilator cannot build.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else begin : g_output
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule
