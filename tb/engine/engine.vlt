`verilator_config
// Link buffer fill and the manager's wait for room in the record buffer
public_flat_rd -module "tracking_engine" -var "record_push"
public_flat_rd -module "tracking_engine" -var "record_full"
public_flat_rd -module "vio_beat_sender" -var "count"
public_flat_rd -module "tracking_engine" -var "manager_slot"
