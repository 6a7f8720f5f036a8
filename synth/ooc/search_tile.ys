synth_ecp5 -top search_tile -json search_tile.json
tee -o search_tile_stat.txt stat
