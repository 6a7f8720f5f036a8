read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv rtl/common/reset_copy.sv rtl/common/async_fifo.sv rtl/common/stream_skid.sv \
  rtl/mem/sdram_io.sv rtl/mem/sdram_ctrl.sv rtl/mem/dma_arbiter.sv rtl/mem/dma_bursts.sv \
  rtl/mem/dma_read_port.sv rtl/mem/dma_write_port.sv rtl/mem/pyramid_write_port.sv \
  rtl/mem/mem_top.sv --top mem_top -G PAD_CELLS=0
synth_ecp5 -top mem_top -json build/mem/mem_top.json
