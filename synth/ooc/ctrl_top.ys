read_slang rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv rtl/ctrl/reset_gen.sv rtl/ctrl/watchdog.sv rtl/ctrl/spi_slave.sv rtl/ctrl/registers.sv rtl/ctrl/snapshot_link.sv rtl/ctrl/stats_registers.sv rtl/ctrl/ctrl_top.sv --top ctrl_top
synth_ecp5 -top ctrl_top -json build/ctrl/ctrl_top.json
tee -o build/ctrl/ctrl_top_stat.txt stat
