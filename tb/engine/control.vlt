`verilator_config
// The host's STATUS clear against a pending publish
public_flat_rd -module "tracking_control" -var "clear_overflow"
public_flat_rd -module "tracking_control" -var "publish_pending"
