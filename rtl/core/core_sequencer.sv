// Search sequencer: frame marks, the three level passes, aborts and search statistics.
module core_sequencer #(
  parameter int RESET_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst,

  // EVENTS
  input  logic        trigger_valid,
  input  logic [15:0] trigger_frame,
  input  logic [1:0]  trigger_current,     // pyramid buffers of the trigger's frame and the one before
  input  logic [1:0]  trigger_reference,
  input  logic        mem_reset,
  input  logic        capture_aborted,
  input  logic        camera_lost,
  input  logic        flow_overrun,

  // CONFIGURATION
  input  logic        control_enable,
  input  logic        control_temporal,
  input  logic [12:0] texture_threshold,

  // PASS CONTROL
  input  logic        ports_ready,
  input  logic        pass_idle,
  output logic        search_reset,
  output logic        level_start,
  output logic [1:0]  level,
  output logic        temporal_use,
  output logic [12:0] threshold,
  output logic [1:0]  current_buffer,
  output logic [1:0]  reference_buffer,
  output logic        flow_buffer,
  output logic        temporal_buffer,
  output logic [15:0] frame,

  // STATUS
  output logic        search_busy,         // registered, for the crossing to ctrl
  output logic        search_active,       // the same a cycle earlier, core domain only
  output logic        search_aborted,
  output logic [31:0] cycles_l2,
  output logic [31:0] cycles_l1,
  output logic [31:0] cycles_l0,
  output logic        reference_valid,
  output logic        flow_complete
);

  typedef enum logic [2:0] {WAIT_PORTS, IDLE, START, RUN, ABORT} state_t;

  state_t      state;
  logic        prepare;                 // first cycle in START, while core_top registers the geometry
  logic        pending;
  logic        flow_failed;             // the running search gave up its flow
  logic [4:0]  reset_count;
  logic [3:0]  mask_count;
  logic [2:0]  settle;
  logic [31:0] level_cycles;

  // EVENTS OF THIS CYCLE
  // The mem reset flag is never masked. Its synchronizer is reset by the core reset only, so
  // our own search reset does not raise it.
  logic mem_seen, running, pass_end, complete, flow_whole, abort, go, ports_free, launch;

  assign mem_seen   = mem_reset;
  assign running    = state == START || state == RUN;
  assign pass_end   = state == RUN && settle == '0 && pass_idle;
  assign complete   = pass_end && level == 2'd0;
  assign flow_whole = !flow_failed && !flow_overrun;
  assign abort      = running && !complete
                   && (trigger_valid || mem_seen || (flow_overrun && level != 2'd0));
  assign go         = trigger_valid && reference_valid && control_enable && !mem_seen;
  assign ports_free = state == WAIT_PORTS && ports_ready && mask_count == '0;
  assign launch     = ports_free && (go || (pending && !mem_seen));

  // MARKS
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      flow_complete   <= 1'b0;
      flow_failed     <= 1'b0;
    end else begin
      if (capture_aborted || camera_lost || mem_seen)
        reference_valid <= 1'b0;
      else if (trigger_valid)
        reference_valid <= 1'b1;
      if (trigger_valid || mem_seen)
        flow_complete <= 1'b0;
      else if (complete && flow_whole)
        flow_complete <= 1'b1;
      if (trigger_valid || mem_seen)
        flow_failed <= 1'b0;
      else if (running && flow_overrun)
        flow_failed <= 1'b1;
    end
  end

  // FRAME SETUP, TAKEN AT EVERY TRIGGER
  always_ff @(posedge clk) begin
    if (trigger_valid) begin
      frame            <= trigger_frame;
      current_buffer   <= trigger_current;
      reference_buffer <= trigger_reference;
      flow_buffer      <= trigger_frame[0];
      temporal_buffer  <= !trigger_frame[0];
      temporal_use     <= (flow_complete || (complete && flow_whole)) && control_temporal;
      threshold        <= texture_threshold;
    end
  end

  // PASSES
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= WAIT_PORTS;
      prepare        <= 1'b1;
      pending        <= 1'b0;
      level          <= 2'd2;
      level_start    <= 1'b0;
      search_reset   <= 1'b0;
      search_aborted <= 1'b0;
      reset_count    <= '0;
      mask_count     <= 4'd8;
      settle         <= '0;
      level_cycles   <= '0;
    end else begin
      level_start    <= 1'b0;
      search_aborted <= 1'b0;
      if (mask_count != '0 && state == WAIT_PORTS)
        mask_count <= mask_count - 1'b1;
      if (settle != '0)
        settle <= settle - 1'b1;
      prepare      <= state != START;
      level_cycles <= running ? level_cycles + 1'b1 : '0;

      case (state)
        WAIT_PORTS: begin
          // A trigger in the last cycle of the wait starts its search here, because IDLE
          // would never take up the pending flag it sets.
          if (ports_free)
            state <= launch ? START : IDLE;
          if (launch)
            level <= 2'd2;
        end
        IDLE: begin
          if (go) begin
            state <= START;
            level <= 2'd2;
          end
        end
        START: begin
          if (!prepare) begin
            level_start <= 1'b1;
            settle      <= 3'd4;
            state       <= RUN;
          end
        end
        RUN: begin
          if (pass_end) begin
            level_cycles <= '0;
            state        <= START;
            level        <= level - 2'd1;
            if (complete) begin
              state <= go ? START : IDLE;
              level <= 2'd2;
            end
          end
        end
        default: begin
          reset_count <= reset_count - 1'b1;
          if (reset_count == 5'd1) begin
            search_reset <= 1'b0;
            mask_count   <= 4'd8;
            state        <= WAIT_PORTS;
          end
        end
      endcase

      // A trigger ends the search still running, and so do a mem reset and a flow write overrun
      // in level 2 or 1, whose damaged vectors the next level would read as coarse seeds.
      if (abort) begin
        state          <= ABORT;
        level_start    <= 1'b0;
        search_reset   <= 1'b1;
        search_aborted <= 1'b1;
        reset_count    <= 5'(RESET_CYCLES);
      end

      if (abort || ((state == ABORT || (state == WAIT_PORTS && !ports_free)) && trigger_valid))
        pending <= go;
      else if (mem_seen || ports_free)
        pending <= 1'b0;
    end
  end

  // LEVEL CYCLE COUNTS
  // A count is written one cycle after its pass ends or is aborted, from registers, so that the
  // pass-end and abort terms load four registers and not the 96 of the counts. A new search
  // clears the counts, and a clear wins over a count of the same cycle.
  logic        count_clear, count_store;
  logic [1:0]  count_level;
  logic [31:0] count_value;

  always_ff @(posedge clk) begin
    count_clear <= launch || (state == IDLE && go) || (complete && go);
    count_store <= pass_end || abort;
    count_level <= level;
    count_value <= level_cycles;

    if (rst || count_clear) begin
      cycles_l2 <= '0;
      cycles_l1 <= '0;
      cycles_l0 <= '0;
    end else if (count_store) begin
      case (count_level)
        2'd2:    cycles_l2 <= count_value;
        2'd1:    cycles_l1 <= count_value;
        default: cycles_l0 <= count_value;
      endcase
    end
  end

  // Active already holds in the cycle of go. go is an AND of registers that can pulse when
  // a trigger meets the fall of reference valid, so the copy for ctrl is registered.
  assign search_active = running || pending || go;

  always_ff @(posedge clk) begin
    if (rst)
      search_busy <= 1'b0;
    else
      search_busy <= search_active;
  end

endmodule
