`verilator_config
// The wrap test loads the frame counter, which the device cannot do.
public_flat_rw -module "capture" -var "frame_number"
