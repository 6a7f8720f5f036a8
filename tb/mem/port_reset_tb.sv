`timescale 1ps/1ps

// Triggers and the mem reset flag of mem_top across the client reset of the search ports.
module port_reset_tb;

  localparam int MEM_HALF_PS  = 3750;
  localparam int CORE_HALF_PS = 5556;
  localparam int CAM_HALF_PS  = 10417;
  localparam int OUT_HALF_PS  = 10416;
  localparam int SDRAM_PHASE_PS = 6250;
  localparam int PORT_RESET_CYCLES = 16;     // RESET_CYCLES of core_sequencer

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
  // port_rst stands for the search reset of core_top, which flow_top gives to the five search
  // ports as their client reset.
  logic mem_rst = 1'b1, core_rst = 1'b1, cam_rst = 1'b1, out_rst = 1'b1, port_rst = 1'b0;

  // DEVICE UNDER TEST
  wire        SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N, SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N;
  wire [1:0]  SDRAM_BA;
  wire [12:0] SDRAM_A;
  wire [3:0]  SDRAM_DQM;
  wire [31:0] SDRAM_DQ;

  logic        sdram_init_done, pyramid_frame_dropped;
  logic        pyr_valid = 1'b0, pyr_ready;
  logic [1:0]  pyr_tag = '0;
  logic [31:0] pyr_data = '0;
  logic        cam_sdram_ready, cam_mem_reset;
  logic        core_trigger_valid, core_mem_reset, out_trigger_valid;
  logic [15:0] core_trigger_frame, out_trigger_frame;

  // RESET_N of the cam domain: high until the first cam reset ends
  logic cam_por_rst = 1'b1;

  always @(negedge cam_rst) cam_por_rst = 1'b0;

  mem_top dut (
    .mem_clk(mem_clk), .mem_rst(mem_rst), .sdram_clk(sdram_clk),
    .cam_clk(cam_clk), .cam_rst(cam_rst), .cam_por_rst(cam_por_rst), .core_clk(core_clk), .core_rst(core_rst),
    .core_port_rst(core_rst || port_rst), .out_clk(out_clk), .out_rst(out_rst),
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N),
    .SDRAM_RAS_N(SDRAM_RAS_N), .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N),
    .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A), .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ),
    .sdram_init_done(sdram_init_done), .pyramid_frame_dropped(pyramid_frame_dropped),
    .pyr_valid(pyr_valid), .pyr_ready(pyr_ready), .pyr_tag(pyr_tag), .pyr_data(pyr_data),
    .cam_sdram_ready(cam_sdram_ready), .cam_mem_reset(cam_mem_reset),
    .cur_desc_valid(1'b0), .cur_desc_ready(), .cur_desc_number(4'd0), .cur_desc_base(24'd0),
    .cur_desc_rows(10'd0), .cur_desc_words(10'd0), .cur_desc_pitch(12'd0),
    .cur_rd_valid(), .cur_rd_ready(1'b1), .cur_rd_data(), .cur_rd_number(), .cur_rd_row_last(), .cur_rd_last(),
    .ref_desc_valid(1'b0), .ref_desc_ready(), .ref_desc_number(4'd0), .ref_desc_base(24'd0),
    .ref_desc_rows(10'd0), .ref_desc_words(10'd0), .ref_desc_pitch(12'd0),
    .ref_rd_valid(), .ref_rd_ready(1'b1), .ref_rd_data(), .ref_rd_number(), .ref_rd_row_last(), .ref_rd_last(),
    .flow_desc_valid(1'b0), .flow_desc_ready(), .flow_desc_number(4'd0), .flow_desc_base(24'd0),
    .flow_desc_rows(10'd0), .flow_desc_words(10'd0), .flow_desc_pitch(12'd0),
    .flow_wr_valid(1'b0), .flow_wr_ready(), .flow_wr_data(32'd0), .flow_wr_number(4'd0),
    .flow_done_valid(), .flow_done_number(),
    .tmp_desc_valid(1'b0), .tmp_desc_ready(), .tmp_desc_number(4'd0), .tmp_desc_base(24'd0),
    .tmp_desc_rows(10'd0), .tmp_desc_words(10'd0), .tmp_desc_pitch(12'd0),
    .tmp_rd_valid(), .tmp_rd_ready(1'b1), .tmp_rd_data(), .tmp_rd_number(), .tmp_rd_row_last(), .tmp_rd_last(),
    .crs_desc_valid(1'b0), .crs_desc_ready(), .crs_desc_number(4'd0), .crs_desc_base(24'd0),
    .crs_desc_rows(10'd0), .crs_desc_words(10'd0), .crs_desc_pitch(12'd0),
    .crs_rd_valid(), .crs_rd_ready(1'b1), .crs_rd_data(), .crs_rd_number(), .crs_rd_row_last(), .crs_rd_last(),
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

  // RESULTS
  int passed = 0, failed = 0;

  task automatic report(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("pass %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // MONITORS
  // The core side of every trigger is kept, and so is any cycle of the mem reset flag while
  // mem_rst has been low for the last 20 core cycles.
  logic [15:0] last_core_frame = '1;
  int          core_triggers = 0, flag_cycles = 0, mem_quiet = 0;

  always @(posedge core_clk) begin
    if (core_trigger_valid) begin
      core_triggers++;
      last_core_frame = core_trigger_frame;
    end
    mem_quiet = mem_rst ? 0 : mem_quiet + 1;
    if (core_mem_reset && mem_quiet > 20 && !core_rst)
      flag_cycles++;
  end

  // CAMERA SIDE
  // One level-2 row and the frame end marker, the smallest complete frame.
  task automatic push_entry(input logic [1:0] tag, input logic [31:0] data);
    @(negedge cam_clk);
    pyr_valid = 1'b1;
    pyr_tag   = tag;
    pyr_data  = data;
    do @(posedge cam_clk); while (!pyr_ready);
    #1;
    pyr_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [15:0] frame);
    logic [1:0]  buffer;
    logic [23:0] base;
    buffer = 2'(frame % 3);
    base   = 24'(buffer) * 24'h090000 + 24'h07D000;
    push_entry(2'd1, {18'd0, buffer, 2'd2, 10'd0});
    for (int word = 0; word < 80; word++)
      push_entry(2'd0, ({8'd0, base + 24'(word)} ^ {frame, 16'd0}) * 32'h85EBCA6B);
    push_entry(2'd2, {16'd0, frame});
  endtask

  // Waits for the trigger on the mem side, where the frame's last word has been written.
  task automatic wait_mem_trigger(output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < 20000 && !seen; cycle++) begin
      @(posedge mem_clk);
      seen = dut.trigger_valid;
    end
  endtask

  task automatic wait_core_trigger(input logic [15:0] frame, input int limit, output int after);
    after = 0;
    while (last_core_frame != frame && after < limit) begin
      @(posedge core_clk);
      after++;
    end
  endtask

  task automatic wait_init();
    for (int cycle = 0; cycle < 40000 && !sdram_init_done; cycle++)
      @(posedge mem_clk);
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] frame;
    bit          seen;
    int          after, flags_before;

    repeat (10) @(posedge mem_clk);
    #1 mem_rst = 1'b0;
    @(posedge core_clk);
    #1 core_rst = 1'b0;
    @(posedge cam_clk);
    #1 cam_rst = 1'b0;
    @(posedge out_clk);
    #1 out_rst = 1'b0;
    wait_init();
    report("initialization", sdram_init_done, $sformatf("(init done after %0t)", $time));
    frame = 16'd0;

    // TRIGGER WHILE THE SEARCH PORTS ARE IN RESET
    // The port reset is held from before the frame ends until 8 cycles after its trigger.
    flags_before = flag_cycles;
    @(posedge core_clk);
    #1 port_rst = 1'b1;
    send_frame(frame);
    wait_mem_trigger(seen);
    repeat (8) @(posedge core_clk);
    #1 port_rst = 1'b0;
    wait_core_trigger(frame, 200, after);
    report("trigger that ends in a search-port reset reaches core", seen && last_core_frame == frame,
           $sformatf("(frame %0d, last core trigger %0d)", frame, last_core_frame));
    frame++;

    // TRIGGER IN FLIGHT WHEN THE SEARCH-PORT RESET STARTS
    for (int delay = 0; delay < 4; delay++) begin
      send_frame(frame);
      wait_mem_trigger(seen);
      repeat (delay) @(posedge core_clk);
      @(posedge core_clk);
      #1 port_rst = 1'b1;
      repeat (PORT_RESET_CYCLES) @(posedge core_clk);
      #1 port_rst = 1'b0;
      wait_core_trigger(frame, 200, after);
      report($sformatf("trigger in flight %0d core cycles before a search-port reset reaches core", delay),
             seen && last_core_frame == frame, $sformatf("(frame %0d, last core trigger %0d)", frame, last_core_frame));
      frame++;
    end
    report("mem reset flag stays low through search-port resets", flag_cycles == flags_before,
           $sformatf("(%0d cycles high)", flag_cycles - flags_before));

    // MEM RESET INSIDE A SEARCH-PORT RESET
    // A soft mem reset of 16 mem cycles lies wholly inside a search-port reset and must
    // still raise the flag.
    begin
      int raised;
      raised = 0;
      @(posedge core_clk);
      #1 port_rst = 1'b1;
      fork
        begin
          repeat (2) @(posedge core_clk);
          @(posedge mem_clk);
          #1 mem_rst = 1'b1;
          repeat (16) @(posedge mem_clk);
          #1 mem_rst = 1'b0;
          @(posedge core_clk);
          #1 port_rst = 1'b0;
        end
        repeat (60) begin
          @(posedge core_clk);
          raised += core_mem_reset;
        end
      join
      report("mem reset inside a search-port reset raises the flag", raised != 0,
             $sformatf("(%0d cycles high)", raised));
      wait_init();
      send_frame(frame);
      wait_core_trigger(frame, 20000, after);
      report("trigger after the mem reset", last_core_frame == frame,
             $sformatf("(frame %0d, last core trigger %0d)", frame, last_core_frame));
    end

    report("SDRAM model found no violation", model_errors == 0, $sformatf("(%0d violations)", model_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "port_reset_tb failed");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "port_reset_tb timed out");
  end

endmodule
