// SDRAM controller for one x32 SDR part, running BL8 bursts with one burst of lookahead.
module sdram_ctrl #(
  parameter int PORT_WIDTH       = 3,
  parameter int TAG_WIDTH        = 6,
  parameter int POWERUP_CYCLES   = 26667,
  parameter int REFRESH_INTERVAL = 1000,
  parameter int INIT_REFRESHES   = 8,
  parameter int READ_LATENCY     = 10,  // decision to read word at sdram_dq_in
  parameter int CAS_LATENCY      = 3,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_RFC            = 10,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int T_RRD            = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  output logic                  init_done,

  // BURST REQUESTS
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  input  logic [PORT_WIDTH-1:0] req_port,
  input  logic [23:0]           req_address,
  input  logic [9:0]            req_length,   // 1 to 512, inside one SDRAM row
  input  logic [TAG_WIDTH-1:0]  req_tag,

  // WRITE DATA
  // A port registers a take and answers it one cycle later with its word and a
  // present flag, both registered.
  output logic                  write_take,
  output logic [PORT_WIDTH-1:0] write_port,
  output logic [TAG_WIDTH-1:0]  write_tag,
  output logic                  write_last,
  input  logic [31:0]           write_data,
  input  logic                  write_present,

  // READ DATA
  output logic                  read_valid,
  output logic [PORT_WIDTH-1:0] read_port,
  output logic [TAG_WIDTH-1:0]  read_tag,
  output logic                  read_last,
  output logic [31:0]           read_data,

  // PAD REGISTERS
  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_addr,
  output logic [3:0]            sdram_dqm,
  output logic [31:0]           sdram_dq_out,
  output logic                  sdram_dq_oe,
  input  logic [31:0]           sdram_dq_in
);

  localparam int BURST = 8;
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL);
  localparam int POWER_UP_BITS = $clog2(POWERUP_CYCLES + 1);

  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;
  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;

  // CAS latency 3, sequential, burst length 8, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h033;

  if (READ_LATENCY < 3) begin : g_latency_check
    $error("sdram_ctrl needs READ_LATENCY of at least 3");
  end

  function automatic logic [3:0] wait_max(input logic [3:0] running, input int cycles);
    logic [3:0] load;
    load = 4'(cycles - 1);
    return (running > load) ? running : load;
  endfunction

  function automatic logic [3:0] count_down(input logic [3:0] running);
    return (running != 0) ? running - 4'd1 : 4'd0;
  endfunction

  // BURST SLOTS
  // The active slot issues column commands. The waiting slot holds the next
  // burst so that its bank can be opened while the active burst runs.
  typedef struct packed {
    logic                  write;
    logic [PORT_WIDTH-1:0] port;
    logic [TAG_WIDTH-1:0]  tag;
    logic [1:0]            bank;
    logic [12:0]           row;
    logic [5:0]            group;
    logic [5:0]            last_group;
    logic [2:0]            first_word;
    logic [2:0]            last_word;
    logic                  first;
  } burst_t;

  burst_t active, waiting, request;
  logic   active_valid, waiting_valid, advance;
  logic [8:0] request_end;

  always_comb begin
    request_end        = req_address[8:0] + 9'(req_length - 10'd1);
    request.write      = req_write;
    request.port       = req_port;
    request.tag        = req_tag;
    request.bank       = req_address[10:9];
    request.row        = req_address[23:11];
    request.group      = req_address[8:3];
    request.last_group = request_end[8:3];
    request.first_word = req_address[2:0];
    request.last_word  = request_end[2:0];
    request.first      = 1'b1;
  end

  assign req_ready = !waiting_valid && !rst;

  wire loading = req_valid && req_ready;

  // BANK STATE
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][3:0]  column_wait;      // tRCD
  logic [3:0][3:0]  precharge_wait;   // tRAS, read burst, write recovery
  logic [3:0][3:0]  activate_wait;    // tRP, tRC, tRFC
  logic [3:0]       column_gap;       // one BL8 burst after the last column command
  logic [3:0]       write_gap;        // read data off the bus before write data
  logic [3:0]       activate_gap;     // tRRD
  logic [3:0]       command_gap;      // tRFC, tMRD

  // INITIALIZATION AND REFRESH
  typedef enum logic [2:0] {
    INIT_POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUNNING
  } init_state_t;

  init_state_t init_state;
  logic [POWER_UP_BITS-1:0] power_up_count;
  logic [3:0]  init_refresh_count;
  logic [REFRESH_BITS-1:0] refresh_count;
  logic        refresh_due;

  wire running = init_state == RUNNING;

  // READINESS
  // Every command is followed by a cycle without one. Each flag below is worked
  // out from the state of one cycle and used in the next, which is then still
  // the same state with every timer one lower, because the cycle between them
  // had no command.
  logic column_ready, active_prepare_ready, waiting_prepare_ready;
  logic refresh_precharge_ready, refresh_ready;
  logic init_precharge_ready, init_refresh_ready, init_mode_ready;
  logic active_prepare_activate, waiting_prepare_activate;
  logic bubble;

  // The row comparisons are registered as well. They are one more cycle old,
  // which is covered by the bubble after ACTIVE and by leaving out the cycle
  // after a slot has changed.
  logic [3:0] row_match_active, row_match_waiting;
  logic       active_changed, waiting_changed, refresh_close;
  logic       active_open, active_hit, waiting_open, waiting_hit;
  logic       all_precharge_soon, all_activate_soon, refresh_coming;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      row_match_active[bank]  <= bank_row[bank] == active.row;
      row_match_waiting[bank] <= bank_row[bank] == waiting.row;
    end
  end

  always_comb begin
    active_open  = bank_open[active.bank];
    active_hit   = active_open && row_match_active[active.bank];
    waiting_open = bank_open[waiting.bank];
    waiting_hit  = waiting_open && row_match_waiting[waiting.bank];

    all_precharge_soon = 1'b1;
    all_activate_soon  = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (precharge_wait[bank] > 4'd1) all_precharge_soon = 1'b0;
      if (activate_wait[bank] > 4'd1)  all_activate_soon  = 1'b0;
    end

    refresh_coming = refresh_due || refresh_close;
  end

  wire gap_soon = command_gap <= 4'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_changed           <= 1'b1;
      waiting_changed          <= 1'b1;
      refresh_close            <= 1'b0;
      column_ready             <= 1'b0;
      active_prepare_ready     <= 1'b0;
      waiting_prepare_ready    <= 1'b0;
      active_prepare_activate  <= 1'b0;
      waiting_prepare_activate <= 1'b0;
      refresh_precharge_ready  <= 1'b0;
      refresh_ready            <= 1'b0;
      init_precharge_ready     <= 1'b0;
      init_refresh_ready       <= 1'b0;
      init_mode_ready          <= 1'b0;
    end else begin
      active_changed  <= advance;
      waiting_changed <= loading;
      refresh_close   <= running && refresh_count == REFRESH_BITS'(REFRESH_INTERVAL - 2);
      column_ready <= running && !refresh_coming && gap_soon && active_valid && !active_changed && active_hit
                      && column_wait[active.bank] <= 4'd1 && column_gap <= 4'd1
                      && (!active.write || write_gap <= 4'd1);
      active_prepare_ready <= running && !refresh_coming && gap_soon && active_valid && !active_changed
                              && !active_hit
                              && (active_open ? precharge_wait[active.bank] <= 4'd1
                                              : activate_wait[active.bank] <= 4'd1 && activate_gap <= 4'd1);
      // The bank of the waiting burst is opened only where the command cannot
      // delay the next column command of the active burst.
      waiting_prepare_ready <= running && !refresh_coming && gap_soon && active_valid && waiting_valid
                               && !loading && !waiting_changed && !active_changed
                               && waiting.bank != active.bank && !waiting_hit
                               && (!active_hit || column_gap >= 4'd3)
                               && (waiting_open ? precharge_wait[waiting.bank] <= 4'd1
                                                : activate_wait[waiting.bank] <= 4'd1 && activate_gap <= 4'd1);
      active_prepare_activate  <= !active_open;
      waiting_prepare_activate <= !waiting_open;
      refresh_precharge_ready  <= running && refresh_coming && gap_soon && bank_open != 0 && all_precharge_soon;
      refresh_ready            <= running && refresh_coming && gap_soon && bank_open == 0 && all_activate_soon;
      init_precharge_ready     <= init_state == INIT_PRECHARGE && gap_soon;
      init_refresh_ready       <= init_state == INIT_REFRESH && gap_soon && all_activate_soon;
      init_mode_ready          <= init_state == INIT_MODE && gap_soon;
    end
  end

  // COMMAND DECISION
  logic issue_column, issue_active_prepare, issue_waiting_prepare;
  logic issue_precharge_all, issue_refresh, issue_mode;
  logic issue_activate, issue_precharge;
  logic [1:0]  prepare_bank;
  logic [12:0] prepare_row;
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_addr;
  logic [7:0]  group_mask;

  always_comb begin
    issue_precharge_all   = !bubble && (refresh_precharge_ready || init_precharge_ready);
    issue_refresh         = !bubble && (refresh_ready || init_refresh_ready);
    issue_mode            = !bubble && init_mode_ready;
    issue_column          = !bubble && column_ready;
    issue_active_prepare  = !bubble && active_prepare_ready;
    issue_waiting_prepare = !bubble && waiting_prepare_ready && !active_prepare_ready && !column_ready;

    prepare_bank   = issue_active_prepare ? active.bank : waiting.bank;
    prepare_row    = issue_active_prepare ? active.row : waiting.row;
    issue_activate = (issue_active_prepare && active_prepare_activate)
                     || (issue_waiting_prepare && waiting_prepare_activate);
    issue_precharge = (issue_active_prepare && !active_prepare_activate)
                      || (issue_waiting_prepare && !waiting_prepare_activate);

    command      = COMMAND_NOP;
    command_bank = active.bank;
    command_addr = {4'd0, active.group, 3'd0};
    if (issue_precharge_all) begin
      command      = COMMAND_PRECHARGE;
      command_addr = 13'h0400;
    end else if (issue_refresh) begin
      command = COMMAND_REFRESH;
    end else if (issue_mode) begin
      command      = COMMAND_MODE;
      command_bank = 2'd0;
      command_addr = MODE_REGISTER;
    end else if (issue_column) begin
      command = active.write ? COMMAND_WRITE : COMMAND_READ;
    end else if (issue_activate) begin
      command      = COMMAND_ACTIVE;
      command_bank = prepare_bank;
      command_addr = prepare_row;
    end else if (issue_precharge) begin
      command      = COMMAND_PRECHARGE;
      command_bank = prepare_bank;
      command_addr = 13'd0;
    end

    group_mask = 8'hFF;
    if (active.first)
      group_mask = group_mask & (8'hFF << active.first_word);
    if (active.group == active.last_group)
      group_mask = group_mask & (8'hFF >> (3'd7 - active.last_word));
  end

  assign advance = waiting_valid
                   && (!active_valid || (issue_column && active.group == active.last_group));

  // STATE UPDATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      init_state         <= INIT_POWER_UP;
      power_up_count     <= '0;
      init_refresh_count <= '0;
      init_done          <= 1'b0;
      refresh_count      <= '0;
      refresh_due        <= 1'b0;
      bubble             <= 1'b1;
      active_valid       <= 1'b0;
      waiting_valid      <= 1'b0;
      active             <= '0;
      waiting            <= '0;
      bank_open          <= '0;
      bank_row           <= '0;
      column_wait        <= '0;
      precharge_wait     <= '0;
      activate_wait      <= '0;
      column_gap         <= '0;
      write_gap          <= '0;
      activate_gap       <= '0;
      command_gap        <= '0;
    end else begin
      bubble <= command != COMMAND_NOP;

      // initialization
      case (init_state)
        INIT_POWER_UP: begin
          power_up_count <= power_up_count + 1'b1;
          if (power_up_count == POWER_UP_BITS'(POWERUP_CYCLES))
            init_state <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE:
          if (issue_precharge_all)
            init_state <= INIT_REFRESH;
        INIT_REFRESH:
          if (issue_refresh) begin
            init_refresh_count <= init_refresh_count + 4'd1;
            if (init_refresh_count == 4'(INIT_REFRESHES - 1))
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (issue_mode) begin
            init_state <= RUNNING;
            init_done  <= 1'b1;
          end
        default: ;
      endcase

      // refresh timer
      if (running) begin
        if (refresh_count == REFRESH_BITS'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
        end
        if (issue_refresh)
          refresh_due <= 1'b0;
      end

      // timers
      column_gap   <= count_down(column_gap);
      write_gap    <= count_down(write_gap);
      activate_gap <= count_down(activate_gap);
      command_gap  <= count_down(command_gap);
      for (int bank = 0; bank < 4; bank++) begin
        column_wait[bank]    <= count_down(column_wait[bank]);
        precharge_wait[bank] <= count_down(precharge_wait[bank]);
        activate_wait[bank]  <= count_down(activate_wait[bank]);
      end

      if (issue_refresh) begin
        command_gap <= 4'(T_RFC - 1);
        for (int bank = 0; bank < 4; bank++)
          activate_wait[bank] <= wait_max(count_down(activate_wait[bank]), T_RFC);
      end

      if (issue_mode)
        command_gap <= 4'(T_MRD - 1);

      if (issue_precharge_all) begin
        bank_open <= '0;
        for (int bank = 0; bank < 4; bank++)
          activate_wait[bank] <= wait_max(count_down(activate_wait[bank]), T_RP);
      end

      if (issue_precharge) begin
        bank_open[prepare_bank]     <= 1'b0;
        activate_wait[prepare_bank] <= wait_max(count_down(activate_wait[prepare_bank]), T_RP);
      end

      // A bank is only opened after its precharge wait has run out, so ACTIVE can
      // load its timers without comparing.
      if (issue_activate) begin
        bank_open[prepare_bank]      <= 1'b1;
        bank_row[prepare_bank]       <= prepare_row;
        column_wait[prepare_bank]    <= 4'(T_RCD - 1);
        precharge_wait[prepare_bank] <= 4'(T_RAS - 1);
        activate_wait[prepare_bank]  <= 4'(T_RC - 1);
        activate_gap                 <= 4'(T_RRD - 1);
      end

      if (issue_column) begin
        column_gap <= 4'(BURST - 1);
        if (active.write) begin
          precharge_wait[active.bank] <= wait_max(count_down(precharge_wait[active.bank]),
                                                  BURST - 1 + T_WR);
        end else begin
          precharge_wait[active.bank] <= wait_max(count_down(precharge_wait[active.bank]), BURST);
          write_gap <= 4'(BURST + CAS_LATENCY);
        end
      end

      // burst slots
      if (issue_column) begin
        active.group <= active.group + 6'd1;
        active.first <= 1'b0;
        if (active.group == active.last_group)
          active_valid <= 1'b0;
      end

      if (advance) begin
        active        <= waiting;
        active_valid  <= 1'b1;
        waiting_valid <= 1'b0;
      end

      if (loading) begin
        waiting       <= request;
        waiting_valid <= 1'b1;
      end
    end
  end

  // WORD SEQUENCER
  // A column command starts eight word slots, one per cycle, from the next cycle
  // on. The masks shift, so every slot signal comes straight from a register.
  logic                  sequence_write;
  logic [7:0]            sequence_mask;   // words of the burst, first slot in bit 0
  logic [7:0]            sequence_last;   // last word of the burst, one-hot
  logic [7:0]            sequence_slots;  // remaining slots of the group
  logic [PORT_WIDTH-1:0] sequence_port;
  logic [TAG_WIDTH-1:0]  sequence_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sequence_write  <= 1'b0;
      sequence_mask   <= '0;
      sequence_last   <= '0;
      sequence_slots  <= '0;
      sequence_port   <= '0;
      sequence_tag    <= '0;
    end else if (issue_column) begin
      sequence_write  <= active.write;
      sequence_mask   <= group_mask;
      sequence_last   <= (active.group == active.last_group) ? (8'd1 << active.last_word) : 8'd0;
      sequence_slots  <= 8'hFF;
      sequence_port   <= active.port;
      sequence_tag    <= active.tag;
    end else begin
      sequence_mask  <= sequence_mask >> 1;
      sequence_last  <= sequence_last >> 1;
      sequence_slots <= sequence_slots >> 1;
    end
  end

  wire sequence_active = sequence_slots[0];

  wire word_slot = sequence_mask[0];
  wire word_last = sequence_last[0];

  assign write_take = word_slot && sequence_write;
  assign write_port = sequence_port;
  assign write_tag  = sequence_tag;
  assign write_last = word_last;

  // COMMAND AND DATA OUTPUT
  // A port registers the take and then its answer, so write data reaches the
  // pad registers three cycles after its slot. Commands pass four register
  // stages to stay aligned with it.
  logic [2:0][3:0]  command_delay;
  logic [2:0][1:0]  bank_delay;
  logic [2:0][12:0] addr_delay;
  logic [1:0]       write_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_delay <= {3{COMMAND_INHIBIT}};
      bank_delay    <= '0;
      addr_delay    <= '0;
      write_window  <= '0;
      sdram_cke     <= 1'b0;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= COMMAND_INHIBIT;
      sdram_ba      <= '0;
      sdram_addr    <= '0;
      sdram_dqm     <= '0;
      sdram_dq_out  <= '0;
      sdram_dq_oe   <= 1'b0;
    end else begin
      command_delay <= {command_delay[1:0], command};
      bank_delay    <= {bank_delay[1:0], command_bank};
      addr_delay    <= {addr_delay[1:0], command_addr};
      write_window  <= {write_window[0], sequence_active && sequence_write};
      sdram_cke     <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_delay[2];
      sdram_ba      <= bank_delay[2];
      sdram_addr    <= addr_delay[2];
      sdram_dq_out  <= write_data;
      sdram_dq_oe   <= write_window[1];
      sdram_dqm     <= {4{write_window[1] && !write_present}};
    end
  end

  // READ RETURN
  typedef struct packed {
    logic                  valid;
    logic                  last;
    logic [PORT_WIDTH-1:0] port;
    logic [TAG_WIDTH-1:0]  tag;
  } read_word_t;

  read_word_t                         read_slot;
  read_word_t [READ_LATENCY-2:0]      read_pipe;

  assign read_slot = '{valid: word_slot && !sequence_write, last: word_last,
                       port: sequence_port, tag: sequence_tag};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe  <= '0;
      read_valid <= 1'b0;
      read_last  <= 1'b0;
      read_port  <= '0;
      read_tag   <= '0;
    end else begin
      read_pipe  <= {read_pipe[READ_LATENCY-3:0], read_slot};
      read_valid <= read_pipe[READ_LATENCY-2].valid;
      read_last  <= read_pipe[READ_LATENCY-2].last;
      read_port  <= read_pipe[READ_LATENCY-2].port;
      read_tag   <= read_pipe[READ_LATENCY-2].tag;
    end
  end

  always_ff @(posedge clk)
    read_data <= sdram_dq_in;

endmodule
