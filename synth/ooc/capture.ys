read_slang rtl/common/cdc_sync.sv rtl/cam/capture.sv --top capture
synth_ecp5 -top capture -json build/cam/capture.json
tee -o build/cam/capture_stat.txt stat
