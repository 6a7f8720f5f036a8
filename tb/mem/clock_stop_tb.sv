`timescale 1ps/1ps

// Read-side resets of the pyramid write port and of a plain async_fifo while the write clock is stopped.
module clock_stop_tb;

  localparam int MEM_HALF_PS = 3750;
  localparam int CAM_HALF_PS = 10417;
  localparam int STOP_CYCLES = 2667;   // mem cycles watched while the cam clock is stopped, 20 us
  localparam int SOFT_CYCLES = 16;     // SOFT_RESET_CYCLES of ctrl_top

  localparam logic [23:0] LEVEL2_BASE = 24'h07D000;

  // CLOCKS
  // The cam clock stops low, after the half period in progress.
  logic mem_clk = 1'b0, cam_clk = 1'b0, cam_run = 1'b1;

  always #(MEM_HALF_PS) mem_clk = !mem_clk;
  initial begin
    #7000;
    forever begin
      #(CAM_HALF_PS);
      if (cam_run || cam_clk)
        cam_clk = !cam_clk;
    end
  end

  task automatic stop_cam_clock();
    cam_run = 1'b0;
    wait (!cam_clk);
    #(4 * CAM_HALF_PS);
  endtask

  // PYRAMID WRITE PORT
  logic        cam_rst = 1'b1, mem_rst = 1'b1;
  logic        pyr_valid = 1'b0, pyr_ready;
  logic [1:0]  pyr_tag = '0;
  logic [31:0] pyr_data = '0;
  logic        req_valid, req_accept = 1'b0, take = 1'b0, take_last = 1'b0, take_present;
  logic [23:0] req_address;
  logic [9:0]  req_length;
  logic [31:0] take_data;
  logic        trigger_valid, frame_dropped;
  logic [15:0] trigger_frame;

  pyramid_write_port dut (
    .cam_clk(cam_clk), .cam_rst(cam_rst),
    .pyr_valid(pyr_valid), .pyr_ready(pyr_ready), .pyr_tag(pyr_tag), .pyr_data(pyr_data),
    .mem_clk(mem_clk), .mem_rst(mem_rst),
    .req_valid(req_valid), .req_accept(req_accept), .req_address(req_address), .req_length(req_length),
    .take(take), .take_last(take_last), .take_data(take_data), .take_present(take_present),
    .trigger_valid(trigger_valid), .trigger_frame(trigger_frame), .frame_dropped(frame_dropped)
  );

  // PLAIN FIFO
  logic        plain_wr_rst = 1'b1, plain_rd_rst = 1'b1;
  logic        plain_wr_valid = 1'b0, plain_wr_ready, plain_rd_valid, plain_rd_ready = 1'b0;
  logic [15:0] plain_wr_data = '0, plain_rd_data;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) plain (
    .wr_clk(cam_clk), .wr_rst(plain_wr_rst), .wr_valid(plain_wr_valid), .wr_ready(plain_wr_ready),
    .wr_data(plain_wr_data), .wr_used(), .wr_active(),
    .rd_clk(mem_clk), .rd_rst(plain_rd_rst), .rd_valid(plain_rd_valid), .rd_ready(plain_rd_ready),
    .rd_data(plain_rd_data), .rd_available(), .rd_active()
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

  // SDRAM SIDE OF THE PORT
  // A request is granted in the cycle after it is raised, and its 80 words are taken from the
  // fourth cycle after the grant on.
  logic        granted = 1'b0;
  int          grant_wait = 0, words_left = 0;
  logic [23:0] burst_address [$];
  logic [31:0] written [$];
  logic [15:0] triggers [$];
  int          drops = 0, pops = 0, requests = 0;

  always @(posedge mem_clk) begin
    if (req_valid && req_accept) begin
      burst_address.push_back(req_address);
      requests++;
    end
    if (take_present)
      written.push_back(take_data);
    if (trigger_valid)
      triggers.push_back(trigger_frame);
    if (frame_dropped)
      drops++;
    if (dut.stream.rd_valid && dut.stream.rd_ready)
      pops++;
  end

  always @(negedge mem_clk) begin
    take      = 1'b0;
    take_last = 1'b0;
    if (mem_rst) begin
      req_accept = 1'b0;
      granted    = 1'b0;
      grant_wait = 0;
      words_left = 0;
    end else if (req_accept) begin
      req_accept = 1'b0;
      grant_wait = 3;
    end else if (req_valid && !granted) begin
      req_accept = 1'b1;
      granted    = 1'b1;
    end else if (granted && grant_wait > 0) begin
      grant_wait--;
      if (grant_wait == 0)
        words_left = 80;
    end else if (words_left > 0) begin
      take      = 1'b1;
      take_last = words_left == 1;
      words_left--;
      if (words_left == 0)
        granted = 1'b0;
    end
  end

  // CAMERA SIDE
  // A frame is one level-2 row of its buffer and the frame end marker.
  function automatic logic [31:0] word_of(input logic [15:0] frame, input int word);
    return ({16'd0, frame} << 20) ^ (32'(word) * 32'h9E3779B1);
  endfunction

  task automatic push_entry(input logic [1:0] tag, input logic [31:0] data);
    @(negedge cam_clk);
    pyr_valid = 1'b1;
    pyr_tag   = tag;
    pyr_data  = data;
    do @(posedge cam_clk); while (!pyr_ready);
    #1;
    pyr_valid = 1'b0;
  endtask

  task automatic send_row(input logic [15:0] frame, input int words);
    push_entry(2'd1, {18'd0, 2'(frame % 3), 2'd2, 10'd0});
    for (int word = 0; word < words; word++)
      push_entry(2'd0, word_of(frame, word));
  endtask

  task automatic send_frame(input logic [15:0] frame);
    send_row(frame, 80);
    push_entry(2'd2, {16'd0, frame});
  endtask

  task automatic wait_triggers(input int count);
    for (int cycle = 0; cycle < 20000 && triggers.size() < count; cycle++)
      @(posedge mem_clk);
  endtask

  // A soft reset of the read side, of the port or of the plain FIFO
  task automatic read_reset_pulse(input bit port);
    @(posedge mem_clk);
    #1;
    if (port)
      mem_rst = 1'b1;
    else
      plain_rd_rst = 1'b1;
    repeat (SOFT_CYCLES) @(posedge mem_clk);
    #1;
    mem_rst      = 1'b0;
    plain_rd_rst = 1'b0;
  endtask

  function automatic string frame_list();
    string text = "";
    foreach (triggers[index])
      text = {text, $sformatf(" %0d", triggers[index])};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit words_of(input logic [15:0] frame);
    if (written.size() != 80)
      return 1'b0;
    foreach (written[word])
      if (written[word] != word_of(frame, word))
        return 1'b0;
    return 1'b1;
  endfunction

  // SEQUENCE
  initial begin
    int  seen, held [$];
    bit  ok;

    repeat (10) @(posedge mem_clk);
    #1 mem_rst = 1'b0;
    @(posedge cam_clk);
    #1 cam_rst = 1'b0;
    repeat (40) @(posedge mem_clk);

    // PYRAMID PORT, FRAMES BEFORE THE STOP
    send_frame(16'd0);
    send_frame(16'd1);
    wait_triggers(2);
    report("two frames through the pyramid port before the stop",
           triggers.size() == 2 && triggers[0] == 0 && triggers[1] == 1 && requests == 2 && drops == 0,
           $sformatf("(triggers%s, %0d bursts, %0d dropped)", frame_list(), requests, drops));

    // The third frame stops after its header and 40 words, which stay in the FIFO.
    send_row(16'd2, 40);
    repeat (200) @(posedge mem_clk);

    // MEM RESET WITH THE CAM CLOCK STOPPED
    // cam is held in reset from the stop on, as the watchdog holds it.
    stop_cam_clock();
    cam_rst = 1'b1;
    repeat (100) @(posedge mem_clk);
    triggers.delete();
    written.delete();
    burst_address.delete();
    {drops, pops, requests} = '0;
    read_reset_pulse(1'b1);
    repeat (STOP_CYCLES) @(posedge mem_clk);
    report("pyramid port idle after a mem reset while the cam clock is stopped",
           pops == 0 && requests == 0 && triggers.size() == 0 && drops == 0 && written.size() == 0,
           $sformatf("(20 us: %0d entries read, %0d bursts requested, %0d words written, triggers%s, %0d dropped)",
                     pops, requests, written.size(), frame_list(), drops));

    // CAM CLOCK BACK
    // The entries written before the stop are gone, so the next frame arrives alone.
    cam_run = 1'b1;
    repeat (8) @(posedge cam_clk);
    #1 cam_rst = 1'b0;
    triggers.delete();
    written.delete();
    burst_address.delete();
    {drops, pops, requests} = '0;
    send_frame(16'd2);
    wait_triggers(1);
    repeat (200) @(posedge mem_clk);
    ok = triggers.size() == 1 && triggers[0] == 2 && requests == 1 && drops == 0 && words_of(16'd2)
         && burst_address[0] == 24'h120000 + LEVEL2_BASE;
    report("pyramid port after the cam clock returns starts from an empty FIFO", ok,
           $sformatf("(triggers%s, %0d bursts, first at 0x%06h, %0d words, %0d dropped)", frame_list(), requests,
                     requests > 0 ? burst_address[0] : 24'h0, written.size(), drops));

    // PLAIN FIFO
    @(posedge mem_clk);
    #1 plain_rd_rst = 1'b0;
    @(posedge cam_clk);
    #1 plain_wr_rst = 1'b0;
    repeat (40) @(posedge mem_clk);

    for (int word = 0; word < 10; word++) begin
      @(negedge cam_clk);
      plain_wr_valid = 1'b1;
      plain_wr_data  = 16'h0100 + 16'(word);
      do @(posedge cam_clk); while (!plain_wr_ready);
      #1;
      plain_wr_valid = 1'b0;
    end
    repeat (40) @(posedge mem_clk);
    for (int word = 0; word < 6; word++) begin
      @(negedge mem_clk);
      plain_rd_ready = 1'b1;
      do @(posedge mem_clk); while (!plain_rd_valid);
      held.push_back(plain_rd_data);
      #1;
      plain_rd_ready = 1'b0;
    end
    ok = held.size() == 6;
    foreach (held[index])
      ok &= held[index] == 16'h0100 + 16'(index);
    report("plain FIFO before the stop", ok, $sformatf("(%0d words read)", held.size()));

    // The write clock stops with 4 words left, and the read side is reset.
    stop_cam_clock();
    held.delete();
    read_reset_pulse(1'b0);
    @(negedge mem_clk);
    plain_rd_ready = 1'b1;
    seen = 0;
    for (int cycle = 0; cycle < STOP_CYCLES; cycle++) begin
      @(posedge mem_clk);
      if (plain_rd_valid) begin
        seen++;
        held.push_back(plain_rd_data);
      end
    end
    report("plain FIFO reads nothing after a read-side reset while its write clock is stopped", seen == 0,
           $sformatf("(20 us: %0d words read, first 0x%04h)", seen, seen > 0 ? held[0] : 16'h0));

    // Only the words written after the restart come out. The write side learns of the reset
    // at its first edges after the restart, so the words follow 8 cycles later, as capture's
    // follow the cam reset.
    cam_run = 1'b1;
    held.delete();
    repeat (8) @(posedge cam_clk);
    fork
      for (int word = 0; word < 3; word++) begin
        @(negedge cam_clk);
        plain_wr_valid = 1'b1;
        plain_wr_data  = 16'h0200 + 16'(word);
        do @(posedge cam_clk); while (!plain_wr_ready);
        #1;
        plain_wr_valid = 1'b0;
      end
      for (int cycle = 0; cycle < 2000; cycle++) begin
        @(posedge mem_clk);
        if (plain_rd_valid)
          held.push_back(plain_rd_data);
      end
    join
    ok = held.size() == 3;
    foreach (held[index])
      ok &= held[index] == 16'h0200 + 16'(index);
    report("plain FIFO after the write clock returns gives only the new words", ok,
           $sformatf("(%0d words read, first 0x%04h)", held.size(), held.size() > 0 ? held[0] : 16'h0));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clock_stop_tb failed");
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "clock_stop_tb timed out");
  end

endmodule
