read_verilog -lib +/lattice/cells_sim_ecp5.v
read_slang rtl/tile/band_ram.sv rtl/tile/band_pick9.sv rtl/tile/band_pick5.sv rtl/tile/band_slice.sv \
  --top band_slice
synth_ecp5 -top band_slice
