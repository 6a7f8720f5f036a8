read_slang -U SYNTHESIS rtl/tile/band_pick9.sv --top band_pick9
rename band_pick9 plain9
read_verilog -lib +/lattice/cells_sim_ecp5.v
read_slang rtl/tile/band_pick9.sv --top band_pick9
rename band_pick9 mapped9
read_verilog -overwrite +/lattice/common_sim.vh
miter -equiv -make_assert plain9 mapped9 miter9
hierarchy -top miter9
flatten -wb
opt_clean
sat -verify -prove-asserts -show-inputs miter9

design -reset
read_slang -U SYNTHESIS rtl/tile/band_pick5.sv --top band_pick5
rename band_pick5 plain5
read_verilog -lib +/lattice/cells_sim_ecp5.v
read_slang rtl/tile/band_pick5.sv --top band_pick5
rename band_pick5 mapped5
read_verilog -overwrite +/lattice/common_sim.vh
miter -equiv -make_assert plain5 mapped5 miter5
hierarchy -top miter5
flatten -wb
opt_clean
sat -verify -prove-asserts -show-inputs miter5
