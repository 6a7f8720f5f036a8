// Memory unit: SDRAM controller, six DMA ports and their clock-domain crossings.
module mem_top #(
  parameter int POWERUP_CYCLES   = 26667,
  parameter int REFRESH_INTERVAL = 1000,
  parameter int READ_LATENCY     = 10,
  parameter int FIFO_DEPTH_LOG2  = 9,
  parameter bit PAD_CELLS        = 1'b1
) (
  // CLOCKS AND RESETS
  input  logic        mem_clk,
  input  logic        mem_rst,
  input  logic        sdram_clk,
  input  logic        cam_clk,
  input  logic        cam_rst,
  input  logic        cam_por_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_port_rst,    // client reset of the five search ports
  input  logic        out_clk,
  input  logic        out_rst,

  // SDRAM
  output wire         SDRAM_CLK,
  output wire         SDRAM_CKE,
  output wire         SDRAM_CS_N,
  output wire         SDRAM_RAS_N,
  output wire         SDRAM_CAS_N,
  output wire         SDRAM_WE_N,
  output wire  [1:0]  SDRAM_BA,
  output wire  [12:0] SDRAM_A,
  output wire  [3:0]  SDRAM_DQM,
  inout  wire  [31:0] SDRAM_DQ,

  // MEM STATUS
  output logic        sdram_init_done,
  output logic        pyramid_frame_dropped,
  output logic        trigger_lost,

  // PYRAMID WRITE (cam)
  input  logic        pyr_valid,
  output logic        pyr_ready,
  input  logic [1:0]  pyr_tag,
  input  logic [31:0] pyr_data,
  output logic        cam_sdram_ready,
  output logic        cam_mem_reset,

  // CURRENT READ (core)
  input  logic        cur_desc_valid,
  output logic        cur_desc_ready,
  input  logic [3:0]  cur_desc_number,
  input  logic [23:0] cur_desc_base,
  input  logic [9:0]  cur_desc_rows,
  input  logic [9:0]  cur_desc_words,
  input  logic [11:0] cur_desc_pitch,
  output logic        cur_rd_valid,
  input  logic        cur_rd_ready,
  output logic [31:0] cur_rd_data,
  output logic [3:0]  cur_rd_number,
  output logic        cur_rd_row_last,
  output logic        cur_rd_last,

  // REFERENCE READ (core)
  input  logic        ref_desc_valid,
  output logic        ref_desc_ready,
  input  logic [3:0]  ref_desc_number,
  input  logic [23:0] ref_desc_base,
  input  logic [9:0]  ref_desc_rows,
  input  logic [9:0]  ref_desc_words,
  input  logic [11:0] ref_desc_pitch,
  output logic        ref_rd_valid,
  input  logic        ref_rd_ready,
  output logic [31:0] ref_rd_data,
  output logic [3:0]  ref_rd_number,
  output logic        ref_rd_row_last,
  output logic        ref_rd_last,

  // FLOW WRITE (core)
  input  logic        flow_desc_valid,
  output logic        flow_desc_ready,
  input  logic [3:0]  flow_desc_number,
  input  logic [23:0] flow_desc_base,
  input  logic [9:0]  flow_desc_rows,
  input  logic [9:0]  flow_desc_words,
  input  logic [11:0] flow_desc_pitch,
  input  logic        flow_wr_valid,
  output logic        flow_wr_ready,
  input  logic [31:0] flow_wr_data,
  input  logic [3:0]  flow_wr_number,
  output logic        flow_done_valid,
  output logic [3:0]  flow_done_number,

  // TEMPORAL READ (core)
  input  logic        tmp_desc_valid,
  output logic        tmp_desc_ready,
  input  logic [3:0]  tmp_desc_number,
  input  logic [23:0] tmp_desc_base,
  input  logic [9:0]  tmp_desc_rows,
  input  logic [9:0]  tmp_desc_words,
  input  logic [11:0] tmp_desc_pitch,
  output logic        tmp_rd_valid,
  input  logic        tmp_rd_ready,
  output logic [31:0] tmp_rd_data,
  output logic [3:0]  tmp_rd_number,
  output logic        tmp_rd_row_last,
  output logic        tmp_rd_last,

  // COARSE READ (core)
  input  logic        crs_desc_valid,
  output logic        crs_desc_ready,
  input  logic [3:0]  crs_desc_number,
  input  logic [23:0] crs_desc_base,
  input  logic [9:0]  crs_desc_rows,
  input  logic [9:0]  crs_desc_words,
  input  logic [11:0] crs_desc_pitch,
  output logic        crs_rd_valid,
  input  logic        crs_rd_ready,
  output logic [31:0] crs_rd_data,
  output logic [3:0]  crs_rd_number,
  output logic        crs_rd_row_last,
  output logic        crs_rd_last,

  // TRIGGERS AND STATUS
  output logic        core_trigger_valid,
  output logic [15:0] core_trigger_frame,
  output logic        core_mem_reset,
  output logic        out_trigger_valid,
  output logic [15:0] out_trigger_frame
);

  localparam int PORTS = 6;

  // LOCAL RESETS
  // The unit takes the mem reset from registers of its own, one for each port and one for the
  // arbiter, controller and crossings, so that the reset register of the control unit drives no
  // logic here and no copy spans the unit. All copies are set by mem_rst and released at the
  // same edge.
  localparam int RESET_COPIES = 7;
  localparam int RESET_SHARED = 6;     // arbiter, controller, trigger crossings and syncs

  logic [RESET_COPIES-1:0] mem_reset_of;
  logic                    mem_reset;

  for (genvar c = 0; c < RESET_COPIES; c++) begin : gen_reset
    reset_copy mem_reset_copy (.clk(mem_clk), .reset_in(mem_rst), .request(1'b0), .reset(mem_reset_of[c]));
  end

  assign mem_reset = mem_reset_of[RESET_SHARED];
  localparam int PYRAMID = 0, CURRENT = 1, REFERENCE = 2, FLOW = 3, TEMPORAL = 4, COARSE = 5;

  // ARBITRATION
  logic [PORTS-1:0]       req_valid, req_accept;
  logic [PORTS-1:0][23:0] req_address;
  logic [PORTS-1:0][9:0]  req_length;
  logic [PORTS-1:0][5:0]  req_tag;

  logic        burst_valid, burst_ready, burst_write;
  logic [2:0]  burst_port;
  logic [23:0] burst_address;
  logic [9:0]  burst_length;
  logic [5:0]  burst_tag;

  dma_arbiter #(.PORTS(PORTS), .TAG_WIDTH(6), .WRITE_PORTS(6'b001001)) arbiter (
    .clk(mem_clk), .rst(mem_reset),
    .req_valid(req_valid), .req_address(req_address), .req_length(req_length),
    .req_tag(req_tag), .req_accept(req_accept),
    .out_valid(burst_valid), .out_ready(burst_ready), .out_write(burst_write),
    .out_port(burst_port), .out_address(burst_address), .out_length(burst_length),
    .out_tag(burst_tag)
  );

  // CONTROLLER
  logic        write_take, write_last, write_present;
  logic [2:0]  write_port;
  logic [5:0]  write_tag;
  logic [31:0] write_data;
  logic        read_valid, read_last;
  logic [2:0]  read_port;
  logic [5:0]  read_tag;
  logic [31:0] read_data;

  logic        pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_dq_oe;
  logic [1:0]  pad_ba;
  logic [12:0] pad_addr;
  logic [3:0]  pad_dqm;
  logic [31:0] pad_dq_out;
  wire  [31:0] pad_dq_in;

  sdram_ctrl #(
    .PORT_WIDTH(3), .TAG_WIDTH(6), .POWERUP_CYCLES(POWERUP_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL), .READ_LATENCY(READ_LATENCY)
  ) controller (
    .clk(mem_clk), .rst(mem_reset), .init_done(sdram_init_done),
    .req_valid(burst_valid), .req_ready(burst_ready), .req_write(burst_write),
    .req_port(burst_port), .req_address(burst_address), .req_length(burst_length),
    .req_tag(burst_tag),
    .write_take(write_take), .write_port(write_port), .write_tag(write_tag),
    .write_last(write_last), .write_data(write_data), .write_present(write_present),
    .read_valid(read_valid), .read_port(read_port), .read_tag(read_tag),
    .read_last(read_last), .read_data(read_data),
    .sdram_cke(pad_cke), .sdram_cs_n(pad_cs_n), .sdram_ras_n(pad_ras_n),
    .sdram_cas_n(pad_cas_n), .sdram_we_n(pad_we_n), .sdram_ba(pad_ba),
    .sdram_addr(pad_addr), .sdram_dqm(pad_dqm), .sdram_dq_out(pad_dq_out),
    .sdram_dq_oe(pad_dq_oe), .sdram_dq_in(pad_dq_in)
  );

  sdram_io #(.PAD_CELLS(PAD_CELLS)) pads (
    .mem_clk(mem_clk), .sdram_clk(sdram_clk),
    .cke(pad_cke), .cs_n(pad_cs_n), .ras_n(pad_ras_n), .cas_n(pad_cas_n), .we_n(pad_we_n),
    .ba(pad_ba), .addr(pad_addr), .dqm(pad_dqm), .dq_out(pad_dq_out), .dq_oe(pad_dq_oe),
    .dq_in(pad_dq_in),
    .SDRAM_CLK(SDRAM_CLK), .SDRAM_CKE(SDRAM_CKE), .SDRAM_CS_N(SDRAM_CS_N),
    .SDRAM_RAS_N(SDRAM_RAS_N), .SDRAM_CAS_N(SDRAM_CAS_N), .SDRAM_WE_N(SDRAM_WE_N),
    .SDRAM_BA(SDRAM_BA), .SDRAM_A(SDRAM_A), .SDRAM_DQM(SDRAM_DQM), .SDRAM_DQ(SDRAM_DQ)
  );

  // write data from the two write ports
  logic [31:0] pyramid_data, flow_data;
  logic        pyramid_present, flow_present;

  wire pyramid_take = write_take && write_port == 3'(PYRAMID);
  wire flow_take    = write_take && write_port == 3'(FLOW);

  assign write_data    = pyramid_present ? pyramid_data : flow_data;
  assign write_present = pyramid_present || flow_present;

  // PYRAMID WRITE
  logic        trigger_valid;
  logic [15:0] trigger_frame;

  pyramid_write_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) pyramid_port (
    .cam_clk(cam_clk), .cam_rst(cam_rst),
    .pyr_valid(pyr_valid), .pyr_ready(pyr_ready), .pyr_tag(pyr_tag), .pyr_data(pyr_data),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[PYRAMID]),
    .req_valid(req_valid[PYRAMID]), .req_accept(req_accept[PYRAMID]),
    .req_address(req_address[PYRAMID]), .req_length(req_length[PYRAMID]),
    .take(pyramid_take), .take_last(write_last),
    .take_data(pyramid_data), .take_present(pyramid_present),
    .trigger_valid(trigger_valid), .trigger_frame(trigger_frame),
    .frame_dropped(pyramid_frame_dropped)
  );

  assign req_tag[PYRAMID] = '0;

  // SEARCH PORTS
  // The ports take their own client reset, which the core also asserts for an aborted search.
  // The trigger crossing and the mem reset flag below take the core reset alone, so that
  // neither a trigger nor a mem reset is lost in a search-port reset.
  dma_read_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) current_port (
    .client_clk(core_clk), .client_rst(core_port_rst),
    .desc_valid(cur_desc_valid), .desc_ready(cur_desc_ready), .desc_number(cur_desc_number),
    .desc_base(cur_desc_base), .desc_rows(cur_desc_rows), .desc_words(cur_desc_words),
    .desc_pitch(cur_desc_pitch),
    .rd_valid(cur_rd_valid), .rd_ready(cur_rd_ready), .rd_data(cur_rd_data),
    .rd_number(cur_rd_number), .rd_row_last(cur_rd_row_last), .rd_last(cur_rd_last),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[CURRENT]),
    .req_valid(req_valid[CURRENT]), .req_accept(req_accept[CURRENT]),
    .req_address(req_address[CURRENT]), .req_length(req_length[CURRENT]),
    .req_tag(req_tag[CURRENT]),
    .word_valid(read_valid && read_port == 3'(CURRENT)), .word_last(read_last),
    .word_tag(read_tag), .word_data(read_data)
  );

  dma_read_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) reference_port (
    .client_clk(core_clk), .client_rst(core_port_rst),
    .desc_valid(ref_desc_valid), .desc_ready(ref_desc_ready), .desc_number(ref_desc_number),
    .desc_base(ref_desc_base), .desc_rows(ref_desc_rows), .desc_words(ref_desc_words),
    .desc_pitch(ref_desc_pitch),
    .rd_valid(ref_rd_valid), .rd_ready(ref_rd_ready), .rd_data(ref_rd_data),
    .rd_number(ref_rd_number), .rd_row_last(ref_rd_row_last), .rd_last(ref_rd_last),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[REFERENCE]),
    .req_valid(req_valid[REFERENCE]), .req_accept(req_accept[REFERENCE]),
    .req_address(req_address[REFERENCE]), .req_length(req_length[REFERENCE]),
    .req_tag(req_tag[REFERENCE]),
    .word_valid(read_valid && read_port == 3'(REFERENCE)), .word_last(read_last),
    .word_tag(read_tag), .word_data(read_data)
  );

  dma_write_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) flow_port (
    .client_clk(core_clk), .client_rst(core_port_rst),
    .desc_valid(flow_desc_valid), .desc_ready(flow_desc_ready), .desc_number(flow_desc_number),
    .desc_base(flow_desc_base), .desc_rows(flow_desc_rows), .desc_words(flow_desc_words),
    .desc_pitch(flow_desc_pitch),
    .wr_valid(flow_wr_valid), .wr_ready(flow_wr_ready), .wr_data(flow_wr_data),
    .wr_number(flow_wr_number), .done_valid(flow_done_valid), .done_number(flow_done_number),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[FLOW]),
    .req_valid(req_valid[FLOW]), .req_accept(req_accept[FLOW]),
    .req_address(req_address[FLOW]), .req_length(req_length[FLOW]),
    .req_tag(req_tag[FLOW]),
    .take(flow_take), .take_last(write_last), .take_tag(write_tag),
    .take_data(flow_data), .take_present(flow_present)
  );

  dma_read_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) temporal_port (
    .client_clk(core_clk), .client_rst(core_port_rst),
    .desc_valid(tmp_desc_valid), .desc_ready(tmp_desc_ready), .desc_number(tmp_desc_number),
    .desc_base(tmp_desc_base), .desc_rows(tmp_desc_rows), .desc_words(tmp_desc_words),
    .desc_pitch(tmp_desc_pitch),
    .rd_valid(tmp_rd_valid), .rd_ready(tmp_rd_ready), .rd_data(tmp_rd_data),
    .rd_number(tmp_rd_number), .rd_row_last(tmp_rd_row_last), .rd_last(tmp_rd_last),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[TEMPORAL]),
    .req_valid(req_valid[TEMPORAL]), .req_accept(req_accept[TEMPORAL]),
    .req_address(req_address[TEMPORAL]), .req_length(req_length[TEMPORAL]),
    .req_tag(req_tag[TEMPORAL]),
    .word_valid(read_valid && read_port == 3'(TEMPORAL)), .word_last(read_last),
    .word_tag(read_tag), .word_data(read_data)
  );

  dma_read_port #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) coarse_port (
    .client_clk(core_clk), .client_rst(core_port_rst),
    .desc_valid(crs_desc_valid), .desc_ready(crs_desc_ready), .desc_number(crs_desc_number),
    .desc_base(crs_desc_base), .desc_rows(crs_desc_rows), .desc_words(crs_desc_words),
    .desc_pitch(crs_desc_pitch),
    .rd_valid(crs_rd_valid), .rd_ready(crs_rd_ready), .rd_data(crs_rd_data),
    .rd_number(crs_rd_number), .rd_row_last(crs_rd_row_last), .rd_last(crs_rd_last),
    .mem_clk(mem_clk), .mem_rst(mem_reset_of[COARSE]),
    .req_valid(req_valid[COARSE]), .req_accept(req_accept[COARSE]),
    .req_address(req_address[COARSE]), .req_length(req_length[COARSE]),
    .req_tag(req_tag[COARSE]),
    .word_valid(read_valid && read_port == 3'(COARSE)), .word_last(read_last),
    .word_tag(read_tag), .word_data(read_data)
  );

  // TRIGGERS
  // A trigger is never held back. It is lost for a domain that is in reset or
  // still taking the previous one, which at one frame in 33 ms only happens in reset.
  // trigger_lost pulses for the statistics.
  logic core_trigger_ready, out_trigger_ready;

  assign trigger_lost = trigger_valid && !(core_trigger_ready && out_trigger_ready);

  cdc_handshake #(.WIDTH(16)) core_trigger_crossing (
    .src_clk(mem_clk), .src_rst(mem_reset),
    .src_valid(trigger_valid), .src_ready(core_trigger_ready), .src_data(trigger_frame),
    .dst_clk(core_clk), .dst_rst(core_rst),
    .dst_valid(core_trigger_valid), .dst_ready(1'b1), .dst_data(core_trigger_frame)
  );

  cdc_handshake #(.WIDTH(16)) out_trigger_crossing (
    .src_clk(mem_clk), .src_rst(mem_reset),
    .src_valid(trigger_valid), .src_ready(out_trigger_ready), .src_data(trigger_frame),
    .dst_clk(out_clk), .dst_rst(out_rst),
    .dst_valid(out_trigger_valid), .dst_ready(1'b1), .dst_data(out_trigger_frame)
  );

  // STATUS LEVELS
  // The cam copies are reset by RESET_N only, so that a capture cut by a cam reset
  // still sees whether the SDRAM was ready.
  logic cam_init_done;

  cdc_sync #(.RESET_VALUE(1'b0)) cam_init_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(sdram_init_done), .q(cam_init_done)
  );
  // Three stages, like the registered active flags of the FIFOs behind the ports
  cdc_sync #(.STAGES(3), .RESET_VALUE(1'b1)) cam_reset_sync (
    .clk(cam_clk), .rst(cam_por_rst), .d(mem_reset), .q(cam_mem_reset)
  );
  cdc_sync #(.STAGES(3), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(core_clk), .rst(core_rst), .d(mem_reset), .q(core_mem_reset)
  );

  assign cam_sdram_ready = cam_init_done && !cam_mem_reset;

endmodule
