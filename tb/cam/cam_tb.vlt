`verilator_config
// The wrap test loads the frame counter, which the device cannot do.
public_flat_rw -module "capture" -var "frame_number"
// The reset chain tells the bench one cycle ahead when cam leaves reset.
public_flat_rd -module "reset_gen" -var "chain"
