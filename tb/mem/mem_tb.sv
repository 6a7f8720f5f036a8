`timescale 1ps/1ps

// Self-checking testbench of mem_top with the SDRAM model on its pins.
module mem_tb;

  parameter int READ_LATENCY   = 10;
  // The pads have no delay here, so the model clock lags mem_clk by the PLL
  // phase plus the pad output and input delays of the board, about 6.25 ns.
  parameter int SDRAM_PHASE_PS = 6250;
  parameter int BANDWIDTH_GROUPS = 60;

  localparam int MEM_HALF_PS  = 3750;
  localparam int CORE_HALF_PS = 5556;
  localparam int CAM_HALF_PS  = 10417;
  localparam int OUT_HALF_PS  = 10416;

  localparam int READERS = 4;
  localparam logic [23:0] FLOW_AREA = 24'h1B0000;
  localparam logic [23:0] AREA_END  = 24'h3FF000;

  // CLOCKS
  logic mem_clk = 1'b0, sdram_clk = 1'b0, core_clk = 1'b0, cam_clk = 1'b0, out_clk = 1'b0;

  always #(MEM_HALF_PS) mem_clk = !mem_clk;
  initial begin
    #(MEM_HALF_PS + SDRAM_PHASE_PS);
    forever begin
      sdram_clk = !sdram_clk;
      #(MEM_HALF_PS);
    end
  end
  initial begin
    #3000;
    forever #(CORE_HALF_PS) core_clk = !core_clk;
  end
  initial begin
    #7000;
    forever #(CAM_HALF_PS) cam_clk = !cam_clk;
  end
  initial begin
    #1300;
    forever #(OUT_HALF_PS) out_clk = !out_clk;
  end

  // RESETS
  logic mem_rst = 1'b1, core_rst = 1'b1, cam_rst = 1'b1, out_rst = 1'b1;

  // DEVICE UNDER TEST
  wire        SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
  wire [1:0]  SDRAM_BA;
  wire [12:0] SDRAM_A;
  wire [3:0]  SDRAM_DQM;
  wire [31:0] SDRAM_DQ;

  logic        sdram_init_done, pyramid_frame_dropped, trigger_lost;
  logic        pyr_valid = 1'b0, pyr_ready;
  logic [1:0]  pyr_tag = '0;
  logic [31:0] pyr_data = '0;
  logic        cam_sdram_ready, cam_mem_reset;
  logic        core_trigger_valid, core_mem_reset, out_trigger_valid;
  logic [15:0] core_trigger_frame, out_trigger_frame;

  // read ports 0 to 3: current, reference, temporal, coarse
  logic [READERS-1:0]       desc_valid = '0, desc_ready;
  logic [READERS-1:0][3:0]  desc_number = '0;
  logic [READERS-1:0][23:0] desc_base = '0;
  logic [READERS-1:0][9:0]  desc_rows = '0, desc_words = '0;
  logic [READERS-1:0][11:0] desc_pitch = '0;
  logic [READERS-1:0]       rd_valid, rd_ready = '0, rd_row_last, rd_last;
  logic [READERS-1:0][31:0] rd_data;
  logic [READERS-1:0][3:0]  rd_number;

  logic        flow_desc_valid = 1'b0, flow_desc_ready;
  logic [3:0]  flow_desc_number = '0;
  logic [23:0] flow_desc_base = '0;
  logic [9:0]  flow_desc_rows = '0, flow_desc_words = '0;
  logic [11:0] flow_desc_pitch = '0;
  logic        flow_wr_valid = 1'b0, flow_wr_ready;
  logic [31:0] flow_wr_data = '0;
  logic [3:0]  flow_wr_number = '0;
  logic        flow_done_valid;
  logic [3:0]  flow_done_number;

  // RESET_N of the cam domain: high until the first cam reset ends
  logic cam_por_rst = 1'b1;

  always @(negedge cam_rst) cam_por_rst = 1'b0;

  mem_top #(.READ_LATENCY(READ_LATENCY)) dut (
    .mem_clk(mem_clk), .mem_rst(mem_rst), .sdram_clk(sdram_clk),
    .cam_clk(cam_clk), .cam_rst(cam_rst), .cam_por_rst(cam_por_rst), .core_clk(core_clk), .core_rst(core_rst),
    .core_port_rst(core_rst), .out_clk(out_clk), .out_rst(out_rst),
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N),
    .SDRAM_RAS_N(SDRAM_RAS_N), .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N),
    .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A), .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ),
    .sdram_init_done(sdram_init_done), .pyramid_frame_dropped(pyramid_frame_dropped), .trigger_lost(trigger_lost),
    .pyr_valid(pyr_valid), .pyr_ready(pyr_ready), .pyr_tag(pyr_tag), .pyr_data(pyr_data),
    .cam_sdram_ready(cam_sdram_ready), .cam_mem_reset(cam_mem_reset),
    .cur_desc_valid(desc_valid[0]), .cur_desc_ready(desc_ready[0]), .cur_desc_number(desc_number[0]),
    .cur_desc_base(desc_base[0]), .cur_desc_rows(desc_rows[0]), .cur_desc_words(desc_words[0]),
    .cur_desc_pitch(desc_pitch[0]), .cur_rd_valid(rd_valid[0]), .cur_rd_ready(rd_ready[0]),
    .cur_rd_data(rd_data[0]), .cur_rd_number(rd_number[0]), .cur_rd_row_last(rd_row_last[0]),
    .cur_rd_last(rd_last[0]),
    .ref_desc_valid(desc_valid[1]), .ref_desc_ready(desc_ready[1]), .ref_desc_number(desc_number[1]),
    .ref_desc_base(desc_base[1]), .ref_desc_rows(desc_rows[1]), .ref_desc_words(desc_words[1]),
    .ref_desc_pitch(desc_pitch[1]), .ref_rd_valid(rd_valid[1]), .ref_rd_ready(rd_ready[1]),
    .ref_rd_data(rd_data[1]), .ref_rd_number(rd_number[1]), .ref_rd_row_last(rd_row_last[1]),
    .ref_rd_last(rd_last[1]),
    .flow_desc_valid(flow_desc_valid), .flow_desc_ready(flow_desc_ready),
    .flow_desc_number(flow_desc_number), .flow_desc_base(flow_desc_base),
    .flow_desc_rows(flow_desc_rows), .flow_desc_words(flow_desc_words),
    .flow_desc_pitch(flow_desc_pitch), .flow_wr_valid(flow_wr_valid), .flow_wr_ready(flow_wr_ready),
    .flow_wr_data(flow_wr_data), .flow_wr_number(flow_wr_number),
    .flow_done_valid(flow_done_valid), .flow_done_number(flow_done_number),
    .tmp_desc_valid(desc_valid[2]), .tmp_desc_ready(desc_ready[2]), .tmp_desc_number(desc_number[2]),
    .tmp_desc_base(desc_base[2]), .tmp_desc_rows(desc_rows[2]), .tmp_desc_words(desc_words[2]),
    .tmp_desc_pitch(desc_pitch[2]), .tmp_rd_valid(rd_valid[2]), .tmp_rd_ready(rd_ready[2]),
    .tmp_rd_data(rd_data[2]), .tmp_rd_number(rd_number[2]), .tmp_rd_row_last(rd_row_last[2]),
    .tmp_rd_last(rd_last[2]),
    .crs_desc_valid(desc_valid[3]), .crs_desc_ready(desc_ready[3]), .crs_desc_number(desc_number[3]),
    .crs_desc_base(desc_base[3]), .crs_desc_rows(desc_rows[3]), .crs_desc_words(desc_words[3]),
    .crs_desc_pitch(desc_pitch[3]), .crs_rd_valid(rd_valid[3]), .crs_rd_ready(rd_ready[3]),
    .crs_rd_data(rd_data[3]), .crs_rd_number(rd_number[3]), .crs_rd_row_last(rd_row_last[3]),
    .crs_rd_last(rd_last[3]),
    .core_trigger_valid(core_trigger_valid), .core_trigger_frame(core_trigger_frame),
    .core_mem_reset(core_mem_reset),
    .out_trigger_valid(out_trigger_valid), .out_trigger_frame(out_trigger_frame)
  );

  logic [31:0] model_errors, model_last_error;

  sdram_model #(.ROW_BITS(11), .STOP_ON_ERROR(1'b0)) model (
    .clk(SDRAM_CLK), .cke(SDRAM_CKE), .cs_n(SDRAM_CS_N), .ras_n(SDRAM_RAS_N),
    .cas_n(SDRAM_CAS_N), .we_n(SDRAM_WE_N), .ba(SDRAM_BA), .a(SDRAM_A), .dqm(SDRAM_DQM),
    .dq(SDRAM_DQ), .error_count(model_errors), .last_error(model_last_error)
  );

  // SHARED STATE
  typedef struct packed {
    logic [3:0]  number;
    logic [23:0] base;
    logic [9:0]  rows;
    logic [9:0]  words;
    logic [11:0] pitch;
    logic        checked;   // data known, compare every word
  } descriptor_t;

  int errors = 0;
  int passed = 0, failed = 0;
  int mem_epoch = 0;        // counts mem resets, SDRAM contents are lost at each
  int core_epoch = 0;       // counts core resets
  bit random_on = 1'b0;     // random traffic on all ports
  bit bandwidth_on = 1'b0;
  bit pyramid_on = 1'b0;
  bit long_reads = 1'b0;    // whole rows, so long bursts are in flight at a reset
  int read_words [READERS];
  int flow_words = 0;
  int cancelled = 0;        // open descriptors cancelled by resets
  int stale_sent = 0;       // words of cancelled write descriptors sent after the reset
  int pyramid_words = 0;
  descriptor_t readable [$];
  int bandwidth_completed [READERS + 1];   // descriptors done per port in the bandwidth run
  int bandwidth_per_group [READERS + 1] = '{4, 1, 4, 4, 4};

  function automatic int groups_done();
    int least;
    least = 1 << 30;
    for (int port = 0; port <= READERS; port++)
      if (bandwidth_completed[port] / bandwidth_per_group[port] < least)
        least = bandwidth_completed[port] / bandwidth_per_group[port];
    return least;
  endfunction

  function automatic logic [31:0] word_value(input logic [23:0] address);
    return {8'd0, address} * 32'h9E3779B1 + 32'h7F4A7C15;
  endfunction

  function automatic logic [31:0] pyramid_value(input logic [23:0] address, input logic [15:0] frame);
    return ({8'd0, address} ^ {frame, 16'd0}) * 32'h85EBCA6B + 32'h1234_5678;
  endfunction

  function automatic logic [23:0] word_address(input descriptor_t descriptor, input int index);
    int row, word;
    row  = index / int'(descriptor.words);
    word = index % int'(descriptor.words);
    return descriptor.base + 24'(row * int'(descriptor.pitch)) + 24'(word);
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic report(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("pass %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // READ CLIENTS
  int reader_ready_percent [READERS];
  bit [READERS-1:0] reader_hold = '0;   // the sequence drives the descriptor itself

  for (genvar port = 0; port < READERS; port++) begin : g_reader
    descriptor_t expected [$];
    descriptor_t pending [$];    // bandwidth work
    int          pending_group [$];
    int          received = 0;
    logic [3:0]  next_number = '0;
    int          seen_epoch = 0;

    // descriptors
    // Inputs change 1 ps after the clock edge and handshakes are sampled at the
    // edge, which keeps the processes free of races in both simulators.
    initial begin
      descriptor_t descriptor;
      int epoch_mem, epoch_core;
      bit accepted;
      forever begin
        @(posedge core_clk);
        #1;
        if (reader_hold[port])
          continue;
        // After a core reset the first new descriptor reuses the number of the
        // oldest cancelled one, so a leaked word of the old burst would be taken.
        if (core_rst) begin
          desc_valid[port] = 1'b0;
          if (expected.size() != 0)
            next_number = expected[0].number;
          continue;
        end
        if (expected.size() >= 4)
          continue;
        if (bandwidth_on && pending.size() != 0 && pending_group[0] <= groups_done() + 1) begin
          descriptor = pending.pop_front();
          void'(pending_group.pop_front());
        end else if (random_on && readable.size() != 0) begin
          descriptor_t area;
          int first_row, first_word;
          area       = readable[$urandom_range(readable.size() - 1)];
          first_row  = $urandom_range(int'(area.rows) - 1);
          first_word = long_reads ? 0 : $urandom_range(int'(area.words) - 1);
          descriptor.base    = area.base + 24'(first_row * int'(area.pitch) + first_word);
          descriptor.rows    = 10'($urandom_range(int'(area.rows) - first_row - 1) + 1);
          descriptor.words   = long_reads ? area.words
                                          : 10'($urandom_range(int'(area.words) - first_word - 1) + 1);
          descriptor.pitch   = area.pitch;
          descriptor.checked = 1'b1;
        end else begin
          continue;
        end
        descriptor.number = next_number;
        next_number       = next_number + 4'd1;
        epoch_mem         = mem_epoch;
        epoch_core        = core_epoch;
        desc_valid[port]  = 1'b1;
        desc_number[port] = descriptor.number;
        desc_base[port]   = descriptor.base;
        desc_rows[port]   = descriptor.rows;
        desc_words[port]  = descriptor.words;
        desc_pitch[port]  = descriptor.pitch;
        do begin
          @(posedge core_clk);
          accepted = desc_valid[port] && desc_ready[port];
        end while (!accepted && epoch_mem == mem_epoch && epoch_core == core_epoch && !core_rst);
        #1;
        desc_valid[port] = 1'b0;
        if (accepted && epoch_mem == mem_epoch && epoch_core == core_epoch)
          expected.push_back(descriptor);
      end
    end

    // data
    always @(posedge core_clk) begin
      rd_ready[port] <= $urandom_range(99) < reader_ready_percent[port];
      if (seen_epoch != mem_epoch + core_epoch) begin
        seen_epoch = mem_epoch + core_epoch;
        cancelled += expected.size();
        expected.delete();
        received = 0;
      end
      if (rd_valid[port] && rd_ready[port]) begin
        read_words[port]++;
        if (expected.size() == 0) begin
          error($sformatf("read port %0d: word with no open descriptor (number %0d)", port,
                          rd_number[port]));
        end else begin
          descriptor_t head;
          int count;
          head  = expected[0];
          count = int'(head.rows) * int'(head.words);
          if (rd_number[port] != head.number)
            error($sformatf("read port %0d: number %0d, expected %0d", port, rd_number[port],
                            head.number));
          if (head.checked && rd_data[port] != word_value(word_address(head, received)))
            error($sformatf("read port %0d: word %0d at %h is %h, expected %h", port, received,
                            word_address(head, received), rd_data[port],
                            word_value(word_address(head, received))));
          if (rd_row_last[port] != (received % int'(head.words) == int'(head.words) - 1))
            error($sformatf("read port %0d: row flag wrong at word %0d", port, received));
          if (rd_last[port] != (received == count - 1))
            error($sformatf("read port %0d: last flag wrong at word %0d", port, received));
          received++;
          if (received == count) begin
            void'(expected.pop_front());
            received = 0;
            if (bandwidth_on)
              bandwidth_completed[port]++;
          end
        end
      end
    end
  end

  // CANCELLATION
  // A reset cancels the open descriptors once the client side sees it.
  logic mem_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_mem_reset && !mem_reset_seen) begin
      mem_epoch++;
      readable.delete();
    end
    mem_reset_seen <= core_mem_reset;
  end

  always @(posedge core_rst)
    core_epoch++;

  // NO TRANSFER IN RESET
  // No port may take a transfer while its own side is in reset, nor once the other
  // side's reset has had six cycles to cross.
  bit [5:0] core_sees_mem = '0, cam_sees_mem = '0;
  int       reset_transfers = 0;

  always @(posedge core_clk) begin
    if ((core_rst || &core_sees_mem)
        && (|(desc_valid & desc_ready) || |(rd_valid & rd_ready) || (flow_desc_valid && flow_desc_ready)
            || (flow_wr_valid && flow_wr_ready))) begin
      reset_transfers++;
      error($sformatf("core-side transfer taken in reset (core_rst %0d, mem_rst %0d)", core_rst, mem_rst));
    end
    core_sees_mem <= {core_sees_mem[4:0], mem_rst};
  end

  always @(posedge cam_clk) begin
    if ((cam_rst || &cam_sees_mem) && pyr_valid && pyr_ready) begin
      reset_transfers++;
      error($sformatf("pyramid entry taken in reset (cam_rst %0d, mem_rst %0d)", cam_rst, mem_rst));
    end
    cam_sees_mem <= {cam_sees_mem[4:0], mem_rst};
  end

  // FLOW WRITE CLIENT
  descriptor_t flow_expected [$];   // accepted, done not yet seen
  descriptor_t flow_stream [$];     // accepted, words not all sent
  descriptor_t flow_pending [$];    // bandwidth work
  int          flow_pending_group [$];
  logic [23:0] flow_next_area = FLOW_AREA;
  logic [3:0]  flow_next_number = '0;
  int          flow_done_count = 0;
  int          flow_stale_words = 0;
  bit          flow_prefill = 1'b0;
  logic [3:0]  flow_cancelled_number = '0;
  bit          flow_send_stale = 1'b0;
  bit          flow_hold = 1'b0;        // the sequence drives the descriptor itself

  function automatic descriptor_t random_write_area();
    descriptor_t descriptor;
    int choice, column, span;
    choice = $urandom_range(5);
    case (choice)
      0: descriptor.words = 10'd20;
      1: descriptor.words = 10'd30;
      2: descriptor.words = 10'd82;
      3: descriptor.words = 10'd120;
      default: descriptor.words = 10'($urandom_range(199) + 1);
    endcase
    descriptor.rows  = 10'($urandom_range(3) + 1);
    descriptor.pitch = ($urandom_range(2) == 0) ? 12'd512 : 12'd256;
    if (descriptor.pitch < 12'(descriptor.words))
      descriptor.pitch = 12'd512;
    column = $urandom_range(511);
    descriptor.base    = flow_next_area + 24'(column);
    descriptor.checked = 1'b1;
    span = column + (int'(descriptor.rows) - 1) * int'(descriptor.pitch) + int'(descriptor.words);
    flow_next_area = flow_next_area + 24'((span + 511) / 512 * 512);
    if (flow_next_area > AREA_END)
      flow_next_area = FLOW_AREA;
    return descriptor;
  endfunction

  initial begin
    descriptor_t descriptor;
    int epoch_mem, epoch_core;
    bit accepted;
    forever begin
      @(posedge core_clk);
      #1;
      if (core_rst || flow_hold) begin
        flow_desc_valid = flow_hold && flow_desc_valid;
        continue;
      end
      if (flow_expected.size() >= 4)
        continue;
      if (bandwidth_on && flow_pending.size() != 0 && flow_pending_group[0] <= groups_done() + 1) begin
        descriptor = flow_pending.pop_front();
        void'(flow_pending_group.pop_front());
      end else if ((random_on && $urandom_range(1) == 0) || flow_prefill) begin
        descriptor = random_write_area();
      end else begin
        continue;
      end
      descriptor.number = flow_next_number;
      flow_next_number  = flow_next_number + 4'd1;
      epoch_mem         = mem_epoch;
      epoch_core        = core_epoch;
      flow_desc_valid   = 1'b1;
      flow_desc_number  = descriptor.number;
      flow_desc_base    = descriptor.base;
      flow_desc_rows    = descriptor.rows;
      flow_desc_words   = descriptor.words;
      flow_desc_pitch   = descriptor.pitch;
      do begin
        @(posedge core_clk);
        accepted = flow_desc_valid && flow_desc_ready;
      end while (!accepted && epoch_mem == mem_epoch && epoch_core == core_epoch && !core_rst);
      #1;
      flow_desc_valid = 1'b0;
      if (accepted && epoch_mem == mem_epoch && epoch_core == core_epoch) begin
        flow_expected.push_back(descriptor);
        flow_stream.push_back(descriptor);
      end
    end
  end

  // words, sent with random gaps
  // After a reset three words with the number of the last descriptor are sent,
  // which the port must drop.
  int   flow_sent = 0;
  int   flow_seen_epoch = 0;
  logic flow_word_stale = 1'b0;

  always @(posedge core_clk) begin
    if (flow_wr_valid && flow_wr_ready && !flow_word_stale && flow_seen_epoch == mem_epoch + core_epoch
        && flow_stream.size() != 0) begin
      flow_words++;
      flow_sent++;
      if (flow_sent == int'(flow_stream[0].rows) * int'(flow_stream[0].words)) begin
        void'(flow_stream.pop_front());
        flow_sent = 0;
      end
    end
    if (flow_seen_epoch != mem_epoch + core_epoch) begin
      flow_seen_epoch = mem_epoch + core_epoch;
      flow_cancelled_number = (flow_stream.size() != 0) ? flow_stream[0].number : flow_next_number - 4'd1;
      flow_send_stale       = 1'b1;
      flow_stale_words      = 0;
      cancelled += flow_expected.size();
      flow_stream.delete();
      flow_expected.delete();
      flow_sent = 0;
      flow_wr_valid <= 1'b0;
    end else if (!(flow_wr_valid && !flow_wr_ready)) begin
      flow_wr_valid   <= 1'b0;
      flow_word_stale <= 1'b0;
      if (flow_send_stale && flow_stale_words == 3)
        flow_send_stale = 1'b0;
      if (flow_send_stale) begin
        if (!core_rst && !core_mem_reset) begin
          flow_wr_valid   <= 1'b1;
          flow_wr_number  <= flow_cancelled_number;
          flow_wr_data    <= 32'hDEAD_0000 | 32'(flow_stale_words);
          flow_word_stale <= 1'b1;
          flow_stale_words++;
          stale_sent++;
        end
      end else if (flow_stream.size() != 0 && !core_rst && (bandwidth_on || $urandom_range(3) != 0)) begin
        flow_wr_valid  <= 1'b1;
        flow_wr_number <= flow_stream[0].number;
        flow_wr_data   <= word_value(word_address(flow_stream[0], flow_sent));
      end
    end
  end

  // done flags, checked against the SDRAM contents
  always @(posedge core_clk) begin
    if (flow_done_valid) begin
      if (flow_expected.size() == 0) begin
        error($sformatf("flow done %0d with no open descriptor", flow_done_number));
      end else begin
        descriptor_t head;
        int count, bad;
        head = flow_expected.pop_front();
        if (flow_done_number != head.number)
          error($sformatf("flow done %0d, expected %0d", flow_done_number, head.number));
        count = int'(head.rows) * int'(head.words);
        bad = 0;
        for (int index = 0; index < count; index++)
          if (model.storage[word_address(head, index)] !== word_value(word_address(head, index)))
            bad++;
        if (bad != 0)
          error($sformatf("flow write at %h: %0d of %0d words wrong in SDRAM at done", head.base,
                          bad, count));
        else if (head.checked && !bandwidth_on)
          readable.push_back(head);
        flow_done_count++;
        if (bandwidth_on)
          bandwidth_completed[READERS]++;
      end
    end
  end

  // PYRAMID CLIENT
  typedef struct packed {
    logic [1:0] level;
    logic [9:0] row;
  } pyramid_row_t;

  typedef struct packed {
    logic [15:0] frame;
    logic        excused;   // a reset may have lost it
    logic        wiped;     // a mem reset since its end, so the SDRAM has forgotten it
  } trigger_t;

  logic [15:0]  frame_number = '0;
  trigger_t     core_expected [$];
  trigger_t     out_expected [$];
  pyramid_row_t frame_rows [logic [15:0]][$];
  int           triggers_core = 0, triggers_out = 0, frames_dropped = 0, frames_aborted = 0;
  int           pyramid_stalls = 0;
  int           core_trigger_losses = 0;
  bit           abort_next = 1'b0, break_next = 1'b0, cam_reset_next = 1'b0, cam_reset_after = 1'b0;
  int           blanking_left = 0;   // complete frames still to be followed by a vertical blanking

  localparam int BLANKING_CYCLES = 4800;   // 100 us of cam_clk

  typedef struct {
    longint ended;
    longint bound;
    bit     blanking;   // no entries for 100 us after it
  } frame_end_t;

  frame_end_t frame_ends [logic [15:0]];   // frame ends whose core trigger is timed

  // From a mem reset until capture has seen it end. cam_mem_reset alone is not
  // used, because it is also high while cam itself is in reset.
  bit mem_reset_window = 1'b0, mem_reset_in_frame = 1'b0;

  always @(posedge cam_clk or posedge mem_rst) begin
    if (mem_rst)
      mem_reset_window = 1'b1;
    else if (!cam_mem_reset && !cam_rst)
      mem_reset_window = 1'b0;
    if (mem_reset_window)
      mem_reset_in_frame = 1'b1;
  end

  function automatic logic [23:0] pyramid_address(input logic [1:0] buffer, input pyramid_row_t row);
    logic [23:0] base;
    base = 24'(buffer) * 24'h090000;
    case (row.level)
      2'd0:    return base + {5'd0, row.row, 9'd0};
      2'd1:    return base + 24'h064000 + {6'd0, row.row, 8'd0};
      default: return base + 24'h07D000 + {7'd0, row.row, 7'd0};
    endcase
  endfunction

  function automatic int pyramid_row_words(input logic [1:0] level);
    return 320 >> level;
  endfunction

  task automatic push_entry(input logic [1:0] tag, input logic [31:0] data, output bit lost);
    bit taken;
    lost = 1'b0;
    #1;
    pyr_valid = 1'b1;
    pyr_tag   = tag;
    pyr_data  = data;
    do begin
      @(posedge cam_clk);
      taken = pyr_ready;
      if (!taken && (cam_rst || cam_mem_reset))
        lost = 1'b1;
      else if (!taken)
        pyramid_stalls++;
    end while (!taken && !lost);
    #1;
    pyr_valid = 1'b0;
  endtask

  initial begin
    bit lost;
    forever begin
      pyramid_row_t rows [$];
      logic [1:0]   buffer;
      int           row_count;
      bit           abort_frame, break_frame, reset_frame;
      @(posedge cam_clk);
      if (!pyramid_on || cam_rst || !cam_sdram_ready)
        continue;
      rows.delete();
      mem_reset_in_frame = 1'b0;
      buffer      = 2'(frame_number % 3);
      row_count   = $urandom_range(4) + 1;
      abort_frame = abort_next;
      break_frame = break_next;
      reset_frame = cam_reset_next;
      abort_next     = 1'b0;
      break_next     = 1'b0;
      cam_reset_next = 1'b0;
      lost = 1'b0;
      for (int index = 0; index < row_count && !lost; index++) begin
        pyramid_row_t row;
        int words;
        row.level = 2'($urandom_range(2));
        row.row   = 10'($urandom_range((800 >> row.level) - 1));
        rows.push_back(row);
        push_entry(2'd1, {18'd0, buffer, row.level, row.row}, lost);
        words = pyramid_row_words(row.level);
        if (break_frame && index == row_count - 1)
          words = words - 13;
        for (int word = 0; word < words && !lost; word++) begin
          if (reset_frame && index == 0 && word == 2) begin
            #1;
            cam_rst = 1'b1;
            repeat (20) @(posedge cam_clk);
            #1;
            cam_rst = 1'b0;
            lost = 1'b1;
          end else begin
            push_entry(2'd0, pyramid_value(pyramid_address(buffer, row) + 24'(word), frame_number), lost);
            pyramid_words++;
          end
          if ($urandom_range(7) == 0)
            @(posedge cam_clk);
        end
      end
      // capture aborts a frame that saw a mem reset
      if (lost || mem_reset_in_frame) begin
        if (!lost)
          push_entry(2'd3, 32'd0, lost);
        frames_aborted++;
        continue;
      end
      if (abort_frame) begin
        push_entry(2'd3, 32'd0, lost);
        frames_aborted++;
        continue;
      end
      if (!break_frame) begin
        frame_rows[frame_number] = rows;
        core_expected.push_back('{frame: frame_number, excused: mem_reset_window, wiped: 1'b0});
        out_expected.push_back('{frame: frame_number, excused: mem_reset_window, wiped: 1'b0});
      end
      push_entry(2'd2, {16'd0, frame_number}, lost);
      if (!break_frame && !lost)
        frame_number = frame_number + 16'd1;

      // camera lost right after a complete frame, whose trigger must still come
      if (cam_reset_after) begin
        cam_reset_after = 1'b0;
        cam_reset_next  = 1'b1;
        #1;
        cam_rst = 1'b1;
        repeat (20) @(posedge cam_clk);
        #1;
        cam_rst = 1'b0;
        continue;
      end

      // vertical blanking, no entries for 100 us
      if (blanking_left != 0 && !break_frame && !lost) begin
        if (frame_ends.exists(frame_number - 16'd1))
          frame_ends[frame_number - 16'd1].blanking = 1'b1;
        repeat (BLANKING_CYCLES) @(posedge cam_clk);
        blanking_left--;
        continue;
      end
      repeat ($urandom_range(200)) @(posedge cam_clk);
    end
  end

  // triggers, checked against the SDRAM contents
  // A frame ended before capture has seen a mem reset may still be lost with the FIFO. Its
  // trigger may also have been in flight to core, and then arrives after the SDRAM model has
  // forgotten its contents at the reset, so its words are not compared.
  always @(posedge mem_rst) begin
    foreach (core_expected[index]) core_expected[index].excused = 1'b1;
    foreach (core_expected[index]) core_expected[index].wiped = 1'b1;
    foreach (out_expected[index]) out_expected[index].excused = 1'b1;
  end

  always @(posedge core_rst)
    foreach (core_expected[index]) core_expected[index].excused = 1'b1;

  always @(posedge out_rst)
    foreach (out_expected[index]) out_expected[index].excused = 1'b1;

  // TRIGGER LATENCY
  // The specification's 10 us from the last active line also holds from the later frame end
  // entry while the search ports are idle. Under traffic its 50 us lets each of 7 pyramid bursts
  // wait behind 680 words of search bursts, but here all four may be 200-word rows, so a burst
  // waits 748 + 800 - 680 = 868 mem cycles (6.5 us) and the bound is 10 us + 7 x 6.5 us = 56 us.
  localparam longint TRIGGER_IDLE_PS = 64'd10_000_000;
  localparam longint TRIGGER_BUSY_PS = 64'd56_000_000;

  int         triggers_timed = 0, triggers_late = 0, blanking_timed = 0;
  longint     latency_idle_worst = 0, latency_busy_worst = 0;

  // A frame end taken before a mem reset may be lost, and one taken before capture sees the
  // SDRAM ready again waits for the initialization, so neither is timed.
  always @(posedge cam_clk)
    if (pyr_valid && pyr_ready && pyr_tag == 2'd2 && cam_sdram_ready && !mem_reset_window)
      frame_ends[pyr_data[15:0]] = '{ended: $time, blanking: 1'b0,
                                     bound: search_idle() ? TRIGGER_IDLE_PS : TRIGGER_BUSY_PS};

  always @(posedge mem_rst)
    frame_ends.delete();

  always @(posedge core_clk) begin
    if (core_trigger_valid && frame_ends.exists(core_trigger_frame)) begin
      frame_end_t frame_end;
      longint latency;
      frame_end = frame_ends[core_trigger_frame];
      latency   = $time - frame_end.ended;
      frame_ends.delete(core_trigger_frame);
      triggers_timed++;
      if (frame_end.blanking)
        blanking_timed++;
      if (frame_end.bound == TRIGGER_IDLE_PS && latency > latency_idle_worst)
        latency_idle_worst = latency;
      if (frame_end.bound == TRIGGER_BUSY_PS && latency > latency_busy_worst)
        latency_busy_worst = latency;
      if (latency > frame_end.bound) begin
        triggers_late++;
        error($sformatf("frame %0d: core trigger %0.2f us after its frame end, bound %0d us", core_trigger_frame,
                        latency / 1.0e6, frame_end.bound / 1_000_000));
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_trigger_valid) begin
      triggers_core++;
      while (core_expected.size() != 0 && core_expected[0].frame != core_trigger_frame) begin
        if (core_expected[0].excused)
          core_trigger_losses++;
        else
          error($sformatf("core trigger for frame %0d missing", core_expected[0].frame));
        void'(core_expected.pop_front());
      end
      if (core_expected.size() == 0) begin
        error($sformatf("core trigger for frame %0d, which was not sent", core_trigger_frame));
      end else begin
        int bad;
        logic [1:0] buffer;
        trigger_t head;
        head   = core_expected.pop_front();
        buffer = 2'(core_trigger_frame % 3);
        bad = 0;
        foreach (frame_rows[core_trigger_frame][index]) begin
          pyramid_row_t row;
          logic [23:0] address;
          row = frame_rows[core_trigger_frame][index];
          address = pyramid_address(buffer, row);
          for (int word = 0; word < pyramid_row_words(row.level); word++)
            if (model.storage[address + 24'(word)] !== pyramid_value(address + 24'(word), core_trigger_frame))
              bad++;
        end
        if (bad != 0 && !head.wiped)
          error($sformatf("frame %0d: %0d pyramid words not in SDRAM at its trigger", core_trigger_frame, bad));
      end
    end
  end

  always @(posedge out_clk) begin
    if (out_trigger_valid) begin
      triggers_out++;
      while (out_expected.size() != 0 && out_expected[0].frame != out_trigger_frame) begin
        if (!out_expected[0].excused)
          error($sformatf("out trigger for frame %0d missing", out_expected[0].frame));
        void'(out_expected.pop_front());
      end
      if (out_expected.size() == 0)
        error($sformatf("out trigger for frame %0d, which was not sent", out_trigger_frame));
      else
        void'(out_expected.pop_front());
    end
  end

  int dropped_pulses = 0;
  int bus_cycles = 0, bus_busy = 0;

  // data bus use during the bandwidth run, from the word slots of the controller
  always @(posedge mem_clk) begin
    if (bandwidth_on) begin
      bus_cycles++;
      if (dut.controller.sequence_slots[0])
        bus_busy++;
    end
  end

  always @(posedge mem_clk)
    if (pyramid_frame_dropped)
      dropped_pulses++;

  // SEQUENCE
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_init();
    int limit;
    limit = 0;
    while (!sdram_init_done && limit < 40000) begin
      @(posedge mem_clk);
      limit++;
    end
  endtask

  function automatic bit ports_idle();
    return flow_expected.size() == 0 && flow_stream.size() == 0 && flow_pending.size() == 0
           && g_reader[0].expected.size() == 0 && g_reader[1].expected.size() == 0
           && g_reader[2].expected.size() == 0 && g_reader[3].expected.size() == 0
           && g_reader[0].pending.size() == 0 && g_reader[1].pending.size() == 0
           && g_reader[2].pending.size() == 0 && g_reader[3].pending.size() == 0
           && !desc_valid && !flow_desc_valid;
  endfunction

  // no search work now and none to come
  function automatic bit search_idle();
    return !random_on && !bandwidth_on && !flow_prefill && ports_idle();
  endfunction

  task automatic wait_idle(input int limit_cycles, output bit idle);
    int cycles;
    cycles = 0;
    idle = 1'b0;
    while (cycles < limit_cycles) begin
      @(posedge core_clk);
      cycles++;
      if (ports_idle()) begin
        idle = 1'b1;
        break;
      end
    end
  endtask

  // A flow descriptor, a descriptor of the current read port and a pyramid entry are
  // offered from inside the reset of the domains given (bit 0 cam, 1 mem, 2 core) until
  // they are taken, and each must be taken within 10 cycles of the first cycle with both
  // of its sides out of reset.
  task automatic offer_through_reset(input bit [2:0] domains, input string name);
    descriptor_t descriptor, read_descriptor;
    int  flow_after, read_after, pyramid_after, errors_start, transfers_start;
    bit  flow_offered, pyramid_offered, flow_taken, read_taken, pyramid_taken, idle;
    errors_start    = errors;
    transfers_start = reset_transfers;
    flow_offered    = domains[1] || domains[2];
    pyramid_offered = domains[0] || domains[1];
    wait_idle(40000, idle);

    @(posedge mem_clk);
    #1;
    mem_rst  = mem_rst || domains[1];
    core_rst = core_rst || domains[2];
    cam_rst  = cam_rst || domains[0];
    // The offers start once every side has seen the reset through its synchronizers.
    repeat (8) @(posedge cam_clk);
    #1;
    if (flow_offered) begin
      descriptor = random_write_area();
      descriptor.number = flow_next_number;
      flow_next_number  = flow_next_number + 4'd1;
      flow_hold         = 1'b1;
      flow_desc_valid   = 1'b1;
      flow_desc_number  = descriptor.number;
      flow_desc_base    = descriptor.base;
      flow_desc_rows    = descriptor.rows;
      flow_desc_words   = descriptor.words;
      flow_desc_pitch   = descriptor.pitch;
    end
    if (flow_offered) begin
      read_descriptor = '{number: g_reader[0].next_number, base: 24'h000200, rows: 10'd2, words: 10'd16,
                          pitch: 12'd512, checked: 1'b0};
      g_reader[0].next_number = g_reader[0].next_number + 4'd1;
      reader_hold[0]    = 1'b1;
      desc_valid[0]     = 1'b1;
      desc_number[0]    = read_descriptor.number;
      desc_base[0]      = read_descriptor.base;
      desc_rows[0]      = read_descriptor.rows;
      desc_words[0]     = read_descriptor.words;
      desc_pitch[0]     = read_descriptor.pitch;
    end
    if (pyramid_offered) begin
      pyr_valid = 1'b1;
      pyr_tag   = 2'd3;
      pyr_data  = '0;
    end

    fork
      if (domains[1]) begin
        repeat (20) @(posedge mem_clk);
        #1 mem_rst = 1'b0;
      end
      if (domains[2]) begin
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b0;
      end
      if (domains[0]) begin
        repeat (20) @(posedge cam_clk);
        #1 cam_rst = 1'b0;
      end
      begin
        flow_after = 0;
        flow_taken = 1'b0;
        while (flow_offered && !flow_taken && flow_after < 100) begin
          @(posedge core_clk);
          flow_taken = flow_desc_valid && flow_desc_ready;
          if (!core_rst && !mem_rst)
            flow_after++;
        end
        #1;
        flow_desc_valid = 1'b0;
        flow_hold       = 1'b0;
        if (flow_taken) begin
          flow_expected.push_back(descriptor);
          flow_stream.push_back(descriptor);
        end
      end
      begin
        read_after = 0;
        read_taken = 1'b0;
        while (flow_offered && !read_taken && read_after < 100) begin
          @(posedge core_clk);
          read_taken = desc_valid[0] && desc_ready[0];
          if (!core_rst && !mem_rst)
            read_after++;
        end
        #1;
        desc_valid[0]  = 1'b0;
        reader_hold[0] = 1'b0;
        if (read_taken)
          g_reader[0].expected.push_back(read_descriptor);
      end
      begin
        pyramid_after = 0;
        pyramid_taken = 1'b0;
        while (pyramid_offered && !pyramid_taken && pyramid_after < 100) begin
          @(posedge cam_clk);
          pyramid_taken = pyr_valid && pyr_ready;
          if (!cam_rst && !mem_rst)
            pyramid_after++;
        end
        #1 pyr_valid = 1'b0;
      end
    join

    if (domains[1])
      wait_init();
    wait_idle(40000, idle);
    report(name, idle && errors == errors_start && reset_transfers == transfers_start
           && (!flow_offered || (flow_taken && flow_after <= 10 && read_taken && read_after <= 10))
           && (!pyramid_offered || (pyramid_taken && pyramid_after <= 10)),
           $sformatf("(flow descriptor %s, read descriptor %s, pyramid entry %s)",
                     !flow_offered ? "not offered" : flow_taken ? $sformatf("taken in cycle %0d", flow_after) : "not taken",
                     !flow_offered ? "not offered" : read_taken ? $sformatf("taken in cycle %0d", read_after) : "not taken",
                     !pyramid_offered ? "not offered"
                                      : pyramid_taken ? $sformatf("taken in cycle %0d", pyramid_after) : "not taken"));
  endtask

  // CROSSING WINDOW
  // Edges are counted on each side, and the trigger and the walker loads are sampled at the
  // falling edge, when the registers of the rising edge before have settled.
  longint mem_edges = 0;
  longint trigger_edge = -1;    // rising edge at which the last trigger is offered to the crossings
  int     lost_pulses = 0;
  logic [23:0] window_base = '1;
  bit     window_walked = 1'b0;

  always @(posedge mem_clk) mem_edges++;

  always @(negedge mem_clk) begin
    if (dut.trigger_valid)
      trigger_edge = mem_edges + 1;
    if (trigger_lost)
      lost_pulses++;
    if ((dut.current_port.walker.load && dut.current_port.walker.base == window_base)
        || (dut.flow_port.walker.load && dut.flow_port.walker.base == window_base))
      window_walked = 1'b1;
  end

  // A frame end alone makes a trigger. The reset of core or out starts offset mem cycles
  // after capture has written it, and distance is the number of mem edges from the first
  // one that can see the reset to the one that offers the trigger.
  task automatic trigger_trial(input bit out_side, input int offset, output int distance,
                               output bit delivered, output bit counted);
    pyramid_row_t no_rows [$];
    int  core_before, out_before, lost_before;
    longint reset_edge;
    bit  lost;
    core_before  = triggers_core;
    out_before   = triggers_out;
    lost_before  = lost_pulses;
    trigger_edge = -1;
    frame_rows[frame_number] = no_rows;
    core_expected.push_back('{frame: frame_number, excused: 1'b0, wiped: 1'b0});
    out_expected.push_back('{frame: frame_number, excused: 1'b0, wiped: 1'b0});
    @(posedge cam_clk);
    push_entry(2'd2, {16'd0, frame_number}, lost);
    frame_number = frame_number + 16'd1;
    repeat (offset) @(posedge mem_clk);
    #1;
    if (out_side)
      out_rst = 1'b1;
    else
      core_rst = 1'b1;
    reset_edge = mem_edges + 1;
    if (out_side)
      repeat (20) @(posedge out_clk);
    else
      repeat (20) @(posedge core_clk);
    #1;
    out_rst  = 1'b0;
    core_rst = 1'b0;
    repeat (200) @(posedge mem_clk);
    distance  = trigger_edge < 0 ? -1000 : int'(trigger_edge - reset_edge);
    delivered = out_side ? triggers_out > out_before : triggers_core > core_before;
    counted   = lost_pulses > lost_before;
    if (trigger_edge < 0 || lost)
      error("crossing window: the frame end gave no trigger");
  endtask

  // The rule of the specification's crossings for every trial, and every distance from 0 to 4
  // seen at least once.
  task automatic trigger_window(input bit out_side);
    string outcomes, outcome, side;
    bit    ok;
    bit [4:0] seen;
    int    distance, errors_start;
    bit    delivered, counted;
    errors_start = errors;
    ok = 1'b1;
    seen = '0;
    outcomes = "";
    for (int offset = 0; offset < 16; offset++) begin
      trigger_trial(out_side, offset, distance, delivered, counted);
      if (distance >= 0 && distance <= 4)
        seen[distance] = 1'b1;
      if (delivered && counted)
        ok = 1'b0;
      if (distance >= 0 && distance <= 2 && (delivered || counted))
        ok = 1'b0;
      if (distance >= 3 && (delivered || !counted))
        ok = 1'b0;
      outcome = delivered ? "delivered" : counted ? "counted" : "dropped";
      if (distance >= -4 && distance <= 6)
        outcomes = {outcomes, $sformatf(" %0d:%s", distance, outcome)};
    end
    if (&seen == 1'b0)
      outcomes = {outcomes, ", not every distance from 0 to 4 reached"};
    side = out_side ? "out" : "core";
    report($sformatf("%s reset 0 to 4 mem cycles before a trigger", side), ok && &seen && errors == errors_start,
           $sformatf("(distance:outcome%s)", outcomes));
  endtask

  // A mem reset starts and the current read port or the flow write port is offered a
  // descriptor from distance core cycles later until it is taken. One taken while mem is
  // still in reset must be cancelled and never reach a walker. One taken after it must be
  // carried out.
  task automatic descriptor_trial(input bit flow_side, input int distance, output bit in_reset,
                                  output bit walked, output bit idle);
    descriptor_t descriptor;
    bit taken;
    int after, waited;
    wait_idle(40000, idle);
    // The flow number is taken only after the trial, because the stale words sent after the
    // reset carry the last number handed out.
    if (flow_side) begin
      descriptor = random_write_area();
      descriptor.number = flow_next_number;
    end else begin
      descriptor = '{number: g_reader[0].next_number, base: 24'h3F0000 + 24'(distance * 512), rows: 10'd1,
                     words: 10'd16, pitch: 12'd512, checked: 1'b0};
      g_reader[0].next_number = g_reader[0].next_number + 4'd1;
    end
    window_base   = descriptor.base;
    window_walked = 1'b0;

    @(posedge core_clk);
    #1 mem_rst = 1'b1;
    fork
      begin
        repeat (20) @(posedge mem_clk);
        #1 mem_rst = 1'b0;
      end
      begin
        repeat (distance) @(posedge core_clk);
        #1;
        if (flow_side) begin
          flow_hold        = 1'b1;
          flow_desc_valid  = 1'b1;
          flow_desc_number = descriptor.number;
          flow_desc_base   = descriptor.base;
          flow_desc_rows   = descriptor.rows;
          flow_desc_words  = descriptor.words;
          flow_desc_pitch  = descriptor.pitch;
        end else begin
          reader_hold[0] = 1'b1;
          desc_valid[0]  = 1'b1;
          desc_number[0] = descriptor.number;
          desc_base[0]   = descriptor.base;
          desc_rows[0]   = descriptor.rows;
          desc_words[0]  = descriptor.words;
          desc_pitch[0]  = descriptor.pitch;
        end
        taken  = 1'b0;
        after  = 0;
        waited = 0;
        while (!taken && after < 100) begin
          @(posedge core_clk);
          taken    = flow_side ? flow_desc_valid && flow_desc_ready : desc_valid[0] && desc_ready[0];
          in_reset = mem_rst;
          if (!taken)
            waited++;
          if (!mem_rst)
            after++;
        end
        #1;

        // The mem side drops a descriptor that arrives in its reset, so none is expected.
        if (flow_side) begin
          flow_desc_valid  = 1'b0;
          flow_hold        = 1'b0;
          flow_next_number = descriptor.number + 4'd1;
          if (taken && !in_reset) begin
            flow_expected.push_back(descriptor);
            flow_stream.push_back(descriptor);
          end
        end else begin
          desc_valid[0]  = 1'b0;
          reader_hold[0] = 1'b0;
          if (taken && !in_reset)
            g_reader[0].expected.push_back(descriptor);
        end
      end
    join
    wait_init();
    wait_idle(40000, idle);
    idle   = idle && taken;
    walked = window_walked;
    if (in_reset && waited != 0)
      error($sformatf("crossing window: descriptor offered %0d core cycles into a mem reset taken %0d cycles later",
                      distance, waited));
  endtask

  task automatic descriptor_window(input bit flow_side);
    string outcomes, outcome, port;
    bit    ok, in_reset, walked, idle;
    int    errors_start;
    errors_start = errors;
    ok = 1'b1;
    outcomes = "";
    for (int distance = 0; distance <= 4; distance++) begin
      descriptor_trial(flow_side, distance, in_reset, walked, idle);
      ok = ok && idle && walked != in_reset;
      if (in_reset)
        outcome = walked ? "taken in reset and walked" : "taken in reset, dropped";
      else
        outcome = walked ? "taken after, carried out" : "taken after, not carried out";
      outcomes = {outcomes, $sformatf(" %0d:%s", distance, outcome)};
    end
    port = flow_side ? "flow" : "read";
    report($sformatf("mem reset 0 to 4 core cycles before a %s descriptor", port), ok && errors == errors_start,
           $sformatf("(distance:outcome%s)", outcomes));
  endtask

  // GRANT HELD THROUGH A PORT CANCEL
  // The controller is held not ready, so that a request of the port waits in the choice stage
  // of the arbiter, behind a long read of the current port, while a core reset cancels it.
  // Each burst of the port that the controller takes is followed to the FIFO words it moves.
  localparam logic [23:0] LATE_AREA = 24'h3F8000;
  localparam int ARBITER_CURRENT = 1, ARBITER_REFERENCE = 2, ARBITER_FLOW = 3;
  // The core reset is as long as the search-port reset of core_sequencer, the shortest that
  // the ports get. It starts at a core edge 0.2 to 1.2 ns after a mem edge, so that its end is
  // sampled at the same mem edge in every trial, and the cancel then ends about 30 mem edges
  // after its start. The last trial frees the controller 0.5 us after that.
  localparam int LATE_RESET_CYCLES = 16;
  localparam int LATE_CANCEL_EDGES = 30;
  localparam int LATE_FIRST_DISTANCE = -6, LATE_LAST_DISTANCE = 8, LATE_FAR_DISTANCE = 67;

  int          late_port = -1;          // arbiter port followed, -1 for none
  logic [23:0] late_base = '0;          // base of the cancelled descriptor
  longint      late_cancel_edge = -1;   // last mem edge that the port spent cancelling
  longint      late_grant_edge = -1;    // first grant to the port
  bit          late_run = 1'b0;         // the controller took the cancelled burst
  logic [23:0] late_bursts [$];         // bursts of the port taken by the controller
  int          late_words = 0;          // FIFO words popped or pushed for the cancelled burst
  int          late_dones = 0;

  longint mem_edge_ps = 0;

  always @(posedge mem_clk) mem_edge_ps = $time;

  always @(negedge mem_clk) begin
    if (late_port >= 0) begin
      bit cancel, stage, stage_last, moved;
      if (late_port == ARBITER_FLOW) begin
        cancel     = dut.flow_port.cancel;
        stage      = dut.flow_port.word_take;
        stage_last = dut.flow_port.word_last;
        moved      = dut.flow_port.entry_pop;
      end else begin
        cancel     = dut.reference_port.cancel;
        stage      = dut.reference_port.returned;
        stage_last = dut.reference_port.returned_last;
        moved      = dut.reference_port.push;
      end
      if (cancel)
        late_cancel_edge = mem_edges;
      if (dut.req_accept[late_port] && late_grant_edge < 0)
        late_grant_edge = mem_edges;
      if (stage && late_bursts.size() != 0) begin
        if (moved && late_bursts[0] == late_base)
          late_words++;
        if (stage_last)
          void'(late_bursts.pop_front());
      end
      if (dut.burst_valid && dut.burst_ready && int'(dut.burst_port) == late_port) begin
        late_bursts.push_back(dut.burst_address);
        if (dut.burst_address == late_base)
          late_run = 1'b1;
      end
    end
  end

  always @(posedge core_clk)
    if (late_port == ARBITER_FLOW && flow_done_valid)
      late_dones++;

  task automatic offer_read(input int port, input descriptor_t descriptor, output bit taken);
    int after;
    #1;
    desc_valid[port]  = 1'b1;
    desc_number[port] = descriptor.number;
    desc_base[port]   = descriptor.base;
    desc_rows[port]   = descriptor.rows;
    desc_words[port]  = descriptor.words;
    desc_pitch[port]  = descriptor.pitch;
    taken = 1'b0;
    after = 0;
    while (!taken && after < 200) begin
      @(posedge core_clk);
      taken = desc_valid[port] && desc_ready[port];
      after++;
    end
    #1 desc_valid[port] = 1'b0;
    if (taken && port == 0)
      g_reader[0].expected.push_back(descriptor);
    if (taken && port == 1)
      g_reader[1].expected.push_back(descriptor);
  endtask

  task automatic offer_flow(input descriptor_t descriptor, output bit taken);
    int after;
    #1;
    flow_desc_valid  = 1'b1;
    flow_desc_number = descriptor.number;
    flow_desc_base   = descriptor.base;
    flow_desc_rows   = descriptor.rows;
    flow_desc_words  = descriptor.words;
    flow_desc_pitch  = descriptor.pitch;
    taken = 1'b0;
    after = 0;
    while (!taken && after < 200) begin
      @(posedge core_clk);
      taken = flow_desc_valid && flow_desc_ready;
      after++;
    end
    #1 flow_desc_valid = 1'b0;
    if (taken) begin
      flow_expected.push_back(descriptor);
      flow_stream.push_back(descriptor);
    end
  endtask

  // The controller is freed after release_edge mem edges from the start of the core reset.
  // distance counts mem edges from the first edge that ends the cancel to the edge at which
  // the arbiter can hand the waiting request over. After the reset the port gets a new
  // descriptor of 120 words, with the cancelled number when reuse is set.
  task automatic late_grant_trial(input bit flow_side, input bit reuse, input int release_edge,
                                  output int distance, output string outcome, output bit ok);
    descriptor_t blocker, cancelled, renewed;
    int     errors_start, port, waited;
    bit     blocker_taken, cancelled_taken, renewed_taken, held, idle, area_kept, renewed_stored;
    longint offer_edge;

    errors_start = errors;
    port = flow_side ? ARBITER_FLOW : ARBITER_REFERENCE;
    wait_idle(40000, idle);
    flow_hold      = 1'b1;
    reader_hold[0] = 1'b1;
    reader_hold[1] = 1'b1;

    // AREAS
    // A written area starts with a pattern that no descriptor writes, and a read area holds
    // the word values of its addresses. Words of the cancelled descriptor may reach SDRAM, so
    // its area must hold the pattern or its own words.
    cancelled = '{number: flow_side ? flow_next_number : g_reader[1].next_number, base: LATE_AREA,
                  rows: 10'd1, words: 10'd120, pitch: 12'd512, checked: 1'b1};
    renewed      = cancelled;
    renewed.base = LATE_AREA + 24'h000200;
    if (!reuse)
      renewed.number = cancelled.number + 4'd1;
    if (flow_side)
      flow_next_number = cancelled.number + 4'd1;
    else
      g_reader[1].next_number = renewed.number + 4'd1;
    for (int word = 0; word < 120; word++) begin
      model.storage[cancelled.base + 24'(word)] = flow_side ? 32'hC0DE_0000 | 32'(word)
                                                            : word_value(cancelled.base + 24'(word));
      model.storage[renewed.base + 24'(word)]   = flow_side ? 32'hC0DE_8000 | 32'(word)
                                                            : word_value(renewed.base + 24'(word));
    end
    blocker = '{number: g_reader[0].next_number, base: LATE_AREA + 24'h001000, rows: 10'd1, words: 10'd512,
                pitch: 12'd512, checked: 1'b0};
    g_reader[0].next_number = g_reader[0].next_number + 4'd1;

    // REQUEST HELD IN THE ARBITER
    force dut.burst_ready = 1'b0;
    @(posedge core_clk);
    offer_read(0, blocker, blocker_taken);
    waited = 0;
    while (!(dut.arbiter.out_valid && dut.arbiter.out_port == 3'(ARBITER_CURRENT)) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (flow_side)
      offer_flow(cancelled, cancelled_taken);
    else
      offer_read(1, cancelled, cancelled_taken);
    waited = 0;
    held   = 1'b0;
    while (!held && waited < 2000) begin
      @(posedge core_clk);
      held = dut.arbiter.out_valid && dut.arbiter.out_port == 3'(ARBITER_CURRENT)
             && dut.arbiter.chosen && dut.arbiter.chosen_port == 3'(port);
      waited++;
    end
    if (!(blocker_taken && cancelled_taken && held))
      error($sformatf("held grant: request not waiting in the arbiter (blocker %0d, descriptor %0d, chosen %0d)",
                      blocker_taken, cancelled_taken, held));

    // CORE RESET AND RELEASE
    late_port        = port;
    late_base        = cancelled.base;
    late_cancel_edge = -1;
    late_grant_edge  = -1;
    late_run         = 1'b0;
    late_words       = 0;
    late_dones       = 0;
    late_bursts.delete();
    do @(posedge core_clk); while ($time - mem_edge_ps < 200 || $time - mem_edge_ps >= 1200);
    #1 core_rst = 1'b1;
    fork
      begin
        repeat (LATE_RESET_CYCLES) @(posedge core_clk);
        #1 core_rst = 1'b0;
      end
      begin
        repeat (release_edge) @(posedge mem_clk);
        #1 release dut.burst_ready;
        offer_edge = mem_edges + 1;
      end
    join

    // NEW DESCRIPTOR
    // It comes after the release, so that a late grant still finds the cancelled burst in the
    // walker. The stale words that the flow client sends after a reset carry the cancelled number.
    if (flow_side)
      do @(posedge core_clk); while (flow_send_stale);
    else
      @(posedge core_clk);
    if (flow_side)
      offer_flow(renewed, renewed_taken);
    else
      offer_read(1, renewed, renewed_taken);

    // OUTCOME
    wait_idle(6000, idle);
    repeat (300) @(posedge core_clk);
    late_port = -1;
    area_kept      = 1'b1;
    renewed_stored = 1'b1;
    if (flow_side)
      for (int word = 0; word < 120; word++) begin
        if (model.storage[cancelled.base + 24'(word)] !== (32'hC0DE_0000 | 32'(word))
            && model.storage[cancelled.base + 24'(word)] !== word_value(cancelled.base + 24'(word)))
          area_kept = 1'b0;
        if (model.storage[renewed.base + 24'(word)] !== word_value(renewed.base + 24'(word)))
          renewed_stored = 1'b0;
      end
    distance = int'(offer_edge - late_cancel_edge - 1);
    ok = blocker_taken && cancelled_taken && held && renewed_taken && idle && errors == errors_start
         && late_words == 0 && area_kept && renewed_stored && (!flow_side || late_dones == 1);
    if (!late_run)
      outcome = "not run";
    else if (late_words == 0)
      outcome = flow_side ? "run masked" : "run, words dropped";
    else
      outcome = $sformatf("run with %0d words", late_words);
    if (late_run && late_grant_edge != offer_edge)
      outcome = {outcome, $sformatf(" (granted %0d edges after the release)", late_grant_edge - offer_edge + 1)};
    if (!area_kept)
      outcome = {outcome, ", other words in the cancelled area"};
    if (flow_side && late_dones != 1)
      outcome = {outcome, $sformatf(", %0d done flags", late_dones)};
    if (!idle || !renewed_stored)
      outcome = {outcome, ", new descriptor not completed"};
    if (errors != errors_start)
      outcome = {outcome, $sformatf(", %0d errors", errors - errors_start)};

    // A mem reset clears what a failed trial leaves in the port, so that the next trial
    // starts clean.
    if (!ok) begin
      @(posedge mem_clk);
      #1 mem_rst = 1'b1;
      repeat (20) @(posedge mem_clk);
      #1 mem_rst = 1'b0;
      wait_init();
      wait_idle(2000, idle);
    end
    flow_hold      = 1'b0;
    reader_hold[0] = 1'b0;
    reader_hold[1] = 1'b0;
  endtask

  // Each distance is aimed at from the cancel end that the trial before measured, and a
  // missed one is tried again, up to three times in all.
  task automatic late_grant_window(input bit flow_side, input bit reuse);
    string outcomes, outcome, missing, name;
    bit    ok, trial_ok, reached;
    int    distance, errors_start, offset, goal;
    errors_start = errors;
    ok = 1'b1;
    outcomes = "";
    missing  = "";
    offset   = LATE_CANCEL_EDGES;
    for (int target = LATE_FIRST_DISTANCE; target <= LATE_LAST_DISTANCE + 1; target++) begin
      goal    = target > LATE_LAST_DISTANCE ? LATE_FAR_DISTANCE : target;
      reached = 1'b0;
      for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
        late_grant_trial(flow_side, reuse, goal + offset, distance, outcome, trial_ok);
        offset  = goal + offset - distance;
        reached = distance == goal;
        ok      = ok && trial_ok;
        outcomes = {outcomes, $sformatf(" %0d:%s", distance, outcome)};
      end
      if (!reached)
        missing = {missing, $sformatf(" %0d", goal)};
    end
    if (missing != "")
      outcomes = {outcomes, ", not reached:", missing};
    if (!flow_side)
      name = "read grant held through a core reset (number reused)";
    else if (reuse)
      name = "flow grant held through a core reset (number reused)";
    else
      name = "flow grant held through a core reset (next number)";
    report(name, ok && missing == "" && errors == errors_start, $sformatf("(distance:outcome%s)", outcomes));
  endtask

  // level-1 phase: per pair of rows, 4 tiles of current luma (42 words with the
  // apron), one reference row pair, flow write and temporal read (60 words per
  // tile row) and one level-2 row of coarse seeds per tile (30 words)
  task automatic queue_level1_group(input int group);
    descriptor_t descriptor;
    logic [23:0] current, reference, flow, temporal;
    current   = 24'h064000;
    reference = 24'h090000 + 24'h064000;
    flow      = FLOW_AREA + 24'h064000;
    temporal  = FLOW_AREA + 24'h090000 + 24'h064000;
    descriptor.checked = 1'b0;
    descriptor.number  = '0;
    for (int tile = 0; tile < 4; tile++) begin
      int first, words;
      first = (tile == 0) ? 0 : 40 * tile - 1;
      words = (tile == 0 || tile == 3) ? 41 : 42;
      descriptor.base  = current + 24'(2 * group * 256 + first);
      descriptor.rows  = 10'd2;
      descriptor.words = 10'(words);
      descriptor.pitch = 12'd256;
      g_reader[0].pending.push_back(descriptor);
      g_reader[0].pending_group.push_back(group);

      descriptor.base  = temporal + 24'(2 * group * 256 + 60 * tile);
      descriptor.words = 10'd60;
      g_reader[2].pending.push_back(descriptor);
      g_reader[2].pending_group.push_back(group);

      descriptor.base  = FLOW_AREA + 24'h07D000 + 24'(group * 128 + 30 * tile);
      descriptor.rows  = 10'd1;
      descriptor.words = 10'd30;
      descriptor.pitch = 12'd128;
      g_reader[3].pending.push_back(descriptor);
      g_reader[3].pending_group.push_back(group);

      descriptor.base    = flow + 24'(2 * group * 256 + 60 * tile);
      descriptor.rows    = 10'd2;
      descriptor.words   = 10'd60;
      descriptor.pitch   = 12'd256;
      descriptor.checked = 1'b1;
      flow_pending.push_back(descriptor);
      flow_pending_group.push_back(group);
      descriptor.checked = 1'b0;
    end
    descriptor.base  = reference + 24'(2 * group * 256);
    descriptor.rows  = 10'd2;
    descriptor.words = 10'd160;
    descriptor.pitch = 12'd256;
    g_reader[1].pending.push_back(descriptor);
    g_reader[1].pending_group.push_back(group);
  endtask

  initial begin
    int seed, errors_before, model_before, words_before, cancelled_before, triggers_before;
    bit idle;
    longint start_time, stop_time;
    real megabytes_per_second;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int port = 0; port < READERS; port++) begin
      reader_ready_percent[port] = 100;
      read_words[port] = 0;
    end

    // POWER-UP
    repeat (10) @(posedge mem_clk);
    #1 mem_rst = 1'b0;
    @(posedge core_clk);
    #1 core_rst = 1'b0;
    @(posedge cam_clk);
    #1 cam_rst = 1'b0;
    @(posedge out_clk);
    #1 out_rst = 1'b0;
    wait_init();
    report("initialization", sdram_init_done && model_errors == 0,
           $sformatf("(init done after %0t)", $time));

    // PREFILL
    flow_prefill = 1'b1;
    wait (flow_done_count >= 40);
    flow_prefill = 1'b0;
    wait_idle(20000, idle);
    report("prefill through the flow write port", idle && errors == 0,
           $sformatf("(%0d areas)", readable.size()));

    // RANDOM TRAFFIC
    errors_before = errors;
    for (int port = 0; port < READERS; port++)
      reader_ready_percent[port] = 30 + $urandom_range(70);
    random_on  = 1'b1;
    pyramid_on = 1'b1;
    wait_core(40000);
    break_next = 1'b1;
    wait_core(20000);
    abort_next = 1'b1;
    wait_core(40000);
    report("random traffic on six ports with stalls", errors == errors_before,
           $sformatf("(%0d read words, %0d flow words, %0d pyramid words, %0d triggers)",
                     read_words[0] + read_words[1] + read_words[2] + read_words[3], flow_words,
                     pyramid_words, triggers_core));
    report("broken and aborted frames give no trigger",
           dropped_pulses >= 1 && frames_aborted >= 1 && errors == errors_before,
           $sformatf("(%0d dropped, %0d aborted)", dropped_pulses, frames_aborted));

    // VERTICAL BLANKING
    // Two frames end under search traffic and two with the search ports idle, each followed
    // by 100 us without entries, so that the last burst of a frame cannot lean on the next
    // frame's entries. A trigger held back to the next frame then comes in this step.
    blanking_left = 2;
    wait (blanking_left == 0);
    random_on = 1'b0;
    wait_idle(40000, idle);
    blanking_left = 2;
    wait (blanking_left == 0);
    wait_core(1000);
    random_on = 1'b1;

    // CLIENT RESET
    errors_before = errors;
    cancelled_before = cancelled;
    long_reads = 1'b1;
    for (int port = 0; port < READERS; port++)
      reader_ready_percent[port] = 100;
    wait_core(3000);
    @(posedge core_clk);
    #1 core_rst = 1'b1;
    wait_core(20);
    #1 core_rst = 1'b0;
    wait_core(3000);
    long_reads = 1'b0;
    wait_core(27000);
    report("core reset in mid-traffic", errors == errors_before && cancelled > cancelled_before,
           $sformatf("(%0d descriptors cancelled, %0d stale words sent, %0d core triggers lost)",
                     cancelled - cancelled_before, stale_sent, core_trigger_losses));

    errors_before = errors;
    triggers_before = triggers_core;
    cam_reset_after = 1'b1;
    wait_core(30000);
    report("cam reset after a frame and in mid-frame",
           errors == errors_before && !cam_reset_after && !cam_reset_next
           && triggers_core > triggers_before + 1,
           $sformatf("(%0d triggers since)", triggers_core - triggers_before));

    // MEM RESET
    // The flow client keeps its descriptor valid across the reset, so it is
    // taken in the first cycle the port accepts anything again.
    errors_before = errors;
    model_before  = model_errors;
    cancelled_before = cancelled;
    @(posedge mem_clk);
    #1 mem_rst = 1'b1;
    repeat (20) @(posedge mem_clk);
    #1 mem_rst = 1'b0;
    wait_init();
    wait_core(40000);
    report("mem reset in mid-traffic", errors == errors_before && model_errors == model_before
           && readable.size() != 0 && cancelled > cancelled_before,
           $sformatf("(%0d descriptors cancelled, %0d areas written again)",
                     cancelled - cancelled_before, readable.size()));

    // ALL DOMAINS AT ONCE
    // The resets that RESET_N gives the memory unit, in mid-traffic
    errors_before    = errors;
    model_before     = model_errors;
    cancelled_before = cancelled;
    long_reads = 1'b1;
    wait_core(3000);
    @(posedge mem_clk);
    #1;
    {mem_rst, core_rst, cam_rst, out_rst} = '1;
    fork
      begin
        repeat (20) @(posedge mem_clk);
        #1 mem_rst = 1'b0;
      end
      begin
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b0;
      end
      begin
        repeat (20) @(posedge cam_clk);
        #1 cam_rst = 1'b0;
      end
      begin
        repeat (20) @(posedge out_clk);
        #1 out_rst = 1'b0;
      end
    join
    long_reads = 1'b0;
    wait_init();
    wait_core(40000);
    report("cam, mem, core and out reset at once in mid-traffic",
           errors == errors_before && model_errors == model_before && readable.size() != 0
           && cancelled > cancelled_before,
           $sformatf("(%0d descriptors cancelled, %0d areas written again)",
                     cancelled - cancelled_before, readable.size()));

    // FIRST CYCLE AFTER RESET
    errors_before = errors;
    random_on  = 1'b0;
    pyramid_on = 1'b0;
    wait_idle(40000, idle);
    @(posedge mem_clk);
    #1 mem_rst = 1'b1;
    repeat (20) @(posedge mem_clk);
    @(posedge core_clk);
    begin
      descriptor_t descriptor;
      int accepted_after;
      bit accepted;
      descriptor = random_write_area();
      descriptor.number = flow_next_number;
      flow_next_number  = flow_next_number + 4'd1;
      #1;
      flow_hold        = 1'b1;
      flow_desc_valid  = 1'b1;
      flow_desc_number = descriptor.number;
      flow_desc_base   = descriptor.base;
      flow_desc_rows   = descriptor.rows;
      flow_desc_words  = descriptor.words;
      flow_desc_pitch  = descriptor.pitch;
      @(posedge mem_clk);
      #1 mem_rst = 1'b0;
      accepted_after = 0;
      do begin
        @(posedge core_clk);
        accepted = flow_desc_valid && flow_desc_ready;
        accepted_after++;
      end while (!accepted && accepted_after < 100);
      #1;
      flow_desc_valid = 1'b0;
      flow_hold       = 1'b0;
      flow_expected.push_back(descriptor);
      flow_stream.push_back(descriptor);
      wait_init();
      wait_idle(40000, idle);
      report("write accepted at the first cycle after a mem reset",
             idle && accepted && errors == errors_before && accepted_after < 10,
             $sformatf("(accepted %0d core cycles after release)", accepted_after));
    end

    // OFFERS HELD THROUGH EACH RESET
    // All three at once is RESET_N as the memory unit sees it.
    offer_through_reset(3'b100, "core reset: descriptors offered in it are taken right after");
    offer_through_reset(3'b001, "cam reset: pyramid entry offered in it is taken right after");
    offer_through_reset(3'b010, "mem reset: offers taken right after");
    offer_through_reset(3'b111, "cam, mem and core reset at once: offers taken right after");
    report("no transfer taken in reset", reset_transfers == 0, $sformatf("(%0d taken)", reset_transfers));

    // RESETS NEXT TO A TRIGGER OR A DESCRIPTOR
    trigger_window(1'b0);
    trigger_window(1'b1);
    descriptor_window(1'b0);
    descriptor_window(1'b1);

    // GRANT HELD THROUGH A PORT CANCEL
    late_grant_window(1'b1, 1'b0);
    late_grant_window(1'b1, 1'b1);
    late_grant_window(1'b0, 1'b1);

    // BANDWIDTH
    errors_before = errors;
    for (int port = 0; port < READERS; port++)
      reader_ready_percent[port] = 100;
    for (int port = 0; port <= READERS; port++)
      bandwidth_completed[port] = 0;
    for (int group = 0; group < BANDWIDTH_GROUPS; group++)
      queue_level1_group(group);
    words_before = read_words[0] + read_words[1] + read_words[2] + read_words[3] + flow_words;
    start_time   = $time;
    bandwidth_on = 1'b1;
    wait_idle(200000, idle);
    stop_time    = $time;
    bandwidth_on = 1'b0;
    megabytes_per_second = 4.0 * (read_words[0] + read_words[1] + read_words[2] + read_words[3]
                                  + flow_words - words_before) / ((stop_time - start_time) * 1.0e-6);
    report("level-1 mix bandwidth", idle && errors == errors_before && megabytes_per_second >= 372.0,
           $sformatf("(%0.1f MB/s for %0d words, against 372 MB/s, %0.1f%% of the 533.3 MB/s peak, data bus busy %0.1f%%)",
                     megabytes_per_second,
                     read_words[0] + read_words[1] + read_words[2] + read_words[3] + flow_words - words_before,
                     megabytes_per_second / 5.3333, 100.0 * bus_busy / bus_cycles));

    // FINAL
    wait_core(100);
    report("core trigger within its bound of the frame end",
           triggers_late == 0 && triggers_timed != 0 && blanking_timed >= 4,
           $sformatf("(%0d frames timed, %0d before a blanking, longest %0.2f us with the search ports idle against %0d us and %0.2f us under traffic against %0d us)",
                     triggers_timed, blanking_timed, latency_idle_worst / 1.0e6, TRIGGER_IDLE_PS / 1_000_000,
                     latency_busy_worst / 1.0e6, TRIGGER_BUSY_PS / 1_000_000));
    report("SDRAM model found no violation", model_errors == 0,
           $sformatf("(%0d violations)", model_errors));
    report("no data or protocol error", errors == 0, $sformatf("(%0d errors)", errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "mem_tb failed");
    $finish;
  end

  // WATCHDOG
  longint watchdog_ps = 64'd20_000_000_000;

  initial begin
    if ($value$plusargs("watchdog_ps=%d", watchdog_ps)) ;
    #(watchdog_ps);
    $display("FAIL watchdog: the test did not finish (flow: %0d open, %0d streaming, %0d done; readers open %0d %0d %0d %0d; model violations %0d)",
             flow_expected.size(), flow_stream.size(), flow_done_count, g_reader[0].expected.size(),
             g_reader[1].expected.size(), g_reader[2].expected.size(), g_reader[3].expected.size(),
             model_errors);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mem_tb timed out");
  end

endmodule
