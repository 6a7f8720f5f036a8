read_slang rtl/common/cdc_sync.sv rtl/common/cdc_handshake.sv rtl/out/result_buffer.sv rtl/out/video_out.sv rtl/out/motion_stats.sv rtl/out/out_top.sv --top out_top
synth_ecp5 -top out_top -json build/out/out_top.json
tee -o build/out/out_top_stat.txt stat
