`timescale 1ps/1ps

module sdram_board #(
  parameter int PAD_DELAY_PS   = 2750,   // FPGA clock to pad, every output
  parameter int TRACE_DELAY_PS = 500,    // each way
  parameter int SKEW_PS        = 600,    // output to output at the pads
  parameter int INPUT_SETUP_PS = 1575,   // FPGA input register at the pad, clock uncertainty included
  parameter int INPUT_HOLD_PS  = -424,
  parameter int T_IS_PS        = 1500,   // part input setup, commands and write data
  parameter int T_IH_PS        = 800,
  parameter int T_AC_PS        = 5400,
  parameter int T_OH_PS        = 2500
) (
  input  wire        SDRAM_CLK,
  input  wire        SDRAM_CKE,
  input  wire        SDRAM_CS_N,
  input  wire        SDRAM_RAS_N,
  input  wire        SDRAM_CAS_N,
  input  wire        SDRAM_WE_N,
  input  wire [1:0]  SDRAM_BA,
  input  wire [12:0] SDRAM_A,
  input  wire [3:0]  SDRAM_DQM,
  inout  wire [31:0] SDRAM_DQ,
  output int         pin_errors,
  output logic [31:0] model_errors
);
  import top_tb_pkg::*;

  // BOARD CORNER
  // Plusargs override the delays, so that one build runs every corner of the budget.
  function automatic int board_delay(input string name, input int nominal);
    int value = nominal;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  int pad_delay_ps   = board_delay("sdram_pad_delay_ps", PAD_DELAY_PS);
  int trace_delay_ps = board_delay("sdram_trace_delay_ps", TRACE_DELAY_PS);
  int input_setup_ps = board_delay("sdram_input_setup_ps", INPUT_SETUP_PS);
  int input_hold_ps  = board_delay("sdram_input_hold_ps", INPUT_HOLD_PS);
  int toward_part_ps = pad_delay_ps + trace_delay_ps;

  initial
    $display("SDRAM board: pad delay %0d ps, trace %0d ps, input setup %0d ps and hold %0d ps at the pad",
             pad_delay_ps, trace_delay_ps, input_setup_ps, input_hold_ps);

  // PINS AT THE PART
  logic        part_clk;
  logic [23:0] part_command;   // cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm
  logic [31:0] dq_toward_part;
  wire  [31:0] part_dq;

  wire [23:0] fpga_command = {SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N,
                              SDRAM_BA, SDRAM_A, SDRAM_DQM};

  pin_delay #(.WIDTH(1))  clock_path (.delay_ps(toward_part_ps), .in(SDRAM_CLK), .out(part_clk));
  pin_delay #(.WIDTH(24)) command_path (.delay_ps(toward_part_ps), .in(fpga_command), .out(part_command));
  pin_delay #(.WIDTH(32)) data_path (.delay_ps(toward_part_ps), .in(SDRAM_DQ), .out(dq_toward_part));

  wire       part_cke   = part_command[23];
  wire [3:0] part_code  = part_command[22:19];
  wire [1:0] part_ba    = part_command[18:17];
  wire [12:0] part_a    = part_command[16:4];
  wire [3:0] part_dqm   = part_command[3:0];

  sdram_model #(.T_AC_PS(T_AC_PS), .T_OH_PS(T_OH_PS), .STOP_ON_ERROR(1'b0)) part (
    .clk(part_clk), .cke(part_cke), .cs_n(part_code[3]), .ras_n(part_code[2]),
    .cas_n(part_code[1]), .we_n(part_code[0]), .ba(part_ba), .a(part_a), .dqm(part_dqm),
    .dq(part_dq), .error_count(model_errors), .last_error()
  );

  // WRITE DATA TOWARD THE PART
  for (genvar lane = 0; lane < 4; lane++) begin : g_toward_part
    assign part_dq[8*lane +: 8] = part.drive_lanes[lane] ? 8'hzz : dq_toward_part[8*lane +: 8];
  end

  // READ DATA AT THE FPGA PADS
  // The window of each word at the pads is cut by the input register setup and hold,
  // so a capture edge outside the budget reads the inverted word.
  logic [31:0] read_value = '0;
  logic [3:0]  read_lanes;

  pin_delay #(.WIDTH(4)) lane_path (.delay_ps(trace_delay_ps), .in(part.drive_lanes), .out(read_lanes));

  int read_edges = 0;   // edges left in which the part can drive read data

  // Each edge runs its window in a thread of its own, because tAC, a long trace and the
  // setup can reach past the next edge.
  always @(posedge part_clk) begin
    if (part_cke && part_code == 4'b0101)
      read_edges = 16;
    if (read_edges > 0) begin
      read_edges = read_edges - 1;
      fork
        begin
          #(T_OH_PS + trace_delay_ps - input_hold_ps);
          read_value = ~read_value;
          #(T_AC_PS - T_OH_PS + input_setup_ps + input_hold_ps);
          read_value = part_dq;
        end
      join_none
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_toward_fpga
    assign SDRAM_DQ[8*lane +: 8] = read_lanes[lane] ? read_value[8*lane +: 8] : 8'hzz;
  end

  // SETUP AND HOLD AT THE PART
  // The output skew of the budget is charged against both limits.
  localparam realtime SETUP_LIMIT = T_IS_PS + SKEW_PS;
  localparam realtime HOLD_LIMIT  = T_IH_PS + SKEW_PS;

  realtime command_changed = 0, data_changed = 0, last_edge = -1.0e9;
  int      write_edges = 0;        // write data edges still to come
  logic [12:0] open_row [4];       // row opened in each bank
  bit      data_edge = 1'b0;       // the last edge took write data

  function automatic void pin_error(input string text);
    pin_errors = pin_errors + 1;
    tb_fault("sdram pins", $sformatf("SDRAM pins: %s at %0.3f us", text, $realtime / 1.0e6));
  endfunction

  initial pin_errors = 0;

  always @(part_command) begin
    if (part_cke && $realtime - last_edge < HOLD_LIMIT)
      pin_error($sformatf("command pins changed %0.2f ns after SDRAM_CLK", ($realtime - last_edge) / 1000.0));
    command_changed = $realtime;
  end

  always @(dq_toward_part) begin
    if (data_edge && $realtime - last_edge < HOLD_LIMIT)
      pin_error($sformatf("write data changed %0.2f ns after SDRAM_CLK", ($realtime - last_edge) / 1000.0));
    data_changed = $realtime;
  end

  always @(posedge part_clk) begin
    if (part_cke && $realtime - command_changed < SETUP_LIMIT)
      pin_error($sformatf("command pins changed %0.2f ns before SDRAM_CLK",
                          ($realtime - command_changed) / 1000.0));

    if (part_cke && part_code == 4'b0100)
      write_edges = 8;
    data_edge = write_edges > 0;
    if (data_edge) begin
      write_edges = write_edges - 1;
      if ($realtime - data_changed < SETUP_LIMIT)
        pin_error($sformatf("write data changed %0.2f ns before SDRAM_CLK",
                            ($realtime - data_changed) / 1000.0));
    end
    last_edge = $realtime;

    // bandwidth is taken from the column commands, and a write's word address from its row
    if (part_cke && part_code == 4'b0011)
      open_row[part_ba] = part_a;
    if (part_cke && (part_code == 4'b0101 || part_code == 4'b0100))
      tb_sdram_command($time, part_code == 4'b0100, int'({open_row[part_ba], part_ba, part_a[8:0]}));
  end

endmodule

// Transport delay of a pin. Every change is queued with its time, so pulses shorter
// than the delay pass unchanged. A plain "<= #delay" is not used, because in this
// simulator it reads its right-hand side only when the delay has passed.
module pin_delay #(
  parameter int WIDTH = 1
) (
  input  int               delay_ps,
  input  wire  [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);
  longint           due [$];
  logic [WIDTH-1:0] value [$];
  event             added;

  initial out = '0;

  always @(in) begin
    due.push_back($time + delay_ps);
    value.push_back(in);
    ->added;
  end

  initial
    forever begin
      if (due.size() == 0)
        @(added);
      #(due[0] - $time);
      out = value.pop_front();
      void'(due.pop_front());
    end
endmodule
