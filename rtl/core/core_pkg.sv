// Geometry and SDRAM map shared by the core units.
package core_pkg;

  localparam int TILES = 4;

  // LEVEL GEOMETRY
  function automatic logic [10:0] level_width(input logic [1:0] level);
    return 11'd1280 >> level;
  endfunction

  function automatic logic [8:0] level_stripe(input logic [1:0] level);
    return 9'd320 >> level;
  endfunction

  // SDRAM MAP
  function automatic logic [23:0] level_offset(input logic [1:0] level);
    case (level)
      2'd0:    return 24'h000000;
      2'd1:    return 24'h064000;
      default: return 24'h07D000;
    endcase
  endfunction

  function automatic logic [11:0] row_pitch(input logic [1:0] level);
    return 12'd512 >> level;
  endfunction

  function automatic logic [23:0] pyramid_base(input logic [1:0] buffer);
    case (buffer)
      2'd0:    return 24'h000000;
      2'd1:    return 24'h090000;
      default: return 24'h120000;
    endcase
  endfunction

  function automatic logic [23:0] flow_base(input logic buffer);
    return buffer ? 24'h240000 : 24'h1B0000;
  endfunction

  // Frame number mod 3, the pyramid buffer of a frame
  function automatic logic [1:0] frame_mod3(input logic [15:0] frame);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++)
      sum = sum + 5'(frame[2*i +: 2]);     // 4 is 1 mod 3
    return 2'(sum % 5'd3);
  endfunction

  // Row address inside a level, pitch 512 >> level
  function automatic logic [23:0] row_address(input logic [1:0] level, input logic [9:0] row);
    return 24'({row, 9'd0} >> level);
  endfunction

endpackage
