`timescale 1ps/1ps

// Behavioral x32 SDR SDRAM that checks the controller against the timing table of the part.
module sdram_model #(
  parameter int ROW_BITS       = 11,      // rows held in the model, from 2^13
  parameter int POWERUP_CYCLES = 26667,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_LIMIT  = 1040,    // tREFI
  parameter int CAS_LATENCY    = 3,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 6,
  parameter int T_RC           = 8,
  parameter int T_RFC          = 10,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int T_RRD          = 2,
  parameter int T_AC_PS        = 5400,
  parameter int T_OH_PS        = 2500,
  parameter bit STOP_ON_ERROR  = 1'b1
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq,
  output logic [31:0] error_count,
  output logic [31:0] last_error
);

  localparam int BURST    = 8;
  localparam int NEVER    = -1000000;
  localparam int WORDS    = 1 << (ROW_BITS + 11);
  localparam int SCHEDULE = 16;

  // CHECKS
  localparam int CHECK_NONE        = 0;
  localparam int CHECK_POWER_UP    = 1;
  localparam int CHECK_INIT_ORDER  = 2;
  localparam int CHECK_MODE        = 3;
  localparam int CHECK_TRCD        = 4;
  localparam int CHECK_TRP         = 5;
  localparam int CHECK_TRAS        = 6;
  localparam int CHECK_TRC         = 7;
  localparam int CHECK_TRFC        = 8;
  localparam int CHECK_TWR         = 9;
  localparam int CHECK_TMRD        = 10;
  localparam int CHECK_TRRD        = 11;
  localparam int CHECK_REFRESH     = 12;
  localparam int CHECK_BANK_STATE  = 13;
  localparam int CHECK_BURST       = 14;
  localparam int CHECK_BUS         = 15;
  localparam int CHECK_ADDRESS     = 16;
  localparam int CHECK_COMMAND     = 17;

  function automatic string check_name(input int check);
    case (check)
      CHECK_POWER_UP:   return "power-up wait";
      CHECK_INIT_ORDER: return "initialization order";
      CHECK_MODE:       return "mode register";
      CHECK_TRCD:       return "tRCD";
      CHECK_TRP:        return "tRP";
      CHECK_TRAS:       return "tRAS";
      CHECK_TRC:        return "tRC";
      CHECK_TRFC:       return "tRFC";
      CHECK_TWR:        return "tWR";
      CHECK_TMRD:       return "tMRD";
      CHECK_TRRD:       return "tRRD";
      CHECK_REFRESH:    return "refresh interval";
      CHECK_BANK_STATE: return "bank state";
      CHECK_BURST:      return "burst";
      CHECK_BUS:        return "data bus";
      CHECK_ADDRESS:    return "address";
      CHECK_COMMAND:    return "command";
      default:          return "none";
    endcase
  endfunction

  initial begin
    error_count = 0;
    last_error  = CHECK_NONE;
  end

  int cycle = 0;
  int hits [32];   // violations per check, for the self-test

  initial
    for (int check = 0; check < 32; check++)
      hits[check] = 0;

  task automatic violation(input int check, input string detail);
    error_count = error_count + 1;
    last_error  = check;
    hits[check] = hits[check] + 1;
    $display("sdram_model: %s violated at cycle %0d (%0t): %s", check_name(check), cycle, $time, detail);
    if (STOP_ON_ERROR)
      $fatal(1, "sdram_model: stopping on the first violation");
  endtask

  // STATE
  localparam int PHASE_POWER_UP    = 0;   // waiting out the power-up time
  localparam int PHASE_PRECHARGED  = 1;   // PRECHARGE ALL seen, refreshing
  localparam int PHASE_REFRESHED   = 2;   // enough refreshes, mode register next
  localparam int PHASE_READY       = 3;

  logic [31:0] storage [0:WORDS-1];

  int       phase = PHASE_POWER_UP;
  int       power_up_count = 0;
  int       init_refreshes = 0;
  bit       cke_previous = 1'b0;
  bit       bank_open [4];
  int       bank_row [4];
  int       last_activate [4];
  int       last_precharge [4];
  int       last_read [4];
  int       last_write_data [4];
  int       last_activate_any = NEVER;
  int       last_refresh = NEVER;
  int       refresh_mark = NEVER;   // last AUTO REFRESH, or the last report of a missing one
  int       last_mode = NEVER;
  int       last_column = NEVER;
  int       last_read_any = NEVER;

  // write burst in progress
  bit       write_active = 1'b0;
  int       write_start;
  int       write_base;

  // read words by the edge they are due at, and the word for the next edge
  logic [31:0] next_data  = '0;
  logic [3:0]  next_lanes = '0;
  bit       due_valid [SCHEDULE];
  int       due_address [SCHEDULE];
  logic [3:0] mask_history [SCHEDULE];

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank]       = 1'b0;
      bank_row[bank]        = 0;
      last_activate[bank]   = NEVER;
      last_precharge[bank]  = NEVER;
      last_read[bank]       = NEVER;
      last_write_data[bank] = NEVER;
    end
    for (int slot = 0; slot < SCHEDULE; slot++) begin
      due_valid[slot]    = 1'b0;
      due_address[slot]  = 0;
      mask_history[slot] = 4'h0;
    end
  end

  function automatic int word_address(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  task automatic forget_contents();
    for (int index = 0; index < WORDS; index++)
      storage[index] = 32'hxxxxxxxx;
  endtask

  // checks shared by every command except NOP
  task automatic check_gaps(input string command);
    if (cycle - last_refresh < T_RFC)
      violation(CHECK_TRFC, $sformatf("%s %0d cycles after AUTO REFRESH", command, cycle - last_refresh));
    if (cycle - last_mode < T_MRD)
      violation(CHECK_TMRD, $sformatf("%s %0d cycles after LOAD MODE REGISTER", command, cycle - last_mode));
  endtask

  task automatic close_bank(input int bank, input string command);
    if (!bank_open[bank])
      return;
    if (cycle - last_activate[bank] < T_RAS)
      violation(CHECK_TRAS, $sformatf("%s of bank %0d %0d cycles after ACTIVE", command, bank,
                                      cycle - last_activate[bank]));
    if (cycle - last_read[bank] < BURST)
      violation(CHECK_BURST, $sformatf("%s of bank %0d cuts the read burst %0d cycles after READ",
                                       command, bank, cycle - last_read[bank]));
    if (cycle - last_write_data[bank] < T_WR)
      violation(CHECK_TWR, $sformatf("%s of bank %0d %0d cycles after the last write data", command,
                                     bank, cycle - last_write_data[bank]));
    bank_open[bank]      = 1'b0;
    last_precharge[bank] = cycle;
  endtask

  // COMMANDS
  always @(posedge clk) begin
    logic [3:0] command;
    int         bank, column, row;

    cycle = cycle + 1;
    mask_history[cycle % SCHEDULE] = dqm;

    // CKE low drops the contents and calls for a new power-up sequence.
    if (cke !== 1'b1) begin
      if (cke_previous) begin
        phase        = PHASE_POWER_UP;
        write_active = 1'b0;
        for (int bank_index = 0; bank_index < 4; bank_index++)
          bank_open[bank_index] = 1'b0;
        forget_contents();
      end
      power_up_count = 0;
      cke_previous   = 1'b0;
    end else begin
      cke_previous = 1'b1;
      command = {cs_n, ras_n, cas_n, we_n};
      bank    = ba;
      row     = a;
      column  = a[8:0];

      // write data of a burst in progress, the command edge included
      if (write_active && cycle - write_start >= BURST)
        write_active = 1'b0;

      if ($isunknown(cs_n) || (!cs_n && $isunknown({ras_n, cas_n, we_n}))) begin
        violation(CHECK_COMMAND, "command pins unknown");
      end else if (cs_n || command == 4'b0111) begin
        if (phase == PHASE_POWER_UP)
          power_up_count = power_up_count + 1;
      end else if (phase == PHASE_POWER_UP && power_up_count < POWERUP_CYCLES) begin
        violation(CHECK_POWER_UP, $sformatf("command %b after %0d of %0d cycles", command,
                                            power_up_count, POWERUP_CYCLES));
      end else begin
        case (command)
          4'b0011: begin  // ACTIVE
            check_gaps("ACTIVE");
            if (phase != PHASE_READY)
              violation(CHECK_INIT_ORDER, "ACTIVE before the mode register is loaded");
            if (bank_open[bank])
              violation(CHECK_BANK_STATE, $sformatf("ACTIVE to open bank %0d", bank));
            if (cycle - last_precharge[bank] < T_RP)
              violation(CHECK_TRP, $sformatf("ACTIVE to bank %0d %0d cycles after PRECHARGE", bank,
                                             cycle - last_precharge[bank]));
            if (cycle - last_activate[bank] < T_RC)
              violation(CHECK_TRC, $sformatf("ACTIVE to bank %0d %0d cycles after ACTIVE", bank,
                                             cycle - last_activate[bank]));
            if (cycle - last_activate_any < T_RRD)
              violation(CHECK_TRRD, $sformatf("ACTIVE %0d cycles after ACTIVE to another bank",
                                              cycle - last_activate_any));
            if (row >= (1 << ROW_BITS))
              violation(CHECK_ADDRESS, $sformatf("row %0d is outside the %0d rows of the model", row,
                                                 1 << ROW_BITS));
            bank_open[bank]     = 1'b1;
            bank_row[bank]      = row % (1 << ROW_BITS);
            last_activate[bank] = cycle;
            last_activate_any   = cycle;
          end

          4'b0101, 4'b0100: begin  // READ, WRITE
            check_gaps(we_n ? "READ" : "WRITE");
            if (phase != PHASE_READY)
              violation(CHECK_INIT_ORDER, "column command before the mode register is loaded");
            if (!bank_open[bank])
              violation(CHECK_BANK_STATE, $sformatf("column command to closed bank %0d", bank));
            if (cycle - last_activate[bank] < T_RCD)
              violation(CHECK_TRCD, $sformatf("column command to bank %0d %0d cycles after ACTIVE",
                                              bank, cycle - last_activate[bank]));
            if (a[10])
              violation(CHECK_COMMAND, "auto precharge is not supported by the model");
            if (cycle - last_column < BURST)
              violation(CHECK_BURST, $sformatf("column command %0d cycles after the last one",
                                               cycle - last_column));
            last_column = cycle;
            if (we_n) begin
              last_read[bank] = cycle;
              last_read_any   = cycle;
              for (int word = 0; word < BURST; word++) begin
                int slot;
                slot = (cycle + CAS_LATENCY + word) % SCHEDULE;
                due_valid[slot]   = 1'b1;
                due_address[slot] = word_address(bank, bank_row[bank],
                                                 (column & ~7) | ((column + word) & 7));
              end
            end else begin
              if (cycle - last_read_any < CAS_LATENCY + BURST + 1)
                violation(CHECK_BUS, $sformatf("WRITE %0d cycles after READ drives into the read data",
                                               cycle - last_read_any));
              write_active          = 1'b1;
              write_start           = cycle;
              write_base            = word_address(bank, bank_row[bank], column);
              last_write_data[bank] = cycle + BURST - 1;
            end
          end

          4'b0010: begin  // PRECHARGE
            check_gaps("PRECHARGE");
            if (a[10]) begin
              for (int bank_index = 0; bank_index < 4; bank_index++) begin
                close_bank(bank_index, "PRECHARGE ALL");
                last_precharge[bank_index] = cycle;
              end
              if (phase == PHASE_POWER_UP)
                phase = PHASE_PRECHARGED;
            end else begin
              if (phase == PHASE_POWER_UP)
                violation(CHECK_INIT_ORDER, "the first command after power-up must be PRECHARGE ALL");
              close_bank(bank, "PRECHARGE");
              last_precharge[bank] = cycle;
            end
          end

          4'b0001: begin  // AUTO REFRESH
            check_gaps("AUTO REFRESH");
            if (phase == PHASE_POWER_UP)
              violation(CHECK_INIT_ORDER, "AUTO REFRESH before PRECHARGE ALL");
            for (int bank_index = 0; bank_index < 4; bank_index++) begin
              if (bank_open[bank_index])
                violation(CHECK_BANK_STATE, $sformatf("AUTO REFRESH with bank %0d open", bank_index));
              if (cycle - last_precharge[bank_index] < T_RP)
                violation(CHECK_TRP, $sformatf("AUTO REFRESH %0d cycles after PRECHARGE of bank %0d",
                                               cycle - last_precharge[bank_index], bank_index));
            end
            last_refresh = cycle;
            refresh_mark = cycle;
            if (phase == PHASE_PRECHARGED) begin
              init_refreshes = init_refreshes + 1;
              if (init_refreshes >= INIT_REFRESHES)
                phase = PHASE_REFRESHED;
            end
          end

          4'b0000: begin  // LOAD MODE REGISTER
            check_gaps("LOAD MODE REGISTER");
            if (phase == PHASE_POWER_UP || phase == PHASE_PRECHARGED)
              violation(CHECK_INIT_ORDER, $sformatf("LOAD MODE REGISTER after %0d of %0d refreshes",
                                                    init_refreshes, INIT_REFRESHES));
            for (int bank_index = 0; bank_index < 4; bank_index++)
              if (bank_open[bank_index])
                violation(CHECK_BANK_STATE, "LOAD MODE REGISTER with a bank open");
            if (ba != 2'b00 || a != 13'h033)
              violation(CHECK_MODE, $sformatf("mode %h, bank %0d; the model supports CL3, BL8, sequential",
                                              a, ba));
            last_mode = cycle;
            phase     = PHASE_READY;
          end

          default:
            violation(CHECK_COMMAND, $sformatf("command %b is not used by the controller", command));
        endcase
      end

      if (phase != PHASE_PRECHARGED && phase != PHASE_REFRESHED)
        init_refreshes = 0;

      if (write_active) begin
        int word, address;
        word    = cycle - write_start;
        address = (write_base & ~7) | ((write_base + word) & 7);
        for (int lane = 0; lane < 4; lane++) begin
          if (!dqm[lane]) begin
            if ($isunknown(dq[8*lane +: 8]))
              violation(CHECK_BUS, $sformatf("write data lane %0d unknown", lane));
            storage[address][8*lane +: 8] = dq[8*lane +: 8];
          end
        end
      end

      if (phase == PHASE_READY && refresh_mark != NEVER && cycle - refresh_mark > REFRESH_LIMIT) begin
        violation(CHECK_REFRESH, $sformatf("no AUTO REFRESH for %0d cycles", cycle - refresh_mark));
        refresh_mark = cycle;
      end
    end

    // word due at the next edge
    next_lanes = 4'h0;
    if (due_valid[(cycle + 1) % SCHEDULE]) begin
      next_data  = storage[due_address[(cycle + 1) % SCHEDULE]];
      next_lanes = ~mask_history[(cycle - 1) % SCHEDULE];
      due_valid[(cycle + 1) % SCHEDULE] = 1'b0;
    end
  end

  // READ DATA
  // The word due at an edge is driven from tAC after the edge before it, and the
  // previous word is held until tOH. In between the lanes carry the inverted word,
  // so a capture outside the window reads wrong data in any simulator.
  logic [31:0] drive_data  = '0;
  logic [3:0]  drive_lanes = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = drive_lanes[lane] ? drive_data[8*lane +: 8] : 8'hzz;
  end

  always @(posedge clk) begin
    #(T_OH_PS);
    drive_data  = ~next_data;
    drive_lanes = next_lanes;
    #(T_AC_PS - T_OH_PS);
    drive_data  = next_data;
  end

endmodule
