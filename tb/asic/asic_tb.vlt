`verilator_config
// Bridge core ports, for the pin relation
public_flat_rd -module "bridge_core" -var "pin_*"
public_flat_rd -module "vio_asic_top" -var "usb_reset_n"
