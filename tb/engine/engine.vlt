`verilator_config
// Link buffer fill and the manager's wait for room in the record buffer
public_flat_rd -module "tracking_engine" -var "record_push"
public_flat_rd -module "tracking_engine" -var "record_full"
public_flat_rd -module "vio_beat_sender" -var "count"
public_flat_rd -module "tracking_engine" -var "manager_slot"
// Turns and the lanes' tile row address, for tile writes against idle turns
public_flat_rd -module "tracking_engine" -var "turn_valid"
public_flat_rd -module "tracking_engine" -var "turn_context"
public_flat_rd -module "tracking_engine" -var "next_valid"
public_flat_rd -module "tracking_engine" -var "next_context"
public_flat_rd -module "tracking_engine" -var "tile_read_address"
